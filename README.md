# CSI aggregator

The CSI aggregator is the channel-state feedback aggregator and prediction
buffer of a multibeam gateway precoder. It takes channel-state reports from
two DDR receive lanes of the return-link demodulator, tracks the carrier
phase of 256 terminals with a two-state Kalman tracker, and serves
phase-predicted, rotated channel vectors to the forward-link matrix engine.
It is one flat sky130hd block, `csi_aggregator`, with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros on an L-shaped outline, to be
signed off at 75 MHz at ss_100C_1v60.

![Placed layout](doc/layout.png)

The picture shows run r02 after detailed placement: the eight vector banks
in two rows around the read channel, the tracker bank in the west arm, and
the notch left to the epoch timing unit.

## Status

The design is not signed off. The RTL is complete at full size and placed
at the specification's clock with scan flops, clock gates, OCV and
uncertainty. Clock trees, routing, GDS and the whole sign-off run are not
closed yet, and the open items stand in `signoff/pending`.

The table gives the targets against the measured results. Bench figures
come from `signoff run --only bench` at commit 361b642 (one rotator), layout
figures from run r02 of `runs/runs.csv`, made from commit cd631cc.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | bench, test=workload |
| Request latency | at most 12 cycles | 12 | bench, test=workload |
| Core cycles per vector | 16 with one rotator | 16 | bench, test=workload |
| Placed cells | about 36,000, corrected to 39,000 | 37,151 | r02 |
| Utilization over the L | 46% at synthesis | 46.0% synthesis, 48.8% placed | r02 |
| Placed setup WNS, ss, func | no worse than -0.67 ns | +1.32 ns | r02 |
| Placed hold WNS, ss | not negative | +0.45 ns | r02 |
| Floorplan and scan check | 7 items | 7 of 7 | r02 |
| Equivalence, placed netlist to RTL | proved | proved | r02 |
| Scan shift, 8 chains | every bit back | 8 of 8 | r02 |
| Four-state reset check | no unknown output | pass | r02 |
| Core clock skew / insertion | 0.6 / 3.5 ns | open | no tree on r02 yet |
| Lane capture window | within plus or minus 1.0 ns | open | no tree on r02 yet |
| Static IR drop | 3% per rail | open | not routed |
| Setup and hold after routing | not negative | open | not routed |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, mutants), the flow
through detailed placement, the floorplan check, the equivalence proof of
the placed netlist, the scan shift and reset simulations with their bad
inputs, and the early sign-off run on the placed DEF. It ends with a line
`N passed, N failed`.

Other targets are `make place` (synthesis to detailed placement),
`make model` (the Murphi models, which need the Debian package rumur),
`make clock-report` and `make capture-margin` (on a layout with clock
trees). `build/` should be a link to a folder outside the checkout.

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
