// OFS1P3DX and OFS1P3BX are the device's output flops, which nextpnr places in the
// I/O cell. An instance per bit also keeps yosys from merging the flops of pads that
// carry the same value, which would leave them in the fabric. A bit that resets high
// uses the preset flop, so it also configures high.
module io_out_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_preset
      OFS1P3BX launch (
        .D(data[i]),
        .SP(1'b1),
        .SCLK(clk),
        .PD(!rst_n),
        .Q(pad[i])
      );
    end else begin : g_clear
      OFS1P3DX launch (
        .D(data[i]),
        .SP(1'b1),
        .SCLK(clk),
        .CD(!rst_n),
        .Q(pad[i])
      );
    end
  end

endmodule
