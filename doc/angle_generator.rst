Angle generator
===============

Each score engine contains one angle generator (``angle_generator``). It delivers the cosine and sine
of all 32 frequencies for every key of the running step, rotates the next step's queries at their
query position, and keeps its own copy of the per-model bank registers that it needs. Inside a 32-key
page the angles come from per-frequency recurrences. At the first key of every page the recurrence
state is replaced by a seed, so rounding accumulates over at most 31 steps. Seeds, rotation constants
and the values at the query position all come from one seed evaluator, which turns an exact phase into
a (cos, sin) pair through a quarter-wave table. The arithmetic is the bit-exact model's and is given in
:doc:`numerics`.

The generator has four parts: the register block, the seed evaluator with its three seed tables, the
recurrence and the query rotator. All of them run on ``core_clk``.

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
``prepare_ready``                   out   1      next-step bank free, the offer is taken when both are high
``prepare_bank``                    in    1      model bank of the step
``prepare_query_position``          in    32     query position P
``prepare_first_position``          in    32     position of key 0
``prepare_key_count``               in    17     keys in the step, 1 to 32768
``prepare_query_set``               in    1      rotated-query set that receives the step's queries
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

Reset clears ``PAIRING_b`` and every control state, so no step is prepared or running. The phase
increments are held in a 64 x 32 block RAM (one DP16KD), which has no reset value, so the host must write
all 32 increments of a bank before the first step that names it. A register read of an increment uses
the RAM's read port for one cycle, and the seed evaluator holds its issue in that cycle. Writes use the
separate write port and never hold the evaluator. The host cannot write a bank that a queued or running
step uses, so an evaluation never reads a value that is being changed.

Operation
---------

A step is handed over in two parts. ``prepare`` gives the step's bank, positions and key count while
the previous step may still be running. The generator then evaluates the step's rotation constants
``eval(F_i)``, the values ``eval(P * F_i)`` at the query position and the seeds of its first page, rotates
the eight raw queries and writes them into the named rotated-query set. ``prepare_done`` is asserted
once for the step when the constants and seeds are written and the rotation has so few pairs left that
a key of the step can no longer overtake it (see Prepare time). ``prepare_ready`` stays low from the
handshake until the step is started, and it is high again in the cycle of ``start``, so the following
step can be offered in that cycle.

``start`` makes the prepared step the running one. From then on every ``key_strobe`` stands for the next
key of the step, in order from key 0, and exactly ``ANGLE_LATENCY`` cycles after the strobe
``angle_valid`` is high for 16 consecutive cycles. In cycle c of the 16 the outputs carry frequencies 2c
and 2c+1 of that key. Seeds for later pages are produced by the generator itself.

=====================  =====  ==========================================================
Timing                 Value  Reference point
=====================  =====  ==========================================================
``ANGLE_LATENCY``      3      from the ``key_strobe`` cycle to the first ``angle_valid`` cycle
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
table words straight from the block RAM outputs. Seeds and rotation constants of an even and the
following odd frequency are paired and written as one 72-bit word one cycle after the odd result. Values
at P go to the query rotator one at a time, as each leaves the evaluator.

The evaluator has two kinds of work. The work for a step is started by the prepare handshake and
the work for a page by the page before it.

=======================================  ===========  ==========================================
Job                                      Evaluations  Issued
=======================================  ===========  ==========================================
values at P, ``eval(P * F_i)``            32          first, from the handshake cycle
rotation constants, ``eval(F_i)``         32          after the values at P
first-page seeds                          32          after the rotation constants
seeds of page n (n >= 1) of a step        32          at ``start`` for page 1, at the first key of
                                                      page n-1 for page n
=======================================  ===========  ==========================================

The evaluator is therefore busy for 96 cycles per step and 32 cycles per page after the first. The
prepare job has priority, and jobs switch only between frequency pairs.

A page's seeds are requested at least 32 keys, or 512 cycles, before its first key. Prepare jobs are at
least 238 cycles apart, so within any 512 cycles the evaluator receives at most one page job and three
prepare jobs (320 cycles), plus one lost cycle per register read of a phase increment. The seeds are
therefore written long before they are needed. A tail page of one key (16 cycles) never waits either,
because its seeds were evaluated during the full page before it. The first page of every step is
evaluated during prepare.

Prepare time
------------

The first value at P is issued in the handshake cycle, straight from the ``prepare_`` inputs, and
leaves the evaluator 6 cycles later. The query rotator issues the first rotation in that cycle, taking
the value as it is written, and writes the pair 4 cycles after that. From then on the rotator issues one
rotation every cycle, because the evaluator delivers a value every cycle and each value serves eight
rotations, so the last pair is written 6 + 4 + 255 = 265 cycles after the handshake. The rotation
constants and first-page seeds are all written 102 cycles after the handshake.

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

Three tables hold the evaluator's results for the recurrence and the rotator.

=================  ==========  ===========  ==========================================================
Table              Size        Memory       Content
=================  ==========  ===========  ==========================================================
seed table         48 x 72     two DP16KD   three regions of 16 pair words: current page, next page,
                                            next step
rotation table     32 x 72     distributed  rotation constants of the running step and of the
                                            prepared step
value table        32 x 36     distributed  values at P of the step being prepared, one per frequency
=================  ==========  ===========  ==========================================================

The three seed regions change roles by pointer, so no data is copied:

* at ``start`` the next-step region becomes the current page and the old current region becomes the
  next-step region,
* at the first key of page n (n >= 1) the next-page region becomes current, and the old current region
  becomes the next-page region and is filled for page n+1 if the step has one.

A region is written only when no key can still read it. The last key of a step may read its seed and
rotation regions for 16 cycles after its strobe. The prepare job that follows writes the values at P
first, so its first rotation constant is written at least 40 cycles after ``start`` and its first seed
at least 72 cycles after it.

Recurrence
----------

The recurrence state is a 16 x 72 distributed RAM, one word per frequency pair. For every key the
generator reads pair c in cycle c + 1 after the strobe, registers the state (or, at the first key of a page,
the seed) as the output, advances it by one position with four multipliers per frequency and writes it
back four cycles after the read. A frequency is read again at least 16 cycles later, so the loop needs no
bypass.

Query rotation
--------------

The rotator works frequency by frequency and, for each frequency, through the eight heads, so each value
at P serves eight consecutive rotations. It reads elements (2i, 2i+1) for interleaved pairing or (i, i+32)
for split-half from the step's raw query half, as given by ``PAIRING`` of the step's bank, rotates them with
four multipliers and writes the pair 4 cycles after the read. A rotation may be issued in the cycle in
which its value at P is written into the value table. The value is then taken from the evaluator output
instead of the table, because the table is never read and written at one address in the same cycle. The
outputs are not saturated, because a 16-bit element rotated by values of at most 131071 stays within plus
or minus 65536 after the shift.

A step whose handshake comes while the previous step's rotation is still issuing waits as the pending
step, and its first rotation is issued in the cycle after the previous step's last one, so successive
rotations leave no idle cycle on the write port. Its values at P go into the same table. This is safe
because the handshake comes no earlier than the previous ``prepare_done``, when the previous rotation has
only frequencies 29 to 31 left and issues them within 24 cycles, while the new values arrive from
frequency 0 from the sixth cycle after the handshake and reach frequency 29 in the 35th. The rotated-query
set travels with each pair through the pipeline. ``rotation_busy`` is high while a rotation is issuing or
pending.

Arithmetic notes
----------------

The rounding ``round_shift(v, 17)`` is computed as ``(v[35:16] + 1) >> 1``, which equals
``(v + 2^16) >> 17`` for every ``v``, so the wide sum of two products needs no rounding constant. The
same form is used for the shifts by 17 and 27 in the evaluator. The corrected table values ``s0`` and
``c0`` lie between 0 and 131172, so the evaluator clamps them to 131071 before applying the quadrant sign,
which gives the same result as saturating afterwards because the range is symmetric.

Resources and timing
--------------------

The generator was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of
context on the LFE5U-85F-7BG554C with a 53.3 MHz constraint (``make angle-ooc``).

=====================  ==========  ======================================================
Item                   Result      Budget or note
=====================  ==========  ======================================================
LUT4, total            1,880       2,000 estimated
LUT4, logic            846
LUT4, carry            602         301 CCU2C
LUT4, RAM and RAMW     432         72 distributed RAMs of 16 x 4
flip-flops             1,688
DP16KD                 4           quarter-wave table, phase increments, seed table (two)
MULT18X18D             18          8 recurrence, 6 evaluator, 4 query rotation
Fmax                   85.4 MHz    constraint 53.3 MHz
=====================  ==========  ======================================================

The block RAM count is three above the one block RAM estimated per generator. With the seed table in
distributed RAM the generator takes 2,322 LUT4 and two DP16KD, above its LUT estimate. The remaining
distributed storage (state, rotation and value tables, 4.6 kbit) is read at 72 or 36 bits a cycle and
would take one DP16KD for every 36 bits of width. The critical path runs from the phase-increment block
RAM output through a phase multiplier (11.7 ns). The figures are for commit a0d7585.
