package host_port_pkg;

  // opcodes
  localparam logic [7:0] OPCODE_REG_WRITE  = 8'h01;
  localparam logic [7:0] OPCODE_REG_READ   = 8'h02;
  localparam logic [7:0] OPCODE_KEY_LOAD   = 8'h03;
  localparam logic [7:0] OPCODE_QUERY_STEP = 8'h04;
  localparam logic [7:0] OPCODE_STATUS     = 8'h05;
  localparam logic [7:0] OPCODE_ERROR      = 8'hFF;

  // register addresses
  localparam logic [15:0] ADDRESS_ID                = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION           = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL           = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS            = 16'h000C;
  localparam logic [15:0] ADDRESS_MAC_LOW           = 16'h0010;
  localparam logic [15:0] ADDRESS_MAC_HIGH          = 16'h0014;
  localparam logic [15:0] ADDRESS_IP_ADDRESS        = 16'h0018;
  localparam logic [15:0] ADDRESS_UDP_PORT          = 16'h001C;
  localparam logic [15:0] ADDRESS_STEP_TIMEOUT      = 16'h0020;
  localparam logic [15:0] ADDRESS_LOAD_ACKNOWLEDGED = 16'h0024;
  localparam logic [15:0] ADDRESS_LOAD_EXPECTED     = 16'h0028;
  localparam logic [15:0] ADDRESS_RESET_COUNT       = 16'h002C;
  localparam logic [15:0] ADDRESS_MDIO_COMMAND      = 16'h0060;
  localparam logic [15:0] ADDRESS_MDIO_STATUS       = 16'h0064;
  localparam logic [15:0] ADDRESS_ENGINE_STATUS_0   = 16'h0080;
  localparam logic [15:0] ADDRESS_ENGINE_STATUS_1   = 16'h00A0;

  localparam logic [31:0] ID_VALUE      = 32'h5A77_0001;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0404;

  // word 0 of a buffered frame holds its length in bits 15:0 and its first two
  // bytes above them, so the ip header starts at word 4 and the udp payload at
  // word 11
  localparam int HEADER_WORDS = 11;
  localparam int MAX_REPLY_PAYLOAD_WORDS = 29 + 8 * 32;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // reply words that the reply builder fills in when it takes a command reply
  typedef enum logic [2:0] {
    FILL_NONE,
    FILL_STATUS,
    FILL_LOAD,
    FILL_ACKNOWLEDGED,
    FILL_EXPECTED,
    FILL_RESET_COUNT
  } reply_fill_t;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) value = (value >> 1) ^ 32'hEDB8_8320;
      else value = value >> 1;
    end
    return value;
  endfunction

endpackage
