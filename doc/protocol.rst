Load and page-ring protocols
============================

Keys reach the SDRAM through key loads from the host, and steps read them
back through the page DMA into each engine's page-store ring. Two protocols
keep these in order. The load protocol decides which loads are written and
acknowledged, and when a step may read. The page-ring handshake hands pages
between the DMA and the engine. Both are model-checked in Murphi
(``formal/load_protocol.m`` and ``formal/page_ring.m``, run by ``make
model``), and the rules below include what those models required.

Load, acknowledge and resume
----------------------------

Every key load carries a 32-bit sequence number. The host port holds the
expected sequence (``LOAD_EXPECTED``) and the memory path holds the written
sequence, which is also the acknowledged sequence (``LOAD_ACKNOWLEDGED``).
Sequences are compared as serial numbers, so ``a`` is after ``b`` when
``a - b`` modulo 2^32 is between 1 and 2^31 - 1.

.. list-table:: Load acceptance
   :header-rows: 1

   * - Sequence received
     - Action
     - Reply
   * - equal to expected
     - accepted, expected advances by one, the keys are written
     - LOAD_ACK status 0 once the keys are in the SDRAM
   * - before expected (already accepted), or exactly 2^31 from it
     - dropped, never written again
     - LOAD_ACK status 1 at once, with the current acknowledged sequence
   * - after expected (a gap)
     - dropped
     - LOAD_ACK status 2 at once, with the current acknowledged sequence

The memory path writes accepted loads in sequence order and moves the
written sequence to a load only after its last word is in the SDRAM. A load
is written as soon as its words are present. Waiting loads may share a burst,
but a load is never held back for more data, so a lone one-key load is
written and acknowledged without further traffic.

Acknowledgements are cumulative. Word 1 of every LOAD_ACK carries the
acknowledged sequence, so a host that misses a reply still learns of every
earlier load. The port answers each load with a reply of its own.

A dropped link or a lost rx_clk loses only the frame on the wire. Frames
already committed to the receive FIFO are processed as usual, and the loaded
pages and the core are untouched. The host resumes by resending every load
after the last acknowledged one. Loads in that range that were accepted but
not yet written are answered with status 1 and are acknowledged with status
0 when their write completes. If that reply is lost as well, the status 1
reply to the next resend carries the advanced acknowledgement.

A repeated load must never be written again. The models show why: when
load 1 is resent after load 2 has overwritten the same key, rewriting load 1
restores the older key and a step that depends on load 2 scores stale data.

Step dependencies and timeout
-----------------------------

Each step names the sequence of the last load it depends on (word 7 of
QUERY_STEP). The engine issues no page fetch for the step, including the
DMA's run-ahead fetches while an earlier step is still scoring, until the
written sequence has reached that dependency (``written - depends_on``
modulo 2^32 below 2^31). Fetches are issued in acceptance order, so a queued
step never reads ahead of the step in front of it.

A step that waits longer than ``STEP_TIMEOUT`` core cycles for its
dependency is rejected with status bit 2 and no window. The default of
40,000,000 cycles (1 s) is far longer than any write, so a timeout means that
the dependency was lost or never sent. A timeout set below the write latency
of the memory path can reject a step whose load is already accepted. That
costs a resend but never scores stale data.

Load conflicts
--------------

Status bit 5 of STEP_RESULT reports a load conflict. It is set when a load
whose sequence is after the step's dependency writes a key that the step
will score and that the DMA has not read yet, at any time from the step's
acceptance to its last read. Loads at or before the dependency never set it.
Without that exclusion the bit would be set on every step accepted before
its own dependency is written, which is the normal pipelined case. A load
that an sdram reset drops sets it only if a WRITE of it reached the SDRAM
before the reset, because only then has a key changed. The host's resend of
a dropped load is a new write and is judged as one.

.. list-table:: Key overwritten by a load after the dependency
   :header-rows: 1

   * - Write of the later load
     - Key scored
     - Bit 5
   * - before the step is accepted
     - new or old (order free)
     - clear
   * - after acceptance, before the DMA reads the key
     - new
     - set
   * - after the DMA has read the key
     - old
     - clear

The first row is left to the host. A host that wants a definite result makes
the step depend on the last load that it sent to the step's keys.

Tags and results
----------------

Every request carries a 16-bit host-chosen tag, echoed in its replies. The
host matches a STEP_RESULT to its step by tag only. Results of accepted steps
leave each engine in acceptance order, but a step rejected by the host port
(queue full, bad argument) is answered at once, ahead of the results of
steps accepted before it, so reply order is not request order.

A result or a step request can be lost. After a timeout the host marks the
step's tag stale and may resend the step under a new tag. A stale tag is
reused only after the host has proof that no reply with it can still arrive:

* its result (or rejection) has arrived, or
* a STATUS reply shows zero steps queued or running on that engine, and the
  STATUS request was sent after the tag went stale for that same step.

The engine's step count in STATUS must drop only once the step's
STEP_RESULT is in the transmit queue, and the port must answer requests in
the order received, so a STATUS reply always follows every result that it
counts as finished.

The second condition is per step, not per tag. The load model found this
sequence with a status rule keyed by tag alone: the host gives up on a step
with tag 0 and sends STATUS, the late result frees tag 0, a new step reuses
it and goes stale, and the old STATUS reply then frees tag 0 while the new
step is still running. Its result later arrives with a tag the host has
given to no step. The host therefore records, for each STATUS request (by
that request's own tag), which stale steps it covers.

Page-ring handshake
-------------------

Each engine's page store is a ring of 64 page slots with a valid bit each.
The engine keeps an issued counter and a released counter, and the memory
path keeps its own 6-bit slot counter per engine.

.. list-table:: Ring state
   :header-rows: 1

   * - Item
     - Owner
     - Width
     - Update
   * - ``page_valid[63:0]``
     - page store
     - 64
     - set by ``page_fill_done``, cleared by ``page_release``
   * - slot counter
     - memory path
     - 6
     - +1 per committed fetch, names the slot that the fetch fills
   * - issued count
     - engine
     - 7
     - +1 per committed fetch
   * - released count
     - engine
     - 7
     - +1 per release, its low 6 bits name the slot being read
   * - step queue
     - engine
     - 2 entries
     - pages fetched and pages scored per step

The engine requests a fetch (``fetch_valid``) for the next page in ring
order when the step that owns it has its dependency met and fewer than 64
pages are issued and not released. The issued and released counters are one
bit wider than a slot index, because with 64 pages outstanding a 6-bit
difference reads as an empty ring and the DMA would overwrite a page that
the engine holds. The fetch is committed in the cycle that ``fetch_ready``
is asserted, and the memory path fills slots in the same order. The engine
reads the slot at its released count once it is valid and releases it in
the cycle of the page's last key. The free-slot test uses the registered
released count, so a slot released in one cycle can be fetched in the next.

The DMA runs ahead into the queued step as soon as every page of the
running step has been fetched, so the queued step's first pages are in the
ring when the running step's last page is released. The engine then starts
the next page in the following cycle.

Checked properties
------------------

.. list-table:: Load model
   :header-rows: 1

   * - Property
     - Kind
   * - a step never scores a key older than its dependency requires
     - data
   * - a key overwritten after acceptance and before its read is scored new
       only with bit 5 set
     - data
   * - loads are written in sequence order, each exactly once
     - order, ownership
   * - an acknowledgement is sent only after the load and every earlier one
       are written
     - order
   * - the acknowledged sequence is never ahead of the written one, nor the
       written ahead of the accepted one
     - order
   * - a result is never taken for another step, and no result arrives for a
       free tag
     - ownership
   * - from every state the run can finish, with every load acknowledged and
       the step after a single one-key load scored
     - liveness
   * - no state without a successor before the run has finished
     - deadlock

.. list-table:: Page-ring model
   :header-rows: 1

   * - Property
     - Kind
   * - the DMA never takes or fills a slot that is valid, being read or
       already being filled
     - ownership
   * - every issued page is either being filled or valid, and the DMA's slot
       counter follows the engine's issue count
     - ownership
   * - each page is read exactly once, in order, and belongs to the running
       step
     - data
   * - no page is fetched before its step's dependency is written
     - data
   * - the engine idles only while its next page is still being fetched or
       filled
     - bubble
   * - the queued step fetches only after every page of the running step is
       fetched
     - order
   * - from every state every accepted step can finish
     - liveness

Each model also runs with planted faults (``make model-fault-check``):
rewriting a repeated load, run-ahead reads that ignore the dependency, a
STATUS reply that frees tags by tag alone, a memory path that holds a lone
load, ring counters without the extra bit, a free-slot test off by one, and
fetches that ignore the dependency. Every one must stop the verifier on the
named property.

Model limits
------------

The load model has one engine, two loads to one key, two steps of one key
each (after load 1 and after load 2), two tags, three step sends, a receive
FIFO of one frame, a transmit queue of one reply, a load queue of two and
3-bit sequence numbers
starting just before the wrap (loads 7 and 0). Every sequence compare is
modular, so that start stands for every start. The timeout is abstracted to
"may expire while the dependency is not yet accepted". It leaves out
register accesses (including writes to ``LOAD_EXPECTED``), malformed and
bad-argument requests, keys per load above one, partial pages, combined
bursts, the second engine, SECDED and resets of any domain. The
acknowledgement status code and bit 5 are checked where they are made
rather than at the host. The model sends one LOAD_ACK for all the loads
written since its previous one, where the port sends one for each load.

The page-ring model has 3 slots, steps of one or two pages, a queue of two
steps and an unbounded stream of steps with 2-bit identities. Memory latency,
``fetch_ready`` and the length of each page are free choices in every cycle.
It leaves out load write events (covered by the load model), the angle
generator's prepare handshake, SECDED and resets, and it does not prove the
full rate, which depends on the ring depth against the DMA's latency.

Top-level test cases
--------------------

Every counterexample and every outcome that the models had to decide is a
case for the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Stimulus
     - Expected outcome
   * - repeated load after overwrite
     - loads 1 and 2 to one key, the link drops before either LOAD_ACK,
       the host resends loads 1 and 2, then a step that depends on load 2
     - both resends get status 1 and are not written, the step scores load
       2's key
   * - lost load, dependent step
     - load 1 lost (CRC error), step depending on load 1 sent, load 1
       resent after a delay
     - the step waits, then scores load 1's keys with bit 5 clear
   * - dependency timeout
     - as above with load 1 never resent and ``STEP_TIMEOUT`` short
     - STEP_RESULT with bit 2 set and no window, next step accepted
   * - run-ahead gated
     - a long step running, a queued step whose dependency load to its own
       page is still being written
     - no read of the queued step's pages reaches the SDRAM before that
       write, the queued step scores the new keys
   * - single one-key load
     - one KEY_LOAD of one record, then a step depending on it, then no
       traffic
     - LOAD_ACK status 0 and the step result arrive
   * - conflict after acceptance
     - step accepted, then a load after its dependency overwrites an
       unread key of the step
     - new key scored with bit 5 set, or old key scored
   * - conflict on a read key
     - as above but the overwritten key has been read
     - old key scored, bit 5 clear
   * - conflicting load dropped
     - step held, a load after its dependency enters the command order
       ahead of the step's read of its keys, and an sdram reset drops the
       load
     - old key scored with bit 5 clear when no WRITE of the load reached
       the SDRAM, bit 5 set when one did
   * - step before its own dependency
     - step sent ahead of the load it depends on
     - the step waits and scores the load's keys, bit 5 clear
   * - overwrite before acceptance
     - a load after the step's dependency overwrites a step key before the
       step is sent
     - either key may be scored, bit 5 clear
   * - stale STATUS reply
     - a STEP_RESULT is delayed past the host's timeout, STATUS sent, the
       tag reused and timed out again, the old STATUS reply delivered
     - the host keeps the new step's tag, the new result is matched to the
       new step
   * - rejection overtakes results
     - two steps accepted on one engine, a third sent while both are
       queued
     - the third's rejection (bit 1) arrives before the first two results,
       all matched by tag
   * - status count ordering
     - STATUS requested in the cycle a step finishes
     - if STATUS shows the step gone, its STEP_RESULT precedes the STATUS
       reply
   * - gap in sequence
     - load 3 sent before load 2
     - load 3 gets status 2 and is not written, loads 2 and 3 resent are
       accepted
   * - sequence wrap
     - ``LOAD_EXPECTED`` set to 0xFFFF_FFFF, loads 0xFFFF_FFFF and 0, steps
       depending on each
     - both loads accepted and acknowledged, each step waits for its own
   * - drop with committed frames
     - link drop while the receive FIFO holds committed loads and a frame
       is on the wire
     - committed loads are written and acknowledged, the cut frame is lost
   * - ring full
     - 64 pages fetched and not released (engine stalled by a long page)
     - no 65th fetch until the first release, no slot overwritten
   * - step boundary
     - two queued steps of one page each and one key per page, back to back
       across the ring wrap
     - each page read once in order, no idle cycle between steps while the
       next page is valid
   * - queued step waits at the boundary
     - the running step ends while the queued step's dependency is unmet
     - the engine idles, then fetches and scores when the written sequence
       reaches the dependency
