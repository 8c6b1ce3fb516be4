module ddr_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] rise_data,
  output logic [WIDTH-1:0] fall_data
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    IDDRX1F capture (
      .D(pad[i]),
      .SCLK(clk),
      .RST(1'b0),
      .Q0(rise_data[i]),
      .Q1(fall_data[i])
    );
  end

endmodule
