Release 1.2 rebuilt after the period moved to one definition
=============================================================

The period of ``clk`` now comes from ``constraints/period.tcl``, which the
functional SDCs source, and the testbench keeps ``ring_clk`` at its own period.
Neither may change release 1.2. We ran ``make signoff`` once from a clean
checkout of 9c523d0, which holds both changes, with an empty build folder and
an empty HOME. The commits after it change documents only.

Result
------

Both levels end SIGNOFF PASS, and every own check passes but
``check-weak-bound``, as in 1.2::

   SIGNOFF PASS mca_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mca_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s

Against 1.2's run of 727632f (runs/release_1_2.rst), each level has one check
more, ``record``, which that run skipped because it wrote the figures. Every
figure of both reports equals 1.2's (81 of the partition, 88 of the top) but
the simulator's wall time.

.. list-table::
   :header-rows: 1

   * - Figure
     - 727632f
     - 9c523d0
   * - Partition setup / hold slack
     - +0.787 / +0.128 ns
     - +0.787 / +0.128 ns
   * - Top setup / hold slack
     - +0.825 / +0.114 ns
     - +0.825 / +0.114 ns
   * - Partition power, workload
     - 14.357 mW
     - 14.357 mW
   * - Block power, workload
     - 61.687 mW
     - 61.687 mW
   * - Flat, second budget
     - 223 passed, 0 failed
     - 223 passed, 0 failed
   * - Block views, hand-off SDCs
     - 8 passed, 17 rows equal
     - 8 passed, 17 rows equal

The databases are the same. Synthesis netlists, final DEFs, SPEFs and the
partition's and the top's views are identical byte for byte, and the GDS
content digests with dates zeroed are 1.2's (``09c2cf5a...`` partition,
``87f46923...`` top). The hand-off SDCs differ from 1.2's only in the line
that names the checkout.

The new own checks ran with the others. ``check-period`` found 19 of 19 places
agreeing with 10.0 ns, and ``check-handover-resets`` met every required phase
at 10.0 and 9.0 ns. Both fault targets failed on their spoiled inputs.
``make signoff`` exits with an error because ``check-weak-bound`` fails
(signoff/pending, ``weak_bound``), as it did in 1.2.
