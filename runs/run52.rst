Runs 52 and 53: detailed routing of the revised write path
==========================================================

Runs 52 and 53 take the revised RTL (20771ea) from run 51's clock tree, whose
placement and tree they reuse unchanged, through global routing into
detailed routing, at 8 threads. Neither reached the ``eco`` stage.

Run 52
------

Run 52 is ``make route`` of a27f922, with the 12% routing capacity reduction of
run 51 on every layer. Its global route repeated run 51's exactly::

    Total          7147224       2736887           38.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1846981 um

The repair of slew and capacitance on the global route's parasitics inserted
1,628 buffers on 809 nets in 20 minutes, and the setup repair ended at -15.0
ps on 103 endpoints, as in run 51.

The hold repair that followed is now the flow's own with setup misses
allowed, as after the tree, and limited to 500 passes (``flow/pre_grt.tcl``).
Run 51's repair had stalled: from pass 80 it inserted one buffer a pass with
no change to the worst slack (-15.9 ps at the scan input of
``entry_addr[30][5]``) or to the total (-37.9 ps), and the repair goes on
while a pass inserts anything, up to 10,000 passes. Run 52 stalled the same
way until pass 360, and then ended at the margin::

          360 |       0 |     439 |            0 |    +0.1% | -15.865 | -37.923 | u_write_path.entry_addr[30][5]$_DFFE_PP_/SI
          370 |       0 |     454 |            0 |    +0.1% |   3.214 |   0.000 | u_write_path.entry_addr[30][5]$_DFFE_PP_/SI
        final |       0 |     461 |            0 |    +0.1% |  10.001 |   0.000 | u_write_path.row_mask[11][11]$_DFFE_PP_/SI

That scan input is driven by ``entry_addr[22][11]`` through four hold
buffers in ``5_1_grt.odb``. What the stalled passes inserted, and why the
stall ended, was not traced. The eco stage's hold repair got the same setting
and limit.

Detailed routing did not converge. Its first pass, 39 minutes and 45 GB, left
139,711 violations and its second 62,076, against 55,571 and 12,204 in the
route of release 1.2's RTL (run 42). The machine's 47 GB were full, so a
swap file was added while it ran. Most of the violations are on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       51   1468      0   5104      0   2000      0    262      0     89      0     14
    Short                0   5275    365   3761     78   2905     68    476     15    252      2      3
    eolKeepOut           0  10665      0   5868      0  10179      0   1692      0    470      0     39

The global route had left M5 to M7 at 31%, 39% and 8% of their capacity, with
M2 to M4 at 47% to 51%. Run 52 was stopped after the second pass.

Run 53
------

Run 53, ``make route`` of 03fccf8, gives the global route a capacity reduction
of 30% on M2 and M3, 25% on M4, 10% on M5 and 5% on M6 and M7, so that it
moves wiring up to the layers that run 52 left empty. Run 49's overflow at 25%
on every layer was mostly on M6 (93 of 151 edges), which now gets more room
than there.

Its global route needed 25 extra iterations (665 overflowing edges at the
fifth, 16 at the twentieth, most of them horizontal at x 40 to 60 um and y
160 to 200 um, below the delay-line register files) and then had none, with
5% more wire than run 52 and the demand moved up::

    M2              926831        476931           51.46%             0 /  0 /  0
    M3             1218210        634285           52.07%             0 /  0 /  0
    M4              998105        547358           54.84%             0 /  0 /  0
    M5             1284179        541699           42.18%             0 /  0 /  0
    M6             1087443        507856           46.70%             0 /  0 /  0
    M7             1106595        164772           14.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1944963 um

Against run 52, M2 and M3 carry 17% and 13% less demand and M5 to M7 35%,
32% and 110% more.

A global route alone of the same clock tree with 40% on M2, 35% on M3 and 30%
on M4 (M5 to M7 as in run 53), beside run 53 at 4 threads, ended after its 30
extra iterations with 113 overflowing edges and 2.13 m of wire, so run 53's
reductions on the lower layers are close to what this placement allows.

The repair after it took longer and ended further from closure than run 52's.
The slew and capacitance repair found 1,119 slew and 68 capacitance misses and
inserted 2,094 buffers in 30 minutes. The setup repair ended at -73.5 ps on
136 endpoints (run 52: -15.0 ps on 103), the worst on the west-edge compares
(``match_low_copy``) fed from ``fe_wr_addr``. Why they lost 58 ps against run
52 was not traced: the probe session that read ``5_1_grt.odb`` again did not
repeat the flow's figure. The hold repair started from -44.9 ps at the write
data of a delay-line register file and reached its margin after 415 passes
with 592 buffers, so the pass limit is now 2,000.

Detailed routing then started from fewer violations than run 52, though
still from half as many again as release 1.2's route. Its first pass took 37
minutes and 45 GB and left 80,676 (run 52: 139,711; run 42: 55,571), again
mostly on M2 to M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       57      0   1932      0   4159      0   2106      0    196      0    269      0     77
    Short                0      3   7607    291   2310    150   2037     93    281     49    716     29    144
    eolKeepOut           0      0  17769      0   4640      0   9006      0   1077      0    248      0     69

.. list-table::
   :header-rows: 1

   * - Violations
     - Run 42 (release 1.2's RTL, 25%)
     - Run 52 (12%)
     - Run 53 (by layer)
   * - After the first pass
     - 55,571
     - 139,711
     - 80,676
   * - After the second pass
     - 12,204
     - 62,076
     - 25,346

The second pass left 25,346, twice release 1.2's 12,204 at that point and
under half of run 52's 62,076. Run 53 was stopped there, so whether its
route ends clean, and in what time, was not judged.

Not done
--------

Neither run reached the ``eco`` stage. Setup after global routing, -73.5 ps in
run 53, is more than twice the worst slack from which the ``eco`` stage has
closed a routed database (-32.5 ps, run 42), so the west-edge compares are
likely to need work in the RTL or the floorplan before the revised RTL can be
released. That was not tried. Release 1.2 (run 44) stays the hand-off.
