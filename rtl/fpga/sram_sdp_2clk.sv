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

  if (OUTPUT_REGISTER) begin : g_output_register
    // yosys does not map the output register of DP16KD, so the tiles are placed by hand
    // as 1024 x 18 with port A writing and port B reading
    localparam int TILE_WIDTH = 18;
    localparam int TILES = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;

    logic [13:0] port_a_address, port_b_address;
    logic [TILES*TILE_WIDTH-1:0] padded_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TILES*TILE_WIDTH-1:0] padded_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    if (DEPTH > 1024) begin : g_unsupported
      $error("sram_sdp_2clk: the output register is mapped for at most 1024 words");
    end

    // address bits 13:4, and in the 18-bit mode bits 1:0 of port A are the byte enables
    assign port_a_address = {10'(write_address), 4'b0011};
    assign port_b_address = {10'(read_address), 4'b0000};
    assign padded_write_data = (TILES*TILE_WIDTH)'(write_data);
    assign read_data = padded_read_data[WIDTH-1:0];

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      logic [17:0] tile_write_data, tile_read_data;

      assign tile_write_data = padded_write_data[t*TILE_WIDTH +: TILE_WIDTH];
      assign padded_read_data[t*TILE_WIDTH +: TILE_WIDTH] = tile_read_data;

      DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) storage (
        .DIA0(tile_write_data[0]), .DIA1(tile_write_data[1]), .DIA2(tile_write_data[2]),
        .DIA3(tile_write_data[3]), .DIA4(tile_write_data[4]), .DIA5(tile_write_data[5]),
        .DIA6(tile_write_data[6]), .DIA7(tile_write_data[7]), .DIA8(tile_write_data[8]),
        .DIA9(tile_write_data[9]), .DIA10(tile_write_data[10]), .DIA11(tile_write_data[11]),
        .DIA12(tile_write_data[12]), .DIA13(tile_write_data[13]), .DIA14(tile_write_data[14]),
        .DIA15(tile_write_data[15]), .DIA16(tile_write_data[16]), .DIA17(tile_write_data[17]),
        .ADA0(port_a_address[0]), .ADA1(port_a_address[1]), .ADA2(port_a_address[2]),
        .ADA3(port_a_address[3]), .ADA4(port_a_address[4]), .ADA5(port_a_address[5]),
        .ADA6(port_a_address[6]), .ADA7(port_a_address[7]), .ADA8(port_a_address[8]),
        .ADA9(port_a_address[9]), .ADA10(port_a_address[10]), .ADA11(port_a_address[11]),
        .ADA12(port_a_address[12]), .ADA13(port_a_address[13]),
        .CLKA(write_clk), .CEA(write_enable), .WEA(write_enable), .OCEA(1'b0), .RSTA(1'b0), .CSA0(1'b0),
        .CSA1(1'b0), .CSA2(1'b0),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
        .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0),
        .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .ADB0(port_b_address[0]), .ADB1(port_b_address[1]), .ADB2(port_b_address[2]),
        .ADB3(port_b_address[3]), .ADB4(port_b_address[4]), .ADB5(port_b_address[5]),
        .ADB6(port_b_address[6]), .ADB7(port_b_address[7]), .ADB8(port_b_address[8]),
        .ADB9(port_b_address[9]), .ADB10(port_b_address[10]), .ADB11(port_b_address[11]),
        .ADB12(port_b_address[12]), .ADB13(port_b_address[13]),
        .CLKB(read_clk), .CEB(read_enable), .OCEB(read_output_enable), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .DOB0(tile_read_data[0]), .DOB1(tile_read_data[1]), .DOB2(tile_read_data[2]),
        .DOB3(tile_read_data[3]), .DOB4(tile_read_data[4]), .DOB5(tile_read_data[5]),
        .DOB6(tile_read_data[6]), .DOB7(tile_read_data[7]), .DOB8(tile_read_data[8]),
        .DOB9(tile_read_data[9]), .DOB10(tile_read_data[10]), .DOB11(tile_read_data[11]),
        .DOB12(tile_read_data[12]), .DOB13(tile_read_data[13]), .DOB14(tile_read_data[14]),
        .DOB15(tile_read_data[15]), .DOB16(tile_read_data[16]), .DOB17(tile_read_data[17])
      );
    end
  end else begin : g_inferred
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk) begin
      if (write_enable) memory[write_address] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (read_enable) read_data <= memory[read_address];
    end
  end

endmodule
