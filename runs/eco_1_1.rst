Metal-only change 1.1
=====================

The shared-pilots flag (commit 65fddde) was mapped onto the top's spare cells
of release 1.0.1 in metal only. We rebuilt 1.0.1's top as the base
(``make base-mca_top``), ran the spare ECO and the GDS (``make gds-mca_top``),
sign-off with ``--only frozen,equiv,rtl,structure,routing,placement`` and
``make check-scan CHECK_STAGE=final``. The specification gives the method
(section Metal-only change 1.1).

Base
----

The base build ran every stage of the top from synthesis, with
``rtl/base/top_metrics.sv`` in place of the changed file, at the default
thread counts, in 2.5 minutes. Its final views are the 1.0.1 build's, byte for
byte:

.. code-block:: text

   1bb21e50dbbf95bb7cfefbff14958fbf9e6a5fced93c095b91509fd4f56071c5  build/mca_top_base/final.def
   1bb21e50dbbf95bb7cfefbff14958fbf9e6a5fced93c095b91509fd4f56071c5  1.0.1 build, final.def
   2b9c230d2a2135bbfe30c2c5c4715d0619c5df4f47d4c1576a3f9e5327a1549c  build/mca_top_base/final.odb
   2b9c230d2a2135bbfe30c2c5c4715d0619c5df4f47d4c1576a3f9e5327a1549c  1.0.1 build, final.odb
   feb7fee6a9636460f8590faa540cdffb4db5d1143ab5cd3cc9f95d7fa857aee0  build/mca_top_base/final.v (as in the 1.0.1 hand-off)

The DEF has no date in its header, so no line had to be left out.

Mapping and timing
------------------

The first mapping gave each patch cell the nearest free spare of its kind, on a
patch synthesized for area. Setup failed by 18.957 ns at the slow corner. That
patch was 22 levels deep, the cells lay in 17 islands, and a single-strength
gate took 1.0 to 3.0 ns on the 0.1 to 0.24 pF of an island-to-island net:

.. code-block:: text

   3    0.237    3.046    2.977   26.586 ^ spare_14_nor2_0/Y (sg13g2_nor2_1)
                                 -18.957   slack (VIOLATED)

Four changes closed it, each measured by the worst slack of the slow corner:

.. list-table::
   :header-rows: 1

   * - Patch and mapping
     - Worst setup, slow
   * - area patch, nearest free spare
     - -18.957 ns
   * - 12-level patch, mapped by annealing on wire length
     - -1.828 ns
   * - the same, deep nets weighted up
     - -1.024 ns
   * - the same, long nets driven through spare buffers
     - -0.063 ns
   * - patch built at 1.5 ns, mapper seed 2
     - +0.567 ns (design), +2.666 ns through the patch

The mapper then still read its nets from Python sets, so two runs of the same
inputs could differ. It now sorts them, and three seeds gave +1.113, +2.525 and
+2.394 ns through the patch.

The first routed result clocked two spare flops early, at 3.885 and 4.156 ns,
which put the sinks of ``clk`` out of their 4.3 to 5.1 ns window with 1.026 ns
of skew. Their leaves were a branch to a partition and the leaf of three raised
clock gates, both named as leaves. The stage now takes only leaves that clock
flops alone:

.. code-block:: text

   before: clk sinks 3.885 to 4.911, skew 1.026   missed clk sinks within 4.3 to 5.1
   after:  clk sinks 4.665 to 4.911, skew 0.246   met clk sinks within 4.3 to 5.1

The stage's log of the final run:

.. code-block:: text

   mapped 89 cells, deepest path 12 cells, patch wire length 33006300 units
   nets rerouted: 206
   spares kept: 306 cells, sg13g2_a21oi_1 18, sg13g2_buf_1 18, sg13g2_buf_4 18, sg13g2_inv_1 36, ...
   router violations: 0, antenna violations: 0
   extracted, slow: setup 0.567, tns 0.000, hold 0.356
   extracted, fast: setup 2.866, tns 0.000, hold 0.121
   patch paths: slow setup 2.666 u_metrics.identity[4]$_DFFE_PP0P_/Q -> u_results.g_entry[0].entry_stored[1]$_DFF_PP0_/D
   patch paths: fast hold 0.237 spare_15_flop_0/Q -> spare_15_flop_0/D

The register bits of the set went to ``spare_11_flop_1`` (bit 0),
``spare_2_flop_1``, ``spare_15_flop_0``, ``spare_6_flop_0``,
``spare_8_flop_1`` and ``spare_10_flop_1`` (bit 5). The whole stage takes
about 30 seconds.

.. list-table:: Top, 1.0.1 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - Setup / hold, slow, extracted
     - +0.657 / +0.356 ns
     - +0.567 / +0.356 ns
   * - Setup / hold, fast, extracted
     - +2.867 / +0.121 ns
     - +2.866 / +0.121 ns
   * - Sinks of ``clk``, slow
     - 4.663 to 4.910 ns
     - 4.665 to 4.911 ns
   * - Spares carrying logic
     - 0
     - 118 of 306
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
   * - Scan chains in the top
     - 2,850, 2,522 and 338 flops
     - 2,850, 2,522 and 338 flops

Sign-off
--------

The first ``--only`` run (``build/so_eco_1``) listed all 118 spares under
``[frozen] except``. The check failed on the listing itself, because only
changes that a kept item flags may be listed:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 60 s
           fail listed: 112 frozen.except names that match no change: spare_0_aoi21_0, ...
           note: clock_tree: frozen.except allows 6 changes

The list now holds the six flops alone. The same run passed equiv, rtl,
structure, routing (949 s) and placement on a layout with the same logic,
whose two early spare clocks were mended after it.

The second run (``build/so_eco_2``) is on the final layout:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 16 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  frozen       6 of 6 items passed, 75 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  routing      6 of 6 items passed, 992 s
   PASS  rtl          7 of 7 items passed, 1062 s
           note: not a full proof: 41 of 17786 compare points rest on 20000 random cycles (u_metrics.second_sum[15], ...)
   SIGNOFF PARTIAL mca_top (not signed off): 6 passed

.. list-table:: Frozen check against the base's final DEF
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 220

The 41 compare points that rest on random runs are bits of
``u_metrics.second_sum``, which the change does not touch. The partition's
GDS, netlist, parasitics, LEF and Liberty files have the digests of the 1.0.1
hand-off, since nothing of the partition was rebuilt.

Own checks
----------

``make checks CHECK_STAGE=final`` ran on the changed top and 1.0.1's
partition. Every check passed but ``check-weak-bound``, and every fault target
caught its fault:

.. code-block:: text

   check-scan          every chain passed at 40.0 ns (lengths as 1.0.1)
   check-flat          217 passed, 0 failed
   check-block-views   8 passed, 0 failed (every edge within 0.149 ns of flat)
   check-handoff-sdc   17 rows, 0 failed
   check-clock-slew    no constraint set sets set_max_transition -clock_path: nothing to check
   check-weak-bound    sinr: 4 result words differ; weak-cell bound: cell 17 ... reads sinr_q8 234

The flat run gives +0.567 ns of setup at the slow corner (1.0.1: +0.657 ns)
and +0.121 ns of hold at the fast one (1.0.1: +0.121 ns), with the sinks of
``clk`` at 4.665 to 4.912 ns and 0.246 ns of skew. Its unannotated drivers fell
from 858 to 747 a session, because the used spares' outputs now drive nets.

``check-weak-bound`` fails on the bound, which is open since 1.0
(signoff/pending, weak_bound), and now also on four words of ``sinr`` whose
bit 1 is set. The bench's expected words for the flag land with the model and
are not part of this run:

.. code-block:: text

   ERROR cycle 34139: sinr: result word 33 (symbol 3, record 2 of the symbol, word 0 of the record) is a108227000200002, expected a108227000200000

Not run here: the whole sign-off of either level, the release bars and
``make handoff``, which the integrator runs.
