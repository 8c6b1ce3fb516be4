#include "attn_model.h"

#include <cmath>

namespace attn {

int64_t round_shift(int64_t value, int shift) {
  return int64_t(round_shift_wide(value, shift));
}

__int128 round_shift_wide(__int128 value, int shift) {
  if (shift == 0) return value;
  return (value + (__int128(1) << (shift - 1))) >> shift;
}

int64_t saturate(__int128 value, int bits) {
  __int128 limit = (__int128(1) << (bits - 1)) - 1;
  if (value > limit) return int64_t(limit);
  if (value < -limit) return int64_t(-limit);
  return int64_t(value);
}

Fp16 decode_fp16(uint16_t bits) {
  int exponent = (bits >> 10) & 31;
  int32_t fraction = bits & 1023;
  Fp16 decoded;
  decoded.negative = bits >> 15;
  decoded.mantissa = exponent != 0 ? 1024 + fraction : fraction;
  decoded.exponent = exponent > 1 ? exponent : 1;
  return decoded;
}

double fp16_value(uint16_t bits) {
  Fp16 decoded = decode_fp16(bits);
  double value = std::ldexp(double(decoded.mantissa), decoded.exponent - 25);
  return decoded.negative ? -value : value;
}

uint16_t encode_fp16(double value) {
  uint16_t sign = std::signbit(value) ? 0x8000 : 0;
  double magnitude = std::fabs(value);
  if (std::isnan(value)) return 0x7e00;
  if (magnitude >= 65520.0) return sign | 0x7c00;
  int exponent;
  std::frexp(magnitude, &exponent);
  int biased = exponent + 14;
  if (biased < 1) biased = 1;
  double step = std::ldexp(1.0, biased - 25);
  double units = std::nearbyint(magnitude / step);
  if (units >= 2048) {
    biased += 1;
    units = 1024;
  }
  if (units < 1024) return sign | uint16_t(units);
  return sign | uint16_t(biased << 10) | uint16_t(int(units) - 1024);
}

int32_t dequantize(int element, uint16_t scale, int key_fraction) {
  Fp16 decoded = decode_fp16(scale);
  int64_t value = int64_t(element) * decoded.mantissa;
  if (decoded.negative) value = -value;
  int shift = decoded.exponent - 25 + key_fraction;
  if (shift >= 0) return int32_t(saturate(__int128(value) << shift, 18));
  return int32_t(saturate(round_shift(value, -shift), 18));
}

const std::array<int32_t, 1024>& sine_table() {
  static const std::array<int32_t, 1024> table = [] {
    std::array<int32_t, 1024> values{};
    for (int j = 0; j < 1024; ++j) {
      double sample = std::floor(std::sin(2 * M_PI * (j + 0.5) / 4096) * 131072.0 + 0.5);
      values[j] = sample > angle_full_scale ? angle_full_scale : int32_t(sample);
    }
    return values;
  }();
  return table;
}

const std::array<int32_t, 512>& exp2_table() {
  static const std::array<int32_t, 512> table = [] {
    std::array<int32_t, 512> values{};
    for (int index = 0; index < 256; ++index) {
      values[index] = int32_t(std::floor(std::exp2(-index / 256.0) * 65536.0 + 0.5));
      values[256 + index] = int32_t(std::floor(std::exp2(-index / 65536.0) * 65536.0 + 0.5));
    }
    return values;
  }();
  return table;
}

Angle evaluate_phase(uint32_t phase) {
  const auto& table = sine_table();
  int quadrant = phase >> 30;
  int index = (phase >> 20) & 1023;
  int64_t remainder = phase & 0xfffff;
  int64_t cos_mid = table[1023 - index];
  int64_t sin_mid = table[index];
  int64_t offset = (remainder >> 2) - 131072;
  int64_t delta = round_shift(offset * seed_slope, 17);
  int64_t sin_value = sin_mid + round_shift(cos_mid * delta, 27);
  int64_t cos_value = cos_mid - round_shift(sin_mid * delta, 27);
  int64_t c = 0, s = 0;
  switch (quadrant) {
    case 0: c = cos_value; s = sin_value; break;
    case 1: c = -sin_value; s = cos_value; break;
    case 2: c = -cos_value; s = -sin_value; break;
    default: c = sin_value; s = -cos_value; break;
  }
  return {int32_t(saturate(c, 18)), int32_t(saturate(s, 18))};
}

// arctangents of 2^-i in turns times 2^32, and the reciprocal of the CORDIC gain in Q2.30
const std::array<int64_t, cordic_iterations>& cordic_table() {
  static const std::array<int64_t, cordic_iterations> table = [] {
    std::array<int64_t, cordic_iterations> values{};
    for (int i = 0; i < cordic_iterations; ++i)
      values[i] = int64_t(std::floor(std::atan(std::ldexp(1.0, -i)) / (2 * M_PI) * 4294967296.0 + 0.5));
    return values;
  }();
  return table;
}

int64_t cordic_gain() {
  double gain = 1;
  for (int i = 0; i < cordic_iterations; ++i) gain *= std::sqrt(1 + std::ldexp(1.0, -2 * i));
  return int64_t(std::floor(std::ldexp(1 / gain, cordic_fraction) + 0.5));
}

Angle rotation_constant(uint32_t increment) {
  const auto& table = cordic_table();
  int quadrant = increment >> 30;
  int64_t x = cordic_gain(), y = 0, z = increment & 0x3fffffff;
  for (int i = 0; i < cordic_iterations; ++i) {
    int64_t x_shifted = x >> i, y_shifted = y >> i;
    if (z >= 0) {
      x -= y_shifted;
      y += x_shifted;
      z -= table[i];
    } else {
      x += y_shifted;
      y -= x_shifted;
      z += table[i];
    }
  }
  int64_t c = round_shift(x, cordic_fraction - constant_fraction);
  int64_t s = round_shift(y, cordic_fraction - constant_fraction);
  int64_t cos_value = 0, sin_value = 0;
  switch (quadrant) {
    case 0: cos_value = c; sin_value = s; break;
    case 1: cos_value = -s; sin_value = c; break;
    case 2: cos_value = -c; sin_value = -s; break;
    default: cos_value = s; sin_value = -c; break;
  }
  return {int32_t(saturate(cos_value, constant_fraction + 1)), int32_t(saturate(sin_value, constant_fraction + 1))};
}

Angle seed_state(Angle seed) {
  int shift = state_fraction - 17;
  return {seed.cos * (1 << shift), seed.sin * (1 << shift)};
}

// ATTN_MODEL_FAULT plants truncation in place of round half up, for make refmodel-fault-check
#ifdef ATTN_MODEL_FAULT
static int64_t recurrence_shift(int64_t value) { return value >> constant_fraction; }
#else
static int64_t recurrence_shift(int64_t value) { return round_shift(value, constant_fraction); }
#endif

Angle advance(Angle state, Angle constant) {
  int64_t c = int64_t(state.cos) * constant.cos - int64_t(state.sin) * constant.sin;
  int64_t s = int64_t(state.sin) * constant.cos + int64_t(state.cos) * constant.sin;
  return {int32_t(saturate(recurrence_shift(c), state_fraction + 1)),
          int32_t(saturate(recurrence_shift(s), state_fraction + 1))};
}

Angle state_angle(Angle state) {
  int shift = state_fraction - 17;
  return {int32_t(saturate(round_shift(state.cos, shift), 18)), int32_t(saturate(round_shift(state.sin, shift), 18))};
}

void rotate_pair(int32_t first, int32_t second, Angle angle, int32_t& rotated_first, int32_t& rotated_second) {
  int64_t a = int64_t(first) * angle.cos - int64_t(second) * angle.sin;
  int64_t b = int64_t(first) * angle.sin + int64_t(second) * angle.cos;
  rotated_first = int32_t(saturate(round_shift(a, 17), 18));
  rotated_second = int32_t(saturate(round_shift(b, 17), 18));
}

void pair_elements(int pairing, int frequency, int& first, int& second) {
  if (pairing) {
    first = frequency;
    second = frequency + 32;
  } else {
    first = 2 * frequency;
    second = 2 * frequency + 1;
  }
}

AngleGenerator::AngleGenerator(const Bank& bank, uint32_t first_position) : first_position_(first_position) {
  for (int i = 0; i < frequencies; ++i) {
    phase_increment_[i] = bank.phase_increment[i];
    constants_[i] = rotation_constant(bank.phase_increment[i]);
  }
}

const Angle* AngleGenerator::next() {
  if (key_ % page_keys == 0) {
    uint32_t position = first_position_ + key_;
    for (int i = 0; i < frequencies; ++i) state_[i] = seed_state(evaluate_phase(position * phase_increment_[i]));
  } else {
    for (int i = 0; i < frequencies; ++i) state_[i] = advance(state_[i], constants_[i]);
  }
  for (int i = 0; i < frequencies; ++i) output_[i] = state_angle(state_[i]);
  ++key_;
  return output_;
}

Angle key_angle(const Bank& bank, uint32_t first_position, uint32_t key_index, int frequency) {
  uint32_t page_start = key_index - key_index % page_keys;
  uint32_t increment = bank.phase_increment[frequency];
  Angle state = seed_state(evaluate_phase((first_position + page_start) * increment));
  Angle constant = rotation_constant(increment);
  for (uint32_t key = page_start; key < key_index; ++key) state = advance(state, constant);
  return state_angle(state);
}

// the largest left shift that keeps every element of one head within 16 bits
int query_exponent(const int16_t* head_queries) {
  int bits = 0;
  for (int e = 0; e < elements; ++e) bits |= head_queries[e] < 0 ? ~head_queries[e] : head_queries[e];
  int exponent = max_query_exponent;
  while (exponent > 0 && (bits >> (max_query_exponent - exponent)) != 0) --exponent;
  return exponent;
}

// one guard bit: the shift is 16, and the result still fits 18 bits without saturation
void rotate_query_pair(int32_t first, int32_t second, Angle angle, int exponent, int32_t& rotated_first,
                       int32_t& rotated_second) {
  int64_t a = int64_t(first) * (1 << exponent), b = int64_t(second) * (1 << exponent);
  rotated_first = int32_t(round_shift(a * angle.cos - b * angle.sin, 16));
  rotated_second = int32_t(round_shift(a * angle.sin + b * angle.cos, 16));
}

void rotate_queries(const Bank& bank, uint32_t query_position, const int16_t* queries, int32_t* rotated,
                    int* exponents) {
  for (int head = 0; head < heads; ++head) exponents[head] = query_exponent(queries + head * elements);
  for (int i = 0; i < frequencies; ++i) {
    Angle angle = evaluate_phase(query_position * bank.phase_increment[i]);
    int first, second;
    pair_elements(bank.pairing, i, first, second);
    for (int head = 0; head < heads; ++head) {
      const int16_t* query = queries + head * elements;
      int32_t* out = rotated + head * elements;
      rotate_query_pair(query[first], query[second], angle, exponents[head], out[first], out[second]);
    }
  }
}

void dequantize_key(const uint8_t* record, int key_fraction, int32_t* dequantized) {
  uint16_t scales[2] = {uint16_t(record[32] | record[33] << 8), uint16_t(record[34] | record[35] << 8)};
  for (int e = 0; e < elements; ++e) {
    int nibble = (record[e / 2] >> (4 * (e & 1))) & 15;
    int element = nibble >= 8 ? nibble - 16 : nibble;
    dequantized[e] = dequantize(element, scales[e / 32], key_fraction);
  }
}

void rotate_key(int pairing, const int32_t* dequantized, const Angle* angles, int32_t* rotated) {
  for (int i = 0; i < frequencies; ++i) {
    int first, second;
    pair_elements(pairing, i, first, second);
    rotate_pair(dequantized[first], dequantized[second], angles[i], rotated[first], rotated[second]);
  }
}

int64_t dot_product(const int32_t* rotated_key, const int32_t* rotated_query) {
  int64_t sum = 0;
  for (int e = 0; e < elements; ++e) sum += int64_t(rotated_key[e]) * rotated_query[e];
  return sum;
}

int32_t scale_score(int64_t dot, int32_t multiplier, int shift) {
  return int32_t(saturate(round_shift_wide(__int128(dot) * multiplier, shift), 32));
}

Exp2 exp2neg(int64_t difference) {
  const auto& table = exp2_table();
  int64_t integer = difference >> 16;
  int64_t fraction = difference & 0xffff;
  int64_t coarse = table[fraction >> 8];
  int64_t fine = table[256 + (fraction & 255)];
  return {int32_t(round_shift(coarse * fine, 16)), integer};
}

void softmax_update(SoftmaxState& state, int32_t score) {
  __int128 sum = state.sum;
  if (score > state.maximum) {
    Exp2 scale = exp2neg(int64_t(score) - state.maximum);
    sum = scale.integer >= 56 ? 0 : round_shift_wide(sum * scale.fraction, 16 + int(scale.integer));
    sum += __int128(1) << 24;
    state.maximum = score;
  } else {
    Exp2 term = exp2neg(int64_t(state.maximum) - score);
    if (term.integer < 32) sum += round_shift(int64_t(term.fraction) << 8, int(term.integer));
  }
  state.sum = sum > softmax_sum_limit ? softmax_sum_limit : uint64_t(sum);
}

bool valid_mask(int causal, int sliding_window, uint32_t sliding_length) {
  if (causal < 0 || causal > 1 || sliding_window < 0 || sliding_window > 1) return false;
  return !sliding_window || (sliding_length >= 1 && sliding_length <= max_sliding_length);
}

// ATTN_MODEL_MASK_FAULT hides the key at the query position, for make refmodel-fault-check
bool key_masked(const StepInput& input, int key_index) {
  int64_t distance = int32_t(input.query_position - (input.first_position + uint32_t(key_index)));
#ifdef ATTN_MODEL_MASK_FAULT
  if (input.causal && distance <= 0) return true;
#else
  if (input.causal && distance < 0) return true;
#endif
  return input.sliding_window && distance >= int64_t(input.sliding_length);
}

bool valid_step(const StepInput& input) {
  const Bank& bank = input.bank;
  if (bank.pairing < 0 || bank.pairing > 1) return false;
  if (bank.key_fraction < 0 || bank.key_fraction > 24) return false;
  if (bank.score_multiplier < -131072 || bank.score_multiplier > 131071) return false;
  if (bank.score_shift < 0 || bank.score_shift > 63) return false;
  if (input.key_count < 1 || input.key_count > max_key_count) return false;
  if (input.window_count < 0 || input.window_count > window_limit) return false;
  if (input.window_first < 0 || input.window_first + input.window_count > input.key_count) return false;
  if (!valid_mask(input.causal, input.sliding_window, input.sliding_length)) return false;
  return input.queries != nullptr && input.records != nullptr;
}

// the status of a step rejected at acceptance, or 0. The arguments go first, the bank second.
uint32_t acceptance_status(uint32_t increments_written, int key_count, int base_page, int window_first,
                           int window_count, int causal, int sliding_window, uint32_t sliding_length) {
  if (key_count < 1 || key_count > max_key_count) return status_bad_argument;
  if (window_count < 0 || window_count > window_limit) return status_bad_argument;
  if (window_first < 0 || window_first + window_count > key_count) return status_bad_argument;
  if (base_page < 0 || base_page + (key_count + page_keys - 1) / page_keys > page_limit) return status_bad_argument;
  if (!valid_mask(causal, sliding_window, sliding_length)) return status_bad_argument;
  if (increments_written != all_increments_written) return status_bank_not_set;
  return 0;
}

bool run_step(const StepInput& input, StepOutput& output, bool keep_all) {
  if (!valid_step(input) || input.bank.increments_written != all_increments_written) return false;
  const Bank& bank = input.bank;
  int32_t queries[heads * elements];
  int exponents[heads];
  rotate_queries(bank, input.query_position, input.queries, queries, exponents);

  SoftmaxState state[heads];
  output.window.assign(size_t(input.window_count) * heads, 0);
  output.scores.clear();
  output.dots.clear();
  if (keep_all) {
    output.scores.reserve(size_t(input.key_count) * heads);
    output.dots.reserve(size_t(input.key_count) * heads);
  }

  AngleGenerator generator(bank, input.first_position);
  for (int key = 0; key < input.key_count; ++key) {
    const Angle* angles = generator.next();
    int32_t dequantized[elements], rotated[elements];
    dequantize_key(input.records + size_t(key) * record_bytes, bank.key_fraction, dequantized);
    rotate_key(bank.pairing, dequantized, angles, rotated);
    bool masked = key_masked(input, key);
    for (int head = 0; head < heads; ++head) {
      int64_t dot = dot_product(rotated, queries + head * elements);
      int32_t score = scale_score(dot, bank.score_multiplier, bank.score_shift + exponents[head] + 1);
      if (!masked) softmax_update(state[head], score);
      if (key >= input.window_first && key < input.window_first + input.window_count)
        output.window[size_t(key - input.window_first) * heads + head] = masked ? masked_score : score;
      if (keep_all) {
        output.scores.push_back(score);
        output.dots.push_back(dot);
      }
    }
  }

  for (int head = 0; head < heads; ++head) {
    output.maximum[head] = state[head].maximum;
    output.sum[head] = state[head].sum;
  }
  return true;
}

}
