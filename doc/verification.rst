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
sees an edge before the first clock. ``pll_locked`` rises at 3 us (``+pll_lock_us``). ``trigger_in`` is tied
low. The MDIO line has a pull-up, and the testbench fails on any cycle in which both ends drive it.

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

Host agent
~~~~~~~~~~

The agent uses MAC ``02:AA:BB:00:00:10``, IP 192.168.1.10 and UDP port 50000, and expects the device at its
reset addresses. Every request carries a fresh tag. Every received frame is checked: destination and source
MAC, IPv4 version, header length, checksum, fragment bits, addresses, UDP ports, UDP length against the IPv4
length, the UDP checksum when it is not zero, reply length, and that the tag is outstanding and the opcode
matches the request. Step results of one engine must arrive in acceptance order. A result that is skipped
is recorded as missing, and a missing result that arrives later is an error.

Loads are sent with a window of eight frames. When the acknowledged sequence stops moving for 100 us, the
agent resends from the first unacknowledged load, as host software would after frames are dropped on a full
receive FIFO. Loads follow the go-back-N rules. A key enters the scoreboard only when its load is acknowledged with status
written. A repeated load must name a sequence already accepted, an out-of-order load must lie beyond the
expected sequence, and the acknowledged sequence must never fall. After a link drop or lost reply the agent
asks for STATUS and resumes from the device's expected sequence.

Scoreboard
~~~~~~~~~~

The scoreboard keeps every accepted version of every key with its load sequence. The expected result of a
step is computed from, for each key, the newest version whose sequence is not after the step's dependency,
through ``attn_model_stream_begin``, ``attn_model_stream_key`` and ``attn_model_stream_end``, with the bank
registers as they stood when the step was sent. Maxima, sums, window scores, the status word, the key count,
the window fields and the corrected-error count are compared bit for bit. Where a test expects a load
conflict, the result may instead match the newest keys. Keys written straight into the SDRAM model for long
runs are recorded as sequence 0.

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
   * - ``rxc_loss``
     - RXC lost in the middle of a load for 20 us. Frames received before it are kept, later ones are
       dropped as out of order, and the host resumes from the last acknowledged load
     - R4
   * - ``usb_late``
     - CLKOUT starting late, stopped and restarted. The usb_clk present bit follows, the USB strobes stay
       inactive
     - R4
   * - ``reset_core``, ``reset_sdram``, ``reset_rx``, ``reset_tx``, ``reset_usb``
     - The domain reset alone in mid-traffic, first through CONTROL and then through its PLL lock or clock.
       Work in flight survives every reset but the core's, keys loaded before it are still in the SDRAM, and
       a sweep places the first request of each round at offsets that reach the first cycles after the reset
     - requirements, resets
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
     - A 32,768-key context on both engines, steps back to back, with full-rate key loads to other pages. The
       rate must reach 5.0 M keys/s and the SDRAM use must stay within 350 MB/s
     - R3, rates
   * - ``decode_growth``
     - Steps whose key count grows by one a step from 1,000 keys on both engines, at 5.0 M keys/s
     - R3

The scoring rate is taken from result arrival times, leaving out each engine's first step. Every test waits for the PHY to leave reset before its first ARP request. The CI list runs
the smoke test three times: with the PHY reset pin ignored (as in every other CI test, which would otherwise
spend the device's 13.1 ms PHY reset first), honouring the pin, and with random initial values in every
flop.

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

``SEED=<n>`` changes the inputs, and ``TB_PLUSARGS`` adds plusargs to every run of a list (for example
``TB_PLUSARGS=+sdram_phase_ps=5500``). Logs go to ``build/tb/logs``. The build uses Verilator with ``--timing
--assert -O2`` and the generated code is compiled with ``-O2``. Two lint rules are waived for testbench files
only, in ``tb/top/tb.vlt`` (width expansion and truncation). The run script passes
``+verilator+error+limit`` so that SDRAM model and RTL assertion errors are counted instead of ending the run,
and it fails any run whose log holds ``%Error``, has no verdict line, or passes its wall-clock limit.

Not covered
-----------

- The trace unit is not exercised beyond its idle USB strobes, and the trace test of review finding R9 is not
  written.
- The PHY reset pin is ignored in most CI runs, so the 13.1 ms PHY reset after a core reset is not waited for
  there.
- RGMII skew is checked only against the behavioural pad views, which capture any data that is stable at the
  clock edge. The real margin is in the interface timing budget.
- The forwarded SDRAM clock phase and board delays are fixed per build. R7 is covered by the model's own
  timing checks at one phase.
- Interface timing of the FT232H (setup and hold at 60 MHz) is not modelled.
- Corrected-error counts assume each page-store word is read once per step.
