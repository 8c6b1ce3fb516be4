#pragma once

#ifdef __cplusplus
extern "C" {
#endif

// 64-bit arguments are long long to match the prototypes that Verilator generates for longint.
// Status results are 0, or -1 for an argument out of range. Value results use INT32_MIN for that,
// because no saturated value is ever -2^31.

int attn_model_step(int pairing, int key_fraction, int score_multiplier, int score_shift,
                    const int phase_increments[32], const int queries[512], int query_position,
                    int first_position, int key_count, const unsigned char key_records[1179648],
                    int window_first, int window_count, int maxima[8], unsigned long long sums[8],
                    int window_scores[256]);
int attn_model_step_masked(int pairing, int key_fraction, int score_multiplier, int score_shift,
                           const int phase_increments[32], const int queries[512], int query_position,
                           int first_position, int key_count, const unsigned char key_records[1179648],
                           int window_first, int window_count, int maxima[8], unsigned long long sums[8],
                           int window_scores[256], int causal, int sliding_window, int sliding_length);
int attn_model_key_masked(int query_position, int first_position, int key_index, int causal, int sliding_window,
                          int sliding_length);
// STEP_RESULT status of a step rejected at acceptance (bad argument, bank not set), or 0 when accepted.
// increments_written has bit i set when PHASE_INCREMENT_i of the step's bank was written since the
// last core reset.
int attn_model_acceptance_status(int increments_written, int key_count, int base_page, int window_first,
                                 int window_count, int causal, int sliding_window, int sliding_length);

int attn_model_stream_begin(int context_index, int pairing, int key_fraction, int score_multiplier,
                            int score_shift, const int phase_increments[32], const int queries[512],
                            int query_position, int first_position);
int attn_model_stream_mask(int context_index, int causal, int sliding_window, int sliding_length);
int attn_model_stream_key(int context_index, const unsigned char key_record[36], int scores[8]);
int attn_model_stream_end(int context_index, int maxima[8], unsigned long long sums[8]);

void attn_model_evaluate_phase(int phase, int* cos_value, int* sin_value);
void attn_model_rotation_constants(const int phase_increments[32], int cos_values[32], int sin_values[32]);
int attn_model_key_angle(const int phase_increments[32], int frequency, int first_position, int key_index,
                         int* cos_value, int* sin_value);
int attn_model_advance(int cos_value, int sin_value, int step_cos, int step_sin, int* next_cos, int* next_sin);
int attn_model_dequantize(int element, int scale, int key_fraction);
int attn_model_dequantize_key(const unsigned char key_record[36], int key_fraction, int dequantized[64]);
int attn_model_rotate_pair(int first, int second, int cos_value, int sin_value, int* rotated_first,
                           int* rotated_second);
int attn_model_rotate_key(int pairing, int key_fraction, const int phase_increments[32], int first_position,
                          int key_index, const unsigned char key_record[36], int rotated_key[64]);
int attn_model_dot_product(const int rotated_key[64], const int rotated_queries[512], long long dots[8]);
int attn_model_scale_score(long long dot, int score_multiplier, int score_shift);
int attn_model_exp2neg(long long difference, int* fraction, long long* integer_part);
int attn_model_softmax_update(int* maximum, unsigned long long* sum, int score);
int attn_model_rotate_queries(int pairing, const int phase_increments[32], int query_position,
                              const int queries[512], int rotated_queries[512]);
int attn_model_query_exponents(const int queries[512], int exponents[8]);
int attn_model_state_angle(int cos_value, int sin_value, int* angle_cos, int* angle_sin);

#ifdef __cplusplus
}
#endif
