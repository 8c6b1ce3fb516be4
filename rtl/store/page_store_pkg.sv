package page_store_pkg;

  localparam int STORE_READ_LATENCY = 6;
  localparam int WORDS = 9216;
  localparam int BLOCK_DEPTH = 512;
  localparam int BLOCK_ROWS = WORDS / BLOCK_DEPTH;

endpackage
