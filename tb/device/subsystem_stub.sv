// the subsystem's ports alone, so the PLL check builds the FPGA top in seconds
module attn_subsystem (
  input  logic        core_clk,
  input  logic        sdram_clk,
  input  logic        sdram_clk_forward,
  input  logic        tx_clk,
  input  logic        tx_clk90,
  input  logic [2:0]  pll_locked,
  input  logic        reset_button_n,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdio_mdc,
  input  logic        mdio_in,
  output logic        mdio_out,
  output logic        mdio_oe,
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
  input  logic [31:0] sdram_dq_in,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,

  input  logic        usb_clk,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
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

  assign {rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdio_mdc, mdio_out, mdio_oe, phy_reset_n} = '0;
  assign {sdram_clk_out, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = '0;
  assign {sdram_ba, sdram_address, sdram_dqm, sdram_dq_out, sdram_dq_oe} = '0;
  assign {usb_data_out, usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, led, trigger_out} = '0;

endmodule
