package page_store_pkg;

  localparam int STORE_READ_LATENCY = 6;
  localparam int WORDS = 9216;
  localparam int BLOCK_DEPTH = 1024;
  localparam int BLOCK_WIDTH = 18;
  localparam int BLOCK_ROWS = WORDS / BLOCK_DEPTH;
  localparam int GROUP_ROWS = 3;

endpackage
