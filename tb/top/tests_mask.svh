  // planted faults of the mask checks: scoreboard, request, rule, result, version or injection
  string mask_fault = "";

  task automatic mask_bring_up(input int pages);
    if ($value$plusargs("mask_fault=%s", mask_fault)) tb_note($sformatf("mask fault '%s' planted", mask_fault));
    scoreboard.mask_rule_fault = mask_fault == "rule";
    bring_up();
    configure_default_banks();
    if (pages > 0) load_pages(0, pages);
  endtask

  function automatic step_request masked_step(input int engine, input int bank, input int base_page, input int count,
                                              input logic [31:0] first_position, input logic [31:0] query_position,
                                              input bit causal, input bit sliding_window, input int sliding_length,
                                              input int window_first, input int window_count);
    step_request step = new_step(engine, bank, base_page, count);
    step.first_position = first_position;
    step.query_position = query_position;
    step.causal = causal;
    step.sliding_window = sliding_window;
    step.sliding_length = sliding_length;
    step.window_first = window_first;
    step.window_count = window_count;
    return step;
  endfunction

  // a wrong request flips the causal bit and lengthens the window by one, in the frame only
  task automatic send_masked(step_request step);
    if (mask_fault == "request") begin
      step.causal = !step.causal;
      step.sliding_length++;
    end
    agent.send_step(step);
    if (mask_fault == "request") begin
      step.causal = !step.causal;
      step.sliding_length--;
    end
  endtask

  task automatic finish_masked(step_request step, input logic [31:0] expected_status = SCORED,
                               input int expected_corrected = 0, input bit scores_defined = 1'b0);
    agent.wait_step(step);
    if (mask_fault == "scoreboard") begin
      step.causal = !step.causal;
      step.sliding_length++;
    end
    if (mask_fault == "result" && step.result != null) begin
      step.result.status ^= UNCORRECTABLE;
      step.result.maxima[0] ^= 1;
      step.result.corrected ^= 1;
      foreach (step.result.window[i]) step.result.window[i] ^= 1;
    end
    if (expected_status[0]) scoreboard.check_step(step, expected_status, 1'b0, expected_corrected, scores_defined);
    else scoreboard.check_rejected(step, expected_status);
  endtask

  task automatic run_masked(step_request step, input logic [31:0] expected_status = SCORED);
    send_masked(step);
    finish_masked(step, expected_status);
  endtask

  // two steps held at a time, each later one sent when the step two before it has returned
  task automatic run_in_pairs(ref step_request steps[$]);
    foreach (steps[i]) begin
      if (i >= 2) finish_masked(steps[i - 2]);
      send_masked(steps[i]);
    end
    for (int i = steps.size() - 2; i < steps.size(); i++) if (i >= 0) finish_masked(steps[i]);
  endtask

  // every masked step must have been checked against the rules, some also against their visible keys alone
  task automatic mask_summary(input int masked_steps, input int visible_steps);
    tb_check(scoreboard.masked_steps_checked == masked_steps,
             $sformatf("%0d masked steps checked against the mask rules, expected %0d", scoreboard.masked_steps_checked,
                       masked_steps));
    tb_check(scoreboard.visible_steps_checked == visible_steps,
             $sformatf("%0d masked steps checked against their visible keys alone, expected %0d",
                       scoreboard.visible_steps_checked, visible_steps));
  endtask

  task automatic test_mask_causal();
    logic [31:0] first = 32'd5000;
    mask_bring_up(6);

    // query inside the step, at a page boundary, at the first key and at the last key
    run_masked(masked_step(0, 0, 0, 80, first, first + 45, 1, 0, 0, 40, 12));
    run_masked(masked_step(1, 1, 3, 64, first, first + 31, 1, 0, 0, 24, 16));
    run_masked(masked_step(0, 1, 3, 64, first, first, 1, 0, 0, 0, 4));
    run_masked(masked_step(1, 0, 0, 70, first, first + 69, 1, 0, 0, 60, 10));
    mask_summary(4, 3);
  endtask

  task automatic test_mask_window();
    logic [31:0] first = 32'd12000;
    mask_bring_up(6);

    // old keys masked, keys after the query visible, and the longest window
    run_masked(masked_step(0, 0, 0, 96, first, first + 95, 0, 1, 64, 28, 8));
    run_masked(masked_step(1, 1, 3, 70, first, first + 40, 0, 1, 10, 25, 20));
    run_masked(masked_step(0, 1, 3, 40, first, first + 39, 0, 1, 65535, 0, 8));
    mask_summary(3, 1);
  endtask

  task automatic test_mask_causal_window();
    logic [31:0] first = 32'd800;
    mask_bring_up(6);
    run_masked(masked_step(0, 0, 0, 100, first, first + 70, 1, 1, 39, 28, 32));
    run_masked(masked_step(1, 1, 4, 48, first, first + 20, 1, 1, 5, 10, 16));
    run_masked(masked_step(1, 0, 0, 64, first, first + 100, 1, 1, 40, 56, 8));
    mask_summary(3, 1);
  endtask

  // a fully masked step leaves the initial state, also in a slot whose previous step was scored
  task automatic test_mask_all();
    logic [31:0] first = 32'd3000;
    step_request steps[$];
    mask_bring_up(4);
    steps.push_back(masked_step(0, 0, 0, 40, first, first + 39, 0, 0, 0, 0, 8));
    steps.push_back(masked_step(0, 1, 1, 40, first, first + 39, 1, 0, 0, 0, 8));
    steps.push_back(masked_step(0, 0, 0, 40, first, first - 1, 1, 0, 0, 0, 32));
    steps.push_back(masked_step(0, 1, 2, 40, first, first + 100, 0, 1, 8, 8, 8));
    steps.push_back(masked_step(0, 0, 1, 33, first, first + 40, 1, 1, 7, 25, 8));
    steps.push_back(masked_step(0, 1, 2, 40, first, first + 39, 0, 0, 0, 30, 10));
    foreach (steps[i]) run_masked(steps[i]);

    // the same on engine 1 with the steps queued back to back
    for (int i = 0; i < 4; i++) steps[i] = masked_step(1, i % 2, i % 3, 40, first, first - 1 - i, 1, i % 2, 1, 0, 32);
    for (int i = 0; i < 4; i += 2) begin
      send_masked(steps[i]);
      send_masked(steps[i + 1]);
      finish_masked(steps[i]);
      finish_masked(steps[i + 1]);
    end
    mask_summary(8, 0);
  endtask

  // a masked first key must not leave the slot's previous state behind for the second key
  task automatic test_mask_first_key();
    logic [31:0] first = 32'd7000;
    step_request steps[$];
    mask_bring_up(5);
    steps.push_back(masked_step(0, 0, 0, 64, first, first + 63, 0, 0, 0, 0, 4));
    steps.push_back(masked_step(0, 1, 2, 64, first, first + 63, 0, 0, 0, 0, 4));
    steps.push_back(masked_step(0, 0, 1, 40, first, first + 20, 0, 1, 20, 0, 8));
    steps.push_back(masked_step(0, 1, 2, 40, first, first + 32'h8000_0000, 1, 0, 0, 0, 8));
    steps.push_back(masked_step(0, 0, 0, 64, first, first + 50, 0, 1, 48, 0, 6));
    run_in_pairs(steps);
    run_masked(masked_step(1, 1, 3, 33, first, first + 32, 1, 1, 32, 0, 4));
    mask_summary(4, 0);
  endtask

  task automatic test_mask_window_scores();
    logic [31:0] first = 32'd2500;
    mask_bring_up(4);

    // masked keys on both sides of the visible ones, the window at the first key and a window of one
    run_masked(masked_step(0, 0, 0, 64, first, first + 40, 1, 1, 16, 16, 32));
    run_masked(masked_step(1, 1, 2, 64, first, first + 63, 0, 1, 32, 20, 32));
    run_masked(masked_step(0, 1, 1, 50, first, first + 10, 1, 0, 0, 0, 32));
    run_masked(masked_step(1, 0, 0, 50, first, first + 10, 1, 0, 0, 11, 1));
    run_masked(masked_step(0, 0, 0, 50, first, first + 10, 1, 0, 0, 10, 1));
    mask_summary(5, 4);
  endtask

  task automatic test_mask_length_one();
    logic [31:0] first = 32'd9000;
    mask_bring_up(4);

    // only the key at the query is visible, or with the window alone every key from the query on
    run_masked(masked_step(0, 0, 0, 40, first, first + 20, 1, 1, 1, 16, 8));
    run_masked(masked_step(1, 1, 0, 40, first, first + 20, 0, 1, 1, 16, 8));
    run_masked(masked_step(0, 1, 2, 40, first, first, 1, 1, 1, 0, 4));
    run_masked(masked_step(1, 0, 1, 64, first, first + 32, 0, 1, 1, 28, 8));
    mask_summary(4, 2);
  endtask

  // positions across 2^32, and distances across 2^31 in both directions
  task automatic test_mask_wrap();
    mask_bring_up(4);
    run_masked(masked_step(0, 0, 0, 96, 32'hFFFF_FFD0, 32'h0000_0010, 1, 1, 50, 10, 32));
    run_masked(masked_step(1, 1, 0, 40, 32'hFFFF_FFF0, 32'h0000_0005, 1, 0, 0, 16, 12));
    run_masked(masked_step(0, 1, 1, 40, 32'h1000_0000, 32'h9000_0000, 1, 0, 0, 0, 8));
    run_masked(masked_step(1, 0, 1, 40, 32'h1000_0000, 32'h9000_0000, 0, 1, 1000, 0, 8));
    run_masked(masked_step(0, 0, 2, 2, 32'h2000_0000, 32'h2000_FFFF, 1, 1, 65535, 0, 2));
    run_masked(masked_step(1, 1, 2, 64, 32'hFFFF_FFE0, 32'h7FFF_FFFF, 0, 1, 65535, 30, 4));
    mask_summary(6, 3);
  endtask

  // W = 0 sent to an engine that holds two steps gets the bad argument alone, because the host port
  // checks the arguments before the queue. Valid steps sent just before and after it are refused as
  // queue full, and the held steps score once the load they wait for is written
  task automatic test_mask_full_queue();
    logic [31:0] first = 32'd4000;
    logic [31:0] last;
    logic [31:0] status;
    step_request held[2][$];
    mask_bring_up(3);
    for (int engine = 0; engine < 2; engine++) begin
      held[engine].push_back(masked_step(engine, engine, 3, 32, first, first + 20, 1, 0, 0, 8, 16));
      held[engine].push_back(masked_step(engine, 1 - engine, 3, 32, first, first + 31, 0, 1, 10, 16, 16));
      foreach (held[engine][i]) begin
        held[engine][i].depends_on = next_sequence;
        send_masked(held[engine][i]);
      end
    end
    agent.expect_register(ENGINE_STATUS_0, 32'h3, 2);
    agent.expect_register(ENGINE_STATUS_0 + 32'h20, 32'h3, 2);

    for (int engine = 0; engine < 2; engine++) begin
      run_masked(masked_step(engine, 0, 0, 40, first, first + 20, 0, 1, 10, 0, 8), QUEUE_FULL);
      run_masked(masked_step(engine, 0, 0, 40, first, first + 39, 0, 1, 0, 0, 8), BAD_ARGUMENT);
      run_masked(masked_step(engine, 1, 1, 64, first, first + 20, 1, 1, 0, 16, 8), BAD_ARGUMENT);
      run_masked(masked_step(engine, 1, 0, 40, first, first + 20, 1, 0, 0, 0, 8), QUEUE_FULL);
    end
    agent.expect_register(ENGINE_STATUS_0, 32'h3, 2);
    agent.expect_register(ENGINE_STATUS_0 + 32'h20, 32'h3, 2);

    // the held steps are untouched by the rejections
    load_keys(32 * 3, 32, 0, last);
    for (int engine = 0; engine < 2; engine++) foreach (held[engine][i]) finish_masked(held[engine][i]);
    for (int engine = 0; engine < 2; engine++) begin
      agent.read_register(ENGINE_STATUS_0 + 32'h20 * engine, status);
      tb_check(status[1:0] == 0 && status[31:16] == 2,
               $sformatf("engine %0d holds %0d steps and completed %0d, expected 0 and 2", engine, status[1:0],
                         status[31:16]));
    end
    mask_summary(4, 2);
  endtask

  // W = 0 with the window bit is a bad argument; without it the length and the reserved bits are ignored.
  // +mask_full_queue sends it to a full queue instead
  task automatic test_mask_bad_length();
    logic [31:0] first = 32'd4000;
    step_request step;
    if ($test$plusargs("mask_full_queue")) begin
      test_mask_full_queue();
      return;
    end
    mask_bring_up(3);
    run_masked(masked_step(0, 0, 0, 40, first, first + 39, 0, 1, 0, 0, 8), BAD_ARGUMENT);
    run_masked(masked_step(1, 1, 0, 40, first, first + 20, 1, 1, 0, 0, 8), BAD_ARGUMENT);
    agent.expect_register(ENGINE_STATUS_0, 32'h3, 0);
    agent.expect_register(ENGINE_STATUS_0 + 32'h20, 32'h3, 0);

    step = masked_step(0, 1, 0, 40, first, first + 20, 0, 0, 16'h1234, 0, 32);
    step.reserved_bits = 13'h1FFF;
    run_masked(step);
    run_masked(masked_step(1, 0, 0, 40, first, first + 20, 1, 0, 0, 16, 8));
    run_masked(masked_step(0, 0, 1, 40, first, first + 20, 0, 1, 65535, 16, 8));
    step = masked_step(1, 1, 0, 64, first, first + 40, 1, 1, 9, 28, 16);
    step.reserved_bits = 13'h0AAA;
    run_masked(step);
    mask_summary(3, 2);
  endtask

  task automatic test_mask_version();
    logic [31:0] value;
    mask_bring_up(0);
    agent.read_register(VERSION, value);
    if (mask_fault == "version") value ^= 32'h0000_0100;
    tb_check(value == 32'h0001_0404, $sformatf("VERSION reads 0x%08h, expected 0x00010404", value));
    agent.expect_register(ID, 32'hFFFF_FFFF, 32'h5A77_0001);
  endtask

  // SECDED still reads masked keys: a double error in one is flagged and a single error counted, while
  // the scores leave it out
  task automatic test_mask_uncorrectable();
    logic [31:0] first = 32'd6000;
    step_request step;
    mask_bring_up(4);

    // first fetches of each engine fill ring slots from 0
    if (mask_fault != "injection") arm_injection(0, store_address(0, 4, 1), 9, 30, 1'b1);
    step = masked_step(0, 0, 0, 64, first, first + 50, 1, 1, 40, 0, 16);
    send_masked(step);
    finish_masked(step, SCORED | UNCORRECTABLE, 0, 1'b1);
    agent.expect_register(UNCORRECTABLE_COUNT_0, 32'hFFFF_FFFF, 1);

    if (mask_fault != "injection") arm_injection(1, store_address(1, 7, 6), 12, 0, 1'b0);
    step = masked_step(1, 1, 0, 64, first, first + 30, 1, 0, 0, 32, 16);
    send_masked(step);
    finish_masked(step, SCORED | CORRECTED, 1);
    agent.expect_register(CORRECTED_COUNT_0 + 4, 32'hFFFF_FFFF, 1);
    agent.expect_register(UNCORRECTABLE_COUNT_0 + 4, 32'hFFFF_FFFF, 0);

    // the flag stays with its step
    run_masked(masked_step(0, 1, 2, 64, first, first + 50, 1, 1, 40, 0, 16));
    agent.expect_register(UNCORRECTABLE_COUNT_0, 32'hFFFF_FFFF, 1);
    mask_summary(3, 1);
  endtask

  // steps with different masks held together in both slots of each engine
  task automatic test_mask_queued();
    logic [31:0] first = 32'd15000;
    step_request steps[2][$];
    mask_bring_up(8);
    for (int engine = 0; engine < 2; engine++) begin
      steps[engine].push_back(masked_step(engine, engine, 0, 64, first, first + 31, 1, 0, 0, 24, 16));
      steps[engine].push_back(masked_step(engine, 1 - engine, 2, 40, first, first + 39, 0, 1, 20, 10, 16));
      steps[engine].push_back(masked_step(engine, engine, 4, 64, first, first + 48, 1, 1, 17, 28, 24));
      steps[engine].push_back(masked_step(engine, 1 - engine, 6, 50, first, first + 49, 0, 0, 0, 40, 10));
      steps[engine].push_back(masked_step(engine, engine, 0, 40, first, first - 5, 1, 0, 0, 0, 8));
    end
    for (int engine = 0; engine < 2; engine++) begin
      send_masked(steps[engine][0]);
      send_masked(steps[engine][1]);
    end

    // each later step takes the slot of the step two before it while the one between still runs
    for (int i = 2; i < 5; i++)
      for (int engine = 0; engine < 2; engine++) begin
        finish_masked(steps[engine][i - 2]);
        send_masked(steps[engine][i]);
      end
    for (int i = 3; i < 5; i++) for (int engine = 0; engine < 2; engine++) finish_masked(steps[engine][i]);
    mask_summary(8, 4);
  endtask
