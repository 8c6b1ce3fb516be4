#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "attn_host.h"

namespace attn_host {

enum class Use { command, load, step };

struct TagOwner {
  Use use;
  uint64_t item;
  uint64_t serial;
  unsigned round;
  bool stale;
};

struct Load {
  uint32_t sequence;
  std::vector<uint32_t> words;
};

struct Step {
  uint64_t id;
  int engine;
  int bank;
  uint32_t key_count;
  std::vector<uint32_t> words;
  uint16_t tag;
  uint64_t serial;
  double deadline;
  int timeouts;
  bool stale;
  bool proven_idle;
};

struct CoveredStep {
  uint64_t step_id;
  uint16_t tag;
};

struct PendingCommand {
  bool active = false;
  bool replied = false;
  uint16_t tag = 0;
  std::vector<uint32_t> reply;
};

bool serial_after(uint32_t a, uint32_t b);
double now(const attn_board* board);
double wall_seconds();
void begin_call(attn_board* board);

}

struct attn_board {
  int socket = -1;
  attn_options options{};
  std::string peer;
  std::string error;
  uint32_t version = 0;
  bool refused = false;
  bool in_service = false;
  double wall_start = 0;
  uint32_t step_timeout_cycles = 0;

  // tags
  uint16_t next_tag = 0;
  uint64_t next_serial = 1;
  std::map<uint16_t, attn_host::TagOwner> tags;
  attn_host::PendingCommand command;
  std::map<uint16_t, std::vector<attn_host::CoveredStep>> status_coverage;
  uint64_t ignored_replies = 0;

  // loads
  uint32_t next_sequence = 1;
  uint32_t acknowledged = 0;
  std::vector<uint32_t> page_sequences;
  std::deque<attn_host::Load> loads;
  double progress_at = 0;
  unsigned load_round = 0;
  int rounds_without_progress = 0;
  bool load_progress = false;
  bool resend_needed = false;
  attn_result load_failure = ATTN_OK;
  std::string load_failure_text;

  // steps
  uint64_t next_step_id = 1;
  std::map<uint64_t, attn_host::Step> steps;
  std::deque<attn_step_result> completed;

  // what this handle set on the board, and whether the board was reset under it
  bool key_fraction_known[2] = {false, false};
  int key_fraction[2] = {0, 0};
  uint32_t increments_written[2] = {0, 0};
  uint32_t settings_written[2] = {0, 0};
  double reset_count_time = -1.0;
  bool loss_unreported = false;
  bool cache_declared = false;
  bool board_reset = false;
  std::string reset_text;

  // RESET_COUNT as last seen, and its key cache losses when the reload under way began
  bool reset_count_known = false;
  uint32_t reset_count = 0;
  bool reload_open = false;
  uint32_t reload_losses = 0;
  bool cache_lost = false;
  uint64_t cache_loss_events = 0;
  std::string cache_lost_text;

  // largest key scale magnitude loaded into each page, and the numerics warnings kept
  std::vector<float> page_scales;
  std::deque<attn_numerics_warning> numerics_warnings;
  std::string numerics_findings[2];
};

namespace attn_host {

attn_result fail(attn_board* board, attn_result result, const char* format, ...)
    __attribute__((format(printf, 3, 4)));

uint16_t take_tag(attn_board* board, Use use, uint64_t item);
void release_tag(attn_board* board, uint16_t tag);
attn_result send_words(attn_board* board, const std::vector<uint32_t>& words);
attn_result wait_slice(attn_board* board, double deadline);
attn_result request(attn_board* board, uint32_t opcode, const std::vector<uint32_t>& body, size_t reply_words,
                    std::vector<uint32_t>& reply, const std::vector<CoveredStep>* coverage = nullptr);
attn_result request_once(attn_board* board, uint32_t opcode, const std::vector<uint32_t>& body, size_t reply_words,
                         std::vector<uint32_t>& reply, const std::vector<CoveredStep>* coverage = nullptr);
attn_result service(attn_board* board);

void dispatch_load_ack(attn_board* board, const std::vector<uint32_t>& words);
void dispatch_step_result(attn_board* board, const std::vector<uint32_t>& words);
void apply_status_coverage(attn_board* board, uint16_t tag, const std::vector<uint32_t>& words);
void fail_tag_request(attn_board* board, const TagOwner& owner, uint16_t tag, uint32_t status);
attn_result resend_loads(attn_board* board);
attn_result check_steps(attn_board* board);
void advance_acknowledged(attn_board* board, uint32_t acknowledged);
bool sequences_plausible(attn_board* board, uint32_t acknowledged, uint32_t expected);
attn_result recovery_status(attn_board* board, std::vector<uint32_t>& reply, const std::vector<CoveredStep>* coverage);
void fail_all_steps(attn_board* board, attn_result error);
void detect_board_reset(attn_board* board, const std::string& text);
bool has_reset_count(const attn_board* board);
void note_reset_count(attn_board* board, uint32_t value);
void detect_cache_loss(attn_board* board, const std::string& text);
attn_result check_resets(attn_board* board, bool wait_for_link);
attn_result status_exchange(attn_board* board, std::vector<uint32_t>& reply, bool wait_for_link);
attn_result read_register(attn_board* board, uint32_t address, uint32_t* value);
attn_result write_register(attn_board* board, uint32_t address, uint32_t value);
attn_result flush_loads(attn_board* board);
double scale_magnitude(uint16_t bits);
void check_step_numerics(attn_board* board, const attn_step& step);

}
