module transmit_frame_fifo #(
  parameter int DEPTH_LOG2 = 10,
  parameter int CROSSING_LOG2 = 4
) (
  input  logic                  core_clk,
  input  logic                  core_power_rst_n,
  input  logic                  core_rst_n,
  input  logic                  core_async_rst_n,
  input  logic                  write_enable,
  input  logic [DEPTH_LOG2-1:0] write_offset,
  input  logic [31:0]           write_data,
  input  logic                  commit_valid,
  input  logic [DEPTH_LOG2:0]   commit_words,
  output logic [DEPTH_LOG2:0]   free_words,

  input  logic                  tx_clk,
  input  logic                  tx_rst_n,
  output logic                  word_valid,
  input  logic                  word_ready,
  output logic [31:0]           word_data,
  output logic                  word_first,
  output logic [CROSSING_LOG2:0] word_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int CROSSING = 1 << CROSSING_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;
  typedef logic [CROSSING_LOG2:0] crossing_t;

  function automatic crossing_t to_gray(input crossing_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic crossing_t from_gray(input crossing_t gray);
    crossing_t value;
    for (int i = 0; i <= CROSSING_LOG2; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // frame store, both ports on core_clk
  // Frames are written at offsets from the committed pointer and published
  // whole, then streamed out in order into the crossing below.
  pointer_t    commit_pointer, stream_pointer;
  logic        stream_fetch, fetched, fetched_first, expect_first, length_pending;
  logic [9:0]  words_left;
  logic [31:0] store_data;
  crossing_t   write_gray, write_pointer, read_gray_synced, crossing_level;

  assign free_words = pointer_t'(DEPTH) - (commit_pointer - stream_pointer);
  assign write_pointer = from_gray(write_gray);
  assign crossing_level = write_pointer - from_gray(read_gray_synced);

  // the stream stops for a cycle after each first word, until its length is known
  assign stream_fetch = core_rst_n && stream_pointer != commit_pointer && !length_pending
                        && crossing_level < crossing_t'(CROSSING - 2);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_pointer <= '0;
      stream_pointer <= '0;
      fetched <= 1'b0;
      fetched_first <= 1'b0;
      expect_first <= 1'b1;
      length_pending <= 1'b0;
      words_left <= '0;
    end else begin
      if (commit_valid) commit_pointer <= commit_pointer + commit_words;

      fetched <= stream_fetch;
      fetched_first <= stream_fetch && expect_first;
      length_pending <= stream_fetch && expect_first;

      if (stream_fetch) begin
        stream_pointer <= stream_pointer + 1'b1;
        expect_first <= 1'b0;
        if (!expect_first) begin
          words_left <= words_left - 1'b1;
          if (words_left == 10'd1) expect_first <= 1'b1;
        end
      end

      // words of the frame after this first one
      if (fetched_first) words_left <= 10'((store_data[15:0] + 16'd5) >> 2) - 1'b1;
    end
  end

  sram_sdp #(.WIDTH(32), .DEPTH(DEPTH), .LATENCY(1), .KIND("block")) store (
    .clk(core_clk),
    .write_enable(core_rst_n && write_enable),
    .write_address(commit_pointer[DEPTH_LOG2-1:0] + write_offset),
    .write_data(write_data),
    .read_enable(stream_fetch),
    .read_address(stream_pointer[DEPTH_LOG2-1:0]),
    .read_data(store_data)
  );

  // crossing to tx_clk
  // Only the board reset clears the write pointer, so a core reset never puts the
  // two sides out of step. A frame cut by either reset is ended by the MAC with an error.
  always_ff @(posedge core_clk or negedge core_power_rst_n) begin
    if (!core_power_rst_n) write_gray <= '0;
    else if (core_rst_n && fetched) write_gray <= to_gray(write_pointer + 1'b1);
  end

  crossing_t write_gray_synced, read_pointer, read_gray, written;
  logic      read_fetch, core_running, discard;
  logic [1:0] core_running_synced;

  // A core reset empties the crossing, so the first words of a cut frame never start a
  // frame with the next reply. core_async_rst_n starts the discard two core cycles before
  // the stream stops, and core_running, which falls a cycle after the last pointer move,
  // holds it until that move has been discarded as well.
  always_ff @(posedge core_clk) core_running <= core_rst_n;

  sync_bit #(.WIDTH(2)) core_to_transmit (
    .clk(tx_clk), .rst_n(1'b1), .async_in({core_async_rst_n, core_running}), .sync_out(core_running_synced)
  );

  assign written = from_gray(write_gray_synced);
  assign discard = !tx_rst_n || !(&core_running_synced);
  assign read_fetch = !discard && read_gray != write_gray_synced && (!word_valid || word_ready);

  // either reset discards what is in the crossing
  always_ff @(posedge tx_clk) begin
    if (discard) begin
      read_pointer <= written;
      read_gray <= write_gray_synced;
      word_valid <= 1'b0;
      word_level <= '0;
    end else begin
      if (read_fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
      word_level <= written - read_pointer;
    end
  end

  sram_sdp_2clk #(.WIDTH(33), .DEPTH(CROSSING)) crossing (
    .write_clk(core_clk),
    .write_enable(core_rst_n && fetched),
    .write_address(write_pointer[CROSSING_LOG2-1:0]),
    .write_data({fetched_first, store_data}),
    .read_clk(tx_clk),
    .read_enable(read_fetch),
    .read_address(read_pointer[CROSSING_LOG2-1:0]),
    .read_data({word_first, word_data})
  );

  // pointer crossings, never reset so that they track through either reset
  sync_bit #(.WIDTH(CROSSING_LOG2 + 1)) write_to_transmit (
    .clk(tx_clk), .rst_n(1'b1), .async_in(write_gray), .sync_out(write_gray_synced)
  );

  sync_bit #(.WIDTH(CROSSING_LOG2 + 1)) read_to_core (
    .clk(core_clk), .rst_n(1'b1), .async_in(read_gray), .sync_out(read_gray_synced)
  );

endmodule
