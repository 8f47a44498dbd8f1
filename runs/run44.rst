Run 44: eco stage constraints after the parasitics, a register tree link as a comb, splits on the incremental route
===================================================================================================================

Run 44 is ``make finish`` of 70b8162 at 8 threads on run 42's routed
database (the stages up to the route were unchanged, and only the ``eco``
and ``finish`` stages ran), then ``make signoff``. The commit after the
record changed only a comment in ``flow/eco_repair.tcl``. The ``eco`` and
``finish`` stamps of this build were made again by the stage rule's own hash
command for that file, so that ``make`` finds both stages unchanged. It carries three changes
to the ``eco`` stage, aimed at the slew and clock report rows that run 43
left open.

Causes
------

Probes of run 43 and of run 42's route, read before this run:

- The slew net ``_009756_`` read 274 to 278 ps at its loads on the
  extracted parasitics of run 42's route, with 18.1 fF of wire. The repair
  sized its driver from SDFHx1 to SDFHx2 and moved it 1.6 um, so the net
  lost its wires and the incremental global route gave it new guides. These
  were about twice as long as the old ones (M2 to M7 guide counts 8, 13, 11,
  8, 2 and 0 before, 42, 31, 18, 19, 12 and 3 after). Its wire read 35.7 fF
  after the route, and its loads up to 348.6 ps. ``estimate_parasitics
  -global_routing`` on run 43's repaired database, which held those guides,
  read the net at up to 372.9 ps, and it read only 10 pins over 320 ps in
  the whole design. The global route's estimate therefore shows such a
  detour before the route.
- ``clknet_3_4_0_clk_regs`` (from ``clkbuf_3_4_0`` to ``clkbuf_4_8_0`` and
  ``_4_9_0``) has guides of 139 um in the guide count used by
  ``flow/eco_guides.tcl``, against 51 um for a comb on M6 and M7. Its loads
  read 64.9 and 68.6 ps with 19.3 fF of wire. Run 43 left it alone, because
  the eco repair had timed its 1,656 registers on the old route.
- The stage's own setup figure had the port budgets' reference register
  chosen without wires, because the stage sourced the constraints before
  reading the extracted parasitics. A probe of run 43's final database with
  the constraints sourced after the parasitics chose
  ``u_write_path.entry_count[7][5]`` (292.8 ps at SS) and read +5.89 ps of
  setup, against -19.5 ps in the stage and +6.21 ps at sign-off.
- A net that the extracted parasitics leave out is not estimated: with
  ``estimate_parasitics -placement`` and then ``read_spef`` of a file
  without ``clknet_3_4_0_clk_regs``, the net read 0 fF of wire. So the
  link's parasitics can't be left to the placement estimate.

Changes
-------

- ``flow/eco_repair.tcl``, ``flow/eco_vt.tcl`` and ``flow/eco.tcl`` source
  the constraints once the extracted parasitics are read.
- ``flow/eco_guides.tcl`` now holds procedures only. Before the repair,
  ``clock_link_choice`` takes each link into clock buffers whose guides leave
  ``CLOCK_TRUNK_LAYERS`` outside its pin gcells, whose comb is at most three
  quarters of its guides' length, and whose loads read over
  ``CLOCK_SLEW_TARGET_PS`` (45 ps) on the extracted parasitics. The repair
  reads a copy of the extracted parasitics without those nets. Each chosen
  net gets its extracted wire capacitance, scaled by the comb's length over
  its guides' length, as a lumped load, so the setup and hold repairs time
  its registers on the comb. After the incremental global route, the comb
  replaces the chosen nets' guides. The rules for other links are those of
  run 43.
- ``flow/eco_repair.tcl``: after the incremental global route, the stage
  reads ``estimate_parasitics -global_routing``. Nets routed again that read
  over ``ECO_SLEW_SPLIT_PS`` (280 ps) on it are split as before the route,
  legalized with every other cell locked, and routed again incrementally.

The eco stage
-------------

The repair chose one link, ``clknet_3_4_0_clk_regs``, at 68.6 ps, and timed
it with 7.05 fF of wire (19.3 fF extracted, comb 50.7 of 139.1 um). Figures
at SS, each from the stage's own reading with the functional constraints:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Routed, before the stage
     - Link on its comb
     - After the route of every net
     - After the swaps
   * - Setup WNS, TNS
     - -57.24 ps, -405.8 ps
     - -29.97 ps, -236.3 ps
     - -19.71 ps, -35.3 ps
     - +5.58 ps, 0
   * - Hold WNS at SS, FF
     - +9.64 ps (worst corner)
     - +4.95 ps (worst corner)
     - +23.12, +0.31 ps
     - +23.12, +0.31 ps
   * - Slew and capacitance misses
     - 71 and 0
     - 71 and 0
     - 0 and 0
     - 0 and 0

The shift-mode repair inserted 52 hold buffers, as in runs 42 and 43. The
first reading, with the constraints after the parasitics, gave -57.24 ps
(run 43: -57.24 ps, TNS -405.8 against -460.7 ps). With the link on its
comb it read -29.97 ps and hold +4.95 ps. The functional repair found the
same 516 slew and 5 capacitance misses, inserted 521 buffers in 414 nets and
resized 114 cells, and 71 nets were split as in run 43. Setup repair found
35 endpoints (run 43: 49) and reached +10.25 ps on its own reading. Hold
repair added 19 buffers (run 43: 37). 2,165 nets were to be routed again.
On the global route's estimate 4 of them read over 280 ps and were split:
``_009756_``, ``_051160_``, ``_051139_`` and ``net9856``. After the second
incremental route, 2 nets routed again still read over 280 ps on that
estimate. Their names were not printed. The new guides took
``clknet_3_4_0_clk_regs`` and the 19 macro clock links of run 43.

The route of every signal net (106,103 nets) took 1 h 23 min at a peak of
41.8 GB, with 56,402, 11,640, 8,815, 274, 21, 7, 7 and 0 violations after
its passes, and no antenna violation. After it, the stage read no slew or
capacitance miss (run 43: 6 slew misses). The worst setup endpoint was
``u_cache.g_row[6].row_ram.u_macro/wd_in[80]``, a check-line macro's write
data, at -19.71 ps. The swaps after the route were 13 cells for setup and no
driver of a slew miss, and every routed net kept its wires. Shift-mode hold
on the routed database read no endpoint below 0 at SS and FF.

Sign-off
--------

The first ``make signoff`` in the same checkout ended ``SIGNOFF FAIL`` with
27 checks passing. Its only failure was electrical's check of the pending
rows: nothing failed under ``fellfield_ecc:electrical:slew/*`` any more, and
the row had to go. Its clock report passed at every corner in both modes. The
slew and clock report rows were then taken out of ``signoff/pending``, and a
second ``make signoff`` on the same database (40 minutes) gave, beside its
other 23 passing checks, and with the four-state and scan-shift simulations,
the clock report and the cell mix passing:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 976 s
   PASS  slack        45 of 45 items passed, 980 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  routing      5 of 5 items passed, 2340 s
   SIGNOFF PASS fellfield_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 43
     - Run 44
   * - Setup, worst corner and mode
     - +6.21 ps
     - +5.24 ps
   * - Hold, worst corner
     - +1.66 ps (FF, into ``g_quarter[1]``'s ``wdata_in``)
     - +0.31 ps (FF, the same path, ``wdata_in[25]``)
   * - Slew misses at SS, TT, FF
     - 4, 0, 0, worst 348.6 ps (one net)
     - 0, 0, 0
   * - Capacitance misses
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 0.88%, 0.64%
     - 0.88% (6.19 mV), 0.64% (4.48 mV)
   * - DRC
     - passes (107 of 532 windows read)
     - passes (107 of 532 windows read)
   * - Power (TT)
     - 139.8 mW
     - 139.8 mW
   * - ck_mc mean arrival, insertion and skew at SS (clock report)
     - 270.1, 336.6 ps, 62.0 ps
     - 267.9, 314.8 ps, 40.6 ps
   * - ck_mc mean arrival, insertion and skew at FF
     - 185.0, 237.7 ps, 58.9 ps
     - 182.9, 217.9 ps, 39.7 ps
   * - Clock tree pins over 60 ps at SS, TT, FF
     - 2, 2, 2, worst 67.1 ps at ``clkbuf_4_8_0_clk_regs/A``
     - 0, 0, 0, worst 59.9 ps at ``u_cache.fill_second_beat[15]``'s clock
       pin at SS
   * - Cells, SLVT share, hold buffers
     - 106,067, 1.47%, 2.32% (4,571)
     - 106,053, 1.48%, 2.32% (4,553)
   * - Wire
     - 1,337,570 um
     - 1,336,620 um
   * - Four-state and scan-shift simulations
     - pass
     - pass

The comb took the skew from 62.0 to 40.6 ps and the insertion from 336.6 to
314.8 ps at SS. This link was the only one of the register tree that the
run changed, so the registers below it were most likely the tree's latest;
the sink behind run 43's insertion figure was not read. The worst clock pin, 59.9 ps at a register, lies 0.1 ps inside
the limit, and hold at FF 0.31 ps inside its 8 ps uncertainty, on the path
that was also the worst in run 43. The lumped load of the chosen link leaves
out the comb's resistance, so the repair saw those registers' clock a little
early; its error was not read here.

``make views`` on the final database took 10 minutes, the skew schedule
included, and every read-back passed. Each timing view is written in a
session of its own corner and mode. The signal pins of the LEF have the same
shapes as in release 1.0's LEF.

Weaknesses seen and left:

- The eco repair reads no wire on the nets that the shift-mode session made
  (the shift hold buffers' nets and ``macro_trunk_far``): they are not in the
  extracted file, and a net missing from it reads 0 fF, as the probe of the
  filtered file showed. These nets are short, but their figure was not read.
- After the second incremental route, 2 nets routed again still read over
  280 ps on the global route's estimate. Their names were not printed, and
  the route brought every pin under 320 ps.

