Mutant proofs
=============

What was run: ``make check-mutant-proofs check-mutant-proofs-fault`` on the
working tree that became the commit adding ``tests/mutant_proofs`` (the RTL is
that of main at e4756a3, release 1.1's candidate), on this machine, one entry
at a time.

Proofs (``build/checks/mutant_proofs/summary.txt``)::

  short_seen_never_reset            equivalent  proved   43.6 s  24: rtl/top_sequencer.sv:65, u_sequencer.short_seen is never reset
  config_request_stage2_never_reset equivalent  proved    1.7 s  20: rtl/mca_sync.sv:14, u_cdc.u_config_request_sync.stage2 is never reset
  write_bank_never_reset            equivalent  proved    1.9 s  9: rtl/top_profile.sv:31, u_profile.write_bank is never reset
  head_valid_after_cell_start       property    proved    8.7 s  guarantee for 9: no head tap reaches the profile before the first cell start after a main reset
  excess_read_after_load            property    proved    2.5 s  28: rtl/top_metrics.sv:92, u_metrics.excess is never reset
  cancel_done_only_in_cancel        property    proved    0.6 s  4: rtl/ant_ctrl.sv:122, 'phase == CANCEL' stuck at 1 in the logic of u_ant1.u_ctrl.busy
  mutant proofs: 6 of 6 proved

Fault target: both bad inputs ended NOT PROVED (FAIL) with a counterexample
(``write_bank_stuck_fault`` 1.8 s, ``take_step_never_fault`` 2.3 s).

Attempts that did not end, and are not in the table:

- whole-scope miters of mutant 28 (``top_metrics`` kept) and mutant 4
  (``ant_ctrl`` and ``ant_cancel`` kept): stopped after 15 minutes each, at
  8,255 latches for mutant 28 after SymbiYosys's model;
- PDR alone on the ``busy`` property, without the steps now asserted with it:
  stopped after 15 minutes at frame 280 or so.

Failures seen while the check was written, each from a fault of the script,
not of the design: a miter without the clock gates' latches initialised did
not reduce; the sequencer's ``event_set`` follows ``short_seen`` during reset
into the configuration crossing, which had to be kept in the scope; the clock
gate's latch opens in reset; monitor wires declared one bit wide; an output
folder given relative to the project.

Partition survivors of release 1.3
----------------------------------

Three survivors of the partition's release 1.3 draw were undecided by the
sign-off's own proof: 4 (``read_register[0]`` never reset), 96
(``short_symbol`` never reset) and 110 (``running`` never reset). None can be
shown at the top's ports, so each got a proof in
``tests/mutant_proofs/proofs.toml`` rather than a test. We ran ``make
check-mutant-proofs check-mutant-proofs-fault`` on the RTL of release 1.3, one
entry at a time.

Proofs (``build/checks/mutant_proofs/summary.txt``, new entries)::

  short_symbol_never_reset     equivalent  proved                    29.2 s  96: rtl/ant_capture.sv:95, u_capture.short_symbol is never reset (partition draw)
  read_register_never_reset    equivalent  proved                   262.0 s  4: rtl/ant_symbol_buffer.sv:153, u_symbol_buffer.read_register is never reset (partition draw)
  read_data_after_read         property    proved                    10.1 s  guarantee for 4: the load and the cancel take read_data only after a read of the processing buffer since the reset
  swap_apart_from_cells        property    proved                     1.9 s  guarantee for 4: a swap reaches u_ant0 only while it is idle and not in the cycle after another command
  no_cell_after_reset          property    proved                    33.6 s  110: rtl/ant_pilot_ls.sv:80, u_pilot_ls.running is never reset (partition draw)
  mutant proofs: 11 of 11 proved

The whole check took 473 s and the fault target 83 s, all seven bad inputs
ending NOT PROVED (FAIL).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 4
     - survivor, own proof stopped after 770 s of PDR
     - ``read_register_never_reset`` with its two guarantees, 274 s
   * - 96
     - survivor, no own proof
     - ``short_symbol_never_reset``, 29 s
   * - 110
     - survivor, a miter of the partition fails
     - ``no_cell_after_reset`` and its argument, 34 s

Mutant 4 takes the reset off ``read_register[0]`` alone (``mutated.v`` of the
draw ties the reset of that half to the mutant's select), and the edit does the
same. Its proof needed the swap commands as the top sends them: without them
the property fails within five cycles on a swap during a load, which the fault
target keeps.

Attempts that did not end or did not help, not in the table:

- The property of mutant 4 with its claim and assumption but none of the
  steps stopped at 900 s, at PDR frame 377.
- The miter of mutant 4 with the default engine was proved, but in 580 s, more
  than half of it in the anytime schedule's restarts.
- The same miter with the register of both copies shown to the monitor, and
  the relation of the two asserted, took 567 s. That gained nothing, so the
  script was left as it was.
- 12-step induction on that miter (``smtbmc yices``) failed on an unreachable
  start state.

Not proved: for mutant 110, that the next load rewrites the bank A entries
and reloads the pilot sequence before anything reads them. The entry's
argument gives the reasons from the RTL.
