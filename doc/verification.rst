Top-level verification
======================

The subsystem is verified at its pads. The testbench instantiates ``attn_subsystem`` with the behavioural
wrapper views of ``rtl/asic``, drives its clock inputs directly and connects a model of each external device
through the board traces. A host agent talks to the device over Ethernet exactly as host software would, and
a scoreboard compares every step result with the bit-exact model through its C interface. Each test is
selected by ``+test=<name>`` and ends with one line, ``PASS <name>`` or ``FAIL <name>: ...``.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/tb_top.sv``
     - Clocks, power-up reset, the device, the PHY and FT232H models, the SDRAM board (``sdram_board.svh``)
       and the tests (``tests*.svh``)
   * - ``tb/top/tb_pkg.sv``
     - Frame class, CRC-32 and checksums, frame builders, test input generators, error counting
   * - ``tb/top/host_agent.sv``
     - Host agent class: ARP, commands, reply parsing and checking, load bookkeeping
   * - ``tb/top/scoreboard.sv``
     - Scoreboard class: bank register shadow, key history, expected results from the bit-exact model
   * - ``tb/top/rate_monitor.sv``
     - Rate monitor of each engine's key issue, with the run figures kept in a package class
   * - ``tb/models/rgmii_phy_model.sv``
     - RGMII PHY at 1000 Mb/s with an MDIO slave
   * - ``tb/models/ft232h_model.sv``
     - FT232H synchronous 245 FIFO
   * - ``tb/models/sdram_model.sv``
     - IS42S32160F SDR SDRAM with timing checks and an error counter
   * - ``tb/top/run_tests.sh``
     - Runs a test list two at a time and prints the summary line

The agent and scoreboard are classes rather than modules. Verilator inlines every module task at every call
site, which made the generated code of the test process grow past a million lines, while class methods stay
single functions.

Clocks and board
~~~~~~~~~~~~~~~~

All board clocks come from the 25 MHz oscillator's time base, so they keep exact ratios. The receive clock
comes from the PHY and drifts against them.

.. list-table::
   :header-rows: 1

   * - Input
     - Period
     - Phase
   * - ``core_clk``
     - 25 ns
     - rising at 1 ns
   * - ``sdram_clk``
     - 8 ns
     - rising at 1 ns
   * - ``sdram_clk_forward``
     - 8 ns
     - 3 ns after ``sdram_clk`` (135 degrees), or ``+sdram_phase_ps``
   * - ``tx_clk``, ``tx_clk90``
     - 8 ns
     - ``tx_clk90`` 2 ns after ``tx_clk``
   * - ``rgmii_rxc``
     - 8 ns nominal
     - from the PHY model, with offset and wander

``reset_button_n`` is high for 1 ps and then held low until 1 us, so that every asynchronously asserted reset
sees an edge before the first clock. ``pll_locked`` rises at 3 us (``+pll_lock_us``). ``trigger_in`` is low
except where a trace test pulses it. The MDIO line has a pull-up, and the testbench fails on any cycle in which both ends drive it.

The SDRAM traces delay the forwarded clock by 450 ps and commands, addresses, DQM and data each way by 500 ps.
The device's own pads add 3.5 ns on the way out and 0.9 ns on the way in, the assumed figures of the memory
path's interface budget (all parameters of ``tb_top``, applied as transport delays). An undriven data bus reads as ``0xA5C35A3C``, so a capture outside the data window
returns a wrong value instead of a stale one. Driving the bus from both ends at a clock edge is an error.
A monitor at the memory's pins counts data beats from the commands and the programmed burst length, which
gives the SDRAM's measured use in bytes per second, and ``+sdram_trace=<n>`` prints the first n commands.
At the end of every test the SDRAM model's contents are compared with the newest acknowledged version of
every key, which tells a write-path fault from a read-path one.

RGMII PHY model
~~~~~~~~~~~~~~~

The receive clock runs at 125 MHz, offset by ``+rx_ppm`` and wandering sinusoidally by ``+rx_wander_ppm`` over
``+rx_wander_us``. Edges are placed from an accumulated ideal time, so the drift is exact over long runs.
Receive data is launched ``+rx_setup_ps`` before each RXC edge (2,000 ps, the centred clock of a PHY with
internal delay), and the RGMII receive window of 1,200 ps setup and hold gives the limits of 1,200 and
2,800 ps. Outside the inter-frame gap, RXD carries in-band status (full duplex, 1000 Mb/s, link state).

A frame from the agent carries its own faults: a bad FCS, RX_ER in the middle, a shortened preamble, idle
bytes before it, or a cut after a given number of bytes. A cut either drops the link (in-band status shows
link down) or stops RXC, for an outage given with the frame. The PHY holds RXC off until
``+rxc_start_us`` and while its reset pin is low, followed by 1 us of its own reset time.

The transmit side samples TXD and TX_CTL 1,000 ps after each TXC edge, which suits both an edge-aligned TXC
and one shifted by 90 degrees. It checks the preamble and start delimiter, the FCS, a length of at least
64 bytes, TX_ER and a gap of at least 12 bytes, and passes good frames to the agent. While the link is down,
transmitted frames are discarded, as a real PHY does. A frame can be dropped on command to lose a reply.
Frames cut by a transmit reset are accepted only while a test allows it.

The MDIO slave answers clause 22 frames at PHY address 1. Register 1 reports the link state, registers 2 and 3
hold the identifier ``0x7A11``, ``0x0010``, and the other registers store what is written.

FT232H model
~~~~~~~~~~~~

CLKOUT runs at 60 MHz from ``+usb_start_us`` (2 us by default), as when host software opens the device, and
can be stopped and restarted. TXE# is low while CLKOUT runs and the 1 KiB buffer has room. RXF# stays high
because the host never sends. The model counts bytes written, and flags a write while TXE# is high, a read
while RXF# is high, and every cycle with OE# or SIWU# low.

The trace tests select the model's throttled mode. TXE# then changes 5 ns after the rising edge, inside the
datasheet's CLKOUT to TXE# time, and rises for 1 to 6 cycles after every burst of 4 to 40 bytes taken, so it
goes high while WR# is low. A write refused by TXE# is counted instead of flagged, and WR# pulled low at an
edge that follows one with TXE# high is an error. A test can also hold TXE# high. ``+usb_flip_byte=<n>``
inverts bit 0 of the byte received n-th (from 0), a planted fault for the drain checks.

Host agent
~~~~~~~~~~

The agent uses MAC ``02:AA:BB:00:00:10``, IP 192.168.1.10 and UDP port 50000, and expects the device at its
reset addresses. Every request carries a fresh tag and a UDP checksum over the pseudo-header, UDP header
and payload, sent as 0xFFFF when it sums to zero. Clearing the agent's ``udp_checksums`` sends zero
instead. Every received frame is checked: destination and source MAC, IPv4 version, header length,
checksum, fragment bits, addresses, UDP ports, UDP length against the IPv4 length, the UDP checksum when it
is not zero, reply length, and that the tag is outstanding and the opcode matches the request. Step results of one engine must arrive in acceptance order. A STATUS reply or an ENGINE_STATUS read
must count as held every step sent before its request whose result arrives after the reply. A result that is skipped
is recorded as missing, and a missing result that arrives later is an error.

Loads are sent with a window of eight frames. When the acknowledged sequence stops moving for 100 us, the
agent resends from the first unacknowledged load, as host software would after frames are dropped on a full
receive FIFO. Loads follow the go-back-N rules. A key enters the scoreboard only when its load is acknowledged with status
written. A repeated load must name a sequence already accepted, an out-of-order load must lie beyond the
expected sequence, and the acknowledged sequence must never fall. After a link drop or lost reply the agent
asks for STATUS and resumes from the device's expected sequence.

Words 1 and 2 of every LOAD_ACK and STATUS reply, and every read of LOAD_ACKNOWLEDGED and LOAD_EXPECTED,
are compared in arrival order with the highest acknowledged and expected sequences that replies carried
before them, and neither may fall. A LOAD_EXPECTED write, a soft core reset, a board reset or a PLL A
lock loss opens a window in which both may fall, and a soft sdram reset or a PLL B lock loss one in which
the expected sequence may. A window lasts from the request, or the pin, until 200 us after its reply or
release, and the first reply after it sets the level again.

Scoreboard
~~~~~~~~~~

The scoreboard keeps every accepted version of every key with its load sequence. The expected result of a
step is computed from, for each key, the newest version whose sequence is not after the step's dependency,
through ``attn_model_stream_begin``, ``attn_model_stream_key`` and ``attn_model_stream_end``, with the bank
registers as they stood when the step was sent. Maxima, sums, window scores, the status word, the key count,
the window fields and the corrected-error count are compared bit for bit. Where a test expects a load
conflict, the result may instead match the newest keys. Keys written straight into the SDRAM model for long
runs are recorded as sequence 0.

A masked step is given to the model with ``attn_model_stream_mask`` after ``attn_model_stream_begin``, with
the window length taken as 0 when the sliding-window bit is clear. The scoreboard also applies the masking
rules of :doc:`interface` on its own. Every window key that the request masks must read ``0x8000_0000`` for
all eight heads and every visible one must not, a step with every key masked must end with maxima of
``0x8000_0000`` and sums of 0, and ``attn_model_key_masked`` must agree with the rule for every key. Where
the visible keys form one run that begins a page, their pages and angles are those of a step of the visible
keys alone, and the result must equal that step's as well. Each mask test counts the steps that took
either check and fails unless both counts are the ones it expects.

The masked long runs also compare every result with the double-precision reference of :doc:`numerics`
through ``attn_reference_begin``, ``attn_reference_key`` and ``attn_reference_end``. The maxima, sums and
visible window scores must lie within the bounds of its table, chosen by the visible key count as that
chapter states. Each step prints a ``BOUNDS`` line with its errors and the reference sum of its worst head.
``+reference_fault`` raises head 0's maximum by 0.03 log2 units and its sum by 1%, a planted fault for
this check.

``+mask_fault=<kind>`` plants a fault for these checks. ``request`` flips the causal bit and adds one to
``W`` in the frame, and ``scoreboard`` does the same in the scoreboard's copy of the step. ``rule`` moves the
testbench's own rule by one position. ``result`` flips status bit 4, bit 0 of the first maximum, of the
correction count and of every window word on arrival, ``version`` makes VERSION read as 0x0001_0500, and
``injection`` leaves out the error injections of ``mask_uncorrectable``.

Rate monitor
~~~~~~~~~~~~

Scoring rates are measured at the engines in core cycles. A monitor per engine samples, on the engine's
clock, the ``start`` and ``key_strobe`` inputs of its angle generator and the engine's ``step_valid``,
``query_valid``, ``step_queue_full``, ``written_sequence`` and result ports. ``key_strobe`` is taken because
the specification ties it to the key issue cycle by a fixed offset (``SRL + 11 - AL``) with one pulse per
key, and ``start`` marks the first key of each step. The gap between two strobes is therefore the gap
between two key issues, and the probe does not depend on the engine's internal names. Cycles are counted
from the simulation time, because the engine's clock stops while it is idle.

A step continues the run of the step before it on the same engine when both issue keys and the engine
accepted the step (``step_valid``) and saw its dependency met at least 257 cycles before the previous
step's last key strobe. In that time the prepare is taken one cycle after acceptance and is done within
256 cycles, the first key issues two cycles after ``prepare_done`` and its strobe follows 14 cycles later,
which is exactly 16 cycles after the last strobe of the step ahead. A step queued later, or still waiting
for its dependency, starts a new run, so the first step of a run may wait for its dependency and its
queries.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Figure
     - Definition
     - Required
   * - run cycles
     - From the run's first key strobe to its last, plus 16
     - 16 per key of the run
   * - boundary idle
     - First key of a step less the last key of the step before it, less 16, for every step inside a run
     - 0
   * - idle within steps
     - Gaps between successive key strobes of one step beyond 16
     - 0, part of run cycles
   * - keys issued
     - Key strobes between a step's ``start`` and the next
     - the step's key count
   * - key spacing
     - Cycles between any two key strobes of an engine
     - at least 16, in every test

The rate at the engines is 40 MHz times keys over run cycles, summed over both engines, so exactly 16
cycles a key is 5.0 M keys/s for the pair. The rate from result arrival at the host, with each engine's
first step left out, is printed beside it but not checked, because a result frame's arrival moves with
the reply builder's round robin and the link by about 0.1% of a long run. A step that times out before it
is prepared is never started, and the monitor drops it when its result leaves the engine.

A QUERY_STEP request is a frame of 1,102 bytes and occupies the link for 1,122 byte times (8.98 us) with
preamble and gap. Both engines at full rate therefore need steps of at least 45 keys (718 core cycles)
to carry the queries, more than the 35 keys that :doc:`score_engine` (Full rate across step boundaries)
derives for steps that are in the port as soon as ``step_accept_ready`` allows. A host can only send a
step once the step two places before it has freed its slot, because a third step is refused as queue
full. The result frame, the step frame, 256 query words and the rotation must then all fit into the run
time of the step in between. Short steps therefore run back to back only in pairs, as far as the two slots
hold them before the first key.

Trace recorder
~~~~~~~~~~~~~~

The trace tests predict every drained frame from the probe buses. From the arm write on, the testbench
records on every ``core_clk`` edge the selected group's ``probe_data`` wherever its ``probe_qualifier`` is
high, with the cycle number, and notes the cycles of the TRACE_CONTROL writes that arm, stop or fire the
trigger and of the trigger pin pulses. A model of the rules in :doc:`trace` applies the comparators, the
sequencer, the pre-trigger cut, the post-trigger count and the wrap rule to these samples and gives the
header and every entry, with its timestamp, wrap count and entry type. The drained bytes must equal them,
and TRACE_STATUS and TRACE_CAPTURE must agree with them. Every drain runs with TXE# throttled, must show
TXE# rising in mid-burst at least three times and ends with SIWU# low for three CLKOUT cycles.

The model keeps the figures of :doc:`trace`. Timestamp zero falls on the eighth cycle after the arm
write's own cycle, and a software trigger and a stop act on the sample of their write's own cycle. A pin
event goes with the sample two cycles after the first ``core_clk`` edge that follows the rise, which for
the pulses of these tests (rising 5 ns after an edge) is the sample of the third edge after the rise.
``+trace_wrong_count`` makes the model use a second-step count one above the one written, a planted fault
for the trigger checks.

``trace_model_control`` runs ``trace_control`` with its pin, stop, later software trigger and empty
captures moved to group 7. Each of their TRACE_CONTROL writes and pin pulses is placed among ID reads
that the testbench forces onto the register bus in every cycle, 12 before and 12 after a write and 20
from the start of a pulse, as the ``trace_drain_*`` tests do, so the samples on both sides of a write or
a pin event are distinct values of consecutive cycles. The empty capture then has its stop written in the
first storing cycle (arm + 8), the last that leaves it empty. Rows 5 and 6 of ``tests/mutations.csv``
delay the software trigger and the stop inside the trace unit by one cycle (``$past`` on the pulse), and
``make mutation-check`` requires ``trace_model_control`` to fail on each. With seed 1 it fails on both.
The later software trigger capture starts one sample late with the first row, and with the second the
stopped capture, the empty capture and the capture after an abandoned drain each hold one entry more.
``trace_control``, whose group is quiet around the same writes, passes on both. ``+trace_pin_early`` gives the model the edge before the pin's rise, a planted fault
that fails ``trace_model_control`` (the pin capture holds one entry more than predicted) and passes
``trace_control``. The 15 trace tests of the CI list pass with seeds 1 to 3.

The ``trace_drain_*`` tests place their TRACE_CONTROL, CONTROL and register reads in chosen core cycles
by forcing the register bus at the top of the subsystem for one cycle each, while the host port is idle
and ignores the responses, because a request sent over Ethernet cannot be placed to a cycle. They check
the decided figures of :doc:`trace` exactly: the model's timestamp zero is fixed at the eighth cycle after
the arm write's own cycle (``+trace_arming_nine`` moves it to the ninth, a planted fault), and a software
trigger and a stop act on the sample of their write's cycle. A monitor on every ``core_clk`` edge records
the bytes that the FT232H model has taken when TRACE_STATUS bit 6 falls. The cut streams of an abandon or
a core reset are compared byte by byte, and ``attnctl trace decode`` is not run on them. The wrap count
saturates only after 2^32 wraps of 32,768 cycles, about 41 days at 40 MHz, so its saturation is tested in
the trace unit's bench. At 01a2a88 the seven tests pass with seeds 1 to 3 (``make tb-top-test
TEST=<name>``), and a TRACE_STATUS read sees bit 6 low from cycle w + 14 after an abandon write, w + 7
with the usb side in reset, and 11 cycles after a core reset ends. Built against the RTL of release 1.4
(c0b1167) every one of them fails.

With the trace tests, the CI list covers 98.9% of the trace unit's 375 line coverage points and 99.0% of
the 2,891 under ``rtl/`` (``make tb-coverage`` in the release run of e859218). The four trace points left are the stop during
the 8 arming cycles.

Test inputs
~~~~~~~~~~~

Keys, queries and bank settings are drawn at run time from ``+seed`` (``SEED`` in make, default 1), which
every log prints. Keys have random 4-bit elements and fp16 scales with random sign and exponents 7 to 13.
Full-scale keys use elements of -8 and 7 with scales from ``0x7BFF``, ``0xFBFF``, infinity, NaN, subnormals,
zero and negative zero. The phase schedules are 10000^(-2i/64), the same scaled by 1/8, and random
increments. The score multiplier 23637 is log2(e)/8 in Q17, with the shift set from the key and query
fractions. The run lists are ``tests/cases/top/ci.txt`` and ``tests/cases/top/long.txt`` (run name, test and
plusargs).

Tests
-----

Every test fails on any SDRAM model error, any RTL assertion, a reply that never comes, an unparsed frame, a
reply or result that no request accounts for, or a run without replies. Ring slots in the ECC test count from
zero after power-up, one per page fetched.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Test
     - What it shows
     - Covers
   * - ``smoke``
     - ARP, ID and VERSION, reset values, register write and read back, bank registers, refused write to ID,
       unknown register, unknown opcode, STATUS, MDIO read and write, ARP for another address ignored
     - host port
   * - ``score_pairings``
     - One step on each engine with each bank, interleaved and split-half, 40 keys over two pages, bit-exact
     - numerics
   * - ``back_to_back``
     - Two steps queued on each engine, a third refused as queue full, then steps kept queued on both
       engines, steps completed counted
     - R3
   * - ``full_scale``
     - Full-scale keys, queries of -32768 and 32767, extreme fp16 scales, key fraction 0 and 24,
       multipliers of 131071 and -131071, positions wrapping at 2^32
     - R10
   * - ``dropped_load``
     - A lost load makes its dependent step time out. A second step waits, a later load is dropped as out of
       order, and after the resend the step scores the resent keys, never the stale ones
     - R1
   * - ``run_ahead``
     - A queued step's keys are loaded after it is sent while the previous step runs, so the run-ahead read
       must wait for the load
     - R1
   * - ``bank_write``
     - Writes to a bank used by a running or a queued step are refused, in both pairings and on both
       engines, and the steps score with the old bank. LOAD_EXPECTED is refused while a step is queued
     - R2
   * - ``constants_unset_bank``
     - Steps on both banks and both engines before any increment is written, with 31 of bank 0's 32
       increments written (one of them twice), behind a full queue and after a core reset are answered
       with status 0x80 alone and the words of a rejected step, and none reaches an engine. A bad argument
       on an unset bank gets 0x08. Once the last increment is written the bank scores bit-exact while the
       other bank is still refused, and after the core reset PAIRING and KEY_FRACTION read their reset
       values
     - R2, resets
   * - ``constants_first_cycle``
     - All 32 increments of bank 0 replaced by different values, with the last write and a step on the bank
       in consecutive frames, so that ``step_valid`` follows the write by at most 639 core cycles. The port
       takes one request a frame and hands a step over after its 256 query words. Only with both frames
       waiting in the receive FIFO behind a held request would the gap shrink, to about 280 cycles, and the
       test does not arrange that, so the first cycle after the write is not reached. The step scores
       bit-exact with the new increments and waits at most 1,097 cycles from ``step_valid`` to its prepare
       handshake, also with both banks rewritten and the engine's last step on the other bank. It is counted
       in ENGINE_STATUS_0 while it waits, and a STEP_TIMEOUT of 200 cycles does not reject it. A step on
       bank 1 of the other engine, handed over while bank 0 still waits, takes the same 2 cycles as a step
       with nothing to compute. At 01a2a88, ``make tb-top-test TEST=constants_first_cycle`` with
       seeds 1 to 3 measured a gap of 620 or 621 cycles and waits of 518 and 844 cycles
     - R2
   * - ``ecc_errors``
     - Double-bit errors in the last word of one step and the first word of the next flag only the step that
       read them. Single-bit errors in data and check bits are corrected and counted against their step
     - R5
   * - ``load_conflict``
     - An append after a running step's last key is not reported. Overwrites of unread keys of a running and
       a queued step are reported. Steps are longer than the 64-page ring
     - R6
   * - ``single_key``
     - A one-key load and a dependent step with no further traffic complete, as does an append of one key
     - memory path
   * - ``lost_result``
     - A result frame is lost on the wire, the others are matched by tag, the completion count still rises
     - host protocol
   * - ``repeat_load``
     - After a link drop in the middle of a load, repeated loads are acknowledged as repeated and not written,
       so a later load to the same key keeps its value
     - requirements, go-back-N
   * - ``rxc_late``
     - RXC absent at power-up, the device answers a request queued before RXC starts
     - R4
   * - ``power_up_rxc``
     - Every flop starts at one, so the receive side's reset output, reset history and frame flags start
       set, and RXC first toggles 20 to 60 us after the core reset release. The first request on the wire
       is answered, RX_FRAMES and TX_FRAMES count only the frames on the wire, and every RX_DROPPED
       counter reads 0. Release 1.6 fails every draw with no reply to the first request
     - resets, host port
   * - ``rxc_loss``
     - RXC lost in the middle of a load for 20 us. Frames received before it are kept, later ones are
       dropped as out of order, and the host resumes from the last acknowledged load
     - R4
   * - ``usb_late``
     - CLKOUT starting late, stopped and restarted. The usb_clk present bit follows, the USB strobes stay
       inactive
     - R4
   * - ``trace_step``
     - Group, comparators and sequence written over Ethernet. A corrected page-store read (an injected
       single-bit error) and then the 24th clean read trigger a capture of engine 0's key stream during a
       64-key step that the scoreboard checks, 40 entries before the trigger and 30 from it. Re-armed on
       engine 1's result stream, the second capture keeps every entry before the last word of the second
       result and four after it. ``trigger_out`` follows the trigger and the arm
     - trace
   * - ``trace_wrap``
     - Engine 0 results with gaps of more than one and more than two timestamp wraps, also before the first
       sample. The trigger is the third result's last word, and the last post-trigger place would need a
       wrap entry and its sample, so the capture ends at the trigger entry
     - R9, S6
   * - ``trace_control``
     - Reset values and writable bits of the trace registers, unused addresses in the unit's range.
       Captures triggered by ``trigger_in[1]`` with a pulse on the unselected pin, by the software trigger
       with the arm and after it, and by a comparator with a post-trigger count of 0, which ends on the
       trigger entry. Captures stopped before the trigger without automatic drain and after the trigger.
       A repeated drain, a drain held by TXE# and abandoned, an empty capture, and a new arm that abandons
       a drain
     - trace
   * - ``trace_model_control``
     - ``trace_control`` with the pin, stop, later software trigger and empty captures on group 7, every
       TRACE_CONTROL write and pin pulse of them among register requests forced in every cycle around it.
       The trigger entry is the sample of the write's cycle or of the third edge after the pin rises, the
       last entry of a stopped capture that of the cycle before the stop, and a stop at arm + 8 leaves the
       capture empty
     - trace
   * - ``trace_usb_reset``
     - A full buffer of 4,096 entries (post-trigger count cut from 4,000 to 3,596) drained through four
       soft resets of the usb domain alone, each followed by a TRACE_STATUS read at a sweep of offsets and
       by TXE# low at the first edge after the reset ends, and through a loss of CLKOUT with the last
       20 bytes still to come. At most one byte is taken inside a reset, WR# is high and the bus
       released, every cut stream is a prefix of the capture, and the last restart sends the whole
       capture from its header with nothing before it
     - requirements, resets
   * - ``trace_drain_usb_reset_after``
     - TXE# rises for 24 edges at the fourth last byte of a 2,718-byte drain, and a CONTROL write that
       resets the usb domain lands in the first core cycle in which a TRACE_STATUS read shows bit 6 low.
       Bit 6 falls with all 2,718 bytes taken, and the chip has received the whole drain and nothing after it
     - trace, resets
   * - ``trace_drain_second_at_once``
     - The same end of a drain, with a drain write in the first cycle after completion. Both drains arrive
       whole and in order, each followed by its SIWU# strobe, and bit 6 falls after the last byte of each
     - trace
   * - ``trace_drain_txe_end``
     - TXE# held high while the last three bytes, and in a second drain the last byte, wait. A TRACE_STATUS
       read shows bit 6 high, bit 6 stays high in every core cycle until TXE# falls and the chip takes the
       last byte, and the bytes and the SIWU# strobe are whole
     - trace
   * - ``trace_drain_control_timing``
     - Captures of group 7 while a register request is driven onto the bus in every cycle, each tagged by
       its write data, with the TRACE_CONTROL writes among them. The first entry, at timestamp 0, is the
       sample of the arm write's cycle plus 8, which holds the request of the cycle before it. A software
       trigger at arm + 20 and a stop at arm + 30 give 22 entries with trigger index 12. A trigger in the
       arming cycles or with the arm takes the first stored sample, a stop at arm + 4 or arm + 8 leaves an
       empty capture and one at arm + 9 a single entry, and a stop written together with the trigger leaves
       the capture stopped and not triggered
     - trace
   * - ``trace_drain_pin_event``
     - ``trigger_in[0]`` selected in the second step, after a pulse on the unselected ``trigger_in[1]``, with
       the pins rising 5 ns and 20 ns after a ``core_clk`` edge while requests fill every cycle. The trigger
       entry is the sample of the third rising edge after the pin rises
     - trace
   * - ``trace_drain_abandon``
     - A drain abandoned through TRACE_CONTROL bit 4 in cycle w with TXE# held high sends nothing once
       TXE# falls, and one abandoned while sending has no byte taken after the fifth CLKOUT edge that
       follows the end of cycle w + 1. In both, a TRACE_STATUS read shows bit 6 low by cycle w + 20 and no
       SIWU# strobe follows. Bit 3 written with bit 4 starts a whole drain after the abandon. With CLKOUT
       stopped and the usb side in reset, bit 6 is low by cycle w + 10 and nothing is sent once CLKOUT is
       back. Every cut stream is a prefix of the drain, and the drain after them is whole
     - trace
   * - ``trace_drain_core_reset``
     - A core reset written in mid-drain. No byte is taken after the fifth CLKOUT edge after the reset
       asserts, and the cut stream is a prefix of the drain. A TRACE_STATUS read in the first cycle after
       the reset shows the abandon (bits 6 and 11, drain state 2 to 4), and bit 6 is low within 20 cycles. A
       capture after it drains whole as capture 1
     - trace, resets
   * - ``reset_core``, ``reset_sdram``, ``reset_rx``, ``reset_tx``, ``reset_usb``
     - The domain reset alone in mid-traffic, first through CONTROL and then through its PLL lock or clock.
       Work in flight survives every reset but the core's, keys loaded before it are still in the SDRAM, and
       a sweep places the first request of each round at offsets that reach the first cycles after the reset
     - requirements, resets
   * - ``sdram_reset_writes``
     - Soft sdram resets (CONTROL bit 9) sent right behind load frames, until three of them have cut a write
       run at the SDRAM's pins (at most 12). The first quarter of each page is acknowledged before them and
       the loads fill the rest of the same rows. After every reset each acknowledged key must read back
       from the SDRAM as loaded, with no SDRAM timing violation. ``make sdram-reset-top-test`` (in CI) also
       runs it and ``reset_sdram`` with the pad flops' reset delayed as in the memory path bench
     - memory path, resets
   * - ``rx_drift``
     - 24 full-size loads at the minimum gap with the receive clock 100 ppm fast or slow and wandering by
       50 ppm, then steps over all of them
     - host port
   * - ``frame_errors``
     - Runt, bad FCS, RX_ER, foreign MAC, wrong port and bad IPv4 checksum are all dropped. A short preamble
       after a long stall and 24 frames at the minimum gap are answered. A malformed load and a short
       register write get their error replies
     - host port
   * - ``skew_limits``
     - Register access and a step with receive data at the setup limit and at the hold limit
     - R8
   * - ``long_context``
     - A 32,768-key context on both engines, steps back to back, with full-rate key loads to other pages. Each
       engine's steps must form one run at 16 cycles a key and the SDRAM use must stay within 350 MB/s
     - R3, rates
   * - ``decode_growth``
     - Steps whose key count grows by one a step from 1,000 keys on both engines, each engine's steps in
       one run at 16 cycles a key
     - R3
   * - ``long_mask_causal``, ``long_mask_window``, ``long_mask_both``
     - ``long_context`` with ``+long_mask``: three 32,768-key steps on each engine with full-rate key loads
       beside them, the first and third masked. The causal run puts the query at keys 24,575, 16,383, 8,191
       and 19,999 (8,192 to 24,576 keys masked), the sliding-window run uses W = 4,096 with the query at keys
       32,767, 20,000, 8,191 and 28,671, and the third sets both, with the query at keys 32,767, 16,415,
       4,095 and 24,575. The last masked step's positions wrap past 2^32. Every result is compared with the
       model bit for bit and with the double-precision reference, each engine's steps form one run at 16
       cycles a key, and SDRAM use stays within 350 MB/s
     - masking, rates, R3, M2
   * - ``short_steps``
     - Steps of ``+short_keys`` keys on both engines. The first two of each engine wait for a load of their
       own, sent for one engine after the other, and must run back to back at 16 cycles a key. Later steps
       follow the results. ``short_steps`` uses 16 keys, ``short_steps_below`` 15 keys and only reports,
       and ``short_steps_fed`` uses 96 keys and also requires the steps from the third on to form one run
       per engine (``+short_single_run``)
     - R3, rates
   * - ``udp_checksum``
     - Requests with computed checksums are answered, including one that sums to zero and one with nonzero
       padding. A register write with a wrong checksum, a register write whose checksum does not cover a
       changed source address and a key load with a wrong checksum are dropped, and the register,
       LOAD_EXPECTED, LOAD_ACKNOWLEDGED and the keys read back unchanged. A zero checksum is accepted for a
       write, a load and a step
     - host port
   * - ``mask_causal``
     - Causal steps with the query inside the step, at a page boundary, at the first key and at the last key
     - masking
   * - ``mask_window``
     - The sliding window alone masks old keys and leaves keys after the query visible, also with W = 65,535
     - masking
   * - ``mask_causal_window``
     - Both masks, with the visible keys in the middle of the step and at its end
     - masking
   * - ``mask_all``
     - Steps with every key masked by either mask or both end with maxima of ``0x8000_0000`` and sums of 0,
       also in a slot whose previous step was scored, and with the steps queued on engine 1
     - masking
   * - ``mask_first_key``
     - The first key masked by the sliding window or by the causal mask at a distance of -2^31, and the first
       three keys masked, in steps queued two at a time behind scored steps of the same slot
     - masking
   * - ``mask_window_scores``
     - Score windows with masked keys on both sides of the visible ones, at the first key and of one key
     - masking
   * - ``mask_length_one``
     - W = 1 with both masks leaves only the key at the query, and with the sliding window alone every key
       from the query on
     - masking
   * - ``mask_wrap``
     - Key positions across 2^32, and distances across 2^31 for each mask, with W = 65,535
     - masking
   * - ``mask_bad_length``
     - W = 0 with the sliding-window bit is rejected with status 0x08 and zero maxima and sums, and the engines
       hold no step. Without the bit, W and the reserved bits 15:3 are ignored
     - masking
   * - ``mask_full_queue``
     - ``mask_bad_length`` with ``+mask_full_queue``. Each engine holds two steps waiting for a load. W = 0
       with the sliding-window bit, alone and with the causal bit, is answered with status 0x08 alone, and
       valid steps just before and after it with 0x02. The held steps then score, and each engine has
       completed two steps
     - masking, M4
   * - ``mask_version``
     - VERSION reads 0x0001_0404
     - masking
   * - ``mask_uncorrectable``
     - A double-bit error in a masked key sets status bit 4 and is counted, while the maxima, sums and window
       still match the model. A single-bit error in a masked key is corrected and counted in word 28
     - masking, R5
   * - ``mask_queued``
     - Steps with different masks held in both slots of both engines, each sent when the step two before it
       returns
     - masking
   * - ``address_registers``
     - MAC_LOW, MAC_HIGH, IP_ADDRESS and UDP_PORT are written one at a time and read back, with bits 31:16
       of MAC_HIGH and UDP_PORT ignored. Each write is answered from the new address, ARP is answered for the
       new IP address with the new MAC, and a request or ARP sent to the old address gets no reply. The
       reset addresses are written back at the end
     - host port
   * - ``reply_address_ip``, ``reply_address_mac_low``, ``reply_address_mac_high``,
       ``reply_address_udp_port``
     - Three one-key loads, a write of the register and two loads to the new address, back to back, in
       80 rounds whose write frame waits one byte longer each round, so the write takes effect before,
       inside and after the header of a LOAD_ACK. Every reply on the wire must have a correct IPv4 header
       checksum and carry the old or the new MAC, IP and UDP port whole, one that the registers held
       between the end of its request and its start, and the reply to the write must carry the new one.
       A probe of the reply builder counts the writes that took effect inside a header and between the
       header words that carry the register. Each test fails if none took effect inside a header, and the
       IP_ADDRESS and MAC_LOW tests also if none did between the header words
     - host port
   * - ``reply_address_arp_ip``, ``reply_address_arp_mac_low``
     - The same with an ARP request ahead of the write, 40 rounds. A write over Ethernet never takes
       effect inside the ARP reply's header, because the port parses the write only once that reply has
       been taken. Another 28 rounds therefore drive the write onto the register bus 0 to 13 cycles after
       the ARP reply's PREPARE state. The Ethernet source MAC, the sender MAC and the sender IP must come
       from one value, and at least one write must take effect between the ARP header words that carry
       the register
     - host port
   * - ``malformed_requests``
     - REG_READ, QUERY_STEP and STATUS requests one word short, one word long or ending in a partial word
       get ERROR status 2. The engines hold no step afterwards, and a step on each engine then scores
     - host port
   * - ``load_held_reset``
     - A load sent during the SDRAM power-up wait is held in the port, and a PLL B lock loss drops it. It
       is never acknowledged, STATUS then gives sequences 0 and 1, and the load sent again is written and
       scored by a step
     - requirements, resets
   * - ``load_cut_reset``
     - A PLL B lock loss while the port passes a 32-key load to the memory path drops that load. It is
       never acknowledged, LOAD_EXPECTED returns to LOAD_ACKNOWLEDGED + 1, and the load sent again must
       be written and scored by a step over it and two earlier pages
     - requirements, resets
   * - ``load_expected_in_flight``
     - A LOAD_EXPECTED write right behind four full-page loads, and one while a step waits for its load,
       are refused with status 3 and change neither LOAD_EXPECTED nor LOAD_ACKNOWLEDGED. The loads are
       acknowledged with status 0 and the held step scores. With nothing in flight the write is taken,
       and a step over loads from both sides of it scores
     - memory path, interface
   * - ``board_reset_cache``
     - ``reset_button_n`` is pressed after two pages are loaded and before their step. The SDRAM model
       loses its contents and expects its initialisation again. STATUS[7] is set and survives a soft core
       reset, and steps are rejected with status 0x100 alone (0x08 for a bad argument) and reach no
       engine, also after the pages are loaded again, until CONTROL[16] is written. Of two steps sent
       just before and just after that write, the first is rejected and the second scores. Steps over
       the reloaded pages then score, and a soft sdram reset leaves STATUS[7] clear
     - interface, resets
   * - ``cache_lost_held_step``
     - One step held on engine 0 and two on engine 1 wait for a load not yet sent when PLL B lock drops
       for 200 us, longer than the SDRAM model's retention (``+sdram_retention_us=100``). The model loses
       the rows, the load goes in after the loss, and each held step ends with status 0x211 exactly. Steps
       sent again get 0x100, and after a reload and the declaration steps equal the model again. On release
       1.5's RTL the held steps end with 0x001
     - interface, resets
   * - ``reset_count_sources``
     - RESET_COUNT reads 0x0001_0001 after configuration, a write changes nothing, a soft sdram reset and a
       PLL C loss count nothing, a PLL B loss adds one key cache loss, a PLL A loss and the soft core reset
       one core reset, the board reset one of each, and two PLL B losses with core_clk stopped one or two.
       Word 5 of every STATUS reply equals the register
     - interface, resets
   * - ``reset_core_in_flight``
     - Steps of bank 0 run on both engines when a CONTROL write resets the core, and a step of bank 1 for
       each engine follows right behind it. Both reach the port before either bank is written again and are
       rejected with status 0x80 alone; release 1.4's RTL scores them with SCORE_MULTIPLIER 0 (status 0x01,
       every score 0). ``+in_flight_fault=1`` expects them scored and fails
     - resets
   * - ``counters_unmasked``, ``counters_masked``
     - Both engines with steps sent ahead of their loads, results meeting at the transmit path, register
       floods and one frame of each drop kind. Every snapshot register equals the testbench's own count from
       the rate monitor's classifier, the SDRAM model's commands and the PHY model's frames, exactly, over
       six snapshots with and without clear; the seven cycle classes sum to CYCLE_COUNT, a snapshot stays
       frozen while steps run, and holes answer status 2
     - performance counters
   * - ``counters_resets``
     - sdram, rx, tx and usb resets between traffic leave the counters as they were, and a core reset
       returns every snapshot register to 0, each compared exactly over 11 snapshots
     - performance counters, resets
   * - ``counters_sdram_reset``
     - A 200 to 400-key step on each engine and three 32-key loads to pages that no step reads, with a
       CONTROL write of 0x0000_0203 1 to 40 us after their last frame. Rounds go on from 6 to 12 until resets
       have landed on a READ and on a WRITE, and to 24 while neither has. After each round PAGE_READ_WORDS,
       LOAD_WRITE_WORDS and REFRESHES must equal the READ, WRITE and AUTO REFRESH commands at the SDRAM's
       pins, exactly. The pads must carry a READ or WRITE on one of the first two ``sdram_clk`` edges of the
       memory path's domain reset at least once in the run. On release 1.7's RTL the commands of those
       edges go uncounted
     - performance counters, resets
   * - ``load_drop_conflict``
     - Engine 1 disabled with a 255-key step from page 9 held, a 1,024-key step on engine 0, load 65 of 8
       keys into page 13 and CONTROL = 0x0000_0201 0.9 us behind it. The load must have entered the
       command order before the reset reached the memory path and no WRITE of it may reach the pads.
       LOAD_ACKNOWLEDGED stays 64 and LOAD_EXPECTED 65, engine 1's step ends with 0x01 and scores the
       dependency's keys, engine 0's with 0x11. On release 1.8's RTL they end with 0x21 and 0x31
     - K1, interface (a load and an sdram reset)
   * - ``load_drop_conflict_sweep``
     - 24 rounds, each with a held engine-1 step over a fresh page and a load of 1 to 32 keys into it
       with a soft sdram reset 0 to 6 us behind, spread and shuffled from the seed. The held step must end
       with 0x21 exactly when a WRITE of the load reached the pads, else 0x01, and its scores must match the
       keys in the SDRAM. Both outcomes must occur, and a round without a WRITE must have had its load in
       the command order. On release 1.8's RTL every round without a WRITE fails with 0x21
     - K1
   * - ``load_drop_lock_loss``
     - Engine 1's read of page 13 enters the command order behind a load into that page, and PLL B
       loses lock for 60 us before any WRITE of the load. Engine 1's step must be scored during the loss
       and end with 0x011, engine 0's with 0x211. With the conflict decided at the end of the handshake
       (d6213c7) it ends with 0x031
     - K2
   * - ``reply_sequences_status``
     - Loads 1 to 20 acknowledged, a 200-key step on engine 0 and a 127-key step on engine 1 with 32
       window scores each, then at 80.4 us a 32-key load 21 into page 30 with a STATUS request right behind
       it. The LOAD_ACK of load 21 must arrive between the two results and the STATUS reply after engine
       0's result, and the STATUS reply must carry acknowledged 21 and expected 22. On release 1.9's RTL
       it carries 20
     - L1
   * - ``reply_sequences_repeat_load``
     - The same with a one-key load of sequence 21 in place of STATUS. Its status 1 LOAD_ACK must follow
       the status 0 LOAD_ACK of load 21 and carry 21 and 22
     - L1
   * - ``reply_sequences_register``
     - The same with reads of LOAD_ACKNOWLEDGED and LOAD_EXPECTED in place of STATUS. Neither may return
       less than the LOAD_ACK sent before it
     - L1
   * - ``reply_sequences_sweep``
     - Rounds of one or two steps, a load of 1 to 32 keys behind them and one or two of STATUS, a repeated
       load or a register read behind the load, drawn from the seed. Every reply is compared with the
       LOAD_ACK and STATUS replies ahead of it, and both a reply that a LOAD_ACK passed and one that it did
       not must occur. On release 1.9's RTL it fails
     - L1
   * - ``status_after_result``
     - A 200-key step with a 32-key window on engine 1 and a 160-key step with a 2-key window on engine 0
       one frame later, with a STATUS request whose frame ends 6 to 20 us before the last word of engine
       1's result, in steps of 0.25 us. A STATUS reply that arrives ahead of an engine's result must count
       that engine's step as held. The time to the last word is measured on the same pair without STATUS
     - host protocol
   * - ``reset_transmit_crossing``
     - A CONTROL write of 0x0000_0103 (soft core reset) whose frame ends 27 to 36 core cycles, one round
       per cycle, before a 16-key step's result would start on the wire, and an ID read 20 us after it.
       The ID reply must arrive whole, no frame may be bad, and no frame with TX_ER may start later than
       the seventh tx_clk edge after ``core_rst_n`` falls. Each write is placed from the step's first
       key strobe, which its result (window of 8 keys) follows by a fixed time, measured on two steps
       alone. The keys are not a fixed time after the step frame, because the rotation constants of a
       bank are computed after its writes. The cycles count from the end of RX_DV to the first byte with
       TX_EN. At 26 cycles the result can already have started, and the reset cuts it with TX_ER as
       :doc:`host_port` allows, which the PHY model reports as an error
     - resets, host port
   * - ``key_probe_address``
     - Captures of group 0 and then group 1 with the software trigger written with the arm, each over the
       first step of its engine (4 keys, page in ring slot 0). Every drained sample must carry the address
       ``w * 1024 + pair`` of the page-store word whose data it holds, and each of the 18 words of pairs 0
       and 1 must appear once
     - trace

Every test waits for the PHY to leave reset before its first ARP request, and after the ARP reply for
STATUS[6] (memory ready) before its first load, as host software must. The CI list runs the smoke test
three times: with the PHY reset pin ignored (as in every other CI test, which would otherwise spend the
device's 13.1 ms PHY reset first), honouring the pin, and with random initial values in every flop.

Rate figures
~~~~~~~~~~~~

The long runs and ``short_steps`` print their figures on ``RATE`` lines. At 75470f2 with seed 1 they gave
the following, and the long runs gave the same at c075777 (``runs/2026-12-21-release.md``) and in the
release run of 1c642ed.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - At the engines, each engine
     - Result arrival
     - SDRAM
   * - ``long_context``
     - 3 steps in one run, 98,304 keys in 1,572,864 cycles, 16.0000 cycles a key, 5.0000 M keys/s for
       the pair
     - 5.0000 M keys/s
     - 290.8 MB/s
   * - ``decode_growth``
     - 24 steps in one run, 24,276 keys in 388,416 cycles, no idle cycle at 23 boundaries, 5.0000 M keys/s
       for the pair
     - 4.9985 M keys/s
     - 176.4 MB/s
   * - ``short_steps``, 16 keys
     - the pair in one run, no idle cycle at its boundary
     -
     -
   * - ``short_steps_below``, 15 keys
     - 13 idle cycles at the boundary of the pair, reported (29 at 14 keys)
     -
     -
   * - ``short_steps_fed``, 96 keys
     - the ten streamed steps in one run, 16.0000 cycles a key, queued at least 583 cycles ahead
     -
     -

At 15 and 14 keys the pair boundary waits for the prepare, which lets the next step's first key follow
the running step's first key 253 cycles later at the earliest (:doc:`score_engine`, Full rate across step
boundaries). With 80 keys the streamed steps also stayed in one run. With 64 keys engine 0's ten streamed
steps fell into eight runs, because most results reached the host too late for the step two places after
them, and at 16 keys every streamed step began a run of its own. When one load released the pairs of
both engines, the second step of each 16-key pair waited 64 cycles for its first page, because the four
page fills were requested together. The test therefore releases the engines one after the other.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make tb-top``
     - Builds the testbench and runs ``tests/cases/top/ci.txt``. Prints ``N passed, M failed`` and fails on
       any failure
   * - ``make tb-top-test TEST=<run>``
     - Runs one entry of the CI list by its run name, or a test by its own name without plusargs
   * - ``make tb-long``
     - Runs ``tests/cases/top/long.txt`` and prints the ``RATE`` lines. Outside CI
   * - ``make tb-coverage``
     - Builds with line coverage, runs the CI list and reports the RTL's line coverage against 90%. Outside
       CI
   * - ``make tb-power-up``
     - Runs ``power_up_rxc`` over 16 draws of the quiet time (``+power_up_draw`` from 1 to 16), and
       ``make tb-power-up-release`` over 1,024 in the release. A random start state is not used, because
       an event-driven simulator applies an asynchronous reset whose source flop starts asserted only at
       the next clock edge, and the runs then fail on state that silicon has already cleared
   * - ``make top-four-state``
     - Synthesizes the silicon view to generic gates with no start values and no flop enables, the SRAM,
       ROM, multiplier and clock gate macros kept as cells with the four-state views of
       ``tb/top/four_state_macros.v``, and runs it in Icarus with usb_clk starting 300 ns and RXC 600 ns
       after the core reset release. Every pad and domain reset must be 0 or 1 from the second edge after
       its domain's reset release, and every macro enable from the core's. A write to an unknown address
       leaves the whole memory unknown until each word is written again. The run takes about 20 s after a
       build of about 90 s, and fails when it passes ``FOUR_STATE_TIMEOUT`` (300 s).
       ``FOUR_STATE_PLUSARGS=+unknown_pad`` forces sdram_cs_n unknown for one cycle, which must fail it.
       Outside CI

``SEED=<n>`` changes the inputs, and ``TB_PLUSARGS`` adds plusargs to every run of a list (for example
``TB_PLUSARGS=+sdram_phase_ps=5500``). Logs go to ``build/tb/logs``. The build uses Verilator with ``--timing
--assert -O2``. The generated code of the design and the models is compiled with ``-O2`` and the testbench's
own class with ``-O0`` (``tb/top/build_flags.mk``), because that class holds every test in one coroutine,
which gcc took about 13 minutes to compile at ``-O2``. The build then takes about 2 minutes and the runs
are as fast within 10%. With ``TB_FAIL_FAST=1`` the run script starts no further run after the first
failure, which the planted-fault check uses. Two lint rules are waived for testbench files
only, in ``tb/top/tb.vlt`` (width expansion and truncation). The run script passes
``+verilator+error+limit`` so that SDRAM model and RTL assertion errors are counted instead of ending the run,
and it fails any run whose log holds ``%Error``, has no verdict line, or passes its wall-clock limit.

Netlist smoke test
------------------

The smoke test also runs on the synthesized subsystem. ``make tb-netlist-smoke`` synthesizes
``attn_subsystem`` alone with the device wrapper views (``synth_ecp5 -top attn_subsystem -nowidelut``),
writes the netlist with every net split into single bits and builds the top-level testbench with that
netlist in place of the RTL. The build defines ``NETLIST``, which leaves out the rate monitors because they
probe the RTL hierarchy. The run is zero delay. The target belongs to ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Netlist
     - ``attn_subsystem`` at c0b1167, 57,989 cells: 24,387 TRELLIS_FF, 26,959 LUT4, 5,977 CCU2C, 338
       TRELLIS_DPR16X4, 164 DP16KD, 146 MULT18X18D, 7 ODDRX1F, 6 DELAYG, 5 IDDRX1F
   * - Simulator
     - Verilator 5.046 with the flags of the RTL testbench, the generated code compiled with ``-O0``
   * - Test
     - ``smoke`` with ``+phy_reset_ignored``, seed 1
   * - Result
     - PASS in the release run of c0b1167 from a clean checkout, 491 us simulated, run 124 s (first passed in
       the release run of 1c642ed, 52,071 cells)
   * - Wall time on 2 cores
     - 629 s from a clean build folder: synthesis 248 s, netlist writing 7 s, Verilator build 325 s (of which
       131 s C++ compile), run 47 s

The wall times are from the first passing run, on the working tree of the same day with 52,094 cells.
Before this flow the Verilator build of the
57,532-cell netlist of afef823 used the synthesis library's cell models and vector nets and compiled at
``-O2``. It produced 127 MB of C++ and had not finished compiling after 20 minutes, and its DP16KD cells were
black boxes with undriven outputs. With the project's own models and single-bit nets the generated code is
92 MB, and it compiles in 690 s at ``-O1`` (run 8 s, on a 52,268-cell netlist of the same day) or 131 s
at ``-O0`` (run 47 s). Splitting the nets
also removes every false combinational loop through the bits of one vector, so the build reports no
``UNOPTFLAT`` warning.

The cells are simulated with ``flow/netlist_cells.sv``. The synthesis library declares DP16KD, MULT18X18D,
IDDRX1F, ODDRX1F and DELAYG only as black boxes, so the project models every cell in the netlist, each as one
expression or one process, and each stops the build on a setting that it does not model.
``make netlist-cells-check`` (in CI) drives every model from a small top, ``tb/netlist/cells_tb.sv``, and
compares it with the cell behaviour that the bench states independently of the models. It covers the LUT4
truth table, every flip-flop mode in the netlist, the carry chain as an adder, distributed RAM, DP16KD at 9,
18 and 36 bits with initial contents, byte enables, the three write modes, chip select and the output
register, the multiplier with signed and unsigned operands and its registers, and the DDR cells against their
silicon views. The same bench then runs
with the synthesis library's own LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4. Both pass 45,548 checks.
Eleven faults planted by hand in copies of the models (among them the LUT4 input order, the asynchronous
reset of TRELLIS_FF, the CCU2C generate term, the half of a 9-bit DP16KD word, the output register enable and
the multiplier's clock enable) each made the bench fail. A LUT4 in the register read path of the netlist with
its INIT inverted made the netlist smoke test fail at its first register read.

The netlist run leaves the following unchecked:

- The device views are what is synthesized, so the clock gates pass the clock and the engines and the trace
  unit run ungated, unlike in the RTL runs.
- The DDR cells take the cycle timing of the silicon views, and DELAYG is a wire, so pad timing is not tested.
- Flip-flops start at their set or reset value, as the device does after configuration. The random initial
  values of ``smoke_random_init`` are not applied to the netlist.
- The bench's expected behaviour has not been compared line by line with the ECP5 and ECP5-5G Memory Usage
  Guide, the ECP5 and ECP5-5G sysDSP Usage Guide and the FPGA Libraries Reference Guide. The DP16KD layout of
  9-bit and 36-bit words in the array and the CCU2C carry terms follow the synthesis library's mapping and
  models.
- The netlist is the subsystem's own synthesis, not the netlist of ``attn_fpga_top`` that is placed and
  routed.

Load intake across a memory reset
---------------------------------

A memory reset can meet a key load in a single cycle of the command processor, which the top-level
testbench cannot aim at. ``make host-load-reset-test`` (in CI) therefore runs the command processor
and the memory path's DMA together, with the bridge and the SDRAM replaced by a stub, and brings the
reset in at three points: in the cycle in which a load's sequence is checked, with two earlier loads
accepted but unwritten; in the middle of a 32-key load's transfer; and in the cycle of a LOAD_EXPECTED
write. It checks that no load is written or acknowledged against the rolled-back sequence, that the cut
load is taken to its last word and the next load accepted, and that the port and the DMA agree on the
sequences after the write. The RTL before d8a5198 fails 5 of its 15 checks, and
``make host-load-reset-fault-check`` plants the first of those faults again and passes only when the
bench fails.

Sequences filled in at the grant
--------------------------------

``make host-reply-fill-test`` (in CI) runs the command processor, the reply builder and the port's
registers together, with the memory side, the engine status reads and the engines' results driven by the
bench, and reads every reply back from the transmit FIFO. Its eight cases hold command replies behind
results or a full FIFO while loads complete, sdram resets roll LOAD_EXPECTED back (in the wait and in the
cycle of the load check), the key cache reset moves RESET_COUNT and the sequences wrap at 2^32. Each case
first shows that the reply waited and that the value moved, then checks every word of every reply. An
acknowledgement in the grant cycle is taken by the next reply and one a cycle earlier by this one. REG_WRITE,
other REG_READ, ERROR, ARP and port-built STEP_RESULT replies must come back as the processor left them.
The bench passes 582 checks, and release 1.9's processor and builder fail 26 of them.
``make host-reply-fill-fault-check`` plants ten faults in copies of the two modules and passes only when
the bench fails on each.

Memory path edges
-----------------

The memory path bench (``make mem-path-test``, in CI) also runs a core reset during a running page read,
the command path held by a stopped sdram_clk until its commit limits are reached, every illegal load
field, and a LOAD_EXPECTED write while a load is in flight, and checks the outcomes that
:doc:`memory_path` states. ``make mem-path-sweep`` (in CI) runs a short traffic mix at 33 corners of clock
phase and pad delay across the SDRAM budget, checks every word at the read capture register and has the
SDRAM model check tIS and tIH at every pin. For each of the budget's four margins (read setup and hold,
command setup and hold) one corner lies 0.1 ns short of the margin and must pass, and one lies 0.1 ns
beyond it and must fail on that check alone. The cases that the host port can cause are top-level tests
(``load_expected_in_flight``, ``board_reset_cache``). ``make mem-path-fault-check`` (in CI) plants a fault
in each new bench case (an illegal count written, nine loads in the command order, a LOAD_EXPECTED
ignored in flight, a page read dropped at a core flush, a board reset without the power-up wait) and in
the page layout, and passes only when the bench catches each in its own check group.
``make mem-path-sweep-fault-check`` (in CI) gives the corners beside the margins wrong outcomes and
passes only when the sweep rejects all of them. The DQ output enable reaches the buffers' tristate
control through a delay of its own, and the buffers then take their turn-on time, so the SDRAM model
takes a write word only from a bus that every buffer has driven for tIS. The first word of every write
run is counted, and the run must contain write runs that follow a READ. A pair of sweep corners moves
the enable delay 0.1 ns either side of the point where the first word loses its setup, and both are
part of the sweep's fault check. The pad flops of the bench take their reset through its routed delay
(:doc:`memory_path`), and every SDRAM output pad, DQ and its enables included, must change only on an
``sdram_clk`` edge, across a soft sdram reset asserted in a write run and a board reset.
``make mem-path-device-test`` (in CI) runs the same bench on the device view of every wrapper.
``make sdram-pad-reset-check`` (in CI) traces every SDRAM pad in the memory path's silicon view, its
device view and the synthesized device top back to its register. It fails on a register whose set or
clear acts asynchronously and, in the device top, on logic between a register and its pad or
tristate control, and a planted pad register with an asynchronous clear must fail it. Which bench case
covers which rule, and why each runs in the bench, is in the chapter's Verification section.

Sequential equivalence
----------------------

Two modules were rewritten for timing with the intent of leaving their behaviour unchanged: the SDRAM
controller's bank readies (e6c3dce) and the transmit MAC's ``word_ready`` (e859218). ``make
equiv-check`` (in CI, about 10 s) proves each equal to its reference in ``tests/cases/equiv``, the
module as it was before the rewrite, with only its name changed (and, in the MAC's reference, one kept
wire that names ``state == IDLE`` so that the new ``idle`` register has a partner). ``formal/equiv.sh``
reads both with ``read_slang``, pairs registers and wires by name (``equiv_make``), proves the pairs over
two steps (``equiv_simple -seq 2``) and then by induction (``equiv_induct -seq 2``), and passes only when
``equiv_status -assert`` finds no unproven pair. The DDR output cell is replaced by a function of its
inputs, which are registers paired by name. On e859218 the MAC proves 173 of 173 pairs and the controller
617 of 617. The target also plants one change in a copy of each revised module (``next_word`` formed
without its last-byte test; one bank ready bound from 1 to 2) and passes only when the proof rejects it
(1 and 4 pairs unproven). Each rewritten module also keeps a simulation check that compares its new
registers with what they stand for in every bench.

Host software
-------------

The host library (``libattnhost.a``) and ``attnctl`` are tested from their specification
(:doc:`host_software`, ``host/include/attn_host.h``, :doc:`interface`, :doc:`protocol` and
:doc:`numerics`) at three levels: alone, against a fake board that speaks the packets of
:doc:`interface`, and against the simulated device through the testbench bridge
(:doc:`cosimulation`). The tests are in ``tests/host`` and the targets in
``mk/host_software_test.mk``. Outputs go to ``build/host_test``, the fake boards bind UDP ports
31300 to 31399, and the co-simulation runs use 31400 to 31499.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Target
     - Run
     - Content
   * - ``host-software-unit-test``
     - CI
     - every function of both public headers linked from C (``api_link.c``); quantization worked by
       hand from the rule (zero group, exact scale, scale rounded up in the normal and subnormal
       range, below the smallest subnormal, saturation at 65504, half-way elements of both signs,
       negative maximum, outlier channel), the record bytes of the key record table, non-finite
       elements refused, dequantization by the numerics decode rule, query conversion and the cache
       layout, the numerics rule (9 settings and 12 refusals) and its warning texts worked by hand, all in
       C (``unit_c.c``); 20,000 random keys against a second implementation of the
       rule, 20,000 random key and query scales against the rule's definition, the warning at both sides
       of each bound, the warnings that ``attn_submit_step`` keeps, the argument checks of ``attn_submit_step`` (13 bad fields refused without a packet, 10
       boundary steps accepted) in C++ (``unit_test.cpp``); the key, workload and results files
       written from their tables (float and record keys, a replaced entry, an origin near 2^32) and read
       by ``attnctl load``, ``run`` and ``compare`` against the fake board, the files of ``attnctl
       generate`` read back from the tables, ``run``'s exit status on status bits 4 and 5 and its
       second send of a step rejected for a late dependency, and the refusal of bad files
       (``formats_test.py``)
   * - ``host-software-protocol-test``
     - CI
     - 32 cases against the fake board (``fake_board.cpp``, ``protocol_test.cpp``): identity,
       version refusal and the 1.0 masking refusal, register status codes and ERROR replies, retries,
       duplicated, delayed and reordered replies, stray replies, the bank registers, STATUS and
       wait-ready, page splitting and the load window, a lost load, a status 2 answer, lost and
       cumulative acknowledgements, status 1 repeats, status 3, loads that never arrive, a link drop
       in mid-load and ``attn_resume_loads``, a core reset, ``attn_pages_sequence``, steps against the
       bit-exact model, two steps per engine, rejections of each kind, status bits 4 to 6, arrival
       order, a lost result resent under a new tag at the stated deadline, a late result for a stale
       tag, the tag counter wrapping past a held step, steps that never arrive, the wall-clock limit
       and a failing clock
   * - ``host-software-cosim-test``
     - CI
     - three bridge runs side by side (``cosim_test.py``): a generated workload of 12 steps (both
       pairings, masked and unmasked) loaded beside the steps and compared with the model, then run
       again with the scale byte-order fault; loads cut by ``rx_clock_stop`` and by ``link_down`` after
       their fifth load, with every datagram recorded by a relay; a capture of the engine 0 key stream
       set, armed and drained with ``attnctl trace``, decoded, and matched to the bus record
   * - ``host-software-edge-test``
     - CI
     - six bridge runs and two smoke runs, four at a time (``cosim_reset_test.py``, with
       ``cosim_driver.cpp`` running scripts of library calls and bridge control requests). A core
       reset after the sixth of 16 loads and under four held steps, and an sdram reset after the sixth
       load and under four held steps, each checked against the rule of :doc:`host_software` (Resets
       and recovery): what each call returns, the loads sent again after the old handle's
       acknowledged one, the resend seen by a relay, and every later step compared with the model. A
       board reset between steps: bit 7 on the old handle, STATUS[7] on the new one, bit 8 before the
       reload and again before ``attn_declare_cache_valid``, then every step compared with the model.
       A step of 4,096 keys with a load after its dependency to page 120, which it has not read (bit
       5, new keys), and to page 2, which it has (old keys), a step depending on those loads and a
       step sent ahead of its own dependency, each compared with the model on the keys that the
       ordering table of :doc:`interface` names, and required to differ from the keys before the
       rewrite. A drain across ``link_down``, whole and equal to the bus record; a drain cut by
       ``usb_clock_stop``, decoded with ``--resync`` to the whole entries before the stop, followed by
       its repeat from the header; the first drain cut at 10, 18, 149, 378 and 5,417 bytes. The
       bridge's frame check on every frame built
   * - ``host-software-guide-test``
     - CI
     - every ``$`` command of the console blocks of :doc:`user_guide`, in order, against one bridge run
       (``guide_test.py``), failing on a non-zero exit or on a line of shown output that is missing
   * - ``host-software-release``
     - release
     - a full context of both heads (65,536 keys) loaded by ``attnctl load``, then eight decode steps
       of 32,761 to 32,764 keys, masked and unmasked, both engines kept full by a program linked with
       the library (``release_run.cpp``), while it loads pages that no step reads at the link rate;
       results compared with the model, 16.0000 cycles a key and no idle cycle at step boundaries on
       both engines, and SDRAM use below 350 MB/s, from the bridge's ``RATE`` lines

The fake board checks the library while it serves it: a tag reused while a reply with it is still
due or a step with it is held, a third step of one engine sent while two have no result, and a load
sent again 20 ms after an acknowledgement covering it reached the host are recorded as violations,
and each case fails on any. The relay of the resume runs checks the same load rules on the real
traffic, and that the first load sent again after the outage is the one after the last
acknowledgement the host had received.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Planted input
   * - unit tests
     - the library linked with both scales of every record byte-swapped (``--wrap``), every run of the
       target; the C quantizer cases fail. The numerics rule without the rotation's ``sqrt(2)``, and the
       query warning at 8,192 instead of 16,384, each linked to both the C and the C++ tests; more
       numerics checks fail than with the library as built
   * - protocol cases
     - the library linked with the two query elements of each word swapped, and with every load after
       the second sent one sequence late, every run of the target; more cases fail than with the
       library as built
   * - model comparison in co-simulation
     - ``attnctl`` relinked with the scale bytes of every loaded record swapped, every run of the
       target; ``attnctl compare`` exits 1
   * - trace comparison
     - one data bit flipped in a copy of the drained stream, every run
   * - resume, trace and rate checks
     - ``cosim_test.py selftest``: a resume one load late, an acknowledged load sent again, a load
       never acknowledged, a trace one cycle off or with a flipped bit, 16.01 cycles a key, idle
       cycles, 350.2 MB/s and a missing ``RATE`` line
   * - resets under the library
     - ``cosim_driver`` linked with every load after the second sent one sequence late, every run of
       ``host-software-edge-test``; the sdram run must fail. By hand, once each: the core run without
       the banks written again (steps rejected with bit 7, six checks fail), the board run without
       ``attn_declare_cache_valid`` (bit 8 stays, three checks fail) and without the reload (the
       scores of the lost SDRAM contents differ from the model)
   * - frame check of the bridge
     - the UDP checksum and, in a second run, the IPv4 header checksum of the first frame built spoiled
       (``+bridge_plant_checksum``), every run; each run must end with that check's error and no other
   * - rewritten pages
     - every run: each step compared with the keys before the rewrite must fail
   * - cut drains
     - every run: the cut check on a stream one byte shorter than it expects, and the usb-cut drain
       expected one entry longer, must fail
   * - guide extraction and matching
     - ``guide_test.py selftest``: continuation lines, address substitution, a changed output line
   * - file formats
     - ``attnctl compare`` on copies of a results file with one maximum, sum or window score changed,
       a step missing and a bad header
   * - ``attnctl`` usage
     - no command, an unknown command, a missing value, a missing, truncated or wrongly marked key file

A missing binary, a program that does not link, a bridge that does not print ``BRIDGE READY`` and a
time-out each fail the target.

Not covered: the library against a board, two processes on one board, more than one load window size
in co-simulation, a core reset through a CONTROL write of the handle, resets of the rx, tx and usb
domains under the library, a board reset in mid-load or mid-step, ``attnctl trace`` options other
than the group, pre-trigger and post-trigger counts, sequence and comparator A, a capture file cut by
``attn_capture`` itself, and the beside-load of the release run rewriting pages that steps read.

Planted faults
--------------

``make mutation-check`` (in CI) applies each live row of ``tests/mutations.csv`` to a copy of the tracked
files and runs the row's check there: ``make tb-top`` for a fault in the RTL, ``make flow-constraints-check``
for one in the constraints. ``tools/mutate.py draw`` picks the lines and draws each fault from a fixed list of
operators, and later draws only add rows. A row follows its line by the recorded anchor text, and a row whose
anchor or operator no longer applies is an error. A fault counts as caught only when the check's log shows
the check itself failing, a summary with at least one failed run or a constraint error, so a copy that does
not build is an error and not a catch. The top-level runs stop at the first failing run
(``TB_FAIL_FAST=1``). Each of the three RTL faults then takes about 2.5 minutes, most of it the build.

Not covered
-----------

- The trace tests reach the probe ports, the register bus and the usb domain reset by their hierarchical
  names, so they fail on the synthesized netlist. So does ``reset_transmit_crossing``, which places its
  resets from an engine's key strobe. A wrap count near saturation is not reached at the top
  level.
- The PHY reset pin is ignored in most CI runs, so the 13.1 ms PHY reset after a core reset is not waited for
  there.
- RGMII skew is checked only against the behavioural pad views, which capture any data that is stable at the
  clock edge. The real margin is in the interface timing budget.
- The forwarded SDRAM clock phase and board delays are fixed per build. R7 is covered by the model's own
  timing checks at one phase.
- Interface timing of the FT232H (setup and hold at 60 MHz) is not modelled.
- Corrected-error counts assume each page-store word is read once per step.
- The rate monitor reaches into the engines' hierarchy, so it is left out of the synthesized netlist's
  build, where only the smoke test runs.
- The reference comparison runs only in the masked long runs. The inputs of the long runs are the
  testbench's own (random fp16 scales over exponents 7 to 13, scores of 33 to 54 log2 units), not the
  model's workloads on which the numerics chapter measured its bounds.
