// one MULT18X18D with its input and output registers on the core clock; the
// registers have no reset and no enable, as in the silicon view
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

  localparam string INPUT_CLOCK = INPUT_REGISTERS ? "CLK0" : "NONE";
  localparam string OUTPUT_CLOCK = OUTPUT_REGISTER ? "CLK0" : "NONE";

  if (A_WIDTH > 18 || B_WIDTH > 18) begin : g_unsupported
    $error("multiplier: operands wider than 18 bits need more than one macro");
  end

  logic [17:0] a_port;
  logic [17:0] b_port;
  logic [35:0] p_port;

  assign a_port = 18'(a);
  assign b_port = 18'(b);

  MULT18X18D #(
    .REG_INPUTA_CLK(INPUT_CLOCK),
    .REG_INPUTB_CLK(INPUT_CLOCK),
    .REG_OUTPUT_CLK(OUTPUT_CLOCK),
    .GSR("DISABLED"),
    .RESETMODE("SYNC")
  ) macro (
    .A17(a_port[17]), .A16(a_port[16]), .A15(a_port[15]), .A14(a_port[14]), .A13(a_port[13]), .A12(a_port[12]),
    .A11(a_port[11]), .A10(a_port[10]), .A9(a_port[9]), .A8(a_port[8]), .A7(a_port[7]), .A6(a_port[6]),
    .A5(a_port[5]), .A4(a_port[4]), .A3(a_port[3]), .A2(a_port[2]), .A1(a_port[1]), .A0(a_port[0]),
    .B17(b_port[17]), .B16(b_port[16]), .B15(b_port[15]), .B14(b_port[14]), .B13(b_port[13]), .B12(b_port[12]),
    .B11(b_port[11]), .B10(b_port[10]), .B9(b_port[9]), .B8(b_port[8]), .B7(b_port[7]), .B6(b_port[6]),
    .B5(b_port[5]), .B4(b_port[4]), .B3(b_port[3]), .B2(b_port[2]), .B1(b_port[1]), .B0(b_port[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P35(p_port[35]), .P34(p_port[34]), .P33(p_port[33]), .P32(p_port[32]), .P31(p_port[31]), .P30(p_port[30]),
    .P29(p_port[29]), .P28(p_port[28]), .P27(p_port[27]), .P26(p_port[26]), .P25(p_port[25]), .P24(p_port[24]),
    .P23(p_port[23]), .P22(p_port[22]), .P21(p_port[21]), .P20(p_port[20]), .P19(p_port[19]), .P18(p_port[18]),
    .P17(p_port[17]), .P16(p_port[16]), .P15(p_port[15]), .P14(p_port[14]), .P13(p_port[13]), .P12(p_port[12]),
    .P11(p_port[11]), .P10(p_port[10]), .P9(p_port[9]), .P8(p_port[8]), .P7(p_port[7]), .P6(p_port[6]),
    .P5(p_port[5]), .P4(p_port[4]), .P3(p_port[3]), .P2(p_port[2]), .P1(p_port[1]), .P0(p_port[0])
  );

  assign product = (A_WIDTH+B_WIDTH)'(signed'(p_port));

endmodule
