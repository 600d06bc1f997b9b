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

The picture shows the final layout of release 1.2 (ECO layout d01, the
same as run r14's of commit d346b1b): the eight vector banks in two rows
around the read channel, the tracker bank in the west arm, the logic
(blue) and flip-flops (orange), the core clock trunk and branch runs
(magenta) and the met4 and met5 supply stripes as outlines. The notch is
left to the epoch timing unit. The 16 cells of the ECO sit beside the
register block, below bank 1, and are too small to see at this scale.

## Release 1.2

Release 1.2 of `csi_aggregator` is commit d346b1b. It adds the DROP_FLAGS
register (0x0B, write one to clear) and IDENT revision 2 (0x43534902) as an
ECO on release 1.1, which is its base and which make still builds from the
unchanged `rtl/`, `flow/` and main configuration. The RTL and bench change
is the patch `eco/drop_flags.patch`, which make applies to a copy in
`build/drop_flags/source`. The ECO stage `eco/drop_flags.tcl` applies the
change file `eco/drop_flags.change` to the release 1.1 final database, and
`signoff/csi_aggregator_eco.toml` signs it off with the same locked limits,
a frozen table against the rebuilt release 1.1 layout and goals on its
figures.

No spare cell is used, and all 142 are left for a later change. On the
spares the change needed 25 gates, and the best assignment left 13 nets
over the 0.5 ns slew limit, so it takes 16 new cells on fill sites beside
the register logic in place of 39 fill cells, with no other cell moved or
resized (specification, section 6.6; `runs/d01_drop_flags_eco.rst`).

Run r14, a `make signoff` of commit d346b1b from a clean checkout (8
layout threads, 78 minutes), built both layouts and gave SIGNOFF PASS for
both configurations: `csi_aggregator` with 30 checks passed and
`csi_aggregator_eco` with 31, the frozen check among them (16 cells added,
none removed, moved or resized), and both record checks comparing with
`runs/signoff.csv` (19 of 19 figures each). Every project check passed on
both final layouts: scan shift and reset check (8 of 8 chains, 3 of 3
runs, the two flags allowed off the chains), floorplan check (7 of 7),
clock report, capture-margin table equal to the committed one, restart
runs (100 and 100 restarts, 14,640 bytes), the drop_flags run on the ECO
netlist, tracker proof and view check (15 of 15 for each layout). r14
built the same DEFs as the release 1.1 run r12 and as ECO trial d01. The
ECO figures in `runs/signoff.csv` come from run r13, a whole `signoff run
--record` of the ECO configuration on d01. Later commits change only
documents and records. The verdict lines are in
`runs/r14_signoff_summary.txt`.

Release 1.1 is commit 8742a13 (run r12, `runs/r12_signoff_summary.txt`,
`runs/r11_release_review.rst`). Its RTL, scripts and layout are unchanged
in release 1.2.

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
result on release 1.2, from run r14 of commit d346b1b unless the row says
otherwise. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | r14 bench (ECO) |
| Request latency | at most 12 cycles | 12 | r14 bench (ECO) |
| Core cycles per vector | 16 with one rotator | 16 | r14 bench (ECO) |
| Coverage, lines / branches | 90% | 99.38% / 99.43% | r14 sign-off coverage (ECO) |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | r14 sign-off mutants (ECO) |
| Setup / hold slack, every mode and corner | not negative | +0.374 / +0.101 ns | r14 sign-off slack (ECO) |
| Worst shift setup slack, ss / shift hold, ff | at least 1.0 ns / not negative | +14.11 ns / +0.102 ns | r14 sign-off slack (ECO) |
| Slew, capacitance and fanout limits | 0.5 ns slew | pass | r14 sign-off electrical (ECO) |
| Clock-pin slew at tt, clocks near the mean at ports | 150 ps | pass | r14 sign-off clocks (ECO) |
| Core clock insertion, ss | at most 3.5 ns | 3.315 ns (margin 0.185 ns) | r14 clock report (ECO) |
| Core clock skew, ss | at most 0.6 ns | 0.398 ns (margin 0.202 ns) | r14 clock report (ECO) |
| Lane clock insertion over every sink, ss | at most 3.0 ns | rx_clk0 0.879 to 2.730 ns, rx_clk1 0.880 to 2.759 ns | r14 clock report (ECO) |
| Lane clock insertion over every sink, ff | at most 3.0 ns | rx_clk0 0.321 to 0.989 ns, rx_clk1 0.322 to 1.012 ns | r14 clock report (ECO) |
| Capture skew / insertion, ss | 0.5 / 3.0 ns | 0.153 / 1.033 ns | r14 clock report (ECO) |
| Lane window, data minus clock, every bit | within plus or minus 1.0 ns | ss -0.216 to 0.236 ns, ff -0.063 to 0.048 ns | r14 capture margin (ECO), equal to release 1.1 |
| Static IR drop | 3% of 1.8 V per rail | 0.071% VPWR (1.28 mV), 0.067% VGND (1.20 mV) (estimate) | r14 sign-off ir (ECO) |
| Router violations | none | 0 | d01 ECO stage |
| DRC, LVS, antenna | clean | pass, 0 markers (density not checked) | r14 sign-off drc, lvs, antenna (ECO) |
| Equivalence and RTL proof of the final netlist | proved | pass against the patched RTL (337 of 28,640 points by random cycles) | r14 sign-off equiv, rtl (ECO) |
| Gate-level runs of the final netlist | pass | 7 runs, drop_flags among them, synthesized and final | r14 sign-off gatesim (ECO) |
| Power, sign-off workload | - | 131.1 mW (estimate) | r14 sign-off power (ECO) |
| Outline, die area of the bounding box | 8,662,600 to 8,662,700 um2 | 8,662,668 um2 (3,602.72 x 2,404.48 um) | r14 sign-off goals (ECO) |
| Standard cells, placed / final | about 39,000 | 39,499 / 42,759, and 142 spare cells, none used | r14 flow (ECO) |
| Scan shift of the final netlist | every flop in place | 8 of 8 chains, 2 flags off them | r14 `eco-scan-sim-final` |
| Four-state reset check of the final netlist | no unknown control output | 3 of 3 | r14 `eco-reset-check-final` |
| ECO frozen against release 1.1 | base layers, pins, pin order, outline, met5 | pass: 16 cells added on fill, 0 moved, 0 resized | r14 sign-off frozen, goals |
| Worst new path, setup at ss / hold at ff | not negative | +2.555 / +0.381 ns | `eco-new-paths` on r13 parasitics |

## Signed off and open

Release 1.2 and its base, release 1.1, are signed off. These limits of
what was checked are open:

- scan_en misses the 40% shift budget at the falling-edge capture flops
  (setup) and the latest lane flops (hold), figures in the integration
  notes, section 10, from r10's layout (the shift models of r12 carry the
  new figures). Sign-off holds scan_en constant in
  both modes, so it does not see this. A tester must change scan_en while
  core_clk is stopped, or the top level must time it with the shift models.
- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and are estimates. The DRC deck did not check density.
- The proof of the final netlist against the RTL rests on 20,000 random
  cycles for 338 of its 28,634 compare points in release 1.1 and 337 of
  28,640 in release 1.2, in the rotator.
- The ECO is not metal-only: the spares could not carry the change within
  the slew limit, so it takes 16 new cells in place of fill. The spare
  assignment that showed this is the best one found by a local search,
  with the cluster capacities and wire reach as the argument.
- The two DROP_FLAGS flip-flops are not scan flops, so scan covers two
  flip-flops less in release 1.2. Their random start is exercised in the
  four-state and gate-level runs, not in a two-state random start of the
  RTL. The patched bench checks DROP_FLAGS against the range of steps that
  its timing windows allow, like the counters, and its counter check
  allows a drop behind a read on the same lane to be counted before the
  read (`tb/README.rst` of the patched copy).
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
