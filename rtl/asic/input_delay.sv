// a wire on silicon, where the pad ring provides the receive skew
module input_delay #(
  parameter int WIDTH = 1,
  parameter int DELAY_STEPS = 0
) (
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] delayed
);

  assign delayed = pad;

endmodule
