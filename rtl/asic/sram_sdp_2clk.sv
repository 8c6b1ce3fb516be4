// behavioural view, replaced by the memory compiler's two-clock macro
module sram_sdp_2clk #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clk,
  input  logic                     read_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     read_output_enable = 1'b1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_stage;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_stage <= memory[read_address];
  end

  // output register with its own enable, one more cycle of read latency
  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge read_clk) begin
      if (read_output_enable) read_data <= read_stage;
    end
  end else begin : g_direct
    assign read_data = read_stage;
  end

endmodule
