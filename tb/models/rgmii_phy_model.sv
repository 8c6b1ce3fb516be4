`timescale 1ps / 1ps

module rgmii_phy_model #(
  parameter int PHY_ADDRESS = 1
) (
  input  logic       phy_reset_n,

  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,

  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,

  input  logic       mdc,
  input  logic       mdio,
  output logic       mdio_out,
  output logic       mdio_oe
);

  import tb_pkg::*;

  // receive clock: 125 MHz nominal, offset and slow sinusoidal wander in ppm
  real offset_ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_period_ps = 200.0e6;
  int setup_ps = 2000;
  int tx_sample_ps = 1000;
  longint start_ps = 0;
  int reset_wait_ps = 1_000_000;
  int link_down_ps = 2_000_000;

  bit clock_running = 1'b1;
  bit reset_ignored = 1'b0;
  bit link_up = 1'b1;
  int frames_sent = 0;
  int frames_received = 0;
  int bad_frames_received = 0;
  int drop_transmit = 0;
  int drop_frame_number = -1;
  int transmit_dropped = 0;
  bit accept_cut_transmit = 0;
  bit transmit_checked = 0;
  longint edges = 0;

  // mdio registers
  logic [15:0] registers [32];

  initial begin
    int value;
    if ($value$plusargs("rx_ppm=%d", value)) offset_ppm = value;
    if ($value$plusargs("rx_wander_ppm=%d", value)) wander_ppm = value;
    if ($value$plusargs("rx_wander_us=%d", value)) wander_period_ps = real'(value) * 1.0e6;
    if ($value$plusargs("rx_setup_ps=%d", value)) setup_ps = value;
    if ($value$plusargs("tx_sample_ps=%d", value)) tx_sample_ps = value;
    if ($value$plusargs("rxc_start_us=%d", value)) start_ps = longint'(value) * 1_000_000;
    if ($value$plusargs("link_down_us=%d", value)) link_down_ps = value * 1_000_000;
    if ($test$plusargs("phy_reset_ignored")) reset_ignored = 1'b1;
    if (setup_ps < 1200 || setup_ps > 2800)
      tb_error($sformatf("rx_setup_ps %0d outside the 1200 to 2800 ps receive window", setup_ps));
    $display("NOTE  phy: receive clock %0.1f ppm, wander %0.1f ppm over %0.0f us, setup %0d ps%s",
             offset_ppm, wander_ppm, wander_period_ps / 1.0e6, setup_ps, reset_ignored ? ", reset pin ignored" : "");
  end

  always @(phy_reset_n) tb_note($sformatf("phy: reset input %b", phy_reset_n));

  // commands
  task automatic stop_clock();
    clock_running = 1'b0;
    wait (rxc == 1'b0 && rx_ctl == 1'b0);
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
  endtask

  task automatic drop_link(input int down_ps);
    link_up = 1'b0;
    #(down_ps);
    link_up = 1'b1;
  endtask

  // frames at the pins and the class the port must give each, for the testbench's counts. A test that
  // classifies sets the port's addresses first
  localparam int FRAME_ACCEPTED = 0;
  localparam int FRAME_ERROR = 1;
  localparam int FRAME_CHECKSUM = 2;
  localparam int FRAME_FILTER = 3;

  bit classify_frames = 1'b0;
  logic [47:0] port_mac;
  logic [31:0] port_ip;
  logic [15:0] port_udp;
  int pending_classes [$];
  longint receive_end_times [$];
  longint error_end_times [$];
  longint checksum_end_times [$];
  longint filter_end_times [$];
  longint transmit_end_times [$];

  function automatic int frame_class(ether_frame frame);
    int length = frame.data.size();
    logic [15:0] ether_type;
    bit ipv4_udp;
    int total_length;
    int udp_length;
    logic [31:0] pseudo;
    bit header_good;
    bit request;
    if (frame.crc_error || frame.receive_error || length + 4 < 64 || length + 4 > 1518) return FRAME_ERROR;
    ether_type = get16(frame.data, 12);
    ipv4_udp = ether_type == 16'h0800 && length >= 42 && frame.data[14] == 8'h45 && frame.data[23] == 8'd17;

    // udp checksum in the receive mac, before any address is looked at
    if (ipv4_udp && get16(frame.data, 40) != 16'h0000) begin
      udp_length = get16(frame.data, 38);
      pseudo = 32'(get16(frame.data, 26)) + get16(frame.data, 28) + get16(frame.data, 30) + get16(frame.data, 32)
               + 17 + udp_length;
      if (34 + udp_length > length || ones_complement_sum(frame.data, 34, udp_length, pseudo) != 16'hFFFF)
        return FRAME_CHECKSUM;
    end

    if (ether_type == 16'h0806) begin
      request = length >= 42 && (get_mac(frame.data, 0) == port_mac || get_mac(frame.data, 0) == 48'hFFFF_FFFF_FFFF)
                && get16(frame.data, 14) == 16'd1 && get16(frame.data, 16) == 16'h0800 && frame.data[18] == 8'd6
                && frame.data[19] == 8'd4 && get16(frame.data, 20) == 16'd1 && get32(frame.data, 38) == port_ip;
      return request ? FRAME_ACCEPTED : FRAME_FILTER;
    end
    if (!ipv4_udp || get_mac(frame.data, 0) != port_mac || (get16(frame.data, 20) & 16'h3FFF) != 0
        || get32(frame.data, 30) != port_ip)
      return FRAME_FILTER;
    total_length = get16(frame.data, 16);
    udp_length = get16(frame.data, 38);
    if (total_length < 28 || 14 + total_length > length || get16(frame.data, 36) != port_udp
        || udp_length != total_length - 20 || udp_length < 12)
      return FRAME_FILTER;
    header_good = ones_complement_sum(frame.data, 14, 20, 0) == 16'hFFFF;
    return header_good ? FRAME_ACCEPTED : FRAME_CHECKSUM;
  endfunction

  // receive byte stream: {error, valid, data}
  logic [9:0] stream [$];
  int gap_remaining = 0;
  bit cut_pending = 0;
  bit cut_clock = 0;
  int outage_ps = 0;

  function automatic void load_frame(ether_frame frame);
    logic [31:0] fcs;
    int error_byte;
    fcs = crc32(frame.data);
    if (frame.crc_error) fcs ^= 32'h0000_0100;
    error_byte = frame.receive_error ? frame.preamble_length + 1 + frame.data.size() / 2 : -1;
    for (int i = 0; i < frame.preamble_length; i++) stream.push_back({2'b01, 8'h55});
    stream.push_back({2'b01, 8'hD5});
    foreach (frame.data[i]) stream.push_back({2'b01, frame.data[i]});
    for (int i = 0; i < 4; i++) stream.push_back({2'b01, fcs[8*i +: 8]});
    if (error_byte >= 0) stream[error_byte][9] = 1'b1;
    cut_pending = 1'b0;
    if (frame.cut_after >= 0 && frame.cut_after < stream.size()) begin
      while (stream.size() > frame.cut_after) void'(stream.pop_back());
      cut_pending = 1'b1;
      cut_clock = frame.cut_clock;
      outage_ps = frame.outage_ps;
    end
    frame.sent_time = $time;
    frames_sent++;
    pending_classes.push_back(classify_frames ? frame_class(frame) : FRAME_ACCEPTED);
  endfunction

  // RX_DV at the pins: a frame is delimited by 0x55 bytes and 0xD5, and ends when RX_DV falls
  bit receive_valid = 1'b0;
  int receive_state = 0;

  function automatic void observe_receive(input logic [9:0] value);
    if (value[8] && !receive_valid) receive_state = 0;
    if (value[8] && receive_state == 0) begin
      if (value[7:0] == 8'hD5) receive_state = 1;
      else if (value[7:0] != 8'h55) receive_state = 2;
    end
    if (!value[8] && receive_valid && receive_state == 1) begin
      receive_end_times.push_back($time);
      if (pending_classes.size() != 0)
        case (pending_classes.pop_front())
          FRAME_ERROR: error_end_times.push_back($time);
          FRAME_CHECKSUM: checksum_end_times.push_back($time);
          FRAME_FILTER: filter_end_times.push_back($time);
          default: ;
        endcase
    end
    receive_valid = value[8];
  endfunction

  function automatic logic [9:0] next_byte();
    ether_frame frame;
    if (stream.size() != 0) return stream.pop_front();
    if (cut_pending) return {2'b00, 8'h00};
    if (gap_remaining > 0) gap_remaining--;
    else if (link_up && to_phy.size() != 0) begin
      frame = to_phy[0];
      if (frame.stall_before > 0) begin
        gap_remaining = frame.stall_before;
        frame.stall_before = 0;
      end else begin
        void'(to_phy.pop_front());
        load_frame(frame);
        gap_remaining = 11;
        return stream.pop_front();
      end
    end
    // in-band status: full duplex, 1000 Mb/s, link state
    return {2'b00, 1'b1, 2'b10, link_up, 1'b1, 2'b10, link_up};
  endfunction

  // frame cuts: a link drop or a lost receive clock after the last byte sent
  task automatic cut_outage();
    cut_pending = 1'b0;
    if (cut_clock) begin
      clock_running = 1'b0;
      #(outage_ps > 0 ? outage_ps : link_down_ps);
      clock_running = 1'b1;
    end else begin
      drop_link(outage_ps > 0 ? outage_ps : link_down_ps);
    end
  endtask

  // receive clock and data
  logic [9:0] current_byte;

  function automatic longint next_edge(inout real ideal);
    real ppm;
    ppm = offset_ppm + wander_ppm * $sin(2.0 * 3.141592653589793 * $realtime / wander_period_ps);
    ideal += 4000.0 / (1.0 + ppm * 1.0e-6);
    return longint'(ideal);
  endfunction

  initial begin
    real ideal;
    longint edge_time;
    rxc = 1'b0;
    rxd = 4'd0;
    rx_ctl = 1'b0;
    #1;
    if (start_ps > 0) #(start_ps);
    forever begin
      if (phy_reset_n !== 1'b1 && !reset_ignored) begin
        wait (phy_reset_n === 1'b1);
        #(reset_wait_ps);
      end
      if (!clock_running) begin
        stream.delete();
        cut_pending = 1'b0;
        rx_ctl = 1'b0;
        wait (clock_running);
      end
      ideal = $realtime;
      while (clock_running && (phy_reset_n === 1'b1 || reset_ignored)) begin
        edge_time = next_edge(ideal);
        if (edge_time - setup_ps > $time) #(edge_time - setup_ps - $time);
        current_byte = next_byte();
        observe_receive(current_byte);
        rxd = current_byte[3:0];
        rx_ctl = current_byte[8];
        #(edge_time - $time);
        rxc = 1'b1;

        edge_time = next_edge(ideal);
        #(edge_time - setup_ps - $time);
        rxd = current_byte[7:4];
        rx_ctl = current_byte[8] ^ current_byte[9];
        #(edge_time - $time);
        rxc = 1'b0;
        edges++;

        if (cut_pending && stream.size() == 0) fork
          cut_outage();
        join_none
      end
    end
  end

  // transmit decode, sampled after the phy's internal clock delay
  logic [3:0] rise_nibble;
  logic rise_control;
  byte unsigned transmit_bytes[$];
  bit transmitting = 0;
  int idle_bytes = 100;

  always @(posedge txc) begin
    #(tx_sample_ps);
    rise_nibble = txd;
    rise_control = tx_ctl;
  end

  always @(negedge txc) begin
    #(tx_sample_ps);
    if (transmit_checked) decode_transmit({txd, rise_nibble}, rise_control, rise_control ^ tx_ctl);
  end

  function automatic void decode_transmit(input logic [7:0] value, input logic enable, input logic error);
    if ($isunknown({value, enable, error})) tb_error("phy: unknown value on TXD or TX_CTL");
    if (enable) begin
      if (!transmitting) begin
        transmitting = 1'b1;
        transmit_bytes.delete();
        if (idle_bytes < 12) tb_error($sformatf("phy: transmit gap of %0d bytes, under 12", idle_bytes));
      end
      if (error) tb_error("phy: TX_ER asserted inside a frame");
      transmit_bytes.push_back(value);
    end else begin
      if (error) tb_error("phy: carrier extension or error outside a frame");
      if (transmitting) begin
        transmitting = 1'b0;
        transmit_end_times.push_back($time);
        finish_transmit();
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  endfunction

  // a frame cut by a transmit-domain reset is expected only while a test allows it
  function automatic void bad_transmit(string message);
    bad_frames_received++;
    if (accept_cut_transmit) tb_note({"phy: ", message, ", during a transmit reset"});
    else tb_error({"phy: ", message});
  endfunction

  function automatic void finish_transmit();
    int start;
    ether_frame frame;
    logic [31:0] fcs;
    start = 0;
    while (start < transmit_bytes.size() && transmit_bytes[start] == 8'h55) start++;
    if (start == 0 || start > 7 || start >= transmit_bytes.size() || transmit_bytes[start] != 8'hD5) begin
      bad_transmit($sformatf("transmit preamble of %0d bytes without a start delimiter", start));
      return;
    end
    frame = new;
    for (int i = start + 1; i < transmit_bytes.size(); i++) frame.data.push_back(transmit_bytes[i]);
    if (frame.data.size() < 64) begin
      bad_transmit($sformatf("transmit frame of %0d bytes, under 64", frame.data.size()));
      return;
    end
    fcs = {frame.data[frame.data.size() - 1], frame.data[frame.data.size() - 2],
           frame.data[frame.data.size() - 3], frame.data[frame.data.size() - 4]};
    repeat (4) void'(frame.data.pop_back());
    if (crc32(frame.data) != fcs) begin
      bad_transmit("transmit frame with a bad FCS");
      return;
    end
    frames_received++;
    if (!link_up) return;
    if (drop_transmit > 0 || frames_received == drop_frame_number) begin
      if (drop_transmit > 0) drop_transmit--;
      transmit_dropped++;
      tb_note("phy: transmit frame dropped on command");
      return;
    end
    frame.sent_time = $time;
    from_phy.push_back(frame);
  endfunction

  // mdio slave, clause 22
  int ones = 0;
  int bit_index = -1;
  logic [13:0] header;
  logic [15:0] shift;
  logic [15:0] shift_out;
  bit reading = 0;

  initial begin
    mdio_out = 1'b0;
    mdio_oe = 1'b0;
    foreach (registers[i]) registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[2] = 16'h7A11;
    registers[3] = 16'h0010;
  end

  function automatic logic [15:0] read_register(input logic [4:0] address);
    if (address == 5'd1) return 16'h7969 | {13'd0, link_up, 2'b00};
    return registers[address];
  endfunction

  always @(posedge mdc) begin
    logic value;
    value = mdio;
    if (bit_index < 0) begin
      if (value === 1'b1) ones++;
      else begin
        if (ones >= 32) begin
          bit_index = 1;
          header = 14'd0;
        end
        ones = 0;
      end
    end else begin
      if (bit_index < 14) header[13 - bit_index] = value;
      if (bit_index == 1 && value !== 1'b1) bit_index = -2;
      if (bit_index == 13) reading = header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS[4:0];
      if (bit_index >= 16) shift = {shift[14:0], value};
      if (reading) begin
        #10000;
        if (bit_index == 14) begin
          mdio_oe = 1'b1;
          mdio_out = 1'b0;
        end else if (bit_index >= 15 && bit_index <= 30) begin
          shift_out = read_register(header[4:0]);
          mdio_out = shift_out[30 - bit_index];
        end else if (bit_index == 31) begin
          mdio_oe = 1'b0;
        end
      end
      if (bit_index == 31 && header[11:10] == 2'b01 && header[9:5] == PHY_ADDRESS[4:0] && header[4:0] != 1)
        registers[header[4:0]] = shift;
      bit_index = bit_index == 31 ? -1 : bit_index + 1;
      if (bit_index == -1) begin
        reading = 1'b0;
        ones = 0;
      end
    end
  end

endmodule
