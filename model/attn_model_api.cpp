#include "attn_model_api.h"

#include "attn_model.h"

using namespace attn;

namespace {

bool in_range(long long value, long long low, long long high) { return value >= low && value <= high; }

bool operand_18(long long value) { return in_range(value, -131072, 131071); }

bool make_bank(int pairing, int key_fraction, int score_multiplier, int score_shift,
               const int* phase_increments, Bank& bank) {
  if (!in_range(pairing, 0, 1) || !in_range(key_fraction, 0, 24) || !operand_18(score_multiplier) ||
      !in_range(score_shift, 0, 63))
    return false;
  bank.pairing = pairing;
  bank.key_fraction = key_fraction;
  bank.score_multiplier = score_multiplier;
  bank.score_shift = score_shift;
  for (int i = 0; i < frequencies; ++i) bank.phase_increment[i] = uint32_t(phase_increments[i]);
  return true;
}

bool make_queries(const int* queries, int16_t* narrow) {
  for (int index = 0; index < heads * elements; ++index) {
    if (!in_range(queries[index], -32768, 32767)) return false;
    narrow[index] = int16_t(queries[index]);
  }
  return true;
}

struct Stream {
  bool open = false;
  Bank bank;
  int32_t queries[heads * elements];
  int score_shift[heads] = {};
  AngleGenerator* generator = nullptr;
  SoftmaxState state[heads];
  StepInput mask;
  int key = 0;
};

Stream streams[4];

}

extern "C" {

int attn_model_step(int pairing, int key_fraction, int score_multiplier, int score_shift,
                    const int phase_increments[32], const int queries[512], int query_position,
                    int first_position, int key_count, const unsigned char key_records[1179648],
                    int window_first, int window_count, int maxima[8], unsigned long long sums[8],
                    int window_scores[256]) {
  return attn_model_step_masked(pairing, key_fraction, score_multiplier, score_shift, phase_increments, queries,
                                query_position, first_position, key_count, key_records, window_first, window_count,
                                maxima, sums, window_scores, 0, 0, 0);
}

int attn_model_step_masked(int pairing, int key_fraction, int score_multiplier, int score_shift,
                           const int phase_increments[32], const int queries[512], int query_position,
                           int first_position, int key_count, const unsigned char key_records[1179648],
                           int window_first, int window_count, int maxima[8], unsigned long long sums[8],
                           int window_scores[256], int causal, int sliding_window, int sliding_length) {
  StepInput input;
  int16_t narrow[heads * elements];
  if (!make_bank(pairing, key_fraction, score_multiplier, score_shift, phase_increments, input.bank)) return -1;
  if (!make_queries(queries, narrow)) return -1;
  input.queries = narrow;
  input.query_position = uint32_t(query_position);
  input.first_position = uint32_t(first_position);
  input.key_count = key_count;
  input.records = key_records;
  input.window_first = window_first;
  input.window_count = window_count;
  input.causal = causal;
  input.sliding_window = sliding_window;
  input.sliding_length = uint32_t(sliding_length);
  StepOutput output;
  if (!run_step(input, output)) return -1;
  for (int head = 0; head < heads; ++head) {
    maxima[head] = output.maximum[head];
    sums[head] = output.sum[head];
  }
  for (int index = 0; index < window_limit * heads; ++index)
    window_scores[index] = index < int(output.window.size()) ? output.window[index] : 0;
  return 0;
}

int attn_model_key_masked(int query_position, int first_position, int key_index, int causal, int sliding_window,
                          int sliding_length) {
  if (!in_range(key_index, 0, max_key_count - 1) || !valid_mask(causal, sliding_window, uint32_t(sliding_length)))
    return -1;
  StepInput input;
  input.query_position = uint32_t(query_position);
  input.first_position = uint32_t(first_position);
  input.causal = causal;
  input.sliding_window = sliding_window;
  input.sliding_length = uint32_t(sliding_length);
  return key_masked(input, key_index) ? 1 : 0;
}

int attn_model_acceptance_status(int increments_written, int key_count, int base_page, int window_first,
                                 int window_count, int causal, int sliding_window, int sliding_length) {
  return int(acceptance_status(uint32_t(increments_written), key_count, base_page, window_first, window_count, causal,
                               sliding_window, uint32_t(sliding_length)));
}

int attn_model_stream_begin(int context_index, int pairing, int key_fraction, int score_multiplier,
                            int score_shift, const int phase_increments[32], const int queries[512],
                            int query_position, int first_position) {
  if (!in_range(context_index, 0, 3)) return -1;
  Stream& stream = streams[context_index];
  int16_t narrow[heads * elements];
  Bank bank;
  if (!make_bank(pairing, key_fraction, score_multiplier, score_shift, phase_increments, bank)) return -1;
  if (!make_queries(queries, narrow)) return -1;
  delete stream.generator;
  stream.bank = bank;
  int exponents[heads];
  rotate_queries(bank, uint32_t(query_position), narrow, stream.queries, exponents);
  for (int head = 0; head < heads; ++head) stream.score_shift[head] = bank.score_shift + exponents[head] + 1;
  stream.generator = new AngleGenerator(bank, uint32_t(first_position));
  for (auto& state : stream.state) state = SoftmaxState();
  stream.mask = StepInput();
  stream.mask.query_position = uint32_t(query_position);
  stream.mask.first_position = uint32_t(first_position);
  stream.key = 0;
  stream.open = true;
  return 0;
}

// the mask applies to a whole step, so it is refused once a key has been scored
int attn_model_stream_mask(int context_index, int causal, int sliding_window, int sliding_length) {
  if (!in_range(context_index, 0, 3) || !streams[context_index].open || streams[context_index].key != 0) return -1;
  if (!valid_mask(causal, sliding_window, uint32_t(sliding_length))) return -1;
  Stream& stream = streams[context_index];
  stream.mask.causal = causal;
  stream.mask.sliding_window = sliding_window;
  stream.mask.sliding_length = uint32_t(sliding_length);
  return 0;
}

int attn_model_stream_key(int context_index, const unsigned char key_record[36], int scores[8]) {
  if (!in_range(context_index, 0, 3) || !streams[context_index].open) return -1;
  Stream& stream = streams[context_index];
  int32_t dequantized[elements], rotated[elements];
  const Angle* angles = stream.generator->next();
  dequantize_key(key_record, stream.bank.key_fraction, dequantized);
  rotate_key(stream.bank.pairing, dequantized, angles, rotated);
  bool masked = key_masked(stream.mask, stream.key);
  for (int head = 0; head < heads; ++head) {
    int64_t dot = dot_product(rotated, stream.queries + head * elements);
    scores[head] = scale_score(dot, stream.bank.score_multiplier, stream.score_shift[head]);
    if (masked)
      scores[head] = masked_score;
    else
      softmax_update(stream.state[head], scores[head]);
  }
  ++stream.key;
  return 0;
}

int attn_model_stream_end(int context_index, int maxima[8], unsigned long long sums[8]) {
  if (!in_range(context_index, 0, 3) || !streams[context_index].open) return -1;
  Stream& stream = streams[context_index];
  for (int head = 0; head < heads; ++head) {
    maxima[head] = stream.state[head].maximum;
    sums[head] = stream.state[head].sum;
  }
  delete stream.generator;
  stream.generator = nullptr;
  stream.open = false;
  return 0;
}

void attn_model_evaluate_phase(int phase, int* cos_value, int* sin_value) {
  Angle angle = evaluate_phase(uint32_t(phase));
  *cos_value = angle.cos;
  *sin_value = angle.sin;
}

void attn_model_rotation_constants(const int phase_increments[32], int cos_values[32], int sin_values[32]) {
  for (int i = 0; i < frequencies; ++i) {
    Angle constant = rotation_constant(uint32_t(phase_increments[i]));
    cos_values[i] = constant.cos;
    sin_values[i] = constant.sin;
  }
}

int attn_model_key_angle(const int phase_increments[32], int frequency, int first_position, int key_index,
                         int* cos_value, int* sin_value) {
  if (!in_range(frequency, 0, frequencies - 1) || !in_range(key_index, 0, max_key_count - 1)) return -1;
  Bank bank;
  for (int i = 0; i < frequencies; ++i) bank.phase_increment[i] = uint32_t(phase_increments[i]);
  Angle angle = key_angle(bank, uint32_t(first_position), uint32_t(key_index), frequency);
  *cos_value = angle.cos;
  *sin_value = angle.sin;
  return 0;
}

int attn_model_advance(int cos_value, int sin_value, int step_cos, int step_sin, int* next_cos, int* next_sin) {
  if (!in_range(cos_value, -state_full_scale, state_full_scale) || !in_range(sin_value, -state_full_scale, state_full_scale) ||
      !in_range(step_cos, -constant_full_scale, constant_full_scale) ||
      !in_range(step_sin, -constant_full_scale, constant_full_scale))
    return -1;
  Angle next = advance({cos_value, sin_value}, {step_cos, step_sin});
  *next_cos = next.cos;
  *next_sin = next.sin;
  return 0;
}

int attn_model_dequantize(int element, int scale, int key_fraction) {
  if (!in_range(element, -8, 7) || !in_range(scale, 0, 65535) || !in_range(key_fraction, 0, 24)) return INT32_MIN;
  return dequantize(element, uint16_t(scale), key_fraction);
}

int attn_model_dequantize_key(const unsigned char key_record[36], int key_fraction, int dequantized[64]) {
  if (!in_range(key_fraction, 0, 24)) return -1;
  dequantize_key(key_record, key_fraction, dequantized);
  return 0;
}

int attn_model_rotate_pair(int first, int second, int cos_value, int sin_value, int* rotated_first,
                           int* rotated_second) {
  if (!operand_18(first) || !operand_18(second) || !operand_18(cos_value) || !operand_18(sin_value)) return -1;
  rotate_pair(first, second, {cos_value, sin_value}, *rotated_first, *rotated_second);
  return 0;
}

int attn_model_rotate_key(int pairing, int key_fraction, const int phase_increments[32], int first_position,
                          int key_index, const unsigned char key_record[36], int rotated_key[64]) {
  Bank bank;
  if (!make_bank(pairing, key_fraction, 0, 0, phase_increments, bank)) return -1;
  if (!in_range(key_index, 0, max_key_count - 1)) return -1;
  Angle angles[frequencies];
  for (int i = 0; i < frequencies; ++i) angles[i] = key_angle(bank, uint32_t(first_position), uint32_t(key_index), i);
  int32_t dequantized[elements];
  dequantize_key(key_record, key_fraction, dequantized);
  rotate_key(pairing, dequantized, angles, rotated_key);
  return 0;
}

int attn_model_dot_product(const int rotated_key[64], const int rotated_queries[512], long long dots[8]) {
  for (int e = 0; e < elements; ++e)
    if (!operand_18(rotated_key[e])) return -1;
  for (int index = 0; index < heads * elements; ++index)
    if (!operand_18(rotated_queries[index])) return -1;
  for (int head = 0; head < heads; ++head) dots[head] = dot_product(rotated_key, rotated_queries + head * elements);
  return 0;
}

int attn_model_scale_score(long long dot, int score_multiplier, int score_shift) {
  if (!in_range(dot, -(1LL << 41), (1LL << 41) - 1) || !operand_18(score_multiplier) ||
      !in_range(score_shift, 0, 63 + max_query_exponent + 1))
    return INT32_MIN;
  return scale_score(dot, score_multiplier, score_shift);
}

int attn_model_exp2neg(long long difference, int* fraction, long long* integer_part) {
  if (!in_range(difference, 0, (1LL << 33) - 1)) return -1;
  Exp2 value = exp2neg(difference);
  *fraction = value.fraction;
  *integer_part = value.integer;
  return 0;
}

int attn_model_softmax_update(int* maximum, unsigned long long* sum, int score) {
  if (*sum > softmax_sum_limit) return -1;
  SoftmaxState state;
  state.maximum = *maximum;
  state.sum = *sum;
  softmax_update(state, score);
  *maximum = state.maximum;
  *sum = state.sum;
  return 0;
}

int attn_model_rotate_queries(int pairing, const int phase_increments[32], int query_position,
                              const int queries[512], int rotated_queries[512]) {
  Bank bank;
  int16_t narrow[heads * elements];
  if (!make_bank(pairing, 10, 0, 0, phase_increments, bank) || !make_queries(queries, narrow)) return -1;
  int exponents[heads];
  rotate_queries(bank, uint32_t(query_position), narrow, rotated_queries, exponents);
  return 0;
}

int attn_model_query_exponents(const int queries[512], int exponents[8]) {
  int16_t narrow[heads * elements];
  if (!make_queries(queries, narrow)) return -1;
  for (int head = 0; head < heads; ++head) exponents[head] = query_exponent(narrow + head * elements);
  return 0;
}

int attn_model_state_angle(int cos_value, int sin_value, int* angle_cos, int* angle_sin) {
  if (!in_range(cos_value, -state_full_scale, state_full_scale) || !in_range(sin_value, -state_full_scale, state_full_scale))
    return -1;
  Angle angle = state_angle({cos_value, sin_value});
  *angle_cos = angle.cos;
  *angle_sin = angle.sin;
  return 0;
}

}
