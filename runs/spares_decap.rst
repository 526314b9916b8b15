Spare cells and decap build
===========================

Both levels were rebuilt from placement with spare islands and decap fill
(``make gds-mca_top abstract-mca_antenna`` with ``BACKEND_THREADS=4
TOP_BACKEND_THREADS=4``). The top ran from synthesis, because the partition's
timing views changed. We then ran ``make check-flat CHECK_STAGE=final``,
``make check-scan CHECK_STAGE=final``, ``make decap-capacitance`` and
sign-off with ``--only`` on both levels.

Spares and decaps
-----------------

Every stage after placement printed the same spare cells:

.. code-block:: text

   mca_antenna  spares kept: 204 cells, sg13g2_a21oi_1 12, sg13g2_buf_1 12, sg13g2_buf_4 12, sg13g2_inv_1 24, sg13g2_mux2_1 12, sg13g2_nand2_1 24, sg13g2_nor2_1 12, sg13g2_o21ai_1 12, sg13g2_sdfrbpq_1 24, sg13g2_tielo 48, sg13g2_xor2_1 12
   mca_top      spares kept: 306 cells, sg13g2_a21oi_1 18, sg13g2_buf_1 18, sg13g2_buf_4 18, sg13g2_inv_1 36, sg13g2_mux2_1 18, sg13g2_nand2_1 36, sg13g2_nor2_1 18, sg13g2_o21ai_1 18, sg13g2_sdfrbpq_1 36, sg13g2_tielo 72, sg13g2_xor2_1 18

The scan walk found the chains of release 1.0: 1,995 flops in the two chains
of each partition and 5,710 in the top's three, and no spare flop. Every
chain shifted at 40 ns.

.. code-block:: text

   cell sg13g2_decap_8 35.47 fF
   cell sg13g2_decap_4 17.92 fF
   level mca_antenna 1.9151 nF from 52844 sg13g2_decap_8, 2259 sg13g2_decap_4
   level mca_top 4.5079 nF from 124340 sg13g2_decap_8, 5409 sg13g2_decap_4

Both final routes ended with 0 router and 0 antenna violations with the
decaps in place.

Top padding
-----------

The first build stopped in the top's closing ECO:

.. code-block:: text

   round 1: branches +0.508 ns and top registers +0.638 ns from their targets
   ERROR: the branch chain has only 1 cells to remove

The release 1.0 scripts, given only the new partition views, stopped in the
same place with the branches 0.384 ns late. The clock tree stage sizes the
common chain with every padding cell at one point. Legalization then puts the
cells at both ends of the column's south edge, 470 um apart, and a cell that
drives such a hop adds about 0.24 ns where its neighbours add 0.13 to 0.17. How
many hops a layout gets varies, so the extracted branches came out 0.25 to
0.51 ns late, and the ECO can take cells back from the branch chain only. The
branch reserve is now 0.6 ns, which leaves two cells there:

.. code-block:: text

   branch padding: +2 cells of 0.253 ns for +0.555 ns, 3.345 to 3.726 ns on placement estimates
   round 1: branches +0.257 ns and top registers +0.257 ns from their targets
   round 2: branches -0.180 ns and top registers +0.127 ns from their targets
   round 3: branches -0.013 ns and top registers -0.001 ns from their targets

Results
-------

Release 1.0 figures are those of the closure build. Slacks are in ns, flat
figures at the slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Spares and decap
   * - Partition final, slow setup / hold
     - +0.756 / +0.392
     - +0.821 / +0.395
   * - Partition final, fast setup / hold
     - +1.888 / +0.101
     - +1.914 / +0.117
   * - Partition sign-off ``slack``, setup / hold
     - +1.016 / +0.130
     - +1.057 / +0.131
   * - Top final, func slow setup / hold
     - +0.746 / +0.353
     - +0.657 / +0.356
   * - Top final, func fast setup / hold
     - +2.865 / +0.103
     - +2.866 / +0.121
   * - Top final, shift slow and fast setup / hold
     - +2.346 / +0.353, +6.838 / +0.103
     - +3.310 / +0.356, +7.305 / +0.121
   * - Flat, func setup (slow) / hold (fast)
     - +0.746 / +0.103
     - +0.657 / +0.121
   * - Flat, scan_shift setup (slow) / hold (fast)
     - +1.752 / +0.102
     - +2.693 / +0.121
   * - Top branches
     - 3.975 to 3.993
     - 3.884 to 3.904
   * - Sinks of ``clk``, skew
     - 4.684 to 5.082, 0.399
     - 4.663 to 4.929, 0.265
   * - West and east edges, setup
     - +1.132, +0.585
     - +0.583, +0.588
   * - Flat checks passed
     - 217 of 217
     - 217 of 217
   * - Unannotated drivers, each flat session
     - 0
     - 858
   * - Top logic cells, synthesis
     - 18,904
     - 18,951

The top's worst setup path now runs inside ``u_metrics`` (52 levels,
``state[2]`` to ``second_sum[54]``). The 858 unannotated drivers are exactly
the open spare outputs, 156 in each partition and 234 in the top.

Sign-off, each with ``-j 4`` and an ``--out`` folder of its own:

.. code-block:: text

   mca_antenna --only structure,equiv,rtl,clocks,placement: 5 passed
   mca_antenna --only routing,grid,placement: 3 passed (routing 6 of 6, grid 7 of 7)
   mca_antenna --only constrained,electrical,crossings,antenna,slack: 5 passed, setup +1.057, hold +0.131
   mca_top --only structure,equiv,rtl,clocks,placement: 5 passed
   mca_top --only constrained,electrical,crossings,antenna,slack: 5 passed, setup +0.825, hold +0.107
   mca_antenna --early build/mca_antenna/place.def: 4 passed
   mca_top --early build/mca_top/synth/netlist.v: 4 passed

The structure check flags neither the spares' constant outputs nor their open
pins, and its ``listed`` item fails an ``[[allow]]`` name that matches no
finding, so neither configuration lists the spares. Equivalence and the rtl
check count the same registers as in release 1.0 (1,995 in the partition), so
the unobservable spare flops are not compared.

The first sign-off run of the partition failed ``structure``, ``equiv`` and
``rtl`` on the netlist: the tie nets had their tie cells' names, which the
netlist reader refuses. They are now ``spare_<island>_low_<n>``, and every run
above is on the build with that name.

The floorplan check first failed ``scan_cover`` on both levels, since it
counted the spare flops as scan flops on no chain. It now leaves them out of
that item and fails ``scan_spares`` if one is on a chain, which the spoiled top
of its fault target shows.

Own checks on this build: ``make checks CHECK_STAGE=final`` passed every check
and fault target except ``check-weak-bound``, which fails as before (sinr_q8
234 against 576). ``make checks-quick``, ``make check-floorplan``, ``make
check-floorplan-fault`` and ``make equiv-mca_antenna`` on the placed partition
passed.

Not run: a whole sign-off of either level, the DRC and LVS decks, power and
static IR, gate-level simulation, and any dynamic IR analysis. The top's
``levels`` check wants a whole run of the partition on its new GDS, and the
``record`` check of both levels compares with the release figures in the
sign-off table, so both need a whole run with ``--record``.
