module trace_registers
  import trace_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [15:0]                reg_address,
  input  logic [31:0]                reg_write_data,
  output logic                       reg_hit,
  output logic [31:0]                reg_read_data,

  output logic                       arm,
  output logic                       stop,
  output logic                       software_trigger,
  output logic                       drain,
  output logic                       abort_drain,
  output logic                       automatic_drain,
  output logic [2:0]                 group_select,
  output logic [ADDRESS_WIDTH-1:0]   pre_trigger_depth,
  output logic [ADDRESS_WIDTH:0]     post_trigger_count,
  output logic [3:0]                 first_sources,
  output logic [3:0]                 second_sources,
  output logic [15:0]                second_count,
  output logic [DATA_WIDTH-1:0]      compare_value [2],
  output logic [DATA_WIDTH-1:0]      compare_mask [2],

  input  capture_state_t             capture_state,
  input  logic                       triggered,
  input  logic                       stopped,
  input  drain_state_t               drain_state,
  input  logic                       drain_active,
  input  logic                       link_waiting,
  input  logic                       drain_abandon,
  input  logic [15:0]                capture_number,
  input  logic [ADDRESS_WIDTH:0]     capture_count,
  input  logic [ADDRESS_WIDTH-1:0]   trigger_index
);

  // decode
  logic compare_hit;
  logic compare_unit;
  logic compare_is_mask;
  logic [1:0] compare_word;
  logic known;

  assign compare_hit = reg_address[15:6] == TRACE_COMPARE_BASE[15:6] && reg_address[1:0] == 2'b00;
  assign compare_unit = reg_address[5];
  assign compare_is_mask = reg_address[4];
  assign compare_word = reg_address[3:2];

  always_comb begin
    case (reg_address)
      TRACE_CONTROL, TRACE_STATUS, TRACE_GROUP, TRACE_PRE_TRIGGER, TRACE_POST_TRIGGER, TRACE_SEQUENCE,
      TRACE_CAPTURE: known = 1'b1;
      default: known = compare_hit;
    endcase
  end

  // writes
  logic write_request;

  assign write_request = reg_valid && reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      stop <= 1'b0;
      software_trigger <= 1'b0;
      drain <= 1'b0;
      abort_drain <= 1'b0;
      automatic_drain <= 1'b1;
      group_select <= '0;
      pre_trigger_depth <= ADDRESS_WIDTH'(1024);
      post_trigger_count <= (ADDRESS_WIDTH + 1)'(3072);
      first_sources <= '0;
      second_sources <= '0;
      second_count <= 16'd1;
      compare_value[0] <= '0;
      compare_value[1] <= '0;
      compare_mask[0] <= '0;
      compare_mask[1] <= '0;
    end else begin
      arm <= 1'b0;
      stop <= 1'b0;
      software_trigger <= 1'b0;
      drain <= 1'b0;
      abort_drain <= 1'b0;
      if (write_request) begin
        case (reg_address)
          TRACE_CONTROL: begin
            arm <= reg_write_data[0];
            stop <= reg_write_data[1];
            software_trigger <= reg_write_data[2];
            drain <= reg_write_data[3];
            abort_drain <= reg_write_data[4];
            automatic_drain <= reg_write_data[8];
          end
          TRACE_GROUP: group_select <= reg_write_data[2:0];
          TRACE_PRE_TRIGGER: pre_trigger_depth <= reg_write_data[ADDRESS_WIDTH-1:0];
          TRACE_POST_TRIGGER: post_trigger_count <= reg_write_data[ADDRESS_WIDTH:0];
          TRACE_SEQUENCE: begin
            first_sources <= reg_write_data[3:0];
            second_sources <= reg_write_data[7:4];
            second_count <= reg_write_data[31:16];
          end
          default: ;
        endcase
        if (compare_hit) begin
          if (compare_is_mask) compare_mask[compare_unit][32 * compare_word +: 32] <= reg_write_data;
          else compare_value[compare_unit][32 * compare_word +: 32] <= reg_write_data;
        end
      end
    end
  end

  // reads
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_address)
      TRACE_CONTROL: read_value[8] = automatic_drain;
      TRACE_STATUS: begin
        read_value[2:0] = capture_state;
        read_value[4] = triggered;
        read_value[5] = stopped;
        read_value[6] = drain_active;
        read_value[7] = link_waiting;
        read_value[10:8] = drain_state;
        read_value[11] = drain_abandon;
        read_value[31:16] = capture_number;
      end
      TRACE_GROUP: read_value[2:0] = group_select;
      TRACE_PRE_TRIGGER: read_value[ADDRESS_WIDTH-1:0] = pre_trigger_depth;
      TRACE_POST_TRIGGER: read_value[ADDRESS_WIDTH:0] = post_trigger_count;
      TRACE_SEQUENCE: read_value = {second_count, 8'h00, second_sources, first_sources};
      TRACE_CAPTURE: begin
        read_value[ADDRESS_WIDTH:0] = capture_count;
        read_value[16 +: ADDRESS_WIDTH] = trigger_index;
        read_value[31] = triggered;
      end
      default: begin
        if (compare_hit) begin
          if (compare_is_mask) read_value = compare_mask[compare_unit][32 * compare_word +: 32];
          else read_value = compare_value[compare_unit][32 * compare_word +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_hit <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_hit <= reg_valid && known;
      reg_read_data <= reg_valid && known && !reg_write ? read_value : '0;
    end
  end

endmodule
