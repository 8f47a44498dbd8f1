Setup repair at placement
=========================

The synthesis and floorplan of run 21 (RTL of d49400a) are placed again in the
``repair`` variant, with 3 threads (run 27). Timing is read at SS with ideal clocks,
placement parasitics, 5% derates and 33 ps of setup uncertainty, one path per
endpoint, from the written ``3_place.sdc``. The RTL is unchanged.

Cause
-----

Until now the placement stage ran only the electrical repair after global
placement, so every path reached detailed placement with the sizes that
synthesis chose. Run 21 ended at -75.9 ps with 102 failing endpoints. Its worst
path has an x1 gate driving eight loads at 218 ps of slew:

.. code-block:: text

   Startpoint: sw_line[0]$_DFFE_PP_   Endpoint: u_cache.x_merge_match$_DFF_P_
     9   11.1  144.4  116.0  116.0 ^ sw_line[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     2    3.9   55.9   54.9  218.4 ^ _135940_/Y (AND4x1_ASAP7_75t_L)
     8   16.8  218.0  111.8  330.3 ^ _135941_/Y (AND3x1_ASAP7_75t_L)
    10    7.9   55.8   90.8  421.0 ^ _135942_/Y (BUFx2_ASAP7_75t_L)
     2   16.5  206.4  100.5  619.6 ^ _136289_/Y (AO21x1_ASAP7_75t_L)
                             1118.1   data arrival time
                              -75.9   slack (VIOLATED)

The same database also has 41 input pins over the Liberty slew limit of
320 ps (up to 356 ps). None of them is there after the electrical repair. They
appear in legalization, which moves cells by up to 50 um. One ``AO21x1`` that
feeds a row macro's ``wd_in`` was moved 23 um away from its ``NOR2x1`` driver,
whose net then carried 25 fF.

Fix
---

``flow/post_resize.tcl`` is sourced at the end of the resize step, before
detailed placement (``POST_RESIZE_TCL``). It legalizes the placement, repeats
the electrical repair with a 5% slew margin, and then runs
``repair_timing -setup`` over all failing endpoints, bounded to 1% new buffers
and 60% utilization. Clocks stay ideal, as the stage leaves them, and the wire
RC is the project's. The first version ran only the timing repair, which
removed 6 buffers and resized 35 cells (5 upsized, 30 moved to SLVT). The
second added the legalization and the electrical repair, which inserted 98
buffers on 50 nets. Its timing repair removed 6 buffers and resized 29 cells
(6 upsized, 23 moved to SLVT).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Slew violations
     - Cells
     - Standard-cell area (um2)
     - SLVT cells
     - Resize and detailed placement (min)
   * - run 21
     - -75.9
     - -2.10
     - 102
     - 41
     - 101,737
     - 13,917.1
     - 3
     - 5.3 and 2.2
   * - timing repair only (00e571d)
     - +1.1
     - 0
     - 0
     - 41
     - 101,731
     - 13,916.8
     - 30
     - 6.3 and 2.8
   * - with electrical repair (c3e54f4)
     - +1.1
     - 0
     - 0
     - 0
     - 101,829
     - 13,931.5
     - 22
     - 7.9 and 2.5

Utilization stays at 55% of the core in each, and SLVT cells are at most 0.03%
of all cells. Run 21 ran its global placement
at more threads, so only the resize and detailed placement steps are compared.
Placement as a whole took 14.9 minutes in the first version, and the second,
which was run again from the resize step on the same global placement, would
take 16.2. The hook itself took 1 minute in the first and 2.8 in the second. Worst
hold slack at SS is +12.4 ps in all three.

In the second version the worst path of run 21 meets timing with 15.6 ps to
spare, because the timing repair upsized the two slow gates:

.. code-block:: text

     8   16.9  116.8   75.7  296.5 ^ _135941_/Y (AND3x2_ASAP7_75t_L)
     2   16.2  106.6   58.7  537.2 ^ _136289_/Y (AO21x2_ASAP7_75t_L)
                             1026.6   data arrival time
                               15.6   slack (MET)

The worst path into each of run 21's five worst endpoints, in ps:

.. code-block:: text

   sw_line[0]       -> u_cache.x_merge_match     -75.9  ->  +15.6
   sw_line[0]       -> u_cache.x_holds_victim    -66.7  ->  +23.9
   fe_wr_addr[3]    -> match_low_copy[2]          -52.9  ->  +13.0
   sw_busy          -> sw_line[7]                 -52.5  ->  +25.7
   merge_quarter[0] -> u_cache.x_victim_tag[5]    -50.3  ->  +30.9

Sixty-one endpoints are now within 20 ps of failing. The closest are the
write-address compares of the write path, from the front-end ports with their
500 ps of input delay:

.. code-block:: text

   +1.1 fe_wr_addr[1]  -> u_write_path.w2_match_low[0]
   +1.3 fe_wr_addr[1]  -> u_write_path.match_low_copy[0]
   +3.3 fe_wr_addr[15] -> u_write_path.w2_waits_high[5]
   +3.6 fe_wr_addr[27] -> u_write_path.moves_high_copy[12]

``signoff run --early`` gave the same verdict on both versions' ``3_place.odb``
(the second version's lines):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 27 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  constrained  19 of 19 items passed, 375 s
   PASS  sdc          22 of 22 items passed, 379 s
   SIGNOFF PARTIAL fellfield_ecc (not signed off): 4 passed; not applicable: lock

Not checked
-----------

The clock tree, routing and a whole sign-off run were not run on these
databases, and hold was read at SS only. The timing repair works to zero slack
with no margin, so the tree's skew and the routed parasitics will take some of
the 1.1 ps back, and the repair after the tree is still needed.
