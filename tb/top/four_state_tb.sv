`timescale 1ns / 1ps
module four_state_tb;

  int passed = 0;
  int failed = 0;

  // clocks, usb_clk and RXC late
  logic core_clk = 1'b0, sdram_clk = 1'b0, sdram_clk_forward = 1'b0;
  logic tx_clk = 1'b0, tx_clk90 = 1'b0, rgmii_rxc = 1'b0, usb_clk = 1'b0;
  bit usb_running = 1'b0, rx_running = 1'b0;

  always #12.5 core_clk = !core_clk;
  always #4 sdram_clk = !sdram_clk;
  always @(sdram_clk) sdram_clk_forward <= #3 sdram_clk;
  always #4 tx_clk = !tx_clk;
  always @(tx_clk) tx_clk90 <= #2 tx_clk;
  always #8.333 if (usb_running) usb_clk = !usb_clk;
  always #4 if (rx_running) rgmii_rxc = !rgmii_rxc;

  // board inputs at idle
  logic [2:0] pll_locked = 3'bxxx;
  logic reset_button_n = 1'bx;
  logic [3:0] rgmii_rxd = 4'h0;
  logic rgmii_rx_ctl = 1'b0;
  logic mdio_in = 1'b1;
  logic [31:0] sdram_dq_in = 32'h0;
  logic [7:0] usb_data_in = 8'h00;
  logic usb_rxf_n = 1'b1, usb_txe_n = 1'b1;
  logic [1:0] trigger_in = 2'b00;

  wire rgmii_txc, rgmii_tx_ctl, mdio_mdc, mdio_out, mdio_oe, phy_reset_n;
  wire [3:0] rgmii_txd;
  wire sdram_clk_out, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [31:0] sdram_dq_oe;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_address;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq_out;
  wire [7:0] usb_data_out;
  wire usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0] led;
  wire trigger_out;

  attn_subsystem dut (.*);

  // failures are printed once per signal
  string check_name [$];
  int unknown_count [$];
  time first_unknown [$];

  function automatic int add_check(string name);
    check_name.push_back(name);
    unknown_count.push_back(0);
    first_unknown.push_back(0);
    return check_name.size() - 1;
  endfunction

  function automatic void check_index(int index, logic [63:0] value);
    if ((^value) !== 1'bx) begin
      passed++;
      return;
    end
    failed++;
    if (unknown_count[index] == 0) begin
      first_unknown[index] = $time;
      $display("FAIL [%0t] %s unknown: %b", $time, check_name[index], value);
    end
    unknown_count[index]++;
  endfunction

  // pads are found by name, which costs a search only when they are unknown
  function automatic void check(string name, logic [63:0] value);
    int index;
    if ((^value) !== 1'bx) begin
      passed++;
      return;
    end
    index = 0;
    while (index < check_name.size() && check_name[index] != name) index++;
    if (index == check_name.size()) index = add_check(name);
    check_index(index, value);
  endfunction

  // a domain is checked from the second edge after its reset releases, which covers the pad
  // flops and the two stages of the DDR cells
  localparam int SETTLE_EDGES = 2;

  localparam int DOMAINS = 5;
  string domain_name [DOMAINS] = '{"core", "sdram", "rx", "tx", "usb"};
  int edges [DOMAINS] = '{0, 0, 0, 0, 0};
  bit armed [DOMAINS] = '{0, 0, 0, 0, 0};
  time released [DOMAINS] = '{0, 0, 0, 0, 0};

  // An unknown reset after the first release is a failure and leaves the domain checked, because
  // it would otherwise stop the checks of every output behind it.
  function automatic void count_edge(int domain, logic rst_n);
    if (rst_n === 1'b0) begin
      edges[domain] = 0;
      armed[domain] = 1'b0;
    end else if (rst_n === 1'b1) begin
      if (released[domain] == 0) released[domain] = $time;
      if (edges[domain] < SETTLE_EDGES) edges[domain]++;
      armed[domain] = edges[domain] == SETTLE_EDGES;
    end else if (released[domain] != 0) begin
      check({domain_name[domain], "_rst_n"}, 64'(rst_n));
    end
  endfunction

  // macro enables, reported by the macro views once the core has left reset
  function automatic void check_control(int index, logic value);
    if (armed[0]) check_index(index, 64'(value));
  endfunction

  // every domain reset is 0 or 1 once the core has left reset
  always @(posedge core_clk) begin
    count_edge(0, dut.core_rst_n);
    if (armed[0]) begin
      check("core_cache_rst_n", 64'(dut.core_cache_rst_n));
      check("sdram_rst_n", 64'(dut.sdram_rst_n));
      check("rx_rst_n", 64'(dut.rx_rst_n));
      check("tx_rst_n", 64'(dut.tx_rst_n));
      check("usb_rst_n", 64'(dut.usb_rst_n));
      check("mdio_mdc", 64'(mdio_mdc));
      check("mdio_out", 64'(mdio_out));
      check("mdio_oe", 64'(mdio_oe));
      check("phy_reset_n", 64'(phy_reset_n));
      check("led", 64'(led));
      check("trigger_out", 64'(trigger_out));
    end
  end

  always @(sdram_clk) begin
    if (sdram_clk) count_edge(1, dut.sdram_rst_n);
    if (armed[1]) begin
      check("sdram_clk_out", 64'(sdram_clk_out));
      check("sdram_cke", 64'(sdram_cke));
      check("sdram_cs_n", 64'(sdram_cs_n));
      check("sdram_ras_n", 64'(sdram_ras_n));
      check("sdram_cas_n", 64'(sdram_cas_n));
      check("sdram_we_n", 64'(sdram_we_n));
      check("sdram_ba", 64'(sdram_ba));
      check("sdram_address", 64'(sdram_address));
      check("sdram_dqm", 64'(sdram_dqm));
      check("sdram_dq_out", 64'(sdram_dq_out));
      check("sdram_dq_oe", 64'(sdram_dq_oe));
    end
  end

  // the receive domain has no pads; its FIFO write port is checked in the macro view
  always @(posedge rgmii_rxc) count_edge(2, dut.rx_rst_n);

  always @(tx_clk or tx_clk90) begin
    if (tx_clk && !tx_clk90) count_edge(3, dut.tx_rst_n);
    if (armed[3]) begin
      check("rgmii_txc", 64'(rgmii_txc));
      check("rgmii_txd", 64'(rgmii_txd));
      check("rgmii_tx_ctl", 64'(rgmii_tx_ctl));
    end
  end

  always @(posedge usb_clk) begin
    count_edge(4, dut.usb_rst_n);
    if (armed[4]) begin
      check("usb_data_out", 64'(usb_data_out));
      check("usb_data_oe", 64'(usb_data_oe));
      check("usb_rd_n", 64'(usb_rd_n));
      check("usb_wr_n", 64'(usb_wr_n));
      check("usb_oe_n", 64'(usb_oe_n));
      check("usb_siwu_n", 64'(usb_siwu_n));
    end
  end

  // power-up, late clocks, run, summary
  time core_release;
  longint usb_delay_ns = 300, rx_delay_ns = 600, run_ns = 3000, release_limit_ns = 1000;

  initial begin
    if ($value$plusargs("usb_delay_ns=%d", usb_delay_ns)) ;
    if ($value$plusargs("rx_delay_ns=%d", rx_delay_ns)) ;
    if ($value$plusargs("run_ns=%d", run_ns)) ;

    // The board reset and the lock flags fall after time zero, because a value set at time zero
    // gives the asynchronous resets of the flop views no edge.
    #1;
    pll_locked = 3'b000;
    reset_button_n = 1'b0;
    #199 pll_locked = 3'b111;
    #200 reset_button_n = 1'b1;

    for (int i = 0; i < release_limit_ns / 25 && !armed[0]; i++) @(posedge core_clk);
    if (armed[0]) begin
      core_release = released[0];
      #(usb_delay_ns) usb_running = 1'b1;
      #(rx_delay_ns - usb_delay_ns) rx_running = 1'b1;
      $display("core reset released at %0t, usb_clk from %0d ns and RXC from %0d ns after it", core_release,
               usb_delay_ns, rx_delay_ns);
      #(run_ns - rx_delay_ns);
    end

    for (int d = 0; d < DOMAINS; d++) begin
      if (released[d] == 0) begin
        failed++;
        $display("FAIL %s reset never released", domain_name[d]);
      end else begin
        $display("%s: reset released at %0t", domain_name[d], released[d]);
      end
    end
    foreach (check_name[i])
      if (unknown_count[i] != 0)
        $display("%s: %0d unknown samples from %0t", check_name[i], unknown_count[i], first_unknown[i]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish_and_return(failed != 0);
  end

  // progress for the time limit of the make target
  initial forever begin
    #500;
    $display("simulated %0d ns", $time);
    $fflush;
  end

  // +unknown_pad forces sdram_cs_n unknown for one sdram_clk cycle
  initial if ($test$plusargs("unknown_pad")) begin
    #(run_ns / 2);
    @(negedge sdram_clk);
    force sdram_cs_n = 1'bx;
    @(negedge sdram_clk);
    release sdram_cs_n;
  end

endmodule
