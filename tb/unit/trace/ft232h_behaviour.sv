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

  bit running = 1'b1;
  int buffer_size = 64;
  int host_period = 2;
  int block_percent = 10;

  byte unsigned received[$];
  int level;
  int host_count;
  int protocol_errors;
  int reset_strobes;
  int siwu_strobes;
  int refused_strobes;
  int reset_cycles;
  logic siwu_previous = 1'b1;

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
    bit full, blocked;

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

    // a byte is taken when WR# and TXE# are both low at the edge
    if (wr_n === 1'b0) begin
      if (txe_n === 1'b0) begin
`ifdef TRACE_FAULT
        // planted fault: one byte of every drain long enough is corrupted
        received.push_back(received.size() == 1000 ? data ^ 8'h08 : data);
`else
        received.push_back(data);
`endif
        level++;
      end else begin
        refused_strobes++;
      end
    end

    if (siwu_previous === 1'b1 && siwu_n === 1'b0) siwu_strobes++;
    siwu_previous = siwu_n;

    host_count++;
    if (host_count >= host_period) begin
      host_count = 0;
      if (level > 0) level--;
    end

    // TXE# moves 5 ns after CLKOUT, inside the 9 ns of the data sheet
    full = level >= buffer_size;
    blocked = $urandom_range(99) < block_percent;
    #5;
    txe_n = full || blocked;
  end

endmodule
