  // performance counter registers
  localparam logic [31:0] PERF_CONTROL = 32'h0200;
  localparam logic [31:0] PERF_CYCLE_COUNT = 32'h0208;
  localparam logic [31:0] PERF_ENGINE_BASE = 32'h0210;
  localparam logic [31:0] PERF_ENGINE_STRIDE = 32'h0048;
  localparam logic [31:0] PERF_STEPS_COMPLETED = 32'h02A0;
  localparam logic [31:0] PERF_PAGE_READS = 32'h02A8;
  localparam logic [31:0] PERF_PAGE_READ_LATENCY_LARGEST = 32'h02AC;
  localparam logic [31:0] PERF_REFRESHES = 32'h02B0;
  localparam logic [31:0] PERF_PAGE_READ_WORDS = 32'h02B8;
  localparam logic [31:0] PERF_LOAD_WRITE_WORDS = 32'h02C0;
  localparam logic [31:0] PERF_PAGE_READ_LATENCY_SUM = 32'h02C8;
  localparam logic [31:0] PERF_RX_FRAMES = 32'h02D0;
  localparam logic [31:0] PERF_TX_FRAMES = 32'h02D8;
  localparam logic [31:0] PERF_RX_DROPPED_FILTER = 32'h02E0;
  localparam logic [31:0] PERF_RX_DROPPED_FULL = 32'h02E8;
  localparam logic [31:0] PERF_RX_DROPPED_ERROR = 32'h02F0;
  localparam logic [31:0] PERF_RX_DROPPED_CHECKSUM = 32'h02F8;

  localparam longint CORE_PERIOD_PS = 25000;

  // a crossed event is in every snapshot 10 core cycles after it shows at the pins. The window
  // around a snapshot or clear in which an event may fall either side is widened by a cycle each way,
  // because the sdram model sees a command a few ns after the device's pins
  localparam longint CROSSING_WINDOW_PS = 11 * CORE_PERIOD_PS;

  class counter_register;
    string name;
    logic [31:0] address;
    bit wide;
  endclass

  // the cycle and time of a snapshot, clear or core reset end, with the core-domain counts there
  class counter_mark;
    longint cycle;
    longint time_ps;
    bit is_reset;
    longint page_reads;
    longint latency_sum;
    longint latency_largest;
  endclass

  counter_register counter_registers[$];
  counter_mark counter_baseline;
  counter_mark counter_snapshots[$];
  longint counter_fetches[$];
  longint counter_page_reads;
  longint counter_latency_sum;
  longint counter_latency_largest;
  bit counter_in_reset = 1'b1;
  bit counter_reset_seen = 1'b0;
  int counter_core_resets;

  function automatic void add_counter(input string name, input logic [31:0] address, input bit wide);
    counter_register entry = new;
    entry.name = name;
    entry.address = address;
    entry.wide = wide;
    counter_registers.push_back(entry);
  endfunction

  function automatic void build_counter_table();
    string classes[7] = '{"SCORING", "IDLE", "PAGE_WAIT", "DEPENDENCY_WAIT", "CONSTANT_WAIT", "BACKPRESSURE",
                          "OVERHEAD"};
    if (counter_registers.size() != 0) return;
    add_counter("CYCLE_COUNT", PERF_CYCLE_COUNT, 1'b1);
    for (int e = 0; e < 2; e++) begin
      logic [31:0] base = PERF_ENGINE_BASE + PERF_ENGINE_STRIDE * e;
      foreach (classes[c]) add_counter($sformatf("%s_%0d", classes[c], e), base + 8 * c, 1'b1);
      add_counter($sformatf("KEYS_SCORED_%0d", e), base + 32'h38, 1'b1);
      add_counter($sformatf("KEYS_MASKED_%0d", e), base + 32'h40, 1'b1);
      add_counter($sformatf("STEPS_COMPLETED_%0d", e), PERF_STEPS_COMPLETED + 4 * e, 1'b0);
    end
    add_counter("PAGE_READS", PERF_PAGE_READS, 1'b0);
    add_counter("PAGE_READ_LATENCY_LARGEST", PERF_PAGE_READ_LATENCY_LARGEST, 1'b0);
    add_counter("REFRESHES", PERF_REFRESHES, 1'b0);
    add_counter("PAGE_READ_WORDS", PERF_PAGE_READ_WORDS, 1'b1);
    add_counter("LOAD_WRITE_WORDS", PERF_LOAD_WRITE_WORDS, 1'b1);
    add_counter("PAGE_READ_LATENCY_SUM", PERF_PAGE_READ_LATENCY_SUM, 1'b1);
    add_counter("RX_FRAMES", PERF_RX_FRAMES, 1'b1);
    add_counter("TX_FRAMES", PERF_TX_FRAMES, 1'b1);
    add_counter("RX_DROPPED_FILTER", PERF_RX_DROPPED_FILTER, 1'b1);
    add_counter("RX_DROPPED_FULL", PERF_RX_DROPPED_FULL, 1'b1);
    add_counter("RX_DROPPED_ERROR", PERF_RX_DROPPED_ERROR, 1'b1);
    add_counter("RX_DROPPED_CHECKSUM", PERF_RX_DROPPED_CHECKSUM, 1'b1);
  endfunction

`ifndef NETLIST
  // core-domain events and the register bus, sampled on the free-running core clock
  always @(posedge core_clk) begin
    longint cycle;
    cycle = $time / CORE_PERIOD_PS;
    // with random initial values the reset output can read high before the reset is first asserted
    if (dut.core_rst_n !== 1'b1) begin
      counter_in_reset = 1'b1;
      counter_reset_seen = 1'b1;
    end else if (counter_reset_seen) begin
      if (counter_in_reset) begin
        counter_in_reset = 1'b0;
        counter_core_resets++;
        counter_baseline = new;
        counter_baseline.cycle = cycle;
        counter_baseline.time_ps = $time - CORE_PERIOD_PS;
        counter_baseline.is_reset = 1'b1;
        counter_snapshots.delete();
        counter_fetches.delete();
        counter_page_reads = 0;
        counter_latency_sum = 0;
        counter_latency_largest = 0;
        for (int e = 0; e < 2; e++) tb_rate_pkg::classifier(e).restart(cycle);
      end

      // page reads: the n-th fill of either engine belongs to the n-th fetch handshake
      for (int e = 0; e < 2; e++) if (dut.fetch_valid[e] && dut.fetch_ready[e]) counter_fetches.push_back(cycle);
      for (int e = 0; e < 2; e++)
        if (dut.page_fill_done_valid[e]) begin
          longint latency;
          if (counter_fetches.size() == 0) begin
            tb_error("counters: page fill with no fetch handshake before it");
            continue;
          end
          latency = cycle - counter_fetches.pop_front();
          counter_page_reads++;
          counter_latency_sum += latency;
          if (latency > counter_latency_largest) counter_latency_largest = latency;
        end

      // snapshot, then clear, as the request cycle orders them
      if (dut.reg_valid && dut.reg_write && dut.reg_address == PERF_CONTROL[15:0]) begin
        if (dut.reg_write_data[0]) begin
          counter_mark snapshot;
          snapshot = new;
          snapshot.cycle = cycle;
          snapshot.time_ps = $time;
          snapshot.page_reads = counter_page_reads;
          snapshot.latency_sum = counter_latency_sum;
          snapshot.latency_largest = counter_latency_largest;
          counter_snapshots.push_back(snapshot);
          for (int e = 0; e < 2; e++) tb_rate_pkg::classifier(e).mark(cycle);
        end
        if (dut.reg_write_data[1]) begin
          counter_baseline = new;
          counter_baseline.cycle = cycle;
          counter_baseline.time_ps = $time;
          counter_page_reads = 0;
          counter_latency_sum = 0;
          counter_latency_largest = 0;
          for (int e = 0; e < 2; e++) tb_rate_pkg::classifier(e).mark(cycle);
        end
      end
    end
  end

  // each engine's boundary on its own clock, which runs while the engine holds a step or sends a result
  for (genvar e = 0; e < 2; e++) begin : g_counter_sample
    always @(posedge dut.engine_clk[e]) begin
      if (dut.core_rst_n && !counter_in_reset)
        tb_rate_pkg::classifier(e).sample($time / CORE_PERIOD_PS, dut.step_valid[e], dut.step_tag, dut.step_key_count,
                                          dut.step_depends_on, dut.written_sequence,
                                          dut.g_engine[e].engine.angle.key_strobe, dut.engine_enable[e],
                                          dut.g_engine[e].engine.angle.prepare_valid,
                                          dut.g_engine[e].engine.angle.prepare_ready,
                                          dut.g_engine[e].engine.angle.prepare_done, dut.result_valid[e],
                                          dut.result_ready[e], dut.result_data[e], dut.result_last[e],
                                          dut.fetch_valid[e] && dut.fetch_ready[e], dut.fetch_key_count[e],
                                          dut.page_fill_done_valid[e]);
    end
  end
`endif

  // events in a time list up to and including a time
  function automatic longint events_until(ref longint times[$], input longint time_ps);
    int index = times.size();
    while (index > 0 && times[index - 1] > time_ps) index--;
    return index;
  endfunction

  function automatic bit event_near(ref longint times[$], input longint time_ps);
    return events_until(times, time_ps + CORE_PERIOD_PS) != events_until(times, time_ps - CROSSING_WINDOW_PS);
  endfunction

  // a crossed event close to a snapshot or clear may fall either side of it
  function automatic string crossed_near(input longint time_ps);
    string names = "";
    if (event_near(sdram.read_times, time_ps)) names = {names, " READ"};
    if (event_near(sdram.write_times, time_ps)) names = {names, " WRITE"};
    if (event_near(sdram.refresh_times, time_ps)) names = {names, " REFRESH"};
    if (event_near(phy.receive_end_times, time_ps)) names = {names, " RX"};
    if (event_near(phy.transmit_end_times, time_ps)) names = {names, " TX"};
    return names;
  endfunction

  function automatic longint crossed_between(ref longint times[$], input counter_mark from, input counter_mark to);
    return events_until(times, to.time_ps) - events_until(times, from.time_ps);
  endfunction

  // every counter as the testbench counts it, over the cycles from the baseline up to the snapshot
  function automatic void expected_counters(input counter_mark snapshot, input counter_mark baseline,
                                            output longint values[string]);
    string classes[7] = '{"SCORING", "IDLE", "PAGE_WAIT", "DEPENDENCY_WAIT", "CONSTANT_WAIT", "BACKPRESSURE",
                          "OVERHEAD"};
    longint first_cycle = baseline.is_reset ? baseline.cycle : baseline.cycle + 1;
    values.delete();
    values["CYCLE_COUNT"] = snapshot.cycle - first_cycle + 1;
    for (int e = 0; e < 2; e++) begin
      tb_rate_pkg::cycle_classifier classifier = tb_rate_pkg::classifier(e);
      tb_rate_pkg::engine_counts at_snapshot;
      tb_rate_pkg::engine_counts at_baseline = new;
      tb_rate_pkg::held_step steps[$];
      longint masked = 0;
      if (!classifier.marked.exists(snapshot.cycle)) begin
        tb_error($sformatf("counters: engine %0d has not classified the snapshot cycle %0d", e, snapshot.cycle));
        continue;
      end
      at_snapshot = classifier.marked[snapshot.cycle];
      if (!baseline.is_reset) begin
        if (classifier.marked.exists(baseline.cycle)) at_baseline = classifier.marked[baseline.cycle];
        else tb_error($sformatf("counters: engine %0d has not classified the clear cycle %0d", e, baseline.cycle));
      end
      foreach (classes[c])
        values[$sformatf("%s_%0d", classes[c], e)] = at_snapshot.classes[c] - at_baseline.classes[c];
      values[$sformatf("KEYS_SCORED_%0d", e)] = at_snapshot.keys - at_baseline.keys;
      values[$sformatf("STEPS_COMPLETED_%0d", e)] = at_snapshot.steps_completed - at_baseline.steps_completed;

      // masked keys from each step's own request
      steps = classifier.finished;
      foreach (classifier.steps[i]) steps.push_back(classifier.steps[i]);
      foreach (steps[i]) begin
        step_request request;
        if (!agent.steps_by_tag.exists(steps[i].tag)) begin
          tb_error($sformatf("counters: engine %0d held a step with tag %0d that was never sent", e, steps[i].tag));
          continue;
        end
        request = agent.steps_by_tag[steps[i].tag];
        foreach (steps[i].issues[k])
          if (steps[i].issues[k] >= first_cycle && steps[i].issues[k] <= snapshot.cycle
              && key_masked(request.query_position, request.first_position, k, request.causal,
                            request.sliding_window, request.sliding_length))
            masked++;
      end
      values[$sformatf("KEYS_MASKED_%0d", e)] = masked;
    end

    values["PAGE_READS"] = snapshot.page_reads;
    values["PAGE_READ_LATENCY_SUM"] = snapshot.latency_sum;
    values["PAGE_READ_LATENCY_LARGEST"] = snapshot.latency_largest;
    values["PAGE_READ_WORDS"] = 8 * crossed_between(sdram.read_times, baseline, snapshot);
    values["LOAD_WRITE_WORDS"] = crossed_between(sdram.write_times, baseline, snapshot);
    values["REFRESHES"] = crossed_between(sdram.refresh_times, baseline, snapshot);
    values["RX_FRAMES"] = crossed_between(phy.receive_end_times, baseline, snapshot);
    values["TX_FRAMES"] = crossed_between(phy.transmit_end_times, baseline, snapshot);
    values["RX_DROPPED_FILTER"] = crossed_between(phy.filter_end_times, baseline, snapshot);
    values["RX_DROPPED_FULL"] = 0;
    values["RX_DROPPED_ERROR"] = crossed_between(phy.error_end_times, baseline, snapshot);
    values["RX_DROPPED_CHECKSUM"] = crossed_between(phy.checksum_end_times, baseline, snapshot);
  endfunction

  // every snapshot register, read in bursts of 16 requests
  task automatic read_counters(output longint values[string]);
    int tags[$];
    logic [31:0] addresses[$];
    logic [31:0] words[logic [31:0]];
    build_counter_table();
    foreach (counter_registers[i]) begin
      addresses.push_back(counter_registers[i].address);
      if (counter_registers[i].wide) addresses.push_back(counter_registers[i].address + 4);
    end
    for (int first = 0; first < addresses.size(); first += 16) begin
      tags.delete();
      for (int i = first; i < first + 16 && i < addresses.size(); i++) begin
        int tag;
        agent.post_register(1'b0, addresses[i], 32'd0, tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        logic [31:0] data;
        int status;
        agent.collect_register(tags[i], 1'b1, agent.reply_timeout_ps, data, status);
        tb_check(status == 0, $sformatf("counters: read of 0x%04h gives status %0d", addresses[first + i], status));
        words[addresses[first + i]] = data;
      end
    end
    values.delete();
    foreach (counter_registers[i]) begin
      counter_register entry = counter_registers[i];
      if (entry.wide) begin
        logic [31:0] high = words[entry.address + 4];
        tb_check(high[31:16] == 0, $sformatf("counters: %s HIGH reads 0x%08h, bits 31:16 set", entry.name, high));
        values[entry.name] = {high[15:0], words[entry.address]};
      end else begin
        values[entry.name] = words[entry.address];
      end
    end
  endtask

  // a PERF_CONTROL write, repeated until no crossed event lies close to its request cycle
  task automatic counter_control(input logic [1:0] bits, output counter_mark covered_from);
    string near;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int snapshots = counter_snapshots.size();
      longint time_ps;
      covered_from = counter_baseline;
      agent.write_register(PERF_CONTROL, bits);
      if (bits[0]) begin
        if (counter_snapshots.size() != snapshots + 1) begin
          tb_error($sformatf("counters: %0d PERF_CONTROL snapshot requests seen on the register bus, expected 1",
                             counter_snapshots.size() - snapshots));
          return;
        end
        time_ps = counter_snapshots[$].time_ps;
      end else begin
        time_ps = counter_baseline.time_ps;
      end
      near = crossed_near(time_ps);
      if (near == "") return;
      tb_note($sformatf("counters: PERF_CONTROL write %0d has crossed events near it (%s), written again", bits, near));
      #3_000_000;
    end
    tb_error($sformatf("counters: every PERF_CONTROL write of %0d had crossed events near it", bits));
  endtask

  // a snapshot compared with the testbench's own counts, after the engines and links are quiet
  task automatic check_counters(input string label, output longint values[string], input logic [1:0] bits = 2'b01);
    longint expected[string];
    counter_mark snapshot;
    counter_mark baseline;
    int differences = 0;
    counter_control(bits, baseline);
    if (counter_snapshots.size() == 0) return;
    snapshot = counter_snapshots[$];
    #(2 * tb_rate_pkg::LOOKAHEAD * CORE_PERIOD_PS);
    for (int e = 0; e < 2; e++) tb_rate_pkg::classifier(e).classify_until($time / CORE_PERIOD_PS - 1);
    expected_counters(snapshot, baseline, expected);
    read_counters(values);
    foreach (expected[name]) begin
      if (values[name] != expected[name]) begin
        differences++;
        tb_error($sformatf("counters %s: %s reads %0d, the testbench counts %0d", label, name, values[name],
                           expected[name]));
      end
    end
    for (int e = 0; e < 2; e++) begin
      longint sum = 0;
      string classes[7] = '{"SCORING", "IDLE", "PAGE_WAIT", "DEPENDENCY_WAIT", "CONSTANT_WAIT", "BACKPRESSURE",
                            "OVERHEAD"};
      foreach (classes[c]) sum += values[$sformatf("%s_%0d", classes[c], e)];
      tb_check(sum == values["CYCLE_COUNT"], $sformatf("counters %s: engine %0d classes add to %0d, CYCLE_COUNT %0d",
                                                      label, e, sum, values["CYCLE_COUNT"]));
    end
    tb_note($sformatf("counters %s: snapshot at cycle %0d over %0d cycles, %0d counters compared, %0d differ", label,
                      snapshot.cycle, values["CYCLE_COUNT"], expected.size(), differences));
  endtask

  // the figures beside the rate monitor's, one line a group
  function automatic void print_counters(input longint values[string]);
    for (int e = 0; e < 2; e++) begin
      longint keys = values[$sformatf("KEYS_SCORED_%0d", e)];
      longint scoring = values[$sformatf("SCORING_%0d", e)];
      $display("COUNTERS engine %0d: %0d keys (%0d masked), %0d steps, cycles scoring %0d idle %0d page wait %0d dependency wait %0d constant wait %0d back-pressure %0d overhead %0d of %0d",
               e, keys, values[$sformatf("KEYS_MASKED_%0d", e)], values[$sformatf("STEPS_COMPLETED_%0d", e)], scoring,
               values[$sformatf("IDLE_%0d", e)], values[$sformatf("PAGE_WAIT_%0d", e)],
               values[$sformatf("DEPENDENCY_WAIT_%0d", e)], values[$sformatf("CONSTANT_WAIT_%0d", e)],
               values[$sformatf("BACKPRESSURE_%0d", e)], values[$sformatf("OVERHEAD_%0d", e)], values["CYCLE_COUNT"]);
      if (rate_monitored) begin
        tb_rate_pkg::engine_timing timing = tb_rate_pkg::monitor(e);
        longint monitored = 0;
        foreach (timing.steps[i]) monitored += timing.steps[i].keys;
        $display("COUNTERS engine %0d: %0d keys against %0d key strobes at the rate monitor, %0.4f M keys/s over the scoring cycles",
                 e, keys, monitored, scoring == 0 ? 0.0 : real'(keys) * tb_rate_pkg::CORE_HZ / real'(scoring) / 1.0e6);
      end
    end
    $display("COUNTERS memory: %0d page reads, latency %0.1f cycles on average and %0d at most, %0d words read, %0d written, %0d refreshes",
             values["PAGE_READS"], values["PAGE_READS"] == 0 ? 0.0 : real'(values["PAGE_READ_LATENCY_SUM"]) / real'(values["PAGE_READS"]),
             values["PAGE_READ_LATENCY_LARGEST"], values["PAGE_READ_WORDS"], values["LOAD_WRITE_WORDS"], values["REFRESHES"]);
    $display("COUNTERS host port: %0d frames received, %0d sent, dropped %0d filter %0d full %0d error %0d checksum",
             values["RX_FRAMES"], values["TX_FRAMES"], values["RX_DROPPED_FILTER"], values["RX_DROPPED_FULL"],
             values["RX_DROPPED_ERROR"], values["RX_DROPPED_CHECKSUM"]);
  endfunction

  task automatic counters_bring_up();
    phy.classify_frames = 1'b1;
    phy.port_mac = agent.dut_mac;
    phy.port_ip = agent.dut_ip;
    phy.port_udp = agent.dut_port;
    build_counter_table();
    bring_up();
    configure_default_banks();
  endtask

  // frames that the port must drop, one of each class, sent without a request of the agent's waiting
  task automatic send_bad_frames();
    ether_frame frame;
    logic [15:0] checksum;
    int unsigned words[$];

    words = '{{16'hFFF0, 8'd0, 8'h02}, ID};
    frame = agent.command_frame(words);
    frame.crc_error = 1'b1;
    agent.send_frame(frame);

    frame = agent.command_frame(words);
    frame.receive_error = 1'b1;
    agent.send_frame(frame);

    frame = agent.command_frame(words);
    agent.set_udp_checksum(frame, get16(frame.data, 40) ^ 16'h0400);
    agent.send_frame(frame);

    // a header checksum off by one, with the udp checksum switched off so that only the header is wrong
    frame = agent.command_frame(words);
    agent.set_udp_checksum(frame, 16'h0000);
    checksum = get16(frame.data, 24) ^ 16'h0001;
    frame.data[24] = checksum[15:8];
    frame.data[25] = checksum[7:0];
    agent.send_frame(frame);

    // another udp port, and another ether type
    frame = agent.command_frame(words);
    frame.data[37] ^= 8'h01;
    agent.set_udp_checksum(frame, agent.udp_checksum(frame));
    agent.send_frame(frame);
    frame = agent.command_frame(words);
    frame.data[12] = 8'h88;
    frame.data[13] = 8'hB5;
    agent.send_frame(frame);
    agent.wait_sent();
  endtask

  // steps of both engines with loads beside them, two held on each engine, the first behind a load
  // that they depend on. Both engines run steps of the same length from the same start, so their
  // results meet at the transmit path while the next steps are held
  bit traffic_running;

  task automatic counter_traffic(input bit masked, input int first_load_page);
    step_request steps[2][$];
    logic [31:0] last;
    for (int engine = 0; engine < 2; engine++)
      for (int i = 0; i < 3; i++) begin
        step_request step;
        int count = 64 + 32 * i;
        if (masked) begin
          logic [31:0] first = 32'd4000 + 1000 * i;
          step = masked_step(engine, engine, 0, count, first, first + count / 2, i != 1, i != 0, count / 3,
                             0, 32);
        end else begin
          step = new_step(engine, engine, 0, count);
          step.window_first = 0;
          step.window_count = 32;
        end
        steps[engine].push_back(step);
      end

    // the steps go out ahead of the loads that they depend on, and register reads load the transmit
    // path while results are sent
    last = next_sequence + 1;
    for (int engine = 0; engine < 2; engine++)
      foreach (steps[engine][i]) steps[engine][i].depends_on = last;
    traffic_running = 1'b1;
    fork
      begin
        logic [31:0] loaded;
        #30_000_000;
        load_keys(32 * first_load_page, 64, 0, loaded, 1'b0);
        tb_check(loaded == last, $sformatf("counters: loads end at sequence %0d, steps depend on %0d", loaded, last));
        send_bad_frames();
      end
      while (traffic_running) begin
        int tags[$];
        for (int i = 0; i < 8; i++) begin
          int tag;
          agent.post_register(1'b0, ID, 32'd0, tag);
          tags.push_back(tag);
        end
        foreach (tags[i]) begin
          logic [31:0] data;
          int status;
          agent.collect_register(tags[i], 1'b1, agent.reply_timeout_ps, data, status);
        end
        #5_000_000;
      end
    join_none
    stream_steps(steps, 0, 1_000_000);
    traffic_running = 1'b0;
    agent.wait_acknowledged(last);
    wait_idle_engines();
    #20_000_000;
  endtask

  task automatic expect_counters_zero(input string label);
    longint values[string];
    int nonzero = 0;
    read_counters(values);
    foreach (values[name]) if (values[name] != 0) nonzero++;
    tb_check(nonzero == 0, $sformatf("counters %s: %0d snapshot registers read nonzero before the first snapshot",
                                     label, nonzero));
  endtask

  // register behaviour outside counting: reads of PERF_CONTROL, writes of snapshot registers, holes
  task automatic check_counter_registers(input longint reference[string]);
    longint after[string];
    agent.expect_register(PERF_CONTROL, 32'hFFFF_FFFF, 32'h0);
    agent.write_register(PERF_CYCLE_COUNT, 32'h1234_5678, 0);
    agent.write_register(PERF_PAGE_READS, 32'h0000_0100, 0);
    agent.write_register(32'h0204, 32'h0, 2);
    agent.write_register(32'h02B4, 32'h0, 2);
    read_counters(after);
    foreach (reference[name])
      tb_check(after[name] == reference[name], $sformatf("counters: %s changed from %0d to %0d without a snapshot", name,
                                                       reference[name], after[name]));
  endtask

  task automatic test_counters_run(input bit masked);
    longint first[string];
    longint during[string];
    longint values[string];
    step_request steps[2][$];
    counter_mark unused;
    string label = masked ? "masked" : "unmasked";
    counters_bring_up();
    expect_counters_zero(label);
    load_pages(0, 8);

    // everything since the core reset at power-up
    counter_traffic(masked, 16);
    check_counters({label, " from reset"}, first);
    print_counters(first);
    check_counter_registers(first);

    // the snapshot holds while steps run
    for (int engine = 0; engine < 2; engine++) begin
      step_request step = new_step(engine, engine, 0, 256);
      steps[engine].push_back(step);
      agent.send_step(step);
    end
    #40_000_000;
    read_counters(during);
    foreach (first[name])
      tb_check(during[name] == first[name], $sformatf("counters %s: %s changed from %0d to %0d under traffic", label,
                                                      name, first[name], during[name]));
    for (int engine = 0; engine < 2; engine++) finish_step(steps[engine][0]);
    wait_idle_engines();
    #20_000_000;
    check_counters({label, " after the held snapshot"}, values);

    // consecutive snapshots with clear, each compared over the cycles after the one before it
    counter_control(2'b11, unused);
    counter_traffic(masked, 20);
    check_counters({label, " by a snapshot with clear"}, values, 2'b11);
    check_counters({label, " by the next snapshot with clear"}, values, 2'b11);

    // a clear alone keeps the snapshot registers
    counter_control(2'b10, unused);
    read_counters(during);
    foreach (values[name])
      tb_check(during[name] == values[name], $sformatf("counters %s: %s changed from %0d to %0d on a clear", label,
                                                       name, values[name], during[name]));
    check_counters({label, " after a clear alone"}, values);
  endtask

  // each domain's reset alone, between steps, then a core reset
  task automatic test_counters_resets();
    longint values[string];
    counter_mark unused;
    int domains[4] = '{RESET_SDRAM, RESET_RX, RESET_TX, RESET_USB};
    string names[4] = '{"sdram", "rx", "tx", "usb"};
    counters_bring_up();
    load_pages(0, 8);
    counter_traffic(1'b0, 16);
    check_counters("before the resets", values);

    foreach (domains[d]) begin
      int tag;
      logic [31:0] value;
      int status;
      agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << domains[d]), tag);
      agent.collect_register(tag, domains[d] == RESET_SDRAM || domains[d] == RESET_USB, 300_000_000, value, status);
      #10_000_000;
      if (domains[d] == RESET_SDRAM) wait_memory_ready();
      agent.forget_outstanding();
      agent.expect_register(CONTROL, 32'h1F03, 32'h3);
      check_counters({"after an ", names[d], " reset"}, values);
      counter_traffic(1'b0, 16 + 4 * d);
      check_counters({"after an ", names[d], " reset and traffic"}, values);
    end

    // a core reset returns every snapshot register to zero, and counting restarts after it
    begin
      int tag;
      int resets = counter_core_resets;
      agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_CORE), tag);
      #20_000_000;
      agent.forget_outstanding();
      tb_check(counter_core_resets == resets + 1, "counters: the core reset was not seen to end");
      expect_counters_zero("after a core reset");
      if (crossed_near(counter_baseline.time_ps) != "")
        tb_note($sformatf("counters: crossed events near the end of the core reset (%s), compared after a clear",
                          crossed_near(counter_baseline.time_ps)));
      else check_counters("from the core reset", values);

      // the port's own state after the reset, as the reset tests restore it
      begin
        bit resolved;
        agent.arp(resolved);
      end
      configure_default_banks();
      continue_sequence();
      counter_control(2'b10, unused);
      counter_traffic(1'b0, 24);
      check_counters("after a core reset and a clear", values);
    end
  endtask

  // the long context run with the counters read at its end, beside the rate monitor
  task automatic test_long_context_counters();
    longint values[string];
    phy.classify_frames = 1'b1;
    phy.port_mac = agent.dut_mac;
    phy.port_ip = agent.dut_ip;
    phy.port_udp = agent.dut_port;
    test_long_context();
    wait_idle_engines();
    #20_000_000;
    check_counters("long run", values);
    print_counters(values);
  endtask

  task automatic run_counters_test(input string name, output bit known);
    known = 1'b1;
    if (!rate_monitored && name.substr(0, 7) == "counters") begin
      tb_error("counter tests need the rate monitor's hierarchy");
      return;
    end
    case (name)
      "counters_unmasked": test_counters_run(1'b0);
      "counters_masked": test_counters_run(1'b1);
      "counters_resets": test_counters_resets();
      "long_context_counters": test_long_context_counters();
      default: known = 1'b0;
    endcase
  endtask
