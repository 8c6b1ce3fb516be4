import "DPI-C" function int attn_model_step(
  input int pairing, input int key_fraction, input int score_multiplier, input int score_shift,
  input int phase_increments[32], input int queries[512], input int query_position,
  input int first_position, input int key_count, input byte unsigned key_records[1179648],
  input int window_first, input int window_count, output int maxima[8],
  output longint unsigned sums[8], output int window_scores[256]);
import "DPI-C" function int attn_model_step_masked(
  input int pairing, input int key_fraction, input int score_multiplier, input int score_shift,
  input int phase_increments[32], input int queries[512], input int query_position,
  input int first_position, input int key_count, input byte unsigned key_records[1179648],
  input int window_first, input int window_count, output int maxima[8],
  output longint unsigned sums[8], output int window_scores[256], input int causal,
  input int sliding_window, input int sliding_length);
import "DPI-C" function int attn_model_key_masked(
  input int query_position, input int first_position, input int key_index, input int causal,
  input int sliding_window, input int sliding_length);
import "DPI-C" function int attn_model_acceptance_status(
  input int increments_written, input int key_count, input int base_page, input int window_first,
  input int window_count, input int causal, input int sliding_window, input int sliding_length);

import "DPI-C" function int attn_model_stream_begin(
  input int context_index, input int pairing, input int key_fraction, input int score_multiplier,
  input int score_shift, input int phase_increments[32], input int queries[512],
  input int query_position, input int first_position);
import "DPI-C" function int attn_model_stream_mask(
  input int context_index, input int causal, input int sliding_window, input int sliding_length);
import "DPI-C" function int attn_model_stream_key(
  input int context_index, input byte unsigned key_record[36], output int scores[8]);
import "DPI-C" function int attn_model_stream_end(
  input int context_index, output int maxima[8], output longint unsigned sums[8]);

import "DPI-C" function void attn_model_evaluate_phase(
  input int phase, output int cos_value, output int sin_value);
import "DPI-C" function void attn_model_rotation_constants(
  input int phase_increments[32], output int cos_values[32], output int sin_values[32]);
import "DPI-C" function int attn_model_key_angle(
  input int phase_increments[32], input int frequency, input int first_position, input int key_index,
  output int cos_value, output int sin_value);
import "DPI-C" function int attn_model_advance(
  input int cos_value, input int sin_value, input int step_cos, input int step_sin,
  output int next_cos, output int next_sin);
import "DPI-C" function int attn_model_dequantize(
  input int element, input int scale, input int key_fraction);
import "DPI-C" function int attn_model_dequantize_key(
  input byte unsigned key_record[36], input int key_fraction, output int dequantized[64]);
import "DPI-C" function int attn_model_rotate_pair(
  input int first, input int second, input int cos_value, input int sin_value,
  output int rotated_first, output int rotated_second);
import "DPI-C" function int attn_model_rotate_key(
  input int pairing, input int key_fraction, input int phase_increments[32], input int first_position,
  input int key_index, input byte unsigned key_record[36], output int rotated_key[64]);
import "DPI-C" function int attn_model_dot_product(
  input int rotated_key[64], input int rotated_queries[512], output longint dots[8]);
import "DPI-C" function int attn_model_scale_score(
  input longint dot, input int score_multiplier, input int score_shift);
import "DPI-C" function int attn_model_exp2neg(
  input longint difference, output int fraction, output longint integer_part);
import "DPI-C" function int attn_model_softmax_update(
  inout int maximum, inout longint unsigned sum, input int score);
import "DPI-C" function int attn_model_rotate_queries(
  input int pairing, input int phase_increments[32], input int query_position, input int queries[512],
  output int rotated_queries[512]);
import "DPI-C" function int attn_model_query_exponents(
  input int queries[512], output int exponents[8]);
import "DPI-C" function int attn_model_state_angle(
  input int cos_value, input int sin_value, output int angle_cos, output int angle_sin);

// the reference imports link only with model/reference_dpi.cpp, model/reference.cpp and model/bounds.cpp,
// so a bench that links them defines ATTN_MODEL_REFERENCE_DPI before including this file
`ifdef ATTN_MODEL_REFERENCE_DPI
import "DPI-C" function int attn_reference_begin(
  input int context_index, input int pairing, input int key_fraction, input int score_multiplier,
  input int score_shift, input int phase_increments[32], input int queries[512], input int query_position,
  input int first_position, input int causal, input int sliding_window, input int sliding_length);
import "DPI-C" function int attn_reference_key(
  input int context_index, input byte unsigned key_record[36]);
import "DPI-C" function int attn_reference_end(
  input int context_index, input int maxima[8], input longint unsigned sums[8], input int window_first,
  input int window_count, input int window_scores[256], output real maximum_error, output real sum_error,
  output real score_error, output real score_span, output real sum_of_worst_head);
import "DPI-C" function void attn_reference_bounds(
  output real score_error, output real maximum_error, output real sum_error);
`endif
