Host software
=============

The host drives the board through one UDP port with the packets of :doc:`interface` and the load and
tag rules of :doc:`protocol`. The library ``libattnhost.a`` implements those rules once, behind the C
interface of ``host/include/attn_host.h``, and the command-line tool ``attnctl`` is built on it. The
library is C++17 with the standard library and POSIX sockets only, and its header compiles as C11.
Register addresses, opcodes and status codes come from ``host/include/attn_registers.h``, which
``tools/register_map.py`` generates from the register map.

============================  ===============================================================
Target                        Output
============================  ===============================================================
``make host-software``        ``build/host/libattnhost.a`` and ``build/host/attnctl``
``make host-header-c-check``  ``attn_host.h`` and ``attn_trace.h`` compiled as C11, pedantic
============================  ===============================================================

Both are built with ``g++ -std=c++17 -O2 -Wall -Wextra -Werror`` from every ``host/lib/*.cpp`` and
``host/tools/*.cpp``. ``attnctl`` also links the bit-exact model and the reference from ``model/`` for
``compare`` and ``generate``.

Handles and threads
-------------------

A handle (``attn_board``) owns one connected UDP socket and all protocol state of one board. Calls on
a handle must come from one thread, and a board must have one client at a time, because the board
sends every reply to the address and port of its latest request. A second process talking to the same
board takes the replies of the first.

Every call returns an ``attn_result``. A failed call leaves a sentence in ``attn_last_error(board)``.
A failed ``attn_open`` has no handle, and its text is read with ``attn_last_error(NULL)`` in the same
thread.

Options
-------

``attn_default_options`` fills the structure below. Every time is in seconds of the clock in
``clock``, or of the monotonic wall clock when ``clock`` is NULL.

====================  =========  ===================================================================
Field                 Default    Use
====================  =========  ===================================================================
``reply_timeout_s``   0.2        wait for a register, status or load reply before a retry
``retries``           5          retries of a request, resend rounds of loads, resends of a step
``step_timeout_s``    5          added to a step's deadline, and the longest wait of
                                 ``attn_next_result``
``ready_timeout_s``   5          ``attn_wait_ready``, and the wait for the board in a recovery
``load_window``       6          loads sent and not acknowledged, at most
``local_port``        0          local UDP port, 0 for any
``clock``             NULL       clock callback returning seconds, negative on failure
``clock_context``     NULL       passed to ``clock``
``wall_limit_s``      0          longest wall time of one waiting call, 0 for none
====================  =========  ===================================================================

The library never sleeps on the clock. It waits on the socket with ``poll`` in slices of at most
10 ms of wall time, handles every datagram that has arrived and reads the clock again. A clock that
returns a negative value fails the waiting call with ``ATTN_ERROR_SOCKET``. A waiting call that runs
longer than ``wall_limit_s`` of wall time fails with ``ATTN_ERROR_TIMEOUT``, whatever the clock says.

The load window of 6 matches the receive frame FIFO of the host port, which holds five frames of
1,518 bytes, with the sixth on the wire.

Functions
---------

===============================  ==================================================================
Function                         Behaviour
===============================  ==================================================================
``attn_default_options``         fills the defaults above
``attn_result_text``             a short name of a result code
``attn_last_error``              text of the latest failure on the handle (NULL: of ``attn_open``)
``attn_open``                    connects to a dotted IPv4 address and port, reads ID, VERSION,
                                 STEP_TIMEOUT and LOAD_EXPECTED
``attn_close``                   closes the socket and frees the handle, NULL is ignored
``attn_version``                 reads VERSION
``attn_opened_version``          the VERSION that ``attn_open`` read, without a request
``attn_read_register``           REG_READ of a 16-bit address
``attn_write_register``          REG_WRITE of a 16-bit address
``attn_read_status``             STATUS register and the STATUS packet
``attn_wait_ready``              polls STATUS until the board is ready
``attn_write_bank``              writes the 36 registers of a model bank
``attn_read_bank``               reads them back
``attn_quantize_key``            quantizes 64 floats into a 36-byte record
``attn_dequantize_key``          the record's elements times their decoded scales
``attn_query_element``           one query element in fixed point
``attn_cache_key``               the cache key of a key head and a cache index
``attn_load_records``            sends records as loads, returns once every load is sent
``attn_load_flush``              waits until every load sent is acknowledged
``attn_resume_loads``            the resend rule at once
``attn_last_sequence``           sequence of the last load sent
``attn_acknowledged_sequence``   the board's acknowledged sequence as last seen
``attn_pages_sequence``          the latest load sequence that wrote one of the given pages
``attn_submit_step``             checks and sends a step, returns its identity
``attn_next_result``             the next completed step in arrival order
``attn_steps_outstanding``       steps submitted and not yet returned by ``attn_next_result``
``attn_read_counters``           one snapshot of the performance counters, optionally cleared
``attn_derive_figures``          the rates and shares of a snapshot
``attn_cycle_class_name``        the name of an engine cycle class
``attn_declare_cache_valid``     waits for every load, then declares the key cache valid (CONTROL[16])
``attn_numerics_rule``           the host settings of the numerics rule for given key and query scales
``attn_numerics_check``          compares a bank's KEY_FRACTION and a step's queries with that rule
``attn_next_numerics_warning``   the oldest warning that ``attn_submit_step`` kept, if any
===============================  ==================================================================

Opening a board
~~~~~~~~~~~~~~~

``attn_open`` binds the socket to ``local_port``, connects it to the board and reads four registers.
ID must read 0x5A77_0001, and the major version in VERSION must equal ``ATTN_HOST_MAJOR`` (1), else the
result is ``ATTN_ERROR_VERSION``. A minor version of 0 is accepted, but steps with a mask are then
refused with ``ATTN_ERROR_ARGUMENT``, because the port ignored those bits up to version 1.0.
STEP_TIMEOUT sets the step deadline below, and a later write of STEP_TIMEOUT through
``attn_write_register`` on the same handle replaces it. LOAD_EXPECTED sets the handle's baseline: the acknowledged
sequence and the last sequence sent both start at LOAD_EXPECTED - 1, and the first load takes
LOAD_EXPECTED. On a board of version 1.4 or later the open then sends STATUS, whose word 5 (RESET_COUNT)
is the count that later calls compare with (Reset counts). A board that reports 1.4 or later and answers
STATUS with fewer than six words fails the open with ``ATTN_ERROR_VERSION``.

A board of version 1.0 to 1.3 has no RESET_COUNT. The handle then falls back to the older detection by
sequences and step status alone, so a PLL B lock loss during a reload and a reset between two calls of a
handle with nothing outstanding go unnoticed. ``attnctl`` warns about this on every command, and
``attn_read_status`` returns ``reset_count_valid`` 0.

Tags start at a value taken from the process identity and the time, so that late replies to an
earlier handle seldom match, and count up, skipping every tag that a pending or stale request still
owns.

Register access and status
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register or STATUS request that gets no reply within ``reply_timeout_s`` is sent again under a new
tag, up to ``retries`` times, and then fails with ``ATTN_ERROR_TIMEOUT``. The old tag stays owned until
its reply arrives or the reply to a later register or STATUS request arrives, because the port answers
these requests in the order received. A write that is retried can therefore reach the board twice.
This matters only for CONTROL, whose soft-reset bits act on every write.

==================================  ===========================
Reply                               Result
==================================  ===========================
register status 0                   ``ATTN_OK``
register status 1                   ``ATTN_ERROR_BANK_IN_USE``
register status 2                   ``ATTN_ERROR_NO_REGISTER``
register status 3                   ``ATTN_ERROR_PORT_BUSY``
ERROR (opcode 0xFF), any status     ``ATTN_ERROR_REPLY``
==================================  ===========================

``attn_read_status`` fills ``attn_board_status`` from the STATUS register (lock bits, clock presence,
link up, memory ready, and ``key_cache_valid``, which is 1 while STATUS[7] is clear) and from the STATUS
packet (acknowledged and expected sequences, steps held per engine, and on version 1.4 the two fields
of RESET_COUNT in ``key_cache_losses`` and ``core_resets`` with ``reset_count_valid`` 1). When that
reply shows a reset the structure is still filled, and the call returns the detection (Reset counts).

``attn_wait_ready`` reads STATUS with one attempt per poll, until PLL A, B and C are locked, the link
is up and the memory is ready (bits 0, 1, 2, 5 and 6), or ``ready_timeout_s`` has passed. A board that
does not answer is polled again, because it cannot answer before its link is up. The failure text
names the missing bits, or says that nothing answered.

``attn_write_bank`` checks the bank (0 or 1), pairing (0 or 1), key fraction (0 to 24), score
multiplier (-131,072 to 131,071) and score shift (0 to 63), then writes PAIRING, KEY_FRACTION,
SCORE_MULTIPLIER (its low 18 bits), SCORE_SHIFT and the 32 phase increments, stopping at the first
refusal. A bank named by a queued or running step is refused with ``ATTN_ERROR_BANK_IN_USE``.
``attn_read_bank`` sign-extends the multiplier from 18 bits.

The handle notes every bank register write that the board accepts, whether made by ``attn_write_bank``
or ``attn_write_register``. A bank is set on the handle once all 36 of its registers have been written
through it, as the board counts it (Resets and recovery).

Quantization rule
-----------------

``attn_quantize_key`` is the one quantizer of the project: ``attnctl load``, ``run`` and ``compare``
all use it, so the model sees exactly the records that were loaded. It returns -1 and leaves the record
untouched when an element is not finite, else 0. Each group of 32 elements (0 to 31 and 32 to 63) is
quantized alone.

#. ``amax`` is the largest magnitude in the group.
#. If ``amax`` is 0, the group's scale is +0 and its elements are 0.
#. Otherwise the scale is the smallest finite positive fp16 value ``s`` with ``7 * s >= amax``,
   compared exactly in double precision, or 65,504 (0x7BFF) if ``amax / 7`` exceeds 65,504. The
   smallest scale is the subnormal 2^-24 (0x0001). Every element then satisfies ``|x / s| <= 7``.
#. Each element becomes ``q = clamp(round_half_away(x / s), -8, 7)``, with the division in double
   precision.

The record layout is that of :doc:`numerics` (Key record): element ``2b`` in bits 3:0 of byte ``b`` and
element ``2b + 1`` in bits 7:4, scale 0 in bytes 32 and 33 and scale 1 in bytes 34 and 35, both
little-endian. ``attn_dequantize_key`` returns ``q * s`` with ``s`` decoded by the rule of
:doc:`numerics` (Scale format), so an exponent of 31 is a number, never an infinity or NaN.

``attn_query_element(value, fraction)`` is ``clamp(round_half_away(value * 2^fraction), -32768, 32767)``,
and 0 for NaN.

Numerics rule
-------------

The error bounds of :doc:`numerics` were measured only with the host settings of that chapter, and the
largest error term left, key dequantization and rotation, depends on KEY_FRACTION.
``attn_numerics_rule(key_scale_max, query_max, settings)`` gives those settings for the largest key scale
magnitude and the largest query magnitude of a model.

==================  ===========================================================================
Setting             Rule
==================  ===========================================================================
KEY_FRACTION        the largest ``kf`` from 0 to 24 with ``7 * sqrt(2) * key_scale_max * 2^kf <= 131071``
query fraction      ``qf = floor(log2(32767 / query_max))``, so that the largest query element
                    lies between 16,384 and 32,767
SCORE_SHIFT         ``kf + qf + 3``
SCORE_MULTIPLIER    94,548
==================  ===========================================================================

The last two solve ``SCORE_MULTIPLIER / 2^SCORE_SHIFT = log2(e) / 8 * 2^(16 - kf - qf)`` with the
multiplier between 2^16 and 2^17, as the model's workloads do. The call returns ``ATTN_ERROR_ARGUMENT``
when an argument is not finite and positive, when the key scale exceeds ``131071 / (7 * sqrt(2))``
(about 13,240), for which every KEY_FRACTION saturates, and when the shift falls outside 0 to 63.

``attn_numerics_check(bank, key_fraction, key_scale_max, query_largest, warning)`` returns the number of
findings below and fills ``attn_numerics_warning`` with the numbers and one line of text, the findings
joined by ``; ``. A ``key_scale_max`` of 0 skips the KEY_FRACTION check, and a ``query_largest`` (the
largest query element magnitude, -32,768 counting as 32,768) of 0 or less skips the query check.

====================================  ========================================================================
Finding                               Text
====================================  ========================================================================
KEY_FRACTION below the rule's         ``bank 0: KEY_FRACTION 10 is below 14, the numerics rule for key
                                      scales up to 0.75``
KEY_FRACTION above the rule's         ``bank 0: KEY_FRACTION 15 is above 14, the numerics rule for key
                                      scales up to 0.75, so rotated keys can saturate``
largest query element below 16,384    ``bank 0: the largest query element is 1000, below 16384, so the
                                      queries are scaled 5 bits below the numerics rule``
====================================  ========================================================================

The key scale is printed with ``%g``, and the number of bits is ``floor(log2(32767 / query_largest))``.

``attn_submit_step`` runs the check for every step that it sends, with the bank's KEY_FRACTION as last
written through the handle, the largest scale magnitude (decoded as in :doc:`numerics`, Scale format)
loaded through the handle into the step's pages, and the step's own queries. The step is sent whatever
the outcome. A warning is kept when the findings of its bank differ from those of the bank's previous
step, up to 64 waiting, and ``attn_next_numerics_warning(board, warning)`` returns 1 with the oldest, or
0. No check is made for a bank whose KEY_FRACTION was never written through the handle. A page's
largest scale starts again at every load of the whole page and otherwise only grows, and pages loaded
by another handle count as unknown. Because the library sees one step at a time, a step whose queries
are less than half the largest of its workload is reported even when the workload's query fraction
follows the rule.

Cache layout
------------

The SDRAM holds 32,768 pages of 32 records. The host uses the first 2,048 of them as the key cache of
the two key heads, which the two engines serve (engine ``h`` scores key head ``h``).

=============================  =============================================
Item                           Value
=============================  =============================================
cache key of head h, index i   ``h * 32768 + i`` (``attn_cache_key``)
page and slot                  page ``h * 1024 + i / 32``, slot ``i mod 32``
index of position p            ``p - O`` modulo 2^32, below 32,768
base page of a step            ``h * 1024 + (first_position - O) / 32``
=============================  =============================================

``O`` is the context origin, the rotary position of cache index 0, which the key and workload files
carry. Positions may lie anywhere in the 32-bit space, including across the wrap past 2^32. A step's
first index must be a multiple of 32 and its index plus key count at most 32,768.
``attn_cache_key`` returns 0xFFFF_FFFF for a head other than 0 or 1 or an index above 32,767.

Loads
-----

``attn_load_records(board, first_key, count, records)`` checks ``1 <= count`` and
``first_key + count <= 2^20`` (the port's largest key index plus one), then splits the records at page
boundaries into loads of at most 32 keys (slot + count at most 32). Loads take consecutive sequences
from the handle's next sequence and are sent in order. The library copies the records, so the caller's
buffer is free when the call returns. With ``load_window`` loads unacknowledged the call handles
replies, including step results, until there is room. It returns once every load is sent, before they
are acknowledged. ``attn_load_flush`` waits until every load sent is acknowledged.

The handle remembers, for each of the 32,768 pages, the sequence of the last load that wrote it.
``attn_pages_sequence(board, base_page, pages)`` returns the latest of them in serial-number order, or
the baseline of ``attn_open`` for pages that no load of this handle wrote. A step that depends on that
sequence reads the keys of its own pages as last loaded and never waits for loads to other pages.

Acknowledgements are cumulative. Every LOAD_ACK carrying a tag of this handle moves the acknowledged
sequence forward to its word 1, and every load up to it is done.

Resend rule
~~~~~~~~~~~

A round of resends starts when loads are outstanding and either the acknowledged sequence has not
advanced for ``reply_timeout_s``, or a LOAD_ACK with status 2 (out of order) arrives for a load sent
after the latest round started. A status 2 for a load sent earlier only repeats the loss that the
round already handles, and is ignored.

#. The library sends STATUS, one attempt per ``reply_timeout_s``, until a reply with the link up
   arrives or ``ready_timeout_s`` has passed. A dropped link is therefore waited out.
#. The reply's acknowledged sequence is taken, and every load up to it is done.
#. If the acknowledged sequence advanced since the previous round, the count of rounds without
   progress returns to 0, otherwise it grows by one. Above ``retries`` the loads fail with
   ``ATTN_ERROR_LOAD``.
#. Every load after the acknowledged one is sent again, once, in order, each under a new tag.

A resent load that the board had accepted but not yet written is answered with status 1 and
acknowledged later with status 0, so it is never written twice. A LOAD_ACK with status 3 (malformed)
fails the loads with ``ATTN_ERROR_LOAD`` at once, naming the load. ``attn_resume_loads`` runs one round
at once, for a caller that knows the link dropped.

Board reset detection
~~~~~~~~~~~~~~~~~~~~~

Every LOAD_ACK and STATUS reply to this handle is checked against what the handle has seen. With
``A`` the handle's acknowledged sequence and ``L`` its last sequence sent, the board's acknowledged
sequence must lie in ``[A, L]`` and its expected sequence in ``[A + 1, L + 1]``, both as unsigned
offsets from ``A``. Anything else means that the board was reset under the handle, because a core or board reset returns
LOAD_EXPECTED to 1. An sdram reset rolls LOAD_EXPECTED back only to LOAD_ACKNOWLEDGED + 1, which stays
in range, so it is handled by the resend rule. On a detected reset the handle fails every outstanding
load and step with ``ATTN_ERROR_LOAD`` and a text that contains ``board reset detected``, and the
recovery of Resets and recovery follows.

Load failures are kept until reported: ``attn_load_records``, ``attn_load_flush`` and
``attn_resume_loads`` return the failure, whichever comes first, and keep returning it.
``attn_resume_loads`` clears it and tries a new round.

Steps
-----

``attn_submit_step`` checks the step and returns ``ATTN_ERROR_ARGUMENT`` without sending anything when
a field is out of range.

====================================  ==========================================================
Field                                 Accepted
====================================  ==========================================================
``engine``, ``bank``                  0 or 1
``key_count``                         1 to 32,768
``window_first``, ``window_count``    count 0 to 32, ``window_first + window_count <= key_count``
``causal``, ``sliding_window``        0 or 1, and 0 on a board of version 1.0
``window_length``                     1 to 65,535 with ``sliding_window`` set, else ignored
``base_page``                         base page plus ``ceil(key_count / 32)`` at most 32,768
====================================  ==========================================================

The library keeps at most two steps of an engine on the board. With two outstanding it handles replies
until one of them completes, then sends the step and returns its step identity (counting from 1) at
once. ``depends_on`` is sent as given. ``attnctl run`` sets it with ``attn_pages_sequence``.

Results are matched by tag only, never by order. A rejection by the port can overtake the results of
earlier steps of its engine.

Step deadline and resend
~~~~~~~~~~~~~~~~~~~~~~~~

A step becomes stale when no result has arrived by its deadline, counted from the time it was sent:
``step_timeout_s`` plus STEP_TIMEOUT times 25 ns plus 400 ns (16 cycles of 25 ns) for every key of the
step and of the steps ahead of it on its engine. The library then sends STATUS, recording under the
STATUS request's own tag which stale steps that request covers (:doc:`protocol`, Tags and results).

* A STATUS reply showing no step held on the engine proves that no result can come for the covered
  steps. Their tags are freed and each is sent again under a new tag.
* A reply showing steps held leaves the step waiting under its tag for another deadline, because it
  may still be queued or waiting for its dependency.
* A result that arrives for the stale tag before a resend is the step's result.
* A stale step still counts as held until its result arrives or a STATUS reply proves it gone.

After ``retries`` resends the step completes with ``ATTN_ERROR_TIMEOUT``. A tag that no proof has freed
stays owned, and a result that arrives for it later is dropped, so it is never taken for another step.
The STATUS exchange waits for the link as in the resend rule of loads.

Results
~~~~~~~

``attn_next_result`` returns the next completed step in arrival order, waiting up to
``step_timeout_s``. Every step submitted comes back exactly once.

============================  ===========================================================================
Result                        Meaning
============================  ===========================================================================
``ATTN_OK``                   scored. Status bits 4 (uncorrectable), 5 (load conflict) and 6 (corrected)
                              are the caller's to read
``ATTN_ERROR_STEP_REJECTED``  status bit 1 (queue full), 2 (dependency not written within STEP_TIMEOUT),
                              3 (bad argument), 7 (bank not set since the last core reset) or 8 (key
                              cache not declared valid since the board reset), and ``window_count`` is 0
``ATTN_ERROR_CACHE_LOST``     status bit 9: a page of the step was read while the key cache was lost.
                              The status is 0x211 (bits 0, 4 and 9) when nothing else applies, and the
                              maxima, sums and window are not valid. The text asks for a reload, a
                              declaration and the step again
``ATTN_ERROR_TIMEOUT``        with ``step_id`` 0, nothing completed in time and the steps are still
                              outstanding. With a step identity, that step was given up after its
                              resends
``ATTN_ERROR_REPLY``          the step was answered with ERROR or a malformed result
``ATTN_ERROR_LOAD``           the step was abandoned because the board was reset under the handle
``ATTN_ERROR_ARGUMENT``       no step is outstanding
============================  ===========================================================================

``result.error`` repeats the return value. ``attn_steps_outstanding`` counts steps submitted and not yet
returned, so a caller collects every result with
``while (attn_steps_outstanding(board)) attn_next_result(board, &result)``, treating a time-out with
``step_id`` 0 as "not yet".

Step length at full rate
~~~~~~~~~~~~~~~~~~~~~~~~

With two steps held, an engine stays busy only if the step after next arrives before the queued step
ends. From the end of one step to the arrival of the one two behind it are the result's capture and
frame (68 cycles, and 9.4 us on the wire for a window of 32 keys), the host's turnaround, the step
request on the wire (8.98 us) and its 256 query words into the engine (6.4 us), about 25 to 33 us in
all plus the host's turnaround. At 400 ns a key, steps of about 150 keys keep an engine full with a
turnaround of 30 us, and shorter steps run below the full rate.

Performance counters
--------------------

``attn_read_counters(board, clear, counters)`` writes PERF_CONTROL with the snapshot bit, and with the
clear bit when ``clear`` is nonzero, then reads every snapshot register of :doc:`performance_counters`
into ``attn_counters``, each 48-bit counter from its LOW and HIGH registers. Because the snapshot
freezes every counter in one core cycle, the structure is consistent however long the reads take, and
snapshots taken with ``clear`` cover consecutive intervals with no cycle counted twice. The engine cycle
classes are indexed by ``attn_cycle_class`` (scoring, idle, page wait, dependency wait, constant wait,
back-pressure, overhead). A board without the counters answers PERF_CONTROL with register status 2, and
the call returns ``ATTN_ERROR_NO_REGISTER`` saying so. A core reset among the reads returns
``ATTN_ERROR_LOAD`` (Reset counts).

``attn_derive_figures(counters, figures)`` computes the figures below from one snapshot and sends
nothing. A figure whose divisor is 0 is 0.

==========================  ===================================================================
Figure                      Definition
==========================  ===================================================================
``seconds``                 CYCLE_COUNT / 40 MHz
``cycles_per_key``          CYCLE_COUNT / KEYS_SCORED of the engine
``busy_cycles_per_key``     (CYCLE_COUNT - idle cycles) / KEYS_SCORED of the engine
``share``                   each class's cycles / CYCLE_COUNT
``classes_add_up``          1 when the engine's seven classes add up to CYCLE_COUNT
``fill_mb_per_s``           PAGE_READ_WORDS * 4 bytes / ``seconds``, in 10^6 bytes a second
``load_mb_per_s``           LOAD_WRITE_WORDS * 4 bytes / ``seconds``
``sdram_share``             (fills + loads) / 500 MB/s, the SDRAM's 32 bits at 125 MHz
``rx_frames_per_s``         RX_FRAMES / ``seconds``, and ``tx_frames_per_s`` from TX_FRAMES
``rx_link_share_least``     ``rx_frames_per_s`` * 672 bits / 1000 Mb/s, and the same for tx
``latency_mean_cycles``     PAGE_READ_LATENCY_SUM / PAGE_READS, in core cycles
``latency_mean_us``         the same in microseconds (25 ns a cycle)
``latency_largest_us``      PAGE_READ_LATENCY_LARGEST in microseconds
==========================  ===================================================================

The counters count frames and not bytes, so the link share is a lower bound that takes every frame at
the least that a frame occupies on the wire, 64 bytes with its preamble and inter-frame gap (84 bytes).
In a snapshot of a quiet engine the scoring
cycles are 16 times KEYS_SCORED, so ``busy_cycles_per_key`` above 16 is the price of the waits and the
overhead that the shares break down.

Resets and recovery
-------------------

The library learns of a reset of the board from RESET_COUNT, from the sequences in LOAD_ACK and STATUS
replies and from STEP_RESULT status bits 7 to 9. It resumes by itself only where the board kept every
acknowledged load and its sequence. Otherwise it reports, and the caller recovers, because only the
caller knows which banks and pages the board should hold. The library never rewrites a bank, reloads a
page or declares the key cache valid on its own, so a reset that lost steps is never hidden behind a
replay. The table gives the rule on a board of version 1.4 or later.

============================  ====================================  ======================================
Event                         Library                               Caller
============================  ====================================  ======================================
link drop in mid-load         resumes: the resend rule sends the    sees nothing
                              loads after the acknowledged one, as
                              after a lost receive clock
sdram reset in mid-load       resumes: the board drops its          sees nothing
                              unacknowledged loads and expects
                              LOAD_ACKNOWLEDGED + 1, which the
                              resend rule sends
sdram reset in mid-step       reports: a page read in flight        submits the step again, because the
                              completes poisoned, and the step      SDRAM kept its keys
                              returns ``ATTN_OK`` with status bit
                              4
PLL B lock loss (key cache    reports ``key cache lost`` at the     ``ATTN_ERROR_CACHE_LOST`` from that
lost), at any time            next call, and the steps that read a  call and for those steps, then loads
                              page after it with status bit 9       every page that its steps read, calls
                                                                    ``attn_declare_cache_valid`` and
                                                                    submits the steps again
core reset (soft, or PLL A    reports ``board reset detected`` at   ``ATTN_ERROR_LOAD`` from that call,
lock loss), at any time       the next call, or at the next         the load calls and every outstanding
                              LOAD_ACK or STATUS reply whose        step, then recovers (below)
                              sequences show it
board reset, at any time      reports ``board reset detected`` as   as for a core reset, and recovers with
                              for a core reset, with the key cache  the whole cache
                              lost beside it
step rejected with bit 7      reports, and detects a board reset    writes the bank with
                              when the bank was set on this handle  ``attn_write_bank`` and submits the
                                                                    step again, or recovers after a
                                                                    detected reset
step rejected with bit 8      reports (the next call finds the      loads every page that its steps read,
                              loss in RESET_COUNT)                  calls ``attn_declare_cache_valid`` and
                                                                    submits the step again
link drop in mid trace drain  nothing to resume: register requests  ``attnctl trace wait`` keeps polling
                              time out after their retries, and     until the link returns or its own
                              the drain goes on over the USB        time-out passes, and the capture file
                              bridge                                receives the whole drain
============================  ====================================  ======================================

On a board without RESET_COUNT a core or board reset is found only by the sequences, by bit 7 of a step
on a bank set through the handle, and by bit 8 of a step after the handle declared the key cache valid,
which counts as a board reset. A core reset under steps alone is then found once a step's deadline
sends STATUS, and a key cache loss without a core reset is not found before a step is rejected.

Reset counts
~~~~~~~~~~~~

The handle keeps the last RESET_COUNT that it saw, from the STATUS reply of ``attn_open`` on. Every call
that talks to the board first sends STATUS and compares word 5 of the reply with that count, so it
reports a reset that happened since the handle's previous call, also on a handle with no loads and no
steps. Every later STATUS reply to the handle, including those of the resend rule and of step
deadlines, is compared in the same way. A field that moved forward (by 1 to 32,767 modulo 2^16) is
taken as news, and a field that seems to move back belongs to a late copy of an older reply and is
ignored.

=========================  ===================================================================
Field moved                Handle
=========================  ===================================================================
core resets [31:16]        detects a board reset as above, with either field moved beside it
key cache losses [15:0]    detects a key cache loss: the handle forgets its declaration, the
                           next ``attn_load_records`` begins a new reload, and
                           ``attn_submit_step`` returns ``ATTN_ERROR_CACHE_LOST`` until
                           ``attn_declare_cache_valid`` succeeds
=========================  ===================================================================

The call that finds the move returns ``ATTN_ERROR_LOAD`` or ``ATTN_ERROR_CACHE_LOST`` with the detection
text, which contains ``board reset detected`` or ``key cache lost`` and both counts, before it sends
anything else. Loads, steps and the declaration wait for a dropped link during this STATUS exchange as
the resend rule does, up to ``ready_timeout_s``, and the other calls retry it as a register request.
``attn_read_counters`` also compares the count once its reads are done, because a core reset among them
returns every snapshot register to 0. Calls that only return what the handle already holds
(``attn_next_result`` with a result waiting, ``attn_pages_sequence``, ``attn_next_numerics_warning``
and the like) send nothing. The check costs one STATUS exchange a call.

A reload is the set of loads from the first ``attn_load_records`` after the open, a declaration or a
detected key cache loss up to the next ``attn_declare_cache_valid``. The handle takes the key cache
losses field read by the first load call of the reload and compares it with word 5 of the STATUS reply
that follows the declaration's CONTROL[16] write. If it moved, a PLL B lock loss or a board reset came
during the reload or inside the declaration, the pages loaded before it are gone, and the declaration
fails with the detection (review rows D17 and D18).

A write of CONTROL with the core reset bit through the handle counts as a detected reset, whether or
not its reply arrives, because the reset can act before the reply is sent.

A handle that detected a reset keeps answering register and STATUS calls, so the caller can look at the
board, but ``attn_load_records``, ``attn_load_flush``, ``attn_resume_loads``, ``attn_submit_step`` and
``attn_declare_cache_valid`` return ``ATTN_ERROR_LOAD`` with the detection text, because its sequences
no longer match the board. The recovery is:

#. ``attn_close`` the handle and ``attn_open`` a new one, which reads LOAD_EXPECTED afresh. The open can
   time out for a while, because the host port holds the PHY in reset for 13.1 ms after a core reset.
   IP_ADDRESS and UDP_PORT are back at their reset values.
#. ``attn_wait_ready``, then ``attn_read_status``. ``key_cache_valid`` 0 means that the board was reset
   and the SDRAM contents are lost.
#. ``attn_write_bank`` for every bank in use, and STEP_TIMEOUT if it was changed.
#. After a core reset the SDRAM kept every acknowledged load, so the loads after the old handle's
   ``attn_acknowledged_sequence`` are sent again. After a board reset, and when
   ``attn_declare_cache_valid`` itself returned the detection, the whole cache is loaded. A
   caller that keeps no record of its loads loads the whole cache, as ``attnctl load`` does.
#. After a board reset, ``attn_declare_cache_valid``.
#. The steps that came back with ``ATTN_ERROR_LOAD`` are submitted again.

A key cache loss without a core reset keeps the handle, its banks and its sequences. The caller loads
every page that its steps read on the same handle, calls ``attn_declare_cache_valid`` and submits again
the steps that came back with ``ATTN_ERROR_CACHE_LOST``. A loss found during the reload fails that load
call, and the reload starts again from its first page.

A reset that comes while a call waits (for a result, for room in the load window, or for the flush) is
found by that call only if a STATUS reply or LOAD_ACK arrives in the wait, and otherwise by the next
call. A core reset under steps alone is found at the latest when a step's deadline sends STATUS. On a
board without RESET_COUNT, when nothing was acknowledged on the handle and it started at sequence 1, a
core reset in mid-load leaves sequences that cannot be told from lost loads. The resend rule then sends
the loads from 1 again and the board writes them, and the reset shows only at the next step, as bit 7.

``attn_declare_cache_valid`` checks RESET_COUNT, waits like ``attn_load_flush`` until every load sent is
acknowledged, reads CONTROL and writes it back with bit 16 set, which keeps the engine enables. It then
sends STATUS, whose sequences must still be the handle's and whose key cache losses must still be those
of the reload's start. A board reset or a PLL B lock loss between the flush and the write, or a write
resent after a lost reply that reaches such a reset in between, declares a board that has lost its
cache, and the STATUS reply shows it. The call then returns ``ATTN_ERROR_LOAD`` (board reset) or
``ATTN_ERROR_CACHE_LOST`` with the detection text, and the caller loads the whole cache again whatever
``key_cache_valid`` reads, because the write may have cleared the flag after the reset. A reset after
the STATUS reply sets the flag again and moves RESET_COUNT, so the next call finds it. The board does not check
the pages, so the caller declares only after loading every page that its steps read. ``attnctl load``
declares after its flush. ``attnctl run --keys`` declares before its first step, because each of its
steps depends on the loads of its own pages, which the run sends before the step.

File formats
------------

Every file is binary and little-endian, with fixed records.

Key file
~~~~~~~~

A key file (``.keys``) holds keys of both heads, as floats or as records.

=======  ========  ===============================================================
Offset   Type      Content
=======  ========  ===============================================================
0        4 bytes   magic ``AKEY``
4        u16       version, 1
6        u16       kind: 0 float32 elements, 1 quantized records
8        u32       key count ``N``
12       u32       context origin ``O``
16       entries   ``N`` entries of 264 bytes (kind 0) or 44 bytes (kind 1)
=======  ========  ===============================================================

=======  ===============  ============================================================
Offset   Type             Entry content
=======  ===============  ============================================================
0        u32              rotary position ``p``, with ``p - O`` below 32,768
4        u16              key head, 0 or 1
6        u16              zero
8        64 x f32         elements (kind 0), quantized by the rule above
8        36 bytes         record (kind 1), passed through
=======  ===============  ============================================================

A later entry for the same head and position replaces an earlier one. A file with bytes after its last
entry, an element that is not finite, or a key outside the cache is rejected.

Workload file
~~~~~~~~~~~~~

A workload file (``.work``) holds the two bank configurations and the steps.

=======  ===========  =============================================================
Offset   Type         Content
=======  ===========  =============================================================
0        4 bytes      magic ``AWRK``
4        u16          version, 1
6        u16          zero
8        u32          step count ``M``
12       u32          query fraction ``qf``
16       36 words     bank 0 configuration
160      36 words     bank 1 configuration
304      steps        ``M`` steps of 2,112 bytes
=======  ===========  =============================================================

A bank configuration is the pairing (u32), key fraction (u32), score multiplier (i32), score shift (u32)
and 32 phase increments (u32), frequency 0 first. A step is 16 words followed by 512 float32 queries,
query head ``h`` element ``e`` at ``64 h + e``, each turned into a query element by
``attn_query_element(value, qf)``.

=====  =======================================================================
Word   Content
=====  =======================================================================
0      engine, which is also the key head (0 or 1)
1      bank (0 or 1)
2      flags: bit 0 causal, bit 1 sliding window
3      sliding-window length ``W``
4      query position
5      position of the first key
6      key count
7      window first key
8      window count
9      context origin ``O``
10-15  zero
=====  =======================================================================

The step's keys are those of its head from cache index ``first_position - O`` on. A step whose first
index is not a multiple of 32, whose keys run past index 32,767, or whose fields are outside the
ranges of ``attn_submit_step`` is rejected when the file is read.

Results file
~~~~~~~~~~~~

A results file (``.csv``) has the header line
``step,tag,engine,status,key_count,corrected,head,maximum,sum,window_first,window_count,window_scores``
and one line for each step and query head, in step order, with decimal integers.

=================  ==============================================================================
Column             Content
=================  ==============================================================================
``step``           index of the step in the workload file, from 0
``tag``            tag of the request that was answered
``engine``         engine of the reply
``status``         STEP_RESULT status word
``key_count``      key count of the reply
``corrected``      corrected errors of the step (word 28)
``head``           query head, 0 to 7
``maximum``        the head's maximum, signed Q16.16
``sum``            the head's 40-bit sum, Q16.24
``window_first``   window first key
``window_count``   window count
``window_scores``  the head's ``window_count`` scores joined by ``;``, empty for none
=================  ==============================================================================

A step without a result (given up, or abandoned at a board reset) has no lines.

attnctl
-------

::

   attnctl [--board ADDRESS:PORT] [--sim-clock ADDRESS:PORT] [--reply-timeout S] [--retries N]
           [--step-timeout S] [--ready-timeout S] [--load-window N] [--wall-limit S] COMMAND ...

Options come before the command. ``--board`` defaults to ``ATTN_BOARD``, else to the reset address of
the board, 192.168.1.100:31249. ``--sim-clock`` defaults to ``ATTN_SIM_CLOCK``. The time options set the
fields of the same name (``--wall-limit`` sets ``wall_limit_s``). The exit status is 0 on success, 1 on
a mismatch or an error returned by the library, and 2 on bad usage. Every library error is printed
with ``attn_result_text`` and ``attn_last_error``.

===================  ================================================================================
Command              Action
===================  ================================================================================
``status``           ``attn_read_status``, one ``name value`` line each, RESET_COUNT as
                     ``reset_count key_cache_losses N core_resets M``
``read``             ``read ADDRESS`` prints the register as 8 hexadecimal digits
``write``            ``write ADDRESS VALUE`` writes the register
``version``          prints VERSION raw and as major.minor.patch
``wait-ready``       opens the board, retrying until ``ready_timeout_s`` on the simulation clock, then
                     ``attn_wait_ready`` and the lines of ``status``
``load``             ``load KEYFILE`` quantizes float keys, loads every key by the cache layout in cache-key
                     order, flushes, declares the key cache valid and prints the loads, sequences and
                     rate
``run``              ``run WORKFILE --results OUT.csv [--keys KEYFILE] [--trace-arm]`` writes both banks,
                     runs every step, writes the results and prints the rate seen from the host
``compare``          ``compare WORKFILE KEYFILE RESULTS.csv [--each-step]`` checks the results against the
                     model and the reference
``generate``         ``generate --seed S --context N --steps M [--masked] [--origin P] --keys OUT.keys
                     --work OUT.work`` writes a key file and a workload file
``stats``            ``stats [--clear]`` takes a snapshot of the performance counters, optionally
                     clearing them, and prints it with the figures of ``attn_derive_figures``
``numerics-rule``    ``numerics-rule --key-scale-max X --query-max Y`` prints the settings of
                     ``attn_numerics_rule`` and needs no board
``import``           turns a model's NumPy arrays into a key file and a workload file (import, below)
``trace``            the trace commands of :doc:`trace_host`
===================  ================================================================================

run
~~~

``run`` keeps one queue of steps per engine and always sends the earliest waiting step of an engine that
holds fewer than two, so a full engine never holds back the other. With ``--keys`` the key cache is
declared valid after the banks are written, and the cache is loaded beside the steps: before each step every key of its range not yet loaded is sent, and the rest of the
file after the last step. Each step depends on ``attn_pages_sequence`` of its own pages. A step rejected
with status bit 2 (its dependency came late) is sent once more after every load is acknowledged and
counted as sent again. Every warning of ``attn_next_numerics_warning`` is printed as ``attnctl: warning:``
and its text, and leaves the exit status as it is. ``--trace-arm`` arms the trace (``attnctl trace arm``) after the banks are
written, so that no second process talks to the board during the run.

The rate printed is the keys of every scored step divided by the time from the first step sent to the
last result, on the simulation clock with ``--sim-clock``. It includes the loads sent beside the steps
and the host's turnaround. ``run`` exits with 1 when a step failed or was rejected, or a result has
status bit 4 or 5, after writing every result it has.

compare
~~~~~~~

``compare`` quantizes a float key file with ``attn_quantize_key``, rebuilds each step's inputs as the
board received them and runs the bit-exact model. Every result line must match the model bit for bit:
the engine, key count and window, the maximum and sum of each head and every window score, with status
bit 0 set and bits 1 to 5 clear. The model is then measured against the double-precision reference with
the bounds of :doc:`numerics` (angle 6.0e-4 rad, magnitude 6.0e-4, score 3.0e-2 log2, maximum 2.0e-2
log2, sum 5.0e-3 relative, no saturated key element). For a step with fewer than 1,024 visible keys the
maximum is held to the score bound and the sum to ``2^(2 * 3.0e-2) - 1 = 4.25e-2``, as that chapter
states. The first ten differences are printed, then the worst errors of
each group of steps and ``result match`` or ``result MISMATCH``. Any difference, a missing line or a step
outside the bounds gives exit status 1. With ``--each-step`` every step also gets a line with its engine,
key count and visible keys, its angle, magnitude, score, maximum and sum errors, its saturated key
elements, and whether it lies within the bounds it is held to, which are printed with it.

generate
~~~~~~~~

``generate`` draws keys and queries from a seed with the statistics of the model's workloads
(:doc:`numerics`, Reference and error bounds): per-channel gains and offsets, outlier channels 5, 21,
38 and 60 twelve times larger, and a shared direction that about 2% of keys follow strongly, drawn
separately for each key head. It writes ``N`` float keys of each head at positions ``P`` to
``P + N - 1`` (``--origin P``, default 0) and ``M`` steps that alternate between the engines, each
engine alternating between the banks.

=================  ========================================================================
Item               Choice
=================  ========================================================================
bank 0             interleaved pairing, base 10,000 frequency schedule
bank 1             split-half pairing, base 500,000 frequency schedule
key fraction       largest with ``7 * sqrt(2) * max scale * 2^kf <= 131071``, both banks
query fraction     the power of two that brings the largest query element near 32,767
score scaling      multiplier and shift chosen as in the model's workloads
decode step        the key count grows by one a step to ``N`` at the engine's last step, the
                   query at the last key, window on the last 32 keys
``--masked``       every engine's steps cycle through decode, causal with the query in the
                   middle, sliding window alone with ``W`` a third of the keys, and both
                   masks on keys from the second page with ``W`` half the keys
=================  ========================================================================

import
~~~~~~

``import`` takes the keys and queries of one attention layer as a model dumps them with NumPy and writes
a key file and a workload file, which ``load``, ``run`` and ``compare`` take like any other.

::

   attnctl import --key-array K.npy --query-array Q.npy --positions P.npy --pairing interleaved|split-half
                  (--rope-base B | --inverse-frequencies F.npy) [--key-heads A,B]
                  [--grouping contiguous|strided] [--origin O] --keys OUT.keys --work OUT.work

=========================  ====================================  ==========================================
Array                      Shape                                 Type
=========================  ====================================  ==========================================
``--key-array``            (tokens, key heads, 64), 1 to 32,768  float16 or float32
                           tokens
``--query-array``          (steps, query heads, 64)              float16 or float32
``--positions``            (steps,)                              integers from 0 to 2^32 - 1
``--inverse-frequencies``  (32,)                                 float16, float32 or float64, radians per
                                                                 position, finite and at least 0
=========================  ====================================  ==========================================

The arrays are read by the project's own reader (``host/tools/npy.cpp``). It takes format versions 1.0,
2.0 and 3.0, little-endian and big-endian types (``<`` and ``>``) and C or Fortran element order. It
rejects, with a message that names the file, another magic or version, a header other than the
dictionary of ``descr``, ``fortran_order`` and ``shape``, a structured, object, complex, boolean, string
or native-order type, and data shorter or longer than the shape needs. A type or shape that the array's
role does not take, a value that is not finite and a step position without a key are rejected in the
same way. Nothing is written when an input is rejected, and the exit status is then 1.

Token ``t`` of key head ``A`` becomes the key of engine 0 at position ``O + t`` (cache index ``t``), and
token ``t`` of key head ``B`` the key of engine 1 (``--key-heads``, default ``0,1``, ``--origin``, default
0). The 64 elements keep the order of the array. Interleaved pairing rotates elements ``2i`` and
``2i + 1`` with frequency ``i``, as rotary embeddings in the GPT-J form do, and split-half pairing rotates
``i`` and ``i + 32``, as the rotate-half form does. The elements are never permuted, because the two
quantization groups (elements 0 to 31 and 32 to 63) must stay those of the model, so ``--pairing`` must
name the form that the model uses.

With ``Hq`` query heads and ``Hk`` key heads, each key head has ``G = Hq / Hk`` query heads, which must
be 1 to 8. Contiguous grouping (the default) gives key head ``k`` the query heads ``k G`` to
``k G + G - 1``, and strided grouping gives it ``k``, ``k + Hk`` and so on to ``k + (G - 1) Hk``. Query head
``j`` of the engine (0 to ``G - 1``) carries the ``j``-th of them, and heads ``G`` to 7 get zero queries,
so their results are those of a zero query.

Each row ``s`` of the queries becomes two steps, engine 0 and then engine 1, with engine ``e`` on bank
``e``. Both are decode steps at query position ``p_s``: keys from position ``O`` to ``p_s``, no mask, and the
score window on the last 32 keys, or on all of them when there are fewer.

The phase increment of frequency ``i`` is ``round(frac(w_i / (2 pi)) * 2^32) mod 2^32``, where ``w_i`` is
``B^(-2i/64)`` computed in double precision for ``--rope-base B``, or element ``i`` of the inverse
frequencies. Both banks take the same pairing and increments. The rounding leaves the phase of position
``p`` within ``p * 7.3e-10`` rad of the model's (2.4e-5 rad at position 32,768). ``compare`` does not see
this error, because the reference rotates with the increments. A model that computes its frequencies in
float32 should pass them as a file, because ``B^(-2i/64)`` in float32 moves the phase of base 10,000 by up
to 3.4e-4 rad at position 32,767.

The fixed-point settings follow the numerics rule above. The query fraction comes from the largest
magnitude of the served query heads over every step, and each bank's KEY_FRACTION from the largest
quantized key scale of its own key head (2^-24 for a head of zero keys). SCORE_SHIFT and
SCORE_MULTIPLIER follow from both. The import fails when the rule has no setting or every served query
element is zero. It then checks every step with ``attn_numerics_check`` as ``attn_submit_step`` will,
with the largest scale of the step's own keys (those that ``run --keys`` has loaded before it) and its
query elements, and prints ``attnctl: warning: step N:`` and the finding whenever a bank's findings
change. ``run --keys`` prints the same findings when it runs the workload.

The summary gives the query heads of each engine, the pairing and grouping, the query fraction, each
bank's settings and largest key scale, the 32 phase increments in hexadecimal and the number of steps
with a warning. Keys must lie at consecutive positions from one origin, and the import makes decode
steps only, without masks.

``make host-import-test`` (in CI) runs the reader on arrays of every accepted type, byte order, element
order and format version that ``tools/write_npy.py`` writes with NumPy, and on 20 malformed or
unsupported files, each of which must give its message. It then imports generated arrays in both
float types, byte orders and element orders with both groupings, checks the key and workload files
against the arrays element by element and the settings against the rule, runs an import through ``run``
and ``compare --each-step`` against the fake board, checks the warnings against those of ``run``, and
rejects 26 bad inputs without writing a file. Four faults planted in copies of the reader (byte order
and Fortran order ignored, short data accepted, subnormal float16 values misread) and one in the import
(frequencies taken as half turns) must each fail it.

Co-simulation and time-outs
---------------------------

In co-simulation the board is the top-level testbench with its bridge (:doc:`cosimulation`), which runs
far slower than the board. ``--sim-clock HOST:PORT`` gives the library a clock that sends ``time`` to
the bridge's control port and reads simulated time from the reply, so every time-out means the same
simulated time as on the board, and nothing else differs. A clock request that gets no answer is sent
again every 200 ms, and after 30 s of wall time the clock reports a failure, which ends the waiting
call with ``ATTN_ERROR_SOCKET`` instead of leaving it on a simulation that has stopped.

The defaults are made for a board. A simulation runs about 100 to 200 us of simulated time per wall
second, so a lost step waits out 5 s of ``step_timeout_s`` and 1 s of STEP_TIMEOUT, many hours of
wall time. Runs that lose datagrams on purpose therefore use short times, for example
``--reply-timeout 0.0003 --step-timeout 0.0005 --ready-timeout 0.005``, with ``--wall-limit`` as a
guard, and write STEP_TIMEOUT to match.

Limits
------

* A tag whose reply never arrives stays owned by the handle. The counter skips it, and 65,536 tags
  leave room for any run, but a handle that loses replies for a very long time should be reopened.
* A STATUS reply with the link down is not waited out beyond ``ready_timeout_s``. The round then counts
  as one without progress.
* On a board without RESET_COUNT (version 1.0 to 1.3), a core or board reset under a handle that has
  loaded nothing, has no step outstanding and sends no further step is not noticed by that handle, and
  a PLL B lock loss during a reload is not seen before the declaration.
* A field of RESET_COUNT that moves by 32,768 or more between two replies that the handle sees is
  taken as a late reply and ignored. That takes 32,768 resets between two calls.
