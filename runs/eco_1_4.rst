Metal-only change 1.4
=====================

Release 1.4 keeps the status word of ``top_cdc`` (``status_events``, 6 bits,
and ``status_symbols``, 8 bits) out of the main reset (Design review, H9). The
RTL change (commit 77fc3f9) was mapped onto release 1.3.1's routed top in
metal only, after the pattern of release 1.1: ``make base-mca_top`` rebuilds
1.3.1's top from its RTL with 1.3.1's ``top_cdc`` from ``rtl/base``, and the
scripted stage ``flow/mca_top/spare_eco.tcl`` (``make spare-eco-mca_top``)
changes it. The partition is not touched.

Base
----

The base build ran every stage of the top from synthesis, with the partition's
views of the 1.3.1 build, in 3.5 minutes. Its final views are 1.3.1's byte for
byte (first 16 hex digits of the SHA-256):

.. code-block:: text

   118c0f62585cd0a1  build/mca_top_base/final.def   (1.3.1 build: 118c0f62585cd0a1)
   a511df6239b45dbd  build/mca_top_base/final.v     (1.3.1 build: a511df6239b45dbd)
   0ae5afe4b635cf7f  build/mca_top_base/final.odb   (1.3.1 build: 0ae5afe4b635cf7f)

Change
------

Each of the 14 registers keeps its cell, place and scan link. Its reset pin
leaves the main reset tree and goes to a logic 1. The stage finds the
registers by name, then the free spares whose output is open, whose every
input is on a tie-low net and whose kind gives 1 for inputs at 0 (inverter,
NAND2, NOR2). It puts the registers in two groups of seven, in order along the
column they stand in, and gives each group the nearest such spare. Both came
from island 1, 100 to 190 um north of the registers:

.. list-table::
   :header-rows: 1

   * - New net
     - Driver
     - Reset pins
     - Left net
   * - ``u_cdc.status_hold_high_0``
     - ``spare_1_nand2_1`` (inputs on ``spare_1_tie_0``)
     - ``status_events[0]`` to ``[5]``, ``status_symbols[0]``
     - ``net5894`` (6), ``net5883`` (1)
   * - ``u_cdc.status_hold_high_1``
     - ``spare_1_nor2_2`` (inputs on ``spare_1_tie_1``, ``spare_1_tie_2``)
     - ``status_symbols[1]`` to ``[7]``
     - ``net5883`` (1), ``net5884`` (6)

The reset buffer ``load_slew5883`` keeps its input and now drives ``net5884``
with no load. A metal-only change cannot remove it, and freeing its input would
leave a floating gate (Design review, S8).

The stage's log:

.. code-block:: text

   free spares with a high output: 120
   nets rerouted: 5 (net5883, net5884, net5894, u_cdc.status_hold_high_0, u_cdc.status_hold_high_1)
   spares kept: 336 cells, sg13g2_a21oi_1 24, sg13g2_buf_1 24, sg13g2_buf_4 24, sg13g2_inv_1 36, ...
   router violations: 0, antenna violations: 0
   extracted, slow: setup 0.580, tns 0.000, hold 0.347
   extracted, fast: setup 2.127, tns 0.000, hold 0.128
   extracted, shift_slow: setup 2.262, tns 0.000, hold 0.347
   extracted, shift_fast: setup 6.764, tns 0.000, hold 0.128

Every extracted figure equals the base's, and the whole stage takes about 20
seconds. A first run matched no register, because the name patterns lost
their escaped brackets when Tcl read them as a list; the stage now matches a
regular expression and fails unless it finds exactly 14 registers.

Checks of the change
--------------------

- Sign-off ``--only frozen,equiv,structure`` (``build/so_eco14``) against the
  base's final DEF: frozen 5 of 5 (base layers, placement, pins, outline,
  clock tree), with 0 cells added, removed, resized or moved and 5 nets
  rerouted; equiv 6 of 6 against the synthesis of 1.4's RTL; structure 6 of
  6. No ``except`` entry was needed, since no register joined the clock tree.
- ``make equiv-mca_top``: the equivalence checker proves the final netlist
  equal to 1.4's RTL, with ``clk`` and ``ring_clk``, ``scan_en`` at 0 and the
  partition and SRAMs compared at their pins, in 9 s.
  ``make equiv-mca_top-fault`` gives it the base's netlist, whose 14 registers
  still take the reset, and it finds the difference (28 s).
- ``make check-scan CHECK_STAGE=final``: every chain shifts at 40 ns.
  ``make check-flat CHECK_STAGE=final``: 223 passed, 0 failed, with the two
  spares counted as taken.
- ``make check-handover-margin`` on the changed top: worst margin 7.829 ns
  (status hand-over, slow, 10.0 ns), against 7.842 ns on 1.3.1's.
- The full sign-off of the top on this layout (``build/so_top14``, before the
  testbench's 80 ns resets) passed 30 checks and failed two records:
  excepted endpoints 12,024 against 12,050 recorded for 1.3, and the
  partition's report, which was older than the change to ``rtl/top_cdc.sv``
  (Design review, S9). The release run records them again.

Not done
--------

- The change was not tried with a gate-level simulation of the reset
  sequence beyond sign-off's gate-level runs of the bench.
- The two spares' outputs carry no transition, so their slew figure (0 to
  7 ps) says nothing about the nets' quality. Their loads are 0.07 and
  0.06 pF against the 0.3 pF limit.
