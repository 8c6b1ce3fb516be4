#include <arpa/inet.h>
#include <netinet/in.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "attn_host.h"

// Runs a script of library calls and bridge control requests against the co-simulated device, one
// action a line, and prints one line for each outcome, so that the test decides what is right.
// usage: cosim_driver BOARD_PORT CONTROL_PORT SCRIPT

namespace {

int clock_socket = -1;
int control_socket = -1;

int connect_local(int port) {
  int descriptor = socket(AF_INET, SOCK_DGRAM, 0);
  sockaddr_in address{};
  address.sin_family = AF_INET;
  address.sin_port = htons(uint16_t(port));
  inet_pton(AF_INET, "127.0.0.1", &address.sin_addr);
  if (descriptor < 0 || connect(descriptor, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0) {
    fprintf(stderr, "cosim_driver: cannot reach 127.0.0.1:%d\n", port);
    exit(1);
  }
  return descriptor;
}

// a control request is sent once, because sending it again would repeat its effect
std::string ask(int descriptor, const std::string& text, int attempts = 1) {
  for (int attempt = 0; attempt < attempts; ++attempt) {
    send(descriptor, text.data(), text.size(), 0);
    pollfd waiting{descriptor, POLLIN, 0};
    if (poll(&waiting, 1, 60000) <= 0) continue;
    char reply[256] = {0};
    ssize_t length = recv(descriptor, reply, sizeof reply - 1, 0);
    if (length > 0) return std::string(reply, size_t(length));
  }
  fprintf(stderr, "cosim_driver: no answer to '%s' from the bridge\n", text.c_str());
  exit(1);
}

double simulated_seconds(void*) {
  std::string reply = ask(clock_socket, "time", 5);
  if (reply.compare(0, 5, "time ") != 0) {
    fprintf(stderr, "cosim_driver: bad time answer '%s'\n", reply.c_str());
    exit(1);
  }
  return double(strtoull(reply.c_str() + 5, nullptr, 10)) * 1e-12;
}

struct Workload {
  uint32_t query_fraction = 0;
  attn_bank_config banks[2];
  std::vector<attn_step> steps;
};

bool read_workload(const std::string& path, Workload& workload) {
  FILE* file = fopen(path.c_str(), "rb");
  if (!file) return false;
  uint8_t header[16];
  uint32_t count = 0;
  bool good = fread(header, 1, 16, file) == 16 && memcmp(header, "AWRK", 4) == 0;
  memcpy(&count, header + 8, 4);
  memcpy(&workload.query_fraction, header + 12, 4);
  workload.steps.clear();
  for (int b = 0; good && b < 2; ++b) {
    uint32_t words[36];
    good = fread(words, 4, 36, file) == 36;
    workload.banks[b].pairing = int(words[0]);
    workload.banks[b].key_fraction = int(words[1]);
    workload.banks[b].score_multiplier = int32_t(words[2]);
    workload.banks[b].score_shift = int(words[3]);
    memcpy(workload.banks[b].phase_increments, words + 4, 32 * 4);
  }
  for (uint32_t index = 0; good && index < count; ++index) {
    uint32_t words[16];
    float queries[512];
    good = fread(words, 4, 16, file) == 16 && fread(queries, 4, 512, file) == 512;
    attn_step step;
    memset(&step, 0, sizeof step);
    step.engine = int(words[0]);
    step.bank = int(words[1]);
    step.causal = int(words[2] & 1);
    step.sliding_window = int((words[2] >> 1) & 1);
    step.window_length = words[3];
    step.query_position = words[4];
    step.first_position = words[5];
    step.key_count = words[6];
    step.window_first = words[7];
    step.window_count = words[8];
    step.base_page = uint32_t(step.engine) * 1024 + (words[5] - words[9]) / 32;
    for (int e = 0; e < 512; ++e) step.queries[e] = attn_query_element(queries[e], int(workload.query_fraction));
    workload.steps.push_back(step);
  }
  fclose(file);
  return good;
}

// records by cache key, quantized as attnctl load quantizes them
bool read_keys(const std::string& path, std::map<uint32_t, std::vector<uint8_t>>& records) {
  FILE* file = fopen(path.c_str(), "rb");
  if (!file) return false;
  uint8_t header[16];
  bool good = fread(header, 1, 16, file) == 16 && memcmp(header, "AKEY", 4) == 0;
  uint16_t kind = 0;
  uint32_t count = 0, origin = 0;
  memcpy(&kind, header + 6, 2);
  memcpy(&count, header + 8, 4);
  memcpy(&origin, header + 12, 4);
  records.clear();
  for (uint32_t n = 0; good && n < count; ++n) {
    uint32_t position = 0;
    uint16_t head = 0, zero = 0;
    good = fread(&position, 4, 1, file) == 1 && fread(&head, 2, 1, file) == 1 && fread(&zero, 2, 1, file) == 1;
    std::vector<uint8_t> record(ATTN_RECORD_BYTES);
    if (kind == 0) {
      float elements[ATTN_HEAD_ELEMENTS];
      good = good && fread(elements, 4, ATTN_HEAD_ELEMENTS, file) == ATTN_HEAD_ELEMENTS &&
             attn_quantize_key(elements, record.data()) == 0;
    } else {
      good = good && fread(record.data(), 1, ATTN_RECORD_BYTES, file) == ATTN_RECORD_BYTES;
    }
    if (good) records[attn_cache_key(head, position - origin)] = record;
  }
  fclose(file);
  return good;
}

struct Driver {
  int board_port = 0;
  attn_board* board = nullptr;
  Workload workload;
  std::map<uint32_t, std::vector<uint8_t>> records;
  std::map<uint64_t, size_t> step_index;
  std::map<size_t, attn_step_result> results;

  // loads of this handle and of the one before it, for the resend after a core reset
  struct SentLoad {
    bool sent;
    uint32_t sequence;
    uint32_t first_key;
    std::vector<uint8_t> records;
  };
  std::vector<SentLoad> loads, previous_loads;
  uint32_t previous_acknowledged = 0;

  void outcome(const std::string& action, attn_result result, const std::string& detail = "") {
    printf("%s [%s] %s%s%s\n", action.c_str(), attn_result_text(result), detail.c_str(),
           result == ATTN_OK ? "" : " -- ", result == ATTN_OK ? "" : attn_last_error(board));
    fflush(stdout);
  }

  attn_result open() {
    attn_options options;
    attn_default_options(&options);
    options.reply_timeout_s = 0.001;
    options.step_timeout_s = 0.0005;
    options.ready_timeout_s = 0.005;
    options.load_window = 6;
    options.clock = simulated_seconds;
    options.wall_limit_s = 300;
    if (board) {
      previous_acknowledged = attn_acknowledged_sequence(board);
      previous_loads.swap(loads);
      loads.clear();
      attn_close(board);
    }
    board = nullptr;
    attn_result result = attn_open("127.0.0.1", uint16_t(board_port), &options, &board);
    if (result != ATTN_OK) {
      printf("open [%s] -- %s\n", attn_result_text(result), attn_last_error(nullptr));
      return result;
    }
    uint32_t expected = 0;
    result = attn_read_register(board, ATTN_REG_LOAD_EXPECTED, &expected);
    outcome("open", result, "load_expected " + std::to_string(expected));
    return result;
  }

  void run(const std::string& line) {
    std::istringstream words(line);
    std::string action;
    words >> action;
    if (action.empty() || action[0] == '#') return;
    if (action == "open") {
      open();
      return;
    }
    if (action == "work") {
      std::string path;
      words >> path;
      results.clear();
      if (!read_workload(path, workload)) fail("cannot read workload " + path);
      printf("work %s %zu steps\n", path.c_str(), workload.steps.size());
      return;
    }
    if (action == "keys") {
      std::string path;
      words >> path;
      if (!read_keys(path, records)) fail("cannot read keys " + path);
      printf("keys %s %zu records\n", path.c_str(), records.size());
      return;
    }
    if (action == "control") {
      std::string rest;
      std::getline(words, rest);
      rest.erase(0, rest.find_first_not_of(' '));
      printf("control %s -> %s\n", rest.c_str(), ask(control_socket, rest).c_str());
      fflush(stdout);
      return;
    }
    if (action == "time") {
      printf("time %.3f us\n", simulated_seconds(nullptr) * 1e6);
      fflush(stdout);
      return;
    }

    // the test arms its own hook on the traffic, then answers on stdin
    if (action == "arm") {
      std::string name;
      words >> name;
      printf("arm %s\n", name.c_str());
      fflush(stdout);
      char answer[64];
      if (!fgets(answer, sizeof answer, stdin)) fail("no answer to arm " + name);
      return;
    }
    if (action == "sleep") {
      double microseconds = 0;
      words >> microseconds;
      double end = simulated_seconds(nullptr) + microseconds * 1e-6;
      while (simulated_seconds(nullptr) < end) usleep(2000);
      printf("sleep %.0f us\n", microseconds);
      return;
    }
    if (!board) fail("no open board for '" + line + "'");
    if (action == "close") {
      attn_close(board);
      board = nullptr;
      printf("close\n");
    } else if (action == "ready") {
      double microseconds = 0;
      words >> microseconds;
      double end = simulated_seconds(nullptr) + microseconds * 1e-6;
      attn_board_status status{};
      attn_result result;
      do result = attn_read_status(board, &status);
      while ((result != ATTN_OK || !status.memory_ready || !status.link_up) && simulated_seconds(nullptr) < end);
      outcome("ready", result, "memory_ready " + std::to_string(status.memory_ready));
    } else if (action == "status") {
      attn_board_status status{};
      attn_result result = attn_read_status(board, &status);
      char text[200];
      snprintf(text, sizeof text, "register 0x%08x acknowledged %u expected %u held %d %d key_cache_valid %d",
               status.status_register, status.load_acknowledged, status.load_expected, status.steps_held[0],
               status.steps_held[1], status.key_cache_valid);
      outcome("status", result, text);
    } else if (action == "read") {
      std::string address;
      words >> address;
      uint32_t value = 0;
      attn_result result = attn_read_register(board, uint32_t(strtoul(address.c_str(), nullptr, 0)), &value);
      char text[64];
      snprintf(text, sizeof text, "%s 0x%08x", address.c_str(), value);
      outcome("read", result, text);
    } else if (action == "write") {
      std::string address, value;
      words >> address >> value;
      attn_result result = attn_write_register(board, uint32_t(strtoul(address.c_str(), nullptr, 0)),
                                               uint32_t(strtoul(value.c_str(), nullptr, 0)));
      outcome("write", result, address + " " + value);
    } else if (action == "banks") {
      attn_result result = ATTN_OK;
      for (int b = 0; b < 2 && result == ATTN_OK; ++b) result = attn_write_bank(board, b, &workload.banks[b]);
      outcome("banks", result);
    } else if (action == "load") {
      load(words);
    } else if (action == "flush") {
      attn_result result = attn_load_flush(board);
      outcome("flush", result, "acknowledged " + std::to_string(attn_acknowledged_sequence(board)));
    } else if (action == "declare") {
      outcome("declare", attn_declare_cache_valid(board));
    } else if (action == "resend_unacknowledged") {
      attn_result result = ATTN_OK;
      size_t count = 0;
      for (const SentLoad& load : previous_loads)
        if (result == ATTN_OK && (!load.sent || int32_t(load.sequence - previous_acknowledged) > 0)) {
          result = send_load(load.first_key, load.records);
          ++count;
        }
      outcome("resend_unacknowledged", result,
              std::to_string(count) + " loads after " + std::to_string(previous_acknowledged));
    } else if (action == "resume") {
      outcome("resume", attn_resume_loads(board));
    } else if (action == "step") {
      step(words);
    } else if (action == "collect") {
      collect();
    } else if (action == "csv") {
      std::string path;
      words >> path;
      write_csv(path);
    } else {
      fail("unknown action '" + action + "'");
    }
  }

  // HEAD FIRST COUNT [after PAGES CONTROL...]: one load a page, and the control request once the
  // given number of pages is sent
  void load(std::istringstream& words) {
    int head = 0;
    uint32_t first = 0, count = 0, after = 0;
    std::string keyword, control;
    words >> head >> first >> count >> keyword >> after;
    std::getline(words, control);
    control.erase(0, control.find_first_not_of(' '));
    attn_result result = ATTN_OK;
    uint32_t pages = 0;
    for (uint32_t index = first; index < first + count;) {
      uint32_t length = std::min<uint32_t>(32 - index % 32, first + count - index);
      std::vector<uint8_t> data;
      for (uint32_t k = 0; k < length; ++k) {
        auto record = records.find(attn_cache_key(head, index + k));
        if (record == records.end()) fail("no key " + std::to_string(index + k) + " of head " + std::to_string(head));
        data.insert(data.end(), record->second.begin(), record->second.end());
      }
      // pages after a failure are only noted, as a caller would note the loads it still owes
      if (result == ATTN_OK) result = send_load(attn_cache_key(head, index), data);
      else loads.push_back({false, 0, attn_cache_key(head, index), data});
      index += length;
      if (++pages == after && keyword == "after" && !control.empty())
        printf("control %s -> %s after %u loads, last sent %u\n", control.c_str(), ask(control_socket, control).c_str(),
               pages, attn_last_sequence(board));
    }
    outcome("load", result, "last " + std::to_string(attn_last_sequence(board)));
  }

  attn_result send_load(uint32_t first_key, const std::vector<uint8_t>& data) {
    attn_result result =
        attn_load_records(board, first_key, uint32_t(data.size() / ATTN_RECORD_BYTES), data.data());
    loads.push_back({result == ATTN_OK, attn_last_sequence(board), first_key, data});
    return result;
  }

  void step(std::istringstream& words) {
    size_t index = 0;
    std::string depends = "pages";
    words >> index >> depends;
    if (index >= workload.steps.size()) fail("no step " + std::to_string(index));
    attn_step step = workload.steps[index];
    uint32_t pages = (step.key_count + 31) / 32;
    if (depends == "pages") step.depends_on = attn_pages_sequence(board, step.base_page, pages);
    else if (depends == "last") step.depends_on = attn_last_sequence(board);
    else if (depends == "next") step.depends_on = attn_last_sequence(board) + 1;
    else step.depends_on = uint32_t(strtoul(depends.c_str(), nullptr, 0));
    uint64_t id = 0;
    attn_result result = attn_submit_step(board, &step, &id);
    if (result == ATTN_OK) step_index[id] = index;
    outcome("step " + std::to_string(index), result,
            "id " + std::to_string(id) + " depends_on " + std::to_string(step.depends_on));
  }

  void collect() {
    int waits = 0;
    while (attn_steps_outstanding(board) && waits < 400) {
      attn_step_result result;
      memset(&result, 0, sizeof result);
      attn_result error = attn_next_result(board, &result);
      if (error == ATTN_ERROR_TIMEOUT && result.step_id == 0) {
        ++waits;
        continue;
      }
      auto found = step_index.find(result.step_id);
      std::string name = result.step_id == 0          ? "none"
                         : found == step_index.end() ? "unknown"
                                                     : std::to_string(found->second);
      char text[64];
      snprintf(text, sizeof text, "status 0x%x", result.status);
      outcome("result " + name, error, text);
      if (found != step_index.end() && error == ATTN_OK) results[found->second] = result;
    }
    printf("collect %zu outstanding\n", attn_steps_outstanding(board));
    fflush(stdout);
  }

  void write_csv(const std::string& path) {
    FILE* file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file,
            "step,tag,engine,status,key_count,corrected,head,maximum,sum,window_first,window_count,window_scores\n");
    for (const auto& [index, one] : results)
      for (int head = 0; head < ATTN_HEADS; ++head) {
        fprintf(file, "%zu,%u,%d,%u,%u,%u,%d,%d,%llu,%u,%u,", index, one.tag, one.engine, one.status, one.key_count,
                one.corrected, head, one.maxima[head], (unsigned long long)one.sums[head], one.window_first,
                one.window_count);
        for (uint32_t key = 0; key < one.window_count; ++key)
          fprintf(file, "%s%d", key ? ";" : "", one.window_scores[key * ATTN_HEADS + head]);
        fprintf(file, "\n");
      }
    fclose(file);
    printf("csv %s %zu steps\n", path.c_str(), results.size());
    results.clear();
  }

  [[noreturn]] void fail(const std::string& text) {
    printf("FAIL cosim_driver: %s\n", text.c_str());
    exit(1);
  }
};

}  // namespace

int main(int argc, char** argv) {
  if (argc != 4) {
    fprintf(stderr, "usage: cosim_driver BOARD_PORT CONTROL_PORT SCRIPT\n");
    return 2;
  }
  clock_socket = connect_local(atoi(argv[2]));
  control_socket = connect_local(atoi(argv[2]));
  std::ifstream script(argv[3]);
  if (!script) {
    fprintf(stderr, "cosim_driver: cannot read %s\n", argv[3]);
    return 2;
  }
  Driver driver;
  driver.board_port = atoi(argv[1]);
  std::string line;
  while (std::getline(script, line)) {
    printf("> %s\n", line.c_str());
    driver.run(line);
  }
  if (driver.board) attn_close(driver.board);
  printf("end of script\n");
  return 0;
}
