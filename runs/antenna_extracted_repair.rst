Partition repair on extracted wires
===================================

After port buffers and the tighter output delays, sign-off still failed two port
paths of the routed partition by a few picoseconds, while the flow's report of the
same layout said -0.12 ns on other paths. The flow and sign-off did not see the
same wires.

Cause
-----

The router's timer takes extracted parasitics only through a SPEF. The route stage
extracted and then timed on what was left of the global-route estimates. Once the
SPEF was written and read back, the flow's arrival at ``tap_power[18]`` equalled
sign-off's to the picosecond (5.1783 against 5.1773 ns)::

   fail setup/func/slow_1p08V_125C: -0.022796 ns, mask_keep to u_tap_stream.mask_keep_in$_DFF_PN0_/D
   fail output_setup/func/slow_1p08V_125C: -0.017195 ns, u_tap_stream.tap_power[18]$_DFFE_PN0P_/Q to tap_power[18]

On extracted wires the port and reset paths come out 0.1 to 0.2 ns slower than the
global routes foretold. These paths have little room between setup at the slow
corner and hold at the fast one (both lose the 0.4 ns of source latency spread), so
no margin at global route covers them.

Fix
---

- Each stage reads its extraction as one SPEF a corner, with capacitance 12% up at
  the slow corner and 12% down at the fast one, as sign-off takes the kit's rules.
- The typical corner is loaded too, so that the register that port budgets refer
  to is picked over the same corners as in sign-off.
- A scripted ECO stage (``eco.tcl``) repairs setup (margin 0.05 ns) and hold
  (margin 0.1 ns) once more on the extracted wires of the routed partition, routes
  the changes incrementally, fills and writes the final views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Flow setup slack, slow, extracted
     - -0.119 ns
     - -0.001 ns
   * - Flow hold slack, fast, extracted
     - 0.051 ns
     - 0.108 ns
   * - Sign-off setup slack
     - -0.023 ns (before the ECO)
     - 0.028 ns
   * - Sign-off hold slack
     - 0.027 ns
     - 0.104 ns
   * - Hold buffers
     - 927
     - 1,318
   * - Standard cell and macro area
     - 1,006,484 um2
     - 1,008,890 um2

The ECO added 391 hold buffers and 56 delay cells, most on port and SRAM data
paths, and rerouted them with no router or antenna violation. Slack, electrical
and clocks then pass at all three corners in both modes.

The remaining flow setup miss of 1 ps is on ``tap_power[0]``, where the flow asks
0.4 ns of the output budget and its timer credits 0.437 ns. Sign-off measures
0.028 ns there, because it picks a reference register 0.1 ns later.
