#include "trace_command.h"

#include <cerrno>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <thread>
#include <vector>

#include "attn_host.h"
#include "attn_trace.h"

namespace {

const char* const usage_text =
  "usage: attnctl trace set --group G [--pre N] [--post N] [--sequence HEX] [--a-value W0,W1,W2,W3]\n"
  "                         [--a-mask ...] [--b-value ...] [--b-mask ...] [--auto-drain 0|1]\n"
  "       attnctl trace arm | status | stop | trigger | drain | abort\n"
  "       attnctl trace wait [--timeout SECONDS]\n"
  "       attnctl trace decode STREAM.bin [--csv OUT.csv] [--vcd OUT.vcd] [--capture N] [--drain K] [--resync]\n";

const char* const capture_states[] = {"idle", "arming", "first", "second", "post", "done", "6", "7"};
const char* const drain_states[] = {"idle", "link_wait", "link_request", "link_clear", "link_release",
                                    "send", "empty", "7"};

int usage(const char* problem) {
  if (problem) std::fprintf(stderr, "attnctl trace: %s\n", problem);
  std::fputs(usage_text, stderr);
  return 2;
}

int library_error(attn_board* board, const char* action, attn_result result) {
  std::fprintf(stderr, "attnctl trace: %s: %s: %s\n", action, attn_result_text(result), attn_last_error(board));
  return 1;
}

bool parse_number(const char* text, int base, uint64_t maximum, uint64_t& value) {
  if (!text || !*text) return false;
  char* end = nullptr;
  errno = 0;
  unsigned long long parsed = std::strtoull(text, &end, base);
  if (errno || *end || text[0] == '-' || parsed > maximum) return false;
  value = parsed;
  return true;
}

// W0 holds bits 31 to 0; words not given are zero
bool parse_words(const char* text, uint32_t words[4]) {
  std::string list = text ? text : "";
  if (list.empty()) return false;
  size_t start = 0;
  int count = 0;
  for (int w = 0; w < 4; w++) words[w] = 0;
  while (true) {
    size_t comma = list.find(',', start);
    std::string word = list.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    uint64_t value;
    if (count == 4 || !parse_number(word.c_str(), 16, 0xFFFFFFFFu, value)) return false;
    words[count++] = static_cast<uint32_t>(value);
    if (comma == std::string::npos) break;
    start = comma + 1;
  }
  return true;
}

std::string format_words(const uint32_t words[4]) {
  char text[48];
  std::snprintf(text, sizeof text, "%08x,%08x,%08x,%08x", words[0], words[1], words[2], words[3]);
  return text;
}

struct trace_registers {
  uint32_t control, status, group, pre, post, sequence, capture;
  uint32_t compare[4][4];
};

attn_result read_control(attn_board* board, uint32_t& automatic) {
  uint32_t control = 0;
  attn_result result = attn_read_register(board, ATTN_REG_TRACE_CONTROL, &control);
  automatic = control & ATTN_TRACE_CONTROL_AUTOMATIC_DRAIN;
  return result;
}

// command bits go out with the automatic drain bit as it reads back, so a command never changes it
int control_command(attn_board* board, uint32_t bits, const char* name) {
  uint32_t automatic;
  attn_result result = read_control(board, automatic);
  if (result != ATTN_OK) return library_error(board, "read TRACE_CONTROL", result);
  result = attn_write_register(board, ATTN_REG_TRACE_CONTROL, automatic | bits);
  if (result != ATTN_OK) return library_error(board, name, result);
  return 0;
}

attn_result read_status(attn_board* board, uint32_t& status) {
  return attn_read_register(board, ATTN_REG_TRACE_STATUS, &status);
}

uint32_t capture_state(uint32_t status) {
  return (status & ATTN_TRACE_STATUS_CAPTURE_STATE_MASK) >> ATTN_TRACE_STATUS_CAPTURE_STATE_SHIFT;
}

uint32_t drain_state(uint32_t status) {
  return (status & ATTN_TRACE_STATUS_DRAIN_STATE_MASK) >> ATTN_TRACE_STATUS_DRAIN_STATE_SHIFT;
}

bool capture_running(uint32_t status) {
  uint32_t state = capture_state(status);
  return state >= ATTN_TRACE_STATUS_CAPTURE_STATE_ARMING && state <= ATTN_TRACE_STATUS_CAPTURE_STATE_POST;
}

int command_set(attn_board* board, int argc, char** argv) {
  int group = -1;
  long pre = -1, post = -1, automatic = -1;
  long long sequence = -1;
  uint32_t compare[4][4];
  bool compare_given[4] = {false, false, false, false};
  const char* const compare_options[4] = {"--a-value", "--a-mask", "--b-value", "--b-mask"};

  for (int i = 2; i < argc; i++) {
    std::string option = argv[i];
    const char* value = i + 1 < argc ? argv[i + 1] : nullptr;
    uint64_t number;
    bool known = true, valid = true;
    if (option == "--group") valid = parse_number(value, 10, 7, number) && ((group = int(number)), true);
    else if (option == "--pre") valid = parse_number(value, 10, 4095, number) && ((pre = long(number)), true);
    else if (option == "--post") valid = parse_number(value, 10, 8191, number) && ((post = long(number)), true);
    else if (option == "--sequence")
      valid = parse_number(value, 16, 0xFFFFFFFFu, number) && ((sequence = (long long)number), true);
    else if (option == "--auto-drain")
      valid = parse_number(value, 10, 1, number) && ((automatic = long(number)), true);
    else {
      known = false;
      for (int c = 0; c < 4; c++)
        if (option == compare_options[c]) {
          known = true;
          valid = parse_words(value, compare[c]);
          compare_given[c] = true;
        }
    }
    if (!known) return usage(("unknown option " + option).c_str());
    if (!valid) return usage(("bad value for " + option).c_str());
    i++;
  }
  if (group < 0) return usage("trace set needs --group");

  // configuration takes effect at once, so a running capture is left alone
  uint32_t status;
  attn_result result = read_status(board, status);
  if (result != ATTN_OK) return library_error(board, "read TRACE_STATUS", result);
  if (capture_running(status)) {
    std::fprintf(stderr, "attnctl trace: a capture is running (state %s), stop it first\n",
                 capture_states[capture_state(status)]);
    return 1;
  }

  struct write {
    uint32_t address;
    uint32_t value;
    const char* name;
  };
  std::vector<write> writes;
  writes.push_back({ATTN_REG_TRACE_GROUP, uint32_t(group), "TRACE_GROUP"});
  if (pre >= 0) writes.push_back({ATTN_REG_TRACE_PRE_TRIGGER, uint32_t(pre), "TRACE_PRE_TRIGGER"});
  if (post >= 0) writes.push_back({ATTN_REG_TRACE_POST_TRIGGER, uint32_t(post), "TRACE_POST_TRIGGER"});
  if (sequence >= 0) writes.push_back({ATTN_REG_TRACE_SEQUENCE, uint32_t(sequence), "TRACE_SEQUENCE"});
  const uint32_t compare_base[4] = {ATTN_REG_TRACE_A_VALUE_0, ATTN_REG_TRACE_A_MASK_0, ATTN_REG_TRACE_B_VALUE_0,
                                    ATTN_REG_TRACE_B_MASK_0};
  for (int c = 0; c < 4; c++)
    if (compare_given[c])
      for (int w = 0; w < 4; w++) writes.push_back({compare_base[c] + 4u * w, compare[c][w], compare_options[c] + 2});
  if (automatic >= 0)
    writes.push_back({ATTN_REG_TRACE_CONTROL, automatic ? ATTN_TRACE_CONTROL_AUTOMATIC_DRAIN : 0u, "TRACE_CONTROL"});

  for (const write& item : writes) {
    result = attn_write_register(board, item.address, item.value);
    if (result != ATTN_OK) return library_error(board, (std::string("write ") + item.name).c_str(), result);
  }
  return 0;
}

int command_status(attn_board* board) {
  trace_registers values{};
  struct read {
    uint32_t address;
    uint32_t* value;
  };
  std::vector<read> reads = {{ATTN_REG_TRACE_CONTROL, &values.control},   {ATTN_REG_TRACE_STATUS, &values.status},
                             {ATTN_REG_TRACE_GROUP, &values.group},       {ATTN_REG_TRACE_PRE_TRIGGER, &values.pre},
                             {ATTN_REG_TRACE_POST_TRIGGER, &values.post}, {ATTN_REG_TRACE_SEQUENCE, &values.sequence},
                             {ATTN_REG_TRACE_CAPTURE, &values.capture}};
  const uint32_t compare_base[4] = {ATTN_REG_TRACE_A_VALUE_0, ATTN_REG_TRACE_A_MASK_0, ATTN_REG_TRACE_B_VALUE_0,
                                    ATTN_REG_TRACE_B_MASK_0};
  for (int c = 0; c < 4; c++)
    for (int w = 0; w < 4; w++) reads.push_back({compare_base[c] + 4u * w, &values.compare[c][w]});
  for (const read& item : reads) {
    attn_result result = attn_read_register(board, item.address, item.value);
    if (result != ATTN_OK) return library_error(board, "read trace registers", result);
  }

  uint32_t status = values.status;
  int group = int(values.group & ATTN_TRACE_GROUP_GROUP_MASK);
  bool triggered = values.capture & ATTN_TRACE_CAPTURE_TRIGGERED;
  std::printf("capture_state %s\n", capture_states[capture_state(status)]);
  std::printf("capture_number %u\n", (status & ATTN_TRACE_STATUS_CAPTURE_NUMBER_MASK) >> ATTN_TRACE_STATUS_CAPTURE_NUMBER_SHIFT);
  std::printf("triggered %d\n", status & ATTN_TRACE_STATUS_TRIGGERED ? 1 : 0);
  std::printf("stopped %d\n", status & ATTN_TRACE_STATUS_STOPPED ? 1 : 0);
  std::printf("entries %u\n", (values.capture & ATTN_TRACE_CAPTURE_ENTRIES_MASK) >> ATTN_TRACE_CAPTURE_ENTRIES_SHIFT);
  if (triggered)
    std::printf("trigger_index %u\n",
                (values.capture & ATTN_TRACE_CAPTURE_TRIGGER_INDEX_MASK) >> ATTN_TRACE_CAPTURE_TRIGGER_INDEX_SHIFT);
  else
    std::printf("trigger_index none\n");
  std::printf("drain_state %s\n", drain_states[drain_state(status)]);
  std::printf("drain_active %d\n", status & ATTN_TRACE_STATUS_DRAIN_ACTIVE ? 1 : 0);
  std::printf("drain_waiting %d\n", status & ATTN_TRACE_STATUS_DRAIN_WAITING ? 1 : 0);
  std::printf("automatic_drain %d\n", values.control & ATTN_TRACE_CONTROL_AUTOMATIC_DRAIN ? 1 : 0);
  std::printf("group %d %s\n", group, attn_trace_group(group)->name);
  std::printf("pre_trigger %u\n", values.pre & ATTN_TRACE_PRE_TRIGGER_COUNT_MASK);
  std::printf("post_trigger %u\n", values.post & ATTN_TRACE_POST_TRIGGER_COUNT_MASK);
  std::printf("sequence %08x\n", values.sequence);
  const char* const names[4] = {"a_value", "a_mask", "b_value", "b_mask"};
  for (int c = 0; c < 4; c++) std::printf("%s %s\n", names[c], format_words(values.compare[c]).c_str());
  return 0;
}

// Done means capture state done and no drain on two reads in a row: the first read can fall in
// the cycle between the end of a capture and the start of its automatic drain.
int command_wait(attn_board* board, int argc, char** argv) {
  double timeout = 60.0;
  for (int i = 2; i < argc; i++) {
    std::string option = argv[i];
    if (option == "--timeout" && i + 1 < argc) {
      char* end = nullptr;
      timeout = std::strtod(argv[++i], &end);
      if (*end || !(timeout > 0)) return usage("bad value for --timeout");
    } else {
      return usage(("unknown option " + option).c_str());
    }
  }

  auto start = std::chrono::steady_clock::now();
  int quiet = 0;
  uint32_t status = 0;
  while (true) {
    // the drain goes on over USB while the link is down, so a read that times out is polled again
    attn_result result = read_status(board, status);
    if (result == ATTN_ERROR_TIMEOUT) {
      std::chrono::duration<double> waited = std::chrono::steady_clock::now() - start;
      if (waited.count() <= timeout) continue;
    }
    if (result != ATTN_OK) return library_error(board, "read TRACE_STATUS", result);
    bool done = capture_state(status) == ATTN_TRACE_STATUS_CAPTURE_STATE_DONE &&
                !(status & ATTN_TRACE_STATUS_DRAIN_ACTIVE);
    quiet = done ? quiet + 1 : 0;
    if (quiet == 2) break;
    if (capture_state(status) == ATTN_TRACE_STATUS_CAPTURE_STATE_IDLE) {
      std::fprintf(stderr, "attnctl trace: no capture is armed\n");
      return 1;
    }
    std::chrono::duration<double> elapsed = std::chrono::steady_clock::now() - start;
    if (elapsed.count() > timeout) {
      std::fprintf(stderr, "attnctl trace: not done after %.1f s: capture %s, drain %s%s\n", timeout,
                   capture_states[capture_state(status)], drain_states[drain_state(status)],
                   status & ATTN_TRACE_STATUS_DRAIN_WAITING ? ", waiting for the USB side" : "");
      return 1;
    }
    std::this_thread::sleep_for(std::chrono::milliseconds(1));
  }
  std::printf("capture %u done, %s%s\n",
              (status & ATTN_TRACE_STATUS_CAPTURE_NUMBER_MASK) >> ATTN_TRACE_STATUS_CAPTURE_NUMBER_SHIFT,
              status & ATTN_TRACE_STATUS_TRIGGERED ? "triggered" : "not triggered",
              status & ATTN_TRACE_STATUS_STOPPED ? ", stopped" : "");
  return 0;
}

int command_drain(attn_board* board) {
  uint32_t status;
  attn_result result = read_status(board, status);
  if (result != ATTN_OK) return library_error(board, "read TRACE_STATUS", result);
  if (capture_state(status) != ATTN_TRACE_STATUS_CAPTURE_STATE_DONE) {
    std::fprintf(stderr, "attnctl trace: no finished capture to drain (state %s)\n",
                 capture_states[capture_state(status)]);
    return 1;
  }
  return control_command(board, ATTN_TRACE_CONTROL_DRAIN, "drain");
}

int command_arm(attn_board* board) {
  int code = control_command(board, ATTN_TRACE_CONTROL_ARM, "arm");
  if (code) return code;
  uint32_t status;
  attn_result result = read_status(board, status);
  if (result != ATTN_OK) return library_error(board, "read TRACE_STATUS", result);
  std::printf("capture %u armed\n",
              (status & ATTN_TRACE_STATUS_CAPTURE_NUMBER_MASK) >> ATTN_TRACE_STATUS_CAPTURE_NUMBER_SHIFT);
  return 0;
}

void print_drain(const attn_trace_stream* stream, size_t d) {
  const attn_trace_capture& capture = stream->captures[d];
  std::printf("drain %zu offset %zu capture %u group %d entries %u", d, capture.offset, capture.capture_number,
              capture.group, capture.entry_count);
  if (capture.triggered) std::printf(" trigger_index %u", capture.trigger_index);
  else std::printf(" trigger_index none");
  std::printf("%s%s", capture.triggered ? " triggered" : "", capture.stopped ? " stopped" : "");
  if (capture.cut)
    std::printf(" cut after %u entries and %u bytes", capture.received, capture.discarded_bytes);
  else if (capture.received)
    std::printf(" cycles %llu", static_cast<unsigned long long>(capture.entries[capture.received - 1].cycle + 1));
  if (!capture.cycles_exact) std::printf(" wrap count saturated");
  std::printf("\n");
}

int command_decode(int argc, char** argv) {
  const char* input = nullptr;
  const char* csv = nullptr;
  const char* vcd = nullptr;
  long capture_number = -1, drain_index = -1;
  unsigned flags = 0;
  for (int i = 2; i < argc; i++) {
    std::string option = argv[i];
    const char* value = i + 1 < argc ? argv[i + 1] : nullptr;
    uint64_t number;
    if (option == "--csv" && value) csv = argv[++i];
    else if (option == "--vcd" && value) vcd = argv[++i];
    else if (option == "--capture" && parse_number(value, 10, 0xFFFF, number)) capture_number = long(number), i++;
    else if (option == "--drain" && parse_number(value, 10, 0xFFFFFFFFu, number)) drain_index = long(number), i++;
    else if (option == "--resync") flags |= ATTN_TRACE_RESYNC;
    else if (option[0] != '-' && !input) input = argv[i];
    else return usage(("bad option " + option).c_str());
  }
  if (!input) return usage("trace decode needs a stream file");
  if (capture_number >= 0 && drain_index >= 0) return usage("give --capture or --drain, not both");

  attn_trace_stream* stream = nullptr;
  attn_trace_status status = attn_trace_decode_file(input, flags, &stream);
  if (!stream) {
    std::fprintf(stderr, "attnctl trace: %s: %s\n", input, attn_trace_status_text(status));
    return 1;
  }
  for (size_t d = 0; d < stream->capture_count; d++) print_drain(stream, d);
  for (size_t g = 0; g < stream->gap_count; g++)
    std::printf("gap offset %zu bytes %zu discarded\n", stream->gaps[g].offset, stream->gaps[g].length);
  if (status != ATTN_TRACE_OK) {
    std::fprintf(stderr, "attnctl trace: %s: %s at byte %zu: %s\n", input, attn_trace_status_text(status),
                 stream->error_offset, stream->error);
    attn_trace_free(stream);
    return 1;
  }

  // complete drains selected for output, in stream order
  std::vector<size_t> selected;
  for (size_t d = 0; d < stream->capture_count; d++) {
    const attn_trace_capture& capture = stream->captures[d];
    if (capture.cut) continue;
    if (capture_number >= 0 && capture.capture_number != uint32_t(capture_number)) continue;
    if (drain_index >= 0 && d != size_t(drain_index)) continue;
    selected.push_back(d);
  }
  int code = 0;
  char message[256] = "";
  if ((csv || vcd) && selected.empty()) {
    std::fprintf(stderr, "attnctl trace: %s: no complete drain selected\n", input);
    code = 1;
  }
  if (!code && csv && attn_trace_write_csv(csv, stream, selected.data(), selected.size(), message, sizeof message)) {
    std::fprintf(stderr, "attnctl trace: %s\n", message);
    code = 1;
  }
  if (!code && vcd) {
    size_t drain = selected.back();
    if (attn_trace_write_vcd(vcd, stream, drain, message, sizeof message)) {
      std::fprintf(stderr, "attnctl trace: %s\n", message);
      code = 1;
    } else if (selected.size() > 1) {
      std::printf("vcd drain %zu\n", drain);
    }
  }
  attn_trace_free(stream);
  return code;
}

}  // namespace

int trace_command_needs_board(int argc, char** argv) {
  if (argc < 2) return 0;
  std::string command = argv[1];
  return command != "decode" && command != "help" && command != "--help";
}

int trace_command(attn_board* board, int argc, char** argv) {
  if (argc < 2) return usage("no trace command");
  std::string command = argv[1];
  if (command == "help" || command == "--help") {
    std::fputs(usage_text, stdout);
    return 0;
  }
  if (command == "decode") return command_decode(argc, argv);

  if (!board) return usage(("trace " + command + " needs a board").c_str());
  if (command == "set") return command_set(board, argc, argv);
  if (command == "wait") return command_wait(board, argc, argv);
  if (argc > 2) return usage(("trace " + command + " takes no options").c_str());
  if (command == "arm") return command_arm(board);
  if (command == "status") return command_status(board);
  if (command == "stop") return control_command(board, ATTN_TRACE_CONTROL_STOP, "stop");
  if (command == "trigger") return control_command(board, ATTN_TRACE_CONTROL_SOFTWARE_TRIGGER, "trigger");
  if (command == "drain") return command_drain(board);
  if (command == "abort") return control_command(board, ATTN_TRACE_CONTROL_ABORT_DRAIN, "abort");
  return usage(("unknown trace command " + command).c_str());
}
