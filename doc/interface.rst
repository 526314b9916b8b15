Otemanu-MCA interface
=====================

Otemanu-MCA measures up to ``NUM_CELLS`` listed LTE cells on one 20 MHz
carrier from four receive antennas. ``NUM_CELLS`` is 12 in the block
``mca_top`` and 24 in its derivative ``mca_top_c24`` (section 24-cell
derivative). This document gives what is seen at the ports and registers of
the block and of its antenna partition (``mca_antenna``), fully enough to
verify from. The arithmetic that produces each result is in the
specification, section Arithmetic, and the reference model implements it bit
for bit.

All signals are active high unless the name ends in ``_n``. Every transfer on
a valid/ready interface happens on a rising edge of ``clk`` where both are
high. Every output of both levels comes straight from a register.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     - main clock, 111 MHz (9.0 ns) from release 1.3, 100 MHz before
   * - ``rst_n``
     - in
     - 1
     - south
     -
     - main reset, asynchronous assert, released through a synchronizer
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - south
     -
     - scan chains 0 to 7 in the partitions (two each, ``u_ant0`` first),
       8 and 9 on ``clk`` in the top, 10 on ``ring_clk``
   * - ``ant<k>_valid``, ``ant<k>_ready``
     - in, out
     - 1
     - west
     - ``clk``
     - stream handshake of antenna k (0 to 3)
   * - ``ant<k>_iq``
     - in
     - 32
     - west
     - ``clk``
     - resource element, I in [31:16], Q in [15:0], two's complement
   * - ``ant<k>_tag``
     - in
     - 8
     - west
     - ``clk``
     - slot number (0 to 19) in [7:3], OFDM symbol in the slot (0 to 6) in [2:0]
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - east
     - ``clk``
     - result handshake
   * - ``res_data``
     - out
     - 64
     - east
     - ``clk``
     - result word
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     -
     - ring reset, asynchronous assert, released through a synchronizer
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - north
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - north
     - ``ring_clk``
     - ring bytes to the next node

Antenna streams
---------------

Each antenna delivers the post-FFT resource elements of every OFDM symbol, 1,200
words a symbol, lowest subcarrier first (subcarrier index k = 0 to 1,199, the DC
carrier not included). All words of a symbol carry the same tag, and consecutive
symbols carry different tags. A word is the first of a symbol when its tag
differs from the tag of the word accepted before it on that antenna, or when it
is the first word accepted after a reset.

Port 0 reference signals are in symbols 0 and 4 of a slot. Only those symbols
are captured; words of other symbols are accepted and dropped.

``ant<k>_ready`` is low while the partition is in reset and rises on the second
rising edge of ``clk`` after the partition reset is released. After that it
stays high: the stream is never stalled, and a word that arrives when no buffer
can take it is accepted and dropped.

Errors, counted per antenna:

- Short symbol: the tag changes before 1,200 words. A capture in progress is
  abandoned, and the partition captures the next reference symbol instead.
- Long symbol: a 1,201st word with the same tag. It and every later word of that
  tag are dropped; a capture that completed at word 1,200 stands.

Each error sets a sticky status bit (register ``STATUS``).

Capture and processing buffers
------------------------------

Each partition holds two symbol buffers. One captures while the other is
processed. The capture buffer is armed by the top. An armed buffer starts
capturing at the first word of the next symbol whose tag has a symbol number of
0 or 4 and a slot number of 19 or less, and completes at its 1,200th word.

Subcarrier k of a captured symbol is stored as follows:

- group g = k mod 6, pilot index m = k div 6 (0 to 199)
- word 100 x g + (m div 2), half m mod 2 (half 0 in bits [31:0], half 1 in
  bits [63:32]), in the ``{I, Q}`` format of the stream

When all four partitions have completed a capture, the top compares their tags.
Equal tags start a symbol: the captured buffer becomes the processing buffer,
and the other buffer is armed at once. Unequal tags set the sticky ``TAG_MISMATCH``
status bit, and the top arms all four capture buffers again, dropping what they
hold. The four streams may be skewed by less than the time of one symbol's
1,200 words. An arming that falls between the antennas' starts of a reference
symbol then gives one mismatch, and the next attempt matches.

A completed capture with equal tags waits while the previous symbol is still
being processed, and words of later symbols are dropped meanwhile. The tags are
compared as soon as the fourth capture completes, also while a symbol is
processed.

Symbol processing
-----------------

At the start of a symbol (the symbol boundary) the top applies a pending
configuration, if one has arrived (see "Configuration"), and fixes the order of
the symbol's cells: every valid slot, by the RSRP that it reported in its last
processed symbol, largest first. Equal RSRPs, and slots that have no RSRP yet
(0), go in ascending slot order. The place of a cell is its position in this
order (0 first).

Cells are processed one after another, in order. Each cell's masked estimate is
subtracted from the residual grid of the processing buffer before the next cell
of the symbol is read. The cell's result record follows in ``res_data`` in the
same order. The symbol ends when its last cell has been processed.

A cell does not start while two earlier cells still have result words that the
host has not accepted. Each cell's head-tap profile is written to profile bank
c mod 2, where c counts processed cells since reset (across symbols), so that
two consecutive cells never use the same bank. Head tap n of the cell at place
p goes to word 128 x (p div 2) + n of its bank. The profile of the cell that
used the bank before is read out completely before a cell writes that bank.

The order of the next symbol is sorted while the partitions still run the last
cell of a symbol. The sort scans every slot once for each valid slot and once
more, so it takes (V + 1) x ``NUM_CELLS`` + 1 cycles of ``clk`` for V valid
slots, and it is over before the last cell ends. A configuration applied at a
symbol boundary starts the sort again, and the symbol's first cell waits for
it.

With no valid slot, or with ``CTRL.ENABLE`` at 0 in the applied configuration,
the top arms no capture and processes nothing. Capture resumes once a
configuration with a valid slot and ``ENABLE`` at 1 has been applied, and the
top then arms the capture buffers anew, dropping what they hold.

Results
-------

Each processed cell gives one record of three 64-bit words, followed by 64
profile words when ``CTRL.PROFILE`` was 1 in the applied configuration. Words
appear in this order on ``res_data``, one for each transfer. ``res_valid``
stays high until its word is accepted, and ``res_data`` does not change
meanwhile.

.. list-table:: Record word 0, header
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - record type, 4'hA
   * - [59:55]
     - slot number (0 to ``NUM_CELLS`` - 1)
   * - [54:50]
     - place in the symbol's order
   * - [49:41]
     - physical cell ID
   * - [40:33]
     - tag of the symbol
   * - [32:25]
     - number of kept head taps (0 to 128)
   * - [24:21]
     - symbols accumulated in the slot's window, including this one (1 to 8)
   * - [20:2]
     - 0
   * - [1]
     - ``shared_pilots``: 1 when a cell of the same symbol with a lower place
       has the same frequency shift and kept at least one head tap
   * - [0]
     - 1 when the record is followed by profile words

.. list-table:: Record word 1
   :header-rows: 1

   * - Bits
     - Field
   * - [63:23]
     - ``rsrp``: this symbol's signal power S0 (41 bits)
   * - [22:0]
     - ``sinr_q8``: SINR of the window, linear, 8 fraction bits, saturated at
       2^23 - 1

Without noise the reading stops at a ceiling, which the cell's own leakage
into the floor window sets, and below it the reading approaches the true SINR
per pilot (specification, section SINR reading).

.. list-table:: Record word 2
   :header-rows: 1

   * - Bits
     - Field
   * - [63:48]
     - ``mean_delay_q8``: mean delay of the window in taps, 8 fraction bits
   * - [47:32]
     - ``rms_delay_q8``: RMS delay spread of the window in taps, 8 fraction bits
   * - [31:0]
     - ``floor``: this symbol's noise floor per tap (saturated at 2^32 - 1)

Profile word i (0 to 63) holds the four-antenna tap powers of head taps 2i in
[31:0] and 2i + 1 in [63:32], each saturated at 2^32 - 1.

Result port
~~~~~~~~~~~

The port holds up to two words: one in the output register, which drives
``res_valid`` and ``res_data``, and one in a skid register behind it.
``res_ready`` only decides whether the output register keeps its word or takes
the next one, from the skid register first. ``res_valid`` never waits for
``res_ready``.

While ``res_ready`` is high, a word is on the port in the cycle after it is
ready, and the skid register stays empty. The three record words come on
consecutive cycles, and profile words follow one every 6 cycles, as their
profile reads return. The skid register adds no latency and does not change
the order.

When ``res_ready`` is low at an edge where ``res_valid`` is high, the word on
the port is held. The block then takes at most one more word, into the skid
register, and stops until the held word has been transferred. On the edge
that transfers it, the skid word moves to the port, so it follows in the next
cycle with no gap. What the host sees depends on where in a record the port
is held:

.. list-table:: ``res_ready`` low during a record
   :header-rows: 1

   * - Word on the port
     - While held
     - After the transfer
   * - Word 0
     - word 0 stays on the port, word 1 waits in the skid register
     - word 1 in the next cycle and word 2 in the one after
   * - Word 1, word 2 with profile words, profile word 0 to 62
     - the word stays on the port, the next word enters the skid register as
       soon as it is ready
     - the next word in the next cycle, if it had entered the skid register,
       otherwise as soon as it is ready
   * - Last word (word 2 without profile words, profile word 63)
     - the word stays on the port, and its cell still counts as having words
       that the host has not accepted (section Symbol processing). Word 0 of
       the next record enters the skid register if that record is complete
     - word 0 of the next record in the next cycle, if it had entered the
       skid register

Between records ``res_valid`` is low and ``res_ready`` has no effect. Word 0
of the next record appears when it is ready, whatever ``res_ready`` is. A cell
stops counting against the limit of two waiting cells on the edge that
transfers its last word.

A main reset empties both registers. ``res_valid`` falls as ``rst_n`` is
asserted and stays low until the first word of a record that a cell processed
after the reset. The words that either register held are lost with their
records (section Resets).

Shared pilots
~~~~~~~~~~~~~

A cell's frequency shift is its physical cell ID mod 6. Within one symbol
every cell's pilots move by the same symbol offset, so two cells of a symbol
use the same pilot subcarriers exactly when their IDs are equal mod 6. A cell
that kept at least one head tap has its masked estimate subtracted from its
pilots before the next cell is read (section Symbol processing), and what that
subtraction leaves behind, the cancellation residue, stays on the pilots of
every later cell of the same shift. ``shared_pilots`` marks the records whose
reading may carry such a residue, so that the host can bound them. It marks
only that a residue may be present. Its size follows from the ``rsrp`` of the
earlier records of the same symbol and shift (specification, section
Cancellation).

``shared_pilots`` of a record is 1 exactly when a cell of the same symbol with
a lower place has the same physical cell ID mod 6 and a kept tap count (word 0
[32:25]) above 0. Otherwise it is 0. The flag is fixed when the cell is
processed, and holding ``res_ready`` low does not change it. It equals what
the host computes from word 0 of the earlier records of the symbol. In
particular:

- The first cell of a symbol (place 0) reads 0.
- A listed cell that is absent is processed like any other cell. If it keeps
  no tap, nothing is subtracted, and it makes no later record read 1. If noise
  lets it keep a tap, that tap is subtracted, and it counts like a present
  cell. Its own flag follows the rule above.
- A configuration never holds two valid slots of one cell ID (section
  Configuration), so two cells of one shift always have different IDs, such
  as cells 5 and 17.
- A cell that is processed before a stronger cell of its shift carries that
  cell's pilots uncancelled, and its flag is 0. This happens in the first
  symbol after a configuration or a main reset, where slots without an RSRP go
  in slot order, and when cells change their order of strength between
  symbols. The host finds such a record by a later record of the same symbol
  and shift with a larger ``rsrp``.
- The cells of a symbol and their order are fixed at its symbol boundary. A
  configuration that arrives during a symbol changes neither the cells nor the
  flags of that symbol, and the next symbol starts with no earlier cell.
- A main reset during a symbol abandons that symbol. Its records that the
  host has not accepted are lost, and a record can end early (section Resets).
  Nothing is processed until a configuration has been applied again, and the
  first cell after that is the first of a new symbol and reads 0.

The flag speaks of this symbol only. ``sinr_q8`` and the delay figures are
taken over the slot's window, so they may carry a residue when any record of
the slot in the window reads 1. A record whose count (word 0 [24:21]) is 1
starts a window.

Register ring
-------------

The ring carries 3-byte frames at 25 MHz. A frame is three bytes on consecutive
cycles with ``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends a
frame early, and a fourth consecutive byte starts a new frame. The node
forwards every byte, one ``ring_clk`` cycle later, on ``ring_out_valid`` and
``ring_out_data``.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - [7]
     - done, set by the node that served the frame
   * - 0
     - [6:0]
     - hop count: the node acts when it is 0 and ``done`` is 0
   * - 1
     - [7]
     - 1 write, 0 read
   * - 1
     - [6:0]
     - register address
   * - 2
     - [7:0]
     - write data, or read data on the way back

A node forwards a frame with ``done`` set unchanged. A frame with ``done`` clear
and a hop count above 0 is forwarded with the hop count less one. A frame with
``done`` clear and a hop count of 0 is served on its third byte: byte 0 leaves
with ``done`` set, and for a read byte 2 leaves with the register's value. A
frame cut short is forwarded as it came, with byte 0 already changed, and is not
served. While ``ring_rst_n`` holds the ring domain in reset, ``ring_out_valid``
is low and nothing is served or forwarded. The ring domain leaves reset on the
second ``ring_clk`` edge after ``ring_rst_n`` rises, and bytes up to that edge
are dropped. The previous node must send no byte on those two edges, so that no
frame begun in the reset runs past it.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4D
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW, shadow
     - 0x00
     - bit 0 ``ENABLE``, bit 1 ``PROFILE`` (profile words after each record),
       other bits read 0
   * - 0x02
     - ``THRESH``
     - RW, shadow
     - 0x40
     - tap threshold over the noise floor, in sixteenths
   * - 0x03
     - ``ACC_LEN``
     - RW, shadow
     - 0x01
     - symbols in a slot's accumulation window; 0 acts as 1, above 8 as 8
   * - 0x04
     - ``COMMIT``
     - W, R
     - 0x00
     - write with bit 0 set: hand the shadow to the main domain. Read: bit 0
       is 1 while a hand-over is in progress
   * - 0x05
     - ``STATUS``
     - R, write 1 to clear
     - 0x00
     - sticky bits, below
   * - 0x06
     - ``SYMBOLS``
     - RO
     - 0x00
     - processed symbols mod 256, as last reported by the main domain
   * - 0x07
     - ``CELLS``
     - RO
     - ``NUM_CELLS``
     - number of slots
   * - 0x10 + 2s
     - ``CELL_LO`` of slot s
     - RW, shadow
     - 0x00
     - cell ID [7:0]
   * - 0x11 + 2s
     - ``CELL_HI`` of slot s
     - RW, shadow
     - 0x00
     - bit 7 slot valid, bit 0 cell ID [8], other bits read 0

Slots are numbered from 0 to ``NUM_CELLS`` - 1, and every address from 0x08
up that no slot register takes is unmapped. Reads of unmapped addresses return
0, and writes to them are ignored. Shadow registers keep what was written;
their value reaches the main domain only through a commit. Shadow registers,
``STATUS`` and ``SYMBOLS`` are cleared by ``ring_rst_n``; the transfer
register is not.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``DUPLICATE``
     - a committed set was refused because two valid slots hold one cell ID
   * - 1
     - ``RANGE``
     - a committed set was refused because a valid slot holds an ID above 503
   * - 2
     - ``SHORT``
     - an antenna delivered a short symbol
   * - 3
     - ``LONG``
     - an antenna delivered a long symbol
   * - 4
     - ``TAG_MISMATCH``
     - the four captures of one attempt held different tags
   * - 5
     - ``APPLIED``
     - a committed set was applied at a symbol boundary
   * - 6
     - ``COMMIT_LOST``
     - a commit was written while a hand-over was in progress, and ignored
   * - 7
     - 0
     -

Events of the main domain (bits 0 to 5) and a changed symbol count reach
``STATUS`` and ``SYMBOLS`` through the status hand-over within 32 ``ring_clk``
cycles. When an event sets a bit on the same
``ring_clk`` edge as a write of 1 clears it, the bit stays set.

Configuration
-------------

A commit copies the shadow registers into the transfer register and starts a
four-phase request and acknowledge hand-over to the main domain. The main
domain copies the transfer register into its pending set on the request and
never waits for the ring domain. A pending set is applied at the next symbol
boundary, or at once while no symbol is being processed (between the last cell
of one symbol and the start of the next). A set that becomes pending in the
same cycle as a boundary is applied at the one after. A later commit replaces a
set that is still pending.

At application the set is checked. A set with two valid slots of one cell ID,
or a valid slot with an ID above 503, is refused whole: the previous
configuration stays, and ``DUPLICATE``, ``RANGE`` or both are set. A slot whose
valid bit or cell ID changes clears its accumulation window and its RSRP.

The check compares one slot a cycle with every later slot, so a set can be
applied at the earliest ``NUM_CELLS`` + 1 ``clk`` cycles after it became
pending. A boundary that finds a set pending waits for its check. A set is
applied only while no cell is being processed, so the clear of a slot's window
and RSRP never meets a record's write to them.

Resets
------

``rst_n`` resets the main domain and the four partitions. ``ring_rst_n`` resets
the ring domain. Each may be asserted alone, at any time, and the other domain
keeps running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 80 ns, two ``ring_clk`` cycles (9 ``clk`` cycles at 9.0 ns, 8 at
       10.0 ns)
     - all partition and top state of the main domain: captures, cell
       processing, accumulators, ranks, the applied and pending configuration,
       the result FIFO with both registers of the result port and the main side of
       both hand-overs but the status word
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - shadow registers, ``STATUS``, ``SYMBOLS``, the frame decoder and the ring
       side of both hand-overs; not the transfer register

A main-domain reset that falls while ``COMMIT`` bit 0 reads 1 leaves the
request high or raises it again, and the main domain takes the transfer
register after the reset and acknowledges. The exception is a reset in the
last two ``ring_clk`` cycles of the hand-over. The main domain has then
already released its acknowledge, and the ring side sees a main reset only
through a two-stage synchronizer, so it ends the hand-over before the reset
reaches it. The set that the main domain took is cleared with the reset, as by
any later main reset.

With ``clk`` at 9.0 or 10.0 ns, a hand-over that no reset has met ends on the
eighth ``ring_clk`` edge after the edge that serves the commit, and reads of
``COMMIT`` served up to that edge return 1. A reset that falls after the sixth
edge then loses the set, and one that falls more than one ``clk`` period
before it has the set taken again. Within that period either can happen,
because the reset's path from the pin to the ring side's synchronizer may take
up to one ``clk`` period. A hand-over that a reset has extended ends later,
and the exception moves with its end.

The word of a status hand-over (the six event bits and the symbol count) is
held in a register that no reset clears, and it changes only when the main
domain starts a hand-over. A main reset during a status hand-over therefore
ends it with the old, whole word or with none. The ring side takes the word if
its synchronizer had seen the request before the reset, up to the third
``ring_clk`` edge after ``rst_n`` falls, and then sets the word's events in
``STATUS`` and loads its count into ``SYMBOLS``. Otherwise the word's events
are lost with the other events of the main domain that have not reached a
status hand-over. In both cases the main domain reports its symbol count again
after the reset, so ``SYMBOLS`` can read the old count for a few ``ring_clk``
cycles before it reads the count after the reset. By the phase of the status
hand-over that the reset meets:

.. list-table::
   :header-rows: 1

   * - Phase when ``rst_n`` falls
     - ``STATUS``
     - ``SYMBOLS``
   * - no hand-over
     - keeps its bits; events waiting in the main domain are lost
     - keeps its count, then the count after the reset
   * - request raised, word not yet taken
     - the word's events, if the ring side's synchronizer had seen the
       request, up to the third ``ring_clk`` edge after the fall; else none
     - the word's count in the first case, then the count after the reset
   * - word taken, hand-over not yet ended
     - has the word's events already
     - has the word's count, then the count after the reset

These outcomes need the minimum low time of ``rst_n``. A shorter reset can let the main domain start
a new status hand-over while the ring side still answers the old one, and the
new word can then be lost, taken twice, or taken while it changes.

``STATUS`` can thus show ``APPLIED``, ``DUPLICATE`` or ``RANGE`` for a set that
the reset has cleared. A set that a main reset meets after the main domain has
taken it (from step 6 of the 14 that the verification notes count) can also
show ``APPLIED`` twice: the first ``APPLIED`` reaches ``STATUS`` before or just
after the reset, and the set, taken again, is applied once more. A host that
has cleared ``STATUS`` in between reads ``APPLIED`` again. After every main
reset the host waits until ``COMMIT`` bit 0 reads 0 and commits again.

A ring-domain reset during a hand-over drops the request; the ring side waits
until it has seen the acknowledge low before it starts another. A ring access
while the main domain is in reset is served from the ring domain's own
registers, and a commit waits until the main domain is out of reset.

24-cell derivative
------------------

``mca_top_c24`` is the RTL of ``mca_top`` built with the project define
``MCA_TOP_C24``, which sets ``NUM_CELLS`` to 24. It has the same ports, clocks,
resets, partitions, record format and result port, and every section above
holds with ``NUM_CELLS`` at 24. These values change:

.. list-table::
   :header-rows: 1

   * - Item
     - ``mca_top``
     - ``mca_top_c24``
   * - ``CELLS``
     - 0x0C
     - 0x18
   * - slot registers
     - 0x10 to 0x27
     - 0x10 to 0x3F
   * - unmapped addresses
     - 0x08 to 0x0F, 0x28 to 0x7F
     - 0x08 to 0x0F, 0x40 to 0x7F
   * - slot and place in record word 0 ([59:55] and [54:50])
     - 0 to 11
     - 0 to 23
   * - configuration word
     - 138 bits
     - 258 bits
   * - check of a pending set
     - 13 ``clk`` cycles
     - 25 ``clk`` cycles
   * - sort with every slot valid
     - 157 ``clk`` cycles
     - 601 ``clk`` cycles
   * - profile words of each bank
     - 768, in a 1024x32
     - 1,536, in a 1024x32 and a 512x32
   * - result words of a symbol with every slot valid, without and with
       profiles
     - 36 and 804
     - 72 and 1,608

Slot numbers
~~~~~~~~~~~~

A slot number reaches the ports in two places: the ring address of the slot's
registers and record word 0 [59:55]. Slot s has ``CELL_LO`` at 0x10 + 2s and
``CELL_HI`` at 0x11 + 2s, for s from 0 to 23, so the last ``CELL_HI`` is at
0x3F. The record's slot field uses all five bits, where bit 59 is always 0 at
12 cells. The place field [54:50] runs from 0 to 23 as well. Codes 24 to 31
never appear in either field. The slot number in ``ant<k>_tag`` [7:3] is the
LTE slot (0 to 19) and does not depend on ``NUM_CELLS``.

Configuration word
~~~~~~~~~~~~~~~~~~

A commit copies the shadow registers into the 258-bit transfer register, and
the main domain takes, checks and applies that word whole. Its fields, for
s from 0 to 23:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - ``CTRL`` bits 1 and 0 (``PROFILE``, ``ENABLE``)
   * - [9:2]
     - ``THRESH``
   * - [17:10]
     - ``ACC_LEN`` as written (the main domain reads 0 as 1 and above 8 as 8)
   * - [25 + 10s : 18 + 10s]
     - ``CELL_LO`` of slot s, cell ID [7:0]
   * - [26 + 10s]
     - ``CELL_HI`` bit 0 of slot s, cell ID [8]
   * - [27 + 10s]
     - ``CELL_HI`` bit 7 of slot s, valid

Slot 23 takes bits [257:248]. The other bits of ``CELL_HI`` are not stored.

STATUS and SYMBOLS
~~~~~~~~~~~~~~~~~~

Both registers are unchanged. ``STATUS`` keeps its seven bits and its
hand-over, and ``SYMBOLS`` counts processed symbols mod 256. The check of a
pending set takes 12 cycles more, which can delay ``APPLIED`` by about as
much. A symbol of 24 cells lasts about twice as long as one of 12, so
``SYMBOLS`` wraps after about 150 ms at 9.0 ns.

Profile banks
~~~~~~~~~~~~~

Above 16 cells each profile bank is a 1024x32 SRAM followed by a 512x32
(``RM_IHPSG13_1P_512x32_c2_bm_bist``). Bank words 0 to 1,023 are the words of
the 1024x32, and bank words 1,024 to 1,535 are words 0 to 511 of the 512x32.
The two macros of a bank share one address register, so they are never
accessed in the same cycle. A cell's words follow from its place p, not from
its slot:

.. list-table::
   :header-rows: 1

   * - Place p
     - Macro of the bank
     - Macro word of head tap n
   * - 0 to 15
     - 1024x32
     - 128 x (p div 2) + n
   * - 16 to 23
     - 512x32
     - 128 x (p div 2 - 8) + n

The bank is c mod 2 as at 12 cells (section Symbol processing). Places 2k and
2k + 1 use the same words, one in each bank. Together the banks hold 3,072
words (24 x 128), but the credit rule leaves at most one profile in each bank
waiting to be read, and the words of other places hold older profiles.

Each macro's read data goes into its own register, and a select behind the two
registers, driven by address bit 10 of the read, passes the bank's word on. A
profile read still returns three ``clk`` cycles after its request, and profile
words still follow one every 6 cycles.

Symbol time
~~~~~~~~~~~

The partitions' schedule takes at most 2,688 cycles a cell, 64,512 for a symbol
of 24 cells. The limit of 2,700 cycles a cell, counted from a symbol's first
cell command to its last result word accepted, allows 64,800 cycles for a
symbol of 24 cells (583.2 us at 9.0 ns, 648.0 us at 10.0 ns) while the host
accepts every word as it comes. The boundary before a symbol adds a few cycles,
and 601 more when a configuration is applied there, because the symbol waits
for the new sort.

A symbol of 24 cells lasts longer than an LTE slot (0.5 ms), which carries two
reference symbols. The block therefore processes about one reference symbol
in two or three, and a completed capture can wait up to about 0.5 ms for the
symbol before it to end (section Capture and processing buffers). A window of
``ACC_LEN`` symbols spans about ``ACC_LEN`` x 0.58 ms at 9.0 ns.

Requests that meet
~~~~~~~~~~~~~~~~~~

The 24 slots bring no new case. Where two requests meet on one slot or one
bank, the outcome is that of 12 cells:

- Two cells of one symbol never share a slot, because the sort places every
  valid slot exactly once. Equal RSRPs go in ascending slot order.
- An applied configuration's clear of a slot's window and RSRP never meets a
  record's write to them (section Configuration).
- A cell never writes a bank while an earlier cell's profile is read from it.
  Consecutive cells alternate banks, and a cell starts only when the cell two
  before it, which used the same bank, has had its last word accepted. This
  also covers places 2k and 2k + 1, whose words coincide.
- Ring frames are served one at a time. Writes of one slot register take
  effect in the order of their frames, and a commit takes the slot registers
  as they are on the edge that serves it.
- An event and a write of 1 to the same ``STATUS`` bit on one edge leave the
  bit set (section Register ring).

With 24 valid slots and six frequency shifts, at least four cells share a
shift, and at least 18 of a symbol's 24 records have an earlier cell of their
shift. Each of them reads ``shared_pilots`` as 1 when one of those earlier
cells kept a tap (section Shared pilots).

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - east
     - clock, and the reset from the top's reset register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - east
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - east
     - two scan chains
   * - ``ant_valid``, ``ant_ready``, ``ant_iq``, ``ant_tag``
     - in, out, in, in
     - 1, 1, 32, 8
     - west
     - antenna stream
   * - ``tap_valid``
     - out
     - 1
     - east
     - a tap power this cycle
   * - ``tap_floor``
     - out
     - 1
     - east
     - the tap is a floor tap (160 to 223), else a head tap (0 to 127)
   * - ``tap_power``
     - out
     - 32
     - east
     - I^2 + Q^2 of the tap
   * - ``mask_valid``, ``mask_keep``
     - in
     - 1, 1
     - east
     - the keep decision of the next head tap, in tap order
   * - ``cmd_valid``, ``cmd_op``, ``cmd_cell_id``
     - in
     - 1, 2, 9
     - east
     - command strobe, operation, physical cell ID
   * - ``sts_busy``
     - out
     - 1
     - east
     - a cell is in progress
   * - ``sts_captured``, ``sts_tag``
     - out
     - 1, 8
     - east
     - the capture buffer holds a complete symbol, and its tag
   * - ``sts_short``, ``sts_long``
     - out
     - 1, 1
     - east
     - one-cycle pulses on a short or long symbol

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd_op``
     - Name
     - Action
   * - 0
     - none
     - ignored
   * - 1
     - ``ARM``
     - drop the capture buffer's content and arm it
   * - 2
     - ``SWAP``
     - the capture buffer becomes the processing buffer; the other is armed
   * - 3
     - ``CELL``
     - process cell ``cmd_cell_id`` on the processing buffer

The top issues a ``SWAP`` only when ``sts_captured`` is high and ``sts_busy`` is
low, and a ``CELL`` only when ``sts_busy`` is low. A ``SWAP`` never comes in the
cycle after another command, when ``sts_busy`` has not yet risen for a
``CELL``. ``sts_busy`` rises on the
cycle after a ``CELL`` command is registered and falls when the cell's cancel
phase has written its last word. A cell takes at most 2,688 cycles from its
command to ``sts_busy`` low.

A cell's taps leave on ``tap_valid``: first the 64 floor taps 160 to 223 with
``tap_floor`` high, then at least two cycles without a tap, then the 128 head
taps 0 to 127, one a cycle. The top returns the keep decision of head tap n on
``mask_valid`` and ``mask_keep`` at most 6 cycles after the partition launched
that tap, in order. All four partitions run the same schedule on the same
edges.
