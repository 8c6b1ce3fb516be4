// Yosys internal gate cells with four-state behaviour. A flop whose clock edge or reset is unknown
// becomes unknown unless every outcome gives the same value.

module four_state_flop #(
  parameter CLOCK_RISING = 1,
  parameter RESET = 0,
  parameter RESET_ACTIVE = 0,
  parameter RESET_VALUE = 0
) (
  input      C,
  input      R,
  input      D,
  output reg Q
);

  wire clock = CLOCK_RISING ? C : !C;
  wire reset_on = RESET ? (RESET_ACTIVE ? R : !R) : 1'b0;
  wire [0:0] reset_value = RESET_VALUE;

  always @(posedge clock) begin
    if (reset_on === 1'b0) Q <= clock === 1'b1 || Q === D ? D : 1'bx;
    else if (reset_on !== 1'b1) Q <= Q === reset_value && D === reset_value ? Q : 1'bx;
  end

  always @(reset_on) begin
    if (reset_on === 1'b1) Q <= reset_value;
    else if (reset_on !== 1'b0) Q <= Q === reset_value ? Q : 1'bx;
  end

endmodule

module \$_DFF_P_ (input C, input D, output Q);
  four_state_flop #(1, 0, 0, 0) flop (.C(C), .R(1'b0), .D(D), .Q(Q));
endmodule

module \$_DFF_N_ (input C, input D, output Q);
  four_state_flop #(0, 0, 0, 0) flop (.C(C), .R(1'b0), .D(D), .Q(Q));
endmodule

module \$_DFF_PN0_ (input C, input R, input D, output Q);
  four_state_flop #(1, 1, 0, 0) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_PN1_ (input C, input R, input D, output Q);
  four_state_flop #(1, 1, 0, 1) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_PP0_ (input C, input R, input D, output Q);
  four_state_flop #(1, 1, 1, 0) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_PP1_ (input C, input R, input D, output Q);
  four_state_flop #(1, 1, 1, 1) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_NN0_ (input C, input R, input D, output Q);
  four_state_flop #(0, 1, 0, 0) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_NN1_ (input C, input R, input D, output Q);
  four_state_flop #(0, 1, 0, 1) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_NP0_ (input C, input R, input D, output Q);
  four_state_flop #(0, 1, 1, 0) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_NP1_ (input C, input R, input D, output Q);
  four_state_flop #(0, 1, 1, 1) flop (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_BUF_ (input A, output Y);
  assign Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  assign Y = !A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign Y = A & B;
endmodule

module \$_OR_ (input A, input B, output Y);
  assign Y = A | B;
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign Y = A ^ B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign Y = S ? B : A;
endmodule
