Sign-off runs
=============

Run 24
------

Run 24 is the first whole ``signoff run`` (``-D variant=base -j 6``), on the
final database and GDS of run 14 (RTL of 7650092, flow of 7be7f03). It was
made from a separate checkout with no lock folder beside it, so ``lock`` was
not compared. It was stopped after 37 minutes, while its ``routing``,
``drc``, ``gatesim``, ``rtl`` and ``mutants`` checks were still running,
because its 20 GB left too little memory for the detailed routing of run 23
beside it. Those checks, and ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``goals`` and ``ir``, gave no verdict. The lines it printed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 99 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  grid         7 of 7 items passed, 160 s
   FAIL  crossings    6 of 7 items passed, 315 s
           fail other/safe_rpt_*: safe_rpt_*, scan_out: matches no crossing that an
           earlier entry has not taken
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 642 s
   FAIL  lvs          6 of 7 items passed, 847 s
           fail shorts: 1 shorts: _061290_ to _069283_
   PASS  bench        16 of 16 items passed, 1201 s
   PASS  parasitics   3 of 3 items passed, 1706 s
   FAIL  electrical   0 of 13 items passed, 1706 s
           fail slew/func/SS: 3056 pins over; worst _090791_/B 1.112 ns (at most 0.32)
           fail capacitance/func/SS: 70 pins over; worst _090802_/Y 81.47 fF (at most 46.08)
           fail slew/func/FF: 742 pins over; worst _155907_/A1 0.7726 ns (at most 0.32)
   PASS  corners      11 of 11 items passed, 1711 s
   FAIL  slack        31 of 45 items passed, 1712 s
           fail setup/func/SS: -0.51407 ns, u_cache.s3_slice[2]$_DFF_P_/QN to
           chk_slice[34]$_DFF_P_/D; 2769 of 27643 endpoints miss, by 241 ns in all
           fail setup/func/TT: -0.082127 ns; 7 of 27643 endpoints miss
           fail hold/func/FF: -0.023728 ns, u_cache.lk2_line[20] to u_cache.s3_line[20];
           240 of 27624 endpoints miss
           fail hold/shift/SS: -0.19643 ns, u_safety.acknowledge to
           u_safety.u_acknowledge_sync.first_stage; 9 of 27643 endpoints miss
           fail output_hold/shift/SS: -0.10476 ns, safe_rpt_info[7] to safe_rpt_info[7];
           49 of 671 endpoints miss
   PASS  power        5 of 5 items passed, 2159 s
   PASS  macros       19 of 19 items passed, 2228 s

The LVS short is the M2 short that detailed routing left. The setup misses at
SS come from wire, not from logic. The worst path ends in an ``AOI21x1``
that drives 54.9 fF through one load at 0.70 ns of slew. Its net runs 294 um
for a bounding box of 66 x 25 um. The 135 um net of ``_090802_``, a
``NOR2x1`` that feeds four row-macro write-data gates on one row, runs 406 um,
265 um of it on the vertical layers M3, M5 and M7. Global routing had already
made the detour. The guides of that net hold 155 um of M7 and over 100 um each
of M5 and M6. The flow repaired slew and setup only on placement parasitics
(``SKIP_INCREMENTAL_REPAIR``), so nothing saw the detours before extraction.
In the extracted SPEF this net carries 36 fF to ground and 43 fF of coupling.

Of the 107 DRC windows, 32 had been read when the run was stopped. They held
36,601 markers, nearly all from the power grid's via arrays:

.. code-block:: text

   13895 V5.M6.AUX.2    5230 V4.M5.AUX.2    5142 M4.S.5      2624 V2.M3.AUX.2
    2581 V7.M8.AUX.2    1748 LIG.S.4-5      1678 V6.M7.AUX.2  1064 M5.S.5
     367 V1.S.4           77 GCUT.AUX.1       74 M4.W.5        48 M1.S.6

The deck's AUX.2 rules ask that a via be exactly as wide as the metal above
it, across that metal. The grid's straps (M5 0.12 um, M6 0.288 um, M7
0.544 um, M8 1.6 um) are wider than their cuts, so every cut of their arrays
is a marker. The M4 and M5 spacing markers and the front-end markers (LIG,
GCUT, M1) were not located.
