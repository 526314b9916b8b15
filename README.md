# Otemanu-MCA

Otemanu-MCA is the multi-cell LTE analyzer of a four-antenna drive-test
scanner, in IHP SG13G2 at 111 MHz (9.0 ns; the same GDS also meets 100 MHz).
It captures one reference symbol of a 20 MHz carrier per antenna, estimates
each listed cell's channel from its 200 port-0 pilots, transforms the estimate
to a 256-tap delay profile, keeps the taps above the noise floor, and reports
RSRP, SINR, mean delay and RMS delay spread for each cell. Cells are processed
strongest first, and each cell's estimate is cancelled from the grid before
the next cell is read.

The block is built as two levels: the antenna partition `mca_antenna`,
hardened once and placed four times (`u_ant0` to `u_ant3`) with the same GDS,
and a top, which combines the antennas. Two tops are built from the same RTL:
`mca_top` tracks 12 cells (`NUM_CELLS`), and its derivative `mca_top_c24`
tracks 24, the top of the accepted range, for scanners of dense networks.

<img src="doc/images/mca_top.png" alt="mca_top, routed" height="320"> <img src="doc/images/mca_top_c24.png" alt="mca_top_c24, routed" height="320"> <img src="doc/images/mca_antenna.png" alt="mca_antenna, routed" height="200">

**Release 1.5** adds the 24-cell derivative `mca_top_c24` beside `mca_top`
1.4. It holds 24 slots in the metrics, rank, sequencer and ring node, and each
profile bank is a 1024x32 SRAM and a 512x32 extension, so the block holds 20
SRAMs. Its top column is 700 um wide instead of 460 um, and the four
partitions are release 1.3's GDS with their second 9.0 ns constraint set,
unchanged, in the same places. Every partition port is met in all four
instances in flat timing across both levels. No logic of the RTL changed for
24 slots (a project define names the module and its slot count), so
`mca_top`'s netlist and GDS stay 1.4's, and `make signoff` now checks both
GDS digests against the released ones. The hand-over margin check
also reads the main reset's way to the status hand-over and back on each top
(runs/release_1_5.rst).

Releases are named by commit, since tags do not travel with the repository.
Each stays buildable from its commit.

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 54a79bd | the design closed at 10 ns |
| 1.0.1 | 877660a | block views, hand-off constraints, spares and decaps |
| 1.1 | 9d763ae | the `shared_pilots` flag of record word 0, in metal only |
| 1.2 | 727632f | the power re-spin at 10 ns, rebuilt from the RTL |
| 1.3 | bb620d8 | the 111 MHz grade (9.0 ns), rebuilt from the RTL; the same GDS meets 10.0 ns |
| 1.3.1 | 15ed6d9 | every reset kind in every hand-over step, every mutant survivor answered; 1.3's layout |
| 1.4 | a21baa2 | the status word out of the main reset, in metal only on 1.3.1's top; `rst_n` at least 80 ns |
| 1.5 | c45007c | the 24-cell derivative `mca_top_c24` beside `mca_top` 1.4 |

## Targets and results of `mca_top`

Figures at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says
otherwise, and power at sign-off's power corner (typical, 1.20 V, 25 C) on the
workload case. "Sign-off" is the machine's `signoff` command. Every figure
comes from the `make signoff` run of commit 36f2345 (release 1.4) from a clean
checkout (runs/release_1_4.rst), unless its row names another run. The timing,
clock and layout figures equal those of 1.3.1 and 1.3, whose layout 1.4 keeps
but for its metal-only change. The release 1.5 run of commit 0528ef9 rebuilt
the same GDS (content digest d809be8f...) and gave the same sign-off, flat
and own-check figures (runs/release_1_5.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 9.0 ns, both levels | met | release 1.4 run |
| Same GDS at 10.0 ns, each level and flat | met | partition +1.442 / +0.132 ns (1.3's GDS), top +1.628 / +0.115 ns | sign-off `timing` with `clk` at 10.0 ns, runs/release_1_3.rst (partition), runs/release_1_4.rst (top) |
| Partition GDS in all four places | 1.3's | content digest 622a0aa9..., 1.3's | `make handoff` |
| Top changed in metal only | no cell added, removed, resized or moved | 0, 0, 0, 0; 5 nets rerouted; 2 spares used | sign-off `frozen` against the base build |
| Changed top against 1.4's RTL | equal | equal (equivalence checker, 9 s; sign-off `equiv` 6 of 6) | `equiv-mca_top` |
| Partition power, workload | <= 17.0 mW | 16.12 mW (1.2 at 10 ns: 14.36) | partition sign-off `power`, `goals` |
| Block power, workload, each partition by its own run | <= 80.0 mW | 69.39 mW (1.2: 61.69) | top sign-off `power`, `goals` |
| Energy per processed cell | partition <= 443 nJ, block <= 1,905 nJ | 427 nJ, 1,839 nJ (1.2: 422 and 1,814) | `cell_energy_nj`, sign-off `goals` |
| Partition setup / hold slack, every mode and corner | >= 0 | +0.442 / +0.132 ns | partition sign-off |
| Top setup / hold slack, every mode and corner (partitions by their Liberty views) | >= 0 | +0.628 / +0.115 ns | top sign-off |
| Flat setup / hold across both levels, func and scan_shift, extracted | >= 0 | +0.121 ns (slow) / +0.128 ns (fast) | `check-flat` |
| Partition ports in all four instances, second 9.0 ns budget | >= 0 | every port met, worst +1.067 ns (`rst_n`) | `check-flat`, runs/grade_budgets.rst |
| Insertion window, block pin to every sink of `clk`, slow | 4.3 to 5.1 ns, 0.15 ns inside each end | 4.486 to 4.931 ns, margins 0.186 and 0.169 ns (fast 1.788 to 2.074) | `check-flat` |
| Partition clock port to its sinks | <= 2.7 ns | 0.964 ns | `check-flat` |
| Top branches, slow | within 0.03 ns of one value | 3.907 to 3.930 ns | `check-flat` |
| Skew over every sink of `clk` | <= 0.8 ns | 0.445 ns | `check-flat` |
| West and east edges against neighbours at 5.1 ns (slow) and 2.05 ns (fast) | >= 0 | setup +0.351, hold +0.469 ns | `check-flat` |
| Throughput | <= 2,700 cycles a cell | 2,669 | bench `workload` |
| Cancellation depth, flat and two-path | <= -40 dB | -26.0 and -27.2 dB, **missed** | model, Signal processing |
| Weak cell of the review symbol | sinr_q8 >= 576 | 234, **missed** | `check-weak-bound` |
| Partition cells (synthesis) | planned 16,000 | 14,436 logic cells | partition sign-off `size` |
| Top cells (synthesis, NUM_CELLS 12) | planned 20,000 | 19,686 logic cells | top sign-off `size` |
| Cells of both levels | about 77,000 | 77,430 | top sign-off `levels` |
| Partition outline | <= 1,905,000 um2, aspect 1.25 to 1.35 | 1,904,521 um2, 1.294 | partition sign-off `goals` |
| Top outline | <= 10,480,000 um2 | 10,478,214 um2 | top sign-off `goals` |
| Static IR drop | partition 2.0%, top 1.0% | 0.047%, 0.070% | sign-off `ir` |
| DRC, LVS | no marker | 0 and clean at both levels | sign-off `drc`, `lvs` |
| DRC of the top with the kit's extra rules | no marker | 0 (862 rules, 1,338 s) | `make drc-extra-mca_top`, runs/release_1_4.rst |
| Scan shift | every chain | 11 chains pass at 40 ns | `check-scan` |
| Coverage, lines / branches | 90% | top 98.2% / 96.6%, partition 100% / 99.7% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | top 90% and 95%, partition 93% and 75%; every survivor proved by our own proofs | sign-off `mutants`, `check-mutant-proofs` |
| Each reset kind in every step of both hand-overs, 9.0 and 10.0 ns, `rst_n` at 80 ns | every step | 14 of 14 and 11 of 11 for `rst_n`, `ring_rst_n` and both, at both periods | `check-handover-resets` |
| Status word held and taken across main resets | no change in a window, no word lost | 0 in every run; 1.3.1's RTL and 4-cycle resets caught | assertions `status_word_held`, `status_word_taken`, their fault targets |
| Each hand-over's answer within one `ring_clk` cycle in the layout | margin >= 0 | worst 7.829 ns (status, slow, 10.0 ns); 10.829 ns at 9.0 ns | `check-handover-margin` |
| Status hand-over after an 80 ns main reset, reset and acknowledge paths in the layout | margin >= 0 | worst 10.263 ns (slow, 9.0 ns) | `check-handover-margin`, release 1.5 run |
| No control or status signal unknown after reset | 0 unknown | 0 of 11,976 and of 11,912 | `check-reset-state` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Block timed by its own views against the flat run | within 0.2 ns | within 0.180 ns at every edge, at 9.0 and 10.0 ns | `check-block-views`, `check-slower-grade` |
| Hand-off SDCs against the flow's | the same worst slack | 17 of 17 rows equal | `check-handoff-sdc` |

## Targets and results of `mca_top_c24`

The same conventions. Every figure comes from the `make signoff` run of
commit 0528ef9 (release 1.5) from a clean checkout (runs/release_1_5.rst),
unless its row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 9.0 ns | met | release 1.5 run |
| Same GDS at 10.0 ns | met | top +1.589 / +0.072 ns; flat 223 passed | sign-off `timing` with `clk` at 10.0 ns, `check-slower-grade` |
| Partition GDS and constraint set in all four places | release 1.3's, unchanged | content digest 622a0aa9..., second 9.0 ns set | `check-gds-digest`, `check-flat` |
| Top setup / hold slack, every mode and corner (partitions by their Liberty views) | >= 0 | +0.589 / +0.072 ns | top sign-off |
| Flat setup / hold across both levels, func and scan_shift, extracted | >= 0 | +0.108 ns (slow) / +0.122 ns (fast) | `check-flat` |
| Partition ports in all four instances, second 9.0 ns set | >= 0 | every port met, worst +1.217 ns (`u_ant2` `scan_out[0]`); `rst_n` of `u_ant0` +1.360 ns | `check-flat` |
| Insertion window, block pin to every sink of `clk`, slow | 4.3 to 5.1 ns, 0.15 ns inside each end | 4.494 to 4.876 ns, margins 0.194 and 0.224 ns (fast 1.857 to 2.068) | `check-flat` |
| Partition clock port to its sinks | <= 2.7 ns | 0.964 ns | `check-flat` |
| Top branches, slow | within 0.03 ns of one value | 3.900 to 3.912 ns | `check-flat` |
| Skew over every sink of `clk` | <= 0.8 ns | 0.382 ns (fast 0.212) | `check-flat` |
| Clock slew at every clock pin | the SDC's limit | met | sign-off `electrical`, `check-clock-slew` |
| West and east edges against neighbours at 5.1 ns (slow) and 2.05 ns (fast) | >= 0 | setup +0.328, hold +0.472 ns (east) | `check-flat` |
| Throughput on symbols of 24 cells | <= 2,700 cycles a cell, >= 24 cells a symbol | 2,672 cycles, 24 cells | bench `workload`, sign-off `goals` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Each hand-over's answer within one `ring_clk` cycle | margin >= 0 | worst 7.755 ns (configuration, slow, 10.0 ns) | `check-handover-margin` |
| Status hand-over after an 80 ns main reset | margin >= 0 | worst 11.068 ns (slow, 9.0 ns); `mca_top` 10.263 ns | `check-handover-margin` |
| Block power, workload of 2 symbols of 24 cells, each partition by its own run | <= 80.0 mW | 69.91 mW (`mca_top`: 69.39) | top sign-off `power`, `goals` |
| Energy per processed cell | <= 1,905 nJ | 1,775 nJ (`mca_top`: 1,839) | `cell_energy_nj`, sign-off `goals` |
| Die | <= 11,750,000 um2 | 11,670,275 um2 (2,349.6 x 4,966.92 um) | sign-off `goals` |
| Top cells (synthesis, NUM_CELLS 24) | planned 27,500 | 26,993 logic cells | trial synthesis, sign-off `size` |
| Cells of both levels | about 85,000 | 84,737 | top sign-off `levels` |
| Static IR drop in the top | <= 1.0% | 0.075% | sign-off `ir` |
| TopMetal2 straps running side by side | >= 5 um apart | least gap 9.00 um, 0 violations over 198 straps | `check-tm2`, floorplan check |
| Spare cells and decap | islands in the column, decap in free rows | 12 islands, 336 spares, none used; 6.33 nF of decap in the top's rows (14.01 nF over the block) | floorplan check, `make decap-capacitance CHECK_TOP=mca_top_c24` on the release build |
| DRC, LVS | no marker | 0 and clean | sign-off `drc`, `lvs` |
| DRC with the kit's extra rules | no marker | 0 (862 rules, 1,919 s) | `make drc-extra-mca_top_c24`, runs/release_1_5.rst |
| Scan shift | every chain | 11 chains pass at 40 ns (chains 8 to 10: 4,544, 4,112 and 578 flops) | `check-scan` |
| Coverage, lines / branches | 90% | 98.3% / 96.8% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | 90% and 95%; survivors 3, 20, 28 and 95 proved on the derivative by our own proofs | sign-off `mutants`, `check-mutant-proofs-mca_top_c24` |
| Each reset kind in every step of both hand-overs, 9.0 and 10.0 ns | every step | 14 of 14 and 11 of 11 for each kind at both periods | `check-handover-resets` |
| No control or status signal unknown after reset | 0 unknown | 0 of 11,976 and of 11,912 | `check-reset-state` |
| Block timed by its own views against the flat run | within 0.2 ns | within 0.179 ns at every edge | `check-block-views`, `check-slower-grade` |

## Power

Sign-off's power groups and our breakdown by unit (`make power-breakdown`,
Own checks) of releases 1.1, 1.2 (both at 10 ns) and 1.3 (9.0 ns), and
sign-off's groups of the derivative in release 1.5, in mW at the typical
corner on each workload case (runs/release_1_3.rst, runs/power_1_3.rst and
runs/release_1_5.rst have every row):

| Level and group | 1.1 | 1.2 | 1.3 | `mca_top_c24` |
|---|---|---|---|---|
| Partition, sequential | 8.33 | 4.16 | 4.81 | 4.81 |
| Partition, clock tree and gates | 3.19 | 2.31 | 2.65 | 2.65 |
| Partition, macros (transform banks, symbol buffers) | 6.18 | 5.61 | 6.22 | 6.22 |
| Partition, combinational | 2.43 | 2.27 | 2.44 | 2.44 |
| **Partition** | **20.13** | **14.36** | **16.12** | **16.12** |
| Top's own cells, sequential | 7.83 | 1.14 | 1.25 | 1.48 |
| Top's own cells, clock tree and gates | 4.95 | 2.07 | 2.43 | 2.70 |
| Top's own cells, profile SRAMs and combinational | 0.98 | 1.05 | 1.23 | 1.25 |
| **Block** (four partitions and the top's own cells) | **94.26** | **61.69** | **69.39** | **69.91** |

The derivative's partitions count with their own run on the 12-cell
workload, as sign-off takes a hardened block's power, so only the top's share
is measured on 24-cell symbols. With twice the window and rank registers
behind their clock gates, the top's own cells draw 5.43 mW against 4.91 mW.

Power follows the clock: at 9.0 ns the partition's groups draw 7 to 16% more
than 1.2's at 10 ns (the clock alone gives 11%), and
the energy per processed cell rose by 1.2% in the partition (422 to 427 nJ)
and 1.4% for the block (1,814 to 1,839 nJ), for the new registers and the
cells that repair added at the faster clock.

## Status

All three levels are signed off at 9.0 ns: the `make signoff` run of commit
0528ef9 from a clean checkout ends SIGNOFF PASS on `mca_antenna` (29 checks),
`mca_top` (31) and `mca_top_c24` (30), the power, energy, throughput and
outline goals included, with release 1.3's partition GDS in all four places of
both tops and `mca_top`'s GDS 1.4's, and every own check passes but
`check-weak-bound` on either top (runs/release_1_5.rst). `make release`
passes the release bars on all three levels (30, 32 and 31 checks), and
`make handoff` writes 136 files.

What changed in 1.5:

- RTL: under the project define `MCA_TOP_C24`, `rtl/mca_top.sv` is the module
  `mca_top_c24` with 24 slots. No other line of the RTL changed, and the
  12-cell netlist is byte for byte 1.4's. The base build of `mca_top` reads
  every 1.3.1 top source from `rtl/base`.
- Layout: one template in `flow/mca_top/rules.mk` builds both tops through the
  same scripts, and the derivative reads `flow/mca_top_c24/settings.tcl`
  after `mca_top`'s: a 700 um column, each extension's read registers held
  between it and its bank, 60 um apart, and the main reset synchronizer at
  mid-height (runs/top_c24_backend.rst). The GDS merge gives the 512x32's
  subcells that share a name with the 1024x32's a suffix of their macro's
  name. A stage is now redone when its inputs' content changes, not their
  date. `mca_top` rebuilt through the changed flow gives 1.4's DEF and GDS.
- Specification and notes: the plan's section Derivative: 24 tracked cells,
  corrected after its review (Design review, section Review of the 24-cell
  derivative plan, D1 to D17); the interface notes' section 24-cell
  derivative; the integration notes' section 24-cell derivative.
- Tests: the testbench builds both tops and the derivative's twelve runs read
  their own 24-cell cases (`model/make_cases.py --cells 24`), among them a full
  list with strongest-first cancellation and the profile words of both banks
  across each bank's 1024x32 and 512x32; `check-symbol-cells-fault`; the
  model tests check the derivative's cases; the own mutant proofs run on the
  derivative's elaboration. `make checks CHECK_TOP=mca_top_c24` runs every own
  check that reads a top on the derivative.
- `check-gds-digest` holds both released GDS digests, and
  `check-handover-margin` also reads the main reset's way to the status
  request synchronizer and its release (worst 10.263 ns on `mca_top`,
  11.068 ns on the derivative, slow, 9.0 ns).

Earlier releases are described in their records: runs/release_1_4.rst (the
status word out of the main reset, in metal only; `rst_n` at least 80 ns),
runs/release_1_3_1.rst (every reset kind in every hand-over step, every
mutant survivor answered), runs/release_1_3.rst (the 111 MHz grade and the
partition's rebudget), and those before.

What is open:

- Cancellation. A strong cell's own cancellation leaves -26.0 dB (flat) and
  -27.2 dB (two-path) against a target of -40 dB, and a cell 20 dB weaker of
  the same shift reads sinr_q8 234 against a bound of 576
  (Signal processing, section Cancellation; signoff/pending, `weak_bound`).
  `make check-weak-bound` fails on it on both tops, and two model tests stand
  as strict expected failures.
- The derivative's partitions count in its power and energy with their own
  run on the 12-cell workload, as sign-off takes a hardened block's power.
- The tightest flat figures are `res_data` against the flat run's mean edge
  (+0.121 ns on `mca_top`, +0.108 ns on the derivative) and the east edge
  against the neighbours (+0.351 and +0.328 ns), set by the hold cells behind
  the output registers and on `res_ready`. No flow change was made for them.
- The derivative's symbol of 24 cells takes about 0.58 ms at 9.0 ns, longer
  than an LTE slot, so it measures about one reference symbol in two or three
  (interface notes, section Symbol time). Its profile banks hold 3,072 words,
  while the credit rule leaves at most one profile waiting in each bank, so
  most of the 512x32 extensions' words hold old profiles.
- Mutant proofs: two steps are argued and not proved (partition 0: a bank
  returns the word last written; partition 110: the stray load's writes are
  redone before use), and every proof takes an SRAM, the 512x32 included, to
  return data that depends on address and contents alone.
- Resets in the hand-overs: the sweep does not reset again while a cut
  hand-over recovers, meets each place at one phase and uses resets of the
  minimum length only, and its reads of `SYMBOLS` after a main reset cannot
  tell the old count from the fresh one. The slowed-reset fault case of the
  hand-over margin is sized to `mca_top`'s recovery slack and runs on it alone.
- Release 1.4 keeps a reset buffer (`load_slew5883`) of `mca_top` that drives
  no load, and test patterns made for 1.3.1 that pulse `rst_n` in test mode
  must be made again (Design review, S6, S8).
- Not run: density at either level (fill and density are the chip's), a flat
  DRC of partitions and top in one deck, and a dynamic IR analysis. The extra
  DRC rules are not part of `make signoff`.
- The sign-off command's rtl check reads a one-bit unpacked array in reverse
  element order. The design holds no such register array, and no own check
  guards against a new one.

`signoff/pending` lists each open item with its figure and cause. runs/
holds the table of runs (runs/runs.csv, runs/signoff.csv) and a record of each
run that decided something, failed ones too.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst), OpenROAD for pictures,
KLayout with its Python module for the GDS, Verilator, Yosys with ABC,
SymbiYosys with Yices and Z3 for the mutant proofs, and Python 3.11 or later with numpy
and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform
from `$FLOW_HOME`.

- `make test` runs the landing checks, as CI does: the model's self-checks,
  `mca_top`'s bench, mutants and coverage under sign-off, the partition's flow
  through global placement with its equivalence proof, the early sign-off of
  both levels, the floorplan check and the quick own checks, then the
  derivative's bench, synthesis, early sign-off and quick own checks through
  placement. The derivative's coverage and mutants (about 25 minutes) run
  with `make signoff`, outside CI. It ends with a line `N passed, N failed`.
- `make signoff` rebuilds the three levels from a clean checkout to GDS, runs
  the sign-off command on the partition and then on each top, and then each
  top's own checks on the routed netlists (flat timing, the block timed by its own
  views, hand-off constraints, scan shift, reset state, mask loop, weak-cell
  bound, TopMetal2 spacing, clock slew, mutant proofs, SRAM clock pins, the
  period's places, the resets in the hand-overs, the hand-over margin and the
  top's equivalence with its RTL, each with its fault target;
  `make checks CHECK_TOP=mca_top_c24` runs the derivative's). `mca_top`'s final
  layout is the metal-only change of a base build of 1.3.1's top
  (`make base-mca_top`, `make spare-eco-mca_top`).
  `make signoff SIGNOFF_ARGS=--record` also writes the figures to
  runs/signoff.csv.
- `make release` applies the release bars to the three levels, after
  `make signoff`, in build/release.
- `make handoff` copies every hand-off view from the databases that the
  sign-off run judged into build/handoff, with a digest of each file
  (the integration notes list them). Its SDCs name the reference register of
  every port budget as resolved in the final databases, so they stand alone
  (`make handoff-sdc` writes only these). A second set, written with `clk`
  at the slower grade's 10.0 ns, is placed in constraints/grade_10p0, and the
  block's views are checked against the flat run at both periods. The
  derivative's views stand in build/handoff/mca_top_c24.
- `make power-breakdown` splits a sign-off run's power by unit, SRAM port and
  clock tree, and `make power-compare` sets two breakdowns side by side.
- `make grade-timing GRADE_PERIOD_NS=10.0` times a build's routed databases with
  `clk` at another period and sorts the failing endpoints by class, and
  `make drc-extra-mca_top` (`make drc-extra-mca_top_c24`) runs sign-off's `drc` on a top with the kit's
  extra rules, after `make signoff`.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking, the derived
  sizes and budgets, and the rebudget
- doc/interface.rst: ports, registers, results and protocols
- doc/verification.rst, doc/checks.rst: the testbench and the project's own
  checks
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
