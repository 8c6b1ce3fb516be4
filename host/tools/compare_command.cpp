#include <cmath>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "commands.h"
#include "compare.h"
#include "files.h"

namespace {

// below this many visible keys the errors of a few terms no longer average out
const int few_visible_keys = 1024;
const int differences_shown = 10;

struct Differences {
  int count = 0;
  void add(size_t step, const char* format, long long expected, long long seen, int head = -1, int key = -1) {
    if (++count > differences_shown) return;
    std::printf("step %zu", step);
    if (head >= 0) std::printf(" head %d", head);
    if (key >= 0) std::printf(" window key %d", key);
    std::printf(": %s expected %lld, board %lld\n", format, expected, seen);
  }
};

attn::Bank model_bank(const attn_bank_config& config) {
  attn::Bank bank;
  bank.pairing = config.pairing;
  bank.key_fraction = config.key_fraction;
  bank.score_multiplier = config.score_multiplier;
  bank.score_shift = config.score_shift;
  for (int i = 0; i < attn::frequencies; ++i) bank.phase_increment[i] = config.phase_increments[i];
  return bank;
}

}

int command_compare(int argc, char** argv) {
  bool each_step = argc == 4 && std::string(argv[3]) == "--each-step";
  if (argc != 3 && !each_step) return usage_error("compare takes WORKFILE KEYFILE RESULTS.csv [--each-step]");
  WorkFile work;
  KeyFile key_file;
  std::vector<ResultLine> lines;
  std::string error;
  if (!read_work_file(argv[0], work, error) || !read_key_file(argv[1], key_file, error) ||
      !read_results(argv[2], lines, error)) {
    std::fprintf(stderr, "attnctl: %s\n", error.c_str());
    return 1;
  }
  KeyCache cache;
  build_key_cache(key_file, cache);

  std::map<uint64_t, std::vector<const ResultLine*>> by_step;
  for (const ResultLine& line : lines) by_step[line.step].push_back(&line);

  Differences differences;
  attn::ErrorStatistics worst, worst_few;
  int outside_bounds = 0, compared = 0;
  for (const auto& entry : by_step)
    if (entry.first >= work.steps.size())
      differences.add(size_t(entry.first), "result lines for a step beyond the workload: steps", 0,
                      (long long)work.steps.size());

  for (size_t index = 0; index < work.steps.size(); ++index) {
    const WorkStep& step = work.steps[index];
    auto found = by_step.find(index);
    if (found == by_step.end()) {
      differences.add(index, "result lines", ATTN_HEADS, 0);
      continue;
    }
    std::vector<const ResultLine*> heads(ATTN_HEADS, nullptr);
    bool complete = found->second.size() == ATTN_HEADS;
    for (const ResultLine* line : found->second) {
      complete &= heads[line->head] == nullptr;
      heads[line->head] = line;
    }
    if (!complete) {
      differences.add(index, "result lines, one a head,", ATTN_HEADS, (long long)found->second.size());
      continue;
    }

    // the model's inputs, as the board received them
    attn_step request;
    make_step(work, step, request);
    attn::Workload workload;
    workload.queries.assign(request.queries, request.queries + ATTN_HEADS * ATTN_HEAD_ELEMENTS);
    workload.records.resize(size_t(step.key_count) * ATTN_RECORD_BYTES);
    uint32_t first_key = first_cache_key(step);
    bool keys_present = true;
    for (uint32_t key = 0; key < step.key_count; ++key) {
      auto record = cache.find(first_key + key);
      if (record == cache.end()) {
        std::fprintf(stderr, "attnctl: step %zu needs key head %u position %u, which the key file lacks\n", index,
                     unsigned(step.engine), unsigned(step.first_position + key));
        keys_present = false;
        break;
      }
      std::copy(record->second.begin(), record->second.end(), &workload.records[size_t(key) * ATTN_RECORD_BYTES]);
    }
    if (!keys_present) return 1;

    attn::StepInput& input = workload.input;
    input.bank = model_bank(work.banks[step.bank]);
    input.queries = workload.queries.data();
    input.records = workload.records.data();
    input.query_position = step.query_position;
    input.first_position = step.first_position;
    input.key_count = int(step.key_count);
    input.window_first = int(step.window_first);
    input.window_count = int(step.window_count);
    input.causal = request.causal;
    input.sliding_window = request.sliding_window;
    input.sliding_length = request.window_length;
    workload.query_unit = std::ldexp(1.0, -work.query_fraction);

    attn::StepOutput output;
    if (!attn::run_step(input, output)) {
      std::fprintf(stderr, "attnctl: step %zu rejected by the model\n", index);
      return 1;
    }

    // bit for bit against the model
    ++compared;
    for (int head = 0; head < ATTN_HEADS; ++head) {
      const ResultLine& line = *heads[size_t(head)];
      if (line.engine != step.engine) differences.add(index, "engine", step.engine, line.engine, head);
      uint32_t unexpected = line.status & ~uint32_t(ATTN_STEP_SCORED | ATTN_STEP_CORRECTED);
      if (!(line.status & ATTN_STEP_SCORED) || unexpected)
        differences.add(index, "status", ATTN_STEP_SCORED, line.status, head);
      if (line.key_count != step.key_count) differences.add(index, "key count", step.key_count, line.key_count, head);
      if (line.window_first != step.window_first || line.window_count != step.window_count) {
        differences.add(index, "window first", step.window_first, line.window_first, head);
        continue;
      }
      if (line.maximum != output.maximum[head]) differences.add(index, "maximum", output.maximum[head], line.maximum, head);
      if (line.sum != output.sum[head])
        differences.add(index, "sum", (long long)output.sum[head], (long long)line.sum, head);
      for (uint32_t key = 0; key < step.window_count; ++key) {
        int32_t expected = output.window[size_t(key) * ATTN_HEADS + size_t(head)];
        if (line.window_scores[key] != expected)
          differences.add(index, "score", expected, line.window_scores[key], head, int(key));
      }
    }

    // the model against the double-precision reference
    attn::ErrorStatistics statistics;
    if (!attn::measure_step(workload, statistics)) {
      std::fprintf(stderr, "attnctl: step %zu rejected by the reference\n", index);
      return 1;
    }
    int visible = statistics.key_count - statistics.masked_keys;
    attn::Bounds bounds = attn::error_bounds;
    if (visible < few_visible_keys) {
      bounds.maximum_error = bounds.score_error;
      bounds.sum_error = std::exp2(2 * bounds.score_error) - 1;
    }
    bool within = attn::within_bounds(statistics, bounds);
    if (each_step)
      std::printf("step %zu engine %u keys %d visible %d: angle %.3e magnitude %.3e score %.3e maximum %.3e sum %.3e "
                  "saturated %ld, %s the bounds (score %.1e maximum %.1e sum %.2e)\n",
                  index, unsigned(step.engine), statistics.key_count, visible, statistics.angle_error,
                  statistics.magnitude_error, statistics.score_error, statistics.maximum_error, statistics.sum_error,
                  statistics.saturated_key_elements, within ? "within" : "OUTSIDE", bounds.score_error,
                  bounds.maximum_error, bounds.sum_error);
    if (!within) {
      ++outside_bounds;
      if (++differences.count <= differences_shown)
        std::printf("step %zu: outside the bounds with %d visible keys: angle %.3e score %.3e maximum %.3e sum %.3e "
                    "saturated key elements %ld\n",
                    index, visible, statistics.angle_error, statistics.score_error, statistics.maximum_error,
                    statistics.sum_error, statistics.saturated_key_elements);
    }
    attn::merge(visible < few_visible_keys ? worst_few : worst, statistics);
  }

  std::printf("steps compared %d of %zu, differences %d, steps outside the bounds %d\n", compared, work.steps.size(),
              differences.count, outside_bounds);
  const attn::Bounds& bounds = attn::error_bounds;
  std::printf("steps with %d or more visible keys: angle %.4e (bound %.1e) score %.4e (%.1e) maximum %.4e (%.1e) "
              "sum %.4e (%.1e)\n",
              few_visible_keys, worst.angle_error, bounds.angle_error, worst.score_error, bounds.score_error,
              worst.maximum_error, bounds.maximum_error, worst.sum_error, bounds.sum_error);
  std::printf("steps with fewer visible keys: angle %.4e (bound %.1e) score %.4e (%.1e) maximum %.4e (%.1e) "
              "sum %.4e (%.2e)\n",
              worst_few.angle_error, bounds.angle_error, worst_few.score_error, bounds.score_error,
              worst_few.maximum_error, bounds.score_error, worst_few.sum_error, std::exp2(2 * bounds.score_error) - 1);
  if (differences.count > differences_shown)
    std::printf("(first %d differences shown)\n", differences_shown);
  std::printf("result %s\n", differences.count ? "MISMATCH" : "match");
  return differences.count ? 1 : 0;
}
