Device-top simulation
=====================

The FPGA top (``attn_fpga_top``) holds what the subsystem does not: three EHXPLLL, the bidirectional pads
and, through the device views of ``rtl/fpga``, the I/O registers and the DDR and delay cells. These are
simulated with cell models written by the project, first on the RTL and then on the routed netlist of the
committed seed, so that the PLL settings, the pad wiring, the tristate polarities and the DDR edge order that
go onto the board are the ones simulated. Every device-top test drives the top at its pads only.

Cell models
-----------

``flow/device_cells.sv`` holds the cells that only the FPGA top and the routed netlist contain. The fabric
and block cells that the synthesized netlist also uses (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, DP16KD,
MULT18X18D, IDDRX1F, ODDRX1F, DELAYG) stay in ``flow/netlist_cells.sv``. Each model stops the build on a
setting that it does not model.

.. list-table::
   :header-rows: 1

   * - Cell
     - Behaviour modelled
   * - EHXPLLL
     - Input period measured from CLKI, frequencies, VCO and phases derived from the settings (below),
       range checks, outputs generated from the derived periods, LOCK after the lock time once CLKFB runs at
       the feedback output's period
   * - DCCA
     - Clock passed while CE is high, the enable taken only while the clock is low
   * - BB
     - ``B`` driven with ``I`` while ``T`` is low and released while it is high, ``O`` reads ``B``
   * - IFS1P3DX, OFS1P3DX, OFS1P3BX
     - Flop with clock enable ``SP`` and asynchronous clear or preset, starting at its reset value
   * - TRELLIS_COMB
     - One slice half: a LUT4 (``LOGIC``), one carry bit (``CCU2``) or one bit column of a 16 x 4
       distributed RAM (``DPRAM``); ``RAMW_BLOCK`` has no function
   * - TRELLIS_RAMW
     - Write address and data of a distributed RAM, the data bit ``i`` taken from C1, A1, D1, B1
   * - TRELLIS_IO
     - Pad of direction ``DIR``, output and enable from the fabric or, by ``DATAMUX_*`` and ``TRIMUX_TSREG``,
       from the I/O logic; ``TRELLIS_IO_INPUT`` and ``TRELLIS_IO_OUTPUT`` are the same pad with a
       one-way pad port
   * - IOLOGIC, SIOLOGIC
     - Input and output flop (``IREG_OREG``) or the X1 DDR pair (``IDDRX1_ODDRX1``, with the IDDRX1F and
       ODDRX1F models), clock enable and reset selection, and in ``IREG_OREG`` of IOLOGIC a tristate flop
       (``TSREG``) on the output side's enable and reset; the input delay is a wire, as DELAYG is

The PLL follows the relations that ``ecppll`` uses. With the input at fIN, the phase detector runs at
fIN / CLKI_DIV, the VCO at fIN / CLKI_DIV x CLKFB_DIV x the divider of the output named by FEEDBK_PATH, and
each output at fVCO / its divider. The feedback output is aligned with CLKI, and every other output lags it
by (CPHASE + FPHASE / 8) minus the feedback output's (CPHASE + FPHASE / 8), in VCO cycles. The model reports
an error and does not start when a figure is outside the limits of the ECP5 and ECP5-5G Family Data Sheet,
section sysCLOCK PLL Timing:

============== ================
Figure         Range
============== ================
Input          8 to 400 MHz
Phase detector 3.125 to 400 MHz
VCO            400 to 800 MHz
Output         3.125 to 400 MHz
============== ================

The lock time is a simulation figure, 10 us unless ``+pll_lock_us`` sets it, and not the device's. Dynamic
phase shift, standby, the PLL reset input and internal feedback are not modelled and stop the build.

``make device-cells-check`` builds ``tb/device/cells_tb.sv`` and drives every model from a small top: three
PLLs (CLKOP feedback with the core PLL's settings, four outputs with coarse and fine phases, and CLKOS
feedback), whose periods, lags and coincidence with CLKI are measured; the clock buffer; the pads with a
second, weaker driver on the line; the I/O flops; a LUT and a carry cell against LUT4 and CCU2C; a distributed
RAM built from four RAM halves and a RAMW wired as nextpnr wires them, against TRELLIS_DPR16X4; and both
forms of I/O logic against IDDRX1F, ODDRX1F and reference flops. It ends with ``PASS device cells`` and the
number of checks.

PLL check
---------

``make device-pll-check`` builds the FPGA top with the subsystem replaced by its ports alone
(``tb/device/subsystem_stub.sv``), lets the three PLLs lock and measures each clock net over 200 cycles.
``tb/device/pll_expected.py`` reads the figures from the clock domain table, the PLL settings table and the
``ecppll`` commands of :doc:`clocks_resets`, and checks that the table's settings give the stated phases and
frequencies. The check compares, for each net:

================= =========== ================ ========== ========
Net               Frequency   Phase            Against    VCO
================= =========== ================ ========== ========
core_clk          40 MHz      0 degrees        core_clk   600 MHz
sdram_clk         125 MHz     0 degrees        sdram_clk  625 MHz
sdram_clk_forward 125 MHz     135 degrees      sdram_clk  625 MHz
tx_clk            125 MHz     0 degrees        tx_clk     625 MHz
tx_clk90          125 MHz     90 degrees       tx_clk     625 MHz
================= =========== ================ ========== ========

The measured frequency must be within 100 ppm, the phase within 0.5 degree, and the VCO that the model
derives from the instance's settings within 0.01 MHz. ``make device-pll-faults`` plants each fault of
``tests/cases/device/pll_faults.txt`` in a copy of the top and requires the check to fail on it:

===================== ======================================= ===================================
Fault                 Change                                  Caught by
===================== ======================================= ===================================
core_feedback_divider core CLKFB_DIV 8 to 9                   core_clk at 45 MHz
core_vco_divider      core CLKOP_DIV 15 to 14                 VCO of 560 MHz against 600
core_vco_range        core CLKOP_DIV 15 to 25                 VCO of 1000 MHz out of range
sdram_forward_phase   SDRAM_FORWARD_DEGREES 135 to 126        sdram_clk_forward at 126 degrees
tx_shift_phase        TX_SHIFT_DEGREES 90 to 99               tx_clk90 at 99 degrees
core_feedback_open    core CLKFB tied low                     PLL A never locks
===================== ======================================= ===================================

Smoke test at the pads
----------------------

``tb/device/fpga_top_tb.sv`` instantiates the FPGA top with a 25 MHz oscillator on ``clk_25mhz``, the reset
button pressed for 1 us at power-up, and the PHY, SDRAM and FT232H models of ``tb/models`` at its pads. The
SDRAM side is the board of ``tb/top/sdram_board.svh`` with the pad delays of the top-level testbench. The
host agent, scoreboard and bit-exact model are those of :doc:`verification`. The PHY reset pin is ignored
(``+phy_reset_ignored``), as in the top-level CI tests.

The bidirectional lines are single nets. The PHY, the FT232H and the SDRAM drive them through weak
assignments and the board holds MDIO and the USB data high, so a device pad that drives wins the line. The
SDRAM data pad counts as driven by the device while it is not high-impedance and the memory's drive has not
reached it, and the board takes the pad's value from there.

The test brings the device up and runs one load and two steps:

#. ARP, then STATUS polled until the memory is ready; STATUS[2:0] must show all three PLLs locked.
#. A read of PHY register 2 over MDIO, which must return 0x7A11.
#. Both register banks configured.
#. One page of 32 keys loaded and acknowledged.
#. One 32-key step on each engine, each result compared with the bit-exact model.
#. At the end the SDRAM contents of the acknowledged keys, the SDRAM model's timing checks and the
   outstanding requests.

Alongside, the board checks the pads themselves:

================================ =============================================================
Check                            Rule
================================ =============================================================
sdram_clk_out                    8.0 ns period, rising 3.0 ns (135 degrees) after every change
                                 of the command pads
RGMII TXC                        4.0 ns half period, every edge 2.0 ns after a TXD or TX_CTL
                                 change
SDRAM data drive                 all 32 bits driven or none, never against the memory
MDIO, USB data                   never driven by the device while the PHY or FT232H drives
================================ =============================================================

The run passes with ``PASS device_smoke`` and fails on any error, a simulator error line, fewer than
100 checked edges of either forwarded clock, or 1.5 ms of simulated time (``+timeout_us``). ``make device-top-smoke`` (CI) runs it on the RTL with the
device views. ``make device-top-smoke-faults`` plants each fault of ``tests/cases/device/top_faults.txt``
in a copy of one RTL file and requires the smoke test to fail:

=================== ============================================ ==========================================
Fault               Change                                       Caught by
=================== ============================================ ==========================================
sdram_dq_tristate   SDRAM data pad enable inverted               data bus driven by the device and memory
mdio_tristate       MDIO pad enable inverted                     MDIO read returns 0xFFFF
ddr_edge_order      rise and fall inputs of ``ddr_out`` swapped  sdram_clk_out 7.0 ns after the commands
sdram_forward_phase forwarded SDRAM clock at 180 degrees         sdram_clk_out 4.0 ns after the commands
=================== ============================================ ==========================================

Routed netlist
--------------

``make device-top-routed-smoke`` runs the same test on the routed netlist of the committed seed,
``build/flow/seed_1/routed.json`` from ``make flow-pnr``; ``DEVICE_ROUTED_JSON`` names another route.
``tb/device/routed_netlist.py`` prepares nextpnr's netlist for Yosys, which writes it back as Verilog with
every internal net split into single bits, and the testbench is built with it in place of the RTL. The
netlist contains nextpnr's packed cells: TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW, DP16KD, MULT18X18D,
TRELLIS_IO, IOLOGIC, SIOLOGIC, DCCA and EHXPLLL. Any other cell type, or a setting or used port that no
model covers, stops the preparation.

nextpnr leaves an input open where synthesis tied it to a constant, and an open input reads high on the
device; a constant low is given as ``INV`` on the open input or, for block RAM and multiplier inputs, as a
``0`` setting. The script ties the open inputs accordingly:

=================================== ========================================================
Input                               Tied
=================================== ========================================================
LUT inputs A to D                   high (nextpnr rewrites INITVAL for them)
DP16KD inputs                       high; ``INV`` on an open input low, ``0`` and ``1``
                                    settings to the constant
MULT18X18D inputs                   ``0`` and ``1`` settings to the constant, open clock
                                    enables high and every other open input low
TRELLIS_FF LSR, CE                  LSR low, CE high
IOLOGIC CE, LSR, DI, TSDATA0        CE high, LSR and TSDATA0 low, DI from PADDI
DCCA CE                             high
=================================== ========================================================

A TRELLIS_FF with ``SD`` 0 takes its data from ``M``, so the script moves that connection onto ``DI``. A
carry cell that injects a 1 is accepted only where nextpnr uses it, as a carry pass-through whose sum is
not read. The dotted I/O logic settings are renamed with underscores, and the settings of unused I/O logic
features are checked to be off and dropped.

Not covered
-----------

The models carry no delays. The routed netlist runs with zero delay, so the routed delays, the pad and clock
insertion delays and the input delay settings (``DEL_VALUE`` 80 on the RGMII receive pads, 120 on ``usb_txe_n``)
are not simulated; the interface budgets cover them. The smoke test runs one load and two 32-key steps and
none of the trace, reset or error tests. The PHY reset pin is ignored. The models follow the project's reading
of the device behaviour, checked against their own bench and not against silicon or a vendor simulation
library. The open-input rules rest on the packed netlist's own evidence (the constant connections of the
synthesized netlist against the routed one) and are checked end to end only by the smoke test. Distributed
RAMs with initial contents, the PLL reset and dynamic phase inputs and the I/O logic's tristate register
are not modelled.
