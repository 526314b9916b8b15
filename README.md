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
and the top `mca_top`, which combines the antennas. This build tracks 12 cells
(`NUM_CELLS`).

<img src="doc/images/mca_top.png" alt="mca_top, routed" height="320"> <img src="doc/images/mca_antenna.png" alt="mca_antenna, routed" height="200">

**Release 1.4** keeps the status word of the clock hand-over out of the main
reset, so that a main reset can no longer change bits that the ring side may
still be sampling (review finding H9). The change was made in metal only on
release 1.3.1's routed top: a base build rebuilds 1.3.1's layout byte for byte,
and a scripted stage puts the reset pins of the 14 registers on two spare gates
whose inputs are tied low, with no cell added, removed, resized or moved and 5
nets rerouted (runs/eco_1_4.rst). The equivalence checker proves the changed
netlist equal to 1.4's RTL. The partition's GDS is 1.3's in all four places. A
review of the change found that the specified 4-cycle main reset was too
short for the status hand-over, so the minimum low time of `rst_n` is now
80 ns, two `ring_clk` cycles (Design review, section Status word reset review). A new
own check watches the margin of each hand-over's answer in the layout (H5).
The figures below come from the `make signoff` run of commit 36f2345 from a
clean checkout (runs/release_1_4.rst).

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

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says
otherwise, and power at sign-off's power corner (typical, 1.20 V, 25 C) on the
workload case. "Sign-off" is the machine's `signoff` command. Every figure
comes from the `make signoff` run of commit 36f2345 (release 1.4) from a clean
checkout (runs/release_1_4.rst), unless its row names another run. The timing,
clock and layout figures equal those of 1.3.1 and 1.3, whose layout 1.4 keeps
but for its metal-only change.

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
| Top cells (synthesis, NUM_CELLS 12) | planned 20,000 | 19,549 logic cells | top sign-off `size` |
| Cells of both levels | about 77,000 | 77,293 | top sign-off `levels` |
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
| No control or status signal unknown after reset | 0 unknown | 0 of 11,976 and of 11,912 | `check-reset-state` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Block timed by its own views against the flat run | within 0.2 ns | within 0.180 ns at every edge, at 9.0 and 10.0 ns | `check-block-views`, `check-slower-grade` |
| Hand-off SDCs against the flow's | the same worst slack | 17 of 17 rows equal | `check-handoff-sdc` |

## Power

Sign-off's power groups and our breakdown by unit (`make power-breakdown`,
Own checks) of releases 1.1, 1.2 (both at 10 ns) and 1.3 (9.0 ns), in mW
at the typical corner on the workload case (runs/release_1_3.rst and
runs/power_1_3.rst have every row):

| Level and group | 1.1 | 1.2 | 1.3 |
|---|---|---|---|
| Partition, sequential | 8.33 | 4.16 | 4.81 |
| Partition, clock tree and gates | 3.19 | 2.31 | 2.65 |
| Partition, macros (transform banks, symbol buffers) | 6.18 | 5.61 | 6.22 |
| Partition, combinational | 2.43 | 2.27 | 2.44 |
| **Partition** | **20.13** | **14.36** | **16.12** |
| Top's own cells, sequential | 7.83 | 1.14 | 1.25 |
| Top's own cells, clock tree and gates | 4.95 | 2.07 | 2.43 |
| Top's own cells, profile SRAMs and combinational | 0.98 | 1.05 | 1.23 |
| **Block** (four partitions and the top's own cells) | **94.26** | **61.69** | **69.39** |

Power follows the clock: at 9.0 ns the partition's groups draw 7 to 16% more
than 1.2's at 10 ns (the clock alone gives 11%), and
the energy per processed cell rose by 1.2% in the partition (422 to 427 nJ)
and 1.4% for the block (1,814 to 1,839 nJ), for the new registers and the
cells that repair added at the faster clock.

## Status

Both levels are signed off at 9.0 ns: the `make signoff` run of commit
36f2345 from a clean checkout ends SIGNOFF PASS on `mca_antenna` (29 checks)
and on `mca_top` (31 checks, `frozen` included), the power and energy goals
included, with the same partition GDS in all four places, and every own check
passes but `check-weak-bound` (runs/release_1_4.rst).

What changed in 1.4:

- RTL: the status word of `top_cdc` (`status_events`, `status_symbols`) is a
  register without reset, one statement a line. Nothing else in the logic
  changed, and no cycle figure moved (2,669 cycles a cell, mask loop 6).
- Layout: a base build rebuilds 1.3.1's top byte for byte, and the stage
  `flow/mca_top/spare_eco.tcl` puts the 14 reset pins on two spare gates of
  the top's pool, found by query, and reroutes 5 nets (runs/eco_1_4.rst).
  `make equiv-mca_top` proves the changed netlist equal to the RTL.
- Specification: a status hand-over that a main reset cuts ends with the old,
  whole word or with none, and `SYMBOLS` is reported again. The review of the
  change found that a 4-cycle main reset let the main side start a new status
  hand-over while the ring side still answered the old one, so a word could be
  lost, taken twice or sampled while it changed. The minimum low time of
  `rst_n` is now 80 ns, two `ring_clk` cycles (interface notes, section
  Resets; Design review, section Status word reset review). The notes also
  give the second `APPLIED` that a main reset from configuration step 6 on can
  bring.
- Tests: the assertions `status_word_held` and `status_word_taken` in every
  bench run and in the reset sweep, which holds every main reset for 80 ns;
  fault targets with 1.3.1's RTL, with 4-cycle resets and with a wrong count
  after a reset; the reset-state check requires the ring side's status
  signals known, with either reset released last.
- `check-handover-margin` reads the four crossings of the two hand-overs in
  the final layout at both corners and fails when an answer would miss one
  `ring_clk` cycle at 9.0 or 10.0 ns (review finding H5).

What changed in 1.3.1 (no RTL, constraint or layout change):

- The reset runs of the testbench end with a sweep of their own reset over
  every rising edge of either clock after a commit, from a random start, and
  `check-handover-resets` requires every step of both hand-overs of each
  kind at both periods (Verification, section Reset sweep).
- The sweep found that a main reset in the last two `ring_clk` cycles of a
  configuration hand-over clears the set while `COMMIT` still reads 1. A
  review found that no ring side which sees the reset through a synchronizer
  can do better without changing `COMMIT`'s meaning, so the interface notes
  now give that exception and the host's rule (Design review,
  section Hand-over reset review). The RTL is unchanged.
- `fullscale` has a fourth symbol that reaches the lower clamp of the
  transform, which catches partition mutant 35. Our own proofs cover every
  other survivor of 1.3's draws, with a model of the SRAM ports for the
  mutants that change only read enables (Own checks, section Mutant proofs).
- `make signoff` also times the block by its views at 10.0 ns, and the
  integration notes quote 1.3's own Liberty arcs.

What changed from 1.2 in 1.3 (specification, section Speed grade of 111 MHz):

- The period of `clk` is 9.0 ns in its one definition (`constraints/period.tcl`)
  and both design configurations; the bench keeps its locked 10 ns default,
  and sign-off and every own check pass the period to it.
- RTL: the butterfly's twiddle table is read from `pipe_*[2]` into a register
  beside the control pipeline; the result port holds a skid register behind
  its output register, and a word is handed over whenever the skid register
  is empty; the metrics moments are split over their two states. Assertions
  `twiddle_of_stage3`, `skid_never_overflows`, `port_held_while_stalled` and
  `word_reaches_port` check them in every bench run.
- The partition's port budgets at 9.0 ns: a first budget from the flat port
  paths of the 1.3 netlist, one rebudget from the flat run of the layout
  closed to it, and the second set met in all four instances
  (runs/grade_budgets.rst). Both sets are in constraints/ and
  constraints/first_budget/; the 10 ns sets stay in commit 727632f.
- The hand-off also holds standalone SDCs written at the slower grade's
  10.0 ns from the same databases, and the block views and hand-off SDC checks
  run at both periods.
- Energy goals per processed cell in both sign-off configurations.

What is open:

- Cancellation. A strong cell's own cancellation leaves -26.0 dB (flat) and
  -27.2 dB (two-path) against a target of -40 dB, and a cell 20 dB weaker of
  the same shift reads sinr_q8 234 against a bound of 576
  (Signal processing, section Cancellation; signoff/pending, `weak_bound`).
  `make check-weak-bound` fails on it, and two model tests stand as strict
  expected failures.
- The block's tightest flat figure is `res_data` against the flat run's mean
  edge (+0.121 ns). It failed by 0.222 ns in the layout of the first 9.0 ns
  budget, because the hold cells behind the output registers and a reference
  register inside a partition move from layout to layout. The top's hold
  repair also puts a delay cell on `res_ready`, which sets the east edge's
  margin (+0.351 ns). No flow change was made for either.
- Mutants that no port shows (Verification): the sign-off's draws
  leave 4 survivors in the top and 7 in the partition, all proved by our own
  proofs. Two proofs rest on a step that is argued and not proved: that a
  bank returns the word last written (partition 0), and that the next load
  redoes a stray load's writes before they are read (partition 110).
- Resets in the hand-overs: the sweep does not reset again while a cut
  hand-over recovers, meets each place at one phase and uses resets of the
  minimum length only. Its reads of `SYMBOLS` after a main reset cannot tell
  the old count from the fresh one, since no symbol is processed before the
  sweep (both read 0); the assertions see a lost or changed word, the reads
  do not. Whether an event in flight at a main reset reached `STATUS` is not
  read back. The 80 ns minimum of `rst_n` rests on the RTL's timing and on
  the layout's reset and crossing delays read at the slow corner, not on a
  check that watches them.
- Release 1.4 keeps a reset buffer (`load_slew5883`) that drives no load,
  since a metal-only change removes no cell. In test mode a pulse on `rst_n`
  no longer clears the status word, so test patterns made for 1.3.1 that rely
  on it must be made again (Design review, S6, S8).
- Not run: density at either level (fill and density are the chip's), a flat
  DRC of partitions and top in one deck, a dynamic IR analysis, and a
  differential run of 1.2's RTL beside 1.3's. The extra DRC rules are not
  part of `make signoff`.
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
  the top's bench, mutants and coverage under sign-off, the partition's flow
  through global placement with its equivalence proof, the early sign-off of
  both levels, the floorplan check and the quick own checks. It ends with a
  line `N passed, N failed`.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the
  sign-off command on the partition and then on the top, and then the own
  checks on the routed netlists (flat timing, the block timed by its own
  views, hand-off constraints, scan shift, reset state, mask loop, weak-cell
  bound, TopMetal2 spacing, clock slew, mutant proofs, SRAM clock pins, the
  period's places, the resets in the hand-overs, the hand-over margin and the
  top's equivalence with its RTL, each with its fault target). The top's final
  layout is the metal-only change of a base build of 1.3.1's top
  (`make base-mca_top`, `make spare-eco-mca_top`).
  `make signoff SIGNOFF_ARGS=--record` also writes the figures to
  runs/signoff.csv.
- `make release` applies the release bars to both levels, after
  `make signoff`, in build/release.
- `make handoff` copies every hand-off view from the databases that the
  sign-off run judged into build/handoff, with a digest of each file
  (the integration notes list them). Its SDCs name the reference register of
  every port budget as resolved in the final databases, so they stand alone
  (`make handoff-sdc` writes only these). A second set, written with `clk`
  at the slower grade's 10.0 ns, is placed in constraints/grade_10p0, and the
  block's views are checked against the flat run at both periods.
- `make power-breakdown` splits a sign-off run's power by unit, SRAM port and
  clock tree, and `make power-compare` sets two breakdowns side by side.
- `make grade-timing GRADE_PERIOD_NS=10.0` times a build's routed databases with
  `clk` at another period and sorts the failing endpoints by class, and
  `make drc-extra-mca_top` runs sign-off's `drc` on the top with the kit's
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
