  // reply headers as they leave the transmit pins, taken once the first 46 frame bytes are out
  ether_frame wire_headers[$];
  bit wire_headers_taken = 1'b0;
  longint wire_header_start;

  // The agent checks the source fields of every reply against its own copy of the port's addresses.
  // While an address register is rewritten a reply may rightly carry the old or the new value, so the
  // copy follows each header on the wire ahead of the frame's end, and the checks here decide.
  function automatic void take_wire_header();
    ether_frame frame = new;
    if (phy.transmit_bytes[7] != 8'hD5) begin
      tb_error("transmit frame without its start delimiter after seven preamble bytes");
      return;
    end
    for (int i = 8; i < 8 + 46; i++) frame.data.push_back(phy.transmit_bytes[i]);
    frame.sent_time = wire_header_start;
    wire_headers.push_back(frame);
    agent.dut_mac = get_mac(frame.data, 6);
    if (get16(frame.data, 12) == 16'h0806) begin
      agent.dut_ip = get32(frame.data, 28);
    end else begin
      agent.dut_ip = get32(frame.data, 26);
      agent.dut_port = get16(frame.data, 34);
    end
  endfunction

`ifndef NETLIST
  always begin
    wait (wire_headers_taken);
    @(negedge rgmii_txc);
    #(phy.tx_sample_ps + 1);
    if (phy.transmitting) begin
      if (phy.transmit_bytes.size() == 1) wire_header_start = $time;
      if (phy.transmit_bytes.size() == 8 + 46) take_wire_header();
    end
  end
`endif

  // reply builder states and address registers, sampled in mid-cycle
  localparam logic [2:0] BUILD_PREPARE = 3'd2;
  localparam logic [2:0] BUILD_HEADER = 3'd3;
  localparam logic [2:0] BUILD_COMMIT = 3'd4;

  logic [95:0] address_state;
  logic [95:0] address_at_prepare;
  longint address_changes[$];
  longint build_prepare_times[$];
  bit build_arp[$];
  int build_first_new_word[$];
  bit build_open = 1'b0;
  bit build_is_arp;
  int first_new_word;

  bit address_watched = 1'b0;

`ifndef NETLIST
  always begin
    logic [95:0] now;
    wait (address_watched);
    @(negedge core_clk);
    now = {dut.host.mac_address, dut.host.ip_address, dut.host.udp_port};
    if (now != address_state) begin
      if (wire_headers_taken) address_changes.push_back($time);
      address_state = now;
    end
    case (dut.host.replies.state)
      BUILD_PREPARE: begin
        build_open = 1'b1;
        build_is_arp = dut.host.replies.arp;
        address_at_prepare = now;
        first_new_word = -1;
        if (wire_headers_taken) build_prepare_times.push_back($time);
      end
      BUILD_HEADER:
        if (build_open && first_new_word < 0 && now != address_at_prepare) first_new_word = dut.host.replies.index;
      BUILD_COMMIT:
        if (build_open) begin
          build_open = 1'b0;
          if (wire_headers_taken && build_prepare_times.size() > build_arp.size()) begin
            build_arp.push_back(build_is_arp);
            build_first_new_word.push_back(first_new_word);
          end
        end
      default: ;
    endcase
  end
`endif

  // Header words are four buffer bytes after a two-byte length, so the source MAC is in words 2 and 3,
  // the IPv4 checksum in word 6, the source IP in word 7 and the UDP source port in word 9. ARP sender
  // fields are in words 6 to 8. A header written from the live registers mixes two values when the
  // first word written after the change lies in (first, last] of the words that carry the register,
  // the UDP checksum counted as word -1 because it is summed before the first word.
  function automatic bit header_split(input logic [31:0] address, input bit arp, input int word);
    int first;
    int last;
    if (word < 0) return 1'b0;
    case (address)
      MAC_LOW: begin
        first = 2;
        last = arp ? 7 : 3;
      end
      MAC_HIGH: begin
        first = 2;
        last = arp ? 6 : 2;
      end
      IP_ADDRESS: begin
        first = arp ? 7 : -1;
        last = arp ? 8 : 7;
      end
      default: begin
        first = 9;
        last = 9;
      end
    endcase
    return word > first && word <= last;
  endfunction

  function automatic logic [31:0] address_value(input logic [31:0] address, input int round);
    case (address)
      MAC_LOW: return {8'(round), 8'(round ^ 8'h5A), 8'(round + 8'h33), 8'(~round)};
      MAC_HIGH: return {16'd0, 8'h02, 8'(round + 8'h10)};
      IP_ADDRESS: return {8'h0A, 8'(round), 8'(round + 8'h40), 8'(3 * round + 1)};
      default: return {16'd0, 16'h4000 + 16'(257 * round)};
    endcase
  endfunction

  task automatic set_agent_address(input logic [31:0] address, input logic [31:0] value);
    case (address)
      MAC_LOW: agent.dut_mac[31:0] = value;
      MAC_HIGH: agent.dut_mac[47:32] = value[15:0];
      IP_ADDRESS: agent.dut_ip = value;
      default: agent.dut_port = value[15:0];
    endcase
  endtask

  function automatic key_load one_key_load(input int key);
    logic [287:0] records[$];
    key_load load;
    records.push_back(stimulus::random_record(0));
    load = agent.make_load(next_sequence, key, records);
    next_sequence++;
    return load;
  endfunction

  int address_rounds;
  int address_landed;
  int address_split;
  int address_arp_landed;
  int address_arp_split;
  int address_old_replies;
  int address_new_replies;
  longint address_arp_margin = -1;

  // Each reply must carry the old or the new addresses whole, one of them held by the registers between
  // the end of its request and the start of the reply, and the reply to the write must carry the new one.
  task automatic check_address_replies(input logic [31:0] address, input int round, input int headers,
                                       input logic [47:0] old_mac, input logic [31:0] old_ip,
                                       input logic [15:0] old_port, input logic [47:0] new_mac,
                                       input logic [31:0] new_ip, input logic [15:0] new_port,
                                       input longint request_ends[int], input int write_tag);
    longint change;
    bit landed = 1'b0;
    bit split = 1'b0;

    tb_check(address_changes.size() == 1, $sformatf("address registers changed %0d times in a round with one write",
                                                    address_changes.size()));
    if (address_changes.size() != 1) return;
    change = address_changes[0];

    foreach (wire_headers[i]) begin
      ether_frame frame;
      int tag;
      string what;
      logic [47:0] mac;
      logic [31:0] ip;
      logic [15:0] port;
      logic [15:0] sum;
      bit old_whole;
      bit new_whole;
      if (i < headers) continue;
      frame = wire_headers[i];
      mac = get_mac(frame.data, 6);
      if (get16(frame.data, 12) == 16'h0806) begin
        tag = -1;
        what = "ARP reply";
        ip = get32(frame.data, 28);
        port = old_port;
        tb_check(get_mac(frame.data, 22) == mac,
                 $sformatf("ARP reply of round %0d: sender MAC %012h, Ethernet source %012h", round,
                           get_mac(frame.data, 22), mac));
        old_whole = mac == old_mac && ip == old_ip;
        new_whole = mac == new_mac && ip == new_ip;
      end else begin
        tag = get_le32(frame.data, 42) >> 16;
        what = $sformatf("reply %02h to tag %0d", frame.data[42], tag);
        ip = get32(frame.data, 26);
        port = get16(frame.data, 34);
        sum = ones_complement_sum(frame.data, 14, 20, 0);
        tb_check(sum == 16'hFFFF, $sformatf("%s in round %0d: IPv4 header sums to 0x%04h", what, round, sum));
        old_whole = mac == old_mac && ip == old_ip && port == old_port;
        new_whole = mac == new_mac && ip == new_ip && port == new_port;
      end
      if (!request_ends.exists(tag)) begin
        tb_error($sformatf("%s in round %0d answers no request of the round", what, round));
        continue;
      end
      if (old_whole) address_old_replies++;
      if (new_whole) address_new_replies++;
      tb_check(old_whole || new_whole,
               $sformatf("%s in round %0d from MAC %012h, IP %08h, port %04h, neither the old nor the new addresses",
                         what, round, mac, ip, port));
      tb_check(!old_whole || request_ends[tag] < change,
               $sformatf("%s in round %0d carries the old addresses, its request ended %0.3f us after the write",
                         what, round, real'(request_ends[tag] - change) / 1.0e6));
      tb_check(!new_whole || frame.sent_time > change,
               $sformatf("%s in round %0d carries the new addresses, sent before the write", what, round));
      if (tag == write_tag)
        tb_check(new_whole, $sformatf("reply to the write of 0x%04h in round %0d without the new addresses", address,
                                      round));
    end

    // writes that took effect while the reply builder wrote a header
    foreach (build_first_new_word[i]) begin
      if (build_arp[i] && write_tag >= 0 && change > build_prepare_times[i]
          && (address_arp_margin < 0 || change - build_prepare_times[i] < address_arp_margin))
        address_arp_margin = change - build_prepare_times[i];
      if (build_first_new_word[i] < 0) continue;
      landed = 1'b1;
      split |= header_split(address, build_arp[i], build_first_new_word[i]);
      if (build_arp[i]) begin
        address_arp_landed++;
        if (header_split(address, 1'b1, build_first_new_word[i])) address_arp_split++;
      end
    end
    address_rounds++;
    if (landed) address_landed++;
    if (split) address_split++;
    if (landed) tb_note($sformatf("round %0d: write inside a header%s", round,
                                  split ? ", between the words that carry the register" : ""));
  endtask

  // One-key loads, an optional ARP request, the register write and more loads, back to back
  task automatic address_round(input logic [31:0] address, input int round, input int loads_before,
                               input int loads_after, input int write_stall, input bit with_arp,
                               input int arp_stall);
    logic [47:0] old_mac = agent.dut_mac;
    logic [31:0] old_ip = agent.dut_ip;
    logic [15:0] old_port = agent.dut_port;
    logic [47:0] new_mac;
    logic [31:0] new_ip;
    logic [15:0] new_port;
    logic [31:0] value = address_value(address, round);
    key_load loads[$];
    longint request_ends[int];
    int frames = 0;
    int ends = phy.receive_end_times.size();
    int headers = wire_headers.size();
    int arp_before = agent.arp_replies;
    int write_tag;
    logic [31:0] data;
    int status;

    set_agent_address(address, value);
    new_mac = agent.dut_mac;
    new_ip = agent.dut_ip;
    new_port = agent.dut_port;
    agent.dut_mac = old_mac;
    agent.dut_ip = old_ip;
    agent.dut_port = old_port;
    address_changes.delete();
    build_prepare_times.delete();
    build_arp.delete();
    build_first_new_word.delete();
    wire_headers_taken = 1'b1;

    // every frame of the round is queued at once, so the PHY model sends them back to back
    for (int i = 0; i < loads_before; i++) begin
      loads.push_back(one_key_load((round * 5 + i) % 64));
      agent.send_load(loads[i]);
      frames++;
    end
    if (with_arp) begin
      ether_frame request = arp_request(agent.host_mac, agent.host_ip, old_ip);
      request.stall_before = arp_stall;
      agent.send_frame(request);
      frames++;
    end
    agent.post_register(1'b1, address, value, write_tag, write_stall);
    frames++;
    set_agent_address(address, value);
    for (int i = 0; i < loads_after; i++) begin
      loads.push_back(one_key_load((round * 5 + loads_before + i) % 64));
      agent.send_load(loads[loads_before + i]);
      frames++;
    end

    foreach (loads[i]) agent.wait_load_reply(loads[i], 0);
    agent.collect_register(write_tag, 1'b1, 50_000_000, data, status);
    tb_check(status == 0, $sformatf("write of 0x%08h to 0x%04h gives status %0d", value, address, status));
    if (with_arp) begin
      longint deadline = $time + 50_000_000;
      while ($time < deadline && agent.arp_replies == arp_before) #20_000;
      tb_check(agent.arp_replies == arp_before + 1, $sformatf("%0d ARP replies to one request",
                                                              agent.arp_replies - arp_before));
    end
    #2_000_000;
    wire_headers_taken = 1'b0;
    agent.dut_mac = new_mac;
    agent.dut_ip = new_ip;
    agent.dut_port = new_port;

    // request ends on the receive wire, by tag, the ARP request as tag -1
    tb_check(phy.receive_end_times.size() == ends + frames,
             $sformatf("%0d request frames seen on the receive wire, %0d sent", phy.receive_end_times.size() - ends,
                       frames));
    tb_check(wire_headers.size() == headers + frames,
             $sformatf("%0d reply frames for %0d requests", wire_headers.size() - headers, frames));
    if (phy.receive_end_times.size() != ends + frames) return;
    for (int i = 0; i < loads_before; i++) request_ends[loads[i].tag] = phy.receive_end_times[ends + i];
    if (with_arp) request_ends[-1] = phy.receive_end_times[ends + loads_before];
    request_ends[write_tag] = phy.receive_end_times[ends + loads_before + with_arp];
    for (int i = 0; i < loads_after; i++)
      request_ends[loads[loads_before + i].tag] = phy.receive_end_times[ends + loads_before + with_arp + 1 + i];
    check_address_replies(address, round, headers, old_mac, old_ip, old_port, new_mac, new_ip, new_port,
                          request_ends, write_tag);
  endtask

`ifndef NETLIST
  // The port parses a REG_WRITE only once the reply builder has taken the ARP reply ahead of it, and
  // the 11 header words of the write frame alone outlast that reply's header, so a write over Ethernet
  // never takes effect inside it. These rounds drive the write onto the core's register bus instead, a
  // chosen number of cycles after the ARP reply's PREPARE state, while the port is idle.
  task automatic arp_bus_round(input logic [31:0] address, input int round, input int delay);
    logic [47:0] old_mac = agent.dut_mac;
    logic [31:0] old_ip = agent.dut_ip;
    logic [15:0] old_port = agent.dut_port;
    logic [47:0] new_mac;
    logic [31:0] new_ip;
    logic [15:0] new_port;
    logic [31:0] value = address_value(address, round);
    longint request_ends[int];
    int ends = phy.receive_end_times.size();
    int headers = wire_headers.size();
    int arp_before = agent.arp_replies;
    longint deadline;

    set_agent_address(address, value);
    new_mac = agent.dut_mac;
    new_ip = agent.dut_ip;
    new_port = agent.dut_port;
    agent.dut_mac = old_mac;
    agent.dut_ip = old_ip;
    agent.dut_port = old_port;
    address_changes.delete();
    build_prepare_times.delete();
    build_arp.delete();
    build_first_new_word.delete();
    wire_headers_taken = 1'b1;

    agent.send_frame(arp_request(agent.host_mac, agent.host_ip, old_ip));
    deadline = $time + 20_000_000;
    do @(negedge core_clk);
    while ($time < deadline && !(dut.host.replies.state == BUILD_PREPARE && dut.host.replies.arp));
    tb_check($time < deadline, $sformatf("no ARP reply built in round %0d", round));
    repeat (delay) @(negedge core_clk);
    bus_take();
    bus_request(1'b1, address, value);
    bus_give_back();

    deadline = $time + 50_000_000;
    while ($time < deadline && agent.arp_replies == arp_before) #20_000;
    tb_check(agent.arp_replies == arp_before + 1, $sformatf("%0d ARP replies to one request",
                                                            agent.arp_replies - arp_before));
    #2_000_000;
    wire_headers_taken = 1'b0;
    agent.dut_mac = new_mac;
    agent.dut_ip = new_ip;
    agent.dut_port = new_port;

    tb_check(phy.receive_end_times.size() == ends + 1 && wire_headers.size() == headers + 1,
             $sformatf("round %0d: %0d ARP requests on the receive wire and %0d replies", round,
                       phy.receive_end_times.size() - ends, wire_headers.size() - headers));
    if (phy.receive_end_times.size() != ends + 1) return;
    request_ends[-1] = phy.receive_end_times[ends];
    check_address_replies(address, round, headers, old_mac, old_ip, old_port, new_mac, new_ip, new_port,
                          request_ends, -2);
  endtask
`endif

  // rounds sweep the write frame, or the ARP request ahead of it, byte by byte from the minimum gap
  task automatic test_reply_address(input logic [31:0] address, input bit with_arp);
    int rounds = with_arp ? 40 : 80;
    int loads_before = 3;
    int loads_after = 2;
    int first_stall = 0;
    int bus_rounds = 28;
    int wire_split;
    string name;

`ifdef NETLIST
    tb_error("the write is placed against the reply builder's state, which the netlist does not have");
`else
    if ($value$plusargs("address_rounds=%d", rounds)) ;
    if ($value$plusargs("address_loads_before=%d", loads_before)) ;
    if ($value$plusargs("address_loads_after=%d", loads_after)) ;
    if ($value$plusargs("address_first_stall=%d", first_stall)) ;
    bring_up();
    address_state = {dut.host.mac_address, dut.host.ip_address, dut.host.udp_port};
    address_watched = 1'b1;

    for (int round = 1; round <= rounds; round++) begin
      int stall = first_stall + round - 1;
      if (with_arp) address_round(address, round, loads_before, loads_after, 0, 1'b1, stall);
      else address_round(address, round, loads_before, loads_after, stall, 1'b0, 0);
    end
    wire_split = address_split;

    // the bus writes sweep the ARP header word by word, twice
    if (with_arp) begin
      for (int round = rounds + 1; round <= rounds + bus_rounds; round++)
        arp_bus_round(address, round, (round - rounds - 1) % 14);
      rounds += bus_rounds;
    end
    agent.expect_register(address, 32'hFFFF_FFFF, address_value(address, rounds));

    case (address)
      MAC_LOW: name = "MAC_LOW";
      MAC_HIGH: name = "MAC_HIGH";
      IP_ADDRESS: name = "IP_ADDRESS";
      default: name = "UDP_PORT";
    endcase
    tb_note($sformatf("%0d writes of %s: %0d inside a header build, %0d of them between the words that carry it",
                      address_rounds, name, address_landed, address_split));
    tb_note($sformatf("%0d replies with the old addresses, %0d with the new", address_old_replies,
                      address_new_replies));
    tb_check(address_landed > 0, $sformatf("no write of %s took effect inside a header build", name));
    if (with_arp) begin
      tb_note($sformatf("writes over Ethernet took effect %0d or more cycles after an ARP reply's PREPARE",
                        address_arp_margin / 25_000));
      tb_note($sformatf("%0d bus writes inside an ARP reply's header, %0d between the words that carry %s",
                        address_arp_landed, address_arp_split, name));
      tb_check(address_arp_split > 0, $sformatf("no write of %s took effect between the ARP header words that carry it",
                                                name));
    end else if (address == MAC_LOW || address == IP_ADDRESS) begin
      tb_check(wire_split > 0, $sformatf("no write of %s took effect between the header words that carry it", name));
    end
`endif
  endtask

  task automatic run_reply_address_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "reply_address_ip": test_reply_address(IP_ADDRESS, 1'b0);
      "reply_address_mac_low": test_reply_address(MAC_LOW, 1'b0);
      "reply_address_mac_high": test_reply_address(MAC_HIGH, 1'b0);
      "reply_address_udp_port": test_reply_address(UDP_PORT, 1'b0);
      "reply_address_arp_ip": test_reply_address(IP_ADDRESS, 1'b1);
      "reply_address_arp_mac_low": test_reply_address(MAC_LOW, 1'b1);
      default: known = 1'b0;
    endcase
  endtask
