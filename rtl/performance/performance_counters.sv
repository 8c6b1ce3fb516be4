module performance_counters
  import performance_pkg::engine_activity_t;
  import memory_path_pkg::READS_IN_FLIGHT;
(
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [15:0]      reg_address,
  input  logic [1:0]       reg_write_data,
  output logic             reg_hit,
  output logic [31:0]      reg_read_data,

  input  engine_activity_t [1:0] engine_activity,
  input  logic [1:0]       result_valid,
  input  logic [1:0]       result_ready,
  input  logic [1:0]       result_last,

  input  logic [1:0]       fetch_valid,
  input  logic [1:0]       fetch_ready,
  input  logic [1:0]       page_fill_done_valid,

  input  logic             frame_dropped_filter,
  input  logic             frame_dropped_checksum,

  input  logic             sdram_clk,
  input  logic             sdram_read_issued,
  input  logic             sdram_write_issued,
  input  logic             sdram_refresh_issued,

  input  logic             rx_clk,
  input  logic             receive_frame_end,
  input  logic             receive_dropped_full,
  input  logic             receive_dropped_error,
  input  logic             receive_dropped_checksum,

  input  logic             tx_clk,
  input  logic             transmit_frame_sent
);

  // counter indices, each engine's from ENGINE_BASE + ENGINE_COUNTERS e
  localparam int CYCLE_COUNT = 0;
  localparam int ENGINE_BASE = 1;
  localparam int ENGINE_COUNTERS = 10;
  localparam int SCORING = 0;
  localparam int IDLE = 1;
  localparam int PAGE_WAIT = 2;
  localparam int DEPENDENCY_WAIT = 3;
  localparam int CONSTANT_WAIT = 4;
  localparam int BACKPRESSURE = 5;
  localparam int OVERHEAD = 6;
  localparam int KEYS_SCORED = 7;
  localparam int KEYS_MASKED = 8;
  localparam int STEPS_COMPLETED = 9;
  localparam int PAGE_READS = 21;
  localparam int REFRESHES = 22;
  localparam int PAGE_READ_WORDS = 23;
  localparam int LOAD_WRITE_WORDS = 24;
  localparam int PAGE_READ_LATENCY_SUM = 25;
  localparam int RX_FRAMES = 26;
  localparam int TX_FRAMES = 27;
  localparam int RX_DROPPED_FILTER = 28;
  localparam int RX_DROPPED_FULL = 29;
  localparam int RX_DROPPED_ERROR = 30;
  localparam int RX_DROPPED_CHECKSUM = 31;
  localparam int COUNTERS = 32;

  // register addresses, the HIGH register of a wide counter at its LOW address + 4
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0200;
  localparam logic [15:0] LATENCY_LARGEST_ADDRESS = 16'h02AC;

  // a function rather than an array parameter, which Icarus does not take
  function automatic logic [15:0] counter_address(input int index);
    case (index)
      0: return 16'h0208;
      1: return 16'h0210;
      2: return 16'h0218;
      3: return 16'h0220;
      4: return 16'h0228;
      5: return 16'h0230;
      6: return 16'h0238;
      7: return 16'h0240;
      8: return 16'h0248;
      9: return 16'h0250;
      10: return 16'h02A0;
      11: return 16'h0258;
      12: return 16'h0260;
      13: return 16'h0268;
      14: return 16'h0270;
      15: return 16'h0278;
      16: return 16'h0280;
      17: return 16'h0288;
      18: return 16'h0290;
      19: return 16'h0298;
      20: return 16'h02A4;
      21: return 16'h02A8;
      22: return 16'h02B0;
      23: return 16'h02B8;
      24: return 16'h02C0;
      25: return 16'h02C8;
      26: return 16'h02D0;
      27: return 16'h02D8;
      28: return 16'h02E0;
      29: return 16'h02E8;
      30: return 16'h02F0;
      31: return 16'h02F8;
      default: return 16'hFFFF;
    endcase
  endfunction

  localparam logic [COUNTERS-1:0] COUNTER_WIDE = 32'b1111_1111_1000_1111_1111_1011_1111_1111;

  localparam int WIDTH = 48;

  // event taps, one cycle after their cycle
  logic             counting;
  logic [1:0]       result_stalled, result_done;
  logic             fetch_taken, fill_done;
  logic             filter_drop, checksum_drop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counting <= 1'b0;
      result_stalled <= '0;
      result_done <= '0;
      filter_drop <= 1'b0;
      checksum_drop <= 1'b0;
    end else begin
      counting <= 1'b1;
      result_stalled <= result_valid & ~result_ready;
      result_done <= result_valid & result_ready & result_last;
      filter_drop <= frame_dropped_filter;
      checksum_drop <= frame_dropped_checksum;
    end
  end

  // page-read latency, from the fetch handshake to the fill, in the DMA's order. A page leaves the
  // DMA's order two cycles before its fill is signalled and another read can be committed in between,
  // so more reads than the DMA holds can be open here
  localparam int STAMPS = READS_IN_FLIGHT + 2;
  localparam int HELD_BITS = $clog2(STAMPS + 1);
  localparam int SLOT_BITS = $clog2(STAMPS);

  logic [31:0] stamp;
  logic [31:0] stamps [STAMPS];
  logic [HELD_BITS-1:0] stamps_held;
  logic [SLOT_BITS-1:0] stamp_slot;
  logic [31:0] latency, latency_largest;
  logic        latency_valid;

  assign fetch_taken = |(fetch_valid & fetch_ready);
  assign fill_done = |page_fill_done_valid;
  assign stamp_slot = SLOT_BITS'(stamps_held - HELD_BITS'(fill_done));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp <= '0;
      stamps_held <= '0;
      latency <= '0;
      latency_valid <= 1'b0;
      for (int i = 0; i < STAMPS; i++) stamps[i] <= '0;
    end else begin
      stamp <= stamp + 1'b1;
      latency_valid <= fill_done;
      latency <= fill_done ? stamp - stamps[0] : '0;
      if (fill_done) begin
        for (int i = 0; i < STAMPS - 1; i++) stamps[i] <= stamps[i+1];
      end
      if (fetch_taken) stamps[stamp_slot] <= stamp;
      stamps_held <= stamps_held + HELD_BITS'(fetch_taken) - HELD_BITS'(fill_done);
    end
  end

  // other clock domains
  logic [3:0] read_commands, write_commands, refresh_commands;
  logic [3:0] frames_received, frames_full, frames_error, frames_checksum, frames_sent;

  event_crossing read_crossing (
    .source_clk(sdram_clk), .source_event(sdram_read_issued), .clk(core_clk), .rst_n(core_rst_n),
    .added(read_commands)
  );

  event_crossing write_crossing (
    .source_clk(sdram_clk), .source_event(sdram_write_issued), .clk(core_clk), .rst_n(core_rst_n),
    .added(write_commands)
  );

  event_crossing refresh_crossing (
    .source_clk(sdram_clk), .source_event(sdram_refresh_issued), .clk(core_clk), .rst_n(core_rst_n),
    .added(refresh_commands)
  );

  event_crossing received_crossing (
    .source_clk(rx_clk), .source_event(receive_frame_end), .clk(core_clk), .rst_n(core_rst_n),
    .added(frames_received)
  );

  event_crossing full_crossing (
    .source_clk(rx_clk), .source_event(receive_dropped_full), .clk(core_clk), .rst_n(core_rst_n),
    .added(frames_full)
  );

  event_crossing error_crossing (
    .source_clk(rx_clk), .source_event(receive_dropped_error), .clk(core_clk), .rst_n(core_rst_n),
    .added(frames_error)
  );

  event_crossing checksum_crossing (
    .source_clk(rx_clk), .source_event(receive_dropped_checksum), .clk(core_clk), .rst_n(core_rst_n),
    .added(frames_checksum)
  );

  event_crossing sent_crossing (
    .source_clk(tx_clk), .source_event(transmit_frame_sent), .clk(core_clk), .rst_n(core_rst_n),
    .added(frames_sent)
  );

  // engine cycle classes, in the order of the specification's table
  logic [1:0][6:0] engine_class;
  logic [1:0]      key_issue, key_masked;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    engine_activity_t activity;
    logic             held, stalled, busy, gap, head, waiting;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) activity <= '0;
      else activity <= engine_activity[e];
    end

    assign held = activity.held && !activity.scoring;
    assign stalled = held && result_stalled[e];
    assign busy = held && !stalled;
    assign gap = busy && activity.key_gap;
    assign head = busy && !activity.key_gap && activity.head_waiting && !activity.disabled;
    assign waiting = head && !activity.head_rotating;

    always_comb begin
      engine_class[e] = '0;
      engine_class[e][SCORING] = activity.scoring;
      engine_class[e][IDLE] = counting && !activity.scoring && !activity.held;
      engine_class[e][BACKPRESSURE] = stalled;
      engine_class[e][CONSTANT_WAIT] = head && activity.head_offered;
      engine_class[e][DEPENDENCY_WAIT] = waiting && activity.head_dependency;
      engine_class[e][PAGE_WAIT] = gap || (waiting && !activity.head_dependency && activity.head_page_wait);
      engine_class[e][OVERHEAD] = busy && !engine_class[e][CONSTANT_WAIT] && !engine_class[e][DEPENDENCY_WAIT]
                                  && !engine_class[e][PAGE_WAIT];
    end

    assign key_issue[e] = activity.key_issue;
    assign key_masked[e] = activity.key_masked;
  end

  // increments
  logic [31:0] increment [COUNTERS];
  logic [13:0] class_bits;

  assign class_bits = engine_class;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) increment[i] = '0;
    increment[CYCLE_COUNT] = 32'(counting);
    for (int e = 0; e < 2; e++) begin
      int base;
      base = ENGINE_BASE + ENGINE_COUNTERS * e;
      for (int c = SCORING; c <= OVERHEAD; c++) increment[base + c] = 32'(class_bits[7 * e + c]);
      increment[base + KEYS_SCORED] = 32'(key_issue[e]);
      increment[base + KEYS_MASKED] = 32'(key_masked[e]);
      increment[base + STEPS_COMPLETED] = 32'(result_done[e]);
    end
    increment[PAGE_READS] = 32'(latency_valid);
    increment[REFRESHES] = 32'(refresh_commands);
    increment[PAGE_READ_WORDS] = {25'd0, read_commands, 3'd0};
    increment[LOAD_WRITE_WORDS] = 32'(write_commands);
    increment[PAGE_READ_LATENCY_SUM] = latency;
    increment[RX_FRAMES] = 32'(frames_received);
    increment[TX_FRAMES] = 32'(frames_sent);
    increment[RX_DROPPED_FILTER] = 32'(filter_drop);
    increment[RX_DROPPED_FULL] = 32'(frames_full);
    increment[RX_DROPPED_ERROR] = 32'(frames_error);
    increment[RX_DROPPED_CHECKSUM] = 32'(frames_checksum) + 32'(checksum_drop);
  end

  // control, taken one cycle after its write
  logic control_write, snapshot, clear;

  assign control_write = reg_valid && reg_write && reg_address == CONTROL_ADDRESS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot <= 1'b0;
      clear <= 1'b0;
    end else begin
      snapshot <= control_write && reg_write_data[0];
      clear <= control_write && reg_write_data[1];
    end
  end

  // counters and snapshots. The snapshot takes the sum with this cycle's taps, which hold the
  // events of the write's own cycle, and a clear drops them, so no cycle is counted twice or lost
  logic [WIDTH-1:0] count [COUNTERS];
  logic [WIDTH-1:0] count_next [COUNTERS];
  logic [WIDTH-1:0] held_count [COUNTERS];
  logic [31:0]      largest_next, held_largest;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) count_next[i] = count[i] + WIDTH'(increment[i]);
    largest_next = latency_valid && latency > latency_largest ? latency : latency_largest;
  end

  // the counters clear synchronously, so the reset and the clear share the flops' own reset input
  // instead of a LUT in front of every bit. The core clock runs while the core is held in reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      for (int i = 0; i < COUNTERS; i++) count[i] <= '0;
      latency_largest <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) count[i] <= count_next[i];
      latency_largest <= largest_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < COUNTERS; i++) held_count[i] <= '0;
      held_largest <= '0;
    end else if (snapshot) begin
      for (int i = 0; i < COUNTERS; i++) held_count[i] <= count_next[i];
      held_largest <= largest_next;
    end
  end

  // register reads, answered one cycle after the request
  logic        hit;
  logic [31:0] read_value;

  always_comb begin
    hit = reg_address == CONTROL_ADDRESS || reg_address == LATENCY_LARGEST_ADDRESS;
    read_value = reg_address == LATENCY_LARGEST_ADDRESS ? held_largest : '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (reg_address == counter_address(i)) begin
        hit = 1'b1;
        read_value = read_value | held_count[i][31:0];
      end
      if (COUNTER_WIDE[i] && reg_address == counter_address(i) + 16'd4) begin
        hit = 1'b1;
        read_value = read_value | {16'd0, held_count[i][47:32]};
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_hit <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_hit <= reg_valid && hit;
      reg_read_data <= reg_valid && hit && !reg_write ? read_value : '0;
    end
  end

endmodule
