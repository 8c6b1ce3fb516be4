Pins and banks
==============

The design uses 100 of the 259 user I/O of the LFE5U-85F in the CABGA554
package, every one at LVCMOS33. The board places the PHY on the left edge of
the device, the SDRAM on the right and the FT232H on the top, so each
interface keeps to the banks of its own edge. The oscillator, the reset
button, the LEDs and the trigger pins share the top banks with the FT232H.
Bank 8 holds the configuration pins and is left free, and the bottom edge
(bank 4) is unused.

The plan is kept in ``flow/constraints/pins.csv`` with one row per signal
(signal, side, bank, pin, standard, notes). ``tools/pin_plan.py`` checks it
against the device database (``iodb.json`` of the Trellis database) and
writes ``flow/constraints/pins.lpf`` and the tables below. ``make flow-pins``
regenerates both, and every place-and-route run first checks that the
committed files match the plan.

Rules
-----

The script rejects the plan, and no LPF is written, when any of these fails:

* every pin exists on CABGA554 and is in the bank and on the side that the
  row states;
* no pin and no signal appears twice;
* PHY signals (``rgmii_*``, ``mdio*``, ``phy_reset_n``) are in banks 6 or 7
  on the left, SDRAM signals (``sdram_*``) in banks 2 or 3 on the right, and
  FT232H signals (``usb_*``) in banks 0 or 1 on the top;
* other signals are in any bank except bank 8;
* every pin is LVCMOS33, and all pins of a bank share one I/O voltage;
* ``rgmii_rxc`` is on the true input of a primary clock pair (PCLKT);
* ``usb_clk`` is on PCLKT0_0 (A12), which is in bank 0 on this package;
* ``clk_25mhz`` is on a PCLKT pin or a PLL input;
* the ports of ``attn_fpga_top`` and the signals of the plan are the same
  set.

Clock pins
----------

========= ==== ======== ===============================================
Signal    Pin  Function Use
========= ==== ======== ===============================================
rgmii_rxc H3   PCLKT6_1 receive clock, through the primary clock tree
usb_clk   A12  PCLKT0_0 FT232H CLKOUT
clk_25mhz D13  PCLKT1_0 board oscillator, input of all three PLLs
========= ==== ======== ===============================================

Groups
------

The receive pins (RXC, RX_CTL, RXD) sit in rows 47 to 53 of bank 6 and the
transmit pins in rows 53 to 56, with MDC, MDIO and the PHY reset in row 71.
The SDRAM address, bank address and CKE use the 16 pins of bank 2 in rows
11 to 20, and the clock, chip select and command pins the next rows of the
same bank (35 and 38). Each SDRAM byte lane (eight DQ and its DQM) takes nine
neighbouring pins of bank 3, lanes 0 to 3 in order from row 47 down to
row 86. The FT232H data bus is in bank 0 next to CLKOUT, and its control
pins start at column 76 of bank 1.

Outputs to the PHY and the SDRAM are set to the fast slew rate. MDIO and the
reset button have the internal pull-up. All other pins use the default drive
and slew.

I/O cells
---------

The I/O wrappers put their registers in the I/O cells of the device, as the
pad ring will on silicon.

============= ==================================== ==========================================
Wrapper       Device view                          Silicon view
============= ==================================== ==========================================
io_in_reg     IFS1P3DX per bit (input register)    pad input flop
io_out_reg    OFS1P3DX or OFS1P3BX per bit         pad output flop
              (output register)
io_enable_reg OFS1P3BX per bit (tristate register) pad output enable flop
ddr_in        IDDRX1F per bit                      rising and falling flops, retimed to rising
ddr_out       ODDRX1F per bit                      rising and falling flops, multiplexed
input_delay   DELAYG, DEL_VALUE = DELAY_STEPS      wire
============= ==================================== ==========================================

The single-rate wrappers use the device's I/O flops rather than a DDR cell
with tied inputs, because IDDRX1F presents its rising sample one edge later
than a pad flop would. Yosys maps IFS1P3DX, OFS1P3DX and OFS1P3BX to flops marked for
the I/O cell, and nextpnr 0.11 moves each one there and logs it
(``IOLOGIC component ... connected to PIO Bel``). An instance per bit is
needed because yosys merges inferred flops that have the same input. Four
SDRAM DQM flops driven by one signal became a single flop for four pins,
which nextpnr then refused to pack. The timing report also fails any run
that leaves a flop marked for the I/O cell in the fabric.

The output register's reset is asynchronous. The SDRAM pads leave it unused
and load their idle value through the data input, so they change only on an
sdram_clk edge (:doc:`memory_path`), while the USB pads take the usb reset at
once, also with CLKOUT stopped. A flop of ``io_enable_reg`` drives the T input of its pin's
buffer and is placed as that pin's tristate register. It holds the inverted
enable, which cancels the inversion at the buffer, and it has no reset,
because the I/O cell's one set and reset is shared with the DQ pins' input
and output flops, which have none. The configured value of every output flop is
its reset value, and that of a tristate register leaves the buffer off, so
each pad shows that value until the first edge of its clock.

``ddr_in`` presents the rising sample and the falling sample after it
together on the next rising edge, and ``ddr_out`` drives ``rise_data`` in
the high phase of ``clk`` and ``fall_data`` in the low phase.

Generated tables
----------------

.. include:: pins_table.inc
