Runs 64 and 65: the fill slots' rows from registers
===================================================

Both ran at 8 threads from synthesis, variant ``base``, with the flow
settings of a53e9e2 and the shift constraints of 56ccdc9.

Run 64
------

Run 64 is the RTL of a42abc5, in which a fill slot copies a tag write's row
one cycle after the write, from registers, and the committed ways override a
row through one multiplexer after the way choice. Run 63 had started its
placement's setup repair at -728.2 ps at those copies.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 142,488 cells, 31,096.9 um2 with macros, 18,985 flip-flops
   * - Floorplan
     - 13,952 ABC buffers removed, utilization 66.0% in the floorplan's
       report (19,374 um2 of cells), 64.2% by the floorplan check (CI of
       a42abc5)
   * - Global placement
     - routing overflow estimate 307.6, 5,575 tiles (3.52%)
   * - Placement repair, ``repair_design``
     - 76 min, 8,900 buffers, +6.5% area
   * - Placement repair, setup
     - from -520 ps at ``u_cache.slot_row[4][62]/D``, 3,455 endpoints
       failing, TNS about -138 ns

The rows still loaded under two late terms. A lookup's new slot loaded its
row under ``lookup_create``, which waits for the controller's own slot
decision of the cycle, and a refresh loaded it only when no tag write to the
set came in the same cycle, which compares this cycle's tag address. af71926
loads the rows on the miss's registered conditions alone, and only the valid
flags wait for the late terms. A row loaded in a tag write's cycle is
replaced by the written row in the next, as before, and a free slot that the
lookup does not take loads a row that it never uses. Every simulation keeps
its cycles. Run 64 was stopped in its setup repair.

A copy of the flow built a two-level buffer tree for the 18,985 scan-enable
pins in the scan stitch (groups of 24 pins), to see whether that one net
slows ``repair_design``. Its progress matched run 64's net for net up to
124,000 of about 131,000 nets, including the slow stretch from 112,000 to
130,000, so the change was not kept. A profile of the stretch showed the time
in delay calculation and Steiner trees, not in one net.

Run 65
------

Run 65 is the RTL of 061e763: af71926's rows, and the tag write data of
``C_LSB`` chosen from the controller's own write-back decision.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 142,219 cells, 31,109.7 um2 with macros, 18,985 flip-flops
   * - Floorplan
     - 14,178 ABC buffers removed, utilization 66.0% in the floorplan's
       report (19,386 um2 of cells)
   * - Global placement
     - routing overflow estimate 297.4, 5,396 tiles (3.40%)
   * - Placement repair, ``repair_design``
     - 99 min, 2,286 slew and 466 capacitance violations, 9,248 buffers,
       +6.6% area, then 246 buffers on legal positions
   * - Placement repair, setup
     - from -695.4 ps at ``u_cache.fetch_set[7]``, 2,566 endpoints failing,
       TNS -272.6 ns; -247.6 ps on 223 endpoints after 2,400 passes, at
       ``u_cache.evq_slice_valid``, then ``[ERROR RSZ-0025] max utilization
       reached``

The repair's log shows the cause of the stop:

.. code-block:: text

   final | 3 | 1746 | 34 | 6 | 14 | +0.0% | -247.563 | -28915.8 | -9605.3 | 223
   [INFO RSZ-0051] Resized 1746 instances: 202 up, 0 up match, 0 down, 1544 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.

The global placement reads 64% of the core, and the electrical repair adds
6.6%, so the setup repair began at about 68% against its cap of 64%, set
when the floorplan started at 59.5%. It could add no area and mostly swapped
threshold voltages. 773eb1f raises the cap to 72%, and the placement stage
of run 65 runs again from the same floorplan.

The worst endpoints of the first attempt are control registers of the cache
(``fetch_set``, ``x_stale``, ``x_merge_match``, ``evq_slice_valid``), behind
20 or so levels from the staged slice write's line (``x_line``) and the
controller's operation slot (``op_slot``), read on the global placement in
an STA session. That reading has no buffering of the high-fanout nets, so
only the logic depth was taken from it.

With the cap at 72%, the placement stage ran again from the same floorplan.
Its electrical repair took 89 minutes and its setup repair started at the
same -695.4 ps. After 360 passes it read -191.9 ps (TNS -99.8 ns over the
endpoints, 2,566 endpoints still counted), where the first attempt read
between -362.6 and -340.9 ps from pass 195 to pass 629. After 960 passes it
read -66.4 ps (TNS -28.0 ns), at the write data of a check-line macro
(``u_cache.g_row[4].row_ram.u_macro/wd_in[64]``), with area still +0.0% on
the log's count. The run was stopped in that repair, so its database was not
written.
