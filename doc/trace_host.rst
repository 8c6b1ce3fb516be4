Trace from the host
===================

The host sets up the trace unit (:doc:`trace`) with ``attnctl trace`` through ordinary register
accesses over the host port, and receives the drained capture on a second cable, from the FT232H. The
bytes that the host reads from the FT232H are kept in a file, unchanged, and ``attnctl trace decode``
turns that file into captures, a CSV file and a VCD file. The decoder is the C API in
``host/include/attn_trace.h`` (``host/lib/trace_decode.cpp``), so other programs can use it as well.
On a board, ``attn_capture`` reads the chip in synchronous 245 FIFO mode and appends every byte
received to the file (Capture on a board below). It has not been run on hardware.

Commands
--------

Every command except ``decode`` needs a board (``attnctl --board ADDRESS:PORT trace ...``). Commands
that write TRACE_CONTROL first read it and write bit 8 (automatic drain) back as read, so that no
command changes the automatic drain by accident. Bits 0 to 4 are written as 1 only for the command
given.

=======================  ==============================================================================
Command                  Action
=======================  ==============================================================================
``trace set``            writes the configuration registers below; refused (exit status 1) while the
                         capture state is arming, first, second or post-trigger
``trace arm``            writes TRACE_CONTROL bit 0, then prints ``capture N armed`` with the capture
                         number read back from TRACE_STATUS
``trace trigger``        writes TRACE_CONTROL bit 2 (software trigger)
``trace stop``           writes TRACE_CONTROL bit 1
``trace drain``          writes TRACE_CONTROL bit 3; refused unless the capture state is done
``trace abort``          writes TRACE_CONTROL bit 4 (abandons a drain)
``trace status``         reads every trace register and prints one ``name value`` line each
``trace wait``           polls TRACE_STATUS until the capture is done and no drain runs
``trace decode``         decodes a stream file, needs no board
=======================  ==============================================================================

``trace set --group G`` always writes TRACE_GROUP. The other options write their register only when
given. Numbers are decimal, except the sequence and the comparator words, which are hexadecimal with or
without ``0x``.

=======================  ======================  ===========================================================
Option                   Register                Value
=======================  ======================  ===========================================================
``--group G``            TRACE_GROUP             0 to 7, required
``--pre N``              TRACE_PRE_TRIGGER       0 to 4,095
``--post N``             TRACE_POST_TRIGGER      0 to 8,191 (the unit treats 0 as 1 and cuts the count to the
                                                 room left)
``--sequence HEX``       TRACE_SEQUENCE          32 bits as the register holds them
``--a-value W0,...``     TRACE_A_VALUE_0 to _3   one to four words, W0 is bits 31 to 0, missing words are 0;
                                                 all four registers are written
``--a-mask``             TRACE_A_MASK_0 to _3    the same
``--b-value``            TRACE_B_VALUE_0 to _3   the same
``--b-mask``             TRACE_B_MASK_0 to _3    the same
``--auto-drain 0|1``     TRACE_CONTROL           bit 8 alone, so no command bit is written
=======================  ======================  ===========================================================

For example, a capture of engine 0's key stream that triggers on the first read of page-store address
0x1800, with 16 entries kept before it:

.. code-block:: none

   attnctl --board 192.168.1.100:31249 trace set --group 0 --pre 16 --post 256 --sequence 10 \
       --a-value 0,0,6000 --a-mask 0,0,fffc
   attnctl --board 192.168.1.100:31249 trace arm
   attnctl --board 192.168.1.100:31249 trace wait

The key stream's address field occupies bits 79 to 66 (table below), so address 0x1800 is 0x6000 in
word 2, and the mask covers bits 66 to 79. TRACE_SEQUENCE = 0x10 passes the first step at once and
fires on the first match of comparator A.

``trace status`` prints these lines, in this order:

====================  =======================================================================
Name                  Value
====================  =======================================================================
``capture_state``     idle, arming, first, second, post or done
``capture_number``    TRACE_STATUS bits 31 to 16, decimal
``triggered``         0 or 1
``stopped``           0 or 1 (stopped by TRACE_CONTROL)
``entries``           TRACE_CAPTURE entries, decimal
``trigger_index``     decimal, or ``none`` when TRACE_CAPTURE bit 31 is low
``drain_state``       idle, link_wait, link_request, link_clear, link_release, send or empty
``drain_active``      0 or 1
``drain_waiting``     0 or 1 (waiting for the USB side)
``automatic_drain``   0 or 1
``group``             the number and name of the probe group
``pre_trigger``       decimal
``post_trigger``      decimal
``sequence``          8 hexadecimal digits
``a_value`` ...       ``a_value``, ``a_mask``, ``b_value``, ``b_mask``: four words W0 to W3,
                      8 hexadecimal digits each, separated by commas
====================  =======================================================================

``trace wait [--timeout SECONDS]`` returns once two reads of TRACE_STATUS in a row show the capture
state done and no drain active. A drain is no longer active once the chip has taken its last byte
(:doc:`trace`, Completion). One read is not enough, because a read can fall in the cycle between the
end of a capture and the start of its automatic drain. With the automatic drain off, the command
returns as soon as the capture is done. It reads TRACE_STATUS about every millisecond, fails at once
when the capture state is idle, reads again after a read that timed out (a dropped link does not stop
the drain, which goes over USB), and fails after the time-out (60 s of wall-clock time by default) with
the capture and drain states and whether the drain is waiting for the USB side. In co-simulation the
time-out is still wall-clock time, so it stands for much less simulated time than on a board.

Each command exits with 0 on success, 1 on an error returned by the library, a refused command, a time-out
or a decoding error, and 2 on bad usage. A library error is printed with ``attn_result_text`` and
``attn_last_error``.

Capture on a board
------------------

``attn_capture`` (``host/capture``) reads the FT232H through libftdi and appends every data byte it
receives to a file, in the order received and with nothing added, so the file is the stream that
``attnctl trace decode`` takes. ``make host-capture`` builds it into ``build/host``. It needs the Debian
package libftdi1-dev, found through pkg-config, and the build stops with a message naming the package
when either is missing. The program has not been run on hardware. On the working tree of 2026-12-22 it
was run without a chip (status 3), and its set-up and reads were run against a stand-in for libftdi
loaded in place of the library, with a 128,088-byte stream of three drains that ``attnctl trace
decode`` read back whole. CI builds it and checks its usage handling (``make capture-build-check``).

Set-up
~~~~~~

The FT232H enters synchronous FIFO mode only when its EEPROM selects 245 FIFO mode, which the chip
reads at power-up, and the host then sets the synchronous FIFO bit mode. The program checks the EEPROM
and sets the chip up in this order:

==============  ===================================================  ===========================================
Step            libftdi call                                         Setting or check
==============  ===================================================  ===========================================
open            ``ftdi_usb_open_desc_index``, or with ``--bus``      the open resets the chip, which clears its
                ``ftdi_usb_find_all`` and ``ftdi_usb_open_dev``      buffers
chip            member ``type`` of ``ftdi_context``                  ``TYPE_232H``
EEPROM          ``ftdi_read_eeprom``, ``ftdi_get_eeprom_value``      not blank (``CHIP_SIZE`` above 0), checksum
                (``CHIP_SIZE``), ``ftdi_eeprom_decode``,             correct, channel type ``CHANNEL_IS_FIFO``
                ``ftdi_get_eeprom_value`` (``CHANNEL_A_TYPE``)
bit mode        ``ftdi_set_bitmode``                                 mask 0xFF, ``BITMODE_RESET``, 10 ms later
                                                                     ``BITMODE_SYNCFF`` (0x40)
latency timer   ``ftdi_set_latency_timer``                           2 ms
transfer size   ``ftdi_read_data_set_chunksize``                     16,384 bytes
flow control    ``ftdi_setflowctrl``                                 ``SIO_RTS_CTS_HS``
reads           ``ftdi_read_data``                                   65,536-byte buffer
==============  ===================================================  ===========================================

The bit mode sequence, the latency timer and the flow control follow the set-up code of the FTDI
application note FT2232H Used In An FT245 Style Synchronous FIFO Mode (AN_130), written for FTDI's own
driver. Its USB transfer size of 64 KiB becomes libftdi's read chunk size, which libftdi limits to
16,384 bytes on Linux (libftdi1 1.5 API documentation, ftdi.c, ``ftdi_read_data_set_chunksize``).
``ftdi_read_data`` removes the two status bytes at the start of every USB packet, returns 0 when the
chip had no data before its latency timer ran out, and returns a libusb error code, or -666 for a
device that is gone, when a transfer fails (the same documentation, ``ftdi_read_data``). The chip's
buffers are not purged after the mode change, because the drain may already be writing.

The reads run one USB transfer at a time, so the rate stays below what the chip can reach. The rate has
not been measured. A slow host only stretches a drain, because the trace unit writes only while TXE#
is low.

The chip stays in synchronous FIFO mode when the program ends. The trace unit can then still move bytes
into the chip, up to its buffer, and the next run's open clears them. Bytes read past a byte limit are
lost in the same way. A run should therefore start before the drain and end after ``attnctl trace
wait`` returns, or stop at a byte limit that ends a drain (73,746 bytes for one full capture). A drain
cut at the end of a run is decoded with ``--resync`` as a cut drain (Cut drains below).

Command
~~~~~~~

``attn_capture [OPTIONS] OUTPUT`` runs until a limit is reached or SIGINT or SIGTERM arrives.

=====================  ==========================================================================
Option                 Meaning
=====================  ==========================================================================
``--bytes N``          stop once N bytes are written by this run (decimal, 1 to 2^63 - 1)
``--seconds S``        stop at the first check after S seconds (decimal, above 0, at most 10^9)
``--device VID:PID``   hexadecimal vendor and product id, 0403:6014 by default
``--serial TEXT``      only the chip with this serial number string
``--index N``          the N-th matching chip, from 0 (0 by default, at most 127)
``--bus BUS:ADDRESS``  the chip with the vendor and product id at this USB bus and device number
                       (decimal, as ``lsusb`` prints them), never with ``--serial`` or ``--index``
``--quiet``            no progress or summary lines
``--help``             prints the usage on stdout and exits with 0
=====================  ==========================================================================

The options are parsed before anything is opened. OUTPUT is then opened before the device, created if
missing (mode 0666 less the umask) and never truncated, so the bytes of a run follow any content it
already has. Progress goes to stderr about once a second (``attn_capture: N bytes in S s``). A run that
ends with status 0 prints a summary, for example ``attn_capture: byte limit reached, 73746 bytes in 1.2
s``, followed by ``, M bytes after the limit dropped`` when a read went past the limit. ``--quiet``
suppresses both kinds of line. Errors always go to stderr, one line each, starting with
``attn_capture:``.

======  ====================================================================================
Status  Cause
======  ====================================================================================
0       the byte limit or the time limit was reached, or SIGINT or SIGTERM stopped the run
1       a chip was found but could not be opened or set up (USB permissions, another program
        holding it, a failed EEPROM read or set-up call)
2       bad usage: an unknown option, a missing or bad value, no OUTPUT or more than one,
        ``--bus`` with ``--serial`` or ``--index``
3       no matching chip
4       the device is not an FT232H, or its EEPROM is blank, fails its checksum or does not
        select 245 FIFO mode
5       a read failed during the capture (the chip was unplugged, lost power or stopped
        answering)
6       OUTPUT could not be opened, written or closed
======  ====================================================================================

With status 2 OUTPUT is not opened, and with status 1, 3 or 4 it is opened but nothing is written.
When the capture has started, the file holds the following:

==============  ===============================================================================
Stop            Content written by the run
==============  ===============================================================================
byte limit      exactly N bytes, the rest of the last read being dropped and counted
time limit      every byte read, with the limit checked before each read, so the run can end up to
                one read after it (a read returns once its buffer is full or the chip has had no
                data for a latency period, and after libftdi's read time-out of 5 s when the chip
                stops answering)
signal          every byte read, with the signal checked like the time limit
read error      every byte read before the failing read
output error    the bytes that the system accepted before the failing write
==============  ===============================================================================

Stream interface
~~~~~~~~~~~~~~~~

The read loop, the limits and the file handling are in ``host/capture/capture_stream.cpp`` behind
``host/capture/capture_stream.h``. Both need only C++17 and POSIX, so they build and run without
libftdi or a chip. The program passes ``ftdi_read_data`` as the read function. ``CaptureRead`` is
``std::function<int(unsigned char* buffer, int size)>`` with the contract of ``ftdi_read_data``: it
places 0 to ``size`` bytes at ``buffer`` and returns their count, or returns a negative error code.

=========================  ============================================================================
Function                   Action
=========================  ============================================================================
``capture_open_output``    ``open(2)`` of the path with ``O_WRONLY | O_CREAT | O_APPEND | O_CLOEXEC``
                           and mode 0666, returning the descriptor, or -1 with ``errno`` set
``capture_stream``         runs the loop below on a descriptor and returns a ``CaptureResult``
``capture_exit_status``    0 for ``byte_limit``, ``time_limit`` and ``interrupted``, 5 for
                           ``read_error``, 6 for ``output_error``
``capture_stop_text``      ``byte limit reached``, ``time limit reached``, ``stopped by a signal``,
                           ``read error`` and ``output error``, in the same order
=========================  ============================================================================

``CaptureSettings`` holds the settings:

=======================  =======  ======================================================================
Field                    Default  Meaning
=======================  =======  ======================================================================
``byte_limit``           0        bytes to write before stopping, 0 for no limit
``time_limit_s``         0        seconds from the start, 0 for no limit
``read_size``            65,536   the ``size`` passed to every read
``progress_interval_s``  1.0      least time between the start or a progress call and the next call
``clock``                empty    returns seconds (``std::chrono::steady_clock`` when empty)
``stop_requested``       empty    returns true to stop (never when empty)
``progress``             empty    called with the bytes written and the seconds since the start
=======================  =======  ======================================================================

``CaptureResult`` holds the outcome:

===================  ==========================================================================
Field                Content
===================  ==========================================================================
``stop``             ``CaptureStop``: ``byte_limit``, ``time_limit``, ``interrupted``,
                     ``read_error`` or ``output_error``
``bytes_written``    bytes written to the descriptor
``bytes_discarded``  bytes read but not written because of the byte limit
``reads``            calls of the read function, a failing one included
``empty_reads``      reads that returned 0
``read_code``        the value that a failing read returned, else 0
``error_number``     ``errno`` of a failed write or close, else 0
``seconds``          the clock at the stop minus the clock at the start
===================  ==========================================================================

``capture_stream`` throws ``std::invalid_argument`` before it reads, writes or closes anything when the
read function is empty, ``read_size`` is below 1, or ``time_limit_s`` or ``progress_interval_s`` is
negative or not a number. Otherwise it reads the clock once (``start``) and repeats these steps:

#. It reads the clock once (``now``). When ``progress`` is set and ``now`` is at least
   ``progress_interval_s`` after the start or the previous progress call, it calls ``progress`` with
   ``bytes_written`` and ``now - start``.
#. It stops with ``interrupted`` when ``stop_requested`` is set and returns true.
#. It stops with ``time_limit`` when ``time_limit_s`` is above 0 and ``now - start`` is at least
   ``time_limit_s``.
#. It calls the read function once with ``read_size`` and counts the call in ``reads``.
#. A result below 0 or above ``read_size`` stops the loop with ``read_error`` and is kept in
   ``read_code``. Nothing of that read is written.
#. A result of 0 is counted in ``empty_reads``, and the loop goes back to step 1.
#. With a byte limit, the bytes beyond ``byte_limit - bytes_written`` are counted in
   ``bytes_discarded`` and dropped. The others are written with ``write(2)``, which is called again
   after a short write or ``EINTR``. A write that fails, or writes nothing, stops the loop with
   ``output_error`` and ``errno`` (``EIO`` when nothing was written) in ``error_number``, and
   ``bytes_written`` counts every byte that the writes accepted.
#. When ``bytes_written`` reaches a byte limit above 0, the loop stops with ``byte_limit`` without
   another read.

At every stop it reads the clock once more for ``seconds`` and closes the descriptor. A failed
``close`` turns a ``byte_limit``, ``time_limit`` or ``interrupted`` stop into ``output_error`` with
``errno`` in ``error_number``. The clock is thus read once at the start, once per pass through step 1
and once at the stop. Nothing is buffered in the process, so after any stop the file holds the bytes
counted in ``bytes_written``, in the order read.

Stream
------

The decoder reads the stream as a sequence of drains. A drain is one header frame followed by the
number of entry frames that the header gives, each frame 18 bytes, as the Drain section of
:doc:`trace` defines them. A capture drained twice appears twice, and every drain is decoded on its
own. A header frame is accepted only when all of the following hold, because the drain logic sends
nothing else:

* bytes 0 to 3 are ``TRCE``;
* the entry count N is at most 4,096;
* byte 8 bits 7 to 2, byte 9 bits 7 to 3 and bytes 12 to 17 are zero;
* the triggered or the stopped flag is set (only a finished capture is drained);
* without the triggered flag the trigger index is 0xFFFF;
* with it the trigger index is at most N and below 4,096 (it equals N when the trigger entry was not
  stored).

An entry frame holds the 128-bit data in bytes 0 to 15, the timestamp's low byte in byte 16, and the
type bit (bit 7) with the timestamp's upper seven bits in byte 17. The entries of a whole drain must
also pass these checks:

* a wrap entry has data bits 127 to 32 zero and a count of at least 1, and is followed by a sample
  with the same timestamp, because the unit writes the two in the same cycle;
* a sample has zero in every bit above its group's width (table below);
* a sample that follows a sample has a larger timestamp, because no wrap entry means no wrap.

The first entry of a drain may be a wrap entry or a sample, since the pre-trigger ring and the
pre-trigger cut can drop the entries before it.

Cycles
------

Each entry gets a cycle number, counted in core cycles from the first entry of its drain, which is
cycle 0. The rule follows ``trace_capture``. Its timestamp counts core cycles from the start of storing
modulo 32,768, and its wrap count counts the cycles since the previous stored entry in which the
timestamp was 0x7FFF, so it includes a wrap in the cycle of the previous sample itself. For an entry
e after entry p (the entry just before it):

* e is a sample and p a sample: cycle(e) = cycle(p) + t(e) - t(p);
* e is a wrap entry with count W: cycle(e) = cycle(p) + 32,768 W + t(e) - t(p);
* e is the sample after a wrap entry: cycle(e) = cycle(p), the same cycle.

A wrap entry therefore shares the cycle of its sample, and the wrap count of a first entry is not used.
For example, samples at timestamps 32,000 and 100 with a wrap entry of count 2 between them are
32,768 x 2 + 100 - 32,000 = 33,636 cycles apart. A count of 0xFFFF_FFFF is saturated: the gap was at
least that long, the cycles from that entry on are lower bounds, and the decoder clears
``cycles_exact`` for the drain (``wrap count saturated`` in the summary). The cycle of the trigger entry
is kept as ``trigger_cycle``, or -1 when the trigger entry was not stored.

Cut drains
----------

A core reset in mid-drain ends the stream early, possibly inside an entry, and the next drain begins
with a new header. A usb reset cuts the stream as well, and the drain then starts again from its header
(:doc:`trace`, Resets). The decoder has two modes for such a stream.

By default the decoder is strict. A stream that does not match the layout above exactly returns an
error, with the byte offset and a message, and the drains decoded before the fault are returned for
inspection. A valid header frame that starts at any byte offset inside a drain's expected length gives
``ATTN_TRACE_CUT``. The stream ending before a drain's last entry gives ``ATTN_TRACE_TRUNCATED``.

With ``ATTN_TRACE_RESYNC`` (``--resync``), the decoder applies one rule. At every point where a header
is expected, it takes the header there if it is valid. Otherwise the bytes up to the next valid header
at any byte offset, or to the end of the stream, are recorded as a gap. For each drain it takes the
first valid header that starts inside the drain's expected length as the start of the next drain,
and the drain ends there as a cut drain. A drain whose stream ends early is also cut. A cut drain
keeps its header, its whole entries (``received``) and the count of bytes after them
(``discarded_bytes``). Its entries are not checked and are never written to the CSV or VCD file,
because its last entry can hold a byte that the FT232H took from the released bus during the reset.
Every cut drain and every gap is listed in the summary, so nothing is dropped without a report. A
whole drain with a faulty entry is still an error in this mode.

A header can only be mistaken for data if a sample holds ``TRCE`` and six zero bytes at the right places,
which the rule above then treats as a cut. The checks on the header fields make this unlikely, but the
decoder cannot exclude it.

Probe groups
------------

The decoder holds the field layout of every group as ``rtl/top/attn_subsystem.sv`` builds the
``probe_data`` buses. Fields are listed from the most significant, bits not listed are zero. A field
of 2 bits named after a per-engine signal holds engine 1 in its upper bit.

=====  =======================================  ============================================================
Group  Name                                     Fields, bits
=====  =======================================  ============================================================
0, 1   engine 0 or 1 key stream                 ``address`` 79:66, ``corrected`` 65, ``uncorrectable`` 64,
                                                ``data`` 63:0
2, 3   engine 0 or 1 result stream              ``last`` 33, ``ready`` 32, ``data`` 31:0
4      page fetch, fill, release and load       ``fetch_valid`` 100:99, ``fetch_ready`` 98:97,
       writes                                   ``fetch_page_1`` 96:82, ``fetch_key_count_1`` 81:76,
                                                ``fetch_page_0`` 75:61, ``fetch_key_count_0`` 60:55,
                                                ``page_fill_done_valid`` 54:53, ``page_fill_done_slot_1``
                                                52:47, ``page_fill_done_slot_0`` 46:41,
                                                ``page_release_valid`` 40:39, ``page_release_slot_1``
                                                38:33, ``page_release_slot_0`` 32:27,
                                                ``load_write_event_valid`` 26, ``load_write_event_page``
                                                25:11, ``load_write_event_first_slot`` 10:6,
                                                ``load_write_event_count`` 5:0
5      load commands and data                   ``load_command_valid`` 112, ``load_command_ready`` 111,
                                                ``load_data_valid`` 110, ``load_data_ready`` 109,
                                                ``load_done_valid`` 108, ``memory_ready`` 107,
                                                ``memory_reset_event`` 106, ``load_command_page`` 105:91,
                                                ``load_command_first_slot`` 90:86, ``load_command_count``
                                                85:80, ``load_data`` 79:48, ``load_command_sequence`` 47:16,
                                                ``load_done_sequence`` 15:0 (its low 16 bits)
6      step dispatch                            ``step_valid`` 122:121, ``query_valid`` 120:119,
                                                ``step_bank`` 118, ``step_tag`` 117:102, ``step_key_count``
                                                101:85, ``step_base_page`` 84:70, ``step_window_count``
                                                69:64, ``step_depends_on`` 63:32, ``step_query_position``
                                                31:0
7      register bus                             ``reg_valid`` 92, ``reg_write`` 91, ``reg_hit`` 90,
                                                ``reg_address`` 89:74, ``reg_write_data`` 73:42,
                                                ``reg_read_data`` 41:10, ``bank_in_use`` 9:8,
                                                ``engine_enable`` 7:6, ``step_queue_full`` 5:4,
                                                ``step_accept_ready`` 3:2, ``engine_clock_request`` 1:0
=====  =======================================  ============================================================

The widths of the groups are 80, 80, 34, 34, 101, 113, 123 and 93 bits. ``attn_trace_group`` returns
the table of one group and ``attn_trace_field_value`` extracts a field of up to 64 bits from an entry.

Decode output
-------------

``attnctl trace decode STREAM.bin [--csv OUT.csv] [--vcd OUT.vcd] [--capture N] [--drain K]
[--resync]`` prints one line per drain, and one per gap, then writes the files that are asked for:

.. code-block:: none

   drain 0 offset 0 capture 1 group 0 entries 200 trigger_index 0 triggered cycles 705
   drain 1 offset 3618 capture 2 group 0 entries 12 trigger_index none stopped cut after 5 entries and 7 bytes
   gap offset 3715 bytes 3 discarded

``cycles`` is the cycle of the last entry plus one. Only whole drains are written. ``--capture N``
selects the drains whose header carries capture number N, ``--drain K`` the K-th drain of the stream
(counted from 0), and without either every whole drain is selected. The CSV file holds every selected
drain, which must all belong to one probe group. The VCD file holds the last selected drain and the
command names it (``vcd drain K``) when more than one was selected. With an output asked for and no
whole drain selected, the command fails.

The CSV file has a header line and then one line per entry:

=================  ==================================================================================
Column             Content
=================  ==================================================================================
``drain``          index of the drain in the stream, from 0
``capture``        capture number from the header, decimal
``index``          index of the entry in the drain, from 0
``cycle``          cycle number (Cycles above), decimal
``type``           ``sample`` or ``wrap``
``timestamp``      15-bit timestamp, decimal
``wraps``          wrap count of a wrap entry, decimal, empty for a sample
``trigger``        1 on the entry at the trigger index, else 0
one per field      the group's fields in the order of the table above, lower-case hexadecimal
                   without a prefix, zero-padded to the field's width in digits, empty for a wrap entry
=================  ==================================================================================

The VCD file has one scope named after the group (for example ``engine_0_key_stream``) with one wire per
field, a wire ``sample`` that is 1 in every cycle with a sample and 0 otherwise, and a wire ``trigger``
that is 1 in the trigger entry's cycle. A field holds its last sampled value until the next sample and
is unknown before the first one. The time scale is 1 ns and a cycle c is written at time 25 c, one core
cycle of 25 ns per cycle number. A time scale of 25 ns would make the time equal to the cycle number,
but the VCD format allows only 1, 10 and 100 as its magnitude. The first line is a comment that names
the capture, the drain and the group.

Decoder API
-----------

==========================  ===========================================================================
Function                    Use
==========================  ===========================================================================
``attn_trace_decode``       decodes a byte buffer; flags 0 or ``ATTN_TRACE_RESYNC``
``attn_trace_decode_file``  reads a file and decodes it
``attn_trace_free``         frees a stream
``attn_trace_write_csv``    writes the CSV file for a list of drain indices
``attn_trace_write_vcd``    writes the VCD file of one drain
``attn_trace_group``        the field table of a group, NULL outside 0 to 7
``attn_trace_field_value``  one field of an entry
``attn_trace_status_text``  the name of a status
==========================  ===========================================================================

The decode calls return a stream even when they fail, unless an argument is NULL. The stream holds the
status, the byte offset of the fault and a message, the drains decoded up to the fault (a truncated
drain is included with ``cut`` set) and the gaps. Each drain (``attn_trace_capture``) holds the header
fields, ``cut``, ``received``, ``discarded_bytes``, ``cycles_exact``, ``trigger_cycle`` and its entries.
Each entry holds ``data[4]`` (word w holds bits 32 w + 31 to 32 w), ``timestamp``, ``type`` and
``cycle``.

============================  ====================================================================
Status                        Cause
============================  ====================================================================
``ATTN_TRACE_OK``             decoded
``ATTN_TRACE_EMPTY``          the stream holds no bytes
``ATTN_TRACE_UNKNOWN_DATA``   a header was expected and the frame does not start with ``TRCE``
``ATTN_TRACE_BAD_HEADER``     a frame starts with ``TRCE`` and fails another header check
``ATTN_TRACE_TRUNCATED``      the stream ends inside a drain or inside a header frame
``ATTN_TRACE_BAD_ENTRY``      an entry of a whole drain fails a check
``ATTN_TRACE_CUT``            a valid header starts inside a drain (strict mode)
``ATTN_TRACE_ARGUMENT``       a NULL argument, an unknown or cut drain, or drains of two groups
``ATTN_TRACE_FILE``           a file cannot be read or written
============================  ====================================================================

Verification
------------

The decoder was checked end to end in co-simulation. The top-level testbench in bridge mode
(``+test=bridge``) writes the bytes that the FT232H model receives to ``+usb_stream`` and every sample
stored to ``+bus_record``, one line ``cycle,group,bus`` with the core cycle and the 128-bit bus in 32
hexadecimal digits. Captures were set up and drained through the bridge, decoded, and every decoded
sample was compared with the bus record. The bus was rebuilt from the CSV's field columns with a
layout parsed from ``rtl/top/attn_subsystem.sv``, so the field table was checked against the RTL
together with the stream's bit positions. Every difference of decoded cycles matched the recorded one,
and no sample recorded between the first and last decoded sample was missing. The captures covered all
eight groups, with loads and steps running for groups 0 to 6, and included wrap entries, a comparator
trigger, a software trigger, a stop before the trigger and a repeated drain. The VCD files were read
back and compared with the CSV files.

No stream of these runs is kept in the project. ``make host-software-cosim-test`` repeats one of them in CI:
a capture of group 0 with 300 samples after a comparator trigger is drained through the bridge, decoded by
``attnctl trace decode`` and matched sample by sample, with its cycle differences, to the bus record.

``make host-software-edge-test`` cuts drains in co-simulation, once by stopping the FT232H model's
clock in mid-drain and once by shortening a drained file at five offsets, and checks that ``--resync``
gives exactly the whole entries of each cut drain (:doc:`verification`). No board was used.
