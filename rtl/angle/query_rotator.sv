module query_rotator
  import angle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        begin_step,
  input  logic        split_half,
  input  logic        query_set,

  input  logic         value_write_enable,
  input  logic [4:0]   value_write_address,
  input  angle_value_t value_write_data,

  output logic [8:0]  raw_query_address_a,
  output logic [8:0]  raw_query_address_b,
  input  logic [15:0] raw_query_data_a,
  input  logic [15:0] raw_query_data_b,

  output logic        rotated_query_write_valid,
  output logic        rotated_query_write_set,
  output logic [2:0]  rotated_query_write_head,
  output logic [4:0]  rotated_query_write_frequency,
  output logic [17:0] rotated_query_write_a,
  output logic [17:0] rotated_query_write_b,
  output logic        finishing
);

  // values at the query position arrive one frequency a cycle from the evaluator
  logic [5:0] values_written;
  logic       pairing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      values_written <= '0;
    end else if (begin_step) begin
      values_written <= '0;
    end else if (value_write_enable) begin
      values_written <= values_written + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing <= 1'b0;
      rotated_query_write_set <= 1'b0;
    end else if (begin_step) begin
      pairing <= split_half;
      rotated_query_write_set <= query_set;
    end
  end

  // issue, frequency-major so that each value serves eight heads in a row
  // the first head of a frequency may take its value in the cycle it is written,
  // so the evaluator result is bypassed around the table
  logic       active;
  logic [4:0] frequency;
  logic [2:0] head;
  logic       value_stored;
  logic       value_arriving;
  logic       issue;

  assign value_stored = {1'b0, frequency} < values_written;
  assign value_arriving = value_write_enable && value_write_address == frequency;
  assign issue = active && (value_stored || value_arriving);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      frequency <= '0;
      head <= '0;
    end else if (begin_step) begin
      active <= 1'b1;
      frequency <= '0;
      head <= '0;
    end else if (issue) begin
      {frequency, head} <= {frequency, head} + 1'b1;
      if (frequency == 5'd31 && head == 3'd7) active <= 1'b0;
    end
  end

  assign raw_query_address_a = pairing ? {head, 1'b0, frequency} : {head, frequency, 1'b0};
  assign raw_query_address_b = pairing ? {head, 1'b1, frequency} : {head, frequency, 1'b1};

  angle_value_t stored_value;
  angle_value_t arriving_value;
  logic         bypass;

  sram_sdp #(.WIDTH(36), .DEPTH(32), .LATENCY(1), .KIND("distributed")) value_table (
    .clk,
    .write_enable(value_write_enable),
    .write_address(value_write_address),
    .write_data(value_write_data),
    .read_enable(issue && value_stored),
    .read_address(frequency),
    .read_data(stored_value)
  );

  always_ff @(posedge clk) begin
    if (issue) begin
      bypass <= !value_stored;
      arriving_value <= value_write_data;
    end
  end

  // rotate
  logic [3:1]         valid;
  logic               last [1:3];
  logic [4:0]         frequency_delay [1:3];
  logic [2:0]         head_delay [1:3];
  logic signed [15:0] element_a;
  logic signed [15:0] element_b;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic signed [33:0] products [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      rotated_query_write_valid <= 1'b0;
    end else begin
      valid <= {valid[2:1], issue};
      rotated_query_write_valid <= valid[3];
    end
  end

  always_ff @(posedge clk) begin
    frequency_delay[1] <= frequency;
    head_delay[1] <= head;
    last[1] <= frequency == 5'd31 && head == 3'd7;
    for (int stage = 2; stage <= 3; stage++) begin
      frequency_delay[stage] <= frequency_delay[stage-1];
      head_delay[stage] <= head_delay[stage-1];
      last[stage] <= last[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    element_a <= raw_query_data_a;
    element_b <= raw_query_data_b;
    {cosine, sine} <= bypass ? arriving_value : stored_value;
  end

  always_ff @(posedge clk) begin
    products[0] <= element_a * cosine;
    products[1] <= element_b * sine;
    products[2] <= element_a * sine;
    products[3] <= element_b * cosine;
  end

  assign finishing = valid[3] && last[3];

  // a 16-bit element times a full-scale value never leaves 18 bits after the
  // shift, so the symmetric saturation is left out here
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] first_sum;
  logic signed [34:0] second_sum;
  logic signed [18:0] first_rounded;
  logic signed [18:0] second_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_sum = products[0] - products[1];
  assign second_sum = products[2] + products[3];
  assign first_rounded = first_sum[34:16] + 19'sd1;
  assign second_rounded = second_sum[34:16] + 19'sd1;

  always_ff @(posedge clk) begin
    rotated_query_write_frequency <= frequency_delay[3];
    rotated_query_write_head <= head_delay[3];
    rotated_query_write_a <= first_rounded[18:1];
    rotated_query_write_b <= second_rounded[18:1];
  end

endmodule
