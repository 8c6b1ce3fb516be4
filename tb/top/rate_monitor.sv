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
