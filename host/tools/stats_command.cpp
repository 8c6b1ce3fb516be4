#include <cstdio>
#include <cstring>

#include "commands.h"

namespace {

void print_share(int engine, const char* name, uint64_t cycles, double share) {
  std::printf("engine %d %-15s %12llu %6.2f%%\n", engine, name, (unsigned long long)cycles, 100 * share);
}

}

void print_counters(const attn_counters& counters) {
  attn_counter_figures figures;
  attn_derive_figures(&counters, &figures);
  std::printf("cycles %llu (%.6f s at 40 MHz)\n", (unsigned long long)counters.cycles, figures.seconds);

  // engines
  for (int engine = 0; engine < ATTN_ENGINES; ++engine) {
    const attn_engine_counters& counts = counters.engines[engine];
    std::printf("engine %d keys_scored %llu keys_masked %llu steps_completed %u\n", engine,
                (unsigned long long)counts.keys_scored, (unsigned long long)counts.keys_masked,
                unsigned(counts.steps_completed));
    if (counts.keys_scored)
      std::printf("engine %d cycles_per_key %.3f busy_cycles_per_key %.3f\n", engine, figures.cycles_per_key[engine],
                  figures.busy_cycles_per_key[engine]);
    else
      std::printf("engine %d cycles_per_key - busy_cycles_per_key -\n", engine);
    for (int index = 0; index < ATTN_CYCLE_CLASSES; ++index)
      print_share(engine, attn_cycle_class_name(index), counts.cycles[index], figures.share[engine][index]);
    if (!figures.classes_add_up[engine])
      std::fprintf(stderr, "attnctl: warning: the cycle classes of engine %d do not add up to the cycle count\n",
                   engine);
  }

  // memory path
  std::printf("page_reads %u latency_mean %.1f cycles (%.3f us) latency_largest %u cycles (%.3f us)\n",
              unsigned(counters.page_reads), figures.latency_mean_cycles, figures.latency_mean_us,
              unsigned(counters.page_read_latency_largest), figures.latency_largest_us);
  std::printf("sdram fill_words %llu %.2f MB/s load_words %llu %.2f MB/s, %.2f%% of 500 MB/s\n",
              (unsigned long long)counters.page_read_words, figures.fill_mb_per_s,
              (unsigned long long)counters.load_write_words, figures.load_mb_per_s, 100 * figures.sdram_share);
  std::printf("refreshes %u\n", unsigned(counters.refreshes));

  // host port
  std::printf("rx_frames %llu (%.0f a second, at least %.2f%% of 1000 Mb/s)\n", (unsigned long long)counters.rx_frames,
              figures.rx_frames_per_s, 100 * figures.rx_link_share_least);
  std::printf("tx_frames %llu (%.0f a second, at least %.2f%% of 1000 Mb/s)\n", (unsigned long long)counters.tx_frames,
              figures.tx_frames_per_s, 100 * figures.tx_link_share_least);
  std::printf("rx_dropped filter %llu full %llu error %llu checksum %llu\n",
              (unsigned long long)counters.rx_dropped_filter, (unsigned long long)counters.rx_dropped_full,
              (unsigned long long)counters.rx_dropped_error, (unsigned long long)counters.rx_dropped_checksum);
}

int command_stats(ToolContext& context, int argc, char** argv) {
  int clear = 0;
  for (int index = 0; index < argc; ++index) {
    if (std::strcmp(argv[index], "--clear") == 0)
      clear = 1;
    else
      return usage_error("stats takes only --clear");
  }
  attn_counters counters;
  attn_result result = attn_read_counters(context.board, clear, &counters);
  if (result != ATTN_OK) return report_error(context, result, "stats");
  print_counters(counters);
  return 0;
}
