// Four-state views of the silicon macros for the netlist run: contents start unknown, and an
// unknown enable, address or clock makes every word or bit it may touch unknown.

module sram_sdp #(
  parameter WIDTH = 36,
  parameter DEPTH = 512,
  parameter LATENCY = 1,
  parameter KIND = "block",
  parameter INIT_FILE = ""
) (
  input                          clk,
  input                          write_enable,
  input      [$clog2(DEPTH)-1:0] write_address,
  input      [WIDTH-1:0]         write_data,
  input                          read_enable,
  input      [$clog2(DEPTH)-1:0] read_address,
  output     [WIDTH-1:0]         read_data
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [WIDTH-1:0] read_stage;
  reg [WIDTH-1:0] output_stage;

`ifndef SYNTHESIS
  initial if (INIT_FILE != "") begin
    $readmemh(INIT_FILE, memory);
    if (!four_state_known_word(memory[0])) begin
      four_state_tb.failed = four_state_tb.failed + 1;
      $display("FAIL %m: no contents from %0s", INIT_FILE);
    end
  end
`endif

  always @(posedge clk) begin
    four_state_write(clk, write_enable, write_address, write_data);
    read_stage <= four_state_read(clk, read_enable, read_address, read_stage);
    output_stage <= four_state_hold(clk, 1'b1, read_stage, output_stage);
  end

  assign read_data = LATENCY == 2 ? output_stage : read_stage;

`ifndef SYNTHESIS
  integer write_enable_check, read_enable_check;

  initial begin
    write_enable_check = four_state_tb.add_check($sformatf("%m.write_enable"));
    read_enable_check = four_state_tb.add_check($sformatf("%m.read_enable"));
  end

  always @(posedge clk) begin
    four_state_tb.check_control(write_enable_check, write_enable);
    four_state_tb.check_control(read_enable_check, read_enable);
  end
`endif

`include "four_state_functions.vh"

endmodule

module sram_sdp_2clk #(
  parameter WIDTH = 36,
  parameter DEPTH = 512,
  parameter OUTPUT_REGISTER = 0
) (
  input                          write_clk,
  input                          write_enable,
  input      [$clog2(DEPTH)-1:0] write_address,
  input      [WIDTH-1:0]         write_data,
  input                          read_clk,
  input                          read_enable,
  input                          read_output_enable,
  input      [$clog2(DEPTH)-1:0] read_address,
  output     [WIDTH-1:0]         read_data
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [WIDTH-1:0] read_stage;
  reg [WIDTH-1:0] output_stage;

  // the port defaults to 1 in the view, and an unconnected port floats here
  wire output_enable = read_output_enable === 1'bz ? 1'b1 : read_output_enable;

  always @(posedge write_clk) four_state_write(write_clk, write_enable, write_address, write_data);

  always @(posedge read_clk) begin
    read_stage <= four_state_read(read_clk, read_enable, read_address, read_stage);
    output_stage <= four_state_hold(read_clk, output_enable, read_stage, output_stage);
  end

  assign read_data = OUTPUT_REGISTER ? output_stage : read_stage;

`ifndef SYNTHESIS
  integer write_enable_check, read_enable_check, output_enable_check;

  initial begin
    write_enable_check = four_state_tb.add_check($sformatf("%m.write_enable"));
    read_enable_check = four_state_tb.add_check($sformatf("%m.read_enable"));
    output_enable_check = four_state_tb.add_check($sformatf("%m.read_output_enable"));
  end

  always @(posedge write_clk) four_state_tb.check_control(write_enable_check, write_enable);

  always @(posedge read_clk) begin
    four_state_tb.check_control(read_enable_check, read_enable);
    four_state_tb.check_control(output_enable_check, output_enable);
  end
`endif

`include "four_state_functions.vh"

endmodule

module sram_rom #(
  parameter WIDTH = 18,
  parameter DEPTH = 1024,
  parameter INIT_FILE = ""
) (
  input                          clk,
  input                          read_enable_a,
  input      [$clog2(DEPTH)-1:0] address_a,
  output reg [WIDTH-1:0]         data_a,
  input                          read_enable_b,
  input      [$clog2(DEPTH)-1:0] address_b,
  output reg [WIDTH-1:0]         data_b
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];

`ifndef SYNTHESIS
  initial begin
    $readmemh(INIT_FILE, memory);
    if (!four_state_known_word(memory[0])) begin
      four_state_tb.failed = four_state_tb.failed + 1;
      $display("FAIL %m: no contents from %0s", INIT_FILE);
    end
  end
`endif

  always @(posedge clk) begin
    data_a <= four_state_read(clk, read_enable_a, address_a, data_a);
    data_b <= four_state_read(clk, read_enable_b, address_b, data_b);
  end

`ifndef SYNTHESIS
  integer read_enable_a_check, read_enable_b_check;

  initial begin
    read_enable_a_check = four_state_tb.add_check($sformatf("%m.read_enable_a"));
    read_enable_b_check = four_state_tb.add_check($sformatf("%m.read_enable_b"));
  end

  always @(posedge clk) begin
    four_state_tb.check_control(read_enable_a_check, read_enable_a);
    four_state_tb.check_control(read_enable_b_check, read_enable_b);
  end
`endif

`include "four_state_functions.vh"

endmodule

module multiplier #(
  parameter A_WIDTH = 18,
  parameter B_WIDTH = 18,
  parameter INPUT_REGISTERS = 0,
  parameter OUTPUT_REGISTER = 1
) (
  input                                clk,
  input  signed [A_WIDTH-1:0]          a,
  input  signed [B_WIDTH-1:0]          b,
  output signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam WIDTH = A_WIDTH + B_WIDTH;

  reg signed [A_WIDTH-1:0] a_stage;
  reg signed [B_WIDTH-1:0] b_stage;
  reg signed [WIDTH-1:0]   product_stage;
  wire signed [A_WIDTH-1:0] a_used = INPUT_REGISTERS ? a_stage : a;
  wire signed [B_WIDTH-1:0] b_used = INPUT_REGISTERS ? b_stage : b;
  wire signed [WIDTH-1:0]   full = a_used * b_used;

  always @(posedge clk) begin
    a_stage <= four_state_clocked(clk, a, a_stage);
    b_stage <= four_state_clocked(clk, b, b_stage);
    product_stage <= four_state_clocked(clk, full, product_stage);
  end

  assign product = OUTPUT_REGISTER ? product_stage : full;

  function [WIDTH-1:0] four_state_clocked(input clock, input [WIDTH-1:0] next, input [WIDTH-1:0] held);
    integer bit_index;
    begin
      four_state_clocked = next;
      if (clock !== 1'b1)
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
          if (next[bit_index] !== held[bit_index]) four_state_clocked[bit_index] = 1'bx;
    end
  endfunction

endmodule

// the enable is taken while the clock is low, as by the library's gate cell
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg enable_latched;
  wire request = enable | test_enable;

  always @(clk or request) begin
    if (clk === 1'b0) enable_latched = request;
    else if (clk !== 1'b1 && enable_latched !== request) enable_latched = 1'bx;
  end

  assign gated_clk = clk & enable_latched;

`ifndef SYNTHESIS
  integer enable_check;

  initial enable_check = four_state_tb.add_check($sformatf("%m.enable"));

  always @(posedge clk) four_state_tb.check_control(enable_check, enable_latched);
`endif

endmodule
