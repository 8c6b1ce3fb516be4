#include "board.h"

#include <arpa/inet.h>
#include <cerrno>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <ctime>
#include <netinet/in.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

namespace attn_host {

// text of the last attn_open that failed before a handle existed
static thread_local std::string open_error;

bool serial_after(uint32_t a, uint32_t b) {
  uint32_t difference = a - b;
  return difference >= 1 && difference <= 0x7FFFFFFFu;
}

double wall_seconds() {
  timespec time{};
  clock_gettime(CLOCK_MONOTONIC, &time);
  return double(time.tv_sec) + time.tv_nsec * 1e-9;
}

double now(const attn_board* board) {
  if (board->options.clock) return board->options.clock(board->options.clock_context);
  return wall_seconds();
}

void begin_call(attn_board* board) { board->wall_start = wall_seconds(); }

attn_result fail(attn_board* board, attn_result result, const char* format, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, format);
  std::vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  board->error = text;
  return result;
}

uint16_t take_tag(attn_board* board, Use use, uint64_t item) {
  // every tag may be owned only if 65,536 requests are stale, which the callers never reach
  while (board->tags.count(board->next_tag)) ++board->next_tag;
  uint16_t tag = board->next_tag++;
  board->tags[tag] = TagOwner{use, item, board->next_serial++, 0, false};
  return tag;
}

void release_tag(attn_board* board, uint16_t tag) {
  board->tags.erase(tag);
  board->status_coverage.erase(tag);
}

attn_result send_words(attn_board* board, const std::vector<uint32_t>& words) {
  std::vector<uint8_t> bytes(words.size() * 4);
  for (size_t index = 0; index < words.size(); ++index)
    for (int lane = 0; lane < 4; ++lane) bytes[4 * index + lane] = uint8_t(words[index] >> (8 * lane));

  for (;;) {
    ssize_t sent = ::send(board->socket, bytes.data(), bytes.size(), 0);
    if (sent == ssize_t(bytes.size())) return ATTN_OK;
    if (sent < 0 && errno == EINTR) continue;

    // a refused datagram is a lost one, recovered like any other loss
    if (sent < 0 && errno == ECONNREFUSED) {
      board->refused = true;
      return ATTN_OK;
    }
    return fail(board, ATTN_ERROR_SOCKET, "send to %s failed: %s", board->peer.c_str(),
                sent < 0 ? std::strerror(errno) : "short datagram");
  }
}

static void dispatch_command_reply(attn_board* board, const std::vector<uint32_t>& words) {
  uint32_t opcode = words[0] & 0xFF;
  uint16_t tag = uint16_t(words[0] >> 16);
  auto owner = board->tags.find(tag);
  if (owner == board->tags.end()) {
    ++board->ignored_replies;
    return;
  }

  if (owner->second.use != Use::command) {
    if (opcode == ATTN_OP_ERROR)
      fail_tag_request(board, owner->second, tag, words.size() > 1 ? words[1] : 0);
    else
      ++board->ignored_replies;
    return;
  }

  if (opcode == (ATTN_OP_STATUS | ATTN_OP_REPLY) && words.size() >= 4) {
    if (sequences_plausible(board, words[1], words[2])) apply_status_coverage(board, tag, words);
    if (has_reset_count(board) && words.size() > ATTN_REPLY_STATUS_RESET_COUNT)
      note_reset_count(board, words[ATTN_REPLY_STATUS_RESET_COUNT]);
  }

  // the port answers commands in the order received, so older stale commands can no longer answer
  uint64_t serial = owner->second.serial;
  for (auto other = board->tags.begin(); other != board->tags.end();) {
    if (other->second.use == Use::command && other->second.stale && other->second.serial < serial)
      other = board->tags.erase(other);
    else
      ++other;
  }

  if (board->command.active && board->command.tag == tag) {
    board->command.replied = true;
    board->command.reply = words;
  }
  release_tag(board, tag);
}

static void dispatch(attn_board* board, const std::vector<uint32_t>& words) {
  uint32_t opcode = words[0] & 0xFF;
  if (opcode == (ATTN_OP_KEY_LOAD | ATTN_OP_REPLY))
    dispatch_load_ack(board, words);
  else if (opcode == (ATTN_OP_QUERY_STEP | ATTN_OP_REPLY))
    dispatch_step_result(board, words);
  else if (opcode == (ATTN_OP_REG_WRITE | ATTN_OP_REPLY) || opcode == (ATTN_OP_REG_READ | ATTN_OP_REPLY) ||
           opcode == (ATTN_OP_STATUS | ATTN_OP_REPLY) || opcode == ATTN_OP_ERROR)
    dispatch_command_reply(board, words);
  else
    ++board->ignored_replies;
}

static attn_result receive_all(attn_board* board) {
  uint8_t buffer[2048];
  for (;;) {
    ssize_t length = ::recv(board->socket, buffer, sizeof buffer, MSG_DONTWAIT);
    if (length < 0) {
      if (errno == EAGAIN || errno == EWOULDBLOCK) return ATTN_OK;
      if (errno == EINTR) continue;
      if (errno == ECONNREFUSED) {
        board->refused = true;
        continue;
      }
      return fail(board, ATTN_ERROR_SOCKET, "receive from %s failed: %s", board->peer.c_str(), std::strerror(errno));
    }
    if (length < 4 || length % 4 != 0) {
      ++board->ignored_replies;
      continue;
    }
    std::vector<uint32_t> words(size_t(length) / 4);
    for (size_t index = 0; index < words.size(); ++index)
      words[index] = uint32_t(buffer[4 * index]) | uint32_t(buffer[4 * index + 1]) << 8 |
                     uint32_t(buffer[4 * index + 2]) << 16 | uint32_t(buffer[4 * index + 3]) << 24;
    dispatch(board, words);
  }
}

// poll for at most 10 ms of wall time, then the caller reads its clock again
attn_result wait_slice(attn_board* board, double deadline) {
  int milliseconds = 10;
  if (!board->options.clock) {
    double remaining = deadline - wall_seconds();
    if (remaining < 0.010) milliseconds = remaining > 0 ? int(std::ceil(remaining * 1000)) : 0;
  }
  pollfd descriptor{board->socket, POLLIN, 0};
  int ready = ::poll(&descriptor, 1, milliseconds);
  if (ready < 0 && errno != EINTR)
    return fail(board, ATTN_ERROR_SOCKET, "poll failed: %s", std::strerror(errno));
  attn_result result = receive_all(board);
  if (result != ATTN_OK) return result;
  if (board->options.clock && now(board) < 0) return fail(board, ATTN_ERROR_SOCKET, "the clock callback failed");
  if (board->options.wall_limit_s > 0 && wall_seconds() - board->wall_start > board->options.wall_limit_s)
    return fail(board, ATTN_ERROR_TIMEOUT, "wall-clock limit of %g s reached while waiting on %s",
                board->options.wall_limit_s, board->peer.c_str());
  return ATTN_OK;
}

attn_result request_once(attn_board* board, uint32_t opcode, const std::vector<uint32_t>& body, size_t reply_words,
                         std::vector<uint32_t>& reply, const std::vector<CoveredStep>* coverage) {
  attn_options saved = board->options;
  board->options.retries = 0;
  attn_result result = request(board, opcode, body, reply_words, reply, coverage);
  board->options.retries = saved.retries;
  return result;
}

attn_result request(attn_board* board, uint32_t opcode, const std::vector<uint32_t>& body, size_t reply_words,
                    std::vector<uint32_t>& reply, const std::vector<CoveredStep>* coverage) {
  int attempts = board->options.retries < 0 ? 1 : board->options.retries + 1;
  for (int attempt = 0; attempt < attempts; ++attempt) {
    uint16_t tag = take_tag(board, Use::command, 0);
    if (coverage && !coverage->empty()) board->status_coverage[tag] = *coverage;
    std::vector<uint32_t> words;
    words.reserve(body.size() + 1);
    words.push_back(opcode | uint32_t(tag) << 16);
    words.insert(words.end(), body.begin(), body.end());

    board->command = PendingCommand{true, false, tag, {}};
    attn_result sent = send_words(board, words);
    if (sent != ATTN_OK) {
      board->command.active = false;
      release_tag(board, tag);
      return sent;
    }

    double deadline = now(board) + board->options.reply_timeout_s;
    while (!board->command.replied && now(board) < deadline) {
      attn_result waited = wait_slice(board, deadline);
      if (waited != ATTN_OK) {
        board->command.active = false;
        return waited;
      }
    }
    board->command.active = false;

    if (board->command.replied) {
      reply = board->command.reply;
      uint32_t replied = reply[0] & 0xFF;
      if (replied == ATTN_OP_ERROR)
        return fail(board, ATTN_ERROR_REPLY, "opcode 0x%02X answered with ERROR status %u", unsigned(opcode),
                    reply.size() > 1 ? unsigned(reply[1]) : 0u);
      if (replied != (opcode | ATTN_OP_REPLY) || reply.size() < reply_words)
        return fail(board, ATTN_ERROR_REPLY, "opcode 0x%02X answered with opcode 0x%02X and %zu words",
                    unsigned(opcode), unsigned(replied), reply.size());
      return ATTN_OK;
    }

    // the reply may still come, so the tag stays owned until a later command is answered
    auto owner = board->tags.find(tag);
    if (owner != board->tags.end()) owner->second.stale = true;
  }
  return fail(board, ATTN_ERROR_TIMEOUT, "no reply from %s to opcode 0x%02X after %d attempts of %g s%s",
              board->peer.c_str(), unsigned(opcode), attempts, board->options.reply_timeout_s,
              board->refused ? " (datagrams refused: nothing listens at that port)" : "");
}

void fail_tag_request(attn_board* board, const TagOwner& owner, uint16_t tag, uint32_t status) {
  if (owner.use == Use::load) {
    if (board->load_failure == ATTN_OK) {
      board->load_failure = ATTN_ERROR_REPLY;
      char text[160];
      std::snprintf(text, sizeof text, "load %u answered with ERROR status %u", unsigned(owner.item),
                    unsigned(status));
      board->load_failure_text = text;
    }
    release_tag(board, tag);
    return;
  }

  auto step = board->steps.find(owner.item);
  release_tag(board, tag);
  if (step == board->steps.end() || step->second.tag != tag) return;
  attn_step_result result{};
  result.step_id = step->second.id;
  result.tag = tag;
  result.engine = step->second.engine;
  result.error = ATTN_ERROR_REPLY;
  result.status = status;
  board->completed.push_back(result);
  board->steps.erase(step);
}

// timers and resends, run only from the outer waits so that a STATUS request inside never nests
attn_result service(attn_board* board) {
  if (board->in_service) return ATTN_OK;
  board->in_service = true;
  attn_result result = ATTN_OK;

  if (!board->loads.empty() && board->load_failure == ATTN_OK &&
      now(board) >= board->progress_at + board->options.reply_timeout_s)
    board->resend_needed = true;
  if (board->resend_needed && board->load_failure == ATTN_OK) result = resend_loads(board);
  board->resend_needed = false;

  if (result == ATTN_OK) result = check_steps(board);
  board->in_service = false;
  return result;
}

}

using namespace attn_host;

extern "C" {

void attn_default_options(attn_options* options) {
  if (!options) return;
  options->reply_timeout_s = 0.2;
  options->retries = 5;
  options->step_timeout_s = 5;
  options->ready_timeout_s = 5;
  options->load_window = 6;
  options->local_port = 0;
  options->clock = nullptr;
  options->clock_context = nullptr;
  options->wall_limit_s = 0;
}

const char* attn_result_text(attn_result result) {
  switch (result) {
    case ATTN_OK: return "ok";
    case ATTN_ERROR_ARGUMENT: return "bad argument";
    case ATTN_ERROR_SOCKET: return "socket error";
    case ATTN_ERROR_TIMEOUT: return "time-out";
    case ATTN_ERROR_VERSION: return "unsupported board or version";
    case ATTN_ERROR_BANK_IN_USE: return "bank in use";
    case ATTN_ERROR_NO_REGISTER: return "no such register";
    case ATTN_ERROR_PORT_BUSY: return "port busy";
    case ATTN_ERROR_REPLY: return "error reply";
    case ATTN_ERROR_LOAD: return "load failed";
    case ATTN_ERROR_STEP_REJECTED: return "step rejected";
    case ATTN_ERROR_FILE: return "file error";
    case ATTN_ERROR_MISMATCH: return "mismatch";
    case ATTN_ERROR_CACHE_LOST: return "key cache lost";
  }
  return "unknown result";
}

const char* attn_last_error(const attn_board* board) {
  return board ? board->error.c_str() : open_error.c_str();
}

attn_result attn_open(const char* address, uint16_t port, const attn_options* options, attn_board** board) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  *board = nullptr;
  open_error.clear();

  sockaddr_in peer{};
  peer.sin_family = AF_INET;
  peer.sin_port = htons(port);
  if (!address || port == 0 || inet_pton(AF_INET, address, &peer.sin_addr) != 1) {
    open_error = "board address must be a dotted IPv4 address and a port from 1 to 65535";
    return ATTN_ERROR_ARGUMENT;
  }

  attn_board* handle = new attn_board;
  if (options)
    handle->options = *options;
  else
    attn_default_options(&handle->options);
  if (handle->options.load_window == 0) handle->options.load_window = 1;
  begin_call(handle);
  handle->peer = std::string(address) + ":" + std::to_string(port);

  // start the tags away from those of an earlier handle whose late replies may still arrive
  handle->next_tag = uint16_t(wall_seconds() * 1e6) ^ uint16_t(getpid());

  attn_result result = ATTN_OK;
  handle->socket = ::socket(AF_INET, SOCK_DGRAM, 0);
  if (handle->socket < 0) {
    result = fail(handle, ATTN_ERROR_SOCKET, "socket: %s", std::strerror(errno));
  } else {
    sockaddr_in local{};
    local.sin_family = AF_INET;
    local.sin_port = htons(handle->options.local_port);
    local.sin_addr.s_addr = htonl(INADDR_ANY);
    if (::bind(handle->socket, reinterpret_cast<sockaddr*>(&local), sizeof local) != 0)
      result = fail(handle, ATTN_ERROR_SOCKET, "bind to local port %u: %s", unsigned(handle->options.local_port),
                    std::strerror(errno));
    else if (::connect(handle->socket, reinterpret_cast<sockaddr*>(&peer), sizeof peer) != 0)
      result = fail(handle, ATTN_ERROR_SOCKET, "connect to %s: %s", handle->peer.c_str(), std::strerror(errno));
  }

  uint32_t identity = 0, expected = 0;
  if (result == ATTN_OK) result = read_register(handle, ATTN_REG_ID, &identity);
  if (result == ATTN_OK && identity != ATTN_ID_VALUE)
    result = fail(handle, ATTN_ERROR_VERSION, "ID reads 0x%08X, not 0x%08X", unsigned(identity),
                  unsigned(ATTN_ID_VALUE));
  if (result == ATTN_OK) result = read_register(handle, ATTN_REG_VERSION, &handle->version);
  if (result == ATTN_OK && handle->version >> 16 != ATTN_HOST_MAJOR)
    result = fail(handle, ATTN_ERROR_VERSION, "VERSION %u.%u.%u has a major version other than %d",
                  unsigned(handle->version >> 16), unsigned(handle->version >> 8 & 0xFF),
                  unsigned(handle->version & 0xFF), ATTN_HOST_MAJOR);
  if (result == ATTN_OK) result = read_register(handle, ATTN_REG_STEP_TIMEOUT, &handle->step_timeout_cycles);
  if (result == ATTN_OK) result = read_register(handle, ATTN_REG_LOAD_EXPECTED, &expected);
  if (result == ATTN_OK) {
    handle->next_sequence = expected;
    handle->acknowledged = expected - 1;
    handle->page_sequences.assign(ATTN_CONTEXT_KEYS, expected - 1);
    handle->page_scales.assign(ATTN_CONTEXT_KEYS, 0.0f);
  }

  // the first STATUS reply sets the RESET_COUNT that later calls compare with
  std::vector<uint32_t> reply;
  if (result == ATTN_OK && has_reset_count(handle)) result = status_exchange(handle, reply, false);
  if (result == ATTN_OK && handle->board_reset) result = fail(handle, ATTN_ERROR_LOAD, "%s", handle->reset_text.c_str());

  if (result != ATTN_OK) {
    open_error = handle->error;
    attn_close(handle);
    return result;
  }
  *board = handle;
  return ATTN_OK;
}

void attn_close(attn_board* board) {
  if (!board) return;
  if (board->socket >= 0) ::close(board->socket);
  delete board;
}

attn_result attn_version(attn_board* board, uint32_t* version) {
  if (!board || !version) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  attn_result result = check_resets(board, false);
  if (result == ATTN_OK) result = read_register(board, ATTN_REG_VERSION, version);
  if (result == ATTN_OK) board->version = *version;
  return result;
}

uint32_t attn_opened_version(const attn_board* board) { return board ? board->version : 0; }

}

double attn_clock(attn_board* board) { return board ? now(board) : -1; }
