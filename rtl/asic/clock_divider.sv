// takes only the board reset, so that it keeps toggling while its own domain is held in reset
module clock_divider #(
  parameter int DIVIDE = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic phase_enable
);

  localparam int COUNT_BITS = $clog2(DIVIDE);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else count <= count + 1'b1;
  end

  assign divided_clk = count[COUNT_BITS-1];
  assign phase_enable = &count;

endmodule
