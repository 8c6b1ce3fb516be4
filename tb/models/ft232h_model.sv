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

  // throttled mode: TXE# moves txe_delay_ps after the rising edge, inside the datasheet's t11, and
  // rises for a few cycles after every burst of bytes taken, as when the chip's packet buffer fills
  bit throttled = 1'b0;
  int txe_delay_ps = 5000;
  int burst_minimum = 4;
  int burst_maximum = 40;
  int pause_minimum = 1;
  int pause_maximum = 6;
  bit held_full = 1'b0;
  logic txe_n_late = 1'b1;
  int burst_left = 0;
  int pause_left = 0;
  int pauses = 0;
  int pauses_in_burst = 0;
  int refused_writes = 0;
  logic previous_wr_n = 1'b1;
  logic previous_txe_n = 1'b1;

  // a planted fault for the drain checks: bit 0 of byte n (counted from 0) is inverted on receipt
  longint flip_byte = -1;

  initial begin
    int value;
    if ($value$plusargs("usb_start_us=%d", value)) start_ps = longint'(value) * 1_000_000;
    if ($value$plusargs("usb_flip_byte=%d", value)) flip_byte = value;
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
    if (throttled) txe_n = txe_n_late || !clock_running;
    else txe_n = !(clock_running && buffer_level < buffer_bytes);
    data_oe = clock_running && oe_n === 1'b0;
    data_out = 8'h00;
  end

  // host side drains the transmit buffer
  initial forever begin
    #(drain_period_ps);
    if (buffer_level > 0) buffer_level--;
  end

  always @(posedge clkout) begin
    bit taken;
    taken = 1'b0;
    if (wr_n === 1'b0) begin
      if (txe_n && !throttled) begin
        protocol_errors++;
        tb_error("ft232h: WR# asserted while TXE# is high");
      end else if (txe_n) begin
        refused_writes++;
      end else begin
        taken = 1'b1;
        if (bytes_received == flip_byte) received.push_back(data ^ 8'h01);
        else received.push_back(data);
        bytes_received++;
        buffer_level++;
      end
    end

    // the chip ignores WR# while TXE# is high, but the writer may only pull it low after TXE# was low
    if (throttled && wr_n === 1'b0 && previous_wr_n !== 1'b0 && previous_txe_n !== 1'b0) begin
      protocol_errors++;
      tb_error("ft232h: WR# pulled low although TXE# was high at the previous edge");
    end
    previous_wr_n = wr_n;
    previous_txe_n = txe_n;

    if (throttled) begin
      if (taken) burst_left--;
      if (pause_left > 0) begin
        pause_left--;
      end else if (burst_left <= 0) begin
        pause_left = $urandom_range(pause_maximum, pause_minimum);
        burst_left = $urandom_range(burst_maximum, burst_minimum);
        pauses++;
        if (taken) pauses_in_burst++;
      end
      txe_n_late <= #(txe_delay_ps) pause_left > 0 || held_full || buffer_level >= buffer_bytes;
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
