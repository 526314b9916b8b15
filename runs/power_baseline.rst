Power baseline of release 1.1
=============================

Release 1.1 uses 20.1 mW in each partition and 94.3 mW in the block on the
workload case (2 symbols of 12 cells, 70,567 clk cycles at 100 MHz). The four
partitions account for 80.5 mW of the block total, and the top's own cells use
13.8 mW. The goals for 1.2 are 17.0 mW for the partition and 80.0 mW for the
block. If the partition reaches 17.0 mW and the top stays as it is, the block
still uses 81.8 mW, so the top's own cells must also save about 1.8 mW.

We split the sign-off power of both levels by unit, SRAM port and clock tree,
and measured how often each RTL register loads a new value on the same
workload. The input was the clean-checkout rebuild of release 1.1 (commit
9d763ae) and its ``make signoff`` run. We read its report, per-instance power,
activity, final netlists and DEFs, and changed none of them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Tables
   * - ``make power-breakdown POWER_BUILD=<1.1 build folder>``
     - groups, units, SRAM ports, clock tree, chains
   * - ``make power-breakdown-fault POWER_BUILD=<1.1 build folder>``
     - none. The partition's ``instances.tsv`` was cut in the middle of line
       60,211 and the script stopped on it (exit 1).
   * - ``make register-loads`` on the RTL of this branch, which is 1.1's
       ``rtl/`` without ``rtl/base``
     - register loads, gate enables

``flow/checks/power_breakdown.py`` generated every table in the sections on
units, SRAM ports and the clock tree, and ``flow/checks/register_loads.py``
generated the register load tables. We copied them here unchanged. The rest of
this note was written by hand from those tables.

The breakdown stops with an error if a file is missing, if a line of the power
report, activity file, netlist or DEF cannot be parsed, or if the units do not
add up to the reported total within 1%. Both levels add up exactly, 20.127 of
20.127 mW and 94.261 of 94.261 mW. The sign-off power report lists each
partition instance at the top with 0 W. Each instance is therefore counted
with the partition's own sign-off figure, as the reported block total is.

The register loads come from the locked testbench's workload run in the
simulator, with a probe bound into ``mca_top``. The probe is written from the
RTL as elaborated and counts, for each declared register, the clk cycles in
which any of its bits changes. The run took 70,568 clk cycles, one more than
the sign-off's Verilator run, and printed the same throughput figure (2,669
cycles a cell). The RTL has the same number of flops per unit as the routed
netlists, and the same count behind a clock gate (the partition's 128
``keep`` flops, and 3,604 flops at the top), which checks the probe.
Registers in the ``ring_clk`` domain (``u_ring_node``) are also counted per
clk cycle.

Partition
---------

.. list-table:: mca_antenna sign-off power groups (mW)
   :header-rows: 1

   * - Group
     - mW
   * - sequential
     - 8.326
   * - clock
     - 3.190
   * - combinational
     - 2.428
   * - macro
     - 6.183
   * - leakage
     - 0.048
   * - switching
     - 3.702
   * - internal
     - 16.376
   * - total
     - 20.127
   * - workload energy (nJ)
     - 14,203

.. list-table:: mca_antenna power by unit (mW). Logic cells are given to the unit whose register, macro or clock gate inputs their output cone reaches first, by the most pins at that depth (15948 cells); cells whose cone reaches none go to the unit nearest in their fan-in (166), and cells with neither to ports (2). The clock tree is every buffer and inverter between a clock port and a clock pin. A partition instance is counted by its own sign-off run
   :header-rows: 1

   * - Unit
     - Total
     - Flops
     - Macros
     - Clock gates
     - Logic
     - Flops (count)
     - Gated flops
     - Gated share
     - uW per ungated flop
     - uW per gated flop
   * - ``u_fft``
     - 12.884
     - 4.894
     - 6.024
     - 0.000
     - 1.967
     - 982
     - 0
     - 0%
     - 4.98
     - 
   * - ``u_symbol_buffer``
     - 1.285
     - 1.086
     - 0.160
     - 0.000
     - 0.039
     - 287
     - 0
     - 0%
     - 3.78
     - 
   * - ``u_cancel``
     - 0.915
     - 0.772
     - 0.000
     - 0.000
     - 0.142
     - 218
     - 0
     - 0%
     - 3.54
     - 
   * - ``u_tap_stream``
     - 0.642
     - 0.511
     - 0.000
     - 0.002
     - 0.130
     - 246
     - 128
     - 52%
     - 4.09
     - 0.22
   * - ``u_capture``
     - 0.512
     - 0.413
     - 0.000
     - 0.000
     - 0.098
     - 97
     - 0
     - 0%
     - 4.26
     - 
   * - ``u_gold``
     - 0.408
     - 0.400
     - 0.000
     - 0.000
     - 0.008
     - 102
     - 0
     - 0%
     - 3.93
     - 
   * - ``u_ctrl``
     - 0.166
     - 0.166
     - 0.000
     - 0.000
     - 0.000
     - 44
     - 0
     - 0%
     - 3.77
     - 
   * - ``u_pilot_ls``
     - 0.083
     - 0.082
     - 0.000
     - 0.000
     - 0.000
     - 19
     - 0
     - 0%
     - 4.34
     - 
   * - ``ports``
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0
     - 0%
     - 
     - 
   * - clock tree
     - 3.188
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - spares
     - 0.000
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - fill
     - 0.043
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sum
     - 20.127
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

.. list-table:: mca_antenna SRAM ports over the workload: static probability of each enable, and probability times workload cycles. REN and WEN act only while MEN is high
   :header-rows: 1

   * - Macro
     - Port
     - MEN
     - REN
     - WEN
     - MEN cycles
     - REN cycles
     - WEN cycles
   * - ``u_fft.u_bank_a.u_macro``
     - A
     - 0.8298
     - 0.4476
     - 0.3823
     - 58,560
     - 31,584
     - 26,976
   * - ``u_fft.u_bank_a.u_macro``
     - B
     - 0.7645
     - 0.3823
     - 0.3823
     - 53,952
     - 26,976
     - 26,976
   * - ``u_fft.u_bank_b.u_macro``
     - A
     - 0.6965
     - 0.3483
     - 0.3483
     - 49,152
     - 24,576
     - 24,576
   * - ``u_fft.u_bank_b.u_macro``
     - B
     - 0.6965
     - 0.3483
     - 0.3483
     - 49,152
     - 24,576
     - 24,576
   * - ``u_symbol_buffer.g_buffer[0].u_buffer.u_macro``
     - A
     - 0.0680
     - 0.0340
     - 0.0340
     - 4,800
     - 2,400
     - 2,400
   * - ``u_symbol_buffer.g_buffer[1].u_buffer.u_macro``
     - A
     - 0.0680
     - 0.0340
     - 0.0340
     - 4,800
     - 2,400
     - 2,400

.. list-table:: mca_antenna clock tree cells (reported clock group 3.190 mW, 620 nets, 45,781 um routed)
   :header-rows: 1

   * - Cell
     - Cells
     - mW
   * - ``sg13g2_buf_1``
     - 5
     - 0.012
   * - ``sg13g2_buf_16``
     - 10
     - 0.241
   * - ``sg13g2_buf_2``
     - 483
     - 2.256
   * - ``sg13g2_buf_4``
     - 46
     - 0.356
   * - ``sg13g2_buf_8``
     - 14
     - 0.188
   * - ``sg13g2_inv_16``
     - 8
     - 0.118
   * - ``sg13g2_inv_4``
     - 20
     - 0.005
   * - ``sg13g2_inv_8``
     - 2
     - 0.012
   * - all
     - 588
     - 3.188

mca_antenna has no chain through common or padding cells.

Top
---

.. list-table:: mca_top sign-off power groups (mW)
   :header-rows: 1

   * - Group
     - mW
   * - sequential
     - 7.832
   * - clock
     - 4.948
   * - combinational
     - 0.486
   * - macro
     - 80.996
   * - leakage
     - 0.109
   * - switching
     - 2.763
   * - internal
     - 10.884
   * - total
     - 94.261
   * - workload energy (nJ)
     - 66,518

.. list-table:: mca_top power by unit (mW). Logic cells are given to the unit whose register, macro or clock gate inputs their output cone reaches first, by the most pins at that depth (20383 cells); cells whose cone reaches none go to the unit nearest in their fan-in (322), and cells with neither to ports (0). The clock tree is every buffer and inverter between a clock port and a clock pin. A partition instance is counted by its own sign-off run
   :header-rows: 1

   * - Unit
     - Total
     - Flops
     - Macros
     - Clock gates
     - Logic
     - Flops (count)
     - Gated flops
     - Gated share
     - uW per ungated flop
     - uW per gated flop
   * - ``u_ant1``
     - 20.197
     - 0.000
     - 20.127
     - 0.000
     - 0.070
     - 0
     - 0
     - 0%
     - 
     - 
   * - ``u_ant0``
     - 20.196
     - 0.000
     - 20.127
     - 0.000
     - 0.069
     - 0
     - 0
     - 0%
     - 
     - 
   * - ``u_ant2``
     - 20.189
     - 0.000
     - 20.127
     - 0.000
     - 0.063
     - 0
     - 0
     - 0%
     - 
     - 
   * - ``u_ant3``
     - 20.188
     - 0.000
     - 20.127
     - 0.000
     - 0.062
     - 0
     - 0
     - 0%
     - 
     - 
   * - ``u_metrics``
     - 3.198
     - 3.148
     - 0.000
     - 0.018
     - 0.032
     - 3111
     - 2316
     - 74%
     - 3.91
     - 0.02
   * - ``u_combiner``
     - 1.897
     - 1.876
     - 0.000
     - 0.000
     - 0.021
     - 465
     - 0
     - 0%
     - 4.04
     - 
   * - ``u_profile``
     - 1.125
     - 0.625
     - 0.489
     - 0.000
     - 0.011
     - 162
     - 0
     - 0%
     - 3.86
     - 
   * - ``u_rank``
     - 0.699
     - 0.679
     - 0.000
     - 0.018
     - 0.002
     - 659
     - 492
     - 75%
     - 4.05
     - 0.00
   * - ``u_results``
     - 0.611
     - 0.589
     - 0.000
     - 0.003
     - 0.019
     - 537
     - 386
     - 72%
     - 3.89
     - 0.00
   * - ``u_sequencer``
     - 0.536
     - 0.535
     - 0.000
     - 0.002
     - 0.000
     - 268
     - 134
     - 50%
     - 3.99
     - 0.00
   * - ``u_ring_node``
     - 0.230
     - 0.194
     - 0.000
     - 0.000
     - 0.036
     - 173
     - 0
     - 0%
     - 1.12
     - 
   * - ``u_cdc``
     - 0.156
     - 0.154
     - 0.000
     - 0.002
     - 0.000
     - 331
     - 276
     - 83%
     - 2.80
     - 0.00
   * - ``u_main_reset``
     - 0.009
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 2
     - 0
     - 0%
     - 4.38
     - 
   * - ``u_ring_reset``
     - 0.002
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 2
     - 0
     - 0%
     - 1.09
     - 
   * - clock tree
     - 4.906
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - spares
     - 0.021
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - fill
     - 0.101
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sum
     - 94.261
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

.. list-table:: mca_top SRAM ports over the workload: static probability of each enable, and probability times workload cycles. REN and WEN act only while MEN is high
   :header-rows: 1

   * - Macro
     - Port
     - MEN
     - REN
     - WEN
     - MEN cycles
     - REN cycles
     - WEN cycles
   * - ``u_profile.g_bank[0].u_main.u_macro``
     - A
     - 0.0435
     - 0.9782
     - 0.0218
     - 3,072
     - 69,031
     - 1,536
   * - ``u_profile.g_bank[1].u_main.u_macro``
     - A
     - 0.0435
     - 0.9782
     - 0.0218
     - 3,072
     - 69,031
     - 1,536

.. list-table:: mca_top clock tree cells (reported clock group 4.948 mW, 1224 nets, 240,547 um routed)
   :header-rows: 1

   * - Cell
     - Cells
     - mW
   * - ``sg13g2_buf_16``
     - 75
     - 1.151
   * - ``sg13g2_buf_2``
     - 57
     - 0.248
   * - ``sg13g2_buf_4``
     - 562
     - 2.473
   * - ``sg13g2_buf_8``
     - 467
     - 1.034
   * - all
     - 1161
     - 4.906

.. list-table:: mca_top common and padding chain cells, with the routed length of the nets they drive
   :header-rows: 1

   * - Cells
     - Count
     - Masters
     - Wire (um)
     - mW
   * - ``clock_common_root*``
     - 1
     - 1 sg13g2_buf_4
     - 478
     - 0.011
   * - ``clock_north*``
     - 4
     - 4 sg13g2_buf_16
     - 1,639
     - 0.098
   * - ``clock_pad_branch*``
     - 1
     - 1 sg13g2_buf_4
     - 131
     - 0.008
   * - ``clock_pad_common*``
     - 8
     - 8 sg13g2_buf_4
     - 2,402
     - 0.068
   * - ``clock_pad_top*``
     - 2
     - 2 sg13g2_buf_4
     - 482
     - 0.015
   * - ``clock_root*``
     - 8
     - 8 sg13g2_buf_16
     - 3,034
     - 0.181
   * - ``clock_south*``
     - 4
     - 4 sg13g2_buf_16
     - 1,605
     - 0.096
   * - ``clock_top_root*``
     - 1
     - 1 sg13g2_buf_4
     - 8
     - 0.004
   * - ``clock_u_ant*``
     - 8
     - 8 sg13g2_buf_16
     - 1,286
     - 0.159

.. list-table:: mca_top chains through the common and padding cells, in which each cell drives the next alone, with the hops between successive placement origins in um
   :header-rows: 1

   * - Chain
     - Cells
     - Hops (um)
     - Longest
     - Sum
   * - ``clock_common_root5345`` to ``clock_pad_common5360``
     - 9
     - 476 4 483 476 476 468 4 468
     - 483
     - 2,853
   * - ``clock_north_0`` to ``clock_north_3``
     - 4
     - 318 311 313
     - 318
     - 942
   * - ``clock_root_0`` to ``clock_root_7``
     - 9
     - 23 139 386 389 389 398 393 380
     - 398
     - 2,498
   * - ``clock_south_0`` to ``clock_south_3``
     - 4
     - 310 314 310
     - 314
     - 935
   * - ``clock_top_root5364`` to ``clkbuf_3_0_0_clk``
     - 7
     - 11 4 476 858 729 922
     - 922
     - 3,000

Register loads
--------------

.. list-table:: Flops by unit: behind a clock gate in the RTL, and of the others those that hold their value in an average clk cycle
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Ungated holding
     - Share of ungated
     - Registers
   * - ``u_metrics``
     - 3117
     - 2316
     - 796
     - 99%
     - 98
   * - ``u_ant0.u_fft``
     - 982
     - 0
     - 542
     - 55%
     - 53
   * - ``u_combiner``
     - 475
     - 0
     - 457
     - 96%
     - 24
   * - ``u_ant0.u_symbol_buffer``
     - 287
     - 0
     - 264
     - 92%
     - 8
   * - ``u_ant0.u_cancel``
     - 218
     - 0
     - 211
     - 97%
     - 9
   * - ``u_ring_node``
     - 173
     - 0
     - 171
     - 99%
     - 13
   * - ``u_rank``
     - 659
     - 492
     - 166
     - 100%
     - 26
   * - ``u_profile``
     - 163
     - 0
     - 159
     - 98%
     - 15
   * - ``u_results``
     - 537
     - 386
     - 148
     - 98%
     - 15
   * - ``u_sequencer``
     - 268
     - 134
     - 134
     - 100%
     - 25
   * - ``u_ant0.u_tap_stream``
     - 246
     - 128
     - 111
     - 94%
     - 15
   * - ``u_ant0.u_gold``
     - 102
     - 0
     - 98
     - 96%
     - 5
   * - ``u_ant0.u_capture``
     - 97
     - 0
     - 94
     - 97%
     - 16
   * - ``u_cdc``
     - 331
     - 276
     - 55
     - 100%
     - 28
   * - ``u_ant0.u_ctrl``
     - 44
     - 0
     - 44
     - 100%
     - 9
   * - ``u_ant0.u_pilot_ls``
     - 19
     - 0
     - 19
     - 97%
     - 5
   * - ``u_main_reset``
     - 2
     - 0
     - 2
     - 100%
     - 2
   * - ``u_ring_reset``
     - 2
     - 0
     - 2
     - 100%
     - 2
   * - all
     - 7722
     - 3732
     - 3471
     - 
     - 

.. list-table:: Ungated registers that a perfect gate would stop most, the first 5 of each unit: flops, share of clk cycles in which the register changes, and flops x (1 - that share)
   :header-rows: 1

   * - Unit
     - Register
     - Flops
     - Changes
     - Holding
   * - ``u_metrics``
     - ``work_second``
     - 58
     - 0.05%
     - 58
   * - ``u_metrics``
     - ``second_sum``
     - 56
     - 2.91%
     - 54
   * - ``u_metrics``
     - ``work_first``
     - 51
     - 0.05%
     - 51
   * - ``u_metrics``
     - ``first_sum``
     - 48
     - 2.93%
     - 47
   * - ``u_metrics``
     - ``divide_remainder``
     - 45
     - 1.50%
     - 44
   * - ``u_ant0.u_fft``
     - ``partial_is``
     - 51
     - 42.75%
     - 29
   * - ``u_ant0.u_fft``
     - ``partial_qs``
     - 51
     - 42.78%
     - 29
   * - ``u_ant0.u_fft``
     - ``partial_ic``
     - 51
     - 48.12%
     - 26
   * - ``u_ant0.u_fft``
     - ``partial_qc``
     - 51
     - 48.14%
     - 26
   * - ``u_ant0.u_fft``
     - ``bank_b_read0``
     - 32
     - 22.71%
     - 25
   * - ``u_combiner``
     - ``input_power``
     - 124
     - 6.53%
     - 116
   * - ``u_combiner``
     - ``floor_sum``
     - 39
     - 2.21%
     - 38
   * - ``u_combiner``
     - ``partial_low``
     - 37
     - 0.00%
     - 37
   * - ``u_combiner``
     - ``partial_high``
     - 37
     - 0.03%
     - 37
   * - ``u_combiner``
     - ``threshold``
     - 37
     - 0.03%
     - 37
   * - ``u_ant0.u_symbol_buffer``
     - ``read_register``
     - 128
     - 6.80%
     - 119
   * - ``u_ant0.u_symbol_buffer``
     - ``write_data``
     - 128
     - 9.15%
     - 116
   * - ``u_ant0.u_symbol_buffer``
     - ``address``
     - 20
     - 13.36%
     - 17
   * - ``u_ant0.u_symbol_buffer``
     - ``half_enable``
     - 4
     - 0.57%
     - 4
   * - ``u_ant0.u_symbol_buffer``
     - ``enable``
     - 2
     - 0.41%
     - 2
   * - ``u_ant0.u_cancel``
     - ``grid_write_data``
     - 64
     - 3.40%
     - 62
   * - ``u_ant0.u_cancel``
     - ``received``
     - 64
     - 3.40%
     - 62
   * - ``u_ant0.u_cancel``
     - ``product0``
     - 34
     - 2.28%
     - 33
   * - ``u_ant0.u_cancel``
     - ``product1``
     - 34
     - 2.28%
     - 33
   * - ``u_ant0.u_cancel``
     - ``position``
     - 8
     - 6.77%
     - 7
   * - ``u_ring_node``
     - ``cell_low``
     - 96
     - 0.02%
     - 96
   * - ``u_ring_node``
     - ``cell_high``
     - 24
     - 0.02%
     - 24
   * - ``u_ring_node``
     - ``threshold_scale``
     - 8
     - 0.00%
     - 8
   * - ``u_ring_node``
     - ``accumulation_length``
     - 8
     - 0.00%
     - 8
   * - ``u_ring_node``
     - ``symbols``
     - 8
     - 0.00%
     - 8
   * - ``u_rank``
     - ``order``
     - 48
     - 0.05%
     - 48
   * - ``u_rank``
     - ``best_rsrp``
     - 41
     - 0.10%
     - 41
   * - ``u_rank``
     - ``compare_rsrp``
     - 41
     - 0.79%
     - 41
   * - ``u_rank``
     - ``placed``
     - 12
     - 0.09%
     - 12
   * - ``u_rank``
     - ``place_slot``
     - 4
     - 0.08%
     - 4
   * - ``u_profile``
     - ``g_bank[0].macro_data``
     - 32
     - 2.18%
     - 31
   * - ``u_profile``
     - ``g_bank[1].macro_data``
     - 32
     - 2.18%
     - 31
   * - ``u_profile``
     - ``g_bank[0].main_data``
     - 32
     - 2.18%
     - 31
   * - ``u_profile``
     - ``g_bank[1].main_data``
     - 32
     - 2.18%
     - 31
   * - ``u_profile``
     - ``g_bank[0].macro_address``
     - 10
     - 4.35%
     - 10
   * - ``u_results``
     - ``res_data``
     - 64
     - 2.28%
     - 63
   * - ``u_results``
     - ``low_half``
     - 32
     - 2.18%
     - 31
   * - ``u_results``
     - ``pair_high``
     - 32
     - 2.18%
     - 31
   * - ``u_results``
     - ``word_index``
     - 7
     - 2.28%
     - 7
   * - ``u_results``
     - ``pair_index``
     - 6
     - 2.18%
     - 6
   * - ``u_sequencer``
     - ``cmd_cell_id``
     - 36
     - 0.03%
     - 36
   * - ``u_sequencer``
     - ``tag_seen``
     - 32
     - 0.00%
     - 32
   * - ``u_sequencer``
     - ``symbol_tag``
     - 8
     - 0.00%
     - 8
   * - ``u_sequencer``
     - ``symbols_count``
     - 8
     - 0.00%
     - 8
   * - ``u_sequencer``
     - ``cmd_op``
     - 8
     - 0.08%
     - 8
   * - ``u_ant0.u_tap_stream``
     - ``square_q``
     - 32
     - 6.43%
     - 30
   * - ``u_ant0.u_tap_stream``
     - ``square_i``
     - 32
     - 6.44%
     - 30
   * - ``u_ant0.u_tap_stream``
     - ``tap_power``
     - 32
     - 6.53%
     - 30
   * - ``u_ant0.u_tap_stream``
     - ``position``
     - 8
     - 6.87%
     - 7
   * - ``u_ant0.u_tap_stream``
     - ``pipe_floor``
     - 3
     - 0.20%
     - 3
   * - ``u_ant0.u_gold``
     - ``initial_value``
     - 31
     - 0.03%
     - 31
   * - ``u_ant0.u_gold``
     - ``x1``
     - 31
     - 6.87%
     - 29
   * - ``u_ant0.u_gold``
     - ``x2``
     - 31
     - 6.87%
     - 29
   * - ``u_ant0.u_gold``
     - ``symbol_factor``
     - 8
     - 0.00%
     - 8
   * - ``u_ant0.u_gold``
     - ``load_pending``
     - 1
     - 0.07%
     - 1
   * - ``u_ant0.u_capture``
     - ``word_iq``
     - 32
     - 5.89%
     - 30
   * - ``u_ant0.u_capture``
     - ``symbol_count``
     - 11
     - 6.80%
     - 10
   * - ``u_ant0.u_capture``
     - ``group_base``
     - 10
     - 3.40%
     - 10
   * - ``u_ant0.u_capture``
     - ``captured_tag``
     - 8
     - 0.00%
     - 8
   * - ``u_ant0.u_capture``
     - ``previous_tag``
     - 8
     - 0.01%
     - 8
   * - ``u_cdc``
     - ``status_symbols``
     - 8
     - 0.00%
     - 8
   * - ``u_cdc``
     - ``symbols_value``
     - 8
     - 0.00%
     - 8
   * - ``u_cdc``
     - ``events_waiting``
     - 6
     - 0.00%
     - 6
   * - ``u_cdc``
     - ``status_events``
     - 6
     - 0.00%
     - 6
   * - ``u_cdc``
     - ``status_set``
     - 6
     - 0.00%
     - 6
   * - ``u_ant0.u_ctrl``
     - ``group_base``
     - 10
     - 0.03%
     - 10
   * - ``u_ant0.u_ctrl``
     - ``cell_id``
     - 9
     - 0.03%
     - 9
   * - ``u_ant0.u_ctrl``
     - ``command_cell_id``
     - 9
     - 0.03%
     - 9
   * - ``u_ant0.u_ctrl``
     - ``processing_tag``
     - 8
     - 0.00%
     - 8
   * - ``u_ant0.u_ctrl``
     - ``phase``
     - 3
     - 0.20%
     - 3
   * - ``u_ant0.u_pilot_ls``
     - ``word``
     - 7
     - 3.40%
     - 7
   * - ``u_ant0.u_pilot_ls``
     - ``write_word``
     - 7
     - 3.43%
     - 7
   * - ``u_ant0.u_pilot_ls``
     - ``pipe_valid``
     - 3
     - 0.20%
     - 3
   * - ``u_ant0.u_pilot_ls``
     - ``done``
     - 1
     - 0.07%
     - 1
   * - ``u_ant0.u_pilot_ls``
     - ``running``
     - 1
     - 0.07%
     - 1
   * - ``u_main_reset``
     - ``stage1``
     - 1
     - 0.00%
     - 1
   * - ``u_main_reset``
     - ``stage2``
     - 1
     - 0.00%
     - 1
   * - ``u_ring_reset``
     - ``stage1``
     - 1
     - 0.00%
     - 1
   * - ``u_ring_reset``
     - ``stage2``
     - 1
     - 0.00%
     - 1

.. list-table:: Clock gate enables over the workload
   :header-rows: 1

   * - Gate
     - Enabled cycles
     - Duty
   * - ``u_ant0.u_tap_stream.u_keep_gate``
     - 3,072
     - 4.35%
   * - ``u_cdc.u_pending_gate``
     - 1
     - 0.00%
   * - ``u_cdc.u_transfer_gate``
     - 4
     - 0.01%
   * - ``u_metrics.g_window[0].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[10].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[11].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[1].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[2].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[3].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[4].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[5].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[6].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[7].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[8].u_window_gate``
     - 3
     - 0.00%
   * - ``u_metrics.g_window[9].u_window_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[0].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[10].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[11].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[1].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[2].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[3].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[4].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[5].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[6].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[7].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[8].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_rank.g_rsrp[9].u_rsrp_gate``
     - 3
     - 0.00%
   * - ``u_results.g_entry[0].u_entry_gate``
     - 12
     - 0.02%
   * - ``u_results.g_entry[1].u_entry_gate``
     - 12
     - 0.02%
   * - ``u_sequencer.u_applied_gate``
     - 1
     - 0.00%

SRAM accesses against the schedule
----------------------------------

The workload processes 24 cells in each partition. The schedule needs, for
each cell and each port of bank A, 100 Load writes, 1,024 writes and 1,024
reads over the 16 transform stages, 192 Taps reads on port A and 100 Cancel
reads. Bank B needs 1,024 reads and 1,024 writes on each port. The profile
writes and reads 128 head taps for each cell, half of them in each bank. The
figures for each cell below come from the SRAM port tables divided by 24.

.. list-table::
   :header-rows: 1

   * - Macro, port
     - Needed reads / writes for each cell
     - Enabled reads / writes for each cell
   * - ``u_fft.u_bank_a``, A
     - 1,316 / 1,124
     - 1,316 / 1,124
   * - ``u_fft.u_bank_a``, B
     - 1,124 / 1,124
     - 1,124 / 1,124
   * - ``u_fft.u_bank_b``, A and B
     - 1,024 / 1,024
     - 1,024 / 1,024
   * - ``u_profile`` banks, A
     - 64 / 64
     - 64 / 64, reads taken as MEN cycles less WEN cycles because REN is
       held high

Each symbol buffer serves one of the two symbols: 2,400 reads, which are the
12 cells' Load and Cancel reads of 100 words each, and 2,400 writes. We could
not split the writes between capture and Cancel from these figures.

Causes
------

- **Flops without a clock gate.** An ungated flop costs 3.5 to 5.0 uW, and a
  gated one 0.0 to 0.2 uW. Most of this is the clock pin's internal power,
  which is spent whether or not the value changes. In each partition 1,867 of
  1,995 flops are ungated and use 8.30 mW of the 8.33 mW sequential group
  (41% of the partition). In an average cycle, 1,382 of them hold their value. At
  about 3.8 uW each, a perfect gate on those flops would save about 5 mW per
  partition, before the cost of the gates and their enables. The top has 2,106
  ungated flops in the netlist (2,123 in the RTL), of which 2,090 hold in an average cycle (``u_metrics`` 796,
  ``u_combiner`` 457, ``u_ring_node`` 171, ``u_rank`` 166, ``u_profile``
  159).
- **Where the partition's flops hold.** The groups that hold most are in
  ``u_fft`` (542 of 982 flops), ``u_symbol_buffer`` (``read_register`` and
  ``write_data``, 128 flops each, changing in 6.8% and 9.2% of cycles) and
  ``u_cancel`` (``grid_write_data`` and ``received``, 64 flops each, 3.4%).
  Its datapath changes far more often than that (the partial products change
  in 43 to 48% of cycles). The only gate in the partition, ``u_keep_gate``, is
  enabled in 4.35% of cycles.
- **Clock tree.** The partition's tree uses 3.19 mW, 16% of the partition.
  Of this, 2.26 mW is in 483 ``sg13g2_buf_2`` leaf buffers that drive the
  ungated flops, so gating at the leaves would also save tree power. The
  top's tree uses 4.91 mW over 240 mm of clock routing.
- **Clock chains at the top.** The common, root, north, south, antenna and
  padding chains have 37 cells, use 0.64 mW and drive 11.1 mm of routing. The
  common padding chain still hops about 470 um between the two ends of the
  column's south edge. Six of its eight hops are between 468 and 483 um, the
  same placement seen in 1.0.1. The root chain's hops are about 390 um, and
  the north and south chains' about 310 um.
- **Transform SRAM accesses.** Banks A and B use 6.02 mW, 30% of the
  partition. Their enables match the accesses that the schedule needs exactly
  (table below), so only fewer accesses or a cheaper macro can lower this
  power. Enables alone cannot.
- **Top SRAMs and ``REN``.** The profile banks hold ``A_REN`` high in 97.8%
  of cycles, but ``A_MEN`` is high only in the 4.35% of cycles that they need,
  and their power is 0.49 mW.

Budget
------

From these figures we set each unit a share of the 1.2 targets, so that the
shares add up to 17.0 mW for the partition and 80.0 mW for the block. The
table stands in the specification (section Power, Budget), where the release
figures are set against it.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1 (mW)
     - Budget (mW)
   * - ``u_fft`` (banks 6.02, budget 6.0)
     - 12.88
     - 11.9
   * - ``u_symbol_buffer``
     - 1.28
     - 0.8
   * - ``u_cancel``
     - 0.92
     - 0.5
   * - ``u_tap_stream``
     - 0.64
     - 0.4
   * - ``u_capture``
     - 0.51
     - 0.4
   * - ``u_gold``
     - 0.41
     - 0.2
   * - ``u_ctrl`` and ``u_pilot_ls``
     - 0.25
     - 0.2
   * - partition clock tree
     - 3.19
     - 2.5
   * - partition ports, spares and fill
     - 0.04
     - 0.1
   * - four partitions
     - 80.51
     - 68.0
   * - ``u_metrics``
     - 3.20
     - 3.0
   * - ``u_combiner``
     - 1.90
     - 1.5
   * - ``u_profile``
     - 1.13
     - 1.2
   * - ``u_rank``, ``u_results``, ``u_sequencer``
     - 1.85
     - 1.7
   * - ``u_ring_node``, ``u_cdc`` and the reset synchronizers
     - 0.40
     - 0.4
   * - top's clock tree
     - 4.91
     - 3.5
   * - top's spares and fill
     - 0.12
     - 0.7

Not checked
-----------

- The activity is one workload run at one corner, the power corner of the
  sign-off. Other cases and corners were not run.
- The savings above are upper bounds for a perfect gate. They leave out the
  gates, the enable logic, and the flops whose enables cost more than they
  save.
- SRAM reads and writes are static probabilities of each pin. A cycle with
  ``REN`` or ``WEN`` high but ``MEN`` low is counted in the REN or WEN column
  but is not an access.
- The register-load run used the simulator. The sign-off's Verilator run was
  not repeated with the probe.
