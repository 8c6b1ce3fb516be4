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

  logic [WIDTH-1:0] read_stage;

  // callers never read and write one address in a cycle, so no_rw_check
  // keeps yosys from adding collision bypass logic around the macro
  if (KIND == "distributed") begin : g_distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    initial begin
      if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
    end

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= write_data;
      if (read_enable) read_stage <= memory[read_address];
    end
  end else begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    initial begin
      if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
    end

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= write_data;
      if (read_enable) read_stage <= memory[read_address];
    end
  end

  if (LATENCY == 2) begin : g_output_register
    always_ff @(posedge clk) read_data <= read_stage;
  end else begin : g_direct
    assign read_data = read_stage;
  end

endmodule
