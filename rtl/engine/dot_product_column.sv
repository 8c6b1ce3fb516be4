module dot_product_column (
  input  logic               clk,
  input  logic [3:0][17:0]   key_lane,
  input  logic [3:0][17:0]   query_lane,
  input  logic               accumulate,
  input  logic               restart,
  output logic signed [41:0] dot
);

  logic signed [35:0] product [4];
  logic signed [36:0] pair_sum [2];
  logic signed [37:0] lane_sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    multiplier #(.INPUT_REGISTERS(1'b1), .OUTPUT_REGISTER(1'b1)) multiply (
      .clk,
      .a(key_lane[lane]),
      .b(query_lane[lane]),
      .product(product[lane])
    );
  end

  always_ff @(posedge clk) begin
    pair_sum[0] <= 37'(product[0]) + 37'(product[1]);
    pair_sum[1] <= 37'(product[2]) + 37'(product[3]);
    lane_sum <= 38'(pair_sum[0]) + 38'(pair_sum[1]);
  end

  // held when idle so that a stopped clock loses nothing
  always_ff @(posedge clk) begin
    if (accumulate) dot <= restart ? 42'(lane_sum) : dot + 42'(lane_sum);
  end

endmodule
