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

The picture shows the final layout of trial f23, the same as run r12's of
commit 8742a13: the eight
vector banks in two rows around the read channel, the tracker bank in the
west arm, the logic (blue) and flip-flops (orange), the core clock trunk and
branch runs (magenta) and the met4 and met5 supply stripes as outlines. The
notch is left to the epoch timing unit.

## Release 1.1

Release 1.1 of `csi_aggregator` is commit 8742a13. Its `make signoff` from
a clean checkout (run r12, 8 threads) built the layout and the hand-off
views, gave SIGNOFF PASS with 30 checks passed and none failed, the record
check among them comparing with `runs/signoff.csv` (19 of 19 figures
within 2%), and passed every check of the project that the target runs:
scan shift and reset check of the placed and final netlists (8 of 8
chains, 3 of 3 runs), floorplan check of the final layout (7 of 7), clock
report, capture-margin table, restart runs on the RTL and the final
netlist (100 and 100 restarts, 14,640 bytes each), tracker proof and view
check (15 of 15, the shift models included). Later commits change only
documents and records. The verdict lines are in
`runs/r12_signoff_summary.txt`, and the record of the release work is
`runs/r11_release_review.rst`. The figures in `runs/signoff.csv` come from
run r11, a whole `signoff run --record` of the layout one ECO step earlier,
which failed only the clock-pin slew at tt, fixed by commit 97cc8c8. The
bad-input case of each check failed as expected on trial f23, whose layout
is the one r12 built.

## Results

The table gives each target of the specification against the measured
result. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | r12 bench, 8742a13 |
| Request latency | at most 12 cycles | 12 | r12 bench, 8742a13 |
| Core cycles per vector | 16 with one rotator | 16 | r12 bench, 8742a13 |
| Coverage, lines / branches | 90% | 99.38% / 99.43% | r12 sign-off coverage, 8742a13 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | r12 sign-off mutants, 8742a13 |
| Setup / hold slack, every mode and corner | not negative | +0.374 / +0.101 ns | r12 sign-off slack, 8742a13 |
| Worst shift setup slack, ss / shift hold, ff | at least 1.0 ns / not negative | +14.11 ns / +0.102 ns | r12 sign-off slack, 8742a13 |
| Slew, capacitance and fanout limits | 0.5 ns slew | pass | r12 sign-off electrical, 8742a13 |
| Clock-pin slew at tt, clocks near the mean at ports | 150 ps | pass | r12 sign-off clocks, 8742a13 |
| Core clock insertion, ss | at most 3.5 ns | 3.313 ns (margin 0.187 ns) | r12 clock report, 8742a13 |
| Core clock skew, ss | at most 0.6 ns | 0.396 ns (margin 0.204 ns) | r12 clock report, 8742a13 |
| Lane clock insertion over every sink, ss | at most 3.0 ns | rx_clk0 0.879 to 2.730 ns, rx_clk1 0.880 to 2.759 ns | r12 clock report, 8742a13 |
| Lane clock insertion over every sink, ff | at most 3.0 ns | rx_clk0 0.321 to 0.989 ns, rx_clk1 0.322 to 1.012 ns | r12 clock report, 8742a13 |
| Capture skew / insertion, ss | 0.5 / 3.0 ns | 0.153 / 1.033 ns | r12 clock report, 8742a13 |
| Lane window, data minus clock, every bit | within plus or minus 1.0 ns | ss -0.216 to 0.236 ns, ff -0.063 to 0.048 ns | r12 capture margin, 8742a13 |
| Static IR drop | 3% of 1.8 V per rail | 0.071% VPWR (1.28 mV), 0.067% VGND (1.20 mV) (estimate) | r12 sign-off ir, 8742a13 |
| Router violations | none | 0 | f23 flow, 8742a13 |
| DRC, LVS, antenna | clean | pass, 0 markers (density not checked) | r12 sign-off, 8742a13 |
| Equivalence and RTL proof of the final netlist | proved | pass (338 of 28,634 points by random cycles) | r12 sign-off equiv, rtl, 8742a13 |
| Gate-level runs of the final netlist | pass | 6 runs, 4 start states each, synthesized and final | r12 sign-off gatesim, 8742a13 |
| Power, sign-off workload | - | 131.1 mW (estimate) | r12 sign-off power, 8742a13 |
| Outline, die area of the bounding box | 8,662,600 to 8,662,700 um2 | 8,662,668 um2 (3,602.72 x 2,404.48 um) | r12 sign-off goals, 8742a13 |
| Standard cells, placed / final | about 39,000 | 39,499 / 42,743, and 142 spare cells | r12 flow, 8742a13 |
| Scan shift of the final netlist | every flop in place | 8 of 8 chains | r12 `scan-sim-final`, 8742a13 |
| Four-state reset check of the final netlist | no unknown control output | 3 of 3 | r12 `reset-check-final`, 8742a13 |

## Signed off and open

Release 1.1 is signed off. These limits of what was checked are open:

- scan_en misses the 40% shift budget at the falling-edge capture flops
  (setup) and the latest lane flops (hold), figures in the integration
  notes, section 10, from r10's layout (the shift models of r12 carry the
  new figures). Sign-off holds scan_en constant in
  both modes, so it does not see this. A tester must change scan_en while
  core_clk is stopped, or the top level must time it with the shift models.
- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and are estimates. The DRC deck did not check density.
- The proof of the final netlist against the RTL rests on 20,000 random
  cycles for 338 of its 28,634 compare points, in the rotator.
- Two mutants of the sign-off draw survive. The tracker one is proved
  equivalent (`make tracker-proof`), and the FIFO row 58 one has a written
  argument in `tb/README.rst`.
- The flow's own setup slack after the ECO is +0.068 ns at ss, while
  sign-off reads +0.374 ns, because the ECO holds slews to 0.42 ns, which
  sign-off's extraction read up to 30% slower on some nets.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
flow through detailed placement, the floorplan check, the equivalence proof
of the placed netlist, the scan shift and reset simulations with their bad
inputs, the scan shift of a small hand-built chain case, and the early
sign-off run on the placed DEF. It ends with a line `N passed, N failed`.

`make signoff` builds the block from the checkout to GDS, runs the whole
sign-off (`signoff run signoff/csi_aggregator.toml`), whose record check
compares the run's figures with `runs/signoff.csv`, and then the project's
own checks: scan shift and the four-state reset check of the placed and of
the final netlist, the floorplan check of the final layout, the clock report
and the capture-margin table, the restart run on the RTL and on the final
netlist, the proof of the tracker mutant, and `make handoff`, which builds
and checks the views for chip integration in `build/handoff`. After a change
that moves the figures, `make signoff-record` runs the whole sign-off with
`--record`, and the new `runs/signoff.csv` is committed. The layout repeats
exactly from the same commit at 5, 6 and 8 threads.

Other targets are `make place` (synthesis to detailed placement), `make
final` (clock trees, routing, ECO, GDS and picture), `make image` (the
picture into `doc/layout.png`), `make pin-table`, `make model` (the Murphi
models, which need the Debian package rumur), and the bad-input cases of
every check (`clock-report-bad`, `capture-margin-bad`, `handoff-bad`,
`restart-bad`, `restart-gate-bad`, `tracker-proof-bad`, `scan-sim-bad`,
`scan-sim-final-bad`, `scan-sim-case-bad`, `reset-check-bad`,
`reset-check-final-bad`, `check-bad`, `check-final-bad`, `spares-bad`,
`constraints-bad`). `build/` should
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
