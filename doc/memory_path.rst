Memory path
===========

The memory path (``memory_path``) moves key pages from the SDRAM into the two page stores and writes
key loads from the host port into the SDRAM. It has three parts. The page DMA (``page_dma``) runs on
``core_clk``, takes fetches from both engines and loads from the host port, puts them into one command
order and unpacks read data into the page stores' pair layout. The SDRAM controller
(``sdram_controller``) runs on ``sdram_clk`` and drives an ISSI IS42S32160F (16M x 32, 4 banks, 8,192
rows, 512 columns) at 125 MHz with CAS latency 3. The speed bridge between them is a set of
asynchronous FIFOs in block RAM (``async_fifo``), and a small handshake (``bridge_reset``) resets both
sides of the bridge together whenever either domain is reset.

Ports
-----

Ports marked per engine are two-element arrays indexed by engine. The SDRAM pins leave through the I/O
register wrappers, so every pad output changes on an edge of ``sdram_clk`` (``sdram_clk_forward`` for
``sdram_clk_out``). Everything else is on ``core_clk``.

===============================  ===  =====  ==================================================================
Port                             Dir  Width  Function
===============================  ===  =====  ==================================================================
``core_clk``                     in   1      40 MHz core clock
``core_rst_n``                   in   1      core reset, asynchronous assert
``sdram_clk``                    in   1      125 MHz controller clock
``sdram_clk_forward``            in   1      PLL B output at the forwarded phase, clocks only ``sdram_clk_out``
``sdram_rst_n``                  in   1      sdram reset, asserted and released on sdram_clk edges
``sdram_power_rst_n``            in   1      board reset alone, on sdram_clk, starts the power-up wait
``load_command_valid``           in   1      load command offered
``load_command_ready``           out  1      load command taken when both are high
``load_command_sequence``        in   32     load sequence number
``load_command_page``            in   15     SDRAM page
``load_command_first_slot``      in   5      first key in the page
``load_command_count``           in   6      keys, 1 to 32, first slot + count at most 32
``load_data_valid``              in   1      load word offered
``load_data_ready``              out  1      load word taken when both are high
``load_data``                    in   32     9 x count words per command, in record order
``load_done_valid``              out  1      one cycle per load written, in command order
``load_done_sequence``           out  32     sequence of the load written
``written_sequence``             out  32     sequence of the last load written, reset 0
``load_expected_write_valid``    in   1      one cycle when LOAD_EXPECTED is written
``load_expected_write_data``     in   32     the value written, which sets ``written_sequence`` to it minus 1
``load_write_event_valid``       out  1      one cycle when a load enters the command order
``load_write_event_page``        out  15     page of that load
``load_write_event_first_slot``  out  5      first slot of that load
``load_write_event_count``       out  6      key count of that load
``load_write_event_sequence``    out  32     sequence of that load
``load_cut_valid``               out  1      one cycle, five cycles after an sdram reset has taken the bridge down
``load_cut_sequence``            out  32     first dropped load of which no WRITE reached the pins (Resets)
``memory_ready``                 out  1      bridge up and SDRAM initialised
``memory_reset_event``           out  1      one cycle when an sdram reset dropped accepted loads
``cache_lost``                   in   1      STATUS[7] one core_clk cycle late, from the host port
``fetch_valid``                  in   2      page fetch offered, per engine
``fetch_ready``                  out  2      fetch committed to the command order, per engine
``fetch_page``                   in   15     SDRAM page, per engine
``fetch_key_count``              in   6      keys of the page to store, 1 to 32, per engine
``store_write_enable``           out  2      page-store write, per engine
``store_write_poison``           out  2      word carries no SDRAM data, per engine
``store_write_address``          out  14     page-store word address, per engine
``store_write_data``             out  64     page-store word, per engine
``page_fill_done_valid``         out  2      page written, per engine
``page_fill_done_slot``          out  6      ring slot of that page, per engine
``sdram_clk_out``                out  1      forwarded SDRAM clock
``sdram_cke``                    out  1      held high
``sdram_cs_n``                   out  1      chip select
``sdram_ras_n``                  out  1      row strobe
``sdram_cas_n``                  out  1      column strobe
``sdram_we_n``                   out  1      write enable
``sdram_ba``                     out  2      bank
``sdram_address``                out  13     row, column or mode
``sdram_dqm``                    out  4      high until initialisation ends, then low
``sdram_dq_in``                  in   32     DQ from the pad buffers
``sdram_dq_out``                 out  32     DQ to the pad buffers
``sdram_dq_oe``                  out  32     DQ output enable per pin, high from the cycle before the first
                                             word of a write run to its last word
``sdram_read_issued``            out  1      a READ, WRITE or AUTO REFRESH command is at the pads, sdram_clk
``sdram_write_issued``,                      (:doc:`performance_counters`)
``sdram_refresh_issued``
===============================  ===  =====  ==================================================================

The parameter ``POWER_UP`` sets the wait before the first SDRAM command, in ``sdram_clk`` cycles. It is
25,000 (200 us) and is shortened only in testbenches.

Address map
-----------

SDRAM page p holds keys 32p to 32p + 31. Its row is p[14:2], its bank p[1:0], and it uses columns 0 to
287, with key record r in columns 9r to 9r + 8 as the little-endian words of the 36-byte record. Pages
that follow each other therefore lie in different banks, so the row of the next page can be opened while
the current page streams. Columns 288 to 511 of every row are unused.

Page reads
----------

An engine's fetch is committed to the command order in the cycle in which ``fetch_ready`` is high. Page
reads and load writes share this one order, and the SDRAM executes it without reordering. A fetch is
taken only while ``memory_ready`` is high, the command FIFO has room and fewer than four page reads are
in flight. When both engines ask in the same cycle the engine that was not served last is taken. A fetch
always goes ahead of a load waiting in the same cycle.

Each engine has its own 6-bit ring slot counter, cleared by reset and advanced by every committed fetch.
A page is always read as one stream of 288 words, whatever its key count, and the DMA writes the pairs
that hold keys of the page into the slot. A page takes 160 ``core_clk`` cycles to unpack, nine to read
the pair's nine FIFO entries and one more for the scale word. ``page_fill_done_valid`` follows the last
write of the page by one cycle.

The page-store word address is w x 1024 + slot x 16 + pair. Pair q holds keys 2q (even) and 2q + 1
(odd).

====  ==============================================================================================
w     Content (64 bits, low word first)
====  ==============================================================================================
0-3   even key record bytes 8w to 8w + 7
4-7   odd key record bytes 8(w - 4) to 8(w - 4) + 7, zero when the odd key is not in the page
8     {odd scale 1, odd scale 0, even scale 1, even scale 0}, odd half zero when the odd key is
      not in the page
====  ==============================================================================================

Every word of every pair with 2q < key count is written exactly once per fill, and no other word of the
slot is written.

Loads
-----

A load command is taken while ``memory_ready`` is high and no other load is receiving data. Its words go
straight into the write data FIFO. After the last word the load waits for a free cycle in the command
order, where it raises ``load_write_event_valid`` and enters the order. Because the command follows all
of its data through the bridge, the controller writes a load in one stream of single-word writes. A load
is never held back for another. One finished load can wait for the command order while the next one
receives its data. At most eight loads can be in the order and not yet written.

``load_done_valid`` rises for a load after its last word has been driven to the SDRAM pins. Write
completions return to ``core_clk`` as a 4-bit gray count, and the DMA matches them with its queue of
sequence numbers in command order. ``written_sequence`` takes the sequence of each completed load, and a
write of LOAD_EXPECTED sets it to the value written minus 1, as it does LOAD_ACKNOWLEDGED, because the
engines wait on this copy. The host port refuses that write while a load is in flight, so it never
meets a completion.

The controller marks the first WRITE of each load at its command outputs (``write_started``), and the
loads so begun are counted at the pads' edge as a second 4-bit gray count. Only the board reset clears
it, so it returns to ``core_clk`` through a domain reset unchanged. The DMA reads it only in the bridge
reset handshake, to find which dropped loads wrote anything (Resets).

Flow control
------------

The command FIFO has 512 entries, but a page read is committed only while fewer than four are in
flight (from ``fetch_ready`` to the last page-store write of the page) and a load only while fewer than
eight are in the order and not yet written. The FIFO therefore never holds more than 12 commands, and
its full flag never stops a commit. A simulation check in ``memory_path`` reports a level above 12. If
the FIFO were full all the same, commits would stop until it had room, and every port below holds its
request until it is taken, so nothing is lost or reordered.

=======================  ==========================================================================
Ready                    Low while
=======================  ==========================================================================
``fetch_ready[e]``       ``memory_ready`` is low, four page reads are in flight, the command FIFO is
                         full, or the other engine is taken in the same cycle
``load_command_ready``   ``memory_ready`` is low, or a load is receiving data (from the cycle after
                         its command is taken to the cycle of its last word)
``load_data_ready``      no load is receiving data, the write data FIFO is full (1,024 words), or the
                         word is the last of a load while the finished load before it still waits for
                         the command order
=======================  ==========================================================================

A finished load waits for the command order while eight loads are in it and not yet written, and in
every cycle in which an engine's fetch can be committed. The write data FIFO holds 1,024 words, a
little more than three full loads, so while the SDRAM is busy with page reads the host port sees
``load_data_ready`` fall in the middle of a load. The host port then stops reading its receive FIFO,
which drops whole frames once it is full, and the host resends them by the load protocol's rule.

Command fields
--------------

The command processor rejects every illegal field of a request before it reaches the memory path
(:doc:`interface`), so the ports carry only legal values. The path still gives each illegal value a
defined outcome, so that a missed check can neither write outside the page nor stall the controller.

===============================  =====================  ====================  ===========================================
Field                            Legal                  Rejected upstream     Illegal value at the port
===============================  =====================  ====================  ===========================================
``load_command_page``,           every value            first key at or       none. The 32,768 pages of 288 words fill
``fetch_page``                                          above 2^20 (LOAD_ACK  the 8,192 rows of the four banks, so no
                                                        3), pages beyond      15-bit page lies beyond the SDRAM
                                                        32,767 (bit 3)
``load_command_first_slot``      every value            none                  none
``load_command_count``           1 to 32, first slot    LOAD_ACK status 3     the command is taken and its 9 x count
                                 + count at most 32                           words are taken and dropped, none for a
                                                                              count of 0. The load is not written,
                                                                              raises neither ``load_write_event_valid``
                                                                              nor ``load_done_valid`` and leaves
                                                                              ``written_sequence`` as it was
``load_command_sequence``        every value            order checked by the  none, ``written_sequence`` takes the
                                                        command processor     value when the load is written
``fetch_key_count``              1 to 32                STEP_RESULT bit 3     the page is still read whole. A count of
                                                                              0 writes no word of the slot, 33 to 63
                                                                              write it like 32, and
                                                                              ``page_fill_done_valid`` follows as usual
``load_expected_write_valid``    no load in flight      REG_WRITE status 3    applied at once. A load written later
                                                                              still sets ``written_sequence`` to its
                                                                              own sequence
===============================  =====================  ====================  ===========================================

Speed bridge
------------

=====================  ================  =====  ======  ==========  ===================================
FIFO                   Direction         Width  Depth   Block RAMs  Use
=====================  ================  =====  ======  ==========  ===================================
``command_fifo``       core to sdram     27     512     2           page reads and load writes, in
                                                                    order
``write_data_fifo``    core to sdram     32     1,024   2           load words
``read_data_fifo``     sdram to core     64     512     2           page words, two per entry, low
                                                                    first
=====================  ================  =====  ======  ==========  ===================================

The controller starts a page read only when the read data FIFO has room for the whole page (144
entries) beside the entries it has already reserved, so read data is never held back on the SDRAM
side. The reservation is checked against a level two cycles old, which is exact because a page read
reaches the check four cycles after it starts and no command lasts less than nine cycles. Two entries
of margin cover the FIFO's own level latency.

The two FIFOs that are read on ``sdram_clk`` use the output register of their block RAMs
(``OUTPUT_REGISTER`` of ``async_fifo``), because the RAM's clock-to-output time of about 4.8 ns leaves
too little of a 6.0 ns period for the route to the next register. Their read side is then a two-stage
pipeline, the RAM's data latch and its output register, and each stage has its own enable (CEB and
OCEB of DP16KD). The latch takes the next word while the output register holds the first one, so the
FIFO still shows its first word with ``read_valid``, moves one word per cycle and resumes without a gap
after a stall. The empty test of these FIFOs is also registered and uses the write pointer one cycle
old. A word written into an empty command or write data FIFO therefore reaches ``read_valid`` two
``sdram_clk`` cycles (16 ns) later than it would without the register, and the throughput is the same.
The silicon view of ``sram_sdp_2clk`` has the same register with the same enable. Yosys does not map
the output register of DP16KD, so the device view places these RAMs by hand as 1,024 x 18 tiles, and
the 27-bit command FIFO takes two tiles where an inferred 512 x 36 RAM would take one. The read data
FIFO is read on ``core_clk`` and keeps the plain RAM output.

Every ready toward a FIFO comes from a register. A write stream needs one word per cycle, so the
controller keeps a five-word queue in front of the write port.

SDRAM controller
----------------

After ``sdram_rst_n`` the controller initialises the SDRAM. After a board reset
(``sdram_power_rst_n``) it first waits ``POWER_UP`` cycles with the clock running, CKE high and DQM high.
After any other sdram reset it skips that wait. It then issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER with 0x233 (burst
length 8, sequential, CAS latency 3, single-location writes). ``memory_ready`` rises once this is done
and the bridge is up.

A page read opens its row and issues 36 READs of eight words, one every eight cycles, from column 0.
The data bus stays busy for 288 cycles without a gap. While a command runs, the controller looks at the
next command in the order, and if its bank is idle it opens that row in a free command slot. The next
page of a sequential stream is therefore ready when the current page ends. A load issues one WRITE per
word from column 9 x first slot. Every row is closed by PRECHARGE when its command ends. Every command,
those of the initialisation included, is decided one cycle before it is issued, and no command is
decided in the cycle of an issue except the next WRITE of a load. The SDRAM then sees at most one
command every two cycles, apart from write streams.

The waits below are counted between issues and follow from the ISSI IS42S32160F data sheet, AC
Electrical Characteristics. Figures marked (a) could not be checked against that sheet while this was
written. They are the values of the same family in the -7 and -6 grades and must be confirmed before
the board is built.

===========  ==============================  ===========  ===========================================
Wait         Data sheet                      Cycles       Between
===========  ==============================  ===========  ===========================================
tRCD         21 ns (a)                       3            ACTIVE and READ or WRITE, same bank
tRP          21 ns (a)                       3            PRECHARGE and ACTIVE or REFRESH
tRAS         42 ns (a)                       6            ACTIVE and PRECHARGE, same bank
tRC          63 ns (a)                       8            ACTIVE and ACTIVE, same bank
tRRD         14 ns (a)                       2            ACTIVE and ACTIVE, other bank
tWR          2 cycles, 14 ns (a)             3            last WRITE and PRECHARGE (one cycle added)
tRFC         70 ns (a)                       9            REFRESH and ACTIVE
tMRD         2 cycles (a)                    2            LOAD MODE REGISTER and ACTIVE
burst        8 words                         8            READ and READ, READ and PRECHARGE
turnaround   tHZ 5.4 ns (a)                  14           READ and WRITE, three idle DQ cycles
===========  ==============================  ===========  ===========================================

Refresh is requested 575 cycles (4.6 us) after the previous AUTO REFRESH. A pending refresh stops new
commands from starting, and once the running command ends the controller closes every row and issues
AUTO REFRESH. The longest command is a 288-word page or load, which with its row opening and closing
ends within about 320 cycles, so every interval is under 895 cycles (7.2 us), inside the data sheet's
7.8 us (8,192 rows in 64 ms). This holds under any load, because neither a page read nor a load can
start while the refresh is pending. The largest interval seen in simulation was 876 cycles.

Read data is captured in ``io_in_reg`` on ``sdram_clk`` four edges after the READ leaves ``io_out_reg``
(CAS latency plus one), so no transfer between clock phases is needed.

The DQ output enable leaves from ``io_enable_reg``, a tristate register in the I/O cell of each DQ
pin. It rises one cycle before the first word of a write run, so that the buffers already drive the bus
when that word leaves, and falls one cycle after the last word. The controller decides it together with
the first WRITE of the run.

The command, address, DQM and data outputs of the controller are cleared by the domain reset on an
``sdram_clk`` edge, and at once only by the board reset. The I/O registers of the pads have no reset of
their own and load these values on the next edge, so every SDRAM pad changes only on an ``sdram_clk``
edge and a soft sdram reset cannot change a command while the SDRAM samples it. A command already in
the I/O registers when the reset arrives is completed, with its write data and enable.

Latencies
---------

Measured by the memory path's bench (``make mem-path-test``) with an idle SDRAM, at every phase of the
two clocks.

===============================================================  =====================
From and to                                                      Cycles of core_clk
===============================================================  =====================
``fetch_ready`` to the first page-store write                    11
``fetch_ready`` to ``page_fill_done_valid``                      171
last load word to ``load_done_valid``, 1-key load                12
last load word to ``load_done_valid``, 32-key load               101
===============================================================  =====================

Resets
------

Each side of the bridge is reset only through ``bridge_reset``, never directly by a domain reset. A
domain reset clears its own side's state machine at once, which marks that side down, and the two sides
then run a four-phase handshake. The core side requests a flush. The sdram side lets the running SDRAM
command finish, resets its FIFO ends and acknowledges. The core side resets its FIFO ends and drops the
request, and the sdram side comes up, followed by the core side. A FIFO end is therefore never cleared
while the other end is in use, and neither side uses the bridge until both ends have been cleared in the
same round. The FIFO resets are plain registers driven by the handshake, with no reset of their own.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - Memory path
     - Kept
   * - ``core_rst_n`` alone
     - DMA, load and fetch state cleared. The sdram side ends its running command, then the bridge is
       flushed and every queued command is dropped.
     - Controller, refresh and the SDRAM contents. The load being written, if any, is written whole,
       and loads still queued or receiving data are dropped whole. None of them was acknowledged, so the
       host sends them again.
   * - ``sdram_rst_n`` alone
     - Controller cleared and the SDRAM initialised again. The core side poisons every page read in
       flight, drops the accepted loads not yet reported written (the one whose last WRITE the pads
       complete as the reset takes effect among them) and pulses ``memory_reset_event`` once.
     - The DMA, the ring slot counters and ``written_sequence``. The poisoned pages still fill, so the
       steps that read them end with the uncorrectable status. The host rolls its expected sequence back
       to the acknowledged one + 1.
   * - board reset (``reset_button_n``)
     - Both rows above, and the controller waits ``POWER_UP`` cycles before it initialises the SDRAM.
     - Nothing of the SDRAM contents. The host port reports the loss in STATUS[7] until the host
       declares the cache loaded again (:doc:`interface`).

Four cycles after the abort of an sdram reset the DMA empties its queue of sequence numbers, and
``load_cut_valid`` follows one cycle later. The loads begun since the last round, less those reported
written, are the oldest entries of the queue, so ``load_cut_sequence`` is the sequence of the first entry
after them, the first dropped load of which no WRITE reached the pins. When every entry had one, or the
queue is empty, it is the sequence after the last load to enter the command order. A load cut after
some of its WRITEs, or whose last WRITE the pads complete as the reset takes effect, has written keys
and lies before ``load_cut_sequence``. The engines use it to decide the load conflicts that the
dropped loads raised (:doc:`score_engine`), and it comes at once however long the domain stays in
reset. The last WRITE at the pads is counted one ``sdram_clk`` edge after the domain reset asserts, and
the reset reaches the core side through the handshake's two-flop synchronizer and one more state
change before the abort, so the count has passed its own two flops well within the four cycles. The
base of the count is taken again at the end of every clear, because after a core reset alone the
controller finishes its running write during the handshake. A simulation check compares the
synchronized count with the sdram side's at both reads.

A core reset in the middle of a page read stops the page-store writes in the same cycle, so the slot
keeps a mix of its old words and the new page's first pairs. The engines are reset in the same cycle
and clear every page valid bit, and a slot becomes valid again only through ``page_fill_done_valid``,
so the half page is never scored. The SDRAM side is not cut: it issues the rest of the page's 36 READs,
closes the row and writes the data into the read data FIFO, and the handshake then clears both ends of
that FIFO, so none of it reaches a page store. Fetches queued behind it are dropped with the command
FIFO. The ring slot counters restart at 0 together with the engines' rings, and every page read
committed after ``memory_ready`` rises again is whole.

A soft sdram reset keeps the SDRAM contents, because refresh stops only for the reset and the
initialisation after it, about 1 us. A loss of PLL B lock resets the domain like a soft sdram reset, and the
contents are kept only if the domain leaves reset within 5 ms, the margin between the data sheet's 64 ms
and 8,192 refresh intervals of at most 7.16 us. The device does not time the loss, so a PLL B lock loss
marks the contents as lost (STATUS[7]) whatever its length, as the board reset does. A page read cut by an sdram reset keeps the words already
written and poisons the rest of its pairs.

Every page read committed while ``cache_lost`` is high is written poisoned, whatever the SDRAM returns.
The read is still issued and its data taken from the bridge, so the read data stays in order with the
command order, but each of its page-store words is written as zero with ``store_write_poison`` set. The
page's entry in the command order carries the mark from the cycle of the fetch handshake, which is the
commit, so a page read committed in the cycle after the flag clears is written from the SDRAM as usual.
A read committed before the flag was set is not marked, and if an sdram reset catches it in flight it is
poisoned from that point as above. ``cache_lost`` is STATUS[7] through a two-flop synchronizer in the host
port, because the reset sets the flag asynchronously, so the page DMA and the engines, which mark the step (:doc:`score_engine`), always see the same
value in the cycle of a commit. The words of a load whose
command was accepted before the reset are still taken from the host port and dropped, so the host
port's data stream stays aligned.

The memory path registers ``sdram_rst_n`` once on ``sdram_clk`` and resets its sdram domain from that
register, so assertion and release take effect one edge after the port, at the controller's command
flops one edge later and at the pads one edge after that. The register drives the synchronous reset of
the command flops and the inverter that synthesis adds for the other flops' active-high reset, which
drives the reset of every other flop of the domain but the pads and their counter copies, so the net from the synchronizer, which sits with the clock and
reset unit, has a whole cycle to cross the die. ``sdram_rst_n`` is asserted synchronously, so the
register adds no asynchronous change.

``memory_ready``, ``load_command_ready`` and ``fetch_ready`` are low while either domain is in reset and
until the handshake and, after an sdram reset, the initialisation are complete. A request held from the
first cycle after a reset ends is taken as soon as ``memory_ready`` rises. After a core reset the
handshake takes about 15 ``core_clk`` cycles plus the rest of the SDRAM command that was running, at
most about 2.5 us (1.85 us in the bench). After a soft sdram reset ``memory_ready`` rises about
0.7 us after the release. After a board reset it stays low for the power-up wait and about 0.7 us more
(4.3 us in all in the bench, with a 2 us reset and a 200-cycle wait).

Clock crossings
---------------

The bound applies to the routed delay from the source register to the first synchronizer stage. It is
one period of the faster clock, so a gray-coded value never has two bits in flight.

.. list-table::
   :header-rows: 1
   :widths: 34 16 34 16

   * - Signal
     - From, to
     - Synchronizer
     - Bound
   * - command FIFO pointers, 10 bits
     - both ways
     - gray code, ``sync_bit``, 2 stages
     - 8 ns
   * - write data FIFO pointers, 11 bits
     - both ways
     - gray code, ``sync_bit``, 2 stages
     - 8 ns
   * - read data FIFO pointers, 10 bits
     - both ways
     - gray code, ``sync_bit``, 2 stages
     - 8 ns
   * - FIFO data
     - write to read
     - inside the block RAM, read only after its pointer has crossed
     - none
   * - write completions, 4 bits
     - sdram to core
     - gray count, ``sync_bit``, 2 stages
     - 8 ns
   * - handshake request
     - core to sdram
     - ``sync_bit``, 2 stages
     - 8 ns
   * - handshake acknowledge and flush need
     - sdram to core
     - ``sync_bit``, 2 stages
     - 8 ns
   * - SDRAM initialised
     - sdram to core
     - ``sync_bit``, 2 stages
     - 8 ns

The resets themselves reach the memory path already synchronized to their own domains. Read data from
the SDRAM is captured on ``sdram_clk`` and is not a crossing.

SDRAM interface timing
----------------------

The clock leaves through ``ddr_out`` on ``sdram_clk_forward``, 135 degrees (3.0 ns) after
``sdram_clk``. Commands, addresses, DQM and write data leave through ``io_out_reg`` on ``sdram_clk``, so
at the SDRAM they change 3.0 ns before the clock edge that samples them. The DQ enable leaves through
``io_enable_reg`` on ``sdram_clk``. The figures below are referred
to the edge of ``sdram_clk`` at the I/O registers, which is common to both cells. Figures marked (a) are
assumed and must be replaced by the ECP5 data sheet's generic I/O figures and the board's trace lengths.

============================================  =========  ==============================================
Item                                          Value      Note
============================================  =========  ==============================================
output delay, I/O register to pad             3.0-4.0    (a), same for the clock and the other outputs
DQ enable, tristate register to the buffer    0-0.5      (a), inside the I/O cell
DQ buffer turn-on and turn-off                3.0-4.0    (a), taken equal to the output delay
skew between any two SDRAM outputs            0.5        (a)
board trace, each way                         0.5        (a), clock and signals matched
PLL B phase error, CLKOS against CLKOP        0.2        (a), jitter included, either sign
SDRAM input setup tIS, hold tIH               1.5, 0.8   (a)
SDRAM access tAC, output hold tOH             5.4, 2.5   CAS latency 3, (a)
pad to ``io_in_reg``                          0.8-1.0    (a)
``io_in_reg`` setup, hold                     0.5, 0.5   (a)
skew between the clock at the DDR cell and    0.3        (a)
the input registers
============================================  =========  ==============================================

The PLL phase error moves the forwarded clock against ``sdram_clk``, which launches every other pad and
captures the read data, so it is taken from every margin below. Commands at the SDRAM have 3.0 - 1.5 - 0.5 - 0.2 = 0.8 ns of setup and
8.0 - 3.0 - 0.8 - 0.5 - 0.2 = 3.5 ns of hold. Write data has the same margins.

With CAS latency 3 the SDRAM drives the data of a READ tAC after its second clock edge following the
command and holds it until tOH after the third. The data of a READ leaving the I/O register at time 0 is
therefore valid at ``io_in_reg`` from 3.0 + 0.2 + 4.0 + 0.5 + 16.0 + 5.4 + 0.5 + 1.0 = 30.6 ns to 3.0 -
0.2 + 3.0 + 0.5 + 24.0 + 2.5 + 0.5 + 0.8 = 34.1 ns, and it is captured on the edge at 32.0 ns. That
leaves 32.0 - 30.6 - 0.5 - 0.3 = 0.6 ns of setup and 34.1 - 32.0 - 0.5 - 0.3 = 1.3 ns of hold. The
setup margin is the smallest of the interface. The window depends on the output delay of the pads, so a
simulation whose pads have none sees it 3.0 to 4.0 ns earlier, with no ``sdram_clk`` edge inside it. A
later phase would add command setup but take it from the read setup, which is why 135 degrees is used. If the measured output delays differ, DELAYG on the DQ inputs can
move the read window later, and the phase moves in steps of 9 degrees.

The DQ enable rises one cycle before the first word of a write run. The buffers turn on like any other
output, so the bus carries the first word at the SDRAM from the later of the word's own arrival and the
enable path plus the turn-on. The sampling edge of that word arrives 8.0 + 3.0 - 0.2 ns after the
enable's edge plus the clock's output delay, and the turn-on exceeds that output delay by at most the
0.5 ns skew. The bus is therefore driven tIS before the edge when the enable path takes at most
8.0 + 3.0 - 0.2 - 0.5 - 1.5 = 8.8 ns, and it keeps the commands' 0.8 ns of setup at 8.0 ns, the bound
of the enable. Inside the I/O cell it takes at most 0.5 ns (a), so the first word has the same setup
as every other word.

The SDRAM releases DQ at 3.0 + 0.2 + 4.0 + 0.5 + 11 x 8.0 + 5.4 = 101.1 ns after the last READ of a burst.
The enable rises 13 cycles after that READ, so the buffers drive the bus at the SDRAM from
104.0 + 3.0 + 0.5 = 107.5 ns, and the first write word leaves a cycle later. With 12 cycles the bus
would be driven from 99.5 ns, before the SDRAM has released it.

The enable falls one cycle after the last word of a run, and the bus is released at the SDRAM at most
8.0 + 0.5 + 4.0 + 0.5 = 13.0 ns after that word left its register. A READ leaves at least two cycles
after the last WRITE, and the SDRAM drives DQ no earlier than its second clock edge after the
command, 16.0 + 3.0 - 0.2 + 3.0 + 0.5 + 16.0 = 38.3 ns after that word, 25 ns after the release.

Every SDRAM command, address, DQM and DQ output leaves from an I/O register, every DQ enable from the
tristate register of its pin, and every DQ input is captured in an I/O register on ``sdram_clk``. The
timing report fails a route that leaves one of these flops in the fabric, and the crossings check fails
an SDRAM pad driven from the fabric, so the read capture of review row R7 is built as specified.
nextpnr reports neither the pad delays, the paths inside the I/O cell nor the clock tree, so the lines
marked (a) stay assumed. The routed paths that it does report at the SDRAM pads are below, from the
committed seed 1 of release 1.2, the netlist of e859218 (``runs/2026-12-22-release-1.2``). Each is
timed within one ``sdram_clk`` period. No reset net runs to the pads and no enable path to them
through the fabric.

==============================================  ==============
Routed path                                     Delay
==============================================  ==============
captured DQ, I/O register to the fabric         1.21-2.90 ns
fabric to the output I/O registers              1.21-3.19 ns
==============================================  ==============

On the four seeds of release 1.10 (``runs/2026-12-26-release-1.10``) the longest ``sdram_clk`` paths
are the read-data FIFO's write side (seed 1, 6.83 ns), the bridge state and the staged command into the
controller's command outputs (seeds 2 and 3) and the sdram power reset's synchronizer (seed 4, 7.63 ns,
one LUT), against 8 ns.

Bandwidth
---------

The SDRAM moves 500 MB/s at most (125 MHz x 4 bytes). The requirement is 180 MB/s of key reads and
125 MB/s of loads, 305 MB/s in all, against a ceiling of 350 MB/s.

==============================  ==========  ===============================================================
Use                             Bus time    Derivation
==============================  ==========  ===============================================================
key reads, 180 MB/s             37.7%       156,250 pages/s x (288 + 14) cycles, 14 covering a page in the
                                            bank just used
loads, 125 MB/s                 26.6%       108,507 pages/s x (288 + 18) cycles for row opening, closing
                                            and the read-to-write turnaround
refresh                         4.3%        one per 575 cycles at most, 25 cycles each with the lost
                                            row opening
total                           68.6%       305 MB/s of data (61% of peak)
==============================  ==========  ===============================================================

Loads are written as they arrive, so small loads cost more bus time per byte. The worst case is a
stream of one-key loads at line rate, 118 bytes on the wire each or 1.06 M loads/s, at about 27 cycles
per load (9 words, row opening and the read-to-write turnaround). That is 23% of bus time, less than
full-page loads at 125 MB/s.

The core side limits reads to 288 MB/s (one page per 160 ``core_clk`` cycles) and loads to 160 MB/s
(one word per cycle), both above the requirement. The simulations below ran on the controller of
release 1.6, whose READ-to-WRITE wait was one cycle shorter.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Simulation
     - Reads
     - Loads
     - DQ busy
   * - both engines fetching without pause
     - 287.9 MB/s
     - none
     - 57.6%
   * - both engines fetching without pause, full-page loads at the port rate
     - 288.3 MB/s
     - 159.0 MB/s
     - 89.5%
   * - reads paced at 183 MB/s, full-page loads at the port rate
     - 183.2 MB/s
     - 159.0 MB/s
     - 68.4%
   * - reads paced at 183 MB/s, one-key loads at 1.06 M loads/s
     - 182.7 MB/s
     - 38.2 MB/s
     - 44.2%

Resources and timing
--------------------

The memory path was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of
context on the LFE5U-85F-7BG554C with ``core_clk`` at 53.3 MHz and ``sdram_clk`` at 166.7 MHz, a third
above their running rates, on seeds 1 to 3 (``make mem-ooc``), each of which must meet both clocks. Out
of context the I/O register wrappers use their silicon view, because IOLOGIC cannot be packed without
pads.

=====================  ==========================  =============================================
Item                   Result                      Note
=====================  ==========================  =============================================
LUT4, logic            2,325                       5,000 estimated for the memory path
LUT4, carry            332                         166 CCU2C
flip-flops             1,965
DP16KD                 6                           10 estimated
``core_clk`` Fmax      110.24 / 118.74 / 117.25    MHz on seeds 1 / 2 / 3, constraint 53.3 MHz
``sdram_clk`` Fmax     193.09 / 186.36 / 178.28    MHz on seeds 1 / 2 / 3, constraint 166.7 MHz
=====================  ==========================  =============================================

The controller's command decision takes registered flags only. Besides copies of the issue decode
(``issue_free``, ``write_follows``, ``issue_active_next``), each bank has four flags for its terms of the
decision: free to open for the running command, free to open ahead for the staged one, ready to close,
and holding back a PRECHARGE ALL. They are formed from the next row state and the next readies, and each
ready from its wait register and the issue decode rather than from the next wait. ``start_ready`` holds
the staged command's own start terms, so ``start_command`` is a single gate ahead of the command
registers that it loads. ``make equiv-check`` (in CI) proves the controller equal to the one of dd2a362
with the later changes applied, pairing each new flop with the terms that it stands for, and simulation
checks compare every flag with those terms. The longest ``sdram_clk`` paths left are the decision into
the issue register, the next row state into a bank flag and the write data FIFO's read side, 5.2 to 5.6
ns on the three seeds.

Verification
------------

Verilator lint with ``-Wall`` is clean (``make mem-lint``). The memory path's bench
(``tb/unit/memory_path_tb.sv``, ``make mem-path-test``, in CI) runs the path alone with ``core_clk``
160 ppm slow against an independent ``sdram_clk``, the forwarded clock 3 ns late, and the pad and trace
delays of the top-level board between the pins and the SDRAM model, which checks every wait of the
command table, the refresh interval, bus contention, the mode register and the input setup and hold
(tIS and tIH of the budget) of every command, address, DQM and write data pin. The DQ enable reaches
the buffers after a delay of its own, 8.0 ns, its bound, unless a plusarg sets it, and the buffers then
turn on in the output delay, so the model takes a write word only from a bus that every buffer has
driven for tIS. The pad flops take their reset through a delay of 2.75 to 8.58 ns, a different figure
for each pin, which is the routed range of a reset net from the domain's register to the pad ring, and
every SDRAM pad, the DQ enables included, must change only on an ``sdram_clk`` edge. ``POWER_UP`` is 200 cycles.
Page reads for both engines run interleaved with loads of 1 to 32 keys at any first slot, and every
page-store word is checked against the loaded data in the pair layout, short pages and the zero odd key
included. The bench checks the command order (36 READs eight cycles apart in every page read), the load
acknowledgements and write events, LOAD_EXPECTED writes, that no port accepts a transfer while
``memory_ready`` is low or its domain is in reset, and a transfer in the first cycle after a core reset
and after a board reset. A core reset, a soft sdram reset and a board reset are each applied in
mid-traffic with requests held across the release, the soft sdram reset in a write run with at least
40 words to follow. It measures the latencies and bus figures of this
chapter and checks them against their budgets. At the commit that added it the bench made 2,614,781
checks and passed.

The bench found one fault in the controller, now fixed: about 4% of page reads had one READ nine cycles
after the one before, because a row opening for the next command was decided in the cycle before the
READ's slot and no command is decided in the cycle of an issue. The controller now decides nothing else
in that cycle.

Every beat of every READ is also checked where ``io_in_reg`` captures it, four ``sdram_clk`` edges after
the READ leaves the pads. It must equal the word that the memory holds and be stable for 0.8 ns before
and after the edge, the budget's setup and hold of 0.5 ns each plus its 0.3 ns of clock skew. The PLL
phase error is not added to this window, because the sweep below moves the forwarded clock by it. A
beat that the reset pads mask during an sdram reset is checked for timing only.

The bench also drives the edges of this chapter that the host port cannot reach, each in a phase of its
own:

* Command fields. The command processor passes only legal fields, so the bench offers them at the
  ports. Loads of 0, 33 and 63 keys and loads that run past slot 31 must be taken with all their words
  and never written, with no write event, no ``load_done_valid`` and ``written_sequence`` unchanged, and
  the load after each must be written whole. Fetches of 0, 40 and 63 keys must read the page whole, 0
  must write nothing and the others must write like 32.
* LOAD_EXPECTED while a load is in flight. The host port refuses that write, so the bench makes it
  once while a load receives data and once while a load waits in the order. ``written_sequence`` must
  take the value at once and the load's own sequence when the load is written.
* A core reset during a running page read. A soft core reset from the host port lands at a cycle that
  the host cannot choose, so the bench asserts ``core_rst_n`` while the SDRAM streams one page and the
  page store holds part of another (21 of 36 READs and 41 of 144 words at 01a2a88). The running
  page must still receive all its READs, no page-store write may follow until a new fetch, and the
  ring slots restart at 0.
* A full command FIFO. The ports never commit more than 12 commands, so the FIFO cannot fill, and the
  bench holds the SDRAM side instead by stopping ``sdram_clk`` with the controller idle, for 15 us and
  then 33 us. With six fetches per engine and twelve 1-key loads offered, exactly four page reads and
  eight loads must be committed, a ninth load must wait with its words taken and a tenth must be held
  at its last word. With six full-page loads offered, exactly 1,024 words must be taken and three loads
  committed, and the fourth must be held by the full write data FIFO. Once the clock runs again every
  command must be executed in commit order with every word checked.
* Load cuts. Six short loads wait behind four page reads, and a soft sdram reset lands in five rounds:
  before any WRITE, on the WRITE that the pads complete as the last of a load, in the middle of the last
  load, on a load's first WRITE, and in the cycle in which the controller decides a load's first WRITE,
  which then never reaches the pins. The bench finds from the pins which loads had a WRITE and checks
  ``load_cut_sequence``, and that ``load_cut_valid`` pulses once for each sdram reset, five or six cycles
  after ``memory_ready`` falls, and never at power-up or after a core reset.

The loss of the SDRAM contents after a board reset and a LOAD_EXPECTED write from the host port are
tested at the top level (``board_reset_cache`` and ``load_expected_in_flight``, :doc:`verification`). The
bench makes 4,160,694 checks and passes.

``make mem-path-fault-check`` (in CI) builds the bench once for each fault of
``tests/cases/mem/path_faults.txt``, a copy of one memory path file with one text replaced, side by side
under ``make -j``. It passes only when every copy builds and fails at least one check of the group named
for its fault. Five of the six faults sit in the edge cases above.

===================================  ==========================================  ======================================
Fault                                Planted change                              First failure of the named group
===================================  ==========================================  ======================================
``odd_key_kept``                     DMA writes the odd key of the last pair      page data, odd word of a 1-key page
                                     of a page with an odd count                  not zero
``illegal_load_written``             DMA writes loads with an illegal count       command fields, a 33-key load
                                                                                  written
``load_expected_ignored_in_flight``  DMA ignores LOAD_EXPECTED while a load is    command fields, ``written_sequence``
                                     in the order                                 unchanged by the write
``ninth_load_committed``             DMA lets nine loads into the order           flow control, 9 loads committed with
                                                                                  the SDRAM side held
``page_read_dropped_at_flush``       controller ends its running command when     core reset, a command cut after 13 of
                                     the bridge goes down                         270 accesses
``board_reset_without_wait``         board reset does not ask for the power-up    sdram reset, held requests not
                                     wait                                         offered when ``memory_ready`` rose
===================================  ==========================================  ======================================

``make mem-path-sweep`` (in CI) runs the bench with a short traffic mix (power-up, a load of each of the
24 pages and random traffic of both engines with loads of every size, 402,824 checks) at the 33 corners
of ``tests/cases/mem/sweep.txt``, side by side under ``make -j``. There ``core_clk`` is locked to
``sdram_clk`` at the ratio of their PLLs, 25 periods to 8, with its first edge 0, 2, 4 or 6 ns after an
edge of ``sdram_clk`` (0, 90, 180 and 270 degrees) or 0.1, 0.5 or 0.9 ns after it. Because 25 core
periods span 8 sdram periods, a core edge falls on every whole nanosecond of the sdram period. The
quarter steps therefore give the same pairs of edges in another order, and only the offsets below 1 ns
give other pairs. Each phase runs with three sets of the budget's figures, each given by a plusarg of
its own: min (forwarded clock 0.2 ns early by the PLL phase error, output pads 3.0 ns, input pads
0.8 ns), mid (3.0 ns, 3.5 ns and 0.9 ns) and max (0.2 ns late, 4.0 ns and 1.0 ns), with every trace at
0.5 ns. The DQ enable reaches the tristate control 0, 0.25 or 0.5 ns after its edge, and the buffers
turn on and off in the output delay. Two more corners put the clock pad 0.5 ns ahead of and behind the
other outputs. The slack of
the read capture is measured beyond its 0.8 ns window and that of the command pins beyond tIS and tIH,
at the SDRAM. Neither depends on the phase of ``core_clk``.

Inside the budget's range the least slacks are the budget's four margins, to the picosecond. A corner
just past one of the budget's figures cannot fail while the margin is positive, so each margin has a
pair of corners that move one group of delays past the budget's range, by the margin less 0.1 ns and
by the margin plus 0.1 ns. The first must pass, and the second must run to its end and fail the named
check and no other. The read hold corners move every output pad together, so that the command pins keep
their timing. The command hold margin of 3.5 ns can only be used up by command and data pads far faster
than the budget's, because a forwarded clock late enough to use it fails the read setup first, so those
two corners also leave out the signal traces. The figures below are from ``make -j4 mem-path-sweep``.

=====================================  =======  =======  =======  =======  ==============================
Corner                                 Read     Read     Command  Command  Outcome
                                       setup    hold     setup    hold
=====================================  =======  =======  =======  =======  ==============================
min                                    2.20     1.30     1.30     4.40     passes at every phase
mid                                    1.40     2.10     1.50     4.20     passes at every phase
max                                    0.60     2.90     1.70     4.00     passes at every phase
min, other pads 3.5 ns                 2.20     1.30     0.80     4.90     passes
max, other pads 3.5 ns                 0.60     2.90     2.20     3.50     passes
max, input pads 1.5 ns                 0.10     3.40     1.70     4.00     passes
max, input pads 1.7 ns                 -0.10    3.60     1.70     4.00     fails read capture setup
min, every output pad 1.8 ns           3.40     0.10     1.30     4.40     passes
min, every output pad 1.6 ns           3.60     -0.10    1.30     4.40     fails read capture hold
min, other pads 4.2 ns                 2.20     1.30     0.10     5.60     passes
min, other pads 4.4 ns                 2.20     1.30     -0.10    5.80     fails tIS
max, other pads 0.6 ns, no trace       1.10     2.40     5.60     0.10     passes
max, other pads 0.4 ns, no trace       1.10     2.40     5.80     -0.10    fails tIH
=====================================  =======  =======  =======  =======  ==============================

Slacks are in ns. Inside the budget's range the first word of a write run keeps at least 8.80 ns of
setup beyond tIS (min, other pads 3.5 ns), because the enable leads it by a cycle. The last pair of
corners moves the enable path past its bound, to 8.7 and 8.9 ns with the clock 0.2 ns early and its pad
0.5 ns ahead of the buffers' turn-on, 0.1 ns either side of the 8.8 ns at which the first word loses its
setup. The first passes with 0.10 ns, and the second fails the model's check of the DQ drive with
-0.10 ns. ``make mem-path-sweep-fault-check`` (in CI) runs the ten corners beside the margins again with
their outcomes planted wrong: each corner short of a margin expected to fail, and each corner beyond it
expected to pass or to fail on the other side of the window. It passes only when the sweep rejects all
15. The pads and traces are transport delays, and the simulator takes the value of a delayed
assignment when the delay ends, so the forwarded clock passes two stages of under half a period each.

At the top level a command processor that takes LOAD_EXPECTED while a load is in flight failed
``load_expected_in_flight``, and one that never rejects a step for STATUS[7] failed
``board_reset_cache``, where the step over a page lost in the board reset scored differently from the
model.

The bridge FIFO has a bench of its own (``make mem-fifo-test``). One random stimulus drives two
``async_fifo`` of 16 words, one with and one without the output register, at several clock ratios. The
bench is built once with the silicon view of ``sram_sdp_2clk`` and once with the device view on the
DP16KD model of the netlist run. It checks the order of every word, that a shown word is held under a
stall, that both FIFOs have moved every word after draining and that the registered one lags by at most
three words (0.1% more at full load). It also checks that a full FIFO with ``read_ready`` held high
gives one word every read cycle and that words queued behind a held first word follow it without a gap.
``make mem-fifo-fault-check`` runs the bench against a read side whose latch cannot take a word while
the output register is read, and the bench must fail there. The smoke test on the synthesized
subsystem netlist (``make tb-netlist-smoke``) passed in the release runs of 1c642ed, e6c3dce and e859218 with the four
output-register tiles simulated on the same DP16KD model.

The four-state run of the subsystem netlist (:doc:`verification`) finds the read enable of the read-data
FIFO unknown for two core cycles after the core reset at power-up, before the bridge clears its core
side. The interface timing above is a
calculation from assumed figures and the routed figures that nextpnr reports, and has not been checked
on a board. The timing report checks the crossing bounds on every routed seed.
