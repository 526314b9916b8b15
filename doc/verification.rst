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

Every run starts with both resets asserted 1 ns into the run and released a
fraction of a cycle after their minimum low time, 80 ns for ``rst_n`` and 4
``ring_clk`` cycles for ``ring_rst_n``. Every later reset is asserted and
released between clock edges, three tenths of a ``clk`` period after a ``clk``
edge for ``rst_n``, and lasts exactly its minimum length unless a run says
otherwise. The minimum of ``rst_n`` is ``MAIN_RESET_NS`` in the testbench, and
``+main_reset_cycles=N`` holds every main reset for N ``clk`` periods instead
(section Main reset length).

The resets that ``main_reset``, ``ring_reset`` and ``both_resets`` place after a
commit or a short symbol are listed in ``clk`` cycles at four to a ``ring_clk``
cycle. The hand-overs are paced mostly by ``ring_clk``, so the testbench scales
each delay by the ring period over four ``clk`` periods and rounds it to whole
cycles. At 10 ns the delays stay as listed. The sweep at the end of each of
these runs meets every step of both hand-overs (section Reset sweep).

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
       records held at the port, then ``workload`` again as from power-up;
       the sweep of ``rst_n``
   * - ``ring_reset``
     - ``sinr``
     - ``ring_rst_n`` alone in mid-traffic with a frame in flight, and held
       across a symbol start, with every result word checked; a frame in the
       first cycle after the reset, and one that starts inside it; the reset at
       nine delays after a commit and after a status event; the sweep of
       ``ring_rst_n``
   * - ``both_resets``
     - ``sinr``
     - both resets together in mid-traffic, reset values after them, the case
       run again; both resets at three delays after a commit; the sweep of
       both resets
   * - ``swap_word``
     - ``swap_word``
     - the first word of a reference symbol at five offsets around the
       ``SWAP`` that starts a symbol at idle and around the one that starts a
       symbol when the previous one ends, and with skewed antennas; every
       record compared with the model (section Capture at a swap)
   * - ``tag_busy``
     - ``tag_busy``
     - captures with unequal tags that complete while a symbol is processed,
       ``TAG_MISMATCH`` within 32 ``ring_clk`` cycles, and the aligned symbol
       after them processed next (section Tag mismatch during a symbol)
   * - ``captures``
     - the two above
     - ``swap_word``, then ``tag_busy`` after both resets

Runs that play a case more than once first commit a set with every slot
invalid and then the case's set, so each slot's window and RSRP start afresh.
A replay that would start with the tag the last one ended with is preceded by a
full non-reference symbol. In ``stall``, ``streams`` and the reset runs the
testbench holds back each reference symbol until the one before it is captured
on every antenna and the one before that has left the result port, so result
stalls and skew never cost a capture.

Outcomes that the interface notes leave open are accepted either way and
printed: whether a set cut by a ring reset is applied, and whether an event
that meets a reset reaches ``STATUS``. A set that is still being requested must
be applied after a main reset, and a ring reset must never hand the main domain
a cleared set, so the first record after such a reset must match the case. A
status hand-over cut by a ring reset must work again for the next event. The
delays after a commit in ``main_reset`` also accept a set lost to a main reset
once the main domain has taken it, although the interface notes (section
Resets) require it to be taken again while ``COMMIT`` reads 1. The sweep judges
main resets by that rule.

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
of the four single runs it holds, ``captures`` in place of ``swap_word`` and
``tag_busy``, the nine other runs, and ``stall`` again with a second seed.
``captures`` took the place of the second seed of ``streams``, whose two runs
differed only in their random words and took 116,009 cycles each. The single
runs stay available for a run by hand. All twelve took 1,046,598 ``clk``
cycles at 9.0 ns in the sign-off's bench, the longest (``main_reset``) 220,391
and ``captures`` 160,953, and 10.2 s of simulation. The sweeps add about
36,000 to ``main_reset`` and 42,000 each to ``ring_reset`` and
``both_resets``.

With this list the top's function sign-off (``--only
lock,design,bench,mutants,coverage``, 4 jobs) passed in 25 min. The runs
reached 98.2% of lines (1,732 of 1,763) and 96.6% of branches (747 of 773),
and caught 27 of 30 mutants of the draw over all modules and 19 of 20 of the
control draw (90% and 95%). The survivors are 3, 20 and 28 and, in control,
94, the places of section Mutants the ports cannot show. The draw holds a
mutant of the term that raises ``TAG_MISMATCH`` while a symbol is processed
(27, caught), so ``short_seen`` never reset is number 28 in it.

Reset sweep
-----------

``main_reset``, ``ring_reset`` and ``both_resets`` end with a sweep of their own
reset over both hand-overs of ``top_cdc``. The resets are ``rst_n`` alone for
80 ns, ``ring_rst_n`` alone for 4 ``ring_clk`` cycles, or both falling at the
same instant and each released after its own minimum (interface notes,
section Resets). The sweep comes after the other parts of the run, which keep
their behaviour.

Each reset follows a commit. The ring edge at which the node takes the
commit's third byte starts the count. Place j.i is the i-th ``clk`` edge after
the j-th ring edge from it, and j.0 is that ring edge itself. Places 0.0 to
11.5 hold every rising edge of either clock in the 12 ring cycles after the
commit. Both hand-overs, the status one started by the commit's event
included, are over by ring cycle 11 at both periods (Own checks, section
Resets in the hand-overs). A run makes 72 resets, six places in each ring
cycle. A place past the last ``clk`` edge of its ring cycle at the commit's
phase takes that last edge instead, so the last edge is met at every phase
(6 places at 9.0 ns, 12 at 10.0 ns). Each reset falls at a random point
between a tenth and a half of the way from its edge to the next edge of either
clock, and is released after exactly its minimum length.

Random start
~~~~~~~~~~~~

Before each commit the testbench draws, from ``$urandom``:

- one to three register changes, each among ``CTRL`` (``ENABLE`` 1 in three
  cases of four, ``PROFILE`` random), ``THRESH`` (any value), ``ACC_LEN`` (0
  to 10) and one slot's ID (0 to 503) with its valid bit (set in two cases of
  three)
- in one case of four, a set that the main domain refuses: a valid slot's ID
  copied into another slot, both made valid (``DUPLICATE``), or a valid slot
  with an ID from 504 to 511 (``RANGE``). Otherwise every slot that would make
  the set refused is made invalid. Between 10 and 26 of the 72 commits of a
  run were refused.
- in one case of two, 32 to 160 words of one non-reference tag on each
  antenna, zero to two idle cycles apart, queued before the commit so that
  they stream across the reset
- a wait of 0 to 15 ``clk`` cycles
- the commit edge, below

The register changes build on those of the commit before, and a ring reset
takes them back to the reset values. ``STATUS`` is cleared before each commit.

The commit frame goes out on ring edges, so a delay shorter than a ring cycle
does not move the phase between the clocks at the commit. The testbench
chooses the commit edge instead. The phase is the time from the commit edge to
the next ``clk`` edge, and the ``clk`` period is cut into 12 strata, one for
each ring cycle of the sweep. After the random wait the testbench takes the
first ring edge whose phase lies in a stratum j that still has places left,
and sweeps a place of ring cycle j, drawn at random among those left. It skips
an edge when a ring edge of the swept span would lie within 20 ps of a ``clk``
edge. The phase thus grows with j. The status hand-over starts a fixed number
of ``clk`` cycles after the commit, so its steps move by one ring cycle as the
phase crosses some value, and a step that moves is met on one side of the move
or the other. The phase moves by 4.01 ns a ring cycle at 9.0 ns and by 13 ps
at 10.0 ns, but the places before a commit move it across several strata at
either period. The phases spread over their strata (quartiles of the place in
the stratum at 0.27, 0.55 and 0.82 of its width at 9.0 ns and 0.31, 0.50 and
0.84 at 10.0 ns in ``ring_reset``), and the search took 120 to 260 ring edges a
run at 9.0 ns and 1,140 to 1,270 at 10.0 ns, most of them for the last strata.

``+seed`` (7, 11 and 13 for the three runs) seeds ``$urandom`` at time 0, and
every draw of the run, the sweep's included, comes from it in a fixed order,
so a run repeats exactly in one simulator. Verilator and the simulator named
in tools/ draw different numbers, so they meet the same places from different
start states.

After each reset
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Accesses at the release
     - Outcome required
   * - ``rst_n``
     - the four antennas offer a word from the last ``clk`` edge that the reset
       holds, which must not be taken while ``ant_ready`` is low and must be
       taken at the first edge with ``ant_ready`` high; a read of ``COMMIT``
       served at the ring edge that ends the reset's ring cycle, and a clear
       of ``STATUS`` behind it, in flight across the release
     - with ``COMMIT`` bit 0 at 1 as the reset fell and the fall more than
       one ``clk`` period before ring edge 6 of the hand-over, the set is
       taken again and ``STATUS`` shows its outcome (``APPLIED``,
       ``DUPLICATE`` or ``RANGE``) and nothing else within 34 ring cycles of
       ``COMMIT`` clearing; with the fall after ring edge 6, the set is
       cleared with the reset and ``STATUS`` stays clear; within the one
       ``clk`` period before ring edge 6 either, printed; with bit 0 at 0,
       ``STATUS`` stays clear; ``THRESH`` keeps its value
   * - ``ring_rst_n``
     - a write of ``THRESH`` whose first byte the node takes on the third edge
       after the release, the first edge at which it serves
     - ``THRESH`` reads the value written and ``ACC_LEN`` its reset value;
       whether the cut set's outcome reaches ``STATUS`` is free and printed,
       and ``STATUS`` may show no other bit
   * - both
     - both of the above
     - as for ``ring_rst_n``

After every reset ``COMMIT`` must then clear within 40 reads. A commit of a
changed set must show its outcome, and only that, in ``STATUS`` within 36 ring
cycles of its reply, 32 for the status hand-over and four for the main domain
to take, check and apply the set. A tag change after one or more words of a
non-reference tag must set ``SHORT`` within 33 ring cycles of the word being
taken. The longest times measured were 15 and 10 ring cycles.

For a reset in ring cycles 0 and 1 the read of ``COMMIT`` is served at the
third ring edge, because the commit frame is in the way. A hand-over still in
progress then was in progress at the reset. The clear of ``STATUS`` is served
three ring edges after the read. That is after the last edge at which an event
from before the reset can reach ``STATUS`` (the third ring edge after the fall,
since the status word outlives the reset; Design review, S3)
and, as measured with 4-cycle main resets, 4 to 6 ring cycles before the event
of a set taken again. The 80 ns reset releases the main side about one ring
cycle later, which moves that event later still. This gap was not measured
again. So the sweep does not tell whether an event in flight at a main reset
reached ``STATUS``. For ring and double resets it does.

Each reset prints a line such as ``sweep ring at 45844.497 ns, place 4.4,
commit phase 3.578 ns: event in STATUS after the reset``, and each sweep ends
with three lines on its resets, refused sets, traffic, phases and the longest
times to an event. The hand-over check joins the lines to the probe's steps
(Own checks, section Resets in the hand-overs), which gives the outcomes per
step.

Main resets in the last two steps of the configuration hand-over (ring cycles
6 and 7 after the commit) clear the set while ``COMMIT`` reads 1. The first
sweep judged them by the interface notes as they then stood, and
``main_reset`` failed at 9.0 and 10.0 ns and in the sign-off's bench with 12
errors of this one kind. A review found that no ring side which sees the main
reset through a synchronizer can honour that sentence while ``COMMIT`` keeps
its meaning, and the notes now give the exception (design review, section
Hand-over reset review). The RTL is unchanged. The sweep judges each place by
the corrected notes, with the hand-over's end on ring edge 8
(``HANDOVER_RING_EDGES`` in the testbench), and ``main_reset`` passes. The
delays after a commit had met the last of these steps once and accepted the
loss. Ring and double resets pass at every place.

Status word
~~~~~~~~~~~

Release 1.4 keeps the 14 bits of the status hand-over (``status_events`` and
``status_symbols``) out of the main reset, so that a ring side which still
samples them after a main reset takes the old, whole word. The assertion
``status_word_held`` at the end of ``top_cdc`` watches that in every RTL run,
the sign-off's bench included. Its window opens at the ``clk`` edge of
``status_start``, which loads the word and raises the request. It closes at the
ring edge that takes the word, or at the first ring edge that finds
``status_request`` and both stages of ``u_status_request_sync`` at 0, since no
later edge can then take it. Neither reset closes a window. A main reset drops
the request but leaves the stages, and a ring reset clears the stages but
leaves a request that stays high to be taken again. A change of the word
inside a window fails the run, and so does a load in the same time step as a
take.

The assertion ``status_word_taken`` beside it watches the end of each
hand-over. At a ``clk`` edge at which the main side drops its request because
it sees the acknowledge low, the ring side must have taken the word at a ring
edge later than the ``clk`` edge that loaded it. A take in the same time step
sampled the word from before the load. The assertion fails when the
acknowledge of a word from before a main reset ends the next hand-over
(design review, section Status word reset review, S1), whether or not a later
ring edge still catches the short request that is left.

At the ports the sweep judges the cut hand-over by ``SYMBOLS``. After each
main reset it reads ``SYMBOLS`` once the accesses in flight have come back, and
the value must be the count from before the reset or the fresh report. A
second read, after ``STATUS`` has been judged, must give the fresh report. The
sweep sends no reference symbol, so the fresh count is 0. The events of the cut
word cannot be read, because the sweep clears ``STATUS`` two ring edges after
the last edge at which the cut word can be taken. ``STATUS`` is judged
afterwards as before, which allows only the outcome of a set taken again.

The sweep starts after a main reset and processes no symbol, so the old and
the fresh count are both 0 at every place. All 144 reads of each
``main_reset`` run below gave 00. The reads therefore catch a count that is
wrong after a main reset (``check-sweep-symbols-fault``), but they cannot tell
the old word from the fresh one. That is left to the assertion.

.. list-table:: The status word in ``make check-handover-resets``, commit c514ece
   :header-rows: 1

   * - Run
     - Period
     - Windows
     - Resets of the run in an open window
     - Sweep resets in an open window
     - Changes
     - Result
   * - ``main_reset``
     - 9.0 ns
     - 369
     - 19
     - 14 of 72
     - 0
     - passes
   * - ``main_reset``
     - 10.0 ns
     - 365
     - 21
     - 16 of 72
     - 0
     - passes
   * - ``ring_reset``
     - 9.0 ns
     - 276
     - 21
     - 14 of 72
     - 0
     - passes
   * - ``ring_reset``
     - 10.0 ns
     - 276
     - 23
     - 16 of 72
     - 0
     - passes
   * - ``both_resets``
     - 9.0 ns
     - 288
     - 15
     - 14 of 72
     - 0
     - passes
   * - ``both_resets``
     - 10.0 ns
     - 283
     - 16
     - 16 of 72
     - 0
     - passes

The check took 45.3 s and all six runs passed, each with every step of both
hand-overs met (14 of 14 and 11 of 11). Neither assertion fired. Its fault
target took 5.6 s, ``check-status-hold-fault`` 10.9 s,
``check-reset-length-fault`` 11.3 s and ``check-sweep-symbols-fault`` 10.1 s,
and all four passed. The sign-off's bench (``--only design,bench``) passed all
16 items, and the twelve runs took 11.2 s of simulation (202 s with the build),
of which ``main_reset`` took 2.3 s, ``ring_reset`` 1.3 s and ``both_resets``
1.0 s.

At commit 051a2d5, with main resets of 4 ``clk`` cycles, ``main_reset`` at
9.0 ns failed on ``status_word_held`` in the check and in the sign-off's bench,
at place 4.0 in both. The next section traces that failure, and section Main
reset length gives the fix of release 1.4.

A fresh word overtaking a cut request
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The change in ``main_reset`` at 9.0 ns came from a main reset of 4 ``clk``
cycles, the minimum before release 1.4, at place 4.0 (commit phase 3.108 ns),
in status step 2 (``110111``), where stage 1 of the request synchronizer holds
the request and stage 2 does not yet. The main side is out of reset and sees the acknowledge high before the
ring side has taken the old word, and it loads the fresh report while stage 2
still carries the old request.

.. list-table:: Sequence in ``main_reset`` at 9.0 ns, commit 051a2d5
   :header-rows: 1

   * - Time (ns)
     - Edge
     - What happens
   * - 1711462.500
     - ``clk``
     - ``status_start`` loads 2000 (``APPLIED``, count 00) and raises the
       request
   * - 1711466.448
     - ring
     - stage 1 takes the request (place 4.0, status step 2)
   * - 1711468.770
     -
     - ``rst_n`` falls 2.322 ns after that ring edge and clears the request
       and the acknowledge synchronizer
   * - 1711471.500
     - ``clk``
     - first ``clk`` edge after the fall, 5.052 ns after the ring edge
   * - 1711504.770
     -
     - ``rst_n`` rises after 36 ns (4 ``clk`` periods)
   * - 1711506.462
     - ring
     - stage 2 takes the 1 from stage 1
   * - 1711516.500
     - ``clk``
     - the reset synchronizer releases the main side
   * - 1711534.500
     - ``clk``
     - the acknowledge synchronizer sees ``status_acknowledge_low`` high
   * - 1711543.500
     - ``clk``
     - ``status_start`` loads 0000, the fresh report, and raises a new request
   * - 1711546.476
     - ring
     - stage 2 still holds the old request, and the ring side takes 0000,
       2.976 ns after its load. ``status_word_held`` fails.
   * - 1711586.490
     - ring
     - stage 2 is empty, so ``status_acknowledge_low`` rises again
   * - 1711626.504
     - ring
     - the new request reaches stage 2 and 0000 is taken a second time

With a main reset of L ``clk`` periods, the main side loads again L + 4
periods after the first ``clk`` edge after the fall. That edge and the next
L - 1 fall in the reset, two more release the reset synchronizer and two the
acknowledge synchronizer, and the edge after them starts. The ring side takes
the old request two ring periods after the edge at which stage 1 caught it. A
fall between that ring edge and the next ``clk`` edge therefore lets the fresh
word in first when that ``clk`` edge comes less than two ring periods less
L + 4 ``clk`` periods after the ring edge. With the bench's ring period that
is 8.03 ns at 9.0 ns and the minimum reset, which most phases meet, 0.03 ns at
10.0 ns, and never at 9.0 ns with a reset one cycle longer. A scratch bench of
``top_cdc`` alone, which is not kept, swept the fall over the 80 ns after the
catching ring edge in 0.25 ns steps. The assertion failed at 14 of 320 falls
at 9.0 ns with 4-cycle resets and at none with 5-cycle resets or at 10.0 ns,
and the rule above gave every one of the 960 outcomes.

In the RTL the cut word's ``APPLIED`` is lost and the fresh word arrives
whole, twice, which the interface notes allow. In silicon the first take
samples the 14 bits within 3 ns of their change, while the constraints allow a
crossing up to one ``clk`` period, so ``STATUS`` and ``SYMBOLS`` can take a mix
of the old and the fresh word, as in H9 (design review, section Hand-over reset
review). The new request is high for only 36 ns and meets one ring edge 2.976
ns after it rose. If stage 1 misses it there, no second take follows, and a
mixed ``SYMBOLS`` stays until the count changes. With 4-cycle main resets H9
thus stayed open at 9.0 ns in this phase. Release 1.4 closes it with a longer
minimum main reset and no RTL change (section Main reset length).

Main reset length
^^^^^^^^^^^^^^^^^

A 4-cycle main reset in status step 2 can also lose the fresh word (design
review, section Status word reset review, S1). When the acknowledge
synchronizer samples the acknowledge high on the third ``clk`` edge after the
rise, just before the ring side takes the old word, the main side loads the
fresh word two edges later. The acknowledge of the old word then reaches the
main side and ends the new hand-over. The fresh word is taken only if a ring
edge happens to catch the request in the two or three ``clk`` cycles that it
stays high. The first word after a main reset carries the count 0, so
``SYMBOLS`` keeps the count from before the reset.

Release 1.4 makes the minimum low time of ``rst_n`` 80 ns, two ``ring_clk``
periods (9 ``clk`` cycles at 9.0 ns, 8 at 10.0 ns). Let R0 be the ring edge at
which stage 1 catches the request, and let the pin fall δ after it and rise L
later, with φ from the rise to the next ``clk`` edge. The ring side takes the
old word two ring periods after R0, and the third ``clk`` edge after the rise
comes δ + L + φ + 2T after R0 (T the ``clk`` period). With L = 80 ns and the
bench's ring period of 40.0134 ns, that edge comes δ + φ + 2T - 0.03 ns after
the take, more than 17.97 ns at 9.0 ns. The main side then sees the acknowledge
low and starts no hand-over until the old one has ended, and its load can no
longer come ahead of the take (S2). The margins in silicon, with the reset's
way to the synchronizers, are in the design review, S1.

Every main reset of the testbench lasts ``MAIN_RESET_NS``, 80 ns, and
``+main_reset_cycles=N`` holds it for N ``clk`` periods instead. We ran
``main_reset`` (seed 7) with the probe at commit c514ece:

.. list-table:: ``main_reset`` by the length of its main resets, commit c514ece
   :header-rows: 1

   * - Main reset
     - Period
     - ``status_word_taken``
     - ``status_word_held``
     - Bench and probe
   * - 4 ``clk`` cycles
     - 9.0 ns
     - 4 (sweep places 4.1 and 4.2, two in the earlier parts of the run)
     - 1 (after sweep place 4.0)
     - pass
   * - 4 ``clk`` cycles
     - 10.0 ns
     - 2 (sweep places 5.0 and 5.1)
     - 0
     - pass
   * - 80 ns
     - 9.0 ns
     - 0
     - 0
     - pass
   * - 80 ns
     - 10.0 ns
     - 0
     - 0
     - pass

Every firing of ``status_word_taken`` followed a main reset in status step 2
(``110111``). ``check-reset-length-fault`` keeps the first run as the bad
input of the corrected length. The bench and the probe pass in all four runs,
because the sweep cannot tell the old count from the fresh one (section
Status word).

A scratch bench of ``top_cdc`` behind ``mca_reset_sync``, which is not kept,
swept the fall of ``rst_n`` over the 200 ns after each status load in 0.1 ns
steps (2,001 resets a run) at four ring phases. The count on
``symbols_count`` fell to 0 with each reset, as the sequencer's does.

.. list-table:: Scratch sweep of ``top_cdc``, resets with ``status_word_taken`` and ``status_word_held`` failing, per run of 2,001
   :header-rows: 1

   * - Main reset
     - Period
     - ``status_word_taken``
     - ``status_word_held``
   * - 4 ``clk`` cycles (36 ns)
     - 9.0 ns
     - 172 to 182
     - 34 to 44
   * - 4 ``clk`` cycles (40 ns)
     - 10.0 ns
     - 144 to 160
     - 0
   * - 80 ns
     - 9.0 and 10.0 ns
     - 0
     - 0
   * - 80 ns, 7 ns added on the reset's way into ``top_cdc``
     - 9.0 and 10.0 ns
     - 0
     - 0
   * - 72 ns (9.0 ns), 70 ns (10.0 ns)
     - 9.0 and 10.0 ns
     - 0
     - 0

In every run of 4-cycle resets as many resets left ``SYMBOLS`` at the count
from before the reset as failed ``status_word_taken``. No run with 70 ns or
more left it there.

Where the runs run
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - What runs
     - Time measured
   * - the sign-off's bench (``--only design,bench``), also within both
       levels' sign-off
     - the twelve entries of ``design.json`` in Verilator at 9.0 ns, without
       the probe. The partition's configuration runs the same bench with its
       mutants in ``dut.u_ant0``.
     - in the release run of 1.3.1, 300 s for the top and 257 s for the
       partition with the build; the twelve runs took 10.6 s and 10.0 s of
       simulation. ``main_reset`` takes 2.3 s, ``ring_reset`` 1.2 s and
       ``both_resets`` 1.0 s (1.8, 0.8 and 0.6 s before the sweeps).
   * - ``make check-handover-resets`` and its fault targets
     - the three reset runs with the probe at 9.0 and 10.0 ns, in the
       simulator named in tools/ with 4 threads
     - 45.3 s for the check, 5.6 s, 10.9 s, 11.3 s and 10.1 s for its four
       fault targets (commit c514ece)
   * - ``make test``, as CI runs it
     - the model's tests, the top's function sign-off (lock, design, bench,
       mutants and coverage), the partition's flow through global placement,
       the early sign-off of both levels, the floorplan check and the quick own
       checks, the two targets above among them
     - 26 min for the whole of ``.ci/run`` from a clean clone (commit
       94a5d23): the function sign-off 592 s with 8 jobs, the quick own
       checks 906 s, of which the mutant proofs and their fault target take
       about 14 min. With the induction entries on z3, 34 min (commit
       b943246: function sign-off 591 s, quick own checks 1,400 s). With the
       status word's checks and the 80 ns resets, 36 min (commit 3dea6aa, 9
       passed, 0 failed: function sign-off 624 s, quick own checks 1,465 s,
       beside the release run on the same machine), and 33 min for commit
       fe94fd3, the records of release 1.4 (9 passed, 0 failed: function
       sign-off 601 s). With the derivative's bench, synthesis, early
       sign-off and quick own checks, 48 min for commit 0528ef9 beside the
       release run of 1.5 (13 passed, 0 failed: function sign-off 723 s,
       quick own checks 1,400 s, the derivative's function sign-off 242 s and
       its quick own checks 395 s). With the run ``captures`` in both lists,
       60 min for commit d6706d7 beside the release run of 1.6 (13 passed, 0
       failed: function sign-off 946 s, quick own checks 1,646 s, the
       derivative's function sign-off 380 s and its quick own checks 497 s)
   * - ``make signoff``
     - both levels' full sign-off, whose bench runs the twelve entries on the
       RTL, on the synthesized and final netlists from four starts each, and
       for each mutant, then the own checks on the routed netlists,
       ``check-handover-resets`` among them
     - 53 min from a clean checkout for the release of 1.3.1: sign-off's
       bench with its build 300 s (top), gatesim 567 s, mutants 834 s, and
       the own checks about 17 min, of which the mutant proofs take 10 min
       (runs/release_1_3_1.rst). 66 min for the release of 1.4 beside a CI
       run, with the base build and the metal-only stage of the top
       (runs/release_1_4.rst). 100 min for the release of 1.5, three levels
       and the own checks of both tops, beside a CI run and the derivative's
       extra DRC (runs/release_1_5.rst). 129 min for the release of 1.6, all
       three levels laid out from the RTL, beside a CI run and then the release
       bars and both tops' extra DRC (runs/release_1_6.rst)

While ``main_reset`` still failed (commit 051a2d5), the sign-off's bench
failed, its coverage check stopped with an error, because it takes coverage
from passing runs only, and its mutant check stopped before the first mutant,
because every run must pass with none. At commit c514ece the bench passes,
and the release run of 36f2345 passed coverage (top 98.2% of lines and 96.6%
of branches, partition 100% and 99.7%) and mutants (top 90% and 95%, partition
93.3% and 75%, with the survivors of 1.3.1's draws).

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

Capture at a swap
-----------------

A partition arms its other buffer in the cycle in which it decodes a
``SWAP``, so the first word of a reference symbol accepted in that cycle
starts the next capture. That word belongs in the buffer that the swap arms,
and the symbol that the swap starts must keep its own subcarrier 0 (interface
notes, section Capture and processing buffers). ``swap_word`` places such a
word in that cycle and in the cycles around it.

The case ``swap_word`` holds four reference symbols of one cell, ID 42 in slot
5, each in symbol 0 of its own slot (tags 0x08, 0x10, 0x18 and 0x20). The ID
is divisible by 6, so pilot 0 of the cell is subcarrier 0, the first word of
the symbol. The generator stops if the first word of another symbol of the
case, put into subcarrier 0 of one antenna or of all four, leaves a record
unchanged. With one valid slot and ``ACC_LEN`` at 1 each record depends on its
own symbol alone, so the testbench plays the symbols in turn, in groups, with
timing of its own, and compares every record with the model's record of its
symbol. The case's gaps are not used.

The ports do not show a ``SWAP``, so its cycle is taken from the RTL's fixed
latency. At idle the capture completes on the edge after its last word, the
top registers the status, passes the boundary and registers the command, and
the partition registers the command on the sixth edge. When A is captured at
idle and B while A is processed, and A holds one cell, the ``SWAP`` that
starts B comes 2,688 edges after the last word of A. Edges are counted from
the last word of A, the first symbol of a group:

.. list-table::
   :header-rows: 1

   * - Situation
     - ``SWAP`` cycle
     - Group
   * - at idle
     - edge 6, the ``SWAP`` that starts A
     - A, then B from edge 4, 5, 6, 7 or 8
   * - at the end of a symbol
     - edge 2,688, the ``SWAP`` that starts B
     - A, B from edge 301, then D from edge 2,686 to 2,690

A word before the ``SWAP`` cycle meets a complete capture, so its symbol is
dropped. From that cycle on it starts the next capture, and its symbol is
processed after the one that the swap starts. The first offset whose last
symbol is processed is therefore the ``SWAP`` cycle, and the run requires one
of the five offsets to be it, every earlier one dropped and every later one
processed. A group starts once the words of the one before are in and no
result word has come for 3,000 cycles, so A always arrives at idle.

Two more groups skew the antennas so that one of them meets the ``SWAP``
cycle: B from edges 6, 7, 8 and 9 of antennas 0 to 3 at idle, and D from edges
2,691, 2,690, 2,689 and 2,688 at the end of a symbol. Both symbols of the
first and all three of the second must be processed. The skewed edges follow
the ``SWAP`` cycle that the run found. Both tops print the same lines at 9.0
and 10.0 ns:

.. code-block:: text

   swap_word at idle: tag 20 on edge 5 after the last word of tag 18 (offset -1): 1 of 2 symbols processed
   swap_word at idle: tag 10 on edge 6 after the last word of tag 08 (offset +0): 2 of 2 symbols processed
   swap_word at idle: the first word met the SWAP cycle at offset +0 (edge 6)
   swap_word at the end of a symbol: tag 20 on edge 2687 after the last word of tag 10 (offset -1): 2 of 3 symbols processed
   swap_word at the end of a symbol: tag 18 on edge 2688 after the last word of tag 08 (offset +0): 3 of 3 symbols processed
   swap_word at the end of a symbol: the first word met the SWAP cycle at offset +0 (edge 2688)

A word of that cycle written into the buffer that the swap hands to
processing would change the record of the symbol that the swap starts, and
the next capture would lack its subcarrier 0. The records of the groups at
offset +0 and of the skewed groups would then differ from the model's.

Tag mismatch during a symbol
----------------------------

Captures with unequal tags set ``TAG_MISMATCH``, and the top arms all four
buffers again at once, also while a symbol is processed (interface notes,
section Capture and processing buffers). The case ``tag_busy`` lists six
cells, so its first symbol A takes about 16,100 cycles. B follows 2,000 cycles
after the last word of A with tag 0x0C on antennas 0 to 2 and 0x3C on antenna
3, and C (0x10) 2,000 cycles after B. Both are captured while A is processed.
D (0x14) starts 24,000 cycles after the last word of A, when A has ended. The
model drops B and processes A, C and D, and the run compares every word with
it. It also checks that the record after the last of A carries the tag of C,
and names D when it does not.

From the last word of B on, the testbench reads ``STATUS`` back to back.
Events reach ``STATUS`` within 32 ``ring_clk`` cycles (interface notes,
section STATUS bits), and the run allows exactly that, counted from the last
word of B. That count includes the few ``clk`` cycles in which the top
compares the tags. A read is served on the ring edge before its reply is
complete at the latest, and the run takes that edge. ``TAG_MISMATCH`` read 1
after 9 ring cycles on both tops at 9.0 and 10.0 ns. A top that compared the
tags only when A had ended would set the bit thousands of ring cycles late,
drop C and process D after A.

24-cell derivative
------------------

The same testbench builds the derivative ``mca_top_c24`` when the project
define ``MCA_TOP_C24`` is set, as its design file does for the design and the
bench. It then instantiates ``mca_top_c24`` as ``dut``, takes ``NUM_CELLS`` as
24 and reads its cases from ``tests/cases/c24``, which ``python3
model/make_cases.py --cells 24`` writes. Whatever depends on the slot count
follows ``NUM_CELLS``: the slot registers 0x10 to 0x3F, the unmapped
addresses 0x40, 0x41 and 0x50 (where a slot number one bit too narrow would
fold back onto slot 0), the refusal checks of ``config`` in slot 23, the
random sets of the sweep and the fresh sets before a replay. The record's
slot field has 5 bits in both builds.

The derivative's cases are those of ``mca_top`` with their sets written over
24 slots, except that ``workload`` lists 24 cells and ``config`` places its
sets in slots 13, 19, 21 and 22 as well. The case ``cells`` holds two symbols
of 24 cells, four of each frequency shift 6 dB apart in slots drawn at random,
one of them listed but not sent. Only pilots are on air, so what a cell reads
of another cell comes from the cancellation of its own shift. The generator
stops if a cell of every shift no longer reads ``shared_pilots`` 1 in the
second symbol, or if the absent cell keeps a tap.

.. list-table:: Runs of ``mca_top_c24`` in the sign-off's bench
   :header-rows: 1

   * - Run
     - Case
     - Covers
     - ``clk`` cycles
     - Time (s)
   * - ``workload``
     - ``workload``
     - two symbols of 24 cells with profiles, every result word, ``STATUS``
       and ``SYMBOLS``, both throughput figures, the profile blocks of both
       banks; the power workload of 48 cells
     - 135,370
     - 1.6
   * - ``cells``
     - ``config``, then ``cells``
     - strongest-first cancellation over 24 slots, every result word compared
       with the model, the order of each symbol rebuilt from the records,
       ``shared_pilots`` by the host's rule, the profile blocks of both banks
     - 151,323
     - 2.1
   * - ``sinr``, ``cases``, ``config``, ``stall`` (seed 3), ``streams``
       (seed 5)
     - as for ``mca_top``
     - as for ``mca_top`` (section Runs)
     - 37,950, 95,063, 19,503, 43,824, 117,609
     - 0.5, 1.1, 0.3, 0.5, 1.3
   * - ``captures`` (seed 23)
     - ``swap_word``, then ``tag_busy``
     - as for ``mca_top`` (sections Capture at a swap and Tag mismatch
       during a symbol), with the sets over 24 slots
     - 162,021
     - 1.9
   * - ``ring``
     - none
     - as for ``mca_top``, and every slot's ``CELL_LO`` and ``CELL_HI``
       written and read back, with writes to 0x40, 0x41, 0x50 and 0x51 in
       between
     - 22,167
     - 0.2
   * - ``main_reset``
     - ``cells``
     - as for ``mca_top``, the reset in mid-traffic after the 18th record;
       the reset with profile banks in use and the replay on ``workload``
     - 433,857
     - 4.9
   * - ``ring_reset``
     - ``cells``
     - as for ``mca_top``
     - 233,227
     - 2.6
   * - ``both_resets``
     - ``cells``
     - as for ``mca_top``, the resets in mid-traffic after the 18th record
     - 263,300
     - 2.9

The second seed of ``streams`` gave way to ``cells``, and the second seed of
``stall`` to ``captures``. The twelve runs took 18.4 s of simulation at
9.0 ns (17.1 s in an earlier run of the same stimulus) and 239 s with the
build, and all 16 items of the sign-off's bench passed. With ``captures`` they
took 22.5 s on a machine shared with other jobs (402 s with the build), and
all 16 items passed again. The table gives the earlier run's times for the
other runs. Their watchdog is 600,000 ``clk`` cycles, since
``main_reset`` plays a list of 24 cells in three passes. The same twelve runs of ``mca_top``
took 10.3 s and print what they printed before. ``ring`` is 1,685 cycles
longer with the full map, and each other run keeps its cycle count.

The ``workload`` run prints ``FIGURE cell_cycles 2672``, from 64,106 cycles
between the last words of its two symbols, and ``FIGURE symbol_cells 24``,
the records of the measured symbol (section Throughput figure). The goals are
at most 2,700 and at least 24. ``mca_top`` prints no ``symbol_cells`` and
still reads 2,669.

The case ``workload23`` is the bad input of ``symbol_cells``. It holds the
symbols and set of ``workload`` with the slot of the weakest cell (cell 5, at
-30 dB) left invalid, so each symbol carries 23 cells and cell 5 stays on air
unlisted. ``make check-symbol-cells-fault`` runs the derivative's
``workload`` on it with ``+case=workload23``, which no sign-off run gives.
The run passes and prints ``FIGURE symbol_cells 23``, which the goal of at
least 24 fails, and ``FIGURE cell_cycles 2671``. The model's tests write the
derivative's cases into a temporary folder and compare them with
``tests/cases/c24`` byte for byte, as they do for the 12-cell cases.

Profile banks
~~~~~~~~~~~~~

The records show neither the bank nor the address of a profile. Cell c after
a main reset writes bank c mod 2 (interface notes, section Symbol processing),
and ``top_profile`` keeps the profile of the cell of place p at words
128 x (p div 2) to 128 x (p div 2) + 127 of that bank. A symbol of 24 cells
therefore reads blocks 0 to 11 of both banks, and each bank reads its word
1023 (place 14 or 15) and later its word 1024 (place 16 or 17), the first
word of its 512x32 extension. ``workload`` and ``cells`` tally the blocks of
the records that they compare, and fail when a block of either bank was not
read. Both read all 12 blocks of each bank. In ``workload`` the first symbol
runs in slot order from the first cell after the resets, so slot s reads bank
s mod 2. In ``cells`` the three cells of ``config`` come first, so slot s
reads the other bank. Between them every slot's profile is read from both
banks.

Resets
~~~~~~

The main side checks a committed set one slot a ``clk`` cycle, so the status
hand-over of the commit's event starts 12 cycles later than in ``mca_top``.
The probe met its last steps in ring cycle 12 at 9.0 ns and 13 at 10.0 ns. The
sweep of the derivative therefore spans 15 ring cycles, 12 plus one for every
four slots above 12, and makes 90 resets a run.

``make check-reset-state check-mask-loop check-handover-resets`` and the fault
targets run on the derivative with ``CHECK_DEFINES=+define+MCA_TOP_C24`` and
``RTL_DIR=build/checks_c24/rtl``. At commit 1d34b40 all passed:

- The reset state held 0 unknown values in 11,976 and 11,912, and the mask
  loop took 6 cycles.
- ``check-handover-resets`` passed all six runs in 94 s with every step of both
  hand-overs met (14 of 14 and 11 of 11). ``main_reset`` had 420 status word
  windows at 9.0 ns, 20 of them open as a main reset fell, and no change.
- The fault targets were caught: a step that no reset meets, 20 changes of the
  status word with release 1.3.1's ``top_cdc`` (all during a main reset), 4
  words ended by an old acknowledge and 1 change with 4-cycle main resets, a
  count of 1 after the main resets, the missing reset of ``busy``, 430 unknown
  values from the status word taken in reset, and a mask loop limit of 5 cycles.
  The four hand-over fault targets took 75 s together.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

With ``--only coverage,mutants`` the twelve runs reached
98.3% of lines (1,743 of 1,774) and 96.8% of branches (754 of 779) in 527 s.
The mutants took 1,047 s with 4 cores. The draw over all modules caught 27 of
30 (90%), with 5 more proved equivalent by the sign-off, and the control draw
19 of 20 (95%), with one proved and number 94 set aside by rule. The four
survivors are those of ``mca_top`` in the section below, and the derivative
changes none of the lines that they lie in:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Answered by
   * - 3
     - ``ant_ctrl``, ``phase == CANCEL`` stuck at 1 in the logic of ``busy``
       (in ``u_ant1``)
     - ``cancel_done_only_in_cancel``, in the partition, which the derivative
       does not change
   * - 20
     - ``mca_sync``, ``stage2`` of the configuration request never reset
     - ``config_request_stage2_never_reset``
   * - 28
     - ``top_sequencer``, ``short_seen`` never reset
     - ``short_seen_never_reset``
   * - 95 (control)
     - ``top_profile``, ``read_bank`` stuck at 0 for bank 0
     - ``profile_read_bank_stuck``, with ``profile_read_write_apart``

With ``captures`` in place of the second seed of ``stall`` the function
sign-off gave the same figures: 98.3% of lines (1,743 of 1,774), 96.8% of
branches (754 of 779), and 27 of 30 and 19 of 20 mutants with survivors in
the four places above. A mutant of the term that raises ``TAG_MISMATCH``
while a symbol is processed (28, caught) joined the draw, so ``short_seen``
never reset is number 29 in it. Coverage took 1,102 s and the mutants
1,599 s with 4 jobs on a shared machine.

``make check-mutant-proofs-mca_top_c24`` runs these proofs on the design
they were drawn from: ``mca_top_c24`` under ``MCA_TOP_C24``, at 24 slots,
with the 512x32 extensions of both profile banks in the scope of 95 (Own
checks, section Mutant proofs). All five entries are proved:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Entry
     - Time (s)
   * - 3
     - ``cancel_done_only_in_cancel``
     - 49.1
   * - 20
     - ``config_request_stage2_never_reset``
     - 4.0
   * - 28
     - ``short_seen_never_reset``
     - 60.4
   * - 95 (control)
     - ``profile_read_write_apart``, then ``profile_read_bank_stuck``
     - 6.9, 16.3

At 24 slots the scope that ``mca_top`` used for 95 failed. The extra read of
bank 0 can change the output of the macro that the bank's next own read does
not address, and that read loads the changed word into its data register. A
later write of the bank can then move the extension's select to that
register, and ``read_data`` differs in a cycle without ``read_valid``. The
results unit takes ``read_data`` only while ``read_valid`` is high, so the
scope now keeps it, and its outputs are compared. With it the entry is proved
at both slot counts, and the step that was argued here before is proved.

What stays argued is the same as for ``mca_top``. 3 is proved on the
partition alone, with free inputs, and the define does not reach the
partition's RTL, so the proof holds for ``u_ant1`` of either top. It is a
property, and the step from it to unchanged outputs (``busy`` falls on the
same cycle when ``cancel_done`` comes only in the phase ``CANCEL``) is the
entry's argument. The SRAM model takes a macro's read data to depend on its
address and contents alone, for the 512x32 as for the 1024x32.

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
       (repeated and out-of-range IDs), ``ring_reset`` (resets in every step
       of both hand-overs, section Reset sweep, and held across a symbol
       start), ``main_reset``,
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
does not. For the five survivors of release 1.1's draw, for four of the
partition's release 1.3 draw (0, 4, 96 and 110) and for the four of release
1.3 that change only SRAM pins, ``make check-mutant-proofs`` proves from the
RTL, with no bound, that they change no output (Own checks, section Mutant
proofs). The last column names the proof. The derivative's survivors are
proved on its own elaboration (section 24-cell derivative).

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
       1.1 number 94, 1.2 top number 93, 1.3 top number 94)
     - every read request of bank 1 also reads bank 0, unless a write of
       bank 0 takes the port in that cycle. Bank 0's data register loads only
       two cycles after a read request of bank 0, from the read made in the
       cycle between, so the extra data is never loaded. That holds as long as
       no read request meets a write of its own bank, which the credit rule
       ensures
     - ``profile_read_bank_stuck``, with ``profile_read_write_apart``
   * - ``ant_fft``, ``!bank_a_write1_next`` stuck at 1 in
       ``bank_a_read_enable1`` (1.3 partition, number 111)
     - port 1 of bank A also reads in its write cycles, a write-through that
       loads the written word into the port's read register. Every user of
       that register (the butterfly on an input it does not zero, the cancel
       unit) takes it only in the cycle after it loaded from the user's own
       read
     - ``bank_a_read_enable1_in_writes``, with ``bank_a_read_before_use``
   * - ``ant_fft``, ``!skip_read0`` stuck at 1 (1.2 and 1.3 partition,
       number 112)
     - a skipped bank A read is made after all. The butterfly zeroes its data
       as before, since with keep decisions at most 6 cycles after their tap
       none arrives after the fourth butterfly of the inverse, and the taps
       and cancel units load the register again before they use it
     - ``bank_a_skipped_read0_made``, with ``bank_a_read_before_use``
   * - ``ant_symbol_buffer``, ``read_enable[1]`` stuck at 1 (1.2 and 1.3
       partition, number 113)
     - buffer 1 reads whenever it is enabled, capture and cancel writes
       included, and its register loads in every cycle. The load and cancel
       units take the processing buffer's data only in the cycle after it
       loaded from their own read, and no swap comes between. The proof
       assumes no ``SWAP`` in the cycle after a ``CELL``, which the interface
       notes state and ``swap_apart_from_cells`` proves of the sequencer
     - ``symbol_buffer_read_enable1_stuck``, with ``grid_read_before_use``

The partition's own draw of release 1.2 (90% and 75% in control, both within
their bars) leaves these survivors that the clock gates and the skipped
accesses brought in. No testbench of the block can catch them, because each
changes only what a port never shows, so no extra bench was added for them.
112 and 113 are proved since (first table), and 4 and 110 have own proofs,
named in their rows:

.. list-table::
   :header-rows: 1

   * - Mutant (1.2 partition draw)
     - Why no port shows it
   * - 4, ``u_symbol_buffer.read_register`` never reset
     - the register now loads only in the cycle after a read of its buffer,
       and every use of ``read_data`` follows such a read. A first proof over
       the whole partition did not end within 770 s of PDR. Own proof
       ``read_register_never_reset``, which assumes what
       ``read_data_after_read`` proves on the partition and its control, under
       the swap commands that ``swap_apart_from_cells`` proves the top sends
   * - 110 (control), ``u_pilot_ls.running`` never reset
     - a reset during a load leaves a stray load of 100 words, which ends
       unheeded in the idle phase by the 104th edge after the reset.
       A cell command within about 100 cycles of the reset's end would meet it
       at the partition's ports, so a miter of the partition alone fails on it.
       Own proof ``no_cell_after_reset``: the top sends ``u_ant0`` no swap and
       no cell within 200 edges of its reset's end, because it first needs a
       whole capture. That the next load redoes the stray load's bank A writes
       and sequence steps before they are read is argued from the RTL, not
       proved

The reset runs still cover the situations these mutants aim at: a short
symbol right before ``rst_n``, and ``rst_n`` after an odd number of cells with
profile words waiting.

Release 1.3's draws (both within their bars: top 90% and 95% in control,
partition 90% and 75%) leave these survivors. None lies in the lines that
release 1.3 changed. The top's 3, 20 and 27 are the mutants of the first
table (``phase == CANCEL`` in ``busy``, ``stage2`` of the configuration
request and ``short_seen`` never reset), each covered by its own proof, and
so is 94 (control), ``read_bank`` stuck at 0 for bank 0. The partition's 4
and 110 are those of 1.2's draw above, and 112 and 113 are proved (first
table). The new ones:

.. list-table::
   :header-rows: 1

   * - Mutant (1.3 partition draw)
     - Why no port shows it
   * - 96 (control), ``u_capture.short_symbol`` never reset
     - the register loads on every edge, and in reset its input is 0
       (``seen_word`` is reset), so it is 0 from the first edge of any reset
       of at least one cycle. Until that edge ``sts_short`` may stay high at
       the partition's port, while the top's ``short_seen`` is held in the
       same reset. Own proof ``short_symbol_never_reset``, at the top
   * - 111 (control), ``!bank_a_write1_next`` stuck at 1 in
       ``bank_a_read_enable1``
     - proved (first table)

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
