`timescale 1ns / 1ps
module four_state_tb;

  int passed = 0;
  int failed = 0;

  // the reduction is unknown when any bit is
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // clocks
  logic core_clk = 1'b0, sdram_clk = 1'b0, sdram_clk_forward = 1'b0;
  logic tx_clk = 1'b0, tx_clk90 = 1'b0, rgmii_rxc = 1'b0, usb_clk = 1'b0;

  always #12.5 core_clk = !core_clk;
  always #4 sdram_clk = !sdram_clk;
  always @(sdram_clk) sdram_clk_forward <= #3 sdram_clk;
  always #4 tx_clk = !tx_clk;
  always @(tx_clk) tx_clk90 <= #2 tx_clk;
  initial #1.3 forever #4 rgmii_rxc = !rgmii_rxc;
  always #8.333 usb_clk = !usb_clk;

  // board inputs at idle
  logic [2:0] pll_locked = 3'b000;
  logic reset_button_n = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  logic rgmii_rx_ctl = 1'b0;
  logic mdio_in = 1'b1;
  logic [31:0] sdram_dq_in = 32'h0;
  logic [7:0] usb_data_in = 8'h00;
  logic usb_rxf_n = 1'b1, usb_txe_n = 1'b1;
  logic [1:0] trigger_in = 2'b00;

  wire rgmii_txc, rgmii_tx_ctl, mdio_mdc, mdio_out, mdio_oe, phy_reset_n;
  wire [3:0] rgmii_txd;
  wire sdram_clk_out, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_address;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq_out;
  wire [7:0] usb_data_out;
  wire usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0] led;
  wire trigger_out;

  attn_subsystem dut (.*);

  // Icarus cannot bind a string parameter passed down as an override, so the
  // table file is set here to the same path the RTL defaults to.
  for (genvar e = 0; e < 2; e++) begin : g_table
    defparam dut.g_engine[e].engine.softmax.EXP2_TABLE_FILE = "rtl/engine/exp2_table.mem";
    defparam dut.g_engine[e].engine.softmax.exp2_table.INIT_FILE = "rtl/engine/exp2_table.mem";
  end

  // checked from the second edge after each domain's synchronized reset releases,
  // which covers the pad flops and the two stages of the DDR cells
  localparam int SETTLE_EDGES = 2;

  string domain_name [4] = '{"core", "sdram", "tx", "usb"};
  int edges [4] = '{0, 0, 0, 0};

  localparam int PADS = 26;
  string pad_name [PADS] = '{
    "mdio_mdc", "mdio_out", "mdio_oe", "phy_reset_n", "led", "trigger_out",
    "sdram_clk_out", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba",
    "sdram_address", "sdram_dqm", "sdram_dq_out", "sdram_dq_oe",
    "rgmii_txc", "rgmii_txd", "rgmii_tx_ctl",
    "usb_data_out", "usb_data_oe", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"
  };
  int unknown_count [PADS];
  time first_unknown [PADS];

  task automatic check_pad(int pad, logic [63:0] value);
    if (!unknown(value)) passed++;
    else begin
      failed++;
      if (unknown_count[pad] == 0) begin
        first_unknown[pad] = $time;
        $display("FAIL [%0t] %s unknown: %b", $time, pad_name[pad], value);
      end
      unknown_count[pad]++;
    end
  endtask

  function automatic bit armed(int d, logic rst_n);
    if (rst_n !== 1'b1) edges[d] = 0;
    else if (edges[d] < SETTLE_EDGES) edges[d]++;
    return rst_n === 1'b1 && edges[d] == SETTLE_EDGES;
  endfunction

  always @(posedge core_clk)
    if (armed(0, dut.core_rst_n)) begin
      check_pad(0, 64'(mdio_mdc));
      check_pad(1, 64'(mdio_out));
      check_pad(2, 64'(mdio_oe));
      check_pad(3, 64'(phy_reset_n));
      check_pad(4, 64'(led));
      check_pad(5, 64'(trigger_out));
    end

  always @(sdram_clk)
    if (armed(1, dut.sdram_rst_n)) begin
      check_pad(6, 64'(sdram_clk_out));
      check_pad(7, 64'(sdram_cke));
      check_pad(8, 64'(sdram_cs_n));
      check_pad(9, 64'(sdram_ras_n));
      check_pad(10, 64'(sdram_cas_n));
      check_pad(11, 64'(sdram_we_n));
      check_pad(12, 64'(sdram_ba));
      check_pad(13, 64'(sdram_address));
      check_pad(14, 64'(sdram_dqm));
      check_pad(15, 64'(sdram_dq_out));
      check_pad(16, 64'(sdram_dq_oe));
    end

  always @(tx_clk or tx_clk90)
    if (armed(2, dut.tx_rst_n)) begin
      check_pad(17, 64'(rgmii_txc));
      check_pad(18, 64'(rgmii_txd));
      check_pad(19, 64'(rgmii_tx_ctl));
    end

  always @(posedge usb_clk)
    if (armed(3, dut.usb_rst_n)) begin
      check_pad(20, 64'(usb_data_out));
      check_pad(21, 64'(usb_data_oe));
      check_pad(22, 64'(usb_rd_n));
      check_pad(23, 64'(usb_wr_n));
      check_pad(24, 64'(usb_oe_n));
      check_pad(25, 64'(usb_siwu_n));
    end

  // power-up, run, summary
  time released [4] = '{0, 0, 0, 0};

  always @(posedge dut.core_rst_n) if (released[0] == 0) released[0] = $time;
  always @(posedge dut.sdram_rst_n) if (released[1] == 0) released[1] = $time;
  always @(posedge dut.tx_rst_n) if (released[2] == 0) released[2] = $time;
  always @(posedge dut.usb_rst_n) if (released[3] == 0) released[3] = $time;

  initial begin
    #500 pll_locked = 3'b111;
    #500 reset_button_n = 1'b1;
    #50us;
    for (int d = 0; d < 4; d++) begin
      if (released[d] == 0) begin
        failed++;
        $display("FAIL %s reset never released", domain_name[d]);
      end else begin
        $display("%s: reset released at %0t", domain_name[d], released[d]);
      end
    end
    for (int pad = 0; pad < PADS; pad++)
      if (unknown_count[pad] != 0)
        $display("%s: %0d unknown samples from %0t", pad_name[pad], unknown_count[pad], first_unknown[pad]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish_and_return(failed != 0);
  end

  // +unknown_pad forces sdram_cs_n unknown for one sdram_clk cycle
  initial if ($test$plusargs("unknown_pad")) begin
    #30us;
    @(negedge sdram_clk);
    force sdram_cs_n = 1'bx;
    @(negedge sdram_clk);
    release sdram_cs_n;
  end

endmodule
