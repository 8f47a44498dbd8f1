Macro clock trunk
=================

The placed database of run 22 was taken through the clock tree stage again
with the ``post_cts.tcl`` of 4328d4e (run 25, variant ``trunk2``) and of
b3df3e4 (run 26, variant ``trunk3``). Both variants read ``scripts/clock_report.tcl`` on
``4_cts.odb`` at SS and FF with the functional constraints, on placement
parasitics.

Cause
-----

In run 22 each macro clock point climbed the register tree until it was early
enough, and 16 of them ended on the tree's root net. That load raised the mean
register arrival at SS from 292 to 339 ps, the insertion delay to 428 ps and
the skew to 110 ps. Most of the 213 clock pins over the 60 ps slew limit were
not on macro paths. The tree built without any macro had 193 of its own, at
the inputs of leaf buffers, because the last level of the H-tree drives 9 to
20 leaf buffers from a branch point at one side of them, up to 62 um away. The
root mux sat 70 um from the ``ck_mc`` port, so it saw 62 ps of slew at its
input and gave 89 ps at its output. The delay-line read and write gates each
drove six macro buffers over 90 um and gave 230 ps.

Fix
---

The ck_mc mux is moved beside its port and mapped to SLVT, and drives two
BUFx24 there. One drives the register tree's root buffers, and the other is
the macro trunk. Register tree nets that fan out to more than two clock
buffers get their driver moved to the centroid of their loads and sized up to
BUFx24, and the seven nets still over 55 ps are split between two buffers.

Macro clock points within 40 um of each other form a cluster, and each cluster
is reached from the trunk buffer by a chain of BUFx24 at most 90 um apart. The
chains of the two farthest clusters (the store and the east cache rows) start
at the trunk buffer itself. Every point is then given BUFx4 delay buffers until
its macros arrive within 14 ps of 60 ps before the mean register arrival. Each
store clock pin has a buffer of its own, and a gate that drives several macros
drives them through one more buffer. Offset groups use BUFx12f buffers and stop
15 ps short of the insertion limit, so only ``tag_compare`` gets one buffer.

.. code-block:: text

   run 22   ck_mc ss: insertion delay 428.0 ps (limit 350)
            ck_mc ss: skew 109.9 ps without the offsets (limit 80)
            ck_mc ss: 14274 tree pins, worst slew 235.0 ps at macro_gate_buffer_21/A, 213 over 60 ps
   trunk3   ck_mc ss: insertion delay 324.1 ps (limit 350)
            ck_mc ss: skew 61.3 ps without the offsets (limit 80)
            ck_mc ss: 14328 tree pins, worst slew 65.5 ps at u_write_path.u_store.g_quarter[1].u_sram.u_macro/rclk, 2 over 60 ps

Results
-------

Offsets are the range over the 19 macros. Slack is the worst after timing
repair at both corners, as the stage prints it. The stage ran on 4 threads in
run 22 and on 3 in the variants.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14 14

   * - Figure
     - Run 22 SS
     - Run 22 FF
     - trunk2 SS
     - trunk2 FF
     - trunk3 SS
     - trunk3 FF
   * - Mean register arrival (ps)
     - 339.4
     - 214.0
     - 276.9
     - 193.2
     - 276.9
     - 193.2
   * - Insertion delay (ps)
     - 428.0
     - 269.9
     - 324.1
     - 227.0
     - 324.1
     - 227.0
   * - Skew without offsets (ps)
     - 109.9
     - 88.4
     - 61.3
     - 53.1
     - 61.3
     - 53.1
   * - Macro offsets (ps)
     - -137 to +1
     - -97 to -15
     - -63 to -30
     - -48 to -15
     - -66 to -33
     - -52 to -13
   * - ``tag_compare`` offset (ps)
     - +59
     - +37
     - +17
     - +12
     - +17
     - +12
   * - Tree pins over 60 ps
     - 213
     - 103
     - 2
     - 2
     - 2
     - 2
   * - Setup, hold after repair (ps)
     - -5.7, 10.0
     -
     - -4.5, 10.0
     -
     - -4.6, 10.0
     -
   * - Hold buffers
     - 6,497
     -
     - 4,186
     -
     - 4,246
     -
   * - Tree stage (minutes)
     - 20.9
     -
     - 13.9
     -
     - 13.1
     -

Registers on the ``dfi`` and ``fe`` port paths lie -14 to +20 ps from the
mean arrival at SS in trunk3 (run 22: -22 to +19). That was read in a session
of its own, not by the sign-off check.

Open
----

The ``rclk`` pins of store quarters 0 and 1 read 65 ps of slew at SS and
61 ps at FF. Their nearest row lies 35 um away, above the blocked channel
between the store columns. The placement estimate gives these two nets
1.18 kOhm for 37 um, the signal wire value, against 0.71 kOhm on the
matching ``wclk`` nets, and ``rclk`` is a register clock pin in the macro's
Liberty while ``wclk`` is not. The same two quarters are the latest macros,
33 ps early at SS instead of 60.

With the shift constraints the clock report stopped at "no register of ck_mc
found", because scan mode blocks ck_mc at the mux and the report walked ck_mc
only. Since a53ded3 it reads a mode without ck_mc for clock slew only. Not run: global and detailed routing, the clock report on extracted
parasitics and the sign-off checks. The skew schedule document was not
regenerated.
