Clocks and resets
=================

The subsystem runs in five clock domains. Three come from PLLs fed by the
25 MHz board oscillator (``clk_25mhz``) and two arrive at pins from external
devices. The clock and reset unit (``clock_reset``) sits inside the subsystem
and gives every domain its own reset, synchronized to that domain's clock.
The FPGA top (``attn_fpga_top``) holds the PLLs, so the subsystem sees only
clock nets and lock bits, as it will on silicon.

Clock domains
-------------

========= ========= ==================================== ==========================
Domain    Frequency Source                               Constraint
========= ========= ==================================== ==========================
core_clk  40 MHz    PLL A (``core_pll``) CLKOP           ``FREQUENCY NET``
sdram_clk 125 MHz   PLL B (``sdram_pll``) CLKOP          ``FREQUENCY NET``
rx_clk    125 MHz   PHY RXC on pin H3 (PCLKT6_1)         ``FREQUENCY PORT rgmii_rxc``
tx_clk    125 MHz   PLL C (``tx_pll``) CLKOP             ``FREQUENCY NET``
usb_clk   60 MHz    FT232H CLKOUT on pin A12 (PCLKT0_0)  ``FREQUENCY PORT usb_clk``
========= ========= ==================================== ==========================

Two further PLL outputs carry no logic. ``sdram_clk_forward`` clocks the
output DDR cell that drives ``sdram_clk_out``, and ``tx_clk90`` clocks the
output DDR cell that drives RGMII TXC. Both feed cells whose data inputs are
constants, so no register path starts or ends on them.

The constraints are in ``flow/constraints/timing.lpf``, one group per clock
and interface. nextpnr times each clock against its own period only. Paths
between domains are reported with their routed delay but never checked, and
``set_false_path`` has no effect in nextpnr, so every crossing is made safe
by construction (gray-pointer FIFO or two-flop synchronizer) and listed in
the specification. The timing report prints the routed delay of every domain
pair beside the per-clock results.

Hold within a domain
--------------------

nextpnr does not fail a run on hold, so ``tools/timing_report.py`` checks hold
on every routed run from the detailed net timings of the nextpnr report
(``--detailed-timing-report``). That section lists the net into each timing
endpoint, not the net out of each register. For every clock that launches a
path to the endpoint it gives the least and the largest arrival over all those
paths, from the clock edge through clock-to-Q, LUTs and routing. A register
whose output enters only LUTs therefore has no entry of its own and is timed
at the endpoints behind the LUTs. In seed 1 of a full route of the working
tree of 2026-12-23, 18,551 of the 28,067 flip-flop outputs have no entry.
18,544 of them reach registers of their own clock through LUTs and 7 reach
only pads or registers of other clocks.

The hold slack of an endpoint is its least arrival from its own clock less
the hold requirement of its pin, the largest that the speed 7 timing database
gives for that pin over the configurations of its cell. Clock skew is taken
as zero, as nextpnr models it. An input of an I/O cell fed by the cell's own
delay-cell output is the pad input and belongs to the interface budgets and
to :doc:`crossings`. The report does not say which arrival belongs to which
launching clock, so an endpoint that another clock or a pad also reaches is
checked against the least arrival of any.

To show that the report misses no register path, the check walks the routed
netlist from every startpoint through combinational cells (LUTs, carries,
distributed RAM write ports, clock buffers and unregistered multipliers), with
the port classes of nextpnr-ecp5 0.11:

==================  ==========================  ==================================  ========
Cell                Launches                    Captures                            Clock
==================  ==========================  ==================================  ========
TRELLIS_FF          Q                           DI, M, CE, LSR                      CLK
TRELLIS_COMB (RAM)                              WD, WAD0 to WAD3, WRE               WCK
DP16KD              DOA, DOB                    every other input                   CLKA or CLKB by the port's letter
DP16KD, 36 bits     DOA, DOB                    OCEB, CEB, ADB5 to ADB13            CLKB
MULT18X18D          P, when any register is on  A, B, CE, RST, SIGNEDA, SIGNEDB     CLK0
IOLOGIC, SIOLOGIC   every output but IOLDO,     every input but PADDI, IOLDOI and   CLK
                    IOLDOD and IOLTO            the DQS inputs
TRELLIS_IO          O (asynchronous)            I, T (asynchronous)
==================  ==========================  ==================================  ========

The other inputs of a 36-bit DP16KD, which is pseudo dual port, are captured
on CLKA. The run fails when:

- a register input reached from a register or pad has no arrival in the report,
  or a different number of arrivals than the clocks that reach it
- the report holds an endpoint that no startpoint of the netlist reaches
- a register output reaches a port that nextpnr does not time, such as a clock
  pin, a multiplier's C input or a PLL input
- a cell type is not in the table, or a multiplier register is on CLK1 to CLK3,
  which nextpnr would time as CLK0
- a slack is negative, or no endpoint is checked

The report prints the least slack of each clock, the number of endpoints
checked and where every register output leads. The figures of the route above
are:

=========  ===========  ==================================================================
Clock      Hold slack   Endpoint
=========  ===========  ==================================================================
core_clk   0.237 ns     ``DIB1`` of a seed table block RAM of engine 0's angle recurrence
rgmii_rxc  0.471 ns     ``M`` of a receive frame header flop
sdram_clk  0.464 ns     ``DIB5`` of the bridge read data FIFO
tx_clk     0.471 ns     ``M`` of the ``tx_reset`` output stage
usb_clk    0.478 ns     ``M`` of a USB writer flop
=========  ===========  ==================================================================

Hold is checked on 64,106 endpoints, which are exactly the report's endpoints
of a launching clock equal to the capturing one, less the six I/O cells fed by
their own delay cells. Of the 37,974 connected register outputs (flip-flops,
I/O registers, block RAM and registered multiplier outputs) 35,408 reach a
register of their own clock, 49 only pads or other clocks, and 2,517 unused
block RAM and multiplier outputs drive nothing. Two reset stages of
``core_reset`` are also reached from the reset button and are checked
against the least of their two arrivals.

``make hold-check-test`` (in CI) runs the check on an excerpt of that route
(``tests/cases/flow/hold``, 15 checked endpoints, among them the write enable
of a page store block RAM behind a write address flop with no entry of its
own, the USB writer behind the TXE# input register, multiplier, block RAM,
distributed RAM and I/O register paths) and on five copies planted by
``tests/cases/flow/hold_cases.py``. It passes only if the excerpt passes and
each copy fails with its own message: an arrival at that write enable of
0.05 ns (slack -0.045 ns), the same arrival removed, the write address flop
also driving a multiplier's C input, a multiplier output register on CLK1,
and an ALU54B behind the flop.

PLL settings
------------

The settings were calculated with ``ecppll`` and copied into the top:

.. code-block:: sh

   ecppll -i 25 -o 40 -f pll_core.v
   ecppll -i 25 -o 125 --clkout1 125 --phase1 135 -f pll_sdram.v
   ecppll -i 25 -o 125 --clkout1 125 --phase1 90 -f pll_tx.v

===== ====== ================= ======== ========= ========== ====== ====== =======
PLL   Output Net               CLKI_DIV CLKFB_DIV Output DIV CPHASE FPHASE VCO
===== ====== ================= ======== ========= ========== ====== ====== =======
A     CLKOP  core_clk          5        8         15         7      0      600 MHz
B     CLKOP  sdram_clk         1        5         5          2      0      625 MHz
B     CLKOS  sdram_clk_forward                    5          3      7
C     CLKOP  tx_clk            1        5         5          2      0      625 MHz
C     CLKOS  tx_clk90                             5          3      2
===== ====== ================= ======== ========= ========== ====== ====== =======

Every PLL uses CLKOP feedback and the loop filter values that ``ecppll``
writes as attributes (ICP_CURRENT 12, LPF_RESISTOR 8). With a 625 MHz VCO and
an output divider of 5, one CPHASE step is 72 degrees and one FPHASE step is
9 degrees, counted from the CLKOP setting of CPHASE 2:

   phase = (CPHASE - 2) x 72 + FPHASE x 9 degrees

The top takes the two phases as parameters, ``SDRAM_FORWARD_DEGREES``
(135 by default) and ``TX_SHIFT_DEGREES`` (90), and derives CPHASE and
FPHASE from them. Elaboration stops unless each is a multiple of 9 below 360.
The SDRAM interface budget sets the forwarded phase, and a changed value must
be checked against ``ecppll`` with the same command and ``--phase1``.

Clock gates
-----------

Each score engine and the trace unit run on a gated copy of ``core_clk`` and
request their clock only while they have work. On silicon ``clock_gate`` is a
latch-based integrated clock gate (``rtl/asic/clock_gate.sv``). The device
view (``rtl/fpga/clock_gate.sv``) passes ``clk`` straight to ``gated_clk``,
and every register behind a gate also takes the gate's ``enable`` as its
clock enable. A latch gate and a clock enable sampled at the same edge give
the same register behaviour, so the RTL is identical for both targets.

A gate built from a DCCA was rejected because nextpnr 0.11 does not time
through it as one clock. A test design with a register on ``clk`` (150 MHz,
6.67 ns), a DCCA whose CE came from a register, and multiplier logic into a
register on the DCCA output was placed and routed. nextpnr derived a
separate clock for the DCCA output and reported the path into it as a
cross-domain path, unchecked, although it was longer than the period:

.. code-block:: text

   Info:     Derived frequency constraint of 150.0 MHz for net gated_clk
   Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 161.76 MHz (PASS at 150.01 MHz)
   Info: Max delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge gated_clk                : 7.19 ns

The 7.19 ns path fails a 6.67 ns period, yet the run passed. Hold between
the two nets is not checked either, and the DCCA insertion delay would appear
as skew between them. The pass-through mapping keeps every path through a
gate inside one clock, timed and hold-checked like any other.

The device pays for this in power. The clock reaches the two engines and the
trace unit in every cycle, about 16,900 of the 23,274 flip-flops of the
synthesized subsystem, and they hold their state through their clock enables,
so the clock tree and their clock pins toggle at 40 MHz while the units idle.
Power measured on the board therefore shows nothing of the saving of the
silicon gates. The device view does not test the gate itself either. The
latch that holds the enable while the clock is high, the insertion delay of
the gated clock and the hold between gated and free-running registers exist
only on silicon, where static timing with the library's gate cell covers
them.

Every RTL simulation that contains a gate uses its silicon view: the
top-level testbench (its file lists in ``mk/tb.mk`` take ``rtl/asic``), the
four-state run and the unit benches, so there the engines and the trace unit
stop their clocks. Two runs use the device view on purpose. The engine bench is built a second time with
it (``unit-engine_device``) to show that the engine holds its state whenever
it does not request its clock. The netlist smoke test simulates the subsystem
as synthesized for the device, so in that run the engines and the trace unit
run ungated.

Clock dividers
--------------

``clock_divider`` is a counter that only the board reset clears, so it keeps
counting while its domain is held in reset. Its ``divided_clk`` output is
data on both targets and never drives a clock net. MDC (2.5 MHz) is
``core_clk`` divided by 16, and the MDIO logic runs on ``core_clk`` with the
divider's ``phase_enable``.

Resets
------

Each domain reset is active low and released on edges of its own clock.
A domain is held in reset until its PLL is locked (core, sdram, tx) or its
clock is present (rx, usb). The reset button and the soft resets reach every
domain named below. A reset of one domain leaves the others running.

The reset button is the board reset, which on silicon is the power-on reset
and is asserted at power-up. On the device, configuration gives every flop a
known value, so the button need not be pressed. The board reset clears the
synchronizers of the domain resets and of the presence dividers
asynchronously (the ``power_rst_n`` input of ``reset_sync``), so every domain
is held from power-up without an edge of its clock, also when that clock
starts long after the others. The monitor reset answers only to PLL A. Apart from the two counts of RESET_COUNT,
nothing is kept across the board reset.

====== =========== ============================================== ============== ================
Domain Reset       Sources                                        Assertion      Release
====== =========== ============================================== ============== ================
core   core_rst_n  button, PLL A unlocked, soft reset of core     asynchronous   2 core_clk edges
sdram  sdram_rst_n button, PLL B unlocked, soft reset of sdram    2 sdram_clk    3 sdram_clk edges
                                                                  edges, button
                                                                  asynchronous
rx     rx_rst_n    button, rx_clk not present, soft reset of rx   2 rx_clk       3 rx_clk edges
                                                                  edges, button
                                                                  asynchronous
tx     tx_rst_n    button, PLL C unlocked, soft reset of tx       asynchronous   2 tx_clk edges
usb    usb_rst_n   button, usb_clk not present, soft reset of usb asynchronous   2 usb_clk edges
====== =========== ============================================== ============== ================

Clock presence is judged on ``core_clk``, so the rx and usb resets are also
held while PLL A is unlocked. What each reset clears and keeps belongs to the
units and is given in the specification.

A soft reset and a PLL B lock loss assert the SDRAM reset synchronously,
because the command pads must only change on an sdram_clk edge to keep their
setup and hold at the SDRAM. The memory path applies it one sdram_clk edge
later, from a register of its own, so the net from the synchronizer to the
memory path has a whole cycle. A second synchronizer on sdram_clk carries
the board reset alone (``sdram_power_rst_n``). The SDRAM controller runs the
part's full power-up wait only after it, and it clears the memory path's
register, the controller's command flops and the three flops that copy the
pads' command for the performance counters at once. The pads have no reset
and load the command flops on each edge, so even the board reset reaches a
pad only on an sdram_clk edge, and the first edge after power-up loads a
deselect. A board reset that arrives within the setup time of that edge can
leave one command cycle undefined, which is harmless because the part is
initialised again from its power-up wait. A third synchronizer, on core_clk
and asynchronously asserted, carries the board reset and a PLL B lock loss
to the core domain (``core_cache_rst_n``). Its loads are the host port's key
cache flag (STATUS[7]), which must survive the soft resets and the losses of
PLL A and PLL C lock, and the two flops that count its assertions in
RESET_COUNT.

RESET_COUNT sits in the host port on core_clk, so neither count crosses a
clock domain. The key cache losses field counts ``core_cache_rst_n`` through
a pending flop that the reset sets and a release flop that it clears, both
asynchronously, and the counter adds 1 on the core_clk edge after the release
flop has risen. The reset is used as nothing but an asynchronous set and
clear, because its assertion does not follow core_clk. The core resets field
counts the host port's own reset, which is asserted and released on core_clk
edges and is taken as data. A reset held while core_clk runs counts once, and
a reset that comes and goes while core_clk is stopped is still held by its
synchronizer when the clock returns, so it counts as well. The counters have
no reset. Their initial value of 0 is the configuration value on the device
and the power-up value in simulation, and silicon has none. Any start value
serves, because the host takes its first reading as the reference and
compares later ones modulo 2^16.

A soft reset and a loss of rx_clk assert the receive reset synchronously
(``reset_sync`` with ``SYNC_ASSERT``), because the receive frame FIFO keeps
its committed frames and its committed pointer across them. Such a reset only
changes just after an rx_clk edge, so no flop of the domain sees an
asynchronous change of its inputs. When rx_clk stops, the reset is requested
at once but applied on the second returning edge. For the first edge the MAC
still runs on its stale state, which cannot commit a frame because a commit
needs a complete frame with a good CRC. This relies on the clock returning. A
frame cut by the loss is never committed, and the core side keeps reading the
frames committed before it.

At power-up the MAC's flags and the FIFO's reset history hold random values
until the first rx_clk edge, which can come long after the core has left
reset. The board reset holds ``rx_rst_n`` low from power-up, so the FIFO
refuses every word and header before that edge, and the host port passes no
receive event to the counters while ``rx_rst_n`` is low. The committed
pointer has no reset, and the core side takes its power-up value as the read
pointer during the core reset, so the FIFO starts empty. The same holds for
the other domains. Every flop whose power-up value could reach a committed
pointer, a counter or a pad of the SDRAM, RGMII or USB interface is cleared
by the board reset without a clock edge, is gated by its domain reset, or
has no effect until that reset has been applied on an edge. The counts of
RESET_COUNT are the exception given above. The MDIO enable keeps its
power-up value until the first core_clk edge, while the PHY is held in
reset.

Soft resets
~~~~~~~~~~~

CONTROL bits [12:8] give a one-cycle pulse on ``soft_reset_request``
(bit 0 core, 1 sdram, 2 rx, 3 tx, 4 usb). The unit stretches each pulse to
8 core_clk cycles (200 ns), which is 25 edges of the 125 MHz clocks and 12 of
usb_clk, so the synchronously asserted receive reset always samples it. The
stretchers and presence detectors are reset only when PLL A loses lock. A
soft core reset therefore cannot cut its own stretch short.

Clock presence
~~~~~~~~~~~~~~

Each external clock drives a ``clock_divider`` of 16 that only the board
reset clears, through a synchronizer on that clock (``rx_divider_reset`` and
``usb_divider_reset``). Its top bit toggles every 8 source cycles (64 ns for
rx_clk, 133 ns for usb_clk), well above the 25 ns core_clk period, and is
sampled through a two-flop ``sync_bit`` on core_clk. A board reset held for
longer than the silence limit therefore clears presence, which returns when
the divider has toggled again after the release.

================================ ======================= ==================
Item                             Value                   Parameter
================================ ======================= ==================
Divider                          16                      PRESENCE_DIVIDE
Present after                    16 toggles              PRESENT_TOGGLES
Lost after silence of            128 core_clk cycles     SILENCE_CYCLES
                                 (3.2 us)
Soft reset stretch               8 core_clk cycles       SOFT_RESET_CYCLES
Reset synchronizer depth         2                       RESET_STAGES
================================ ======================= ==================

Sixteen toggles take 1.02 us of rx_clk and 2.13 us of usb_clk, plus the
synchronizer. A clock counts as present only once its toggles arrive without
a 3.2 us gap, and the domain reset is then released through the domain's own
synchronizer. The detector state is on core_clk and is never held by the
domain reset that it releases.

Ports
-----

================== ====== ======== ===================================================
Port               Width  Domain   Function
================== ====== ======== ===================================================
core_clk           1      core     core clock
sdram_clk          1      sdram    SDRAM controller clock
rx_clk             1      rx       RXC
tx_clk             1      tx       transmit clock
usb_clk            1      usb      FT232H CLKOUT
pll_locked         3      none     lock of PLL A, B, C (bits 0, 1, 2)
reset_button_n     1      none     board reset button
soft_reset_request 5      core     one-cycle soft reset pulses (core, sdram, rx, tx, usb)
core_rst_n         1      core     domain reset
core_cache_rst_n   1      core     board reset or PLL B lock loss, for the key cache flag
sdram_rst_n        1      sdram    domain reset
rx_rst_n           1      rx       domain reset, synchronously asserted
tx_rst_n           1      tx       domain reset
usb_rst_n          1      usb      domain reset
pll_locked_core    3      core     lock bits synchronized to core_clk (STATUS [2:0])
rx_clk_present     1      core     STATUS [3]
usb_clk_present    1      core     STATUS [4]
================== ====== ======== ===================================================

Crossings in the clock and reset unit
-------------------------------------

Every crossing in the unit carries one bit from a register or a pin into a
synchronizer, so no routed delay can corrupt a word. The routed delays appear
in the cross-domain section of the timing report.

============================= ================= ================ ==========================================
Signal                        From              To               Synchronizer
============================= ================= ================ ==========================================
reset_button_n                pin               every domain     ``reset_sync`` of the domain
pll_locked[0]                 PLL A             core_clk         ``reset_sync`` (core and monitor resets)
pll_locked[1]                 PLL B             sdram_clk        ``reset_sync``
pll_locked[1]                 PLL B             core_clk         ``reset_sync`` (key cache flag reset)
pll_locked[2]                 PLL C             tx_clk           ``reset_sync``
pll_locked[2:0]               PLLs              core_clk         ``sync_bit``, 2 stages (status)
release_request[sdram]        core_clk          sdram_clk        ``reset_sync``
release_request[rx]           core_clk          rx_clk           ``reset_sync``, synchronous assertion
release_request[tx]           core_clk          tx_clk           ``reset_sync``
release_request[usb]          core_clk          usb_clk          ``reset_sync``
divided rx_clk                rx_clk            core_clk         ``sync_bit``, 2 stages
divided usb_clk               usb_clk           core_clk         ``sync_bit``, 2 stages
============================= ================= ================ ==========================================

The asynchronous reset inputs are formed by an AND of the button, a lock bit
and one register on core_clk. A glitch there can only assert a reset, never
release one early, because release always passes through the two flops of
the domain's synchronizer.
