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
       9 dB low. Open: of the variants tried since, the edge fill reaches
       -80.5 and -43.6 dB on the flat and two-path channels but only -29.5 dB
       on tap 40, and reads an absent cell at +8.5 dB. Tapers reach -25.1 to
       -27.5 dB. None is built (specification, section Cancellation).
     - Model cancellation-depth checks and the depth target's expected
       failure; bench ``sinr``, weak-cell bound; signal-processing notes,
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

Edge fill review
----------------

The edge fill of the forward transform, as the specification gave it in
sections Per-cell schedule, Cancellation and "Forward transform, frequency to
delay", was reviewed before its RTL, against the requirements, the
specification and the frozen RTL of ``ant_fft``, ``ant_pilot_ls``, ``ant_ctrl``
and ``top_metrics``. Figures come
from the bit-exact model at a pilot magnitude of 6,000, ``THRESH`` 0x40 and
noise on the cell's own pilot group, as the mean of 8 seeds unless a row says
otherwise.

The documents' own figures reproduce. The depth is -80.5 dB flat and -43.6 dB
for the two-path channel, and -75.6 and -42.1 dB in the worst of 32 seeds, so
the target holds for both. The weak cell of the review symbol reads 1,366
against the bound of 576 (zero fill 234), and the ceilings and the SINR table
for a path on tap 3 match.

The fill can be built as planned, with no cycle added, so the bench's 2,669
cycles a cell stay as they are. Stage 0 issues
butterflies 0 to 127 in order, one a cycle with no gap, and the operand mux
sees butterflies 72 to 127 on 56 consecutive cycles, three cycles after issue.
LS(199) is written one cycle before ``start_forward``, and butterfly 72 reaches
the mux 75 cycles later, so the step has time to form. An accumulator holds
step x j exactly, and an arithmetic shift gives the model's floor. We compared
a 33-bit accumulator with the model for 20,025 pairs of ends and found no
difference. Nothing else reads bins 200 to 255 as input. The Taps phase and the
inverse read the forward output, which stage 7 writes to all 256 addresses,
and the Cancel phase reads addresses 0 to 199 only. No word overflows (``A0``
has 44 bits for at most 2^35), and the floor window sees 0.05 dB less noise
than with the zero fill.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 12

   * - #
     - Failing case
     - Severity
     - What must change, and what covers it
     - Status
   * - E1
     - A listed cell that is absent reads as present. On noise alone it keeps
       3.0 head taps on average, all in taps 0 to 7, and reads -11.6 dB (-7.6
       dB at the 95th percentile of 200 seeds), where the zero fill keeps none
       and reads 0. After a strong cell of its shift has been cancelled it
       reads -12.8 dB (strong cell on tap 0, 30 dB above the noise), +3.9 dB
       (tap 10, 30 dB) and +12.0 dB (tap 40, 40 dB), against -17.5, -17.1 and
       -17.6 dB for the zero fill (16 seeds). Record 11 of the bench case
       ``sinr`` shows it. Cell 17 is not sent in symbol 0x38 and reads 318 (0.9 dB) with 7
       kept taps, where the zero fill reads 0 with none. The fill spreads
       LS(0) and LS(199) over 56 bins, each end with the weight of about 18.5
       pilots, as a smooth ramp that lands next to tap 0 above the threshold.
       The strong cell's residue is largest at those edge pilots, 6.3 dB above
       pilots 50 to 149 for a strong cell on tap 2 (32 seeds).
     - serious
     - The specification needs a target for the reading of an absent cell,
       alone and after a strong cell of its shift at several delays. The fill
       must then be changed in the model until it meets that target and the
       two it has, for example with ends averaged over several edge pilots, or
       with the fill only for cells whose last reading stands clear of the
       floor. A bench record of an absent cell after a strong one covers it.
     - closed: the fill is not built
   * - E2
     - The delay figures move with the path delay, and no document says so. A
       noise-free path on tap 10 reads a mean delay of 8.6 taps and an RMS
       spread of 3.1 taps, where the zero fill reads 10.1 and 1.7. On tap 40 it
       reads 35.2 and 12.7 taps (zero fill 40.0 and 2.3), on tap 80 74.6 and
       19.8 (80.1 and 2.6), and on tap 100 85.5 and 34.8. At 30 dB the figures
       are the same within 0.1 tap. The ramp has no phase slope, so a delayed
       path leaves part of its power next to tap 0. With the standard's EVA and
       ETU profiles at 20 dB, noise on every subcarrier and 16 seeds, the RMS
       spread reads 7.8 and 20.6 taps
       against 8.2 and 22.8 (zero fill 8.2 and 21.9).
     - serious
     - Set a target for ``mean_delay_q8`` and ``rms_delay_q8`` over the head
       window, decide on the fill with it, and give the error against path
       delay in the specification, section SINR reading, and in the interface
       notes under record word 2.
     - closed: the fill is not built
   * - E3
     - The depth target holds only near tap 0. A noise-free single path
       reaches -42.8 dB on tap 3, -38.0 dB on tap 10, -35.2 dB on tap 20 and
       -29.5 dB on tap 40. Beyond about 55 taps the fill is worse than the
       zero fill, with -27.4 against -28.7 dB on tap 60, -16.4 against -27.9 dB
       on tap 80 and -15.2 against -21.7 dB on tap 120. Two equal paths on taps
       0 and 10 give -40.3 dB, and -39.9 dB in the worst of 16 seeds. The
       weak-cell bound is also set at the fill's best case. With the strong
       cell on tap 40 the weak cell reads 4.8 dB, and an absent cell reads
       +7.7 dB in the same place at 30 dB (E1).
     - serious
     - The target must name the delays it covers, and the specification must
       give the depth over the head window beside the zero fill. Every listed
       cell is captured with the one symbol timing, so a neighbour's paths can
       lie anywhere in the head window. Bench ``sinr`` then needs a review
       symbol with a delayed strong cell.
     - closed: the fill is not built
   * - E4
     - The SINR bias is given for one channel as if it held for all. The
       interface notes and the specification say 0.6 to 1.0 dB between 0 and
       30 dB and 1.7 dB at -5 dB, which is the path on tap 3 and close to the
       smallest bias. Over 16 seeds at 10 dB the bias is +0.55 dB on tap 3,
       +1.28 dB on tap 0, +1.29 dB on tap 1.1 and +1.23 dB for paths on taps 0
       and 5. At 0 dB it lies between +0.84 and +1.65 dB, and at -5 dB between
       +1.6 and +2.4 dB. ``rsrp`` moves with the delay too. S0 rises by 1.58 dB
       for a path on tap 0 and by 0.30 to 0.77 dB elsewhere, so cells of equal
       power differ by up to 0.95 dB (zero fill 0.49 dB). The ceiling keeps
       falling past tap 40, to 23.6 dB on tap 80 and 18.8 dB on tap 127, below
       the zero fill's 25.6 and 20.6 dB.
     - minor
     - Give the bias as a range over channels, the change of ``rsrp`` and the
       ceiling over the whole head window once, in the specification, and let
       the interface notes refer to it.
     - closed: the fill is not built
   * - E5
     - The bound of a profile word in the specification, section Ranges, is
       exceeded by the ``fullscale`` case itself, which reaches 4,294,705,160
       against the stated 4 x 32,767^2 = 4,294,705,156. A stream word of
       (-32,765, -32,768) with both pilot signs +1 gives LS (-32,767, -2), so
       ``P(n)`` reaches 4,294,705,172, 262,123 below 2^32 - 1.
     - minor
     - Correct the figure and its margin. The conclusion stands, and no
       profile word or floor saturates.
     - closed: section Ranges gives the zero fill's bounds with the rounding,
       and the ``fullscale`` case stays below them
   * - E6
     - A fill adder in series with the operand mux lengthens a long path.
       ``pipe_butterfly[3]`` to ``direct_word`` had 1.255 ns at first placement
       with 44 levels, and the partition closed at +0.028 ns. The operand words
       are unsigned slices, so an ``>>>`` in an unsigned expression shifts in
       zeros. The remark in section Per-cell schedule that bin 128 + b is not
       in the bank is wrong as well. Stage 7 of every transform writes all of bank A, so addresses 200
       to 255 hold the last cell's inverse output, or unknown data after power
       up, and the mux must replace them on every read.
     - minor
     - Hold the accumulator as LS(199) x 2^16 + step x j, set to LS(199) x
       2^16 when LS(199) is written and advanced one cycle ahead of the mux,
       and take the fill word from its upper 16 bits. It
       fits 32 bits with sign because the fill lies between the ends, it
       matches the model for the same 20,025 pairs, and it needs neither the
       adder after the accumulator nor a register for LS(199). Declare it
       signed, qualify it by ``pipe_valid[3]``, forward stage 0 and butterfly
       72 or above, and keep ``DEPTH`` at 7. One more stage adds 16 cycles a
       cell, and the schedule would count 2,704.
     - closed: applies to the fill only, which is not built
   * - E7
     - An accumulator that is cleared at the end of stage 0 and has no reset
       keeps a partial sum after a main reset between butterflies 72 and 127,
       and the next cell's fill starts from it. LS(0) and LS(199) cannot go
       stale, because ``start_forward`` follows only a whole Load, which writes
       both again. The ``main_reset`` run places its resets by traffic, so it
       meets those 56 cycles of a cell, or the 99 cycles between the writes of
       LS(0) and LS(199), only by chance.
     - minor
     - Reset the new registers with ``rst_n`` like the rest of ``ant_fft``, and
       set the accumulator afresh in every cell (at the write of LS(199) in
       the form of E6, or at butterfly 72) rather than clear it at the end of
       the stage, so that no sum carries into the next cell. Add to ``main_reset`` a reset at
       butterfly 100 of forward stage 0 and one in the Load phase after LS(0)
       is written, each followed by the case as from power-up.
     - closed: applies to the fill only, which is not built
   * - E8
     - No bench case reaches the top bits of the fill. The largest difference
       of the ends is 27,570 in ``fullscale``, 10,188 in ``sinr`` and 4,463 in
       ``workload``. A 32-bit accumulator first differs from the model at a
       difference of 33,347 and a 26-bit step at 29,178, so both would pass
       every case bit for bit.
     - minor
     - Add to ``fullscale`` a cell whose LS(0) and LS(199) are +32,767 and
       -32,767 in one component and the reverse in the other.
     - closed: applies to the fill only, which is not built
   * - E9
     - The model's depth check runs at 8,000 per pilot and reads -84.1 and
       -44.8 dB there. At the target's 6,000 the same seed reads -81.6 and
       -43.2 dB.
     - minor
     - Run the check at 6,000.
     - closed: the check of the depth target runs at 6,000 and is expected to
       fail on the contract
   * - E10
     - The expected words of all four model cases have changed, and the RTL is
       still that of the freeze. Until the RTL lands, the bench fails every
       case in the landing checks and in the sign-off of both levels, and the
       partition's SIGNOFF PASS belongs to the old RTL.
     - serious
     - Land the model, the cases, the testbench and the RTL together. Then
       harden the partition again, run the flat timing and the top with the
       new GDS in all four places. The fill adds 150 to 190 flops and their
       adders to a partition, 15,000 to 18,000 um2, about one point of
       utilization on the frozen core (51.9% now, 52% within 2 points).
     - closed: the RTL stays as frozen. The ``workload``, ``fullscale`` and
       ``config`` cases are back at the frozen words, and the current RTL
       passes all 12 bench runs, the new ``sinr`` included. The own check of
       the weak-cell bound fails (234 against 576) and stays open under S1

We decided not to build the fill. The contract keeps the zero fill, and the
variants that we tried are recorded in the specification, section
Cancellation.

Shared-pilots flag review
-------------------------

The ``shared_pilots`` flag of record word 0, bit 1, as the interface notes
define it in section Results, subsection Shared pilots, was reviewed before its
RTL. We read it against the specification (sections Per-cell schedule,
Arithmetic, Cancellation, and Spare cells and decap), the interface notes
(sections Symbol processing, Configuration, Resets and Results) and the frozen
RTL of ``ant_ctrl``, ``top_sequencer``, ``top_rank``, ``top_metrics`` and
``top_results``, and worked each case through the block in the order in which
it processes it. The flags of the bench cases were computed by the rule from
the expected words of the cases. The size comes from a synthesis of the flag
logic alone to generic two-input gates.

The rule is sound for what it claims. Equal IDs mod 6 do mean shared pilots,
a kept count of 0 does mean that nothing was subtracted, and the top holds
every input that the rule needs. Four passages need new wording (P5, P6, P9
and P10), and one bullet describes a case that cannot arise (P7). The logic is
more than three times the spare budget that the specification sets for this
change (P11), and the expected words of three bench cases change (P13).

.. list-table::
   :header-rows: 1
   :widths: 4 52 10 34

   * - #
     - Case and trace
     - Verdict
     - Proposed change
   * - P1
     - Equal ID mod 6 means shared pilots in symbols 0 and 4. ``ant_ctrl``
       (CELL GROUP) takes group g = (N mod 6 + v) mod 6, with v = 3 when the
       processing tag's symbol is 4 and 0 otherwise. The processing tag is set
       at the ``SWAP`` and is the same for every cell of the symbol. The Load
       phase reads words 100 g to 100 g + 99 and the Cancel phase writes back
       the same words, so a cell's cancellation reaches exactly the cells of
       its group. Because v is common to the symbol, two groups are equal
       exactly when the IDs are equal mod 6. Shifts that differ by 3 meet only
       across symbols 0 and 4, which are never processed together. The top
       needs no tag bit for the flag.
     - holds
     - None.
   * - P2
     - First cell of a symbol. The ``SWAP`` makes the new capture the
       processing buffer, and a complete capture has written all 600 words,
       so no residue of the symbol before is left. The sequencer sets place 0
       at the ``SWAP``, and the record reads 0, which is what the host needs.
     - holds
     - None.
   * - P3
     - Strongest cell first, the normal order. In the review symbol of
       ``sinr`` (tag 0x34) cell 5 is place 0 and keeps 18 taps, cell 10
       (shift 4) is place 1, and cell 17 (shift 5, like cell 5) is place 2
       and reads 1. That is record 8 with ``sinr_q8`` 234, the record of the
       weak-cell bound, so the flag marks the case it was made for. The flag
       changes no figure, and the weak-cell bound stays open.
     - holds
     - None.
   * - P4
     - A listed cell that is absent. With a kept count of 0 no head tap is
       kept, so no wrap tap is kept either, and taps 128 to 223 never are.
       The inverse then gives H = 0, E = 0, and each word is written back as
       ``sat16(y)``, which changes only a component of exactly -32,768, to
       -32,767. That is no residue, and no later record reads 1 for it. The
       absent cell's own flag follows the rule. In ``sinr``, cell 17 is not
       sent in symbol 0x38 and reads 0 with flag 1 (record 11), which tells
       the host that a reading of 0 may hide a cell under cell 5's residue.
       An absent cell that keeps a noise tap subtracts what its kept taps
       hold, noise and any residue on its pilots, so later cells of its shift
       read 1. That residue
       is small, and the host can size it from the earlier record's ``rsrp``,
       as for any other earlier cell.
     - holds
     - None. The interface notes may add that the size of a residue follows
       from the ``rsrp`` of the earlier records of the same symbol and shift
       (specification, section Cancellation).
   * - P5
     - A cell processed before a stronger cell of its shift. Slots without an
       RSRP go in slot order, which is the case in the first symbol after a
       configuration or a main reset, and a changed slot goes after every
       slot that has an RSRP. Cells can also change order of strength between
       symbols. In ``workload``, symbol 0x30 runs in slot order. Cell 6
       (shift 0) is place 1, keeps 2 taps and reads 0, and cell 0 (shift 0)
       is place 8, keeps 11 taps with ``rsrp`` 12,462,194 and reads 1. In
       symbol 0x34 cell 0 leads and cell 6 reads 1. So in 0x30 the flag marks
       the strong cell, whose residue from cell 6 lies about 26 dB below the
       far weaker cell 6, and leaves unmarked the weak cell, which carries
       cell 0's pilots with nothing cancelled. For the review case the specification gives
       -16.0 dB without cancellation, against 10.2 dB for the weak cell
       alone. Marking it in the block would take the order and IDs of the
       whole symbol from the sequencer, which is beyond a spare-cell change.
     - change needed
     - Add to the bullets of subsection Shared pilots: "A cell that is
       processed before a stronger cell of its shift carries that cell's
       pilots uncancelled, and its flag is 0. This happens in the first
       symbol after a configuration or a main reset, where slots without an
       RSRP go in slot order, and when cells change their order of strength
       between symbols. The host finds such a record by a later record of
       the same symbol and shift with a larger ``rsrp``."
   * - P6
     - A reading taken over several symbols. The flag speaks of this symbol,
       while ``sinr_q8`` and both delay figures are taken over the slot's
       window of up to 8 symbols (word 0 [24:21]). With ``ACC_LEN`` 2 in
       ``workload``, record 18 (cell 6, symbol 0x34) reads 1, and its window
       also holds symbol 0x30 of P5. If a cell reads 1 in one symbol and 0 in
       the next, after a change of order, the second record's reading still
       carries the first symbol's residue. A flag kept over the window would
       need a sticky bit for every slot, cleared with the window, which is
       ``NUM_CELLS`` flops more.
     - change needed
     - Add to subsection Shared pilots: "The flag speaks of this symbol only.
       ``sinr_q8`` and the delay figures are taken over the slot's window, so
       they may carry a residue when any record of the slot in the window
       reads 1. A record whose count (word 0 [24:21]) is 1 starts a window."
   * - P7
     - Two slots with the same cell ID. The bullet says that the later one
       reads 1, but section Configuration refuses a set with two valid slots
       of one cell ID whole and sets ``DUPLICATE``, and the sequencer checks
       every pending set before it applies it. The case cannot arise. Two
       different IDs of one shift, such as cells 5 and 17, are the real case
       and are covered by the rule.
     - change needed
     - Replace the bullet by "A configuration never holds two valid slots of
       one cell ID (section Configuration)", or delete it.
   * - P8
     - A change of the cell set during a symbol. The sequencer applies a
       pending set only while idle, while waiting for a capture, or at the
       boundary before the ``SWAP``. The rank does not reorder during the
       ``SWAP`` and the cell commands. The cells, their IDs and order, and so
       the flags of the symbol, are fixed, and the next symbol starts again
       at place 0. A changed slot loses its RSRP and goes last, which is P5.
     - holds
     - None.
   * - P9
     - A main reset during a symbol. ``rst_n`` clears the sequencer, the
       metrics unit, the record queue and the output register, the applied
       and pending configuration, the RSRPs and the windows. The cells not
       yet processed give no record, and the records still in the two-entry
       queue are lost as well. The one being sent can end early. Nothing is processed until a configuration has been
       applied again, and that first symbol runs in slot order (P5). Its
       first cell has place 0 and reads 0, as the bullet says.
     - change needed
     - Reword the bullet: "A main reset during a symbol abandons that symbol.
       Its records that the host has not accepted are lost, and a record can
       end early (section Resets). Nothing is processed until a configuration
       has been applied again, and the first cell after that is the first of
       a new symbol and reads 0."
   * - P10
     - What "earlier" means while records wait. A cell starts only when the
       metrics unit is idle and no partition is busy, so cell n has formed
       its record, with its final kept count, before cell n + 1 starts. The
       record then waits in the two-entry queue while the credit lets one
       more cell run, so when word 0 of record n leaves, cell n + 1 can be
       done and, across a boundary with results held, the next symbol can
       have begun. The flag must therefore be formed with the record and
       stored in its queue entry. A flag formed as the word leaves would see
       later cells and a set already cleared. Earlier must mean a lower
       place, not an earlier word on ``res_data``.
     - change needed
     - In the table of record word 0 write "1 when a cell of the same symbol
       with a lower place has the same frequency shift and kept at least one
       head tap". Add to subsection Shared pilots: "The flag is fixed when
       the cell is processed, and holding ``res_ready`` low does not change
       it."
   * - P11
     - Building it in ``top_metrics``. The unit holds ``identity``,
       ``place``, ``kept`` and ``state``, and the partition is not needed
       (P1). A set of 6 bits, one for each shift, is enough. In
       ``STATE_RECORD`` the flag is ``place`` not 0 and the set's bit at
       ``identity`` mod 6, and on the same edge the set becomes 0 if
       ``place`` is 0, with the bit of this shift set if ``kept`` is not 0.
       The queue entry latches the record in that cycle, so the flag needs no
       flop of its own. Bit 1 of both queue entries and of ``res_data``
       should be in the netlist, because synthesis keeps constant registers,
       but their inputs are tied low, and the word-0 input of the output mux
       may have been folded. We did not check the netlist. Synthesized alone to
       two-input gates with an explicit hold, the logic takes 96 gates (29
       NAND2, 19 NOR2, 16 inverters, 10 AOI21, 9 OAI21, 7 MUX2 and 6 XOR2)
       and 6 flops. The mod 6 of the 9-bit ID alone is 36 of them. The
       specification plans 6 to 8 flops and 20 to 30 gates in three or four
       islands. The top's 18 islands hold 162 logic spares, 18 of them NOR2,
       so this would take 96 of them, from most islands, and more NOR2 than
       there are. The spare flops are off the scan chains and their clock pins are
       tied, so the 6 flops would stay unscanned, and their clock needs
       connecting to the tree, after which the flat timing runs again.
     - change needed
     - Either leave the flag to the host (P12), or build it in the top's RTL
       at the next full build of the top rather than as a metal-only change.
       We found no form of the rule that fits 20 to 30 gates, because the set
       with its clear, update and select alone takes about 60.
   * - P12
     - What the host already has. The flag of a record is a function of word
       0 of the earlier records of its symbol (place, cell ID and kept count),
       which reach the host in processing order. The queue drops no record
       except at a main reset, after which place 0 starts a symbol again. We
       computed the flags of the bench cases from their expected words in
       exactly this way.
     - holds
     - Decide between a host rule and the RTL bit before the change is made.
       If the bit is built, add "The flag equals what the host computes from
       word 0 of the earlier records of the symbol", which also gives the
       bench a check apart from the model.
   * - P13
     - Landing. By the rule, 10 of the 24 records of ``workload``, 4 of the
       12 of ``sinr`` and 2 of the 6 of ``fullscale`` read 1, and the 3
       records of ``config`` read 0. The records of ``fullscale``'s all-zero
       symbol keep no tap and read 0. The expected words of three cases
       therefore change, and the bench fails them against the top as it is.
     - change needed
     - Land the model, the cases, the bench and the top's RTL together, as
       for E10. The partition does not change. The changed top must be proven
       equal to the new RTL and signed off again.

Power changes review
--------------------

Release 1.2 lowers power with the function unchanged at every port. The
partition gains 28 clock gates (29 with the keep register's), skips bank A
accesses whose data no consumer uses and holds the inputs of its shared
datapaths at zero outside their valid cycles (commits 25658dd, 824cca1 and
8fc211d, with assertions in 1ae6774). The top gains 21 clock gates and writes
a cell's head taps into the profile only when its record carries them
(commits acb7aab to b22eced). The changes were reviewed against the interface
notes, the specification, the RTL of the main line and the testbench, up to
partition commit ff65009 and top commit 168d3c8, whose last RTL commits are
1ae6774 and b22eced.

Each gate's enable was followed through every cycle in which its registers
must load: normal processing, stalls of the stream and of ``res_ready``, the
6-cycle mask loop, a configuration applied between symbols, the first and last
cell of a symbol, an absent cell, a buffer swap and the transform's turn gaps.
Each skipped or suppressed access was followed to every later reader of the
word. No enable misses a load and no skipped word is read, so no finding below
is a fault. The rows are the risks and notes that remain.

How it was checked
~~~~~~~~~~~~~~~~~~

- The bench, all 14 cases, on the changed RTL of both levels together: every
  run ends BENCH PASS with its 1.1 cycle count (2,669 cycles a cell on
  ``workload``). Function sign-off's design, bench and coverage checks pass on
  it, run at 824cca1.
- A differential run of the same cases at three seeds: the 1.1 RTL of the
  whole block beside the changed RTL, with the same inputs, and every block
  port, ``res_data`` included while ``res_valid`` is low, plus the partition
  ports of ``u_ant0`` and ``u_ant3`` and the keep register, compared at every
  ``clk`` and ``ring_clk`` edge. No value differs in any of the 42 runs. As a
  fault case, the excess gate of ``top_metrics`` opened on ``head_valid``
  alone gives two differing result words in ``fullscale`` and in ``cases``.
  The same fault passes ``sinr`` and ``workload`` unseen, because neither keeps
  head tap 127.
- A random differential bench of the partition alone: the two RTLs of
  ``mca_antenna`` side by side, with stream gaps, short and long symbols,
  random commands, ``ARM`` at any time, main resets and a mask returned 1 to 6
  cycles after its tap. Seven seeds of 300,000 cycles (over 700 cells and 150
  swaps) show no difference at any port. As a fault case, the inverse's last
  stage skipping bin 199 gives 2,185 differences in 100,000 cycles, and the
  ``bank_a_read_written1`` assertion fires.
- ``check-reset-state`` (9,200 values, none unknown), ``check-mask-loop``
  (6 cycles) and ``check-mutant-proofs`` (6 of 6) on the changed RTL.

Runs made before the operand isolation (8fc211d) were repeated on it: one
seed of every bench case with the differential, three of the random seeds and
the own checks. Six bench cases with the differential and two random seeds
were run again on the assertions of 1ae6774, none of which fires.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The tree step joins each SRAM clock pin to the leaf net of the nearest
       flop, and the commit message of 25658dd records two SRAM pins that
       landed on gated leaves. The read registers now sit behind gates at the
       macros' pins, so the nearest flop is often gated. Take bank A's clock
       on the leaf of ``u_fft.u_bank_a_read_gate0``: the macro is clocked
       only in a cycle after a port 0 read, so the 100
       write cycles of the load phase, which read nothing, never reach the
       bank, and the forward transform reads the previous cell's words.
     - risk
     - The clock tree stage joins macro clock pins to leaves of the ungated
       ``clk`` only, on both levels, before the RTL lands.
     - Needs a new check on the routed database: every macro clock pin traced
       back to the clock port through buffers and inverters alone, seen to
       fail once on a copy with one pin moved onto a gated net.
   * - W2
     - ``u_capture.u_input_gate`` takes its enable from the ``ant_valid``
       port (ant_capture.sv:60), the tightest input of the partition, with
       0.902 ns of flat setup slack in ``u_ant0`` at 1.1. The path used to end
       on the D pins of ``word_iq`` and ``word_tag``. It now ends on the gate,
       whose clock pin lies upstream of its 40 flops, so the check loses that
       subtree's insertion and takes the latch's setup instead of the flop's.
       The commit messages give the partition's worst setup, 0.798 ns, and no
       port figures. ``cmd_valid``, which also reaches a gate
       (ant_ctrl.sv:54), had over 6.5 ns and is no concern.
     - risk
     - Time the stream ports first. If ``ant_valid`` falls short, clock
       ``word_iq`` and ``word_tag`` freely as in 1.1. The power draft should
       not call this enable "a flop or shallow logic of flops".
     - Partition port budget record and ``check-flat``, slow corner.
   * - W3
     - ``u_combiner.u_input_gate`` is enabled by ``|tap_valid``
       (top_combiner.sv:42), so ``tap_valid`` of ``u_ant1`` to ``u_ant3`` is
       read again, against the specification (Partition outputs left open).
       Their flat paths have room (``tap_power`` of the same instances had
       5.7 ns at 1.1), but the flat report and the port budget record will no
       longer show them as without a path.
     - note
     - Enable on ``tap_valid[0]``. The partitions run in lockstep, so the
       gate opens in the same cycles.
     - Assertion ``partitions_in_lockstep`` in every bench run; ``check-flat``.
   * - W4
     - ``u_profile.g_bank[b].u_access_gate`` is enabled by ``read_here``,
       which ``u_results`` forms from its queue state (top_profile.sv:86). The
       result formatter sits at mid-height, bank 0 to the north of it and bank
       1 to the south, so the path runs from the formatter to each bank and
       now ends on a clock gate, where it used to end on ``macro_enable``.
       The top's power notes give +0.753 ns of setup for a layout of the new
       top, with no worst path at a gate enable.
     - note
     - None if the top's timing holds. Otherwise drop the two access gates
       (42 flops a bank) and keep the load condition of 1.1.
     - Top sign-off timing, slow corner.
   * - W5
     - Function sign-off on the partition and top heads passes its mutant
       check at 27 of 30 caught (bar 26) and 19 of 20 in control logic. The
       survivors are 3 (1.1's 4), 20, 26 (1.1's 24) and control 93 (1.1's
       94). On the partition of 824cca1, before the operand isolation, the
       draw held a fourth survivor, 33, ``u_ant1.u_ctrl.busy`` stuck at 0
       (ant_ctrl.sv:124, the block that now holds ``busy``), and stood at the
       bar. That flag reaches
       the top only through the OR of four equal ``sts_busy`` copies, so no
       port shows it. The margin is one mutant, and it moves with the text.
       Sign-off also notes that the pending row ``mca_top:mutants`` now
       matches nothing.
     - risk
     - Remove the pending row when the changes land. Number the own proofs
       and the list in the verification notes after the 1.2 draw, and add a
       proof for 33 from the four partitions taking the same commands.
     - Function sign-off, mutants; ``check-mutant-proofs``.
   * - W6
     - The mutant proof ``cancel_done_only_in_cancel`` runs with one clock and
       no clock gate in its scope, but ``ant_ctrl`` and ``ant_cancel`` now hold
       four gates. The prover then loads every register in every cycle, which
       proves a model without the gates. It passes in 0.6 s. With both clocks
       free and the gate cell cut out it fails in 1.3 s. The argument of
       ``excess_read_after_load`` says ``excess`` loads at every edge, which
       no longer holds, because it now loads only with ``head_valid`` or
       ``excess_valid``.
     - risk
     - For ``cancel_done_only_in_cancel``, drop the one-clock setting, engine
       and depth, and keep ``mca_clock_gate``. It then proves in 27.7 s.
       Rewrite the ``excess`` argument for the gated load, whose reads under
       ``take_step`` still follow a load on the same edge.
     - ``check-mutant-proofs``.
   * - W7
     - The inverse skips a port 0 read on a clear keep bit from butterfly 4
       on, decided at issue and not at use. In ``sinr`` the keep register
       changes on the edges that end the inverse's cycles 0, 1 and 2 and is
       final from cycle 3, so the skip has one cycle of margin. The 1.1 zero
       decision for butterfly 0, made at use in cycle 3, has none.
     - note
     - None needed. The interface bounds the loop at 6 cycles, and a shorter
       loop only settles the register earlier.
     - Assertions ``keep_settled_at_use``, ``skipped_read_zeroed0`` and
       ``skipped_read_zeroed1`` in every bench run; the random partition
       bench at loops of 1 to 6 cycles.
   * - W8
     - The block gains 133 gates (28 in each partition, 21 in the top). At
       1.1 the gated groups on long branches came out 0.07 to 0.25 ns late,
       and the latest sink sat 0.188 ns inside the 5.1 ns end of the
       insertion window. The top's power notes give 4.610 to 4.917 ns for a
       layout of the new top (margins 0.310 and 0.183 ns), but do not say
       which partition it was timed with.
     - risk
     - None in the RTL. Run the clock insertion centring on the new trees
       and check both window ends.
     - ``check-flat``, insertion window.
   * - W9
     - Skipped and suppressed accesses change the macros' pins, so the
       changed RTL can no longer be proved equal to 1.1. The only evidence
       that the ports are unchanged is simulation.
     - note
     - Keep the differential run of the 1.1 RTL beside the new RTL over the
       bench cases as a project check, with its fault case.
     - Needs a new test.
   * - W10
     - Scan, reset and names. Every new gate's test pin is on its unit's
       ``scan_en``, and no gate sits on a synchronizer or the reset register.
       The one gated register that feeds a hand-over, ``symbols_count``,
       changes on the same edges as in 1.1. Every gated register keeps its
       ``rst_n``, and the enable registers reset to idle. ``dirty`` in
       ``top_rank`` resets to 1 and opens the sort gate after reset. No
       register is renamed and no one-bit unpacked array is added. The new
       ``checking`` flops of ``top_metrics`` and ``top_rank`` follow the
       pattern of ``ant_fft``.
     - note
     - None needed.
     - Bench ``main_reset``, ``ring_reset`` and ``both_resets``;
       ``check-reset-state``; sign-off rtl check; scan shift simulation once
       the chains are stitched.

What was done
~~~~~~~~~~~~~

- W1: the partition's tree stage joins SRAM clock pins to ungated leaves or to a
  leaf buffer of their own driven from the ungated clock (specification, Gates
  and SRAMs in the partition tree). ``make check-macro-clocks`` traces every
  SRAM clock pin of both routed netlists to the clock port, with a fault case
  that moves one pin onto a gated net.
- W2: the partition ports are timed flat in all four places by ``check-flat``
  (partition port table of the release run).
- W3: the combiner's input gate is enabled by ``tap_valid[0]`` alone.
- W5: the top's mutant figure and the pending row follow the 1.2 sign-off run
  (runs/release_1_2.rst).
- W6: ``cancel_done_only_in_cancel`` keeps the clock gate cell with both clocks
  free, and ``excess_read_after_load`` proves that ``take_step`` comes only after
  the excess gate has opened since the reset. Both are proved by
  ``make check-mutant-proofs``.
- W8: the partition's tree stage copies each gate down to the leaves, and
  ``check-flat`` holds the insertion window.
- W9 stays open: the differential run of the 1.1 RTL beside the 1.2 RTL was made
  for this review only and is not a project check.


Speed grade review
------------------

The plan of the 111 MHz grade (specification, section Speed grade of 111 MHz)
was reviewed before its RTL landed, at commit cae9997, by a reviewer with no
part in it. The reviewer worked concrete cases through it: the skid buffer at
every ready/valid pattern and at each reset, the retimed twiddle at the first
and last butterfly of each stage, across stage changes and turn gaps and after
reset, the metrics moments across a cell boundary, the cycle count against
2,700, the mask loop, and the port budgets at 9.0 ns at each instance. Where a
case needed it, the reviewer built a reading of the plan's RTL changes in a
scratch copy and ran the locked bench at 9.0 ns on it. Those variants are not
the project's RTL. The plan was then corrected as each row's fix says.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
   * - R1
     - The plan allowed a 7-cycle mask loop. In 1.2 the last mask bit loads
       one edge before the first inverse stage reads ``keep[0]`` (measured in
       24 of 24 cells of ``workload``). A loop with one more register passes
       the loop check's limit of 7, but ``workload`` fails from word 1,206 and
       ``sinr`` from word 8, because a kept head tap 0 drops out of the
       cancellation. Retiming the read-after-write zeroing fails the same way.
     - fault
     - The loop stays at 6 cycles. Any added edge on the mask path or on the
       zeroing costs one cycle a cell. The read-after-write words are fixed in
       the flow first.
     - The locked bench (``workload``, ``sinr``) fails on a 7-cycle loop;
       ``check-mask-loop`` reports the loop's cycles.
   * - R2
     - The plan let the combiner's threshold be split in the RTL if it cost no
       loop cycle. The threshold loads one edge before head tap 0 reaches the
       compare, so a split add fails ``head_threshold_current`` once a cell
       (24 times in ``workload``, 12 in ``sinr``).
     - fault
     - The floor and threshold paths are fixed by sizing in the flow. The
       only RTL route is a third idle cycle after the floor taps, one cycle a
       cell.
     - The bench's assertion ``head_threshold_current``; flat timing of the
       release layout.
   * - R3
     - "The word sequence sees a registered ready" admits a skid buffer that
       hands words over on ``res_ready`` of the last cycle. It passes every
       locked run, but deadlocks with a host that raises ``res_ready`` only
       after it sees ``res_valid``, which the interface allows. The locked
       sink drives ready independently of valid.
     - risk
     - The plan states the handshake: hand-over on an empty skid register,
       load of the output register on ``!res_valid || res_ready``, the last
       flag carried with the word, and the output gate opened by a word or a
       full skid register, never by ``res_ready``.
     - An assertion in ``top_results`` that a queued word reaches
       ``res_valid`` whatever ``res_ready`` does, and the locked ``stall``
       runs.
   * - R4
     - The skid buffer removes the word selection behind ``res_ready``, not its
       fan-out to 64 output bits, so the gain is about 0.85 ns, not 2 ns. The
       same registers drive ``res_data``, which misses by up to 0.077 ns flat
       at 9.0 ns, a class the plan did not list.
     - risk
     - ``res_ready`` is the last select ahead of the D pins. The plan lists
       the ``res_data`` outputs and gives the shared bound of the east edge's
       input and output paths.
     - ``make check-flat``, edges against the neighbours' clock, slow and fast.
   * - R5
     - The power of the new registers was 3 to 4 times low (0.04 mW a
       partition): at 3.3 to 5 uW a flop it is 0.12 to 0.18 mW a partition
       and 0.73 to 1.1 mW for the block. ``u_fft`` scales to about 12.8 mW
       against its 11.9 mW share of the Power section.
     - risk
     - The estimate is corrected (about 16.1 and 69.6 mW) and the unit shares
       are marked as 10 ns figures. The partition's total is the target.
     - Sign-off's power run at 9.0 ns and ``make power-breakdown``.
   * - R6
     - The cost of a deeper butterfly pipeline was given as 16 cycles a cell
       (2,704). The schedule's turns already allow 8 cycles, and a probe with
       8 stages measured 2,685.
     - note
     - Corrected. Retiming still keeps more headroom.
     - None needed.
   * - R7
     - The metrics states run in the shadow of the same cell's partition
       work, not the next cell's: a cell is issued only when the metrics are
       idle, and they end 1,175 cycles or more before the partitions.
     - note
     - Corrected.
     - The bench's ``bench_cell_cycles`` on ``workload``.
   * - R8
     - The constraint process did not name the source of the partition's
       standalone slack (the router's timer credits outputs about 0.13 ns
       more than sign-off), expected step 1 to close where ``rst_n`` and
       ``scan_out`` miss, did not say "worst instance", and had no flat run
       after the rebudget.
     - note
     - Step 1 accepts those misses, the rule names ``make port-slack`` and the
       worst instance, and step 5 adds the final flat run.
     - ``make port-slack``, ``make check-flat``, the budget record of the
       release run.
   * - R9
     - Items that follow the period were not listed: the reset and crossing
       bounds become 9.0 ns, the scan port budget is a fixed 4.0 ns in the
       top's SDC, the interface said 100 MHz, and the workload takes 70,659
       cycles at 9.0 ns.
     - note
     - Listed in the plan, the interface notes give 111 MHz, and the
       integration notes follow the release.
     - ``make check-period``.
   * - R10
     - The twiddle register's enable was not named. On the control gate's
       clock or a gate enabled by ``pipe_valid[2]`` the reviewer's probe found
       no mismatch in 49,152 butterflies an instance. With ``pipe_valid[3]``
       the register still holds its reset value at the first butterfly after
       reset, and ``workload`` and ``sinr`` fail from word 1.
     - note
     - The plan names the control pipeline's gated clock.
     - The assertion ``twiddle_of_stage3`` in every bench run.
   * - R11
     - Main's build folder held a 9.0 ns layout of the unchanged 1.2 RTL that
       no run record named. Its reports give flat +0.167 ns, the east edge
       -0.013 ns and the partition -0.068 ns on ``scan_out[1]`` alone, so the
       flow's own repair at 9.0 ns closed most of the register classes.
     - note
     - The layout is recorded with the release's runs as the first step of
       the grade's layout work.
     - runs/release_1_3.rst.

Hand-over reset review
----------------------

The sweep of every reset kind over every step of both hand-overs (Own checks,
section Resets in the hand-overs) found that a main reset in steps 13 and 14 of the
configuration hand-over loses the set while ``COMMIT`` still reads 1, against
the interface notes as they stood. A reviewer with no part in the RTL, the
bench or the finding traced ``top_cdc`` through those steps, swept the reset
pin in 0.5 ns steps (0.02 ns near the last ring edges) over ``top_cdc`` alone
in a scratch bench, 65,200 resets at each period and 40 ``clk`` phases, ran
the port-level sweep again with another seed (21), and read the crossing
delays of the 1.3 layout with a timer. The verdict was a correction of the
interface notes, with no RTL change, for the reasons in H1 and H6. The
scratch benches are not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
   * - H1
     - The notes promised that the set is taken again after any main reset
       that falls while ``COMMIT`` reads 1. A reset after the sixth ring edge
       (steps 13 and 14) is sampled by the ring side's synchronizer only after
       the edge at which it ends the hand-over, so the set that the main side
       took is cleared and not taken again: 21,840 of 21,840 such resets at
       each period in the scratch sweep, and every such place of the
       port-level sweep at seeds 7 and 21.
     - note
     - The Resets section of the interface notes gives the exception, the
       eighth edge of a hand-over that no reset has met and the host's rule.
     - The sweep of ``main_reset`` at 9.0 and 10.0 ns judges each place by
       the corrected notes.
   * - H2
     - "After the sixth edge" is exact only in simulation. The reset needs up
       to 6.3 ns (slow) or 2.6 ns (fast) from the pin to the ring side's
       first stage in the 1.3 layout, so near the sixth edge either outcome
       can happen in silicon.
     - note
     - The notes accept either outcome within one ``clk`` period before the
       sixth edge.
     - The sweep accepts either outcome there and prints it.
   * - H3
     - The eighth edge holds only for a hand-over that no reset has extended;
       after an earlier reset the end moved to edge 13 or 15 in the scratch
       sweep, and the two lost cycles moved with it.
     - note
     - The notes tie the exception to the end of the hand-over and give the
       eighth edge as the normal case.
     - Scratch sweep only. The port-level sweep starts every place from a
       hand-over that no reset has met.
   * - H4
     - "Commit again after every main reset" can meet a hand-over that the
       reset raised again, and that commit is then ignored with
       ``COMMIT_LOST``.
     - note
     - The host waits for ``COMMIT`` bit 0 to read 0 first.
     - The sweep's fresh commit after each reset waits for ``COMMIT`` to read
       0.
   * - H5
     - The eight-cycle hand-over needs the main side's answer within one
       ``ring_clk`` cycle. The constraints allow one ``clk`` period for each
       crossing, and the margin (11.5 ns at 9.0 ns, 8.5 ns at 10.0 ns, slow
       corner) comes from the layout.
     - risk
     - Recorded in the specification, section Clocks and modes. No constraint
       was added, since the layout is unchanged.
     - ``make check-handover-margin`` (Own checks, section Hand-over margin)
       times the four crossings on the final layout at the slow and fast
       corners and fails any margin below 0 at 9.0 or 10.0 ns. On the 1.3.1
       layout the worst was 7.831 ns (configuration, slow, 10.0 ns), 0.67 ns
       under the figures above because the check keeps the constraints'
       derates.
   * - H6
     - Every ring side that sees a main reset through a synchronizer is blind
       to it for the synchronizer's latency before it ends. A longer release
       moves the blind cycles, stage 1 breaks the two-flop rule, an
       asynchronous flag makes the control flops metastable, a watch window
       after the end makes a host's next commit ``COMMIT_LOST``, and a hidden
       retake needs a second transfer register and makes ``COMMIT`` read 0
       during a hand-over.
     - note
     - No RTL change: the old sentence cannot hold together with ``COMMIT``
       bit 0 reading 1 exactly while a hand-over is in progress.
     - Reasoned; the hidden retake was not built.
   * - H7
     - The verification notes accepted a loss after any take, which is looser
       than the notes, and the sweep failed at steps 13 and 14.
     - note
     - Both follow the corrected notes.
     - Verification, the sweep's judgement.
   * - H8
     - A main reset in step 6 can make the main side take the same set twice
       (about 4 to 6% of retakes in the scratch sweep). The only effect at
       the ports is a second ``APPLIED``.
     - note
     - None.
     - Scratch sweep only.
   * - H9
     - A main reset clears ``status_events`` and ``status_symbols``
       asynchronously while the ring side may be sampling them, since its
       view of the status request lags by two ``ring_clk`` cycles. In silicon
       ``STATUS`` and ``SYMBOLS`` can then take a mix of old and cleared bits.
       ``SYMBOLS`` is reported again after the reset.
     - risk
     - Fixed in release 1.4: the 14 bits are a register without reset (RTL
       and metal-only change), and a main reset lasts at least 80 ns (S1).
     - Assertion ``status_word_held`` in every bench run and in the reset
       sweep. ``make check-status-hold-fault`` fails on 1.3.1's RTL, with the
       word cleared during main resets.

Status word reset review
------------------------

This review covers the change of release 1.4 that keeps ``status_events`` and
``status_symbols`` out of the main reset (commits 77fc3f9 and 1475acf, and the
metal-only stage of 8b4b7dc). We traced ``top_cdc`` through every step of the
status hand-over with a main reset of 4 ``clk`` cycles and worked out the
windows below. Three scratch benches, not part of the project, were run in the
simulator. The first drives ``top_cdc`` behind ``mca_reset_sync`` and sweeps the
reset pin in 0.1 ns steps over 200 or 400 ns from the status request (2,001 or
4,001 resets a run), at 9.0 and 10.0 ns, three or four ring phases and reset
lengths of 4 to 9 ``clk`` cycles, once with 6.3 or 7 ns added on the reset's
way into ``top_cdc``. The second is a probe bound into ``top_cdc`` during
``main_reset`` (seed 7) at both periods, with the 1.4 and the 1.3.1 source.
The third is a copy of the reset-state check with the ring side's status
signals added. We read the report and log of the metal-only stage and the
final netlist, and timed the reset path and the two new nets on the final
database at the slow corner. The sign-off, the flat timing check and the scan
check were not run for this review. The report of the sign-off of the 1.4 top
and the scan check's log of its final netlist, both in the main build, were
read.

In the windows, R0 is the ring edge at which the first stage of the request
synchronizer takes the request, and the reset pin falls δ after it and rises L
later. φ is the time from the rise to the next ``clk`` edge. The reset
synchronizer releases on the second ``clk`` edge after the rise, the
acknowledge synchronizer samples on the third and fourth, and the main side
loads a new word on the fifth if the acknowledge was high on the third. The
ring side takes the old word on R0 plus two ``ring_clk`` cycles, so the new load
lands L + 4T + φ + δ - 80 ns after that take (T the ``clk`` period).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
   * - S1
     - A main reset in status step 2, with the request in the first
       synchronizer stage only, lets the main side start a new hand-over
       before the ring side has answered the old one. If the new load lands on
       one of the first two ``clk`` edges after the take, the old acknowledge
       ends the new hand-over and the new word is never taken. At 4 cycles this
       happens for δ + φ from 8 to 26 ns at 9.0 ns and up to 20 ns at 10.0 ns.
       The first word after a reset carries the count 0, so ``SYMBOLS`` keeps
       the count from before the reset until the next status hand-over, which
       without a commit or a stream never comes. 1.3.1 had the same race, but
       there the ring side took the cleared word, whose count happened to be
       right.
     - fault
     - Fixed in the specification, since the RTL stays as the metal-only
       change leaves it: the minimum low time of ``rst_n`` is 80 ns (9
       ``clk`` cycles at 9.0 ns, 8 at 10.0 ns). That puts the deciding
       acknowledge sample at least 10 ns after the take at the slow corner,
       where the reset's way to the request synchronizer and the
       acknowledge's way back take about 7.5 ns together. The testbench holds
       every main reset for 80 ns, and the reset sweep runs at that length.
       A hold-off of ``status_start`` in the RTL was not built.
     - Scratch sweep at 4 cycles: 164 to 165 of 2,001 resets lost the new
       word at 9.0 ns and 118 to 151 at 10.0 ns. None were lost from 7 cycles
       at 9.0 ns and 6 at 10.0 ns. With 7 ns added on the reset path, 7
       cycles at 9.0 ns still lost 12 to 16 and 6 cycles at 10.0 ns lost 71
       at one of five ring phases, and 8 and 7 cycles lost none. Probe in
       ``main_reset``: the word was lost after 2 of 72 sweep resets at each
       period, all in status step 2, and the same with the 1.3.1 source. The
       bench passed because it did not read ``SYMBOLS`` after a reset. The new
       assertion ``status_word_taken`` fires 4 times in ``main_reset`` at
       9.0 ns with 4-cycle resets and never at 80 ns
       (``make check-reset-length-fault``).
   * - S2
     - With the new load ahead of the take (δ + φ under 8 ns at 9.0 ns and 4
       cycles), the ring side takes the new word in answer to the old
       request and again two ring cycles later, and the old word is lost.
       Where the load meets the take edge, the ring side samples a word that
       is changing, so the mix of bits that H9 was to remove is still
       possible. At 10.0 ns the RTL never loads ahead of the take. In silicon
       the reset reaches the request synchronizer up to about 6.3 ns after the
       pin (H2, and 4.96 ns from the reset register to the request flop alone,
       slow), so the window opens for a fall up to that long before R0.
     - risk
     - Closed by the 80 ns minimum of S1.
     - Scratch sweep at 9.0 ns: 42 to 47 of 2,001 resets took the new word
       twice, 18 to 21 of them with the load within 1 ns of the take. At
       10.0 ns with 6.3 ns on the reset path, 64 of 2,001 loads fell within
       1 ns of the take at one ring phase. Probe in ``main_reset`` at 9.0 ns:
       one sweep reset (place 4.0) took the new word twice.
   * - S3
     - The word now survives the reset, so an event whose request the ring
       side had already seen reaches ``STATUS`` after the reset, up to the
       third ring edge after the fall. A reset in ring cycles 4 and 5 after a
       commit (configuration steps 10 to 12, status steps 2 and 3) thus
       delivers the first ``APPLIED`` late, and the set taken again gives a
       second. The interface notes give a second ``APPLIED`` for step 6 alone
       and still say that events not in ``STATUS`` when ``rst_n`` falls are
       lost. The verification notes still give the first ring edge after the
       fall as the last for such an event. The sweep clears ``STATUS`` later
       and sees neither.
     - note
     - The interface notes (Resets) now say that an event whose request the
       ring side had seen before the reset reaches ``STATUS`` up to the third
       ``ring_clk`` edge after the fall, and that a second ``APPLIED`` can
       follow for a reset from step 6 on. The verification notes (Reset
       sweep) give the third edge.
     - Probe in ``main_reset``: a second ``APPLIED`` after 10 of 72 sweep
       resets at 9.0 ns and 6 at 10.0 ns, all at places 4.2 to 5.5, and
       none with the 1.3.1 source. The 18 resets at places 1.0 to 3.5 gave
       none, too few to judge H8's step 6.
   * - S4
     - Other text still assumes that every main-domain register resets, or
       that the ring side samples the word only while it is stable. These are
       the reset table of the interface notes (``rst_n`` clears the main side
       of both hand-overs), the specification's Resets (assertion clears every
       main-domain register) and its sentence on qualified words under Clocks
       and modes, the reason of the qualified crossing in the sign-off setup,
       and the few ``ring_clk`` cycles of old ``SYMBOLS`` in the interface
       notes (S1).
     - note
     - The reset table, the specification's Resets and its sentence on
       qualified words, and the crossing's reason in the sign-off setup now
       except the status word and name the 80 ns minimum.
     - Read only.
   * - S5
     - The reset-state check watches control outputs only, so it passes with
       14 registers out of reset and says nothing about the status path. The
       word is unknown from power-up until the first status hand-over loads
       it, on the fifth ``clk`` edge after ``rst_n`` rises. The ring side takes
       it only after that load, so ``status_set``, ``symbols_load``,
       ``symbols_value``, ``STATUS`` and ``SYMBOLS`` stay known.
     - note
     - The check requires the five signals known and the word from its first
       load on, in a second run with the main reset released last as well.
       Its fault target has a copy of ``top_cdc`` with ``status_request``
       reset to 1, which fails only in that second run (430 unknown), since
       at the minimum lengths the word is loaded before the ring side leaves
       its reset.
     - ``make check-reset-state`` passes (9,200 values, 0 unknown). The
       scratch copy with the five signals passes (11,200 values, 0 unknown)
       and sees the word unknown up to 76 ns, the last check before that
       load.
   * - S6
     - Scan shift does not depend on reset values, and the 14 flops keep
       their chain. In test mode the reset pins pass round the synchronizers,
       so a tester that pulses ``rst_n`` now leaves these flops as they were,
       and their reset pins stuck at 1 are no longer testable. The
       equivalence checks compare with ``scan_en`` and ``test_mode`` at 0
       only.
     - note
     - None for the project. Test patterns made for 1.3.1 that pulse
       ``rst_n`` must be made again. None are kept in the repository.
     - The scan check's log of the final netlist (11 chains, 0 mismatches)
       was read, not rerun.
   * - S7
     - Both spares have every input on a tie-low cell (``spare_1_nand2_1`` on
       ``spare_1_tie_0``, ``spare_1_nor2_2`` on ``spare_1_tie_1`` and
       ``spare_1_tie_2``), so both outputs are 1 in every mode. Each drives 7
       reset pins 100 to 190 um away, under the fanout limit of 8, with 0.07
       and 0.06 pF of the 0.3 pF limit. The timer sees no transition on these
       nets (0 at the spare, 4 to 7 ps at the pins), so their slew limit is
       met without meaning anything.
     - note
     - None.
     - Timer session on the final database at the slow corner: no slew,
       capacitance or fanout violator.
   * - S8
     - ``load_slew5883`` keeps its input on ``net5883``, the reset of
       ``status_request`` and of the acknowledge synchronizer, and now drives
       ``net5884`` alone, a net with one pin and no wire. The antenna step of
       the stage warns that the net has guides and no wire, and the timer takes
       ``load_slew5883/X`` as an endpoint of the maximum delay from ``rst_n``
       (slack 3.726 ns in the stage's log).
     - note
     - None. A metal-only change cannot remove the cell, and freeing its
       input would leave a floating gate.
     - The stage's log and the timer session. The sign-off report of the 1.4
       top has no finding on it in structure, electrical, antenna, DRC or LVS.
   * - S9
     - The sign-off report of the 1.4 top fails on two records. Excepted
       endpoints fall from 12,050 to 12,024 and timed endpoints from 35,257
       to 35,230, which fits the 14 reset pins leaving the paths from
       ``rst_n`` but was not traced further. The partition's report counts as
       older than the change to ``rtl/top_cdc.sv``. Gate-level runs of both
       netlists pass from each of their four start states, ``main_reset``
       included.
     - note
     - ``make signoff SIGNOFF_ARGS=--record`` runs the partition's sign-off
       again and takes the records on the 1.4 layout. The drop fits the 14
       reset pins in both modes less the buffer output that became an
       endpoint, which was not traced pin by pin.
     - Sign-off report of the 1.4 top, read only.

Review of the 24-cell derivative plan (release 1.5)
---------------------------------------------------

This review covers the specification's section Derivative: 24 tracked cells
(release 1.5) at commit 61b8ad4, before any RTL or floorplan work for
``mca_top_c24``, with the trial synthesis record (section Derivative at 24
cells). The specification's Floorplan, Memories, Clock insertion and Port
budgets, the interface notes, the derivative's sign-off configuration and
limits, the top's RTL and ``flow/mca_top`` (floorplan, settings, clock and tree
scripts, power grid) were read against it. Rows D1 to D3 were found before
this review and stand first with their planned fix. The figures come from
these runs, none of which is part of the project:

- a timer session on release 1.4's final top database with its extracted slow
  parasitics, the partition by its slow view and the top's functional
  constraints at 9.0 ns (setup +0.580 ns, the router's figure in the 1.3
  release record), for path slacks, wire lengths along the paths and the
  clock arrival of all 5,448 sinks of the top;
- the same on the partition's final database alone with its second 9.0 ns
  constraint set, for its standalone port slack;
- sign-off's design and bench groups on ``mca_top_c24`` (2 s);
- the bench built as sign-off builds it, once for the 12-cell top and once in
  a copy with the slot count at 24 and ``mca_top_c24`` as ``dut``, and all
  twelve runs of each at 9.0 ns (4.3 and 4.7 min to build, 15.0 and 16.8 s of
  processor time to run, side by side).

1.4's flat timing tables of the second budget and the trial's reports at 12
and 24 cells were read. Wire delay at 24 cells is estimated at 0.08 ns per
100 um, the rate of 1.4's buffered reset trunk (3.42 ns over 4,250 um).

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 6 22 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A change for 24 slots must not move the 12-cell top's netlist or GDS.
     - ``rtl/base`` holds only 1.3.1's ``top_cdc.sv``, so the base build
       reads ``top_metrics.sv``, ``top_rank.sv`` and the other top sources
       from ``rtl/``. An edit that changes the 12-cell synthesis at all, even
       by one more state encoding, gives a base layout that is no longer
       1.3.1's. The metal-only stage then lands on it, and the frozen check
       compares against that same moved base. ``flow/mca_top/floorplan.tcl``
       reads ``flow/mca_top/settings.tcl`` only.
     - fault
     - As planned. The base build takes every 1.3.1 top source from a frozen
       copy, the derivative reads ``flow/mca_top_c24/settings.tcl`` after
       ``mca_top``'s, and ``make signoff`` compares ``mca_top``'s GDS content
       digest with 1.4's (``d809be8f...``). The top's GDS is filled with the
       partition's, so the same compare also holds the partition at 1.3's.
     - ``make signoff`` with the digest equal, and a fault target that builds
       the base with one top source changed and must fail the compare. The
       trial already gives the 12-cell netlist unchanged (``9a13e143...``).
   * - D2
     - Each extension stands on the far side of its bank, with its own read
       register at its pins and the select after both registers.
     - A select ahead of the 1024x32's register does not fit. The plan's sum
       leaves 0.94 ns before setup and skew, and 1.4's layout has +0.611 ns
       from ``A_DOUT[12]`` of bank 1 to ``main_data[12]``.
     - risk
     - As planned, and as ``rtl/top_profile.sv`` already has it
       (``extension_select`` two cycles behind the access, read latency 3).
       The 512x32 reads 0.87 ns sooner, so its register keeps about 1.5 ns.
       After the select 1.4 has +4.85 ns to ``low_half`` and ``pair_high``
       over 564 to 670 um of wire, and the extension adds about 380 um, about
       0.3 ns.
     - Placed and flat timing of ``u_profile`` on the derivative. The profile
       words of places 16 to 23 in the 24-cell workload (D15).
   * - D3
     - The goals ``bench_cell_cycles`` at most 2,700 and
       ``bench_symbol_cells`` at least 24, measured on symbols of 24 cells.
     - Without the second goal the 12-cell workload would pass. The 24-slot
       build ran the 12-cell workload case with every word matching and
       2,669 cycles a cell, the same as the 12-cell build.
     - fault
     - As planned. Both goals are in the derivative's limits. The bench
       prints ``symbol_cells`` as the fewest records that a measured symbol
       gave at the result port, not the case's declared size.
     - Sign-off's goals on the derivative. A fault target with a 23-cell
       workload case must fail ``bench_symbol_cells``.
   * - D4
     - The 700 um column holds the cells and the four SRAMs at 1.4's fill of
       38.7% (699.7 um by the section's formula), and the band and the pins
       fit. Seven statements of the section are off.
     - The die is 11,670,275 um2, not 11,670,079. A 460 um column needs a
       band of 2,529 um, not about 2,470. The slots add 609 cells each
       (7,307 over 12), not 612. 84,737 cells are the sum before layout's
       buffers, not with them. 4,966.92 um is 1,314 row heights, and the
       core holds 1,312 rows. Beside each SRAM 131.7 um can be placed, not
       about 140 (half of 700 - 416.64, less the 10 um halo). The extensions
       stand beyond the banks, outside the band, so they narrow the column
       beside the stacks, not the band. The band (1,662 um), both stacks
       with halos and gap (2 x 577.8 um) and the end regions (2 x 300 um)
       leave 761 um at each end. The 66 ``res_*`` pins at 4 um take 260 um
       of the east edge, the north row 76 um and the south row 100 um.
     - note
     - Correct the figures in the section. The die keeps 16 um of width
       under the goal.
     - The floorplan stage's printed die and band, and the floorplan check.
   * - D5
     - The section runs the TopMetal2 straps north to south, with the supply
       pins at their ends.
     - TopMetal2 is horizontal in the kit's technology LEF.
       ``flow/mca_top/pdn.tcl`` lays the straps west to east across the die
       and requires supply pins on the west and east edges, as the
       specification's Power grid says. Each strap grows by 240 um. The 1.4
       top dropped 0.07%, against its share of 1.0%.
     - note
     - Correct the sentence.
     - The power grid stage's supply pin check and sign-off's IR group.
   * - D6
     - The south row is centred on the column, so ``clk``, ``rst_n``, the
       scan pins and the main reset synchronizer move about 120 um east, away
       from the partitions. The section says that the scan pins keep their
       places relative to both the partitions and the column's centre, which
       cannot both hold, and it names no partition port path that gets
       longer.
     - The longer paths are ``rst_n`` from the main reset synchronizer,
       ``scan_in`` and ``scan_out``. The top's share of each, 1.4's worst
       flat slack less the partition's standalone slack, is 0.48 ns for
       ``rst_n`` (1.067 - 0.587, ``u_ant0``), 0.90 ns for ``scan_in`` and
       0.65 ns for ``scan_out``. 120 um costs about 0.10 ns. The combiner and
       sequencer stay by the partitions' east pins, and every other group
       keeps 0.77 ns (the stream inputs) or more. The trunk's leg from the
       pin grows from 248 to 368 um with 8 trunk buffers as before, on the
       partitions' side of the split, where the branch padding absorbs it.
     - note
     - State the move and the estimate in the section. No budget or
       floorplan change is needed.
     - ``make check-flat`` on the derivative, partition port table, with
       ``rst_n`` of ``u_ant0`` the worst in 1.4.
   * - D7
     - The section pads the top's tree so that its registers sit at the
       partitions' mean sink arrival, a rule that the flow no longer
       follows.
     - ``flow/mca_top/cts.tcl`` centres the spread of the top's registers in
       the window, which puts their mean about 0.12 ns ahead of the
       partitions' sinks (specification, section Clock tree power). The
       older rule left the latest sink 0.11 ns inside 5.1 ns.
     - note
     - Correct the sentence.
     - The clock report of the tree stage.
   * - D8
     - The derivative doubles the gated groups that set the late end of the
       insertion window, and the plan keeps 1.4's targets without a figure
       for it.
     - In 1.4 the latest sinks of ``clk`` are the metrics' window registers
       (``g_window[1]`` at 4.673 ns mean against the top's 4.559 ns, one
       register 4.899 ns late). The flat latest sink is 4.931 ns, 0.169 ns
       inside 5.1 ns against the target of 0.15 ns. Each window's 193
       registers hang on one gate and spread over 376 to 481 um of the
       460 um column and 975 to 1,274 um of height. At 700 um those branches
       lengthen. The reach of the tree itself costs little, since the top's
       tree starts at the clock pin, so its sinks lie at most 350 um to
       either side (230 um in 1.4), and 1.4's sink latency has no trend
       across the column (0.004 ns per 100 um).
     - risk
     - Name the window gates as the expected late tail, with the margin the
       plan expects. The ECO's move of a late gate one tree stage earlier
       covers them, as it did for ``u_rank.g_rsrp[7]`` to ``[10]``.
     - The tree stage's clock report and ``make check-flat`` on the
       derivative, sinks within 4.45 to 4.95 ns.
   * - D9
     - No 24-entry path needs an RTL change by 1.4's layout, and the changes
       that would help sit in code that both sizes elaborate.
     - In 1.4 the window bus has +1.269 ns (floor sum, 814 um), the read
       multiplexer from ``slot`` to ``work_floor`` +1.256 ns (2,308 um) and
       the pending set check +2.648 ns. The sequencer's chained reads from
       ``place`` to ``u_metrics.identity`` have +2.272 ns. One more buffer
       level on the bus and one more 2:1 level in each multiplexer (about
       0.15 to 0.2 ns each) and up to 240 um more wire (about 0.2 ns) leave
       about 0.8 ns. The trial's -3.185 ns is mostly the unbuffered 24-way
       net (1.57 ns). Synthesis left 235 nets with many register loads to
       layout, against 1 at 12. A register stage on the
       bus would add one metrics state, which the partitions hide (the
       metrics end at least 1,175 cycles before them), so cell cycles and
       the 6-cycle mask loop would stay. Written for ``NUM_CELLS`` > 16 only,
       it needs a second state sequence in ``top_metrics``.
     - risk
     - No RTL change before the first placement, as the trial record says.
       A change that is needed goes under ``NUM_CELLS`` > 16 and is held by
       D1.
     - Placed timing of the derivative by class (window, ``work_*`` and
       ``identity`` registers).
   * - D10
     - The rank's selection at 24 slots costs no cycle, and its compare loop
       does not depend on the slot count.
     - A sort over 24 valid slots takes 25 passes of 24 cycles (600, against
       156 at 12). It starts at the last record of a symbol and must end
       before the next boundary, and the metrics end at least 1,175 cycles
       before the partitions. The trial's -0.777 ns (``best_rsrp`` to
       ``best_rsrp``, 31 endpoints, none at 12) lies on the 41-bit compare,
       which is the same RTL at both sizes. 1.4 has +1.278 ns there. Only
       ``compare_open``, a 24-way read of ``slot_valid`` and ``placed``,
       grows, and it could be read from ``scan`` one cycle ahead at no cycle
       cost.
     - note
     - None before placement.
     - ``cell_cycles`` of the 24-cell workload and placed timing of
       ``u_rank``.
   * - D11
     - The layout estimate in the trial table (+0.23 and +0.28 ns) says
       nothing about the 24-entry paths.
     - Its latest paths at both sizes are the combiner's and the metrics'
       power sums, which do not depend on the slot count. It counts the 235
       nets left to layout as built and knows no floorplan. In 1.4's layout
       the top's worst paths are the ``res_data`` outputs (+0.580 ns), and
       the sums have +0.962 ns.
     - note
     - Say what the estimate covers, or leave it out of the argument.
     - None needed.
   * - D12
     - The cycle budget gives 64,800 cycles as 7.0 ms less the capture.
     - 64,800 cycles of 9.0 ns are 0.58 ms.
     - note
     - Correct the figure.
     - None needed.
   * - D13
     - The energy estimate (about 1,740 nJ a processed cell) takes 2,669
       cycles a cell, but the sign-off figure divides the whole workload's
       energy by its cells.
     - 1.4's figure is 1,838.67 nJ at 69.392 mW, so its workload took
       70,659 cycles for 24 cells, 2,944 a cell. In the 24-slot build's
       workload run the second symbol takes 32,018 cycles (2,668 a cell), so
       6,623 cycles of the run are not cell processing. Two symbols of 24
       cells then take about 134,700 cycles, 2,806 a cell, and at 72.3 mW
       about 1,827 nJ, 4% under the goal of 1,905 nJ rather than 9%.
     - risk
     - Give the estimate on the workload's length. The busier partitions may
       add to the 72.3 mW.
     - Sign-off's power run on the 24-cell workload.
   * - D14
     - The bench cannot run the derivative.
     - ``tb/mca_tb.sv`` fixes ``NUM_CELLS`` at 12 and instantiates
       ``mca_top``, which the define renames. Sign-off's bench group on
       ``mca_top_c24`` fails with "Can't resolve module reference:
       'mca_top'". The model (``NUM_CELLS`` = 12) and every case have 12
       slots at most, and both tops read the same case folder.
     - fault
     - The bench takes its slot count and the ``dut``'s module from the
       define, and the derivative's runs read their own 24-cell cases, so
       ``mca_top``'s cases and runs stay as they are.
     - Sign-off's bench group on both tops, with ``mca_top``'s figures
       unchanged.
   * - D15
     - Most behaviours that exist only above 12 or 16 slots are reached by
       no run, and the reset runs leave no room for 24-cell replays.
     - With the two changes of D14, all twelve runs pass on the 24-slot build
       (1,001,395 cycles, against 999,969 for the 12-cell build). They reach
       the slot registers up to 0x3F, ``CELLS`` at 24 and the refusal rules
       in slot 23, because the ring and config runs count from
       ``NUM_CELLS``. Their unmapped address 0x30 is ``CELL_LO`` of slot 16
       at 24 and passes only because it resets to 0. Nothing reaches a slot
       number of 16 or more in a header, places 16 to 23, the extensions,
       words 1,023, 1,024 and 1,535, the windows and RSRPs of slots 12 to
       23, the upper 120 bits of the 258-bit word in use, or a sort over more
       than 12 slots. These hold the 3,450 registers (of 9,234) that the
       derivative adds, so mutants drawn there are caught only by runs that
       use them. ``main_reset`` already takes 221,458 cycles against the
       watchdog's 400,000, and 24-cell replays would about double it.
     - risk
     - A 24-cell workload with ``CTRL.PROFILE`` at 1 over two symbols in
       different orders (places 16 to 23 in both banks, slot 23 first in
       one), about 64,000 more cycles or 1 s. Config commits a 24-slot set
       with a duplicate between slots 0 and 23. One reset run meets a cell
       at place 16 or more with profile words held. The other replays keep
       12-cell cases. The unmapped list is taken from ``NUM_CELLS``.
     - Sign-off's bench, coverage and mutants groups on the derivative, all
       runs within 40 s (1.4 took 10.7 s).
   * - D16
     - The two stages of ``extension_select`` cannot be seen at the ports.
     - Bit 10 of a bank's access register holds from a cell's first profile
       write to its last read, since a bank is read out before the next cell
       that uses it, two cells later, writes it. A select taken a stage early
       or late, or a lost reset of the stages, gives the same words.
     - note
     - None in the RTL. A mutant drawn there needs a proof (Own checks,
       section Mutant proofs), not a test.
     - The derivative's mutant draw.
   * - D17
     - The limits plan 55,000 cells, twice the section's 27,500, and the
       section gives no reason.
     - Sign-off's size check allows 1.5 times the planned size, 82,500
       cells or three times the trial, and notes a design under half the
       plan, which 26,993 cells is. For ``mca_top`` the 26,000 of the limits
       is a ceiling over the planned 20,000, and the specification says so.
     - note
     - Name 55,000 in the section as the derivative's ceiling, with its
       reason.
     - None needed.

No layout of the derivative was made, so every slack at 24 cells above is an
estimate from 1.4's layout and the trial's differences. Routing and congestion
round the bank and extension stacks, the top's scan chains, hold at the fast
corner, gate-level runs, coverage, mutants, the power run and the power grid at
2,349.6 um were not checked. No 24-cell case exists, so nothing beyond the
register map and the refusal rules was simulated with more than 12 valid
slots.

What was done with each finding, on the derivative's layout (runs/top_c24_backend.rst)
and bench:

- D1: every release 1.3.1 top source is frozen in ``rtl/base``, the derivative
  reads ``flow/mca_top_c24/settings.tcl`` after ``mca_top``'s, and the shared
  scripts changed only where a setting that ``mca_top`` leaves empty or unused
  switches them. ``mca_top`` rebuilt through the changed flow gives release
  1.4's final DEF byte for byte and GDS content digest ``d809be8f``, and
  ``check-gds-digest`` holds both released digests in ``make signoff``. Its
  fault input is a GDS with one shape moved, not a base built from a changed
  source, which would take a whole base build.
- D2: the extensions' read registers are held in the gap at their pins, which
  the first route showed must be 40 um clear, and the select stays after
  them (runs 2 to 4).
- D3: the workload prints ``symbol_cells`` as the fewest records that a
  measured symbol gave at the result port.
- D4 to D7, D11 to D13, D17: the section's figures and sentences are
  corrected.
- D8: the main reset synchronizer, not the window registers, set the spread
  at first (4.497 ns against 4.663 ns for every other register), and the late
  end came 0.149 ns inside 5.1 ns. At mid-height it leaves every sink at 4.494
  to 4.876 ns flat (margins 0.194 and 0.224 ns).
- D9, D10: no RTL change; the derivative closes at +0.502 ns (top alone) and
  +0.108 ns flat at 9.0 ns, and 2,672 cycles a cell.
- D14, D15: the testbench builds both tops, and the derivative's runs read
  their own 24-cell cases (verification notes, section 24-cell derivative).
- D16: no ``extension_select`` mutant was drawn on the derivative.
