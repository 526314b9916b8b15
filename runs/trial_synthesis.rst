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

Derivative at 24 cells
----------------------

For release 1.5 we synthesized release 1.4's RTL at both sizes with the same
script and settings (slow corner, the layout estimate, the partition as a
black box): ``mca_top`` as it stands and ``mca_top_c24`` with the project
define ``MCA_TOP_C24``. The 12-cell netlist came out byte for byte equal to the
one that ``make synth-mca_top`` writes (sha256 9a13e143...).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mca_top`` (12)
     - ``mca_top_c24`` (24)
   * - cells, all
     - 20,779
     - 28,578
   * - logic cells without buffers and ties
     - 19,686
     - 26,993
   * - registers
     - 5,784
     - 9,234
   * - area with macros (um2)
     - 7,941,185
     - 8,314,336
   * - of it standard cells (um2)
     - 426,240
     - 639,951
   * - layout estimate, clk 9.0 ns
     - met, 0.23 ns spare
     - met, 0.28 ns spare
   * - worst slack, ideal clock, fan-out wires, before repair (ns)
     - -2.203
     - -3.185
   * - endpoints below 0 before repair
     - 486
     - 1,087

Registers by unit at 24 (12): metrics 5,435 (3,118), rank 1,240 (659), results
603 (603), hand-overs 571 (331), combiner 465 (465), sequencer 389 (268), ring
node 293 (173), profile 234 (163). The area with macros counts the four
partitions (7,234,580 um2) and the profile SRAMs (two 1024x32 at 12; two
1024x32 and two 512x32 at 24).

The worst paths before repair at 24:

- metrics: ``cell_floor`` through the 36-bit floor sum onto the window bus,
  which fans out to 24 windows with no buffer yet (1.57 ns on the last net),
  -3.185 ns; 1,035 endpoints below 0, nearly all window registers behind the
  shared bus;
- rank: the RSRP compare of the selection, -0.777 ns (31 endpoints);
- combiner: the threshold product, -0.552 ns (21 endpoints).

The layout estimate, which counts the buffers that layout adds, meets 9.0 ns
at both sizes; its latest paths are the combiner's power sum (+0.285 ns) and
the metrics' power sum (+0.286 ns) at 24.

The count is 2% under the planned 27,500 cells, so the specification keeps
its planned size. No RTL change was made for 24 slots before the first
placement.
