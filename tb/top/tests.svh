  // register map
  localparam logic [31:0] ID = 32'h0000;
  localparam logic [31:0] VERSION = 32'h0004;
  localparam logic [31:0] CONTROL = 32'h0008;
  localparam logic [31:0] STATUS = 32'h000C;
  localparam logic [31:0] MAC_LOW = 32'h0010;
  localparam logic [31:0] MAC_HIGH = 32'h0014;
  localparam logic [31:0] IP_ADDRESS = 32'h0018;
  localparam logic [31:0] UDP_PORT = 32'h001C;
  localparam logic [31:0] STEP_TIMEOUT = 32'h0020;
  localparam logic [31:0] LOAD_ACKNOWLEDGED = 32'h0024;
  localparam logic [31:0] LOAD_EXPECTED = 32'h0028;
  localparam logic [31:0] INJECT_CONTROL = 32'h0040;
  localparam logic [31:0] INJECT_ADDRESS = 32'h0044;
  localparam logic [31:0] INJECT_BITS = 32'h0048;
  localparam logic [31:0] CORRECTED_COUNT_0 = 32'h0050;
  localparam logic [31:0] UNCORRECTABLE_COUNT_0 = 32'h0058;
  localparam logic [31:0] MDIO_COMMAND = 32'h0060;
  localparam logic [31:0] MDIO_STATUS = 32'h0064;
  localparam logic [31:0] ENGINE_STATUS_0 = 32'h0080;

  function automatic logic [31:0] bank_register(input int bank, input int offset);
    return 32'h1000 + 32'h200 * bank + offset;
  endfunction

  localparam int PAIRING = 32'h000;
  localparam int KEY_FRACTION = 32'h004;
  localparam int SCORE_MULTIPLIER = 32'h008;
  localparam int SCORE_SHIFT = 32'h00C;
  localparam int PHASE_INCREMENT = 32'h100;

  // step status bits
  localparam logic [31:0] SCORED = 32'h01;
  localparam logic [31:0] QUEUE_FULL = 32'h02;
  localparam logic [31:0] TIMED_OUT = 32'h04;
  localparam logic [31:0] BAD_ARGUMENT = 32'h08;
  localparam logic [31:0] UNCORRECTABLE = 32'h10;
  localparam logic [31:0] LOAD_CONFLICT = 32'h20;
  localparam logic [31:0] CORRECTED = 32'h40;

  // soft reset bits of CONTROL
  localparam int RESET_CORE = 8;
  localparam int RESET_SDRAM = 9;
  localparam int RESET_RX = 10;
  localparam int RESET_TX = 11;
  localparam int RESET_USB = 12;

  string test_name;
  int unsigned seed = 1;
  longint timeout_ps = 64'd20_000_000_000;
  logic [31:0] next_sequence = 32'd1;
  int query_fraction = 8;
  bit finished = 0;
  bit allow_missing_results = 0;
  bit usb_idle_checked = 0;

  task automatic configure_bank(input int bank, input int pairing_mode, input int fraction, input int multiplier,
                                input int shift, input int schedule);
    logic [31:0] addresses[$];
    logic [31:0] values[$];
    stimulus::bank_writes(bank, pairing_mode, fraction, multiplier, shift, schedule, addresses, values);
    agent.write_registers(addresses, values);
    agent.expect_register(bank_register(bank, PAIRING), 32'h1, pairing_mode);
    agent.expect_register(bank_register(bank, SCORE_MULTIPLIER), 32'h3FFFF, multiplier & 32'h3FFFF);
    agent.expect_register(bank_register(bank, PHASE_INCREMENT + 4 * 31), 32'hFFFF_FFFF,
                          scoreboard.phase_increments[bank][31]);
  endtask

  // the multiplier folds log2(e)/sqrt(64) with the key and query fractions into Q16.16 log2 units
  task automatic configure_default_banks();
    configure_bank(0, 0, 10, 23637, 1 + 10 + query_fraction, 0);
    configure_bank(1, 1, 12, 23637, 1 + 12 + query_fraction, 1);
  endtask

  // key loads, split at page boundaries
  task automatic load_keys(input int first_key, input int count, input int style, output logic [31:0] last,
                           input bit wait_ack = 1'b1);
    key_load loads[$];
    int key = first_key;
    last = next_sequence - 1;
    while (key < first_key + count) begin
      logic [287:0] records[$];
      int length = 32 - key % 32;
      if (length > first_key + count - key) length = first_key + count - key;
      for (int k = 0; k < length; k++) records.push_back(stimulus::random_record(style));
      loads.push_back(agent.make_load(next_sequence, key, records));
      last = next_sequence;
      next_sequence++;
      key += length;
    end
    if (wait_ack) agent.deliver_loads(loads);
    else foreach (loads[i]) agent.send_load(loads[i]);
  endtask

  task automatic load_pages(input int first_page, input int pages, input int style = 0);
    logic [31:0] last;
    load_keys(32 * first_page, 32 * pages, style, last);
  endtask

  function automatic step_request new_step(input int engine, input int bank, input int base_page, input int count,
                                           input int query_style = 0);
    step_request step = new;
    step.engine = engine;
    step.bank = bank;
    step.base_page = base_page;
    step.key_count = count;
    step.first_position = $urandom_range(0, 20000);
    step.query_position = step.first_position + count;
    step.window_first = count > 8 ? $urandom_range(0, count - 8) : 0;
    step.window_count = count > 8 ? $urandom_range(1, 8) : count;
    step.depends_on = next_sequence - 1;
    stimulus::random_queries(step, query_style, query_fraction);
    return step;
  endfunction

  task automatic wait_dependency(step_request step);
    if (step.result != null && step.result.status[0]) begin
      longint deadline = $time + 100_000_000;
      while ($time < deadline && !sequence_reached(agent.last_acknowledged, step.depends_on)) #20000;
    end
  endtask

  task automatic finish_step(step_request step, input logic [31:0] expected_status = SCORED,
                             input bit allow_newer = 1'b0, input int expected_corrected = 0,
                             input longint wait_ps = 0);
    agent.wait_step(step, wait_ps);
    wait_dependency(step);
    scoreboard.check_step(step, expected_status, allow_newer, expected_corrected);
  endtask

  task automatic run_step(step_request step, input logic [31:0] expected_status = SCORED);
    agent.send_step(step);
    finish_step(step, expected_status);
  endtask

  // STATUS[6] rises after the SDRAM's power-up wait, about 200 us after reset
  task automatic wait_memory_ready(input longint limit_ps = 500_000_000);
    longint deadline = $time + limit_ps;
    logic [31:0] value;
    agent.read_register(STATUS, value);
    while (!value[6] && $time < deadline) begin
      #5_000_000;
      agent.read_register(STATUS, value);
    end
    tb_check(value[6] === 1'b1, "bring-up: STATUS[6] memory ready still low");
  endtask

  task automatic bring_up();
    bit resolved;
    wait (pll_locked == 3'b111 && reset_button_n);
    wait (phy_reset_n === 1'b1 || phy.reset_ignored);
    #20_000_000;
    for (int attempt = 0; attempt < 3 && !resolved; attempt++) begin
      if (attempt > 0) tb_note($sformatf("bring-up: ARP attempt %0d", attempt + 1));
      agent.arp(resolved);
    end
    wait_memory_ready();
    // every test loads its pages before its first step, so the key cache is declared at once
    agent.write_register(CONTROL, 32'h0001_0003);
  endtask

  task automatic wait_idle_engines(input longint limit_ps = 50_000_000);
    longint deadline = $time + limit_ps;
    logic [31:0] value[2];
    do begin
      agent.read_register(ENGINE_STATUS_0, value[0]);
      agent.read_register(ENGINE_STATUS_0 + 32'h20, value[1]);
    end while ($time < deadline && (value[0][1:0] != 0 || value[1][1:0] != 0));
    tb_check(value[0][1:0] == 0 && value[1][1:0] == 0, "engines still busy");
  endtask

  // go-back-N: resume at the device's expected sequence, forgetting loads it never accepted
  task automatic resume_loads();
    logic [31:0] acknowledged;
    logic [31:0] expected;
    agent.resynchronize(acknowledged, expected);
    if (expected != next_sequence)
      tb_note($sformatf("loads resume at %0d (host at %0d, acknowledged %0d)", expected, next_sequence, acknowledged));
    next_sequence = expected;
  endtask

  // after a reset that clears the sequence state, numbering continues where the host left it
  task automatic continue_sequence();
    logic [31:0] acknowledged;
    logic [31:0] expected;
    agent.resynchronize(acknowledged, expected);
    if (sequence_reached(expected, next_sequence)) begin
      next_sequence = expected;
      return;
    end
    tb_note($sformatf("device expects load %0d after the reset, host continues at %0d", expected, next_sequence));
    agent.sequence_may_restart = 1'b1;
    agent.write_register(LOAD_EXPECTED, next_sequence);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, next_sequence);
    agent.expect_register(LOAD_ACKNOWLEDGED, 32'hFFFF_FFFF, next_sequence - 1);
  endtask

  // monitors
  // the trace unit's pads reach their idle levels on the first usb_clk edges of its reset
  int unsigned usb_clock_edges = 0;
  always @(posedge usb_clk) if (usb_clock_edges < 8) usb_clock_edges++;

  always @(posedge core_clk) begin
    if (reset_button_n && pll_locked[0] && usb_clock_edges >= 4 && !usb_idle_checked) begin
      if (usb_wr_n !== 1'b1 || usb_rd_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_siwu_n !== 1'b1 || $isunknown(usb_data_oe)) begin
        usb_idle_checked = 1'b1;
        tb_error($sformatf("usb pins active or unknown: WR# %b RD# %b OE# %b SIWU# %b data enable %b",
                           usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_data_oe));
      end
    end
  end

  initial begin
    scoreboard = new;
    agent = new(scoreboard);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    fork
      begin
        if (test_name == "bridge") bridge_receive_loop();
        else agent.receive_loop();
      end
    join_none
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    begin
      int value;
      if ($value$plusargs("timeout_us=%d", value)) timeout_ps = longint'(value) * 1_000_000;
      else if (test_name == "bridge") timeout_ps = 0;
    end
    $display("NOTE  test %s, seed %0d, time-out %0d us", test_name, seed, timeout_ps / 1_000_000);
    if (timeout_ps > 0) fork
      begin
        #(timeout_ps);
        tb_error($sformatf("test time-out after %0d us", timeout_ps / 1_000_000));
        finish_test();
      end
    join_none
    run_test();
    finish_test();
  end

  function automatic void finish_test();
    if (finished) return;
    finished = 1'b1;
    foreach (agent.outstanding[tag]) begin
      if (agent.outstanding[tag] == 8'h83 && agent.accepted_loads.exists(agent.loads_by_tag[tag].sequence_number))
        continue;
      tb_error($sformatf("no reply to request tag %0d (reply %02h expected)", tag, agent.outstanding[tag]));
    end
    if (agent.retransmissions != 0) tb_note($sformatf("%0d load resends", agent.retransmissions));
    if (agent.late_replies != 0) tb_note($sformatf("%0d late replies to requests given up", agent.late_replies));
    if (agent.missing_results.size() != 0 && !allow_missing_results)
      tb_error($sformatf("%0d step results missing", agent.missing_results.size()));
    check_sdram_keys();
    if (from_phy.size() != 0) tb_error($sformatf("%0d received frames never parsed", from_phy.size()));
    if (sdram_errors() != 0)
      tb_error($sformatf("sdram model reports %0d errors, the first a %s violation", sdram_errors(), sdram_first_error()));
    if (agent.replies == 0) tb_error("no reply frames seen");
    if (check_count == 0) tb_error("no checks made");
    $display("NOTE  %0d checks, %0d replies, %0d steps compared with the model, %0d sdram errors", check_count,
             agent.replies, scoreboard.steps_checked, sdram_errors());
    $display("NOTE  sdram: %0d read and %0d write commands, %0d data beats, burst length %0d", read_commands,
             write_commands, beats, burst_length);
    $display("NOTE  phy: %0d frames sent, %0d received, %0d bad, %0d receive clock edges, PHY reset %b", phy.frames_sent,
             phy.frames_received, phy.bad_frames_received, phy.edges, phy_reset_n);
    if (error_count == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  endfunction

`include "tests_basic.svh"
`include "tests_review.svh"
`include "tests_reset.svh"
`include "tests_long.svh"
`include "tests_trace.svh"
`include "tests_checksum.svh"
`include "tests_mask.svh"
`include "tests_coverage.svh"
`include "tests_readonly.svh"
`include "tests_trace_drain.svh"
`include "tests_constants.svh"
`include "tests_memory.svh"
`include "tests_keycache.svh"
`include "tests_counters.svh"
`include "tests_trace_model.svh"
`include "tests_host_replies.svh"
`include "tests_key_probe.svh"
`include "tests_power_up.svh"
`include "tests_sdram_reset.svh"
`include "tests_reply_address.svh"
`include "tests_counter_reset.svh"
`include "tests_load_drop.svh"
`include "tests_reply_sequences.svh"
`include "bridge.svh"

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "score_pairings": test_score_pairings();
      "back_to_back": test_back_to_back();
      "full_scale": test_full_scale();
      "dropped_load": test_dropped_load();
      "run_ahead": test_run_ahead();
      "bank_write": test_bank_write();
      "ecc_errors": test_ecc_errors();
      "load_conflict": test_load_conflict();
      "single_key": test_single_key();
      "lost_result": test_lost_result();
      "repeat_load": test_repeat_load();
      "rxc_late": test_rxc_late();
      "rxc_loss": test_rxc_loss();
      "usb_late": test_usb_late();
      "reset_core": test_reset_domain(RESET_CORE);
      "reset_sdram": test_reset_domain(RESET_SDRAM);
      "reset_rx": test_reset_domain(RESET_RX);
      "reset_tx": test_reset_domain(RESET_TX);
      "reset_usb": test_reset_domain(RESET_USB);
      "reset_core_in_flight": test_reset_core_in_flight();
      "rx_drift": test_rx_drift();
      "frame_errors": test_frame_errors();
      "skew_limits": test_skew_limits();
      "long_context": test_long_context();
      "decode_growth": test_decode_growth();
      "short_steps": test_short_steps();
      "udp_checksum": test_udp_checksum();
      "trace_step": test_trace_step();
      "trace_wrap": test_trace_wrap();
      "trace_control": test_trace_control();
      "trace_usb_reset": test_trace_usb_reset();
      "trace_txe": test_trace_txe();
      "trace_txe_starved": test_trace_txe_starved();
      "trace_txe_random": test_trace_txe_random();
      "mask_causal": test_mask_causal();
      "mask_window": test_mask_window();
      "mask_causal_window": test_mask_causal_window();
      "mask_all": test_mask_all();
      "mask_first_key": test_mask_first_key();
      "mask_window_scores": test_mask_window_scores();
      "mask_length_one": test_mask_length_one();
      "mask_wrap": test_mask_wrap();
      "mask_bad_length": test_mask_bad_length();
      "mask_version": test_mask_version();
      "mask_uncorrectable": test_mask_uncorrectable();
      "mask_queued": test_mask_queued();
      "address_registers": test_address_registers();
      "malformed_requests": test_malformed_requests();
      "load_held_reset": test_load_held_reset();
      "load_cut_reset": test_load_cut_reset();
      "readonly_writes": test_readonly_writes();
      "bridge": test_bridge();
      default: begin
        bit known = 1'b0;
        run_trace_drain_test(test_name, known);
        if (!known) run_constants_test(test_name, known);
        if (!known) run_memory_test(test_name, known);
        if (!known) run_sdram_reset_test(test_name, known);
        if (!known) run_keycache_test(test_name, known);
        if (!known) run_counters_test(test_name, known);
        if (!known) run_counter_reset_test(test_name, known);
        if (!known) run_load_drop_test(test_name, known);
        if (!known) run_trace_model_test(test_name, known);
        if (!known) run_host_replies_test(test_name, known);
        if (!known) run_key_probe_test(test_name, known);
        if (!known) run_power_up_test(test_name, known);
        if (!known) run_reply_address_test(test_name, known);
        if (!known) run_reply_sequences_test(test_name, known);
        if (!known) tb_error($sformatf("unknown test '%s'", test_name));
      end
    endcase
  endtask
