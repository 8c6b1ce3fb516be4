#include "board.h"

#include <cstdio>
#include <vector>

namespace attn_host {

static const uint32_t rejected_bits = ATTN_STEP_REJECTED;

// 16 core cycles of 25 ns a key
static double step_seconds(uint32_t keys) { return 400e-9 * keys; }

static size_t on_board(const attn_board* board, int engine) {
  size_t count = 0;
  for (const auto& entry : board->steps) count += entry.second.engine == engine;
  return count;
}

static double step_deadline(const attn_board* board, const Step& step) {
  uint32_t keys = step.key_count;
  for (const auto& entry : board->steps)
    if (entry.second.engine == step.engine && entry.second.serial < step.serial) keys += entry.second.key_count;
  return now(board) + board->options.step_timeout_s + 25e-9 * board->step_timeout_cycles + step_seconds(keys);
}

static attn_result send_step(attn_board* board, Step& step) {
  step.tag = take_tag(board, Use::step, step.id);
  step.serial = board->tags[step.tag].serial;
  step.words[0] = ATTN_OP_QUERY_STEP | uint32_t(step.engine) << 8 | uint32_t(step.tag) << 16;
  step.stale = false;
  step.proven_idle = false;
  step.deadline = step_deadline(board, step);
  attn_result result = send_words(board, step.words);
  if (result != ATTN_OK) release_tag(board, step.tag);
  return result;
}

static void complete_without_result(attn_board* board, Step& step, attn_result error) {
  attn_step_result result{};
  result.step_id = step.id;
  result.tag = step.tag;
  result.engine = step.engine;
  result.key_count = step.key_count;
  result.error = error;
  board->completed.push_back(result);
}

// no reply is proven impossible here, so every tag stays owned and its late result is dropped
void fail_all_steps(attn_board* board, attn_result error) {
  for (auto& entry : board->steps) {
    auto owner = board->tags.find(entry.second.tag);
    if (owner != board->tags.end()) owner->second.stale = true;
    complete_without_result(board, entry.second, error);
  }
  board->steps.clear();
}

void dispatch_step_result(attn_board* board, const std::vector<uint32_t>& words) {
  uint16_t tag = uint16_t(words[0] >> 16);
  auto owner = board->tags.find(tag);
  if (owner == board->tags.end() || owner->second.use != Use::step) {
    ++board->ignored_replies;
    return;
  }
  uint64_t id = owner->second.item;
  release_tag(board, tag);

  // a step given up as timed out keeps its tag owned, and its late result ends here
  auto entry = board->steps.find(id);
  if (entry == board->steps.end() || entry->second.tag != tag) {
    ++board->ignored_replies;
    return;
  }
  Step& step = entry->second;

  attn_step_result result{};
  result.step_id = step.id;
  result.tag = tag;
  result.engine = int(words[0] >> 8 & 0xFF);
  bool well_formed = words.size() >= 29;
  if (well_formed) {
    result.status = words[1];
    result.key_count = words[2];
    result.window_first = words[3] & 0xFFFF;
    result.window_count = words[3] >> 16 & 0x3F;
    // a rejection echoes the requested window but carries no scores
    if (result.status & rejected_bits) result.window_count = 0;
    well_formed = result.window_count <= ATTN_WINDOW_KEYS && words.size() == 29 + 8 * size_t(result.window_count);
  }
  if (!well_formed) {
    complete_without_result(board, step, ATTN_ERROR_REPLY);
    board->steps.erase(entry);
    return;
  }
  for (int head = 0; head < ATTN_HEADS; ++head) {
    result.maxima[head] = int32_t(words[4 + 3 * head]);
    result.sums[head] = uint64_t(words[5 + 3 * head]) | uint64_t(words[6 + 3 * head] & 0xFF) << 32;
  }
  result.corrected = words[28];
  for (uint32_t index = 0; index < 8 * result.window_count; ++index)
    result.window_scores[index] = int32_t(words[29 + index]);
  result.error = result.status & rejected_bits ? ATTN_ERROR_STEP_REJECTED
                 : result.status & ATTN_STEP_CACHE_LOST ? ATTN_ERROR_CACHE_LOST
                                                   : ATTN_OK;
  int bank = step.bank;
  board->completed.push_back(result);
  board->steps.erase(entry);

  // a bank or a key cache that this handle set and the board no longer has proves a reset
  char text[240];
  if ((result.status & ATTN_STEP_BANK_NOT_SET) && board->increments_written[bank] == 0xFFFFFFFFu
      && board->settings_written[bank] == 0xFu) {
    std::snprintf(text, sizeof text,
                  "board reset detected: step %llu was rejected with bank %d not set, although this handle wrote "
                  "all 36 of its registers",
                  (unsigned long long)result.step_id, bank);
    detect_board_reset(board, text);
  } else if ((result.status & ATTN_STEP_CACHE_NOT_LOADED) && board->cache_declared && !has_reset_count(board)) {
    std::snprintf(text, sizeof text,
                  "board reset detected: step %llu was rejected with the key cache not valid, although this handle "
                  "declared it valid",
                  (unsigned long long)result.step_id);
    detect_board_reset(board, text);
  }
}

// a STATUS reply with no step held on an engine proves that no reply can come for the steps it covers
void apply_status_coverage(attn_board* board, uint16_t tag, const std::vector<uint32_t>& words) {
  auto covered = board->status_coverage.find(tag);
  if (covered == board->status_coverage.end()) return;
  for (const CoveredStep& item : covered->second) {
    auto entry = board->steps.find(item.step_id);
    if (entry == board->steps.end()) continue;
    Step& step = entry->second;
    uint32_t held = words[3] >> (2 * step.engine) & 3;
    if (!step.stale || step.tag != item.tag || held != 0) continue;
    auto owner = board->tags.find(item.tag);
    if (owner != board->tags.end() && owner->second.use == Use::step && owner->second.item == step.id)
      board->tags.erase(owner);
    step.proven_idle = true;
  }
  board->status_coverage.erase(covered);
}

attn_result check_steps(attn_board* board) {
  std::vector<CoveredStep> coverage;
  double time = now(board);
  for (auto& entry : board->steps) {
    Step& step = entry.second;
    if (time < step.deadline) continue;
    if (!step.stale) {
      step.stale = true;
      auto owner = board->tags.find(step.tag);
      if (owner != board->tags.end()) owner->second.stale = true;
    }
    ++step.timeouts;
    coverage.push_back(CoveredStep{step.id, step.tag});
  }
  if (coverage.empty()) return ATTN_OK;

  std::vector<uint32_t> reply;
  attn_result result = recovery_status(board, reply, &coverage);
  if (result != ATTN_OK && result != ATTN_ERROR_TIMEOUT) return result;

  for (const CoveredStep& item : coverage) {
    auto entry = board->steps.find(item.step_id);
    if (entry == board->steps.end()) continue;
    Step& step = entry->second;
    if (step.timeouts > board->options.retries) {
      complete_without_result(board, step, ATTN_ERROR_TIMEOUT);
      board->steps.erase(entry);
      continue;
    }
    if (step.proven_idle) {
      result = send_step(board, step);
      if (result != ATTN_OK) return result;
    } else {
      // the engine still holds steps, so this one may yet finish: wait another round under the same tag
      step.deadline = step_deadline(board, step);
    }
  }
  return ATTN_OK;
}

static const char* rejection_text(uint32_t status) {
  if (status & ATTN_STEP_BAD_ARGUMENT) return ": bad argument";
  if (status & ATTN_STEP_BANK_NOT_SET)
    return ": the bank's registers have not all been written since the last core reset (write the bank "
           "and submit the step again)";
  if (status & ATTN_STEP_CACHE_NOT_LOADED)
    return ": the key cache has not been declared valid since the board reset (load the cache, declare it valid "
           "and submit the step again)";
  if (status & ATTN_STEP_QUEUE_FULL) return ": the engine's queue was full";
  if (status & ATTN_STEP_TIMED_OUT) return ": its dependency was not written within STEP_TIMEOUT";
  return "";
}

}

using namespace attn_host;

extern "C" {

attn_result attn_submit_step(attn_board* board, const attn_step* step, uint64_t* step_id) {
  if (!board || !step) return ATTN_ERROR_ARGUMENT;
  if (step->engine < 0 || step->engine >= ATTN_ENGINES)
    return fail(board, ATTN_ERROR_ARGUMENT, "engine %d is not 0 or 1", step->engine);
  if (step->bank < 0 || step->bank > 1) return fail(board, ATTN_ERROR_ARGUMENT, "bank %d is not 0 or 1", step->bank);
  if (step->key_count < 1 || step->key_count > ATTN_CONTEXT_KEYS)
    return fail(board, ATTN_ERROR_ARGUMENT, "key count %u is outside 1 to 32,768", unsigned(step->key_count));
  if (step->window_count > ATTN_WINDOW_KEYS)
    return fail(board, ATTN_ERROR_ARGUMENT, "window count %u is above 32", unsigned(step->window_count));
  if (uint64_t(step->window_first) + step->window_count > step->key_count)
    return fail(board, ATTN_ERROR_ARGUMENT, "window %u + %u ends after the key count %u",
                unsigned(step->window_first), unsigned(step->window_count), unsigned(step->key_count));
  if (step->causal < 0 || step->causal > 1 || step->sliding_window < 0 || step->sliding_window > 1)
    return fail(board, ATTN_ERROR_ARGUMENT, "mask flags must be 0 or 1");
  if (step->sliding_window && (step->window_length < 1 || step->window_length > 65535))
    return fail(board, ATTN_ERROR_ARGUMENT, "sliding-window length %u is outside 1 to 65,535",
                unsigned(step->window_length));
  if ((step->causal || step->sliding_window) && (board->version >> 8 & 0xFF) < 1)
    return fail(board, ATTN_ERROR_ARGUMENT, "VERSION %u.%u has no masking", unsigned(board->version >> 16),
                unsigned(board->version >> 8 & 0xFF));
  uint32_t pages = (step->key_count + ATTN_PAGE_KEYS - 1) / ATTN_PAGE_KEYS;
  if (uint64_t(step->base_page) + pages > ATTN_CONTEXT_KEYS)
    return fail(board, ATTN_ERROR_ARGUMENT, "base page %u and %u pages run past page 32,767",
                unsigned(step->base_page), unsigned(pages));

  if (board->board_reset) return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());

  begin_call(board);
  attn_result checked = check_resets(board, true);
  if (checked != ATTN_OK) return checked;
  if (board->cache_lost) return fail(board, ATTN_ERROR_CACHE_LOST, "%s", board->cache_lost_text.c_str());
  while (on_board(board, step->engine) >= 2) {
    attn_result result = wait_slice(board, now(board) + 0.01);
    if (result == ATTN_OK) result = service(board);
    if (result != ATTN_OK) return result;
    if (board->board_reset) return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());
  }

  Step entry{};
  entry.id = board->next_step_id++;
  entry.engine = step->engine;
  entry.bank = step->bank;
  entry.key_count = step->key_count;
  entry.words.assign(264, 0);
  entry.words[1] = uint32_t(step->bank) | uint32_t(step->causal) << 1 | uint32_t(step->sliding_window) << 2 |
                   (step->sliding_window ? step->window_length << 16 : 0);
  entry.words[2] = step->query_position;
  entry.words[3] = step->first_position;
  entry.words[4] = step->key_count;
  entry.words[5] = step->base_page;
  entry.words[6] = step->window_first | step->window_count << 16;
  entry.words[7] = step->depends_on;
  for (int index = 0; index < ATTN_HEADS * ATTN_HEAD_ELEMENTS; index += 2)
    entry.words[8 + index / 2] = uint32_t(uint16_t(step->queries[index])) | uint32_t(uint16_t(step->queries[index + 1])) << 16;

  Step& stored = board->steps[entry.id] = entry;
  attn_result result = send_step(board, stored);
  if (result != ATTN_OK) {
    board->steps.erase(entry.id);
    return result;
  }
  if (step_id) *step_id = entry.id;
  check_step_numerics(board, *step);
  return ATTN_OK;
}

attn_result attn_next_result(attn_board* board, attn_step_result* result) {
  if (!board || !result) return ATTN_ERROR_ARGUMENT;
  *result = attn_step_result{};
  if (board->completed.empty() && board->steps.empty())
    return fail(board, ATTN_ERROR_ARGUMENT, "no step is outstanding");

  begin_call(board);
  if (board->completed.empty()) {
    attn_result checked = check_resets(board, true);
    if (checked != ATTN_OK) return checked;
  }
  double deadline = now(board) + board->options.step_timeout_s;
  while (board->completed.empty()) {
    if (now(board) >= deadline)
      return fail(board, ATTN_ERROR_TIMEOUT, "no step completed within %g s (%zu outstanding)",
                  board->options.step_timeout_s, board->steps.size());
    attn_result waited = wait_slice(board, deadline);
    if (waited == ATTN_OK) waited = service(board);
    if (waited != ATTN_OK) return waited;
  }

  *result = board->completed.front();
  board->completed.pop_front();
  switch (result->error) {
    case ATTN_OK: return ATTN_OK;
    case ATTN_ERROR_STEP_REJECTED:
      return fail(board, ATTN_ERROR_STEP_REJECTED, "step %llu rejected with status 0x%02X%s",
                  (unsigned long long)result->step_id, unsigned(result->status), rejection_text(result->status));
    case ATTN_ERROR_TIMEOUT:
      return fail(board, ATTN_ERROR_TIMEOUT, "step %llu gave no result after %d time-outs",
                  (unsigned long long)result->step_id, board->options.retries + 1);
    case ATTN_ERROR_CACHE_LOST:
      return fail(board, ATTN_ERROR_CACHE_LOST,
                  "step %llu read a page while the key cache was lost (status 0x%03X), so its maxima, sums and "
                  "window are not valid; load every page that the steps read again, call "
                  "attn_declare_cache_valid and submit the step again",
                  (unsigned long long)result->step_id, unsigned(result->status));
    case ATTN_ERROR_LOAD:
      return fail(board, ATTN_ERROR_LOAD, "step %llu abandoned: %s", (unsigned long long)result->step_id,
                  board->reset_text.empty() ? "board reset detected" : board->reset_text.c_str());
    default:
      return fail(board, result->error, "step %llu answered with a malformed result or ERROR status %u",
                  (unsigned long long)result->step_id, unsigned(result->status));
  }
}

size_t attn_steps_outstanding(const attn_board* board) {
  return board ? board->steps.size() + board->completed.size() : 0;
}

}
