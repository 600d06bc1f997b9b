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

The picture shows the final layout of release 1.5, built by the flow of
commit f6e2fa3 and signed off by runs r22 and r23: the eight vector banks
in two rows around the read channel, the tracker bank in the west arm, the
logic (blue) and flip-flops (orange), the core clock trunk and branch runs
(magenta) and the met4 and met5 supply stripes as outlines. The notch is
left to the epoch timing unit.

## Release 1.5

Release 1.5 of `csi_aggregator` is a new base at 75 MHz, signed off. Bit 2
of DROP_FLAGS (READ_DROPPED) is an ordinary register of the register block,
with the asynchronous clear of bits 0 and 1, and on the scan chains, so
every flip-flop is on a chain. IDENT reads 0x43534903, as in release 1.4.
A lane no longer takes a frame start from capture-stage contents that were
loaded before its clock first ran or before a clear that the stages did not
see, so a lane clock may first run after the resets without a count or a
DROP_FLAGS bit (interface notes, section 9). Nothing else changes at the
ports or registers. The layout is built anew from this RTL on release 1.3's
outline, macro placement, pin placement and supply grid, with new placement
(seed 18), clock trees, routing and spares. The spares give every counter
event a spare buffer within its driver's reach (specification, section
6.5).

The block has a second speed grade, `csi_aggregator_83mhz`, with core_clk
at 12.0 ns and everything else as in the 75 MHz grade. Both configurations
read the same netlist, DEF, GDS and constraint files, and the core period
is the only difference between their constraints (`constraints/README.rst`).
The bench runs at both periods, with every stimulus that rested on a fixed
ratio of lane to core clock derived from the core period (`tb/README.rst`).
The 83.3 MHz grade is measured on the 75 MHz layout and open in this
release. Its timing inventory is in the specification, section 11.

Run r22 is the whole `signoff run --record` of the release layout, and run
r23 the `make signoff` of commit 6889e93 from a clean checkout, which
rebuilt the layout from the committed files and ran the whole sign-off of
the 75 MHz grade, the lock, design and bench checks of the 83.3 MHz grade
and the project's checks (record `runs/r22_release_layout.rst`). Both gave
the same layout and figures.

## Building earlier releases

Each release is built from its own commit, for example in a worktree of
its own (`git worktree add DIR COMMIT`), with `make signoff`.

| Release | Commit | Run | Form |
|---|---|---|---|
| 1.4 | 12ca58d | r20 | metal-only ECO on release 1.3, READ_DROPPED on spares, its own configuration `csi_aggregator_eco` |
| 1.3 | f145f1d | r18 | new base, scan_en timed in shift, DROP_FLAGS in the RTL |
| 1.2 | d346b1b | r14 | ECO of 16 new cells on fill sites on release 1.1 |
| 1.1 | 8742a13 | r12 | base |

Release 1.4's `make signoff` rebuilds release 1.3 as its base, then the
ECO on it. The release 1.5 layout needs no ECO of an earlier release. The
change-specific files of the two metal-only releases stay in the tree,
outside the build and CI, and each runs only at its own commit:
`eco/release_1_4/` (READ_DROPPED on spares) at 12ca58d and
`eco/release_1_2/` (DROP_FLAGS on fill sites) at d346b1b. `eco/` also
keeps the scripts that the next metal-only change can reuse
(`eco/README.rst`).

## Results

The table gives each target of the specification against the release 1.5
layout, from run r23, the `make signoff` of commit 6889e93 from a clean
checkout: the whole sign-off of `csi_aggregator` (SIGNOFF PASS, with its
record check against run r22) and the project's checks on the same layout.
Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Release 1.5 | Run |
|---|---|---|---|
| Report rate, sustained workload, 13.333 and 12.0 ns | at least 2,650 k/s | 2,686 k/s at both | r23 sign-off bench, 83.3 MHz bench |
| Staging buffer free again, one rotator | cycle 55 of 55.5 | 55 at both periods | `make buffer-free`, commit f6e2fa3 |
| Request latency / cycles per vector | 12 / 16 | 12 / 16 | r23 sign-off bench |
| Coverage, lines / branches | 90% | 99.38% / 99.44% | r23 sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20; 28 of 30 in r22, where the tracker mutant's proof did not finish | r23 sign-off mutants |
| Setup / hold slack at 75 MHz, every mode and corner | not negative | +0.085 / +0.101 ns, both in shift; func +0.705 / +0.117 ns | r23 sign-off slack |
| Setup / hold slack at 83.3 MHz | not negative | -0.628 / +0.101 ns (open) | `make signoff-fast-grade` on the layout of runs r22 and r23 |
| Slew, capacitance and fanout limits | 0.5 ns slew | pass | r23 sign-off electrical |
| Core clock insertion / skew, ss | 3.5 / 0.6 ns | 3.313 / 0.462 ns | r23 clock report |
| Lane clock insertion, ss | at most 3.0 ns | rx_clk0 2.952 ns, rx_clk1 2.921 ns | r23 clock report |
| Capture skew, ss | 0.5 ns | 0.157 / 0.153 ns | r23 clock report |
| Data minus clock at each capture flop, ss and ff | within 1.0 ns | -0.218 to +0.235 ns | r23 capture-margin table |
| Static IR drop | 3% of 1.8 V per rail | 0.071% VPWR (1.28 mV), 0.067% VGND (1.2 mV) (estimate) | r23 sign-off ir |
| DRC, LVS, antenna | clean | pass, 0 markers (density not checked) | r23 sign-off drc, lvs, antenna |
| Equivalence and RTL proof of the final netlist | proved | pass; 343 of 28,661 RTL compare points rest on random cycles | r23 sign-off equiv, rtl |
| Gate-level runs, synthesized and final netlists | pass | pass, 18 of 18 items | r23 sign-off gatesim |
| Power, sign-off workload | - | 131.2 mW (estimate) | r23 sign-off power |
| Outline, die area | 8,662,600 to 8,662,700 um2 | 8,662,668 um2 (3,602.72 x 2,404.48 um) | r23 sign-off goals |
| Event taps, every counter event | a spare buffer within reach at 0.42 ns | 16 of 16, worst tap 0.365 ns (report_future) | place stage spare_events.rpt |
| Scan shift / reset check of the final netlist | every flop in place / no unknown | 8 of 8 chains, 9,354 flops / 3 of 3 | r23 `scan-sim-final`, `reset-check-final` |
| Floorplan check of the final layout | pass | 7 of 7 | r23 `check-final` |
| Restart, 100 per lane, RTL and final netlist | every byte accounted for | 100 and 100, 14,640 bytes | r23 `restart`, `restart-gate` |
| Lane start with the capture flops preset | no count, no DROP_FLAGS bit | 6 of 6 starts | r23 `bench-lane-start` |
| Tracker mutant | proved equivalent | proved | r23 `tracker-proof` |
| Hand-off views | checked | 16 checks, 0 failed | r23 `handoff` |

## Signed off and open

Release 1.5 of `csi_aggregator` is signed off at 75 MHz by run r23, with
SIGNOFF PASS and every project check passing on its layout. These items are
open:

- The 83.3 MHz grade. Its lock, design and bench checks pass; its timing
  fails slack at 12.0 ns (`signoff/pending`), and its inventory is in the
  specification, section 11.3.
- Routability. The channel between the first two bank columns and the
  notch corner carry the west arm's wires within a few percent of their
  capacity. Of 21 draws of the placer's seed on the frozen outline, seeds 9,
  13 and 18 routed globally without overflow, and seed 18 alone met setup
  there, so the placement seed is a setting that holds by luck. Reducing
  the wires across the upper bank row is the fix that the release 1.5
  records propose.
- The falling-edge first stages of the two `newer_reset_sync`
  synchronizers have an inverted clock pin, which the scan-enable network
  does not count as falling-edge, so they take scan_en from their lane's
  branch. They set the worst shift-mode figures at ss, +0.125 ns of setup
  from scan_en and +0.085 ns of recovery from core_rst_n (specification,
  section 7.3).
- The sign-off's RTL and gate-level runs of lane_start cannot preset the
  capture flip-flops, so only `bench-lane-start` shows the lane start
  mended (`tb/README.rst`).
- Carried over from release 1.4: the ff shift-port search that did not
  end, estimates that rest on the SRAM's typical-only view, DRC density
  not checked, the RTL proof points that rest on random cycles, the bench's
  drop-behind-read weakness and the FIFO row 58 survivor
  (`tb/README.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command for the 75 MHz grade (lock, design, bench,
coverage, mutants) and the lock, design and bench checks of the 83.3 MHz
grade, the bench's bad inputs (DROP_FLAGS and READ_DROPPED cases, and a
copy without the FIFO overflow at both grades), the lane_start run with
the capture flops preset and its two bad inputs, the buffer-free test and
its bad input, the flow through detailed placement, the floorplan check,
the event spares' bad inputs, the equivalence proof of the placed netlist,
the scan shift and reset simulations with their bad inputs, the scan shift
of a small hand-built chain case, and the early sign-off run on the placed
DEF. It ends with a line `N passed, N failed`.

`make signoff` builds the layout from the checkout to GDS and runs the
whole sign-off of `signoff/csi_aggregator.toml`, whose record check
compares its figures with `runs/signoff.csv`, beside the lock, design and
bench checks of `signoff/csi_aggregator_83mhz.toml`, which reads the same
files. It then runs the project's own checks on the layout: scan shift and
the four-state reset check of the placed and of the final netlist, the
floorplan check of the final layout, the clock report and the
capture-margin table, the restart run on the RTL and on the final netlist,
the lane_start run with the capture flops preset, the proof of the tracker
mutant, and `make handoff`, which builds and
checks the views in `build/handoff`, with the interface constraints of
both grades. The capture-margin table is compared with
`doc/capture_margin.rst` (`make capture-margin-doc` rewrites it), so the
target leaves the checkout clean. After a change that moves the figures,
`make signoff-record` runs the sign-off with `--record`, and the new
`runs/signoff.csv` is committed.

`make signoff-fast-grade` runs the timing checks of the 83.3 MHz grade on
the same layout into `build/signoff/csi_aggregator_83mhz_timing`, and `make
timing-inventory` lists every endpoint under 1.633 ns of setup slack by
family, with sign-off's and the flow's parasitics at both periods. Both
need a finished sign-off of the 75 MHz grade, whose parasitics they read.

Other targets are `make place` (synthesis to detailed placement), `make
final` (clock trees, routing, ECO, GDS and picture), `make image` (the
picture into `doc/layout.png`), `make pin-table`, `make model` (the Murphi
models, which need the Debian package rumur), `make buffer-free`, the
bench's single runs (`bench-drop-flags`, `bench-read-dropped`,
`bench-lane-start`, with
`BENCH_DESIGN=design_83mhz.json` for the faster grade), and the bad-input
cases of every check (`bench-drop-flags-bad`, `bench-read-dropped-bad`,
`bench-lane-start-bad`,
`bench-overflow-bad`, `buffer-free-bad`, `event-spares-bad`,
`timing-inventory-bad`, `clock-report-bad`, `capture-margin-bad`,
`handoff-bad`, `restart-bad`, `restart-gate-bad`, `tracker-proof-bad`,
`scan-sim-bad`, `scan-sim-final-bad`, `scan-sim-case-bad`,
`reset-check-bad`, `reset-check-final-bad`, `check-bad`, `check-final-bad`,
`spares-bad`, `constraints-bad`). `build/` should be a link to a folder
outside the checkout. Each stage keeps a digest of the files that it reads
and of the core period under `build/stamps/`, and is redone when their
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
- `eco/README.rst`: the scripts kept for a metal-only change on the spares.
- `runs/`: the run table and a record of each run that decided something,
  `runs/d02_read_dropped_eco.rst` and `runs/read_dropped_mapping.txt` for
  the release 1.4 ECO, and `runs/d01_drop_flags_eco.rst` for release 1.2's.
