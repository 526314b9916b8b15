Release 1.0
===========

After the closure run (runs/closure_signoff.rst), the release bars were
applied to both levels from the same checkout of commit 54a79bd and the same
build, each level in a folder of its own, partition first
(``signoff run signoff/mca_antenna.toml --release --out build/release/mca_antenna``,
then the same for ``mca_top``; ``make release`` runs both).

.. code-block:: text

   SIGNOFF PASS mca_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mca_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       16 of 16 items passed, 0 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mca_antenna``
     - ``mca_top``
   * - Setup / hold slack (ns)
     - +1.016 / +0.130
     - +0.881 / +0.104
   * - Static IR drop
     - 0.048%
     - 0.061%
   * - Power, workload
     - 20.1 mW
     - 94.0 mW
   * - DRC markers
     - 0
     - 0
   * - Mutants caught
     - 86.7%
     - 86.7%
   * - Cells of both levels
     -
     - 74,964

The figures equal the closure run's, except the partition's mutant share
(90% there), which comes from a draw of its own in each run. The record check
compares each figure with runs/signoff.csv as the closure run wrote it.

Not judged by these runs: the kit's extra DRC rules (left out in a release of
over 10,000 cells, so the partition's DRC with them comes from the closure run
only) and density. The own checks ran in the closure run; ``check-weak-bound``
fails there, as signoff/pending lists.

``make handoff`` on the same build then copied 49 files, every hand-off view
and both flat reports, into build/handoff with their digests. The flat report
of the first budget fails its 8 branch rows (3.975 to 3.993 ns against its
window of 2.0 to 2.4 ns) and passes the other 209, every port included.
