package memory_path_pkg;

  // sdram_clk cycles at 125 MHz (8 ns)
  localparam int CAS_LATENCY = 3;
  localparam int BURST_LENGTH = 8;
  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_RAS = 6;
  localparam int T_RC = 8;
  localparam int T_RRD = 2;
  localparam int T_WR = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;

  // 200 us with the clock running before the first command
  localparam int POWER_UP_CYCLES = 25_000;

  // a refresh is requested this long after the previous one and goes ahead of the next
  // command, so every interval stays below 7.8 us (975 cycles) even behind a full page
  localparam int REFRESH_INTERVAL = 975;
  localparam int REFRESH_MARGIN = 400;

  // single-location writes, CAS latency 3, sequential bursts of 8
  localparam logic [12:0] MODE_REGISTER = 13'h0233;

  // sdram_clk edges from the command leaving io_out_reg to read data entering io_in_reg,
  // fixed by the forwarded clock phase in the interface budget. The SDRAM drives the data
  // tAC after its edge CAS_LATENCY - 1 and holds it only until tOH after edge CAS_LATENCY.
  localparam int READ_CAPTURE_CYCLES = CAS_LATENCY + 1;

  localparam int PAGE_WORDS = 288;
  localparam int PAGE_ENTRIES = PAGE_WORDS / 2;
  localparam int PAGE_BURSTS = PAGE_WORDS / BURST_LENGTH;

  // bridge sizes
  localparam int COMMAND_DEPTH_LOG2 = 9;
  localparam int WRITE_DATA_DEPTH_LOG2 = 10;
  localparam int READ_DATA_DEPTH_LOG2 = 9;
  localparam int READS_IN_FLIGHT = 4;
  localparam int LOADS_IN_FLIGHT = 8;
  localparam int COMPLETION_BITS = 4;

  // bridge command word
  typedef struct packed {
    logic        write;
    logic [14:0] page;
    logic [4:0]  first_slot;
    logic [5:0]  count;
  } bridge_command_t;

endpackage
