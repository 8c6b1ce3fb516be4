#include <algorithm>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "attn_model_api.h"
#include "compare.h"
#include "reference.h"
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

// golden values of the rotation constants, the recurrence and the query rotation come from
// tools/golden_angles.py, a second implementation written apart from the model
static void test_rotation_constants() {
  struct Expected {
    unsigned increment;
    int cos_value, sin_value;
  } expected[] = {
      {0, 16777215, 0},           {1, 16777215, 0},           {162006, 16777215, 3976},
      {683565276, 9064769, 14117540}, {0x20000000, 11863283, 11863283}, {0x3fffffff, 0, 16777215},
      {0x40000000, 0, 16777215},  {0x80000000, -16777215, 0}, {0xc0000000, 0, -16777215},
      {0xffffffff, 16777215, 0},  {0x12345678, 15130239, 7249196},
  };
  int increments[32], cos_values[32], sin_values[32];
  for (const auto& entry : expected) {
    for (auto& increment : increments) increment = int(entry.increment);
    attn_model_rotation_constants(increments, cos_values, sin_values);
    std::string name = "rotation constant " + std::to_string(entry.increment);
    if (cos_values[7] != entry.cos_value || sin_values[7] != entry.sin_value)
      std::printf("  %s: got (%d, %d), expected (%d, %d)\n", name.c_str(), cos_values[7], sin_values[7],
                  entry.cos_value, entry.sin_value);
    check(name.c_str(), cos_values[7] == entry.cos_value && sin_values[7] == entry.sin_value);
  }
}

static void test_recurrence() {
  int c = 0, s = 0;
  attn_model_advance(131071 * 16, 0, 11863283, 11863283, &c, &s);
  check("advance eighth turn", c == 1482899 && s == 1482899);
  attn_model_advance(-2097151, 2097151, 16777215, 16777215, &c, &s);
  check("advance saturates", c == -2097151 && s == 0);
  check_value("advance state range", attn_model_advance(2097152, 0, 0, 0, &c, &s), -1);
  check_value("advance constant range", attn_model_advance(0, 0, 16777216, 0, &c, &s), -1);
  attn_model_state_angle(2097151, -2097151, &c, &s);
  check("state angle saturates", c == 131071 && s == -131071);
  attn_model_state_angle(24, -24, &c, &s);
  check("state angle rounds half up", c == 2 && s == -1);

  int increments[32] = {};
  increments[3] = 683565276;
  increments[29] = 162006;
  struct Expected {
    int frequency, key, cos_value, sin_value;
  } expected[] = {
      {3, 0, 73713, 108381},   {3, 1, -51372, 120586},  {3, 2, -129226, 21925},  {3, 31, 111219, 69358},
      {3, 32, 1728, 131061},   {3, 63, 54534, 119189},  {29, 0, 127408, 30774},  {29, 1, 127401, 30804},
      {29, 2, 127393, 30834},  {29, 31, 127178, 31709}, {29, 32, 127171, 31739}, {29, 63, 126934, 32672},
  };
  for (const auto& entry : expected) {
    attn_model_key_angle(increments, entry.frequency, 1000, entry.key, &c, &s);
    std::string name = "key angle f" + std::to_string(entry.frequency) + " k" + std::to_string(entry.key);
    if (c != entry.cos_value || s != entry.sin_value)
      std::printf("  %s: got (%d, %d), expected (%d, %d)\n", name.c_str(), c, s, entry.cos_value, entry.sin_value);
    check(name.c_str(), c == entry.cos_value && s == entry.sin_value);
  }
}

static void test_query_exponent() {
  struct Expected {
    const char* name;
    int first, second, exponent;
  } expected[] = {
      {"exponent of zero queries", 0, 0, 15},    {"exponent of -1", -1, 0, 15},
      {"exponent of 1", 1, 0, 14},               {"exponent of -32768", -32768, 0, 0},
      {"exponent of 32767", 32767, 0, 0},        {"exponent of +-1024", 1024, -1024, 4},
      {"exponent of -1025", -1025, 0, 4},        {"exponent of 16384", 16384, 0, 0},
      {"exponent of -16384", -16384, 0, 1},      {"exponent of -16385", -16385, 0, 0},
  };
  int queries[512], exponents[8];
  for (const auto& entry : expected) {
    for (auto& query : queries) query = 0;
    queries[77] = entry.first;
    queries[100] = entry.second;
    queries[300] = 32767;
    attn_model_query_exponents(queries, exponents);
    check_value(entry.name, exponents[1], entry.exponent);
    check(std::string(entry.name).append(", other heads").c_str(),
          exponents[0] == 15 && exponents[4] == 0 && exponents[7] == 15);
  }
  queries[5] = 32768;
  check_value("exponent range", attn_model_query_exponents(queries, exponents), -1);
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
  check("interleaved quarter turn", rotated[2] == -3072 && rotated[3] == 2048 && rotated[64 + 62] == -64512 &&
                                        rotated[64 + 63] == 63488);
  attn_model_rotate_queries(1, increments, 1, queries, rotated);
  check("split quarter turn", rotated[2] == -34816 && rotated[34] == 2048 && rotated[448 + 31] == -64512 &&
                                  rotated[448 + 63] == 31744);
  for (int e = 0; e < 512; ++e) queries[e] = -32768;
  for (int i = 0; i < 32; ++i) increments[i] = 0x20000000;
  attn_model_rotate_queries(0, increments, 1, queries, rotated);
  check("query rotation at an eighth turn", rotated[0] == 0 && rotated[1] == -92682);
  for (int i = 0; i < 32; ++i) increments[i] = 0x5ff80e68;
  attn_model_rotate_queries(0, increments, 1, queries, rotated);
  check("largest rotated query", rotated[0] == 92683 && rotated[1] == -70);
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
  check_value("score shift 79", attn_model_scale_score(-(1LL << 41), -131072, 79), 0);
  check_value("score shift 60", attn_model_scale_score(-(1LL << 41), -131072, 60), 0);
  check_value("score shift 58", attn_model_scale_score(-(1LL << 41), -131072, 58), 1);
  check_value("score shift range", attn_model_scale_score(1, 1, 80), INT32_MIN);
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

// a bank is set only with all 32 increments written, and a bad argument is reported ahead of it
static void test_acceptance_status() {
  const int all = -1;
  check_value("accepted", attn_model_acceptance_status(all, 40, 3, 8, 32, 1, 1, 100), 0);
  check_value("bank never written", attn_model_acceptance_status(0, 40, 3, 8, 32, 0, 0, 0), 0x80);
  check_value("bank without frequency 31", attn_model_acceptance_status(0x7fffffff, 40, 3, 0, 0, 0, 0, 0), 0x80);
  check_value("bank without frequency 0", attn_model_acceptance_status(-2, 1, 0, 0, 1, 0, 0, 0), 0x80);
  check_value("bad count before the bank", attn_model_acceptance_status(0, 0, 0, 0, 0, 0, 0, 0), 0x08);
  check_value("bad window before the bank", attn_model_acceptance_status(0, 40, 0, 30, 11, 0, 0, 0), 0x08);
  check_value("bad length before the bank", attn_model_acceptance_status(0, 40, 0, 0, 0, 0, 1, 0), 0x08);
  check_value("last page", attn_model_acceptance_status(all, 33, 32766, 0, 0, 0, 0, 0), 0);
  check_value("page range", attn_model_acceptance_status(all, 33, 32767, 0, 0, 0, 0, 0), 0x08);

  StepInput input;
  StepOutput output;
  std::vector<int16_t> queries(heads * elements, 100);
  std::vector<uint8_t> records(record_bytes, 0x11);
  input.queries = queries.data();
  input.records = records.data();
  input.key_count = 1;
  input.window_count = 1;
  check("step on a set bank", run_step(input, output));
  input.bank.increments_written = 0xfffeffff;
  check("no step on a bank not set", !run_step(input, output));
}

static void test_key_masked() {
  struct Case {
    const char* name;
    uint32_t query_position, first_position;
    int key_index, causal, sliding_window, sliding_length, expected;
  } cases[] = {
      {"causal, d = 0", 100, 90, 10, 1, 0, 0, 0},
      {"causal, d = -1", 100, 90, 11, 1, 0, 0, 1},
      {"causal, d = 1", 100, 90, 9, 1, 0, 0, 0},
      {"causal, d = -32767", 0, 0, 32767, 1, 0, 0, 1},
      {"causal, first key after query", 99, 100, 0, 1, 0, 0, 1},
      {"window 10, d = 9", 100, 91, 0, 0, 1, 10, 0},
      {"window 10, d = 10", 100, 90, 0, 0, 1, 10, 1},
      {"window 10, d = 11", 100, 89, 0, 0, 1, 10, 1},
      {"window alone, d = -1", 100, 90, 11, 0, 1, 10, 0},
      {"window alone, d = -32767", 0, 0, 32767, 0, 1, 10, 0},
      {"both, d = -1", 100, 90, 11, 1, 1, 10, 1},
      {"both, d = 0", 100, 90, 10, 1, 1, 10, 0},
      {"both, d = 9", 100, 90, 1, 1, 1, 10, 0},
      {"both, d = 10", 100, 90, 0, 1, 1, 10, 1},
      {"w = 1, d = 0", 500, 400, 100, 1, 1, 1, 0},
      {"w = 1, d = 1", 500, 400, 99, 1, 1, 1, 1},
      {"w = 1, d = -1", 500, 400, 101, 1, 1, 1, 1},
      {"w = 1 alone, d = -5", 500, 400, 105, 0, 1, 1, 0},
      {"w = 1 alone, d = 1", 500, 400, 99, 0, 1, 1, 1},
      {"w = 65535, d = 65534", 65534, 0, 0, 1, 1, 65535, 0},
      {"w = 65535, d = 65535", 65535, 0, 0, 1, 1, 65535, 1},
      {"w = 65535, d = 65534 by index", 98301, 0, 32767, 0, 1, 65535, 0},
      {"w = 65535, d = 65535 by index", 98302, 0, 32767, 0, 1, 65535, 1},
      {"w = 65535, d = 65536", 65536, 0, 0, 0, 1, 65535, 1},
      {"key wraps to 0x10, d = 0", 0x10, 0xfffffff0u, 0x20, 1, 0, 0, 0},
      {"key wraps to 0x10, d = -1", 0x0f, 0xfffffff0u, 0x20, 1, 0, 0, 1},
      {"key at 0 after wrap, d = -1", 0xffffffffu, 0xffffffffu, 1, 1, 0, 0, 1},
      {"query after wrap, d = 1", 0, 0xffffffffu, 0, 1, 1, 2, 0},
      {"query after wrap, d = 2", 0, 0xfffffffeu, 0, 1, 1, 2, 1},
      {"d = 2^31 - 1, causal", 0x7fffffffu, 0, 0, 1, 0, 0, 0},
      {"d = 2^31 - 1, window", 0x7fffffffu, 0, 0, 0, 1, 65535, 1},
      {"d = 2^31 reads as -2^31, causal", 0x80000000u, 0, 0, 1, 0, 0, 1},
      {"d = 2^31 reads as -2^31, window", 0x80000000u, 0, 0, 0, 1, 1, 0},
      {"d = -2^31 + 1, causal", 1, 0x80000000u, 0, 1, 0, 0, 1},
      {"d = 2^31 - 1 across the wrap", 0, 0x80000000u, 1, 1, 0, 0, 0},
      {"d = -2^31 across the wrap", 0, 0x7fffffffu, 1, 1, 0, 0, 1},
      {"no mask, d = -1", 100, 90, 11, 0, 0, 0, 0},
      {"no mask, d = 2^31 - 1", 0x7fffffffu, 0, 0, 0, 0, 0, 0},
      {"length ignored without window", 100, 90, 0, 0, 0, 70000, 0},
      {"causal out of range", 100, 90, 0, 2, 0, 0, -1},
      {"window flag out of range", 100, 90, 0, 0, -1, 10, -1},
      {"window length 0", 100, 90, 0, 0, 1, 0, -1},
      {"window length 65536", 100, 90, 0, 0, 1, 65536, -1},
      {"negative window length", 100, 90, 0, 1, 1, -1, -1},
      {"key index -1", 100, 90, -1, 1, 0, 0, -1},
      {"key index 32768", 100, 90, 32768, 1, 0, 0, -1},
  };
  for (const auto& entry : cases)
    check_value(entry.name,
                attn_model_key_masked(int(entry.query_position), int(entry.first_position), entry.key_index,
                                      entry.causal, entry.sliding_window, entry.sliding_length),
                entry.expected);
}

struct MaskCase {
  const char* name;
  int first_offset, causal, sliding_window, sliding_length, window_first, window_count;
};

// a masked key must act as if it were absent, so fold the softmax over the visible keys of an unmasked run
static bool masked_step_as_subset(const StepInput& masked) {
  StepInput plain = masked;
  plain.causal = plain.sliding_window = 0;
  plain.sliding_length = 0;
  StepOutput all, output;
  if (!run_step(plain, all, true) || !run_step(masked, output)) return false;
  SoftmaxState state[heads];
  bool same = true;
  for (int key = 0; key < masked.key_count; ++key) {
    int64_t distance = int32_t(masked.query_position - masked.first_position - uint32_t(key));
    bool hidden = (masked.causal && distance < 0) || (masked.sliding_window && distance >= masked.sliding_length);
    for (int head = 0; head < heads; ++head) {
      int32_t score = all.scores[size_t(key) * heads + head];
      if (!hidden) softmax_update(state[head], score);
      if (key >= masked.window_first && key < masked.window_first + masked.window_count)
        same &= output.window[size_t(key - masked.window_first) * heads + head] == (hidden ? INT32_MIN : score);
    }
  }
  for (int head = 0; head < heads; ++head)
    same &= output.maximum[head] == state[head].maximum && output.sum[head] == state[head].sum;
  return same;
}

static void test_masked_steps() {
  Workload workload;
  make_workload(31, Schedule::base_10000, 1, 96, workload);
  int increments[32], queries[512];
  for (int i = 0; i < 32; ++i) increments[i] = int(workload.input.bank.phase_increment[i]);
  for (int e = 0; e < 512; ++e) queries[e] = workload.queries[e];
  std::vector<unsigned char> records(36 * 96);
  std::copy(workload.records.begin(), workload.records.end(), records.begin());
  const Bank& bank = workload.input.bank;
  const uint32_t query_position = 0x00000020u;
  const int first_position = int(query_position - 60);

  MaskCase cases[] = {
      {"no mask", 0, 0, 0, 0, 40, 32},
      {"causal", 0, 1, 0, 0, 48, 32},
      {"sliding window", 0, 0, 1, 25, 20, 32},
      {"causal sliding window", 0, 1, 1, 25, 30, 32},
      {"first key masked", 0, 1, 1, 60, 0, 8},
      {"one key visible", 0, 1, 1, 1, 56, 8},
      {"every key masked", 61, 1, 1, 65535, 0, 32},
      {"every key old", -2000, 0, 1, 1000, 64, 32},
      {"window past the query", 0, 0, 1, 65535, 64, 32},
  };
  for (const auto& entry : cases) {
    std::string name = std::string("masked step, ") + entry.name;
    int first = first_position + entry.first_offset;
    int maxima[8], window[256], stream_maxima[8], scores[8];
    unsigned long long sums[8], stream_sums[8];
    int status = attn_model_step_masked(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                        increments, queries, int(query_position), first, 96, records.data(),
                                        entry.window_first, entry.window_count, maxima, sums, window, entry.causal,
                                        entry.sliding_window, entry.sliding_length);
    check_value((name + ", status").c_str(), status, 0);

    StepInput input = workload.input;
    input.query_position = query_position;
    input.first_position = uint32_t(first);
    input.window_first = entry.window_first;
    input.window_count = entry.window_count;
    input.causal = entry.causal;
    input.sliding_window = entry.sliding_window;
    input.sliding_length = uint32_t(entry.sliding_length);
    check((name + ", as the unmasked step without its masked keys").c_str(), masked_step_as_subset(input));

    bool same = attn_model_stream_begin(3, bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                        increments, queries, int(query_position), first) == 0;
    same &= attn_model_stream_mask(3, entry.causal, entry.sliding_window, entry.sliding_length) == 0;
    for (int key = 0; key < 96; ++key) {
      same &= attn_model_stream_key(3, records.data() + 36 * key, scores) == 0;
      bool masked = attn_model_key_masked(int(query_position), first, key, entry.causal, entry.sliding_window,
                                          entry.sliding_length) == 1;
      for (int head = 0; head < 8; ++head) {
        if (masked) same &= scores[head] == INT32_MIN;
        if (key >= entry.window_first && key < entry.window_first + entry.window_count)
          same &= scores[head] == window[8 * (key - entry.window_first) + head];
      }
    }
    same &= attn_model_stream_end(3, stream_maxima, stream_sums) == 0;
    for (int head = 0; head < 8; ++head) same &= stream_maxima[head] == maxima[head] && stream_sums[head] == sums[head];
    check((name + ", stream matches step").c_str(), same);

    if (entry.first_offset == 61) {
      bool empty = true;
      for (int head = 0; head < 8; ++head) empty &= maxima[head] == INT32_MIN && sums[head] == 0;
      for (int index = 0; index < 256; ++index) empty &= window[index] == INT32_MIN;
      check("every key masked gives the initial state", empty);
    }
  }

  int maxima[8], window[256], plain_maxima[8], scores[8];
  unsigned long long sums[8], plain_sums[8];
  attn_model_step(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift, increments, queries,
                  int(query_position), first_position, 96, records.data(), 0, 0, plain_maxima, plain_sums, window);
  bool cleared = attn_model_stream_begin(0, bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                         increments, queries, int(query_position), first_position) == 0;
  cleared &= attn_model_stream_mask(0, 1, 1, 1) == 0;
  cleared &= attn_model_stream_key(0, records.data(), scores) == 0;
  check_value("stream mask after a key", attn_model_stream_mask(0, 0, 0, 0), -1);
  cleared &= attn_model_stream_end(0, maxima, sums) == 0;
  cleared &= attn_model_stream_begin(0, bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                     increments, queries, int(query_position), first_position) == 0;
  for (int key = 0; key < 96; ++key) cleared &= attn_model_stream_key(0, records.data() + 36 * key, scores) == 0;
  cleared &= attn_model_stream_end(0, maxima, sums) == 0;
  for (int head = 0; head < 8; ++head) cleared &= maxima[head] == plain_maxima[head] && sums[head] == plain_sums[head];
  check("stream begin clears the mask", cleared);
  check_value("stream mask, closed context", attn_model_stream_mask(0, 1, 0, 0), -1);
  check_value("stream mask, context 4", attn_model_stream_mask(4, 1, 0, 0), -1);
  attn_model_stream_begin(0, bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift, increments,
                          queries, int(query_position), first_position);
  check_value("stream mask, window length 0", attn_model_stream_mask(0, 0, 1, 0), -1);
  check_value("stream mask, window length 65536", attn_model_stream_mask(0, 1, 1, 65536), -1);
  check_value("stream mask, causal 2", attn_model_stream_mask(0, 2, 0, 0), -1);
  attn_model_stream_end(0, maxima, sums);

  check_value("masked step, window length 0",
              attn_model_step_masked(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                     increments, queries, 0, 0, 96, records.data(), 0, 0, maxima, sums, window, 0, 1,
                                     0),
              -1);
  check_value("masked step, window length 65536",
              attn_model_step_masked(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                     increments, queries, 0, 0, 96, records.data(), 0, 0, maxima, sums, window, 0, 1,
                                     65536),
              -1);
  check_value("masked step, causal -1",
              attn_model_step_masked(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                     increments, queries, 0, 0, 96, records.data(), 0, 0, maxima, sums, window, -1, 0,
                                     0),
              -1);
  check_value("masked step, length ignored without window",
              attn_model_step_masked(bank.pairing, bank.key_fraction, bank.score_multiplier, bank.score_shift,
                                     increments, queries, 0, 0, 96, records.data(), 0, 0, maxima, sums, window, 1, 0,
                                     0),
              0);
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
      if (!ran || !within_bounds(statistics, error_bounds) || !within_ceiling(statistics))
        std::printf("  %s: angle %.3e magnitude %.3e score %.3e maximum %.3e sum %.3e saturated %ld\n", name.c_str(),
                    statistics.angle_error, statistics.magnitude_error, statistics.score_error,
                    statistics.maximum_error, statistics.sum_error, statistics.saturated_key_elements);
      check(name.c_str(), ran && within_bounds(statistics, error_bounds) && within_ceiling(statistics));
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

static void test_masked_bounds() {
  struct Case {
    const char* name;
    Schedule schedule;
    int pairing;
    uint32_t first_position;
    uint32_t query_offset;
    int causal, sliding_window;
    uint32_t sliding_length;
    int masked_keys;
  } cases[] = {
      {"causal sliding window across the wrap", Schedule::base_10000, 1, 0xfffff800u, 3000, 1, 1, 1500, 2596},
      {"sliding window alone", Schedule::base_500000, 0, 7000, 2000, 0, 1, 1000, 1001},
      {"causal", Schedule::linear_8, 1, 123456, 3000, 1, 0, 0, 1095},
      {"every key masked", Schedule::base_10000, 0, 5000, 0xffffffffu, 1, 0, 0, 4096},
  };
  for (const auto& entry : cases) {
    Workload workload;
    make_workload(2, entry.schedule, entry.pairing, 4096, workload);
    workload.input.first_position = entry.first_position;
    workload.input.query_position = entry.first_position + entry.query_offset;
    workload.input.causal = entry.causal;
    workload.input.sliding_window = entry.sliding_window;
    workload.input.sliding_length = entry.sliding_length;
    ErrorStatistics statistics;
    bool ran = measure_step(workload, statistics);
    std::string name = std::string("error bounds, 4096 keys, ") + entry.name;
    if (!ran || !within_bounds(statistics, error_bounds) || !within_ceiling(statistics) || statistics.masked_keys != entry.masked_keys)
      std::printf("  %s: masked %d angle %.3e magnitude %.3e score %.3e maximum %.3e sum %.3e saturated %ld\n",
                  name.c_str(), statistics.masked_keys, statistics.angle_error, statistics.magnitude_error,
                  statistics.score_error, statistics.maximum_error, statistics.sum_error,
                  statistics.saturated_key_elements);
    check(name.c_str(), ran && within_bounds(statistics, error_bounds) && within_ceiling(statistics) &&
                            statistics.masked_keys == entry.masked_keys);
    if (entry.masked_keys == 4096) {
      ReferenceOutput reference;
      bool empty = reference_step(workload.input, reference);
      for (int head = 0; head < heads; ++head) empty &= reference.maximum[head] == -32768.0 && reference.sum[head] == 0;
      check("reference with every key masked", empty);
    }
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
  test_rotation_constants();
  test_recurrence();
  test_query_exponent();
  test_rotation();
  test_dot_and_scaling();
  test_softmax();
  test_tables(root);
  test_fp16();
  test_step_interfaces();
  test_acceptance_status();
  test_key_masked();
  test_masked_steps();
  check("step vectors given", !vector_files.empty());
  for (const char* name : {"all", "causal", "causal_window", "first_key", "one_key", "window", "wrap"}) {
    std::string file = std::string("step_mask_") + name + ".txt";
    bool given = std::any_of(vector_files.begin(), vector_files.end(), [&](const std::string& path) {
      return path.size() >= file.size() && path.compare(path.size() - file.size(), file.size(), file) == 0;
    });
    check(("step vector given, " + file).c_str(), given);
  }
  for (const auto& path : vector_files) check(("step vector " + path).c_str(), replay_vector_file(path, false));
  test_masked_bounds();
  test_bounds(keys);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
