`ifndef NETLIST
  // register requests driven onto the core's bus, so that a write lands in a chosen core cycle; the
  // host port is idle meanwhile and ignores the responses
  logic bus_valid = 1'b0;
  logic bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_data = '0;

  task automatic bus_take();
    bus_valid = 1'b0;
    force dut.reg_valid = bus_valid;
    force dut.reg_write = bus_write;
    force dut.reg_address = bus_address;
    force dut.reg_write_data = bus_data;
  endtask

  task automatic bus_give_back();
    bus_valid = 1'b0;
    @(negedge core_clk);
    release dut.reg_valid;
    release dut.reg_write;
    release dut.reg_address;
    release dut.reg_write_data;
  endtask

  // one request, sampled at the next rising edge; called at a falling edge, and returns at the next
  task automatic bus_request(input bit write, input logic [31:0] address, input logic [31:0] data);
    bus_valid = 1'b1;
    bus_write = write;
    bus_address = address[15:0];
    bus_data = data;
    @(negedge core_clk);
    bus_valid = 1'b0;
  endtask

  // bytes the chip had taken when TRACE_STATUS bit 6 fell, one entry a drain
  longint drain_end_bytes[$];
  longint drain_end_cycles[$];
  bit drain_was_active = 1'b0;

  always @(negedge core_clk) begin
    if (drain_was_active && !dut.trace.registers.drain_active) begin
      drain_end_bytes.push_back(usb_bridge.received.size());
      drain_end_cycles.push_back(trace_cycle);
    end
    drain_was_active = dut.trace.registers.drain_active;
  end

  // returns at the falling edge before the first rising edge at which a TRACE_STATUS read sees bit 6
  // low; the level is stable at falling edges, so it is read here rather than from the monitor's queue
  task automatic wait_drain_end(input longint limit_ps, input string label);
    longint deadline = $time + limit_ps;
    bit active_before = 1'b0;
    forever begin
      @(negedge core_clk);
      if (active_before && !dut.trace.registers.drain_active) return;
      active_before = dut.trace.registers.drain_active;
      if ($time >= deadline) begin
        tb_error($sformatf("%s: TRACE_STATUS bit 6 never fell", label));
        return;
      end
    end
  endtask
`endif

  // the capture's bytes as the specification predicts them
  function automatic void trace_expected_bytes(trace_capture_model model, ref byte unsigned expected[$]);
    byte unsigned header[$];
    model.header_bytes(header);
    foreach (header[k]) expected.push_back(header[k]);
    foreach (model.entries[e])
      for (int k = 0; k < TRACE_FRAME; k++) expected.push_back(model.entries[e][8 * k +: 8]);
  endfunction

  // TXE# high from the fourth last byte, a usb reset written in the first cycle of completion
  task automatic test_trace_drain_usb_reset_after();
    trace_capture_model model;
    byte unsigned expected[$];
    logic [31:0] status;
    int entries;
    int first;
    int total;
    int ends;
    string difference;
`ifdef NETLIST
    tb_error("the drain completion tests need the trace unit's status, which the netlist does not have");
`else
    trace_txe_capture(model, entries);
    first = usb_bridge.received.size();
    total = TRACE_FRAME * (entries + 1);
    ends = drain_end_bytes.size();
    usb_bridge.plan_at_byte(first + total - 4, 24);
    trace_write(TRACE_CONTROL, TRACE_DRAIN);
    wait_drain_end(200_000_000, "usb reset after completion");
    bus_take();
    bus_request(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_USB));
    bus_give_back();

    for (int waited = 0; waited < 400 && dut.usb_rst_n === 1'b1; waited++) @(negedge core_clk);
    tb_check(dut.usb_rst_n === 1'b0, "usb reset after completion: the usb domain was not reset");
    #10_000_000;
    tb_check(dut.usb_rst_n === 1'b1, "usb reset after completion: the usb domain still in reset");

    tb_check(drain_end_bytes[ends] == first + total,
             $sformatf("usb reset after completion: TRACE_STATUS bit 6 fell with %0d of %0d bytes taken",
                       drain_end_bytes[ends] - first, total));
    tb_check(usb_bridge.plan.size() == 0, "usb reset after completion: the planned TXE# rise never met its byte");
    trace_check(model, first, "usb reset after completion");
    trace_expected_bytes(model, expected);
    difference = trace_stream_difference(usb_bridge.received, first, expected);
    tb_check(difference == "", $sformatf("usb reset after completion: %s", difference));
    trace_status(status);
    tb_check(status[2:0] == TRACE_DONE && !status[6] && status[10:8] == 0,
             $sformatf("usb reset after completion: TRACE_STATUS 0x%08h", status));
    tb_note($sformatf("usb reset after completion: %0d bytes, %0d SIWU# edges", usb_bridge.received.size() - first,
                      usb_bridge.wake_strobes));
`endif
  endtask

  // TXE# high from the fourth last byte, the same capture drained again from the first cycle of completion
  task automatic test_trace_drain_second_at_once();
    trace_capture_model model;
    byte unsigned expected[$];
    int entries;
    int first;
    int total;
    int ends;
    int wake;
    string difference;
`ifdef NETLIST
    tb_error("the drain completion tests need the trace unit's status, which the netlist does not have");
`else
    trace_txe_capture(model, entries);
    first = usb_bridge.received.size();
    total = TRACE_FRAME * (entries + 1);
    ends = drain_end_bytes.size();
    wake = usb_bridge.wake_strobes;
    usb_bridge.plan_at_byte(first + total - 4, 24);
    trace_write(TRACE_CONTROL, TRACE_DRAIN);
    wait_drain_end(200_000_000, "second drain at once");
    bus_take();
    bus_request(1'b1, TRACE_CONTROL, TRACE_DRAIN);
    bus_give_back();
    trace_wait_drained(wake + 3, 200_000_000, "second drain at once");

    tb_check(drain_end_bytes.size() == ends + 2 && drain_end_bytes[ends] == first + total
             && drain_end_bytes[ends + 1] == first + 2 * total,
             $sformatf("second drain at once: TRACE_STATUS bit 6 fell %0d times, first with %0d of %0d bytes taken",
                       drain_end_bytes.size() - ends, drain_end_bytes[ends] - first, total));
    tb_check(usb_bridge.plan.size() == 0, "second drain at once: the planned TXE# rise never met its byte");
    trace_check(model, first, "first of two drains");
    trace_check(model, first + total, "second of two drains");
    trace_expected_bytes(model, expected);
    trace_expected_bytes(model, expected);
    difference = trace_stream_difference(usb_bridge.received, first, expected);
    tb_check(difference == "", $sformatf("two drains: %s", difference));
    tb_check(usb_bridge.wake_strobes == wake + 6,
             $sformatf("two drains: SIWU# low for %0d cycles", usb_bridge.wake_strobes - wake));
`endif
  endtask

  // TXE# held high with the last bytes of a drain waiting, released after a status read
  task automatic test_trace_drain_txe_end();
    trace_capture_model model;
    byte unsigned expected[$];
    logic [31:0] status;
    int entries;
    int total;
    int waiting[2] = '{3, 1};
`ifdef NETLIST
    tb_error("the drain completion tests need the trace unit's status, which the netlist does not have");
`else
    trace_txe_capture(model, entries);
    total = TRACE_FRAME * (entries + 1);
    foreach (waiting[round]) begin
      int first = usb_bridge.received.size();
      int ends = drain_end_bytes.size();
      int wake = usb_bridge.wake_strobes;
      string label = $sformatf("TXE# held with %0d bytes waiting", waiting[round]);
      string difference;
      usb_bridge.expected_end = first + total;
      usb_bridge.early_wake_edges = 0;
      trace_write(TRACE_CONTROL, TRACE_DRAIN);
      // raised after the edge that took the byte before the waiting ones, so the next edge sees it
      while (usb_bridge.received.size() < first + total - waiting[round]) begin
        @(posedge usb_clk);
        #1000;
      end
      usb_bridge.held_full = 1'b1;
      #3_000_000;
      trace_status(status);
      tb_check(usb_bridge.received.size() == first + total - waiting[round],
               $sformatf("%s: %0d bytes taken while TXE# is high", label, usb_bridge.received.size() - first));
      tb_check(status[6] && drain_end_bytes.size() == ends,
               $sformatf("%s: TRACE_STATUS 0x%08h, bit 6 fell %0d times", label, status, drain_end_bytes.size() - ends));
      usb_bridge.held_full = 1'b0;
      trace_wait_drained(wake, 200_000_000, label);

      tb_check(drain_end_bytes.size() == ends + 1 && drain_end_bytes[ends] == first + total,
               $sformatf("%s: TRACE_STATUS bit 6 fell with %0d of %0d bytes taken", label,
                         drain_end_bytes.size() > ends ? drain_end_bytes[ends] - first : -1, total));
      trace_check(model, first, label);
      expected.delete();
      trace_expected_bytes(model, expected);
      difference = trace_stream_difference(usb_bridge.received, first, expected);
      tb_check(difference == "", $sformatf("%s: %s", label, difference));
      tb_check(usb_bridge.wake_strobes == wake + 3 && usb_bridge.early_wake_edges == 0,
               $sformatf("%s: SIWU# low for %0d cycles, %0d of them early", label, usb_bridge.wake_strobes - wake,
                         usb_bridge.early_wake_edges));
    end
    usb_bridge.expected_end = -1;
`endif
  endtask

  // group 7 captures while a request is driven in every cycle: reads of ID tagged by their write data,
  // and TRACE_CONTROL writes at chosen request numbers. Every cycle then holds a qualified sample, so a
  // latency one cycle off shows as one entry more or less.
  localparam int ARM_AT = 4;

  // the write data field of group 7, above the read data and ten bits of engine and bank state
  localparam int BUS_TAG_LOW = 42;

  // a trigger pin pulse rising phase_ps after a rising core_clk edge, high for three edges and low for
  // four; the model is given the cycle of the first edge after the rise and adds two, so it predicts
  // the event with the sample of the third edge after the rise, whatever the phase
  task automatic pin_pulse(input int pin, input int phase_ps, input trace_capture_model model);
    @(posedge core_clk);
    #(phase_ps);
    trigger_in[pin] = 1'b1;
    @(posedge core_clk);
    #1;
`ifndef NETLIST
    if (model != null) model.pin_cycles[pin].push_back(trace_cycle);
`endif
    repeat (2) @(posedge core_clk);
    #1000;
    trigger_in[pin] = 1'b0;
    #100_000;
  endtask

  task automatic trace_bus_burst(input int length, input int write_at[$], input logic [31:0] write_value[$],
                                 input int pulse_at[$] = '{}, input int pulse_pin[$] = '{},
                                 input int pulse_phase_ps = 5000, input trace_capture_model model = null);
`ifndef NETLIST
    trace_group = 7;
    trace_recording = 1'b1;
    foreach (pulse_at[p]) begin
      automatic int at = pulse_at[p];
      automatic int pin = pulse_pin[p];
      fork
        begin
          repeat (at) @(negedge core_clk);
          pin_pulse(pin, pulse_phase_ps, pin == 0 ? model : null);
        end
      join_none
    end
    @(negedge core_clk);
    bus_take();
    for (int k = 0; k < length; k++) begin
      int write = -1;
      foreach (write_at[i]) if (write_at[i] == k) write = i;
      if (write >= 0) bus_request(1'b1, TRACE_CONTROL, write_value[write]);
      else bus_request(1'b0, ID, 32'hB000_0000 | k);
    end
    bus_give_back();
`endif
  endtask

  // the drained capture against the model, with the decided figures: storing from the arm write's cycle
  // plus 8, and a trigger or stop acting on the sample of its write's own cycle
  task automatic trace_bus_check(trace_capture_model model, input int first, input int wake, input int pauses,
                                 input int entries, input int trigger_index, input bit stopped, input string label);
`ifndef NETLIST
    trace_wait_drained(wake, 100_000_000, label);
    storing_offset = 8 + ($test$plusargs("trace_arming_nine") ? 1 : 0);
    trace_check(model, first, label);

    // a short drain is already reported, and would hold the next check for its whole time limit
    if (usb_bridge.received.size() >= first + TRACE_FRAME * (model.entries.size() + 1))
      trace_drained(first, model.entries.size(), wake, pauses, label);
    tb_check(model.entries.size() == entries && model.trigger_index == trigger_index && model.stopped == stopped,
             $sformatf("%s: %0d entries, trigger index %0d, stopped %0d, expected %0d, %0d, %0d", label,
                       model.entries.size(), model.trigger_index, model.stopped, entries, trigger_index, stopped));
    // group 7 shows a request in the cycle of its response, so the sample of arm + 8 holds request arm + 7
    if (model.entries.size() > 0)
      tb_check(model.entries[0][142:128] == 0 && model.entries[0][BUS_TAG_LOW +: 32] == (32'hB000_0000 | (ARM_AT + 7)),
               $sformatf("%s: first entry %s, expected request %0d at timestamp 0", label,
                         model.describe(model.entries[0]), ARM_AT + 7));
`endif
  endtask

  task automatic trace_bus_round(input string label, input int length, input int write_at[$],
                                 input logic [31:0] write_value[$], input int entries, input int trigger_index,
                                 input bit stopped);
    trace_capture_model model = trace_setup(7);
    int first = usb_bridge.received.size();
    int wake = usb_bridge.wake_strobes;
    int pauses = usb_bridge.pauses_in_burst;
    model.post_trigger = 4000;
    model.pre_trigger = 90;
    trace_configure(model);
    trace_bus_burst(length, write_at, write_value);
    trace_bus_check(model, first, wake, pauses, entries, trigger_index, stopped, label);
  endtask

  localparam logic [31:0] ARM_DRAIN = TRACE_ARM | TRACE_AUTOMATIC;
  localparam logic [31:0] FIRE_KEEP = TRACE_FIRE | TRACE_AUTOMATIC;
  localparam logic [31:0] STOP_KEEP = TRACE_STOP | TRACE_AUTOMATIC;

  // arming, software trigger and stop, each at its decided cycle
  task automatic test_trace_drain_control_timing();
    trace_bring_up();
    trace_bus_round("trigger and stop after arming", 40, '{ARM_AT, ARM_AT + 20, ARM_AT + 30},
                    '{ARM_DRAIN, FIRE_KEEP, STOP_KEEP}, 22, 12, 1'b1);
    trace_bus_round("trigger during arming", 24, '{ARM_AT, ARM_AT + 3, ARM_AT + 12},
                    '{ARM_DRAIN, FIRE_KEEP, STOP_KEEP}, 4, 0, 1'b1);
    trace_bus_round("trigger with the arm", 24, '{ARM_AT, ARM_AT + 12},
                    '{ARM_DRAIN | TRACE_FIRE, STOP_KEEP}, 4, 0, 1'b1);
    trace_bus_round("stop in the fifth arming cycle", 16, '{ARM_AT, ARM_AT + 4},
                    '{ARM_DRAIN, STOP_KEEP}, 0, 16'hFFFF, 1'b1);
    trace_bus_round("stop in the first storing cycle", 16, '{ARM_AT, ARM_AT + 8},
                    '{ARM_DRAIN, STOP_KEEP}, 0, 16'hFFFF, 1'b1);
    trace_bus_round("stop in the second storing cycle", 16, '{ARM_AT, ARM_AT + 9},
                    '{ARM_DRAIN, STOP_KEEP}, 1, 16'hFFFF, 1'b1);
    trace_bus_round("stop and trigger in one write", 24, '{ARM_AT, ARM_AT + 15},
                    '{ARM_DRAIN, STOP_KEEP | TRACE_FIRE}, 7, 16'hFFFF, 1'b1);
  endtask

  // trigger_in[0] selected in the second step, with an unselected pulse on trigger_in[1] before it, the
  // pins rising early and late in a core cycle
  task automatic test_trace_drain_pin_event();
    int phases[2] = '{5000, 20000};
    trace_bring_up();
    foreach (phases[round]) begin
      trace_capture_model model;
      string label = $sformatf("trigger_in[0] rising %0d ns after an edge", phases[round] / 1000);
      int first;
      int wake;
      int pauses;
      model = trace_setup(7);
      model.sequence_word = 32'h0001_0040;
      model.post_trigger = 4000;
      model.pre_trigger = 90;
      trace_configure(model);
      first = usb_bridge.received.size();
      wake = usb_bridge.wake_strobes;
      pauses = usb_bridge.pauses_in_burst;
      trace_bus_burst(60, '{ARM_AT, 55}, '{ARM_DRAIN, STOP_KEEP}, '{20, 34}, '{1, 0}, phases[round], model);
`ifndef NETLIST
      tb_check(model.pin_cycles[0].size() == 1, $sformatf("%s: pulse not recorded", label));
      trace_bus_check(model, first, wake, pauses, 55 - ARM_AT - 8,
                      int'(model.pin_cycles[0][0] + 2 - recorded_arm - 8), 1'b1, label);
      tb_check(model.triggered, $sformatf("%s: the capture did not trigger", label));
`endif
    end
  endtask

  // bytes taken at or after the sixth CLKOUT edge that follows the current time; called right after
  // the core_clk edge from which the specification counts the five edges
  task automatic bytes_after_five_edges(output int early, output int late);
    int start = usb_bridge.received.size();
    repeat (5) @(posedge usb_clk);
    #1000;
    early = usb_bridge.received.size() - start;
    #5_000_000;
    late = usb_bridge.received.size() - start - early;
  endtask

  function automatic string stream_prefix_difference(ref byte unsigned stream[$], input int first,
                                                     ref byte unsigned expected[$]);
    for (int k = first; k < stream.size(); k++) begin
      if (k - first >= expected.size()) return $sformatf("%0d bytes more than the drain", stream.size() - first);
      if (stream[k] != expected[k - first])
        return $sformatf("byte %0d is 0x%02h, expected 0x%02h", k - first, stream[k], expected[k - first]);
    end
    return "";
  endfunction

  task automatic trace_drain_whole(trace_capture_model model, input string label);
    int first = usb_bridge.received.size();
    int wake = usb_bridge.wake_strobes;
    trace_write(TRACE_CONTROL, TRACE_DRAIN);
    trace_wait_drained(wake, 100_000_000, label);
    trace_check(model, first, label);
  endtask

  // An abandon written in the next cycle. The bytes taken at the five CLKOUT edges after the edge that
  // ends cycle w + 1 and after them are counted when CLKOUT runs, and cycles is the first k for which
  // a TRACE_STATUS read in cycle w + k sees bit 6 low.
  task automatic trace_abandon_write(input logic [31:0] value, input bit clock_running, output int cut,
                                     output int late, output int cycles);
    cut = usb_bridge.received.size();
    late = 0;
    cycles = 0;
`ifndef NETLIST
    @(negedge core_clk);
    bus_take();
    bus_request(1'b1, TRACE_CONTROL, value);
    fork
      if (clock_running) begin
        int early;
        @(posedge core_clk);
        bytes_after_five_edges(early, late);
        cut = usb_bridge.received.size() - late;
      end
      begin
        cycles = 1;
        while (cycles < 1000 && dut.trace.registers.drain_active) begin
          @(negedge core_clk);
          cycles++;
        end
      end
    join
    bus_give_back();
`endif
  endtask

  // abandons with TXE# held high, while bytes flow, with a drain in the same write and with the usb side
  // in reset, then a whole drain
  task automatic test_trace_drain_abandon();
    trace_capture_model model;
    byte unsigned expected[$];
    logic [31:0] status;
    int entries;
    string labels[4] = '{"abandon with TXE# held", "abandon in mid-drain", "abandon with a drain",
                         "abandon with the usb side in reset"};
`ifdef NETLIST
    tb_error("the abandon tests need the trace unit's status, which the netlist does not have");
`else
    trace_txe_capture(model, entries);
    trace_drain_whole(model, "drain before the abandons");
    trace_expected_bytes(model, expected);
    foreach (labels[round]) begin
      int first = usb_bridge.received.size();
      int wake = usb_bridge.wake_strobes;
      int held_at;
      int cut;
      int late;
      int cycles;
      string label = labels[round];
      string difference;
      byte unsigned cut_stream[$];
      trace_write(TRACE_CONTROL, TRACE_DRAIN);
      while (usb_bridge.received.size() < first + 700 + 300 * round) begin
        @(posedge usb_clk);
        #1000;
      end
      case (round)
        0: begin
          usb_bridge.held_full = 1'b1;
          #2_000_000;
        end
        3: begin
          usb_bridge.stop_clock();
          for (int waited = 0; waited < 1000 && dut.usb_rst_n !== 1'b0; waited++) @(negedge core_clk);
          tb_check(dut.usb_rst_n === 1'b0, $sformatf("%s: no usb reset with CLKOUT stopped", label));
          #2_000_000;
        end
        default: ;
      endcase
      held_at = usb_bridge.received.size();
      trace_abandon_write(round == 2 ? TRACE_ABORT | TRACE_DRAIN : TRACE_ABORT, round != 3, cut, late, cycles);
      tb_note($sformatf("%s: %0d bytes taken from the write to the fifth CLKOUT edge, bit 6 low from cycle w + %0d",
                        label, cut - held_at, cycles));

      case (round)
        0: begin
          usb_bridge.held_full = 1'b0;
          #5_000_000;
          tb_check(usb_bridge.received.size() == held_at,
                   $sformatf("%s: %0d bytes left after the abandon, none expected", label,
                             usb_bridge.received.size() - held_at));
        end
        2: begin
          trace_wait_drained(wake, 100_000_000, label);
          for (int k = cut; k < usb_bridge.received.size(); k++) cut_stream.push_back(usb_bridge.received[k]);
          difference = trace_stream_difference(cut_stream, 0, expected);
          tb_check(difference == "", $sformatf("%s: the drain after the abandon, %s", label, difference));
          tb_check(usb_bridge.wake_strobes == wake + 3, $sformatf("%s: SIWU# low for %0d cycles", label,
                                                                   usb_bridge.wake_strobes - wake));
        end
        3: begin
          usb_bridge.start_clock();
          #10_000_000;
          tb_check(usb_bridge.received.size() == held_at,
                   $sformatf("%s: %0d bytes sent once CLKOUT is back", label, usb_bridge.received.size() - held_at));
          tb_check(cycles <= 10, $sformatf("%s: bit 6 low from cycle w + %0d, expected w + 10 at the latest", label,
                                           cycles));
        end
        default: ;
      endcase
      if (round != 2) begin
        tb_check(cycles <= 20, $sformatf("%s: bit 6 low from cycle w + %0d, expected w + 20 at the latest", label,
                                         cycles));
        tb_check(usb_bridge.wake_strobes == wake, $sformatf("%s: SIWU# low for %0d cycles", label,
                                                           usb_bridge.wake_strobes - wake));
      end
      tb_check(late == 0 || round == 2,
               $sformatf("%s: %0d bytes taken after the fifth CLKOUT edge", label, late));
      cut_stream.delete();
      for (int k = first; k < cut; k++) cut_stream.push_back(usb_bridge.received[k]);
      difference = stream_prefix_difference(cut_stream, 0, expected);
      tb_check(difference == "", $sformatf("%s: the cut stream is not a prefix of the drain, %s", label, difference));
      trace_status(status);
      tb_check(status[2:0] == TRACE_DONE && !status[6] && !status[11] && status[10:8] == 0,
               $sformatf("%s: TRACE_STATUS 0x%08h", label, status));
    end
    trace_drain_whole(model, "drain after the abandons");
`endif
  endtask

  // a core reset written in mid-drain, then a new capture drained whole
  task automatic test_trace_drain_core_reset();
    trace_capture_model model;
    byte unsigned expected[$];
    int entries;
    int first;
    int early;
    int late;
    int cycles;
    string difference;
`ifdef NETLIST
    tb_error("the core reset drain test needs the core reset, which the netlist does not have");
`else
    trace_txe_capture(model, entries);
    trace_drain_whole(model, "drain before the core reset");
    trace_expected_bytes(model, expected);
    first = usb_bridge.received.size();
    trace_write(TRACE_CONTROL, TRACE_DRAIN);
    while (usb_bridge.received.size() < first + 1200) @(posedge usb_clk);
    @(negedge core_clk);
    bus_take();
    bus_request(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_CORE));
    bus_give_back();
    for (int waited = 0; waited < 40 && dut.core_rst_n === 1'b1; waited++) @(negedge core_clk);
    tb_check(dut.core_rst_n === 1'b0, "core reset in mid-drain: the core was not reset");
    fork
      bytes_after_five_edges(early, late);

      // the abandon that follows the reset, read in the first cycle after it ends
      begin
        logic [31:0] status;
        while (dut.core_rst_n !== 1'b1) @(negedge core_clk);
        bus_take();
        bus_request(1'b0, TRACE_STATUS, 0);
        status = dut.trace_reg_read_data;
        bus_give_back();
        tb_check(status[6] && status[11] && status[10:8] >= 2 && status[10:8] <= 4,
                 $sformatf("core reset in mid-drain: TRACE_STATUS 0x%08h in the first cycle after the reset", status));
        cycles = 2;
        while (cycles < 100 && dut.trace.registers.drain_active) begin
          @(negedge core_clk);
          cycles++;
        end
      end
    join
    tb_check(late == 0, $sformatf("core reset in mid-drain: %0d bytes taken after the fifth CLKOUT edge, %0d before",
                                   late, early));
    difference = stream_prefix_difference(usb_bridge.received, first, expected);
    tb_check(difference == "", $sformatf("core reset in mid-drain: the cut stream is not a prefix, %s", difference));
    tb_check(cycles <= 20, $sformatf("core reset in mid-drain: the abandon took %0d core cycles", cycles));
    tb_note($sformatf("core reset in mid-drain: %0d bytes at the five CLKOUT edges, abandon over after %0d cycles",
                      early, cycles));
    #5_000_000;
    agent.forget_outstanding();
    trace_arms = 0;
    usb_bridge.random_pauses = 1'b1;
    trace_bus_round("capture after the core reset", 30, '{ARM_AT, ARM_AT + 20}, '{ARM_DRAIN, STOP_KEEP}, 12,
                    16'hFFFF, 1'b1);
`endif
  endtask

  // Tests of the trace drain's completion and the decided trace behaviours.
  // run_trace_drain_test starts the named test and sets known when the name is one of this file's.
  task automatic run_trace_drain_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "trace_drain_usb_reset_after": test_trace_drain_usb_reset_after();
      "trace_drain_second_at_once": test_trace_drain_second_at_once();
      "trace_drain_txe_end": test_trace_drain_txe_end();
      "trace_drain_control_timing": test_trace_drain_control_timing();
      "trace_drain_pin_event": test_trace_drain_pin_event();
      "trace_drain_abandon": test_trace_drain_abandon();
      "trace_drain_core_reset": test_trace_drain_core_reset();
      default: known = 1'b0;
    endcase
  endtask
