Co-simulation bridge
====================

The host software can run against the simulated device instead of a board. The top-level testbench
has a test named ``bridge`` that opens two UDP sockets on the loopback address and connects them to
its PHY model: every datagram sent to the data port becomes one Ethernet frame on the RGMII receive
pins, and every UDP reply that the device transmits goes back as a datagram to the host. The host
library and ``attnctl`` therefore talk to the testbench exactly as they talk to a board, with the same
packets, tags, retries and load resends. The device is the RTL of ``attn_subsystem`` with its PHY,
SDRAM and FT232H models, as in every other top-level test.

The bridge is written in ``tb/top/bridge.svh`` (included by ``tests.svh``) and
``tb/top/bridge_socket.cpp``, a DPI-C file with the POSIX socket code, compiled into the normal
testbench binary by ``mk/tb.mk``.

Operation
---------

The test opens UDP ports P and P + 1 on 127.0.0.1 at time zero, then brings the device up as the
other tests do. With ``+bridge_port=0`` the bridge takes any free port P from the kernel and keeps it
only if P + 1 is free too, so runs on one machine never share a port. It waits for PLL lock and the end of the board reset, waits for the PHY reset pin
(ignored by default, see below), lets 20 us pass so that the receive side sees the link, and resolves
the device's address with ARP, up to three attempts. It then prints ``BRIDGE READY <P>`` on stdout and
flushes it, with the port actually bound. A host must wait for that line before it sends. The bridge does not wait for the memory to
be ready (STATUS bit 6, about 200 us after reset), which the host checks itself, for example with
``attnctl wait-ready``.

From then on the bridge polls both sockets without blocking once every microsecond of simulated
time. Simulated time runs freely whether or not the host sends anything.

Host datagrams
~~~~~~~~~~~~~~

Each datagram taken from port P is wrapped into an Ethernet, IPv4 and UDP frame from the host agent's
fixed addresses to the device's reset addresses, built by the agent's own frame builder with a valid
UDP checksum, and queued for the PHY model. The PHY sends the queued frames back to back with the
minimum gap of 12 bytes, at the wire rate of 1000 Mb/s. A payload that is not a whole number of
32-bit words is sent with exactly its own length, so malformed requests reach the device unchanged.

Every frame built is checked before it is queued by a second implementation in ``bridge_socket.cpp``,
which shares no code with the agent's builder: the Ethernet type, the IPv4 version, header length,
protocol, fragment bits and time to live, both lengths against the datagram's, the IPv4 header
checksum, a nonzero UDP checksum over the pseudo-header with an odd last byte padded with zero, the
payload against the datagram, and zero padding up to the minimum frame. A failed check is a testbench
error, and the number of frames checked is printed at the end of the run.

============================  ====================================  ==========
Field                         Host side (testbench)                 Device
============================  ====================================  ==========
MAC                           02:AA:BB:00:00:10                     02:00:00:00:00:01
IPv4 address                  192.168.1.10                          192.168.1.100
UDP port                      50000                                 31249
============================  ====================================  ==========

The address and port that the host sent from are kept, and every later reply goes to the sender of
the most recent datagram. The bridge therefore serves one host at a time.

Device replies
~~~~~~~~~~~~~~

Each frame that the PHY model receives from the device is checked as the host agent checks it:
destination and source MAC, IPv4 version and header length, header checksum, fragment bits,
addresses, time to live, UDP ports, UDP length against the IPv4 length and the UDP checksum when it
is not zero. A failed check is a testbench error. The UDP payload then goes to the host as one
datagram. ARP replies stay in the testbench. The bridge does not look at the request and reply
contents, so tags, order and results are the host's to check.

PHY reset
~~~~~~~~~

The device holds the PHY in reset for 13.1 ms after power-up, which would take about a minute of wall
time before the first frame. The bridge therefore ignores the PHY reset pin, as the CI runs do with
``+phy_reset_ignored``. ``+phy_reset_honoured`` makes the PHY model obey the pin, and ``BRIDGE READY``
then comes after the reset has ended.

Running
-------

::

    build/tb/obj/tb_top +test=bridge +bridge_port=31100 [+usb_stream=FILE] [+bus_record=FILE]

``make tb-build`` builds the binary. Every plusarg of the testbench and its models keeps its meaning,
for example ``+rx_ppm`` or ``+usb_start_us``.

===============================  =======================================================================
Plusarg                          Effect
===============================  =======================================================================
``+bridge_port=P``               data port P and control port P + 1 on 127.0.0.1, required. 0 takes a
                                 free pair
``+usb_stream=FILE``             every byte that the FT232H model takes is appended raw to FILE
``+bus_record=FILE``             one line per stored trace sample, see Trace outputs
``+bridge_wall_s=N``             the run ends as a failure after N seconds of wall time (1,800 by default)
``+phy_reset_honoured``          the PHY model obeys its reset pin
``+timeout_us=N``                an additional limit in simulated time, none by default in this test
``+bridge_plant_checksum=KIND``  spoils the UDP (``udp``) or IPv4 header (``ip``) checksum of the first
                                 frame built, which the frame check must report
===============================  =======================================================================

``make bridge-smoke`` runs ``tests/cases/bridge/bridge_smoke.py`` on the testbench binary with ports
31100 and 31101. The script starts the binary, waits for ``BRIDGE READY``, checks that simulated time
advances while nothing is sent, that an unknown control request gets ``error``, that a request dropped
with ``drop_next 1`` gets no reply within 200 us of simulated time, and that ID reads 0x5A770001. It
then sends ``finish`` and requires exit status 0, ``PASS bridge``, the ``RATE`` lines and two frames
built and checked. The target
runs the script a second time on ports 31102 and 31103 with a wrong ID expectation and fails unless
that run fails. ``BRIDGE_PORT`` moves both pairs of ports.

The host library's own tests run on the bridge too (``mk/host_software_test.mk``, listed in
:doc:`verification`). ``make host-software-cosim-test`` runs a generated workload, loads cut by
``rx_clock_stop`` and ``link_down`` and a trace capture (``tests/host/cosim_test.py``). ``make
host-software-edge-test`` runs ``tests/host/cosim_reset_test.py`` with a driver linked with the library
(``tests/host/cosim_driver.cpp``) in five bridge runs side by side: a core reset in mid-load and in
mid-step, an sdram reset in mid-load and in mid-step, a board reset between steps, loads that rewrite
the pages of a running step, a drain across a ``link_down``, and drains cut by ``usb_clock_stop`` and
by a shortened file.
Two more runs of ``bridge_smoke.py`` with ``--plant-checksum udp`` and ``ip`` must each end with the
frame check's error and no other, and an sdram run with a driver that sends loads one sequence late
must fail. The eight runs took 79 s of wall time, four at a time, on the shared 15-core machine at a
load average of 14 to 20 (``make host-software-edge-test`` without the testbench build). Every run
takes its ports from ``tests/host/free_port.py`` or from the bridge itself, so two of these targets in
different build folders can run at once.

``make host-software-reset-test`` runs three more scripts of ``cosim_reset_test.py``, each on its own
bridge:

=============  ==========================================================================================
Run            Cases and the rule each must follow
=============  ==========================================================================================
``board_cut``  a board reset in mid-load and in mid-step. Loads and steps of the old handle fail with the
               detection, and after a new handle, both banks, the whole cache and the declaration every
               later step equals the model
``domains``    rx, tx and usb resets in mid-load and in mid-step, each through a CONTROL write. The
               library resumes by itself, every load is acknowledged once, no step is lost, the key cache
               flag stays as it was and every step equals the model
``keycache``   a PLL B lock loss during the reload that follows a board reset (review row D17), a board
               reset inside the declaration of a handle that starts at sequence 1 after a core reset
               (D18), and a board reset under a handle that has loaded nothing and sent no step. Both
               declarations must fail with the detection, the last handle must refuse its next step at
               the call, RESET_COUNT must move by exactly the resets of each case, and after each
               recovery the steps equal the model
=============  ==========================================================================================

The board reset of D18 is sent by a proxy when it forwards the declaration's read of CONTROL, armed by
the driver's ``arm`` line just before the call. Three planted runs must fail: ``board_cut`` with a
recovery that declares without reloading, ``domains`` with the driver that sends loads one sequence
late, and ``keycache`` with a driver whose every STATUS and RESET_COUNT reply is held at its first value
(``tests/host/cosim_planted.cpp``), which must fail the D17 and D18 checks themselves. The six runs
took 91 s of wall time, four at a time, on the same machine.

``make host-software-import-test`` imports float16 arrays of 256 tokens of two key heads, written by
``tools/write_npy.py``, runs them through the bridge, compares every result with the model and the
reference (``attnctl compare --each-step``) and compares ``attnctl stats`` with the run's own files:
the load words after the load, and after the run the keys and steps of each engine, the page reads and
fill words, no masked key, no dropped frame and cycle classes that add up. A second run with an
expected key count one too high must fail that check. Both runs took 40 s. ``make host-import-full``
(a release part) does the same with the full context of 32,768 tokens of both heads and two decode
steps (four engine steps of 32,767 and 32,768 keys). It took 9 min 25 s of wall time, of which the load
of 65,536 keys took 305 s and the steps 241 s, with 48.4 ms simulated.

Control port
------------

Port P + 1 takes text datagrams, one command each, and answers every one with one datagram to its
sender. Durations are in microseconds of simulated time. A command is acted on at the poll that takes
it, so within 1 us of simulated time of its arrival.

========================  ==================================  ===================================================
Command                   Reply                               Effect
========================  ==================================  ===================================================
``time``                  ``time <ps>``                       simulated time of the poll, in picoseconds
``rx_clock_stop <us>``    ``ok``                              the PHY's receive clock stops for that long
``link_down <us>``        ``ok``                              the PHY reports the link down for that long
``drop_next <n>``         ``ok``                              the next n host datagrams are dropped
``soft_reset <domain>``   ``ok``                              a REG_WRITE of CONTROL with the reset bit of
                                                              ``core``, ``sdram``, ``rx``, ``tx`` or ``usb``
                                                              and both engine enables (see below)
``board_reset <us>``      ``ok``                              reset_button_n is held low for that long, and
                                                              the SDRAM model loses its contents
``lock_loss <p> <us>``    ``ok``                              PLL ``a``, ``b`` or ``c`` reports no lock for
                                                              that long. With ``b`` the SDRAM model loses
                                                              its contents
``usb_clock_stop <us>``   ``ok``                              the FT232H model's CLKOUT stops for that long,
                                                              and the bytes drained so far are noted
``storing``               ``storing <s> <c> <b> <n>``         trace capture state, see Trace outputs
``finish``                ``ok``                              the run ends with the rate report and its verdict
anything else             ``error``                           none
========================  ==================================  ===================================================

The soft reset is a frame like any host request. It is built with the host agent's addresses and the
tag 0xB51D, checked like the other frames and queued behind the frames already waiting for the PHY,
so it acts when the device takes the write, some microseconds after the command. In the ``domains``
run the reply came 2.5 us after the command on an idle port and 14.4 us after it in the middle of
loads. The reply stays in the testbench and is noted in the log. The write is lost like a host's
write during an outage, and the command is then answered with ``error``. A write of CONTROL sets the
engine enables, so a host that has cleared one finds it set again.

A transmit reset, a board reset and a PLL C lock loss cut the frame on the wire. The PHY model
accepts a cut frame from the command until 8 us after the reset ends (for the soft reset, after its
write has left the queue).

A PLL B lock loss resets the memory path and sets the key cache flag as the board reset does, and its
loss of the SDRAM contents stands for a loss longer than the refresh allows. A board reset closes the
SDRAM model's open rows. The controller leaves a row that was open at the reset open through its
power-up wait, longer than tRAS maximum, which can spoil only contents already lost.

A receive clock stop or a link drop cuts the frame that the PHY is sending at that moment, discards
the frames still queued for it, and drops every host datagram that arrives before the outage ends, as
a host's network interface would lose them. A second command during an outage extends it to the later
end. ``drop_next`` sets the count, it does not add to it. The counts of datagrams sent, dropped on
command and lost in outages are printed at the end of the run.

Simulated time and host time-outs
---------------------------------

Every time-out of the host library is measured with a clock that the caller can replace.
``attnctl --sim-clock 127.0.0.1:<P + 1>`` sets a clock that sends ``time`` to the control port and
reads the reply, so a time-out of the library lasts the same simulated time as it would last on the
board. The library waits on its socket in slices of at most 10 ms of wall time and reads the clock
again after each one. The answer is at most 1 us of simulated time old, because the port is polled
every microsecond.

Simulated time runs about four thousand times slower than real time (see Speed). The library's
default reply time-out of 0.2 s therefore lasts about 14 minutes of wall time, and a lost reply stalls the
run for that long before the resend. A register read takes 4 us of simulated time from the datagram
to the reply, so co-simulation runs that lose replies on purpose should set a reply time-out near 1 ms (``--reply-timeout 0.001``), which is
still far above the round trip. A step of 32,768 keys takes 13.1 ms at 16 cycles a key, well inside
the default step time-out.

Trace outputs
-------------

With ``+usb_stream=FILE`` every byte that the FT232H model takes from the device is appended to FILE,
unchanged and in order, and the file is flushed within 1 us of simulated time of the byte. The file
holds the drained captures as the host would read them from the chip (:doc:`trace`, Drain).

With ``+bus_record=FILE`` the bridge writes one line for every core cycle in which the trace capture
stores a sample entry of its selected group, that is a cycle in which capture is storing, the selected
qualifier (after the unit's two-stage probe pipeline) is high and the entry is committed to the
buffer::

    <core cycle>,<group>,<32 hex digits>

The core cycle counts the rising edges of the testbench's ``core_clk`` since time zero, so the
difference between two lines is exactly the number of core cycles between the two samples. The group
is the one latched at arming, as in the drain header, and the hex digits are the 128-bit sample,
most significant first. Wrap entries are not written, and a sample that no longer fits after the
trigger is not written either, because neither is a stored sample. The lines are read from the
capture logic inside the trace unit (``dut.trace.capture``), sampled at the falling edge of
``core_clk``.

The ``storing`` command tells the host when capture is storing. Its reply holds four decimal numbers:
1 while the capture stores (capture states first condition, second condition and post-trigger, see
:doc:`trace`) and 0 otherwise, the current core cycle, the core cycle in which storing last began
(-1 if it never did), and the number of bus record lines written so far. The testbench also prints a
note when storing starts and when it stops. A sample stored in the line's core cycle C carries the
timestamp ``(C - B) mod 32768``, with B the cycle in which storing began, so the record and the
drained entries can be matched one to one.

End of run
----------

``finish`` first answers ``ok``, then the testbench prints the rate monitor's figures as the long runs
do, a summary of the bridge's traffic and speed, the usual end-of-test notes, and ``PASS bridge`` or
``FAIL bridge: ...``. The verdict is the testbench's error count, as in every other test, so a fault
seen by the PHY or SDRAM model, a bad reply frame, a rate monitor error or a pin check fails the run.
Reaching ``+bridge_wall_s`` is an error and ends the run the same way.

=================================================  ============================================================
Line                                               Content
=================================================  ============================================================
``RATE engine <e>: ... cycles a key, ... keys/s``  steps, runs, keys and cycles at the engine's key issue
``RATE engine <e>: idle cycles ...``               idle cycles at step boundaries inside runs, and inside steps
``RATE engine <e> step <i>: ...``                  each step that starts a new run or follows with idle cycles
``RATE keys per second at the engines ...``        the two engines' rates added, against 5.0 M
``RATE sdram use ...``                             SDRAM bytes a second from the first to the last key scored
``RATE sdram use over the run ...``                SDRAM bytes a second from ``BRIDGE READY`` to the finish
=================================================  ============================================================

The rates are reported, not checked, because a co-simulated workload need not keep the engines full.
A run in which no key is scored prints ``RATE sdram use unmeasured: no key scored``.

Speed
-----

The bridge costs the simulation almost nothing. The poll is one ``poll()`` call on both sockets and a
read of the monotonic clock each microsecond of simulated time, and a profile of an idle run put all
kernel and socket time together at 0.2% of the wall time. The other tests run at the same speed with
and without the bridge compiled in (the smoke test at 304 to 310 us a second either way). The figures
below were measured with the commit that added the bridge, on the 15-core machine shared with other
simulations and place-and-route runs, from the bridge's own figure at the finish and from ``time``
requests around each phase.

=============================================================  ===================================
Phase                                                          Simulated time per wall second
=============================================================  ===================================
idle after ``BRIDGE READY``, no datagrams                      242 us
128 loads of 32 keys back to back, 12 in flight                224 us
12 steps of 1,024 keys on both engines at 5.0 M keys/s          213 us
whole run of 5.4 ms with a trace capture and drain             225 us
netlist build (``+define+NETLIST``), idle                      8 us
=============================================================  ===================================

Limits
------

- The bridge serves one host, the sender of the most recent datagram, and answers ARP only at
  bring-up. It never sends an ARP request of its own.
- Datagrams are not fragmented. A datagram above 1,472 bytes is sent as one frame longer than the
  Ethernet maximum, and one above 2,048 bytes is dropped with a note.
- The frames waiting for the PHY form an unbounded queue, so a burst from the host is never lost to
  congestion, only to an outage or ``drop_next``.
- The testbench does not compare step results with the bit-exact model in this test, because it does
  not know the host's keys and queries. ``attnctl compare`` does that on the host.
- The netlist build (``+define+NETLIST``) compiles the bridge and runs it, but has neither the rate
  monitor nor the trace unit's hierarchy: it prints ``RATE unavailable: no rate monitor in this
  build``, answers ``storing`` with ``error`` and fails a run given ``+bus_record``.
- A fixed port is taken as given, and a second run on the same port fails at start with an error from
  the bind. The make targets give the bridge a free pair found by ``tests/host/free_port.py`` just
  before the start, or port 0, so only a process that binds the pair in that instant can collide.
  A datagram that another process sends to a bridge's port is served as the host's, so on a shared
  port a planted checksum can fall on the other process's request while the test's own is answered.
