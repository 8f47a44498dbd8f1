# Fellfield-ECC

Fellfield-ECC is the inline Reed-Solomon ECC engine of one LPDDR5X channel. It
sits between the controller front end (west) and the PHY shim (east), checks
and corrects every 32-byte DFI beat of the ASIL-D region as an RS(40,32)
codeword over GF(2^8), keeps the check symbols in a 2-way, 512-line check-line
cache backed by the other rank, and merges partial writes into corrected old
data. It is hardened flat in ASAP7 at 900 MHz (`ck_mc`, 1.111 ns) as the level
`fellfield_ecc`, with 19 SRAM macros.

![overview of the final database](runs/overview.png)

The picture is the final database of run 44, 278.64 x 185.76 um, drawn by
`scripts/overview_picture.py`: the macros in grey (the pending-store register
files at the south-west corner, the check-line macros along the south edge
with the tag macro in the middle, the delay-line register files against the
north edge), the standard cells in blue, the M8 and M9 supply straps in
orange, and the clock tree, dark red where a net drives clock buffers or
macros and pink where it drives registers. The full layout of run 35 is
`runs/routed.png`.

## This RTL has no finished layout

The write path and the check-line cache were revised after release 1.2 for
the specification's partial-write and write-stream rates (design plan, Write
path and Pending entries). The RTL of this commit, that of 061e763, has no
finished layout. The furthest stage that a layout of it has reached is
the `eco` stage: run 68 ended its global route with no overflow and -5.9 ps
on the repair's own estimate, as run 66 did (`runs/run66.rst`), ended the
route stage's first pass, and was stopped in the `eco` stage's route of
every signal net, after that stage's repairs had left -28.3 ps on the
extracted first-pass route (`runs/run68.rst`). Run 67
repeated run 66 from synthesis through the clock tree and went no further
(`runs/run67.rst`). No clean detailed route, `eco` stage, GDS, extraction,
sign-off in either mode, clock report, cell mix, scan-shift simulation of a
layout, views, skew schedule or integration notes exist for this RTL, and
`signoff` has not been run on a layout of it.

The last finished and signed-off layout is release 1.2, which commit 70b8162
builds with the RTL of that commit. The hand-off database,
`doc/integration.rst`, `doc/skew_schedule.rst` and the layout figures below
are release 1.2's. `git checkout 70b8162` and `make signoff` give release 1.2
again; `make finish` on this commit builds this RTL.

Release 1.2's shift-mode sign-off, at both corners, and its shift-mode views
time no register behind a clock gate, which is a miss. Its shift constraints
hold `scan_en` at 1 by case analysis; `scan_en` is the test enable of every
clock gate, and OpenSTA passes no clock through a gate whose test enable is
held at 1, so no path into or out of the gated delay-line flops and macros
is timed there. This commit's `constraints/shift.sdc` holds the scan flops'
SE pins instead and leaves the gates clocked, the `eco` stage reads it
unchanged, and the clock report fails on a register with no clock arrival.
None of this has been run on a layout.

The RTL also mends nine faults of the revision, each with a run of the
revision testbench that failed before the mend (`doc/verification.rst`):

- a residency grant made from a line-state evaluation older than a slice
  write's allocation of the same way, which dropped the partial write as
  UNCORRECTABLE (`grant_clean`);
- a merged slice written into the row that a slow-path slice write opened in
  the same cycle, which left the codeword's own slice old in DRAM
  (`slice_place`, `slice_place_mix`);
- a refused cycle at each change between the two lines of a set in a
  full-write stream (`set_pairs`);
- a read-back of a merged entry kept from the store by a pull in every
  cycle, now bounded by holding back WR_DATA requests (`readback_pulls`);
- a fill slot held as its line's reservation; a reservation now has a place
  for each of the 512 lines, so a slot is free at every install (`slot_free`,
  `reservation`, `reservation_spill`, `reservation_expiry`,
  `reservation_sweep`);
- a residency request that found every fill slot taken and was taken again
  in every idle cycle, so that the fills holding the slots never fetched
  their line state and the cache hung (`fill_fetch`);
- a HOST miss lost in the cycle in which the controller creates a slot
  (`miss_sweep`);
- a line-state write-back in a tag cycle that the controller left free while
  evaluating a fill from its slot's row, which wrote one set's row at the
  other set's address and lost a resident line with its dirty check slices
  (`lsb_writeback`);
- lookups in every cycle keeping the cache controller off the tag macro
  (`read_stream`). This one is mended only in part. A lookup whose set is in
  the line-state buffer leaves the macro to the controller, and a HOST miss
  keeps the row it read in its fill slot, so that its fill starts with no tag
  access (`stream_fills`). Residency requests and slice writes whose set is not in the buffer
  still wait for a cycle that the lookups leave free, because the
  single-port macro serves one lookup a cycle. `read_stream` and
  `stream_grant` fail on this RTL and stay a listed miss, `tag_macro_progress` in `signoff/pending`,
  run by `make open-runs`.

On the revised RTL, full writes alone run at 28.80 GB/s in set order and in a
scattered order through all 512 resident lines with no refused cycle, and
partial writes make one RD_OLD every 8.63 cycles at the hardened 16 entries
and every 4.29 cycles on a build with 32 (`make rates` at 376bb74). The
specification asks for one every 4 cycles at 32 entries, which the merge in
cycle 10 of the OLD beat and the 120-cycle round trip put out of reach (one
every 4.06 at best). That row stays open in `signoff/pending`, so the design
is not signed off against the partial-write rate, whatever the verdict of
`signoff`.

## Release 1.2

Release 1.2 is the database that commit 70b8162 builds, run 44: `make
finish` and then `make signoff` (`runs/run44.rst`, with the stages before the
`eco` stage in `runs/run42.rst`). Its sign-off run ends SIGNOFF PASS at
`fellfield_ecc`, with the four-state and scan-shift simulations, the clock
report and the cell mix passing beside it. Its hand-off views were built from
that database by `make views` and read back, and `doc/integration.rst` and
`doc/skew_schedule.rst` describe it. Two targets that the bench measures
stayed open with its RTL: the partial-write interval and the rate of write
streams alone. Its shift-mode timing leaves out every register behind a
clock gate, as above.

Release 1.1 (commit 464e916, run 43) ended SIGNOFF OPEN on 4 slew pins of
one net, with 2 clock tree pins over 60 ps in the clock report
(`runs/run43.rst`). Release 1.0 (commit ad82759, run 39) was the first
hand-off. Its sign-off run ended SIGNOFF FAIL with 24 checks passing, with setup at SS, electrical and
IR drop open (`runs/eco.rst`, `runs/signoff.rst`). `git checkout ad82759`
and `make signoff` give it again.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Read latency on a hit, east pin to west pin | 12 cycles at most | 11 cycles | bench, every run that reads, 63201de |
| Throughput, one codeword offered per cycle | 28.8 GB/s at least | 28.80 GB/s on each of seeds 1 to 20 with no refused write (reads of random codewords and full writes by line, 3 to 1); full writes alone 28.80 GB/s with no refused cycle through all 512 resident lines in set order and in a scattered order, and 23.04 GB/s, the DFI bound, when each line evicts a dirty one (release 1.2's RTL: 20.95 GB/s scattered) | `make rates` on seeds 1 to 20 at 16 and 32 entries, 376bb74 |
| Full writes through resident lines | one per cycle | one every 1.001 cycles | bench test=workload, 433f259 |
| Partial writes against a 120-cycle round trip | one every 4 cycles (at 32 entries) | one RD_OLD every 4.29 cycles at 32 entries (derived 4.31; no design with the specified merge can do better than 4.06) and every 8.63 at the hardened 16, with slices resident; 16.48 with slices missing, set by the eight fill slots; not met at 32 (release 1.2's RTL: 10.24 at 16 entries, counted in writes taken) | `make rates`, 376bb74 |
| Size | about 50,000 cells, `PENDING_ENTRIES` 16 to 48 | 142,219 cells after synthesis of the revised RTL at 16 entries, 47,006 more than release 1.2's 95,213 (one flop per RTL register); not met at the bound | run 65, runs 20 and 1 |
| Setup at SS, 5% OCV, 33 ps uncertainty | 0 ps | +5.2 ps at sign-off, met in both modes at every corner (run 43: +6.2 ps; release 1.0 read -46.0 ps); shift mode timed no register behind a clock gate, a miss | run 44, run 39 (ad82759) |
| Port budgets, both modes | 0 ps slack at SS and FF | met, `fe_wr_ready` included (-21 ps in run 36) | runs 39, 42, 43 and 44 |
| Hold, 8 ps uncertainty | 0 ps | met in both modes at every corner, shift mode without the registers behind clock gates (a miss), +0.31 ps at the worst (FF, into a store macro's write data; run 43: +1.66 ps there); the shift-mode misses of run 36 (-177 ps at the safety synchronizers, -105 ps at 50 outputs, -60 ps of removal) are repaired by the `eco` stage (-54.4 ps left to repair in runs 42 to 44, with the two trees balanced in scan mode) | runs 39 and 44 |
| ck_mc insertion delay, skew, scheduled offsets | under 350, 80 and 120 ps | on the final SPEF at SS: 314.8 ps, 40.6 ps skew, offsets in `doc/skew_schedule.rst` (run 43: 336.6 and 62.0 ps; release 1.0: 352.7 ps); no tree pin over the 60 ps slew limit at SS, TT or FF, worst 59.9 ps at a register's clock pin at SS (run 43: 2, worst 67.1 ps; release 1.0: 33, worst 168.5 ps); met | run 44, run 39 |
| Slew and capacitance | within the kit's limits | no slew or capacitance miss at any corner (run 43: 4 slew misses at SS on one net, worst 348.6 ps; release 1.0: 89 slew, 1 capacitance); met | run 44, run 39 |
| Hold buffers | under 10% of cell area | 2.32% (4,553 buffers, 341.4 of 14,741.3 um2) | run 44 |
| SLVT share | 28% of cells at most | 1.48% (1,570 of 106,053 cells) | run 44 |
| Global routing and detailed routing | no overflow; router clean | no overflow; no detailed-routing violation after the `eco` stage's route, no antenna violation | runs 39, 42, 43 and 44 |
| Static IR drop | under 3% per rail | 0.88% VDD, 0.64% VSS with the register-file grid and the dense M8 and M9 mesh (release 1.0: 5.54% and 4.82%); met | run 44, run 39 |
| Sign-off | SIGNOFF PASS | PASS; 28 checks pass, slack, electrical, routing, LVS, DRC and IR drop among them; power 139.8 mW on the workload | run 44 |
| Starting utilization of a 1.5:1 outline | 54% | 64.1% by the floorplan check with the revised and mended RTL in the outline fixed at 278.64 x 185.76 um (51,760 um2, goal at most 51,800), once the floorplan has removed ABC's 14,178 fanout buffers (66.0% in the floorplan's own report; 58.6% by the check before the reservation places by line, CI of a71c74d; 57.8% before the mends, run 55); not met, open in `signoff/pending` (release 1.2's RTL: 53.9%) | CI of 061e763; run 65; run 55 |

The coverage check gives 99.49% of lines and 98.82% of branches, and the
mutant check catches 29 of 30 mutants and 19 of 20 in control logic, with
the testbench and the revised write path's own testbench
(`tests/cases/revision_tb.sv`) at commit 061e763 (`doc/verification.rst`
lists the survivors). The testbench alone catches 26 of 30 and 11 of 20 there.
CI runs both on every landing.

The RTL of release 1.2 was frozen at eb21088: 95,213 cells after synthesis
(95,194 standard cells and 19 macros), 25,379.9 um2 of synthesized area, of
which 11,892.7 um2 are standard cells and 13,487.3 um2 macros. The revision
of the write path and the check-line cache (from 8149d30) doubles the pending
table to 32 entries at `PENDING_ENTRIES` = 16, 16 of them open at most, and
gives 142,219 cells after synthesis and 31,109.7 um2, of which 17,622.4 um2
are standard cells (run 65, commit 061e763, with the mends, the timing copies,
a reservation place for each of the 512 lines and a row in each fill slot).
That is 47,006 cells and 5,729.8 um2 more. The floorplan removes the 14,178
fanout buffers that ABC inserts, since their trees are built without
positions.

## Closed and open

Closed in run 44, release 1.2: sign-off (SIGNOFF PASS), with every check that
it makes passing, among them routing, DRC, LVS, setup and hold in both modes
at every corner (in shift mode without the registers behind clock gates), slew and capacitance at every corner, and the static IR drop
(0.88% and 0.64%); and the project's own clock report (insertion 314.8 ps,
skew 40.6 ps, no tree pin over 60 ps), cell mix and four-state and scan-shift
simulations. The slew row and the clock report row of run 43 closed by the
`eco` stage of 70b8162: a net that the stage's incremental global route
detours is split before its route, and a register tree link that global
routing ran off the trunk layers is timed and routed as a comb on M6 and M7
(`runs/run44.rst`).

Margins that are thin: hold at FF is +0.31 ps at sign-off, into the write
data of a store macro; the worst clock tree pin reads 59.9 ps against the
60 ps limit.

Open in release 1.2, the hand-off: its shift-mode sign-off and views time no
register behind a clock gate, because its shift constraints hold `scan_en`,
the gates' test enable, at 1. This commit's constraints mend it, and have not
been run on a layout.

Open, each a row of `signoff/pending` with its figure and cause:

- the partial-write rate at 32 entries, one RD_OLD every 4.29 cycles against
  four, which the specified merge timing puts out of reach (4.06 at best);
- the starting utilization of the revised RTL against 54% in the fixed
  outline (figure in the row);
- full-write streams that change line within a check row, 7.32 GB/s for two
  interleaved lines and 7.20 GB/s for a stride through 96 lines, against the
  design plan's bound of 14.4 GB/s (`make rates` at 376bb74);
- bursts of partial writes between runs of full writes, 11.76 GB/s at 16
  entries and 10.52 GB/s at 32 (worst seeds 11.51 and 10.37), against the
  plan's bounds of 16.70 and 20.03 GB/s, with full writes refused behind the
  bursts (same run);
- progress of residency requests and slice writes whose set is not in the
  line-state buffer under a HOST beat in every cycle, the `read_stream` and
  `stream_grant` runs (`tag_macro_progress`).

Not yet done for this RTL: every stage after global routing, and what is
built from the layout (first section).

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.
`make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command, described below |
| `make place` | synthesis, floorplan and placement into `build/flow` (8 threads); a stage runs again only when the content of its inputs changes |
| `make finish` | every stage to GDS: synthesis, floorplan, placement, clock tree, global routing, detailed routing, the `eco` stage and the GDS, each stamped on its own; detailed routing and the `eco` stage run at 12 threads, the others at 8 |
| `make model` | the Murphi protocol models (outside CI) |
| `make rates` | the write-rate check: builds `tests/cases/write_rate_tb.sv` at 16 and 32 pending entries into `build/rates`, runs its nine tests on seeds 1 to 20 and judges each rate against the plan's figure or derived bound (`scripts/rate_check.py`) |
| `make rates-bad` | runs the write-rate check on `tests/cases/rate_figures_bad.txt`, and must fail it on the file's read latency of 12 cycles |
| `make rates-bad-interleave` | runs the write-rate check on `tests/cases/rate_figures_bad_interleave.txt` without `signoff/pending`, and must fail it on each of the interleaved, strided and burst rates at both sizes |
| `make open-runs` | builds `tests/cases/revision_tb.sv` into `build/open_runs` and runs the tests that fail on this RTL (now `read_stream` and `stream_grant`); each is OPEN while `signoff/pending` has its row, and the check fails when such a test fails without its row or passes with it |
| `make tag-write-check` | builds `tests/cases/revision_tb.sv` with its tag-write check into `build/tag_write_check` and runs nine of its tests: in every cycle that writes a line-state row to the tag macro, the row chosen ahead of the cache controller's decision must be the one that the decision names (`scripts/tag_write_check.py`) |
| `make tag-write-check-bad` | the same check on a copy of the RTL whose own write-backs take the other row, which must fail |
| `make scan-shift` | the scan-shift simulation through all 16 chains of the final database |
| `make clock-report`, `make cell-mix` | the clock tree's insertion delay, skew, offsets and slew at SS, TT and FF in both modes, and the SLVT share, hold-buffer area and utilization, on the final database |
| `make skew-schedule` | regenerates `doc/skew_schedule.rst` from the final database |
| `make views` | the hand-off views of the final database into `build/views/`, each read back once (see below and `doc/integration.rst`), and the skew schedule |
| `make signoff` | every stage to GDS, then the whole `signoff run`, whose figures go to `runs/signoff.csv`, and beside it the four-state and scan-shift simulations, the clock report and the cell mix (log in `build/signoff/steps.log`); it fails if any of them fails |

`make ci` stops after global placement. Its checks and what each reads:

| Check | Reads |
|---|---|
| the reference model's unit tests | `model/` |
| the test of the eco stage's swap check (`tests/cases/swap_check_test.tcl`) | cells built from the platform's LEFs |
| `signoff run --only lock,design,bench,coverage,mutants` | the RTL, the testbench, the revised write path's testbench (`tests/cases/revision_tb.sv`, an extra bench) and the locked limits |
| the four-state reset simulation (`scripts/four_state_sim.sh`) | the RTL, with the kit's flop models |
| the write-rate check and its failing input (`make rates`, `make rates-bad`, `make rates-bad-interleave`) | the RTL, `tests/cases/write_rate_tb.sv` and `signoff/pending` |
| the runs of the revised write path's testbench that fail on this RTL, each OPEN only under its row of `signoff/pending`, and the same check without that file, which must fail (`make open-runs`, `make open-runs-bad`, `scripts/open_runs.py`) | the RTL, `tests/cases/revision_tb.sv` and `signoff/pending` |
| the tag macro's write data against the cache controller's decision, and the same check on a copy of the RTL with the wrong row, which must fail (`make tag-write-check`, `make tag-write-check-bad`) | the RTL and `tests/cases/revision_tb.sv` built with `TAG_WRITE_CHECK` |
| `signoff run --early` | `3_3_place_gp.odb`, the global placement of the scan netlist with the grid, before legalization and repair |
| the floorplan and scan check (`scripts/check_floorplan.tcl`): outline, macros and their keep-outs, pins, the scan flops, and each of the 16 chains walked from `scan_in[k]` to `scan_out[k]`, which must hold every scan flop, no flop shifting into itself, and a lockup latch exactly where a chain changes tree | `3_3_place_gp_legal.odb`, a copy of that placement that is only legalized, and the flow's settings |
| the same check on bad databases (`make floorplan-check-bad`), which must fail on the chains of each | `2_floorplan.odb`, before the chains are stitched, and a copy of `3_3_place_gp_legal.odb` in which `tests/cases/scan_chain_break.tcl` ties one flop of chain 3 back to its own output |

Synthesis, the floorplan and global placement run beside the function checks
(`make -j 2`). Timing repair, detailed placement and the later stages run in
`make finish` and `make signoff` only. `.ci/run` took 3,912 s on a clean clone of 3afd0d0 at 8 threads, with a flow run beside it.

Global routing repairs on its own parasitics with 20 ps and 20% margins
(`flow/pre_grt.tcl`). The router keeps clock nets to M6 and M7 only where the
region is not congested, so after its repairs each link between two clock
buffers that it took off those layers is given guides on them
(`flow/post_grt.tcl`), which detailed routing then follows.

The `eco` stage (`flow/eco.tcl`) runs on the routed database with the
parasitics extracted from it, in sessions of their own, each of which reads
the constraints after the parasitics, so that the port budgets' reference
register is chosen on the wired tree as at sign-off. The first repairs
shift-mode hold with `constraints/shift.sdc`, read as sign-off reads it.
The second moves the macro trunk's far loads to a copy of its root buffer. Links into clock buffers that
global routing ran off M6 and M7 and whose loads read over 45 ps are then
timed as a comb of guides on those layers, from their extracted wire
capacitance scaled to the comb's length (`flow/eco_guides.tcl`). It then
repairs slew and capacitance (25% inside their limits). Nets still over
280 ps of extracted slew after that repair are split by a buffer halfway to
their farthest load, because the repair's own estimate does not see a detour
that global routing made. It then repairs setup (every failing endpoint, to a
10 ps margin) and functional hold, legalizes only the new and resized cells
and updates the global route. Its timer reads the extracted parasitics, and a
placement estimate for each net that it makes or changes. The nets that the
shift-mode session made are in neither, so they read no wire there. Nets
routed again that read over 280 ps on the incremental global route's own
estimate are split the same way and routed again. The chosen links, and links
into macro clock pins that the router kept on the signal layers below M4, are
then given their combs (M4 and M5 for the macro links). The third session
routes every signal net again from its guides, to the router's pass 16 or
until no violation is left, since the router held more memory than the
machine has when it kept the old wires (run 39, `runs/eco.rst`). The route
stage before the `eco` stage therefore runs the router's first pass alone,
without antenna repair: its wires serve only the extraction that the `eco`
stage's repairs read. The design is then
extracted again, and the last sessions repair what that route took back
without touching a wire: setup by threshold-voltage swaps and the drivers of
slew misses by their SLVT view, LVT and SLVT cells having the same footprint
(`flow/eco_vt.tcl`, `flow/eco_vt_apply.tcl`). `flow/swap_check.tcl` stops the
stage on any change that would need a route, and `make swap-check-test` (part
of `make ci`) makes it fail on such changes.

## Hand-off views

`make views` builds these from the final database (`6_final.odb`) into
`build/views/`, and reads each back once with the tool that uses it at the
top level. `doc/integration.rst` gives what was read and what was not
checked, and what the top level needs to know of the block.

| View | Files |
|---|---|
| layout | `fellfield_ecc.gds`, as streamed by the flow |
| abstract | `fellfield_ecc.lef`: pins on their edges and layers, supply pins on M8 and M9, obstructions on M1 to M7 |
| netlists | `fellfield_ecc.v` without physical-only cells and supply pins, `fellfield_ecc_physical.v` with every cell and supply pins |
| parasitics | SPEF at SS and FF |
| timing models | Liberty at SS and FF in both modes, `func` and `shift`; their header says that the macros behind them have a typical-only model |
| constraints | one stand-alone SDC a mode and corner, resolved to numbers against the final tree, each exception with its reason; the shift mode's case analysis on the scan flops' enables is held inside the model and left out |
| skew schedule | `doc/skew_schedule.rst`, regenerated |

`build/` may be a link to a scratch folder; the flow and the checks write
only there.
