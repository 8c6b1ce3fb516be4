module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [DEPTH_LOG2:0] write_level,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // write side
  // level and full are registered, and the write enable only selects between two values
  // computed from registers, so the pointer arithmetic stays off the write enable path
  logic [DEPTH_LOG2:0] write_pointer, write_pointer_plus_one, write_gray;
  logic [DEPTH_LOG2:0] read_gray_synced, read_pointer_in_write;
  logic [DEPTH_LOG2:0] level_now, level_after_write;
  logic write_fire, write_full;

  assign write_ready = write_rst_n && !write_full;
  assign write_fire = write_valid && write_ready;
  assign level_now = write_pointer - read_pointer_in_write;
  assign level_after_write = write_pointer_plus_one - read_pointer_in_write;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_plus_one <= (DEPTH_LOG2 + 1)'(1);
      write_gray <= '0;
      read_pointer_in_write <= '0;
      write_level <= '0;
      write_full <= 1'b0;
    end else begin
      if (write_fire) begin
        write_pointer <= write_pointer_plus_one;
        write_pointer_plus_one <= write_pointer_plus_one + 1'b1;
        write_gray <= to_gray(write_pointer_plus_one);
      end
      read_pointer_in_write <= from_gray(read_gray_synced);
      write_level <= write_fire ? level_after_write : level_now;
      write_full <= write_fire ? level_after_write == (DEPTH_LOG2 + 1)'(DEPTH)
                               : level_now == (DEPTH_LOG2 + 1)'(DEPTH);
    end
  end

  // read side
  logic [DEPTH_LOG2:0] read_pointer, read_gray, next_read_pointer;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic read_fire, fetch;
  logic memory_has_data;

  assign memory_has_data = to_gray(read_pointer) != write_gray_synced;
  assign read_fire = read_valid && read_ready;
  assign fetch = memory_has_data && (!read_valid || read_ready) && read_rst_n;
  assign next_read_pointer = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= next_read_pointer;
        read_gray <= to_gray(next_read_pointer);
        read_valid <= 1'b1;
      end else if (read_fire) begin
        read_valid <= 1'b0;
      end
    end
  end

  sram_sdp_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .write_clk(write_clk),
    .write_enable(write_fire),
    .write_address(write_pointer[DEPTH_LOG2-1:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(fetch),
    .read_address(read_pointer[DEPTH_LOG2-1:0]),
    .read_data(read_data)
  );

  // pointer crossings
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_to_write (
    .clk(write_clk), .rst_n(write_rst_n), .async_in(read_gray), .sync_out(read_gray_synced)
  );

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) write_to_read (
    .clk(read_clk), .rst_n(read_rst_n), .async_in(write_gray), .sync_out(write_gray_synced)
  );

endmodule
