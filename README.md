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

**Release 1.0.1** is commit 877660a (tag `v1.0.1`). Both levels pass
sign-off and the release bars; one functional target, cancellation depth, is
missed and listed below. Release 1.0 (commit 54a79bd, tag `v1.0`) stays
buildable from its tag.

**Release 1.1** is commit 9d763ae (tag `v1.1`): the first change of the
released block, a `shared_pilots` flag in record word 0, bit 1, which marks
the readings that an earlier same-shift cell's cancellation residue may bound.
It is made in metal only on 1.0.1's spare cells (118 of 306; no cell added,
removed or moved). Its `make signoff` run from a clean checkout ends SIGNOFF
PASS on the partition, whose netlist, SPEF, LEF and Liberty are 1.0.1's, and
SIGNOFF OPEN on the top, with one open item: its mutant draw catches 25 of 30
against 26, with five survivors that change no output. The sign-off command's
proof that would replace them runs out of time on the whole top, so
`signoff/pending` lists this as a 'tool:' row, and our own proofs
(`make check-mutant-proofs`) stand in. The top's release bars fail on that
item alone (runs/release_1_1.rst, runs/mutant_proofs.rst).

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says
otherwise. "Sign-off" is the machine's `signoff` command. Every figure comes
from the `make signoff` run of commit 877660a from a clean checkout
(runs/release_1_0_1.rst) unless its row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 10 ns, both levels | met | release 1.0.1 run |
| Partition setup / hold slack, every mode and corner | >= 0 | +1.057 / +0.131 ns | partition sign-off |
| Top setup / hold slack, every mode and corner (partitions by their Liberty views) | >= 0 | +0.825 / +0.107 ns | top sign-off |
| Flat setup / hold across both levels, func and scan_shift, extracted | >= 0 | +0.657 ns (slow) / +0.121 ns (fast) | `check-flat`, runs/flat_timing_second_budget.rst |
| Partition ports in all four instances, second budget | >= 0 | every port met | runs/partition_budgets.rst |
| Insertion window, block pin to every sink of `clk`, slow | 4.3 to 5.1 ns, 0.15 ns inside each end | 4.663 to 4.910 ns, margins 0.364 and 0.190 ns (fast 1.819 to 1.969) | `check-flat` |
| Partition clock port to its sinks | <= 2.7 ns | 0.91 ns | `check-flat` |
| Top branches, slow | within 0.03 ns of 3.9 ns | 3.884 to 3.904 ns | `check-flat` |
| Skew over every sink of `clk` | <= 0.8 ns | 0.247 ns | `check-flat` |
| West and east edges against neighbours at 5.1 ns (slow) and 2.05 ns (fast) | >= 0 | setup +0.583, hold +0.489 ns | `check-flat` |
| Throughput | <= 2,700 cycles a cell | 2,669 | bench `workload` |
| Cancellation depth, flat and two-path | <= -40 dB | -26.0 and -27.2 dB, **missed** | model, doc/signal.rst |
| Weak cell of the review symbol | sinr_q8 >= 576 | 234, **missed** | `check-weak-bound` |
| Partition cells (synthesis) | planned 16,000 | 14,015 logic cells | partition sign-off `size` |
| Top cells (synthesis, NUM_CELLS 12) | planned 20,000 | 18,951 logic cells | top sign-off `size` |
| Cells of both levels | about 77,000 | 75,011 | top sign-off `levels` |
| Partition outline | <= 1,905,000 um2, aspect 1.25 to 1.35 | 1,904,521 um2, 1.294 | partition sign-off `goals` |
| Top outline | <= 10,480,000 um2 | 10,478,214 um2 | top sign-off `goals` |
| Partition utilization at the floorplan | 52% | 51.9% | `make check-floorplan` |
| Static IR drop | partition 2.0%, top 1.0% | 0.050%, 0.095% | sign-off `ir` |
| DRC, LVS | no marker | 0 and clean at both levels | sign-off `drc`, `lvs` |
| Power, workload | | partition 20.1 mW, block 94.2 mW | sign-off `power` |
| Scan shift | every chain | 11 chains pass at 40 ns | `check-scan` |
| Coverage, lines / branches | 90% | top 99.5% / 98.4%, partition 100% / 99.6% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | top 86.7% (26 of 30) and 90%, partition 90% | sign-off `mutants` |
| Mask loop | <= 7 cycles | 6 cycles | `check-mask-loop` |
| Block timed by its own views against the flat run | within 0.2 ns | within 0.149 ns at every edge | `check-block-views` |
| Hand-off SDCs against the flow's | the same worst slack | 17 of 17 rows equal | `check-handoff-sdc` |
| Spare cells | 1 to 2% of each level | partition 204 (1.5%), top 306 (1.6%) | `final_cells.rpt` |
| Decap | | partition 1.915 nF, top's own rows 4.508 nF | `make decap-capacitance` |

## Status

Both levels are signed off: the `make signoff` run of commit 877660a from a
clean checkout ends SIGNOFF PASS on `mca_antenna` and on `mca_top`, with the
same partition GDS in all four places, and every own check passes but one
(runs/release_1_0_1.rst). The release bars pass on both levels from the same
checkout: SIGNOFF PASS, 30 and 31 checks.

The 1.1 change (doc/plan.rst, Metal-only change 1.1, and Release 1.1): the flag was defined in the interface notes, reviewed before its
RTL (doc/design_review.rst, Shared-pilots flag review), built in
`top_metrics`, and checked by the model, its self-checks and three new bench
cases, each of which fails on the 1.0.1 RTL. The flow rebuilds 1.0.1's top
byte for byte from committed files (rtl/base) and maps the change onto its
spares; sign-off's frozen check passes with 0 cells added, removed, resized or
moved and 220 nets rerouted. Flat timing passes every target (setup +0.567 ns,
hold +0.121 ns, sinks 4.665 to 4.912 ns). The partition's netlist, LEF and
Liberty are 1.0.1's byte for byte, and its GDS differs only in the dates that
each write stamps into it.

What changed from 1.0 (doc/plan.rst, Release 1.0.1):

- The block's own LEF and Liberty views are handed off, and
  `check-block-views` times the block by them between neighbour registers.
- The hand-off SDCs are written from the final databases with every reference
  register resolved, so they stand alone; `check-handoff-sdc` shows them equal
  to the flow's.
- The clock is centred in its windows: the closing stage raises clock gates
  whose registers come out late and trims the padding chains by cell size, so
  every sink lies at least 0.19 ns inside the window and the branches within
  0.016 ns of 3.9 ns.
- Both levels carry spare cells for changes in metal only, and decaps in the
  rows' free space.

What was closed before 1.0.1:

- The clock sits in its insertion window. A common chain by the clock pin
  carries the added delay ahead of the split between the partitions' trunk and
  the top's tree, so reconvergence removes its OCV (doc/plan.rst, Clock
  insertion; runs/clock_window.rst).
- The partition was rebudgeted once from the flat run: its second constraint
  set (constraints/) takes a source latency of 3.8 to 4.0 ns from the measured
  branches and splits each interface's flat slack evenly between the top and
  the partition; the first set stays in constraints/first_budget
  (runs/partition_rebudget.rst, runs/partition_budgets.rst).
- The top's rtl check passes. It had paired a one-bit unpacked array in
  reverse order; the array is now packed (a0e6cff).
- The top's mutants reach 26 of 30: the `sinr` case holds two cells whose
  RSRPs differ only in bit 2.

What is open:

- Cancellation. A strong cell's own cancellation leaves -26.0 dB (flat) and
  -27.2 dB (two-path) against a target of -40 dB, and a cell 20 dB weaker of
  the same shift reads sinr_q8 234 against a bound of 576. The edge fill met
  the depth near tap 0 but failed its review (it distorts the delay figures of
  delayed cells and makes absent cells read as present), and fills from
  averaged end pilots and taper windows did not close it (doc/signal.rst,
  Cancellation; doc/design_review.rst). `make check-weak-bound` fails on it, and
  two model tests stand as strict expected failures.
- Not run: the kit's extra DRC rules and density on the top (sign-off leaves
  them out for over 10,000 cells, releases included), density on the
  partition, and a dynamic IR analysis, so the decaps are not yet set
  against a switching current. The top's sign-off times the
  partitions by their Liberty views; flat timing covers the whole block.
- The sign-off command's rtl check reads a one-bit unpacked array in reverse
  element order. The design no longer holds such a register array, and no own
  check guards against a new one.

- The top's mutants after the 1.1 change: 25 of 30 caught against 26. The
  five survivors change no output: `make check-mutant-proofs` proves each from
  the RTL with no bound (doc/checks.rst, Mutant proofs; runs/mutant_proofs.rst).
  The sign-off command's own proof, which would replace such mutants, ends
  after 20 s of CPU on the whole top and left them undecided, where it had
  proved one of them (number 28) in 1.0.1's run. `signoff/pending` lists this
  as a 'tool:' row, so the top's verdict stays SIGNOFF OPEN and its release
  bars fail on this one item; our proofs stand in for it, and the design and
  the draw are unchanged.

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
  bound, TopMetal2 spacing, clock slew, each with its fault target).
  `make signoff SIGNOFF_ARGS=--record` also writes the figures to
  runs/signoff.csv.
- `make release` applies the release bars to both levels, after
  `make signoff`, in build/release.
- `make handoff` copies every hand-off view from the databases that the
  sign-off run judged into build/handoff, with a digest of each file
  (doc/integration.rst lists them). Its SDCs name the reference register of
  every port budget as resolved in the final databases, so they stand alone
  (`make handoff-sdc` writes only these).

## Documents

- doc/plan.rst: the specification, with floorplan, clocking, the derived
  sizes and budgets, and the rebudget
- doc/interface.rst: ports, registers, results and protocols
- doc/verification.rst, doc/checks.rst: the testbench and the project's own
  checks
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
