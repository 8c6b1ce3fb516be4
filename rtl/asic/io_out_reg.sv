// behavioural view of the pad ring's output flop
module io_out_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] pad
);

  always_ff @(posedge clk) pad <= data;

endmodule
