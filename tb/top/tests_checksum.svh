  function automatic bit udp_checksum_correct(ether_frame frame);
    int udp_length = get16(frame.data, 38);
    logic [31:0] pseudo = 32'(get16(frame.data, 26)) + get16(frame.data, 28) + get16(frame.data, 30)
                          + get16(frame.data, 32) + 17 + udp_length;
    return ones_complement_sum(frame.data, 34, udp_length, pseudo) == 16'hFFFF;
  endfunction

  // a request that must be dropped: no reply within 20 us
  task automatic expect_register_dropped(ether_frame frame, input int tag, input bit write, input string fault);
    logic [31:0] value;
    int status;
    agent.outstanding[tag] = write ? 8'h81 : 8'h82;
    agent.send_frame(frame);
    agent.collect_register(tag, 1'b0, 20_000_000, value, status);
    tb_check(status == -1, $sformatf("register %s with %s answered with status %0d", write ? "write" : "read", fault,
                                     status));
  endtask

  task automatic test_udp_checksum();
    ether_frame frame;
    int unsigned words[$];
    int tag;
    int status;
    logic [31:0] value;
    logic [31:0] timeout_before;
    logic [31:0] timeout_written;
    logic [31:0] last;
    logic [15:0] checksum;
    logic [287:0] records[$];
    key_load load;
    step_request step;
    bring_up();
    configure_default_banks();

    // computed checksums, checked against the receive side's own sum
    tb_check(agent.udp_checksums, "the agent sends no udp checksum by default");
    words = '{{16'd0, 8'd0, 8'h01}, STEP_TIMEOUT, 32'd1234};
    frame = agent.command_frame(words);
    tb_check(get16(frame.data, 40) != 0 && udp_checksum_correct(frame), "register write sent without a correct checksum");

    // correct nonzero checksums are answered
    agent.read_register(STEP_TIMEOUT, timeout_before);
    agent.write_register(STEP_TIMEOUT, 32'd30_000_000);
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, 32'd30_000_000);
    load_keys(0, 64, 0, last);
    step = new_step(0, 0, 0, 64);
    run_step(step);

    // a checksum that sums to zero goes out as all ones; the data word is chosen to make it so
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h01}, STEP_TIMEOUT, 32'd0};
    checksum = agent.udp_checksum(agent.command_frame(words));
    timeout_written = checksum == 16'hFFFF ? 32'd0 : {16'd0, checksum[7:0], checksum[15:8]};
    words[2] = timeout_written;
    frame = agent.command_frame(words);
    tb_check(get16(frame.data, 40) == 16'hFFFF && udp_checksum_correct(frame), "the all-ones checksum case was not built");
    agent.outstanding[tag] = 8'h81;
    agent.send_frame(frame);
    agent.collect_register(tag, 1'b1, 20_000_000, value, status);
    tb_check(status == 0, $sformatf("write with an all-ones checksum gives status %0d", status));
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, timeout_written);

    // nonzero padding after the datagram is not summed
    tag = agent.new_tag();
    words = '{{tag[15:0], 8'd0, 8'h02}, ID};
    frame = agent.command_frame(words);
    for (int i = 14 + get16(frame.data, 16); i < frame.data.size(); i++) frame.data[i] = 8'hA5;
    agent.outstanding[tag] = 8'h82;
    agent.send_frame(frame);
    agent.collect_register(tag, 1'b1, 20_000_000, value, status);
    tb_check(status == 0 && value == 32'h5A77_0001, "read with nonzero padding not answered");

    // a wrong checksum drops a register write
    tag = agent.new_tag();
    frame = agent.command_frame('{{tag[15:0], 8'd0, 8'h01}, STEP_TIMEOUT, 32'd777});
    checksum = get16(frame.data, 40) ^ 16'h0100;
    agent.set_udp_checksum(frame, checksum);
    expect_register_dropped(frame, tag, 1'b1, "a wrong udp checksum");
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, timeout_written);

    // a checksum right for the header and payload but not for the pseudo-header
    tag = agent.new_tag();
    frame = agent.command_frame('{{tag[15:0], 8'd0, 8'h01}, STEP_TIMEOUT, 32'd778});
    frame.data[29] ^= 8'h01;
    frame.data[24] = 8'h00;
    frame.data[25] = 8'h00;
    checksum = ~ones_complement_sum(frame.data, 14, 20, 0);
    frame.data[24] = checksum[15:8];
    frame.data[25] = checksum[7:0];
    expect_register_dropped(frame, tag, 1'b1, "a checksum that leaves out the source address");
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, timeout_written);
    agent.write_register(STEP_TIMEOUT, 32'd30_000_000);

    // a wrong checksum drops a key load: nothing written, the sequence unchanged
    records.delete();
    for (int k = 0; k < 32; k++) records.push_back(stimulus::random_record(0));
    load = agent.make_load(next_sequence, 32, records);
    frame = agent.load_frame(load);
    tb_check(get16(frame.data, 40) != 0 && udp_checksum_correct(frame), "key load sent without a correct checksum");
    agent.set_udp_checksum(frame, get16(frame.data, 40) ^ 16'h0020);
    agent.send_frame(frame);
    #30_000_000;
    tb_check(load.ack_status == -1, $sformatf("load with a wrong udp checksum acknowledged with status %0d",
                                              load.ack_status));
    agent.outstanding.delete(load.tag);
    agent.loads_by_tag.delete(load.tag);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, next_sequence);
    agent.expect_register(LOAD_ACKNOWLEDGED, 32'hFFFF_FFFF, next_sequence - 1);
    step = new_step(1, 1, 0, 64);
    run_step(step);

    // zero means no checksum
    agent.udp_checksums = 1'b0;
    frame = agent.command_frame('{32'h02, ID});
    tb_check(get16(frame.data, 40) == 0, "checksum sent although switched off");
    agent.write_register(STEP_TIMEOUT, timeout_before);
    agent.expect_register(STEP_TIMEOUT, 32'hFFFF_FFFF, timeout_before);
    load_keys(32, 32, 0, last);
    step = new_step(0, 1, 0, 64);
    run_step(step);
    agent.udp_checksums = 1'b1;
    agent.expect_register(LOAD_ACKNOWLEDGED, 32'hFFFF_FFFF, last);
  endtask
