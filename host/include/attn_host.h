#ifndef ATTN_HOST_H
#define ATTN_HOST_H

#include <stddef.h>
#include <stdint.h>

#include "attn_registers.h"

#ifdef __cplusplus
extern "C" {
#endif

#define ATTN_HOST_MAJOR 1
#define ATTN_HEADS 8
#define ATTN_HEAD_ELEMENTS 64
#define ATTN_FREQUENCIES 32
#define ATTN_RECORD_BYTES 36
#define ATTN_PAGE_KEYS 32
#define ATTN_CONTEXT_KEYS 32768
#define ATTN_WINDOW_KEYS 32
#define ATTN_ENGINES 2

// every call returns one of these, and a failed call leaves its text in attn_last_error
typedef enum attn_result {
  ATTN_OK = 0,
  ATTN_ERROR_ARGUMENT = -1,
  ATTN_ERROR_SOCKET = -2,
  ATTN_ERROR_TIMEOUT = -3,
  ATTN_ERROR_VERSION = -4,
  ATTN_ERROR_BANK_IN_USE = -5,
  ATTN_ERROR_NO_REGISTER = -6,
  ATTN_ERROR_PORT_BUSY = -7,
  ATTN_ERROR_REPLY = -8,
  ATTN_ERROR_LOAD = -9,
  ATTN_ERROR_STEP_REJECTED = -10,
  ATTN_ERROR_FILE = -11,
  ATTN_ERROR_MISMATCH = -12,
  ATTN_ERROR_CACHE_LOST = -13
} attn_result;

typedef struct attn_board attn_board;

typedef struct attn_options {
  double reply_timeout_s;
  int retries;
  double step_timeout_s;
  double ready_timeout_s;
  unsigned load_window;
  uint16_t local_port;
  double (*clock)(void* context);
  void* clock_context;
  double wall_limit_s;
} attn_options;

typedef struct attn_board_status {
  uint32_t status_register;
  int pll_locked[3];
  int rx_clock_present;
  int usb_clock_present;
  int link_up;
  int memory_ready;
  int key_cache_valid;
  uint32_t load_acknowledged;
  uint32_t load_expected;
  int steps_held[ATTN_ENGINES];
  int reset_count_valid;
  uint32_t key_cache_losses;
  uint32_t core_resets;
} attn_board_status;

typedef struct attn_bank_config {
  int pairing;
  int key_fraction;
  int32_t score_multiplier;
  int score_shift;
  uint32_t phase_increments[ATTN_FREQUENCIES];
} attn_bank_config;

typedef struct attn_step {
  int engine;
  int bank;
  int causal;
  int sliding_window;
  uint32_t window_length;
  uint32_t query_position;
  uint32_t first_position;
  uint32_t key_count;
  uint32_t base_page;
  uint32_t window_first;
  uint32_t window_count;
  uint32_t depends_on;
  int16_t queries[ATTN_HEADS * ATTN_HEAD_ELEMENTS];
} attn_step;

typedef struct attn_step_result {
  uint64_t step_id;
  uint16_t tag;
  int engine;
  uint32_t status;
  uint32_t key_count;
  uint32_t window_first;
  uint32_t window_count;
  int32_t maxima[ATTN_HEADS];
  uint64_t sums[ATTN_HEADS];
  uint32_t corrected;
  int32_t window_scores[ATTN_WINDOW_KEYS * ATTN_HEADS];
  attn_result error;
} attn_step_result;

// one snapshot of the performance counters, and the figures derived from it
#define ATTN_CYCLE_CLASSES 7

typedef enum attn_cycle_class {
  ATTN_CYCLES_SCORING = 0,
  ATTN_CYCLES_IDLE,
  ATTN_CYCLES_PAGE_WAIT,
  ATTN_CYCLES_DEPENDENCY_WAIT,
  ATTN_CYCLES_CONSTANT_WAIT,
  ATTN_CYCLES_BACKPRESSURE,
  ATTN_CYCLES_OVERHEAD
} attn_cycle_class;

typedef struct attn_engine_counters {
  uint64_t cycles[ATTN_CYCLE_CLASSES];
  uint64_t keys_scored;
  uint64_t keys_masked;
  uint32_t steps_completed;
} attn_engine_counters;

typedef struct attn_counters {
  uint64_t cycles;
  attn_engine_counters engines[ATTN_ENGINES];
  uint32_t page_reads;
  uint32_t page_read_latency_largest;
  uint32_t refreshes;
  uint64_t page_read_words;
  uint64_t load_write_words;
  uint64_t page_read_latency_sum;
  uint64_t rx_frames;
  uint64_t tx_frames;
  uint64_t rx_dropped_filter;
  uint64_t rx_dropped_full;
  uint64_t rx_dropped_error;
  uint64_t rx_dropped_checksum;
} attn_counters;

typedef struct attn_counter_figures {
  double seconds;
  double cycles_per_key[ATTN_ENGINES];
  double busy_cycles_per_key[ATTN_ENGINES];
  double share[ATTN_ENGINES][ATTN_CYCLE_CLASSES];
  int classes_add_up[ATTN_ENGINES];
  double fill_mb_per_s;
  double load_mb_per_s;
  double sdram_share;
  double rx_frames_per_s;
  double tx_frames_per_s;
  double rx_link_share_least;
  double tx_link_share_least;
  double latency_mean_cycles;
  double latency_mean_us;
  double latency_largest_us;
} attn_counter_figures;

// the host settings of the numerics rule, and what a bank or step does against them
typedef struct attn_numerics_settings {
  int key_fraction;
  int query_fraction;
  int32_t score_multiplier;
  int score_shift;
} attn_numerics_settings;

#define ATTN_NUMERICS_TEXT 400

typedef struct attn_numerics_warning {
  int bank;
  int key_fraction;
  int rule_key_fraction;
  double key_scale_max;
  int query_largest;
  int query_bits_below;
  char text[ATTN_NUMERICS_TEXT];
} attn_numerics_warning;

void attn_default_options(attn_options* options);
const char* attn_result_text(attn_result result);
const char* attn_last_error(const attn_board* board);

attn_result attn_open(const char* address, uint16_t port, const attn_options* options, attn_board** board);
void attn_close(attn_board* board);
attn_result attn_version(attn_board* board, uint32_t* version);
uint32_t attn_opened_version(const attn_board* board);
double attn_clock(attn_board* board);

attn_result attn_read_register(attn_board* board, uint32_t address, uint32_t* value);
attn_result attn_write_register(attn_board* board, uint32_t address, uint32_t value);
attn_result attn_read_status(attn_board* board, attn_board_status* status);
attn_result attn_wait_ready(attn_board* board);
attn_result attn_write_bank(attn_board* board, int bank, const attn_bank_config* config);
attn_result attn_read_bank(attn_board* board, int bank, attn_bank_config* config);

// quantization and the cache layout of the specification
int attn_quantize_key(const float elements[ATTN_HEAD_ELEMENTS], uint8_t record[ATTN_RECORD_BYTES]);
void attn_dequantize_key(const uint8_t record[ATTN_RECORD_BYTES], float elements[ATTN_HEAD_ELEMENTS]);
int16_t attn_query_element(float value, int query_fraction);
uint32_t attn_cache_key(int head, uint32_t index);

// loads
attn_result attn_load_records(attn_board* board, uint32_t first_key, uint32_t count, const uint8_t* records);
attn_result attn_load_flush(attn_board* board);
attn_result attn_resume_loads(attn_board* board);
uint32_t attn_last_sequence(const attn_board* board);
uint32_t attn_acknowledged_sequence(const attn_board* board);
uint32_t attn_pages_sequence(const attn_board* board, uint32_t base_page, uint32_t pages);

// steps
attn_result attn_submit_step(attn_board* board, const attn_step* step, uint64_t* step_id);
attn_result attn_next_result(attn_board* board, attn_step_result* result);
size_t attn_steps_outstanding(const attn_board* board);

// performance counters
attn_result attn_read_counters(attn_board* board, int clear, attn_counters* counters);
void attn_derive_figures(const attn_counters* counters, attn_counter_figures* figures);
const char* attn_cycle_class_name(int cycle_class);

// recovery and numerics
attn_result attn_declare_cache_valid(attn_board* board);
attn_result attn_numerics_rule(double key_scale_max, double query_max, attn_numerics_settings* settings);
int attn_numerics_check(int bank, int key_fraction, double key_scale_max, int query_largest,
                        attn_numerics_warning* warning);
int attn_next_numerics_warning(attn_board* board, attn_numerics_warning* warning);

#ifdef __cplusplus
}
#endif

#endif
