First routing pass and the clock-tree fixes
==========================================

Run 10 takes the RTL of c16a28b with the flow of 4a2ba5d (one flop per RTL
register in synthesis) through the clock tree, global routing and the first
detailed-routing pass, in the ``base`` variant. Run 11 repeats the clock tree
with the flow changes that run 10 called for, on the same RTL, in a variant of
its own. Timing below is from ``scripts/clock_report.tcl``,
``scripts/check_cell_mix.tcl`` and one STA session a corner on ``4_cts.odb``
with placement parasitics.

Synthesis kept every register apart and gave 92,532 cells. Placed WNS at SS
was -229 ps and TNS -68.9 ns over 1,166 endpoints, against -220 ps and -9.4 ns
for the same RTL with merged registers (run 8). Most new misses start at
``u_write_path.entry_live`` and end in the pending table's entry fields
(-181 ps into ``entry_mask``).

Run 10
------

After the tree and the flow's repair, setup at SS was -199 ps over 58
endpoints, all but a few on the ``fe_wr_addr`` paths of run 8.

.. code-block:: text

   ck_mc ss: 12420 sinks, 12334 on the register tree, mean arrival 348.0 ps
   ck_mc ss: insertion delay 458.1 ps (limit 350)
   ck_mc ss: skew 96.6 ps without the offsets (limit 80)
   ck_mc ss: 13608 tree pins, worst slew 327.9 ps at
             u_decoder.u_delay_line.g_ram[0].u_ram.u_macro/rclk, 260 over 60 ps
   hold buffers 7433, 541.9 um2 of 13910.2 um2 standard-cell area (3.90%, limit 10%)
   cells 103422, SLVT 773 (0.75%, limit 28%)
   utilization 56.33% of 48792.8 um2 core

Hold at FF was -51 ps over 295 endpoints, every one an input of the six
delay-line macros. The flow's hold repair had ended at +10 ps, but the macro
clock buffers and gates had been placed at the centroid of their macro pins,
over the macros, and the last legalisation moved them up to 35 um. Their clock
came late and slow (328 ps of slew at the delay-line clock pins), and eight
macros were clocked up to 31 ps after the register mean instead of before it.

The functional SDC holds ``scan_en`` low, so the flow never buffered it.
Global routing reported a net of 12,464 pins, which is ``scan_en``. Global
routing still ended with no overflow after 12 extra iterations (30 minutes,
1.61 m of wire), and the antenna check after it found no violation.

The first pass of detailed routing took 73 minutes at 8 threads and up to
35 GB, and ended with 49,039 violations. The run was stopped there, because
the remaining passes would have needed several more hours at that rate. There is no routed
database, no GDS and no whole sign-off run from this flow.

Run 11
------

``flow/flow.sdc`` reads the functional constraints and frees ``scan_en`` for
the flow, so that it is buffered and the shift paths get hold repair. The
sign-off modes still hold it by case analysis. ``post_cts.tcl`` legalises the
macro clock points before it reads any arrival, puts repeaters on their wires
in every climbing round, removes the repeaters that a climb leaves behind, and
repairs hold once more after the hold buffers are legalised.

.. list-table::
   :header-rows: 1

   * - At the tree, SS unless named
     - Run 10
     - Run 11
   * - Mean register arrival (ps)
     - 348
     - 335
   * - Insertion delay, SS / TT / FF (ps)
     - 458 / 342 / 281
     - 424 / 323 / 267
   * - Register skew, SS / TT (ps)
     - 97 / 79
     - 86 / 73
   * - Macro clocks against the mean (ps)
     - -91 to +31
     - -91 to -7
   * - Worst clock slew (ps)
     - 328
     - 326
   * - Tree pins over 60 ps, SS / TT
     - 260 / 123
     - 214 / 74
   * - Hold after the flow's repair (ps)
     - -51 at FF
     - +10 (flow report, both corners)
   * - Hold buffers
     - 7,433 (3.9%)
     - 6,510 (3.4%)
   * - Setup, flow report (ps)
     - -157
     - -170

Every macro clock now comes before the register mean. The clock report still
fails on insertion delay at SS, on skew at SS and on slew. The worst slew sits
where one BUFx16f drives the twelve clock pins of the six delay-line macros
along the north edge. Each macro needs its own driver there. The insertion
delay needs a faster tree (the mean alone is 335 ps at SS), for which SLVT
clock buffers are the next step. Run 11 went no further than the tree.

Run 14
------

Run 14 takes the RTL of 7650092 (the placed database of run 13) through the
tree, global routing and detailed routing, with the flow of 7be7f03 in the
``base`` variant. The delay-line clock gates now drive one BUFx16f per macro,
and the tree is built from SLVT buffers.

.. code-block:: text

   ck_mc ss: 12597 sinks, 12511 on the register tree, mean arrival 302.7 ps
   ck_mc ss: insertion delay 373.0 ps (limit 350)
   ck_mc ss: skew 68.9 ps without the offsets (limit 80)
   ck_mc ss: 13769 tree pins, worst slew 234.2 ps at macro_gate_buffer_15/A, 164 over 60 ps
   ck_mc ff: insertion delay 243.3 ps, skew 60.1 ps, 106 tree pins over 60 ps
   cells 104096, SLVT 1235 (1.19%, limit 28%)
   hold buffers 6261, 456.4 um2 of 14218.4 um2 standard-cell area (3.21%, limit 10%)
   utilization 56.96% of 48792.8 um2 core

Skew now meets its limit at both corners, and the mean arrival fell by
32 ps. Insertion delay at SS is still 23 ps over, from the late tail of the
register tree and the tag-compare offset (+44 ps). The macros arrive from
83 ps before the register mean (the check rows) to 26 ps after it (two store
macros), so the store and delay-line macros are no longer early as planned.
The worst slew has moved from the macro pins to the wire between each
delay-line gate and its six macro buffers, which spans the north edge
(230 ps at the buffer inputs), and 60 ps is also passed at the root clock
mux (66 ps at SS). The flow's repair after the tree took setup from -119 to
+0.8 ps and hold to +10 ps at both corners, with placement parasitics.

Global routing ended with no overflow after 24 extra iterations (47 minutes,
59 for the stage, 1.58 m of wire). The antenna check after it found no
violation. The first pass of detailed routing took 60 minutes at 8 threads
and up to 35 GB, and ended with 51,452 violations. The second took 61
minutes and up to 38 GB, and left 11,590, the third 48 minutes, leaving
9,248, and the fourth 21 minutes, leaving 302. The router stops after the
pass numbered 4, its fifth, which left 13: six end-of-line keep-outs, four
metal spacings (three of them against a supply rail), one end-of-line
spacing, one cut spacing on V3 and one short on M2 between two signal nets.
The whole step took 3 hours 28 minutes and up to 39 GB, and the antenna
check after it found no violation.

.. code-block:: text

   violation type: Short
   	srcs: net:_061290_ net:_069283_
   	bbox = (175.2430, 130.5180) - (175.2800, 130.5360) on Layer M2
   violation type: Metal Spacing
   	srcs: net:VDD net:clknet_leaf_340_clk_regs
   	bbox = (175.4970, 99.0730) - (175.5000, 99.1070) on Layer M3

The finish stage then wrote the final database, its SPEF and the GDS
(``6_final.gds``, 179 MB, the fakeram and fakeregfile cells left empty by
``GDS_ALLOW_EMPTY``) in 12 minutes. Its routed die, 276.48 x 183.60 um, was drawn by ``scripts/layout_picture.py`` from
``6_final.odb``, where the filler cells cover the logic area. Cells, hold
buffers and utilization are unchanged from the tree. With the final SPEF
from the flow's extraction, the clock report at SS reads worse than the
placement estimate:

.. code-block:: text

   ck_mc ss: 12597 sinks, 12511 on the register tree, mean arrival 312.7 ps
   ck_mc ss: insertion delay 416.1 ps (limit 350)
   ck_mc ss: skew 114.0 ps without the offsets (limit 80)
   ck_mc ss: 13769 tree pins, worst slew 252.1 ps at macro_gate_buffer_21/A, 301 over 60 ps

The clock report was run at SS only, in the functional mode. Its session
also printed a worst setup slack of -514 ps on that SPEF, against +0.8 ps in
the flow's estimate after the tree. Those paths were not read, so it is not
known yet whether the routing or the extraction accounts for it. No whole sign-off run
was made on it: the RTL had moved on by then, and a run of every check needs
a session of its own.

Run 15
------

Run 15 builds the tree again on run 13's database with a driver beside every
macro clock pin: a BUFx16f for each pin clocked from the root, and for each
pin behind a clock gate a copy of the gate followed by a BUFx16f. The points
may climb sixteen rounds instead of ten. It was not kept.

.. code-block:: text

   ck_mc ss: mean arrival 340.3 ps, insertion delay 415.6 ps, skew 118.8 ps
   ck_mc ss: 13813 tree pins, worst slew 104.6 ps, 153 over 60 ps
   ck_mc ff: insertion delay 272.2 ps, skew 90.2 ps, 95 tree pins over 60 ps

The macro slews fell to about 70 ps, but 49 points climbed to the root
buffer, whose net then carried them beside the whole register tree. The
register mean rose by 38 ps and the skew by 50 ps. A first version also let a
point start on a leaf of the delay line's own gated tree, which would have
put a macro behind two gates; taps are now taken from the ungated register
tree only. The macros need a trunk of their own from the root, so that their
offsets no longer load the register tree.

Run 22
------

Run 22 builds the tree of main on run 21's database (the third-round RTL),
from the clean checkout of d49400a with the post-tree script of c508d2f.

.. code-block:: text

   ck_mc ss: 13064 sinks, 13043 on the register tree, mean arrival 339.4 ps
   ck_mc ss: insertion delay 428.0 ps (limit 350)
   ck_mc ss: skew 109.9 ps without the offsets (limit 80)
   ck_mc ss: 14274 tree pins, worst slew 235.0 ps at macro_gate_buffer_21/A, 213 over 60 ps
   ck_mc ff: insertion delay 269.9 ps, skew 88.4 ps, 103 tree pins over 60 ps
   cells 105700, SLVT 1108 (1.05%, limit 28%)
   hold buffers 6497, 473.6 um2 of 14485.0 um2 standard-cell area (3.27%, limit 10%)
   utilization 56.38% of 49772.6 um2 core

The flow's repair after the tree took setup from -106 to -5.7 ps (one
endpoint, ``u_cache.lk2_quarter[1]``) and hold to +10 ps at both corners,
with placement parasitics. The tree itself is worse than run 14's. Sixteen
macro points climbed to the root buffer, as in run 15, and the register mean
rose to 339 ps with 110 ps of skew. One check macro is clocked 137 ps before
the mean, over the 120 ps offset limit, and the delay-line macros come
66 ps after their target. The macro points need a trunk of their own before
the tree is built again.

Runs 29 and 30
--------------

Run 29 builds the tree of 9428ce7 (the macro trunk) on run 28's placement,
which the placement repair of 7993bb6 gave, at 4 threads by ORFS's own
``do-cts`` in that clean checkout. The stage took 9.3 minutes and inserted
3,980 hold buffers. The flow's repair after it ended at +0.84 ps of setup and
+10 ps of hold, with placement parasitics. The clock report at SS on
``4_cts.odb``:

.. code-block:: text

   ck_mc ss: 13064 sinks, 12743 on the register tree, mean arrival 277.9 ps
   ck_mc ss: insertion delay 323.6 ps (limit 350)
   ck_mc ss: skew 42.7 ps without the offsets (limit 80)
   ck_mc ss: 14384 tree pins, worst slew 65.5 ps at u_write_path.u_store.g_quarter[1].u_sram.u_macro/rclk, 2 over 60 ps

Macros come 60 to 34 ps before the mean, the store quarters 0 and 1 latest,
and the solver and tag-compare groups 11 to 21 ps after it.

Run 30 takes run 29 through global routing with the repair on global-routing
parasitics that run 23 left out (``SKIP_INCREMENTAL_REPAIR`` 0, the worst
10% of the failing endpoints, no last-gasp pass). Run 23's global route, read
the same way, had shown what run 24 found after extraction:

.. code-block:: text

   run 23, 5_1_grt.odb   worst slack max -232.29   tns max -35644.42   slew violations 937 cap 35
   run 30, 5_1_grt.odb   worst slack max  -17.63   tns max   -187.83   slew violations  45 cap  0

The electrical repair found 328 slew and 36 capacitance misses and inserted
628 buffers on 332 nets (9 minutes). The timing repair took setup from
-164 ps over 317 endpoints to +0.9 ps, mostly by moving 298 cells to SLVT,
and added 597 hold buffers (12 minutes). Each incremental reroute took under a
minute, against the half hour that the routing comment had assumed, and the
route ended with no overflow. The stage took 50 minutes at 4 threads. Both
figures above come from one STA session a database at SS with the functional
constraints and global-routing parasitics. Hold at SS read +30 ps; the fast
corner was not read. Run 30 went no further: its detailed route needs a session of
its own.

Run 35
------

Run 35 is the routed design that ``make finish`` builds from 72fcdad. The
checkout is a clean clone of 13819a4, whose ``.ci/run`` built synthesis,
floorplan and placement (run 33's figures). It was fast-forwarded to 72fcdad,
which changes no input of those stages, so their hashes were equal and they
were kept.
The tree, routing and finish stages ran at 8 threads. The tree is run 34's
again (same log figures: 3 offset buffers, 20 trunk buffers, setup +2.1 ps and
hold +10.0 ps after the repair), so the thread count did not change it.

Global routing ended with no overflow in 14 minutes (1.51 m of wire, 30 extra
iterations allowed). The repair on global-routing parasitics then found 293
slew and 28 capacitance misses and inserted 566 buffers on 301 nets
(9.5 minutes). Timing repair took setup from -318 ps over 462 endpoints to
+0.03 ps, mostly by 650 Vt swaps, and inserted 497 hold buffers
(15 minutes). Both incremental reroutes took under a minute and left no
overflow, and antenna repair found no violation. The stage took 56 minutes.
The scan-input step buffered 8 ports. One STA session at SS with the
functional constraints on ``5_1_grt.odb`` and global-routing parasitics:

.. code-block:: text

   run 30, 5_1_grt.odb   worst slack max -17.63   tns max -187.83   slew violations 45 cap 0
   run 35, 5_1_grt.odb   worst slack max   0.03   tns max    0.00   slew violations 32 cap 1
                         worst slack min  28.18 (SS)

Detailed routing ended clean after its sixth pass, in 3 hours 2 minutes at up
to 40 GB (the first pass took 55 minutes):

.. code-block:: text

   pass            1        2       3      4     5     6
   violations  53,967   11,748   9,402    316    11     0

The router's checker and the antenna check after it found nothing. Fill, the
final report with extraction and the flow's own IR analysis, and the GDS
(``6_final.gds``, 185 MB) took 12 minutes. That IR analysis, with the flow's
own sources and power, read 5.14% on VDD and 4.84% on VSS; sign-off's own
figure is in ``signoff.rst``. ``runs/routed.png`` is this die, drawn by
``scripts/layout_picture.py`` from ``6_final.odb``.

Run 23
------

Run 23 takes run 22's tree (the RTL and placement of run 21, the flow of
8d5821d) through routing to GDS, at 8 threads. Global routing ended with no
overflow after 10 extra iterations, in 24 minutes and 1.53 m of wire, with no
antenna violation. Detailed routing stopped after its fifth pass, as set, with
28 violations, in 2 hours 59 minutes and up to 39 GB:

.. code-block:: text

   pass            1       2       3      4      5
   violations  46,379   9,046   7,443    208     28

   3 Short (two on M2 between signal nets, one on M4 against VSS)
   6 Metal Spacing, 3 Lef58EolKeepOut, 16 Recheck (10 on M2, 15 on M3, 3 on M4)

The three shorts, the keep-outs and most of the rest lie between x = 175 and
177 um, where run 14's short also was. The others are at x = 91, 159 and
192 um. The finish stage wrote the final database, the SPEF and the GDS
(``6_final.gds``, 175 MB) in 9.5 minutes. Its picture has since been replaced
by run 35's. No timing repair ran after the tree, so the detours of global
routing stayed unrepaired. Read at SS on ``5_1_grt.odb`` with global-routing
parasitics, setup was already -232 ps (TNS -35.6 ns), with 937 slew and 35
capacitance misses (see runs 29 and 30 above for the repair that the flow now
runs there). Run 31 in ``signoff.rst`` is the whole sign-off run on this
database.

Run 34
------

Run 34 builds the tree of 3750cb9, whose post_cts.tcl differs from run 29's
only in one shared procedure, on run 33's placement (the new grid), at 4
threads. The flow's repair after it ended at +2.1 ps of setup and +10 ps of
hold with placement parasitics, after 3,765 hold buffers. The clock report at
SS:

.. code-block:: text

   ck_mc ss: 13064 sinks, 12743 on the register tree, mean arrival 278.2 ps
   ck_mc ss: insertion delay 328.3 ps (limit 350)
   ck_mc ss: skew 40.6 ps without the offsets (limit 80)
   ck_mc ss: 14374 tree pins, worst slew 65.5 ps at u_write_path.u_store.g_quarter[1].u_sram.u_macro/rclk, 2 over 60 ps
