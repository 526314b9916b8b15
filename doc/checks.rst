Own checks
==========

Sign-off judges each level on its own constraints and layout. The block still
has targets that only show across both levels, or that no sign-off check
measures: timing and clock insertion of the top with its four partitions, the
scan chains as a whole, the reset state of the control signals, the latency of
the combine-and-mask loop, the hand-over steps that the testbench's resets
meet, the margin of each hand-over's answer in the layout, the wide TopMetal2 spacing of the top's grid and a clock slew limit, if
the constraints set one. We check these with our own
scripts in ``flow/checks`` and ``tests/checks``. Every check fails when an
input is missing, a tool ends with an error or a report is cut short.

``CHECK_STAGE`` names the netlists and layouts checked at both levels. It is
``place`` until both levels are routed, then ``final``.

``CHECK_TOP`` names the top whose netlist and layout the checks read,
``mca_top`` by default or the 24-cell derivative ``mca_top_c24``. Another top
keeps its results below mca_top's, in ``build/checks/mca_top_c24``,
``build/flat/mca_top_c24`` and ``build/power/mca_top_c24``, and runs a list of
its own (section 24-cell derivative). ``make signoff`` runs the own checks of
both tops. With ``BUILD_INPUTS`` set empty, the own checks read the build
folders named by ``mca_top_BUILD``, ``mca_antenna_BUILD`` and the like as they
stand and make nothing there, so another checkout's build can be checked. The
targets in the top's own rules (``check-floorplan``, ``check-view-arcs-fault``
and ``equiv-mca_top``) still make their inputs.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Run by
   * - ``check-flat``
     - flat timing and clock insertion
     - ``make signoff``
   * - ``check-block-views``
     - the block timed by its own Liberty views against the flat run's edges
     - ``make signoff``, ``make handoff``
   * - ``check-slower-grade``
     - flat timing at the slower grade's period, 10.0 ns, then
       ``check-block-views-slower-grade`` against it
     - ``make signoff``
   * - ``check-block-views-slower-grade``
     - the block timed by its own Liberty views at 10.0 ns against a flat run at
       that period
     - ``make signoff`` (through ``check-slower-grade``), ``make handoff``
   * - ``check-scan``
     - scan shift through all 11 chains
     - ``make test``, ``make signoff``
   * - ``check-reset-state``
     - no unknown control or status signal after reset, with either reset
       released last
     - ``make test``, ``make signoff``
   * - ``check-mask-loop``
     - latency of the combine-and-mask loop
     - ``make test``, ``make signoff``
   * - ``check-handover-resets``
     - each reset run meets every step of both clock-crossing hand-overs
       with its own reset, at 9.0 and 10.0 ns
     - ``make test``, ``make signoff``
   * - ``check-handover-margin``
     - each hand-over's answer reaches the requesting side's first
       synchronizer stage within one ``ring_clk`` cycle in the final layout,
       and after a main reset of the minimum low time the ring side takes a
       cut status request before the main side samples its acknowledge, at
       9.0 and 10.0 ns
     - ``make signoff``
   * - ``check-tm2``
     - TopMetal2 spacing, kit rule TM2.bR
     - ``make test``, ``make signoff``
   * - ``check-clock-slew``
     - slew at every clock pin against ``set_max_transition -clock_path``
     - ``make test``, ``make signoff``
   * - ``check-handoff-sdc``
     - the hand-off SDCs of both grades time each final database exactly as
       the flow's
     - ``make signoff``, ``make handoff``
   * - ``check-weak-bound``
     - the weak cell of the ``sinr`` case against the bound of the
       specification's signal targets
     - ``make signoff``
   * - ``check-mutant-proofs``
     - the surviving mutants of both levels' draws change no output of
       their scope (unbounded proofs from the RTL)
     - ``make test``, ``make signoff``
   * - ``check-macro-clocks``
     - every SRAM clock pin hangs on the ungated clock
     - ``make test``, ``make signoff``
   * - ``check-period``
     - every place that states the period of ``clk`` agrees with its
       definition
     - ``make test``, ``make signoff``
   * - ``equiv-mca_top``
     - the top's final netlist is equal to the RTL
     - ``make signoff``
   * - ``check-gds-digest``
     - each level's final GDS is the released one, content for content
     - ``make signoff``

Each check has a target of the same name with ``-fault`` added. It runs the
check on a spoiled input kept in ``tests/cases`` and passes only when the check
fails on the expected items. ``make checks-quick`` runs every check and fault
target but flat timing, the block views, the hand-off constraints, the
hand-over margin, the top's equivalence and the released GDS, which need both
levels routed. ``make checks`` runs them all.

Flat timing
-----------

The top's and the partition's netlists are linked as one hierarchy in the
router's timer, with ``u_ant0`` to ``u_ant3`` as real instances. Each session
reads the top's constraints of one mode, the top's parasitics and the
partition's parasitics once for each instance (``read_spef -path u_antK``), at
one corner. The sessions are ``func`` and ``scan_shift`` at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C, SRAMs at -55 C), and
``edges``, the functional constraints with the top's west and east ports timed
against a virtual clock at the neighbours' latency (5.1 ns slow, 2.05 ns fast,
derived in the specification, section Budgets).

While the levels are only placed, the parasitics are estimated from each
level's placement and written as SPEF under ``build/flat/estimate``. With
``CHECK_STAGE=final`` the sessions read the extracted SPEF of each level and
corner as ``build/<level>/final_<corner>.spef``.

Every session lists the drivers that the timer finds without parasitics, in
whole or in part, and sorts them:

- The open outputs of free spare cells are left out and counted. A spare is
  found in the linked design by its name as the spare script writes it
  (``spare_<island>_<kind>_<n>``), the master of its kind in the island mix,
  every input on a tie of its own island and an output that no other pin is
  on. A spare that a metal-only change has taken fails the last two tests and
  is treated as any other cell.
- A driver that no other pin shares a net with is listed as unloaded.
- The output of a cell without inputs is listed as a tie, since its net holds
  a constant.
- Every other driver is listed as missing, and fails the session.

The session checks each reason on the design, so a name alone never excuses a
driver. The report gives the count left out in each session and lists every
other driver with its reason. On the placed levels about 3,100 tie nets get no
estimate and are listed as ties. The estimate also leaves out the nets of
about 50 repair buffers (``rebuffer*``, at both levels), which fail. On the final layouts rebuilt
for release 1.2 every session leaves out 1,056 spare outputs and lists
nothing else.

``flow/checks/flat_report.py`` turns the session reports into
``build/flat/<stage>/flat_timing.rst`` and ``.csv`` and fails on every target
missed:

- setup and hold WNS not negative and TNS zero, in each mode at each corner
- no driver without parasitics but free spares, unloaded drivers and ties, in
  every session
- at every bit of every partition port that has a budget in the partition's
  functional constraints, setup slack not negative at the slow corner and
  hold slack not negative at the fast corner, in ``func``
- the clock budgets of the specification, section Budgets, at each corner
- setup and hold slack not negative at the worst bit of the west and of the
  east edge, in ``edges`` at both corners

A port bit that the top leaves open is listed as such and not judged. Today
these are ``tap_valid`` and ``tap_floor`` of ``u_ant1`` to ``u_ant3`` (the
combiner reads the first partition's only, since all four run in lockstep) and
``tap_power[31]`` of every instance.

Clock insertion is measured only on a built tree. A tree counts as built when
no register or SRAM clock pin hangs on a clock port's own net, or on a net with
more than 64 clock pins. Before that, every insertion item fails with ``no
clock tree``. The arrivals are the late ones, with the 5% derate included.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Limit (ns)
   * - top branch
     - block pin to the first cells that each partition's clock port reaches,
       slow corner
     - the source latency window of the partition's constraints
   * - top branch spread
     - latest less earliest of the four branches
     - 0.2
   * - partition insertion
     - partition clock port to its latest sink
     - 2.7
   * - block insertion
     - block pin to the latest flop or SRAM clock pin, per clock
     - 5.1
   * - skew
     - latest less earliest sink, per clock
     - 0.8
   * - insertion window
     - earliest and latest sink of ``clk``, ``func`` at the slow corner
     - 4.3 to 5.1

The window is judged for ``clk`` alone. The ring domain never enters a
partition, and its short tree has no reason to reach 4.3 ns. The branches and
the window are printed at the fast corner, where no limit holds them.
``FLAT_BUDGETS`` names the partition constraints that the port rows and the
branch window are judged against, the second budget by default.

The fault target runs two spoiled inputs. Functional constraints with 9 ns of
setup uncertainty on ``clk`` (``tests/cases/flat_timing/tight.func.sdc``) must
fail the partition ports at setup. On the layouts rebuilt for release 1.2
they failed 74 port rows.
Then ``tests/cases/flat_timing/cut_net.py`` copies the partition's SPEF of each
corner without the ``*D_NET`` block of ``u_capture.state[0]``, a control
register's output, and the check must fail the unannotated drivers in all six
sessions, with that register's ``Q`` listed as missing in each of the four
instances:

.. code-block:: text

   FAIL unannotated drivers func slow block: 4 missing, 0 listed, 1056 spare outputs left out (none missing)
   driver u_ant0/u_capture.state\[0\]$_DFF_PN0_/Q none missing

Block views
-----------

``make check-block-views`` times the block by its own Liberty views (the
integration notes, section Views) in a wrapper of ours,
``flow/checks/block_views_wrapper.v``. The wrapper puts ``mca_top`` between
registers of its west and east neighbours, one ``sg13g2_dfrbpq_1`` on every bit
of ``ant<k>_valid``, ``ant<k>_iq``, ``ant<k>_tag``, ``ant<k>_ready``,
``res_valid``, ``res_ready`` and ``res_data``, 234 in all. The block's ``clk``
pin is the reference at 0, with a propagated clock. The registers run on a
second clock at the neighbours' latency, 5.1 ns at the slow corner and 2.05 ns
at the fast one, as in the flat run's ``edges`` sessions. Each corner is a
session of its own in the router's timer, with the kit's cells and the view of
that corner. A port bit without a register, a register without a port bit, or a
bit without a setup or a hold path fails the check.

The neighbours spend their share of each port budget of the top's functional
constraints (4.0 ns west, 5.5 ns east, 0 for hold) as input delays on the Q pins
of the launching registers and output delays on the D pins of the capturing
ones, against the neighbour clock (``flow/checks/block_views.sdc``). We chose
delays at these pins because the timer has no annotated net delays, and because
they give each port the arrival and required time of the flat run. The
registers still drive and load the block's pins, but their own clock-to-output,
setup and hold give way to the delays. The output nets carry the top's output
load of 0.020 pF, and cell delays take the same 5% derate as in the flat run.

``flow/checks/block_views.py`` then compares the worst setup and hold slack of
each edge at each corner with the edge rows of the flat run's table,
``build/flat/final/flat_timing.csv``. It fails on a difference over 0.1 ns, and
on a missing file, a missing edge or an unparsed row or line.

The partition's views inside the block's view are written from the
partition's routed database, each corner in a session of its own with that
corner's extracted parasitics (``flow/mca_top/abstract.tcl``). A view and flat
timing differ for the causes below, which were separated by timing the top
alone between its neighbours, as in the flat run's ``edges`` sessions, with the
partitions by their views, first with the flat run's driving cell on ``clk``
and then without it, and by comparing each step with the flat run of the same
layout. On the 1.3 layout at the slow corner (view less flat, ns):

.. list-table::
   :header-rows: 1

   * - Cause
     - West setup
     - West hold
     - East setup
     - East hold
   * - partition views inside the block's view, against the partition netlists
     - 0
     - -0.001
     - 0
     - 0
   * - no driving cell on ``clk`` (the flat run drives every input through
       ``sg13g2_buf_4``, the clock too)
     - -0.024
     - -0.023
     - -0.024
     - +0.012
   * - the block's view in the wrapper (interpolation in its tables, the
       neighbour register's drive and load)
     - -0.001
     - +0.001
     - -0.019
     - +0.006

At the fast corner no cause exceeds 0.008 ns. The east edge never enters a
partition, so the partition views leave it alone.

The tolerance is 0.1 ns. It holds the two causes, which moved an edge by up to
0.085 ns together on the 1.0 layout (east hold, +0.067 and +0.018 ns) and by
0.043 ns on the 1.3 layout (east setup), and it lies far under the 1 ns of the
fault target. Views timed on the placement estimate of the routed partition
fail it, as runs/release_1_6.rst shows.

``make check-block-views-slower-grade`` runs the same sessions with
``::clk_period_ns`` set to 10.0, the slower grade's period, and compares them
with a flat run at that period (``VIEWS_SLOWER_FLAT_TABLE``, by default
``build/flat/grade_10p0/final/flat_timing.csv`` from ``make check-flat
CHECK_STAGE=final FLAT_PERIOD_NS=10.0 FLAT_DIR=build/flat/grade_10p0``). The
views are the ones written at 9.0 ns. Each session reports the period of
``clk`` that it timed, and the check fails when that is not the period asked
for. ``make handoff`` runs both targets, each against the flat run of the
second budget at its own period. ``make signoff`` runs them too, the slower
grade through ``make check-slower-grade``, which first writes the flat run at
10.0 ns into ``build/flat/grade_10p0`` (about 25 s on this machine). On the
release 1.6 layout of ``mca_top`` (views / flat, ns):

.. list-table::
   :header-rows: 1

   * - Edge, check
     - Slow, 9.0 ns
     - Slow, 10.0 ns
     - Fast, 9.0 ns
     - Fast, 10.0 ns
   * - west, setup
     - 1.687 / 1.710
     - 2.687 / 2.710
     - 3.504 / 3.499
     - 4.504 / 4.499
   * - west, hold
     - 1.715 / 1.686
     - 1.715 / 1.686
     - 0.549 / 0.542
     - 0.549 / 0.542
   * - east, setup
     - 0.319 / 0.343
     - 1.319 / 1.343
     - 2.029 / 2.035
     - 3.029 / 3.035
   * - east, hold
     - 1.253 / 1.272
     - 1.253 / 1.272
     - 0.459 / 0.465
     - 0.459 / 0.465

Setup moves by the 1 ns of period on both sides and hold does not move, so the
differences are the same at both periods, the largest +0.029 ns on west hold
at the slow corner. On ``mca_top_c24`` the largest is -0.039 ns (east setup,
slow).

The fault target copies the slow view with the setup arc of ``res_ready``
raised by 1 ns (``tests/cases/block_views/raise_arc.py``) and keeps the fast
view. It must fail east setup at the slow corner and nothing else. It did, at
-0.681 against 0.343 ns on the release 1.6 layout of ``mca_top``.

The rule that writes the views fails on its own when the latest clock tree arc
or the late clock-to-output of ``res_valid`` is not in corner order, fast under
typical under slow (``flow/mca_top/view_arcs.py``), since a view written with
another corner loaded carries that corner's delays. On 1.0 they were 1.965,
2.907 and 4.760 ns and 2.750, 4.226 and 6.896 ns. ``check-view-arcs-fault``
gives it a fast view that is a copy of the slow one, and both arcs failed.

Scan shift
----------

``flow/checks/scan_chains.py`` walks each chain in the netlists, from
``scan_in[k]`` through buffers, scan flops (``SCD`` to ``Q``) and the
partitions' own chains to ``scan_out[k]``, and counts its flops. A fork, a dead
end or any other cell on the way stops the walk. The testbench
``tests/checks/scan_shift_tb.sv`` then runs the gate netlists of both levels
in the simulator with the kit's cell and SRAM models, without timing, from
unknown flops. It holds ``scan_en`` and ``test_mode`` at 1, resets both
domains from their pins, and clocks ``clk`` and ``ring_clk`` in phase at the
shift period, which it takes from the top's ``scan_shift`` constraints and
which must be 40 ns. A random pattern enters every chain at once. Each scan
output must show bit i of its pattern exactly after edge i plus the chain's
length, for at least 64 bits, and must never be unknown there.

.. list-table:: Chains of the placed netlists
   :header-rows: 1

   * - Chains
     - Where
     - Flops
   * - 0, 2, 4, 6
     - first chain of ``u_ant0`` to ``u_ant3``
     - 998
   * - 1, 3, 5, 7
     - second chain of ``u_ant0`` to ``u_ant3``
     - 997
   * - 8, 9
     - top, ``clk``
     - 2,712 and 2,608
   * - 10
     - top, ``ring_clk``
     - 334

The fault target ties ``SCD`` of the middle flop of the partition's first
chain low in a copy of its netlist (``tests/cases/scan_cut/cut_link.py``) and
simulates it against the lengths of the intact netlists. Exactly chains 0, 2, 4
and 6 failed.

Reset state and mask loop
-------------------------

Both checks run the RTL in the simulator in four states, with the testbench's
file list.

``tests/checks/reset_state_tb.sv`` asserts both resets between clock edges,
holds them for their minimum length (80 ns for ``rst_n``, 4 ``ring_clk``
cycles for ``ring_rst_n``), idles every input and checks at each of 400
``clk`` edges, from the first one in reset, that none of these is unknown or
floating:

- ``ant<k>_ready``, ``res_valid`` and ``ring_out_valid``
- of every partition ``tap_valid``, ``mask_valid``, ``cmd_valid`` and the
  ``sts_*`` ports
- the ring side of the status hand-over, ``status_set``, ``symbols_load`` and
  ``symbols_value`` of ``top_cdc``, and the node's ``STATUS`` and ``SYMBOLS``
  registers (``status`` and ``symbols`` of ``u_ring_node``)

All are seen through hierarchical references. The status word
(``status_events`` and ``status_symbols``) has no reset. It is checked from
the ``clk`` edge at which the main side first loads it (``status_start``) on,
and a run without that load fails. With the minimum lengths the main side
loads the word before the ring side leaves its reset, so a ring side that
took the word too early could not show. The check therefore runs a second
time with ``+main_last``, which holds ``rst_n`` for 400 ns, about four
``ring_clk`` cycles past the ring side's release.

.. list-table:: ``make check-reset-state``, commit c514ece
   :header-rows: 1

   * - Run
     - ``rst_n`` held
     - First status load
     - Values checked
     - Unknown
   * - minimum lengths
     - 80 ns
     - 125.0 ns
     - 11,976
     - 0
   * - ``+main_last``
     - 400 ns
     - 445.0 ns
     - 11,912
     - 0

Both resets fall at 2.5 ns. Before the status signals were added, with 4-cycle
main resets, the check read 9,200 values.

The fault target has two cases, each a copy made by
``tests/cases/reset_fault/make_copy.py`` with the fault under
``CHECK_RESET_FAULT``:

- ``busy`` leaves the reset of ``busy`` out of the partition's command unit.
  ``sts_busy`` of every partition was reported unknown (1,600 values), as
  before the status signals were added.
- ``status_request`` resets the request of the status hand-over in
  ``top_cdc`` to 1, so that the ring side takes the word before its first
  load. Run with ``+main_last`` it failed on ``status_set``,
  ``symbols_value``, ``STATUS`` and ``SYMBOLS`` (430 unknown values). With
  the minimum lengths the main side drops the request before the ring side
  leaves its reset, every value stays known, and the run fails only on the
  assertion ``status_word_taken`` (section Resets in the hand-overs).

``tests/checks/mask_loop_probe.sv`` is bound into ``mca_top`` while the
testbench runs the ``sinr`` case. It pairs each head tap that ``u_ant0``
launches (``tap_valid`` high without ``tap_floor``) with the next mask that its
mask input register takes, and counts the clock edges between the two over the
128 head taps of the first cell. The limit is 7 cycles. The fault target runs
it with a limit of 5 (``+loop_most=5``), which failed on the 6 measured.

Resets in the hand-overs
------------------------

``tests/checks/handover_probe.sv`` is bound into ``mca_top`` while the
testbench runs ``main_reset``, ``ring_reset`` and ``both_resets``, once with
``clk`` at 9.0 ns, today's period, and once at 10.0 ns, the slower grade.
``ring_clk`` keeps its own period in both. The probe reads every register of
the two four-phase hand-overs in ``top_cdc``. Each state that a hand-over
passes through with neither reset asserted is a step, numbered in the order
seen: 14 for the configuration hand-over and 11 for the status hand-over. Each
step lies in one of four phases:

1. request raised and not yet acknowledged
2. acknowledged, with the request still high
3. request dropped, with the acknowledge still high
4. acknowledge dropped and not yet seen by the requesting side

The probe keeps the state of both hand-overs as each reset pin falls, and
names the reset main, ring or both by the pins that fell in its time step.
Each of the three runs ends with a sweep of its own reset kind over every
rising edge of either clock after a commit (Verification, section Reset
sweep). The run must meet every step of both hand-overs with that kind, as
``HANDOVER_<run>`` in the Makefile lists them (``+handover_main_config=1-14``
and so on), and the clean hand-overs must still give exactly 14 and 11 steps
(``HANDOVER_STEPS``). A step that none of the kind's resets met, another
number of steps or a failed bench run fails the check. The six runs go on
after a failure, and each prints the steps that its resets met.

``tests/checks/handover_tally.py`` joins the outcome line that the testbench
prints for each reset of the sweep to the probe's line of the same reset, by
the time of the fall, and writes the count of each outcome per kind, hand-over
and step beside the log (``build/checks/rtl/handover/<run>_<period>.tally``).
It fails when a reset of the sweep has no line of the probe.

The fault target asks ``ring_reset`` at 9.0 ns for step 1 of the configuration
hand-over under double resets. The run's only double reset is the one at
power-up, which meets no step because the registers are still unknown, and the
check failed on that step alone::

   ERROR handover config, both resets: required steps 1, missed 1

The assertion ``status_word_held`` in ``top_cdc`` checks that the status word
holds from its load until the ring side has taken it or can no longer take it
(Verification, section Reset sweep). A run of the check also fails when the
simulator ends with an error, so the assertion counts here as it does in the
sign-off's bench. The probe marks each reset that fell while the word's
window was open, and the tally counts those among the sweep's resets.

The assertion ``status_word_taken`` beside it checks that each status
hand-over that the main side ends had its word taken by the ring side after
the word was loaded, so that no word is lost to an acknowledge from before a
main reset (Verification, section Main reset length). Neither assertion fired
at commit c514ece, where every main reset lasts 80 ns.

Three fault targets belong to the status word:

- ``check-status-hold-fault`` puts the assertion block of ``top_cdc`` into a
  copy of release 1.3.1's ``top_cdc`` (``rtl/base/top_cdc.sv``), whose main
  reset clears the word, and runs ``main_reset`` at 9.0 ns with the probe. It
  passes only when the simulator fails on the assertion, at least once while
  the main reset is asserted, and on nothing else, with ``BENCH PASS`` and
  ``HANDOVER PASS`` in the log. At commit 051a2d5 it caught 19 changes, all
  during a main reset, and at commit c514ece, with 80 ns main resets, 19
  again.
- ``check-reset-length-fault`` runs ``main_reset`` at 9.0 ns with the probe
  and main resets of 4 ``clk`` cycles (``+main_reset_cycles=4``), the minimum
  before release 1.4. It passes only when the simulator fails on
  ``status_word_taken`` or ``status_word_held`` and on nothing else, with
  ``BENCH PASS`` and ``HANDOVER PASS`` in the log, which it keeps
  (``build/checks/rtl/handover/reset_length/main_reset.log``). At commit
  c514ece it caught 4 hand-overs ended by an old acknowledge and 1 change of
  the word.
- ``check-sweep-symbols-fault`` runs ``main_reset`` at 9.0 ns with a copy of
  ``top_sequencer`` whose symbol count resets to 1. It passes only when the
  sweep reads ``SYMBOLS`` as 01 where the fresh 00 is due, which it did at
  commits 051a2d5 and c514ece.

.. list-table:: Steps met by each run's own resets, ``make check-handover-resets``, commit c514ece
   :header-rows: 1

   * - Run
     - Resets
     - Configuration, 9.0 ns
     - Configuration, 10.0 ns
     - Status, 9.0 ns
     - Status, 10.0 ns
     - Bench
   * - ``main_reset``
     - main
     - 14 of 14
     - 14 of 14
     - 11 of 11
     - 11 of 11
     - passes
   * - ``ring_reset``
     - ring
     - 14 of 14
     - 14 of 14
     - 11 of 11
     - 11 of 11
     - passes
   * - ``both_resets``
     - both
     - 14 of 14
     - 14 of 14
     - 11 of 11
     - 11 of 11
     - passes

The sweep meets the steps at the same places at both periods, except where the
status hand-over starts. A place j.i is the i-th ``clk`` edge after the j-th
ring edge from the commit (Verification, section Reset sweep). The outcomes
are those of the final run at both periods. Where the two periods differ, both
are given.

.. list-table:: Configuration hand-over
   :header-rows: 1

   * - Step
     - State
     - Phase
     - Places
     - Main resets
     - Ring resets: event after the reset
   * - 1
     - ``10001111``
     - 1
     - 0.0
     - set taken again
     - none
   * - 2, 3
     - ``10101111``, ``10111111``
     - 1
     - 0.1, 0.2
     - set taken again
     - all
   * - 4
     - ``10110111``
     - 2
     - 0.3 to the last edge of ring cycle 0
     - set taken again
     - all
   * - 5, 6, 7
     - ``10110011``, ``10110001``, ``10110000``
     - 2
     - ring cycles 1, 2 and 3
     - set taken again
     - all
   * - 8, 9, 10
     - ``01110000``, ``01010000``, ``01000000``
     - 3
     - 4.0, 4.1, 4.2
     - set taken again
     - all
   * - 11
     - ``01001000``
     - 4
     - 4.3 to the last edge of ring cycle 4
     - set taken again
     - all
   * - 12
     - ``01001100``
     - 4
     - ring cycle 5
     - set taken again (2 of the 6 within one ``clk`` period of ring edge 6,
       where either outcome is allowed)
     - all
   * - 13
     - ``01001110``
     - 4
     - ring cycle 6
     - set cleared with the reset (6 of 6)
     - 1 of 6 at 9.0 ns, all at 10.0 ns
   * - 14
     - ``01001111``
     - 4
     - ring cycle 7
     - set cleared with the reset (6 of 6)
     - none at 9.0 ns, 1 of 6 at 10.0 ns

The state is ``config_request``, ``config_release``, the two stages of the
request synchronizer, ``config_acknowledge_low``, the two stages of its
synchronizer and ``config_acknowledge_low_seen``.

.. list-table:: Status hand-over, started by the commit's event
   :header-rows: 1

   * - Step
     - State
     - Phase
     - Places, 9.0 ns
     - Places, 10.0 ns
     - Ring resets: event after the reset
   * - 1
     - ``100111``
     - 1
     - last edge of ring cycle 3
     - 4.2 to the last edge of ring cycle 4
     - all
   * - 2, 3
     - ``110111``, ``111111``
     - 1
     - ring cycles 4 and 5
     - ring cycles 5 and 6
     - all
   * - 4
     - ``111011``
     - 2
     - 6.0
     - 7.0
     - all
   * - 5, 6
     - ``111001``, ``111000``
     - 2
     - 6.1, 6.2
     - 7.1, 7.2
     - none
   * - 7
     - ``011000``
     - 3
     - 6.3 to the last edge of ring cycle 6
     - 7.3 to the last edge of ring cycle 7
     - none
   * - 8, 9
     - ``001000``, ``000000``
     - 3
     - ring cycles 7 and 8, 9 too at the latest phases
     - ring cycles 8 and 9
     - none
   * - 10, 11
     - ``000100``, ``000110``
     - 4
     - 10.0, 10.1 at the latest phases
     - 10.0, 10.1
     - none

The state is ``status_request``, the two stages of its synchronizer,
``status_acknowledge_low`` and the two stages of its synchronizer.

As a main reset fell, ``COMMIT`` read 1 at every place up to ring cycle 7 and
0 from ring cycle 8 on. Main resets in configuration steps 1 to 12 hand the
set over again. In steps 13 and 14 the main side had dropped its acknowledge
before the reset, and the ring side, which sees the main side's reset only
through its synchronizer, ends the hand-over on ring edge 8 before it sees
the reset. The reset clears the configuration that the main domain had
applied, and no outcome of the set reaches ``STATUS``. The status steps that
fall in the same two ring cycles show the same loss. The first sweep judged
these places by the interface notes as they then stood, which promised the
set taken again whenever ``COMMIT`` read 1, and ``main_reset`` failed there
at both periods (12 errors each). The notes now give this exception, with
the eighth ring edge and the one ``clk`` period before ring edge 6 in which
either outcome is allowed (Otemanu-MCA interface, section Resets; design
review, section Hand-over reset review), and the sweep judges each place by
them: a set taken again before that period, cleared after ring edge 6,
either within it.

A ring reset lets the cut set's event reach ``STATUS`` afterwards in
configuration steps 2 to 12 and status steps 1 to 4. In configuration step 1
the request drops before the main side samples it, and from status step 5 on
the event had reached ``STATUS`` before the reset cleared it. Double resets
never let an event through.

At 9.0 ns and the early phases, status step 1 lies only at the last ``clk``
edge of ring cycle 3. At the latest phases the whole status hand-over comes one
ring cycle later. The phase strata of the sweep allow for both.

What the sweep does not reach:

- A reset falls once in each interval between two edges, between a tenth and
  a half of the way to the next edge. No reset falls on an edge, and commits
  whose span has a ring edge within 20 ps of a ``clk`` edge are skipped.
- Only the states of clean hand-overs are steps. A second reset while a cut
  hand-over recovers, for example during the request that a main reset
  raises again, is not swept.
- The status hand-over is swept only in its place after the commit's event, so
  each reset meets one pairing of a configuration step with a status step.
  Status hand-overs started by a stream error or a ``SYMBOLS`` report are met
  only by the delays after a short symbol in ``ring_reset`` and by chance.
- Every reset lasts its minimum length.
- Each place is met once, at one phase between the clocks, and the places of
  a ring cycle all take their phase from one twelfth of the ``clk`` period.

Hand-over margin
----------------

A hand-over keeps its count of ``ring_clk`` cycles only while the answering
side's reply reaches the requesting side's first synchronizer stage before the
ring edge after the one that launched the request. The configuration hand-over
then ends on the eighth ring edge. We count the stages in ``top_cdc``:

- The request reaches the first stage of the answering side's synchronizer,
  which in the worst phase captures it up to one ``clk`` period after it
  arrives.
- The second stage takes one period more, and the answering register one more.
  In the netlist ``config_acknowledge_low`` takes the second stage's output at
  its D pin, and ``status_request`` falls on the edge after
  ``status_acknowledge_low_seen`` falls.
- The answer then crosses back to the first stage of the requesting side's
  synchronizer.

With the ring period R and the ``clk`` period T this gives::

   margin = R - 3T - crossing 1 - crossing 2

where a crossing is the launch register's clock arrival, plus the data delay
and the setup time at the first stage, less the first stage's clock arrival.
The release half of each hand-over uses the same nets with the other
transition, so each crossing is taken as the worse of rise and fall at the
first stage's D pin. A late answer costs the hand-over one ring cycle.

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Crossing 1, ``ring_clk`` to ``clk``
     - Crossing 2, ``clk`` to ``ring_clk``
   * - configuration
     - ``config_request`` to ``u_config_request_sync``
     - ``config_acknowledge_low`` to ``u_config_acknowledge_sync``
   * - status
     - ``status_acknowledge_low`` to ``u_status_acknowledge_sync``
     - ``status_request`` to ``u_status_request_sync``

``flow/checks/handover_margin.tcl`` loads the top's final database with the
Liberty files of one corner, the partition's view of that corner, the
extracted SPEF of that corner and the functional constraints. Each corner,
slow and then fast, has a session of its own, because a session with several
corners loaded mixes their delays. The registers are found from their RTL
names, and each must match exactly one cell. For each crossing the session
keeps the slack under the constraints' bound, then sets ``set_max_delay 0``
from the launch register's clock pin to the first stage's D pin without
``-ignore_clock_latency``. The timer's path then holds both propagated clock
arrivals, the derates and the setup time, and the report gives each piece.

``flow/checks/handover_margin.py`` adds the cycles at today's period and at
the slower grade's (``CLK_PERIOD_NS`` and ``SLOWER_GRADE_PERIOD_NS``), with R
from the session's ``ring_clk``. It also checks that the timer took both clock
arrivals: the capture edge lies after 0 and by the first stage's own clock
arrival, the launch register's output comes after its clock arrival, and the
slack equals the required time less the arrival. It fails on a margin below
0, on a missing, cut-short or unparsed report line, on a register found other
than once and on a driver of a measured path, clock paths included, without
parasitics.

The two crossings are far from equal. ``clk`` reaches its registers 4.1 to
4.5 ns into its tree at the slow corner and ``ring_clk`` 0.9 to 1.0 ns, so
crossing 1 is negative and crossing 2 carries the difference. Only their sum
enters the margin.

.. list-table:: Hand-over margin on the release 1.3.1 layout, ``make check-handover-margin`` (ns)
   :header-rows: 1

   * - Hand-over
     - Corner
     - Crossing 1
     - Crossing 2
     - Margin at 9.0 ns
     - Margin at 10.0 ns
   * - configuration
     - slow
     - -2.356
     - 4.524
     - 10.831
     - 7.831
   * - status
     - slow
     - -2.174
     - 4.332
     - 10.842
     - 7.842
   * - configuration
     - fast
     - -0.954
     - 1.808
     - 12.146
     - 9.146
   * - status
     - fast
     - -0.893
     - 1.738
     - 12.155
     - 9.155

The slow figures lie 0.67 ns below the 11.5 and 8.5 ns that the design review
recorded from the same layout (section Hand-over reset review), mostly because
the constraints' derates of 5% make each launch clock late and each capture
clock early. On the ``clk`` side that spreads one tree of about 4.3 ns against
itself. A scratch session with the derates set to 1, not part of the check,
gave 11.404 and 8.404 ns for the configuration hand-over at the slow corner.
The setup uncertainty of the constraints (0.3 ns) is left out of each
crossing, although the slack holds it. Counting it at both first stages would
take 0.6 ns more from every margin.

Under the constraints each crossing is bounded by one ``clk`` period alone,
and had 8.09 to 8.71 ns of slack. That bound does not hold the sum. Either
this check or a constraint that bounds each crossing so that the sum holds
would close the risk. We chose the check, because a constraint would change the
hand-off constraint sets.

The fault target gives both configuration crossings 7 ns of wire into their
first stage (``tests/cases/handover_margin/slow_crossings.tcl``, taken as
7.35 ns with the derate). Both crossings still meet the constraints' bound,
with 0.745 ns of slack at the worst. The check must fail the four
configuration rows and nothing else. It did::

   FAIL configuration hand-over, slow, clk 9.0 ns: margin -3.868 ns
   FAIL configuration hand-over, slow, clk 10.0 ns: margin -6.868 ns
   FAIL configuration hand-over, fast, clk 9.0 ns: margin -2.553 ns
   FAIL configuration hand-over, fast, clk 10.0 ns: margin -5.553 ns

The check leaves out clock jitter, for which only the uncertainty above would
stand, the time that a first stage needs to resolve, which the two-stage rule
leaves to the second stage, and hold and glitches on the crossings, which the
constraints leave to the hand-over.

Status hand-over after a main reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A status hand-over that a main reset cuts keeps its word only while the main
side's deciding sample of the acknowledge comes after the ring side has taken
or dropped the old request. The minimum low time of ``rst_n`` (80 ns) was
chosen for that (Design review, section Status word reset review, S1 and S2). The same sessions read the delays
of that argument, and the check adds four rows, one for each corner and period.
We count the edges in ``top_cdc`` and ``mca_reset_sync``:

- R0 is the last ring edge at which ``u_status_request_sync.stage1`` catches
  ``status_request``. The second stage follows on the next ring edge, and the
  ring side takes the request and drives ``status_acknowledge_low`` low on the
  edge after that, at R0 plus two ``ring_clk`` periods.
- The reset clears ``status_request`` through the clear arc of
  ``u_main_reset.stage2`` and its own. The first stage can still keep the
  request when the low level arrives after its setup time before R0, so the
  pin may fall up to the assertion term A before R0.
- The pin rises L later. ``u_main_reset.stage1`` may leave reset on any clk
  edge E1 that the rise reaches before the edge plus its removal time, which
  places E1 no earlier than the rise plus the release term B.
- ``u_main_reset.stage2`` follows on E2 and releases the main side of
  ``top_cdc``. ``u_status_acknowledge_sync.stage1`` samples first on E3, two
  clk periods after E1, and that sample decides. If it still finds the
  acknowledge high, ``status_start`` loads a new word on E5, and the
  acknowledge of the old take ends the new hand-over before its word is taken.
- The take reaches that first stage after the acknowledge crossing C, the
  falling row of ``status_acknowledge_low`` in the crossing table.

With T the ``clk`` period and R the ``ring_clk`` period this gives::

   margin = L + 2T - 2R - A + B - C - U

where

- A is the reset's delay from the pin to the first stage's D pin, plus the
  setup time, less that stage's ``ring_clk`` arrival,
- B is the delay of the rise from the pin to the reset pin of
  ``u_main_reset.stage1``, less the removal time and that register's ``clk``
  arrival,
- U holds the setup uncertainty of ``clk`` and of ``ring_clk`` once each, for
  the two periods of each clock between the edges compared.

L is ``MAIN_RESET_NS`` of the testbench, which the Makefile reads, so that the
simulations and the layout hold the same minimum. Unlike the crossing rows,
this margin grows with the period, because L is fixed in ns.

The timer follows a register's clear arc only when
``sta_preset_clear_arcs_enabled`` is set. The session sets it, bounds the way
from ``rst_n`` through the reset pin of ``status_request`` to the first stage's
D pin with ``set_max_delay 0``, and takes the falling path. Its arrival counts
from the pin's own arrival, after the constraints' driving cell (0.026 ns at
the slow corner), and the capture is the early ``ring_clk`` arrival. The
constraints cut hold checks from ``rst_n``, the removal check included. The
session takes that back with ``unset_path_exceptions -hold``, sets
``set_min_delay 0`` to the reset pin of ``u_main_reset.stage1`` and takes the
rising path with its early arrival, the removal time and the late ``clk``
arrival. U is read from the required times of the acknowledge crossing and of
the assertion path, and the session's log lists the reset pins that the
assertion passes. With the clear arcs off again, as sign-off times them, the
check keeps the worst recovery slack of the reset pins on the assertion's way
(``u_main_reset.stage2`` and ``status_request``) and of
``u_main_reset.stage1`` as the bound slack of each path. It fails on a margin
below 0 and, as for the crossings, on any path that is missing, found more
than once, not timed by the pin-to-pin bound, timed as another check or
without parasitics.

.. list-table:: Status hand-over after a main reset of 80 ns on the release 1.6 layout, ``make check-handover-margin`` (ns)
   :header-rows: 1

   * - Corner
     - A
     - B
     - C
     - U
     - Margin at 9.0 ns
     - Margin at 10.0 ns
   * - slow
     - 5.775
     - -3.737
     - -2.171
     - 0.600
     - 10.058
     - 12.058
   * - fast
     - 2.283
     - -1.460
     - -0.859
     - 0.600
     - 14.516
     - 16.516

At the slow corner the bound slack is 2.375 ns for the assertion, set by the
recovery check of ``status_request``, and 7.997 ns for the release. The
10.058 ns agree with the design review's figure of at least 10 ns.

The constraints bound each reset pin but time no clear arc, and they bound the
wire from ``status_request`` to the first stage only by one ``clk`` period. A
layout can therefore meet them and still lose this margin, which the fault
target shows.

The check takes its top from ``HANDOVER_TOP`` (``mca_top`` by default), with the
database and constraints from that top's ``_DIR`` and ``_SDC`` variables. For
another top the results go to folders with the top's name appended, such as
``build/checks/handover_margin_mca_top_c24``. The 24-cell derivative has the
same instance and register names and can run the same target with
``HANDOVER_TOP=mca_top_c24`` once its build exists.

The fault target of these rows is ``make check-handover-margin-reset-fault``.
It runs the check twice, and each run must fail the four rows of the status
hand-over after a main reset and nothing else. The first run reads
``tests/cases/handover_margin/slow_reset.tcl``, which gives 7 ns to the
``rst_n`` wire into ``u_main_reset.stage2``, 2 ns to the reset wire into
``status_request`` and 8 ns to that register's clear arc. Both reset pins still
meet their recovery bound, the worse with 0.276 ns of slack at the slow
corner. The second run sets L to 36 ns, the four ``clk`` cycles that release
1.3.1 allowed at 9.0 ns. On the release 1.6 layout the target gave::

   FAIL status hand-over after a main reset, slow, clk 9.0 ns: margin -7.516 ns
   FAIL status hand-over after a main reset, slow, clk 10.0 ns: margin -5.516 ns
   FAIL status hand-over after a main reset, fast, clk 9.0 ns: margin -3.224 ns
   FAIL status hand-over after a main reset, fast, clk 10.0 ns: margin -1.224 ns
   FAIL status hand-over after a main reset, slow, clk 9.0 ns: margin -33.942 ns
   FAIL status hand-over after a main reset, slow, clk 10.0 ns: margin -31.942 ns
   FAIL status hand-over after a main reset, fast, clk 9.0 ns: margin -29.484 ns
   FAIL status hand-over after a main reset, fast, clk 10.0 ns: margin -27.484 ns

These rows leave out the time that a first stage needs to resolve, as the
crossing rows do, and the configuration hand-over, whose behaviour after a
main reset the interface notes (Resets) describe. A scratch session with the
derates set to 1, not part of the check, gave 11.177 ns at the slow corner and
9.0 ns, 0.914 ns more. About half of that comes from the ``clk`` tree, which the
derates take late at ``u_main_reset.stage1`` (4.555 against 4.338 ns) and early
at the acknowledge synchronizer (4.087 against 4.302 ns), although both hang
on one tree.

Equivalence of the top
----------------------

Sign-off's ``equiv`` compares the top's final netlist with the synthesis of the
RTL. ``make equiv-mca_top`` also proves the final netlist equal to the RTL with
the equivalence checker, as CI does for the placed partition. Both clocks are
listed, ``scan_en`` is held at 0, the scan outputs are left out of both sides,
and the partition and the SRAMs are compared at their pins. The proof takes
about 11 s.

Its fault target, ``make equiv-mca_top-fault``, gives the checker a copy of the
final netlist in which the first ``sg13g2_nand2_1`` on a net of the ring node
is a ``sg13g2_nor2_1`` (``tests/cases/equiv/swap_cell.py``). The target passes
only when the checker reports a difference, not when it ends without an answer.
The same swap in the sequencer's state logic, or on a net of the result unit,
left the checker without an answer.

TopMetal2 spacing
-----------------

``flow/checks/tm2_spacing.py`` applies the kit's rule TM2.bR to TopMetal2
drawing (134/0) with KLayout. The parts of lines wider than 5 um are found by
an opening of 2.5 um, and any TopMetal2 edge closer than 5 um to such a part,
where the two run side by side for more than 50 um, is a violation. As in the
kit's rule, one wide line of the two is enough. Inductors are not taken out,
because the block has none.

It runs on ``build/mca_top/final.gds`` once that exists. Until then it runs on
a good case generated by ``tests/cases/tm2_spacing/make_gds.py``, with the top
grid's 16 um straps 9 um apart, narrow lines 2 um apart and wide ones 3 um apart
over exactly 50 um. The bad case adds two 12 um straps 4 um apart over 60 um and
a narrow line 3 um from a wide strap over 200 um. Both were reported.

Released GDS
------------

Every level stands as its release 1.6 layout, the partition in all four places
of both tops. ``make check-gds-digest`` computes the content digest of each
final GDS with ``flow/handoff/gds_digest.py``, as the hand-off's GDS_CONTENT
gives it (dates zeroed), and fails unless it equals the released digest
recorded in ``flow/handoff/released_gds.txt``:

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Content digest
   * - ``mca_antenna``
     - 1.6
     - ``5ffc12f1df3643ec...``
   * - ``mca_top``
     - 1.6
     - ``c44f19d45be742ef...``
   * - ``mca_top_c24``
     - 1.6
     - ``38118c004bb1da46...``

A listed level without a GDS, a GDS that ends before its end record and a
line of the file that cannot be read fail as well. A new release of a level
changes its line in the commit that changes its layout.

The fault target copies the partition's GDS with the first drawn polygon of
its top cell (a Metal1 shape, layer 8/0) moved 10 nm east
(``tests/cases/gds_digest/move_shape.py``). The script reads both files with
KLayout and stops unless they differ by that polygon alone. The check must
then fail the partition and nothing else. On the release 1.6 build it gave
``ec54267e...`` against ``5ffc12f1...`` and passed both tops. Each digest takes
about 8 s.

Clock slew
----------

The check reads the tightest ``set_max_transition -clock_path`` of the
constraint sets of each mode, top and partition. No constraint set has one
today, so the check says so and passes. Where one is set, each flat session
reads the propagated slew at every pin that a clock reaches (tree buffers,
clock gates, muxes and the clock pins of flops and SRAMs) and fails on every
pin over the limit, and also when no clock tree is built. The fault target
adds a limit of 0.01 ns to the functional constraints
(``tests/cases/clock_slew/tight.func.sdc``). About 13,700 of 13,719 clock pins
were reported over it.

Hand-off constraints
--------------------

The flow's SDCs place every port budget at the mean clock arrival through the
sign-off helper (``[at_mean_arrival clk]``), which only reads on this machine
and picks its register in whatever database the SDC is read with. ``make
handoff-sdc`` writes the hand-off copies with ``flow/handoff/resolve_sdc.tcl``.
It loads each level's final database as the closing stage times it: the slow,
typical and fast corners, at the top the two shift scenes as well, the
extracted SPEF of each corner, and then the constraints read once more. Every
call of the helper is recorded, and the copy replaces it by what it returned,
``[list -clock clk -reference_pin [get_pins {...}]]``, and leaves the helper's
``source`` line out. The top's two modes are resolved in one session, as its
flow reads them, and each partition SDC in a session of its own. The first
three lines of a copy name the flow's SDC, the database with its sha256 digest
and the checkout, and say whether the checkout had uncommitted changes.

The slower grade's copies are written by the same sessions with
``::clk_period_ns`` set to ``SLOWER_GRADE_PERIOD_NS`` (10.0, the Makefile's one
place of that period) before any constraint is read. They go to
``build/handoff_sdc/grade_10p0`` with the same names, and ``make handoff``
copies them to ``build/handoff/constraints/grade_10p0``.

``check-handoff-sdc`` times each final database twice, with the flow's SDCs and
with the hand-off SDCs, in sessions set up like the generator's. Both are read
plainly with ``read_sdc``, as sign-off reads them. At every mode and corner of
the session it compares the worst setup and hold slack over all endpoints, over
the paths from the data inputs and over the paths to the outputs, printed to
0.1 ps. The tolerance is zero, because both sides refer to the same register.
The cases are the top with both modes and the partition's four SDCs (two
modes, two budgets), once at 9.0 ns and once at 10.0 ns, where both sides read
their constraints with ``::clk_period_ns`` at 10.0. Each session also reports
the period of ``clk`` in its own mode. ``flow/checks/sdc_compare.py`` prints
one table with a row for each period, level, budget, mode and corner, and
fails on any difference, a functional session that timed ``clk`` at another
period than its case's, a missing or cut-short report, an unparsed line, a mode
without a slow or fast row, and a hand-off SDC that still reads the helper.
The period is checked because both sides could otherwise agree at the wrong
one. On the 1.3 layout built at 9.0 ns all 34 rows were the same. At 10.0 ns
every setup figure of a functional session lay exactly 1 ns above the 9.0 ns
one, and hold and scan shift did not move.

The top's figures equal those of its closing stage's report. The partition's
output paths read 0.4 ns better than there, because its flow reads every output
delay that much tighter behind the tree.

The fault target raises the ``-max`` output budget of ``ant_ready`` by 2 ns
in a copy of the partition's functional hand-off SDC
(``tests/cases/handoff_sdc/raise_budget.py``) and times the second budget's two
modes with it. It must fail ``func`` at the slow, typical and fast corners and
nothing else. On the 1.3 layout the budget went from 5.8 to 7.8 ns and the
worst setup at the slow corner fell from +0.295 to -1.364 ns (on 1.0.1, 6.1 to
8.1 ns and +1.156 to -0.671 ns).

The same target then gives the partition's functional copy written at 9.0 ns
as the 10.0 ns copy, and times it against the flow's SDC read at 10.0 ns. It
must fail on the period of the hand-off session and on setup at all three
corners. On the 1.3 layout the worst setup at the slow corner read +1.295 ns
with the flow's SDC and +0.295 ns with the copy, and hold agreed.

Weak-cell bound
---------------

The testbench's ``sinr`` run reads the weak cell of the review symbol from the
result words and compares its ``sinr_q8`` with the bound of the
specification's signal targets when it is given ``+weak_bound``. Sign-off's
runs compare the words alone, because the contract misses the bound and a
failing run would leave sign-off's mutants and coverage uncounted. The check
fails today, with the weak cell at 234 against 576, and signoff/pending lists
it. It was also seen to fail on a copy of the case without the weak cell and
on one whose record 8 is another cell.

Mutant proofs
-------------

The function sign-off's mutant check replaces a mutant that changes no output
by another draw when its own proof shows that. On the whole top that proof
ends after 20 s of CPU, and the five survivors of release 1.1's draw stayed
undecided (signoff/pending, ``mca_top:mutants``, reason starting 'tool:').
Release 1.3's draws left seven more. Three of the partition's (4, 96 and
110) stayed undecided in the same way, four change only SRAM pins (the
partition's 111, 112 and 113 and the top's 94, control), and the partition's
0 can't be proved by the sign-off because the bank SRAMs are cut out. This
check stands in for the sign-off's proof on those thirteen, and on nothing
else: it does not draw mutants and does not judge the bench.

``tests/mutant_proofs/run.py`` reads ``tests/mutant_proofs/proofs.toml``. Each
entry names a mutant, a scope (a module of the RTL, with the units that the
argument needs kept and every other unit and macro cut out) and either the
mutation, as exact text edits of a copy of the RTL, or a property. Yosys reads
the copies with ``read_slang`` and flattens the scope. Each cut-out instance
becomes free inputs (its outputs, the same for both copies) and compared
outputs (its inputs), so the proof's neighbours can do more than the real ones.
``scan_en`` and ``test_mode`` are held at 0, as the interface notes hold them
in functional mode. Every register starts at zero. Clocks are free inputs and
asynchronous resets act at once (SymbiYosys ``multiclock``), and the kit's
clock gate is modelled from its function in ``tests/mutant_proofs/gate_cell.v``
(a latch open while the clock is low, and an AND gate). Resets reach the units
through the design's own reset synchronizer.

- ``equivalent``: a miter of the RTL and the mutated RTL. ABC's signal
  correspondence and then PDR prove that no output of the scope, and no
  register but the mutated one and the clock gates' latches, ever differs.
- ``property``: an assertion on the RTL alone. For ``excess``, for the
  ``busy`` mutant and for the clamp of ``direct_word`` the entry's
  ``argument`` says why the property makes the mutant change nothing; the
  ``busy`` invariant is proved by 4-step induction (one clock, no clock gate
  in its scope) with the steps it needs asserted and proved with it.
- ``write_bank_never_reset`` assumes that no head tap reaches the profile
  before the first cell start after a main reset, and
  ``head_valid_after_cell_start`` proves that on the sequencer, the combiner
  and the partitions' command and tap units. A run that leaves the second out
  fails the first.
- A partition mutant sits in ``u_ant0`` of the top bench. A scope of
  ``mca_top`` mutates that instance alone, through renamed copies of
  ``mca_antenna`` and of the mutated unit (``short_symbol_never_reset``).
- ``read_register_never_reset`` is a miter of the partition with the symbol
  buffer, the load and the cancel kept. It assumes that the load and the cancel
  take ``read_data`` only after a read of the selected buffer since the reset.
  ``read_data_after_read`` proves that on the partition with its control, with
  the steps it needs asserted and proved with it, and assumes the swap commands
  that ``swap_apart_from_cells`` proves the top sends: a swap only while
  ``sts_busy`` is low and never in the cycle after another command. A swap
  during a load breaks it, which the fault target shows.
- ``no_cell_after_reset`` proves that no swap or cell command reaches
  ``u_ant0`` within 200 edges of the end of its reset, so that the stray load
  that mutant 110 starts after a reset (idle from the 104th edge) meets no
  cell. Why the stray load's writes to bank A and its steps of the pilot
  sequence are redone before anything reads them is the entry's argument, read
  from the RTL and not proved.
- ``forward_sums_above_clamp`` needs ``bank_writes_clean``. The banks' read
  data are free inputs. ``bank_writes_clean`` shows that no word written to
  a bank holds -32,768 in a half. ``forward_sums_above_clamp`` shows that
  every read of a forward butterfly is made and finds a word written since
  the last reset (tracked from the banks' pins in the monitor), assumes
  clean data in the cycle after such a read, and bounds every forward sum
  at -65,534. That a bank returns the word last written is the one step
  that no proof here checks. ``forward_sums_above_clamp`` runs by 3-step
  induction, with the transform's pipeline, the load's progress and the
  filling of both banks asserted and proved with the claim.

``run.py`` reads the sources of a design file, ``design.json`` unless
``--design`` names another. It resolves the RTL's conditional blocks itself,
with the file's defines and ``SYNTHESIS``, which the reader defines, because
it names and stubs every module from the text. An entry can carry a ``draws``
table that gives its mutant's label in another top's draw. With ``--design
designs/mca_top_c24.json`` only those entries run, on ``mca_top_c24`` at 24
slots, and ``mca_top`` in their top and keep lists stands for ``mca_top_c24``.
``make check-mutant-proofs-mca_top_c24`` runs them: the derivative's survivors
3, 20, 28 and 95 and the guarantee of 95, five of five proved in 137 s. ``make
check-mutant-proofs-fault-mca_top_c24`` runs the bad inputs whose ``draws``
name the derivative, today the profile's address change, which reaches the
main macros and the extensions. It failed with a counterexample in 9 s.

SymbiYosys gives ``pdr`` the anytime schedule over several outputs (``-l``).
The entries of mutants 4 and 110 toggle it off again with a second ``-l`` in
their engine, which brought ``read_data_after_read`` from 140 s to 10 s and
``read_register_never_reset`` from 560 s to 280 s.

The multiclock model samples every clock, latch enable and data signal on
the step before. The samples of data would start free, and differently in
the two copies of a miter, so the prover could not match the copies' clock
gates and every register behind them. The runner starts them at zero. The
sampled clocks and enables start at the level that shows no edge on the first
step, so the data samples are written before anything reads them, and the
start changes no behaviour. It took ``short_seen_never_reset`` from 54 s to
12 s.

SRAM model
~~~~~~~~~~

A mutant of a read enable changes only SRAM pins. With the macros cut out
those pins are compared outputs, and such a miter fails at once although no
port of the block may change. An equivalence entry with ``memories = true``
keeps the SRAM wrappers (``rtl/mca_sram_*.sv``), reads the macros as black
boxes (``tests/mutant_proofs/sram_boxes.v``) and puts a model in place of
each macro port, shared by the two copies:

- A write (``MEN`` and ``WEN``) in one copy must be a write in the other, to
  the same address with the same mask and the same data under the mask. The
  clock and ``DLY`` pins must be equal and ``BIST_EN`` low. This keeps the
  memory contents of both copies equal at all times.
- A read (``MEN`` and ``REN``) loads a free word into that copy's output. When
  both copies read the same address of the port in one cycle, they load the
  same free word.
- The output holds between reads, and starts as a free word that both copies
  share.

The model allows all that the macro does. The kit's model and datasheet give
a one-cycle read whose output holds until the next read, and a write with
``REN`` high as a write-through whose output is the written word. With equal
contents two reads of one address return the same word, whatever it is, and
the model lets every other read return anything. A run of the design in which
an output differs is therefore also a run of the model up to the first cycle
in which an output or a write differs, and that cycle fails the proof. The
model forgets that two reads of one word with no write between return the same
word, so it can fail where the design does not, never the other way. It takes
a read on one port of the two-port macro that meets a write of the same word
on the other as the same in both copies, as the kit's model has it. The RTL's
assertions keep the transform's reads off a pending write.

Three more keys serve these entries. ``cut`` names wires to cut in both
copies. The wire's driver becomes a compared output, and its readers read a
free input shared by both copies. That only adds behaviour, so a proof that
passes holds without the cut. The SRAM entries cut the read data where the
units use it (the butterfly's zeroed inputs, the taps and cancel units' gated
words, the load unit's gated grid words, the cancel unit's received words), so
that the arithmetic behind drops out of the miter. ``observe`` exposes wires
for the monitor without comparing them, and a monitor's ``steps`` are asserted
in one property with the equivalence.

Each SRAM mutant is proved in two entries. A property on the RTL alone, with
the units that issue the accesses kept, states when the read data is used.
The equivalence assumes that property of the RTL copy and proves that no
output of the scope differs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Property on the RTL
     - Equivalence, scope
   * - 113, ``read_enable[1]`` stuck at 1
     - ``grid_read_before_use``, the load and cancel units take the
       processing buffer's data only in the cycle after its register loaded,
       with no swap between
     - ``symbol_buffer_read_enable1_stuck``, the partition with the symbol
       buffers, load and cancel units
   * - 111, ``!bank_a_write1_next`` stuck at 1 in ``bank_a_read_enable1``
     - ``bank_a_read_before_use``, each user of a bank A read register (the
       butterfly on an input it does not zero, the taps and cancel units) takes
       it only in the cycle after it loaded
     - ``bank_a_read_enable1_in_writes``, the partition with the transform,
       taps and cancel units
   * - 112, ``!skip_read0`` stuck at 1
     - ``bank_a_read_before_use``
     - ``bank_a_skipped_read0_made``, as for 111
   * - 94, ``read_bank`` stuck at 0 for bank 0
     - ``profile_read_write_apart``, no read request of a profile bank meets
       a write of it
     - ``profile_read_bank_stuck``, the top with the profile and the results
       unit

Two properties assume the partition's inputs as the interface notes give them
(Otemanu-MCA interface, section Partition ports). ``bank_a_read_before_use``
lets a keep decision arrive only within 6 cycles after a head tap.
``grid_read_before_use`` allows no ``SWAP`` while ``sts_busy`` is high, and
none in the cycle after a ``CELL`` either, when ``sts_busy`` has not risen
yet. The interface notes state both rules, and ``swap_apart_from_cells``
proves at the top that the sequencer keeps them. Without the second the
property fails, because a cell would then read one buffer and use the other's
register.

The results unit is kept in ``profile_read_bank_stuck`` because it takes the
profile's ``read_data`` only while ``read_valid`` is high. With the unit cut
out, ``read_data`` is compared in every cycle, and at 24 slots the extension's
select can show a data register changed by the mutant's extra read in a
cycle without ``read_valid``. That scope failed on the derivative. On
``mca_top`` the entry now takes about 20 s instead of 2 s.

The properties need steps on the way that the prover does not find alone
(phase of each unit, words in flight against counters, the transform's
pipeline against its sequencer, the taps unit draining before its done). With
them ``bank_a_read_before_use`` and ``profile_read_write_apart`` are proved by
6-step induction (``smtbmc`` with z3, three clock cycles), and
``grid_read_before_use`` by PDR. Every induction entry runs on z3 rather than
Yices, because its scope holds wide sums (the metrics' 56-bit moments, the
transform's products), where the installed Yices can pass a false property.
z3 takes ``forward_sums_above_clamp`` from 45 s to 443 s. ``profile_read_write_apart`` keeps the
sequencer, combiner, metrics, results, profile and the partitions' command
and tap units. It counts the head taps of partition 0 from its taps unit
through the combiner to the metrics' steps, and the cells started and not
yet accepted against the metrics, the queue and the port.

Only the prover's PASS passes. A counterexample, a time-out (30 minutes an
entry), an edit whose text is not found exactly once, or any tool error fails
the entry and the check. The run records Mutant proofs and Mutant proofs with
the SRAM model give each entry's time. The six entries of release 1.1 take
about two minutes together. The whole-scope miters of the ``excess`` and
``busy`` mutants, tried first, had not ended after 15 minutes each, which is
why those two are proved as properties. So is the clamp of ``direct_word``:
its miter under the sum bound had not ended after 30 minutes, with PDR or
with 3-step induction. A property entry with edits is proved on the edited
RTL.

The fault target runs ``tests/cases/mutant_proofs/proofs.toml``, twelve bad
inputs that must all end with a counterexample:

- The ``write_bank`` scope and assumption with a change that ports do show
  (the register never takes bank 1).
- The property that ``take_step`` is never true.
- The ``short_symbol`` scope with the register also blind to ``seen_word``, so
  that the first word after a reset reads as the end of a short symbol.
- The ``read_register`` scope and assumption with ``read_register[0]``
  loading the inverted SRAM output.
- The claim of ``read_data_after_read`` with swaps at any time.
- No swap ever reaching ``u_ant0``, on the monitor of
  ``swap_apart_from_cells``.
- The claim of ``no_cell_after_reset`` made for an arm, which needs no
  capture.
- Three changes behind the SRAM model, each under the assumption of the
  matching equivalence (buffer 1 never reads, the cancel unit's port 1 reads
  of bank A one word off, bank 0 of the profile read with address bit 0
  inverted).
- A miter of the clamp of ``direct_word`` moved to -32,759 under the bound
  that ``forward_sums_above_clamp`` proves.
- That entry's read claim on a partition whose transform starts with the
  load.

Macro clocks
------------

The SRAMs are clocked free in the RTL while most registers sit behind clock
gates (``sg13g2_slgcp_1`` in ``mca_clock_gate``, copied by the partition's
clock tree as ``*_copyN``). The clock tree step takes the SRAM clock pins off
the clock and joins each to a leaf net, which must be an ungated one. An SRAM
on a gated leaf stops whenever that gate is shut.

``flow/checks/macro_clocks.py`` reads the netlists of both levels, partition
first, and the Liberty of the cells and SRAMs (slow corner) for the direction
of every pin. It walks each clock pin of every ``RM_IHPSG13_*`` instance back
from driver to driver. A buffer (``sg13g2_buf_*``) or inverter
(``sg13g2_inv_*``) is passed through its ``A`` input, and the walk passes when
it reaches the ``clk`` port of the module. A clock gate, any other cell, a
constant, an undriven net, a net with two drivers or more than 64 steps fail,
and the line names the pin, the nets walked and the cell met. The partition's
SRAMs are ungated in the chip only if its own clock is, so the top's clock pin
of every partition instance is walked in the same way.

The clock pins are those that the Liberty marks as clocks. The BIST clocks
(``A_BIST_CLK``, ``B_BIST_CLK``) are not walked, because the BIST port is
unused, but each must be driven by a tie cell or a constant and fails
otherwise. A netlist without an SRAM, a cell that no Liberty describes or a
line that cannot be read ends the check with an error.

.. list-table:: Clock pins checked on the routed netlists of release 1.2
   :header-rows: 1

   * - Level
     - Pins
     - Cells to ``clk``
   * - ``mca_antenna``
     - ``A_CLK`` and ``B_CLK`` of both FFT banks, ``A_CLK`` of both symbol
       buffers
     - 5 to 7
   * - ``mca_top``
     - ``A_CLK`` of both profile banks
     - 27
   * - ``mca_top``
     - ``clk`` of ``u_ant0`` to ``u_ant3``
     - 32

All 12 pins were ungated. The fault target copies the partition netlist with
``B_CLK`` of ``u_fft.u_bank_b.u_macro`` moved onto the ``GCLK`` net of the
first clock gate (``tests/cases/macro_clocks/gate_pin.py``). The check failed
on that pin alone and named ``u_cancel.u_control_gate.u_cell``.

Period of clk
-------------

The period of ``clk`` is defined once, in ``constraints/period.tcl``, as
``::clk_period_ns`` (9.0 ns from release 1.3, 10.0 ns before). A session that times another speed grade sets
that variable before it reads the constraints, and the file then keeps the
session's value. The places that use the period read the definition where
their tool allows:

.. list-table::
   :header-rows: 1

   * - Place
     - How it gets the period
   * - ``constraints/mca_antenna.func.sdc``, ``constraints/mca_top.func.sdc``,
       ``constraints/first_budget/mca_antenna.func.sdc``
     - source the file: ``clk``, the neighbours' virtual clock and the
       one-period bounds of the resets and of the clock crossings
   * - ``flow/checks/block_views.sdc``
     - sources the file: ``clk`` and the neighbours' clock
   * - synthesis, the layout stages, sign-off, the flat timing and port slack
     - read the functional SDCs above; the file is an input of every stage's
       content stamp, so a change of the period runs the stages again
   * - ``Makefile``
     - ``CLK_PERIOD_NS`` is read from the file and passed as ``+period_ns``
       to the own checks' simulations (mask loop, weak bound, register loads
       and hand-over resets)
   * - hand-off SDCs (``flow/handoff/resolve_sdc.tcl``)
     - the number is written in place of the source line, so that each
       hand-off SDC stands alone

The slower grade's period, 10.0 ns, is given once, as ``SLOWER_GRADE_PERIOD_NS``
in the Makefile. The hand-over resets run at it beside ``CLK_PERIOD_NS``, and
the slower grade's hand-off SDCs, their check, the flat run and the block
views check of that grade pass it to their sessions, which set
``::clk_period_ns`` from it before they read any constraint.

Two places can't read it, and ``make check-period`` holds them to it. The
design configurations ``design.json`` and ``designs/mca_antenna.json`` are
JSON, and sign-off takes ``clk``'s ``period_ns`` and ``target_ns`` from them
and gives the bench ``+period_ns``. The bench's own default
(``period_ns`` in ``tb/mca_tb.sv``, 10.0 ns) is the slower grade's. It
applies only when no ``+period_ns`` is given, and the bench is locked, so the
check no longer holds it. The check also fails on a functional SDC or the block-view SDC that
does not source the file once or creates ``clk`` or the neighbours' clock with
any other period, and on a ``+period_ns`` written as a number in the
Makefile. Its fault target sets ``clk`` 1 ns slower in a copy of
``design.json``, and the check fails on that value alone.

Some numbers equal to 10 ns are not the period and are not held to it:

- ``period_ns = 10.0`` in the locked limits is the specification's longest
  period of ``clk``; a faster grade stays within it.
- The bench's default ``period_ns`` of 10.0, as above.
- The 10 ns bound on the resets in the scan shift SDC is a test-mode bound
  with 40 ns shift clocks, and the shift and ring periods (40 ns) belong to
  other clocks.
- Port budgets are given in ns, and stay as they are when the period moves.

Results on the placed netlists
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, setup WNS
     - 0.252 ns (``func``, slow), 1.173 ns (``scan_shift``, slow)
   * - flat timing, hold WNS
     - -0.565 ns at slow and -0.233 ns at fast, both modes, into SRAM data
       pins under ideal clocks
   * - flat timing, partition ports
     - every budgeted bit met, worst setup 1.196 ns (``u_ant0/rst_n``)
   * - clock insertion
     - fails, no clock tree at either level's placement
   * - scan shift
     - all 11 chains pass at 40 ns
   * - reset state
     - 9,200 values checked, none unknown
   * - mask loop
     - 6 cycles on every head tap
   * - TopMetal2 spacing
     - generated case only, no top GDS yet
   * - clock slew
     - no limit set

The insertion targets were tried once on a trial tree of the top (built in a
scratch folder, never used for the layout) with the routed partition. The
measurement ran and gave branches of 1.45 to 1.60 ns and partition insertion
of about 0.8 ns. These figures only show that the measurement works.

Power breakdown
---------------

Sign-off gives each level's power by group and each instance's power, but not
by unit. ``make power-breakdown`` (``flow/checks/power_breakdown.py``) reads a
sign-off run's ``power/instances.tsv``, activity and report with the final
netlist and DEF, and writes each level's power by unit: a unit's flops, macros
and clock gates by their instance path, and each logic cell by the unit of the
register or macro that its output cone reaches first. Clock tree cells, spares
and fill form rows of their own. It also gives the flops behind a clock gate,
each SRAM port's enable and access rate over the workload, and the clock tree's
cells, wire and padding chains. ``POWER_BUILD`` names the build folder, so any
earlier run can be read.

The script stops on a missing file, on a line of a report, netlist or DEF that
it cannot parse, and when the units do not add up to the reported total
within 1%. ``make power-breakdown-fault`` cuts the partition's power report in
the middle of a line and passes only when the script stops on that line.

``make power-compare`` sets two breakdowns side by side (``POWER_BEFORE``,
``POWER_AFTER`` and ``POWER_NAMES``) for the before-and-after tables of a
release. ``make register-loads`` counts, on the testbench's workload run, the
clk cycles in which each register of ``u_ant0`` and of the top's units changes
and each clock gate's enable is high. These targets measure and judge nothing,
so they are not in ``make checks``.

24-cell derivative
------------------

``make checks CHECK_TOP=mca_top_c24`` runs on the derivative the checks that
read the top's netlist or layout, with the partition's netlist, constraints,
corners and limits as for ``mca_top``, and the RTL checks with its define:

- quick: ``check-scan``, ``check-reset-state``, ``check-mask-loop``,
  ``check-tm2``, ``check-clock-slew``, ``check-macro-clocks``,
  ``check-handover-resets``, ``check-floorplan-mca_top_c24``,
  ``check-mutant-proofs-mca_top_c24``
- routed: ``check-flat``, ``check-block-views``, ``check-slower-grade``,
  ``check-handoff-sdc``, ``check-handover-margin``, ``check-weak-bound``
- faults: ``check-scan-fault``, ``check-reset-state-fault``,
  ``check-mask-loop-fault``, ``check-clock-slew-fault``,
  ``check-macro-clocks-fault``, ``check-handover-resets-fault``,
  ``check-status-hold-fault``, ``check-reset-length-fault``,
  ``check-sweep-symbols-fault``, ``check-floorplan-fault-mca_top_c24``,
  ``check-symbol-cells-fault``, ``check-mutant-proofs-fault-mca_top_c24``,
  ``check-flat-fault``, ``check-view-arcs-fault-mca_top_c24``,
  ``check-block-views-fault``, ``check-handover-margin-fault``

``check-symbol-cells-fault`` is the bad input of the sign-off goal
``bench_symbol_cells`` (at least 24). It runs the derivative's ``workload``
in the simulator on the case ``workload23``, whose symbols carry 23 cells,
and passes only when the bench passes and prints ``FIGURE symbol_cells 23``.
It took 8 s. Given ``workload`` instead, it printed 24 and failed. The mutant
proofs of the derivative are described in section Mutant proofs.

The derivative's module is ``mca_top_c24``, so the flat sessions link it by
that name, and the scan testbench and the block views wrapper are copied into
its check folders with the module renamed. ``check-floorplan-mca_top_c24``
judges the derivative's own placement with its settings
(``flow/mca_top_c24/settings.tcl``, read after mca_top's) on the same items
as ``check-floorplan``, and ``check-view-arcs-fault-mca_top_c24`` gives its
views the fast-as-slow copy. The hand-off SDCs are resolved on its final
database as ``build/handoff_sdc/mca_top_c24.func.sdc`` and
``.scan_shift.sdc``, and at 10.0 ns under ``grade_10p0``. The macro clock
fault target also moves the clock pin of the first profile extension
(``u_profile.g_bank[0].g_extension.u_extension.u_macro``) onto the GCLK net
of the top's first clock gate in a copy of the derivative's netlist, and the
check must fail that pin alone.

The floorplan check prints, without judging them, the fill of the column east
of the partitions (cells by their centre and the SRAMs, over the column's
width and the die's height) and of each channel. The specification (section
Derivative: 24 tracked cells) sized the derivative's column from every
standard cell of the top, 38.7% on release 1.4's final layout. The check
counts only the cells within the column, 36.0% on the same layout, because
about 61,000 um2 of cells stand in the stream strip and beside the
partitions. The channels hold no cells.

These stay with mca_top: the fault of the partition's hand-off SDC, the
generated TopMetal2 cases, the period, the released GDS, the equivalence of the
top and ``check-handover-margin-reset-fault``. The slowed main
reset of the latter is sized to mca_top's recovery slack of 0.276 ns. On the
derivative it leaves the status request's recovery check at -0.049 ns at the
slow corner, so the bad input no longer lies within the constraints.

On the derivative's first complete route, built from the sources and settings
of commit 9503f8b, every check of the list passed but ``check-tm2``, which
fails because the layout has no GDS yet, and every fault target caught its
bad input. The list ran in 163 s. Against release 1.4's ``mca_top``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``mca_top_c24``
     - ``mca_top`` 1.4
   * - flat timing, 9.0 ns
     - 223 passed; func setup +0.295 ns (slow), hold +0.128 ns (fast)
     - 223 passed; +0.121 ns, +0.128 ns
   * - worst partition port, setup
     - +0.556 ns, ``rst_n`` of ``u_ant0``
     - +1.067 ns, the same bit
   * - insertion window of ``clk``, branches, skew
     - 4.497 to 4.951 ns, 3.920 to 3.930 ns, 0.454 ns
     - 4.486 to 4.931 ns, 3.907 to 3.930 ns, 0.445 ns
   * - flat timing, 10.0 ns
     - 223 passed
     - 223 passed
   * - block views
     - 8 of 8 at each period, largest difference +0.180 ns (west hold,
       slow)
     - 8 of 8, the same
   * - scan shift at 40 ns
     - 11 chains: 1,016 and 1,015 flops in each partition, 4,410, 4,246 and
       578 in the top
     - 11 chains, 2,759, 2,687 and 338 in the top
   * - macro clocks
     - 14 of 14 pins ungated (four profile SRAMs)
     - 12 of 12
   * - hand-off SDCs
     - 10 rows (the top at both periods), 0 failed
     - 34 rows with the partition's, 0 failed
   * - hand-over margin
     - crossings worst 7.776 ns, status after a main reset worst 8.918 ns
     - 7.829 ns and 10.263 ns
   * - floorplan, placed
     - 32 of 32, column fill 35.2% (700 by 4,966.92 um)
     - 28 of 28, 34.1% (460 um, the base placement)
   * - decap capacitance
     - 6.289 nF
     - 4.451 nF

The faults failed as on mca_top: 74 port rows under the tight constraints and
the cut net in all six sessions, chains 0, 2, 4 and 6, east setup at the slow
corner (-0.721 against +0.314 ns), the four configuration rows of the
hand-over margin (-3.923 ns worst) and the three spoiled floorplan items.
