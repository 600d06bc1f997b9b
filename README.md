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

The picture shows the final layout of release 1.3 (run r18 of commit
f145f1d, whose final DEF equals run r16's of commit e2f790c): the eight vector banks in two rows around the read channel, the
tracker bank in the west arm, the logic (blue) and flip-flops (orange), the
core clock trunk and branch runs (magenta) and the met4 and met5 supply
stripes as outlines. The notch is left to the epoch timing unit.

## Release 1.3

Release 1.3 of `csi_aggregator` is commit f145f1d, a new base built from
the tree. It has the DROP_FLAGS register (0x0B, write one to clear) and
IDENT revision 2 (0x43534902) in the RTL, with the same behaviour at the
ports and registers as release 1.2. The two flags are ordinary registers of
the register block and are on the scan chains. The shift mode keeps its
name and its 40 ns core_clk, holds test_mode at 1 and leaves scan_en free
at the shift budget (16.0 ns of input delay, minimum 0), so sign-off times
the shift cycles, the capture cycles and the switch between them. The tree
stage builds the scan_en network from the timer (`flow/scan_enable.tcl`,
specification, section 7.3), and the spare cells are resized for a change
of 25 gates and two flip-flops beside the register logic (specification,
section 6.5). No change has yet been mapped onto the new spares.

Run r18, a `make signoff THREADS=8 SIGNOFF_JOBS=8` of commit f145f1d from
a clean checkout (72 minutes), built the layout and the views, gave SIGNOFF
PASS for `csi_aggregator` with 30 checks passed, the record check among
them (19 of 19 figures against `runs/signoff.csv`), and passed every project
check that the target then runs, so it ended without error. Those checks
are scan shift (8 of 8 chains) and the reset check (3 of 3) of the placed
and final netlists, the floorplan check (7 of 7), the clock report, the
capture-margin table (equal to `doc/capture_margin.rst`), the restart runs
(100 and 100 restarts, 14,640 bytes, on the RTL and the final netlist), the
tracker proof and the view check (15 of 15). `runs/signoff.csv` was
recorded by run r17, a whole sign-off with `--record` on the same layout.
r18's final DEF and netlist equal those of run r16 (commit e2f790c), whose
view check had not run. The verdict lines are in
`runs/r18_signoff_summary.txt`, and the before-and-after tables of the
scan_en network in `runs/r15_scan_enable.rst`. Later commits change only
documents and run records.

scan_en now meets its budget in sign-off. On release 1.2's layout, timed
with the new shift constraints, the falling-edge lane capture flops missed
setup by 2.374 ns at ss. On release 1.3 they pass with +0.390 ns, and
the enable pins pass hold with +1.207 ns at ss and +0.433 ns at ff.
The tester may change scan_en on a running core_clk (integration notes,
section 10).

## Building releases 1.1 and 1.2

Each release is built from its own commit, for example in a worktree of
its own (`git worktree add DIR COMMIT`), with `make signoff`. The current
tree no longer builds release 1.2.

Release 1.1 is the tree at commit 8742a13. Its `make signoff` builds the
block from the checkout to GDS, runs the whole sign-off of
`signoff/csi_aggregator.toml` and then the project's checks on the final
layout. Run r12 is this build from a clean checkout.

Release 1.2 is commit d346b1b. Its `make signoff` builds release 1.1 as
above, patches a copy of the sources (`make eco-source`), applies the ECO to
the release 1.1 final database (`make drop-flags-final`), and runs the two
configurations `signoff/csi_aggregator.toml` and
`signoff/csi_aggregator_eco.toml` side by side, followed by the project's
checks on both layouts (`make eco-checks` for the ECO). Run r14 is this
build from a clean checkout.

## Results

The table gives each target of the specification against the measured
result on release 1.3, from run r18 of commit f145f1d unless the row says
otherwise. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | r18 sign-off bench |
| Request latency | at most 12 cycles | 12 | r18 sign-off bench |
| Core cycles per vector | 16 with one rotator | 16 | r18 sign-off bench |
| Coverage, lines / branches | 90% | 99.38% / 99.43% | r18 sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | r18 sign-off mutants |
| Setup / hold slack, every mode and corner | not negative | +0.390 / +0.107 ns | r18 sign-off slack |
| scan_en in shift mode: setup at the falling-edge capture flops, ss / hold at the enable pins, ss and ff | not negative | +0.390 ns / +1.207 ns and +0.433 ns | r18 sign-off slack |
| Slew, capacitance and fanout limits | 0.5 ns slew | pass | r18 sign-off electrical |
| Clock-pin slew at tt, clocks near the mean at ports | 150 ps | pass | r18 sign-off clocks |
| Core clock insertion, ss | at most 3.5 ns | 3.375 ns (margin 0.125 ns) | r18 clock report |
| Core clock skew, ss | at most 0.6 ns | 0.441 ns (margin 0.159 ns) | r18 clock report |
| Lane clock insertion over every sink, ss | at most 3.0 ns | rx_clk0 0.877 to 2.614 ns, rx_clk1 0.878 to 2.795 ns | r18 clock report |
| Lane clock insertion over every sink, ff | at most 3.0 ns | rx_clk0 up to 0.958 ns, rx_clk1 up to 1.035 ns | r18 clock report |
| Capture skew / insertion, ss | 0.5 / 3.0 ns | 0.159 / 1.036 ns | r18 clock report |
| Lane window, data minus clock, every bit | within plus or minus 1.0 ns | ss -0.219 to 0.235 ns, ff -0.064 to 0.048 ns | r18 capture margin |
| Static IR drop | 3% of 1.8 V per rail | 0.071% VPWR (1.28 mV), 0.067% VGND (1.20 mV) (estimate) | r18 sign-off ir |
| Router violations | none | 0 | r18 flow (ECO and pins stages) |
| DRC, LVS, antenna | clean | pass, 0 markers (density not checked) | r18 sign-off drc, lvs, antenna |
| Equivalence and RTL proof of the final netlist | proved | pass (334 of 28,640 points by random cycles) | r18 sign-off equiv, rtl |
| Gate-level runs of the synthesized and final netlists | pass | 7 runs, drop_flags among them, from four start states each | r18 sign-off gatesim |
| Power, sign-off workload | - | 130.4 mW (estimate) | r18 sign-off power |
| Outline, die area of the bounding box | 8,662,600 to 8,662,700 um2 | 8,662,668 um2 (3,602.72 x 2,404.48 um) | r18 sign-off goals |
| Standard cells, placed / final | about 39,000 | 41,600 / 44,580, and 214 spare cells | r18 flow |
| Restart, 100 per lane at random phase, RTL / final netlist | every byte accounted for | 100 and 100 restarts, 14,640 bytes, on both | r18 `restart`, `restart-gate` |
| Scan shift of the final netlist | every flop in place | 8 of 8 chains, the two flags on them | r18 `scan-sim-final` |
| Four-state reset check of the final netlist | no unknown control output | 3 of 3 | r18 `reset-check-final` |
| Hand-off views | view check | 15 of 15, shift ports at ss and ff within 0.0056 ns | r18 `handoff` |

## Signed off and open

Release 1.3 is signed off by sign-off (SIGNOFF PASS in run r18), and run
r18's `make signoff` passed every project check on the same layout. These
items are open:

- The shift-port session finds an input's paths from its endpoints, since
  a search from the port, or through it, with or without a transition, did
  not end at ff_n40C_1v95 (stopped after 35 minutes in run r16, and after
  28 and 10 minutes on trials). The session stops, rather than writing a
  table, where a path from the port passes anything but buffers and
  inverters or another start is worse at one of those endpoints (`make
  handoff-bad` shows the first). Why the search from the port did not end
  was not found.
- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and are estimates. The DRC deck did not check density.
- The proof of the final netlist against the RTL rests on 20,000 random
  cycles for 334 of its 28,640 compare points, in the rotator.
- The spares are sized by capacity and reach arithmetic alone. No change
  has been mapped onto them, and on this placement every cluster lies in
  the read channel, so no hop crosses a bank row and no spare buffer
  stands in a column channel. The rule that puts relay buffers in a
  channel was seen to work only on a trial placement of release 1.2's
  netlist (specification, section 6.5).
- The falling-edge scan_en run is the block's worst setup path, +0.390 ns
  at ss in sign-off, while the flow's own extraction read +0.603 ns on it.
- The router's antenna check passed one SRAM pin that sign-off's check
  refused. The pins stage runs OpenROAD's check, as sign-off does, and puts
  a buffer beside each refused pin.
- The bench allows a drop behind a read on the same lane to be counted
  before the read, since no port shows when the parser executes the read
  (`tb/README.rst`, section 5).
- Two mutants of the sign-off draw survive. The tracker one is proved
  equivalent (`make tracker-proof`), and the FIFO row 58 one has a written
  argument in `tb/README.rst`.
- `runs/signoff.csv` still holds rows of the release 1.2 configuration
  `csi_aggregator_eco`, which the record of r17 left in place. No current
  configuration reads them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
flow through detailed placement, the floorplan check, the equivalence proof
of the placed netlist, the scan shift and reset simulations with their bad
inputs, the scan shift of a small hand-built chain case, and the early
sign-off run on the placed DEF. It ends with a line `N passed, N failed`.

`make signoff` builds the block from the checkout to GDS, runs the whole
sign-off of `signoff/csi_aggregator.toml`, whose record check compares the
run's figures with `runs/signoff.csv`, and then the project's own checks on
the final layout. They are scan shift
and the four-state reset check of the placed and of
the final netlist, the floorplan check of the final layout, the clock report
and the capture-margin table, the restart run on the RTL and on the final
netlist, the proof of the tracker mutant, and `make handoff`, which builds
and checks the views for chip integration in `build/handoff`.
The capture-margin table is compared with `doc/capture_margin.rst`
(`make capture-margin-doc` rewrites it), so the target leaves the checkout
clean. After a change that moves the figures, `make signoff-record` runs
the whole sign-off with `--record`, and the new `runs/signoff.csv` is
committed. The layout repeats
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
from a whole `signoff run` of each configuration counts as signed off.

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
- `eco/README.rst`: the mapping scripts kept from the release 1.2 change,
  which run neither in make nor in CI.
- `runs/`: the run table and a record of each run that decided something,
  `runs/d01_drop_flags_eco.rst` and `runs/drop_flags_mapping.txt` for the
  ECO.
