module ft232h_behaviour (
  output logic       clkout,
  input  logic [7:0] data,
  input  logic       data_oe,
  output logic       txe_n,
  output logic       rxf_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n,
  input  logic       interface_reset_n
);

  localparam int AT_BYTE = 0;
  localparam int NEXT_BURST = 1;
  localparam int AFTER_PULSE = 2;

  typedef struct {
    int kind;
    longint byte_index;
    int gap;
    int length;
  } pulse_plan_t;

  typedef struct {
    int kind;
    int length;
    longint byte_index;
    longint clock_edge;
    logic wr_before;
    logic wr_first;
  } pulse_record_t;

  bit running = 1'b1;
  int buffer_size = 64;
  int host_period = 2;
  int block_percent = 10;

  // TXE# held high by the test, with no rise of its own counted
  bit held;

  // every rise of TXE# lasts this many edges, the writer's assumed minimum
  int txe_high_minimum = 2;

  byte unsigned received[$];
  int level;
  int host_count;
  int protocol_errors;
  int reset_strobes;
  int siwu_strobes;
  int refused_strobes;
  int reset_cycles;
  logic siwu_previous = 1'b1;
  logic previous_txe_n = 1'b1;
  logic earlier_txe_n = 1'b1;

  longint edges;
  int high_left;
  int planned_left;
  int low_edges;
  bit pulse_seen;
  int early_wake_edges;
  longint wake_bytes[$];
  longint wake_offsets[$];
  longint last_take_edge;
  longint expected_end = -1;
  pulse_plan_t plan[$];
  pulse_record_t pulses[$];

  // planned rises of TXE#, taken in order
  task automatic plan_at_byte(longint index, int length);
    plan.push_back('{kind: AT_BYTE, byte_index: index, gap: 0, length: length});
  endtask

  task automatic plan_next_burst(longint index, int length);
    plan.push_back('{kind: NEXT_BURST, byte_index: index, gap: 0, length: length});
  endtask

  task automatic plan_after_pulse(int gap, int length);
    plan.push_back('{kind: AFTER_PULSE, byte_index: 0, gap: gap, length: length});
  endtask

  initial begin
    clkout = 1'b0;
    forever begin
      #8.333;
      if (running) clkout = !clkout;
      else clkout = 1'b0;
    end
  end

  initial begin
    txe_n = 1'b1;
    rxf_n = 1'b1;
  end

  always @(posedge clkout) begin
    bit full, blocked, planned, start;
    logic wr_at_edge;
    edges++;
    wr_at_edge = wr_n;

    // bytes offered while the interface has been in reset for a whole cycle
    if (reset_cycles >= 1 && wr_n === 1'b0) reset_strobes++;

    // the bus is released at once by a reset, one edge before WR# follows
    if (interface_reset_n && (rd_n !== 1'b1 || oe_n !== 1'b1)) begin
      protocol_errors++;
      $display("  ft232h: RD# or OE# low at %0t", $time);
    end
    if (wr_n === 1'b0 && data_oe !== 1'b1 && (interface_reset_n || reset_cycles >= 1)) begin
      protocol_errors++;
      $display("  ft232h: WR# low with the bus not driven at %0t", $time);
    end
    reset_cycles = interface_reset_n ? 0 : reset_cycles + 1;

    // the writer sees TXE# through its input flop, so it drives WR# low only two edges after TXE# was low
    if (wr_n === 1'b0 && earlier_txe_n !== 1'b0 && interface_reset_n) begin
      protocol_errors++;
      $display("  ft232h: WR# low although TXE# was high two edges before, at %0t", $time);
    end
    earlier_txe_n = previous_txe_n;
    previous_txe_n = txe_n;

    // send immediate is judged against the bytes taken before this edge
    if (siwu_n === 1'b0) begin
      if (expected_end >= 0 && received.size() < expected_end) early_wake_edges++;
      wake_offsets.push_back(edges - last_take_edge);
      if (siwu_previous === 1'b1) begin
        siwu_strobes++;
        wake_bytes.push_back(received.size());
      end
    end
    siwu_previous = siwu_n;

    // a byte is taken when WR# and TXE# are both low at the edge (FT232H data sheet, section 4.4.2)
    if (wr_n === 1'b0) begin
      if (txe_n === 1'b0) begin
`ifdef TRACE_FAULT
        // planted fault: one byte of every drain long enough is corrupted
        received.push_back(received.size() == 1000 ? data ^ 8'h08 : data);
`else
        received.push_back(data);
`endif
        last_take_edge = edges;
        level++;
      end else begin
        refused_strobes++;
      end
    end

    // WR# on the first edge of a planned rise
    if (pulses.size() > 0 && pulses[pulses.size() - 1].clock_edge == edges) pulses[pulses.size() - 1].wr_first = wr_n;

    host_count++;
    if (host_count >= host_period) begin
      host_count = 0;
      if (level > 0) level--;
    end

    // TXE# moves 5 ns after CLKOUT, inside the 9 ns of the data sheet. From then on WR# and the
    // bus show what the next edge will see, so a planned rise can be aimed at a chosen byte
    full = level >= buffer_size;
    blocked = $urandom_range(99) < block_percent / txe_high_minimum;
    #5;
    planned = 1'b0;
    if (planned_left > 0) begin
      planned_left--;
      planned = 1'b1;
    end else if (plan.size() > 0) begin
      case (plan[0].kind)
        AT_BYTE: start = wr_n === 1'b0 && received.size() == plan[0].byte_index;
        NEXT_BURST: start = wr_n === 1'b0 && wr_at_edge !== 1'b0 && received.size() >= plan[0].byte_index;
        default: start = pulse_seen && low_edges == plan[0].gap;
      endcase
      if (start) begin
        pulses.push_back('{kind: plan[0].kind, length: plan[0].length, byte_index: received.size(),
                           clock_edge: edges + 1, wr_before: wr_at_edge, wr_first: 1'bx});
        planned_left = plan[0].length - 1;
        planned = 1'b1;
        void'(plan.pop_front());
      end
    end
    low_edges = planned ? 0 : low_edges + 1;
    if (planned) pulse_seen = 1'b1;

    // a rise of the buffer or of the random throttle lasts the minimum too
    if ((full || blocked) && txe_n === 1'b0) high_left = txe_high_minimum;
    txe_n = held || planned || full || blocked || high_left > 0;
    if (high_left > 0) high_left--;
  end

endmodule
