Performance counters
====================

The ``performance_counters`` unit counts, on the ungated ``core_clk``, where each score engine spends
its cycles, the keys and steps it completes, the traffic and page-read latency of the memory path and
the frames of the host port. Every counter has a snapshot register, and the host reads the snapshot
registers over the register bus like any other register. A write of PERF_CONTROL copies every counter
into its snapshot register in one core cycle, so a set of reads taken after one snapshot is consistent
however long the reads take. The page-store SECDED counts (CORRECTED_COUNT and UNCORRECTABLE_COUNT in
:doc:`interface`) are not part of this unit and keep their own rules.

Counting and snapshot
---------------------

A counter adds its events of every core cycle from the first cycle after the core reset ends, or from
the cycle after a clear, up to and including the cycle of the snapshot request. The request cycle W is
the cycle in which the register bus carries the write of PERF_CONTROL (``reg_valid`` and ``reg_write``
high, ``reg_address`` 0x0200), and its reply comes one cycle later as for every register.

==========================  ==================================================================================
PERF_CONTROL write          Effect
==========================  ==================================================================================
bit 0 (SNAPSHOT)            Every snapshot register takes its counter's value over the cycles up to and
                            including W
bit 1 (CLEAR)               Every counter restarts from zero, so the first cycle counted is W + 1. The
                            snapshot registers keep their values
bits 0 and 1                The snapshot covers the cycles up to and including W and the counters restart
                            at W + 1, so consecutive snapshot-and-clear writes cover every cycle exactly once
==========================  ==================================================================================

Both bits read as 0. Before the first snapshot after a core reset every snapshot register reads 0. The
counters themselves cannot be read. A read of a snapshot register never changes a counter, and a write
of a snapshot register changes nothing and is answered with register status 0. An address of the range
0x0200 to 0x02FF that the register table does not list is answered with status 2.

A counter of 48 bits is read as a LOW register (bits 31:0) and a HIGH register (bits 47:32 in [15:0]).
Every counter wraps modulo 2 to the power of its width. At the highest rate an event can occur, none
wraps within an hour:

============================  =======  ====================================  ====================
Counter                       Width    Highest rate                          Time to wrap
============================  =======  ====================================  ====================
cycle counters                48       40 M a second                         81 days
PAGE_READ_WORDS               48       125 M a second (one word a cycle)     26 days
LOAD_WRITE_WORDS              48       125 M a second                        26 days
PAGE_READ_LATENCY_SUM         48       240 M a second (six reads open)       13.6 days
frame counters                48       1.49 M a second (64-byte frames)      5.9 years
KEYS_SCORED, KEYS_MASKED      48       2.5 M a second                        3.6 years
STEPS_COMPLETED               32       0.12 M a second (port limited)        10 hours
PAGE_READS                    32       0.42 M a second                       2.9 hours
REFRESHES                     32       0.22 M a second (one per 575 cycles)  5.5 hours
============================  =======  ====================================  ====================

STEPS_COMPLETED is limited by the 1,056-byte query upload of every QUERY_STEP at 1000 Mb/s, and PAGE_READS
by the 288 words of every page read. PAGE_READ_LATENCY_LARGEST is a maximum, not a count.

Engine cycle classes
--------------------

Each engine has seven cycle counters. In every counted core cycle exactly one of them adds one, so for
each engine their sum equals CYCLE_COUNT in every snapshot. The engine's own clock stops while the
engine holds no step and sends no result (:doc:`clocks_resets`). Those cycles are counted as idle,
because the counters run on ``core_clk``.

A step is held from the cycle after its ``step_valid`` up to and including the cycle in which its result
is captured, which is two cycles before the first cycle in which ``result_valid`` presents word 0 of its
STEP_RESULT. ENGINE_STATUS[1:0] counts the held steps with the same rule. The head step is the held
step that the key sequencer serves next, which is the oldest held step that has not yet issued its
first key. Rows 5 to 9 below apply only to a head step that has not been rejected by STEP_TIMEOUT. A
key is issued 14 cycles before its ``key_strobe`` at the angle generator (the strobe that the rate
monitor of the testbench observes), and its 16 scoring cycles are the cycles from 13 cycles before its
strobe to 2 cycles after it.

A cycle takes the first class of the list below whose condition holds.

===  ==========================  =======================================================================
No.  Class                       Condition in the cycle
===  ==========================  =======================================================================
1    scoring                     it is one of the 16 scoring cycles of a key
2    idle                        no step is held
3    back-pressure               ``result_valid`` is high and ``result_ready`` low
4    page wait                   a step has issued some but not all of its keys (a gap between keys)
5    overhead                    the engine is disabled (``engine_enable`` low, CONTROL bit e clear)
6    constant wait               the head step is offered to the angle generator and not taken
                                 (``prepare_valid`` high and ``prepare_ready`` low for the head step)
7    overhead                    the head step's query rotation is not done: the cycles before its
                                 prepare offer and from its prepare handshake up to and including the
                                 cycle of its ``prepare_done``
8    dependency wait             the head step's dependency is not yet seen
9    page wait                   the page of the head step's first key is not yet ready
10   overhead                    every other held cycle
===  ==========================  =======================================================================

The dependency of a step is seen from the cycle after the first cycle, counted from the cycle after its
``step_valid``, in which ``written_sequence`` minus its depends-on sequence is zero or more as a signed
32-bit value. The page of a key is ready from the second cycle after its ``page_fill_done_valid``, once
every earlier page of the engine's ring has been issued. A step that the engine rejects with
STEP_TIMEOUT is classed like any head step until the cycle in which it is rejected, and in overhead
after it. Rows 5, 7 and 10 cover the query rotation, the cycle in which a step's first key issues, the
pipeline drain after a step's last key, the sending of a result, an engine disabled by CONTROL while it
holds a step that has not started, and a step whose result memories still send the result of the step
two places before it. Row 5 does not stop a step that has started, which issues its remaining keys.

Rows 6 and 7 are measured with the angle generator's ``prepare_valid``, ``prepare_ready`` and
``prepare_done`` of the same engine. The generator holds an offer back while it computes rotation
constants (:doc:`angle_generator`), which is why row 6 is named constant wait. Every held cycle in which
the engine is neither scoring nor blocked by the port and has at least one step still to issue is
therefore placed in exactly one of the waits, and the order of the rows decides a cycle in which several
hold. A step accepted behind a running step normally has its rotation and its first page done while
the running step scores, so its wait classes count nothing.

Engine event counters
---------------------

=================  ==========================================================================================
Counter            Event
=================  ==========================================================================================
KEYS_SCORED        a key issued, masked or not, counted in its issue cycle (14 cycles before its key strobe)
KEYS_MASKED        a key issued that the step's causal or sliding-window mask hides (:doc:`interface`)
STEPS_COMPLETED    the last word of a STEP_RESULT taken (``result_valid``, ``result_ready`` and
                   ``result_last`` high), steps rejected by STEP_TIMEOUT included
=================  ==========================================================================================

STEPS_COMPLETED counts the same events as ENGINE_STATUS[31:16], which wraps at 16 bits and is not
cleared by PERF_CONTROL. In a quiet period, with no step held and no result being sent, the scoring
cycles of an engine are exactly 16 times its KEYS_SCORED.

Memory path counters
--------------------

The SDRAM counts are taken from the commands that the controller drives to the SDRAM pins, on
``sdram_clk``, and cross to the core as described below. The command pads have no reset and complete
the commands in flight when an sdram reset takes effect: the one they hold and the one the controller
registers in the reset's first edge. The three flops that copy the pads' command for the counters load
the same inputs on the same edges and are cleared by the board reset alone, so those commands are
counted as well. A board reset holds the core, and so the counters, in reset until long after them.

============================  ======================================================================================
Counter                       Event
============================  ======================================================================================
PAGE_READ_WORDS               eight for every READ command (CS#, CAS# low, RAS#, WE# high), the burst of eight words
LOAD_WRITE_WORDS              one for every WRITE command (CS#, CAS#, WE# low, RAS# high)
REFRESHES                     one for every AUTO REFRESH command (CS#, RAS#, CAS# low, WE# high), those of the
                              power-up and initialisation sequence included
PAGE_READS                    a page fill done, one ``page_fill_done_valid`` of either engine
PAGE_READ_LATENCY_SUM         the latency of every page read that PAGE_READS counts, added in its fill cycle
PAGE_READ_LATENCY_LARGEST     the largest such latency (32 bits)
============================  ======================================================================================

Only page reads use READ and only loads use WRITE, and a page is always read as 36 bursts of eight words
(:doc:`memory_path`), so a page read that no sdram reset cuts adds 288 to PAGE_READ_WORDS. The latency of
a page read is F minus H in core cycles, where H is the cycle of its fetch handshake (``fetch_valid`` and
``fetch_ready`` of its engine) and F the cycle of its ``page_fill_done_valid``. The page DMA fills pages in
the order of the handshakes of both engines together, so the n-th fill belongs to the n-th handshake. A
page read cut by an sdram reset completes as a poisoned fill and is counted with its latency like any
other. A page read whose handshake came before a clear and whose fill comes after it is counted after
the clear with its whole latency. Latencies are taken modulo 2^32.

Host port counters
------------------

Every frame that the receive MAC delimits is counted in RX_FRAMES. A frame is delimited when, after
RX_DV rises, zero or more preamble bytes (0x55) are followed by the SFD (0xD5). The frame ends when RX_DV
falls. A frame that begins with any other byte is ignored by the MAC and not counted. A delimited frame
that the MAC does not commit to the receive frame FIFO is counted in exactly one drop class, taken in
the order of the table. A committed frame is later taken by the command processor, which either
accepts it (an IPv4 UDP request to the port's address, or an ARP request for it) or counts it as
dropped.

=====================  ======  ===================================================================================
Counter                Domain  Frame
=====================  ======  ===================================================================================
RX_FRAMES              rx      every delimited frame
RX_DROPPED_FULL        rx      a word of the frame was lost because the receive FIFO had no space
RX_DROPPED_ERROR       rx      otherwise, a bad FCS, RX_ER during the frame, fewer than 64 bytes, or more than
                               1,518 bytes
RX_DROPPED_CHECKSUM    rx      otherwise, a wrong nonzero UDP checksum in an IPv4 UDP frame
                       core    or, when taken by the command processor, a frame that would be accepted as a
                               request but for its IPv4 header checksum
RX_DROPPED_FILTER      core    a frame taken by the command processor that is neither accepted nor counted in
                               RX_DROPPED_CHECKSUM: another MAC, IP address or UDP port, another ether type,
                               IPv4 options or fragments, a malformed length, or an ARP frame other than a
                               request for the port's address
TX_FRAMES              tx      every frame that the transmit MAC starts, counted when it takes the frame's
                               first word from the transmit frame FIFO
=====================  ======  ===================================================================================

In a quiet period RX_FRAMES equals the sum of the four drop classes and the frames accepted, except for
frames still held in the receive FIFO and the frames discarded when the FIFO is drained after a core
reset, which are counted in no class. A frame cut by an rx reset is not counted in RX_FRAMES, because
that count is taken at the frame's end. TX_FRAMES is taken at the start, so a frame cut by a tx reset
and a frame ended with an error symbol after a core reset are counted.

Crossings
---------

The events of the sdram, rx and tx domains are counted in their own domain by a 4-bit gray-coded count
without reset, which starts at zero on the device. The count is kept in gray code alone and stepped from
its own decode, so any power-up value is a valid count. The host port passes no frame event while the
domain's reset is asserted, so the power-up values of the MAC flags before the first edge of their clock
are never counted. The core takes each count through a two-flop
``sync_bit`` and adds the difference since its previous sample to the counter. The source counts
change at most once a source cycle, so the difference between two core samples is at most 4 and the
4-bit count never wraps between them. A reset of the source domain leaves its count as it was, so it
never adds or loses an event. In the first cycle after a core reset the core takes the current counts
as its reference, so the events of the other domains that reach the core before the reset ends are not
counted.

An event is contained in every snapshot requested 10 or more core cycles after it shows at the pins,
which is the cycle of the command on the SDRAM pins, the fall of RX_DV at the end of a received frame,
or the rise of TX_EN at the start of a sent frame. A testbench therefore compares the crossed counts
exactly after 10 quiet core cycles.

The core-domain events (fetch handshakes, page fills, the command processor's drop classes and every
engine event) are counted in their own cycle with no delay.

Resets
------

==================  =====================================================================================
Reset               Effect on the counters
==================  =====================================================================================
core                Every counter, every snapshot register and the page-read latency record return to
                    zero. Counting starts in the first core cycle after the reset ends. The board reset,
                    a PLL A lock loss and CONTROL[8] all reset the core
sdram               No counter changes. The commands that the pads complete as the reset takes effect
                    are counted, the controller issues no command while in reset, and the page reads
                    in flight complete as poisoned fills with their latencies counted
rx                  No counter changes. The frame in flight is not delimited to its end and is not
                    counted
tx                  No counter changes. The frame cut by the reset stays counted in TX_FRAMES
usb                 No effect
==================  =====================================================================================

Registers
---------

Engine e (0 or 1) has its cycle and key counters at 0x0210 + 0x48 e. The table lists engine 0, and the
HIGH register of every 48-bit counter follows its LOW register at the next address.

======  ==================================  ======  ===========================================================
Addr    Name                                Access  Content
======  ==================================  ======  ===========================================================
0x0200  PERF_CONTROL                        RW      [0] snapshot, [1] clear (write 1, read 0)
0x0208  PERF_CYCLE_COUNT_LOW                RO      counted core cycles, bits 31:0
0x020C  PERF_CYCLE_COUNT_HIGH               RO      [15:0] bits 47:32
0x0210  PERF_SCORING_LOW_0 to _1            RO      scoring cycles of engine e
0x0214  PERF_SCORING_HIGH_0 to _1           RO      [15:0]
0x0218  PERF_IDLE_LOW_0 to _1               RO      idle cycles
0x021C  PERF_IDLE_HIGH_0 to _1              RO      [15:0]
0x0220  PERF_PAGE_WAIT_LOW_0 to _1          RO      page wait cycles
0x0224  PERF_PAGE_WAIT_HIGH_0 to _1         RO      [15:0]
0x0228  PERF_DEPENDENCY_WAIT_LOW_0 to _1    RO      dependency wait cycles
0x022C  PERF_DEPENDENCY_WAIT_HIGH_0 to _1   RO      [15:0]
0x0230  PERF_CONSTANT_WAIT_LOW_0 to _1      RO      constant wait cycles
0x0234  PERF_CONSTANT_WAIT_HIGH_0 to _1     RO      [15:0]
0x0238  PERF_BACKPRESSURE_LOW_0 to _1       RO      back-pressure cycles
0x023C  PERF_BACKPRESSURE_HIGH_0 to _1      RO      [15:0]
0x0240  PERF_OVERHEAD_LOW_0 to _1           RO      overhead cycles
0x0244  PERF_OVERHEAD_HIGH_0 to _1          RO      [15:0]
0x0248  PERF_KEYS_SCORED_LOW_0 to _1        RO      keys issued
0x024C  PERF_KEYS_SCORED_HIGH_0 to _1       RO      [15:0]
0x0250  PERF_KEYS_MASKED_LOW_0 to _1        RO      masked keys issued
0x0254  PERF_KEYS_MASKED_HIGH_0 to _1       RO      [15:0]
0x02A0  PERF_STEPS_COMPLETED_0 to _1        RO      results sent by engine e, at 0x02A0 + 4 e
0x02A8  PERF_PAGE_READS                     RO      page fills
0x02AC  PERF_PAGE_READ_LATENCY_LARGEST      RO      largest page-read latency in core cycles
0x02B0  PERF_REFRESHES                      RO      AUTO REFRESH commands
0x02B8  PERF_PAGE_READ_WORDS_LOW            RO      SDRAM words read
0x02BC  PERF_PAGE_READ_WORDS_HIGH           RO      [15:0]
0x02C0  PERF_LOAD_WRITE_WORDS_LOW           RO      SDRAM words written
0x02C4  PERF_LOAD_WRITE_WORDS_HIGH          RO      [15:0]
0x02C8  PERF_PAGE_READ_LATENCY_SUM_LOW      RO      sum of page-read latencies in core cycles
0x02CC  PERF_PAGE_READ_LATENCY_SUM_HIGH     RO      [15:0]
0x02D0  PERF_RX_FRAMES_LOW                  RO      delimited frames
0x02D4  PERF_RX_FRAMES_HIGH                 RO      [15:0]
0x02D8  PERF_TX_FRAMES_LOW                  RO      frames sent
0x02DC  PERF_TX_FRAMES_HIGH                 RO      [15:0]
0x02E0  PERF_RX_DROPPED_FILTER_LOW          RO      frames dropped by the address and format filter
0x02E4  PERF_RX_DROPPED_FILTER_HIGH         RO      [15:0]
0x02E8  PERF_RX_DROPPED_FULL_LOW            RO      frames dropped for lack of FIFO space
0x02EC  PERF_RX_DROPPED_FULL_HIGH           RO      [15:0]
0x02F0  PERF_RX_DROPPED_ERROR_LOW           RO      frames dropped for a bad FCS, RX_ER or length
0x02F4  PERF_RX_DROPPED_ERROR_HIGH          RO      [15:0]
0x02F8  PERF_RX_DROPPED_CHECKSUM_LOW        RO      frames dropped for an IPv4 header or UDP checksum
0x02FC  PERF_RX_DROPPED_CHECKSUM_HIGH       RO      [15:0]
======  ==================================  ======  ===========================================================
