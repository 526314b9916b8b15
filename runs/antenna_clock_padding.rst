Partition clock padding for the insertion window
================================================

The second review of the plan asks for an insertion window of 4.3 to 5.1 ns
from the block pin to every sink, so that the block matches the demodulator and
the bridge. The unpadded partition tree reaches its sinks 0.95 to 1.07 ns after
its clock port, so with the top's branch of 2.0 to 2.4 ns every sink would land
near 3.2 ns, under the window.

We padded the partition's tree at its root, beside the clock port, with delay
cells and buffers until the mean insertion inside the partition was about
2.4 ns (the stage inserted four cells). The tree then reached its sinks 2.36 to
2.48 ns after the port.

.. list-table:: Slow corner, with extracted wires after the ECO stage
   :header-rows: 1

   * - Run
     - Insertion in the partition (ns)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
   * - unpadded
     - 0.95 to 1.07
     - -0.001
     - -0.001
     - 0.108
   * - padded
     - 2.36 to 2.48
     - -0.087
     - -0.257
     - 0.045

The worst path after padding is the mask input::

   Startpoint: mask_keep (input port clocked by clk)
   Endpoint: u_tap_stream.mask_keep_in$_DFF_PN0_
     4.751   clock network delay (propagated)     launch, late source latency 2.4
     7.500   input external delay
     ... six hold buffers and a delay cell, 1.31 ns
     4.117   clock network delay (propagated)     capture, early source latency 2.0
    -0.087   slack (VIOLATED)

The port budget counts from the mean arrival, but launch takes the late source
latency and capture the early one, and the 5% derate now acts on 2.4 ns of tree
instead of 1.0 ns. Hold at the fast corner then needs more delay on the port
path than setup at the slow corner leaves, so the ``mask_*`` and ``tap_*``
budgets (2.2 ns inside) can no longer both be met.

Decision: the padding was taken out again, and the window stays open in the
review table. Meeting it needs the rebudget that the flat run decides: a
narrower source latency range per corner, or a smaller ``mask_*`` budget
outside the partition, so that the longer tree keeps both setup and hold.
