module attn_fpga_top #(
  parameter int SDRAM_FORWARD_DEGREES = 135,
  parameter int TX_SHIFT_DEGREES = 90
) (
  input  logic        clk_25mhz,
  input  logic        reset_button_n,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdio_mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk_out,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [7:0]  led,
  input  logic [1:0]  trigger_in,
  output logic        trigger_out
);

  // PLL output phase in steps of 1/8 VCO cycle. With the VCO at 625 MHz and
  // an output divider of 5, one coarse step is 72 degrees and one fine step 9.
  localparam int PHASE_DIVIDER = 5;
  localparam int PHASE_BASE = 2;
  localparam int SDRAM_FORWARD_CPHASE = PHASE_BASE + SDRAM_FORWARD_DEGREES / 72;
  localparam int SDRAM_FORWARD_FPHASE = (SDRAM_FORWARD_DEGREES % 72) / 9;
  localparam int TX_SHIFT_CPHASE = PHASE_BASE + TX_SHIFT_DEGREES / 72;
  localparam int TX_SHIFT_FPHASE = (TX_SHIFT_DEGREES % 72) / 9;

  if (SDRAM_FORWARD_DEGREES % 9 != 0 || TX_SHIFT_DEGREES % 9 != 0 ||
      SDRAM_FORWARD_DEGREES >= 360 || TX_SHIFT_DEGREES >= 360) begin : g_phase_check
    $error("PLL phases must be multiples of 9 degrees below 360");
  end

  logic core_clk, sdram_clk, sdram_clk_forward, tx_clk, tx_clk90;
  logic [2:0] pll_locked;

  // core PLL, 25 to 40 MHz, VCO 600 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "40" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5),
    .CLKFB_DIV(8),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(15),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(clk_25mhz), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .LOCK(pll_locked[0])
  );

  // sdram PLL, 125 MHz and the forwarded-clock phase, VCO 625 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(PHASE_DIVIDER),
    .CLKOP_CPHASE(PHASE_BASE),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(PHASE_DIVIDER),
    .CLKOS_CPHASE(SDRAM_FORWARD_CPHASE),
    .CLKOS_FPHASE(SDRAM_FORWARD_FPHASE)
  ) sdram_pll (
    .CLKI(clk_25mhz), .CLKFB(sdram_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_clk), .CLKOS(sdram_clk_forward), .LOCK(pll_locked[1])
  );

  // transmit PLL, 125 MHz and the TXC phase, VCO 625 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(PHASE_DIVIDER),
    .CLKOP_CPHASE(PHASE_BASE),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(PHASE_DIVIDER),
    .CLKOS_CPHASE(TX_SHIFT_CPHASE),
    .CLKOS_FPHASE(TX_SHIFT_FPHASE)
  ) tx_pll (
    .CLKI(clk_25mhz), .CLKFB(tx_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(tx_clk90), .LOCK(pll_locked[2])
  );

  // bidirectional pads
  logic mdio_in, mdio_out, mdio_oe;
  logic [31:0] sdram_dq_in, sdram_dq_out, sdram_dq_oe;
  logic [7:0] usb_data_in, usb_data_out;
  logic usb_data_oe;

  BB mdio_buffer (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  // the inversion cancels the one in io_enable_reg, so each T input comes straight from its pin's
  // tristate register
  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    BB buffer (.I(sdram_dq_out[i]), .T(!sdram_dq_oe[i]), .O(sdram_dq_in[i]), .B(sdram_dq[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_usb_data
    BB buffer (.I(usb_data_out[i]), .T(!usb_data_oe), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  attn_subsystem subsystem (
    .core_clk(core_clk),
    .sdram_clk(sdram_clk),
    .sdram_clk_forward(sdram_clk_forward),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .pll_locked(pll_locked),
    .reset_button_n(reset_button_n),

    .rgmii_rxc(rgmii_rxc),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .mdio_mdc(mdio_mdc),
    .mdio_in(mdio_in),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .phy_reset_n(phy_reset_n),

    .sdram_clk_out(sdram_clk_out),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_address(sdram_address),
    .sdram_dqm(sdram_dqm),
    .sdram_dq_in(sdram_dq_in),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe(sdram_dq_oe),

    .usb_clk(usb_clk),
    .usb_data_in(usb_data_in),
    .usb_data_out(usb_data_out),
    .usb_data_oe(usb_data_oe),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n),

    .led(led),
    .trigger_in(trigger_in),
    .trigger_out(trigger_out)
  );

endmodule
