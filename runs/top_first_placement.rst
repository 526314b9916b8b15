Top first placement
===================

The first synthesis and global placement of the top RTL at NUM_CELLS = 16, with
the four partitions placed as macros from the abstract of the placed partition
(its global placement, ideal clock). Timing is at the slow corner with 5% derates,
0.3 ns setup uncertainty, ideal clocks and parasitics estimated from the placement.
The top RTL changed several times during the day; the figures below are of the
last snapshot.

Size
----

Synthesis keeps every register and maps flops without scan, which the floorplan
swaps for ``sg13g2_sdfrbpq_1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run
   * - Cells from synthesis (registers)
     -
     - 19,688 (5,654)
   * - Logic cells without buffers and ties
     - 13,000
     - 18,779
   * - Standard cell area after placement (um2)
     -
     - 524,973

The top is 44% over the plan's estimate and under the 26,000 ceiling of its
limits. Most of the difference is registers: 5,654 flops, of which the per-slot
windows of the metrics and the rank keys are the bulk.

Floorplan
---------

The placed partition is 1,569.6 by 1,213.38 um, smaller than planned, so the die
is 2,109.6 by 4,966.92 um (plan: about 2,160 by 5,100). The column is 460 um wide
from x = 1,639.68 um, the logic band at mid-height runs from 1,670.76 to
3,296.16 um, profile bank 0 stands north of it (R0) and bank 1 south of it (MX).
The 168 stream port buffers all lie in the 30 um strip along the west edge.

Reset synchronizer
------------------

The first run held both reset synchronizers at the south end of the column. In
scan shift mode ``ring_rst_n`` reaches the ring flops straight from its pin on the
north edge, and that run missed the 10 ns bound on it::

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_ring_node.ring_out_data[6]$_DFF_PP0_ (recovery check against rising-edge clock ring_clk)
   10.253   data arrival time
    9.735   data required time

The path ran 4.2 ns down the column to the bypass mux at the south end and 6 ns
back up. The ring reset synchronizer now stands in the north region with the ring
node.

.. list-table::
   :header-rows: 1

   * - Figure
     - Both synchronizers south
     - Ring synchronizer north
   * - Functional setup WNS / TNS (ns)
     - 0.305 / 0.000
     - 0.020 / 0.000
   * - Scan shift setup WNS / TNS (ns)
     - -0.518 / -7.259
     - 1.910 / 0.000

The functional WNS moved with the RTL between the two runs, not with the region.

Worst paths
-----------

The worst functional paths all start at the rank's scan index and end in the rank::

   0.020   40  u_rank.scan[1]$_DFFE_PP0P_/Q -> u_rank.found$_DFFE_PP0P_/D
   0.059   39  u_rank.scan[1]$_DFFE_PP0P_/Q -> u_rank.best_rsrp[15]$_DFFE_PP0P_/D
   0.321   40  u_rank.scan[1]$_DFFE_PP0P_/Q -> u_rank.order[18]$_DFFE_PP0P_/D

The index selects one slot's 41-bit RSRP through a 16-way mux and compares it. One
``sg13g2_nand2_1`` of the index decode drives 0.11 pF at a 1.0 ns slew and takes
0.97 ns of the path. No timing repair runs at this stage.

The area in the run table counts standard cells and macros, the four partitions
included.

Constraints
-----------

The early sign-off run on the placed DEF, with the partition's views of this run,
passes in both modes::

   PASS  constrained  19 of 19 items passed, 20 s
         note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 20 s
   PASS  exceptions   3 of 3 items passed, 20 s

The floorplan check passes 43 items over both levels, and fails the spoiled case
of tests/cases/floorplan_check on the two items spoiled.

What was not run: clock tree, routing, the fast corner and hold. The partition's views carry no clock tree, so the slack at the
partition ports assumes the top and partition registers see one clock edge.
