// IFS1P3DX is the device's input flop, which nextpnr places in the I/O cell
module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] data
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    IFS1P3DX capture (
      .D(pad[i]),
      .SP(1'b1),
      .SCLK(clk),
      .CD(1'b0),
      .Q(data[i])
    );
  end

endmodule
