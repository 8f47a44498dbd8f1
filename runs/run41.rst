Run 41: the run 40 flow routed, with threshold-voltage swaps after the route
=============================================================================

Run 41 is ``make finish`` of c98b256 (README changes after it) at 8 threads,
from run 40's global-routing database: the stages up to global routing
hashed the same inputs as run 40's, so its ``5_1_grt.odb`` was copied in and
detailed routing started from it. It carries the register-file grid of
``power_grid_2.rst``, the clock tree of ``clock_tree_2.rst``, the 20 ps and
20% repair margins at global routing (``run40.rst``), and the ``eco`` stage
with slew and capacitance repaired 25% inside their limits before its route
and the threshold-voltage swaps after it (``eco.rst``).

Detailed routing
----------------

1 h 35 min, peak 41.3 GB, with violations after each pass of 55,519, 12,333,
9,393, 188, 5, 1 and 0; 1,328,559 um of wire. Run 39's route of run 35's
design had 53,967, 11,748, 9,402, 316 and 11 and ended clean in 1 h 32 min.

The ``eco`` stage
-----------------

1 h 53 min in all, 1 h 32 min of it the route of every signal net (106,229
nets; 56,538, 11,551, 9,139, 192, 12 and 0 violations after its passes, peak
42.0 GB). Figures at SS with the functional constraints, each from the
stage's own reading of the parasitics extracted at that point:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Routed, before the stage
     - After the route of every net
     - After the swaps
   * - Setup WNS, TNS
     - -29.29 ps, -205.7 ps
     - -36.67 ps, -75.4 ps
     - -1.00 ps, -1.0 ps
   * - Hold WNS at SS, FF
     - +9.89 ps (worst corner)
     - +21.46, +1.44 ps
     - +21.46, +1.44 ps
   * - Slew and capacitance misses
     - 70 and 0
     - 3 and 0
     - 3 and 0
   * - Shift-mode hold at SS, FF
     - -54.7 ps (20 endpoints), -33.5 ps (21)
     - \-
     - no endpoint below 0 at either corner

The shift-mode repair inserted 18 hold buffers, against 199 in run 39: the two
trees balanced in scan mode (``clock_tree_2.rst``) left 54.7 ps to repair
where run 36 had 176.8. The functional repair before the route found 538
slew and 5 capacitance misses against the 25% margin, inserted 526 buffers
and resized 114 cells, resized 15 for setup (33 endpoints) and added 24 hold
buffers. The swaps after the route were 11 for setup (8 endpoints) and one
driver of a slew miss; 12 cells in all, every routed net kept its wires. The
last endpoint stayed at -1.00 ps.

Compared with run 39, the route of every net took back 7 ps of setup here
(-29.3 to -36.7 ps, both on extracted parasitics) against 56 ps there, and
left 3 slew misses against 89, with the 25% margin in place of none.

Sign-off
--------

``make signoff`` in the same checkout, started once ``make finish`` had
ended: 41 minutes for ``signoff run`` at ``-j 8``, with the four-state and
scan-shift simulations, the clock report and the cell mix beside it.

.. code-block:: text

   FAIL  electrical   7 of 14 items passed, 1022 s
           fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
           fail slew/func/SS: 3 pins over; worst _111667_/A2 0.4326 ns (at most 0.32), _130836_/A2 0.3768 ns
           fail slew/func/TT: 3 pins over; worst _111667_/A2 0.3907 ns (at most 0.32), wire2457/A 0.3345 ns
           fail slew/func/FF: 2 pins over; worst _111667_/A2 0.3697 ns (at most 0.32), wire2457/A 0.3345 ns
   OPEN  slack        44 of 45 items passed, 1025 s
           fail setup/func/SS: -0.001004 ns (at least 0), u_cache.merge_quarter[0]$_SDFFE_PP0P_/QN to
                u_cache.x_merge_match$_DFF_P_/D; 1 of 28575 endpoints miss, by 0.001004 ns in all
   FAIL  drc          3 of 4 items passed, 1149 s
           fail rule/V7.M7.EN.1: 40 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                at (159.70, 182.14) in fellfield_ecc, (159.45, 182.14) ... and 37 more; stock blocks have none
   FAIL  ir           2 of 3 items passed, 1822 s
           fail pending/drop/*: nothing fails under the pending row fellfield_ecc:ir:drop/*: remove the row
   PASS  routing      5 of 5 items passed, 2450 s
   SIGNOFF FAIL fellfield_ecc (not signed off): 24 passed; failed: ir, drc, electrical; open: slack

(slew lines of the shift mode, the same pins, left out.) With the pending
rows made to follow it (the capacitance and IR rows removed, the setup, slew
and clock rows given run 41's figures, a row for the DRC rule added),
``signoff run --only slack,electrical,ir,drc`` on the same database gave
``OPEN`` for slack, electrical and drc and ``PASS`` for ir.

Figures against run 39, the release run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 39
     - Run 41
   * - Setup at SS
     - -46.0 ps, 6 endpoints, -76 ps in all
     - -1.0 ps, 1 endpoint, -1.0 ps in all
   * - Hold, worst corner
     - +3.63 ps
     - +1.44 ps
   * - Slew misses at SS, TT, FF
     - 89, 3, 1
     - 3, 3, 2 (two nets)
   * - Capacitance misses
     - 1
     - 0
   * - Static IR drop, VDD and VSS
     - 5.54%, 4.82%
     - 0.88%, 0.65%
   * - DRC
     - passes
     - 40 V7.M7.EN.1 markers in the 107 windows read
   * - Power (TT)
     - 139.6 mW
     - 139.8 mW
   * - ck_mc insertion and skew at SS (clock report)
     - 352.7 ps, 59.5 ps
     - 326.1 ps, 61.0 ps
   * - Clock tree pins over 60 ps at SS, TT, FF
     - 33, 13, 16, worst 168.5 ps
     - 7, 6, 6, worst 86.6 ps at ``macro_trunk_buffer_10/A``
   * - Cells, SLVT share, hold buffers
     - 105,021, 1.59%, 2.53% of cell area
     - 106,008, 1.86%, 2.34% (4,578 buffers)
   * - Wire
     - 1,311,940 um
     - 1,339,250 um
   * - Four-state and scan-shift simulations
     - pass
     - pass (13,095 scan flops, 947 shift cycles)

The grid closes the drop with room: 0.88% and 0.65% against 3%, read with
the supplies over the 51 pin shapes of each rail on M9, where the estimate of
``power_grid_2.rst`` on the placed database gave 1.48% and 1.24%. It brings a
new DRC miss: the grid's 32 nm VSS M7 straps end at the top edge of the last
M8 VSS strap (180.56 to 182.16 um; the core ends at 183.6 um), so the last V7
cut of each M7-to-M8 stack has no M7 beyond it. VDD's M7 straps end lower, at
its last M6 strap, and show no marker. The deck read 107 of the die's 532
windows, so markers at other strap ends are not excluded. The cure is in the
grid script (M7 straps run past the last M8 strap they join) and needs the
flow from the floorplan again; it was not made here.

The two slew nets: ``net9685`` is driven by ``load_slew9686``, a BUFx2 that
the stage's repair inserted, with 3 loads over 82 um, and ``net2457`` by
``wire2458``, a BUFx12 with one load 83 um away. Both drivers are SLVT, so a
swap cannot help; a stronger driver needs a route. ``net9685`` also carries
the one setup miss: on the path from ``u_cache.merge_quarter[0]`` to
``u_cache.x_merge_match`` every data cell is SLVT, and ``_111667_`` takes 196 ps
behind that BUFx2 driving 42 fF (sign-off's report at SS).

The clock tree's remaining misses are the macro trunk's links into
``macro_trunk_buffer_5`` and ``_10`` (83 to 87 ps), the two north store macros'
``rclk`` pins (71 to 80 ps) and two register tree buffers (63 to 67 ps). On
run 40's global route the links into those two trunk buffers were read: 142.5
um of guide for 65.9 um of half perimeter, and 172.7 for 74.1, in small steps
on M2 to M5, where every other trunk link kept to M6 and M7 at about 1.1
times. No trunk buffer moved between the tree and global routing, and 30 of
the 117 overflowing cells of the router's fifth congestion iteration lay in
that area, so the links were most likely rerouted while overflow was
removed; that was not confirmed.

The clock report's log also holds 591 warnings ``object 'NULL' not found``
from the timer, printed after its slack line while it writes and reads back
the constraints for the slew limits; the limits were read and every check of
the report ran. Their source was not looked into.
