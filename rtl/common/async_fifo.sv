module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUTPUT_REGISTER = 1'b0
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
  // computed from registers, so the pointer arithmetic stays off the write enable path.
  // Full compares the write pointer with the read pointer a depth ahead, without a subtraction.
  logic [DEPTH_LOG2:0] write_pointer, write_pointer_plus_one, write_gray;
  logic [DEPTH_LOG2:0] read_gray_synced, read_pointer_in_write, full_pointer;
  logic [DEPTH_LOG2:0] level_now, level_after_write;
  logic write_fire, write_full;

  assign write_ready = write_rst_n && !write_full;
  assign write_fire = write_valid && write_ready;
  assign level_now = write_pointer - read_pointer_in_write;
  assign level_after_write = write_pointer_plus_one - read_pointer_in_write;
  assign full_pointer = read_pointer_in_write ^ (DEPTH_LOG2 + 1)'(DEPTH);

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
      write_full <= write_fire ? write_pointer_plus_one == full_pointer : write_pointer == full_pointer;
    end
  end

  // read side
  logic [DEPTH_LOG2:0] read_pointer, read_gray, next_read_pointer;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic read_fire, fetch, output_enable;

  assign read_fire = read_valid && read_ready;
  assign next_read_pointer = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_pointer <= next_read_pointer;
      read_gray <= to_gray(next_read_pointer);
    end
  end

  // With the output register the memory is a two-stage pipeline, and each stage has its
  // own enable, so a word read behind a held output is ready when read_ready returns.
  // The empty test is registered too, against the write pointer a cycle old, which keeps
  // the pointer compare off the block RAM enable.
  if (OUTPUT_REGISTER) begin : g_registered_read
    logic [DEPTH_LOG2:0] read_gray_after_fetch;
    logic memory_has_data, stage_valid;

    assign output_enable = stage_valid && (!read_valid || read_ready);
    assign fetch = memory_has_data && (!stage_valid || output_enable) && read_rst_n;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_gray_after_fetch <= to_gray((DEPTH_LOG2 + 1)'(1));
        memory_has_data <= 1'b0;
        stage_valid <= 1'b0;
        read_valid <= 1'b0;
      end else begin
        if (fetch) read_gray_after_fetch <= to_gray(next_read_pointer + 1'b1);
        memory_has_data <= fetch ? read_gray_after_fetch != write_gray_synced : read_gray != write_gray_synced;

        if (fetch) stage_valid <= 1'b1;
        else if (output_enable) stage_valid <= 1'b0;

        if (output_enable) read_valid <= 1'b1;
        else if (read_fire) read_valid <= 1'b0;
      end
    end
  end else begin : g_direct_read
    assign output_enable = 1'b1;
    assign fetch = read_gray != write_gray_synced && (!read_valid || read_ready) && read_rst_n;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) read_valid <= 1'b0;
      else if (fetch) read_valid <= 1'b1;
      else if (read_fire) read_valid <= 1'b0;
    end
  end

  sram_sdp_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(OUTPUT_REGISTER)) storage (
    .write_clk(write_clk),
    .write_enable(write_fire),
    .write_address(write_pointer[DEPTH_LOG2-1:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(fetch),
    .read_output_enable(output_enable),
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
