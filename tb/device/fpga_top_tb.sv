`timescale 1ps / 1ps

// the FPGA top at its pads: the 25 MHz oscillator, the PHY, the SDRAM on its
// board traces and the FT232H, with the PLL, pad, I/O register and DDR cells
// of flow/device_cells.sv and flow/netlist_cells.sv, on the RTL or on the
// routed netlist. The pad delays are the memory path budget's assumed
// figures, as in the top-level testbench.
module fpga_top_tb #(
  parameter int SDRAM_CLOCK_TRACE_PS = 450,
  parameter int SDRAM_COMMAND_TRACE_PS = 500,
  parameter int SDRAM_DATA_TRACE_PS = 500,
  parameter int SDRAM_OUTPUT_PAD_PS = 3500,
  parameter int SDRAM_INPUT_PAD_PS = 900
) ();

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_agent_pkg::*;

  // board oscillator and reset button, pressed at power-up
  logic clk_25mhz = 1'b0;
  logic reset_button_n = 1'b0;

  initial begin
    #7000;
    forever #20000 clk_25mhz = !clk_25mhz;
  end

  initial #1_000_000 reset_button_n = 1'b1;

  // phy and mdio. The PHY and the pull-up drive the line weakly, so the
  // device's pad wins, and a PHY bit that it overrides is a collision.
  logic rgmii_rxc;
  logic [3:0] rgmii_rxd;
  logic rgmii_rx_ctl;
  logic rgmii_txc;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic mdio_mdc;
  logic phy_reset_n;
  logic mdio_from_phy;
  logic mdio_phy_oe;
  wire mdio;

  assign (weak0, weak1) mdio = mdio_phy_oe ? mdio_from_phy : 1'b1;

  always @(posedge mdio_mdc or negedge mdio_mdc)
    if (mdio_phy_oe && mdio !== mdio_from_phy) tb_error("board: MDIO driven by the device while the PHY drives it");

  rgmii_phy_model phy (
    .phy_reset_n(phy_reset_n),
    .rxc(rgmii_rxc),
    .rxd(rgmii_rxd),
    .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc),
    .txd(rgmii_txd),
    .tx_ctl(rgmii_tx_ctl),
    .mdc(mdio_mdc),
    .mdio(mdio),
    .mdio_out(mdio_from_phy),
    .mdio_oe(mdio_phy_oe)
  );

  // usb bridge, its data bus held high by the board when nobody drives it
  logic usb_clk;
  logic usb_rxf_n;
  logic usb_txe_n;
  logic usb_rd_n;
  logic usb_wr_n;
  logic usb_oe_n;
  logic usb_siwu_n;
  logic [7:0] usb_from_bridge;
  logic usb_bridge_oe;
  wire [7:0] usb_data;

  assign (weak0, weak1) usb_data = usb_bridge_oe ? usb_from_bridge : 8'hFF;

  always @(posedge usb_clk)
    if (usb_bridge_oe && usb_data !== usb_from_bridge) tb_error("board: USB data driven by the device and the FT232H");

  ft232h_model usb_bridge (
    .clkout(usb_clk),
    .data(usb_data),
    .data_out(usb_from_bridge),
    .data_oe(usb_bridge_oe),
    .rxf_n(usb_rxf_n),
    .txe_n(usb_txe_n),
    .rd_n(usb_rd_n),
    .wr_n(usb_wr_n),
    .oe_n(usb_oe_n),
    .siwu_n(usb_siwu_n)
  );

  // sdram pads. The board model takes the device's drive as data and one
  // enable, so both are read off the pads while the memory does not drive them.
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
  wire [31:0] sdram_dq;

  logic [7:0] led;
  logic [1:0] trigger_in = 2'b00;
  logic trigger_out;

  attn_fpga_top dut (
    .clk_25mhz(clk_25mhz),
    .reset_button_n(reset_button_n),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .mdio_mdc(mdio_mdc),
    .mdio(mdio),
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
    .sdram_dq(sdram_dq),
    .usb_clk(usb_clk),
    .usb_data(usb_data),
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

  step_scoreboard scoreboard;
  host_agent agent;

`include "sdram_board.svh"

  // memory drive as it arrives at the device's pads
  logic [3:0] memory_at_device = '0;
  logic [31:0] device_drives;
  int partial_drives = 0;

  always @(sdram_dq_enable_from_memory)
    memory_at_device <= #(SDRAM_DATA_TRACE_PS + SDRAM_INPUT_PAD_PS) sdram_dq_enable_from_memory;

  assign (weak0, weak1) sdram_dq = {memory_at_device[3] ? sdram_dq_in[31:24] : 8'bz,
                                    memory_at_device[2] ? sdram_dq_in[23:16] : 8'bz,
                                    memory_at_device[1] ? sdram_dq_in[15:8] : 8'bz,
                                    memory_at_device[0] ? sdram_dq_in[7:0] : 8'bz};

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign device_drives[i] = sdram_dq[i] !== 1'bz && !memory_at_device[i / 8];
    assign sdram_dq_out[i] = sdram_dq[i] === 1'b1;
  end

  assign sdram_dq_oe = device_drives;

  always @(posedge sdram_clk_out) begin
    if (device_drives != '0 && device_drives != '1 && memory_at_device == '0) begin
      if (partial_drives == 0) tb_error($sformatf("board: the device drives data bits %08h only", device_drives));
      partial_drives++;
    end
    for (int b = 0; b < 4; b++)
      if (memory_at_device[b] && sdram_dq[8*b +: 8] !== sdram_dq_in[8*b +: 8])
        tb_error($sformatf("board: data byte %0d driven by the device while the memory drives it", b));
  end

  // forwarded clocks at the pads: the SDRAM clock rises 3.0 ns (135 degrees)
  // after the command pads change, TXC moves 2.0 ns after TXD and TX_CTL
  localparam int SDRAM_FORWARD_PS = 3000;
  localparam int TXC_SHIFT_PS = 2000;

  realtime command_change = 0, transmit_change = 0, last_txc = 0, last_sdram_clock = 0;
  int sdram_clock_checks = 0, txc_checks = 0, clock_errors = 0;

  // an event loop rather than always @(...), which Verilator schedules as combinational logic
  initial forever begin
    @(sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm, sdram_cke);
    command_change = $realtime;
  end

  initial forever begin
    @(rgmii_txd, rgmii_tx_ctl);
    transmit_change = $realtime;
  end

  function automatic void clock_check(input bit good, input string message);
    if (good) return;
    if (clock_errors < 5) tb_error(message);
    clock_errors++;
  endfunction

  always @(posedge sdram_clk_out) begin
    if (last_sdram_clock != 0) clock_check($realtime - last_sdram_clock == 8000,
                                           $sformatf("board: sdram_clk_out period %0t", $realtime - last_sdram_clock));
    if (command_change > last_sdram_clock && last_sdram_clock != 0) begin
      clock_check($realtime - command_change == SDRAM_FORWARD_PS,
                  $sformatf("board: sdram_clk_out rises %0t after the command pads change", $realtime - command_change));
      sdram_clock_checks++;
    end
    last_sdram_clock = $realtime;
  end

  always @(rgmii_txc) begin
    if (last_txc != 0) clock_check($realtime - last_txc == 4000,
                                   $sformatf("board: TXC half period %0t", $realtime - last_txc));
    if (transmit_change > last_txc && last_txc != 0) begin
      clock_check($realtime - transmit_change == TXC_SHIFT_PS,
                  $sformatf("board: TXC moves %0t after TXD", $realtime - transmit_change));
      txc_checks++;
    end
    last_txc = $realtime;
  end

  // test
  localparam logic [31:0] CONTROL = 32'h0008;
  localparam logic [31:0] STATUS = 32'h000C;
  localparam logic [31:0] MDIO_COMMAND = 32'h0060;
  localparam logic [31:0] MDIO_STATUS = 32'h0064;
  localparam int QUERY_FRACTION = 8;

  logic [31:0] next_sequence = 32'd1;
  longint timeout_ps = 64'd1_500_000_000;
  int unsigned seed = 1;

  task automatic configure_bank(input int bank, input int pairing_mode, input int fraction, input int shift,
                                input int schedule);
    logic [31:0] addresses[$];
    logic [31:0] values[$];
    stimulus::bank_writes(bank, pairing_mode, fraction, 23637, shift, schedule, addresses, values);
    agent.write_registers(addresses, values);
    agent.expect_register(32'h1000 + 32'h200 * bank, 32'h1, pairing_mode);
  endtask

  task automatic load_page(input int page);
    key_load loads[$];
    logic [287:0] records[$];
    for (int k = 0; k < 32; k++) records.push_back(stimulus::random_record(0));
    loads.push_back(agent.make_load(next_sequence, 32 * page, records));
    next_sequence++;
    agent.deliver_loads(loads);
  endtask

  task automatic run_step(input int engine, input int bank, input int count);
    step_request step = new;
    step.engine = engine;
    step.bank = bank;
    step.base_page = 0;
    step.key_count = count;
    step.first_position = $urandom_range(0, 20000);
    step.query_position = step.first_position + count;
    step.window_first = $urandom_range(0, count - 8);
    step.window_count = $urandom_range(1, 8);
    step.depends_on = next_sequence - 1;
    stimulus::random_queries(step, 0, QUERY_FRACTION);
    agent.send_step(step);
    agent.wait_step(step);
    scoreboard.check_step(step, 32'h01);
  endtask

  task automatic bring_up();
    bit resolved;
    logic [31:0] value;
    longint deadline;
    wait (phy_reset_n === 1'b1 || phy.reset_ignored);
    #20_000_000;
    phy.transmit_checked = 1'b1;
    for (int attempt = 0; attempt < 3 && !resolved; attempt++) agent.arp(resolved);
    deadline = $time + 500_000_000;
    do begin
      agent.read_register(STATUS, value);
      if (!value[6]) #5_000_000;
    end while (!value[6] && $time < deadline);
    tb_check(value[2:0] == 3'b111, $sformatf("bring-up: STATUS[2:0] PLL lock bits %03b", value[2:0]));
    tb_check(value[6] === 1'b1, "bring-up: STATUS[6] memory ready still low");
    tb_note($sformatf("bring-up: PLLs locked and memory ready, STATUS 0x%08h", value));
    agent.write_register(CONTROL, 32'h0001_0003);
  endtask

  // a clause 22 read of PHY register 2 through the register bus, so MDIO is driven by both ends in turn
  task automatic read_phy_identifier();
    logic [31:0] value;
    longint deadline;
    agent.write_register(MDIO_COMMAND, {1'b1, 4'd0, 1'b1, 5'd1, 5'd2, 16'h0});
    deadline = $time + 100_000_000;
    do agent.read_register(MDIO_STATUS, value); while (value[31] && $time < deadline);
    tb_check(!value[31] && value[15:0] == 16'h7A11, $sformatf("MDIO read of PHY register 2 gives 0x%04h", value[15:0]));
  endtask

  task automatic run_test();
    bring_up();
    read_phy_identifier();
    configure_bank(0, 0, 10, 1 + 10 + QUERY_FRACTION, 0);
    configure_bank(1, 1, 12, 1 + 12 + QUERY_FRACTION, 1);
    load_page(0);
    run_step(0, 0, 32);
    run_step(1, 1, 32);
  endtask

  bit finished = 1'b0;

  function automatic void finish_test();
    if (finished) return;
    finished = 1'b1;
    foreach (agent.outstanding[tag])
      tb_error($sformatf("no reply to request tag %0d (reply %02h expected)", tag, agent.outstanding[tag]));
    if (agent.missing_results.size() != 0) tb_error($sformatf("%0d step results missing", agent.missing_results.size()));
    check_sdram_keys();
    if (sdram_errors() != 0)
      tb_error($sformatf("sdram model reports %0d errors, the first a %s violation", sdram_errors(), sdram_first_error()));
    tb_check(scoreboard.steps_checked == 2, $sformatf("%0d steps compared with the model", scoreboard.steps_checked));
    tb_check(sdram_clock_checks > 100 && txc_checks > 100,
             $sformatf("forwarded clocks checked on %0d SDRAM and %0d TXC edges", sdram_clock_checks, txc_checks));
    $display("NOTE  %0d checks, %0d replies, %0d steps compared with the model, %0d sdram errors", check_count,
             agent.replies, scoreboard.steps_checked, sdram_errors());
    $display("NOTE  sdram: %0d read and %0d write commands, %0d data beats", read_commands, write_commands, beats);
    $display("NOTE  pads: %0d sdram_clk_out and %0d TXC edges checked against the command and data pads",
             sdram_clock_checks, txc_checks);
    if (error_count == 0) $display("PASS device_smoke");
    else $display("FAIL device_smoke: %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  initial begin
    int value;
    scoreboard = new;
    agent = new(scoreboard);
    fork
      agent.receive_loop();
    join_none
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    if ($value$plusargs("timeout_us=%d", value)) timeout_ps = longint'(value) * 1_000_000;
    fork
      begin
        #(timeout_ps);
        tb_error($sformatf("test time-out after %0d us", timeout_ps / 1_000_000));
        finish_test();
      end
    join_none
    run_test();
    finish_test();
  end

endmodule
