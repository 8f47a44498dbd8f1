Run 68: the layout of 061e763 a third time, and the placement repair's time
===========================================================================

Run 68 is the RTL of 061e763, variant ``base``, ``make finish`` from
synthesis with the flow of 3afd0d0, on a machine whose build folder was
empty. Its stages up to global routing repeated run 67 and run 66 wherever
the logs can be set side by side. Beside it, copies of the placement
stage's repair were run on its global placement to find where that repair
spends its time.

Figures are from the stage logs, at the slow corner with the flow's own
parasitics: placement estimates up to the clock tree, global-routing
estimates after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started, ended (UTC, 2026-12-30 and 31)
     - Result
   * - Synthesis
     - 23:14, 23:33
     - 142,219 cells, as runs 65 and 67
   * - Floorplan
     - 23:33, 23:35
     - 14,178 ABC buffers removed, as run 65
   * - Global placement (``3_1`` to ``3_3``)
     - 23:35, 23:41
     - as run 66
   * - Placement repair (``3_4``)
     - 23:41, 02:28 (2 h 47 min; ``repair_design`` 4,740 s, the project's
       repairs, ``flow/post_resize.tcl``, 5,263 s)
     - as run 66: 9,248 buffers in 2,287 nets, 1,166 cells resized; then
       246 buffers on legal positions; setup from -695.4 ps on 2,566
       endpoints to +0.01 ps after 2,161 passes (1,374 cells resized, 843
       of them Vt swaps)
   * - Detailed placement (``3_5``)
     - 02:28, 02:30
     - as run 66
   * - Clock tree (``4_1``)
     - 02:30, 02:50 (20 min)
     - as run 66: mean late arrival of the register tree 288.4 ps over
       18,988 clock pins; setup from -37.75 ps to -28.28 ps by the stage's
       repair, 4,021 hold buffers, hold +10.0 ps
   * - Global route with its repairs (``5_1``)
     - 02:50, 04:02 (1 h 12 min: pin access 18 min, the route 5 min,
       ``repair_design`` 12 min, setup repair 26 min)
     - as run 66: no overflow, 1,595,968 um of wire; 909 buffers in 453
       nets for 605 slew and 35 capacitance violations; setup from -133.8 ps
       (1,546 endpoints) to -5.85 ps on 112, at a check-line macro's write
       data (``u_cache.g_row[4].row_ram.u_macro/wd_in[64]``), with 1,892
       cells resized, 159 buffers and 45 clones; 223 hold buffers, hold
       +10.0 ps; no antenna violation; the same 3 clock links given guides on
       M6 and M7; 145,492 cells
   * - Route stage (``5_2``), 12 threads
     - 04:02, 05:06
     - pin access 16 min; the first pass, the stage's only one, 47 min 41 s
       with 68,073 violations left for the ``eco`` stage's route, 46.3 GB at
       its peak of the machine's 47 GB (20%: 26.7 GB, 50%: 34.5 GB, 80%:
       43.4 GB); run 66, at 8 threads, was at 60% after 34 min
   * - ``eco`` stage, 12 threads
     - 05:06, stopped in its route of every signal net at the end of the
       session
     - shift-mode hold repair on the extracted first-pass route: 113 hold
       buffers; functional repair: 603 buffers in 351 nets for 442 slew and
       18 capacitance violations, setup from -152.6 ps (TNS -25.2 ns) to
       -28.3 ps on 19 endpoints, at the tag macro's address
       (``u_cache.tag_ram.u_macro/addr_in[5]``), 18 hold buffers, hold
       +10.0 ps; the route of every signal net at 10% after 2.5 min

Where the placement repair spends its time
------------------------------------------

The placement stage's ``repair_design`` took 73 to 99 minutes in runs 65 to
68, against 7.5 minutes before the floorplan removed ABC's buffers (run 53).
In run 68 it had passed 116,000 of its 131,561 driver nets 25 minutes after
the stage started, and took about 54 minutes more for the rest, which are
the lowest levels of the netlist, where the registers drive the cache's and
write path's wide selects.

Stack samples of run 68's process in that stretch (``gdb`` and ``perf`` on
the running flow) showed the time in two places: the estimate's Steiner
tree of a large net, rebuilt after a change (``primDijkstra`` under
``updateParasitics``), and delay calculation of the timing checks of the
registers (``findCheckEdgeDelays``, ``idealClkSlew``). The global placement
has two nets far larger than any other: ``scan_en`` with 18,984 pins and the
register clock net with 18,678; the next is 1,409.

Each probe below is a copy of the stock resize script and
``flow/post_resize.tcl`` with one change, run on run 68's
``3_3_place_gp.odb`` at 3 or 4 threads beside the flow; none of them is in
the flow. Each began with the clock nets marked special, so that the
estimate skips them (clocks are ideal in this stage), and with ``scan_en``
repaired first by the resizer's own net repair, which put 897 buffers on it
in 38 seconds.

.. list-table::
   :header-rows: 1

   * - Probe
     - ``repair_design``
     - Setup at the start of the setup repair
   * - Those two changes alone
     - the first 111,000 drivers in 2 minutes; the stretch after them as
       slow as the flow's; stopped
     - \-
   * - and the delay calculator's incremental tolerance at 1%
     - the same counts at each step, no faster; stopped
     - \-
   * - and fixed slews and delays on the drivers of the clock nets (two
       AO21 clock muxes and the delay line's clock gate)
     - no faster; stopped
     - \-
   * - and the scan flops kept at their size during ``repair_design``
       (``SDFH*`` cells set dont-use, then freed)
     - 1 min 48 s; 12,092 buffers in 2,286 nets, 749 capacitance
       violations (flow: 466)
     - -697.1 ps, TNS -362.0 ns, 2,826 endpoints, 69% of the core; the
       setup repair then lagged the flow's (pass 400: -240.0 ps against
       -179.6); stopped
   * - and every scan flop first sized by the resizer's target-slew sizing
       (15,184 changed), then kept
     - 2 min 42 s; 7,553 buffers
     - -592.6 ps, TNS -155.3 ns, 1,624 endpoints, 71% of the core, one
       point under the setup repair's cap; stopped
   * - and only the 572 scan flops whose output or a load of it broke the
       slew or capacitance limit first sized so, then kept
     - 2 min; 7,581 buffers in 1,860 nets
     - -693.0 ps, TNS -279.6 ns, 2,545 endpoints, 68% of the core (flow:
       -695.4 ps, -272.6 ns, 2,566); the setup repair then followed the
       flow's within a few ps (pass 200: -247.9 ps against -252.1; pass 1,300:
       -21.2 ps against -25.0); stopped there, to leave the machine's
       memory to the detailed route

So the stretch's time goes to resizing registers: with their sizes held,
``repair_design`` takes two minutes instead of 79. Why one register's resize
costs that much was not traced further; the tolerance and the fixed clock
driver values did not remove it. The last probe's start of the setup repair
matches the flow's within 3 ps and 7 ns of TNS, and its setup repair kept
up with the flow's for the 1,300 passes that it ran.

The flow was not changed in this run: a change to the placement stage
changes its stamp, so a later session that finds this run's build folder
would place the design again instead of going on from it. If the build
folder is lost, the change of the last probe (``scan_en`` repaired first,
the clock nets out of the estimate, the violating registers sized and then
held through ``repair_design``) is the one to put into
``flow/post_resize.tcl``'s stage, and it would save about 75 minutes of the
3 h 35 min from synthesis to the clock tree.

Not done on run 68: the end of the ``eco`` stage, the GDS,
extraction and sign-off in both modes at both corners, the clock report, the
cell mix, the scan-shift simulation of the layout and the views. Its route
stage's databases and the stamps of every stage up to it are saved in the
build folder, so that ``make finish`` there goes on from the ``eco`` stage.
