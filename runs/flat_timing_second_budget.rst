Flat timing, second budget
==========================

This record is generated: ``make check-flat CHECK_STAGE=final``, run by
``make signoff`` in the closure run (runs/closure_signoff.rst, commit
54a79bd), wrote it with flow/checks/flat_report.py from the routed netlists of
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
     - 0.746
     - 0.000
     - 0.353
     - 0.000
     - 0
   * - func
     - fast
     - 2.817
     - 0.000
     - 0.103
     - 0.000
     - 0
   * - scan_shift
     - slow
     - 1.752
     - 0.000
     - 0.353
     - 0.000
     - 0
   * - scan_shift
     - fast
     - 6.622
     - 0.000
     - 0.102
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
     - 4.8
     - 3.162 / 0.277
     - 3.135 / 0.275
     - 3.168 / 0.256
     - 3.176 / 0.255
   * - ``ant_ready``
     - output
     - 6.1
     - 3.199 / 0.221
     - 3.192 / 0.224
     - 3.201 / 0.220
     - 3.209 / 0.218
   * - ``ant_tag``
     - input
     - 4.8
     - 3.307 / 0.226
     - 3.311 / 0.253
     - 3.299 / 0.226
     - 3.295 / 0.228
   * - ``ant_valid``
     - input
     - 4.8
     - 1.314 / 0.307
     - 1.322 / 0.303
     - 1.303 / 0.311
     - 1.302 / 0.311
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
     - 6.657 / 0.297
     - 7.160 / 0.377
     - 7.129 / 0.313
     - 6.088 / 0.713
   * - ``cmd_op``
     - input
     - 4.5
     - 7.312 / 0.401
     - 7.457 / 0.403
     - 7.669 / 0.318
     - 6.652 / 0.624
   * - ``cmd_valid``
     - input
     - 4.5
     - 6.404 / 0.546
     - 6.631 / 0.500
     - 6.980 / 0.400
     - 6.103 / 0.640
   * - ``mask_keep``
     - input
     - 4.3
     - 7.359 / 0.414
     - 7.712 / 0.332
     - 7.759 / 0.307
     - 7.260 / 0.428
   * - ``mask_valid``
     - input
     - 4.3
     - 7.436 / 0.408
     - 7.721 / 0.333
     - 7.609 / 0.362
     - 7.740 / 0.318
   * - ``rst_n``
     - input
     - 4.8
     - 1.891 / 1.804
     - 2.471 / 1.608
     - 3.181 / 1.318
     - 2.023 / 1.720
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
     - 2.117 / 0.621
     - 2.447 / 0.520
     - 2.311 / 0.423
     - 3.360 / 0.243
   * - ``scan_out``
     - output
     - 6.7
     - 2.324 / 1.005
     - 2.522 / 0.882
     - 2.696 / 0.773
     - 3.356 / 0.612
   * - ``sts_busy``
     - output
     - 5.5
     - 6.271 / 1.017
     - 6.519 / 0.934
     - 5.494 / 1.206
     - 4.467 / 1.492
   * - ``sts_captured``
     - output
     - 5.5
     - 5.987 / 1.091
     - 6.420 / 0.963
     - 5.259 / 1.282
     - 4.325 / 1.534
   * - ``sts_long``
     - output
     - 5.5
     - 6.076 / 1.012
     - 6.489 / 0.906
     - 5.603 / 1.156
     - 4.832 / 1.370
   * - ``sts_short``
     - output
     - 5.5
     - 6.273 / 0.979
     - 6.453 / 0.917
     - 5.399 / 1.194
     - 4.881 / 1.345
   * - ``sts_tag``
     - output
     - 5.5
     - 6.100 / 0.975
     - 6.621 / 0.878
     - 6.917 / 0.801
     - 5.780 / 1.092
   * - ``tap_floor``
     - output
     - 5.8
     - 4.488 / 1.472
     - none / none (open at the top)
     - none / none (open at the top)
     - none / none (open at the top)
   * - ``tap_power``
     - output
     - 5.8
     - 5.922 / 0.910 (open at the top)
     - 6.513 / 0.836 (open at the top)
     - 6.768 / 0.805 (open at the top)
     - 5.725 / 0.928 (open at the top)
   * - ``tap_valid``
     - output
     - 5.8
     - 4.705 / 1.420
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
     - 1.132
     - 1.255
   * - east
     - slow
     - 0.585
     - 1.101
   * - west
     - fast
     - 3.908
     - 0.514
   * - east
     - fast
     - 2.692
     - 0.484

Clock insertion
---------------


Figures that no limit holds at this corner:

- top branch, func, fast, u_ant0: 1.628 ns
- top branch, func, fast, u_ant1: 1.632 ns
- top branch, func, fast, u_ant2: 1.627 ns
- top branch, func, fast, u_ant3: 1.625 ns
- insertion, func, fast, clk: 1.812 to 2.017 ns
- top branch, scan_shift, fast, u_ant0: 1.628 ns
- top branch, scan_shift, fast, u_ant1: 1.632 ns
- top branch, scan_shift, fast, u_ant2: 1.627 ns
- top branch, scan_shift, fast, u_ant3: 1.625 ns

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
     - 0.746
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
     - 2.817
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
     - 0.103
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
     - 1.752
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
     - 6.622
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
     - 0.102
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
     - 3.984
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant0
     - 0.899
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant1
     - 3.993
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant1
     - 0.900
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant2
     - 3.980
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant2
     - 0.899
     - <= 2.7
     - PASS
   * - top branch
     - func
     - slow
     - u_ant3
     - 3.975
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - func
     - slow
     - u_ant3
     - 0.899
     - <= 2.7
     - PASS
   * - top branch spread
     - func
     - slow
     - u_ant0 to u_ant3
     - 0.018
     - <= 0.2
     - PASS
   * - block insertion
     - func
     - slow
     - clk
     - 5.082
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - clk
     - 0.399
     - <= 0.8
     - PASS
   * - insertion window
     - func
     - slow
     - clk
     - 4.684 to 5.082
     - 4.3 to 5.1
     - PASS
   * - block insertion
     - func
     - slow
     - ring_clk
     - 1.052
     - <= 5.1
     - PASS
   * - skew
     - func
     - slow
     - ring_clk
     - 0.079
     - <= 0.8
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant0
     - 0.384
     - <= 2.7
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant1
     - 0.384
     - <= 2.7
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant2
     - 0.384
     - <= 2.7
     - PASS
   * - partition insertion
     - func
     - fast
     - u_ant3
     - 0.384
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
     - 2.017
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - clk
     - 0.205
     - <= 0.8
     - PASS
   * - block insertion
     - func
     - fast
     - ring_clk
     - 0.409
     - <= 5.1
     - PASS
   * - skew
     - func
     - fast
     - ring_clk
     - 0.029
     - <= 0.8
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant0
     - 3.984
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant0
     - 0.899
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant1
     - 3.993
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant1
     - 0.900
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant2
     - 3.980
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant2
     - 0.899
     - <= 2.7
     - PASS
   * - top branch
     - scan_shift
     - slow
     - u_ant3
     - 3.975
     - 3.8 to 4.0
     - PASS
   * - partition insertion
     - scan_shift
     - slow
     - u_ant3
     - 0.899
     - <= 2.7
     - PASS
   * - top branch spread
     - scan_shift
     - slow
     - u_ant0 to u_ant3
     - 0.018
     - <= 0.2
     - PASS
   * - block insertion
     - scan_shift
     - slow
     - clk
     - 5.082
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - clk
     - 0.399
     - <= 0.8
     - PASS
   * - block insertion
     - scan_shift
     - slow
     - ring_clk
     - 1.052
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - slow
     - ring_clk
     - 0.079
     - <= 0.8
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant0
     - 0.384
     - <= 2.7
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant1
     - 0.384
     - <= 2.7
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant2
     - 0.384
     - <= 2.7
     - PASS
   * - partition insertion
     - scan_shift
     - fast
     - u_ant3
     - 0.384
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
     - 2.017
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - clk
     - 0.205
     - <= 0.8
     - PASS
   * - block insertion
     - scan_shift
     - fast
     - ring_clk
     - 0.409
     - <= 5.1
     - PASS
   * - skew
     - scan_shift
     - fast
     - ring_clk
     - 0.029
     - <= 0.8
     - PASS
   * - edge setup
     - edges
     - slow
     - west
     - 1.132
     - >= 0
     - PASS
   * - edge hold
     - edges
     - slow
     - west
     - 1.255
     - >= 0
     - PASS
   * - edge setup
     - edges
     - slow
     - east
     - 0.585
     - >= 0
     - PASS
   * - edge hold
     - edges
     - slow
     - east
     - 1.101
     - >= 0
     - PASS
   * - edge setup
     - edges
     - fast
     - west
     - 3.908
     - >= 0
     - PASS
   * - edge hold
     - edges
     - fast
     - west
     - 0.514
     - >= 0
     - PASS
   * - edge setup
     - edges
     - fast
     - east
     - 2.692
     - >= 0
     - PASS
   * - edge hold
     - edges
     - fast
     - east
     - 0.484
     - >= 0
     - PASS

Port rows that pass are left out of this table. 217 passed, 0 failed.
