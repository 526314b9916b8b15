Release 1.3.1: resets in every step of the hand-overs, and every survivor ended
================================================================================

Release 1.3.1 is a verification release on release 1.3's layout. The RTL,
constraints, floorplan and flow settings are 1.3's, and so are the netlists,
the layouts and every recorded figure. What changed is the testbench, the
fault cases, the own proofs, two own checks and the interface notes.

Unless a line names another run, the figures come from one ``make signoff
SIGNOFF_ARGS=--record`` of commit 9d58e23 from a clean checkout, with an empty
build folder and an empty HOME (run ``release_1_3_1``), followed by ``make
release`` and ``make handoff`` on the same build folder. Later commits change
documents and run records, and move three own proofs from Yices to z3
(section Own proofs on z3).

Commands
--------

.. code-block:: sh

   git clone <main> rel && cd rel && ln -s /var/cache/mca-rel131a build
   HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--record
   HOME=$(mktemp -d) make release
   HOME=$(mktemp -d) make handoff

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - sign-off of ``mca_antenna``
     - SIGNOFF PASS, 29 passed
     - within ``make signoff``
   * - sign-off of ``mca_top``
     - SIGNOFF PASS, 30 passed
     - within ``make signoff``
   * - own checks (``make checks CHECK_STAGE=final``)
     - every own check passes but ``check-weak-bound`` (listed, signoff/pending
       ``weak_bound``); ``check-handover-resets`` 6 of 6 runs with every step,
       ``check-mutant-proofs`` 20 of 20, ``check-flat`` 223 passed 0 failed,
       ``check-block-views`` 8 of 8, ``check-slower-grade`` 223 and 8 passed,
       ``check-handoff-sdc`` 34 rows 0 failed, macro clocks 12 of 12; every
       fault target caught its bad input
     - about 17 min
   * - ``make signoff`` as a whole
     - ends with an error on ``check-weak-bound`` alone
     - 3,165 s (53 min)
   * - ``make release``
     - release bars pass: SIGNOFF PASS ``mca_antenna`` (30 passed) and
       ``mca_top`` (31 passed), record 17 of 17 on each
     - 1,572 s (26 min)
   * - ``make handoff``
     - 83 files; flat runs of both budgets at 9.0 ns and of the second at
       10.0 ns 223 passed each, block views 8 of 8 at each period
     - 81 s

``runs/signoff.csv``, written by ``--record``, is byte for byte the file of
release 1.3's run: every recorded figure of both levels is 1.3's (partition
+0.442 / +0.132 ns, 16.119 mW, 427 nJ; top +0.628 / +0.115 ns, 69.386 mW,
1,839 nJ; 2,669 cycles a cell). Both levels' final netlists and DEFs are byte
for byte those of 1.3's release build (bb620d8), and so are the flat run's
table and the top's Liberty arcs. The hand-off's GDS content
digests are 1.3's: partition 622a0aa9..., top 453ebae0....

Resets in every step of both hand-overs
---------------------------------------

``main_reset``, ``ring_reset`` and ``both_resets`` each end with a sweep of
their own reset kind at its minimum length over every rising edge of either
clock in the 12 ring cycles after a commit, 72 resets a run, each from a
random start (verification notes, section Reset sweep). ``make
check-handover-resets`` runs the three with the probe at 9.0 and 10.0 ns and
requires every step of both hand-overs from each run's own kind.

.. list-table:: Steps met, ``make check-handover-resets`` (release run)
   :header-rows: 1

   * - Reset kind (run, seed)
     - Configuration, 9.0 ns
     - Configuration, 10.0 ns
     - Status, 9.0 ns
     - Status, 10.0 ns
   * - ``rst_n`` alone (``main_reset``, 7)
     - 14 of 14
     - 14 of 14
     - 11 of 11
     - 11 of 11
   * - ``ring_rst_n`` alone (``ring_reset``, 11)
     - 14 of 14
     - 14 of 14
     - 11 of 11
     - 11 of 11
   * - both (``both_resets``, 13)
     - 14 of 14
     - 14 of 14
     - 11 of 11
     - 11 of 11

The first sweep found that a main reset in steps 13 and 14 of the
configuration hand-over, the last two ``ring_clk`` cycles before ``COMMIT``
clears, leaves the set cleared with the reset, while the interface notes
promised it taken again whenever ``COMMIT`` read 1. ``main_reset`` failed with
12 errors at each period and in the sign-off's bench. A reviewer with no part
in the RTL, the bench or the finding judged it (design review, section
Hand-over reset review): the ring side sees a main reset only through its
two-stage synchronizer, so no ring side can see a reset in the last two cycles
before it ends, and a retake after the end would make ``COMMIT`` read 0 during
a hand-over or make the host's next commit ``COMMIT_LOST``. The RTL is
unchanged and the interface notes give the exception and the host's rule
(section Resets). No set or event is lost, corrupted or duplicated otherwise,
and no hand-over stalls: after every reset a fresh commit and a short symbol
reached ``STATUS`` in time. The reviewer also listed a risk the simulation
cannot show (H9): a main reset clears the status hand-over's data while the
ring side may be sampling it.

Outcomes per step are in Own checks, section Resets in the hand-overs. The
status hand-over is swept only where the commit's event puts it, and a second
reset during a recovering hand-over is not swept.

Every survivor of release 1.3's draws
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - What ends it
   * - top 3, ``phase == CANCEL`` stuck at 1 in ``busy``
     - own proof ``cancel_done_only_in_cancel`` (as in 1.3)
   * - top 20, ``stage2`` of the configuration request never reset
     - own proof ``config_request_stage2_never_reset`` (as in 1.3)
   * - top 27, ``short_seen`` never reset
     - own proof ``short_seen_never_reset`` (as in 1.3)
   * - top 94 (control), ``read_bank`` stuck at 0 for bank 0
     - own proof ``profile_read_bank_stuck`` with the SRAM model, resting on
       ``profile_read_write_apart``
   * - partition 0, no lower clamp in the Q half of ``direct_word``
     - no legal input reaches it: own proofs ``forward_sums_above_clamp`` and
       ``bank_writes_clean``. That a bank returns the word last written is
       assumed, not proved
   * - partition 35, the clamp at -32,759
     - caught by the bench: ``fullscale``'s fourth symbol changes 51 result
       words with the mutant in ``u_ant0``
   * - partition 4, ``read_register`` never reset
     - own proof ``read_register_never_reset``, resting on
       ``read_data_after_read`` and ``swap_apart_from_cells``
   * - partition 96 (control), ``short_symbol`` never reset
     - own proof ``short_symbol_never_reset``, at the top
   * - partition 110 (control), ``u_pilot_ls.running`` never reset
     - own proof ``no_cell_after_reset`` (no swap or cell within 200 edges of
       a reset's end; the stray load is idle from the 104th). That the next
       load redoes the stray load's bank A writes and sequence steps before
       they are read is argued from the RTL, not proved
   * - partition 111 (control), ``!bank_a_write1_next`` stuck at 1
     - own proof ``bank_a_read_enable1_in_writes`` with the SRAM model,
       resting on ``bank_a_read_before_use``
   * - partition 112 (control), ``!skip_read0`` stuck at 1
     - own proof ``bank_a_skipped_read0_made``, resting on
       ``bank_a_read_before_use``
   * - partition 113 (control), ``read_enable[1]`` stuck at 1
     - own proof ``symbol_buffer_read_enable1_stuck``, resting on
       ``grid_read_before_use`` and ``swap_apart_from_cells``

``make check-mutant-proofs`` proves all 20 entries (575 s of proofs in the release run; the slowest are
``bank_a_skipped_read0_made`` 134 s and ``bank_a_read_enable1_in_writes`` 116 s), and ``make
check-mutant-proofs-fault`` ends each of its 12 bad inputs with a
counterexample (in the release run, and on main with z3). The sign-off still lists the proved mutants as
survivors, because its own proof cuts the SRAMs out or does not end in time.

.. list-table:: Sign-off's mutants and coverage, new bench
   :header-rows: 1

   * - Level
     - Mutants, all / control
     - 1.3
     - Coverage, lines / branches
   * - ``mca_antenna``
     - 93.3% (28 of 30) / 75% (15 of 20)
     - 90% / 75%
     - 100% / 99.7%
   * - ``mca_top``
     - 90% (27 of 30) / 95% (19 of 20)
     - 90% / 95%
     - 99.5% / 97.3%

Own proofs on z3
----------------

The release run proved the three induction entries (``bank_a_read_before_use``,
``profile_read_write_apart``, ``forward_sums_above_clamp``) and one bad input
with ``smtbmc`` on Yices. Their scopes hold wide sums (the metrics' 56-bit
moments, the transform's products), where the installed Yices can pass a
false property, so they now run on z3. On main afterwards, with nothing else
running: ``make check-mutant-proofs`` 20 of 20 in 16 min 38 s
(``forward_sums_above_clamp`` 460 s against 45 s on Yices) and ``make
check-mutant-proofs-fault`` 12 of 12 counterexamples in 4 min 31 s. The
design files and every sign-off input are unchanged by the move.

Hand-off notes
--------------

- The integration notes quote release 1.3's own Liberty arcs (``make
  views-mca_top``, ``arcs.rpt``); the figures they replaced were 1.0.1's.
- ``make signoff`` runs ``check-slower-grade``: a flat run at 10.0 ns and the
  block views against it. In this run: flat 223 passed, 0 failed, and the views within 0.180 ns of
  it at every edge (8 passed), the same figures as ``make handoff`` gave for
  1.3.

Run times
---------

.. list-table::
   :header-rows: 1

   * - What
     - Time
   * - the sign-off's bench, twelve runs in Verilator at 9.0 ns (simulation
       only)
     - top 10.6 s, partition 10.0 s; ``main_reset`` 2.3 s, ``ring_reset``
       1.2 s, ``both_resets`` 1.0 s (1.3: 1.8, 0.8 and 0.6 s)
   * - sign-off checks (bench with its build, gatesim, mutants)
     - top 300 s, 567 s, 834 s; partition 257 s, 588 s, 748 s (1.3's run:
       top 308 s bench, 602 s gatesim, 827 s mutants)
   * - ``make check-handover-resets``
     - 41 s (both periods, six runs)
   * - ``make check-mutant-proofs`` and its fault target
     - 16 min 38 s and 4 min 31 s on main with z3, nothing else running
       (9 min 55 s and 4 min 12 s with Yices)
