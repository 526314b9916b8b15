Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. A second review of the plan
followed later. Each finding below was worked as a concrete case; the plan was
then fixed as the table says, and each row names the test or run that covers
it. Bench runs are named by their plusargs (``+test=NAME``); model checks are
in ``tests/model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Cell 0, slot 0, symbol 0: pilot 0 needs c(20) and c(21), but a 1,600-step
       advance gives c(0) and c(1); 152 of 200 pilots get the wrong sign and the
       cell reads as absent.
     - serious
     - Advance 1,620 steps (x2 matrix and x1 constant for 1,620).
     - Model checks of the pilot signs against the standard's formula for six
       cell IDs, three slots and both symbols, and the 1,600-step control;
       bench ``workload``, every record compared with the model.
   * - 2
     - One path on tap 0 with a rectangular 200-bin spectrum: the last 64 taps
       average 26.6 dB below the peak, so a floor taken there reads 16.5 dB
       high at a true SNR of 20 dB.
     - serious
     - Floor window taps 160 to 223, 32 taps clear of the head window on both
       sides; the SINR ceiling of the remaining leakage is derived (21.5 dB).
     - Signal-processing notes, SINR ceiling; model SINR checks; bench
       ``sinr`` up to the ceiling.
   * - 3
     - The Taps phase needed 448 port operations on bank A in 202 cycles, where
       404 are available, so noise taps would reach the inverse.
     - serious
     - No bank writes in Taps; a 128-bit keep register, applied as the first
       inverse stage reads.
     - RTL assertions in ``ant_fft`` (no write in Taps, at most two accesses a
       bank a cycle); bench ``workload``, whose later cells depend on the
       residual grid left by earlier ones.
   * - 4
     - Counted from capture done, the figure ranged from 2,686 to 4,910 cycles a
       cell, so a correct design would fail 2,700.
     - serious
     - Measured from the symbol's first cell command to its last result word
       accepted, over the cells processed.
     - Bench ``workload`` prints ``FIGURE cell_cycles``; the goal
       ``bench_cell_cycles`` is in the sign-off limits.
   * - 5
     - Two ring writes that swap two cell IDs straddle a symbol start, so one
       ID is measured twice; a ring reset held across a symbol start stalls the
       main loop.
     - serious
     - Shadow configuration with a commit; applied at a symbol boundary, never
       waited for; the transfer register is not cleared by the ring reset; a
       changed slot clears its window and rank; a repeated ID is refused.
     - Bench ``ring``, ``config`` and ``ring_reset``.
   * - 6
     - The partition reset register was neither asynchronous nor bypassed: the
       partitions accepted a word 7 ns after reset, and in shift a 0 through
       the register cleared all four partitions' chains.
     - serious
     - The register asserts with ``rst_n`` and releases on an edge;
       ``test_mode`` selects the ``rst_n`` pin after it.
     - Bench ``main_reset`` and ``both_resets`` (``ant_ready`` falls with
       ``rst_n``); the scan shift simulation through every chain, once chains
       are stitched.
   * - 7
     - ``NUM_CELLS`` = 24 needs 1,536 words a profile bank, over 1,024; the
       2048x64 macro neither fits the column nor meets timing.
     - serious
     - Above 16 each bank adds a 512x32 of the same width, and the column grows
       by about 400 um.
     - Trial synthesis record of the chosen ``NUM_CELLS``; the top's profile
       unit instantiates the 512x32 only above 16.
   * - 8
     - The floor sum completes at edge 67 and head tap 0 is compared at edge 68
       against the previous cell's threshold.
     - minor
     - Two idle cycles between floor and head taps (Taps 204 cycles, cell
       2,688).
     - RTL assertion in ``top_combiner`` that a cell's head taps meet that
       cell's threshold.
   * - 9
     - I = Q = -32,768 with both pilot signs -1 gives +65,536; a one-bit shift
       wraps to -32,768.
     - minor
     - Saturate LS and butterfly outputs at plus and minus 32,767.
     - Bench ``fullscale``; model saturation checks.
   * - 10
     - Read as planned cells, the limits would allow 48,000 synthesized cells.
     - minor
     - None. The limits' figure is a ceiling at twice the estimate; the
       estimates (16,000 and 13,000) stay the planned sizes, and
       ``NUM_CELLS`` aims at them.
     - Trial synthesis record of cell counts against the estimates.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A noise-free strong cell with a flat channel: the inverse keeps only
       head taps, so its leakage into taps 255, 254 and onwards stays in the
       grid at about -14 dB, and a second cell of the same shift 20 dB below
       reads far below its true SINR.
     - serious
     - The inverse also keeps wrap taps 224 to 255, each when its mirror head
       tap is kept. The model confirms -13.4 dB for the plan's rule and gives
       -26.0 dB for the new one (flat channel). The weak cell still reads about
       9 dB low, so the case stays open.
     - Model cancellation-depth checks; signal-processing notes,
       Cancellation.
   * - S2
     - Clock insertion is only capped: partitions reached at 3.6 to 4.3 ns pass
       every budget, yet the demodulator's data then arrive against a capture
       edge that the partition was not closed for, and ``ant_ready`` can change
       before the demodulator's flop captures.
     - serious
     - An insertion window, 4.3 to 5.1 ns at the slow corner, as a target of
       the clock tree and of the flat timing. Padding the partition's tree to
       2.4 ns broke its 2.2 ns port budgets (mask input -0.087 ns), so the
       window waits for the rebudget and stays open.
     - Flat timing check, insertion window item (fails: 2.85 to 3.12 ns);
       runs/antenna_clock_padding.rst.
   * - S3
     - With an odd number of listed cells the last cell of one symbol and the
       first of the next use the same single-port profile bank while its
       read-out is held by the host.
     - serious
     - The bank toggles after every processed cell, across symbols, and a cell
       starts only when the area it will write has been read out.
     - Bench ``stall`` (three listed cells, results held not-ready across the
       symbol boundary) and ``main_reset`` (a reset with results held after an
       odd number of cells).
