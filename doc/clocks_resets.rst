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

``clock_divider`` is a resetless counter. Its ``divided_clk`` output is data
on both targets and never drives a clock net. MDC (2.5 MHz) is ``core_clk``
divided by 16, and the MDIO logic runs on ``core_clk`` with the divider's
``phase_enable``.

Resets
------

Each domain reset is active low and released on edges of its own clock.
A domain is held in reset until its PLL is locked (core, sdram, tx) or its
clock is present (rx, usb). The reset button and the soft resets reach every
domain named below. A reset of one domain leaves the others running.

====== =========== ============================================== ============== ================
Domain Reset       Sources                                        Assertion      Release
====== =========== ============================================== ============== ================
core   core_rst_n  button, PLL A unlocked, soft reset of core     asynchronous   2 core_clk edges
sdram  sdram_rst_n button, PLL B unlocked, soft reset of sdram    2 sdram_clk    3 sdram_clk edges
                                                                  edges
rx     rx_rst_n    button, rx_clk not present, soft reset of rx   2 rx_clk edges 3 rx_clk edges
tx     tx_rst_n    button, PLL C unlocked, soft reset of tx       asynchronous   2 tx_clk edges
usb    usb_rst_n   button, usb_clk not present, soft reset of usb asynchronous   2 usb_clk edges
====== =========== ============================================== ============== ================

Clock presence is judged on ``core_clk``, so the rx and usb resets are also
held while PLL A is unlocked. What each reset clears and keeps belongs to the
units and is given in the specification.

The SDRAM reset is also asserted synchronously, because the command pads
reset to a deselect through their I/O flops and must only change on an
sdram_clk edge to keep their setup and hold at the SDRAM. The memory path
applies it one sdram_clk edge later, from a register of its own, so the net
from the synchronizer to the memory path has a whole cycle. A second
synchronizer on sdram_clk carries the board reset alone
(``sdram_power_rst_n``), so the SDRAM controller runs the part's full
power-up wait only after the board reset and not after a soft reset or a
PLL B lock loss.

The receive reset is asserted synchronously (``reset_sync`` with
``SYNC_ASSERT``) because the receive frame FIFO keeps its committed frames
and its committed pointer across it, and that pointer has no reset. The
reset only changes just after an rx_clk edge, so no flop of the domain sees
an asynchronous change of its inputs. When rx_clk stops, the reset is
requested at once but applied on the second returning edge. For the first
edge the MAC still runs on its stale state, which cannot commit a frame
because a commit needs a complete frame with a good CRC. This relies on the
clock returning. A frame cut by the loss is never committed, and the core
side keeps reading the frames committed before it.

Soft resets
~~~~~~~~~~~

CONTROL bits [12:8] give a one-cycle pulse on ``soft_reset_request``
(bit 0 core, 1 sdram, 2 rx, 3 tx, 4 usb). The unit stretches each pulse to
8 core_clk cycles (200 ns), which is 25 edges of the 125 MHz clocks and 12 of
usb_clk, so the synchronously asserted receive reset always samples it. The
stretchers and presence detectors are reset only when PLL A loses lock. A
soft core reset therefore cannot cut its own stretch short, and presence
survives the button.

Clock presence
~~~~~~~~~~~~~~

Each external clock drives a ``clock_divider`` of 16 that no reset touches.
Its top bit toggles every 8 source cycles (64 ns for rx_clk, 133 ns for
usb_clk), well above the 25 ns core_clk period, and is sampled through a
two-flop ``sync_bit`` on core_clk.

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
