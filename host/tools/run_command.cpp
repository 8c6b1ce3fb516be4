#include <algorithm>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "commands.h"
#include "files.h"
#include "trace_command.h"

namespace {

// loads every key of the cache in [first, last] not loaded yet, as runs of consecutive cache keys
attn_result load_range(attn_board* board, const KeyCache& cache, std::set<uint32_t>& loaded, uint32_t first,
                       uint32_t last, uint64_t& keys_sent) {
  std::vector<uint8_t> records;
  uint32_t run_first = 0, run_next = 0;
  auto flush = [&]() -> attn_result {
    if (records.empty()) return ATTN_OK;
    uint32_t count = uint32_t(records.size() / ATTN_RECORD_BYTES);
    attn_result result = attn_load_records(board, run_first, count, records.data());
    keys_sent += count;
    records.clear();
    return result;
  };
  for (auto entry = cache.lower_bound(first); entry != cache.end() && entry->first <= last; ++entry) {
    if (loaded.count(entry->first)) continue;
    if (!records.empty() && entry->first != run_next) {
      attn_result result = flush();
      if (result != ATTN_OK) return result;
    }
    if (records.empty()) run_first = entry->first;
    records.insert(records.end(), entry->second.begin(), entry->second.end());
    run_next = entry->first + 1;
    loaded.insert(entry->first);
  }
  return flush();
}

}

void print_numerics_warnings(attn_board* board) {
  attn_numerics_warning warning;
  while (attn_next_numerics_warning(board, &warning)) std::fprintf(stderr, "attnctl: warning: %s\n", warning.text);
}

int command_load(ToolContext& context, int argc, char** argv) {
  if (argc != 1) return usage_error("load takes one key file");
  KeyFile file;
  std::string error;
  if (!read_key_file(argv[0], file, error)) {
    std::fprintf(stderr, "attnctl: %s\n", error.c_str());
    return 1;
  }
  KeyCache cache;
  build_key_cache(file, cache);

  std::set<uint32_t> loaded;
  uint64_t keys = 0;
  uint32_t first_sequence = attn_acknowledged_sequence(context.board) + 1;
  double start = attnctl_clock(context);
  attn_result result = load_range(context.board, cache, loaded, 0, UINT32_MAX, keys);
  if (result == ATTN_OK) result = attn_load_flush(context.board);
  double seconds = attnctl_clock(context) - start;
  if (result != ATTN_OK) return report_error(context, result, "load");
  result = attn_declare_cache_valid(context.board);
  if (result != ATTN_OK) return report_error(context, result, "declare the key cache valid");

  uint32_t last = attn_last_sequence(context.board);
  if (keys)
    std::printf("loaded %llu keys in %u loads (sequences %u to %u), acknowledged %u\n", (unsigned long long)keys,
                unsigned(last - first_sequence + 1), unsigned(first_sequence), unsigned(last),
                unsigned(attn_acknowledged_sequence(context.board)));
  else
    std::printf("loaded 0 keys\n");
  if (seconds > 0)
    std::printf("load time %.6f s %s, %.0f keys/s, %.2f MB/s of records\n", seconds,
                context.simulated_clock ? "simulated" : "wall", double(keys) / seconds,
                double(keys) * ATTN_RECORD_BYTES / seconds / 1e6);
  std::printf("key cache declared valid\n");
  return 0;
}

int command_run(ToolContext& context, int argc, char** argv) {
  std::string work_path, keys_path, results_path;
  bool trace_arm = false;
  for (int index = 0; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument == "--trace-arm")
      trace_arm = true;
    else if (argument == "--keys" && index + 1 < argc)
      keys_path = argv[++index];
    else if (argument == "--results" && index + 1 < argc)
      results_path = argv[++index];
    else if (argument.compare(0, 2, "--") != 0 && work_path.empty())
      work_path = argument;
    else
      return usage_error(("run: unexpected argument " + argument).c_str());
  }
  if (work_path.empty() || results_path.empty()) return usage_error("run needs WORKFILE and --results OUT.csv");

  WorkFile work;
  KeyFile key_file;
  KeyCache cache;
  std::string error;
  if (!read_work_file(work_path, work, error) || (!keys_path.empty() && !read_key_file(keys_path, key_file, error))) {
    std::fprintf(stderr, "attnctl: %s\n", error.c_str());
    return 1;
  }
  build_key_cache(key_file, cache);

  for (int bank = 0; bank < 2; ++bank) {
    attn_result result = attn_write_bank(context.board, bank, &work.banks[bank]);
    if (result != ATTN_OK) return report_error(context, result, "bank configuration");
  }

  // every step depends on the loads of its own pages, which the run sends before the step
  if (!cache.empty()) {
    attn_result result = attn_declare_cache_valid(context.board);
    if (result != ATTN_OK) return report_error(context, result, "declare the key cache valid");
  }
  if (trace_arm) {
    char trace_word[] = "trace", arm_word[] = "arm";
    char* trace_arguments[] = {trace_word, arm_word, nullptr};
    int status = trace_command(context.board, 2, trace_arguments);
    if (status != 0) return status;
  }

  // one queue an engine, so that a full engine never holds back the other
  std::deque<size_t> queues[ATTN_ENGINES];
  for (size_t index = 0; index < work.steps.size(); ++index) queues[work.steps[index].engine].push_back(index);
  size_t outstanding[ATTN_ENGINES] = {0, 0};
  std::map<uint64_t, size_t> step_index;
  std::vector<std::pair<uint64_t, attn_step_result>> results;
  std::set<uint32_t> loaded;
  std::set<size_t> resubmitted;
  std::deque<size_t> retry_queue;
  uint64_t keys_loaded = 0, keys_scored = 0;
  int failures = 0, idle_waits = 0, flagged = 0;
  attn_result fatal = ATTN_OK;
  const char* fatal_action = "";
  attn_step request;

  double start = attnctl_clock(context);
  while (fatal == ATTN_OK && (!queues[0].empty() || !queues[1].empty() || !retry_queue.empty() ||
                               outstanding[0] + outstanding[1] > 0)) {
    // a step whose dependency came too late goes again, once, after every load is acknowledged
    if (!retry_queue.empty() && outstanding[0] + outstanding[1] == 0) {
      fatal = attn_load_flush(context.board);
      fatal_action = "load";
      if (fatal != ATTN_OK) break;
      for (size_t index : retry_queue) queues[work.steps[index].engine].push_front(index);
      retry_queue.clear();
    }

    int engine = -1;
    for (int candidate = 0; candidate < ATTN_ENGINES; ++candidate)
      if (outstanding[candidate] < 2 && !queues[candidate].empty() &&
          (engine < 0 || queues[candidate].front() < queues[engine].front()))
        engine = candidate;

    if (engine >= 0) {
      size_t index = queues[engine].front();
      queues[engine].pop_front();
      const WorkStep& step = work.steps[index];
      if (!cache.empty()) {
        uint32_t first = first_cache_key(step);
        fatal = load_range(context.board, cache, loaded, first, first + step.key_count - 1, keys_loaded);
        fatal_action = "load";
        if (fatal != ATTN_OK) break;
      }
      make_step(work, step, request);
      request.depends_on =
          attn_pages_sequence(context.board, request.base_page, (step.key_count + ATTN_PAGE_KEYS - 1) / ATTN_PAGE_KEYS);
      uint64_t id = 0;
      fatal = attn_submit_step(context.board, &request, &id);
      fatal_action = "submit step";
      if (fatal != ATTN_OK) {
        std::fprintf(stderr, "attnctl: step %zu: ", index);
        break;
      }
      step_index[id] = index;
      ++outstanding[engine];
      print_numerics_warnings(context.board);
      continue;
    }

    attn_step_result result;
    attn_result status = attn_next_result(context.board, &result);
    if (status == ATTN_ERROR_TIMEOUT && result.step_id == 0) {
      // nothing finished yet; the library retries and gives up on each step by itself
      if (++idle_waits > 100) {
        fatal = status;
        fatal_action = "results";
      }
      continue;
    }
    idle_waits = 0;
    if (result.step_id == 0) {
      fatal = status;
      fatal_action = "results";
      break;
    }
    size_t index = step_index[result.step_id];
    --outstanding[work.steps[index].engine];
    if (status == ATTN_ERROR_STEP_REJECTED && (result.status & ATTN_STEP_TIMED_OUT) && !resubmitted.count(index)) {
      std::fprintf(stderr, "attnctl: step %zu: dependency not written in time, sent again\n", index);
      resubmitted.insert(index);
      retry_queue.push_back(index);
      continue;
    }
    if (status == ATTN_ERROR_STEP_REJECTED || status == ATTN_ERROR_CACHE_LOST) {
      std::fprintf(stderr, "attnctl: step %zu: %s\n", index, attn_last_error(context.board));
      ++failures;
    } else if (status != ATTN_OK) {
      std::fprintf(stderr, "attnctl: step %zu: %s: %s\n", index, attn_result_text(status),
                   attn_last_error(context.board));
      ++failures;
      continue;
    }
    if (result.status & (ATTN_STEP_UNCORRECTABLE | ATTN_STEP_LOAD_CONFLICT)) {
      std::fprintf(stderr, "attnctl: step %zu: status 0x%02X (%s)\n", index, unsigned(result.status),
                   result.status & ATTN_STEP_UNCORRECTABLE ? "uncorrectable key error" : "load conflict");
      ++flagged;
    }
    if (status == ATTN_OK && (result.status & ATTN_STEP_SCORED)) keys_scored += result.key_count;
    results.emplace_back(uint64_t(index), result);
  }
  double seconds = attnctl_clock(context) - start;

  if (fatal == ATTN_OK && !cache.empty()) {
    fatal = load_range(context.board, cache, loaded, 0, UINT32_MAX, keys_loaded);
    if (fatal == ATTN_OK) fatal = attn_load_flush(context.board);
    fatal_action = "load";
  }

  std::sort(results.begin(), results.end(),
            [](const auto& a, const auto& b) { return a.first < b.first; });
  if (!write_results(results_path, results, error)) {
    std::fprintf(stderr, "attnctl: %s\n", error.c_str());
    return 1;
  }
  std::printf("steps %zu of %zu with a result, %d failed or rejected, %zu sent again, %d with status bit 4 or 5\n",
              results.size(), work.steps.size(), failures, resubmitted.size(), flagged);
  std::printf("keys scored %llu, keys loaded %llu\n", (unsigned long long)keys_scored, (unsigned long long)keys_loaded);
  if (seconds > 0)
    std::printf("run time %.6f s %s, %.0f keys/s seen from the host\n", seconds,
                context.simulated_clock ? "simulated" : "wall", double(keys_scored) / seconds);
  if (fatal != ATTN_OK) return report_error(context, fatal, fatal_action);
  if (results.size() != work.steps.size()) {
    std::fprintf(stderr, "attnctl: %zu of %zu steps have no result\n", work.steps.size() - results.size(),
                 work.steps.size());
    return 1;
  }
  return failures || flagged ? 1 : 0;
}
