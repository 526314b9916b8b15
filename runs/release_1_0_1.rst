Release 1.0.1 runs
==================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 877660a,
with an empty build folder, then ``make release`` and ``make handoff`` from the
same checkout and build. The sign-off run built both levels from the RTL to
GDS, with spare cells and decaps, the partition against its second constraint
set and the same partition GDS in all four places, ran the sign-off command on
the partition and then on the top, and then the own checks on the routed
netlists. It took 35 minutes. The partition's DRC with the kit's extra rules
took 13 of them (790 s, 862 rules), against 59 minutes in the 1.0 closure
run; the top's routing check was its longest step (1,031 s).

.. code-block:: text

   SIGNOFF PASS mca_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   == check-flat
   217 passed, 0 failed
   == check-block-views
   8 passed, 0 failed
   == check-handoff-sdc
   17 rows, 0 failed
   == check-weak-bound
   weak-cell bound: cell 17 (slot 2, place 2, tag 34) reads sinr_q8 234 (-0.4 dB), below the bound of 576 (3.5 dB)
   BENCH FAIL

Every other own check passed, and every fault target caught its spoiled input.
``check-weak-bound`` fails as signoff/pending lists.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mca_antenna``
     - ``mca_top``
   * - Setup slack, every mode and corner (ns)
     - +1.057
     - +0.825
   * - Hold slack, every mode and corner (ns)
     - +0.131
     - +0.107
   * - Static IR drop
     - 0.050%
     - 0.095%
   * - Power, workload
     - 20.1 mW
     - 94.2 mW
   * - DRC markers
     - 0 (extra rules included)
     - 0 (extra rules left out, over 10,000 cells)
   * - Logic cells, synthesis
     - 14,015
     - 18,951 (75,011 over both levels)
   * - Placed cells, no fill or decap
     - 18,904
     - 28,498
   * - Coverage, lines / branches
     - 100% / 99.6%
     - 99.5% / 98.4%
   * - Mutants caught, all / control
     - 90% / 90%
     - 86.7% (26 of 30) / 90%

Flat timing and clock
---------------------

runs/flat_timing_second_budget.rst holds the whole flat report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Worst setup / hold, func
     - +0.657 / +0.356 ns
     - +2.851 / +0.121 ns
   * - Worst setup / hold, scan_shift
     - +2.693 / +0.356 ns
     - +7.077 / +0.121 ns
   * - Sinks of ``clk``
     - 4.663 to 4.910 ns (margins 0.364 and 0.190 ns to 4.3 and 5.1 ns)
     - 1.819 to 1.969 ns
   * - Branches
     - 3.884 to 3.904 ns
     - 1.583 to 1.590 ns
   * - Skew
     - 0.247 ns
     - 0.150 ns
   * - Edges, worst setup / hold
     - +0.583 / +1.201 ns
     - +2.699 / +0.489 ns

The top's closing stage raised four of the rank's clock gates, whose registers
came 0.06 to 0.18 ns late, by 0.153 to 0.159 ns, and the padding rounds left
the branches 0.013 ns and the top's registers 0.004 ns from their targets, so
the trim made no change:

.. code-block:: text

   gate u_rank.g_rsrp\[9\].u_rsrp_gate.u_cell: 41 registers +0.145 to +0.177 ns from the mean, raised 0.159 ns
   round 3: branches -0.013 ns and top registers -0.004 ns from their targets
   trim 1: branches -0.013 ns and top registers -0.004 ns from their targets

Block views and hand-off constraints
------------------------------------

.. code-block:: text

   edge  check  corner      views     flat  difference  verdict
   west  setup  slow        0.500    0.583      -0.083  PASS
   west  hold   slow        1.345    1.201      +0.144  PASS
   east  setup  slow        0.522    0.588      -0.066  PASS
   east  hold   slow        1.329    1.257      +0.072  PASS
   west  setup  fast        3.640    3.668      -0.028  PASS
   west  hold   fast        0.638    0.489      +0.149  PASS
   east  setup  fast        2.679    2.699      -0.020  PASS
   east  hold   fast        0.526    0.524      +0.002  PASS

The hand-off SDCs timed each final database to the same worst setup and hold
as the flow's in all 17 rows (both levels, both modes, every corner, both
partition budgets).

Spare cells and decap
---------------------

.. code-block:: text

   mca_antenna  spares {sg13g2_a21oi_1 12} {sg13g2_buf_1 12} {sg13g2_buf_4 12} {sg13g2_inv_1 24} ... {sg13g2_sdfrbpq_1 24} {sg13g2_tielo 48} {sg13g2_xor2_1 12}
   mca_top      spares {sg13g2_a21oi_1 18} {sg13g2_buf_1 18} {sg13g2_buf_4 18} {sg13g2_inv_1 36} ... {sg13g2_sdfrbpq_1 36} {sg13g2_tielo 72} {sg13g2_xor2_1 18}
   level mca_antenna 1.9151 nF from 52844 sg13g2_decap_8, 2259 sg13g2_decap_4
   level mca_top 4.5083 nF from 124349 sg13g2_decap_8, 5418 sg13g2_decap_4

Release bars
------------

``make release`` applied the release bars to both levels, each in a folder of
its own, partition first.

.. code-block:: text

   SIGNOFF PASS mca_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mca_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check of each level (16 of 16 items) compares its figures with
runs/signoff.csv as the sign-off run wrote it. Not judged by these runs: the
kit's extra DRC rules on the top and density on either level.

Hand-off
--------

``make handoff`` wrote 53 files with their digests, now with the block's LEF
and Liberty views and the resolved SDCs. The flat report of the first budget
fails its 8 branch rows (3.884 to 3.904 ns against its window of 2.0 to
2.4 ns) and passes the other 209, every port included.

Not run: the kit's extra DRC rules and density on the top, density on the
partition, dynamic IR.
