Run 66: the layout of 061e763 through global routing
=====================================================

Run 66 is the RTL of 061e763 at 8 threads, variant ``base``, ``make finish``
with the flow of e1ba601, on the synthesis and floorplan of run 65, whose
stamps were unchanged (``runs/run64.rst``). The placement stage ran from
global placement with the utilization cap of 773eb1f, the settings of run
65's second start, and repeated that start's log pass for pass as far as it
had gone (-66.4 ps at pass 960 there, -65.1 ps at pass 970 here). e1ba601
stamps global and detailed routing apart, so that the saved global route
does not run again when detailed routing starts in another session; it
changes no setting.

Figures are from the stage logs, at the slow corner with the flow's own
parasitics: placement estimates up to the clock tree, global-routing
estimates after it. Cell counts leave out tap cells, and were read from each
stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - Global placement (``3_3``)
     - 5.4 min
     - as run 65
   * - Placement repair (``3_4``)
     - 2 h 59 min; ``repair_design`` 94 min, the project's repairs
       (``flow/post_resize.tcl``) 84 min
     - ``repair_design`` found 2,286 slew and 466 capacitance violations and
       inserted 9,248 buffers in 2,287 nets (+6.6% area); on legal positions,
       246 more buffers for 135 slew violations; setup repair from -695.4 ps
       on 2,566 endpoints (TNS -272.6 ns), at ``u_cache.fetch_set[7]``, to
       +0.01 ps with no failing endpoint after 2,161 passes: 147 buffers
       inserted, 11 removed, 1,374 cells resized (843 of them Vt swaps), 28
       cloned
   * - Detailed placement (``3_5``)
     - 2.3 min
     - 138,948 cells, 20,619.8 um2 of standard cells
   * - Clock tree (``4_1``)
     - 17 min
     - register tree of 18,988 clock pins, mean late arrival 288.4 ps;
       macro clock pins 227.5 to 261.9 ps against their goal of 228.4 ps;
       9 delay buffers on the ``ck_safe`` tree; offsets of one buffer for
       ``tag_compare`` (2 registers) and ``solver_q6`` (65 registers), none
       for ``solver_q7``, and ``merge`` left at the mean (288 port
       registers); setup from -37.8 ps to -28.3 ps on 190 endpoints (TNS
       -1.9 ns) by the stage's repair of 5% of the failing endpoints; 4,021
       hold buffers; 144,148 cells, 21,226.2 um2
   * - Global route with its repairs (``5_1``)
     - 1 h 10 min: pin access 18 min, the route 5 min, ``repair_design``
       12 min, setup repair 23 min
     - no overflow after 6 extra iterations, 146,076 nets, 1,595,968 um of
       wire (run 61: 1,448,047); 909 buffers in 453 nets for 605 slew and
       35 capacitance violations; setup repair (20 ps margin, 10% of the
       failing endpoints) from -133.8 ps on 1,546 endpoints, at
       ``u_cache.reserved_age[36][2]``, to -5.9 ps on 112, at a check-line
       macro's write data (``u_cache.g_row[4].row_ram.u_macro/wd_in[64]``),
       with 1,892 cells resized (1,719 Vt swaps), 159 buffers and 45 clones;
       223 hold buffers; no overflow on the incremental routes after the
       repairs; no antenna violation; 3 clock links given guides on M6 and
       M7; 145,492 cells, 21,405.2 um2 of standard cells, 70.1% of the core
       with the macros
   * - Detailed route (``5_2``)
     - pin access 18 min, then the first pass; stopped in that pass at the
       end of the session
     - 27,858 violations at 60% of the first pass, 34 min into it, at
       35.9 GB of the machine's 47 GB (14.4 GB at 10%, 31.6 GB at 40%)

Routing use by layer after global routing, from the router's final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              906964        431531           47.58%             0 /  0 /  0
   M3             1218210        590344           48.46%             0 /  0 /  0
   M4              998105        457143           45.80%             0 /  0 /  0
   M5             1284179        340916           26.55%             0 /  0 /  0
   M6             1087443        377725           34.74%             0 /  0 /  0
   M7             1106595         71190            6.43%             0 /  0 /  0
   Total          6601496       2268849           34.37%             0 /  0 /  0

The placement closed on placement parasitics, and the control paths of the
cache that the first start of run 65 could not close (``fetch_set``,
``x_stale``, ``x_merge_match``, ``evq_slice_valid``) left no failing
endpoint there. After the tree and on the global route's estimate the worst
endpoints are again the cache's: ``slot_line``, ``reserved_age``, the tag
macro's address and a check-line macro's write data. The global route's
setup repair ended 5.9 ps short; the ``eco`` stage repairs setup again on
the extracted routed design, to a 10 ps margin at every failing endpoint.
No path of run 66 was read in an STA session of its own.

Not done on run 66: the detailed route, the ``eco`` stage, the GDS,
extraction and sign-off in both modes at both corners, the clock report,
the cell mix, the scan-shift simulation of the layout and the views.
