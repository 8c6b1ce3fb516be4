  // Tests of key cache losses and the reset counts.
  task automatic run_keycache_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "cache_lost_held_step": test_cache_lost_held_step();
      "reset_count_sources": test_reset_count_sources();
      default: known = 1'b0;
    endcase
  endtask

  localparam logic [31:0] RESET_COUNT_ADDRESS = 32'h002C;
  localparam logic [31:0] CACHE_LOST = 32'h200;
  localparam logic [31:0] CACHE_LOST_STEP = SCORED | UNCORRECTABLE | CACHE_LOST;

  // The lock loss must outlast the SDRAM model's retention (+sdram_retention_us), so that the held
  // steps read lost rows unless their page reads are poisoned.
  task automatic drop_pll_b_lock(input longint length_ps);
    pll_locked[1] = 1'b0;
    #(length_ps);
    pll_locked[1] = 1'b1;
    wait_memory_ready();
  endtask

  // a word of a key loaded before the loss, compared with what the load wrote
  function automatic bit sdram_key_lost(input int key);
    logic [287:0] record = scoreboard.key_versions[key][scoreboard.key_versions[key].size() - 1][287:0];
    int page = key / 32;
    return sdram.read_word(page & 3, page >> 2, 9 * (key % 32)) !== record[31:0];
  endfunction

  // steps held in the engines across a PLL B lock loss longer than the retention
  task automatic test_cache_lost_held_step();
    step_request held[$];
    logic [31:0] value;
    logic [31:0] last;
    int unsigned rows_lost;

    bring_up();
    configure_default_banks();
    load_pages(0, 4);
    run_step(new_step(0, 0, 0, 128));

    // one step waiting on engine 0, two queued on engine 1, all for a load not yet sent
    held.push_back(new_step(0, 0, 0, 128));
    held.push_back(new_step(1, 1, 0, 96));
    held.push_back(new_step(1, 1, 1, 96));
    foreach (held[i]) begin
      held[i].depends_on = next_sequence;
      agent.send_step(held[i]);
    end
    #20_000_000;
    agent.read_register(ENGINE_STATUS_0, value);
    tb_check(value[1:0] != 0, $sformatf("ENGINE_STATUS_0 0x%08h, the held step should be in engine 0", value));
    agent.read_register(ENGINE_STATUS_0 + 32'h20, value);
    tb_check(value[1:0] != 0, $sformatf("ENGINE_STATUS_1 0x%08h, the held steps should be in engine 1", value));

    rows_lost = sdram.rows_lost;
    drop_pll_b_lock(200_000_000);
    expect_cache_flag(1'b1, "after a PLL B lock loss longer than the retention");
    tb_note($sformatf("%0d sdram rows lost across the lock loss", sdram.rows_lost - rows_lost));
    tb_check(sdram_key_lost(0) && sdram.rows_lost > rows_lost,
             $sformatf("sdram model: key 0 kept across the lock loss, %0d rows lost", sdram.rows_lost - rows_lost));

    // the dependency written after the loss releases the held steps over the lost pages
    load_keys(32 * 4, 32, 0, last);
    foreach (held[i]) begin
      agent.wait_step(held[i]);
      if (held[i].result != null)
        tb_note($sformatf("held step tag %0d on engine %0d ends with status 0x%03h", held[i].tag, held[i].engine,
                          held[i].result.status));
      scoreboard.check_step(held[i], CACHE_LOST_STEP);
    end
    expect_rejected(0, 0, 128, "step sent again after the loss");
    expect_rejected(1, 0, 96, "step on engine 1 after the loss");

    // reload and declare, then the pages score equal to the model again
    load_pages(0, 5);
    agent.write_register(CONTROL, DECLARE_CACHE);
    expect_cache_flag(1'b0, "after the declaration");
    run_step(new_step(0, 0, 0, 160));
    run_step(new_step(1, 1, 1, 128));
  endtask

  task automatic expect_reset_count(input logic [31:0] expected, input string when);
    logic [31:0] value;
    status_reply reply;
    agent.read_register(RESET_COUNT_ADDRESS, value);
    tb_check(value == expected, $sformatf("%s: RESET_COUNT 0x%08h, expected 0x%08h", when, value, expected));
    agent.query_status(reply);
    if (reply != null)
      tb_check(reply.reset_count == value, $sformatf("%s: STATUS reply word 5 0x%08h, RESET_COUNT 0x%08h", when,
                                                     reply.reset_count, value));
  endtask

  task automatic after_core_reset();
    bit resolved;
    #20_000_000;
    agent.forget_outstanding();
    agent.arp(resolved);
    continue_sequence();
  endtask

  // each reset source alone, with the count read before and after it
  task automatic test_reset_count_sources();
    logic [31:0] count = 32'h0001_0001;
    logic [31:0] value;
    int tag;
    int status;

    bring_up();
    expect_reset_count(count, "after configuration");

    agent.write_register(RESET_COUNT_ADDRESS, 32'h1234_5678);
    agent.write_register(RESET_COUNT_ADDRESS, 32'h0000_0000);
    expect_reset_count(count, "after two writes");

    // resets that count nothing
    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_SDRAM), tag);
    agent.collect_register(tag, 1'b1, 100_000_000, value, status);
    wait_memory_ready();
    expect_reset_count(count, "after a soft sdram reset");
    expect_cache_flag(1'b0, "after a soft sdram reset");

    phy.accept_cut_transmit = 1'b1;
    pll_locked[2] = 1'b0;
    #2_000_000;
    pll_locked[2] = 1'b1;
    #20_000_000;
    phy.accept_cut_transmit = 1'b0;
    expect_reset_count(count, "after a PLL C lock loss");

    // a PLL B lock loss counts a key cache loss only
    drop_pll_b_lock(2_000_000);
    count += 32'h0000_0001;
    expect_reset_count(count, "after a PLL B lock loss");
    expect_cache_flag(1'b1, "after a PLL B lock loss");
    agent.write_register(CONTROL, DECLARE_CACHE);

    // two lock losses while core_clk is stopped count at least once and at most twice
    clock_stopped[0] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      #1_000_000;
      pll_locked[1] = 1'b0;
      #1_000_000;
      pll_locked[1] = 1'b1;
    end
    #1_000_000;
    clock_stopped[0] = 1'b0;
    wait_memory_ready();
    agent.read_register(RESET_COUNT_ADDRESS, value);
    tb_check(value[31:16] == count[31:16] && 16'(value[15:0] - count[15:0]) inside {16'd1, 16'd2},
             $sformatf("two PLL B lock losses with core_clk stopped: RESET_COUNT 0x%08h after 0x%08h", value, count));
    tb_note($sformatf("two PLL B lock losses with core_clk stopped counted %0d times", 16'(value[15:0] - count[15:0])));
    count = value;
    expect_reset_count(count, "after the lock losses with core_clk stopped");
    agent.write_register(CONTROL, DECLARE_CACHE);

    // a PLL A lock loss and the soft core reset count a core reset only
    pll_locked[0] = 1'b0;
    #2_000_000;
    pll_locked[0] = 1'b1;
    after_core_reset();
    count += 32'h0001_0000;
    expect_reset_count(count, "after a PLL A lock loss");

    agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_CORE), tag);
    agent.collect_register(tag, 1'b0, 20_000_000, value, status);
    after_core_reset();
    count += 32'h0001_0000;
    expect_reset_count(count, "after a soft core reset");
    expect_cache_flag(1'b0, "after a soft core reset");

    // the board reset counts in both fields
    press_reset_button();
    continue_sequence();
    count += 32'h0001_0001;
    expect_reset_count(count, "after a board reset");
    expect_cache_flag(1'b1, "after a board reset");

    agent.write_register(RESET_COUNT_ADDRESS, 32'hFFFF_FFFF);
    expect_reset_count(count, "after a write of ones");

    // steps still score once the cache is loaded and declared
    agent.write_register(CONTROL, DECLARE_CACHE);
    configure_default_banks();
    load_pages(0, 2);
    run_step(new_step(0, 0, 0, 64));
  endtask
