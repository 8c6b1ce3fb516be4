#include <cmath>
#include <cstdio>
#include <cstring>
#include <limits>
#include <map>
#include <set>

#include "attn_model_api.h"
#include "check.h"

using check::expect;
using check::expect_result;
using fake::Reply;
using fake::Words;

namespace {

const double forever = std::numeric_limits<double>::infinity();

attn_bank_config make_bank(int pairing, double base) {
  attn_bank_config bank;
  memset(&bank, 0, sizeof bank);
  bank.pairing = pairing;
  bank.key_fraction = 10;
  bank.score_multiplier = 94548;
  bank.score_shift = 26;
  for (int i = 0; i < ATTN_FREQUENCIES; ++i)
    bank.phase_increments[i] = uint32_t(std::llround(std::ldexp(std::pow(base, -2.0 * i / 64) / (2 * M_PI), 32)));
  return bank;
}

struct Expected {
  int maxima[8];
  unsigned long long sums[8];
  int scores[256];
};

Expected model_result(const attn_bank_config& bank, const attn_step& step, const std::vector<uint8_t>& cache) {
  static std::vector<unsigned char> records(size_t(32768) * 36);
  for (uint32_t k = 0; k < step.key_count; ++k) {
    size_t key = size_t(step.base_page) * 32 + k;
    if (key < cache.size() / 36)
      memcpy(&records[size_t(k) * 36], &cache[key * 36], 36);
    else
      memset(&records[size_t(k) * 36], 0, 36);
  }
  int phases[32];
  for (int i = 0; i < 32; ++i) phases[i] = int(bank.phase_increments[i]);
  int queries[512];
  for (int e = 0; e < 512; ++e) queries[e] = step.queries[e];
  Expected expected;
  memset(&expected, 0, sizeof expected);
  attn_model_step_masked(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift, phases, queries,
                         int(step.query_position), int(step.first_position), int(step.key_count), records.data(),
                         int(step.window_first), int(step.window_count), expected.maxima, expected.sums,
                         expected.scores, step.causal, step.sliding_window,
                         step.sliding_window ? int(step.window_length) : 0);
  return expected;
}

bool same_result(const attn_step_result& result, const Expected& expected, const attn_step& step) {
  if (result.status != 1 || result.key_count != step.key_count || result.window_first != step.window_first ||
      result.window_count != step.window_count || result.engine != step.engine)
    return false;
  for (int h = 0; h < 8; ++h)
    if (result.maxima[h] != expected.maxima[h] || result.sums[h] != expected.sums[h]) return false;
  for (uint32_t i = 0; i < 8 * step.window_count; ++i)
    if (result.window_scores[i] != expected.scores[i]) return false;
  return true;
}

// loads of one request each, as the board saw them
std::vector<Words> loads_seen(check::Session& session) {
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  std::vector<Words> loads;
  for (auto& one : session.board.received)
    if (fake::opcode_of(one.words) == fake::opcode_key_load) loads.push_back(one.words);
  return loads;
}

bool memory_holds(check::Session& session, uint32_t first_key, const std::vector<uint8_t>& records) {
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  for (size_t k = 0; k < records.size() / 36; ++k) {
    auto found = session.board.memory.find(uint32_t(first_key + k));
    if (found == session.board.memory.end() || memcmp(found->second.data(), &records[k * 36], 36) != 0) return false;
  }
  return true;
}

bool each_load_written_once(check::Session& session, uint32_t first, uint32_t last) {
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  bool good = true;
  for (uint32_t sequence = first; sequence <= last; ++sequence)
    if (session.board.writes_of_sequence[sequence] != 1) {
      printf("  load %u written %d times\n", sequence, session.board.writes_of_sequence[sequence]);
      good = false;
    }
  return good;
}

// attn_next_result waits step_timeout_s, and a resend comes only after that, so a caller asks again
attn_result next_result_patiently(attn_board* board, attn_step_result* result, int attempts) {
  attn_result outcome = ATTN_ERROR_TIMEOUT;
  for (int attempt = 0; attempt < attempts && outcome == ATTN_ERROR_TIMEOUT; ++attempt)
    outcome = attn_next_result(board, result);
  return outcome;
}

}

TEST(open_reads_identity_and_expected_sequence) {
  check::Session session;
  session.configure([&] {
    session.board.expected = 41;
    session.board.acknowledged = 40;
  });
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  expect(attn_last_sequence(session.handle) == 40 && attn_acknowledged_sequence(session.handle) == 40,
         "before any load the last and acknowledged sequences are LOAD_EXPECTED - 1");
  expect(attn_pages_sequence(session.handle, 0, 2048) == 40, "attn_pages_sequence before any load is 40");
  uint32_t version = 0;
  expect_result(attn_version(session.handle, &version), ATTN_OK, "attn_version");
  expect(version == 0x00010404, "VERSION read back");
  auto records = check::random_records(1, 3);
  expect_result(attn_load_records(session.handle, 5, 1, records.data()), ATTN_OK, "one-key load", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  auto loads = loads_seen(session);
  expect(loads.size() == 1 && loads[0][1] == 41, "the first load takes the board's LOAD_EXPECTED (41)");
  expect(attn_last_sequence(session.handle) == 41, "attn_last_sequence 41");
  expect(attn_acknowledged_sequence(session.handle) == 41, "attn_acknowledged_sequence 41");
  session.no_violations("open");
}

TEST(open_refuses_another_major_version_and_a_wrong_id) {
  for (uint32_t version : {0x00020100u, 0x00000100u, 0x01010100u}) {
    check::Session session;
    session.configure([&] { session.board.version = version; });
    char what[80];
    snprintf(what, sizeof what, "open with VERSION 0x%08X", version);
    expect_result(session.open(), ATTN_ERROR_VERSION, what, session.handle);
  }
  check::Session session;
  session.configure([&] { session.board.id = 0x5A770002; });
  attn_result result = session.open();
  expect(result != ATTN_OK, "open with ID 0x5A770002 fails: " + check::text(result));
}

TEST(version_1_0_refuses_masking_fields) {
  check::Session session(false);
  session.configure([&] { session.board.version = 0x00010000; });
  if (!expect_result(session.open(), ATTN_OK, "open with VERSION 1.0.0", session.handle)) return;
  attn_step step = check::make_step(0, 0, 32, 0, 5);
  step.causal = 1;
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_ERROR_ARGUMENT, "causal step on 1.0",
                session.handle);
  step.causal = 0;
  step.sliding_window = 1;
  step.window_length = 8;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_ERROR_ARGUMENT, "sliding step on 1.0",
                session.handle);
  expect(session.board.count_received(fake::opcode_query_step) == 0, "no masked step reached a 1.0 board");
  step.sliding_window = 0;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "unmasked step on 1.0", session.handle);
  attn_step_result result;
  expect_result(attn_next_result(session.handle, &result), ATTN_OK, "its result", session.handle);
}

TEST(register_status_and_error_replies_reach_the_caller) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  uint32_t value = 0;
  expect_result(attn_read_register(session.handle, 0x0200, &value), ATTN_ERROR_NO_REGISTER, "read of 0x0200",
                session.handle);
  expect_result(attn_write_register(session.handle, 0x0204, 1), ATTN_ERROR_NO_REGISTER, "write of 0x0204",
                session.handle);

  // a held step makes its bank busy and LOAD_EXPECTED refused
  session.configure([&] { session.board.step_stall = [](const Words&) { return true; }; });
  attn_step step = check::make_step(0, 0, 32, 0, 6);
  step.bank = 1;
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "stalled step", session.handle);
  session.board.wait_until([&] { return session.board.count_received(fake::opcode_query_step) >= 1; }, 0.5);
  attn_bank_config bank = make_bank(0, 10000);
  expect_result(attn_write_bank(session.handle, 1, &bank), ATTN_ERROR_BANK_IN_USE, "write of a bank in use",
                session.handle);
  expect_result(attn_write_bank(session.handle, 0, &bank), ATTN_OK, "write of the other bank", session.handle);
  expect_result(attn_write_register(session.handle, 0x0028, 5), ATTN_ERROR_PORT_BUSY,
                "LOAD_EXPECTED write with a step held", session.handle);
  session.board.release_stalled();
  attn_step_result result;
  expect_result(attn_next_result(session.handle, &result), ATTN_OK, "stalled step's result", session.handle);

  // ERROR replies
  session.configure([&] {
    session.board.error_status = [](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_register_read && request[1] == 0x0010 ? 2u : 0u;
    };
  });
  expect_result(attn_read_register(session.handle, 0x0010, &value), ATTN_ERROR_REPLY, "ERROR 2 to a read",
                session.handle);
  session.configure([&] {
    session.board.error_status = [](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_register_write ? 1u : 0u;
    };
  });
  expect_result(attn_write_register(session.handle, 0x0010, 5), ATTN_ERROR_REPLY, "ERROR 1 to a write",
                session.handle);
  session.configure([&] {
    session.board.error_status = [](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_status ? 2u : 0u;
    };
  });
  attn_board_status status;
  expect_result(attn_read_status(session.handle, &status), ATTN_ERROR_REPLY, "ERROR 2 to STATUS", session.handle);
  session.configure([&] { session.board.error_status = nullptr; });
  expect_result(attn_read_register(session.handle, 0x0010, &value), ATTN_OK, "read after the errors",
                session.handle);
  expect(value == 1, "MAC_LOW reads 1");
}

TEST(register_requests_are_retried) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  int dropped = 0;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_register_read && request[1] == 0x0018 && dropped++ < 2;
    };
  });
  uint32_t value = 0;
  size_t before = session.board.count_received(fake::opcode_register_read);
  expect_result(attn_read_register(session.handle, 0x0018, &value), ATTN_OK, "read with two requests lost",
                session.handle);
  expect(value == 0xC0A80164, "IP_ADDRESS after retries");
  expect(session.board.count_received(fake::opcode_register_read) - before == 3, "three requests for the read");

  session.configure([&] {
    session.board.drop_request = [](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_register_read;
    };
  });
  before = session.board.count_received(fake::opcode_register_read);
  double start = check::seconds();
  expect_result(attn_read_register(session.handle, 0x0018, &value), ATTN_ERROR_TIMEOUT, "read with every request lost",
                session.handle);
  double took = check::seconds() - start;
  size_t sent = session.board.count_received(fake::opcode_register_read) - before;
  expect(sent == size_t(1 + session.options.retries),
         "a lost read is sent 1 + retries times: " + std::to_string(sent));
  expect(took >= 0.9 * (1 + session.options.retries) * session.options.reply_timeout_s && took < 2.0,
         "time-out after (1 + retries) reply time-outs: " + std::to_string(took) + " s");

  session.configure([&] {
    session.board.drop_request = [](const Words& request) { return fake::opcode_of(request) == fake::opcode_status; };
  });
  attn_board_status status;
  expect_result(attn_read_status(session.handle, &status), ATTN_ERROR_TIMEOUT, "STATUS with every request lost",
                session.handle);
}

TEST(duplicated_delayed_and_reordered_replies) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  // every reply twice, the first read's reply late enough to be retried
  bool first = true;
  session.configure([&] {
    session.board.shape_reply = [&](const Words& request, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(request) == fake::opcode_register_read && request[1] == 0x0014 && first) {
        first = false;
        return {{0.08, reply}, {0.09, reply}};
      }
      return {{0.0, reply}, {0.002, reply}};
    };
  });
  const std::vector<std::pair<uint32_t, uint32_t>> registers = {
      {0x0014, 0x200}, {0x0018, 0xC0A80164}, {0x001C, 0x7A11}, {0x0010, 1}, {0x0020, 40000000}, {0x0000, 0x5A770001}};
  for (int round = 0; round < 3; ++round)
    for (auto& one : registers) {
      uint32_t value = 0;
      attn_result result = attn_read_register(session.handle, one.first, &value);
      char what[120];
      snprintf(what, sizeof what, "read 0x%04X round %d with duplicated and late replies: 0x%08X", one.first, round,
               value);
      expect(result == ATTN_OK && value == one.second, what);
    }
  uint32_t written = 0;
  for (uint32_t value : {0x11u, 0x22u, 0x33u}) {
    expect_result(attn_write_register(session.handle, 0x0044, value), ATTN_OK, "write of INJECT_ADDRESS");
    attn_read_register(session.handle, 0x0044, &written);
    expect(written == value, "INJECT_ADDRESS reads back what was written");
  }
  // an unsolicited reply with a tag the host never used, and one with a stale opcode
  session.board.inject({0x0082u | (0xBEEFu << 16), 0x0018, 0xDEADBEEF, 0});
  session.board.inject({0x0084u | (0xBEEEu << 16), 1, 32, 0});
  uint32_t value = 0;
  expect_result(attn_read_register(session.handle, 0x0018, &value), ATTN_OK, "read after stray replies");
  expect(value == 0xC0A80164, "a stray reply is not taken for the read");
  session.no_violations("duplicated replies");
}

TEST(bank_registers_round_trip) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  attn_bank_config written = make_bank(1, 500000);
  written.key_fraction = 17;
  written.score_multiplier = -131072;
  written.score_shift = 63;
  expect_result(attn_write_bank(session.handle, 1, &written), ATTN_OK, "write bank 1", session.handle);
  attn_bank_config read;
  memset(&read, 0x55, sizeof read);
  expect_result(attn_read_bank(session.handle, 1, &read), ATTN_OK, "read bank 1", session.handle);
  expect(read.pairing == 1 && read.key_fraction == 17 && read.score_multiplier == -131072 && read.score_shift == 63 &&
             memcmp(read.phase_increments, written.phase_increments, sizeof read.phase_increments) == 0,
         "bank 1 reads back, multiplier sign-extended from 18 bits");
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  auto& registers = session.board.registers;
  expect(registers[0x1200] == 1 && registers[0x1204] == 17 && registers[0x1208] == 0x20000 && registers[0x120C] == 63,
         "bank 1 fields at 0x1200 to 0x120C");
  expect(registers[0x1300] == written.phase_increments[0] && registers[0x137C] == written.phase_increments[31],
         "phase increments at 0x1300 + 4 i");
  expect(registers[0x1000] == 0 && registers[0x1004] == 10, "bank 0 untouched");
}

TEST(status_and_wait_ready) {
  check::Session session(false);
  session.configure([&] {
    session.board.status_register = 0x1F;
    session.board.link_up = true;
    session.board.expected = 9;
    session.board.acknowledged = 8;
  });
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  attn_board_status status;
  memset(&status, 0x55, sizeof status);
  expect_result(attn_read_status(session.handle, &status), ATTN_OK, "attn_read_status", session.handle);
  expect(status.status_register == 0x3F && status.pll_locked[0] && status.pll_locked[1] && status.pll_locked[2] &&
             status.rx_clock_present && status.usb_clock_present && status.link_up && !status.memory_ready,
         "STATUS register fields");
  expect(status.load_acknowledged == 8 && status.load_expected == 9 && status.steps_held[0] == 0 &&
             status.steps_held[1] == 0,
         "STATUS packet fields");

  double start = check::seconds();
  expect_result(attn_wait_ready(session.handle), ATTN_ERROR_TIMEOUT, "wait-ready without memory ready",
                session.handle);
  double took = check::seconds() - start;
  expect(took >= 0.9 * session.options.ready_timeout_s && took < session.options.ready_timeout_s + 0.5,
         "wait-ready gives up after ready_timeout_s: " + std::to_string(took) + " s");

  session.configure([&] { session.board.status_register = 0x5B; });
  std::thread later([&] {
    std::this_thread::sleep_for(std::chrono::milliseconds(100));
    session.configure([&] { session.board.status_register = 0x7F; });
  });
  expect_result(attn_wait_ready(session.handle), ATTN_OK, "wait-ready once the board gets ready", session.handle);
  later.join();
  session.configure([&] { session.board.status_register = 0x7E; });
  expect_result(attn_wait_ready(session.handle), ATTN_ERROR_TIMEOUT, "wait-ready without PLL A lock");
  session.configure([&] {
    session.board.status_register = 0x7F;
    session.board.link_up = false;
  });
  expect_result(attn_wait_ready(session.handle), ATTN_ERROR_TIMEOUT, "wait-ready with the link down");
}

TEST(loads_split_at_pages_in_sequence) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  auto records = check::random_records(100, 21);
  expect_result(attn_load_records(session.handle, 32768 + 40, 100, records.data()), ATTN_OK, "load of 100 keys",
                session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  auto loads = loads_seen(session);
  const uint32_t firsts[] = {32808, 32832, 32864, 32896};
  const uint32_t counts[] = {24, 32, 32, 12};
  bool layout = loads.size() == 4;
  for (size_t i = 0; layout && i < 4; ++i) {
    layout = loads[i][1] == i + 1 && loads[i][2] == firsts[i] && loads[i][3] == counts[i] &&
             loads[i].size() == 4 + 9 * counts[i];
    uint32_t offset = firsts[i] - 32808;
    layout = layout && memcmp(&loads[i][4], &records[size_t(offset) * 36], size_t(counts[i]) * 36) == 0;
  }
  expect(layout, "loads of 24, 32, 32 and 12 keys in sequences 1 to 4, records as given");
  expect(memory_holds(session, 32808, records), "the board holds the 100 records");
  expect(attn_last_sequence(session.handle) == 4 && attn_acknowledged_sequence(session.handle) == 4,
         "last and acknowledged sequence 4");
  // the board takes first keys below 2^20 only
  expect_result(attn_load_records(session.handle, (1u << 20) - 1, 2, records.data()), ATTN_ERROR_ARGUMENT,
                "a load past key 2^20 - 1", session.handle);
  expect(loads_seen(session).size() == 4, "and nothing sent for it");
  session.no_violations("page split");
}

TEST(load_window_and_return_before_acknowledgement) {
  for (unsigned window : {16u, 4u}) {
    check::Session session(false);
    session.options.load_window = window;
    session.options.reply_timeout_s = 0.5;
    session.configure([&] { session.board.load_write_s = 0.004; });
    if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
    auto records = check::random_records(64 * 32, 22);
    expect_result(attn_load_records(session.handle, 0, 64 * 32, records.data()), ATTN_OK, "64 loads",
                  session.handle);
    uint32_t acknowledged_at_return = attn_acknowledged_sequence(session.handle);
    uint32_t board_at_return;
    {
      std::lock_guard<std::recursive_mutex> guard(session.board.lock);
      board_at_return = session.board.acknowledged;
    }
    expect(board_at_return < 64, "attn_load_records returns before every load is acknowledged (board at " +
                                     std::to_string(board_at_return) + ")");
    expect(acknowledged_at_return <= board_at_return, "the library's acknowledged sequence is never ahead");
    expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
    expect(attn_acknowledged_sequence(session.handle) == 64, "64 acknowledged after the flush");
    // loads in flight when each load arrived
    std::lock_guard<std::recursive_mutex> guard(session.board.lock);
    uint32_t most = 0;
    for (auto& one : session.board.received) {
      if (fake::opcode_of(one.words) != fake::opcode_key_load) continue;
      double when = one.time;
      uint32_t acknowledged = 0;
      for (auto& reply : session.board.sent)
        if (reply.time <= when && fake::opcode_of(reply.words) == (fake::opcode_key_load | fake::opcode_reply))
          acknowledged = std::max(acknowledged, reply.words[1]);
      most = std::max(most, one.words[1] - acknowledged);
    }
    expect(most <= window, "at most " + std::to_string(window) + " loads unacknowledged in flight, saw " +
                               std::to_string(most));
    expect(most >= window - 1, "the window is used (" + std::to_string(most) + " in flight)");
  }
}

TEST(lost_load_resent_from_the_gap) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  std::set<uint32_t> lost;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      if (fake::opcode_of(request) != fake::opcode_key_load || request[1] != 3 || lost.count(3)) return false;
      lost.insert(3);
      return true;
    };
  });
  auto records = check::random_records(8 * 32, 23);
  expect_result(attn_load_records(session.handle, 0, 8 * 32, records.data()), ATTN_OK, "8 loads, load 3 lost",
                session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  expect(memory_holds(session, 0, records), "the board holds every record");
  expect(each_load_written_once(session, 1, 8), "each load written once");
  auto loads = loads_seen(session);
  bool resent_from_three = false;
  for (size_t i = 8; i < loads.size(); ++i)
    if (loads[i][1] == 3) resent_from_three = true;
  bool nothing_before = true;
  for (size_t i = 8; i < loads.size(); ++i)
    if (loads[i][1] < 3) nothing_before = false;
  expect(resent_from_three, "load 3 resent");
  expect(nothing_before, "loads 1 and 2, acknowledged, never resent");
  session.no_violations("lost load");
}

TEST(status_2_answer_triggers_the_resend) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  int forced = 0;
  session.configure([&] {
    session.board.load_status = [&](uint32_t sequence) { return sequence == 5 && forced++ == 0 ? 2 : -1; };
  });
  auto records = check::random_records(10 * 32, 24);
  double start = check::seconds();
  expect_result(attn_load_records(session.handle, 0, 10 * 32, records.data()), ATTN_OK, "10 loads, load 5 refused",
                session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  expect(memory_holds(session, 0, records), "the board holds every record");
  expect(each_load_written_once(session, 1, 10), "each load written once");
  printf("  recovered in %.3f s\n", check::seconds() - start);
  session.no_violations("status 2");
}

TEST(lost_acknowledgements_are_not_resent) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.shape_reply = [&](const Words& request, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(reply) == (fake::opcode_key_load | fake::opcode_reply) && reply[3] == 0 && request[1] >= 2 &&
          request[1] <= 6)
        return {};
      return {{0.0, reply}};
    };
  });
  auto records = check::random_records(6 * 32, 25);
  expect_result(attn_load_records(session.handle, 0, 6 * 32, records.data()), ATTN_OK, "6 loads", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush with acknowledgements 2 to 6 lost", session.handle);
  expect(attn_acknowledged_sequence(session.handle) == 6, "acknowledged 6");
  expect(each_load_written_once(session, 1, 6), "each load written once");
  auto loads = loads_seen(session);
  expect(loads.size() == 6, "no load sent again once STATUS shows it acknowledged (" + std::to_string(loads.size()) +
                                " loads sent)");
  session.no_violations("lost acknowledgements");
}

TEST(cumulative_acknowledgements) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.shape_reply = [&](const Words& request, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(reply) == (fake::opcode_key_load | fake::opcode_reply) && reply[3] == 0 && request[1] % 4)
        return {};
      return {{0.0, reply}};
    };
  });
  auto records = check::random_records(12 * 32, 26);
  expect_result(attn_load_records(session.handle, 0, 12 * 32, records.data()), ATTN_OK, "12 loads", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  expect(loads_seen(session).size() == 12, "every fourth acknowledgement covers the three before it, no resend");
  // the load call checks RESET_COUNT only when none was seen for a millisecond, the flush always
  uint64_t status_requests = session.board.count_received(fake::opcode_status);
  expect(status_requests >= 2 && status_requests <= 3,
         "no STATUS beyond the RESET_COUNT checks of the open and the two calls");
  session.no_violations("cumulative acknowledgements");
}

TEST(repeated_loads_count_as_progress) {
  check::Session session(false);
  session.configure([&] { session.board.load_write_s = 0.12; });
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  auto records = check::random_records(6 * 32, 27);
  expect_result(attn_load_records(session.handle, 0, 6 * 32, records.data()), ATTN_OK, "6 slow loads",
                session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK,
                "flush of loads written slower than the reply time-out, repeats answered with status 1",
                session.handle);
  expect(each_load_written_once(session, 1, 6), "each load written once");
  size_t repeated = 0;
  {
    std::lock_guard<std::recursive_mutex> guard(session.board.lock);
    for (auto& one : session.board.sent)
      if (fake::opcode_of(one.words) == (fake::opcode_key_load | fake::opcode_reply) && one.words[3] == 1) ++repeated;
  }
  expect(repeated > 0, "the board answered repeated loads with status 1 (" + std::to_string(repeated) + ")");
  session.no_violations("repeated loads");
}

TEST(loads_that_never_arrive_give_a_load_error) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.drop_request = [](const Words& request) { return fake::opcode_of(request) == fake::opcode_key_load; };
  });
  auto records = check::random_records(3 * 32, 28);
  double start = check::seconds();
  attn_result loaded = attn_load_records(session.handle, 0, 3 * 32, records.data());
  attn_result flushed = loaded == ATTN_OK ? attn_load_flush(session.handle) : loaded;
  double took = check::seconds() - start;
  expect_result(flushed, ATTN_ERROR_LOAD, "every load lost", session.handle);
  expect(attn_last_error(session.handle) && attn_last_error(session.handle)[0], "a reason in attn_last_error");
  expect(took < 5.0, "the load error comes within 5 s (" + std::to_string(took) + " s)");
}

TEST(link_drop_in_mid_load_resumes_after_the_acknowledged_load) {
  check::Session session(false);
  session.configure([&] { session.board.load_write_s = 0.001; });
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  double drop_from = -1;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      double now = session.board.now();
      if (drop_from < 0 && fake::opcode_of(request) == fake::opcode_key_load && request[1] == 9) drop_from = now;
      bool down = drop_from >= 0 && now < drop_from + 0.15;
      session.board.link_up = !down;
      return down;
    };
  });
  auto records = check::random_records(24 * 32, 29);
  expect_result(attn_load_records(session.handle, 32768, 24 * 32, records.data()), ATTN_OK, "24 loads",
                session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush across the link drop", session.handle);
  expect(memory_holds(session, 32768, records), "the board holds every record");
  expect(each_load_written_once(session, 1, 24), "each load written once");
  // the first load sent after the outage follows the acknowledged one
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  uint32_t acknowledged = 0;
  uint32_t first_after = 0;
  for (auto& one : session.board.sent)
    if (one.time < drop_from + 0.15 && fake::opcode_of(one.words) == (fake::opcode_key_load | fake::opcode_reply))
      acknowledged = std::max(acknowledged, one.words[1]);
  for (auto& one : session.board.received)
    if (one.time >= drop_from + 0.15 && fake::opcode_of(one.words) == fake::opcode_key_load) {
      first_after = one.words[1];
      break;
    }
  expect(first_after == acknowledged + 1, "resumed at load " + std::to_string(first_after) + " after acknowledged " +
                                              std::to_string(acknowledged));
  for (auto& violation : session.board.violations) printf("  board: %s\n", violation.c_str());
  expect(session.board.violations.empty(), "no acknowledged load sent again");
}

TEST(resume_loads_at_once) {
  check::Session session(false);
  session.options.reply_timeout_s = 1.0;
  session.configure([&] { session.board.load_write_s = 0.0005; });
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_key_load && !session.board.link_up;
    };
    session.board.link_up = true;
  });
  auto first = check::random_records(3 * 32, 30);
  expect_result(attn_load_records(session.handle, 0, 3 * 32, first.data()), ATTN_OK, "loads 1 to 3", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  session.configure([&] { session.board.link_up = false; });
  auto second = check::random_records(3 * 32, 31);
  expect_result(attn_load_records(session.handle, 96, 3 * 32, second.data()), ATTN_OK, "loads 4 to 6 lost",
                session.handle);
  session.configure([&] { session.board.link_up = true; });
  double start = check::seconds();
  expect_result(attn_resume_loads(session.handle), ATTN_OK, "attn_resume_loads", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  double took = check::seconds() - start;
  expect(took < 0.5, "resent at once, not after the 1 s reply time-out (" + std::to_string(took) + " s)");
  expect(memory_holds(session, 96, second), "the board holds loads 4 to 6");
  expect(each_load_written_once(session, 1, 6), "each load written once");
  auto loads = loads_seen(session);
  bool early_resent = false;
  for (size_t i = 3; i < loads.size(); ++i)
    if (loads[i][1] <= 3) early_resent = true;
  expect(!early_resent, "loads 1 to 3 not resent");
  session.no_violations("resume");
}

TEST(core_reset_is_reported) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  auto records = check::random_records(4 * 32, 32);
  expect_result(attn_load_records(session.handle, 0, 4 * 32, records.data()), ATTN_OK, "loads 1 to 4",
                session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  session.configure([&] {
    session.board.expected = 1;
    session.board.acknowledged = 0;
  });
  attn_result loaded = attn_load_records(session.handle, 128, 2 * 32, records.data());
  attn_result flushed = loaded == ATTN_OK ? attn_load_flush(session.handle) : loaded;
  expect_result(flushed, ATTN_ERROR_LOAD, "loads after a core reset", session.handle);
  if (attn_last_error(session.handle)) printf("  reason: %s\n", attn_last_error(session.handle));
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  expect(session.board.memory.count(128) == 0, "nothing written under the restarted sequence");
}

TEST(steps_match_the_model) {
  check::Session session(true);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  attn_bank_config banks[2] = {make_bank(0, 10000), make_bank(1, 500000)};
  for (int b = 0; b < 2; ++b) expect_result(attn_write_bank(session.handle, b, &banks[b]), ATTN_OK, "write bank");
  std::vector<uint8_t> cache(size_t(65536) * 36, 0);
  for (int head = 0; head < 2; ++head) {
    auto records = check::random_records(96, 40 + uint32_t(head));
    memcpy(&cache[size_t(attn_cache_key(head, 0)) * 36], records.data(), records.size());
    expect_result(attn_load_records(session.handle, attn_cache_key(head, 0), 96, records.data()), ATTN_OK, "load");
  }
  uint32_t last = attn_last_sequence(session.handle);

  std::vector<attn_step> steps;
  for (int pairing_bank = 0; pairing_bank < 2; ++pairing_bank)
    for (int engine = 0; engine < 2; ++engine) {
      attn_step step = check::make_step(engine, 0, 96, last, uint32_t(100 + steps.size()));
      step.bank = pairing_bank;
      step.window_first = 10;
      step.window_count = 32;
      steps.push_back(step);
      step.causal = 1;
      step.query_position = 40;
      step.queries[1] = -32768;
      steps.push_back(step);
      step.sliding_window = 1;
      step.window_length = 9;
      step.window_count = 20;
      step.window_first = 25;
      steps.push_back(step);
      step.causal = 0;
      step.window_length = 1;
      steps.push_back(step);
      step.sliding_window = 0;
      step.key_count = 1;
      step.first_position = 64;
      step.base_page = uint32_t(engine) * 1024 + 2;
      step.query_position = 63;
      step.window_first = 0;
      step.window_count = 1;
      steps.push_back(step);
    }
  std::map<uint64_t, size_t> index_of;
  for (size_t i = 0; i < steps.size(); ++i) {
    uint64_t step_id = 0;
    if (!expect_result(attn_submit_step(session.handle, &steps[i], &step_id), ATTN_OK, "submit", session.handle))
      return;
    index_of[step_id] = i;
  }
  size_t matched = 0;
  std::set<uint64_t> seen;
  std::set<uint16_t> tags;
  for (size_t i = 0; i < steps.size(); ++i) {
    attn_step_result result;
    if (!expect_result(attn_next_result(session.handle, &result), ATTN_OK, "result", session.handle)) break;
    if (!expect(index_of.count(result.step_id) && !seen.count(result.step_id), "result for a submitted step"))
      continue;
    seen.insert(result.step_id);
    tags.insert(result.tag);
    const attn_step& step = steps[index_of[result.step_id]];
    Expected expected = model_result(banks[step.bank], step, cache);
    if (same_result(result, expected, step))
      ++matched;
    else
      printf("  step %zu: status %u maximum %d (model %d) sum %llu (model %llu)\n", index_of[result.step_id],
             result.status, result.maxima[0], expected.maxima[0], (unsigned long long)result.sums[0],
             expected.sums[0]);
  }
  expect(matched == steps.size(), std::to_string(matched) + " of " + std::to_string(steps.size()) +
                                      " results equal the model bit for bit");
  expect(tags.size() == steps.size(), "every step under its own tag");
  session.no_violations("steps");
}

TEST(at_most_two_steps_outstanding_per_engine) {
  check::Session session(false);
  session.configure([&] { session.board.step_base_s = 0.02; });
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  for (int i = 0; i < 12; ++i) {
    attn_step step = check::make_step(i % 3 == 2, 0, 32, 0, uint32_t(i));
    uint64_t step_id;
    if (!expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle)) return;
  }
  size_t results = 0;
  attn_step_result result;
  while (attn_steps_outstanding(session.handle) > 0 && attn_next_result(session.handle, &result) == ATTN_OK)
    ++results;
  expect(results == 12, "12 results collected (" + std::to_string(results) + ")");
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  expect(session.board.most_steps_held[0] == 2, "engine 0 kept full with two steps (" +
                                                    std::to_string(session.board.most_steps_held[0]) + ")");
  expect(session.board.most_steps_held[1] <= 2, "engine 1 never above two");
  for (auto& violation : session.board.violations) printf("  board: %s\n", violation.c_str());
  expect(session.board.violations.empty(), "no third step sent and no queue-full rejection");
}

TEST(rejections_and_time_outs_reach_the_caller) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  // queue full, bad argument and a dependency time-out, each answered by the board
  session.configure([&] {
    session.board.step_reject = [](const Words& step) -> uint32_t {
      uint32_t marker = step[3];
      return marker == 1000 ? uint32_t(fake::step_queue_full) : marker == 2000 ? uint32_t(fake::step_bad_argument) : 0u;
    };
  });
  expect_result(attn_write_register(session.handle, 0x0020, 4000), ATTN_OK, "STEP_TIMEOUT 100 us");
  std::map<uint64_t, uint32_t> wanted;
  for (uint32_t marker : {0u, 1000u, 2000u, 3000u, 0u}) {
    attn_step step = check::make_step(0, 0, 32, 0, marker);
    step.first_position = marker;
    step.query_position = marker + 31;
    if (marker == 3000) step.depends_on = 77;
    uint64_t step_id;
    if (!expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle)) return;
    wanted[step_id] = marker == 1000 ? 2u : marker == 2000 ? 8u : marker == 3000 ? 4u : 1u;
  }
  for (size_t i = 0; i < wanted.size(); ++i) {
    attn_step_result result;
    memset(&result, 0, sizeof result);
    attn_result outcome = attn_next_result(session.handle, &result);
    if (!expect(wanted.count(result.step_id), "a result for step " + std::to_string(result.step_id) + ", outcome " +
                                                  check::text(outcome) + ", last error \"" +
                                                  attn_last_error(session.handle) + "\"")) {
      std::lock_guard<std::recursive_mutex> guard(session.board.lock);
      for (auto& one : session.board.received)
        if (fake::opcode_of(one.words) == fake::opcode_query_step)
          printf("  %.4f s: step tag %u first %u\n", one.time, fake::tag_of(one.words), one.words[3]);
      for (auto& one : session.board.sent)
        if (fake::opcode_of(one.words) == (fake::opcode_query_step | fake::opcode_reply))
          printf("  %.4f s: result tag %u status %u\n", one.time, fake::tag_of(one.words), one.words[1]);
      continue;
    }
    uint32_t status = wanted[result.step_id];
    attn_result expected_outcome = status == 1 ? ATTN_OK : ATTN_ERROR_STEP_REJECTED;
    expect_result(outcome, expected_outcome, "outcome of step " + std::to_string(result.step_id), session.handle);
    expect(result.status == status, "status of step " + std::to_string(result.step_id) + ": " +
                                        std::to_string(result.status) + ", expected " + std::to_string(status));
    if (status != 1)
      expect(result.error == ATTN_ERROR_STEP_REJECTED && result.window_count == 0,
             "result.error of a rejected step is ATTN_ERROR_STEP_REJECTED and its window count 0");
  }
}

TEST(status_bits_4_to_6_come_back_with_ok) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.shape_reply = [](const Words&, const Words& reply) -> std::vector<Reply> {
      Words changed = reply;
      if (fake::opcode_of(reply) == (fake::opcode_query_step | fake::opcode_reply)) {
        changed[1] |= 0x70;
        changed[28] = 3;
      }
      return {{0.0, changed}};
    };
  });
  attn_step step = check::make_step(1, 0, 32, 0, 9);
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle);
  attn_step_result result;
  expect_result(attn_next_result(session.handle, &result), ATTN_OK, "scored step with bits 4, 5 and 6",
                session.handle);
  expect(result.status == 0x71 && result.corrected == 3, "status 0x71 and 3 corrections passed to the caller");
}

TEST(results_are_matched_by_tag_in_arrival_order) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  // the first step's result arrives after the other engine's
  bool first = true;
  session.configure([&] {
    session.board.shape_reply = [&](const Words&, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(reply) == (fake::opcode_query_step | fake::opcode_reply) && first) {
        first = false;
        return {{0.05, reply}};
      }
      return {{0.0, reply}};
    };
  });
  attn_step a = check::make_step(0, 0, 32, 0, 1);
  attn_step b = check::make_step(1, 0, 32, 0, 2);
  uint64_t id_a, id_b;
  attn_submit_step(session.handle, &a, &id_a);
  attn_submit_step(session.handle, &b, &id_b);
  attn_step_result result;
  expect_result(attn_next_result(session.handle, &result), ATTN_OK, "first result", session.handle);
  expect(result.step_id == id_b && result.engine == 1, "engine 1's result, which arrived first, comes first");
  uint16_t tag_b = result.tag;
  expect(result.maxima[0] == int(tag_b) * 8, "engine 1's content under its tag");
  expect_result(attn_next_result(session.handle, &result), ATTN_OK, "second result", session.handle);
  expect(result.step_id == id_a && result.engine == 0 && result.maxima[0] == int(result.tag) * 8,
         "then engine 0's own result");
  session.no_violations("arrival order");
}

TEST(lost_result_is_resent_under_a_new_tag) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  int results = 0;
  session.configure([&] {
    session.board.shape_reply = [&](const Words&, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(reply) == (fake::opcode_query_step | fake::opcode_reply) && results++ == 0) return {};
      return {{0.0, reply}};
    };
  });
  attn_step step = check::make_step(0, 0, 64, 0, 3);
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle);
  attn_step_result result;
  double start = check::seconds();
  attn_result outcome = next_result_patiently(session.handle, &result, 10);
  double took = check::seconds() - start;
  expect_result(outcome, ATTN_OK, "result after the first was lost", session.handle);
  expect(result.step_id == step_id, "the resent step's result carries the original step id");
  std::lock_guard<std::recursive_mutex> guard(session.board.lock);
  std::vector<Words> steps;
  for (auto& one : session.board.received)
    if (fake::opcode_of(one.words) == fake::opcode_query_step) steps.push_back(one.words);
  if (!expect(steps.size() == 2, "the step was sent twice (" + std::to_string(steps.size()) + ")"))
    for (auto& one : session.board.received)
      printf("  %.3f s: opcode 0x%02X tag %u, %zu words, word 1 0x%X\n", one.time, fake::opcode_of(one.words),
             fake::tag_of(one.words), one.words.size(), one.words.size() > 1 ? one.words[1] : 0);
  if (steps.size() == 2) {
    expect(fake::tag_of(steps[0]) != fake::tag_of(steps[1]), "the resend has a new tag");
    expect(std::equal(steps[0].begin() + 1, steps[0].end(), steps[1].begin() + 1), "the resend has the same words");
    expect(result.tag == fake::tag_of(steps[1]), "the result is the resend's");
  }
  bool status_between = false;
  for (auto& one : session.board.received)
    if (fake::opcode_of(one.words) == fake::opcode_status) status_between = true;
  expect(status_between, "a STATUS check before the resend");
  double resent_at = -1;
  for (auto& one : session.board.received)
    if (fake::opcode_of(one.words) == fake::opcode_query_step) resent_at = one.time - session.board.received.front().time;
  // stale after step_timeout_s, STEP_TIMEOUT (1 s by default) and 400 ns a key
  double deadline = session.options.step_timeout_s + 1.0 + 64 * 400e-9;
  expect(resent_at >= deadline - 0.02 && resent_at < deadline + 0.1,
         "resent " + std::to_string(resent_at) + " s after open, at the deadline of " + std::to_string(deadline) +
             " s (" + std::to_string(took) + " s to the result)");
}

TEST(late_result_for_a_stale_tag_is_never_returned) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  // the first result is held back past the STATUS check, as a slow path of the network could hold it
  int results = 0;
  session.configure([&] {
    session.board.shape_reply = [&](const Words&, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(reply) == (fake::opcode_query_step | fake::opcode_reply) && results++ == 0)
        return {{forever, reply}};
      return {{0.0, reply}};
    };
  });
  attn_step step = check::make_step(0, 0, 32, 0, 4);
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle);
  attn_step_result result;
  expect_result(next_result_patiently(session.handle, &result, 10), ATTN_OK, "result of the resend", session.handle);
  uint16_t stale_tag = 0;
  {
    std::lock_guard<std::recursive_mutex> guard(session.board.lock);
    for (auto& one : session.board.received)
      if (fake::opcode_of(one.words) == fake::opcode_query_step) {
        stale_tag = fake::tag_of(one.words);
        break;
      }
  }
  expect(result.step_id == step_id && result.tag != stale_tag && result.maxima[0] == int(result.tag) * 8,
         "the result returned is the resend's, not the stale tag's");

  attn_step second = check::make_step(0, 32, 32, 0, 5);
  uint64_t second_id;
  expect_result(attn_submit_step(session.handle, &second, &second_id), ATTN_OK, "second step", session.handle);
  session.board.release_delayed();
  expect_result(attn_next_result(session.handle, &result), ATTN_OK, "second step's result", session.handle);
  expect(result.step_id == second_id && result.maxima[0] == int(result.tag) * 8,
         "the late stale result is not taken for the second step");
  session.board.wait_until([] { return true; }, 0.05);
  attn_result extra = attn_next_result(session.handle, &result);
  expect(extra == ATTN_ERROR_ARGUMENT || extra == ATTN_ERROR_TIMEOUT,
         "no result left after the late stale one: " + check::text(extra));
}

TEST(stale_tag_of_a_held_step_is_not_reused) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  // the engine keeps the first step, so STATUS counts it and gives no proof that its tag is free
  int stalled = 0;
  session.configure([&] { session.board.step_stall = [&](const Words&) { return stalled++ == 0; }; });
  attn_step step = check::make_step(0, 0, 32, 0, 8);
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle);
  attn_step_result result;
  attn_result first_wait = next_result_patiently(session.handle, &result, 6);
  expect_result(first_wait, ATTN_ERROR_TIMEOUT, "no result while the engine holds the step", session.handle);
  expect(session.board.count_received(fake::opcode_status) >= 1, "the time-out was checked with STATUS");

  // the tag counter wraps past the held step's tag
  uint32_t value;
  int failed_reads = 0;
  for (int i = 0; i < 66000; ++i)
    if (attn_read_register(session.handle, 0x0000, &value) != ATTN_OK || value != 0x5A770001) ++failed_reads;
  expect(failed_reads == 0, "66,000 reads while a step tag is held (" + std::to_string(failed_reads) + " failed)");

  session.board.release_stalled();
  int for_step = 0;
  for (int attempt = 0; attempt < 4; ++attempt) {
    attn_result outcome = attn_next_result(session.handle, &result);
    if (outcome == ATTN_ERROR_ARGUMENT) break;
    if (outcome == ATTN_OK && result.step_id == step_id) ++for_step;
  }
  expect(for_step == 1, "exactly one result returned for the held step (" + std::to_string(for_step) + ")");
  session.no_violations("held step tag");
}

TEST(steps_that_never_arrive_time_out) {
  check::Session session(false);
  session.options.retries = 2;
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.drop_request = [](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_query_step;
    };
  });
  attn_step step = check::make_step(1, 0, 32, 0, 6);
  uint64_t step_id;
  expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "submit", session.handle);
  attn_step_result result;
  attn_result outcome = ATTN_OK;
  double start = check::seconds();
  for (int attempt = 0; attempt < 25; ++attempt) {
    outcome = attn_next_result(session.handle, &result);
    if (outcome != ATTN_ERROR_TIMEOUT || attn_steps_outstanding(session.handle) == 0) break;
  }
  double took = check::seconds() - start;
  expect(outcome == ATTN_ERROR_TIMEOUT && result.step_id == step_id,
         "a step that never arrives is given up with ATTN_ERROR_TIMEOUT and its step id: " + check::text(outcome) +
             ", step " + std::to_string(result.step_id));
  size_t sent = session.board.count_received(fake::opcode_query_step);
  expect(sent == size_t(1 + session.options.retries), "sent 1 + retries times (" + std::to_string(sent) + ")");
  printf("  gave up after %.2f s with %s, %zu steps still outstanding\n", took, check::text(outcome).c_str(),
         attn_steps_outstanding(session.handle));
  expect(attn_steps_outstanding(session.handle) == 0, "the step given up is no longer outstanding");

  // the engine's two places must be free again once the lost step is given up
  session.configure([&] { session.board.drop_request = nullptr; });
  int scored = 0;
  for (int i = 0; i < 3; ++i) {
    attn_step next = check::make_step(1, 0, 32, 0, uint32_t(20 + i));
    if (attn_submit_step(session.handle, &next, &step_id) != ATTN_OK) break;
    if (next_result_patiently(session.handle, &result, 2) == ATTN_OK && result.step_id == step_id) ++scored;
  }
  expect(scored == 3, "three later steps on the same engine scored (" + std::to_string(scored) + ")");
}

TEST(step_error_reply_reaches_the_caller) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.error_status = [](const Words& request) {
      return fake::opcode_of(request) == fake::opcode_query_step ? 2u : 0u;
    };
  });
  attn_step step = check::make_step(0, 0, 32, 0, 7);
  uint64_t step_id;
  attn_result submitted = attn_submit_step(session.handle, &step, &step_id);
  attn_result outcome = submitted;
  attn_step_result result;
  if (submitted == ATTN_OK) outcome = attn_next_result(session.handle, &result);
  expect_result(outcome, ATTN_ERROR_REPLY, "ERROR 2 to a step", session.handle);
}

TEST(malformed_load_is_reported_at_once) {
  check::Session session(false);
  session.options.reply_timeout_s = 1.0;
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] { session.board.load_status = [](uint32_t sequence) { return sequence == 2 ? 3 : -1; }; });
  auto records = check::random_records(3 * 32, 33);
  double start = check::seconds();
  attn_result loaded = attn_load_records(session.handle, 0, 3 * 32, records.data());
  attn_result flushed = loaded == ATTN_OK ? attn_load_flush(session.handle) : loaded;
  double took = check::seconds() - start;
  expect_result(flushed, ATTN_ERROR_LOAD, "LOAD_ACK status 3", session.handle);
  std::string text = attn_last_error(session.handle) ? attn_last_error(session.handle) : "";
  expect(text.find('2') != std::string::npos, "the error names load 2: \"" + text + "\"");
  expect(took < 0.5, "reported at once, not after the 1 s reply time-out (" + std::to_string(took) + " s)");
}

TEST(pages_sequence_follows_the_last_load_of_each_page) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  auto records = check::random_records(64, 34);
  attn_load_records(session.handle, 0, 64, records.data());          // pages 0, 1: loads 1, 2
  attn_load_records(session.handle, 32768 + 40, 8, records.data());  // page 1025: load 3
  attn_load_records(session.handle, 5, 3, records.data());           // page 0: load 4
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);
  expect(attn_pages_sequence(session.handle, 0, 1) == 4, "page 0 last written by load 4");
  expect(attn_pages_sequence(session.handle, 1, 1) == 2, "page 1 last written by load 2");
  expect(attn_pages_sequence(session.handle, 1, 2) == 2, "pages 1 and 2: load 2");
  expect(attn_pages_sequence(session.handle, 1024, 2) == 3, "pages 1024 and 1025: load 3");
  expect(attn_pages_sequence(session.handle, 2, 1000) == 0, "pages never loaded give the open-time baseline 0");
  expect(attn_pages_sequence(session.handle, 0, 2048) == 4, "the whole cache: load 4");
}

namespace {

double slow_clock(void*) { return check::seconds() / 100.0; }

int clock_calls = 0;
double failing_clock(void*) { return ++clock_calls > 50 ? -1.0 : check::seconds(); }

}

TEST(wall_limit_and_clock_failure) {
  {
    check::Session session(false);
    session.options.clock = slow_clock;
    session.options.reply_timeout_s = 0.05;
    session.options.wall_limit_s = 0.3;
    if (!expect_result(session.open(), ATTN_OK, "open on a clock 100 times slower", session.handle)) return;
    session.configure([&] { session.board.drop_request = [](const Words&) { return true; }; });
    uint32_t value;
    double start = check::seconds();
    expect_result(attn_read_register(session.handle, 0x0000, &value), ATTN_ERROR_TIMEOUT,
                  "a lost read with a wall-clock limit of 0.3 s", session.handle);
    double took = check::seconds() - start;
    expect(took > 0.25 && took < 1.0, "ended by the wall-clock limit after " + std::to_string(took) + " s");
  }
  {
    check::Session session(false);
    session.options.clock = failing_clock;
    clock_calls = 0;
    if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
    session.configure([&] { session.board.drop_request = [](const Words&) { return true; }; });
    uint32_t value;
    clock_calls = 45;
    attn_result result = ATTN_OK;
    for (int i = 0; i < 3 && result != ATTN_ERROR_SOCKET; ++i)
      result = attn_read_register(session.handle, 0x0000, &value);
    expect_result(result, ATTN_ERROR_SOCKET, "a clock that fails", session.handle);
  }
}

TEST(board_reset_under_the_declaration) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  std::vector<uint8_t> records(36 * 32, 0);
  expect_result(attn_load_records(session.handle, 0, 32, records.data()), ATTN_OK, "load", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);

  // the first CONTROL[16] write is lost and the board is reset under it, so the resend declares a
  // board that has lost its cache
  int declarations = 0;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      if (fake::opcode_of(request) != fake::opcode_register_write || request[1] != 0x0008 || !(request[2] & 0x10000))
        return false;
      if (declarations++ != 0) return false;
      session.board.expected = 1;
      session.board.acknowledged = 0;
      return true;
    };
  });
  attn_result result = attn_declare_cache_valid(session.handle);
  expect(declarations == 2, "the declaration was resent once after its lost reply");
  expect(result == ATTN_ERROR_LOAD, "a declaration whose write crossed a board reset returns ATTN_ERROR_LOAD");
  expect(std::strstr(attn_last_error(session.handle), "board reset detected") != nullptr,
         "the declaration reports the board reset");
}

TEST(reset_under_an_idle_handle_is_noticed_at_its_next_call) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  uint32_t value = 0;
  expect_result(attn_read_register(session.handle, 0x0000, &value), ATTN_OK, "read before the reset", session.handle);

  // a board reset under a handle with no loads and no steps: the sequences stay at 0 and 1
  session.board.board_reset();
  attn_result result = attn_read_register(session.handle, 0x0000, &value);
  expect_result(result, ATTN_ERROR_LOAD, "the first call after the reset", session.handle);
  expect(std::strstr(attn_last_error(session.handle), "board reset detected") != nullptr,
         "the call reports the board reset");
  expect_result(attn_read_register(session.handle, 0x0000, &value), ATTN_OK, "registers still answer",
                session.handle);
  attn_step step = check::make_step(0, 0, 32, 0, 3);
  expect_result(attn_submit_step(session.handle, &step, nullptr), ATTN_ERROR_LOAD, "a step after the reset",
                session.handle);

  // a soft core reset by another client moves the core resets alone
  check::Session second(false);
  if (!expect_result(second.open(), ATTN_OK, "open", second.handle)) return;
  second.configure([&] { ++second.board.core_resets; });
  attn_board_status status;
  expect_result(attn_read_status(second.handle, &status), ATTN_ERROR_LOAD, "status after a core reset",
                second.handle);
  expect(status.reset_count_valid == 1 && status.core_resets == 1 && status.key_cache_losses == 0,
         "the status carries RESET_COUNT");
}

TEST(key_cache_loss_during_a_reload_fails_the_declaration) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  std::vector<uint8_t> records(36 * 32, 0);
  expect_result(attn_load_records(session.handle, 0, 32, records.data()), ATTN_OK, "first page", session.handle);
  expect_result(attn_load_flush(session.handle), ATTN_OK, "flush", session.handle);

  // a PLL B lock loss between two loads of the reload
  session.board.key_cache_loss();
  expect_result(attn_load_records(session.handle, 32, 32, records.data()), ATTN_ERROR_CACHE_LOST,
                "the next load reports the loss", session.handle);
  expect(std::strstr(attn_last_error(session.handle), "key cache lost") != nullptr, "the text names the loss");
  attn_step step = check::make_step(0, 0, 32, 0, 5);
  expect_result(attn_submit_step(session.handle, &step, nullptr), ATTN_ERROR_CACHE_LOST,
                "no step before the declaration", session.handle);

  // the reload starts again, and a loss after the flush and before the CONTROL[16] write
  expect_result(attn_load_records(session.handle, 0, 32, records.data()), ATTN_OK, "reload", session.handle);
  int losses = 0;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      if (fake::opcode_of(request) == fake::opcode_register_read && request[1] == 0x0008 && losses++ == 0)
        session.board.key_cache_loss();
      return false;
    };
  });
  expect_result(attn_declare_cache_valid(session.handle), ATTN_ERROR_CACHE_LOST,
                "a declaration after a loss inside the reload", session.handle);
  session.configure([&] { session.board.drop_request = nullptr; });

  expect_result(attn_load_records(session.handle, 0, 64, records.data()), ATTN_OK, "whole reload", session.handle);
  expect_result(attn_declare_cache_valid(session.handle), ATTN_OK, "declaration", session.handle);
  expect_result(attn_submit_step(session.handle, &step, nullptr), ATTN_OK, "a step after it", session.handle);
}

TEST(board_reset_inside_a_declaration_from_sequence_1) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;

  // nothing acknowledged since sequence 1, so the sequences cannot show the reset
  int writes = 0;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      if (fake::opcode_of(request) == fake::opcode_register_write && request[1] == 0x0008 && writes++ == 0)
        session.board.board_reset();
      return false;
    };
  });
  expect_result(attn_declare_cache_valid(session.handle), ATTN_ERROR_LOAD, "declaration across a board reset",
                session.handle);
  expect(std::strstr(attn_last_error(session.handle), "board reset detected") != nullptr,
         "the declaration reports the board reset");
}

TEST(step_scored_while_the_cache_was_lost) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  session.configure([&] {
    session.board.step_marks = [](const Words&) { return fake::step_cache_lost | fake::step_uncorrectable; };
  });
  attn_step step = check::make_step(1, 0, 32, 0, 9);
  expect_result(attn_submit_step(session.handle, &step, nullptr), ATTN_OK, "submit", session.handle);
  attn_step_result result;
  expect_result(attn_next_result(session.handle, &result), ATTN_ERROR_CACHE_LOST, "bit 9", session.handle);
  expect(result.status == 0x211 && result.error == ATTN_ERROR_CACHE_LOST, "status 0x211 returned as a cache loss");
  expect(std::strstr(attn_last_error(session.handle), "declare") != nullptr, "the text names the recovery");
}

TEST(older_board_without_reset_count) {
  check::Session session(false);
  session.configure([&] { session.board.version = 0x00010300; });
  if (!expect_result(session.open(), ATTN_OK, "open a 1.3 board", session.handle)) return;
  uint32_t value = 0;
  expect_result(attn_read_register(session.handle, 0x0000, &value), ATTN_OK, "read", session.handle);
  expect(session.board.count_received(fake::opcode_status) == 0, "no RESET_COUNT check on a 1.3 board");
  attn_board_status status;
  expect_result(attn_read_status(session.handle, &status), ATTN_OK, "status", session.handle);
  expect(status.reset_count_valid == 0, "no reset counts from a 1.3 board");

  // a board that claims 1.4 but answers STATUS with the four words of 1.3
  check::Session short_reply(false);
  short_reply.configure([&] {
    short_reply.board.shape_reply = [](const Words&, const Words& reply) -> std::vector<Reply> {
      if (fake::opcode_of(reply) != (fake::opcode_status | fake::opcode_reply)) return {{0.0, reply}};
      return {{0.0, Words(reply.begin(), reply.begin() + 4)}};
    };
  });
  expect_result(short_reply.open(), ATTN_ERROR_VERSION, "open a 1.4 board without word 5");
  expect(std::strstr(attn_last_error(nullptr), "RESET_COUNT") != nullptr, "the text names RESET_COUNT");
}

TEST(counter_snapshot_reads_every_register) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open", session.handle)) return;
  attn_counters counters;
  expect_result(attn_read_counters(session.handle, 0, &counters), ATTN_ERROR_NO_REGISTER,
                "a board without counters", session.handle);
  expect(std::strstr(attn_last_error(session.handle), "no performance counters") != nullptr,
         "the text says that the board has no counters");

  // every register holds its own address, HIGH registers with bits above 15 that must be dropped
  session.configure([&] {
    for (uint32_t address = 0x0200; address < 0x0300; address += 4)
      session.board.registers[address] = address == 0x0200 ? 0 : 0xABCD0000u | address;
  });
  expect_result(attn_read_counters(session.handle, 1, &counters), ATTN_OK, "snapshot and clear", session.handle);
  auto wide = [](uint32_t low) { return uint64_t((low + 4) & 0xFFFF) << 32 | (0xABCD0000u | low); };
  uint32_t control = 0;
  session.configure([&] { control = session.board.registers[0x0200]; });
  expect(control == 3, "PERF_CONTROL written with snapshot and clear");
  expect(counters.cycles == wide(0x0208), "CYCLE_COUNT from its LOW and HIGH registers");
  bool engines = true;
  for (int engine = 0; engine < 2; ++engine) {
    for (int index = 0; index < ATTN_CYCLE_CLASSES; ++index)
      engines &= counters.engines[engine].cycles[index] == wide(0x0210 + 72 * engine + 8 * index);
    engines &= counters.engines[engine].keys_scored == wide(0x0248 + 72 * engine);
    engines &= counters.engines[engine].keys_masked == wide(0x0250 + 72 * engine);
    engines &= counters.engines[engine].steps_completed == (0xABCD0000u | (0x02A0 + 4 * engine));
  }
  expect(engines, "both engines' classes, keys and steps in order");
  expect(counters.page_reads == (0xABCD0000u | 0x02A8) && counters.page_read_latency_largest == (0xABCD0000u | 0x02AC) &&
             counters.refreshes == (0xABCD0000u | 0x02B0),
         "page reads, largest latency and refreshes");
  expect(counters.page_read_words == wide(0x02B8) && counters.load_write_words == wide(0x02C0) &&
             counters.page_read_latency_sum == wide(0x02C8) && counters.rx_frames == wide(0x02D0) &&
             counters.tx_frames == wide(0x02D8) && counters.rx_dropped_filter == wide(0x02E0) &&
             counters.rx_dropped_full == wide(0x02E8) && counters.rx_dropped_error == wide(0x02F0) &&
             counters.rx_dropped_checksum == wide(0x02F8),
         "memory path and host port counters");
  expect_result(attn_read_counters(session.handle, 0, &counters), ATTN_OK, "snapshot alone", session.handle);
  session.configure([&] { control = session.board.registers[0x0200]; });
  expect(control == 1, "PERF_CONTROL written with snapshot alone");

  // a core reset while the snapshot is read
  int reads = 0;
  session.configure([&] {
    session.board.drop_request = [&](const Words& request) {
      if (fake::opcode_of(request) == fake::opcode_register_read && request[1] == 0x02D0 && reads++ == 0)
        ++session.board.core_resets;
      return false;
    };
  });
  expect_result(attn_read_counters(session.handle, 0, &counters), ATTN_ERROR_LOAD,
                "a snapshot cut by a core reset", session.handle);
}

int main(int argc, char** argv) { return check::run(argc, argv, "host protocol"); }
