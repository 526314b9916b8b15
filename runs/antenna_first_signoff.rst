Partition first sign-off
========================

The first whole sign-off run of the routed partition, on ``final.def`` and
``final.gds`` from the ECO stage. It took 62 minutes, of which 62 were the design
rule decks (the extra rules run in six tiles on one core each, the slowest for
57 minutes).

Layout and timing
-----------------

Every layout, deck and timing check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, all three corners, both modes
     - setup 0.028 ns, hold 0.104 ns
   * - clocks
     - skew 0.085 ns, port registers 0.061 ns from the mean, slew 77 ps
   * - electrical
     - no pin over its slew, capacitance or fanout limit, a buffer at every port
   * - routing
     - no router violation, no open or short, nothing above Metal5
   * - antenna, grid, macros, placement
     - pass
   * - drc (main and extra rules)
     - no marker; density not checked
   * - lvs
     - pass, SRAMs as black boxes
   * - rtl, equiv
     - pass, with scan_en and test_mode at 0 and the scan outputs left out

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,569.6 x 1,213.38 um
   * - Placed cells, without fill
     - 18,687
   * - Cell area, without macros
     - 288,464 um2
   * - Utilization
     - 54.1%
   * - Wire length, signal nets
     - 913,730 um (Metal1 to Metal5, none above)
   * - Vias
     - 126,177
   * - Clock latency, slow corner, with 2.4 ns of source latency
     - 3.115 ns

What failed
-----------

::

   error run: the bench does not build: %Error-MODMISSING: rtl/mca_sram_sp1024x32.sv:11:5:
   Cannot find file containing module: 'RM_IHPSG13_1P_1024x32_c2_bm_bist'
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   error run: runs/signoff.csv has no row for mca_antenna: run once with --record, and commit it

- The bench runs the whole top, whose two SRAMs have no entry in the partition's
  configuration. bench, coverage, mutants, gatesim, power and ir all end there, so
  power and IR drop of the partition are not known yet.
- ``test_mode`` is a port that nothing in the partition reads.
- The run was made without ``--record``.

None of these is a fault of the layout. The configuration lines that cure the first
two were tried on a scratch copy of the configuration, check by check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result with the two SRAM entries and test_mode allowed
   * - bench
     - 15 of 15, through mca_tb.dut.u_ant0 to u_ant3
   * - structure, macros
     - pass
   * - coverage, gatesim
     - pass
   * - power
     - 19.737 mW
   * - ir
     - pass, supplies fed over their TopMetal1 pins

mutants was not run with these lines, and a whole run with them is still to be made.
