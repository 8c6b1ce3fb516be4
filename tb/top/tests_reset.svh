  function automatic string domain_name(input int domain);
    case (domain)
      RESET_CORE: return "core";
      RESET_SDRAM: return "sdram";
      RESET_RX: return "rx";
      RESET_TX: return "tx";
      default: return "usb";
    endcase
  endfunction

  task automatic start_traffic(ref step_request steps[$], ref key_load loads[$], input int load_page);
    steps.delete();
    loads.delete();
    for (int engine = 0; engine < 2; engine++) begin
      step_request step = new_step(engine, engine, 0, 256);
      steps.push_back(step);
      agent.send_step(step);
    end
    for (int i = 0; i < 4; i++) begin
      key_load load = random_load(next_sequence, 32 * (load_page + i), 32);
      next_sequence++;
      loads.push_back(load);
      agent.send_load(load);
    end
  endtask

  // work in flight when the core resets may be lost; every other domain's reset loses none of it,
  // except frames that the receive or transmit reset cuts on the wire
  task automatic settle_traffic(input int domain, ref step_request steps[$], ref key_load loads[$],
                                input longint cache_lost_ps = -1);
    bit arrived;
    foreach (steps[i]) begin
      agent.wait_tag(steps[i].tag, 600_000_000, arrived);
      if (steps[i].result != null) begin
        wait_dependency(steps[i]);
        // a page read in flight across an sdram reset comes back poisoned, which the step reports, and
        // after a PLL B lock loss a page read committed while STATUS[7] is set also gives bit 9
        if (domain == RESET_SDRAM && steps[i].result.status[4])
          scoreboard.check_step(steps[i], SCORED | 32'h10 | (cache_lost_ps >= 0 && steps[i].result.status[9] ? 32'h200 : 32'h0));
        // steps that reach the port after a PLL B lock loss began are rejected until the cache is
        // declared; a step frame takes 9 us on the wire and the port walks it in 3 us more
        else if (cache_lost_ps >= 0 && steps[i].sent_time >= cache_lost_ps - 12_000_000
                 && steps[i].result.status == 32'h100)
          scoreboard.check_rejected(steps[i], 32'h100);
        else scoreboard.check_step(steps[i], SCORED);
      end else if (domain != RESET_CORE) begin
        tb_error($sformatf("no result for step tag %0d across a %s reset", steps[i].tag, domain_name(domain)));
      end
    end
    foreach (loads[i]) begin
      agent.wait_tag(loads[i].tag, 100_000_000, arrived);
      // loads not yet written when the sdram domain resets are never acknowledged and are resent
      if (domain == RESET_USB)
        tb_check(loads[i].ack_status == 0, $sformatf("load %0d status %0d across a %s reset", loads[i].sequence_number,
                                                     loads[i].ack_status, domain_name(domain)));
    end
    agent.forget_outstanding();
    if (domain == RESET_CORE) continue_sequence();
    else resume_loads();
  endtask

  task automatic verify_after_reset(input int domain, input int load_page);
    bit resolved;
    logic [31:0] last;
    step_request step;
    agent.arp(resolved);
    agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);
    if (domain == RESET_CORE) configure_default_banks();

    // keys loaded before the reset are still in the sdram
    for (int engine = 0; engine < 2; engine++) begin
      step = new_step(engine, 1 - engine, 0, 256);
      agent.send_step(step);
      finish_step(step);
    end

    load_keys(32 * load_page, 40, 0, last, 1'b0);
    step = new_step(0, 0, load_page, 40);
    step.depends_on = last;
    run_step(step);
  endtask

  // one access sent a chosen number of byte times after the frame that resets the domain
  task automatic access_after_reset(input int domain, input int offset, output bit answered);
    int control_tag;
    int tag;
    logic [31:0] value;
    int status;
    bit control_required = domain == RESET_SDRAM || domain == RESET_USB || domain == RESET_RX;
    key_load load;
    ether_frame frame;

    if (domain == RESET_TX) phy.accept_cut_transmit = 1'b1;
    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << domain), control_tag);
    if (domain == RESET_SDRAM) begin
      load = random_load(next_sequence, 32 * 30 + offset % 32, 1);
      next_sequence++;
      frame = agent.load_frame(load);
      frame.stall_before = offset;
      agent.send_frame(frame);
      agent.wait_load_reply(load, 0);
      answered = load.ack_status == 0;
    end else begin
      agent.post_register(1'b0, domain == RESET_USB ? STATUS : ID, 0, tag, offset);
      agent.collect_register(tag, domain == RESET_USB, 100_000_000, value, status);
      answered = status >= 0;
      if (answered && domain != RESET_USB)
        tb_check(status == 0 && value == 32'h5A77_0001, $sformatf("read %0d byte times after a %s reset gives 0x%08h",
                                                                  offset, domain_name(domain), value));
    end
    agent.collect_register(control_tag, control_required, 200_000_000, value, status);
    #8_000_000;
    phy.accept_cut_transmit = 1'b0;
  endtask

  task automatic first_cycle_sweep(input int domain);
    bit answered;
    int boundary = -1;
    int answers;
    for (int offset = 0; offset <= 480; offset += 48) begin
      access_after_reset(domain, offset, answered);
      if (answered) answers++;
      if (answered && boundary < 0) boundary = offset;
    end
    tb_check(boundary >= 0, $sformatf("no access answered after a %s reset", domain_name(domain)));

    // the accesses that land first after the reset ends, one receive clock apart
    for (int offset = boundary - 24; offset < boundary; offset += 2) begin
      if (offset < 0) continue;
      access_after_reset(domain, offset, answered);
      if (answered) answers++;
    end
    tb_note($sformatf("%s reset sweep: first answered offset %0d byte times, %0d accesses answered",
                      domain_name(domain), boundary, answers));
    if (domain == RESET_CORE) begin
      agent.forget_outstanding();
      continue_sequence();
    end
  endtask

  task automatic test_reset_domain(input int domain);
    step_request steps[$];
    key_load loads[$];
    int tag;
    logic [31:0] value;
    int status;
    longint lock_lost_ps;

    allow_missing_results = domain == RESET_CORE;
    bring_up();
    configure_default_banks();
    load_pages(0, 8);

    // soft reset through CONTROL in mid-traffic
    start_traffic(steps, loads, 8);
    #20_000_000;
    if (domain == RESET_TX) phy.accept_cut_transmit = 1'b1;
    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << domain), tag);
    agent.collect_register(tag, domain == RESET_SDRAM || domain == RESET_USB, 300_000_000, value, status);
    #10_000_000;
    phy.accept_cut_transmit = 1'b0;
    settle_traffic(domain, steps, loads);
    agent.expect_register(CONTROL, 32'h1F03, 32'h3);
    verify_after_reset(domain, 12);

    // the same domain reset by its clock source in mid-traffic
    start_traffic(steps, loads, 16);
    #20_000_000;
    lock_lost_ps = $time;
    case (domain)
      RESET_CORE: begin
        pll_locked[0] = 1'b0;
        #2_000_000;
        pll_locked[0] = 1'b1;
      end
      RESET_SDRAM: begin
        pll_locked[1] = 1'b0;
        #2_000_000;
        pll_locked[1] = 1'b1;
      end
      RESET_TX: begin
        phy.accept_cut_transmit = 1'b1;
        pll_locked[2] = 1'b0;
        #2_000_000;
        pll_locked[2] = 1'b1;
      end
      RESET_RX: begin
        phy.stop_clock();
        #10_000_000;
        phy.start_clock();
      end
      default: begin
        usb_bridge.stop_clock();
        #10_000_000;
        usb_bridge.start_clock();
      end
    endcase
    #20_000_000;
    phy.accept_cut_transmit = 1'b0;
    settle_traffic(domain, steps, loads, domain == RESET_SDRAM ? lock_lost_ps : -1);
    if (domain == RESET_SDRAM) begin
      // the lock loss marks the key cache lost, and the 2 us loss kept the contents, so the
      // declaration alone makes the pages usable again
      agent.expect_register(STATUS, 32'h80, 32'h80);
      agent.write_register(CONTROL, 32'h0001_0003);
    end
    agent.expect_register(STATUS, 32'hBF, 32'h3F);
    verify_after_reset(domain, 20);

    // accesses in the first cycles after the reset ends
    first_cycle_sweep(domain);
    if (domain == RESET_CORE) configure_default_banks();
    verify_after_reset(domain, 24);
  endtask

  // steps of bank 0 running when the core resets, and two steps of bank 1 sent right behind the reset.
  // A core reset returns SCORE_MULTIPLIER to 0, so a step on a bank not written since then must be
  // rejected with bit 7 and never scored. Planted fault 1 expects it scored.
  int in_flight_fault = 0;
  initial void'($value$plusargs("in_flight_fault=%d", in_flight_fault));

  task automatic test_reset_core_in_flight();
    step_request running[2];
    step_request arriving[2];
    bit arrived;
    int tag;
    logic [31:0] value;
    int status;
    logic [31:0] expected = in_flight_fault == 1 ? 32'h01 : 32'h80;

    allow_missing_results = 1'b1;
    bring_up();
    configure_default_banks();
    load_pages(0, 8);
    foreach (running[engine]) begin
      running[engine] = new_step(engine, 0, 0, 256);
      agent.send_step(running[engine]);
    end
    #30_000_000;

    // the reset request goes first and the two step frames right behind it, so the port takes them in the
    // first microseconds after the reset, before any bank is written again
    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_CORE), tag);
    foreach (arriving[engine]) begin
      arriving[engine] = new_step(engine, 1, 0, 256);
      arriving[engine].depends_on = 0;
      agent.send_step(arriving[engine]);
    end
    agent.collect_register(tag, 1'b0, 100_000_000, value, status);

    foreach (arriving[engine]) begin
      agent.wait_tag(arriving[engine].tag, 300_000_000, arrived);
      tb_check(arrived && arriving[engine].result != null && arriving[engine].result.status == expected,
               $sformatf("engine %0d: a step of bank 1 taken after the core reset gives status 0x%0h, expected 0x%0h",
                         engine, arriving[engine].result == null ? 0 : arriving[engine].result.status, expected));
      if (arriving[engine].result != null)
        tb_note($sformatf("engine %0d, bank 1 step after the reset: status 0x%0h, head 0 maximum %0d sum %0d", engine,
                          arriving[engine].result.status, arriving[engine].result.maxima[0],
                          arriving[engine].result.sums[0]));
    end
    foreach (running[engine]) agent.wait_tag(running[engine].tag, 50_000_000, arrived);
    agent.forget_outstanding();
    continue_sequence();

    configure_default_banks();
    for (int engine = 0; engine < 2; engine++) begin
      run_step(new_step(engine, 1, 0, 256));
      run_step(new_step(engine, 0, 0, 64));
    end
  endtask
