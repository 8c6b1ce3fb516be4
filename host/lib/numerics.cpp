#include "board.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <string>

namespace attn_host {

// the fp16 decode of the numerics chapter, where an exponent of 31 is a number like any other
double scale_magnitude(uint16_t bits) {
  int exponent = bits >> 10 & 31;
  int fraction = bits & 1023;
  return std::ldexp(double(exponent ? 1024 + fraction : fraction), std::max(exponent, 1) - 25);
}

static int rule_key_fraction(double key_scale_max) {
  int key_fraction = 24;
  while (key_fraction > 0 && 7 * M_SQRT2 * key_scale_max * std::ldexp(1.0, key_fraction) > 131071) --key_fraction;
  return key_fraction;
}

// the numerics chapter's bound on the queries: the largest element at 16,384 or more
static const int query_floor = 16384;

void check_step_numerics(attn_board* board, const attn_step& step) {
  int bank = step.bank;
  if (!board->key_fraction_known[bank]) return;

  double scale = 0;
  uint32_t pages = (step.key_count + ATTN_PAGE_KEYS - 1) / ATTN_PAGE_KEYS;
  for (uint32_t page = step.base_page; page < step.base_page + pages; ++page)
    scale = std::max(scale, double(board->page_scales[page]));
  int largest = 0;
  for (int16_t query : step.queries) largest = std::max(largest, std::abs(int(query)));

  attn_numerics_warning warning;
  int findings = attn_numerics_check(bank, board->key_fraction[bank], scale, largest, &warning);

  // the key scale of the pages varies from step to step, so only the settings and the shortfall count
  std::string signature;
  if (findings) {
    char text[64];
    bool key_finding = warning.rule_key_fraction >= 0 && warning.key_fraction != warning.rule_key_fraction;
    std::snprintf(text, sizeof text, "%d %d %d", warning.key_fraction, key_finding ? warning.rule_key_fraction : -1,
                  warning.query_bits_below);
    signature = text;
  }
  if (signature == board->numerics_findings[bank]) return;
  board->numerics_findings[bank] = signature;
  if (findings && board->numerics_warnings.size() < 64) board->numerics_warnings.push_back(warning);
}

}

using namespace attn_host;

extern "C" {

attn_result attn_numerics_rule(double key_scale_max, double query_max, attn_numerics_settings* settings) {
  if (!settings || !std::isfinite(key_scale_max) || !std::isfinite(query_max) || key_scale_max <= 0 ||
      query_max <= 0)
    return ATTN_ERROR_ARGUMENT;
  if (7 * M_SQRT2 * key_scale_max > 131071) return ATTN_ERROR_ARGUMENT;

  int key_fraction = rule_key_fraction(key_scale_max);
  int query_fraction = int(std::floor(std::log2(32767 / query_max)));

  // log2(e) / sqrt(64) and both fixed-point scales folded into a multiplier between 2^16 and 2^17
  double ratio = std::log2(M_E) / 8 * std::ldexp(1.0, 16 - key_fraction - query_fraction);
  int shift = 16 - int(std::floor(std::log2(ratio)));
  if (shift < 0 || shift > 63) return ATTN_ERROR_ARGUMENT;
  settings->key_fraction = key_fraction;
  settings->query_fraction = query_fraction;
  settings->score_shift = shift;
  settings->score_multiplier = int32_t(std::nearbyint(std::ldexp(ratio, shift)));
  return ATTN_OK;
}

int attn_numerics_check(int bank, int key_fraction, double key_scale_max, int query_largest,
                        attn_numerics_warning* warning) {
  attn_numerics_warning result{};
  result.bank = bank;
  result.key_fraction = key_fraction;
  result.rule_key_fraction = -1;
  result.key_scale_max = key_scale_max;
  result.query_largest = query_largest;
  std::string text;
  int findings = 0;
  char finding[200];

  if (std::isfinite(key_scale_max) && key_scale_max > 0) {
    result.rule_key_fraction = rule_key_fraction(key_scale_max);
    if (key_fraction != result.rule_key_fraction) {
      bool below = key_fraction < result.rule_key_fraction;
      std::snprintf(finding, sizeof finding, "bank %d: KEY_FRACTION %d is %s %d, the numerics rule for key scales up to %g%s",
                    bank, key_fraction, below ? "below" : "above", result.rule_key_fraction, key_scale_max,
                    below ? "" : ", so rotated keys can saturate");
      text += finding;
      ++findings;
    }
  }

  if (query_largest > 0 && query_largest < query_floor) {
    result.query_bits_below = int(std::floor(std::log2(32767.0 / query_largest)));
    std::snprintf(finding, sizeof finding,
                  "bank %d: the largest query element is %d, below %d, so the queries are scaled %d bit%s below the "
                  "numerics rule",
                  bank, query_largest, query_floor, result.query_bits_below, result.query_bits_below == 1 ? "" : "s");
    text += (findings ? "; " : "") + std::string(finding);
    ++findings;
  }

  std::snprintf(result.text, sizeof result.text, "%s", text.c_str());
  if (warning) *warning = result;
  return findings;
}

int attn_next_numerics_warning(attn_board* board, attn_numerics_warning* warning) {
  if (!board || !warning || board->numerics_warnings.empty()) return 0;
  *warning = board->numerics_warnings.front();
  board->numerics_warnings.pop_front();
  return 1;
}

}
