#include <math.h>
#include <stdio.h>
#include <string.h>

#include "attn_host.h"

static int failures;
static int checks;

static void check(int condition, const char* what) {
  ++checks;
  if (!condition) {
    ++failures;
    printf("FAIL %s\n", what);
  }
}

struct quantize_group {
  const char* name;
  float elements[32];
  int quantized[32];
  unsigned scale;
};

// worked by hand from the quantization rule: the smallest finite fp16 at or above amax / 7 (65504 at
// most), then round half away from zero of x / scale, clamped to -8..7
static const struct quantize_group groups[] = {
  {"zeros", {0}, {0}, 0x0000},
  {"exact scale 1.0 with ties",
   {7, -7, 3.5f, -3.5f, 2.5f, -2.5f, 0.5f, -0.5f, 0.49f, 1.5f, -1.5f, 6.5f, -6.5f, 1, -1, 0,
    0.25f, -0.25f, 4.5f, -4.5f, 5.5f, -5.5f, 2, 3, -3, -2, 6, -6, 5, -5, 4, -4},
   {7, -7, 4, -4, 3, -3, 1, -1, 0, 2, -2, 7, -7, 1, -1, 0, 0, 0, 5, -5, 6, -6, 2, 3, -3, -2, 6, -6, 5, -5, 4, -4},
   0x3C00},
  {"negative amax, scale 2.0",
   {-14, 6, 1, -1, 3, -5, 0, 13, -13, 7, -7, 9, -9, 11, -11, 2, -2, 4, -4, 0.99f, -0.99f, 1.01f, -1.01f, 12,
    -12, 10, -10, 8, -8, 5, -6, 0},
   {-7, 3, 1, -1, 2, -3, 0, 7, -7, 4, -4, 5, -5, 6, -6, 1, -1, 2, -2, 0, 0, 1, -1, 6, -6, 5, -5, 4, -4, 3, -3, 0},
   0x4000},
  {"scale saturated at 65504",
   {1e6f, -1e6f, 65504 * 7.5f, -65504 * 7.5f, -65504 * 8.6f, 65504 * 6.5f, -65504 * 6.5f},
   {7, -8, 7, -8, -8, 7, -7},
   0x7BFF},
  {"subnormal scale 2^-20",
   {7 * 0x1p-20f, 3 * 0x1p-20f, -0x1p-21f, -7 * 0x1p-20f, 0x1p-22f},
   {7, 3, -1, -7, 0},
   0x0010},
  {"scale below the smallest subnormal",
   {7 * 0x1p-26f, -2 * 0x1p-26f, 0x1p-27f, -7 * 0x1p-26f},
   {2, -1, 0, -2},
   0x0001},
  {"subnormal scale rounded up",
   {17.5f * 0x1p-24f, 3.5f * 0x1p-24f, -17.5f * 0x1p-24f, 0x1p-24f},
   {6, 1, -6, 0},
   0x0003},
  {"scale half an ulp above 1.0, rounded up",
   {7 * (1 + 0x1p-11f), -3.5f},
   {7, -3},
   0x3C01},
  {"scale one and a half ulps above 1.0, rounded up",
   {7 * (1 + 3 * 0x1p-11f), 1},
   {7, 1},
   0x3C02},
  {"scale 1.3 rounded up to 1.30078125",
   {9.1f, -4.55f, 2.6f, -9.0f},
   {7, -3, 2, -7},
   0x3D34},
  {"outlier channel",
   {120, 0.3f, 8.6f, -8.57f, -120.5f, 8.57f, 25.71f, -25.72f, 42.85f, -42.86f, 0, 0.1f, 0.2f, 0.3f, 0.4f, 0.5f,
    0.6f, 0.7f, 0.8f, 0.9f, 1.0f, 1.1f, 1.2f, 1.3f, 1.4f, 1.5f, 1.6f, 1.7f, 1.8f, 1.9f, 2.0f, 2.1f},
   {7, 0, 0, 0, -7, 0, 1, -1, 2, -2},
   0x4C4E},
};

#define GROUP_COUNT (sizeof groups / sizeof groups[0])

static void pack(const int quantized[64], unsigned scale_0, unsigned scale_1, uint8_t record[36]) {
  for (int b = 0; b < 32; ++b)
    record[b] = (uint8_t)((quantized[2 * b] & 0xF) | ((quantized[2 * b + 1] & 0xF) << 4));
  record[32] = (uint8_t)scale_0;
  record[33] = (uint8_t)(scale_0 >> 8);
  record[34] = (uint8_t)scale_1;
  record[35] = (uint8_t)(scale_1 >> 8);
}

static void describe(const char* label, const uint8_t record[36]) {
  printf("  %s:", label);
  for (int b = 0; b < 36; ++b) printf(" %02x", record[b]);
  printf("\n");
}

static void test_quantize(void) {
  char what[200];

  // every group in both halves of a key, paired with the next group in the other half
  for (size_t first = 0; first < GROUP_COUNT; ++first) {
    size_t second = (first + 1) % GROUP_COUNT;
    for (int swap = 0; swap < 2; ++swap) {
      const struct quantize_group* low = &groups[swap ? second : first];
      const struct quantize_group* high = &groups[swap ? first : second];
      float elements[64];
      int quantized[64];
      uint8_t expected[36];
      uint8_t record[36];
      memcpy(elements, low->elements, sizeof low->elements);
      memcpy(elements + 32, high->elements, sizeof high->elements);
      memcpy(quantized, low->quantized, sizeof low->quantized);
      memcpy(quantized + 32, high->quantized, sizeof high->quantized);
      pack(quantized, low->scale, high->scale, expected);
      memset(record, 0xEE, sizeof record);
      attn_quantize_key(elements, record);
      snprintf(what, sizeof what, "quantize [%s | %s]", low->name, high->name);
      check(memcmp(record, expected, 36) == 0, what);
      if (memcmp(record, expected, 36) != 0) {
        describe("expected", expected);
        describe("library ", record);
      }
    }
  }
}

// bytes written out from the key record table, not through pack()
static void test_non_finite(void) {
  float elements[64] = {0};
  uint8_t record[36];
  const float bad[] = {NAN, INFINITY, -INFINITY};
  elements[5] = 1.0f;
  check(attn_quantize_key(elements, record) == 0, "attn_quantize_key returns 0 for finite elements");
  for (size_t b = 0; b < 3; ++b) {
    elements[40] = bad[b];
    memset(record, 0xA5, sizeof record);
    int result = attn_quantize_key(elements, record);
    int untouched = 1;
    for (int i = 0; i < 36; ++i) untouched &= record[i] == 0xA5;
    check(result == -1 && untouched, "attn_quantize_key returns -1 and leaves the record for a non-finite element");
  }
}

static void test_record_bytes(void) {
  float elements[64];
  uint8_t record[36];
  static const uint8_t expected[36] = {
      0x97, 0xC4, 0xD3, 0xF1, 0x20, 0x7E, 0x19, 0x0F, 0x00, 0xB5, 0xA6, 0x32, 0xED, 0xA6, 0xB5, 0xC4,
      0x39, 0xF1, 0xD2, 0x70, 0x49, 0x5C, 0x6B, 0x1A, 0x2F, 0x0E, 0x10, 0x6F, 0x5A, 0x4B, 0x3C, 0x0D,
      0x00, 0x3C, 0x00, 0x40};
  memcpy(elements, groups[1].elements, sizeof groups[1].elements);
  memcpy(elements + 32, groups[2].elements, sizeof groups[2].elements);
  attn_quantize_key(elements, record);
  check(memcmp(record, expected, 36) == 0, "record bytes of [exact scale | negative amax] from the table");
  if (memcmp(record, expected, 36) != 0) describe("library ", record);
}

static void test_dequantize(void) {
  int quantized[64];
  uint8_t record[36];
  float elements[64];
  char what[160];
  static const struct {
    unsigned scale;
    double value;
  } scales[] = {
      {0x3C00, 1.0},       {0x4000, 2.0},         {0x7BFF, 65504.0},   {0x0001, 0x1p-24},  {0x0010, 0x1p-20},
      {0x4C4E, 17.21875},  {0xBC00, -1.0},        {0x0000, 0.0},       {0x8000, 0.0},      {0x3555, 0.333251953125},
      // infinity and NaN decode by the numerics chapter's rule, as the engines do
      {0x7C00, 65536.0},   {0xFC00, -65536.0},    {0x7E00, 98304.0},
  };
  for (int e = 0; e < 64; ++e) quantized[e] = (e % 16) - 8;
  for (size_t s = 0; s < sizeof scales / sizeof scales[0]; ++s) {
    pack(quantized, scales[s].scale, 0x3C00, record);
    attn_dequantize_key(record, elements);
    int good = 1;
    for (int e = 0; e < 32; ++e)
      if (fabs(elements[e] - quantized[e] * scales[s].value) > 1e-6 * fabs(quantized[e] * scales[s].value)) good = 0;
    for (int e = 32; e < 64; ++e)
      if (elements[e] != (float)quantized[e]) good = 0;
    snprintf(what, sizeof what, "dequantize with scale 0x%04X", scales[s].scale);
    check(good, what);
  }

  // a quantized key read back and quantized again is unchanged
  for (size_t g = 1; g < GROUP_COUNT; ++g) {
    float original[64];
    uint8_t first[36];
    uint8_t again[36];
    memcpy(original, groups[g].elements, sizeof groups[g].elements);
    memcpy(original + 32, groups[(g + 3) % GROUP_COUNT].elements, sizeof groups[g].elements);
    attn_quantize_key(original, first);
    attn_dequantize_key(first, elements);
    attn_quantize_key(elements, again);
    snprintf(what, sizeof what, "quantize(dequantize(record)) of [%s]", groups[g].name);
    // a saturated scale clamps elements, which then no longer give the same scale
    if (groups[g].scale != 0x7BFF)
      check(memcmp(first, again, 32) == 0 && memcmp(first + 32, again + 32, 2) == 0, what);
  }
}

static void test_query_element(void) {
  static const struct {
    float value;
    int fraction;
    int expected;
  } cases[] = {
      {0.0f, 5, 0},          {0.5f, 0, 1},           {-0.5f, 0, -1},       {1.5f, 0, 2},
      {2.5f, 0, 3},          {-2.5f, 0, -3},         {0.25f, 1, 1},        {-0.25f, 1, -1},
      {0.1f, 8, 26},         {-0.1f, 8, -26},        {0.4f, 0, 0},         {-0.49f, 0, 0},
      {1.0f, 15, 32767},     {-1.0f, 15, -32768},    {-1.0001f, 15, -32768}, {1000.0f, 10, 32767},
      {-1000.0f, 10, -32768}, {32767.0f, 0, 32767},  {32767.5f, 0, 32767}, {-32767.5f, 0, -32768},
      {3.0f, 12, 12288},     {0.999969482f, 15, 32767}, {-0x1p-16f, 15, -1}, {0x1p-17f, 15, 0},
  };
  char what[160];
  for (size_t c = 0; c < sizeof cases / sizeof cases[0]; ++c) {
    int16_t value = attn_query_element(cases[c].value, cases[c].fraction);
    snprintf(what, sizeof what, "query element %.9g at %d fractional bits: %d, expected %d", cases[c].value,
             cases[c].fraction, value, cases[c].expected);
    check(value == cases[c].expected, what);
  }
}

static void test_cache_layout(void) {
  static const struct {
    int head;
    uint32_t position;
    uint32_t key;
  } cases[] = {
      {0, 0, 0}, {0, 31, 31}, {0, 32, 32}, {0, 32767, 32767}, {1, 0, 32768}, {1, 33, 32801}, {1, 32767, 65535},
  };
  char what[160];
  for (size_t c = 0; c < sizeof cases / sizeof cases[0]; ++c) {
    uint32_t key = attn_cache_key(cases[c].head, cases[c].position);
    snprintf(what, sizeof what, "cache key of head %d position %u: %u, expected %u (page %u slot %u)", cases[c].head,
             cases[c].position, key, cases[c].key, cases[c].key / 32, cases[c].key % 32);
    check(key == cases[c].key, what);
  }
}

static void test_options(void) {
  attn_options options;
  memset(&options, 0x5A, sizeof options);
  attn_default_options(&options);
  check(options.reply_timeout_s == 0.2, "default reply time-out 0.2 s");
  check(options.retries == 5, "default retries 5");
  check(options.step_timeout_s == 5.0, "default step time-out 5 s");
  check(options.ready_timeout_s == 5.0, "default ready time-out 5 s");
  check(options.load_window == 6, "default load window 6");
  check(options.wall_limit_s == 0.0, "default wall-clock limit none");
  check(options.local_port == 0, "default local port 0");
  check(options.clock == NULL, "default clock NULL");

  static const attn_result results[] = {ATTN_OK, ATTN_ERROR_ARGUMENT, ATTN_ERROR_SOCKET, ATTN_ERROR_TIMEOUT,
                                        ATTN_ERROR_VERSION, ATTN_ERROR_BANK_IN_USE, ATTN_ERROR_NO_REGISTER,
                                        ATTN_ERROR_PORT_BUSY, ATTN_ERROR_REPLY, ATTN_ERROR_LOAD,
                                        ATTN_ERROR_STEP_REJECTED, ATTN_ERROR_FILE, ATTN_ERROR_MISMATCH};
  for (size_t r = 0; r < sizeof results / sizeof results[0]; ++r) {
    const char* text = attn_result_text(results[r]);
    check(text != NULL && text[0] != 0, "attn_result_text gives a text for every result");
    for (size_t other = 0; other < r; ++other)
      if (text && attn_result_text(results[other]) && strcmp(text, attn_result_text(results[other])) == 0)
        check(0, "attn_result_text gives distinct texts");
  }
}

static void test_constants(void) {
  check(ATTN_RECORD_BYTES == 36, "record size 36");
  check(ATTN_OP_REG_WRITE == 0x01 && ATTN_OP_REG_READ == 0x02 && ATTN_OP_KEY_LOAD == 0x03 &&
            ATTN_OP_QUERY_STEP == 0x04 && ATTN_OP_STATUS == 0x05 && ATTN_OP_ERROR == 0xFF && ATTN_OP_REPLY == 0x80,
        "opcodes of the packet table");
  check(ATTN_REG_ID == 0x0000 && ATTN_REG_VERSION == 0x0004 && ATTN_REG_CONTROL == 0x0008 &&
            ATTN_REG_STATUS == 0x000C && ATTN_REG_LOAD_EXPECTED == 0x0028 && ATTN_REG_TRACE_CONTROL == 0x0100,
        "register addresses of the register table");
  check(ATTN_BANK_BASE(1) == 0x1200 && ATTN_BANK_PAIRING == 0x000 && ATTN_BANK_KEY_FRACTION == 0x004 &&
            ATTN_BANK_SCORE_MULTIPLIER == 0x008 && ATTN_BANK_SCORE_SHIFT == 0x00C &&
            ATTN_BANK_PHASE_INCREMENT(31) == 0x17C,
        "bank offsets");
  check(ATTN_ID_VALUE == 0x5A770001u, "ID value");
  check(ATTN_STEP_SCORED == 1 && ATTN_STEP_QUEUE_FULL == 2 && ATTN_STEP_TIMED_OUT == 4 &&
            ATTN_STEP_BAD_ARGUMENT == 8 && ATTN_STEP_UNCORRECTABLE == 16 && ATTN_STEP_LOAD_CONFLICT == 32 &&
            ATTN_STEP_CORRECTED == 64 && ATTN_STEP_BANK_NOT_SET == 128 && ATTN_STEP_CACHE_NOT_LOADED == 256,
        "STEP_RESULT status bits");
  check(ATTN_STATUS_KEY_CACHE_NOT_VALID == 0x80 && ATTN_CONTROL_KEY_CACHE_VALID == 0x10000,
        "key cache bits of STATUS and CONTROL");
  check(ATTN_LOAD_STATUS_WRITTEN == 0 && ATTN_LOAD_STATUS_REPEATED == 1 && ATTN_LOAD_STATUS_OUT_OF_ORDER == 2 &&
            ATTN_LOAD_STATUS_MALFORMED == 3,
        "LOAD_ACK status codes");
  check(ATTN_REGISTER_STATUS_DONE == 0 && ATTN_REGISTER_STATUS_BANK_IN_USE == 1 &&
            ATTN_REGISTER_STATUS_NO_REGISTER == 2 && ATTN_REGISTER_STATUS_PORT_BUSY == 3,
        "register status codes");
  check(ATTN_STATUS_MEMORY_READY == 0x40 && ATTN_STATUS_LINK_UP == 0x20, "STATUS register bits");
}

// worked by hand: kf is the largest of 0 to 24 with 7 * sqrt(2) * scale * 2^kf <= 131071, qf is
// floor(log2(32767 / query)), the shift kf + qf + 3 and the multiplier round(log2(e) / 8 * 2^19)
static void test_numerics_rule(void) {
  static const struct {
    double key_scale;
    double query;
    int key_fraction;
    int query_fraction;
    int shift;
  } cases[] = {
      {0.75, 3.2, 14, 13, 30},          {1.0, 1.0, 13, 14, 30},
      {1e-6, 1e-5, 24, 31, 58},         {10000.0, 32767.0, 0, 0, 3},
      {10000.0, 40000.0, 0, -1, 2},     {13240.0, 1.0, 0, 14, 17},
      {0.75, 32767.0 / 16384, 14, 14, 31}, {0.75, 2.0, 14, 13, 30},
      {4.0, 0.001, 11, 24, 38},
  };
  char what[200];
  for (size_t c = 0; c < sizeof cases / sizeof cases[0]; ++c) {
    attn_numerics_settings settings;
    memset(&settings, 0x5A, sizeof settings);
    attn_result result = attn_numerics_rule(cases[c].key_scale, cases[c].query, &settings);
    snprintf(what, sizeof what,
             "numerics rule for key scale %g, query %.17g: result %d, KEY_FRACTION %d, query fraction %d, "
             "SCORE_MULTIPLIER %d, SCORE_SHIFT %d, expected %d %d 94548 %d",
             cases[c].key_scale, cases[c].query, (int)result, settings.key_fraction, settings.query_fraction,
             (int)settings.score_multiplier, settings.score_shift, cases[c].key_fraction, cases[c].query_fraction,
             cases[c].shift);
    check(result == ATTN_OK && settings.key_fraction == cases[c].key_fraction &&
              settings.query_fraction == cases[c].query_fraction && settings.score_multiplier == 94548 &&
              settings.score_shift == cases[c].shift,
          what);
  }

  static const struct {
    double key_scale;
    double query;
  } refused[] = {{0.0, 1.0}, {-1.0, 1.0}, {1.0, 0.0}, {1.0, -2.0}, {NAN, 1.0}, {1.0, NAN},
                 {INFINITY, 1.0}, {1.0, INFINITY}, {13241.0, 1.0}, {1e-6, 1e-7}, {10000.0, 1e6}};
  for (size_t c = 0; c < sizeof refused / sizeof refused[0]; ++c) {
    attn_numerics_settings settings;
    snprintf(what, sizeof what, "numerics rule refuses key scale %g with query %g", refused[c].key_scale,
             refused[c].query);
    check(attn_numerics_rule(refused[c].key_scale, refused[c].query, &settings) == ATTN_ERROR_ARGUMENT, what);
  }
  check(attn_numerics_rule(1.0, 1.0, NULL) == ATTN_ERROR_ARGUMENT, "numerics rule refuses NULL settings");
}

static void test_numerics_check(void) {
  static const struct {
    int bank;
    int key_fraction;
    double key_scale;
    int query_largest;
    int findings;
    int rule_key_fraction;
    int bits_below;
    const char* text;
  } cases[] = {
      {0, 10, 0.75, 20000, 1, 14, 0,
       "bank 0: KEY_FRACTION 10 is below 14, the numerics rule for key scales up to 0.75"},
      {1, 15, 0.75, 20000, 1, 14, 0,
       "bank 1: KEY_FRACTION 15 is above 14, the numerics rule for key scales up to 0.75, so rotated keys can "
       "saturate"},
      {0, 14, 0.75, 1000, 1, 14, 5,
       "bank 0: the largest query element is 1000, below 16384, so the queries are scaled 5 bits below the "
       "numerics rule"},
      {0, 14, 0.75, 16383, 1, 14, 1,
       "bank 0: the largest query element is 16383, below 16384, so the queries are scaled 1 bit below the "
       "numerics rule"},
      {1, 12, 3.0, 3, 1, 12, 13,
       "bank 1: the largest query element is 3, below 16384, so the queries are scaled 13 bits below the numerics "
       "rule"},
      {1, 10, 0.75, 1000, 2, 14, 5,
       "bank 1: KEY_FRACTION 10 is below 14, the numerics rule for key scales up to 0.75; bank 1: the largest query "
       "element is 1000, below 16384, so the queries are scaled 5 bits below the numerics rule"},
      {0, 14, 0.75, 16384, 0, 14, 0, ""},
      {0, 14, 0.75, 32768, 0, 14, 0, ""},
      {0, 3, 0.0, 20000, 0, -1, 0, ""},
      {0, 14, 0.75, 0, 0, 14, 0, ""},
      {0, 14, 0.75, -1, 0, 14, 0, ""},
      {0, 24, 1e-6, 20000, 0, 24, 0, ""},
  };
  char what[600];
  for (size_t c = 0; c < sizeof cases / sizeof cases[0]; ++c) {
    attn_numerics_warning warning;
    memset(&warning, 0x5A, sizeof warning);
    int findings = attn_numerics_check(cases[c].bank, cases[c].key_fraction, cases[c].key_scale,
                                       cases[c].query_largest, &warning);
    int good = findings == cases[c].findings && warning.bank == cases[c].bank &&
               warning.key_fraction == cases[c].key_fraction &&
               warning.rule_key_fraction == cases[c].rule_key_fraction && warning.key_scale_max == cases[c].key_scale &&
               warning.query_largest == cases[c].query_largest && warning.query_bits_below == cases[c].bits_below &&
               strcmp(warning.text, cases[c].text) == 0;
    snprintf(what, sizeof what, "numerics check case %d: %d findings, rule KEY_FRACTION %d, %d bits below, \"%s\"",
             (int)c, findings, warning.rule_key_fraction, warning.query_bits_below, warning.text);
    check(good, what);
  }
  check(attn_numerics_check(0, 10, 0.75, 1000, NULL) == 2, "numerics check counts findings without a warning");
}

int main(void) {
  test_quantize();
  test_record_bytes();
  test_non_finite();
  test_dequantize();
  test_query_element();
  test_cache_layout();
  test_options();
  test_constants();
  test_numerics_rule();
  test_numerics_check();
  printf("%s host unit (C): %d checks, %d failed\n", failures ? "FAIL" : "PASS", checks, failures);
  return failures ? 1 : 0;
}
