// OFS1P3DX is the device's output flop, which nextpnr places in the I/O cell.
// An instance per bit also keeps yosys from merging the flops of pads that
// carry the same value, which would leave them in the fabric.
module io_out_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    OFS1P3DX launch (
      .D(data[i]),
      .SP(1'b1),
      .SCLK(clk),
      .CD(1'b0),
      .Q(pad[i])
    );
  end

endmodule
