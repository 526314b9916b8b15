Release 1.5: the 24-cell derivative beside mca_top 1.4
======================================================

Release 1.5 adds a second top level, ``mca_top_c24``: the same block with
``NUM_CELLS`` = 24, its own top floorplan, and release 1.3's partition GDS
with its second 9.0 ns constraint set unchanged in all four places
(specification, section Derivative: 24 tracked cells). ``mca_top`` 1.4 stays
signed off beside it from the same RTL, and its GDS is 1.4's. No logic of the
RTL changed: the project define ``MCA_TOP_C24`` names the module and its slot
count. The derivative's layout is recorded in runs/top_c24_backend.rst.

Unless a line names another run, the figures come from one ``make signoff
SIGNOFF_ARGS=--record`` of commit 0528ef9 from a clean checkout, with an empty
build folder and an empty HOME (run ``release_1_5``), followed by ``make
release``, ``make handoff`` and ``make drc-extra-mca_top_c24`` on the same
build folder. A CI run (``.ci/run``) of the same commit went beside it on
the machine. Later commits change documents, run records and
``runs/signoff.csv`` only.

Commands
--------

.. code-block:: sh

   git clone <main> rel && cd rel && ln -s /var/cache/mca-rel15 build
   HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--record
   HOME=$(mktemp -d) make release
   HOME=$(mktemp -d) make handoff
   HOME=$(mktemp -d) make drc-extra-mca_top_c24

The derivative at 10.0 ns was timed by sign-off's ``timing`` group on a copy of
its configuration with ``vars = { clk_period_ns = "10.0" }`` on the func mode,
with its own ``--out``.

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
     - SIGNOFF PASS, 31 passed (``frozen`` against the base build included)
     - within ``make signoff``
   * - sign-off of ``mca_top_c24``
     - SIGNOFF PASS, 30 passed (``frozen`` not applicable), the goals on
       ``bench_cell_cycles``, ``bench_symbol_cells``, ``die_area_um2``,
       ``power_mw`` and ``cell_energy_nj`` in
     - within ``make signoff``
   * - own checks of ``mca_top`` (``make checks CHECK_STAGE=final``)
     - every own check passes but ``check-weak-bound``; ``check-gds-digest``
       622a0aa9... (1.3) and d809be8f... (1.4) as released;
       ``check-mutant-proofs`` 20 of 20; ``check-flat`` 223 passed, its table
       byte for byte release 1.4's; hand-over margin 8 rows and 4 reset rows,
       none below 0; hand-off SDCs 34 rows, 0 failed; every fault target
       caught its bad input
     - within ``make signoff``
   * - own checks of ``mca_top_c24`` (``make checks CHECK_TOP=mca_top_c24``)
     - every own check passes but ``check-weak-bound``; floorplan 32 of 32;
       ``check-flat`` 223 passed at 9.0 and at 10.0 ns; block views 8 of 8 at
       each period; hand-off SDCs 10 rows, 0 failed; hand-over margin 8 rows
       and 4 reset rows, none below 0; ``check-handover-resets`` 6 of 6 runs
       with every step; ``check-mutant-proofs-mca_top_c24`` 5 of 5; every
       fault target caught its bad input, ``check-symbol-cells-fault``
       (``FIGURE symbol_cells 23``) included
     - within ``make signoff``
   * - ``make signoff`` as a whole
     - ends with an error on ``check-weak-bound`` of each top alone
     - 6,024 s (100 min, beside a CI run and the extra DRC run)
   * - ``make release``
     - release bars pass: SIGNOFF PASS ``mca_antenna`` (30 passed),
       ``mca_top`` (32) and ``mca_top_c24`` (31), record 17 of 17, 17 of 17
       and 18 of 18
     - 3,899 s (65 min)
   * - ``make handoff``
     - 136 files; flat runs of the second budget at 9.0 and 10.0 ns on
       each top and of the first budget on ``mca_top``, 223 passed each;
       block views 8 of 8 at each period on each top; hand-off SDCs 34 rows
       (``mca_top`` and the partition) and 10 rows (``mca_top_c24``), 0 failed
     - 217 s
   * - ``make drc-extra-mca_top_c24``
     - PASS, 862 rules, 0 markers (started while ``make signoff`` ran its
       own checks; a second start of the same target after ``make handoff``
       emptied its folder and was stopped after 23 s, so the first run's log
       holds the verdict)
     - 1,919 s
   * - derivative at 10.0 ns (sign-off ``timing``)
     - +1.589 / +0.072 ns; every slack, corner, clock and constraint item
       passes; the run ends FAIL only on ``sdc`` target/clk "10 ns (at most
       9)", the grade item, as for ``mca_top``
     - 196 s
   * - CI (``.ci/run``, ``make test``) of 0528ef9
     - 13 passed, 0 failed
     - 2,870 s (48 min, beside this run)

No locked limit was found to misstate the requirements, and nothing was added
to signoff/pending.

Targets of the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``mca_top_c24``
     - ``mca_top`` (for comparison)
   * - setup / hold, top by the partitions' views
     - >= 0
     - +0.589 / +0.072 ns
     - +0.628 / +0.115 ns
   * - flat setup / hold, func, slow / fast, extracted
     - >= 0
     - +0.108 ns / +0.122 ns
     - +0.121 ns / +0.128 ns
   * - flat scan shift setup / hold
     - >= 0
     - +1.639 / +0.122 ns
     - +1.702 / +0.198 ns
   * - every sink of ``clk``, slow
     - 4.3 to 5.1 ns, 0.15 ns inside
     - 4.494 to 4.876 ns (0.194 and 0.224)
     - 4.486 to 4.931 ns (0.186 and 0.169)
   * - partition clock port to its sinks
     - <= 2.7 ns
     - 0.964 ns
     - 0.964 ns
   * - branches
     - within 0.03 ns
     - 3.900 to 3.912 ns
     - 3.907 to 3.930 ns
   * - skew
     - <= 0.8 ns
     - 0.382 ns
     - 0.445 ns
   * - west / east edge, setup at 5.1 ns
     - >= 0
     - +1.673 / +0.328 ns
     - +1.674 / +0.351 ns
   * - mask loop
     - <= 7 cycles
     - 6
     - 6
   * - hand-over margin, worst
     - >= 0
     - 7.755 ns (configuration, slow, 10.0 ns)
     - 7.829 ns (status, slow, 10.0 ns)
   * - status hand-over after an 80 ns main reset, worst
     - >= 0
     - 11.068 ns (slow, 9.0 ns)
     - 10.263 ns (slow, 9.0 ns)
   * - static IR in the top
     - <= 1.0%
     - 0.075%
     - 0.070%
   * - block power / energy per processed cell
     - <= 80.0 mW / <= 1,905 nJ
     - 69.914 mW / 1,774.5 nJ
     - 69.392 mW / 1,838.7 nJ
   * - throughput
     - <= 2,700 cycles a cell, >= 24 cells a symbol
     - 2,672 cycles, 24 cells
     - 2,669 cycles (12 cells)
   * - die
     - <= 11,750,000 um2
     - 11,670,275 um2
     - 10,478,214 um2
   * - DRC / LVS / extra DRC rules
     - clean
     - 0 / clean / 0 markers
     - 0 / clean / 0 markers (1.4)
   * - coverage, lines / branches
     - 90%
     - 98.3% / 96.8%
     - 98.2% / 96.6%
   * - mutants, all / control
     - 85% / 70%
     - 90% / 95%
     - 90% / 95%

The derivative's sign-off counts 28,570 cells from synthesis (26,993 logic
cells without buffers and ties), 43,118 placed, and 84,737 over both levels.
Its surviving mutants are 3, 20 and 28 (all) and 95 (control), the same
places as ``mca_top``'s 3, 20, 27 and 94, each proved on the derivative's
elaboration by ``check-mutant-proofs-mca_top_c24`` (5 of 5 with the guarantee
of 95; Own checks, section Mutant proofs).

Partition ports in the four places
----------------------------------

From the flat runs of both tops in this build (``build/flat/mca_top_c24`` and
``build/flat``), with the partition's second 9.0 ns constraint set unchanged
and no per-instance constraint or netlist. Every port is met in every
instance of both tops. The worst entries by instance in the derivative are
``rst_n`` into ``u_ant0`` (+1.360 ns), ``scan_out[1]`` of ``u_ant1``
(+1.350 ns), ``scan_out[0]`` of ``u_ant2`` (+1.217 ns) and ``ant_ready`` of
``u_ant3`` (+1.940 ns) at setup, and ``ant_valid`` of ``u_ant0`` to ``u_ant2``
(+0.203, +0.231, +0.201 ns) and ``scan_in[1]`` of ``u_ant3`` (+0.178 ns) at
hold.

.. list-table:: Worst bit of each partition port, func mode, setup at the slow corner / hold at the fast corner (ns)
   :header-rows: 1

   * - Port
     - Top
     - ``u_ant0``
     - ``u_ant1``
     - ``u_ant2``
     - ``u_ant3``
   * - ``ant_iq`` (input)
     - ``mca_top_c24``
     - +2.279 / +0.318
     - +2.298 / +0.362
     - +2.289 / +0.312
     - +2.354 / +0.298
   * -
     - ``mca_top``
     - +2.259 / +0.302
     - +2.417 / +0.305
     - +2.422 / +0.281
     - +2.384 / +0.287
   * - ``ant_ready`` (output)
     - ``mca_top_c24``
     - +2.034 / +0.381
     - +1.974 / +0.367
     - +1.939 / +0.340
     - +1.940 / +0.340
   * -
     - ``mca_top``
     - +1.794 / +0.460
     - +1.735 / +0.446
     - +1.716 / +0.413
     - +1.719 / +0.412
   * - ``ant_tag`` (input)
     - ``mca_top_c24``
     - +2.406 / +0.286
     - +2.368 / +0.359
     - +2.397 / +0.287
     - +2.442 / +0.256
   * -
     - ``mca_top``
     - +2.619 / +0.264
     - +2.604 / +0.284
     - +2.619 / +0.269
     - +2.637 / +0.261
   * - ``ant_valid`` (input)
     - ``mca_top_c24``
     - +2.696 / +0.203
     - +2.624 / +0.231
     - +2.702 / +0.201
     - +2.700 / +0.201
   * -
     - ``mca_top``
     - +2.696 / +0.204
     - +2.706 / +0.199
     - +2.706 / +0.202
     - +2.705 / +0.203
   * - ``cmd_cell_id`` (input)
     - ``mca_top_c24``
     - +5.075 / +0.276
     - +6.337 / +0.319
     - +6.442 / +0.280
     - +5.199 / +0.515
   * -
     - ``mca_top``
     - +6.293 / +0.254
     - +5.462 / +0.414
     - +6.370 / +0.268
     - +3.900 / +0.624
   * - ``cmd_op`` (input)
     - ``mca_top_c24``
     - +6.303 / +0.280
     - +6.300 / +0.348
     - +6.401 / +0.322
     - +5.784 / +0.429
   * -
     - ``mca_top``
     - +5.752 / +0.261
     - +6.463 / +0.288
     - +6.463 / +0.265
     - +5.086 / +0.661
   * - ``cmd_valid`` (input)
     - ``mca_top_c24``
     - +4.797 / +0.567
     - +5.306 / +0.424
     - +5.473 / +0.373
     - +4.888 / +0.545
   * -
     - ``mca_top``
     - +4.645 / +0.578
     - +5.299 / +0.376
     - +5.409 / +0.356
     - +3.703 / +0.823
   * - ``mask_keep`` (input)
     - ``mca_top_c24``
     - +6.071 / +0.430
     - +6.377 / +0.385
     - +6.425 / +0.374
     - +6.240 / +0.414
   * -
     - ``mca_top``
     - +6.552 / +0.300
     - +6.623 / +0.276
     - +6.514 / +0.296
     - +6.405 / +0.298
   * - ``mask_valid`` (input)
     - ``mca_top_c24``
     - +6.408 / +0.374
     - +6.368 / +0.393
     - +6.485 / +0.361
     - +6.022 / +0.488
   * -
     - ``mca_top``
     - +6.527 / +0.318
     - +6.536 / +0.303
     - +6.520 / +0.302
     - +6.532 / +0.306
   * - ``rst_n`` (input)
     - ``mca_top_c24``
     - +1.360 / +1.621
     - +2.090 / +1.308
     - +2.855 / +1.011
     - +2.092 / +1.344
   * -
     - ``mca_top``
     - +1.067 / +1.680
     - +1.478 / +1.505
     - +2.762 / +1.022
     - +1.731 / +1.427
   * - ``scan_in`` (input)
     - ``mca_top_c24``
     - +1.597 / +0.632
     - +1.672 / +0.511
     - +2.105 / +0.325
     - +2.818 / +0.178
   * -
     - ``mca_top``
     - +1.777 / +0.596
     - +2.110 / +0.406
     - +2.252 / +0.306
     - +2.812 / +0.184
   * - ``scan_out`` (output)
     - ``mca_top_c24``
     - +1.403 / +1.124
     - +1.350 / +1.050
     - +1.217 / +0.932
     - +2.012 / +0.755
   * -
     - ``mca_top``
     - +1.340 / +1.117
     - +1.292 / +1.026
     - +1.614 / +0.805
     - +1.951 / +0.724
   * - ``sts_busy`` (output)
     - ``mca_top_c24``
     - +3.077 / +1.476
     - +4.551 / +1.094
     - +5.652 / +0.802
     - +5.108 / +0.982
   * -
     - ``mca_top``
     - +4.321 / +1.259
     - +4.952 / +1.071
     - +5.713 / +0.853
     - +4.512 / +1.171
   * - ``sts_captured`` (output)
     - ``mca_top_c24``
     - +4.607 / +1.101
     - +5.480 / +0.885
     - +5.407 / +0.874
     - +3.043 / +1.514
   * -
     - ``mca_top``
     - +4.800 / +1.090
     - +5.235 / +0.983
     - +4.163 / +1.273
     - +2.792 / +1.635
   * - ``sts_long`` (output)
     - ``mca_top_c24``
     - +4.928 / +0.983
     - +5.557 / +0.826
     - +5.537 / +0.804
     - +3.125 / +1.450
   * -
     - ``mca_top``
     - +4.843 / +1.044
     - +5.200 / +0.949
     - +4.525 / +1.143
     - +2.846 / +1.585
   * - ``sts_short`` (output)
     - ``mca_top_c24``
     - +4.927 / +0.983
     - +5.626 / +0.810
     - +4.293 / +1.145
     - +2.960 / +1.494
   * -
     - ``mca_top``
     - +5.280 / +0.965
     - +5.018 / +0.997
     - +4.284 / +1.205
     - +3.029 / +1.537
   * - ``sts_tag`` (output)
     - ``mca_top_c24``
     - +3.355 / +0.875
     - +5.500 / +0.783
     - +5.502 / +0.763
     - +4.741 / +0.881
   * -
     - ``mca_top``
     - +4.886 / +0.875
     - +4.974 / +0.918
     - +5.599 / +0.795
     - +4.389 / +0.983
   * - ``tap_floor`` (output)
     - ``mca_top_c24``
     - +3.482 / +1.363
     - none / none
     - none / none
     - none / none
   * -
     - ``mca_top``
     - +3.578 / +1.417
     - none / none
     - none / none
     - none / none
   * - ``tap_power`` (output)
     - ``mca_top_c24``
     - +3.887 / +0.890
     - +5.321 / +0.748
     - +5.421 / +0.756
     - +4.902 / +0.872
   * -
     - ``mca_top``
     - +5.092 / +0.876
     - +5.806 / +0.766
     - +5.794 / +0.777
     - +4.555 / +1.004
   * - ``tap_valid`` (output)
     - ``mca_top_c24``
     - +2.357 / +1.338
     - none / none
     - none / none
     - none / none
   * -
     - ``mca_top``
     - +2.434 / +1.326
     - none / none
     - none / none
     - none / none

The main reset synchronizer at mid-height shortens the derivative's reset
tree to ``u_ant0`` (+1.360 ns against +1.067 ns in ``mca_top``). The scan
ports of ``u_ant2`` keep about 0.4 ns less than in ``mca_top`` (+1.217 against
+1.614 ns at ``scan_out[0]``). The south row moved 120 um east, which the
review estimated at 0.10 ns; the rest was not traced.

GDS
---

The hand-off's content digests (``GDS_CONTENT``, dates zeroed): partition
``622a0aa9bf6120fc...`` (1.3's), the same GDS in all four places of both
tops; ``mca_top`` ``d809be8f59cc7251...`` (1.4's); ``mca_top_c24``
``4594cf00ee972bd4...``. The derivative's GDS merges the 512x32's subcells
``RM_IHPSG13_1P_COLCTRL2`` and ``RSC_IHPSG13_CDLYX1`` under their macro's
suffix, since the 1024x32's file holds other layouts under those names.

Not run
-------

- Density, a flat DRC of both levels in one deck, and a dynamic IR analysis,
  as before.
- The derivative's partitions are counted in its power by their own run on
  the 12-cell workload, not by a run on 24-cell symbols.
- The slowed-reset fault case of the hand-over margin runs on ``mca_top``
  alone, since its delays are sized to that top's recovery slack.
