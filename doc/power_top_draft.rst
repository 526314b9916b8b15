Power of the top's own logic
============================

The top's own logic (every cell of ``mca_top`` outside the four partitions)
drew 13.59 mW on the locked workload when rebuilt from the release 1.1 RTL.
Most of it went to registers that load in every cycle whether their value
changes or not. An ``sg13g2_sdfrbpq_1`` costs about 3.3 to 4 uW at ``clk``
from its clock pin alone, and the leaf buffers that drive it run as long as
it does. Release 1.2 puts every register group that holds in most cycles of a
cell behind a clock gate, which takes the top's own power to 4.63 mW.

Clock gates
-----------

Every gate is an ``mca_clock_gate`` with its unit's ``scan_en``, so that it is
open in scan shift. A gated register keeps its asynchronous reset and its own
load condition, so a gate that opens in more cycles than needed only costs
power. The enable must be true in every cycle in which the group loads. Each
enable comes from registers or from a few gates of state decode, because the
gate sits upstream in the tree and its enable has less time than a register's
data input. ``res_ready`` arrives 5.5 ns into the cycle and is kept out of
every enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
   * - ``u_metrics.u_context_gate``
     - ``slot``, ``place``, ``identity``, ``tag``, ``profile``, ``bank``
     - 28
     - ``cell_start``
   * - ``u_metrics.u_excess_gate``
     - ``excess``, ``cell_floor``
     - 66
     - ``head_valid || excess_valid``
   * - ``u_metrics.u_sum_gate``
     - ``power_sum``, ``first_sum``, ``second_sum``, ``kept``, ``steps``
     - 161
     - ``cell_start || take_step`` or state ``FIRST_MOMENT`` or
       ``SECOND_MOMENT``
   * - ``u_metrics.u_work_gate``
     - ``work_power``, ``work_first``, ``work_second``, ``work_floor``,
       ``work_count``
     - 193
     - state ``WINDOW_READ`` or ``WINDOW_ADD``
   * - ``u_metrics.u_divide_gate``
     - ``divide_remainder``, ``divide_divisor``, ``divide_bits``,
       ``divide_quotient``, ``divide_count``, ``divide_running``
     - 154
     - state ``WINDOW_ADD`` or ``divide_running``
   * - ``u_metrics.u_figure_gate``
     - ``sinr``, ``mean``, ``spread``, ``spread_square``, ``square``,
       ``square_count``, ``root_remainder``, ``root``, ``root_radicand``,
       ``root_count``, ``shifts_seen``
     - 193
     - ``divide_done`` or state ``SQUARE``, ``ROOT_LOAD``, ``ROOT`` or
       ``RECORD``
   * - ``u_combiner.u_input_gate``
     - ``input_power[0]`` to ``input_power[3]``
     - 124
     - ``|tap_valid``
   * - ``u_combiner.u_pair_gate``
     - ``pair_sum_low``, ``pair_sum_high``
     - 64
     - ``input_valid[0]``
   * - ``u_combiner.u_sum_gate``
     - ``sum_power``
     - 33
     - ``pair_valid``
   * - ``u_combiner.u_tap_gate``
     - ``floor_sum``, ``head_power``, ``head_index``, ``head_count``
     - 86
     - ``sum_valid``
   * - ``u_combiner.u_threshold_gate``
     - ``floor_value``, ``partial_low``, ``partial_high``, ``threshold``
     - 140
     - ``floor_done || partial_ready``
   * - ``u_rank.u_sort_gate``
     - ``scan``, ``pass``, ``placed``, ``found``, ``best_slot``,
       ``best_rsrp``, ``compare_valid``, ``compare_slot``, ``compare_rsrp``,
       ``place_valid``, ``place_slot``, ``order``
     - 165
     - ``running || (dirty && allow)``
   * - ``u_results.u_word_gate``
     - ``word_index``, ``pair_index``, ``reads_issued``, ``half_high``,
       ``pair_ready``
     - 17
     - ``entry_count != 0``
   * - ``u_results.u_half_gate``
     - ``low_half``, ``pair_high``
     - 64
     - ``read_valid``
   * - ``u_results.u_output_gate``
     - ``res_data``
     - 64
     - ``next_ready``
   * - ``u_profile.g_bank[b].u_access_gate``
     - ``macro_address``, ``macro_data`` of bank b
     - 42 each
     - ``write_here || read_here`` of bank b
   * - ``u_profile.g_bank[b].u_data_gate``
     - ``main_data`` (and ``extension_data`` above 16 cells) of bank b
     - 32 each
     - ``read_pending[1] && read_select[1] == b``
   * - ``u_sequencer.u_symbol_gate``
     - ``symbol_tag``, ``symbols_count``
     - 16
     - ``issue_swap || symbol_end``
   * - ``u_sequencer.u_command_gate``
     - ``cmd_valid``, ``cmd_op``, ``cmd_cell_id``
     - 48
     - ``issue_arm || issue_swap || issue_cell || cmd_valid[0]``

The flop counts are those of the synthesized netlist, 1,764 in all. Together
with the gates that release 1.1 already had (the slot windows, the RSRP
registers, the record queue, the applied configuration and the crossing's
registers), 5,370 of the top's 5,717 flops now draw less than 1 uW each on the
workload. The registers left
on ``clk`` are the valids and states that decide the enables, the partition
status inputs and command strobes, the mask return, the ring domain and the
crossing's synchronizers.

Some enables rest on a fact of the protocol rather than on the register's own
load condition:

- The excess loads once more after the last head tap, so that it is zero in
  the extra step, which adds it without a valid. This needs ``head_keep`` only
  with ``head_valid``.
- The sort registers hold while no sort runs, which is exact because
  ``compare_valid`` and ``place_valid`` are only set while ``running``.
- The word sequence of the results runs only while a record is queued, because
  every profile read returns before its record leaves the queue.
- The command registers load on a command and on the cycle after it, in which
  ``cmd_op`` returns to zero. ``cmd_op`` is non-zero only with ``cmd_valid``.
- The profile macros change their output only after a read (the wrapper drives
  the read enable as the inverse of the write enable), so the read data
  register loads only in the cycle a read returns.

Each of these is asserted in the RTL:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Unit
   * - ``keep_only_with_valid``, ``excess_zero_between_taps``
     - ``top_metrics``
   * - ``sort_valids_only_while_running``
     - ``top_rank``
   * - ``reads_within_entry``
     - ``top_results``
   * - ``operation_only_with_valid``
     - ``top_sequencer``

Datapath operands
-----------------

Before this change the combiner's input, pair-sum and sum registers loaded the
partitions' tap power in every cycle, and the adders, the threshold compare
and the excess subtraction in the metrics unit followed them. The input gate
opens only on a valid tap, and each later stage opens on the valid of the
stage before it, so these operands hold between taps. Their values between
taps are never read, because the metrics unit and the profile read
``head_power`` and ``head_index`` only with ``head_valid``.

Profile SRAM accesses
---------------------

Each profile macro was enabled in about 4.4% of the workload's cycles: 128
writes for every cell of its bank and 128 reads when the record leaves. All of
these are needed while the profile is on, as it is in every cell of the
workload. A cell whose record carries no profile was still written, although
its taps are never read back and the next cell of the bank writes them again.
The write now also needs the cell's profile bit, taken at ``cell_start`` into
``write_profile``. This changes nothing on the workload and saves the 128
writes of every cell without a profile.

Results
-------

Top's own power on the locked workload at the typical corner, from the power
check of the sign-off (``--only power,slack``, partitions counted by their
own runs and left out here). Both layouts are built from the RTL with
``mca_top_BASE_BUILD`` empty.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 RTL rebuilt (mW)
     - 1.2 (mW)
   * - Sequential
     - 7.81
     - 1.14
   * - Clock tree
     - 4.83
     - 2.63
   * - Profile SRAMs
     - 0.49
     - 0.49
   * - Combinational
     - 0.46
     - 0.37
   * - Total
     - 13.59
     - 4.63

Of the 2.63 mW left in the clock tree, 0.65 mW is the fixed spine that drives
the partitions' clock pins and the top's branches (``clock_root_*``,
``clock_north_*``, ``clock_south_*``, ``clock_u_ant*``), the same as before.
The 1.14 mW of sequential power left is mostly the registers that stay on
``clk``, the ring domain and the crossing.

Each step below was built and measured on its own. Every build places and
routes the top again, and its clock tree alone moves by about 0.2 mW from one
build to the next. The last step changes nothing on the workload, so its rise
from 4.49 to 4.63 mW is that variation (clock tree 2.37 to 2.63 mW,
combinational 0.49 to 0.37 mW, sequential and SRAMs unchanged).

.. list-table::
   :header-rows: 1

   * - Step
     - Top's own power (mW)
   * - 1.1 RTL rebuilt
     - 13.59
   * - metrics unit gated
     - 9.50
   * - combiner gated
     - 7.01
   * - rank gated
     - 6.60
   * - results gated
     - 5.62
   * - sequencer gated
     - 5.28
   * - profile gated
     - 4.49
   * - profile writes need the profile bit
     - 4.63

Timing of the same runs, worst over modes and corners:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack (ns)
     - Hold slack (ns)
   * - 1.1 RTL rebuilt
     - +0.784
     - +0.104
   * - 1.2
     - +0.753
     - +0.103

No worst path of the 1.2 layout ends at a clock gate's enable. ``make
check-flat CHECK_STAGE=final`` on the same layout passes all 223 items. The
flat setup slack is +0.593 ns at the slow corner and the hold slack +0.125 ns
at the fast one. Every sink of ``clk`` lies at 4.610 to 4.917 ns at the slow
corner (margins 0.310 and 0.183 ns to the window), with a skew of 0.307 ns
and top branches of 3.892 to 3.909 ns.

Verification
------------

The function checks of the sign-off (``lock``, ``design``, ``bench``,
``coverage``) pass on the final RTL, with 2,669 cycles a cell. On its layout
``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``clocks``,
``electrical``, ``slack`` and ``power`` pass. The sign-off's mutant check
catches 26 of 30 mutants over all modules (86.7%, three more proved equivalent)
and 19 of 20 in control logic. Its survivors are the partition's
``ant_ctrl.sv`` mutants 4 and 32, ``short_seen`` and ``stage2`` never reset
(numbers 24 and 20), and ``read_bank`` stuck at 0 in bank 0's ``read_here``
(number 95). No survivor lies in a gate's enable, and the row
``mca_top:mutants`` of signoff/pending then matches nothing. ``make
check-mutant-proofs``
still proves its six entries. The argument of ``excess_read_after_load`` says
that the excess loads at every edge out of reset, which is no longer so: it
now loads behind ``u_excess_gate``. The mutant still changes nothing, because
``take_step`` needs ``excess_valid`` or the extra step, and both follow a head
tap, at which the gate is open. The entry's argument and monitor should say
that.

Mutants the ports cannot show
-----------------------------

A mutant that opens a gate in more cycles than needed changes only the power,
so no port can show it. These are:

- any enable of the table above stuck at 1, or with a term forced true;
- ``|tap_valid`` of the input gate changed to another reduction or to one
  antenna's valid, since the partitions run in lockstep;
- ``write_profile`` stuck at 1, or ``cell_profile`` replaced by 1 where it is
  taken, because a cell without a profile is never read back;
- the data gates of the profile with the bank compare dropped, since the other
  bank's macro output does not change.

Mutants that narrow an enable drop loads whose value is read, and the bench
catches them (number 93 of the draw, ``state == STATE_SQUARE`` stuck at 0 in
``figure_enable``). The sign-off's mutant check counts a widened enable as a
survivor when its draw meets one, so a bench that is to catch these has to
observe the gated clocks or their enables rather than the ports.
