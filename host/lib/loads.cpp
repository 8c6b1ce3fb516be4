#include "board.h"

#include <algorithm>
#include <cstdio>

namespace attn_host {

static void set_load_failure(attn_board* board, attn_result result, const char* text) {
  if (board->load_failure != ATTN_OK) return;
  board->load_failure = result;
  board->load_failure_text = text;
}

static uint32_t last_sent(const attn_board* board) { return board->next_sequence - 1; }

void advance_acknowledged(attn_board* board, uint32_t acknowledged) {
  if (!serial_after(acknowledged, board->acknowledged)) return;
  if (serial_after(acknowledged, last_sent(board))) return;
  board->acknowledged = acknowledged;
  board->load_progress = true;
  board->progress_at = now(board);
  while (!board->loads.empty() && !serial_after(board->loads.front().sequence, acknowledged))
    board->loads.pop_front();
}

// after a reset the handle's sequences no longer match the board, so everything outstanding fails
void detect_board_reset(attn_board* board, const std::string& text) {
  if (board->board_reset) return;
  board->board_reset = true;
  board->reset_text = text + "; open the board again, write its banks and load the cache again";
  board->load_failure = ATTN_OK;
  set_load_failure(board, ATTN_ERROR_LOAD, board->reset_text.c_str());
  board->loads.clear();
  fail_all_steps(board, ATTN_ERROR_LOAD);
  board->error = board->reset_text;
}

bool has_reset_count(const attn_board* board) { return (board->version >> 8 & 0xFF) >= 4; }

// the handle stops trusting the pages loaded so far, and the next load begins a new reload
void detect_cache_loss(attn_board* board, const std::string& text) {
  board->cache_lost = true;
  ++board->cache_loss_events;
  board->cache_declared = false;
  board->reload_open = false;
  board->loss_unreported = true;
  board->cache_lost_text =
      text + "; load every page that the steps read again, then call attn_declare_cache_valid";
  board->error = board->cache_lost_text;
}

constexpr double LOAD_RESET_CHECK_S = 1e-3;

// Each field of RESET_COUNT counts modulo 2^16. A field that seems to move back belongs to a late
// reply older than the one already seen, so only forward moves are taken.
void note_reset_count(attn_board* board, uint32_t value) {
  board->reset_count_time = now(board);
  if (!board->reset_count_known) {
    board->reset_count_known = true;
    board->reset_count = value;
    return;
  }
  uint32_t seen = board->reset_count;
  const uint32_t losses_mask = ATTN_RESET_COUNT_KEY_CACHE_LOSSES_MASK, cores_mask = ATTN_RESET_COUNT_CORE_RESETS_MASK;
  uint16_t losses = uint16_t(value - seen);
  uint16_t cores = uint16_t((value >> ATTN_RESET_COUNT_CORE_RESETS_SHIFT) - (seen >> ATTN_RESET_COUNT_CORE_RESETS_SHIFT));
  bool losses_moved = losses != 0 && losses < 0x8000;
  bool cores_moved = cores != 0 && cores < 0x8000;
  if (losses_moved) board->reset_count = (board->reset_count & ~losses_mask) | (value & losses_mask);
  if (cores_moved) board->reset_count = (board->reset_count & ~cores_mask) | (value & cores_mask);

  char text[320];
  if (cores_moved) {
    std::snprintf(text, sizeof text,
                  "board reset detected: RESET_COUNT reads 0x%08X after 0x%08X, so the core was reset %u time(s)%s "
                  "under this handle; %zu loads and %zu steps were outstanding",
                  unsigned(value), unsigned(seen), unsigned(cores),
                  losses_moved ? " and the key cache lost with it" : "", board->loads.size(), board->steps.size());
    detect_board_reset(board, text);
  } else if (losses_moved) {
    std::snprintf(text, sizeof text,
                  "key cache lost: RESET_COUNT reads 0x%08X after 0x%08X, so the key cache was lost %u time(s) "
                  "(a PLL B lock loss) while the core ran on",
                  unsigned(value), unsigned(seen), unsigned(losses));
    detect_cache_loss(board, text);
  }
}

// one STATUS reply, waiting out a dropped link up to ready_timeout_s for the calls that the resend rule serves
attn_result status_exchange(attn_board* board, std::vector<uint32_t>& reply, bool wait_for_link) {
  attn_result result = ATTN_OK;
  if (wait_for_link) {
    double deadline = now(board) + board->options.ready_timeout_s;
    for (;;) {
      result = request_once(board, ATTN_OP_STATUS, {}, 4, reply);
      if (result != ATTN_ERROR_TIMEOUT) break;
      if (now(board) >= deadline)
        return fail(board, ATTN_ERROR_TIMEOUT, "no STATUS reply from %s within %g s", board->peer.c_str(),
                    board->options.ready_timeout_s);
    }
  } else {
    result = request(board, ATTN_OP_STATUS, {}, 4, reply);
  }
  if (result != ATTN_OK) return result;
  if (has_reset_count(board) && reply.size() <= ATTN_REPLY_STATUS_RESET_COUNT)
    return fail(board, ATTN_ERROR_VERSION,
                "the board reports VERSION %u.%u.%u but answers STATUS with %zu words, without RESET_COUNT in "
                "word 5, which VERSION 1.4 added",
                unsigned(board->version >> 16), unsigned(board->version >> 8 & 0xFF), unsigned(board->version & 0xFF),
                reply.size());
  return ATTN_OK;
}

// every call that talks to the board first learns whether the board was reset since the previous call
attn_result check_resets(attn_board* board, bool wait_for_link) {
  if (!has_reset_count(board) || board->board_reset) return ATTN_OK;
  uint64_t events = board->cache_loss_events;
  std::vector<uint32_t> reply;
  attn_result result = status_exchange(board, reply, wait_for_link);
  if (result != ATTN_OK) return result;
  if (board->board_reset) return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());
  if (board->cache_loss_events != events) {
    board->loss_unreported = false;
    return fail(board, ATTN_ERROR_CACHE_LOST, "%s", board->cache_lost_text.c_str());
  }
  return ATTN_OK;
}

// a board whose sequences fall outside what this handle has seen was reset under it
bool sequences_plausible(attn_board* board, uint32_t acknowledged, uint32_t expected) {
  if (board->board_reset) return false;
  uint32_t span = last_sent(board) - board->acknowledged;
  uint32_t acknowledged_offset = acknowledged - board->acknowledged;
  uint32_t expected_offset = expected - board->acknowledged;
  if (acknowledged_offset <= span && expected_offset >= 1 && expected_offset <= span + 1) return true;

  char text[320];
  std::snprintf(text, sizeof text,
                "board reset detected: the board has acknowledged load %u and expects %u, but this handle saw %u "
                "acknowledged and sent up to %u; %zu loads and %zu steps were outstanding",
                unsigned(acknowledged), unsigned(expected), unsigned(board->acknowledged), unsigned(last_sent(board)),
                board->loads.size(), board->steps.size());
  detect_board_reset(board, text);
  return false;
}

void dispatch_load_ack(attn_board* board, const std::vector<uint32_t>& words) {
  uint16_t tag = uint16_t(words[0] >> 16);
  auto owner = board->tags.find(tag);
  if (owner == board->tags.end() || owner->second.use != Use::load || words.size() < 4) {
    ++board->ignored_replies;
    return;
  }
  TagOwner copy = owner->second;
  release_tag(board, tag);

  uint32_t acknowledged = words[1], expected = words[2], status = words[3];
  if (status == ATTN_LOAD_STATUS_MALFORMED) {
    char text[160];
    std::snprintf(text, sizeof text, "load %u answered as malformed (LOAD_ACK status 3)", unsigned(copy.item));
    set_load_failure(board, ATTN_ERROR_LOAD, text);
    return;
  }
  if (!sequences_plausible(board, acknowledged, expected)) return;
  advance_acknowledged(board, acknowledged);

  // an earlier load was lost; copies sent before the latest resend only repeat that news
  if (status == ATTN_LOAD_STATUS_OUT_OF_ORDER && copy.round == board->load_round && !board->loads.empty())
    board->resend_needed = true;
}

// recovery first waits for the board to answer at all, up to ready_timeout_s
attn_result recovery_status(attn_board* board, std::vector<uint32_t>& reply, const std::vector<CoveredStep>* coverage) {
  double deadline = now(board) + board->options.ready_timeout_s;
  for (;;) {
    attn_result result = request_once(board, ATTN_OP_STATUS, {}, 4, reply, coverage);
    if (result == ATTN_OK && (reply[3] & ATTN_REPLY_STATUS_ENGINES_LINK_UP)) return ATTN_OK;
    if (result != ATTN_OK && result != ATTN_ERROR_TIMEOUT) return result;
    if (now(board) >= deadline)
      return fail(board, ATTN_ERROR_TIMEOUT, "no STATUS with the link up from %s within %g s", board->peer.c_str(),
                  board->options.ready_timeout_s);
    double pause = now(board) + 0.001;
    while (now(board) < pause) {
      result = wait_slice(board, pause);
      if (result != ATTN_OK) return result;
    }
  }
}

static attn_result send_load(attn_board* board, Load& load) {
  uint16_t tag = take_tag(board, Use::load, load.sequence);
  board->tags[tag].round = board->load_round;
  load.words[0] = ATTN_OP_KEY_LOAD | uint32_t(tag) << 16;
  attn_result result = send_words(board, load.words);
  if (result != ATTN_OK) release_tag(board, tag);
  return result;
}

// the resend rule: learn the board's sequences, then send every load after the acknowledged one again, once
attn_result resend_loads(attn_board* board) {
  if (board->loads.empty()) return ATTN_OK;
  std::vector<uint32_t> reply;
  attn_result result = recovery_status(board, reply, nullptr);
  if (result != ATTN_OK && result != ATTN_ERROR_TIMEOUT) return result;
  if (board->load_failure != ATTN_OK || board->loads.empty()) return ATTN_OK;
  bool answered = result == ATTN_OK;
  if (answered) {
    if (!sequences_plausible(board, reply[1], reply[2])) return ATTN_OK;
    advance_acknowledged(board, reply[1]);
    if (board->loads.empty()) return ATTN_OK;
  }

  if (board->load_progress)
    board->rounds_without_progress = 0;
  else
    ++board->rounds_without_progress;
  board->load_progress = false;
  board->progress_at = now(board);
  if (board->rounds_without_progress > board->options.retries) {
    char text[240];
    std::snprintf(text, sizeof text, "load %u not acknowledged after %d resend rounds without progress%s%s",
                  unsigned(board->loads.front().sequence), board->options.retries, answered ? "" : ": ",
                  answered ? "" : board->error.c_str());
    set_load_failure(board, ATTN_ERROR_LOAD, text);
    return ATTN_OK;
  }
  if (!answered) return ATTN_OK;

  ++board->load_round;
  for (Load& load : board->loads) {
    result = send_load(board, load);
    if (result != ATTN_OK) return result;
  }
  return ATTN_OK;
}

// a load of the whole page replaces the page's largest scale, a partial one can only raise it
static void note_page_scales(attn_board* board, uint32_t key, uint32_t keys, const uint8_t* records) {
  float largest = 0;
  for (uint32_t k = 0; k < keys; ++k)
    for (int group = 0; group < 2; ++group) {
      const uint8_t* scale = records + 36 * size_t(k) + 32 + 2 * group;
      largest = std::max(largest, float(scale_magnitude(uint16_t(scale[0] | scale[1] << 8))));
    }
  float& page = board->page_scales[key / ATTN_PAGE_KEYS];
  page = key % ATTN_PAGE_KEYS == 0 && keys == ATTN_PAGE_KEYS ? largest : std::max(page, largest);
}

static attn_result report_load_failure(attn_board* board) {
  return fail(board, board->load_failure, "%s", board->load_failure_text.c_str());
}

}

using namespace attn_host;

extern "C" {

attn_result attn_load_records(attn_board* board, uint32_t first_key, uint32_t count, const uint8_t* records) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  if (count == 0 || !records) return fail(board, ATTN_ERROR_ARGUMENT, "no records given");
  const uint64_t key_limit = uint64_t(ATTN_CONTEXT_KEYS) * ATTN_PAGE_KEYS;
  if (uint64_t(first_key) + count > key_limit)
    return fail(board, ATTN_ERROR_ARGUMENT, "keys %u to %llu lie beyond the last key of the cache (%llu)",
                unsigned(first_key), (unsigned long long)(uint64_t(first_key) + count - 1),
                (unsigned long long)(key_limit - 1));
  if (board->load_failure != ATTN_OK) return report_load_failure(board);
  begin_call(board);
  // A STATUS round trip before every load would halve the load rate at one page a call, so a load
  // checks only when no RESET_COUNT was seen for LOAD_RESET_CHECK_S. A reset in between is still
  // seen by the sequences of the loads and by the declaration's own check.
  if (board->reset_count_time < 0 || now(board) - board->reset_count_time >= LOAD_RESET_CHECK_S) {
    attn_result checked = check_resets(board, true);
    if (checked != ATTN_OK) return checked;
  }
  if (!board->reload_open) {
    board->reload_open = true;
    board->reload_losses = board->reset_count & ATTN_RESET_COUNT_KEY_CACHE_LOSSES_MASK;
  }

  uint32_t key = first_key, remaining = count;
  const uint8_t* record = records;
  while (remaining > 0) {
    while (board->loads.size() >= board->options.load_window) {
      attn_result result = wait_slice(board, now(board) + 0.01);
      if (result == ATTN_OK) result = service(board);
      if (result != ATTN_OK) return result;
      if (board->load_failure != ATTN_OK) return report_load_failure(board);
    }

    uint32_t slot = key % ATTN_PAGE_KEYS;
    uint32_t keys = ATTN_PAGE_KEYS - slot < remaining ? ATTN_PAGE_KEYS - slot : remaining;
    Load load{board->next_sequence, std::vector<uint32_t>(4 + 9 * size_t(keys))};
    load.words[1] = load.sequence;
    load.words[2] = key;
    load.words[3] = keys;
    for (size_t word = 0; word < 9 * size_t(keys); ++word, record += 4)
      load.words[4 + word] = uint32_t(record[0]) | uint32_t(record[1]) << 8 | uint32_t(record[2]) << 16 |
                             uint32_t(record[3]) << 24;

    ++board->next_sequence;
    if (board->loads.empty()) board->progress_at = now(board);
    board->page_sequences[key / ATTN_PAGE_KEYS] = load.sequence;
    note_page_scales(board, key, keys, record - 36 * size_t(keys));
    board->loads.push_back(load);
    attn_result result = send_load(board, board->loads.back());
    if (result != ATTN_OK) return result;
    key += keys;
    remaining -= keys;
  }

  // take whatever replies are already waiting so that the caller's next check is current
  attn_result result = wait_slice(board, now(board));
  if (result == ATTN_OK) result = service(board);
  return result;
}

attn_result attn_load_flush(attn_board* board) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  if (board->load_failure == ATTN_OK) {
    attn_result checked = check_resets(board, true);
    if (checked != ATTN_OK) return checked;
  }
  return flush_loads(board);
}

}

namespace attn_host {

attn_result flush_loads(attn_board* board) {
  while (!board->loads.empty() && board->load_failure == ATTN_OK) {
    attn_result result = wait_slice(board, now(board) + 0.01);
    if (result == ATTN_OK) result = service(board);
    if (result != ATTN_OK) return result;
  }
  if (board->load_failure != ATTN_OK) return report_load_failure(board);
  return ATTN_OK;
}

}

extern "C" {

attn_result attn_resume_loads(attn_board* board) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  if (board->board_reset) return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());
  begin_call(board);
  attn_result checked = check_resets(board, true);
  if (checked != ATTN_OK) return checked;
  board->load_failure = ATTN_OK;
  board->load_failure_text.clear();
  board->rounds_without_progress = 0;
  board->load_progress = false;
  board->in_service = true;
  attn_result result = resend_loads(board);
  board->in_service = false;
  if (result != ATTN_OK) return result;
  if (board->load_failure != ATTN_OK) return report_load_failure(board);
  return ATTN_OK;
}

uint32_t attn_last_sequence(const attn_board* board) { return board ? board->next_sequence - 1 : 0; }

uint32_t attn_acknowledged_sequence(const attn_board* board) { return board ? board->acknowledged : 0; }

uint32_t attn_pages_sequence(const attn_board* board, uint32_t base_page, uint32_t pages) {
  if (!board) return 0;
  uint32_t latest = board->page_sequences.empty() ? 0 : board->page_sequences[0];
  bool first = true;
  for (uint64_t page = base_page; page < uint64_t(base_page) + pages && page < board->page_sequences.size(); ++page) {
    uint32_t sequence = board->page_sequences[size_t(page)];
    if (first || serial_after(sequence, latest)) latest = sequence;
    first = false;
  }
  return first ? board->next_sequence - 1 : latest;
}

}
