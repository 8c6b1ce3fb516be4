#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "commands.h"

namespace {

bool parse_positive(const char* text, double& value) {
  char* end = nullptr;
  value = std::strtod(text, &end);
  return *end == 0 && end != text && std::isfinite(value) && value > 0;
}

}

int command_numerics_rule(int argc, char** argv) {
  double key_scale_max = 0, query_max = 0;
  for (int index = 0; index < argc; ++index) {
    std::string option = argv[index];
    bool has_value = index + 1 < argc;
    if (option == "--key-scale-max" && has_value && parse_positive(argv[index + 1], key_scale_max))
      ++index;
    else if (option == "--query-max" && has_value && parse_positive(argv[index + 1], query_max))
      ++index;
    else
      return usage_error(("numerics-rule: bad argument " + option).c_str());
  }
  if (key_scale_max == 0 || query_max == 0)
    return usage_error("numerics-rule needs --key-scale-max and --query-max, both finite and positive");

  attn_numerics_settings settings;
  if (attn_numerics_rule(key_scale_max, query_max, &settings) != ATTN_OK) {
    std::fprintf(stderr,
                 "attnctl: numerics-rule: no setting meets the rule for key scales up to %g and queries up to %g "
                 "(key scales above %.0f saturate at every KEY_FRACTION, and SCORE_SHIFT must lie in 0 to 63)\n",
                 key_scale_max, query_max, 131071 / (7 * M_SQRT2));
    return 1;
  }
  std::printf("KEY_FRACTION %d\n", settings.key_fraction);
  std::printf("query fraction %d\n", settings.query_fraction);
  std::printf("SCORE_MULTIPLIER %d\n", int(settings.score_multiplier));
  std::printf("SCORE_SHIFT %d\n", settings.score_shift);
  std::printf("largest rotated key element %.0f of 131071, largest query element %.0f of 32767\n",
              7 * M_SQRT2 * key_scale_max * std::ldexp(1.0, settings.key_fraction),
              std::round(query_max * std::ldexp(1.0, settings.query_fraction)));
  return 0;
}
