Release 1.2 runs
================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 727632f
with an empty build folder and an empty ``HOME``, then ``make
release`` and ``make handoff`` from the same checkout and build (2026-12-26).
The sign-off run built both levels from the RTL, ran the sign-off command on
the partition and then on the top, and then the own checks. It took 37
minutes.

.. code-block:: text

   SIGNOFF PASS mca_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  power        3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         all: 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 5 set aside)
         control: 75 % (at least 70), 15 of 20 caught (3 others proved equivalent, 2 set aside)
   SIGNOFF PASS mca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  power        4 of 4 items passed
         note: each mca_antenna counts with the 14.36 mW of its own run
   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   == check-mutant-proofs
   mutant proofs: 6 of 6 proved
   == check-macro-clocks
   macro clocks: 12 pins, 12 ungated, 0 failed
   == check-flat
   223 passed, 0 failed
   == check-block-views
   8 passed, 0 failed
   == check-handoff-sdc
   17 rows, 0 failed
   == check-weak-bound
   weak-cell bound: cell 17 (slot 2, place 2, tag 34) reads sinr_q8 234 (-0.4 dB), below the bound of 576 (3.5 dB)

Every other own check passed, and every fault target caught its spoiled input.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup / hold slack, every mode and corner
     - +1.057 / +0.131 ns
     - +0.787 / +0.128 ns
   * - Power, workload (goal 17.0 mW)
     - 20.13 mW
     - 14.36 mW
   * - Workload energy, per processed cell
     - 14,203 nJ, 592 nJ
     - 10,131 nJ, 422 nJ
   * - Static IR drop
     - 0.050%
     - 0.055%
   * - Logic cells (synthesis), placed cells
     - 14,015
     - 14,547, 19,814
   * - Coverage, lines and branches
     - 100% and 99.6%
     - 100% and 99.7%
   * - Mutants, all and control
     - 90% and 90%
     - 90% and 75%

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup / hold slack, every mode and corner
     - +0.737 / +0.107 ns
     - +0.825 / +0.114 ns
   * - Block power, workload (goal 80.0 mW)
     - 94.26 mW
     - 61.69 mW
   * - Workload energy, per processed cell
     - 66,518 nJ, 2,772 nJ
     - 43,531 nJ, 1,814 nJ
   * - Static IR drop
     - 0.095%
     - 0.051%
   * - Cells over both levels
     - 75,335
     - 77,549
   * - Coverage, lines and branches
     - 99.5% and 98.4%
     - 99.5% and 97.2%
   * - Mutants, all and control
     - 83.3% and 90% (a 'tool:' row)
     - 86.7% and 95%

Flat timing
-----------

``make check-flat`` against the second budget, both modes, both corners:
223 passed, 0 failed. No driver lacks parasitics; the 1,056 open outputs of
free spare cells are left out of that count by query.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup (func, slow) / hold (func, fast)
     - +0.567 / +0.121 ns
     - +0.667 / +0.055 ns
   * - Sinks of ``clk``, slow
     - 4.665 to 4.912 ns, margins 0.365 / 0.188
     - 4.610 to 4.912 ns, margins 0.310 / 0.188
   * - Sinks of ``clk``, fast
     - 1.819 to 1.969 ns
     - 1.782 to 2.066 ns
   * - Branches, slow
     - 3.884 to 3.904 ns
     - 3.906 to 3.917 ns
   * - Partition trees, slow
     - 0.91 ns
     - 0.995 ns
   * - Skew, slow / fast
     - 0.246 / 0.150 ns
     - 0.302 / 0.284 ns
   * - West edge setup / hold, slow; fast hold
     - see 1.1's record
     - +2.733 / +1.463 ns; +0.532 ns
   * - East edge setup / hold, slow; fast hold
     - +0.583 / +0.489 ns worst
     - +0.517 / +1.340 ns; +0.470 ns
   * - Unannotated drivers
     - 747 (the spares' open outputs)
     - 0, with 1,056 spare outputs left out

The fast-corner hold of +0.055 ns is on ``res_data[61]`` against the block's
mean edge in func mode. Chain 8's scan output, 3 ps short in an earlier run, is
now repaired in the top's closing stage against a hold 0.2 ns past the mean
edge (section Earlier runs of 1.2). ``check-block-views`` puts every edge within 0.186 ns of the
flat run (west hold, slow), and ``check-handoff-sdc`` gives 17 of 17 rows
equal.

Power by group and unit
-----------------------

``make power-breakdown`` on this run's build and on release 1.1's (a clean
rebuild of commit 9d763ae with its own ``make signoff``), then ``make
power-compare``. The tables below are that script's output, unchanged; a unit
counts its flops, macros, gates and the logic cells that its registers' cones
reach first, and the top's partition rows count each instance with the
partition's own run.

.. Generated by flow/checks/power_compare.py from the power breakdowns of 1.1 and 1.2.

.. list-table:: mca_antenna, sign-off groups (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - sequential
     - 8.326
     - 4.160
   * - clock
     - 3.190
     - 2.313
   * - combinational
     - 2.428
     - 2.270
   * - macro
     - 6.183
     - 5.613
   * - leakage
     - 0.048
     - 0.049
   * - switching
     - 3.702
     - 3.087
   * - internal
     - 16.376
     - 11.222
   * - total
     - 20.127
     - 14.357
   * - workload energy (nJ)
     - 14203
     - 10131

.. list-table:: mca_antenna, by unit (mW), with gated flops
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
     - Gated, 1.1
     - Gated, 1.2
   * - ``u_fft``
     - 12.884
     - 11.489
     - 0 of 982
     - 938 of 985
   * - ``u_symbol_buffer``
     - 1.285
     - 0.372
     - 0 of 287
     - 280 of 289
   * - ``u_cancel``
     - 0.915
     - 0.180
     - 0 of 218
     - 218 of 218
   * - ``u_tap_stream``
     - 0.642
     - 0.166
     - 128 of 246
     - 244 of 246
   * - ``u_capture``
     - 0.512
     - 0.284
     - 0 of 97
     - 89 of 97
   * - ``u_gold``
     - 0.408
     - 0.097
     - 0 of 102
     - 93 of 102
   * - ``u_ctrl``
     - 0.166
     - 0.033
     - 0 of 44
     - 38 of 44
   * - ``u_pilot_ls``
     - 0.083
     - 0.010
     - 0 of 19
     - 19 of 19
   * - ``ports``
     - 0.001
     - 0.000
     - 0 of 0
     - 0 of 0
   * - clock tree
     - 3.188
     - 1.681
     - 
     - 
   * - spares
     - 0.000
     - 0.000
     - 
     - 
   * - fill
     - 0.043
     - 0.043
     - 
     - 
   * - total
     - 20.127
     - 14.357
     - 
     - 

.. list-table:: mca_top, sign-off groups (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - sequential
     - 7.832
     - 1.139
   * - clock
     - 4.948
     - 2.074
   * - combinational
     - 0.486
     - 0.557
   * - macro
     - 80.996
     - 57.917
   * - leakage
     - 0.109
     - 0.109
   * - switching
     - 2.763
     - 1.286
   * - internal
     - 10.884
     - 2.864
   * - total
     - 94.261
     - 61.687
   * - workload energy (nJ)
     - 66518
     - 43531

.. list-table:: mca_top, by unit (mW), with gated flops
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
     - Gated, 1.1
     - Gated, 1.2
   * - ``u_ant1``
     - 20.197
     - 14.428
     - 0 of 0
     - 0 of 0
   * - ``u_ant0``
     - 20.196
     - 14.433
     - 0 of 0
     - 0 of 0
   * - ``u_ant2``
     - 20.189
     - 14.454
     - 0 of 0
     - 0 of 0
   * - ``u_ant3``
     - 20.188
     - 14.450
     - 0 of 0
     - 0 of 0
   * - ``u_metrics``
     - 3.198
     - 0.198
     - 2316 of 3111
     - 3111 of 3117
   * - ``u_combiner``
     - 1.897
     - 0.223
     - 0 of 465
     - 447 of 465
   * - ``u_profile``
     - 1.125
     - 0.592
     - 0 of 162
     - 148 of 163
   * - ``u_rank``
     - 0.699
     - 0.041
     - 492 of 659
     - 657 of 659
   * - ``u_results``
     - 0.611
     - 0.080
     - 386 of 537
     - 531 of 537
   * - ``u_sequencer``
     - 0.536
     - 0.291
     - 134 of 268
     - 198 of 268
   * - ``u_ring_node``
     - 0.230
     - 0.234
     - 0 of 173
     - 0 of 173
   * - ``u_cdc``
     - 0.156
     - 0.155
     - 276 of 331
     - 276 of 331
   * - ``u_main_reset``
     - 0.009
     - 0.009
     - 0 of 2
     - 0 of 2
   * - ``u_ring_reset``
     - 0.002
     - 0.002
     - 0 of 2
     - 0 of 2
   * - clock tree
     - 4.906
     - 1.998
     - 
     - 
   * - spares
     - 0.021
     - 0.000
     - 
     - 
   * - fill
     - 0.101
     - 0.101
     - 
     - 
   * - total
     - 94.261
     - 61.687
     - 
     - 


The partition's clock row is the tree with its 290 gate cells. Release 1.1's
row is the tree alone, with one gate.

Release bars and hand-off
-------------------------

``make release`` (27 minutes) applies the release bars to both levels:
SIGNOFF PASS mca_antenna (30 passed) and SIGNOFF PASS mca_top (31 passed).
The release bars count the main bench alone; no extra bench is configured.

.. code-block:: text

   SIGNOFF PASS mca_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mca_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` wrote 53 files with their digests (MANIFEST). The first
budget's flat report fails its 8 branch rows by design and passes 215. With
the dates zeroed, the GDS digests are 09c2cf5a... (partition) and 87f46923...
(top). ``make pictures`` redrew doc/images from the final databases.

Earlier runs of 1.2
-------------------

- A first clean-clone run of commit fe81585 stopped the partition at gatesim:
  from a random start the top's RTL, which the partition's run simulates, kept
  gated registers at their start state (the ring's symbol register read b3 for
  00), because the reset was already low at time 0 and no gated clock ran.
  The gates now stay open while the reset is asserted (8ab971e).
- The run of 8ab971e passed sign-off on both levels, and the partition at
  14.357 mW as here, but ``check-flat`` stopped on a partition pin with paths
  in two groups (STA-2204), and once mended it found chain 8's scan output
  3 ps short of hold at the fast corner (7c44366, 727632f). A 0.1 ns hold in
  the constraints moved the flat requirement too and missed by 18 ps, so it
  was taken back; the margin now lives in the top's closing stage only.
- Layouts before the gate copies put the partition's latest sink at 5.19 ns
  (the gated branches were the longest, 1.22 to 1.32 ns at CTS), and before the
  SRAM leaf buffers at 4.98 ns, 0.12 ns inside the window's end.

Not run
-------

The kit's extra DRC rules and density on the top, density on the partition, a
dynamic IR analysis, and the differential run of the 1.1 RTL beside the 1.2 RTL
as a project check (it was made for the review only).
