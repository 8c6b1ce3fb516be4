module key_dequantizer (
  input  logic               clk,
  input  logic [3:0]         element,
  input  logic               negative,
  input  logic [10:0]        mantissa,
  input  logic [6:0]         shift,
  output logic signed [17:0] dequantized
);

  localparam logic signed [17:0] FULL_SCALE = 18'sd131071;

  // element times mantissa, built from shifted copies because a 4 by 11 product is smaller in logic
  logic signed [15:0] product;
  logic signed [15:0] value;
  logic signed [6:0]  value_shift;

  always_comb begin
    product = element[0] ? 16'(mantissa) : 16'sd0;
    if (element[1]) product = product + 16'(mantissa) * 16'sd2;
    if (element[2]) product = product + 16'(mantissa) * 16'sd4;
    if (element[3]) product = product - 16'(mantissa) * 16'sd8;
  end

  always_ff @(posedge clk) begin
    value <= negative ? -product : product;
    value_shift <= shift;
  end

  // shift, round half up, saturate
  logic        zero;
  logic [17:0] shifted_left;
  logic [14:0] fit_mask;
  logic        overflow;
  logic [3:0]  right_amount;
  logic signed [16:0] rounded;

  // value << shift fits when every bit from 17 - shift upward equals the sign, and
  // -2^17 is excluded because saturation is symmetric
  assign fit_mask = 15'(16'hFFFF << (5'd17 - value_shift[4:0]));
  assign zero = value == 16'sd0;
  assign shifted_left = 18'(value) << value_shift[4:0];
  assign overflow = value_shift >= 7'sd18 || |((value[14:0] ^ {15{value[15]}}) & fit_mask)
                    || shifted_left == 18'h20000;
  assign right_amount = 4'(-value_shift);
  assign rounded = (17'(value) + (17'sd1 <<< (right_amount - 4'd1))) >>> right_amount;

  always_ff @(posedge clk) begin
    if (value_shift >= 0) begin
      if (zero) dequantized <= '0;
      else if (overflow) dequantized <= value[15] ? -FULL_SCALE : FULL_SCALE;
      else dequantized <= shifted_left;
    end else if (value_shift <= -7'sd15) begin
      dequantized <= '0;
    end else begin
      dequantized <= 18'(rounded);
    end
  end

endmodule
