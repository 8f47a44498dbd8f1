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
The route then ended clean after its sixth pass (178, 7, 7 and 0
violations after the fourth to the sixth and a pass on stubborn tiles), and
the extracted design read far below the repair's estimate:

.. list-table::
   :header-rows: 1

   * - Setup at SS, functional constraints
     - Run 42 (release 1.2's RTL)
     - Run 55
   * - Routed, before the stage
     - -32.5 ps, -0.25 ns
     - -74.7 ps, -5.47 ns
   * - The repair's own estimate
     - +10.2 ps
     - -9.1 ps, -0.01 ns
   * - After the route of every signal net
     - -10.8 ps, -0.01 ns
     - -78.2 ps, -6.06 ns
   * - After the threshold-voltage swaps
     - +6.7 ps, 0
     - -76.3 ps, -3.14 ns

The stage swapped 371 cells, left no slew or capacitance miss and no hold
miss in either mode (+4.1 ps at FF, +18.7 ps at SS in the functional mode),
but run 55 is 76 ps short of setup, so it was not taken to sign-off.
``make finish`` then wrote its final database and GDS, on which nothing else
was run.

A reading of ``5_route.odb`` with the stage's last parasitics gives the
worst path, into the write data of a check-line macro, from the way select
of the cache's fill buffer (``u_cache.fb2_way``) through twelve buffers that
``repair_design`` chained along its loads::

     8   15.3   56.7   60.5  342.3 ^ u_cache.fb2_way$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    40   34.7   24.6   47.9  390.2 ^ load_slew8353/Y (BUFx24_ASAP7_75t_SL)
    49   38.3   28.9   67.1  457.3 ^ load_slew8352/Y (BUFx24_ASAP7_75t_SL)
    28   23.9   63.7   55.2  512.4 v _118939_/Y (CKINVDCx5p33_ASAP7_75t_SL)
    ...
    16   27.8   29.3  124.9  847.0 v wire7072/Y (BUFx16f_ASAP7_75t_SL)
     2    4.9   25.1   89.7  936.8 v wire7071/Y (BUFx24_ASAP7_75t_SL)
    ...
     2    4.3   25.4   93.1 1108.5 v wire7068/Y (BUFx24_ASAP7_75t_SL)
    ...
                51.0    7.0 1310.4 v u_cache.g_row[4].row_ram.u_macro/wd_in[68] (fakeram_256x128)
                             -76.3   slack (VIOLATED)

Removing ABC's trees fixed the west-edge compares and the congestion, but
the nets of several hundred loads are now buffered as chains, which neither
the repair after global routing nor the ``eco`` stage restructures, and
whose long wires the global route's parasitics underestimate. Not tried yet:
copies of such select registers in the RTL, one for each group of macros
that it drives, or buffering the high-fanout nets as trees before
``repair_design``; and a comparison of the global route's and the
extraction's delay on one of those wires (``wire7072``).
