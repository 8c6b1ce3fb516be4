#include "fake_board.h"

#include <arpa/inet.h>
#include <netinet/in.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <chrono>
#include <cmath>
#include <cstring>
#include <limits>
#include <stdexcept>

#include "attn_model_api.h"

namespace fake {

namespace {

const double forever = std::numeric_limits<double>::infinity();

// grace for a reply in flight when a library sends its next request
const double reply_grace_s = 0.02;

bool serial_not_after(uint32_t a, uint32_t b) { return uint32_t(b - a) < 0x80000000u; }

std::string hex(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

}

Board::Board(bool compute) : compute_results(compute) {
  start_ = std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
  socket_ = ::socket(AF_INET, SOCK_DGRAM, 0);
  if (socket_ < 0) throw std::runtime_error("fake board: socket");
  int size = 8 << 20;
  setsockopt(socket_, SOL_SOCKET, SO_RCVBUF, &size, sizeof size);
  sockaddr_in address{};
  address.sin_family = AF_INET;
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  // the first free port of the fake boards' range
  bool bound = false;
  for (uint16_t port = 31300; port < 31400 && !bound; ++port) {
    address.sin_port = htons(port);
    bound = bind(socket_, reinterpret_cast<sockaddr*>(&address), sizeof address) == 0;
  }
  if (!bound) throw std::runtime_error("fake board: no free port in 31300 to 31399");
  socklen_t length = sizeof address;
  getsockname(socket_, reinterpret_cast<sockaddr*>(&address), &length);
  port_ = ntohs(address.sin_port);

  registers[register_control] = 0x3;
  registers[0x0010] = 0x00000001;
  registers[0x0014] = 0x00000200;
  registers[0x0018] = 0xC0A80164;
  registers[0x001C] = 0x7A11;
  registers[register_step_timeout] = 40000000;
  for (uint32_t address = 0x0040; address <= 0x0048; address += 4) registers[address] = 0;
  for (uint32_t address = 0x0050; address <= 0x005C; address += 4) registers[address] = 0;
  registers[0x0060] = 0;
  registers[0x0064] = 0;
  registers[0x0100] = 0x100;
  registers[0x0104] = 0;
  registers[0x0108] = 0;
  registers[0x010C] = 1024;
  registers[0x0110] = 3072;
  registers[0x0114] = 0x00010000;
  registers[0x0118] = 0;
  for (uint32_t address = 0x0140; address <= 0x017C; address += 4) registers[address] = 0;
  for (uint32_t bank = 0; bank < 2; ++bank) {
    uint32_t base = bank_base + 0x200 * bank;
    registers[base + 0x000] = 0;
    registers[base + 0x004] = 10;
    registers[base + 0x008] = 0;
    registers[base + 0x00C] = 0;
    for (uint32_t i = 0; i < 32; ++i) registers[base + 0x100 + 4 * i] = 0;
  }

  thread_ = std::thread([this] { run(); });
}

Board::~Board() {
  {
    std::lock_guard<std::recursive_mutex> guard(lock);
    stop_ = true;
  }
  thread_.join();
  close(socket_);
}

double Board::now() const {
  return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count() - start_;
}

void Board::run() {
  std::vector<uint8_t> buffer(65536);
  for (;;) {
    {
      std::lock_guard<std::recursive_mutex> guard(lock);
      if (stop_) return;
    }
    pollfd descriptor{socket_, POLLIN, 0};
    poll(&descriptor, 1, 1);
    for (;;) {
      sockaddr_storage from{};
      socklen_t from_length = sizeof from;
      ssize_t length = recvfrom(socket_, buffer.data(), buffer.size(), MSG_DONTWAIT,
                                reinterpret_cast<sockaddr*>(&from), &from_length);
      if (length < 0) break;
      std::lock_guard<std::recursive_mutex> guard(lock);
      memcpy(peer_, &from, sizeof(sockaddr_in));
      peer_length_ = sizeof(sockaddr_in);
      have_peer_ = true;
      if (length % 4 != 0) {
        received.push_back({now(), {}, false});
        send({opcode_error, 2});
        continue;
      }
      Words words(size_t(length) / 4);
      memcpy(words.data(), buffer.data(), size_t(length));
      handle(words);
    }
    std::lock_guard<std::recursive_mutex> guard(lock);
    advance();
  }
}

void Board::send(const Words& words) {
  if (!have_peer_) return;
  sendto(socket_, words.data(), words.size() * 4, 0, reinterpret_cast<const sockaddr*>(peer_), peer_length_);
  sent.push_back({now(), words, false});
  uint32_t opcode = opcode_of(words);
  if ((opcode == (opcode_key_load | opcode_reply) || opcode == (opcode_status | opcode_reply)) && words.size() > 1)
    acknowledgements_seen_.push_back({now(), words[1]});
}

void Board::queue_reply(const Words& request, const Words& reply) {
  std::vector<Reply> shaped;
  if (shape_reply)
    shaped = shape_reply(request, reply);
  else
    shaped.push_back({0.0, reply});
  for (auto& one : shaped) pending_.push_back({now() + one.delay, request, one.words});
}

void Board::release_delayed() {
  std::lock_guard<std::recursive_mutex> guard(lock);
  for (auto& one : pending_)
    if (std::isinf(one.due)) one.due = now();
}

void Board::inject(const Words& words) {
  std::lock_guard<std::recursive_mutex> guard(lock);
  pending_.push_back({now(), {}, words});
}

void Board::release_stalled() {
  std::lock_guard<std::recursive_mutex> guard(lock);
  for (auto& queue : queues_)
    for (auto& step : queue) step.stalled = false;
}

size_t Board::count_received(uint32_t opcode) {
  std::lock_guard<std::recursive_mutex> guard(lock);
  size_t count = 0;
  for (auto& one : received) count += opcode_of(one.words) == opcode;
  return count;
}

size_t Board::count_sent(uint32_t opcode) {
  std::lock_guard<std::recursive_mutex> guard(lock);
  size_t count = 0;
  for (auto& one : sent) count += opcode_of(one.words) == opcode;
  return count;
}

bool Board::wait_until(const std::function<bool()>& condition, double seconds) {
  double end = now() + seconds;
  for (;;) {
    {
      std::lock_guard<std::recursive_mutex> guard(lock);
      if (condition()) return true;
    }
    if (now() > end) return false;
    std::this_thread::sleep_for(std::chrono::milliseconds(1));
  }
}

// a tag may be reused only when no reply with it can still come
void Board::check_tag(const Words& request) {
  uint16_t tag = tag_of(request);
  for (auto& one : pending_)
    if (tag_of(one.words) == tag && one.request != request)
      violations.push_back("tag " + std::to_string(tag) + " reused by opcode " + hex(opcode_of(request)) +
                           " while a reply to opcode " + hex(opcode_of(one.request)) + " with it is still due");
  for (auto& queue : queues_)
    for (auto& step : queue)
      if (step.tag == tag && step.words != request)
        violations.push_back("tag " + std::to_string(tag) + " reused by opcode " + hex(opcode_of(request)) +
                             " while a step with it is held");
}

// a load covered by an acknowledgement that reached the host is never sent again
void Board::check_load(const Words& request) {
  if (opcode_of(request) != opcode_key_load || request.size() < 2) return;
  uint32_t sequence = request[1];
  for (auto& seen : acknowledgements_seen_) {
    if (seen.first > now() - reply_grace_s) break;
    if (uint32_t(seen.second - sequence) < 0x10000u) {
      violations.push_back("load " + std::to_string(sequence) + " sent again " +
                           std::to_string(now() - seen.first) + " s after acknowledgement " +
                           std::to_string(seen.second) + " reached the host");
      return;
    }
  }
}

Words Board::load_reply(const Words& request, uint32_t status) const {
  return {(opcode_key_load | opcode_reply) | (request[0] & 0xFFFF0000u), acknowledged, expected, status};
}

bool Board::bank_in_use(int bank) const {
  for (auto& queue : queues_)
    for (auto& step : queue)
      if (int(step.words[1] & 1) == bank) return true;
  return false;
}

uint32_t Board::read_register(uint32_t address, bool& hit) {
  hit = true;
  switch (address) {
    case register_id: return id;
    case register_version: return version;
    case register_status: return (status_register & ~0x20u) | (link_up ? 0x20u : 0u);
    case register_load_acknowledged: return acknowledged;
    case register_load_expected: return expected;
    case register_reset_count:
      if (version < 0x00010400) break;
      return (key_cache_losses & 0xFFFF) | (core_resets & 0xFFFF) << 16;
    case register_engine_status_0: return steps_held(0);
    case register_engine_status_1: return steps_held(1);
  }
  auto found = registers.find(address);
  if (found == registers.end()) {
    hit = false;
    return 0;
  }
  return found->second;
}

uint32_t Board::write_register(uint32_t address, uint32_t value) {
  if (address >= bank_base && address < bank_base + 0x400) {
    if (!registers.count(address)) return 2;
    if (bank_in_use(int((address >> 9) & 1))) return 1;
    uint32_t offset = address & 0x1FF;
    uint32_t mask = offset == 0 ? 0x1 : offset == 4 ? 0x1F : offset == 8 ? 0x3FFFF : offset == 0xC ? 0x3F : ~0u;
    registers[address] = value & mask;
    return 0;
  }
  if (address == register_load_expected) {
    if (!loads_.empty() || !queues_[0].empty() || !queues_[1].empty()) return 3;
    expected = value;
    acknowledged = value - 1;
    return 0;
  }
  if (address == register_control) {
    if (value & 0x100) {
      ++core_resets;
      acknowledgements_seen_.clear();
      expected = 1;
      acknowledged = 0;
      loads_.clear();
      queues_[0].clear();
      queues_[1].clear();
    }
    registers[address] = value & 0x3;
    return 0;
  }
  bool hit;
  read_register(address, hit);
  if (!hit) return 2;
  if (registers.count(address)) registers[address] = value;
  return 0;
}

void Board::handle(const Words& request) {
  received.push_back({now(), request, false});
  if (request.empty()) return;
  check_tag(request);
  check_load(request);
  if (drop_request && drop_request(request)) {
    received.back().lost = true;
    return;
  }
  uint32_t opcode = opcode_of(request);
  Words header_bits{request[0] & 0xFFFFFF00u};
  if (error_status) {
    uint32_t status = error_status(request);
    if (status) {
      queue_reply(request, {opcode_error | (request[0] & 0xFFFFFF00u), status});
      return;
    }
  }

  switch (opcode) {
    case opcode_register_write: {
      if (request.size() != 3) break;
      uint32_t status = write_register(request[1], request[2]);
      queue_reply(request, {(opcode | opcode_reply) | header_bits[0], request[1], request[2], status});
      return;
    }
    case opcode_register_read: {
      if (request.size() != 2) break;
      bool hit;
      uint32_t value = read_register(request[1], hit);
      queue_reply(request, {(opcode | opcode_reply) | header_bits[0], request[1], value, hit ? 0u : 2u});
      return;
    }
    case opcode_status: {
      if (request.size() != 1) break;
      uint32_t steps = steps_held(0) | (steps_held(1) << 2) | (link_up ? 0x10u : 0u);
      Words reply{(opcode | opcode_reply) | header_bits[0], acknowledged, expected, steps};
      if (version >= 0x00010400) {
        bool hit;
        reply.push_back(0);
        reply.push_back(read_register(register_reset_count, hit));
      }
      queue_reply(request, reply);
      return;
    }
    case opcode_key_load: {
      uint32_t count = request.size() >= 4 ? request[3] : 0;
      uint32_t first = request.size() >= 4 ? request[2] : 0;
      if (request.size() < 4 || count < 1 || count > 32 || request.size() != 4 + 9 * size_t(count) ||
          (first % 32) + count > 32 || first >= (1u << 20)) {
        queue_reply(request, load_reply(request, 3));
        return;
      }
      uint32_t sequence = request[1];
      int forced = load_status ? load_status(sequence) : -1;
      if (forced >= 0) {
        queue_reply(request, load_reply(request, uint32_t(forced)));
        return;
      }
      if (sequence == expected) {
        double done = now() + load_write_s;
        if (!loads_.empty()) done = std::max(done, loads_.back().done + load_write_s);
        loads_.push_back({request, done});
        ++expected;
      } else if (!serial_not_after(expected, sequence)) {
        queue_reply(request, load_reply(request, 1));
      } else {
        queue_reply(request, load_reply(request, 2));
      }
      return;
    }
    case opcode_query_step: {
      if (request.size() != 264) break;
      int engine = engine_of(request);
      uint32_t flags = request[1];
      uint32_t count = request[4];
      uint32_t base = request[5] & 0x7FFF;
      uint32_t window_first = request[6] & 0xFFFF;
      uint32_t window_count = (request[6] >> 16) & 0x3F;
      uint32_t status = 0;
      if (engine > 1 || count < 1 || count > 32768 || window_count > 32 || window_first + window_count > count ||
          base + (count + 31) / 32 > 32768 || ((flags & 4) && (flags >> 16) == 0))
        status = step_bad_argument;
      if (!status && step_reject) status = step_reject(request);
      if (!status && steps_held(engine) >= 2) {
        status = step_queue_full;
        violations.push_back("a third step sent to engine " + std::to_string(engine) +
                             " while two of its steps had no result");
      }
      if (status) {
        Step step;
        step.words = request;
        step.engine = engine;
        queue_reply(request, build_result(step, status, false));
        return;
      }
      Step step;
      step.words = request;
      step.tag = tag_of(request);
      step.engine = engine;
      step.accepted = now();
      step.stalled = step_stall && step_stall(request);
      queues_[engine].push_back(step);
      most_steps_held[engine] = std::max(most_steps_held[engine], int(queues_[engine].size()));
      return;
    }
    default:
      queue_reply(request, {opcode_error | header_bits[0], 1});
      return;
  }
  queue_reply(request, {opcode_error | header_bits[0], 2});
}

Words Board::build_result(const Step& step, uint32_t status, bool scored) {
  const Words& request = step.words;
  uint32_t count = request[4];
  uint32_t window_first = request[6] & 0xFFFF;
  uint32_t window_count = scored ? (request[6] >> 16) & 0x3F : 0;
  Words result(29 + 8 * window_count, 0);
  result[0] = (opcode_query_step | opcode_reply) | (request[0] & 0xFFFFFF00u);
  result[1] = status;
  result[2] = count;
  result[3] = request[6] & 0x003FFFFFu;
  if (!scored) return result;

  int maxima[8];
  unsigned long long sums[8];
  static int scores[256];
  if (compute_results) {
    static std::vector<unsigned char> records(size_t(32768) * 36);
    uint32_t base_key = (request[5] & 0x7FFF) * 32;
    for (uint32_t k = 0; k < count; ++k) {
      auto found = memory.find(base_key + k);
      if (found != memory.end())
        memcpy(&records[size_t(k) * 36], found->second.data(), 36);
      else
        memset(&records[size_t(k) * 36], 0, 36);
    }
    uint32_t bank = bank_base + 0x200 * (request[1] & 1);
    int phases[32];
    for (int i = 0; i < 32; ++i) phases[i] = int(registers[bank + 0x100 + 4 * i]);
    int32_t multiplier = int32_t(registers[bank + 8] << 14) >> 14;
    int queries[512];
    for (int e = 0; e < 512; ++e) queries[e] = int16_t(request[8 + e / 2] >> (16 * (e & 1)));
    int sliding = (request[1] >> 2) & 1;
    int outcome = attn_model_step_masked(
        int(registers[bank] & 1), int(registers[bank + 4]), multiplier, int(registers[bank + 0xC]), phases, queries,
        int(request[2]), int(request[3]), int(count), records.data(), int(window_first), int(window_count), maxima,
        sums, scores, int((request[1] >> 1) & 1), sliding, sliding ? int(request[1] >> 16) : 0);
    if (outcome != 0) violations.push_back("the model refused step tag " + std::to_string(step.tag));
  } else {
    for (int h = 0; h < 8; ++h) {
      maxima[h] = int(step.tag) * 8 + h;
      sums[h] = (uint64_t(h) << 32) | step.tag;
    }
    for (uint32_t i = 0; i < 8 * window_count; ++i) scores[i] = int(step.tag) * 1000 + int(i);
  }
  for (int h = 0; h < 8; ++h) {
    result[4 + 3 * h] = uint32_t(maxima[h]);
    result[5 + 3 * h] = uint32_t(sums[h]);
    result[6 + 3 * h] = uint32_t(sums[h] >> 32) & 0xFF;
  }
  for (uint32_t i = 0; i < 8 * window_count; ++i) result[29 + i] = uint32_t(scores[i]);
  return result;
}

void Board::finish_step(int engine) {
  Step step = queues_[engine].front();
  queues_[engine].erase(queues_[engine].begin());
  registers[engine ? register_engine_status_1 : register_engine_status_0] += 0x10000;
  uint32_t marks = step_marks ? step_marks(step.words) : 0;
  queue_reply(step.words, build_result(step, step_scored | marks, true));
}

void Board::board_reset() {
  std::lock_guard<std::recursive_mutex> guard(lock);
  ++key_cache_losses;
  ++core_resets;
  acknowledgements_seen_.clear();
  expected = 1;
  acknowledged = 0;
  loads_.clear();
  queues_[0].clear();
  queues_[1].clear();
  memory.clear();
}

void Board::key_cache_loss() {
  std::lock_guard<std::recursive_mutex> guard(lock);
  ++key_cache_losses;
  loads_.clear();
  expected = acknowledged + 1;
  memory.clear();
}

void Board::advance() {
  double time = now();

  while (!loads_.empty() && loads_.front().done <= time) {
    const Words& load = loads_.front().words;
    uint32_t first = load[2];
    for (uint32_t k = 0; k < load[3]; ++k) {
      std::array<uint8_t, 36> record;
      memcpy(record.data(), &load[4 + 9 * k], 36);
      memory[first + k] = record;
    }
    ++writes_of_sequence[load[1]];
    acknowledged = load[1];
    queue_reply(load, load_reply(load, 0));
    loads_.erase(loads_.begin());
  }

  double timeout = registers[register_step_timeout] * 25e-9;
  for (int engine = 0; engine < 2; ++engine) {
    auto& queue = queues_[engine];
    for (size_t index = 0; index < queue.size();) {
      Step& step = queue[index];
      bool met = serial_not_after(step.words[7], acknowledged);
      if (!met && time - step.accepted > timeout) {
        Step rejected = step;
        queue.erase(queue.begin() + long(index));
        queue_reply(rejected.words, build_result(rejected, step_timed_out, false));
        continue;
      }
      ++index;
    }
    if (queue.empty()) continue;
    Step& head = queue.front();
    if (head.finish < 0 && serial_not_after(head.words[7], acknowledged))
      head.finish = time + step_base_s + step_key_s * head.words[4];
    if (head.finish >= 0 && head.finish <= time && !head.stalled) finish_step(engine);
  }

  for (size_t index = 0; index < pending_.size();) {
    if (pending_[index].due <= time) {
      Words words = pending_[index].words;
      pending_.erase(pending_.begin() + long(index));
      send(words);
      continue;
    }
    ++index;
  }
}

}
