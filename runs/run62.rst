Runs 62 and 63: the cache controller's progress mends
=====================================================

Both ran at 8 threads from synthesis, variant ``base``, with the flow
settings of a53e9e2, on the RTL that gives each line its own reservation
place and lets a HOST miss's fill start from the row that its lookup read
(``doc/plan.rst``, Pending entries and Macro access budget).

Run 62
------

Run 62 is the RTL of 376bb74. Its reservation places held a valid bit and a
2-bit epoch each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 61 (a71c74d)
     - Run 62 (376bb74)
   * - Cells after synthesis
     - 120,025
     - 142,650
   * - Area after synthesis, with macros
     - 28,400
     - 31,300
   * - Flip-flops (DFFHQNx1)
     - 16,060
     - 19,426
   * - XNOR2x2
     - 13,125
     - 15,487
   * - ABC buffers removed at the floorplan
     - 11,760
     - 14,008
   * - Utilization at the floorplan
     - 58.6%
     - 66.6% (19,650 um2 of cells)
   * - Global placement's routing overflow estimate
     - 194.0, 3,860 tiles (2.43%)
     - 343.3, 5,754 tiles (3.63%)

The 3,366 new flip-flops are the 512 places of three bits and the fill
slots' rows of 64 bits, and most of the new XNOR gates are the places'
slice and epoch compares. Run 62 was stopped in the placement's repair, and
97bae91 stores each place as a 2-bit age that counts period ends from 1 and
frees itself at the third, which keeps the 513 to 768 cycles and drops 512
flip-flops and the epoch compares.

Run 63
------

Run 63 is the RTL of 97bae91.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - Synthesis
     - 21 min
     - 142,364 cells, 31,100 um2 with macros, 18,912 flip-flops
   * - Floorplan
     - 3 min
     - 14,142 ABC buffers removed, utilization 66.0% in the floorplan's report
       (19,369 um2 of cells), 64.1% by the floorplan check (CI of 7556e28)
   * - Global placement
     - 4 min
     - routing overflow estimate 327.1, 5,731 tiles (3.61%)
   * - Placement repair, ``repair_design``
     - 84 min
     - 116 slew violations, 236 buffers inserted
   * - Placement repair, setup
     - \-
     - from -728.2 ps on 3,016 endpoints (TNS -214.8 ns), at
       ``u_cache.slot_row[7][0]``; -564.7 ps after 184 passes, then at
       ``u_cache.g_row[4].row_ram.u_macro/wd_in[66]``, still running when
       this record was written

The worst endpoints are new. A fill slot's row takes the tag macro's write
data in the cycle of every tag write to its set, and on an install that data
comes from the tag macro's output through the install's row (``fill_base``,
now with the committed ways applied) into 512 flip-flops. The check rows'
write data takes the same install row's valid bits to choose between old and
filled slices. Run 61 started its setup repair at -468.9 ps with neither
path among its worst. The paths were not read in an STA session, and no
change was tried.

The utilization is 10 points over the specification's 54% in the fixed
outline, and the congestion estimate of the global placement is 1.7 times
run 61's. Whether the detailed route converges at this density was not
seen. The ``floorplan_utilization`` row of ``signoff/pending`` gives the
figure.
