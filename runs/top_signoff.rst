Top sign-off
============

The first whole sign-off run of the top, on the routed top with the partition's
GDS in all four places and the partition's abstract from its routed database.
The configuration adds ``patience = 3`` and leaves the kit's extra DRC rules
out, as a release of over 10,000 cells does; the partition's own run includes
them. It took about 13 minutes on 10 cores. Command:
``signoff run signoff/mca_top.toml --record -j 10``.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes and corners
     - +0.778 ns
   * - Hold slack, worst of all modes and corners
     - +0.092 ns
   * - Clock latency and skew of the top's registers, slow corner
     - 2.93 ns, 0.198 ns
   * - Die, utilization, placed cells
     - 2,109.6 x 4,966.9 um, 81.1% (partitions counted as macros), 26,587
   * - Cells of both levels
     - 75,110 (top 19,046 logic cells, each partition 14,016)
   * - Power on the workload, static IR drop
     - 92.1 mW, 0.08%
   * - DRC markers, router violations
     - 0, 0
   * - Coverage, mutants
     - 99.5% lines, 98.2% branches; 86.7% and 90% caught, top_rank kept out

The one failing check is ``rtl``::

   FAIL  rtl          5 of 6 items passed, 660 s
         fail registers: 2873 of 5710 registers' next states differ from the RTL:
         u_metrics.g_window[0].count_stored[0], ... and 2868 more

Every differing register is a per-slot register (the metrics windows, the
rank's RSRP store and its selection state, the applied slot valid bits). With
``NUM_CELLS`` at 12 the 4-bit slot indexes can point past the 12 entries of
these arrays in states that the design never reaches; simulation then reads x
and the netlist any value. The synthesis tool's reference writer lists 13 such
reads. The final netlist is proved equal to the synthesized one (``equiv``
passes), and both the RTL and the netlists pass every bench run.

The report's verdict lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  crossings    6 of 6 items passed, 152 s
   PASS  corners      12 of 12 items passed, 152 s
   PASS  slack        45 of 45 items passed, 153 s
   PASS  bench        16 of 16 items passed, 237 s
   PASS  clocks       16 of 16 items passed, 381 s
   PASS  exceptions   3 of 3 items passed, 383 s
   PASS  constrained  19 of 19 items passed, 384 s
   PASS  sdc          21 of 21 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 429 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  routing      6 of 6 items passed, 452 s
   PASS  macros       11 of 11 items passed, 496 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 625 s
   PASS  lvs          11 of 11 items passed, 643 s
   FAIL  rtl          5 of 6 items passed, 660 s
   PASS  mutants      3 of 3 items passed, 760 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mca_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record
