# Otemanu-MCA

Otemanu-MCA is the multi-cell LTE analyzer of a four-antenna drive-test
scanner, in IHP SG13G2 at 100 MHz. It captures one reference symbol of a
20 MHz carrier per antenna, estimates each listed cell's channel from its 200
port-0 pilots, transforms the estimate to a 256-tap delay profile, keeps the
taps above the noise floor, and reports RSRP, SINR, mean delay and RMS delay
spread for each cell. Cells are processed strongest first, and each cell's
estimate is cancelled from the grid before the next cell is read.

The block is built as two levels: the antenna partition `mca_antenna`,
hardened once and placed four times (`u_ant0` to `u_ant3`) with the same GDS,
and the top `mca_top`, which combines the antennas. This build tracks 12 cells
(`NUM_CELLS`).

<img src="doc/images/mca_top.png" alt="mca_top, routed" height="320"> <img src="doc/images/mca_antenna.png" alt="mca_antenna, routed" height="200">

**Release 1.2** is commit 727632f (tag `v1.2`): power recovery on the
locked workload, rebuilt from the RTL with a fresh spare pool. Both levels
carry clock gates on every register group that holds in most cycles (29 in the
partition's RTL, copied to 290 cells at the leaves of its tree, and 21 in the
top), the partition leaves out transform-bank accesses whose data no consumer
reads and holds its shared datapaths still outside their valid cycles, and the
clock trees fill their leaves and lay the top's padding chains compactly. The
partition draws 14.36 mW against 20.13 mW in 1.1 (goal 17.0), and the block
61.69 mW against 94.26 mW (goal 80.0). Its `make signoff` run from a clean
checkout ends SIGNOFF PASS on both levels with the power goals in, and every
own check passes but `check-weak-bound` (runs/release_1_2.rst).

**Since release 1.2** no design file has changed: RTL, constraint values,
floorplan and flow settings are 1.2's, and every figure below is still 1.2's,
from commit 727632f. What landed prepares the 9.0 ns speed grade. The period of
`clk` has one definition (`constraints/period.tcl`), which the SDCs, synthesis,
the layout flow, sign-off and the own checks read, and `make check-period`
holds the design configurations and the bench's default to it. The bench keeps
`ring_clk` at its own 40.0134 ns whatever `+period_ns` says, and
`make check-handover-resets` shows where its resets land in the clock-crossing
hand-overs at 10 and 9.0 ns. The top's 1.2 GDS met the kit's extra DRC rules
with no marker (runs/top_extra_drc.rst). Release 1.2's layout timed at 9.0 ns
misses setup by 0.213 ns in the partition, 0.175 ns in the top and 0.333 ns
flat, and runs/grade_baseline.rst gives each failing class with its worst path
and what it needs. A `make signoff` of 9c523d0 from a clean checkout, with all
of this but the documents, rebuilt 1.2's netlists, DEFs, parasitics and views
byte for byte and its GDS to the same content (only the dates differ), and
ended SIGNOFF PASS on both levels with every figure 1.2's
(runs/period_rebuild.rst).

Release 1.1 (commit 9d763ae, tag `v1.1`) added the `shared_pilots` flag of
record word 0 in metal only, release 1.0.1 (commit 877660a, tag `v1.0.1`) the
block's views, hand-off constraints, spares and decaps, and release 1.0
(commit 54a79bd, tag `v1.0`) closed the design. Each stays buildable from its
tag; the metal-only stage of 1.1 and its frozen check live in tag `v1.1`.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says
otherwise, and power at sign-off's power corner (typical, 1.20 V, 25 C) on the
workload case. "Sign-off" is the machine's `signoff` command. Every figure
comes from the `make signoff` run of commit 727632f from a clean checkout
(runs/release_1_2.rst) unless its row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 10 ns, both levels | met | release 1.2 run |
| Partition power, workload | <= 17.0 mW | 14.36 mW (1.1: 20.13) | partition sign-off `power`, `goals` |
| Block power, workload, each partition by its own run | <= 80.0 mW | 61.69 mW (1.1: 94.26) | top sign-off `power`, `goals` |
| Energy per processed cell | | partition 422 nJ, block 1,814 nJ (1.1: 592 and 2,772) | `cell_energy_nj` |
| Partition setup / hold slack, every mode and corner | >= 0 | +0.787 / +0.128 ns | partition sign-off |
| Top setup / hold slack, every mode and corner (partitions by their Liberty views) | >= 0 | +0.825 / +0.114 ns | top sign-off |
| Flat setup / hold across both levels, func and scan_shift, extracted | >= 0 | +0.667 ns (slow) / +0.055 ns (fast) | `check-flat` |
| Partition ports in all four instances, second budget | >= 0 | every port met | `check-flat` |
| Insertion window, block pin to every sink of `clk`, slow | 4.3 to 5.1 ns, 0.15 ns inside each end | 4.610 to 4.912 ns, margins 0.310 and 0.188 ns (fast 1.782 to 2.066) | `check-flat` |
| Partition clock port to its sinks | <= 2.7 ns | 0.995 ns | `check-flat` |
| Top branches, slow | within 0.03 ns of 3.9 ns | 3.906 to 3.917 ns | `check-flat` |
| Skew over every sink of `clk` | <= 0.8 ns | 0.302 ns | `check-flat` |
| West and east edges against neighbours at 5.1 ns (slow) and 2.05 ns (fast) | >= 0 | setup +0.517, hold +0.470 ns | `check-flat` |
| Throughput | <= 2,700 cycles a cell | 2,669 | bench `workload` |
| Cancellation depth, flat and two-path | <= -40 dB | -26.0 and -27.2 dB, **missed** | model, doc/signal.rst |
| Weak cell of the review symbol | sinr_q8 >= 576 | 234, **missed** | `check-weak-bound` |
| Partition cells (synthesis) | planned 16,000 | 14,547 logic cells | partition sign-off `size` |
| Top cells (synthesis, NUM_CELLS 12) | planned 20,000 | 19,361 logic cells | top sign-off `size` |
| Cells of both levels | about 77,000 | 77,549 | top sign-off `levels` |
| Partition outline | <= 1,905,000 um2, aspect 1.25 to 1.35 | 1,904,521 um2, 1.294 | partition sign-off `goals` |
| Top outline | <= 10,480,000 um2 | 10,478,214 um2 | top sign-off `goals` |
| Partition utilization at the floorplan | 52% | 52.2% | `make check-floorplan` |
| Static IR drop | partition 2.0%, top 1.0% | 0.055%, 0.051% | sign-off `ir` |
| DRC, LVS | no marker | 0 and clean at both levels | sign-off `drc`, `lvs` |
| DRC of the top with the kit's extra rules | no marker | 0 (862 rules) | sign-off `drc` alone, runs/top_extra_drc.rst |
| Scan shift | every chain | 11 chains pass at 40 ns | `check-scan` |
| Coverage, lines / branches | 90% | top 99.5% / 97.2%, partition 100% / 99.7% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | top 86.7% (26 of 30) and 95%, partition 90% and 75% | sign-off `mutants` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Block timed by its own views against the flat run | within 0.2 ns | within 0.186 ns at every edge | `check-block-views` |
| Hand-off SDCs against the flow's | the same worst slack | 17 of 17 rows equal | `check-handoff-sdc` |
| Spare cells | 1 to 2% of each level | partition 198 (1.8% with ties), top 264 (1.7%) | `final_cells.rpt` |

## Power

Sign-off's power groups and our breakdown by unit (`make power-breakdown`,
doc/checks.rst) of release 1.1's run and of release 1.2's, in mW at the
typical corner on the workload case (runs/release_1_2.rst has every row):

| Level and group | 1.1 | 1.2 |
|---|---|---|
| Partition, sequential | 8.33 | 4.16 |
| Partition, clock tree and gates | 3.19 | 2.31 |
| Partition, macros (transform banks, symbol buffers) | 6.18 | 5.61 |
| Partition, combinational | 2.43 | 2.27 |
| **Partition** | **20.13** | **14.36** |
| Top's own cells, sequential | 7.83 | 1.14 |
| Top's own cells, clock tree and gates | 4.95 | 2.07 |
| Top's own cells, profile SRAMs and combinational | 0.98 | 1.05 |
| **Block** (four partitions and the top's own cells) | **94.26** | **61.69** |

By unit, the partition's transform fell from 12.88 to 11.49 mW (banks 6.02 to
5.61), its symbol buffers from 1.28 to 0.37 and its cancel unit from 0.92 to
0.18; the top's metrics unit fell from 3.20 to 0.20 mW and its combiner from
1.90 to 0.22. 1,919 of the partition's 2,000 flops and all but 349 of the
top's own now sit behind a clock gate.

## Status

Both levels are signed off: the `make signoff` run of commit 727632f from a
clean checkout ends SIGNOFF PASS on `mca_antenna` (29 checks) and on `mca_top`
(30 checks), the power goals included, with the same partition GDS in all four
places, and every own check passes but `check-weak-bound`
(runs/release_1_2.rst). The release bars pass on both levels from the
same checkout: SIGNOFF PASS, 30 and 31 checks, and `make handoff` writes the
53 hand-off files.

What changed from 1.1 (doc/plan.rst, Power and Release 1.2):

- Clock gates on every register group that holds in most cycles: 29 in the
  partition's RTL and 21 in the top's, each behind the `mca_clock_gate`
  wrapper, open in scan shift and while the reset is asserted. Before the RTL
  landed, a review with no part in the changes worked each gate and access
  through stalls, the mask loop, configuration changes, scan and the resets
  (doc/design_review.rst, Power changes review).
- The partition's transform leaves out at least 240 bank accesses a cell whose
  data no consumer reads, and its shared datapaths stay still outside their
  valid cycles.
- The partition's tree fills its leaves (130 ps aim), copies each gate to a
  leaf group of seven registers so that the gated branches are no longer the
  longest, and clocks the SRAMs from the ungated clock only
  (`make check-macro-clocks`). The top lays its padding chains compactly from
  small cells.
- The top is built from its RTL again; the metal-only stage of 1.1 stays in
  tag `v1.1`. Both levels carry a fresh spare pool weighted by what 1.1 used.
- The flat check finds the spare cells by query and fails on any other driver
  without parasitics.

What is open:

- Cancellation. A strong cell's own cancellation leaves -26.0 dB (flat) and
  -27.2 dB (two-path) against a target of -40 dB, and a cell 20 dB weaker of
  the same shift reads sinr_q8 234 against a bound of 576
  (doc/signal.rst, Cancellation; signoff/pending, `weak_bound`).
  `make check-weak-bound` fails on it, and two model tests stand as strict
  expected failures.
- Mutants that no port shows (doc/verification.rst): the top's draw leaves 5
  survivors, four of them covered by our own proofs
  (`make check-mutant-proofs`), and the partition's leaves four that the gates
  and skipped accesses brought in, without a proof. Both draws pass their bars
  with the main bench alone, so no extra bench was added: none could reach
  these mutants through the ports.
- The 9.0 ns grade. Release 1.2's layout misses setup at 9.0 ns in the
  butterfly's twiddle path of the partition (-0.213 ns at sign-off, -0.333 ns
  flat), the top's metrics moments (-0.175 ns) and east edge (-0.483 ns
  against the neighbours' clock), two partition port budgets (`rst_n`,
  `scan_out[0]`) and the partition views' minimum period; hold does not change
  (runs/grade_baseline.rst). No fix has been tried.
- The bench's resets don't meet every phase of the hand-overs: no run meets
  phase 1 of the configuration hand-over, ring resets never meet its phase 3
  or phase 4 of the status hand-over, and phase 2 of the status hand-over is
  met only by chance (doc/checks.rst, Resets in the hand-overs).
- Not run: density at either level (fill and density are the chip's), a flat
  DRC of partitions and top in one deck, a dynamic IR analysis, and the
  differential run of 1.1's RTL beside 1.2's as a project check. The extra DRC
  rules were run once on 1.2's top and are not part of `make signoff`.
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
SymbiYosys and Yices for the mutant proofs, and Python 3.11 or later with numpy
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
  period's places and the resets in the hand-overs, each with its fault
  target).
  `make signoff SIGNOFF_ARGS=--record` also writes the figures to
  runs/signoff.csv.
- `make release` applies the release bars to both levels, after
  `make signoff`, in build/release.
- `make handoff` copies every hand-off view from the databases that the
  sign-off run judged into build/handoff, with a digest of each file
  (doc/integration.rst lists them). Its SDCs name the reference register of
  every port budget as resolved in the final databases, so they stand alone
  (`make handoff-sdc` writes only these). A second set, written with `clk`
  at the slower grade's 10.0 ns, is placed in constraints/grade_10p0, and the
  block's views are checked against the flat run at both periods.
- `make power-breakdown` splits a sign-off run's power by unit, SRAM port and
  clock tree, and `make power-compare` sets two breakdowns side by side.
- `make grade-timing GRADE_PERIOD_NS=9.0` times a build's routed databases with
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
