Partition first route
=====================

The first clock tree, routing and GDS of the placed partition, judged by the
sign-off timing groups alone (slack, electrical and clocks). The tree and the
repairs run at the slow and fast corners together, with a hold margin of 0.1 ns.

Clock tree
----------

The tree builder first gave the four SRAMs a tree of their own, which reached
their six clock pins 0.7 ns before the flops (0.34 against 1.04 ns at the slow
corner). We now take the SRAM clock pins off the clock for the build and join each
to the leaf net of the nearest flop afterwards. Leaves are built with seven flops,
so that every leaf keeps room for one SRAM pin under the fanout limit of 8. The
SRAM pins then arrive with the latest flops.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Value
   * - Clock buffers
     - 346
   * - Latency from the clock port, late and derated
     - 0.947 to 1.067 ns (limit 2.7)
   * - Largest clock net fanout
     - 8
   * - Port registers from the mean arrival (sign-off)
     - 0.060 ns (limit 0.5)
   * - Clock pin slew at typical (sign-off)
     - 74 ps (limit 150)

Without a buffer distance the tree had 0.9 ns of latency, against 1.3 to 1.5 ns
with 160 or 200 um, so none is set.

What sign-off found
-------------------

::

   fail port_buffers: 88 ports meet logic with no buffer or pad between
   fail setup/func/slow_1p08V_125C: -0.006914 ns, mask_valid to u_tap_stream.mask_valid_in$_DFF_PN0_/D
   fail output_hold/func/fast_1p32V_m40C: -0.27314 ns, u_tap_stream.tap_floor$_DFF_PN0_/Q to tap_floor;
        49 of 49 endpoints miss, by 11.5 ns in all

- The placement has no port buffers. The clock tree stage now puts one on every
  port that switches before the tree is built.
- The router's timer gives an output path credit for the clock path that its
  register shares with the reference register of the port budget, which includes
  the 0.4 ns between early and late source latency. Sign-off gives none, so the
  flow saw 0.09 ns of hold on ``tap_floor`` where sign-off saw -0.27 ns. Behind the
  tree the flow now reads every output delay 0.4 ns tighter, at setup and at hold.
- The input paths (``mask_valid``, ``mask_keep``) sit between the setup limit at
  the slow corner and the hold limit at the fast one. Both take the 0.4 ns of source
  latency spread, which leaves about 0.3 ns at the slow corner for the hold cells.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First route
     - With port buffers and tighter outputs
   * - Setup slack
     - -0.007 ns
     - -0.023 ns
   * - Output setup slack
     - 1.219 ns
     - -0.017 ns
   * - Output hold slack, fast
     - -0.273 ns
     - passes
   * - Hold slack
     - 0.046 ns
     - 0.027 ns
   * - Ports without a buffer
     - 88
     - 0

The second run is taken up in the record of the extracted repair.

Not run here: the layout, deck and bench checks, which the full sign-off run covers.
