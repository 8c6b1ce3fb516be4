#include "board.h"

using namespace attn_host;

namespace {

const double core_hz = 40e6;
const double sdram_bytes_per_s = 500e6;
const double link_bits_per_s = 1e9;

// a 64-byte frame with its preamble, SFD and inter-frame gap, the least that a frame takes on the wire
const double least_frame_bits = 84 * 8;

attn_result read_wide(attn_board* board, uint32_t low_address, uint64_t* value) {
  uint32_t low = 0, high = 0;
  attn_result result = read_register(board, low_address, &low);
  if (result == ATTN_OK) result = read_register(board, low_address + 4, &high);
  if (result == ATTN_OK) *value = uint64_t(high & 0xFFFF) << 32 | low;
  return result;
}

}

extern "C" {

const char* attn_cycle_class_name(int cycle_class) {
  switch (cycle_class) {
    case ATTN_CYCLES_SCORING: return "scoring";
    case ATTN_CYCLES_IDLE: return "idle";
    case ATTN_CYCLES_PAGE_WAIT: return "page_wait";
    case ATTN_CYCLES_DEPENDENCY_WAIT: return "dependency_wait";
    case ATTN_CYCLES_CONSTANT_WAIT: return "constant_wait";
    case ATTN_CYCLES_BACKPRESSURE: return "backpressure";
    case ATTN_CYCLES_OVERHEAD: return "overhead";
  }
  return "unknown";
}

attn_result attn_read_counters(attn_board* board, int clear, attn_counters* counters) {
  if (!board || !counters) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  attn_result result = check_resets(board, false);
  if (result != ATTN_OK) return result;

  uint32_t control = ATTN_PERF_CONTROL_SNAPSHOT | (clear ? ATTN_PERF_CONTROL_CLEAR : 0);
  result = write_register(board, ATTN_REG_PERF_CONTROL, control);
  if (result == ATTN_ERROR_NO_REGISTER)
    return fail(board, result, "the board has no performance counters (PERF_CONTROL at 0x%04X answered status 2)",
                unsigned(ATTN_REG_PERF_CONTROL));
  if (result != ATTN_OK) return result;

  // snapshot registers
  attn_counters read{};
  result = read_wide(board, ATTN_REG_PERF_CYCLE_COUNT_LOW, &read.cycles);
  for (int engine = 0; engine < ATTN_ENGINES && result == ATTN_OK; ++engine) {
    attn_engine_counters& counts = read.engines[engine];
    const uint32_t classes[ATTN_CYCLE_CLASSES] = {
        ATTN_REG_PERF_SCORING_LOW(engine),         ATTN_REG_PERF_IDLE_LOW(engine),
        ATTN_REG_PERF_PAGE_WAIT_LOW(engine),       ATTN_REG_PERF_DEPENDENCY_WAIT_LOW(engine),
        ATTN_REG_PERF_CONSTANT_WAIT_LOW(engine),   ATTN_REG_PERF_BACKPRESSURE_LOW(engine),
        ATTN_REG_PERF_OVERHEAD_LOW(engine)};
    for (int index = 0; index < ATTN_CYCLE_CLASSES && result == ATTN_OK; ++index)
      result = read_wide(board, classes[index], &counts.cycles[index]);
    if (result == ATTN_OK) result = read_wide(board, ATTN_REG_PERF_KEYS_SCORED_LOW(engine), &counts.keys_scored);
    if (result == ATTN_OK) result = read_wide(board, ATTN_REG_PERF_KEYS_MASKED_LOW(engine), &counts.keys_masked);
    if (result == ATTN_OK)
      result = read_register(board, ATTN_REG_PERF_STEPS_COMPLETED(engine), &counts.steps_completed);
  }
  if (result == ATTN_OK) result = read_register(board, ATTN_REG_PERF_PAGE_READS, &read.page_reads);
  if (result == ATTN_OK)
    result = read_register(board, ATTN_REG_PERF_PAGE_READ_LATENCY_LARGEST, &read.page_read_latency_largest);
  if (result == ATTN_OK) result = read_register(board, ATTN_REG_PERF_REFRESHES, &read.refreshes);
  const struct {
    uint32_t address;
    uint64_t* value;
  } wide[] = {{ATTN_REG_PERF_PAGE_READ_WORDS_LOW, &read.page_read_words},
              {ATTN_REG_PERF_LOAD_WRITE_WORDS_LOW, &read.load_write_words},
              {ATTN_REG_PERF_PAGE_READ_LATENCY_SUM_LOW, &read.page_read_latency_sum},
              {ATTN_REG_PERF_RX_FRAMES_LOW, &read.rx_frames},
              {ATTN_REG_PERF_TX_FRAMES_LOW, &read.tx_frames},
              {ATTN_REG_PERF_RX_DROPPED_FILTER_LOW, &read.rx_dropped_filter},
              {ATTN_REG_PERF_RX_DROPPED_FULL_LOW, &read.rx_dropped_full},
              {ATTN_REG_PERF_RX_DROPPED_ERROR_LOW, &read.rx_dropped_error},
              {ATTN_REG_PERF_RX_DROPPED_CHECKSUM_LOW, &read.rx_dropped_checksum}};
  for (const auto& item : wide)
    if (result == ATTN_OK) result = read_wide(board, item.address, item.value);
  if (result != ATTN_OK) return result;

  // a core reset during the reads zeroes the snapshot registers, so the snapshot is checked afterwards
  result = check_resets(board, false);
  if (result != ATTN_OK) return result;
  *counters = read;
  return ATTN_OK;
}

void attn_derive_figures(const attn_counters* counters, attn_counter_figures* figures) {
  if (!counters || !figures) return;
  attn_counter_figures out{};
  const attn_counters& in = *counters;
  out.seconds = double(in.cycles) / core_hz;

  // engines
  for (int engine = 0; engine < ATTN_ENGINES; ++engine) {
    const attn_engine_counters& counts = in.engines[engine];
    uint64_t total = 0;
    for (int index = 0; index < ATTN_CYCLE_CLASSES; ++index) {
      total += counts.cycles[index];
      out.share[engine][index] = in.cycles ? double(counts.cycles[index]) / double(in.cycles) : 0;
    }
    out.classes_add_up[engine] = total == in.cycles;
    uint64_t idle = counts.cycles[ATTN_CYCLES_IDLE];
    if (counts.keys_scored) {
      out.cycles_per_key[engine] = double(in.cycles) / double(counts.keys_scored);
      out.busy_cycles_per_key[engine] = double(in.cycles > idle ? in.cycles - idle : 0) / double(counts.keys_scored);
    }
  }

  // memory path, 4 bytes a word
  if (out.seconds > 0) {
    out.fill_mb_per_s = double(in.page_read_words) * 4 / out.seconds / 1e6;
    out.load_mb_per_s = double(in.load_write_words) * 4 / out.seconds / 1e6;
    out.sdram_share = (out.fill_mb_per_s + out.load_mb_per_s) * 1e6 / sdram_bytes_per_s;
    out.rx_frames_per_s = double(in.rx_frames) / out.seconds;
    out.tx_frames_per_s = double(in.tx_frames) / out.seconds;
    out.rx_link_share_least = out.rx_frames_per_s * least_frame_bits / link_bits_per_s;
    out.tx_link_share_least = out.tx_frames_per_s * least_frame_bits / link_bits_per_s;
  }
  if (in.page_reads) out.latency_mean_cycles = double(in.page_read_latency_sum) / double(in.page_reads);
  out.latency_mean_us = out.latency_mean_cycles / core_hz * 1e6;
  out.latency_largest_us = double(in.page_read_latency_largest) / core_hz * 1e6;
  *figures = out;
}

}
