Interface
=========

The subsystem is seen from outside through four pad groups (RGMII, SDRAM, USB FIFO bridge and board
signals) and, from the host, through one UDP port. Every register, every command and every reply
travels over that port. This chapter gives what is visible at the pads, the registers, the packets and
the rules that decide the outcome when two requests meet on one address or resource. Arithmetic is in
:doc:`numerics`, the load and step protocol in :doc:`protocol`, clocks and resets in
:doc:`clocks_resets`.

Pads
----

The silicon-view top ``attn_subsystem`` has the ports below. The FPGA top ``attn_fpga_top`` adds the
three PLLs, the tristate buffers and the pin constraints (:doc:`pins`).

=====================  =====  =========  ==================================================
Port                   Dir    Domain     Use
=====================  =====  =========  ==================================================
core_clk               in     core       40 MHz core clock (PLL A)
sdram_clk              in     sdram      125 MHz memory clock (PLL B)
sdram_clk_forward      in     sdram      PLL B output at the forwarded-clock phase
tx_clk                 in     tx         125 MHz transmit clock (PLL C)
tx_clk90               in     tx         PLL C output at 90 degrees, drives TXC
pll_locked[2:0]        in     async      lock of PLL A, B, C
reset_button_n         in     async      board reset, resets every domain
rgmii_rxc              in     rx         receive clock from the PHY (rx_clk)
rgmii_rxd[3:0]         in     rx         receive data, both edges
rgmii_rx_ctl           in     rx         RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_txc              out    tx         forwarded transmit clock
rgmii_txd[3:0]         out    tx         transmit data, both edges
rgmii_tx_ctl           out    tx         TX_EN and TX_EN xor TX_ER
mdio_mdc               out    core       2.5 MHz management clock (core_clk / 16)
mdio_in, mdio_out,     in,    core       management data, split for the tristate buffer
mdio_oe                out
phy_reset_n            out    core       PHY hardware reset
sdram_clk_out          out    sdram      forwarded SDRAM clock (output DDR cell)
sdram_cke, sdram_cs_n  out    sdram      command pins, registered in the I/O cells
sdram_ras_n,           out    sdram
sdram_cas_n,
sdram_we_n
sdram_ba[1:0]          out    sdram      bank address
sdram_address[12:0]    out    sdram      row and column address
sdram_dqm[3:0]         out    sdram      byte masks
sdram_dq_in[31:0]      in     sdram      read data, captured in the I/O cells on sdram_clk
sdram_dq_out[31:0],    out    sdram      write data and its enable per pin, both registered in the
sdram_dq_oe[31:0]                        I/O cells, the enable a cycle ahead of the data
usb_clk                in     usb        60 MHz CLKOUT of the FT232H
usb_data_in[7:0],      in,    usb        synchronous 245 FIFO data bus
usb_data_out[7:0],     out
usb_data_oe
usb_rxf_n, usb_txe_n   in     usb        FIFO status
usb_rd_n, usb_wr_n,    out    usb        FIFO strobes
usb_oe_n, usb_siwu_n
led[7:0]               out    core       status lamps
trigger_in[1:0]        in     async      external trace triggers
trigger_out            out    core       trace trigger output
=====================  =====  =========  ==================================================

The FT232H bridge is used in the drain direction only, so usb_rd_n and usb_oe_n stay high and
usb_data_in and usb_rxf_n are not used. The trace unit, its registers at 0x0100 to 0x01FF and its
probe groups are described in :doc:`trace`.

Register bus
------------

The host port is the only master. A request lasts one core cycle and is broadcast to every unit
(``reg_valid``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``). Exactly one cycle later
every unit answers with ``reg_hit`` and ``reg_read_data`` (zero when not hit), and the answers are ORed.
A request that no unit hits is answered to the host with status 2. Registers that exist in several units
(the model banks) are stored by each of them and read back from one.

Registers
---------

Addresses are byte addresses of 32-bit registers. An address whose bits 1:0 are not zero names no
register and is answered with status 2 (data 0 for a read), unless it is a write to a bank in use,
which is refused with status 1 (below). Bits not listed read as zero and are ignored on write.
A write to a read-only register, those of :doc:`trace` included, changes nothing and is answered with
register status 0.

======  ======================  ======  =====================================================================
Addr    Name                    Access  Content
======  ======================  ======  =====================================================================
0x0000  ID                      RO      0x5A77_0001
0x0004  VERSION                 RO      0x0001_0404: [31:16] major, [15:8] minor, [7:0] patch (1.4.4)
0x0008  CONTROL                 RW      [0] engine 0 enable, [1] engine 1 enable (reset 1). [12:8] soft reset of
                                        core, sdram, rx, tx, usb (write 1, read 0). [16] key cache valid (write 1,
                                        read 0), declares the key cache loaded
0x000C  STATUS                  RO      [0] PLL A lock, [1] PLL B lock, [2] PLL C lock, [3] rx_clk present,
                                        [4] usb_clk present, [5] link up, [6] memory ready, [7] key cache not
                                        valid (set by the board reset and a PLL B lock loss)
0x0010  MAC_LOW                 RW      MAC address bytes 2 to 5, byte 5 in [7:0] (reset 0x0000_0001)
0x0014  MAC_HIGH                RW      MAC address bytes 0 and 1 (reset 0x0000_0200)
0x0018  IP_ADDRESS              RW      reset 0xC0A8_0164 (192.168.1.100)
0x001C  UDP_PORT                RW      [15:0], reset 0x7A11
0x0020  STEP_TIMEOUT            RW      core cycles a step may wait for its dependency (reset 40,000,000).
                                        A write applies at once, also to steps already waiting
0x0024  LOAD_ACKNOWLEDGED       RO      last load sequence written to the SDRAM together with all earlier ones
0x0028  LOAD_EXPECTED           RW      next load sequence accepted (reset 1). A write also sets
                                        LOAD_ACKNOWLEDGED to the value minus 1. Refused with status 3 while a
                                        load is in flight or a step is held (Loads and steps)
0x002C  RESET_COUNT             RO      [15:0] key cache losses, [31:16] core resets, both wrapping and never
                                        cleared (Reset counts)
0x0040  INJECT_CONTROL          RW      [0] arm, cleared after the injected write. [1] flip two bits.
                                        [2] page store (engine) select
0x0044  INJECT_ADDRESS          RW      [13:0] page-store word address of the injected write
0x0048  INJECT_BITS             RW      [6:0] first bit (0 to 71), [22:16] second bit
0x0050  CORRECTED_COUNT_0       RO      single-bit corrections in page store 0 (saturating)
0x0054  CORRECTED_COUNT_1       RO      the same for page store 1
0x0058  UNCORRECTABLE_COUNT_0   RO      double-bit detections in page store 0 (saturating)
0x005C  UNCORRECTABLE_COUNT_1   RO      the same for page store 1
0x0060  MDIO_COMMAND            RW      [15:0] write data, [20:16] register, [25:21] PHY address, [26] read,
                                        [31] start (write 1, read 0)
0x0064  MDIO_STATUS             RO      [15:0] read data, [31] busy
0x0080  ENGINE_STATUS_0         RO      [1:0] steps queued or running, [31:16] steps completed (wrapping)
0x00A0  ENGINE_STATUS_1         RO      the same for engine 1
0x0100  trace registers                 0x0100 to 0x01FF, listed in :doc:`trace`
0x0200  performance counters            0x0200 to 0x02FF, listed in :doc:`performance_counters`
======  ======================  ======  =====================================================================

Version 1.1 added the masking fields of QUERY_STEP. In version 1.2 the rotation constants and the
recurrence state are held to more fraction bits (:doc:`numerics`), so its scores, maxima and sums differ
from those of 1.1 for the same keys and queries. Version 1.3 rejects a step whose bank is not set
(status bit 7, Loads and steps), which 1.2 scored with undefined rotation constants. Version 1.4 adds
RESET_COUNT, word 5 of the STATUS reply and STEP_RESULT status bit 9, counts a bank as set only once all
of its registers are written, and poisons every page read committed while STATUS[7] is set, which 1.3
read from an SDRAM whose contents may have been lost.

The per-model registers come in two banks, b = 0 and 1, at 0x1000 + 0x200 b.

============  ===================  ======  ==========================================================
Offset        Name                 Access  Content
============  ===================  ======  ==========================================================
0x000         PAIRING              RW      [0] 0 interleaved pairs (2i, 2i+1), 1 split-half (i, i+32)
0x004         KEY_FRACTION         RW      [4:0] fractional bits of a dequantized key (reset 10)
0x008         SCORE_MULTIPLIER     RW      [17:0] signed
0x00C         SCORE_SHIFT          RW      [5:0]
0x100 + 4 i   PHASE_INCREMENT_i    RW      frequency i (0 to 31), in turns times 2^32
============  ===================  ======  ==========================================================

A write to a bank that a held step of either engine names is refused with status 1 and changes nothing.
The step latches its bank number when it is accepted and uses that bank for its query rotation, its
seeds, its rotation constants and its key select until its result is captured (Loads and steps).

Packets
-------

Commands and replies are UDP datagrams to and from the port in UDP_PORT at the address in IP_ADDRESS.
The host port answers ARP requests for that address. Frames with IPv4 options, fragments, a bad header
checksum, another destination or a bad CRC are dropped. The UDP checksum of a request is checked
(RFC 768, over the pseudo-header, the UDP header and the datagram, an odd last byte padded with zero),
and a request with a wrong nonzero checksum is dropped like a frame with a bad CRC, with no reply and
no effect. A checksum of zero means none and is accepted. Padding after the datagram in a
minimum-size frame is not part of the sum. Dropped frames are counted by reason (:doc:`performance_counters`). Replies go to
the MAC address, IP address and UDP port of the latest accepted request, with a UDP checksum of zero.
The reply to a write of MAC_LOW, MAC_HIGH, IP_ADDRESS or UDP_PORT already comes from the new value.
A reply whose header is being built when one of these registers is written carries the old or the new
value of all four, with the header checksum of what it carries. ARP replies follow the same rule.
The port runs at 1000 Mb/s only. Every payload field is a little-endian 32-bit word.

Word 0 of every request holds the opcode in [7:0], the engine in [15:8] (steps only) and a tag chosen
by the host in [31:16]. Word 0 of the reply holds the opcode with bit 7 set, the engine and the same tag,
so every reply, including a late or repeated one, can be matched to its request.

==========  ===========  ===================================================================  ============
Opcode      Name         Request words after word 0                                           Length
==========  ===========  ===================================================================  ============
0x01        REG_WRITE    1 address [15:0], 2 data                                             3 words
0x02        REG_READ     1 address [15:0]                                                     2 words
0x03        KEY_LOAD     1 sequence, 2 first key (32 page + slot, page below 32,768),         4 + 9 count
                         3 count (1 to 32, slot + count at most 32), then count key records
0x04        QUERY_STEP   1 [0] bank, [1] causal mask, [2] sliding-window mask,                264 words
                         [31:16] window length W (1 to 65,535, with [2] set),
                         2 query position, 3 position of the first key,
                         4 key count (1 to 32,768), 5 [14:0] base page,
                         6 [15:0] window first key and [21:16] window count (0 to 32),
                         7 depends-on load sequence, 8 to 263 queries
0x05        STATUS       none                                                                 1 word
==========  ===========  ===================================================================  ============

Bits of a request word that the table does not list are ignored. A key record is 36 bytes as defined
in :doc:`numerics`, sent as nine words. Query element e of head h (signed 16 bits) is in word
8 + (64 h + e) / 2, the even element in bits 15:0.

==========  ===========  =========================================================================
Opcode      Name         Reply words after word 0
==========  ===========  =========================================================================
0x81        REG_WRITE    1 address, 2 data, 3 status
0x82        REG_READ     1 address, 2 data, 3 status
0x83        LOAD_ACK     1 acknowledged sequence, 2 expected sequence, 3 status
0x84        STEP_RESULT  1 status, 2 key count, 3 window first [15:0] and count [21:16],
                         4 + 3 h maximum of head h, 5 + 3 h sum bits 31:0, 6 + 3 h sum bits 39:32,
                         28 corrected errors of the step, 29 + 8 j + h score of window key j, head h
0x85        STATUS       1 acknowledged sequence, 2 expected sequence, 3 [1:0] steps in engine 0,
                         [3:2] steps in engine 1, [4] link up, 4 zero, 5 RESET_COUNT
0xFF        ERROR        1 status: 1 unknown opcode, 2 malformed
==========  ===========  =========================================================================

Register status: 0 done, 1 refused because the bank is in use, 2 no such register, 3 refused because
the port is busy (LOAD_EXPECTED). LOAD_ACK status: 0 written, 1 repeated, 2 out of order, 3 malformed.
A REG_WRITE reply repeats the address and data of its request, whatever its status. A REG_READ reply
carries the register's content in word 2, or zero with status 2.

The acknowledged and expected sequences of a LOAD_ACK or STATUS reply, RESET_COUNT in a STATUS reply,
and the content of a REG_READ of LOAD_ACKNOWLEDGED, LOAD_EXPECTED or RESET_COUNT are those of the cycle
in which the port builds the reply. A reply therefore never carries sequences below those of a reply
sent before it, except after a LOAD_EXPECTED write or a reset. A LOAD_ACK sent at once has status 1 if
the load's sequence is before the expected sequence in word 2 and status 2 otherwise, so a load that an
sdram reset dropped while the reply waited is answered with status 2. The step counts of a STATUS reply
are read when the port executes the request.

STEP_RESULT status bits:

===  ==========================================================================================
Bit  Meaning
===  ==========================================================================================
0    scored, the maxima, sums and window are valid
1    rejected, the engine's queue of two was full
2    rejected, the dependency was not written within STEP_TIMEOUT
3    rejected, bad argument (count, window, page range, or W = 0 with the sliding-window mask)
4    a key of this step had an uncorrectable error (the engine's key-value head is flagged)
5    load conflict: a load wrote a key of this step before the step's read of that key
6    corrected single-bit errors were seen in this step's keys (count in word 28)
7    rejected, the bank's registers have not all been written since the last core reset
8    rejected, the key cache has not been declared loaded since the board reset (STATUS[7])
9    key cache lost, a page read of this step was committed while STATUS[7] was set (Key cache
     after a board reset)
===  ==========================================================================================

A rejected step gets a STEP_RESULT with bit 0 clear, no window scores, and zero maxima and sums. Words 2
and 3 repeat the requested key count and window fields, except that the engine's STEP_TIMEOUT rejection
gives a window count of 0 (window first as requested).

Loads and steps
---------------

Loads are accepted strictly in sequence. A load whose sequence equals LOAD_EXPECTED is accepted,
LOAD_EXPECTED advances, its records are written to the SDRAM and it is acknowledged with LOAD_ACK
status 0 once its last word is written. Acknowledgements are cumulative and in order. A load whose
sequence was already accepted (serial-number order, before LOAD_EXPECTED) is never written again and
is answered at once with status 1. A load beyond LOAD_EXPECTED is dropped and answered with status 2.
After a dropped link or a lost receive clock the host resends from the load after the acknowledged
one.

A write of LOAD_EXPECTED is checked when the host port executes its REG_WRITE, after every frame
received before it. It is refused with register status 3 while a load is in flight or either engine
holds a step. A load is in flight from the cycle in which the memory path takes its command, after which
LOAD_EXPECTED has advanced past it, up to and including the cycle in which its write is reported done,
after which LOAD_ACKNOWLEDGED has reached it. The host sees the window as LOAD_ACKNOWLEDGED + 1
differing from LOAD_EXPECTED, and a REG_WRITE sent right behind a load is refused unless the load is
written first. A load dropped by an sdram reset leaves the window after the cycle of the drop, in which
LOAD_EXPECTED returns to LOAD_ACKNOWLEDGED + 1. The refused write changes nothing. The load is written
and acknowledged with LOAD_ACK status 0, and LOAD_EXPECTED, LOAD_ACKNOWLEDGED and the sequence that the
engines wait on move only with the loads.

After a reset of the core or sdram domain the host waits for STATUS[6] (memory ready) before its first
load. The SDRAM's power-up wait keeps it low for about 200 us. A load received earlier is held in the
port until the memory path is ready, and frames that arrive meanwhile can be dropped when the receive
FIFO fills. They are then recovered by the resend rule above. A load is written as soon as its frame is received, whatever its length, so a single-key load
followed by a dependent step completes with no further traffic.

A step is accepted if its engine holds fewer than two steps, and is answered with exactly one
STEP_RESULT. A step stops counting as held when its result is captured inside the engine, 68 core
cycles after its last key and one cycle before the first word of its result, and ENGINE_STATUS[1:0] and
the queue-full rejection count it out from then on. A STATUS reply that counts the step out still
follows its STEP_RESULT (:doc:`host_port`, Commands). An accepted step's query rotation starts at once, unless its bank still
has rotation constants to compute (below). Its page reads start when LOAD_ACKNOWLEDGED has reached its
depends-on sequence (serial-number order), and the memory path may read ahead into a queued step as
soon as that holds. A step still waiting after STEP_TIMEOUT core cycles is rejected.
Results of one engine are sent in acceptance order. The two engines are independent, so their results
interleave in any order.

A bank is set once each of its 36 registers (PAIRING, KEY_FRACTION, SCORE_MULTIPLIER, SCORE_SHIFT and
the 32 PHASE_INCREMENT registers) has been written since the last core reset. A write refused with
register status 1 changes nothing. A core reset returns SCORE_MULTIPLIER to 0, so a bank set by its
increments alone would score every key 0, and version 1.3 accepted such a step. A step that names a
bank not set is rejected at acceptance with status bit 7 and the words of a rejected step, and it never reaches an engine. Bit 7 is given alone. The arguments are checked first,
so a step with a bad argument gets bit 3 instead, and the bank is checked before the queue, so a step on
a bank not set gets bit 7 also when the engine's queue is full.

Every accepted write of PHASE_INCREMENT_i starts the computation of that frequency's rotation constant
in both engines, one constant at a time and 26 cycles each of the engine's clock. An engine's clock runs
only while the engine requests it (:doc:`clocks_resets`), and a pending constant does not, so a constant
written while an engine is idle is computed once the next step holds its clock, and the wait below
applies to the first step after the write however late it comes. A step's query rotation starts once its
engine holds no earlier step that still waits to be started and every constant of the step's bank is
computed. A write to a bank that a held step names is refused, and the port executes requests in order,
so the last increment write of a bank always comes before the step. On an engine that holds no other
step, or whose other step has started, the query rotation of a step starts at most 1,097 core cycles
(27.5 us) after the step is handed to the engine. This holds however close the last increment write
comes before the hand-over, down to a hand-over in the first core cycle after it. The figure is measured from
the cycle of the engine's ``step_valid`` to the prepare handshake of its angle generator (``prepare_valid``
and ``prepare_ready``), and :doc:`angle_generator` derives it. Nothing else changes. The step is held,
counted and answered like any other, and STEP_TIMEOUT, which covers only the wait for the dependency,
does not apply to this wait.

A core reset leaves both banks not set and returns PAIRING, KEY_FRACTION, SCORE_MULTIPLIER and
SCORE_SHIFT of both banks to their reset values. The increment memory has no reset value and keeps what
it held, but a constant is computed only after a write of its increment, so no computation follows the
reset. Before the first step that names a bank after a core reset, the host writes all of the bank's
registers again, the 32 increments included.

Key k (0 to count - 1) of a step is record k mod 32 of SDRAM page base page + k / 32, and its position
is the first-key position plus k.

Key cache after a board reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board reset runs the SDRAM's power-up sequence, so the key cache is lost. It sets STATUS[7], which
stays set until the host writes 1 to CONTROL[16]. A loss of PLL B lock sets it too, because the refresh
stops with sdram_clk and the device does not time the loss (the contents last about 5 ms without
refresh, :doc:`memory_path`). The flag also reads 1 after the device is configured, because the flop's
reset value is its configuration value (not checked on a board). A soft reset of any domain and a loss
of PLL A or PLL C lock leave STATUS[7] as it was, because the SDRAM contents are kept across them. While
STATUS[7] is
set, every step is rejected at acceptance with STEP_RESULT status bit 8 and the words of a rejected
step, and it never reaches an engine. Loads, register accesses and LOAD_EXPECTED writes are taken as
usual. The host loads every page that its steps will read again, waits for the last LOAD_ACK and then
writes CONTROL[16] (0x0001_0003 keeps both engines enabled). The device does not check that the pages
were loaded, so a step accepted after that write reads whatever the SDRAM holds.

Bit 8 is given alone and only when no other rejection applies. A step with a bad argument gets bit 3
and a step that names a bank not set gets bit 7 instead. The queue is checked before STATUS[7], so a
step that meets a queue still full of steps accepted before the loss gets bit 1 instead.

A step accepted before the loss can still be held when STATUS[7] is set, for example the second step of
a queue or a step still waiting for its dependency. Each page read is committed to the SDRAM command
order in the cycle of its fetch handshake, and a page read committed while STATUS[7] is set is written
into the page store poisoned, so the step gets status bit 9 together with bit 4. The memory path and the
engines see STATUS[7] through a two-flop synchronizer, two core cycles late, so a read committed in the
second cycle after the flag is set or cleared is the first to see the change. The step is otherwise scored as usual, so its status is 0x211
when nothing else applies, and the maxima, sums and window of a step with bit 4 or bit 9 are not valid.
A step whose page reads were all committed before the flag was set does not get bit 9. Its reads still
in flight at an sdram reset are poisoned and give bit 4 alone. The host takes bit 9 as a loss of the
key cache and reloads and declares it as after a board reset. A step sent again meets bit 8 until the
declaration.

Reset counts
~~~~~~~~~~~~

RESET_COUNT counts the resets that the host cannot otherwise tell apart. Its key cache losses field
[15:0] counts the assertions of ``core_cache_rst_n`` (configuration, the board reset and a PLL B lock
loss), and its core resets field [31:16] counts those of ``core_rst_n`` (configuration, the board reset,
a PLL A lock loss and the soft core reset CONTROL[8]). A soft sdram, rx, tx or usb reset and a PLL C
lock loss count nothing. No reset clears either field, each wraps modulo 2^16, and a write, answered
with register status 0, changes nothing. Word 5 of the STATUS reply carries the same value.

Both fields are 0 when the device is configured, because that is the initial value of their flops, and
configuration then counts once in each, so the first read after configuration returns 0x0001_0001.
Silicon has no such initial value, so its power-up value is arbitrary and only differences between two
reads are meaningful. Several assertions while core_clk is stopped count at least once, and so do two
assertions less than one core cycle apart. The key cache reset is sampled on core_clk through two
flops, and the key cache losses field has moved for a read that the host port takes on the fourth
core_clk edge after the release of ``core_cache_rst_n`` or later. The core
resets field moves in the cycle in which the host port leaves its own reset, three core_clk edges after
the release of ``core_rst_n`` (:doc:`host_port`), before the port can execute a command.

A host keeps the last RESET_COUNT it read. A change of the key cache losses field means that the key
cache was lost, and a change of the core resets field means a core reset (Resets). The host reads the
register before the first load of a reload and again after its CONTROL[16] write, and treats the
declaration as failed when the key cache losses field has moved in between, because a PLL B lock loss
during a reload leaves the sequences in range and cannot be told from them.

Masking
~~~~~~~

A step can mask keys by their distance to the query, ``d = query position - (first-key position + k)``,
computed modulo ``2^32`` and read as a signed 32-bit value. Bit 1 of word 1 (causal) masks every key with
``d < 0``, which lies after the query. Bit 2 (sliding window) masks every key with ``d >= W``, which lies
``W`` or more positions before it. The two bits act independently. With both set the visible keys are
those with ``0 <= d < W``, so ``W = 1`` leaves only the key at the query position, while the sliding
window alone with ``W = 1`` leaves that key and every later one. Bits 15:3 of word 1 are reserved,
written 0 and ignored, and ``W`` is ignored when bit 2 is clear. Up to version 1.0 the port ignored bits
31:1 of word 1, so a driver checks that VERSION is at least 1.1 before it sets them.

A masked key is still read, checked and counted like any other key of the step (status bits 4 and 6 and
word 28 include it), and it takes its 16 cycles, so masking never changes the rate. Its scores do not
enter the softmax, so each head's maximum and sum are those of the visible keys alone. A masked key
inside the score window returns ``0x8000_0000`` (``-2^31``) for every head, a value that no score takes
because scores saturate at ``+-(2^31 - 1)``. A step whose every key is masked is scored (status bit 0)
with the initial maximum ``0x8000_0000`` and a sum of 0 for every head.

Where requests meet
-------------------

============================================  ===========================================================
Requests                                      Outcome
============================================  ===========================================================
load and step on one key                      The SDRAM order decides. A load later in sequence than the
                                              step's dependency that is committed to the SDRAM command
                                              order before the step's read of that page is seen by the
                                              step and sets status bit 5. A load committed after the read
                                              is not seen and not reported. Bit 5 covers every accepted
                                              step, queued or running, until its last page read.
                                              Appending keys beyond a step's count is never a conflict
load and the step that depends on it          The step reads only after the load is written
two loads to one key                          Written in sequence order, so the later sequence wins
register write and step on one bank           The write is refused while a held step names the bank.
                                              A step accepted after an increment write of its bank waits
                                              for the bank's rotation constants (Loads and steps)
register write to the other bank              Done at once, the running step is not affected
two engines on the SDRAM                      Page reads alternate between engines, page by page. Key
                                              reads go before load writes, and a load is never starved
                                              because key reads leave at least 40% of the bus free
two steps on one engine                       Acceptance order, at most two held, the third is rejected
step results and load acknowledgements        Order between them is free; each carries its own tag or
                                              sequence
injection and a DMA write to the same word    The injection is applied to the first write to
                                              INJECT_ADDRESS after arming, whoever makes it
a load and an sdram reset                     Every load not yet acknowledged is dropped, whether it
                                              waits, is being transferred or has its sequence checked
                                              in that cycle, and it never gets a LOAD_ACK.
                                              LOAD_EXPECTED returns to LOAD_ACKNOWLEDGED + 1. A
                                              dropped load sets status bit 5 of a step only if a
                                              WRITE of it reached the SDRAM
a LOAD_EXPECTED write and an sdram reset      The write wins: LOAD_EXPECTED takes the value and
                                              LOAD_ACKNOWLEDGED the value minus 1
a bad argument and a full queue               Status 0x08 alone. The arguments are checked before the
                                              queue, and the held steps are not affected
a LOAD_EXPECTED write and a load in flight    The write is refused with status 3 and changes nothing.
                                              The load is written and acknowledged as usual
a step and CONTROL[16] after a board reset    Frame order decides. A step executed before the write is
                                              rejected with status bit 8, one executed after it is
                                              accepted
a page read and a PLL B lock loss             The fetch handshake decides. A read committed from the
                                              cycle after STATUS[7] is set is poisoned and gives bit 9,
                                              an earlier one is read as usual, or poisoned with bit 4
                                              alone when the sdram reset finds it in flight
============================================  ===========================================================

Resets
------

Every domain is held in reset until its clock is running (PLL lock for core, sdram and tx, clock
present for rx and usb) and is released synchronously. A reset of one domain leaves the others
running. No port accepts a transfer while the logic behind it is in reset, and a transfer offered in
the first cycle after a reset ends is accepted normally.

=========  =======================================  ==========================================================
Domain     Cleared                                  Kept, and what the other side sees
=========  =======================================  ==========================================================
core       engines, step queues, page rings,        SDRAM contents and refresh, STATUS[7] and RESET_COUNT,
           DMA, command processor, registers        whose core resets field moves. Receive FIFO frames
           (to reset values), the set state of      already committed are discarded by draining.
           both banks                               LOAD_EXPECTED returns to 1, so the host restarts its
                                                    sequence. The host writes both banks again before their
                                                    steps (Loads and steps)
sdram      controller, memory side of the bridge    After a soft reset the controller skips the power-up
                                                    wait and refreshes again within about 1 us, so the
                                                    SDRAM contents are kept. A PLL B lock loss resets the
                                                    domain the same way, and also sets STATUS[7], because
                                                    the contents are kept only if it ends within 5 ms
                                                    (:doc:`memory_path`). Page reads in flight complete
                                                    as poisoned pages (status bit 4), unwritten loads are
                                                    not acknowledged and LOAD_EXPECTED rolls back to
                                                    LOAD_ACKNOWLEDGED + 1. A soft reset keeps STATUS[7]
rx         MAC receive, frame in flight             Committed frames and the FIFO's committed pointer. The
                                                    reset is also asserted synchronously to rx_clk, so a clock
                                                    that stops resets the domain on its first returning edges
tx         MAC transmit, frame in flight            Nothing. The frame cut by the reset is lost, and replies
                                                    streamed while it lasts are discarded (:doc:`host_port`)
usb        drain writer and the USB side of the     Capture is kept. A drain in progress restarts from its
           crossing FIFO                            header once the domain leaves reset
=========  =======================================  ==========================================================

The board reset (``reset_button_n``) resets every domain at once. It holds each domain without an edge
of its clock (:doc:`clocks_resets`), so a domain whose clock starts late offers, commits and counts nothing
before its own reset has been released. Only RESET_COUNT is kept across it. The clock
presence bits (STATUS[3] and STATUS[4]) fall while it is held for longer than 3.2 us and return about
1 us (rx_clk) or 2.2 us (usb_clk) after its release. The SDRAM controller then runs the
part's full power-up sequence, the SDRAM contents are lost, and STATUS[7] is set until the host declares
the key cache loaded again (Key cache after a board reset). STATUS[7] is held by a reset of its own that
only the board reset and a PLL B lock loss assert. RESET_COUNT has no reset and counts the core resets and
the resets of that flag (Reset counts).

Trace entries
-------------

An entry is 144 bits: 128 bits of the selected bus,
a 15-bit timestamp and an entry type bit (0 sample, 1 wrap). A wrap entry is stored before a sample
whenever the timestamp has wrapped since the last stored entry, and its data field holds the number
of wraps, so a gap of any length is measured and a wrap entry is never confused with a sample.
