  function automatic ether_frame lost_load_frame(key_load load);
    ether_frame frame = agent.load_frame(load);
    frame.crc_error = 1'b1;
    return frame;
  endfunction

  function automatic key_load random_load(input logic [31:0] sequence_number, input int first_key, input int count);
    logic [287:0] records[$];
    for (int k = 0; k < count; k++) records.push_back(stimulus::random_record(0));
    return agent.make_load(sequence_number, first_key, records);
  endfunction

  task automatic test_dropped_load();
    step_request step;
    key_load load;
    key_load later;
    logic [31:0] dropped;
    logic [31:0] value;
    bring_up();
    configure_default_banks();
    load_pages(0, 2);
    agent.write_register(STEP_TIMEOUT, 8000);

    // the load a step depends on is lost, so the step times out
    dropped = next_sequence;
    next_sequence++;
    load = random_load(dropped, 0, 32);
    agent.send_frame(lost_load_frame(load));
    step = new_step(0, 0, 0, 32);
    step.depends_on = dropped;
    agent.send_step(step);
    finish_step(step, TIMED_OUT, 1'b0, 0, 1_000_000_000);
    tb_check(step.result == null || step.result.arrival - step.sent_time >= 190_000_000,
             "step rejected before its dependency time-out");
    agent.outstanding.delete(load.tag);
    agent.expect_register(ENGINE_STATUS_0, 32'h3, 0);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, dropped);

    // a second step waits while a later load is refused, then runs on the resent keys
    step = new_step(0, 0, 0, 32);
    step.depends_on = dropped;
    agent.send_step(step);
    #60_000_000;
    tb_check(step.result == null, "step ran before the load it depends on was written");
    later = random_load(dropped + 1, 32 * 5, 32);
    agent.send_load(later);
    agent.wait_load_reply(later, 2);
    tb_check(step.result == null, "step ran after an out-of-order load");
    load = random_load(dropped, 0, 32);
    agent.send_load(load);
    agent.wait_load_reply(load, 0);
    later = random_load(dropped + 1, 32 * 5, 32);
    agent.send_load(later);
    agent.wait_load_reply(later, 0);
    next_sequence = dropped + 2;
    finish_step(step);
    agent.read_register(LOAD_ACKNOWLEDGED, value);
    tb_check(value == dropped + 1, $sformatf("LOAD_ACKNOWLEDGED %0d, expected %0d", value, dropped + 1));
  endtask

  task automatic test_run_ahead();
    step_request running[2];
    step_request queued[2];
    key_load loads[2];
    bring_up();
    configure_default_banks();
    load_pages(0, 12);

    // each engine's next step needs a load to a page that its run-ahead read would otherwise fetch first
    for (int engine = 0; engine < 2; engine++) begin
      running[engine] = new_step(engine, engine, 0, 256);
      agent.send_step(running[engine]);
    end
    for (int engine = 0; engine < 2; engine++) begin
      queued[engine] = new_step(engine, engine, 9 + engine, 32);
      queued[engine].depends_on = next_sequence;
      agent.send_step(queued[engine]);
      loads[engine] = random_load(next_sequence, 32 * (9 + engine), 32);
      next_sequence++;
      agent.send_load(loads[engine]);
    end
    for (int engine = 0; engine < 2; engine++) begin
      agent.wait_load_reply(loads[engine], 0);
      finish_step(running[engine]);
      finish_step(queued[engine]);
    end
  endtask

  task automatic test_bank_write();
    step_request running;
    step_request queued;
    bring_up();
    configure_default_banks();
    load_pages(0, 10);

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        configure_bank(0, 1, 11, 23637, 1 + 11 + query_fraction, 1);
        configure_bank(1, 0, 10, 23637, 1 + 10 + query_fraction, 0);
      end

      // both banks in use on engine 0: one running, one queued
      running = new_step(0, 0, 0, 256);
      queued = new_step(0, 1, 8, 40);
      agent.send_step(running);
      agent.send_step(queued);
      #25_000_000;
      agent.write_register(bank_register(0, PAIRING), !scoreboard.pairing[0], 1);
      agent.write_register(bank_register(0, SCORE_SHIFT), 3, 1);
      agent.write_register(bank_register(1, PHASE_INCREMENT + 4 * 3), 32'h1234_5678, 1);
      agent.write_register(bank_register(1, PAIRING), !scoreboard.pairing[1], 1);
      agent.write_register(LOAD_EXPECTED, next_sequence, 3);
      agent.expect_register(bank_register(0, PAIRING), 1, scoreboard.pairing[0]);
      tb_check(running.result == null, "running step finished before the bank writes; the test needs a longer step");
      finish_step(running);
      finish_step(queued);
      agent.write_register(bank_register(0, PAIRING), scoreboard.pairing[0], 0);
      agent.write_register(bank_register(1, PAIRING), scoreboard.pairing[1], 0);
    end

    // a bank used only by the other engine is refused, the free bank is not
    running = new_step(1, 1, 0, 256);
    agent.send_step(running);
    #15_000_000;
    agent.write_register(bank_register(1, KEY_FRACTION), 9, 1);
    agent.write_register(bank_register(0, SCORE_SHIFT), scoreboard.score_shift[0], 0);
    finish_step(running);
  endtask

  task automatic arm_injection(input int engine, input int address, input int first_bit, input int second_bit,
                               input bit two_bits);
    agent.write_register(INJECT_ADDRESS, address);
    agent.write_register(INJECT_BITS, {9'd0, 7'(second_bit), 9'd0, 7'(first_bit)});
    agent.write_register(INJECT_CONTROL, {29'd0, 1'(engine), two_bits, 1'b1});
  endtask

  // page-store word of key k of a page in ring slot s, word w (0..8) of its pair
  function automatic int store_address(input int slot, input int key_in_page, input int word);
    return word * 1024 + slot * 16 + key_in_page / 2;
  endfunction

  task automatic test_ecc_errors();
    step_request first;
    step_request second;
    logic [31:0] count;
    bring_up();
    configure_default_banks();
    load_pages(0, 4);

    // the ring slot counter starts at zero, and every page fetched takes the next slot

    // double error in the last word of the first of two adjacent steps (slots 0 to 3)
    arm_injection(0, store_address(1, 7, 8), 5, 44, 1'b1);
    first = new_step(0, 0, 0, 40);
    second = new_step(0, 0, 2, 40);
    agent.send_step(first);
    agent.send_step(second);
    finish_step(first, SCORED | UNCORRECTABLE, 1'b0, -1);
    finish_step(second, SCORED);
    agent.expect_register(INJECT_CONTROL, 32'h1, 0);
    agent.expect_register(UNCORRECTABLE_COUNT_0, 32'hFFFF_FFFF, 1);

    // double error in the first word of the second step (slots 4 to 7)
    arm_injection(0, store_address(6, 0, 0), 0, 63, 1'b1);
    first = new_step(0, 0, 0, 40);
    second = new_step(0, 0, 2, 40);
    agent.send_step(first);
    agent.send_step(second);
    finish_step(first, SCORED);
    finish_step(second, SCORED | UNCORRECTABLE, 1'b0, -1);
    agent.expect_register(UNCORRECTABLE_COUNT_0, 32'hFFFF_FFFF, 2);
    agent.expect_register(CORRECTED_COUNT_0, 32'hFFFF_FFFF, 0);

    // single errors on engine 1 are corrected and counted against the step that read them
    arm_injection(1, store_address(0, 10, 3), 17, 0, 1'b0);
    first = new_step(1, 1, 0, 40);
    second = new_step(1, 1, 2, 40);
    agent.send_step(first);
    agent.send_step(second);
    finish_step(first, SCORED | CORRECTED, 1'b0, 1);
    finish_step(second, SCORED, 1'b0, 0);
    agent.expect_register(CORRECTED_COUNT_0 + 4, 32'hFFFF_FFFF, 1);

    // a flipped check bit
    arm_injection(1, store_address(4, 0, 0), 70, 0, 1'b0);
    first = new_step(1, 0, 0, 40);
    agent.send_step(first);
    finish_step(first, SCORED | CORRECTED, 1'b0, 1);
    agent.expect_register(CORRECTED_COUNT_0 + 4, 32'hFFFF_FFFF, 2);
    agent.expect_register(UNCORRECTABLE_COUNT_0 + 4, 32'hFFFF_FFFF, 0);
  endtask

  task automatic test_load_conflict();
    step_request appended;
    step_request overwritten;
    step_request queued;
    key_load loads[3];
    bring_up();
    configure_default_banks();
    prepare_pages(0, 133);

    // steps longer than the 64-page ring, so keys near their ends are unread for a while
    appended = new_step(0, 0, 0, 2110);
    overwritten = new_step(1, 1, 66, 2112);
    queued = new_step(1, 0, 132, 32);
    agent.send_step(appended);
    agent.send_step(overwritten);
    agent.send_step(queued);

    loads[0] = random_load(next_sequence, 2110, 2);
    loads[1] = random_load(next_sequence + 1, 66 * 32 + 2100, 1);
    loads[2] = random_load(next_sequence + 2, 132 * 32 + 20, 1);
    next_sequence += 3;
    foreach (loads[i]) agent.send_load(loads[i]);
    foreach (loads[i]) agent.wait_load_reply(loads[i], 0);

    finish_step(appended, SCORED, 1'b0, 0, 2_000_000_000);
    finish_step(overwritten, SCORED | LOAD_CONFLICT, 1'b1, 0, 2_000_000_000);
    finish_step(queued, SCORED | LOAD_CONFLICT, 1'b1, 0, 2_000_000_000);
  endtask

  task automatic test_repeat_load();
    key_load first;
    key_load second;
    key_load cut;
    key_load repeated;
    ether_frame frame;
    step_request step;
    logic [287:0] records[$];
    bring_up();
    configure_default_banks();
    load_pages(0, 1);

    // two loads to one key, then a link drop in the middle of a third load
    first = random_load(next_sequence, 5, 1);
    agent.send_load(first);
    agent.wait_load_reply(first, 0);
    second = random_load(next_sequence + 1, 5, 1);
    agent.send_load(second);
    agent.wait_load_reply(second, 0);
    next_sequence += 2;
    cut = random_load(next_sequence, 8, 8);
    frame = agent.load_frame(cut);
    frame.cut_after = 200;
    frame.outage_ps = 3_000_000;
    agent.send_frame(frame);
    agent.wait_sent();
    #10_000_000;
    tb_check(cut.ack_status < 0, "load cut by a link drop was acknowledged");
    agent.outstanding.delete(cut.tag);

    // the host repeats the first load: it is acknowledged as repeated and not written again
    records = first.records;
    repeated = agent.make_load(first.sequence_number, 5, records);
    agent.send_load(repeated);
    agent.wait_load_reply(repeated, 1);
    records = '{stimulus::random_record(0)};
    repeated = agent.make_load(second.sequence_number, 5, records);
    agent.send_load(repeated);
    agent.wait_load_reply(repeated, 1);
    resume_loads();
    cut = random_load(next_sequence, 8, 8);
    agent.send_load(cut);
    agent.wait_load_reply(cut, 0);
    next_sequence++;

    step = new_step(0, 0, 0, 32);
    step.window_first = 0;
    step.window_count = 8;
    run_step(step);
  endtask

  task automatic test_rxc_late();
    bit resolved;
    logic [31:0] value;
    tb_check(phy.start_ps >= 50_000_000, "RXC starts too early; the test needs +rxc_start_us of 50 or more");
    wait (pll_locked == 3'b111 && reset_button_n);
    #10_000_000;
    agent.send_frame(arp_request(agent.host_mac, agent.host_ip, agent.dut_ip));
    #20_000_000;
    tb_check(phy.frames_received == 0, "device transmitted before RXC ran");
    wait (phy.edges > 0);
    tb_note("RXC running");
    #40_000_000;
    tb_note($sformatf("%0d replies to the ARP request sent before RXC started", agent.arp_replies));
    for (int attempt = 0; attempt < 3 && !resolved; attempt++) agent.arp(resolved);
    agent.read_register(STATUS, value);
    tb_check(value[3] && value[5], $sformatf("STATUS 0x%02h after RXC starts late", value));
    agent.write_register(CONTROL, 32'h0001_0003);
    configure_default_banks();
    load_pages(0, 1);
    run_step(new_step(0, 0, 0, 32));
  endtask

  task automatic test_rxc_loss();
    key_load loads[$];
    ether_frame frame;
    logic [31:0] first_sequence;
    logic [31:0] value;
    step_request step;
    bring_up();
    configure_default_banks();
    load_pages(0, 1);

    // eight loads back to back, RXC lost for 20 us inside the sixth
    first_sequence = next_sequence;
    for (int i = 0; i < 8; i++) begin
      key_load load = random_load(first_sequence + i, 32 * (1 + i), 32);
      loads.push_back(load);
      frame = agent.load_frame(load);
      if (i == 5) begin
        frame.cut_after = 400;
        frame.cut_clock = 1'b1;
        frame.outage_ps = 20_000_000;
      end
      agent.send_frame(frame);
    end
    agent.wait_sent();
    #40_000_000;
    for (int i = 0; i < 5; i++) tb_check(loads[i].ack_status == 0, $sformatf("committed load %0d lost with RXC", i));
    tb_check(loads[5].ack_status < 0, "load cut by the RXC loss was acknowledged");
    // loads after the cut are dropped as out of order, or not seen at all while the receive side leaves reset
    for (int i = 6; i < 8; i++) begin
      tb_check(loads[i].ack_status == 2 || loads[i].ack_status < 0, $sformatf("load %0d after the gap not dropped", i));
      agent.outstanding.delete(loads[i].tag);
    end
    agent.outstanding.delete(loads[5].tag);
    agent.read_register(STATUS, value);
    tb_check(value[3], "rx clock not present after RXC returns");

    // the host resumes from the last acknowledged load
    next_sequence = first_sequence + 8;
    resume_loads();
    tb_check(next_sequence == first_sequence + 5, $sformatf("loads resume at %0d, expected %0d", next_sequence,
                                                            first_sequence + 5));
    next_sequence = first_sequence + 5;
    for (int i = 5; i < 8; i++) begin
      key_load load = random_load(next_sequence, 32 * (1 + i), 32);
      next_sequence++;
      agent.send_load(load);
      loads[i] = load;
    end
    for (int i = 5; i < 8; i++) agent.wait_load_reply(loads[i], 0);
    step = new_step(0, 0, 1, 256);
    run_step(step);
  endtask
