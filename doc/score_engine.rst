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
``step_accept_ready``                 out  a slot and the raw query buffer are free
``query_valid``                       in   256 words per step, no backpressure
``query_data[31:0]``                  in   elements ``2i`` (bits 15:0) and ``2i + 1`` of word ``i``
``step_valid``                        in   one cycle, after the 256th query word
``step_tag[15:0]``, ``step_bank``     in   echoed tag, model bank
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
``written_sequence[31:0]``            in   last completed load
``load_write_event_valid``            in   a load enters the SDRAM command order
``load_write_event_page[14:0]``       in
``load_write_event_first_slot[4:0]``  in
``load_write_event_count[5:0]``       in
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
accepted and freed when the last word of its result leaves, so a step's own state (softmax maxima and
sums, status bits, correction count and score window) stays in its slot while the next step streams.
Steps are fetched, started and answered in acceptance order.

The raw query buffer holds one step's 256 query words. It is taken by the first ``query_valid`` and
freed when the generator reports ``prepare_done``. ``step_accept_ready`` is high when a slot is free and
the buffer is free. The step's ``prepare`` is issued one cycle after acceptance if the other slot is
empty or its step has started, because the generator keeps a single next-step bank. The generator rotates
the queries into the rotated query set of the step's slot (``prepare_query_set`` is the slot number).

A held step's page fetches begin once ``signed(written_sequence - depends_on) >= 0`` has been seen.
While that is not yet true, the step counts cycles from acceptance, and in the cycle after it has waited
``step_timeout`` cycles it is rejected. A rejected step is never fetched or scored. If the generator has
already prepared it, it is started without any key strobe once no strobe of the previous step is
pending, which frees the generator's next-step bank. Its result has status 0x4, window count 0, zero
maxima, sums and correction count, and no window words.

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

A ``load_write_event`` sets status bit 5 of a held step that is not rejected and whose fetches are not
complete when the event's first key lies below the step's last key and its page is at or above the first
page not yet fetched. An event in the cycle of a fetch's ``fetch_ready`` counts that page as not fetched,
and an event in the cycle of acceptance is checked against the new step.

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
angle_sin_1)``, and the four rotated elements are broadcast to eight dot-product columns, one per head.

Rotated queries are kept in 16 distributed memories, one per head and frequency parity, each 32 words of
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
first result word after a step's last key   ``SRL + 64``         70
==========================================  ===================  =======

Register reads answer one cycle after the request. The generator's ``start`` comes exactly one cycle
before the first ``key_strobe`` of its step. At full rate it follows the previous step's last strobe by
15 cycles, so back-to-back steps leave no gap in the key stream. The key issue, page release and fetch
logic use only the key count and ring counters, so a short last page, a lone even key or a one-key step
costs no extra cycle.

Score scaling and softmax
-------------------------

When a key's eight dot products are complete they are copied into a holding register, and one shared
scaling unit takes head ``h`` in the ``2h``-th cycle after that. The 42-by-18-bit product is formed from
three 18-by-18 partial products (17, 17 and 8 bits of the dot product), rounded and shifted by
SCORE_SHIFT and saturated to 32 bits. The score goes to the window memory when the key lies in the step's
window, and to the softmax unit.

The softmax state of both slots sits in a 16-entry distributed memory, read one cycle before the score
arrives, with a second copy that the result reads. An entry not written since its step was accepted reads
as the initial state (maximum ``-2^31``, sum 0), so acceptance clears the eight heads of a slot in one
cycle. The update takes eight cycles. A head is updated again 16 cycles
later at the earliest, so the loop needs no bypass. The exp2 table (T1 at 0 to 255, T2 at 256 to 511) is
one block ROM read on both ports in the same cycle. ``T1 * T2`` uses one multiplier, and the rescale
``s * e`` uses three (17, 17 and 6 bits of the sum).

Error marks
-----------

Every page-store read carries a tag with the step slot that issued it. A corrected word increments that
step's correction count (result word 28, and status bit 6 when it is not zero), and an uncorrectable
word sets its status bit 4. Because the tag belongs to the read, a mark in the first word of a step is
never given to the step before it, and a corrupt scale word marks the pair's step once.

Clock request
-------------

``clock_request`` is high while a slot is held or the raw query buffer is taken, in the cycle of a
register request and the cycle after it, in the cycle of a ``query_valid`` and for 15 cycles after reset.
It is combinational from ``reg_valid`` and ``query_valid``, so the first cycle of a request reaches the
engine's flops. When it is low, every pipeline register holds a value that no later cycle uses and every
counter and accumulator is held by its own valid bit, so a stopped clock loses nothing. Load events, the
written sequence and page-valid bits are only used while a step is held.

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
raw query buffer                                 two DP16KD (256 x 32 each, one per generator read port)
score window                                     one DP16KD (512 x 32, two slots of 32 keys x 8 heads)
rotated queries                                  16 distributed memories (2 sets x 8 heads x 64 x 18)
softmax state                                    two distributed memories (16 x 72, update and result)
total                               47           4 DP16KD
==================================  ===========  ==========================================================

The dequantizer builds the 4-by-11-bit product from shifted copies of the mantissa and checks the
left-shift overflow with a mask on the value's upper bits, which costs less logic than four multipliers
would save. The angle generator inside the engine adds its own 18 multipliers and one DP16KD.

Counted without its generator, the engine synthesizes to 5,838 LUT4s of logic, 1,538 carry cells (3,076
LUT4s), 344 distributed memory cells (1,376 LUT4s and 688 write LUT4s) and 7,996 flip-flops. That is
10,978 LUT4s against the 11,500 of the requirements' estimate, a margin of 4.5%. With the generator,
``make engine-ooc`` places 12,810 LUT4s, 9,678 flip-flops, 65 MULT18X18D and 8 DP16KD.

Timing
------

The engine is timed out of context with its generator at 53.3 MHz, a third above the 40 MHz core clock,
on the LFE5U-85F speed grade 7 (``make engine-ooc``).

=================================  ==========  ==========
Figure                             Result      Target
=================================  ==========  ==========
Fmax, routed, default seed         75.62 MHz   53.3 MHz
margin over the 40 MHz core clock  89%         33%
worst path                         13.22 ns    18.76 ns
=================================  ==========  ==========

The worst path is the scaler's variable shift and 32-bit saturation. Paths of similar length, 13 to
14 ns, run from a block RAM or ROM output straight into a multiplier (the exp2 table, and the phase table
of the generator's seed evaluator), because the wrappers give a one-cycle read with no output register.
