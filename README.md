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

The picture shows the final layout of release 1.4 (run r20 of commit
12ca58d): the eight vector banks in two rows around the read channel, the
tracker bank in the west arm, the logic (blue) and flip-flops (orange), the
core clock trunk and branch runs (magenta) and the met4 and met5 supply
stripes as outlines. The notch is left to the epoch timing unit. Release
1.4 differs from release 1.3 in the metal layers only, which the picture
does not resolve.

## Release 1.4

Release 1.4 of `csi_aggregator` is commit 12ca58d. It adds bit 2 of
DROP_FLAGS, READ_DROPPED, which is set when a register read finds the
status queue full, and reads IDENT 0x43534903, revision 3 (interface
notes, section 4.1). Nothing else changes at the ports or registers. The
change is an ECO in the metal layers alone on the release 1.3 final
database. The RTL, constraints, flow and main sign-off configuration of the
tree stay at release 1.3, so make rebuilds that database first. The
function change is `eco/read_dropped.patch`, which make applies to a copy
of the sources, and the layout change is `eco/read_dropped.tcl`, which
joins 16 spare cells to the logic as the committed change file
`eco/read_dropped.change` gives them and routes the changed nets again. No
cell is added, moved or resized, and no diode is added. The mapping record
is `runs/read_dropped_mapping.txt`, and the change is described in the
specification, section 6.7.

The flag is a spare flip-flop (`spare_registers_sdfxtp_2`) with no reset
pin. It clears synchronously on the register block's synchronized reset,
which needs core_clk running during the core reset, while bits 0 and 1
clear asynchronously. It stays off the scan chains with its scan pins
tied low, and is the one flip-flop outside scan.

Run r20, a `make signoff THREADS=8 SIGNOFF_JOBS=14` of commit 12ca58d from a
clean checkout (92 minutes), built release 1.3 and the ECO on it and
gave SIGNOFF PASS for both `csi_aggregator` (30 passed) and
`csi_aggregator_eco` (31 passed), each with its record check
passing against `runs/signoff.csv`. The ECO's frozen check passed against
the release 1.3 DEF with base_layers, placement, clock_tree, ports, pins,
pin order, outline and met5 kept, cells_added, cells_removed,
cells_resized and cells_moved all 0, and 385 nets rerouted. Every project
check passed on both layouts. Run r19, a whole sign-off of the ECO
configuration with `--record` on the same layout, wrote the ECO's figures
to `runs/signoff.csv` in place of release 1.2's. The verdict lines are in
`runs/r20_signoff_summary.txt` and the record of the ECO, with its trials
and before-and-after tables, in `runs/d02_read_dropped_eco.rst`. Later
commits change only documents and run records, among them the testbench
notes that the patch writes into the patched copy.

## Building releases 1.1 to 1.3

Each release is built from its own commit, for example in a worktree of
its own (`git worktree add DIR COMMIT`), with `make signoff`.

Release 1.3 is commit f145f1d, run r18. The current tree also builds the
release 1.3 layout, as the base of release 1.4 (`make final`), and run
r20's release 1.3 DEF equals r18's.

Release 1.1 is the tree at commit 8742a13 (run r12). Release 1.2 is commit
d346b1b (run r14), an ECO of 16 new cells on fill sites on the release 1.1
layout.

## Results

The table gives each target of the specification against the measured
result on release 1.4, from run r20 of commit 12ca58d and the ECO
configuration `csi_aggregator_eco` unless the row says otherwise. Release
1.3's figures in r20 equal those of run r18 wherever the change does not
reach. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report rate, sustained workload | at least 2,650 k/s | 2,686 k/s | r20 sign-off bench |
| Request latency | at most 12 cycles | 12 | r20 sign-off bench |
| Core cycles per vector | 16 with one rotator | 16 | r20 sign-off bench |
| Coverage, lines / branches, patched design | 90% | 99.38% / 99.43% | r20 sign-off coverage |
| Mutants caught, all / control, patched design | 85% / 70% | 28 of 30 / 20 of 20 (29 of 30 on release 1.3) | r20 sign-off mutants |
| Metal-only change against the release 1.3 DEF | base layers, placement, clock tree except the flop, pins, outline, met5 kept | pass; 0 cells added, removed, resized or moved; 385 nets rerouted | r20 sign-off frozen |
| Setup / hold slack, every mode and corner | not negative | +0.390 / +0.107 ns | r20 sign-off slack |
| Paths through the spares taken, setup at ss / hold at ff | not negative | +1.498 / +0.385 ns | `eco-new-paths` on r19 parasitics |
| Slew, capacitance and fanout limits | 0.5 ns slew | pass; nets of the change at most 0.416 ns at ss against 0.42 ns planned | r20 sign-off electrical, `eco-new-paths` |
| Clock-pin slew at tt, clocks near the mean at ports | 150 ps | pass; the flop's leaf 0.111 ns | r20 sign-off clocks, `eco-clock-leaf` |
| Core clock insertion, ss | at most 3.5 ns | 3.376 ns (margin 0.124 ns) | r20 clock report |
| Core clock skew, ss | at most 0.6 ns | 0.442 ns (margin 0.158 ns) | r20 clock report |
| Lane clock insertion over every sink, ss | at most 3.0 ns | rx_clk0 up to 2.614 ns, rx_clk1 up to 2.795 ns | r20 clock report |
| Lane clock insertion over every sink, ff | at most 3.0 ns | rx_clk0 up to 0.958 ns, rx_clk1 up to 1.035 ns | r20 clock report |
| Capture skew, ss | 0.5 ns | 0.159 ns | r20 clock report |
| Lane window, data minus clock, every bit | within plus or minus 1.0 ns | ss -0.219 to 0.235 ns, ff -0.064 to 0.048 ns | r20 capture margin |
| Static IR drop | 3% of 1.8 V per rail | 0.071% VPWR (1.28 mV), 0.067% VGND (1.20 mV) (estimate) | r20 sign-off ir |
| Router violations | none | 0 | r20 ECO stage |
| DRC, LVS, antenna | clean | pass, 0 markers (density not checked) | r20 sign-off drc, lvs, antenna |
| Equivalence and RTL proof of the final netlist | proved | pass (334 of 28,643 points by random cycles) | r20 sign-off equiv, rtl |
| Gate-level runs of the synthesized and final netlists | pass | 8 runs, read_dropped among them, from four start states each | r20 sign-off gatesim |
| Power, sign-off workload | - | 130.4 mW (estimate) | r20 sign-off power |
| Outline, die area of the bounding box | 8,662,600 to 8,662,700 um2 | 8,662,668 um2 (3,602.72 x 2,404.48 um) | r20 sign-off goals |
| Standard cells, final | about 39,000 placed | 44,580 and 214 spare cells, 16 of them taken | r20 ECO stage |
| Restart, 100 per lane at random phase, final netlist | every byte accounted for | 100 and 100 restarts, 14,640 bytes | r20 `eco-restart-gate` |
| read_dropped run on the final netlist | pass | pass | r20 `eco-read-dropped-gate` |
| Scan shift of the final netlist | every flop in place | 8 of 8 chains, order of release 1.3, the flag's flop off them by name | r20 `eco-scan-sim-final` |
| Four-state reset check of the final netlist | no unknown control output | 3 of 3, the flag's flop known after reset | r20 `eco-reset-check-final` |
| Hand-off views of the changed layout | view check | 15 of 15, lane windows and shift ports at ss and ff within 0.0057 ns | r20 `eco-handoff` |

## Signed off and open

Release 1.4 and its base, release 1.3, are signed off by sign-off (SIGNOFF
PASS for both configurations in run r20), and run r20's `make signoff`
passed every project check on both layouts. These items are open:

- Bit 2's rule that a step wins over a clearing write in the same cycle
  cannot be reached, since the parser never executes a read and a write in
  one cycle, and no test covers it. A copy of the RTL in which the clear
  wins passes the bench (`tb/README.rst` of the patched copy, section 5).
- The flag's flip-flop is outside scan, so scan tests neither control nor
  observe it, and it clears only with core_clk running during the core
  reset (interface notes, section 4.1, integration notes, section 10).
- The mapping estimates wire at 0.175 fF/um, below the specification's
  0.24 fF/um, and its figures lay within 0.04 ns of sign-off's on the nets
  of the change. The flow's own extraction read the tapped bank-read net at
  0.440 ns, over the 0.42 ns plan, where sign-off reads 0.416 ns.
- A dropped-request flag was left out, because its event's single-strength
  driver has no spare buffer within reach, and the specification, section
  6.5, states the rule for the next base. No spare buffer in a column
  channel has been used, since every cluster of this placement lies in the
  read channel.
- The shift-port session finds an input's paths from its endpoints, since
  a search from the port did not end at ff_n40C_1v95 (run r16 and trials).
  Why it did not end was not found.
- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and are estimates. The DRC deck did not check density.
- The proof of the final netlist against the RTL rests on 20,000 random
  cycles for 334 of its compare points, in the rotator.
- The falling-edge scan_en run is the block's worst setup path, +0.390 ns
  at ss in sign-off, while the flow's own extraction read +0.603 ns on it.
- The bench allows a drop behind a read on the same lane to be counted
  before the read, since no port shows when the parser executes the read
  (`tb/README.rst`, section 5).
- The FIFO row 58 mutant survives on both designs with a written argument
  in `tb/README.rst`. The tracker mutant survives on release 1.3 and is
  proved equivalent by `make tracker-proof`, and sign-off proved it itself
  on the patched design.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
lock, design and bench checks of the patched release 1.4 sources, the
DROP_FLAGS bench cases, the flow through detailed placement, the floorplan check, the equivalence proof
of the placed netlist, the scan shift and reset simulations with their bad
inputs, the scan shift of a small hand-built chain case, and the early
sign-off run on the placed DEF. It ends with a line `N passed, N failed`.

`make signoff` builds the release 1.3 layout from the checkout to GDS,
patches a copy of the sources (`make eco-source`), synthesizes the patched
RTL for the equivalence check (`make eco-synth`), applies the ECO to a copy
of the release 1.3 final database (`make read-dropped-final`), and runs the
whole sign-off of `signoff/csi_aggregator.toml` and
`signoff/csi_aggregator_eco.toml` side by side, each record check comparing
its figures with `runs/signoff.csv`. It then runs the project's own checks
on the release 1.3 layout: scan shift and the four-state reset check of
the placed and of the final netlist, the floorplan check of the final
layout, the clock report and the capture-margin table, the restart run on
the RTL and on the final netlist, the proof of the tracker mutant, and
`make handoff`, which builds and checks the views in `build/handoff`. On
the ECO layout, `make eco-checks` runs the same checks of the final netlist
and layout, the read_dropped run on the final netlist, and the views in
`build/read_dropped/handoff`, which are the views of release 1.4.
The capture-margin table is compared with `doc/capture_margin.rst`
(`make capture-margin-doc` rewrites it), so the target leaves the checkout
clean. After a change that moves the figures, `make signoff-record` runs
both sign-offs with `--record`, and the new `runs/signoff.csv` is
committed. The layout repeats exactly from the same commit at 5, 6 and 8
threads, and the ECO stage at 8.

The ECO's mapping runs by hand (`make eco-map`), since its change file and
record are committed. `make eco-bench` and `eco-bench-bad` run the patched
bench, `make eco-checks-bad` the bad inputs of the checks on the ECO layout,
and `make eco-new-paths` and `eco-clock-leaf` report the change's paths,
slews and clock leaf on sign-off's parasitics (`eco/README.rst`).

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
- `eco/README.rst`: the release 1.4 patch, mapping, ECO stage and checks.
- `runs/`: the run table and a record of each run that decided something,
  `runs/d02_read_dropped_eco.rst` and `runs/read_dropped_mapping.txt` for
  the release 1.4 ECO, and `runs/d01_drop_flags_eco.rst` for release 1.2's.
