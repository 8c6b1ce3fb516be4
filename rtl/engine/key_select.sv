module key_select (
  input  logic              clk,

  input  logic              word_valid,
  input  logic [3:0]        word_index,
  input  logic [63:0]       word_data,

  input  logic              key_load,
  input  logic [3:0]        select_cycle,
  input  logic              pairing,
  input  logic [4:0]        key_fraction,

  output logic [3:0][3:0]   lane_element,
  output logic [3:0]        lane_negative,
  output logic [3:0][10:0]  lane_mantissa,
  output logic [3:0][6:0]   lane_shift
);

  // the next key fills while the current one is selected, then moves over as a whole
  logic [255:0] incoming_elements;
  logic [31:0]  incoming_scales;
  logic [31:0]  pending_scales;
  logic [255:0] key;
  logic [31:0]  key_scales;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_index == 4'd8) begin
        incoming_scales <= word_data[31:0];
        pending_scales <= word_data[63:32];
      end else begin
        incoming_elements[64*word_index[1:0] +: 64] <= word_data;
        if (word_index == 4'd4) incoming_scales <= pending_scales;
      end
    end
    if (key_load) begin
      key <= incoming_elements;
      key_scales <= incoming_scales;
    end
  end

  // pairing select
  logic [15:0] scale_low;
  logic [15:0] scale_high;
  logic [3:0]  element [4];
  logic [15:0] scale [4];

  assign scale_low = key_scales[15:0];
  assign scale_high = key_scales[31:16];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!pairing) begin
        element[lane] = key[16*select_cycle + 4*lane +: 4];
        scale[lane] = select_cycle[3] ? scale_high : scale_low;
      end else begin
        element[lane] = key[128*(lane % 2) + 8*select_cycle + 4*(lane / 2) +: 4];
        scale[lane] = (lane % 2 == 1) ? scale_high : scale_low;
      end
    end
  end

  // scale decode
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] exponent;
      exponent = scale[lane][14:10];
      lane_element[lane] <= element[lane];
      lane_negative[lane] <= scale[lane][15];
      lane_mantissa[lane] <= {exponent != 5'd0, scale[lane][9:0]};
      lane_shift[lane] <= (exponent > 5'd1 ? 7'(exponent) : 7'd1) + 7'(key_fraction) - 7'd25;
    end
  end

endmodule
