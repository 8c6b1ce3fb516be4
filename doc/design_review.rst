Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. Each row is a failing case that the review could show, its severity, the fix that is now
part of the specification, and the test or run that covers it. Whether each test passes at a given
commit is recorded in the README's status and known issues.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lost load frame is followed by a step that waits only for loads received, so it scores stale
       keys with clean status. The read-ahead for a queued step can also overtake an earlier load to the
       same page because key reads have priority.
     - high
     - Loads are accepted strictly in sequence. Each step carries the sequence of the last load it
       depends on, and its reads wait until that load is written, with a timeout that rejects the step.
     - top-level tests ``dropped_load`` and ``run_ahead``; Murphi model ``load_protocol``
   * - R2
     - The host changes the pairing or the phase increments for the next model while a step of the old
       model is queued or running, and that step silently mixes the two.
     - high
     - Two banks of per-model registers. A step names its bank, latched at acceptance. A write to a bank
       in use is refused.
     - top-level test ``bank_write``
   * - R3
     - Decode grows the key count by one a step, so most steps end on a short page. A half-buffer handoff
       and a single seed bank then stall the next step and the rate falls to 4.7 M keys/s.
     - high
     - Page-granular handoff on a ring of 64 pages with valid bits. Seed evaluator at one value a cycle
       with three banks. Query rotation at one complex rotation a cycle.
     - long Verilator runs ``long_context``, ``decode_growth`` and the three masked long runs (rate
       measured at the engines, outside CI); top-level tests ``short_steps`` and ``short_steps_fed``; engine unit bench of
       back-to-back 16-key and 35-key steps (no idle cycle at any boundary); Murphi model ``page_ring``
   * - R4
     - The receive-clock presence detector watches a flop that is held by the reset it should release,
       so the port never leaves reset.
     - high
     - A never-reset divider on each external clock, sampled by a detector on core_clk that releases the
       domain's reset through the domain's own synchronizer.
     - top-level tests ``rxc_late``, ``rxc_loss``, ``usb_late``
   * - R5
     - Adjacent steps overlap in the pipeline, so an engine-wide error flag reports a double-bit error
       against the wrong step.
     - medium
     - The uncorrectable mark travels with its key into the status of the step that scored it, and so
       do the correction counts.
     - top-level test ``ecc_errors``; engine unit test of adjacent steps
   * - R6
     - Appending one key to a partly filled page by resending the page makes every append a load
       conflict.
     - medium
     - Loads carry a first key and 1 to 32 records within one page and write only those. A conflict is
       reported only for a key of the step that has not been read yet.
     - top-level test ``load_conflict``; engine unit test
   * - R7
     - Read data captured on a separate PLL phase must cross into sdram_clk logic within about 3 ns, a
       transfer that is neither synchronized nor timed.
     - medium
     - The SDRAM clock is forwarded on a shifted phase and read data is captured in the I/O registers on
       sdram_clk itself.
     - SDRAM interface budget in :doc:`memory_path`, with the routed figures at the SDRAM pads; the
       timing report of every place-and-route run fails if an SDRAM pad is driven from the fabric
   * - R8
     - RGMII receive through the primary clock tree with no data delay has about 0.7 ns of hold margin
       for an unknown tree delay that nextpnr does not report.
     - medium
     - Delay cells on RXD and RX_CTL in the centred generic-DDR scheme, with a budget from the device's
       generic DDR figures and the PHY's, assumed figures marked.
     - RGMII budget in :doc:`host_port`; top-level tests ``skew_early`` and ``skew_late``
   * - R9
     - A 16-bit timestamp at 40 MHz wraps every 1.64 ms while a qualified capture can span 26 ms, so gaps
       cannot be measured.
     - medium
     - Entries are stored on a qualifier, and a wrap entry is stored whenever the timestamp has wrapped
       since the last entry.
     - trace unit test, gap of 100,000 cycles with its wrap entry (``make trace-test``); top-level test
       ``trace_wrap``
   * - R10
     - A 40-bit accumulator overflows, because 64 products of full-range 18-bit operands reach 2^40.
     - medium
     - Exact 42-bit accumulation, with symmetric saturation of every 18-bit operand.
     - model test of the full-scale case; top-level test ``full_scale``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Loads written only in chunks of a page leave a single-key load unwritten. Its dependent step waits
       for a write that never comes and times out, on every retry.
     - high
     - A load is written as soon as it is received. Loads already waiting may share a burst sequence,
       but none waits for more data.
     - top-level test ``single_key``; Murphi model ``load_protocol`` (liveness)
   * - S2
     - The receive reset, asserted asynchronously near an rx_clk edge, changes the inputs of the retained
       FIFO pointers inside their setup and hold window and corrupts them.
     - high
     - The receive reset is asserted as well as released synchronously to rx_clk, so the retained
       pointers only ever see clocked inputs.
     - reset structure in :doc:`clocks_resets`; top-level test ``reset_rx``
   * - S3
     - Steps and results carry no identifier, so after a lost result frame the host takes the next step's
       result for the one it waits for.
     - high
     - A host-chosen tag in every request is echoed in every reply, including step results and
       rejections.
     - top-level test ``lost_result``; Murphi model ``load_protocol``
   * - S4
     - A repeated load is both dropped and rewritten in the plan. Rewriting restores an old key after a
       later load replaced it.
     - high
     - A load whose sequence was already accepted is never written again and is only acknowledged.
     - top-level test ``repeat_load``; Murphi model ``load_protocol``
   * - S5
     - A load that overwrites an unread key of a queued step is not reported, although the same load a
       little later would be.
     - medium
     - The conflict check covers every accepted step from acceptance to its last page read.
     - top-level test ``load_conflict`` (queued case); engine unit test; Murphi model ``load_protocol``
   * - S6
     - A 144-bit trace entry of 128 data bits and a 16-bit timestamp has no bit left to mark a wrap entry,
       which can then be taken for a sample.
     - medium
     - A 15-bit timestamp and an entry type bit, with the wrap count in the data field.
     - trace unit test of wrap entries and their counts (``make trace-test``); top-level test ``trace_wrap``

Review of the masking plan
--------------------------

Causal and sliding-window masking changed the step request and the score engine after release 1.0, and
its plan was reviewed in the same way before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Query position 100, first position 99, three keys, sliding window alone with ``W = 1``. The rule
       ``d >= W`` masks key 0 only, but a sentence of the plan also masked key 2, after the query.
     - medium
     - The rule alone decides. The interface chapter states both cases of ``W = 1``.
     - top-level test ``mask_length_one``; model vector ``step_mask_one_key`` and element cases
   * - M2
     - Two visible keys with equal reference scores and score errors of plus and minus 1.49e-2 give a sum
       error of 1.0%, twice the sum bound, which was measured only on unmasked 32,768-key steps.
     - medium
     - Masked steps are held to bounds derived from the score bound: the maximum within the score bound
       and the sum within ``2^(2 * 3.0e-2) - 1`` plus the table error (:doc:`numerics`).
     - ``make refmodel-full`` (48 masked steps), the masked reference comparison of ``make refmodel-test``,
       and the long runs ``long_mask_causal``, ``long_mask_window`` and ``long_mask_both`` (12 masked
       32,768-key RTL results a seed against the reference)
   * - M3
     - ``D = 0x8000_0003``, sliding window alone, ``W = 10``. A test of the sign of ``d - W`` masks keys 0
       to 3, whose distances are negative. No listed test had a distance near ``-2^31``.
     - low
     - The engine tests the sign of ``d`` and compares its magnitude, with no subtraction. Tests at
       distances near ``-2^31``.
     - top-level tests ``mask_wrap`` and ``mask_first_key``; model element cases near ``+-2^31``
   * - M4
     - Word 1 with the sliding-window bit clear and ``W = 0``, with reserved bits set, and ``W = 0`` with
       the bit set while the queue is full, have no test.
     - low
     - Tests for each. The bad argument is checked before the queue.
     - top-level tests ``mask_bad_length`` and ``mask_full_queue``
   * - M5
     - The model's new calls have no argument ranges or call-order rules, and the engine's behaviour for
       ``W = 0`` is not defined.
     - low
     - Ranges and call rules in :doc:`numerics`. The host port rejects ``W = 0``, so the engine never
       receives it.
     - model tests of the call rules (``make refmodel-test``)
   * - M6
     - VERSION has no field layout, so a driver cannot tell from it whether masking is present.
     - low
     - Major, minor and patch fields. Masking is present from 1.1.
     - top-level test ``mask_version``
   * - M7
     - A 1.0 host that sent ``0x0000_0003`` in word 1 got an unmasked step and would now get a causal mask.
     - low
     - The interface chapter states that bits 31:1 were ignored up to 1.0 and that a driver reads VERSION
       first.
     - :doc:`interface`
   * - M8
     - ``step_window_length`` sits beside ``step_window_first`` of the same width and could be wired to it.
     - low
     - The length is named ``step_sliding_length``.
     - engine unit bench (planted fault ``port``)
   * - M9
     - Statements in the interface, host port, numerics, score engine and verification chapters become
       false with masking.
     - low
     - Updated with the RTL.
     - the chapters named
   * - M10
     - The close-out left out the coverage, four-state and netlist runs, a resource figure and the CI cost.
     - low
     - ``make release`` runs them all. The engine's resource figure and the CI time are in the README.
     - ``make release``

Release 1.2 review
------------------

The release 1.2 design was reviewed for what it did not run. Each row names the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Masked steps at the top level have at most 100 keys, so no mask runs over a long context with loads
       beside it, and the masked rate is measured only in the engine bench.
     - medium
     - Full-context masked long runs on both engines, interleaved with unmasked steps, checked bit for bit,
       against the reference and at the engines.
     - long runs ``long_mask_causal``, ``long_mask_window`` and ``long_mask_both`` (``make tb-long``)
   * - V2
     - ``attn_fpga_top`` with its PLLs, bidirectional pads and DDR and delay cells is never simulated, so a
       wrong divider, tristate polarity or DDR edge order reaches the board unseen.
     - high
     - Project models of the device cells checked on small tops, a PLL check against :doc:`clocks_resets`,
       and a smoke test of the top on the RTL and on the routed netlist of the committed seed.
     - ``device-cells-check``, ``device-pll-check``, ``device-pll-faults``, ``device-top-smoke`` and
       ``device-top-smoke-faults`` in CI, ``device-top-routed-smoke`` in ``make release``
       (:doc:`device_simulation`)
   * - V3
     - The routed report lists ``<async>`` crossings with no bound, so an unsynchronized input would pass.
     - medium
     - Each asynchronous input and output is classified by source and must end in a listed synchronizer,
       its own I/O register or a stated budget, or carry a bound.
     - ``tools/timing_report.py`` on every seed, ``crossings-check-test`` in CI (:doc:`crossings`)
   * - V4
     - ``make release`` started without ``-j`` routes its four seeds one after another.
     - low
     - The release target starts its parts side by side by itself and runs every part even when one fails.
     - ``make release``

Host software review
--------------------

The plan of the host library, tools, file formats and co-simulation bridge was reviewed before the library was finished, with the requirements, the plan and the interface chapters only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset returns LOAD_EXPECTED to 1. Near a sequence wrap, the resent loads are answered as
       repeats and a dependent step scores old keys with a clean status.
     - high
     - Every acknowledged and expected sequence is checked against the window of loads sent. A value
       outside it fails every outstanding load and step as a board reset.
     - protocol case of a core reset (``host-software-protocol-test``)
   * - H2
     - A cache indexed by rotary position cannot hold positions beyond 32,767, and a head-0 step near the
       top reads head 1's keys.
     - high
     - The cache is indexed from a context origin carried in the key and workload files, and every step is
       checked against its own head's 32,768 keys.
     - unit tests of the cache layout, file tests with an origin near 2^32
   * - H3
     - At about 140 us of simulated time per wall second, the default time-outs take hours in co-
       simulation, so no resend is ever reached there.
     - high
     - The library's time-outs run on a pluggable clock that reads simulated time from the bridge, and the
       tools take shorter time-outs by option.
     - co-simulated resume runs (``host-software-cosim-test``)
   * - H4
     - Sequence 0 used as no dependency makes steps wait for an old unwritten load, or pass before one.
     - medium
     - The last sequence starts at LOAD_EXPECTED - 1 read when the board is opened.
     - protocol cases of ``attn_pages_sequence``
   * - H5
     - Every status-2 answer after one lost load starts a resend round, 240 frames for a window of 16, more
       than the receive FIFO holds.
     - medium
     - One go-back-N round a loss, a window of six loads, progress counted only when the acknowledgement
       advances, and status 3 reported at once.
     - protocol cases of a lost load, a status-2 answer and status 3
   * - H6
     - The model's quantizer and the specified rule round differently, so ``compare`` would fail on correct
       results.
     - medium
     - One quantizer, the library's, used by every tool, with non-finite elements refused.
     - unit tests of the quantization rule, co-simulated comparison
   * - H7
     - Steps sent beside a long load depend on the load before them and read pages not yet written.
     - medium
     - The library keeps the last load of every page, and each step depends on the latest load of its own
       pages.
     - protocol cases of ``attn_pages_sequence``, co-simulated steps loaded beside
   * - H8
     - With two outstanding steps an engine, steps shorter than about 150 keys run below the full rate at a
       host turnaround of 30 us.
     - medium
     - The minimum step length for full rate is stated, with its arithmetic.
     - none (:doc:`host_software`)
   * - H9
     - A step deadline without the queue ahead and STEP_TIMEOUT resends a step that is still running.
     - medium
     - The deadline adds STEP_TIMEOUT and 400 ns a key of every step ahead. A stale step counts as held
       until it is proven gone.
     - protocol case of a lost result resent at the stated deadline
   * - H10
     - A link drop longer than about 1.2 s aborts the loads, although the requirements ask for a resume.
     - medium
     - Recovery waits for the link up to the ready time-out, timers run in every wait, and ``attnctl run``
       sends a step rejected for a late dependency once more.
     - protocol case of a link drop in mid-load, file test of the second send
   * - H11
     - A second process talking to the board takes the replies of the first.
     - medium
     - One client a board is stated. ``attnctl run`` can arm the trace itself.
     - none (:doc:`host_software`)
   * - H12
     - If the library kept the caller's record buffer, a resend after its reuse would write other keys
       under the old sequence.
     - low
     - The library copies the records.
     - none (:doc:`host_software`)
   * - H13
     - A clock that stops answering hangs the library.
     - low
     - A failing clock fails the call, and a wall-clock limit bounds every wait.
     - protocol cases of a failing clock and the wall-clock limit
   * - H14
     - A load that runs past page 32,767 is answered as malformed and ends later as a misreported load
       error.
     - low
     - The key range is checked before sending, and status 3 is reported at once.
     - protocol case of status 3
   * - H15
     - A scale rounded to nearest makes elements of small groups clamp, with errors up to 33%.
     - low
     - The scale is rounded up, so every element lies within plus or minus 7 scales.
     - unit tests of the quantization rule in the subnormal range

Rotation arithmetic review
--------------------------

The plan of release 1.4's arithmetic (rotation constants by a CORDIC, a wider recurrence state, a query
exponent with a guard bit) was reviewed with the model that implements it, before the RTL was finished,
by working cases through the model and through small stand-alone implementations.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - One exponent for the whole step: the failing step with heads 1 to 7 at an eighth of their values
       (and the multiplier eight times larger) gives sum 1.19e-3 on those heads, but one element of 32767
       in head 0 sets the exponent to 0 for all of them, and the same heads reach sum 9.63e-3, maximum
       2.48e-2 and score 4.85e-2, above three bounds.
     - medium
     - One exponent per head, carried with the step and selected by head in the rotator and the scaler.
     - model element tests of the exponents; engine unit bench cases with different exponents per head;
       dominated steps of ``make refmodel-full``, whose heads differ eightfold in amplitude
   * - N2
     - The plan gave no multiplier count. A 22 x 25 product written as one multiplication maps to four
       MULT18X18D, 178 of 156 in all, and cross terms in multipliers give 162 of 156.
     - medium
     - Two MULT18X18D a product (the state's upper 18 bits times the constant's upper 18 and lower 7 bits),
       the state's lower four bits in fabric, 146 of 156 in all.
     - angle generator unit bench against the model; device synthesis counts
   * - N3
     - An unrolled CORDIC in each generator recomputes 32 constants every step for about 4,300 LUT4 and
       2,500 flip-flops a generator, which takes the design past the requirements' 46,000 LUTs although
       the constants depend only on the bank's phase increments.
     - medium
     - One iterative CORDIC a generator computes a constant when its increment is written and keeps it
       per bank; a step naming a bank with a pending constant waits at the prepare handshake.
     - angle generator unit bench (writes during a computation, a prepare waiting for its bank)
   * - N4
     - The stated largest rotated query, 92,682, is one low: ``eval(0x5FF80E68) = (-92612, 92753)`` and
       elements of -32768 give 92,683.
     - low
     - The numerics chapter states 92,683 and the accumulator bound with it.
     - model element test ``largest rotated query``
   * - N5
     - The bounds no longer show a regression of the angle arithmetic: a truncating recurrence moves the
       worst angle from 2.41e-5 to 2.96e-5 rad against a bound of 6.0e-4. The model's workloads have a
       query exponent of 0 only.
     - low
     - The full run and ``refmodel-test`` also hold the angle and magnitude errors to the analytical
       ceiling of 2.9e-5 rad (the bounds are unchanged), the bit-exact vectors catch the truncation, and
       the dominated steps have exponents from 4 to 8.
     - ``make refmodel-test``, ``make refmodel-fault-check``, ``make refmodel-full``

USB write path review
---------------------

The release 1.4 USB writer (TXE# into its own input flop, two bytes in flight) was reviewed after its
tests passed, with the trace chapter, the writer's RTL and a bench of the writer alone against a chip
model that takes a byte when WR# and TXE# are low at an edge.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A capture of 378 bytes, TXE# high after byte 373: the drain reports itself complete with 375 bytes
       at the host and three in the writer. A usb reset then loses them, and nothing restarts the drain.
     - medium
     - None yet. The chapter states the window (up to six bytes) and the user guide lets a capture run go
       on after ``attnctl trace wait``. Keeping the drain active until the USB side reports itself empty
       through a synchronizer would close it.
     - none; README known issue 10
   * - W2
     - In the same state a second drain requested at once runs the link handshake, which clears the ring,
       so the first drain is cut by three bytes and gets no send-immediate.
     - low
     - None yet, the same fix as W1. The cut drain decodes with ``--resync``.
     - none; README known issue 10
   * - W3
     - TXE# high two edges and low one, repeated: no byte is taken in 3,000 edges, although the chip is
       ready on a third of them; high two and low two: two bytes.
     - low
     - The chapter states that the writer needs TXE# low for three edges in a row to make progress. No
       writer that registers TXE# on the rising edge can do better.
     - none
   * - W4
     - One clock insertion figure (2.0 ns, assumed) enters both the setup and the hold lines of the budget,
       and the TXE# hold slack turns negative above 3.52 ns.
     - low
     - The chapter gives the insertion range that each line tolerates.
     - the budget in :doc:`trace`

Release 1.5 review
------------------

The changes of release 1.5 (drain completion, the decided trace timing, bank-set and key-cache
rejection, the registered choice of the next rotation constant, the edges of the memory path and the
host library's reset handling) were reviewed after their tests passed, against the chapters.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.4 let TRACE_STATUS bit 6 fall while up to six bytes wait in the FIFO's output register
       and the writer (rows W1 and W2). A usb reset, an abandon or a second drain in that window loses or
       cuts them.
     - medium
     - Fixed. The writer sets ``delivered`` at the fourth CLKOUT edge after the chip takes the byte
       marked last and clears it at every acknowledge. The level crosses through the handshake's
       ``sync_bit``, and state 6 goes idle only on an empty FIFO and the level. A usb reset before the
       core sees the level restarts the drain, so the host then receives a second whole copy, as the
       chapter states.
     - ``trace_drain_usb_reset_after``, ``trace_drain_second_at_once``, ``trace_drain_txe_end``, each
       failing when built against the RTL of c0b1167 (the run and its first errors are in the release
       1.5 record, ``runs/2026-12-23-release-1.5``), ``make trace-test``
   * - D2
     - An abandon (bit 4 or a new arm) in each drain state. From states 5 and 6 the drain runs the
       handshake again, from 1 to 4 it finishes the one it is in, and with a fresh usb side it skips the
       acknowledge. With CLKOUT running and the usb side leaving reset just as the abandon clears the
       core end, the writer can raise its acknowledge after the abandon has gone idle, and a drain
       pending from the same write (0x118) then starts at once.
     - low
     - No change needed. The pending drain's state 1 sees the late acknowledge and waits for it to fall.
       A variant of the trace unit bench built by hand at 01a2a88, not in CI, released the usb
       reset from 8 core cycles before to 16 after a 0x118 write. Twice the abandon ended with the writer
       still acknowledging, and every one of the 25 drains that followed was received whole. The same
       variant pulsed the usb reset 0 to 30 core cycles after a drain write, through every handshake
       state and into sending, and each of the 31 drains ended with a whole copy. With the pending drain
       removed the first sweep failed at all 25 offsets, and with the restart from state 5 removed the
       second failed at 15 of 31.
     - ``trace_drain_abandon``, ``make trace-test`` (abandon cases); both sweeps are not in CI
   * - D3
     - A core reset in mid-drain let the USB side send up to 38 more bytes from the FIFO and the writer
       in release 1.4.
     - low
     - Fixed. ``link_request`` resets to 1, so the writer acknowledges and clears its ring while the core
       is held, and the drain leaves reset in state 2 with the abandon set. At most five CLKOUT edges
       take bytes after the reset asserts, and bit 6 falls 11 cycles after the reset ends.
     - ``trace_drain_core_reset``, ``make trace-test`` (core reset)
   * - D4
     - A stop acted on its pulse, a cycle after the write, and so on a different sample from the software
       trigger. Delayed by a flop, it is clocked one cycle later than the other command pulses.
     - low
     - Fixed. ``stop_now`` delays the stop, and ``clock_request`` covers the two cycles after a register
       access, so the flop is cleared before the clock stops. A stop left set by a gated clock would be
       cleared at the next clocked edge, before an arm pulse can meet it. The stop written with the
       software trigger wins.
     - ``trace_drain_control_timing``, ``make trace-test`` (control timing)
   * - D5
     - The choice of the next constant now lags the pending bits by two cycles. A write in cycle t
       shows in the quarter bits only from t + 2, so a prepare in t + 1 could start on a bank with a
       stale constant. A read of a bit that the previous read cleared would compute a constant twice.
     - medium
     - Fixed. ``bank_written`` holds ``bank_waiting`` in t + 1, the in-flight count covers the read to
       the table write, and reads are 26 cycles apart, so a read never meets a cleared bit. A simulation
       assertion reports a read without its pending bit. The direct load of a written increment into the
       CORDIC is removed, so every constant goes through the same choice, which prefers the bank of the
       last offered step.
     - ``make unit-angle`` (173,199 checks at 01a2a88), ``constants_first_cycle``
   * - D6
     - A step on a bank whose increments were never written after a core reset was scored with undefined
       constants (README known issue 14).
     - medium
     - Fixed. The command processor counts the 32 increment writes that reach the bus, so a write
       refused with status 1 does not count. Rejection order is bad argument (bit 3), bank not set
       (bit 7), queue full (bit 1), key cache not valid (bit 8), and the host library gives the text of
       each.
     - ``constants_unset_bank``, ``make host-software-unit-test``
   * - D7
     - A step accepted in the cycle in which STATUS[7] clears, and a board reset while a write of
       CONTROL[16] is inside the device.
     - low
     - No change needed. The flag clears two cycles after the write's bus cycle, and the command
       processor executes one request a frame, so the next step is checked at least 15 cycles later. The
       board reset clears the write's pulse and sets the flag in the same instant.
     - ``board_reset_cache``
   * - D8
     - A board reset while ``attn_declare_cache_valid`` waits for the reply of its CONTROL write. The
       library retries the write (5 retries of 0.2 s by default), the retry reaches the reset board at its
       reset addresses, and STATUS[7] clears over lost SDRAM contents. The next step fails with bit 7,
       the handle reports a board reset, and the recovery of :doc:`host_software` reads
       ``key_cache_valid`` 1, recovers as after a core reset and scores the steps over the lost
       contents without an error.
     - high
     - Fixed. ``attn_declare_cache_valid`` sends STATUS after its write and returns ``ATTN_ERROR_LOAD``
       with the detection text when the sequences show a reset, and the recovery then loads the whole
       cache whatever ``key_cache_valid`` reads. A reset after that STATUS reply sets the flag again. A
       core reset in the window returns the sequences to 1 as well and is reported the same way, which
       costs a reload but loses nothing. A copy of the write delayed in the network past a later reset is
       not covered, nor is a handle that has acknowledged nothing since sequence 1 (D18), nor a PLL B
       lock loss, which leaves the sequences in range (D17).
     - host protocol test ``board_reset_under_the_declaration`` (the first CONTROL[16] write lost and the
       board's sequences reset under it), which fails on the library without the STATUS check
   * - D9
     - A loss of PLL B lock longer than 5 ms, or of the board oscillator, stops refresh without a board
       reset. STATUS[7] stays clear and steps are scored over SDRAM contents that may be lost.
     - medium
     - Fixed for steps accepted after the loss. A loss of PLL B lock asserts ``core_cache_rst_n`` as the
       board reset does, so STATUS[7] is set whatever the length of the loss and later steps are
       rejected with bit 8. Steps accepted before the loss (D16) and a loss during a reload (D17) are
       still scored over the lost contents. An oscillator loss is assumed to take PLL B lock too, which
       is not checked on a device, and a lock detector clocked by the reference can hold its last
       state when the reference stops. A loss of PLL A lock alone keeps sdram_clk and the refresh, so
       it leaves the flag.
     - top-level test ``board_reset_cache`` (PLL B lock dropped for 2 us)
   * - D10
     - An illegal count or first slot that reaches the page DMA would write past its page or leave the
       controller waiting for words.
     - low
     - Fixed. The DMA takes the 9 x count words and drops the load whole, none for a count of 0, with no
       write event and no completion. The command processor still rejects these fields first with
       LOAD_ACK status 3.
     - ``make mem-path-test`` (command fields)
   * - D11
     - A LOAD_EXPECTED write while a load is in flight moved ``written_sequence`` under the load.
     - medium
     - Fixed. The write is refused with status 3 from the cycle in which the memory path takes a load
       to the cycle in which its write is reported done, and while either engine holds a step. The check
       is made at the REG_WRITE's execution, and loads and steps come from the same command processor,
       so neither can enter the window before the bus write.
     - ``load_expected_in_flight``, ``make mem-path-test``
   * - D12
     - The SDRAM controller's issue-bank select was rewritten as three named bank fields to recover
       ``sdram_clk`` timing. An issue that named the wrong bank would open, close or time the wrong bank.
     - medium
     - Checked. Each case keeps the bank that the select gave it, the current bank for READ and WRITE,
       and BA follows the same fields. ``make equiv-check`` proves the controller equal to its unchanged
       reference, 615 points proven and none unproven at 01a2a88, and its planted fault is caught.
     - ``make equiv-check``, ``make mem-path-test``, ``make mem-path-sweep``
   * - D13
     - STATUS[7] must survive the soft resets and the losses of PLL A and PLL C lock, and be set by the
       board reset, a PLL B lock loss (D9) and configuration.
     - low
     - Fixed. ``core_cache_rst_n`` is synchronized from ``reset_button_n`` and ``pll_locked[1]``, and
       the flop's reset value of 1 is its configuration value (not checked on a board). A CONTROL write
       with bit 16 and bits 1 and 0 clear disables both engines, so the chapter and the library write
       the enables back.
     - ``board_reset_cache``, ``reset_core`` and ``reset_tx`` (STATUS[7] still clear after their lock
       losses)
   * - D14
     - The host library learned of a reset only from the sequences, which cannot show a core reset
       while nothing was acknowledged since sequence 1, so the steps after it ran with the bank registers
       at their reset values.
     - low
     - Fixed as far as the sequences allow. The handle takes its own write of the core reset bit as a
       reset, and a step rejected with bit 7 or 8 on a bank or cache that the handle set proves one, so
       such a reset now shows at the next step.
     - ``make host-software-edge-test``, ``make host-software-unit-test``
   * - D15
     - The numerics warning keeps the largest key scale of each page. A partial reload with smaller
       scales leaves the larger one, so the rule's KEY_FRACTION comes out lower and a correct setting is
       reported as above the rule.
     - low
     - Not fixed: known issue. The chapter states that a page's scale grows until the whole page is
       loaded again. The step is sent whatever the outcome.
     - ``make host-software-unit-test``
   * - D16
     - A PLL B lock loss longer than 5 ms while an engine holds a step whose dependency is written and
       that has no page read in flight at the loss, such as the second step of a queue. The page DMA
       poisons only the reads already committed and holds the others until ``memory_ready`` rises
       again, then reads the SDRAM after the loss. The page store encodes the words as it writes them,
       so the step is scored with status 0x001 over the lost contents. STATUS[7] is checked only at
       acceptance, and the library sees no bit 8 for that step.
     - medium
     - Fixed in the RTL of version 1.4. The page DMA writes every page read that it commits while
       STATUS[7] is set poisoned, and the engine gives the step status bit 9 with bit 4 (0x211 when
       nothing else applies), so its resubmission meets bit 8. Found in the RTL (``page_dma``
       ``commit_allowed``). The memory path bench ties the flag low, and no test yet drives a held step
       through the loss.
     - none yet; a top-level test needs an SDRAM model that loses its contents
   * - D17
     - A PLL B lock loss during a reload, after the first load and before the CONTROL[16] write. The
       flag is already set by the board reset that the reload answers, the sdram reset returns
       LOAD_EXPECTED only to LOAD_ACKNOWLEDGED + 1, inside the handle's range, and the resend rule
       writes the dropped loads again. ``attn_declare_cache_valid`` then clears the flag and its STATUS
       check passes, so the pages written before a loss longer than 5 ms are declared valid. The window
       is the whole reload.
     - medium
     - The register is in the RTL of version 1.4. The host cannot tell this loss from the reset that it
       answers by the sequences, so RESET_COUNT counts the key cache resets, and word 5 of the STATUS
       reply carries it. A library that reads it before its first load after a detected reset and
       compares it after the declaration sees the loss (Reset counts in :doc:`interface`).
     - none yet
   * - D18
     - ``attn_declare_cache_valid`` on a handle that has acknowledged nothing since sequence 1, for
       example after a core reset that followed loads of an earlier handle. A board reset between the
       flush and the write leaves the board at the handle's own sequences (0 and 1), so the STATUS
       check passes and the flag is cleared over lost contents. The next step meets bit 7 and the
       recovery reads ``key_cache_valid`` 1, so it takes the reset for a core reset and does not reload.
     - low
     - Not fixed: known issue. It needs a board reset just after a core reset, inside one declaration.
       ``attnctl run --keys`` is not affected, because its steps read only pages that it loads after its
       declaration. The count of D17 would cover it.
     - none; found from ``sequences_plausible``
   * - D19
     - The crossing report skips an ``<async>`` LUT when the cells found by ``backward`` are all pads and
       PLLs. It compares cells, not ports, so a LUT driven by a PLL's clock output (CLKOP used as data)
       is skipped, and the forward walks from the pads and from LOCK never reach it. A case built by
       hand from the crossings excerpt, with such a LUT into a plain flop of ``subsystem.trace.capture``,
       passes with the script of 6445276 and fails with the script before it (not listed). The excerpt
       of ``crossings-check-test`` has no LUT of pads and locks, so CI never takes the new branch.
     - medium
     - Fixed. The LUT is skipped only when every pin that launches it through LUTs is a pad's O or a
       PLL's LOCK, the pins the sources are walked from. ``tests/cases/flow/crossings_cases.py`` writes
       both cases, and ``crossings-check-test`` must catch the LUT of the PLL clock as a source not listed
       and the LUT of ``reset_button_n`` and a lock under the reset button; the first passes with the
       script of 6445276. The seeds' reports were made again with the corrected script and pass. The
       excerpt cut from a route of 19cccf9 holds two such LUTs (the reset button with a PLL lock into
       ``core_cache_reset``, and the button's own), so CI also takes the branch on route data.
     - ``make crossings-check-test``
   * - D20
     - In ``reset_sdram`` the two steps of ``start_traffic`` are accepted about 20 us before the PLL B
       lock loss, so no correct design rejects them, yet ``settle_traffic`` accepts status 0x100 for
       them. A design that rejected them, for example with STATUS[7] set before the loss, would pass
       with no step scored across the loss. In
       ``load_held_reset`` the cache was never declared before the loss, so ``expect_cache_lost`` passes
       without the lock reaching the flag. Built by hand with ``core_cache_reset`` on ``reset_button_n``
       alone, ``load_held_reset`` passed, while ``load_cut_reset`` and ``reset_sdram`` failed on STATUS[7].
     - low
     - Fixed. ``settle_traffic`` accepts 0x100 only for a step sent at most 12 us before the loss began
       (one step frame on the wire and the port's walk of it) or after it, so none of the steps of
       ``start_traffic`` may be rejected. ``load_held_reset`` no longer reads STATUS[7], because its
       cache was never declared, and keeps its declaration and score. ``load_cut_reset`` declares in
       ``bring_up`` and needs a score after its declaration, so its check of the flag is exact.
     - ``reset_sdram``, ``load_held_reset``, ``load_cut_reset``
   * - D21
     - The clock and reset chapter lists ``pll_locked[1]`` as crossing to sdram_clk only, and not to
       core_clk through ``core_cache_reset``, which :doc:`crossings` and the Resets prose of the same
       chapter give.
     - low
     - Fixed. The line is in the chapter's crossing table.
     - ``make crossings-check-test`` checks :doc:`crossings` only

Review of release 1.6 changes
-----------------------------

The changes of release 1.6 (page reads poisoned while STATUS[7] is set and STEP_RESULT bit 9,
RESET_COUNT, the performance counters, the registered page-end test of the SDRAM controller, the host
library's reset detection through RESET_COUNT, ``attnctl stats`` and ``attnctl import``, the SDRAM
model's retention, the memory path sweep's margin corners and the co-simulation bridge's CONTROL writes)
were reviewed against the chapters. A row whose Covered by names a run was found or checked by that run.
The others were found by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D22
     - After a core reset a program writes the 32 phase increments of a bank with
       ``attn_write_register`` and leaves PAIRING, KEY_FRACTION, SCORE_MULTIPLIER or SCORE_SHIFT
       unwritten. The command processor now sets a bank only when all 36 of its registers are written,
       so the step is rejected with bit 7. The library takes bit 7 on a bank whose 32 increments the
       handle wrote as proof of a reset and reports "board reset detected", so the program reopens the
       board and reloads the whole cache for a register it did not write. The host software chapter
       still says that a bank is set once its 32 increments are written.
     - low
     - Fixed. The handle notes the four bank registers as well and takes bit 7 as a reset only when all
       36 were written through it, and the chapter states the rule of :doc:`interface`. ``attnctl``
       writes whole banks through ``attn_write_bank`` and was not affected.
     - ``make host-software-protocol-test`` still passes; the fake board never rejects with bit 7, so
       the case itself is not run
   * - D23
     - The board is configured again (JTAG or power cycle) under an open handle. RESET_COUNT starts
       again at 0x0001_0001, which equals the value the handle read if no reset came after the first
       configuration, and otherwise looks like a move backwards, which ``note_reset_count`` ignores as
       a late reply. For a board with RESET_COUNT the library no longer takes bit 8 on a declared cache
       as a reset, so only the sequences can show the new configuration, and a handle that has
       acknowledged nothing since sequence 1 (D18) again declares a cache lost by the configuration.
     - low
     - Not fixed. The handle should also take bit 8 on a cache that it declared as a reset, or the
       device should give a value that changes at each configuration (for example a bit of STATUS that
       only configuration sets and a write clears).
     - none
   * - D24
     - ``has_reset_count`` tests only the minor field of VERSION (``version >> 8 & 0xFF >= 4``). A
       device of version 2.0 or 2.3 is taken as having no RESET_COUNT, and one of version 0.4 as having
       it.
     - low
     - Not fixed. Compare major and minor together, (major, minor) at least (1, 4).
     - none
   * - D25
     - ``attn_read_counters`` with ``clear`` (``attnctl stats --clear``) whose PERF_CONTROL reply is lost.
       ``write_register`` resends the write, which takes a second snapshot and clears again, so the
       snapshot read covers only the time between the two writes and the counts of the whole period
       before them are lost without an error. A resend of a snapshot without clear is harmless.
     - low
     - Not fixed. Write the snapshot without clear and compute differences in the host, or take the
       clear in a separate write after the reads, and make ``attnctl stats`` print the period covered.
     - none
   * - D26
     - ``core_cache_rst_n`` asserts asynchronously. ``cache_lost``, a plain flop, samples
       ``cache_invalid`` as the reset sets it, and ``cache_reset_pending`` and ``cache_released`` change
       asynchronously into the adder of the no-reset RESET_COUNT flops. A lock loss close to a core_clk
       edge can leave ``cache_lost`` metastable, so that the page DMA and an engine disagree (bit 4
       without bit 9, or bit 9 on a clean page), and can load the key cache losses field with a mix of
       its old and new bits, for example N - 1, which the release then counts up to N, so a loss during
       a reload is not seen (D17). ``reset_sync`` states that a domain feeding retained state asserts its
       reset on a clock edge for this reason.
     - low
     - Fixed before the release run. ``cache_lost`` is ``cache_invalid`` through two flops, and the
       key cache losses field counts the rising edge of ``core_cache_rst_n`` sampled as data through two
       flops, which the reset synchronizer holds low for at least its stages of a running core_clk.
     - ``reset_count_sources``, ``cache_lost_held_step`` (the exact cycle is stated in
       :doc:`interface`, not measured)
   * - D27
     - The chapter gives 160 M a second (four reads open) as the highest rate of PAGE_READ_LATENCY_SUM,
       but the unit keeps READS_IN_FLIGHT + 2 = 6 stamps because more reads than the DMA holds can be
       open, which gives 240 M a second and 13.6 days to wrap.
     - low
     - Fixed. The chapter gives 240 M a second and 13.6 days.
     - none
   * - D28
     - A PLL B lock loss with steps held. Every word of a page read committed while STATUS[7] is set is
       written poisoned, and each read of it counts in UNCORRECTABLE_COUNT, which saturates. The SECDED
       double-bit count then also counts cache losses (about 288 words a page), and the page store
       chapter still says that poison is used only for reads cut by an sdram reset.
     - low
     - Fixed in the page store chapter, which states that a cache loss also counts. The count is not
       split.
     - none
   * - D29
     - The SDRAM model's short retention (``+sdram_retention_us``) restores ROWS / (retention / tREFI -
       8) rows a refresh, which allows for 8 postponed refreshes but not for 8 pulled in, which the
       model's own refresh-rate rule accepts. With 100 us, 8 refreshes back to back followed by 15
       intervals without one (the debt goes from -8 to +7) lose a row while the model reports no error.
     - low
     - Not fixed. Subtract 16 intervals (8 pulled in and 8 postponed) when sizing the group. The
       project's controller never pulls a refresh in, so no test is affected.
     - a bench built by hand against ``tb/models/sdram_model.sv`` (Icarus): the row reads 0xEDCBA987
       after 0x12345678 was written, ``rows_lost`` 1, 0 model errors; the same bench with the 8
       refreshes at the regular pace keeps it. Not in CI
   * - D30
     - The bridge's soft reset writes CONTROL as 0x3 with the reset bit, which enables an engine that
       the host had disabled. Its reply is recognised by tag 0xB51D alone, and the library's tags start
       at a value taken from the clock and the process number, so a host CONTROL write with that tag
       while a bridge write is pending loses its reply to the bridge. A bridge write whose reply never
       comes (a core reset cuts it) leaves the pending count raised for the rest of the run.
     - low
     - Not fixed. Read CONTROL and write the enables back as the library does, and match the bridge's
       replies by a tag that the host cannot take or by its sequence of sends.
     - none
   * - D31
     - The bridge's PLL B lock loss fills the SDRAM model with random words at the instant of the loss,
       while the sdram reset reaches the controller a few sdram_clk cycles later. A page read whose last
       bursts return in those cycles completes clean with random words, and its step is scored with
       status 0x001 over them, which the co-simulation reports as a score error of a correct design. A
       board keeps its contents for the retention time.
     - low
     - Not fixed. Use the model's retention (``sdram_lose_contents`` after the loss has lasted past
       it), as the top-level test ``cache_lost_held_step`` does.
     - none
   * - D32
     - README known issue 7 still says that there is no corner outside the budget for read hold or for
       the command pins and that the bench's capture window is not the budget's, and known issue 16
       still says that the bridge forces an internal signal for its soft reset and that the
       co-simulation ports are fixed. Row D16 still names no test.
     - low
     - Not fixed. Update both issues from :doc:`memory_path` and :doc:`cosimulation`, and name
       ``cache_lost_held_step`` in D16.
     - none
   * - D33
     - Held steps across a PLL B lock loss longer than the SDRAM model's retention (D16).
     - low
     - Checked. ``cache_lost_held_step`` (SDRAM model retention 100 us, 4 rows lost) ends all three held
       steps with status 0x211 and rejects their resubmission with bit 8. Built with
       ``order_push.lost`` tied low in ``page_dma``, the test fails with status 0x201 on all three.
       That planted fault is not in CI. With it the engine still gives bit 9, so only the missing bit 4
       shows the unpoisoned pages.
     - ``cache_lost_held_step``, ``reset_count_sources``
   * - D34
     - ``current_final`` must equal ``current_left == 1`` after every start and every READ or WRITE
       issue, including a start and an issue in the same cycle, where the issue's assignment wins for
       both flops.
     - low
     - Checked. ``make equiv-check`` proves 616 of 616 points with the reference's wire of the same
       name, and each planted fault is caught. Two further faults made by hand, the start taking
       ``next_words == 2`` and the issue taking ``current_left == 1``, each leave 1 point unproven.
       ``make mem-ooc`` routes seeds 1, 2 and 3 at 169.58, 176.83 and 175.13 MHz on sdram_clk against
       166.72 MHz.
     - ``make equiv-check``, ``make mem-ooc``
   * - D35
     - The sweep's margin corners and the SDRAM model's retention and refresh checks.
     - low
     - Checked. ``make -j4 mem-path-sweep`` gives 31 of 31 corners as expected, with least slacks inside
       the budget of 0.600, 1.300, 0.800 and 3.500 ns, the budget's four margins. The fault check
       rejects 12 of 12 planted outcomes. ``make model-sdram-test`` passes on Icarus and Verilator (82
       checks), and ``make model-sdram-fault-check`` catches its three faults.
     - ``make mem-path-sweep``, ``make mem-path-sweep-fault-check``, ``make model-sdram-test``
   * - D36
     - .npy headers at their edges (versions 1.0 to 3.0, either byte order, Fortran order, float16
       subnormals, truncation, trailing bytes, structured and native-order types) and the import's
       rejections.
     - low
     - Checked. The reader takes a header as ``numpy.lib.format`` writes it, trailing comma and
       padding included, and bounds every size before use. ``make host-import-test`` passes 668 reader
       checks and 209 import checks, and catches its four reader faults and its import fault.
     - ``make host-import-test``
   * - D37
     - The counters' class order, a snapshot in the cycle of an event, a snapshot with clear, the gray
       crossings after each domain's reset and a core reset.
     - low
     - Checked. ``counters_unmasked``, ``counters_masked`` and ``counters_resets`` pass against the
       testbench's cycle classifier. Built with the snapshot taking ``count`` instead of ``count_next``,
       so that it misses the taps of the request cycle, ``counters_unmasked`` fails with 15 errors, the
       first CYCLE_COUNT 26877 against 26878. That planted fault is not in CI. RX_DROPPED_FULL is only
       ever expected to be 0, and the crossings' 8 ns bound is not yet routed in the whole chip.
     - ``counters_unmasked``, ``counters_masked``, ``counters_resets``

Release 1.7 review
------------------

Rows F1 to F6 are faults of release 1.6, each shown by its failing case and mended in release 1.7.
Rows G1 to G9 come from a review of those mends, after their tests passed, that worked cases through
the RTL and the chapters cycle by cycle and with benches of its own (a transmit crossing bench with core,
transmit and board resets at five clock phases, and a receive power-up bench from random start state
with the committed pointer random too).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - QUERY_STEP on engine 1 (200 keys, a 32-key window), one frame later QUERY_STEP on engine 0 (160
       keys, a 2-key window), then STATUS ending about 14 us before engine 1's result leaves the wire. The
       engine frees its slot at capture, and after engine 1's long result the builder's turn passes to
       the command replies, so the STATUS reply that counts engine 0's step out leaves ahead of its
       result. A host that reuses the freed tag can take the late result for another step.
     - high
     - The builder grants a command reply only while neither engine offers a result. A STATUS read that
       sees the count drop always finds the result offered, so the reply follows it. A command reply
       waits for at most three results of each engine.
     - ``status_after_result``, the host agent's check of every STATUS reply and ENGINE_STATUS read
   * - F2
     - A 16-key step, then CONTROL = 0x0000_0103 ending 26 to 35 core cycles before the result starts
       on the wire, then REG_READ of ID 20 us later. The first word of the cut result stays in the
       transmit crossing with fewer than eight words behind it, and the reply read later completes it
       into a 26-byte frame with TX_ER.
     - medium
     - The crossing is emptied from the second tx_clk edge after ``core_rst_n`` asserts until the port's
       core reset ends. A frame whose first nine words were already in the crossing can still start in
       the first four tx_clk cycles and is cut with TX_ER (Host port, Resets).
     - ``reset_transmit_crossing``
   * - F3
     - A group 0 capture of a 4-key step in ring slot 0 shows address 0x1800 on the data of word 0x0000,
       because the probe took the read address as issued and the data six cycles later. Group 7 paired
       each request with the hit and read data of the one before.
     - medium
     - The address is delayed by STORE_READ_LATENCY and group 7's request fields by one cycle, to the
       stage of their data (Trace, Probe groups).
     - ``key_probe_address``, ``trace_drain_control_timing``
   * - F4
     - Every write run raised the DQ enable, a fabric flop through one LUT, at the edge of its first
       word, up to 4.68 ns after the edge against 3.0 to 4.0 ns for the data, and the buffer's turn-on
       was not in the budget. The first word of a write run could be sampled from an undriven bus and
       enter the page store as clean data.
     - high
     - The enable is a tristate register in each DQ pin's I/O cell, raised one cycle before the first
       word. The READ-to-WRITE wait grows to 14 cycles. The budget has lines for the enable path and the
       turn-on, and the bench delays the enable by a figure of its own.
     - memory path bench (``mem-path-test``, ``mem-path-device-test``), ``enable_setup_inside`` and
       ``enable_setup_outside`` of ``mem-path-sweep``, ``sdram-pad-reset-check``
   * - F5
     - The SDRAM command pad registers had an asynchronous clear or preset from the domain's reset
       register, which reached the pins 2.75 to 8.58 ns apart, so a soft sdram reset could turn a WRITE
       in flight into a write of a live word to another column. The 8.58 ns path to ``sdram_dqm[3]``
       also failed seed 2 of release 1.6.
     - high
     - The pad registers have no reset and load the deselect from the controller's command flops, which
       take the domain reset on an edge.
     - ``sdram-pad-reset-check``, the memory path bench with routed reset delays, ``sdram_reset_writes``
       and ``reset_sdram`` in ``sdram-reset-top-test``
   * - F6
     - On silicon the rx domain's reset, asserted on rx_clk edges, held its power-up value until the first
       RXC edge, which can come long after the core reset. With the reset output high, the reset history
       all ones and both MAC flags high, the first edge committed the MAC's random write pointer, and the
       core read up to 2,047 random words as frames and stopped answering.
     - high
     - The board reset clears every domain's reset synchronizer at once, so each domain is held from
       power-up without its clock, and receive events to the counters and TX_CTL are gated by their
       domain reset (Clocks and resets, Resets).
     - ``power_up_rxc`` (``tb-power-up``, ``tb-power-up-release``)
   * - G1
     - The memory path chapter gave the pads the domain reset one edge after the register and the
       register one load, where the pads take it two edges after and the register drives 55 inputs.
     - low
     - Corrected.
     - reading
   * - G2
     - The clock chapter said the board reset clears every synchronizer, but the monitor reset answers
       only to PLL A.
     - low
     - Corrected.
     - reading
   * - G3
     - The MDIO enable has a synchronous reset and drives MDIO with its power-up value until the first
       core_clk edge, against a sentence that every power-up value reaching a pad is cleared.
     - low
     - The sentence names the exception. The PHY is held in reset meanwhile.
     - reading
   * - G4
     - The interface said the board reset must be asserted at power-up, which the device does not need.
     - low
     - The clock chapter says it is silicon's power-on reset and that configuration sets every flop on
       the device.
     - reading
   * - G5
     - Mended rules were stated in more than one chapter (the STATUS order, the pad edges, the enable's
       bound, what the board reset keeps).
     - low
     - The interface refers to the host port for the STATUS order, and the pins chapter to the memory
       path for the pad edges. The enable's bound is derived in the memory path and only referred to in
       the crossings chapter.
     - reading
   * - G6
     - The bandwidth simulations predate the 14-cycle READ-to-WRITE wait.
     - low
     - Marked as release 1.6's in the memory path chapter.
     - reading
   * - G7
     - A frame started in the first four tx_clk cycles after a core reset is still cut with TX_ER, TX_EN
       rising up to about 52 ns after ``core_rst_n`` falls.
     - low
     - None. Closing it needs an asynchronous path into the MAC's frame start. The Host port chapter
       states the window.
     - ``reset_transmit_crossing``
   * - G8
     - ``power_up_rxc`` cannot start the receive FIFO's committed pointer at a random value, because a
       simulation start value sets it.
     - low
     - None in the test. The review's own bench started it at random values over 300 draws with no
       failure.
     - README known issues
   * - G9
     - With results ahead of command replies, a STATUS reply can wait for up to three results of each
       engine (about 57 us of wire time with 32-key windows) while the command processor accepts
       nothing, which could idle the engines under a host that sends STATUS before every call.
     - low
     - Not changed. ``host-software-release`` measures the engines' rate under the library's calls.
     - ``host-software-release``

Release 1.8 review
------------------

Rows H1 to H3 are faults of release 1.7, each shown by its failing case and mended in release 1.8. Rows
J1 to J4 come from a review of those mends that worked the resets and the reply header through the RTL
edge by edge, with benches of its own (the SDRAM controller, pads, counter copies and event crossings
under 300 soft sdram resets a seed on five seeds and 40 board resets, and the reply builder alone under
4,000 random address writes), and searched the RTL for the same two causes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Both banks set, 30 pages loaded, a 200 to 400-key step on each engine and three 32-key loads, then
       CONTROL = 0x0000_0203 while page reads and load writes run. The pads have no reset and complete the
       command they hold and the one the controller registers in the reset's first edge, but the flops
       that copy the pads' command for the counters took the domain reset, so PAGE_READ_WORDS and
       LOAD_WRITE_WORDS missed them (6,336 words for 793 READ commands).
     - medium
     - The copy flops load the controller's outputs on every edge like the pads and are cleared by the
       board reset alone, which holds the core and the counters in reset until long after the last
       command it lets the pads complete.
     - ``counters_sdram_reset``
   * - H2
     - Back-to-back one-key loads and a REG_WRITE of IP_ADDRESS. The builder summed the header checksum
       from IP_ADDRESS in its PREPARE cycle and wrote the header words from the live registers over the
       next cycles, so a write between them sent a LOAD_ACK with the new source address and the old
       checksum, which a host drops. A MAC_LOW write mixed the source MAC, and either write the sender
       fields of an ARP reply.
     - medium
     - The builder copies MAC_HIGH, MAC_LOW, IP_ADDRESS and UDP_PORT in the PREPARE cycle and writes every
       header word from the copy.
     - ``reply_address_ip``, ``reply_address_mac_low``, ``reply_address_mac_high``,
       ``reply_address_udp_port``, ``reply_address_arp_ip``, ``reply_address_arp_mac_low``
   * - H3
     - TRACE_GROUP written during a capture. The header reports the group latched at the arm, but the
       probe select took the live register, so the entries after the write belonged to the new group under
       a header naming the old one, and the new group's qualifier decided which were stored.
     - low
     - The probe select takes the group latched at the arm, so a TRACE_GROUP write applies to the next
       capture. The arming cycles flush the two select stages.
     - ``make trace-test`` (TRACE_GROUP writes at five points of a capture)
   * - J1
     - The controller's write completion pipe takes the domain reset like the counter copies did, so a
       load whose last WRITE the pads complete as an sdram reset takes effect is written but not reported
       done, and the memory path drops it.
     - low
     - None. The load was never acknowledged, so the host sends it again whole, with the same keys, as
       for any load that an sdram reset drops.
     - ``sdram_reset_writes``
   * - J2
     - A frame whose first word the transmit MAC takes in the three tx_clk edges before its reset falls
       is counted in TX_FRAMES but never raises TX_EN, against the sentence that an event is counted once
       it shows at the pins.
     - low
     - None. TX_FRAMES counts frames the MAC starts, and the Performance counters chapter states that a
       frame cut by a tx reset stays counted.
     - reading
   * - J3
     - Between a write of MAC_HIGH and one of MAC_LOW, replies carry a MAC half old and half new.
     - low
     - None. Each reply carries one state of the registers, and the host writes both before it expects
       replies from the new address.
     - reading
   * - J4
     - The clock chapter and the memory path's comment listed the loads of the board and domain resets
       without the counter copies, and the memory path chapter gave the domain reset's fanout from an old
       netlist.
     - low
     - Corrected.
     - reading

Release 1.9 review
------------------

Row K1 is a fault of release 1.8, shown by its failing case and mended in release 1.9. Rows K2 and K3
come from a review of that mend, which worked soft sdram resets at every point of a write run, PLL B
lock losses, core and board resets, back-to-back resets, sequence and count wraps and the engine's
same-cycle cases through the RTL edge by edge, with a top-level bench of its own, and searched the RTL
for the same cause.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Engine 1 disabled with a 255-key step from page 9 held, engine 0 reading pages, a load of 8 keys
       into page 13 and 0.9 us later CONTROL = 0x0000_0201. The load enters the command order, and the
       engine set bit 5 of the held step in that cycle, but the sdram reset dropped the load before any
       WRITE of it reached the pins. The held step ended with 0x21 and engine 0's step, which read page 13
       after the reset, with 0x31, although no key had changed.
     - medium
     - A hit is pending until the load is reported written or is decided four cycles after the abort
       of the sdram reset that drops it. The memory path counts the loads of which a WRITE reached the pads and gives the first
       dropped load without one (``load_cut_sequence``), and only loads before it set the bit.
     - ``load_drop_conflict``, ``load_drop_conflict_sweep``; engine and memory path unit benches
   * - K2
     - Engine 0 reading pages 16 to 31, a 32-key step on engine 1 held over page 13, a load into page 13
       and then engine 1's read of it entering the command order, and a PLL B lock loss of 60 us before
       any WRITE of the load. With the conflict decided at the end of the handshake, which waits for the
       sdram domain to leave reset, the poisoned page filled and engine 1 formed its result during the
       loss with the conflict still pending, status 0x031 for 0x011.
     - medium
     - The DMA decides the dropped loads four cycles after the abort, when the started count has
       crossed, however long the domain stays in reset.
     - ``load_drop_lock_loss``
   * - K3
     - A PLL B lock loss of 100 us with a row open. The domain reset leaves the row open, and the SDRAM
       model reports tRAS above its maximum.
     - low
     - None. A PLL B lock loss marks the SDRAM contents as lost (STATUS[7]) and refresh stops with it,
       so every key is loaded again after it. Listed in the README's known issues.
     - the K2 case run with a 100 us loss

Release 1.10 review
-------------------

Rows L1 and L2 are faults of release 1.9, each shown by its failing case and mended in release 1.10.
Rows L3 and L4 come from a review of those mends that worked resets, LOAD_EXPECTED writes, ARP and ERROR
replies, a full tag queue, a transmit side in reset and an acknowledgement in the grant cycle through the
RTL edge by edge, with a bench of the command processor and the reply builder, planted changes in the
controller's new flops against the equivalence proof, and searched the RTL for the same cause.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Loads 1 to 20 acknowledged, a 200-key step on engine 0 and a 127-key step on engine 1, then a
       32-key load 21 and right behind it STATUS. The STATUS reply waited behind engine 0's result while
       the LOAD_ACK of load 21 (acknowledged 21) was sent between the two results, and then left with
       acknowledged 20. A one-key repeat of load 21 in place of STATUS got a status 1 LOAD_ACK with
       acknowledged 20 after it. A host that checks every reply against its acknowledged sequence
       declares a board reset.
     - high
     - The reply builder fills in the sequences of a STATUS reply and of an at-once LOAD_ACK, and the
       content of a REG_READ of LOAD_ACKNOWLEDGED or LOAD_EXPECTED, in the cycle in which it takes the
       reply (``reply_fill``).
     - ``reply_sequences_*`` tests, the host agent's check of every reply, the reply fill bench
   * - L2
     - ``make mem-ooc`` of 99d8d74: 165.51 and 166.61 MHz on ``sdram_clk`` on seeds 1 and 2 against
       166.7, on paths of five to six LUTs from the write queue's credit and the command state through
       ``start_command`` into the command registers' enables, and through the command decision into the
       issue register.
     - medium
     - ``start_ready`` holds the staged command's own start terms, ``issue_active_next`` copies the
       issue decode, and each bank has flags for its decision terms formed from the next row state and
       readies. ``make equiv-check`` proves the controller equal to its reference.
     - ``make mem-ooc``, ``make equiv-check``
   * - L3
     - With the sequences filled in at the grant, an at-once LOAD_ACK for a resent load still took its
       status from the check at execution. A soft sdram reset in the cycle of that check, or while the
       reply waited, rolled LOAD_EXPECTED back to the load, and the reply said status 1 (repeated) with
       an expected sequence at the load's own.
     - medium
     - The builder decides status 1 or 2 again against the expected sequence that it fills in, so a load
       that the reset dropped is answered with status 2 and sent again.
     - reply fill bench
   * - L4
     - The step counts of a STATUS reply and the ENGINE_STATUS reads are still taken when the request is
       executed, so a result that leaves while the reply waits is counted as held, and a STEP_RESULT with
       bit 9 could leave ahead of a STATUS reply with the older RESET_COUNT.
     - low
     - RESET_COUNT in a STATUS reply and in a REG_READ is filled in at the grant as well. The step
       counts are not changed: a count too high never frees a tag, and the host waits for the next
       STATUS reply.
     - reply fill bench
