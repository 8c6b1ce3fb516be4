// behavioural view, replaced by the memory compiler's macro
module sram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int LATENCY = 1,
  parameter string KIND = "block",
  parameter string INIT_FILE = ""
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_stage;

  initial begin
    if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
  end

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_enable) read_stage <= memory[read_address];
  end

  if (LATENCY == 2) begin : g_output_register
    always_ff @(posedge clk) read_data <= read_stage;
  end else begin : g_direct
    assign read_data = read_stage;
  end

`ifndef SYNTHESIS
  // a read of the address being written returns old data here but is undefined in the macro. The
  // check starts at the first idle edge, because before it the enables can carry the start values of
  // flops that are not yet reset.
  bit idle_seen;

  initial idle_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!write_enable && !read_enable) idle_seen <= 1'b1;
    if (idle_seen && write_enable && read_enable && write_address == read_address)
      $error("sram_sdp %m: read and write of address %0d in one cycle", write_address);
  end
`endif

endmodule
