Host port
=========

The host port (``host_port``) connects the subsystem to a host over gigabit Ethernet. It receives
RGMII frames from the PHY, checks them and stores each good frame whole in a receive frame FIFO. A
command processor on ``core_clk`` answers ARP, accepts UDP/IPv4 datagrams sent to its own address
and port, and executes the commands they carry: register access over the register bus, key loads
towards the memory path and query steps towards the two score engines. Replies and step results
are built into complete frames in a transmit frame FIFO, from which the transmit MAC sends them.
The port also drives the PHY's MDIO interface and its reset pin.

The port runs in three clock domains. The receive MAC and the write side of the receive FIFO run
on ``rx_clk`` (the PHY's RXC). The transmit MAC and the read side of a small crossing FIFO behind the
transmit frame store run on ``tx_clk``, and ``tx_clk90`` only forwards TXC. Everything else is on
``core_clk``. The two FIFOs are the only paths for data between the domains.

============================  ==========  =========================================================
Module                        Clock       Function
============================  ==========  =========================================================
``rgmii_receive``             rx          delay cells, DDR capture, byte assembly, in-band status
``mac_receive``               rx          preamble, SFD, CRC-32, length and UDP checksum checks, words
``receive_frame_fifo``        rx, core    frame store with commit on a good CRC
``command_processor``         core        frame parsing, ARP, IPv4 and UDP checks, commands
``reply_builder``             core        reply and result frames, IPv4 checksum
``transmit_frame_fifo``       core, tx    frame store written whole by the core, 16-word crossing
``mac_transmit``              tx          preamble, data, padding, CRC-32, gap, DDR output
``host_registers``            core        the port's own registers
``mdio_master``               core        clause 22 management frames
``gray_decoder``              rx          pipelined gray-to-binary pointer decode
============================  ==========  =========================================================

Ports
-----

Engine signals are indexed by engine (bit 0 is engine 0). The step arguments, ``query_data`` and
``step_tag`` are shared by both engines and qualified by the engine's own valid bit.

===============================  ====  =====  =====  ==========================================================
Port                             Dir   Width  Clock  Function
===============================  ====  =====  =====  ==========================================================
``power_rst_n``                  in    1      none   board reset, asserted asynchronously
``core_clk``, ``core_rst_n``     in    1      core   core clock and reset
``core_cache_rst_n``             in    1      core   board reset or PLL B lock loss, sets the key cache flag (STATUS [7])
``rx_clk``, ``rx_rst_n``         in    1      rx     RXC and the receive reset, asserted synchronously except by the board reset
``tx_clk``, ``tx_rst_n``         in    1      tx     transmit clock (PLL C) and reset
``tx_clk90``                     in    1      tx     PLL C output 90 degrees behind ``tx_clk``
``rgmii_rxd``, ``rgmii_rx_ctl``  in    4, 1   pad    RGMII receive data and control
``rgmii_txc``                    out   1      pad    forwarded transmit clock
``rgmii_txd``, ``rgmii_tx_ctl``  out   4, 1   pad    RGMII transmit data and control
``mdio_mdc``                     out   1      pad    MDC, the divider's output
``mdio_in``                      in    1      pad    MDIO pin value
``mdio_out``, ``mdio_oe``        out   1      core   MDIO drive value and enable
``phy_reset_n``                  out   1      core   PHY reset
``reg_valid``, ``reg_write``     out   1      core   register request, one cycle long
``reg_address``                  out   16     core   byte address
``reg_write_data``               out   32     core   write data
``reg_hit``, ``reg_read_data``   in    1, 32  core   OR of every other slave's response, one cycle later
``engine_enable``                out   2      core   CONTROL [1:0]
``soft_reset_request``           out   5      core   one-cycle pulses from CONTROL [12:8]
``step_timeout``                 out   32     core   STEP_TIMEOUT
``pll_locked``                   in    3      core   lock bits, already synchronized
``rx_clk_present``               in    1      core   from the clock-presence detector
``usb_clk_present``              in    1      core   from the clock-presence detector
``memory_ready``                 in    1      core   memory path ready (STATUS [6])
``load_command_*``               out          core   load command, valid and ready handshake
``load_data_valid``, ``_ready``  both  1      core   load data handshake
``load_data``                    out   32     core   key record words, 9 per record
``load_done_valid``              in    1      core   one load written to the SDRAM
``load_done_sequence``           in    32     core   its sequence number
``memory_reset_event``           in    1      core   the memory path has dropped every unwritten load
``load_expected_write_valid``    out   1      core   LOAD_EXPECTED written (and accepted)
``load_expected_write_data``     out   32     core   the value written
``step_queue_full``              in    2      core   engine cannot queue another step
``step_accept_ready``            in    2      core   engine can take a step now
``query_valid``                  out   2      core   one query word
``query_data``                   out   32     core   query word
``step_valid``                   out   2      core   one-cycle step request after the 256 query words
``step_*`` arguments             out          core   as listed in the engine interface
``result_valid``, ``_ready``     both  2      core   step result stream handshake
``result_data``                  in    2x32   core   step result words from word 0
``result_last``                  in    2      core   last word of a result
``bank_in_use``                  in    2      core   OR of both engines' bank-in-use bits
``receive_frame_end``            out   1      rx     a frame delimited, with its drop class below
``receive_dropped_full``,        out   1      rx     drop classes of :doc:`performance_counters`
``_error``, ``_checksum``
``frame_dropped_filter``,        out   1      core   frames the command processor drops
``frame_dropped_checksum``
``transmit_frame_sent``          out   1      tx     the transmit MAC takes a frame's first word
===============================  ====  =====  =====  ==========================================================

================================  ===========  =================================================
Parameter                         Default      Function
================================  ===========  =================================================
``RECEIVE_DELAY_STEPS``           80           DELAYG setting on RXD and RX_CTL (see Timing budgets)
``PHY_RESET_CYCLES``              524,288      core cycles of PHY reset after a core reset (13.1 ms)
``STEP_WAIT_CYCLES``              65,536       core cycles a step may wait for ``step_accept_ready``
================================  ===========  =================================================

Frame buffers
-------------

Both frame FIFOs store frames in 32-bit words with the same layout. Word 0 carries the frame length in
bytes (without the frame check sequence) in bits 15:0 and the first two frame bytes in bits 23:16 and
31:24. Frame byte k is buffer byte k + 2, and buffer byte 4w + l is lane l (bits 8l + 7 to 8l) of word
w. The Ethernet header therefore fills words 0 to 3, the IPv4 header words 4 to 8, the UDP header words
9 and 10, and the UDP payload starts at word 11 with every payload word in its own FIFO word.

=====================  ======  ========  ===========  ==================================================
FIFO                   Words   Bytes     Memory       Size
=====================  ======  ========  ===========  ==================================================
receive frame FIFO     2,048   8,192     4 DP16KD     five frames of 1,518 bytes (380 words each)
transmit frame store   1,024   4,096     2 DP16KD     three replies of the largest size (296 words)
transmit crossing      16      64        distributed  words in flight to ``tx_clk``, with a start flag
=====================  ======  ========  ===========  ==================================================

A 32-record key load is a frame of 1,210 bytes plus the check sequence, which is 304 FIFO words, and
it takes 1,234 byte times (9.87 us) on the wire including preamble and gap. The command processor reads
one FIFO word per core cycle and spends about 307 cycles (7.7 us) on such a frame, provided the memory
path takes a load word every cycle, so back-to-back load frames at line rate never accumulate. The
core side of each FIFO is 32 bits at 40 MHz (160 MB/s) against 125 MB/s at the line. The receive FIFO
covers the stalls of normal operation, such as waiting for the reply builder to finish a long result
(about 300 cycles). A step that waits for ``step_accept_ready`` can hold the command processor far
longer, and frames that arrive while the FIFO is full are dropped whole. Loads recover from that
through the sequence protocol.

The receive side keeps two words of the FIFO free, because its room flag is registered. The reply
builder starts a frame only when the transmit frame store has room for the largest reply, a step
result with a window of 32 keys (11 header words and 285 payload words).

Receive path
------------

RXD and RX_CTL pass through ``input_delay`` and are captured by ``ddr_in`` on ``rx_clk``. The rising
sample carries the low nibble and RX_DV, and the falling sample after it carries the high nibble and
RX_DV xor RX_ER. The MAC accepts a frame that starts with any number of preamble bytes followed by the
SFD (0xD5) and ends when RX_DV falls. A frame is committed only if all of the following hold:

* its CRC-32 residue over data and check sequence is 0xDEBB20E3,
* it is 64 to 1,518 bytes long including the check sequence,
* RX_ER was never asserted during it,
* every one of its words found room in the FIFO,
* its UDP checksum is zero or correct, if it is an IPv4 UDP frame (see UDP checksum).

Words are written as the frame arrives. Word 0 is held back and written at the frame's reserved slot
together with the length once the frame has passed, and only then does the committed pointer move, so
the core never sees part of a frame. A failed frame leaves no trace because the write pointer returns to
the slot after the committed pointer. The core side drops the check sequence words itself.

During the inter-frame gap (RX_DV and RX_ER low) the PHY's in-band status is sampled from RXD on the
rising edge. The link is reported up when RXD[0] (link) is set and RXD[2:1] is 2 (1000 Mb/s), and only
while ``rx_clk_present`` is high. Many PHYs send in-band status only when it is enabled through MDIO.

UDP checksum
~~~~~~~~~~~~

The receive MAC checks the UDP checksum of every IPv4 UDP frame while the frame arrives, and a frame
that fails is not committed. It is therefore dropped exactly as a frame with a bad CRC is, leaves
nothing in the FIFO and gets no reply. A frame counts as IPv4 UDP when its EtherType is 0x0800, its
first IPv4 byte is 0x45 (no options) and its protocol is 17. Every other frame, ARP and IPv4 with
options included, passes this check and is left to the command processor.

The checksum is the RFC 768 one's-complement sum of 16-bit words over the pseudo-header (source IP,
destination IP, protocol 17 and the UDP length L), the UDP header with its checksum field, and the L
bytes of the datagram. A checksum field of zero means that the sender computed none, and the frame
passes. Any other value passes only if the sum is 0xFFFF, which includes a computed checksum of zero
sent as 0xFFFF. L is taken from the UDP header (frame bytes 38 and 39). Because the IPv4 header has no
options, the datagram starts at frame byte 34, and every even frame byte is the high half of a word.
The MAC sums frame bytes 26 to 33 (the two addresses) and 34 to 33 + L, and adds protocol 17 and L
as two more words.

* An odd L ends the datagram on an even frame byte. That byte is summed with a zero low half, as
  RFC 768 pads it, and the byte after it is not summed.
* Padding after the datagram, which a minimum-size frame of 60 bytes carries when its datagram is
  shorter than 26 bytes, lies beyond byte 33 + L and is never summed, whatever it contains. Neither
  is the frame check sequence.
* The largest key load (32 records, L = 1,176, a frame of 1,210 bytes) is summed like any other
  frame. The sum has no length limit because its carry is folded back continuously, so frames up to
  the 1,518-byte limit are checked as well.
* The command processor accepts only a datagram whose L equals the IPv4 total length minus 20 and
  that lies inside the frame. For any other frame the MAC's sum has no meaning, but that frame is
  dropped either way.

The check runs one byte behind the MAC on registered copies of the byte, its index and its valid flag,
which keeps it apart from the word packing and the CRC logic. The sum is kept in a 16-bit register with
a carry bit that is added back in the next cycle, so the adder is a single 16-bit chain on ``rx_clk``.
The operand is registered. It holds a word formed from the previous even byte and the current odd byte
every second cycle, and zero in the cycles between, which fold the carry. The sum passes when it is
0xFFFF with no carry pending or 0xFFFE with a carry pending, which are the same value, so the verdict
does not wait for the fold. The last datagram byte is followed by at least the four check sequence
bytes, and the verdict is registered two cycles before the MAC commits or drops the frame. The MAC
registers its length check in the cycle after RX_DV falls, so the commit decision takes two flags where
it took a length comparison before. The EtherType, version, protocol and checksum bytes are held in
registers as they pass and compared from there.

The sum is computed in the MAC because the command processor acts on a request while it reads it.
Key-load words reach the memory path and query words reach an engine before the last word of their frame
has been read, so a sum formed on ``core_clk`` by the command processor would come after the effect it
has to prevent. Reading every frame twice, once to sum and once to execute, would make a 32-record load
take about 614 cycles (15.4 us), more than the 9.87 us it takes on the wire, and back-to-back loads
would fill the FIFO. In the receive frame FIFO the datagram's end and the pad of an odd byte can fall in
any lane of a 32-bit word, which would need lane masks in front of a wider adder. In the MAC the bytes
arrive one per cycle in order, the check costs one 16-bit adder and a few byte-position decodes, and it
reuses the drop path of the CRC check, so the core logic and its timing are unchanged. The
out-of-context figures under Resources and timing include it.

Dropped frames are counted by reason (:doc:`performance_counters`). The host otherwise sees a drop only
as a missing reply.

The MAC and the receive FIFO are tested together by their own bench (``make host-test``), which
drives bytes into ``mac_receive`` on a 125 MHz ``rx_clk``, reads the FIFO on a 40 MHz ``core_clk``
with random stalls and compares every committed frame byte for byte. Its checksums are computed by
the bench's own arithmetic.

===============================================  ==============================================
Frames                                           Expected
===============================================  ==============================================
right nonzero checksum, zero checksum            committed
wrong checksum, a payload bit or source address  dropped
changed, UDP length changed
computed checksum of zero sent as 0xFFFF         committed
odd L, padded and unpadded                       committed
odd L summed over the next byte, or its last     dropped
byte changed
odd L with a padding byte changed                committed
60-byte frames with zero, 0xA5 or counting       committed, unless the sum included the padding
padding
largest key load, 1,518-byte frames, frames of   committed, and dropped with one bit changed
all ones (carry on every word)
IPv4 with another protocol or with options, ARP  committed whatever bytes 40 and 41 hold
ethertype
right checksum with a bad CRC                    dropped
300 random frames of 4 to 1,472 payload bytes    committed or dropped by kind
at gaps of 12 to 20 bytes
===============================================  ==============================================

``make host-fault-check`` builds the bench with four edited copies of the MAC (the checksum ignored,
the byte after the datagram summed, the last byte of an odd datagram lost, a zero checksum checked)
and passes only when the bench fails each of them.

Transmit path
-------------

The reply builder writes each reply into the transmit frame store at offsets from its committed pointer
and then commits it whole. Both ports of the store are on ``core_clk``. A streamer reads committed
frames in order, one word per cycle, and writes them into the crossing FIFO with a flag on the first
word of each frame. It pauses one cycle after each first word to take the frame's length from it, and
whenever the crossing holds 14 words.

The transmit MAC starts a frame when the word at the head of the crossing is a first word and at least
8 more words are waiting. Because the streamer supplies 40 Mword/s and the MAC sends 31.25 Mword/s, the
crossing cannot run dry once a frame has started. The MAC sends seven preamble bytes and the SFD, the
frame bytes, zero padding up to 60 bytes, the CRC-32 and a gap of 12 bytes. While idle it drops every
word that does not start a frame. If a word is missing in mid-frame, or a first word arrives where a
continuation was due, the MAC marks the current byte with TX_ER (TX_CTL falling sample low while TX_EN
is high) and ends the frame, so the PHY turns it into an error that the host discards.

The crossing keeps the block RAM's clock-to-output on ``core_clk``, where a 25 ns period has room for
it. Read on ``tx_clk``, the 5.05 ns clock-to-output of a DP16KD without its output register left too
little of the 6.0 ns out-of-context period for routing.

Line rate
---------

The port supports 1000 Mb/s only. The host interface is specified as gigabit Ethernet, and the memory
path is budgeted for key loads at the full gigabit rate. At 10 and 100 Mb/s RGMII carries one nibble per
RXC cycle at 2.5 or 25 MHz instead of a byte per 125 MHz cycle on both edges, and the byte assembly in
``rgmii_receive``, the fixed 125 MHz transmit clock from PLL C and the receive and transmit timing
budgets are all built for the gigabit rate. A PHY that links at a lower speed is reported as link down
(STATUS [5]), and its frames fail the SFD or CRC check and are dropped. The PHY should therefore be set
through MDIO to advertise 1000BASE-T only.

Protocol handling
-----------------

The command processor reads the 11 header words of each frame and then checks them.

An ARP frame is answered when its destination MAC is the port's own or broadcast, and it is a request
(operation 1) for Ethernet and IPv4 (hardware type 1, protocol 0x0800, sizes 6 and 4) whose target IP is
IP_ADDRESS. The reply goes to the sender's MAC and IP from the request.

An IPv4 frame is accepted when all of the following hold, and is dropped silently otherwise:

* the destination MAC is the port's own (MAC_HIGH, MAC_LOW),
* version 4 with a 20-byte header (first byte 0x45), so no options,
* more-fragments clear and fragment offset zero,
* protocol 17 (UDP), destination IP equal to IP_ADDRESS, header checksum correct,
* total length at least 28 and within the received frame,
* UDP destination port equal to UDP_PORT, UDP length equal to total length minus 20,
* at least one payload word.

The UDP checksum has already been checked by the receive MAC (see UDP checksum). The source MAC, IP and
UDP port of every accepted datagram are stored, and every reply and step result goes to the most recent
ones. Replies are sent with UDP checksum 0, IPv4 identification counting up per reply, the
don't-fragment bit, TTL 64 and a header checksum computed by the builder. The builder copies MAC_HIGH,
MAC_LOW, IP_ADDRESS and UDP_PORT in the cycle in which it sums the header checksum and writes every
header word of that reply, the ARP sender fields included, from the copy, so each reply carries one value
of the address registers, the old or the new, with its own checksum. Frames shorter than 60 bytes
are padded by the transmit MAC.

Commands
--------

Every reply echoes the tag and the engine byte of its request. A request whose payload length does not
match its opcode, or is not a whole number of words, is answered with ERROR status 2, except a key load,
which gets LOAD_ACK status 3. An unknown opcode gets ERROR status 1.

============  ======  ====================================================================================
Request       Words   Handling
============  ======  ====================================================================================
REG_WRITE     3       Refused with status 1 if the address is in 0x1000 to 0x13FF and ``bank_in_use`` is
                      set for bank address[9]. A write of LOAD_EXPECTED is refused with status 3 while a
                      load is accepted but not written, a load is being transferred, or ``bank_in_use`` is
                      non-zero. Otherwise the write is issued on the bus and the status is 0 if a slave
                      hit it, else 2.
REG_READ      2       Read issued on the bus, status 0 if a slave hit it, else 2 with data 0.
KEY_LOAD      4+9n    Malformed (status 3) unless 1 <= n <= 32, slot + n <= 32 and the first key index is
                      below 2^20. Then the sequence is compared with the expected one as a serial number.
                      Equal: accepted, streamed to the memory path, acknowledged later. Before: status 1
                      at once, nothing written. After: status 2 at once, dropped.
QUERY_STEP    264     Bad argument (status 8) if the engine byte is above 1, the key count is outside 1
                      to 32768, the window count is above 32, the window ends after the key count, base
                      page plus pages used exceeds 32768, or word 1 has the sliding-window bit set with a
                      length of 0. Bank not set (status 0x80) unless each of the bank's 36 registers
                      has been written on the bus since the core reset (72 flags, cleared by the
                      reset). Queue full (status 2) if ``step_queue_full`` of the engine is set. Key
                      cache not loaded (status 0x100) while STATUS [7] is set.
                      Otherwise the port waits up to ``STEP_WAIT_CYCLES`` for
                      ``step_accept_ready``, sends the 256 query words and then ``step_valid``. A wait that
                      runs out is answered with status 2 as well.
STATUS        1       ENGINE_STATUS_0 and, two cycles later, ENGINE_STATUS_1 are read over the bus for the
                      step counts.
============  ======  ====================================================================================

A step rejected by the host port is answered with a 29-word STEP_RESULT built by the port: status,
key count and window fields as requested, every other word zero. Such a reply can overtake the results
of earlier steps of the same engine. Results of accepted steps come from the engines and are passed
through unchanged from word 0. The builder serves command replies, load acknowledgements and the two
engines' results in round-robin order, one frame at a time, but a command reply takes its turn only
while neither engine offers a result. The command processor accepts no request while its reply waits,
so the reply waits at most for three results of each engine (one being sent and the two held steps)
and the acknowledgements that take their turns between them. An offered result or acknowledgement is
built after at most three other frames, besides the one being built when it is offered.

Acknowledgements of loads written while a command reply waits leave ahead of it. The builder therefore
fills in the words that carry the load sequences and RESET_COUNT in the cycle in which it takes a
command reply, as it does for LOAD_ACK status 0. ``reply_fill`` names the words:

======================  ==================================================================================
``reply_fill``          Words filled in
======================  ==================================================================================
``FILL_STATUS``         STATUS reply: 1 LOAD_ACKNOWLEDGED, 2 LOAD_EXPECTED, 5 RESET_COUNT
``FILL_LOAD``           LOAD_ACK sent at once: 1 and 2 as above, and status 1 or 2 decided again against
                        word 2 (status 3 is kept)
``FILL_ACKNOWLEDGED``   REG_READ of LOAD_ACKNOWLEDGED: word 2
``FILL_EXPECTED``       REG_READ of LOAD_EXPECTED: word 2
``FILL_RESET_COUNT``    REG_READ of RESET_COUNT: word 2
======================  ==================================================================================

Word 1 holds the load's sequence until the builder takes a ``FILL_LOAD`` reply. An sdram reset that
rolls LOAD_EXPECTED back to the waiting load or below turns its status 1 into 2, which asks the host to
send it again. The step counts and the link bit of a STATUS reply are read when the request is
executed, so a result that leaves while the reply waits is still counted as held.

Loads
~~~~~

LOAD_EXPECTED resets to 1 and LOAD_ACKNOWLEDGED to 0. An accepted load increments the expected
sequence when its command is taken by the memory path, and its tag enters a queue of 16 entries. Every
``load_done_valid`` sets LOAD_ACKNOWLEDGED to ``load_done_sequence`` and marks the oldest queued load
done. Each done load is answered with LOAD_ACK status 0 carrying its own tag and the acknowledged and
expected sequences at the time the reply is built. When 16 loads are accepted but unanswered, the
command processor waits before accepting another.

``memory_reset_event`` sets the expected sequence to the acknowledged one plus 1 and drops every queued
load that is not yet done. A load being transferred at that moment is still passed on to its last word,
because the memory path takes and drops every word of a load whose command it accepted, and it is never
acknowledged. A load whose sequence is compared in the cycle of the event is dropped without a reply, as
one waiting for the memory path is. The host then resends from the sequence after the last acknowledged
one. A LOAD_EXPECTED write in the cycle of the event takes effect and the roll-back does not, as in the
memory path, and the write is accepted only when no load is in flight. A write of LOAD_EXPECTED sets the expected sequence to the
value and LOAD_ACKNOWLEDGED to the value minus 1.

Registers
---------

These registers are decoded by the host port itself. The port answers one cycle after the request and
ORs its answer with ``reg_hit`` and ``reg_read_data``. Writes to the read-only registers are accepted
and have no effect.

=========  =================  ======  ============  ========================================================
Address    Name               Access  Reset         Content
=========  =================  ======  ============  ========================================================
0x0000     ID                 RO      0x5A77_0001
0x0004     VERSION            RO      0x0001_0404
0x0008     CONTROL            RW      0x0000_0003   [1:0] engine enables, [12:8] soft reset pulses, [16] key
                                                    cache valid pulse, both read as 0
0x000C     STATUS             RO                    [2:0] PLL locks, [3] rx_clk present, [4] usb_clk present,
                                                    [5] link up, [6] memory ready, [7] key cache not valid
0x0010     MAC_LOW            RW      0x0000_0001   MAC bytes 2 to 5, byte 5 in [7:0]
0x0014     MAC_HIGH           RW      0x0000_0200   MAC bytes 0 and 1, byte 0 in [15:8]
0x0018     IP_ADDRESS         RW      0xC0A8_0164   first address byte in [31:24]
0x001C     UDP_PORT           RW      0x0000_7A11
0x0020     STEP_TIMEOUT       RW      40,000,000    core cycles, passed to the engines
0x0024     LOAD_ACKNOWLEDGED  RO      0
0x0028     LOAD_EXPECTED      RW      1             see Loads
0x002C     RESET_COUNT        RO                    [15:0] key cache losses, [31:16] core resets, no reset
0x0060     MDIO_COMMAND       RW      0             [15:0] write data, [20:16] register, [25:21] PHY, [26] read,
                                                    [31] start (reads as 0)
0x0064     MDIO_STATUS        RO      0             [15:0] read data, [31] busy
=========  =================  ======  ============  ========================================================

A write of MDIO_COMMAND while MDIO_STATUS busy is set is ignored. A write of CONTROL that asks for a
core or transmit soft reset resets the logic that would carry its reply, so that reply can be lost.
STATUS [7] is a flop of its own whose only reset is ``core_cache_rst_n``, and a CONTROL write with
bit 16 set clears it one cycle after the write. The page DMA and the engines take the flag through one
more core_clk flop (``cache_lost``), so they see it one cycle after STATUS [7] and always agree on it.

The two fields of RESET_COUNT are counters without a reset. Each has a pending flag that its reset
sets, and the counter adds 1 once the reset has been released, so a reset held over many cycles of a
running clock counts once. The core resets field counts the port's own synchronously asserted core
reset, and the key cache losses field counts ``core_cache_rst_n``, whose pending flag and release flag
are its only loads. The register and word 5 of the STATUS reply read the count with the pending
increment already added.

MDIO
----

MDC is ``core_clk`` divided by 16 in ``clock_divider`` (2.5 MHz) and goes to the pin from the divider's
output. The MDIO block runs on ``core_clk`` and steps on the divider's ``phase_enable``, which is high in
the cycle before MDC falls. It drives a 64-bit clause 22 frame (32 preamble ones, start, opcode, PHY,
register, turnaround, data), changing MDIO with the falling edge of MDC, which gives the PHY 200 ns of
setup and hold. For a read it releases MDIO after the register address. The pin passes a two-flop
synchronizer, and each data bit is taken from the synchronizer two cycles after the rising edge of MDC,
which allows the PHY its full 300 ns from that edge. A transaction takes 64 MDC periods (25.6 us).

``phy_reset_n`` is low from power-up, during every core reset and for ``PHY_RESET_CYCLES`` after it.

Resets
------

The host port asserts and releases its core and transmit logic on clock edges through its own
``reset_sync`` stages, two cycles after ``core_rst_n`` and ``tx_rst_n``. ``rx_rst_n`` is already
asserted synchronously by the clock and reset unit. The board reset (``power_rst_n``) is the
exception. It asserts all three at once, without a clock edge, so the port is held from power-up
before any of its clocks runs. One more synchronizer (``core_power_reset``) carries it alone on
core_clk. It clears the write pointer of the transmit crossing and the MDC divider, which no other
reset reaches, and holds ``phy_reset_n`` low from power-up. The committed pointer of the receive FIFO
has no reset. Any power-up value is a valid gray code, which the core side takes as its read pointer
during its own reset, and nothing moves it before the receive reset has been released. Until the
first edge of its clock a flop keeps its power-up value even in reset, so the frame events to the
performance counters and TX_EN at the pads are also gated with the reset of their domain.

=======  ========================================  =================================  =========================================
Reset    Cleared                                   Kept                               Seen on the other side
=======  ========================================  =================================  =========================================
rx       MAC state, the frame in flight, link      committed frames and pointer,      nothing: the core keeps reading committed
         status. The write pointer reloads from    receive FIFO contents              frames, and no new ones arrive until the
         the committed pointer during the reset                                       MAC has seen a whole frame after release
         and for three cycles after it.
core     every core register of the port, the      committed receive pointer, the     rx: the read pointer jumps forward, so the
         load sequence and tag queue, the latest   crossing write pointer             receive FIFO gains room. tx: the crossing
         request address, MDIO, the transmit                                          is emptied from the second tx_clk edge
         store. The receive read pointer follows                                      after ``core_rst_n`` asserts until the
         the committed pointer, so every frame                                        port's core reset has ended, before any
         received before and during the reset is                                      new reply is streamed. A frame being sent
         dropped. Replies not yet streamed are                                        runs dry and ends with TX_ER. The MAC
         lost.                                                                        starts no frame (``transmit_frame_sent``)
                                                                                      after ``core_rst_n`` asserts until new
                                                                                      replies arrive, except in the first four
                                                                                      tx_clk cycles a frame whose first word and
                                                                                      eight more words were written before it.
                                                                                      That frame is cut in the same way, and its
                                                                                      TX_EN rises three tx_clk edges after the
                                                                                      start, up to seven after ``core_rst_n``
                                                                                      asserts. The PHY is reset.
tx       MAC state, so a frame on the wire is cut  crossing write pointer, transmit   core: the streamer keeps running and the
         short with TX_EN falling. The crossing    store                              drained crossing takes its words, so replies
         read pointer follows its write pointer,                                      are lost until the reset ends. Replies
         so words in flight are discarded. After                                      built while the synchronized reset is
         the reset the MAC drops words up to the                                      asserted are dropped by the builder.
         next first word.
=======  ========================================  =================================  =========================================

No port accepts a transfer while the logic behind it is in reset: during a receive reset the FIFO
refuses words, during a core reset every valid and ready output of the port is low and the receive FIFO
presents no data, and during a transmit reset the crossing presents no word and the MAC holds TX_EN
low. The receive FIFO offers data to the command processor in the first cycle after its local reset
ends.

Clock crossings
---------------

Every bound below is on the routed delay of each bit from its launching register to the first
synchronizer stage, and is set to the launching clock's period, which keeps the skew across a gray
pointer below one count. nextpnr reports the largest routed delay between each pair of domains.

====================================  ==========  ========  ===================================  =====
Signal                                From        To        Synchronizer                         Bound
====================================  ==========  ========  ===================================  =====
receive committed pointer (12, gray)  rx_clk      core_clk  ``sync_bit``, 2 stages, no reset     8 ns
receive read pointer (12, gray)       core_clk    rx_clk    ``sync_bit``, 2 stages, no reset     25 ns
receive frame data (32)               rx_clk      core_clk  block RAM, ordered by the pointer    8 ns
crossing write pointer (5, gray)      core_clk    tx_clk    ``sync_bit``, 2 stages, no reset     25 ns
crossing read pointer (5, gray)       tx_clk      core_clk  ``sync_bit``, 2 stages, no reset     8 ns
crossing data (33)                    core_clk    tx_clk    distributed RAM, ordered by pointer  25 ns
link status (1)                       rx_clk      core_clk  ``sync_bit``, 2 stages               8 ns
transmit reset (1)                    tx_rst_n    core_clk  ``sync_bit``, 2 stages               none
core reset for the crossing (2)       core_clk    tx_clk    ``sync_bit``, 2 stages, no reset     none
core reset (1)                        core_rst_n  core_clk  ``reset_sync``, synchronous assert   none
transmit reset (1)                    tx_rst_n    tx_clk    ``reset_sync``, synchronous assert   none
MDIO input (1)                        pin         core_clk  ``sync_bit``, 2 stages               none
====================================  ==========  ========  ===================================  =====

Every word is written into its memory before the pointer that covers it moves, and the pointer needs
two edges of the reading clock to arrive, so the write has more than one reading period to settle.
The core reset reaches the read side of the transmit crossing twice. ``core_rst_n`` itself starts the
emptying early, and a flop of the port's own core reset, which falls a cycle after the last move of the
write pointer, holds it until that move has arrived.
Nothing crosses between ``tx_clk`` and ``tx_clk90``, because the TXC output cell has constant data.

Timing budgets
--------------

The receive interface is centred at the pins: the PHY adds its RXC delay (RGMII-ID), and the device
delays RXD and RX_CTL in DELAYG cells by about the insertion delay of RXC through the primary clock tree
(the generic DDR centred scheme). Figures marked A are assumed. The device data sheet's pin-referenced
figures for this scheme (GDDRX1_RX.SCLK.Centered) were not at hand, so the capture cell's own setup and
hold from the device timing database are used with an assumed insertion delay and must be replaced by
the data sheet figures.

==============================================================  ========  ===
Receive item (per edge, 4.0 ns unit interval)                   Value     Src
==============================================================  ========  ===
PHY data valid before RXC edge (RGMII 2.0 delayed mode)         1.2 ns    A
PHY data valid after RXC edge                                   1.2 ns    A
board skew between RXC and data                                 0.1 ns    A
IDDRX1F setup at the I/O logic                                  0.353 ns  db
IDDRX1F hold at the I/O logic                                   0.215 ns  db
RXC insertion delay to the I/O logic                            2.0 ns    A
DELAYG delay, 80 steps of 25 ps                                 2.0 ns    A
mismatch of insertion and data delay, either sign               0.5 ns    A
setup margin: 1.2 - 0.1 - 0.353 - 0.5                           0.25 ns
hold margin: 1.2 - 0.1 - 0.215 - 0.5                            0.39 ns
==============================================================  ========  ===

On the routed design, the committed seed 1 of release 1.2, the netlist of e859218
(``runs/2026-12-22-release-1.2``), RXD and RX_CTL reach their IDDRX1F cells from the delay cells in
0.600 ns. That is nextpnr's figure for the connection, and whether it counts the 80 programmed steps is
not known. The captured nibbles reach the fabric in 1.36 to 1.74 ns and transmit data reaches its
ODDRX1F cells in 1.26 to 2.35 ns, each timed within its
clock. The RXC insertion delay is not reported, so the assumed lines above stay.

The transmit interface is centred by the device: data leaves ODDRX1F cells on ``tx_clk`` and TXC leaves
an ODDRX1F on ``tx_clk90`` with constant data, so each TXC edge comes a quarter period (2.0 ns) after the
data changes. The PHY's own TXC delay must be off. With a PHY whose TXC delay cannot be disabled, TXC
would be taken from ``tx_clk`` instead.

==============================================================  ========  ===
Transmit item (per edge, 4.0 ns unit interval)                  Value     Src
==============================================================  ========  ===
TXC edge after data change (PLL C phase step)                   2.0 ns    cfg
ODDRX1F clock to output, data and TXC alike                     0.86 ns   db
phase error of the two PLL outputs                              0.2 ns    A
output skew between pins of the bank                            0.2 ns    A
board skew between TXC and data                                 0.1 ns    A
PHY setup and hold required (RGMII 2.0, delay off)              1.0 ns    A
setup margin: 2.0 - 0.2 - 0.2 - 0.1 - 1.0                       0.5 ns
hold margin: 2.0 - 0.2 - 0.2 - 0.1 - 1.0                        0.5 ns
==============================================================  ========  ===

The data sheet's transmit figures for this scheme (tDVB and tDVA, GDDRX1_TX.SCLK.Centered) were not at
hand either and replace the two assumed device lines when they are.

Resources and timing
--------------------

The port alone was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed out of context with
the static placer by ``make host-ooc`` (``HOST_SEED`` selects the seed) against clocks a third faster
than their own. Out of context the pad cells take their silicon view, because DELAYG, IDDRX1F and ODDRX1F
need a top-level pin.

==============  ========  ======  ======  ======  ======  ======
Clock           Target    Seed 1  Seed 2  Seed 3  Seed 4  Seed 5
==============  ========  ======  ======  ======  ======  ======
``core_clk``    53.3      81.0    79.5    76.6    80.5    78.7
``rx_clk``      166.7     180.3   200.8   187.0   184.2   193.7
``tx_clk``      166.7     188.1   199.2   204.4   190.0   187.4
==============  ========  ======  ======  ======  ======  ======

Frequencies are in MHz, at commit e859218 (``make host-ooc HOST_SEED=1``, and the same nextpnr command on
its netlist for seeds 2 to 5). Every clock meets its target on all five seeds. Before e859218 the MAC's
``word_ready``, which enables the transmit crossing's read pointer and the MAC's word register, was five
LUT levels from the state, lane and last-byte registers, and ``tx_clk`` reached 192.7, 184.5, 182.9,
164.0 and 197.4 MHz on the same seeds (da12784), missing its target on seed 4. It is now taken from two
registers kept beside the state, ``idle`` (the state is IDLE) and ``next_word`` (BODY, lane 3 and not
the last byte, formed a cycle ahead), two levels from registers. ``make equiv-check`` proves the MAC
equal to the one of da12784, and a simulation check in the MAC holds both registers equal to the state
they stand for. The largest routed delay between any two of the port's domains is 1.60 ns, well inside
every crossing bound.

=================================  ======
Resource (seed 1)                  Count
=================================  ======
logic cells (``TRELLIS_COMB``)     4,418
LUT4 after synthesis               3,092
CCU2C after synthesis              471
distributed RAM (DPR16X4)          13
flip-flops                         2,518
block RAM (DP16KD)                 6
multipliers                        0
=================================  ======

The block RAMs are the receive FIFO (4) and the transmit frame store (2). The distributed RAM holds the
transmit crossing (9) and the load tag queue (4). The UDP check added 116 LUT4, 20 CCU2C and 155
flip-flops. The logic, 4,418 cells on seed 1 of e859218, is about 10% above the 4,000 LUTs estimated for the port and
register bus.
