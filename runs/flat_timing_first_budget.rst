Flat timing, first budget
=========================

This record is generated: ``make check-flat CHECK_STAGE=final`` wrote it with
flow/checks/flat_report.py from the routed netlists of both levels and their
extracted parasitics (the partition's by instance path), in four sessions
(func and scan_shift at the slow and fast corners). Every partition port meets
its first budget in all four instances, at setup and at hold. The only misses
are the two items of the review's insertion window, 2.954 to 3.201 ns against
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
     - 0.357
     - 0.000
     - 0
   * - func
     - fast
     - 2.880
     - 0.000
     - 0.096
     - 0.000
     - 0
   * - scan_shift
     - slow
     - 1.903
     - 0.000
     - 0.357
     - 0.000
     - 0
   * - scan_shift
     - fast
     - 6.710
     - 0.000
     - 0.096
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
     - 2.916 / 0.504
     - 2.911 / 0.502
     - 2.918 / 0.505
     - 2.913 / 0.503
   * - ``ant_ready``
     - output
     - 4.6
     - 3.261 / 0.667
     - 3.255 / 0.669
     - 3.260 / 0.668
     - 3.261 / 0.667
   * - ``ant_tag``
     - input
     - 4.6
     - 2.906 / 0.507
     - 2.906 / 0.509
     - 2.904 / 0.508
     - 2.901 / 0.508
   * - ``ant_valid``
     - input
     - 4.6
     - 1.276 / 0.525
     - 1.281 / 0.523
     - 1.274 / 0.525
     - 1.274 / 0.525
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
     - 6.713 / 0.603
     - 6.403 / 0.677
     - 6.631 / 0.607
     - 5.742 / 0.888
   * - ``cmd_op``
     - input
     - 7.0
     - 6.518 / 0.714
     - 6.888 / 0.602
     - 6.869 / 0.595
     - 5.877 / 0.869
   * - ``cmd_valid``
     - input
     - 7.0
     - 6.289 / 0.722
     - 6.463 / 0.670
     - 6.761 / 0.596
     - 5.763 / 0.859
   * - ``mask_keep``
     - input
     - 7.5
     - 6.912 / 0.628
     - 7.165 / 0.523
     - 7.249 / 0.513
     - 7.208 / 0.513
   * - ``mask_valid``
     - input
     - 7.5
     - 6.742 / 0.676
     - 7.153 / 0.524
     - 7.234 / 0.515
     - 7.292 / 0.484
   * - ``rst_n``
     - input
     - 7.0
     - 5.046 / 1.220
     - 4.693 / 1.321
     - 4.929 / 1.222
     - 5.304 / 1.099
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
     - 1.873 / 0.990
     - 1.810 / 0.931
     - 2.118 / 0.684
     - 3.045 / 0.549
   * - ``scan_out``
     - output
     - 4.0
     - 1.811 / 1.043
     - 2.371 / 0.866
     - 2.691 / 0.748
     - 2.849 / 0.715
   * - ``sts_busy``
     - output
     - 6.0
     - 6.567 / 0.870
     - 6.869 / 0.777
     - 5.394 / 1.159
     - 4.606 / 1.377
   * - ``sts_captured``
     - output
     - 6.0
     - 6.386 / 0.867
     - 6.625 / 0.790
     - 5.507 / 1.082
     - 4.438 / 1.379
   * - ``sts_long``
     - output
     - 6.0
     - 6.474 / 0.854
     - 6.891 / 0.733
     - 5.810 / 1.012
     - 4.821 / 1.284
   * - ``sts_short``
     - output
     - 6.0
     - 5.909 / 1.001
     - 6.463 / 0.853
     - 5.620 / 1.105
     - 3.726 / 1.585
   * - ``sts_tag``
     - output
     - 6.0
     - 5.892 / 0.885
     - 6.726 / 0.713
     - 6.925 / 0.660
     - 5.827 / 0.956
   * - ``tap_floor``
     - output
     - 7.5
     - 5.515 / 1.134
     - none / none (open at the top)
     - none / none (open at the top)
     - none / none (open at the top)
   * - ``tap_power``
     - output
     - 7.5
     - 6.396 / 0.667 (open at the top)
     - 6.970 / 0.596 (open at the top)
     - 7.201 / 0.590 (open at the top)
     - 6.189 / 0.685 (open at the top)
   * - ``tap_valid``
     - output
     - 7.5
     - 6.136 / 1.023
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
     - 0.357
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
     - 2.880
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
     - 0.096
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
     - 1.903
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
     - 0.357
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
     - 6.710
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
     - 0.096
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
     - 2.238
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
     - 2.240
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
     - 2.240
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
     - 2.237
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
     - 0.003
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - slow
     - clk
     - 3.201
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - clk
     - 0.247
     - <= 0.8
     - PASS
   * - review window
     - func
     - slow
     - clk
     - 2.954 to 3.201
     - 4.3 to 5.1
     - FAIL
   * - block insertion
     - func
     - slow
     - ring_clk
     - 1.065
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - ring_clk
     - 0.109
     - <= 0.8
     - PASS
   * - top branch
     - func
     - fast
     - u_ant0
     - 0.957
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
     - 0.958
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant1
     - 0.325
     - <= 2.7
     - PASS
   * - top branch
     - func
     - fast
     - u_ant2
     - 0.958
     - <= 2.4
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant2
     - 0.324
     - <= 2.7
     - PASS
   * - top branch
     - func
     - fast
     - u_ant3
     - 0.957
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
     - 0.001
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - fast
     - clk
     - 1.282
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - clk
     - 0.127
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
     - 0.032
     - <= 0.8
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant0
     - 2.238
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
     - 2.240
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
     - 2.240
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
     - 2.237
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
     - 0.003
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - slow
     - clk
     - 3.201
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - clk
     - 0.247
     - <= 0.8
     - PASS
   * - review window
     - scan_shift
     - slow
     - clk
     - 2.954 to 3.201
     - 4.3 to 5.1
     - FAIL
   * - block insertion
     - scan_shift
     - slow
     - ring_clk
     - 1.065
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - ring_clk
     - 0.109
     - <= 0.8
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant0
     - 0.957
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
     - 0.958
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant1
     - 0.325
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant2
     - 0.958
     - <= 2.4
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant2
     - 0.324
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - fast
     - u_ant3
     - 0.957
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
     - 0.001
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - fast
     - clk
     - 1.282
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - clk
     - 0.127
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
     - 0.032
     - <= 0.8
     - PASS

Port rows that pass are left out of this table. 216 passed, 2 failed.
