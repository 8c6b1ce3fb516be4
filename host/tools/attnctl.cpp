#include <cerrno>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <string>

#include "attn_host.h"
#include "commands.h"
#include "sim_clock.h"
#include "trace_command.h"

static const char* const usage_text =
    "usage: attnctl [--board ADDRESS:PORT] [--sim-clock ADDRESS:PORT] [--reply-timeout S] [--retries N]\n"
    "               [--step-timeout S] [--ready-timeout S] [--load-window N] [--wall-limit S] COMMAND ...\n"
    "commands:\n"
    "  status\n"
    "  read ADDRESS\n"
    "  write ADDRESS VALUE\n"
    "  version\n"
    "  wait-ready\n"
    "  load KEYFILE\n"
    "  run WORKFILE [--keys KEYFILE] --results OUT.csv [--trace-arm]\n"
    "  compare WORKFILE KEYFILE RESULTS.csv [--each-step]\n"
    "  generate --seed S --context N --steps M [--masked] [--origin P] --keys OUT.keys --work OUT.work\n"
    "  numerics-rule --key-scale-max X --query-max Y\n"
    "  stats [--clear]\n"
    "  import --key-array K.npy --query-array Q.npy --positions P.npy --pairing interleaved|split-half\n"
    "         (--rope-base B | --inverse-frequencies F.npy) [--key-heads A,B] [--grouping contiguous|strided]\n"
    "         [--origin O] --keys OUT.keys --work OUT.work\n"
    "  trace ...\n"
    "ATTN_BOARD and ATTN_SIM_CLOCK stand in for --board and --sim-clock.\n";

int usage_error(const char* text) {
  if (text) std::fprintf(stderr, "attnctl: %s\n", text);
  std::fputs(usage_text, stderr);
  return 2;
}

int report_error(const ToolContext& context, attn_result result, const char* action) {
  std::fprintf(stderr, "attnctl: %s: %s: %s\n", action, attn_result_text(result), attn_last_error(context.board));
  return 1;
}

double attnctl_clock(const ToolContext& context) {
  if (context.clock) return context.clock(context.clock_context);
  timespec time{};
  clock_gettime(CLOCK_MONOTONIC, &time);
  return double(time.tv_sec) + time.tv_nsec * 1e-9;
}

static bool parse_endpoint(const std::string& text, std::string& address, uint16_t& port) {
  size_t colon = text.rfind(':');
  if (colon == std::string::npos || colon == 0) return false;
  char* end = nullptr;
  errno = 0;
  unsigned long value = std::strtoul(text.c_str() + colon + 1, &end, 10);
  if (errno || *end || end == text.c_str() + colon + 1 || value < 1 || value > 65535) return false;
  address = text.substr(0, colon);
  port = uint16_t(value);
  return true;
}

static bool parse_word(const char* text, uint32_t& value) {
  char* end = nullptr;
  errno = 0;
  unsigned long long parsed = std::strtoull(text, &end, 0);
  if (errno || *end || end == text || text[0] == '-' || parsed > 0xFFFFFFFFull) return false;
  value = uint32_t(parsed);
  return true;
}

static bool parse_seconds(const char* text, double& value) {
  char* end = nullptr;
  value = std::strtod(text, &end);
  return *end == 0 && end != text && std::isfinite(value) && value > 0;
}

static int command_status(ToolContext& context) {
  attn_board_status status;
  attn_result result = attn_read_status(context.board, &status);
  if (result != ATTN_OK) return report_error(context, result, "status");
  std::printf("status_register 0x%08X\n", unsigned(status.status_register));
  std::printf("pll_locked A %d B %d C %d\n", status.pll_locked[0], status.pll_locked[1], status.pll_locked[2]);
  std::printf("rx_clock_present %d\n", status.rx_clock_present);
  std::printf("usb_clock_present %d\n", status.usb_clock_present);
  std::printf("link_up %d\n", status.link_up);
  std::printf("memory_ready %d\n", status.memory_ready);
  std::printf("key_cache_valid %d\n", status.key_cache_valid);
  std::printf("load_acknowledged %u\n", unsigned(status.load_acknowledged));
  std::printf("load_expected %u\n", unsigned(status.load_expected));
  std::printf("steps_held engine 0 %d engine 1 %d\n", status.steps_held[0], status.steps_held[1]);
  if (status.reset_count_valid)
    std::printf("reset_count key_cache_losses %u core_resets %u\n", unsigned(status.key_cache_losses),
                unsigned(status.core_resets));
  else
    std::printf("reset_count none (VERSION below 1.4)\n");
  return 0;
}

static int command_version(ToolContext& context) {
  uint32_t version = 0;
  attn_result result = attn_version(context.board, &version);
  if (result != ATTN_OK) return report_error(context, result, "version");
  std::printf("VERSION 0x%08X (%u.%u.%u)\n", unsigned(version), unsigned(version >> 16), unsigned(version >> 8 & 0xFF),
              unsigned(version & 0xFF));
  return 0;
}

int main(int argc, char** argv) {
  attn_options options;
  attn_default_options(&options);
  const char* board_text = std::getenv("ATTN_BOARD");
  const char* clock_text = std::getenv("ATTN_SIM_CLOCK");
  std::string board_endpoint = board_text && *board_text ? board_text : "192.168.1.100:31249";
  std::string clock_endpoint = clock_text ? clock_text : "";

  // global options
  int index = 1;
  for (; index < argc && std::strncmp(argv[index], "--", 2) == 0; ++index) {
    std::string option = argv[index];
    if (index + 1 >= argc) return usage_error(("option " + option + " needs a value").c_str());
    const char* value = argv[++index];
    uint32_t number = 0;
    if (option == "--board")
      board_endpoint = value;
    else if (option == "--sim-clock")
      clock_endpoint = value;
    else if (option == "--reply-timeout" && parse_seconds(value, options.reply_timeout_s))
      continue;
    else if (option == "--step-timeout" && parse_seconds(value, options.step_timeout_s))
      continue;
    else if (option == "--ready-timeout" && parse_seconds(value, options.ready_timeout_s))
      continue;
    else if (option == "--wall-limit" && (std::strcmp(value, "0") == 0 || parse_seconds(value, options.wall_limit_s)))
      options.wall_limit_s = std::strcmp(value, "0") == 0 ? 0 : options.wall_limit_s;
    else if (option == "--retries" && parse_word(value, number) && number <= 1000)
      options.retries = int(number);
    else if (option == "--load-window" && parse_word(value, number) && number >= 1 && number <= 16)
      options.load_window = number;
    else
      return usage_error(("bad option " + option + " " + value).c_str());
  }
  if (index >= argc) return usage_error("no command given");
  std::string command = argv[index];
  int rest_count = argc - index - 1;
  char** rest = argv + index + 1;

  if (command == "generate") return command_generate(rest_count, rest);
  if (command == "compare") return command_compare(rest_count, rest);
  if (command == "numerics-rule") return command_numerics_rule(rest_count, rest);
  if (command == "import") return command_import(rest_count, rest);
  if (command == "help" || command == "--help") {
    std::fputs(usage_text, stdout);
    return 0;
  }

  bool needs_board = true;
  if (command == "trace")
    needs_board = trace_command_needs_board(argc - index, argv + index) != 0;
  else if (command != "status" && command != "read" && command != "write" && command != "version" &&
           command != "wait-ready" && command != "load" && command != "run" && command != "stats")
    return usage_error(("unknown command " + command).c_str());
  if ((command == "status" || command == "version" || command == "wait-ready") && rest_count != 0)
    return usage_error((command + " takes no arguments").c_str());
  if ((command == "read" && rest_count != 1) || (command == "write" && rest_count != 2))
    return usage_error((command + " takes an address" + (command == "write" ? " and a value" : "")).c_str());

  SimClock clock;
  ToolContext context;
  if (!clock_endpoint.empty()) {
    std::string address, error;
    uint16_t port = 0;
    if (!parse_endpoint(clock_endpoint, address, port)) return usage_error("--sim-clock needs ADDRESS:PORT");
    if (!sim_clock_open(clock, address, port, error)) {
      std::fprintf(stderr, "attnctl: %s\n", error.c_str());
      return 1;
    }
    options.clock = sim_clock_time;
    options.clock_context = &clock;
    context.simulated_clock = true;
    context.clock = options.clock;
    context.clock_context = options.clock_context;
  }

  if (needs_board) {
    std::string address;
    uint16_t port = 0;
    if (!parse_endpoint(board_endpoint, address, port)) return usage_error("--board needs ADDRESS:PORT");

    // during bring-up the board may not answer yet, so wait-ready keeps trying to open it
    double deadline = attnctl_clock(context) + options.ready_timeout_s;
    attn_result result;
    do
      result = attn_open(address.c_str(), port, &options, &context.board);
    while (result == ATTN_ERROR_TIMEOUT && command == "wait-ready" && attnctl_clock(context) < deadline);
    if (result != ATTN_OK) {
      std::fprintf(stderr, "attnctl: open %s: %s: %s\n", board_endpoint.c_str(), attn_result_text(result),
                   attn_last_error(nullptr));
      sim_clock_close(clock);
      return 1;
    }
    uint32_t version = attn_opened_version(context.board);
    if ((version >> 8 & 0xFF) < 4)
      std::fprintf(stderr,
                   "attnctl: warning: VERSION %u.%u.%u has no RESET_COUNT, so a key cache loss during a reload "
                   "and a reset between calls go unnoticed\n",
                   unsigned(version >> 16), unsigned(version >> 8 & 0xFF), unsigned(version & 0xFF));
  }

  int status = 0;
  if (command == "status") {
    status = command_status(context);
  } else if (command == "version") {
    status = command_version(context);
  } else if (command == "wait-ready") {
    attn_result result = attn_wait_ready(context.board);
    status = result == ATTN_OK ? command_status(context) : report_error(context, result, "wait-ready");
  } else if (command == "read") {
    uint32_t address = 0, value = 0;
    if (!parse_word(rest[0], address)) {
      status = usage_error("ADDRESS must be a number");
    } else {
      attn_result result = attn_read_register(context.board, address, &value);
      if (result == ATTN_OK)
        std::printf("0x%08X\n", unsigned(value));
      else
        status = report_error(context, result, "read");
    }
  } else if (command == "write") {
    uint32_t address = 0, value = 0;
    if (!parse_word(rest[0], address) || !parse_word(rest[1], value)) {
      status = usage_error("ADDRESS and VALUE must be 32-bit numbers");
    } else {
      attn_result result = attn_write_register(context.board, address, value);
      if (result != ATTN_OK) status = report_error(context, result, "write");
    }
  } else if (command == "load") {
    status = command_load(context, rest_count, rest);
  } else if (command == "run") {
    status = command_run(context, rest_count, rest);
  } else if (command == "stats") {
    status = command_stats(context, rest_count, rest);
  } else {
    status = trace_command(context.board, argc - index, argv + index);
  }

  attn_close(context.board);
  sim_clock_close(clock);
  return status;
}
