module secded_encoder
  import secded_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) check[row] = ^(data & ROW_MASKS[DATA_BITS*row +: DATA_BITS]);
  end

endmodule
