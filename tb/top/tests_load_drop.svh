  task automatic run_load_drop_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "load_drop_conflict": test_load_drop_conflict();
      "load_drop_conflict_sweep": test_load_drop_conflict_sweep();
      "load_drop_lock_loss": test_load_drop_lock_loss();
      default: known = 1'b0;
    endcase
  endtask

  // SDRAM commands at the pads, sampled on the falling edge of sdram_clk where the pad flops are
  // stable. Writes are single-word, so a WRITE names one column of the row open in its bank. The
  // MODE REGISTER SET closes the initialisation that every reset runs, so a WRITE after it is
  // one issued after the reset took effect.
  bit load_watch = 1'b0;
  logic [12:0] open_rows[4];
  int watched_bank;
  int watched_row;
  int watched_first_column;
  int watched_last_column;
  logic [31:0] watched_sequence;
  int watched_writes;
  longint first_write_time;
  int late_writes;
  int stray_writes;
  int mode_sets;
  int reads_before_reset;
  int reads_after_reset;

  always @(negedge sdram_clk) begin
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b011: open_rows[sdram_ba] = sdram_address;
        3'b000: if (load_watch) mode_sets++;
        3'b101: if (load_watch) begin
          if (mode_sets == 0) reads_before_reset++;
          else reads_after_reset++;
        end
        3'b100: if (load_watch) begin
          if (sdram_ba == watched_bank && open_rows[sdram_ba] == watched_row
              && sdram_address[8:0] >= watched_first_column && sdram_address[8:0] <= watched_last_column) begin
            if (mode_sets == 0) begin
              if (watched_writes == 0) first_write_time = $time;
              watched_writes++;
            end else begin
              late_writes++;
            end
          end else begin
            stray_writes++;
          end
        end
        default: ;
      endcase
  end

  // the load's entry into the command order and the reset's arrival at the memory path, sampled
  // mid-cycle, to confirm that a round reached the case of a queued load dropped by the reset
  int order_entries;
  longint order_entry_time;
  int reset_events;
  longint reset_event_time;

`ifndef NETLIST
  always @(negedge core_clk) begin
    if (load_watch && dut.core_rst_n === 1'b1) begin
      if (dut.load_write_event_valid === 1'b1 && dut.load_write_event_sequence == watched_sequence) begin
        if (order_entries == 0) order_entry_time = $time;
        order_entries++;
      end
      if (dut.memory_reset_event === 1'b1) begin
        if (reset_events == 0) reset_event_time = $time;
        reset_events++;
      end
    end
  end
`endif

  // page p is row p[14:2] of bank p[1:0], record r at columns 9r to 9r + 8
  function automatic void watch_load(input int page, input int slot, input int count, input logic [31:0] sequence_number);
    watched_bank = page & 3;
    watched_row = page >> 2;
    watched_first_column = 9 * slot;
    watched_last_column = 9 * (slot + count) - 1;
    watched_sequence = sequence_number;
    watched_writes = 0;
    late_writes = 0;
    stray_writes = 0;
    mode_sets = 0;
    reads_before_reset = 0;
    reads_after_reset = 0;
    order_entries = 0;
    reset_events = 0;
    load_watch = 1'b1;
  endfunction

  function automatic bit entered_order_before_reset();
    return order_entries == 1 && reset_events == 1 && order_entry_time < reset_event_time;
  endfunction

  // the memory takes the reset's initialisation, then reports ready
  task automatic wait_reinitialised(input string when);
    longint deadline = $time + 50_000_000;
    while (mode_sets == 0 && $time < deadline) #100_000;
    tb_check(mode_sets == 1, $sformatf("%s: %0d MODE REGISTER SET commands at the pads after the sdram reset, expected 1",
                                       when, mode_sets));
    wait_memory_ready();
  endtask

  function automatic logic [287:0] sdram_record(input int key);
    logic [287:0] record;
    int page = key / 32;
    for (int w = 0; w < 9; w++) record[32*w +: 32] = sdram.read_word(page & 3, page >> 2, 9 * (key % 32) + w);
    return record;
  endfunction

  function automatic logic [287:0] newest_record(input int key);
    return scoreboard.key_versions[key][scoreboard.key_versions[key].size() - 1][287:0];
  endfunction

  // Engine 1 holds a step over pages 9 to 16 while disabled, engine 0 reads pages 0 to 31, and load 65
  // to page 13 is dropped by a soft sdram reset 0.9 us behind it before any of its WRITEs reaches the
  // pads. Nothing was written, so the held step must not report a conflict, and neither must engine 0,
  // whose reads in flight at the reset give bit 4 alone.
  task automatic test_load_drop_conflict();
    step_request held;
    step_request running;
    key_load load;
    ether_frame frame;
    logic [31:0] value;
    int tag;
    int status;
    int reset_gap = 112;
    bit premise_met = 1'b1;
    bit arrived;

`ifdef NETLIST
    tb_error("load_drop_conflict needs the memory path's load and reset events, which the netlist does not keep");
    return;
`endif
    // +load_drop_reset_gap=<byte times> moves the reset further behind the load
    if ($value$plusargs("load_drop_reset_gap=%d", reset_gap)) ;
    bring_up();
    configure_default_banks();
    load_pages(0, 64);
    expect_load_sequences(65, "after the first 64 loads");

    // engine 1 disabled under its step
    agent.write_register(CONTROL, 32'h0000_0001);
    held = new_step(1, 1, 9, 255);
    running = new_step(0, 0, 0, 1024);
    agent.send_step(held);
    agent.send_step(running);

    // 8 us of idle line after the engine 0 step, then the load, then 0.9 us and the reset
    watch_load(13, 13, 8, 65);
    load = random_load(65, 32 * 13 + 13, 8);
    frame = agent.load_frame(load);
    frame.stall_before = 1000;
    load.sent_time = $time;
    agent.send_frame(frame);
    agent.post_register(1'b1, CONTROL, 32'h0000_0201, tag, reset_gap);
    agent.collect_register(tag, 1'b1, 100_000_000, value, status);
    tb_check(status == 0, $sformatf("CONTROL write with the sdram reset gives status %0d", status));
    wait_reinitialised("load_drop_conflict");

    // the case holds only if the load was queued for the SDRAM and none of its words reached it
    if (watched_writes != 0) begin
      tb_error($sformatf("premise not met: %0d WRITEs of load 65 (page 13, slots 13 to 20) reached the SDRAM pads before the sdram reset took effect",
                         watched_writes));
      premise_met = 1'b0;
    end
    if (!entered_order_before_reset()) begin
      tb_error($sformatf("premise not met: load 65 entered the command order %0d times, the reset reached the memory path %0d times, not in that order",
                         order_entries, reset_events));
      premise_met = 1'b0;
    end
    tb_note($sformatf("load 65 entered the command order %0d ns before the sdram reset reached the memory path, %0d page READs before and %0d after the reset",
                      (reset_event_time - order_entry_time) / 1000, reads_before_reset, reads_after_reset));

    // dropped and never acknowledged
    agent.wait_tag(load.tag, 20_000_000, arrived);
    tb_check(load.ack_status < 0, $sformatf("load 65 answered with LOAD_ACK status %0d after the sdram reset dropped it",
                                            load.ack_status));
    expect_load_sequences(65, "after the sdram reset");
    agent.read_register(ENGINE_STATUS_0 + 32'h20, value);
    tb_check(value[1:0] == 1 && held.result == null,
             $sformatf("ENGINE_STATUS_1 0x%08h with engine 1 disabled, its step should be held", value));

    // engine 1 released
    agent.write_register(CONTROL, 32'h0000_0003);
    if (premise_met) begin
      finish_step(held, SCORED, 1'b0, 0, 1_000_000_000);
      finish_step(running, SCORED | UNCORRECTABLE, 1'b0, 0, 2_000_000_000);
    end else begin
      agent.wait_step(held, 1_000_000_000);
      agent.wait_step(running, 2_000_000_000);
    end
    tb_note($sformatf("engine 1 status 0x%02h, engine 0 status 0x%02h", held.result == null ? 0 : held.result.status,
                      running.result == null ? 0 : running.result.status));

    expect_load_sequences(65, "at the end");
    tb_check(late_writes == 0 && stray_writes == 0,
             $sformatf("%0d WRITEs of the dropped load and %0d other WRITEs at the pads after the load", late_writes,
                       stray_writes));
    load_watch = 1'b0;
    if (load.ack_status < 0) agent.outstanding.delete(load.tag);
  endtask

  // Rounds of one held engine 1 step over a load's keys, a load of 1 to 32 keys and a soft sdram
  // reset 0 to 6 us behind it, while engine 0 reads pages that no load touches. Whether the load
  // wrote anything is read from the pads, and the held step must report a conflict exactly when a
  // WRITE of the load reached them. A cut load leaves its page torn, so the keys a written round's
  // step is compared with are read back from the SDRAM model.
  task automatic test_load_drop_conflict_sweep();
    int rounds = 24;
    int gaps[$];
    int unwritten = 0;
    int written = 0;
    int dropped_in_order = 0;
    int cut = 0;
    int whole_unacknowledged = 0;
    int acknowledged = 0;

`ifdef NETLIST
    tb_error("load_drop_conflict_sweep needs the memory path's load and reset events, which the netlist does not keep");
    return;
`endif
    if ($value$plusargs("load_drop_rounds=%d", rounds)) ;
    bring_up();
    configure_default_banks();
    load_pages(0, 8);
    load_pages(16, rounds);

    // one reset gap from each of the rounds' equal shares of 0 to 750 byte times (6 us)
    for (int round = 0; round < rounds; round++)
      gaps.push_back(round * 750 / rounds + $urandom_range(0, 750 / rounds - 1));
    gaps.shuffle();

    for (int round = 0; round < rounds; round++) begin
      step_request held;
      step_request running;
      key_load load;
      ether_frame frame;
      logic [31:0] dependency = next_sequence - 1;
      logic [31:0] value;
      logic [31:0] expected_status;
      int page = 16 + round;
      int count = round == 0 ? 1 : round == 1 ? 32 : $urandom_range(1, 32);
      int slot = $urandom_range(0, 32 - count);
      int load_gap = $urandom_range(250, 5000);
      int tag;
      int status;
      int changed_words = 0;
      int maxima[8];
      longint unsigned sums[8];
      int window[256];
      bit later;
      bit arrived;
      bit load_written;
      string outcome;
      string order;

      // held step, reads and the load
      agent.write_register(CONTROL, 32'h0000_0001);
      held = new_step(1, 1, page, $urandom_range(slot + count, 32));
      running = new_step(0, 0, 0, 256);
      agent.send_step(held);
      agent.send_step(running);

      watch_load(page, slot, count, dependency + 1);
      load = random_load(dependency + 1, 32 * page + slot, count);
      frame = agent.load_frame(load);
      frame.stall_before = load_gap;
      load.sent_time = $time;
      agent.send_frame(frame);
      agent.post_register(1'b1, CONTROL, 32'h0000_0201, tag, gaps[round]);
      agent.collect_register(tag, 1'b1, 100_000_000, value, status);
      tb_check(status == 0, $sformatf("round %0d: CONTROL write with the sdram reset gives status %0d", round, status));
      wait_reinitialised($sformatf("round %0d", round));
      agent.wait_tag(load.tag, 20_000_000, arrived);

      // a load is acknowledged only once all its words are at the pads, and otherwise rolled back
      load_written = watched_writes > 0;
      if (load.ack_status == 0) begin
        tb_check(watched_writes == 9 * count, $sformatf("round %0d: load %0d acknowledged with %0d of its %0d WRITEs at the pads",
                                                        round, load.sequence_number, watched_writes, 9 * count));
        next_sequence = dependency + 2;
        acknowledged++;
      end else begin
        tb_check(load.ack_status < 0, $sformatf("round %0d: load %0d answered with status %0d", round,
                                                load.sequence_number, load.ack_status));
        agent.outstanding.delete(load.tag);
        next_sequence = dependency + 1;
        if (watched_writes == 9 * count) whole_unacknowledged++;
        else if (load_written) cut++;
      end
      expect_load_sequences(next_sequence, $sformatf("round %0d after the sdram reset", round));

      // the SDRAM changes only where a WRITE reached it, and a dropped load's words become the
      // newest version of their keys, since the held step reads them after the reset
      for (int k = 0; k < count; k++) begin
        int key = 32 * page + slot + k;
        logic [287:0] stored = sdram_record(key);
        logic [287:0] newest = newest_record(key);
        for (int w = 0; w < 9; w++) changed_words += stored[32*w +: 32] != newest[32*w +: 32];
        if (load_written && load.ack_status != 0 && stored != newest) scoreboard.key_written(key, dependency + 1, stored);
      end
      if (!load_written)
        tb_check(changed_words == 0, $sformatf("round %0d: %0d words of the load's keys changed with no WRITE at the pads",
                                               round, changed_words));

      agent.read_register(ENGINE_STATUS_0 + 32'h20, value);
      tb_check(value[1:0] == 1 && held.result == null,
               $sformatf("round %0d: ENGINE_STATUS_1 0x%08h with engine 1 disabled, its step should be held", round, value));
      agent.write_register(CONTROL, 32'h0000_0003);

      // held step against the pads
      expected_status = load_written ? SCORED | LOAD_CONFLICT : SCORED;
      finish_step(held, expected_status, load_written, 0, 1_000_000_000);
      if (load_written && held.result != null && held.result.status == expected_status
          && scoreboard.expected_step(held, 1'b1, maxima, sums, window, later))
        void'(scoreboard.scores_match(held, maxima, sums, window, 1'b1));

      // engine 0 reads none of the loaded pages, and its reads in flight at the reset give bit 4
      agent.wait_step(running, 1_000_000_000);
      if (running.result != null)
        scoreboard.check_step(running, running.result.status[4] ? SCORED | UNCORRECTABLE : SCORED);
      tb_check(late_writes == 0 && stray_writes == 0,
               $sformatf("round %0d: %0d WRITEs of the dropped load after the reset and %0d other WRITEs at the pads",
                         round, late_writes, stray_writes));
      load_watch = 1'b0;

      if (load_written) written++;
      else unwritten++;
      if (!load_written && entered_order_before_reset()) dropped_in_order++;
      if (load.ack_status == 0) outcome = "written and acknowledged";
      else if (!load_written) outcome = "not written";
      else if (watched_writes == 9 * count) outcome = "written whole, not acknowledged";
      else outcome = "cut";
      if (order_entries == 0) order = "never entered the command order";
      else order = $sformatf("entered the command order %0d ns before the reset", (reset_event_time - order_entry_time) / 1000);
      if (load_written) order = $sformatf("%s, first WRITE %0d ns after", order, (first_write_time - order_entry_time) / 1000);
      tb_note($sformatf("round %0d: %0d keys at page %0d slot %0d, %0d ns after engine 0's step, reset %0d ns behind it, %s, %0d of %0d WRITEs at the pads, %s; engine 1 0x%02h, engine 0 0x%02h",
                        round, count, page, slot, load_gap * 8, gaps[round] * 8, order, watched_writes, 9 * count,
                        outcome, held.result == null ? 0 : held.result.status,
                        running.result == null ? 0 : running.result.status));
    end

    tb_note($sformatf("%0d rounds: %0d loads wrote to the SDRAM (%0d acknowledged, %0d cut, %0d whole and not acknowledged), %0d wrote nothing (%0d of them dropped from the command order)",
                      rounds, written, acknowledged, cut, whole_unacknowledged, unwritten, dropped_in_order));
    tb_check(written > 0, $sformatf("none of %0d rounds had a WRITE of its load at the pads", rounds));
    tb_check(unwritten > 0, $sformatf("every one of %0d rounds had a WRITE of its load at the pads", rounds));
    tb_check(dropped_in_order > 0, $sformatf("no load of %0d rounds was dropped from the command order unwritten", rounds));
  endtask

  // engine 1's page fetches, sampled mid-cycle
  int engine_1_fetches;
  longint engine_1_fetch_time;

`ifndef NETLIST
  always @(negedge core_clk) begin
    if (load_watch && dut.core_rst_n === 1'b1 && dut.fetch_valid[1] === 1'b1 && dut.fetch_ready[1] === 1'b1) begin
      if (engine_1_fetches == 0) engine_1_fetch_time = $time;
      engine_1_fetches++;
    end
  end
`endif

  // Engine 0 reads pages 16 to 31, which keeps four page reads in flight, so load 33 to page 13 enters
  // the command order while engine 1's fetch of page 13 waits, and that read enters behind it. PLL B
  // then loses lock for 60 us before any WRITE of load 33 reaches the pads. The poisoned page fills and
  // engine 1 scores it while the domain is still in reset, so the load's conflict must be decided at
  // the abort, not when the handshake ends.
  task automatic test_load_drop_lock_loss();
    step_request held;
    step_request running;
    key_load load;
    ether_frame frame;
    longint deadline;
    bit arrived;

`ifdef NETLIST
    tb_error("load_drop_lock_loss watches the command order inside the RTL and does not run on a netlist");
    return;
`endif
    bring_up();
    configure_default_banks();
    load_pages(0, 32);
    expect_load_sequences(33, "after the first 32 loads");

    running = new_step(0, 0, 16, 512);
    agent.send_step(running);
    #4_000_000;
    held = new_step(1, 1, 13, 32);
    agent.send_step(held);
    #2_000_000;

    watch_load(13, 0, 8, 33);
    engine_1_fetches = 0;
    load = random_load(33, 32 * 13, 8);
    frame = agent.load_frame(load);
    load.sent_time = $time;
    agent.send_frame(frame);

    deadline = $time + 60_000_000;
    while (order_entries == 0 && $time < deadline) @(negedge core_clk);
    while (engine_1_fetches == 0 && $time < deadline) @(negedge core_clk);
    tb_check(order_entries == 1 && engine_1_fetches == 1 && order_entry_time < engine_1_fetch_time
             && watched_writes == 0,
             $sformatf("premise not met: load 33 in the order %0d times, engine 1 fetches %0d, %0d WRITEs at the pads",
                       order_entries, engine_1_fetches, watched_writes));

    pll_locked[1] = 1'b0;
    #60_000_000;
    tb_check(held.result != null, "premise not met: engine 1's step was not scored while PLL B was unlocked");
    pll_locked[1] = 1'b1;
    wait_memory_ready();

    agent.wait_tag(load.tag, 20_000_000, arrived);
    tb_check(load.ack_status < 0, "load 33 was acknowledged after the PLL B lock loss");
    if (load.ack_status < 0) agent.outstanding.delete(load.tag);
    agent.wait_step(held, 200_000_000);
    agent.wait_step(running, 400_000_000);
    tb_check(watched_writes == 0 && late_writes == 0,
             $sformatf("%0d WRITEs of load 33 at the pads before the reset and %0d after", watched_writes, late_writes));
    // the read of page 13 was committed before STATUS[7] was set and poisoned in flight, engine 0's
    // later reads were committed with the flag set
    if (held.result != null)
      tb_check(held.result.status == 32'h011, $sformatf("engine 1 status 0x%03h, expected 0x011", held.result.status));
    if (running.result != null)
      tb_check(running.result.status == 32'h211, $sformatf("engine 0 status 0x%03h, expected 0x211", running.result.status));
    load_watch = 1'b0;
    allow_missing_results = 1'b1;
  endtask
