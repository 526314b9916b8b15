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
