Signal processing
=================

These notes give the scaling of the cell chain, the SINR that the block reads,
its ceiling, and the depth of the cancellation. Every figure comes from the
bit-exact reference model (``model/mca_model.py``) unless it is marked as exact
arithmetic, and each table names the command that printed it. Commands run
from the repository root. Figures over random channel phases are the mean of
8 seeds.

Scaling through the chain
-------------------------

A pilot of magnitude ``a`` in the stream gives an LS estimate of magnitude
``a / sqrt(2)``, because LS is Y times the conjugate pilot (magnitude
``sqrt(2)``) halved. The forward transform halves at each of its 8 stages, so
a single path gives a tap of ``200/256`` times the LS magnitude. The inverse is
unscaled and returns the estimate in LS scale, and the cancellation multiplies
it by the pilot again, which restores the stream scale.

.. list-table:: Where each stage clamps
   :header-rows: 1

   * - Stage
     - Bound of the result
     - Clamps
   * - LS
     - ``|LS| = |Y| / sqrt(2)``, at most 32,768
     - only at a component of exactly +32,768 or -32,768, for example
       I = Q = -32,768 with both signs -1
   * - Forward
     - every output at most the largest input magnitude, taps at most
       ``200/256 x 32,768 = 25,600``
     - never from LS input (none seen in any case); a crafted bank with
       magnitude 46,340 does clamp, and a test covers it
   * - Inverse
     - the estimate, plus the overshoot of a partial tap set near the band
       edges
     - in the last stages when a full-scale cell is truncated by the mask
   * - Cancel
     - ``|H x s| = sqrt(2) |H|``, up to 46,340 per component
     - whenever a full-scale cell is removed

The ``fullscale`` case clamps 1,004 LS components, 16, 120 and 320 components
in inverse stages 5, 6 and 7, and 920 cancelled components. The ``workload``
case, at a pilot magnitude of 3,000 for its strongest cell, clamps nothing
(``python3 model/signal_figures.py scaling``). The word widths and their
largest values are in section Ranges.

Every shift in the chain rounds towards minus infinity. Through the forward
transform this costs at most 6 LSB per component against an exact transform
(3.9 measured). The inverse then multiplies that error by up to 256 in
amplitude, so a round trip with every tap kept leaves an error of about 20 LSB
rms per component, and up to about 370 LSB on pilot 0, where the rounding
bias of all taps adds up (round-trip test in ``tests/model/test_model.py``,
which allows 25, 160 and 450 LSB). At a pilot magnitude of 6,000 this limits
the depth of any cancellation to about -41 dB.

SINR reading
------------

A single path spreads over neighbouring taps, because the 200 pilots fill
only 200 of the 256 bins and integer taps are not zeros of the kernel. By
Parseval, the whole cell holds ``256/200`` times the peak tap's power, and the
noise per tap is ``200/256^2`` of the noise per pilot. The sum of the kept
taps over the floor is therefore 256 times the SINR per pilot, which is why
``A0 div AF`` reads the SINR in q8 with no correction, as long as the mask
holds the main lobe.

The floor window (taps 160 to 223) still holds leakage of the cell itself.
With no noise, the floor is that leakage, and the reading stops at a
ceiling. For one path on tap 0 the floor lies 46.0 dB below the cell's total
tap power, 24 head taps are kept, and the ceiling is 21.45 dB in exact
arithmetic (``python3 model/signal_figures.py ceiling``). At a pilot magnitude
of 6,000 the ceiling rises with the delay, because the nearest floor tap then lies farther from the
path, counted around the 256-tap circle.

.. list-table:: Noise-free ceiling against path delay
   :header-rows: 1

   * - Path on tap
     - 0
     - 0.5
     - 3
     - 10
     - 40
   * - SINR read (dB)
     - 21.7
     - 22.3
     - 22.7
     - 23.4
     - 25.5
   * - Kept head taps
     - 24
     - 26
     - 29
     - 37
     - 70

Below the ceiling the reading follows ``1/read = 1/true + 1/ceiling``. The
table is for one path on tap 3 at a pilot magnitude of 3,000, with noise on the
cell's own pilots only (``python3 model/signal_figures.py reading``).

.. list-table:: SINR read against true SINR
   :header-rows: 1

   * - True (dB)
     - -5
     - 0
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - no noise
   * - Read (dB)
     - -5.2
     - 0.1
     - 5.1
     - 9.9
     - 14.5
     - 18.4
     - 20.9
     - 22.2
     - 23.0
   * - Spread over seeds (dB)
     - 0.6
     - 0.4
     - 0.3
     - 0.3
     - 0.2
     - 0.2
     - 0.2
     - 0.2
     - 0.1

The SINR symbols of the bench case ``sinr`` hold one realization of each of -5,
0, 10, 20 and 30 dB and a noise-free cell, and expect -5.0, -1.1, 9.6, 18.0,
21.9 and 22.7 dB. A reading above about 20 dB therefore says only that the cell
is strong. The testbench compares words bit for bit, so no tolerance applies
there.

Cancellation
------------

The plan kept head taps only. The contract also keeps wrap taps 224 to 255
when head taps 32 to 1 are kept, because a path near tap 0 leaks about as
much into the taps just below 256 as into those above 0. Taps 128 to 223 are
never kept. We measure the depth as the cell's pilot power after its own
cancellation over the power before, noise free, at a pilot magnitude of 6,000
(``python3 model/signal_figures.py depth``). The flat channel is one path on
tap 0, and the two-path channel has equal paths on taps 0 and 5.

.. list-table:: Cancellation depth (dB)
   :header-rows: 1

   * - Channel
     - Head taps (plan)
     - Head and mirrored wrap taps (contract)
     - Every tap kept
   * - Flat
     - -13.4
     - -26.0
     - -41.0
   * - Two-path
     - -15.9
     - -27.2
     - -40.7

The column with every tap kept is the limit of the arithmetic, given for
reference only. It cannot serve in the block, because it also cancels every
other cell of the same shift.

The review case, a second cell of the same shift 20 dB below the strong one
with noise 30 dB below the strong one, reads as follows when the strong cell
is processed first. The weak cell has one path on tap 7
(``python3 model/signal_figures.py second``).

.. list-table:: SINR of the weak cell (dB)
   :header-rows: 1

   * - Strong cell's channel
     - Weak cell alone
     - No cancellation
     - Head taps (plan)
     - Contract
   * - Flat
     - 10.2
     - -16.0
     - -9.6
     - 1.1
   * - Two-path
     - 10.2
     - -15.4
     - -6.8
     - 1.6

We confirm the review's figure for the plan's rule: about -14 dB of the
strong cell is left. The contract's rule halves the loss in dB, but the
strong cell's residual still lies only 6 dB below the weak cell and 4 dB
above the noise, and the weak cell loses about 9 dB of SINR. Neither rule
meets the depth target or the weak-cell bound (section Signal targets).

The cause is the cell's power in the taps that the mask does not keep. The
rectangular 200-bin spectrum spreads every path over all 256 taps, and about
half of what the mask leaves lies in head and wrap taps below the threshold,
the rest in taps 128 to 223. We tried two ways to lower it in the model, each
with the contract's mask:

- An edge fill writes bins 200 to 255 with a ramp from LS(199) back to LS(0),
  so that the spectrum is continuous around the circle. The ramp steps by
  ``(LS(0) - LS(199)) x 1150 / 2^16`` per bin. Its ends are either single
  pilots or the means of the first and last M pilots (M = 4, 8 and 16).
- A taper multiplies the first and last T LS values by a raised cosine that
  rises from a to 1 before the forward transform, and divides the inverse's
  estimate by the same window before the cancellation (T = 16 with a = 0.2,
  and T = 32 with a = 0.1).

The table gives the depth of a noise-free cell, the delay figures of a
noise-free single path, and the reading of a listed cell that is not sent,
processed after a strong cell of its shift (cell 5 at 30 dB above the noise on
its pilots, with cell 17 absent). A reading of 0 counts as 1 (-24.1 dB) in
the mean (``python3 model/signal_figures.py attempts``).

.. list-table:: Cancellation attempts, pilot magnitude 6,000
   :header-rows: 1

   * - Figure
     - Contract (zero fill)
     - Edge fill, single pilots
     - Edge fill, M = 4
     - Edge fill, M = 8
     - Edge fill, M = 16
     - Taper, T = 16
     - Taper, T = 32
   * - Depth, flat (dB)
     - -26.0
     - -80.5
     - -80.5
     - -80.5
     - -80.5
     - -27.4
     - -25.1
   * - Depth, two-path (dB)
     - -27.2
     - -43.6
     - -39.0
     - -32.8
     - -28.2
     - -27.5
     - -25.2
   * - Depth, path on tap 3 (dB)
     - -26.2
     - -42.8
     - -36.1
     - -33.8
     - -26.3
     - -27.3
     - -25.3
   * - Depth, path on tap 10 (dB)
     - -25.8
     - -38.0
     - -31.5
     - -27.4
     - -25.1
     - -27.4
     - -25.3
   * - Depth, path on tap 40 (dB)
     - -28.4
     - -29.5
     - -24.6
     - -30.3
     - -28.5
     - -30.3
     - -27.3
   * - Depth, path on tap 80 (dB)
     - -27.9
     - -16.4
     - -27.2
     - -27.5
     - -27.9
     - -29.7
     - -26.0
   * - Depth, path on tap 120 (dB)
     - -21.7
     - -15.2
     - -21.3
     - -21.4
     - -21.6
     - -24.2
     - -23.1
   * - Mean / RMS delay, path on tap 10 (taps)
     - 10.1 / 1.7
     - 8.6 / 3.1
     - 9.0 / 2.7
     - 9.6 / 2.1
     - 10.0 / 2.2
     - 10.0 / 1.1
     - 10.0 / 0.9
   * - Mean / RMS delay, path on tap 40 (taps)
     - 40.0 / 2.4
     - 35.2 / 12.6
     - 39.1 / 6.5
     - 39.7 / 4.3
     - 39.9 / 3.4
     - 40.0 / 1.2
     - 40.0 / 1.0
   * - Mean / RMS delay, path on tap 80 (taps)
     - 80.1 / 2.6
     - 74.6 / 19.8
     - 79.8 / 5.2
     - 79.7 / 5.6
     - 80.1 / 2.6
     - 80.1 / 1.4
     - 80.1 / 1.2
   * - Absent cell, strong cell on tap 0 (dB)
     - -18.3
     - -11.8
     - -17.6
     - -20.1
     - -19.8
     - -22.4
     - -22.3
   * - Absent cell, strong cell on tap 10 (dB)
     - -17.6
     - 3.7
     - -4.5
     - -10.2
     - -15.8
     - -23.1
     - -23.0
   * - Absent cell, strong cell on tap 40 (dB)
     - -23.5
     - 8.5
     - -0.8
     - -4.4
     - -10.9
     - -22.3
     - -21.1

The ramp carries no phase slope, so it continues the spectrum of a path near
tap 0 only. With single pilots as its ends the fill meets the depth target on
the flat and two-path channels and on tap 3, falls to -29.5 dB on tap 40, and
is worse than the zero fill from about 55 taps on. A delayed path leaves part
of its power next to tap 0, which pulls the mean delay in and widens the RMS
spread. The ends also carry their noise and the strong cell's residue into the
taps next to tap 0, so an absent cell reads as present after a strong cell on
tap 10 or 40. Means over more pilots smooth the ends and lower that reading,
but they follow the channel less well, and with M = 16 the two-path depth is
back at the zero fill's. The taper keeps the delay figures and the absent cell
clean, but it moves the depth by at most 2.5 dB. It reshapes the leakage
without lowering what the mask leaves. We therefore build none of these, and
the contract keeps the zero fill.

What we did not build is a fill that follows the channel's phase. It needs a
phase-slope estimate over the pilots in the Load phase (the sum of
``LS(m + 1) x conj(LS(m))``), a CORDIC to turn it into a rotation, and two
complex rotations per fill bin, one from each end, in the operand path of
forward stage 0. That is about three complex multipliers and the CORDIC per
partition. One complex 16 x 16 multiplier takes about 40,000 um2 in a trial
synthesis at 100 MHz, so the fill would add some 130,000 to 160,000 um2 a
partition, 7 to 9 points of utilization on the frozen core. One phase slope
also describes a single path only, so the two-path channel would still leave
a residue.

Test signals
------------

The bench cases and the model's tests synthesize each antenna's 1,200
resource elements as the sum of the listed cells' port-0 pilots, each through
its own channel, plus complex Gaussian noise, rounded and clipped to 16-bit I
and Q. A channel is a few paths with delays in taps (1 tap is 1/(1,536 x
15 kHz), about 43 ns) and complex gains. The DC carrier is not in the stream,
so the subcarriers above it are one spacing further from the carrier than
their index says, and the synthesis applies the channel at the true
frequency. Subcarriers other than a cell's pilots carry random QPSK data at
-10 dB from the pilots of every cell in the ``workload`` case, and zero in
the others.

Bench cases
-----------

``python3 model/make_cases.py`` writes each case into ``tests/cases/<case>/``
from fixed seeds, and takes the expected words from ``run_case`` on the files
as written. Words 6 and 7 of ``sizes.hex`` give the ``STATUS`` and
``SYMBOLS`` values that the testbench must read over the ring after the last
result word.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - ``STATUS``
   * - ``workload``
     - 12 listed cells (every slot) with distinct IDs, up to four of one shift, from 0 to
       -30 dB, two reference symbols of one slot with a dropped symbol before
       each, ``ACC_LEN`` 2, profile words on
     - 0x20
   * - ``sinr``
     - cells 10, 5 and 17 in slots 0 to 2, four symbols: three with cells 10
       and 5 at the SINR values of section SINR reading, and the review symbol
       third
     - 0x20
   * - ``fullscale``
     - two cells of one shift: a matched full-scale symbol, a symbol with
       I = Q = -32,768 on every pilot, an all-zero symbol, and a symbol in
       which cell 14's LS estimate is -32,766 in I on even pilots and in Q on
       odd pilots
     - 0x20
   * - ``config``
     - commits of an empty list, a list with a repeated ID and a list with ID
       510, then a valid list of three cells, and one symbol
     - 0x23

The review symbol of ``sinr`` (tag 0x34, slot 6, symbol 4) holds the review
case of section Cancellation: cell 5 with one path on tap 0 at a pilot
magnitude of 6,000, cell 17 of the same shift 20 dB below with one path on
tap 7, and noise 30 dB below cell 5. Cell 5 is processed before cell 17,
because its RSRP in the symbol before is far larger. The weak cell's record is
the third of the symbol.

.. list-table:: Weak cell of the review symbol
   :header-rows: 1

   * - Item
     - Value
   * - Record
     - 8 of the case (symbol 2, place 2), counted from 0
   * - Words of ``expect.hex``
     - 24 to 26, counted from 0
   * - Header
     - slot 2, place 2, cell ID 17, tag 0x34
   * - Field
     - ``sinr_q8``, word 25 bits [22:0]
   * - Contract
     - 234 (-0.4 dB)
   * - Edge fill variant
     - 1,366 (7.3 dB)

The contract misses the weak-cell bound of section Signal targets on this
field, and the edge fill variant meets it
(``python3 model/signal_figures.py review``).

The same symbol sets a pair of RSRPs for the rank. Cell 10 is written without
noise, with one LS constant per antenna. The transform's rounding gives no
closed form for the RSRP of such a cell, so the generator searches the four
constants until the model's ``S0`` for cell 10 is cell 5's with bit 2
inverted: 49,884,995 against 49,884,999. Cell 5 therefore leads the last
symbol, and a rank that inverts bit 2 of the RSRPs it compares puts cell 10
first. Cell 10 sits in the lower slot with the smaller RSRP, so an inversion
on only one side of the compare swaps the pair as well.

The generator starts each reference symbol 5,000 cycles after the latest
cycle at which the previous symbol can have started processing, counting
3,000 cycles a cell. The four cases take about 134,000 cycles at 2,700 cycles
a cell.
