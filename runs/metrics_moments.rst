Metrics moments and combiner floor at 9.0 ns
============================================

The metrics unit now forms S1 and S2 over its two moment states. No cycle holds
more than a three-row sum or more than half of the 48-bit subtract. The
combiner's RTL is unchanged. Its floor and threshold sums failed at 9.0 ns only
in the netlist that was built for 10 ns, and when the same RTL is rebuilt at
9.0 ns they pass with more than 1.2 ns at sign-off. We laid out the block from
the RTL at 9.0 ns. Both units pass setup and hold at sign-off and flat, every
bench entry passes at 9.0 and 10.0 ns, and ``bench_cell_cycles`` stays at 2,669.

Moments
-------

After the extra step, ``power_sum`` holds S0, ``first_sum`` holds R1, the sum
of (128 - n) e(n), and ``second_sum`` holds R2, the sum of
(127 - n)(128 - n)/2 e(n). We use

- S1 = 128 S0 - R1
- S2 = 2 R2 - 255 R1 + 16384 S0

The second form follows from (127 - n)(128 - n) = 16256 - 255 n + n^2 once S1
is replaced. It reads R1 and not S1, so both moments fit the two states that
the sequence already had.

.. list-table::
   :header-rows: 1

   * - State
     - ``first_sum``
     - ``second_sum``
   * - ``MOMENT_PARTIAL`` (was ``FIRST_MOMENT``)
     - low 24 bits of S1, borrow into ``first_borrow``
     - 2 R2 + R1 - 256 R1, three rows
   * - ``MOMENT_FINAL`` (was ``SECOND_MOMENT``)
     - high 24 bits, less the borrow
     - partial + 16384 S0

The partial is below zero in most cells and wraps in 56 bits. The final add
restores S2 exactly, because S2 fits its width and R1, R2 and S0 never wrap (129
steps of a 33-bit excess fit every running sum). We checked both forms against
the direct sums in a model of 20,000 random and full-scale cells. The bench
compares every record with the model. Each of two deliberate faults (no
borrow, and 8192 S0 in place of 16384 S0) failed the workload run on its record
words.

The sequence keeps its length, so the per-cell schedule cannot see the change.
One flop is added behind the sum gate.

Combiner floor and threshold
----------------------------

In 1.2's netlist, which was built for 10 ns, the floor accumulate and the
threshold add are carry chains of 45 cells and 8.434 ns. The moment path has
the same figure. Synthesis builds each sum only as fast as the period asks, so
every late sum of a build lands near one delay. The RTL adds no width. The
41-bit threshold sum is a 37-bit add in the netlist, and the path starts at
``partial_low[4]``. The floor sum is a 33-bit add with a 6-bit carry. Rebuilt
at 9.0 ns from the same RTL, the two chains take 6.6 and 6.9 ns past the
launching register.

Each RTL fix that we weighed costs something that the loop or the schedule
cannot give:

- A floor sum in two halves with a carry flop completes one cycle after the
  last floor tap. The threshold products would then need an incrementer ahead
  of them, on the combiner's worst path (``partial_low``), or a third idle
  cycle.
- A threshold add in two halves needs a third idle cycle, which makes 2,689
  cycles a cell (Speed grade baseline, Schedule and power).
- If head power were compared with the two partial products directly, the
  threshold register would go and no cycle would be lost. The 37-bit carry
  would then sit in the compare at edge 4 of the mask loop, and the structure
  would differ from the one that the specification lists.

We left the RTL as it is, and the flow closes both paths at 9.0 ns.

What was run
------------

- Layout at 9.0 ns, first from main (6db9ffd) and then from this change, with
  ``make THREADS=4 BACKEND_THREADS=4 TOP_BACKEND_THREADS=4 gds-mca_antenna
  gds-mca_top``. The partition is the same in both builds. ``make gds-mca_top``
  alone fails in an empty build folder, because the top's GDS stage reads the
  partition's GDS, which none of its prerequisites build.
- Sign-off's timing group on the top, ``make check-flat CHECK_STAGE=final``,
  and sessions of our own on the same databases and parasitics for the worst
  slack of each register group. A case analysis on ``u_metrics.state`` gives the
  worst moment path in each state.
- Sign-off's bench on both configurations at 9.0 ns, each of the 13 distinct
  bench entries at 10.0 ns in the simulator, and ``make checks-quick
  CHECK_STAGE=final``, which includes ``check-mask-loop`` at 9.0 ns.
- Sign-off's mutants and coverage on the top.

Results
-------

The 1.2 column holds the classes of the Speed grade baseline, which put
``first_sum`` and ``second_sum`` in one class and ``floor_sum`` and
``threshold`` in another. Slacks are setup at the slow corner, in ns, sign-off
extraction first and the router's parasitics flat second.

.. list-table::
   :header-rows: 1

   * - Register group
     - 1.2 layout
     - main rebuilt
     - this change
   * - ``second_sum``
     - -0.175 / -0.305
     - +0.649 / +0.549
     - +0.777 / +0.668
   * - ``first_sum``
     - -0.175 / -0.305
     - +1.043 / +0.969
     - +0.978 / +0.943
   * - ``floor_sum``
     - +0.009 / -0.142
     - +1.211 / +1.106
     - +1.444 / +1.334
   * - ``threshold``
     - +0.009 / -0.142
     - +1.025 / +0.919
     - +1.351 / +1.229
   * - ``partial_low``
     - not listed
     - +0.614 / +0.481
     - +1.128 / +0.998

.. list-table:: Worst moment path by state, sign-off extraction (ns)
   :header-rows: 1

   * - State
     - main rebuilt
     - this change
   * - ``TAPS``, running sums
     - +0.852
     - +0.967
   * - ``FIRST_MOMENT`` / ``MOMENT_PARTIAL``
     - +1.131
     - +0.777
   * - ``SECOND_MOMENT`` / ``MOMENT_FINAL``
     - +0.649
     - +0.879

.. list-table:: Top and flat figures
   :header-rows: 1

   * - Figure
     - main rebuilt
     - this change
   * - Top setup / hold, sign-off
     - +0.366 / +0.105 ns
     - +0.460 / +0.095 ns
   * - Flat setup, func slow / hold, func fast
     - +0.167 / +0.088 ns
     - +0.268 / +0.004 ns
   * - Flat check
     - 222 passed, 1 failed (east edge, -0.013 ns)
     - 223 passed, 0 failed
   * - Top cells after synthesis
     - 20,510
     - 20,428
   * - Mask loop at 9.0 ns
     - not run
     - 6 cycles for each of 128 head taps
   * - ``bench_cell_cycles``
     - 2,669 (1.2)
     - 2,669 at 9.0 and 10.0 ns

Sign-off's summary lines of the change::

   figures: period_ns=9 setup_slack_ns=0.46021 hold_slack_ns=0.094948 timed_endpoints=34858 exceptions=16 excepted_endpoints=11914 max_delays_ns=59
   PASS  mutants      2 of 2 items passed, 756 s
   PASS  coverage     3 of 3 items passed, 185 s

The measured gain of the split is small. Synthesis spends the depth that the
split frees on area, so the two halves of S1 end near the same slack as the
whole subtract did. Between the two builds the unchanged combiner moved by up
to +0.51 ns, so the +0.13 ns of ``second_sum`` lies within what a rebuild
moves. What the split does buy is that no moment needs a five-row sum in one
cycle at any period. At 9.0 ns the rebuild alone would have closed the moments
too.

We laid out the branch again after merging main, which brings the
partition's twiddle retiming. The top then gives +0.427 / +0.113 ns at
sign-off and +0.290 / +0.088 ns flat, with 223 passed and 0 failed. The units'
groups at sign-off and flat are ``second_sum`` +0.771 / +0.627, ``first_sum``
+1.080 / +0.966, ``floor_sum`` +0.769 / +0.680 and ``threshold`` +0.542 /
+0.394 ns. The threshold chain thus moved by 0.8 ns between two builds of the
same combiner RTL, and the flow's margin on it is the figure to watch at the
release layout.

The mutant draws pass, 26 of 30 over all modules and 19 of 20 in control logic.
No survivor lies in ``top_metrics`` or ``top_combiner``. The survivors are
those that Verification, Mutants the ports cannot show, lists for 1.2, and the
profile's ``read_bank`` moved from number 93 to 94. Number 93 now sets
``state == STATE_MOMENT_FINAL`` to 1 as the last condition of ``second_sum``.
It was set aside by rule. In functional mode the sum gate opens on that
branch only in ``MOMENT_FINAL``, so the mutant shows only in scan shift.

Not checked
-----------

- The rest of sign-off on the new layout was not run. That covers gate-level
  simulation, equivalence, the rtl check, power, IR, DRC and LVS. Power gains
  one gated flop.
- The flat hold slack at the fast corner fell to +0.004 ns on ``u_results``
  output ports (``res_data[24]``). Neither unit of this change drives them,
  and sign-off's hold of the top is +0.095 ns, but the margin is thin.
- The layouts ran with the top's backend at 4 threads, not its default of 6.
