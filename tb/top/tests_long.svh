  // keys for long runs go straight into the sdram model, as sequence 0
  task automatic prepare_pages(input int first_page, input int pages);
    for (int page = first_page; page < first_page + pages; page++) begin
      for (int slot = 0; slot < 32; slot++) begin
        logic [287:0] record = stimulus::random_record(0);
        sdram_write_record(page, slot, record);
        scoreboard.key_written(32 * page + slot, 32'd0, record);
      end
    end
    tb_note($sformatf("pages %0d to %0d written into the sdram model directly", first_page, first_page + pages - 1));
  endtask

  // full-rate loads into pages that no step reads, until stopped
  bit background_loads = 0;
  int background_frames = 0;

  task automatic run_background_loads(input int first_page, input int pages);
    int page = first_page;
    while (background_loads) begin
      if (to_phy.size() < 2) begin
        key_load load = random_load(next_sequence, 32 * page, 32);
        next_sequence++;
        agent.send_load(load);
        background_frames++;
        page = page + 1 == first_page + pages ? first_page : page + 1;
      end
      #1_000_000;
    end
  endtask

  // rate from result arrivals, which leave out the first step of each engine
  task automatic report_rates(ref step_request steps[2][$], input real target_keys, input real ceiling_bytes);
    real rate = 0.0;
    real window = 0.0;
    real bytes;
    longint start_time = 0;
    longint end_time = 0;
    for (int engine = 0; engine < 2; engine++) begin
      longint keys = 0;
      int last = steps[engine].size() - 1;
      if (last < 1 || steps[engine][0].result == null || steps[engine][last].result == null) begin
        tb_error($sformatf("engine %0d has too few results to measure a rate", engine));
        return;
      end
      for (int i = 1; i <= last; i++) keys += steps[engine][i].key_count;
      rate += real'(keys) * 1.0e12 / real'(steps[engine][last].result.arrival - steps[engine][0].result.arrival);
      if (engine == 0 || steps[engine][0].result.arrival < start_time) start_time = steps[engine][0].result.arrival;
      if (steps[engine][last].result.arrival > end_time) end_time = steps[engine][last].result.arrival;
    end
    window = real'(end_time - start_time);
    bytes = real'(sdram_bytes_between(start_time, end_time)) * 1.0e12 / window;
    $display("RATE keys per second %0.4f M against %0.4f M at 40 MHz", rate / 1.0e6, target_keys / 1.0e6);
    $display("RATE sdram use %0.1f MB/s against %0.1f MB/s (%0.1f%% of 500 MB/s), window %0.1f us",
             bytes / 1.0e6, ceiling_bytes / 1.0e6, bytes / 5.0e6, window / 1.0e6);
    tb_check(rate >= target_keys, $sformatf("scoring rate %0.4f M keys/s below %0.4f M", rate / 1.0e6, target_keys / 1.0e6));
    tb_check(bytes <= ceiling_bytes, $sformatf("sdram use %0.1f MB/s above %0.1f MB/s", bytes / 1.0e6, ceiling_bytes / 1.0e6));
  endtask

  // keep two steps queued on each engine until every step is sent
  task automatic stream_steps(ref step_request steps[2][$]);
    int sent[2];
    int done[2];
    while (done[0] < steps[0].size() || done[1] < steps[1].size()) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (sent[engine] < steps[engine].size() && sent[engine] - done[engine] < 2) begin
          agent.send_step(steps[engine][sent[engine]]);
          sent[engine]++;
        end
        if (done[engine] < sent[engine] && steps[engine][done[engine]].result != null) begin
          wait_dependency(steps[engine][done[engine]]);
          scoreboard.check_step(steps[engine][done[engine]], SCORED);
          done[engine]++;
        end
      end
      #2_000_000;
    end
  endtask

  task automatic test_long_context();
    step_request steps[2][$];
    int count = 3;
    int value;
    if ($value$plusargs("long_steps=%d", value)) count = value;
    bring_up();
    configure_default_banks();
    prepare_pages(0, 1024);
    agent.reply_timeout_ps = 64'd100_000_000_000;

    for (int engine = 0; engine < 2; engine++) begin
      for (int i = 0; i < count; i++) begin
        step_request step = new_step(engine, engine, 0, 32768);
        steps[engine].push_back(step);
      end
    end
    background_loads = 1'b1;
    fork
      run_background_loads(2048, 256);
    join_none
    stream_steps(steps);
    background_loads = 1'b0;
    tb_note($sformatf("%0d full-size loads sent beside the steps", background_frames));
    report_rates(steps, 5.0e6, 350.0e6);
    agent.wait_acknowledged(next_sequence - 1);
  endtask

  task automatic test_decode_growth();
    step_request steps[2][$];
    int count = 24;
    int first = 1000;
    int value;
    if ($value$plusargs("decode_steps=%d", value)) count = value;
    bring_up();
    configure_default_banks();
    prepare_pages(0, (first + count + 31) / 32);
    agent.reply_timeout_ps = 64'd100_000_000_000;

    // one more key a step, each step with its own query at the next position
    for (int engine = 0; engine < 2; engine++) begin
      for (int i = 0; i < count; i++) begin
        step_request step = new_step(engine, engine, 0, first + i);
        step.first_position = 0;
        step.query_position = first + i;
        steps[engine].push_back(step);
      end
    end
    stream_steps(steps);
    report_rates(steps, 5.0e6, 350.0e6);
  endtask
