  // Tests of the memory path's edges reached from the host port.
  // run_memory_test starts the named test and sets known when the name is one of this file's.
  task automatic run_memory_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "load_expected_in_flight": test_load_expected_in_flight();
      "board_reset_cache": test_board_reset_cache();
      default: known = 1'b0;
    endcase
  endtask

  localparam logic [31:0] CACHE_NOT_DECLARED = 32'h100;
  localparam logic [31:0] DECLARE_CACHE = 32'h0001_0003;
  localparam int LOAD_EXPECTED_BUSY = 3;

  task automatic expect_load_sequences(input logic [31:0] expected, input string when);
    logic [31:0] value;
    agent.read_register(LOAD_EXPECTED, value);
    tb_check(value == expected, $sformatf("%s: LOAD_EXPECTED %0d, expected %0d", when, value, expected));
    agent.read_register(LOAD_ACKNOWLEDGED, value);
    tb_check(value == expected - 1, $sformatf("%s: LOAD_ACKNOWLEDGED %0d, expected %0d", when, value, expected - 1));
  endtask

  // a LOAD_EXPECTED write behind loads that are not yet written, and behind a held step
  task automatic test_load_expected_in_flight();
    key_load loads[$];
    step_request step;
    logic [31:0] value;
    logic [31:0] first;
    int tag;
    int status;

    bring_up();
    configure_default_banks();
    load_pages(0, 2);
    expect_load_sequences(next_sequence, "before the loads");

    // four full pages back to back, and the write right behind the last frame
    first = next_sequence;
    for (int i = 0; i < 4; i++) begin
      loads.push_back(random_load(next_sequence, 32 * (2 + i), 32));
      next_sequence++;
      agent.send_load(loads[i]);
    end
    agent.post_register(1'b1, LOAD_EXPECTED, 32'h0000_1000, tag);
    agent.collect_register(tag, 1'b1, 100_000_000, value, status);
    tb_check(status == LOAD_EXPECTED_BUSY, $sformatf("LOAD_EXPECTED written behind a load in flight with status %0d", status));
    foreach (loads[i]) agent.wait_load_reply(loads[i], 0);
    expect_load_sequences(first + 4, "after the refused write");

    // a step held for a load not yet sent
    step = new_step(0, 0, 2, 160);
    step.depends_on = next_sequence;
    agent.send_step(step);
    #10_000_000;
    agent.write_register(LOAD_EXPECTED, 32'h0000_2000, LOAD_EXPECTED_BUSY);
    expect_load_sequences(first + 4, "after the write refused for a held step");
    loads.delete();
    loads.push_back(random_load(next_sequence, 32 * 6, 32));
    next_sequence++;
    agent.send_load(loads[0]);
    agent.wait_load_reply(loads[0], 0);
    finish_step(step);

    // with nothing in flight the write is taken and moves both sequences
    wait_idle_engines();
    agent.write_register(LOAD_EXPECTED, 32'h0000_3000);
    expect_load_sequences(32'h0000_3000, "after the write with nothing in flight");
    next_sequence = 32'h0000_3000;
    load_pages(7, 1);
    step = new_step(1, 1, 2, 192);
    run_step(step);
  endtask

  // the board reset pin between a load and its step: the SDRAM model loses its contents, every step
  // is rejected with status bit 8 until the pages are loaded again and the cache is declared
  task automatic press_reset_button();
    bit resolved;
    reset_button_n = 1'b0;
    sdram_lose_contents();
    #2_000_000;
    reset_button_n = 1'b1;
    agent.forget_outstanding();
    #20_000_000;
    agent.arp(resolved);
    wait_memory_ready();
  endtask

  task automatic expect_cache_flag(input bit value, input string when);
    logic [31:0] status;
    agent.read_register(STATUS, status);
    tb_check(status[7] == value, $sformatf("%s: STATUS 0x%08h, bit 7 should be %0d", when, status, value));
  endtask

  task automatic expect_rejected(input int engine, input int base_page, input int count, input string when,
                                 input logic [31:0] expected_status = CACHE_NOT_DECLARED);
    step_request step = new_step(engine, engine, base_page, count);
    agent.send_step(step);
    agent.wait_step(step);
    if (step.result != null && step.result.status != expected_status) tb_note($sformatf("%s: rejection expected", when));
    scoreboard.check_rejected(step, expected_status);
  endtask

  task automatic test_board_reset_cache();
    step_request step;
    step_request earlier_step;
    step_request later_step;
    logic [31:0] value;
    logic [31:0] last;
    int tag;
    int status;

    bring_up();
    expect_cache_flag(1'b0, "after bring-up");
    configure_default_banks();
    load_pages(0, 4);
    run_step(new_step(0, 0, 0, 128));

    // two more pages loaded and acknowledged, then the board reset before their step
    load_pages(4, 2);
    press_reset_button();
    expect_cache_flag(1'b1, "after the board reset");
    continue_sequence();
    configure_default_banks();
    expect_rejected(0, 4, 64, "step behind the board reset");
    expect_rejected(1, 0, 192, "step over pages loaded before the board reset");
    expect_rejected(1, 0, 0, "step with a bad argument", BAD_ARGUMENT);

    // a soft core reset keeps the flag
    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_CORE), tag);
    agent.collect_register(tag, 1'b0, 20_000_000, value, status);
    #10_000_000;
    agent.forget_outstanding();
    continue_sequence();
    configure_default_banks();
    expect_cache_flag(1'b1, "after a soft core reset");

    // reloaded but not declared
    load_pages(0, 6);
    expect_rejected(0, 0, 192, "step over reloaded pages before the declaration");
    agent.read_register(ENGINE_STATUS_0, value);
    tb_check(value == 0, $sformatf("ENGINE_STATUS_0 0x%08h, no step should have reached engine 0", value));
    agent.read_register(ENGINE_STATUS_0 + 32'h20, value);
    tb_check(value == 0, $sformatf("ENGINE_STATUS_1 0x%08h, no step should have reached engine 1", value));

    // frame order decides between a step and the declaration
    earlier_step = new_step(0, 0, 0, 192);
    later_step = new_step(0, 0, 0, 192);
    agent.send_step(earlier_step);
    agent.post_register(1'b1, CONTROL, DECLARE_CACHE, tag);
    agent.send_step(later_step);
    agent.collect_register(tag, 1'b1, 100_000_000, value, status);
    tb_check(status == 0, $sformatf("declaration written with status %0d", status));
    agent.wait_step(earlier_step);
    scoreboard.check_rejected(earlier_step, CACHE_NOT_DECLARED);
    finish_step(later_step);
    expect_cache_flag(1'b0, "after the declaration");
    agent.expect_register(CONTROL, 32'h0001_1F03, 32'h3);

    // every reloaded page scores equal to the model, and an sdram reset keeps the declaration
    run_step(new_step(1, 1, 4, 64));
    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_SDRAM), tag);
    agent.collect_register(tag, 1'b1, 100_000_000, value, status);
    wait_memory_ready();
    expect_cache_flag(1'b0, "after a soft sdram reset");
    load_keys(32 * 6, 40, 0, last);
    step = new_step(1, 1, 0, 232);
    step.depends_on = last;
    run_step(step);

    // a PLL B lock loss of any length marks the cache lost, because the refresh stops with it
    pll_locked[1] = 1'b0;
    #2_000_000;
    pll_locked[1] = 1'b1;
    agent.forget_outstanding();
    wait_memory_ready();
    expect_cache_flag(1'b1, "after a PLL B lock loss");
    expect_rejected(0, 0, 192, "step after a PLL B lock loss");
    agent.write_register(CONTROL, DECLARE_CACHE);
    expect_cache_flag(1'b0, "after the declaration behind the lock loss");
    step = new_step(0, 0, 0, 192);
    run_step(step);
  endtask
