  // trace registers
  localparam logic [31:0] TRACE_CONTROL = 32'h0100;
  localparam logic [31:0] TRACE_STATUS = 32'h0104;
  localparam logic [31:0] TRACE_GROUP = 32'h0108;
  localparam logic [31:0] TRACE_PRE_TRIGGER = 32'h010C;
  localparam logic [31:0] TRACE_POST_TRIGGER = 32'h0110;
  localparam logic [31:0] TRACE_SEQUENCE = 32'h0114;
  localparam logic [31:0] TRACE_CAPTURE = 32'h0118;
  localparam logic [31:0] TRACE_A_VALUE = 32'h0140;
  localparam logic [31:0] TRACE_A_MASK = 32'h0150;
  localparam logic [31:0] TRACE_B_VALUE = 32'h0160;
  localparam logic [31:0] TRACE_B_MASK = 32'h0170;

  // TRACE_CONTROL bits
  localparam logic [31:0] TRACE_ARM = 32'h001;
  localparam logic [31:0] TRACE_STOP = 32'h002;
  localparam logic [31:0] TRACE_FIRE = 32'h004;
  localparam logic [31:0] TRACE_DRAIN = 32'h008;
  localparam logic [31:0] TRACE_ABORT = 32'h010;
  localparam logic [31:0] TRACE_AUTOMATIC = 32'h100;

  localparam int TRACE_DONE = 5;
  localparam int TRACE_FRAME = 18;
  localparam int TRACE_DEPTH = 4096;

  // probe fields at fixed places: key stream flags, result stream flags
  localparam int KEY_UNCORRECTABLE_BIT = 64;
  localparam int KEY_CORRECTED_BIT = 65;
  localparam int RESULT_LAST_BIT = 33;

  // what the testbench programmed and saw for one capture, and the capture the specification predicts
  class trace_capture_model;
    int group;
    logic [127:0] a_value;
    logic [127:0] a_mask;
    logic [127:0] b_value;
    logic [127:0] b_mask;
    logic [31:0] sequence_word = 32'h0001_0000;
    int pre_trigger = 1024;
    int post_trigger = 3072;

    // write cycles of the control bits, and per pin the cycle of the first edge after each rise
    longint arm_cycle = -1;
    longint fire_cycle = -1;
    bit fire_with_arm;
    longint stop_cycle = -1;
    longint pin_cycles[2][$];
    longint sample_cycles[$];
    logic [127:0] sample_data[$];
    int capture_number;

    // the prediction
    logic [143:0] entries[$];
    bit triggered;
    bit stopped;
    int trigger_index;
    bit ambiguous;
    string ambiguity;

    function automatic bit comparator_matches(input logic [127:0] data, input logic [127:0] value,
                                              input logic [127:0] mask);
      return ((data ^ value) & mask) == '0;
    endfunction

    function automatic int wraps_between(input longint earlier, input longint later, input longint start);
      longint count = (later - start) / 32768 - (earlier - start) / 32768;
      return count > 32'hFFFF_FFFF ? 32'hFFFF_FFFF : int'(count);
    endfunction

    // Samples taken from cycle start on, with the specification's trigger, cut and post-trigger rules.
    // A software trigger and a stop act on the sample of their write's own cycle, and a pin event goes
    // with the sample two cycles after the first edge that follows the rise, behind the two flops of
    // the synchronizer.
    function automatic void predict(input longint start);
      logic [3:0] first_select = sequence_word[3:0];
      logic [3:0] second_select = sequence_word[7:4];
      int target = sequence_word[31:16] == 0 ? 1 : sequence_word[31:16];
      bit first_passed = first_select == 0;
      longint first_cycle = start;
      int count = 0;
      bit pending = 1'b0;
      bit done = 1'b0;
      int post_target = 0;
      int post_count = 0;
      longint previous = start;
      longint event_cycles[$];
      int sample_index = 0;

      entries.delete();
      triggered = 1'b0;
      stopped = 1'b0;
      trigger_index = 16'hFFFF;
      ambiguous = 1'b0;

      // cycles in which a sample, a pin event, the software trigger or the stop falls
      foreach (sample_cycles[i]) if (sample_cycles[i] >= start) event_cycles.push_back(sample_cycles[i]);
      for (int pin = 0; pin < 2; pin++)
        foreach (pin_cycles[pin][i])
          if (pin_cycles[pin][i] + 2 >= start) event_cycles.push_back(pin_cycles[pin][i] + 2);
      if (fire_cycle >= 0) event_cycles.push_back(fire_with_arm ? start : fire_cycle);
      if (stop_cycle >= 0) event_cycles.push_back(stop_cycle);
      event_cycles.sort();
      while (sample_index < sample_cycles.size() && sample_cycles[sample_index] < start) sample_index++;

      foreach (event_cycles[i]) begin
        longint cycle;
        bit sampled;
        logic [127:0] data;
        logic [3:0] events;
        bit fire;
        int sample_position;
        int wraps;
        logic [14:0] timestamp;
        if (done) break;
        cycle = event_cycles[i];
        if (i > 0 && event_cycles[i - 1] == cycle) continue;
        sampled = 1'b0;
        data = '0;
        events = '0;
        fire = 1'b0;
        sample_position = -1;

        if (sample_index < sample_cycles.size() && sample_cycles[sample_index] == cycle) begin
          sampled = 1'b1;
          data = sample_data[sample_index];
          sample_index++;
          events[0] = comparator_matches(data, a_value, a_mask);
          events[1] = comparator_matches(data, b_value, b_mask);
        end
        for (int pin = 0; pin < 2; pin++)
          foreach (pin_cycles[pin][j]) if (pin_cycles[pin][j] + 2 == cycle) events[2 + pin] = 1'b1;
        if (fire_cycle >= 0 && cycle == (fire_with_arm ? start : fire_cycle)) fire = 1'b1;

        if (stop_cycle >= 0 && cycle == stop_cycle) begin
          stopped = 1'b1;
          break;
        end

        // storing, with a wrap entry ahead of the sample when the timestamp has wrapped
        if (sampled) begin
          wraps = wraps_between(previous, cycle, start);
          timestamp = 15'((cycle - start) % 32768);
          if (triggered && wraps > 0 && post_target - post_count == 1) begin
            done = 1'b1;
            break;
          end
          if (wraps > 0) begin
            if (pending) begin
              ambiguous = 1'b1;
              ambiguity = "a trigger outside a qualified cycle is followed by a wrap entry";
            end
            entries.push_back({1'b1, timestamp, 96'd0, 32'(wraps)});
            if (triggered) post_count++;
          end
          entries.push_back({1'b0, timestamp, data});
          sample_position = entries.size() - 1;
          previous = cycle;
          if (triggered) begin
            post_count++;
            if (post_count >= post_target) done = 1'b1;
          end
        end

        // two-step sequencer
        if (!triggered) begin
          if (!first_passed) begin
            if ((events & first_select) != 0) begin
              first_passed = 1'b1;
              first_cycle = cycle;
            end
          end else if (cycle > first_cycle && (events & second_select) != 0) begin
            count++;
            if (count == target) fire = 1'b1;
          end
          if (fire) pending = 1'b1;
          if (pending && sampled) begin
            int kept;
            kept = sample_position < pre_trigger ? sample_position : pre_trigger;
            for (int k = 0; k < sample_position - kept; k++) void'(entries.pop_front());
            triggered = 1'b1;
            pending = 1'b0;
            trigger_index = kept;
            post_target = post_trigger == 0 ? 1 : post_trigger;
            if (post_target > 4096 - kept) post_target = 4096 - kept;
            post_count = 1;
            if (post_count >= post_target) done = 1'b1;
          end
          while (!triggered && entries.size() > 4096) void'(entries.pop_front());
        end
      end
    endfunction

    function automatic void header_bytes(ref byte unsigned header[$]);
      header = '{8'h54, 8'h52, 8'h43, 8'h45};
      header.push_back(8'(entries.size()));
      header.push_back(8'(entries.size() >> 8));
      header.push_back(8'(trigger_index));
      header.push_back(8'(trigger_index >> 8));
      header.push_back({6'd0, stopped, triggered});
      header.push_back({5'd0, 3'(group)});
      header.push_back(8'(capture_number));
      header.push_back(8'(capture_number >> 8));
      repeat (6) header.push_back(8'h00);
    endfunction

    function automatic string describe(input logic [143:0] entry);
      if (entry[143]) return $sformatf("wrap count %0d at %0d", entry[31:0], entry[142:128]);
      return $sformatf("sample %032h at %0d", entry[127:0], entry[142:128]);
    endfunction

    // byte errors against the prediction, the first one described
    function automatic int compare(ref byte unsigned stream[$], input int first, output string first_difference);
      byte unsigned header[$];
      int errors = 0;
      first_difference = "";
      header_bytes(header);
      if (stream.size() < first + TRACE_FRAME * (entries.size() + 1)) begin
        first_difference = $sformatf("%0d bytes drained, %0d expected", stream.size() - first,
                                     TRACE_FRAME * (entries.size() + 1));
        return 1 + entries.size();
      end
      foreach (header[k])
        if (stream[first + k] != header[k]) begin
          if (errors == 0)
            first_difference = $sformatf("header byte %0d is 0x%02h, expected 0x%02h", k, stream[first + k], header[k]);
          errors++;
        end
      foreach (entries[e]) begin
        logic [143:0] entry;
        for (int k = 0; k < TRACE_FRAME; k++) entry[8 * k +: 8] = stream[first + TRACE_FRAME * (e + 1) + k];
        if (entry != entries[e]) begin
          if (errors == 0)
            first_difference = $sformatf("entry %0d of %0d is %s, expected %s", e, entries.size(), describe(entry),
                                         describe(entries[e]));
          errors++;
        end
      end
      return errors;
    endfunction

    function automatic int count_wraps();
      int wraps = 0;
      foreach (entries[e]) if (entries[e][143]) wraps++;
      return wraps;
    endfunction
  endclass

`ifndef NETLIST
  // probe recorder at the trace unit's ports; the cycle count moves on the falling edge, so it is
  // stable when the probes are sampled
  longint trace_cycle = 0;
  always @(negedge core_clk) trace_cycle++;

  bit trace_recording = 1'b0;
  int trace_group = 0;
  int trace_arms = 0;
  longint recorded_arm = -1;
  longint recorded_fire = -1;
  bit recorded_fire_with_arm = 1'b0;
  longint recorded_stop = -1;
  longint recorded_cycles[$];
  logic [127:0] recorded_data[$];
  longint storing_offset = -1;

  always @(posedge core_clk) begin
    if (trace_recording) begin
      if (dut.reg_valid && dut.reg_write && dut.reg_address == TRACE_CONTROL[15:0]) begin
        if (dut.reg_write_data[0]) begin
          recorded_arm = trace_cycle;
          recorded_fire_with_arm = dut.reg_write_data[2];
          recorded_fire = dut.reg_write_data[2] ? trace_cycle : -1;
          recorded_stop = -1;
          recorded_cycles.delete();
          recorded_data.delete();
          trace_arms++;
        end else begin
          if (dut.reg_write_data[2] && recorded_fire < 0) recorded_fire = trace_cycle;
          if (dut.reg_write_data[1] && recorded_stop < 0) recorded_stop = trace_cycle;
        end
      end
      if (recorded_arm >= 0 && dut.probe_qualifier[trace_group]) begin
        recorded_cycles.push_back(trace_cycle);
        recorded_data.push_back(dut.probe_data[trace_group]);
      end
    end
  end

  // the usb port while its domain is in reset: data bus released at once, WR# high from the first edge
  int usb_reset_edges = 0;
  always @(posedge usb_clk) begin
    if (dut.usb_rst_n === 1'b0) begin
      usb_reset_edges++;
      if (usb_data_oe !== 1'b0) tb_error("usb data bus driven during a usb reset");
      if (usb_reset_edges > 1 && usb_wr_n !== 1'b1) tb_error("WR# low after the first edge of a usb reset");
    end else begin
      usb_reset_edges = 0;
    end
  end
`endif

  task automatic trace_write(input logic [31:0] address, input logic [31:0] value);
    agent.write_register(address, value);
  endtask

  // In a busy run a capture of group 7 has its control writes and pin pulses placed among register
  // requests that the testbench drives in every cycle around them, so the samples next to a write or a
  // pin event show its exact cycle.
  bit trace_busy = 1'b0;

  function automatic bit trace_busy_capture();
`ifdef NETLIST
    return 1'b0;
`else
    return trace_busy && trace_recording && trace_group == 7;
`endif
  endfunction

  // a fresh model with reset settings; the capture registers are written from it
  function automatic trace_capture_model trace_setup(input int group);
    trace_capture_model model = new;
    model.group = group;
    model.a_value = '0;
    model.a_mask = '0;
    model.b_value = '0;
    model.b_mask = '0;
    return model;
  endfunction

  task automatic trace_configure(trace_capture_model model);
    logic [31:0] addresses[$];
    logic [31:0] values[$];
    addresses = '{TRACE_GROUP, TRACE_PRE_TRIGGER, TRACE_POST_TRIGGER, TRACE_SEQUENCE};
    values = '{model.group, model.pre_trigger, model.post_trigger, model.sequence_word};
    for (int w = 0; w < 4; w++) begin
      addresses.push_back(TRACE_A_VALUE + 4 * w);
      values.push_back(model.a_value[32 * w +: 32]);
      addresses.push_back(TRACE_A_MASK + 4 * w);
      values.push_back(model.a_mask[32 * w +: 32]);
      addresses.push_back(TRACE_B_VALUE + 4 * w);
      values.push_back(model.b_value[32 * w +: 32]);
      addresses.push_back(TRACE_B_MASK + 4 * w);
      values.push_back(model.b_mask[32 * w +: 32]);
    end
    agent.write_registers(addresses, values);
    agent.expect_register(TRACE_SEQUENCE, 32'hFFFF_00FF, model.sequence_word & 32'hFFFF_00FF);
    agent.expect_register(TRACE_GROUP, 32'h7, model.group);

    // a planted fault for the checks: the prediction uses a second-step count one higher than written
    if ($test$plusargs("trace_wrong_count")) model.sequence_word[31:16] = model.sequence_word[31:16] + 16'd1;
  endtask

  task automatic trace_record(trace_capture_model model);
`ifndef NETLIST
    trace_group = model.group;
    trace_recording = 1'b1;
`endif
  endtask

  task automatic trace_arm(trace_capture_model model, input logic [31:0] extra = TRACE_AUTOMATIC);
    trace_record(model);
    trace_control_write(TRACE_ARM | extra);
  endtask

  task automatic trace_control_write(input logic [31:0] value);
    if (trace_busy_capture()) busy_control('{value}, '{0});
    else trace_write(TRACE_CONTROL, value);
  endtask

  task automatic trace_status(output logic [31:0] status);
    agent.read_register(TRACE_STATUS, status);
  endtask

  // polls until the capture state and the drain flag reach the given values
  task automatic trace_wait(input int state, input bit drain_active, input longint limit_ps,
                            output logic [31:0] status);
    longint deadline = $time + limit_ps;
    do begin
      trace_status(status);
      if (status[2:0] == state && status[6] == drain_active) return;
      #2_000_000;
    end while ($time < deadline);
    tb_error($sformatf("trace status 0x%08h, waited for capture state %0d with drain active %0d", status, state,
                       drain_active));
  endtask

  // the capture's registers, then its drained bytes from byte first of the bridge's stream, against
  // the prediction
  task automatic trace_check(trace_capture_model model, input int first, input string label);
    logic [31:0] status;
    logic [31:0] capture;
    string difference;
    int errors;
    byte unsigned stream[$];
`ifdef NETLIST
    tb_error("trace checks need the probe ports, which the netlist does not have");
`else
    trace_recording = 1'b0;
    model.arm_cycle = recorded_arm;
    model.fire_cycle = recorded_fire;
    model.fire_with_arm = recorded_fire_with_arm;
    model.stop_cycle = recorded_stop;
    model.sample_cycles = recorded_cycles;
    model.sample_data = recorded_data;
    model.capture_number = trace_arms;
    stream = usb_bridge.received;
    trace_status(status);
    agent.read_register(TRACE_CAPTURE, capture);

    // timestamp zero falls on the probe value of the eighth cycle after the arm write's own cycle
    model.predict(model.arm_cycle + (storing_offset >= 0 ? storing_offset : 8));
    errors = model.compare(stream, first, difference);
    tb_check(errors == 0, $sformatf("%s: %0d of %0d drained frames differ, first: %s", label, errors,
                                    model.entries.size() + 1, difference));
    tb_check(!model.ambiguous, $sformatf("%s: prediction not unique, %s", label, model.ambiguity));

    tb_check(status[2:0] == TRACE_DONE && status[4] == model.triggered && status[5] == model.stopped
             && status[31:16] == 16'(model.capture_number),
             $sformatf("%s: TRACE_STATUS 0x%08h, expected done, triggered %0d, stopped %0d, capture %0d", label,
                       status, model.triggered, model.stopped, model.capture_number));
    tb_check(capture[12:0] == model.entries.size() && capture[31] == model.triggered
             && (!model.triggered || capture[27:16] == model.trigger_index),
             $sformatf("%s: TRACE_CAPTURE 0x%08h, expected %0d entries, trigger index %0d", label, capture,
                       model.entries.size(), model.trigger_index));
    tb_note($sformatf("%s: capture %0d, %0d entries, %0d wrap entries, trigger index %0d, %0d probe samples", label,
                      model.capture_number, model.entries.size(), model.count_wraps(), model.trigger_index,
                      model.sample_cycles.size()));
`endif
  endtask

  // a drain from its first byte to its wake strobe, with TXE# pauses in mid-burst
  task automatic trace_drained(input int first, input int entries, input int wake_before, input int pauses_before,
                               input string label);
    longint deadline = $time + 20_000_000_000;
    int expected = first + TRACE_FRAME * (entries + 1);
    while ($time < deadline && (usb_bridge.received.size() < expected || usb_bridge.wake_strobes < wake_before + 3))
      #1_000_000;
    #2_000_000;
    tb_note($sformatf("%s: %0d bytes, TXE# high %0d times in mid-burst", label, usb_bridge.received.size() - first,
                      usb_bridge.pauses_in_burst - pauses_before));
    tb_check(usb_bridge.received.size() == expected, $sformatf("%s: %0d bytes drained, expected %0d", label,
                                                               usb_bridge.received.size() - first, expected - first));
    tb_check(usb_bridge.wake_strobes == wake_before + 3, $sformatf("%s: SIWU# low for %0d cycles after the drain",
                                                                    label, usb_bridge.wake_strobes - wake_before));
    if (usb_bridge.throttled && entries > 8)
      tb_check(usb_bridge.pauses_in_burst - pauses_before >= 3,
               $sformatf("%s: TXE# rose in mid-burst only %0d times", label,
                         usb_bridge.pauses_in_burst - pauses_before));
  endtask

  // the end of a drain is its wake strobe, after which the drain must be idle
  task automatic trace_wait_drained(input int wake_before, input longint limit_ps, input string label);
    longint deadline = $time + limit_ps;
    logic [31:0] status;
    while ($time < deadline && usb_bridge.wake_strobes < wake_before + 3) #1_000_000;
    #1_000_000;
    trace_status(status);
    tb_check(status[2:0] == TRACE_DONE && !status[6] && status[10:8] == 0,
             $sformatf("%s: TRACE_STATUS 0x%08h after the drain's wake strobe", label, status));
  endtask

  // one capture and its drain: wait, check the registers, the bytes and the strobes
  task automatic trace_finish(trace_capture_model model, input int first, input int wake_before,
                              input int pauses_before, input string label);
    trace_wait_drained(wake_before, 20_000_000_000, label);
    trace_check(model, first, label);
    trace_drained(first, model.entries.size(), wake_before, pauses_before, label);
  endtask

  // the drain pins are no longer idle, and TXE# is throttled from here on
  task automatic trace_bring_up();
    bring_up();
    configure_default_banks();
    usb_idle_checked = 1'b1;
    usb_bridge.throttled = 1'b1;
  endtask

  task automatic test_trace_step();
    trace_capture_model model;
    step_request step;
    int first;
    int wake;
    int pauses;
    trace_bring_up();
    load_pages(0, 4);

    // engine 0 key stream: a corrected read, then the 24th clean read after it
    model = trace_setup(0);
    model.a_value[KEY_CORRECTED_BIT] = 1'b1;
    model.a_mask[KEY_CORRECTED_BIT] = 1'b1;
    model.b_mask[KEY_UNCORRECTABLE_BIT] = 1'b1;
    model.sequence_word = {16'd24, 8'd0, 4'b0010, 4'b0001};
    model.pre_trigger = 40;
    model.post_trigger = 30;
    trace_configure(model);
    arm_injection(0, store_address(0, 20, 4), 17, 0, 1'b0);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    tb_check(trigger_out === 1'b0, "trigger_out high before the first trigger");
    trace_arm(model);
    step = new_step(0, 0, 0, 64);
    agent.send_step(step);
    finish_step(step, SCORED | CORRECTED, 1'b0, 1);
    trace_finish(model, first, wake, pauses, "key stream capture");
    tb_check(model.triggered && model.entries.size() == 70, "key stream capture: not triggered with 70 entries");
    tb_check(trigger_out === 1'b1, "trigger_out low after the trigger");

    // re-armed on engine 1's result stream: the second result's last word, then four more words
    model = trace_setup(3);
    model.a_value[RESULT_LAST_BIT] = 1'b1;
    model.a_mask[RESULT_LAST_BIT] = 1'b1;
    model.sequence_word = {16'd2, 8'd0, 4'b0001, 4'b0000};
    model.pre_trigger = 4095;
    model.post_trigger = 5;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);
    tb_check(trigger_out === 1'b0, "trigger_out still high after the arm");
    for (int i = 0; i < 3; i++) begin
      step = new_step(1, 1, i, 40);
      run_step(step);
    end
    trace_finish(model, first, wake, pauses, "result stream capture");
    tb_check(model.triggered && model.entries.size() > 5, "result stream capture: not triggered");
  endtask

  task automatic test_trace_wrap();
    trace_capture_model model;
    int first;
    int wake;
    int pauses;
    trace_bring_up();
    load_pages(0, 1);

    // engine 0 results far apart: a result's last word, then the second last word after it
    model = trace_setup(2);
    model.a_value[RESULT_LAST_BIT] = 1'b1;
    model.a_mask[RESULT_LAST_BIT] = 1'b1;
    model.sequence_word = {16'd2, 8'd0, 4'b0001, 4'b0001};
    model.pre_trigger = 4095;
    model.post_trigger = 2;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);

    // gaps of at least one, two and zero wraps, and one after the trigger where the last post-trigger
    // place cannot take both the wrap entry and its sample
    #900_000_000;
    run_step(new_step(0, 0, 0, 8));
    #1_700_000_000;
    run_step(new_step(0, 0, 0, 8));
    #50_000_000;
    run_step(new_step(0, 0, 0, 8));
    #900_000_000;
    run_step(new_step(0, 0, 0, 8));
    trace_finish(model, first, wake, pauses, "wrap capture");
    tb_check(model.count_wraps() >= 2, $sformatf("wrap capture: %0d wrap entries", model.count_wraps()));
    tb_check(model.triggered && model.entries[model.entries.size() - 1][143] == 1'b0
             && model.entries.size() == model.trigger_index + 1,
             "wrap capture: expected to stop at the trigger entry");
  endtask

  // reset values, writable bits and unused addresses of the trace registers
  task automatic trace_registers_check();
    logic [31:0] value;
    logic [31:0] addresses[$];
    logic [31:0] values[$];
    agent.expect_register(TRACE_CONTROL, 32'hFFFF_FFF0, TRACE_AUTOMATIC);
    agent.expect_register(TRACE_STATUS, 32'hFFFF_FFFF, 0);
    agent.expect_register(TRACE_GROUP, 32'hFFFF_FFFF, 0);
    agent.expect_register(TRACE_PRE_TRIGGER, 32'hFFFF_FFFF, 1024);
    agent.expect_register(TRACE_POST_TRIGGER, 32'hFFFF_FFFF, 3072);
    agent.expect_register(TRACE_SEQUENCE, 32'hFFFF_FFFF, 32'h0001_0000);
    for (int w = 0; w < 16; w++) agent.expect_register(TRACE_A_VALUE + 4 * w, 32'hFFFF_FFFF, 0);

    // every writable bit, and no others
    addresses = '{TRACE_GROUP, TRACE_PRE_TRIGGER, TRACE_POST_TRIGGER, TRACE_SEQUENCE};
    for (int w = 0; w < 16; w++) addresses.push_back(TRACE_A_VALUE + 4 * w);
    foreach (addresses[i]) values.push_back(32'hFFFF_FFFF);
    agent.write_registers(addresses, values);
    agent.expect_register(TRACE_GROUP, 32'hFFFF_FFFF, 32'h7);
    agent.expect_register(TRACE_PRE_TRIGGER, 32'hFFFF_FFFF, 32'hFFF);
    agent.expect_register(TRACE_POST_TRIGGER, 32'hFFFF_FFFF, 32'h1FFF);
    agent.expect_register(TRACE_SEQUENCE, 32'hFFFF_FFFF, 32'hFFFF_00FF);
    for (int w = 0; w < 16; w++) begin
      logic [31:0] pattern = 32'h1357_9BDF ^ (32'h0101_0101 * w);
      agent.write_register(TRACE_A_VALUE + 4 * w, pattern);
      agent.expect_register(TRACE_A_VALUE + 4 * w, 32'hFFFF_FFFF, pattern);
    end

    // the unit's range outside its registers is not hit
    agent.read_register(32'h011C, value, 2);
    agent.read_register(32'h013C, value, 2);
    agent.read_register(32'h0180, value, 2);
    agent.read_register(32'h01FC, value, 2);
    agent.write_register(32'h0120, 32'hFFFF_FFFF, 2);
    agent.write_register(TRACE_STATUS, 32'hFFFF_FFFF);
    agent.write_register(TRACE_CAPTURE, 32'hFFFF_FFFF);
    agent.expect_register(TRACE_STATUS, 32'hFFFF_FFFF, 0);
    agent.expect_register(TRACE_CAPTURE, 32'hFFFF_FFFF, 0);
  endtask

  // a trigger pin pulse rising 5 ns after a core_clk edge, 75 ns high and 100 ns low
  task automatic trigger_pulse_edges(input int pin, trace_capture_model model);
    @(posedge core_clk);
    #5000;
    trigger_in[pin] = 1'b1;
    @(posedge core_clk);
    #1;
`ifndef NETLIST
    // a planted fault for the checks: the cycle of the edge before the rise
    if (model != null) model.pin_cycles[pin].push_back(trace_cycle - ($test$plusargs("trace_pin_early") ? 1 : 0));
`endif
    #54_999;
    trigger_in[pin] = 1'b0;
    #100_000;
  endtask

  task automatic pulse_trigger(input int pin, trace_capture_model model);
    if (trace_busy_capture()) busy_pulse(pin, model);
    else trigger_pulse_edges(pin, model);
  endtask

  task automatic test_trace_control();
    trace_capture_model model;
    logic [31:0] status;
    int first;
    int wake;
    int pauses;
    int held_at;
    trace_bring_up();
    load_pages(0, 4);
    trace_registers_check();

    // engine 1 results, or the register bus in a busy run, fired by trigger_in[1] alone; trigger_in[0]
    // is not selected
    model = trace_setup(trace_busy ? 7 : 3);
    model.sequence_word = {16'd1, 8'd0, 4'b1000, 4'b0000};
    model.pre_trigger = 1000;
    model.post_trigger = 3;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);
    run_step(new_step(1, 1, 0, 16));
    pulse_trigger(0, null);
    #2_000_000;
    trace_status(status);
    tb_check(status[2:0] == 3 && !status[4],
             $sformatf("trigger_in[0] changed the capture: TRACE_STATUS 0x%08h", status));
    pulse_trigger(1, model);
    #2_000_000;
    trace_status(status);
    // requests in every cycle take the three post-trigger entries at once
    tb_check(status[2:0] == (trace_busy ? TRACE_DONE : 4) && status[4],
             $sformatf("trigger_in[1] did not fire: TRACE_STATUS 0x%08h", status));
    tb_check(trigger_out === 1'b1, "trigger_out low after the pin trigger");
    run_step(new_step(1, 1, 0, 16));
    trace_finish(model, first, wake, pauses, "pin capture");

    // the same capture drained again by hand, identical
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_DRAIN);
    trace_finish(model, first, wake, pauses, "repeated drain");

    // a drain held by a full FIFO and abandoned, then drained in full
    usb_bridge.held_full = 1'b1;
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_DRAIN);
    #5_000_000;
    trace_status(status);
    tb_check(status[6], $sformatf("drain not active with TXE# held high: TRACE_STATUS 0x%08h", status));
    held_at = usb_bridge.received.size();
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_ABORT);
    #1_000_000;
    trace_status(status);
    tb_check(!status[6] && status[10:8] == 0,
             $sformatf("drain still active after the abort: TRACE_STATUS 0x%08h", status));
    usb_bridge.held_full = 1'b0;
    #5_000_000;
    tb_check(usb_bridge.received.size() == held_at, $sformatf("%0d bytes sent after the abort",
                                                              usb_bridge.received.size() - held_at));
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_DRAIN);
    trace_finish(model, first, wake, pauses, "drain after an abort");

    // a capture stopped before its trigger, not drained until asked
    model = trace_setup(trace_busy ? 7 : 3);
    model.sequence_word = 32'h0001_0000;
    model.pre_trigger = 7;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model, 0);
    run_step(new_step(1, 1, 0, 16));
    #2_000_000;
    trace_control_write(TRACE_STOP);
    #5_000_000;
    tb_check(usb_bridge.received.size() == first, "stopped capture drained without automatic drain");
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_DRAIN);
    trace_finish(model, first, wake, pauses, "stopped capture");
    tb_check(model.stopped && !model.triggered, "stopped capture: expected stopped and not triggered");

    // software trigger with the arm, on step dispatch; a post-trigger count of 2
    model = trace_setup(6);
    model.sequence_word = 32'h0001_0000;
    model.pre_trigger = 100;
    model.post_trigger = 2;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model, TRACE_AUTOMATIC | TRACE_FIRE);
    #2_000_000;
    trace_status(status);
    tb_check(status[4] && status[2:0] == 4, $sformatf("software trigger with the arm: TRACE_STATUS 0x%08h", status));
    run_step(new_step(0, 0, 0, 16));
    run_step(new_step(1, 1, 0, 16));
    run_step(new_step(0, 0, 0, 16));
    trace_finish(model, first, wake, pauses, "software trigger at arming");
    tb_check(model.trigger_index == 0, "software trigger at arming: trigger entry not first");

    // software trigger later, a post-trigger count of 0 acting as 1
    model = trace_setup(trace_busy ? 7 : 3);
    model.sequence_word = 32'h0001_0000;
    model.pre_trigger = 10;
    model.post_trigger = 0;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);
    run_step(new_step(1, 1, 0, 16));
    trace_control_write(TRACE_AUTOMATIC | TRACE_FIRE);
    run_step(new_step(1, 1, 0, 16));
    trace_finish(model, first, wake, pauses, "software trigger");
    tb_check(model.entries.size() == 11, $sformatf("software trigger: %0d entries", model.entries.size()));

    // a comparator trigger with a post-trigger count of 0, done on the trigger entry itself
    model = trace_setup(3);
    model.a_value[RESULT_LAST_BIT] = 1'b1;
    model.a_mask[RESULT_LAST_BIT] = 1'b1;
    model.sequence_word = {16'd1, 8'd0, 4'b0001, 4'b0000};
    model.pre_trigger = 3;
    model.post_trigger = 0;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);
    run_step(new_step(1, 1, 0, 16));
    trace_finish(model, first, wake, pauses, "single post-trigger entry");
    tb_check(model.entries.size() == 4 && model.trigger_index == 3,
             $sformatf("single post-trigger entry: %0d entries", model.entries.size()));

    // stopped after the trigger, in the post-trigger entries
    model.pre_trigger = 5;
    model.post_trigger = 3000;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);
    run_step(new_step(1, 1, 0, 16));
    run_step(new_step(1, 1, 0, 16));
    #2_000_000;
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_STOP);
    trace_finish(model, first, wake, pauses, "stopped after the trigger");
    tb_check(model.stopped && model.triggered && model.trigger_index == 5,
             "stopped after the trigger: expected triggered and stopped, trigger index 5");

    // an empty capture, and a new arm that abandons its drain; among busy requests the stop is written
    // in the first storing cycle, the last that leaves the capture empty
    model = trace_setup(trace_busy ? 7 : 3);
    model.sequence_word = 32'h0001_0000;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    if (trace_busy) begin
      trace_record(model);
      busy_control('{TRACE_AUTOMATIC | TRACE_ARM, TRACE_AUTOMATIC | TRACE_STOP}, '{0, 8});
    end else begin
      trace_arm(model);
      #1_000_000;
      trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_STOP);
    end
    trace_finish(model, first, wake, pauses, "empty capture");
    tb_check(model.entries.size() == 0, "empty capture: entries stored");
    usb_bridge.held_full = 1'b1;
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_DRAIN);
    #2_000_000;
    trace_arm(model);
    #2_000_000;
    trace_status(status);
    tb_check(!status[6] && status[2:0] == 3, $sformatf("a new arm kept the drain: TRACE_STATUS 0x%08h", status));
    usb_bridge.held_full = 1'b0;
    #5_000_000;
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    run_step(new_step(1, 1, 0, 16));
    trace_control_write(TRACE_AUTOMATIC | TRACE_STOP);
    trace_finish(model, first, wake, pauses, "capture after an abandoned drain");
  endtask

`ifndef NETLIST
  // every usb reset: bytes taken inside it, and TXE# low for the first edge after it ends
  int usb_reset_cuts[$];
  int usb_reset_restarts[$];

  task automatic watch_usb_resets();
    forever begin
      int cut;
      @(negedge dut.usb_rst_n);
      cut = usb_bridge.received.size();
      usb_reset_cuts.push_back(cut);
      usb_bridge.held_full = 1'b1;
      @(posedge dut.usb_rst_n);
      tb_check(usb_bridge.received.size() - cut <= 1, $sformatf("%0d bytes taken during a usb reset",
                                                                usb_bridge.received.size() - cut));
      usb_reset_restarts.push_back(usb_bridge.received.size());
      #6000;
      usb_bridge.held_full = 1'b0;
      usb_bridge.pause_left = 0;
      usb_bridge.burst_left = 64;
      usb_bridge.txe_n_late = 1'b0;
      @(posedge usb_clk);
      tb_check(usb_txe_n === 1'b0 && usb_wr_n === 1'b1 && dut.usb_rst_n === 1'b1,
               "the first usb_clk edge after a usb reset has TXE# high or a byte offered");
    end
  endtask
`endif

  task automatic test_trace_usb_reset();
    trace_capture_model model;
    logic [31:0] status;
    logic [31:0] capture;
    int first;
    int wake;
    int pauses;
    int restart;
    byte unsigned expected[$];
    trace_bring_up();
    load_pages(0, 8);
`ifdef NETLIST
    tb_error("the usb reset test needs the usb domain reset, which the netlist does not have");
`else
    fork
      watch_usb_resets();
    join_none

    // every key read matches, the trigger on the 601st; the post-trigger count is cut to fill the buffer
    model = trace_setup(0);
    model.sequence_word = {16'd600, 8'd0, 4'b0001, 4'b0001};
    model.pre_trigger = 500;
    model.post_trigger = 4000;
    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_arm(model);
    for (int i = 0; i < 4; i++) run_step(new_step(0, 0, 0, 256));
    trace_wait(TRACE_DONE, 1'b1, 2_000_000_000, status);
    agent.read_register(TRACE_CAPTURE, capture);

    // soft resets of the usb domain alone in mid-drain, a status read following each at a sweep of offsets
    for (int round = 0; round < 4; round++) begin
      int control_tag;
      int status_tag;
      int reply_status;
      logic [31:0] value;
      int mark = usb_bridge.received.size();
      while (usb_bridge.received.size() < mark + 2000 + 700 * round) #500_000;
      mark = usb_bridge.received.size();
      agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_USB), control_tag);
      agent.post_register(1'b0, TRACE_STATUS, 0, status_tag, 12 * round);
      agent.collect_register(control_tag, 1'b1, 200_000_000, value, reply_status);
      agent.collect_register(status_tag, 1'b1, 200_000_000, value, reply_status);
      tb_check(reply_status == 0 && value[2:0] == TRACE_DONE && value[6],
               $sformatf("TRACE_STATUS 0x%08h (status %0d) after a usb reset", value, reply_status));
      if (usb_reset_cuts.size() == round + 1)
        tb_note($sformatf("usb reset %0d: %0d bytes after the request", round, usb_reset_cuts[round] - mark));
    end

    // CLKOUT lost while the last bytes are on their way, after the core side has written them all
    restart = usb_reset_restarts[usb_reset_restarts.size() - 1];
    while (usb_bridge.received.size() < restart + TRACE_FRAME * (TRACE_DEPTH + 1) - 20) @(posedge usb_clk);
    usb_bridge.stop_clock();
    #10_000_000;
    trace_status(status);
    tb_check(status[6] && status[7], $sformatf("TRACE_STATUS 0x%08h with CLKOUT lost in mid-drain", status));
    usb_bridge.start_clock();

    // the last restart carries the whole capture, and every cut stream was a prefix of it
    trace_wait_drained(wake, 20_000_000_000, "drain after usb resets");
    tb_check(usb_reset_restarts.size() == 5, $sformatf("%0d usb resets seen", usb_reset_restarts.size()));
    restart = usb_reset_restarts[usb_reset_restarts.size() - 1];
    trace_check(model, restart, "capture drained after usb resets");
    trace_drained(restart, model.entries.size(), wake, pauses, "drain after usb resets");
    agent.expect_register(TRACE_CAPTURE, 32'hFFFF_FFFF, capture);
    model.header_bytes(expected);
    foreach (model.entries[e])
      for (int k = 0; k < TRACE_FRAME; k++) expected.push_back(model.entries[e][8 * k +: 8]);
    foreach (usb_reset_cuts[r]) begin
      int start = r == 0 ? first : usb_reset_restarts[r - 1];
      int errors = 0;
      tb_check(usb_reset_cuts[r] > start + TRACE_FRAME, $sformatf("usb reset %0d came before the first entry", r));
      for (int k = start; k < usb_reset_cuts[r]; k++) if (usb_bridge.received[k] != expected[k - start]) errors++;
      tb_check(errors == 0, $sformatf("cut stream %0d: %0d bytes differ from the capture", r, errors));
    end
    tb_check(model.entries.size() == 4096 && model.trigger_index == 500,
             $sformatf("usb reset capture: %0d entries, trigger index %0d", model.entries.size(), model.trigger_index));
`endif
  endtask

  // TXE# rising with WR# low, aimed by the FT232H model at chosen bytes of a drain
  typedef struct {
    int kind;
    int at;
    int length;
    int wr_before;
  } txe_rise_t;

`ifndef NETLIST
  // words handed to the usb side since the crossing fifo was last cleared, two bytes each
  longint trace_words_pushed = 0;

  always @(posedge dut.trace.core_clk) begin
    if (!dut.trace.core_fifo_reset_n) trace_words_pushed <= 0;
    else if (dut.trace.fifo_write_valid && dut.trace.fifo_write_ready) trace_words_pushed <= trace_words_pushed + 1;
  end
`endif

  function automatic txe_rise_t txe_rise(input int kind, input int at, input int length, input int wr_before = -1);
    txe_rise_t rise;
    rise.kind = kind;
    rise.at = at;
    rise.length = length;
    rise.wr_before = wr_before;
    return rise;
  endfunction

  function automatic string trace_stream_difference(ref byte unsigned stream[$], input int first,
                                                    ref byte unsigned expected[$]);
    int length = stream.size() - first;
    int at = 0;
    while (at < length && at < expected.size() && stream[first + at] == expected[at]) at++;
    if (at == length && at == expected.size()) return "";
    if (at == length) return $sformatf("stream ends after %0d of %0d bytes", length, expected.size());
    if (at == expected.size()) return $sformatf("%0d bytes after the last one", length - expected.size());
    for (int shift = 1; shift <= 4; shift++) begin
      string span = shift == 1 ? $sformatf("byte %0d", at) : $sformatf("bytes %0d to %0d", at, at + shift - 1);
      bit lost = 1'b1;
      bit repeated = 1'b1;
      for (int k = 0; k < 64 && at + k + shift < expected.size() && at + k < length; k++)
        if (stream[first + at + k] != expected[at + k + shift]) lost = 1'b0;
      for (int k = 0; k < 64 && at + k < expected.size() && at + k + shift < length; k++)
        if (stream[first + at + k + shift] != expected[at + k]) repeated = 1'b0;
      if (lost) return {span, " lost"};
      if (repeated) return {span, " repeated"};
    end
    if (at + 1 < length && at + 1 < expected.size() && stream[first + at] == expected[at + 1]
        && stream[first + at + 1] == expected[at])
      return $sformatf("bytes %0d and %0d swapped", at, at + 1);
    return $sformatf("byte %0d is 0x%02h, expected 0x%02h", at, stream[first + at], expected[at]);
  endfunction

  // a capture of the load traffic toward the memory path, fired with the arm and left undrained
  task automatic trace_txe_capture(output trace_capture_model model, output int entries);
    logic [31:0] status;
    logic [31:0] capture;
    trace_bring_up();
    usb_bridge.random_pauses = 1'b0;
    model = trace_setup(5);
    model.sequence_word = 32'h0001_0000;
    model.pre_trigger = 0;
    model.post_trigger = 150;
    trace_configure(model);
    trace_arm(model, TRACE_FIRE);
    load_pages(0, 4);
    trace_wait(TRACE_DONE, 1'b0, 200_000_000, status);
    agent.read_register(TRACE_CAPTURE, capture);
    entries = capture[12:0];
    tb_check(entries == 150, $sformatf("TXE# capture holds %0d entries, expected 150", entries));
  endtask

  task automatic trace_txe_plan(input int first, input int total, input txe_rise_t rises[$]);
    foreach (rises[i]) begin
      tb_check(rises[i].length >= usb_bridge.txe_high_minimum,
               "a planned rise of TXE# is shorter than the writer's minimum");
      case (rises[i].kind)
        usb_bridge.AT_BYTE: usb_bridge.plan_at_byte(first + rises[i].at, rises[i].length);
        usb_bridge.NEXT_BURST: usb_bridge.plan_next_burst(first + rises[i].at, rises[i].length);
        default: usb_bridge.plan_after_pulse(rises[i].at, rises[i].length);
      endcase
    end
  endtask

  // the drain against the prediction, byte for byte, with the send immediate strobe after its last byte
  task automatic trace_txe_finish(trace_capture_model model, input int first, input int total, input int wake,
                                  input int wake_edges, input int pulses, input txe_rise_t rises[$],
                                  input string label);
    byte unsigned expected[$];
    string difference;
    int rise = 0;
    trace_wait_drained(wake, 2_000_000_000, label);
    trace_check(model, first, label);
    model.header_bytes(expected);
    foreach (model.entries[e])
      for (int k = 0; k < TRACE_FRAME; k++) expected.push_back(model.entries[e][8 * k +: 8]);
    tb_check(expected.size() == total,
             $sformatf("%s: %0d bytes predicted, %0d planned for", label, expected.size(), total));
    difference = trace_stream_difference(usb_bridge.received, first, expected);
    tb_check(difference == "", $sformatf("%s: drained bytes differ from the capture, %s", label, difference));
    tb_check(usb_bridge.wake_strobes == wake + 3,
             $sformatf("%s: SIWU# low for %0d cycles after the drain", label, usb_bridge.wake_strobes - wake));
    tb_check(usb_bridge.early_wake_edges == 0, $sformatf("%s: SIWU# low on %0d edges before the last byte was taken",
                                                         label, usb_bridge.early_wake_edges));
    tb_check(usb_bridge.wake_offsets.size() == wake_edges + 3 && usb_bridge.wake_offsets[wake_edges] == 3
             && usb_bridge.wake_offsets[wake_edges + 1] == 4 && usb_bridge.wake_offsets[wake_edges + 2] == 5,
             $sformatf("%s: SIWU# low on the third to fifth edges after the last byte", label));
    tb_check(usb_bridge.plan.size() == 0, $sformatf("%s: %0d planned rises of TXE# never met their byte", label,
                                                    usb_bridge.plan.size()));
    usb_bridge.plan.delete();
    for (int p = pulses; p < usb_bridge.pulses.size(); p++) begin
      while (rise < rises.size() && rises[rise].kind != usb_bridge.pulses[p].kind) rise++;
      if (usb_bridge.pulses[p].kind != usb_bridge.AFTER_PULSE) begin
        tb_check(usb_bridge.pulses[p].wr_first === 1'b0,
                 $sformatf("%s: rise at byte %0d found WR# high", label, usb_bridge.pulses[p].byte_index - first));
        if (rise < rises.size() && rises[rise].wr_before >= 0)
          tb_check(usb_bridge.pulses[p].wr_before === 1'(rises[rise].wr_before),
                   $sformatf("%s: WR# %s at the edge before the rise at byte %0d", label,
                             rises[rise].wr_before ? "high" : "low", usb_bridge.pulses[p].byte_index - first));
      end
      rise++;
    end
    tb_note($sformatf("%s: %0d bytes, %0d planned rises of TXE#, %0d bytes refused since the test began", label, total,
                      usb_bridge.pulses.size() - pulses, usb_bridge.refused_writes));
    usb_bridge.expected_end = -1;
  endtask

  task automatic trace_txe_drain(trace_capture_model model, input int entries, input txe_rise_t rises[$],
                                 input string label);
    int first = usb_bridge.received.size();
    int total = TRACE_FRAME * (entries + 1);
    int wake = usb_bridge.wake_strobes;
    int wake_edges = usb_bridge.wake_offsets.size();
    int pulses = usb_bridge.pulses.size();
    usb_bridge.expected_end = first + total;
    usb_bridge.early_wake_edges = 0;
    trace_txe_plan(first, total, rises);
    trace_write(TRACE_CONTROL, TRACE_DRAIN);
    trace_txe_finish(model, first, total, wake, wake_edges, pulses, rises, label);
  endtask

  // rises on the first byte of the drain and of a burst, in mid-burst, back to back and on the
  // last byte of the drain
  task automatic test_trace_txe();
    trace_capture_model model;
    txe_rise_t rises[$];
    int entries;
    int last;
    int at_byte = usb_bridge.AT_BYTE;
    int next_burst = usb_bridge.NEXT_BURST;
    int after_pulse = usb_bridge.AFTER_PULSE;
    trace_txe_capture(model, entries);
    last = TRACE_FRAME * (entries + 1) - 1;

    rises = '{txe_rise(at_byte, 0, 2, 1),
              txe_rise(at_byte, 500, 2, 0),
              txe_rise(at_byte, 900, 6, 0),
              txe_rise(next_burst, 900, 2, 1),
              txe_rise(at_byte, 1400, 2, 0),
              txe_rise(after_pulse, 1, 2),
              txe_rise(after_pulse, 2, 3),
              txe_rise(at_byte, last, 2, 0)};
    trace_txe_drain(model, entries, rises, "TXE# rises of 2 and 3 edges");

    rises = '{txe_rise(at_byte, 0, 40, 1),
              txe_rise(at_byte, 1, 3, 0),
              txe_rise(at_byte, 777, 17, 0),
              txe_rise(next_burst, 777, 9, 1),
              txe_rise(after_pulse, 1, 30),
              txe_rise(at_byte, 2000, 25, 0),
              txe_rise(at_byte, last, 40, 0)};
    trace_txe_drain(model, entries, rises, "TXE# rises of up to 40 edges");

    rises = '{txe_rise(at_byte, last - 1, 2, 0),
              txe_rise(at_byte, last, 2, 0),
              txe_rise(next_burst, last, 2, 1),
              txe_rise(after_pulse, 1, 2)};
    trace_txe_drain(model, entries, rises, "TXE# back to back on the last byte of the drain");
  endtask

  // the core clock is held low in mid-drain, so the writer runs out of words, and TXE# rises on the
  // last byte it has
  task automatic test_trace_txe_starved();
    trace_capture_model model;
    int entries;
    int lengths[3] = '{2, 3, 14};
    trace_txe_capture(model, entries);
`ifdef NETLIST
    tb_error("the starved writer test needs the trace unit's crossing fifo, which the netlist does not have");
`else
    foreach (lengths[i]) begin
      txe_rise_t rises[$];
      int first = usb_bridge.received.size();
      int total = TRACE_FRAME * (entries + 1);
      int wake = usb_bridge.wake_strobes;
      int wake_edges = usb_bridge.wake_offsets.size();
      int pulses = usb_bridge.pulses.size();
      longint last;
      string label = $sformatf("TXE# rise of %0d edges on the last byte of a burst", lengths[i]);
      usb_bridge.expected_end = first + total;
      usb_bridge.early_wake_edges = 0;
      trace_write(TRACE_CONTROL, TRACE_DRAIN);
      while (usb_bridge.received.size() < first + 600 + 400 * i) @(posedge usb_clk);
      clock_stopped[0] = 1'b1;
      repeat (3) @(posedge usb_clk);
      last = first + 2 * trace_words_pushed - 1;
      tb_check(last > usb_bridge.received.size() + 2, $sformatf("%s: %0d bytes ahead of the writer when the core stops",
                                                               label, last - usb_bridge.received.size()));
      rises.push_back(txe_rise(usb_bridge.AT_BYTE, int'(last) - first, lengths[i], 0));
      if (i == 2) rises.push_back(txe_rise(usb_bridge.NEXT_BURST, int'(last) - first + 1, 2, 1));
      trace_txe_plan(first, total, rises);
      for (int waited = 0; waited < 2000 && usb_bridge.received.size() <= last; waited++) @(posedge usb_clk);
      repeat (3 * lengths[i] + 40) @(posedge usb_clk);
      tb_check(usb_bridge.received.size() == last + 1 && usb_wr_n === 1'b1,
               $sformatf("%s: the writer stops at the last word pushed (%0d bytes taken of %0d)", label,
                         usb_bridge.received.size() - first, last + 1 - first));
      clock_stopped[0] = 1'b0;
      trace_txe_finish(model, first, total, wake, wake_edges, pulses, rises, label);
    end
`endif
  endtask

  // random rises on top of the random pauses
  task automatic test_trace_txe_random();
    trace_capture_model model;
    int entries;
    int minimum = usb_bridge.txe_high_minimum;
    trace_txe_capture(model, entries);
    usb_bridge.random_pauses = 1'b1;
    for (int round = 0; round < 3; round++) begin
      txe_rise_t rises[$];
      int position = $urandom_range(30);
      while (position < TRACE_FRAME * (entries + 1)) begin
        int length = $urandom_range(1) ? $urandom_range(4, minimum) : $urandom_range(40, minimum);
        rises.push_back(txe_rise(usb_bridge.AT_BYTE, position, length));
        case ($urandom_range(3))
          0: rises.push_back(txe_rise(usb_bridge.AFTER_PULSE, $urandom_range(3, 1), $urandom_range(6, minimum)));
          1: rises.push_back(txe_rise(usb_bridge.NEXT_BURST, position, $urandom_range(6, minimum)));
          default: ;
        endcase
        position += $urandom_range(200, 1);
      end
      trace_txe_drain(model, entries, rises, $sformatf("TXE# random rises %0d", round));
    end
  endtask
