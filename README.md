# Otemanu-MCA

Otemanu-MCA is the multi-cell LTE analyzer of a four-antenna drive-test
scanner, in IHP SG13G2 at 100 MHz. It captures one reference symbol of a
20 MHz carrier per antenna, estimates each listed cell's channel from its 200
port-0 pilots, transforms the estimate to a 256-tap delay profile, keeps the
taps above the noise floor, and reports RSRP, SINR, mean delay and RMS delay
spread for each cell. Cells are processed strongest first, and each cell's
estimate is cancelled from the grid before the next cell is read.

The block is built as two levels: the antenna partition `mca_antenna`,
hardened once and placed four times (`u_ant0` to `u_ant3`), and the top
`mca_top`, which combines the antennas. This build tracks 12 cells
(`NUM_CELLS`).

<img src="doc/images/mca_top.png" alt="mca_top, routed" height="320"> <img src="doc/images/mca_antenna.png" alt="mca_antenna, routed" height="200">

The block is **not signed off**. See "Status" below. The RTL is frozen at
commit d971e64.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says
otherwise. "Sign-off" is the machine's `signoff` command; the run column names
the run that made the figure, and every figure comes from the commit that
carries this README unless it names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 10 ns | met at both levels, see below | |
| Partition setup slack, all modes and corners | >= 0 | +0.028 ns | partition sign-off, runs/antenna_signoff.rst |
| Partition hold slack, all modes and corners | >= 0 | +0.104 ns | partition sign-off |
| Top setup slack, all modes and corners | >= 0 | +0.778 ns | top sign-off, runs/top_signoff.rst |
| Top hold slack, all modes and corners | >= 0 | +0.092 ns | top sign-off |
| Flat timing across both levels, extracted | >= 0 | setup +0.530 ns, hold +0.009 ns; every partition port within its first budget in all four instances | runs/flat_timing_first_budget.rst |
| Throughput | <= 2,700 cycles a cell | 2,669 | bench `workload`, `bench_cell_cycles` |
| Partition cells (synthesis) | planned 16,000 | 14,016 logic cells | `make synth-mca_antenna` |
| Top cells (synthesis, NUM_CELLS 12) | planned 20,000 (plan 13,000) | 19,046 logic cells | top sign-off `size` |
| Cells of both levels | about 77,000 | 75,110 | top sign-off `levels` |
| Partition utilization at the floorplan | 52% | 51.9% | `make check-floorplan` |
| Channels between partitions | <= 50 um | 30 um | `make check-floorplan` |
| Partition clock insertion | <= 2.7 ns | 0.817 ns (flat, every instance) | runs/flat_timing_first_budget.rst |
| Top branch to each partition clock port | 2.0 to 2.4 ns, within 0.2 | 2.194 to 2.219 ns | runs/flat_timing_first_budget.rst |
| Block pin to any sink | <= 5.1 ns | 2.85 to 3.12 ns | runs/flat_timing_first_budget.rst |
| Insertion window (review case) | 4.3 to 5.1 ns | missed, 2.85 to 3.12 ns | runs/antenna_clock_padding.rst |
| Skew over every sink | <= 0.8 ns | 0.267 ns | runs/flat_timing_first_budget.rst |
| Static IR drop | partition 2.0%, top 1.0% | 0.05%, 0.08% | sign-off `ir` of each level |
| DRC, LVS | no marker | 0 and clean at both levels (top without the kit's extra rules) | sign-off `drc`, `lvs` |
| Scan shift | every chain | 11 chains pass at 40 ns on the routed netlists | `make check-scan CHECK_STAGE=final` |
| Coverage, mutants | 90%; 85% and 70% | 99.5% lines, 98.2% branches; 83.3% (25 of 30, missed) and 90% | top sign-off, CI |
| Mask loop | <= 7 cycles | 6 cycles | `make check-mask-loop` |

## Status

The partition `mca_antenna` is signed off: its whole sign-off run ends
SIGNOFF PASS (runs/antenna_signoff.rst). The top `mca_top` is routed with the
same partition GDS in all four places, and its first whole run passes 29
checks and fails `rtl` (runs/top_signoff.rst). The block is therefore not
signed off. What is open:

- `rtl` at the top: the first whole run found 2,873 per-slot registers that
  differ from the RTL, because reads could pass the end of the 12 slots in
  unreachable states. The reads were fixed in d971e64, the freeze commit; the
  whole run on the rebuilt top had not finished `rtl` and `drc` when this
  README was written, so the fix is not yet confirmed by sign-off.
- Mutants at the top: 25 of 30 caught (26 needed) now that `top_rank` is in
  the draw; survivor 17 needs cells whose RSRPs differ by less than 8.
- The rebuilt top's run found no report of the partition for `lvs` and
  `levels`, because a partition run was repeating in its folder at the time;
  the first top run passed both on the same partition GDS.
- The insertion window that a review asks for (4.3 to 5.1 ns) is missed: every
  sink sits 2.85 to 3.12 ns after the pin. Padding the partition's tree broke
  its port budgets (runs/antenna_clock_padding.rst), so the window waits for
  the rebudget, which has not been done. Every port meets its first budget.
- Cancellation leaves a strong cell's residue at about -26 dB (flat channel);
  a cell 20 dB weaker of the same shift reads about 9 dB below its true SINR
  (doc/signal.rst). A fix is known in a model variant and is not built.
- Not run: the kit's extra DRC rules and the density rules on the top, a
  release run, ECOs after sign-off.

`signoff/pending` lists each open item with its figure. Each figure in this
README names the run that made it, and each run record in runs/ names its
commit or the state of the tree it ran on.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, KLayout with its
Python module for the GDS, Verilator and Python 3 with numpy and pytest. The
IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform from
`$FLOW_HOME`.

- `make test` runs the landing checks, as CI does: the model's self-checks,
  the top's bench, mutants and coverage under sign-off, the partition's flow
  through global placement with its equivalence proof, the early sign-off of
  both levels, the floorplan check and the quick own checks. It ends with a
  line `N passed, N failed`.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs the
  own checks (flat timing, scan shift, reset state, mask loop, TopMetal2
  spacing, clock slew); `signoff run signoff/mca_antenna.toml` and then
  `signoff run signoff/mca_top.toml` sign off each level.
- `make gds-mca_antenna`, `make abstract-mca_antenna` and the `*-mca_top`
  stages build the hand-off views under `build/`.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and the derived
  sizes and budgets
- doc/interface.rst: ports, registers, results and protocols
- doc/verification.rst, doc/checks.rst: the testbench and the project's own
  checks
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
