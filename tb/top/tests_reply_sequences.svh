  task automatic run_reply_sequences_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "reply_sequences_status": test_reply_sequences_status();
      "reply_sequences_repeat_load": test_reply_sequences_repeat_load();
      "reply_sequences_register": test_reply_sequences_register();
      "reply_sequences_sweep": test_reply_sequences_sweep();
      default: known = 1'b0;
    endcase
  endtask

  // resets that may lower the load sequences of later replies
  always @(reset_button_n) if (agent != null) agent.hold_sequence_window("board reset", reset_button_n !== 1'b1, 1'b0);
  always @(pll_locked[0]) if (agent != null) agent.hold_sequence_window("PLL A", pll_locked[0] !== 1'b1, 1'b0);
  always @(pll_locked[1]) if (agent != null) agent.hold_sequence_window("PLL B", pll_locked[1] !== 1'b1, 1'b1);

  // requests whose replies carry load sequences
  localparam int PROBE_STATUS = 0;
  localparam int PROBE_REPEAT = 1;
  localparam int PROBE_ACKNOWLEDGED = 2;
  localparam int PROBE_EXPECTED = 3;

  class sequence_probe;
    int kind;
    int tag;
    int reply_opcode;
    ether_frame frame;
    key_load repeated;
    int record = -1;
  endclass

  function automatic string probe_name(input int kind);
    case (kind)
      PROBE_STATUS: return "STATUS reply";
      PROBE_REPEAT: return "LOAD_ACK status 1";
      PROBE_ACKNOWLEDGED: return "LOAD_ACKNOWLEDGED read";
      default: return "LOAD_EXPECTED read";
    endcase
  endfunction

  // a repeated load is one key long and names a sequence already accepted
  function automatic sequence_probe new_probe(input int kind, input logic [31:0] repeated_sequence, input int repeated_key);
    sequence_probe probe = new;
    int unsigned words[$];
    probe.kind = kind;
    if (kind == PROBE_REPEAT) begin
      probe.repeated = random_load(repeated_sequence, repeated_key, 1);
      probe.frame = agent.load_frame(probe.repeated);
      probe.tag = probe.repeated.tag;
      probe.reply_opcode = 8'h83;
      return probe;
    end
    probe.tag = agent.new_tag();
    if (kind == PROBE_STATUS) begin
      words.push_back({probe.tag[15:0], 8'd0, 8'h05});
      probe.reply_opcode = 8'h85;
    end else begin
      words.push_back({probe.tag[15:0], 8'd0, 8'h02});
      words.push_back(kind == PROBE_ACKNOWLEDGED ? LOAD_ACKNOWLEDGED : LOAD_EXPECTED);
      probe.reply_opcode = 8'h82;
    end
    agent.outstanding[probe.tag] = probe.reply_opcode;
    probe.frame = agent.command_frame(words);
    return probe;
  endfunction

  task automatic send_probe(sequence_probe probe, input int stall = 0);
    probe.frame.stall_before = stall;
    if (probe.repeated != null) probe.repeated.sent_time = $time;
    agent.send_frame(probe.frame);
  endtask

  task automatic finish_probe(sequence_probe probe);
    bit arrived;
    agent.wait_tag(probe.tag, 300_000_000, arrived);
    tb_check(arrived, $sformatf("no %s for tag %0d", probe_name(probe.kind), probe.tag));
    agent.status_replies.delete(probe.tag);
    agent.register_replies.delete(probe.tag);
    if (probe.repeated != null && arrived)
      tb_check(probe.repeated.ack_status == 1, $sformatf("repeated load %0d answered with status %0d",
                                                         probe.repeated.sequence_number, probe.repeated.ack_status));
  endtask

  // the frame leaves the receive wire after its preamble, data and FCS
  function automatic longint frame_end(ether_frame frame);
    return frame.sent_time + longint'(frame.preamble_length + 5 + frame.data.size()) * 8000;
  endfunction

  function automatic int logged_reply(input int opcode, input int tag);
    foreach (agent.reply_log[i]) if (agent.reply_log[i].opcode == opcode && agent.reply_log[i].tag == tag) return i;
    return -1;
  endfunction

  // the carried sequence of a probe's reply: word 1 for acknowledged, word 2 for expected and for a read
  function automatic logic [31:0] probe_acknowledged(sequence_probe probe);
    reply_record record = agent.reply_log[probe.record];
    return probe.kind == PROBE_ACKNOWLEDGED ? record.words[2] : record.words[1];
  endfunction

  function automatic logic [31:0] probe_expected(sequence_probe probe);
    return agent.reply_log[probe.record].words[2];
  endfunction

  function automatic string probe_carries(sequence_probe probe);
    if (probe.kind == PROBE_ACKNOWLEDGED || probe.kind == PROBE_EXPECTED)
      return $sformatf("data %0d", agent.reply_log[probe.record].words[2]);
    return $sformatf("acknowledged %0d, expected %0d", probe_acknowledged(probe), probe_expected(probe));
  endfunction

  // SDRAM WRITEs at the pads, by key. Page p is row p[14:2] of bank p[1:0], record r at columns 9r to
  // 9r + 8
  bit sequence_writes_watched = 1'b0;
  logic [12:0] sequence_open_rows[4];
  longint sequence_write_times[int];

  always @(negedge sdram_clk) begin
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b011: sequence_open_rows[sdram_ba] = sdram_address;
        3'b100: if (sequence_writes_watched && sdram_address[8:0] < 9'd288)
          sequence_write_times[32 * (4 * int'(sequence_open_rows[sdram_ba]) + int'(sdram_ba)) + sdram_address[8:0] / 9] = $time;
        default: ;
      endcase
  end

  function automatic longint last_write(key_load load);
    longint last = -1;
    for (int k = load.first_key; k < load.first_key + load.count; k++)
      if (sequence_write_times.exists(k) && sequence_write_times[k] > last) last = sequence_write_times[k];
    return last;
  endfunction

  // An engine's generator computes rotation constants only while the engine's clock runs, and a register
  // access runs it for two cycles. 1,000 reads leave every constant of both banks computed in both
  // engines, as on a board that has scored since its banks were written, so no step waits for them.
  task automatic compute_constants();
    for (int burst = 0; burst < 20; burst++) begin
      int tags[$];
      for (int i = 0; i < 50; i++) begin
        int tag;
        agent.post_register(1'b0, ID, 32'd0, tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        logic [31:0] value;
        int status;
        agent.collect_register(tags[i], 1'b1, 100_000_000, value, status);
        tb_check(status == 0 && value == 32'h5A77_0001, $sformatf("ID read gives 0x%08h, status %0d", value, status));
      end
    end
  endtask

  task automatic reply_sequences_bring_up();
    bring_up();
    configure_default_banks();
    load_pages(0, 20);
    expect_load_sequences(21, "after loads 1 to 20");
    compute_constants();
  endtask

  // Engine 0 scores 200 keys from page 3 with bank 0 and engine 1 127 keys from page 4 with bank 1,
  // each with 32 window scores, so engine 1's result leaves first and engine 0's is offered while it
  // is sent. A 32-key load to a page that no step reads arrives 80.4 us after the steps with the probe
  // right behind it. The probe's reply then waits behind both results, and the load is acknowledged
  // between them.
  task automatic crossing_round(input int kind, input int load_page, output sequence_probe probe,
                                output key_load load, output bit premise_met);
    step_request first;
    step_request second;
    longint start;
    bit arrived;
    int first_record;
    int second_record;
    int load_record;

    agent.reply_log.delete();
    agent.keep_reply_log = 1'b1;
    first = new_step(0, 0, 3, 200);
    first.window_first = $urandom_range(0, 200 - 32);
    first.window_count = 32;
    second = new_step(1, 1, 4, 127);
    second.window_first = $urandom_range(0, 127 - 32);
    second.window_count = 32;
    start = $time;
    agent.send_step(first);
    agent.send_step(second);

    #(start + 80_400_000 - $time);
    load = random_load(next_sequence, 32 * load_page, 32);
    probe = new_probe(kind, next_sequence, 32 * load_page);
    next_sequence++;
    agent.send_load(load);
    send_probe(probe);

    finish_step(first);
    finish_step(second);
    agent.wait_tag(load.tag, 300_000_000, arrived);
    tb_check(load.ack_status == 0, $sformatf("load %0d answered with status %0d", load.sequence_number, load.ack_status));
    finish_probe(probe);
    agent.keep_reply_log = 1'b0;

    first_record = logged_reply(8'h84, first.tag);
    second_record = logged_reply(8'h84, second.tag);
    load_record = logged_reply(8'h83, load.tag);
    probe.record = logged_reply(probe.reply_opcode, probe.tag);
    premise_met = first_record >= 0 && second_record >= 0 && load_record >= 0 && probe.record >= 0;
    if (!premise_met) begin
      tb_error("premise not met: a reply of the round is missing");
      return;
    end
    tb_note($sformatf("after the steps: engine 1 result %0.1f us, LOAD_ACK of load %0d %0.1f us, engine 0 result %0.1f us, %s %0.1f us",
                      real'(agent.reply_log[second_record].arrival - start) / 1.0e6, load.sequence_number,
                      real'(agent.reply_log[load_record].arrival - start) / 1.0e6,
                      real'(agent.reply_log[first_record].arrival - start) / 1.0e6, probe_name(kind),
                      real'(agent.reply_log[probe.record].arrival - start) / 1.0e6));
    if (load_record > probe.record || first_record > probe.record) begin
      tb_error($sformatf("premise not met: %s arrived ahead of %s", probe_name(kind),
                         load_record > probe.record ? $sformatf("the LOAD_ACK of load %0d", load.sequence_number)
                                                    : "engine 0's result"));
      premise_met = 1'b0;
    end
  endtask

  task automatic test_reply_sequences_status();
    sequence_probe probe;
    key_load load;
    bit premise_met;
    reply_sequences_bring_up();
    crossing_round(PROBE_STATUS, 30, probe, load, premise_met);
    if (!premise_met) return;
    tb_check(probe_acknowledged(probe) == 21 && probe_expected(probe) == 22,
             $sformatf("STATUS reply behind the LOAD_ACK of load 21 carries acknowledged %0d and expected %0d, expected 21 and 22",
                       probe_acknowledged(probe), probe_expected(probe)));
  endtask

  task automatic test_reply_sequences_repeat_load();
    sequence_probe probe;
    key_load load;
    bit premise_met;
    reply_sequences_bring_up();
    crossing_round(PROBE_REPEAT, 30, probe, load, premise_met);
    if (!premise_met) return;
    tb_check(probe_acknowledged(probe) == 21 && probe_expected(probe) == 22,
             $sformatf("LOAD_ACK status 1 of the repeated load 21 carries acknowledged %0d and expected %0d, expected 21 and 22",
                       probe_acknowledged(probe), probe_expected(probe)));
  endtask

  task automatic test_reply_sequences_register();
    sequence_probe probe;
    key_load load;
    bit premise_met;
    reply_sequences_bring_up();
    crossing_round(PROBE_ACKNOWLEDGED, 30, probe, load, premise_met);
    if (premise_met)
      tb_check(sequence_reached(probe_acknowledged(probe), load.sequence_number),
               $sformatf("LOAD_ACKNOWLEDGED read behind the LOAD_ACK of load %0d returns %0d", load.sequence_number,
                         probe_acknowledged(probe)));

    crossing_round(PROBE_EXPECTED, 31, probe, load, premise_met);
    if (premise_met)
      tb_check(sequence_reached(probe_expected(probe), load.sequence_number + 1),
               $sformatf("LOAD_EXPECTED read behind the LOAD_ACK of load %0d returns %0d, expected at least %0d",
                         load.sequence_number, probe_expected(probe), load.sequence_number + 1));
  endtask

  // Rounds of one or two steps on pages 0 to 19, a load of 1 to 32 keys to a page of its own behind
  // them, and one or two probes behind the load. A probe whose request arrived while the load
  // was still being written, and whose reply arrived after a result, counts as overtaken when the
  // LOAD_ACK came first and as kept ahead when it came after. Every reply is compared with the LOAD_ACK
  // and STATUS replies ahead of it.
  task automatic test_reply_sequences_sweep();
    int rounds = 30;
    int overtaken = 0;
    int kept_ahead = 0;
    int other = 0;
    bit highest_known = 1'b0;
    logic [31:0] highest_acknowledged;
    logic [31:0] highest_expected;

    if ($value$plusargs("reply_sequences_rounds=%d", rounds)) ;
    reply_sequences_bring_up();
    sequence_writes_watched = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      step_request steps[$];
      sequence_probe probes[$];
      key_load load;
      longint start;
      longint load_delay;
      longint written;
      int count = $urandom_range(1, 32);
      int load_record;
      bit arrived;

      agent.reply_log.delete();
      agent.keep_reply_log = 1'b1;

      // Two rounds in three follow the crossing round. Engine 0's result is drawn to be offered up to
      // 7 us after engine 1's, so that the two leave back to back, and the load to be written from 3 us
      // before engine 1's result is offered to 12 us after. Offer times are estimated from those of the
      // crossing round (96.5 us on engine 1, 103 us on engine 0) at 0.45 us a key on engine 1 and 0.4 us
      // a key on engine 0. The third round has one or two steps of any size in either order and the
      // load anywhere in the first 110 us.
      if (round % 3 != 2) begin
        int second_keys = $urandom_range(64, 160);
        longint second_offer = 96_500_000 + 450_000 * (second_keys - 127);
        longint first_offer = second_offer + 250_000 * $urandom_range(4, 28);
        int first_keys = 200 + int'((first_offer - 103_000_000) / 400_000);
        if (first_keys > 256) first_keys = 256;
        steps.push_back(new_step(0, 0, $urandom_range(0, 20 - (first_keys + 31) / 32), first_keys));
        steps.push_back(new_step(1, 1, $urandom_range(0, 20 - (second_keys + 31) / 32), second_keys));
        load_delay = second_offer - 580_000 * count - 1_000_000 + 250_000 * $urandom_range(0, 60) - 3_000_000;
      end else begin
        for (int engine = 0; engine < 2; engine++) begin
          int keys = $urandom_range(32, 256);
          if (engine == 1 && steps.size() == 1 && $urandom_range(0, 3) == 0) break;
          if (engine == 0 && $urandom_range(0, 3) == 0) continue;
          steps.push_back(new_step(engine, $urandom_range(0, 1), $urandom_range(0, 20 - (keys + 31) / 32), keys));
        end
        if (steps.size() == 2 && $urandom_range(0, 1)) steps.reverse();
        load_delay = 1_000_000 * $urandom_range(20, 110);
      end
      foreach (steps[i]) begin
        steps[i].window_count = $urandom_range(round % 3 != 2 ? 16 : 0, 32);
        steps[i].window_first = $urandom_range(0, steps[i].key_count - steps[i].window_count);
      end
      start = $time;
      foreach (steps[i]) agent.send_step(steps[i]);

      // the load and its probes
      #(start + load_delay - $time);
      load = random_load(next_sequence, 32 * (32 + round) + $urandom_range(0, 32 - count), count);
      next_sequence++;
      agent.send_load(load);
      for (int i = 0; i < ($urandom_range(0, 2) == 0 ? 2 : 1); i++) begin
        sequence_probe probe = new_probe($urandom_range(0, 3), $urandom_range(0, 3) == 0 ? next_sequence - 2
                                         : next_sequence - 1, 32 * (32 + round));
        send_probe(probe, $urandom_range(0, 3) == 0 ? $urandom_range(100, 1500) : $urandom_range(0, 60));
        probes.push_back(probe);
      end

      foreach (steps[i]) finish_step(steps[i]);
      agent.wait_tag(load.tag, 300_000_000, arrived);
      tb_check(load.ack_status == 0, $sformatf("round %0d: load %0d answered with status %0d", round,
                                               load.sequence_number, load.ack_status));
      foreach (probes[i]) finish_probe(probes[i]);
      agent.keep_reply_log = 1'b0;

      // the rule over the round's replies, in arrival order
      foreach (agent.reply_log[i]) begin
        reply_record record = agent.reply_log[i];
        bit read = record.opcode == 8'h82 && record.words[3] == 0;
        if (highest_known && (record.opcode == 8'h83 || record.opcode == 8'h85
                              || (read && record.words[1][15:0] == LOAD_ACKNOWLEDGED[15:0])))
          tb_check(sequence_reached(read ? record.words[2] : record.words[1], highest_acknowledged),
                   $sformatf("round %0d: reply %02h (tag %0d) carries acknowledged %0d after %0d", round,
                             record.opcode, record.tag, read ? record.words[2] : record.words[1], highest_acknowledged));
        if (highest_known && (record.opcode == 8'h83 || record.opcode == 8'h85
                              || (read && record.words[1][15:0] == LOAD_EXPECTED[15:0])))
          tb_check(sequence_reached(record.words[2], highest_expected),
                   $sformatf("round %0d: reply %02h (tag %0d) carries expected %0d after %0d", round,
                             record.opcode, record.tag, record.words[2], highest_expected));
        if (record.opcode == 8'h83 || record.opcode == 8'h85) begin
          if (!highest_known || sequence_reached(record.words[1], highest_acknowledged)) highest_acknowledged = record.words[1];
          if (!highest_known || sequence_reached(record.words[2], highest_expected)) highest_expected = record.words[2];
          highest_known = 1'b1;
        end
      end

      // outcome of each probe
      written = last_write(load);
      load_record = logged_reply(8'h83, load.tag);
      tb_check(written >= 0, $sformatf("round %0d: no WRITE of load %0d seen at the SDRAM pads", round, load.sequence_number));
      foreach (probes[i]) begin
        sequence_probe probe = probes[i];
        longint arrival_end = frame_end(probe.frame);
        bit waited = 1'b0;
        string outcome = "not behind a load in flight and a result";
        probe.record = logged_reply(probe.reply_opcode, probe.tag);
        if (probe.record < 0 || load_record < 0) continue;
        foreach (agent.reply_log[k])
          if (agent.reply_log[k].opcode == 8'h84 && agent.reply_log[k].arrival > arrival_end && k < probe.record)
            waited = 1'b1;
        if (waited && written > arrival_end) begin
          if (load_record < probe.record) begin
            overtaken++;
            outcome = "overtaken by the LOAD_ACK";
          end else begin
            kept_ahead++;
            outcome = "ahead of the LOAD_ACK";
          end
        end else begin
          other++;
        end
        tb_note($sformatf("round %0d: %0d steps, load %0d of %0d keys written %0.2f us after the request, %s %s, %s",
                          round, steps.size(), load.sequence_number, count, real'(written - arrival_end) / 1.0e6,
                          probe_name(probe.kind), outcome, probe_carries(probe)));
      end
    end
    sequence_writes_watched = 1'b0;

    tb_note($sformatf("%0d probe replies overtaken by a LOAD_ACK, %0d ahead of it, %0d neither", overtaken, kept_ahead, other));
    tb_check(overtaken > 0, "no waiting reply was overtaken by a LOAD_ACK");
    tb_check(kept_ahead > 0, "no waiting reply left ahead of the LOAD_ACK of a load in flight");
  endtask

