Top placement on stand-ins
==========================

The first runs of the top's floorplan, power grid and global placement, made
before the top RTL and the placed partition existed. The netlist was a stand-in of
the top with the real ports, four black-box partitions, the two profile SRAMs and
about 18,400 logic cells. The partition was an abstract written from the planned
outline (1,620 by 1,246 um) and the partition ports, with the plan's first port
budgets as its Liberty arcs. Neither stand-in is kept. Timing is at the slow corner
with ideal clocks and parasitics estimated from the placement.

Unit regions
------------

With the placer left alone, the ring node and the configuration hand-over settled
between 3,000 and 4,000 um, pulled towards the sequencer, about 1,100 um short of
the ring pins on the north edge. The reset synchronizers went to 1,000 um.

We now hold the registers of ``u_ring_node`` and ``u_cdc`` in a region at the
north end of the column, and the main reset synchronizer in one at the south end.
The regions are inclusive, so repair buffers may still go there. Two faults were
found on the way:

- A region made before the scan swap lost its members, because the swap deletes
  and creates every flop. The regions are now made after it.
- An inclusive region whose members had been added through a group was ignored by
  the placer. Members are now added to the region itself.

Scan chains
-----------

The floorplan check failed its first run on the placed stand-in::

   FAIL mca_top:scan_cover  4848 scan flops, 18 on no chain

Timing-driven placement had resized 18 scan flops, and the stitcher took only
``sg13g2_sdfrbpq_1``. It now takes every cell with a scan data pin, and all 4,848
flops lie on chains 8 to 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - No regions
     - Regions, all flops stitched
   * - Setup WNS / TNS (ns)
     - 0.172 / 0.000
     - 0.083 / 0.000
   * - Ring node registers north of 4,500 um
     - 0 of 283
     - 283 of 283
   * - Scan flops on no chain
     - 18
     - 0
   * - Standard cell area (um2)
     - 469,545
     - 472,196

The area in the run table counts standard cells and macros, the four partitions
included.

What was not run: clock tree, routing, the fast corner and the scan shift mode.
The hold figure (-0.248 ns) is read with ideal clocks and means nothing yet.
