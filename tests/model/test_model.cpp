#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "attn_model_api.h"
#include "compare.h"
#include "vectors.h"

using namespace attn;

static int passed = 0, failed = 0;

static void check(const char* name, bool condition) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name);
  }
}

static void check_value(const char* name, long long actual, long long expected) {
  if (actual != expected) std::printf("  %s: got %lld, expected %lld\n", name, actual, expected);
  check(name, actual == expected);
}

static void check_angle(const char* name, int phase, int expected_cos, int expected_sin) {
  int c = 0, s = 0;
  attn_model_evaluate_phase(phase, &c, &s);
  if (c != expected_cos || s != expected_sin)
    std::printf("  %s: got (%d, %d), expected (%d, %d)\n", name, c, s, expected_cos, expected_sin);
  check(name, c == expected_cos && s == expected_sin);
}

static void test_dequantize() {
  check_value("dequantize one", attn_model_dequantize(7, 0x3c00, 10), 7168);
  check_value("dequantize lowest element", attn_model_dequantize(-8, 0x3c00, 10), -8192);
  check_value("dequantize negative scale", attn_model_dequantize(3, 0xbc00, 10), -3072);
  check_value("dequantize half up", attn_model_dequantize(1, 0x3800, 0), 1);
  check_value("dequantize minus half", attn_model_dequantize(-1, 0x3800, 0), 0);
  check_value("dequantize 1.5", attn_model_dequantize(3, 0x3800, 0), 2);
  check_value("dequantize -1.5", attn_model_dequantize(-3, 0x3800, 0), -1);
  check_value("dequantize -0.75", attn_model_dequantize(-3, 0x0001, 22), -1);
  check_value("subnormal smallest", attn_model_dequantize(1, 0x0001, 24), 1);
  check_value("subnormal half up", attn_model_dequantize(1, 0x0001, 23), 1);
  check_value("subnormal minus half", attn_model_dequantize(-1, 0x0001, 23), 0);
  check_value("subnormal large", attn_model_dequantize(3, 0x0200, 24), 1536);
  check_value("subnormal small", attn_model_dequantize(3, 0x0200, 10), 0);
  check_value("zero scale", attn_model_dequantize(-8, 0x0000, 24), 0);
  check_value("negative zero scale", attn_model_dequantize(7, 0x8000, 24), 0);
  check_value("largest finite", attn_model_dequantize(1, 0x7bff, 0), 65504);
  check_value("largest finite saturates", attn_model_dequantize(7, 0x7bff, 0), 131071);
  check_value("negative saturation", attn_model_dequantize(-8, 0x7bff, 24), -131071);
  check_value("infinity without saturation", attn_model_dequantize(1, 0x7c00, 0), 65536);
  check_value("infinity saturates", attn_model_dequantize(2, 0x7c00, 0), 131071);
  check_value("negative infinity saturates", attn_model_dequantize(2, 0xfc00, 24), -131071);
  check_value("nan", attn_model_dequantize(1, 0x7e00, 0), 98304);
  check_value("element out of range", attn_model_dequantize(8, 0x3c00, 10), INT32_MIN);

  unsigned char record[36] = {};
  record[0] = 0x87;
  record[31] = 0x1f;
  record[33] = 0x3c;
  record[34] = 0x00;
  record[35] = 0xbc;
  int dequantized[64];
  attn_model_dequantize_key(record, 10, dequantized);
  check_value("record element 0", dequantized[0], 7168);
  check_value("record element 1", dequantized[1], -8192);
  check_value("record element 62", dequantized[62], 1024);
  check_value("record element 63", dequantized[63], -1024);
}

static void test_seed_evaluator() {
  check_angle("phase zero", 0, 131071, 0);
  check_angle("first midpoint", 0x00080000, 131071, 101);
  check_angle("end of quadrant 0", 0x3fffffff, 0, 131071);
  check_angle("start of quadrant 1", 0x40000000, 0, 131071);
  check_angle("end of quadrant 1", 0x7fffffff, -131071, 0);
  check_angle("start of quadrant 2", int(0x80000000u), -131071, 0);
  check_angle("end of quadrant 2", int(0xbfffffffu), 0, -131071);
  check_angle("start of quadrant 3", int(0xc0000000u), 0, -131071);
  check_angle("end of quadrant 3", int(0xffffffffu), 131071, 0);
  check_angle("eighth turn", 0x20000000, 92682, 92682);
  check_angle("arbitrary phase", 0x12345678, 118205, 56635);
  check_angle("low frequency constant", 162006, 131071, 32);
}

static void test_recurrence() {
  int c = 0, s = 0;
  attn_model_advance(131071, 0, 92682, 92682, &c, &s);
  check("advance eighth turn", c == 92681 && s == 92681);
  attn_model_advance(-131071, 131071, 131071, 131071, &c, &s);
  check("advance saturates", c == -131071 && s == 0);

  int increments[32] = {};
  increments[3] = 683565276;
  increments[29] = 162006;
  struct Expected {
    int frequency, key, cos_value, sin_value;
  } expected[] = {
      {3, 0, 73713, 108381},   {3, 1, -51372, 120586},  {3, 2, -129226, 21925},  {3, 31, 111229, 69345},
      {3, 32, 1728, 131061},   {3, 63, 54550, 119181},  {29, 0, 127408, 30774},  {29, 1, 127400, 30805},
      {29, 2, 127392, 30836},  {29, 31, 127131, 31735}, {29, 32, 127171, 31739}, {29, 63, 126892, 32700},
  };
  for (const auto& entry : expected) {
    attn_model_key_angle(increments, entry.frequency, 1000, entry.key, &c, &s);
    std::string name = "key angle f" + std::to_string(entry.frequency) + " k" + std::to_string(entry.key);
    if (c != entry.cos_value || s != entry.sin_value)
      std::printf("  %s: got (%d, %d), expected (%d, %d)\n", name.c_str(), c, s, entry.cos_value, entry.sin_value);
    check(name.c_str(), c == entry.cos_value && s == entry.sin_value);
  }
}

static void test_rotation() {
  int a = 0, b = 0;
  attn_model_rotate_pair(100000, 100000, 92682, 92682, &a, &b);
  check("rotate saturates", a == 0 && b == 131071);
  attn_model_rotate_pair(3, 1, 65536, 0, &a, &b);
  check("rotate 1.5 rounds up", a == 2 && b == 1);
  attn_model_rotate_pair(-3, -1, 65536, 0, &a, &b);
  check("rotate -1.5 rounds up", a == -1 && b == 0);
  attn_model_rotate_pair(-131072, -131072, 131071, -131071, &a, &b);
  check("rotate negative saturation", a == -131071 && b == 0);
  check_value("rotate range", attn_model_rotate_pair(131072, 0, 0, 0, &a, &b), -1);

  int increments[32], queries[512], rotated[512];
  for (int i = 0; i < 32; ++i) increments[i] = 0x40000000;
  for (int e = 0; e < 512; ++e) queries[e] = e % 64;
  attn_model_rotate_queries(0, increments, 1, queries, rotated);
  check("interleaved quarter turn", rotated[2] == -3 && rotated[3] == 2 && rotated[64 + 62] == -63);
  attn_model_rotate_queries(1, increments, 1, queries, rotated);
  check("split quarter turn", rotated[2] == -34 && rotated[34] == 2 && rotated[448 + 31] == -63);
  queries[5] = 32768;
  check_value("query range", attn_model_rotate_queries(1, increments, 1, queries, rotated), -1);
}

static void test_dot_and_scaling() {
  int key[64], queries[512];
  long long dots[8];
  for (int e = 0; e < 64; ++e) key[e] = -131072;
  for (int index = 0; index < 512; ++index) queries[index] = index < 256 ? -131072 : 131071;
  attn_model_dot_product(key, queries, dots);
  check_value("dot needs 42 bits", dots[0], 1LL << 40);
  check_value("dot negative", dots[7], -64LL * 131072 * 131071);
  for (int e = 0; e < 64; ++e) key[e] = e & 1 ? 131071 : -131071;
  attn_model_dot_product(key, queries, dots);
  check_value("dot cancels", dots[4], 0);

  check_value("score 1.5 up", attn_model_scale_score(3, 1, 1), 2);
  check_value("score -1.5 up", attn_model_scale_score(-3, 1, 1), -1);
  check_value("score -0.5 up", attn_model_scale_score(-1, 1, 1), 0);
  check_value("score 0.5 up", attn_model_scale_score(1, 1, 1), 1);
  check_value("score shift 63", attn_model_scale_score(1LL << 40, 131071, 63), 0);
  check_value("score shift 57", attn_model_scale_score(1LL << 40, 131071, 57), 1);
  check_value("score positive saturation", attn_model_scale_score(1LL << 40, 131071, 0), 2147483647);
  check_value("score negative saturation", attn_model_scale_score(1LL << 40, -131072, 0), -2147483647);
  check_value("score symmetric", attn_model_scale_score(-(1LL << 31), 1, 0), -2147483647);
  check_value("score shift range", attn_model_scale_score(1, 1, 64), INT32_MIN);
}

static void test_softmax() {
  int fraction = 0;
  long long integer = 0;
  struct Expected {
    long long difference;
    int fraction;
    long long integer;
  } expected[] = {{0, 65536, 0},      {0x10000, 65536, 1},  {0x8000, 46341, 0},       {0xffff, 32768, 0},
                  {0x1ffff, 32768, 1}, {0xff, 65359, 0},     {0x100, 65359, 0},        {0xffffffffLL, 32768, 65535}};
  for (const auto& entry : expected) {
    attn_model_exp2neg(entry.difference, &fraction, &integer);
    check("exp2neg", fraction == entry.fraction && integer == entry.integer);
  }
  check_value("exp2neg range", attn_model_exp2neg(1LL << 33, &fraction, &integer), -1);

  struct Update {
    const char* name;
    int maximum;
    unsigned long long sum;
    int score;
    int expected_maximum;
    unsigned long long expected_sum;
  } updates[] = {
      {"initial state", INT32_MIN, 0, 0, 0, 1ULL << 24},
      {"initial state, lowest score", INT32_MIN, 0, -2147483647, -2147483647, 1ULL << 24},
      {"equal score", 0, 1ULL << 24, 0, 0, 1ULL << 25},
      {"n = 32 below", 0, 1ULL << 25, -(32 << 16), 0, 1ULL << 25},
      {"n = 31 below", 0, 1ULL << 25, -(31 << 16), 0, 1ULL << 25},
      {"n = 24 below", 0, 1ULL << 25, -(24 << 16), 0, (1ULL << 25) + 1},
      {"1.5 below", 0, 1ULL << 25, -0x18000, 0, 39486080},
      {"n = 56 above", 0, (1ULL << 40) - 1, 56 << 16, 56 << 16, 1ULL << 24},
      {"n = 55 above", 0, (1ULL << 40) - 1, 55 << 16, 55 << 16, 1ULL << 24},
      {"n = 16 above", 0, (1ULL << 40) - 1, 16 << 16, 16 << 16, 1ULL << 25},
      {"half above", 0, (1ULL << 40) - 1, 0x8000, 0x8000, 777489743871ULL},
      {"sum saturates", 0, (1ULL << 40) - (1ULL << 23), 0, 0, (1ULL << 40) - 1},
      {"sum stays saturated", -5, (1ULL << 40) - 1, -5, -5, (1ULL << 40) - 1},
      {"full range jump", -2147483647, 1ULL << 24, 2147483647, 2147483647, 1ULL << 24},
  };
  for (const auto& entry : updates) {
    int maximum = entry.maximum;
    unsigned long long sum = entry.sum;
    attn_model_softmax_update(&maximum, &sum, entry.score);
    if (maximum != entry.expected_maximum || sum != entry.expected_sum)
      std::printf("  %s: got (%d, %llu), expected (%d, %llu)\n", entry.name, maximum, sum, entry.expected_maximum,
                  entry.expected_sum);
    check(entry.name, maximum == entry.expected_maximum && sum == entry.expected_sum);
  }

  bool below_zero = true, above_zero = true;
  for (int fraction_bits = 0; fraction_bits < 65536; fraction_bits += 255) {
    for (int n = 26; n < 32; ++n) {
      int maximum = 0;
      unsigned long long sum = 0;
      attn_model_softmax_update(&maximum, &sum, -((n << 16) | fraction_bits));
      below_zero &= sum == 0;
    }
    for (int n = 41; n < 56; ++n) {
      int maximum = 0;
      unsigned long long sum = (1ULL << 40) - 1;
      attn_model_softmax_update(&maximum, &sum, (n << 16) | fraction_bits);
      above_zero &= sum == 1ULL << 24;
    }
  }
  check("term is zero from n = 26", below_zero);
  check("rescale is zero from n = 41", above_zero);
  int maximum = 0;
  unsigned long long sum = (1ULL << 40) - 1;
  attn_model_softmax_update(&maximum, &sum, 40 << 16);
  check_value("rescale at n = 40", (long long)sum, (1LL << 24) + 1);
  maximum = 0;
  sum = 0;
  attn_model_softmax_update(&maximum, &sum, -(25 << 16));
  check_value("term at n = 25", (long long)sum, 1);

  maximum = 0;
  sum = 0;
  for (int update = 0; update < 65536; ++update) attn_model_softmax_update(&maximum, &sum, 0);
  check_value("sum reaches its limit", (long long)sum, (1LL << 40) - 1);
}

static void test_tables(const std::string& root) {
  check("sine table file", check_table_files(root + "/rtl/angle/sine_table.mem", root + "/rtl/engine/exp2_table.mem"));
  const auto& sine = sine_table();
  const auto& exp2 = exp2_table();
  check("sine table corners", sine[0] == 101 && sine[1] == 302 && sine[511] == 92611 && sine[1023] == 131071);
  check("exp2 table corners", exp2[0] == 65536 && exp2[1] == 65359 && exp2[128] == 46341 && exp2[255] == 32857 &&
                                  exp2[256] == 65536 && exp2[257] == 65535 && exp2[511] == 65359);
}

static void test_fp16() {
  bool round_trip = true;
  for (int bits = 0; bits < 0x7c00; ++bits) {
    round_trip &= encode_fp16(fp16_value(uint16_t(bits))) == bits;
    round_trip &= encode_fp16(fp16_value(uint16_t(bits | 0x8000))) == (bits | 0x8000);
  }
  check("fp16 round trip", round_trip);
  check("fp16 half way to even", encode_fp16(1.0 + 1.0 / 2048) == 0x3c00 && encode_fp16(1.0 + 3.0 / 2048) == 0x3c02);
  check("fp16 overflow", encode_fp16(65520.0) == 0x7c00 && encode_fp16(65519.0) == 0x7bff);
}

static void test_step_interfaces() {
  int increments[32], queries[512], maxima[8], scores[8], window[256];
  unsigned long long sums[8];
  std::vector<unsigned char> records(36 * 40, 0x5a);
  for (int i = 0; i < 32; ++i) increments[i] = 0x01000000 >> (i / 4);
  for (int e = 0; e < 512; ++e) queries[e] = (e * 37) % 2001 - 1000;
  check_value("step bad pairing", attn_model_step(2, 10, 1, 0, increments, queries, 0, 0, 40, records.data(), 0, 0,
                                                  maxima, sums, window), -1);
  check_value("step bad window", attn_model_step(0, 10, 1, 0, increments, queries, 0, 0, 40, records.data(), 30, 11,
                                                 maxima, sums, window), -1);
  check_value("step bad count", attn_model_step(0, 10, 1, 0, increments, queries, 0, 0, 0, records.data(), 0, 0,
                                                maxima, sums, window), -1);
  int status = attn_model_step(1, 12, 94548, 27, increments, queries, 100, 61, 40, records.data(), 8, 32, maxima,
                               sums, window);
  check_value("step status", status, 0);
  bool same = attn_model_stream_begin(1, 1, 12, 94548, 27, increments, queries, 100, 61) == 0;
  for (int key = 0; key < 40; ++key) {
    same &= attn_model_stream_key(1, records.data() + 36 * key, scores) == 0;
    for (int head = 0; key >= 8 && head < 8; ++head) same &= scores[head] == window[8 * (key - 8) + head];
  }
  int stream_maxima[8];
  unsigned long long stream_sums[8];
  same &= attn_model_stream_end(1, stream_maxima, stream_sums) == 0;
  for (int head = 0; head < 8; ++head) same &= stream_maxima[head] == maxima[head] && stream_sums[head] == sums[head];
  check("stream matches step", same);
  check_value("stream closed", attn_model_stream_key(1, records.data(), scores), -1);
}

static void test_bounds(int keys) {
  for (Schedule schedule : {Schedule::base_10000, Schedule::base_500000, Schedule::linear_8}) {
    ErrorStatistics angles;
    Bank bank;
    phase_increments(schedule, bank.phase_increment);
    measure_angles(bank, 0, max_key_count, angles);
    std::string name = std::string("angle bound, full context, ") + schedule_name(schedule);
    check(name.c_str(), angles.angle_error <= error_bounds.angle_error &&
                            angles.magnitude_error <= error_bounds.magnitude_error);
    for (int pairing = 0; pairing < 2; ++pairing) {
      Workload workload;
      make_workload(1, schedule, pairing, keys, workload);
      ErrorStatistics statistics;
      bool ran = measure_step(workload, statistics);
      name = std::string("error bounds, ") + std::to_string(keys) + " keys, " + schedule_name(schedule) +
             ", pairing " + std::to_string(pairing);
      if (!ran || !within_bounds(statistics, error_bounds))
        std::printf("  %s: angle %.3e magnitude %.3e score %.3e maximum %.3e sum %.3e saturated %ld\n", name.c_str(),
                    statistics.angle_error, statistics.magnitude_error, statistics.score_error,
                    statistics.maximum_error, statistics.sum_error, statistics.saturated_key_elements);
      check(name.c_str(), ran && within_bounds(statistics, error_bounds));
    }
  }
  for (int variant = 0; variant < 4; ++variant) {
    FullScaleResult result;
    bool ran = measure_full_scale(variant, result);
    std::string name = "full scale, variant " + std::to_string(variant);
    check(name.c_str(), ran && result.dots_exact && result.scores_as_defined && result.sums_in_range &&
                            result.saturated_scores > 0 && result.largest_dot < (int64_t(1) << 40));
  }
}

int main(int argc, char** argv) {
  std::string root = ".";
  int keys = max_key_count;
  std::vector<std::string> vector_files;
  for (int index = 1; index < argc; ++index) {
    if (!std::strcmp(argv[index], "--root") && index + 1 < argc) {
      root = argv[++index];
    } else if (!std::strcmp(argv[index], "--keys") && index + 1 < argc) {
      keys = std::atoi(argv[++index]);
    } else {
      vector_files.push_back(argv[index]);
    }
  }

  test_dequantize();
  test_seed_evaluator();
  test_recurrence();
  test_rotation();
  test_dot_and_scaling();
  test_softmax();
  test_tables(root);
  test_fp16();
  test_step_interfaces();
  check("step vectors given", !vector_files.empty());
  for (const auto& path : vector_files) check(("step vector " + path).c_str(), replay_vector_file(path, false));
  test_bounds(keys);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
