Partition sign-off
==================

The whole sign-off run of the partition, on the routed database of the
partition's back end (clock tree, routing and the ECO stage on extracted wires)
and its merged GDS, with the sign-off configuration that names the top's
profile SRAMs for the partition's bench and lists ``test_mode`` as an unread
input. It took 65 minutes on 8 cores, 54 of them in the DRC deck with its extra
rules. Command: ``signoff run signoff/mca_antenna.toml --record -j 8``.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes and corners
     - +0.028 ns (func, slow)
   * - Hold slack, worst of all modes and corners
     - +0.104 ns (func and scan_shift, fast)
   * - Clock latency and skew at the slow corner
     - 3.11 ns with the 2.2 ns source latency, skew 0.085 ns
   * - Die, core
     - 1,569.6 x 1,213.4 um, 1,556.2 x 1,198.3 um
   * - Utilization, placed cells
     - 54.1%, 18,687
   * - Power on the workload, static IR drop
     - 19.7 mW, 0.05%
   * - DRC markers, router violations
     - 0, 0
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 86.7% and 90% caught

The report's verdict lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  crossings    2 of 2 items passed, 175 s
   PASS  placement    3 of 3 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 300 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  corners      12 of 12 items passed, 301 s
   PASS  clocks       10 of 10 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  sdc          20 of 20 items passed, 334 s
   PASS  routing      6 of 6 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 439 s
   PASS  grid         7 of 7 items passed, 448 s
   PASS  bench        15 of 15 items passed, 453 s
   PASS  macros       11 of 11 items passed, 476 s
   PASS  power        3 of 3 items passed, 484 s
   PASS  rtl          7 of 7 items passed, 524 s
   PASS  ir           2 of 2 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  lvs          11 of 11 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 710 s
   PASS  drc          3 of 3 items passed, 3897 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mca_antenna: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
