Release 1.1 runs
================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9d763ae
with an empty build folder, then ``make release`` and ``make
handoff`` from the same checkout and build (2026-12-25, 60 minutes in all).
9d763ae is the candidate c09354a with the own mutant proofs, the 'tool:' row
for the top's mutants and documents added; the design, constraints and flow
are unchanged, and every figure below equals the candidate run of c09354a,
recorded earlier in this file's history. The sign-off run built the partition,
rebuilt 1.0.1's top from committed files (``rtl/base``), mapped the
shared-pilots change onto its spare cells in metal only, synthesized the
changed RTL for sign-off's equivalence check, ran the sign-off command on both
levels and then the own checks. It took 34 minutes.

.. code-block:: text

   SIGNOFF PASS mca_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 138 s
   PASS  rtl          7 of 7 items passed, 537 s
   OPEN  mutants      1 of 2 items passed, 757 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         [open: tool: the function check's proof, which replaces a mutant that changes no output, ends at 20 s of CPU ...]
   SIGNOFF OPEN mca_top (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   == check-mutant-proofs
   mutant proofs: 6 of 6 proved
   == check-flat
   217 passed, 0 failed
   == check-block-views
   8 passed, 0 failed
   == check-handoff-sdc
   17 rows, 0 failed
   == check-weak-bound
   weak-cell bound: cell 17 (slot 2, place 2, tag 34) reads sinr_q8 234 (-0.4 dB), below the bound of 576 (3.5 dB)

Every other own check passed, the scan chains kept 1.0.1's lengths and shifted
at 40 ns, and every fault target caught its spoiled input, the mutant proofs'
two bad inputs included.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup / hold slack, every mode and corner
     - +0.825 / +0.107 ns
     - +0.737 / +0.107 ns
   * - Frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (the six spare flops that join the clock tree excepted)
   * - Frozen: nets rerouted
     -
     - 220
   * - Static IR drop, power
     - 0.095%, 94.2 mW
     - 0.095%, 94.3 mW
   * - Logic cells of the synthesized RTL, both levels
     - 18,951 and 75,011
     - 19,275 and 75,335
   * - Mutants caught, all / control
     - 86.7% / 90%
     - 83.3% / 90%

The survivors of the top's draw are mutants 4 (``u_ant1`` busy with ``phase ==
CANCEL`` stuck at 1), 9 (``write_bank`` never reset), 20 (the configuration
request's ``stage2`` never reset), 24 (``short_seen`` never reset) and 28
(``excess`` never reset). The sign-off command's proof left each undecided
(its proof logs are empty, ended by ``prlimit --cpu=20``); in release 1.0.1's
run it had proved mutant 28 equivalent. ``make check-mutant-proofs`` proves all
five to change no output (Own checks, section Mutant proofs; runs/mutant_proofs.rst).
The logic cell figures count the top's synthesis of the changed RTL,
which equivalence compares with; the layout is 1.0.1's with the patch on its
spares.

The spare ECO stage mapped 89 patch cells and 29 buffers onto 118 spares in 15
islands and rerouted the touched nets:

.. code-block:: text

   free spares: 234
   mapped 89 cells, deepest path 12 cells, patch wire length 33006300 units
   long net _049_: 1392.2 um, buffer spare_17_buf4_0

Flat timing and clock
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Worst setup / hold, func
     - +0.567 / +0.356 ns
     - +2.852 / +0.121 ns
   * - Worst setup / hold, scan_shift
     - +2.693 / +0.356 ns
     - +7.077 / +0.121 ns
   * - Sinks of ``clk``
     - 4.665 to 4.912 ns (margins 0.365 and 0.188 ns)
     - 1.819 to 1.969 ns
   * - Branches
     - 3.884 to 3.904 ns
     -
   * - Skew
     - 0.246 ns
     - 0.150 ns
   * - Edges, worst setup / hold
     - +0.583 / +1.201 ns
     - +2.700 / +0.489 ns

Release bars and hand-off
-------------------------

.. code-block:: text

   SIGNOFF PASS mca_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL mca_top (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

A release allows nothing open, so the listed mutant item, a 'tool:' row,
fails the top's bars and nothing else does. 1.1 is tagged on this basis
(specification, section Release 1.1).

``make handoff`` wrote 53 files. The partition's netlist, SPEFs, LEF and three
Liberty files have the digests of the 1.0.1 hand-off. Its GDS differs from
1.0.1's only in the dates that each write stamps into the header: GDS_CONTENT,
the digest with them set to zero, is ``6e98c613...`` for both. The first
budget's flat report fails its 8 branch rows by design and passes 209.

Not run: the kit's extra DRC rules and density on the top, density on the
partition, dynamic IR.
