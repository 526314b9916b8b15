Power
-----

The partition spends its power in three places: the clock pins of its flops and
the tree that drives them, the two transform banks, and the datapath logic. We
cut the first by clock gates on every register group that holds in many
cycles, the second by leaving out bank accesses whose data no consumer uses, and
the third by holding the inputs of the shared datapaths at zero outside their
valid cycles.

Clock gates
~~~~~~~~~~~

Every gate is an ``mca_clock_gate`` whose ``scan_en`` is the partition's, so
every gate is open in scan shift. A gated register keeps its asynchronous reset
on ``rst_n``. Each enable is on in every cycle in which its group must load, and
is a flop or shallow logic of flops. Where the enable is wider than the load
condition, the load condition stays in the RTL as a mux. The duty is the share
of the sign-off workload in which the enable is on.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Duty
   * - ``u_fft.u_control_gate``
     - ``running``, ``inverse_mode``, ``stage``, ``butterfly``, ``gap``,
       ``done``, ``pipe_valid``, ``pipe_inverse``, ``pipe_stage``,
       ``pipe_butterfly``
     - 100
     - ``start | running | done | (|pipe_valid)``
     - 0.74
   * - ``u_fft.u_stage1_gate``
     - ``operand_i``, ``operand_q``, ``direct_word``, ``twiddle_c``,
       ``twiddle_s_real``, ``twiddle_s_imaginary``
     - 114
     - ``pipe_valid[3]``
     - 0.70
   * - ``u_fft.u_stage2_gate``
     - ``partial_ic``, ``partial_qs``, ``partial_is``, ``partial_qc``,
       ``direct_word2``
     - 236
     - ``pipe_valid[4]``
     - 0.70
   * - ``u_fft.u_stage3_gate``
     - ``product_ic``, ``product_qs``, ``product_is``, ``product_qc``,
       ``direct_word3``
     - 164
     - ``pipe_valid[5]``
     - 0.70
   * - ``u_fft.u_stage4_gate``
     - ``rotated_i``, ``rotated_q``, ``direct_word4``
     - 68
     - ``pipe_valid[6]``
     - 0.70
   * - ``u_fft.u_bank_a_read_gate0``
     - ``bank_a_read0``
     - 32
     - ``bank_a_read_pending0`` (port 0 read in the previous cycle)
     - 0.41
   * - ``u_fft.u_bank_a_read_gate1``
     - ``bank_a_read1``
     - 32
     - ``bank_a_read_pending1``
     - 0.32
   * - ``u_fft.u_bank_b_read_gate``
     - ``bank_b_read0``, ``bank_b_read1``
     - 64
     - ``bank_b_read_pending``
     - 0.35
   * - ``u_fft.u_bank_a_write_gate``
     - ``bank_a_write_data0``, ``bank_a_write_data1``
     - 64
     - ``fft_write_a | load_write``
     - 0.38
   * - ``u_fft.u_bank_b_write_gate``
     - ``bank_b_write_data0``, ``bank_b_write_data1``
     - 64
     - ``fft_write_b``
     - 0.35
   * - ``u_symbol_buffer.g_buffer[i].u_address_gate``
     - ``address[i]``, ``half_enable[i]``
     - 12 each
     - ``capturing ? capture_write : process_enable``
     - 0.07
   * - ``u_symbol_buffer.g_buffer[i].u_write_gate``
     - ``write_data[i]``
     - 64 each
     - ``capturing ? capture_write : process_write``
     - 0.03
   * - ``u_symbol_buffer.g_buffer[i].u_read_gate``
     - ``read_register[i]``
     - 64 each
     - ``read_pending`` (read of this buffer in the previous cycle)
     - 0.03
   * - ``u_cancel.u_control_gate``
     - ``running``, ``position``, ``pipe_valid``, ``write_word``, ``done``
     - 22
     - ``start | running | (|pipe_valid) | done``
     - 0.07
   * - ``u_cancel.u_remodulate_gate``
     - ``received``, ``product0``, ``product1``
     - 132
     - ``pipe_valid[3]``
     - 0.03
   * - ``u_cancel.u_subtract_gate``
     - ``grid_write_data``
     - 64
     - ``pipe_valid[4]``
     - 0.03
   * - ``u_tap_stream.u_control_gate``
     - ``running``, ``position``, ``done``, ``pipe_valid``, ``pipe_floor``,
       ``square_valid``, ``square_floor``, ``tap_valid``, ``tap_floor``
     - 20
     - ``start | running | (|pipe_valid) | square_valid | tap_valid | done``
     - 0.07
   * - ``u_tap_stream.u_square_gate``
     - ``square_i``, ``square_q``
     - 64
     - ``pipe_valid[3]``
     - 0.07
   * - ``u_tap_stream.u_output_gate``
     - ``tap_power``
     - 32
     - ``square_valid``
     - 0.07
   * - ``u_tap_stream.u_keep_gate``
     - ``keep``
     - 128
     - ``mask_valid_in``
     - 0.04
   * - ``u_pilot_ls.u_control_gate``
     - every register of the unit
     - 19
     - ``start | running | (|pipe_valid) | done``
     - 0.04
   * - ``u_capture.u_input_gate``
     - ``word_iq``, ``word_tag``
     - 40
     - ``ant_valid`` (port)
     - 0.07
   * - ``u_capture.u_word_gate``
     - ``seen_word``, ``previous_tag``, ``symbol_count``, ``captured_tag``,
       ``group``, ``group_base``, ``pilot``
     - 49
     - ``word_valid``
     - 0.07
   * - ``u_gold.u_sequence_gate``
     - ``x1``, ``x2``
     - 62
     - ``load_pending | restart | step``
     - 0.07
   * - ``u_gold.u_initial_gate``
     - ``initial_value``
     - 31
     - ``start``
     - below 0.001
   * - ``u_ctrl.u_command_gate``
     - ``command_op``, ``command_cell_id``, ``cell_id``, ``group_base``,
       ``processing_tag``
     - 38
     - ``cmd_valid | command_valid`` (``cmd_valid`` from the port)
     - below 0.001

Of the 2,000 flops, 1,919 sit behind these 29 gates. The 81 that are clocked in
every cycle are the bank and buffer enables, the bank addresses, the read
pending flags, the capture state and status, the command valid flag and phase,
the mask inputs and the Gold symbol factor.

The bank and buffer read registers load only in the cycle after a read of their
port. The macros change their outputs only on a read, so these registers hold
the same value as when they were clocked in every cycle. Gated control groups
(the transform's control pipeline, the taps' floor bits) can keep an old stage,
butterfly or floor bit in a slot whose valid bit is low. Nothing reads such a
slot without its valid bit.

Skipped bank accesses
~~~~~~~~~~~~~~~~~~~~~

All skipped accesses are on bank A.

.. list-table::
   :header-rows: 1

   * - Access
     - Per cell
     - Why the data is not needed
   * - Forward stage 0, port 1 reads of bins 200 to 255
     - 56 reads
     - The butterfly forces these bins to zero.
   * - Inverse stage 0, port 1 reads of taps 128 + r, r below 96
     - 96 reads
     - The butterfly forces them to zero whatever the keep register holds.
   * - Inverse stage 0, reads of taps whose keep bit is clear, from butterfly 4
     - one per cleared tap
     - The butterfly forces them to zero. The keep register takes its last bit
       two cycles into the inverse, so the first four butterflies always read.
   * - Forward stage 7, port 1 writes of taps 128 to 159
     - 32 writes
     - The tap stream reads taps 160 to 223 and 0 to 127, and the inverse reads
       taps 0 to 127 and 224 to 255.
   * - Inverse stage 7, port 1 writes of bins 200 to 255
     - 56 writes
     - The cancel phase reads bins 0 to 199, and the next forward zeroes bins
       200 to 255 and reads none of them.

Assertions in ``ant_fft`` check that the keep register is unchanged between
the issue of a skipped read and the butterfly that zeroes it, that every
skipped read is zeroed, and that every bank A read finds a word written since
reset and not skipped since. The sign-off workload saw the bank A port enable
probabilities fall from 0.83 and 0.76 to 0.79 and 0.67.

Operand isolation
~~~~~~~~~~~~~~~~~

Bank A's read registers feed the butterfly, the tap squares and the cancel
re-modulation, and the symbol buffer's read data feeds both the pilot LS
estimate and the cancel phase. Each consumer takes the data through an AND
with its own valid bit (``pipe_valid[3]`` of the transform, the taps and the
cancel phase, ``write`` of the pilot LS), so that its logic stays still while
another phase reads.

Changes the ports do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following faults leave every port cycle-exact and cost only power, so the
testbench passes with them. The assertions named catch some of them in RTL
simulation, but the mutant check works on a netlist without assertions.

- Any gate enable made wider, up to always on.
- A read pending flag held high, so that a read register loads in every cycle.
- A skipped bank access made after all (``skip_read0``, ``skip_read1`` or
  ``skip_write1`` held low, ``KEEP_SETTLED`` larger, or ``FIRST_ZERO_BUTTERFLY``
  larger). ``skipped_accesses_not_made`` catches the first three.
- A bank or buffer port that reads in its write cycles, or reads while
  disabled (``bank_reads_alone``, ``buffer_reads_alone``).
- A valid bit of operand isolation held high.

Mutants 110, 111 and 112 of the sign-off draw are of this kind (a bank A port 1
read in a write cycle, a skipped port 0 read made, a buffer read enable held
high). A check of these needs the number of macro enable cycles and gate
enable cycles per cell, for example against the duties given above.

Results
~~~~~~~

Sign-off ``power`` on the workload at the typical corner, both layouts rebuilt
from RTL with the clock tree's slew aim of 130 ps (section Clock tree power).
Release 1.1 drew 20.13 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
   * - Sequential
     - 8.27
     - 4.16
   * - Clock tree (gates included)
     - 2.39
     - 1.57
   * - Macros
     - 6.18
     - 5.61
   * - Combinational
     - 2.42
     - 2.23
   * - Partition
     - 19.26
     - 13.57

The workload energy falls from 13,590 nJ to 9,578 nJ, and the block's four
partitions save 22.7 mW. Setup slack at the slow corner goes from 0.893 ns to
0.756 ns (a reset recovery path to a gated read register) and hold slack at the
fast corner from 0.125 ns to 0.136 ns.

The tree step joins each SRAM clock pin to the leaf net of the nearest flop.
That leaf must be one of the ungated clock, or the SRAM is clocked only when a
gate is open.
