`timescale 1ps / 1ps

package tb_agent_pkg;

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;

// steps sent ahead of one count of held steps whose results were still to come when it arrived
class held_count_watch;
  string reply;
  int tag;
  int engine;
  int held;
  step_request pending[$];
  int late;
endclass

// a reset or a LOAD_EXPECTED write, across which the load sequences of later replies may fall
class sequence_window;
  bit expected_only;
  bit held;
  int tag = -1;
  ether_frame frame;
  longint closes = -1;
endclass

// the first words of a reply, for tests that look at the order on the wire
class reply_record;
  int opcode;
  int tag;
  int engine;
  logic [31:0] words[4];
  longint arrival;
endclass

class host_agent;

  logic [47:0] host_mac = 48'h02AA_BB00_0010;
  logic [31:0] host_ip = 32'hC0A8_010A;
  logic [15:0] host_port = 16'hC350;

  logic [47:0] dut_mac = 48'h0200_0000_0001;
  logic [31:0] dut_ip = 32'hC0A8_0164;
  logic [15:0] dut_port = 16'h7A11;

  longint reply_timeout_ps = 200_000_000;
  bit pad_frames = 1'b1;

  // requests carry the udp checksum, or zero for none
  bit udp_checksums = 1'b1;

  step_scoreboard scoreboard;
  logic [15:0] identification;
  int tag_counter;
  int replies;
  int arp_replies;
  logic [47:0] arp_mac;

  int outstanding[int];
  bit abandoned[int];
  int late_replies;
  logic [64:0] posted_writes[int];
  register_reply register_replies[int];
  status_reply status_replies[int];
  int error_replies[int];
  step_result step_results[int];
  key_load loads_by_tag[int];
  key_load accepted_loads[logic [31:0]];
  step_request steps_by_tag[int];
  int step_order[2][$];
  int missing_results[$];
  int load_acks;
  int retransmissions;
  logic [31:0] last_acknowledged;
  logic [31:0] last_expected;
  bit sequence_may_restart;

  // a step sent before a STATUS request or an ENGINE_STATUS read, whose result arrives after the
  // reply, must be counted as held in that reply
  int requests_built;
  int request_numbers[int];
  held_count_watch held_watches[$];

  // Words 1 and 2 of LOAD_ACK and STATUS replies never fall below those of an earlier reply, and a read
  // of LOAD_ACKNOWLEDGED or LOAD_EXPECTED never returns less, except across a window. A window closes
  // sequence_settle_ps after its request is answered or its pin released, because replies built
  // before the reset took effect can still wait behind step results. The level it let fall is taken
  // afresh from the first reply after it closes.
  bit acknowledged_seen;
  bit expected_seen;
  logic [31:0] highest_acknowledged;
  logic [31:0] highest_expected;
  sequence_window sequence_windows[$];
  sequence_window pin_windows[string];
  longint sequence_settle_ps = 200_000_000;

  bit keep_reply_log;
  reply_record reply_log[$];

  function new(step_scoreboard scoreboard);
    this.scoreboard = scoreboard;
  endfunction

  // tags skip any still outstanding, so a long run can wrap them
  function automatic int new_tag();
    do tag_counter = (tag_counter + 1) & 16'hFFFF; while (outstanding.exists(tag_counter));
    return tag_counter;
  endfunction

  function automatic ether_frame command_frame(input int unsigned words[$]);
    ether_frame frame;
    identification++;
    if (words.size() != 0) request_numbers[words[0][31:16]] = ++requests_built;
    frame = udp_frame(dut_mac, host_mac, host_ip, dut_ip, host_port, dut_port, identification, words, pad_frames);
    set_udp_checksum(frame, udp_checksums ? udp_checksum(frame) : 16'h0000);
    open_write_window(words, frame);
    return frame;
  endfunction

  // a soft core or sdram reset and a LOAD_EXPECTED write, from the request on
  function automatic void open_write_window(input int unsigned words[$], ether_frame frame);
    sequence_window window;
    if (words.size() < 3 || words[0][7:0] != 8'h01) return;
    if (words[1][15:0] != 16'h0028 && !(words[1][15:0] == 16'h0008 && words[2][9:8] != 2'b00)) return;
    window = new;
    window.expected_only = words[1][15:0] == 16'h0008 && !words[2][8];
    window.tag = words[0][31:16];
    window.frame = frame;
    sequence_windows.push_back(window);
  endfunction

  // a board reset or a PLL lock loss, while it lasts
  function automatic void hold_sequence_window(input string source, input bit asserted, input bit expected_only);
    if (asserted && !pin_windows.exists(source)) begin
      sequence_window window = new;
      window.held = 1'b1;
      window.expected_only = expected_only;
      pin_windows[source] = window;
      sequence_windows.push_back(window);
    end else if (!asserted && pin_windows.exists(source)) begin
      pin_windows[source].held = 1'b0;
      pin_windows[source].closes = $time + sequence_settle_ps;
      pin_windows.delete(source);
    end
  endfunction

  function automatic bit window_open(sequence_window window);
    if (window.held) return 1'b1;
    if (window.closes < 0) begin
      if (window.frame != null && (window.frame.sent_time == 0 || outstanding.exists(window.tag))) return 1'b1;
      window.closes = $time + sequence_settle_ps;
    end
    return $time <= window.closes;
  endfunction

  function automatic void check_sequences(input string reply, input int tag, input bit acknowledged_valid,
                                          input logic [31:0] acknowledged, input bit expected_valid,
                                          input logic [31:0] expected, input bit sets_highest);
    sequence_window open[$];
    bit any_open = sequence_may_restart;
    bit expected_open = 1'b0;
    foreach (sequence_windows[i])
      if (window_open(sequence_windows[i])) begin
        open.push_back(sequence_windows[i]);
        if (sequence_windows[i].expected_only) expected_open = 1'b1;
        else any_open = 1'b1;
      end else begin
        expected_seen = 1'b0;
        if (!sequence_windows[i].expected_only) acknowledged_seen = 1'b0;
      end
    sequence_windows = open;

    if (acknowledged_valid && acknowledged_seen && !any_open)
      tb_check(sequence_reached(acknowledged, highest_acknowledged),
               $sformatf("agent: %s (tag %0d) carries acknowledged sequence %0d behind a reply that carried %0d",
                         reply, tag, acknowledged, highest_acknowledged));
    if (expected_valid && expected_seen && !any_open && !expected_open)
      tb_check(sequence_reached(expected, highest_expected),
               $sformatf("agent: %s (tag %0d) carries expected sequence %0d behind a reply that carried %0d",
                         reply, tag, expected, highest_expected));
    if (!sets_highest) return;

    // inside a window the newest reply sets the level
    if (!acknowledged_seen || any_open || !sequence_reached(highest_acknowledged, acknowledged))
      highest_acknowledged = acknowledged;
    if (!expected_seen || any_open || expected_open || !sequence_reached(highest_expected, expected))
      highest_expected = expected;
    acknowledged_seen = 1'b1;
    expected_seen = 1'b1;
  endfunction

  function automatic void log_reply(input int unsigned words[$]);
    reply_record record = new;
    record.opcode = words[0][7:0];
    record.engine = words[0][15:8];
    record.tag = words[0][31:16];
    foreach (record.words[i]) record.words[i] = i < words.size() ? words[i] : 32'd0;
    record.arrival = $time;
    reply_log.push_back(record);
  endfunction

  // rfc 768 over the pseudo-header from the frame's own IPv4 header, the udp header and the payload,
  // with zero sent as all ones
  function automatic logic [15:0] udp_checksum(ether_frame frame);
    int udp_length = get16(frame.data, 38);
    logic [31:0] sum = 32'(get16(frame.data, 26)) + get16(frame.data, 28) + get16(frame.data, 30)
                       + get16(frame.data, 32) + frame.data[23] + udp_length;
    for (int i = 34; i < 34 + udp_length; i += 2)
      if (i != 40) sum += {frame.data[i], i + 1 < 34 + udp_length ? frame.data[i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0] == 16'h0000 ? 16'hFFFF : ~sum[15:0];
  endfunction

  function automatic void set_udp_checksum(ether_frame frame, input logic [15:0] checksum);
    frame.data[40] = checksum[15:8];
    frame.data[41] = checksum[7:0];
  endfunction

  task automatic send_frame(ether_frame frame);
    to_phy.push_back(frame);
  endtask

  task automatic send_words(input int unsigned words[$]);
    send_frame(command_frame(words));
  endtask

  task automatic wait_sent();
    while (to_phy.size() != 0) #10000;
  endtask

  task automatic wait_tag(input int tag, input longint timeout_ps, output bit arrived);
    longint deadline = $time + timeout_ps;
    arrived = 1'b0;
    while ($time < deadline) begin
      if (!outstanding.exists(tag)) begin
        arrived = 1'b1;
        return;
      end
      #20000;
    end
  endtask

  // address resolution
  task automatic arp(output bit resolved);
    int previous = arp_replies;
    longint deadline = $time + reply_timeout_ps;
    send_frame(arp_request(host_mac, host_ip, dut_ip));
    resolved = 1'b0;
    while ($time < deadline && arp_replies == previous) #20000;
    if (arp_replies == previous) begin
      tb_error("agent: no ARP reply");
      return;
    end
    resolved = 1'b1;
    tb_check(arp_mac == dut_mac, $sformatf("agent: ARP reply gives MAC %012h, expected %012h", arp_mac, dut_mac));
  endtask

  // register access
  task automatic register_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int status);
    int unsigned words[$];
    int tag = new_tag();
    bit arrived;
    register_reply reply;
    words.push_back({tag[15:0], 8'd0, write ? 8'h01 : 8'h02});
    words.push_back(address);
    if (write) words.push_back(data);
    outstanding[tag] = write ? 8'h81 : 8'h82;
    send_words(words);
    wait_tag(tag, reply_timeout_ps, arrived);
    status = -1;
    read_data = 32'hDEAD_DEAD;
    if (!arrived) begin
      tb_error($sformatf("agent: no reply to register %s of 0x%04h (tag %0d)", write ? "write" : "read",
                         address, tag));
      outstanding.delete(tag);
      return;
    end
    reply = register_replies[tag];
    register_replies.delete(tag);
    tb_check(reply.address == address,
             $sformatf("agent: register reply for 0x%04h names 0x%04h", address, reply.address));
    status = reply.status;
    read_data = reply.data;
    if (write && status == 0) scoreboard.register_written(address, data);
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data, input int expected_status = 0);
    logic [31:0] unused;
    int status;
    register_access(1'b1, address, data, unused, status);
    if (status >= 0)
      tb_check(status == expected_status, $sformatf("agent: write of 0x%08h to 0x%04h gives status %0d, expected %0d",
                                                    data, address, status, expected_status));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data, input int expected_status = 0);
    int status;
    register_access(1'b0, address, 32'd0, data, status);
    if (status >= 0)
      tb_check(status == expected_status, $sformatf("agent: read of 0x%04h gives status %0d, expected %0d",
                                                    address, status, expected_status));
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    tb_check((data & mask) == value, $sformatf("agent: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                               address, data, value, mask));
  endtask

  task automatic query_status(output status_reply reply);
    int unsigned words[$];
    int tag = new_tag();
    bit arrived;
    words.push_back({tag[15:0], 8'd0, 8'h05});
    outstanding[tag] = 8'h85;
    send_words(words);
    wait_tag(tag, reply_timeout_ps, arrived);
    reply = null;
    if (!arrived) begin
      tb_error($sformatf("agent: no reply to STATUS (tag %0d)", tag));
      outstanding.delete(tag);
      return;
    end
    reply = status_replies[tag];
    status_replies.delete(tag);
  endtask

  // key loads
  function automatic key_load make_load(input logic [31:0] sequence_number, input int first_key,
                                        input logic [287:0] records[$]);
    key_load load = new;
    load.sequence_number = sequence_number;
    load.first_key = first_key;
    load.count = records.size();
    load.records = records;
    return load;
  endfunction

  function automatic ether_frame load_frame(key_load load);
    int unsigned words[$];
    load.tag = new_tag();
    words.push_back({load.tag[15:0], 8'd0, 8'h03});
    words.push_back(load.sequence_number);
    words.push_back(load.first_key);
    words.push_back(load.count);
    foreach (load.records[k]) for (int w = 0; w < 9; w++) words.push_back(load.records[k][32*w +: 32]);
    outstanding[load.tag] = 8'h83;
    loads_by_tag[load.tag] = load;
    return command_frame(words);
  endfunction

  task automatic send_load(key_load load);
    ether_frame frame = load_frame(load);
    load.sent_time = $time;
    send_frame(frame);
  endtask

  task automatic wait_acknowledged(input logic [31:0] sequence_number, input longint timeout_ps = 0);
    longint deadline = $time + (timeout_ps > 0 ? timeout_ps : reply_timeout_ps);
    while ($time < deadline && !(load_acks > 0 && sequence_reached(last_acknowledged, sequence_number))) #20000;
    tb_check(load_acks > 0 && sequence_reached(last_acknowledged, sequence_number),
             $sformatf("agent: load %0d not acknowledged (last acknowledged %0d)", sequence_number, last_acknowledged));
  endtask

  task automatic wait_load_reply(key_load load, input int expected_status);
    bit arrived;
    wait_tag(load.tag, reply_timeout_ps, arrived);
    if (!arrived) begin
      tb_error($sformatf("agent: no LOAD_ACK for load %0d (tag %0d)", load.sequence_number, load.tag));
      return;
    end
    tb_check(load.ack_status == expected_status,
             $sformatf("agent: load %0d acknowledged with status %0d, expected %0d", load.sequence_number,
                       load.ack_status, expected_status));
  endtask

  // go-back-N delivery: keep a window of loads in flight, and resend from the first unacknowledged load
  // when the acknowledged sequence stops moving
  task automatic deliver_loads(ref key_load loads[$], input int window = 8, input longint retry_ps = 100_000_000);
    int base = 0;
    int sent = 0;
    int retries = 0;
    longint last_progress = $time;
    while (base < loads.size()) begin
      while (sent < loads.size() && sent - base < window) begin
        send_load(loads[sent]);
        sent++;
      end
      #1_000_000;
      while (base < loads.size() && load_acks > 0 && sequence_reached(last_acknowledged, loads[base].sequence_number)) begin
        base++;
        last_progress = $time;
      end
      if ($time - last_progress > retry_ps) begin
        retries++;
        if (retries > 20) begin
          tb_error($sformatf("agent: loads stuck at sequence %0d after %0d resends", loads[base].sequence_number,
                             retries - 1));
          return;
        end
        tb_note($sformatf("agent: resending from load %0d", loads[base].sequence_number));
        sent = base;
        last_progress = $time;
      end
    end
    retransmissions += retries;
  endtask

  // a load whose reply was lost is taken as accepted when the device acknowledges its sequence,
  // provided exactly one version of it was sent
  task automatic resynchronize(output logic [31:0] acknowledged, output logic [31:0] expected);
    status_reply reply;
    query_status(reply);
    acknowledged = 32'd0;
    expected = 32'd1;
    if (reply == null) return;
    acknowledged = reply.acknowledged;
    expected = reply.expected;
    foreach (loads_by_tag[tag]) begin
      key_load load = loads_by_tag[tag];
      if (load.ack_status < 0 && !accepted_loads.exists(load.sequence_number)
          && sequence_reached(acknowledged, load.sequence_number)) begin
        key_load versions[$];
        foreach (loads_by_tag[other])
          if (loads_by_tag[other].sequence_number == load.sequence_number && !(loads_by_tag[other] inside {versions}))
            versions.push_back(loads_by_tag[other]);
        if (versions.size() != 1) tb_error($sformatf("agent: load %0d was sent in %0d versions and its reply was lost",
                                              load.sequence_number, versions.size()));
        else begin
          tb_note($sformatf("agent: load %0d taken as accepted after a lost reply", load.sequence_number));
          accept_load(load);
        end
      end
    end
    foreach (loads_by_tag[tag]) if (loads_by_tag[tag].ack_status < 0) outstanding.delete(tag);
  endtask

  function automatic void accept_load(key_load load);
    accepted_loads[load.sequence_number] = load;
    for (int k = 0; k < load.count; k++)
      scoreboard.key_written(load.first_key + k, load.sequence_number, load.records[k]);
  endfunction

  // query steps
  function automatic ether_frame step_frame(step_request step);
    int unsigned words[$];
    step.tag = new_tag();
    step.pairing = scoreboard.pairing[step.bank];
    step.key_fraction = scoreboard.key_fraction[step.bank];
    step.score_multiplier = scoreboard.score_multiplier[step.bank];
    step.score_shift = scoreboard.score_shift[step.bank];
    step.phase_increments = scoreboard.phase_increments[step.bank];
    words.push_back({step.tag[15:0], 8'(step.engine), 8'h04});
    words.push_back({16'(step.sliding_length), step.reserved_bits, step.sliding_window, step.causal, 1'(step.bank)});
    words.push_back(step.query_position);
    words.push_back(step.first_position);
    words.push_back(step.key_count);
    words.push_back(step.base_page);
    words.push_back({10'd0, 6'(step.window_count), 16'(step.window_first)});
    words.push_back(step.depends_on);
    for (int i = 0; i < 256; i++) words.push_back({16'(step.queries[2*i + 1]), 16'(step.queries[2*i])});
    outstanding[step.tag] = 8'h84;
    steps_by_tag[step.tag] = step;
    step_order[step.engine & 1].push_back(step.tag);
    return command_frame(words);
  endfunction

  task automatic send_step(step_request step);
    ether_frame frame = step_frame(step);
    step.sent_time = $time;
    send_frame(frame);
  endtask

  task automatic wait_step(step_request step, input longint timeout_ps = 0);
    bit arrived;
    wait_tag(step.tag, timeout_ps > 0 ? timeout_ps : reply_timeout_ps, arrived);
    if (!arrived) tb_error($sformatf("agent: no STEP_RESULT for tag %0d on engine %0d", step.tag, step.engine));
  endtask

  // receive path
  task automatic receive_loop();
    forever begin
      ether_frame frame;
      wait (from_phy.size() != 0);
      frame = from_phy.pop_front();
      replies++;
      receive_frame(frame);
    end
  endtask

  function automatic void receive_frame(ether_frame frame);
    logic [15:0] kind;
    if (frame.data.size() < 60) begin
      tb_error($sformatf("agent: frame of %0d bytes before FCS", frame.data.size()));
      return;
    end
    tb_check(get_mac(frame.data, 0) == host_mac,
             $sformatf("agent: frame addressed to %012h", get_mac(frame.data, 0)));
    kind = get16(frame.data, 12);
    if (kind == 16'h0806) receive_arp(frame);
    else if (kind == 16'h0800) receive_ipv4(frame);
    else tb_error($sformatf("agent: frame of type %04h", kind));
  endfunction

  function automatic void receive_arp(ether_frame frame);
    tb_check(get16(frame.data, 14) == 1 && get16(frame.data, 16) == 16'h0800 && frame.data[18] == 6
             && frame.data[19] == 4, "agent: ARP header fields");
    tb_check(get16(frame.data, 20) == 2, $sformatf("agent: ARP operation %0d", get16(frame.data, 20)));
    tb_check(get32(frame.data, 28) == dut_ip, "agent: ARP sender IP");
    tb_check(get_mac(frame.data, 32) == host_mac && get32(frame.data, 38) == host_ip, "agent: ARP target");
    tb_check(get_mac(frame.data, 22) == get_mac(frame.data, 6), "agent: ARP sender MAC differs from the source");
    arp_mac = get_mac(frame.data, 22);
    arp_replies++;
  endfunction

  function automatic void receive_ipv4(ether_frame frame);
    int ip_length;
    int udp_length;
    logic [15:0] checksum;
    logic [31:0] pseudo;
    int unsigned words[$];

    tb_check(get_mac(frame.data, 6) == dut_mac, $sformatf("agent: reply from MAC %012h", get_mac(frame.data, 6)));
    if (frame.data[14] != 8'h45) begin
      tb_error($sformatf("agent: IPv4 version and length byte %02h", frame.data[14]));
      return;
    end
    ip_length = get16(frame.data, 16);
    if (ip_length < 28 || 14 + ip_length > frame.data.size()) begin
      tb_error($sformatf("agent: IPv4 total length %0d in a frame of %0d bytes", ip_length, frame.data.size()));
      return;
    end
    tb_check(ones_complement_sum(frame.data, 14, 20, 0) == 16'hFFFF, "agent: IPv4 header checksum");
    tb_check((get16(frame.data, 20) & 16'h3FFF) == 0, "agent: fragmented IPv4 reply");
    tb_check(frame.data[23] == 17, $sformatf("agent: IPv4 protocol %0d", frame.data[23]));
    tb_check(get32(frame.data, 26) == dut_ip && get32(frame.data, 30) == host_ip, "agent: IPv4 addresses");
    tb_check(frame.data[22] != 0, "agent: IPv4 time to live of zero");
    tb_check(get16(frame.data, 34) == dut_port && get16(frame.data, 36) == host_port,
             $sformatf("agent: UDP ports %0d to %0d", get16(frame.data, 34), get16(frame.data, 36)));
    udp_length = get16(frame.data, 38);
    if (udp_length != ip_length - 20 || udp_length < 12 || udp_length % 4 != 0) begin
      tb_error($sformatf("agent: UDP length %0d against IPv4 length %0d", udp_length, ip_length));
      return;
    end
    if (get16(frame.data, 40) != 0) begin
      pseudo = dut_ip[31:16] + dut_ip[15:0] + host_ip[31:16] + host_ip[15:0] + 17 + udp_length;
      checksum = ones_complement_sum(frame.data, 34, udp_length, pseudo);
      tb_check(checksum == 16'hFFFF, "agent: UDP checksum");
    end
    for (int i = 42; i < 34 + udp_length; i += 4) words.push_back(get_le32(frame.data, i));
    receive_reply(words);
  endfunction

  function automatic void receive_reply(input int unsigned words[$]);
    int opcode = words[0][7:0];
    int engine = words[0][15:8];
    int tag = words[0][31:16];

    if (keep_reply_log) log_reply(words);
    if (opcode != 8'hFF && !outstanding.exists(tag) && abandoned.exists(tag)) begin
      tb_note($sformatf("agent: late reply %02h for tag %0d, given up before", opcode, tag));
      abandoned.delete(tag);
      late_replies++;
      return;
    end
    if (opcode != 8'hFF && !outstanding.exists(tag)) begin
      tb_error($sformatf("agent: reply %02h with tag %0d that is not outstanding", opcode, tag));
      return;
    end
    if (opcode != 8'hFF && outstanding[tag] != opcode) begin
      tb_error($sformatf("agent: reply %02h to a request that expects %02h (tag %0d)", opcode, outstanding[tag], tag));
      return;
    end

    case (opcode)
      8'h81, 8'h82: begin
        register_reply reply = new;
        if (words.size() != 4) tb_error($sformatf("agent: register reply of %0d words", words.size()));
        else begin
          reply.opcode = opcode;
          reply.address = words[1];
          reply.data = words[2];
          reply.status = words[3];
          register_replies[tag] = reply;
          if (opcode == 8'h82 && reply.status == 0 && reply.address[15:0] == 16'h0024)
            check_sequences("LOAD_ACKNOWLEDGED read", tag, 1'b1, reply.data, 1'b0, 32'd0, 1'b0);
          if (opcode == 8'h82 && reply.status == 0 && reply.address[15:0] == 16'h0028)
            check_sequences("LOAD_EXPECTED read", tag, 1'b0, 32'd0, 1'b1, reply.data, 1'b0);
          if (opcode == 8'h82 && reply.status == 0 && (reply.address == 32'h80 || reply.address == 32'hA0))
            watch_held_count("ENGINE_STATUS read", tag, reply.address == 32'hA0, reply.data[1:0]);
        end
      end
      8'h83: receive_load_ack(tag, words);
      8'h84: receive_step_result(tag, engine, words);
      8'h85: begin
        status_reply reply = new;
        if (words.size() != 6) tb_error($sformatf("agent: STATUS reply of %0d words", words.size()));
        else begin
          reply.acknowledged = words[1];
          reply.expected = words[2];
          reply.engines = words[3];
          reply.reset_count = words[5];
          status_replies[tag] = reply;
          check_sequences("STATUS reply", tag, 1'b1, reply.acknowledged, 1'b1, reply.expected, 1'b1);
          watch_held_count("STATUS reply", tag, 0, reply.engines[1:0]);
          watch_held_count("STATUS reply", tag, 1, reply.engines[3:2]);
        end
      end
      8'hFF: begin
        if (words.size() != 2) tb_error($sformatf("agent: ERROR reply of %0d words", words.size()));
        error_replies[tag] = words.size() > 1 ? int'(words[1]) : -1;
        if (outstanding.exists(tag)) begin
          tb_note($sformatf("agent: ERROR reply %0d for tag %0d", error_replies[tag], tag));
          outstanding.delete(tag);
        end
        return;
      end
      default: tb_error($sformatf("agent: unknown reply opcode %02h", opcode));
    endcase
    outstanding.delete(tag);
  endfunction

  function automatic void watch_held_count(input string reply, input int tag, input int engine, input int held);
    held_count_watch watch = new;
    if (!request_numbers.exists(tag)) return;
    foreach (outstanding[other])
      if (outstanding[other] == 8'h84 && steps_by_tag.exists(other) && (steps_by_tag[other].engine & 1) == engine
          && request_numbers.exists(other) && request_numbers[other] < request_numbers[tag])
        watch.pending.push_back(steps_by_tag[other]);
    if (watch.pending.size() <= held) return;
    watch.reply = reply;
    watch.tag = tag;
    watch.engine = engine;
    watch.held = held;
    held_watches.push_back(watch);
  endfunction

  function automatic void result_after_count(step_request step);
    held_count_watch open[$];
    foreach (held_watches[i]) begin
      held_count_watch watch = held_watches[i];
      foreach (watch.pending[k])
        if (watch.pending[k] == step) begin
          watch.pending.delete(k);
          watch.late++;
          if (watch.late > watch.held)
            tb_error($sformatf("agent: %s (tag %0d) counts %0d held on engine %0d, ahead of the result of tag %0d",
                               watch.reply, watch.tag, watch.held, watch.engine, step.tag));
          break;
        end
      if (watch.pending.size() != 0 && watch.late <= watch.held) open.push_back(watch);
    end
    held_watches = open;
  endfunction

  function automatic void receive_load_ack(int tag, input int unsigned words[$]);
    key_load load = loads_by_tag[tag];
    if (words.size() != 4) begin
      tb_error($sformatf("agent: LOAD_ACK of %0d words", words.size()));
      return;
    end
    load.ack_status = words[3];
    load.acknowledged = words[1];
    check_sequences($sformatf("LOAD_ACK status %0d", words[3]), tag, 1'b1, words[1], 1'b1, words[2], 1'b1);
    if (load_acks > 0 && !sequence_reached(words[1], last_acknowledged) && !sequence_may_restart)
      tb_error($sformatf("agent: acknowledged sequence fell from %0d to %0d", last_acknowledged, words[1]));
    tb_check(words[2] == words[1] + 1 || sequence_reached(words[2], words[1] + 1),
             $sformatf("agent: LOAD_ACK expected %0d below acknowledged %0d", words[2], words[1]));
    last_acknowledged = words[1];
    last_expected = words[2];
    load_acks++;
    case (words[3])
      0: begin
        tb_check(!accepted_loads.exists(load.sequence_number),
                 $sformatf("agent: load %0d written a second time", load.sequence_number));
        tb_check(sequence_reached(words[1], load.sequence_number),
                 $sformatf("agent: load %0d written but acknowledged only to %0d", load.sequence_number, words[1]));
        accept_load(load);
      end
      1: tb_check(!sequence_reached(load.sequence_number, words[2]),
                  $sformatf("agent: load %0d reported as repeated with expected %0d", load.sequence_number, words[2]));
      2: tb_check(!sequence_reached(words[2], load.sequence_number + 1),
                  $sformatf("agent: load %0d dropped as out of order with expected %0d", load.sequence_number, words[2]));
      3: ;
      default: tb_error($sformatf("agent: LOAD_ACK status %0d", words[3]));
    endcase
  endfunction

  function automatic void receive_step_result(int tag, int engine, input int unsigned words[$]);
    step_result result = new;
    step_request step = steps_by_tag[tag];
    int expected_words;
    int position;

    if (words.size() < 29) begin
      tb_error($sformatf("agent: STEP_RESULT of %0d words", words.size()));
      return;
    end
    result.engine = engine;
    result.tag = tag;
    result.status = words[1];
    result.key_count = words[2];
    result.window_first = words[3][15:0];
    result.window_count = words[3][21:16];
    for (int h = 0; h < 8; h++) begin
      result.maxima[h] = words[4 + 3*h];
      result.sums[h] = {words[6 + 3*h][7:0], words[5 + 3*h]};
      tb_check(words[6 + 3*h][31:8] == 0, "agent: STEP_RESULT sum bits above 39");
    end
    result.corrected = words[28];
    expected_words = 29 + (result.status[0] ? 8 * result.window_count : 0);
    tb_check(words.size() == expected_words,
             $sformatf("agent: STEP_RESULT of %0d words, expected %0d", words.size(), expected_words));
    for (int i = 29; i < words.size(); i++) result.window.push_back(words[i]);
    result.arrival = $time;
    step.result = result;
    step_results[tag] = result;
    result_after_count(step);
    tb_check(engine == step.engine, $sformatf("agent: STEP_RESULT for tag %0d names engine %0d", tag, engine));

    // results leave each engine in acceptance order, and rejections at acceptance skip it
    position = -1;
    foreach (step_order[step.engine & 1][i]) if (step_order[step.engine & 1][i] == tag) position = i;
    if (position < 0) begin
      tb_error($sformatf("agent: STEP_RESULT for tag %0d arrived after a later step's result", tag));
      return;
    end
    if (result.status[1] || result.status[3] || result.status[7] || result.status[8]) begin
      step_order[step.engine & 1].delete(position);
      return;
    end
    for (int i = 0; i < position; i++) begin
      int earlier = step_order[step.engine & 1].pop_front();
      step_request skipped = steps_by_tag[earlier];
      if (skipped.result == null) missing_results.push_back(earlier);
    end
    void'(step_order[step.engine & 1].pop_front());
  endfunction

  // requests sent without waiting, for bursts and for replies that a reset may swallow
  task automatic post_register(input bit write, input logic [31:0] address, input logic [31:0] data,
                               output int tag, input int stall = 0);
    int unsigned words[$];
    ether_frame frame;
    tag = new_tag();
    words.push_back({tag[15:0], 8'd0, write ? 8'h01 : 8'h02});
    words.push_back(address);
    if (write) words.push_back(data);
    outstanding[tag] = write ? 8'h81 : 8'h82;
    posted_writes[tag] = write ? {1'b1, address, data} : '0;
    frame = command_frame(words);
    frame.stall_before = stall;
    send_frame(frame);
  endtask

  // status -1 means no reply within the timeout; a reply that is required and missing is an error
  task automatic collect_register(input int tag, input bit required, input longint timeout_ps,
                                  output logic [31:0] data, output int status);
    bit arrived;
    register_reply reply;
    wait_tag(tag, timeout_ps, arrived);
    status = -1;
    data = 32'hDEAD_DEAD;
    if (!arrived) begin
      if (required) tb_error($sformatf("agent: no reply to register request tag %0d", tag));
      else abandoned[tag] = 1'b1;
      outstanding.delete(tag);
      posted_writes.delete(tag);
      return;
    end
    if (!register_replies.exists(tag)) begin
      posted_writes.delete(tag);
      return;
    end
    reply = register_replies[tag];
    register_replies.delete(tag);
    status = reply.status;
    data = reply.data;
    if (posted_writes[tag][64] && status == 0)
      scoreboard.register_written(posted_writes[tag][63:32], posted_writes[tag][31:0]);
    posted_writes.delete(tag);
  endtask

  task automatic write_registers(input logic [31:0] addresses[$], input logic [31:0] values[$]);
    int tags[$];
    foreach (addresses[i]) begin
      int tag;
      post_register(1'b1, addresses[i], values[i], tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      logic [31:0] data;
      int status;
      collect_register(tags[i], 1'b1, reply_timeout_ps, data, status);
      if (status >= 0)
        tb_check(status == 0, $sformatf("agent: write of 0x%08h to 0x%04h gives status %0d", values[i],
                                        addresses[i], status));
    end
  endtask

  function automatic void forget_outstanding();
    foreach (outstanding[tag]) begin
      if (outstanding[tag] == 8'h84) begin
        step_request step = steps_by_tag[tag];
        foreach (step_order[step.engine & 1][i])
          if (step_order[step.engine & 1][i] == tag) begin
            step_order[step.engine & 1].delete(i);
            break;
          end
      end
    end
    outstanding.delete();
    posted_writes.delete();
    held_watches.delete();
  endfunction

endclass

endpackage
