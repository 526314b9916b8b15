Kit's extra DRC rules on the top
================================

Sign-off runs the kit's main rules on every level and adds the extra rules only
where a configuration asks for them. A release of over 10,000 cells leaves them
out as well, and the top's configuration turns them off because they took
54 minutes on the partition alone in an early run. The partition's own runs have
always included them, so until this run the top's GDS had never met the kit's
whole deck.

We ran sign-off's ``drc`` once on the top's GDS of release 1.2 with the extra
rules on. The GDS is the one of the ``make signoff`` run of 727632f
(runs/release_1_2.rst), sha256 ``ed6168de...`` as in its hand-off manifest,
with the partition's GDS ``4e75a987...`` read as a black box that passed its
own run with the extra rules. The configuration was a copy of
``signoff/mca_top.toml`` with ``extra_rules = true`` and ``patience = 12``, run
from a checkout of 727632f::

   signoff run signoff/mca_top_extra.toml --only drc --out build/drc_extra

``make drc-extra-mca_top`` was added afterwards and makes the same copy and run
in ``build/drc_extra``. We ran it once, after the ``make signoff`` of 9c523d0
(runs/period_rebuild.rst), on that run's top GDS, whose content equals 1.2's
(the GDS content digest ``87f46923...`` with dates zeroed). It passed the same
862 rules with no marker in 1,200 s.

Result
------

The verdict is a pass with no marker::

   PASS  drc          3 of 3 items passed, 1110 s
   figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - Top, main rules (release 1.2's ``make signoff``)
     - 590
     - 0
     - 665 s
   * - Top, main and extra rules (this run)
     - 862
     - 0
     - 1,110 s (18.5 min wall, 4.9 GB peak)
   * - Top, main and extra rules (``make drc-extra-mca_top`` on the rebuild)
     - 862
     - 0
     - 1,200 s
   * - Partition, main and extra rules (release 1.2's ``make signoff``)
     - 862
     - 0
     - 836 s

The extra rules ran as six decks of the kit's maximal rule set side by side,
each on one core, taking 255 to 593 s, beside the front-end, back-end and well
decks (122 to 261 s). Every rule reported 0 errors, among them the slot rules
(``Slt.*``), the fill-layer rules (``*Fil.*``), the seal, pad and latch-up
rules and the rules of devices that the block does not use. The GDS held every
shape and cell of the database (``gds/wires``, ``gds/cells``).

Not checked
-----------

- Density and fill. Sign-off prints "density was not checked", since the
  block's GDS has no fill, and fill and density are the chip's.
- The inside of the partitions and the SRAMs. They are black boxes in the
  top's run, the partition having passed its own run with the same rules and
  the SRAMs being the kit's.
- Release 1.2's top only. A later layout needs its own run.

Release 1.3
-----------

``make drc-extra-mca_top`` ran on the top GDS of the ``make signoff`` run of
e473d41 (runs/release_1_3.rst), GDS content digest ``453ebae0...`` with the
dates zeroed, in that run's build folder. It passed 862 rules with no marker
(``drc_violations`` 0) in 1,230 s. Density was not checked. The partition was
read as a black box, and its own sign-off run of the same build has the extra
rules as before.
