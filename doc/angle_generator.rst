Angle generator
===============

Each score engine contains one angle generator (``angle_generator``). It delivers the cosine and sine
of all 32 frequencies for every key of the running step, rotates the next step's queries at their
query position, and keeps its own copy of the per-model bank registers that it needs. Inside a 32-key
page the angles come from per-frequency recurrences. At the first key of every page the recurrence
state is replaced by a seed, so rounding accumulates over at most 31 steps. Seeds and the values at the
query position come from one seed evaluator, which turns an exact phase into a (cos, sin) pair through a
quarter-wave table. The rotation constants, by which the recurrence turns from one key to the next,
depend only on the bank's phase increments. An iterative CORDIC computes each one after its increment is
written and keeps it in a constant table by bank, from which every step of the bank reads. The
arithmetic is the bit-exact model's and is given in :doc:`numerics`.

The generator has five parts: the register block, the seed evaluator and the rotation CORDIC with their
three tables, the recurrence and the query rotator. All of them run on ``core_clk``.

Ports
-----

Every port is synchronous to ``clk``. Angle and query values are two's complement.

==================================  ====  =====  ============================================================
Port                                Dir   Width  Function
==================================  ====  =====  ============================================================
``clk``                             in    1      ``core_clk``
``rst_n``                           in    1      core reset, asynchronous assert, synchronous release
``reg_valid``                       in    1      register request, one cycle
``reg_write``                       in    1      write when high, read when low
``reg_address``                     in    16     byte address
``reg_write_data``                  in    32     write data
``reg_hit``                         out   1      address decoded here, one cycle after the request
``reg_read_data``                   out   32     read data with ``reg_hit``, zero otherwise
``prepare_valid``                   in    1      next step offered
``prepare_ready``                   out   1      next-step bank free and the model bank's constants stored,
                                                 the offer is taken when both are high
``prepare_bank``                    in    1      model bank of the step
``prepare_query_position``          in    32     query position P
``prepare_first_position``          in    32     position of key 0
``prepare_key_count``               in    17     keys in the step, 1 to 32768
``prepare_query_set``               in    1      rotated-query set that receives the step's queries
``prepare_query_exponent``          in    8x4    query exponent g_h of head h in bits 4h+3:4h, 0 to 15
``prepare_done``                    out   1      one-cycle pulse, the step may be started from this cycle
``rotation_busy``                   out   1      a query rotation is issuing or waiting to issue
``raw_query_read``                  out   1      raw query read in this cycle
``raw_query_address_a``, ``_b``     out   10     raw query element, ``512*set + 64*head + element``
``raw_query_data_a``, ``_b``        in    16     raw query element, one cycle after its address
``rotated_query_write_valid``       out   1      one rotated pair
``rotated_query_write_set``         out   1      copy of ``prepare_query_set``
``rotated_query_write_head``        out   3      head of the pair
``rotated_query_write_frequency``   out   5      frequency i of the pair
``rotated_query_write_a``, ``_b``   out   18     rotated elements of the pair (a, b)
``start``                           in    1      one-cycle pulse, the prepared step becomes the running step
``key_strobe``                      in    1      one-cycle pulse per key, at most one every 16 cycles
``angle_valid``                     out   1      high for 16 cycles per key
``angle_cos_0``, ``angle_sin_0``    out   18     frequency 2c in cycle c of the 16
``angle_cos_1``, ``angle_sin_1``    out   18     frequency 2c+1 in cycle c of the 16
==================================  ====  =====  ============================================================

The parameter ``ENGINE_INDEX`` (0 or 1) selects which generator answers register reads.

Registers
---------

Both generators decode and store both banks of the registers below, because each one evaluates seeds
from its own copy. Register writes go to both copies. The engine answers reads of ``PAIRING_b``, so the
generator never asserts ``reg_hit`` for it. Only the generator with ``ENGINE_INDEX`` 0 asserts
``reg_hit`` and returns data for ``PHASE_INCREMENT_b_i``, for reads and writes alike.

======================  ===================  ==================================
Address                 Name                 Content used here
======================  ===================  ==================================
0x1000 + 0x200 b        PAIRING_b            [0] 0 interleaved, 1 split-half
0x1100 + 0x200 b + 4 i  PHASE_INCREMENT_b_i  u32, frequency i of bank b
======================  ===================  ==================================

Reset clears ``PAIRING_b`` and every control state, so no step is prepared or running, and leaves no
rotation constant pending (see Rotation CORDIC). The phase increments are held in a 64 x 32 block RAM
(one DP16KD), which has no reset value, so the host must write all 32 increments of a bank before the
first step that names it. The host port keeps that rule: it rejects a step whose bank has not had all
its registers, the 32 increments among them, written since the last core reset (:doc:`interface`), so such a step never reaches the
generator. A register read of an increment uses the RAM's read port for
one cycle, and the seed evaluator and the CORDIC hold their reads in that cycle. Writes use the separate
write port and never hold the evaluator. Each write marks the constant of its increment for computation.
The host cannot write a bank that a queued or running step uses, so an evaluation never reads a value
that is being changed and the constants of a step never change under it.

Operation
---------

A step is handed over in two parts. ``prepare`` gives the step's bank, positions and key count while
the previous step may still be running. The generator then evaluates the values ``eval(P * F_i)`` at the
query position, evaluates the seeds of its first page, rotates the eight raw queries and writes them into
the named rotated-query set. ``prepare_done`` is asserted once for the step when the seeds are written
and the rotation has so few pairs left that a key of the step can no longer overtake it (see Prepare
time). ``prepare_ready`` stays low from the handshake until the step is started, and it is high again in
the cycle of ``start``, so the following step can be offered in that cycle.

``prepare_ready`` is also low while the bank named by ``prepare_bank`` has a rotation constant that is
pending or being computed, from the cycle after the increment's write, so a step never starts with the
constant of an older increment. An offer must therefore come no earlier than the cycle after the bank's
last increment write, which the host port ensures because it executes requests in order and refuses a
write to a bank that a held step names. The offer then waits at most the bank wait below after the later
of the offer and the bank's last increment write, plus the held reads counted in Rotation CORDIC. The
prepare figures count from the handshake.

``start`` makes the prepared step the running one. From then on every ``key_strobe`` stands for the next
key of the step, in order from key 0, and exactly ``ANGLE_LATENCY`` cycles after the strobe
``angle_valid`` is high for 16 consecutive cycles. In cycle c of the 16 the outputs carry frequencies 2c
and 2c+1 of that key. Seeds for later pages are produced by the generator itself.

=====================  =====  ==========================================================
Timing                 Value  Reference point
=====================  =====  ==========================================================
``ANGLE_LATENCY``      3      from the ``key_strobe`` cycle to the first ``angle_valid`` cycle
bank wait              862    most cycles an offer waits for its bank, held reads aside
prepare                238    from the prepare handshake to the ``prepare_done`` cycle
first rotated pair     10     from the prepare handshake
last rotated pair      265    from the prepare handshake
``ROTATION_TAIL``      27     most cycles from ``prepare_done`` to the last rotated pair
rotation, per step     256    rotator cycles, one pair a cycle
=====================  =====  ==========================================================

The prepare and rotated-pair figures hold when the evaluator and the rotator are free in the handshake
cycle. A register read of a phase increment in that cycle, or a page fill half way through a frequency
pair, holds the first evaluation and delays them by one cycle. A handshake less than 18 cycles after
the previous ``prepare_done`` finds the rotator still issuing the previous step's last pairs. The new step's
rotation then follows the previous one without a gap, and its ``prepare_done`` comes exactly 256 cycles
after the previous one.

``ANGLE_LATENCY`` and ``ROTATION_TAIL`` are defined in ``rtl/angle/angle_pkg.sv``. The engine must keep
these rules:

* ``start`` is given no earlier than the ``prepare_done`` cycle of its step and after the last
  ``key_strobe`` of the previous step.
* After ``prepare_done`` the remaining rotated pairs of the step are written one a cycle in frequency
  order, the last one at most ``ROTATION_TAIL`` cycles later. Word ``c`` of the set (frequencies ``2c`` and
  ``2c + 1`` of every head) is therefore complete ``16 * (15 - c)`` cycles before the last pair at the
  latest, and a reader of the new set must not read it earlier.
* The raw query half named by ``prepare_query_set`` must not change until ``rotation_busy`` has fallen
  after the step's ``prepare_done``.
* The first ``key_strobe`` of a step may come in the same cycle as ``start`` or any cycle after it. A
  strobe in the ``start`` cycle is key 0 of the new step.
* Successive strobes are at least 16 cycles apart, also across a step boundary, and a step gets at
  most ``prepare_key_count`` strobes.
* The rotated-query set named by ``prepare_query_set`` is no longer read from the tenth cycle after the
  handshake, because the first rotated pair is written in that cycle.

A step may end with fewer strobes than its key count, or with none (a rejected step is started only to
free the next-step bank). A page-seed fill that such a step leaves pending is restarted by the next
``start`` in the same region.

Seed evaluator
--------------

The evaluator forms ``phi = p * F_i mod 2^32`` from three 18 x 18 products of 16-bit halves (the product
of the two upper halves does not reach the low 32 bits), reads ``QS[j]`` and ``QS[1023 - j]`` from the
quarter-wave table on the two ports of one block RAM (``sram_rom`` with ``rtl/angle/sine_table.mem``),
applies the first-order correction with three more multipliers and maps the quadrant. It accepts one
phase every cycle and returns one (cos, sin) pair 6 cycles later. The correction multipliers take the
table words straight from the block RAM outputs. Seeds of an even and the following odd frequency are
paired and written as one 72-bit word one cycle after the odd result. Values at P go to the query rotator
one at a time, as each leaves the evaluator.

The jobs below share the read port of the phase increments, one increment a cycle. The work for a step
is started by the prepare handshake and the work for a page by the page before it.

=======================================  =====  ================================================
Job                                      Reads  Issued
=======================================  =====  ================================================
values at P, ``eval(P * F_i)``           32     first, from the handshake cycle
first-page seeds                         32     after the values at P
seeds of page n (n >= 1) of a step       32     at ``start`` for page 1, at the first key of
                                                page n-1 for page n
=======================================  =====  ================================================

The read port is therefore busy for 64 cycles per step and 32 cycles per page after the first. The
prepare job has priority, and jobs switch only between frequency pairs. The CORDIC reads an increment
only in a cycle that no job and no register read uses, so it never delays them.

A page's seeds are requested at least 32 keys, or 512 cycles, before its first key. Prepare jobs are at
least 238 cycles apart, so within any 512 cycles the read port serves at most one page job and three
prepare jobs (224 cycles), plus one lost cycle per register read of a phase increment. The seeds are
therefore written long before they are needed. A tail page of one key (16 cycles) never waits either,
because its seeds were evaluated during the full page before it. The first page of every step is
evaluated during prepare.

Rotation CORDIC
---------------

The CORDIC computes one constant ``(C_i, S_i)`` at a time from the increment ``F_i``, one iteration a
cycle. ``F[31:30]`` selects the quadrant and ``F[29:0]`` is the angle z within it, in units of 2^-32
turn. The vector (x, y) starts at (G, 0) with G = 652,032,874, the reciprocal of the 26 iterations' gain
in Q2.30. Iteration i turns it by atan(2^-i) forward when z is at or above zero and backward otherwise,
using x and y shifted right by i and truncated, and moves z the other way by the iteration's angle.

=========  ================================================================================
Cycle      Work
=========  ================================================================================
load       iteration 0, always forward because z starts at or above zero, so x = y = G and
           z less 2^29 inverts bit 29
1 to 25    iteration i, one adder each for x and y (32 bits, shifted by a barrel shifter)
           and for z (30 bits, its step from a 25-entry table)
26         ``round_shift(x, 6)`` and ``round_shift(y, 6)`` saturated to 25 bits, the quadrant
           map, result register
27         constant table write
=========  ================================================================================

z keeps 30 bits, because it stays between -2^29 and 2^29 after iteration 0. x and y keep 32 bits, because the vector ends at a length of 2^30 and the
truncated shifts can carry it a few units beyond. At a quadrant boundary the rounded cosine or sine
reaches 2^24 and is saturated to 2^24 - 1 (F = 0 gives (16,777,215, 0)). The next constant can be loaded
in cycle 26, so the CORDIC takes 26 cycles a constant.

Each of the 64 (bank, frequency) entries has a pending bit, which a write of ``PHASE_INCREMENT_b_i``
sets. Pending constants are taken from the bank of the last offered step first, each bank in frequency
order. The choice is made in two register stages, so that it stays off the paths into the RAM's read
address and the CORDIC's load. The first registers, for each quarter of 16 entries, whether one is
pending and the lowest pending frequency. The second takes the preferred bank if it has a pending
quarter, and the lower quarter of the bank first, and registers the entry to read. The CORDIC reads the
increment from the RAM's read port, which clears the bit, in its last iteration or while it is idle, so
the increment arrives as the CORDIC frees. It skips a cycle in which the evaluator issues, a register
read takes the port or an increment is written, the last so that no address is read while it is
written. A write with nothing pending is read three cycles after it and loaded in the fourth. A write to
the increment whose constant is being computed sets its bit again, and the constant is computed once
more from the new value, so the table always ends with the constant of the last value written.

The choice lags the pending bits by two cycles. This is safe because reads are at least 26 cycles
apart. The entry chosen for a read is therefore always still pending, because only a read clears a bit,
and a bit that a read cleared has left the choice long before the next read. An assertion in the RTL
checks the first at every read. A later write is only seen two cycles late, which delays its read and never
loses it, because its bit stays set until it is read.

A bank waits while one of its quarters shows a pending bit, one of its constants is between its read and
its table write, or one of its increments was written in the cycle before. The last term covers the
cycle in which the quarter bits do not yet show a new write. ``prepare_ready`` is low for a step of a
waiting bank. The longest wait of an offer is 2 + 26 + 31 x 26 + 27 + 1 = 862 cycles after the later of
the offer and the bank's last increment write. The preference reaches a read two cycles after the
offer, the constant of the other bank read in the cycle before takes 26 cycles, the bank's 32 constants
follow 26 cycles apart, and the last is written 27 cycles after its load, one cycle before
``prepare_ready`` rises. Each cycle in which the CORDIC needs the read port but skips it adds one cycle.
While an offer waits, the evaluator can take the port for the previous step's prepare job (64 cycles)
and for page jobs of 32 cycles, which start at a page turn or at ``start``, at most four in the wait. A
register access to an increment takes one cycle, and the link carries at most one request every 27
cycles (41 in the wait). An offer in the score engine therefore waits at most 862 + 64 + 128 + 41 =
1,095 cycles. The engine offers a step two cycles after it takes it (``step_valid``), so a step handed
to an engine that holds no step waiting to start reaches its prepare handshake at most 1,097 cycles
after ``step_valid``, the figure that :doc:`interface` gives.

Reset clears every pending bit, so nothing is computed until an increment is written, and the constant
table keeps no defined value. A bank whose 32 increments have all been written since the reset has
every constant of its last written values once it stops waiting. A step on any other bank is rejected
by the host port.

The unit bench (``make unit-angle``) measures the bank wait of every offer against 862 cycles plus the
skipped reads. Its longest case offers a step in the first cycle after its bank's 32 increments were
written one a cycle, while a constant of the other bank is read in that cycle, and waits 861 cycles
(at 01a2a88). It also checks that every increment write is followed by the table write
of the constant of the entry's last written value before the bank stops waiting, and that nothing is
computed after a reset until a write.

Prepare time
------------

The first value at P is issued in the handshake cycle, straight from the ``prepare_`` inputs, and
leaves the evaluator 6 cycles later. The query rotator issues the first rotation in that cycle, taking
the value as it is written, and writes the pair 4 cycles after that. From then on the rotator issues one
rotation every cycle, because the evaluator delivers a value every cycle and each value serves eight
rotations, so the last pair is written 6 + 4 + 255 = 265 cycles after the handshake. The first-page seeds
are all written 70 cycles after the handshake.

Writing the rotated queries takes 256 cycles on the single write port, and the first pair needs a value at
P, so the writes cannot end sooner. A key of the new step reads one word of the set a cycle, and each word
takes 16 pairs, so the key can begin while the last words are still written. The rotator therefore
signals the generator when it issues pair 231 with every value at P stored, and the generator asserts
``prepare_done`` in the next cycle, 6 + 231 + 1 = 238 cycles after the handshake. The remaining 24 pairs
are issued one a cycle and the last is written 27 cycles after ``prepare_done`` (``ROTATION_TAIL``). In
the score engine the first key of the step reads word 15 at ``prepare_done + 35`` at the earliest.

The next step's prepare can start in the cycle of the current step's ``start``, which the engine gives
13 cycles after the step's first key, and the engine can issue the next step's first key 2 cycles after
``prepare_done``. A step of 16 keys (256 cycles) therefore hides the next prepare with 3 cycles to spare
(13 + 238 + 2 = 253).

Seed tables
-----------

Three tables hold the results of the evaluator and the CORDIC for the recurrence and the rotator.

=================  ==========  ===========  ==========================================================
Table              Size        Memory       Content
=================  ==========  ===========  ==========================================================
seed table         48 x 72     two DP16KD   three regions of 16 pair words: current page, next page,
                                            next step
constant table     64 x 50     distributed  rotation constants of both banks, Q1.24, in two memories
                                            of 32 x 50 for even and odd frequencies
value table        32 x 36     distributed  values at P of the step being prepared, one per frequency
=================  ==========  ===========  ==========================================================

The three seed regions change roles by pointer, so no data is copied:

* at ``start`` the next-step region becomes the current page and the old current region becomes the
  next-step region,
* at the first key of page n (n >= 1) the next-page region becomes current, and the old current region
  becomes the next-page region and is filled for page n+1 if the step has one.

A region is written only when no key can still read it. The last key of a step may read its seed
region for 16 cycles after its strobe. The prepare job that follows writes the values at P first, so its
first seed is written at least 40 cycles after ``start``. The constants of a bank are written only while
no step names the bank, because a step waits for its bank and the host cannot write a bank in use.

Recurrence
----------

The recurrence state is a 16 x 88 distributed RAM, one word per frequency pair, with the cosine and
sine of each frequency in Q1.21 (22 bits). For every key the generator reads pair c in cycle c + 1 after
the strobe and takes the stored state, or at the first key of a page the seed times 16. The output is
``round_shift(state, 4)`` saturated to 18 bits, which is the seed itself at a page's first key. The state
is advanced by one position with the pair's rotation constants, read from the constant table at the
step's bank, and written back six cycles after the read. A frequency is read again at least 16 cycles later, so the loop needs no bypass.

Each of the eight products of a pair (c C, s S, s C and c S of two frequencies) is split at bit 4 of the
state and bit 7 of the constant.

============================  ======  ========================================
Part                          Weight  Computed by
============================  ======  ========================================
state[21:4] x constant[24:7]  2^11    MULT18X18D
state[21:4] x constant[6:0]   2^4     MULT18X18D
state[3:0] x constant         1       four shifted copies of the constant
============================  ======  ========================================

The recurrence therefore takes 16 multipliers. The low state bits are multiplied by shifted adds in
fabric, because synthesis maps every product of two operands of 2 bits or more onto a MULT18X18D. The
products are registered three cycles after the read. The two terms of each part are combined in the
next cycle, the parts are summed in the cycle after that, and the sum is rounded and saturated to 22
bits in the write-back cycle.

Query rotation
--------------

The rotator works frequency by frequency and, for each frequency, through the eight heads, so each value
at P serves eight consecutive rotations. It reads elements (2i, 2i+1) for interleaved pairing or (i, i+32)
for split-half from the step's raw query half, as given by ``PAIRING`` of the step's bank. Both elements
are shifted left by the query exponent ``g_h`` of the pair's head. The rotator takes the eight exponents
with the prepare handshake and selects the head's exponent when it issues the read. The pair is rotated
with four multipliers and written 4 cycles after the read. The shift lies between the raw query read and
the element register, so it adds no cycle. A rotation may be issued in the cycle in which its value at P
is written into the value table. The value is then taken from the evaluator output instead of the table,
because the table is never read and written at one address in the same cycle.

The engine chooses each ``g_h`` so that every shifted element of head ``h`` lies between -32768 and 32767
(:doc:`score_engine`). The two sums of products are rounded by 16 bits and are not saturated. With
shifted elements of at most 32768 and values at P of at most 131071 in magnitude, a sum is at most
2^16 * 131071 in magnitude and rounds to at most 131071, so it always fits the 18-bit output. Because the
values at P lie close to the unit circle (``|c| + |s|`` is at most 185,365 over all 2^32 phases), the
largest output is 92,683. The rounding ``round_shift(v, 16)`` is computed as ``(v[34:15] + 1) >> 1``.

A step whose handshake comes while the previous step's rotation is still issuing waits as the pending
step with its pairing, set and exponents, and its first rotation is issued in the cycle after the previous
step's last one, so successive rotations leave no idle cycle on the write port. Its values at P go into
the same table. This is safe because the handshake comes no earlier than the previous ``prepare_done``,
when the previous rotation has only frequencies 29 to 31 left and issues them within 24 cycles, while the
new values arrive from frequency 0 from the sixth cycle after the handshake and reach frequency 29 in the
35th. The rotated-query set and the head's exponent travel with each pair through the pipeline.
``rotation_busy`` is high while a rotation is issuing or pending.

Arithmetic notes
----------------

A rounding ``round_shift(v, k)`` is computed as ``(floor(v / 2^(k-1)) + 1) >> 1``, which equals
``(v + 2^(k-1)) >> k`` for every ``v``, so a wide sum needs no rounding constant. The evaluator uses this
form for its shifts by 17 and 27, the recurrence for its shifts by 24 and 4 and the CORDIC for its shift
by 6. The recurrence keeps only ``floor(v / 2^23)`` of its sum v, and forms it from the three parts by
adds of two operands, because synthesis builds a sum of three operands from LUT compressors.

In the CORDIC, x plus or minus the shifted y is one adder: the operand is inverted for a subtraction,
and the one of the two's complement enters as the carry of an extra low bit
(``{x, 1} + {y' ^ s, s}``). The step of z comes from the table and its sign from the direction, so z takes
the same adder. The corrected table values ``s0`` and
``c0`` lie between 0 and 131172, so the evaluator clamps them to 131071 before applying the quadrant sign,
which gives the same result as saturating afterwards because the range is symmetric.

Resources and timing
--------------------

The generator was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of
context on the LFE5U-85F-7BG554C with a 53.3 MHz constraint (``make angle-ooc``). The column Result is
the run at 01a2a88, with the choice of the next constant in two register stages.
The column Release 1.4 is the run of the release 1.4 record at c0b1167, whose choice scanned the 64
pending bits in one cycle and whose writes could load the CORDIC directly. The column Unrolled gives the
earlier form of the generator, whose unrolled 26-stage CORDIC computed the 32 constants in every prepare
job (working tree of 2026-12-23 before c0b1167).

=====================  ==========  ===========  ==========  ==========================================
Item                   Result      Release 1.4  Unrolled    Budget or note
=====================  ==========  ===========  ==========  ==========================================
LUT4, total            5,695       5,778        7,462       2,000 estimated
LUT4, logic            3,127       3,186        3,156
LUT4, carry            2,016       2,040        3,766       1,008 CCU2C
LUT4, RAM and RAMW     552         552          540         92 distributed RAMs of 16 x 4
flip-flops             2,637       2,615        4,594
DP16KD                 4           4            4           quarter-wave table, phase increments,
                                                            seed table (two)
MULT18X18D             26          26           26          16 recurrence, 6 evaluator, 4 query rotation
Fmax                   85.7 MHz    83.9 MHz     87.7 MHz    constraint 53.3 MHz
=====================  ==========  ===========  ==========  ==========================================

Synthesized alone, the iterative CORDIC takes 960 LUT4 (133 CCU2C and 694 logic LUT4s) and 195
flip-flops, against 3,042 LUT4 and 2,188 flip-flops for the unrolled one. The pending bits, the choice of
the next constant and the split constant table take the rest of the difference. The LUT4 count is still
almost three times the estimate, and the multiplier count is 18 above the 8 estimated per generator,
mostly because of the recurrence, which takes 3,290 LUT4 and 1,268 flip-flops alone. Its 32 rows of
fabric products take about 800 LUT4s.

The block RAM count is three above the one block RAM estimated per generator. The distributed storage
(state, constant and value tables, 5.6 kbit) is read at 88, 100 or 36 bits a cycle and would take one
DP16KD for every 36 bits of width. In release 1.4 the critical path (11.9 ns) ran from the pending bits
through the direct-load decision into the CORDIC's registers. With the choice registered, the critical
path (11.66 ns, 85.74 MHz) runs from the phase increment RAM's output (``phase_read_data``) through a
multiplier of the seed evaluator (``low_product``), 3.50 ns of it in the multiplier and 4.85 ns in the
block RAM's clock-to-output, so no path through the pending bits or the choice is the longest. Out of
context the score engine with its generator (``make engine-ooc``, same working tree) reaches 70.44 MHz
against 73.71 MHz in release 1.4. Its longest path (14.20 ns) also starts at the phase increment RAM
and ends in a seed evaluator multiplier (``cross_product_high``), with 5.84 ns of routing across the
placement.
