Floorplan
=========

The subsystem is placed on the LFE5U-85F-7BG554C with 76 hard blocks bound to their sites and every
other cell placed freely. A pre-place script of nextpnr (``flow/hard_blocks.py``) binds the four
multipliers of each dot-product column to one DSP block and the memory path's and host port's block
RAMs next to their pins. The placer puts each unit next to its hard blocks and pins, and the pin plan
fixes the sides. This chapter derives that arrangement from the device's multiplier and block RAM
rows and records why no unit is confined to a region.

Device rows and pin sides
-------------------------

In nextpnr's grid of the device (tile rows y, counted from the top edge) the hard blocks sit in full
rows that span the die:

==================  =========================  ==========  ========================================
Resource            Rows (y)                   Per row     Used by the subsystem
==================  =========================  ==========  ========================================
MULT18X18D          10, 34, 58                 52          146 of 156 (94%)
DP16KD              22, 46, 70, 82             52          164 of 208 (79%)
==================  =========================  ==========  ========================================

A multiplier row holds 13 DSP blocks, each of two slices with two MULT18X18D sites and an ALU54B site.
The multiplier sites of a block lie at x, x+1, x+4 and x+5 of the block (site z 0, 1, 4 and 5), with
blocks starting at x 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114. A block RAM row has one
DP16KD site at each of 52 x positions.

The board fixes three pin sides at 3.3 V (:doc:`pins`): the RGMII PHY on the left (bank 6), the SDRAM on
the right (banks 2 and 3) and the FT232H bridge on the top (banks 0 and 1).

Demand by unit
--------------

====================================  ===========  ========  ==========================================
Unit                                  Multipliers  DP16KD    Connects mostly to
====================================  ===========  ========  ==========================================
score engine with its generator (x2)  73           24        its page store, the multiplier rows
page store (x2)                       0            36        its engine's key select
memory path                           0            6         the SDRAM pins on the right
host port                             0            6         the PHY pins on the left
trace unit                            0            32        the probe buses, and the USB pins on top
====================================  ===========  ========  ==========================================

An engine needs more multipliers than one row holds with its generator (73 against 52), and a page
store needs most of a block RAM row (36 of 52), so neither can be given a row of its own without the
other units' blocks going elsewhere. The engines share the multiplier rows, and a page store spreads
over two or three block RAM rows.

Bound hard blocks
-----------------

============================================  ================================================
Cells                                         Sites
============================================  ================================================
engine 1, dot-product columns 0 to 7          one DSP block each, blocks at x 31 to 96 of row 10
engine 0, dot-product columns 0 to 7          the same blocks of row 58
memory path command FIFO, 2 blocks            row 22, x 118 and 120
memory path write data FIFO, 2 blocks         row 46, x 118 and 120
memory path read data FIFO, 2 blocks          row 70, x 118 and 120
host port receive buffer, 4 blocks            row 46, x 4, 6, 8 and 10
host port transmit buffer, 2 blocks           row 46, x 13 and 15
============================================  ================================================

A column's lanes 0 and 1, whose products are summed first, share one DSP slice, and lanes 2 and 3 the
other. Each column sums its four 36-bit products in one adder tree, and placed freely the four
multipliers lay up to 105 tiles and two multiplier rows apart, so 144 product bits a column crossed
the tiles next to the multiplier rows, where router1 spent the last hours of every slow seed. With
each column in one block, the placer puts its adders next to it. The middle eight blocks of a row
leave five blocks of the row, and the whole of row 34, to the rotators, the score scaling, the
softmax and the angle generators, whose 82 multipliers are placed freely (66 before release 1.4).

The static placer legalises the block RAMs before the logic has spread, and on some seeds it put a
block of the memory path's FIFOs on the far side of the die and spread the host port's receive buffer
over most of a row, each on a failing or slow path (``runs/2026-12-22-release-1.1``). Their twelve
blocks are bound at the ends of the rows nearest their pins: the SDRAM pins on the right edge, the PHY
pins on the left edge between y 47 and 71.

The script finds its cells by instance path and cell type. A column multiplier is the one MULT18X18D
under ``subsystem.g_engine[e].engine.columns.g_column[c].column.g_lane[l]``, and a block RAM group is
every DP16KD under the group's instance (``subsystem.memory.command_fifo`` and the four others of the
table), bound to the group's sites in name order, with the numbers in a name compared by value. Cells
outside these groups are not counted, so multipliers or block RAMs added to other units leave the
bindings unchanged. The script binds nothing and stops the run with a message that names the
expected count and the cells found when:

- a lane of engines 0 and 1, columns 0 to 7 and lanes 0 to 3 has no multiplier or more than one
- a multiplier lies in a lane outside that range, or in a column array but in no lane
- a group holds more or fewer block RAMs than it has sites, or none
- a site does not exist or is already taken, or a cell to be bound is already placed

``make flow-hard-blocks-check`` (in CI) runs the script on the synthesized netlist, stopped after
binding, and on small netlists written by ``tests/cases/flow/hard_blocks_cases.py``. The complete one
must give exactly the sites of ``tests/cases/flow/hard_blocks_sites.txt``, which are the bindings of
release 1.3. Each of seven planted ones (no cells, a missing lane, one engine's lanes renamed, a ninth
column, a fifth receive buffer block, no transmit buffer, a taken site) must stop the run with its
message.

With these bindings the four seeds of e6c3dce routed in 17 to 23 minutes of nextpnr and met every
clock, where the free placement of the netlist before it took from 29 minutes to more than two hours
a seed. The four seeds of e859218 took 16 to 19 minutes and met every clock
(``runs/2026-12-22-release-1.2``).

Placement
---------

The picture below is the placement of the committed seed 1 of release 1.2, e859218, which met every
clock (``runs/2026-12-22-release-1.2``), drawn by ``tools/placement_png.py`` from the routed netlist.
Engine 0 is blue, engine 1 orange, the host port green, the trace unit red, the memory path purple and
the pads and top level brown.

.. image:: floorplan_placement.png

The hard blocks of that route lie as follows (row y and count):

==============================  ===============================  =================================
Unit                            MULT18X18D                       DP16KD
==============================  ===============================  =================================
engine 0 with its generator     34: 18, 58: 47                   46: 11, 70: 9, 82: 4
page store 0                                                     70: 14, 82: 22
engine 1 with its generator     10: 38, 34: 26, 58: 1            22: 21, 46: 3
page store 1                                                     46: 23, 70: 13
memory path                                                      22: 2, 46: 2, 70: 2
host port                                                        46: 6
trace unit                                                       22: 29, 46: 3
==============================  ===============================  =================================

The trace unit takes the top of the die next to the USB pins and most of the top block RAM row. The
memory path's logic sits along the right edge next to the SDRAM pins, and the host port's receive and
transmit logic at the left next to the PHY, with its command processor towards the middle, where the
loads and steps leave for the memory path and the engines. Engine 1 takes the upper half of the die
with its columns on row 10 and all but one of its other multipliers on row 34, and engine 0 the lower
half with its columns on row 58. The 16 block RAMs of an engine's rotated queries sit in the block RAM rows next to
its columns, and each page store takes most of one block RAM row and part of the next.

In release 1.4 the angle generators have 26 multipliers each, and the placement of its seed 1
(``runs/2026-12-23-release-1.4``, with its picture) spreads the engines' other multipliers over all three
rows. Its hard blocks lie as follows (row y and count):

==============================  ===============================  =================================
Unit                            MULT18X18D                       DP16KD
==============================  ===============================  =================================
engine 0 with its generator     10: 9, 34: 19, 58: 45            46: 3, 70: 17, 82: 4
page store 0                                                     70: 15, 82: 21
engine 1 with its generator     10: 35, 34: 33, 58: 5            22: 18, 46: 6
page store 1                                                     46: 28, 70: 7, 82: 1
memory path                                                      22: 2, 46: 2, 70: 2
host port                                                        46: 6
trace unit                                                       22: 32
==============================  ===============================  =================================

Repeatable routes
-----------------

A route depends only on the committed files and the seed. Synthesis runs in the root of the checkout
with source paths relative to it, and ``tools/flow_sources.py`` refuses an absolute path or one that
leaves the checkout, so the ``src`` attributes of the netlist name the sources alike in every folder.
Every yosys and nextpnr run of the device flow (``make flow-*``) has ``LC_ALL=C`` and
``PYTHONHASHSEED=0`` set, and nextpnr runs with ``--threads 1``.

The single thread is needed because of nextpnr's static placer, which transforms the density of its
four cell groups (logic, flip-flops, block RAMs and multipliers) on separate threads. All four share
one cosine table and one bit-reversal array, which the first transform of the run fills. A thread that
starts its first transform while another thread is still filling the table reads part of it as zeros,
and the placement, and every figure after it, changes. Such a route of the release 1.2 netlist gave
58.70 MHz on core_clk against 59.59 MHz. With one thread the groups are transformed in turn. The
placer's other parallel steps each write only their own cell or net, so the thread count changes no
other result. Seed 1 of the release 1.2 netlist routes with one thread exactly as in release 1.2, with
every cell on the same site, the same wires and the same bitstream text, and the static placer takes
three to four minutes longer than with eight threads (``runs/2026-12-23-route-repeatability.md``).

Region constraints that were tried
----------------------------------

Three sets of region constraints for the hard blocks were placed and routed with router1 and
compared with the free placement of the same netlist and seed, by the arcs still unrouted after the
same routing time (``runs/2026-12-21-congestion``; these routes shared the machine with other jobs).

=========================================================  =========================================
Constraint set                                             Arcs left, constrained against free
=========================================================  =========================================
every unit's multipliers and block RAMs in their own rows  163,853 against 111,806 after 785 s
memory path, host port and trace block RAMs by their pins  127,961 against 101,583 after 1,620 s
(trace at the bottom)
the same with the trace block RAMs in the top row          140,945 against 105,053 after 1,510 s
=========================================================  =========================================

Confining an engine's 47 multipliers to one row and its page store to one block RAM row puts all of
the engine's product and block RAM output nets into a few tile rows, which are the most congested
wires of the device in every run (``runs/2026-12-21-congestion``). The free placement spreads them over
more rows, so the flow uses no region constraint.

Region constraints of one DSP block for each dot-product column were tried on dd2a362 before the
columns were bound to their sites. Two seeds placed and routed in 1,445 and 1,560 s, but on the other
two the static placer did not end: the multipliers' overlap stayed at 16.5%, above the 15% at which it
legalises the hard blocks, past iteration 4,200 (``runs/2026-12-22-release-1.1``). Bound cells take no
part in the spreading, so the flow binds them instead.

A fourth set, the memory path's and the host port's block RAMs alone in regions next to their pins,
was placed and routed in one full run at 74966c9 (seed 1). It routed in 2,155 s, where seed 1 without
constraints took 6,443 s, but it missed sdram_clk by 0.416 ns on the SDRAM reset path to the
command pads, and one seed cannot separate its effect from the spread between seeds (seed 4 without
constraints routed in 2,516 s). The flow binds the same twelve blocks to sites instead (above). No
reset net reaches the SDRAM pads any more, because their I/O registers load the idle command through
their data input (:doc:`memory_path`).
