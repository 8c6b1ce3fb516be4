`timescale 1ps / 1ps

module ft232h_model (
  output logic       clkout,
  input  logic [7:0] data,
  output logic [7:0] data_out,
  output logic       data_oe,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  import tb_pkg::*;

  // clkout starts when the host software opens the device
  longint start_ps = 2_000_000;
  int buffer_bytes = 1024;
  int drain_period_ps = 20_000;

  bit clock_running = 0;
  longint bytes_received = 0;
  int buffer_level = 0;
  int protocol_errors = 0;
  int read_strobes = 0;
  int output_enables = 0;
  int wake_strobes = 0;
  byte unsigned received[$];

  initial begin
    int value;
    if ($value$plusargs("usb_start_us=%d", value)) start_ps = longint'(value) * 1_000_000;
    $display("NOTE  ft232h: CLKOUT starts at %0d us", start_ps / 1_000_000);
  end

  task automatic stop_clock();
    clock_running = 1'b0;
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
  endtask

  // clkout, 60 MHz
  initial begin
    real ideal;
    clkout = 1'b0;
    #(start_ps);
    clock_running = 1'b1;
    forever begin
      if (!clock_running) wait (clock_running);
      ideal = $realtime;
      while (clock_running) begin
        ideal += 1.0e6 / 120.0;
        #(longint'(ideal) - $time);
        clkout = ~clkout;
      end
      clkout = 1'b0;
    end
  end

  // fifo status, valid only while the chip's own clock runs
  always_comb begin
    rxf_n = 1'b1;
    txe_n = !(clock_running && buffer_level < buffer_bytes);
    data_oe = clock_running && oe_n === 1'b0;
    data_out = 8'h00;
  end

  // host side drains the transmit buffer
  initial forever begin
    #(drain_period_ps);
    if (buffer_level > 0) buffer_level--;
  end

  always @(posedge clkout) begin
    if (wr_n === 1'b0) begin
      if (txe_n) begin
        protocol_errors++;
        tb_error("ft232h: WR# asserted while TXE# is high");
      end else begin
        bytes_received++;
        buffer_level++;
        received.push_back(data);
      end
    end
    if (rd_n === 1'b0) begin
      read_strobes++;
      if (rxf_n) begin
        protocol_errors++;
        tb_error("ft232h: RD# asserted while RXF# is high");
      end
    end
    if (oe_n === 1'b0) output_enables++;
    if (siwu_n === 1'b0) wake_strobes++;
  end

endmodule
