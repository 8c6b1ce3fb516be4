// behavioural view of the pad ring's input flop
module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] data
);

  always_ff @(posedge clk) data <= pad;

endmodule
