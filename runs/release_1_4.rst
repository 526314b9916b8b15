Release 1.4: the status word out of the main reset, in metal only
==================================================================

Release 1.4 keeps the status word of ``top_cdc`` (``status_events`` and
``status_symbols``, 14 bits) out of the main reset, so that a main reset can no
longer change data that the ring side may still be sampling (Design review,
H9). The RTL change is made in metal only on release 1.3.1's routed top
(runs/eco_1_4.rst). The partition, the constraints, the floorplan and the flow
settings are 1.3.1's. The review of the change found the specified minimum of
``rst_n``, 4 ``clk`` cycles, too short for the status hand-over, and the
specification now gives 80 ns. A new own check watches the margin of each
hand-over's answer in the layout (H5).

Unless a line names another run, the figures come from one ``make signoff
SIGNOFF_ARGS=--record`` of commit 36f2345 from a clean checkout, with an empty
build folder and an empty HOME (run ``release_1_4``), followed by ``make
release`` and ``make handoff`` on the same build folder. Later commits change
documents and run records only.

Commands
--------

.. code-block:: sh

   git clone <main> rel && cd rel && ln -s /var/cache/mca-rel14b build
   HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--record
   HOME=$(mktemp -d) make release
   HOME=$(mktemp -d) make handoff

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - sign-off of ``mca_antenna``
     - SIGNOFF PASS, 29 passed
     - within ``make signoff``
   * - sign-off of ``mca_top``
     - SIGNOFF PASS, 31 passed (``frozen`` is new)
     - within ``make signoff``
   * - own checks (``make checks CHECK_STAGE=final``)
     - every own check passes but ``check-weak-bound`` (listed, signoff/pending
       ``weak_bound``); ``check-handover-resets`` 6 of 6 runs with every step,
       ``check-handover-margin`` 8 rows with none below 0,
       ``equiv-mca_top`` equal, ``check-reset-state`` 11,976 and 11,912
       values with 0 unknown, ``check-mutant-proofs`` 20 of 20,
       ``check-flat`` 223 passed 0 failed, ``check-block-views`` 8 of 8,
       ``check-slower-grade`` 223 and 8 passed, ``check-handoff-sdc`` 34 rows
       0 failed, macro clocks 12 of 12; every fault target caught its bad
       input, the five new ones included
     - within ``make signoff``
   * - ``make signoff`` as a whole
     - ends with an error on ``check-weak-bound`` alone
     - 3,930 s (66 min, beside a CI run on the same machine)
   * - ``make release``
     - release bars pass: SIGNOFF PASS ``mca_antenna`` (30 passed) and
       ``mca_top`` (32 passed), record 17 of 17 on each
     - 1,771 s (30 min)
   * - ``make handoff``
     - 83 files; flat runs of both budgets at 9.0 ns and of the second at
       10.0 ns 223 passed each, block views 8 of 8 at each period,
       hand-off SDCs 34 rows with 0 failed
     - 87 s

No locked limit was found to misstate the requirements, and nothing was added
to signoff/pending.

The change by net
-----------------

The stage ran on the base build, whose final DEF, netlist and database are
1.3.1's byte for byte. It put the reset pins of the 14 registers on two spares
of island 1 whose inputs are tied low, and rerouted 5 nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - ``u_cdc.status_hold_high_0`` (new)
     - none
     - ``spare_1_nand2_1/Y`` to the reset pins of ``status_events[0]`` to
       ``[5]`` and ``status_symbols[0]``
   * - ``u_cdc.status_hold_high_1`` (new)
     - none
     - ``spare_1_nor2_2/Y`` to the reset pins of ``status_symbols[1]`` to
       ``[7]``
   * - ``net5894``
     - ``load_slew5893`` to 9 pins
     - 3 pins (6 status registers left)
   * - ``net5883``
     - ``load_slew5882`` to 7 pins
     - 5 pins (2 status registers left)
   * - ``net5884``
     - ``load_slew5883`` to 6 status registers
     - no load and no wire

Sign-off's ``frozen`` check against the base's DEF passed its 5 items (base
layers, placement, pins, outline, clock tree) with 0 cells added, removed,
resized or moved and 5 nets rerouted. Its ``equiv`` check compares the final
netlist with the synthesis of 1.4's RTL and passed 6 of 6. ``make
equiv-mca_top`` proved the final netlist equal to 1.4's RTL with the
equivalence checker, and its fault target found the base's netlist different.
The final DEF and netlist of the top equal those of the first run of the stage
in the working build (runs/eco_1_4.rst), and the base's final DEF equals 1.3.1's.

Hand-over margin
----------------

``make check-hand-over-margin`` reads the four crossings of the final layout
with both clock arrivals, one corner a session, and works out
R - 3T - crossing 1 - crossing 2 for each hand-over (Own checks, section
Hand-over margin). ``ring_clk`` is 40 ns. In ns:

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Corner
     - Crossing 1
     - Crossing 2
     - Margin at 9.0 ns
     - Margin at 10.0 ns
   * - configuration
     - slow
     - -2.356
     - 4.524
     - 10.831
     - 7.831
   * - status
     - slow
     - -2.170
     - 4.341
     - 10.829
     - 7.829
   * - configuration
     - fast
     - -0.954
     - 1.808
     - 12.146
     - 9.146
   * - status
     - fast
     - -0.891
     - 1.741
     - 12.150
     - 9.150

The status crossings moved by 4 to 9 ps from 1.3.1's (7.842 ns worst at
10.0 ns) with the rerouted nets beside them. The fault target, both
configuration crossings with 7 ns more wire and still within the constraints'
bound, fails exactly the four configuration rows (-3.868 and -6.868 ns slow,
-2.553 and -5.553 ns fast).

Status word and resets
----------------------

``make check-handover-resets`` with every main reset at 80 ns: each reset kind
meets configuration steps 14 of 14 and status steps 11 of 11 at 9.0 and
10.0 ns, and no assertion fires. Resets that fell while a status word was
open, of 72 a run: 14 at 9.0 ns and 16 at 10.0 ns for each kind. The
assertions ``status_word_held`` and ``status_word_taken`` run in every bench
run and in the sweep.

.. list-table:: Fault targets of the status word
   :header-rows: 1

   * - Target
     - Bad input
     - Caught
   * - ``check-status-hold-fault``
     - 1.3.1's ``top_cdc`` with 1.4's assertions, ``main_reset``
     - 19 changes of the word, all during a main reset
   * - ``check-reset-length-fault``
     - 1.4's RTL with 4-cycle main resets, ``main_reset``
     - 4 words ended by an old acknowledge, 1 change of the word
   * - ``check-sweep-symbols-fault``
     - the sequencer's count reset to 1
     - the reads of ``SYMBOLS`` after the main resets
   * - ``check-reset-state-fault``
     - ``status_request`` reset to 1, released after the ring side
     - 430 unknown values (and the older busy case, 1,600)
   * - ``equiv-mca_top-fault``
     - the base's netlist
     - a difference

Figures
-------

``runs/signoff.csv`` was rewritten by the run. Against 1.3.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.4
   * - Partition setup / hold
     - +0.442 / +0.132 ns
     - +0.442 / +0.132 ns
   * - Top setup / hold (partitions by their views)
     - +0.628 / +0.115 ns
     - +0.628 / +0.115 ns
   * - Top at 10.0 ns (sign-off ``timing``, own ``--out``)
     - +1.628 / +0.115 ns
     - +1.628 / +0.115 ns
   * - Flat func setup / hold
     - +0.121 / +0.128 ns
     - +0.121 / +0.128 ns
   * - Partition power, energy per cell
     - 16.119 mW, 427.116 nJ
     - 16.120 mW, 427.135 nJ
   * - Block power, energy per cell
     - 69.386 mW, 1,838.52 nJ
     - 69.392 mW, 1,838.67 nJ
   * - Top timed / excepted endpoints
     - 35,257 / 12,050
     - 35,230 / 12,024
   * - Top wire length
     - 2,279,570 um
     - 2,279,840 um
   * - Top synthesis cells (the reference of ``equiv``)
     - 20,686
     - 20,773
   * - Mutants, partition (all / control)
     - 93.3% / 75%
     - 93.3% / 75%
   * - Mutants, top (all / control)
     - 90% / 95%
     - 90% / 95%
   * - Coverage, top (lines / branches)
     - 99.5% / 97.3%
     - 98.2% / 96.6%
   * - Coverage, partition (lines / branches)
     - 100% / 99.7%
     - 100% / 99.7%

``make check-flat`` gives every timing, port, edge and clock figure of
1.3.1's table again (223 passed). The only new lines list
``load_slew5883/X`` as a driver without parasitics, with nothing else on its
net, and 1,342 free and 2 taken spares where 1.3.1 had 1,344 free. So the
insertion window (4.486 to 4.931 ns slow), the branches (3.907 to 3.930 ns),
the skew (0.445 ns) and the partition ports in all four instances on the
second 9.0 ns budget (worst +1.067 ns, ``rst_n`` of ``u_ant0``) are 1.3's.

The power figures moved by less than 0.01%, because the workload run now
starts from an 80 ns main reset. The timed and excepted endpoints fell with
the 14 reset pins that left the paths from ``rst_n``. The top's coverage fell
because the failure branches of the two new assertions are not reached in a
passing run (``rtl/top_cdc.sv`` lines 318 to 321 and more). The synthesis of
1.4's RTL, which only the equivalence checks read, has 87 more cells than
1.3.1's. The layout keeps 1.3.1's cells.

The surviving mutants are those of 1.3.1's draws and keep their answers:
partition 0, 4, 96, 110, 111, 112 and 113, and top 3, 20, 27 and 94, each
proved by our own proofs to change no output (``check-mutant-proofs`` 20 of
20; Own checks, section Mutant proofs).

Extra DRC rules of the top
--------------------------

``make drc-extra-mca_top`` on the changed top's GDS (content digest
``d809be8f...``), with the partition read as a black box that passed its own
run with the extra rules: PASS, 862 rules, no marker, 1,338 s.

Partition GDS
-------------

The hand-off's content digests (``GDS_CONTENT``, dates zeroed): partition
``622a0aa9bf6120fc...``, 1.3's, so the same partition GDS stands in all four
places; top ``d809be8f59cc7251...`` (1.3.1: ``453ebae06dca8028...``).

Not run
-------

- A silicon-like check of the two spare nets beyond sign-off's electrical
  check: their outputs carry no transition.
- Density, a flat DRC of both levels in one deck, and a dynamic IR analysis,
  as in 1.3.1.
