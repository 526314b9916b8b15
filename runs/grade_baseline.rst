Speed grade baseline: release 1.2 at 9.0 ns
==========================================

We timed the routed databases of release 1.2 (commit 727632f) with ``clk`` at
9.0 ns (111.1 MHz) and every other constraint unchanged. Nothing was built or
changed. At 9.0 ns both levels and the flat block miss setup, by 0.213 ns in
the partition and 0.175 ns in the top at sign-off, and by 0.333 ns flat. Hold
does not depend on the period and passes as in 1.2. Every failing class can be
closed without adding a cycle to the per-cell schedule, and the power goals
hold at the faster clock.

What was timed
--------------

The databases are copies of release 1.2's build of 727632f in our own build
folder: the final netlists and DEFs of both levels, their SPEFs from the router
at the slow, typical and fast corners, the partition's LEF and Liberty views,
and the extracted parasitics of 1.2's sign-off run. Sign-off extracted the same
parasitics again from the copied DEFs (the SPEF bodies are identical).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Command
     - What it times
   * - G10, G9
     - ``make -j3 grade-timing GRADE_PERIOD_NS=10.0`` and ``9.0``
     - partition alone and top alone (partition by its Liberty views) with
       sign-off's extraction, and the flat check's six sessions with the
       router's SPEFs
   * - G9F
     - ``make -j3 grade-timing GRADE_PERIOD_NS=9.0 GRADE_PARASITICS=flow GRADE_OUT=build/grade/timing_9p0_flow``
     - the same with the router's SPEFs at the levels alone too
   * - S10, S9
     - ``signoff run build/grade/config/LEVEL_10p0.toml --only timing`` and
       ``LEVEL_9p0.toml``, each with its own ``--out``
     - the sign-off command's timing of each level alone

``make grade-timing`` (flow/checks/grade.mk) runs flow/checks/grade_timing.tcl
in the router's timer, one session a level and corner with four threads, then
the flat check's report writer and flow/checks/grade_report.py, which sorts
every endpoint within 1.0 ns of failing setup (0.15 ns for hold) into the
classes below. Setup is read at the slow corner and hold at the fast corner,
func mode. The flat level is the flat check's own session with
``::clk_period_ns`` set first, so its port groups and its edges against the
neighbours' clock come from the same report as in ``make check-flat``.
``make grade-timing-fault`` spoils one path report line and removes one path,
and the class report must fail on each. It does.

The scratch sign-off configurations are copies of the committed ones, in the
build folder, with ``vars = { clk_period_ns = "9.0" }`` on the func mode. The
variable reaches the SDC. The constraints as read at 9.0 ns show the new clock
and the crossings' bound following it::

   create_clock -name clk -period 9.000000 [get_ports {clk}]
       -to [get_clocks {clk}] 9.000000

Cross-check at 10.0 ns
----------------------

.. list-table:: Setup at slow / hold at fast, func mode (ns)
   :header-rows: 1

   * - Level
     - Release 1.2
     - S10
     - G10
   * - Partition
     - +0.787 / +0.128
     - +0.787 / +0.128
     - +0.786 / +0.128
   * - Top
     - +0.825 / +0.114
     - +0.825 / +0.114
     - +0.825 / +0.114
   * - Flat
     - +0.667 / +0.055
     - not run
     - +0.667 / +0.055

The flat sessions of G10 write reports identical byte for byte to those of
1.2's ``make check-flat``, and the report writer passes 223 items and fails
none, as in 1.2. The partition's setup in G10 is 0.6 ps below sign-off's
(+0.7862 against +0.7868 ns), which rounds to the next digit down. It is the
same path with the same parasitics, and the two timers drive the ``clk`` port
1.1 ps apart (0.0314 against 0.0325 ns at ``clk (in)``). Every other figure
agrees to the reported digit.

The flat level is slower than the levels alone because it reads the router's
SPEFs, not because of the hierarchy. The router's SPEF holds 4.5% more
capacitance than sign-off's extraction of the partition, and with it the
partition alone gives -0.333 ns at 9.0 ns, the flat figure (G9F).

Results at 9.0 ns
-----------------

.. list-table:: Worst slack (ns), failing endpoints in brackets
   :header-rows: 1

   * - Level
     - Setup, S9
     - Setup, G9
     - Hold, G9
   * - Partition
     - -0.213 (7, and ``scan_out[0]`` at -0.008)
     - -0.214 (7)
     - +0.128
   * - Top
     - -0.175 (14), minimum period -0.141 (4 pins)
     - -0.175 (14), minimum period -0.141 (4 pins)
     - +0.114
   * - Flat, mean edge
     - not run
     - -0.333 (53)
     - +0.055
   * - Flat, neighbours' clock
     - not run
     - -0.483 (104, 66 of them on the east edge)
     - +0.119

Sign-off's summary lines of S9::

   fail setup/func/slow_1p08V_125C: -0.21317 ns (at least 0), u_fft.pipe_stage[3][0]$_DFF_PN0_/Q to u_fft.twiddle_s_imaginary[14]$_DFF_PN0_/D; 7 of 4734 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.008274 ns (at least 0), u_gold.initial_value[28]$_DFF_PN0_/Q to scan_out[0]; 1 of 49 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.17459 ns (at least 0), u_metrics.first_sum[0]$_DFFE_PP0P_/Q to u_metrics.second_sum[55]$_DFFE_PP0P_/D; 14 of 11757 endpoints miss
   fail min_period/func/slow_1p08V_125C: -0.14106 ns (at least 0), u_ant0/clk; 4 of 4 endpoints miss

The flat check's own verdict at 9.0 ns (G9) is 220 passed, 3 failed::

   FAIL setup WNS func slow block: -0.333 (>= 0)
   FAIL setup TNS func slow block: -7.131 (= 0)
   FAIL edge setup edges slow east: -0.483 (>= 0)

Classes
-------

Failing setup endpoints and the worst slack of each class, G9. Endpoints
inside the partition count once, and ``x4`` marks a class that fails in all
four instances. A class with no path within 1.0 ns of failing shows that bound.
At the flat level the partition port classes take their worst slack from the
flat report's port lines.

.. list-table:: Setup at the slow corner, 9.0 ns (count, worst slack in ns)
   :header-rows: 1

   * - Class
     - Partition
     - Top
     - Flat
   * - SRAM read paths
     - 0, +0.536
     - 0, +0.046
     - 0, +0.076
   * - Butterfly pipeline (twiddle table)
     - 4, -0.214
     - n/a
     - 4 x4, -0.333
   * - Read-after-write between transform stages
     - 0, +0.339
     - n/a
     - 0, +0.186
   * - Mask-loop ports
     - 0, +0.667
     - 0, > +1.0
     - 0, +1.810
   * - Partition ports (``rst_n``)
     - 3, -0.096
     - 0, +0.863
     - 0, +0.979
   * - West and east edges, mean edge
     - n/a
     - 7, -0.133
     - 15, -0.147
   * - West and east edges, neighbours' clock
     - n/a
     - n/a
     - 66, -0.483
   * - Scan ports
     - 0, +0.125 (sign-off 1, -0.008)
     - 0, +0.548
     - 0, +1.409
   * - Partition view minimum period
     - n/a
     - 1 x4, -0.141
     - n/a
   * - The rest: ``u_metrics`` moments
     - n/a
     - 7, -0.175
     - 16, -0.305
   * - The rest: ``u_combiner`` floor and threshold
     - n/a
     - 0, +0.009
     - 6, -0.142

No class fails hold. The worst hold slack is +0.128 ns in the partition
(``u_symbol_buffer`` write enable into its SRAM), +0.114 ns in the top (a
profile SRAM's read enable) and +0.055 ns flat (``res_data[61]`` against the
mean edge), as in 1.2. Clock skew and uncertainty below are counted as the
launch clock arrival less the capture clock arrival and the reconvergence
credit, plus 0.3 ns of uncertainty. Every path carries the 5% late derate on
its cells and wires, which is given as a share of the data path.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

The failing endpoints are the top two bits of ``twiddle_s_real`` and
``twiddle_s_imaginary``, the first stage of the butterfly, from
``pipe_stage[3]`` and ``pipe_butterfly[3]`` through the span bit, the twiddle
index, the quarter-wave fold, the cosine table and the 16-bit negation. The
multiplier stages (``partial_*``, ``product_*``, ``rotated_*``) keep more
margin.

- Worst path (G9, partition): launch 4.971 ns, capture 4.655 ns, reconvergence
  +0.226 ns, so skew and uncertainty take 0.39 ns (4.3% of the period). The
  data path is 8.457 ns in 37 cells (``sdfrbpq_2``, ``xor2``, ``inv``,
  ``a22oi``, ``nor2``, ``o21ai``, ``and2``, a fanout buffer, then a long run of
  ``nand2b``/``nor2b`` pairs and ``a22oi``, ``inv``) and 0.044 ns of wire, of
  which 0.405 ns is derate. The setup time is 0.324 ns.
- Flat (G9): -0.333 ns in each instance, 8.608 ns of cells.
- Needs: retiming in the RTL. ``ant_fft`` can compute the folded table index
  from ``pipe_stage[2]``, ``pipe_butterfly[2]`` and ``pipe_inverse[2]`` and
  register it beside the control pipeline, so that stage 1 holds only the
  table and the negation. The first dozen cells after the register (5.47 to
  8.89 ns) look like the index and fold logic, so we expect about 3 ns. The run
  of ``nand2b``/``nor2b`` pairs from 10.5 to 12.8 ns looks like the negation's
  carry, which a table of negated sines would remove, about 2 ns more. Both
  readings come from the cell pattern and were not traced to the RTL.
  Sizing in the flow might recover the 0.2 to 0.33 ns alone, but that leaves
  no margin and was not tried.

.. code-block:: text

   0.4997    5.4701 ^ u_fft.pipe_stage[3][0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.4282    5.9057 ^ _15770_/X (sg13g2_xor2_1)
   ...
   0.0745   13.4708 v _24906_/Y (sg13g2_inv_1)
   0.2259   13.5816   clock reconvergence pessimism
  -0.3241   13.2575   library setup time
            -0.2138   slack (VIOLATED)

SRAM read paths
~~~~~~~~~~~~~~~

Nothing fails, but the top's profile SRAMs are thin. The partition's symbol
buffers keep +0.536 ns.

- Worst path (G9, top): ``u_profile.g_bank[0].u_main.u_macro`` to
  ``main_data[5]``, 7.666 ns from ``A_CLK`` to ``A_DOUT`` and one ``buf_2``,
  8.032 ns of cells and 0.031 ns of wire, of which 0.384 ns is derate. The
  setup time is 0.427 ns. The SRAM is clocked at 4.656 ns and its read register
  at 4.214 ns behind ``u_data_gate``, so skew and uncertainty take 0.46 ns
  after a reconvergence credit of 0.279 ns. Slack is +0.046 ns, and +0.076 ns
  flat.

- Needs: nothing at 9.0 ns. A later leaf for ``main_data`` or an earlier one
  for the SRAM's clock would gain up to 0.3 ns in the flow, and a stronger read
  buffer about 0.1 ns through a shorter setup time.

Read-after-write between transform stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage-to-stage words (``direct_word*``, the bank write data and the bank
port registers) pass.

- Worst path (G9, partition): ``pipe_butterfly[3][1]`` through the
  skipped-read zeroing and the input sum with saturation to
  ``direct_word[0]``. Launch 4.932 ns, capture 4.684 ns, reconvergence
  +0.226 ns, so skew and uncertainty take 0.32 ns. Cells 7.960 ns in 47
  (``sdfrbpq_1``, ``nor2b``, ``and2``, two ``buf_1``, ``a22oi``, and an adder
  ending in ``and4``, ``o21ai``, ``o21ai``), wire 0.045 ns, derate 0.381 ns.
  Slack is +0.339 ns, and +0.186 ns flat.

- Needs: nothing at 9.0 ns. It is the next butterfly path to fail.

Mask-loop ports
~~~~~~~~~~~~~~~

The tap and mask ports pass at every level. Flat, ``tap_valid`` of ``u_ant0``
is the worst bit at +1.810 ns and the mask inputs keep more than 6 ns.

- Worst path (G9, partition): ``tap_power[22]`` from its output register
  through ``buf_1``, two ``dlygate4sd3`` hold cells and ``buf_1``, 2.165 ns of
  cells and 0.008 ns of wire (0.104 ns derate), then 5.8 ns of budget. Slack is
  +0.667 ns, and +0.534 ns in sign-off (S9).

- Needs: nothing. The loop stays at 6 cycles.

Partition ports
~~~~~~~~~~~~~~~

Only ``rst_n`` fails, and only in the partition alone, at three clock gate
enables of ``u_pilot_ls.u_control_gate``. The gates stay open while the reset
is asserted, so ``rst_n`` reaches their enables as a one-cycle path. The other
groups of this class keep at least +0.43 ns alone (``ant_ready``), and every
port group keeps at least +0.979 ns flat.

- Worst path (G9, partition): 4.8 ns of budget from the mean reference
  register at 4.972 ns, then 3.066 ns of cells (``dlygate4sd3`` at 0.85 ns,
  ``buf_4``, three ``buf_2``, two ``buf_1``, ``nand3``) and 0.033 ns of wire,
  0.148 ns of it derate. The gate's clock pin is at 4.364 ns, so skew and
  uncertainty take 0.91 ns, and the gate's setup time is 0.290 ns. Slack is
  -0.096 ns, and -0.095 ns in sign-off (S9).

- Needs: a new budget, not logic. The port budgets are in ns, so every inside
  share lost 1.0 ns. By the rebudget rule of the specification (section Port
  budgets), ``rst_n`` moves from 4.8 to about 4.2 ns outside, which gives the
  partition about +0.5 ns and leaves the top half of the flat +0.979 ns.

Scan ports
~~~~~~~~~~

In sign-off (S9) ``scan_out[0]`` of the partition misses by 0.008 ns. Flat,
the scan ports keep +1.409 ns.

- Worst path (G9, partition): ``u_gold.initial_value[28]`` through a
  ``dlygate4sd2`` hold cell, ``buf_4`` and ``buf_1``, 1.792 ns of cells and
  0.025 ns of wire (0.087 ns derate), then 6.7 ns of budget.
- The router's timer gives +0.125 ns for this path, because it credits
  0.226 ns of clock reconvergence between the launch register and the output's
  reference register, where sign-off credits none. Every output port of the
  partition alone reads about 0.13 ns better in G9 than in S9 for that reason.

- Needs: a new budget for ``scan_out``, from 6.7 to about 6.0 ns outside by the
  same rule, which the flat margin allows.

West and east edges
~~~~~~~~~~~~~~~~~~~

All failures are on the east edge, from ``res_ready`` into ``u_results``: 58
``res_data`` bits, ``word_index``, ``pair_index`` and ``reads_issued``. The
ready input selects the next output word combinationally.

- Worst path against the neighbours' clock (G9, flat): the neighbour launches
  at 5.1 ns and the budget adds 5.5 ns. The data path is 2.478 ns in 14 cells
  (``buf_8``, a ``buf_1`` hold cell, ``nor2b``, ``buf_8``, a chain of five
  inverters, ``a221oi_1``, ``nand4_1``), of which 0.119 ns is derate, and the
  setup time is 0.425 ns. ``res_data`` is clocked at 4.338 ns behind
  ``u_output_gate``, so skew and uncertainty take 1.06 ns (11.8% of the
  period). Slack is -0.483 ns.
- Against the mean edge the launch is at 4.680 ns (top) and the skew costs
  0.42 ns: -0.133 ns in the top, -0.147 ns flat. Flat, four ``res_data``
  outputs also miss by up to 0.077 ns.
- Needs: retiming in the RTL for a robust fix. A two-entry skid buffer in
  ``top_results`` lets the output register load from registered state, which
  takes the fan-out logic, about 2 ns, off the port path and keeps the
  ready/valid protocol. In the flow, bringing ``u_output_gate``'s registers to
  the mean arrival gains 0.42 ns and closes the mean edge, and sizing the
  ``a221oi_1``/``nand4_1`` pair and the inverter chain might gain 0.3 ns more.
  That is about what the neighbours' clock needs, with no margin.

.. code-block:: text

   5.5000   10.6000 v input external delay
   0.0113   10.6113 v res_ready (in)
   0.4191   13.0959 v _17515_/Y (sg13g2_nand4_1)
   0.0011   13.3379 ^ u_results.res_data[5]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
  -0.4250   12.6129   library setup time
            -0.4833   slack (VIOLATED)

Partition view minimum period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views state a minimum period of 9.141 ns at ``clk``,
written with the views from the routed partition. The top's timing checks it
at each instance (S9 and G9, -0.141 ns at four pins).

- Needs: nothing of its own. It clears when the partition closes at 9.0 ns and
  its views are written again.

The rest
~~~~~~~~

Two groups of the top fail, both register to register.

- ``u_metrics``, first and second moments: from ``first_sum[0]`` to
  ``second_sum[55]`` and ``first_sum[47]``, -0.175 ns in the top (G9 and S9,
  7 endpoints) and -0.305 ns flat (16). These are the five-operand add of
  ``STATE_SECOND_MOMENT`` and the 48-bit subtract of ``STATE_FIRST_MOMENT``.
  Worst path (G9, top): launch 4.716 ns, capture 4.238 ns, reconvergence
  +0.406 ns, so skew and uncertainty take 0.37 ns. Cells 8.434 ns in 48
  (``sdfrbpq_1``, ``nor2``, ``nand2b``, ``o21ai``, ``a22oi``, ``a21oi``, a
  carry chain, then ``nand3b``, ``xnor2``, ``o21ai``), wire 0.036 ns, derate
  0.403 ns.
- Needs retiming in the RTL: each moment over two states, which roughly halves
  the adder depth, several ns by that estimate. The metrics sequence takes
  about 100 cycles (divides of 22, 15 and 29 steps, a root of 14) while the
  partitions still have about 1,290 cycles of inverse, cancel and turn-around
  ahead of them, so two more states do not reach the per-cell schedule.
- ``u_combiner``, noise floor and threshold: ``sum_power`` to ``floor_sum``
  (39-bit accumulate) and ``partial_low`` to ``threshold`` (41-bit add). They
  fail only with the router's SPEFs (-0.142 ns flat and in G9F) and pass with
  sign-off's extraction (+0.009 ns in G9 and S9). Worst path (G9, flat):
  launch 4.807 ns, capture 4.327 ns, reconvergence +0.423 ns, so skew and
  uncertainty take 0.36 ns. Cells 8.434 ns in 45, wire 0.004 ns, derate
  0.402 ns, setup 0.348 ns.
- Needs sizing in the flow, 0.15 to 0.3 ns. A split threshold add in the RTL
  would need a third idle cycle after the floor taps, one cycle a cell.

The next paths after these are ``u_tap_stream``'s tap power square
(``square_i`` to ``tap_power[31]``, +0.233 ns in the partition) and the
read-after-write words above.

Schedule and power
------------------

The cycle counts do not change with the period. A cell still takes 2,688
cycles of the partitions' schedule, 24.2 us at 9.0 ns against 26.9 us, and the
mask loop still takes 6 cycles.

- None of the fixes above adds a cycle to the per-cell schedule or to the mask
  loop. The twiddle index is registered beside the existing control pipeline,
  the metrics states run in the shadow of the partitions, and the skid buffer
  adds latency to the result port only.
- A fix of the twiddle path that deepens the butterfly pipeline from 7 to 8
  stages would threaten the schedule. Each of the 16 turn-arounds would wait
  one cycle more, 2,704 cycles a cell against the limit of 2,700.
- A split threshold add in the combiner would cost one idle cycle a cell,
  2,689 cycles, and use one of the 12 cycles left for the top.

We estimate power at 9.0 ns from 1.2's sign-off figures on the locked workload
at 10 ns (Release 1.2 runs, section Power by group and unit). Leakage stays and
the rest scales with the clock frequency, by 10/9. The ``ring_clk`` units keep
their power.

.. list-table:: Power on the workload case (mW)
   :header-rows: 1

   * - Level
     - 1.2 at 10 ns
     - Leakage and ``ring_clk``
     - Estimate at 9.0 ns
     - Goal
   * - Partition
     - 14.357
     - 0.049
     - 15.95
     - 17.0
   * - Block
     - 61.687
     - 0.305 and 0.234
     - 68.48
     - 80.0

The energy per processed cell stays at 422 and 1,814 nJ. The fixes add a few
registers in each partition and about 70 in the top for the skid buffer,
mostly behind clock gates. At 3.3 to 5 uW a clocked flop that is at most
0.04 mW a partition and 0.35 mW for the block, so neither goal is threatened.
Cells added by sizing and repair come on top and were not estimated.

Not run
-------

- No fix was tried. Gains are estimates from the reports and the RTL.
- No new layout, power run or simulation. The power figures at 9.0 ns are
  scaled, not measured.
- Sign-off ran its timing group alone (``--only timing``) on each level at
  9.0 ns. Its other checks were not run, and it does not time the block flat.
- The flat sessions read the router's SPEFs, as ``make check-flat`` does, so
  the flat figures are about 0.12 to 0.15 ns more pessimistic than sign-off's
  extraction would make them. The top's ``u_combiner`` paths fail flat for
  that reason alone.
- The router's timer credits clock reconvergence on output ports with a
  reference register and sign-off does not, so G9 shows ``scan_out[0]`` of the
  partition as passing. The S9 figure is the one that counts.
- The views' minimum period of 9.141 ns was not traced to a path.
