#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace attn {

constexpr int heads = 8;
constexpr int elements = 64;
constexpr int frequencies = 32;
constexpr int page_keys = 32;
constexpr int record_bytes = 36;
constexpr int window_limit = 32;
constexpr int max_key_count = 32768;
constexpr int32_t angle_full_scale = 131071;
constexpr int32_t softmax_initial_maximum = INT32_MIN;
constexpr uint64_t softmax_sum_limit = (uint64_t(1) << 40) - 1;
constexpr int64_t seed_slope = 102944;
constexpr int constant_fraction = 24;
constexpr int32_t constant_full_scale = (1 << constant_fraction) - 1;
constexpr int state_fraction = 21;
constexpr int32_t state_full_scale = (1 << state_fraction) - 1;
constexpr int cordic_iterations = 26;
constexpr int cordic_fraction = 30;
constexpr int max_query_exponent = 15;
constexpr uint32_t max_sliding_length = 65535;
constexpr int32_t masked_score = INT32_MIN;
constexpr uint32_t all_increments_written = 0xffffffff;
constexpr uint32_t status_bad_argument = 1u << 3;
constexpr uint32_t status_bank_not_set = 1u << 7;
constexpr int page_limit = 32768;

int64_t round_shift(int64_t value, int shift);
__int128 round_shift_wide(__int128 value, int shift);
int64_t saturate(__int128 value, int bits);

struct Fp16 {
  int negative;
  int32_t mantissa;
  int exponent;
};

Fp16 decode_fp16(uint16_t bits);
double fp16_value(uint16_t bits);
uint16_t encode_fp16(double value);

int32_t dequantize(int element, uint16_t scale, int key_fraction);

struct Angle {
  int32_t cos;
  int32_t sin;
};

const std::array<int32_t, 1024>& sine_table();
const std::array<int32_t, 512>& exp2_table();

Angle evaluate_phase(uint32_t phase);
const std::array<int64_t, cordic_iterations>& cordic_table();
int64_t cordic_gain();
Angle rotation_constant(uint32_t increment);
Angle seed_state(Angle seed);
Angle advance(Angle state, Angle constant);
Angle state_angle(Angle state);
void rotate_pair(int32_t first, int32_t second, Angle angle, int32_t& rotated_first, int32_t& rotated_second);
void pair_elements(int pairing, int frequency, int& first, int& second);

struct Bank {
  int pairing = 0;
  int key_fraction = 10;
  int32_t score_multiplier = 0;
  int score_shift = 0;
  uint32_t phase_increment[frequencies] = {};
  // bit i: PHASE_INCREMENT_i written since the last core reset
  uint32_t increments_written = all_increments_written;
};

class AngleGenerator {
 public:
  AngleGenerator(const Bank& bank, uint32_t first_position);
  const Angle* next();
  const Angle* constants() const { return constants_; }
  const Angle* states() const { return state_; }

 private:
  uint32_t phase_increment_[frequencies];
  uint32_t first_position_;
  uint32_t key_ = 0;
  Angle constants_[frequencies];
  Angle state_[frequencies];
  Angle output_[frequencies];
};

Angle key_angle(const Bank& bank, uint32_t first_position, uint32_t key_index, int frequency);

int query_exponent(const int16_t* head_queries);
void rotate_query_pair(int32_t first, int32_t second, Angle angle, int exponent, int32_t& rotated_first,
                       int32_t& rotated_second);
void rotate_queries(const Bank& bank, uint32_t query_position, const int16_t* queries, int32_t* rotated,
                    int* exponents);
void dequantize_key(const uint8_t* record, int key_fraction, int32_t* dequantized);
void rotate_key(int pairing, const int32_t* dequantized, const Angle* angles, int32_t* rotated);
int64_t dot_product(const int32_t* rotated_key, const int32_t* rotated_query);
int32_t scale_score(int64_t dot, int32_t multiplier, int shift);

struct Exp2 {
  int32_t fraction;
  int64_t integer;
};

Exp2 exp2neg(int64_t difference);

struct SoftmaxState {
  int32_t maximum = softmax_initial_maximum;
  uint64_t sum = 0;
};

void softmax_update(SoftmaxState& state, int32_t score);

struct StepInput {
  Bank bank;
  const int16_t* queries = nullptr;
  uint32_t query_position = 0;
  uint32_t first_position = 0;
  int key_count = 0;
  const uint8_t* records = nullptr;
  int window_first = 0;
  int window_count = 0;
  int causal = 0;
  int sliding_window = 0;
  uint32_t sliding_length = 0;
};

struct StepOutput {
  int32_t maximum[heads];
  uint64_t sum[heads];
  std::vector<int32_t> window;
  std::vector<int32_t> scores;
  std::vector<int64_t> dots;
};

bool valid_mask(int causal, int sliding_window, uint32_t sliding_length);
bool key_masked(const StepInput& input, int key_index);
bool valid_step(const StepInput& input);
uint32_t acceptance_status(uint32_t increments_written, int key_count, int base_page, int window_first,
                           int window_count, int causal, int sliding_window, uint32_t sliding_length);
bool run_step(const StepInput& input, StepOutput& output, bool keep_all = false);

}
