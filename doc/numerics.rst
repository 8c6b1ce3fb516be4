Numerics
========

The score engines and angle generators compute in integers with fixed rounding and saturation, so one key
stream gives one exact set of results. The bit-exact model (``model/``) is the definition of that
arithmetic, and the RTL must match it bit for bit in every value that crosses a unit boundary. A
double-precision reference beside the model measures how far the integer arithmetic is from the ideal
result, and the bounds on that distance are fixed in this chapter.

Two operations appear everywhere:

* ``round_shift(v, k) = (v + 2^(k-1)) >> k`` for ``k >= 1`` with an arithmetic shift, so a value exactly
  half way rounds toward plus infinity, and ``round_shift(v, 0) = v``.
* ``sat(v, N)`` clamps to the symmetric range ``[-(2^(N-1)-1), 2^(N-1)-1]``. The value ``-2^(N-1)`` is never
  produced.

Every product is exact before any shift.

Key record
----------

A key is 64 signed 4-bit elements (-8 to 7) and two scales, 36 bytes in little-endian order.

=========  ==================================================================
Bytes      Content
=========  ==================================================================
0 to 31    byte ``b`` holds element ``2b`` in bits 3:0 and ``2b+1`` in bits 7:4
32, 33     scale 0 (elements 0 to 31)
34, 35     scale 1 (elements 32 to 63)
=========  ==================================================================

Scale format
------------

A scale is an IEEE 754 binary16 value. Four-bit key caches keep their per-group scale in fp16, and keys
have outlier channels whose group scales span several decades, which a fixed-point scale would not hold.
The host can also pass fp16 scales through without conversion. A scale with sign bit ``sign``, exponent
``e`` and fraction ``f`` is decoded as

* ``M = 1024 + f`` if ``e != 0``, else ``M = f``,
* ``E = max(e, 1)``,
* value ``= (-1)^sign * M * 2^(E - 25)``.

Infinity and NaN (``e = 31``) are decoded by the same rule and are not special. Such a scale gives a large
value that the dequantizer saturates unless the element and key fraction are small (element 1 with
infinity and ``KEY_FRACTION`` 0 gives 65536).

Dequantization
--------------

The bank register ``KEY_FRACTION`` (``kf``, 0 to 24, reset 10) sets the number of fractional bits of the
dequantized element. For element ``q`` of a group with scale ``(sign, M, E)``:

* ``v = q * M``, negated when the scale is negative (``|v| <= 16376``),
* ``shift = E - 25 + kf``, which lies between -24 and 30,
* ``d = sat(v << shift, 18)`` when ``shift >= 0``, otherwise ``d = sat(round_shift(v, -shift), 18)``.

``v << shift`` needs up to 45 bits. Any non-zero ``v`` saturates once ``shift >= 18``, so a narrow
implementation can test for that case instead of forming the wide value.

Angles
------

Cosine and sine values are 18-bit Q1.17 (``value = integer / 2^17``), saturated to plus or minus 131071.
Each frequency ``i`` (0 to 31) has a phase increment ``F_i`` in turns times ``2^32`` (bank register
``PHASE_INCREMENT``). The phase of position ``p`` is ``(p * F_i) mod 2^32`` with ``p`` a 32-bit unsigned
position, so the phase is exact at any position.

Seed evaluator
~~~~~~~~~~~~~~

The evaluator turns a 32-bit phase into ``(c, s)`` with a quarter-wave table and a first-order correction.
The table holds the sine at the midpoint of each of 1024 bins.

* ``QS[j] = min(131071, round(sin(2*pi*(j + 0.5)/4096) * 2^17))`` for ``j = 0..1023``.
* The phase is split into ``quadrant = phase[31:30]``, ``j = phase[29:20]`` and ``r = phase[19:0]``.
* ``cj = QS[1023 - j]`` and ``sj = QS[j]`` are the cosine and sine of the bin midpoint.
* ``u = (r >> 2) - 2^17`` is the offset from the midpoint (18-bit signed).
* ``delta = round_shift(u * 102944, 17)`` is that offset in radians times ``2^27``, because
  ``102944 = round(pi/2 * 2^16)``. Its magnitude is at most 102944.
* ``s0 = sj + round_shift(cj * delta, 27)`` and ``c0 = cj - round_shift(sj * delta, 27)``.

========  ================
Quadrant  ``(c, s)``
========  ================
0         ``(c0, s0)``
1         ``(-s0, c0)``
2         ``(-c0, -s0)``
3         ``(s0, -c0)``
========  ================

Both results then pass through ``sat(., 18)``, because ``c0`` can exceed 131071 near a bin edge.

The table is the block RAM image ``rtl/angle/sine_table.mem`` (1024 words of 18 bits, one hexadecimal word
a line). ``tools/gen_tables.py`` writes it with round half up in double precision, and the model computes
the same table in C++ and checks it against the file. The first line of each table file is a ``//``
comment naming the generator, which ``$readmemh`` accepts in both Verilator and Icarus.

Rotation constants
~~~~~~~~~~~~~~~~~~

The rotation constant ``(C_i, S_i)`` of frequency ``i`` is the cosine and sine of one position's angle
``2*pi*F_i / 2^32`` in Q1.24 (``value = integer / 2^24``), saturated to plus or minus ``2^24 - 1``. It comes
from a CORDIC of 26 iterations on the phase increment rather than from the seed evaluator, because its
error is multiplied by up to 31 recurrence steps.

* ``quadrant = F_i[31:30]`` and ``z = F_i[29:0]``, the angle within the quadrant in turns times ``2^32``.
* ``x = G`` and ``y = 0``, with ``G = round(2^30 / prod(sqrt(1 + 2^(-2j)), j = 0..25)) = 652,032,874``.
* For ``j = 0`` to 25, with the values before the iteration on the right and ``>>`` an arithmetic shift,
  if ``z >= 0`` then ``x' = x - (y >> j)``, ``y' = y + (x >> j)`` and ``z' = z - A_j``, otherwise
  ``x' = x + (y >> j)``, ``y' = y - (x >> j)`` and ``z' = z + A_j``, where
  ``A_j = round(atan(2^-j) / (2*pi) * 2^32)``.
* ``c = round_shift(x, 6)`` and ``s = round_shift(y, 6)`` are mapped by quadrant as in the seed evaluator's
  table and pass through ``sat(., 25)``.

Every intermediate value fits in 32 signed bits. The constants are within 8.2e-8 rad in angle and 6.0e-8 in
magnitude of the exact values over every 61st increment.

Recurrence and reseed
~~~~~~~~~~~~~~~~~~~~~

The recurrence state ``(c, s)`` of each frequency is Q1.21 (22 bits), saturated to plus or minus
``2^21 - 1``. The keys of a step are split into pages of 32 starting at key 0, and key ``k`` has position
``first_position + k`` (32-bit wrap). At the first key of each page the state is the seed
``eval(p0 * F_i)`` at the key's own position ``p0``, times 16. Each following key of the page advances the
state by one position:

* ``c' = sat(round_shift(c*C - s*S, 24), 22)``,
* ``s' = sat(round_shift(s*C + c*S, 24), 22)``.

The key is rotated with ``(sat(round_shift(c, 4), 18), sat(round_shift(s, 4), 18))``, a Q1.17 pair like the
seed. Rounding therefore accumulates over at most 31 steps in the state's four extra bits, after which the
exact phase restarts it.

Pairings and schedule
---------------------

The bank register ``PAIRING`` selects which two elements frequency ``i`` rotates. Interleaved pairing (0)
rotates elements ``(2i, 2i+1)`` and split-half pairing (1) rotates ``(i, i+32)``. A pair ``(xa, xb)`` is
rotated by ``(c, s)`` as

* ``xa' = sat(round_shift(xa*c - xb*s, 17), 18)``,
* ``xb' = sat(round_shift(xa*s + xb*c, 17), 18)``.

An engine takes 16 cycles a key and two frequencies a cycle, in the same frequency order for both
pairings.

===========  ===========  ========================  ==========================
Cycle ``c``  Frequencies  Interleaved elements      Split-half elements
===========  ===========  ========================  ==========================
0 to 15      2c, 2c+1     4c, 4c+1 and 4c+2, 4c+3   2c, 2c+32 and 2c+1, 2c+33
===========  ===========  ========================  ==========================

Key elements are rotated after dequantization with the key's own ``(c, s)``, giving 18-bit rotated
elements with ``kf`` fractional bits.

Queries are eight heads of 64 signed 16-bit elements from the host, rotated once at the step's query
position ``P`` with ``(c, s) = eval(P * F_i)``. Before the rotation every element of head ``h`` is shifted
left by the head's query exponent ``g_h``, the largest value from 0 to 15 for which every one of the head's
64 elements ``q`` satisfies ``-2^15 <= q * 2^g_h <= 2^15 - 1`` (15 when every element is 0 or -1). The
rotation keeps one guard bit:

* ``qa' = round_shift((qa * 2^g_h) * c - (qb * 2^g_h) * s, 16)``,
* ``qb' = round_shift((qa * 2^g_h) * s + (qb * 2^g_h) * c, 16)``.

The results are not saturated, because the evaluator's largest ``|c| + |s|`` is 185,365 (at phase
``0x5FF80E68``), so ``|qa'| <= round(2^15 * 185,365 / 2^16) = 92,683`` and a rotated query element fits in 18
bits. The exponents make the rounding of the rotated queries independent of the scale that the host chose
for them, head by head, and the score scaling removes them again. One exponent per head rather than per
step keeps a head with small elements precise beside a head with a large one.

Dot product
-----------

Each head's raw score is ``a_h = sum over e of rotated_key[e] * rotated_query_h[e]``, accumulated exactly.
Sixty-four products of 18-bit operands need 42 bits in general (``64 * (-2^17)^2 = 2^40``). Symmetric
saturation keeps every operand within plus or minus 131071, so every sum the engine can form satisfies
``|a| <= 64 * 131071^2 < 2^40`` and fits in 41 bits. The accumulator is 42 bits wide. The rotated queries
(at most 92,683) keep the largest sum at ``64 * 131071 * 92,683``, about ``2^39.5``.

Score scaling
-------------

The bank registers ``SCORE_MULTIPLIER`` (signed 18-bit) and ``SCORE_SHIFT`` (0 to 63) turn ``a`` into the
score of head ``h``, ``x = sat(round_shift(a * SCORE_MULTIPLIER, SCORE_SHIFT + g_h + 1), 32)``, a signed Q16.16
value in log2 units. The product of the 42-bit and 18-bit operands is formed in full. The shift ranges from 1 to 79, and
every shift of 58 or more gives 0, because ``|a * SCORE_MULTIPLIER| < 2^57``. The terms ``g_h + 1`` undo the
query exponent and the guard bit, so the host's rule below does not depend on them. For queries scaled by ``2^qf`` and keys with ``kf`` fractional bits, the
host sets ``SCORE_MULTIPLIER / 2^SCORE_SHIFT = log2(e) / 8 * 2^(16 - kf - qf)``, where 8 is the square root
of the head size, and picks the shift that puts the multiplier between ``2^16`` and ``2^17``.

Online softmax
--------------

Each query head keeps a maximum ``m`` (signed 32-bit, Q16.16, reset ``-2^31``) and a sum ``s`` (unsigned
40-bit, Q16.24, reset 0). The power of two is read from two tables, which share one block RAM image
``rtl/engine/exp2_table.mem`` (512 words of 18 bits, ``T1`` at addresses 0 to 255 and ``T2`` at 256 to 511,
written by ``tools/gen_tables.py``).

* ``T1[i] = round(2^(-i/256) * 2^16)`` and ``T2[i] = round(2^(-i/65536) * 2^16)``.
* For a difference ``d >= 0`` (Q16.16, at most ``2^32 - 1``), ``exp2neg(d)`` returns
  ``e = round_shift(T1[f >> 8] * T2[f & 255], 16)`` (Q1.16, 32768 to 65536) and ``n = d >> 16``, where
  ``f = d & 65535``.

A score ``x`` updates the head as follows.

* If ``x > m``, ``(e, n) = exp2neg(x - m)``, then ``s = 0`` if ``n >= 56``, else
  ``s = round_shift(s * e, 16 + n)``. Then ``s = s + 2^24`` and ``m = x``.
* Otherwise ``(e, n) = exp2neg(m - x)`` and ``s = s + term``, where ``term = 0`` if ``n >= 32``, else
  ``term = round_shift(e << 8, n)``.
* ``s`` saturates at ``2^40 - 1``.

The first visible score of a step always takes the first branch, because a saturated score is never
``-2^31``. The cutoffs only limit the shifter width. The rescaled sum is already 0 for every ``n >= 41``
and the term for every ``n >= 26``, so an implementation may use those limits instead. The host
normalizes with ``p_k = 2^(x_k - m) / s``, except for a head with every key masked, whose sum is 0. A
step of at most 32,768 keys keeps ``s`` below 32,768, so the saturation is
reached only through the element interface.

Score window
------------

A step names ``window_first`` (key index within the step) and ``window_count`` (0 to 32). The scores ``x``
of those keys are returned for all eight heads, key-major and then head.

Masking
-------

A step can hide keys from the softmax by position with a causal mask, a sliding-window mask or both. The
step carries a causal flag, a sliding-window flag and the window length ``W`` (1 to 65,535, ignored when
the sliding-window flag is clear). Key ``k`` has position ``p = first_position + k`` and distance
``d = (query_position - p) mod 2^32``, read as a signed 32-bit value.

==============  ====================================
Flags set       Key ``k`` is masked when
==============  ====================================
causal          ``d < 0``
sliding window  ``d >= W``
both            ``d < 0`` or ``d >= W``
==============  ====================================

The flags are independent, so the sliding window alone hides only the old keys and leaves keys after the
query visible. With both flags and ``W = 1`` only the key at the query position is visible. The distance
wraps with the positions, as the phase does, so a key more than ``2^31 - 1`` positions from the query
takes the wrapped distance. A key ``2^31`` positions before the query reads as ``d = -2^31`` and is
masked by the causal flag.

A masked key is still dequantized, rotated and scored, and the recurrence and the page reseed count it
like any other key, so every visible key keeps its own position and angle. Its scores do not update the
softmax. The maxima and sums of a step are therefore those of the same step with its masked keys removed,
and a step whose keys are all masked leaves every head in the initial state (``m = -2^31``, ``s = 0``). A
masked key inside the score window returns ``-2^31`` for all eight heads, a value that no score takes.

Reference and error bounds
--------------------------

The double-precision reference (``model/reference.cpp``) takes the same inputs. It dequantizes as
``q * scale`` with the decoded fp16 scale, rotates with the exact cosine and sine of
``2*pi*((p * F_i) mod 2^32) / 2^32``, forms the dot product in double and scores it as
``x_ref = a_ref * SCORE_MULTIPLIER / 2^SCORE_SHIFT / 2^16`` with ``a_ref`` in the model's integer units. It
then gives ``m_ref = max x_ref`` and ``s_ref = sum of 2^(x_ref - m_ref)``. Key quantization is part of the
input, so the comparison measures the model's arithmetic alone. Masked keys are left out of ``m_ref``,
``s_ref`` and the score comparison, and a head with every key masked must match ``m = -2^31`` and
``s = 0`` exactly.

Angle errors are the difference between ``atan2(s, c)`` and the exact angle, and the magnitude error is
``|hypot(c, s) / 2^17 - 1|``, over every key and frequency of the step and the query angles. Score errors
are absolute in log2 units, the maximum error is absolute in log2 units per head, and the sum error is
relative per head.

The workloads are generated by the model itself (``model/workload.cpp``) from a seeded generator. Keys are
normal with per-channel gains and offsets, four outlier channels about 12 times larger, and a shared
direction that about 2% of keys follow strongly. Each group of 32 is quantized to 4 bits with the fp16
scale ``max|k| / 7``. Queries are normal with a component along the same direction, scaled by the power of
two that brings the largest element near 32767. As a host would, the workload sets ``kf`` to the largest
value for which ``7 * sqrt(2) * max scale * 2^kf <= 131071``, leaving room for rotation, and derives
``SCORE_MULTIPLIER`` and ``SCORE_SHIFT`` as above (multiplier 94548, shift 25 to 27). Scores then span 70 to
87 log2 units. The query position is the last key's position.

Three frequency schedules are measured, ``F_i = round(2^32 * base^(-2i/64) / (2*pi))`` with base 10,000 and
500,000, and the base 10,000 schedule divided by 8 (linear position scaling), each with both pairings. The
full run covers a 32,768-key context at first positions 0, 2,147,467,264 and 4,294,950,912 (the last wraps
past ``2^32``) with eight seeds each, 144 steps in all. It adds 48 masked steps, one for each schedule,
pairing and seed at first position 4,294,950,912 with the query at key 24,575 and both flags set with
``W = 16,384``, so that the visible keys 8,192 to 24,575 straddle the wrap.

It also adds 72 steps that a few keys dominate, four seeds of each schedule and pairing, unmasked, causal
with the query at key 24,575, and with both flags as above. Their keys are drawn as the long top-level runs
draw them (uniform 4-bit elements, fp16 scales of random sign with exponent fields 7 to 13), on the long
runs' bank (``kf`` 10 for interleaved and 12 for split-half pairing, queries of about ``2^10`` down to
``2^7``, with the amplitude of head ``h`` at ``1 / (h + 1)``, all below what the host rule above gives). The
queries share one direction, and two sink keys at the first visible
position and two recent keys up to the query point along it, 1 to 6 log2 units above the best of the other
keys, so the reference sum of a head is about 2 to 3 and its error no longer averages over thousands of
keys. Last, the run measures the step of the top-level run ``long_mask_causal`` (seed 1) that exceeded the
sum bound under the arithmetic of release 1.3 (``tests/cases/numerics/long_mask_causal_seed1.txt.gz``, 24,576
visible keys, reference sum 2.92 on its worst head).

The bounds in the table were measured on steps with thousands of visible keys. A step with few visible
keys can exceed the maximum and sum bounds while every score stays within its own bound, because the
errors of a few terms no longer average out. For a step with fewer than 1,024 visible keys the maximum is
held only to the score bound
(``3.0e-2``), and the relative sum error to ``2^(2 * 3.0e-2) - 1 = 4.25e-2``, since each term
``2^(x - m)`` carries at most twice the score error.

The table gives the worst of every step of ``make refmodel-full`` at c0b1167 (the release 1.4 run), with
the figures of the arithmetic of release 1.3 (b5c2d50) on the same workloads beside it.

===================================  ==============  ==============  ==============  ======
Quantity                             Measured worst  Release 1.3     Bound           Margin
===================================  ==============  ==============  ==============  ======
Angle error, 32 frequencies          1.954e-5 rad    3.557e-4 rad    6.0e-4 rad      30.7
Magnitude error of ``(c, s)``        1.978e-5        3.947e-4        6.0e-4          30.3
Score ``x`` per key                  5.933e-3 log2   1.488e-2 log2   3.0e-2 log2     5.06
Maximum ``m`` per head               2.651e-3 log2   9.67e-3 log2    2.0e-2 log2     7.54
Sum ``s`` per head, relative         1.533e-3        2.589e-3        5.0e-3          3.26
Dominated steps, score               3.469e-3 log2   2.295e-2 log2   3.0e-2 log2     8.65
Dominated steps, maximum             9.513e-4 log2   2.295e-2 log2   2.0e-2 log2     21.0
Dominated steps, sum                 2.815e-4        1.309e-2        5.0e-3          17.8
Failing step, score                  6.498e-3 log2   1.543e-2 log2   3.0e-2 log2     4.62
Failing step, maximum                2.210e-3 log2   1.231e-2 log2   2.0e-2 log2     9.05
Failing step, sum                    1.156e-3        5.765e-3        5.0e-3          4.33
Seed evaluator alone, angle          1.044e-5 rad    1.044e-5 rad    (in the above)
Rotation constants alone, angle      8.14e-8 rad     1.044e-5 rad    (in the above)
===================================  ==============  ==============  ==============  ======

The masked steps stay below the worst of the unmasked ones (score 5.21e-3, maximum 1.17e-3 and sum
6.74e-4). Every step of the full run is within every bound, and no measured step has a saturated key
element. Under the arithmetic of release 1.3 every one of the 18 runs of dominated steps leaves a bound,
because their heads with small queries lose most of their precision in the rotated query.

The angle error is now set by the seed and by the rounding of the state to Q1.17, not by the recurrence.
Its analytical ceiling is the swept seed error, plus 31 times the constant error and the state's per-step
rounding, plus the final rounding
(``1.05e-5 + 31 * (8.2e-8 + 0.5 * sqrt(2) / 2^21) + 0.5 * sqrt(2) / 2^17 = 2.9e-5`` rad), which holds for any
schedule. The magnitude error has the same ceiling. Under the arithmetic of release 1.3 the constant came
from the seed evaluator, about one least significant bit off in angle, and that error grew over 31 steps
to 3.6e-4 rad. Score errors scale with the score, because an angle error or a rounding acts as a relative
error of a rotated element, so the score bounds hold for scores of up to about 90 log2 units.

Error by source
~~~~~~~~~~~~~~~

``make numerics-decompose`` runs ``attn_model decompose``, which computes a step again in extended
precision with each source of error made exact in turn and compares every result with the reference. With
no source exact it reproduces the model bit for bit, and it stops with an error if it does not. The
columns give the error of the step when only that source rounds (every other one exact) and when that
source alone is exact. The sources are the seed evaluator (seeds at page starts), the rotation constants,
the recurrence (the state's rounding and its rounding to Q1.17), key dequantization and rotation, query
rotation, score scaling, the exp2 tables and the sum's rounding and cutoffs.

The step that exceeded the sum bound, under the arithmetic of release 1.3 (the same decomposition applied to
the model of commit b5c2d50), shows that the rounding of the rotated queries carried most of its error. Its
queries use 11 of their 16 bits, and the rotated query was rounded to an integer.

=================================  ========  ========  ========  ========  ========
Source alone, release 1.3          Angle     Score     Maximum   Sum       Sum when
                                                                           exact
=================================  ========  ========  ========  ========  ========
seed evaluator                     9.87e-6   1.05e-4   3.46e-5   1.53e-5   5.80e-3
rotation constants                 2.20e-4   4.00e-3   1.73e-3   5.26e-4   5.17e-3
recurrence rounding                1.29e-4   8.02e-4   7.10e-4   7.07e-5   5.78e-3
key dequantization and rotation    0         6.50e-3   2.23e-3   1.13e-3   4.40e-3
query rotation                     6.54e-6   1.31e-2   9.56e-3   3.98e-3   1.80e-3
score scaling                      0         7.63e-6   6.96e-6   2.54e-6   5.77e-3
exp2 tables                        0         0         0         3.26e-6   5.76e-3
sum rounding                       0         0         0         4.54e-6   5.77e-3
all (the model)                    3.48e-4   1.54e-2   1.23e-2   5.77e-3
=================================  ========  ========  ========  ========  ========

On the model's own workloads, whose queries and ``kf`` follow the host rule, the rotation constants
(alone 2.20e-4 rad and 9.71e-3 in score on seed 1 of the base 10,000 schedule, interleaved) and the
recurrence rounding (1.47e-4 rad) were the largest terms, and the query rotation gave 1.55e-3 in score.
Release 1.4 therefore removes three sources, each for its own reason:

* the rotation constants are computed to 24 fraction bits by the CORDIC, because their error was multiplied
  by up to 31 steps;
* the recurrence keeps four more fraction bits than the angle it gives, because its own rounding also
  accumulated (at low frequencies the constant ``C_i = 131071`` shrank the state by one least significant bit
  a step);
* the queries are normalized by each head's exponent and rotated with a guard bit, because their rounding
  depended on the scale that the host chose and dominated the failing step.

A wider seed was not needed, because the seed's error does not accumulate. After the change the same step
decomposes as follows, and key dequantization and rotation is the largest term left. It depends on ``kf``,
which the host chooses, and on the 18-bit rotated key, which the dot-product multipliers take.

=================================  ========  ========  ========  ========  ========
Source alone, release 1.4          Angle     Score     Maximum   Sum       Sum when
                                                                           exact
=================================  ========  ========  ========  ========  ========
seed evaluator                     9.87e-6   1.05e-4   3.46e-5   1.53e-5   1.08e-3
rotation constants                 1.43e-6   1.94e-5   1.48e-5   6.62e-6   1.16e-3
recurrence rounding                9.70e-6   7.55e-5   4.37e-5   2.38e-5   1.13e-3
key dequantization and rotation    0         6.50e-3   2.23e-3   1.13e-3   4.72e-5
query rotation                     6.54e-6   2.18e-4   5.77e-5   3.32e-5   1.16e-3
score scaling                      0         7.63e-6   6.96e-6   2.54e-6   1.16e-3
exp2 tables                        0         0         0         3.26e-6   1.16e-3
sum rounding                       0         0         0         4.54e-6   1.16e-3
all (the model)                    1.56e-5   6.50e-3   2.21e-3   1.16e-3
=================================  ========  ========  ========  ========  ========

The full-scale case (design review finding R10) is a 64-key step with every key element 7 or -8, scales
of largest finite magnitude, infinity of both signs, NaN, the smallest subnormal of both signs and zero,
every query element 32767 or -32768, ``kf = 24`` and the query position equal to a key position. Every
element with a normal or infinite scale saturates in dequantization, and 1,632 to 1,644 of the 4,096
rotated key elements sit at full scale. The largest raw score is ``2^38.95`` against the 42-bit
accumulator, and every raw score equals a 128-bit recomputation. With a multiplier of 131071 or -131072,
480 of the 512 scores saturate at plus or minus ``2^31 - 1`` exactly as defined, and every sum stays in
range, for both pairings and both signs of the multiplier. The element tests add the extreme ``64 * (-2^17)^2 = 2^40``.

===============================  =======================================================  =========
Command                          Measures                                                 Run time
===============================  =======================================================  =========
``make refmodel-full``           the table above, the full-scale case, the seed and       4 min
                                 constant sweeps
``make refmodel-test``           one seed of each schedule and pairing at 32,768 keys,    1 min
                                 the failing step of release 1.3
``make numerics-decompose``      the error by source of the failing step, of seed 1 of    72 s
                                 base 10,000 and of one dominated step
``attn_model seed-sweep 61``     seed evaluator and rotation constants over every 61st    40 s
                                 phase (70 million)
===============================  =======================================================  =========

``make refmodel-test`` fails when any bound is exceeded or any key element saturates in these workloads.

Model interface
---------------

The library has a plain C interface (``model/attn_model_api.h``) for SystemVerilog testbenches through
DPI-C. ``model/attn_model_dpi.svh`` holds the matching imports, to be included inside a module or package.
Arrays have fixed sizes, and 32-bit phases and positions are passed as ``int`` bit patterns. Calls that
return a status give 0, or -1 for an argument out of range. Calls that return a value give ``-2^31`` for
an argument out of range, because no saturated value is ever ``-2^31``.

===================================  ================================================================
Function                             Result
===================================  ================================================================
``attn_model_step``                  a whole step: 8 maxima, 8 sums (40 bits in 64) and the window
``attn_model_step_masked``           a whole masked step, with the flags and ``W`` after the outputs
``attn_model_key_masked``            1 when key ``k`` (0 to 32,767) of a step is masked, 0 when visible
``attn_model_stream_begin``          opens a step in one of four contexts (rotates the queries)
``attn_model_stream_mask``           sets the mask of an open step before its first key
``attn_model_stream_key``            scores the next key record of the open step for all heads
``attn_model_stream_end``            closes the step and returns its maxima and sums
``attn_model_evaluate_phase``        the seed evaluator
``attn_model_rotation_constants``    ``(C_i, S_i)`` for all 32 frequencies, Q1.24
``attn_model_key_angle``             ``(c, s)`` of one frequency at key ``k`` of a step, Q1.17
``attn_model_advance``               one recurrence step of a Q1.21 state with Q1.24 constants
``attn_model_state_angle``           the Q1.17 angle of a Q1.21 state
``attn_model_dequantize``            one element
``attn_model_dequantize_key``        the 64 elements of one record
``attn_model_rotate_pair``           one pair rotation
``attn_model_rotate_key``            the rotated key ``k`` of a step
``attn_model_rotate_queries``        the 8 x 64 rotated queries of a step, in element order
``attn_model_query_exponents``       the query exponents ``g_h`` of the eight heads
``attn_model_dot_product``           one rotated key against 8 rotated queries
``attn_model_scale_score``           the score scaling, with the whole shift (``SCORE_SHIFT + g_h + 1``)
``attn_model_exp2neg``               ``(e, n)`` for a difference
``attn_model_softmax_update``        one update of ``(m, s)``
===================================  ================================================================

The mask flags must be 0 or 1, and ``W`` must lie between 1 and 65,535 when the sliding-window flag is
set. ``attn_model_stream_begin`` clears the mask, and ``attn_model_stream_mask`` returns -1 once a key of
the step has been scored. For a masked key ``attn_model_stream_key`` returns ``-2^31`` in all eight scores
and leaves the softmax as it was, and the key still counts toward the position of the next one.

The driver ``build/refmodel/attn_model`` compares model and reference (``compare``, with ``--causal``,
``--sliding-window W`` and ``--query-offset K`` for a masked step and ``--dominated`` for the workloads that a
few keys dominate, and ``compare-file`` for the inputs of a step vector), splits a step's error by source
(``decompose``), runs the full-scale case (``full-scale``) and the sweeps (``seed-sweep``), checks the table
files (``tables``), and writes, rewrites with the model's results and replays step vectors (``vectors``,
``rewrite``, ``replay``).

Step vectors
~~~~~~~~~~~~

``tests/cases/model/`` holds a few steps with their expected results for testbenches to reuse, written by
``make refmodel-vectors``. They cover both pairings, a step across two pages, a step whose positions wrap
past ``2^32``, a single key, unusual scales (infinity, subnormal, negative, zero) and two full-scale steps.
Seven more steps are masked, and every one of their windows except that of the fully masked step holds
both masked and visible keys.

================================  ============================================================
File                              Mask
================================  ============================================================
``step_mask_causal.txt``          causal, query at key 20 of 40
``step_mask_window.txt``          sliding window alone, ``W = 20``, query at key 40 of 70
``step_mask_causal_window.txt``   both, ``W = 30``, query at key 50 of 96
``step_mask_all.txt``             both, ``W = 65,535``, query one position before key 0
``step_mask_first_key.txt``       sliding window alone, ``W = 32``, only key 0 masked
``step_mask_one_key.txt``         both, ``W = 1``, only key 23 visible
``step_mask_wrap.txt``            both, ``W = 40``, keys from ``0xffffffe0``, query at ``0x10``
================================  ============================================================

Each file is a sequence of lines, a keyword followed by its values, after one comment line.

=====================  ================================================================
Keyword                Values
=====================  ================================================================
``pairing``            0 or 1
``key_fraction``       decimal
``score_multiplier``   signed decimal
``score_shift``        decimal
``phase_increments``   32 words of 8 hexadecimal digits, frequency 0 first
``query_position``     8 hexadecimal digits
``first_position``     8 hexadecimal digits
``key_count``          decimal
``window``             first key and count, decimal
``mask``               causal flag, sliding-window flag and ``W``, decimal (no line, no mask)
``query``              head, then its 64 elements in signed decimal (8 lines)
``key``                key index, then the 36 record bytes as 72 hexadecimal digits, byte 0 first
``maximum``            8 signed decimal values, head 0 first
``sum``                8 values of 10 hexadecimal digits
``score``              key index, then 8 signed decimal scores (one line per window key)
``end``                none
=====================  ================================================================

Tests
-----

``make refmodel-test`` runs the element golden values, the table cross-checks, the replay of every step
vector, the interface checks (the streaming calls against the whole-step call), the bound checks, a
Verilator DPI smoke test of the imports and a load of both table files with ``$readmemh`` in Icarus and
Verilator. It replays the failing step of release 1.3 with its results and holds it to the bounds. The
golden values were computed by an independent implementation of the arithmetic above, and those of the
rotation constants, the recurrence and the query rotation by ``tools/golden_angles.py``, a second
implementation written apart from the model. The mask rule has its own element cases, worked by hand from the distance
(``d = -1``, 0, ``W - 1`` and ``W``, ``W = 1`` and 65,535, keys across the wrap and distances near
``2^31``). Masked steps are checked against the unmasked step with the softmax folded over its visible
keys alone, the streaming calls with a mask against ``attn_model_step_masked``, and the reference
comparison runs on four masked steps of 4,096 keys, one of them fully masked.

``make refmodel-fault-check`` builds the model twice with a planted fault and passes only when the tests
fail for each build. ``ATTN_MODEL_FAULT`` truncates instead of rounding in the recurrence, and
``ATTN_MODEL_MASK_FAULT`` lets the causal flag mask the key at the query position.
