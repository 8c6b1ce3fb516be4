#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>

#include "check.h"

using check::expect;
using check::expect_result;

namespace {

// the quantization rule: the smallest finite fp16 value at or above amax / 7, found by comparing
// 7 times each candidate with amax, both exact in double
double fp16_value(uint16_t bits);

uint16_t scale_for(double amax) {
  if (amax > 65504.0 * 7.0) return 0x7BFF;
  uint16_t low = 1, high = 0x7BFF;
  while (low < high) {
    uint16_t middle = uint16_t((low + high) / 2);
    if (fp16_value(middle) * 7.0 >= amax)
      high = middle;
    else
      low = uint16_t(middle + 1);
  }
  return low;
}

double fp16_value(uint16_t bits) {
  int exponent = (bits >> 10) & 31;
  int fraction = bits & 1023;
  double value = std::ldexp(double(exponent ? 1024 + fraction : fraction), std::max(exponent, 1) - 25);
  return bits & 0x8000 ? -value : value;
}

void reference_quantize(const float elements[64], uint8_t record[36]) {
  int quantized[64];
  for (int group = 0; group < 2; ++group) {
    double amax = 0;
    for (int e = 0; e < 32; ++e) amax = std::max(amax, std::fabs(double(elements[32 * group + e])));
    uint16_t scale = amax == 0 ? 0 : scale_for(amax);
    double decoded = fp16_value(scale);
    for (int e = 0; e < 32; ++e) {
      int q = 0;
      if (scale) {
        double ratio = double(elements[32 * group + e]) / decoded;
        double rounded = std::floor(std::fabs(ratio) + 0.5);
        q = int(std::min(rounded, 8.0)) * (ratio < 0 ? -1 : 1);
        q = std::max(-8, std::min(7, q));
      }
      quantized[32 * group + e] = q;
    }
    record[32 + 2 * group] = uint8_t(scale);
    record[33 + 2 * group] = uint8_t(scale >> 8);
  }
  for (int b = 0; b < 32; ++b) record[b] = uint8_t((quantized[2 * b] & 15) | ((quantized[2 * b + 1] & 15) << 4));
}

}

TEST(quantize_random_keys_follow_the_rule) {
  std::mt19937 random(7);
  std::normal_distribution<float> normal(0.0f, 1.0f);
  std::uniform_real_distribution<float> decade(-30.0f, 12.0f);
  int mismatches = 0;
  int keys = 20000;
  for (int key = 0; key < keys; ++key) {
    float elements[64];
    float gain = std::exp2(decade(random));
    for (int e = 0; e < 64; ++e) elements[e] = normal(random) * gain;
    // outlier channels about 12 times larger, as the workload generator makes them
    for (int e : {3, 17, 40, 61}) elements[e] *= 12.0f;
    if (key % 5 == 0)
      for (int e = 0; e < 32; ++e) elements[e] = 0.0f;
    uint8_t expected[36];
    uint8_t record[36];
    reference_quantize(elements, expected);
    attn_quantize_key(elements, record);
    if (memcmp(expected, record, 36) != 0) {
      if (++mismatches <= 3) {
        printf("  key %d gain %g:", key, double(gain));
        for (int b = 0; b < 36; ++b)
          if (expected[b] != record[b]) printf(" byte %d %02x (library %02x)", b, expected[b], record[b]);
        printf("\n");
      }
    }
  }
  expect(mismatches == 0, std::to_string(mismatches) + " of " + std::to_string(keys) +
                              " random keys quantized differently from the rule");
}

TEST(dequantize_random_records) {
  auto records = check::random_records(2000, 11);
  int mismatches = 0;
  for (size_t k = 0; k < 2000; ++k) {
    const uint8_t* record = &records[k * 36];
    float elements[64];
    attn_dequantize_key(record, elements);
    for (int e = 0; e < 64; ++e) {
      int nibble = (record[e / 2] >> (4 * (e & 1))) & 15;
      int q = nibble >= 8 ? nibble - 16 : nibble;
      uint16_t scale = uint16_t(record[32 + 2 * (e / 32)] | (record[33 + 2 * (e / 32)] << 8));
      if (double(elements[e]) != q * fp16_value(scale)) ++mismatches;
    }
  }
  expect(mismatches == 0, std::to_string(mismatches) + " dequantized elements differ from q times the scale");
}

TEST(submit_step_argument_checks) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "open")) return;

  struct Case {
    const char* name;
    std::function<void(attn_step&)> change;
  };
  const std::vector<Case> bad = {
      {"key count 0", [](attn_step& s) { s.key_count = 0; }},
      {"key count 32,769", [](attn_step& s) { s.key_count = 32769; s.base_page = 0; }},
      {"window count 33", [](attn_step& s) { s.key_count = 64; s.window_count = 33; }},
      {"window past the last key", [](attn_step& s) { s.key_count = 32; s.window_first = 1; s.window_count = 32; }},
      {"window first at the key count", [](attn_step& s) { s.key_count = 10; s.window_first = 10; s.window_count = 1; }},
      {"sliding window with W 0", [](attn_step& s) { s.sliding_window = 1; s.window_length = 0; }},
      {"sliding window with W 65,536", [](attn_step& s) { s.sliding_window = 1; s.window_length = 65536; }},
      {"pages past 32,768", [](attn_step& s) { s.base_page = 32767; s.key_count = 33; s.window_count = 0; }},
      {"base page 32,768", [](attn_step& s) { s.base_page = 32768; s.key_count = 1; s.window_count = 0; }},
      {"engine 2", [](attn_step& s) { s.engine = 2; }},
      {"engine -1", [](attn_step& s) { s.engine = -1; }},
      {"bank 2", [](attn_step& s) { s.bank = 2; }},
      {"bank -1", [](attn_step& s) { s.bank = -1; }},
  };
  for (auto& one : bad) {
    attn_step step = check::make_step(0, 0, 32, 0, 1);
    one.change(step);
    uint64_t step_id = 12345;
    attn_result result = attn_submit_step(session.handle, &step, &step_id);
    expect_result(result, ATTN_ERROR_ARGUMENT, std::string("bad step, ") + one.name, session.handle);
    if (result == ATTN_ERROR_ARGUMENT)
      expect(attn_last_error(session.handle) && attn_last_error(session.handle)[0],
             std::string("a text in attn_last_error for ") + one.name);
  }
  session.board.wait_until([] { return true; }, 0.05);
  expect(session.board.count_received(fake::opcode_query_step) == 0, "no bad step reached the board");

  const std::vector<Case> good = {
      {"key count 1", [](attn_step& s) { s.key_count = 1; s.window_count = 1; }},
      {"key count 32,768 from page 0", [](attn_step& s) { s.key_count = 32768; s.base_page = 0; s.window_first = 32736; }},
      {"last page", [](attn_step& s) { s.base_page = 32767; s.key_count = 32; }},
      {"window of 32 at the end", [](attn_step& s) { s.key_count = 100; s.window_first = 68; s.window_count = 32; }},
      {"window count 0", [](attn_step& s) { s.window_count = 0; s.window_first = 0; }},
      {"sliding window W 1", [](attn_step& s) { s.sliding_window = 1; s.window_length = 1; }},
      {"sliding window W 65,535 and causal", [](attn_step& s) { s.sliding_window = 1; s.causal = 1; s.window_length = 65535; }},
      {"W 0 without the sliding window", [](attn_step& s) { s.causal = 1; s.window_length = 0; }},
      {"engine 1 with bank 0", [](attn_step& s) { s.engine = 1; s.bank = 0; }},
      {"engine 0 with bank 1", [](attn_step& s) { s.bank = 1; }},
  };
  uint64_t next_id = 1;
  for (auto& one : good) {
    attn_step step = check::make_step(0, 0, 32, 0, 2);
    one.change(step);
    uint64_t step_id = 0;
    attn_result result = attn_submit_step(session.handle, &step, &step_id);
    expect_result(result, ATTN_OK, std::string("good step, ") + one.name, session.handle);
    expect(step_id == next_id, std::string("step id of ") + one.name + ": " + std::to_string(step_id) +
                                   ", expected " + std::to_string(next_id));
    ++next_id;
  }
  size_t results = 0;
  attn_step_result result;
  while (attn_steps_outstanding(session.handle) > 0) {
    attn_result outcome = attn_next_result(session.handle, &result);
    if (!expect_result(outcome, ATTN_OK, "result of a good step", session.handle)) break;
    ++results;
  }
  expect(results == good.size(), "every good step has a result");
  expect(session.board.count_received(fake::opcode_query_step) == good.size(), "every good step reached the board");
  expect_result(attn_next_result(session.handle, &result), ATTN_ERROR_ARGUMENT, "attn_next_result with no step");
  session.no_violations("argument checks");
}

TEST(null_and_closed_arguments) {
  attn_board* board = nullptr;
  attn_options options;
  attn_default_options(&options);
  options.reply_timeout_s = 0.02;
  options.retries = 1;
  attn_result result = attn_open("not-an-address", 1, &options, &board);
  expect(result != ATTN_OK && board == nullptr, "attn_open with a bad address fails: " + check::text(result));
  result = attn_open("127.0.0.1", 31499, &options, &board);
  expect(result != ATTN_OK, "attn_open with no board answering fails: " + check::text(result));
  if (board) attn_close(board);
  attn_close(nullptr);
}

// the rule by its definitions: the largest KEY_FRACTION and query fraction that keep the rotated key and
// the query element in range, found by stepping up from the smallest
TEST(numerics_rule_against_a_second_computation) {
  std::mt19937 random(5);
  std::uniform_real_distribution<double> exponent(-24.0, 17.0);
  int mismatches = 0, refusals = 0, cases = 20000;
  for (int c = 0; c < cases; ++c) {
    double key_scale = std::exp2(exponent(random) * 0.6);
    double query = std::exp2(exponent(random));
    int key_fraction = 0;
    while (key_fraction < 24 && key_scale * 7 * std::sqrt(2.0) * std::exp2(key_fraction + 1) <= 131071) ++key_fraction;
    int query_fraction = -64;
    while (query * std::exp2(query_fraction + 1) <= 32767) ++query_fraction;
    int shift = key_fraction + query_fraction + 3;
    bool legal = key_scale * 7 * std::sqrt(2.0) <= 131071 && shift >= 0 && shift <= 63;

    attn_numerics_settings settings{};
    attn_result result = attn_numerics_rule(key_scale, query, &settings);
    bool good = legal ? result == ATTN_OK && settings.key_fraction == key_fraction &&
                            settings.query_fraction == query_fraction && settings.score_shift == shift &&
                            settings.score_multiplier == 94548
                      : result == ATTN_ERROR_ARGUMENT;
    refusals += !legal;
    if (!good && ++mismatches <= 3)
      printf("  key scale %.17g query %.17g: library %d %d %d %d %d, expected %d %d %d %d\n", key_scale, query,
             int(result), settings.key_fraction, settings.query_fraction, int(settings.score_multiplier),
             settings.score_shift, key_fraction, query_fraction, int(94548), shift);
  }
  expect(refusals > 0 && refusals < cases / 2, "numerics rule: " + std::to_string(refusals) + " of " +
                                                    std::to_string(cases) + " cases outside the settings' ranges");
  expect(mismatches == 0, "numerics rule: " + std::to_string(mismatches) + " of " + std::to_string(cases) +
                              " random scales differ from the second computation");

  // the multiplier is the one the model's workloads use, log2(e) / 8 * 2^19 rounded
  attn_numerics_settings settings{};
  expect(attn_numerics_rule(1.0, 1.0, &settings) == ATTN_OK &&
             std::fabs(settings.score_multiplier / std::exp2(19) - std::log2(std::exp(1.0)) / 8) < std::exp2(-20),
         "numerics rule: SCORE_MULTIPLIER / 2^19 is log2(e) / 8");
}

// the numbers behind the text: a finding exactly at each side of both bounds
TEST(numerics_check_bounds) {
  for (int key_fraction = 0; key_fraction <= 24; ++key_fraction) {
    // the largest scale for which key_fraction still meets the rule, and a scale just above it
    double limit = 131071 / (7 * std::sqrt(2.0) * std::exp2(key_fraction));
    double inside = std::nextafter(limit, 0.0), outside = std::nextafter(limit, 1e9);
    attn_numerics_warning warning;
    int findings = attn_numerics_check(0, key_fraction, inside, 20000, &warning);
    expect(findings == 0 && warning.rule_key_fraction == key_fraction,
           "numerics check: KEY_FRACTION " + std::to_string(key_fraction) + " at the largest key scale it allows, " +
               std::to_string(findings) + " findings: " + warning.text);
    if (key_fraction > 0) {
      findings = attn_numerics_check(0, key_fraction, outside, 20000, &warning);
      expect(findings == 1 && warning.rule_key_fraction == key_fraction - 1 && strstr(warning.text, "is above"),
             "numerics check: KEY_FRACTION " + std::to_string(key_fraction) + " just above its key scale: " +
                 warning.text);
    }
  }
  for (int largest : {1, 2, 3, 4095, 4096, 8191, 8192, 16383, 16384, 32767, 32768}) {
    attn_numerics_warning warning;
    int findings = attn_numerics_check(1, 14, 0.75, largest, &warning);
    int bits = largest < 16384 ? int(std::floor(std::log2(32767.0 / largest))) : 0;
    bool scaled_up_fits = largest < 16384 && largest * std::exp2(bits) <= 32767 && largest * std::exp2(bits + 1) > 32767;
    expect(findings == (largest < 16384) && warning.query_bits_below == bits && (largest >= 16384 || scaled_up_fits),
           "numerics check: largest query element " + std::to_string(largest) + ", " + std::to_string(findings) +
               " findings, " + std::to_string(warning.query_bits_below) + " bits below");
  }
}

TEST(numerics_warnings_of_a_handle) {
  check::Session session(false);
  if (!expect_result(session.open(), ATTN_OK, "numerics: open", session.handle)) return;
  attn_numerics_warning warning;
  expect(attn_next_numerics_warning(session.handle, &warning) == 0, "numerics: no warning after open");

  attn_bank_config bank;
  memset(&bank, 0, sizeof bank);
  bank.key_fraction = 10;
  bank.score_multiplier = 94548;
  bank.score_shift = 26;
  expect_result(attn_write_bank(session.handle, 0, &bank), ATTN_OK, "numerics: write bank 0", session.handle);

  // page 0 with scales of 0.75 (0x3A00) and page 1 with 3.0 (0x4200), both whole pages
  std::vector<uint8_t> records(64 * 36, 0x11);
  for (int key = 0; key < 64; ++key)
    for (int group = 0; group < 2; ++group) {
      records[size_t(key) * 36 + 32 + 2 * group] = 0x00;
      records[size_t(key) * 36 + 33 + 2 * group] = key < 32 ? 0x3A : 0x42;
    }
  records[32 * 36 + 35] = 0xC2;
  expect_result(attn_load_records(session.handle, 0, 64, records.data()), ATTN_OK, "numerics: load", session.handle);

  auto submit = [&](int bank_number, uint32_t base_page, int largest) {
    attn_step step = check::make_step(0, 0, 32, attn_last_sequence(session.handle), 3);
    step.bank = bank_number;
    step.base_page = base_page;
    for (auto& query : step.queries) query = int16_t(query % largest);
    step.queries[77] = int16_t(-largest);
    uint64_t step_id = 0;
    expect_result(attn_submit_step(session.handle, &step, &step_id), ATTN_OK, "numerics: submit", session.handle);
  };
  submit(0, 0, 20000);
  int kept = attn_next_numerics_warning(session.handle, &warning);
  expect(kept == 1 && warning.bank == 0 && warning.key_fraction == 10 && warning.rule_key_fraction == 14 &&
             warning.key_scale_max == 0.75 && warning.query_largest == 20000 &&
             std::string(warning.text) == "bank 0: KEY_FRACTION 10 is below 14, the numerics rule for key scales up to 0.75",
         std::string("numerics: the step over page 0 warns with the numbers: ") + (kept ? warning.text : "none"));
  submit(0, 0, 20000);
  expect(attn_next_numerics_warning(session.handle, &warning) == 0, "numerics: the same findings warn once");

  // page 1 holds a negative scale of 3.0, which the rule takes by its magnitude
  submit(0, 1, 1000);
  kept = attn_next_numerics_warning(session.handle, &warning);
  expect(kept == 1 && warning.rule_key_fraction == 12 && warning.key_scale_max == 3.0 && warning.query_bits_below == 5 &&
             std::string(warning.text) ==
                 "bank 0: KEY_FRACTION 10 is below 12, the numerics rule for key scales up to 3; bank 0: the largest "
                 "query element is 1000, below 16384, so the queries are scaled 5 bits below the numerics rule",
         std::string("numerics: the step over page 1 with small queries: ") + (kept ? warning.text : "none"));
  submit(1, 0, 1000);
  expect(attn_next_numerics_warning(session.handle, &warning) == 0,
         "numerics: no check of a bank whose KEY_FRACTION this handle never wrote");

  attn_step_result result;
  while (attn_steps_outstanding(session.handle) > 0)
    if (attn_next_result(session.handle, &result) == ATTN_ERROR_TIMEOUT && result.step_id == 0) break;
  session.no_violations("numerics warnings");
}

TEST(counter_figures_from_fixed_counts) {
  attn_counters counters;
  memset(&counters, 0, sizeof counters);
  counters.cycles = 40000000;
  const uint64_t classes[ATTN_CYCLE_CLASSES] = {16000000, 4000000, 8000000, 2000000, 1000000, 3000000, 6000000};
  for (int index = 0; index < ATTN_CYCLE_CLASSES; ++index) counters.engines[0].cycles[index] = classes[index];
  counters.engines[0].keys_scored = 1000000;
  counters.engines[1].cycles[ATTN_CYCLES_IDLE] = 39999999;
  counters.page_read_words = 45000000;
  counters.load_write_words = 25000000;
  counters.rx_frames = 1000000;
  counters.tx_frames = 500000;
  counters.page_reads = 1000;
  counters.page_read_latency_sum = 250000;
  counters.page_read_latency_largest = 400;

  attn_counter_figures figures;
  attn_derive_figures(&counters, &figures);
  auto near = [](double value, double wanted) { return std::fabs(value - wanted) <= 1e-9 * std::max(1.0, std::fabs(wanted)); };
  expect(near(figures.seconds, 1.0), "counters: 40,000,000 cycles are 1 s at 40 MHz");
  expect(near(figures.cycles_per_key[0], 40) && near(figures.busy_cycles_per_key[0], 36),
         "counters: 40 cycles a key, 36 of them held");
  expect(near(figures.share[0][ATTN_CYCLES_SCORING], 0.4) && near(figures.share[0][ATTN_CYCLES_PAGE_WAIT], 0.2) &&
             near(figures.share[0][ATTN_CYCLES_DEPENDENCY_WAIT], 0.05) &&
             near(figures.share[0][ATTN_CYCLES_CONSTANT_WAIT], 0.025) &&
             near(figures.share[0][ATTN_CYCLES_BACKPRESSURE], 0.075) &&
             near(figures.share[0][ATTN_CYCLES_OVERHEAD], 0.15) && near(figures.share[0][ATTN_CYCLES_IDLE], 0.1),
         "counters: each class's share of the cycles");
  expect(figures.classes_add_up[0] == 1 && figures.classes_add_up[1] == 0,
         "counters: a class total one cycle short is found");
  expect(figures.cycles_per_key[1] == 0 && figures.busy_cycles_per_key[1] == 0, "counters: no keys, no figure");
  expect(near(figures.fill_mb_per_s, 180) && near(figures.load_mb_per_s, 100) && near(figures.sdram_share, 0.56),
         "counters: 4-byte words give 180 MB/s of fills and 100 MB/s of loads, 56% of 500 MB/s");
  expect(near(figures.rx_frames_per_s, 1e6) && near(figures.rx_link_share_least, 0.672) &&
             near(figures.tx_link_share_least, 0.336),
         "counters: a frame takes at least 84 bytes of 1000 Mb/s");
  expect(near(figures.latency_mean_cycles, 250) && near(figures.latency_mean_us, 6.25) &&
             near(figures.latency_largest_us, 10),
         "counters: read-to-fill latency mean 250 cycles (6.25 us), largest 10 us");

  counters.cycles = 20000000;
  counters.page_read_words = 1000000;
  counters.page_reads = 0;
  attn_derive_figures(&counters, &figures);
  expect(near(figures.seconds, 0.5) && near(figures.fill_mb_per_s, 8), "counters: 8 MB/s over half a second");
  expect(figures.latency_mean_cycles == 0, "counters: no page read, no mean latency");
  memset(&counters, 0, sizeof counters);
  attn_derive_figures(&counters, &figures);
  expect(figures.fill_mb_per_s == 0 && figures.rx_frames_per_s == 0 && figures.classes_add_up[0] == 1,
         "counters: an empty snapshot gives zeros");
  expect(std::strcmp(attn_cycle_class_name(ATTN_CYCLES_CONSTANT_WAIT), "constant_wait") == 0 &&
             std::strcmp(attn_cycle_class_name(99), "unknown") == 0,
         "counters: class names");
}

int main(int argc, char** argv) { return check::run(argc, argv, "host unit (C++)"); }
