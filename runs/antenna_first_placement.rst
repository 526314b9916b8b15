Partition first placement
=========================

The first synthesis and placement of the partition RTL, through global placement
at the 10 ns clock, with scan flops, the instantiated clock gate, 5% derates, the
clock's source latency and the first port budgets. Timing is at the slow corner
with parasitics estimated from the placement and ideal clocks. The flow ran twice
on two snapshots of the RTL, the second time on the flow platform's views.

Views
-----

The first run read the kit's technology and cell LEF. Sign-off reads the flow
platform's, whose TopMetal1 pitch (2.28 um) and via rule names differ, and could not
read the first run's DEF::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Every step now reads the platform's LEF and Liberty, and the kit's views only for
the two-port SRAM, which the platform lacks. The early sign-off run on the second
DEF then reads it and passes lock, sdc, constrained and exceptions in both modes,
once the port budgets stand under [[timing.port]] in a configuration of the
partition.

Size
----

We size the core from the netlist after the scan swap, at 52% of standard cells and
macros over the core and 1.3:1. The plan's 1,620 by 1,246 um rested on 330,000 um2 of
cells, and the RTL has fewer, so the core is smaller. The strips still fit, with
69 um left between symbol buffer and FFT bank (53 um in the first run) and a logic
band of 525 um between the symbol buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First run
     - Second run
   * - Cells from synthesis (registers)
     -
     - 14,049 (1,723)
     - 14,548 (1,995)
   * - Logic cells without buffers and ties
     - 16,000
     - 13,679
     - 14,016
   * - Standard cell area, with scan
     - 330,000 um2
     - 227,538 um2
     - 248,045 um2
   * - Core
     - 1,620 x 1,246 um
     - 1,539.4 x 1,183.1 um
     - 1,556.2 x 1,198.3 um
   * - Utilization after placement
     - 52% at the floorplan
     - 53.7%
     - 53.5%
   * - Setup WNS, TNS
     -
     - 0.425, 0 ns
     - 0.413, 0 ns
   * - Hold WNS, ideal clocks
     -
     - -0.951 ns
     - -0.965 ns
   * - Setup WNS in shift mode
     -
     - 22.183 ns
     - 21.983 ns

Scan
----

Timing-driven global placement resizes some scan flops to sg13g2_sdfrbpq_2 (45 in
the first run, 39 in the second), so the chains are stitched over every sg13g2_sdf*
cell rather than one cell name: two chains of 998 and 997 flops, split west and east
and walked as a snake over 20 um bands.

Worst paths
-----------

Second run, one line for each pair of registers, slack in ns and logic levels:

.. list-table::
   :header-rows: 1

   * - Slack
     - Levels
     - Startpoint
     - Endpoint
   * - 0.413
     - 8
     - ``rst_n``
     - ``u_symbol_buffer.write_data[0][3]`` (recovery)
   * - 0.860
     - 33
     - ``u_fft.pipe_inverse[3]``
     - ``u_fft.twiddle_s_imaginary[14]``
   * - 0.969
     - 1
     - ``u_symbol_buffer.g_buffer[1].u_buffer.u_macro/A_DOUT[26]``
     - ``u_symbol_buffer.read_register[1][26]``
   * - 1.092
     - 35
     - ``u_fft.pipe_inverse[3]``
     - ``u_fft.twiddle_c[11]``
   * - 1.118
     - 38
     - ``u_fft.bank_a_read0[20]``
     - ``u_tap_stream.square_i[30]``
   * - 1.127
     - 27
     - ``u_symbol_buffer.capture_select``
     - ``u_fft.bank_a_write_data0[30]``
   * - 1.136
     - 38
     - ``u_fft.operand_q[5]``
     - ``u_fft.partial_qs[24]``
   * - 1.251
     - 43
     - ``u_tap_stream.square_q[0]``
     - ``u_tap_stream.tap_power[31]``
   * - 1.255
     - 44
     - ``u_fft.pipe_butterfly[3][3]``
     - ``u_fft.direct_word[0]``

- The reset release is the worst path. It has 2.7 ns inside the partition after its
  7.0 ns budget, and about 2,000 reset pins take seven to nine levels of buffers.
- The twiddle lookup (inverse flag to the twiddle registers) and the butterfly's
  partial products follow, then the tap power square and sum.
- The symbol buffer read has under 1 ns left after the SRAM's 7.3 ns access.

With ideal clocks the source latency counts 2.4 ns at the launch and 2.0 ns at the
capture, so every register to register path here carries 0.4 ns of pessimism. With
propagated clocks the timer takes it back as reconvergence pessimism (seen on the
first database: 0.4 ns on both setup and hold).

Hold is not repaired before the clock tree. The worst hold path ends at a symbol
buffer's data input, whose hold time is 0.88 ns at the slow corner.

What was checked
----------------

- check_setup is clean in both modes, and no constraint matches nothing.
- check_placement, the macro check (inside the core, on the grid, no overlap) and
  check_power_grid on VDD and VSS pass.
- Each of these was seen to fail on a spoiled input: an SDC without the status
  output delays, an SDC naming a missing port, a macro moved onto another and off the
  grid, and a grid without the SRAM straps.
- The placed netlist of each run, with scan flops and stitched chains, is equivalent
  to its RTL with scan_en held at 0 (scan outputs off both sides).

Not run here: clock tree, hold repair, routing and the fast corner.
