Otemanu-MCA specification
=========================

Otemanu-MCA measures up to ``NUM_CELLS`` listed LTE cells on one 20 MHz
carrier from four receive antennas. It captures one reference symbol per
antenna, estimates each cell's channel from its 200 port-0 pilots, transforms
the estimate to a 256-tap delay profile, keeps the taps that stand above the
noise floor, and reports RSRP, SINR, mean delay and RMS delay spread. Cells are
processed strongest first, and each cell's masked, re-modulated estimate is
subtracted from the residual grid before the next cell is read. The block runs
at 100 MHz in IHP SG13G2.

What is seen at the ports and registers is in the interface notes
(interface notes). This document gives the structure, the schedule, the
clocks and resets, the floorplan and the budgets, with the sizes derived.

Levels and units
----------------

We build two levels. The antenna partition ``mca_antenna`` is hardened once and
placed four times (``u_ant0`` to ``u_ant3``). The top ``mca_top`` holds
everything that combines the antennas.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Function
   * - ``ant_capture``
     - stream intake, subcarrier counter, word address and half by group,
       symbol length check
   * - ``ant_symbol_buffer``
     - two 1024x64 single-port SRAMs, one capturing while the other is
       processed; the processing buffer holds the residual grid
   * - ``ant_gold``
     - pilot sequence, x2 advanced 1,620 steps by a fixed GF(2) matrix, x1 a
       constant state, four sequence bits a cycle
   * - ``ant_pilot_ls``
     - least-squares estimate by sign changes and swaps
   * - ``ant_fft``
     - one radix-2 butterfly, twiddle table, address generator, banks A and B
       (two-port 256x32 SRAMs)
   * - ``ant_tap_stream``
     - tap order, tap power, mask intake and the 128-bit keep register
   * - ``ant_cancel``
     - re-modulation and read-modify-write of the residual grid
   * - ``ant_ctrl``
     - command decode and phase sequencer

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_ring_node``
     - frame decode and forward, shadow registers, status read-back
       (``ring_clk``)
   * - ``top_cdc``
     - configuration into the main domain and status back, by four-phase
       hand-overs
   * - ``top_sequencer``
     - symbol loop, capture arming, tag agreement, cell order, commands,
       result credit
   * - ``top_combiner``
     - four-antenna tap power sum, noise floor, threshold, mask return
   * - ``top_metrics``
     - per-cell sums, per-slot windows, shared divider and square root
   * - ``top_profile``
     - head-tap profiles in two banks, each a 1024x32 SRAM with a 512x32
       above 16 cells, and their read-out
   * - ``top_rank``
     - order of slots by last RSRP
   * - ``top_results``
     - record formatter, FIFO, result port with a skid register

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers
(``mca_sram_sp1024x64``, ``mca_sram_tp256x32``, ``mca_sram_sp1024x32``,
``mca_sram_sp512x32``, ``mca_clock_gate``, ``mca_sync``, ``mca_reset_sync``).
The SRAM wrappers tie the BIST inputs off and tie ``A_DLY`` and ``B_DLY`` to 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Size (um)
     - Use
   * - partition
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
     - 784.48 x 336.46
     - symbol buffers, 600 of 1,024 words used, bit mask writes one pilot of a
       pair
   * - partition
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - transform banks A and B, 16-bit I and Q
   * - top
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 2
     - 416.64 x 336.46
     - profile banks

At the slow corner a read takes about 7.3 ns on the 1024-word macros and 5.3 ns
on the 256x32. Every read data bus goes straight into a register at the
macro's pins, so a read path holds no logic. The profile holds
``NUM_CELLS`` x 128 words over the two banks. Above 16 cells each bank adds a
RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um) for up to 1,536 words,
and the top column grows by about 400 um. The 2048x64 macro is no option: it is
626.7 um tall and reads in 9.05 ns at the slow corner.

Per-cell schedule
-----------------

All four partitions run one fixed schedule in lockstep. The top broadcasts one
command per cell, every partition registers it on the same edge, and no phase
can stall.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - Load
     - 100 pilot words read, LS estimate, two points written per cycle into
       bank A; bins 200 to 255 read as zero
     - 108
   * - Forward
     - 8 radix-2 stages of 128 butterflies, ping-pong between banks A and B
     - 1,024
   * - Taps
     - 64 floor taps, two idle cycles, 128 head taps, one a cycle to the top;
       no bank writes
     - 194 + 10
   * - Inverse
     - 8 stages back to frequency
     - 1,024
   * - Cancel
     - 100 residual words read, two estimates re-modulated and subtracted,
       word written back
     - 200
   * - Turn-around
     - 16 turns at up to 8 cycles
     - 128
   * - Total
     -
     - 2,688

With ``NUM_CELLS`` at 12 (section Size) a full list takes 32,256 cycles,
323 us per captured symbol; 16 cells would take 43,008. The throughput
figure is cycles per cell averaged over a symbol in steady state, from the
symbol's first cell command to its last result word accepted, divided by the
cells processed; waiting for a capture is not counted. Its limit is 2,700,
which leaves 12 cycles a cell for the top's command and result overhead.

Between transform stages the next stage reads entries that the last one wrote.
We drain the butterfly pipeline at each turn (at most 8 cycles) rather than
forward results, and an assertion in ``ant_fft`` checks that no bank is read
while writes of the previous stage are still in flight.

The Taps phase writes nothing into the banks. The partition keeps the returned
mask in a 128-bit register, and the first inverse stage applies it as it reads.
Two ports a bank allow four accesses a cycle; the Taps phase needs one read a
cycle, so the review's over-subscription of bank A cannot arise.

Signal targets
--------------

We hold two targets for the cancellation of a strong cell. The contract meets
neither of them. The model keeps a check of each that is expected to fail, so
that a change which meets a target shows up at once.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Contract
   * - Cancellation depth of a noise-free cell at a pilot magnitude of
       6,000, flat and two-path channels (section Cancellation)
     - at most -40 dB
     - -26.0 dB flat and -27.2 dB two-path, not met
   * - Weak-cell bound: ``sinr_q8`` of the weak cell in the review symbol of
       the bench case ``sinr`` (section Bench cases)
     - at least 576 (3.5 dB)
     - 234 (-0.4 dB), not met

The variants that we tried against these targets, and why none of them was
built, are in section Cancellation.

.. include:: arithmetic.rst

Combine-and-mask loop
---------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - 0
     - partition
     - ``tap_power`` output register launches head tap n
   * - 1
     - top
     - input register, one cycle of wire from the farthest partition
   * - 2
     - top
     - two partial sums
   * - 3
     - top
     - four-antenna sum
   * - 4
     - top
     - compare with the threshold
   * - 5
     - top
     - ``mask_keep`` output register
   * - 6
     - partition
     - mask input register

The mask of tap n is in every partition at edge 6, inside the requirement of 7
cycles. The floor taps are streamed first and two idle cycles follow them, so
the threshold is registered before head tap 0 reaches the compare. Taps 160 to
223 lie at least 32 taps from the head window on both sides, which keeps most
of a strong cell's leakage out of the floor. The signal-processing notes below
give the SINR ceiling that the remaining leakage sets.

Partition outputs left open
---------------------------

The partition is one netlist placed four times, so every instance has every
port, and the top reads only what it needs:

- ``tap_valid`` and ``tap_floor`` of ``u_ant1`` to ``u_ant3``. All four
  partitions run the same per-cell schedule from the same commands on the same
  edges, so the combiner takes the tap timing and the floor flag of ``u_ant0``
  alone and the other three copies are not read.
- ``tap_power[31]`` of every instance. A tap power is at most 25,612^2 =
  6.56e8, below 2^29.3 (Arithmetic, Ranges), so bits 30 and
  31 are never set. The contract carries 31 bits, and the combiner reads bits
  0 to 30.

The flat timing report lists these ports as open at the top (no path); the
partition's own sign-off still times them against their budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Edge
     - ``func``
     - ``scan_shift``
   * - ``clk``
     - ``clk``
     - south
     - 9.0 ns from release 1.3 on (the same GDS serves 10.0 ns), 10 ns before
     - 40 ns
   * - ``ring_clk``
     - ``ring_clk``
     - north
     - 40 ns, asynchronous to ``clk``
     - 40 ns

Scan is full scan with mux-D flops (``sg13g2_sdfrbpq_1``). Chains stay inside
one clock domain: two in each partition, two on ``clk`` and one on ``ring_clk``
in the top, eleven at the block's pins. No chain ends on a synchronizer's first
stage. Clock gates use ``sg13g2_slgcp_1``, and ``scan_en`` opens them in shift.
``test_mode`` bypasses the reset synchronizers so that the resets come from
their pins.

The ring domain crosses to the main domain only through ``top_cdc``: the
request and acknowledge levels pass through two-flop synchronizers, and the
transfer and status registers are held stable while their request is high, and
the status word also through a main reset of the minimum length, so the data
are sampled as qualified words.

A configuration hand-over that no reset meets takes eight ``ring_clk`` cycles,
because the main side's answer reaches the ring side's first synchronizer
stage within one ``ring_clk`` cycle of the request. The constraints bound each
crossing by one ``clk`` period only, which does not bound their sum, so the
margin comes from the layout. The own check of the hand-over margin watches
it on the final layout at both corners and at 9.0 and 10.0 ns, for the status
hand-over too (Own checks, section Hand-over margin). On the release 1.3.1
layout, which is the 1.3 layout, ``make check-handover-margin`` gave a worst
margin of 10.831 ns at 9.0 ns and 7.831 ns at 10.0 ns, both for the
configuration hand-over at the slow corner.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and released through
a reset synchronizer in their own domain. The partitions take the main reset
from the top's synchronizer output register, which asserts asynchronously with
``rst_n`` and releases on a clock edge, so only the release is timed, as a
one-cycle path. In ``test_mode`` a mux after that register passes the ``rst_n``
pin.

A reset of one domain alone leaves the other running, as the interface notes
state. The minimum low time of ``rst_n`` is 80 ns, two ``ring_clk`` cycles (9
``clk`` cycles at 9.0 ns, 8 at 10.0 ns). Assertion is asynchronous and clears
every main-domain register at once but the status word. The low time makes
sure that the synchronizer holds the reset for two edges after the pin rises,
that the ring side's acknowledge synchronizer sees the acknowledge fall before
the main side can raise it again, and that the ring side has taken or dropped
a status request that it had seen before the reset before the main side can
start a new status hand-over. The main side starts one at the earliest on the
fifth ``clk`` edge after the pin rises, and the ring side takes an old request
two ``ring_clk`` cycles after its first synchronizer stage caught it. Until
release 1.4 the minimum was 4 ``clk`` cycles, which the status word reset
review (Design review, findings S1 and S2) showed too short: the first word
after the reset could be lost, taken twice or sampled while it changed. With
80 ns the main side's deciding sample of the acknowledge comes at least 10 ns
after the ring side's take at the slow corner, where the reset's way to the
request synchronizer and the acknowledge's way back take about 7.5 ns. The
minimum low time of ``ring_rst_n`` is 4 ``ring_clk`` cycles for the same
reasons in the ring domain. The transfer register is left out of the ring reset, so a ring reset
cannot change data that the main domain is copying. In the same way the status
word (``status_events`` and ``status_symbols``) is left out of the main reset
from release 1.4 on, so a main reset cannot change data that the ring side may
still be sampling through its late view of the request. A status hand-over that
a main reset cuts ends with the old, whole word or with none, as the interface
notes (Resets) state. In release 1.3.1 the reset cleared that word, and the ring
side could take a mix of old and cleared bits.

Floorplan
---------

The die is about 2,160 by 5,100 um. The four partitions stand in one column
against the west edge, ``u_ant0`` at the north, so each antenna stream enters
its own partition. Channels between partitions are 30 um, under the limit of
50 um. The top's logic and SRAMs fill a column of about 460 um on the east
side, from north to south: ring node and hand-overs by the ring pins, profile
bank 0, the combiner, sequencer and metrics at mid-height on the west side of
the column with the result formatter beside them at the east pins, profile
bank 1, and the clock entry with the reset synchronizers by the south pins. The
clock trunk runs north up the column and branches west to each partition's
clock pin. A 30 um strip along the west edge holds the input and output buffers
of the stream ports.

The partition core is about 1,620 by 1,246 um (1.3:1). The north strip holds
symbol buffer 0 (west) and bank A (east), pins facing south; the south strip is
mirrored, with symbol buffer 1 and bank B, pins facing north. The logic band
between them is about 530 um tall, capture at its west end and the butterfly
between the two banks at its east end. Pins lie on the west and east edges of
the band only, because the SRAM strips block Metal1 to Metal4 beside them. All
four instances are placed R0.

.. list-table:: Partition area at the floorplan
   :header-rows: 1

   * - Item
     - Area (um2)
   * - two 1024x64 (784.48 x 336.46)
     - 527,892
   * - two 256x32 (702.83 x 136.97)
     - 192,533
   * - SRAMs
     - 720,425
   * - core, 1,620 x 1,246
     - 2,018,520
   * - standard cells at 52% utilization
     - 329,205

The strip width, 784.48 + 702.83 = 1,487 um, plus halos sets the core width.
The height, 2 x 336.46 um of SRAM and the 530 um band with its halos, sets
1,246 um.

The outlines were frozen with the RTL. The partition's core is 1,556.16 by
1,198.26 um (3,242 sites and 317 rows), its die 1,569.6 by 1,213.4 um (1.29:1,
1,904,500 um2), and the top's die 2,109.6 by 4,966.9 um. The floorplan takes
these sizes as given and reports the utilization that the netlist gives, which
the floorplan check holds to 52% within 2 points.

Power grid
----------

Partitions route signals on Metal1 to Metal5 and build their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. Metal5 straps cross the SRAMs' Metal4
supply pins. The top routes signals up to TopMetal1 and carries power on
TopMetal2, joined to the partitions' TopMetal1 pins by a macro grid. TopMetal2
straps wider than 5 um keep 5 um apart where they run side by side for over
50 um. The block's supply pins are the ends of its TopMetal2 straps on the west
and east edges, and the IR analysis is fed there.

The static IR drop limit of 3% is shared out between the levels, because their
drops add: 2.0% inside a partition and 1.0% in the top.

Spare cells and decap
---------------------

Both levels carry islands of spare cells, so that a fix after tape-out can be
made in the metal layers alone, and the free space of the rows holds decap
cells.

Every island holds the same mix:

.. list-table:: Spare island
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - ``sg13g2_nand2_1``
     - 4
     - general logic, and with the inverters any other gate
   * - ``sg13g2_nor2_1``
     - 3
     - general logic, active-low terms
   * - ``sg13g2_inv_1``
     - 3
     - polarity fixes, the commonest change
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - an and-or term or a gated enable in one cell, or a NOR2 or NAND2 with
       two inputs joined
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a hold path round a register
   * - ``sg13g2_xor2_1``
     - 1
     - compares and parity
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 2 each
     - a hold delay, and a driver for a longer wire
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register with scan and reset, like every flop of the design
   * - ``sg13g2_tielo``
     - 6
     - ties for the 48 inputs, at most 8 loads each

Every input is tied low, the flops' clock and reset included, so that a spare
flop holds 0 and no spare switches. Outputs are left open. The kit's Liberty
sets a fanout limit of 8, which holds for tie nets as for any other, so an
island needs six ties. Cells are named ``spare_<island>_<kind>_<n>`` and the
tie nets ``spare_<island>_low_<n>``.

The mix is weighted by what the metal-only change 1.1 used up. Release 1.0.1
had islands of 17 cells, and the change took 118 of the top's 306:

.. list-table:: Top spares used by the change 1.1
   :header-rows: 1

   * - Cell
     - 1.0.1 island
     - 1.0.1 top
     - Used by 1.1
     - Share used
     - 1.2 island
   * - ``sg13g2_nand2_1``
     - 2
     - 36
     - 26
     - 72%
     - 4
   * - ``sg13g2_nor2_1``
     - 1
     - 18
     - 11
     - 61%
     - 3
   * - ``sg13g2_inv_1``
     - 2
     - 36
     - 14
     - 39%
     - 3
   * - ``sg13g2_a21oi_1``
     - 1
     - 18
     - 11 (5 as NOR2)
     - 61%
     - 2
   * - ``sg13g2_o21ai_1``
     - 1
     - 18
     - 12 (1 as NAND2)
     - 67%
     - 2
   * - ``sg13g2_mux2_1``
     - 1
     - 18
     - 4
     - 22%
     - 1
   * - ``sg13g2_xor2_1``
     - 1
     - 18
     - 5
     - 28%
     - 1
   * - ``sg13g2_buf_1``
     - 1
     - 18
     - 14
     - 78%
     - 2
   * - ``sg13g2_buf_4``
     - 1
     - 18
     - 15
     - 83%
     - 2
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 36
     - 6
     - 17%
     - 2
   * - ``sg13g2_tielo``
     - 4
     - 72
     -
     -
     - 6

Every kind of which the change used 60% or more gets twice its count, and
NOR2 three times, because five of the change's 16 NOR2 had to borrow an
AOI21. Inverters get one more, since they were the next most used and the
cheapest. MUX2, XOR2 and the two flops stay as they were. Against the new top
pool the change 1.1 would use at most 63% of any kind (``buf_4``), against
83% before, and no AOI21 in place of a NOR2.

An island now holds 22 cells and 6 ties, so each level gets fewer islands to
stay within 1 to 2% of its cells. Thirteen islands in the top would give
1.9%, too close to the limit for a later change of the RTL.

.. list-table:: Spare cells per level
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells (flops)
     - With ties
     - Share of the synthesized logic cells
   * - ``mca_antenna``
     - 9
     - 198 (18)
     - 252
     - 1.8% of 14,015
   * - ``mca_top``
     - 12
     - 264 (24)
     - 336
     - 1.7% of 19,290

The place stage lays the islands after the scan chains are stitched, so that
no chain takes a spare flop, and before legalization, which spreads each
island round its site. The core is cut into 50 um bins. A logic bin is one
that placed cells fill to 30% or more and that keeps clear of every macro by
its halo (12 um in the partition, 10 um in the top). In the top, the
partitions' column with the trunk gap east of it is left out, and so is a
40 um strip along the south edge from the logic column's west side to 30 um
past the clock pin, where the trunk's first run and the padding chains stand.
The first island takes the densest logic bin and every further island the
logic bin farthest from those taken, which spreads the islands evenly over the
partition's logic band and the top's column. In the top the 12 islands lie
between 1,720 and 4,850 um from the south edge, four of them by the east
edge and the result pins.

Combinational spares and ties are ``dont_touch``. The spare flops are not,
because the clock tree builder stops on such a flop, and their clock pins are
tied, so no tree reaches them. The clock tree, route and ECO stages of both
levels stop if the spare cells change in count or kind. The place stage's
setup check leaves out the spare flops' tied clock pins, which the timer lists
as unclocked. Any other unclocked pin still fails it. The floorplan check fails
if a spare flop is on a scan chain. Sign-off's structure, equivalence, rtl,
clock and timing checks pass with the spares and need no entry. The flat
timing check finds the free spares in the linked design and leaves their open
outputs out of its count of drivers without parasitics, 1,056 in each session
(198 in each partition and 264 in the top).

The closing ECO of each level puts ``sg13g2_decap_8`` and ``sg13g2_decap_4``
into every gap of the rows that takes one, after its last repair and
legalization and before its last detailed route, so that the router sees them.
The plain fill closes the gaps of one to three sites after routing. In the top
only the final route gets decaps, and the padding rounds route without them.

.. list-table:: Decap per level
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance
   * - ``mca_antenna``
     - 53,261
     - 2,251
     - 1.930 nF
   * - ``mca_top``, own rows
     - 124,586
     - 5,380
     - 4.515 nF
   * - block, top and four partitions
     -
     -
     - 12.23 nF

Each cell's capacitance comes from the kit's netlist and typical models. An
ngspice AC run at 1 MHz, with the cell biased at 1.2 V and 25 C, gives
35.47 fF for ``sg13g2_decap_8`` and 17.92 fF for ``sg13g2_decap_4``
(``make decap-capacitance``, which also totals each level's counts from its
``final_cells.rpt``). The counts come from the release 1.2 build
(runs/release_1_2.rst); release 1.0.1 had 1.915 nF in the partition and
4.508 nF in the top. No dynamic IR
analysis is run, so what the decaps do for supply noise is not measured.

Power
-----

Release 1.2 sets the block's power on the workload case (2 symbols of 12 cells,
70,567 clk cycles) at the power corner of sign-off (typical, 1.20 V, 25 C): at
most 17.0 mW for the partition by its own run, and at most 80.0 mW for the
block, with each partition counted by its own run. Release 1.1 drew 20.1 mW
and 94.3 mW. Both targets stand as goals in the project's sign-off
configurations, which also record the energy per processed cell
(``workload_energy_nj`` over the 24 cells of the run).

The baseline (runs/power_baseline.rst) showed where 1.1 spent it. A flop of the
kit costs about 3.3 to 5 uW from its clock pin alone whether its data changes
or not, and almost every flop was clocked in every cycle: 1,867 of the
partition's 1,995 flops drew 8.3 mW, though 1,382 of them hold in an average
cycle. The leaf buffers of the partition's tree were filled to four flops
(3.19 mW), and the transform banks drew 6.02 mW for accesses that the schedule
needs, some of whose data no consumer reads. The top's own cells drew 13.8 mW,
of which 7.8 mW were flops and 4.9 mW its clock tree.

``make power-breakdown`` splits a sign-off run's power by unit, SRAM port and
clock tree (Own checks), and ``make register-loads`` counts how often each
register changes on the workload and how often each gate is enabled.

Budget
~~~~~~

Each unit's share covers its flops, macros, clock gates and the logic cells
that the breakdown gives it, leakage included. The shares add up to the
targets.

.. list-table:: Partition, 17.0 mW
   :header-rows: 1

   * - Unit
     - Budget (mW)
   * - ``u_fft`` (banks 6.0)
     - 11.9
   * - ``u_symbol_buffer``
     - 0.8
   * - ``u_cancel``
     - 0.5
   * - ``u_tap_stream``
     - 0.4
   * - ``u_capture``
     - 0.4
   * - ``u_gold``
     - 0.2
   * - ``u_ctrl`` and ``u_pilot_ls``
     - 0.2
   * - clock tree
     - 2.5
   * - ports, spares and fill
     - 0.1

.. list-table:: Block, 80.0 mW
   :header-rows: 1

   * - Unit
     - Budget (mW)
   * - four partitions
     - 68.0
   * - ``u_metrics``
     - 3.0
   * - ``u_combiner``
     - 1.5
   * - ``u_profile`` (SRAMs 0.5)
     - 1.2
   * - ``u_rank``, ``u_results``, ``u_sequencer``
     - 1.7
   * - ``u_ring_node``, ``u_cdc`` and the reset synchronizers
     - 0.4
   * - top's clock tree
     - 3.5
   * - spares and fill
     - 0.7

Partition clock gates
~~~~~~~~~~~~~~~~~~~~~

Every gate is an ``mca_clock_gate`` whose ``scan_en`` is the partition's, so
every gate is open in scan shift. A gated register keeps its asynchronous reset
on ``rst_n``. Each enable is on in every cycle in which its group must load, and
is a flop or shallow logic of flops. Where the enable is wider than the load
condition, the load condition stays in the RTL as a mux. The duty is the share
of the sign-off workload in which the enable is on.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Duty
   * - ``u_fft.u_control_gate``
     - ``running``, ``inverse_mode``, ``stage``, ``butterfly``, ``gap``,
       ``done``, ``pipe_valid``, ``pipe_inverse``, ``pipe_stage``,
       ``pipe_butterfly``, ``twiddle_sine``, ``twiddle_cosine_complement``,
       ``twiddle_cosine_negative``
     - 131
     - ``start | running | done | (|pipe_valid)``
     - 0.74
   * - ``u_fft.u_stage1_gate``
     - ``operand_i``, ``operand_q``, ``direct_word``, ``twiddle_c``,
       ``twiddle_s_real``, ``twiddle_s_imaginary``
     - 114
     - ``pipe_valid[3]``
     - 0.70
   * - ``u_fft.u_stage2_gate``
     - ``partial_ic``, ``partial_qs``, ``partial_is``, ``partial_qc``,
       ``direct_word2``
     - 236
     - ``pipe_valid[4]``
     - 0.70
   * - ``u_fft.u_stage3_gate``
     - ``product_ic``, ``product_qs``, ``product_is``, ``product_qc``,
       ``direct_word3``
     - 164
     - ``pipe_valid[5]``
     - 0.70
   * - ``u_fft.u_stage4_gate``
     - ``rotated_i``, ``rotated_q``, ``direct_word4``
     - 68
     - ``pipe_valid[6]``
     - 0.70
   * - ``u_fft.u_bank_a_read_gate0``
     - ``bank_a_read0``
     - 32
     - ``bank_a_read_pending0`` (port 0 read in the previous cycle)
     - 0.41
   * - ``u_fft.u_bank_a_read_gate1``
     - ``bank_a_read1``
     - 32
     - ``bank_a_read_pending1``
     - 0.32
   * - ``u_fft.u_bank_b_read_gate``
     - ``bank_b_read0``, ``bank_b_read1``
     - 64
     - ``bank_b_read_pending``
     - 0.35
   * - ``u_fft.u_bank_a_write_gate``
     - ``bank_a_write_data0``, ``bank_a_write_data1``
     - 64
     - ``fft_write_a | load_write``
     - 0.38
   * - ``u_fft.u_bank_b_write_gate``
     - ``bank_b_write_data0``, ``bank_b_write_data1``
     - 64
     - ``fft_write_b``
     - 0.35
   * - ``u_symbol_buffer.g_buffer[i].u_address_gate``
     - ``address[i]``, ``half_enable[i]``
     - 12 each
     - ``capturing ? capture_write : process_enable``
     - 0.07
   * - ``u_symbol_buffer.g_buffer[i].u_write_gate``
     - ``write_data[i]``
     - 64 each
     - ``capturing ? capture_write : process_write``
     - 0.03
   * - ``u_symbol_buffer.g_buffer[i].u_read_gate``
     - ``read_register[i]``
     - 64 each
     - ``read_pending`` (read of this buffer in the previous cycle)
     - 0.03
   * - ``u_cancel.u_control_gate``
     - ``running``, ``position``, ``pipe_valid``, ``write_word``, ``done``
     - 22
     - ``start | running | (|pipe_valid) | done``
     - 0.07
   * - ``u_cancel.u_remodulate_gate``
     - ``received``, ``product0``, ``product1``
     - 132
     - ``pipe_valid[3]``
     - 0.03
   * - ``u_cancel.u_subtract_gate``
     - ``grid_write_data``
     - 64
     - ``pipe_valid[4]``
     - 0.03
   * - ``u_tap_stream.u_control_gate``
     - ``running``, ``position``, ``done``, ``pipe_valid``, ``pipe_floor``,
       ``square_valid``, ``square_floor``, ``tap_valid``, ``tap_floor``
     - 20
     - ``start | running | (|pipe_valid) | square_valid | tap_valid | done``
     - 0.07
   * - ``u_tap_stream.u_square_gate``
     - ``square_i``, ``square_q``
     - 64
     - ``pipe_valid[3]``
     - 0.07
   * - ``u_tap_stream.u_output_gate``
     - ``tap_power``
     - 32
     - ``square_valid``
     - 0.07
   * - ``u_tap_stream.u_keep_gate``
     - ``keep``
     - 128
     - ``mask_valid_in``
     - 0.04
   * - ``u_pilot_ls.u_control_gate``
     - every register of the unit
     - 19
     - ``start | running | (|pipe_valid) | done``
     - 0.04
   * - ``u_capture.u_input_gate``
     - ``word_iq``, ``word_tag``
     - 40
     - ``ant_valid`` (port)
     - 0.07
   * - ``u_capture.u_word_gate``
     - ``seen_word``, ``previous_tag``, ``symbol_count``, ``captured_tag``,
       ``group``, ``group_base``, ``pilot``
     - 49
     - ``word_valid``
     - 0.07
   * - ``u_gold.u_sequence_gate``
     - ``x1``, ``x2``
     - 62
     - ``load_pending | restart | step``
     - 0.07
   * - ``u_gold.u_initial_gate``
     - ``initial_value``
     - 31
     - ``start``
     - below 0.001
   * - ``u_ctrl.u_command_gate``
     - ``command_op``, ``command_cell_id``, ``cell_id``, ``group_base``,
       ``processing_tag``
     - 38
     - ``cmd_valid | command_valid`` (``cmd_valid`` from the port)
     - below 0.001

Of the 2,031 flops, 1,950 sit behind these 29 gates. The 81 that are clocked in
every cycle are the bank and buffer enables, the bank addresses, the read
pending flags, the capture state and status, the command valid flag and phase,
the mask inputs and the Gold symbol factor.

The bank and buffer read registers load only in the cycle after a read of their
port. The macros change their outputs only on a read, so these registers hold
the same value as when they were clocked in every cycle. Gated control groups
(the transform's control pipeline, the taps' floor bits) can keep an old stage,
butterfly or floor bit in a slot whose valid bit is low. Nothing reads such a
slot without its valid bit.

The butterfly's twiddle is read from the quarter-wave table one cycle ahead.
The table register loads with the control pipeline from the butterfly in
``pipe_*[2]``, so it holds the twiddle of the butterfly in ``pipe_*[3]`` in
every cycle, and stage 1 only applies the signs. It keeps the sine, the cosine's
sign and 32,767 minus the cosine's magnitude, because the kit has no flop with a
set pin and the reset state selects twiddle 0, whose cosine is 32,767. The
index fold, the table and the negation never share a cycle, and ``DEPTH`` stays
7.

Skipped bank accesses
~~~~~~~~~~~~~~~~~~~~~

All skipped accesses are on bank A.

.. list-table::
   :header-rows: 1

   * - Access
     - Per cell
     - Why the data is not needed
   * - Forward stage 0, port 1 reads of bins 200 to 255
     - 56 reads
     - The butterfly forces these bins to zero.
   * - Inverse stage 0, port 1 reads of taps 128 + r, r below 96
     - 96 reads
     - The butterfly forces them to zero whatever the keep register holds.
   * - Inverse stage 0, reads of taps whose keep bit is clear, from butterfly 4
     - one per cleared tap
     - The butterfly forces them to zero. The keep register takes its last bit
       two cycles into the inverse, so the first four butterflies always read.
   * - Forward stage 7, port 1 writes of taps 128 to 159
     - 32 writes
     - The tap stream reads taps 160 to 223 and 0 to 127, and the inverse reads
       taps 0 to 127 and 224 to 255.
   * - Inverse stage 7, port 1 writes of bins 200 to 255
     - 56 writes
     - The cancel phase reads bins 0 to 199, and the next forward zeroes bins
       200 to 255 and reads none of them.

Assertions in ``ant_fft`` check that the keep register is unchanged between
the issue of a skipped read and the butterfly that zeroes it, that every
skipped read is zeroed, and that every bank A read finds a word written since
reset and not skipped since. The sign-off workload saw the bank A port enable
probabilities fall from 0.83 and 0.76 to 0.79 and 0.67.

Operand isolation
~~~~~~~~~~~~~~~~~

Bank A's read registers feed the butterfly, the tap squares and the cancel
re-modulation, and the symbol buffer's read data feeds both the pilot LS
estimate and the cancel phase. Each consumer takes the data through an AND
with its own valid bit (``pipe_valid[3]`` of the transform, the taps and the
cancel phase, ``write`` of the pilot LS), so that its logic stays still while
another phase reads.

Top clock gates
~~~~~~~~~~~~~~~

Every gate is an ``mca_clock_gate`` with its unit's ``scan_en``, so that it is
open in scan shift. A gated register keeps its asynchronous reset and its own
load condition, so a gate that opens in more cycles than needed only costs
power. The enable must be true in every cycle in which the group loads. Each
enable comes from registers or from a few gates of state decode, because the
gate sits upstream in the tree and its enable has less time than a register's
data input. ``res_ready`` arrives 5.5 ns into the cycle and is kept out of
every enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
   * - ``u_metrics.u_context_gate``
     - ``slot``, ``place``, ``identity``, ``tag``, ``profile``, ``bank``
     - 28
     - ``cell_start``
   * - ``u_metrics.u_excess_gate``
     - ``excess``, ``cell_floor``
     - 66
     - ``head_valid || excess_valid``
   * - ``u_metrics.u_sum_gate``
     - ``power_sum``, ``first_sum``, ``second_sum``, ``first_borrow``,
       ``kept``, ``steps``
     - 162
     - ``cell_start || take_step`` or state ``MOMENT_PARTIAL`` or
       ``MOMENT_FINAL``
   * - ``u_metrics.u_work_gate``
     - ``work_power``, ``work_first``, ``work_second``, ``work_floor``,
       ``work_count``
     - 193
     - state ``WINDOW_READ`` or ``WINDOW_ADD``
   * - ``u_metrics.u_divide_gate``
     - ``divide_remainder``, ``divide_divisor``, ``divide_bits``,
       ``divide_quotient``, ``divide_count``, ``divide_running``
     - 154
     - state ``WINDOW_ADD`` or ``divide_running``
   * - ``u_metrics.u_figure_gate``
     - ``sinr``, ``mean``, ``spread``, ``spread_square``, ``square``,
       ``square_count``, ``root_remainder``, ``root``, ``root_radicand``,
       ``root_count``, ``shifts_seen``
     - 193
     - ``divide_done`` or state ``SQUARE``, ``ROOT_LOAD``, ``ROOT`` or
       ``RECORD``
   * - ``u_combiner.u_input_gate``
     - ``input_power[0]`` to ``input_power[3]``
     - 124
     - ``|tap_valid``
   * - ``u_combiner.u_pair_gate``
     - ``pair_sum_low``, ``pair_sum_high``
     - 64
     - ``input_valid[0]``
   * - ``u_combiner.u_sum_gate``
     - ``sum_power``
     - 33
     - ``pair_valid``
   * - ``u_combiner.u_tap_gate``
     - ``floor_sum``, ``head_power``, ``head_index``, ``head_count``
     - 86
     - ``sum_valid``
   * - ``u_combiner.u_threshold_gate``
     - ``floor_value``, ``partial_low``, ``partial_high``, ``threshold``
     - 140
     - ``floor_done || partial_ready``
   * - ``u_rank.u_sort_gate``
     - ``scan``, ``pass``, ``placed``, ``found``, ``best_slot``,
       ``best_rsrp``, ``compare_valid``, ``compare_slot``, ``compare_rsrp``,
       ``place_valid``, ``place_slot``, ``order``
     - 165
     - ``running || (dirty && allow)``
   * - ``u_results.u_word_gate``
     - ``word_index``, ``pair_index``, ``reads_issued``, ``half_high``,
       ``pair_ready``
     - 17
     - ``entry_count != 0``
   * - ``u_results.u_half_gate``
     - ``low_half``, ``pair_high``
     - 64
     - ``read_valid``
   * - ``u_results.u_skid_gate``
     - ``skid_data``, ``skid_last``
     - 65
     - ``take_word && res_valid``
   * - ``u_results.u_output_gate``
     - ``res_data``
     - 64
     - ``skid_valid || next_ready``
   * - ``u_profile.g_bank[b].u_access_gate``
     - ``macro_address``, ``macro_data`` of bank b
     - 42 each, 43 above 16 cells
     - ``write_here || read_here`` of bank b
   * - ``u_profile.g_bank[b].u_data_gate``
     - ``main_data`` (and ``extension_data`` above 16 cells) of bank b
     - 32 each, 64 above 16 cells
     - ``read_pending[1] && read_select[1] == b``
   * - ``u_sequencer.u_symbol_gate``
     - ``symbol_tag``, ``symbols_count``
     - 16
     - ``issue_swap || symbol_end``
   * - ``u_sequencer.u_command_gate``
     - ``cmd_valid``, ``cmd_op``, ``cmd_cell_id``
     - 48
     - ``issue_arm || issue_swap || issue_cell || cmd_valid[0]``

The flop counts are those of the synthesized netlist, 1,829 in all with the
skid register of release 1.3. Together with the gates that release 1.1 already
had (the slot windows, the RSRP registers, the record queue, the applied
configuration and the crossing's registers), 5,370 of the top's 5,717 flops
drew less than 1 uW each on the workload in release 1.2. The registers left
on ``clk`` are the valids and states that decide the enables, the partition
status inputs and command strobes, the mask return, the ring domain and the
crossing's synchronizers.

Some enables rest on a fact of the protocol rather than on the register's own
load condition:

- The excess loads once more after the last head tap, so that it is zero in
  the extra step, which adds it without a valid. This needs ``head_keep`` only
  with ``head_valid``.
- The sort registers hold while no sort runs, which is exact because
  ``compare_valid`` and ``place_valid`` are only set while ``running``.
- The word sequence of the results runs only while a record is queued, because
  every profile read returns before its record leaves the queue.
- The command registers load on a command and on the cycle after it, in which
  ``cmd_op`` returns to zero. ``cmd_op`` is non-zero only with ``cmd_valid``.
- The profile macros change their output only after a read (the wrapper drives
  the read enable as the inverse of the write enable), so the read data
  register loads only in the cycle a read returns.

Each of these is asserted in the RTL:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Unit
   * - ``keep_only_with_valid``, ``excess_zero_between_taps``
     - ``top_metrics``
   * - ``sort_valids_only_while_running``
     - ``top_rank``
   * - ``reads_within_entry``
     - ``top_results``
   * - ``operation_only_with_valid``
     - ``top_sequencer``

Top datapath operands
~~~~~~~~~~~~~~~~~~~~~

Before this change the combiner's input, pair-sum and sum registers loaded the
partitions' tap power in every cycle, and the adders, the threshold compare
and the excess subtraction in the metrics unit followed them. The input gate
opens only on a valid tap, and each later stage opens on the valid of the
stage before it, so these operands hold between taps. Their values between
taps are never read, because the metrics unit and the profile read
``head_power`` and ``head_index`` only with ``head_valid``.

Profile SRAM accesses
~~~~~~~~~~~~~~~~~~~~~

Each profile macro was enabled in about 4.4% of the workload's cycles: 128
writes for every cell of its bank and 128 reads when the record leaves. All of
these are needed while the profile is on, as it is in every cell of the
workload. A cell whose record carries no profile was still written, although
its taps are never read back and the next cell of the bank writes them again.
The write now also needs the cell's profile bit, taken at ``cell_start`` into
``write_profile``. This changes nothing on the workload and saves the 128
writes of every cell without a profile.

Gates and SRAMs in the partition tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate cell is slower than a tree buffer, and the tree builder put a
tree of its own below each gate. The gated branches came out the longest, and
the tree builder brought every other branch up to them: 1.22 to 1.32 ns at the
slow corner at CTS, against 0.89 to 0.94 ns in 1.1, which put the partitions'
sinks past the insertion window's end. The tree stage therefore copies each
gate before the tree is built, one copy for every group of seven registers
that lie together (the box of a gate's registers is cut across its longer side,
in whole groups of seven), so that each copy drives its registers as a leaf
buffer does. The 29 gates of the RTL become 290 cells, and the tree is 0.885
to 0.982 ns at CTS again. Every copy has the RTL gate's inputs, so the gated
clock is the same function.

The SRAMs are clocked free in the RTL. The tree stage takes their clock pins off
the clock while the tree is built and then joins them to leaves of the ungated
clock only: a pin on a gated leaf would stop the SRAM while that gate is shut,
which a first layout of the gated RTL did, and failed the workload on the
netlist. With the gates copied to the leaves few ungated leaves are left, and
the nearest one can lie 250 um from an SRAM. Each SRAM is therefore timed both
on the nearest ungated leaf and on a leaf buffer of its own beside its pins,
driven from the ungated net one level up, and keeps the earlier.
``make check-macro-clocks`` traces every SRAM clock pin of both routed netlists
back to the clock port through buffers and inverters alone.

Changes the ports do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following faults leave every port cycle-exact and cost only power, so the
testbench passes with them. The assertions named catch some of them in RTL
simulation, but the mutant check works on a netlist without assertions.

- Any gate enable made wider, up to always on.
- A read pending flag held high, so that a read register loads in every cycle.
- A skipped bank access made after all (``skip_read0``, ``skip_read1`` or
  ``skip_write1`` held low, ``KEEP_SETTLED`` larger, or ``FIRST_ZERO_BUTTERFLY``
  larger). ``skipped_accesses_not_made`` catches the first three.
- A bank or buffer port that reads in its write cycles, or reads while
  disabled (``bank_reads_alone``, ``buffer_reads_alone``).
- A valid bit of operand isolation held high.

Mutants 110, 111 and 112 of the sign-off draw are of this kind (a bank A port 1
read in a write cycle, a skipped port 0 read made, a buffer read enable held
high). A check of these needs the number of macro enable cycles and gate
enable cycles per cell, for example against the duties given above.

Budgets
-------

Timing holds at the slow corner (1.08 V, 125 C) with 5% OCV, 0.3 ns setup and
0.05 ns hold uncertainty. Hold is also met at the fast corner.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Budget
   * - Insertion, block pin to every flop and SRAM clock pin of ``clk``
     - 4.3 to 5.1 ns at the slow corner, func mode
   * - Insertion, partition clock port to its sinks
     - at most 2.7 ns
   * - Top branch, block pin to each partition clock port
     - within the partition's source latency window, the four within 0.2 ns
   * - Skew over every sink of the block
     - at most 0.8 ns

Clock insertion
~~~~~~~~~~~~~~~

The demodulator and the bridge clock their registers 4.3 to 5.1 ns after their
clock pins at the slow corner, and every sink of ``clk`` must lie in the same
window. The tree as built, trunk, branches and partition trees, reaches the
sinks about 3.0 ns after the pin, so about 1.7 ns must be added.

Sign-off charges 5% OCV, early and late, on every cell and wire of a clock
path, and removes it again by reconvergence on the part that the launch and
capture clocks share. Delay added where the two clocks of a path have parted
costs that path about 10% of the delay, at setup and at hold. We looked at
three places:

- In the partition's own tree. A path from a top register to a partition
  register carries the padding on its capture side only. Padding to 2.4 ns
  inside the partition cost the mask inputs 0.1 ns more than their first
  budget left (runs/antenna_clock_padding.rst).
- On the four branches behind the point where the top's tree leaves the
  trunk. The same cost falls on every path between the top and a partition,
  about 0.17 ns for 1.7 ns.
- Ahead of that point, by the clock pin. Every path of the block shares it, so
  reconvergence removes its OCV at both corners.

The delay therefore goes in a common chain by the clock pin, ahead of both the
partitions' trunk and the top's tree. The clock tree stage sets it to leave
0.6 ns to the branch chain, pads the branches to 3.9 ns and then pads the top's
tree so that the middle of its registers' spread lies at the middle of the
window (4.7 ns). The ECO stage sets the branch and top chains
again from extracted wires, to within 0.08 ns of their targets, and then
centres the clock as described below. It can only take cells out of the
branch chain, not out of the common chain, and the legalized chains came out
up to 0.51 ns slower than the placement estimates that sized them. With 0.3 ns
left to it, the branch chain held one cell and the ECO stopped on the first
layout with spare cells, so the reserve is 0.6 ns (two cells). The flat run on
the rebuilt layout with the first budget measured the branches at 3.876 to
3.889 ns and every sink of ``clk`` at 4.479 to 4.761 ns at the slow corner
(1.762 to 1.953 ns at the fast corner), with partition trees of 0.72 to 0.82 ns and a
skew of 0.28 ns (``make check-flat CHECK_STAGE=final``, runs/partition_rebudget.rst).

Release 1.0 left the latest sink 18 ps inside the window's end (5.082 ns) and
the branches 7 to 25 ps inside the source latency window (3.975 to 3.993 ns).
Two causes were found on the extracted layout:

- The padding chains move in whole ``sg13g2_buf_4`` cells of about 0.19 ns on
  extracted wires, so the branches could only land within half a step of
  3.9 ns.
- The top's registers spread about their mean unevenly. The free registers
  and most gated groups lay within 0.05 ns of the mean, but the registers
  behind two clock gates (``u_sequencer.u_applied_gate``, 134 registers, and
  ``u_cdc.u_pending_gate``, 138) came out 0.07 to 0.25 ns late. The tree
  builder balances a gate's branch against the rest of the tree on placement
  estimates, and these two branches are long (about 1.2 ns from the gate to
  its registers), so the error of the estimate grows with them.

The ECO stage now treats each cause where it arises. A gate whose registers
would sit closer to the top's mean one tree stage earlier takes its clock from
the net that feeds its current tree buffer (a tree buffer left without load is
removed). Then the common chain and the top's own chain are trimmed by cell
size (``sg13g2_buf_2``, ``_4`` or ``_8``), one change at a time, each time
taking the change that brings the measure closest to its target, and the
change is routed and extracted again. The trim runs only while the branches or
the top's registers are more than 0.015 ns from their targets.

Which gates come out late depends on the layout. On the build of commit
ab63985, before the spare cells, the two gates above were raised by 0.261 and
0.144 ns, and one ``sg13g2_buf_8`` in the common chain took the branches from
3.982 to 3.900 ns. On the release 1.0.1 layout the registers behind four of the
rank's gates (``u_rank.g_rsrp[7]`` to ``[10]``) were 0.06 to 0.18 ns late and
were raised by 0.153 to 0.159 ns, which took the spread of the top's registers
from 0.267 to 0.248 ns. There the padding rounds already left the branches
0.013 ns and the top's registers 0.004 ns from their targets, so no trim was
needed.

.. list-table:: Clock of ``clk`` at the slow corner, flat timing with extracted parasitics
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
     - Target
   * - Branches
     - 3.975 to 3.993 ns
     - 3.884 to 3.904 ns
     - within 0.03 ns of 3.9 ns
   * - Sinks
     - 4.684 to 5.082 ns
     - 4.663 to 4.910 ns
     - 4.45 to 4.95 ns (0.15 ns inside 4.3 to 5.1 ns)
   * - Margins to 4.3 and 5.1 ns
     - 0.384 and 0.018 ns
     - 0.364 and 0.190 ns
     - at least 0.15 ns
   * - Partition trees
     - 0.82 to 0.90 ns
     - 0.91 ns
     - at most 2.7 ns
   * - Skew
     - 0.398 ns
     - 0.247 ns
     - at most 0.8 ns

The 1.0.1 figures come from the flat check of the release run
(runs/release_1_0_1.rst).

The west and east neighbours' clocks are not known beyond the window. The flat
run times the top's west and east ports against a virtual clock with the
latest neighbour's latency, 5.1 ns at the slow corner, which is the worst case
for the setup of our inputs and the hold of our outputs. At the fast corner we
take 5.1 ns scaled as our own insertion scales between the corners, because
the neighbours' trees are built from the same kit's buffers: our mean sink
arrival is 1.858 ns fast against 4.620 ns slow, which gives 2.05 ns. A
neighbour clocked at 5.1 ns is about 0.5 ns later than our mean arrival, so the
top's constraints make its west and east outputs hold their data 0.5 ns after
the mean edge (an output ``-min`` of -0.5 ns).

Clock tree power
^^^^^^^^^^^^^^^^

At the typical corner the 1.1 layout spent 3.19 mW in the partition's tree and
4.95 mW in the top's own clock. Two causes were found.

- Left to the libraries, the tree builder aims at 84 ps at the clock pins. A
  ``sg13g2_buf_2`` leaf then drives about four flops over some 47 um, so the
  partition had 496 leaves for 1,995 sinks although the cluster size is 7. Both
  levels now aim at 130 ps at the slow corner, which fills the partition's
  leaves to seven and keeps the typical slew under the 150 ps that sign-off
  allows (94 ps measured). At the top the small gated groups bound the leaves
  more than the slew does, and the gain there is small.
- The padding cells were inserted at one point by the clock pin, inside the
  south unit region of the column, which takes no other cells. Legalization put
  them on both sides of that region, 470 um apart, so each cell drove a long
  wire and the step of a cell changed from one round to the next. The chains
  are now laid by script: the common chain on a line from the pin to the
  trunk's first buffer, the branch chain beside that buffer along the trunk,
  and the top's chain one row above the split. Cells that fall in the region
  join it. With short loads the chains use ``sg13g2_buf_2``.

With a trim that reached its target, setting the mean of the top's registers on
the partitions' mean sink left the latest sink 0.11 ns inside 5.1 ns, because
the registers behind the clock gates form a late tail of about 0.2 ns. The top's
chain therefore centers the spread of its registers in the window, which puts
their mean about 0.12 ns ahead of the partitions' sinks.

.. list-table:: Clock power at the typical corner, workload run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt from RTL, before
     - After
   * - Partition clock power
     - 3.19 mW
     - 3.19 mW
     - 2.39 mW
   * - Partition tree cells (leaves)
     - 588 (496)
     - 588 (496)
     - 340 (287)
   * - Top clock power
     - 4.95 mW
     - 4.83 mW
     - 4.44 mW
   * - Top tree cells, both clocks (leaves)
     - 1,124 (868)
     - 1,239 (990)
     - 1,197 (959)

The padding chains now take 0.033 mW (common, 10 cells), 0.020 mW (branch, 8
cells) and 0.043 mW (top, 11 cells), against 0.07 mW for the eight cells of the
1.1 common chain. Sign-off's power and slack checks give setup +0.520 ns and
hold +0.116 ns at the top and +0.893 and +0.125 ns at the partition.

The flat run of the changed layout (``make check-flat CHECK_STAGE=final``)
gives branches of 3.924 to 3.934 ns, sinks of 4.533 to 4.889 ns (margins 0.233
and 0.211 ns), partition trees of 0.93 ns, a skew of 0.356 ns, setup +0.492 ns
and hold +0.126 ns. The branches lie up to 0.034 ns above 3.9 ns, 0.004 ns
outside the tolerance, because the last repair and route moved them by about
0.01 ns after the trim. The east edge keeps 0.077 ns of setup at the slow
corner, against 0.628 ns before, because repair put a hold delay cell on the
``res_ready`` path.

Port budgets
~~~~~~~~~~~~

Port budgets count from the partition's mean clock arrival. With 10 ns less
0.3 ns of uncertainty, 9.7 ns are shared between the outside and the inside of
each path. Hold budgets are 0.0 ns outside in both versions. The flat hold
slack of every partition port was at least 0.46 ns at the fast corner.

The first constraint set gave the partition's clock a source latency of 2.2 ns,
2.0 early and 2.4 late. Its port budgets left the top a whole cycle of wire
from the farthest partition to the combiner, as the loop table assumes.

.. list-table:: First partition port budget
   :header-rows: 1

   * - Ports
     - Outside (max)
     - Inside after uncertainty
   * - ``ant_valid``, ``ant_iq``, ``ant_tag``
     - input 4.6 ns
     - 5.1 ns
   * - ``ant_ready``
     - output 4.6 ns
     - 5.1 ns
   * - ``tap_*``
     - output 7.5 ns
     - 2.2 ns
   * - ``mask_*``
     - input 7.5 ns
     - 2.2 ns
   * - ``cmd_*``, ``rst_n``
     - input 7.0 ns
     - 2.7 ns
   * - ``sts_*``
     - output 6.0 ns
     - 3.7 ns
   * - ``scan_in``, ``scan_out``
     - 4.0 ns
     - 5.7 ns

The rebudget is done once, from the flat run on the rebuilt layout with the
clock in its window (runs/partition_rebudget.rst, generated by
flow/checks/budgets.py). Both sets stay in the repository
(constraints/first_budget/ and constraints/) as hand-off views.

The second set's source latency comes from the measured branches, 3.876 to
3.889 ns at the slow corner. Their mean, 3.88 ns, rounded to 3.9 ns, is the
centre, and 0.1 ns each way covers the ECO's padding tolerance of 0.08 ns, by
which a later layout may move the branches. The window of 3.8 to 4.0 ns charges
every port path 0.2 ns where the first charged 0.4 ns, against a measured
branch spread of 13 ps.

For each group of ports, the top's delay is the first budget plus the
partition's standalone slack under the new clock, less the worst flat slack
over the four instances. The second budget is the top's delay plus half that
flat slack, so that the top and the partition keep equal shares of it.

.. list-table:: Second partition port budget (ns)
   :header-rows: 1

   * - Ports
     - First budget
     - Partition slack, second clock
     - Flat slack, worst instance
     - Top's delay
     - Second budget
   * - ``ant_valid``, ``ant_iq``, ``ant_tag`` (in)
     - 4.6
     - 0.881
     - 1.271
     - 4.210
     - 4.8
   * - ``ant_ready`` (out)
     - 4.6
     - 3.147
     - 3.255
     - 4.492
     - 6.1
   * - ``tap_*`` (out)
     - 7.5
     - 0.608
     - 4.548
     - 3.560
     - 5.8
   * - ``mask_*`` (in)
     - 7.5
     - 0.211
     - 6.899
     - 0.812
     - 4.3
   * - ``cmd_*`` (in)
     - 7.0
     - 0.239
     - 5.519
     - 1.720
     - 4.5
   * - ``sts_*`` (out)
     - 6.0
     - 1.563
     - 4.226
     - 3.337
     - 5.5
   * - ``rst_n`` (in)
     - 7.0
     - 0.220
     - 4.769
     - 2.451
     - 4.8
   * - ``scan_in`` (in)
     - 4.0
     - 3.364
     - 1.871
     - 5.493
     - 6.4
   * - ``scan_out`` (out)
     - 4.0
     - 3.797
     - 2.160
     - 5.637
     - 6.7

The mask and command inputs gain most: the top reaches them in under 2 ns,
because the combiner and the sequencer stand by the partitions' east edges.
The stream inputs and ``ant_ready`` move the other way, since the stream
passes the top's port buffers and its 4.0 ns budget at the west edge before it
enters a partition. The scan figures are those of func mode; shift keeps 16 ns
of its 40 ns period. runs/partition_budgets.rst gives every port's budget in
both versions with its flat slack in each instance after closure.

At the block's pins the west edge's 4.0 ns applies to the ready outputs as
well as to the stream inputs, and the east edge's 5.5 ns to ``res_ready``. The
ring ports get 16 ns of their 40 ns period. Ports are driven by
``sg13g2_buf_4`` and load 20 fF.

Size
----

``NUM_CELLS``, the number of tracked cells, sets the top's per-slot registers,
the profile depth (``NUM_CELLS`` x 128 words over two banks) and the symbol
time. The partition does not depend on it. The plan put it at 16, with 12 to
24 acceptable after trial synthesis, and set the planned sizes at 16,000 cells
per partition and 13,000 for the top.

.. list-table:: First synthesis, logic cells without buffers and ties
   :header-rows: 1

   * - Level
     - ``NUM_CELLS``
     - Cells
     - Registers
     - Planned
   * - ``mca_antenna``
     -
     - 14,179
     - 1,963
     - 16,000
   * - ``mca_top``
     - 12
     - 19,771
     - 5,539
     - 13,000
   * - ``mca_top``
     - 16
     - 22,138
     - 6,655
     - 13,000
   * - ``mca_top``
     - 24
     - 27,340
     - 8,988
     - 13,000

The top costs about 600 cells a slot on a fixed part of about 12,700. Most of a
slot is its accumulation window (193 bits) and its share of the window read
multiplexer. No value in the accepted range brings the top near 13,000, so we
set ``NUM_CELLS`` to 12, the nearest, and correct the top's planned size to
20,000 cells. This stays under the ceiling of 26,000 in the limits. The runs
record (runs/trial_synthesis.rst) gives the commands and the per-module split.

.. include:: signal.rst

RTL freeze
----------

The RTL is frozen at commit d971e64, after the first routed sign-off runs of
both levels. The last changes before the freeze came from reports: the main
reset during a hand-over (bench ``main_reset``), the rank compare path after
placement (40 logic levels), and the per-slot reads past the 12 slots that
made 2,873 registers differ in sign-off's rtl check. From here an RTL change
needs a reason from a report, a review or a failing test.

One change followed the freeze (a0e6cff). The same 2,873 registers still
differed in the rtl check of a whole run on the frozen RTL. The check's reader
numbers a one-bit unpacked array from its last element and so paired the
sequencer's valid flop of slot k with the netlist's flop of slot 11 - k; every
per-slot register fed by those bits followed. The netlist was right (the
equivalence checker proves the frozen RTL and its netlist equal).
``applied_slot_valid`` is now declared packed, and the check passes. The edge
fill of the second review's first case was specified and reviewed but not
built (section Cancellation).

Release 1.0
-----------

Release 1.0 is commit 54a79bd. One ``make signoff`` run from a clean checkout
of it ends SIGNOFF PASS on both levels, and the release bars pass on both from
the same checkout (runs/closure_signoff.rst, runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup / hold, partition and top sign-off
     - +1.016 / +0.130 ns and +0.881 / +0.104 ns
   * - Flat setup / hold, both levels, second budget
     - +0.746 ns (slow) / +0.103 ns (fast)
   * - Sinks of ``clk``, slow corner
     - 4.684 to 5.082 ns
   * - Cycles a cell
     - 2,669
   * - Cells of both levels
     - 74,964
   * - Static IR drop, partition and top
     - 0.048% and 0.061%

Open at the release:

- Cancellation depth -26.0 dB (flat) and -27.2 dB (two-path) against at most
  -40 dB, and the weak cell of the review symbol at ``sinr_q8`` 234 against
  576 (section Cancellation).
- The latest sink 18 ps inside the window's end, the branches 7 to 25 ps
  inside the source latency window.
- Not run: the kit's extra DRC rules and density on the top, density on the
  partition, dynamic IR.

Release 1.0.1
-------------

Release 1.0.1 is commit 877660a. One ``make signoff`` run
from a clean checkout of it ends SIGNOFF PASS on both levels, every own check
passes but ``check-weak-bound``, and the release bars pass on both from the
same checkout (runs/release_1_0_1.rst). The RTL and the partition's second
constraint set are those of 1.0. What changed, and why:

- The block's own LEF and Liberty views (slow, typical, fast) are written from
  its final database and handed off, since chip integration places and times
  the block by them. ``check-block-views`` times the block by them between
  neighbour registers.
- The hand-off SDCs are written from the final databases with every
  reference register resolved, so they no longer need the sign-off machine's
  helper. ``check-handoff-sdc`` shows them equal to the flow's.
- The clock is centred in its windows (section Clock insertion), so a later
  change to the trunk no longer pushes a sink or a branch over.
- Both levels carry spare cells, so that a fix after tape-out can be made in
  metal alone, and decaps in the rows' free space (section Spare cells and
  decap). The branch chain's reserve went from 0.3 to 0.6 ns for the top's
  first layout with spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Setup / hold, partition sign-off
     - +1.016 / +0.130 ns
     - +1.057 / +0.131 ns
   * - Setup / hold, top sign-off
     - +0.881 / +0.104 ns
     - +0.825 / +0.107 ns
   * - Flat setup / hold, both levels, second budget
     - +0.746 ns (slow) / +0.103 ns (fast)
     - +0.657 ns (slow) / +0.121 ns (fast)
   * - Sinks of ``clk``, slow corner
     - 4.684 to 5.082 ns
     - 4.663 to 4.910 ns
   * - Branches, slow corner
     - 3.975 to 3.993 ns
     - 3.884 to 3.904 ns
   * - Edges against the neighbours, worst setup / hold
     - +0.585 / +0.484 ns
     - +0.583 / +0.489 ns
   * - Cells of both levels
     - 74,964
     - 75,011
   * - Static IR drop, partition and top
     - 0.048% and 0.061%
     - 0.050% and 0.095%
   * - Power, partition and block
     - 20.1 and 94.0 mW
     - 20.1 and 94.2 mW
   * - Spare cells, partition and top
     - none
     - 204 and 306
   * - Decap, partition and top's own rows
     - none
     - 1.915 and 4.508 nF

Open at the release:

- Cancellation depth and the weak-cell bound, as at 1.0.
- Not run: the kit's extra DRC rules and density on the top, density on the
  partition, dynamic IR.

Metal-only change 1.1
---------------------

Release 1.1 adds the ``shared_pilots`` flag of record word 0, bit 1
(interface notes, Results). The RTL change is in ``top_metrics`` alone: a set
of six register bits, one for each frequency shift, taken at each record and
restarted at place 0, and the flag read from it into the record. The partition
stays that of 1.0.1, with the same GDS, LEF and Liberty. The top is changed in
metal only, on the spare cells of its 1.0.1 layout, so that its base layers,
fill and decaps included, stay those of 1.0.1.

The flow first rebuilds 1.0.1's top from committed files in
``build/mca_top_base``, by the same stage scripts, with the 1.0.1 copy of
``top_metrics.sv`` from ``rtl/base`` in place of the changed file. Its final
DEF and database come out byte for byte equal to those of the 1.0.1 build
(sha256 ``1bb21e50...`` and ``2b9c230d...``), so the base is 1.0.1's layout and
not a near copy of it.

The patch is the change's logic alone (``flow/mca_top/eco/shared_pilots.sv``,
with the metrics unit's ``state``, ``place``, ``identity`` and ``kept`` as
inputs), synthesized to the spare kinds only. It is built at a period of
1.5 ns, which keeps it at most 12 levels deep, because each level that crosses
between islands costs more than a gate. The mod 6 of the 9-bit cell ID is most
of it.

.. list-table:: Patch and the spares that carry it
   :header-rows: 1

   * - Patch cells
     - Count
     - Spares used
   * - ``sg13g2_nand2_1``
     - 27
     - 26 ``nand2``, 1 ``o21ai`` with both OR inputs joined
   * - ``sg13g2_nor2_1``
     - 16
     - 11 ``nor2``, 5 ``a21oi`` with both AND inputs joined
   * - ``sg13g2_inv_1``
     - 14
     - 14 ``inv``
   * - ``sg13g2_o21ai_1``
     - 11
     - 11 ``o21ai``
   * - ``sg13g2_a21oi_1``
     - 6
     - 6 ``a21oi``
   * - ``sg13g2_xor2_1``
     - 5
     - 5 ``xor2``
   * - ``sg13g2_mux2_1``
     - 4
     - 4 ``mux2``
   * - ``sg13g2_dfrbpq_1`` (``shifts_seen``)
     - 6
     - 6 ``sdfrbpq_1``, scan input and enable left tied low
   * - buffers on long nets
     - 29
     - 15 ``buf_4``, 14 ``buf_1``
   * - total
     - 118
     - in 15 of the 18 islands

The spare ECO stage (``make spare-eco-mca_top``) maps each patch cell onto a
free spare of its kind, or of a kind that does the same with inputs joined. The
mapper minimizes the patch's wire length by annealing, with the nets on the
deepest paths weighted up. A patch net longer than 300 um is then driven
through a spare buffer within 150 um of its driver, ``buf_4`` first. Each
spare flop is clocked from the nearest leaf of ``clk`` that clocks flops alone,
and reset from the nearest reset net of the metrics unit's flops, both within
the fanout limit of 8. The record's bit 1 entered as a constant on the ``D``
pins of the two queue entries' bit-1 flops (``u_results.g_entry[*].entry_stored[1]``).
These two pins move onto the flag, and everything that reads them is
unchanged. The stage then destroys the wires of the 206 nets whose pins
changed and routes them again (incremental global route, then detailed
route). No cell is added, removed or moved, and the rows' fill and decaps stay.

Islands 0, 8, 16 and 17 carry 10 cells each, islands 3, 10, 14 and 15 carry
nine, islands 5 and 11 eight, island 12 seven, islands 2, 6 and 9 six and
island 4 one buffer. Islands 1, 7 and 13 in the north are not used.

The change takes 118 of the top's 306 spare cells, far more than a typical
fix. It fits because every island holds spares of the scarce kinds and an
AOI21 or OAI21 with two inputs joined serves as a NOR2 or NAND2. Afterwards the top still has 22 inverters, 10 NAND2, 7 NOR2,
7 AOI21, 6 OAI21, 14 MUX2, 13 XOR2, 7 buffers and 30 flops.

.. list-table:: Top timing from the extracted wires of the closing stage
   :header-rows: 1

   * - Corner
     - 1.0.1 setup / hold
     - 1.1 setup / hold
   * - slow
     - +0.657 / +0.356 ns
     - +0.567 / +0.356 ns
   * - fast
     - +2.867 / +0.121 ns
     - +2.866 / +0.121 ns
   * - shift, slow
     - +3.310 / +0.356 ns
     - +3.310 / +0.356 ns
   * - shift, fast
     - +7.305 / +0.121 ns
     - +7.305 / +0.121 ns

The paths through the patch have +2.666 ns of setup at the slow corner and
+0.237 ns of hold at the fast one. The worst setup path moved from
``u_metrics.state[2]`` to ``second_sum`` and lost 0.090 ns, because the patch
reads ``state``. The sinks of ``clk`` stay within 4.665 and 4.911 ns.

Sign-off's frozen check compares the final top with the base's final DEF,
keeping base layers, placement, pins, outline and clock tree. Only the six
spare flops are listed as exceptions, because they join the clock tree as
sinks. It reports 0 cells added, removed, resized or moved and 220 nets
rerouted. Equivalence is proved against the top's synthesis of the new RTL,
and the rtl check against the RTL itself.

Release 1.1
-----------

Commit c09354a holds the change above on top of release 1.0.1; release 1.1
is commit 9d763ae, which adds only the own mutant proofs and
documents to it. One ``make signoff`` run from a clean checkout of 9d763ae
gives (runs/release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Partition sign-off
     - PASS, +1.057 / +0.131 ns
     - PASS, +1.057 / +0.131 ns, same GDS content, netlist, SPEF, LEF and
       Liberty
   * - Top sign-off
     - PASS, +0.825 / +0.107 ns
     - OPEN, +0.737 / +0.107 ns, mutants 25 of 30 (a 'tool:' row)
   * - Frozen check against 1.0.1's top
     -
     - 0 cells added, removed, resized or moved, 220 nets rerouted
   * - Flat setup / hold, second budget
     - +0.657 / +0.121 ns
     - +0.567 / +0.121 ns
   * - Sinks of ``clk``, slow corner
     - 4.663 to 4.910 ns
     - 4.665 to 4.912 ns (margins 0.365 and 0.188 ns)
   * - Spares of the top used
     - 0 of 306
     - 118 of 306 (6 of 36 flops)

Every own check passes but ``check-weak-bound``, and the flat run meets every
target in both modes at both corners. The top's mutant check stays under its
85% bar: the change moved the draw, which now holds five mutants that change
no output (Verification, section Mutants the ports cannot show), against four
in 1.0.1's. The sign-off command's own proof, which replaces such mutants, ends
after 20 s of CPU on the whole top; it proved one of the five (number 28) in
1.0.1's run and left it undecided in 1.1's. signoff/pending lists the miss as
a 'tool:' row, and ``make check-mutant-proofs`` stands in with unbounded
proofs that all five change no output. So the top's verdict is SIGNOFF OPEN,
and its release bars fail on this item alone; 1.1 is released on that basis,
with neither the design nor the draw changed.

Release 1.2
-----------

Release 1.2 is the first re-spin of both levels after release, and its job is
power (section Power). It is built from the RTL, with the same second partition
constraint set, one partition GDS in all four places and a fresh spare pool;
the metal-only stage of 1.1 and its frozen check stay in commit 9d763ae.

What changed from 1.1, and why:

- Clock gates on every register group that holds in most cycles, 29 in the
  partition's RTL and 21 in the top's, because a flop of the kit spends about
  3.3 to 5 uW on its clock pin whether its data changes or not. Every gate
  stays open in scan shift and while the reset is asserted.
- The partition leaves out at least 240 transform-bank accesses a cell whose
  data no consumer reads (more where few taps are kept), and holds the shared datapaths' inputs at zero outside their
  valid cycles.
- The partition's tree aims its leaves at 130 ps, copies each gate down to a
  leaf group of seven registers, and gives the SRAMs leaves of the ungated
  clock; the top lays its padding chains by script from small cells and centres
  its registers in the insertion window.
- The top repairs its chain outputs against a hold 0.2 ns past the mean edge in
  its closing stage, because the flat run's reference register lies up to 0.1
  ns later at the fast corner.

One ``make signoff`` run from a clean checkout of commit 727632f
(runs/release_1_2.rst) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition sign-off
     - PASS, +1.057 / +0.131 ns
     - PASS, +0.787 / +0.128 ns
   * - Top sign-off
     - OPEN (mutants, a 'tool:' row), +0.737 / +0.107 ns
     - PASS, +0.825 / +0.114 ns
   * - Partition power, workload
     - 20.13 mW
     - 14.36 mW (goal 17.0)
   * - Block power, workload
     - 94.26 mW
     - 61.69 mW (goal 80.0)
   * - Energy per processed cell, partition and block
     - 592 and 2,772 nJ
     - 422 and 1,814 nJ
   * - Flat setup / hold, second budget
     - +0.567 / +0.121 ns
     - +0.667 / +0.055 ns
   * - Sinks of ``clk``, slow corner
     - 4.665 to 4.912 ns (margins 0.365 and 0.188 ns)
     - 4.610 to 4.912 ns, margins 0.310 and 0.188 ns (fast 1.782 to 2.066)
   * - Branches, slow corner
     - 3.884 to 3.904 ns
     - 3.906 to 3.917 ns
   * - Mutants, top and partition
     - 83.3% (tool: row) and 90%
     - 86.7% and 90%

Power by group and by unit, in mW at the typical corner on the workload case
(``make power-breakdown`` and ``make power-compare`` on both runs; the full
tables are in runs/release_1_2.rst):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - Release 1.1
     - Release 1.2
   * - Partition: sequential / clock / combinational / macros
     - 8.33 / 3.19 / 2.43 / 6.18
     - 4.16 / 2.31 / 2.27 / 5.61
   * - Partition: ``u_fft`` / ``u_symbol_buffer`` / ``u_cancel``
     - 12.88 / 1.28 / 0.92
     - 11.49 / 0.37 / 0.18
   * - Partition: ``u_tap_stream`` / ``u_capture`` / ``u_gold`` / ``u_ctrl`` and ``u_pilot_ls``
     - 0.64 / 0.51 / 0.41 / 0.25
     - 0.17 / 0.28 / 0.10 / 0.04
   * - Partition: clock tree without gates
     - 3.19
     - 1.68
   * - Partition total
     - 20.13
     - 14.36
   * - Top's own cells: sequential / clock / combinational / profile SRAMs
     - 7.83 / 4.95 / 0.49 / 0.49
     - 1.14 / 2.07 / 0.56 / 0.49
   * - Top: ``u_metrics`` / ``u_combiner`` / ``u_profile``
     - 3.20 / 1.90 / 1.13
     - 0.20 / 0.22 / 0.59
   * - Top: ``u_rank`` / ``u_results`` / ``u_sequencer``
     - 0.70 / 0.61 / 0.54
     - 0.04 / 0.08 / 0.29
   * - Top: ``u_ring_node`` / ``u_cdc`` / clock tree without gates
     - 0.23 / 0.16 / 4.91
     - 0.23 / 0.16 / 2.00
   * - Block total
     - 94.26
     - 61.69

Every own check passes but ``check-weak-bound``, whose bound is missed as
before (signoff/pending, ``weak_bound``). The budgets of the Power section hold
for every unit (runs/release_1_2.rst gives each unit's figure).


Speed grade of 111 MHz (release 1.3)
------------------------------------

Release 1.3 runs ``clk`` at 9.0 ns (111.1 MHz). Every other requirement holds
as for 10 ns, and the locked limits keep 10.0 ns as the longest period, so the
same GDS must also meet 10.0 ns. The period is set once, in
``constraints/period.tcl``.

What stays
~~~~~~~~~~

The neighbours and the chip keep their absolute times, so these stay in ns:

- Port budgets at the block's edges: west 4.0 ns, east 5.5 ns (outside, max),
  0.0 ns min, outputs held 0.5 ns after the mean edge; the ring ports 16 ns of
  the 40 ns ``ring_clk`` period. The edges are also timed against the
  neighbours' virtual clock at 5.1 ns (slow) and 2.05 ns (fast).
- Scan ports: the top's SDC keeps 4.0 ns outside (44% of 9.0 ns, stricter
  than 40% of the clock). Scan shift and ``ring_clk`` stay at 25 MHz (40 ns).
- Insertion of ``clk`` from the block pin to every flop and SRAM clock pin:
  4.3 to 5.1 ns at the slow corner, every sink at least 0.15 ns inside, at most
  2.7 ns of it inside a partition, the four partition branches within 0.03 ns
  of one value, skew at most 0.8 ns.
- Clock uncertainty 0.3 ns and 5% OCV on setup; 0.05 ns hold margin.
- The mask loop's 6 cycles from the ``tap_power`` output register to the
  partitions' mask input register. The requirement allows 7, but the
  partition's schedule uses the seventh: the last mask bit loads one edge
  before the first inverse stage reads it, so a 7-cycle loop would need the
  inverse to start a cycle later, one cycle a cell.
- Floorplan, macro and pin placement, and the power grid are 1.2's unless a
  report shows a cause.

Some bounds follow the period: the reset-assertion bound and the two
clock-crossing bounds (``set_max_delay`` of one period) become 9.0 ns. The
workload case takes 70,659 ``clk`` cycles at 9.0 ns against 70,567 at 10 ns,
because its ring-paced phases take more ``clk`` cycles. Its processed cells and
their cycle counts are the same.

At 9.0 ns a register-to-register path inside one level has 8.7 ns less skew
and setup. Each partition port path has 8.7 ns to share between its outside
and inside shares, 1.0 ns less than at 10 ns, and the partition's clock source
latency window (3.8 to 4.0 ns) takes 0.2 ns of that.

RTL changes
~~~~~~~~~~~

Release 1.2's layout timed at 9.0 ns (runs/grade_baseline.rst) misses in
four register-to-register classes and two port budgets. Each change below is
made at the class's cause.

.. list-table::
   :header-rows: 1

   * - Class (1.2 at 9.0 ns)
     - Change
     - Cycle cost
   * - Butterfly twiddle path, -0.214 ns partition, -0.333 ns flat
     - ``ant_fft`` computes the twiddle (index fold and quarter-wave table)
       from ``pipe_*[2]`` and registers it on the control pipeline's gated
       clock, the clock that loads ``pipe_*[3]``, so that stage 1 holds only
       the sign selection and the negation. An enable of ``pipe_valid[3]``
       would be wrong at the first butterfly after reset
     - none: the register runs in parallel with ``pipe_*[3]``, the pipeline
       stays 7 deep
   * - East edge, ``res_ready`` to ``u_results``, -0.483 ns against the
       neighbours' clock
     - a two-entry skid buffer in ``top_results`` (below): ``res_ready`` only
       selects the load of the output register, and the word sequence hands
       a word over on an empty skid register
     - none while ``res_ready`` stays high; the skid holds one word taken
       while ``res_ready`` was low
   * - ``u_metrics`` moments, -0.175 ns top, -0.305 ns flat
     - the five-operand add of the second moment and the 48-bit subtract of
       the first moment each over two states
     - two states of the metrics sequence, which ends 1,175 cycles or more
       before the partitions finish the same cell: none a cell
   * - ``u_combiner`` floor and threshold, +0.009 ns top, -0.142 ns flat
       (router's parasitics)
     - sizing in the flow. The threshold loads one edge before head tap 0
       reaches the compare, so a split threshold add would need a third idle
       cycle after the floor taps in the partition (one cycle a cell)
     - none; the mask loop stays at 6 cycles
   * - Partition ports ``rst_n`` (-0.096 ns) and ``scan_out`` (-0.008 ns)
     - new budgets by the process below, no logic
     - none

Three classes pass at 9.0 ns with little margin and are watched after the
changes: the read-after-write words between transform stages (+0.186 ns
flat), the top's profile SRAM read paths (+0.046 ns) and the ``res_data``
outputs against the neighbours' clock (-0.077 ns flat at worst, the same
registers as the skid buffer's output). The read-after-write words can't be
retimed for free: the zeroing computed a stage earlier must move the stage
done position by one, one cycle a cell. They are fixed in the flow first.

Schedule at 9.0 ns
~~~~~~~~~~~~~~~~~~

The cycle counts of the per-cell schedule do not depend on the period. A cell
still takes 2,688 cycles of the partitions' schedule (section Per-cell
schedule), 24.2 us at 9.0 ns. The bench measured 2,669 cycles a cell in
release 1.2, and none of the changes adds a cycle to the partitions' phases,
the turn-arounds or the top's command and result overhead, so the figure must
stay at most 2,700 and is expected unchanged. A deeper butterfly pipeline
would have cost up to 16 cycles a cell by the turn count (2,685 in a
probe of the schedule, whose turns already allow 8 cycles), which is why the
twiddle is retimed instead. The mask loop stays at 6 cycles from the ``tap_power``
output register to the partitions' mask input register.

The skid buffer changes no latency while ``res_ready`` is high: a word goes
from the word sequence into the output register as before. Its handshake:

- The word sequence hands a word over whenever the skid register is empty,
  never on a delayed ``res_ready``. A host may wait for ``res_valid`` before it
  raises ``res_ready``, and a ready taken from the last cycle would then
  deadlock.
- The output register loads on ``!res_valid || res_ready``, from the skid
  register when it is full, otherwise from the word sequence. A word that
  arrives while the output register holds is kept in the skid register.
- The last-word flag travels with the word, so ``cell_accepted`` stays
  ``res_valid && res_ready && output_last``.
- The output register's clock gate opens on a word from the sequence or a
  full skid register, never on ``res_ready``.

``res_ready`` still selects all 64 output bits, so the skid buffer removes
the word selection behind it, not its fan-out tree. It must be the last
select ahead of the D pins. The same registers drive ``res_data``, so the
input and output paths of the east edge share one period: with the edges at
5.5 ns each, launch and capture on the neighbours' clock at 5.1 ns and
0.3 ns of uncertainty on each, the register's input path and output path may
take 6.4 ns together at 9.0 ns, less its setup time, whatever its own clock
arrival. The words still leave in order, each exactly once
(interface notes, section Result port). The locked bench's sink drives
``res_ready`` independently of ``res_valid``, so a skid buffer that waits for
``res_ready`` first is shown only by an assertion that a queued word reaches
``res_valid`` whatever ``res_ready`` does.

Partition constraint set at 9.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 ns constraint sets stay in release 1.2 (commit 727632f). The 9.0 ns set
follows the same process as the first one (section Port budgets), once:

1. Measure the flat port paths of the 1.3 netlist: the 1.3 RTL is laid out
   at 9.0 ns with 1.2's second budget. Ports that miss there (the baseline
   expects ``rst_n`` and ``scan_out``) are accepted in this step, since the
   budget is being measured, not met.
2. First 9.0 ns budget: for each port group the top's delay is the budget
   plus the partition's standalone slack less the worst flat slack over
   ``u_ant0`` to ``u_ant3``, and the new budget is that delay plus half the
   worst flat slack, to 0.1 ns (flow/checks/budgets.py derive). The
   standalone slack is the router's timer on the routed partition with the
   router's parasitics (``make port-slack``), and the flat slack the flat run
   of ``make check-flat``. The router's timer credits output ports about
   0.13 ns of clock reconvergence that sign-off does not, so an output budget
   may come out 0.1 ns above what sign-off's slack would give.
3. Close the partition against the first budget, lay out the top with that
   one GDS in all four places, and run flat timing with extracted parasitics
   across both levels (func and scan shift, slow setup, fast hold).
4. Rebudget once from that flat run, by the same rule, and close the
   partition again with the same GDS in all four places.
5. Flat timing of the final layout, both modes and corners. A port that
   fails there is fixed in the layout of the level that owns the path, not by
   a third budget.

The process ran once, on the 1.3 RTL (runs/release_1_3.rst). Outside budgets
in ns (max; every min budget stays 0.0 ns), with the worst flat setup slack
over the four instances at the slow corner:

.. list-table:: Partition port budgets at 9.0 ns
   :header-rows: 1

   * - Ports
     - 1.2 (10 ns)
     - First 9.0 ns budget
     - Flat slack, first
     - Second 9.0 ns budget
     - Flat slack, second
   * - ``ant_valid``, ``ant_iq``, ``ant_tag`` (in)
     - 4.8
     - 5.9
     - 2.437
     - 5.5
     - 2.259
   * - ``ant_ready`` (out)
     - 6.1
     - 5.6
     - 1.317
     - 5.8
     - 1.716
   * - ``tap_*`` (out)
     - 5.8
     - 5.3
     - 2.108
     - 5.4
     - 2.434
   * - ``mask_*`` (in)
     - 4.3
     - 4.0
     - 6.446
     - 3.9
     - 6.405
   * - ``cmd_*`` (in)
     - 4.5
     - 4.0
     - 3.879
     - 4.0
     - 3.703
   * - ``sts_*`` (out)
     - 5.5
     - 4.6
     - 3.222
     - 4.5
     - 2.792
   * - ``rst_n`` (in)
     - 4.8
     - 4.3
     - 0.371
     - 4.7
     - 1.067
   * - ``scan_in`` (in)
     - 6.4
     - 6.2
     - 1.356
     - 6.1
     - 1.777
   * - ``scan_out`` (out)
     - 6.7
     - 6.2
     - 1.441
     - 6.2
     - 1.292

The first budget came out near the baseline's reading for ``rst_n`` (4.3 ns
against about 4.2) and 0.2 ns above it for ``scan_out`` (6.2 against about
6.0). The baseline read 1.2's layout with sign-off's timer, and the process
reads the 1.3 layout with the router's, which credits outputs about 0.13 ns
more (finding R8). Every
port's budget before and after the rebudget, with its flat slack in each
instance, is in runs/grade_budgets.rst and the integration notes. There is no
per-instance constraint or netlist. The source latency window stays 3.8 to
4.0 ns, since the top's branches stay at 3.9 ns in absolute time.

Power at 9.0 ns
~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so 1.2's figures scaled by 10/9, with
leakage and the ``ring_clk`` units kept, give 15.95 mW a partition and
68.48 mW for the block, inside the goals of 17.0 and 80.0 mW. The energy per
processed cell does not scale with the clock, so its goals are 1.2's figures
plus 5%: 443 nJ a partition and 1,905 nJ for the block. The new registers
(about 32 a partition for the twiddle, about 70 in the top for the skid and
the moments' partial sums) take 3.3 to 5 uW each at 9.0 ns if clocked every
cycle: 0.12 to 0.18 mW a partition and 0.73 to 1.1 mW for the block, so
about 16.1 and 69.6 mW. Repair and sizing at the faster clock add cells that
are not in this estimate, and the sign-off power run on the workload
measures the whole. The unit shares of the Power section are 10 ns figures:
``u_fft`` alone, 11.49 mW in 1.2, scales to about 12.8 mW against its share of
11.9 mW, so at 9.0 ns the partition's total, not each unit's share, is the
target.

Release 1.3
-----------

Release 1.3 is the grade of the previous section, rebuilt from the RTL with
the three RTL changes, the 9.0 ns constraint set and a fresh spare pool, with
one partition GDS in all four places. Floorplan, macro and pin placement, the
power grid and the flow's settings are 1.2's: no report of the 9.0 ns builds
showed a cause to change them. One ``make signoff`` run from a clean checkout
of commit e473d41 (runs/release_1_3.rst) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (10 ns)
     - Release 1.3 (9.0 ns)
   * - Partition sign-off
     - PASS, +0.787 / +0.128 ns
     - PASS, +0.442 / +0.132 ns
   * - Top sign-off
     - PASS, +0.825 / +0.114 ns
     - PASS, +0.628 / +0.115 ns
   * - Flat, both modes and corners
     - 223 passed, +0.667 / +0.055 ns
     - 223 passed, +0.121 / +0.128 ns
   * - Same GDS at 10.0 ns, partition / top
     -
     - +1.442 / +1.628 ns setup
   * - Insertion of ``clk``, slow
     - 4.610 to 4.912 ns
     - 4.486 to 4.931 ns
   * - Partition / block power
     - 14.36 / 61.69 mW
     - 16.12 / 69.39 mW
   * - Energy per processed cell, partition / block
     - 422 / 1,814 nJ
     - 427 / 1,839 nJ
   * - Cycles a cell, mask loop
     - 2,669, 6 cycles
     - 2,669, 6 cycles

The measured power came out as the section's estimate gave it (16.1 and
69.6 mW). The tightest flat path is the top's ``res_data`` outputs against the
flat run's mean edge, set by the hold cells behind their registers, and it is
listed as open with its figures in the release record.

Derivative: 24 tracked cells (release 1.5)
------------------------------------------

The derivative ``mca_top_c24`` is the same block with ``NUM_CELLS`` = 24, the
top of the accepted range, for scanners that track more cells per carrier.
The project define ``MCA_TOP_C24`` builds ``rtl/mca_top.sv`` under that name
with 24 slots. ``mca_top`` stays the 12-cell build, signed off beside it from
the same sources. Everything not named here is as in ``mca_top`` 1.4: ports,
port budgets and their SDCs (``constraints/mca_top.func.sdc`` and
``constraints/mca_top.scan_shift.sdc`` serve both tops), clocks and modes,
the insertion window, branches and skew, IR shares, layers, spare islands and
decap, and the 80 ns main reset.

What stays
~~~~~~~~~~

- The partition is ``mca_top``'s ``mca_antenna`` GDS with its second 9.0 ns
  constraint set, unchanged, in all four places, R0, with 30 um channels. Its
  ports are met in the four new contexts by the top, never by a new partition
  budget.
- A change that 24 slots need keeps every cycle figure and sits in code that
  the 12-cell elaboration does not reach (``NUM_CELLS > 16``). The derivative
  has its own floorplan settings (``flow/mca_top_c24/settings.tcl``, read
  after ``mca_top``'s), so nothing done for it moves ``mca_top``'s netlist,
  die or placement.

Trial synthesis
~~~~~~~~~~~~~~~

Release 1.4's RTL was synthesized at both sizes with the same settings
(runs/trial_synthesis.rst, section Derivative at 24 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 cells
     - 24 cells
   * - logic cells without buffers and ties
     - 19,686
     - 26,993
   * - registers
     - 5,784
     - 9,234
   * - standard-cell area (um2)
     - 426,240
     - 639,951
   * - SRAM area (um2)
     - 280,365
     - 439,805
   * - layout estimate at 9.0 ns
     - +0.23 ns
     - +0.28 ns

The count is 2% under the planned 27,500 cells, so the planned size stays.
The locked ceiling of 55,000 cells is twice the plan, as ``mca_top``'s 26,000
stands over its planned 20,000, so that a size check cannot fail on the
buffers and repair cells that layout adds. Cells of both levels are 84,737
(4 x 14,436 + 26,993) before layout's buffers. The slots add 609 cells each
(7,307 over 12), mostly window registers of the metrics (5,435 registers
against 3,118) and the rank (1,240 against 659). The layout estimate counts
the buffers that layout adds but knows no floorplan, and its latest paths at
both sizes are sums that do not depend on the slot count, so it says nothing
about the 24-entry paths.

Memories
~~~~~~~~

Each profile bank is one RM_IHPSG13_1P_1024x32_c2_bm_bist and one
RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 by 191.34 um), 1,536 words a bank and
3,072 = 24 x 128 in all. The block holds 20 SRAMs: 16 in the partitions and 4
in the top.

Cells alternate between the banks in their order in the symbol, and a cell's
profile base is half its place (``cell_place[4:1]``, 0 to 11). The 11-bit word
address is the base and the tap index, so bit 10 selects the extension.

.. list-table:: Profile address map of each bank
   :header-rows: 1

   * - Word address
     - Bases (places)
     - Macro
   * - 0 to 1,023
     - 0 to 7 (places 0 to 15)
     - 1024x32, word address [9:0]
   * - 1,024 to 1,535
     - 8 to 11 (places 16 to 23)
     - 512x32, word address [8:0]

Both macros of a bank share the access register, and bit 10 enables one of
them. Each has its own read register at its pins, loaded by the same gated
clock, and the select between them follows the registers, two cycles after
the access, so the read latency stays at three cycles. The 1024x32 reads in
7.39 ns at the slow corner and leaves about 0.94 ns at 9.0 ns (9.0 - 0.3 -
1.05 x 7.39 ns), with no room for a select in front of its register. The
512x32 reads in 6.52 ns and leaves about 1.85 ns, so the longer wire to the
extension falls on it.

Floorplan
~~~~~~~~~

The height stays the partition column's, 4,966.92 um (1,314 row heights,
1,312 rows in the core). The
partitions keep their column against the west strip, the same places and
channels as in ``mca_top``, so each partition's wires to the combiner and its
clock branch are as long as there.

The top's column widens to the east. In release 1.4 it holds 603,471 um2 of
standard cells (logic, buffers, clock tree and spares, measured on the final
layout) and 280,365 um2 of SRAM over 460 by 4,966.92 um, a fill of 38.7%.
At the same fill, with 1.50 times the standard-cell area (the trial's
639,951 against 426,240 um2) and 439,805 um2 of SRAM:

  width = (1.50 x 603,471 + 439,805) / (0.387 x 4,966.92) = 700 um

The die is then 30 + 1,569.6 + 40 + 700 + 10 = 2,349.6 um wide (4,895
sites) and 11,670,275 um2, under the goal of 11,750,000 um2 (2,365.6 um at
this height). A 460 um column would stretch the logic band to about 2,529 um
and lengthen the 24-entry paths.

From north to south the column holds: the ring node, the hand-overs and the
ring reset synchronizer in a 300 um region by the ring pins; extension 0,
bank 0 (pins facing south); the logic band at mid-height; bank 1 (pins facing
north), extension 1; and the south pins. Banks and extensions are centred in the column, so 131.7 um of
cells fit beside each SRAM (half of 700 - 416.64 um, less the 10 um halo).
Each extension stands on the far side of its bank from the band, 60 um apart,
with its pins towards the bank. Its 32 read registers are held in the 40 um
between the two halos, at its pins, so that the wire round the bank comes
after them, with room for their hold cells and diodes. The logic band is
sized by the netlist's cell area at a density of 0.55, about 1,660 um tall.
The combiner stays on the column's west side at mid-height, by the
partitions' east pins. The result formatter and the ``res_*`` pins follow the
east edge (66 pins at 4 um take 260 um of it). The south row (``clk``,
``rst_n``, scan) is centred on the column and so moves 120 um east with it,
which lengthens ``rst_n`` and the scan ports' paths to the partitions by
about 0.10 ns. The main reset synchronizer stands in a 300 um region at
mid-height rather than by the south pins. There the column's clock tree
reaches it with the other registers, where by the clock pin it took the
clock 0.17 ns before every other register, and its reset tree is shortest to
the north and south partitions. The antenna pins stay level with the
partitions' pins, and the ring pins stay centred on the column.

Clock
~~~~~

The clock pin stays in the middle of the south row, under the column, and
the common chain by the pin carries most of the insertion delay. The trunk
runs north beside the partitions' east halo, as in ``mca_top``, at the same
offset from the partitions, so its four branches keep their lengths and are
padded to 3.9 ns each, within 0.03 ns of one value. The top's own tree starts
behind the common chain, and the closing ECO centres the spread of its
registers in the window. The top's tree starts at the clock pin, so its sinks
lie at most 350 um to either side (230 um in ``mca_top``). The metrics'
window registers, 24 groups behind one gate each, are expected to set the
late end of the window, as they do in ``mca_top`` (4.931 ns there). Targets as in ``mca_top``: every sink
0.15 ns inside 4.3 to 5.1 ns at the slow corner, at most 2.7 ns inside a
partition, skew at most 0.8 ns.

Power grid
~~~~~~~~~~

TopMetal2 straps of 16 um every 50 um, VDD and VSS, run west to east over
the whole die, 240 um longer than in ``mca_top``, with 9 um between
neighbours, at least the 5 um that TM2.bR asks where straps run side by side,
and the block's supply pins are their ends on the west and east edges.
TopMetal1 straps every 40 um tie them to the partitions' TopMetal1 pins and to
the rows. Static IR in the top at most 1.0% (2.0% in a partition).

Cycle and power budgets
~~~~~~~~~~~~~~~~~~~~~~~

The partitions' schedule does not depend on the slot count, so a cell still
takes about 2,669 cycles. A symbol of 24 cells takes at most 2,700 x 24 =
64,800 cycles (0.58 ms at 9.0 ns). The bench measures ``cell_cycles`` on
symbols that each carry all 24 tracked cells and prints as ``symbol_cells``
the fewest records that a measured symbol gave at the result port. The mask
loop stays at 6 cycles.

Power is estimated from release 1.4 (69.392 mW for the block, 16.120 mW a
partition, so 4.91 mW for the top): with 1.6 times the top's registers behind
the same clock gates, the top takes about 7.9 mW and the block about 72.3 mW,
under the goal of 80.0 mW. The energy goal divides the whole workload's
energy by its processed cells, and the workload spends about 6,600 cycles
besides cell processing (configuration, capture, the last records). Two
symbols of 24 cells then take about 134,700 cycles, 2,806 a cell, which at
72.3 mW is about 1,827 nJ a processed cell, 4% under the goal of 1,905 nJ.

Risks
~~~~~

- The 24-entry metrics read multiplexer and the rank's selection at 9.0 ns.
  The trial's worst unbuffered path is the metrics window bus (a fan-out of 24
  windows), -3.19 ns before repair. At 12 cells the worst such path was
  -2.20 ns (the second moment), which the layout closed.
- The wider column lengthens the top tree's reach and the east edge's wires.
- Congestion beside the bank and extension stacks, where 131.7 um of each
  side of the column is left for cells.
