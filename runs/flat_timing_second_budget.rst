Flat timing, second budget
==========================

This record is generated: ``make check-flat CHECK_STAGE=final``, run by
``make signoff`` in the release 1.0.1 run (runs/release_1_0_1.rst, commit
877660a), wrote it with flow/checks/flat_report.py from the routed netlists of
both levels and their extracted parasitics, in six sessions (func, scan_shift
and edges at the slow and fast corners), judged against the partition's second
constraint set. 217 items passed, none failed. The section headings below come
from the generator.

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
     - 0.657
     - 0.000
     - 0.356
     - 0.000
     - 858
   * - func
     - fast
     - 2.851
     - 0.000
     - 0.121
     - 0.000
     - 858
   * - scan_shift
     - slow
     - 2.693
     - 0.000
     - 0.356
     - 0.000
     - 858
   * - scan_shift
     - fast
     - 7.077
     - 0.000
     - 0.121
     - 0.000
     - 858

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
     - 4.8
     - 2.902 / 0.331
     - 2.878 / 0.340
     - 2.931 / 0.315
     - 2.947 / 0.316
   * - ``ant_ready``
     - output
     - 6.1
     - 3.166 / 0.215
     - 3.161 / 0.218
     - 3.173 / 0.213
     - 3.180 / 0.211
   * - ``ant_tag``
     - input
     - 4.8
     - 3.032 / 0.348
     - 3.030 / 0.343
     - 3.235 / 0.313
     - 3.247 / 0.319
   * - ``ant_valid``
     - input
     - 4.8
     - 0.902 / 0.481
     - 0.916 / 0.476
     - 0.903 / 0.479
     - 1.149 / 0.377
   * - ``clk``
     - input
     - none
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
   * - ``cmd_cell_id``
     - input
     - 4.5
     - 7.407 / 0.393
     - 7.093 / 0.513
     - 7.330 / 0.420
     - 6.764 / 0.517
   * - ``cmd_op``
     - input
     - 4.5
     - 7.032 / 0.382
     - 7.282 / 0.473
     - 7.519 / 0.402
     - 6.398 / 0.553
   * - ``cmd_valid``
     - input
     - 4.5
     - 6.886 / 0.462
     - 6.703 / 0.514
     - 6.951 / 0.440
     - 6.529 / 0.542
   * - ``mask_keep``
     - input
     - 4.3
     - 7.153 / 0.531
     - 7.529 / 0.411
     - 7.595 / 0.387
     - 7.146 / 0.515
   * - ``mask_valid``
     - input
     - 4.3
     - 7.195 / 0.513
     - 7.635 / 0.374
     - 7.541 / 0.412
     - 7.678 / 0.371
   * - ``rst_n``
     - input
     - 4.8
     - 2.988 / 1.314
     - 2.635 / 1.443
     - 3.519 / 1.113
     - 2.513 / 1.470
   * - ``scan_en``
     - input
     - none
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
     - none / none (not timed)
   * - ``scan_in``
     - input
     - 6.4
     - 2.282 / 0.683
     - 2.352 / 0.566
     - 2.660 / 0.469
     - 3.383 / 0.295
   * - ``scan_out``
     - output
     - 6.7
     - 2.043 / 0.992
     - 1.801 / 0.834
     - 2.712 / 0.705
     - 3.217 / 0.596
   * - ``sts_busy``
     - output
     - 5.5
     - 6.308 / 0.915
     - 6.841 / 0.778
     - 5.642 / 1.098
     - 4.948 / 1.296
   * - ``sts_captured``
     - output
     - 5.5
     - 6.205 / 0.898
     - 6.706 / 0.778
     - 5.544 / 1.101
     - 4.447 / 1.385
   * - ``sts_long``
     - output
     - 5.5
     - 6.176 / 0.926
     - 6.817 / 0.763
     - 6.399 / 0.885
     - 4.245 / 1.449
   * - ``sts_short``
     - output
     - 5.5
     - 6.175 / 0.920
     - 6.758 / 0.777
     - 5.752 / 1.061
     - 4.646 / 1.351
   * - ``sts_tag``
     - output
     - 5.5
     - 6.224 / 0.831
     - 6.666 / 0.751
     - 6.837 / 0.731
     - 5.614 / 1.021
   * - ``tap_floor``
     - output
     - 5.8
     - 4.278 / 1.504
     - none / none (open at the top)
     - none / none (open at the top)
     - none / none (open at the top)
   * - ``tap_power``
     - output
     - 5.8
     - 5.969 / 0.763 (open at the top)
     - 6.713 / 0.728 (open at the top)
     - 6.850 / 0.726 (open at the top)
     - 5.720 / 0.870 (open at the top)
   * - ``tap_valid``
     - output
     - 5.8
     - 4.568 / 1.410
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

Edges
-----

Worst bit of the west and east edges against the neighbours' clock, at a latency of 5.1 ns at the slow corner and 2.05 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - west
     - slow
     - 0.583
     - 1.201
   * - east
     - slow
     - 0.588
     - 1.257
   * - west
     - fast
     - 3.668
     - 0.489
   * - east
     - fast
     - 2.699
     - 0.524

Clock insertion
---------------


Figures that no limit holds at this corner:

- top branch, func, fast, u_ant0: 1.587 ns
- top branch, func, fast, u_ant1: 1.590 ns
- top branch, func, fast, u_ant2: 1.585 ns
- top branch, func, fast, u_ant3: 1.583 ns
- insertion, func, fast, clk: 1.819 to 1.969 ns
- top branch, scan_shift, fast, u_ant0: 1.587 ns
- top branch, scan_shift, fast, u_ant1: 1.590 ns
- top branch, scan_shift, fast, u_ant2: 1.585 ns
- top branch, scan_shift, fast, u_ant3: 1.583 ns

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
     - 0.657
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
     - 0.356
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
     - 2.851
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
     - 0.121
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
     - 2.693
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
     - 0.356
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
     - 7.077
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
     - 0.121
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
     - 3.898
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant0
     - 0.914
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant1
     - 3.904
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant1
     - 0.914
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant2
     - 3.889
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant2
     - 0.914
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant3
     - 3.884
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant3
     - 0.914
     - <= 2.7
     - PASS
   * - top branch spread
     - func
     - slow
     - u_ant0 to u_ant3
     - 0.019
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - slow
     - clk
     - 4.910
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - clk
     - 0.247
     - <= 0.8
     - PASS
   * - insertion window
     - func
     - slow
     - clk
     - 4.663 to 4.910 (margins 0.364 and 0.190)
     - 4.3 to 5.1
     - PASS
   * - block insertion
     - func
     - slow
     - ring_clk
     - 0.997
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - ring_clk
     - 0.058
     - <= 0.8
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant0
     - 0.379
     - <= 2.7
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant1
     - 0.379
     - <= 2.7
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant2
     - 0.379
     - <= 2.7
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant3
     - 0.379
     - <= 2.7
     - PASS
   * - top branch spread
     - func
     - fast
     - u_ant0 to u_ant3
     - 0.007
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - fast
     - clk
     - 1.969
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - clk
     - 0.150
     - <= 0.8
     - PASS
   * - block insertion
     - func
     - fast
     - ring_clk
     - 0.384
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - ring_clk
     - 0.019
     - <= 0.8
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant0
     - 3.898
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant0
     - 0.914
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant1
     - 3.904
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant1
     - 0.914
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant2
     - 3.889
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant2
     - 0.914
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant3
     - 3.884
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant3
     - 0.914
     - <= 2.7
     - PASS
   * - top branch spread
     - scan_shift
     - slow
     - u_ant0 to u_ant3
     - 0.019
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - slow
     - clk
     - 4.910
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - clk
     - 0.247
     - <= 0.8
     - PASS
   * - block insertion
     - scan_shift
     - slow
     - ring_clk
     - 0.997
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - ring_clk
     - 0.058
     - <= 0.8
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant0
     - 0.379
     - <= 2.7
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant1
     - 0.379
     - <= 2.7
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant2
     - 0.379
     - <= 2.7
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant3
     - 0.379
     - <= 2.7
     - PASS
   * - top branch spread
     - scan_shift
     - fast
     - u_ant0 to u_ant3
     - 0.007
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - fast
     - clk
     - 1.969
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - clk
     - 0.150
     - <= 0.8
     - PASS
   * - block insertion
     - scan_shift
     - fast
     - ring_clk
     - 0.384
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - ring_clk
     - 0.019
     - <= 0.8
     - PASS
   * - edge setup
     - edges
     - slow
     - west
     - 0.583
     - >= 0
     - PASS
   * - edge hold
     - edges
     - slow
     - west
     - 1.201
     - >= 0
     - PASS
   * - edge setup
     - edges
     - slow
     - east
     - 0.588
     - >= 0
     - PASS
   * - edge hold
     - edges
     - slow
     - east
     - 1.257
     - >= 0
     - PASS
   * - edge setup
     - edges
     - fast
     - west
     - 3.668
     - >= 0
     - PASS
   * - edge hold
     - edges
     - fast
     - west
     - 0.489
     - >= 0
     - PASS
   * - edge setup
     - edges
     - fast
     - east
     - 2.699
     - >= 0
     - PASS
   * - edge hold
     - edges
     - fast
     - east
     - 0.524
     - >= 0
     - PASS

Port rows that pass are left out of this table. 217 passed, 0 failed.
