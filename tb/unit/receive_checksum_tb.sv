
module receive_checksum_tb;

  localparam int TIMEOUT_CYCLES = 2_000_000;
  localparam int RANDOM_FRAMES = 300;
  localparam logic [31:0] SOURCE_IP = 32'hC0A8_0102;
  localparam logic [31:0] DESTINATION_IP = 32'hC0A8_0164;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int cycle = 0;

  always #4 rx_clk = ~rx_clk;
  always #12.5 core_clk = ~core_clk;
  always @(posedge rx_clk) cycle <= cycle + 1;

  `include "unit_report.svh"

  logic        data_valid = 1'b0;
  logic        data_error = 1'b0;
  logic [7:0]  data = '0;
  logic        word_valid, word_ready;
  logic [31:0] word_data;
  logic        frame_end_valid, frame_good;
  logic [31:0] frame_header;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [31:0] read_data;

  mac_receive mac (
    .rx_clk, .rx_rst_n, .data_valid, .data_error, .data,
    .word_valid, .word_ready, .word_data,
    .frame_end_valid, .frame_good, .frame_header
  );

  receive_frame_fifo #(.DEPTH_LOG2(11)) buffer (
    .rx_clk, .rx_rst_n, .word_valid, .word_ready, .word_data,
    .frame_end_valid, .frame_good, .frame_header,
    .core_clk, .core_rst_n, .read_valid, .read_ready, .read_data
  );

  typedef byte unsigned frame_t[$];

  // reference arithmetic, written apart from the RTL
  function automatic logic [31:0] crc32(frame_t bytes);
    logic [31:0] value = '1;
    foreach (bytes[i]) begin
      value ^= 32'(bytes[i]);
      repeat (8) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  // one's-complement sum of the pseudo-header and the datagram, odd byte padded with zero
  function automatic logic [15:0] datagram_sum(frame_t bytes, int length);
    logic [31:0] sum;
    sum = 32'h0011 + length + SOURCE_IP[31:16] + SOURCE_IP[15:0] + DESTINATION_IP[31:16]
          + DESTINATION_IP[15:0];
    for (int i = 0; i < length; i += 2)
      sum += {bytes[34 + i], i + 1 < length ? bytes[35 + i] : 8'h00};
    return fold(sum);
  endfunction

  typedef enum int {CHECKSUM_RIGHT, CHECKSUM_ZERO, CHECKSUM_WRONG, CHECKSUM_WITH_PADDING} checksum_mode_t;

  function automatic frame_t udp_frame(int payload_bytes, checksum_mode_t mode, byte unsigned pad_fill = 8'hA5,
                                       int payload_fill = -1);
    frame_t bytes;
    int udp_length = 8 + payload_bytes;
    int ip_length = 20 + udp_length;
    logic [15:0] checksum;
    logic [15:0] header_words [10];

    bytes = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h00};
    header_words = '{16'h4500, 16'(ip_length), 16'h1234, 16'h4000, 16'h4011, 16'h0000,
                     SOURCE_IP[31:16], SOURCE_IP[15:0], DESTINATION_IP[31:16], DESTINATION_IP[15:0]};
    checksum = 0;
    foreach (header_words[i]) checksum = fold(32'(checksum) + header_words[i]);
    header_words[5] = ~checksum;
    foreach (header_words[i]) begin
      bytes.push_back(header_words[i][15:8]);
      bytes.push_back(header_words[i][7:0]);
    end

    bytes = {bytes, 8'hC3, 8'h50, 8'h7A, 8'h11, 8'(udp_length >> 8), 8'(udp_length), 8'h00, 8'h00};
    for (int i = 0; i < payload_bytes; i++)
      bytes.push_back(payload_fill < 0 ? 8'($urandom()) : 8'(payload_fill));
    while (bytes.size() < 60) bytes.push_back(pad_fill);

    // the sum with the checksum field zero, over the datagram or one byte more
    case (mode)
      CHECKSUM_ZERO: checksum = 16'h0000;
      CHECKSUM_WITH_PADDING: checksum = ~datagram_sum(bytes, udp_length + 1);
      default: checksum = ~datagram_sum(bytes, udp_length);
    endcase
    if (mode != CHECKSUM_ZERO && checksum == 16'h0000) checksum = 16'hFFFF;
    if (mode == CHECKSUM_WRONG) checksum = checksum == 16'hFFFE ? 16'hFFFD : checksum + 16'd1;
    bytes[40] = checksum[15:8];
    bytes[41] = checksum[7:0];
    return bytes;
  endfunction

  // drive one frame with its preamble and check sequence, then the gap
  typedef struct {
    bit    accept;
    string what;
  } verdict_t;

  verdict_t verdicts[$];
  frame_t expected[$];

  task automatic send(frame_t bytes, bit accept, string what, bit bad_crc = 1'b0, int gap = 12);
    logic [31:0] fcs;
    frame_t line_bytes;
    verdict_t verdict;
    fcs = crc32(bytes);
    if (bad_crc) fcs ^= 32'h0000_0100;
    line_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5, bytes,
            fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    verdict.accept = accept;
    verdict.what = what;
    verdicts.push_back(verdict);
    if (accept) expected.push_back(bytes);
    foreach (line_bytes[i]) begin
      @(posedge rx_clk);
      data_valid <= 1'b1;
      data <= line_bytes[i];
    end
    @(posedge rx_clk);
    data_valid <= 1'b0;
    data <= '0;
    repeat (gap - 1) @(posedge rx_clk);
  endtask

  // core side: every word read is compared with the next expected frame
  int frames_read = 0;
  int words_left = 0;
  int word_index = 0;
  frame_t current;
  logic [15:0] current_length;

  always @(posedge core_clk) begin
    read_ready <= $urandom_range(7) != 0;
    if (read_valid && read_ready) begin
      if (words_left == 0) begin
        current_length = read_data[15:0];
        words_left = (current_length + 6 + 3) / 4;
        word_index = 0;
        frames_read++;
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("frame of %0d bytes read, none expected", current_length));
          current = {};
        end else begin
          current = expected.pop_front();
          check(current_length == 16'(current.size()),
                $sformatf("frame %0d length %0d, expected %0d", frames_read, current_length, current.size()));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        int index;
        index = 4 * word_index + lane - 2;
        if (index >= 0 && index < current.size() && index < current_length)
          check(read_data[8 * lane +: 8] == current[index],
                $sformatf("frame %0d byte %0d is %02h, expected %02h", frames_read, index,
                          read_data[8 * lane +: 8], current[index]));
      end
      word_index++;
      words_left--;
    end
  end

  // the MAC's verdict on each frame
  int frames_ended = 0;
  always @(posedge rx_clk) begin
    if (rx_rst_n && frame_end_valid) begin
      frames_ended++;
      if (verdicts.size() == 0) begin
        check(1'b0, "frame end with no frame sent");
      end else begin
        verdict_t verdict;
        verdict = verdicts.pop_front();
        check(frame_good == verdict.accept, $sformatf("frame %0d, %s: %0s", frames_ended, verdict.what,
                                                       frame_good ? "accepted" : "dropped"));
      end
    end
  end

  task automatic settle();
    repeat (4000) @(posedge rx_clk);
  endtask

  task automatic check_counts(string what);
    settle();
    check(verdicts.size() == 0, $sformatf("%s: %0d frames without an end", what, verdicts.size()));
    check(expected.size() == 0, $sformatf("%s: %0d expected frames not read", what, expected.size()));
    check(words_left == 0, $sformatf("%s: a frame was read in part", what));
  endtask

  initial begin
    frame_t bytes;
    void'($urandom(32'h5a77_0c5e));
    repeat (6) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge rx_clk);

    // nonzero, zero and wrong checksums
    send(udp_frame(20, CHECKSUM_RIGHT), 1'b1, "right checksum");
    send(udp_frame(20, CHECKSUM_WRONG), 1'b0, "wrong checksum");
    send(udp_frame(20, CHECKSUM_ZERO), 1'b1, "zero checksum");
    bytes = udp_frame(20, CHECKSUM_RIGHT);
    bytes[50] ^= 8'h10;
    send(bytes, 1'b0, "payload bit flipped");
    bytes = udp_frame(20, CHECKSUM_RIGHT);
    bytes[27] ^= 8'h01;
    send(bytes, 1'b0, "source address in the pseudo-header changed");
    bytes = udp_frame(20, CHECKSUM_RIGHT);
    bytes[39] ^= 8'h04;
    send(bytes, 1'b0, "udp length changed");
    send(udp_frame(20, CHECKSUM_RIGHT), 1'b0, "right checksum, bad crc", 1'b1);
    check_counts("basic checksums");

    // a computed checksum of zero is sent as all ones, the last payload word makes it so
    begin
      logic [15:0] sum;
      bytes = udp_frame(6, CHECKSUM_ZERO);
      bytes[46] = 8'h00;
      bytes[47] = 8'h00;
      sum = 16'hFFFF - datagram_sum(bytes, 14);
      bytes[46] = sum[15:8];
      bytes[47] = sum[7:0];
      check(datagram_sum(bytes, 14) == 16'hFFFF, "bench: payload for a computed checksum of zero");
      bytes[40] = 8'hFF;
      bytes[41] = 8'hFF;
      send(bytes, 1'b1, "computed checksum of zero sent as ffff");
      bytes[40] = 8'h00;
      bytes[41] = 8'h00;
      send(bytes, 1'b1, "the same datagram with checksum zero");
    end

    // odd datagram lengths, unpadded and padded
    send(udp_frame(101, CHECKSUM_RIGHT), 1'b1, "odd length, crc after the datagram");
    send(udp_frame(13, CHECKSUM_RIGHT), 1'b1, "odd length, padded");
    send(udp_frame(13, CHECKSUM_WITH_PADDING), 1'b0, "odd length, sum taken over a padding byte");
    bytes = udp_frame(13, CHECKSUM_RIGHT);
    bytes[54] ^= 8'h80;
    send(bytes, 1'b0, "odd length, last byte flipped");
    bytes = udp_frame(13, CHECKSUM_RIGHT);
    bytes[55] ^= 8'h80;
    send(bytes, 1'b1, "odd length, padding byte changed");
    check_counts("odd lengths");

    // minimum-size frames, the datagram ends before the padding
    send(udp_frame(4, CHECKSUM_RIGHT), 1'b1, "minimum frame, padded");
    send(udp_frame(4, CHECKSUM_WITH_PADDING), 1'b0, "minimum frame, sum taken over a padding byte");
    send(udp_frame(4, CHECKSUM_WRONG), 1'b0, "minimum frame, wrong checksum");
    send(udp_frame(4, CHECKSUM_ZERO), 1'b1, "minimum frame, zero checksum");
    send(udp_frame(18, CHECKSUM_RIGHT, 8'h00), 1'b1, "exactly 60 bytes, no padding");
    bytes = udp_frame(4, CHECKSUM_RIGHT);
    foreach (bytes[i]) if (i >= 46) bytes[i] = 8'(i);
    send(bytes, 1'b1, "minimum frame, other padding");
    check_counts("minimum frames");

    // largest key load (4 + 9 * 32 words) and largest frame
    send(udp_frame(4 * (4 + 9 * 32), CHECKSUM_RIGHT), 1'b1, "largest key load");
    bytes = udp_frame(4 * (4 + 9 * 32), CHECKSUM_RIGHT);
    bytes[42 + 4 * (4 + 9 * 32) - 1] ^= 8'h01;
    send(bytes, 1'b0, "largest key load, last byte flipped");
    send(udp_frame(1472, CHECKSUM_RIGHT), 1'b1, "1,518-byte frame");
    send(udp_frame(1472, CHECKSUM_RIGHT, 8'hA5, 8'hFF), 1'b1, "1,518-byte frame of ones");
    send(udp_frame(1471, CHECKSUM_RIGHT, 8'hA5, 8'hFF), 1'b1, "odd 1,517-byte frame of ones");
    bytes = udp_frame(1472, CHECKSUM_RIGHT, 8'hA5, 8'hFF);
    bytes[1000] = 8'hFE;
    send(bytes, 1'b0, "frame of ones, one bit cleared");
    check_counts("long frames");

    // frames the checksum does not apply to
    bytes = udp_frame(20, CHECKSUM_WRONG);
    bytes[23] = 8'd6;
    send(bytes, 1'b1, "ipv4, not udp");
    bytes = udp_frame(20, CHECKSUM_WRONG);
    bytes[14] = 8'h46;
    send(bytes, 1'b1, "ipv4 with options");
    bytes = udp_frame(20, CHECKSUM_WRONG);
    bytes[12] = 8'h08;
    bytes[13] = 8'h06;
    send(bytes, 1'b1, "arp ethertype");
    check_counts("other frames");

    // random lengths and contents at the minimum gap
    for (int n = 0; n < RANDOM_FRAMES; n++) begin
      int length;
      int kind;
      length = $urandom_range(3) == 0 ? $urandom_range(4, 40) : $urandom_range(4, 1472);
      kind = $urandom_range(3);
      case (kind)
        0: send(udp_frame(length, CHECKSUM_RIGHT), 1'b1, "random, right", 1'b0, $urandom_range(12, 20));
        1: send(udp_frame(length, CHECKSUM_ZERO), 1'b1, "random, zero", 1'b0, $urandom_range(12, 20));
        2: send(udp_frame(length, CHECKSUM_WRONG), 1'b0, "random, wrong", 1'b0, $urandom_range(12, 20));
        default: begin
          int index, bit_index;
          index = 42 + $urandom_range(length - 1);
          bit_index = $urandom_range(7);
          bytes = udp_frame(length, CHECKSUM_RIGHT);
          bytes[index] ^= 8'(1 << bit_index);
          send(bytes, 1'b0, "random, bit flipped", 1'b0, $urandom_range(12, 20));
        end
      endcase
    end
    check_counts("random frames");

    $display("receive checksum: %0d frames sent, %0d accepted and read back", frames_ended, frames_read);
    finish_report();
  end

  initial begin
    #(TIMEOUT_CYCLES * 8.0);
    check(1'b0, "bench timed out");
    finish_report();
  end

endmodule
