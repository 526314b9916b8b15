Hand-off constraints resolved
=============================

``make handoff`` and ``make check-handoff-sdc-fault`` on the release 1.0 build,
from a clean checkout of commit 6419403.

Cause
-----

Every SDC of the hand-off was a copy of the flow's, and each sourced the
sign-off helper to place its port budgets with ``[at_mean_arrival clk]``. Away
from this machine the file does not read, and here the register it names
depends on the database and the corners it is read with, so chip integration
could not reproduce the budgets that sign-off judged.

Fix
---

The hand-off SDCs are now written from each level's final database in a
session set up as the closing stage's timing, with the helper's answer in
place of each call (the checks notes, section Hand-off constraints). The flow
keeps its own SDCs unchanged. The generator resolved:

.. code-block:: text

   resolved constraints/mca_top.func.sdc clk u_rank.g_rsrp[10].rsrp_stored[39]$_DFF_PP0_/CLK
   resolved constraints/mca_top.func.sdc ring_clk u_cdc.transfer_config[66]$_DFF_P_/CLK
   resolved constraints/mca_top.scan_shift.sdc clk u_rank.g_rsrp[10].rsrp_stored[39]$_DFF_PP0_/CLK
   resolved constraints/mca_top.scan_shift.sdc ring_clk u_cdc.transfer_config[66]$_DFF_P_/CLK
   resolved constraints/mca_antenna.func.sdc clk u_fft.pipe_valid[7]$_DFF_PN0_/CLK
   resolved constraints/mca_antenna.scan_shift.sdc clk u_fft.pipe_valid[7]$_DFF_PN0_/CLK
   resolved constraints/first_budget/mca_antenna.func.sdc clk u_fft.pipe_valid[7]$_DFF_PN0_/CLK
   resolved constraints/first_budget/mca_antenna.scan_shift.sdc clk u_fft.pipe_valid[7]$_DFF_PN0_/CLK

Result
------

``check-handoff-sdc``: 17 rows, 0 failed. Worst slack in ns, identical with
the flow's and the hand-off SDCs in every row.

.. list-table::
   :header-rows: 1

   * - Level, budget
     - Mode
     - Corner
     - Setup
     - Hold
     - Outputs setup / hold
   * - ``mca_top``
     - func
     - slow / typ / fast
     - 0.7464 / 2.1268 / 2.8655
     - 0.3530 / 0.1968 / 0.1026
     - 1.2638 / 0.4619 (slow), 3.0146 / 0.1527 (fast)
   * - ``mca_top``
     - scan_shift
     - slow / fast
     - 2.3462 / 6.8378
     - 0.3531 / 0.1025
     - 19.8953 / 0.4619 (slow), 21.9397 / 0.1528 (fast)
   * - ``mca_antenna``, second
     - func
     - slow / typ / fast
     - 1.1557 / 1.8870 / 2.2877
     - 0.3915 / 0.2420 / 0.1347
     - 1.1557 / 1.2752 (slow), 2.2877 / 0.5009 (fast)
   * - ``mca_antenna``, second
     - scan_shift
     - slow / typ / fast
     - 21.8557 / 22.5539 / 22.8955
     - 0.3915 / 0.2420 / 0.1347
     - 21.8557 / 1.2752 (slow), 22.9876 / 0.5009 (fast)
   * - ``mca_antenna``, first
     - func
     - slow / typ / fast
     - -1.2235 / 0.1042 / 0.8566
     - 0.3915 / 0.1423 / -0.0566
     - -0.0112 / 1.2752 (slow), 1.3034 / 0.5009 (fast)
   * - ``mca_antenna``, first
     - scan_shift
     - slow / typ / fast
     - 21.7090 / 22.3539 / 22.6955
     - 0.3915 / 0.1423 / -0.0566
     - 21.8557 / 1.2752 (slow), 22.9876 / 0.5009 (fast)

The top's figures equal its closing stage's report (0.746, 2.865, 2.346 and
6.838 ns setup). The first budget misses on the final partition, as its flat
report also does, because the partition was closed against the second.

The fault target raised ``ant_ready`` from 6.1 to 8.1 ns and failed exactly
``func`` of the second budget:

.. code-block:: text

   FAIL mca_antenna func slow second budget: setup 1.1557 / -0.6708, outputs setup 1.1557 / -0.6708
   FAIL mca_antenna func typ second budget: setup 1.8870 / 0.2069, outputs setup 1.8870 / 0.2069
   FAIL mca_antenna func fast second budget: setup 2.2877 / 0.6889, outputs setup 2.2877 / 0.6889

``make handoff`` took 71 s, of which the SDCs take about 16 s and their check
about 22 s. The flat timing of both budgets is unchanged: 217 passed with the
second and 209 passed, 8 failed with the first.

Rebuild and what is unchecked
-----------------------------

The generator first stood in flow/common, whose scripts every stage's stamp
reads, so its first run rebuilt both levels from the floorplan with the back
end's own 8 and 6 threads. The rebuilt DEFs and the partition's LEF and
Liberty views are byte-identical to those that sign-off judged (the digests in
its reports), and the closing reports give the same slack. The GDS files differ
in digest only, since each write dates its header. The generator now lives in
flow/handoff. The database digests in the SDC heads are those of the rebuilt
databases, and the databases of the release build were not kept, so we cannot
say whether they were byte-identical too.

The partition's functional hand-off SDC was read once in OpenSTA alone,
outside the router, with the partition's netlist and slow SPEF. It read without
error, but that timer gives 1.017 ns of setup at the slow corner against the
router's 1.156, and no check compares the two timers. The other hand-off SDCs
were read only by the router.
