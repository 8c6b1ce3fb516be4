`timescale 1ns / 1ps

module cells_tb;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      errors++;
      if (errors <= 20) $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // lut4
  localparam int LUTS = 6;
  localparam logic [15:0] LUT_INIT [LUTS] = '{16'hf8ff, 16'h96aa, 16'h0001, 16'h8000, 16'h6996, 16'hcafe};

  logic [3:0] lut_in = '0;
  logic [LUTS-1:0] lut_out;

  for (genvar i = 0; i < LUTS; i++) begin : g_lut
    LUT4 #(.INIT(LUT_INIT[i])) lut (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_out[i]));
  end

  task automatic test_lut();
    for (int value = 0; value < 16; value++) begin
      lut_in = 4'(value);
      #1;
      for (int i = 0; i < LUTS; i++) check(lut_out[i] == LUT_INIT[i][value], $sformatf("LUT4 %h input %0d", LUT_INIT[i], value));
    end
  endtask

  // slice flip-flops: clock enable 1, CE or inverted CE, synchronous or asynchronous LSR, reset or set
  localparam int FLOPS = 12;

  logic ff_clk = 1'b0;
  logic ff_lsr = 1'b0;
  logic ff_ce = 1'b0;
  logic ff_di = 1'b0;
  logic [FLOPS-1:0] ff_q, ff_expected;

  function automatic int ce_mode(input int i);
    return i % 3;
  endfunction

  function automatic bit async_mode(input int i);
    return (i / 3) % 2 == 1;
  endfunction

  function automatic logic set_mode(input int i);
    return i / 6 == 1;
  endfunction

  for (genvar i = 0; i < FLOPS; i++) begin : g_flop
    localparam CEMUX = ce_mode(i) == 0 ? "1" : ce_mode(i) == 1 ? "CE" : "INV";
    localparam SRMODE = async_mode(i) ? "ASYNC" : "LSR_OVER_CE";
    localparam REGSET = set_mode(i) ? "SET" : "RESET";

    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX(CEMUX), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE(SRMODE), .REGSET(REGSET)) ff (
      .CLK(ff_clk), .LSR(ff_lsr), .CE(ff_ce), .DI(ff_di), .M(1'b0), .Q(ff_q[i])
    );
  end

  task automatic test_flop();
    for (int i = 0; i < FLOPS; i++) check(ff_q[i] == set_mode(i), $sformatf("TRELLIS_FF %0d value after configuration", i));
    ff_expected = ff_q;

    for (int cycle = 0; cycle < 400; cycle++) begin
      ff_di = 1'($urandom);
      ff_ce = 1'($urandom);
      ff_lsr = $urandom % 5 == 0;
      #1;
      for (int i = 0; i < FLOPS; i++) begin
        if (async_mode(i) && ff_lsr) ff_expected[i] = set_mode(i);
        check(ff_q[i] == ff_expected[i], $sformatf("TRELLIS_FF %0d between edges", i));
      end

      ff_clk = 1'b1;
      for (int i = 0; i < FLOPS; i++) begin
        if (ff_lsr) ff_expected[i] = set_mode(i);
        else if (ce_mode(i) == 0 || (ce_mode(i) == 1 && ff_ce) || (ce_mode(i) == 2 && !ff_ce)) ff_expected[i] = ff_di;
      end
      #1;
      for (int i = 0; i < FLOPS; i++) check(ff_q[i] == ff_expected[i], $sformatf("TRELLIS_FF %0d after the edge", i));
      #3 ff_clk = 1'b0;
      #1;
    end
  endtask

  // carry chain: eight bits of A + (B xor BI) + CI with the adder settings of
  // the synthesis library, and single cells with other LUT settings
  localparam int CARRY_CELLS = 4;
  localparam logic [15:0] CARRY_INIT [4] = '{16'h6c3a, 16'h1e87, 16'hf00f, 16'h5aa5};

  logic [7:0] add_a, add_b, add_sum;
  logic add_invert, add_carry_in;
  logic [CARRY_CELLS:0] add_carry;
  logic [1:0] single_sum [2];
  logic single_carry [2];
  logic single_carry_in;
  logic [3:0] single_in0, single_in1;

  assign add_carry[0] = add_carry_in;

  for (genvar i = 0; i < CARRY_CELLS; i++) begin : g_adder
    CCU2C #(.INIT0(16'h96aa), .INIT1(16'h96aa), .INJECT1_0("NO"), .INJECT1_1("NO")) carry (
      .CIN(add_carry[i]),
      .A0(add_a[2 * i]), .B0(add_b[2 * i]), .C0(add_invert), .D0(1'b1),
      .A1(add_a[2 * i + 1]), .B1(add_b[2 * i + 1]), .C1(add_invert), .D1(1'b1),
      .S0(add_sum[2 * i]), .S1(add_sum[2 * i + 1]), .COUT(add_carry[i + 1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_carry
    CCU2C #(.INIT0(CARRY_INIT[2 * i]), .INIT1(CARRY_INIT[2 * i + 1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry (
      .CIN(single_carry_in),
      .A0(single_in0[0]), .B0(single_in0[1]), .C0(single_in0[2]), .D0(single_in0[3]),
      .A1(single_in1[0]), .B1(single_in1[1]), .C1(single_in1[2]), .D1(single_in1[3]),
      .S0(single_sum[i][0]), .S1(single_sum[i][1]), .COUT(single_carry[i])
    );
  end

  task automatic test_carry();
    logic [8:0] expected;
    logic middle, propagate0, propagate1, carry_out;

    for (int trial = 0; trial < 2000; trial++) begin
      {add_a, add_b, add_invert, add_carry_in} = 18'($urandom);
      #1;
      expected = {1'b0, add_a} + {1'b0, add_invert ? ~add_b : add_b} + 9'(add_carry_in);
      check({add_carry[CARRY_CELLS], add_sum} == expected,
            $sformatf("CCU2C adder %h %h invert %b carry %b", add_a, add_b, add_invert, add_carry_in));
    end

    for (int value = 0; value < 512; value++) begin
      {single_carry_in, single_in1, single_in0} = 9'(value);
      #1;
      for (int i = 0; i < 2; i++) begin
        propagate0 = CARRY_INIT[2 * i][single_in0];
        propagate1 = CARRY_INIT[2 * i + 1][single_in1];
        middle = propagate0 ? single_carry_in : CARRY_INIT[2 * i][single_in0[1:0]];
        carry_out = propagate1 ? middle : CARRY_INIT[2 * i + 1][single_in1[1:0]];
        check(single_sum[i] == {propagate1 ^ middle, propagate0 ^ single_carry_in} && single_carry[i] == carry_out,
              $sformatf("CCU2C %0d input %0d", i, value));
      end
    end
  endtask

  // distributed ram: asynchronous read, write on the clock edge
  localparam logic [63:0] DPR_INIT = 64'h0123_4567_89ab_cdef;

  logic dpr_clk = 1'b0;
  logic dpr_write = 1'b0;
  logic [3:0] dpr_write_address = '0;
  logic [3:0] dpr_read_address = '0;
  logic [3:0] dpr_in = '0;
  logic [3:0] dpr_out;
  logic [3:0] dpr_reference [16];

  TRELLIS_DPR16X4 #(.WCKMUX("WCK"), .WREMUX("WRE"), .INITVAL(DPR_INIT)) dpr (
    .DI(dpr_in), .WAD(dpr_write_address), .WRE(dpr_write), .WCK(dpr_clk), .RAD(dpr_read_address), .DO(dpr_out)
  );

  task automatic test_dpr();
    for (int i = 0; i < 16; i++) begin
      dpr_reference[i] = DPR_INIT[4 * i +: 4];
      dpr_read_address = 4'(i);
      #1 check(dpr_out == dpr_reference[i], $sformatf("TRELLIS_DPR16X4 initial word %0d", i));
    end

    for (int cycle = 0; cycle < 500; cycle++) begin
      {dpr_write, dpr_write_address, dpr_in, dpr_read_address} = 13'($urandom);
      #1 check(dpr_out == dpr_reference[dpr_read_address], "TRELLIS_DPR16X4 read before the edge");
      dpr_clk = 1'b1;
      if (dpr_write) dpr_reference[dpr_write_address] = dpr_in;
      #1 check(dpr_out == dpr_reference[dpr_read_address], "TRELLIS_DPR16X4 read after the edge");
      dpr_read_address = dpr_write_address;
      #1 check(dpr_out == dpr_reference[dpr_read_address], "TRELLIS_DPR16X4 read of the written word");
      #2 dpr_clk = 1'b0;
      #1;
    end
  endtask

  // block ram. Rows of INITVAL_00, 01 and 3F carry a pattern; the word in
  // slot s of INITVAL_k is row 16k + s, in bits 20s to 20s + 17.
  function automatic logic [17:0] pattern(input int row);
    return 18'((row * 32'h9e37 + 32'h1b5) ^ (row << 7));
  endfunction

  function automatic logic [319:0] initval(input int index);
    logic [319:0] value = '0;
    for (int slot = 0; slot < 16; slot++) value[20 * slot +: 18] = pattern(16 * index + slot);
    return value;
  endfunction

  function automatic logic [17:0] initial_row(input int row);
    return row < 32 || row >= 1008 ? pattern(row) : 18'h0;
  endfunction

  logic bram_clk = 1'b0;

  // 18 bits, read before write on both ports, as a ROM or a true dual port
  logic [13:0] wide_a_address, wide_b_address;
  logic [17:0] d18_in_a = '0, d18_in_b = '0, d18_out_a, d18_out_b;
  logic [13:0] d18_address_a = '0, d18_address_b = '0;
  logic d18_ce_a = 1'b0, d18_ce_b = 1'b0, d18_we_a = 1'b0, d18_we_b = 1'b0;

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .RESETMODE("ASYNC"),
    .ASYNC_RESET_RELEASE("ASYNC"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
    .GSR("DISABLED"), .INITVAL_00(initval(0)), .INITVAL_01(initval(1)), .INITVAL_3F(initval(63))
  ) d18 (
    .DIA17(d18_in_a[17]), .DIA16(d18_in_a[16]), .DIA15(d18_in_a[15]), .DIA14(d18_in_a[14]), .DIA13(d18_in_a[13]),
    .DIA12(d18_in_a[12]), .DIA11(d18_in_a[11]), .DIA10(d18_in_a[10]), .DIA9(d18_in_a[9]), .DIA8(d18_in_a[8]),
    .DIA7(d18_in_a[7]), .DIA6(d18_in_a[6]), .DIA5(d18_in_a[5]), .DIA4(d18_in_a[4]), .DIA3(d18_in_a[3]),
    .DIA2(d18_in_a[2]), .DIA1(d18_in_a[1]), .DIA0(d18_in_a[0]),
    .ADA13(d18_address_a[13]), .ADA12(d18_address_a[12]), .ADA11(d18_address_a[11]), .ADA10(d18_address_a[10]),
    .ADA9(d18_address_a[9]), .ADA8(d18_address_a[8]), .ADA7(d18_address_a[7]), .ADA6(d18_address_a[6]),
    .ADA5(d18_address_a[5]), .ADA4(d18_address_a[4]), .ADA3(d18_address_a[3]), .ADA2(d18_address_a[2]),
    .ADA1(d18_address_a[1]), .ADA0(d18_address_a[0]),
    .CEA(d18_ce_a), .OCEA(1'b1), .CLKA(bram_clk), .WEA(d18_we_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(d18_out_a[17]), .DOA16(d18_out_a[16]), .DOA15(d18_out_a[15]), .DOA14(d18_out_a[14]),
    .DOA13(d18_out_a[13]), .DOA12(d18_out_a[12]), .DOA11(d18_out_a[11]), .DOA10(d18_out_a[10]),
    .DOA9(d18_out_a[9]), .DOA8(d18_out_a[8]), .DOA7(d18_out_a[7]), .DOA6(d18_out_a[6]), .DOA5(d18_out_a[5]),
    .DOA4(d18_out_a[4]), .DOA3(d18_out_a[3]), .DOA2(d18_out_a[2]), .DOA1(d18_out_a[1]), .DOA0(d18_out_a[0]),
    .DIB17(d18_in_b[17]), .DIB16(d18_in_b[16]), .DIB15(d18_in_b[15]), .DIB14(d18_in_b[14]), .DIB13(d18_in_b[13]),
    .DIB12(d18_in_b[12]), .DIB11(d18_in_b[11]), .DIB10(d18_in_b[10]), .DIB9(d18_in_b[9]), .DIB8(d18_in_b[8]),
    .DIB7(d18_in_b[7]), .DIB6(d18_in_b[6]), .DIB5(d18_in_b[5]), .DIB4(d18_in_b[4]), .DIB3(d18_in_b[3]),
    .DIB2(d18_in_b[2]), .DIB1(d18_in_b[1]), .DIB0(d18_in_b[0]),
    .ADB13(d18_address_b[13]), .ADB12(d18_address_b[12]), .ADB11(d18_address_b[11]), .ADB10(d18_address_b[10]),
    .ADB9(d18_address_b[9]), .ADB8(d18_address_b[8]), .ADB7(d18_address_b[7]), .ADB6(d18_address_b[6]),
    .ADB5(d18_address_b[5]), .ADB4(d18_address_b[4]), .ADB3(d18_address_b[3]), .ADB2(d18_address_b[2]),
    .ADB1(d18_address_b[1]), .ADB0(d18_address_b[0]),
    .CEB(d18_ce_b), .OCEB(1'b1), .CLKB(bram_clk), .WEB(d18_we_b), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(d18_out_b[17]), .DOB16(d18_out_b[16]), .DOB15(d18_out_b[15]), .DOB14(d18_out_b[14]),
    .DOB13(d18_out_b[13]), .DOB12(d18_out_b[12]), .DOB11(d18_out_b[11]), .DOB10(d18_out_b[10]),
    .DOB9(d18_out_b[9]), .DOB8(d18_out_b[8]), .DOB7(d18_out_b[7]), .DOB6(d18_out_b[6]), .DOB5(d18_out_b[5]),
    .DOB4(d18_out_b[4]), .DOB3(d18_out_b[3]), .DOB2(d18_out_b[2]), .DOB1(d18_out_b[1]), .DOB0(d18_out_b[0])
  );

  // 9 bits, read before write, the same initial contents
  logic [17:0] d9_in_a = '0, d9_out_a, d9_out_b;
  logic [13:0] d9_address_a = '0, d9_address_b = '0;
  logic d9_we_a = 1'b0;

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
    .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .GSR("DISABLED"),
    .INITVAL_00(initval(0)), .INITVAL_01(initval(1)), .INITVAL_3F(initval(63))
  ) d9 (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
    .DIA10(1'b0), .DIA9(1'b0), .DIA8(d9_in_a[8]), .DIA7(d9_in_a[7]), .DIA6(d9_in_a[6]), .DIA5(d9_in_a[5]),
    .DIA4(d9_in_a[4]), .DIA3(d9_in_a[3]), .DIA2(d9_in_a[2]), .DIA1(d9_in_a[1]), .DIA0(d9_in_a[0]),
    .ADA13(d9_address_a[13]), .ADA12(d9_address_a[12]), .ADA11(d9_address_a[11]), .ADA10(d9_address_a[10]),
    .ADA9(d9_address_a[9]), .ADA8(d9_address_a[8]), .ADA7(d9_address_a[7]), .ADA6(d9_address_a[6]),
    .ADA5(d9_address_a[5]), .ADA4(d9_address_a[4]), .ADA3(d9_address_a[3]), .ADA2(d9_address_a[2]),
    .ADA1(d9_address_a[1]), .ADA0(d9_address_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(bram_clk), .WEA(d9_we_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(d9_out_a[8]), .DOA7(d9_out_a[7]), .DOA6(d9_out_a[6]), .DOA5(d9_out_a[5]), .DOA4(d9_out_a[4]),
    .DOA3(d9_out_a[3]), .DOA2(d9_out_a[2]), .DOA1(d9_out_a[1]), .DOA0(d9_out_a[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
    .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(d9_address_b[13]), .ADB12(d9_address_b[12]), .ADB11(d9_address_b[11]), .ADB10(d9_address_b[10]),
    .ADB9(d9_address_b[9]), .ADB8(d9_address_b[8]), .ADB7(d9_address_b[7]), .ADB6(d9_address_b[6]),
    .ADB5(d9_address_b[5]), .ADB4(d9_address_b[4]), .ADB3(d9_address_b[3]), .ADB2(d9_address_b[2]),
    .ADB1(d9_address_b[1]), .ADB0(d9_address_b[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(bram_clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
    .DOB8(d9_out_b[8]), .DOB7(d9_out_b[7]), .DOB6(d9_out_b[6]), .DOB5(d9_out_b[5]), .DOB4(d9_out_b[4]),
    .DOB3(d9_out_b[3]), .DOB2(d9_out_b[2]), .DOB1(d9_out_b[1]), .DOB0(d9_out_b[0])
  );

  // 36 bits, write on A with byte enables, read on B
  logic [35:0] d36_in = '0, d36_out;
  logic [8:0] d36_write_word = '0, d36_read_word = '0;
  logic [3:0] d36_bytes = '0;
  logic d36_write = 1'b0, d36_read = 1'b0;

  assign wide_a_address = {d36_write_word, 1'b0, d36_bytes};
  assign wide_b_address = {d36_read_word, 5'b0};

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .GSR("DISABLED")
  ) d36 (
    .DIA17(d36_in[17]), .DIA16(d36_in[16]), .DIA15(d36_in[15]), .DIA14(d36_in[14]), .DIA13(d36_in[13]),
    .DIA12(d36_in[12]), .DIA11(d36_in[11]), .DIA10(d36_in[10]), .DIA9(d36_in[9]), .DIA8(d36_in[8]),
    .DIA7(d36_in[7]), .DIA6(d36_in[6]), .DIA5(d36_in[5]), .DIA4(d36_in[4]), .DIA3(d36_in[3]),
    .DIA2(d36_in[2]), .DIA1(d36_in[1]), .DIA0(d36_in[0]),
    .ADA13(wide_a_address[13]), .ADA12(wide_a_address[12]), .ADA11(wide_a_address[11]),
    .ADA10(wide_a_address[10]), .ADA9(wide_a_address[9]), .ADA8(wide_a_address[8]), .ADA7(wide_a_address[7]),
    .ADA6(wide_a_address[6]), .ADA5(wide_a_address[5]), .ADA4(wide_a_address[4]), .ADA3(wide_a_address[3]),
    .ADA2(wide_a_address[2]), .ADA1(wide_a_address[1]), .ADA0(wide_a_address[0]),
    .CEA(d36_write), .OCEA(1'b0), .CLKA(bram_clk), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(d36_out[17]), .DOA16(d36_out[16]), .DOA15(d36_out[15]), .DOA14(d36_out[14]), .DOA13(d36_out[13]),
    .DOA12(d36_out[12]), .DOA11(d36_out[11]), .DOA10(d36_out[10]), .DOA9(d36_out[9]), .DOA8(d36_out[8]),
    .DOA7(d36_out[7]), .DOA6(d36_out[6]), .DOA5(d36_out[5]), .DOA4(d36_out[4]), .DOA3(d36_out[3]),
    .DOA2(d36_out[2]), .DOA1(d36_out[1]), .DOA0(d36_out[0]),
    .DIB17(d36_in[35]), .DIB16(d36_in[34]), .DIB15(d36_in[33]), .DIB14(d36_in[32]), .DIB13(d36_in[31]),
    .DIB12(d36_in[30]), .DIB11(d36_in[29]), .DIB10(d36_in[28]), .DIB9(d36_in[27]), .DIB8(d36_in[26]),
    .DIB7(d36_in[25]), .DIB6(d36_in[24]), .DIB5(d36_in[23]), .DIB4(d36_in[22]), .DIB3(d36_in[21]),
    .DIB2(d36_in[20]), .DIB1(d36_in[19]), .DIB0(d36_in[18]),
    .ADB13(wide_b_address[13]), .ADB12(wide_b_address[12]), .ADB11(wide_b_address[11]),
    .ADB10(wide_b_address[10]), .ADB9(wide_b_address[9]), .ADB8(wide_b_address[8]), .ADB7(wide_b_address[7]),
    .ADB6(wide_b_address[6]), .ADB5(wide_b_address[5]), .ADB4(wide_b_address[4]), .ADB3(wide_b_address[3]),
    .ADB2(wide_b_address[2]), .ADB1(wide_b_address[1]), .ADB0(wide_b_address[0]),
    .CEB(d36_read), .OCEB(1'b1), .CLKB(bram_clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(d36_out[35]), .DOB16(d36_out[34]), .DOB15(d36_out[33]), .DOB14(d36_out[32]), .DOB13(d36_out[31]),
    .DOB12(d36_out[30]), .DOB11(d36_out[29]), .DOB10(d36_out[28]), .DOB9(d36_out[27]), .DOB8(d36_out[26]),
    .DOB7(d36_out[25]), .DOB6(d36_out[24]), .DOB5(d36_out[23]), .DOB4(d36_out[22]), .DOB3(d36_out[21]),
    .DOB2(d36_out[20]), .DOB1(d36_out[19]), .DOB0(d36_out[18])
  );

  // 18 bits with the output register on B, synchronous reset, A in normal
  // write mode and B in write-through mode, A selected by CS = 101
  logic [17:0] mode_in_a = '0, mode_in_b = '0, mode_out_a, mode_out_b;
  logic [13:0] mode_address_a = '0, mode_address_b = '0;
  logic [2:0] mode_select_a = '0;
  logic mode_ce_a = 1'b0, mode_ce_b = 1'b0, mode_we_a = 1'b0, mode_we_b = 1'b0;
  logic mode_output_enable = 1'b0, mode_reset_b = 1'b0;

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"), .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b101"), .CSDECODE_B("0b000"), .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("WRITETHROUGH"), .GSR("DISABLED")
  ) modes (
    .DIA17(mode_in_a[17]), .DIA16(mode_in_a[16]), .DIA15(mode_in_a[15]), .DIA14(mode_in_a[14]),
    .DIA13(mode_in_a[13]), .DIA12(mode_in_a[12]), .DIA11(mode_in_a[11]), .DIA10(mode_in_a[10]),
    .DIA9(mode_in_a[9]), .DIA8(mode_in_a[8]), .DIA7(mode_in_a[7]), .DIA6(mode_in_a[6]), .DIA5(mode_in_a[5]),
    .DIA4(mode_in_a[4]), .DIA3(mode_in_a[3]), .DIA2(mode_in_a[2]), .DIA1(mode_in_a[1]), .DIA0(mode_in_a[0]),
    .ADA13(mode_address_a[13]), .ADA12(mode_address_a[12]), .ADA11(mode_address_a[11]),
    .ADA10(mode_address_a[10]), .ADA9(mode_address_a[9]), .ADA8(mode_address_a[8]), .ADA7(mode_address_a[7]),
    .ADA6(mode_address_a[6]), .ADA5(mode_address_a[5]), .ADA4(mode_address_a[4]), .ADA3(mode_address_a[3]),
    .ADA2(mode_address_a[2]), .ADA1(mode_address_a[1]), .ADA0(mode_address_a[0]),
    .CEA(mode_ce_a), .OCEA(1'b1), .CLKA(bram_clk), .WEA(mode_we_a), .RSTA(1'b0),
    .CSA2(mode_select_a[2]), .CSA1(mode_select_a[1]), .CSA0(mode_select_a[0]),
    .DOA17(mode_out_a[17]), .DOA16(mode_out_a[16]), .DOA15(mode_out_a[15]), .DOA14(mode_out_a[14]),
    .DOA13(mode_out_a[13]), .DOA12(mode_out_a[12]), .DOA11(mode_out_a[11]), .DOA10(mode_out_a[10]),
    .DOA9(mode_out_a[9]), .DOA8(mode_out_a[8]), .DOA7(mode_out_a[7]), .DOA6(mode_out_a[6]),
    .DOA5(mode_out_a[5]), .DOA4(mode_out_a[4]), .DOA3(mode_out_a[3]), .DOA2(mode_out_a[2]),
    .DOA1(mode_out_a[1]), .DOA0(mode_out_a[0]),
    .DIB17(mode_in_b[17]), .DIB16(mode_in_b[16]), .DIB15(mode_in_b[15]), .DIB14(mode_in_b[14]),
    .DIB13(mode_in_b[13]), .DIB12(mode_in_b[12]), .DIB11(mode_in_b[11]), .DIB10(mode_in_b[10]),
    .DIB9(mode_in_b[9]), .DIB8(mode_in_b[8]), .DIB7(mode_in_b[7]), .DIB6(mode_in_b[6]), .DIB5(mode_in_b[5]),
    .DIB4(mode_in_b[4]), .DIB3(mode_in_b[3]), .DIB2(mode_in_b[2]), .DIB1(mode_in_b[1]), .DIB0(mode_in_b[0]),
    .ADB13(mode_address_b[13]), .ADB12(mode_address_b[12]), .ADB11(mode_address_b[11]),
    .ADB10(mode_address_b[10]), .ADB9(mode_address_b[9]), .ADB8(mode_address_b[8]), .ADB7(mode_address_b[7]),
    .ADB6(mode_address_b[6]), .ADB5(mode_address_b[5]), .ADB4(mode_address_b[4]), .ADB3(mode_address_b[3]),
    .ADB2(mode_address_b[2]), .ADB1(mode_address_b[1]), .ADB0(mode_address_b[0]),
    .CEB(mode_ce_b), .OCEB(mode_output_enable), .CLKB(bram_clk), .WEB(mode_we_b), .RSTB(mode_reset_b),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(mode_out_b[17]), .DOB16(mode_out_b[16]), .DOB15(mode_out_b[15]), .DOB14(mode_out_b[14]),
    .DOB13(mode_out_b[13]), .DOB12(mode_out_b[12]), .DOB11(mode_out_b[11]), .DOB10(mode_out_b[10]),
    .DOB9(mode_out_b[9]), .DOB8(mode_out_b[8]), .DOB7(mode_out_b[7]), .DOB6(mode_out_b[6]),
    .DOB5(mode_out_b[5]), .DOB4(mode_out_b[4]), .DOB3(mode_out_b[3]), .DOB2(mode_out_b[2]),
    .DOB1(mode_out_b[1]), .DOB0(mode_out_b[0])
  );

  task automatic bram_edge();
    #2 bram_clk = 1'b1;
    #1;
  endtask

  task automatic bram_settle();
    #2 bram_clk = 1'b0;
  endtask

  task automatic test_bram();
    logic [17:0] rows [1024];
    logic [17:0] halves [1024];
    logic [35:0] wide [512];
    logic [17:0] old_row, expected_a, expected_b;
    logic [1:0] lanes;
    int row, other_row;

    for (int i = 0; i < 1024; i++) begin
      rows[i] = initial_row(i);
      halves[i] = initial_row(i);
    end

    // initial contents through both 18-bit ports and both 9-bit halves
    d18_ce_a = 1'b1;
    d18_ce_b = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      d18_address_a = {10'(i), 4'b0000};
      d18_address_b = {10'(1023 - i), 4'b0000};
      d9_address_a = {10'(i), 1'b0, 3'b000};
      d9_address_b = {10'(i), 1'b1, 3'b000};
      bram_edge();
      check(d18_out_a == rows[i] && d18_out_b == rows[1023 - i], $sformatf("DP16KD x18 initial row %0d", i));
      check(d9_out_a[8:0] == halves[i][8:0] && d9_out_b[8:0] == halves[i][17:9],
            $sformatf("DP16KD x9 initial row %0d", i));
      bram_settle();
    end

    // 18-bit writes with byte enables on A, reads on B, read before write on A
    for (int trial = 0; trial < 600; trial++) begin
      row = $urandom % 64;
      other_row = $urandom % 64;
      lanes = 2'($urandom);
      d18_we_a = 1'($urandom);
      d18_in_a = 18'($urandom);
      d18_ce_a = $urandom % 8 != 0;
      d18_address_a = {10'(row), 2'b00, lanes};
      d18_address_b = {10'(other_row), 4'b0000};
      old_row = rows[row];
      expected_a = d18_ce_a ? old_row : d18_out_a;
      expected_b = row == other_row && d18_we_a && d18_ce_a ? d18_out_b : rows[other_row];
      bram_edge();
      if (d18_ce_a && d18_we_a) begin
        if (lanes[0]) rows[row][8:0] = d18_in_a[8:0];
        if (lanes[1]) rows[row][17:9] = d18_in_a[17:9];
      end
      check(d18_out_a == expected_a, "DP16KD x18 read before write on A");
      if (!(row == other_row && d18_we_a && d18_ce_a))
        check(d18_out_b == expected_b, "DP16KD x18 read on B");
      bram_settle();
    end
    d18_we_a = 1'b0;
    for (int i = 0; i < 64; i++) begin
      d18_address_b = {10'(i), 4'b0000};
      bram_edge();
      check(d18_out_b == rows[i], $sformatf("DP16KD x18 row %0d after the writes", i));
      bram_settle();
    end

    // a 9-bit write lands in the half that address bit 3 picks
    for (int trial = 0; trial < 200; trial++) begin
      row = $urandom % 1024;
      d9_address_a = {10'(row), 1'($urandom), 3'b000};
      d9_in_a = 18'($urandom);
      d9_we_a = 1'b1;
      bram_edge();
      bram_settle();
      d9_we_a = 1'b0;
      d9_address_b = d9_address_a;
      bram_edge();
      check(d9_out_b[8:0] == d9_in_a[8:0], "DP16KD x9 write and read back");
      bram_settle();
      d9_address_b = {d9_address_a[13:4], !d9_address_a[3], 3'b000};
      bram_edge();
      check(d9_out_b[8:0] == (d9_address_a[3] ? halves[row][8:0] : halves[row][17:9]), "DP16KD x9 other half kept");
      bram_settle();
      if (d9_address_a[3]) halves[row][17:9] = d9_in_a[8:0];
      else halves[row][8:0] = d9_in_a[8:0];
    end

    // 36-bit words with four byte enables
    for (int i = 0; i < 512; i++) wide[i] = '0;
    for (int trial = 0; trial < 800; trial++) begin
      d36_write_word = 9'($urandom % 32);
      d36_read_word = 9'($urandom % 32);
      d36_bytes = 4'($urandom);
      d36_in = {4'($urandom), 32'($urandom)};
      d36_write = 1'($urandom);
      d36_read = $urandom % 4 != 0;
      bram_edge();
      if (d36_write)
        for (int b = 0; b < 4; b++) if (d36_bytes[b]) wide[d36_write_word][9 * b +: 9] = d36_in[9 * b +: 9];
      bram_settle();
      d36_write = 1'b0;
      d36_read = 1'b1;
      bram_edge();
      check(d36_out == wide[d36_read_word], $sformatf("DP16KD x36 word %0d", d36_read_word));
      bram_settle();
    end

    // normal and write-through modes, chip select, output register and its enable
    mode_select_a = 3'b101;
    mode_ce_a = 1'b1;
    mode_we_a = 1'b1;
    mode_address_a = {10'd5, 4'b0011};
    mode_in_a = 18'h2a5a5;
    bram_edge();
    bram_settle();
    mode_in_a = 18'h15a5a;
    bram_edge();
    check(mode_out_a == 18'h0, "DP16KD normal mode keeps the output on a write");
    bram_settle();
    mode_we_a = 1'b0;
    bram_edge();
    check(mode_out_a == 18'h15a5a, "DP16KD normal mode read");
    bram_settle();
    mode_select_a = 3'b100;
    mode_we_a = 1'b1;
    mode_in_a = 18'h3ffff;
    bram_edge();
    bram_settle();
    mode_select_a = 3'b101;
    mode_we_a = 1'b0;
    bram_edge();
    check(mode_out_a == 18'h15a5a, "DP16KD write ignored while not selected");
    bram_settle();

    mode_ce_b = 1'b1;
    mode_output_enable = 1'b1;
    mode_address_b = {10'd5, 4'b0000};
    bram_edge();
    check(mode_out_b == 18'h0, "DP16KD output register one edge behind");
    bram_settle();
    bram_edge();
    check(mode_out_b == 18'h15a5a, "DP16KD output register");
    bram_settle();
    mode_we_b = 1'b1;
    mode_address_b = {10'd9, 4'b0011};
    mode_in_b = 18'h0beef;
    bram_edge();
    bram_settle();
    mode_we_b = 1'b0;
    bram_edge();
    check(mode_out_b == 18'h0beef, "DP16KD write-through data after the output register");
    bram_settle();
    mode_output_enable = 1'b0;
    mode_address_b = {10'd5, 4'b0000};
    bram_edge();
    bram_settle();
    bram_edge();
    check(mode_out_b == 18'h0beef, "DP16KD output register held without OCE");
    bram_settle();
    mode_output_enable = 1'b1;
    bram_edge();
    check(mode_out_b == 18'h15a5a, "DP16KD output register loads with OCE");
    bram_settle();
    mode_reset_b = 1'b1;
    mode_ce_b = 1'b0;
    #1 check(mode_out_b == 18'h15a5a, "DP16KD synchronous reset waits for the edge");
    bram_edge();
    check(mode_out_b == 18'h0, "DP16KD synchronous reset");
    bram_settle();
    mode_reset_b = 1'b0;
  endtask

  // multipliers: combinational, with the input and output registers on CLK0
  // as the multiplier wrapper sets them, and with all three stages on CLK1,
  // CE1 and RST1 with an asynchronous reset
  logic [17:0] mult_a = '0, mult_b = '0;
  logic mult_signed_a = 1'b0, mult_signed_b = 1'b0;
  logic mult_clk = 1'b0;
  logic [3:0] mult_enable = '0, mult_reset = '0;
  logic [35:0] mult_p [3];

  multiplier_under_test #(.INPUT_CLOCK("NONE"), .OUTPUT_CLOCK("NONE")) combinational (
    .clocks({4{mult_clk}}), .enables(mult_enable), .resets(mult_reset), .a(mult_a), .b(mult_b),
    .signed_a(mult_signed_a), .signed_b(mult_signed_b), .p(mult_p[0])
  );

  multiplier_under_test #(.INPUT_CLOCK("CLK0"), .OUTPUT_CLOCK("CLK0"), .RESETMODE("SYNC")) registered (
    .clocks({4{mult_clk}}), .enables(mult_enable), .resets(mult_reset), .a(mult_a), .b(mult_b),
    .signed_a(mult_signed_a), .signed_b(mult_signed_b), .p(mult_p[1])
  );

  multiplier_under_test #(.INPUT_CLOCK("CLK1"), .PIPELINE_CLOCK("CLK1"), .OUTPUT_CLOCK("CLK1"), .ENABLE("CE1"),
                          .RESET("RST1"), .RESETMODE("ASYNC")) pipelined (
    .clocks({4{mult_clk}}), .enables(mult_enable), .resets(mult_reset), .a(mult_a), .b(mult_b),
    .signed_a(mult_signed_a), .signed_b(mult_signed_b), .p(mult_p[2])
  );

  function automatic logic [35:0] signed_product(input logic [18:0] a, input logic [18:0] b);
    longint a_value, b_value;
    a_value = a[18] ? longint'($signed(a[17:0])) : longint'(a[17:0]);
    b_value = b[18] ? longint'($signed(b[17:0])) : longint'(b[17:0]);
    return 36'(a_value * b_value);
  endfunction

  task automatic test_multiplier();
    logic [18:0] a_stage [3], b_stage [3];
    logic [35:0] pipeline_stage [3], output_stage [3];
    logic [18:0] a_now, b_now;

    for (int i = 1; i < 3; i++) begin
      a_stage[i] = '0;
      b_stage[i] = '0;
      pipeline_stage[i] = '0;
      output_stage[i] = '0;
    end

    for (int trial = 0; trial < 4000; trial++) begin
      {mult_signed_a, mult_signed_b} = 2'(trial);
      mult_a = trial < 8 ? 18'h20000 : 18'($urandom);
      mult_b = trial < 8 ? (trial < 4 ? 18'h20000 : 18'h3ffff) : 18'($urandom);
      mult_enable = 4'($urandom) | 4'b1100;
      mult_reset = $urandom % 8 == 0 ? 4'($urandom) & 4'b0011 : 4'b0000;
      a_now = {mult_signed_a, mult_a};
      b_now = {mult_signed_b, mult_b};
      #1;
      if (mult_reset[1]) begin
        a_stage[2] = '0;
        b_stage[2] = '0;
        pipeline_stage[2] = '0;
        output_stage[2] = '0;
      end
      check(mult_p[0] == signed_product(a_now, b_now),
            $sformatf("MULT18X18D %h x %h signed %b%b", mult_a, mult_b, mult_signed_a, mult_signed_b));
      check(mult_p[1] == output_stage[1], "MULT18X18D registered on CLK0 before the edge");
      check(mult_p[2] == output_stage[2], "MULT18X18D pipelined on CLK1 before the edge");

      mult_clk = 1'b1;
      if (mult_reset[0]) begin
        a_stage[1] = '0;
        b_stage[1] = '0;
        output_stage[1] = '0;
      end else if (mult_enable[0]) begin
        output_stage[1] = signed_product(a_stage[1], b_stage[1]);
        a_stage[1] = a_now;
        b_stage[1] = b_now;
      end
      if (!mult_reset[1] && mult_enable[1]) begin
        output_stage[2] = pipeline_stage[2];
        pipeline_stage[2] = signed_product(a_stage[2], b_stage[2]);
        a_stage[2] = a_now;
        b_stage[2] = b_now;
      end
      #1;
      check(mult_p[1] == output_stage[1], "MULT18X18D registered on CLK0 after the edge");
      check(mult_p[2] == output_stage[2], "MULT18X18D pipelined on CLK1 after the edge");
      #2 mult_clk = 1'b0;
      #1;
    end
  endtask

  // ddr cells against the silicon views, with data changing at every quarter period
  logic ddr_clk = 1'b0;
  logic ddr_pad = 1'b0;
  logic ddr_rise = 1'b0, ddr_fall = 1'b0;
  logic device_q0, device_q1, silicon_rise, silicon_fall, device_out, silicon_out, delayed;

  IDDRX1F input_cell (.D(ddr_pad), .SCLK(ddr_clk), .RST(1'b0), .Q0(device_q0), .Q1(device_q1));
  ddr_in #(.WIDTH(1)) input_view (.clk(ddr_clk), .pad(ddr_pad), .rise_data(silicon_rise), .fall_data(silicon_fall));
  ODDRX1F output_cell (.SCLK(ddr_clk), .RST(1'b0), .D0(ddr_rise), .D1(ddr_fall), .Q(device_out));
  ddr_out #(.WIDTH(1)) output_view (.clk(ddr_clk), .rise_data(ddr_rise), .fall_data(ddr_fall), .pad(silicon_out));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) delay (.A(ddr_pad), .Z(delayed));

  task automatic test_ddr();
    logic rise_value = 1'b0, fall_value = 1'b0, launched_rise = 1'b0, launched_fall = 1'b0;
    logic [1:0] expected_samples;

    for (int cycle = 0; cycle < 400; cycle++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (quarter == 1 || quarter == 3) ddr_pad = 1'($urandom);
        if (quarter == 3) {ddr_rise, ddr_fall} = 2'($urandom);
        if (quarter == 0) begin
          expected_samples = {rise_value, fall_value};
          rise_value = ddr_pad;
          {launched_rise, launched_fall} = {ddr_rise, ddr_fall};
          ddr_clk = 1'b1;
        end
        if (quarter == 2) begin
          fall_value = ddr_pad;
          ddr_clk = 1'b0;
        end
        #1;
        check(device_q0 == silicon_rise && device_q1 == silicon_fall, "IDDRX1F against ddr_in");
        check(device_out == silicon_out, "ODDRX1F against ddr_out");
        check(delayed == ddr_pad, "DELAYG");
        if (cycle > 2) begin
          if (quarter == 0) check({device_q0, device_q1} == expected_samples, "IDDRX1F rise and fall samples");
          if (quarter == 0 || quarter == 1) check(device_out == launched_rise, "ODDRX1F D0 while SCLK is high");
          if (quarter == 2 || quarter == 3) check(device_out == launched_fall, "ODDRX1F D1 while SCLK is low");
        end
        #1;
      end
    end
  endtask

  initial begin
    #1;
    test_lut();
    test_flop();
    test_carry();
    test_dpr();
    test_bram();
    test_multiplier();
    test_ddr();
    if (errors == 0) $display("PASS cells: %0d checks", checks);
    else $display("FAIL cells: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule

module multiplier_under_test #(
  parameter INPUT_CLOCK = "NONE",
  parameter PIPELINE_CLOCK = "NONE",
  parameter OUTPUT_CLOCK = "NONE",
  parameter ENABLE = "CE0",
  parameter RESET = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input  logic [3:0]  clocks,
  input  logic [3:0]  enables,
  input  logic [3:0]  resets,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic        signed_a,
  input  logic        signed_b,
  output logic [35:0] p
);

  MULT18X18D #(
    .REG_INPUTA_CLK(INPUT_CLOCK), .REG_INPUTA_CE(ENABLE), .REG_INPUTA_RST(RESET),
    .REG_INPUTB_CLK(INPUT_CLOCK), .REG_INPUTB_CE(ENABLE), .REG_INPUTB_RST(RESET),
    .REG_PIPELINE_CLK(PIPELINE_CLOCK), .REG_PIPELINE_CE(ENABLE), .REG_PIPELINE_RST(RESET),
    .REG_OUTPUT_CLK(OUTPUT_CLOCK), .REG_OUTPUT_CE(ENABLE), .REG_OUTPUT_RST(RESET),
    .GSR("DISABLED"), .RESETMODE(RESETMODE)
  ) macro (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(clocks[3]), .CLK2(clocks[2]), .CLK1(clocks[1]), .CLK0(clocks[0]),
    .CE3(enables[3]), .CE2(enables[2]), .CE1(enables[1]), .CE0(enables[0]),
    .RST3(resets[3]), .RST2(resets[2]), .RST1(resets[1]), .RST0(resets[0]),
    .SRIA17(1'b0), .SRIA16(1'b0), .SRIA15(1'b0), .SRIA14(1'b0), .SRIA13(1'b0), .SRIA12(1'b0), .SRIA11(1'b0),
    .SRIA10(1'b0), .SRIA9(1'b0), .SRIA8(1'b0), .SRIA7(1'b0), .SRIA6(1'b0), .SRIA5(1'b0), .SRIA4(1'b0),
    .SRIA3(1'b0), .SRIA2(1'b0), .SRIA1(1'b0), .SRIA0(1'b0),
    .SRIB17(1'b0), .SRIB16(1'b0), .SRIB15(1'b0), .SRIB14(1'b0), .SRIB13(1'b0), .SRIB12(1'b0), .SRIB11(1'b0),
    .SRIB10(1'b0), .SRIB9(1'b0), .SRIB8(1'b0), .SRIB7(1'b0), .SRIB6(1'b0), .SRIB5(1'b0), .SRIB4(1'b0),
    .SRIB3(1'b0), .SRIB2(1'b0), .SRIB1(1'b0), .SRIB0(1'b0),
    .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(), .SROA11(), .SROA10(), .SROA9(),
    .SROA8(), .SROA7(), .SROA6(), .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(), .SROA0(),
    .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(), .SROB11(), .SROB10(), .SROB9(),
    .SROB8(), .SROB7(), .SROB6(), .SROB5(), .SROB4(), .SROB3(), .SROB2(), .SROB1(), .SROB0(),
    .ROA17(), .ROA16(), .ROA15(), .ROA14(), .ROA13(), .ROA12(), .ROA11(), .ROA10(), .ROA9(),
    .ROA8(), .ROA7(), .ROA6(), .ROA5(), .ROA4(), .ROA3(), .ROA2(), .ROA1(), .ROA0(),
    .ROB17(), .ROB16(), .ROB15(), .ROB14(), .ROB13(), .ROB12(), .ROB11(), .ROB10(), .ROB9(),
    .ROB8(), .ROB7(), .ROB6(), .ROB5(), .ROB4(), .ROB3(), .ROB2(), .ROB1(), .ROB0(),
    .ROC17(), .ROC16(), .ROC15(), .ROC14(), .ROC13(), .ROC12(), .ROC11(), .ROC10(), .ROC9(),
    .ROC8(), .ROC7(), .ROC6(), .ROC5(), .ROC4(), .ROC3(), .ROC2(), .ROC1(), .ROC0(),
    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]),
    .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
    .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
    .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]),
    .P2(p[2]), .P1(p[1]), .P0(p[0]), .SIGNEDP()
  );

endmodule
