Repair after detailed routing
=============================

Run 38
------

Run 38 was the first run of the ``eco`` stage (``flow/eco.tcl``, f9b5ad7) on
run 35's routed database, in the checkout that had built it, by ``make
finish``. The stage reads ``5_3_fillcell.odb`` and the extracted parasitics,
repairs shift-mode hold in a session of its own with ``constraints/shift.sdc``,
then slew, capacitance, setup and functional hold, and routes the changed nets
again.

The machine was replaced while the incremental detailed route ran, and the
database, its log and run 35's results were lost with it. What the log had
printed by then, read while it ran:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Before
     - After
   * - hold, shift mode, SS
     - -176.8 ps, 81 endpoints
     - no violation, 199 hold buffers
   * - hold, shift mode, FF
     - -146.2 ps
     - no violation
   * - slew and capacitance, functional
     - 199 slew and 17 capacitance violations
     - 200 buffers inserted, 20 cells resized
   * - setup, functional, SS
     - -62.8 ps, 215 endpoints within the 10 ps margin
     - no violating endpoint, 63 cells resized
   * - hold, functional
     - \-
     - 26 buffers

These figures are the repair's own estimate on the parasitics extracted
before the edit. Nothing after the incremental route was seen, so the stage's
effect on routed, extracted timing is not known from this run.

Run 39
------

Run 39 is ``make finish`` in a clean clone of 42307bd at 8 threads, later
fast-forwarded to the commits that changed the ``eco`` stage only. Synthesis to
global routing gave the design of run 35 again: 104,355 cells, no overflow,
+0.027 ps after the repair at global routing. Detailed routing took 1 h 32 min
and ended with no violation after five passes (53,967, 11,748, 9,402, 316 and
11 violations), at a peak of 39.7 GB.

The first two tries of the ``eco`` stage were stopped for memory:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Try
     - Router's memory in its first pass
     - End
   * - repair and detailed routing in one session, old wires kept
     - 42.0 GB at a fifth of the die
     - stopped by the kernel at 49.0 GB (``Out of memory: Killed process ... openroad.bin``)
   * - detailed routing in a session of its own, old wires kept
     - 19.4 GB at a tenth, 38.7 GB at a fifth
     - stopped at 46.5 GB, before the kernel would
   * - detailed routing in a session of its own, every signal wire removed and
       routed again from its guides
     - 11.9 GB at a tenth, as in the route stage
     - see below

The route stage shows where the memory goes. Before the first pass the router
holds 3.6 GB. Through that pass its memory rises with the share of the die
that has been routed (11.7, 21.1, 25.5, 27.7, 29.5 and 35.2 GB at 10, 20, 30,
50, 70 and 100%) and is never given back: it stays between 34.8 and 38.8 GB
through the later passes, which route little. Eight workers at a time would
hold a fixed amount, so the growth is what the router keeps for each region
that it has routed. With the old wires in place each region holds about twice
as much. Whether that is data the router keeps or memory that the allocator
does not return was not told apart. Either way, detailed routing of this
block needs about 40 GB at 8 threads, and nothing else of size can run beside
it on this machine.

The third try ran to the end: the shift-mode and functional repairs gave the
figures of run 38 again, and detailed routing of every signal net from its
guides took about 1 h 50 min, with 54,276, 11,771, 9,124, 172, 1 and 0
violations after its passes and no antenna violation. The stage's own reading
on the parasitics extracted from its result, at SS with the functional
constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (routed, run 35's design)
     - After the ``eco`` stage
   * - Setup WNS, TNS
     - -62.83 ps, -2,740 ps
     - -46.01 ps, -48.9 ps
   * - Hold WNS
     - +8.62 ps
     - +3.63 ps
   * - Slew and capacitance misses
     - 665 and 14
     - 89 and 0
   * - Shift-mode hold at SS and FF (scan enable free)
     - -176.8 ps (81 endpoints), -146.2 ps (86)
     - no endpoint below 0 at either corner

Routing every net again made the wires of the whole block new, so the setup
repair, which had closed every endpoint to its 10 ps margin on the old
parasitics, lost 56 ps on its worst path. Total negative slack fell from
2.74 ns to 49 ps. The next step is a second round of the repair on the new
parasitics with only the changed nets routed again, which needs a router
that keeps the old wires within the machine's memory, or a larger machine.

Where routing lengthens nets: on run 39's ``5_2_route.odb`` (the route stage,
before the ECO), signal wire totals 1,288,243 um against a half-perimeter sum
of 1,065,426 um (1.21 times), and 288 nets of more than 5 um run over twice
their half perimeter. The longest detours are the check-line row macros'
``read_data`` nets, 4 or 5 pins each, at 2.1 to 2.5 times (292 um for 141 um
at ``u_cache.g_row[3].row_ram.read_data[79]``). Their pins are all on the
macros' west edges on M4, in the channels between the macros, so they leave
along the channel before they turn north to the logic. This was read from the
database and was not acted on here; a floorplan change that would shorten
them moves the macros and reruns the whole flow.

Threshold-voltage swaps after the route
---------------------------------------

The LVT and SLVT views of each ASAP7 cell have the same size, pin shapes and
metal in the platform's LEFs; only the implant layers differ (all 212 cells
compared). A swap between them therefore needs no legalization and no new
wire, and the parasitics extracted from the routed database stay valid. The
``eco`` stage now ends with such a repair on the extracted parasitics, after
the route of every signal net: ``flow/eco_vt.tcl`` chooses the swaps with
``repair_timing -setup -sequence vt_swap`` (10 ps margin) and writes them to
a list, ``flow/eco_vt_apply.tcl`` makes them on the database in a session
with no timing data and no router, and ``eco_vt.tcl`` reads the result again.
``flow/swap_check.tcl`` stops the stage if any change is not a swap between
views of one footprint, or if a cell moved, appeared or went; the apply
session also stops if any routed net lost its wires.
``tests/cases/swap_check_test.tcl`` (``make swap-check-test``, part of
``make ci``) makes the check fail on a change of drive strength, on other
pin shapes at the same size, on another size with the same pin shapes, and
on a moved, an added and a removed cell. A first version of the test had no
case with equal pin shapes and another size, so a copy of the check that
compared pin shapes alone passed it; the case was added, and the copy then
failed it.

Trials on run 39's final database (``5_route.odb`` and its extraction
``5_4_eco_after.spef``), at 4 threads, beside the route of run 41:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Try
     - Result
   * - swaps made by ``repair_timing`` in the session that writes the
       database
     - stopped at the first swap with a segmentation fault in
       ``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``
   * - the same, with ``global_route -start_incremental`` before the repair
       and ``-end_incremental`` after it
     - setup -46.01 to +9.92 ps at SS, TNS -48.9 ps to 0, with 7 swaps; hold
       unchanged (+28.92 ps at SS, +3.63 ps at FF); the check of routed nets
       then failed: 21 nets, every net on a swapped cell, had lost their
       wires
   * - the same without ``-end_incremental``
     - the same figures and the same 21 nets without wires
   * - swaps chosen in the timing session and made by ``eco_vt_apply.tcl``
     - 7 cells swapped (three ``BUFx2``, two ``AND4x1``, one ``BUFx3``, one
       ``NAND2x1``), all 107,243 routed nets kept their wires

The 89 slew misses of run 39 are untouched by setup swaps. The choosing
session therefore also gives the driver of each pin over its slew limit its
SLVT view where it is LVT. On run 39's database, choosing, making and reading
again in three sessions:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, functional constraints
     - Before (run 39 final)
     - After the swaps, read again
   * - Setup WNS, TNS
     - -46.01 ps, -48.9 ps
     - +9.92 ps, 0
   * - Hold WNS at SS, FF
     - +28.92, +3.63 ps
     - +28.92, +3.63 ps
   * - Slew and capacitance misses
     - 89 and 0
     - 39 and 0
   * - Cells swapped
     - \-
     - 29: 7 for setup, 22 drivers of slew misses; 10 missing pins had no
       LVT driver

The first making session stopped on ``rd1_addr[10]$_DFF_P_``: the list holds
names with escaped brackets, and reading its lines as Tcl lists dropped the
escapes, so the instance was not found. Lines are now split by a pattern.
The reading session's own figures are those of the choosing session, so the
swaps made on the database are the ones that were timed.
