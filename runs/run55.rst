Runs 54 and 55: synthesis buffers removed before placement
==========================================================

Run 54 routed run 53's global route in detail once more, to see whether it
converges. Run 55 is the revised RTL from the floorplan on, with the fanout
buffers that ABC inserts removed before placement. Both ran at 8 threads.

Run 54
------

Run 54 is ``detailed_route`` alone (ORFS ``do-5_2_route``) on run 53's
``5_1_grt.odb``, at f19750d. The route stage's inputs differ from run 53's
only in the pass limit of the hold repairs, which run 53's repair did not
reach (415 passes), so its global route stands as this commit's. Its first
pass left 80,676 violations, as in run 53, and it was stopped at 70% of its
second pass (51,530) once run 55's placement had shown the cause below.

Cause
-----

Run 53's worst path after global routing ran from ``fe_wr_addr[0]`` through
five buffers before it reached its compare. Three of them came from
synthesis, and placed they zigzag across the write path's table::

    fe_wr_addr[0]    pin           0.0   97.8
    input332         BUFx12f      79.5  100.4
    _151323_         BUFx12f     105.0  152.6
    _151507_         BUFx12f      88.6  156.3
    wire10282        BUFx12f      62.2  118.3
    _151508_         XNOR2x2      30.2  172.8    compare of entry 23

ABC's ``buffer -c`` builds fanout trees without positions. The synthesized
netlist held 11,556 of them (``BUFx2``, 10% of its 116,944 cells), and each
drives a set of loads that the placer can only average. Moving the port
buffers next to their pins in a probe of ``5_1_grt.odb`` made the worst path
worse (-84.8 against -76.2 ps on placement parasitics), since the long wires
stayed.

Run 55
------

``REMOVE_ABC_BUFFERS`` = 1 (a53e9e2) removes them in the floorplan step,
which then skips its own setup repair, and the placement's ``repair_design``
builds the trees again from positions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 51 and 53 (one placement and tree)
     - Run 55
   * - Utilization at the floorplan
     - 59.5%
     - 57.8%
   * - Placer's weighted congestion
     - 1.240
     - 1.124
   * - HPWL after detailed placement
     - 1,239,812 um
     - 1,003,172 um
   * - Cells after the placement's repair
     - 123,734
     - 118,061
   * - Placement's repair
     - 7 min 33 s
     - 55 min (``repair_design`` 40 min)
   * - Setup after the tree, after its repair
     - -44.1, -20.0 ps
     - -27.3, +0.5 ps
   * - Hold buffers after the tree
     - 4,276
     - 3,880
   * - Global route
     - 1,944,963 um, 25 extra iterations
     - 1,438,386 um, no overflow
   * - Slew and capacitance repair after it
     - 2,094 buffers
     - 953 buffers
   * - Setup after global routing
     - -73.5 ps, 136 endpoints
     - +8.3 ps, none
   * - Hold buffers after global routing
     - 592
     - 195
   * - Global-route stage
     - 1 h 14 min
     - 26 min

The placement's repair is slower, since ``repair_design`` now buffers every
high-fanout net from scratch, and it ran beside run 54's detailed routing,
which held 45 GB of the machine's 47.

Detailed routing converged in six passes and 1 h 32 min, at a peak of 44.2
GB, with 1,227,000 um of wire (release 1.2's route, run 42: 1 h 35 min and
1,328,555 um):

.. list-table::
   :header-rows: 1

   * - Violations
     - Run 42 (release 1.2's RTL)
     - Run 53
     - Run 55
   * - After the first pass
     - 55,571
     - 80,676
     - 47,555
   * - After the second pass
     - 12,204
     - 25,346
     - 7,907
   * - After the third pass
     - 9,648
     - \-
     - 6,235
   * - After the last pass
     - 0 (sixth)
     - \-
     - 0 (sixth)

The ``eco`` stage
-----------------

``make finish`` then started the ``eco`` stage on the routed design. The
shift-mode repair started from -69.8 ps at SS and -49.3 ps at FF and left no
endpoint below 0 with 50 buffers. The functional session's first reading, on
the extracted parasitics, was far below the estimate after global routing::

    worst slack max -74.71
    tns max -5473.56
    eco before: 26 slew and 2 capacitance violations

The worst paths end at the check-slice registers (``chk_slice``) and the
write data of the check-line macros (``u_cache.g_row[*].row_ram``), from the
cache's slice register ``u_cache.s3_slice``. That register's loads are now
reached through ``repair_design``'s chains of wire and slew buffers, one of
them seven buffers long (235 ps) where a balanced tree would take two or
three levels. The global route's estimate had put every such path above 0.
Why the extracted reading lies 83 ps below it, against 40 ps or so in
release 1.2's runs, was not traced.

The repair found 397 slew and 10 capacitance misses against its 25% margin
and inserted 589 buffers in 321 nets, split 46 detoured nets, and took setup
from -71.9 ps on 240 endpoints to -9.1 ps on 6 on its own reading, with 16
hold buffers after it. The route of every signal net that follows left
49,408, 8,232 and 6,525 violations after its first three passes.
