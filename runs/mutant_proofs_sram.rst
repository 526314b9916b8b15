Mutant proofs with the SRAM model
=================================

What was run: ``make check-mutant-proofs`` and ``make check-mutant-proofs-fault``
on the working tree that became the commit adding the SRAM entries (RTL of
release 1.3, unchanged), on this machine, one entry at a time, the two targets
side by side.

Four survivors of release 1.3's draws change only SRAM pins. They are the
partition's 111 (port 1 of bank A reads in its write cycles), 112 (a skipped
read of port 0 is made) and 113 (symbol buffer 1 reads in every enabled
cycle), and the top's 94 (every read request of profile bank 1 also reads
bank 0). The runner
cut every macro out, which made those pins compared outputs, so no miter could
pass. We added a model of the macros that keeps both copies' memories equal
and lets a read return any word, the same in both copies for the same address.
Each mutant is then proved in two parts, a property on the RTL that says
when the read register is used and the equivalence under it.

Proofs (``build/checks/mutant_proofs/summary.txt``), 6 min 56 s in all::

  short_seen_never_reset            equivalent  proved    7.6 s
  config_request_stage2_never_reset equivalent  proved    2.2 s
  write_bank_never_reset            equivalent  proved    3.3 s
  head_valid_after_cell_start       property    proved   10.1 s
  excess_read_after_load            property    proved    3.2 s
  cancel_done_only_in_cancel        property    proved   61.4 s
  grid_read_before_use              property    proved   29.5 s
  symbol_buffer_read_enable1_stuck  equivalent  proved    9.9 s
  bank_a_read_before_use            property    proved    3.0 s
  bank_a_read_enable1_in_writes     equivalent  proved  138.1 s
  bank_a_skipped_read0_made         equivalent  proved  140.1 s
  profile_read_write_apart          property    proved    4.7 s
  profile_read_bank_stuck           equivalent  proved    2.9 s
  mutant proofs: 13 of 13 proved

Fault target, 2 min 30 s: all five bad inputs ended NOT PROVED (FAIL) with a
counterexample (``write_bank_stuck_fault`` 2.4 s, ``take_step_never_fault``
3.4 s, ``symbol_buffer_reads_dropped_fault`` 7.5 s,
``bank_a_read_address_fault`` 133.5 s, ``profile_read_address_fault`` 2.8 s).
In the address fault the cancel unit's gated estimate word differed between
the copies, as intended.

The first miters of the partition did not reduce at all. ABC's signal
correspondence kept 2,009 of 2,019 latches of a miter of ``ant_cancel`` with
itself, because the data samples that the multiclock model adds started free
and differently in the two copies. Starting them at zero, which no step reads
before writing them, took that miter to 319 latches and a proof in one frame,
and changed the older entries' times as below. The second column was taken
with the fault target running beside them.

.. list-table::
   :header-rows: 1

   * - Entry
     - Before
     - After
   * - ``short_seen_never_reset``
     - 54.6 s
     - 7.6 s
   * - ``write_bank_never_reset``
     - 2.5 s
     - 3.3 s
   * - ``cancel_done_only_in_cancel``
     - 48.4 s
     - 61.4 s
   * - all entries of release 1.1's table
     - 2 min 8 s
     - 1 min 28 s

Attempts that did not end, or failed, and are not in the table:

- one miter of the whole partition for 113, with the units that issue the
  accesses kept and no property, stopped at the 15-minute limit, PDR at frame
  47 with about 2,800 latches
- the three properties without their steps, under PDR:
  ``grid_read_before_use`` stopped after 11 minutes at frame 341,
  ``bank_a_read_before_use`` ended at its 20-minute limit and, after the
  sample fix, was stopped at frame 180, and ``profile_read_write_apart`` was
  stopped after 4 minutes at frame 115
- ``bank_a_read_before_use`` with its steps under PDR instead of induction,
  proved in 427 s against 3 s
- the transform equivalences without their steps, proved in 157 s and
  175 s, and 111's with every register compared (``compare_registers``),
  stopped after 3 minutes
- ``grid_read_before_use`` with only ``sts_busy`` low required of a
  ``SWAP``, which ended with a counterexample in 1.6 s. In it a ``SWAP`` one
  cycle after a ``CELL`` swaps the buffers while the load unit reads.

Faults of the script on the way: a step bounding the taps unit's position at
201 where it ends at 202, an accounting lemma in two bits that wrapped, and
vector bits of ``pipe_valid[k]`` read as bit ``k`` instead of ``k - 1``.

Not checked. The model takes a read that meets a write of the same word on
the other port of a two-port macro as the same in both copies. The 94 proof
keeps all four partitions but uses only partition 0's taps. The interface
rule that no ``SWAP`` follows a ``CELL`` in the next cycle is assumed, not
proved for the top, and the interface notes do not state it.
