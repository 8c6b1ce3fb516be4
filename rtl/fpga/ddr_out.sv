module ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rise_data,
  input  logic [WIDTH-1:0] fall_data,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F drive (
      .SCLK(clk),
      .RST(1'b0),
      .D0(rise_data[i]),
      .D1(fall_data[i]),
      .Q(pad[i])
    );
  end

endmodule
