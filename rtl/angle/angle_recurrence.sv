module angle_recurrence
  import angle_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              key_strobe,
  input  logic              page_start,
  input  logic [1:0]        seed_region,
  input  logic              rotation_region,

  input  logic              seed_write_enable,
  input  logic [5:0]        seed_write_address,
  input  angle_pair_t       seed_write_data,
  input  logic              rotation_write_enable,
  input  logic [4:0]        rotation_write_address,
  input  angle_pair_t       rotation_write_data,

  output logic              angle_valid,
  output logic [17:0]       angle_cos_0,
  output logic [17:0]       angle_sin_0,
  output logic [17:0]       angle_cos_1,
  output logic [17:0]       angle_sin_1
);

  // read sequence, one frequency pair a cycle
  logic       reading;
  logic [3:0] pair;
  logic       key_page_start;
  logic [1:0] key_seed_region;
  logic       key_rotation_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pair <= '0;
    end else if (key_strobe) begin
      reading <= 1'b1;
      pair <= '0;
    end else if (reading) begin
      reading <= pair != 4'd15;
      pair <= pair + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (key_strobe) begin
      key_page_start <= page_start;
      key_seed_region <= seed_region;
      key_rotation_region <= rotation_region;
    end
  end

  // state, seeds and rotation constants
  angle_pair_t state_word;
  angle_pair_t seed_word;
  angle_pair_t rotation_word;
  logic        state_write_enable;
  logic [3:0]  state_write_address;
  angle_pair_t state_write_data;

  sram_sdp #(.WIDTH(72), .DEPTH(16), .LATENCY(1), .KIND("distributed")) state_table (
    .clk,
    .write_enable(state_write_enable),
    .write_address(state_write_address),
    .write_data(state_write_data),
    .read_enable(reading),
    .read_address(pair),
    .read_data(state_word)
  );

  sram_sdp #(.WIDTH(72), .DEPTH(48), .LATENCY(1), .KIND("block")) seed_table (
    .clk,
    .write_enable(seed_write_enable),
    .write_address(seed_write_address),
    .write_data(seed_write_data),
    .read_enable(reading && key_page_start),
    .read_address({key_seed_region, pair}),
    .read_data(seed_word)
  );

  sram_sdp #(.WIDTH(72), .DEPTH(32), .LATENCY(1), .KIND("distributed")) rotation_table (
    .clk,
    .write_enable(rotation_write_enable),
    .write_address(rotation_write_address),
    .write_data(rotation_write_data),
    .read_enable(reading),
    .read_address({key_rotation_region, pair}),
    .read_data(rotation_word)
  );

  // select and output
  logic [4:1]  valid;
  logic [3:0]  pair_delay [1:4];
  logic        seed_selected;
  angle_pair_t current;
  angle_pair_t rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[3:1], reading};
  end

  always_ff @(posedge clk) begin
    pair_delay[1] <= pair;
    seed_selected <= key_page_start;
    for (int stage = 2; stage <= 4; stage++) pair_delay[stage] <= pair_delay[stage-1];
  end

  always_ff @(posedge clk) begin
    current <= seed_selected ? seed_word : state_word;
    rotation <= rotation_word;
  end

  assign angle_valid = valid[2];
  assign {angle_cos_1, angle_sin_1, angle_cos_0, angle_sin_0} = current;

  // advance by one position
  logic signed [35:0] products [2][4];
  angle_pair_t        advanced;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [17:0] cosine, sine, rotation_cosine, rotation_sine;
      {cosine, sine} = current[36*lane +: 36];
      {rotation_cosine, rotation_sine} = rotation[36*lane +: 36];
      products[lane][0] <= cosine * rotation_cosine;
      products[lane][1] <= sine * rotation_sine;
      products[lane][2] <= sine * rotation_cosine;
      products[lane][3] <= cosine * rotation_sine;
    end
  end

  // rounding adds 2^16 before the shift by 17, which is the same as adding
  // one to bits 35:16 and dropping the last bit, so the wide sum needs no constant
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [35:0] cosine_sum, sine_sum;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [19:0] cosine_rounded, sine_rounded;
      cosine_sum = products[lane][0] - products[lane][1];
      sine_sum = products[lane][2] + products[lane][3];
      cosine_rounded = cosine_sum[35:16] + 20'sd1;
      sine_rounded = sine_sum[35:16] + 20'sd1;
      advanced[36*lane +: 36] <= {saturate(cosine_rounded >>> 1), saturate(sine_rounded >>> 1)};
    end
  end

  assign state_write_enable = valid[4];
  assign state_write_address = pair_delay[4];
  assign state_write_data = advanced;

endmodule
