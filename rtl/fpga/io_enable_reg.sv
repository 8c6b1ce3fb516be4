// The flops hold the tristate control (high for off) that the buffer's T input takes. The
// inversion here and the one at the buffer in the device top cancel in synthesis, so each flop
// drives its T pin directly and nextpnr places it in that pin's I/O cell as the tristate
// register, which needs a flop of its own for every pin. The cell has one set and reset for its
// input, output and tristate flops, and the DQ pins' io_in_reg and io_out_reg have none, so these
// have none either. The preset form only makes them configure off.
module io_enable_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  output logic [WIDTH-1:0] pad_enable
);

  logic [WIDTH-1:0] tristate;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    OFS1P3BX launch (
      .D(!enable),
      .SP(1'b1),
      .SCLK(clk),
      .PD(1'b0),
      .Q(tristate[i])
    );
  end

  assign pad_enable = ~tristate;

endmodule
