  string register_map_path = "tools/register_map.json";

  class map_register;
    string name;
    logic [31:0] address;
    string reset;
  endclass

  function automatic bit map_space(input byte character);
    return character inside {8'h20, 8'h09, 8'h0A, 8'h0D};
  endfunction

  function automatic bit map_punctuation(input byte character);
    return character inside {"{", "}", "[", "]", ":", ","};
  endfunction

  // strings keep their quotes, so a token's first character gives its kind
  function automatic string map_tokens(input string text, ref string tokens[$]);
    int i = 0;
    while (i < text.len()) begin
      byte character = text.getc(i);
      if (map_space(character)) begin
        i++;
      end else if (map_punctuation(character)) begin
        tokens.push_back($sformatf("%c", character));
        i++;
      end else if (character == "\"") begin
        int start = i;
        i++;
        while (i < text.len() && text.getc(i) != "\"") i += text.getc(i) == "\\" ? 2 : 1;
        if (i >= text.len()) return $sformatf("string at character %0d is not closed", start);
        tokens.push_back(text.substr(start, i));
        i++;
      end else begin
        int start = i;
        string scalar;
        while (i < text.len() && !map_space(text.getc(i)) && !map_punctuation(text.getc(i)) && text.getc(i) != "\"")
          i++;
        scalar = text.substr(start, i - 1);
        if (scalar != "true" && scalar != "false" && scalar != "null")
          for (int k = 0; k < scalar.len(); k++)
            if (!(scalar.getc(k) inside {["0":"9"], "-", "+", ".", "e", "E"}))
              return $sformatf("unexpected '%s' at character %0d", scalar, start);
        tokens.push_back(scalar);
      end
    end
    return "";
  endfunction

  function automatic bit map_number(input string text, output logic [31:0] value);
    string digits = text;
    bit hex = text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X");
    value = '0;
    if (hex) digits = text.substr(2, text.len() - 1);
    if (digits.len() == 0) return 0;
    for (int k = 0; k < digits.len(); k++) begin
      byte character = digits.getc(k);
      if (!(character inside {["0":"9"]}) && !(hex && character inside {["a":"f"], ["A":"F"]})) return 0;
    end
    value = hex ? digits.atohex() : digits.atoi();
    return 1;
  endfunction

  // every read-only register of the map with arrays and banks expanded, or the reason it cannot be read
  function automatic string map_readonly(input string path, ref map_register registers[$]);
    int file;
    string line;
    string text = "";
    string tokens[$];
    string error;
    string kinds[$];
    string paths[$];
    string key = "";
    bit expect_key = 1'b0;
    int record_depth = -1;
    string record[string];
    string bank[string];
    string scopes[$];
    string records[$][$];
    logic [31:0] bank_base;
    logic [31:0] bank_stride;
    logic [31:0] bank_count;

    file = $fopen(path, "r");
    if (file == 0) return "cannot be opened";
    while ($fgets(line, file) > 0) text = {text, line};
    $fclose(file);
    if (text.len() == 0) return "is empty";
    error = map_tokens(text, tokens);
    if (error != "") return error;

    // a walk of the nesting that keeps the scalar members of each register object
    foreach (tokens[t]) begin
      string token = tokens[t];
      string top = kinds.size() != 0 ? kinds[kinds.size() - 1] : "";
      if (token == "{" || token == "[") begin
        string child = top == "" ? "" : top == "{" ? {paths[paths.size() - 1], "/", key} : {paths[paths.size() - 1], "[]"};
        if (top == "{" && expect_key) return $sformatf("value without a key in %s", paths[paths.size() - 1]);
        kinds.push_back(token);
        paths.push_back(child);
        if (token == "{" && (child == "/registers[]" || child == "/bank/registers[]")) begin
          record.delete();
          record_depth = kinds.size();
        end
        expect_key = token == "{";
      end else if (token == "}" || token == "]") begin
        if (top == "" || (token == "}") != (top == "{")) return $sformatf("unbalanced '%s' at token %0d", token, t);
        if (token == "}" && kinds.size() == record_depth) begin
          string fields[$];
          if (!record.exists("name") || !record.exists("access")
              || !(record.exists("address") || record.exists("offset")))
            return $sformatf("register %0d of %s lacks a name, access or address", scopes.size(), paths[paths.size() - 1]);
          fields = '{record["name"], record.exists("address") ? record["address"] : record["offset"], record["access"],
                     record.exists("count") ? record["count"] : "1", record.exists("stride") ? record["stride"] : "4",
                     record.exists("reset") ? record["reset"] : ""};
          scopes.push_back(paths[paths.size() - 1]);
          records.push_back(fields);
          record_depth = -1;
        end
        void'(kinds.pop_back());
        void'(paths.pop_back());
        expect_key = 1'b0;
      end else if (token == ",") begin
        if (top == "") return "a comma outside every object";
        expect_key = top == "{";
      end else if (token == ":") begin
        if (top != "{") return "a colon outside an object";
      end else if (top == "{" && expect_key) begin
        if (token.getc(0) != "\"") return $sformatf("key %s is not a string", token);
        key = token.substr(1, token.len() - 2);
        expect_key = 1'b0;
      end else begin
        string value = token.getc(0) == "\"" ? token.substr(1, token.len() - 2) : token;
        if (top == "") return "a value outside every object";
        if (top == "{" && kinds.size() == record_depth) record[key] = value;
        if (top == "{" && paths[paths.size() - 1] == "/bank") bank[key] = value;
      end
    end
    if (kinds.size() != 0) return "ends inside an object or array";
    if (records.size() == 0) return "lists no registers";

    // expansion by array index and bank
    if (!bank.exists("base") || !bank.exists("stride") || !bank.exists("count")
        || !map_number(bank["base"], bank_base) || !map_number(bank["stride"], bank_stride)
        || !map_number(bank["count"], bank_count))
      return "bank base, stride or count missing or not a number";
    foreach (records[r]) begin
      logic [31:0] address;
      logic [31:0] count;
      logic [31:0] stride;
      bit banked = scopes[r] == "/bank/registers[]";
      if (!map_number(records[r][1], address) || !map_number(records[r][3], count) || !map_number(records[r][4], stride))
        return $sformatf("register %s has an address, count or stride that is not a number", records[r][0]);
      if (records[r][2] != "RO") continue;
      for (int b = 0; b < (banked ? int'(bank_count) : 1); b++)
        for (int i = 0; i < int'(count); i++) begin
          map_register entry = new;
          entry.name = records[r][0];
          if (count > 1) entry.name = $sformatf("%s_%0d", entry.name, i);
          if (banked) entry.name = $sformatf("%s_BANK_%0d", entry.name, b);
          entry.address = address + stride * i + (banked ? bank_base + bank_stride * b : 0);
          entry.reset = records[r][5];
          registers.push_back(entry);
        end
    end
    if (registers.size() == 0) return "marks no register read-only";
    return "";
  endfunction

`ifndef NETLIST
  // what the held steps, the error counts and the capture make each register read
  int readonly_completed[2];
  int readonly_held[2];
  bit readonly_capture_done;
  longint readonly_capture_read = -1;
  trace_capture_model readonly_model;

  always @(posedge core_clk)
    if (dut.reg_valid && !dut.reg_write && dut.reg_address == TRACE_CAPTURE[15:0]) readonly_capture_read = trace_cycle;

  // samples at the trace unit's ports before the latest TRACE_CAPTURE read, whose own request cannot
  // be among the entries it returns
  function automatic int readonly_stored();
    int stored = 0;
    foreach (recorded_cycles[i])
      if (recorded_cycles[i] >= recorded_arm + 8 && recorded_cycles[i] < readonly_capture_read) stored++;
    return stored;
  endfunction

  function automatic void readonly_predict();
    readonly_model.arm_cycle = recorded_arm;
    readonly_model.fire_cycle = recorded_fire;
    readonly_model.fire_with_arm = recorded_fire_with_arm;
    readonly_model.stop_cycle = recorded_stop;
    readonly_model.sample_cycles = recorded_cycles;
    readonly_model.sample_data = recorded_data;
    readonly_model.capture_number = trace_arms;
    readonly_model.predict(recorded_arm + 8);
  endfunction

  // bits outside the mask have no defined value here and must keep the value read before the write
  function automatic bit readonly_expected(map_register entry, output logic [31:0] value, output logic [31:0] mask);
    string name = entry.name;
    int engine = name == "ENGINE_STATUS_1" || name == "CORRECTED_COUNT_1" || name == "UNCORRECTABLE_COUNT_1";
    mask = 32'hFFFF_FFFF;
    value = '0;
    case (name)
      "ID", "VERSION": if (!map_number(entry.reset, value)) begin
        tb_error($sformatf("register map gives %s no constant value", name));
        mask = '0;
      end
      "STATUS": value = 32'h0000_007F;
      "LOAD_ACKNOWLEDGED": value = next_sequence - 1;
      "CORRECTED_COUNT_0", "CORRECTED_COUNT_1": value = engine == 0;
      "UNCORRECTABLE_COUNT_0", "UNCORRECTABLE_COUNT_1": value = engine == 1;
      "MDIO_STATUS": value = 32'h0000_7A11;
      "ENGINE_STATUS_0", "ENGINE_STATUS_1":
        value = {16'(readonly_completed[engine]), 14'd0, 2'(readonly_held[engine])};
      "TRACE_STATUS": value = {16'(trace_arms), 11'd0, readonly_capture_done, 1'b0, readonly_capture_done ? 3'd5 : 3'd3};
      "TRACE_CAPTURE":
        if (readonly_capture_done) begin
          value = {1'b1, 3'd0, 12'(readonly_model.trigger_index), 3'd0, 13'(readonly_model.entries.size())};
        end else begin
          mask = 32'hF000_FFFF;
          value = {19'd0, 13'(readonly_stored())};
        end
      default: begin
        mask = '0;
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // read, write the complement, check the reply, read again
  task automatic readonly_round(map_register registers[$], input string label);
    foreach (registers[i]) begin
      string name = registers[i].name;
      logic [31:0] address = registers[i].address;
      logic [31:0] earlier;
      logic [31:0] later;
      logic [31:0] written;
      logic [31:0] reply_data;
      logic [31:0] expected;
      logic [31:0] mask;
      int status;

      agent.read_register(address, earlier);
      if (readonly_expected(registers[i], expected, mask))
        tb_check((earlier & mask) == expected, $sformatf("%s: %s reads 0x%08h before the write, expected 0x%08h under 0x%08h",
                                                        label, name, earlier, expected, mask));
      else
        tb_note($sformatf("%s: no expected value for %s, compared with its value before the write", label, name));

      written = ~earlier;
      agent.register_access(1'b1, address, written, reply_data, status);
      if (status >= 0) begin
        tb_check(status == 0, $sformatf("%s: write of 0x%08h to %s (0x%04h) answered with status %0d, expected 0",
                                        label, written, name, address, status));
        tb_check(reply_data == written, $sformatf("%s: write reply of %s carries data 0x%08h, expected 0x%08h",
                                                  label, name, reply_data, written));
      end

      agent.read_register(address, later);
      void'(readonly_expected(registers[i], expected, mask));
      tb_check((later & mask) == expected && ((later ^ earlier) & ~mask) == 0,
               $sformatf("%s: %s reads 0x%08h after the write of 0x%08h, expected 0x%08h under 0x%08h (0x%08h before it)",
                         label, name, later, written, expected, mask, earlier));
    end
  endtask

  task automatic wait_held(input longint limit_ps);
    longint deadline = $time + limit_ps;
    logic [31:0] value[2];
    do begin
      agent.read_register(ENGINE_STATUS_0, value[0]);
      agent.read_register(ENGINE_STATUS_0 + 32'h20, value[1]);
    end while ($time < deadline && (value[0][1:0] != readonly_held[0] || value[1][1:0] != readonly_held[1]));
    tb_check(value[0][1:0] == readonly_held[0] && value[1][1:0] == readonly_held[1],
             $sformatf("steps held: ENGINE_STATUS 0x%08h and 0x%08h, expected %0d and %0d", value[0], value[1],
                       readonly_held[0], readonly_held[1]));
  endtask
`endif

  localparam int READONLY_GROUP = 40;

  task automatic test_readonly_writes();
`ifdef NETLIST
    tb_error("the read-only register test needs the probe ports, which the netlist does not have");
`else
    map_register registers[$];
    string error;
    string names = "";
    step_request step;
    step_request held[3];
    logic [15:0] mdio_value;
    logic [31:0] status;
    logic [31:0] last;
    int first;
    int wake;
    int pauses;
    int group = 0;
    int groups = 1;

    if ($value$plusargs("register_map=%s", register_map_path)) ;
    error = map_readonly(register_map_path, registers);
    if (error != "") begin
      tb_error($sformatf("register map %s %s", register_map_path, error));
      return;
    end
    // the pre-trigger capture holds about three requests of 80 registers, so the map is taken in groups of
    // READONLY_GROUP registers, one run each, and the runs of the CI list must cover every group
    if ($value$plusargs("readonly_group=%d", group)) ;
    if ($value$plusargs("readonly_groups=%d", groups)) ;
    tb_check(registers.size() <= READONLY_GROUP * groups,
             $sformatf("%0d read-only registers need more than the %0d groups of %0d run", registers.size(), groups,
                       READONLY_GROUP));
    // the trace registers go last in every group, because the round's read of TRACE_CAPTURE ends the
    // requests that the capture is checked to hold
    begin
      map_register selected[$];
      map_register trace_registers[$];
      int index = 0;
      foreach (registers[i])
        if (registers[i].address[15:8] == 8'h01) trace_registers.push_back(registers[i]);
        else begin
          if (index / READONLY_GROUP == group) selected.push_back(registers[i]);
          index++;
        end
      registers = {selected, trace_registers};
    end
    tb_check(registers.size() > 0, $sformatf("read-only register group %0d is empty", group));
    foreach (registers[i]) names = {names, i == 0 ? "" : ", ", registers[i].name};
    tb_note($sformatf("%0d read-only registers in %s: %s", registers.size(), register_map_path, names));

    trace_bring_up();
    load_pages(0, 4);

    // one corrected error in page store 0 and one uncorrectable in page store 1
    arm_injection(0, store_address(0, 3, 2), 11, 0, 1'b0);
    step = new_step(0, 0, 0, 32);
    agent.send_step(step);
    finish_step(step, SCORED | CORRECTED, 1'b0, 1);
    arm_injection(1, store_address(0, 5, 1), 3, 40, 1'b1);
    step = new_step(1, 1, 0, 32);
    agent.send_step(step);
    finish_step(step, SCORED | UNCORRECTABLE, 1'b0, -1);
    readonly_completed = '{1, 1};
    mdio_access(1'b1, 2, 16'h0, mdio_value);

    // every register request is a sample, and the trigger waits for trigger_in[1]
    readonly_model = trace_setup(7);
    readonly_model.sequence_word = {16'd1, 8'd0, 4'b1000, 4'b0000};
    readonly_model.post_trigger = 1;
    trace_configure(readonly_model);
    trace_arm(readonly_model, 0);
    trace_wait(3, 1'b0, 10_000_000, status);

    // two steps held on engine 0 and one on engine 1, all waiting for a load not yet sent
    for (int i = 0; i < 3; i++) begin
      held[i] = new_step(i / 2, i / 2, i, 32);
      held[i].depends_on = next_sequence;
      agent.send_step(held[i]);
    end
    readonly_held = '{2, 1};
    wait_held(50_000_000);

    readonly_capture_done = 1'b0;
    readonly_round(registers, "capture armed");
    tb_check(readonly_stored() > 3 * registers.size(), $sformatf("capture armed: %0d entries stored for %0d registers",
                                                               readonly_stored(), registers.size()));

    // the pin fires the trigger, and the next request is the trigger entry and the last
    pulse_trigger(1, readonly_model);
    trace_wait(TRACE_DONE, 1'b0, 10_000_000, status);
    readonly_predict();
    tb_check(readonly_model.triggered && !readonly_model.stopped, "capture done: predicted not triggered");
    readonly_capture_done = 1'b1;
    readonly_round(registers, "capture done");
    foreach (held[i]) tb_check(held[i].result == null, "a held step finished before its load");

    // the load releases the held steps, and the counts move on from the values written over
    load_keys(32 * 8, 32, 0, last);
    foreach (held[i]) finish_step(held[i]);
    readonly_completed = '{3, 2};
    readonly_held = '{0, 0};
    wait_held(50_000_000);
    for (int engine = 0; engine < 2; engine++)
      agent.expect_register(ENGINE_STATUS_0 + 32'h20 * engine, 32'hFFFF_FFFF, {16'(readonly_completed[engine]), 16'd0});
    agent.expect_register(LOAD_ACKNOWLEDGED, 32'hFFFF_FFFF, next_sequence - 1);
    agent.expect_register(LOAD_EXPECTED, 32'hFFFF_FFFF, next_sequence);

    // the capture holds every request of the first round, the writes' data among them
    first = usb_bridge.received.size();
    wake = usb_bridge.wake_strobes;
    pauses = usb_bridge.pauses_in_burst;
    trace_write(TRACE_CONTROL, TRACE_DRAIN);
    trace_finish(readonly_model, first, wake, pauses, "capture of the register requests");
`endif
  endtask
