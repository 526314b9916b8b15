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

**Release 1.6** lays out all three levels anew from changed RTL. A
reference symbol's first word that arrives in the cycle of a `SWAP` now goes
into the capture that the swap arms, so neither the symbol being started nor
the next one loses its subcarrier 0, and captures with unequal tags are
compared, flagged and armed again while a symbol is processed, not when it
ends. The partition's Liberty views are timed on its extracted parasitics,
which brings the block's views within 0.04 ns of flat timing at every edge.
The same partition GDS stands in all four places of both tops, with its
second 9.0 ns constraint set unchanged, and every partition port is met in
all four instances in flat timing across both levels (runs/release_1_6.rst).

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
| 1.6 | 358911b | capture at a swap and the tag compare while busy mended; partition views on extraction; all three levels laid out anew |

## Targets and results of `mca_top`

Figures at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says
otherwise, and power at sign-off's power corner (typical, 1.20 V, 25 C) on the
workload case. "Sign-off" is the machine's `signoff` command. Every figure
comes from the `make signoff` run of commit d6706d7 (release 1.6) from a clean
checkout (runs/release_1_6.rst), unless its row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 9.0 ns, both levels | met | release 1.6 run |
| Same GDS at 10.0 ns, each level and flat | met | partition +1.426 / +0.132 ns, top +1.583 / +0.109 ns; flat 223 passed | sign-off `timing` with `clk` at 10.0 ns, `check-slower-grade` |
| Partition GDS in all four places | one GDS | content digest 5ffc12f1... in all four | `check-gds-digest`, `make handoff` |
| Top's final netlist against the RTL | equal | equal (equivalence checker, 11 s; sign-off `equiv`) | `equiv-mca_top` |
| Partition power, workload | <= 17.0 mW | 16.10 mW (1.5: 16.12) | partition sign-off `power`, `goals` |
| Block power, workload, each partition by its own run | <= 80.0 mW | 69.09 mW (1.5: 69.39) | top sign-off `power`, `goals` |
| Energy per processed cell | partition <= 443 nJ, block <= 1,905 nJ | 427 nJ, 1,831 nJ (1.5: 427 and 1,839) | `cell_energy_nj`, sign-off `goals` |
| Partition setup / hold slack, every mode and corner | >= 0 | +0.426 / +0.132 ns | partition sign-off |
| Top setup / hold slack, every mode and corner (partitions by their Liberty views) | >= 0 | +0.583 / +0.109 ns | top sign-off |
| Flat setup / hold across both levels, func and scan_shift, extracted | >= 0 | +0.104 ns (slow) / +0.136 ns (fast) | `check-flat` |
| Partition ports in all four instances, second 9.0 ns budget | >= 0 | every port met, worst +1.137 ns setup (`u_ant0` `rst_n`), +0.194 ns hold (`u_ant0` `mask_valid`) | `check-flat` |
| Insertion window, block pin to every sink of `clk`, slow | 4.3 to 5.1 ns, 0.15 ns inside each end | 4.493 to 4.886 ns, margins 0.193 and 0.214 ns (fast 1.775 to 2.064) | `check-flat` |
| Partition clock port to its sinks | <= 2.7 ns | 0.971 ns | `check-flat` |
| Top branches, slow | within 0.03 ns of one value | 3.891 to 3.915 ns | `check-flat` |
| Skew over every sink of `clk` | <= 0.8 ns | 0.393 ns | `check-flat` |
| West and east edges against neighbours at 5.1 ns (slow) and 2.05 ns (fast) | >= 0 | setup +0.343, hold +0.465 ns (east) | `check-flat` |
| Throughput | <= 2,700 cycles a cell | 2,669 | bench `workload` |
| Cancellation depth, flat and two-path | <= -40 dB | -26.0 and -27.2 dB, **missed** | model, Signal processing |
| Weak cell of the review symbol | sinr_q8 >= 576 | 234, **missed** | `check-weak-bound` |
| Partition cells (synthesis) | planned 16,000 | 14,487 logic cells | partition sign-off `size` |
| Top cells (synthesis, NUM_CELLS 12) | planned 20,000 | 19,639 logic cells | top sign-off `size` |
| Cells of both levels | about 77,000 | 77,587 | top sign-off `levels` |
| Partition outline | <= 1,905,000 um2, aspect 1.25 to 1.35 | 1,904,521 um2, 1.294 | partition sign-off `goals` |
| Top outline | <= 10,480,000 um2 | 10,478,214 um2 | top sign-off `goals` |
| Static IR drop | partition 2.0%, top 1.0% | 0.051%, 0.101% | sign-off `ir` |
| DRC, LVS | no marker | 0 and clean at both levels | sign-off `drc`, `lvs` |
| DRC of the top with the kit's extra rules | no marker | 0 (862 rules, 1,681 s) | `make drc-extra-mca_top` |
| Scan shift | every chain | 11 chains pass at 40 ns | `check-scan` |
| Coverage, lines / branches | 90% | top 98.2% / 96.6%, partition 100% / 99.7% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | top 90% and 95%, partition 93% and 75%; every survivor proved by our own proofs | sign-off `mutants`, `check-mutant-proofs` |
| First word of a reference symbol in the cycle of a `SWAP` | in the capture that the swap arms | every record as the model's, at the five offsets around both `SWAP` cycles and with skewed antennas | bench `captures` (`swap_word`) |
| Unequal tags of captures that complete during a symbol | `TAG_MISMATCH` within 32 `ring_clk` cycles, buffers armed again | 9 cycles; the aligned symbol after them processed next | bench `captures` (`tag_busy`) |
| Each reset kind in every step of both hand-overs, 9.0 and 10.0 ns, `rst_n` at 80 ns | every step | 14 of 14 and 11 of 11 for `rst_n`, `ring_rst_n` and both, at both periods | `check-handover-resets` |
| Status word held and taken across main resets | no change in a window, no word lost | 0 in every run; 1.3.1's RTL and 4-cycle resets caught | assertions `status_word_held`, `status_word_taken`, their fault targets |
| Each hand-over's answer within one `ring_clk` cycle in the layout | margin >= 0 | worst 7.701 ns (configuration, slow, 10.0 ns) | `check-handover-margin` |
| Status hand-over after an 80 ns main reset, reset and acknowledge paths in the layout | margin >= 0 | worst 10.058 ns (slow, 9.0 ns) | `check-handover-margin` |
| No control or status signal unknown after reset | 0 unknown | 0 of 11,976 and of 11,912 | `check-reset-state` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Block timed by its own views against the flat run | within 0.1 ns | within 0.029 ns at every edge, at 9.0 and 10.0 ns | `check-block-views`, `check-slower-grade` |
| Hand-off SDCs against the flow's | the same worst slack | 34 of 34 rows equal | `check-handoff-sdc` |

## Targets and results of `mca_top_c24`

The same conventions. Every figure comes from the `make signoff` run of
commit d6706d7 (release 1.6) from a clean checkout (runs/release_1_6.rst),
unless its row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 9.0 ns | met | release 1.6 run |
| Same GDS at 10.0 ns | met | top +1.557 / +0.062 ns; flat 223 passed | sign-off `timing` with `clk` at 10.0 ns, `check-slower-grade` |
| Partition GDS and constraint set in all four places | `mca_top`'s, unchanged | content digest 5ffc12f1..., second 9.0 ns set | `check-gds-digest`, `check-flat` |
| Top setup / hold slack, every mode and corner (partitions by their Liberty views) | >= 0 | +0.557 / +0.062 ns | top sign-off |
| Flat setup / hold across both levels, func and scan_shift, extracted | >= 0 | +0.104 ns (slow) / +0.004 ns (fast, `res_data[44]` against the mean edge) | `check-flat` |
| Partition ports in all four instances, second 9.0 ns set | >= 0 | every port met, worst +1.165 ns setup (`u_ant2` `ant_ready`), +0.161 ns hold (`ant_iq` of `u_ant0` and `u_ant2`) | `check-flat` |
| Insertion window, block pin to every sink of `clk`, slow | 4.3 to 5.1 ns, 0.15 ns inside each end | 4.510 to 4.882 ns, margins 0.210 and 0.218 ns (fast 1.828 to 2.068) | `check-flat` |
| Partition clock port to its sinks | <= 2.7 ns | 0.971 ns | `check-flat` |
| Top branches, slow | within 0.03 ns of one value | 3.907 to 3.911 ns | `check-flat` |
| Skew over every sink of `clk` | <= 0.8 ns | 0.372 ns (fast 0.240) | `check-flat` |
| Clock slew at every clock pin | the SDC's limit | met | sign-off `electrical`, `check-clock-slew` |
| West and east edges against neighbours at 5.1 ns (slow) and 2.05 ns (fast) | >= 0 | setup +0.245, hold +0.331 ns (east) | `check-flat` |
| Throughput on symbols of 24 cells | <= 2,700 cycles a cell, >= 24 cells a symbol | 2,672 cycles, 24 cells | bench `workload`, sign-off `goals` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Each hand-over's answer within one `ring_clk` cycle | margin >= 0 | worst 7.727 ns (configuration, slow, 10.0 ns) | `check-handover-margin` |
| Status hand-over after an 80 ns main reset | margin >= 0 | worst 11.016 ns (slow, 9.0 ns); `mca_top` 10.058 ns | `check-handover-margin` |
| Block power, workload of 2 symbols of 24 cells, each partition by its own run | <= 80.0 mW | 69.75 mW (`mca_top`: 69.09) | top sign-off `power`, `goals` |
| Energy per processed cell | <= 1,905 nJ | 1,770 nJ (`mca_top`: 1,831) | `cell_energy_nj`, sign-off `goals` |
| Die | <= 11,750,000 um2 | 11,670,275 um2 (2,349.6 x 4,966.92 um) | sign-off `goals` |
| Top cells (synthesis, NUM_CELLS 24) | planned 27,500 | 26,893 logic cells | sign-off `size` |
| Cells of both levels | about 85,000 | 84,841 | top sign-off `levels` |
| Static IR drop in the top | <= 1.0% | 0.088% | sign-off `ir` |
| TopMetal2 straps running side by side | >= 5 um apart | least gap 9.00 um, 0 violations over 198 straps | `check-tm2`, floorplan check |
| Spare cells and decap | islands in the column, decap in free rows | 12 islands, 336 spares, none used; 6.33 nF of decap in the top's rows (13.97 nF over the block) | floorplan check, `make decap-capacitance CHECK_TOP=mca_top_c24` on the release build |
| DRC, LVS | no marker | 0 and clean | sign-off `drc`, `lvs` |
| DRC with the kit's extra rules | no marker | 0 (862 rules, 2,358 s) | `make drc-extra-mca_top_c24` |
| Scan shift | every chain | 11 chains pass at 40 ns | `check-scan` |
| Coverage, lines / branches | 90% | 98.3% / 96.8% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | 90% and 95%; survivors 3, 20, 29 and 95 proved on the derivative by our own proofs | sign-off `mutants`, `check-mutant-proofs-mca_top_c24` |
| First word at a `SWAP`, unequal tags during a symbol | as for `mca_top` | as for `mca_top`, on 24-slot cases | bench `captures` |
| Each reset kind in every step of both hand-overs, 9.0 and 10.0 ns | every step | 14 of 14 and 11 of 11 for each kind at both periods | `check-handover-resets` |
| No control or status signal unknown after reset | 0 unknown | 0 of 11,976 and of 11,912 | `check-reset-state` |
| Block timed by its own views against the flat run | within 0.1 ns | within 0.039 ns at every edge | `check-block-views`, `check-slower-grade` |

## Power

Sign-off's power groups of releases 1.1, 1.2 (both at 10 ns), 1.3 and 1.6
(9.0 ns), the derivative's in release 1.6 beside them, in mW at the typical
corner on each workload case (runs/release_1_3.rst, runs/power_1_3.rst and
runs/release_1_6.rst have every row):

| Level and group | 1.1 | 1.2 | 1.3 | 1.6 | `mca_top_c24` 1.6 |
|---|---|---|---|---|---|
| Partition, sequential | 8.33 | 4.16 | 4.81 | 4.78 | 4.78 |
| Partition, clock tree and gates | 3.19 | 2.31 | 2.65 | 2.61 | 2.61 |
| Partition, macros (transform banks, symbol buffers) | 6.18 | 5.61 | 6.22 | 6.22 | 6.22 |
| Partition, combinational | 2.43 | 2.27 | 2.44 | 2.49 | 2.49 |
| **Partition** | **20.13** | **14.36** | **16.12** | **16.10** | **16.10** |
| Top's own cells, sequential | 7.83 | 1.14 | 1.25 | 1.25 | 1.48 |
| Top's own cells, clock tree and gates | 4.95 | 2.07 | 2.43 | 2.37 | 2.65 |
| Top's own cells, profile SRAMs and combinational | 0.98 | 1.05 | 1.23 | 1.08 | 1.23 |
| **Block** (four partitions and the top's own cells) | **94.26** | **61.69** | **69.39** | **69.09** | **69.75** |

The derivative's partitions count with their own run on the 12-cell
workload, as sign-off takes a hardened block's power, so only the top's share
is measured on 24-cell symbols. With twice the window and rank registers
behind their clock gates, the top's own cells draw 5.36 mW against 4.70 mW.

Power follows the clock: at 9.0 ns the partition's groups draw 7 to 16% more
than 1.2's at 10 ns (the clock alone gives 11%), and the energy per processed
cell rose by 1.2% in the partition (422 to 427 nJ) and by 0.9% for the block
(1,814 to 1,831 nJ in 1.6), for the new registers and the cells that repair
added at the faster clock.

## Status

All three levels are signed off at 9.0 ns: the `make signoff` run of commit
d6706d7 from a clean checkout ends SIGNOFF PASS on `mca_antenna` (29 checks),
`mca_top` (30) and `mca_top_c24` (30), the power, energy, throughput and
outline goals included, with one partition GDS in all four places of both
tops, and every own check passes but `check-weak-bound` on either top
(runs/release_1_6.rst). The release bars pass on all three levels (30, 31
and 31 checks), and `make handoff` writes 136 files.

What changed in 1.6:

- RTL: `ant_symbol_buffer` routes the capture write of a `SWAP` cycle to the
  buffer that the swap arms, and `top_sequencer` compares completed captures
  while a symbol is processed and arms the buffers again on unequal tags.
- Testbench: the runs `swap_word` and `tag_busy`, played together as
  `captures` in the sign-off's lists of both tops. Both fail on the RTL of
  1.5 and pass on 1.6 (Verification, sections Capture at a swap and Tag
  mismatch during a symbol).
- Flow: the partition's abstract is timed on the routed partition's extracted
  parasitics of each corner, and the block-view check's tolerance is 0.1 ns
  (Own checks, section Block views). `mca_top` is laid out from its RTL by the
  same stages as the derivative; the base build and the metal-only stage of
  1.4 (`rtl/base`, `flow/mca_top/spare_eco.tcl` and their rules) run at
  commit c45007c and stay in the tree outside the build, where only
  `check-status-hold-fault` still reads 1.3.1's `top_cdc`. The route stage
  routes the nets of its last violations again, first, and the derivative
  holds its result registers by the result pins (runs/release_1_6.rst).
- Own checks: `equiv-mca_top` proves the final netlist against its own
  synthesis, and its fault input is a copy with one gate swapped;
  `check-gds-digest` holds the 1.6 digests of all three levels; the
  slowed-reset bad input of the hand-over margin is resized to the new
  layout's recovery slack.
- Interface and signal notes: the ring domain's release, `CTRL`'s other bits,
  skew between the streams, the tag compare during a symbol, re-arming after
  capture resumes, the latency of `SYMBOLS`, and the pilot magnitudes of the
  SINR tables.

Earlier releases are described in their records: runs/release_1_5.rst (the
24-cell derivative), runs/release_1_4.rst (the status word out of the main
reset, in metal only; `rst_n` at least 80 ns), runs/release_1_3_1.rst (every
reset kind in every hand-over step, every mutant survivor answered),
runs/release_1_3.rst (the 111 MHz grade and the partition's rebudget), and
those before.

What is open:

- Cancellation. A strong cell's own cancellation leaves -26.0 dB (flat) and
  -27.2 dB (two-path) against a target of -40 dB, and a cell 20 dB weaker of
  the same shift reads sinr_q8 234 against a bound of 576
  (Signal processing, section Cancellation; signoff/pending, `weak_bound`).
  `make check-weak-bound` fails on it on both tops, and two model tests stand
  as strict expected failures.
- The derivative's partitions count in its power and energy with their own
  run on the 12-cell workload, as sign-off takes a hardened block's power.
- The tightest flat figures are the result port against the flat run's mean
  edge: hold of `res_data` on the derivative at +0.004 ns (fast) and setup of
  `res_data` on `mca_top` at +0.104 ns (slow). The top's own timing counts its
  output budgets from the mean over its own registers, and the flat run from
  the mean over every register of both levels, which lies 0.4 to 0.5 ns
  earlier at the slow corner in these layouts, so the top's repair does not
  see these margins.
  The east edge against the neighbours keeps +0.245 ns (derivative) and
  +0.343 ns (`mca_top`).
- The derivative's symbol of 24 cells takes about 0.58 ms at 9.0 ns, longer
  than an LTE slot, so it measures about one reference symbol in two or three
  (interface notes, section Symbol time). Its profile banks hold 3,072 words,
  while the credit rule leaves at most one profile waiting in each bank, so
  most of the 512x32 extensions' words hold old profiles.
- Mutant proofs: two steps are argued and not proved (partition 0: a bank
  returns the word last written; partition 110: the stray load's writes are
  redone before use), and every proof takes an SRAM, the 512x32 included, to
  return data that depends on address and contents alone. The partition's own
  bench list does not run `captures`, so the partition's mutants never meet a
  word at a `SWAP`.
- Resets in the hand-overs: the sweep does not reset again while a cut
  hand-over recovers, meets each place at one phase and uses resets of the
  minimum length only, and its reads of `SYMBOLS` after a main reset cannot
  tell the old count from the fresh one. The slowed-reset fault case of the
  hand-over margin is sized to `mca_top`'s recovery slack (+0.276 ns) and
  runs on it alone; on the derivative it would break the recovery bound.
- Test patterns made for 1.3.1 that pulse `rst_n` in test mode must be made
  again (Design review, S6), and the new layouts need new test patterns in
  any case.
- Not run: density at either level (fill and density are the chip's), a flat
  DRC of partitions and top in one deck, and a dynamic IR analysis. The extra
  DRC rules are not part of `make signoff`.
- The sign-off command's rtl check reads a one-bit unpacked array in reverse
  element order. The design holds no such register array, and no own check
  guards against a new one.
- CI takes 52 min alone (commit ca45880) and 60 min beside a sign-off run
  (commit d6706d7), above
  the aim of about 45 min.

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
  `make checks CHECK_TOP=mca_top_c24` runs the derivative's).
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
