`timescale 1ps / 1ps

package tb_rate_pkg;

  import tb_pkg::*;

  localparam int KEY_CYCLES = 16;

  // a step queued this many cycles before the last key strobe of the step ahead of it can follow it
  // without a gap. Its prepare is taken one cycle after acceptance and done within 256 cycles, its first
  // key issues two cycles after prepare_done, and the strobe comes 14 cycles after the issue
  localparam int PREPARE_CYCLES = 256;
  localparam int RUN_LEAD = 1 + PREPARE_CYCLES + 2 + 14 - KEY_CYCLES;
  localparam real CORE_HZ = 40.0e6;

  class step_timing;
    int tag;
    int key_count;
    logic [31:0] depends_on;
    logic [31:0] status;
    bit answered;
    longint slot_free_cycle = -1;
    longint query_cycle = -1;
    longint accept_cycle = -1;
    longint dependency_cycle = -1;
    longint start_cycle = -1;
    longint first_key = -1;
    longint last_key = -1;
    int keys;
    longint step_idle;
  endclass

  class run_figures;
    int first_step;
    int steps;
    longint keys;
    longint cycles;
    longint boundary_idle;
    longint largest_boundary_idle;
    longint least_lead = -1;
    longint step_idle;
  endclass

  // key issue at one engine, seen at the angle generator's start and key_strobe
  class engine_timing;
    int engine;
    step_timing waiting[$];
    step_timing steps[$];
    step_timing running;
    longint last_key = -1;
    longint query_cycle = -1;
    longint slot_free_cycle = -1;
    bit queue_full;
    bit query_open;
    int result_word;
    int result_tag;

    function new(int engine);
      this.engine = engine;
    endfunction

    function automatic void reset();
      waiting.delete();
      running = null;
      last_key = -1;
      query_cycle = -1;
      query_open = 1'b0;
      result_word = 0;
    endfunction

    function automatic void sample(input longint cycle, input bit query_valid, input bit step_valid,
                                   input logic [15:0] step_tag, input logic [16:0] step_key_count,
                                   input logic [31:0] step_depends_on, input logic [31:0] written_sequence,
                                   input bit step_queue_full, input bit start, input bit key_strobe,
                                   input bit result_taken, input logic [31:0] result_data, input bit result_last);
      if (queue_full && !step_queue_full) slot_free_cycle = cycle;
      queue_full = step_queue_full;

      if (query_valid && !query_open) begin
        query_open = 1'b1;
        query_cycle = cycle;
      end

      // acceptance
      if (step_valid) begin
        step_timing step = new;
        step.tag = step_tag;
        step.key_count = step_key_count;
        step.depends_on = step_depends_on;
        step.accept_cycle = cycle;
        step.query_cycle = query_open ? query_cycle : -1;
        step.slot_free_cycle = slot_free_cycle;
        waiting.push_back(step);
        query_open = 1'b0;
      end

      // dependency seen, as the engine compares it
      foreach (waiting[i])
        if (waiting[i].dependency_cycle < 0 && $signed(written_sequence - waiting[i].depends_on) >= 0)
          waiting[i].dependency_cycle = cycle;

      // a strobe in the start cycle is key 0 of the new step
      if (start) begin
        if (waiting.size() == 0) begin
          tb_error($sformatf("rate monitor: engine %0d started a step it never accepted", engine));
          running = new;
        end else running = waiting.pop_front();
        running.start_cycle = cycle;
        steps.push_back(running);
      end

      if (key_strobe) begin
        if (last_key >= 0 && cycle - last_key < KEY_CYCLES)
          tb_error($sformatf("rate monitor: engine %0d key strobes %0d cycles apart", engine, cycle - last_key));
        if (running == null) tb_error($sformatf("rate monitor: engine %0d key strobe outside a step", engine));
        else begin
          if (running.keys == 0) running.first_key = cycle;
          else running.step_idle += cycle - running.last_key - KEY_CYCLES;
          running.last_key = cycle;
          running.keys++;
        end
        last_key = cycle;
      end

      // a step rejected before it was prepared is never started, so it leaves the waiting list here
      if (result_taken) begin
        if (result_word == 0) result_tag = result_data[31:16];
        if (result_word == 1) begin
          foreach (steps[i]) if (steps[i].tag == result_tag && !steps[i].answered) begin
            steps[i].status = result_data;
            steps[i].answered = 1'b1;
            break;
          end
          foreach (waiting[i]) if (waiting[i].tag == result_tag) begin
            waiting[i].status = result_data;
            waiting[i].answered = 1'b1;
            if (result_data[2]) waiting.delete(i);
            break;
          end
        end
        result_word = result_last ? 0 : result_word + 1;
      end
    endfunction

    function automatic bit continues_run(int index);
      step_timing step = steps[index];
      step_timing previous;
      if (index == 0) return 1'b0;
      previous = steps[index - 1];
      return previous.keys > 0 && step.keys > 0 && step.accept_cycle <= previous.last_key - RUN_LEAD
             && step.dependency_cycle >= 0 && step.dependency_cycle <= previous.last_key - RUN_LEAD;
    endfunction

    function automatic void runs(input int first_step, output run_figures figures[$]);
      run_figures run;
      figures.delete();
      for (int i = first_step; i < steps.size(); i++) begin
        if (steps[i].keys == 0) begin
          run = null;
          continue;
        end
        if (run == null || !continues_run(i)) begin
          run = new;
          run.first_step = i;
          figures.push_back(run);
        end else begin
          longint idle = steps[i].first_key - steps[i - 1].last_key - KEY_CYCLES;
          longint lead = steps[i - 1].last_key - steps[i].accept_cycle;
          run.boundary_idle += idle;
          if (idle > run.largest_boundary_idle) run.largest_boundary_idle = idle;
          if (run.least_lead < 0 || lead < run.least_lead) run.least_lead = lead;
        end
        run.steps++;
        run.keys += steps[i].keys;
        run.step_idle += steps[i].step_idle;
        run.cycles = steps[i].last_key - steps[run.first_step].first_key + KEY_CYCLES;
      end
    endfunction

    // why a step did not continue the run, in cycles from the previous step's last key
    function automatic string late_reason(int index);
      step_timing step = steps[index];
      longint origin = steps[index - 1].last_key;
      return $sformatf("slot free %0d, queries from %0d, accepted %0d, dependency %0d, start %0d, first key %0d",
                       step.slot_free_cycle < 0 ? 0 : step.slot_free_cycle - origin,
                       step.query_cycle - origin, step.accept_cycle - origin,
                       step.dependency_cycle - origin, step.start_cycle - origin, step.first_key - origin);
    endfunction
  endclass

  // cycle classes and events of one engine by the rules of the counter chapter, from samples of its
  // boundary on the engine clock. A cycle is classified LOOKAHEAD cycles after it, because a key's
  // scoring cycles start 13 cycles before its strobe and a step is captured 2 cycles before its result
  localparam int LOOKAHEAD = 16;
  localparam int ISSUE_LEAD = 14;

  typedef enum int {
    class_scoring, class_idle, class_page_wait, class_dependency_wait, class_constant_wait, class_backpressure,
    class_overhead
  } cycle_class_t;

  typedef class held_step;

  class engine_sample;
    longint cycle;
    bit backpressure;
    bit enabled;
    held_step offered;
  endclass

  class held_step;
    int tag;
    int key_count;
    longint accept_cycle;
    longint dependency_cycle = -1;
    longint offer_cycle = -1;
    longint handshake_cycle = -1;
    longint done_cycle = -1;
    longint capture_cycle = -1;
    int fetched_keys;
    int first_fetch = -1;
    longint issues[$];
    logic [31:0] depends_on;
  endclass

  class engine_counts;
    longint classes[7];
    longint keys;
    longint steps_completed;
  endclass

  class cycle_classifier;
    int engine;
    longint next_cycle = -1;
    engine_sample samples[$];
    held_step steps[$];
    held_step finished[$];
    longint strobes[$];
    longint completions[$];
    longint fills[$];
    int fetches;
    int result_word;
    int result_tag;
    engine_counts total = new;
    engine_counts marked[longint];
    longint marks[$];

    function new(int engine);
      this.engine = engine;
    endfunction

    // counting starts at start_cycle, the first core cycle after the reset
    function automatic void restart(input longint start_cycle);
      next_cycle = start_cycle;
      samples.delete();
      steps.delete();
      strobes.delete();
      completions.delete();
      fills.delete();
      fetches = 0;
      result_word = 0;
      total = new;
      marked.delete();
      marks.delete();
    endfunction

    function automatic void mark(input longint cycle);
      marks.push_back(cycle);
    endfunction

    function automatic held_step step_of_tag(input int tag);
      foreach (steps[i]) if (steps[i].tag == tag && steps[i].capture_cycle < 0) return steps[i];
      return null;
    endfunction

    function automatic void sample(input longint cycle, input bit step_valid, input logic [15:0] step_tag,
                                   input logic [16:0] step_key_count, input logic [31:0] step_depends_on,
                                   input logic [31:0] written_sequence, input bit key_strobe, input bit enabled,
                                   input bit prepare_valid, input bit prepare_ready, input bit prepare_done,
                                   input bit result_valid, input bit result_ready, input logic [31:0] result_data,
                                   input bit result_last, input bit fetch_taken, input int fetch_key_count,
                                   input bit fill_done);
      engine_sample record = new;
      held_step owner;
      if (next_cycle < 0 || cycle < next_cycle) return;
      record.cycle = cycle;
      record.backpressure = result_valid && !result_ready;
      record.enabled = enabled;

      // dependency, seen from the cycle after the first cycle in which it holds
      foreach (steps[i])
        if (steps[i].dependency_cycle < 0 && cycle > steps[i].accept_cycle
            && $signed(written_sequence - steps[i].depends_on) >= 0)
          steps[i].dependency_cycle = cycle;

      if (step_valid) begin
        held_step step = new;
        step.tag = step_tag;
        step.key_count = step_key_count;
        step.depends_on = step_depends_on;
        step.accept_cycle = cycle;
        steps.push_back(step);
      end

      // prepare offers, handshakes and completions in acceptance order
      owner = null;
      foreach (steps[i]) if (steps[i].handshake_cycle < 0) begin
        owner = steps[i];
        break;
      end
      if (prepare_valid && owner != null) begin
        if (owner.offer_cycle < 0) owner.offer_cycle = cycle;
        if (!prepare_ready) record.offered = owner;
        if (prepare_ready) owner.handshake_cycle = cycle;
      end
      if (prepare_done)
        foreach (steps[i]) if (steps[i].handshake_cycle >= 0 && steps[i].done_cycle < 0) begin
          steps[i].done_cycle = cycle;
          break;
        end

      // page fetches in step order, and fills in fetch order
      if (fetch_taken)
        foreach (steps[i]) if (steps[i].fetched_keys < steps[i].key_count) begin
          if (steps[i].first_fetch < 0) steps[i].first_fetch = fetches;
          steps[i].fetched_keys += fetch_key_count;
          break;
        end
      if (fetch_taken) fetches++;
      if (fill_done) fills.push_back(cycle);

      if (key_strobe) begin
        strobes.push_back(cycle);
        foreach (steps[i]) if (steps[i].issues.size() < steps[i].key_count) begin
          steps[i].issues.push_back(cycle - ISSUE_LEAD);
          break;
        end
      end

      // results: word 0 carries the tag, and the step is captured two cycles before it shows
      if (result_valid && result_word == 0) begin
        held_step step = step_of_tag(result_data[31:16]);
        if (step != null) step.capture_cycle = cycle - 2;
      end
      if (result_valid && result_ready) begin
        if (result_last) completions.push_back(cycle);
        result_word = result_last ? 0 : result_word + 1;
      end

      samples.push_back(record);
      classify_until(cycle - LOOKAHEAD);
    endfunction

    function automatic bit held(held_step step, input longint cycle);
      return cycle > step.accept_cycle && (step.capture_cycle < 0 || cycle <= step.capture_cycle);
    endfunction

    function automatic cycle_class_t classify(input longint cycle, engine_sample record);
      held_step head;
      bit any_held;
      longint ready_cycle;
      foreach (strobes[i]) if (strobes[i] - 13 <= cycle && cycle <= strobes[i] + 2) return class_scoring;
      foreach (steps[i]) if (held(steps[i], cycle)) any_held = 1'b1;
      if (!any_held) return class_idle;
      if (record != null) begin
        if (record.backpressure) return class_backpressure;
      end
      foreach (steps[i]) begin
        held_step step = steps[i];
        int issued = step.issues.size();
        if (issued > 0 && step.issues[0] < cycle && !(issued >= step.key_count && step.issues[issued - 1] < cycle))
          return class_page_wait;
      end
      foreach (steps[i]) if (held(steps[i], cycle) && (steps[i].issues.size() == 0 || steps[i].issues[0] >= cycle)) begin
        head = steps[i];
        break;
      end
      if (head == null) return class_overhead;
      if (record == null) return class_overhead;
      if (!record.enabled) return class_overhead;
      if (record.offered == head) return class_constant_wait;
      if (head.offer_cycle < 0 || cycle < head.offer_cycle) return class_overhead;
      if (head.handshake_cycle >= 0 && cycle >= head.handshake_cycle && (head.done_cycle < 0 || cycle <= head.done_cycle))
        return class_overhead;
      if (head.dependency_cycle < 0 || cycle <= head.dependency_cycle) return class_dependency_wait;
      ready_cycle = head.first_fetch >= 0 && head.first_fetch < fills.size() ? fills[head.first_fetch] + 2 : -1;
      if (ready_cycle < 0 || cycle < ready_cycle) return class_page_wait;
      return class_overhead;
    endfunction

    // classify every cycle up to and including last; a caller flushes with the engine quiet
    function automatic void classify_until(input longint last);
      while (next_cycle >= 0 && next_cycle <= last) begin
        engine_sample record = null;
        cycle_class_t kind;
        while (samples.size() != 0 && samples[0].cycle < next_cycle) void'(samples.pop_front());
        if (samples.size() != 0 && samples[0].cycle == next_cycle) record = samples.pop_front();
        kind = classify(next_cycle, record);
        total.classes[kind]++;
        foreach (strobes[i]) if (strobes[i] - ISSUE_LEAD == next_cycle) total.keys++;
        foreach (completions[i]) if (completions[i] == next_cycle) total.steps_completed++;
        foreach (marks[i]) if (marks[i] == next_cycle) begin
          engine_counts copy = new;
          copy.classes = total.classes;
          copy.keys = total.keys;
          copy.steps_completed = total.steps_completed;
          marked[next_cycle] = copy;
        end
        prune(next_cycle);
        next_cycle++;
      end
    endfunction

    // steps and events that no later cycle can see
    function automatic void prune(input longint cycle);
      while (strobes.size() != 0 && strobes[0] + 2 < cycle && strobes[0] - ISSUE_LEAD < cycle) void'(strobes.pop_front());
      while (completions.size() != 0 && completions[0] < cycle) void'(completions.pop_front());
      while (steps.size() != 0) begin
        held_step step = steps[0];
        if (step.capture_cycle < 0 || step.capture_cycle >= cycle || step.key_count == 0 || step.done_cycle < 0
            || step.fetched_keys < step.key_count || step.issues.size() < step.key_count) break;
        if (step.issues[step.key_count - 1] >= cycle) break;
        finished.push_back(steps.pop_front());
      end
    endfunction
  endclass

  cycle_classifier classifiers[2];

  function automatic cycle_classifier classifier(int engine);
    if (classifiers[engine] == null) classifiers[engine] = new(engine);
    return classifiers[engine];
  endfunction

  engine_timing monitors[2];

  function automatic engine_timing monitor(int engine);
    if (monitors[engine] == null) monitors[engine] = new(engine);
    return monitors[engine];
  endfunction

  // runs of one engine from first_step on, checked when asked
  function automatic void report_engine(input int engine, input int first_step, input bit check,
                                        input bit single_run, output longint keys, output longint cycles);
    engine_timing timing = monitor(engine);
    run_figures figures[$];
    longint boundary_idle = 0;
    longint largest = 0;
    longint least_lead = -1;
    longint step_idle = 0;
    int boundaries = 0;
    int steps = timing.steps.size() - first_step;

    keys = 0;
    cycles = 0;
    if (check) tb_check(steps >= 2, $sformatf("rate monitor: engine %0d started %0d steps, too few to measure", engine,
                                              steps < 0 ? 0 : steps));
    timing.runs(first_step, figures);
    foreach (figures[r]) begin
      keys += figures[r].keys;
      cycles += figures[r].cycles;
      boundary_idle += figures[r].boundary_idle;
      step_idle += figures[r].step_idle;
      boundaries += figures[r].steps - 1;
      if (figures[r].largest_boundary_idle > largest) largest = figures[r].largest_boundary_idle;
      if (figures[r].least_lead >= 0 && (least_lead < 0 || figures[r].least_lead < least_lead))
        least_lead = figures[r].least_lead;
    end
    $display("RATE engine %0d: %0d steps in %0d runs, %0d keys in %0d cycles, %0.4f cycles a key, %0.4f M keys/s",
             engine, steps, figures.size(), keys, cycles, keys == 0 ? 0.0 : real'(cycles) / real'(keys),
             cycles == 0 ? 0.0 : real'(keys) * CORE_HZ / real'(cycles) / 1.0e6);
    $display("RATE engine %0d: idle cycles %0d at %0d boundaries inside runs (largest %0d), %0d between keys of a step",
             engine, boundary_idle, boundaries, largest, step_idle);
    if (least_lead >= 0)
      $display("RATE engine %0d: steps inside runs queued at least %0d cycles before the last key ahead (%0d needed)",
               engine, least_lead, RUN_LEAD);

    for (int i = first_step; i < timing.steps.size(); i++) begin
      step_timing step = timing.steps[i];
      bit joined = timing.continues_run(i);
      if (check) tb_check(step.keys == step.key_count,
                          $sformatf("rate monitor: engine %0d step %0d (tag %0d) issued %0d of %0d keys", engine,
                                    i - first_step, step.tag, step.keys, step.key_count));
      if (i == first_step || step.keys == 0) continue;
      if (joined && step.first_key - timing.steps[i - 1].last_key != KEY_CYCLES) begin
        $display("RATE engine %0d step %0d: %0d idle cycles at the boundary; %s", engine, i - first_step,
                 step.first_key - timing.steps[i - 1].last_key - KEY_CYCLES, timing.late_reason(i));
        if (check) tb_error($sformatf("rate monitor: engine %0d step %0d starts %0d idle cycles after the step before it",
                                      engine, i - first_step,
                                      step.first_key - timing.steps[i - 1].last_key - KEY_CYCLES));
      end
      if (!joined) begin
        $display("RATE engine %0d step %0d: starts a new run; %s", engine, i - first_step, timing.late_reason(i));
        if (check && single_run)
          tb_error($sformatf("rate monitor: engine %0d step %0d was queued less than %0d cycles before the last key of the step before it",
                             engine, i - first_step, RUN_LEAD));
      end
    end

    if (check) begin
      tb_check(boundaries > 0, $sformatf("rate monitor: engine %0d has no step boundary inside a run", engine));
      foreach (figures[r])
        tb_check(figures[r].cycles == longint'(KEY_CYCLES) * figures[r].keys,
                 $sformatf("rate monitor: engine %0d run from step %0d takes %0d cycles for %0d keys", engine,
                           figures[r].first_step - first_step, figures[r].cycles, figures[r].keys));
      if (single_run)
        tb_check(figures.size() == 1, $sformatf("rate monitor: engine %0d steps form %0d runs, expected one", engine,
                                                figures.size()));
    end
  endfunction

endpackage

module rate_monitor #(
  parameter int ENGINE = 0,
  parameter longint CLOCK_PS = 25000
) (
  input logic clk,
  input logic rst_n,
  input logic query_valid,
  input logic step_valid,
  input logic [15:0] step_tag,
  input logic [16:0] step_key_count,
  input logic [31:0] step_depends_on,
  input logic [31:0] written_sequence,
  input logic step_queue_full,
  input logic start,
  input logic key_strobe,
  input logic result_valid,
  input logic result_ready,
  input logic [31:0] result_data,
  input logic result_last
);

  import tb_rate_pkg::*;

  bit reset_seen;

  // flops hold random values until the first reset, so sampling starts after it. Cycles are counted from
  // the time, because the engine's clock stops while it is idle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      monitor(ENGINE).reset();
    end else if (reset_seen) begin
      monitor(ENGINE).sample($time / CLOCK_PS, query_valid, step_valid, step_tag, step_key_count, step_depends_on,
                             written_sequence, step_queue_full, start, key_strobe, result_valid && result_ready,
                             result_data, result_last);
    end
  end

endmodule
