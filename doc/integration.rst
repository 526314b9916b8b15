Integration notes
=================

Otemanu-MCA is delivered as one hard block, ``mca_top``, with four placed
instances of the partition ``mca_antenna`` inside, and as its 24-cell
derivative ``mca_top_c24`` (section 24-cell derivative). These notes give chip
integration what it needs to place and time it. Ports, registers and protocols
are in the interface notes. The floorplan, clocks and budgets are derived in
the specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``mca_top``
     - ``mca_antenna``
   * - Die
     - 2,109.6 x 4,966.9 um
     - 1,569.6 x 1,213.4 um
   * - Signal layers
     - Metal1 to TopMetal1
     - Metal1 to Metal5
   * - Supply pins
     - TopMetal2 straps, 99 of VDD and 99 of VSS, each across the die
     - TopMetal1 straps

The top's pins stand on four edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``ant<k>_valid``, ``ant<k>_iq``, ``ant<k>_tag``, ``ant<k>_ready``, each
       antenna level with its own partition
     - Metal3
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``
     - Metal3
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - Metal4
   * - south
     - ``clk`` (middle of the row), ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - Metal4

Clock
-----

``clk`` enters at the south edge and ``ring_clk`` at the north edge. The two
are asynchronous. A chain by the ``clk`` pin carries most of the insertion
delay, ahead of the split between the partitions' trunk and the top's own
tree, so that every path inside the block shares it.

.. list-table:: Insertion of ``clk``, func mode, flat timing with extracted parasitics (runs/release_1_6.rst)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Pin to every flop and SRAM clock pin
     - 4.493 to 4.886 ns (window 4.3 to 5.1 ns)
     - 1.775 to 2.064 ns
   * - Pin to each partition clock port
     - 3.891 to 3.915 ns
     - 1.652 to 1.662 ns
   * - Skew over every sink
     - 0.393 ns
     - 0.289 ns

Every sink lies at least 0.15 ns inside the window at the slow corner
(0.193 ns from its start, 0.214 ns from its end), and the four branches lie
within 0.024 ns of each other. The window is given in ns, so it is the same
at 9.0 and 10.0 ns. Chip
integration should still take 5.1 ns as the block's latest arrival, since the
window is what the block guarantees.

Most registers sit behind clock gates, which are open in scan
shift and while a reset is asserted. Inside the partition each gate of the RTL
is copied down to the leaves of the tree, one copy for every seven registers,
and the SRAMs hang on the ungated clock (specification, Gates and SRAMs in the
partition tree).

``ring_clk`` reaches its 338 registers at most 1.114 ns after its pin at the
slow corner. It has no window, because the register ring runs at 40 ns and
crosses to ``clk`` only through hand-overs.

The block's Liberty views are timed from the ``clk`` pin, so every arc holds
the insertion of the registers behind it, and chip integration adds nothing for
the block's own tree:

- A clock-to-output arc runs from the pin through the tree to the launching
  register and on to the port. The views' clock tree arcs put the block's
  registers 4.255 to 4.629 ns behind the pin at the slow corner (1.683 to 1.958
  ns fast), and ``res_valid`` has a clock-to-output of 6.709 ns (2.659 ns fast).
- An input's setup arc is lowered by the insertion of the capturing register
  and its hold arc raised by it. ``res_ready`` has a setup of -2.245 ns and a
  hold of 3.733 ns at the slow corner (-0.885 and 1.452 ns fast), and
  ``ant0_valid`` -2.423 and 3.305 ns (-1.137 and 1.446 ns fast). A neighbour
  clocked at the block's pin time would have to hold its data for 3.8 ns after
  the edge.

The figures are release 1.6's views as ``make views-mca_top`` reports them in
``build/mca_top/views/arcs.rpt`` (the build of d6706d7): the first entry of
each table, at zero clock slew and the smallest load, for the rising edge. The
setup and hold arcs already hold the block's 5% derate, while the clock-to-output
and clock tree arcs hold none, so chip integration's own cell derate applies to
them. The clock at the pin must be propagated: with an ideal clock the timer
takes the views' clock tree path off every arc, as though the block's registers
were clocked at the ideal edge.

Port budgets against the neighbours
-----------------------------------

The block's port budgets count from its own mean clock arrival, which lies in
the window that the demodulator and the bridge share, so chip integration can
take them as budgets against those neighbours' clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside, max
     - Outside, min
   * - ``ant<k>_valid``, ``ant<k>_iq``, ``ant<k>_tag`` (in)
     - west
     - 4.0 ns
     - 0.0 ns
   * - ``ant<k>_ready`` (out)
     - west
     - 4.0 ns
     - -0.5 ns
   * - ``res_ready`` (in)
     - east
     - 5.5 ns
     - 0.0 ns
   * - ``res_valid``, ``res_data`` (out)
     - east
     - 5.5 ns
     - -0.5 ns
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - north, on ``ring_clk``
     - 16.0 ns
     - 0.0 ns

The outputs hold their data 0.5 ns after the mean edge, so a neighbour may
clock up to 0.5 ns later than the block. The flat run also times the west and
east edges against a virtual clock at the latest neighbour's latency, 5.1 ns at
the slow corner and 2.05 ns at the fast one (the specification gives the
reason for the fast figure). Worst slack there, setup and hold:

.. list-table::
   :header-rows: 1

   * - Edge
     - Slow, setup / hold
     - Fast, setup / hold
   * - west
     - +1.710 / +1.686 ns
     - +3.499 / +0.542 ns
   * - east
     - +0.343 / +1.272 ns
     - +2.035 / +0.465 ns

Both resets are asynchronous in assertion. Their paths are bounded to one
period of ``clk`` from the pin (9.0 ns), with no hold check, and each is released through a synchronizer
in its own domain. ``rst_n`` must stay low for at least 80 ns, two ``ring_clk``
cycles, and ``ring_rst_n`` for 4 ``ring_clk`` cycles. Until release 1.4 the
minimum of ``rst_n`` was 4 ``clk`` cycles, which proved too short for the
status hand-over (interface notes, section Resets).

Power
-----

The block's supply pins are its TopMetal2 straps, which run across the die
from the west edge to the east edge: 16 um wide at a 50 um pitch, alternating
VDD and VSS, and at least 5 um apart where they run side by side. The DEF gives
each pin only the strap ends at the two edges, and the LEF view the whole
straps. The partitions carry their grid on
Metal5 and TopMetal1 and are joined to the top's TopMetal2 by vias only. The
static IR drop budget is 2.0% inside a partition and 1.0% in the top, 3% of the
chip's share in sum; sign-off measured 0.051% in the partition and 0.101% in
the top, fed at the strap ends (release 1.6).

On the workload case (2 symbols of 12 cells) at the typical corner and
9.0 ns the block draws 69.09 mW, 16.10 mW in each partition by its own run and
4.7 mW in the top's own cells, and spends 1,831 nJ per processed cell
(release 1.6; release 1.2 at 10 ns: 61.69 mW and 1,814 nJ; release 1.1: 94.26 mW and
2,772 nJ). The clock gates make the current follow the processing:
between cells and while idle most registers and leaf buffers stand still.

.. list-table:: Block power by group, typical corner, workload case (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
     - Release 1.3 (9.0 ns)
     - Release 1.6 (9.0 ns)
   * - Four partitions
     - 80.51
     - 57.43
     - 64.48
     - 64.39
   * - Top's own sequential cells
     - 7.83
     - 1.14
     - 1.25
     - 1.25
   * - Top's own clock tree and gates
     - 4.95
     - 2.07
     - 2.43
     - 2.37
   * - Top's own logic and profile SRAMs
     - 0.98
     - 1.05
     - 1.23
     - 1.08
   * - Block
     - 94.26
     - 61.69
     - 69.39
     - 69.09


The rows' free space holds the kit's decap cells where they fit:
1.910 nF in each partition and 4.456 nF in the top's own rows, 12.10 nF over
the block at the typical corner in release 1.6 (specification, Spare cells and decap). No
dynamic IR analysis was run, so these figures are not yet set against a
switching current.

Partition views
---------------

The partition is hardened once. Its GDS is merged into the top's GDS four
times, and the top's flow and its sign-off time it by its abstract: a LEF and a
Liberty view for each of the slow, typical and fast corners, each written in a
session of its own from the routed database with that corner's extracted
parasitics and an SDC without a driving cell or source latency. The top's tree
allows for the clock tree path that the views give.

The partition has one constraint set for all four instances, in two versions,
both at 9.0 ns. The first (constraints/first_budget/) was derived from the
flat port paths of the 1.3 netlist and is the budget before the rebudget; the
second (constraints/) is the one that the partition is closed and signed off
against, rebudgeted once from the flat run of the layout closed to the first.
Both give the clock a source latency of 3.9 ns (3.8 early, 4.0 late). The 10 ns
sets of release 1.2 stay in its commit 727632f. Each port's budget in both versions,
with its flat slack in each instance on the release 1.6 layout (generated by
``flow/checks/budgets.py record`` from the flat run of ``make signoff``; every
min budget is 0.0 ns):

.. list-table:: Partition port budgets at 9.0 ns (ns) and flat slack, setup at slow / hold at fast
   :header-rows: 1

   * - Port
     - Dir
     - First budget
     - Second budget
     - u_ant0 setup / hold
     - u_ant1 setup / hold
     - u_ant2 setup / hold
     - u_ant3 setup / hold
   * - ``ant_iq``
     - input
     - 5.9
     - 5.5
     - 2.639 / 0.217
     - 2.638 / 0.218
     - 2.625 / 0.220
     - 2.659 / 0.220
   * - ``ant_ready``
     - output
     - 5.6
     - 5.8
     - 1.391 / 0.642
     - 1.331 / 0.627
     - 1.299 / 0.598
     - 1.306 / 0.596
   * - ``ant_tag``
     - input
     - 5.9
     - 5.5
     - 2.698 / 0.245
     - 2.716 / 0.224
     - 2.736 / 0.220
     - 2.750 / 0.218
   * - ``ant_valid``
     - input
     - 5.9
     - 5.5
     - 2.389 / 0.227
     - 2.304 / 0.258
     - 2.377 / 0.230
     - 2.408 / 0.223
   * - ``cmd_cell_id``
     - input
     - 4.0
     - 4.0
     - 6.292 / 0.220
     - 6.223 / 0.264
     - 6.109 / 0.244
     - 4.729 / 0.525
   * - ``cmd_op``
     - input
     - 4.0
     - 4.0
     - 5.555 / 0.352
     - 6.264 / 0.328
     - 6.306 / 0.310
     - 5.082 / 0.643
   * - ``cmd_valid``
     - input
     - 4.0
     - 4.0
     - 4.860 / 0.364
     - 5.190 / 0.271
     - 5.155 / 0.273
     - 3.779 / 0.634
   * - ``mask_keep``
     - input
     - 4.0
     - 3.9
     - 6.728 / 0.215
     - 6.268 / 0.338
     - 6.545 / 0.278
     - 6.438 / 0.313
   * - ``mask_valid``
     - input
     - 4.0
     - 3.9
     - 6.775 / 0.194
     - 6.732 / 0.225
     - 6.630 / 0.252
     - 6.401 / 0.301
   * - ``rst_n``
     - input
     - 4.3
     - 4.7
     - 1.137 / 1.509
     - 1.676 / 1.317
     - 1.792 / 1.262
     - 1.844 / 1.219
   * - ``scan_in``
     - input
     - 6.2
     - 6.1
     - 1.550 / 0.680
     - 2.188 / 0.375
     - 2.207 / 0.343
     - 2.684 / 0.244
   * - ``scan_out``
     - output
     - 6.2
     - 6.2
     - 1.417 / 1.084
     - 1.348 / 1.013
     - 1.647 / 0.884
     - 2.097 / 0.725
   * - ``sts_busy``
     - output
     - 4.6
     - 4.5
     - 5.167 / 1.030
     - 5.326 / 0.977
     - 5.645 / 0.885
     - 4.509 / 1.183
   * - ``sts_captured``
     - output
     - 4.6
     - 4.5
     - 4.573 / 1.179
     - 5.195 / 1.002
     - 3.895 / 1.336
     - 4.148 / 1.315
   * - ``sts_long``
     - output
     - 4.6
     - 4.5
     - 5.128 / 1.057
     - 5.343 / 0.964
     - 4.434 / 1.200
     - 4.155 / 1.291
   * - ``sts_short``
     - output
     - 4.6
     - 4.5
     - 4.878 / 1.053
     - 5.251 / 0.966
     - 4.168 / 1.228
     - 3.425 / 1.455
   * - ``sts_tag``
     - output
     - 4.6
     - 4.5
     - 3.588 / 1.254
     - 5.329 / 0.829
     - 5.362 / 0.815
     - 4.345 / 1.103
   * - ``tap_floor``
     - output
     - 5.3
     - 5.4
     - 3.517 / 1.448
     - none / none (no path)
     - none / none (no path)
     - none / none (no path)
   * - ``tap_power``
     - output
     - 5.3
     - 5.4
     - 4.659 / 0.858
     - 5.783 / 0.787
     - 5.710 / 0.790
     - 4.348 / 1.064
   * - ``tap_valid``
     - output
     - 5.3
     - 5.4
     - 2.360 / 1.415
     - none / none (no path)
     - none / none (no path)
     - none / none (no path)

The first budget's own flat run, on the layout closed to it, is in
runs/grade_rebudget.rst.

Some partition outputs are left open inside the block, and a netlist or
timing tool will report them as unloaded. The four instances are one netlist
and run the same schedule on the same edges, so the top reads ``tap_valid``
and ``tap_floor`` of ``u_ant0`` only, and those of ``u_ant1`` to ``u_ant3``
stay open. ``tap_power[31]`` of every instance stays open as well, since a tap
power never exceeds 25,612^2 = 6.56e8, below 2^29.3, and the top reads bits 0
to 30. The flat timing report lists these ports as open at the top.

Constraints
-----------

The hand-off SDCs stand alone. The flow's own constraints place every port
budget at the mean clock arrival through a helper of the sign-off machine,
which picks the reference register when the SDC is read. In the hand-off
copies that choice is already made. Each budget names its reference as
``-clock CLOCK -reference_pin [get_pins {...}]``, the clock pin of the register
whose arrival lies nearest the mean arrival of that clock at every corner, and
the files source nothing. The pins were resolved in each level's final
database (build/mca_top/final.odb and build/mca_antenna/final.odb, the
databases that sign-off judged) with the extracted parasitics of the slow,
typical and fast corners, and the first three lines of each file give the
database's sha256 digest and the checkout it was written from.

.. list-table::
   :header-rows: 1

   * - Constraint set
     - ``clk``
     - ``ring_clk``
   * - ``mca_top``, func and scan_shift
     - ``u_metrics.g_window[6].floor_stored[27]$_DFF_PP0_/CLK``
     - ``u_ring_node.threshold_scale[6]$_DFFE_PP1P_/CLK``
   * - ``mca_antenna``, both modes of both budgets
     - ``u_ctrl.processing_tag[2]$_DFFE_PN0P_/CLK``
     -

The budgets count from that register's clock arrival only when clocks are
propagated. The SDCs propagate them when ``::clock_tree_built`` is 1, so set it
before reading them on the routed block, as the flow does. The own check
``check-handoff-sdc`` times both levels with these copies and with the flow's
constraints and finds the same worst slack to 0.1 ps in every mode and corner.
A pin name refers to one database. Another layout of either level needs its
SDCs written again from its own final database.

The same GDS also serves the slower grade, with ``clk`` at 10.0 ns. Its
hand-off SDCs are placed in constraints/grade_10p0/, with the same file names
and folders as the 9.0 ns set: both modes of the top and both modes of each
partition budget. The generator writes them from the same final databases, in
sessions that set ``::clk_period_ns`` to 10.0 before any constraint is read.
They differ from the 9.0 ns copies only where the period enters, which is the
period of ``clk`` and of the neighbours' clock and the one-period bounds of the
resets and the clock crossings. Port budgets stay in ns and the reference
registers are the same, and the scan_shift copies equal the 9.0 ns ones below
their first three lines. ``check-handoff-sdc`` times the 10.0 ns copies
against the flow's SDCs read at 10.0 ns and again finds the same worst slack.

.. list-table:: Worst setup slack with the hand-off SDCs, func mode, slow corner, on the 1.3 layout built at 9.0 ns
   :header-rows: 1

   * - Constraint set
     - 9.0 ns
     - 10.0 ns
   * - ``mca_top``
     - +0.580 ns
     - +1.580 ns
   * - ``mca_antenna``, second budget
     - +0.295 ns
     - +1.295 ns
   * - ``mca_antenna``, first budget
     - +0.295 ns
     - +1.295 ns

Hold slack is the same at both periods, and so is every scan_shift figure.

Views
-----

``make handoff`` builds every view under build/handoff from a clean checkout,
from the same databases that ``make signoff`` judges, with a digest of each
file in build/handoff/MANIFEST. A GDS holds the date it was written, so two
builds of one layout differ in those bytes alone; build/handoff/GDS_CONTENT
gives a digest of each GDS with the dates set to zero. None is committed. The SDCs are written from
the final databases as described under Constraints, and the target checks
them with ``check-handoff-sdc``.

.. list-table::
   :header-rows: 1

   * - View
     - Path under build/handoff
   * - Top GDS, the partition merged four times
     - mca_top/final.gds
   * - Top netlist and SPEF (slow, typical, fast)
     - mca_top/final.v, mca_top/final_{slow,typ,fast}.spef
   * - Top LEF and Liberty, func mode (slow, typical, fast)
     - mca_top/mca_top.lef, mca_top/mca_top_{slow,typ,fast}.lib
   * - Partition GDS, LEF and Liberty (slow, typical, fast)
     - mca_antenna/final.gds, mca_antenna/mca_antenna.lef,
       mca_antenna/mca_antenna_{slow,typ,fast}.lib
   * - Partition netlist and SPEF
     - mca_antenna/final.v, mca_antenna/final_{slow,typ,fast}.spef
   * - Top SDC by mode, reference pins resolved
     - constraints/mca_top.func.sdc, constraints/mca_top.scan_shift.sdc
   * - Partition constraint set, second and first budget, reference pins
       resolved
     - constraints/mca_antenna.{func,scan_shift}.sdc,
       constraints/first_budget/mca_antenna.{func,scan_shift}.sdc
   * - Flat timing of both budget versions
     - flat_second_budget/final/flat_timing.rst,
       flat_first_budget/final/flat_timing.rst
   * - Top and partition SDCs of the slower grade, 10.0 ns
     - constraints/grade_10p0/, with the file names of the 9.0 ns set
   * - Flat timing of the second budget at 10.0 ns
     - flat_second_budget_grade_10p0/final/flat_timing.rst
   * - The block timed by its views against the flat run, 9.0 and 10.0 ns
     - block_views/block_views.rpt, block_views_grade_10p0/block_views.rpt

The flat report of the first budget is judged on the final layout, at
9.0 ns only. Both 9.0 ns budgets share the source latency window of 3.8 to
4.0 ns, so its branch rows pass as well.

The top's LEF and Liberty views are written from its final database, with the
extracted parasitics and the partition's view of each corner, each corner in a
session of its own. The Liberty views come from the functional constraints
without their driving cells. The LEF holds the outline, every signal pin, and
the die as an obstruction on Metal1 to TopMetal1. Its ``VDD`` and ``VSS`` pins
(``USE POWER`` and ``USE GROUND``) hold the whole TopMetal2 straps, 16 um wide
across the die, so TopMetal2 is free between them. ``make check-block-views``
times the block by these views between neighbour registers and compares each
edge with the flat run (see the notes on the project's own checks, section
Block views).

The slower grade takes the same netlists, parasitics and views. A Liberty view
holds no period of ``clk`` but the block's minimum period (8.439 ns at the
slow corner on the 1.6 layout), so the views written at 9.0 ns serve 10.0 ns
too. ``make handoff`` times the block by them at both periods, each against
the flat run of the second budget at that period. Every edge moves by exactly
1.000 ns at setup and not at all at hold, so the views and the flat run differ
by the same amounts at both periods.

No view is written for scan shift. Chip integration times shift from the
netlists instead: the top's and the partition's final netlists, linked as one
hierarchy, the SPEF of each level at each corner (the partition's once for each
instance) and constraints/mca_top.scan_shift.sdc, as the flat run does. There
shift met 2.693 ns of setup and 0.356 ns of hold at the slow corner and 0.121
ns of hold at the fast one (release 1.0.1).

Test
----

Scan is full scan with mux-D flops, eleven chains at ``scan_in`` and
``scan_out``: chains 0 to 7 in the partitions (two each, ``u_ant0`` first), 8
and 9 on ``clk`` in the top and 10 on ``ring_clk``. Shift runs at 40 ns with
``scan_en`` and ``test_mode`` high; ``test_mode`` takes both resets from their
pins. In functional mode both are held low.

Both levels hold spare cells for changes in metal only, each named
``spare_<island>_<kind>_<n>``: 252 in each partition (18 scan flops, 54 ties)
and 336 in the top (24 scan flops, 72 ties), in islands of 4 NAND2, 3 NOR2, 3
inverters, 2 AOI21, 2 OAI21, a MUX2, an XOR2, 4 buffers and 2 flops. Their
inputs are tied low, their outputs are open, and no spare flop is on a scan
chain (specification, Spare cells and decap). Release 1.3 is rebuilt from the
RTL with a fresh pool and uses none of it. Release 1.4 uses two spares of the
top, ``spare_1_nand2_1`` and ``spare_1_nor2_2``, whose outputs hold the reset
pins of the status word's 14 registers at 1. In test mode a pulse on ``rst_n``
no longer clears those registers, so test patterns made for 1.3.1 that rely on
it must be made again.

The chains of release 1.3 hold 1,015 or 1,016 flops each in the partitions
(chains 0 to 7), 2,759 and 2,687 on ``clk`` in the top (8 and 9) and 338 on
``ring_clk`` (10), and shift at 40 ns.

24-cell derivative
------------------

``mca_top_c24`` is the same block built for 24 tracked cells instead of 12
(interface notes, section 24-cell derivative). It is a block of its own, with
its own name in every view, so both tops can stand in one library. What is
not named here is as for ``mca_top``: ports and their budgets, clocks, the
insertion window, the partition and its views (the same GDS in all four
places, with its second 9.0 ns constraint set), scan, spares, the power grid's
kind and the test notes.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mca_top``
     - ``mca_top_c24``
   * - Die
     - 2,109.6 x 4,966.9 um
     - 2,349.6 x 4,966.9 um (11,670,275 um2)
   * - SRAMs in the top
     - two 1024x32
     - two 1024x32 and two 512x32
   * - SRAMs in the block
     - 18
     - 20
   * - Top cells from synthesis (logic, without buffers and ties)
     - 19,686
     - 26,993
   * - Scan chains 8, 9 and 10 (flops)
     - 2,759, 2,687 and 338
     - 4,544, 4,112 and 578
   * - ``ring_clk`` registers
     - 338
     - 578

The partitions stand in the same column, at the same places, so the west
edge's pins are where they are in ``mca_top``. The top's column is 240 um
wider, so the east edge and its ``res_*`` pins move 240 um east, still
centred on the die's height, and the north and south rows, centred on the
column, move 120 um east. The TopMetal2 straps are 240 um longer, with the
same count, width and pitch.

.. list-table:: Insertion of ``clk`` in ``mca_top_c24``, func mode, flat timing with extracted parasitics (runs/release_1_6.rst)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Pin to every flop and SRAM clock pin
     - 4.510 to 4.882 ns (window 4.3 to 5.1 ns)
     - 1.828 to 2.068 ns
   * - Pin to each partition clock port
     - 3.907 to 3.911 ns
     - 1.664 to 1.666 ns
   * - Skew over every sink
     - 0.372 ns
     - 0.240 ns

The derivative's own views put the block's registers 4.267 to 4.621 ns behind
the ``clk`` pin at the slow corner (1.732 to 1.961 ns fast). ``res_valid`` has a
clock-to-output of 6.671 ns (2.676 ns fast), ``res_ready`` a setup of -2.161 ns
and a hold of 3.691 ns (-0.856 and 1.483 ns fast), and ``ant0_valid`` -2.439
and 3.320 ns (-1.148 and 1.457 ns fast), from ``make views-mca_top_c24``
(``build/mca_top_c24/views/arcs.rpt``, release 1.6). Against the neighbours'
clock at 5.1 ns the west edge keeps +1.790 ns of setup and the east edge
+0.245 ns in flat timing.

The main reset synchronizer stands at mid-height in the derivative, not by
the south pins. Nothing changes at the ports: ``rst_n`` keeps its 80 ns
minimum low time and its place in the south row.

A symbol of 24 cells takes about 0.58 ms at 9.0 ns, longer than an LTE slot,
so the block measures about one reference symbol in two or three (interface
notes, section Symbol time).

``make handoff`` writes the derivative's views beside ``mca_top``'s, under
build/handoff/mca_top_c24: final.gds, final.v, final_{slow,typ,fast}.spef,
mca_top_c24.lef and mca_top_c24_{slow,typ,fast}.lib, with its SDCs
constraints/mca_top_c24.{func,scan_shift}.sdc at 9.0 ns and under
constraints/grade_10p0/ at 10.0 ns. Its flat runs of the second budget stand
in flat_second_budget_mca_top_c24/ and flat_second_budget_mca_top_c24_grade_10p0/,
and its block views timed against them in block_views_mca_top_c24/ and
block_views_mca_top_c24_grade_10p0/.

What was run
------------

Both levels were signed off by the machine's sign-off command in one
``make signoff`` run from a clean checkout, partition first, and the own
checks ran on the routed netlists after it (runs/release_1_3.rst). The
figures above come from that run unless they name another.

- The top's sign-off times each partition by its Liberty view, so its slack
  leaves out the paths inside the partitions. The flat run across both levels,
  with extracted parasitics of each level and each instance, is the timing
  that covers the whole block; the top's own slack alone is an estimate of it.
- The block's GDS has met the kit's whole DRC deck but density. Sign-off's
  runs check the top's own shapes with the main rules and read the partition
  as a black box, whose own run has the main and the extra rules. The top's
  GDS is checked with the extra rules in a run of its own
  (``make drc-extra-mca_top``, runs/top_extra_drc.rst); the top's configuration still leaves
  them out, as sign-off does for a release of over 10,000 cells. The GDS has
  no fill, so density was never checked at either level: fill and density are
  the chip's.
- The top's power and IR drop count each partition as sign-off models it from
  its own run; they were not measured on a flat layout.
- Every SRAM has slow, typical and fast views, so no figure rests on a
  typical-only model.
- The block's own LEF and Liberty views are built by ``make signoff`` from the
  final databases and timed by ``make check-block-views`` (every edge within
  0.029 ns of the flat run on ``mca_top`` and 0.039 ns on ``mca_top_c24`` in
  release 1.6), but no sign-off check reads them.
- Release 1.1 (commit 9d763ae) adds the ``shared_pilots`` flag
  in metal only. Its partition is signed off and its netlist, SPEF, LEF and
  Liberty are 1.0.1's. Its top is SIGNOFF OPEN on the mutant check alone, a
  'tool:' row whose five survivors our own proofs show to change no output,
  so the top's release bars fail on that item (runs/release_1_1.rst).
- Release 1.2 (commit 727632f) is the power re-spin, rebuilt from
  the RTL. Both levels are signed off with the power goals in, and the release
  bars pass on both (runs/release_1_2.rst).
- Release 1.3 is the 111 MHz grade, ``clk`` at 9.0 ns, rebuilt from the RTL
  with a new partition constraint set. Both levels are signed off at 9.0 ns,
  and the same GDS meets 10.0 ns (runs/release_1_3.rst).
- Release 1.4 changes the top in metal only on 1.3.1's layout, which is 1.3's:
  the status word of the clock hand-over leaves the main reset
  (runs/eco_1_4.rst). The partition's GDS, LEF and Liberty views are 1.3's.
  The top's netlist, DEF, GDS, SPEFs, block views and hand-off SDCs are
  written from the changed top. Its timing and clock figures equal 1.3's, and
  its power is within 0.01% of 1.3's (runs/release_1_4.rst).
- Release 1.5 adds the 24-cell derivative ``mca_top_c24`` beside ``mca_top``
  1.4 (runs/release_1_5.rst).
- Release 1.6 lays out all three levels anew from changed RTL: a capture word
  in the cycle of a ``SWAP`` goes to the buffer that the swap arms, and
  captures with unequal tags are compared while a symbol is processed. The
  partition's views are timed on its extracted parasitics (runs/release_1_6.rst).
  Figures that rest on the views are 1.6's; the others name their release.
- Not run: a flat DRC of the whole block (partitions and top in one deck), a
  dynamic IR analysis, and any check of the block against the chip's real
  supply pads.
