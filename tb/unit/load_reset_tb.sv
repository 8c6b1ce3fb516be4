module load_reset_tb;
  import host_port_pkg::*;
  import memory_path_pkg::*;

  logic clk = 0, rst_n = 0;
  always #12.5 clk = !clk;

  localparam logic [47:0] MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] IP = 32'h0a00_0002;
  localparam logic [15:0] PORT = 16'd4660;

  // frame stream
  logic [31:0] words [$];
  logic frame_valid, frame_ready;
  logic [31:0] frame_data;
  assign frame_valid = words.size() != 0;
  assign frame_data = frame_valid ? words[0] : 32'h0;
  always @(posedge clk) if (frame_valid && frame_ready) void'(words.pop_front());

  logic reg_valid, reg_write, reg_hit;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic load_expected_write_valid = 0;
  logic [31:0] load_expected_write_data = 0;
  logic [31:0] load_expected, load_acknowledged;
  logic load_command_valid, load_command_ready;
  logic [31:0] load_command_sequence;
  logic [14:0] load_command_page;
  logic [4:0] load_command_first_slot;
  logic [5:0] load_command_count;
  logic load_data_valid, load_data_ready;
  logic [31:0] load_data;
  logic load_done_valid;
  logic [31:0] load_done_sequence, written_sequence;
  logic memory_reset_event;
  logic [1:0] query_valid, step_valid;
  logic [31:0] query_data;
  logic reply_valid, reply_arp;
  logic [5:0][31:0] reply_word;
  logic [8:0] reply_length;
  logic acknowledgement_valid;
  logic [15:0] acknowledgement_tag;

  assign reg_hit = 1'b1;
  assign reg_read_data = '0;

  command_processor cp (
    .core_clk(clk), .core_rst_n(rst_n),
    .frame_valid, .frame_ready, .frame_data,
    .mac_address(MAC), .ip_address(IP), .udp_port(PORT),
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_hit, .reg_read_data,
    .load_expected_write_valid, .load_expected_write_data, .load_expected, .load_acknowledged,
    .load_command_valid, .load_command_ready, .load_command_sequence, .load_command_page,
    .load_command_first_slot, .load_command_count, .load_data_valid, .load_data_ready, .load_data,
    .load_done_valid, .load_done_sequence, .memory_reset_event,
    .step_queue_full(2'b00), .step_accept_ready(2'b11), .bank_in_use(2'b00),
    .query_valid, .query_data, .step_valid,
    .step_tag(), .step_bank(), .step_causal(), .step_sliding_window(), .step_sliding_length(),
    .step_query_position(), .step_first_position(), .step_key_count(), .step_base_page(),
    .step_window_first(), .step_window_count(), .step_depends_on(),
    .reply_valid, .reply_ready(1'b1), .reply_arp, .reply_word, .reply_fill(), .reply_length,
    .arp_target_mac(), .arp_target_ip(), .destination_mac(), .destination_ip(), .destination_port(),
    .acknowledgement_valid, .acknowledgement_take(acknowledgement_valid), .acknowledgement_tag,
    .link_up(1'b1)
  );

  // memory side: the real DMA, with the bridge and SDRAM replaced by a stub
  logic bridge_up = 0, memory_ready = 0;
  logic command_valid;
  bridge_command_t command;
  logic write_data_valid;
  logic [31:0] write_data;
  logic [COMPLETION_BITS-1:0] completed_loads = 0;
  logic [COMPLETION_BITS-1:0] started_loads = 0;
  logic bridge_cleared = 0;
  logic load_cut_valid;
  logic [31:0] load_cut_sequence;
  logic [1:0] store_write_enable, store_write_poison, page_fill_done_valid, fetch_ready;
  logic [13:0] store_write_address [2];
  logic [63:0] store_write_data [2];
  logic [5:0] page_fill_done_slot [2];
  logic [14:0] fetch_page [2];
  logic [5:0] fetch_key_count [2];
  logic load_write_event_valid;
  assign fetch_page[0] = '0; assign fetch_page[1] = '0;
  assign fetch_key_count[0] = '0; assign fetch_key_count[1] = '0;

  page_dma dma (
    .clk, .rst_n, .bridge_up, .memory_ready,
    .load_command_valid, .load_command_ready, .load_command_sequence, .load_command_page,
    .load_command_first_slot, .load_command_count, .load_data_valid, .load_data_ready, .load_data,
    .load_done_valid, .load_done_sequence, .written_sequence,
    .load_expected_write_valid, .load_expected_write_data,
    .load_write_event_valid, .load_write_event_page(), .load_write_event_first_slot(),
    .load_write_event_count(), .load_write_event_sequence(), .memory_reset_event, .cache_lost(1'b0),
    .fetch_valid(2'b00), .fetch_ready, .fetch_page, .fetch_key_count,
    .store_write_enable, .store_write_poison, .store_write_address, .store_write_data,
    .page_fill_done_valid, .page_fill_done_slot,
    .command_valid, .command_ready(1'b1), .command, .write_data_valid, .write_data_ready(1'b1), .write_data,
    .read_data_valid(1'b0), .read_data_ready(), .read_data('0), .completed_loads,
    .started_loads, .bridge_cleared, .load_cut_valid, .load_cut_sequence
  );

  int cuts = 0;
  logic [31:0] last_cut;
  always @(posedge clk) begin
    if (load_cut_valid) begin
      cuts++;
      last_cut = load_cut_sequence;
    end
  end

  int writes_committed = 0;
  always @(posedge clk) if (command_valid && command.write) writes_committed++;

  // frames
  function automatic void push_frame(input logic [31:0] payload [$]);
    logic [7:0] bytes [$];
    logic [15:0] total, udp_length, frame_length;
    logic [31:0] sum;
    logic [7:0] stream [$];
    int payload_bytes = 4 * payload.size();
    udp_length = 16'(8 + payload_bytes);
    total = 16'(20 + 8 + payload_bytes);
    frame_length = 16'(14 + total);
    for (int i = 5; i >= 0; i--) bytes.push_back(MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) bytes.push_back(8'h10 + 8'(i));
    bytes.push_back(8'h08); bytes.push_back(8'h00);
    // ip header
    bytes.push_back(8'h45); bytes.push_back(8'h00);
    bytes.push_back(total[15:8]); bytes.push_back(total[7:0]);
    bytes.push_back(8'h00); bytes.push_back(8'h01);
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    bytes.push_back(8'd64); bytes.push_back(8'd17);
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    bytes.push_back(8'h0a); bytes.push_back(8'h00); bytes.push_back(8'h00); bytes.push_back(8'h01);
    for (int i = 3; i >= 0; i--) bytes.push_back(IP[8*i +: 8]);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {bytes[i], bytes[i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    bytes[24] = ~sum[15:8];
    bytes[25] = ~sum[7:0];
    // udp header
    bytes.push_back(8'h30); bytes.push_back(8'h39);
    bytes.push_back(PORT[15:8]); bytes.push_back(PORT[7:0]);
    bytes.push_back(udp_length[15:8]); bytes.push_back(udp_length[7:0]);
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    foreach (payload[i]) for (int b = 0; b < 4; b++) bytes.push_back(payload[i][8*b +: 8]);
    stream.push_back(frame_length[7:0]);
    stream.push_back(frame_length[15:8]);
    foreach (bytes[i]) stream.push_back(bytes[i]);
    while (stream.size() % 4 != 0) stream.push_back(8'h00);
    for (int w = 0; w < stream.size() / 4; w++)
      words.push_back({stream[4*w+3], stream[4*w+2], stream[4*w+1], stream[4*w]});
    // the buffered frame is (length + 9) / 4 words long
    for (int w = stream.size() / 4; w < (frame_length + 9) / 4; w++) words.push_back(32'h0);
  endfunction

  function automatic void push_load(input logic [31:0] sequence_number, input logic [15:0] tag,
                                    input int page, input int count);
    logic [31:0] payload [$];
    payload.push_back({tag, 8'h00, OPCODE_KEY_LOAD});
    payload.push_back(sequence_number);
    payload.push_back(32'(page * 32));
    payload.push_back(32'(count));
    for (int i = 0; i < 9 * count; i++) payload.push_back(32'hA500_0000 + 32'(i));
    push_frame(payload);
  endfunction

  int cycle = 0;

  always @(posedge clk) cycle++;

`include "unit_report.svh"

  // a drop of the bridge in this cycle gives memory_reset_event in the next
  logic arm_execute = 0;
  int event_state = -1;
  always @(negedge clk) begin
    if (arm_execute && cp.state == cp.ARGUMENTS && cp.arguments_done && cp.opcode == OPCODE_KEY_LOAD) begin
      bridge_up = 0;
      memory_ready = 0;
      arm_execute = 0;
    end
  end
  always @(posedge clk) if (memory_reset_event) event_state = cp.state;

  // the bridge stub clears its completion count while the bridge is down, like the fifo reset. The
  // count of loads with a WRITE at the pads is kept, and each clear ends with one bridge_cleared.
  always @(posedge clk) if (!bridge_up) completed_loads <= 0;

  task automatic bridge_clear();
    bridge_cleared <= 1;
    @(posedge clk);
    bridge_cleared <= 0;
  endtask

  task automatic bridge_restore();
    repeat (19) @(posedge clk);
    bridge_clear();
    bridge_up <= 1;
    repeat (3) @(posedge clk);
    memory_ready <= 1;
  endtask

  task automatic start_writes(input int count);
    repeat (count) begin
      repeat (2) @(posedge clk);
      started_loads <= started_loads + 1'b1;
    end
  endtask

  task automatic complete_writes(input int count);
    repeat (count) begin
      repeat (2) @(posedge clk);
      started_loads <= started_loads + 1'b1;
      repeat (2) @(posedge clk);
      completed_loads <= completed_loads + 1'b1;
    end
    repeat (8) @(posedge clk);
  endtask

  string scenario;

  task automatic run_scenario(input string name);
    scenario = name;
    rst_n <= 0;
    bridge_up <= 0;
    memory_ready <= 0;
    event_state = -1;
    repeat (4) @(posedge clk);
    writes_committed = 0;
    cuts = 0;
    rst_n <= 1;
    @(posedge clk);
    bridge_clear();
    bridge_up <= 1;
    repeat (3) @(posedge clk);
    memory_ready <= 1;
    check(cuts == 0, $sformatf("%s: load_cut_valid pulsed %0d times after the core reset", scenario, cuts));

    if (scenario == "execute") begin
      // loads 1 and 2 are taken and committed to the SDRAM order but not yet written
      push_load(1, 16'h0101, 10, 2);
      push_load(2, 16'h0202, 11, 2);
      wait (words.size() == 0);
      repeat (30) @(posedge clk);
      check(load_expected == 3 && load_acknowledged == 0, $sformatf("two loads accepted, expected %0d ack %0d",
            load_expected, load_acknowledged));
      check(writes_committed == 2, $sformatf("%0d writes committed", writes_committed));

      // load 3 is in EXECUTE when memory_reset_event arrives
      arm_execute = 1;
      push_load(3, 16'h0303, 12, 2);
      wait (event_state != -1);
      @(posedge clk);
      check(event_state == cp.EXECUTE, $sformatf("reset event in state %0d, not EXECUTE", event_state));
      check(load_expected == 1, $sformatf("after the reset event LOAD_EXPECTED is %0d", load_expected));
      bridge_restore();
      check(cuts == 1 && last_cut == 1, $sformatf("execute: %0d cuts, the last at %0d, expected 1 at 1", cuts, last_cut));
      wait (words.size() == 0);
      repeat (30) @(posedge clk);
      complete_writes(1);
      check(load_acknowledged == 0, "no load later than the roll-back is acknowledged before loads 1 and 2 are resent");
      check(load_expected == load_acknowledged + 1, "LOAD_EXPECTED is LOAD_ACKNOWLEDGED + 1 with nothing in flight");
      check(writes_committed == 2, "load 3 is not written to the SDRAM after the roll-back to sequence 1");
    end else if (scenario == "cut") begin
      // a load cut in LOAD_DATA is passed on to its last word, and the next load is taken
      push_load(1, 16'h0101, 10, 32);
      wait (cp.state == cp.LOAD_DATA && cp.transfer_count == 9'd100);
      @(negedge clk);
      bridge_up = 0;
      memory_ready = 0;
      wait (event_state != -1);
      check(event_state == cp.LOAD_DATA, $sformatf("reset event in state %0d, not LOAD_DATA", event_state));
      bridge_restore();
      check(cuts == 1, $sformatf("cut: load_cut_valid pulsed %0d times for one drop of the bridge", cuts));
      wait (words.size() == 0);
      repeat (30) @(posedge clk);
      check(cp.state == cp.HEADER, "command processor back at HEADER after the cut load");
      check(!dma.load_active, "DMA took every word of the cut load");
      check(writes_committed == 0, "cut load not written");
      push_load(1, 16'h0111, 10, 2);
      wait (words.size() == 0);
      repeat (30) @(posedge clk);
      complete_writes(1);
      check(load_acknowledged == 1 && load_expected == 2, $sformatf("resent load acknowledged, ack %0d expected %0d",
            load_acknowledged, load_expected));
    end else if (scenario == "started" || scenario == "written") begin
      // three loads in the order, of which the stub has started writing one or all
      push_load(1, 16'h0101, 10, 1);
      push_load(2, 16'h0202, 11, 2);
      push_load(3, 16'h0303, 12, 1);
      wait (words.size() == 0);
      repeat (30) @(posedge clk);
      check(writes_committed == 3 && load_acknowledged == 0,
            $sformatf("%s: %0d writes committed, ack %0d", scenario, writes_committed, load_acknowledged));
      start_writes(scenario == "started" ? 1 : 3);
      repeat (8) @(posedge clk);
      @(negedge clk);
      bridge_up = 0;
      memory_ready = 0;
      wait (event_state != -1);
      bridge_restore();
      repeat (2) @(posedge clk);
      check(cuts == 1 && last_cut == (scenario == "started" ? 2 : 4),
            $sformatf("%s: %0d cuts, the last at %0d, expected 1 at %0d", scenario, cuts, last_cut,
                      scenario == "started" ? 2 : 4));
      check(load_expected == 1 && load_acknowledged == 0,
            $sformatf("%s: LOAD_EXPECTED %0d and LOAD_ACKNOWLEDGED %0d after the drop", scenario, load_expected,
                      load_acknowledged));
    end else if (scenario == "expected") begin
      // a LOAD_EXPECTED write in the cycle of memory_reset_event
      @(negedge clk);
      bridge_up = 0;
      memory_ready = 0;
      @(negedge clk);
      check(memory_reset_event, "memory_reset_event in this cycle");
      load_expected_write_valid = 1;
      load_expected_write_data = 32'd100;
      @(negedge clk);
      load_expected_write_valid = 0;
      repeat (3) @(posedge clk);
      check(load_expected == 100 && load_acknowledged == 99,
            $sformatf("LOAD_EXPECTED %0d and LOAD_ACKNOWLEDGED %0d after the write", load_expected, load_acknowledged));
      check(written_sequence == load_acknowledged,
            "the DMA's written sequence and LOAD_ACKNOWLEDGED agree after the meeting");
    end
  endtask

  initial begin
    run_scenario("execute");
    run_scenario("cut");
    run_scenario("started");
    run_scenario("written");
    run_scenario("expected");
    finish_report();
  end

  initial begin
    #50ms;
    check(1'b0, {scenario, ": timeout"});
    finish_report();
  end
endmodule
