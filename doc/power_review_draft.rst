Power changes of release 1.2, review
====================================

Release 1.2 lowers power with the function unchanged at every port. The
partition gains 28 clock gates (29 with the keep register's), skips bank A
accesses whose data no consumer uses and holds the inputs of its shared
datapaths at zero outside their valid cycles (commits 25658dd, 824cca1 and
8fc211d, with assertions in 1ae6774). The top gains 21 clock gates and writes
a cell's head taps into the profile only when its record carries them
(commits acb7aab to b22eced). The changes were reviewed against the interface
notes, the specification, the RTL of the main line and the testbench, up to
partition commit ff65009 and top commit 168d3c8, whose last RTL commits are
1ae6774 and b22eced. The partition commits replace 52dbf9e, 9efdf6c, 1d28e1f
and cae6e3c, and the top commits replace ee17784 to 382ead6, with the same
RTL.

Each gate's enable was followed through every cycle in which its registers
must load: normal processing, stalls of the stream and of ``res_ready``, the
6-cycle mask loop, a configuration applied between symbols, the first and last
cell of a symbol, an absent cell, a buffer swap and the transform's turn gaps.
Each skipped or suppressed access was followed to every later reader of the
word. No enable misses a load and no skipped word is read, so no finding below
is a fault. The rows are the risks and notes that remain.

How it was checked
------------------

- The bench, all 14 cases, on the changed RTL of both levels together: every
  run ends BENCH PASS with its 1.1 cycle count (2,669 cycles a cell on
  ``workload``). Function sign-off's design, bench and coverage checks pass on
  it, run at 824cca1.
- A differential run of the same cases at three seeds: the 1.1 RTL of the
  whole block beside the changed RTL, with the same inputs, and every block
  port, ``res_data`` included while ``res_valid`` is low, plus the partition
  ports of ``u_ant0`` and ``u_ant3`` and the keep register, compared at every
  ``clk`` and ``ring_clk`` edge. No value differs in any of the 42 runs. As a
  fault case, the excess gate of ``top_metrics`` opened on ``head_valid``
  alone gives two differing result words in ``fullscale`` and in ``cases``.
  The same fault passes ``sinr`` and ``workload`` unseen, because neither keeps
  head tap 127.
- A random differential bench of the partition alone: the two RTLs of
  ``mca_antenna`` side by side, with stream gaps, short and long symbols,
  random commands, ``ARM`` at any time, main resets and a mask returned 1 to 6
  cycles after its tap. Seven seeds of 300,000 cycles (over 700 cells and 150
  swaps) show no difference at any port. As a fault case, the inverse's last
  stage skipping bin 199 gives 2,185 differences in 100,000 cycles, and the
  ``bank_a_read_written1`` assertion fires.
- ``check-reset-state`` (9,200 values, none unknown), ``check-mask-loop``
  (6 cycles) and ``check-mutant-proofs`` (6 of 6) on the changed RTL.

Runs made before the operand isolation (8fc211d) were repeated on it: one
seed of every bench case with the differential, three of the random seeds and
the own checks. Six bench cases with the differential and two random seeds
were run again on the assertions of 1ae6774, none of which fires.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The tree step joins each SRAM clock pin to the leaf net of the nearest
       flop, and the commit message of 25658dd records two SRAM pins that
       landed on gated leaves. The read registers now sit behind gates at the
       macros' pins, so the nearest flop is often gated. Take bank A's clock
       on the leaf of ``u_fft.u_bank_a_read_gate0``: the macro is clocked
       only in a cycle after a port 0 read, so the 100
       write cycles of the load phase, which read nothing, never reach the
       bank, and the forward transform reads the previous cell's words.
     - risk
     - The clock tree stage joins macro clock pins to leaves of the ungated
       ``clk`` only, on both levels, before the RTL lands.
     - Needs a new check on the routed database: every macro clock pin traced
       back to the clock port through buffers and inverters alone, seen to
       fail once on a copy with one pin moved onto a gated net.
   * - W2
     - ``u_capture.u_input_gate`` takes its enable from the ``ant_valid``
       port (ant_capture.sv:60), the tightest input of the partition, with
       0.902 ns of flat setup slack in ``u_ant0`` at 1.1. The path used to end
       on the D pins of ``word_iq`` and ``word_tag``. It now ends on the gate,
       whose clock pin lies upstream of its 40 flops, so the check loses that
       subtree's insertion and takes the latch's setup instead of the flop's.
       The commit messages give the partition's worst setup, 0.798 ns, and no
       port figures. ``cmd_valid``, which also reaches a gate
       (ant_ctrl.sv:54), had over 6.5 ns and is no concern.
     - risk
     - Time the stream ports first. If ``ant_valid`` falls short, clock
       ``word_iq`` and ``word_tag`` freely as in 1.1. The power draft should
       not call this enable "a flop or shallow logic of flops".
     - Partition port budget record and ``check-flat``, slow corner.
   * - W3
     - ``u_combiner.u_input_gate`` is enabled by ``|tap_valid``
       (top_combiner.sv:42), so ``tap_valid`` of ``u_ant1`` to ``u_ant3`` is
       read again, against the specification (Partition outputs left open).
       Their flat paths have room (``tap_power`` of the same instances had
       5.7 ns at 1.1), but the flat report and the port budget record will no
       longer show them as without a path.
     - note
     - Enable on ``tap_valid[0]``. The partitions run in lockstep, so the
       gate opens in the same cycles.
     - Assertion ``partitions_in_lockstep`` in every bench run; ``check-flat``.
   * - W4
     - ``u_profile.g_bank[b].u_access_gate`` is enabled by ``read_here``,
       which ``u_results`` forms from its queue state (top_profile.sv:86). The
       result formatter sits at mid-height, bank 0 to the north of it and bank
       1 to the south, so the path runs from the formatter to each bank and
       now ends on a clock gate, where it used to end on ``macro_enable``.
       The top's power notes give +0.753 ns of setup for a layout of the new
       top, with no worst path at a gate enable.
     - note
     - None if the top's timing holds. Otherwise drop the two access gates
       (42 flops a bank) and keep the load condition of 1.1.
     - Top sign-off timing, slow corner.
   * - W5
     - Function sign-off on the partition and top heads passes its mutant
       check at 27 of 30 caught (bar 26) and 19 of 20 in control logic. The
       survivors are 3 (1.1's 4), 20, 26 (1.1's 24) and control 93 (1.1's
       94). On the partition of 824cca1, before the operand isolation, the
       draw held a fourth survivor, 33, ``u_ant1.u_ctrl.busy`` stuck at 0
       (ant_ctrl.sv:124, the block that now holds ``busy``), and stood at the
       bar. That flag reaches
       the top only through the OR of four equal ``sts_busy`` copies, so no
       port shows it. The margin is one mutant, and it moves with the text.
       Sign-off also notes that the pending row ``mca_top:mutants`` now
       matches nothing.
     - risk
     - Remove the pending row when the changes land. Number the own proofs
       and the list in the verification notes after the 1.2 draw, and add a
       proof for 33 from the four partitions taking the same commands.
     - Function sign-off, mutants; ``check-mutant-proofs``.
   * - W6
     - The mutant proof ``cancel_done_only_in_cancel`` runs with one clock and
       no clock gate in its scope, but ``ant_ctrl`` and ``ant_cancel`` now hold
       four gates. The prover then loads every register in every cycle, which
       proves a model without the gates. It passes in 0.6 s. With both clocks
       free and the gate cell cut out it fails in 1.3 s. The argument of
       ``excess_read_after_load`` says ``excess`` loads at every edge, which
       no longer holds, because it now loads only with ``head_valid`` or
       ``excess_valid``.
     - risk
     - For ``cancel_done_only_in_cancel``, drop the one-clock setting, engine
       and depth, and keep ``mca_clock_gate``. It then proves in 27.7 s.
       Rewrite the ``excess`` argument for the gated load, whose reads under
       ``take_step`` still follow a load on the same edge.
     - ``check-mutant-proofs``.
   * - W7
     - The inverse skips a port 0 read on a clear keep bit from butterfly 4
       on, decided at issue and not at use. In ``sinr`` the keep register
       changes on the edges that end the inverse's cycles 0, 1 and 2 and is
       final from cycle 3, so the skip has one cycle of margin. The 1.1 zero
       decision for butterfly 0, made at use in cycle 3, has none.
     - note
     - None needed. The interface bounds the loop at 6 cycles, and a shorter
       loop only settles the register earlier.
     - Assertions ``keep_settled_at_use``, ``skipped_read_zeroed0`` and
       ``skipped_read_zeroed1`` in every bench run; the random partition
       bench at loops of 1 to 6 cycles.
   * - W8
     - The block gains 133 gates (28 in each partition, 21 in the top). At
       1.1 the gated groups on long branches came out 0.07 to 0.25 ns late,
       and the latest sink sat 0.188 ns inside the 5.1 ns end of the
       insertion window. The top's power notes give 4.610 to 4.917 ns for a
       layout of the new top (margins 0.310 and 0.183 ns), but do not say
       which partition it was timed with.
     - risk
     - None in the RTL. Run the clock insertion centring on the new trees
       and check both window ends.
     - ``check-flat``, insertion window.
   * - W9
     - Skipped and suppressed accesses change the macros' pins, so the
       changed RTL can no longer be proved equal to 1.1. The only evidence
       that the ports are unchanged is simulation.
     - note
     - Keep the differential run of the 1.1 RTL beside the new RTL over the
       bench cases as a project check, with its fault case.
     - Needs a new test.
   * - W10
     - Scan, reset and names. Every new gate's test pin is on its unit's
       ``scan_en``, and no gate sits on a synchronizer or the reset register.
       The one gated register that feeds a hand-over, ``symbols_count``,
       changes on the same edges as in 1.1. Every gated register keeps its
       ``rst_n``, and the enable registers reset to idle. ``dirty`` in
       ``top_rank`` resets to 1 and opens the sort gate after reset. No
       register is renamed and no one-bit unpacked array is added. The new
       ``checking`` flops of ``top_metrics`` and ``top_rank`` follow the
       pattern of ``ant_fft``.
     - note
     - None needed.
     - Bench ``main_reset``, ``ring_reset`` and ``both_resets``;
       ``check-reset-state``; sign-off rtl check; scan shift simulation once
       the chains are stitched.
