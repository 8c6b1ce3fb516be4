`timescale 1ns / 1ps

module sdram_model_tb;

  logic clk = 0;
  logic cke = 1;
  logic cs_n = 1;
  logic ras_n = 1;
  logic cas_n = 1;
  logic we_n = 1;
  logic [1:0] ba = '0;
  logic [12:0] address = '0;
  logic [3:0] dqm = '0;
  logic [31:0] dq_in = '0;
  logic [31:0] dq_out;
  logic [3:0] dq_out_enable;
  logic [31:0] strict_dq_out;
  logic [3:0] strict_dq_out_enable;
  logic [31:0] short_dq_out;
  logic [3:0] short_dq_out_enable;
  int unsigned error_count;
  int unsigned strict_error_count;
  int unsigned short_error_count;

  bit stretch = 0;

  always begin
    if (stretch) #6 clk = ~clk;
    else #4 clk = ~clk;
  end

  sdram_model memory (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .address, .dqm, .dq_in,
    .dq_out, .dq_out_enable, .error_count
  );

  // tRC is implied by tRAS + tRP at 125 MHz, so a second model with a longer
  // tRC is the only way to see its check fire
  sdram_model #(.T_RC_PS(100_000)) strict_memory (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .address, .dqm, .dq_in,
    .dq_out(strict_dq_out), .dq_out_enable(strict_dq_out_enable), .error_count(strict_error_count)
  );

  // a retention short enough to run out inside the bench
  sdram_model #(.RETENTION_PS(200_000_000)) short_memory (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .address, .dqm, .dq_in,
    .dq_out(short_dq_out), .dq_out_enable(short_dq_out_enable), .error_count(short_error_count)
  );

  typedef enum { nop, active, read, write, terminate, precharge, refresh, mode } command_t;

  localparam logic [12:0] ALL_BANKS = 13'h0400;
  localparam logic [12:0] AUTO_PRECHARGE = 13'h0400;
  localparam logic [12:0] MODE_BURST_4 = 13'h0032;
  localparam logic [12:0] MODE_FULL_PAGE = 13'h0037;
  localparam logic [12:0] MODE_CAS_2 = 13'h0022;

  int failures = 0;
  int checks = 0;
  int seen = 0;
  int strict_seen = 0;
  int short_seen = 0;
  logic [3:0][31:0] short_data;

  // command drive
  // Inputs change at the falling edge and return to NOP 2 ns after the
  // rising edge, so that every command meets tIS and tIH and back-to-back
  // commands are one cycle apart.
  task automatic issue(command_t command, int bank = 0, logic [12:0] value = '0);
    @(negedge clk);
    cs_n = 0;
    case (command)
      active:    {ras_n, cas_n, we_n} = 3'b011;
      read:      {ras_n, cas_n, we_n} = 3'b101;
      write:     {ras_n, cas_n, we_n} = 3'b100;
      terminate: {ras_n, cas_n, we_n} = 3'b110;
      precharge: {ras_n, cas_n, we_n} = 3'b010;
      refresh:   {ras_n, cas_n, we_n} = 3'b001;
      mode:      {ras_n, cas_n, we_n} = 3'b000;
      default:   {ras_n, cas_n, we_n} = 3'b111;
    endcase
    ba = bank[1:0];
    address = value;
    dqm = '0;
    @(posedge clk);
    #2;
    {cs_n, ras_n, cas_n, we_n} = 4'b1111;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // returns after the last word is set up, so a following command lands
  // on the edge after the last data
  task automatic write_burst(int bank, int column, logic [3:0][31:0] data, logic [3:0][3:0] mask,
                             logic [12:0] flags = '0);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    ba = bank[1:0];
    address = 13'(column) | flags;
    dq_in = data[0];
    dqm = mask[0];
    for (int i = 1; i < 4; i++) begin
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b1111;
      dq_in = data[i];
      dqm = mask[i];
    end
  endtask

  // sample the burst at the edges where the controller latches it
  task automatic read_burst(int bank, int column, output logic [3:0][31:0] data, output logic [3:0][3:0] enable);
    issue(read, bank, 13'(column));
    idle(2);
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      data[i] = dq_out;
      enable[i] = dq_out_enable;
      short_data[i] = short_dq_out;
    end
  endtask

  // results
  // Expected and flagged errors are compared as comma-separated lists,
  // because Icarus passes no queues to subroutines.
  function automatic string flagged(int first, int instance_number);
    string text;
    int count;
    text = "";
    if (instance_number == 1) count = strict_memory.error_log.size();
    else if (instance_number == 2) count = short_memory.error_log.size();
    else count = memory.error_log.size();
    for (int i = first; i < count; i++) begin
      if (i > first) text = {text, ", "};
      if (instance_number == 1) text = {text, strict_memory.error_log[i]};
      else if (instance_number == 2) text = {text, short_memory.error_log[i]};
      else text = {text, memory.error_log[i]};
    end
    if (text == "") text = "none";
    return text;
  endfunction

  function automatic void compare(string name, string actual, string expected);
    checks = checks + 1;
    if (actual == expected) begin
      $display("sdram_model_tb: pass  %s (%s)", name, actual);
    end else begin
      failures = failures + 1;
      $display("sdram_model_tb: FAIL  %s: expected %s, flagged %s", name, expected, actual);
    end
  endfunction

  function automatic void expect_errors(string name, string expected);
    compare(name, flagged(seen, 0), expected);
    seen = memory.error_log.size();
  endfunction

  function automatic void expect_strict(string name, string expected);
    compare(name, flagged(strict_seen, 1), expected);
    strict_seen = strict_memory.error_log.size();
  endfunction

  function automatic void expect_short(string name, string expected);
    compare(name, flagged(short_seen, 2), expected);
    short_seen = short_memory.error_log.size();
  endfunction

  function automatic void expect_value(string name, logic [31:0] actual, logic [31:0] expected);
    checks = checks + 1;
    if (actual !== expected) begin
      failures = failures + 1;
      $display("sdram_model_tb: FAIL  %s: read %h, expected %h", name, actual, expected);
    end
  endfunction

  // word 0 in the low bits
  logic [3:0][31:0] pattern = {32'h3332_3130, 32'h2322_2120, 32'h1312_1110, 32'h0302_0100};
  logic [3:0][31:0] update = {32'hD3D3_D3D3, 32'hC2C2_C2C2, 32'hB1B1_B1B1, 32'hA0A0_A0A0};
  logic [3:0][3:0] no_mask = '0;
  logic [3:0][3:0] byte_mask = {4'b1111, 4'b1111, 4'b0001, 4'b1111};

  // close every bank and refresh once, so that each case starts clean
  task automatic settle();
    idle(12);
    issue(precharge, 0, ALL_BANKS);
    idle(4);
    issue(refresh);
    idle(10);
    strict_seen = strict_memory.error_log.size();
    short_seen = short_memory.error_log.size();
  endtask

  // the sequence that a controller gives after its reset
  task automatic initialise();
    issue(precharge, 0, ALL_BANKS);
    idle(3);
    for (int i = 0; i < 8; i++) begin
      issue(refresh);
      idle(8);
    end
    issue(mode, 0, MODE_BURST_4);
    idle(2);
  endtask

  // one refresh every given number of cycles for a given time
  task automatic refresh_every(int cycles, longint nanoseconds);
    realtime start;
    start = $realtime;
    while ($realtime - start < nanoseconds) begin
      issue(refresh);
      idle(cycles - 1);
    end
  endtask

  task automatic write_row(int bank, int row);
    issue(active, bank, 13'(row));
    idle(2);
    write_burst(bank, 0, pattern, no_mask);
    idle(4);
    issue(precharge, bank);
    idle(4);
  endtask

  task automatic read_row(int bank, int row, output logic [3:0][31:0] data);
    logic [3:0][3:0] enable;
    issue(active, bank, 13'(row));
    idle(2);
    read_burst(bank, 0, data, enable);
    idle(2);
    issue(precharge, bank);
    idle(4);
  endtask

  initial begin
    logic [3:0][31:0] data;
    logic [3:0][3:0] enable;
    logic [31:0] held;
    logic [31:0] next;
    int unsigned lost;
  
    // power-up
    idle(100);
    issue(precharge, 0, ALL_BANKS);
    expect_errors("command before the power-up wait", "power-up");
    #(200_000);

    issue(active, 0, 13'd5);
    idle(8);
    issue(precharge, 0, ALL_BANKS);
    expect_errors("access before initialization", "initialization");

    idle(3);
    for (int i = 0; i < 8; i++) begin
      issue(refresh);
      idle(8);
    end
    issue(mode, 0, MODE_BURST_4);
    idle(1);
    expect_errors("initialization sequence", "none");

    // legal traffic
    issue(active, 0, 13'd5);
    idle(2);
    write_burst(0, 8, pattern, no_mask);
    idle(4);
    read_burst(0, 8, data, enable);
    for (int i = 0; i < 4; i++) expect_value($sformatf("burst word %0d", i), data[i], pattern[i]);
    settle();
    expect_errors("write and read back", "none");

    issue(active, 0, 13'd5);
    idle(2);
    read_burst(0, 10, data, enable);
    expect_value("wrapped word 0", data[0], pattern[2]);
    expect_value("wrapped word 1", data[1], pattern[3]);
    expect_value("wrapped word 2", data[2], pattern[0]);
    expect_value("wrapped word 3", data[3], pattern[1]);
    settle();
    expect_errors("sequential burst wraps at its boundary", "none");

    issue(active, 0, 13'd5);
    idle(2);
    write_burst(0, 8, update, byte_mask);
    idle(4);
    read_burst(0, 8, data, enable);
    expect_value("masked write word 0", data[0], pattern[0]);
    expect_value("masked write word 1", data[1], {update[1][31:8], pattern[1][7:0]});
    expect_value("masked write word 2", data[2], pattern[2]);
    settle();
    expect_errors("write DQM masks bytes", "none");

    // DQM at the edge after READ blocks the first word two cycles later
    issue(active, 0, 13'd5);
    idle(2);
    fork
      read_burst(0, 8, data, enable);
      begin
        @(negedge clk);
        @(negedge clk);
        dqm = 4'b1000;
        @(negedge clk);
        dqm = 4'b0000;
      end
    join
    expect_value("read DQM enable word 0", 32'(enable[0]), 32'(4'b0111));
    expect_value("read DQM enable word 1", 32'(enable[1]), 32'(4'b1111));
    settle();
    expect_errors("read DQM latency two", "none");

    // output valid window: old data held to tOH, new data by tAC
    issue(active, 0, 13'd5);
    idle(2);
    issue(read, 0, 13'd8);
    idle(3);
    #2.3 held = dq_out;
    #0.4 next = dq_out;
    #2.9 data[1] = dq_out;
    expect_value("data held until tOH", held, pattern[0]);
`ifndef VERILATOR
    expect_value("data invalid between tOH and tAC", next, 'x);
`endif
    expect_value("data valid after tAC", data[1], {update[1][31:8], pattern[1][7:0]});
    settle();
    expect_errors("output timing", "none");

    issue(active, 0, 13'd5);
    idle(2);
    issue(read, 0, 13'd8);
    issue(terminate);
    idle(2);
    write_burst(0, 16, pattern, no_mask);
    settle();
    expect_errors("read, burst terminate, then write", "none");

    issue(active, 1, 13'd9);
    idle(2);
    write_burst(1, 0, pattern, no_mask, AUTO_PRECHARGE);
    idle(6);
    issue(active, 1, 13'd9);
    settle();
    expect_errors("write with auto precharge, ACTIVE after tWR and tRP", "none");

    issue(mode, 0, MODE_FULL_PAGE);
    idle(1);
    issue(active, 2, 13'd3);
    idle(2);
    issue(read, 2, 13'd0);
    idle(4);
    issue(terminate);
    @(posedge clk);
    enable[0] = dq_out_enable;
    @(posedge clk);
    enable[1] = dq_out_enable;
    @(posedge clk);
    enable[2] = dq_out_enable;
    expect_value("full page, first word after terminate", 32'(enable[0]), 32'(4'b1111));
    expect_value("full page, second word after terminate", 32'(enable[1]), 32'(4'b1111));
    expect_value("full page, third word after terminate", 32'(enable[2]), 32'(4'b0000));
    settle();
    issue(mode, 0, MODE_BURST_4);
    idle(2);
    expect_errors("burst terminate ends a full-page read", "none");

    // illegal sequences
    issue(active, 1, 13'd7);
    issue(read, 1, 13'd0);
    settle();
    expect_errors("tRCD", "tRCD");

    issue(active, 1, 13'd7);
    idle(9);
    issue(precharge, 1);
    issue(active, 1, 13'd7);
    settle();
    expect_errors("tRP", "tRP");

    issue(active, 2, 13'd7);
    idle(2);
    issue(precharge, 2);
    settle();
    expect_errors("tRAS", "tRAS");

    issue(active, 2, 13'd7);
    idle(5);
    issue(precharge, 2);
    idle(2);
    issue(active, 2, 13'd7);
    idle(12);
    expect_errors("tRC met with tRAS and tRP", "none");
    expect_strict("tRC on the model with a longer tRC", "tRC");
    settle();
    expect_errors("close after tRC", "none");

    issue(active, 0, 13'd1);
    issue(active, 1, 13'd1);
    settle();
    expect_errors("tRRD", "tRRD");

    issue(active, 3, 13'd2);
    idle(2);
    write_burst(3, 0, pattern, no_mask);
    issue(precharge, 3);
    settle();
    expect_errors("tWR", "tWR");

    issue(refresh);
    idle(1);
    issue(refresh);
    idle(2);
    issue(active, 0, 13'd1);
    settle();
    expect_errors("tRFC", "tRFC, tRFC");

    issue(mode, 0, MODE_BURST_4);
    issue(active, 0, 13'd1);
    settle();
    expect_errors("tMRD", "tMRD");

    issue(read, 3, 13'd0);
    idle(4);
    issue(write, 3, 13'd0);
    settle();
    expect_errors("read and write to a closed bank", "access to a closed bank, access to a closed bank");

    issue(active, 1, 13'd4);
    idle(2);
    issue(read, 1, 13'd0 | AUTO_PRECHARGE);
    idle(5);
    issue(read, 1, 13'd0);
    settle();
    expect_errors("read after auto precharge", "access to a closed bank");

    issue(active, 0, 13'd5);
    idle(2);
    issue(read, 0, 13'd8);
    idle(2);
    write_burst(0, 16, pattern, no_mask);
    settle();
    expect_errors("write over read data", "bus contention, bus contention, bus contention");

    @(negedge clk);
    cke = 0;
    @(negedge clk);
    cke = 1;
    idle(2);
    expect_errors("CKE low", "CKE");

    @(posedge clk);
    #0.5 cs_n = 0;
    @(negedge clk);
    cs_n = 1;
    @(posedge clk);
    #7 cs_n = 0;
    @(posedge clk);
    #2 cs_n = 1;
    idle(2);
    expect_errors("input setup and hold", "tIH, tIS");

`ifndef VERILATOR
    @(negedge clk);
    {cs_n, ras_n} = 2'b0x;
    @(negedge clk);
    {cs_n, ras_n} = 2'b11;
    idle(2);
    expect_errors("unknown command", "unknown command");
`endif

    issue(mode, 0, MODE_CAS_2);
    idle(1);
    issue(mode, 0, MODE_BURST_4);
    idle(2);
    expect_errors("CAS latency 2 at 125 MHz", "tCK, tCK");

    // one low and one high phase of 6 ns, so two periods of 10 ns
    @(posedge clk);
    #1 stretch = 1;
    @(posedge clk);
    #1 stretch = 0;
    idle(2);
    expect_errors("stretched clock", "clock period, clock period");

    // refresh rate and retention
    short_seen = short_memory.error_log.size();
    // Every 7 us is inside the data sheet's 7.8 us average, and the 200 us part keeps its rows.
    write_row(1, 20);
    refresh_every(875, 300_000);
    read_row(1, 20, data);
    for (int i = 0; i < 4; i++) begin
      expect_value($sformatf("refreshed row word %0d", i), data[i], pattern[i]);
      expect_value($sformatf("refreshed row word %0d, 200 us retention", i), short_data[i], pattern[i]);
    end
    expect_value("rows lost under refresh every 7 us", short_memory.rows_lost, 0);
    expect_errors("refresh every 7 us", "none");
    expect_short("refresh every 7 us, 200 us retention", "none");

    // A refresh every 12 us runs out of postponed refreshes after about 380 us from the debt of the
    // refreshes pulled in above, and the next access is the violation.
    refresh_every(1500, 480_000);
    expect_errors("refresh every 12 us, no access yet", "none");
    read_row(1, 20, data);
    expect_errors("refresh every 12 us", "refresh interval");
    expect_short("refresh every 12 us, 200 us retention", "refresh interval");
    initialise();
    read_row(1, 20, data);
    expect_errors("access after a new initialisation", "none");

    // Refresh stopped for 220 us, as under a held controller reset, and the part initialised again.
    // The new initialisation excuses the gap, but the 200 us part has lost the row, and every bit
    // of it reads inverted. The row written 60 us into the gap, before the postponed refreshes run
    // out, is kept.
    lost = short_memory.rows_lost;
    write_row(2, 21);
    #(60_000);
    write_row(2, 22);
    #(160_000);
    initialise();
    read_row(2, 21, data);
    for (int i = 0; i < 4; i++) begin
      expect_value($sformatf("row kept by the 64 ms part, word %0d", i), data[i], pattern[i]);
      expect_value($sformatf("row lost by the 200 us part, word %0d", i), short_data[i], ~pattern[i]);
    end
    read_row(2, 22, data);
    for (int i = 0; i < 4; i++)
      expect_value($sformatf("row written during the gap, word %0d", i), short_data[i], pattern[i]);
    expect_value("rows lost by the 200 us part, of those written since", short_memory.rows_lost - lost, 1);
    expect_value("backdoor read of a lost word", short_memory.read_word(2, 21, 1), ~pattern[1]);
    expect_errors("refresh gap ended by a new initialisation", "none");
    expect_short("refresh gap ended by a new initialisation, 200 us retention", "none");

    // a lost word written again is whole, and a second gap leaves lost words lost
    write_row(2, 21);
    read_row(2, 21, data);
    expect_value("lost row written again", short_data[0], pattern[0]);
    #(250_000);
    initialise();
    read_row(2, 21, data);
    expect_value("row lost a second time", short_data[0], ~pattern[0]);
    expect_value("backdoor read after two losses", short_memory.read_word(2, 22, 2), ~pattern[2]);
    expect_errors("second refresh gap", "none");

    issue(active, 0, 13'd6);
    #(101_000);
    settle();
    expect_errors("row open too long", "tRAS max");

    $display("sdram_model_tb: %0d checks, %0d failures, %0d model errors flagged",
             checks, failures, error_count);
    if (failures == 0) $display("sdram_model_tb: PASS");
    else $display("sdram_model_tb: FAIL");
    $finish;
  end

  initial begin
    #(4_000_000);
    $display("sdram_model_tb: FAIL, time-out");
    $finish;
  end

endmodule
