  // Tests of steps before and around their bank's rotation constants.
  // run_constants_test starts the named test and sets known when the name is one of this file's.
  task automatic run_constants_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "constants_unset_bank": test_constants_unset_bank();
      "constants_first_cycle": test_constants_first_cycle();
      default: known = 1'b0;
    endcase
  endtask

  localparam logic [31:0] BANK_NOT_SET = 32'h80;

  // most core cycles from a step's step_valid to its prepare handshake on an engine holding no other step
  localparam int CONSTANTS_HANDOVER_BOUND = 1097;

  // a QUERY_STEP frame sent right behind a REG_WRITE reaches the port 1,122 byte times (359 core cycles)
  // after it, and the command processor walks its 11 header words, 8 argument words and 256 query words
  // in 280 cycles before step_valid
  localparam int BACK_TO_BACK_GAP = 359 + 280;

  // planted faults: 1 scores the step with the old increments, 2 lowers the hand-over bound below the
  // measured wait, 3 lowers the frame gap bound below the measured gap, 4 expects the other bank's
  // hand-over one cycle later, 5 writes all 32 increments where 31 are meant, 6 asks for a wait 1,000
  // cycles longer than an undelayed hand-over, 7 expects bit 7 for a bad argument on an unset bank, 8
  // expects no held step in ENGINE_STATUS_0 during the wait
  int constants_fault = 0;
  initial
    if ($value$plusargs("constants_fault=%d", constants_fault)) tb_note($sformatf("planted fault %0d", constants_fault));

  // hand-over of each step at its engine, by tag
  longint constants_cycle = 0;
  longint last_increment_write[2] = '{-1, -1};
  longint step_arrival[int];
  longint step_handshake[int];
  longint step_first_key[int];
  int awaiting_handshake[2][$];
  int awaiting_start[2][$];
  int running_tag[2] = '{-1, -1};

  always @(posedge core_clk) constants_cycle++;

`ifndef NETLIST
  // sampled on the falling edge, half a cycle after the registers of the rising edge have settled
  always @(negedge core_clk)
    if (dut.reg_valid && dut.reg_write && dut.reg_address[15:10] == 6'b000100 && dut.reg_address[8:7] == 2'b10)
      last_increment_write[dut.reg_address[9]] = constants_cycle;

  function automatic void sample_engine(input int engine, input bit step_valid, input bit prepare_valid,
                                        input bit prepare_ready, input bit start, input bit key_strobe);
    if (step_valid) begin
      step_arrival[dut.step_tag] = constants_cycle;
      awaiting_handshake[engine].push_back(dut.step_tag);
    end
    if (prepare_valid && prepare_ready && awaiting_handshake[engine].size() != 0) begin
      int tag = awaiting_handshake[engine].pop_front();
      step_handshake[tag] = constants_cycle;
      awaiting_start[engine].push_back(tag);
    end
    if (start) running_tag[engine] = awaiting_start[engine].size() != 0 ? awaiting_start[engine].pop_front() : -1;
    if (key_strobe && running_tag[engine] >= 0 && !step_first_key.exists(running_tag[engine]))
      step_first_key[running_tag[engine]] = constants_cycle;
  endfunction

  always @(negedge core_clk)
    sample_engine(0, dut.step_valid[0], dut.g_engine[0].engine.prepare_valid, dut.g_engine[0].engine.prepare_ready,
                  dut.g_engine[0].engine.angle.start, dut.g_engine[0].engine.angle.key_strobe);
  always @(negedge core_clk)
    sample_engine(1, dut.step_valid[1], dut.g_engine[1].engine.prepare_valid, dut.g_engine[1].engine.prepare_ready,
                  dut.g_engine[1].engine.angle.start, dut.g_engine[1].engine.angle.key_strobe);
`endif

  // a rejected step never reaches an engine
  task automatic check_bank_not_set(step_request step, input string situation);
    scoreboard.check_rejected(step, BANK_NOT_SET);
`ifndef NETLIST
    tb_check(!step_arrival.exists(step.tag), $sformatf("step tag %0d on bank %0d %s reached engine %0d", step.tag,
                                                       step.bank, situation, step.engine));
`endif
  endtask

  task automatic test_constants_unset_bank();
    step_request step;
    step_request refused[2];
    step_request held[2];
    logic [31:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    int missing;
    int control_tag;
    int status;
    bring_up();
    load_pages(0, 20);

    // no bank written since the board reset
    for (int engine = 0; engine < 2; engine++) begin
      for (int bank = 0; bank < 2; bank++) begin
        step = new_step(engine, bank, 0, 32);
        agent.send_step(step);
        agent.wait_step(step);
        check_bank_not_set(step, "never written");
      end
    end

    // the arguments are checked before the bank
    step = new_step(0, 0, 0, 32);
    step.window_first = 30;
    step.window_count = 8;
    agent.send_step(step);
    agent.wait_step(step);
    scoreboard.check_rejected(step, constants_fault == 7 ? BANK_NOT_SET : BAD_ARGUMENT);

    // every register of bank 0 but one increment, which another increment's second write does not replace
    missing = $urandom_range(0, 31);
    stimulus::bank_writes(0, 1, 11, 23637, 1 + 11 + query_fraction, 0, addresses, values);
    if (constants_fault != 5) begin
      addresses.delete(4 + missing);
      values.delete(4 + missing);
      addresses.push_back(bank_register(0, PHASE_INCREMENT + 4 * ((missing + 1) % 32)));
      values.push_back(stimulus::phase_increment(0, (missing + 1) % 32));
    end
    agent.write_registers(addresses, values);
    for (int engine = 0; engine < 2; engine++) begin
      refused[engine] = new_step(engine, 0, 2 * engine, 40);
      agent.send_step(refused[engine]);
      agent.wait_step(refused[engine]);
      check_bank_not_set(refused[engine], $sformatf("without increment %0d", missing));
    end

    // the last increment sets the bank, so the same steps are scored, and the other bank stays unset
    agent.write_register(bank_register(0, PHASE_INCREMENT + 4 * missing), stimulus::phase_increment(0, missing));
    for (int engine = 0; engine < 2; engine++) begin
      run_step(refused[engine]);
      step = new_step(engine, 1, 2 + engine, 40);
      agent.send_step(step);
      agent.wait_step(step);
      check_bank_not_set(step, "never written");
    end

    // the bank is checked before the queue: two held steps, and the unset bank's step answered ahead of them
    for (int slot = 0; slot < 2; slot++) begin
      held[slot] = new_step(0, 0, 4 + 8 * slot, 256);
      agent.send_step(held[slot]);
    end
    step = new_step(0, 1, 0, 32);
    agent.send_step(step);
    agent.wait_step(step);
    check_bank_not_set(step, "behind a full queue");
    tb_check(held[0].result == null && held[1].result == null,
             "held steps answered before the step on the unset bank; the test needs longer held steps");
    foreach (held[slot]) finish_step(held[slot]);
    wait_idle_engines();

    // a core reset leaves both banks unset and the other bank registers at their reset values
    agent.post_register(1'b1, CONTROL, 32'h0001_0003 | (32'h1 << RESET_CORE), control_tag);
    agent.collect_register(control_tag, 1'b0, 100_000_000, value, status);
    #10_000_000;
    agent.forget_outstanding();
    continue_sequence();
    agent.expect_register(bank_register(0, PAIRING), 32'h1, 0);
    agent.expect_register(bank_register(0, KEY_FRACTION), 32'h1F, 10);
    for (int engine = 0; engine < 2; engine++) begin
      for (int bank = 0; bank < 2; bank++) begin
        step = new_step(engine, bank, 6, 64);
        agent.send_step(step);
        agent.wait_step(step);
        check_bank_not_set(step, "after a core reset");
        if (bank == 0) refused[engine] = step;
      end
    end

    // written again, bank 0 scores the same steps as the model does
    configure_bank(0, 0, 10, 23637, 1 + 10 + query_fraction, 2);
    foreach (refused[engine]) run_step(refused[engine]);
    step = new_step(1, 1, 0, 32);
    agent.send_step(step);
    agent.wait_step(step);
    check_bank_not_set(step, "after a core reset");
  endtask

  // 32 new increments of a bank, each different from the one it replaces, posted without waiting
  task automatic post_new_increments(input int bank, ref int tags[$], output int old_increments[32]);
    old_increments = scoreboard.phase_increments[bank];
    for (int i = 0; i < 32; i++) begin
      logic [31:0] address = bank_register(bank, PHASE_INCREMENT + 4 * i);
      logic [31:0] value;
      int tag;
      do value = $urandom; while (value == old_increments[i]);
      agent.post_register(1'b1, address, value, tag);
      tags.push_back(tag);

      // the step frame that follows takes its expectation from the scoreboard before the replies return
      scoreboard.register_written(address, value);
    end
  endtask

  task automatic collect_writes(ref int tags[$]);
    foreach (tags[i]) begin
      logic [31:0] value;
      int status;
      agent.collect_register(tags[i], 1'b1, 200_000_000, value, status);
      tb_check(status == 0, $sformatf("increment write of tag %0d gives status %0d", tags[i], status));
    end
    tags.delete();
  endtask

  task automatic test_constants_first_cycle();
    step_request baseline[2];
    step_request step;
    step_request other;
    int old_increments[32];
    int tags[$];
    longint undelayed[2];
    longint gap;
    longint handover;
    longint other_handover;
    int bound;
    bring_up();
    configure_default_banks();
    load_pages(0, 4);
`ifdef NETLIST
    tb_error("the hand-over checks need the engines' prepare handshake, which the netlist does not have");
`else

    // the hand-over of a step whose bank has nothing to compute. A generator computes constants only
    // while its engine's clock runs, so the first step of each engine waits for the configured banks.
    for (int engine = 0; engine < 2; engine++) begin
      for (int round = 0; round < 2; round++) begin
        baseline[engine] = new_step(engine, engine, engine, 32);
        run_step(baseline[engine]);
      end
      undelayed[engine] = step_handshake[baseline[engine].tag] - step_arrival[baseline[engine].tag];
    end
    tb_note($sformatf("hand-over with no constant to compute: %0d and %0d cycles", undelayed[0], undelayed[1]));
    wait_idle_engines();

    // STEP_TIMEOUT covers only the dependency, which every step here meets at once
    agent.write_register(STEP_TIMEOUT, 200);

    // the last increment write and the step on its bank in consecutive frames, and the step counted as
    // held while it waits
    post_new_increments(0, tags, old_increments);
    step = new_step(0, 0, 0, 32);
    agent.send_step(step);
    if (constants_fault == 1) step.phase_increments = old_increments;
    begin
      logic [31:0] engine_status;
      int tag = step.tag;
      longint deadline = $time + 50_000_000;
      while (!step_arrival.exists(tag) && $time < deadline) @(negedge core_clk);
      agent.read_register(ENGINE_STATUS_0, engine_status);
      tb_check(engine_status[1:0] == 2'(constants_fault == 8 ? 0 : 1) && !step_handshake.exists(step.tag),
               $sformatf("ENGINE_STATUS_0 reads 0x%08h %s the hand-over", engine_status,
                         step_handshake.exists(step.tag) ? "after" : "before"));
    end
    collect_writes(tags);
    finish_step(step);
    gap = step_arrival[step.tag] - last_increment_write[0];
    handover = step_handshake[step.tag] - step_arrival[step.tag];
    tb_note($sformatf("last increment write to step_valid %0d cycles, step_valid to handshake %0d, write to first key %0d",
                      gap, handover, step_first_key[step.tag] - last_increment_write[0]));
    bound = constants_fault == 3 ? int'(gap) - 1 : BACK_TO_BACK_GAP;
    tb_check(gap > 0 && gap <= bound,
             $sformatf("step_valid %0d cycles after the last increment write, more than the %0d of consecutive frames", gap,
                       bound));
    bound = constants_fault == 2 ? int'(handover) - 1 : CONSTANTS_HANDOVER_BOUND;
    tb_check(handover <= bound, $sformatf("step_valid to prepare handshake %0d cycles, bound %0d", handover, bound));
    tb_check(handover > undelayed[0] + 1000 * (constants_fault == 6),
             $sformatf("hand-over in %0d cycles as with no constant to compute; the step no longer meets the wait", handover));
    wait_idle_engines();

    // a step on the other bank, handed over while bank 0 still has constants to compute, is not held
    post_new_increments(0, tags, old_increments);
    other = new_step(1, 1, 1, 32);
    agent.send_step(other);
    step = new_step(0, 0, 2, 32);
    agent.send_step(step);
    collect_writes(tags);
    finish_step(other);
    finish_step(step);
    other_handover = step_handshake[other.tag] - step_arrival[other.tag];
    handover = step_handshake[step.tag] - step_arrival[step.tag];
    tb_note($sformatf("bank 1 step_valid %0d cycles after the last bank 0 write, hand-over %0d; bank 0 step waits %0d",
                      step_arrival[other.tag] - last_increment_write[0], other_handover, handover));
    tb_check(handover > undelayed[0] && step_arrival[other.tag] < step_arrival[step.tag],
             "bank 0 had no constant left when the bank 1 step was handed over; the test no longer meets the wait");
    tb_check(other_handover == undelayed[1] + (constants_fault == 4),
             $sformatf("bank 1 step handed over in %0d cycles, expected %0d as with nothing to compute", other_handover,
                       undelayed[1] + (constants_fault == 4)));
    tb_check(handover <= CONSTANTS_HANDOVER_BOUND,
             $sformatf("step_valid to prepare handshake %0d cycles, bound %0d", handover, CONSTANTS_HANDOVER_BOUND));
    wait_idle_engines();

    // every constant of both banks to compute, with engine 0 last offered a step of bank 1
    step = new_step(0, 1, 3, 32);
    run_step(step);
    wait_idle_engines();
    post_new_increments(1, tags, old_increments);
    post_new_increments(0, tags, old_increments);
    step = new_step(0, 0, 0, 32);
    agent.send_step(step);
    collect_writes(tags);
    finish_step(step);
    other = new_step(0, 1, 1, 32);
    run_step(other);
    handover = step_handshake[step.tag] - step_arrival[step.tag];
    tb_note($sformatf("both banks written: last write to step_valid %0d cycles, step_valid to handshake %0d",
                      step_arrival[step.tag] - last_increment_write[0], handover));
    tb_check(handover > undelayed[0] + 1000 * (constants_fault == 6) && handover <= CONSTANTS_HANDOVER_BOUND,
             $sformatf("step_valid to prepare handshake %0d cycles with both banks to compute, bound %0d", handover,
                       CONSTANTS_HANDOVER_BOUND));
`endif
  endtask
