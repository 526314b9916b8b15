East edge skid buffer at 9.0 ns
===============================

At 9.0 ns the east edge of the top missed setup from ``res_ready``. In
``top_results`` the input made ``output_free``, which enabled the word
sequence, so ``res_ready`` ran through the load of ``word_index``,
``pair_index`` and ``reads_issued`` and through the word select before it
reached ``res_data`` (Speed grade baseline: release 1.2 at 9.0 ns, section
West and east edges). Commit 8623e8e puts a skid register behind the output
register. The word sequence hands a word on whenever the skid is empty, and
``res_ready`` only selects between holding the port and loading it, from the
skid first. ``cell_accepted`` stays combinational, for the reason below.

We built the top twice at 9.0 ns with the same partition build: once from
main's RTL (6db9ffd, run B) and once from 8623e8e (run A). The east edge
against the neighbours' clock goes from -0.013 to +0.425 ns, and the worst
``res_ready`` path at sign-off from +0.366 to +0.794 ns. The throughput stays
at 2,669 cycles a cell. After main's partition change (the twiddle retiming)
was merged, the whole block was built again from the branch (run M). There the
east edge has +0.179 ns against the neighbours' clock and +0.496 ns at
sign-off. The margin is smaller than in run A because hold repair put 0.48 ns
of delay cells on the ``res_ready`` input.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - What it gives
   * - A
     - ``make THREADS=4 BACKEND_THREADS=4 TOP_BACKEND_THREADS=4 gds-mca_antenna gds-mca_top``
       at 8623e8e
     - partition and top from the RTL to GDS
   * - B
     - the same with ``mca_top_BUILD=build/before/mca_top`` and
       ``mca_top_SOURCES`` naming a copy of main's ``top_results.sv``
     - the top of 6db9ffd, beside the same partition
   * - M
     - the command of run A at 373405b, after the merge of main (5f1059c)
     - both levels again, with main's retimed partition
   * - Flat
     - ``make check-flat CHECK_STAGE=final``, for B with ``FLAT_DIR`` and
       ``mca_top_BUILD`` pointing at its build
     - both levels flat, and the edges against the neighbours' clock
   * - Timing
     - ``signoff run signoff/mca_top.toml --only timing --out build/so_timing_top``,
       for B with a copy of the configuration that names B's files
     - the top alone with the partition's views
   * - Bench
     - ``signoff run signoff/mca_top.toml --only lock,design,bench`` and the
       same with ``signoff/mca_antenna.toml``, each with its own ``--out``
     - every bench entry of both design configurations at 9.0 ns
   * - Bench, 10.0 ns
     - each entry of both configurations in the simulator with
       ``+period_ns=10.0``, as the own checks call it
     - the slower grade
   * - Mutants
     - ``signoff run signoff/mca_top.toml --only lock,design,bench,mutants --out build/so_mut_top -j 4``
     - the top's mutant draw
   * - Own checks
     - ``make checks-quick CHECK_STAGE=final``
     - quick checks and their fault targets on the routed netlists

The top's back end ran with four threads where the Makefile gives six, so
these layouts are not those of a default run. Run A was built once from the
working tree and again from the commit, and the netlists, DEF and parasitics
of both builds are identical byte for byte.

Results
-------

.. list-table:: East edge at 9.0 ns (ns)
   :header-rows: 1

   * - Figure
     - B, main
     - A, skid
   * - Flat, neighbours' clock, slow setup
     - -0.013 (``pair_index[4]``)
     - +0.425 (``u_sequencer.outstanding[1]``)
   * - Flat, neighbours' clock, slow hold
     - +1.317
     - +1.244
   * - Flat, neighbours' clock, fast setup
     - +1.907
     - +2.080
   * - Flat, neighbours' clock, fast hold
     - +0.513
     - +0.494
   * - Flat, mean edge, ``res_ready`` slow setup
     - +0.263
     - +0.708
   * - Flat, mean edge, ``res_data`` slow setup / fast hold
     - +0.167 / +0.088
     - +0.324 / +0.053
   * - Sign-off, ``res_ready`` slow setup
     - +0.366 (``pair_index[4]``)
     - +0.794 (``u_sequencer.outstanding[1]``)
   * - Sign-off, ``res_ready`` fast hold
     - +0.158
     - +0.144
   * - Sign-off, ``res_valid`` out, slow setup / fast hold
     - +0.488 / +0.423
     - +0.637 / +0.383
   * - Sign-off, ``res_data`` out, slow setup / fast hold
     - +0.446 / +0.387
     - +0.594 / +0.351

.. list-table:: Whole top at 9.0 ns
   :header-rows: 1

   * - Figure
     - B, main
     - A, skid
   * - Sign-off setup / hold
     - +0.366 / +0.105 ns
     - +0.473 / +0.093 ns
   * - Flat setup / hold, func
     - +0.167 / +0.088 ns
     - +0.324 / +0.053 ns
   * - Flat check
     - 222 passed, 1 failed (east edge setup)
     - 223 passed
   * - Logic cells, synthesis
     - 19,512
     - 19,880
   * - Cell area, placement
     - 537,995 um2
     - 546,158 um2
   * - ``bench_cell_cycles``
     - 2,669
     - 2,669

Release 1.2's layout timed at 9.0 ns had given -0.483 ns against the
neighbours' clock and -0.133 ns at the mean edge. Synthesis and repair at
9.0 ns closed most of that in run B, which left one class of path, through
the word sequence, 13 ps short.

In run B the worst path crossed 11 cells, 2.01 ns from the input delay to
``pair_index[4]``::

   10.600 ^ input external delay
   10.829 ^ input165/X (sg13g2_buf_8)
   11.056 v _15718_/Y (sg13g2_nor2b_2)
   11.764 ^ _20567_/X (sg13g2_and3_2)
   12.612 ^ u_results.pair_index[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
   -0.013   slack (VIOLATED)

In run A, ``res_ready`` reaches ``res_data`` through the fan-out of the hold
select and one ``o21ai`` per bit, 1.54 ns in 10 cells. The worst path now goes
to the sequencer's credit, 1.52 ns in five cells, of which 0.44 ns is the
buffer that carries ``cell_accepted`` west to ``u_sequencer``::

   10.600 ^ input external delay
   11.153 ^ _28448_/X (sg13g2_and3_2)
   11.595 ^ rebuffer1684/X (sg13g2_buf_4)
   12.121 ^ u_sequencer.outstanding[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
    0.425   slack (MET)

Registering ``cell_accepted`` would move the credit a cycle later and gain
13 ps at the edge (45 ps at sign-off), because the ``res_data`` select is
then the worst path at +0.438 ns. We kept it combinational, so the sequencer
and the credit are unchanged.

The hold of ``res_data`` against the mean edge at the fast corner falls from
+0.088 to +0.053 ns, where release 1.2 had +0.055 ns. It is the output path
from the register, which the skid does not touch, and it moved with the
layout.

Merged branch
-------------

Run M lays out the branch at 373405b: the skid buffer, the assertion
``word_reaches_port`` (which does not change the netlist, see below) and
main's partition with the retimed twiddle. The split metrics moments landed in
main later and are not in run M. Every check of the flat run passes (223 of
223).

.. list-table:: East edge and top of run M at 9.0 ns (ns)
   :header-rows: 1

   * - Figure
     - Run M
   * - Flat, neighbours' clock, slow setup / hold
     - +0.179 (``res_data[46]``) / +1.320
   * - Flat, neighbours' clock, fast setup / hold
     - +1.988 / +0.513
   * - Flat, mean edge, ``res_ready`` slow setup
     - +0.436
   * - Flat, mean edge, ``res_data`` slow setup / fast hold
     - +0.250 / +0.131
   * - Sign-off, ``res_ready`` slow setup / fast hold
     - +0.496 (``res_data[46]``) / +0.201
   * - Sign-off, ``res_valid`` out, slow setup / fast hold
     - +0.613 / +0.401
   * - Sign-off, ``res_data`` out, slow setup / fast hold
     - +0.560 / +0.369
   * - Top sign-off setup / hold
     - +0.400 / +0.110
   * - Flat setup / hold, func
     - +0.250 / +0.121
   * - Logic cells, synthesis
     - 19,813

The worst ``res_ready`` path of run M takes 1.94 ns, 0.40 ns more than in run
A. Hold repair of the top placed a ``dlygate4sd2`` (0.347 ns) and a
``buf_1`` (0.135 ns) at the input, where run A had only the ``buf_1``. The
select logic behind them is that of run A::

   10.600 v input external delay
   10.952 v hold8293/X (sg13g2_dlygate4sd2_1)
   11.115 v input165/X (sg13g2_buf_8)
   11.250 v hold7799/X (sg13g2_buf_1)
   11.483 v _18064_/Y (sg13g2_nand2b_2)
   12.450 v _18574_/Y (sg13g2_a22oi_1)
   12.549 ^ u_results.res_data[46]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    0.179   slack (MET)

The hold slack of ``res_ready`` against the mean edge at the fast corner is
+0.301 ns in run M, so the delay cell buys more hold than any check asks for.
Its setup cost is the flow's, and the RTL leaves nothing on this path to take
out.

At placement run M shows -1.184 ns, from ``u_main_reset`` to the ``rst_n``
pin of ``u_ant1``. That is the partition port class of the speed grade
baseline, not this change, and the final layout passes it.

Main after the metrics merge
----------------------------

Main then took this branch and the split metrics moments (a322ed2). We built
the block once more from that RTL (run F, at b74aa77, the same command). The
flat check passes 223 of 223, and sign-off timing of the top gives
+0.483 / +0.118 ns with 19,726 logic cells.

.. list-table:: East edge of run F at 9.0 ns (ns)
   :header-rows: 1

   * - Figure
     - Run F
   * - Flat, neighbours' clock, slow setup / hold
     - +0.122 (``res_data[7]``) / +1.343
   * - Flat, neighbours' clock, fast setup / hold
     - +1.919 / +0.506
   * - Sign-off, ``res_ready`` slow setup / fast hold
     - +0.483 (``res_data[40]``) / +0.255
   * - Sign-off, ``res_valid`` out, slow setup / fast hold
     - +0.552 / +0.403
   * - Sign-off, ``res_data`` out, slow setup / fast hold
     - +0.526 / +0.368

Here hold repair put a ``dlygate4sd3`` of 0.661 ns right after the input
buffer of ``res_ready``. Over the three builds of the skid RTL the east edge
against the neighbours' clock has moved with that cell alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Delay cells on ``res_ready`` (slow)
     - Slow setup, neighbours' clock
     - Hold of ``res_ready``, mean edge, fast
   * - A
     - ``buf_1``, 0.126 ns
     - +0.425 ns
     - +0.297 ns
   * - M
     - ``dlygate4sd2`` and ``buf_1``, 0.482 ns
     - +0.179 ns
     - +0.301 ns
   * - F
     - ``dlygate4sd3``, 0.661 ns
     - +0.122 ns
     - +0.379 ns

The repair runs with a hold margin of 0.1 ns, yet every build ends with 0.30
to 0.38 ns of hold on ``res_ready``. The cell sits on the shared input net,
ahead of the fan-out to the data select, where one cell covers the short
paths to ``res_valid`` and ``skid_valid``. A delay on those short branches
alone would leave the data select free. That is a matter for the top's hold
repair, and we did not change the flow.

Bench and throughput
--------------------

Sign-off's bench passes every entry on both configurations at 9.0 ns
(``bench`` 16 of 16 on the top and 15 of 15 on the partition), with
``bench_cell_cycles=2669``. The 13 entries of both configurations, with
``+test=fullscale`` from the partition's, end ``BENCH PASS`` in the simulator
at 10.0 ns and at 9.0 ns. ``workload`` gives ``FIGURE cell_cycles 2669`` at
both periods. With ``res_ready`` high the port sees the same words in the same
cycles as before, because a word goes straight to the output register. The
skid only acts while the port is held.

Both new assertions fire on spoiled copies of ``top_results`` in ``stall``
(seed 3): ``port_held_while_stalled`` when ``res_data`` loads while held, and
``skid_never_overflows`` when the sequence ignores the full skid.

The speed grade review (Design review, section Speed grade review, R3) asks for a
check that a ready word reaches ``res_valid`` whatever ``res_ready`` does,
because the locked sink never waits for ``res_valid``. Commit 373405b adds it
as ``word_reaches_port``. A scratch copy that hands words over only after a
cycle of ``res_ready`` high, the variant that R3 describes, passes ``stall``
(seed 3) with ``BENCH PASS`` and fails the assertion 13,058 times. Synthesis of
the top with the assertion, against the partition views of run A, writes a
netlist identical byte for byte to run A's.

On the merged branch every entry passes again in the simulator at 9.0 and
10.0 ns, and sign-off's bench passes on both configurations at 9.0 ns, each
with 2,669 cycles a cell.

Mutants
-------

The top's draw ends PASS: 86.7% caught (26 of 30) and 95% of the control
mutants, as in release 1.2. The survivors are mutants 3 and 34
(``ant_ctrl``), 20 (``mca_sync``), 26 (``top_sequencer``) and control
mutant 93 (``top_profile``), none in ``top_results``. The only mutant of the
draw in ``top_results``, 11 (``in_profile``), was caught. No mutant fell in
the new lines, so we ran eight of our own on them in the simulator against the
locked bench with ``stall`` (seed 3). Seven fail the bench. The eighth, the
skid gate opened on ``take_word`` without ``res_valid``, is equivalent: the
skid then also loads while the output register is empty, which
``skid_valid`` ignores, so it costs only power.

On the merged branch the draw passes with 90.0% (27 of 30) and 95% of the
control mutants. Its survivors are 3 (``ant_ctrl``), 20 (``mca_sync``), 27
(``top_sequencer``) and control mutant 93 (``top_profile``). Mutant 11 is
again the only one in ``top_results`` and is caught.

Coverage
--------

``signoff run signoff/mca_top.toml --only lock,design,bench,coverage -j 4``
passes with 99.5% of lines and 97.1% of branches (715 of 736), against 99.5%
and 97.2% in release 1.2. The one uncovered branch in the new code is the hold
branch of the skid register (``top_results.sv:230``). Its gate opens exactly
on its load condition, so in function mode the register never sees a clock
edge without loading. The same holds for the gated registers of ``top_metrics``
in the uncovered list. On the merged branch coverage is 99.5% of lines (1,690
of 1,698) and 97.2% of branches (721 of 742), with the same uncovered branch
in ``top_results``.

Own checks
----------

``make checks-quick CHECK_STAGE=final`` passes every check and every fault
target, with the mutant proofs 6 of 6 and the mask loop at 6 cycles. The top's
early sign-off on the synthesized netlist (``--early``) passes its four checks,
and ``make check-floorplan`` passes 28 of 28. On run M the quick checks pass
again, every fault target included.

Not run
-------

- No full sign-off of either level, no power run and no equivalence proof of
  runs A or M. The power of the 66 new flops, 65 of them behind
  ``u_skid_gate``, was not measured.
- ``make test`` was not run as a whole. Its function, top synthesis, early
  top, floorplan and own-check steps were run as above with four threads. Its
  partition steps were left out, since this change touches only the top.
- Runs A and B use main's partition of 6db9ffd built at 9.0 ns, and run M
  main's retimed partition. The partition's own timing was not judged here.
- The hold delay cells on ``res_ready`` in run M were left as the flow put
  them.
- The mutant draw put none of its mutants in the new code, so the sign-off
  figure says nothing about it. Our own eight are not part of any check.
