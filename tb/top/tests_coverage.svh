  // address registers
  task automatic change_address(input logic [31:0] address, input logic [31:0] value);
    int tag;
    logic [31:0] data;
    int status;

    // the reply follows the write, so it comes from the new address
    agent.post_register(1'b1, address, value, tag);
    case (address)
      MAC_LOW: agent.dut_mac[31:0] = value;
      MAC_HIGH: agent.dut_mac[47:32] = value[15:0];
      IP_ADDRESS: agent.dut_ip = value;
      default: agent.dut_port = value[15:0];
    endcase
    agent.collect_register(tag, 1'b1, 50_000_000, data, status);
    if (status >= 0)
      tb_check(status == 0, $sformatf("write of 0x%08h to 0x%04h gives status %0d", value, address, status));
  endtask

  task automatic expect_addresses(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] port);
    agent.expect_register(MAC_LOW, 32'hFFFF_FFFF, mac[31:0]);
    agent.expect_register(MAC_HIGH, 32'hFFFF_FFFF, {16'd0, mac[47:32]});
    agent.expect_register(IP_ADDRESS, 32'hFFFF_FFFF, ip);
    agent.expect_register(UDP_PORT, 32'hFFFF_FFFF, {16'd0, port});
  endtask

  task automatic expect_ignored(input string what);
    int tag;
    logic [31:0] value;
    int status;
    agent.post_register(1'b0, ID, 0, tag);
    agent.collect_register(tag, 1'b0, 20_000_000, value, status);
    tb_check(status == -1, $sformatf("read of ID %s answered", what));
  endtask

  task automatic test_address_registers();
    logic [47:0] reset_mac;
    logic [31:0] reset_ip;
    logic [15:0] reset_port;
    logic [47:0] new_mac = 48'h0612_3456_789A;
    logic [31:0] new_ip = 32'h0A00_0205;
    logic [15:0] new_port = 16'h1F90;
    status_reply reply;
    bit resolved;
    int previous;

    bring_up();
    reset_mac = agent.dut_mac;
    reset_ip = agent.dut_ip;
    reset_port = agent.dut_port;

    // MAC address, with bits 31:16 of MAC_HIGH ignored
    change_address(MAC_LOW, new_mac[31:0]);
    change_address(MAC_HIGH, {16'hA5A5, new_mac[47:32]});
    expect_addresses(new_mac, reset_ip, reset_port);
    agent.arp(resolved);
    agent.dut_mac = reset_mac;
    expect_ignored("sent to the reset MAC address");
    agent.dut_mac = new_mac;

    // IP address, answered by ARP only at the new one
    change_address(IP_ADDRESS, new_ip);
    expect_addresses(new_mac, new_ip, reset_port);
    agent.arp(resolved);
    previous = agent.arp_replies;
    agent.send_frame(arp_request(agent.host_mac, agent.host_ip, reset_ip));
    #30_000_000;
    tb_check(agent.arp_replies == previous, "ARP request for the reset IP address answered");
    agent.dut_ip = reset_ip;
    expect_ignored("sent to the reset IP address");
    agent.dut_ip = new_ip;

    // UDP port, with bits 31:16 ignored
    change_address(UDP_PORT, {16'h5A5A, new_port});
    expect_addresses(new_mac, new_ip, new_port);
    agent.dut_port = reset_port;
    expect_ignored("sent to the reset UDP port");
    agent.dut_port = new_port;
    agent.query_status(reply);
    if (reply != null)
      tb_check(reply.acknowledged == 0 && reply.expected == 1, "STATUS at the new address, sequence fields");

    // back to the reset addresses
    change_address(UDP_PORT, {16'd0, reset_port});
    change_address(IP_ADDRESS, reset_ip);
    change_address(MAC_HIGH, {16'd0, reset_mac[47:32]});
    change_address(MAC_LOW, reset_mac[31:0]);
    expect_addresses(reset_mac, reset_ip, reset_port);
    agent.arp(resolved);
  endtask

  // malformed requests
  function automatic ether_frame ragged_frame(input int unsigned words[$], input int extra_bytes);
    ether_frame frame;
    int udp_length = 8 + 4 * words.size() + extra_bytes;
    logic [15:0] checksum;

    agent.identification++;
    frame = udp_frame(agent.dut_mac, agent.host_mac, agent.host_ip, agent.dut_ip, agent.host_port, agent.dut_port,
                      agent.identification, words, 1'b0);
    for (int i = 0; i < extra_bytes; i++) frame.data.push_back(8'(8'hA1 + i));
    frame.data[16] = 8'((20 + udp_length) >> 8);
    frame.data[17] = 8'(20 + udp_length);
    frame.data[24] = 8'd0;
    frame.data[25] = 8'd0;
    checksum = ~ones_complement_sum(frame.data, 14, 20, 0);
    frame.data[24] = checksum[15:8];
    frame.data[25] = checksum[7:0];
    frame.data[38] = 8'(udp_length >> 8);
    frame.data[39] = 8'(udp_length);
    agent.set_udp_checksum(frame, agent.udp_checksum(frame));
    while (frame.data.size() < 60) frame.data.push_back(8'd0);
    return frame;
  endfunction

  task automatic expect_malformed(input string what, input int unsigned words[$], input int extra_bytes = 0);
    int tag = words[0][31:16];
    bit arrived;
    agent.outstanding[tag] = 8'hFF;
    agent.send_frame(extra_bytes == 0 ? agent.command_frame(words) : ragged_frame(words, extra_bytes));
    agent.wait_tag(tag, 50_000_000, arrived);
    tb_check(arrived && agent.error_replies.exists(tag) && agent.error_replies[tag] == 2,
             $sformatf("%s without an ERROR reply of status 2", what));
    agent.outstanding.delete(tag);
  endtask

  function automatic void step_words(ref int unsigned words[$], input int engine, input int query_words);
    int tag = agent.new_tag();
    words = '{{tag[15:0], 8'(engine), 8'h04}, 32'd0, 32'd100, 32'd68, 32'd32, 32'd0, 32'd0, next_sequence - 1};
    for (int i = 0; i < query_words; i++) words.push_back($urandom);
  endfunction

  task automatic test_malformed_requests();
    int unsigned words[$];
    int tag;
    status_reply reply;
    bring_up();
    configure_default_banks();
    load_pages(0, 1);

    // register reads of one and three words, and of two words and two bytes
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h02}};
    expect_malformed("REG_READ of one word", words);
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h02}, ID, 32'd0};
    expect_malformed("REG_READ of three words", words);
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h02}, ID};
    expect_malformed("REG_READ of two words and two bytes", words, 2);
    agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);

    // steps a query word short, a word long, with a partial word and with no queries
    step_words(words, 0, 255);
    expect_malformed("QUERY_STEP of 263 words", words);
    step_words(words, 1, 257);
    expect_malformed("QUERY_STEP of 265 words", words);
    step_words(words, 0, 256);
    expect_malformed("QUERY_STEP of 264 words and three bytes", words, 3);
    step_words(words, 1, 0);
    expect_malformed("QUERY_STEP of 8 words", words);
    agent.expect_register(ENGINE_STATUS_0, 32'hFFFF_FFFF, 32'd0);
    agent.expect_register(ENGINE_STATUS_0 + 32'h20, 32'hFFFF_FFFF, 32'd0);

    // status requests with an argument and with one byte more
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h05}, 32'd0};
    expect_malformed("STATUS of two words", words);
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h05}};
    expect_malformed("STATUS of one word and one byte", words, 1);
    agent.query_status(reply);
    if (reply != null)
      tb_check(reply.acknowledged == next_sequence - 1 && reply.expected == next_sequence && reply.engines[3:0] == 0,
               $sformatf("STATUS after the malformed requests: acknowledged %0d, expected %0d, engines 0x%0h",
                         reply.acknowledged, reply.expected, reply.engines));

    // every frame was skipped whole, so steps on both engines still score
    for (int engine = 0; engine < 2; engine++) run_step(new_step(engine, engine, 0, 32));
  endtask

  // sdram resets that meet a load in the host port
`ifndef NETLIST
  int memory_resets = 0;
  int resets_holding_load = 0;
  int resets_in_transfer = 0;
  bit load_held = 1'b0;
  bit load_in_transfer = 1'b0;

  // the event itself withdraws the load command, so the cycle before it is what counts
  always @(posedge core_clk) begin
    if (dut.core_rst_n === 1'b1 && dut.memory_reset_event === 1'b1) begin
      memory_resets++;
      if (load_held) resets_holding_load++;
      if (load_in_transfer) resets_in_transfer++;
    end
    load_held = dut.load_command_valid === 1'b1 && dut.load_command_ready === 1'b0;
    load_in_transfer = dut.load_data_valid === 1'b1;
  end
`endif

  task automatic expect_cache_lost();
    logic [31:0] value;
    agent.read_register(STATUS, value);
    tb_check(value[7], $sformatf("STATUS 0x%08h after a PLL B lock loss, bit 7 should be set", value));
  endtask

  task automatic memory_lock_loss();
    pll_locked[1] = 1'b0;
    #2_000_000;
    pll_locked[1] = 1'b1;
  endtask

  function automatic void expect_reset_event(input bit in_transfer);
`ifdef NETLIST
    tb_error("the reset event probe needs the subsystem's internal nets, which the netlist does not have");
`else
    tb_check(memory_resets == 1, $sformatf("%0d memory reset events, expected 1", memory_resets));
    if (in_transfer)
      tb_check(resets_in_transfer == 1, "the sdram reset did not meet the load in transfer");
    else
      tb_check(resets_holding_load == 1, "the sdram reset did not meet the load held in the port");
`endif
  endfunction

  // the load abandoned by the reset is sent again with its own sequence, and must be written
  task automatic resend_after_reset(key_load lost, input logic [31:0] acknowledged);
    logic [31:0] device_acknowledged;
    logic [31:0] device_expected;
    key_load load;
    bit arrived;

    // a dropped load is never answered, also not once the memory is ready again
    agent.wait_tag(lost.tag, 20_000_000, arrived);
    wait_memory_ready();
    agent.wait_tag(lost.tag, 20_000_000, arrived);
    tb_check(lost.ack_status < 0, $sformatf("load %0d acknowledged with status %0d although the sdram reset dropped it",
                                            lost.sequence_number, lost.ack_status));
    agent.resynchronize(device_acknowledged, device_expected);
    tb_check(device_acknowledged == acknowledged && device_expected == acknowledged + 1,
             $sformatf("after the sdram reset: acknowledged %0d, expected %0d, should be %0d and %0d",
                       device_acknowledged, device_expected, acknowledged, acknowledged + 1));
    load = agent.make_load(acknowledged + 1, lost.first_key, lost.records);
    agent.send_load(load);
    agent.wait_load_reply(load, 0);
    next_sequence = acknowledged + 2;
  endtask

  task automatic test_load_held_reset();
    key_load load;
    logic [31:0] value;
    step_request step;
    bit resolved;

    // the load arrives during the SDRAM power-up wait, so the port holds it
    wait (pll_locked == 3'b111 && reset_button_n);
    wait (phy_reset_n === 1'b1 || phy.reset_ignored);
    #20_000_000;
    agent.arp(resolved);
    agent.read_register(STATUS, value);
    tb_check(!value[6], "memory already ready, so no load is held");
    load = random_load(next_sequence, 32 * 5, 32);
    agent.send_load(load);
    #20_000_000;
    memory_lock_loss();
    expect_reset_event(1'b0);
    resend_after_reset(load, 32'd0);
    // a step behind a load that was never written would only time out
    if (error_count != 0) return;

    agent.write_register(CONTROL, 32'h0001_0003);
    configure_default_banks();
    step = new_step(0, 0, 5, 32);
    step.depends_on = next_sequence - 1;
    run_step(step);
  endtask

  task automatic test_load_cut_reset();
    key_load load;
    ether_frame frame;
    step_request step;

    bring_up();
    configure_default_banks();
    load_pages(0, 2);
    agent.expect_register(LOAD_ACKNOWLEDGED, 32'hFFFF_FFFF, 32'd2);

    // the frame takes 9.8 us on the wire and is then read out in about 7.7 us, so 4 us after it
    // ends the port is in the middle of the key records
    load = random_load(next_sequence, 32 * 2, 32);
    frame = agent.load_frame(load);
    agent.send_frame(frame);
    while (frame.sent_time == 0) #100_000;
    #14_000_000;
    memory_lock_loss();
    expect_reset_event(1'b1);
    resend_after_reset(load, 32'd2);
    // a step behind a load that was never written would only time out
    if (error_count != 0) return;

    // the lock loss marks the key cache lost. It lasted 2 us, so the SDRAM kept its contents and the
    // declaration alone makes the pages usable again
    expect_cache_lost();
    agent.write_register(CONTROL, 32'h0001_0003);
    step = new_step(1, 1, 0, 96);
    step.depends_on = next_sequence - 1;
    run_step(step);
  endtask
