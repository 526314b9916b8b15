Verification
============

The top-level testbench ``mca_tb`` drives ``mca_top`` only through its ports,
as a host and a demodulator would, and checks every result word against the
reference model's cases. It was written from the interface notes, the
arithmetic notes and the specification, not from the RTL. It instantiates the
block once as ``dut`` with its own parameters, reads its stimulus with
``$readmemh`` and writes no file.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mca_tb.sv``
     - clocks, resets, case loading, the runs and the verdict
   * - ``tb/mca_stream_source.sv``
     - one antenna stream: gaps, words held until accepted, ready checks
   * - ``tb/mca_result_sink.sv``
     - result port: ready patterns, accepted words with their cycle, hold checks
   * - ``tb/mca_ring_host.sv``
     - ring driver, a model of the node's forwarding, register reads and writes
   * - ``tb/mca_tb.f``
     - file list, relative to the repository root, with the kit's SRAM and
       cell models taken from ``$PDK_ROOT``

The kit's SRAM models need ``FUNCTIONAL`` defined, which the file list does.
The kit's own model of ``sg13g2_slgcp_1`` builds in Verilator, so no model of
our own is used. The testbench builds with ``verilator --binary --timing
-f tb/mca_tb.f --top-module mca_tb`` and runs from the repository root with
``+test=NAME``, ``+seed=N`` and ``+period_ns=10``. It also runs in the
simulator named in tools/.

``clk`` toggles at ``+period_ns``. ``ring_clk`` keeps its own period of
40.0134 ns whatever ``+period_ns`` gives, and ``+ring_period_ns`` can set
another. It starts at a random phase. Its period lies 13 ps off four 10 ns
periods, so at 10 ns the phase between the two clocks still sweeps through every
value in the first microseconds of a run and keeps moving.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Every run starts with both resets asserted from time 0 and released after
exactly their minimum length (4 ``clk`` and 4 ``ring_clk`` cycles). Every later
reset is asserted and released between clock edges, three tenths of a ``clk``
period after a ``clk`` edge for ``rst_n``, and lasts its minimum length unless a
run says otherwise.

The resets that ``main_reset``, ``ring_reset`` and ``both_resets`` place after a
commit or a short symbol are listed in ``clk`` cycles at four to a ``ring_clk``
cycle. The hand-overs are paced mostly by ``ring_clk``, so the testbench scales
each delay by the ring period over four ``clk`` periods and rounds it to whole
cycles. At 10 ns the delays stay as listed. At 9 ns the resets still meet the
phases of the hand-overs that each run requires, which they missed with the
delays in plain ``clk`` cycles (Own checks, section Resets in the hand-overs).

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. Each failed
check prints a line starting with ``ERROR`` that names the check, the cycle and
the values. A watchdog ends a run that passes 400,000 ``clk`` cycles, and a run
stops early after 40 errors.

Case files
----------

The reference model's generator writes one folder per case under
``tests/cases``. Every file holds one hexadecimal word a line, with no header.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``sizes.hex``
     - 32 bits
     - lines of each ``antK.hex``, lines of ``config.hex``, lines of
       ``expect.hex``, symbols processed, cells per symbol, idle cycles after
       the commit, ``STATUS`` and ``SYMBOLS`` after the last result word
   * - ``config.hex``
     - 16 bits
     - ring writes in order, ``{address, data}``
   * - ``ant0.hex`` to ``ant3.hex``
     - 56 bits
     - ``{gap, tag, iq}``: ``valid`` is held low for ``gap`` cycles, then the
       word is presented until it is accepted
   * - ``expect.hex``
     - 64 bits
     - the expected ``res_data`` words in order

Each ring write is one frame with hop count 0, and the next frame waits until
the last one has come back. After a write to ``COMMIT`` the testbench reads
``COMMIT`` until the hand-over has ended, so no commit of a case is lost.

Checks in every run
-------------------

- ``ant<k>_ready`` is low at every ``clk`` edge that ``rst_n`` reaches,
  including an assertion between two edges, and at the first four edges after
  the pin rises. It is high by the eighth and never falls outside reset.
- ``res_valid`` is low at every edge that ``rst_n`` reaches. Once high, it stays
  high and ``res_data`` keeps its value until the word is accepted.
- Every byte sent on the ring comes back on ``ring_out`` one ``ring_clk`` cycle
  later, changed as the frame rules say (hop count, ``done``, read data on
  byte 2), and nothing else comes out. While ``ring_rst_n`` is low, and for two
  edges after it rises, nothing is forwarded or served.
- Words presented while ``valid`` is low carry random data and tags.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Covers
   * - ``workload``
     - ``workload``
     - sustained traffic on four antennas, every result word, ``STATUS`` and
       ``SYMBOLS``, the throughput figure
   * - ``sinr``
     - ``sinr``
     - several SINR values up to the ceiling, the review symbol of the
       weak-cell bound below, and two RSRPs that differ only in bit 2, whose
       order in the last symbol catches a rank that inverts that bit
   * - ``fullscale``
     - ``fullscale``
     - full-scale pilots that saturate the estimate and the butterflies, an
       all-zero symbol, and a cell whose forward stage 0 sums lie one above
       the lower clamp in both components
   * - ``shift_same``
     - ``shift_same``
     - ``shared_pilots`` of a weak cell after a strong cell of its shift, with
       the result port ready in a quarter of the cycles (section Shared pilots)
   * - ``shift_apart``
     - ``shift_apart``
     - ``shared_pilots`` of a weak cell of another shift than the strong cell
   * - ``shift_absent``
     - ``shift_absent``
     - ``shared_pilots`` of a cell after a listed cell of its shift that is not
       sent and keeps no tap
   * - ``cases``
     - the four above
     - ``fullscale``, ``shift_same``, ``shift_apart`` and ``shift_absent`` in
       turn, each after both resets
   * - ``config``
     - ``config``
     - empty list, repeated ID, ID above 503, then a valid list, each set's
       outcome in ``STATUS``; then ID 503 with its duplicate in an invalid
       slot (applied), ID 504 (``RANGE``) and ID 503 twice (``DUPLICATE``)
   * - ``ring``
     - none
     - reset values, read-back, read-only and unmapped addresses, frames for
       other nodes, frames already served, frames cut short, back-to-back
       frames, a commit during a hand-over (``COMMIT_LOST``), write 1 to clear;
       empty list and ``ENABLE`` at 0 capture nothing; one valid slot gives a
       record whose fields follow the set
   * - ``stall``
     - ``config``
     - result port held not-ready from the symbol start for longer than all
       cells take, then long holds at random points, then ready in half the
       cycles; no word lost or changed, and at most two records can leave
       within 1,000 cycles of the release
   * - ``streams``
     - ``sinr``
     - antennas skewed by up to 900 cycles around symbol boundaries, a long
       symbol, a short reference symbol before a real one, a reference tag of
       slot 25 and a non-reference symbol in front of one antenna's capture, a
       tag mismatch, a one-word symbol; ring writes in mid-symbol that are
       restored, and a commit of the same set in mid-symbol; a commit of
       another set (``THRESH``, ``ACC_LEN`` and ``CTRL.PROFILE`` changed) in
       the last symbol, whose records must still follow the case
   * - ``main_reset``
     - ``sinr``
     - ``rst_n`` alone in mid-traffic with a ring read in flight, the case run
       again after it as from power-up, a commit written during ``rst_n``,
       ``rst_n`` at nine delays after a commit, and the first stream word
       after the reset starting a symbol; a short symbol zero to six cycles
       before ``rst_n``; ``rst_n`` after three cells of ``workload`` with two
       records held at the port, then ``workload`` again as from power-up
   * - ``ring_reset``
     - ``sinr``
     - ``ring_rst_n`` alone in mid-traffic with a frame in flight, and held
       across a symbol start, with every result word checked; a frame in the
       first cycle after the reset, and one that starts inside it; the reset at
       nine delays after a commit and after a status event
   * - ``both_resets``
     - ``sinr``
     - both resets together in mid-traffic, reset values after them, the case
       run again; both resets at three delays after a commit

Runs that play a case more than once first commit a set with every slot
invalid and then the case's set, so each slot's window and RSRP start afresh.
A replay that would start with the tag the last one ended with is preceded by a
full non-reference symbol. In ``stall``, ``streams`` and the reset runs the
testbench holds back each reference symbol until the one before it is captured
on every antenna and the one before that has left the result port, so result
stalls and skew never cost a capture.

Outcomes that the interface notes leave open are accepted either way and
printed: a reset that meets a hand-over after the main domain has taken the set
may lose it, and an event that meets a ring reset may or may not reach
``STATUS``. A set that is still being requested must be applied after a main
reset, and a ring reset must never hand the main domain a cleared set, so the
first record after such a reset must match the case. A status hand-over cut by
a ring reset must work again for the next event.

A commit in the last symbol of ``streams`` is written once the symbol is
captured on every antenna, the previous symbol has left the result port and
100 more cycles have passed, so the boundary is behind it. The set must then
wait for the end of the symbol, and every record of the symbol must match the
case. ``STATUS`` must show ``APPLIED`` afterwards, because the set is applied
as soon as the symbol ends.

The main reset clears pending events, but an event raised just before the
reset may already have been handed over. After a short symbol right before
``rst_n`` the testbench therefore waits longer than the hand-over time, prints
whether ``SHORT`` reached ``STATUS``, clears it, and then requires that
``SHORT`` stays clear.

For the reset with profile banks in use, the result port is held while the
first reference symbol is captured and two cells are processed. It is then
released for exactly one record, so a third cell starts and an odd number of
cells has been processed when ``rst_n`` comes, with two records waiting. After
the reset nothing may come out until a commit, and the case must then run as
from power-up, profile words included.

We run twelve entries, the most that the sign-off takes: ``cases`` in place
of the four single runs it holds, the nine other runs, and ``stall`` and
``streams`` again with a second seed. The single runs stay available for a
run by hand. All twelve take about 860,000 ``clk`` cycles, the longest
(``main_reset``) about 180,000.

Shared pilots
-------------

Each record's ``shared_pilots`` bit (interface notes, section Results,
subsection Shared pilots) is compared with the model in every case run,
because it is part of word 0. The three ``shift_`` runs check it twice more.
The testbench rebuilds the flag of every accepted record from word 0 of the
records before it, as a host would: a record of place 0 starts a symbol, and
a record reads 1 when an earlier record of the symbol has the same cell ID
mod 6 and a kept count above 0. This check does not use the model. It also
checks the flag of the cell that the case is named for in every symbol.
Before the streams start, it checks that the case holds that cell with that
flag, and at least one record that reads 1.

Each case has two symbols of three cells, on one path each. The first symbol
runs in slot order and the second by RSRP. The pilots lie 3 to 13 dB below
the noise on every subcarrier, so that a cell that is not sent keeps no tap
although cells of its shift are on air. The generator stops if a case no
longer shows what it is named for.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (shift), in slot order
     - Flags, first and second symbol
     - Named check
   * - ``shift_same``
     - 5 (5) at -3 dB, 17 (5) at -13 dB, 10 (4) at -6 dB
     - 5, 17, 10: 0, 1, 0. 5, 10, 17: 0, 0, 1
     - cell 17 reads 1
   * - ``shift_apart``
     - 5 (5) at -3 dB, 16 (4) at -13 dB, 23 (5) at -8 dB
     - 5, 16, 23: 0, 0, 1. 5, 23, 16: 0, 1, 0
     - cell 16 reads 0
   * - ``shift_absent``
     - 11 (5) not sent, 5 (5) at -3 dB, 23 (5) at -8 dB
     - 11, 5, 23: 0, 0, 1. 5, 23, 11: 0, 1, 1
     - cell 5 reads 0

Every case also holds a record that reads 1 because an earlier cell of its
shift kept taps, so a top that never sets the flag fails all three. The 1.0.1
top writes 0 in bit 1 and fails each run (Verilator, seed 1):

.. code-block:: text

   shift_same: result word 67 (symbol 0, record 1 of the symbol, word 0 of the record) is a084228002200001, expected a084228002200003
   shared_pilots: cell 17 (slot 1, place 1, tag 40, kept 1) reads 0, case shift_same needs 1
   shift_apart: result word 6 (symbol 0, record 2 of the symbol, word 0 of the record) is a1082e9804200000, expected a1082e9804200002
   shared_pilots: record 2, cell 23 (slot 2, place 2, tag 4c, kept 2), reads 0, the earlier records of its symbol give 1
   shift_absent: result word 6 (symbol 0, record 2 of the symbol, word 0 of the record) is a1082ec004200000, expected a1082ec004200002
   shared_pilots: record 2, cell 23 (slot 2, place 2, tag 60, kept 2), reads 0, the earlier records of its symbol give 1

We also ran the cases on three wrong forms of the flag logic, each a one-line
change of the landed top. The table gives the simulator's verdicts, and
Verilator gave the same for the three single runs:

.. list-table::
   :header-rows: 1

   * - Top
     - ``shift_same``
     - ``shift_apart``
     - ``shift_absent``
     - ``cases``
   * - 1.0.1, bit 1 always 0
     - fail
     - fail
     - fail
     - fail
   * - flag set by any earlier cell that kept a tap, whatever its shift
     - fail (cell 10)
     - fail (cell 16)
     - pass
     - fail
   * - every earlier cell of the shift counted, with or without a kept tap
     - pass
     - pass
     - fail (cell 5)
     - fail
   * - set not restarted at place 0
     - fail
     - fail
     - fail
     - fail
   * - landed top
     - pass
     - pass
     - pass
     - pass

In ``shift_same`` the result port is ready in a quarter of the cycles, so
word 0 of most records waits at the port, and the sink checks that it keeps
its value, flag included, until it is accepted. A flag taken from the set as
the word leaves, rather than when the cell is processed, would also count the
cell's own shift, so cell 10 of the first symbol would read 1.

Weak-cell bound
---------------

The ``sinr`` run can also check the weak cell of the case's review symbol,
which is processed after a cell 20 dB stronger of the same shift. The check
runs only with ``+weak_bound``, which the own check ``weak_bound`` sets. The
sign-off runs compare the words alone, because the bound is a target that the
contract misses.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Record
     - 8 of the case, counted from 0 (words 24 to 26 of ``expect.hex``)
   * - Header
     - slot 2, place 2, cell ID 17, tag 0x34
   * - Checked field
     - ``sinr_q8``, word 25 bits [22:0]
   * - Bound
     - at least 576 (3.5 dB)

The contract reads 234 (-0.4 dB) there and misses the bound (specification,
section Signal targets), so the own check fails on the current RTL while every
word of the run matches. The model's edge fill variant reads 1,366. The
testbench reads the field as soon as the review symbol has left the result
port, ahead of the word compare of the case. It finds the record among the
accepted words by slot, cell ID and tag, so a rank that moves the record still
gives a reading. A reading below the bound, or a missing record, is reported on
an ``ERROR`` line of its own and repeated above ``BENCH FAIL``, so that a
failure names the lost cancellation depth rather than only a word that differs.
This line is printed even after other errors have used up the 20 printed ones.
Before the streams start, the run also checks that record 8 of the case is this
cell.

The case runs compare the accepted words with ``expect.hex`` one by one in
order, and then read ``STATUS`` and ``SYMBOLS``. A rank that swaps cells 5 and
10 in the last symbol of ``sinr`` therefore fails at word 27, the symbol's
first header.

Throughput figure
-----------------

The specification defines ``cell_cycles`` from a symbol's first cell command to
its last result word accepted, over the cells processed, in steady state. The
command is not seen at the ports, so the ``workload`` run measures the time
between the last accepted result words of two consecutive symbols and divides
it by the cells per symbol. It counts only a symbol whose capture was complete
on every antenna before the previous symbol's second-to-last record was read,
so the symbol started as soon as the previous one ended and no capture wait is
included. The result port is always ready in this run.

In steady state both ends of the span lie the same time after their own
symbol's first cell command, so the span is the distance between the two
commands. The definition also counts, once per symbol, the time from the next
symbol's first command to the last word of this one, which the ports do not
show. That tail is one record and its profile words, so it adds a few cycles
per cell at most. The figure is rounded up and printed as
``FIGURE cell_cycles N``. If no symbol qualifies, the run fails.

Plan review findings
--------------------

.. list-table::
   :header-rows: 1

   * - #
     - Finding
     - Covered by
   * - 1
     - Gold advance misses the 20 MHz pilot offset
     - every record of ``workload``, ``sinr``, ``fullscale`` and ``config``
       compared with the model, over many cell IDs, slots and both symbols
   * - 2
     - Noise floor taken from taps with the cell's own leakage
     - ``sinr``, SINR values up to the ceiling, compared with the model
   * - 3
     - Taps phase over-subscribes FFT bank A
     - RTL assertions in ``ant_fft`` (``no_bank_write_in_taps``,
       ``bank_a_port0_single_user``, ``bank_a_port1_single_user``,
       ``bank_b_single_user``); records of later cells of one shift in
       ``workload`` and ``fullscale``, which depend on the residual grid
   * - 4
     - Throughput figure counted the double-buffer wait
     - ``workload``, ``FIGURE cell_cycles``
   * - 5
     - Configuration snapshot tears and waits on the ring domain
     - ``streams`` (ring writes and a commit in mid-symbol), ``config``
       (repeated and out-of-range IDs), ``ring_reset`` (resets in the phases
       of both hand-overs that Own checks, section Resets in the hand-overs,
       lists, and held across a symbol start), ``main_reset``,
       ``both_resets``
   * - 6
     - Partition reset register neither asynchronous nor bypassed in test mode
     - port checks in every run, resets asserted between edges; ``main_reset``;
       the scan half is left to the scan shift simulation
   * - 7
     - ``NUM_CELLS`` = 24 does not fit the profile memory
     - not a testbench item (trial synthesis and floorplan)
   * - 8
     - Threshold arrives with head tap 0
     - RTL assertion in ``top_combiner`` (``head_threshold_current``);
       kept-tap counts compared with the model in every case run
   * - 9
     - LS product overflows the 16-bit banks
     - ``fullscale``
   * - S1
     - A strong cell's residue hides a weak cell of the same shift
     - ``sinr`` with ``+weak_bound``, which the contract misses

The mask return within 7 cycles is the RTL assertion ``mask_follows_tap`` in
``top_combiner``. Reads before the expected write are the RTL assertions
``bank_a_read_after_write`` and ``bank_b_read_after_write`` in ``ant_fft``.
At the result port, the RTL assertions ``skid_never_overflows`` and
``port_held_while_stalled`` in ``top_results`` check that the skid register
never takes a word while it holds one and that ``res_valid`` and ``res_data``
hold while ``res_ready`` is low. ``stall``, ``shift_same`` and the held port
of ``main_reset`` press them. The sink drives ``res_ready`` independently of
``res_valid``, so a port that waits for ``res_ready`` before it raises
``res_valid`` passes every run. ``word_reaches_port`` fails it: a word that
is ready while ``res_valid`` is low must be on the port at the next edge.

Mutants the ports cannot show
-----------------------------

Some surviving mutants of the function sign-off change no port value under
any stimulus that the interface notes allow, so no testbench run can catch
them. We list them here so that they are not chased again. The sign-off's own
proof replaces such a mutant when it ends in time; on the whole top it often
does not. For the five survivors of release 1.1's draw and mutant 0 of
release 1.3's partition draw, ``make check-mutant-proofs`` proves from the
RTL, with no bound, that they change no output (the checks notes, section
Mutant proofs); the last column names the proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
     - Own proof
   * - ``ant_ctrl``, ``phase == CANCEL`` stuck at 1 in the logic of ``busy``
       (1.1 draw, number 4; 1.2 top draw, number 3)
     - ``cancel_done`` pulses only in the cancel phase, so ``busy`` falls on
       the same cycle either way
     - ``cancel_done_only_in_cancel``
   * - ``top_profile``, ``write_bank`` never reset (1.1, number 9)
     - every cell loads it at its start, before its first head tap is written
     - ``write_bank_never_reset``, with ``head_valid_after_cell_start``
   * - ``mca_sync``, ``stage2`` of the configuration request never reset
       (1.1, number 20; 1.2 top, number 20)
     - ``stage1`` is held at 0 in reset, so ``stage2`` is 0 after the first
       ``clk`` edge of any reset, and the reset synchronizer holds the main
       domain in reset for at least one edge
     - ``config_request_stage2_never_reset``
   * - ``top_sequencer``, ``short_seen`` never reset (1.1, number 24; 1.2 top,
       number 26)
     - the partitions hold ``sts_short`` at 0 in reset, so the register is 0
       after the first edge, and its users are still in reset
     - ``short_seen_never_reset``
   * - ``top_metrics``, ``excess`` never reset (1.1, number 28)
     - the running sums read ``excess`` only under ``take_step``, which is
       false until the excess gate has opened on an edge out of reset, and
       from that edge on both forms hold the same value
     - ``excess_read_after_load``
   * - ``ant_fft``, the lower clamp of ``saturate`` in the Q half of
       ``direct_word`` never taken (``value < -32767`` stuck at 0; 1.3
       partition, number 0)
     - the clamp acts only on a forward sum of -65,535 or less, and no input
       reaches one (see below)
     - ``forward_sums_above_clamp``, with ``bank_writes_clean``
   * - ``ant_ctrl`` of ``u_ant1``, ``busy`` stuck at 0 (1.2 top, number 34)
     - the four partitions take the same commands in lockstep, and the top
       reads ``sts_busy`` of all four through an OR, so ``u_ant0``'s flag
       stands for it
     - none
   * - ``top_profile``, ``read_bank`` stuck at 0 for bank 0 (control draw,
       1.1 number 94, 1.2 top number 93, within its bar)
     - the extra reads of bank 0 lose to a write there, and their data is
       never selected for ``res_data``
     - none

The partition's own draw of release 1.2 (90% and 75% in control, both within
their bars) leaves these survivors that the clock gates and the skipped
accesses brought in. No testbench of the block can catch them, because each
changes only what a port never shows, so no extra bench was added for them.
They stay listed:

.. list-table::
   :header-rows: 1

   * - Mutant (1.2 partition draw)
     - Why no port shows it
   * - 4, ``u_symbol_buffer.read_register`` never reset
     - the register now loads only in the cycle after a read of its buffer,
       and every use of ``read_data`` follows such a read; a proof of this
       from the RTL did not end within 770 s of PDR and is not in
       ``make check-mutant-proofs``
   * - 110 (control), ``u_pilot_ls.running`` never reset
     - a reset during a load leaves a stray load of 100 words that ends
       unheeded in the idle phase; a cell command within about 100 cycles of
       the reset's end would meet it at the partition's ports, but the top
       sends no cell before a whole symbol has been captured after a reset.
       A miter of the partition alone fails on it, and no proof at the top
       was written
   * - 112 (control), ``!skip_read0`` stuck at 1
     - a skipped bank A read is made after all; its data is zeroed by the
       butterfly as before, so only power changes
   * - 113 (control), ``u_symbol_buffer.read_enable[1]`` stuck at 1
     - the buffer reads in cycles in which nothing takes its data, since the
       read register loads only after a requested read; only power changes

The reset runs still cover the situations these mutants aim at: a short
symbol right before ``rst_n``, and ``rst_n`` after an odd number of cells with
profile words waiting.

Release 1.3's draws (both within their bars: top 90% and 95% in control,
partition 90% and 75%) leave these survivors. None lies in the lines that
release 1.3 changed. The top's 3, 20 and 27 are the mutants of the first
table (``phase == CANCEL`` in ``busy``, ``stage2`` of the configuration
request and ``short_seen`` never reset), each covered by its own proof, and
94 (control) is ``read_bank`` stuck at 0 for bank 0, as before. The
partition's 4, 110, 112 and 113 are those of 1.2's draw above. The new ones:

.. list-table::
   :header-rows: 1

   * - Mutant (1.3 partition draw)
     - Why no port shows it
   * - 96 (control), ``u_capture.short_symbol`` never reset
     - the register loads on every edge, and in reset its input is 0
       (``seen_word`` is reset), so it is 0 from the first edge of any reset
       of at least one cycle; no own proof
   * - 111 (control), ``!bank_a_write1_next`` stuck at 1 in
       ``bank_a_read_enable1``
     - it raises a read enable of bank A port 1 in a write cycle only; why
       no port shows it was not analysed

The draw also left two mutants of the lower clamp in the Q half of
``direct_word``, where the forward transform writes half the sum of a
butterfly's two inputs: 0 removes the clamp, and 35 moves it from -32,767 to
-32,759. Neither is listed any longer. The range of the sums settles both:

- The LS estimate is clamped to -32,767 to 32,767, whatever 16-bit values
  ``ant_iq`` carries, and so is every butterfly output that a later stage
  reads. A forward butterfly's sum therefore lies between -65,534 and 65,534,
  and its half never falls below -32,767, where the clamp of the RTL and that
  of mutant 0 agree. This holds only if every word that a forward butterfly
  reads was written since the last reset, because the banks' power-up
  contents are unknown. ``forward_sums_above_clamp`` proves that, and the
  bound, on the partition with its control, load and transform.
- Mutant 35 differs for halves of -32,766 to -32,760, which legal inputs do
  reach. The fourth symbol of ``fullscale`` gives cell 14 an LS estimate of
  -32,766 in I on even pilots and in Q on odd pilots, so every forward stage
  0 butterfly of pilots m and m + 128 (m below 72) halves a sum of -65,532.
  With the mutant in ``u_ant0``, 51 result words of that symbol differ, and
  the ``fullscale`` run of the partition's sign-off and the ``cases`` run of
  the top's both fail. The partition's draw now catches 28 of 30 (93%); the
  control draw is unchanged.
