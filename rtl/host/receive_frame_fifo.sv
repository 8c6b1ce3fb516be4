module receive_frame_fifo #(
  parameter int DEPTH_LOG2 = 11
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        frame_end_valid,
  input  logic        frame_good,
  input  logic [31:0] frame_header,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    for (int i = 0; i <= DEPTH_LOG2; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // receive side
  // The committed pointer has no reset, so a receive reset keeps every committed
  // frame. Any power-up value is a valid gray code. The core side takes it as its
  // read pointer during its own reset, and nothing moves it before the receive
  // reset, which the board reset holds from power-up, has been released.
  pointer_t commit_gray;
  pointer_t commit_pointer, write_pointer, read_pointer_receive, read_gray_synced;
  logic     word_write, header_write, room, reload;
  logic [2:0] reset_history;

  initial commit_gray = '0;

  // pointers are decoded late and the room flag is registered to keep the gray
  // decode off the write path. A late read pointer only understates the room,
  // and words arrive at most every fourth cycle, so two spare words cover the
  // registered flag.
  gray_decoder #(.WIDTH(DEPTH_LOG2 + 1)) commit_decoder (
    .clk(rx_clk), .gray(commit_gray), .binary(commit_pointer)
  );

  gray_decoder #(.WIDTH(DEPTH_LOG2 + 1)) read_decoder (
    .clk(rx_clk), .gray(read_gray_synced), .binary(read_pointer_receive)
  );

  always_ff @(posedge rx_clk) room <= (write_pointer - read_pointer_receive) < pointer_t'(DEPTH - 2);

  // The write pointer reloads for three cycles after the reset as well, so it
  // never takes a committed pointer that is still in the decoder. The history has
  // no reset. The board reset holds rx_rst_n low from power-up, which blocks every
  // write without a clock edge, and rx_rst_n rises only after at least three
  // edges, which fill the history with zeros.
  always_ff @(posedge rx_clk) reset_history <= {reset_history[1:0], rx_rst_n};

  assign reload = !rx_rst_n || !(&reset_history);
  assign word_ready = !reload && room;
  assign word_write = word_valid && word_ready;
  assign header_write = !reload && frame_end_valid && frame_good;

  // slot commit_pointer is kept free for the header of the frame being written
  always_ff @(posedge rx_clk) begin
    if (reload) write_pointer <= commit_pointer + 1'b1;
    else if (frame_end_valid) write_pointer <= frame_good ? write_pointer + 1'b1 : commit_pointer + 1'b1;
    else if (word_write) write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    if (header_write) commit_gray <= to_gray(write_pointer);
  end

  // core side
  pointer_t commit_gray_synced, read_pointer, read_gray;
  logic     fetch;

  assign fetch = core_rst_n && read_gray != commit_gray_synced && (!read_valid || read_ready);

  // a core reset skips to the committed pointer instead of clearing both sides
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= from_gray(commit_gray_synced);
      read_gray <= commit_gray_synced;
      read_valid <= 1'b0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  sram_sdp_2clk #(.WIDTH(32), .DEPTH(DEPTH)) storage (
    .write_clk(rx_clk),
    .write_enable(word_write || header_write),
    .write_address(header_write ? commit_pointer[DEPTH_LOG2-1:0] : write_pointer[DEPTH_LOG2-1:0]),
    .write_data(header_write ? frame_header : word_data),
    .read_clk(core_clk),
    .read_enable(fetch),
    .read_address(read_pointer[DEPTH_LOG2-1:0]),
    .read_data(read_data)
  );

  // pointer crossings, never reset so that they track through either reset
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) commit_to_core (
    .clk(core_clk), .rst_n(1'b1), .async_in(commit_gray), .sync_out(commit_gray_synced)
  );

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_to_receive (
    .clk(rx_clk), .rst_n(1'b1), .async_in(read_gray), .sync_out(read_gray_synced)
  );

endmodule
