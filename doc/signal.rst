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
in inverse stages 5, 6 and 7, and 896 cancelled components. The ``workload``
case, at a pilot magnitude of 3,000 for its strongest cell, clamps nothing
(``python3 model/signal_figures.py scaling``).

Every shift in the chain rounds towards minus infinity. Through the forward
transform this costs at most 6 LSB per component against an exact transform
(3.9 measured). The inverse then multiplies that error by up to 256 in
amplitude, so a round trip with every tap kept leaves an error of about 20 LSB
rms per component, and up to about 370 LSB on pilot 0, where the rounding
bias of all taps adds up (round-trip test in ``tests/model/test_model.py``,
which allows 25, 160 and 450 LSB). At a pilot magnitude of 6,000 this limits
the depth of any cancellation to about -41 dB.

Tap-power word widths
---------------------

The contract's widths hold every value with margin. The bounds below follow
from the LS bound and Parseval's relation, since the sum of all tap powers of
one antenna is ``1/256`` of the sum of the 200 squared LS magnitudes.

.. list-table::
   :header-rows: 1

   * - Word
     - Contract width
     - Largest value
   * - ``P_k(n)``, one antenna
     - 31 bits
     - 6.55e8, below 2^29.3
   * - ``P(n)``, four antennas
     - 33 bits
     - 2.62e9, below 2^31.3
   * - ``F``, 64 floor taps
     - 39 bits
     - below 2^37.3
   * - ``S0``
     - 41 bits
     - 3.36e9, below 2^31.7 (all taps of one cell)
   * - ``S1``, ``S2``
     - 48, 55 bits
     - below 2^38.7 and 2^45.7

``P(n)`` therefore never reaches 2^32 - 1, so the profile words and the floor
field never saturate. The ``fullscale`` case reaches ``S0`` = 2,978,826,076
(2^31.5) with a matched full-scale cell.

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
arithmetic (``python3 model/signal_figures.py ceiling``). The ceiling rises
with the delay, because the nearest floor tap then lies farther from the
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
table is for one path on tap 3, noise on the cell's own pilots only
(``python3 model/signal_figures.py reading``).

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

The bench case ``sinr`` holds one realization of each of -5, 0, 10, 20 and
30 dB and a noise-free cell, and expects -5.0, -1.1, 9.6, 18.0, 21.9 and
22.7 dB. A reading above about 20 dB therefore says only that the cell is
strong. The testbench compares words bit for bit, so no tolerance applies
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
above the noise, and the weak cell loses about 9 dB of SINR. The residual is the leakage of the
rectangular 200-bin spectrum into taps that no rule keeps, mostly taps 128
to 223 and the taps below the threshold.

A fix that removes the leakage at its source is to write bins 200 to 255
with a linear ramp from LS(199) back to LS(0) before the forward transform,
instead of zeros. The spectrum is then continuous around the circle, and a
path's taps fall off fast. The model's variant of this (``edge fill`` in
``model/signal_figures.py``, not part of the contract) gives these figures:

- depth with the contract's mask: below -60 dB flat, -43.4 dB two-path
- weak cell SINR: 7.4 dB flat, 5.9 dB two-path, against 10.2 dB alone
- SINR ceiling: 44 dB, with the reading 0.6 to 1.0 dB high between 0 and
  30 dB true SINR, because the ramp adds energy to the taps
  (``python3 model/signal_figures.py fill``)

It costs 56 more bank writes in the Load phase (28 cycles at two a cycle),
one difference and one constant multiply by 1/57 per antenna and cell, and an
adder for the ramp. It changes the arithmetic and the SINR scale, so it needs
its own review before it can replace the current rule.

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
     - two cells of different shifts in each of three symbols, with the SINR
       values of the section above
     - 0x20
   * - ``fullscale``
     - two cells of one shift: a matched full-scale symbol, a symbol with
       I = Q = -32,768 on every pilot, and an all-zero symbol
     - 0x20
   * - ``config``
     - commits of an empty list, a list with a repeated ID and a list with ID
       510, then a valid list of three cells, and one symbol
     - 0x23

The generator starts each reference symbol 5,000 cycles after the latest
cycle at which the previous symbol can have started processing, counting
3,000 cycles a cell. The four cases take about 140,000 cycles at 2,700 cycles
a cell.
