  // frames on the transmit pins, sampled as the PHY model samples them, with their start and TX_ER
  longint transmit_starts[$];
  int transmit_lengths[$];
  bit transmit_errors[$];
  logic transmit_rise_control;
  bit transmit_active = 1'b0;
  bit transmit_error_seen;
  int transmit_length;
  longint transmit_start;

  always @(posedge rgmii_txc) begin
    #(phy.tx_sample_ps);
    transmit_rise_control = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #(phy.tx_sample_ps);
    if (transmit_rise_control === 1'b1) begin
      if (!transmit_active) begin
        transmit_active = 1'b1;
        transmit_start = $time;
        transmit_length = 0;
        transmit_error_seen = 1'b0;
      end
      transmit_length++;
      if (rgmii_tx_ctl !== 1'b1) transmit_error_seen = 1'b1;
    end else if (transmit_active) begin
      transmit_active = 1'b0;
      transmit_starts.push_back(transmit_start);
      transmit_lengths.push_back(transmit_length);
      transmit_errors.push_back(transmit_error_seen);
    end
  end

  // The MAC may still start a frame whose words were all in the crossing up to seven tx_clk edges after
  // core_rst_n falls, and cuts it with TX_ER. A start later than one byte time after that edge is not
  // allowed.
  longint transmit_start_limit = -1;
`ifndef NETLIST
  always @(negedge dut.core_rst_n) begin
    repeat (7) @(posedge tx_clk);
    transmit_start_limit = $time + 8000;
  end
`endif

  task automatic wait_receive_ends(input int count, input longint limit_ps = 200_000_000);
    longint deadline = $time + limit_ps;
    while ($time < deadline && phy.receive_end_times.size() < count) #8000;
    tb_check(phy.receive_end_times.size() >= count, "request frames still on the receive wire");
  endtask

  // a STATUS request that leaves stall byte times after the frame ahead of it
  task automatic post_status(input int stall, output int tag);
    int unsigned words[$];
    ether_frame frame;
    tag = agent.new_tag();
    words.push_back({tag[15:0], 8'd0, 8'h05});
    agent.outstanding[tag] = 8'h85;
    frame = agent.command_frame(words);
    frame.stall_before = stall;
    agent.send_frame(frame);
  endtask

  // a 285-word result on engine 1 and a 45-word result on engine 0, one frame after it
  function automatic void long_and_short(output step_request long_step, output step_request short_step);
    long_step = new_step(1, 1, 0, 200);
    long_step.window_first = $urandom_range(0, 200 - 32);
    long_step.window_count = 32;
    short_step = new_step(0, 0, 0, 160);
    short_step.window_first = $urandom_range(0, 160 - 2);
    short_step.window_count = 2;
  endfunction

  // A request frame of 60 bytes takes 72 byte times on the wire and ends 84 byte times plus its stall
  // after the frame ahead of it, because the PHY model keeps 12 bytes of gap.
  function automatic int stall_for(input longint after_ps, input int frame_bytes);
    longint stall = after_ps / 8000 - 12 - frame_bytes;
    return stall < 0 ? 0 : int'(stall);
  endfunction

  task automatic status_round(input longint lead_ps, input longint before_last_ps, inout int replies_between);
    step_request long_step;
    step_request short_step;
    int ends = phy.receive_end_times.size();
    int tag;
    bit arrived;
    bit short_first;
    bit long_first;
    status_reply reply;
    longint status_end;
    longint last_word;
    string order;

    long_and_short(long_step, short_step);
    agent.send_step(long_step);
    agent.send_step(short_step);
    post_status(stall_for(lead_ps - before_last_ps, 72), tag);
    agent.wait_tag(tag, 300_000_000, arrived);
    short_first = short_step.result != null;
    long_first = long_step.result != null;
    reply = arrived && agent.status_replies.exists(tag) ? agent.status_replies[tag] : null;
    agent.status_replies.delete(tag);
    tb_check(reply != null, "no STATUS reply");
    finish_step(long_step);
    finish_step(short_step);
    wait_receive_ends(ends + 3);
    if (reply == null || long_step.result == null || short_step.result == null) return;

    // the last word leaves the wire ahead of the four FCS bytes and the byte that ends the frame
    last_word = long_step.result.arrival - 40_000;
    status_end = phy.receive_end_times[ends + 2];
    tb_check(short_first || reply.engines[1:0] != 0,
             "STATUS reply ahead of engine 0's result counts no step held on engine 0");
    tb_check(long_first || reply.engines[3:2] != 0,
             "STATUS reply ahead of engine 1's result counts no step held on engine 1");
    if (long_first && !short_first) replies_between++;
    if (short_first) order = "both results";
    else if (long_first) order = "engine 1's result";
    else order = "neither result";
    tb_note($sformatf("STATUS frame ends %0.2f us before the long result's last word, reply after %s, counts %0d, %0d",
                      real'(last_word - status_end) / 1.0e6, order, reply.engines[1:0], reply.engines[3:2]));
  endtask

  task automatic test_status_after_result();
    step_request long_step;
    step_request short_step;
    int ends;
    longint lead;
    int replies_between = 0;
    bring_up();
    configure_default_banks();
    load_pages(0, 7);

    // The same pair alone gives the time from the end of the second step frame to the long result's
    // last word. The first step of a bank after its writes also computes the rotation constants, so
    // the second pair is the one measured.
    for (int i = 0; i < 2; i++) begin
      ends = phy.receive_end_times.size();
      long_and_short(long_step, short_step);
      agent.send_step(long_step);
      agent.send_step(short_step);
      finish_step(long_step);
      finish_step(short_step);
      wait_receive_ends(ends + 2);
      lead = long_step.result.arrival - 40_000 - phy.receive_end_times[ends + 1];
      tb_note($sformatf("long result's last word %0.2f us after the second step frame", real'(lead) / 1.0e6));
    end

    for (int shift = -32; shift <= 24; shift++)
      status_round(lead, 14_000_000 + shift * 250_000, replies_between);
    tb_note($sformatf("%0d STATUS replies between the two results", replies_between));
  endtask

  // The reset is placed from engine 0's first key strobe, because the rotation constants that a bank
  // computes after its writes delay the keys of its next step by a varying time. A step's result then
  // follows its first key by a fixed time for a fixed window.
  longint key_strobe_time = -1;
  bit key_strobe_watched = 1'b0;
`ifndef NETLIST
  always @(posedge dut.engine_clk[0])
    if (key_strobe_watched && dut.g_engine[0].engine.angle.key_strobe) begin
      key_strobe_time = $time;
      key_strobe_watched = 1'b0;
    end
`endif

  function automatic step_request sixteen_key_step(input int bank);
    step_request step = new_step(0, bank, 0, 16);
    step.window_first = 0;
    step.window_count = 8;
    return step;
  endfunction

  task automatic send_watched_step(step_request step);
    key_strobe_time = -1;
    key_strobe_watched = 1'b1;
    agent.send_step(step);
  endtask

  task automatic wait_watched_key();
    longint deadline = $time + 200_000_000;
    while ($time < deadline && key_strobe_time < 0) #25_000;
    tb_check(key_strobe_time >= 0, "no key strobe on engine 0");
  endtask

  task automatic recover_core_reset();
    agent.forget_outstanding();
    continue_sequence();
    configure_default_banks();
  endtask

  // one CONTROL write of a soft core reset whose frame ends a given number of core cycles before a
  // 16-key step's result would start on the wire, then an ID read 20 us after it
  task automatic reset_round(input longint lead_ps, input int cycles);
    step_request step;
    int ends;
    int frames = transmit_starts.size();
    int bad = phy.bad_frames_received;
    int control_tag;
    int read_tag;
    logic [31:0] value;
    int status;
    bit arrived;
    longint control_end;
    longint send_at;
    real placed;

    step = sixteen_key_step(0);
    send_watched_step(step);
    wait_watched_key();
    if (key_strobe_time < 0) return;

    // the frame takes 72 byte times and its end is seen one byte time later
    send_at = key_strobe_time + lead_ps - longint'(cycles) * 25_000 - 73 * 8000;
    tb_check(send_at > $time, "reset frame due before the first key");
    if (send_at > $time) #(send_at - $time);
    ends = phy.receive_end_times.size();
    agent.post_register(1'b1, CONTROL, 32'h0000_0103, control_tag);
    wait_receive_ends(ends + 1);
    control_end = phy.receive_end_times[ends];
    placed = real'(key_strobe_time + lead_ps - control_end) / 25_000.0;

    #(control_end + 20_000_000 - $time);
    agent.post_register(1'b0, ID, 32'd0, read_tag);
    agent.collect_register(read_tag, 1'b1, 100_000_000, value, status);
    tb_check(status == 0 && value == 32'h5A77_0001,
             $sformatf("ID read after a core reset %0.1f cycles ahead of the result gives 0x%08h, status %0d", placed,
                       value, status));
    agent.collect_register(control_tag, 1'b0, 1_000_000, value, status);
    agent.wait_tag(step.tag, 1_000_000, arrived);
    #2_000_000;

    tb_check(transmit_start_limit >= control_end, "no core reset seen after the CONTROL write");
    for (int i = frames; i < transmit_starts.size(); i++)
      if (transmit_errors[i] && transmit_starts[i] >= transmit_start_limit)
        tb_error($sformatf("frame of %0d bytes with TX_ER started %0.2f us after a core reset %0.1f cycles early",
                           transmit_lengths[i], real'(transmit_starts[i] - transmit_start_limit) / 1.0e6, placed));
    tb_check(phy.bad_frames_received == bad,
             $sformatf("%0d bad frames after a core reset placed %0.1f cycles ahead of the result",
                       phy.bad_frames_received - bad, placed));
    tb_note($sformatf("core reset %0.1f cycles ahead of the result: step result %s, %0d frames after it",
                      placed, step.result != null ? "sent" : "lost", transmit_starts.size() - frames));
    recover_core_reset();
  endtask

  task automatic test_reset_transmit_crossing();
    step_request step;
    int frames;
    longint lead[2];
    allow_missing_results = 1'b1;
`ifdef NETLIST
    tb_error("the reset is placed from the engine's key strobe, which the netlist does not have");
`else
    bring_up();
    configure_default_banks();
    load_pages(0, 1);

    // two steps alone give the time from the first key strobe to the start of the result
    for (int i = 0; i < 2; i++) begin
      frames = transmit_starts.size();
      step = sixteen_key_step(i);
      send_watched_step(step);
      finish_step(step);
      #2_000_000;
      tb_check(transmit_starts.size() == frames + 1 && key_strobe_time >= 0, "one frame expected for a step alone");
      if (transmit_starts.size() != frames + 1 || key_strobe_time < 0) return;
      lead[i] = transmit_starts[frames] - key_strobe_time;
      tb_note($sformatf("result starts %0.3f us after the first key", real'(lead[i]) / 1.0e6));
    end
    tb_check(lead[0] - lead[1] <= 25_000 && lead[1] - lead[0] <= 25_000, "result start moves between steps");

    // Counted from the end of RX_DV to the first TX_EN byte, a frame that ends 26 cycles early can meet
    // a result that the MAC has already started, which the reset then cuts with TX_ER as the rule
    // allows. The PHY model fails every frame with TX_ER, so the sweep starts one cycle later.
    for (int cycles = 27; cycles <= 36; cycles++) reset_round(lead[0], cycles);
`endif
  endtask

  task automatic run_host_replies_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "status_after_result": test_status_after_result();
      "reset_transmit_crossing": test_reset_transmit_crossing();
      default: known = 1'b0;
    endcase
  endtask
