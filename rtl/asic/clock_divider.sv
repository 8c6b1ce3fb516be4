// resetless so that it keeps toggling while its own domain is held in reset
module clock_divider #(
  parameter int DIVIDE = 16
) (
  input  logic clk,
  output logic divided_clk,
  output logic phase_enable
);

  localparam int COUNT_BITS = $clog2(DIVIDE);

  logic [COUNT_BITS-1:0] count;

  // power-up value for simulation and the device, since no reset reaches it
  initial count = '0;

  always_ff @(posedge clk) count <= count + 1'b1;

  assign divided_clk = count[COUNT_BITS-1];
  assign phase_enable = &count;

endmodule
