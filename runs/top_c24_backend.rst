Derivative layout, first placement to closure
=============================================

The 24-cell derivative ``mca_top_c24`` was laid out from release 1.4's RTL with
the project define ``MCA_TOP_C24``, through the same scripts as ``mca_top``
(``flow/mca_top``) and its own settings (``flow/mca_top_c24/settings.tcl``),
around the partition's release 1.3 views. Four runs from the floorplan, each
through the clock tree, routing and the closing ECO once it placed within
about 5% of the period, on commits 0ecad40, 9503f8b and f2381e6. Every figure is at the
slow corner with 5% derates and 0.3 ns setup uncertainty unless it says fast.

Floorplan
---------

The die is 2,349.6 by 4,966.92 um (11,670,275 um2), with the column 700 um
wide from x = 1,639.68 um and the logic band from 1,651.86 to 3,315.06 um for
640,122 um2 of cells. Placed utilization is 76.4% (``mca_top``: 80.8%).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Result
   * - 1
     - column 700 um, extensions 40 um beyond their banks, as in the plan
     - -0.246 / -0.246
     - one endpoint, ``u_sequencer.busy_seen`` to ``u_metrics.slot``; the
       extensions' read registers stood in the band, 400 to 800 um round the
       bank from their SRAM's pins (D2)
   * - 2
     - the 32 read registers of each extension held in the gap between it
       and its bank, at its pins
     - -1.046 / -5.920
     - the clock tree placed, routing stopped on one antenna fault:
       ``scan_in[9]`` climbs 1,270 um from its south pin, on TopMetal1 over
       the 512x32, to a hold cell in front of the first flop of chain 9 in
       the 20 um strip (ratio 1,976 against 200), and no diode fitted there
   * - 3
     - 60 um between bank and extension (40 um clear of the halos)
     - -0.128 / -0.190
     - closed: setup +0.354, hold +0.316 ns; fast +2.037 / +0.128 ns. The
       late end of the insertion window was 4.951 ns, 0.149 ns inside
       5.1 ns against the target of 0.15 ns
   * - 4
     - the main reset synchronizer in a 300 um region at mid-height
     - -0.158 / -0.594
     - closed, all targets met (below)

Run 2's placed misses were ``rst_n`` into ``u_ant0`` (-1.046 ns, 4.7 mm from the
synchronizer at the south), ``u_ant1`` (-0.35 ns), the configuration word into
``u_cdc.pending_config`` and ``u_sequencer.symbols_count``; placement by itself
moved them, and the tree stage repaired them.

In run 3 the two flops of the main reset synchronizer by the clock pin took
the clock at 4.497 and 4.501 ns, and every other register of the top at 4.663
to 4.951 ns. The ECO centres the midpoint of the top's span in the window, so
these two set the early end and pushed the window registers of the metrics to
the late end. At mid-height the synchronizer is reached by the column's tree
like its neighbours. The same move shortened its reset tree to the northern
partition: ``rst_n`` into ``u_ant0`` rose from +0.556 to +1.360 ns flat.

Global route of run 4 leaves 180 gcells over capacity by at most 5 tracks
(``mca_top``'s base: 487, at most 8), most of them at the south-west corner of
bank 0 where the extension's data goes round the bank. Detailed routing ends
with no violation.

Closure of run 4
----------------

From ``build/mca_top_c24/final.rpt`` and ``final_clock.rpt`` (closing ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - func setup / hold (ns)
     - +0.502 / +0.344
     - +2.118 / +0.122
   * - scan shift setup / hold (ns)
     - +2.141 / +0.344
     - +6.719 / +0.122
   * - branches to the partitions (ns)
     - 3.899 to 3.912 (spread 0.013)
     -
   * - top's registers on ``clk`` (ns)
     - 4.526 to 4.873, skew 0.347
     -
   * - router and antenna violations
     - 0 and 0
     -

Flat timing across both levels with the partition's second 9.0 ns constraint
set, unchanged (``check-flat`` of the derivative's final layout): 223 passed,
0 failed. Func +0.108 / +0.337 ns slow and +2.034 / +0.122 ns fast; scan shift
+1.639 / +0.337 ns and +6.566 / +0.122 ns. Every sink of ``clk`` at 4.494 to
4.876 ns (margins 0.194 and 0.224 ns). Worst partition port +1.217 ns
(``u_ant2`` ``scan_out[0]``). Edges against the neighbours' clock: west
+1.673 / +1.271 ns, east +0.328 / +1.187 ns at the slow corner.

What was not run here: sign-off's groups, the block views and the hand-off
constraints, which the release run covers (runs/release_1_5.rst).
