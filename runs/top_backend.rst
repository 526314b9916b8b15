Top back end
============

The first clock tree, routing, closing ECO and GDS of the top, on the routed
partition's views (its abstract from the routed database with its clock tree) and
the partition's GDS in all four places. Timing is at the slow, typical and fast
corners in both modes, with 5% derates and, from routing on, extracted parasitics
with capacitance 12% up at the slow corner and 12% down at the fast one.

Clock structure
---------------

The top's own tree and the ring clock's tree are built by the tree builder from
their pins, with buffers of every size and leaves of at most seven registers. The
two SRAM clock pins are off the clock while it runs and then join the nearest leaf
of clk that has room and no clock gate above it (25 and 46 um away). The first
routed top had hung bank 0 on a leaf behind a metrics window gate, which sign-off's
equiv and gatesim caught (``u_profile.g_bank[0].u_main.u_macro/A_CLK`` differs from
the synthesised netlist).

The partitions get a trunk of their own, laid by script. It leaves the clock pin,
runs west along the south edge to x = 1,621.6 um, 12 um east of the partitions'
halo, and north to the mean height of the four partition clock pins (2,463.6 um).
There it splits north and south, splits again halfway between each pair of pins,
and ends beside each pin, so that all four branches have the same length and the
same buffers. A ``sg13g2_buf_16`` stands at least every 400 um, 24 in all.

Both trees are padded by the clock pin with ``sg13g2_buf_4``: the branches up to
2.2 ns at the partition clock ports, and the top's registers up to the partitions'
mean sink arrival, the branch plus the mean of the shortest and longest clock tree
path in the partition's slow view (0.827 ns at the branch's slew). A padding cell
adds less on extracted wires than on the placement estimates that size it, and the
trunk was 0.29 ns faster once extracted::

   round 1: branches -0.267 ns and top registers -0.202 ns from their targets
   branch padding: +1 cells of 0.227 ns for +0.267 ns, 1.904 to 2.132 ns on placement estimates
   round 2: branches -0.100 ns and top registers +0.059 ns from their targets
   round 3: branches +0.031 ns and top registers +0.059 ns from their targets

The closing ECO therefore sets both chains again on the extracted wires, in rounds
that each route the change, until both lie within 0.08 ns of their targets. It
ended with two branch and two top padding cells.

Late arrivals at the slow corner, derated, from the flow's reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Clock tree (estimated)
     - Routed (extracted)
     - Final (extracted)
   * - Branches u_ant0 to u_ant3 (ns)
     - 2.0 to 2.4
     - 2.152 to 2.153
     - 1.931 to 1.934
     - 2.230 to 2.233
   * - Branch spread (ns)
     - 0.2
     - 0.001
     - 0.003
     - 0.003
   * - Top registers on clk, mean (ns)
     - partition mean sink
     - 3.055 (2.980)
     - 2.825 (2.760)
     - 3.086 (3.058)
   * - Sinks of clk, earliest to latest (ns)
     - 4.3 to 5.1
     - 2.979 to 3.099
     - 2.720 to 2.940
     - 2.981 to 3.201
   * - Skew over every sink of clk (ns)
     - 0.8
     - 0.120
     - 0.220
     - 0.220
   * - Registers on ring_clk (ns)
     -
     - 0.935 to 1.015
     - 0.956 to 1.065
     - 0.956 to 1.065

The insertion window of 4.3 to 5.1 ns is missed by every sink. With the branch
held to 2.4 ns at most, the partitions' sinks reach 4.3 ns only if the partition's
own tree takes at least 1.9 ns from its clock port, and the routed partition's
takes 0.74 to 0.91 ns (its slow view). The top's registers are balanced to the
partitions, as the skew limit asks, so they miss the window too. Meeting it needs
about 1.5 ns of padding at the partition's clock root, within its 2.7 ns budget;
the top's flow then follows by itself, because it reads the tree path from the
partition's view.

Reset trees in shift mode
-------------------------

In scan shift the resets reach every register and partition straight from their
pins, bounded by 10 ns. The input delay of the bound counts from the register near
the mean clock arrival, so once the tree stands the bound starts 2.9 to 3.1 ns late.
Placement had driven the main reset from its test mux to 5,378 pins through 998
buffers about 100 um apart, 1.3 ns a millimetre. The first routed top missed::

   fail recovery/scan_shift/slow_1p08V_125C: -0.82853 ns (at least 0), rst_n to u_cdc.pending_config[60]$_DFF_PP0_/RESET_B; 290 of 5572 endpoints miss
   fail setup/scan_shift/slow_1p08V_125C: -0.93554 ns (at least 0), rst_n to u_ant0/rst_n; 4 of 11722 endpoints miss

The clock tree stage now takes out the buffer trees behind both test muxes (1,022
buffers) and builds them again, and every repair from then on times both modes
together, each at its own slow and fast scenes. Repair may add no inverters after the tree,
because it buffered with pairs of them, which the scan chain walk does not follow.
The buffers that placement put at the signal ports are held, since repair once took
out the one on ``ring_rst_n`` and sign-off's electrical check then failed.

Routing
-------

A diode (``sg13g2_antennanp``) stands beside each partition input pin and beside
each gate that a partition output drives, 430 in all, placed before global routing
and checked again after each repair; antenna repair added one more. Global routing
had no overflow, and detailed routing ended with no violation. Signals use Metal2
to TopMetal1: 2,221,977 um of wire and 224,147 vias in the final layout. The rows
are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS func / shift, slow (ns)
     - Hold WNS, fast (ns)
     - Cells (area um2)
   * - Placement (ideal clocks)
     - 0.252 / 1.910
     - -0.411 (slow)
     - 23,787 (528,270)
   * - Clock tree
     - 0.593 / 2.319
     - 0.100
     - 25,204 (557,645)
   * - Routed, extracted
     - 0.633 / 2.640
     - 0.077
     - 25,823 (561,680)
   * - Final, extracted
     - 0.633 / 2.379
     - 0.131
     - 26,587 (567,361)

Cells count diodes and leave out fill. The top stages run in about two minutes from
placement to GDS.

GDS
---

The final DEF is merged with the kit's cells and the profile SRAM, and with
``build/mca_antenna/final.gds`` for all four partitions. A file is read only if the
design places one of its top cells, and every cell that it shares with one read
before must cover the same area on every layer. Both rules matter here: the 1024x32
and 512x32 SRAM layouts share two subcells by name that differ (a marker on layer
189 against 235), and the partition's GDS holds each shared SRAM subcell twice over,
shapes duplicated, which the comparison accepts. The project's TopMetal2 check
passes the top's GDS (198 wide shapes, no violation).

Sign-off
--------

The whole run on the final layout (``build/signoff/mca_top``) used the top's
sign-off configuration with two more lines, the kit's extra DRC rules off and a
patience of 3, because the extra rules alone took over an hour on the partition.
The partition is a black box in DRC and LVS there, since its own run passed both on
the same GDS. Against the earlier layout run, made before the partition's run had
finished, the deck had flagged 8,192 ``metal1_pin_Offgrid`` markers inside the kit's
SRAMs within the partitions (the kit's SRAM layouts hold Metal1 pins off the 5 nm
grid); they are not the top's.

::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 2873 of 5710 registers' next states differ from the RTL: u_metrics.g_window[0].count_stored[0], ...
   ERROR mutants      with no mutant on, run test=workload of mca_tb does not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for mca_top
   SIGNOFF FAIL mca_top (not signed off): 28 passed; failed: mutants, rtl, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup / hold slack, worst mode and corner (ns)
     - 0.778 / 0.092
   * - Clock latency / skew / port skew (ns), top registers only
     - 2.928 / 0.198 / 0.114
   * - Clock slew at the typical corner (ps)
     - 67.3
   * - Static IR drop (%, mV)
     - 0.077, 0.92
   * - Utilisation (%)
     - 81.1
   * - Placed cells, router violations
     - 26,587, 0

The rtl failure lies between the synthesised netlist and the RTL, since equiv
proves the final netlist equal to the synthesised one. The registers that differ
are those behind the metrics window and rank clock gates. The mutants error is in
the RTL as Yosys reads it.

Own checks
----------

Flat timing across both levels (``make check-flat CHECK_STAGE=final``) passes 216
items and fails the review window alone::

   FAIL review window func slow clk: 2.954 to 3.201 (4.3 to 5.1)
   FAIL review window scan_shift slow clk: 2.954 to 3.201 (4.3 to 5.1)

The stricter antenna deck of the kit (a diode counts only where it stands) found no
marker in the top's GDS in 17 minutes. The TopMetal2 spacing check passes (198
wide shapes).

``make check-scan CHECK_STAGE=final`` fails inside the routed partition, whose
repair buffered a scan path with inverter pairs
(``u_symbol_buffer.capture_select``); the top's chains hold none.

Not run: the kit's extra DRC rules and density on the top, and the clock slew check
(no constraint sets a clock slew limit).
