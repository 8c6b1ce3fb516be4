#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <thread>

#include "fake_board.h"

// the fake board as a process for attnctl: prints "FAKE READY <port>", serves until SIGTERM or the
// time limit, then writes every request it received and the keys it holds.

namespace {

volatile std::sig_atomic_t stop = 0;

void on_signal(int) { stop = 1; }

}

int main(int argc, char** argv) {
  const char* requests_path = nullptr;
  const char* memory_path = nullptr;
  double limit_s = 120;
  uint32_t version = 0x00010404;
  uint32_t status_bits = 0;
  int timeouts = 0;
  for (int i = 1; i + 1 < argc; i += 2) {
    std::string option = argv[i];
    if (option == "--requests")
      requests_path = argv[i + 1];
    else if (option == "--memory")
      memory_path = argv[i + 1];
    else if (option == "--seconds")
      limit_s = atof(argv[i + 1]);
    else if (option == "--version")
      version = uint32_t(strtoul(argv[i + 1], nullptr, 0));
    else if (option == "--result-status")
      status_bits = uint32_t(strtoul(argv[i + 1], nullptr, 0));
    else if (option == "--reject-timed-out")
      timeouts = atoi(argv[i + 1]);
    else {
      fprintf(stderr, "fake_board: unknown option %s\n", argv[i]);
      return 2;
    }
  }
  std::signal(SIGTERM, on_signal);
  std::signal(SIGINT, on_signal);

  fake::Board board(true);
  {
    std::lock_guard<std::recursive_mutex> guard(board.lock);
    board.version = version;
    // status bits added to the first scored result, and the first steps rejected as timed out
    board.shape_reply = [status_bits](const fake::Words&, const fake::Words& reply) -> std::vector<fake::Reply> {
      static bool marked = false;
      fake::Words changed = reply;
      if (!marked && status_bits && fake::opcode_of(reply) == (fake::opcode_query_step | fake::opcode_reply) &&
          (reply[1] & fake::step_scored)) {
        changed[1] |= status_bits;
        marked = true;
      }
      return {{0.0, changed}};
    };
    board.step_reject = [timeouts](const fake::Words&) mutable -> uint32_t {
      return timeouts-- > 0 ? uint32_t(fake::step_timed_out) : 0u;
    };
  }
  printf("FAKE READY %u\n", board.port());
  fflush(stdout);
  while (!stop && board.now() < limit_s) std::this_thread::sleep_for(std::chrono::milliseconds(10));

  std::lock_guard<std::recursive_mutex> guard(board.lock);
  if (requests_path) {
    FILE* file = fopen(requests_path, "w");
    if (!file) return 1;
    for (auto& one : board.received) {
      fprintf(file, "%.6f %d", one.time, one.lost ? 1 : 0);
      for (uint32_t word : one.words) fprintf(file, " %08x", word);
      fprintf(file, "\n");
    }
    fclose(file);
  }
  if (memory_path) {
    FILE* file = fopen(memory_path, "w");
    if (!file) return 1;
    for (auto& key : board.memory) {
      fprintf(file, "%u ", key.first);
      for (uint8_t byte : key.second) fprintf(file, "%02x", byte);
      fprintf(file, "\n");
    }
    fclose(file);
  }
  for (auto& violation : board.violations) printf("violation: %s\n", violation.c_str());
  printf("FAKE DONE %zu requests, %zu keys, %zu violations\n", board.received.size(), board.memory.size(),
         board.violations.size());
  return board.violations.empty() ? 0 : 1;
}
