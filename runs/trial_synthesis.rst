Trial synthesis and the choice of NUM_CELLS
===========================================

We synthesized both levels once the RTL was complete, at the slow corner with
the layout estimate, 5% derates and 0.3 ns of setup uncertainty, and counted
logic cells without buffers and ties. The top was synthesized with the
partition as a black box, at three values of ``NUM_CELLS``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_CELLS``
     - Cells
     - Registers
     - Area (um2, with macros)
     - Worst slack, ideal clock (ns)
   * - ``mca_antenna``
     -
     - 14,179
     - 1,963
     - 934,317
     - estimate met, 0.008 spare
   * - ``mca_top``
     - 12
     - 19,771
     - 5,539
     - 687,268
     - -1.24
   * - ``mca_top``
     - 16
     - 22,138
     - 6,655
     - 755,216
     - -1.07
   * - ``mca_top``
     - 24
     - 27,340
     - 8,988
     - 1,057,392
     - -1.37

At 16 the top splits into metrics 12,862 cells (3,869 registers, mostly the slot
windows and their 16-to-1 read multiplexer), combiner 2,917, rank 1,948,
sequencer 1,354, results 1,139, ring node 1,031, profile 510 and hand-overs 481.
A slot costs about 600 cells on a fixed part of about 12,700, so no value from 12
to 24 reaches the planned 13,000.

Decision
--------

We set ``NUM_CELLS`` to 12, the value nearest the plan, and corrected the top's
planned size in the specification to 20,000 cells. Each profile bank stays one
1024x32 (768 words used). The partition, at 14,179 cells against 16,000, keeps its
planned size.

The ideal-clock slack of the top counts wires by fan-out only, before repair.
Its worst paths are the S1 running sum in the metrics (-1.07 ns at 16), the
combiner's threshold product (-0.75 ns) and the floor sum (-0.71 ns). The
partition's placed timing is in the record of its first placement.

Not done: the windows could live in the profile banks' unused words, which
would save about 6,000 cells at 16 slots. That changes the plan's memory use
and was not taken up.
