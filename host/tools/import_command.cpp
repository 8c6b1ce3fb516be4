#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "attn_model.h"
#include "commands.h"
#include "files.h"
#include "npy.h"

namespace {

struct ImportOptions {
  std::string key_array, query_array, positions, inverse_frequencies, keys_path, work_path;
  int pairing = -1;
  double rope_base = 0;
  bool have_base = false;
  bool strided = false;
  uint32_t key_heads[ATTN_ENGINES] = {0, 1};
  uint32_t origin = 0;
};

int reject(const std::string& text) {
  std::fprintf(stderr, "attnctl: import: %s\n", text.c_str());
  return 1;
}

bool parse_number(const char* text, unsigned long long limit, unsigned long long& value) {
  char* end = nullptr;
  errno = 0;
  value = std::strtoull(text, &end, 0);
  return !errno && *end == 0 && end != text && text[0] != '-' && value <= limit;
}

bool parse_key_heads(const std::string& text, uint32_t* heads) {
  size_t comma = text.find(',');
  unsigned long long first = 0, second = 0;
  if (comma == std::string::npos || !parse_number(text.substr(0, comma).c_str(), 65535, first) ||
      !parse_number(text.substr(comma + 1).c_str(), 65535, second))
    return false;
  heads[0] = uint32_t(first);
  heads[1] = uint32_t(second);
  return true;
}

bool parse_positive(const char* text, double& value) {
  char* end = nullptr;
  value = std::strtod(text, &end);
  return *end == 0 && end != text && std::isfinite(value) && value > 0;
}

std::string dtype_text(const NpyArray& array) { return "'" + array.descr + "'"; }

bool float_keys_or_queries(const NpyArray& array) {
  return array.kind == 'f' && (array.item_bytes == 2 || array.item_bytes == 4);
}

// inverse frequency in radians per position to turns times 2^32, reduced to one turn
uint32_t phase_increment(double inverse_frequency) {
  double turns = std::fmod(inverse_frequency / (2 * M_PI), 1.0);
  return uint32_t(uint64_t(std::nearbyint(std::ldexp(turns, 32))) & 0xFFFFFFFFu);
}

double record_scale(const std::array<uint8_t, ATTN_RECORD_BYTES>& record, int group) {
  return std::fabs(attn::fp16_value(uint16_t(record[32 + 2 * group] | record[33 + 2 * group] << 8)));
}

}

int command_import(int argc, char** argv) {
  ImportOptions options;
  for (int index = 0; index < argc; ++index) {
    std::string option = argv[index];
    if (index + 1 >= argc) return usage_error(("import: " + option + " needs a value").c_str());
    std::string value = argv[++index];
    unsigned long long number = 0;
    if (option == "--key-array")
      options.key_array = value;
    else if (option == "--query-array")
      options.query_array = value;
    else if (option == "--positions")
      options.positions = value;
    else if (option == "--inverse-frequencies")
      options.inverse_frequencies = value;
    else if (option == "--keys")
      options.keys_path = value;
    else if (option == "--work")
      options.work_path = value;
    else if (option == "--pairing" && (value == "interleaved" || value == "split-half"))
      options.pairing = value == "interleaved" ? 0 : 1;
    else if (option == "--grouping" && (value == "contiguous" || value == "strided"))
      options.strided = value == "strided";
    else if (option == "--key-heads" && parse_key_heads(value, options.key_heads))
      continue;
    else if (option == "--origin" && parse_number(value.c_str(), UINT32_MAX, number))
      options.origin = uint32_t(number);
    else if (option == "--rope-base" && parse_positive(value.c_str(), options.rope_base))
      options.have_base = true;
    else
      return usage_error(("import: bad argument " + option + " " + value).c_str());
  }
  if (options.key_array.empty() || options.query_array.empty() || options.positions.empty() ||
      options.keys_path.empty() || options.work_path.empty() || options.pairing < 0 ||
      options.have_base == !options.inverse_frequencies.empty())
    return usage_error("import needs --key-array, --query-array, --positions, --pairing, --keys, --work and one of "
                       "--rope-base and --inverse-frequencies");

  // arrays and their shapes
  NpyArray keys, queries, positions, frequencies;
  std::string error;
  if (!read_npy(options.key_array, keys, error) || !read_npy(options.query_array, queries, error) ||
      !read_npy(options.positions, positions, error) ||
      (!options.have_base && !read_npy(options.inverse_frequencies, frequencies, error)))
    return reject(error);

  if (!float_keys_or_queries(keys))
    return reject(options.key_array + ": dtype " + dtype_text(keys) + " is not accepted for keys (float16 or float32)");
  if (keys.shape.size() != 3 || keys.shape[2] != ATTN_HEAD_ELEMENTS || keys.shape[0] < 1 ||
      keys.shape[0] > ATTN_CONTEXT_KEYS || keys.shape[1] < 1)
    return reject(options.key_array + ": shape " + npy_shape_text(keys.shape) +
                  " is not (tokens, key heads, 64) with 1 to 32768 tokens");
  if (!float_keys_or_queries(queries))
    return reject(options.query_array + ": dtype " + dtype_text(queries) +
                  " is not accepted for queries (float16 or float32)");
  if (queries.shape.size() != 3 || queries.shape[2] != ATTN_HEAD_ELEMENTS || queries.shape[0] < 1 ||
      queries.shape[1] < 1)
    return reject(options.query_array + ": shape " + npy_shape_text(queries.shape) +
                  " is not (steps, query heads, 64) with a step or more");
  if (positions.kind != 'i' && positions.kind != 'u')
    return reject(options.positions + ": dtype " + dtype_text(positions) + " is not accepted for positions (integers)");
  if (positions.shape.size() != 1 || positions.shape[0] != queries.shape[0])
    return reject(options.positions + ": shape " + npy_shape_text(positions.shape) + " is not (" +
                  std::to_string(queries.shape[0]) + ",), one position for each step of the queries");

  size_t tokens = keys.shape[0], key_heads = keys.shape[1];
  size_t steps = queries.shape[0], query_heads = queries.shape[1];
  if (query_heads % key_heads != 0 || query_heads / key_heads > ATTN_HEADS)
    return reject(std::to_string(query_heads) + " query heads do not form groups of 1 to 8 for each of the " +
                  std::to_string(key_heads) + " key heads");
  size_t group = query_heads / key_heads;
  for (uint32_t head : options.key_heads)
    if (head >= key_heads)
      return reject("--key-heads names key head " + std::to_string(head) + ", but the key array has " +
                    std::to_string(key_heads));

  // rotary frequencies
  uint32_t increments[ATTN_FREQUENCIES];
  if (options.have_base) {
    for (int i = 0; i < ATTN_FREQUENCIES; ++i)
      increments[i] = phase_increment(std::pow(options.rope_base, -2.0 * i / ATTN_HEAD_ELEMENTS));
  } else {
    if (frequencies.kind != 'f')
      return reject(options.inverse_frequencies + ": dtype " + dtype_text(frequencies) +
                    " is not accepted for inverse frequencies (float16, float32 or float64)");
    if (frequencies.shape.size() != 1 || frequencies.shape[0] != ATTN_FREQUENCIES)
      return reject(options.inverse_frequencies + ": shape " + npy_shape_text(frequencies.shape) + " is not (32,)");
    for (int i = 0; i < ATTN_FREQUENCIES; ++i) {
      double value = frequencies.at(size_t(i));
      if (!std::isfinite(value) || value < 0)
        return reject(options.inverse_frequencies + ": inverse frequency " + std::to_string(i) + " is " +
                      std::to_string(value) + ", not finite and at least 0");
      increments[i] = phase_increment(value);
    }
  }

  // keys of the two served heads, quantized as loaded, with the largest scale up to each token
  KeyFile key_file;
  key_file.kind = key_kind_float;
  key_file.origin = options.origin;
  std::vector<double> scales_up_to[ATTN_ENGINES];
  double largest_scale[ATTN_ENGINES] = {0, 0};
  for (int engine = 0; engine < ATTN_ENGINES; ++engine) {
    for (size_t token = 0; token < tokens; ++token) {
      KeyEntry entry;
      entry.position = options.origin + uint32_t(token);
      entry.head = uint16_t(engine);
      size_t base = (token * key_heads + options.key_heads[engine]) * ATTN_HEAD_ELEMENTS;
      for (int e = 0; e < ATTN_HEAD_ELEMENTS; ++e) entry.elements[size_t(e)] = float(keys.at(base + size_t(e)));
      if (attn_quantize_key(entry.elements.data(), entry.record.data()) != 0)
        return reject(options.key_array + ": token " + std::to_string(token) + " of key head " +
                      std::to_string(options.key_heads[engine]) + " has an element that is not finite");
      largest_scale[engine] =
          std::max({largest_scale[engine], record_scale(entry.record, 0), record_scale(entry.record, 1)});
      scales_up_to[engine].push_back(largest_scale[engine]);
      key_file.keys.push_back(entry);
    }
  }

  // steps: one per query step and engine, each engine with its group of query heads
  WorkFile work;
  double largest_query = 0;
  std::vector<size_t> heads_of[ATTN_ENGINES];
  for (int engine = 0; engine < ATTN_ENGINES; ++engine)
    for (size_t slot = 0; slot < group; ++slot)
      heads_of[engine].push_back(options.strided ? options.key_heads[engine] + slot * key_heads
                                                 : options.key_heads[engine] * group + slot);
  for (size_t step_index = 0; step_index < steps; ++step_index) {
    double position = positions.at(step_index);
    if (position != std::floor(position) || position < 0 || position > double(UINT32_MAX))
      return reject(options.positions + ": step " + std::to_string(step_index) + " has position " +
                    std::to_string(position) + ", outside 0 to 4294967295");
    uint32_t index = uint32_t(position) - options.origin;
    if (index >= tokens)
      return reject(options.positions + ": step " + std::to_string(step_index) + " is at position " +
                    std::to_string(uint32_t(position)) + ", which has no key (keys at positions " +
                    std::to_string(options.origin) + " to " + std::to_string(options.origin + uint32_t(tokens) - 1) +
                    ")");
    for (int engine = 0; engine < ATTN_ENGINES; ++engine) {
      WorkStep step;
      step.engine = uint32_t(engine);
      step.bank = uint32_t(engine);
      step.query_position = uint32_t(position);
      step.first_position = options.origin;
      step.origin = options.origin;
      step.key_count = index + 1;
      step.window_count = std::min<uint32_t>(ATTN_WINDOW_KEYS, step.key_count);
      step.window_first = step.key_count - step.window_count;
      for (size_t slot = 0; slot < group; ++slot) {
        size_t base = (step_index * query_heads + heads_of[engine][slot]) * ATTN_HEAD_ELEMENTS;
        for (int e = 0; e < ATTN_HEAD_ELEMENTS; ++e) {
          double value = queries.at(base + size_t(e));
          if (!std::isfinite(value))
            return reject(options.query_array + ": step " + std::to_string(step_index) + " query head " +
                          std::to_string(heads_of[engine][slot]) + " has an element that is not finite");
          step.queries[slot * ATTN_HEAD_ELEMENTS + size_t(e)] = float(value);
          largest_query = std::max(largest_query, std::fabs(value));
        }
      }
      work.steps.push_back(step);
    }
  }
  if (largest_query == 0) return reject("every query element of the served query heads is zero");

  // banks by the numerics rule, one for each key head's own scales
  for (int engine = 0; engine < ATTN_ENGINES; ++engine) {
    // a head of zero keys has no scale, so the smallest fp16 scale stands in
    double scale = std::max(largest_scale[engine], std::ldexp(1.0, -24));
    attn_numerics_settings settings;
    if (attn_numerics_rule(scale, largest_query, &settings) != ATTN_OK)
      return reject("no setting meets the numerics rule for key head " + std::to_string(options.key_heads[engine]) +
                    " (key scales up to " + std::to_string(scale) + ", queries up to " +
                    std::to_string(largest_query) + "): key scales above 13240 saturate at every KEY_FRACTION, " +
                    "and SCORE_SHIFT must lie in 0 to 63");
    work.query_fraction = settings.query_fraction;
    attn_bank_config& bank = work.banks[engine];
    bank.pairing = options.pairing;
    bank.key_fraction = settings.key_fraction;
    bank.score_multiplier = settings.score_multiplier;
    bank.score_shift = settings.score_shift;
    std::copy(increments, increments + ATTN_FREQUENCIES, bank.phase_increments);
  }

  // The warnings that attnctl run --keys will give, once for each change of a bank's findings. The
  // library knows only the keys that a step's loads have sent, so the scale is that of the step's keys.
  std::string findings[ATTN_ENGINES];
  int steps_with_findings = 0;
  for (size_t index = 0; index < work.steps.size(); ++index) {
    const WorkStep& step = work.steps[index];
    int engine = int(step.engine);
    double scale = scales_up_to[engine][step.key_count - 1];
    int largest = 0;
    for (float query : step.queries) largest = std::max(largest, std::abs(int(attn_query_element(query, work.query_fraction))));
    attn_numerics_warning warning;
    int count = attn_numerics_check(engine, work.banks[engine].key_fraction, scale, largest, &warning);
    std::string signature;
    if (count) {
      bool key_finding = warning.rule_key_fraction >= 0 && warning.key_fraction != warning.rule_key_fraction;
      signature = std::to_string(warning.key_fraction) + " " +
                  std::to_string(key_finding ? warning.rule_key_fraction : -1) + " " +
                  std::to_string(warning.query_bits_below);
      ++steps_with_findings;
    }
    if (signature != findings[engine] && count)
      std::fprintf(stderr, "attnctl: warning: step %zu: %s\n", index, warning.text);
    findings[engine] = signature;
  }

  if (!write_key_file(options.keys_path, key_file, error) || !write_work_file(options.work_path, work, error))
    return reject(error);

  // summary
  std::printf("imported %zu tokens of key heads %u and %u at positions %u to %u, %zu query steps as %zu engine steps\n",
              tokens, unsigned(options.key_heads[0]), unsigned(options.key_heads[1]), unsigned(options.origin),
              unsigned(options.origin + uint32_t(tokens) - 1), steps, work.steps.size());
  for (int engine = 0; engine < ATTN_ENGINES; ++engine) {
    std::printf("engine %d: key head %u, query heads", engine, unsigned(options.key_heads[engine]));
    for (size_t head : heads_of[engine]) std::printf(" %zu", head);
    if (group < ATTN_HEADS) std::printf(", slots %zu to 7 zero", group);
    std::printf("\n");
  }
  std::printf("pairing %s, %s grouping\n", options.pairing ? "split-half" : "interleaved",
              options.strided ? "strided" : "contiguous");
  std::printf("query fraction %d, largest query magnitude %g\n", work.query_fraction, largest_query);
  for (int engine = 0; engine < ATTN_ENGINES; ++engine)
    std::printf("bank %d: KEY_FRACTION %d SCORE_MULTIPLIER %d SCORE_SHIFT %d, largest key scale %g\n", engine,
                work.banks[engine].key_fraction, int(work.banks[engine].score_multiplier),
                work.banks[engine].score_shift, largest_scale[engine]);
  for (int first = 0; first < ATTN_FREQUENCIES; first += 8) {
    std::printf("PHASE_INCREMENT %d to %d:", first, first + 7);
    for (int i = first; i < first + 8; ++i) std::printf(" 0x%08X", unsigned(increments[i]));
    std::printf("\n");
  }
  std::printf("steps with a numerics warning %d of %zu\n", steps_with_findings, work.steps.size());
  return 0;
}
