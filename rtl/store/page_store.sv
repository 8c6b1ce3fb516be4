module page_store
  import page_store_pkg::*;
  import secded_pkg::*;
#(
  parameter int ENGINE_INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 store_write_enable,
  input  logic                 store_write_poison,
  input  logic [13:0]          store_write_address,
  input  logic [63:0]          store_write_data,
  input  logic                 page_fill_done_valid,
  input  logic [5:0]           page_fill_done_slot,

  input  logic                 store_read_enable,
  input  logic [13:0]          store_read_address,
  output logic [63:0]          store_read_data,
  output logic                 store_read_corrected,
  output logic                 store_read_uncorrectable,

  output logic [63:0]          page_valid,
  input  logic                 page_release_valid,
  input  logic [5:0]           page_release_slot,

  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [15:0]          reg_address,
  input  logic [31:0]          reg_write_data,
  output logic                 reg_hit,
  output logic [31:0]          reg_read_data,

  output logic                 inject_performed,
  input  logic                 peer_inject_performed
);

  logic        inject_arm;
  logic        inject_two;
  logic        inject_select;
  logic [13:0] inject_address;
  logic [6:0]  inject_first;
  logic [6:0]  inject_second;
  logic        read_result_valid;
  logic        inject_hit;

  page_store_registers #(.ENGINE_INDEX(ENGINE_INDEX)) registers (
    .clk, .rst_n,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_hit, .reg_read_data,
    .inject_arm, .inject_two, .inject_select, .inject_address, .inject_first, .inject_second,
    .inject_performed(inject_hit), .peer_inject_performed,
    .corrected_event(store_read_corrected),
    .uncorrectable_event(store_read_uncorrectable)
  );

  // write stage
  // the blocks are 1,024 words of 18 bits, so each word index of a key pair is one row of
  // four blocks; each group of rows gets its own copy of the write and read registers, so
  // no register drives blocks across the whole block RAM row of the device
  localparam int GROUPS = BLOCK_ROWS / GROUP_ROWS;

  logic [WORD_BITS-1:0]  inject_mask;
  logic [CHECK_BITS-1:0] encoded_check;
  logic [WORD_BITS-1:0]  encoded_word;
  logic                  fill_done_valid;
  logic [5:0]            fill_done_slot;

  assign inject_hit = store_write_enable && inject_arm && inject_select == 1'(ENGINE_INDEX)
                      && store_write_address == inject_address;

  always_comb begin
    inject_mask = '0;
    if (inject_first < 7'(WORD_BITS)) inject_mask[inject_first] = 1'b1;
    if (inject_two && inject_second < 7'(WORD_BITS)) inject_mask[inject_second] = 1'b1;
  end

  secded_encoder encoder (.data(store_write_data), .check(encoded_check));

  // a poisoned word is stored with every check bit inverted, so its syndrome
  // is 0xFF and every read of it reports an uncorrectable error
  assign encoded_word = {encoded_check ^ {CHECK_BITS{store_write_poison}}, store_write_data}
                        ^ (inject_hit ? inject_mask : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
      inject_performed <= 1'b0;
    end else begin
      fill_done_valid <= page_fill_done_valid;
      inject_performed <= inject_hit;
    end
  end

  always_ff @(posedge clk) fill_done_slot <= page_fill_done_slot;

  // ring valid bits
  // the fill pulse goes through the write stage with the last word, so a page
  // never reads as valid before that word has reached its block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid <= '0;
    end else begin
      if (page_release_valid) page_valid[page_release_slot] <= 1'b0;
      if (fill_done_valid) page_valid[fill_done_slot] <= 1'b1;
    end
  end

  // read address stage
  logic read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else read_valid <= store_read_enable;
  end

  // block groups
  // every block output is registered and cleared when its row was not read, OR-ed
  // within its group of adjacent rows, and the group results are OR-ed in the next stage
  logic [WORD_BITS-1:0] group_output [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                  write_valid;
    logic [13:0]           write_address;
    logic [WORD_BITS-1:0]  write_word;
    logic [9:0]            read_row;
    logic [GROUP_ROWS-1:0] read_select;
    logic [GROUP_ROWS-1:0] select_pipe;
    logic [WORD_BITS-1:0]  block_data [GROUP_ROWS];

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) write_valid <= 1'b0;
      else write_valid <= store_write_enable;
    end

    (* keep *) always_ff @(posedge clk) begin
      write_address <= store_write_address;
      write_word <= encoded_word;
      read_row <= store_read_address[9:0];
      for (int row = 0; row < GROUP_ROWS; row++)
        read_select[row] <= store_read_enable && store_read_address[13:10] == 4'(GROUP_ROWS * group + row);
    end

    for (genvar row = 0; row < GROUP_ROWS; row++) begin : g_row
      logic block_write;
      assign block_write = write_valid && write_address[13:10] == 4'(GROUP_ROWS * group + row);

      for (genvar slice = 0; slice < WORD_BITS / BLOCK_WIDTH; slice++) begin : g_slice
        sram_sdp #(.WIDTH(BLOCK_WIDTH), .DEPTH(BLOCK_DEPTH), .LATENCY(1), .KIND("block")) block (
          .clk,
          .write_enable(block_write),
          .write_address(write_address[9:0]),
          .write_data(write_word[BLOCK_WIDTH*slice +: BLOCK_WIDTH]),
          .read_enable(read_select[row]),
          .read_address(read_row),
          .read_data(block_data[row][BLOCK_WIDTH*slice +: BLOCK_WIDTH])
        );
      end
    end

    always_ff @(posedge clk) begin
      logic [WORD_BITS-1:0] merged;
      select_pipe <= read_select;
      merged = '0;
      for (int row = 0; row < GROUP_ROWS; row++) merged |= select_pipe[row] ? block_data[row] : '0;
      group_output[group] <= merged;
    end
  end

  // output select
  logic [1:0]           valid_pipe;
  logic                 word_valid;
  logic [WORD_BITS-1:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      word_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], read_valid};
      word_valid <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    logic [WORD_BITS-1:0] merged;
    merged = '0;
    for (int group = 0; group < GROUPS; group++) merged |= group_output[group];
    word <= merged;
  end

  // decode
  secded_decoder decoder (
    .clk, .rst_n,
    .valid(word_valid),
    .word,
    .result_valid(read_result_valid),
    .data(store_read_data),
    .corrected(store_read_corrected),
    .uncorrectable(store_read_uncorrectable)
  );

`ifndef SYNTHESIS
  logic [STORE_READ_LATENCY-1:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_history <= '0;
    else read_history <= {read_history[STORE_READ_LATENCY-2:0], store_read_enable};
  end

  // flops hold random values until the first reset, so the check waits for it
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && read_result_valid != read_history[STORE_READ_LATENCY-1])
      $error("page_store %m: read pipeline does not match STORE_READ_LATENCY");
  end
`endif

endmodule
