module trace_unit_tb;

  import trace_pkg::*;

  localparam longint WRAP = 64'd32768;
  localparam logic [3:0] SOURCE_A = 4'b0001;
  localparam logic [3:0] SOURCE_B = 4'b0010;
  localparam logic [3:0] SOURCE_EXTERNAL_0 = 4'b0100;
  localparam logic [3:0] SOURCE_EXTERNAL_1 = 4'b1000;

  longint cycle;

  `include "unit_report.svh"

  // clocks and resets
  logic free_clk = 1'b0;
  logic core_clk, clock_request;
  logic core_rst_n = 1'b1;
  logic usb_clk, usb_rst_n = 1'b1;

  // both resets start with an edge, as the asynchronous reset of the flops expects
  initial begin
    #1;
    core_rst_n = 1'b0;
    usb_rst_n = 1'b0;
  end

  // the core clock can be slowed or held low, to starve the usb side of words
  real core_half_period = 12.5;
  bit core_stopped;

  initial forever begin
    #(core_half_period);
    free_clk = !free_clk && !core_stopped;
  end

  initial cycle = 0;
  always @(posedge free_clk) cycle <= cycle + 1;

  clock_gate gate (.clk(free_clk), .enable(clock_request), .test_enable(1'b0), .gated_clk(core_clk));

  // register bus
  logic reg_valid = 1'b0, reg_write = 1'b0, reg_hit;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;

  // probes
  logic [DATA_WIDTH-1:0] probe_data [GROUPS];
  logic [GROUPS-1:0] probe_qualifier = '0;
  logic [1:0] trigger_in = '0;
  logic trigger_out;

  // usb pads
  logic [7:0] usb_data_out;
  logic usb_data_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  trace_unit dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clock_request(clock_request),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_hit(reg_hit),
    .reg_read_data(reg_read_data),
    .probe_data(probe_data),
    .probe_qualifier(probe_qualifier),
    .trigger_in(trigger_in),
    .trigger_out(trigger_out),
    .usb_clk(usb_clk),
    .usb_rst_n(usb_rst_n),
    .usb_data_in(8'h00),
    .usb_data_out(usb_data_out),
    .usb_data_oe(usb_data_oe),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n)
  );

  ft232h_behaviour usb (
    .clkout(usb_clk),
    .data(usb_data_out),
    .data_oe(usb_data_oe),
    .txe_n(usb_txe_n),
    .rxf_n(usb_rxf_n),
    .rd_n(usb_rd_n),
    .wr_n(usb_wr_n),
    .oe_n(usb_oe_n),
    .siwu_n(usb_siwu_n),
    .interface_reset_n(usb_rst_n)
  );

  // probe stimulus
  // every group carries its drive cycle in [63:0] and its number in [71:64], so a
  // stored sample names the cycle it came from. Planted tags set bit 127, which the
  // random part never does
  int selected_group;
  int qualifier_percent [GROUPS];
  bit force_off;
  logic [31:0] planted_tag [GROUPS];
  bit planted_valid [GROUPS];
  bit planted_qualifier [GROUPS];

  logic [DATA_WIDTH-1:0] driven [longint];
  longint qualified_cycles[$];
  int qualified_index [longint];

  task automatic clear_log();
    driven.delete();
    qualified_cycles.delete();
    qualified_index.delete();
  endtask

  always @(negedge free_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [DATA_WIDTH-1:0] value;
      bit qualified;
      value[63:0] = cycle;
      value[71:64] = 8'(g);
      value[95:72] = 24'($urandom);
      value[127:96] = {1'b0, 31'($urandom)};
      qualified = !force_off && $urandom_range(99) < qualifier_percent[g];
      if (planted_valid[g]) begin
        value[127:96] = planted_tag[g];
        qualified = planted_qualifier[g];
        planted_valid[g] = 1'b0;
      end
      probe_data[g] <= value;
      probe_qualifier[g] <= qualified;
      if (g == selected_group && qualified) begin
        driven[cycle] = value;
        qualified_index[cycle] = qualified_cycles.size();
        qualified_cycles.push_back(cycle);
      end
    end
  end

  // set between the edges, so the next negative edge drives it
  task automatic plant(int group, logic [31:0] tag, bit qualified, output longint at);
    @(posedge free_clk);
    #1;
    planted_tag[group] = tag;
    planted_valid[group] = 1'b1;
    planted_qualifier[group] = qualified;
    at = cycle;
    @(negedge free_clk);
    #1;
  endtask

  task automatic wait_bytes(int count, int limit);
    for (int waited = 0; waited < limit && usb.received.size() < count; waited++) @(negedge free_clk);
  endtask


  // register access, answered in the cycle after the request
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] read,
                                 output bit hit);
    @(negedge free_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = value;
    @(negedge free_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    hit = reg_hit;
    read = reg_read_data;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit hit;
    register_access(1'b1, address, value, unused, hit);
    check(hit, $sformatf("write to 0x%04h is hit", address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    bit hit;
    register_access(1'b0, address, '0, value, hit);
    check(hit, $sformatf("read of 0x%04h is hit", address));
  endtask

  task automatic set_compare(int unit, logic [127:0] value, logic [127:0] mask);
    for (int w = 0; w < 4; w++) begin
      write_register(TRACE_COMPARE_BASE + 16'(32 * unit + 4 * w), value[32 * w +: 32]);
      write_register(TRACE_COMPARE_BASE + 16'(32 * unit + 16 + 4 * w), mask[32 * w +: 32]);
    end
  endtask

  task automatic configure(int group, int pre, int post, logic [3:0] first, logic [3:0] second, int count);
    selected_group = group;
    write_register(TRACE_GROUP, 32'(group));
    write_register(TRACE_PRE_TRIGGER, 32'(pre));
    write_register(TRACE_POST_TRIGGER, 32'(post));
    write_register(TRACE_SEQUENCE, {16'(count), 8'h00, second, first});
  endtask

  task automatic arm(bit trigger_now = 1'b0);
    clear_log();
    usb.received.delete();
    write_register(TRACE_CONTROL, {23'd0, 1'b1, 5'd0, trigger_now, 1'b0, 1'b1});
  endtask

  task automatic wait_capture_state(int state, int limit, string name);
    logic [31:0] status;
    int waited = 0;
    do begin
      read_register(TRACE_STATUS, status);
      waited += 2;
      if (status[2:0] != 3'(state)) repeat (20) @(negedge free_clk);
      waited += 20;
    end while (status[2:0] != 3'(state) && waited < limit);
    check(status[2:0] == 3'(state), $sformatf("%s: capture state %0d reached (is %0d)", name, state, status[2:0]));
  endtask

  // waits for the byte count of a capture of the given number of entries and for the drain to end
  task automatic wait_drained(int entries, int limit, string name);
    logic [31:0] status;
    int waited = 0;
    while (usb.received.size() < 18 * (entries + 1) && waited < limit) begin
      @(negedge free_clk);
      waited++;
    end
    check(usb.received.size() == 18 * (entries + 1),
          $sformatf("%s: %0d bytes drained (expected %0d)", name, usb.received.size(), 18 * (entries + 1)));
    do begin
      read_register(TRACE_STATUS, status);
      waited += 2;
    end while (status[6] && waited < limit + 2000);
    check(!status[6], $sformatf("%s: drain ends", name));
    repeat (100) @(negedge free_clk);
    check(usb.received.size() == 18 * (entries + 1), $sformatf("%s: nothing after the last entry", name));
  endtask

  // stream parsing
  typedef struct {
    bit is_wrap;
    int timestamp;
    logic [127:0] data;
  } entry_t;

  typedef struct {
    int count;
    int trigger_index;
    bit triggered;
    bit stopped;
    int group;
    int number;
  } header_t;

  function automatic logic [143:0] frame_at(byte unsigned stream[$], int offset);
    logic [143:0] frame;
    for (int b = 0; b < 18; b++) frame[8 * b +: 8] = stream[offset + b];
    return frame;
  endfunction

  function automatic void parse(string name, byte unsigned stream[$], int offset, output header_t header,
                                output entry_t entries[$]);
    logic [143:0] frame;
    entries.delete();
    header = '{default: 0};
    if (stream.size() < offset + 18) begin
      check(1'b0, $sformatf("%s: no header", name));
      return;
    end
    frame = frame_at(stream, offset);
    check(frame[31:0] == HEADER_MARKER, $sformatf("%s: header marker %h", name, frame[31:0]));
    check(frame[143:96] == '0 && frame[79:75] == '0 && frame[71:66] == '0, $sformatf("%s: header spare bits zero", name));
    header.count = int'(frame[47:32]);
    header.trigger_index = frame[63:48] == 16'hFFFF ? -1 : int'(frame[63:48]);
    header.triggered = frame[64];
    header.stopped = frame[65];
    header.group = int'(frame[74:72]);
    header.number = int'(frame[95:80]);
    for (int i = 0; i < header.count && offset + 18 * (i + 2) <= stream.size(); i++) begin
      entry_t entry;
      frame = frame_at(stream, offset + 18 * (i + 1));
      entry.is_wrap = frame[143];
      entry.timestamp = int'(frame[142:128]);
      entry.data = frame[127:0];
      entries.push_back(entry);
    end
  endfunction

  // every sample must be a qualified value of the selected group, consecutive samples
  // must be consecutive qualified values, and the cycles between them must equal the
  // wrap count times 32,768 plus the timestamp difference
  function automatic void check_entries(string name, entry_t entries[$], output longint cycles[$]);
    longint previous_cycle = -1;
    int previous_timestamp = 0;
    longint wraps = 0;
    int errors = 0;
    cycles.delete();
    foreach (entries[i]) begin
      if (entries[i].is_wrap) begin
        if (entries[i].data[127:32] != '0) errors++;
        if (i + 1 >= entries.size() || entries[i + 1].is_wrap || entries[i + 1].timestamp != entries[i].timestamp) begin
          errors++;
          if (errors < 4) $display("  %s: wrap entry %0d not followed by its sample", name, i);
        end
        wraps = longint'(entries[i].data[31:0]);
      end else begin
        longint at = longint'(entries[i].data[63:0]);
        if (!driven.exists(at) || driven[at] != entries[i].data) begin
          errors++;
          if (errors < 4) $display("  %s: entry %0d is no qualified sample (%h)", name, i, entries[i].data);
        end else if (previous_cycle >= 0) begin
          if (qualified_index[at] != qualified_index[previous_cycle] + 1) begin
            errors++;
            if (errors < 4) $display("  %s: entry %0d skips a qualified sample", name, i);
          end
          if (at - previous_cycle != wraps * WRAP + longint'(entries[i].timestamp) - longint'(previous_timestamp)) begin
            errors++;
            if (errors < 4)
              $display("  %s: entry %0d gap %0d cycles, wraps %0d, timestamps %0d to %0d", name, i,
                       at - previous_cycle, wraps, previous_timestamp, entries[i].timestamp);
          end
        end
        cycles.push_back(at);
        previous_cycle = at;
        previous_timestamp = entries[i].timestamp;
        wraps = 0;
      end
    end
    check(errors == 0, $sformatf("%s: %0d entries consistent with the probes (%0d errors)", name, entries.size(),
                                 errors));
  endfunction

  task automatic wait_header(string name, output header_t header);
    entry_t entries[$];
    wait_bytes(18, 5000);
    parse(name, usb.received, 0, header, entries);
  endtask

  function automatic int count_wraps(entry_t entries[$]);
    int wraps = 0;
    foreach (entries[i]) if (entries[i].is_wrap) wraps++;
    return wraps;
  endfunction

  function automatic int trigger_sample(entry_t entries[$], int index);
    if (index < 0 || index >= entries.size() || entries[index].is_wrap) return -1;
    return index;
  endfunction

  int capture_number;

  // tests
  task automatic test_registers();
    logic [31:0] value;
    bit hit;
    logic [15:0] undecoded [5] = '{16'h011C, 16'h0180, 16'h0102, 16'h0200, 16'h00FC};
    read_register(TRACE_PRE_TRIGGER, value);
    check(value == 32'd1024, "registers: pre-trigger depth resets to 1024");
    read_register(TRACE_POST_TRIGGER, value);
    check(value == 32'd3072, "registers: post-trigger count resets to 3072");
    read_register(TRACE_CONTROL, value);
    check(value == 32'h100, "registers: automatic drain resets on");
    read_register(TRACE_STATUS, value);
    check(value == 32'h0, "registers: status idle after reset");
    for (int unit = 0; unit < 2; unit++) begin
      for (int w = 0; w < 8; w++) begin
        logic [31:0] pattern = $urandom;
        logic [15:0] address = TRACE_COMPARE_BASE + 16'(32 * unit + 4 * w);
        write_register(address, pattern);
        read_register(address, value);
        check(value == pattern, $sformatf("registers: compare word 0x%04h reads back", address));
      end
    end
    write_register(TRACE_SEQUENCE, 32'h0005_00A3);
    read_register(TRACE_SEQUENCE, value);
    check(value == 32'h0005_00A3, "registers: sequence reads back");
    foreach (undecoded[i]) begin
      logic [15:0] address = undecoded[i];
      register_access(1'b0, address, '0, value, hit);
      check(!hit && value == '0, $sformatf("registers: 0x%04h is not decoded", address));
    end
    register_access(1'b1, TRACE_STATUS, 32'hFFFF_FFFF, value, hit);
    read_register(TRACE_STATUS, value);
    check(value == 32'h0, "registers: status ignores writes");
    set_compare(0, '0, '0);
    set_compare(1, '0, '0);
  endtask

  task automatic test_qualifier_storage();
    header_t header;
    entry_t entries[$];
    longint cycles[$], at, decoy;
    logic [31:0] value;
    qualifier_percent = '{default: 40};
    configure(3, 16, 40, 4'b0000, SOURCE_A, 1);
    set_compare(0, {32'h8000_0001, 96'h0}, {32'hFFFF_FFFF, 96'h0});
    arm();
    capture_number++;
    repeat (100) @(negedge free_clk);
    plant(5, 32'h8000_0001, 1'b1, decoy);
    plant(3, 32'h8000_0001, 1'b0, decoy);
    repeat (100) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(value[2:0] == 3'(CAPTURE_SECOND), "qualifier: no trigger from another group or an unqualified cycle");
    plant(3, 32'h8000_0001, 1'b1, at);
    wait_drained(56, 40000, "qualifier");
    parse("qualifier", usb.received, 0, header, entries);
    check(header.count == 56 && header.trigger_index == 16 && header.triggered && !header.stopped,
          $sformatf("qualifier: header count %0d trigger %0d", header.count, header.trigger_index));
    check(header.group == 3 && header.number == capture_number, "qualifier: header group and capture number");
    check_entries("qualifier", entries, cycles);
    check(trigger_sample(entries, 16) >= 0 && longint'(entries[16].data[63:0]) == at,
          "qualifier: trigger entry is the comparator match");
    read_register(TRACE_CAPTURE, value);
    check(value == {1'b1, 3'b0, 12'd16, 3'b0, 13'd56}, $sformatf("qualifier: capture register %h", value));
    check(trigger_out, "qualifier: trigger output high after the trigger");
  endtask

  task automatic test_long_gap();
    header_t header;
    entry_t entries[$];
    longint cycles[$];
    int wraps;
    qualifier_percent = '{default: 100};
    configure(0, 4095, 4096, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (60) @(negedge free_clk);
    force_off = 1'b1;
    repeat (100000) @(negedge free_clk);
    force_off = 1'b0;
    repeat (50) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h102);
    wait_capture_state(CAPTURE_DONE, 2000, "gap");
    wait_header("gap", header);
    wait_drained(header.count, 20000, "gap");
    parse("gap", usb.received, 0, header, entries);
    check(!header.triggered && header.stopped && header.trigger_index == -1, "gap: stopped without trigger");
    check_entries("gap", entries, cycles);
    wraps = 0;
    foreach (entries[i]) if (entries[i].is_wrap && entries[i].data[31:0] >= 3) wraps++;
    check(count_wraps(entries) == 1 && wraps == 1, "gap: one wrap entry with a count of at least three");
    check(header.count == 1 + cycles.size() && cycles.size() > 90, "gap: every sample of both bursts kept");
  endtask

  task automatic test_pre_trigger();
    header_t header;
    entry_t entries[$];
    longint cycles[$], arm_cycle, at;
    qualifier_percent = '{default: 100};
    configure(1, 5, 3, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (100) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(8, 5000, "pre-trigger 5");
    parse("pre-trigger 5", usb.received, 0, header, entries);
    check(header.count == 8 && header.trigger_index == 5, "pre-trigger 5: five entries before the trigger, three from it");
    check_entries("pre-trigger 5", entries, cycles);

    // a post-trigger count of zero keeps the trigger entry alone
    configure(1, 5, 0, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (100) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(6, 5000, "post-trigger 0");
    parse("post-trigger 0", usb.received, 0, header, entries);
    check(header.count == 6 && header.trigger_index == 5, "post-trigger 0: the trigger entry is the last");
    check_entries("post-trigger 0", entries, cycles);

    // a post-trigger count of one ends on the trigger entry with no sample after it
    qualifier_percent = '{default: 0};
    configure(1, 5, 1, 4'b0000, SOURCE_A, 1);
    set_compare(0, {32'h8000_00C1, 96'h0}, {32'hFFFF_FFFF, 96'h0});
    arm();
    capture_number++;
    repeat (20) @(negedge free_clk);
    for (int i = 0; i < 3; i++) plant(1, 32'h8000_0010, 1'b1, at);
    plant(1, 32'h8000_00C1, 1'b1, at);
    wait_drained(4, 5000, "post-trigger 1");
    parse("post-trigger 1", usb.received, 0, header, entries);
    check(header.count == 4 && header.trigger_index == 3 && longint'(entries[3].data[63:0]) == at,
          "post-trigger 1: capture ends on the trigger entry");
    check_entries("post-trigger 1", entries, cycles);
    set_compare(0, '0, '0);

    // fewer entries than the depth
    qualifier_percent = '{default: 25};
    configure(1, 100, 10, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    arm_cycle = cycle;
    repeat (60) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_capture_state(CAPTURE_DONE, 2000, "pre-trigger short");
    wait_header("pre-trigger short", header);
    wait_drained(header.count, 5000, "pre-trigger short");
    parse("pre-trigger short", usb.received, 0, header, entries);
    check_entries("pre-trigger short", entries, cycles);
    check(header.trigger_index > 0 && header.trigger_index < 30 && header.count == header.trigger_index + 10,
          $sformatf("pre-trigger short: %0d entries before the trigger", header.trigger_index));
    foreach (qualified_cycles[i]) begin
      if (qualified_cycles[i] > arm_cycle + 16) begin
        check(cycles.size() > 0 && cycles[0] <= qualified_cycles[i], "pre-trigger short: kept from the first sample");
        break;
      end
    end

    // the post-trigger count is cut to the room left by the pre-trigger entries
    qualifier_percent = '{default: 100};
    configure(1, 4000, 4096, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (4300) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(4096, 400000, "pre-trigger 4000");
    parse("pre-trigger 4000", usb.received, 0, header, entries);
    check(header.count == 4096 && header.trigger_index == 4000, "pre-trigger 4000: 96 entries after the trigger");
    check_entries("pre-trigger 4000", entries, cycles);
  endtask

  task automatic test_sequencer();
    header_t header;
    entry_t entries[$];
    longint cycles[$], at;
    logic [31:0] value;
    qualifier_percent = '{default: 50};
    configure(2, 8, 8, SOURCE_A, SOURCE_B | SOURCE_EXTERNAL_0, 3);
    set_compare(0, {32'h8000_00A1, 96'h0}, {32'hFFFF_FFFF, 96'h0});
    set_compare(1, {32'h8B0B_0000, 96'h0}, {32'hFFFF_0000, 96'h0});
    arm();
    capture_number++;
    repeat (40) @(negedge free_clk);
    plant(2, 32'h8B0B_1234, 1'b1, at);
    repeat (20) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(value[2:0] == 3'(CAPTURE_FIRST), "sequencer: B before A is ignored");
    plant(2, 32'h8000_00A1, 1'b1, at);
    repeat (10) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(value[2:0] == 3'(CAPTURE_SECOND), "sequencer: A moves to the second condition");
    plant(2, 32'h8B0B_0001, 1'b1, at);
    plant(6, 32'h8B0B_0002, 1'b1, at);
    plant(2, 32'h8B0B_0003, 1'b0, at);
    plant(2, 32'h8A0B_0004, 1'b1, at);
    repeat (10) @(negedge free_clk);
    plant(2, 32'h8B0B_5555, 1'b1, at);
    repeat (10) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(value[2:0] == 3'(CAPTURE_SECOND), "sequencer: two matches of B do not trigger");
    plant(2, 32'h8B0B_FFFF, 1'b1, at);
    wait_drained(16, 10000, "sequencer");
    parse("sequencer", usb.received, 0, header, entries);
    check_entries("sequencer", entries, cycles);
    check(header.trigger_index == 8 && trigger_sample(entries, 8) >= 0 && longint'(entries[8].data[63:0]) == at,
          "sequencer: third masked match of B after A triggers");
    set_compare(0, '0, '0);
    set_compare(1, '0, '0);
  endtask

  task automatic test_external();
    header_t header;
    entry_t entries[$];
    longint cycles[$], pulse;
    logic [31:0] value;
    qualifier_percent = '{default: 100};
    configure(4, 4, 4, 4'b0000, SOURCE_EXTERNAL_1, 1);
    arm();
    capture_number++;
    repeat (3) @(negedge free_clk);
    check(!trigger_out, "external: trigger output low after arming");
    repeat (50) @(negedge free_clk);
    #7.3 trigger_in[0] = 1'b1;
    repeat (3) @(negedge free_clk);
    trigger_in[0] = 1'b0;
    repeat (20) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(value[2:0] == 3'(CAPTURE_SECOND), "external: the other pin does not trigger");
    #7.3 trigger_in[1] = 1'b1;
    pulse = cycle;
    repeat (3) @(negedge free_clk);
    trigger_in[1] = 1'b0;
    wait_drained(8, 5000, "external");
    parse("external", usb.received, 0, header, entries);
    check_entries("external", entries, cycles);
    if (cycles.size() == 8) $display("external: trigger entry %0d cycles after the pin", cycles[4] - pulse);
    check(header.trigger_index == 4 && cycles.size() == 8 && cycles[4] - pulse >= 1 && cycles[4] - pulse <= 6,
          $sformatf("external: trigger entry %0d cycles after the pulse", cycles.size() == 8 ? cycles[4] - pulse : -1));
    check(trigger_out, "external: trigger output high");
  endtask

  task automatic test_full_buffer();
    header_t header;
    entry_t entries[$];
    longint cycles[$];
    int strobes;
    qualifier_percent = '{default: 100};
    usb.block_percent = 15;
    configure(7, 1024, 3072, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    strobes = usb.siwu_strobes;
    repeat (33300) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(4096, 600000, "full buffer");
    parse("full buffer", usb.received, 0, header, entries);
    check(header.count == 4096 && header.trigger_index == 1024 && header.triggered && header.number == capture_number,
          "full buffer: 4,096 entries, trigger at 1,024");
    check_entries("full buffer", entries, cycles);
    check(count_wraps(entries) == 1, "full buffer: the wrap inside the capture has its entry");
    check(usb.siwu_strobes == strobes + 1, "full buffer: send immediate strobed once at the end");
    check(usb.refused_strobes > 0, "full buffer: TXE# refused bytes and they were sent again");
    usb.block_percent = 10;
  endtask

  task automatic test_usb_reset();
    header_t header;
    entry_t entries[$];
    longint cycles[$];
    byte unsigned after[$];
    int sent;
    qualifier_percent = '{default: 100};
    configure(6, 500, 500, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (1200) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_bytes(5000, 200000);
    @(negedge usb_clk);
    usb_rst_n = 1'b0;
    sent = usb.received.size();
    repeat (20) @(negedge usb_clk);
    usb.running = 1'b0;
    #3000;
    usb.running = 1'b1;
    repeat (40) @(negedge usb_clk);
    check(usb.received.size() <= sent + 1, "usb reset: no byte taken while in reset");
    check(usb.reset_strobes == 0, "usb reset: WR# stays high in reset");
    sent = usb.received.size();
    usb_rst_n = 1'b1;
    wait_bytes(sent + 18 * 1001, 200000);
    repeat (200) @(negedge free_clk);
    for (int i = sent; i < usb.received.size(); i++) after.push_back(usb.received[i]);
    check(after.size() == 18 * 1001, $sformatf("usb reset: whole capture sent again (%0d bytes)", after.size()));
    parse("usb reset", after, 0, header, entries);
    check(header.count == 1000 && header.trigger_index == 500 && header.number == capture_number,
          "usb reset: new stream starts with the same header");
    check_entries("usb reset", entries, cycles);
  endtask

  task automatic test_core_reset();
    header_t header;
    entry_t entries[$];
    longint cycles[$];
    logic [31:0] value;
    bit hit;
    int sent, waited;
    longint reset_edge;
    qualifier_percent = '{default: 100};
    configure(5, 500, 500, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (1200) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_bytes(5000, 200000);
    @(negedge free_clk);
    core_rst_n = 1'b0;
    reset_edge = usb.edges;
    sent = usb.received.size();
    register_access(1'b0, TRACE_PRE_TRIGGER, '0, value, hit);
    check(!hit, "core reset: register bus not answered in reset");
    repeat (5000) @(negedge free_clk);
    check(usb.last_take_edge <= reset_edge + 5 && usb.received.size() - sent <= 5,
          $sformatf("core reset: %0d bytes taken after the reset, the last at edge %0d of it",
                    usb.received.size() - sent, usb.last_take_edge - reset_edge));
    check(dut.writer.fill_pointer == dut.writer.acknowledge_pointer && !dut.fifo_read_valid,
          "core reset: writer and fifo hold nothing");
    parse("core reset", usb.received, 0, header, entries);
    check(header.count == 1000 && entries.size() < 1000, "core reset: stream cut short");
    check_entries("core reset", entries, cycles);

    // first cycle after the reset
    core_rst_n = 1'b1;
    reg_valid = 1'b1;
    reg_address = TRACE_PRE_TRIGGER;
    @(negedge free_clk);
    reg_valid = 1'b0;
    hit = reg_hit;
    value = reg_read_data;
    check(hit && value == 32'd1024, "core reset: register read in the first cycle after reset");
    read_register(TRACE_STATUS, value);
    check(value == 32'h0000_0ac0 || value == 32'h0000_0b40 || value == 32'h0000_0cc0,
          $sformatf("core reset: the drain abandons after the reset (status %h)", value));
    waited = 3;
    while (dut.drain_active && waited < 100) begin
      @(negedge free_clk);
      waited++;
    end
    $display("core reset: abandon over %0d cycles after the reset", waited);
    check(waited <= 20, $sformatf("core reset: abandon over within 20 cycles (%0d)", waited));
    read_register(TRACE_STATUS, value);
    check(value == 32'h0, "core reset: capture and drain idle, capture count cleared");
    check(usb.received.size() - sent <= 5, "core reset: nothing more of the cut drain");
    capture_number = 0;

    // the next capture drains whole through a cleared fifo
    configure(5, 10, 10, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (50) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(20, 5000, "after core reset");
    parse("after core reset", usb.received, 0, header, entries);
    check(header.count == 20 && header.number == 1, "after core reset: new capture complete");
    check_entries("after core reset", entries, cycles);
  endtask

  // two control writes, the second a chosen number of cycles after the first (none for a gap of 0);
  // the cycle of the first is the one in which reg_valid presents it
  task automatic control_writes(logic [31:0] first, int gap, logic [31:0] second, output longint at);
    @(negedge free_clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = TRACE_CONTROL;
    reg_write_data = first;
    at = cycle;
    for (int k = 1; k <= gap; k++) begin
      @(negedge free_clk);
      reg_valid = k == gap;
      reg_write_data = second;
    end
    @(negedge free_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  function automatic longint sample_cycle(entry_t entry);
    return longint'(entry.data[63:0]);
  endfunction

  task automatic test_control_timing();
    header_t header;
    entry_t entries[$];
    longint cycles[$], armed, at;
    logic [31:0] value;
    qualifier_percent = '{default: 100};

    // the arm write's own cycle is the first arming cycle, and a stop acts on its own cycle
    configure(1, 4095, 4096, 4'b0000, 4'b0000, 1);
    clear_log();
    usb.received.delete();
    control_writes(32'h101, 20, 32'h102, armed);
    capture_number++;
    wait_capture_state(CAPTURE_DONE, 200, "arm timing");
    wait_drained(12, 5000, "arm timing");
    parse("arm timing", usb.received, 0, header, entries);
    check_entries("arm timing", entries, cycles);
    check(header.count == 12 && header.stopped && !header.triggered, $sformatf("arm timing: %0d entries", header.count));
    if (entries.size() == 12) begin
      $display("control timing: first sample from cycle w + %0d, last from stop w + %0d", sample_cycle(entries[0]) - armed,
               sample_cycle(entries[11]) - (armed + 20));
      check(sample_cycle(entries[0]) == armed + 8 && entries[0].timestamp == 0,
            "arm timing: the sample of cycle w + 8 is stored first, with timestamp 0");
      check(sample_cycle(entries[11]) == armed + 19, "stop timing: the last sample stored is from cycle w - 1");
    end

    // software trigger on the sample of its own cycle
    configure(1, 5, 3, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (40) @(negedge free_clk);
    control_writes(32'h104, 0, 32'h0, at);
    wait_drained(8, 5000, "software trigger timing");
    parse("software trigger timing", usb.received, 0, header, entries);
    check_entries("software trigger timing", entries, cycles);
    check(header.trigger_index == 5 && cycles.size() == 8 && cycles[5] == at,
          $sformatf("software trigger timing: trigger entry from cycle w + %0d", cycles.size() == 8 ? cycles[5] - at : -99));

    // stops during arming and at its edge leave an empty capture, one later keeps the first sample
    for (int gap = 2; gap <= 9; gap++) begin
      if (gap > 2 && gap < 8) continue;
      configure(1, 100, 100, 4'b0000, 4'b0000, 1);
      clear_log();
      usb.received.delete();
      control_writes(32'h101, gap, 32'h102, armed);
      capture_number++;
      wait_capture_state(CAPTURE_DONE, 200, $sformatf("stop at arm + %0d", gap));
      read_register(TRACE_STATUS, value);
      check(value[5] && !value[4], $sformatf("stop at arm + %0d: stopped, not triggered", gap));
      wait_drained(gap == 9, 5000, $sformatf("stop at arm + %0d", gap));
      parse($sformatf("stop at arm + %0d", gap), usb.received, 0, header, entries);
      check(header.count == (gap == 9) && header.stopped && header.trigger_index == -1
            && (gap != 9 || sample_cycle(entries[0]) == armed + 8),
            $sformatf("stop at arm + %0d: %0d entries", gap, header.count));
    end

    // a stop written with the software trigger wins
    configure(1, 5, 3, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (40) @(negedge free_clk);
    control_writes(32'h106, 0, 32'h0, at);
    wait_capture_state(CAPTURE_DONE, 200, "stop with trigger");
    read_register(TRACE_STATUS, value);
    check(value[5] && !value[4], "stop with trigger: stopped and not triggered");
    wait_header("stop with trigger", header);
    wait_drained(header.count, 5000, "stop with trigger");
    parse("stop with trigger", usb.received, 0, header, entries);
    check_entries("stop with trigger", entries, cycles);
    check(cycles.size() > 0 && cycles[cycles.size() - 1] == at - 1, "stop with trigger: last sample from cycle w - 1");
  endtask

  // trigger_in[0] as the second step's event, counted twice; pin 1 is not selected
  task automatic test_external_zero();
    header_t header;
    entry_t entries[$];
    longint cycles[$], pulse;
    logic [31:0] value;
    qualifier_percent = '{default: 100};
    configure(4, 4, 4, 4'b0000, SOURCE_EXTERNAL_0, 2);
    arm();
    capture_number++;
    repeat (50) @(negedge free_clk);
    #7.3 trigger_in[1] = 1'b1;
    repeat (3) @(negedge free_clk);
    trigger_in[1] = 1'b0;
    repeat (20) @(negedge free_clk);
    #7.3 trigger_in[0] = 1'b1;
    repeat (3) @(negedge free_clk);
    trigger_in[0] = 1'b0;
    repeat (20) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(value[2:0] == 3'(CAPTURE_SECOND) && !trigger_out, "trigger_in[0]: one pulse of two, no trigger yet");
    #7.3 trigger_in[0] = 1'b1;
    pulse = cycle;
    repeat (3) @(negedge free_clk);
    trigger_in[0] = 1'b0;
    wait_drained(8, 5000, "trigger_in[0]");
    parse("trigger_in[0]", usb.received, 0, header, entries);
    check_entries("trigger_in[0]", entries, cycles);
    check(header.trigger_index == 4 && cycles.size() == 8 && cycles[4] - pulse >= 2 && cycles[4] - pulse <= 3,
          $sformatf("trigger_in[0]: second pulse triggers, entry %0d cycles after it",
                    cycles.size() == 8 ? cycles[4] - pulse : -1));
    check(trigger_out, "trigger_in[0]: trigger output high");
  endtask

  // the wrap count is set close to its limit inside a long gap, because 2^32 wraps cannot be simulated
  task automatic test_wrap_saturation();
    header_t header;
    entry_t entries[$];
    qualifier_percent = '{default: 100};
    configure(0, 4095, 4096, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (40) @(negedge free_clk);
    force_off = 1'b1;
    repeat (40000) @(negedge free_clk);
    force dut.capture.wrap_count = 32'hFFFF_FFFE;
    @(negedge free_clk);
    release dut.capture.wrap_count;
    repeat (70000) @(negedge free_clk);
    force_off = 1'b0;
    repeat (10) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h102);
    wait_capture_state(CAPTURE_DONE, 200, "wrap saturation");
    wait_header("wrap saturation", header);
    wait_drained(header.count, 20000, "wrap saturation");
    parse("wrap saturation", usb.received, 0, header, entries);
    check(count_wraps(entries) == 1, $sformatf("wrap saturation: %0d wrap entries", count_wraps(entries)));
    foreach (entries[i])
      if (entries[i].is_wrap)
        check(entries[i].data[31:0] == 32'hFFFF_FFFF, $sformatf("wrap saturation: count %h", entries[i].data[31:0]));
  endtask

  // a register write presented in the given cycle
  task automatic write_at(longint when, logic [15:0] address, logic [31:0] value, string name);
    while (cycle < when) @(negedge free_clk);
    check(cycle == when, $sformatf("%s: write to 0x%04h in cycle %0d (is %0d)", name, address, when, cycle));
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = address;
    reg_write_data = value;
    @(negedge free_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    check(reg_hit, $sformatf("%s: write to 0x%04h is hit", name, address));
  endtask

  // read back in the cycle after the write
  task automatic group_write_at(longint when, int group, string name);
    write_at(when, TRACE_GROUP, 32'(group), name);
    reg_valid = 1'b1;
    @(negedge free_clk);
    reg_valid = 1'b0;
    check(reg_hit && reg_read_data == 32'(group),
          $sformatf("%s: TRACE_GROUP reads %0d in the next cycle (written %0d)", name, reg_read_data, group));
  endtask

  // TRACE_GROUP written during a capture, in the arming cycles, after the first sample and before and after
  // the trigger at arm + 30, changes the next capture only. An offset of -1 writes nothing, and -2 writes
  // the group in the cycle before the arm. The other groups are qualified half the time, so a qualifier
  // taken from the new group skips samples.
  task automatic test_group_write();
    header_t header;
    entry_t entries[$];
    longint cycles[$], armed;
    int offsets[] = '{1, 7, 9, 20, 40, -1, -2};
    int groups[] = '{5, 0, 7, 3, 6, 6, 1};
    int group = 2;
    int others;
    string name;
    configure(group, 4095, 40, 4'b0000, 4'b0000, 1);
    foreach (offsets[i]) begin
      if (offsets[i] >= 0) name = $sformatf("group write at arm + %0d", offsets[i]);
      else if (offsets[i] == -1) name = "capture after a group write";
      else name = "group write before the arm";
      if (offsets[i] == -2) group = groups[i];
      selected_group = group;
      qualifier_percent = '{default: 50};
      qualifier_percent[group] = 100;
      clear_log();
      usb.received.delete();

      armed = cycle + 2;
      if (offsets[i] == -2) write_at(armed - 1, TRACE_GROUP, 32'(group), name);
      write_at(armed, TRACE_CONTROL, 32'h101, name);
      capture_number++;
      if (offsets[i] >= 0 && offsets[i] < 30) group_write_at(armed + offsets[i], groups[i], name);
      write_at(armed + 30, TRACE_CONTROL, 32'h104, name);
      if (offsets[i] >= 30) group_write_at(armed + offsets[i], groups[i], name);

      wait_drained(62, 20000, name);
      parse(name, usb.received, 0, header, entries);
      check(header.count == 62 && header.trigger_index == 22 && header.triggered && header.number == capture_number,
            $sformatf("%s: header count %0d trigger %0d", name, header.count, header.trigger_index));
      check(header.group == group, $sformatf("%s: header names group %0d (armed on %0d)", name, header.group, group));
      check_entries(name, entries, cycles);
      others = 0;
      foreach (entries[k]) if (!entries[k].is_wrap && entries[k].data[71:64] != 8'(header.group)) others++;
      check(others == 0, $sformatf("%s: %0d of %0d samples from a group other than the header's", name, others,
                                   entries.size()));
      check(cycles.size() == 62 && cycles[0] == armed + 8 && cycles[61] == armed + 69,
            $sformatf("%s: samples from cycles w + 8 to w + 69", name));
      group = groups[i];
    end
  endtask

  // drain completion, abandons and a new arm during a drain
  task automatic capture_reference(int entries);
    header_t header;
    entry_t parsed[$];
    longint cycles[$];
    qualifier_percent = '{default: 100};
    configure(4, entries / 2, entries - entries / 2, 4'b0000, 4'b0000, 1);
    arm();
    capture_number++;
    repeat (entries + 40) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(entries, 40000, "completion reference");
    parse("completion reference", usb.received, 0, header, parsed);
    check_entries("completion reference", parsed, cycles);
    reference = usb.received;
  endtask

  // cycles from now until the drain is idle
  task automatic wait_idle(int limit, output int waited);
    waited = 0;
    while (dut.drain_active && waited < limit) begin
      @(negedge free_clk);
      waited++;
    end
  endtask

  function automatic bit stream_prefix(byte unsigned stream[$], longint first, byte unsigned expected[$]);
    if (stream.size() - first > expected.size()) return 1'b0;
    for (longint k = first; k < stream.size(); k++) if (stream[k] != expected[k - first]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_drain_completion();
    longint first, at, edge_at;
    logic [31:0] value;
    int waited, strobes, total;
    bit abandon_seen;
    string difference, stream_path;
    usb.block_percent = 0;
    usb.host_period = 1;
    capture_reference(60);
    total = reference.size();

    // TXE# high over the last three bytes holds bit 6 and the clock request
    begin_drain(first);
    usb.plan_at_byte(first + total - 3, 3000);
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + total - 3, 20000);
    repeat (1000) @(posedge usb_clk);
    read_register(TRACE_STATUS, value);
    check(value[6] && value[10:8] == 3'(DRAIN_EMPTY) && clock_request && usb.received.size() == first + total - 3,
          $sformatf("held at the end: bit 6 high with %0d bytes waiting (status %h)",
                    first + total - usb.received.size(), value));
    finish_drain("held at the end", first);

    // a usb reset in the first cycle after completion loses nothing and restarts nothing
    begin_drain(first);
    strobes = usb.siwu_strobes;
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 100, 20000);
    wait_idle(20000, waited);
    usb_rst_n = 1'b0;
    check(usb.received.size() == first + total && usb.siwu_strobes == strobes + 1,
          $sformatf("usb reset after completion: %0d of %0d bytes and the strobe taken when bit 6 fell",
                    usb.received.size() - first, total));
    repeat (20) @(negedge usb_clk);
    usb_rst_n = 1'b1;
    repeat (2000) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(usb.received.size() == first + total && value[10:6] == '0,
          $sformatf("usb reset after completion: no restart (%0d bytes, status %h)", usb.received.size() - first, value));
    check(stream_difference(usb.received, first, reference) == "", "usb reset after completion: stream whole");
    usb.expected_end = -1;

    // a second drain written in the first cycle after completion
    first = usb.received.size();
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 100, 20000);
    wait_idle(20000, waited);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = TRACE_CONTROL;
    reg_write_data = 32'h108;
    @(negedge free_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    check(usb.received.size() == first + total, "second drain at once: first drain whole at completion");
    wait_usb(first + 2 * total, 40000);
    wait_idle(20000, waited);
    repeat (200) @(negedge free_clk);
    difference = stream_difference(usb.received, first, {reference, reference});
    check(difference == "", $sformatf("second drain at once: two whole copies, %s", difference));

    // an abandon with TXE# high sends nothing more and leaves the writer and the fifo empty
    begin_drain(first);
    usb.plan_at_byte(first + 500, 4000);
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 500, 20000);
    repeat (100) @(posedge usb_clk);
    control_writes(32'h110, 0, 32'h0, at);
    abandon_seen = 1'b0;
    waited = 2;
    while (dut.drain_active && waited < 100) begin
      abandon_seen |= dut.drain_abandon;
      @(negedge free_clk);
      waited++;
    end
    $display("abandon: over %0d cycles after the write with CLKOUT running", waited);
    check(abandon_seen && waited <= 20, $sformatf("abandon held: bit 11 seen, over in %0d cycles", waited));
    check(dut.writer.fill_pointer == dut.writer.acknowledge_pointer && !dut.fifo_read_valid
          && dut.fifo_write_level == '0, "abandon held: writer and fifo empty");
    wait_usb(first + 501, 5000);
    check(usb.received.size() == first + 500, $sformatf("abandon held: %0d bytes after the abandon",
                                                         usb.received.size() - first - 500));
    usb.plan.delete();
    usb.expected_end = -1;

    // an abandon while bytes flow: bytes on at most five edges after the edge ending cycle w + 1
    first = usb.received.size();
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 300, 20000);
    control_writes(32'h110, 0, 32'h0, at);
    wait_idle(100, waited);
    repeat (300) @(negedge free_clk);
    check(stream_prefix(usb.received, first, reference), "abandon flowing: a prefix of the drain");
    check(usb.received.size() > first + 300 && usb.received.size() < first + total,
          "abandon flowing: cut inside the drain");
    edge_at = abandon_edge;
    $display("abandon: last byte taken %0d edges after the edge ending cycle w + 1", usb.last_take_edge - edge_at);
    check(usb.last_take_edge <= edge_at + 5, $sformatf("abandon flowing: last byte %0d edges after the abandon",
                                                        usb.last_take_edge - edge_at));

    // abort and drain in one write: the drain starts whole after the abandon
    first = usb.received.size();
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 400, 20000);
    write_register(TRACE_CONTROL, 32'h118);
    at = usb.received.size();
    wait_usb(at + total + 10, 40000);
    wait_idle(20000, waited);
    repeat (300) @(negedge free_clk);
    check(usb.received.size() >= at + total, "abort with drain: a new drain follows");
    if (usb.received.size() >= at + total)
      check(stream_difference(usb.received, usb.received.size() - total, reference) == "",
            "abort with drain: the new drain whole");

    // an abandon with the usb side in reset and CLKOUT stopped needs no acknowledge
    first = usb.received.size();
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 200, 20000);
    @(negedge usb_clk);
    usb_rst_n = 1'b0;
    repeat (2) @(negedge usb_clk);
    usb.running = 1'b0;
    repeat (10) @(negedge free_clk);
    control_writes(32'h110, 0, 32'h0, at);
    waited = 2;
    while (dut.drain_active && waited < 100) begin
      @(negedge free_clk);
      waited++;
    end
    $display("abandon: over %0d cycles after the write with the usb side fresh", waited);
    check(waited <= 10, $sformatf("abandon fresh: over in %0d cycles without CLKOUT", waited));
    usb.running = 1'b1;
    repeat (10) @(negedge usb_clk);
    usb_rst_n = 1'b1;
    at = usb.received.size();
    repeat (500) @(negedge free_clk);
    check(usb.received.size() == at, "abandon fresh: nothing sent after the usb side is up");
    begin_drain(first);
    write_register(TRACE_CONTROL, 32'h108);
    finish_drain("drain after a fresh abandon", first);

    // a new arm abandons a drain held by TXE#, and the capture that it stops in arming is drained after
    begin_drain(first);
    usb.plan_at_byte(first + 250, 6000);
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + 250, 20000);
    repeat (100) @(posedge usb_clk);
    control_writes(32'h101, 2, 32'h102, at);
    capture_number++;
    repeat (500) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(usb.received.size() == first + 250 && value[6] && !value[11] && value[10:8] >= 3'(DRAIN_SEND),
          $sformatf("arm in a drain: nothing more of the abandoned drain, the new one waits (status %h)", value));
    usb.plan.delete();
    wait_usb(first + 250 + 18, 20000);
    wait_idle(3000, waited);
    repeat (300) @(negedge free_clk);
    read_register(TRACE_STATUS, value);
    check(usb.received.size() == first + 268 && value[10:6] == '0 && value[5] && value[2:0] == 3'(CAPTURE_DONE),
          $sformatf("arm in a drain: the empty capture stopped in arming drained after the abandon (%0d bytes, status %h)",
                    usb.received.size() - first - 250, value));
    if (usb.received.size() >= first + 268) begin
      header_t header;
      entry_t entries[$];
      byte unsigned after[$];
      for (int i = first + 250; i < usb.received.size(); i++) after.push_back(usb.received[i]);
      parse("arm in a drain", after, 0, header, entries);
      check(header.count == 0 && header.stopped && header.number == capture_number,
            "arm in a drain: header of the new capture");
    end
    usb.expected_end = -1;
    usb.block_percent = 10;
    usb.host_period = 2;

    // the stream of these drains, cut ones included, for the host decoder
    if ($value$plusargs("stream=%s", stream_path)) begin
      int file = $fopen(stream_path, "wb");
      foreach (usb.received[i]) $fwrite(file, "%c", usb.received[i]);
      $fclose(file);
    end
  endtask

  task automatic test_manual_drain();
    header_t header;
    entry_t entries[$];
    longint cycles[$];
    qualifier_percent = '{default: 30};
    configure(0, 20, 20, 4'b0000, 4'b0000, 1);
    write_register(TRACE_CONTROL, 32'h000);
    arm();
    write_register(TRACE_CONTROL, 32'h000);
    capture_number++;
    repeat (200) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h004);
    wait_capture_state(CAPTURE_DONE, 2000, "manual drain");
    repeat (500) @(negedge free_clk);
    check(usb.received.size() == 0, "manual drain: nothing sent without automatic drain");
    repeat (20) @(negedge free_clk);
    check(!clock_request, "manual drain: clock not requested while the capture waits");
    write_register(TRACE_CONTROL, 32'h008);
    wait_drained(40, 5000, "manual drain");
    usb.received.delete();
    write_register(TRACE_CONTROL, 32'h108);
    wait_drained(40, 5000, "drain again");
    parse("drain again", usb.received, 0, header, entries);
    check(header.count == 40 && header.number == capture_number, "drain again: same capture sent twice");
    check_entries("drain again", entries, cycles);
    repeat (20) @(negedge free_clk);
    check(!clock_request, "idle: clock not requested after the drain");
  endtask

  // the usb edge count at the core edge that ends the cycle of an abort pulse
  longint abandon_edge;

  always @(posedge core_clk) if (dut.abort_drain) abandon_edge = usb.edges;

  // words handed to the usb side since the fifo was last cleared, two bytes each
  longint words_pushed;

  always @(posedge core_clk) begin
    if (!dut.core_fifo_reset_n) words_pushed <= 0;
    else if (dut.fifo_write_valid && dut.fifo_write_ready) words_pushed <= words_pushed + 1;
  end

  // TXE# rising with WR# low
  byte unsigned reference[$];
  int drain_wake_strobes;
  int drain_wake_edges;
  int drain_pulses;
  int rises_first;
  int rises_streaming;
  int rises_last;
  int rises_after;

  function automatic string stream_difference(byte unsigned stream[$], longint first, byte unsigned expected[$]);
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

  task automatic begin_drain(output longint first);
    first = usb.received.size();
    usb.expected_end = first + reference.size();
    usb.early_wake_edges = 0;
    drain_wake_strobes = usb.siwu_strobes;
    drain_wake_edges = usb.wake_offsets.size();
    drain_pulses = usb.pulses.size();
  endtask

  task automatic wait_usb(longint count, int limit);
    for (int waited = 0; waited < limit && usb.received.size() < count; waited++) @(posedge usb_clk);
  endtask

  // the drain under its planned rises must equal the reference byte for byte, with one send
  // immediate strobe after its last byte
  task automatic finish_drain(string name, longint first);
    logic [31:0] status;
    string difference;
    int waited = 0;
    while ((usb.received.size() < first + reference.size() || usb.siwu_strobes == drain_wake_strobes)
           && waited < 20000) begin
      @(posedge usb_clk);
      waited++;
    end
    repeat (200) @(posedge usb_clk);
    read_register(TRACE_STATUS, status);
    check(!status[6], $sformatf("%s: drain ends", name));
    check(usb.plan.size() == 0, $sformatf("%s: %0d planned rises of TXE# never met their byte", name, usb.plan.size()));
    usb.plan.delete();
    difference = stream_difference(usb.received, first, reference);
    check(difference == "", $sformatf("%s: drained bytes differ from the reference, %s", name, difference));
    check(usb.siwu_strobes == drain_wake_strobes + 1 && usb.wake_bytes.size() > 0
          && usb.wake_bytes[usb.wake_bytes.size() - 1] == first + reference.size(),
          $sformatf("%s: one send immediate strobe after the last byte (%0d strobes)", name,
                    usb.siwu_strobes - drain_wake_strobes));
    check(usb.early_wake_edges == 0, $sformatf("%s: SIWU# low on %0d edges before the last byte was taken", name,
                                               usb.early_wake_edges));
    check(usb.wake_offsets.size() == drain_wake_edges + 3 && usb.wake_offsets[drain_wake_edges] == 3
          && usb.wake_offsets[drain_wake_edges + 1] == 4 && usb.wake_offsets[drain_wake_edges + 2] == 5,
          $sformatf("%s: SIWU# low on the third to fifth edges after the last byte", name));

    // each rise aimed at a byte found WR# low on that byte
    for (int p = drain_pulses; p < usb.pulses.size(); p++) begin
      if (usb.pulses[p].kind == usb.AFTER_PULSE) begin
        rises_after++;
        continue;
      end
      check(usb.pulses[p].wr_first === 1'b0 && usb.pulses[p].length >= usb.txe_high_minimum,
            $sformatf("%s: rise at byte %0d found WR# low", name, usb.pulses[p].byte_index - first));
      if (usb.pulses[p].wr_before !== 1'b0) rises_first++;
      else rises_streaming++;
      if (usb.pulses[p].byte_index == first + reference.size() - 1) rises_last++;
    end
    usb.expected_end = -1;
  endtask

  task automatic drain_planned(string name, int at[$], int lengths[$], int kinds[$], int gaps[$]);
    longint first;
    begin_drain(first);
    foreach (at[i]) begin
      case (kinds[i])
        usb.AT_BYTE: usb.plan_at_byte(first + at[i], lengths[i]);
        usb.NEXT_BURST: usb.plan_next_burst(first + at[i], lengths[i]);
        default: usb.plan_after_pulse(gaps[i], lengths[i]);
      endcase
    end
    write_register(TRACE_CONTROL, 32'h108);
    finish_drain(name, first);
  endtask

  // a single rise, on a byte that must be the first of its burst or follow another byte
  task automatic drain_rise(string name, int at, int length, int wr_before = -1);
    drain_planned(name, '{at}, '{length}, '{usb.AT_BYTE}, '{0});
    if (wr_before >= 0)
      check(usb.pulses[usb.pulses.size() - 1].wr_before === 1'(wr_before),
            $sformatf("%s: WR# %s at the edge before the rise", name, wr_before ? "high" : "low"));
  endtask

  // the core clock is held low in mid-drain, so the writer runs out of words; the rise is aimed
  // at the last byte it has, or at the one before it
  task automatic drain_starved(string name, int stop_at, int before_last, int length, bit next_burst);
    longint first, last;
    begin_drain(first);
    write_register(TRACE_CONTROL, 32'h108);
    wait_usb(first + stop_at, 20000);
    core_stopped = 1'b1;
    repeat (2) @(posedge usb_clk);
    last = first + 2 * words_pushed - 1;
    check(last - before_last > usb.received.size() + 2,
          $sformatf("%s: %0d bytes ahead of the writer when the core clock stops", name, last - usb.received.size()));
    usb.plan_at_byte(last - before_last, length);
    if (next_burst) usb.plan_next_burst(last + 1, length);
    wait_usb(last + 1, 2000);
    repeat (3 * length + 40) @(posedge usb_clk);
    check(usb.received.size() == last + 1 && usb_wr_n === 1'b1,
          $sformatf("%s: writer stops at the last word pushed (%0d bytes taken of %0d)", name,
                    usb.received.size() - first, last + 1 - first));
    if (before_last == 0) rises_last++;
    core_stopped = 1'b0;
    finish_drain(name, first);
  endtask

  task automatic drain_random(string name, int rises);
    int at[$], lengths[$], kinds[$], gaps[$];
    int position = $urandom_range(40);
    int minimum = usb.txe_high_minimum;
    while (at.size() < rises && position < reference.size()) begin
      at.push_back(position);
      lengths.push_back($urandom_range(1) ? $urandom_range(4, minimum) : $urandom_range(40, minimum));
      kinds.push_back(usb.AT_BYTE);
      gaps.push_back(0);
      case ($urandom_range(3))
        0: begin
          at.push_back(0);
          lengths.push_back($urandom_range(6, minimum));
          kinds.push_back(usb.AFTER_PULSE);
          gaps.push_back($urandom_range(3, 1));
        end
        1: begin
          at.push_back(position);
          lengths.push_back($urandom_range(6, minimum));
          kinds.push_back(usb.NEXT_BURST);
          gaps.push_back(0);
        end
        default: ;
      endcase
      position += $urandom_range(90, 1);
    end
    drain_planned(name, at, lengths, kinds, gaps);
  endtask

  task automatic test_txe_rises();
    header_t header;
    entry_t entries[$];
    longint cycles[$];
    int last;
    int refused;
    int lengths[] = '{2, 3, 4, 7, 16, 40};

    // the reference is drained with TXE# low throughout and checked against the probes
    qualifier_percent = '{default: 100};
    usb.block_percent = 0;
    usb.host_period = 1;
    configure(4, 20, 40, 4'b0000, 4'b0000, 1);
    refused = usb.refused_strobes;
    arm();
    capture_number++;
    repeat (100) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    wait_drained(60, 20000, "txe reference");
    parse("txe reference", usb.received, 0, header, entries);
    check(header.count == 60 && header.trigger_index == 20, "txe reference: 60 entries, trigger at 20");
    check_entries("txe reference", entries, cycles);
    check(usb.refused_strobes == refused, "txe reference: drained without a refused byte");
    reference = usb.received;
    last = reference.size() - 1;

    // first byte of the drain, of an entry, and in the middle of a burst
    foreach (lengths[i]) drain_rise($sformatf("rise on the first byte, %0d edges", lengths[i]), 0, lengths[i], 1);
    drain_rise("rise on the second byte", 1, 2, 0);
    drain_rise("rise on the first byte of an entry", 18, 2, 0);
    foreach (lengths[i]) drain_rise($sformatf("rise in mid-burst, %0d edges", lengths[i]), 517, lengths[i], 0);

    // first byte of the burst that follows a rise
    foreach (lengths[i])
      drain_planned($sformatf("rise on the first byte after a rise, %0d edges", lengths[i]), '{300, 300},
                    '{6, lengths[i]}, '{usb.AT_BYTE, usb.NEXT_BURST}, '{0, 0});

    // back to back, TXE# low for one to three edges between the rises
    for (int gap = 1; gap <= 3; gap++) begin
      drain_planned($sformatf("back to back, %0d low edges", gap), '{700, 0}, '{2, 2}, '{usb.AT_BYTE, usb.AFTER_PULSE},
                    '{0, gap});
      drain_planned($sformatf("back to back, %0d low edges, long rises", gap), '{700, 0},
                    '{25, 30}, '{usb.AT_BYTE, usb.AFTER_PULSE}, '{0, gap});
    end
    drain_planned("three rises back to back", '{650, 0, 0}, '{2, 2, 3},
                  '{usb.AT_BYTE, usb.AFTER_PULSE, usb.AFTER_PULSE}, '{0, 1, 1});
    drain_planned("three rises on one byte", '{651, 651, 651}, '{2, 2, 2},
                  '{usb.AT_BYTE, usb.NEXT_BURST, usb.NEXT_BURST}, '{0, 0, 0});

    // last byte of a burst, the writer having no further byte
    drain_starved("rise on the last byte of a burst, 2 edges", 400, 0, 2, 1'b0);
    drain_starved("rise on the last byte of a burst, 12 edges", 400, 0, 12, 1'b0);
    drain_starved("rise on the byte before the last of a burst", 420, 1, 2, 1'b0);
    drain_starved("rise on the last byte of a burst and the first of the next", 440, 0, 3, 1'b1);

    // last byte of the drain, with send immediate after it
    foreach (lengths[i]) drain_rise($sformatf("rise on the last byte of the drain, %0d edges", lengths[i]), last,
                                    lengths[i], 0);
    drain_rise("rise on the byte before the last of the drain", last - 1, 2, 0);
    drain_planned("back to back on the last byte of the drain", '{last, last}, '{2, 2},
                  '{usb.AT_BYTE, usb.NEXT_BURST}, '{0, 0});
    drain_planned("back to back after the last byte of the drain", '{last, 0}, '{2, 2},
                  '{usb.AT_BYTE, usb.AFTER_PULSE}, '{0, 1});

    // random rises at full and at a third of the core rate, where bursts are short
    for (int round = 0; round < 4; round++) drain_random($sformatf("random rises %0d", round), 14);
    core_half_period = 37.5;
    for (int round = 0; round < 3; round++) drain_random($sformatf("random rises, slow core %0d", round), 14);
    core_half_period = 12.5;

    $display("txe: %0d rises on the first byte of a burst, %0d on a later byte, %0d of them on the last, %0d timed %s",
             rises_first, rises_streaming, rises_last, rises_after, "after a rise");
    check(rises_first > 0 && rises_streaming > 0 && rises_last > 0 && rises_after > 0,
          "txe: rises on the first, a later and the last byte of a burst, and back to back");
    usb.block_percent = 10;
    usb.host_period = 2;
  endtask

  initial begin
    qualifier_percent = '{default: 0};
    planted_valid = '{default: 0};
    repeat (5) @(negedge free_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge usb_clk);
    usb_rst_n = 1'b1;
    repeat (20) @(negedge free_clk);

`ifndef TRACE_TXE_ONLY
    test_registers();
    test_qualifier_storage();
    test_long_gap();
    test_pre_trigger();
    test_sequencer();
    test_external();
    test_full_buffer();
    test_usb_reset();
    test_core_reset();
    test_manual_drain();
    test_control_timing();
    test_external_zero();
    test_wrap_saturation();
    test_drain_completion();
    test_group_write();
`endif
    test_txe_rises();

    check(usb.protocol_errors == 0, $sformatf("usb: %0d protocol errors", usb.protocol_errors));
    finish_report();
  end

  initial begin
    #1s;
    check(1'b0, "bench timeout");
    finish_report();
  end

endmodule
