// behavioural view of the pad ring's output flop
module io_out_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] pad
);

  // the reset is held from power-up, which an event-driven simulator sees as no edge at all
  initial pad = RESET_VALUE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= RESET_VALUE;
    else pad <= data;
  end

endmodule
