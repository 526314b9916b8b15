Closure sign-off run
====================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 54a79bd,
with an empty build folder. It built both levels from the RTL to GDS (the
partition against its second constraint set, the same partition GDS in all
four places), ran the sign-off command on the partition and then on the top,
and then the own checks on the routed netlists. It took about 78 minutes, 60 of them
in the partition's run, 59 of those in its DRC with the kit's extra rules.

.. code-block:: text

   SIGNOFF PASS mca_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   == check-flat
   217 passed, 0 failed
   == check-weak-bound
   make[2]: *** [Makefile:451: check-weak-bound] Error 1

``record`` is not applicable in a run that writes the figures; runs/signoff.csv
holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mca_antenna``
     - ``mca_top``
   * - Setup slack, every mode and corner (ns)
     - +1.016
     - +0.881
   * - Hold slack, every mode and corner (ns)
     - +0.130
     - +0.104
   * - Logic cells (synthesis)
     - 14,015
     - 18,904
   * - Cells of both levels
     -
     - 74,964
   * - Die (um)
     - 1,569.6 x 1,213.38 (aspect 1.294)
     - 2,109.6 x 4,966.92
   * - Utilization, routed
     - 53.9%
     - 81.1%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop
     - 0.048%
     - 0.061%
   * - Power, workload
     - 20.1 mW
     - 94.0 mW
   * - Coverage, lines and branches
     - 100%, 99.6%
     - 99.5%, 98.4%
   * - Mutants caught
     - 90%
     - 86.7% (26 of 30), control 90%
   * - ``bench_cell_cycles``
     - 2,669
     - 2,669

Flat timing with extracted parasitics, second budget
(runs/flat_timing_second_budget.rst, runs/partition_budgets.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup WNS, func / scan_shift (ns)
     - +0.746 / +1.752
     - +2.817 / +6.623
   * - Hold WNS, func / scan_shift (ns)
     - +0.353 / +0.353
     - +0.103 / +0.103
   * - Sinks of ``clk`` (ns)
     - 4.684 to 5.082
     - 1.812 to 2.017
   * - Top branches (ns)
     - 3.975 to 3.993
     - 1.625 to 1.632
   * - Partition trees (ns)
     - 0.82 to 0.90
     - 0.34 to 0.39
   * - West edge against the neighbours, setup / hold (ns)
     - +1.132 / +1.255
     - +3.908 / +0.514
   * - East edge against the neighbours, setup / hold (ns)
     - +0.585 / +1.101
     - +2.692 / +0.484

The other own checks pass: scan shift through all 11 chains (998 and 997
flops per partition, 2,918, 2,454 and 338 in the top) at 40 ns, reset state,
mask loop (6 cycles), TopMetal2 spacing (198 straps, no violation), and every
fault target. The clock slew check has no limit to check, because no
constraint set sets one.

Misses and margins
------------------

- ``check-weak-bound`` fails as listed in signoff/pending: the review symbol's
  weak cell reads ``sinr_q8`` 234 against 576. The contract's cancellation
  depth, -26.0 and -27.2 dB, misses its -40 dB target (Signal processing,
  Cancellation).
- The latest sink of ``clk`` lies 18 ps inside the window's end, and the
  branches 7 to 25 ps inside the source latency window's end. The ECO stage
  left the branches 0.08 to 0.09 ns over their 3.9 ns target, about half a
  step of its branch chain (0.19 ns).
- The partition's DRC did not check density; the top's left out the kit's
  extra rules, as sign-off does for a design of over 10,000 cells.
