`timescale 1ps / 1ps

// the pad delays are the memory path budget's assumed figures: 3.0 to 4.0 ns from I/O register to
// pad on the way out, 0.8 to 1.0 ns from pad to I/O register on the way in
module tb_top #(
  parameter int SDRAM_CLOCK_TRACE_PS = 450,
  parameter int SDRAM_COMMAND_TRACE_PS = 500,
  parameter int SDRAM_DATA_TRACE_PS = 500,
  parameter int SDRAM_OUTPUT_PAD_PS = 3500,
  parameter int SDRAM_INPUT_PAD_PS = 900
) ();

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_agent_pkg::*;

  // clocks from the 25 MHz oscillator's time base
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_clk_forward = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_clk90 = 1'b0;
  logic [2:0] pll_locked = 3'b000;
  logic reset_button_n = 1'b1;
  bit [2:0] clock_stopped;

  initial begin
    #1000;
    forever begin
      core_clk = !clock_stopped[0];
      #12500;
      core_clk = 1'b0;
      #12500;
    end
  end

  initial begin
    #1000;
    forever begin
      sdram_clk = !clock_stopped[1];
      #4000;
      sdram_clk = 1'b0;
      #4000;
    end
  end

  // forwarded-clock phase, 135 degrees unless set
  int sdram_forward_phase_ps = 3000;

  initial begin
    int value;
    if ($value$plusargs("sdram_phase_ps=%d", value)) sdram_forward_phase_ps = value;
    #(1000 + sdram_forward_phase_ps);
    forever begin
      sdram_clk_forward = !clock_stopped[1];
      #4000;
      sdram_clk_forward = 1'b0;
      #4000;
    end
  end

  initial begin
    #1000;
    forever begin
      tx_clk = !clock_stopped[2];
      #4000;
      tx_clk = 1'b0;
      #4000;
    end
  end

  initial begin
    #3000;
    forever begin
      tx_clk90 = !clock_stopped[2];
      #4000;
      tx_clk90 = 1'b0;
      #4000;
    end
  end

  longint lock_ps = 3_000_000;

  initial begin
    int value;
    if ($value$plusargs("pll_lock_us=%d", value)) lock_ps = longint'(value) * 1_000_000;

    // the button is pressed at power-up, so asynchronous resets see an edge before any clock
    #1;
    reset_button_n = 1'b0;
    #1_000_000;
    reset_button_n = 1'b1;
    #(lock_ps - 1_000_000);
    pll_locked = 3'b111;

    // the phy looks at the transmit pins once the board's reset has ended
    phy.transmit_checked = 1'b1;
  end

  // rgmii and mdio
  logic rgmii_rxc;
  logic [3:0] rgmii_rxd;
  logic rgmii_rx_ctl;
  logic rgmii_txc;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic mdio_mdc;
  logic mdio_from_dut;
  logic mdio_dut_oe;
  logic mdio_from_phy;
  logic mdio_phy_oe;
  logic phy_reset_n;
  logic mdio_line;

  // the board's pull-up holds the line high when neither side drives it
  assign mdio_line = mdio_dut_oe ? mdio_from_dut : mdio_phy_oe ? mdio_from_phy : 1'b1;

  always @(posedge mdio_mdc or posedge mdio_dut_oe or posedge mdio_phy_oe)
    if (mdio_dut_oe && mdio_phy_oe) tb_error("board: MDIO driven by both the device and the PHY");

  rgmii_phy_model phy (
    .phy_reset_n(phy_reset_n),
    .rxc(rgmii_rxc),
    .rxd(rgmii_rxd),
    .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc),
    .txd(rgmii_txd),
    .tx_ctl(rgmii_tx_ctl),
    .mdc(mdio_mdc),
    .mdio(mdio_line),
    .mdio_out(mdio_from_phy),
    .mdio_oe(mdio_phy_oe)
  );

  // sdram pads and board traces
  logic sdram_clk_out;
  logic sdram_cke;
  logic sdram_cs_n;
  logic sdram_ras_n;
  logic sdram_cas_n;
  logic sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_address;
  logic [3:0] sdram_dqm;
  logic [31:0] sdram_dq_in;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_oe;

  // usb pads
  logic usb_clk;
  logic [7:0] usb_data_in;
  logic [7:0] usb_data_out;
  logic usb_data_oe;
  logic usb_rxf_n;
  logic usb_txe_n;
  logic usb_rd_n;
  logic usb_wr_n;
  logic usb_oe_n;
  logic usb_siwu_n;
  logic [7:0] usb_from_bridge;
  logic usb_bridge_oe;

  assign usb_data_in = usb_bridge_oe ? usb_from_bridge : usb_data_oe ? usb_data_out : 8'hFF;

  ft232h_model usb_bridge (
    .clkout(usb_clk),
    .data(usb_data_oe ? usb_data_out : 8'hFF),
    .data_out(usb_from_bridge),
    .data_oe(usb_bridge_oe),
    .rxf_n(usb_rxf_n),
    .txe_n(usb_txe_n),
    .rd_n(usb_rd_n),
    .wr_n(usb_wr_n),
    .oe_n(usb_oe_n),
    .siwu_n(usb_siwu_n)
  );

  logic [7:0] led;
  logic [1:0] trigger_in = 2'b00;
  logic trigger_out;

  attn_subsystem dut (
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
    .mdio_in(mdio_line),
    .mdio_out(mdio_from_dut),
    .mdio_oe(mdio_dut_oe),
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

`include "sdram_board.svh"

  // key issue at the angle generator of each engine, left out of the flat netlist build
`ifndef NETLIST
  for (genvar e = 0; e < 2; e++) begin : g_rate
    rate_monitor #(.ENGINE(e)) monitor (
      .clk(dut.engine_clk[e]),
      .rst_n(dut.core_rst_n),
      .query_valid(dut.query_valid[e]),
      .step_valid(dut.step_valid[e]),
      .step_tag(dut.step_tag),
      .step_key_count(dut.step_key_count),
      .step_depends_on(dut.step_depends_on),
      .written_sequence(dut.written_sequence),
      .step_queue_full(dut.step_queue_full[e]),
      .start(dut.g_engine[e].engine.angle.start),
      .key_strobe(dut.g_engine[e].engine.angle.key_strobe),
      .result_valid(dut.result_valid[e]),
      .result_ready(dut.result_ready[e]),
      .result_data(dut.result_data[e]),
      .result_last(dut.result_last[e])
    );
  end
  bit rate_monitored = 1'b1;
`else
  bit rate_monitored = 1'b0;
`endif

  step_scoreboard scoreboard;
  host_agent agent;

`include "tests.svh"

endmodule
