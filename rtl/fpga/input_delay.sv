module input_delay #(
  parameter int WIDTH = 1,
  parameter int DELAY_STEPS = 0
) (
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] delayed
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DELAYG #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(DELAY_STEPS)
    ) delay (
      .A(pad[i]),
      .Z(delayed[i])
    );
  end

endmodule
