Run 67: the layout of 061e763 again from synthesis
===================================================

Run 67 is the RTL of 061e763, variant ``base``, ``make finish`` from
synthesis on a machine whose build folder was empty, with the flow of
3afd0d0. That commit changes no setting of the stages up to global routing,
which run at 8 threads as in run 66, and the stages repeated run 66 wherever
both logs reached: 142,219 cells after synthesis, and in the placement's
repair the same 2,286 slew and 466 capacitance violations, 9,248 buffers in
2,287 nets, 246 buffers on legal positions, and the setup repair's start at
-695.4 ps on 2,566 endpoints.

3afd0d0 changes the two stages that route in detail, which run 66 had not
finished: they run at 12 threads, and the route stage stops after the
router's first pass without antenna repair, since the ``eco`` stage removes
every signal wire and routes again from the guides (to pass 16, with its
antenna repair). On the kit's ``gcd`` design, ``-droute_end_iter 0`` ran pass
0 alone and ``-droute_end_iter 1`` passes 0 and 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started, ended (UTC, 2026-12-30)
     - Result
   * - Synthesis
     - 15:02, 15:22
     - 142,219 cells, 31,100 um2 by the synthesis report, as run 65
   * - Floorplan
     - 15:22, 15:25
     - as run 65
   * - Global placement (``3_1`` to ``3_3``)
     - 17:04, 17:09
     - as run 66
   * - Placement repair (``3_4``)
     - 17:09, 19:55 (2 h 46 min; ``repair_design`` 73 min, the project's
       repairs, ``flow/post_resize.tcl``, 92 min)
     - as run 66: 9,248 buffers in 2,287 nets, then 246 on legal positions;
       setup from -695.4 ps on 2,566 endpoints to +0.01 ps with no failing
       endpoint (147 buffers inserted, 11 removed, 1,374 cells resized, 843
       of them Vt swaps, 28 cloned), last worst endpoint
       ``u_cache.x_victim_clean``
   * - Detailed placement (``3_5``)
     - 19:55, 19:57
     - as run 66
   * - Clock tree (``4_1``)
     - 19:57, 20:14 (17 min)
     - as run 66: mean late arrival of the register tree 288.4 ps over
       18,988 clock pins, offsets of one buffer for ``tag_compare`` and
       ``solver_q6``, none for ``solver_q7`` and ``merge``; setup from
       -37.75 ps to -28.28 ps by the stage's repair, 4,021 hold buffers, hold
       +10.0 ps

The clock tree's database (``4_cts.odb``) and the stamps of synthesis,
floorplan, placement and tree are saved in the build folder. Global routing
was not started, since it takes about 70 minutes (run 66) and the session
ended first, so the route settings of 3afd0d0 have not run on this design.

Not done on run 67: global and detailed routing, the ``eco`` stage, the GDS,
extraction and sign-off in both modes at both corners, the clock report, the
cell mix, the scan-shift simulation of the layout and the views.
