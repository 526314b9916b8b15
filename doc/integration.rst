Integration notes
=================

These notes are for the chip team that places Otemanu-MCA. The ports,
registers and protocols are in the interface notes; the floorplan, clocks and
budgets in the specification.

Views
-----

``make`` builds every view from the repository and the installed tools. None is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Top ``mca_top``
     - Partition ``mca_antenna``
   * - GDS
     - build/mca_top/final.gds (the partition GDS merged four times)
     - build/mca_antenna/final.gds
   * - LEF
     - written from build/mca_top/final.odb
     - build/mca_antenna/abstract/mca_antenna.lef
   * - Liberty
     - written from build/mca_top/final.odb
     - build/mca_antenna/abstract/mca_antenna_{slow,typ,fast}.lib, each
       written in a session of its own from an SDC without a driving cell
   * - Netlist
     - build/mca_top/final.v
     - build/mca_antenna/final.v
   * - SPEF
     - build/mca_top/final_{slow,fast}.spef
     - build/mca_antenna/final_{slow,fast,typ}.spef
   * - SDC
     - constraints/mca_top.func.sdc, constraints/mca_top.scan_shift.sdc
     - constraints/mca_antenna.func.sdc, constraints/mca_antenna.scan_shift.sdc

The partition has one constraint set for all four instances. Its port budgets
and the source latency of its clock (2.2 ns, 2.0 early to 2.4 late) stand in the
specification, section Budgets.

Clocks
------

``clk`` enters at the south edge and ``ring_clk`` at the north edge, and the
two are asynchronous. The top's trunk of ``clk`` reaches each partition's clock
port 2.19 to 2.22 ns after the pin at the slow corner (flat timing),
and the top's own registers are padded to the partitions' mean sink arrival.
Every sink of ``clk`` is reached 2.85 to 3.12 ns after the pin. The block's
port delays count from that mean arrival, so a neighbour whose clock arrives
later than ours sees its budget shrink by the difference. The plan asks for up
to 5.1 ns and a review asks for a window of 4.3 to 5.1 ns; the window is not
met yet (see runs/antenna_clock_padding.rst).

Power
-----

The block's supply pins are the ends of its TopMetal2 straps on the west and
east edges (16 um wide at a 50 um pitch, 9 um apart where they run side by
side). The partitions carry their grid on Metal5 and TopMetal1 and are joined to
the top's TopMetal2 by vias only. The static IR drop budget is 2.0% inside a
partition and 1.0% in the top.

Test
----

Scan is full scan with mux-D flops, eleven chains at ``scan_in`` and
``scan_out``: chains 0 to 7 in the partitions (two each, ``u_ant0`` first), 8
and 9 on ``clk`` in the top and 10 on ``ring_clk``. Shift runs at 40 ns with
``scan_en`` and ``test_mode`` high; ``test_mode`` takes both resets from their
pins. In functional mode both are held low.
