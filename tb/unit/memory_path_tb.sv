`timescale 1ns / 1ps

package memory_path_tb_pkg;

  typedef class order_entry;

  class key_load;
    logic [31:0] sequence_number;
    int page;
    int first_slot;
    int count;
    logic [31:0] words [$];
    bit discard;
    bit illegal;
    bit hold_last;
    bit written;
    bit write_reached;
    int writes_at_pins;
    int last_word_cycle = -1;
    int done_latency = -1;

    function new(logic [31:0] sequence_number, int page, int first_slot, int count);
      this.sequence_number = sequence_number;
      this.page = page;
      this.first_slot = first_slot;
      this.count = count;
    endfunction

    function key_load resend();
      key_load copy = new(sequence_number, page, first_slot, count);
      copy.words = words;
      return copy;
    endfunction
  endclass

  class page_fill;
    int engine;
    int slot;
    int count;
    int page;
    int commit_cycle;
    int done_cycle = -1;
    bit snapshot_valid;
    logic [31:0] snapshot [288];
    bit cut;
    int cut_cycle;
    bit poison_seen;
    int poisoned_words;
    bit written [16][9];
    int first_write_cycle = -1;
    int last_write_cycle = -1;
    order_entry entry;
  endclass

  // one command of the SDRAM order, as the memory must execute it
  class order_entry;
    bit write;
    int page;
    int total;
    int accesses;
    key_load load;
    page_fill fill;
    realtime commit_time;
    realtime first_time;
    longint first_cycle;
    longint last_cycle;
    int refreshes_at_start;
    int epoch;
    int accesses_at_reset;

    function int next_column();
      return write ? 9 * load.first_slot + accesses : 8 * accesses;
    endfunction
  endclass

endpackage

module memory_path_tb;
  import memory_path_tb_pkg::*;

  localparam int POWER_UP = 200;
  localparam int PAGE_WORDS = 288;
  localparam int READS_IN_FLIGHT = 4;
  localparam int LOADS_IN_FLIGHT = 8;
  localparam int WRITE_DATA_DEPTH = 1024;
  localparam int PAGE_SET_SIZE = 24;

  // latency, bus and refresh figures
  localparam int FETCH_FIRST_WRITE_CYCLES = 10;
  localparam int FETCH_DONE_CYCLES = 170;
  localparam int ONE_KEY_DONE_CYCLES = 12;
  localparam int FULL_LOAD_DONE_CYCLES = 101;
  localparam int UNPACK_CYCLES = 160;
  localparam int READ_BUDGET_CYCLES = 288 + 14;
  localparam int LOAD_OVERHEAD_CYCLES = 17;
  localparam int REFRESH_REQUEST_CYCLES = 575;
  localparam int REFRESH_LIMIT_CYCLES = 895;
  localparam int READ_WRITE_TURNAROUND = 14;
  localparam realtime CORE_RESET_READY_LIMIT = 2500.0;
  localparam realtime SOFT_RESET_READY_LIMIT = 1000.0;
  localparam realtime POWER_RESET_LOW_TIME = 4200.0;

  // the latency figures come from one run, and the crossings add up to a cycle of phase
  localparam int LATENCY_TOLERANCE = 1;

  // memory_ready falls through the flush-need synchronizer (two core_clk stages) and the
  // registered handshake state, so the core side may still take requests for three edges
  // after an sdram reset starts. Such a request is poisoned or dropped like any other in flight.
  localparam int SDRAM_RESET_LAG = 3;

  // a command already handed to the controller may start until the flush request has
  // crossed to sdram_clk, a few tens of ns after the core reset
  localparam realtime FLUSH_START_LIMIT = 200.0;

  // a row is closed within its burst and two command slots after the last access
  localparam int CLOSE_LIMIT = 12;

  // sdram_clk from one source, core_clk from another 160 ppm slow, so the phase between the
  // domains slides through a whole sdram_clk period about every 2,000 core_clk cycles.
  // +core_phase_ps locks core_clk to the ratio of the two PLLs instead (25 core periods in 8
  // sdram periods), with its first edge that long after an edge of sdram_clk.
  localparam realtime SDRAM_HALF = 4.0;
  localparam realtime SDRAM_PERIOD = 8.0;
  realtime forward_delay = 3.0;
  realtime core_half = 12.502;
  realtime core_start = 2.7;

  // board, the assumed pad figures of the interface budget and the traces of the top-level bench,
  // each set by a plusarg in picoseconds for the sweep over the budget's range
  realtime clock_pad = 3.5;
  realtime output_pad = 3.5;
  realtime input_pad = 0.9;
  realtime clock_trace = 0.45;
  realtime signal_trace = 0.5;

  // the DQ output enable has a path of its own to the buffers' tristate control, at its bound in
  // the budget unless set, and the buffers then take their turn-on time before the bus is driven
  realtime enable_delay = 8.0;
  realtime turn_on = 3.5;

  // +short_traffic runs power-up, the loads of every page and random traffic only
  bit short_traffic = 1'b0;

  function automatic realtime picoseconds_plusarg(string format, realtime value);
    int picoseconds;
    if ($value$plusargs(format, picoseconds)) return picoseconds / 1000.0;
    return value;
  endfunction

  initial begin
    int phase;
    forward_delay = picoseconds_plusarg("forward_ps=%d", forward_delay);
    clock_pad = picoseconds_plusarg("clock_pad_ps=%d", clock_pad);
    output_pad = picoseconds_plusarg("output_pad_ps=%d", output_pad);
    input_pad = picoseconds_plusarg("input_pad_ps=%d", input_pad);
    clock_trace = picoseconds_plusarg("clock_trace_ps=%d", clock_trace);
    signal_trace = picoseconds_plusarg("signal_trace_ps=%d", signal_trace);
    enable_delay = picoseconds_plusarg("enable_ps=%d", enable_delay);
    turn_on = picoseconds_plusarg("turn_on_ps=%d", turn_on);
    if ($value$plusargs("core_phase_ps=%d", phase)) begin
      core_half = 12.5;
      core_start = 1.0 + phase / 1000.0;
    end
    short_traffic = $test$plusargs("short_traffic");
    $display("clocks and board: core_clk %s, forwarded clock %0.2f ns, pads %0.2f ns clock, %0.2f ns out, %0.2f ns in, traces %0.2f ns clock, %0.2f ns signals",
             phase_name(), forward_delay, clock_pad, output_pad, input_pad, clock_trace, signal_trace);
    $display("DQ output enable: %0.2f ns to the tristate control, %0.2f ns buffer turn-on", enable_delay, turn_on);
  end

  function automatic string phase_name();
    if (core_half == 12.5) return $sformatf("locked, first edge %0.3f ns after sdram_clk", core_start - 1.0);
    return "160 ppm slow";
  endfunction

  // synchronized resets change this long after their clock edge, as a synchronizer output does
  localparam realtime RESET_DELAY = 0.1;

  // The pads still launch commands on the two sdram_clk edges after sdram_rst_n falls, because
  // the domain's reset register and the controller's synchronous reset of its outputs each take
  // one, and the second of them reaches the memory's pins within 8 ns more.
  localparam realtime SDRAM_RESET_SETTLE = 24.0;

  // the sdram reset ends at 401 ns, so the shortened power-up wait ends at 2.0 us
  localparam realtime SDRAM_RELEASE = 401.0;
  localparam longint MODEL_POWER_UP_PS = 2_000_000;

  // clocks
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_clk_forward = 1'b0;

  // the sdram_clk hold stops the controller with the clock low, while the forwarded clock runs on
  bit sdram_clock_held = 1'b0;

  initial begin
    #1.0;
    forever begin
      sdram_clk = !sdram_clock_held;
      #(SDRAM_HALF);
      sdram_clk = 1'b0;
      #(SDRAM_HALF);
    end
  end

  initial begin
    // the plusargs are read at time 0
    #0.001;
    #(1.0 + forward_delay - 0.001);
    forever begin
      sdram_clk_forward = 1'b1;
      #(SDRAM_HALF);
      sdram_clk_forward = 1'b0;
      #(SDRAM_HALF);
    end
  end

  initial begin
    // the plusargs are read at time 0
    #0.001;
    #(core_start - 0.001);
    forever begin
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
    end
  end

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  `include "unit_report.svh"

  // check groups
  typedef enum int {
    G_INIT, G_PAGE, G_ORDER, G_REFRESH, G_LOADS, G_HANDSHAKE, G_CORE_RESET, G_SDRAM_RESET,
    G_LATENCY, G_BANDWIDTH, G_INTERFACE, G_CAPTURE, G_FLOW, G_FIELDS, G_LOAD_CUT, GROUPS
  } group_t;

  string group_name [GROUPS] = '{
    "initialisation", "page data", "command order", "refresh", "loads", "handshake", "core reset",
    "sdram reset", "latency", "bandwidth", "sdram interface", "read capture", "flow control",
    "command fields", "load cut"
  };
  int group_passed [GROUPS];
  int group_failed [GROUPS];

  function automatic void pass_check(group_t group);
    group_passed[group]++;
    check(1'b1, "");
  endfunction

  // the first failures of every group are printed, the count covers all of them
  function automatic void fail_check(group_t group, string what);
    group_failed[group]++;
    failed++;
    if (group_failed[group] <= 6) $display("FAIL [cycle %0d] %s: %s", cycle, group_name[group], what);
  endfunction

`define VERIFY(group, condition, message) \
  begin if (condition) pass_check(group); else fail_check(group, $sformatf message); end

  // device
  logic core_rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;
  logic sdram_power_rst_n = 1'b0;

  logic        load_command_valid = 1'b0;
  logic        load_command_ready;
  logic [31:0] load_command_sequence = '0;
  logic [14:0] load_command_page = '0;
  logic [4:0]  load_command_first_slot = '0;
  logic [5:0]  load_command_count = '0;
  logic        load_data_valid = 1'b0;
  logic        load_data_ready;
  logic [31:0] load_data = '0;
  logic        load_done_valid;
  logic [31:0] load_done_sequence;
  logic [31:0] written_sequence;
  logic        load_expected_write_valid = 1'b0;
  logic [31:0] load_expected_write_data = '0;
  logic        load_write_event_valid;
  logic [14:0] load_write_event_page;
  logic [4:0]  load_write_event_first_slot;
  logic [5:0]  load_write_event_count;
  logic [31:0] load_write_event_sequence;
  logic        load_cut_valid;
  logic [31:0] load_cut_sequence;
  logic        memory_ready;
  logic        memory_reset_event;
  logic [1:0]  fetch_valid = '0;
  logic [1:0]  fetch_ready;
  logic [14:0] fetch_page [2] = '{default: '0};
  logic [5:0]  fetch_key_count [2] = '{default: '0};
  logic [1:0]  store_write_enable;
  logic [1:0]  store_write_poison;
  logic [13:0] store_write_address [2];
  logic [63:0] store_write_data [2];
  logic [1:0]  page_fill_done_valid;
  logic [5:0]  page_fill_done_slot [2];
  logic        sdram_clk_out;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_address;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_in = '0;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_oe;

  memory_path #(.POWER_UP(POWER_UP)) dut (
    .core_clk, .core_rst_n, .sdram_clk, .sdram_clk_forward, .sdram_rst_n, .sdram_power_rst_n,
    .load_command_valid, .load_command_ready, .load_command_sequence, .load_command_page,
    .load_command_first_slot, .load_command_count, .load_data_valid, .load_data_ready, .load_data,
    .load_done_valid, .load_done_sequence, .written_sequence, .load_expected_write_valid,
    .load_expected_write_data, .load_write_event_valid, .load_write_event_page,
    .load_write_event_first_slot, .load_write_event_count, .load_write_event_sequence, .load_cut_valid,
    .load_cut_sequence, .memory_ready,
    .memory_reset_event, .cache_lost(1'b0), .fetch_valid, .fetch_ready, .fetch_page, .fetch_key_count, .store_write_enable,
    .store_write_poison, .store_write_address, .store_write_data, .page_fill_done_valid,
    .page_fill_done_slot, .sdram_clk_out, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_ba, .sdram_address, .sdram_dqm, .sdram_dq_in, .sdram_dq_out, .sdram_dq_oe
  );

  // reset state shared by the monitors
  bit sdram_in_reset = 1'b1;
  int sdram_reset_cycle = 0;
  realtime sdram_reset_time = 0.0;
  int sdram_resets = 0;
  int reset_epoch = 0;
  bit await_first_ready = 1'b0;
  bit core_flush = 1'b0;
  realtime core_flush_time = 0.0;

  // board
  logic        memory_clk = 1'b0;
  logic        memory_cke = 1'b1;
  logic        memory_cs_n = 1'b1;
  logic        memory_ras_n = 1'b1;
  logic        memory_cas_n = 1'b1;
  logic        memory_we_n = 1'b1;
  logic [1:0]  memory_ba = '0;
  logic [12:0] memory_address = '0;
  logic [3:0]  memory_dqm = 4'hF;
  logic [31:0] device_dq = '0;
  logic [31:0] enable_at_buffer = '0;
  logic [31:0] device_dq_oe = '0;
  logic        device_dq_driven;
  realtime     device_dq_on_time = -100.0;
  logic [31:0] memory_dq_out;
  logic [3:0]  memory_dq_enable;
  logic [31:0] dq_at_memory;
  logic [31:0] dq_at_device;
  int unsigned model_errors;

  // transport delays, because a pad and trace delay near half a period would swallow clock
  // pulses as an inertial delay. The simulator takes the value of a delayed assignment when the
  // delay ends, which is right only while the source holds, so the clock path has two stages,
  // each shorter than half a period.
  logic clock_at_pad = 1'b0;
  always @(sdram_clk_out) clock_at_pad <= #((clock_pad + clock_trace) / 2.0) sdram_clk_out;
  always @(clock_at_pad) memory_clk <= #((clock_pad + clock_trace) / 2.0) clock_at_pad;

  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm) begin
    memory_cke <= #(output_pad + signal_trace) sdram_cke;
    memory_cs_n <= #(output_pad + signal_trace) sdram_cs_n;
    memory_ras_n <= #(output_pad + signal_trace) sdram_ras_n;
    memory_cas_n <= #(output_pad + signal_trace) sdram_cas_n;
    memory_we_n <= #(output_pad + signal_trace) sdram_we_n;
    memory_ba <= #(output_pad + signal_trace) sdram_ba;
    memory_address <= #(output_pad + signal_trace) sdram_address;
    memory_dqm <= #(output_pad + signal_trace) sdram_dqm;
  end

  always @(sdram_dq_out) device_dq <= #(output_pad + signal_trace) sdram_dq_out;

  // The enable path and the turn-on can together exceed a period, so each stage schedules a
  // constant with one delay for both edges, which keeps the edges in order. The buffers are
  // taken to turn off as slowly as they turn on. An undriven bus reads as a fixed pattern, so a
  // capture outside the data window is seen.
  localparam logic [31:0] UNDRIVEN = 32'hA5C3_5A3C;

  for (genvar i = 0; i < 32; i++) begin : g_dq_buffer
    always @(sdram_dq_oe[i])
      if (sdram_dq_oe[i]) enable_at_buffer[i] <= #(enable_delay) 1'b1;
      else enable_at_buffer[i] <= #(enable_delay) 1'b0;

    always @(enable_at_buffer[i])
      if (enable_at_buffer[i]) device_dq_oe[i] <= #(turn_on + signal_trace) 1'b1;
      else device_dq_oe[i] <= #(turn_on + signal_trace) 1'b0;

    assign dq_at_memory[i] = device_dq_oe[i] ? device_dq[i] : UNDRIVEN[i];
  end

  // a write word is driven once the last of its buffers is on
  assign device_dq_driven = &device_dq_oe;

  always @(device_dq_driven) sdram.dq_driven = device_dq_driven;

  always_comb begin
    for (int b = 0; b < 4; b++)
      dq_at_device[8*b +: 8] = memory_dq_enable[b] ? memory_dq_out[8*b +: 8] : dq_at_memory[8*b +: 8];
  end

  always @(dq_at_device) sdram_dq_in <= #(signal_trace + input_pad) dq_at_device;

  // pad names for the report
  function automatic string pad_names(logic [87:0] changed);
    string names = "";
    string pad [88];
    pad[87] = "CKE";
    pad[86] = "CS#";
    pad[85] = "RAS#";
    pad[84] = "CAS#";
    pad[83] = "WE#";
    for (int i = 0; i < 2; i++) pad[81 + i] = $sformatf("BA%0d", i);
    for (int i = 0; i < 13; i++) pad[68 + i] = $sformatf("A%0d", i);
    for (int i = 0; i < 4; i++) pad[64 + i] = $sformatf("DQM%0d", i);
    for (int i = 0; i < 32; i++) pad[32 + i] = $sformatf("DQ%0d", i);
    for (int i = 0; i < 32; i++) pad[i] = $sformatf("DQ%0d enable", i);
    for (int i = 87; i >= 0; i--) if (changed[i]) names = {names, names == "" ? "" : " ", pad[i]};
    return names;
  endfunction

  // every pad output leaves an I/O register on sdram_clk, so it changes only on an edge, in a
  // reset as well
  realtime sdram_edge_time = -1.0;
  bit pad_timing_failed = 1'b0;

  always @(posedge sdram_clk) sdram_edge_time = $realtime;

  logic [87:0] pads_before = '0;

  function automatic logic [87:0] pads_now();
    return {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm, sdram_dq_out,
            sdram_dq_oe};
  endfunction

  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm, sdram_dq_out,
           sdram_dq_oe) begin
    if ($realtime > 1.0 && $realtime != sdram_edge_time && !pad_timing_failed) begin
      fail_check(G_INTERFACE, $sformatf("SDRAM pads changed %0.3f ns after the sdram_clk edge, %s", $realtime - sdram_edge_time,
                                        pad_names(pads_now() ^ pads_before)));
      pad_timing_failed = 1'b1;
    end
    pads_before = pads_now();
  end

  // the turnaround leaves a few ns between the memory's release and the device's drive, so the
  // bus is watched between clock edges as well
  bit contention_seen = 1'b0;

  always @(device_dq_oe, memory_dq_enable) begin
    if (device_dq_oe != 0 && memory_dq_enable != 0 && !contention_seen) begin
      fail_check(G_INTERFACE, $sformatf("DQ driven by the device and the memory at once at %0.3f ns", $realtime));
      contention_seen = 1'b1;
    end
  end

  // read capture in io_in_reg, four sdram_clk edges after the READ leaves its I/O register. Every
  // beat must be stable for the register's setup and hold, each widened by the skew between the
  // clock at the DDR cell and at the input registers, and must equal the word that the memory holds.
  // The PLL phase error is not part of the window, because the sweep moves the forwarded clock by it.
  localparam realtime INPUT_SETUP = 0.5;
  localparam realtime INPUT_HOLD = 0.5;
  localparam realtime INPUT_CLOCK_SKEW = 0.3;
  localparam realtime CAPTURE_SETUP = INPUT_SETUP + INPUT_CLOCK_SKEW;
  localparam realtime CAPTURE_HOLD = INPUT_HOLD + INPUT_CLOCK_SKEW;

  // command, address and DQM setup and hold at the memory, which the model checks
  localparam realtime COMMAND_SETUP = 1.5;
  localparam realtime COMMAND_HOLD = 0.8;

  longint sdram_edges = 0;
  longint capture_edges [$];
  logic [31:0] read_words [$];
  bit read_known [$];
  realtime dq_in_change = -100.0;
  realtime capture_time = -100.0;
  bit hold_open = 1'b0;
  realtime setup_slack_minimum = 100.0;
  realtime hold_slack_minimum = 100.0;
  int captures = 0;

  function automatic void capture_check();
    realtime setup = $realtime - dq_in_change;
    hold_open = 1'b0;
    `VERIFY(G_CAPTURE, setup >= CAPTURE_SETUP, ("read data at io_in_reg changed %0.3f ns before the capture edge, %0.1f ns of setup and skew needed",
                                                setup, CAPTURE_SETUP))
    if (setup - CAPTURE_SETUP < setup_slack_minimum) setup_slack_minimum = setup - CAPTURE_SETUP;
    if (read_words.size() == 0) begin
      fail_check(G_CAPTURE, "read data captured with no READ beat at the memory");
    end else begin
      logic [31:0] word = read_words.pop_front();
      bit known = read_known.pop_front();
      // the reset pads mask every byte, so the memory stops driving the rest of a cut read
      if (known && !sdram_in_reset)
        `VERIFY(G_CAPTURE, sdram_dq_in == word, ("io_in_reg captured 0x%08h, the memory returns 0x%08h", sdram_dq_in, word))
    end
    capture_time = $realtime;
    hold_open = 1'b1;
    captures++;
  endfunction

  always @(posedge sdram_clk) begin
    sdram_edges++;
    if (capture_edges.size() != 0 && capture_edges[0] == sdram_edges) begin
      void'(capture_edges.pop_front());
      capture_check();
    end
  end

  always @(negedge sdram_clk)
    if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n && sdram_we_n)
      for (int i = 4; i < 12; i++) capture_edges.push_back(sdram_edges + i);

  always @(sdram_dq_in) begin
    realtime hold;
    if (hold_open) begin
      hold = $realtime - capture_time;
      `VERIFY(G_CAPTURE, hold >= CAPTURE_HOLD, ("read data at io_in_reg changed %0.3f ns after the capture edge, %0.1f ns of hold and skew needed",
                                               hold, CAPTURE_HOLD))
      if (hold - CAPTURE_HOLD < hold_slack_minimum) hold_slack_minimum = hold - CAPTURE_HOLD;
      hold_open = 1'b0;
    end
    dq_in_change = $realtime;
  end

  // command slack at the memory, for the sweep's report
  realtime command_change = -100.0;
  realtime memory_edge = -100.0;
  bit command_hold_open = 1'b0;
  realtime command_setup_slack_minimum = 100.0;
  realtime command_hold_slack_minimum = 100.0;

  always @(posedge memory_clk) begin
    if ($realtime - command_change - COMMAND_SETUP < command_setup_slack_minimum)
      command_setup_slack_minimum = $realtime - command_change - COMMAND_SETUP;
    memory_edge = $realtime;
    command_hold_open = 1'b1;
  end

  always @(memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_address, memory_dqm) begin
    if (command_hold_open && $realtime - memory_edge - COMMAND_HOLD < command_hold_slack_minimum)
      command_hold_slack_minimum = $realtime - memory_edge - COMMAND_HOLD;
    command_hold_open = 1'b0;
    command_change = $realtime;
  end

  initial sdram.dq_driven = 1'b0;

  sdram_model #(
    .POWER_UP_PS(MODEL_POWER_UP_PS),
    .T_IS_PS(longint'(COMMAND_SETUP * 1000.0)),
    .T_IH_PS(longint'(COMMAND_HOLD * 1000.0))
  ) sdram (
    .clk(memory_clk),
    .cke(memory_cke),
    .cs_n(memory_cs_n),
    .ras_n(memory_ras_n),
    .cas_n(memory_cas_n),
    .we_n(memory_we_n),
    .ba(memory_ba),
    .address(memory_address),
    .dqm(memory_dqm),
    .dq_in(dq_at_memory),
    .dq_out(memory_dq_out),
    .dq_out_enable(memory_dq_enable),
    .error_count(model_errors)
  );

  // pages used by the bench: sixteen in sequence across all banks, and a few at the ends of the
  // address range
  int page_set [PAGE_SET_SIZE];

  initial begin
    for (int i = 0; i < 16; i++) page_set[i] = 'h40 + i;
    page_set[16] = 'h0000;
    page_set[17] = 'h0005;
    page_set[18] = 'h1556;
    page_set[19] = 'h2AAB;
    page_set[20] = 'h7FFC;
    page_set[21] = 'h7FFD;
    page_set[22] = 'h7FFE;
    page_set[23] = 'h7FFF;
  end

  // sdram bus monitor
  typedef enum int {
    COMMAND_NONE, COMMAND_ACTIVE, COMMAND_READ, COMMAND_WRITE, COMMAND_PRECHARGE, COMMAND_REFRESH,
    COMMAND_MODE, COMMAND_TERMINATE
  } command_t;

  longint memory_cycle = 0;
  int init_phase = -1;
  bit power_release = 1'b0;
  realtime release_time = 0.0;
  int init_refreshes = 0;
  realtime first_command_delay = 0.0;
  realtime first_refresh_delay = 0.0;
  bit dqm_low_required = 1'b0;
  longint last_command_cycle = -100;
  command_t last_command = COMMAND_NONE;
  longint last_refresh_cycle = 0;
  bit refresh_interval_valid = 1'b0;
  int refresh_count = 0;
  longint refresh_minimum = 1 << 30;
  longint refresh_maximum = 0;
  int refresh_intervals = 0;
  longint read_beats = 0;
  longint write_beats = 0;
  int bank_row [4];
  bit closing_pending [4];
  longint closing_cycle [4];
  order_entry order [$];
  order_entry completed [$];
  int completed_reads = 0;
  logic [31:0] image [int];
  bit cke_failed = 1'b0;

  int read_to_load_maximum = 0;
  int full_load_maximum = 0;
  int one_key_load_maximum = 0;
  int occupancy_samples = 0;

  function automatic string command_name(command_t command);
    case (command)
      COMMAND_ACTIVE: return "ACTIVE";
      COMMAND_READ: return "READ";
      COMMAND_WRITE: return "WRITE";
      COMMAND_PRECHARGE: return "PRECHARGE";
      COMMAND_REFRESH: return "AUTO REFRESH";
      COMMAND_MODE: return "LOAD MODE REGISTER";
      COMMAND_TERMINATE: return "BURST TERMINATE";
      default: return "NOP";
    endcase
  endfunction

  function automatic command_t decode_command();
    if (memory_cs_n) return COMMAND_NONE;
    case ({memory_ras_n, memory_cas_n, memory_we_n})
      3'b011: return COMMAND_ACTIVE;
      3'b101: return COMMAND_READ;
      3'b100: return COMMAND_WRITE;
      3'b010: return COMMAND_PRECHARGE;
      3'b001: return COMMAND_REFRESH;
      3'b000: return COMMAND_MODE;
      3'b110: return COMMAND_TERMINATE;
      default: return COMMAND_NONE;
    endcase
  endfunction

  function automatic void take_snapshot(page_fill fill, int page);
    fill.snapshot_valid = 1'b1;
    for (int c = 0; c < PAGE_WORDS; c++) begin
      if (image.exists(page * 512 + c)) fill.snapshot[c] = image[page * 512 + c];
      else fill.snapshot_valid = 1'b0;
    end
  endfunction

  // bus time of a command that another was waiting behind, from its first access to the
  // first access of the next. Only loads are taken as the next command, because a page read
  // can also wait for room in the read data FIFO, which is not seen at the pins.
  function automatic void occupancy_sample(order_entry entry);
    order_entry preceding;
    int cost;
    int budget;
    if (completed.size() == 0 || !entry.write) return;
    preceding = completed[completed.size() - 1];
    if (preceding.epoch != entry.epoch || entry.commit_time >= preceding.first_time) return;
    if (refresh_count != preceding.refreshes_at_start) return;
    cost = int'(entry.first_cycle - preceding.first_cycle);
    occupancy_samples++;
    if (preceding.write) begin
      budget = 9 * preceding.load.count + LOAD_OVERHEAD_CYCLES;
      if (preceding.load.count == 32 && cost > full_load_maximum) full_load_maximum = cost;
      if (preceding.load.count == 1 && cost > one_key_load_maximum) one_key_load_maximum = cost;
      `VERIFY(G_BANDWIDTH, cost <= budget, ("%0d-key load took %0d bus cycles before the next load, budget %0d",
                                            preceding.load.count, cost, budget))
    end else begin
      if (cost > read_to_load_maximum) read_to_load_maximum = cost;
      `VERIFY(G_BANDWIDTH, cost <= READ_BUDGET_CYCLES, ("page read took %0d bus cycles before the next load, budget %0d",
                                                        cost, READ_BUDGET_CYCLES))
    end
  endfunction

  // waits of the command table that the model does not hold the controller to
  longint last_read_cycle = -100;
  longint bank_read_cycle [4] = '{default: -100};
  longint bank_write_cycle [4] = '{default: -100};

  function automatic void table_waits(command_t command);
    int bank = memory_ba;
    case (command)
      COMMAND_READ: begin
        `VERIFY(G_ORDER, memory_cycle - last_read_cycle >= 8, ("READ %0d cycles after a READ, the burst is 8",
                                                             memory_cycle - last_read_cycle))
        last_read_cycle = memory_cycle;
        bank_read_cycle[bank] = memory_cycle;
      end
      COMMAND_WRITE: begin
        `VERIFY(G_ORDER, memory_cycle - last_read_cycle >= READ_WRITE_TURNAROUND,
                ("WRITE %0d cycles after a READ, the turnaround is %0d", memory_cycle - last_read_cycle,
                 READ_WRITE_TURNAROUND))
        bank_write_cycle[bank] = memory_cycle;
      end
      COMMAND_PRECHARGE: begin
        for (int b = 0; b < 4; b++) begin
          if (memory_address[10] || b == bank) begin
            `VERIFY(G_ORDER, memory_cycle - bank_read_cycle[b] >= 8 && memory_cycle - bank_write_cycle[b] >= 3,
                    ("PRECHARGE of bank %0d %0d cycles after its READ and %0d after its WRITE, 8 and 3 required", b,
                     memory_cycle - bank_read_cycle[b], memory_cycle - bank_write_cycle[b]))
          end
        end
      end
      default: ;
    endcase
  endfunction

  // first words of write runs, where the DQ buffers have just been turned on
  longint previous_write_cycle = -100;
  longint previous_read_cycle = -100;
  command_t previous_access = COMMAND_NONE;
  int write_runs = 0;
  int write_runs_after_read = 0;
  longint read_to_write_minimum = 1 << 30;
  int writes_undriven = 0;
  realtime enable_setup_slack_minimum = 100.0;

  // a word sampled before the buffers were on counts against the setup slack once they are
  bit undriven_pending = 1'b0;
  realtime undriven_sample_time = 0.0;

  always @(posedge device_dq_driven) begin
    device_dq_on_time = $realtime;
    if (undriven_pending && undriven_sample_time - $realtime - COMMAND_SETUP < enable_setup_slack_minimum)
      enable_setup_slack_minimum = undriven_sample_time - $realtime - COMMAND_SETUP;
    undriven_pending = 1'b0;
  end

  function automatic void enable_timing();
    if (memory_cycle != previous_write_cycle + 1) begin
      write_runs++;
      if (previous_access == COMMAND_READ) begin
        write_runs_after_read++;
        if (memory_cycle - previous_read_cycle < read_to_write_minimum) read_to_write_minimum = memory_cycle - previous_read_cycle;
      end
    end
    if (!device_dq_driven) begin
      writes_undriven++;
      if (!undriven_pending) undriven_sample_time = $realtime;
      undriven_pending = 1'b1;
    end else if ($realtime - device_dq_on_time - COMMAND_SETUP < enable_setup_slack_minimum)
      enable_setup_slack_minimum = $realtime - device_dq_on_time - COMMAND_SETUP;
    previous_write_cycle = memory_cycle;
  endfunction

  function automatic void memory_access(command_t command);
    int bank = memory_ba;
    int page = bank_row[bank] * 4 + bank;
    int column = memory_address[8:0];
    order_entry entry;
    bit match;

    `VERIFY(G_ORDER, !memory_address[10], ("%s with auto precharge", command_name(command)))
    if (command == COMMAND_WRITE) enable_timing();
    else previous_read_cycle = memory_cycle;
    previous_access = command;
    if (command == COMMAND_READ) begin
      read_beats += 8;
      for (int i = 0; i < 8; i++) begin
        read_known.push_back(image.exists(page * 512 + column + i));
        read_words.push_back(image.exists(page * 512 + column + i) ? image[page * 512 + column + i] : 32'h0);
      end
    end else begin
      write_beats++;
      image[page * 512 + column] = dq_at_memory;
      `VERIFY(G_INTERFACE, memory_dq_enable == 0, ("WRITE while the memory drives DQ"))
    end

    if (order.size() == 0) begin
      fail_check(G_ORDER, $sformatf("%s of page 0x%04h column %0d with no command in the order", command_name(command),
                                    page, column));
      return;
    end
    entry = order[0];
    match = entry.write == (command == COMMAND_WRITE) && entry.page == page && entry.next_column() == column;
    `VERIFY(G_ORDER, match, ("%s of page 0x%04h column %0d, the order expects %s of page 0x%04h column %0d",
                             command_name(command), page, column, entry.write ? "WRITE" : "READ", entry.page,
                             entry.next_column()))
    if (!match) return;

    if (entry.accesses == 0) begin
      entry.first_cycle = memory_cycle;
      entry.first_time = $realtime;
      entry.refreshes_at_start = refresh_count;
      if (core_flush)
        `VERIFY(G_CORE_RESET, $realtime - core_flush_time < FLUSH_START_LIMIT,
                ("a command started %0.0f ns after the core reset flushed the order", $realtime - core_flush_time))
      if (!entry.write) take_snapshot(entry.fill, page);
      occupancy_sample(entry);
    end else begin
      `VERIFY(G_ORDER, memory_cycle - entry.last_cycle == (entry.write ? 1 : 8),
              ("%s %0d of page 0x%04h %0d cycles after the one before", command_name(command), entry.accesses, page,
               memory_cycle - entry.last_cycle))
    end
    if (entry.write) begin
      entry.load.write_reached = 1'b1;
      entry.load.writes_at_pins++;
    end
    if (entry.write)
      `VERIFY(G_ORDER, dq_at_memory == entry.load.words[entry.accesses],
              ("WRITE %0d of sequence %0d carries 0x%08h, the load word is 0x%08h", entry.accesses,
               entry.load.sequence_number, dq_at_memory, entry.load.words[entry.accesses]))
    entry.accesses++;
    entry.last_cycle = memory_cycle;
    if (entry.accesses == entry.total) begin
      void'(order.pop_front());
      completed.push_back(entry);
      if (completed.size() > 64) void'(completed.pop_front());
      if (entry.write) entry.load.written = 1'b1;
      else completed_reads++;
      closing_pending[bank] = 1'b1;
      closing_cycle[bank] = memory_cycle;
    end
  endfunction

  function automatic void initialisation_step(command_t command);
    case (init_phase)
      -1: fail_check(G_INIT, $sformatf("%s while sdram_rst_n is low", command_name(command)));
      0: begin
        `VERIFY(G_INIT, command == COMMAND_PRECHARGE && memory_address[10],
                ("first command after the sdram reset is %s, not PRECHARGE ALL", command_name(command)))
        first_command_delay = $realtime - release_time;
        if (power_release)
          `VERIFY(G_INIT, first_command_delay >= POWER_UP * SDRAM_PERIOD,
                  ("first command %0.1f ns after the power-up reset, the wait is %0d cycles", first_command_delay,
                   POWER_UP))
        init_phase = 1;
        init_refreshes = 0;
      end
      1: begin
        if (command == COMMAND_REFRESH) begin
          if (init_refreshes == 0) first_refresh_delay = $realtime - release_time;
          init_refreshes++;
        end else if (command == COMMAND_MODE) begin
          `VERIFY(G_INIT, init_refreshes == 8, ("%0d AUTO REFRESH commands before LOAD MODE REGISTER", init_refreshes))
          `VERIFY(G_INIT, memory_ba == 0 && memory_address == 13'h0233,
                  ("mode register written with bank %0d value 0x%03h", memory_ba, memory_address))
          init_phase = 2;
        end else begin
          fail_check(G_INIT, $sformatf("%s during the initialisation", command_name(command)));
        end
      end
      default: begin
        `VERIFY(G_INIT, command != COMMAND_MODE, ("LOAD MODE REGISTER outside the initialisation"))
        if (command == COMMAND_ACTIVE) dqm_low_required = 1'b1;
      end
    endcase
    if (init_phase == 1 || init_phase == 2 && command == COMMAND_MODE)
      `VERIFY(G_INIT, memory_dqm == 4'hF, ("DQM 0x%h during the initialisation", memory_dqm))
    if (dqm_low_required) `VERIFY(G_INIT, memory_dqm == 4'h0, ("DQM 0x%h after the initialisation", memory_dqm))
  endfunction

  always @(posedge memory_clk) begin
    command_t command;
    bit settling;
    memory_cycle++;

    // commands issued up to the sdram reset are still on their way through the board
    settling = sdram_resets > 0 && $realtime < sdram_reset_time + SDRAM_RESET_SETTLE;
    if (sdram_in_reset && !settling && order.size() != 0) begin
      order.delete();
      for (int b = 0; b < 4; b++) closing_pending[b] = 1'b0;
    end

    if (memory_cke !== 1'b1 && !cke_failed) begin
      fail_check(G_INIT, "CKE low");
      cke_failed = 1'b1;
    end

    command = decode_command();
    if (command != COMMAND_NONE) begin
      longint gap;
      gap = memory_cycle - last_command_cycle;
      if (!settling)
        `VERIFY(G_ORDER, gap >= 2 || command == COMMAND_WRITE && last_command == COMMAND_WRITE,
                ("%s %0d cycle after %s", command_name(command), gap, command_name(last_command)))
      last_command_cycle = memory_cycle;
      last_command = command;
      if (!settling) initialisation_step(command);
      if (!settling && !sdram_in_reset) table_waits(command);

      case (command)
        COMMAND_ACTIVE: bank_row[memory_ba] = memory_address;
        COMMAND_READ, COMMAND_WRITE: memory_access(command);
        COMMAND_PRECHARGE: begin
          for (int b = 0; b < 4; b++) begin
            if ((memory_address[10] || b == memory_ba) && closing_pending[b]) begin
              `VERIFY(G_ORDER, memory_cycle - closing_cycle[b] <= CLOSE_LIMIT,
                      ("bank %0d closed %0d cycles after its command ended", b, memory_cycle - closing_cycle[b]))
              closing_pending[b] = 1'b0;
            end
          end
        end
        COMMAND_REFRESH: begin
          refresh_count++;
          if (init_phase == 2 && refresh_interval_valid) begin
            longint interval;
            interval = memory_cycle - last_refresh_cycle;
            refresh_intervals++;
            if (interval < refresh_minimum) refresh_minimum = interval;
            if (interval > refresh_maximum) refresh_maximum = interval;
            `VERIFY(G_REFRESH, interval >= REFRESH_REQUEST_CYCLES && interval <= REFRESH_LIMIT_CYCLES,
                    ("AUTO REFRESH %0d cycles after the one before, expected %0d to %0d", interval,
                     REFRESH_REQUEST_CYCLES, REFRESH_LIMIT_CYCLES))
          end
          last_refresh_cycle = memory_cycle;
          refresh_interval_valid = !sdram_in_reset;
        end
        COMMAND_TERMINATE: fail_check(G_ORDER, "BURST TERMINATE");
        default: ;
      endcase
    end

    // no other command can be decided during a write stream, so its cycles do not count
    if (command == COMMAND_WRITE)
      for (int b = 0; b < 4; b++) if (closing_pending[b] && b != memory_ba) closing_cycle[b]++;
    for (int b = 0; b < 4; b++) begin
      if (closing_pending[b] && memory_cycle - closing_cycle[b] > CLOSE_LIMIT) begin
        fail_check(G_ORDER, $sformatf("bank %0d still open %0d cycles after its command ended", b, CLOSE_LIMIT));
        closing_pending[b] = 1'b0;
      end
    end
  end

  // host side of the load port
  logic [31:0] next_sequence = 32'hFFFF_FFF0;
  key_load load_queue [$];
  key_load offered_load;
  key_load receiving;
  int receiving_words = 0;
  key_load unacked [$];
  key_load finished_loads [$];
  key_load order_loads [$];
  key_load last_done_load;
  int load_stall_percent = 0;
  bit expected_write_request = 1'b0;
  bit expected_write_force = 1'b0;
  logic [31:0] expected_write_value = '0;

  logic [31:0] expected_written = '0;
  logic [31:0] previous_written = '0;
  int written_grace = 0;
  bit written_mismatch = 1'b0;

  int loads_accepted = 0;
  int load_words_taken = 0;
  int loads_done = 0;
  int load_events = 0;
  int expected_writes = 0;
  int discarded_loads = 0;
  int illegal_words_taken = 0;
  int max_loads_in_order = 0;

  function automatic key_load new_load(int page, int first_slot, int count);
    key_load load = new(next_sequence, page, first_slot, count);
    next_sequence++;
    for (int i = 0; i < 9 * count; i++) load.words.push_back($urandom());
    return load;
  endfunction

  function automatic bit load_streaming();
    if (order.size() == 0) return 1'b0;
    return order[0].write && order[0].accesses > 0 && order[0].accesses + 40 < order[0].total;
  endfunction

  function automatic bit load_nearly_received(int words);
    if (receiving == null) return 1'b0;
    return receiving_words >= words;
  endfunction

  function automatic bit load_midway();
    if (receiving == null) return 1'b0;
    return receiving_words > 0 && receiving_words + 20 < receiving.words.size();
  endfunction

  function automatic bit loads_in_flight();
    if (offered_load != null) return 1'b1;
    if (receiving != null) return 1'b1;
    return unacked.size() != 0;
  endfunction

  // the host resends every load not acknowledged, as after an sdram or core reset
  function automatic void resend_unacknowledged();
    key_load resent [$];
    foreach (unacked[i]) resent.push_back(unacked[i].resend());
    unacked.delete();
    finished_loads.delete();
    order_loads.delete();
    load_queue = {resent, load_queue};
  endfunction

  // page reads
  page_fill fills [2][$];
  page_fill last_done_fill;
  int ring [2] = '{0, 0};
  int in_flight = 0;
  int last_engine = -1;
  int fetches_committed = 0;
  int fills_done = 0;
  int cut_fills = 0;
  int poisoned_fills = 0;
  int poisoned_words = 0;
  int memory_reset_events = 0;

  function automatic logic [63:0] expected_word(page_fill fill, int pair, int word);
    int even = 9 * (2 * pair);
    int odd = even + 9;
    bit odd_present = 2 * pair + 1 < fill.count;
    if (word < 4) return {fill.snapshot[even + 2 * word + 1], fill.snapshot[even + 2 * word]};
    if (word < 8) return odd_present ? {fill.snapshot[odd + 2 * (word - 4) + 1], fill.snapshot[odd + 2 * (word - 4)]} : 64'h0;
    return {odd_present ? fill.snapshot[odd + 8] : 32'h0, fill.snapshot[even + 8]};
  endfunction

  function automatic void commit_fetch(int engine);
    page_fill fill = new;
    order_entry entry = new;
    fill.engine = engine;
    fill.slot = ring[engine];
    fill.count = fetch_key_count[engine] > 32 ? 32 : fetch_key_count[engine];
    fill.page = fetch_page[engine];
    fill.commit_cycle = cycle;
    ring[engine] = (ring[engine] + 1) % 64;
    fills[engine].push_back(fill);
    entry.write = 1'b0;
    entry.page = fill.page;
    entry.total = PAGE_WORDS / 8;
    entry.fill = fill;
    entry.commit_time = $realtime;
    entry.epoch = reset_epoch;
    fill.entry = entry;
    order.push_back(entry);
    in_flight++;
    fetches_committed++;
  endfunction

  function automatic void store_write(int engine);
    page_fill fill;
    int word = store_write_address[engine][13:10];
    int slot = store_write_address[engine][9:4];
    int pair = store_write_address[engine][3:0];
    bit in_page;

    if (fills[engine].size() == 0) begin
      fail_check(G_PAGE, $sformatf("engine %0d page-store write to 0x%04h with no page read in flight", engine,
                                   store_write_address[engine]));
      return;
    end
    fill = fills[engine][0];
    in_page = slot == fill.slot && word <= 8 && 2 * pair < fill.count;
    `VERIFY(G_PAGE, in_page, ("engine %0d write to word %0d slot %0d pair %0d, the read of page 0x%04h fills slot %0d with %0d keys",
                              engine, word, slot, pair, fill.page, fill.slot, fill.count))
    if (!in_page) return;
    `VERIFY(G_PAGE, !fill.written[pair][word], ("engine %0d slot %0d pair %0d word %0d written twice", engine, slot, pair,
                                                word))
    fill.written[pair][word] = 1'b1;
    if (fill.first_write_cycle < 0) fill.first_write_cycle = cycle;
    fill.last_write_cycle = cycle;

    if (store_write_poison[engine]) begin
      `VERIFY(G_SDRAM_RESET, fill.cut, ("engine %0d slot %0d pair %0d word %0d poisoned in a page read no sdram reset cut",
                                        engine, slot, pair, word))
      fill.poison_seen = 1'b1;
      fill.poisoned_words++;
      poisoned_words++;
    end else begin
      `VERIFY(G_PAGE, !fill.poison_seen, ("engine %0d slot %0d pair %0d word %0d unpoisoned after a poisoned word", engine,
                                          slot, pair, word))
      if (fill.cut)
        `VERIFY(G_SDRAM_RESET, cycle <= fill.cut_cycle, ("engine %0d slot %0d pair %0d word %0d not poisoned %0d cycles after memory_reset_event",
                                                         engine, slot, pair, word, cycle - fill.cut_cycle))
      if (!fill.snapshot_valid) begin
        fail_check(G_PAGE, $sformatf("engine %0d slot %0d pair %0d word %0d written, page 0x%04h was not read", engine, slot,
                                     pair, word, fill.page));
      end else begin
        logic [63:0] expected = expected_word(fill, pair, word);
        `VERIFY(G_PAGE, store_write_data[engine] == expected,
                ("engine %0d page 0x%04h with %0d keys, pair %0d word %0d is %016h, expected %016h", engine, fill.page,
                 fill.count, pair, word, store_write_data[engine], expected))
      end
    end
  endfunction

  function automatic void fill_done(int engine);
    page_fill fill;
    int missing = 0;
    if (fills[engine].size() == 0) begin
      fail_check(G_PAGE, $sformatf("engine %0d page_fill_done_valid with no page read in flight", engine));
      return;
    end
    fill = fills[engine].pop_front();
    in_flight--;
    `VERIFY(G_PAGE, page_fill_done_slot[engine] == fill.slot, ("engine %0d page_fill_done_slot %0d, expected %0d", engine,
                                                               page_fill_done_slot[engine], fill.slot))
    for (int q = 0; 2 * q < fill.count; q++)
      for (int w = 0; w < 9; w++) if (!fill.written[q][w]) missing++;
    `VERIFY(G_PAGE, missing == 0, ("engine %0d page 0x%04h with %0d keys done with %0d words not written", engine, fill.page,
                                   fill.count, missing))
    if (fill.count >= 31)
      `VERIFY(G_PAGE, fill.last_write_cycle == cycle - 1, ("engine %0d page_fill_done_valid %0d cycles after the last write",
                                                           engine, cycle - fill.last_write_cycle))
    else
      `VERIFY(G_PAGE, fill.last_write_cycle < cycle, ("engine %0d page_fill_done_valid before the last write", engine))
    fill.done_cycle = cycle;
    last_done_fill = fill;
    fills_done++;
    if (fill.cut) cut_fills++;
    if (fill.poison_seen) poisoned_fills++;
  endfunction

  // core_clk monitor, on the values before each edge
  typedef struct {
    bit valid;
    logic [1:0] fetch_valid;
    logic [1:0] fetch_ready;
    bit memory_ready;
    bit load_event;
    int in_flight;
    int dones;
  } cycle_record_t;

  cycle_record_t previous;
  bit memory_ready_previous = 1'b0;
  realtime memory_ready_rise_time = 0.0;
  int memory_ready_rises = 0;
  int memory_ready_lag = 0;
  bit fetch_taken [2];
  int first_cycle_fetches = 0;
  int first_cycle_loads = 0;

  // loads that entered the order and were not reported written, as the SDRAM pins saw them, for the
  // cut that follows every sdram reset. The cut comes five cycles after the bridge goes down, and
  // memory_ready can fall a cycle earlier than that, because the initialised flag has a synchronizer
  // of its own.
  localparam int CUT_CYCLES = 5;

  key_load cut_candidates [$];
  logic [31:0] last_entered_sequence = '0;
  bit load_entered = 1'b0;
  int load_cuts = 0;
  int expected_cuts = 0;
  int ready_fall_cycle = -1;
  bit cut_previous = 1'b0;
  bit cut_after_board_reset = 1'b0;
  int cut_with_write = 0;
  int cut_without_write = 0;

  function automatic void load_cut_check();
    logic [31:0] expected;
    bit named = 1'b0;
    cut_with_write = 0;
    cut_without_write = 0;
    foreach (cut_candidates[i]) begin
      if (cut_candidates[i].write_reached) begin
        cut_with_write++;
      end else begin
        cut_without_write++;
        if (!named) expected = cut_candidates[i].sequence_number;
        named = 1'b1;
      end
    end
    if (!named) expected = last_entered_sequence + 1;
    load_cuts++;
    `VERIFY(G_LOAD_CUT, !cut_previous, ("load_cut_valid high in two cycles in a row"))
    `VERIFY(G_LOAD_CUT, !memory_ready && cycle - ready_fall_cycle >= CUT_CYCLES && cycle - ready_fall_cycle <= CUT_CYCLES + 1,
            ("load_cut_valid %0d cycles after memory_ready fell, expected %0d or %0d", cycle - ready_fall_cycle, CUT_CYCLES,
             CUT_CYCLES + 1))
    // On the board the board reset also resets the core, so no cut follows it. The bench resets the
    // sdram side alone, which clears the started count under a DMA that keeps its base, so the
    // sequence of that cut is only reported.
    if (cut_after_board_reset)
      $display("NOTE load cut: after the sdram power reset without a core reset, sequence 0x%08h, 0x%08h from the pins",
               load_cut_sequence, expected);
    else if (named || load_entered)
      `VERIFY(G_LOAD_CUT, load_cut_sequence == expected,
              ("load_cut_sequence 0x%08h, expected 0x%08h with %0d loads in the order, %0d of them with a WRITE at the SDRAM",
               load_cut_sequence, expected, cut_candidates.size(), cut_with_write))
    $display("load cut: sequence 0x%08h, %0d loads in the order, %0d of them with a WRITE at the SDRAM", load_cut_sequence,
             cut_candidates.size(), cut_with_write);
    cut_candidates.delete();
    cut_after_board_reset = 1'b0;
  endfunction

  function automatic void core_monitor();
    cycle_record_t current;
    int dones = int'(page_fill_done_valid[0]) + int'(page_fill_done_valid[1]);
    bit port_idle;
    bit oldest;

    current.valid = 1'b1;
    current.fetch_valid = fetch_valid;
    current.fetch_ready = fetch_ready;
    current.memory_ready = memory_ready;
    current.load_event = load_write_event_valid;
    current.in_flight = in_flight;
    current.dones = dones;

    // kept in a variable, because Verilator 5.046 drops this handle compare from the else-if
    // condition of the load command below
    port_idle = receiving == null;

    if (!core_rst_n) begin
      if (fetch_valid != 0 || load_command_valid)
        `VERIFY(G_HANDSHAKE, fetch_ready == 0 && !load_command_ready && !memory_ready,
                ("ready 0b%b %b memory_ready %b while core_rst_n is low", fetch_ready, load_command_ready, memory_ready))
      `VERIFY(G_CORE_RESET, written_sequence == 0 && !load_done_valid && !load_write_event_valid && store_write_enable == 0
                            && page_fill_done_valid == 0 && !memory_reset_event && !load_data_ready,
              ("outputs not cleared while core_rst_n is low"))
      previous.valid = 1'b0;
      memory_ready_previous = 1'b0;
      cut_previous = 1'b0;
      return;
    end

    if (!memory_ready && memory_ready_previous) ready_fall_cycle = cycle;
    if (load_cut_valid) load_cut_check();
    cut_previous = load_cut_valid;

    // a page read is in flight until the cycle of its last page-store write, which
    // page_fill_done_valid follows by one cycle, so the count of a cycle is known one edge later
    if (previous.valid) begin
      int reads = previous.in_flight - previous.dones - dones;
      if (previous.fetch_ready != 0)
        `VERIFY(G_HANDSHAKE, reads < READS_IN_FLIGHT, ("fetch committed with %0d page reads in flight", reads))
      if (previous.memory_ready && previous.fetch_valid != 0 && reads < READS_IN_FLIGHT)
        `VERIFY(G_HANDSHAKE, previous.fetch_ready != 0,
                ("fetch offered with memory_ready high and %0d page reads in flight not taken%s", reads,
                 previous.load_event ? ", a load went ahead" : ""))
    end

    if (sdram_in_reset && memory_ready && cycle - sdram_reset_cycle > memory_ready_lag)
      memory_ready_lag = cycle - sdram_reset_cycle;
    if (sdram_in_reset && cycle - sdram_reset_cycle > SDRAM_RESET_LAG && (fetch_valid != 0 || load_command_valid))
      `VERIFY(G_HANDSHAKE, !memory_ready && fetch_ready == 0 && !load_command_ready,
              ("memory_ready %b ready 0b%b %b while sdram_rst_n is low", memory_ready, fetch_ready, load_command_ready))
    if (!memory_ready && (fetch_valid != 0 || load_command_valid))
      `VERIFY(G_HANDSHAKE, fetch_ready == 0 && !load_command_ready,
              ("ready 0b%b %b while memory_ready is low", fetch_ready, load_command_ready))

    if (memory_ready && !memory_ready_previous) begin
      memory_ready_rises++;
      memory_ready_rise_time = $realtime;
      `VERIFY(G_INIT, init_phase == 2, ("memory_ready rose before the SDRAM was initialised"))
      if (core_flush) begin
        `VERIFY(G_CORE_RESET, order.size() == 0 || order[0].accesses == 0,
                ("command cut by the core reset after %0d of %0d accesses", order[0].accesses, order[0].total))
        order.delete();
        core_flush = 1'b0;
      end
      // a fetch waits while four page reads are in flight and a load command while another load
      // receives data, also after a reset
      if (await_first_ready) begin
        `VERIFY(G_HANDSHAKE, fetch_valid != 0 && load_command_valid, ("no request held across the reset"))
        if (in_flight < READS_IN_FLIGHT) begin
          `VERIFY(G_HANDSHAKE, fetch_ready != 0, ("fetch held across the reset not taken when memory_ready rose"))
          first_cycle_fetches++;
        end
        if (port_idle) begin
          `VERIFY(G_HANDSHAKE, load_command_ready, ("load command held across the reset not taken when memory_ready rose"))
          first_cycle_loads++;
        end
        await_first_ready = 1'b0;
      end
    end

    if (memory_reset_event) begin
      memory_reset_events++;
      for (int e = 0; e < 2; e++) begin
        foreach (fills[e][i]) begin
          fills[e][i].cut = 1'b1;
          fills[e][i].cut_cycle = cycle;
        end
      end
      if (receiving != null) begin
        receiving.discard = 1'b1;
        discarded_loads++;
      end
      resend_unacknowledged();
    end

    if (load_done_valid) begin
      if (order_loads.size() == 0) begin
        fail_check(G_LOADS, $sformatf("load_done_valid for sequence %0d with no load in the order", load_done_sequence));
      end else begin
        key_load load = order_loads.pop_front();
        `VERIFY(G_LOADS, load_done_sequence == load.sequence_number,
                ("load_done_sequence %0d, the oldest load in the order is %0d", load_done_sequence, load.sequence_number))
        `VERIFY(G_LOADS, load.written, ("load_done_valid for sequence %0d before its last word reached the SDRAM",
                                        load.sequence_number))
        load.done_latency = cycle - load.last_word_cycle;
        last_done_load = load;
        loads_done++;
        oldest = unacked.size() != 0;
        if (oldest) oldest = unacked[0] == load;
        `VERIFY(G_LOADS, oldest, ("load %0d acknowledged ahead of an older load", load.sequence_number))
        if (oldest) void'(unacked.pop_front());
        for (int i = 0; i < cut_candidates.size(); i++) begin
          if (cut_candidates[i] == load) begin
            cut_candidates.delete(i);
            break;
          end
        end
        previous_written = expected_written;
        expected_written = load.sequence_number;
        written_grace = 1;
      end
    end

    if (written_sequence == expected_written || written_grace > 0 && written_sequence == previous_written) begin
      if (written_grace > 0) pass_check(G_LOADS);
      written_mismatch = 1'b0;
    end else if (!written_mismatch) begin
      fail_check(G_LOADS, $sformatf("written_sequence %0d, expected %0d", written_sequence, expected_written));
      written_mismatch = 1'b1;
    end
    if (written_grace > 0) written_grace--;

    // one command enters the order per cycle, fetches first
    if (fetch_ready != 0 || load_write_event_valid)
      `VERIFY(G_HANDSHAKE, $countones({fetch_ready, load_write_event_valid}) == 1,
              ("fetch_ready 0b%b and load_write_event_valid %b in one cycle", fetch_ready, load_write_event_valid))
    if (memory_ready && finished_loads.size() != 0 && fetch_ready == 0 && order_loads.size() < LOADS_IN_FLIGHT)
      `VERIFY(G_LOADS, load_write_event_valid, ("finished load %0d waits with the command order free",
                                                finished_loads[0].sequence_number))

    if (load_write_event_valid) begin
      if (finished_loads.size() == 0) begin
        fail_check(G_LOADS, $sformatf("load_write_event_valid for page 0x%04h with no load finished", load_write_event_page));
      end else begin
        key_load load = finished_loads.pop_front();
        order_entry entry = new;
        `VERIFY(G_LOADS, load_write_event_page == load.page && load_write_event_first_slot == load.first_slot
                         && load_write_event_count == load.count && load_write_event_sequence == load.sequence_number,
                ("load_write_event sequence %0d page 0x%04h slot %0d count %0d, the load is %0d page 0x%04h slot %0d count %0d",
                 load_write_event_sequence, load_write_event_page, load_write_event_first_slot, load_write_event_count,
                 load.sequence_number, load.page, load.first_slot, load.count))
        `VERIFY(G_LOADS, order_loads.size() < LOADS_IN_FLIGHT, ("load entered the order with %0d loads not yet written",
                                                                order_loads.size()))
        order_loads.push_back(load);
        cut_candidates.push_back(load);
        last_entered_sequence = load.sequence_number;
        load_entered = 1'b1;
        if (order_loads.size() > max_loads_in_order) max_loads_in_order = order_loads.size();
        entry.write = 1'b1;
        entry.page = load.page;
        entry.total = 9 * load.count;
        entry.load = load;
        entry.commit_time = $realtime;
        entry.epoch = reset_epoch;
        order.push_back(entry);
        load_events++;
      end
    end

    for (int e = 0; e < 2; e++) begin
      if (fetch_ready[e]) begin
        `VERIFY(G_HANDSHAKE, fetch_valid[e], ("fetch_ready[%0d] without fetch_valid", e))
        if (fetch_valid == 2'b11 && last_engine >= 0)
          `VERIFY(G_HANDSHAKE, e != last_engine, ("engine %0d taken twice in a row with both engines asking", e))
        commit_fetch(e);
        fetch_taken[e] = 1'b1;
        last_engine = e;
      end
    end

    // the last write of a page comes a cycle before its page_fill_done_valid, so a write in
    // the cycle of the done belongs to the next page
    for (int e = 0; e < 2; e++) if (page_fill_done_valid[e]) fill_done(e);
    for (int e = 0; e < 2; e++) if (store_write_enable[e]) store_write(e);

    if (load_data_valid && load_data_ready) begin
      if (receiving == null) begin
        fail_check(G_LOADS, "load word taken with no load receiving data");
      end else begin
        receiving_words++;
        if (receiving.illegal) illegal_words_taken++;
        else if (!receiving.discard) load_words_taken++;
        if (receiving_words == receiving.words.size()) begin
          receiving.last_word_cycle = cycle;
          if (!receiving.discard && !receiving.illegal) finished_loads.push_back(receiving);
          receiving = null;
        end
      end
    end

    if (load_command_valid && load_command_ready) begin
      `VERIFY(G_LOADS, port_idle, ("load command taken while sequence %0d receives data", receiving.sequence_number))
      receiving = offered_load;
      receiving_words = 0;
      offered_load = null;
      if (!receiving.illegal) unacked.push_back(receiving);
      else if (receiving.words.size() == 0) receiving = null;
      loads_accepted++;
    end else if (memory_ready && load_command_valid && port_idle) begin
      fail_check(G_LOADS, "load command not taken with memory_ready high and no load receiving data");
    end

    if (load_expected_write_valid) begin
      previous_written = expected_written;
      expected_written = load_expected_write_data - 1;
      written_grace = 1;
      expected_writes++;
    end

    previous = current;
    memory_ready_previous = memory_ready;
  endfunction

  always @(posedge core_clk) core_monitor();

  // load port driver, between edges
  typedef enum int {LOADS_OFF, LOADS_RANDOM, LOADS_FULL, LOADS_ONE_KEY, LOADS_SHORT} load_mode_t;
  load_mode_t load_mode = LOADS_OFF;
  int load_percent = 4;
  realtime one_key_period = 943.0;
  realtime one_key_next = 0.0;

  function automatic void queue_random_load();
    int first = $urandom_range(3) == 0 ? 0 : $urandom_range(31);
    int room = 32 - first;
    int count;
    case ($urandom_range(5))
      0: count = 1;
      1: count = room;
      default: count = $urandom_range(room, 1);
    endcase
    load_queue.push_back(new_load(page_set[$urandom_range(PAGE_SET_SIZE - 1)], first, count));
  endfunction

  always @(negedge core_clk) begin
    case (load_mode)
      LOADS_RANDOM: if (load_queue.size() < 2 && $urandom_range(99) < load_percent) queue_random_load();
      LOADS_FULL: if (load_queue.size() < 2) load_queue.push_back(new_load(page_set[$urandom_range(PAGE_SET_SIZE - 1)], 0, 32));
      LOADS_SHORT:
        if (load_queue.size() < 2) load_queue.push_back(new_load(page_set[$urandom_range(PAGE_SET_SIZE - 1)], $urandom_range(31), 1));
      LOADS_ONE_KEY: begin
        if ($realtime >= one_key_next) begin
          one_key_next += one_key_period;
          load_queue.push_back(new_load(page_set[$urandom_range(PAGE_SET_SIZE - 1)], $urandom_range(31), 1));
        end
      end
      default: ;
    endcase
  end

  always @(negedge core_clk) begin
    bit pulse;
    bit nothing_offered;
    pulse = 1'b0;
    load_expected_write_valid = 1'b0;
    if (expected_write_request && (expected_write_force || !loads_in_flight())) begin
      load_expected_write_valid = 1'b1;
      load_expected_write_data = expected_write_value;
      expected_write_request = 1'b0;
      expected_write_force = 1'b0;
      pulse = 1'b1;
    end
    nothing_offered = offered_load == null;
    if (nothing_offered && load_queue.size() != 0 && !pulse && !expected_write_request)
      offered_load = load_queue.pop_front();
    load_command_valid = offered_load != null;
    if (offered_load != null) begin
      load_command_sequence = offered_load.sequence_number;
      load_command_page = 15'(offered_load.page);
      load_command_first_slot = 5'(offered_load.first_slot);
      load_command_count = 6'(offered_load.count);
    end
    if (receiving != null) begin
      load_data = receiving.words[receiving_words];
      load_data_valid = !(receiving.hold_last && receiving_words == receiving.words.size() - 1)
                        && $urandom_range(99) >= load_stall_percent;
    end else begin
      load_data_valid = 1'b0;
    end
  end

  // fetch drivers
  typedef enum int {FETCH_OFF, FETCH_QUEUE, FETCH_RANDOM, FETCH_STREAM, FETCH_PACED} fetch_mode_t;
  fetch_mode_t fetch_mode = FETCH_OFF;
  int fetch_percent = 10;
  int fetch_queue_page [2][$];
  int fetch_queue_count [2][$];
  int stream_index = 0;
  realtime pace_period = 1000.0;
  realtime pace_next = 0.0;
  int pace_tokens [2] = '{0, 0};
  int pace_engine = 0;

  function automatic int random_fetch_count();
    case ($urandom_range(9))
      0, 1, 2: return 32;
      3: return 31;
      4: return 1;
      5: return 2;
      default: return $urandom_range(32, 1);
    endcase
  endfunction

  function automatic void offer_fetch(int engine, int page, int count);
    fetch_valid[engine] = 1'b1;
    fetch_page[engine] = 15'(page);
    fetch_key_count[engine] = 6'(count);
  endfunction

  function automatic int stream_page();
    stream_index = (stream_index + 1) % 16;
    return page_set[stream_index];
  endfunction

  always @(negedge core_clk) begin
    if (fetch_mode == FETCH_PACED) begin
      while ($realtime >= pace_next) begin
        pace_tokens[pace_engine] = 1;
        pace_engine ^= 1;
        pace_next += pace_period;
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (fetch_taken[e]) begin
        fetch_valid[e] = 1'b0;
        fetch_taken[e] = 1'b0;
      end
      if (!fetch_valid[e]) begin
        case (fetch_mode)
          FETCH_QUEUE:
            if (fetch_queue_page[e].size() != 0) offer_fetch(e, fetch_queue_page[e].pop_front(), fetch_queue_count[e].pop_front());
          FETCH_RANDOM:
            if ($urandom_range(99) < fetch_percent)
              offer_fetch(e, page_set[$urandom_range(PAGE_SET_SIZE - 1)], random_fetch_count());
          FETCH_STREAM: offer_fetch(e, stream_page(), 32);
          FETCH_PACED: begin
            if (pace_tokens[e] > 0) begin
              pace_tokens[e]--;
              offer_fetch(e, stream_page(), 32);
            end
          end
          default: ;
        endcase
      end
    end
  end

  // scenario helpers
  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit traffic_outstanding();
    return load_queue.size() != 0 || loads_in_flight() || fills[0].size() != 0 || fills[1].size() != 0
           || fetch_valid != 0 || order.size() != 0 || fetch_queue_page[0].size() != 0 || fetch_queue_page[1].size() != 0;
  endfunction

  task automatic wait_idle(group_t group, string phase, int limit = 200_000);
    int waited = 0;
    while (traffic_outstanding() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(4);
    `VERIFY(group, !traffic_outstanding(), ("%s: %0d loads, %0d and %0d page reads still outstanding after %0d cycles",
                                            phase, unacked.size() + load_queue.size(), fills[0].size(), fills[1].size(),
                                            limit))
  endtask

  task automatic stop_traffic();
    fetch_mode = FETCH_QUEUE;
    load_mode = LOADS_OFF;
  endtask

  task automatic wait_refresh();
    int start = refresh_count;
    while (refresh_count == start) @(posedge core_clk);
    wait_core(3);
  endtask

  task automatic wait_memory_ready(group_t group, string phase, int limit = 20_000);
    int waited = 0;
    while (!memory_ready && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    `VERIFY(group, memory_ready, ("%s: memory_ready still low after %0d cycles", phase, limit))
    @(posedge core_clk);
  endtask

  task automatic request_fetch(int engine, int page, int count);
    fetch_queue_page[engine].push_back(page);
    fetch_queue_count[engine].push_back(count);
  endtask

  task automatic write_load_expected(logic [31:0] value, bit force_now = 1'b0);
    expected_write_value = value;
    expected_write_force = force_now;
    expected_write_request = 1'b1;
    while (expected_write_request) @(posedge core_clk);
    wait_core(3);
  endtask

  function automatic void statistics(int values [$], output int minimum, output int maximum);
    minimum = 1 << 30;
    maximum = -(1 << 30);
    foreach (values[i]) begin
      if (values[i] < minimum) minimum = values[i];
      if (values[i] > maximum) maximum = values[i];
    end
  endfunction

  // power-up
  task automatic power_up();
    #300.0;
    @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    #(SDRAM_RELEASE - 4.0 - $realtime);
    @(posedge sdram_clk);
    #(RESET_DELAY);
    sdram_rst_n = 1'b1;
    sdram_power_rst_n = 1'b1;
    sdram_in_reset = 1'b0;
    power_release = 1'b1;
    release_time = $realtime;
    init_phase = 0;
    wait_memory_ready(G_INIT, "power-up");
    $display("initialisation: first command %0.1f ns after the sdram reset, memory_ready after %0.2f us",
             first_command_delay, (memory_ready_rise_time - release_time) / 1000.0);
    `VERIFY(G_INIT, memory_ready_rise_time - release_time >= POWER_UP * SDRAM_PERIOD + 400.0
                    && memory_ready_rise_time - release_time <= POWER_UP * SDRAM_PERIOD + 800.0,
            ("memory_ready %0.2f us after the power-up reset, about 0.6 us after the %0d-cycle wait specified",
             (memory_ready_rise_time - release_time) / 1000.0, POWER_UP))
    `VERIFY(G_INIT, memory_reset_events == 0, ("memory_reset_event pulsed %0d times at power-up", memory_reset_events))
    `VERIFY(G_LOAD_CUT, load_cuts == 0, ("load_cut_valid pulsed %0d times at power-up", load_cuts))
    `VERIFY(G_LOADS, written_sequence == 0, ("written_sequence %0d after reset", written_sequence))
  endtask

  task automatic load_every_page();
    load_stall_percent = 15;
    fetch_mode = FETCH_QUEUE;
    for (int i = 0; i < PAGE_SET_SIZE; i++) load_queue.push_back(new_load(page_set[i], 0, 32));
    wait_idle(G_LOADS, "first loads");
    load_stall_percent = 0;
  endtask

  // latencies on an idle SDRAM, each started just after a refresh
  task automatic latency_phase();
    int first_write [$];
    int fill_time [$];
    int unpack [$];
    int one_key [$];
    int full_load [$];
    int minimum, maximum;

    fetch_mode = FETCH_QUEUE;
    for (int i = 0; i < 8; i++) begin
      int done_before = fills_done;
      wait_refresh();
      wait_core(i * 3);
      request_fetch(i % 2, page_set[3 * i % PAGE_SET_SIZE], 32);
      while (fills_done == done_before) @(posedge core_clk);
      first_write.push_back(last_done_fill.first_write_cycle - last_done_fill.commit_cycle);
      fill_time.push_back(last_done_fill.done_cycle - last_done_fill.commit_cycle);
      unpack.push_back(last_done_fill.done_cycle - last_done_fill.first_write_cycle);
    end

    for (int i = 0; i < 12; i++) begin
      int done_before = loads_done;
      int count = i < 6 ? 1 : 32;
      key_load load = new_load(page_set[(5 * i + 1) % PAGE_SET_SIZE], count == 1 ? 7 + i : 0, count);
      load.hold_last = 1'b1;
      load_queue.push_back(load);
      while (!load_nearly_received(9 * count - 1)) @(posedge core_clk);
      wait_refresh();
      wait_core(i * 2);
      load.hold_last = 1'b0;
      while (loads_done == done_before) @(posedge core_clk);
      if (count == 1) one_key.push_back(last_done_load.done_latency);
      else full_load.push_back(last_done_load.done_latency);
    end
    wait_idle(G_LATENCY, "latency");

    statistics(first_write, minimum, maximum);
    $display("latency: fetch_ready to the first page-store write %0d to %0d cycles, specified %0d", minimum, maximum,
             FETCH_FIRST_WRITE_CYCLES);
    foreach (first_write[i])
      `VERIFY(G_LATENCY, first_write[i] >= FETCH_FIRST_WRITE_CYCLES - LATENCY_TOLERANCE
                         && first_write[i] <= FETCH_FIRST_WRITE_CYCLES + LATENCY_TOLERANCE,
              ("fetch_ready to the first page-store write %0d cycles, specified %0d", first_write[i], FETCH_FIRST_WRITE_CYCLES))
    statistics(fill_time, minimum, maximum);
    $display("latency: fetch_ready to page_fill_done_valid %0d to %0d cycles, specified %0d", minimum, maximum,
             FETCH_DONE_CYCLES);
    foreach (fill_time[i])
      `VERIFY(G_LATENCY, fill_time[i] >= FETCH_DONE_CYCLES - LATENCY_TOLERANCE
                         && fill_time[i] <= FETCH_DONE_CYCLES + LATENCY_TOLERANCE,
              ("fetch_ready to page_fill_done_valid %0d cycles, specified %0d", fill_time[i], FETCH_DONE_CYCLES))
    statistics(unpack, minimum, maximum);
    $display("latency: first page-store write to page_fill_done_valid %0d to %0d cycles, a page unpacks in %0d",
             minimum, maximum, UNPACK_CYCLES);
    foreach (unpack[i])
      `VERIFY(G_LATENCY, unpack[i] == UNPACK_CYCLES, ("page unpacked in %0d cycles, specified %0d", unpack[i], UNPACK_CYCLES))
    statistics(one_key, minimum, maximum);
    $display("latency: last load word to load_done_valid, 1-key load %0d to %0d cycles, specified %0d", minimum, maximum,
             ONE_KEY_DONE_CYCLES);
    foreach (one_key[i])
      `VERIFY(G_LATENCY, one_key[i] >= ONE_KEY_DONE_CYCLES - LATENCY_TOLERANCE
                         && one_key[i] <= ONE_KEY_DONE_CYCLES + LATENCY_TOLERANCE,
              ("last word to load_done_valid of a 1-key load %0d cycles, specified %0d", one_key[i], ONE_KEY_DONE_CYCLES))
    statistics(full_load, minimum, maximum);
    $display("latency: last load word to load_done_valid, 32-key load %0d to %0d cycles, specified %0d", minimum, maximum,
             FULL_LOAD_DONE_CYCLES);
    foreach (full_load[i])
      `VERIFY(G_LATENCY, full_load[i] >= FULL_LOAD_DONE_CYCLES - LATENCY_TOLERANCE
                         && full_load[i] <= FULL_LOAD_DONE_CYCLES + LATENCY_TOLERANCE,
              ("last word to load_done_valid of a 32-key load %0d cycles, specified %0d", full_load[i], FULL_LOAD_DONE_CYCLES))
  endtask

  // two page reads committed together from idle: in other banks the second streams straight on,
  // in the same bank it costs the page plus the row change
  task automatic page_pair_phase();
    int pairs [4][2] = '{'{0, 1}, '{5, 6}, '{4, 8}, '{11, 15}};
    string pair_report = "";
    fetch_mode = FETCH_QUEUE;
    foreach (pairs[i]) begin
      page_fill first_fill, second_fill;
      order_entry earlier, later;
      int first_page = page_set[pairs[i][0]];
      int second_page = page_set[pairs[i][1]];
      int between;
      bit first_earlier;
      wait_refresh();
      request_fetch(0, first_page, 32);
      request_fetch(1, second_page, 32);
      while (fills[0].size() == 0 || fills[1].size() == 0) @(posedge core_clk);
      first_fill = fills[0][0];
      second_fill = fills[1][0];
      while (fills[0].size() != 0 || fills[1].size() != 0) @(posedge core_clk);
      first_earlier = first_fill.entry.first_cycle < second_fill.entry.first_cycle;
      earlier = first_earlier ? first_fill.entry : second_fill.entry;
      later = first_earlier ? second_fill.entry : first_fill.entry;
      between = int'(later.first_cycle - earlier.first_cycle);
      if ((earlier.page & 3) != (later.page & 3)) begin
        `VERIFY(G_BANDWIDTH, later.first_cycle - earlier.last_cycle == 8,
                ("page 0x%04h after page 0x%04h in another bank: %0d cycles from READ to READ, expected 8", later.page,
                 earlier.page, later.first_cycle - earlier.last_cycle))
        pair_report = {pair_report, $sformatf(", %0d in another bank", between)};
      end else begin
        `VERIFY(G_BANDWIDTH, between <= READ_BUDGET_CYCLES,
                ("page 0x%04h after page 0x%04h in the same bank: %0d bus cycles, budget %0d", later.page, earlier.page,
                 between, READ_BUDGET_CYCLES))
        pair_report = {pair_report, $sformatf(", %0d in the same bank", between)};
      end
    end
    wait_idle(G_BANDWIDTH, "page pairs");
    $display("bus occupancy: cycles from the first READ of a page to that of the next%s", pair_report);

    // a 1-key load reaches the order while a 32-key load streams, in another bank and in the same
    load_queue.push_back(new_load(page_set[16], 0, 32));
    load_queue.push_back(new_load(page_set[17], 30, 1));
    wait_idle(G_BANDWIDTH, "load pairs");
    load_queue.push_back(new_load(page_set[20], 0, 32));
    load_queue.push_back(new_load(page_set[20], 5, 1));
    wait_idle(G_BANDWIDTH, "load pairs");
  endtask

  // both engines and the load port at random, with load stalls and LOAD_EXPECTED writes
  // between loads
  task automatic random_phase(string phase, int fetch_target, int expected_writes_target);
    int start = fetches_committed;
    int writes = 0;
    fetch_mode = FETCH_RANDOM;
    fetch_percent = 3;
    load_mode = LOADS_RANDOM;
    load_percent = 3;
    load_stall_percent = 10;
    while (fetches_committed - start < fetch_target) begin
      wait_core(2000);
      if (writes < expected_writes_target) begin
        logic [31:0] value;
        case (writes % 4)
          0: value = 32'd0;
          1: value = 32'd1;
          2: value = next_sequence;
          default: value = $urandom();
        endcase
        load_mode = LOADS_OFF;
        write_load_expected(value);
        `VERIFY(G_LOADS, written_sequence == value - 1, ("written_sequence %0d after LOAD_EXPECTED %0d", written_sequence,
                                                         value))
        load_mode = LOADS_RANDOM;
        writes++;
      end
    end
    stop_traffic();
    wait_idle(G_PAGE, phase);
    load_stall_percent = 0;
  endtask

  // traffic in flight on both ports when a reset starts
  task automatic start_reset_traffic(group_t group, string phase, bit load_running = 1'b0, bit page_running = 1'b0);
    int waited = 0;
    fetch_mode = FETCH_STREAM;
    load_mode = LOADS_RANDOM;
    load_percent = 50;
    load_stall_percent = 60;
    while (!(load_midway() && order_loads.size() != 0 && fills[0].size() + fills[1].size() >= 3 && order.size() >= 2
             && (!load_running || load_streaming()) && (!page_running || page_streaming())) && waited < 50_000) begin
      @(posedge core_clk);
      waited++;
    end
    `VERIFY(group, waited < 50_000, ("%s: no load receiving data with reads in flight", phase))
    load_mode = LOADS_OFF;
  endtask

  // one load in the order and a 1-key load still receiving data, with two page reads queued
  // behind them, so the reads are cut and the short load is dropped before memory_ready returns
  task automatic start_light_reset_traffic(group_t group, string phase);
    int events_before = load_events;
    int waited = 0;
    key_load short_load = new_load(page_set[9], 4, 1);
    fetch_mode = FETCH_QUEUE;
    load_mode = LOADS_OFF;
    load_stall_percent = 0;
    short_load.hold_last = 1'b1;
    load_queue.push_back(new_load(page_set[2], 0, 32));
    load_queue.push_back(short_load);
    while (!(load_events > events_before && load_nearly_received(8) && fetches_waiting()) && waited < 50_000) begin
      if (load_events > events_before && fetch_queue_page[0].size() + fetch_queue_page[1].size() == 0
          && fills[0].size() + fills[1].size() == 0) begin
        request_fetch(0, page_set[12], 32);
        request_fetch(1, page_set[13], 17);
      end
      @(posedge core_clk);
      waited++;
    end
    `VERIFY(group, waited < 50_000, ("%s: the load and page reads did not line up", phase))
  endtask

  // the SDRAM streams a page read while the page store takes the words of an earlier one
  function automatic bit page_streaming();
    bit storing = 1'b0;
    if (order.size() == 0) return 1'b0;
    if (order[0].write || order[0].accesses == 0 || order[0].accesses + 4 > order[0].total) return 1'b0;
    for (int e = 0; e < 2; e++)
      if (fills[e].size() != 0) storing |= fills[e][0].first_write_cycle >= 0 && fills[e][0].first_write_cycle < cycle - 20;
    return storing;
  endfunction

  function automatic int words_written(page_fill fill);
    int count = 0;
    foreach (fill.written[q, w]) if (fill.written[q][w]) count++;
    return count;
  endfunction

  function automatic bit fetches_waiting();
    return fills[0].size() != 0 && fills[1].size() != 0 && order.size() >= 3;
  endfunction

  task automatic after_reset_traffic(string phase);
    load_stall_percent = 0;
    wait_core(400);
    stop_traffic();
    wait_idle(G_PAGE, phase);
  endtask

  // with page_running the reset falls while the SDRAM streams a page and the page store takes
  // another, otherwise while a load streams
  task automatic core_reset_phase(bit page_running);
    string phase = page_running ? "core reset in a page read" : "core reset";
    int events_before = memory_reset_events;
    int fetch_tests = first_cycle_fetches;
    int load_tests = first_cycle_loads;
    page_fill storing;
    int stored = 0;
    realtime released;
    int poisoned_before = poisoned_words;
    int filled_before;
    order_entry running;
    int queued;
    bit whole;
    int cuts_before = load_cuts;

    start_reset_traffic(G_CORE_RESET, phase, !page_running, page_running);
    @(posedge core_clk);
    #7.3;
    core_rst_n = 1'b0;
    cut_candidates.delete();
    load_entered = 1'b0;
    for (int e = 0; e < 2; e++)
      if (fills[e].size() != 0 && fills[e][0].first_write_cycle >= 0 && storing == null) storing = fills[e][0];
    if (storing != null) stored = words_written(storing);
    running = order.size() != 0 ? order[0] : null;
    queued = order.size();
    if (order.size() != 0) running.accesses_at_reset = running.accesses;
    reset_epoch++;
    for (int e = 0; e < 2; e++) begin
      fills[e].delete();
      ring[e] = 0;
    end
    in_flight = 0;
    last_engine = -1;
    receiving = null;
    resend_unacknowledged();
    previous_written = 0;
    expected_written = 0;
    written_grace = 0;
    core_flush = 1'b1;
    core_flush_time = $realtime;
    previous.valid = 1'b0;

    wait_core(20);
    @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    released = $realtime;
    await_first_ready = 1'b1;

    // LOAD_EXPECTED in the first cycle after the reset
    expected_write_value = 32'h0000_1000;
    expected_write_force = 1'b1;
    expected_write_request = 1'b1;
    wait_core(3);
    `VERIFY(G_CORE_RESET, written_sequence == 32'h0000_0FFF, ("written_sequence %0d after LOAD_EXPECTED in the first cycle after the core reset",
                                                             written_sequence))

    wait_memory_ready(G_CORE_RESET, phase);
    `VERIFY(G_CORE_RESET, first_cycle_fetches == fetch_tests + 1 && first_cycle_loads == load_tests + 1,
            ("requests held across the core reset were not offered when memory_ready rose"))
    if (running != null) begin
      string kind = running.write ? "load" : "page read";
      $display("%s: memory_ready %0.0f ns after the release, %0d commands in the order, the first a %s with %0d of %0d accesses made at the reset and %0d in all",
               phase, memory_ready_rise_time - released, queued, kind, running.accesses_at_reset, running.total,
               running.accesses);
    end
    whole = 1'b0;
    if (running != null) whole = running.write != page_running && running.accesses == running.total;
    `VERIFY(G_CORE_RESET, whole, ("the %s running at the core reset was not completed at the SDRAM", page_running ? "page read" : "load"))

    // the page store stops in the cycle of the reset, with part of the page written
    if (page_running) begin
      `VERIFY(G_CORE_RESET, storing != null && stored > 0 && stored < 9 * ((storing.count + 1) / 2),
              ("no page-store fill was part written at the core reset"))
      if (storing != null)
        $display("%s: the page store had taken %0d of the %0d words of page 0x%04h", phase, stored,
                 9 * ((storing.count + 1) / 2), storing.page);
    end
    `VERIFY(G_CORE_RESET, memory_ready_rise_time - released <= CORE_RESET_READY_LIMIT,
            ("memory_ready %0.0f ns after the core reset, at most about %0.0f ns", memory_ready_rise_time - released,
             CORE_RESET_READY_LIMIT))
    after_reset_traffic($sformatf("after the %s", phase));

    // every page keeps what was written to it
    filled_before = fills_done;
    fetch_mode = FETCH_QUEUE;
    for (int i = 0; i < PAGE_SET_SIZE; i++) request_fetch(i % 2, page_set[i], 32);
    wait_idle(G_CORE_RESET, "pages after the core reset");
    `VERIFY(G_CORE_RESET, fills_done - filled_before == PAGE_SET_SIZE, ("%0d of %0d pages filled after the core reset",
                                                                         fills_done - filled_before, PAGE_SET_SIZE))
    `VERIFY(G_CORE_RESET, poisoned_words == poisoned_before, ("%0d words poisoned across a core reset",
                                                              poisoned_words - poisoned_before))
    `VERIFY(G_CORE_RESET, memory_reset_events == events_before, ("memory_reset_event pulsed across a core reset"))
    `VERIFY(G_LOAD_CUT, load_cuts == cuts_before, ("%s: load_cut_valid pulsed %0d times", phase, load_cuts - cuts_before))
  endtask

  task automatic sdram_reset_phase(bit power);
    string phase = power ? "sdram power reset" : "sdram reset";
    int fetch_tests = first_cycle_fetches;
    int load_tests = first_cycle_loads;
    int events_before = memory_reset_events;
    int cut_before = cut_fills;
    int poisoned_before = poisoned_fills;
    logic [31:0] written_before;
    realtime asserted, released;
    int discarded_before = discarded_loads;
    int cuts_before = load_cuts;

    // the soft reset lands in a write run with at least 40 words to follow
    if (power) start_light_reset_traffic(G_SDRAM_RESET, phase);
    else start_reset_traffic(G_SDRAM_RESET, phase, 1'b1);
    @(posedge sdram_clk);
    #(RESET_DELAY);
    if (!power)
      `VERIFY(G_SDRAM_RESET, !sdram_cs_n && sdram_ras_n && !sdram_cas_n && !sdram_we_n && sdram_dqm == 4'h0,
              ("%s asserted with no WRITE at the pads", phase))
    sdram_reset_time = $realtime;
    sdram_rst_n = 1'b0;
    if (power) sdram_power_rst_n = 1'b0;
    cut_after_board_reset = power;
    asserted = $realtime;
    sdram_in_reset = 1'b1;
    sdram_reset_cycle = cycle;
    sdram_resets++;
    reset_epoch++;
    expected_cuts++;
    dqm_low_required = 1'b0;
    init_phase = -1;
    refresh_interval_valid = 1'b0;
    written_before = written_sequence;
    if (!load_nearly_received(0)) ;
    else receiving.hold_last = 1'b0;

    // requests held from inside the reset to beyond its end
    wait_core(SDRAM_RESET_LAG + 2);
    if (power) begin
      load_queue.push_back(new_load(page_set[20], 3, 29));
      request_fetch(0, page_set[21], 32);
      request_fetch(1, page_set[22], 9);
    end
    #(1996.0 - ($realtime - asserted));
    @(posedge sdram_clk);
    #(RESET_DELAY);
    sdram_rst_n = 1'b1;
    sdram_power_rst_n = 1'b1;
    released = $realtime;
    sdram_in_reset = 1'b0;
    power_release = power;
    release_time = $realtime;
    init_phase = 0;
    await_first_ready = 1'b1;
    expected_write_value = written_before + 5;
    expected_write_force = 1'b1;
    expected_write_request = 1'b1;
    `VERIFY(G_SDRAM_RESET, written_sequence == written_before, ("written_sequence %0d changed to %0d in the sdram reset",
                                                                written_before, written_sequence))
    `VERIFY(G_SDRAM_RESET, memory_reset_events == events_before + 1, ("memory_reset_event pulsed %0d times in the sdram reset",
                                                                      memory_reset_events - events_before))

    // LOAD_EXPECTED in the first core_clk cycle after the reset
    wait_core(3);
    `VERIFY(G_SDRAM_RESET, written_sequence == written_before + 4,
            ("written_sequence %0d after LOAD_EXPECTED %0d in the first cycle after the sdram reset", written_sequence,
             written_before + 5))

    wait_memory_ready(G_SDRAM_RESET, phase);
    `VERIFY(G_LOAD_CUT, load_cuts == cuts_before + 1, ("%s: load_cut_valid pulsed %0d times before memory_ready rose", phase,
                                                       load_cuts - cuts_before))
    if (power)
      `VERIFY(G_SDRAM_RESET, first_cycle_fetches == fetch_tests + 1 && first_cycle_loads == load_tests + 1,
              ("requests held across the sdram reset were not offered when memory_ready rose"))
    $display("%s: memory_ready fell %0d core_clk edges after sdram_rst_n and was low for %0.2f us, %0.2f us after the release, first AUTO REFRESH %0.0f ns after the release",
             phase, memory_ready_lag + 1, (memory_ready_rise_time - asserted) / 1000.0,
             (memory_ready_rise_time - released) / 1000.0, first_refresh_delay);
    if (power) begin
      `VERIFY(G_SDRAM_RESET, memory_ready_rise_time - asserted >= POWER_RESET_LOW_TIME - 200.0
                             && memory_ready_rise_time - asserted <= POWER_RESET_LOW_TIME + 200.0,
              ("memory_ready low for %0.2f us with a 2 us reset and a %0d-cycle wait, about %0.1f us specified",
               (memory_ready_rise_time - asserted) / 1000.0, POWER_UP, POWER_RESET_LOW_TIME / 1000.0))
    end else begin
      `VERIFY(G_SDRAM_RESET, memory_ready_rise_time - released <= SOFT_RESET_READY_LIMIT,
              ("memory_ready %0.0f ns after the sdram reset without the power-up wait", memory_ready_rise_time - released))
      `VERIFY(G_SDRAM_RESET, first_refresh_delay <= 1000.0, ("first AUTO REFRESH %0.0f ns after the sdram reset",
                                                             first_refresh_delay))
    end
    after_reset_traffic($sformatf("after the %s", phase));

    `VERIFY(G_SDRAM_RESET, memory_reset_events == events_before + 1, ("memory_reset_event pulsed %0d times for one sdram reset",
                                                                      memory_reset_events - events_before))
    `VERIFY(G_LOAD_CUT, load_cuts == cuts_before + 1, ("%s: load_cut_valid pulsed %0d times for one sdram reset", phase,
                                                       load_cuts - cuts_before))
    `VERIFY(G_SDRAM_RESET, cut_fills > cut_before && poisoned_fills > poisoned_before,
            ("%0d page reads cut and %0d poisoned by the sdram reset", cut_fills - cut_before, poisoned_fills - poisoned_before))
    if (!power)
      `VERIFY(G_SDRAM_RESET, discarded_loads > discarded_before, ("no load was receiving data in the sdram reset"))
    $display("%s: %0d page reads cut, %0d of them poisoned, %0d loads dropped while receiving data", phase,
             cut_fills - cut_before, poisoned_fills - poisoned_before, discarded_loads - discarded_before);
  endtask

  task automatic soft_sdram_reset(realtime length);
    realtime asserted = $realtime;
    sdram_reset_time = $realtime;
    sdram_rst_n = 1'b0;
    sdram_in_reset = 1'b1;
    sdram_reset_cycle = cycle;
    sdram_resets++;
    reset_epoch++;
    expected_cuts++;
    dqm_low_required = 1'b0;
    init_phase = -1;
    refresh_interval_valid = 1'b0;
    #(length - ($realtime - asserted));
    @(posedge sdram_clk);
    #(RESET_DELAY);
    sdram_rst_n = 1'b1;
    sdram_in_reset = 1'b0;
    power_release = 1'b0;
    release_time = $realtime;
    init_phase = 0;
  endtask

  // Six short loads wait in the order behind four page reads, and a soft sdram reset lands at a
  // point chosen by the pads: before any WRITE of them, on the WRITE of the third load that leaves
  // two to follow, on the first WRITE of the last, on the rise of the controller's DQ enable ahead
  // of the fourth load, and in the cycle in which the controller decides the first WRITE of the
  // fifth. The pads still launch commands on the two edges after the reset, so the third load is
  // written whole and dropped, the fourth has its first WRITE alone at the pins, and the fifth none.
  // The last two rounds watch the controller, because the pads show a write run too late.
  localparam logic [2:0] DECISION_WRITE = 3'd2;

  task automatic load_cut_phase();
    int slots [6] = '{3, 7, 11, 2, 20, 5};
    int counts [6] = '{1, 1, 1, 2, 1, 3};
    int targets [5] = '{-1, 2, 5, 3, 4};
    int target_words [5] = '{0, 6, 0, -1, -2};
    for (int round = 0; round < 5; round++) begin
      key_load loads [$];
      key_load target;
      int events_before, cuts_before, waited;
      bit triggered;
      logic enable_before;
      string phase = $sformatf("load cut round %0d", round);

      stop_traffic();
      wait_idle(G_LOAD_CUT, {phase, ", before"});
      events_before = load_events;
      cuts_before = load_cuts;
      for (int i = 0; i < READS_IN_FLIGHT; i++) request_fetch(i % 2, page_set[i], 32);
      for (int i = 0; i < 6; i++) begin
        key_load load = new_load(page_set[4 + i], slots[i], counts[i]);
        loads.push_back(load);
        load_queue.push_back(load);
      end
      target = targets[round] >= 0 ? loads[targets[round]] : null;

      waited = 0;
      while (load_events - events_before < 6 && waited < 20_000) begin
        @(posedge core_clk);
        waited++;
      end
      `VERIFY(G_LOAD_CUT, load_events - events_before == 6 && !loads[0].write_reached,
              ("%s: %0d of 6 loads in the order, a WRITE of the first %b", phase, load_events - events_before,
               loads[0].write_reached))

      // the trigger is read just after each sdram_clk edge
      triggered = 1'b0;
      waited = 0;
      enable_before = 1'b1;
      while (!triggered && waited < 20_000) begin
        @(posedge sdram_clk);
        #(RESET_DELAY);
        waited++;
        if (target == null) triggered = 1'b1;
        else if (target_words[round] == -1)
          triggered = dut.command_dq_oe && !enable_before && loads[targets[round] - 1].written && !target.write_reached;
        else if (target_words[round] == -2)
          triggered = dut.controller.decision == DECISION_WRITE && dut.controller.issue != DECISION_WRITE
                      && loads[targets[round] - 1].write_reached && !target.write_reached;
        else triggered = !sdram_cs_n && sdram_ras_n && !sdram_cas_n && !sdram_we_n && sdram_ba == 2'(target.page)
                         && sdram_address[8:0] == 9'(9 * target.first_slot + target_words[round]);
        enable_before = dut.command_dq_oe;
      end
      `VERIFY(G_LOAD_CUT, triggered, ("%s: WRITE %0d of the load never at the pads", phase, target_words[round]))
      soft_sdram_reset(1000.0);
      wait_memory_ready(G_LOAD_CUT, phase);
      `VERIFY(G_LOAD_CUT, load_cuts == cuts_before + 1, ("%s: load_cut_valid pulsed %0d times before memory_ready rose",
                                                         phase, load_cuts - cuts_before))

      // the round reached the case it was built for
      case (round)
        0: `VERIFY(G_LOAD_CUT, cut_with_write == 0 && cut_without_write == 6,
                   ("%s: %0d loads with a WRITE and %0d without at the cut, expected 0 and 6", phase, cut_with_write,
                    cut_without_write))
        1: `VERIFY(G_LOAD_CUT, target.written && target.done_latency < 0 && cut_with_write >= 1 && cut_without_write >= 1,
                   ("%s: the third load written whole %b and acknowledged %b, %0d loads with a WRITE and %0d without",
                    phase, target.written, target.done_latency >= 0, cut_with_write, cut_without_write))
        2: `VERIFY(G_LOAD_CUT, target.write_reached && !target.written && cut_without_write == 0,
                   ("%s: the last load with a WRITE %b and written whole %b, %0d loads without a WRITE", phase,
                    target.write_reached, target.written, cut_without_write))
        3: `VERIFY(G_LOAD_CUT, target.writes_at_pins == 1 && cut_without_write >= 1,
                   ("%s: %0d WRITEs of the fourth load at the SDRAM, %0d loads without a WRITE, expected 1 and some",
                    phase, target.writes_at_pins, cut_without_write))
        default: `VERIFY(G_LOAD_CUT, target.writes_at_pins == 0 && loads[targets[round] - 1].written && cut_without_write >= 1,
                         ("%s: %0d WRITEs of the fifth load at the SDRAM, the fourth written %b",
                          phase, target.writes_at_pins, loads[targets[round] - 1].written))
      endcase
      $display("%s: %0d loads with a WRITE at the SDRAM and %0d without when the reset landed", phase, cut_with_write,
               cut_without_write);
      stop_traffic();
      wait_idle(G_LOAD_CUT, {phase, ", after"});
      `VERIFY(G_LOAD_CUT, load_cuts == cuts_before + 1, ("%s: load_cut_valid pulsed %0d times for one sdram reset", phase,
                                                         load_cuts - cuts_before))
    end
  endtask

  // bus and port rates over a window. The bus figures count data beats at the memory, the
  // port figures count page fills and load words taken. A page or a load crosses the bus in
  // one 2.3 us burst, so a window of 1 ms keeps that step below 0.5% of the figures.
  real window_reads, window_loads, window_busy, window_port_reads, window_port_loads;

  task automatic rate_window(string name, realtime warmup, realtime length);
    longint read_start, write_start;
    longint cycle_start;
    int fills_start, words_start;
    realtime time_start, span;
    #(warmup);
    read_start = read_beats;
    write_start = write_beats;
    cycle_start = memory_cycle;
    fills_start = fills_done;
    words_start = load_words_taken;
    time_start = $realtime;
    #(length);
    span = $realtime - time_start;
    window_reads = 4.0 * (read_beats - read_start) / span * 1000.0;
    window_loads = 4.0 * (write_beats - write_start) / span * 1000.0;
    window_busy = 100.0 * (read_beats - read_start + write_beats - write_start) / (memory_cycle - cycle_start);
    window_port_reads = 1152.0 * (fills_done - fills_start) / span * 1000.0;
    window_port_loads = 4.0 * (load_words_taken - words_start) / span * 1000.0;
    $display("bandwidth: %s, reads %0.1f MB/s, loads %0.1f MB/s, DQ busy %0.1f%%, at the ports %0.1f and %0.1f MB/s",
             name, window_reads, window_loads, window_busy, window_port_reads, window_port_loads);
  endtask

  task automatic bandwidth_phase();
    int short_loads;
    fetch_mode = FETCH_STREAM;
    rate_window("both engines fetching without pause", 20_000.0, 1_000_000.0);
    `VERIFY(G_BANDWIDTH, window_port_reads >= 287.9 * 0.995 && window_port_reads <= 287.9 * 1.005,
            ("reads %0.1f MB/s, 287.9 MB/s specified", window_port_reads))
    `VERIFY(G_BANDWIDTH, window_busy >= 57.6 - 0.5 && window_busy <= 57.6 + 0.5, ("DQ busy %0.1f%%, 57.6%% specified",
                                                                                  window_busy))

    // under key-read load the reads leave at least 40% of the bus, and loads keep the
    // 125 MB/s of the budget
    load_mode = LOADS_FULL;
    rate_window("both engines fetching without pause, full-page loads at the port rate", 20_000.0, 1_000_000.0);
    `VERIFY(G_BANDWIDTH, window_reads <= 0.6 * 500.0, ("reads take %0.1f%% of the bus", window_reads / 5.0))
    `VERIFY(G_BANDWIDTH, window_port_loads >= 125.0, ("loads %0.1f MB/s under key-read load, 125 MB/s budgeted",
                                                      window_port_loads))
    stop_traffic();
    wait_idle(G_BANDWIDTH, "loads under key-read load");

    // 169.7 MB/s of reads, 159.1 MB/s of loads and 65.7% DQ busy are taken as floors, because
    // a controller that keeps up with the paced reads moves more. The ceiling is the budget's 70%.
    pace_period = 1152.0 / 183.0 * 1000.0;
    pace_next = $realtime;
    pace_tokens = '{0, 0};
    fetch_mode = FETCH_PACED;
    load_mode = LOADS_FULL;
    rate_window("reads paced at 183 MB/s, full-page loads at the port rate", 0.0, 1_000_000.0);
    `VERIFY(G_BANDWIDTH, window_reads >= 169.7 * 0.98, ("reads %0.1f MB/s, 169.7 MB/s specified", window_reads))
    `VERIFY(G_BANDWIDTH, window_reads >= 180.0, ("reads %0.1f MB/s, 180 MB/s required", window_reads))
    `VERIFY(G_BANDWIDTH, window_port_loads >= 159.1 * 0.98, ("loads %0.1f MB/s, 159.1 MB/s specified", window_port_loads))
    `VERIFY(G_BANDWIDTH, window_busy >= 65.7 - 1.0 && window_busy <= 70.0, ("DQ busy %0.1f%%, 65.7%% specified",
                                                                            window_busy))
    stop_traffic();
    wait_idle(G_BANDWIDTH, "paced reads with loads");

    pace_next = $realtime;
    pace_tokens = '{0, 0};
    one_key_next = $realtime;
    fetch_mode = FETCH_PACED;
    load_mode = LOADS_ONE_KEY;
    rate_window("reads paced at 183 MB/s, 1-key loads at 1.06 M/s", 20_000.0, 1_000_000.0);
    `VERIFY(G_BANDWIDTH, window_reads >= 180.0, ("reads %0.1f MB/s beside 1-key loads at line rate, 180 MB/s required",
                                                 window_reads))
    `VERIFY(G_BANDWIDTH, window_loads >= 1.06 * 36.0 * 0.98, ("1-key loads moved %0.1f MB/s of the %0.1f MB/s offered",
                                                              window_loads, 1.06 * 36.0))
    stop_traffic();
    wait_idle(G_BANDWIDTH, "paced reads with 1-key loads");

    // 1-key loads at the port rate pile up behind page reads until the order holds eight
    begin
      int done_before = loads_done;
      fetch_mode = FETCH_STREAM;
      load_mode = LOADS_SHORT;
      #100_000.0;
      stop_traffic();
      wait_idle(G_LOADS, "1-key loads under key-read load");
      `VERIFY(G_LOADS, max_loads_in_order == LOADS_IN_FLIGHT, ("at most %0d loads waited in the order", max_loads_in_order))
      short_loads = loads_done - done_before;
    end

    $display("bus occupancy: %0d samples, page read before a load at most %0d cycles (budget %0d), 32-key load %0d (budget %0d), 1-key load %0d (budget %0d)",
             occupancy_samples, read_to_load_maximum, READ_BUDGET_CYCLES, full_load_maximum, 288 + LOAD_OVERHEAD_CYCLES,
             one_key_load_maximum, 9 + LOAD_OVERHEAD_CYCLES);
    `VERIFY(G_BANDWIDTH, occupancy_samples > 0 && full_load_maximum > 0 && one_key_load_maximum > 0 && read_to_load_maximum > 0,
            ("bus occupancy not sampled for every command kind"))
    $display("loads: at most %0d in the order and not yet written, %0d 1-key loads written in 100 us beside both engines fetching without pause",
             max_loads_in_order, short_loads);
  endtask

  // illegal values at the ports, which the command processor never passes on
  task automatic fields_phase();
    int counts [5] = '{0, 33, 63, 2, 32};
    int slots [5] = '{0, 0, 5, 31, 1};
    int fetch_counts [3] = '{0, 40, 63};
    key_load held;
    fetch_mode = FETCH_QUEUE;
    load_mode = LOADS_OFF;
    wait_idle(G_FIELDS, "before the command fields");

    // a load with an illegal count is taken with its words and never written
    foreach (counts[i]) begin
      int taken_before = illegal_words_taken;
      int events_before = load_events;
      int done_before = loads_done;
      int accepted_before = loads_accepted;
      logic [31:0] written_before = written_sequence;
      key_load illegal = new(32'hBAD0_0000 + i, page_set[i], slots[i], counts[i]);
      key_load legal;
      for (int w = 0; w < 9 * counts[i]; w++) illegal.words.push_back($urandom());
      illegal.illegal = 1'b1;
      load_queue.push_back(illegal);
      wait_idle(G_FIELDS, $sformatf("load of %0d keys from slot %0d", counts[i], slots[i]));
      wait_core(200);
      `VERIFY(G_FIELDS, loads_accepted - accepted_before == 1 && illegal_words_taken - taken_before == 9 * counts[i],
              ("load of %0d keys from slot %0d: %0d commands and %0d of %0d words taken", counts[i], slots[i],
               loads_accepted - accepted_before, illegal_words_taken - taken_before, 9 * counts[i]))
      `VERIFY(G_FIELDS, load_events == events_before && loads_done == done_before && written_sequence == written_before,
              ("load of %0d keys from slot %0d: %0d write events, %0d done, written_sequence %0d to %0d", counts[i],
               slots[i], load_events - events_before, loads_done - done_before, written_before, written_sequence))

      // the next load finds the data stream aligned
      legal = new_load(page_set[i], 0, 32);
      load_queue.push_back(legal);
      wait_idle(G_FIELDS, "load after an illegal one");
      `VERIFY(G_FIELDS, loads_done == done_before + 1 && written_sequence == legal.sequence_number,
              ("load after one of %0d keys: %0d done, written_sequence %0d, expected %0d", counts[i],
               loads_done - done_before, written_sequence, legal.sequence_number))
    end

    // a page is read whole whatever its count, 0 writes nothing and above 32 writes like 32
    foreach (fetch_counts[i]) begin
      int done_before = fills_done;
      int commands_before = completed_reads;
      request_fetch(i % 2, page_set[5 + i], fetch_counts[i]);
      wait_idle(G_FIELDS, $sformatf("page read of %0d keys", fetch_counts[i]));
      `VERIFY(G_FIELDS, fills_done == done_before + 1 && completed_reads == commands_before + 1,
              ("page read of %0d keys: %0d fills done, %0d reads of 36 READs", fetch_counts[i], fills_done - done_before,
               completed_reads - commands_before))
    end

    // LOAD_EXPECTED is applied at once, and a load in flight still sets its own sequence
    for (int stage = 0; stage < 2; stage++) begin
      int events_before = load_events;
      string where = "receiving data";
      held = new_load(page_set[6 + stage], 0, 32);
      held.hold_last = stage == 0;
      if (stage == 1) where = "in the order";
      load_queue.push_back(held);
      if (stage == 0) while (!load_nearly_received(9 * 32 - 1)) @(posedge core_clk);
      else while (load_events == events_before) @(posedge core_clk);
      write_load_expected(32'h0000_5000 + stage, 1'b1);
      `VERIFY(G_FIELDS, written_sequence == 32'h0000_4FFF + stage && !held.written,
              ("written_sequence %0d after LOAD_EXPECTED %0d with a load %s", written_sequence, 32'h0000_5000 + stage,
               where))
      held.hold_last = 1'b0;
      wait_idle(G_FIELDS, "load behind a LOAD_EXPECTED write");
      `VERIFY(G_FIELDS, written_sequence == held.sequence_number,
              ("written_sequence %0d after the load %0d in flight at a LOAD_EXPECTED write was written",
               written_sequence, held.sequence_number))
    end
  endtask

  // the SDRAM side held by stopping sdram_clk while the controller is idle, so commits stop only at
  // the limits of the ports
  task automatic hold_sdram_clock();
    stop_traffic();
    wait_idle(G_FLOW, "before the sdram_clk hold");
    wait_refresh();
    wait_core(20);
    @(negedge sdram_clk);
    sdram_clock_held = 1'b1;
  endtask

  task automatic release_sdram_clock();
    sdram_clock_held = 1'b0;
    refresh_interval_valid = 1'b0;
  endtask

  task automatic flow_phase();
    int fetches_before, events_before, done_before, fills_before;
    int words_before;

    // four page reads and eight 1-key loads fill the order, a ninth load waits with its data
    // received and a tenth holds its last word
    hold_sdram_clock();
    fetches_before = fetches_committed;
    events_before = load_events;
    done_before = loads_done;
    fills_before = fills_done;
    for (int i = 0; i < 12; i++) request_fetch(i % 2, page_set[i], 32);
    for (int i = 0; i < 12; i++) load_queue.push_back(new_load(page_set[16 + i % 8], (5 * i) % 32, 1));
    wait_core(600);
    `VERIFY(G_FLOW, fetches_committed - fetches_before == READS_IN_FLIGHT && load_events - events_before == LOADS_IN_FLIGHT,
            ("%0d page reads and %0d loads committed with the SDRAM side held, %0d and %0d expected",
             fetches_committed - fetches_before, load_events - events_before, READS_IN_FLIGHT, LOADS_IN_FLIGHT))
    `VERIFY(G_FLOW, fetch_valid == 2'b11 && fetch_ready == 0 && !load_command_ready,
            ("fetch_valid 0b%b fetch_ready 0b%b load_command_ready %b with the SDRAM side held", fetch_valid, fetch_ready,
             load_command_ready))
    `VERIFY(G_FLOW, finished_loads.size() == 1 && load_nearly_received(8) && !load_data_ready,
            ("%0d finished loads wait for the order, the next has %0d words taken with load_data_ready %b",
             finished_loads.size(), receiving_words, load_data_ready))
    $display("flow control: sdram_clk held, %0d page reads and %0d loads committed, %0d finished load waiting, the next holding its last word",
             fetches_committed - fetches_before, load_events - events_before, finished_loads.size());
    release_sdram_clock();
    wait_idle(G_FLOW, "traffic behind the sdram_clk hold");
    `VERIFY(G_FLOW, fills_done - fills_before == 12 && loads_done - done_before == 12,
            ("%0d of 12 page reads and %0d of 12 loads done after the hold", fills_done - fills_before,
             loads_done - done_before))

    // full-page loads fill the write data FIFO in the middle of the fourth load
    hold_sdram_clock();
    events_before = load_events;
    done_before = loads_done;
    words_before = load_words_taken;
    for (int i = 0; i < 6; i++) load_queue.push_back(new_load(page_set[8 + i], 0, 32));
    wait_core(1300);
    `VERIFY(G_FLOW, load_words_taken - words_before == WRITE_DATA_DEPTH && load_events - events_before == 3,
            ("%0d load words taken and %0d loads committed with the SDRAM side held, %0d and 3 expected",
             load_words_taken - words_before, load_events - events_before, WRITE_DATA_DEPTH))
    `VERIFY(G_FLOW, receiving != null && !load_data_ready && load_data_valid,
            ("the fourth load is not held by a full write data FIFO"))
    $display("flow control: sdram_clk held, %0d load words taken, %0d full-page loads committed", load_words_taken - words_before,
             load_events - events_before);
    release_sdram_clock();
    wait_idle(G_FLOW, "loads behind the sdram_clk hold");
    `VERIFY(G_FLOW, loads_done - done_before == 6, ("%0d of 6 loads done after the hold", loads_done - done_before))
  endtask

  // the short mix leaves out the reset, latency, bandwidth, flow control and field phases
  function automatic bit in_short_mix(int group);
    return !(group inside {G_SDRAM_RESET, G_LATENCY, G_BANDWIDTH, G_FLOW, G_FIELDS});
  endfunction

  task automatic report_groups();
    for (int g = 0; g < GROUPS; g++) begin
      if (short_traffic && !in_short_mix(g)) begin
        $display("NOTE %s: not part of the short traffic mix, %0d checks", group_name[g], group_passed[g] + group_failed[g]);
        if (group_failed[g] != 0) $display("FAIL %s: %0d of %0d checks failed", group_name[g], group_failed[g],
                                           group_passed[g] + group_failed[g]);
      end else if (group_passed[g] + group_failed[g] == 0) begin
        $display("FAIL %s: no check ran", group_name[g]);
        check(1'b0, {group_name[g], ": no check ran"});
      end else if (group_failed[g] == 0) begin
        $display("PASS %s: %0d checks", group_name[g], group_passed[g]);
      end else begin
        $display("FAIL %s: %0d of %0d checks failed", group_name[g], group_failed[g], group_passed[g] + group_failed[g]);
      end
    end
  endtask

  task automatic final_checks();
    int errors;
    `VERIFY(G_INTERFACE, model_errors == 0, ("the SDRAM model reported %0d errors, the first %s", model_errors,
                                         sdram.error_log.size() != 0 ? sdram.error_log[0] : ""))
`ifdef VERILATOR
    errors = $c32("Verilated::threadContextp()->errorCount()");
`else
    errors = int'(model_errors);
`endif
    `VERIFY(G_INTERFACE, errors == int'(model_errors), ("%0d assertion errors besides those of the SDRAM model",
                                                    errors - int'(model_errors)))
    `VERIFY(G_INTERFACE, !pad_timing_failed && !contention_seen, ("SDRAM pad timing or bus contention"))
    `VERIFY(G_INTERFACE, write_runs > 0 && write_runs_after_read > 0 && read_to_write_minimum == READ_WRITE_TURNAROUND,
            ("%0d write runs, %0d of them after a READ, the nearest %0d cycles after it", write_runs,
             write_runs_after_read, read_to_write_minimum))
    `VERIFY(G_PAGE, fills[0].size() == 0 && fills[1].size() == 0, ("page reads never filled"))
    `VERIFY(G_LOADS, loads_done > 0 && unacked.size() == 0, ("%0d loads never acknowledged", unacked.size()))
    `VERIFY(G_LOAD_CUT, load_cuts == expected_cuts, ("load_cut_valid pulsed %0d times for %0d sdram resets", load_cuts,
                                                     expected_cuts))
    `VERIFY(G_REFRESH, refresh_intervals > (short_traffic ? 20 : 100), ("only %0d refresh intervals seen", refresh_intervals))
    `VERIFY(G_CAPTURE, captures > 0 && captures == read_beats && read_words.size() == 0 && capture_edges.size() == 0,
            ("%0d words captured of %0d read beats, %0d beats and %0d captures left over", captures, read_beats,
             read_words.size(), capture_edges.size()))
    $display("read capture: %0d words, setup slack at least %0.3f ns and hold slack at least %0.3f ns beyond %0.1f ns each",
             captures, setup_slack_minimum, hold_slack_minimum, CAPTURE_SETUP);
    $display("command pins: setup slack at least %0.3f ns and hold slack at least %0.3f ns beyond tIS %0.1f ns and tIH %0.1f ns",
             command_setup_slack_minimum, command_hold_slack_minimum, COMMAND_SETUP, COMMAND_HOLD);
    $display("DQ output enable: %0d write runs, %0d after a READ (at least %0d cycles after it), setup slack at least %0.3f ns beyond tIS %0.1f ns, %0d words with the buffers off",
             write_runs, write_runs_after_read, read_to_write_minimum, enable_setup_slack_minimum, COMMAND_SETUP, writes_undriven);
    $display("refresh: %0d intervals of %0d to %0d cycles", refresh_intervals, refresh_minimum, refresh_maximum);
    $display("memory path: %0d page reads filled, %0d loads acknowledged, %0d LOAD_EXPECTED writes, %0d poisoned words",
             fills_done, loads_done, expected_writes, poisoned_words);
  endtask

  initial begin
`ifdef VERILATOR
    // the model reports a violation with $error, which must be counted rather than end the run
    $c("Verilated::threadContextp()->errorLimit(1000000);");
`endif
    power_up();
    load_every_page();
    if (short_traffic) begin
      random_phase("random traffic", 120, 2);
    end else begin
      latency_phase();
      page_pair_phase();
      random_phase("random traffic", 300, 4);
      core_reset_phase(1'b0);
      random_phase("random traffic after the core reset", 60, 1);
      core_reset_phase(1'b1);
      random_phase("random traffic after the core reset in a page read", 60, 1);
      fields_phase();
      flow_phase();
      load_cut_phase();
      sdram_reset_phase(1'b0);
      random_phase("random traffic after the sdram reset", 60, 1);
      sdram_reset_phase(1'b1);
      bandwidth_phase();
    end
    stop_traffic();
    wait_idle(G_PAGE, "end");
    final_checks();
    report_groups();
    finish_report();
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    report_groups();
    finish_report();
  end

endmodule
