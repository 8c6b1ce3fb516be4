`timescale 1ps / 1ps

// models of the device cells that only the FPGA top and the routed netlist
// contain: the PLL, the clock buffer, the bidirectional pad and the I/O flops
// of the device views, and the cells that nextpnr packs the netlist into.
// The fabric and block cells they share with the synthesized netlist are in
// flow/netlist_cells.sv. Each model stops the build on a setting that it does
// not model.

// PLL. The frequency limits are those of the ECP5 and ECP5-5G Family Data
// Sheet, section sysCLOCK PLL Timing: input 8 to 400 MHz, phase detector
// 3.125 to 400 MHz, VCO 400 to 800 MHz, outputs 3.125 to 400 MHz. The
// feedback output is aligned with CLKI, and every other output lags it by the
// difference of their CPHASE + FPHASE / 8 settings in VCO cycles. LOCK rises
// after the lock time (plusarg pll_lock_us, 10 us unless set) once CLKFB has
// been seen running at the feedback output's period. The lock time is a
// simulation figure, not the device's.
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam real INPUT_MIN_MHZ = 8.0;
  localparam real INPUT_MAX_MHZ = 400.0;
  localparam real PFD_MIN_MHZ = 3.125;
  localparam real PFD_MAX_MHZ = 400.0;
  localparam real VCO_MIN_MHZ = 400.0;
  localparam real VCO_MAX_MHZ = 800.0;
  localparam real OUTPUT_MIN_MHZ = 3.125;
  localparam real OUTPUT_MAX_MHZ = 400.0;

  localparam int DIVIDE [4] = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  localparam int COARSE [4] = '{CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE};
  localparam int FINE [4] = '{CLKOP_FPHASE, CLKOS_FPHASE, CLKOS2_FPHASE, CLKOS3_FPHASE};
  localparam bit [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                  CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  localparam int FEEDBACK_PATH = FEEDBK_PATH == "CLKOP" ? 0 : FEEDBK_PATH == "CLKOS" ? 1 :
                                 FEEDBK_PATH == "CLKOS2" ? 2 : FEEDBK_PATH == "CLKOS3" ? 3 : -1;
  localparam int FEEDBACK = FEEDBACK_PATH < 0 ? 0 : FEEDBACK_PATH;

  function automatic bit dividers_legal();
    for (int k = 0; k < 4; k++)
      if (DIVIDE[k] < 1 || DIVIDE[k] > 128 || COARSE[k] < 0 || COARSE[k] > 127 || FINE[k] < 0 || FINE[k] > 7)
        return 1'b0;
    return CLKI_DIV >= 1 && CLKI_DIV <= 128 && CLKFB_DIV >= 1 && CLKFB_DIV <= 128;
  endfunction

  if (FEEDBACK_PATH < 0 || !dividers_legal() || PLLRST_ENA != "DISABLED" || STDBY_ENABLE != "DISABLED" ||
      DPHASE_SOURCE != "DISABLED" || INTFB_WAKE != "DISABLED" || OUTDIVIDER_MUXA != "DIVA" ||
      OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD") begin : g_unsupported
    $error("EHXPLLL: setting not modelled");
  end

  // derived figures, read by the PLL check
  real input_mhz = 0.0;
  real pfd_mhz = 0.0;
  real vco_mhz = 0.0;
  real output_mhz [4] = '{0.0, 0.0, 0.0, 0.0};
  real phase_degrees [4] = '{0.0, 0.0, 0.0, 0.0};
  real period_ps [4] = '{0.0, 0.0, 0.0, 0.0};
  real offset_ps [4] = '{0.0, 0.0, 0.0, 0.0};
  int range_errors = 0;
  bit derived = 1'b0;
  bit running = 1'b0;
  real anchor_ps = 0.0;

  logic [3:0] outputs;

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = outputs;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = outputs[FEEDBACK];

  function automatic void range_check(input string what, input real value, input real low, input real high);
    if (value < low || value > high) begin
      range_errors++;
      $error("EHXPLLL %m: %s %0.3f MHz outside %0.3f to %0.3f MHz", what, value, low, high);
    end
  endfunction

  // phase of each output against the feedback output, in VCO cycles and then
  // in degrees of that output, from 0 up to one output period
  function automatic void derive(input real input_period_ps);
    real vco_period_ps, shift;
    input_mhz = 1.0e6 / input_period_ps;
    pfd_mhz = input_mhz / CLKI_DIV;
    vco_mhz = pfd_mhz * CLKFB_DIV * DIVIDE[FEEDBACK];
    vco_period_ps = 1.0e6 / vco_mhz;
    range_check("input", input_mhz, INPUT_MIN_MHZ, INPUT_MAX_MHZ);
    range_check("phase detector", pfd_mhz, PFD_MIN_MHZ, PFD_MAX_MHZ);
    range_check("VCO", vco_mhz, VCO_MIN_MHZ, VCO_MAX_MHZ);
    for (int k = 0; k < 4; k++) begin
      output_mhz[k] = vco_mhz / DIVIDE[k];
      period_ps[k] = vco_period_ps * DIVIDE[k];
      shift = (COARSE[k] + FINE[k] / 8.0) - (COARSE[FEEDBACK] + FINE[FEEDBACK] / 8.0);
      while (shift < 0.0) shift += DIVIDE[k];
      while (shift >= DIVIDE[k]) shift -= DIVIDE[k];
      offset_ps[k] = shift * vco_period_ps;
      phase_degrees[k] = 360.0 * shift / DIVIDE[k];
      if (ENABLED[k]) range_check($sformatf("output %0d", k), output_mhz[k], OUTPUT_MIN_MHZ, OUTPUT_MAX_MHZ);
    end
    derived = 1'b1;
  endfunction

  // input period from two matching periods, then the outputs from the next CLKI edge
  real lock_time_ps = 10.0e6;

  initial begin
    real edges [3];
    int value;
    if ($value$plusargs("pll_lock_us=%d", value)) lock_time_ps = value * 1.0e6;
    LOCK = 1'b0;
    do begin
      for (int i = 0; i < 3; i++) begin
        @(posedge CLKI);
        edges[i] = $realtime;
      end
    end while ((edges[2] - edges[1]) - (edges[1] - edges[0]) > 1.0 ||
               (edges[1] - edges[0]) - (edges[2] - edges[1]) > 1.0);
    derive(edges[2] - edges[1]);
    @(posedge CLKI);
    anchor_ps = $realtime;
    running = range_errors == 0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_output
    if (ENABLED[k] || k == FEEDBACK) begin : g_running
      logic clock = 1'b0;

      initial begin
        longint half;
        real edge_ps;
        wait (running);
        half = 0;
        forever begin
          edge_ps = anchor_ps + offset_ps[k] + half * period_ps[k] / 2.0;
          if (edge_ps > $realtime) #(edge_ps - $realtime);
          clock = half % 2 == 0;
          half++;
        end
      end

      assign outputs[k] = clock;
    end else begin : g_stopped
      assign outputs[k] = 1'b0;
    end
  end

  // lock once the feedback input follows the feedback output
  initial begin
    real first, second;
    wait (running);
    #(lock_time_ps);
    @(posedge CLKFB);
    first = $realtime;
    @(posedge CLKFB);
    second = $realtime;
    if ((second - first) - period_ps[FEEDBACK] > 1.0 || period_ps[FEEDBACK] - (second - first) > 1.0)
      $error("EHXPLLL %m: CLKFB period %0.1f ps, the feedback output runs at %0.1f ps", second - first,
             period_ps[FEEDBACK]);
    else
      LOCK = 1'b1;
  end

endmodule

// global clock buffer. The enable is taken while the clock is low, so the
// output never carries a shortened pulse.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable = 1'b1;

  always @(CLKI or CE) if (!CLKI) enable = CE;

  assign CLKO = CLKI && enable;

endmodule

// bidirectional pad: T high releases the pad, O always reads it
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// input and output flops of the I/O cell, with clock enable and an
// asynchronous clear (DX) or preset (BX); each starts at its reset value
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

// packed cells of the routed netlist. tb/device/routed_netlist.py ties every
// unconnected input to its inactive level, renames the dotted I/O logic
// settings with underscores and folds the constant-input settings of the
// block RAMs and multipliers into their connections, so these models and the
// DP16KD, MULT18X18D and TRELLIS_FF models see plain nets.

// one half of a slice: a LUT4, one bit of carry chain, or one bit column of a
// 16 x 4 distributed RAM whose write address and data come from a
// TRELLIS_RAMW. RAMW_BLOCK marks a LUT taken by the RAMW and has no function.
module TRELLIS_COMB #(
  parameter MODE = "LOGIC",
  parameter logic [15:0] INITVAL = 16'h0000,
  parameter CCU2_INJECT1 = "NO",
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE"
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  input  logic FCI,
  input  logic WD,
  input  logic WAD0,
  input  logic WAD1,
  input  logic WAD2,
  input  logic WAD3,
  input  logic WRE,
  input  logic WCK,
  output logic F,
  output logic FCO
);

  localparam bit CARRY = MODE == "CCU2";
  localparam bit RAM = MODE == "DPRAM";

  // a carry cell injecting 1 is modelled only where nextpnr uses it, as a
  // pass-through of the carry whose sum is not read
  if (!(MODE inside {"LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK"}) || WCKMUX != "WCK" || WREMUX != "WRE" ||
      (CCU2_INJECT1 != "NO" && !(CCU2_INJECT1 == "YES" && INITVAL == 16'hFFFF))) begin : g_unsupported
    $error("TRELLIS_COMB: setting not modelled");
  end

  logic [15:0] memory = INITVAL;
  logic lut;

  assign lut = RAM ? memory[{D, C, B, A}] : INITVAL[{D, C, B, A}];
  assign F = CARRY ? lut ^ FCI : lut;
  assign FCO = lut ? FCI : INITVAL[{B, A}];

  if (RAM) begin : g_write
    always @(posedge WCK) if (WRE) memory[{WAD3, WAD2, WAD1, WAD0}] <= WD;
  end

endmodule

// write port of a distributed RAM. The address pins reach WADO in order;
// the data pins are wired so that the RAM's data bit i on C1, A1, D1, B1
// arrives as WDO i, as nextpnr places them.
module TRELLIS_RAMW (
  input  logic A0,
  input  logic B0,
  input  logic C0,
  input  logic D0,
  input  logic A1,
  input  logic B1,
  input  logic C1,
  input  logic D1,
  output logic WADO0,
  output logic WADO1,
  output logic WADO2,
  output logic WADO3,
  output logic WDO0,
  output logic WDO1,
  output logic WDO2,
  output logic WDO3
);

  assign {WADO3, WADO2, WADO1, WADO0} = {D0, C0, B0, A0};
  assign {WDO3, WDO2, WDO1, WDO0} = {B1, D1, A1, C1};

endmodule

// pad. The output and its enable come from the fabric (I, T) unless a DATAMUX
// or TRIMUX setting selects the I/O logic (IOLDO, IOLTO). T high releases a
// bidirectional pad.
module TRELLIS_IO #(
  parameter DIR = "INPUT",
  parameter DATAMUX_OREG = "PADDO",
  parameter DATAMUX_ODDR = "PADDO",
  parameter DATAMUX_MDDR = "PADDO",
  parameter TRIMUX_TSREG = "PADDT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  input  logic IOLDO,
  input  logic IOLTO,
  output logic O
);

  localparam bit DATA_FROM_IOLOGIC = DATAMUX_OREG == "IOLDO" || DATAMUX_ODDR == "IOLDO" || DATAMUX_MDDR == "IOLDO";
  localparam bit ENABLE_FROM_IOLOGIC = TRIMUX_TSREG == "IOLTO";

  if (!(DIR inside {"INPUT", "OUTPUT", "BIDIR"})) begin : g_unsupported
    $error("TRELLIS_IO: setting not modelled");
  end

  logic data, released;

  assign data = DATA_FROM_IOLOGIC ? IOLDO : I;
  assign released = ENABLE_FROM_IOLOGIC ? IOLTO : T;

  if (DIR == "OUTPUT") begin : g_output
    assign B = data;
    assign O = data;
  end else if (DIR == "BIDIR") begin : g_bidirectional
    assign B = released ? 1'bz : data;
    assign O = B;
  end else begin : g_input
    assign O = B;
  end

endmodule

// the pad as the routed netlist uses it, where an input or output pad meets a
// port of that direction rather than an inout; tb/device/routed_netlist.py
// picks the model by DIR
module TRELLIS_IO_INPUT #(
  parameter DIR = "INPUT"
) (
  input  logic B,
  output logic O
);

  if (DIR != "INPUT") begin : g_unsupported
    $error("TRELLIS_IO_INPUT: setting not modelled");
  end

  assign O = B;

endmodule

module TRELLIS_IO_OUTPUT #(
  parameter DIR = "OUTPUT",
  parameter DATAMUX_OREG = "PADDO",
  parameter DATAMUX_ODDR = "PADDO",
  parameter DATAMUX_MDDR = "PADDO",
  parameter TRIMUX_TSREG = "PADDT"
) (
  output logic B,
  input  logic I,
  input  logic T,
  input  logic IOLDO,
  input  logic IOLTO
);

  if (DIR != "OUTPUT" || TRIMUX_TSREG != "PADDT") begin : g_unsupported
    $error("TRELLIS_IO_OUTPUT: setting not modelled");
  end

  assign B = DATAMUX_OREG == "IOLDO" || DATAMUX_ODDR == "IOLDO" || DATAMUX_MDDR == "IOLDO" ? IOLDO : I;

endmodule

// i/o logic: an input and an output flop (IREG_OREG) or the X1 DDR pair
// (IDDRX1_ODDRX1, with the edge order of IDDRX1F and ODDRX1F), and in
// IREG_OREG a tristate flop on the output side's enable and reset. The input
// delay is a wire, as DELAYG is.
module iologic_core #(
  parameter MODE = "NONE",
  parameter SRMODE = "ASYNC",
  parameter CEMUX = "CE",
  parameter CEIMUX = "1",
  parameter CEOMUX = "1",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter LSRIMUX = "0",
  parameter LSROMUX = "0",
  parameter FF_INREGMODE = "NONE",
  parameter FF_REGSET = "RESET",
  parameter OUTREG_OUTREGMODE = "NONE",
  parameter OUTREG_REGSET = "RESET",
  parameter TSREG_OUTREGMODE = "NONE",
  parameter TSREG_REGSET = "RESET"
) (
  input  logic CLK,
  input  logic CE,
  input  logic LSR,
  input  logic DI,
  input  logic TXDATA0,
  input  logic TXDATA1,
  input  logic TSDATA0,
  output logic INFF,
  output logic IOLDO,
  output logic IOLTO,
  output logic RXDATA0,
  output logic RXDATA1
);

  if (!(MODE inside {"NONE", "IREG_OREG", "IDDRX1_ODDRX1"}) || !(SRMODE inside {"ASYNC", "LSR_OVER_CE"}) ||
      !(CEMUX inside {"CE", "INV"}) || !(CEIMUX inside {"1", "CEMUX"}) || !(CEOMUX inside {"1", "CEMUX"}) ||
      CLKIMUX != "CLK" || CLKOMUX != "CLK" || !(LSRMUX inside {"LSR", "INV"}) ||
      !(LSRIMUX inside {"0", "LSRMUX"}) || !(LSROMUX inside {"0", "LSRMUX"}) ||
      !(FF_INREGMODE inside {"NONE", "FF"}) || !(OUTREG_OUTREGMODE inside {"NONE", "FF"}) ||
      !(TSREG_OUTREGMODE inside {"NONE", "FF"}) || MODE == "IDDRX1_ODDRX1" && TSREG_OUTREGMODE != "NONE") begin : g_unsupported
    $error("IOLOGIC: setting not modelled");
  end

  logic enable, reset, input_enable, output_enable, input_reset, output_reset;

  assign enable = CEMUX == "INV" ? !CE : CE;
  assign reset = LSRMUX == "INV" ? !LSR : LSR;
  assign input_enable = CEIMUX == "1" || enable;
  assign output_enable = CEOMUX == "1" || enable;
  assign input_reset = LSRIMUX == "LSRMUX" && reset;
  assign output_reset = LSROMUX == "LSRMUX" && reset;

  if (MODE == "IDDRX1_ODDRX1") begin : g_ddr
    IDDRX1F capture (.D(DI), .SCLK(CLK), .RST(input_reset), .Q0(RXDATA0), .Q1(RXDATA1));
    ODDRX1F drive (.SCLK(CLK), .RST(output_reset), .D0(TXDATA0), .D1(TXDATA1), .Q(IOLDO));
    assign INFF = 1'b0;
    assign IOLTO = TSDATA0;
  end else begin : g_registers
    logic input_flop = FF_REGSET == "SET";
    logic output_flop = OUTREG_REGSET == "SET";
    logic tristate_flop = TSREG_REGSET == "SET";

    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge CLK or posedge input_reset) begin
        if (input_reset) input_flop <= FF_REGSET == "SET";
        else if (input_enable) input_flop <= DI;
      end

      always @(posedge CLK or posedge output_reset) begin
        if (output_reset) output_flop <= OUTREG_REGSET == "SET";
        else if (output_enable) output_flop <= TXDATA0;
      end

      always @(posedge CLK or posedge output_reset) begin
        if (output_reset) tristate_flop <= TSREG_REGSET == "SET";
        else if (output_enable) tristate_flop <= TSDATA0;
      end
    end else begin : g_sync
      always @(posedge CLK) begin
        if (input_reset) input_flop <= FF_REGSET == "SET";
        else if (input_enable) input_flop <= DI;
      end

      always @(posedge CLK) begin
        if (output_reset) output_flop <= OUTREG_REGSET == "SET";
        else if (output_enable) output_flop <= TXDATA0;
      end

      always @(posedge CLK) begin
        if (output_reset) tristate_flop <= TSREG_REGSET == "SET";
        else if (output_enable) tristate_flop <= TSDATA0;
      end
    end

    assign INFF = FF_INREGMODE == "FF" ? input_flop : 1'b0;
    assign IOLDO = OUTREG_OUTREGMODE == "FF" ? output_flop : TXDATA0;
    assign IOLTO = TSREG_OUTREGMODE == "FF" ? tristate_flop : TSDATA0;
    assign RXDATA0 = 1'b0;
    assign RXDATA1 = 1'b0;
  end

endmodule

module IOLOGIC #(
  parameter MODE = "NONE",
  parameter SRMODE = "ASYNC",
  parameter CEMUX = "CE",
  parameter CEIMUX = "1",
  parameter CEOMUX = "1",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter LSRIMUX = "0",
  parameter LSROMUX = "0",
  parameter FF_INREGMODE = "NONE",
  parameter FF_REGSET = "RESET",
  parameter OUTREG_OUTREGMODE = "NONE",
  parameter OUTREG_REGSET = "RESET",
  parameter TSREG_OUTREGMODE = "NONE",
  parameter TSREG_REGSET = "RESET",
  parameter int DELAY_DEL_VALUE = 0
) (
  input  logic CLK,
  input  logic CE,
  input  logic LSR,
  input  logic PADDI,
  input  logic DI,
  input  logic DIRECTION,
  input  logic LOADN,
  input  logic MOVE,
  input  logic TXDATA0,
  input  logic TXDATA1,
  input  logic TSDATA0,
  output logic INDD,
  output logic INFF,
  output logic IOLDO,
  output logic IOLTO,
  output logic RXDATA0,
  output logic RXDATA1
);

  assign INDD = PADDI;

  iologic_core #(
    .MODE(MODE), .SRMODE(SRMODE), .CEMUX(CEMUX), .CEIMUX(CEIMUX), .CEOMUX(CEOMUX), .CLKIMUX(CLKIMUX),
    .CLKOMUX(CLKOMUX), .LSRMUX(LSRMUX), .LSRIMUX(LSRIMUX), .LSROMUX(LSROMUX), .FF_INREGMODE(FF_INREGMODE),
    .FF_REGSET(FF_REGSET), .OUTREG_OUTREGMODE(OUTREG_OUTREGMODE), .OUTREG_REGSET(OUTREG_REGSET),
    .TSREG_OUTREGMODE(TSREG_OUTREGMODE), .TSREG_REGSET(TSREG_REGSET)
  ) core (
    .CLK, .CE, .LSR, .DI, .TXDATA0, .TXDATA1, .TSDATA0, .INFF, .IOLDO, .IOLTO, .RXDATA0, .RXDATA1
  );

endmodule

// the simpler i/o logic of the top and bottom banks, without DDR
module SIOLOGIC #(
  parameter MODE = "NONE",
  parameter SRMODE = "ASYNC",
  parameter CEMUX = "CE",
  parameter CEIMUX = "1",
  parameter CEOMUX = "1",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter LSRIMUX = "0",
  parameter LSROMUX = "0",
  parameter FF_INREGMODE = "NONE",
  parameter FF_REGSET = "RESET",
  parameter OUTREG_OUTREGMODE = "NONE",
  parameter OUTREG_REGSET = "RESET",
  parameter int DELAY_DEL_VALUE = 0
) (
  input  logic CLK,
  input  logic CE,
  input  logic LSR,
  input  logic PADDI,
  input  logic DI,
  input  logic DIRECTION,
  input  logic LOADN,
  input  logic MOVE,
  input  logic TXDATA0,
  output logic INDD,
  output logic INFF,
  output logic IOLDO
);

  if (MODE == "IDDRX1_ODDRX1") begin : g_unsupported
    $error("SIOLOGIC: DDR mode not modelled");
  end

  assign INDD = PADDI;

  iologic_core #(
    .MODE(MODE), .SRMODE(SRMODE), .CEMUX(CEMUX), .CEIMUX(CEIMUX), .CEOMUX(CEOMUX), .CLKIMUX(CLKIMUX),
    .CLKOMUX(CLKOMUX), .LSRMUX(LSRMUX), .LSRIMUX(LSRIMUX), .LSROMUX(LSROMUX), .FF_INREGMODE(FF_INREGMODE),
    .FF_REGSET(FF_REGSET), .OUTREG_OUTREGMODE(OUTREG_OUTREGMODE), .OUTREG_REGSET(OUTREG_REGSET)
  ) core (
    .CLK, .CE, .LSR, .DI, .TXDATA0, .TXDATA1(1'b0), .TSDATA0(1'b0), .INFF, .IOLDO, .IOLTO(), .RXDATA0(),
    .RXDATA1()
  );

endmodule
