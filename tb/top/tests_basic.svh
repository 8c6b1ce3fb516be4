  task automatic mdio_access(input bit read, input int register_address, input logic [15:0] value,
                             output logic [15:0] result);
    logic [31:0] status;
    longint deadline;
    agent.write_register(MDIO_COMMAND, {1'b1, 4'd0, read, 5'd1, 5'(register_address), value});
    deadline = $time + 100_000_000;
    do agent.read_register(MDIO_STATUS, status); while (status[31] && $time < deadline);
    tb_check(!status[31], "MDIO_STATUS stays busy");
    result = status[15:0];
  endtask

  task automatic test_smoke();
    logic [31:0] value;
    logic [15:0] mdio_value;
    status_reply reply;
    int unsigned words[$];
    int tag;
    int previous;

    bring_up();

    // identity and reset values
    agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);
    agent.expect_register(VERSION, 32'hFFFF_FFFF, 32'h0001_0404);
    agent.expect_register(CONTROL, 32'h0000_1F03, 32'h0000_0003);
    agent.expect_register(STATUS, 32'h0000_003F, 32'h0000_003F);
    agent.expect_register(MAC_LOW, 32'hFFFF_FFFF, 32'h0000_0001);
    agent.expect_register(MAC_HIGH, 32'h0000_FFFF, 32'h0000_0200);
    agent.expect_register(IP_ADDRESS, 32'hFFFF_FFFF, 32'hC0A8_0164);
    agent.expect_register(UDP_PORT, 32'h0000_FFFF, 32'h0000_7A11);
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, 32'd40_000_000);
    agent.expect_register(LOAD_ACKNOWLEDGED, 32'hFFFF_FFFF, 32'd0);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, 32'd1);
    agent.expect_register(INJECT_CONTROL, 32'h7, 32'd0);
    for (int e = 0; e < 2; e++) begin
      agent.expect_register(CORRECTED_COUNT_0 + 4 * e, 32'hFFFF_FFFF, 0);
      agent.expect_register(UNCORRECTABLE_COUNT_0 + 4 * e, 32'hFFFF_FFFF, 0);
      agent.expect_register(ENGINE_STATUS_0 + 32'h20 * e, 32'hFFFF_FFFF, 0);
      agent.expect_register(bank_register(e, KEY_FRACTION), 32'h1F, 10);
    end

    // read and write
    agent.write_register(STEP_TIMEOUT, 32'h0001_2345);
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, 32'h0001_2345);
    agent.write_register(bank_register(1, PAIRING), 1);
    agent.expect_register(bank_register(1, PAIRING), 32'h1, 1);
    agent.write_register(bank_register(0, SCORE_MULTIPLIER), 32'h0002_1234);
    agent.expect_register(bank_register(0, SCORE_MULTIPLIER), 32'h3FFFF, 32'h0002_1234);
    agent.write_register(bank_register(1, PHASE_INCREMENT + 4 * 7), 32'hA5C3_0F01);
    agent.expect_register(bank_register(1, PHASE_INCREMENT + 4 * 7), 32'hFFFF_FFFF, 32'hA5C3_0F01);
    agent.write_register(ID, 32'h1234_5678, 0);
    agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);

    // errors
    agent.read_register(32'h0F00, value, 2);
    agent.write_register(32'h0F04, 32'h1, 2);
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h33}};
    agent.outstanding[tag] = 8'hFF;
    agent.send_words(words);
    #50_000_000;
    tb_check(agent.error_replies.exists(tag) && agent.error_replies[tag] == 1, "unknown opcode without an ERROR reply of status 1");
    agent.outstanding.delete(tag);

    // status command
    agent.query_status(reply);
    if (reply != null) begin
      tb_check(reply.acknowledged == 0 && reply.expected == 1, "STATUS reply sequence fields");
      tb_check(reply.engines[3:0] == 0 && reply.engines[4], $sformatf("STATUS reply engines and link 0x%0h", reply.engines));
    end

    // mdio through the register bus
    mdio_access(1'b1, 2, 16'h0, mdio_value);
    tb_check(mdio_value == 16'h7A11, $sformatf("MDIO read of PHY register 2 gives 0x%04h", mdio_value));
    mdio_access(1'b0, 4, 16'h01E1, mdio_value);
    mdio_access(1'b1, 4, 16'h0, mdio_value);
    tb_check(mdio_value == 16'h01E1, $sformatf("MDIO read back of PHY register 4 gives 0x%04h", mdio_value));
    mdio_access(1'b1, 1, 16'h0, mdio_value);
    tb_check(mdio_value[2], "MDIO link status bit clear");

    // arp for another address is ignored
    previous = agent.arp_replies;
    agent.send_frame(arp_request(agent.host_mac, agent.host_ip, 32'hC0A8_0165));
    #30_000_000;
    tb_check(agent.arp_replies == previous, "ARP reply for an address that is not the device's");
  endtask

  task automatic test_score_pairings();
    step_request step;
    bring_up();
    configure_default_banks();
    load_pages(0, 3);
    for (int engine = 0; engine < 2; engine++) begin
      for (int bank = 0; bank < 2; bank++) begin
        step = new_step(engine, bank, bank, 40);
        step.window_first = 30;
        step.window_count = 10;
        run_step(step);
      end
    end
  endtask

  task automatic test_back_to_back();
    step_request steps[$];
    int counts[6] = '{256, 1, 33, 17, 64, 31};
    int engines[6] = '{0, 0, 1, 1, 1, 0};
    step_request rejected;
    logic [31:0] status[2];
    bring_up();
    configure_default_banks();
    load_pages(0, 9);

    // two queued on each engine, then a third for engine 0 while its first still runs
    for (int i = 0; i < 4; i++) begin
      step_request step = new_step(engines[i], i % 2, i, counts[i]);
      steps.push_back(step);
      agent.send_step(step);
    end
    rejected = new_step(0, 0, 0, 32);
    agent.send_step(rejected);
    foreach (steps[i]) finish_step(steps[i]);
    finish_step(rejected, QUEUE_FULL);

    // both engines at once, the next step sent as soon as a result returns
    steps.delete();
    for (int i = 4; i < 6; i++) begin
      step_request step = new_step(engines[i], i % 2, i, counts[i]);
      step.window_first = 0;
      step.window_count = counts[i] > 32 ? 32 : counts[i];
      steps.push_back(step);
      agent.send_step(step);
    end
    for (int i = 0; i < 4; i++) begin
      step_request step = new_step(i % 2, (i / 2) % 2, 2 * i, 40 + i);
      finish_step(steps[i]);
      steps.push_back(step);
      agent.send_step(step);
    end
    for (int i = 4; i < 6; i++) finish_step(steps[i]);
    agent.read_register(ENGINE_STATUS_0, status[0]);
    agent.read_register(ENGINE_STATUS_0 + 32'h20, status[1]);
    tb_check(status[0][31:16] == 5 && status[1][31:16] == 5,
             $sformatf("steps completed %0d and %0d, expected 5 and 5", status[0][31:16], status[1][31:16]));
  endtask

  task automatic test_full_scale();
    step_request step;
    logic [31:0] last;
    bring_up();
    configure_bank(0, 0, 24, 131071, 30, 2);
    configure_bank(1, 1, 0, -131071, 0, 2);
    load_keys(0, 32, 1, last);
    load_keys(32, 40, 2, last);
    for (int i = 0; i < 4; i++) begin
      step = new_step(i % 2, i / 2, i % 2, 40, 1);
      if (i == 3) begin
        step.first_position = 32'hFFFF_FFF0;
        step.query_position = 32'hFFFF_FFFF;
      end
      step.window_first = 8;
      step.window_count = 32;
      run_step(step);
    end

    // the same keys with moderate multipliers, so maxima and sums leave saturation
    configure_bank(0, 1, 24, 3, 40, 0);
    configure_bank(1, 0, 16, 1, 30, 2);
    for (int i = 0; i < 2; i++) begin
      step = new_step(i, i, 0, 72, 1);
      run_step(step);
    end
  endtask

  task automatic test_single_key();
    logic [31:0] last;
    step_request step;
    bring_up();
    configure_default_banks();

    // a lone key, then a step that needs it, with nothing else on the link
    load_keys(32 * 40, 1, 0, last, 1'b0);
    step = new_step(0, 0, 40, 1);
    step.depends_on = last;
    agent.send_step(step);
    finish_step(step, SCORED, 1'b0, 0, 64'd5_000_000_000);

    // an append of one key to a partly filled page
    load_keys(32 * 41, 17, 0, last);
    load_keys(32 * 41 + 17, 1, 0, last, 1'b0);
    step = new_step(1, 1, 41, 18);
    step.depends_on = last;
    agent.send_step(step);
    finish_step(step, SCORED, 1'b0, 0, 64'd5_000_000_000);
  endtask

  task automatic test_lost_result();
    step_request steps[$];
    logic [31:0] status;
    bring_up();
    configure_default_banks();
    load_pages(0, 4);
    allow_missing_results = 1'b1;

    // the second result frame is lost on the wire, the others are matched by tag; replies to resent
    // loads must be out of the way first
    #100_000_000;
    phy.drop_frame_number = phy.frames_received + 2;
    for (int i = 0; i < 3; i++) begin
      step_request step = new_step(0, i % 2, i, 64);
      steps.push_back(step);
      agent.send_step(step);
      #30_000_000;
    end
    finish_step(steps[0]);
    finish_step(steps[2]);
    tb_check(phy.transmit_dropped == 1, "result frame not dropped");
    tb_check(agent.missing_results.size() == 1 && agent.missing_results[0] == steps[1].tag,
             $sformatf("%0d results missing, expected only tag %0d", agent.missing_results.size(), steps[1].tag));
    agent.outstanding.delete(steps[1].tag);
    agent.read_register(ENGINE_STATUS_0, status);
    tb_check(status[31:16] == 3, $sformatf("engine 0 completed %0d steps, expected 3", status[31:16]));
  endtask

  task automatic test_frame_errors();
    int tags[$];
    int tag;
    logic [31:0] value;
    int status;
    ether_frame frame;
    int unsigned words[$];
    key_load load;
    logic [287:0] records[$];
    bring_up();

    // a runt, a bad fcs, a receive error, a foreign MAC, a wrong port and a bad IPv4 checksum: all dropped
    for (int kind = 0; kind < 6; kind++) begin
      tag = agent.new_tag();
      words = '{{tag[15:0], 8'd0, 8'h02}, ID};
      frame = agent.command_frame(words);
      case (kind)
        0: while (frame.data.size() > 50) void'(frame.data.pop_back());
        1: frame.crc_error = 1'b1;
        2: frame.receive_error = 1'b1;
        3: frame.data[5] ^= 8'h40;
        4: frame.data[37] ^= 8'h01;
        5: frame.data[25] ^= 8'h01;
      endcase
      agent.outstanding[tag] = 8'h82;
      agent.send_frame(frame);
      agent.collect_register(tag, 1'b0, 20_000_000, value, status);
      tb_check(status == -1, $sformatf("frame with fault %0d answered", kind));
      agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);
    end

    // a short preamble, a minimum frame and long stalls
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h02}, VERSION};
    frame = agent.command_frame(words);
    frame.preamble_length = 3;
    frame.stall_before = 5000;
    agent.outstanding[tag] = 8'h82;
    agent.send_frame(frame);
    agent.collect_register(tag, 1'b1, 50_000_000, value, status);
    tb_check(status == 0 && value == 32'h0001_0404, "read after a stall with a short preamble");

    // frames at the minimum gap
    for (int i = 0; i < 24; i++) begin
      agent.post_register(1'b0, i % 2 ? VERSION : ID, 0, tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      agent.collect_register(tags[i], 1'b1, 100_000_000, value, status);
      tb_check(status == 0 && value == (i % 2 ? 32'h0001_0404 : 32'h5A77_0001), "read at the minimum gap");
    end

    // malformed commands
    records.delete();
    for (int k = 0; k < 4; k++) records.push_back(stimulus::random_record(0));
    load = agent.make_load(next_sequence, 30, records);
    agent.send_load(load);
    agent.wait_load_reply(load, 3);
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h01}, ID};
    agent.outstanding[tag] = 8'hFF;
    agent.send_words(words);
    #30_000_000;
    tb_check(agent.error_replies.exists(tag) && agent.error_replies[tag] == 2, "short REG_WRITE without an ERROR reply of status 2");
    agent.outstanding.delete(tag);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, next_sequence);
  endtask

  task automatic test_rx_drift();
    step_request steps[$];
    logic [31:0] last;
    bring_up();
    configure_default_banks();

    // a train of full-size loads at the minimum gap
    load_keys(0, 32 * 24, 0, last);
    for (int i = 0; i < 4; i++) begin
      step_request step = new_step(i % 2, i % 2, 6 * i, 6 * 32);
      steps.push_back(step);
      agent.send_step(step);
    end
    foreach (steps[i]) finish_step(steps[i]);
    tb_check(phy.frames_sent >= 24, "load train not sent");
  endtask

  task automatic test_skew_limits();
    step_request step;
    bring_up();
    agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);
    configure_default_banks();
    load_pages(0, 2);
    step = new_step(0, 0, 0, 64);
    run_step(step);
  endtask

  task automatic test_usb_late();
    logic [31:0] value;
    bring_up();
    tb_check(!usb_bridge.clock_running, "CLKOUT already running; the test needs +usb_start_us past the bring-up");
    agent.read_register(STATUS, value);
    tb_check(value[4] == 1'b0, "usb clock present before CLKOUT starts");
    wait (usb_bridge.clock_running);
    #30_000_000;
    agent.read_register(STATUS, value);
    tb_check(value[4] == 1'b1, "usb clock not present after CLKOUT starts late");

    // CLKOUT lost and back again
    usb_bridge.stop_clock();
    #30_000_000;
    agent.read_register(STATUS, value);
    tb_check(value[4] == 1'b0, "usb clock still present after CLKOUT stops");
    usb_bridge.start_clock();
    #30_000_000;
    agent.read_register(STATUS, value);
    tb_check(value[4] == 1'b1, "usb clock not present after CLKOUT restarts");
    tb_check(usb_bridge.bytes_received == 0 && usb_bridge.read_strobes == 0 && usb_bridge.output_enables == 0,
             "usb bridge saw traffic although no capture was armed");
  endtask
