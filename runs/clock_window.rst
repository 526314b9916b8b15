Clock in its insertion window
=============================

Three runs of the top on the partition of the first budget (commit 801bf08
with the changes of this record), each with the top's flow from the clock tree
stage and flat timing with extracted parasitics (``make gds-mca_top`` and
``make check-flat CHECK_STAGE=final``).

Common chain
------------

The clock tree stage now puts a chain of ``sg13g2_buf_4`` by the clock pin,
ahead of both the partitions' trunk and the top's tree, and pads the branches
to 3.9 ns. The first flat run on it (func, slow):

.. code-block:: text

   common padding: +9 cells of 0.128 ns for +1.202 ns, 2.398 to 3.547 ns on placement estimates
   branch padding: +1 cells of 0.252 ns for +0.353 ns, 3.547 to 3.799 ns on placement estimates
   partition u_ant0 3.8895 4.6065 4.7063
   sinks clk 13378 4.4789 4.7610

Every sink moved into the window. Setup stayed at +0.530 ns, as before the
chain, because reconvergence removes the chain's OCV. Two misses came with it:

- Hold at the fast corner, -0.010 ns, from the top's ``res_data`` registers to
  the east pins. The budget's reference register is a partition register,
  which the fast corner clocks 0.26 ns after the top's output registers.
- Against a neighbour clocked at 5.1 ns, the east outputs missed hold by
  0.335 ns at the slow corner.

The top's constraints now make the west and east outputs hold their data
0.5 ns after the mean edge, the difference between the window's end and our
mean arrival.

Reset bound
-----------

With that change, the top's route stage stopped on scan shift setup:

.. code-block:: text

   clock tree, shift_slow: setup -5.056, tns -7510.098, hold -0.550
   antennas, shift_slow: setup -0.250, tns -0.250, hold 0.246
   ERROR: global route misses timing: setup -0.250, hold 0.090

The reset inputs bound their paths with ``set_max_delay 10.0
-ignore_clock_latency``, but their input delays referred to the mean clock
arrival, so every reset path started 1.65 ns later than before the chain. The
input delays now start at the pin at time zero with no reference register.

Result
------

The partition was rebuilt against its second constraint set and the top again
on it. Flat timing, ``make check-flat CHECK_STAGE=final``: 217 passed, 0
failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the chain
     - Second budget
   * - Setup, func slow (ns)
     - +0.530
     - +0.976
   * - Hold, func fast (ns)
     - +0.009
     - +0.066
   * - Top branches, slow (ns)
     - 2.194 to 2.219
     - 3.899 to 3.902
   * - Sinks of ``clk``, slow (ns)
     - 2.851 to 3.119
     - 4.649 to 4.945
   * - Sinks of ``clk``, fast (ns)
     - not recorded
     - 1.810 to 1.982
   * - East edge against 5.1 ns, setup / hold, slow (ns)
     - not timed
     - +0.814 / +1.219

The partition's cancellation change was not in these runs; the closure runs
repeat them on the partition that carries it.
