Score engine
============

A score engine takes one step at a time from the host port, rotates its eight queries through its own
angle generator, streams the step's keys from its page store at one key every 16 core cycles, and returns
one STEP_RESULT per step with each head's running maximum and sum and the captured score window. Engine 0
serves key-value head 0 and engine 1 serves head 1. The arithmetic is defined in :doc:`numerics` and the
RTL matches the bit-exact model in every value it returns. The module is ``score_engine`` with the
parameter ``ENGINE_INDEX`` (0 or 1), and it instantiates ``angle_generator`` (:doc:`angle_generator`).

Every flop runs on ``clk``, the engine's gated core clock. The subsystem places a clock gate in front of
each engine with ``clock_request`` as its enable.

Ports
-----

====================================  ===  ========================================================
Port                                  Dir  Use
====================================  ===  ========================================================
``clk``                               in   gated core clock
``rst_n``                             in   core reset, asserted asynchronously
``reg_valid``, ``reg_write``          in   register bus request, one cycle long
``reg_address[15:0]``                 in   byte address
``reg_write_data[31:0]``              in
``reg_hit``                           out  one cycle after the request, engine or generator
``reg_read_data[31:0]``               out  zero when not hit
``engine_enable``                     in   CONTROL bit ``ENGINE_INDEX``
``step_timeout[31:0]``                in   STEP_TIMEOUT
``step_queue_full``                   out  two steps held
``step_accept_ready``                 out  the next slot is free and no query upload is open
``query_valid``                       in   256 words per step, no backpressure
``query_data[31:0]``                  in   elements ``2i`` (bits 15:0) and ``2i + 1`` of word ``i``
``step_valid``                        in   one cycle, after the 256th query word
``step_tag[15:0]``, ``step_bank``     in   echoed tag, model bank
``step_causal``                       in   causal mask (QUERY_STEP word 1 bit 1)
``step_sliding_window``               in   sliding-window mask (word 1 bit 2)
``step_sliding_length[15:0]``         in   sliding-window length W
``step_query_position[31:0]``         in   query position P
``step_first_position[31:0]``         in   position of key 0
``step_key_count[16:0]``              in   1 to 32,768
``step_base_page[14:0]``              in   SDRAM page of key 0
``step_window_first[15:0]``           in   first window key
``step_window_count[5:0]``            in   0 to 32
``step_depends_on[31:0]``             in   load sequence the step waits for
``result_valid``                      out  STEP_RESULT payload word
``result_ready``                      in
``result_data[31:0]``                 out  word 0 first
``result_last``                       out  last word of a result
``fetch_valid``                       out  page fetch request
``fetch_ready``                       in   the read is committed in this cycle
``fetch_page[14:0]``                  out  SDRAM page
``fetch_key_count[5:0]``              out  1 to 32
``cache_lost``                        in   key cache flag (STATUS[7]) one core_clk cycle late
``written_sequence[31:0]``            in   last completed load
``load_write_event_valid``            in   a load enters the SDRAM command order
``load_write_event_page[14:0]``       in
``load_write_event_first_slot[4:0]``  in
``load_write_event_count[5:0]``       in
``load_write_event_sequence[31:0]``   in
``load_done_valid``                   in   a load is written whole, in command order
``load_done_sequence[31:0]``          in
``load_cut_valid``                    in   the loads in the command order at an sdram reset are dropped
``load_cut_sequence[31:0]``           in   first dropped load of which no WRITE reached the SDRAM
``store_read_enable``                 out  page-store read, from a flop
``store_read_address[13:0]``          out  ``w * 1024 + ring slot * 16 + key / 2``
``store_read_data[63:0]``             in   ``STORE_READ_LATENCY`` cycles after the read
``store_read_corrected``              in   with the data
``store_read_uncorrectable``          in   with the data
``page_valid[63:0]``                  in   one bit per ring slot
``page_release_valid``                out  one cycle
``page_release_slot[5:0]``            out  ring slot released
``bank_in_use[1:0]``                  out  bank named by a held step
``clock_request``                     out  the engine needs its clock in this cycle
``activity``                          out  sequencer and head-step state (:doc:`performance_counters`)
====================================  ===  ========================================================

Registers
---------

Both engines store both banks of the four registers below and decode writes to them. Engine 0 alone
answers reads of them, so only one copy drives the read data. Each engine answers its own
ENGINE_STATUS. The generator inside the engine decodes PAIRING and PHASE_INCREMENT for itself.

=====================  =======================  ======  =====  =============================================
Register               Address                  Access  Reset  Content
=====================  =======================  ======  =====  =============================================
ENGINE_STATUS_e        0x0080 + 0x20 e          RO      0      [1:0] steps held, [31:16] results sent
PAIRING_b              0x1000 + 0x200 b         RW      0      [0] 0 interleaved, 1 split-half
KEY_FRACTION_b         0x1004 + 0x200 b         RW      10     [4:0]
SCORE_MULTIPLIER_b     0x1008 + 0x200 b         RW      0      [17:0] signed
SCORE_SHIFT_b          0x100C + 0x200 b         RW      0      [5:0]
=====================  =======================  ======  =====  =============================================

A step uses the registers of the bank it names, read while it runs. The host port refuses writes to a
bank while ``bank_in_use`` shows it, so the values cannot change under a step.

Step queue
----------

The engine holds at most two steps in two slots, taken in turn. A slot is filled when ``step_valid`` is
accepted and freed when the step's result is captured (see Results), so ``step_queue_full`` and the held
count in ENGINE_STATUS fall one cycle before the first word of the result. Steps are fetched, prepared,
started and answered in acceptance order.

The raw query buffer has one half of 256 words per slot. An upload is open from its first ``query_valid``
until ``step_valid``, and it writes the half of the slot that the step will take. ``step_accept_ready``
is high when that slot is free and no upload is open. A held step offers its ``prepare`` one cycle after
acceptance, in acceptance order. The generator takes the offer once its next-step bank is free (in the
cycle of the previous step's ``start`` at the latest) and the rotation constants of the step's bank are
stored (:doc:`angle_generator`). It reads the step's raw half and rotates the queries into the rotated
query set of the step's slot (``prepare_query_set`` is the slot number). The other held step is offered
in the cycle after a handshake, before ``prepare_done``, so the engine keeps the slot of the handshake
and marks that slot prepared at ``prepare_done``. A half is written again only after its slot has been
freed, and a slot is freed only after the generator has read its half.

Every step carries eight query exponents ``g_h`` (:doc:`numerics`), one per head. The exponent of head
``h`` is the largest left shift from 0 to 15 that keeps the head's 64 raw elements within 16 bits. The
elements of head ``h`` arrive in words ``32 h`` to ``32 h + 31`` of the upload, so the engine collects the
magnitude bits of one head at a time in a 15-bit register. Each word contributes bits 14:0 of both
elements, each exclusive-ORed with its own sign bit, and the first word of a head replaces the register
instead of adding to it. With the head's last word, the number of leading zeros of the register, that
word included, is stored as ``g_h`` (15 when the register is zero, as for all-zero queries or queries of 0
and -1 only), and at acceptance the slot takes all eight. The slot passes them to the generator on ``prepare_query_exponent``
with the prepare handshake, so the rotator shifts each head's elements by the head's own exponent, and the
scaler uses ``g_h`` for head ``h`` of every key of the step. An element of -32768 gives its head
``g_h = 0`` and leaves the other heads' exponents as they are, and one of -16384 gives ``g_h = 1``.

A held step's page fetches begin once ``signed(written_sequence - depends_on) >= 0`` has been seen.
While that is not yet true, the step counts cycles from acceptance, and in the cycle after it has waited
``step_timeout`` cycles it is rejected. The dependency is checked first, so a step whose dependency is
already written when it is accepted is scored whatever STEP_TIMEOUT holds, 0 included. A rejected step
is never fetched or scored. If the generator has already prepared it, it is started without any key
strobe once no strobe of the previous step is pending, which frees the generator's next-step bank. Its
result has status 0x4, window count 0, zero maxima, sums and correction count, and no window words.

``engine_enable`` low keeps a held step from beginning its fetches and from starting. A step that has
started runs to its end. ``bank_in_use[b]`` is high while either slot holds a step of bank ``b``.

Page fetch and ring
-------------------

Fetches are issued in acceptance order and ring order, at most 64 pages issued and not released. The
engine keeps its own ring write counter, which follows the memory path's counter because both count
accepted fetches from reset. The fetch of a step's first page waits for the step's dependency and for
``engine_enable``. Later pages wait only for ring space, so the fetches of the queued step follow those of
the running step without a gap.

Pages are read in the same order. The step, the keys in the page and the last page of a step follow from
the step's key count, because the ring holds the pages of at most two steps in acceptance order. A ring
slot is released in the cycle after the data of its last read has arrived.

A ``load_write_event`` hits a held step that is not rejected and whose fetches are not complete when the
event's first key lies below the step's last key and its page is at or above the first page not yet
fetched. An event in the cycle of a fetch's ``fetch_ready`` counts that page as not fetched, and an event
in the cycle of acceptance is checked against the new step. The event only says that the load has
entered the command order ahead of the step's read, and an sdram reset can still drop the load before
it writes anything. A hit therefore makes the conflict pending with the load's sequence, and the
earliest pending load is kept, because loads reach the SDRAM in command order. The pending conflict
becomes the step's conflict when ``load_done_valid`` reports that load or a later one. At
``load_cut_valid`` it becomes the conflict if the load is before ``load_cut_sequence``, which means that
a WRITE of it reached the SDRAM pins, and is cleared otherwise. Status bit 5 is the conflict or a
pending one. A pending load is always decided before the step's last key. Without a reset the step's
read of that page follows the load's WRITEs through the SDRAM, and the completion returns long before
the page's data. After an sdram reset the cut comes five cycles after the abort, while each poisoned
page takes 160 cycles to fill. A simulation check reports a result formed while a conflict is still
pending.

Key stream
----------

A key is issued when the sequencer is free (every 16 cycles at full rate) and the ring slot of its page
is valid. A key pair is nine page-store words, read once each: words 0 to 3 and word 8 (the four scales)
in the even key's first five cycles, and words 4 to 7 in the odd key's first four cycles. A lone even key
at the end of a step reads only its five words. The words of the next key fill an incoming register
while the current key is selected, and the whole key (64 elements and two scales) moves into the key
register in the cycle before its first select cycle. The odd key's scales wait in a holding register from word 8
until its first element word arrives.

In each of the 16 cycles of a key the pairing select takes four elements and their scales for
frequencies ``2c`` and ``2c+1`` in lane order (first and second element of frequency ``2c``, then of
``2c+1``):

=====  ========================  ================================  ====================
Lane   Interleaved element       Split-half element                Scale (split-half)
=====  ========================  ================================  ====================
0      ``4c``                    ``2c``                            0
1      ``4c + 1``                ``2c + 32``                       1
2      ``4c + 2``                ``2c + 1``                        0
3      ``4c + 3``                ``2c + 33``                       1
=====  ========================  ================================  ====================

Interleaved lanes all take scale 0 for ``c < 8`` and scale 1 after. The four lanes are dequantized, the
two pairs are rotated with the generator's ``(angle_cos_0, angle_sin_0)`` and ``(angle_cos_1,
angle_sin_1)``, and the four rotated elements go to eight dot-product columns, one per head.

Every multiplier of the rotator and the columns is a ``multiplier`` wrapper. The rotator registers its
products in the wrapper's output register, and each column multiplier also registers its key and query
lanes in the wrapper's input registers, which the device view maps onto the MULT18X18D's own registers.
Each of the 32 column multipliers therefore holds its own copy of the rotated key next to it, and no
fabric register drives all eight columns. The latency is the one of a broadcast register followed by a
product register, so the pipeline below is unchanged.

Rotated queries are kept in 16 block RAMs, one per head and frequency parity, each 32 words of
36 bits at address ``set * 16 + frequency / 2``, holding ``{second, first}``. The generator writes a
frequency's rotated pair as its ``a`` and ``b`` values, and the engine stores them by frequency and by
first or second element. Both pairings therefore store the same order and read the same address in
cycle ``c``, and only the nibble and scale select differs. The column multiplies lane ``l`` of the key by
lane ``l`` of its head's query word and accumulates 16 cycles of four products in 42 bits.

Pipeline and latencies
----------------------

Times are in cycles after the cycle ``I`` in which the sequencer issues a key. ``SRL`` is
``STORE_READ_LATENCY`` (6) and ``AL`` is ``ANGLE_LATENCY`` (3). The values are for these latencies.
``ROTATE_DELAY`` adds registers in front of the rotator only if ``AL > SRL + 10``, and it is 0 here.

==========================================  ===================  =======
Event                                       Offset               Value
==========================================  ===================  =======
first page-store read                       1                    1
last word in the incoming register          ``SRL + 6``          12
``start`` (first key of a step)             ``SRL + 10 - AL``    13
``key_strobe``                              ``SRL + 11 - AL``    14
pairing select, cycle 0                     ``SRL + 8``          14
rotator multiply, cycle 0 (angles valid)    ``SRL + 11``         17
dot product complete                        ``SRL + 33``         39
score ``x`` of head ``h``                   ``SRL + 39 + 2h``    45 + 2h
softmax state of head 7 written             ``SRL + 61``         67
page released (last key of a page)          ``SRL + 5 or 6``     11, 12
capture of a step's result, slot freed      ``SRL + 62``         68
first result word after a step's last key   ``SRL + 64``         70
rotated query word ``c`` read               ``SRL + 12 + c``     18 + c
==========================================  ===================  =======

Register reads answer one cycle after the request. The generator's ``start`` comes exactly one cycle
before the first ``key_strobe`` of its step. At full rate it follows the previous step's last strobe by
15 cycles, so back-to-back steps leave no gap in the key stream. The key issue, page release and fetch
logic use only the key count and ring counters, so a short last page, a lone even key or a one-key step
costs no extra cycle.

The capture and first-result offsets hold for a result that does not wait for an earlier one.

The sequencer sees ``prepare_done`` one cycle late, so the first key of a step has ``I`` two cycles after
``prepare_done`` at the earliest. The generator may still be writing the step's last rotated pairs then,
at most ``ROTATION_TAIL`` (27) cycles after ``prepare_done``, in the order in which a key reads them. Word
15 of the set is read at ``prepare_done + 35`` at the earliest and written by ``prepare_done + 27``, so the
reads never overtake the writes. The engine checks its latency parameters against ``ROTATION_TAIL`` when it
is elaborated, and in simulation it checks that every rotated query word it reads has all 16 pairs of its
step written.

Score scaling and softmax
-------------------------

When a key's eight dot products are complete they are copied into a holding register, and one shared
scaling unit takes head ``h`` in the ``2h``-th cycle after that. The 42-by-18-bit product is formed from
three 18-by-18 partial products (17, 17 and 8 bits of the dot product), rounded and shifted by
``SCORE_SHIFT + g_h + 1`` and saturated to 32 bits, where ``g_h`` is the exponent of head ``h`` of the
key's step. The scaler selects it from the step's slot in the cycle in which it selects the head's dot
product. The score goes to the window memory when the key lies in the step's window, and to the softmax
unit.

The shift ranges from 1 to 79. The product is at most 2^58 in magnitude, so every shift of 60 or more
rounds it to 0. The scaler therefore clamps shifts above 63 to 63, and the rounding constant and the
arithmetic shift stay within 64 bits.

The softmax state of both slots sits in a 16-entry distributed memory, read one cycle before the score
arrives, with a second copy that the result reads. The key token carries a first-key bit, and the scores
of a step's first key start from the initial state (maximum ``-2^31``, sum 0) instead of the memory word,
so a slot needs no clearing and the previous step of the slot keeps its final state until its result has
been read. The update takes eight cycles. A head is updated again 16 cycles later at the earliest, so the
loop needs no bypass. The exp2 table (T1 at 0 to 255, T2 at 256 to 511) is
one block ROM read on both ports in the same cycle. ``T1 * T2`` uses one multiplier, and the rescale
``s * e`` uses three (17, 17 and 6 bits of the sum).

Masking
-------

The keys that a step masks are defined in :doc:`interface`. At acceptance the slot stores its mask
fields and the distance ``D = step_query_position - step_first_position``. The sequencer keeps the
distance of the key it issues, ``D`` for key 0 and one less for each later key, modulo ``2^32``, and in
the issue cycle it sets the ``masked`` bit of the key token from that distance and the slot's fields. The
bit travels with the token and the lane control to the scaling unit, which puts ``-2^31`` in place of a
masked key's score at its saturation stage, so the window memory stores that value as it is. The softmax
unit treats a masked score as not greater than the maximum and adds no term, so it writes back the
state it read. The state of the slot is still written for every key, and a step whose first key is
masked starts from the initial state like any other. The host port rejects a sliding window of length 0,
so the engine never receives one.

A masked key is read, corrected and counted like every other key and takes the same 16 cycles, so the
pipeline offsets above and the full-rate rules below do not depend on masking.

Results
-------

Results leave in acceptance order. A step is finished when the softmax state of its last key is written,
or, for a rejected step, when it has been started without keys and the generator's rotation has ended. A
finished step is captured in the first cycle in which no earlier result is still leaving: its tag, key
count, window, status and correction count are copied into the result registers and its slot is freed.
Its maxima, sums and window scores stay in the softmax result memory and the window memory at the
slot's address. The first result word is valid two cycles after the capture and the words follow at one a
cycle while ``result_ready`` is high. The next step of the same slot does not issue its first key until
the last word of the captured result has left, because it would overwrite those memories.

Full rate across step boundaries
--------------------------------

A step boundary costs no idle cycle when the next step is prepared and its first page is valid 16 cycles
after the running step's last key. Two cases set the shortest steps that meet this, and the engine unit
testbench checks both.

A step that starts with the next step already held hides that step's prepare when it has at least 16 keys.
The generator takes the next step's prepare in the running step's ``start`` cycle, ``I + 13`` after its
first key, and the prepare takes 238 cycles (:doc:`angle_generator`), so the next step's first key can
follow at ``I + 253``, three cycles before ``I + 256``. The next step's first page must be valid by then as
well. Its fetch is issued after the running step's last fetch once its dependency is met, and the memory
path takes 170 cycles from ``fetch_ready`` to ``page_fill_done_valid`` when it is idle
(:doc:`memory_path`). When the fills of both engines' steps are requested together, the later pages
arrive after those of the other engine, and the boundary then waits for the page, not for the prepare.

When each step is sent as soon as ``step_accept_ready`` allows, the step after step ``N`` reuses the slot
of step ``N - 1`` and has to pass through the following, one after another:

==============================================================  =======
Interval                                                        Cycles
==============================================================  =======
last key of step ``N - 1`` (``I``) to its capture               68
capture to the first query word of step ``N + 1``               2
first query word to ``step_valid``                              256
``step_valid`` to the prepare handshake                         2
prepare, handshake to ``prepare_done``                          238
``prepare_done`` to the first key of step ``N + 1`` (``I``)     2
total                                                           568
==============================================================  =======

Step ``N`` lasts ``16 K`` cycles and begins 16 cycles after the last key of step ``N - 1``, so the boundary
after it is at full rate when ``16 K + 16 >= 568``, which is ``K >= 34.5``. A stream of equal steps therefore
runs at exactly 16 cycles a key from 35 keys a step, with 8 cycles to spare. Shorter steps leave
``552 - 16 K`` idle cycles at every second boundary (8 at 34 keys, 72 at 30). The interval is fixed by the
two-step queue, because the 256 query words of step ``N + 1`` can only be sent once the slot of step
``N - 1`` is free, and that slot is held until step ``N - 1`` has been scored. Steps of 16 keys in a
continuous stream would need a third held step or an upload that does not wait for a slot, both changes
at the host port.

A result that is still leaving when the next result is ready delays that capture, and with it the slot.
At full rate this holds back nothing as long as a result (``29 + 8 * window count`` words at one word a
cycle with ``result_ready`` high) leaves within the time of one step.

Error marks
-----------

Every page-store read carries a tag with the step slot that issued it. A corrected word increments that
step's correction count (result word 28, and status bit 6 when it is not zero), and an uncorrectable
word sets its status bit 4. Because the tag belongs to the read, a mark in the first word of a step is
never given to the step before it, and a corrupt scale word marks the pair's step once.

A fetch committed (``fetch_valid`` and ``fetch_ready``) while ``cache_lost`` is high sets status bit 9
of the step that the fetch belongs to. The memory path writes every word of that page poisoned with the
same value of ``cache_lost``, so the step's reads of the page also set bit 4. The mark is cleared when a
step is accepted into the slot, like the other marks, and a rejected step makes no fetch and never gets
it.

Clock request
-------------

``clock_request`` is high while a slot is held, a query upload is open, a captured result is leaving or
the generator is rotating queries, in the cycle of a register request and the cycle after it, in the cycle
of a ``query_valid`` and for 15 cycles after reset.
It is combinational from ``reg_valid`` and ``query_valid``, so the first cycle of a request reaches the
engine's flops. When it is low, every pipeline register holds a value that no later cycle uses and every
counter and accumulator is held by its own valid bit, so a stopped clock loses nothing. Load events,
load completions and cuts, the written sequence and page-valid bits are only used while a step is held.

Resources
---------

==================================  ===========  ==========================================================
Item                                Multipliers  Memory
==================================  ===========  ==========================================================
dequantize (4 lanes)                0            shift-and-add in logic, cheaper than four multipliers
rotate (2 pairs)                    8
dot product (8 columns)             32
score scaling                       3
softmax                             4            exp2 table, one DP16KD (512 x 18 ROM)
raw query buffer                                 two DP16KD (512 x 32 each, a half per slot, one per generator read port)
score window                                     one DP16KD (512 x 32, two slots of 32 keys x 8 heads)
rotated queries                                  16 DP16KD (32 x 36 each, 2 sets x 8 heads x 64 x 18 in all)
softmax state                                    two distributed memories (16 x 72, update and result)
total                               47           20 DP16KD
==================================  ===========  ==========================================================

The dequantizer builds the 4-by-11-bit product from shifted copies of the mantissa and checks the
left-shift overflow with a mask on the value's upper bits, which costs less logic than four multipliers
would save. The angle generator inside the engine adds its own 26 multipliers and four DP16KD.

The rotated queries sat in 288 LUT RAM cells up to release 1.0. Their read address, read enable and
write broadcast then took more routing next to the multiplier rows than any net group except the column
products, so they were moved to block RAM (:doc:`floorplan`). A 32-word memory uses a whole DP16KD, which
the device has to spare.

With its generator, the engine synthesizes at c0b1167 (the release 1.4 run) to 8,648 LUT4s of logic,
2,617 carry cells (5,234 LUT4s), 160 distributed memory cells (640 LUT4s and 320 write LUT4s), 8,239
flip-flops, 73 MULT18X18D and 24 DP16KD. That is 14,842 LUT4s, above the 13,500 of the requirements'
estimate for an engine and its generator. Most of the growth over f9461b0 (10,730 LUT4s and 65
MULT18X18D) is the generator's CORDIC and wider recurrence. The two element shifters of the query
exponent add 114 LUT4s to the query rotator (synthesized alone). One exponent per head instead of one
per step costs the engine 102 LUT4s of logic and 144 flip-flops, compared on the same tree with only the
exponent logic changed. Synthesized alone, the rotator grows by 52 LUT4s and 56 flip-flops for the
exponents of the running and the pending step and the selection by head. The block RAMs are 20 for the
engine and 4 for the generator, against 4 and 1 in the estimate.

Timing
------

The engine is timed out of context with its generator at 53.3 MHz, a third above the 40 MHz core clock,
on the LFE5U-85F speed grade 7 (``make engine-ooc``).

=================================  ==========  ==========
Figure                             Result      Target
=================================  ==========  ==========
Fmax, routed, default seed         73.71 MHz   53.3 MHz
margin over the 40 MHz core clock  84%         33%
period at Fmax                     13.57 ns    18.76 ns
=================================  ==========  ==========

The run is ``make engine-ooc`` of the release 1.4 run at c0b1167, with one exponent per head, the
generator's iterative CORDIC, one nextpnr thread and the HeAP placer, and the netlist has the resource
counts above. nextpnr prints a first Fmax after placement, an estimate of 69.27 MHz, and the routed figure
after routing. The worst routed path runs from the generator's phase-increment block RAM into a
multiplier of its seed evaluator, with 8.54 ns of logic and 5.02 ns of routing. A run of the working tree
before the Icarus-compatible exponent select in the scaler gave 75.34 MHz, limited by the softmax's
integer-part register through the rescale's shift and rounding. An earlier run on the working tree of the same day, with one exponent per step, the
generator's unrolled CORDIC and two nextpnr threads, gave 69.43 MHz routed (65.38 MHz after placement),
limited by a register-bus flop into an address input of the generator's phase-increment block RAM.
Before the query exponent and the generator's CORDIC (e859218, RTL of f9461b0) the same target gave
69.82 MHz routed (64.81 MHz after placement), limited by the exp2 table's block RAM into the multiplier
of ``T1 * T2`` and on to its product register, with 8.35 ns of logic and 5.97 ns of routing. With the
rotated queries still in LUT RAM (334ccf0) the same target gives 72.39 MHz routed (67.61 MHz estimated
after placement), limited by a path of the same kind in the angle generator's seed evaluator: the phase
table's block RAM into a multiplier and on to the cross-product register, 8.54 ns of logic and 5.27 ns
of routing. A figure of 78.63 MHz
recorded earlier for that commit, with the softmax rescale's shift and rounding as the worst path, does
not come out of the present tools and is not relied on.
