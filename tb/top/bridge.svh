  // co-simulation bridge
  import "DPI-C" function int bridge_open(input int port);
  import "DPI-C" function int bridge_usb_open(input string path);
  import "DPI-C" function void bridge_usb_byte(input byte unsigned value);
  import "DPI-C" function void bridge_usb_flush();
  import "DPI-C" function real bridge_wall_seconds();
  import "DPI-C" function int bridge_pending();
  import "DPI-C" function int bridge_receive(output byte unsigned data[2048]);
  import "DPI-C" function int bridge_send(input byte unsigned data[2048], input int length);
  import "DPI-C" function int bridge_control(input longint time_ps, output longint argument);
  import "DPI-C" function void bridge_control_reply(input string text);
  import "DPI-C" function void bridge_counts(output longint datagrams_in, output longint datagrams_out,
                                             output longint controls, output longint usb_bytes);
  import "DPI-C" function void bridge_close();
  import "DPI-C" function string bridge_frame_fault(input byte unsigned frame[4096], input int frame_length,
                                                    input byte unsigned payload[2048], input int payload_length);

  localparam longint BRIDGE_POLL_PS = 1_000_000;
  localparam int BRIDGE_RX_CLOCK_STOP = 1;
  localparam int BRIDGE_LINK_DOWN = 2;
  localparam int BRIDGE_DROP_NEXT = 3;
  localparam int BRIDGE_FINISH = 4;
  localparam int BRIDGE_STORING = 5;
  localparam int BRIDGE_SOFT_RESET = 6;
  localparam int BRIDGE_BOARD_RESET = 7;
  localparam int BRIDGE_USB_CLOCK_STOP = 8;
  localparam int BRIDGE_LOCK_LOSS = 9;

  // the bridge's own CONTROL writes carry this tag, and their replies stay in the testbench
  localparam int BRIDGE_WRITE_TAG = 16'hB51D;

  int bridge_port;
  int bridge_wall_limit_s = 1800;
  bit bridge_active;
  bit bridge_ready;
  longint bridge_ready_time;
  real bridge_ready_wall;
  int bridge_drop_next;
  longint bridge_dropped;
  longint bridge_outage_dropped;
  longint bridge_frames_in;
  longint bridge_frames_out;
  longint bridge_rx_clock_until;
  longint bridge_link_until;
  longint bridge_usb_clock_until;
  longint bridge_board_reset_until;
  longint bridge_lock_until[3];
  longint bridge_frames_checked;
  int bridge_writes_pending;
  longint bridge_writes_sent;
  longint bridge_writes_answered;
  string bridge_plant_checksum;
  bit bridge_usb_recording;
  int bridge_usb_written;
  int bus_record_file;
  longint bus_record_lines;
  longint bus_record_flushed;
  bit trace_storing;
  longint trace_storing_cycle = -1;

  // rising edges of the testbench's core clock since time zero
  longint core_cycles;

  always @(posedge core_clk) core_cycles++;

  // a capture stores an entry at the rising edge after the cycle in which commit and sample_now are
  // seen, so sampling at the falling edge gives the storing cycle with stable values
`ifndef NETLIST
  always @(negedge core_clk) begin
    if (bridge_active) begin
      if (dut.trace.capture.storing != trace_storing) begin
        trace_storing = dut.trace.capture.storing;
        if (trace_storing) begin
          trace_storing_cycle = core_cycles;
          tb_note($sformatf("bridge: trace capture starts storing at core cycle %0d", core_cycles));
        end else begin
          tb_note($sformatf("bridge: trace capture stops storing at core cycle %0d", core_cycles));
        end
      end
      if (bus_record_file != 0 && dut.trace.capture.commit && dut.trace.capture.sample_now) begin
        $fwrite(bus_record_file, "%0d,%0d,%032h\n", core_cycles, dut.trace.capture_group,
                dut.trace.capture.sample_data);
        bus_record_lines++;
      end
    end
  end
`endif

  // frame building
  function automatic ether_frame bridge_frame(input byte unsigned payload[2048], input int length);
    int unsigned words[$];
    ether_frame frame;
    int udp_length = 8 + length;
    int ip_length = 28 + length;
    logic [15:0] checksum;
    for (int i = length; i < length + 3 && i < 2048; i++) payload[i] = 8'h00;
    for (int i = 0; i < length; i += 4) words.push_back({payload[i + 3], payload[i + 2], payload[i + 1], payload[i]});
    if (length % 4 == 0) return agent.command_frame(words);

    // a payload that is not whole words: cut the last word and fix both lengths and the header checksum
    agent.identification++;
    frame = udp_frame(agent.dut_mac, agent.host_mac, agent.host_ip, agent.dut_ip, agent.host_port, agent.dut_port,
                      agent.identification, words, 1'b0);
    repeat (4 - length % 4) void'(frame.data.pop_back());
    frame.data[16] = ip_length[15:8];
    frame.data[17] = ip_length[7:0];
    frame.data[38] = udp_length[15:8];
    frame.data[39] = udp_length[7:0];
    frame.data[24] = 8'h00;
    frame.data[25] = 8'h00;
    checksum = ~ones_complement_sum(frame.data, 14, 20, 0);
    frame.data[24] = checksum[15:8];
    frame.data[25] = checksum[7:0];
    if (agent.pad_frames) while (frame.data.size() < 60) frame.data.push_back(8'h00);
    agent.set_udp_checksum(frame, agent.udp_checksums ? agent.udp_checksum(frame) : 16'h0000);
    return frame;
  endfunction

  // replies from the device, checked as the agent checks them and passed on to the last sender
  function automatic void bridge_forward(ether_frame frame);
    byte unsigned payload[2048];
    int ip_length;
    int udp_length;
    logic [31:0] pseudo;

    if (frame.data.size() < 60) begin
      tb_error($sformatf("bridge: frame of %0d bytes before FCS", frame.data.size()));
      return;
    end
    tb_check(get_mac(frame.data, 0) == agent.host_mac, $sformatf("bridge: frame addressed to %012h",
                                                                 get_mac(frame.data, 0)));
    tb_check(get_mac(frame.data, 6) == agent.dut_mac, $sformatf("bridge: reply from MAC %012h",
                                                                get_mac(frame.data, 6)));
    if (get16(frame.data, 12) != 16'h0800 || frame.data[14] != 8'h45 || frame.data[23] != 8'd17) begin
      tb_error($sformatf("bridge: frame of type %04h, IPv4 byte %02h, protocol %0d", get16(frame.data, 12),
                         frame.data[14], frame.data[23]));
      return;
    end
    ip_length = get16(frame.data, 16);
    udp_length = get16(frame.data, 38);
    if (ip_length < 28 || 14 + ip_length > frame.data.size() || udp_length != ip_length - 20) begin
      tb_error($sformatf("bridge: IPv4 length %0d, UDP length %0d in a frame of %0d bytes", ip_length, udp_length,
                         frame.data.size()));
      return;
    end
    tb_check(ones_complement_sum(frame.data, 14, 20, 0) == 16'hFFFF, "bridge: IPv4 header checksum");
    tb_check((get16(frame.data, 20) & 16'h3FFF) == 0, "bridge: fragmented IPv4 reply");
    tb_check(frame.data[22] != 0, "bridge: IPv4 time to live of zero");
    tb_check(get32(frame.data, 26) == agent.dut_ip && get32(frame.data, 30) == agent.host_ip, "bridge: IPv4 addresses");
    tb_check(get16(frame.data, 34) == agent.dut_port && get16(frame.data, 36) == agent.host_port,
             $sformatf("bridge: UDP ports %0d to %0d", get16(frame.data, 34), get16(frame.data, 36)));
    if (get16(frame.data, 40) != 0) begin
      pseudo = agent.dut_ip[31:16] + agent.dut_ip[15:0] + agent.host_ip[31:16] + agent.host_ip[15:0] + 17 + udp_length;
      tb_check(ones_complement_sum(frame.data, 34, udp_length, pseudo) == 16'hFFFF, "bridge: UDP checksum");
    end
    if (udp_length - 8 > 2048) begin
      tb_error($sformatf("bridge: reply of %0d bytes", udp_length - 8));
      return;
    end

    for (int i = 0; i < udp_length - 8; i++) payload[i] = frame.data[42 + i];
    if (bridge_writes_pending > 0 && udp_length - 8 == 16 && {payload[3], payload[2], payload[1], payload[0]} ==
        ((BRIDGE_WRITE_TAG << 16) | 32'h81) && {payload[7], payload[6], payload[5], payload[4]} == 32'h0000_0008) begin
      bridge_writes_pending--;
      bridge_writes_answered++;
      tb_note($sformatf("bridge: its CONTROL write answered with status %0d", payload[12]));
      return;
    end
    if (bridge_send(payload, udp_length - 8) != 0) tb_note("bridge: reply not passed on, no host datagram seen yet");
    else bridge_frames_out++;
  endfunction

  task automatic bridge_receive_loop();
    forever begin
      ether_frame frame;
      wait (from_phy.size() != 0);
      frame = from_phy.pop_front();
      agent.replies++;
      if (frame.data.size() >= 14 && get16(frame.data, 12) == 16'h0806) agent.receive_frame(frame);
      else bridge_forward(frame);
    end
  endtask

  // a planted fault spoils one checksum of the first frame built, which the check must report
  function automatic void bridge_check_frame(ether_frame frame, input byte unsigned payload[2048], input int length);
    byte unsigned bytes[4096];
    string fault;
    if (bridge_frames_checked == 0 && bridge_plant_checksum == "udp") frame.data[41] ^= 8'h01;
    if (bridge_frames_checked == 0 && bridge_plant_checksum == "ip") frame.data[25] ^= 8'h01;
    foreach (frame.data[i]) if (i < 4096) bytes[i] = frame.data[i];
    fault = bridge_frame_fault(bytes, frame.data.size(), payload, length);
    bridge_frames_checked++;
    if (fault != "") tb_error($sformatf("bridge: frame %0d built for a host datagram of %0d bytes: %s",
                                        bridge_frames_checked, length, fault));
  endfunction

  // host datagrams
  function automatic bit bridge_outage();
    return $time < bridge_rx_clock_until || $time < bridge_link_until;
  endfunction

  task automatic bridge_take_datagrams();
    byte unsigned payload[2048];
    int length;
    forever begin
      length = bridge_receive(payload);
      if (length == -1) return;
      if (length < 0) begin
        tb_note("bridge: host datagram above 2048 bytes dropped");
        bridge_dropped++;
      end else if (bridge_drop_next > 0) begin
        bridge_drop_next--;
        bridge_dropped++;
      end else if (bridge_outage()) begin
        bridge_outage_dropped++;
      end else begin
        ether_frame frame = bridge_frame(payload, length);
        bridge_check_frame(frame, payload, length);
        agent.send_frame(frame);
        bridge_frames_in++;
      end
    end
  endtask

  // control commands
  task automatic bridge_rx_clock_stop(input longint duration_ps);
    if ($time + duration_ps > bridge_rx_clock_until) bridge_rx_clock_until = $time + duration_ps;
    bridge_outage_dropped += to_phy.size();
    to_phy.delete();
    phy.clock_running = 1'b0;
    tb_note($sformatf("bridge: receive clock stopped for %0d us", duration_ps / 1_000_000));
    fork
      begin
        #(duration_ps);
        if ($time >= bridge_rx_clock_until) phy.clock_running = 1'b1;
      end
    join_none
  endtask

  // the frame on the wire is cut, as a cable pulled in mid-frame would cut it
  task automatic bridge_link_down(input longint duration_ps);
    if ($time + duration_ps > bridge_link_until) bridge_link_until = $time + duration_ps;
    bridge_outage_dropped += to_phy.size();
    to_phy.delete();
    phy.stream.delete();
    phy.link_up = 1'b0;
    tb_note($sformatf("bridge: link down for %0d us", duration_ps / 1_000_000));
    fork
      begin
        #(duration_ps);
        if ($time >= bridge_link_until) phy.link_up = 1'b1;
      end
    join_none
  endtask

  // a REG_WRITE of CONTROL with the domain's reset bit and both engine enables, queued behind the
  // frames already waiting as a host's write would be, and lost in an outage as a host's would be
  task automatic bridge_soft_reset(input int domain, output bit queued);
    byte unsigned payload[2048];
    int unsigned words[3];
    ether_frame frame;

    words = '{(BRIDGE_WRITE_TAG << 16) | 32'h01, 32'h0000_0008, 32'h3 | (32'h1 << (RESET_CORE + domain))};
    for (int w = 0; w < 3; w++) for (int b = 0; b < 4; b++) payload[4 * w + b] = 8'(words[w] >> (8 * b));
    if (bridge_outage()) begin
      tb_note($sformatf("bridge: soft reset of the %s domain lost in the outage", domain_name(RESET_CORE + domain)));
      queued = 1'b0;
      return;
    end
    frame = bridge_frame(payload, 12);
    bridge_check_frame(frame, payload, 12);
    agent.send_frame(frame);

    // a transmit reset cuts the reply on the wire, which the PHY model takes only while allowed
    if (RESET_CORE + domain == RESET_TX) begin
      phy.accept_cut_transmit = 1'b1;
      fork
        begin
          while (to_phy.size() != 0) #100_000;
          #8_000_000;
          phy.accept_cut_transmit = 1'b0;
        end
      join_none
    end
    bridge_writes_pending++;
    bridge_writes_sent++;
    tb_note($sformatf("bridge: soft reset of the %s domain, CONTROL write 0x%08h queued behind %0d frames",
                      domain_name(RESET_CORE + domain), words[2], to_phy.size() - 1));
    queued = 1'b1;
  endtask

  task automatic bridge_board_reset(input longint duration_ps);
    if ($time + duration_ps > bridge_board_reset_until) bridge_board_reset_until = $time + duration_ps;
    reset_button_n = 1'b0;
    phy.accept_cut_transmit = 1'b1;
    sdram_lose_contents();

    // a row open at the reset stays open through the controller's power-up wait, past tRAS max, which
    // can only spoil contents that the board reset has already lost, so the model's banks are closed
    foreach (sdram.bank_open[b]) sdram.bank_open[b] = 1'b0;
    tb_note($sformatf("bridge: board reset for %0d us, sdram contents lost", duration_ps / 1_000_000));
    fork
      begin
        #(duration_ps);
        if ($time >= bridge_board_reset_until) reset_button_n = 1'b1;
        #8_000_000;
        if ($time >= bridge_board_reset_until + 8_000_000) phy.accept_cut_transmit = 1'b0;
      end
    join_none
  endtask

  // the refresh stops with PLL B, so its loss also takes the SDRAM contents, as a loss longer than the
  // refresh period would on a board
  task automatic bridge_lock_loss(input int pll, input longint duration_ps);
    if ($time + duration_ps > bridge_lock_until[pll]) bridge_lock_until[pll] = $time + duration_ps;
    pll_locked[pll] = 1'b0;
    if (pll == 2) phy.accept_cut_transmit = 1'b1;
    if (pll == 1) foreach (sdram.storage[i]) sdram.storage[i] = $urandom();
    tb_note($sformatf("bridge: PLL %s lock lost for %0d us%s", pll == 0 ? "A" : pll == 1 ? "B" : "C",
                      duration_ps / 1_000_000, pll == 1 ? ", sdram contents lost" : ""));
    fork
      begin
        #(duration_ps);
        if ($time >= bridge_lock_until[pll]) pll_locked[pll] = 1'b1;
        if (pll == 2) begin
          #8_000_000;
          if ($time >= bridge_lock_until[pll] + 8_000_000) phy.accept_cut_transmit = 1'b0;
        end
      end
    join_none
  endtask

  // the drained bytes taken so far are noted, so the host knows where the stream was cut
  task automatic bridge_usb_clock_stop(input longint duration_ps);
    if ($time + duration_ps > bridge_usb_clock_until) bridge_usb_clock_until = $time + duration_ps;
    usb_bridge.stop_clock();
    bridge_copy_usb();
    tb_note($sformatf("bridge: usb clock stopped for %0d us after %0d drained bytes", duration_ps / 1_000_000,
                      usb_bridge.received.size()));
    fork
      begin
        #(duration_ps);
        if ($time >= bridge_usb_clock_until) usb_bridge.start_clock();
      end
    join_none
  endtask

  task automatic bridge_take_controls();
    longint argument;
    int kind;
    forever begin
      kind = bridge_control($time, argument);
      case (kind)
        0: return;
        BRIDGE_RX_CLOCK_STOP: bridge_rx_clock_stop(argument * 1_000_000);
        BRIDGE_LINK_DOWN: bridge_link_down(argument * 1_000_000);
        BRIDGE_DROP_NEXT: bridge_drop_next = int'(argument);
        BRIDGE_BOARD_RESET: bridge_board_reset(argument * 1_000_000);
        BRIDGE_USB_CLOCK_STOP: bridge_usb_clock_stop(argument * 1_000_000);
        BRIDGE_LOCK_LOSS: bridge_lock_loss(int'(argument >> 40), (argument & 64'hFF_FFFF_FFFF) * 1_000_000);
        BRIDGE_SOFT_RESET: begin
          bit queued;
          bridge_soft_reset(int'(argument), queued);
          if (!queued) begin
            bridge_control_reply("error");
            continue;
          end
        end
        BRIDGE_STORING: begin
`ifndef NETLIST
          bridge_control_reply($sformatf("storing %0d %0d %0d %0d", trace_storing, core_cycles, trace_storing_cycle,
                                         bus_record_lines));
`else
          bridge_control_reply("error");
`endif
          continue;
        end
        BRIDGE_FINISH: begin
          bridge_control_reply("ok");
          tb_note("bridge: finish requested");
          bridge_finish();
          return;
        end
        default: ;
      endcase
      bridge_control_reply("ok");
    end
  endtask

  // trace drain and bus record
  function automatic void bridge_copy_usb();
    if (!bridge_usb_recording || bridge_usb_written == usb_bridge.received.size()) return;
    while (bridge_usb_written < usb_bridge.received.size()) begin
      bridge_usb_byte(usb_bridge.received[bridge_usb_written]);
      bridge_usb_written++;
    end
    bridge_usb_flush();
  endfunction

  function automatic void bridge_flush_records();
    bridge_copy_usb();
    if (bus_record_file != 0 && bus_record_flushed != bus_record_lines) begin
      $fflush(bus_record_file);
      bus_record_flushed = bus_record_lines;
    end
  endfunction

  // rates at the engines as the long tests report them
  function automatic void bridge_report_rates();
    real engine_rate = 0.0;
    longint first_key = -1;
    longint last_key = -1;
    longint start_time;
    longint end_time;
    real window;
    real bytes;
    if (!rate_monitored) begin
      $display("RATE unavailable: no rate monitor in this build");
      return;
    end
    for (int engine = 0; engine < 2; engine++) begin
      longint keys;
      longint cycles;
      tb_rate_pkg::engine_timing timing = tb_rate_pkg::monitor(engine);
      tb_rate_pkg::report_engine(engine, 0, 1'b0, 1'b0, keys, cycles);
      if (cycles > 0) engine_rate += real'(keys) * tb_rate_pkg::CORE_HZ / real'(cycles);
      foreach (timing.steps[i]) begin
        if (timing.steps[i].keys == 0) continue;
        if (first_key < 0 || timing.steps[i].first_key < first_key) first_key = timing.steps[i].first_key;
        if (timing.steps[i].last_key > last_key) last_key = timing.steps[i].last_key;
      end
    end
    $display("RATE keys per second at the engines %0.4f M against %0.4f M at 40 MHz", engine_rate / 1.0e6, 5.0);

    // sdram use while keys were scored, then from ready to finish
    if (first_key >= 0) begin
      start_time = first_key * 25_000;
      end_time = (last_key + tb_rate_pkg::KEY_CYCLES) * 25_000;
      window = real'(end_time - start_time);
      bytes = real'(sdram_bytes_between(start_time, end_time)) * 1.0e12 / window;
      $display("RATE sdram use %0.1f MB/s against %0.1f MB/s (%0.1f%% of 500 MB/s), window %0.1f us",
               bytes / 1.0e6, 350.0, bytes / 5.0e6, window / 1.0e6);
    end else begin
      $display("RATE sdram use unmeasured: no key scored");
    end
    window = real'($time - bridge_ready_time);
    if (window > 0.0) begin
      bytes = real'(sdram_bytes_between(bridge_ready_time, $time)) * 1.0e12 / window;
      $display("RATE sdram use over the run %0.1f MB/s (%0.1f%% of 500 MB/s), window %0.1f us", bytes / 1.0e6,
               bytes / 5.0e6, window / 1.0e6);
    end
  endfunction

  function automatic void bridge_finish();
    longint datagrams_in;
    longint datagrams_out;
    longint controls;
    longint usb_bytes;
    real wall;
    bridge_flush_records();
    bridge_counts(datagrams_in, datagrams_out, controls, usb_bytes);
    wall = bridge_wall_seconds() - bridge_ready_wall;
    bridge_report_rates();
    tb_note($sformatf("bridge: %0d host datagrams (%0d sent as frames, %0d dropped on command, %0d in outages), %0d replies passed on, %0d control requests",
                      datagrams_in, bridge_frames_in, bridge_dropped, bridge_outage_dropped, bridge_frames_out,
                      controls));
    tb_note($sformatf("bridge: %0d frames built, each with its IPv4 header and UDP checksums checked",
                      bridge_frames_checked));
    if (bridge_writes_sent > 0)
      tb_note($sformatf("bridge: %0d CONTROL writes of its own, %0d answered", bridge_writes_sent,
                        bridge_writes_answered));
    if (bridge_usb_recording) tb_note($sformatf("bridge: %0d drained bytes written", usb_bytes));
    if (bus_record_file != 0) begin
      tb_note($sformatf("bridge: %0d bus record lines", bus_record_lines));
      $fclose(bus_record_file);
      bus_record_file = 0;
    end
    if (bridge_ready && wall > 0.0)
      tb_note($sformatf("bridge: %0.1f us simulated in %0.1f s since ready, %0.1f us a second",
                        real'($time - bridge_ready_time) / 1.0e6, wall, real'($time - bridge_ready_time) / 1.0e6 / wall));
    bridge_close();
    finish_test();
  endfunction

  // every microsecond of simulated time: the wall-clock limit, the drained bytes, then both sockets
  task automatic bridge_service();
    forever begin
      int pending;
      #(BRIDGE_POLL_PS);
      if (finished) return;
      bridge_flush_records();
      if (bridge_wall_seconds() > real'(bridge_wall_limit_s)) begin
        tb_error($sformatf("bridge: wall-clock limit of %0d s reached", bridge_wall_limit_s));
        bridge_finish();
        return;
      end
      if (!bridge_ready) continue;
      pending = bridge_pending();
      if (pending[0]) bridge_take_datagrams();
      if (pending[1]) bridge_take_controls();
    end
  endtask

  task automatic test_bridge();
    string path;
    int value;
    bit resolved;

    if (!$value$plusargs("bridge_port=%d", bridge_port) || bridge_port < 0 || bridge_port > 65534) begin
      tb_error("bridge: +bridge_port=P missing or outside 0 to 65534");
      return;
    end
    if ($value$plusargs("bridge_wall_s=%d", value)) bridge_wall_limit_s = value;
    if ($value$plusargs("bridge_plant_checksum=%s", bridge_plant_checksum) &&
        bridge_plant_checksum != "udp" && bridge_plant_checksum != "ip") begin
      tb_error({"bridge: +bridge_plant_checksum takes udp or ip, not ", bridge_plant_checksum});
      return;
    end

    // the pin is ignored as in the ci runs, because the port holds the PHY in reset for 13.1 ms
    if (!$test$plusargs("phy_reset_honoured")) phy.reset_ignored = 1'b1;

    value = bridge_open(bridge_port);
    if (value < 0) begin
      if (bridge_port == 0) tb_error("bridge: no free pair of UDP ports on 127.0.0.1");
      else tb_error($sformatf("bridge: cannot open UDP ports %0d and %0d on 127.0.0.1", bridge_port, bridge_port + 1));
      return;
    end
    bridge_port = value;
    if ($value$plusargs("usb_stream=%s", path)) begin
      if (bridge_usb_open(path) != 0) begin
        tb_error({"bridge: cannot write ", path});
        return;
      end
      bridge_usb_recording = 1'b1;
    end
    if ($value$plusargs("bus_record=%s", path)) begin
`ifndef NETLIST
      bus_record_file = $fopen(path, "w");
      if (bus_record_file == 0) begin
        tb_error({"bridge: cannot write ", path});
        return;
      end
`else
      tb_error("bridge: no trace unit hierarchy for +bus_record in the netlist build");
      return;
`endif
    end
    bridge_active = 1'b1;
    fork
      bridge_service();
    join_none

    // bring-up as the tests do it, except that memory readiness is the host's to wait for
    wait (pll_locked == 3'b111 && reset_button_n);
    wait (phy_reset_n === 1'b1 || phy.reset_ignored);
    #20_000_000;
    for (int attempt = 0; attempt < 3 && !resolved; attempt++) agent.arp(resolved);
    if (!resolved) return;

    bridge_ready_time = $time;
    bridge_ready_wall = bridge_wall_seconds();
    bridge_ready = 1'b1;

    // the host may drain a capture at any time from here, so the pins are no longer held idle. TXE#
    // follows the chip's packet buffer as in the trace tests, because a drain longer than the
    // buffer meets TXE# high on the edge of a write, which only the throttled model takes as legal
    usb_idle_checked = 1'b1;
    usb_bridge.throttled = 1'b1;
    $display("BRIDGE READY %0d", bridge_port);
    $fflush(32'h8000_0001);
    wait (finished);
  endtask
