module sram_rom #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  parameter string INIT_FILE = ""
) (
  input  logic                     clk,
  input  logic                     read_enable_a,
  input  logic [$clog2(DEPTH)-1:0] address_a,
  output logic [WIDTH-1:0]         data_a,
  input  logic                     read_enable_b,
  input  logic [$clog2(DEPTH)-1:0] address_b,
  output logic [WIDTH-1:0]         data_b
);

  (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

  initial $readmemh(INIT_FILE, memory);

  always_ff @(posedge clk) begin
    if (read_enable_a) data_a <= memory[address_a];
  end

  always_ff @(posedge clk) begin
    if (read_enable_b) data_b <= memory[address_b];
  end

endmodule
