// signed multiply with optional input and output registers, mapped to the
// multiplier macro's own registers on the device
module multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit INPUT_REGISTERS = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  logic signed [A_WIDTH-1:0]         a_stage;
  logic signed [B_WIDTH-1:0]         b_stage;
  logic signed [A_WIDTH+B_WIDTH-1:0] full;

  if (INPUT_REGISTERS) begin : g_input_registers
    always_ff @(posedge clk) begin
      a_stage <= a;
      b_stage <= b;
    end
  end else begin : g_input_direct
    assign a_stage = a;
    assign b_stage = b;
  end

  assign full = a_stage * b_stage;

  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge clk) product <= full;
  end else begin : g_output_direct
    assign product = full;
  end

endmodule
