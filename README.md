# CSI aggregator

The CSI aggregator is the channel-state feedback aggregator and prediction
buffer of a multibeam gateway precoder. It takes channel-state reports from
two DDR receive lanes of the return-link demodulator, tracks the carrier
phase of 256 terminals with a two-state Kalman tracker, and serves
phase-predicted, rotated channel vectors to the forward-link matrix engine.
It is one flat sky130hd block, `csi_aggregator`, with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros on an L-shaped outline, to be
signed off at 75 MHz at ss_100C_1v60.

![Routed layout](doc/layout.png)

The picture shows the routed GDS of run r06, made by `make final`: the
eight vector banks in two rows around the read channel, the tracker bank in
the west arm, and the notch left to the epoch timing unit.

## Status

The design is not signed off. The RTL is frozen at commit 361b642, with the
outline of the specification, section 10 (bounding box 3,602.72 x 2,404.48
um, notch above x 1,801.36 um and y 1,202.24 um, L core area 6.431 mm2).
The whole `signoff run --record` was made on run r05 (layout from commit
f7fdec4). It failed only on stale pending rows, since removed, and left two
items open: one clock pin over the slew limit and the gate-level runs from
an all-ones start. The bench fix of commit 87025c2 then passed `--only
gatesim` on that layout. Run r06 takes the doubled clock run wires out again.
On it, sign-off's slack, antenna, clocks and structure checks and the
project's clock report pass, and one item stays open, in `signoff/pending`.

- electrical: the 1.4 mm wire from a branch driver to the west arm's root
  has a slew of 0.564 ns at its end at ss, against 0.5 ns. A repeater in it
  made the arm the latest branch and broke the insertion limit, and doubled
  wire width and spacing made the slew worse.

No whole sign-off run was made on r06.

The table gives the targets against the measured results. Bench, coverage
and mutant figures come from the whole sign-off run on commit 793a084.
Layout figures come from runs r05 (whole sign-off run) and r06 of `runs/runs.csv`. Figures that rest on
the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | bench, test=workload |
| Request latency | at most 12 cycles | 12 | bench, test=workload |
| Core cycles per vector | 16 with one rotator | 16 | bench, test=workload |
| Lane clock restarts | 100 per lane, no byte lost | pass | bench, test=restart |
| Testbench runs | 6 of 6 pass | 6 of 6 | bench |
| Coverage, lines / branches | 90% | 99.24% / 99.20% | coverage, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | mutants, in CI |
| Placed cells | about 36,000, corrected to 39,000 | 37,151 | r02, r05 |
| Utilization over the L | 46% at synthesis | 46.0% synthesis, 48.8% placed | r02 |
| Floorplan and scan check | 7 items | 7 of 7 | CI |
| Scan shift, 8 chains | every bit back | 8 of 8 | CI |
| Four-state reset check | no unknown output | pass | CI |
| Setup and hold slack, every mode and corner | not negative | +0.136 / +0.106 ns | r06, sign-off slack |
| Slew limit | 0.5 ns | 2 clock pins, worst 0.564 ns | r06, sign-off electrical |
| Core clock skew, ss | at most 0.6 ns | 0.470 ns | r06, clock report |
| Core clock insertion, ss | at most 3.5 ns | 3.425 ns | r06, clock report |
| Capture skew / insertion, ss | 0.5 / 3.0 ns | 0.108 / 1.060 ns | r06, clock report |
| Lane window, every bit, ss and ff | within plus or minus 1.0 ns | -0.575 to -0.164 ns | r05, capture margin |
| Static IR drop | 3% per rail | pass | r05, sign-off ir |
| Antenna, DRC, LVS, routing | clean | pass | r05, sign-off |
| Equivalence and RTL proof of the final netlist | proved | pass | r05, sign-off equiv, rtl |
| Power, sign-off workload | - | 134.04 mW (estimate) | r05, sign-off power |

The router's own check reports 17 markers where the timing-unit pin shapes
touch the notch edge. Sign-off's routing check passes them. Sign-off's
proof of the final netlist against the RTL rests on 20,000 random cycles
for 348 of its 28,634 compare points, in the rotator, and its DRC did not
check density. The verdict lines of the run are in
`runs/r05_signoff_summary.txt`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the flow
through detailed placement, the floorplan check, the equivalence proof of
the placed netlist, the scan shift and reset simulations with their bad
inputs, and the early sign-off run on the placed DEF. It ends with a line
`N passed, N failed`.

Other targets are `make place` (synthesis to detailed placement),
`make model` (the Murphi models, which need the Debian package rumur),
`make final` (clock trees, routing, ECO and GDS), and `make clock-report`
and `make capture-margin` on the final layout. `make signoff` builds the
level from the checkout to GDS and runs the whole sign-off and the
project's own checks. `build/` should be a link to a folder outside the
checkout. Each stage keeps a digest of the files that it reads under
`build/stamps/`, and is redone when their content changes, not their dates.

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions in `tools/README.rst`. Only
SIGNOFF PASS from a whole `signoff run signoff/csi_aggregator.toml` counts
as signed off.

## Documents

- `doc/specification.rst`: the design, its clocks, resets, units, bank
  schedule, request pipeline, floorplan and budgets.
- `doc/interface.rst`: ports, frames, registers, status words, requests and
  the ordering rules.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `constraints/README.rst`: modes and timing exceptions with reasons.
- `model/README.rst`: the Murphi models and what they leave out.
- `runs/`: the run table and a record of each run that decided something.
