`timescale 1ps / 1ps

module device_cells_tb;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      errors++;
      if (errors <= 20) $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // pll. With CLKI at fIN, fVCO = fIN / CLKI_DIV x CLKFB_DIV x the feedback
  // output's divider, each output runs at fVCO / its divider, the feedback
  // output's rising edges meet those of CLKI, and each other output lags it
  // by its CPHASE + FPHASE / 8 less the feedback output's, in VCO cycles.
  logic pll_input = 1'b0;

  always #20000 pll_input = !pll_input;

  logic [3:0] primary_out, shifted_out, secondary_out;
  logic [2:0] pll_lock;

  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(8), .CLKOP_DIV(15), .CLKOP_CPHASE(7), .FEEDBK_PATH("CLKOP")) primary (
    .CLKI(pll_input), .CLKFB(primary_out[0]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(primary_out[0]), .CLKOS(primary_out[1]), .CLKOS2(primary_out[2]),
    .CLKOS3(primary_out[3]), .LOCK(pll_lock[0]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5),
            .CLKOS_CPHASE(3), .CLKOS_FPHASE(7), .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(4),
            .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(25), .CLKOS3_CPHASE(0), .CLKOS3_FPHASE(4)) shifted (
    .CLKI(pll_input), .CLKFB(shifted_out[0]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(shifted_out[0]), .CLKOS(shifted_out[1]), .CLKOS2(shifted_out[2]),
    .CLKOS3(shifted_out[3]), .LOCK(pll_lock[1]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(12), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(1),
            .FEEDBK_PATH("CLKOS")) secondary (
    .CLKI(pll_input), .CLKFB(secondary_out[1]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(secondary_out[0]), .CLKOS(secondary_out[1]),
    .CLKOS2(secondary_out[2]), .CLKOS3(secondary_out[3]), .LOCK(pll_lock[2]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic [11:0] pll_outputs;
  real pll_rises [12][$];
  real input_rises [$];

  assign pll_outputs = {secondary_out, shifted_out, primary_out};

  always @(posedge pll_input) if (&pll_lock && input_rises.size() < 20) input_rises.push_back($realtime);

  for (genvar i = 0; i < 12; i++) begin : g_pll_edges
    always @(posedge pll_outputs[i]) if (&pll_lock && pll_rises[i].size() < 40) pll_rises[i].push_back($realtime);
  end

  // expected output periods in ps and lags behind the feedback output, from the settings above
  localparam real VCO_PERIOD [3] = '{1.0e6 / (25.0 / 5 * 8 * 15), 1.0e6 / (25.0 * 5 * 5), 1.0e6 / (25.0 * 4 * 6)};
  localparam int DIVIDES [12] = '{15, 0, 0, 0, 5, 5, 10, 25, 12, 6, 0, 0};
  localparam real LAGS [12] = '{0.0, 0.0, 0.0, 0.0, 0.0, 1.875, 2.0, -1.5, -1.0, 0.0, 0.0, 0.0};

  task automatic test_pll();
    real period, lag, reference, modulus, measured;
    int feedback;
    fork
      wait (&pll_lock);
      #100_000_000;
    join_any
    check(&pll_lock, $sformatf("EHXPLLL lock %b", pll_lock));
    if (!(&pll_lock)) return;
    #4_000_000;
    for (int i = 0; i < 12; i++) begin
      if (DIVIDES[i] == 0) begin
        check(pll_rises[i].size() == 0, $sformatf("EHXPLLL disabled output %0d stays low", i));
        continue;
      end
      period = (pll_rises[i][20] - pll_rises[i][0]) / 20;
      check(period > VCO_PERIOD[i / 4] * DIVIDES[i] - 0.5 && period < VCO_PERIOD[i / 4] * DIVIDES[i] + 0.5,
            $sformatf("EHXPLLL output %0d period %0.2f ps, %0.2f expected", i, period, VCO_PERIOD[i / 4] * DIVIDES[i]));
      // every output period here is a multiple of its feedback period, so the
      // lag is compared modulo the feedback period
      feedback = i / 4 == 2 ? 9 : 4 * (i / 4);
      reference = pll_rises[feedback][5];
      modulus = VCO_PERIOD[i / 4] * DIVIDES[feedback];
      lag = LAGS[i] * VCO_PERIOD[i / 4];
      while (lag < 0.0) lag += modulus;
      while (lag >= modulus - 0.5) lag -= modulus;
      foreach (pll_rises[i][k]) if (pll_rises[i][k] >= reference - 0.5) begin
        measured = pll_rises[i][k] - reference;
        while (measured >= modulus - 0.5) measured -= modulus;
        check(measured > lag - 0.5 && measured < lag + 0.5,
              $sformatf("EHXPLLL output %0d lags its feedback output by %0.2f ps, %0.2f expected", i, measured, lag));
        break;
      end
    end

    // the feedback outputs meet CLKI every phase detector period
    for (int p = 0; p < 3; p++) begin
      int hits = 0;
      feedback = p == 2 ? 9 : 4 * p;
      foreach (pll_rises[feedback][k]) foreach (input_rises[j])
        if (pll_rises[feedback][k] - input_rises[j] < 1.0 && input_rises[j] - pll_rises[feedback][k] < 1.0) hits++;
      check(hits >= 2, $sformatf("EHXPLLL %0d feedback output meets CLKI %0d times", p, hits));
    end
    check(primary.vco_mhz > 599.99 && primary.vco_mhz < 600.01, "EHXPLLL VCO of CLKOP feedback");
    check(secondary.vco_mhz > 599.99 && secondary.vco_mhz < 600.01, "EHXPLLL VCO of CLKOS feedback");
    check(shifted.phase_degrees[1] > 134.99 && shifted.phase_degrees[1] < 135.01, "EHXPLLL derived CLKOS phase");
  endtask

  // clock buffer: the enable is taken while the clock is low
  logic dcc_clock = 1'b0, dcc_enable = 1'b1, dcc_out;

  DCCA buffer (.CLKI(dcc_clock), .CE(dcc_enable), .CLKO(dcc_out));

  task automatic test_dcca();
    for (int cycle = 0; cycle < 200; cycle++) begin
      logic enabled;
      dcc_enable = 1'($urandom);
      enabled = dcc_enable;
      #1000 dcc_clock = 1'b1;
      #1 check(dcc_out == enabled, "DCCA passes the clock while enabled");
      dcc_enable = 1'($urandom);
      #1000 check(dcc_out == enabled, "DCCA keeps the high phase whole");
      dcc_clock = 1'b0;
      #1 check(dcc_out == 1'b0, "DCCA low with the clock");
    end
  endtask

  // bidirectional pad and fabric pad
  logic pad_data = 1'b0, pad_release = 1'b1, other_drive = 1'b0, other_value = 1'b0;
  logic bb_out, io_out, io_output_pad_value, io_registered_value;
  wire bb_pad, io_pad, io_output_pad, io_registered_pad;

  assign (weak0, weak1) bb_pad = other_drive ? other_value : 1'bz;
  assign (weak0, weak1) io_pad = other_drive ? other_value : 1'bz;

  BB pad (.I(pad_data), .T(pad_release), .O(bb_out), .B(bb_pad));
  TRELLIS_IO #(.DIR("BIDIR")) fabric_pad (.B(io_pad), .I(pad_data), .T(pad_release), .IOLDO(1'b0), .IOLTO(1'b0), .O(io_out));
  TRELLIS_IO #(.DIR("OUTPUT")) output_pad (.B(io_output_pad), .I(pad_data), .T(1'b1), .IOLDO(!pad_data), .IOLTO(1'b0),
                                           .O());
  TRELLIS_IO #(.DIR("OUTPUT"), .DATAMUX_OREG("IOLDO")) registered_pad (.B(io_registered_pad), .I(pad_data), .T(1'b0),
                                                                       .IOLDO(!pad_data), .IOLTO(1'b0), .O());

  // the floating test is made outside the task, where Verilator resolves the pad's enable
  logic bb_floating, io_floating;

  assign bb_floating = bb_pad === 1'bz;
  assign io_floating = io_pad === 1'bz;
  assign io_output_pad_value = io_output_pad;
  assign io_registered_value = io_registered_pad;

  task automatic test_pads();
    for (int trial = 0; trial < 200; trial++) begin
      {pad_data, pad_release, other_drive, other_value} = 4'($urandom);
      #1;
      if (!pad_release) begin
        check(bb_pad === pad_data && bb_out === pad_data, "BB drives I while T is low");
        check(io_pad === pad_data && io_out === pad_data, "TRELLIS_IO BIDIR drives I while T is low");
      end else if (other_drive) begin
        check(bb_pad === other_value && bb_out === other_value, "BB reads the pad while T is high");
        check(io_out === other_value, "TRELLIS_IO BIDIR reads the pad while T is high");
      end else begin
        check(bb_floating && io_floating, "BB and TRELLIS_IO release the pad while T is high");
      end
      check(io_output_pad_value === pad_data, "TRELLIS_IO OUTPUT drives I");
      check(io_registered_value === !pad_data, "TRELLIS_IO OUTPUT drives IOLDO with DATAMUX_OREG IOLDO");
    end
  endtask

  // i/o flops
  logic flop_clock = 1'b0, flop_d = 1'b0, flop_enable = 1'b0, flop_reset = 1'b0;
  logic [2:0] flop_q;

  IFS1P3DX input_flop (.D(flop_d), .SP(flop_enable), .SCLK(flop_clock), .CD(flop_reset), .Q(flop_q[0]));
  OFS1P3DX output_flop (.D(flop_d), .SP(flop_enable), .SCLK(flop_clock), .CD(flop_reset), .Q(flop_q[1]));
  OFS1P3BX preset_flop (.D(flop_d), .SP(flop_enable), .SCLK(flop_clock), .PD(flop_reset), .Q(flop_q[2]));

  task automatic test_io_flops();
    logic [2:0] expected = 3'b100;
    check(flop_q == expected, "I/O flops at their reset values after configuration");
    for (int cycle = 0; cycle < 400; cycle++) begin
      {flop_d, flop_enable} = 2'($urandom);
      flop_reset = $urandom % 6 == 0;
      #1;
      if (flop_reset) expected = 3'b100;
      check(flop_q == expected, "I/O flops asynchronous clear and preset");
      flop_clock = 1'b1;
      if (!flop_reset && flop_enable) expected = {3{flop_d}};
      #1 check(flop_q == expected, "I/O flops on the clock edge with SP");
      #2 flop_clock = 1'b0;
      #1;
    end
  endtask

  // slice halves against the fabric cell models: a LUT, a two-bit carry cell
  // split into its halves, and a 16 x 4 distributed RAM split into four RAM
  // halves and a RAMW, wired as nextpnr wires them
  localparam logic [15:0] COMB_INIT [4] = '{16'h6c3a, 16'h1e87, 16'h96aa, 16'hcafe};

  logic [3:0] comb_in0 = '0, comb_in1 = '0;
  logic comb_carry_in = 1'b0;
  logic lut_reference, lut_packed, carry_middle, carry_out, reference_carry;
  logic [1:0] sum_packed, sum_reference;

  LUT4 #(.INIT(COMB_INIT[3])) lut (.A(comb_in0[0]), .B(comb_in0[1]), .C(comb_in0[2]), .D(comb_in0[3]), .Z(lut_reference));
  TRELLIS_COMB #(.INITVAL(COMB_INIT[3])) logic_half (
    .A(comb_in0[0]), .B(comb_in0[1]), .C(comb_in0[2]), .D(comb_in0[3]), .FCI(1'b0), .WD(1'b0), .WAD0(1'b0),
    .WAD1(1'b0), .WAD2(1'b0), .WAD3(1'b0), .WRE(1'b0), .WCK(1'b0), .F(lut_packed), .FCO()
  );

  CCU2C #(.INIT0(COMB_INIT[0]), .INIT1(COMB_INIT[1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_reference (
    .CIN(comb_carry_in), .A0(comb_in0[0]), .B0(comb_in0[1]), .C0(comb_in0[2]), .D0(comb_in0[3]),
    .A1(comb_in1[0]), .B1(comb_in1[1]), .C1(comb_in1[2]), .D1(comb_in1[3]), .S0(sum_reference[0]),
    .S1(sum_reference[1]), .COUT(reference_carry)
  );

  TRELLIS_COMB #(.MODE("CCU2"), .INITVAL(COMB_INIT[0])) carry_half0 (
    .A(comb_in0[0]), .B(comb_in0[1]), .C(comb_in0[2]), .D(comb_in0[3]), .FCI(comb_carry_in), .WD(1'b0),
    .WAD0(1'b0), .WAD1(1'b0), .WAD2(1'b0), .WAD3(1'b0), .WRE(1'b0), .WCK(1'b0), .F(sum_packed[0]), .FCO(carry_middle)
  );

  TRELLIS_COMB #(.MODE("CCU2"), .INITVAL(COMB_INIT[1])) carry_half1 (
    .A(comb_in1[0]), .B(comb_in1[1]), .C(comb_in1[2]), .D(comb_in1[3]), .FCI(carry_middle), .WD(1'b0),
    .WAD0(1'b0), .WAD1(1'b0), .WAD2(1'b0), .WAD3(1'b0), .WRE(1'b0), .WCK(1'b0), .F(sum_packed[1]), .FCO(carry_out)
  );

  task automatic test_comb();
    for (int value = 0; value < 512; value++) begin
      {comb_carry_in, comb_in1, comb_in0} = 9'(value);
      #1;
      check(lut_packed == lut_reference, "TRELLIS_COMB LOGIC against LUT4");
      check(sum_packed == sum_reference && carry_out == reference_carry, "TRELLIS_COMB CCU2 halves against CCU2C");
    end
  endtask

  logic ram_clock = 1'b0, ram_write = 1'b0;
  logic [3:0] ram_write_address = '0, ram_read_address = '0, ram_data = '0, ram_reference, ram_packed;
  logic [3:0] write_address_lines, write_data_lines;

  TRELLIS_DPR16X4 #(.INITVAL(64'h0)) ram_reference_cell (
    .DI(ram_data), .WAD(ram_write_address), .WRE(ram_write), .WCK(ram_clock), .RAD(ram_read_address), .DO(ram_reference)
  );

  TRELLIS_RAMW ram_write_port (
    .A0(ram_write_address[3]), .B0(ram_write_address[1]), .C0(ram_write_address[2]), .D0(ram_write_address[0]),
    .A1(ram_data[1]), .B1(ram_data[3]), .C1(ram_data[0]), .D1(ram_data[2]),
    .WADO0(write_address_lines[0]), .WADO1(write_address_lines[1]), .WADO2(write_address_lines[2]),
    .WADO3(write_address_lines[3]), .WDO0(write_data_lines[0]), .WDO1(write_data_lines[1]), .WDO2(write_data_lines[2]),
    .WDO3(write_data_lines[3])
  );

  for (genvar i = 0; i < 4; i++) begin : g_ram_half
    TRELLIS_COMB #(.MODE("DPRAM")) half (
      .A(ram_read_address[3]), .B(ram_read_address[1]), .C(ram_read_address[2]), .D(ram_read_address[0]),
      .FCI(1'b0), .WD(write_data_lines[i]), .WAD0(write_address_lines[0]), .WAD1(write_address_lines[1]),
      .WAD2(write_address_lines[2]), .WAD3(write_address_lines[3]), .WRE(ram_write), .WCK(ram_clock),
      .F(ram_packed[i]), .FCO()
    );
  end

  task automatic test_distributed_ram();
    for (int cycle = 0; cycle < 600; cycle++) begin
      {ram_write, ram_write_address, ram_data, ram_read_address} = 13'($urandom);
      #1 check(ram_packed == ram_reference, "TRELLIS_COMB DPRAM and TRELLIS_RAMW against TRELLIS_DPR16X4");
      ram_clock = 1'b1;
      #1 check(ram_packed == ram_reference, "TRELLIS_COMB DPRAM after the write edge");
      ram_read_address = ram_write_address;
      #1 check(ram_packed == ram_reference, "TRELLIS_COMB DPRAM read of the written word");
      #2 ram_clock = 1'b0;
      #1;
    end
  endtask

  // i/o logic against the DDR cells and a reference flop
  logic io_clock = 1'b0, ddr_pad = 1'b0, io_reset = 1'b0, io_rise = 1'b0, io_fall = 1'b0, io_enable = 1'b1;
  logic cell_q0, cell_q1, cell_out, logic_q0, logic_q1, logic_out, logic_delayed;
  logic registered_in, registered_out, registered_tristate, simple_in, simple_out;

  IDDRX1F input_cell (.D(ddr_pad), .SCLK(io_clock), .RST(io_reset), .Q0(cell_q0), .Q1(cell_q1));
  ODDRX1F output_cell (.SCLK(io_clock), .RST(io_reset), .D0(io_rise), .D1(io_fall), .Q(cell_out));

  IOLOGIC #(.MODE("IDDRX1_ODDRX1"), .LSRIMUX("LSRMUX"), .LSROMUX("LSRMUX"), .DELAY_DEL_VALUE(80)) ddr_logic (
    .CLK(io_clock), .CE(1'b1), .LSR(io_reset), .PADDI(ddr_pad), .DI(logic_delayed), .DIRECTION(1'b0), .LOADN(1'b0),
    .MOVE(1'b0), .TXDATA0(io_rise), .TXDATA1(io_fall), .INDD(logic_delayed), .INFF(), .IOLDO(logic_out),
    .TSDATA0(1'b0), .IOLTO(), .RXDATA0(logic_q0), .RXDATA1(logic_q1)
  );

  IOLOGIC #(.MODE("IREG_OREG"), .CEMUX("CE"), .CEIMUX("CEMUX"), .CEOMUX("CEMUX"), .LSRIMUX("LSRMUX"),
            .LSROMUX("LSRMUX"), .FF_INREGMODE("FF"), .OUTREG_OUTREGMODE("FF"), .OUTREG_REGSET("SET"),
            .TSREG_OUTREGMODE("FF"), .TSREG_REGSET("SET")) register_logic (
    .CLK(io_clock), .CE(io_enable), .LSR(io_reset), .PADDI(ddr_pad), .DI(ddr_pad), .DIRECTION(1'b0), .LOADN(1'b0),
    .MOVE(1'b0), .TXDATA0(io_rise), .TXDATA1(1'b0), .TSDATA0(io_fall), .INDD(), .INFF(registered_in),
    .IOLDO(registered_out), .IOLTO(registered_tristate), .RXDATA0(), .RXDATA1()
  );

  SIOLOGIC #(.MODE("IREG_OREG"), .FF_INREGMODE("FF"), .OUTREG_OUTREGMODE("FF")) simple_logic (
    .CLK(io_clock), .CE(1'b1), .LSR(1'b0), .PADDI(ddr_pad), .DI(ddr_pad), .DIRECTION(1'b0), .LOADN(1'b0), .MOVE(1'b0),
    .TXDATA0(io_rise), .INDD(), .INFF(simple_in), .IOLDO(simple_out)
  );

  task automatic test_io_logic();
    logic expected_in = 1'b0, expected_out = 1'b1, expected_tristate = 1'b1;
    logic expected_simple_in = 1'b0, expected_simple_out = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (quarter == 1 || quarter == 3) ddr_pad = 1'($urandom);
        if (quarter == 3) begin
          {io_rise, io_fall, io_enable} = 3'($urandom);
          io_reset = $urandom % 16 == 0;
          if (io_reset) begin
            expected_in = 1'b0;
            expected_out = 1'b1;
            expected_tristate = 1'b1;
          end
        end
        if (quarter == 0) begin
          if (!io_reset && io_enable) {expected_in, expected_out, expected_tristate} = {ddr_pad, io_rise, io_fall};
          {expected_simple_in, expected_simple_out} = {ddr_pad, io_rise};
          io_clock = 1'b1;
        end
        if (quarter == 2) io_clock = 1'b0;
        #1;
        check(logic_q0 == cell_q0 && logic_q1 == cell_q1, "IOLOGIC IDDRX1 against IDDRX1F");
        check(logic_out == cell_out, "IOLOGIC ODDRX1 against ODDRX1F");
        check(logic_delayed == ddr_pad, "IOLOGIC input delay as a wire");
        check(registered_in == expected_in && registered_out == expected_out, "IOLOGIC IREG_OREG flops");
        check(registered_tristate == expected_tristate, "IOLOGIC tristate flop");
        check(simple_in == expected_simple_in && simple_out == expected_simple_out, "SIOLOGIC IREG_OREG flops");
        #1;
      end
    end
  endtask

  initial begin
    #1;
    fork
      test_pll();
      begin
        test_dcca();
        test_pads();
        test_io_flops();
        test_comb();
        test_distributed_ram();
        test_io_logic();
      end
    join
    if (errors == 0) $display("PASS device cells: %0d checks", checks);
    else $display("FAIL device cells: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
