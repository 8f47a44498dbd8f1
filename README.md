# Fellfield-ECC

Fellfield-ECC is the inline Reed-Solomon ECC engine of one LPDDR5X channel. It
sits between the controller front end (west) and the PHY shim (east), checks
and corrects every 32-byte DFI beat of the ASIL-D region as an RS(40,32)
codeword over GF(2^8), keeps the check symbols in a 2-way, 512-line check-line
cache backed by the other rank, and merges partial writes into corrected old
data. It is hardened flat in ASAP7 at 900 MHz (`ck_mc`, 1.111 ns) as the level
`fellfield_ecc`, with 19 SRAM macros.

![placed die](runs/placed.png)

The picture is the placed die of run 33 (27cd739) in [runs/README.rst](runs/README.rst),
278.64 x 185.76 um, drawn by `scripts/layout_picture.py`: the pending-store
macros at the south-west corner, the check macros along the south edge with
the tag macro in the middle, the delay-line macros against the north edge,
and the logic in the north band.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Read latency on a hit, east pin to west pin | 12 cycles at most | 11 cycles | bench, every run that reads, 433f259 |
| Throughput, one codeword offered per cycle | 28.8 GB/s at least | 28.85 GB/s (reads of random codewords and full writes streaming by line, 3 to 1), seed 1; the seed spread was not measured on this RTL | bench test=workload, 433f259 |
| Full writes through resident lines | one per cycle | one every 1.001 cycles | bench test=workload, 433f259 |
| Partial writes against a 120-cycle round trip | one every 4 cycles (at 32 entries) | one every 10.11 cycles at 16 entries, 15.65 with slice misses; not met | bench test=workload, 433f259 |
| Size | about 50,000 cells, `PENDING_ENTRIES` 16 to 48 | 95,213 cells after synthesis at 16 entries (one flop per RTL register), 106,479 at 32; not met at the bound | runs 20 and 1 |
| Setup at SS, 5% OCV, 33 ps uncertainty | 0 ps (at placement within 5% of the period, -55 ps) | +3.9 ps at placement (no failing endpoint, no slew miss); -17.6 ps at global routing with the repair there; -337 ps at sign-off on run 23, routed without that repair (1,446 endpoints); not met after routing | runs 33 (27cd739), 30 and 31 |
| Hold, 8 ps uncertainty | 0 ps | +10 ps after the tree, +30 ps at SS at global routing; at sign-off on run 23 -22 ps at FF (186 endpoints) and -229 ps in shift mode at the safety synchronizers; not met | runs 29, 30 and 31 |
| Starting utilization of a 1.5:1 outline | 54% | 53.9% at the floorplan, die 278.64 x 185.76 um (51,760 um2) | run 33, floorplan check |
| ck_mc insertion delay, skew, scheduled offsets | under 350, 80 and 120 ps | macro trunk at SS: 328 ps, 41 ps skew, 2 store clock pins at 65.5 ps of slew (run 34), macros 60 to 34 ps early (run 29), placement parasitics; run 23's older tree on its final SPEF: 450 ps, 135 ps skew; slew not met | runs 34, 29 and 31 |
| Hold buffers | under 10% of cell area | 3.3% (6,497 buffers) on run 23; 3,980 after the macro-trunk tree and 597 more at global routing | runs 31, 29 and 30 |
| SLVT share | 28% of cells at most | 1.05% | run 31 |
| Global routing and detailed routing | no overflow; router clean | no overflow (10 extra iterations); 28 detailed-routing violations after five passes, 3 of them shorts | run 23 |
| Static IR drop | under 3% per rail | 3.61% VDD, 3.12% VSS at the delay-line macros with the old grid; the new grid reads 1.30% and 1.71% with 150 mW spread by cell area (not sign-off's figure) | runs 31 and 32 |
| Sign-off | SIGNOFF PASS | FAIL: 21 checks pass; routing, lvs, drc, ir, slack, clocks and electrical miss, each listed in `signoff/pending` | run 31 |

At commit 433f259 the `signoff` coverage check gives 99.4% of lines and
98.8% of branches, and its mutant check catches 28 of 30 mutants and 18 of 20
in control logic (`doc/verification.rst` lists the survivors). CI runs both
on every landing.

The RTL is frozen at eb21088: 95,213 cells after synthesis (95,194
standard cells and 19 macros), 25,379.9 um2 of synthesized area, of which
11,892.7 um2 are standard cells and 13,487.3 um2 macros. Changes since then
are in the flow only.

## Status

In place: the specification in `doc/` (plan, interface, review table,
protocol models, reference model, verification, skew schedule), the Python
reference model, the two Murphi protocol models, the full-size RTL at
`PENDING_ENTRIES` = 16, the self-checking testbench of eleven runs, the
constraints for both modes, and the flow from RTL to GDS with scan flops,
clock gates and 16 stitched scan chains.

Run 31 is the whole `signoff` run on the routed GDS of run 23 (the RTL of
eb21088, the flow of 8d5821d). Lock, size, placement, structure, design,
grid, crossings, bench, coverage, equiv, rtl, gatesim, parasitics, corners,
macros, power (131.99 mW on the workload), exceptions, constrained, sdc,
mutants and goals pass. Routing, LVS, DRC, IR drop, slack, clock slew and the
electrical limits do not, and each miss is a row of `signoff/pending` with
its figure (`runs/signoff.rst`). The project's four-state and scan-shift
simulations pass on that database, and its clock report fails in every mode
and corner. The design is not signed off.

The flow has changed since run 23, in the stages that caused its misses, and
these changes have not yet been taken through detailed routing:

- a setup and slew repair at placement (`runs/place_repair.rst`), which
  takes placed WNS at SS from -76 ps to +1.1 ps (+3.9 ps with the new grid,
  run 33);
- a macro clock trunk (`runs/clock_trunk.rst`), with which the tree meets
  its insertion, skew and offset limits at placement parasitics and leaves
  two store clock pins over the 60 ps slew limit;
- the repair on global-routing parasitics (`runs/route.rst`, run 30), which
  takes the global-route estimate from -232 ps and 937 slew misses to
  -17.6 ps and 45;
- a power grid of single-width straps and single-cut stacks
  (`runs/power_grid.rst`), on which the platform's DRC deck finds no grid
  marker on M2 to M9 (sign-off's DRC check, which fails only rules that
  stock blocks do not break, found two markers on run 23, both at its M4 short).

Still open besides: the partial-write rate, the cell count against the
estimate of 50,000, the routing violations at x = 175 um, the shift-mode hold
and removal misses, and a run of `make signoff` from a clean checkout, whose steps
have so far been run one at a time (run 31).

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.
`make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, synthesis, floorplan and placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan and placement into `build/flow` (8 threads); a stage runs again only when the content of its inputs changes |
| `make model` | the Murphi protocol models (outside CI) |
| `make scan-shift` | the scan-shift simulation through all 16 chains of the final database |
| `make clock-report`, `make cell-mix` | the clock tree's insertion delay, skew, offsets and slew at SS, TT and FF in both modes, and the SLVT share, hold-buffer area and utilization, on the final database |
| `make skew-schedule` | regenerates `doc/skew_schedule.rst` from the final database |
| `make signoff` | every stage to GDS, then the whole `signoff run`, whose figures go to `runs/signoff.csv`, and beside it the four-state and scan-shift simulations, the clock report and the cell mix (log in `build/signoff/steps.log`); it fails if any of them fails |

`build/` may be a link to a scratch folder; the flow and the checks write
only there.
