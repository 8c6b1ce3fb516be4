Clock crossings
===============

Every signal that passes between clock domains goes through one of three structures: a gray-pointer
asynchronous FIFO for data, a two-flop ``sync_bit`` for a single bit or a gray-coded count, or a
``reset_sync`` for a reset. nextpnr's ``set_false_path`` has no effect, so no crossing relies on a
timing exception. Each crossing is safe by construction and its routed delay is bounded instead: the
delay from the launching register to the first synchronizer stage must stay below one period of the
faster of the two clocks, so a gray-coded value never has two bits in flight and FIFO data has settled
before its pointer arrives. The detail of each crossing is in its unit's chapter.

==========================================  =============  =============================================  =======
Crossing                                    Domains        Structure                                      Bound
==========================================  =============  =============================================  =======
receive frame FIFO (data, committed and     rx, core       block RAM, gray pointers, ``sync_bit``         8 ns
read pointers)
transmit crossing FIFO                      core, tx       distributed RAM, gray pointers                 8 ns
link status                                 rx to core     ``sync_bit``                                   8 ns
bridge command and write data FIFOs         core to sdram  block RAM and its output register, gray        8 ns
                                                           pointers
bridge read data FIFO                       sdram to core  block RAM, gray pointers                       8 ns
write completion count                      sdram to core  gray count, ``sync_bit``                       8 ns
loads begun at the pads                     sdram to core  gray count without domain reset, ``sync_bit``  8 ns
performance counter events (SDRAM           sdram, rx,     gray count without reset, ``sync_bit``         8 ns
commands, frames received by class, frames  tx to core
sent)
bridge reset handshake, SDRAM initialised   core, sdram    ``sync_bit``                                   8 ns
trace drain FIFO, handshake and delivered   core, usb      distributed RAM, gray pointers, ``sync_bit``   16.7 ns
trace trigger pins                          pins to core   ``sync_bit``                                   none
divided rx_clk and usb_clk (presence)       rx, usb to     ``sync_bit``                                   none
                                            core
PLL lock status                             PLLs to core   ``sync_bit``                                   none
domain resets and release requests          core to all    ``reset_sync`` of the receiving domain         none
MDIO input                                  pin to core    ``sync_bit``                                   none
==========================================  =============  =============================================  =======

A bound of none applies to a single bit whose arrival time does not matter, because the receiving
logic samples it through two flops and acts on a level. The SDRAM read data is captured on
``sdram_clk`` in the I/O cells, and the two SDRAM and transmit clock phases only drive output DDR
cells with constant data, so none of them is a crossing. The score engines and the trace capture
run on gated copies of ``core_clk``, which are the same clock.

The routed delays between every pair of domains are taken from the cross-domain section of each
place-and-route log. ``tools/timing_report.py`` bounds each by one period of the faster of the two
clocks, as above, and fails the run if one exceeds it. Delays from or to ``<async>`` (pads and PLL
lock outputs) are checked by the rule of the next section.

Asynchronous inputs and outputs
-------------------------------

An input that no clock of the design launches (a pad or a PLL's lock output) must reach, through
LUTs alone, one of the following:

- the stages of a ``sync_bit``, or of a ``reset_sync``, which takes it on the reset of its stages or,
  when it asserts on the clock, on the data input of its first stage;
- the input register of its own I/O cell, as the RGMII and SDRAM data and the FT232H's TXE# do.

A pad driven from the fabric rather than from an I/O register is bounded by one period of the clock
that launches it, or by the figure of its interface budget. The table below lists every such input
and output. ``tools/timing_report.py`` reads it for every full-chip route. It finds each input's ends
in the routed netlist, follows each fabric-driven pad back to its launching flops, and takes the
delay at the end pins from the detailed timing report. It names the source of each path from its
start cell (pad, PLL lock, reset button, trigger input, or other for any other net that nextpnr times
as asynchronous) and checks that source against the Source column. Each ``<async>`` pair of the log
must be one of the classified paths. The report fails when an input or output is missing from the
table, ends outside its Ends in column or in a flop that is not a synchronizer stage, exceeds its
bound, or has a bound but no routed delay, and when a row matches nothing in the design.

The Ends in column holds instance paths of the routed netlist (``*`` matches any text) or I/O
register. A bound of none is allowed only for a synchronizer or the pad's own I/O register.

=====================  ==============  =========  ===================================================  =======
Signal                 Source          Direction  Ends in                                              Bound
=====================  ==============  =========  ===================================================  =======
reset_button_n         reset button    in         subsystem.clocks.*_reset,                            none
                                                  subsystem.clocks.*_reset.g_sync_assert,
                                                  subsystem.host.*_reset,
                                                  subsystem.host.*_reset.g_sync_assert
core_pll               PLL lock        in         subsystem.clocks.core_reset,                         none
                                                  subsystem.clocks.monitor_reset,
                                                  subsystem.clocks.lock_sync
sdram_pll              PLL lock        in         subsystem.clocks.sdram_reset,                        none
                                                  subsystem.clocks.core_cache_reset,
                                                  subsystem.clocks.lock_sync
tx_pll                 PLL lock        in         subsystem.clocks.tx_reset,                           none
                                                  subsystem.clocks.lock_sync
trigger_in[*]          trigger input   in         subsystem.trace.trigger_sync                         none
mdio                   pad             in         subsystem.host.management.input_sync                 none
rgmii_rxd[*]           pad             in         I/O register                                         none
rgmii_rx_ctl           pad             in         I/O register                                         none
sdram_dq[*]            pad             in         I/O register                                         none
usb_txe_n              pad             in         I/O register                                         none
usb_data[*]            output enable   out        pad                                                  16.7 ns
mdio                   output enable   out        pad                                                  25.0 ns
mdio                   output          out        pad                                                  25.0 ns
mdio_mdc               output          out        pad                                                  25.0 ns
phy_reset_n            output          out        pad                                                  25.0 ns
led[*]                 output          out        pad                                                  25.0 ns
=====================  ==============  =========  ===================================================  =======

The clock pads (``clk_25mhz``, ``rgmii_rxc``, ``usb_clk``) reach only clock pins and are not data
paths. The inputs of ``usb_data`` and ``usb_rxf_n`` are not used. Every other output leaves from an
I/O register and belongs to its interface budget. The SDRAM DQ enable leaves from the tristate register
of each pin's I/O cell, and its bound of 8.0 ns from that register to the buffer's tristate control
is in the budget of :doc:`memory_path`, which counts the buffer's turn-on separately. nextpnr does not
time that path, so the table has no row for it, and a DQ enable driven from the fabric fails the check
as an output that is not listed.

On seed 1 of releases 1.2 and 1.3 (e859218 and b5c2d50, the same route, ``runs/2026-12-22-release-1.3``)
every ``<async>`` pair of the log is classified as below. In those routes ``usb_txe_n`` still reached the
USB writer's flops and the WR# and data output registers through up to four LUT levels, which the table
of that time accepted as an interface input. Checked against the present table (the working tree of
2026-12-22), each of the four seeds of release 1.2 fails on ``usb_txe_n`` alone, and every other input
and output stays within its row. A seed 1 route of the same working tree, with TXE# in its own I/O
register, passes the present table on every input and output.

=======================  ======  =================================================================
Longest path             Delay   Source and end
=======================  ======  =================================================================
<async> to core_clk      6.85    reset button through one LUT into the reset of ``core_reset``
<async> to rgmii_rxc     6.16    reset button through one LUT into the first stage of ``rx_reset``
<async> to sdram_clk     3.59    reset button into the first stage of ``sdram_power_reset``
<async> to tx_clk        7.10    reset button through one LUT into the reset of ``tx_reset``
<async> to usb_clk       3.38    reset button through one LUT into the reset of ``usb_reset``
core_clk to <async>      6.71    ``rx_clk_present`` flop to the ``led[6]`` pad
sdram_clk to <async>     4.01    ``sdram_dq_oe`` through one LUT to the tristate control of
                                 ``sdram_dq[27]``
usb_clk to <async>       2.37    the data bus enable flop through one LUT to the tristate control
                                 of ``usb_data[7]``
=======================  ======  =================================================================

``make crossings-check-test`` runs the check on an excerpt of a seed 1 route
(``tests/cases/flow/crossings``, cut by ``tools/crossings_excerpt.py``, which checks that the excerpt and
the whole route give the same result). ``tests/cases/flow/crossings_cases.py`` then writes copies in which
``trigger_in[1]`` enters a capture flop in place of its synchronizer, a LUT of the reset pad and a PLL
lock feeds a capture flop, and a PLL clock output feeds one, and it deletes each row of the table in
turn. A copy of the release 1.2 route with ``usb_txe_n`` reaching the writer through LUTs is kept beside
them, with the SDRAM DQ pins left out. The test passes only if the excerpt passes and each copy and each
shortened table fails for its own reason alone.
