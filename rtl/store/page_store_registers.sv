module page_store_registers #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_hit,
  output logic [31:0] reg_read_data,

  output logic        inject_arm,
  output logic        inject_two,
  output logic        inject_select,
  output logic [13:0] inject_address,
  output logic [6:0]  inject_first,
  output logic [6:0]  inject_second,
  input  logic        inject_performed,
  input  logic        peer_inject_performed,

  input  logic        corrected_event,
  input  logic        uncorrectable_event
);

  localparam logic [15:0] INJECT_CONTROL = 16'h0040;
  localparam logic [15:0] INJECT_ADDRESS = 16'h0044;
  localparam logic [15:0] INJECT_BITS = 16'h0048;
  localparam logic [15:0] CORRECTED_COUNT = 16'h0050 + 16'(4 * ENGINE_INDEX);
  localparam logic [15:0] UNCORRECTABLE_COUNT = 16'h0058 + 16'(4 * ENGINE_INDEX);
  localparam bit ANSWERS_INJECT = ENGINE_INDEX == 0;

  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;

  // injection registers, kept by both stores
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_two <= 1'b0;
      inject_select <= 1'b0;
      inject_address <= '0;
      inject_first <= '0;
      inject_second <= '0;
    end else begin
      if (inject_performed || peer_inject_performed) inject_arm <= 1'b0;
      if (reg_valid && reg_write) begin
        case (reg_address)
          INJECT_CONTROL: {inject_select, inject_two, inject_arm} <= reg_write_data[2:0];
          INJECT_ADDRESS: inject_address <= reg_write_data[13:0];
          INJECT_BITS: begin
            inject_first <= reg_write_data[6:0];
            inject_second <= reg_write_data[22:16];
          end
          default: ;
        endcase
      end
    end
  end

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (corrected_event && corrected_count != '1) corrected_count <= corrected_count + 1'b1;
      if (uncorrectable_event && uncorrectable_count != '1) uncorrectable_count <= uncorrectable_count + 1'b1;
    end
  end

  // read response
  logic        hit;
  logic [31:0] read_value;

  always_comb begin
    hit = 1'b0;
    read_value = '0;
    case (reg_address)
      INJECT_CONTROL: begin
        hit = ANSWERS_INJECT;
        read_value = {29'b0, inject_select, inject_two, inject_arm};
      end
      INJECT_ADDRESS: begin
        hit = ANSWERS_INJECT;
        read_value = {18'b0, inject_address};
      end
      INJECT_BITS: begin
        hit = ANSWERS_INJECT;
        read_value = {9'b0, inject_second, 9'b0, inject_first};
      end
      CORRECTED_COUNT: begin
        hit = 1'b1;
        read_value = corrected_count;
      end
      UNCORRECTABLE_COUNT: begin
        hit = 1'b1;
        read_value = uncorrectable_count;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_hit <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_hit <= reg_valid && hit;
      reg_read_data <= reg_valid && hit && !reg_write ? read_value : '0;
    end
  end

endmodule
