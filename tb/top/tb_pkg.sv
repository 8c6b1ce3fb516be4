`timescale 1ps / 1ps

package tb_pkg;

  typedef byte unsigned octets_t[$];
  typedef int unsigned words_t[$];

  // ethernet frame between the host agent and the phy model, without preamble and fcs
  class ether_frame;
    byte unsigned data[$];
    bit crc_error;
    bit receive_error;
    int cut_after;
    bit cut_clock;
    int outage_ps;
    int stall_before;
    int preamble_length;
    longint sent_time;

    function new();
      cut_after = -1;
      cut_clock = 1'b0;
      outage_ps = 0;
      stall_before = 0;
      preamble_length = 7;
    endfunction
  endclass

  ether_frame to_phy[$];
  ether_frame from_phy[$];

  // pass and fail bookkeeping
  int error_count = 0;
  string first_error = "";
  int check_count = 0;

  function automatic void tb_error(string message);
    error_count++;
    if (first_error == "") first_error = $sformatf("%s (at %0t ps)", message, $time);
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  function automatic void tb_check(bit condition, string message);
    check_count++;
    if (!condition) tb_error(message);
  endfunction

  function automatic void tb_note(string message);
    $display("NOTE  %0t ps: %s", $time, message);
  endfunction

  // crc-32 (ieee 802.3), reflected
  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_complement_sum(input byte unsigned data[$], input int first,
                                                      input int length, input logic [31:0] initial_sum);
    logic [31:0] sum = initial_sum;
    for (int i = 0; i < length; i += 2) begin
      logic [15:0] word;
      word = {data[first + i], (i + 1 < length) ? data[first + i + 1] : 8'd0};
      sum += word;
    end
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put16(ref byte unsigned data[$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned data[$], input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put_mac(ref byte unsigned data[$], input logic [47:0] mac);
    for (int i = 5; i >= 0; i--) data.push_back(mac[8*i +: 8]);
  endfunction

  function automatic logic [15:0] get16(input byte unsigned data[$], input int index);
    return {data[index], data[index + 1]};
  endfunction

  function automatic logic [31:0] get32(input byte unsigned data[$], input int index);
    return {data[index], data[index + 1], data[index + 2], data[index + 3]};
  endfunction

  function automatic logic [47:0] get_mac(input byte unsigned data[$], input int index);
    return {data[index], data[index + 1], data[index + 2], data[index + 3], data[index + 4], data[index + 5]};
  endfunction

  function automatic logic [31:0] get_le32(input byte unsigned data[$], input int index);
    return {data[index + 3], data[index + 2], data[index + 1], data[index]};
  endfunction

  // frame builders
  function automatic ether_frame arp_request(input logic [47:0] source_mac, input logic [31:0] source_ip,
                                             input logic [31:0] target_ip);
    ether_frame frame = new;
    put_mac(frame.data, 48'hFFFF_FFFF_FFFF);
    put_mac(frame.data, source_mac);
    put16(frame.data, 16'h0806);
    put16(frame.data, 16'h0001);
    put16(frame.data, 16'h0800);
    frame.data.push_back(8'd6);
    frame.data.push_back(8'd4);
    put16(frame.data, 16'h0001);
    put_mac(frame.data, source_mac);
    put32(frame.data, source_ip);
    put_mac(frame.data, 48'd0);
    put32(frame.data, target_ip);
    while (frame.data.size() < 60) frame.data.push_back(8'd0);
    return frame;
  endfunction

  function automatic ether_frame udp_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                           input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                           input logic [15:0] source_port, input logic [15:0] destination_port,
                                           input logic [15:0] identification, input int unsigned words[$],
                                           input bit pad);
    ether_frame frame = new;
    int udp_length = 8 + 4 * words.size();
    int ip_length = 20 + udp_length;
    logic [15:0] checksum;
    logic [31:0] pseudo;

    put_mac(frame.data, destination_mac);
    put_mac(frame.data, source_mac);
    put16(frame.data, 16'h0800);

    // ipv4 header
    put16(frame.data, 16'h4500);
    put16(frame.data, ip_length[15:0]);
    put16(frame.data, identification);
    put16(frame.data, 16'h4000);
    frame.data.push_back(8'd64);
    frame.data.push_back(8'd17);
    put16(frame.data, 16'h0000);
    put32(frame.data, source_ip);
    put32(frame.data, destination_ip);
    checksum = ~ones_complement_sum(frame.data, 14, 20, 0);
    frame.data[24] = checksum[15:8];
    frame.data[25] = checksum[7:0];

    // udp header and payload
    put16(frame.data, source_port);
    put16(frame.data, destination_port);
    put16(frame.data, udp_length[15:0]);
    put16(frame.data, 16'h0000);
    foreach (words[i]) begin
      for (int b = 0; b < 4; b++) frame.data.push_back(words[i][8*b +: 8]);
    end
    pseudo = source_ip[31:16] + source_ip[15:0] + destination_ip[31:16] + destination_ip[15:0] + 17 + udp_length;
    checksum = ~ones_complement_sum(frame.data, 34, udp_length, pseudo);
    if (checksum == 0) checksum = 16'hFFFF;
    frame.data[40] = checksum[15:8];
    frame.data[41] = checksum[7:0];

    if (pad) while (frame.data.size() < 60) frame.data.push_back(8'd0);
    return frame;
  endfunction

  // sequence numbers compare as serial numbers
  function automatic bit sequence_reached(input logic [31:0] value, input logic [31:0] target);
    return $signed(value - target) >= 0;
  endfunction

  // key k of a step is masked by its distance to the query, read as a signed 32-bit value
  function automatic bit key_masked(input logic [31:0] query_position, input logic [31:0] first_position,
                                    input int key_index, input bit causal, input bit sliding_window,
                                    input int sliding_length);
    logic signed [31:0] distance = query_position - first_position - key_index;
    return (causal && distance < 0) || (sliding_window && distance >= sliding_length);
  endfunction

  // fp16 encode for test inputs (round to nearest, saturating to the largest finite value)
  function automatic logic [15:0] fp16_from_real(input real value);
    logic sign = value < 0.0;
    real magnitude = sign ? -value : value;
    int exponent = 15;
    real mantissa;
    if (magnitude >= 65504.0) return {sign, 15'h7BFF};
    if (magnitude < 2.0 ** -24) return {sign, 15'h0000};
    while (magnitude >= 2.0 ** (exponent - 14) && exponent < 30) exponent++;
    while (magnitude < 2.0 ** (exponent - 15) && exponent > 1) exponent--;
    if (magnitude < 2.0 ** -14) return {sign, 5'd0, 10'(int'(magnitude / 2.0 ** -24))};
    mantissa = magnitude / 2.0 ** (exponent - 15) - 1.0;
    if (int'(mantissa * 1024.0) >= 1024) return {sign, 5'(exponent + 1), 10'd0};
    return {sign, 5'(exponent), 10'(int'(mantissa * 1024.0))};
  endfunction

  // host-side records of commands and replies
  class key_load;
    int tag;
    logic [31:0] sequence_number;
    int first_key;
    int count;
    logic [287:0] records[$];
    int ack_status = -1;
    logic [31:0] acknowledged;
    longint sent_time;
  endclass

  class step_result;
    int engine;
    int tag;
    logic [31:0] status;
    int key_count;
    int window_first;
    int window_count;
    int maxima[8];
    longint unsigned sums[8];
    int corrected;
    int window[$];
    longint arrival;
  endclass

  class step_request;
    int engine;
    int bank;
    logic [31:0] query_position;
    logic [31:0] first_position;
    int key_count;
    int base_page;
    int window_first;
    int window_count;
    logic [31:0] depends_on;
    bit causal;
    bit sliding_window;
    int sliding_length;
    logic [12:0] reserved_bits;
    shortint queries[512];
    int tag;
    longint sent_time;
    step_result result;

    // bank registers as they stood when the step was sent
    int pairing;
    int key_fraction;
    int score_multiplier;
    int score_shift;
    int phase_increments[32];
  endclass

  class register_reply;
    int opcode;
    logic [31:0] address;
    logic [31:0] data;
    int status;
  endclass

  class status_reply;
    logic [31:0] acknowledged;
    logic [31:0] expected;
    logic [31:0] engines;
    logic [31:0] reset_count;
  endclass

  // test inputs
  class stimulus;
    static logic [15:0] extreme_scales[12] = '{
      16'h7BFF, 16'hFBFF, 16'h7C00, 16'hFC00, 16'h7E00, 16'h0001,
      16'h03FF, 16'h0400, 16'h3C00, 16'h0000, 16'h8000, 16'h8001
    };

    static function logic [15:0] random_scale(input int style);
      if (style == 0) return {1'($urandom_range(0, 1)), 5'($urandom_range(7, 13)), 10'($urandom)};
      return extreme_scales[$urandom_range(0, 11)];
    endfunction

    // style 0 random keys, 1 full-scale elements with extreme scales, 2 random elements with extreme scales
    static function logic [287:0] random_record(input int style);
      logic [287:0] record;
      for (int e = 0; e < 64; e++) begin
        if (style == 1) record[4*e +: 4] = $urandom_range(0, 1) ? 4'h8 : 4'h7;
        else record[4*e +: 4] = 4'($urandom);
      end
      record[271:256] = random_scale(style);
      record[287:272] = random_scale(style);
      return record;
    endfunction

    static function void random_queries(step_request step, input int style, input int query_fraction);
      for (int i = 0; i < 512; i++) begin
        if (style == 1) step.queries[i] = $urandom_range(0, 2) == 0 ? -16'sd32768 : $urandom_range(0, 1) ? 16'sd32767 : -16'sd32767;
        else step.queries[i] = $signed(16'($urandom_range(0, 2 ** (query_fraction + 3)))) - 16'sd1024;
      end
    endfunction

    // phase schedules: 0 theta_i = 10000^(-2i/64), 1 the same scaled by 1/8, 2 random over the full turn
    static function int unsigned phase_increment(input int schedule, input int frequency);
      real theta;
      if (schedule == 2) return $urandom;
      theta = 10000.0 ** (-2.0 * frequency / 64.0);
      if (schedule == 1) theta = theta / 8.0;
      return 32'(longint'(theta / (2.0 * 3.141592653589793) * 4294967296.0 + 0.5));
    endfunction

    static function void bank_writes(input int bank, input int pairing, input int fraction, input int multiplier,
                                     input int shift, input int schedule, ref logic [31:0] addresses[$],
                                     ref logic [31:0] values[$]);
      logic [31:0] base = 32'h1000 + 32'h200 * bank;
      addresses = '{base, base + 4, base + 8, base + 12};
      values = '{pairing, fraction, multiplier & 32'h3FFFF, shift};
      for (int i = 0; i < 32; i++) begin
        addresses.push_back(base + 32'h100 + 4 * i);
        values.push_back(phase_increment(schedule, i));
      end
    endfunction
  endclass

endpackage
