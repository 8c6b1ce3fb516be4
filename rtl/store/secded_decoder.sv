module secded_decoder
  import secded_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid,
  input  logic [WORD_BITS-1:0]  word,
  output logic                  result_valid,
  output logic [DATA_BITS-1:0]  data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic                  syndrome_valid;
  logic [DATA_BITS-1:0]  syndrome_data;
  logic [CHECK_BITS-1:0] syndrome;

  // syndrome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) syndrome_valid <= 1'b0;
    else syndrome_valid <= valid;
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      syndrome_data <= word[DATA_BITS-1:0];
      for (int row = 0; row < CHECK_BITS; row++)
        syndrome[row] <= ^(word[DATA_BITS-1:0] & ROW_MASKS[DATA_BITS*row +: DATA_BITS]) ^ word[DATA_BITS+row];
    end
  end

  // correction
  logic [DATA_BITS-1:0] flip;
  logic                 check_bit_error;
  logic                 single;

  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++)
      flip[bit_index] = syndrome == DATA_COLUMNS[CHECK_BITS*bit_index +: CHECK_BITS];
    check_bit_error = 1'b0;
    for (int row = 0; row < CHECK_BITS; row++) check_bit_error |= syndrome == CHECK_BITS'(1 << row);
    single = |flip || check_bit_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      result_valid <= syndrome_valid;
      corrected <= syndrome_valid && single;
      uncorrectable <= syndrome_valid && syndrome != '0 && !single;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) data <= syndrome_data ^ flip;
  end

endmodule
