# Fellfield-ECC

Fellfield-ECC is the inline Reed-Solomon ECC engine of one LPDDR5X channel. It
sits between the controller front end (west) and the PHY shim (east), checks
and corrects every 32-byte DFI beat of the ASIL-D region as an RS(40,32)
codeword over GF(2^8), keeps the check symbols in a 2-way, 512-line check-line
cache backed by the other rank, and merges partial writes into corrected old
data. It is hardened flat in ASAP7 at 900 MHz (`ck_mc`, 1.111 ns) as the level
`fellfield_ecc`, with 19 SRAM macros.

![placed die](runs/placed.png)

The picture is the placed die of run 20 in [runs/README.rst](runs/README.rst),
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
| Setup at SS, 5% OCV, 33 ps uncertainty | 0 ps (at placement within 5% of the period, -55 ps) | +1.1 ps at placement (no failing endpoint, no slew miss); -4.6 ps after the tree and the flow's repair, placement parasitics; -514 ps on the extracted routed database of run 14 (2,769 endpoints), from nets that global routing detoured; not met after routing | runs 28 (7993bb6), 26 and 24 |
| Hold, 8 ps uncertainty | 0 ps | +10 ps after the tree (flow report, SS and FF), placement parasitics; -24 ps at FF over 240 endpoints on the extracted routed database of run 14; not met | runs 26 and 24 |
| Starting utilization of a 1.5:1 outline | 54% | 53.9% at the floorplan, 278.64 x 185.76 um | run 21, floorplan check |
| ck_mc insertion delay, skew, scheduled offsets | under 350, 80 and 120 ps | at SS 324 ps, 61 ps skew, macros 66 to 33 ps early, 2 tree pins (store `rclk`) over 60 ps of slew; at FF 227 ps, 53 ps; slew not met | run 26, placement parasitics |
| Hold buffers | under 10% of cell area | 4,246 buffers (run 22 had 6,497, 3.3% of the standard-cell area) | run 26 |
| SLVT share | 28% of cells at most | 1.1% | run 22 |
| Global routing | no overflow | no overflow after 24 extra iterations; 13 detailed-routing violations after five passes; on the RTL of 7650092 | run 14 |
| Static IR drop | under 3% per rail | not run | |

At commit 433f259 the `signoff` coverage check gives 99.4% of lines and
98.8% of branches, and its mutant check catches 28 of 30 mutants and 18 of 20
in control logic (`doc/verification.rst` lists the survivors). CI runs both
on every landing. On the placed netlist of run 21, named as the final
netlist, its `rtl`, `equiv`, `structure`, `crossings` and `size` checks pass;
221 of 42,370 compare points of `rtl` rest on 20,000 random cycles rather
than a proof.

## Status

Closed: the specification in `doc/` (plan, interface, review table, protocol
models, reference model, verification), the Python reference model, the two
Murphi protocol models, the full-size RTL at `PENDING_ENTRIES` = 16, the
self-checking testbench of eleven runs (bench, coverage and mutants pass under
`signoff`), the constraints for both modes (`signoff run --early` passes on
the placed database), the flow through detailed placement with scan flops,
clock gates and 16 stitched scan chains, and the crossing and structure
entries of the sign-off configuration (both checks pass on a placed netlist).

Open: setup timing at placement (-76 ps, see `runs/retiming.rst`; the worst
paths run from the slice-write handshake into the cache and from
`fe_wr_addr` into the pending-address compares), the partial-write rate, the
cell count against the estimate of 50,000, and the clock tree (insertion
delay and skew at SS, slew at the delay-line gates and the root mux; macro
clock points that climb to the root load the register tree, see
`runs/route.rst`). Run 14 (the RTL of 7650092) routed globally with no
overflow, and detailed routing, stopped after its fifth pass, left 13
violations (3 hours 28 minutes at 8 threads). Its final database and GDS
were written (`runs/routed.png`), but no whole sign-off run has been made,
and `signoff/pending` does not exist. `make signoff` is written but has not been run through. RTL is not
frozen: the third round of timing changes came after the RTL of run 14.
The design is not signed off.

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
| `make signoff` | every stage to GDS, then the four-state and scan-shift simulations, the clock report, the cell mix and the whole `signoff run`; it fails if any of them fails |

`build/` may be a link to a scratch folder; the flow and the checks write
only there.
