module reply_fill_tb;
  import host_port_pkg::*;

  logic clk = 0, rst_n = 0, cache_rst_n = 0;
  always #12.5 clk = !clk;

  // register reset values of the port
  localparam logic [47:0] MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] IP = 32'hC0A8_0164;
  localparam logic [15:0] PORT = 16'h7A11;
  localparam logic [47:0] HOST_MAC = 48'h15_14_13_12_11_10;
  localparam logic [31:0] HOST_IP = 32'h0a00_0001;
  localparam logic [15:0] HOST_PORT = 16'h3039;

  int cycle = 0;

`include "unit_report.svh"

  // frame source, registered so that the processor never sees a word change at its own edge
  logic [31:0] stream [$];
  int stream_index = 0;
  logic frame_valid = 0, frame_ready;
  logic [31:0] frame_data = 0;

  always @(posedge clk) begin
    if (frame_valid && frame_ready) stream_index++;
    frame_valid <= stream_index < stream.size();
    frame_data <= stream_index < stream.size() ? stream[stream_index] : 32'h0;
  end

  // register bus
  logic reg_valid, reg_write, own_hit;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, own_read_data;
  logic load_expected_write_valid;
  logic [31:0] load_expected_write_data, load_expected, load_acknowledged, reset_count;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] udp_port;
  logic cache_invalid;

  host_registers registers (
    .core_clk(clk), .core_rst_n(rst_n), .core_cache_rst_n(cache_rst_n),
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .own_hit, .own_read_data,
    .pll_locked(3'b111), .rx_clk_present(1'b1), .usb_clk_present(1'b1), .link_up(1'b1),
    .memory_ready(1'b1), .load_acknowledged, .load_expected, .mdio_busy(1'b0), .mdio_read_data(16'h0),
    .engine_enable(), .soft_reset_request(), .step_timeout(), .mac_address, .ip_address, .udp_port,
    .load_expected_write_valid, .load_expected_write_data, .mdio_start(), .mdio_command(),
    .cache_invalid, .cache_lost(), .reset_count
  );

  // engine status reads, answered one cycle after the request like the engines' own registers
  logic [1:0] engine_steps [2] = '{2'd0, 2'd0};
  logic status_hit = 0;
  logic [31:0] status_data = 0;
  always @(posedge clk) begin
    status_hit <= reg_valid && !reg_write
                  && (reg_address == ADDRESS_ENGINE_STATUS_0 || reg_address == ADDRESS_ENGINE_STATUS_1);
    status_data <= '0;
    if (reg_valid && !reg_write && reg_address == ADDRESS_ENGINE_STATUS_0) status_data <= {30'd0, engine_steps[0]};
    if (reg_valid && !reg_write && reg_address == ADDRESS_ENGINE_STATUS_1) status_data <= {30'd0, engine_steps[1]};
  end

  // memory side: every load command and word is taken at once, and the bench reports loads written
  logic load_command_valid, load_data_valid;
  logic [31:0] load_command_sequence;
  logic load_done_valid = 0, memory_reset_event = 0;
  logic [31:0] load_done_sequence = 0;
  int loads_accepted = 0;
  logic [31:0] last_accepted;

  always @(posedge clk) begin
    if (load_command_valid) begin
      loads_accepted++;
      last_accepted = load_command_sequence;
    end
  end

  // engine results, 29 words each, offered back to back while held. An offered result stays
  // offered until its last word is taken.
  logic [1:0] engine_hold = 0, result_offered = 0;
  logic [1:0] result_valid, result_ready, result_last;
  logic [31:0] result_data [2];
  logic [4:0] result_word [2] = '{5'd0, 5'd0};
  logic [7:0] result_count [2] = '{8'd0, 8'd0};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      result_valid[e] = engine_hold[e] || result_offered[e];
      result_last[e] = result_word[e] == 5'd28;
      result_data[e] = result_word[e] == 0 ? {8'hE0 + 8'(e), result_count[e], 8'(e), 8'h84}
                                           : {8'hD0 + 8'(e), result_count[e], 11'd0, result_word[e]};
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      result_offered[e] <= result_valid[e] && !(result_ready[e] && result_last[e]);
      if (result_valid[e] && result_ready[e]) begin
        result_word[e] <= result_last[e] ? 5'd0 : result_word[e] + 1'b1;
        if (result_last[e]) result_count[e] <= result_count[e] + 1'b1;
      end
    end
  end

  // processor and builder
  logic reply_valid, reply_ready, reply_arp;
  logic [5:0][31:0] reply_word;
  reply_fill_t reply_fill;
  logic [8:0] reply_length;
  logic [47:0] arp_target_mac, destination_mac;
  logic [31:0] arp_target_ip, destination_ip;
  logic [15:0] destination_port;
  logic acknowledgement_valid, acknowledgement_take;
  logic [15:0] acknowledgement_tag;
  logic fifo_write_enable, fifo_commit_valid;
  logic [9:0] fifo_write_offset;
  logic [31:0] fifo_write_data;
  logic [10:0] fifo_commit_words;
  logic [10:0] fifo_free_words = 11'd1024;

  command_processor cp (
    .core_clk(clk), .core_rst_n(rst_n),
    .frame_valid, .frame_ready, .frame_data,
    .mac_address, .ip_address, .udp_port,
    .reg_valid, .reg_write, .reg_address, .reg_write_data,
    .reg_hit(own_hit || status_hit), .reg_read_data(own_read_data | status_data),
    .load_expected_write_valid, .load_expected_write_data, .load_expected, .load_acknowledged,
    .load_command_valid, .load_command_ready(1'b1), .load_command_sequence, .load_command_page(),
    .load_command_first_slot(), .load_command_count(), .load_data_valid, .load_data_ready(1'b1), .load_data(),
    .load_done_valid, .load_done_sequence, .memory_reset_event,
    .step_queue_full(2'b00), .step_accept_ready(2'b11), .bank_in_use(2'b00), .cache_invalid,
    .query_valid(), .query_data(), .step_valid(),
    .step_tag(), .step_bank(), .step_causal(), .step_sliding_window(), .step_sliding_length(),
    .step_query_position(), .step_first_position(), .step_key_count(), .step_base_page(),
    .step_window_first(), .step_window_count(), .step_depends_on(),
    .reply_valid, .reply_ready, .reply_arp, .reply_word,
    .reply_fill,
    .reply_length, .arp_target_mac, .arp_target_ip, .destination_mac, .destination_ip, .destination_port,
    .acknowledgement_valid, .acknowledgement_take, .acknowledgement_tag,
    .link_up(1'b1), .frame_dropped_filter(), .frame_dropped_checksum()
  );

  reply_builder builder (
    .core_clk(clk), .core_rst_n(rst_n),
    .mac_address, .ip_address, .udp_port,
    .destination_mac, .destination_ip, .destination_port,
    .reply_valid, .reply_ready, .reply_arp, .reply_word,
    .reply_fill, .reset_count,
    .reply_length, .arp_target_mac, .arp_target_ip,
    .acknowledgement_valid, .acknowledgement_take, .acknowledgement_tag,
    .load_acknowledged, .load_expected,
    .result_valid, .result_ready, .result_data, .result_last,
    .transmit_running(1'b1),
    .fifo_write_enable, .fifo_write_offset, .fifo_write_data, .fifo_commit_valid, .fifo_commit_words,
    .fifo_free_words
  );

  // committed frames, read back from the transmit FIFO writes
  class Frame;
    int sample;
    int words;
    bit arp;
    bit reply_waiting;
    logic [31:0] header [HEADER_WORDS];
    logic [31:0] payload [$];
  endclass

  // a command reply from its first REPLY cycle to its grant
  class Grant;
    int valid_sample;
    int grant_sample;
    int blocked_samples;
    logic [31:0] valid_acknowledged, valid_expected, valid_count;
    logic [31:0] grant_acknowledged, grant_expected, grant_count;
    logic [5:0][31:0] word;
  endclass

  Frame frames [$];
  Grant grants [$];
  int result_frames = 0;
  int results_while_waiting = 0;
  logic [31:0] buffer [1024];

  Grant pending;
  bit valid_seen = 0;
  logic [31:0] last_acknowledged, last_expected, last_count;
  logic [5:0][31:0] last_word;
  int load_done_samples [$];
  int reset_event_state = -1;
  int reset_event_sample = -1;

  // requests sent, for the LOAD_ACK order checks
  logic [31:0] load_sequence_of [logic [15:0]];
  logic [31:0] newest_written;
  bit newest_known = 0;

  function automatic logic [7:0] header_byte(Frame frame, int index);
    return frame.header[index / 4][8 * (index % 4) +: 8];
  endfunction

  // every field of an ARP reply, and every UDP header field but the identification
  function automatic string header_fault(Frame frame);
    int length = frame.words - HEADER_WORDS;
    logic [15:0] frame_length = {header_byte(frame, 1), header_byte(frame, 0)};
    logic [31:0] sum = 0;
    if (frame.arp) begin
      logic [7:0] expected [44];
      expected[0] = 8'd42; expected[1] = 8'd0;
      for (int i = 0; i < 6; i++) begin
        expected[2 + i] = HOST_MAC[47 - 8*i -: 8];
        expected[8 + i] = MAC[47 - 8*i -: 8];
        expected[24 + i] = MAC[47 - 8*i -: 8];
        expected[34 + i] = HOST_MAC[47 - 8*i -: 8];
      end
      for (int i = 0; i < 4; i++) begin
        expected[30 + i] = IP[31 - 8*i -: 8];
        expected[40 + i] = HOST_IP[31 - 8*i -: 8];
      end
      {expected[14], expected[15], expected[16], expected[17]} = 32'h0806_0001;
      {expected[18], expected[19], expected[20], expected[21], expected[22], expected[23]} = 48'h0800_0604_0002;
      if (frame.words != HEADER_WORDS) return $sformatf("ARP reply of %0d words", frame.words);
      for (int i = 0; i < 44; i++)
        if (header_byte(frame, i) != expected[i])
          return $sformatf("ARP byte %0d is %02h, not %02h", i, header_byte(frame, i), expected[i]);
      return "";
    end
    if (frame_length != 16'(42 + 4 * length)) return $sformatf("frame length %0d for %0d words", frame_length, length);
    for (int i = 0; i < 6; i++) begin
      if (header_byte(frame, 2 + i) != HOST_MAC[47 - 8*i -: 8]) return "destination MAC";
      if (header_byte(frame, 8 + i) != MAC[47 - 8*i -: 8]) return "source MAC";
    end
    if ({header_byte(frame, 14), header_byte(frame, 15), header_byte(frame, 16)} != 24'h08_00_45) return "ether type";
    if ({header_byte(frame, 18), header_byte(frame, 19)} != 16'(28 + 4 * length)) return "IP length";
    if (header_byte(frame, 24) != 8'h40 || header_byte(frame, 25) != 8'h11) return "TTL or protocol";
    for (int i = 16; i < 36; i += 2) sum += {header_byte(frame, i), header_byte(frame, i + 1)};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    if (sum != 32'hFFFF) return $sformatf("IP header sum %04h", sum);
    for (int i = 0; i < 4; i++) begin
      if (header_byte(frame, 28 + i) != IP[31 - 8*i -: 8]) return "source IP";
      if (header_byte(frame, 32 + i) != HOST_IP[31 - 8*i -: 8]) return "destination IP";
    end
    if ({header_byte(frame, 36), header_byte(frame, 37), header_byte(frame, 38), header_byte(frame, 39)}
        != {PORT, HOST_PORT}) return "UDP ports";
    if ({header_byte(frame, 40), header_byte(frame, 41)} != 16'(8 + 4 * length)) return "UDP length";
    return "";
  endfunction

  function automatic bit serial_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference = a - b;
    return difference[31];
  endfunction

  // order rules that every reply keeps, whatever the case
  function automatic void check_order(Frame frame);
    logic [31:0] word [$] = frame.payload;
    if (frame.arp || word.size() < 4) return;
    if (word[0][7:0] == 8'h83 || word[0][7:0] == 8'h85) begin
      if (newest_known)
        check(!serial_before(word[1], newest_written),
              $sformatf("reply %02h tag %04h carries acknowledged %08h, older than the LOAD_ACK status 0 with %08h sent before it",
                        word[0][7:0], word[0][31:16], word[1], newest_written));
      if (word[0][7:0] == 8'h83 && word[3] == 0) begin
        newest_written = word[1];
        newest_known = 1;
      end
    end
    if (word[0][7:0] == 8'h83 && (word[3] == 1 || word[3] == 2) && load_sequence_of.exists(word[0][31:16])) begin
      logic [31:0] load = load_sequence_of[word[0][31:16]];
      check((word[3] == 1) == serial_before(load, word[2]),
            $sformatf("LOAD_ACK tag %04h of load %08h has status %0d with expected %08h", word[0][31:16], load,
                      word[3], word[2]));
    end
    // a LOAD_EXPECTED write starts the order again
    if (word[0][7:0] == 8'h81 && word[1] == 32'(ADDRESS_LOAD_EXPECTED) && word[3] == 0) newest_known = 0;
  endfunction

  always @(posedge clk) begin
    if (fifo_write_enable) buffer[fifo_write_offset] = fifo_write_data;

    if (fifo_commit_valid) begin
      Frame frame;
      string fault;
      frame = new();
      frame.sample = cycle;
      frame.words = fifo_commit_words;
      frame.reply_waiting = reply_valid;
      for (int i = 0; i < HEADER_WORDS; i++) frame.header[i] = buffer[i];
      for (int i = HEADER_WORDS; i < fifo_commit_words; i++) frame.payload.push_back(buffer[i]);
      frame.arp = frame.header[3][31:16] == 16'h0608;
      fault = header_fault(frame);
      check(fault == "", $sformatf("reply header: %s", fault));
      if (!frame.arp && frame.payload.size() > 0 && frame.payload[0][7:0] == 8'h84
          && frame.payload[0][31:28] == 4'hE) begin
        int engine;
        bit intact;
        engine = frame.payload[0][8];
        intact = frame.payload.size() == 29;
        for (int i = 1; i < frame.payload.size(); i++)
          if (frame.payload[i] != {8'hD0 + 8'(engine), frame.payload[0][23:16], 11'd0, 5'(i)}) intact = 0;
        check(intact, $sformatf("engine %0d result %0d passed through intact", engine, frame.payload[0][23:16]));
        result_frames++;
        if (reply_valid) results_while_waiting++;
      end else begin
        check_order(frame);
        frames.push_back(frame);
      end
    end

    // grant of a command reply: the builder takes it one cycle before reply_ready
    if (reply_valid && !valid_seen) begin
      pending = new();
      pending.valid_sample = cycle;
      pending.blocked_samples = 0;
      pending.valid_acknowledged = load_acknowledged;
      pending.valid_expected = load_expected;
      pending.valid_count = reset_count;
      valid_seen = 1;
    end
    if (reply_valid && |result_valid) pending.blocked_samples++;
    if (reply_ready) begin
      pending.grant_sample = cycle - 1;
      pending.grant_acknowledged = last_acknowledged;
      pending.grant_expected = last_expected;
      pending.grant_count = last_count;
      pending.word = last_word;
      grants.push_back(pending);
      valid_seen = 0;
    end
    last_acknowledged = load_acknowledged;
    last_expected = load_expected;
    last_count = reset_count;
    last_word = reply_word;

    if (load_done_valid) load_done_samples.push_back(cycle);
    if (memory_reset_event) begin
      reset_event_state = cp.state;
      reset_event_sample = cycle;
    end
    cycle++;
  end

  // frames
  function automatic void push_words(input logic [7:0] bytes [$]);
    logic [7:0] frame [$];
    logic [15:0] frame_length = 16'(bytes.size());
    frame.push_back(frame_length[7:0]);
    frame.push_back(frame_length[15:8]);
    foreach (bytes[i]) frame.push_back(bytes[i]);
    while (frame.size() % 4 != 0) frame.push_back(8'h00);
    for (int w = 0; w < frame.size() / 4; w++)
      stream.push_back({frame[4*w+3], frame[4*w+2], frame[4*w+1], frame[4*w]});
    // the buffered frame is (length + 9) / 4 words long
    for (int w = frame.size() / 4; w < (frame_length + 9) / 4; w++) stream.push_back(32'h0);
  endfunction

  function automatic void push_frame(input logic [31:0] payload [$]);
    logic [7:0] bytes [$];
    logic [15:0] total, udp_length;
    logic [31:0] sum;
    udp_length = 16'(8 + 4 * payload.size());
    total = 16'(28 + 4 * payload.size());
    for (int i = 5; i >= 0; i--) bytes.push_back(MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) bytes.push_back(HOST_MAC[8*i +: 8]);
    bytes.push_back(8'h08); bytes.push_back(8'h00);

    // ip header
    bytes.push_back(8'h45); bytes.push_back(8'h00);
    bytes.push_back(total[15:8]); bytes.push_back(total[7:0]);
    bytes.push_back(8'h00); bytes.push_back(8'h01);
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    bytes.push_back(8'd64); bytes.push_back(8'd17);
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    for (int i = 3; i >= 0; i--) bytes.push_back(HOST_IP[8*i +: 8]);
    for (int i = 3; i >= 0; i--) bytes.push_back(IP[8*i +: 8]);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {bytes[i], bytes[i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    bytes[24] = ~sum[15:8];
    bytes[25] = ~sum[7:0];

    // udp header and payload
    bytes.push_back(HOST_PORT[15:8]); bytes.push_back(HOST_PORT[7:0]);
    bytes.push_back(PORT[15:8]); bytes.push_back(PORT[7:0]);
    bytes.push_back(udp_length[15:8]); bytes.push_back(udp_length[7:0]);
    bytes.push_back(8'h00); bytes.push_back(8'h00);
    foreach (payload[i]) for (int b = 0; b < 4; b++) bytes.push_back(payload[i][8*b +: 8]);
    push_words(bytes);
  endfunction

  function automatic void push_arp();
    logic [7:0] bytes [$];
    for (int i = 0; i < 6; i++) bytes.push_back(8'hFF);
    for (int i = 5; i >= 0; i--) bytes.push_back(HOST_MAC[8*i +: 8]);
    bytes.push_back(8'h08); bytes.push_back(8'h06);
    bytes.push_back(8'h00); bytes.push_back(8'h01);
    bytes.push_back(8'h08); bytes.push_back(8'h00);
    bytes.push_back(8'h06); bytes.push_back(8'h04);
    bytes.push_back(8'h00); bytes.push_back(8'h01);
    for (int i = 5; i >= 0; i--) bytes.push_back(HOST_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) bytes.push_back(HOST_IP[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(8'h00);
    for (int i = 3; i >= 0; i--) bytes.push_back(IP[8*i +: 8]);
    push_words(bytes);
  endfunction

  function automatic void push_load(input logic [31:0] sequence_number, input logic [15:0] tag,
                                    input int count = 1);
    logic [31:0] payload [$];
    payload.push_back({tag, 8'h00, OPCODE_KEY_LOAD});
    payload.push_back(sequence_number);
    payload.push_back(32'd0);
    payload.push_back(32'(count));
    for (int i = 0; i < 9; i++) payload.push_back(32'hA500_0000 + 32'(i));
    load_sequence_of[tag] = sequence_number;
    push_frame(payload);
  endfunction

  function automatic void push_register_write(input logic [15:0] address, input logic [31:0] data,
                                              input logic [15:0] tag);
    push_frame('{{tag, 8'h00, OPCODE_REG_WRITE}, {16'd0, address}, data});
  endfunction

  function automatic void push_register_read(input logic [15:0] address, input logic [15:0] tag);
    push_frame('{{tag, 8'h00, OPCODE_REG_READ}, {16'd0, address}});
  endfunction

  function automatic void push_status(input logic [15:0] tag);
    push_frame('{{tag, 8'h00, OPCODE_STATUS}});
  endfunction

  // bench actions, each from a falling edge
  int core_resets = 0;
  int cache_resets = 0;

  function automatic logic [31:0] expected_count();
    return {16'(core_resets), 16'(cache_resets)};
  endfunction

  task automatic settle();
    int quiet = 0;
    int limit = 20000;
    while (quiet < 4 && limit > 0) begin
      @(negedge clk);
      limit--;
      if (stream_index == stream.size() && !frame_valid && cp.state == cp.HEADER && !reply_valid
          && builder.state == builder.IDLE && !acknowledgement_valid && !cp.tag_pending
          && result_valid == 0) quiet++;
      else quiet = 0;
    end
    check(limit > 0, "port settles");
  endtask

  task automatic wait_frames(input int count);
    int limit = 20000;
    while (frames.size() < count && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    check(frames.size() >= count, $sformatf("%0d replies sent, waited for %0d", frames.size(), count));
  endtask

  // waits until a command reply is offered and shows that the builder leaves it waiting
  task automatic wait_reply_held();
    int limit = 20000;
    while (!reply_valid && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    repeat (40) @(negedge clk);
    check(reply_valid && !reply_ready, "command reply offered and still waiting after 40 cycles");
  endtask

  task automatic hold_results(input bit on);
    @(negedge clk);
    engine_hold[0] = on;
    if (on) begin
      @(negedge clk);
      check(result_valid[0], "engine 0 offers a result");
    end
  endtask

  task automatic complete_load(input logic [31:0] sequence_number);
    @(negedge clk);
    load_done_valid = 1;
    load_done_sequence = sequence_number;
    @(negedge clk);
    load_done_valid = 0;
  endtask

  task automatic memory_reset();
    @(negedge clk);
    memory_reset_event = 1;
    @(negedge clk);
    memory_reset_event = 0;
  endtask

  // a key cache reset is counted in RESET_COUNT when its release is seen
  task automatic cache_reset();
    @(negedge clk);
    cache_rst_n = 0;
    repeat (3) @(negedge clk);
    cache_rst_n = 1;
    cache_resets++;
    repeat (6) @(negedge clk);
    check(reset_count == expected_count(), $sformatf("RESET_COUNT %08h after the key cache reset", reset_count));
  endtask

  // an accepted load leaves no reply, only LOAD_EXPECTED moves
  task automatic accept_load(input logic [31:0] sequence_number, input logic [15:0] tag);
    int accepted = loads_accepted;
    push_load(sequence_number, tag);
    settle();
    check(loads_accepted == accepted + 1 && last_accepted == sequence_number && load_expected == sequence_number + 1,
          $sformatf("load %08h accepted, LOAD_EXPECTED %08h", sequence_number, load_expected));
  endtask

  // LOAD_EXPECTED written over the bus, and its reply
  task automatic set_expected(input logic [31:0] value, input logic [15:0] tag);
    push_register_write(ADDRESS_LOAD_EXPECTED, value, tag);
    settle();
    check(load_expected == value && load_acknowledged == value - 1,
          $sformatf("LOAD_EXPECTED %08h and LOAD_ACKNOWLEDGED %08h after the write of %08h", load_expected,
                    load_acknowledged, value));
  endtask

  // a load written while a command reply waits, and its LOAD_ACK status 0 sent ahead of the reply
  task automatic write_while_waiting(input logic [31:0] sequence_number);
    int count = frames.size();
    check(reply_valid && !reply_ready, $sformatf("reply still waiting when load %08h is written", sequence_number));
    complete_load(sequence_number);
    wait_frames(count + 1);
    check(frames[count].reply_waiting, $sformatf("LOAD_ACK of %08h left while the reply waited", sequence_number));
  endtask

  function automatic void expect_frame(input int index, input string name, input logic [31:0] expected [$]);
    string detail = "";
    if (index >= frames.size()) begin
      check(0, $sformatf("%s: reply %0d missing", name, index));
      return;
    end
    if (frames[index].arp) begin
      check(0, $sformatf("%s: reply %0d is an ARP reply", name, index));
      return;
    end
    if (frames[index].payload.size() != expected.size())
      detail = $sformatf("%0d words, not %0d", frames[index].payload.size(), expected.size());
    else
      foreach (expected[i])
        if (frames[index].payload[i] != expected[i] && detail == "")
          detail = $sformatf("word %0d is %08h, not %08h", i, frames[index].payload[i], expected[i]);
    check(detail == "", $sformatf("%s: reply %0d %s", name, index, detail));
  endfunction

  function automatic void expect_arp(input int index, input string name);
    check(index < frames.size() && frames[index].arp, $sformatf("%s: reply %0d is an ARP reply", name, index));
  endfunction

  function automatic void expect_ack(input int index, input logic [15:0] tag, input logic [31:0] acknowledged,
                                     input logic [31:0] expected, input logic [31:0] status);
    expect_frame(index, $sformatf("LOAD_ACK %04h", tag), '{{tag, 8'h00, 8'h83}, acknowledged, expected, status});
  endfunction

  // the words that the builder fills are those of the registers in its grant cycle
  function automatic void expect_grant_values(input int index, input Grant taken);
    check(index < frames.size() && frames[index].payload.size() >= 3
          && frames[index].payload[1] == taken.grant_acknowledged && frames[index].payload[2] == taken.grant_expected,
          $sformatf("reply %0d carries the sequences of its grant cycle %0d", index, taken.grant_sample));
  endfunction

  function automatic void expect_count(input int count);
    check(frames.size() == count, $sformatf("%0d replies besides the results, expected %0d", frames.size(), count));
  endfunction

  function automatic logic [31:0] status_word(input logic [1:0] steps_0, input logic [1:0] steps_1);
    return {27'd0, 1'b1, steps_1, steps_0};
  endfunction

  Grant grant;

  function automatic Grant last_grant();
    if (grants.size() == 0) begin
      Grant none = new();
      check(0, "a command reply was granted");
      return none;
    end
    return grants[grants.size() - 1];
  endfunction

  // case bookkeeping
  string scenario;
  int case_passed, case_failed;
  string case_summary [$];

  task automatic start_case(input string name);
    scenario = name;
    case_passed = passed;
    case_failed = failed;
    @(negedge clk);
    rst_n = 0;
    engine_hold = 0;
    fifo_free_words = 11'd1024;
    load_done_valid = 0;
    memory_reset_event = 0;
    engine_steps = '{2'd0, 2'd0};
    repeat (4) @(negedge clk);
    stream.delete();
    stream_index = 0;
    frames.delete();
    grants.delete();
    load_done_samples.delete();
    reset_event_state = -1;
    reset_event_sample = -1;
    newest_known = 0;
    valid_seen = 0;
    result_frames = 0;
    results_while_waiting = 0;
    rst_n = 1;
    core_resets++;
    if (!cache_rst_n) cache_resets++;
    cache_rst_n = 1;
    repeat (4) @(negedge clk);
    check(reset_count == expected_count(), $sformatf("%s: RESET_COUNT %08h at the start", name, reset_count));
    check(load_expected == 1 && load_acknowledged == 0, $sformatf("%s: sequences at reset", name));
  endtask

  task automatic end_case();
    repeat (60) @(negedge clk);
    settle();
    case_summary.push_back($sformatf("%s: %0d passed, %0d failed", scenario, passed - case_passed,
                                     failed - case_failed));
  endtask

  // STATUS behind engine results while a load is written
  task automatic case_status_behind_result();
    start_case("status behind result");
    set_expected(32'h0000_0100, 16'h0A01);
    accept_load(32'h0000_0100, 16'h0A02);
    engine_steps = '{2'd2, 2'd1};

    hold_results(1);
    push_status(16'h0A03);
    wait_reply_held();
    check(load_acknowledged == 32'h0000_00FF, "STATUS executed before the load is written");

    // step counts are those of the execution
    engine_steps = '{2'd0, 2'd0};
    write_while_waiting(32'h0000_0100);
    hold_results(0);
    wait_frames(3);
    grant = last_grant();
    check(grant.blocked_samples > 0 && results_while_waiting > 0,
          $sformatf("STATUS held behind %0d results for %0d cycles", results_while_waiting, grant.blocked_samples));
    check(grant.valid_acknowledged == 32'h0000_00FF && grant.grant_acknowledged == 32'h0000_0100,
          "LOAD_ACKNOWLEDGED moved between the execution and the grant");

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h0A01, 8'h00, 8'h81}, 32'h28, 32'h0000_0100, 32'd0});
    expect_ack(1, 16'h0A02, 32'h0000_0100, 32'h0000_0101, 0);
    expect_frame(2, "STATUS", '{{16'h0A03, 8'h00, 8'h85}, 32'h0000_0100, 32'h0000_0101, status_word(2'd2, 2'd1),
                                32'd0, expected_count()});
    expect_count(3);
    end_case();
  endtask

  // at-once LOAD_ACKs held while loads are written
  task automatic case_load_replies_held();
    start_case("load replies held");
    set_expected(32'h0000_0200, 16'h0B01);
    accept_load(32'h0000_0200, 16'h0B02);
    accept_load(32'h0000_0201, 16'h0B03);
    accept_load(32'h0000_0202, 16'h0B04);

    // status 1
    hold_results(1);
    push_load(32'h0000_0201, 16'h0B11);
    wait_reply_held();
    check(reply_word[3] == 1, "load 201 decided repeated at execution");
    write_while_waiting(32'h0000_0200);
    write_while_waiting(32'h0000_0201);
    write_while_waiting(32'h0000_0202);
    hold_results(0);
    wait_frames(5);
    grant = last_grant();
    check(grant.valid_acknowledged == 32'h0000_01FF && grant.grant_acknowledged == 32'h0000_0202,
          "status 1 reply waited while three loads were written");
    settle();

    // status 2
    accept_load(32'h0000_0203, 16'h0B05);
    hold_results(1);
    push_load(32'h0000_0300, 16'h0B12);
    wait_reply_held();
    check(reply_word[3] == 2, "load 300 decided out of order at execution");
    write_while_waiting(32'h0000_0203);
    hold_results(0);
    wait_frames(7);
    settle();

    // malformed, with a sequence before the expected one and then equal to it
    accept_load(32'h0000_0204, 16'h0B06);
    hold_results(1);
    push_load(32'h0000_0100, 16'h0B13, 0);
    wait_reply_held();
    check(reply_word[3] == 3, "load of no key decided malformed at execution");
    write_while_waiting(32'h0000_0204);
    hold_results(0);
    wait_frames(9);
    settle();
    push_load(32'h0000_0205, 16'h0B14, 33);
    settle();

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h0B01, 8'h00, 8'h81}, 32'h28, 32'h0000_0200, 32'd0});
    expect_ack(1, 16'h0B02, 32'h0000_0200, 32'h0000_0203, 0);
    expect_ack(2, 16'h0B03, 32'h0000_0201, 32'h0000_0203, 0);
    expect_ack(3, 16'h0B04, 32'h0000_0202, 32'h0000_0203, 0);
    expect_ack(4, 16'h0B11, 32'h0000_0202, 32'h0000_0203, 1);
    expect_ack(5, 16'h0B05, 32'h0000_0203, 32'h0000_0204, 0);
    expect_ack(6, 16'h0B12, 32'h0000_0203, 32'h0000_0204, 2);
    expect_ack(7, 16'h0B06, 32'h0000_0204, 32'h0000_0205, 0);
    expect_ack(8, 16'h0B13, 32'h0000_0204, 32'h0000_0205, 3);
    expect_ack(9, 16'h0B14, 32'h0000_0204, 32'h0000_0205, 3);
    expect_count(10);
    end_case();
  endtask

  // runs a KEY_LOAD into a memory reset in its EXECUTE cycle
  task automatic load_into_reset(input logic [31:0] sequence_number, input logic [15:0] tag);
    int limit = 20000;
    reset_event_state = -1;
    push_load(sequence_number, tag);
    @(negedge clk);
    while (!(cp.state == cp.EXECUTE && cp.opcode == OPCODE_KEY_LOAD) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    memory_reset_event = 1;
    @(negedge clk);
    memory_reset_event = 0;
    check(reset_event_state == cp.EXECUTE, $sformatf("memory reset in state %0d, not EXECUTE", reset_event_state));
    check(reply_valid && reply_word[3] == 1, $sformatf("load %08h decided repeated in EXECUTE", sequence_number));
  endtask

  // sdram resets while an at-once status 1 waits, and in its EXECUTE cycle
  task automatic case_reset_while_waiting();
    start_case("memory reset");
    set_expected(32'h0000_0040, 16'h0C01);
    accept_load(32'h0000_0040, 16'h0C02);

    // reset during the wait rolls LOAD_EXPECTED back to the load
    hold_results(1);
    push_load(32'h0000_0040, 16'h0C11);
    wait_reply_held();
    check(reply_word[3] == 1, "load 40 decided repeated at execution");
    memory_reset();
    check(reply_valid && load_expected == 32'h0000_0040, "LOAD_EXPECTED rolled back to 40 while the reply waits");
    hold_results(0);
    wait_frames(2);
    settle();

    // reset in the EXECUTE cycle
    accept_load(32'h0000_0040, 16'h0C03);
    load_into_reset(32'h0000_0040, 16'h0C12);
    wait_frames(3);
    settle();
    check(load_expected == 32'h0000_0040, "LOAD_EXPECTED back at 40 after the reset in EXECUTE");

    // a load already written stays repeated across the reset
    accept_load(32'h0000_0040, 16'h0C04);
    complete_load(32'h0000_0040);
    wait_frames(4);
    settle();
    accept_load(32'h0000_0041, 16'h0C05);
    hold_results(1);
    push_load(32'h0000_0040, 16'h0C13);
    wait_reply_held();
    memory_reset();
    check(reply_valid && load_expected == 32'h0000_0041, "LOAD_EXPECTED rolled back to 41 while the reply waits");
    hold_results(0);
    wait_frames(5);
    settle();
    accept_load(32'h0000_0041, 16'h0C06);
    load_into_reset(32'h0000_003E, 16'h0C14);
    wait_frames(6);
    settle();

    // out of order stays out of order
    accept_load(32'h0000_0041, 16'h0C07);
    hold_results(1);
    push_load(32'h0000_0043, 16'h0C15);
    wait_reply_held();
    check(reply_word[3] == 2, "load 43 decided out of order at execution");
    memory_reset();
    hold_results(0);
    wait_frames(7);
    settle();

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h0C01, 8'h00, 8'h81}, 32'h28, 32'h0000_0040, 32'd0});
    expect_ack(1, 16'h0C11, 32'h0000_003F, 32'h0000_0040, 2);
    expect_ack(2, 16'h0C12, 32'h0000_003F, 32'h0000_0040, 2);
    expect_ack(3, 16'h0C04, 32'h0000_0040, 32'h0000_0041, 0);
    expect_ack(4, 16'h0C13, 32'h0000_0040, 32'h0000_0041, 1);
    expect_ack(5, 16'h0C14, 32'h0000_0040, 32'h0000_0041, 1);
    expect_ack(6, 16'h0C15, 32'h0000_0040, 32'h0000_0041, 2);
    expect_count(7);
    end_case();
  endtask

  // register reads of the sequences and RESET_COUNT, and other register replies
  task automatic case_register_reads();
    logic [31:0] count_before;
    start_case("register reads");
    set_expected(32'h0000_0500, 16'h0D01);

    // LOAD_ACKNOWLEDGED
    accept_load(32'h0000_0500, 16'h0D02);
    hold_results(1);
    push_register_read(ADDRESS_LOAD_ACKNOWLEDGED, 16'h0D11);
    wait_reply_held();
    check(reply_word[2] == 32'h0000_04FF, "LOAD_ACKNOWLEDGED read as 4FF on the bus");
    write_while_waiting(32'h0000_0500);
    hold_results(0);
    wait_frames(3);
    settle();

    // LOAD_EXPECTED
    accept_load(32'h0000_0501, 16'h0D03);
    hold_results(1);
    push_register_read(ADDRESS_LOAD_EXPECTED, 16'h0D12);
    wait_reply_held();
    check(reply_word[2] == 32'h0000_0502, "LOAD_EXPECTED read as 502 on the bus");
    memory_reset();
    check(reply_valid && load_expected == 32'h0000_0501, "LOAD_EXPECTED rolled back while the read waits");
    hold_results(0);
    wait_frames(4);
    settle();

    // RESET_COUNT
    hold_results(1);
    push_register_read(ADDRESS_RESET_COUNT, 16'h0D13);
    wait_reply_held();
    count_before = reset_count;
    check(reply_word[2] == count_before, "RESET_COUNT read on the bus");
    cache_reset();
    check(reply_valid && reset_count != count_before, "RESET_COUNT moved while the read waits");
    hold_results(0);
    wait_frames(5);
    settle();

    // VERSION and a write of LOAD_ACKNOWLEDGED, which the port ignores, while a load is written
    accept_load(32'h0000_0501, 16'h0D04);
    hold_results(1);
    push_register_read(ADDRESS_VERSION, 16'h0D14);
    wait_reply_held();
    write_while_waiting(32'h0000_0501);
    hold_results(0);
    wait_frames(7);
    settle();
    accept_load(32'h0000_0502, 16'h0D05);
    hold_results(1);
    push_register_write(ADDRESS_LOAD_ACKNOWLEDGED, 32'h1234_5678, 16'h0D15);
    wait_reply_held();
    write_while_waiting(32'h0000_0502);
    hold_results(0);
    wait_frames(9);
    settle();
    check(load_acknowledged == 32'h0000_0502, "a write of LOAD_ACKNOWLEDGED changes nothing");

    // other registers, no wait
    push_register_write(ADDRESS_STEP_TIMEOUT, 32'h0000_0055, 16'h0D16);
    push_register_read(16'h0030, 16'h0D17);
    push_register_read(ADDRESS_STEP_TIMEOUT, 16'h0D18);
    settle();

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h0D01, 8'h00, 8'h81}, 32'h28, 32'h0000_0500, 32'd0});
    expect_ack(1, 16'h0D02, 32'h0000_0500, 32'h0000_0501, 0);
    expect_frame(2, "LOAD_ACKNOWLEDGED read", '{{16'h0D11, 8'h00, 8'h82}, 32'h24, 32'h0000_0500, 32'd0});
    expect_frame(3, "LOAD_EXPECTED read", '{{16'h0D12, 8'h00, 8'h82}, 32'h28, 32'h0000_0501, 32'd0});
    expect_frame(4, "RESET_COUNT read", '{{16'h0D13, 8'h00, 8'h82}, 32'h2C, expected_count(), 32'd0});
    expect_ack(5, 16'h0D04, 32'h0000_0501, 32'h0000_0502, 0);
    expect_frame(6, "VERSION read", '{{16'h0D14, 8'h00, 8'h82}, 32'h04, VERSION_VALUE, 32'd0});
    expect_ack(7, 16'h0D05, 32'h0000_0502, 32'h0000_0503, 0);
    expect_frame(8, "LOAD_ACKNOWLEDGED write", '{{16'h0D15, 8'h00, 8'h81}, 32'h24, 32'h1234_5678, 32'd0});
    expect_frame(9, "STEP_TIMEOUT write", '{{16'h0D16, 8'h00, 8'h81}, 32'h20, 32'h0000_0055, 32'd0});
    expect_frame(10, "unmapped read", '{{16'h0D17, 8'h00, 8'h82}, 32'h30, 32'd0, 32'd2});
    expect_frame(11, "STEP_TIMEOUT read", '{{16'h0D18, 8'h00, 8'h82}, 32'h20, 32'h0000_0055, 32'd0});
    expect_count(12);
    end_case();
  endtask

  // replies the builder sends as the processor left them
  task automatic case_unfilled_replies();
    logic [31:0] step [$];
    logic [31:0] rejection [$];
    start_case("unfilled replies");
    set_expected(32'h0000_0700, 16'h0E01);

    push_status(16'h0E11);
    push_frame('{{16'h0E12, 8'h00, 8'h07}});
    push_frame('{{16'h0E13, 8'h00, OPCODE_REG_READ}, 32'h24, 32'h0});
    push_arp();
    push_register_read(ADDRESS_LOAD_ACKNOWLEDGED, 16'h0E14);
    push_arp();
    push_register_write(ADDRESS_STEP_TIMEOUT, 32'h0000_0077, 16'h0E15);
    settle();

    // an accepted load leaves the processor without a reply, then an error and a port-built rejection
    accept_load(32'h0000_0700, 16'h0E02);
    push_frame('{{16'h0E16, 8'h00, 8'h07}});
    step = '{{16'h0E17, 8'h02, OPCODE_QUERY_STEP}, 32'd0, 32'd100, 32'd0, 32'd64, 32'd0, 32'h0004_0000, 32'd0};
    for (int i = 0; i < 256; i++) step.push_back(32'(i));
    push_frame(step);
    accept_load(32'h0000_0701, 16'h0E03);
    push_arp();
    push_register_write(ADDRESS_STEP_TIMEOUT, 32'h0000_0088, 16'h0E18);
    settle();
    complete_load(32'h0000_0700);
    settle();

    rejection = '{{16'h0E17, 8'h02, 8'h84}, 32'd8, 32'd64, 32'h0004_0000};
    while (rejection.size() < 29) rejection.push_back(32'd0);
    expect_frame(0, "LOAD_EXPECTED write", '{{16'h0E01, 8'h00, 8'h81}, 32'h28, 32'h0000_0700, 32'd0});
    expect_frame(1, "STATUS", '{{16'h0E11, 8'h00, 8'h85}, 32'h0000_06FF, 32'h0000_0700, status_word(2'd0, 2'd0),
                                32'd0, expected_count()});
    expect_frame(2, "unknown opcode", '{{16'h0E12, 8'h00, 8'hFF}, 32'd1});
    expect_frame(3, "malformed read", '{{16'h0E13, 8'h00, 8'hFF}, 32'd2});
    expect_arp(4, "ARP after a filled reply");
    expect_frame(5, "LOAD_ACKNOWLEDGED read", '{{16'h0E14, 8'h00, 8'h82}, 32'h24, 32'h0000_06FF, 32'd0});
    expect_arp(6, "ARP after a filled read");
    expect_frame(7, "STEP_TIMEOUT write", '{{16'h0E15, 8'h00, 8'h81}, 32'h20, 32'h0000_0077, 32'd0});
    expect_frame(8, "unknown opcode after a load", '{{16'h0E16, 8'h00, 8'hFF}, 32'd1});
    expect_frame(9, "step rejected by the port", rejection);
    expect_arp(10, "ARP after a load");
    expect_frame(11, "STEP_TIMEOUT write after a load", '{{16'h0E18, 8'h00, 8'h81}, 32'h20, 32'h0000_0088, 32'd0});
    expect_ack(12, 16'h0E02, 32'h0000_0700, 32'h0000_0702, 0);
    expect_count(13);
    end_case();
  endtask

  // a load written in the grant cycle of a STATUS reply and in the cycle before it
  task automatic case_grant_cycle();
    int limit;
    start_case("grant cycle");
    set_expected(32'h0000_0900, 16'h0F01);
    accept_load(32'h0000_0900, 16'h0F02);
    accept_load(32'h0000_0901, 16'h0F03);

    // the builder takes LOAD_ACKNOWLEDGED of its grant cycle, before the write is seen
    fifo_free_words = 11'd0;
    push_status(16'h0F11);
    wait_reply_held();
    load_done_samples.delete();
    @(negedge clk);
    load_done_valid = 1;
    load_done_sequence = 32'h0000_0900;
    fifo_free_words = 11'd1024;
    @(negedge clk);
    load_done_valid = 0;
    wait_frames(3);
    grant = last_grant();
    check(load_done_samples.size() == 1 && grant.grant_sample == load_done_samples[0],
          "STATUS granted in the cycle of load_done");
    check(grant.grant_acknowledged == 32'h0000_08FF, "LOAD_ACKNOWLEDGED in the grant cycle is still 8FF");
    expect_grant_values(1, grant);
    settle();

    // written one cycle earlier, the new value is taken
    fifo_free_words = 11'd0;
    push_status(16'h0F12);
    wait_reply_held();
    load_done_samples.delete();
    complete_load(32'h0000_0901);
    fifo_free_words = 11'd1024;
    wait_frames(5);
    grant = last_grant();
    check(load_done_samples.size() == 1 && grant.grant_sample == load_done_samples[0] + 1,
          "STATUS granted one cycle after load_done");
    check(grant.grant_acknowledged == 32'h0000_0901, "LOAD_ACKNOWLEDGED in the grant cycle is 901");
    expect_grant_values(3, grant);
    settle();

    // a memory reset in the grant cycle of a repeated load, and one cycle before it
    accept_load(32'h0000_0902, 16'h0F04);
    fifo_free_words = 11'd0;
    push_load(32'h0000_0902, 16'h0F13);
    wait_reply_held();
    @(negedge clk);
    memory_reset_event = 1;
    fifo_free_words = 11'd1024;
    @(negedge clk);
    memory_reset_event = 0;
    wait_frames(6);
    grant = last_grant();
    check(grant.grant_sample == reset_event_sample, "load reply granted in the cycle of the memory reset");
    check(grant.grant_expected == 32'h0000_0903, "LOAD_EXPECTED in the grant cycle is still 903");
    expect_grant_values(5, grant);
    settle();
    accept_load(32'h0000_0902, 16'h0F05);
    fifo_free_words = 11'd0;
    push_load(32'h0000_0902, 16'h0F14);
    wait_reply_held();
    memory_reset();
    fifo_free_words = 11'd1024;
    wait_frames(7);
    grant = last_grant();
    check(grant.grant_sample == reset_event_sample + 1, "load reply granted one cycle after the memory reset");
    check(grant.grant_expected == 32'h0000_0902, "LOAD_EXPECTED in the grant cycle is 902");
    expect_grant_values(6, grant);
    settle();

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h0F01, 8'h00, 8'h81}, 32'h28, 32'h0000_0900, 32'd0});
    expect_frame(1, "STATUS at load_done", '{{16'h0F11, 8'h00, 8'h85}, 32'h0000_08FF, 32'h0000_0902,
                                             status_word(2'd0, 2'd0), 32'd0, expected_count()});
    expect_ack(2, 16'h0F02, 32'h0000_0900, 32'h0000_0902, 0);
    expect_frame(3, "STATUS after load_done", '{{16'h0F12, 8'h00, 8'h85}, 32'h0000_0901, 32'h0000_0902,
                                                status_word(2'd0, 2'd0), 32'd0, expected_count()});
    expect_ack(4, 16'h0F03, 32'h0000_0901, 32'h0000_0902, 0);
    expect_ack(5, 16'h0F13, 32'h0000_0901, 32'h0000_0903, 1);
    expect_ack(6, 16'h0F14, 32'h0000_0901, 32'h0000_0902, 2);
    expect_count(7);
    end_case();
  endtask

  // the serial-number decision across 2^32
  task automatic case_sequence_wrap();
    start_case("sequence wrap");
    set_expected(32'hFFFF_FFFE, 16'h1001);
    accept_load(32'hFFFF_FFFE, 16'h1002);
    accept_load(32'hFFFF_FFFF, 16'h1003);
    accept_load(32'h0000_0000, 16'h1004);
    complete_load(32'hFFFF_FFFE);
    settle();

    push_load(32'hFFFF_FFFF, 16'h1011);
    push_load(32'h8000_0001, 16'h1012);
    push_load(32'h8000_0000, 16'h1013);
    push_load(32'h0000_0005, 16'h1014);
    settle();

    // load 0 is repeated until a reset rolls LOAD_EXPECTED back across 2^32 to FFFFFFFF
    hold_results(1);
    push_load(32'h0000_0000, 16'h1015);
    wait_reply_held();
    check(reply_word[3] == 1, "load 0 decided repeated at execution");
    memory_reset();
    check(reply_valid && load_expected == 32'hFFFF_FFFF, "LOAD_EXPECTED rolled back to FFFFFFFF while the reply waits");
    hold_results(0);
    wait_frames(7);
    settle();

    accept_load(32'hFFFF_FFFF, 16'h1005);
    hold_results(1);
    push_load(32'hFFFF_FFFE, 16'h1016);
    wait_reply_held();
    memory_reset();
    hold_results(0);
    wait_frames(8);
    settle();

    // acknowledged across 2^32 while a STATUS waits
    accept_load(32'hFFFF_FFFF, 16'h1006);
    complete_load(32'hFFFF_FFFF);
    wait_frames(9);
    accept_load(32'h0000_0000, 16'h1007);
    hold_results(1);
    push_status(16'h1017);
    wait_reply_held();
    write_while_waiting(32'h0000_0000);
    hold_results(0);
    wait_frames(11);
    settle();

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h1001, 8'h00, 8'h81}, 32'h28, 32'hFFFF_FFFE, 32'd0});
    expect_ack(1, 16'h1002, 32'hFFFF_FFFE, 32'h0000_0001, 0);
    expect_ack(2, 16'h1011, 32'hFFFF_FFFE, 32'h0000_0001, 1);
    expect_ack(3, 16'h1012, 32'hFFFF_FFFE, 32'h0000_0001, 1);
    expect_ack(4, 16'h1013, 32'hFFFF_FFFE, 32'h0000_0001, 2);
    expect_ack(5, 16'h1014, 32'hFFFF_FFFE, 32'h0000_0001, 2);
    expect_ack(6, 16'h1015, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 2);
    expect_ack(7, 16'h1016, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 1);
    expect_ack(8, 16'h1006, 32'hFFFF_FFFF, 32'h0000_0000, 0);
    expect_ack(9, 16'h1007, 32'h0000_0000, 32'h0000_0001, 0);
    expect_frame(10, "STATUS", '{{16'h1017, 8'h00, 8'h85}, 32'h0000_0000, 32'h0000_0001, status_word(2'd0, 2'd0),
                                 32'd0, expected_count()});
    expect_count(11);
    end_case();
  endtask

  // STATUS across a key cache reset and a memory reset, two LOAD_ACKs passing one read, and register
  // writes that are never filled
  task automatic case_other();
    logic [31:0] count_before;
    start_case("other");
    set_expected(32'h0000_0020, 16'h1101);
    accept_load(32'h0000_0020, 16'h1102);
    engine_steps = '{2'd1, 2'd2};

    hold_results(1);
    push_status(16'h1111);
    wait_reply_held();
    count_before = reset_count;
    cache_reset();
    memory_reset();
    check(reply_valid && reset_count != count_before && load_expected == 32'h0000_0020,
          "RESET_COUNT and LOAD_EXPECTED moved while STATUS waits");
    hold_results(0);
    wait_frames(2);
    settle();

    // an accepted load leaves its fill behind in the processor
    accept_load(32'h0000_0020, 16'h1103);
    push_register_write(ADDRESS_STEP_TIMEOUT, 32'h0000_0007, 16'h1112);
    settle();
    complete_load(32'h0000_0020);
    wait_frames(4);
    settle();

    // a refused LOAD_EXPECTED write held while the load in flight is written
    accept_load(32'h0000_0021, 16'h1104);
    hold_results(1);
    push_register_write(ADDRESS_LOAD_EXPECTED, 32'h0000_0099, 16'h1113);
    wait_reply_held();
    write_while_waiting(32'h0000_0021);
    hold_results(0);
    wait_frames(6);
    settle();
    check(load_expected == 32'h0000_0022, "refused LOAD_EXPECTED write changes nothing");

    // two loads written while one read waits
    accept_load(32'h0000_0022, 16'h1105);
    accept_load(32'h0000_0023, 16'h1106);
    hold_results(1);
    push_register_read(ADDRESS_LOAD_ACKNOWLEDGED, 16'h1114);
    wait_reply_held();
    write_while_waiting(32'h0000_0022);
    write_while_waiting(32'h0000_0023);
    hold_results(0);
    wait_frames(9);
    settle();

    expect_frame(0, "LOAD_EXPECTED write", '{{16'h1101, 8'h00, 8'h81}, 32'h28, 32'h0000_0020, 32'd0});
    expect_frame(1, "STATUS", '{{16'h1111, 8'h00, 8'h85}, 32'h0000_001F, 32'h0000_0020, status_word(2'd1, 2'd2),
                                32'd0, expected_count()});
    expect_frame(2, "STEP_TIMEOUT write after a load", '{{16'h1112, 8'h00, 8'h81}, 32'h20, 32'h0000_0007, 32'd0});
    expect_ack(3, 16'h1103, 32'h0000_0020, 32'h0000_0021, 0);
    expect_ack(4, 16'h1104, 32'h0000_0021, 32'h0000_0022, 0);
    expect_frame(5, "refused LOAD_EXPECTED write", '{{16'h1113, 8'h00, 8'h81}, 32'h28, 32'h0000_0099, 32'd3});
    expect_ack(6, 16'h1105, 32'h0000_0022, 32'h0000_0024, 0);
    expect_ack(7, 16'h1106, 32'h0000_0023, 32'h0000_0024, 0);
    expect_frame(8, "LOAD_ACKNOWLEDGED read", '{{16'h1114, 8'h00, 8'h82}, 32'h24, 32'h0000_0023, 32'd0});
    expect_count(9);
    end_case();
  endtask

  initial begin
    case_status_behind_result();
    case_load_replies_held();
    case_reset_while_waiting();
    case_register_reads();
    case_unfilled_replies();
    case_grant_cycle();
    case_sequence_wrap();
    case_other();
    foreach (case_summary[i]) $display("%s", case_summary[i]);
    finish_report();
  end

  initial begin
    #20ms;
    check(1'b0, {scenario, ": timeout"});
    finish_report();
  end
endmodule
