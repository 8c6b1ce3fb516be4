#pragma once

#include "attn_host.h"

struct ToolContext {
  attn_board* board = nullptr;
  bool simulated_clock = false;
  double (*clock)(void* context) = nullptr;
  void* clock_context = nullptr;
};

// seconds on the clock that the library's time-outs use
double attnctl_clock(const ToolContext& context);

int report_error(const ToolContext& context, attn_result result, const char* action);
int usage_error(const char* text);

int command_load(ToolContext& context, int argc, char** argv);
int command_run(ToolContext& context, int argc, char** argv);
int command_compare(int argc, char** argv);
int command_generate(int argc, char** argv);
int command_import(int argc, char** argv);
int command_numerics_rule(int argc, char** argv);
int command_stats(ToolContext& context, int argc, char** argv);

// one snapshot and its derived figures, one line each
void print_counters(const attn_counters& counters);

// prints the numerics warnings that the library has kept
void print_numerics_warnings(attn_board* board);
