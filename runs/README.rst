Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
33 ps of setup uncertainty, ideal clocks and placement parasitics. Areas are in
um2. Overflow is the share of routing tiles that the placer's congestion
estimate finds overfull, or from run 9 on the global router's overflow. From
run 9 on, timing is read after the clock tree where the run reached it. A dash
means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 10 8 9 7 23

   * - Run
     - Commit and variant
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 1
     - d64ed0d, base
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,845 with macros, 106,479 cells
   * - 2
     - 22a3c7b, base
     - global placement, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,443 with macros, 87,019 cells
   * - 3
     - 37ba506, int
     - detailed placement
     - -499
     - -977
     - -12
     - 2.78% of tiles
     - \-
     - 12,618 cells, 13,487 macros, 55.0% of the core
   * - 4
     - fe0ce20 RTL, 4dc24fc flow, base
     - detailed placement
     - -622
     - -1,065
     - -12
     - 2.94% of tiles
     - \-
     - 12,666 cells, 13,487 macros, 55.1% of the core
   * - 5
     - 4dc24fc, base, clean checkout by ``.ci/run``
     - detailed placement
     - -516
     - -1,475
     - -12
     - 3.14% of tiles
     - \-
     - 12,685 cells, 13,487 macros, 55.2% of the core
   * - 6
     - c16a28b RTL (first pass of the handshake registers), rtl
     - detailed placement
     - -318
     - -135
     - \-
     - \-
     - \-
     - \-
   * - 7
     - c16a28b RTL (second pass), rtl
     - detailed placement
     - -195
     - -23
     - \-
     - \-
     - \-
     - \-
   * - 8
     - c16a28b RTL, 9bddcd1 synthesis, rtl
     - detailed placement
     - -220
     - -9.4
     - \-
     - \-
     - \-
     - about 91,600 cells after synthesis
   * - 9
     - fe0ce20 RTL placed as in run 5, d0cd1e9 tree (first version), route
     - clock tree, global route failed
     - -405
     - -161
     - -27
     - 101 edges (GRT-0116)
     - \-
     - 105,790 cells, 57.8% of the core

   * - 10
     - c16a28b RTL, 4a2ba5d flow, base
     - first pass of detailed routing, stopped
     - -199
     - -1.6
     - -51 (FF)
     - 0 edges after 12 extra iterations
     - 49,039 after the first pass
     - 103,422 cells, 56.3% of the core
   * - 11
     - c16a28b RTL, f940bd1 flow, fix
     - clock tree
     - -170
     - \-
     - +10
     - \-
     - \-
     - 103,021 cells, 56.6% of the core
   * - 12
     - 16115f1 RTL, 9bddcd1 synthesis, rtl2
     - detailed placement
     - -129
     - -7.4
     - \-
     - \-
     - \-
     - \-
   * - 13
     - 7650092, base, clean checkout by ``.ci/run``
     - detailed placement
     - -129
     - -4.9
     - \-
     - \-
     - \-
     - 93,642 cells after synthesis
   * - 14
     - 7650092 RTL (run 13's placement), 7be7f03 flow, base
     - GDS, detailed routing stopped after five passes
     - +0.8 (after the tree)
     - \-
     - +10
     - 0 edges after 24 extra iterations
     - 13 after the fifth pass
     - 104,096 cells, 57.0% of the core
   * - 15
     - 7650092 RTL, 7be7f03 flow with a macro clock driver per pin (not kept), cts2
     - clock tree
     - -33
     - \-
     - +10
     - \-
     - \-
     - \-
   * - 16
     - ab1a21f RTL, rtl3
     - detailed placement
     - -196
     - -1.3
     - \-
     - \-
     - \-
     - \-
   * - 17
     - 6799b6e RTL, rtl3
     - detailed placement
     - -328
     - -20.8
     - \-
     - \-
     - \-
     - \-
   * - 18
     - bb55073 RTL, rtl3
     - detailed placement
     - -76
     - -3.8
     - \-
     - \-
     - \-
     - \-
   * - 19
     - 39de1b7 RTL, rtl3
     - detailed placement
     - -109
     - -2.9
     - \-
     - \-
     - \-
     - \-
   * - 20
     - eb21088 RTL, rtl3
     - detailed placement
     - -76
     - -2.1
     - \-
     - \-
     - \-
     - 95,213 cells after synthesis, die 278.64 x 185.76 um
   * - 21
     - d49400a, base, clean checkout by ``.ci/run``
     - detailed placement
     - -76
     - -2.1
     - \-
     - \-
     - \-
     - 95,213 cells after synthesis, 53.9% of the core at the floorplan
   * - 22
     - d49400a RTL and place (run 21), c508d2f tree, base
     - clock tree
     - -6
     - \-
     - +10
     - \-
     - \-
     - 105,700 cells, 56.4% of the core
   * - 23
     - d49400a RTL and place (run 21), run 22's tree, 8d5821d flow, base
     - GDS, detailed routing stopped after five passes
     - -232 (global route)
     - -35.6
     - +6 (SS, global route)
     - 0 edges after 10 extra iterations
     - 28 after the fifth pass
     - 105,700 cells, 56.4% of the core
   * - 24
     - 7650092 RTL, 7be7f03 flow, run 14's final database, whole sign-off
     - sign-off, stopped after 37 minutes
     - -514 (extracted, SS)
     - -241
     - -24 (FF)
     - \-
     - 36,601 markers in 32 of 107 windows
     - \-
   * - 25
     - d49400a RTL and place (run 21), 4328d4e tree, trunk2
     - clock tree
     - -4.5
     - \-
     - +10
     - \-
     - \-
     - 4,186 hold buffers
   * - 26
     - d49400a RTL and place (run 21), b3df3e4 tree, trunk3
     - clock tree
     - -4.6
     - \-
     - +10
     - \-
     - \-
     - 4,246 hold buffers
   * - 27
     - d49400a RTL, c3e54f4 placement, repair
     - detailed placement
     - +1.1
     - 0
     - +12 (SS)
     - \-
     - \-
     - 101,829 cells, 13,931.5 standard cells, 55% of the core
   * - 28
     - 7993bb6, base, clean checkout by ``.ci/run``
     - detailed placement
     - +1.1
     - 0
     - +12 (SS)
     - \-
     - \-
     - 53.9% of the core at the floorplan
   * - 29
     - 7993bb6 RTL and place (run 28), 9428ce7 tree, base
     - clock tree
     - +0.8
     - \-
     - +10
     - \-
     - \-
     - 3,980 hold buffers
   * - 30
     - run 29, b438282 routing settings, base
     - global route
     - -17.6 (global route)
     - -0.19
     - +30 (SS, global route)
     - 0 edges
     - \-
     - 628 repair and 597 hold buffers added
   * - 31
     - d49400a RTL (eb21088), run 23's final database, whole sign-off
     - sign-off, FAIL, 21 checks pass
     - -337 (extracted, SS)
     - -102
     - -22 (FF)
     - \-
     - 2 failing (M4.AUX.3), 77,686 deck markers in 103 windows
     - 105,700 cells, 131.99 mW
   * - 32
     - 2887503 grid, run 21's placement, pdn
     - grid only
     - \-
     - \-
     - \-
     - \-
     - none on M2 to M9 from the grid
     - static drop 1.30% VDD, 1.71% VSS at 150 mW
   * - 33
     - 27cd739, base, clean checkout by ``.ci/run``
     - detailed placement
     - +3.9
     - 0
     - +12 (SS)
     - \-
     - \-
     - 53.9% of the core at the floorplan
   * - 34
     - 3750cb9 tree on run 33's placement, base
     - clock tree
     - +2.1
     - \-
     - +10
     - \-
     - \-
     - 3,765 hold buffers
   * - 35
     - 72fcdad, base, ``make finish`` in a clean checkout (stages to placement from its ``.ci/run``)
     - GDS, detailed routing clean after six passes
     - +0.03 (global route)
     - 0
     - +28 (SS, global route)
     - 0 edges
     - 0 after the sixth pass
     - 104,355 cells, 56.4% of the core
   * - 36
     - run 35's final database, ``make signoff`` (150e696)
     - sign-off, FAIL, 20 checks pass
     - -62.8 (extracted, SS)
     - -2.88
     - -177 (shift, SS); functional met
     - \-
     - none judged failing in 107 windows
     - 104,355 cells, 131.89 mW
   * - 37
     - run 35's final database, whole sign-off (c7bd27c)
     - sign-off, OPEN, 25 checks pass
     - -62.8 (extracted, SS)
     - -2.88
     - -177 (shift, SS); functional met
     - \-
     - none judged failing
     - as run 36
   * - 38
     - run 35's routed database, ``eco`` stage (f9b5ad7)
     - ECO, lost with the machine during its route
     - +10 (the repair's estimate)
     - 0 (estimate)
     - shift mode met (estimate)
     - \-
     - \-
     - 199 shift-mode and 26 functional hold buffers, 200 repair buffers
   * - 39
     - 42307bd to ad82759, base, ``make finish`` and ``make signoff`` in a clean clone
     - GDS after the ``eco`` stage; sign-off FAIL on four met pending rows, OPEN with them removed
     - -46.0 (extracted, SS)
     - -0.076
     - met in both modes at every corner
     - 0 edges
     - 0 after the eco route; DRC check passes
     - 105,021 cells
   * - 40
     - next line of work (grid, tree, margins), clean clone
     - global routing
     - +8.03 (global route)
     - 0
     - +9.36 (SS, global route)
     - 0 edges
     - \-
     - 105,111 cells
   * - 41
     - c98b256, base, ``make finish`` from run 40's global route, then ``make signoff``
     - GDS after the ``eco`` stage with swaps; sign-off FAIL (electrical, drc, ir on two stale rows), slack OPEN
     - -1.0 (extracted, SS)
     - -0.001
     - +1.44 (FF), met in both modes at every corner
     - 0 edges
     - 0 after the eco route; 40 V7.M7.EN.1 markers
     - 106,008 cells
   * - 42
     - 4f08672, base, ``make finish`` from the floorplan, then ``make signoff``
     - GDS after the ``eco`` stage; sign-off FAIL (slack, drc on two stale rows), electrical OPEN
     - +9.0 (extracted, worst corner)
     - 0
     - +2.13 (FF), met in both modes at every corner
     - 0 edges
     - 0 after the eco route; DRC check passes
     - 105,982 cells
   * - 43
     - 464e916, base, ``make eco finish`` on run 42's route, then ``make signoff``
     - GDS after the ``eco`` stage; sign-off OPEN (electrical)
     - +6.2 (extracted, worst corner)
     - 0
     - +1.66 (FF), met in both modes at every corner
     - 0 edges
     - 0 after the eco route; DRC check passes
     - 106,067 cells
   * - 44
     - 70b8162, base, ``make finish`` (the ``eco`` and ``finish`` stages on run 42's route), then ``make signoff`` twice
     - GDS after the ``eco`` stage; sign-off FAIL on the stale slew row, then PASS with it removed
     - +5.2 (extracted, worst corner)
     - 0
     - +0.31 (FF), met in both modes at every corner
     - 0 edges
     - 0 after the eco route; DRC check passes
     - 106,053 cells
   * - 45
     - 57770c7, base, ``make finish`` of the revised write path
     - placement repair, stopped by its 60% utilization cap (RSZ-0025)
     - -26.2 (placement, ideal clocks)
     - -0.25
     - \-
     - \-
     - \-
     - 118,608 cells after synthesis, 59.5% at the floorplan
   * - 46
     - c9d7100, base, ``make finish`` with the cap at 64%
     - global placement, stopped for two RTL timing changes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 47
     - d62adeb, base, ``make finish``
     - synthesis, stopped when ``make rates`` failed on that RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 48
     - 8463ffb, base, ``make finish``
     - global routing, stopped for two RTL timing changes
     - -26.35 (after the tree, placement parasitics)
     - -1.71
     - +10.0
     - \-
     - \-
     - 118,763 cells after synthesis
   * - 49
     - 20771ea, base, ``make route``
     - global routing, failed with congestion (GRT-0116)
     - -20.04 (after the tree, placement parasitics)
     - -0.45
     - +10.0
     - 151 edges, 2,116,749 um of wire
     - \-
     - 116,944 cells after synthesis, 59.5% at the floorplan
   * - 50
     - 49a86d2, base, ``make route`` with placement density 0.55
     - placement, stopped; the placer raised the density to 0.68
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 51
     - f2b74a1, base, ``make route`` with 12% routing capacity reduction
     - global routing and its repairs, stopped before detailed routing
     - -15.0 (after global routing, its parasitics)
     - -0.03
     - -15.9 (repair unfinished)
     - 0 edges, 1,846,981 um of wire
     - \-
     - 116,944 cells after synthesis
   * - 52
     - a27f922, base, ``make route`` with 12% routing capacity reduction and the hold repair of ``flow/pre_grt.tcl``
     - detailed routing, stopped after its second pass
     - -15.0 (after global routing, before its hold repair)
     - -0.03
     - +10.0 (after global routing)
     - 0 edges, 1,846,981 um of wire
     - 62,076 after the second pass
     - 116,944 cells after synthesis
   * - 53
     - 03fccf8, base, ``make route`` with routing capacity reductions by layer
     - detailed routing, stopped after its second pass
     - -73.5 (after global routing, before its hold repair)
     - -0.73
     - +10.0 (after global routing)
     - 0 edges, 1,944,963 um of wire
     - 80,676 after the first pass, 25,346 after the second
     - 116,944 cells after synthesis
   * - 54
     - f19750d, base, ``detailed_route`` alone on run 53's global route
     - detailed routing, stopped in its second pass
     - \-
     - \-
     - \-
     - as run 53
     - 80,676 after the first pass
     - 116,944 cells after synthesis
   * - 55
     - a53e9e2, base, ``make finish`` with ABC's buffers removed in the floorplan step
     - the ``eco`` stage; not taken to sign-off
     - -76.3 after the ``eco`` stage, extracted (+8.3 after global routing)
     - -3.14
     - +4.1 (FF, after the ``eco`` stage)
     - 0 edges, 1,438,386 um of wire
     - 0 after the sixth pass and after the ``eco`` stage's route
     - 118,061 cells after the placement's repair
   * - 56
     - aaa90ee, old, ``make cts``, then global and detailed routing alone
     - detailed routing, in its second pass
     - +0.5 (after the tree), -0.6 (global-route estimate)
     - 0.00
     - +10.0 (after the tree)
     - 0 edges, 1,438,386 um of wire, as run 55
     - 47,555 after the first pass, as run 55
     - 118,061 cells after the placement's repair
   * - 57
     - 0cf45b9, base, ``make cts``, stopped in the placement's repair
     - placement repair
     - -236.5 (from -759.4, placement parasitics)
     - -81.9
     - \-
     - \-
     - \-
     - 119,848 cells after synthesis
   * - 58
     - 2ffdee7, base, ``make cts``
     - placement repair, stopped
     - -141.8 after 380 iterations (from -545.0, placement parasitics)
     - -52.2
     - \-
     - \-
     - \-
     - 119,888 cells after synthesis
   * - 59
     - 51d9f62, base, ``make cts``, then the flow's step targets
     - detailed routing, in its second pass at the stop
     - +0.04 (placement), -60.4 (after the tree), -26.9 (global-route estimate)
     - -0.47 (global-route estimate)
     - +10.0 (after the tree)
     - 0 edges, 1,471,144 um of wire
     - 49,544 after the first pass
     - 120,598 cells after synthesis
   * - 60
     - 48064a3, r60, ``make cts``, stopped in the placement's repair
     - placement repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 61
     - a71c74d, r61, ``make cts``, then the flow's step targets
     - global routing with its repairs
     - +0.08 (placement), -11.3 (after the tree), +13.1 (global route's repair, its own estimate, from -102.4)
     - -0.10 (after the tree), 0 (global route's repair)
     - +10.0 (after the tree and after global routing)
     - 0 edges, 1,448,047 um of wire
     - \-
     - 120,025 cells after synthesis
   * - 62
     - 376bb74, base, ``make finish``, stopped in the placement's repair
     - placement repair
     - \-
     - \-
     - \-
     - 3.63% (global placement's estimate)
     - \-
     - 142,650 cells after synthesis, 66.6% utilization
   * - 63
     - 97bae91, base, ``make finish``
     - placement repair, stopped
     - \-
     - \-
     - \-
     - 3.61% (global placement's estimate)
     - \-
     - 142,364 cells after synthesis, 66.0% utilization
   * - 64
     - a42abc5, base, ``make finish``, stopped in the placement's repair
     - placement repair
     - -520 (start of the setup repair)
     - about -138
     - \-
     - 3.52% (global placement's estimate)
     - \-
     - 142,488 cells after synthesis, 66.0% utilization
   * - 65
     - 061e763, base, ``make finish``; the placement again with 773eb1f
     - placement repair, stopped by RSZ-0025; again, stopped in the repair
     - -695.4 (start of the setup repair), -247.6 (its end); -66.4 after 960 passes with 773eb1f
     - -272.6 (start), -9.6 (end); -28.0 after 960 passes
     - \-
     - 3.40% (global placement's estimate)
     - \-
     - 142,219 cells after synthesis, 66.0% utilization
   * - 66
     - 061e763 RTL, e1ba601 flow, base, ``make finish`` on run 65's floorplan
     - detailed routing, stopped at the end of the session
     - +0.01 (placement), -28.3 (after the tree), -5.9 (global route's repair, its own estimate, from -133.8)
     - 0 (placement), -1.9 (after the tree)
     - +10.0 (after the tree and after global routing)
     - 0 edges, 1,595,968 um of wire
     - \-
     - 145,492 cells after global routing, 21,405.2 um2 of standard cells
   * - 67
     - 061e763 RTL, 3afd0d0 flow, base, ``make cts`` from synthesis
     - clock tree
     - +0.01 (placement), -28.3 (after the tree); as run 66
     - 0 (placement)
     - +10.0 (after the tree)
     - \-
     - \-
     - 142,219 cells after synthesis, as run 65
   * - 68
     - 061e763 RTL, 3afd0d0 flow, base, ``make finish`` from synthesis
     - ``eco`` stage's route, stopped at the end of the session
     - +0.01 (placement), -28.3 (after the tree), -5.9 (global route's repair), -28.3 (``eco`` repair, extracted first-pass route, from -152.6)
     - 0 (placement), -0.7 (``eco`` repair)
     - +10.0 (after the tree, global routing and the ``eco`` repair)
     - 0 edges, 1,595,968 um of wire
     - 68,073 after the route stage's only pass
     - 145,492 cells after global routing

Records:

- Run 1, trial synthesis and sizing: ``trial_synthesis.rst``.
- Runs 2 to 5, placement of the sized design: ``placement.rst``.
- Runs 6 to 8, the registered handshakes: ``retiming.rst``.
- Run 9, the first clock tree and global route: ``clock_tree.rst``.
- Runs 10 and 11, the first routing pass and the clock-tree fixes:
  ``route.rst``. Their timing is read after the tree with placement
  parasitics, run 11's from the flow's own report.
- Runs 12 and 13, the second round of RTL timing changes: ``retiming.rst``.
- Runs 14 and 15, the first full routing pass and a second tree, and run 22,
  the tree on the third-round RTL: ``route.rst``. Their timing is the flow's
  own report after the tree, with placement parasitics.
- Runs 16 to 20, the third round of RTL timing changes: ``retiming.rst``.
  Run 21 is the same RTL rebuilt by ``.ci/run`` from a clean checkout at 8
  threads (run 20 used 4), with the same slack.
- Run 24, the first whole sign-off run, on run 14's final database:
  ``signoff.rst``.
- Runs 25 and 26, the macro clock trunk: ``clock_trunk.rst``.
- Run 27, setup and slew repair at placement: ``place_repair.rst``. Run 28 is
  the same flow rebuilt by ``.ci/run`` from a clean checkout of 7993bb6 at 8
  threads, with the same slack (+1.08 ps, no failing endpoint, hold +12.4 ps,
  no slew or capacitance miss), read by one STA session on its
  ``3_place.odb`` and ``3_place.sdc``.
- Run 23, the route of run 22's tree to GDS, runs 29 and 30, the macro
  trunk on the repaired placement and the repair after global routing, and
  run 34, the tree on the new grid's placement: ``route.rst``. Their global-route figures come from one STA session at SS
  with global-routing parasitics.
- Run 31, the whole sign-off run on run 23: ``signoff.rst``. Run 32, the
  power grid against the platform's DRC deck: ``power_grid.rst``.
- Run 33 is the flow of 27cd739 (the new grid) rebuilt by ``.ci/run`` from a
  clean checkout in 21 minutes: placed WNS +3.86 ps at SS with no failing
  endpoint, hold +12.4 ps, no slew or capacitance miss, read as run 28.
- Run 35, run 34's tree built again and routed to GDS with the repair after
  global routing, runs 36 and 37, ``make signoff`` on it and the sign-off
  run again with its pending rows: ``route.rst`` and ``signoff.rst``. Run
  35's timing comes from one STA session at SS on ``5_1_grt.odb`` with
  global-routing parasitics, runs 36 and 37's from the sign-off runs.
- Runs 38 and 39, the ``eco`` stage after routing and the route and sign-off
  of 42307bd: ``eco.rst``. Run 39's sign-off is the release run of 1.0.
- Run 40, the register-file grid, the clock tree changes and the repair
  margins together, judged at global routing: ``run40.rst``, with the trials
  behind them in ``power_grid_2.rst`` and ``clock_tree_2.rst``.
- Run 41, run 40 routed to GDS with the ``eco`` stage's threshold-voltage
  swaps after its route, and ``make signoff`` on it: ``run41.rst``; the
  trials of the swaps on run 39's database are in ``eco.rst``.
- Run 42, the M7 strap ends, guides on the trunk layers for clock links and
  the eco repair's estimate, from the floorplan to sign-off: ``run42.rst``.
- Run 43, the ``eco`` stage's splits of detoured nets, macro clock links on
  M4 and M5 and a copy of the trunk's root buffer, on run 42's route, to
  sign-off: ``run43.rst``.
- Run 44, the ``eco`` stage with its constraints after the parasitics, a
  register tree link timed and routed as a comb and splits of nets that its
  incremental route detours, on run 42's route, to SIGNOFF PASS:
  ``run44.rst``.
- Runs 45 to 51, the revised write path and check-line cache from
  synthesis, none of them to the ``eco`` stage: ``run45.rst``.
- Runs 52 and 53, the revised RTL's detailed route at a 12% routing capacity
  reduction and then with reductions by layer: ``run52.rst``.
- Run 54, run 53's global route routed in detail once more, and run 55, the
  revised RTL with ABC's fanout buffers removed before placement:
  ``run55.rst``.
- Run 56, the RTL of aaa90ee repeated to time the placement's repair and to
  set the global route's estimate against extraction, run 57, the mended RTL
  stopped at its placement, and run 58, the mended RTL from synthesis:
  ``run56.rst``.
- Runs 59 to 61, the timing changes of the mended RTL, run 59 routed:
  ``run59.rst``.
- Runs 62 and 63, the reservation places by line and the fills from their
  miss's row, from synthesis: ``run62.rst``.
- Runs 64 and 65, the fill slots' rows loaded from registers and the tag
  write data of ``C_LSB``, from synthesis: ``run64.rst``.
- Run 66, run 65's floorplan placed, its tree built and routed globally:
  ``run66.rst``.
- Run 67, the same RTL again from synthesis to the clock tree, with the route
  settings of 3afd0d0 waiting: ``run67.rst``.
- Run 68, the same RTL from synthesis to the ``eco`` stage, and probes of the
  placement repair's time: ``run68.rst``.
