// behavioural view of the pad ring's output enable flops, one per pin
module io_enable_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  output logic [WIDTH-1:0] pad_enable
);

  // the start value stands for the configured value of the device, every buffer off
  initial pad_enable = '0;

  always_ff @(posedge clk) pad_enable <= {WIDTH{enable}};

endmodule
