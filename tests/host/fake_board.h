#pragma once

#include <array>
#include <condition_variable>
#include <cstdint>
#include <functional>
#include <map>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

// a board that speaks the packets of the interface chapter on a loopback UDP port, run in its own
// thread. Its opcodes, status codes and register addresses are typed in from the interface chapter
// rather than taken from attn_registers.h, so that the two can disagree.
namespace fake {

using Words = std::vector<uint32_t>;

enum : uint32_t {
  opcode_register_write = 0x01,
  opcode_register_read = 0x02,
  opcode_key_load = 0x03,
  opcode_query_step = 0x04,
  opcode_status = 0x05,
  opcode_error = 0xFF,
  opcode_reply = 0x80,
};

enum : uint32_t {
  register_id = 0x0000,
  register_version = 0x0004,
  register_control = 0x0008,
  register_status = 0x000C,
  register_step_timeout = 0x0020,
  register_load_acknowledged = 0x0024,
  register_load_expected = 0x0028,
  register_reset_count = 0x002C,
  register_engine_status_0 = 0x0080,
  register_engine_status_1 = 0x00A0,
  bank_base = 0x1000,
};

enum : uint32_t {
  step_scored = 1u << 0,
  step_queue_full = 1u << 1,
  step_timed_out = 1u << 2,
  step_bad_argument = 1u << 3,
  step_uncorrectable = 1u << 4,
  step_cache_lost = 1u << 9,
};

inline uint32_t opcode_of(const Words& words) { return words.empty() ? 0 : words[0] & 0xFF; }
inline uint16_t tag_of(const Words& words) { return words.empty() ? 0 : uint16_t(words[0] >> 16); }
inline int engine_of(const Words& words) { return words.empty() ? 0 : int((words[0] >> 8) & 0xFF); }

struct Datagram {
  double time;
  Words words;
  bool lost = false;
};

struct Reply {
  double delay;
  Words words;
};

struct Step {
  Words words;
  uint16_t tag = 0;
  int engine = 0;
  double accepted = 0;
  double finish = -1;
  bool stalled = false;
};

class Board {
 public:
  explicit Board(bool compute_results = true);
  ~Board();
  uint16_t port() const { return port_; }

  // every field and hook below is read by the board thread under this lock
  std::recursive_mutex lock;

  uint32_t id = 0x5A770001;
  uint32_t version = 0x00010404;
  uint32_t status_register = 0x7F;
  bool link_up = true;
  double load_write_s = 0.0002;
  double step_base_s = 0.0005;
  double step_key_s = 0.0;
  bool compute_results;

  // a request for which this returns true is lost before the board sees it
  std::function<bool(const Words& request)> drop_request;
  // the replies actually sent for one built reply: none drops it, two duplicate it, a delay of
  // infinity holds it until release_delayed()
  std::function<std::vector<Reply>(const Words& request, const Words& reply)> shape_reply;
  // LOAD_ACK status forced for a load (negative: the normal rule)
  std::function<int(uint32_t sequence)> load_status;
  // STEP_RESULT status of an immediate rejection (0: the normal rule)
  std::function<uint32_t(const Words& step)> step_reject;
  // the engine keeps the step until release_stalled()
  std::function<bool(const Words& step)> step_stall;
  // status bits added to a scored result (bit 9 comes with bit 4, as on the board)
  std::function<uint32_t(const Words& step)> step_marks;
  // an ERROR reply with this status instead of the normal reply (0: normal)
  std::function<uint32_t(const Words& request)> error_status;

  // observations
  std::vector<Datagram> received;
  std::vector<Datagram> sent;
  std::vector<std::string> violations;
  std::map<uint32_t, std::array<uint8_t, 36>> memory;
  std::map<uint32_t, int> writes_of_sequence;
  std::map<uint32_t, uint32_t> registers;
  uint32_t expected = 1;
  uint32_t acknowledged = 0;
  int most_steps_held[2] = {0, 0};
  // RESET_COUNT fields; a board of VERSION 1.4 or later also repeats them in STATUS reply word 5
  uint32_t key_cache_losses = 0;
  uint32_t core_resets = 0;

  // the board reset (both counts, sequences from 1, queues and cache gone) and a PLL B lock loss
  // (the cache and its unacknowledged loads gone, sequences from LOAD_ACKNOWLEDGED + 1)
  void board_reset();
  void key_cache_loss();

  void release_delayed();
  void inject(const Words& words);
  void release_stalled();
  double now() const;
  size_t count_received(uint32_t opcode);
  size_t count_sent(uint32_t opcode);
  bool wait_until(const std::function<bool()>& condition, double seconds);

 private:
  struct Pending {
    double due;
    Words request;
    Words words;
  };
  struct Load {
    Words words;
    double done;
  };

  void run();
  void handle(const Words& request);
  void queue_reply(const Words& request, const Words& reply);
  void send(const Words& words);
  void advance();
  void finish_step(int engine);
  Words build_result(const Step& step, uint32_t status, bool scored);
  Words load_reply(const Words& request, uint32_t status) const;
  void check_tag(const Words& request);
  void check_load(const Words& request);
  uint32_t read_register(uint32_t address, bool& hit);
  uint32_t write_register(uint32_t address, uint32_t value);
  bool bank_in_use(int bank) const;
  uint32_t steps_held(int engine) const { return uint32_t(queues_[engine].size()); }

  int socket_ = -1;
  uint16_t port_ = 0;
  bool stop_ = false;
  std::thread thread_;
  std::vector<Pending> pending_;
  std::vector<Load> loads_;
  std::vector<Step> queues_[2];
  std::vector<std::pair<double, uint32_t>> acknowledgements_seen_;
  bool have_peer_ = false;
  uint8_t peer_[16];
  unsigned peer_length_ = 0;
  double start_;
};

}
