  // page-store word w of pair q of a loaded page, as the memory path lays it out
  function automatic logic [63:0] page_word(input int page, input int pair, input int word);
    logic [287:0] even = scoreboard.key_versions[32 * page + 2 * pair][$][287:0];
    logic [287:0] odd = scoreboard.key_versions[32 * page + 2 * pair + 1][$][287:0];
    if (word < 4) return even[64 * word +: 64];
    if (word < 8) return odd[64 * (word - 4) +: 64];
    return {odd[287:256], even[287:256]};
  endfunction

  // A capture of one engine's key stream over the first step of that engine, so its page sits in ring
  // slot 0. Every sample must carry the address that holds its data.
  task automatic key_probe_capture(input int engine);
    trace_capture_model model = trace_setup(engine);
    step_request step;
    int address_of[logic [63:0]];
    int seen[int];
    byte unsigned stream[$];
    int first;
    int wake;
    int entries;
    int samples = 0;
    int wrong = 0;
    string label = $sformatf("group %0d capture", engine);

    for (int pair = 0; pair < 16; pair++)
      for (int word = 0; word < 9; word++) begin
        logic [63:0] data = page_word(0, pair, word);
        address_of[data] = address_of.exists(data) ? -1 : word * 1024 + pair;
      end

    trace_configure(model);
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    trace_write(TRACE_CONTROL, TRACE_ARM | TRACE_FIRE | TRACE_AUTOMATIC);
    step = new_step(engine, engine, 0, 4);
    run_step(step);
    trace_write(TRACE_CONTROL, TRACE_AUTOMATIC | TRACE_STOP);
    trace_wait_drained(wake, 20_000_000_000, label);

    stream = usb_bridge.received;
    if (stream.size() < first + TRACE_FRAME) begin
      tb_error($sformatf("%s: %0d bytes drained", label, stream.size() - first));
      return;
    end
    entries = stream[first + 4] | (int'(stream[first + 5]) << 8);
    tb_check(stream[first + 9] == engine, $sformatf("%s: header names group %0d", label, stream[first + 9]));
    tb_check(stream.size() >= first + TRACE_FRAME * (entries + 1),
             $sformatf("%s: %0d bytes drained for %0d entries", label, stream.size() - first, entries));
    for (int e = 0; e < entries && stream.size() >= first + TRACE_FRAME * (e + 2); e++) begin
      logic [143:0] entry;
      logic [63:0] data;
      int address;
      for (int k = 0; k < TRACE_FRAME; k++) entry[8 * k +: 8] = stream[first + TRACE_FRAME * (e + 1) + k];
      if (entry[143]) continue;
      samples++;
      data = entry[63:0];
      address = entry[79:66];
      tb_check(entry[127:80] == 0 && entry[65:64] == 0, $sformatf("%s: sample %0d is %032h", label, e, entry[127:0]));
      if (!address_of.exists(data) || address_of[data] < 0) begin
        tb_error($sformatf("%s: sample %0d carries data %016h, found at no single address of slot 0", label, e, data));
        continue;
      end
      if (address != address_of[data]) begin
        if (wrong == 0)
          tb_error($sformatf("%s: sample %0d carries the data of address 0x%04h (row %0d) with 0x%04h (row %0d)", label,
                             e, address_of[data], address_of[data] / 1024, address, address / 1024));
        wrong++;
      end
      seen[address_of[data]]++;
    end

    // a 4-key step reads pairs 0 and 1 of the slot, each word once
    for (int pair = 0; pair < 2; pair++)
      for (int word = 0; word < 9; word++)
        tb_check(seen.exists(word * 1024 + pair) && seen[word * 1024 + pair] == 1,
                 $sformatf("%s: word %0d of pair %0d read %0d times", label, word, pair,
                           seen.exists(word * 1024 + pair) ? seen[word * 1024 + pair] : 0));
    tb_note($sformatf("%s: %0d entries, %0d samples, %0d with the address of other data", label, entries, samples,
                      wrong));
  endtask

  task automatic test_key_probe_address();
    trace_bring_up();
    load_pages(0, 1);
    for (int engine = 0; engine < 2; engine++) key_probe_capture(engine);
  endtask

  task automatic run_key_probe_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "key_probe_address": test_key_probe_address();
      default: known = 1'b0;
    endcase
  endtask
