Flat timing, first budget
=========================

This record is generated: ``make check-flat CHECK_STAGE=final`` wrote it with
flow/checks/flat_report.py from the routed netlists of both levels and their
extracted parasitics (the partition's by instance path), in four sessions
(func and scan_shift at the slow and fast corners). Every partition port meets
its first budget in all four instances, at setup and at hold. The only misses
are the two items of the review's insertion window, 2.851 to 3.119 ns against
4.3 to 5.1 ns. The section headings below come from the generator.

Both levels linked as one hierarchy, parasitics extracted.

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Unannotated drivers
   * - func
     - slow
     - 0.530
     - 0.000
     - 0.353
     - 0.000
     - 0
   * - func
     - fast
     - 2.749
     - 0.000
     - 0.009
     - 0.000
     - 0
   * - scan_shift
     - slow
     - 1.362
     - 0.000
     - 0.353
     - 0.000
     - 0
   * - scan_shift
     - fast
     - 6.434
     - 0.000
     - 0.009
     - 0.000
     - 0

Partition ports
---------------

Worst bit of each port in each instance, func mode, setup at slow and hold at fast. The budget is the outside delay of constraints/mca_antenna.func.sdc.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Budget (ns)
     - u_ant0 setup / hold
     - u_ant1 setup / hold
     - u_ant2 setup / hold
     - u_ant3 setup / hold
   * - ``ant_iq``
     - input
     - 4.6
     - 3.079 / 0.500
     - 3.072 / 0.499
     - 3.063 / 0.507
     - 3.059 / 0.510
   * - ``ant_ready``
     - output
     - 4.6
     - 3.361 / 0.778
     - 3.295 / 0.753
     - 3.268 / 0.722
     - 3.272 / 0.721
   * - ``ant_tag``
     - input
     - 4.6
     - 3.073 / 0.505
     - 3.070 / 0.504
     - 3.041 / 0.516
     - 3.038 / 0.518
   * - ``ant_valid``
     - input
     - 4.6
     - 1.440 / 0.522
     - 1.440 / 0.520
     - 1.422 / 0.529
     - 1.421 / 0.530
   * - ``clk``
     - input
     - none
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
   * - ``cmd_cell_id``
     - input
     - 7.0
     - 6.766 / 0.570
     - 6.459 / 0.615
     - 6.693 / 0.591
     - 5.571 / 0.746
   * - ``cmd_op``
     - input
     - 7.0
     - 6.461 / 0.551
     - 6.906 / 0.571
     - 6.867 / 0.588
     - 5.806 / 0.839
   * - ``cmd_valid``
     - input
     - 7.0
     - 6.869 / 0.568
     - 6.443 / 0.668
     - 6.775 / 0.588
     - 5.619 / 0.877
   * - ``mask_keep``
     - input
     - 7.5
     - 6.991 / 0.586
     - 7.256 / 0.491
     - 7.301 / 0.487
     - 6.910 / 0.601
   * - ``mask_valid``
     - input
     - 7.5
     - 6.861 / 0.623
     - 7.228 / 0.498
     - 7.270 / 0.494
     - 7.365 / 0.463
   * - ``rst_n``
     - input
     - 7.0
     - 4.210 / 1.494
     - 4.374 / 1.389
     - 4.796 / 1.256
     - 4.052 / 1.547
   * - ``scan_en``
     - input
     - none
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
   * - ``scan_in``
     - input
     - 4.0
     - 2.103 / 0.968
     - 2.187 / 0.858
     - 2.422 / 0.719
     - 3.194 / 0.556
   * - ``scan_out``
     - output
     - 4.0
     - 2.177 / 1.165
     - 2.020 / 0.934
     - 2.551 / 0.882
     - 2.940 / 0.745
   * - ``sts_busy``
     - output
     - 6.0
     - 6.230 / 0.975
     - 7.066 / 0.762
     - 6.030 / 1.031
     - 4.745 / 1.363
   * - ``sts_captured``
     - output
     - 6.0
     - 6.077 / 0.965
     - 6.889 / 0.758
     - 5.720 / 1.060
     - 4.271 / 1.434
   * - ``sts_long``
     - output
     - 6.0
     - 6.199 / 0.940
     - 6.903 / 0.767
     - 6.182 / 0.950
     - 4.690 / 1.338
   * - ``sts_short``
     - output
     - 6.0
     - 6.319 / 0.918
     - 6.854 / 0.784
     - 6.052 / 0.990
     - 4.312 / 1.440
   * - ``sts_tag``
     - output
     - 6.0
     - 6.042 / 0.811
     - 6.858 / 0.689
     - 6.872 / 0.689
     - 5.682 / 1.044
   * - ``tap_floor``
     - output
     - 7.5
     - 4.806 / 1.312
     - none / none (open at the top)
     - none / none (open at the top)
     - none / none (open at the top)
   * - ``tap_power``
     - output
     - 7.5
     - 6.247 / 0.620 (open at the top)
     - 7.041 / 0.631 (open at the top)
     - 7.282 / 0.622 (open at the top)
     - 6.069 / 0.707 (open at the top)
   * - ``tap_valid``
     - output
     - 7.5
     - 6.216 / 1.013
     - none / none (open at the top)
     - none / none (open at the top)
     - none / none (open at the top)
   * - ``test_mode``
     - input
     - none
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)

Clock insertion
---------------


Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Mode
     - Corner
     - Where
     - Value
     - Limit
     - Verdict
   * - setup WNS
     - func
     - slow
     - block
     - 0.530
     - >= 0
     - PASS
   * - setup TNS
     - func
     - slow
     - block
     - 0.000
     - = 0
     - PASS
   * - hold WNS
     - func
     - slow
     - block
     - 0.353
     - >= 0
     - PASS
   * - hold TNS
     - func
     - slow
     - block
     - 0.000
     - = 0
     - PASS
   * - setup WNS
     - func
     - fast
     - block
     - 2.749
     - >= 0
     - PASS
   * - setup TNS
     - func
     - fast
     - block
     - 0.000
     - = 0
     - PASS
   * - hold WNS
     - func
     - fast
     - block
     - 0.009
     - >= 0
     - PASS
   * - hold TNS
     - func
     - fast
     - block
     - 0.000
     - = 0
     - PASS
   * - setup WNS
     - scan_shift
     - slow
     - block
     - 1.362
     - >= 0
     - PASS
   * - setup TNS
     - scan_shift
     - slow
     - block
     - 0.000
     - = 0
     - PASS
   * - hold WNS
     - scan_shift
     - slow
     - block
     - 0.353
     - >= 0
     - PASS
   * - hold TNS
     - scan_shift
     - slow
     - block
     - 0.000
     - = 0
     - PASS
   * - setup WNS
     - scan_shift
     - fast
     - block
     - 6.434
     - >= 0
     - PASS
   * - setup TNS
     - scan_shift
     - fast
     - block
     - 0.000
     - = 0
     - PASS
   * - hold WNS
     - scan_shift
     - fast
     - block
     - 0.009
     - >= 0
     - PASS
   * - hold TNS
     - scan_shift
     - fast
     - block
     - 0.000
     - = 0
     - PASS
   * - top branch
     - func
     - slow
     - u_ant0
     - 2.218
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant0
     - 0.817
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant1
     - 2.219
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant1
     - 0.817
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant2
     - 2.195
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant2
     - 0.817
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant3
     - 2.194
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant3
     - 0.817
     - <= 2.7
     - PASS
   * - top branch spread
     - func
     - slow
     - u_ant0 to u_ant3
     - 0.025
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - slow
     - clk
     - 3.119
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - clk
     - 0.267
     - <= 0.8
     - PASS
   * - review window
     - func
     - slow
     - clk
     - 2.851 to 3.119
     - 4.3 to 5.1
     - FAIL
   * - block insertion
     - func
     - slow
     - ring_clk
     - 1.056
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - ring_clk
     - 0.070
     - <= 0.8
     - PASS
   * - top branch
     - func
     - fast
     - u_ant0
     - 0.951
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant0
     - 0.324
     - <= 2.7
     - PASS
   * - top branch
     - func
     - fast
     - u_ant1
     - 0.953
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant1
     - 0.324
     - <= 2.7
     - PASS
   * - top branch
     - func
     - fast
     - u_ant2
     - 0.944
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant2
     - 0.325
     - <= 2.7
     - PASS
   * - top branch
     - func
     - fast
     - u_ant3
     - 0.943
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant3
     - 0.324
     - <= 2.7
     - PASS
   * - top branch spread
     - func
     - fast
     - u_ant0 to u_ant3
     - 0.010
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - fast
     - clk
     - 1.277
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - clk
     - 0.167
     - <= 0.8
     - PASS
   * - block insertion
     - func
     - fast
     - ring_clk
     - 0.411
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - ring_clk
     - 0.023
     - <= 0.8
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant0
     - 2.218
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant0
     - 0.817
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant1
     - 2.219
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant1
     - 0.817
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant2
     - 2.195
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant2
     - 0.817
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant3
     - 2.194
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant3
     - 0.817
     - <= 2.7
     - PASS
   * - top branch spread
     - scan_shift
     - slow
     - u_ant0 to u_ant3
     - 0.025
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - slow
     - clk
     - 3.119
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - clk
     - 0.267
     - <= 0.8
     - PASS
   * - review window
     - scan_shift
     - slow
     - clk
     - 2.851 to 3.119
     - 4.3 to 5.1
     - FAIL
   * - block insertion
     - scan_shift
     - slow
     - ring_clk
     - 1.056
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - ring_clk
     - 0.070
     - <= 0.8
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant0
     - 0.951
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant0
     - 0.324
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant1
     - 0.953
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant1
     - 0.324
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant2
     - 0.944
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant2
     - 0.325
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant3
     - 0.943
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant3
     - 0.324
     - <= 2.7
     - PASS
   * - top branch spread
     - scan_shift
     - fast
     - u_ant0 to u_ant3
     - 0.010
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - fast
     - clk
     - 1.277
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - clk
     - 0.167
     - <= 0.8
     - PASS
   * - block insertion
     - scan_shift
     - fast
     - ring_clk
     - 0.411
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - ring_clk
     - 0.023
     - <= 0.8
     - PASS

Port rows that pass are left out of this table. 216 passed, 2 failed.
