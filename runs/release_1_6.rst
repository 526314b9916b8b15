Release 1.6: capture at a swap, tag compare while busy, partition views on extraction
=====================================================================================

Release 1.6 mends two RTL defects and one flow defect, and lays out the
partition and both tops anew: ``mca_antenna``, ``mca_top`` and the 24-cell
derivative ``mca_top_c24``. The partition is one GDS in all four places of
both tops, with its second 9.0 ns constraint set unchanged.

Unless a line names another run, the figures come from one ``make signoff
SIGNOFF_ARGS=--record`` of commit d6706d7 from a clean checkout, with an empty
build folder and an empty HOME (run ``release_1_6``), followed by the release
bars, ``make handoff`` and the extra DRC rules on the same build folder. A CI
run (``.ci/run``) of the same commit went beside it on the machine. Later
commits change documents, run records, ``runs/signoff.csv`` and one label of
the mutant proof table.

Commands
--------

.. code-block:: sh

   git clone <main> rel && cd rel && ln -s /var/cache/mca-rel16 build
   HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--record
   for level in mca_antenna mca_top mca_top_c24; do
       signoff run signoff/$level.toml --release --out build/release/$level
   done
   HOME=$(mktemp -d) make handoff
   HOME=$(mktemp -d) make drc-extra-mca_top drc-extra-mca_top_c24

The release bars ran as the three commands of ``make release``, without make,
while ``make signoff`` was still in its own checks, so that no second make
worked on the build folder at the same time. Each level at 10.0 ns was timed by
sign-off's ``timing`` group on a copy of its configuration with ``vars = {
clk_period_ns = "10.0" }`` on the func mode, with its own ``--out``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - sign-off of ``mca_antenna``
     - SIGNOFF PASS, 29 passed
     - within ``make signoff``
   * - sign-off of ``mca_top``
     - SIGNOFF PASS, 30 passed (``frozen`` no longer applies: the layout is
       new)
     - within ``make signoff``
   * - sign-off of ``mca_top_c24``
     - SIGNOFF PASS, 30 passed, the goals on ``bench_cell_cycles``,
       ``bench_symbol_cells``, ``die_area_um2``, ``power_mw`` and
       ``cell_energy_nj`` in
     - within ``make signoff``
   * - own checks of ``mca_top`` (``make checks CHECK_STAGE=final``)
     - every own check passes but ``check-weak-bound``; ``check-flat`` 223
       passed at 9.0 and at 10.0 ns; block views 8 of 8 at each period;
       hand-off SDCs 34 rows, 0 failed; hand-over margin 8 rows and 4 reset
       rows, none below 0; ``equiv-mca_top`` EQUIVALENT; ``check-gds-digest``
       3 levels as released in 1.6; every fault target caught its bad input
     - within ``make signoff``
   * - own checks of ``mca_top_c24`` (``make checks CHECK_TOP=mca_top_c24``)
     - every own check passes but ``check-weak-bound``; floorplan 32 of 32;
       ``check-flat`` 223 passed at 9.0 and at 10.0 ns; block views 8 of 8 at
       each period; hand-off SDCs 10 rows, 0 failed; hand-over margin 8 rows
       and 4 reset rows, none below 0; every fault target caught its bad
       input, ``check-symbol-cells-fault`` (``FIGURE symbol_cells 23``)
       included
     - within ``make signoff``
   * - ``make signoff`` as a whole
     - ends with an error on ``check-weak-bound`` of each top alone
     - 7,768 s (129 min, beside a CI run, then beside the release bars and
       the extra DRC)
   * - release bars (``signoff run ... --release``, each level)
     - SIGNOFF PASS ``mca_antenna`` (30 passed), ``mca_top`` (31) and
       ``mca_top_c24`` (31), record 17 of 17, 17 of 17 and 18 of 18
     - 5,070 s (85 min, beside the own checks of ``make signoff``, the 10.0 ns
       timing, the hand-off and both extra DRC runs)
   * - ``make handoff``
     - 136 files; flat runs of the second budget at 9.0 and 10.0 ns on
       each top and of the first budget on ``mca_top``, 223 passed each;
       block views 8 of 8 at each period on each top; hand-off SDCs 34 rows
       (``mca_top`` and the partition) and 10 rows (``mca_top_c24``), 0 failed
     - 293 s
   * - ``make drc-extra-mca_top``
     - PASS, 862 rules, 0 markers
     - 1,681 s
   * - ``make drc-extra-mca_top_c24``
     - PASS, 862 rules, 0 markers
     - 2,358 s
   * - each level at 10.0 ns (sign-off ``timing``)
     - partition +1.426 / +0.132 ns, ``mca_top`` +1.583 / +0.109 ns,
       ``mca_top_c24`` +1.557 / +0.062 ns; every slack, corner, clock and
       constraint item passes; each run ends FAIL only on ``sdc``
       target/clk "10 ns (at most 9)", the grade item
     - 58 s, 150 s and 232 s
   * - CI (``.ci/run``, ``make test``) of d6706d7
     - 13 passed, 0 failed
     - 3,602 s (60 min, beside this run)

No locked limit was found to misstate the requirements, and nothing was added
to signoff/pending.

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mca_top`` 1.6
     - ``mca_top`` 1.5
     - ``mca_top_c24`` 1.6
     - ``mca_top_c24`` 1.5
   * - partition setup / hold (its sign-off)
     - +0.426 / +0.132 ns
     - +0.442 / +0.132 ns
     - the same partition
     - the same partition
   * - top setup / hold, partitions by their views
     - +0.583 / +0.109 ns
     - +0.628 / +0.115 ns
     - +0.557 / +0.062 ns
     - +0.589 / +0.072 ns
   * - flat setup / hold, func, slow / fast
     - +0.104 / +0.136 ns
     - +0.121 / +0.128 ns
     - +0.104 / +0.004 ns
     - +0.108 / +0.122 ns
   * - flat scan shift setup / hold
     - +2.179 / +0.136 ns
     - +1.702 / +0.198 ns
     - +2.590 / +0.115 ns
     - +1.639 / +0.122 ns
   * - every sink of ``clk``, slow (margins)
     - 4.493 to 4.886 ns (0.193, 0.214)
     - 4.486 to 4.931 ns (0.186, 0.169)
     - 4.510 to 4.882 ns (0.210, 0.218)
     - 4.494 to 4.876 ns (0.194, 0.224)
   * - partition clock port to its sinks
     - 0.971 ns
     - 0.964 ns
     - 0.971 ns
     - 0.964 ns
   * - branches / skew
     - 3.891 to 3.915 ns / 0.393 ns
     - 3.907 to 3.930 ns / 0.445 ns
     - 3.907 to 3.911 ns / 0.372 ns
     - 3.900 to 3.912 ns / 0.382 ns
   * - west / east edge, setup at 5.1 ns
     - +1.710 / +0.343 ns
     - +1.674 / +0.351 ns
     - +1.790 / +0.245 ns
     - +1.673 / +0.328 ns
   * - worst partition port, setup / hold
     - +1.137 (``u_ant0`` ``rst_n``) / +0.194 ns
     - +1.067 / +0.199 ns
     - +1.165 (``u_ant2`` ``ant_ready``) / +0.161 ns
     - +1.217 / +0.178 ns
   * - block views against flat, largest difference
     - +0.029 ns
     - 0.180 ns
     - -0.039 ns
     - 0.179 ns
   * - hand-over margin, worst / after an 80 ns main reset
     - 7.701 / 10.058 ns
     - 7.829 / 10.263 ns
     - 7.727 / 11.016 ns
     - 7.755 / 11.068 ns
   * - static IR, top (partition)
     - 0.101% (0.051%)
     - 0.070% (0.047%)
     - 0.088%
     - 0.075%
   * - block power / energy per processed cell
     - 69.09 mW / 1,830.7 nJ
     - 69.39 mW / 1,838.7 nJ
     - 69.75 mW / 1,770.5 nJ
     - 69.91 mW / 1,774.5 nJ
   * - logic cells from synthesis, top (partition)
     - 19,639 (14,487)
     - 19,686 (14,436)
     - 26,893
     - 26,993
   * - cells of both levels
     - 77,587
     - 77,430
     - 84,841
     - 84,737
   * - coverage, lines / branches
     - 98.2% / 96.6%
     - 98.2% / 96.6%
     - 98.3% / 96.8%
     - 98.3% / 96.8%
   * - mutants, all / control; survivors
     - 90% / 95%; 3, 20, 28, 94
     - 90% / 95%; 3, 20, 27, 94
     - 90% / 95%; 3, 20, 29, 95
     - 90% / 95%; 3, 20, 28, 95

The partition's own draw keeps its survivors 0 and 4 (all) and 96, 110, 111,
112 and 113 (control), 93.3% and 75%, at 100% of lines and 99.7% of branches.
Every survivor of every draw is one of the places that the own proofs answer
(``check-mutant-proofs`` and ``check-mutant-proofs-mca_top_c24``); the top's
numbers moved by one because the sequencer's new term adds a mutant (27 on
``mca_top``, 28 on the derivative), which ``config`` catches. Synthesis of the
changed RTL gives ``mca_top`` 47 logic cells fewer than 1.5 and the partition
51 more.

Partition ports in the four places
----------------------------------

Every port is met in every instance of both tops, with the partition's second
9.0 ns set unchanged and no per-instance constraint or netlist. The worst
entries by instance, setup at the slow corner / hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``mca_top``
     - ``mca_top_c24``
   * - ``u_ant0``
     - ``rst_n`` +1.137 / ``mask_valid`` +0.194 ns
     - ``ant_ready`` +1.254 / ``ant_iq`` +0.161 ns
   * - ``u_ant1``
     - ``ant_ready`` +1.331 / ``ant_iq`` +0.218 ns
     - ``ant_ready`` +1.208 / ``ant_iq`` +0.217 ns
   * - ``u_ant2``
     - ``ant_ready`` +1.299 / ``ant_iq`` +0.220 ns
     - ``ant_ready`` +1.165 / ``ant_iq`` +0.161 ns
   * - ``u_ant3``
     - ``ant_ready`` +1.306 / ``ant_tag`` +0.218 ns
     - ``ant_ready`` +1.174 / ``scan_in`` +0.212 ns

The integration notes' table of partition port budgets gives every port of
``mca_top`` per instance, generated by ``flow/checks/budgets.py record``.

Capture word at a swap
----------------------

A partition applies an ``ARM`` or ``SWAP`` to a word of the same cycle
(``ant_capture``), so the first word of a reference symbol accepted in the
cycle in which it decodes a ``SWAP`` starts the next capture, at address 0,
half 0. ``ant_symbol_buffer`` routed every capture write by
``capture_select``, which changes only on the edge that ends that cycle, so the
word went into the buffer that the same ``SWAP`` hands to processing. The
symbol being processed then carried the next symbol's first word in its
subcarrier 0, and the new capture lacked it. The capture write of that cycle
now goes to ``capture_select ^ swap``, the buffer that the swap arms
(commit 8497255). No processing access meets a ``SWAP`` (assertion
``no_swap_during_processing``), so the processing side is unchanged.

The run ``swap_word`` (Verification, section Capture at a swap) places the
next symbol's first word at five offsets around the ``SWAP`` that starts a
symbol at idle (edge 6 after the last word) and around the one that starts a
symbol when the previous one ends (edge 2,688 with one cell), and in two
skewed groups, and compares every record with the model. On the RTL of
aa96c73 it failed on both tops at 9.0 and 10.0 ns, in the sign-off's simulator
and in ours (``mca_top``, 9.0 ns)::

   ERROR cycle 21547: swap_word at idle, offset +0: record 0 is ... (tag 08, kept 26, rsrp 13856899), expected ... (tag 08, kept 26, rsrp 13861830)
   ERROR cycle 21547: swap_word at idle, offset +0: record 1 is ... (tag 10, kept 29, rsrp 13894388), expected ... (tag 10, kept 26, rsrp 13941698)
   ERROR cycle 66194: swap_word at the end of a symbol, offset +0: record 1 is ... (tag 10, kept 31, ...)
   run swap_word: 8 errors

With the partition's change alone reverted only ``swap_word`` fails, and on
the changed RTL it passes, the ``SWAP`` cycle found at offset +0 in both
situations on both tops and periods.

Tag compare while a symbol is processed
---------------------------------------

``top_sequencer`` looked at ``all_captured`` and ``tags_equal`` only in
``STATE_WAIT_CAPTURE``, which it enters when the symbol in progress ends.
Captures with unequal tags that completed while a symbol was processed stood
until then, ``TAG_MISMATCH`` came late, and an aligned reference symbol that
arrived meanwhile was dropped. In ``STATE_CELL`` and ``STATE_LAST_CELL`` four
completed captures with unequal tags now raise the event and send ``ARM``
after the hold-off, in place of that cycle's cell command or symbol end
(commit 26f6566). The partition takes ``ARM`` while busy.

The run ``tag_busy`` (Verification, section Tag mismatch during a symbol)
sends A, then B with another tag on one antenna and C aligned while A is
processed, and D after A. On aa96c73 it failed on both tops and periods::

   ERROR cycle 19077: tag_busy: TAG_MISMATCH reads 1 only 2904 ring_clk cycles after the last word of B, at most 32 allowed
   ERROR cycle 87756: tag_busy: the symbol processed after A (tag 08) carries tag 14, D's, expected C's 10
   run tag_busy: 22 errors

(3,224 ``ring_clk`` cycles at 10.0 ns). On the changed RTL the bit reads 1
after 9 ``ring_clk`` cycles and C is processed after A. With the sequencer's
change alone reverted only ``tag_busy`` fails.

The sign-off takes twelve runs at most, and both lists were full. The run
``captures`` plays ``swap_word`` and then ``tag_busy``, and it replaced the
second seed of ``streams`` on ``mca_top`` (whose two runs differed only in
their random words) and the second seed of ``stall`` on ``mca_top_c24``. The
partition's own list does not run it.

The partition's views on its extraction
---------------------------------------

``flow/mca_top/abstract.tcl`` wrote the partition's views from its routed
database but timed them on ``estimate_parasitics -placement``. Each corner's
session now reads that corner's extracted SPEF of the routed database (commit
f6f708e); an abstract written from a placed database keeps the estimate. The
comparison below was made before the RTL changes, from the same partition
database with both kinds of views, on release 1.3's layout and on a top
rebuilt from f6f708e (view less flat, slow / fast, ns):

.. list-table::
   :header-rows: 1

   * - Edge, check
     - 1.3 layout, estimated
     - 1.3 layout, extracted
     - f6f708e top, estimated
     - f6f708e top, extracted
   * - west, setup
     - +0.033 / -0.141
     - -0.025 / -0.006
     - -0.110 / -0.187
     - -0.024 / +0.004
   * - west, hold
     - +0.180 / +0.007
     - -0.023 / +0.007
     - -0.012 / -0.071
     - +0.025 / +0.007
   * - east, setup
     - -0.043 / -0.010
     - -0.043 / -0.010
     - -0.035 / -0.009
     - -0.035 / -0.009
   * - east, hold
     - +0.018 / -0.005
     - +0.018 / -0.005
     - -0.019 / +0.010
     - -0.019 / +0.010

The estimate gave the partition's clock tree path about 0.07 ns more than the
extraction at the slow corner, which was the +0.190 ns of west hold that the
checks notes had put on the partition views. With the extraction that share is
at most 0.001 ns, and the tolerance of the block-view check went from 0.2 to
0.1 ns (commit 317d689). The views timed on the estimate fail it on both
layouts. Sign-off's timing of the f6f708e top by the partition's views gave
+0.480 ns of setup with the extracted views and +0.292 ns with the estimated
ones, and +0.100 ns of hold with either.

The top's flow reads the partition's views, so the views changed every top
layout after them, and the first top built on them (from the RTL of 1.5)
missed flat setup on ``res_data`` by 0.083 ns, which no view check sees.

Layouts
-------

All three levels were laid out anew from the changed RTL, by the same stages
as before; ``mca_top`` no longer starts from a base build of 1.3.1, so the
metal-only stage of 1.4 left the build (it runs at commit c45007c) and with it
sign-off's ``frozen`` check. Runs in the working build, before the clean run:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result (extracted, slow setup / fast hold)
   * - 1, views on the estimate
     - ``mca_antenna``
     - +0.299 / +0.125 ns
   * - 1
     - ``mca_top``
     - +0.489 / +0.125 ns
   * - 1
     - ``mca_top_c24``
     - +0.175 / +0.119 ns
   * - 2, views on the extraction
     - ``mca_top``
     - +0.546 / +0.136 ns; flat 223 passed, +0.104 / +0.136 ns
   * - 2
     - ``mca_top_c24``
     - route stage failed: 1 router violation, 298 antenna violations
   * - 3, last knots routed again
     - ``mca_top_c24``
     - +0.114 / +0.124 ns; flat func setup -0.183 ns (``res_data[53]``),
       0.974 ns TNS
   * - 4, result registers in the mid-height band
     - ``mca_top_c24``
     - flat func +0.156 ns, east edge setup -0.245 ns (``res_ready``)
   * - 5, result registers in an east region
     - ``mca_top_c24``
     - +0.494 / +0.112 ns; flat 223 passed, +0.104 / +0.004 ns

Run 2 of the derivative ended its detailed route with one open, a loose patch
on TopMetal1 of ``net2559`` (a 1,000 um net from a rebuffer at the north of the
column to its load 1,000 um south), where the router jogged the net between
two neighbouring TopMetal1 tracks. A route that does not close skips the
router's own antenna cure, so 298 antenna violations were left as well. When
violations remain, the route stage now removes the wires of the nets that the
router's check names and routes again with those nets first (commit
9661c42). The pass closed in one iteration, and the antenna cure left 0
violations. A route that ends clean runs the check alone: ``mca_top``'s GDS
digest did not change.

Run 3's flat timing missed setup on bits of ``res_data`` against the flat
run's mean edge. The 64 result registers sat at y = 1,599 to 1,837 um, 500 to
900 um south of their east pins (2,353 to 2,605 um), and each Q drove 0.11 pF
of wire to its hold cells (0.848 ns clock-to-output against 0.442 ns on
``mca_top``)::

   4.645    4.645   clock network delay (propagated)
   0.848    5.492 ^ u_results.res_data[53]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.881    6.374 ^ hold11442/X (sg13g2_dlygate4sd3_1)
   0.657    7.030 ^ hold13072/X (sg13g2_dlygate4sd3_1)
   ...
  -0.184   slack (VIOLATED)

The top's own timing measures the outputs from the mean over its own
registers and sees +0.34 ns there; the flat run counts from the mean over
every register of both levels, which lies earlier. Holding the result
registers in the existing mid-height band (run 4) mended the outputs, but the
band spans the whole 700 um column, and the fan-out of ``res_ready`` to the
64 result multiplexers grew to a chain of ten buffers. The derivative's
settings now hold the result and skid registers of ``u_results`` (132
instances) in an east region, 150 um wide at the column's east end and as tall
as the band, by the result pins (commit 1eb05b8). Run 5 passed every flat
item; its tightest figure is hold on ``res_data[44]`` at the fast corner,
+0.004 ns against the mean edge. ``mca_top`` names no east units and kept its
layout.

On the new ``mca_top`` layout the slowed-reset bad input of the hand-over
margin (7 ns into the reset synchronizer's output register, 2.5 ns into
``status_request``) no longer met the constraints: ``status_request``'s
recovery slack was -0.249 ns at the slow corner, and its fault target failed
on that guard. With 2 ns into ``status_request`` the slack is +0.276 ns and the
four rows still fail (commit 85651cd).

The equivalence fault target had given the checker the base build's netlist.
It now swaps one ``sg13g2_nand2_1`` on a net of the ring node for a
``sg13g2_nor2_1`` in a copy of the final netlist. The same swap in the
sequencer's state logic or on a net of ``u_results`` left the checker without
an answer (INCONCLUSIVE, exit 2), which the target does not take as a
difference.

The clean run's flat tables of both tops are byte for byte those of the
working build's last layouts, and the three GDS digests are the ones recorded
in ``flow/handoff/released_gds.txt`` (5ffc12f1..., c44f19d4...,
38118c00...), so the runs above led to the released layouts.

Open and not run
----------------

- ``check-weak-bound`` fails on both tops (sinr_q8 234 against 576),
  signoff/pending ``weak_bound``, as before.
- The tightest flat figures sit on the result port against the flat run's
  mean edge: hold of ``res_data[44]`` on the derivative at +0.004 ns (fast)
  and setup of ``res_data`` on ``mca_top`` at +0.104 ns (slow). The top's own
  timing counts output budgets from the mean over its own registers, which
  lies 0.4 to 0.5 ns later at the slow corner than the flat run's mean over
  both levels, so the top's repair cannot aim at the flat figure. No flow
  change was made for it beyond the derivative's east region.
- The partition's own bench list does not run ``captures``.
- The derivative's reading of the slowed-reset bad input breaks its recovery
  bound (-0.049 ns), so that fault case stays with ``mca_top``.
- Not run: density, a flat DRC of both levels in one deck, dynamic IR.
