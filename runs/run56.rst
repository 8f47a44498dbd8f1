Runs 56 to 58: the placement's repair, and the mended RTL from synthesis
=======================================================================

All three ran at 8 threads on a new machine, from synthesis, with the flow
settings of a53e9e2.

Run 56
------

Run 56 is the RTL and flow of aaa90ee again, variant ``old``, to time the
placement's repair and to give a routed database on which the global route's
estimate can be set against extraction. Its global route has exactly run
55's 1,438,386 um of wire, so the flow repeats at a fixed thread count. The
stages took:

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
   * - Global placement (``3_3``)
     - about 5 min
   * - Placement repair (``3_4``): ``repair_design``, then the project's
       ``repair_design`` and ``repair_timing`` in ``flow/post_resize.tcl``
     - 1 h 41 min, 9,004 s user and 2,383 s system CPU
   * - Clock tree (``4_1``)
     - 11.6 min, -27.3 ps before its repair, +0.5 ps after, 3,880 hold
       buffers
   * - Global route with its repairs (``5_1``)
     - 40.5 min, 953 buffers for 630 slew misses, 195 hold buffers
   * - Detailed route (``5_2``)
     - first pass 72 min, 47,555 violations as in run 55; still in its
       second pass when this record was written

``repair_design`` alone took about 50 minutes. It passed its first 96,000
driver nets in 11 minutes and the next 1,000 in 22, where the flops that
drive the cache's and write path's wide selects (several of 1,000 to 1,222
loads) come up. Stack samples of the process show delay calculation and the
Steiner estimate of the net being rebuilt after each buffer. Probes on run
56's global placement, none kept:

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - ``scan_en`` (15,646 pins) given a tree by position before the repair
     - no change: the repair stalled at the same nets
   * - The clock net marked special, so that the estimate skips it
     - no change
   * - One thread in place of 8
     - no system time, the same stall
   * - ``repair_net`` alone on each net of 150 loads or more
     - 4 s on each net of about 1,200 loads, 32 s on ``scan_en``; 31 nets
       took 118 s, so the nets alone do not explain the stall
   * - Every signal net of more than 48 loads (378 nets) given a tree by
       position before the repair, 24 loads a buffer, 4,435 buffers
     - ``repair_design`` 19.6 min, but setup before ``repair_timing`` at
       -637.8 ps on 1,584 endpoints (TNS -328 ns), against -325.2 ps on 595
       (-51 ns) without the trees

The trees by position take no account of which loads are critical, which
is the likely cause. Their paths were not read, and the probe was not taken
further.

``make route`` for the variant found the RTL changed and started again from
synthesis, over run 56's placement files, and was stopped in the placement.
Run 56's clock tree database (``4_cts.odb``) was left, and its global and
detailed routes were run from it with the flow's own step targets
(``do-5_1_grt``, ``do-5_2_route``).

On ``5_1_grt.odb`` with the global route's estimate, and the constraints
read after the parasitics as the ``eco`` stage reads them, setup reads
-0.6 ps. The same endpoints on the extracted route, which run 55 read 83 ps
lower, were not read again, because the detailed route had not ended.

Run 57
------

Run 57 is the RTL of 0cf45b9, with the mends of the write path and the
check-line cache, variant ``base``. Synthesis gave 119,848 cells. The
placement's setup repair started at -759.4 ps on 1,496 endpoints (TNS
-236.8 ns), all on ``u_cache.lookup_row``, which took the tag row of a
missing lookup under an enable from ``ctl_fetch_miss``, a cone through the
fill slots, the controller state and the line-state buffer. The run was
stopped after 210 iterations at -236.5 ps. 2ffdee7 keeps that row through two
plain registers, so that the capture a cycle after the decision reads the
same row with no enable (every revision run keeps its cycle count).

Run 58
------

Run 58 is the RTL of 2ffdee7, variant ``base``: 119,888 cells and
28,319.1 um2 after synthesis, 11,715 of ABC's buffers removed in the
floorplan step, and a routability weighted congestion of 1.123 after global
placement (862,327 um of HPWL).

The placement's setup repair started at -545.0 ps on 990 endpoints (TNS
-122.4 ns), on ``u_write_path.request_mask``, and stood at -141.8 ps after
380 iterations, where run 56 (the RTL before the mends) started at -325.2 ps
on 595 endpoints and ended at +0.4 ps. The path into ``request_mask`` runs
through the WR_DATA request's readiness, to which the read-back hold of the
write path's mend adds a term; the path itself was not read. Run 58 was
still in the placement's repair when this record was written.

