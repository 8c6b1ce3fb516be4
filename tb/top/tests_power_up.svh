  // Power-up of the silicon view with RXC quiet until well after the core reset, as a PHY held in
  // reset can keep it. Runs with every flop starting at one (+verilator+rand+reset+1), one draw of
  // the quiet time each.
  task automatic run_power_up_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "power_up_rxc": test_power_up_rxc();
      default: known = 1'b0;
    endcase
  endtask

  localparam logic [31:0] POWER_UP_SNAPSHOT = 32'h0200;
  localparam logic [31:0] POWER_UP_RX_FRAMES = 32'h02D0;
  localparam logic [31:0] POWER_UP_TX_FRAMES = 32'h02D8;
  localparam logic [31:0] POWER_UP_RX_DROPPED [4] = '{32'h02E0, 32'h02E8, 32'h02F0, 32'h02F8};
  localparam string POWER_UP_DROP_NAME [4] = '{"FILTER", "FULL", "ERROR", "CHECKSUM"};

  task automatic power_up_counter(input logic [31:0] address, output longint value);
    logic [31:0] low, high;
    agent.read_register(address, low);
    agent.read_register(address + 4, high);
    value = {high[15:0], low};
  endtask

  task automatic test_power_up_rxc();
    int draw;
    longint quiet_ps;
    logic [31:0] value;
    bit resolved;
    int sent_before;
    int received_before;
    longint count;

    // stopped before the phy model's first step at 1 ps
    phy.clock_running = 1'b0;
    if ($value$plusargs("power_up_draw=%d", draw)) void'($urandom(draw));
    quiet_ps = longint'($urandom_range(20_000, 60_000)) * 1000 + $urandom_range(0, 999);

    // core reset release, two core_clk edges after the button and PLL A lock
    wait (pll_locked[0] === 1'b1 && reset_button_n === 1'b1);
    repeat (2) @(posedge core_clk);
    #(quiet_ps);
    tb_check(phy.edges == 0 && rgmii_rxc === 1'b0, "RXC toggled before it was started");
    tb_note($sformatf("RXC starts %0d ns after the core reset release", quiet_ps / 1000));
    phy.start_clock();

    // presence takes 16 divided toggles (1.02 us), then the receive reset is released
    #(5_000_000 + longint'($urandom_range(0, 2_000_000)));
    tb_check(phy.frames_sent == 0, "a frame went on the wire before the first request");

    // the first request on the wire must be answered
    agent.read_register(ID, value);
    if (error_count != 0) return;
    tb_check(value == 32'h5A77_0001, $sformatf("ID reads 0x%08h as the first request", value));

    // every frame counted must be one of ours
    agent.wait_sent();
    #2_000_000;
    sent_before = phy.frames_sent;
    received_before = phy.frames_received;
    agent.write_register(POWER_UP_SNAPSHOT, 32'h1);
    power_up_counter(POWER_UP_RX_FRAMES, count);
    tb_check(count >= sent_before && count <= sent_before + 1,
             $sformatf("RX_FRAMES %0d with %0d frames on the wire before the snapshot request", count, sent_before));
    power_up_counter(POWER_UP_TX_FRAMES, count);
    tb_check(count >= received_before && count <= received_before + 1,
             $sformatf("TX_FRAMES %0d with %0d frames sent by the port before the snapshot request", count,
                       received_before));
    for (int i = 0; i < 4; i++) begin
      power_up_counter(POWER_UP_RX_DROPPED[i], count);
      tb_check(count == 0, $sformatf("RX_DROPPED_%s %0d, no bad frame was sent", POWER_UP_DROP_NAME[i], count));
    end

    // the port keeps answering
    agent.arp(resolved);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, 32'd1);
    agent.expect_register(STATUS, 32'h0000_002F, 32'h0000_002F);
  endtask
