// nextpnr times a DCCA output as a separate clock and leaves the paths into it
// unchecked, so the gate passes the clock through and every register behind it
// takes the same enable as its clock enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
