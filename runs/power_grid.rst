Power grid
==========

In run 32 the grid of ``flow/pdn.tcl`` was checked, on run 21's placement
(d49400a), with the platform's KLayout deck
(``asap7.lydrc``, run with two threads) on GDS streamed from the DEF with the
platform's cell layouts, and its static drop was read with
``analyze_power_grid``. Both were done on a copy of the placed database of the
base variant (``3_place.odb``), whose grid was removed (``pdngen -ripup``) and
built again from the file under test. The floorplan stage was also run with
the new file (variant ``pdn``) to see that ORFS applies it.

Cause
-----

Run 24, the sign-off run on run 14's GDS, read 36,601 markers in 32
of its 107 windows. Each marker was traced to the shapes under it in the
hierarchical GDS, and the grid's vias are told from the router's by their
generated names.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Rule
     - Markers
     - Shapes under the marker
   * - V5.M6.AUX.2
     - 13895
     - the router's VIA56 (13336), the grid's M5-M6 arrays (559)
   * - V4.M5.AUX.2
     - 5230
     - the grid's M4-M5 arrays under 0.12 um M5
   * - M4.S.5
     - 5142
     - router wires and vias (5141)
   * - V2.M3.AUX.2
     - 2624
     - the grid's stack pads, three V2 cuts under one 90 nm M3 pad
   * - V7.M8.AUX.2
     - 2581
     - the grid's M7-M8 arrays
   * - M1.S.2
     - 1971
     - SDFHx1 alone (1768), AND3x1, OR3x1 and others beside router vias
   * - LIG.S.4-5
     - 1748
     - SDFHx1 alone
   * - V6.M7.AUX.2
     - 1678
     - the grid's M6-M7 arrays under 0.544 um M7
   * - M5.S.5
     - 1064
     - router wires and vias
   * - V1.S.4
     - 367
     - SDFHx1's own V1 beside a router V1 (315), router vias (52)
   * - GCUT.AUX.1
     - 77
     - inside cells (SDFHx1, XNOR2x2, BUFx2 beside DECAPx1)
   * - M4.W.5
     - 74
     - router wires and vias
   * - M1.S.6
     - 48
     - AOI21x1 and OAI21x1 beside router vias
   * - GATE.S.1
     - 43
     - abutting cells (AO21x1 or OA21x2 beside FILLERxp5)
   * - M4.S.3, M4.S.4
     - 13 each
     - the grid's M4 stack pads

M1.S.2 is the deck's category named with two blanks. The AUX.2 rules want a
cut exactly as wide as the metal above it, across that metal. The grid's M5
(0.12 um) and M7 (0.544 um) straps are wider than their 24 nm and 32 nm cuts,
and its stack pads hold several cuts, so every one of those cuts fails.

V5.M6.AUX.2 and V7.M8.AUX.2 differ. On M6 and M8, which run horizontally, the
deck compares the vertical edges of the cut and the metal, so a cut passes
only where the metal ends flush with one side of it. Shapes drawn for the
purpose gave these results:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Shapes
     - Markers
   * - 24 x 32 nm V5 in the middle of a 32 nm M6 line
     - V5.M6.AUX.2
   * - the same, M6 ending at the right side of the cut
     - none
   * - 24 x 288 nm V5, M6 ending at its left or its right side
     - none
   * - 0.288 um M6 piece ending at a V5 on both sides
     - V5.M6.AUX.2 on both
   * - 32 nm V7 in a 40 nm or 1.6 um M8 line
     - V7.M8.AUX.2
   * - 1.6 um M8 with a 0.12 x 0.4 um slot beside the V7 column
     - none
   * - 1.6 um M8 cut in two, gap 0.12 or 0.5 um
     - M8.S.8
   * - 0.288 um M6 with a hole beside the V5
     - M6.AUX.3

Every via that the router drops onto an M6 wire therefore fails V5.M6.AUX.2,
although its cut is exactly as wide as the wire. The grid can avoid the rule,
the router cannot.

LIG.S.4-5, M1.S.2 and GATE.S.1 come from the kit's cells, and V1.S.4 and
M1.S.6 from router vias beside the cells' own shapes. All 212 cells of the SLVT
library were placed apart and run through the deck, and then a few abutting
pairs. SDFH, SDFL and DFFHQN cells gave LIG.S.4-5 on their own, SDFH, SDFL and
DHL cells gave M1.S.2, DFFHQN and DFFASRHQN gave V1.S.4, and four of the six
abutting pairs gave GATE.S.1 (SDFHx1 beside SDFHx1, FILLERxp5 beside AO21x1,
OA21x2 beside FILLERxp5, BUFx2 beside DECAPx1). GCUT.AUX.1 came from no cell alone and no pair, so it was not located. M4.S.5,
M5.S.5 and M4.W.5 lie on the router's own wires, whose rules are not in the
technology LEF.

Fix
---

M5 straps are single 24 nm lines, 2.7 um apart for each net, and the rails
reach them through single-cut stacks of VIA23, VIA34 and VIA45. pdngen meets
the M4 minimum area with a 46 nm square, which made the stack's M4 taller than
its V3 cut (V3.M4.AUX.2), so the square is replaced by a 96 x 24 nm patch
along the track. M7 is four 32 nm straps per net every 5.4 um, the group
ending just left of an M5 strap of its net. M6 stays 0.288 um, whose V5 is a
single 24 x 288 nm cut with no M6 enclosure. M8 and M9 straps are 1.6 um,
10.8 um apart for each net, and M9 lies between the M7 groups.

After pdngen has built the grid, each M6 strap is cut into pieces that end at
a V5. A cut takes the M6 on its left when a V6 lies between it and the cut
before, and the M6 on its right otherwise, with 48 nm between pieces. A V6
that would fall within 11 nm of a piece's end is removed (398 of them), and so
is a V5 whose piece would be shorter than 48 nm (18). Each V7 column gets a
0.12 um slot in M8 on its right, and its via loses the M8 enclosure on that
side. Five rows of V7 leave 0.6 um of M8 above and below each slot. An M5
strap that ends at a V5 is lengthened by 11 nm (V5.M5.EN.1, 156 straps).

.. code-block:: text

   flush_cut_edges: patches 36292 extended_m5 156 m6_pieces 6702 dropped_v5 18 dropped_v6 398 v7 6732 holes 6732 v8_in_holes 0
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Results
-------

Window A (92 to 122 um by 74 to 104 um) holds the top right corner of cache
row 1. Window B (95 to 125 um by 155.5 to 185.5 um) holds the corners of
delay-line RAMs 3 and 4. Markers within 1 um of a window's edge are not
counted, since the clip cuts cells there. Window A of the current grid was run
with every layer. The others were run with the metal and via layers only, the
cells' M1 included except in window B of the current grid.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rule
     - A, current
     - A, new
     - B, current
     - B, new
   * - V4.M5.AUX.2
     - 772
     - 0
     - 466
     - 0
   * - V7.M8.AUX.2
     - 420
     - 0
     - 588
     - 0
   * - V6.M7.AUX.2
     - 280
     - 0
     - 280
     - 0
   * - V2.M3.AUX.2
     - 270
     - 0
     - 145
     - 0
   * - V5.M6.AUX.2
     - 108
     - 0
     - 130
     - 0
   * - M1.S.2
     - 224
     - 224
     - not run
     - 281
   * - LIG.S.4-5, GATE.S.1, V0.S.1
     - 215, 399, 1
     - not run
     - not run
     - not run

The whole die was run once for each grid with the layers from M2 to V8 and M9.
The front end, M1 and V1 were left out, since single M1 and V1 rules ran for
over five minutes on the whole die, and the rails and their V1 are the same in
both grids. In this hierarchical run a marker inside a via definition is
reported once for all of its placements, so the counts are not per cut.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Grid
     - Markers, whole die
   * - current, placed database
     - 186 (V7.M8.AUX.2 147, V6.M7.AUX.2 28, V5.M6.AUX.2 8, V4.M5.AUX.2 2,
       V2.M3.AUX.2 1)
   * - new, placed database
     - none
   * - new, ``2_floorplan.odb`` of variant ``pdn``
     - none

Static drop was read for VDD and VSS at 0.70 V with 150 mW spread over the
98,610 placed standard cells in proportion to their area (taps and macros
none), the M8 and M9 resistances of ``flow/set_rc.tcl`` and the default
voltage sources of ``analyze_power_grid``. The same script built each grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Grid
     - VDD worst
     - VDD mean
     - VSS worst
     - VSS mean
   * - current
     - 12.1 mV (1.73%)
     - 7.3 mV
     - 12.3 mV (1.75%)
     - 6.4 mV
   * - new
     - 9.1 mV (1.30%)
     - 3.5 mV
     - 12.0 mV (1.71%)
     - 3.2 mV

The current grid's worst cells lie at the core's right edge. The new grid's
lie on two rails above write-path RAM 3 (x 26 to 30 um, y 63.7 and 65.3 um),
which read about twice their neighbours with the current grid too. Cells over
1.5% of the supply fell from 1511 to none on VDD and from 446 to 9 on VSS.

Open
----

The router's vias onto M6 wires still break V5.M6.AUX.2, and its short M4 and
M5 segments break M4.S.5, M5.S.5 and M4.W.5, so a routed layout was not run
through the deck. GCUT.AUX.1 was not found in any cell alone, and the front
end was not run on the whole die. Run 35 was routed with this grid,
and sign-off read a static drop of 4.50% on VDD and 4.74% on VSS on it
(run 36 in ``signoff.rst``), against the limit of 3%, so the estimate above
does not hold. It puts eight 32 nm M7 straps in every 5.4 um, against two
0.544 um straps in every 21.6 um, and two 24 nm M5 straps in every 2.7 um,
against two 0.12 um straps in every 5.4 um. The drop was read with power spread
by area, not with the workload's activity.
