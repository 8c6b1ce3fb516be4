module seed_evaluator
  import angle_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue_valid,
  input  logic [31:0]         issue_position,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [31:0]         phase_increment,

  output logic                result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output angle_value_t        result_value
);

  localparam logic signed [17:0] HALF_PI = 18'sd102944;

  logic [5:1]          valid;
  logic [TAG_BITS-1:0] tag [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[4:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    tag[1] <= issue_tag;
    for (int stage = 2; stage <= 5; stage++) tag[stage] <= tag[stage-1];
  end

  // phase multiply, low 32 bits of position * increment from 16-bit halves
  logic [31:0] position;
  logic [31:0] low_product;
  logic [15:0] cross_product_high;
  logic [15:0] cross_product_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] phase;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    position <= issue_position;
  end

  always_ff @(posedge clk) begin
    low_product <= 32'(position[15:0] * phase_increment[15:0]);
    cross_product_high <= 16'(position[31:16] * phase_increment[15:0]);
    cross_product_low <= 16'(position[15:0] * phase_increment[31:16]);
  end

  always_ff @(posedge clk) begin
    phase <= low_product + {cross_product_high + cross_product_low, 16'b0};
  end

  // table read and offset from the midpoint
  // (r >> 2) - 2^17 is the top 18 bits of r with the sign bit inverted
  logic [9:0]         index;
  logic signed [17:0] offset;
  logic [1:0]         quadrant [4:5];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] offset_product;
  logic signed [19:0] delta_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] delta;
  logic [17:0]        sine_word;
  logic [17:0]        cosine_word;

  assign index = phase[29:20];
  assign offset = {~phase[19], phase[18:2]};

  sram_rom #(.WIDTH(18), .DEPTH(1024), .INIT_FILE("rtl/angle/sine_table.mem")) quarter_sine (
    .clk,
    .read_enable_a(valid[3]),
    .address_a(index),
    .data_a(sine_word),
    .read_enable_b(valid[3]),
    .address_b(~index),
    .data_b(cosine_word)
  );

  assign offset_product = offset * HALF_PI;
  assign delta_rounded = offset_product[35:16] + 20'sd1;

  always_ff @(posedge clk) begin
    quadrant[4] <= phase[31:30];
    quadrant[5] <= quadrant[4];
    delta <= delta_rounded[18:1];
  end

  // first-order correction, straight from the table outputs
  logic signed [17:0] table_sine;
  logic signed [17:0] table_cosine;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] cosine_delta;
  logic signed [35:0] sine_delta;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    cosine_delta <= $signed(cosine_word) * delta;
    sine_delta <= $signed(sine_word) * delta;
    table_sine <= sine_word;
    table_cosine <= cosine_word;
  end

  // both corrected values stay within 0 .. 131172, so saturation is a clamp
  // before the quadrant sign and stays symmetric after it
  logic signed [9:0]  sine_step;
  logic signed [9:0]  cosine_step;
  logic [17:0]        sine_corrected;
  logic [17:0]        cosine_corrected;
  logic [17:0]        sine_clamped;
  logic [17:0]        cosine_clamped;
  logic [17:0]        cosine_out;
  logic [17:0]        sine_out;

  assign sine_step = cosine_delta[35:26] + 10'sd1;
  assign cosine_step = sine_delta[35:26] + 10'sd1;
  assign sine_corrected = table_sine + 18'(sine_step >>> 1);
  assign cosine_corrected = table_cosine - 18'(cosine_step >>> 1);
  assign sine_clamped = sine_corrected[17] ? FULL_SCALE : sine_corrected;
  assign cosine_clamped = cosine_corrected[17] ? FULL_SCALE : cosine_corrected;

  // quadrant map
  always_comb begin
    case (quadrant[5])
      2'd0: begin cosine_out = cosine_clamped;  sine_out = sine_clamped;   end
      2'd1: begin cosine_out = -sine_clamped;   sine_out = cosine_clamped; end
      2'd2: begin cosine_out = -cosine_clamped; sine_out = -sine_clamped;  end
      default: begin cosine_out = sine_clamped; sine_out = -cosine_clamped; end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) result_valid <= 1'b0;
    else result_valid <= valid[5];
  end

  always_ff @(posedge clk) begin
    result_tag <= tag[5];
    result_value <= {cosine_out, sine_out};
  end

endmodule
