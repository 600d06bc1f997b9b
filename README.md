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

The picture shows the routed GDS of run r03, made by `make final`: the
eight vector banks in two rows around the read channel, the tracker bank in
the west arm, and the notch left to the epoch timing unit.

## Status

The design is not signed off. The RTL is complete at full size with one
rotator, placed at the specification's clock with scan flops, clock gates,
OCV and uncertainty, and taken once through clock trees, routing, the ECO
stage and GDS. No whole `signoff run` has been made yet. All six testbench
runs pass. The open items stand in `signoff/pending`.

The table gives the targets against the measured results. Bench figures
come from `signoff run --only bench` at commit 1d64168. Layout figures come
from runs r02 (placement) and r03 (routed) of `runs/runs.csv`, made from
commit cd631cc with the back-end scripts of commit e279771. Figures that
rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | bench, test=workload |
| Request latency | at most 12 cycles | 12 | bench, test=workload |
| Core cycles per vector | 16 with one rotator | 16 | bench, test=workload |
| Lane clock restarts | 100 per lane, no byte lost | pass | bench, test=restart |
| Testbench runs | 6 of 6 pass | 6 of 6 | bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | mutants, in CI |
| Placed cells | about 36,000, corrected to 39,000 | 37,151 | r02 |
| Utilization over the L | 46% at synthesis | 46.0% synthesis, 48.8% placed | r02 |
| Placed setup WNS, ss, func | no worse than -0.67 ns | +1.32 ns | r02 |
| Floorplan and scan check | 7 items | 7 of 7 | r02 |
| Equivalence, placed netlist to RTL | proved | proved | r02 |
| Scan shift, 8 chains | every bit back | 8 of 8 | r02 |
| Four-state reset check | no unknown output | pass | r02 |
| Routed setup slack, every mode and corner | not negative | -0.034 ns (ss, func, 2 endpoints) | r03, sign-off slack |
| Routed hold slack, every mode and corner | not negative | +0.103 ns | r03, sign-off slack |
| Slew limit | 0.5 ns | 4 pins over | r03, sign-off electrical |
| Core clock skew, ss | at most 0.6 ns | 0.521 ns | r03, clock report |
| Core clock insertion, ss | at most 3.5 ns | 3.623 ns | r03, clock report |
| Capture skew / insertion, ss | 0.5 / 3.0 ns | 0.103 / 1.057 ns | r03, clock report |
| Lane window, every bit, ss and ff | within plus or minus 1.0 ns | -0.575 to -0.164 ns | r03, capture margin |
| Router violations | none | 17 (timing-unit pins on the notch edge) | r03 |
| Static IR drop, DRC, LVS, power | as specified | not run | - |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, mutants), the flow
through detailed placement, the floorplan check, the equivalence proof of
the placed netlist, the scan shift and reset simulations with their bad
inputs, and the early sign-off run on the placed DEF. It ends with a line
`N passed, N failed`.

Other targets are `make place` (synthesis to detailed placement),
`make model` (the Murphi models, which need the Debian package rumur),
`make final` (clock trees, routing, ECO and GDS), and `make clock-report`
and `make capture-margin` on the final layout. `build/` should be a link to a folder outside the checkout.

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
