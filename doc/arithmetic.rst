Arithmetic
==========

This section fixes every number that the block computes. The RTL and the
reference model follow it bit for bit. Here ``>>>`` is an arithmetic right
shift (it rounds towards minus infinity), ``sat16(x)`` clamps x to -32,767 to
+32,767, and ``div`` is integer division rounding down. Complex values are
pairs of 16-bit two's complement numbers, I in bits [31:16] and Q in [15:0].

Pilot sequence
--------------

For a cell with physical ID ``N`` (0 to 503) in a symbol with tag slot ``ns``
and symbol ``l`` (0 or 4):

- ``c_init = 1024 * (7 * (ns + 1) + l + 1) * (2 * N + 1) + 2 * N + 1``
- ``x1`` starts at 1 (bit 0 set, 30 bits clear), ``x2`` at ``c_init``, and
  ``x1(n+31) = x1(n+3) xor x1(n)``,
  ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``
- ``c(n) = x1(n + 1600) xor x2(n + 1600)``
- pilot m (0 to 199) of the 20 MHz carrier uses ``a = c(2m + 20)`` and
  ``b = c(2m + 21)``, so the generator is advanced 1,620 steps before pilot 0.
  The signs are ``s0 = 1 - 2a`` and ``s1 = 1 - 2b``.
- the cell's pilots sit in group ``g = (v + N mod 6) mod 6``, with ``v = 0`` in
  symbol 0 and ``v = 3`` in symbol 4; pilot m is subcarrier ``6m + g``.

Least-squares estimate
----------------------

For the received pilot ``Y = (yI, yQ)``:

- ``LS_I = sat16((s0 * yI + s1 * yQ) >>> 1)``
- ``LS_Q = sat16((s0 * yQ - s1 * yI) >>> 1)``

This is Y times the conjugate of the unit-magnitude pilot, divided by
the square root of two.

Forward transform, frequency to delay
-------------------------------------

Bank A is loaded with ``X[m] = LS(m)`` at address m for m = 0 to 199.
Addresses 200 to 255 are never written; the first stage reads them as zero.

The transform is a radix-2 decimation in frequency, natural order in and
bit-reversed order out, 8 stages of 128 butterflies, each stage reading one
bank and writing the same addresses of the other (A to B, B to A, and so on,
ending in A). In stage s (0 to 7), with ``span = 128 >> s``, butterfly b
(0 to 127) uses:

- ``i0 = (b div span) * 2 * span + (b mod span)``, ``i1 = i0 + span``
- twiddle index ``t = (b mod span) << s``
- ``W = (C(t), S(t))`` with ``C(t) = round(32767 * cos(2 pi t / 256))`` and
  ``S(t) = round(32767 * sin(2 pi t / 256))``, rounding half away from zero

For inputs ``a = x[i0]`` and ``b = x[i1]``:

- ``out[i0] = sat16((a + b) >>> 1)``, for I and Q alike
- ``d = a - b`` (17 bits), ``out[i1] = sat16((d * W) >>> 16)``, where
  ``(d * W)_I = dI * C - dQ * S`` and ``(d * W)_Q = dI * S + dQ * C``

The result at address i is tap ``n = bitrev8(i)`` of the delay profile,
``x[n]`` close to ``(1/256) * sum over m of X[m] * exp(+2 pi j m n / 256)``.

Tap power
---------

``P_k(n) = I^2 + Q^2`` of tap n in partition k, 31 bits unsigned, sent on
``tap_power``. The top forms ``P(n) = P_0(n) + P_1(n) + P_2(n) + P_3(n)`` (33
bits).

Floor, threshold and mask
-------------------------

- ``F = sum of P(n) for n = 160 to 223`` (39 bits), ``floor = F >> 6``
- ``T = (floor * THRESH) >> 4``
- head tap n (0 to 127) is kept when ``P(n) > T``

Inverse transform, delay to frequency
-------------------------------------

The first stage reads tap n as its value when it is kept, and as zero when it
is not. Head tap n (0 to 127) is kept as returned by the mask. Wrap tap
``256 - j`` (j = 1 to 32, taps 224 to 255) is kept when head tap j is kept.
Taps 128 to 223 are never kept.

The transform is a radix-2 decimation in time, bit-reversed order in and
natural order out, 8 stages, unscaled, ping-pong from bank A and ending in A.
In stage s, with ``span = 1 << s``, butterfly b uses:

- ``i0 = (b div span) * 2 * span + (b mod span)``, ``i1 = i0 + span``
- twiddle index ``t = (b mod span) << (7 - s)``
- ``W' = (C(t), -S(t))``

For inputs ``a = x[i0]`` and ``b = x[i1]``:

- ``p = (b * W') >>> 15``, per component as above
- ``out[i0] = sat16(a + p)``, ``out[i1] = sat16(a - p)``

Address m (0 to 199) then holds the cell's estimate ``H(m)`` in LS scale.

Cancellation
------------

For each word of the cell's group, both pilots m are updated:

- ``E_I = H_I * s0 - H_Q * s1``, ``E_Q = H_I * s1 + H_Q * s0``
- ``Y' = (sat16(yI - E_I), sat16(yQ - E_Q))``

and the word is written back to the processing buffer.

Metrics
-------

For each cell, over the kept head taps n, with ``e(n) = max(0, P(n) - floor)``:

- ``S0 = sum of e(n)`` (41 bits), ``S1 = sum of n * e(n)`` (48 bits),
  ``S2 = sum of n^2 * e(n)`` (55 bits), ``K`` = number of kept head taps

The slot's window holds ``A0``, ``A1``, ``A2``, ``AF`` (sums of S0, S1, S2 and
floor) and its symbol count ``Q``. At each processed cell, a window whose
``Q`` has reached the effective ``ACC_LEN`` (``Q >= ACC_LEN``, which also
covers a length lowered by a new configuration) is first cleared; then the symbol's
figures are added and ``Q`` grows by one. From the window:

- ``sinr_q8 = min(2^23 - 1, A0 div AF)``, and ``2^23 - 1`` when ``AF`` is 0
- ``mean_delay_q8 = (A1 << 8) div A0``
- ``rms_delay_q8 = isqrt(max(0, ((A2 << 16) div A0) - mean_delay_q8^2))``

with both delay figures 0 when ``A0`` is 0. ``isqrt`` rounds down. The SINR is
linear power per pilot, so that 10 log10(sinr_q8 / 256) is SINR in dB.

``rsrp`` in the record is this symbol's ``S0``, and it is the value by which the
slot is ranked for the next symbol.

Profile
-------

The profile holds ``min(2^32 - 1, P(n))`` for head taps n = 0 to 127.

Ranges
------

An LS value is at most 32,768 in magnitude, and bins 200 to 255 are zero, so
in exact arithmetic a tap is at most 200/256 x 32,768 = 25,600 in magnitude.
The twiddles stay below 1/2 in magnitude after the shift and cannot raise
this. Each of the 8 stages rounds a component down by less than 1 LSB, which
adds at most 8 x sqrt(2), about 11.3, to a tap. By Parseval's relation the
tap powers of one antenna add up to ``1/256`` of the 200 squared LS
magnitudes, and the rounding raises this by less than 1%. The floor window is
part of those taps, so ``F`` obeys the same bound as ``S0``.

.. list-table::
   :header-rows: 1

   * - Word
     - Contract width
     - Largest value
   * - ``P_k(n)``, one antenna
     - 31 bits
     - 25,612^2 = 6.56e8, below 2^29.3
   * - ``P(n)``, four antennas
     - 33 bits
     - 2.62e9, below 2^31.3
   * - ``F``, 64 floor taps
     - 39 bits
     - 3.38e9, below 2^31.7
   * - ``S0``
     - 41 bits
     - 3.38e9, below 2^31.7 (all taps of one cell)
   * - ``S1``, ``S2``
     - 48, 55 bits
     - below 2^38.7 and 2^45.7

``P(n)`` stays more than 1.6e9 below 2^32 - 1, so no profile word or floor
field saturates, and both keep their saturation only as specified. The
``fullscale`` case comes closest with its matched full-scale cell, whose
largest profile word is 2,621,235,208, within 0.01% of the exact-arithmetic
bound 4 x 25,600^2, and whose ``S0`` is 2,978,826,076 (2^31.47).
