Butterfly twiddle read one stage ahead, partition at 9.0 ns
============================================================

Release 1.2's layout timed at 9.0 ns misses setup in the first butterfly stage
of ``ant_fft`` (Speed grade baseline, section Butterfly pipeline). The stage 1
twiddle registers were fed in one cycle from ``pipe_*[3]`` through the span
bit, the twiddle index, the quarter-wave fold, the cosine table and the 16-bit
negation, 8.46 ns of cells.

We now read the table from ``pipe_*[2]`` into a register that loads with the
control pipeline (``twiddle_sine``, ``twiddle_cosine_complement``,
``twiddle_cosine_negative``, 31 flops behind ``u_control_gate``). Stage 1 keeps
only the negations of the sine and the cosine's sign. The register resets to
the twiddle that the reset state of ``pipe_*[3]`` selects. Because the kit has
no flop with a set pin, the cosine is held as 32,767 minus its magnitude, which
is zero for twiddle 0. ``DEPTH`` stays 7, so the schedule does not change.

Runs
----

Both builds ran the whole partition flow from the RTL with clk at 9.0 ns
(``make THREADS=4 BACKEND_THREADS=4 gds-mca_antenna``): before on 6db9ffd, after
on 40cf586. Class slacks come from the router's timer on ``place.odb`` and on
``final.odb`` with the flow's extracted SPEFs at the slow corner, as
``final.rpt`` times it. Sign-off ran ``--only timing`` on the new layout and
``--only lock,design,bench`` on both configurations.

.. list-table:: Partition at 9.0 ns, setup slack (ns)
   :header-rows: 1

   * - Endpoints
     - Before, place
     - After, place
     - Before, final
     - After, final
     - After, sign-off
   * - Table register (``twiddle_sine``, ``twiddle_cosine_*``)
     - n/a
     - +1.360
     - n/a
     - +1.256
     - +1.315
   * - Stage 1 twiddles (``twiddle_c``, ``twiddle_s_*``)
     - +0.981
     - +4.156
     - +0.407
     - +4.206
     - +4.255
   * - Read-after-write (``direct_word``)
     - +1.010
     - +0.746
     - +0.933
     - +0.809
     - +0.922
   * - Whole partition, setup
     - +0.380
     - +0.402
     - -0.068
     - +0.049
     - +0.188
   * - Whole partition, hold
     - -0.791 (before repair)
     - -0.773 (before repair)
     - +0.062
     - +0.053
     - +0.132

The new table path is 7.0 ns of data after extraction, from
``pipe_stage[2][0]`` through the index logic and the table to
``twiddle_sine[8]``. The stage 1 path starts at the table register and holds
only the negation. The only failing endpoint before was ``scan_out[1]``
(-0.068 ns) in the router's timer, which reads output budgets 0.4 ns tighter.
After, sign-off passes every slack item. Its worst setup path runs from
``rst_n`` to a symbol buffer write gate, and the worst output is ``ant_ready``
at +0.313 ns::

   setup/func/slow_1p08V_125C   0.18789 ns, rst_n to u_symbol_buffer.g_buffer[1].u_write_gate.u_cell_copy6/GATE
   hold/func/fast_1p32V_m40C    0.13239 ns, u_fft.partial_ic[3]$_DFF_PN0_/Q to u_fft.product_ic[3]$_DFF_PN0_/D

Synthesis gives 14,166 logic cells against 14,588 and 2,031 flops against
2,000. The read-after-write path lost 0.12 to 0.26 ns between builds but
keeps +0.8 ns or more, so it was left as it is.

Function
--------

- Sign-off's bench at 9.0 ns passes on both configurations (16 of 16 and 15
  of 15 items), with ``bench_cell_cycles`` 2,669 as in 1.2.
- Every bench entry of both design configurations passes at 10.0 ns in the
  simulator, and the workload entry counts 2,669 cycles a cell.
- ``twiddle_of_stage3`` compares the register with the twiddle computed from
  ``pipe_*[3]`` in every cycle after reset, not only for a valid butterfly. It
  held in every entry at 9.0 ns. It fails on a table read from ``pipe_*[3]``
  and on a wrong reset value. The bench alone passes with a wrong reset value,
  because the register reloads at the first control edge, three cycles before
  the first butterfly reaches ``pipe_*[3]``.
- Equivalence checking of the placed netlist against the RTL passes, and
  ``make checks-quick`` passes with every fault target failing as it must.

Mutants
-------

``signoff run signoff/mca_antenna.toml --only lock,design,bench,mutants -j 4``
passes with 27 of 30 caught (90%) and 15 of 20 control mutants caught (75%).
No mutant of the draw falls in the new lines. The survivors in ``ant_fft`` are
older code: the lower clamp of ``saturate`` in ``direct_word`` (mutants 0 and
35), which a forward sum of two words of at least -32,767 cannot reach, and
the bank A port enables of mutants 111 and 112 (section Changes the ports do
not show).

Not run
-------

- The top at 9.0 ns, flat timing and the whole ``make signoff``.
- Power at 9.0 ns. The 31 new flops sit behind the control gate (duty 0.74).
- Sign-off timing of the build before the change. The before columns come from
  the router's timer only.
- Coverage of the partition.
