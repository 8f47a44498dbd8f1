Fellfield-ECC integration
=========================

Fellfield-ECC is delivered to the controller's top level as one hard block,
``fellfield_ecc``, hardened flat in ASAP7. It sits between the controller
front end on its west edge and the PHY shim, which abuts its east edge, and
reports to the safety manager on its north edge. Its function and ports are
specified in the Fellfield-ECC interface, and its floorplan and clocking in
the Fellfield-ECC design plan.

This is release 1.2, the final database of run 44 (commit 70b8162). Its
sign-off run ends SIGNOFF PASS. The misses that remain are two figures of the
bench, listed at the end. Figures below name the run that made them, and the runs are recorded
under ``runs/``. Figures that were read on a database of the build of 42307bd
ahead of its routing say so, and ``make views`` gives their final values. Figures that rest on the SRAM macros, which have a typical-only model,
are estimates.

Views
-----

``make views`` builds every view from the final database of the flow
(``6_final.odb`` of the variant in ``FLOW_VARIANT``) into ``build/views/``.
It also regenerates the skew schedule (``make skew-schedule``). The views are
build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File
     - Contents
     - Read back with
   * - ``fellfield_ecc.gds``
     - The layout as streamed by the flow. The SRAM macros are empty cells,
       as the kit ships them.
     - Not read back
   * - ``fellfield_ecc.lef``
     - Abstract: signal pins, supply pins, obstructions
     - OpenROAD, under a one-instance wrapper
   * - ``fellfield_ecc.v``
     - Netlist without fill, decap and tap cells and without supply pins
     - OpenROAD, with the SS SPEF
   * - ``fellfield_ecc_physical.v``
     - Netlist with every cell and with ``VDD`` and ``VSS``
     - OpenROAD
   * - ``fellfield_ecc_ss.spef``, ``fellfield_ecc_ff.spef``
     - Extracted parasitics
     - OpenROAD, the SS file
   * - ``fellfield_ecc_ss_func.lib``, ``_ss_shift``, ``_ff_func``,
       ``_ff_shift``
     - Timing models, one for each corner and mode
     - OpenSTA, with the SDC of the same corner and mode
   * - ``fellfield_ecc.func.ss.sdc``, ``.func.ff``, ``.shift.ss``,
       ``.shift.ff``
     - Stand-alone constraints, one for each mode and corner
     - OpenSTA, with the model

The views are written by OpenROAD sessions of their own, one for the LEF and
the netlists, one for the extraction and one for each corner and mode of the
timing views. A timing model and its constraints therefore come from a
session with one corner loaded, because with several corners loaded the fast
model takes the slow clock-to-output. The logs
of all sessions are in ``build/views/logs``. The SPEF of both corners is one
extraction with the kit's rules, which hold a single process corner, and with
the kit's via resistance on each cut layer, as sign-off extracts it.

Outline and pins
----------------

The outline is 278.64 x 185.76 um with its origin at the south-west corner,
placed in R0. East and west are the short edges. Signal pins are 24 nm wide
and 84 nm deep, on M4 at the east and west edges and on M5 at the north edge.
The south edge has no pin. Positions run along the edge, from the south for
east and west and from the west for north, and were read from the clock-tree
database of the build of 42307bd. The signal pins of the LEF view of run 44
have the same shapes as those of release 1.0's LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 38

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - DFI write: ``dfi_wrdata``, ``dfi_wrdata_mask``, ``dfi_wrdata_en``
     - East
     - M4
     - 289
     - 88.33 to 115.98
   * - DFI read: ``dfi_rddata``, ``dfi_rddata_valid``
     - East
     - M4
     - 257
     - 138.83 to 163.40
   * - Host write and configuration: ``fe_wr_*``, and ``rst_mc_n``
     - West
     - M4
     - 321
     - 80.65 to 111.37
   * - Read descriptor, read response, memory requests, write-data pull:
       ``fe_rdd_*``, ``fe_rsp_*``, ``fe_mrq_*``, ``fe_wdp_*``
     - West
     - M4
     - 367
     - 119.05 to 154.19
   * - ``ck_mc``
     - North
     - M5
     - 1
     - 139.31, the middle of the edge
   * - Safety reports ``safe_rpt_*``, ``ck_safe``, ``ck_shift``,
       ``rst_safe_n``, ``scan_en``, ``scan_mode``, ``scan_out``
     - North
     - M5
     - 71
     - 138.92 to 145.74
   * - ``scan_in``
     - North
     - M5
     - 16
     - 274.96 to 276.40

The pin placer put each pin near the logic behind it, so the bits of a bus are
not in index order and the interfaces of the upper west span interleave. The
LEF gives each pin's place. The PHY shim's DFI pins must meet the east pins
where they stand, or be joined to them by routing outside the outline.

Supply and power grid
---------------------

``VDD`` and ``VSS`` are pins on the block's top mesh, which covers the core
and ends 2.16 um inside the outline. The straps were read from the same
database as the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - Layer
     - Direction
     - Straps
     - Centres (um)
   * - M8
     - Horizontal, x 2.16 to 276.48
     - 1.6 um wide, pitch 10.8
     - ``VSS`` at y = 7.56 + 10.8 k (17), ``VDD`` at y = 12.96 + 10.8 k (16)
   * - M9
     - Vertical, y 2.15 to 183.61
     - 1.6 um wide, pitch 10.8
     - ``VSS`` at x = 4.16 + 10.8 k (26), ``VDD`` at x = 6.86 + 10.8 k (25)

Below the mesh are M5 to M7 straps over the rows, M5 grids over the macros and
M1 and M2 rails. The top level joins the block's supply at the M9 straps.

Sign-off feeds each rail at every M9 strap, with no drop above the pins. On
that basis the block's own static IR drop in run 44 is 0.88% on ``VDD``
(6.19 mV, at a macro clock buffer beside the store RAMs) and 0.64% on ``VSS``
(4.48 mV, beside it), against the specification's 3% per rail. The
power behind it in run 44 is 139.8 mW at the workload's activity at TT. Of
the 131.89 mW of run 36, the macros were an estimated 54 mW (4 mW for each
256x128 macro and 2 mW for each other). The drop of the top's grid up to the
M9 straps adds to these figures, so the top level's share of the supply
budget has to allow for the block's own drop.

Routing over the block
----------------------

The LEF obstructs M1 to M7 and every cut layer up to V7 over the whole
outline, so the top level places nothing in the block and routes no signal
on those layers over it. The abstract writer's own obstructions would have
left a 2.15 um strip along the south edge open on every layer and would have
covered the supply pins, so the script replaces them.

M8 and M9 hold only the supply straps above. The top level may route over the
block on M8 and M9 in the space between the straps, at the layers' spacing
from them, and may run its own M8 and M9 straps over the block only where
they coincide with the block's straps of the same net. No via may be dropped
below M8, which the V7 obstruction enforces.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 14 30

   * - Clock
     - Source
     - Period
     - Mode
     - Registers
   * - ``ck_mc``
     - Memory PLL, also the PHY's DFI clock
     - 1.111 ns
     - ``func``
     - All but the ck_safe side of the safety handshake
   * - ``ck_safe``
     - Safety-island oscillator, asynchronous to ck_mc
     - 10 ns
     - ``func``
     - Safety port and its synchronizers
   * - ``ck_shift``
     - Test controller
     - 10 ns
     - ``shift``
     - Every scan flop, through the muxes at the ck_mc and ck_safe roots

The port budgets of the east and west edges count from the mean clock
arrival of the block's registers (see Port budgets), so the top level
balances the PHY's DFI clock, and the front end's clock, against the
``ck_mc`` pin plus that mean. The tree figures of ck_mc, from the clock
report of run 44 on the extracted final layout:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ck_mc from its pin
     - SS
     - FF
     - Limit
   * - Mean arrival at the registers
     - 267.9 ps
     - 182.9 ps
     -
   * - Insertion delay, latest sink
     - 314.8 ps
     - 217.9 ps
     - 350 ps
   * - Skew apart from scheduled offsets
     - 40.6 ps
     - 39.7 ps
     - 80 ps

The arrival that each port delay counts from is written as a figure into the
SDC view of each corner (see Timing models and constraints). On the final
database of run 44 the register nearest the mean takes ck_mc at 246.0 to
290.4 ps at SS and 169.2 to 197.1 ps at FF (early to late), ck_safe at 243.4
to 275.9 ps and 155.5 to 175.3 ps, and ck_shift at 288.3 to 338.1 ps and
191.8 to 223.1 ps. The ck_safe tree carries delay buffers behind its root mux
so that in scan mode its registers take ck_shift close to the ck_mc tree's.
The timing models' ``min_clock_tree_path`` and ``max_clock_tree_path`` give
the earliest and latest sink of each clock, not the mean, and carry no
derate, so a tree balanced to them misplaces the PHY's clock.

Every input, clock pins included, was timed with a ``BUFx4_ASAP7_75t_R`` as
its driver. The clock slew limit inside the block is 60 ps, which the
project's clock report applies at every pin of each tree at every corner. Run
44 finds no tree pin over it. The worst is 59.9 ps at SS, at the clock pin of
the register ``u_cache.fill_second_beat[15]``, and 56.5 ps at FF.

Port budgets
------------

Port delays count from the mean clock arrival of the block's registers. In
the block's constraints this is the register nearest the mean, named as the
reference pin of each delay. The SDC views replace it by that register's
arrival at their corner, the late one for ``-max`` and the early one for
``-min``, which gives the same slack as the reference pin at every port.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 14 10 20

   * - Ports
     - Mode
     - Clock
     - Input max, min
     - Output max, min
     - Load
     - Internal budget
   * - ``dfi_*`` (east)
     - func
     - ck_mc
     - 445, 0 ps
     - 445, 0 ps
     - 4 fF
     - 633 ps
   * - ``fe_*`` (west)
     - func
     - ck_mc
     - 500, 0 ps
     - 500, 0 ps
     - 6 fF
     - 578 ps
   * - ``safe_*`` (north)
     - func
     - ck_safe
     - 5, 0 ns
     - 5, 0 ns
     - 10 fF
     - 4.967 ns
   * - ``scan_out``
     - func
     - ck_mc
     -
     - not timed
     - 6 fF
     -
   * - Every port but the clocks
     - shift
     - ck_shift
     - 5, 0 ns
     - 5, 0 ns
     - 6 fF
     - 4.967 ns

The internal budget is the period less 33 ps of setup uncertainty and the
port delay. ``rst_mc_n``, ``rst_safe_n`` and, in the functional mode,
``scan_in`` are asynchronous. They are bounded to 1.111 ns from the pin to the
first register without a hold check. The driver of every input is a
``BUFx4_ASAP7_75t_R``.

Timing models and constraints
-----------------------------

OpenSTA's model writer takes each arc from the block's own timing with the
mode's constraints and the extracted parasitics, less the port drivers, since
it would count a driver into every arc from its pin. The arcs hold no
on-chip-variation derate, with or without the SDC's derates loaded. A delay
arc keeps one table for each edge, from the latest of its paths, and is used
for early paths as well. An output pin carries the capacitance of the block's
own net to it as pin capacitance (18.2 fF at ``fe_rsp_valid``).

The read-back sets the model's slack beside the block's own at one port of
each interface. On the global-routing database of 42307bd with global-routing
parasitics, in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Model less block, slack
     - SS
     - FF
   * - Inputs, setup
     - +10.6 to +31.9 ps
     - +5.9 to +19.3 ps
   * - Inputs, hold
     - +5.0 to +22.0 ps
     - +3.2 to +17.5 ps
   * - Outputs, setup
     - -24.7 to -7.5 ps
     - -11.8 to -3.5 ps
   * - Outputs, hold
     - +26.2 to +37.8 ps
     - +16.0 to +22.5 ps
   * - ``fe_wr_ready``, hold
     - +310.2 ps
     - +182.9 ps

A positive figure means that the model is optimistic. The shift mode reads
alike. The models therefore serve floorplanning and setup at the top level
with a margin of about 32 ps at the inputs, and hold across the boundary is
to be timed flat, with ``fellfield_ecc.v``, the SPEF of the corner and the
block's SDC. ``fe_wr_ready`` is decoded from several registers, and its
earliest path is much shorter than the latest one that the model keeps.

The SDC views stand alone. Clocks, uncertainty, derates, port delays, drivers
and loads are figures, and every exception is preceded by its reason from
``constraints/``. With the netlist and the SPEF of their corner they give the
slack of the block's own constraints, which ``make views`` checks for the
functional SDC of SS at the 24 port paths of the model read-back. On the
global-routing database of 42307bd they agreed to 0.01 ps. Their derates
on the SRAM macros name cells inside the block, so OpenSTA warns of them and
applies none when the SDC is read with a model, and their ``current_design``
names the block, which OpenSTA does not accept under a wrapper. OpenSTA
applies the SDC's 5% derates to the model's delay arcs, which hold none of
their own.

Resets
------

``rst_mc_n`` resets the ck_mc domain and ``rst_safe_n`` the ck_safe domain.
Each is asserted asynchronously and released through a two-stage
synchronizer. ``rst_mc_n`` must be held low for at least 32 ck_mc cycles and
``rst_safe_n`` for at least 4 ck_safe cycles, with the clock of the domain
running and ``scan_mode`` low. The Fellfield-ECC interface derives these
lengths under Resets and states what each reset does alone. In
short, a ck_mc reset clears the pipelines, queues, pending writes and
configuration, loses dirty check slices and unpulled writes, and keeps every
ready low until the cache has invalidated its 256 sets. A ck_safe reset alone
clears only the safe side of the report handshake and loses no report. The
front end and the PHY shim's data path are reset by ``rst_mc_n`` together with
the block.

Front-end rules
---------------

The front end must keep the rules of the Fellfield-ECC interface under
Front-end rules. They cover the order of requests to one address, the end of
a codeword's writes (the counts of its WR_DATA requests), the order in which
the engine's own reads return, the response space reserved for each read with
``fe_rsp_ready`` held high, and the reset. The engine reports a host read of a
codeword that has a write inside it as HOST_READ_HAZARD and a response lost to
a low ``fe_rsp_ready`` as RESPONSE_LOST, and sees no breach of the other
rules. The front end also reissues a read that got RETRY once the
line's two FILL beats have arrived, or after a delay of its own when no fill
of the line follows, keeps region reads out of a barrier, and issues FLUSH
before a planned reset, as that specification describes.

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``,
stitched by location on the placed database. Run 44 counts 13,095 scan flops
and one lockup latch, and its scan-shift simulation passes through all 16
chains. The scan report of its placement (run 42's) gives chains 0 to 5 and
7 819 flops each and chain 6 and chains 8 to 15 818 flops each, with the lockup latch (a
``DLLx1``) in chain 8 where it passes from the ck_mc tree to the ck_safe
tree. Every scan flop inverts, so a chain of odd length returns its pattern
inverted. The flops of the two reset synchronizers are outside the chains.

Shift runs on ``ck_shift`` at up to 100 MHz with ``scan_mode`` and ``scan_en``
high. ``scan_mode`` high selects ck_shift at the ck_mc and ck_safe roots, and
``scan_en`` high selects the scan input of every flop and the test enable of
every clock gate. In functional operation both are held low. Capture, with
``scan_mode`` high and ``scan_en`` low, is not a timed mode of the block.

Open misses
-----------

Sign-off of run 44, the release database, passes. Two targets that the bench
measures stay open, each a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Figure
     - Source
   * - Partial writes
     - One every 10.24 cycles with slices resident and 16.04 with slices
       missing, at 16 entries, against one every 4 at 32 entries
     - Bench ``test=workload``, seed 1, 63201de
   * - Full writes alone, line by line
     - 20.95 GB/s in a scattered set order, 28.72 GB/s in set order,
       measured and not judged
     - Bench ``test=workload``, seed 1, 63201de

Setup and hold in both modes at every corner, slew and capacitance, the
static IR drop and the ck_mc insertion delay and tree slew pass in run 44.
Two margins are thin: hold at FF is +0.31 ps into the write data of a store
macro, and the worst clock tree pin reads 59.9 ps against 60 ps.

Read-back
---------

``make views`` fails when a read fails. It reads the LEF in OpenROAD and
links a one-instance wrapper, made from the netlist's port list, against it.
It checks the macro's class and size, that every pin has a shape, and that
the signal pins are exactly the design's ports. It links each netlist in
OpenROAD against the kit's LEF and checks its instance count against the
database. It reads the SS SPEF with the netlist and fails when a driver with
a load has no parasitics, and then the functional SDC of SS, which must give
the slack of the block's own constraints within 0.5 ps at the ports of the
model read-back. It reads each model with the SDC of its corner and
mode in OpenSTA, fails on any warning but the two above, and times one port
of each interface, early and late, beside the block's own slack.

Not checked: the GDS, the FF SPEF (the same extraction as the SS file), the
SDC views of FF and of the shift mode against the netlist, the pin shapes and
obstructions of the LEF against the GDS, and the models against each other.
The model figures above come from the global-routing database of 42307bd
with estimated parasitics, and were not read again on a final database.
``make views`` ran on the final database of run 44 in 10 minutes, the skew
schedule included. Every read-back passed, and the SS SDC gave the block's
own slack at the 24 port paths within 0.00 ps.
