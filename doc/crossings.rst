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
bridge reset handshake, SDRAM initialised   core, sdram    ``sync_bit``                                   8 ns
trace drain FIFO and its handshake          core, usb      distributed RAM, gray pointers, ``sync_bit``   16.7 ns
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
clocks, as above, and fails the run if one exceeds it. Delays from or to ``<async>`` (pads) have no
bound there and belong to the interface budgets.
