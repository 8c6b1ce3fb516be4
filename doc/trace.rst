Trace unit
==========

The trace unit (``trace_unit``) records one selected group of core buses into a buffer of 4,096
entries, triggered by two value-and-mask comparators, a two-step sequencer, a register write or the
trigger pins, and then drains the buffer, oldest entry first, to the host through the FT232H in
synchronous 245 FIFO mode. The entry format is defined in :doc:`interface` (Trace entries). The
capture logic, the register slave and the core side of the drain run on ``core_clk``, which is the
gated core clock: the subsystem places a ``clock_gate`` in front of the unit with ``clock_request`` as
its enable. The USB side runs on ``usb_clk``, the FT232H CLKOUT.

Ports
-----

============================  ====  =====  ============================================================
Port                          Dir   Width  Function
============================  ====  =====  ============================================================
``core_clk``                  in    1      gated core clock, 40 MHz
``core_rst_n``                in    1      core reset, asynchronous assert, synchronous release
``clock_request``             out   1      the unit needs ``core_clk`` in this cycle
``reg_valid``                 in    1      register request, one cycle
``reg_write``                 in    1      write when high, read when low
``reg_address``               in    16     byte address
``reg_write_data``            in    32     write data
``reg_hit``                   out   1      address decoded here, one cycle after the request
``reg_read_data``             out   32     read data with ``reg_hit``, zero otherwise
``probe_data[8]``             in    128    one bus per group, on ``core_clk``
``probe_qualifier``           in    8      one per group, the group's value is stored when high
``trigger_in``                in    2      external trigger pins, asynchronous
``trigger_out``               out   1      high from the trigger to the next arm, from an I/O flop
``usb_clk``                   in    1      FT232H CLKOUT, 60 MHz
``usb_rst_n``                 in    1      usb reset, released only while CLKOUT is present
``usb_data_in``               in    8      FIFO data bus input, unused because the unit only writes
``usb_data_out``              out   8      FIFO data bus output, from I/O flops
``usb_data_oe``               out   1      drive the data bus, low while the usb domain is in reset
``usb_rxf_n``                 in    1      unused
``usb_txe_n``                 in    1      low when the chip can take a byte, into an I/O flop
``usb_rd_n``, ``usb_oe_n``    out   1      held high
``usb_wr_n``                  out   1      write strobe, from an I/O flop
``usb_siwu_n``                out   1      send immediate, from an I/O flop
============================  ====  =====  ============================================================

Every probe group is a 128-bit bus with its own qualifier. The subsystem top wires the groups below
from the buses between units, with the first field listed in the most significant bits and the bus
zero-extended to 128 bits. The scores and softmax state inside an engine are seen in its result stream.

Every field of a sample belongs to the transfer that its qualifier marks. Where a unit returns part of a
transfer some cycles after the rest, the subsystem top delays the earlier fields and the qualifier by that
latency, and the sample is taken in the cycle in which the last field arrives.

=====  =======================================================================  ============================
Group  Fields                                                                   Qualifier
=====  =======================================================================  ============================
0, 1   engine 0 or 1 key stream: page-store read address, corrected,             page-store read data valid
       uncorrectable, 64-bit read data
2, 3   engine 0 or 1 result stream: last, ready, 32-bit result word              result word accepted
4      page fetch, fill and release of both engines, loads entering the         any of those handshakes
       command order (load write events)
5      load commands and data toward the memory path, load done, memory ready   any of those handshakes
       and reset event
6      step dispatch: valid, query valid, bank, tag, key count, base page,       a step handed to an engine
       window count, dependency, query position
7      register bus request and response, bank in use, engine enables, queue    register response
       states, engine clock requests
=====  =======================================================================  ============================

Groups 0 and 1 are taken as the read data leaves the page store, STORE_READ_LATENCY (6) core cycles after
the read, and the read address and read enable are delayed by as much. A sample therefore holds the
word address (``w * 1024 + pair``, see :doc:`page_store`) of the word that it carries. Group 7 is taken
in the cycle of the response, one cycle after the request, with the request fields delayed by one cycle.
Its status fields (bank in use to engine clock requests) are those of the response cycle. The register
response covers the slaves of the subsystem only, so a request to a register of the host port itself
shows ``reg_hit`` low and zero read data. The fields of groups 2 to 6 are signals of the handshake
cycle itself, and each event of groups 4 and 5 carries its own valid bit.

Capture
-------

A capture starts with a write of 1 to TRACE_CONTROL bit 0 (arm). The unit waits 8 cycles, so that the
probe pipeline and the trigger synchronizers hold values from after the write, then clears the
timestamp and starts storing. From then on every cycle in which the qualifier of the group selected at
the arm is high stores one sample entry. The timestamp is a 15-bit count of core cycles from the start of storing, so
it wraps every 32,768 cycles (819.2 us at 40 MHz).

The timing of the control bits is counted in core cycles at the unit's ports. Cycle w is the cycle in
which ``reg_valid`` presents the write of TRACE_CONTROL, and a probe value belongs to the cycle in which
it is at ``probe_data`` and ``probe_qualifier``. The write's own cycle is the first of the 8 arming
cycles.

=================================  ===================================================================
Write in cycle w                   Effect on the probe values
=================================  ===================================================================
arm (bit 0)                        cycles w to w + 7 are the arming cycles, and the value of cycle
                                   w + 8 is the first that can be stored, with timestamp 0
software trigger (bit 2)           the trigger fires in cycle w, so the trigger entry is the sample of
                                   cycle w when its qualifier is high, otherwise the next entry stored
software trigger with the arm, or  the trigger fires in the first storing cycle, arm + 8
during the arming cycles
stop (bit 1)                       values up to cycle w - 1 are stored, none from cycle w on, so a stop
                                   written in cycles arm to arm + 8 leaves an empty capture
stop with software trigger         the stop wins, and the capture is stopped and not triggered
=================================  ===================================================================

==========  ==========================================================================
Bits        Content
==========  ==========================================================================
127:0       sample: the group's bus. Wrap entry: [31:0] wrap count, [127:32] zero
142:128     timestamp of the cycle in which the sample was taken
143         entry type, 0 sample, 1 wrap
==========  ==========================================================================

A wrap entry is stored immediately before a sample whenever the timestamp has wrapped at least once
since the previous stored entry, or since storing began. It carries the number of wraps, saturating
at 2^32 - 1, and the timestamp of the sample that follows it. Two consecutive samples taken at
timestamps t1 and t2 with a wrap count W between them (0 without a wrap entry) are therefore
32,768 W + t2 - t1 cycles apart. The buffer is two banks of ``sram_sdp`` (144 bits by 2,048 entries),
one for even and one for odd entry addresses, so a wrap entry and its sample are written in the same
cycle and no sample is lost. Yosys maps each bank onto 16 DP16KD in 2,048 x 9 mode (16 wide, one
deep), 32 in all, so the only read multiplexer is the bank select.

Before the trigger the buffer is a ring and keeps the most recent 4,096 entries. When the trigger
fires, the entries stored before the trigger entry are cut to at most TRACE_PRE_TRIGGER. The capture
then stores TRACE_POST_TRIGGER entries, starting with the trigger entry, and stops. A post-trigger
count of 0 acts as 1, and the count is reduced to 4,096 minus the pre-trigger entries kept, so the
post-trigger entries never overwrite them. The trigger entry is the sample of the trigger cycle when
the qualifier is high, otherwise the next entry stored. A wrap entry written in the trigger cycle
counts as a pre-trigger entry. If the last free post-trigger place would have to take both a wrap
entry and its sample, neither is stored and the capture stops.

A write of 1 to TRACE_CONTROL bit 1 (stop) ends a capture at the cycle given above. A capture stopped
before its trigger keeps the last 4,096 entries, or all of them if fewer were stored, and reports no
trigger index. A new arm abandons the capture and any drain of it.

=====  ===================  ============================================================
Code   Capture state        Meaning
=====  ===================  ============================================================
0      idle                 no capture since reset
1      arming               8 cycles after the arm write
2      first condition      storing, waiting for the first condition
3      second condition     storing, counting the second condition
4      post-trigger         storing the post-trigger entries
5      done                 the buffer holds a finished capture
=====  ===================  ============================================================

Triggers
--------

Each comparator matches a sample when its qualifier is high and ``(data ^ value) & mask`` is zero. A
mask bit of 1 compares its data bit, so an all-zero mask matches every qualified sample. A trigger pin
is synchronized by two flops and counts as an event on its rising edge. A pulse must be high and then
low for at least two core cycles (50 ns) to be seen once. The event goes with the sample taken two or
three core cycles after the pin rises, depending on where the edge falls in the cycle.

The sequencer has two steps, each an OR of the events selected in TRACE_SEQUENCE (bit 0 comparator A,
bit 1 comparator B, bit 2 ``trigger_in[0]``, bit 3 ``trigger_in[1]``). The first step passes on any of
its events, or at once when it selects none. From the following cycle the second step counts its
events, and the trigger fires on the event that makes the count reach the programmed value. A second
step that selects no event never fires. A write of 1 to TRACE_CONTROL bit 2 fires the trigger from
either step. Written together with the arm bit, it fires in the first storing cycle. For example,
"comparator A, then comparator B or ``trigger_in[0]`` three times" is TRACE_SEQUENCE = 0x0003_0061.

``trigger_out`` is high from the trigger until the next arm or core reset.

Drain
-----

When a capture finishes, the unit drains it, if TRACE_CONTROL bit 8 (automatic drain) is set. A write
of 1 to bit 3 drains the stored capture again, as often as needed, and bit 4 abandons a drain. Every
drain begins with a handshake that empties the clock-crossing FIFO at both ends (see Resets), then
sends a header frame and the capture's entries, oldest first. Every frame is 18 bytes, and byte k of
a frame holds bits 8k + 7 to 8k, so an entry is sent little-endian: 16 data bytes, then the timestamp
low byte, then the type bit with the timestamp's upper seven bits.

======  ===================================================================
Bytes   Header content
======  ===================================================================
0 to 3  marker 0x54, 0x52, 0x43, 0x45 ("TRCE")
4, 5    number of entries N, 0 to 4,096
6, 7    trigger index (entries before the trigger entry), 0xFFFF if none
8       [0] triggered, [1] stopped by TRACE_CONTROL
9       [2:0] probe group at arming
10, 11  capture number, counted by every arm
12-17   zero
======  ===================================================================

A full capture is 18 x 4,097 = 73,746 bytes. The core side reads the buffer one entry ahead of the
serializer and writes one 16-bit word a cycle, with a last-word flag, into a 16-word ``async_fifo``
(80 MB/s). The USB side sends the low byte of each word first and writes at most one byte per CLKOUT
(60 MB/s), so the rate is set by how fast the host empties the FT232H. SIWU# is strobed low for three
CLKOUT cycles once the last byte of a drain is known to be taken, so the chip sends its partial packet
at once instead of waiting for its latency timer. The data sheet gives no minimum width for the strobe.

=====  ==========================================================
Code   Drain state
=====  ==========================================================
0      idle
1      waiting for the USB side's acknowledge of an earlier round to clear
2      flush requested, waiting for the acknowledge
3      clearing the core end of the FIFO
4      waiting for the acknowledge to fall
5      sending
6      waiting for the chip to take the last byte
=====  ==========================================================

Completion
~~~~~~~~~~

A drain is complete only when the chip has taken its last byte. The writer holds a level
(``delivered``) that it sets at the fourth CLKOUT edge after the edge at which the chip takes the byte
marked last, the edge that loads the last low of the SIWU# strobe. It clears the level when it
acknowledges a link request and during a usb reset. The level crosses to ``core_clk`` through the
handshake's ``sync_bit``, and the drain leaves state 6 for idle when the FIFO is empty on the core side
and the synchronized level is set. TRACE_STATUS bit 6 falls at the third or fourth ``core_clk`` edge
after the level is set. When bit 6 is low after a drain, the FIFO and the writer hold nothing and the
SIWU# strobe is over, so a usb reset, an abandon or a second drain issued in the next cycle loses
nothing of the completed drain.

While TXE# is held high, the last bytes wait in the writer and bit 6 stays high for as long as TXE# does,
with ``clock_request`` high so that the level is seen when it arrives. A usb reset before the core has
seen the level finds the drain incomplete, so the drain starts again from its header once the USB side
is up. When the reset falls between the last byte and the core's view of the level, the host therefore
receives the whole capture and then a second copy of it.

Abandon
~~~~~~~

A write of 1 to TRACE_CONTROL bit 4, or a new arm, abandons a drain in progress. The drain then runs
the link handshake of states 1 to 4 once more, with TRACE_STATUS bit 11 high, and goes idle. The USB
side clears its ring and holds its end of the FIFO in reset from the CLKOUT edge at which it raises the
acknowledge, and the core side clears its end before it drops the request. After an abandon, the FIFO
and the writer hold nothing, and once bit 6 is low nothing more of the abandoned drain leaves the chip.

The chip can take bytes of the abandoned drain at the first five CLKOUT edges after the ``core_clk`` edge
that ends cycle w + 1 of the write, and at none after them. These bytes continue the drain's stream in
order, and no SIWU# strobe follows them unless the last byte of the drain is among them. With TXE# high
from before the write until bit 6 falls, no byte leaves. Bit 6 falls within 20 core cycles of the write.
When the USB side is in reset or has not answered a request since its reset (``fresh``), its writer is
already empty and its FIFO end is held cleared, so the drain does not wait for the acknowledge. It
clears the core end and goes idle within 10 core cycles of the write, without CLKOUT.

A new arm abandons the drain in the same way while the capture arms and stores, because the handshake
does not read the buffer. A capture that finishes while the abandon runs is drained automatically once
it ends, when bit 8 is set. A drain write (bit 3) is ignored while a drain sends, and one written during
an abandon, or in the same write as bit 4, starts a drain of the stored capture when the abandon ends.
Bit 4 alone while no drain runs has no effect.

The host receives an abandoned drain as a prefix of its stream, possibly ending inside a frame, and the
next drain starts with a header. By default ``attnctl trace decode`` stops at the next header with a
cut-drain error. With ``--resync`` it lists the abandoned drain as cut, with its whole entries and the
bytes of the partial frame counted but none of its entries written to the CSV or VCD file, and decodes
the drains that follow (:doc:`trace_host`, Cut drains).

USB write
~~~~~~~~~

The chip takes a byte on a rising CLKOUT edge when WR# and TXE# are both low at that edge (FT232H
Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4.2). TXE# passes through
``input_delay`` (DELAYG, ``TXE_DELAY_STEPS`` = 120) into its own input flop (``io_in_reg``, placed in the
I/O cell), and the writer uses only that registered copy. Data, WR# and SIWU# leave from I/O flops
(``io_out_reg``) that are loaded from the writer's registers, so every path from TXE# to a pin is a
``usb_clk`` path between registers. RD# and OE# are held high, so the chip never drives the bus.

The writer presents a byte (WR# low with the byte on the bus) only when TXE# was low at the previous
edge, and while TXE# stays low it presents one byte per CLKOUT. The chip judges a byte at the edge after
it is presented, and the writer learns the verdict from the registered TXE# in the following cycle, by
which time the next byte is on the bus. Two bytes are therefore in flight. Every byte stays in a ring
of four entries until it is known to be taken. Counted in CLKOUT edges as the chip sees them, the
writer responds to TXE# as follows.

=================================================  ==================================================
At the chip                                        Writer
=================================================  ==================================================
TXE# low at edge n - 2                             WR# may be low at edge n, with the next byte
TXE# high at edge e after low at e - 1             a byte on the bus at e or e + 1 is refused, WR#
                                                   is high from edge e + 2
TXE# low again from edge f                         WR# low from edge f + 2, from the oldest refused
                                                   byte on, in order
last byte of a drain taken at edge e               SIWU# low at edges e + 3, e + 4 and e + 5
=================================================  ==================================================

A byte is refused at edge e only if TXE# is high at e. When another byte was presented behind it, TXE#
was low at e - 1, so TXE# rose at e, and because TXE# stays high for at least two edges once it rises,
the byte behind is refused at e + 1 as well. The writer then returns to the refused byte and keeps WR#
high while the registered TXE# is high. Because a byte whose verdict is still unknown is followed by
another only while TXE# was last seen low, this holds after a pause as well as in a burst, and the return
never passes over a byte that was taken. No byte is lost, taken twice or taken out of order, whether the
rise falls on the first, a middle or the last byte of a burst or of a drain, or follows another rise
after a single low edge. A byte that was refused is sent again before any byte behind it, and SIWU#
follows only the last byte known to be taken.

The data sheet gives no minimum high time for TXE#, so the two edges are an assumed figure. One public
measurement shows TXE# high for 10 CLKOUT cycles after every 510 bytes (FTDI Community forum, "FT
(2)232H in Synchronous 245 FIFO mode - data loss (problem 510) workaround"). A rise of one edge while two
bytes are in flight would let the chip take the byte behind the refused one first, and the writer does
not detect it. Any writer that registers TXE# on the rising edge and writes a byte per edge needs such a
minimum, because the byte for edge e + 1 is committed before TXE# at edge e is known. Capturing TXE# on
the falling edge instead would leave -0.05 ns of setup on the figures below. Each high period of TXE#
costs two low edges (f and f + 1) before the writer presents again, about 0.4% of CLKOUT at one pause
per 510 bytes. For the same reason the writer makes progress only when TXE# stays low for at least three
edges in a row: a byte lands two edges after TXE# was seen low, so a chip that toggled TXE# high for two
edges and low for one or two would take no byte or almost none.

The budget below uses the figures of Table 4.1 of the same datasheet (D), of nextpnr's timing database
of the device at speed grade 7 (T) and assumed board and device figures (A). The assumed device figures
match those of the RGMII receive budget in :doc:`host_port`.

=============================================================  ============  ====
Item                                                           Value         Kind
=============================================================  ============  ====
CLKOUT period (t1)                                             16.67 ns      D
CLKOUT board delay to the FPGA, and each signal's board delay  0.5 ns        A
CLKOUT insertion delay through the primary clock tree          2.0 ns        A
output flop clock to pad, LVCMOS33, maximum and minimum        3.5, 2.0 ns   A
data and WR# setup before CLKOUT (t12, t14)                    7.5 ns        D
data and WR# hold (t13, t15)                                   0 ns          D
CLKOUT to TXE# (t11), maximum and minimum                      9.0, 0 ns     D
input buffer, maximum and minimum                              1.0, 0.8 ns   A
DELAYG, 120 steps of 25 ps                                     3.0 ns        A
input flop setup and hold (I/O cell input register)            0.378, 0.285  T
TXE# high once it rises, minimum                               2 edges       A
output setup slack, 16.67 - 0.5 - 2.0 - 3.5 - 0.5 - 7.5        2.67 ns
output hold slack, 0.5 + 2.0 + 2.0 + 0.5                       5.0 ns
TXE# setup slack, 19.17 - 0.378 - (9.0 + 0.5 + 1.0 + 3.0)      5.29 ns
TXE# hold slack, (0 + 0.5 + 0.8 + 3.0) - (0.5 + 2.0) - 0.285   1.52 ns
=============================================================  ============  ====

The TXE# setup is taken against the next edge at the input flop, 16.67 + 0.5 + 2.0 = 19.17 ns after the
CLKOUT edge at the chip. Without the delay cell the TXE# hold slack would be -1.49 ns, which is why the
cell stays. With 120 steps both TXE# slacks are positive for any step from 12.4 to 69 ps, which covers
a wide error in the assumed 25 ps. The clock insertion delay enters both sides of the budget: the TXE#
hold slack is ``3.52 - insertion`` and the output setup slack ``4.67 - insertion`` ns, so the budget holds
for an insertion delay of up to 3.52 ns against the assumed 2.0 ns.

nextpnr times neither the pads, the clock tree nor the delay cell, so the lines above are a calculation.
It does time the paths from the TXE# input flop through the writer to the data and WR# output flops,
against the ``usb_clk`` period. Out of context those flops are fabric flops (their silicon views), so the
out-of-context figure shows the logic depth and the writer's own timing. In the full chip they are placed
in the I/O cells of banks 0 and 1.

=======================  ===================================  ==============================================
Run                      ``usb_clk``                          TXE# and output paths
=======================  ===================================  ==============================================
seed 1, out of context   201.05 MHz, worst path 4.97 ns       2 LUT levels from the TXE# flop to the WR#
                                                              flop, 3 to the writer's pointers
seed 1, full chip        201.13 MHz, setup 11.69 ns, hold     TXE# pad into its I/O register in 0.60 ns
                         0.47 ns                              (``DEL_VALUE`` 120); largest arrival at the
                                                              data, WR# and SIWU# output registers 4.17 ns
                                                              (WR#), least 1.80 ns
seed 2, full chip        208.07 MHz, setup 11.86 ns, hold     0.60 ns; 4.51 ns (WR#), least 1.96 ns
                         0.47 ns
seed 3, full chip        199.92 MHz, setup 11.66 ns, hold     0.60 ns; 4.19 ns (WR#), least 2.10 ns
                         0.47 ns
seed 4, full chip        202.27 MHz, setup 11.72 ns, hold     0.60 ns; 4.18 ns (WR#), least 1.96 ns
                         0.47 ns
=======================  ===================================  ==============================================

The out-of-context run is ``make trace-ooc TRACE_SEED=1`` of the release 1.4 run, and the full-chip
figures are the four seeds of that run (``runs/2026-12-23-release-1.4``). The arrivals are nextpnr's
least and largest arrival at the data inputs of those ten output registers, from the ``usb_clk`` edge through
clock to output, logic and routing. Every one of them is far inside the 16.67 ns period, so the output
budget above rests on the assumed pad figures alone.

Registers
---------

The unit decodes the registers below. Other addresses from 0x0100 to 0x01FF are not hit. The probe group
is taken from TRACE_GROUP at the arm, so a write during a capture applies to the next one. The other
configuration writes take effect at once, so they are made before arming.

======  ======================  ======  ================================================================
Addr    Name                    Access  Content
======  ======================  ======  ================================================================
0x0100  TRACE_CONTROL           RW      [0] arm, [1] stop, [2] software trigger, [3] drain,
                                        [4] abort drain (bits 0 to 4 write 1, read 0),
                                        [8] automatic drain (reset 1)
0x0104  TRACE_STATUS            RO      [2:0] capture state, [4] triggered, [5] stopped by register,
                                        [6] drain active, [7] drain waiting for the USB side,
                                        [10:8] drain state, [11] drain being abandoned,
                                        [31:16] capture number
0x0108  TRACE_GROUP             RW      [2:0] probe group (reset 0)
0x010C  TRACE_PRE_TRIGGER       RW      [11:0] entries kept before the trigger entry (reset 1,024)
0x0110  TRACE_POST_TRIGGER      RW      [12:0] entries stored from the trigger entry on (reset 3,072)
0x0114  TRACE_SEQUENCE          RW      [3:0] first step events, [7:4] second step events,
                                        [31:16] second step count, 0 acts as 1 (reset 0x0001_0000)
0x0118  TRACE_CAPTURE           RO      [12:0] entries in the capture, [27:16] trigger index (0 when
                                        bit 31 is low), [31] triggered
0x0140  TRACE_A_VALUE_0 to _3   RW      comparator A value, word w at 0x0140 + 4 w holds bits
                                        32 w + 31 to 32 w (reset 0)
0x0150  TRACE_A_MASK_0 to _3    RW      comparator A mask, 1 compares the bit (reset 0)
0x0160  TRACE_B_VALUE_0 to _3   RW      comparator B value
0x0170  TRACE_B_MASK_0 to _3    RW      comparator B mask
======  ======================  ======  ================================================================

TRACE_CAPTURE is final in the done state. During a capture it shows the entries stored so far.

Resets
------

No port accepts a transfer while its logic is in reset. The register bus is not answered, nothing is
stored, and from the first ``usb_clk`` edge of a usb reset WR# is high. The data bus is released at
once. When a usb reset is applied with CLKOUT running and WR# low, the chip can take one more byte
from the released bus on that edge, inside the stream that the reset cuts off.

The two ends of the FIFO are never cleared by a domain reset, because clearing one end while the other
holds words would replay stale words. They are cleared by a four-phase handshake at the start of every
drain. The core side raises a request, the USB side holds its end in reset and acknowledges, the core
side clears its end and drops the request, and the USB side releases its end and drops the
acknowledge. The USB side also reports, through a flag that its reset sets and the handshake clears,
that it has been reset since the last handshake, and a drain in progress then starts again.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Reset
     - Cleared
     - Kept, and what the other side sees
   * - ``core_rst_n`` alone
     - Registers (to their reset values), capture, drain and capture number. The link request is high
       during the reset, and the drain abandons after it as for bit 4.
     - The buffer contents, no longer reachable. The chip can take bytes of a drain in progress at the
       first five CLKOUT edges after the reset asserts, in order, and none after them, so the host sees
       the stream end before the count in its header, possibly inside an entry. The next drain starts
       whole with a new header.
   * - ``usb_rst_n`` alone
     - The USB writer. The USB end of the FIFO is held in reset until the next handshake.
     - The capture and the buffer. A drain in progress starts again from its header once the USB side
       is up, so the host receives the whole capture after the cut stream.

A register access in the first cycle after a core reset ends is answered normally. TRACE_STATUS then
shows the abandon (bits 6 and 11, drain states 2 to 4) until the handshake ends, within 20 core cycles
with CLKOUT running and within 10 when the USB side is fresh. After a usb reset ends, the restarted
drain completes its handshake and sends the header first, and no byte is offered before that.

Clock request
-------------

``clock_request`` is high in the cycle of a register request and the two after it, from the arm to the
end of the capture, in the cycle after a capture finishes, throughout a drain and for 15 cycles after
reset. When it is low the unit is idle, the capture is done or idle and no drain runs. A stopped clock
then loses nothing: the probe pipeline and the synchronizers hold values that are refreshed before use
(the 8 arming cycles and the drain handshake), and every other register holds its value. The FPGA
``clock_gate`` passes the clock, so these registers keep running there, with the same results.

Clock crossings
---------------

The bound applies to the routed delay from the launching register to the first synchronizer stage and
is one ``usb_clk`` period, so a gray-coded pointer never has two bits in flight.

===============================  ============  ====================================  =======  =======
Signal                           From, to      Synchronizer                          Bound    Routed
===============================  ============  ====================================  =======  =======
FIFO write pointer, 5 bits       core to usb   gray code, ``sync_bit``, 2 stages     16.7 ns  1.11 ns
FIFO read pointer, 5 bits        usb to core   gray code, ``sync_bit``, 2 stages     16.7 ns  1.32 ns
FIFO data, 17 bits               core to usb   distributed RAM, read only after its  none
                                               pointer has crossed
handshake request                core to usb   ``sync_bit``, 2 stages                16.7 ns
acknowledge, fresh, delivered    usb to core   ``sync_bit``, 2 stages                16.7 ns
``trigger_in[1:0]``              pins to core  ``sync_bit``, 2 stages                none
===============================  ============  ====================================  =======  =======

The routed figures are the largest delays between the two clocks in the out-of-context runs of
e859218 (seeds 1 to 3), which include the handshake bits. With the delivered level (01a2a88, the
same seeds) the largest are 1.30 ns from ``core_clk`` to ``usb_clk`` and 1.29 ns back. Each FIFO end is
reset by a register in its own domain.

Resources and timing
--------------------

The unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of context on
the LFE5U-85F-7BG554C with ``core_clk`` at 53.3 MHz and ``usb_clk`` at 80 MHz, a third above their
running rates (``make trace-ooc``, ``TRACE_SEED`` 1 by default). ``tools/timing_report.py`` checks hold
on every register endpoint from the routed design. Out of context ``io_in_reg``, ``io_out_reg`` and
``input_delay`` use their silicon view, because nextpnr cannot pack I/O logic without pads.

=====================  ==========  =============================================================
Item                   Result      Note
=====================  ==========  =============================================================
LUT4, logic            2,898       4,500 estimated for the trace unit
LUT4, carry            334         167 CCU2C
placed LUT cells       3,370       TRELLIS_COMB, including the 5 distributed RAM blocks
flip-flops             1,733
DP16KD                 32          32 estimated
=====================  ==========  =============================================================

=====  ===============  =============  ==============  =============
Seed   ``core_clk``     setup, hold    ``usb_clk``     setup, hold
=====  ===============  =============  ==============  =============
1      65.5 MHz         3.49, 0.44 ns  191.2 MHz       7.27, 0.48 ns
2      64.4 MHz         3.21, 0.44 ns  211.3 MHz       7.77, 0.61 ns
3      65.5 MHz         3.48, 0.44 ns  225.8 MHz       8.07, 0.48 ns
=====  ===============  =============  ==============  =============

The resources and the three seeds are those of 01a2a88, with the delivered level, the abandon
handshake and the delayed stop (``make trace-ooc TRACE_SEED=1``, 2 and 3). Every run meets both clocks,
setup and hold. On the working tree of 2026-12-22 the same seeds gave 63.6 to 66.1 MHz for ``core_clk``
and 194.7 to 222.9 MHz for ``usb_clk``, with 2,872 logic LUT4 and 1,726 flip-flops.

The ``core_clk`` limit is the trigger-cycle arithmetic that cuts the pre-trigger entries to
TRACE_PRE_TRIGGER and the post-trigger count to the room left. It starts at the sample qualifier and
runs through ``wrap_now`` and the depth carry chains, 15.26 to 15.54 ns (38 to 46 logic levels). The
``usb_clk`` limit runs from the registered TXE# through the writer's pointers, 4.43 to 5.23 ns (6 logic
levels). At commit e859218, whose writer used TXE# before a register, the same three seeds gave
242.5 to 244.2 MHz for ``usb_clk``.

Verification
------------

Verilator lint with ``-Wall`` is clean (``make trace-lint``). ``make trace-test`` runs a self-checking
testbench of the unit alone (``tb/unit/trace``) under Verilator, with the silicon clock gate in front of
``core_clk`` and an FT232H behaviour of its own that moves TXE# 5 ns after CLKOUT, fills a 64-byte buffer
that the host empties every second CLKOUT cycle, and raises TXE# at random and at chosen bytes, every
rise lasting at least the two edges assumed above. Every sample drained must be a qualified value of the
selected group, with no qualified sample skipped, and every gap between samples must equal 32,768 times
the wrap count plus the timestamp difference. The tests cover:

* qualifier storage, with the comparator value planted on an unselected group and an unqualified cycle;
* a gap of 100,000 cycles (three wraps) with its single wrap entry;
* pre-trigger depths of 5, of more entries than were stored, and of 4,000 with the post-trigger count
  cut to 96, a post-trigger count of 0, and a count of 1 with no sample after the trigger;
* the sequencer: B before A ignored, A then three masked matches of B (with ``trigger_in[0]`` also
  selected), with unqualified and other-group matches that must not count;
* the external trigger on ``trigger_in[1]``, with a pulse on the unselected pin, and ``trigger_out``;
* a full buffer of 4,096 entries with a wrap inside it, drained byte for byte through TXE# throttling,
  with one SIWU# strobe;
* a usb reset in mid-drain with CLKOUT stopped for 3 us, after which the whole capture is sent again,
  and a core reset in mid-drain, with at most five bytes after it, the abandon after it in TRACE_STATUS,
  a register access in the first cycle after it and a new capture drained whole;
* the registers, manual and repeated drains, and ``clock_request`` low when idle;
* TXE# rises of 2 to 40 edges on the first, second and a middle byte of a drain, the first byte of an
  entry and of a burst, the last byte of a burst and of the drain, back to back after one to three low
  edges, and at random, each drain compared byte for byte with one drained with TXE# low throughout and
  ended by a single SIWU# strobe after its last byte;
* the control timing: the first sample from cycle w + 8 of the arm with timestamp 0, the last from
  cycle w - 1 of a stop, the trigger entry from cycle w of a software trigger, stops at arm + 2, arm + 8
  and arm + 9 (0, 0 and 1 entries), and a stop written with the software trigger;
* ``trigger_in[0]`` selected alone in the second step with a count of two, ``trigger_in[1]`` pulsed and
  not selected;
* wrap-count saturation, with the count set to 2^32 - 2 inside a gap of three wraps, because 2^32 wraps
  (39 hours at 40 MHz) cannot be simulated;
* completion: TXE# high over the last three bytes holding bit 6 and ``clock_request`` for 1,000 edges, a
  usb reset in the first cycle after completion with the whole drain received and no restart, and a
  second drain written in the first cycle after completion, received as two whole copies;
* abandons: with TXE# held high (no byte after the write, bit 11 seen, over within 20 cycles, writer and
  FIFO empty), while bytes flow (a prefix of the drain, the last byte within five edges), with bit 3 in
  the same write (the new drain whole), with the usb side in reset and CLKOUT stopped (over within 10
  cycles, nothing sent once it is up), and by a new arm whose capture, stopped during arming, is drained
  after the abandon;
* TRACE_GROUP written at arm + 1, arm + 7 and arm + 9 and before and after a software trigger, each
  capture kept on the group of its arm with the other groups qualified half the time, the next capture
  on the new group, and a write in the cycle before the arm taken by that arm.

``make trace-four-state`` runs a short Icarus testbench that shows no unknown control output after reset
and drains a capture of four entries. ``make trace-fault-check`` builds the testbench with a byte
corrupted in the FT232H behaviour and passes only when the testbench fails. By hand, six changes to the
RTL of release 1.3 each failed the testbench: the wrap count cleared in a wrap cycle, TXE# ignored, the
usb restart removed, the drain start moved by one entry, the post-trigger count not cut, and the stop on
the trigger entry removed. The last one passed at first, and the single-entry post-trigger test was added
for it. A removed reset of the trigger flag failed the four-state run.

At a7cb10f the unit testbench passes 1,338 checks, the four-state run 6 and the TXE# tests 571 on the
writer in place, and the planted byte and both planted writers are caught (``make trace-test``,
``trace-four-state``, ``trace-fault-check``, ``trace-writer-fault-check``). The figures of the control
timing, the abandon and the core reset above are those the testbench measured: 11 cycles from the end of
a core reset to the end of its abandon, 15 cycles from an abandon write with CLKOUT running and 8 with
the usb side fresh, and the last byte of an abandoned drain 4 edges after the edge that ends cycle
w + 1. The top-level trace tests ``trace_step``, ``trace_wrap``, ``trace_control``, ``trace_usb_reset``,
``trace_txe``, ``trace_txe_starved`` and ``trace_txe_random`` pass, and ``trace_control`` now requires
that no byte leaves after an abandon held by TXE#. Built with the abandon going idle from the sending
states without the handshake, ``trace_control`` fails with 38 bytes sent after the abort.

By hand, each of these changes to this RTL failed the unit testbench: completion on an empty FIFO
alone, the delivered level set by any byte taken, the abandon going idle from the sending states
without the handshake, no abandon after a core reset, the stop acting on its pulse (a cycle earlier),
no saturation of the wrap count and no drain pending during an abandon. Two changes passed. The abandon
going idle without waiting for the acknowledge to fall is equivalent at the ports, because the USB side
is then already empty and the next drain waits for the acknowledge. The delivered level set at the first
low of the SIWU# strobe passed because the synchronizer delays the core's view by about as long as the
strobe lasts. The level is set at the last low so that the strobe has ended with a margin.

The USB budget above is a calculation from assumed figures, and the pad paths are not timed out of
context. The top-level trace tests run the unit in the whole subsystem, set over Ethernet and drained
through the FT232H model with TXE# high in mid-burst, and check every drained byte against the probe
values that the testbench records (:doc:`verification`).
