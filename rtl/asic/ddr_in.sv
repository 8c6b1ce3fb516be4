// behavioural view of the pad ring's DDR input cell
module ddr_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] rise_data,
  output logic [WIDTH-1:0] fall_data
);

  logic [WIDTH-1:0] rise_sample, fall_sample;

  always_ff @(posedge clk) rise_sample <= pad;
  always_ff @(negedge clk) fall_sample <= pad;

  // both samples leave on the next rising edge, as from the device's IDDRX1F
  always_ff @(posedge clk) begin
    rise_data <= rise_sample;
    fall_data <= fall_sample;
  end

endmodule
