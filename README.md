# CSI aggregator

The CSI aggregator is the channel-state feedback aggregator and prediction
buffer of a multibeam gateway precoder. It takes channel-state reports from
two DDR receive lanes of the return-link demodulator, tracks the carrier
phase of 256 terminals with a two-state Kalman tracker, and serves
phase-predicted, rotated channel vectors to the forward-link matrix engine.
It is one flat sky130hd block, `csi_aggregator`, with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros on an L-shaped outline, signed
off at 75 MHz at ss_100C_1v60.

<img src="doc/layout.png" alt="Final layout" width="600">

The picture shows the final layout of run r10: the eight vector banks in two
rows around the read channel, the tracker bank in the west arm, the logic
(blue) and flip-flops (orange), the core clock trunk and branch runs
(magenta) and the met4 and met5 supply stripes as outlines. The notch is
left to the epoch timing unit.

## Release 1.0

Release 1.0 of `csi_aggregator` is commit b0bac47. Its `make signoff` from
a clean checkout (run r10) built the layout and the hand-off views, gave
SIGNOFF PASS for `csi_aggregator` with 29 checks passed and none failed,
and passed every check of the project that the target runs. The commits
after it change only documents and records. The verdict lines are in
`runs/r10_signoff_summary.txt`, and the records of the closing work are
`runs/r07_clock_replan.rst`, `runs/q02_notch_pins.rst` and
`runs/r09_closing_fixes.rst`.

## Results

The table gives each target of the specification against the measured
result. Layout figures come from run r10, a `make signoff` from a clean
checkout of commit b0bac47 (records in `runs/`, figures of the sign-off
command in `runs/signoff.csv`). Figures that rest on the SRAMs' typical-only
view are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | r10 bench, b0bac47 |
| Request latency | at most 12 cycles | 12 | r10 bench, b0bac47 |
| Core cycles per vector | 16 with one rotator | 16 | r10 bench, b0bac47 |
| Lane clock restarts, RTL and final netlist | 100 per lane, no byte lost or doubled | 100 and 100, 14,640 bytes checked, on both | r10 `restart`, `restart-gate`, b0bac47 |
| Coverage, lines / branches | 90% | 99.38% / 99.43% | r10 sign-off coverage, b0bac47 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | r10 sign-off mutants, b0bac47 |
| Setup / hold slack, every mode and corner | not negative | +0.065 / +0.109 ns | r10 sign-off slack, b0bac47 |
| Slew, capacitance and fanout limits | 0.5 ns slew | pass | r10 sign-off electrical, b0bac47 |
| Core clock insertion, ss | at most 3.5 ns | 3.356 ns (margin 0.144 ns) | r10 clock report, b0bac47 |
| Core clock skew, ss | at most 0.6 ns | 0.419 ns (margin 0.181 ns) | r10 clock report, b0bac47 |
| Capture skew / insertion, ss | 0.5 / 3.0 ns | 0.106 / 1.057 ns | r10 clock report, b0bac47 |
| Lane window, data minus clock, every bit | within plus or minus 1.0 ns | ss -0.576 to -0.459 ns, ff -0.173 to -0.165 ns | r10 capture margin, b0bac47 |
| Static IR drop | 3% of 1.8 V per rail | 0.071% VPWR (1.28 mV), 0.067% VGND (1.20 mV) (estimate) | r10 sign-off ir, b0bac47 |
| Router violations | none | 0 | r10 flow, b0bac47 |
| DRC, LVS, antenna | clean | pass, 0 markers (density not checked) | r10 sign-off, b0bac47 |
| Equivalence and RTL proof of the final netlist | proved | pass (346 of 28,634 points by random cycles) | r10 sign-off equiv, rtl, b0bac47 |
| Gate-level runs of the final netlist | pass | 6 runs, 4 start states each, synthesized and final | r10 sign-off gatesim, b0bac47 |
| Power, sign-off workload | - | 130.2 mW (estimate) | r10 sign-off power, b0bac47 |
| Outline, die area of the bounding box | 8,662,600 to 8,662,700 um2 | 8,662,668 um2 (3,602.72 x 2,404.48 um) | r10 sign-off goals, b0bac47 |
| Standard cells, placed / final | about 39,000 | 39,711 / 43,043 | r10 flow, b0bac47 |
| Cell and macro area over the L core | 46% at the first placement | 47.8% placed, 48.4% final (taps and fill excluded) | r10 flow, b0bac47 |
| Hand-off views checked against each other | all | 12 of 12 | r10 `handoff`, b0bac47 |

## Signed off and open

The block is signed off. The sign-off command passed every check that
applies (lock, design, size, structure, bench, coverage, crossings, equiv,
rtl, placement, antenna, grid, macros, parasitics, electrical, slack,
corners, power, routing, exceptions, constrained, clocks, sdc, ir, gatesim,
mutants, lvs, drc and goals), and `signoff/pending` is empty. The project's
scan shift (8 of 8 chains), four-state reset check, clock report,
capture-margin table, restart runs, tracker proof and view check passed on
the same run.

These limits of what was checked are open:

- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and are estimates.
- The DRC deck did not check density, and the SRAMs are black boxes to it.
- The proof of the final netlist against the RTL rests on 20,000 random
  cycles in 64 runs for 346 of its 28,634 compare points, in the rotator.
- The scan shift and four-state reset simulations and the floorplan check
  run on the placed netlist. On the final netlist the scan planner stops at
  its assign statements, and the floorplan check counts the fill cells, so
  neither was run there. The sign-off gate-level runs cover the final
  netlist in functional mode.
- Two mutants of the sign-off draw survive. The tracker one is proved
  equivalent (`make tracker-proof`), and the FIFO row 58 one has a written
  argument in `tb/README.rst`.
- The clock report's insertion, 3.356 ns, is 0.056 ns past the flow's
  target of 3.30 ns, although within the specification's 3.5 ns, because
  the flow's own extraction reads the trees up to 0.15 ns earlier than the
  kit's.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
flow through detailed placement, the floorplan check, the equivalence proof
of the placed netlist, the scan shift and reset simulations with their bad
inputs, the scan shift of a small hand-built chain case, and the early
sign-off run on the placed DEF. It ends with a line `N passed, N failed`.

`make signoff` builds the block from the checkout to GDS, runs the whole
sign-off (`signoff run signoff/csi_aggregator.toml --record`), and then the
project's own checks: scan shift and the four-state reset check of the
placed netlist, the clock report and the capture-margin table of the final
layout, the restart run on the RTL and on the final netlist, the proof of
the tracker mutant, and `make handoff`, which builds and checks the views
for chip integration in `build/handoff`. The layout repeats exactly from the
same commit: the trial r09, made at 5 threads, and run r10, at 8, gave the
same DEF.

Other targets are `make place` (synthesis to detailed placement), `make
final` (clock trees, routing, ECO, GDS and picture), `make image` (the
picture into `doc/layout.png`), `make pin-table`, `make model` (the Murphi
models, which need the Debian package rumur), and the bad-input cases of
every check (`clock-report-bad`, `capture-margin-bad`, `handoff-bad`,
`restart-bad`, `restart-gate-bad`, `tracker-proof-bad`, `scan-sim-bad`,
`scan-sim-final-bad`, `scan-sim-case-bad`, `reset-check-bad`,
`reset-check-final-bad`, `check-bad`, `check-final-bad`). `build/` should
be a link to a folder outside the checkout. Each stage keeps a digest of
the files that it reads under `build/stamps/`, and is redone when their
content changes, not their dates.

The scan shift, the reset check and the floorplan check also run on the
final layout as it is handed off (`make scan-sim-final`,
`reset-check-final` and `check-final`), without rebuilding it. The final
scan run traces the eight chains through the buffers and delay cells that
repair and the ECO put on them, compares each chain flop by flop with the
order that the scan stage writes to `build/scan/chain_order.txt`, and
checks the bit in every flop while the pattern shifts. No chain may start
on a falling-edge flop, and each falling-edge flop must follow a rising one.
Layouts stitched with those flops at the chain heads, such as release
1.0, are checked with `SCAN_FALLING=head`. Spare cells (`spare_*`) must
stay off every chain and are counted apart. The floorplan check leaves
tap, fill and decap cells and the spare cells out of the utilization, and
shows the spare cells on their own. The column channels, which a soft
blockage keeps clear of the placer, may hold buffers, inverters, delay
cells, fill and antenna diodes but no other cell.

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions, and the step each one runs, in
`tools/README.rst`. No package was replaced by another. Only SIGNOFF PASS
from a whole `signoff run signoff/csi_aggregator.toml` counts as signed off.

## Documents

- `doc/specification.rst`: the design, its clocks, resets, units, bank
  schedule, request pipeline, floorplan, clock trees and budgets.
- `doc/interface.rst`: ports, frames, registers, status words, requests and
  the ordering rules.
- `doc/integration.rst`: pins, clocks, resets, lane window, supplies, notch
  and views, for the owner of the chip's top level.
- `doc/capture_margin.rst`: the lane capture margin of every bit, generated.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `constraints/README.rst`: modes and timing exceptions with reasons.
- `tb/README.rst`: the testbench, its runs, figures and surviving mutants.
- `model/README.rst`: the Murphi models and what they leave out.
- `runs/`: the run table and a record of each run that decided something.
