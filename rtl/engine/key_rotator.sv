module key_rotator (
  input  logic               clk,
  input  logic signed [17:0] first,
  input  logic signed [17:0] second,
  input  logic signed [17:0] cosine,
  input  logic signed [17:0] sine,
  output logic signed [17:0] rotated_first,
  output logic signed [17:0] rotated_second
);

  localparam logic signed [19:0] FULL_SCALE = 20'sd131071;

  logic signed [35:0] first_cosine, second_sine, first_sine, second_cosine;

  multiplier first_cosine_multiply (.clk, .a(first), .b(cosine), .product(first_cosine));
  multiplier second_sine_multiply (.clk, .a(second), .b(sine), .product(second_sine));
  multiplier first_sine_multiply (.clk, .a(first), .b(sine), .product(first_sine));
  multiplier second_cosine_multiply (.clk, .a(second), .b(cosine), .product(second_cosine));

  function automatic logic signed [17:0] round_saturate(input logic signed [36:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((value + 37'sd65536) >>> 17);
    if (rounded > FULL_SCALE) return 18'(FULL_SCALE);
    if (rounded < -FULL_SCALE) return 18'(-FULL_SCALE);
    return rounded[17:0];
  endfunction

  always_ff @(posedge clk) begin
    rotated_first <= round_saturate(37'(first_cosine) - 37'(second_sine));
    rotated_second <= round_saturate(37'(first_sine) + 37'(second_cosine));
  end

endmodule
