Runs 59 to 61: timing changes of the mended RTL
================================================

All ran at 8 threads on the machine of runs 56 to 58, from synthesis, with
the flow settings of a53e9e2. Each RTL change below passed the function
sign-off run (``signoff run signoff/fellfield_ecc.toml --only
lock,design,bench,coverage,mutants -j 4``) with the coverage and mutant
figures of 2ffdee7, and kept the bench figures, the ``make rates`` figures
and the cycles of the failing ``read_stream`` run (``doc/verification.rst``).

Paths read on run 58
--------------------

A probe session on run 58's global placement (``3_3_place_gp.odb``, before
any buffering) read the logic of the endpoints at which its placement repair
had stood longest:

- ``u_write_path.request_mask``: from the WR_DATA queue's read pointer
  through the queue's slot multiplexer (fanout 558 and 687 after it) into
  the 32-way entry select;
- the tag macro's write data: from ``u_cache.fb2_way`` (592 loads);
- ``u_write_path.encode_out_slice``: from ``readback_go`` (517 loads)
  through the encoder's input select and eight XNOR levels.

Run 59
------

Run 59 is the RTL of 51d9f62, variant ``base``: the write path's three
queues hold their head in a register, and ``fb2_way``, the lookup slice
``s3_slice`` and ``readback_go`` get copies for their wide selects.
Synthesis gave 120,598 cells and 28,414.7 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - Synthesis
     - 9.2 min
     - 120,598 cells
   * - Global placement
     - 6.3 min
     -
   * - Placement repair (``3_4``)
     - 1 h 58 min; ``repair_design`` 70 min, the project's repairs
       (``flow/post_resize.tcl``) 47 min
     - ``repair_design`` inserted 8,267 buffers in 2,118 nets; setup repair
       started at -645.7 ps on 1,634 endpoints (TNS -243.3 ns), all at the
       tag macro's write data, and ended at +0.04 ps with no failing
       endpoint (placement parasitics)
   * - Clock tree (``4_1``)
     - 15.7 min
     - setup -60.4 ps after its repair, at the tag macro's write data;
       4,024 hold buffers
   * - Global route with its repairs (``5_1``), run by the flow's own step
       target (``do-5_1_grt``)
     - 71 min, 31 min of it in setup repair
     - no overflow, 1,471,144 um of wire; 887 buffers for 562 slew misses;
       setup repair (20 ps margin) from -137.4 ps on 1,380 endpoints to
       -24.2 ps; 203 hold buffers

The global route's estimate, read again in a session of its own with the
constraints read after the parasitics as the ``eco`` stage reads them, gives
-26.9 ps and TNS -0.47 ns, worst at the tag macro's write data (run 56, the
RTL before the mends: -0.6 ps).

The placement's last worst endpoints were the tag macro's write data
(+0.04 ps), a check-line macro's write data (+0.07 ps) and
``u_cache.x_stale`` (+0.26 ps). A probe session on the tag macro's write
data of run 59's global placement read the path: from ``fb2_way`` through
the row owners (``row_free``, ``row_free_ctl``), the controller's decision
and the row select of the write data, 16 levels. The copy of ``fb2_way``
for the tag row had left that cone in place.

Run 59's later stages ran by the flow's own step targets, because the
stage stamps hash the RTL, and ``make route`` on the variant would have
started again from synthesis with the RTL of run 61.

Run 60
------

Run 60 is the RTL of 48064a3, variant ``r60``: each quarter's row select of
the fill takes its own copy of the fill way, and each half of the merge
buffer its own copy of the buffered row. It was stopped in its placement
repair once run 59's tag paths had been read, since run 61 carries the
same RTL with the tag change.

Run 61
------

Run 61 is the RTL of a71c74d, variant ``r61``: the tag macro's write data is
chosen from the controller state and the line-state flags, ahead of the
controller's decision (``doc/verification.rst`` gives the argument and the
check that tests it). Synthesis gave 120,025 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - Placement repair (``3_4``)
     - 1 h 57 min; ``repair_design`` 76 min, the project's repairs 40 min
     - ``repair_design`` inserted 8,320 buffers in 2,163 nets; setup repair
       started at -468.9 ps on 1,205 endpoints (TNS -118.6 ns), at
       ``u_cache.evq_slice_valid``, with no tag-macro endpoint among the
       worst, and ended at +0.08 ps with no failing endpoint (placement
       parasitics)
   * - Clock tree (``4_1``)
     - 16.2 min
     - setup from -98.8 ps (at the tag macro's clock gate enable) to
       -11.3 ps (TNS -0.10 ns) after its repair; 4,303 hold buffers
   * - Global route with its repairs (``5_1``), by ``do-5_1_grt``
     - 48 min
     - no overflow, 1,448,047 um of wire; 793 buffers in 383 nets for slew;
       setup repair (20 ps margin) from -102.4 ps on 599 endpoints to
       +13.1 ps on its own estimate; 203 hold buffers

Run 59's detailed route (``do-5_2_route``) left 49,544 violations after its
first pass (62 min), against run 55's 47,555, and was in its second pass at
the end of the session; no extraction of run 59 was read. Run 61 was not
routed in detail, and its global route's estimate was not read in a session
of its own. Run 56's detailed route on variant ``old``, restarted for the
extraction comparison, was stopped in its second pass to free memory for run
59's, so the global route's estimate has still not been set against
extraction on this RTL.

