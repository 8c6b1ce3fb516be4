// behavioural view of the pad ring's DDR output cell
module ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rise_data,
  input  logic [WIDTH-1:0] fall_data,
  output logic [WIDTH-1:0] pad
);

  logic [WIDTH-1:0] rise_launch, fall_hold, fall_launch;

  always_ff @(posedge clk) begin
    rise_launch <= rise_data;
    fall_hold <= fall_data;
  end

  always_ff @(negedge clk) fall_launch <= fall_hold;

  assign pad = clk ? rise_launch : fall_launch;

endmodule
