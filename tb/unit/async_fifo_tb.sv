module async_fifo_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH_LOG2 = 4;
  localparam int VIEWS = 2;

  // half periods in ns, changed between phases
  realtime write_half = 4.0ns;
  realtime read_half = 12.5ns;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n = 1'b1;
  logic read_rst_n = 1'b1;
  int cycle = 0;

  always #(write_half) write_clk = ~write_clk;
  always #(read_half) read_clk = ~read_clk;
  always @(posedge read_clk) cycle <= cycle + 1;

  `include "unit_report.svh"

  // one stimulus drives both views: view 0 reads straight from the memory, view 1 through its
  // output register
  int write_percent = 100;
  int write_limit = 0;
  int ready_percent = 100;
  bit write_stop = 1'b0;
  bit ready_forced = 1'b0;
  bit ready_forced_value = 1'b0;

  logic write_valid, read_ready;
  logic [VIEWS-1:0] write_ready, read_valid;
  logic [WIDTH-1:0] write_data [VIEWS];
  logic [WIDTH-1:0] read_data [VIEWS];
  logic [DEPTH_LOG2:0] write_level [VIEWS];

  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REGISTER(v == 1)) fifo (
      .write_clk, .write_rst_n,
      .write_valid(write_valid),
      .write_ready(write_ready[v]),
      .write_data(write_data[v]),
      .write_level(write_level[v]),
      .read_clk, .read_rst_n,
      .read_valid(read_valid[v]),
      .read_ready(read_ready),
      .read_data(read_data[v])
    );
  end

  // write side
  int written [VIEWS];

  always @(posedge write_clk) begin
    int taken;

    for (int v = 0; v < VIEWS; v++) begin
      if (write_valid && write_ready[v]) begin
        written[v] <= written[v] + 1;
        write_data[v] <= WIDTH'(written[v] + 1);
      end
    end
    taken = written[0] + int'(write_valid && write_ready[0]);
    write_valid <= !write_stop && taken < write_limit && $urandom_range(99) < write_percent;
  end

  // read side
  int read_count [VIEWS];
  bit held [VIEWS];
  logic [WIDTH-1:0] held_data [VIEWS];

  always @(posedge read_clk) begin
    for (int v = 0; v < VIEWS; v++) begin
      if (read_rst_n) begin
        if (held[v]) begin
          check(read_valid[v], $sformatf("view %0d: read_valid dropped while held", v));
          check(read_data[v] == held_data[v], $sformatf("view %0d: read_data changed while held", v));
        end
        if (read_valid[v] && read_ready) begin
          check(read_data[v] == WIDTH'(read_count[v]),
                $sformatf("view %0d: word %0d read as %0d", v, read_count[v], read_data[v]));
          read_count[v] <= read_count[v] + 1;
        end
        held[v] <= read_valid[v] && !read_ready;
        held_data[v] <= read_data[v];
      end
    end
    read_ready <= ready_forced ? ready_forced_value : $urandom_range(99) < ready_percent;
  end

  // sampled between read edges, where every count of the last edge has settled
  task automatic read_cycles(int count);
    repeat (count) @(negedge read_clk);
  endtask

  task automatic reset_both();
    write_stop = 1'b1;
    write_limit = 1 << 30;
    ready_forced = 1'b1;
    ready_forced_value = 1'b0;
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    for (int v = 0; v < VIEWS; v++) begin
      written[v] = 0;
      read_count[v] = 0;
      held[v] = 1'b0;
      write_data[v] = '0;
    end
    read_cycles(4);
    repeat (4) @(negedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    read_cycles(4);
  endtask

  task automatic drain(string phase);
    write_stop = 1'b1;
    ready_forced = 1'b1;
    ready_forced_value = 1'b1;
    read_cycles(200);
    repeat (20) @(negedge write_clk);
    for (int v = 0; v < VIEWS; v++) begin
      check(written[v] > 0, $sformatf("%s: view %0d took no word", phase, v));
      check(read_count[v] == written[v],
            $sformatf("%s: view %0d wrote %0d words and read %0d", phase, v, written[v], read_count[v]));
    end
  endtask

  // words read over a number of cycles with read_ready held high
  task automatic count_ready_cycles(int cycles, output int words [VIEWS]);
    int start [VIEWS];
    ready_forced = 1'b1;
    ready_forced_value = 1'b1;
    read_cycles(1);
    for (int v = 0; v < VIEWS; v++) start[v] = read_count[v];
    read_cycles(cycles);
    for (int v = 0; v < VIEWS; v++) words[v] = read_count[v] - start[v];
  endtask

  // random valid and ready; the register costs latency, never words. The registered view may
  // lag by the three words of its longer read path, and at full load (equal clocks and rates)
  // by a share of the words read as well, because the queue length wanders there.
  task automatic random_phase(string phase, realtime write_period, realtime read_period, int write_p,
                              int ready_p, int cycles, int lag_per_mille = 0);
    write_half = write_period / 2;
    read_half = read_period / 2;
    reset_both();
    write_percent = write_p;
    ready_percent = ready_p;
    write_stop = 1'b0;
    ready_forced = 1'b0;
    read_cycles(cycles);
    check(read_count[1] + 3 + read_count[0] * lag_per_mille / 1000 >= read_count[0],
          $sformatf("%s: %0d words through the register against %0d without", phase, read_count[1],
                    read_count[0]));
    $display("%s: %0d and %0d words read in %0d cycles", phase, read_count[0], read_count[1], cycles);
    drain(phase);
  endtask

  // a full fifo with read_ready high gives one word every read cycle
  task automatic streaming_phase(string phase, realtime write_period, realtime read_period);
    int words [VIEWS];
    write_half = write_period / 2;
    read_half = read_period / 2;
    reset_both();
    write_percent = 100;
    write_stop = 1'b0;
    read_cycles(100);
    count_ready_cycles(200, words);
    for (int v = 0; v < VIEWS; v++) begin
      check(words[v] == 200, $sformatf("%s: view %0d gave %0d words in 200 cycles", phase, v, words[v]));
    end
    drain(phase);
  endtask

  // words that arrive behind a held first word follow it without a gap
  task automatic held_head_phase(string phase);
    int words [VIEWS];
    write_half = 12.5ns;
    read_half = 4.0ns;
    reset_both();
    write_percent = 100;
    write_limit = 1;
    write_stop = 1'b0;
    read_cycles(40);
    for (int v = 0; v < VIEWS; v++) begin
      check(read_valid[v] && written[v] == 1, $sformatf("%s: view %0d shows no first word", phase, v));
    end
    write_limit = 9;
    read_cycles(80);
    count_ready_cycles(9, words);
    for (int v = 0; v < VIEWS; v++) begin
      check(words[v] == 9, $sformatf("%s: view %0d gave %0d of 9 words back to back", phase, v, words[v]));
    end
    drain(phase);
  endtask

  initial begin
    write_valid = 1'b0;
    read_ready = 1'b0;
    random_phase("fast read", 12.5ns, 8.0ns, 70, 60, 4000);
    random_phase("fast write", 8.0ns, 25.0ns, 90, 70, 4000);
    random_phase("equal rates", 8.0ns, 8.0ns, 40, 60, 4000);
    random_phase("full load", 8.0ns, 8.0ns, 50, 50, 200000, 1);
    random_phase("sparse", 8.0ns, 8.0ns, 20, 90, 4000);
    streaming_phase("streaming, equal clocks", 8.0ns, 8.0ns);
    streaming_phase("streaming, slow read", 8.0ns, 25.0ns);
    held_head_phase("held first word");
    finish_report();
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    finish_report();
  end

endmodule
