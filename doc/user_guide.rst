User guide
==========

The board is used from a host on the same gigabit Ethernet segment, with ``attnctl`` (built by ``make
host-software`` into ``build/host``) or with programs linked against ``libattnhost.a``
(:doc:`host_software`). This chapter brings a board up, loads a key cache, runs steps, checks their
results and takes a trace. Every session below also runs unchanged against the co-simulated device
(:doc:`cosimulation`), and the examples are written for it.

Only one host process may talk to a board at a time, because the board answers the latest requester.

Board address
-------------

The board answers ARP and UDP at 192.168.1.100, port 31249 (0x7A11), until IP_ADDRESS and UDP_PORT are
written. ``attnctl`` takes the address from ``--board`` or from ``ATTN_BOARD``, and a clock for its
time-outs from ``--sim-clock`` or ``ATTN_SIM_CLOCK``. On a board, set ``ATTN_BOARD`` to its address and
leave ``ATTN_SIM_CLOCK`` unset. In co-simulation the testbench is started first, and both variables
name its two loopback ports:

.. code-block:: console

   $ mkdir -p build/guide
   $ build/tb/obj/tb_top +test=bridge +bridge_port=31000 +usb_stream=build/guide/trace.bin &
   $ export ATTN_BOARD=127.0.0.1:31000
   $ export ATTN_SIM_CLOCK=127.0.0.1:31001

The testbench prints ``BRIDGE READY 31000`` once the device is up and listening.

Bring-up
--------

After power-up the board comes up in this order.

#. The oscillator starts and PLLs A (core, 40 MHz), B (SDRAM, 125 MHz) and C (transmit, 125 MHz) lock
   (STATUS bits 0, 1 and 2). Each clock domain leaves reset only once its clock runs
   (:doc:`clocks_resets`).
#. The host port holds the PHY in reset for 524,288 core cycles (13.1 ms) after every core reset. No
   frame passes during that time.
#. The PHY brings the link up at 1000 Mb/s. STATUS bit 3 shows its receive clock and bit 5 the link,
   taken from the PHY's in-band status. Many PHYs send in-band status only once it is enabled through
   MDIO (MDIO_COMMAND and MDIO_STATUS), which the PHY's data sheet describes.
#. The SDRAM controller runs its power-up sequence of about 200 us and then sets STATUS bit 6 (memory
   ready).

``attnctl wait-ready`` opens the board, retrying while it does not answer, and polls STATUS until the
three locks, the link and the memory are ready, for at most ``--ready-timeout`` (5 s). It then prints
the status:

.. code-block:: console

   $ attnctl wait-ready
   status_register 0x000000FF
   pll_locked A 1 B 1 C 1
   ...
   link_up 1
   memory_ready 1
   key_cache_valid 0
   ...

STATUS bit 7 (``key_cache_valid 0``) says that the key cache has not been loaded since the board reset,
which includes power-up. Every step is rejected until the cache is loaded and declared valid, which
``attnctl load`` does.

The VERSION register must have major version 1, and masking by key position needs version 1.1 or
later. Version 1.4 adds RESET_COUNT, through which the library notices a key cache loss and a reset
that came between two of its calls. Against an older board every command warns that these go
unnoticed.

.. code-block:: console

   $ attnctl version
   VERSION 0x00010404 (1.4.4)

``attnctl read`` and ``attnctl write`` reach any register of :doc:`interface`. ID reads 0x5A77_0001:

.. code-block:: console

   $ attnctl read 0x0000
   0x5A770001

Loading a cache
---------------

Keys live in the SDRAM at cache key ``h * 32768 + i`` for key head ``h`` and cache index ``i``, which
engine ``h`` scores (:doc:`host_software`, Cache layout). A key file holds float keys or quantized
records of both heads. ``attnctl generate`` makes a key file and a workload with the statistics of the
model's workloads, here 256 keys a head and eight steps, half of them masked:

.. code-block:: console

   $ attnctl generate --seed 1 --context 256 --steps 8 --masked --keys build/guide/cache.keys --work build/guide/steps.work
   512 keys (heads 0 and 1, positions 0 to 255), 8 steps, ...

``attnctl load`` quantizes the keys, sends them as loads of at most one page, resends whatever was lost,
waits until the board has acknowledged every load and then declares the key cache valid (CONTROL[16]):

.. code-block:: console

   $ attnctl load build/guide/cache.keys
   loaded 512 keys in 16 loads ...
   ...
   key cache declared valid

A load that the board has acknowledged is in the SDRAM. The acknowledged sequence survives a dropped
link, a lost receive clock and an sdram reset, and the library resends only the loads after it. It does
not survive a core reset or a board reset, which return LOAD_EXPECTED to 1 (After a reset, below).

Fixed-point settings
--------------------

The error bounds of :doc:`numerics` hold for the KEY_FRACTION, query scaling and score scaling of that
chapter's host rule. ``attnctl numerics-rule`` computes them from the largest key scale (the largest
group magnitude divided by 7) and the largest query magnitude of a model:

.. code-block:: console

   $ attnctl numerics-rule --key-scale-max 0.5 --query-max 3.2
   KEY_FRACTION 14
   query fraction 13
   SCORE_MULTIPLIER 94548
   SCORE_SHIFT 30
   largest rotated key element 81097 of 131071, largest query element 26214 of 32767

``attnctl generate`` writes workloads with these settings. ``attnctl run`` prints a warning such as
``attnctl: warning: bank 0: KEY_FRACTION 10 is below 14, the numerics rule for key scales up to 0.5``
when a step's bank or queries fall below the rule, with the numbers. A KEY_FRACTION above the rule is
reported too, because the rotated keys can then saturate. The check of KEY_FRACTION needs the keys of
the same run (``--keys``). The results are still computed and compared, but the bounds of
:doc:`numerics` were not measured for such settings.

Running steps
-------------

``attnctl run`` writes both model banks from the workload, sends every step with each engine kept
full and writes one results line for each step and query head. Given ``--keys``, it loads the keys
beside the steps, each step waiting only for the loads to its own pages:

.. code-block:: console

   $ attnctl run build/guide/steps.work --results build/guide/results.csv
   steps 8 of 8 with a result, 0 failed or rejected, 0 sent again, 0 with status bit 4 or 5
   ...
   run time ... keys/s seen from the host

The rate seen from the host includes the host's own turnaround and any loads sent beside the steps.
Short steps cannot keep an engine busy over the link (about 150 keys are needed with a turnaround of
30 us, :doc:`host_software`, Step length at full rate).

Reading results
---------------

The results file has one line per step and query head:

.. code-block:: console

   $ head -n 1 build/guide/results.csv
   step,tag,engine,status,key_count,corrected,head,maximum,sum,window_first,window_count,window_scores

A maximum is a Q16.16 score in log2 units and a sum is Q16.24. The softmax weight of a window score
``x`` of that head is ``2^((x - maximum) / 65536) / (sum / 2^24)``. A masked key inside the window
reads -2,147,483,648, and a head whose keys are all masked has that maximum and a sum of 0. Status 1
is a scored step. Bit 6 (64) says that single-bit errors were corrected in the step's keys, with their
count in ``corrected``.

``attnctl compare`` recomputes every step with the bit-exact model and the double-precision reference,
and exits with 1 on any difference:

.. code-block:: console

   $ attnctl compare build/guide/steps.work build/guide/cache.keys build/guide/results.csv
   steps compared 8 of 8, differences 0, steps outside the bounds 0
   ...
   result match

Measuring a run
---------------

The performance counters (:doc:`performance_counters`) count where each engine spends its core cycles,
the SDRAM traffic with its page-read latency, and the frames of the host port. ``attnctl stats`` freezes
them in one snapshot and prints them with the rates derived from them (:doc:`host_software`,
Performance counters). ``--clear`` also starts the counters again from zero, so the next snapshot covers
exactly what came in between:

.. code-block:: console

   $ attnctl stats --clear
   ...
   $ attnctl run build/guide/steps.work --results build/guide/measured.csv
   steps 8 of 8 with a result, ...
   $ attnctl stats
   cycles ...
   engine 0 keys_scored ...
   ...

Taking a trace
--------------

The trace unit records one probe group of the core's buses around a trigger and drains the capture
through the FT232H, whose bytes the host keeps in a file (:doc:`trace_host`). Here it records the
result stream of engine 0 (group 2) from a software trigger on, so the entries after the trigger are the
words of the results that follow. The unit drains the capture by itself once it is complete, and the
host decodes what arrived:

.. code-block:: console

   $ attnctl trace set --group 2 --pre 64 --post 64
   $ attnctl trace arm
   capture ... armed
   $ attnctl trace trigger
   $ attnctl run build/guide/steps.work --results build/guide/traced.csv
   steps 8 of 8 with a result, ...
   $ attnctl trace wait
   $ attnctl trace decode build/guide/trace.bin --csv build/guide/trace.csv
   drain 0 offset 0 capture 1 group 2 entries ... triggered ...

On a board the file is written by whatever program reads the FT232H. In co-simulation the testbench
appends the drained bytes to its ``+usb_stream`` file.

Capturing on a board
--------------------

On a board the drained bytes are read from the FT232H by ``attn_capture``, which ``make host-capture``
builds into ``build/host`` (:doc:`trace_host`, Capture on a board). The program has not been run on
hardware.

The FT232H's EEPROM must select 245 FIFO mode. It is programmed once, for example with ``ftdi_eeprom``
from the Debian package ftdi-eeprom, and the chip is then reconnected, because it reads its EEPROM only
at power-up. The user also needs access to the chip's USB device (vendor 0403, product 6014). The
capture is started before the trace is armed and stopped with SIGINT after ``attnctl trace wait`` has
returned, so that no drain is cut at either end. The wait returns only once the chip has taken the last
byte of the drain and has been told to send it at once (:doc:`trace`, Completion). ``attn_capture``
stops at the signal without another read, so the example waits one second for the chip's last USB
packet to be read:

.. code-block:: none

   $ attn_capture trace.bin &
   $ attnctl trace set --group 2 --pre 64 --post 64
   $ attnctl trace arm
   $ attnctl trace trigger
   $ attnctl run steps.work --results traced.csv
   $ attnctl trace wait
   $ sleep 1
   $ kill -INT %1
   attn_capture: stopped by a signal, ... bytes in ... s
   $ attnctl trace decode trace.bin --csv trace.csv

``attn_capture`` exits with 3 when no FT232H is found and with 4 when its EEPROM does not select 245
FIFO mode. The file is appended to, so a new capture either uses a new file or is selected with
``--capture N``.

Importing a model's traffic
---------------------------

``attnctl import`` turns the keys, queries and query positions of one attention layer, dumped from a
model as NumPy ``.npy`` arrays, into a key file and a workload file (:doc:`host_software`, import). It
needs the pairing and the rotary frequencies of the model, either as a base or as a file of 32 inverse
frequencies, and sets KEY_FRACTION, the query fraction and the score scaling by the numerics rule. Here
``tools/write_npy.py`` stands in for the model, with 96 tokens of two key heads, 16 query heads in groups
of eight and steps at the last two positions:

.. code-block:: console

   $ python3 tools/write_npy.py model --seed 2 --tokens 96 --steps 2 --out build/guide/model
   write_npy: keys (96, 2, 64), queries (2, 16, 64), 2 positions from 94 to 95, <f4 C order in build/guide/model
   $ attnctl import --key-array build/guide/model/keys.npy --query-array build/guide/model/queries.npy \
         --positions build/guide/model/positions.npy --pairing split-half --rope-base 10000 \
         --keys build/guide/model.keys --work build/guide/model.work
   imported 96 tokens of key heads 0 and 1 at positions 0 to 95, 2 query steps as 4 engine steps
   engine 0: key head 0, query heads 0 1 2 3 4 5 6 7
   engine 1: key head 1, query heads 8 9 10 11 12 13 14 15
   pairing split-half, contiguous grouping
   ...
   PHASE_INCREMENT 0 to 7: 0x28BE60DC 0x1E8DAE2A 0x16E96ECB 0x112E743F 0x0CE26010 0x09A96EB8 0x073ED00D 0x056EE9CF
   ...
   steps with a numerics warning 3 of 4
   attnctl: warning: step 1: bank 1: the largest query element is 11945, below 16384, so the queries are scaled 1 bit below the numerics rule
   attnctl: warning: step 2: bank 0: the largest query element is 12970, below 16384, so the queries are scaled 1 bit below the numerics rule

The query fraction is set by the largest query of the whole workload, but the numerics check looks at
one step at a time, so a step whose queries stay below half of that largest is warned about. The
warnings are repeated by ``attnctl run``, and only when a bank's findings change.

Each query step becomes one step on each engine, a decode step over the keys up to its position. The
files then run and compare like generated ones, and ``--each-step`` prints the error of every step
against the double-precision reference with the bounds that it is held to:

.. code-block:: console

   $ attnctl run build/guide/model.work --keys build/guide/model.keys --results build/guide/model.csv
   steps 4 of 4 with a result, 0 failed or rejected, 0 sent again, 0 with status bit 4 or 5
   ...
   $ attnctl compare build/guide/model.work build/guide/model.keys build/guide/model.csv --each-step
   step 0 engine 0 keys 95 visible 95: angle ... within the bounds ...
   step 1 engine 1 keys 95 visible 95: angle ... within the bounds ...
   step 2 engine 0 keys 96 visible 96: angle ... within the bounds ...
   step 3 engine 1 keys 96 visible 96: angle ... within the bounds ...
   steps compared 4 of 4, differences 0, steps outside the bounds 0
   ...
   result match

A query head's results appear under its place in the engine's group (head ``j`` of engine 1 is query
head ``8 + j`` here).

Errors
------

``attnctl`` prints every library error as ``attnctl: ACTION: RESULT: TEXT`` and exits with 1. Bad usage
exits with 2.

================================  =================================================================
Result                            Meaning and usual cause
================================  =================================================================
``bad argument``                  a field out of range, caught before anything was sent
``socket error``                  the socket failed, or the simulation clock stopped answering
``time-out``                      no reply within the retries: wrong address, link down, board not
                                  ready, or nothing listening (the text then says so)
``unsupported board or version``  ID is not 0x5A77_0001 or the major version is not 1
``bank in use``                   a bank written while a queued or running step names it
``no such register``              an address that no unit decodes
``port busy``                     LOAD_EXPECTED written while a load is in flight or a step is queued
``error reply``                   the board answered ERROR (unknown opcode or malformed request)
``load failed``                   loads not acknowledged after every resend round, a malformed
                                  load, or ``board reset detected`` (After a reset, below)
``key cache lost``                a PLL B lock loss or a board reset lost the key cache since the
                                  previous command, or a step read a page while it was lost
                                  (status bit 9, 0x211)
``step rejected``                 status bit 1 (queue full, another client), 2 (dependency not
                                  written within STEP_TIMEOUT), 3 (bad argument), 7 (bank not
                                  written since a core reset) or 8 (key cache not loaded since a
                                  board reset)
``file error``, ``mismatch``      a key, workload or results file that cannot be read, or results
                                  that differ from the model
================================  =================================================================

After a reset
-------------

``attnctl load`` and ``attnctl run`` report a core reset or a board reset under them as ``load failed``
with a text that contains ``board reset detected`` (:doc:`host_software`, Resets and recovery), and a PLL
B lock loss as ``key cache lost``. ``attnctl status`` shows in ``reset_count`` how many key cache losses
and core resets the board has counted, so two readings taken around a session tell whether anything was
reset during it. An sdram reset and a dropped link are resumed without a report. A step cut by an sdram
reset comes back with status bit 4, and its keys are still in the SDRAM, so it is run again. After a core
reset the acknowledged loads are still in the SDRAM. After a board reset ``attnctl status`` shows
``key_cache_valid 0`` and the cache is gone. In both cases the session goes on with ``attnctl
wait-ready``, ``attnctl load`` of the whole key file, which declares the cache valid again, and ``attnctl
run``, which writes both banks again. After a key cache loss alone the banks are kept, and ``attnctl
load`` of the whole key file followed by ``attnctl run`` is enough. ``attnctl trace wait`` rides out a
dropped link, because the drain goes on over USB, and returns once the link is back.

A step rejected with bit 2 usually means that its loads were lost and not resent within STEP_TIMEOUT
(1 s by default). ``attnctl run`` sends such a step once more after every load is acknowledged.
Status bit 4 in a result means an uncorrectable error in a key of the step, and the engine's key head
is then flagged. Bit 5 means that a load overwrote one of the step's keys after the step was accepted.
``attnctl run`` exits with 1 on either, after writing every result.
