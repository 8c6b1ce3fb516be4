#include <stdio.h>

#include "attn_host.h"
#include "attn_trace.h"

// every function of the public headers, referenced from C, so that a declared but missing one fails
// the link
typedef void (*function)(void);

static const function functions[] = {
    (function)attn_default_options,  (function)attn_result_text,     (function)attn_last_error,
    (function)attn_open,             (function)attn_close,           (function)attn_version,
    (function)attn_read_register,    (function)attn_write_register,  (function)attn_read_status,
    (function)attn_wait_ready,       (function)attn_write_bank,      (function)attn_read_bank,
    (function)attn_quantize_key,     (function)attn_dequantize_key,  (function)attn_query_element,
    (function)attn_cache_key,        (function)attn_load_records,    (function)attn_load_flush,
    (function)attn_resume_loads,     (function)attn_last_sequence,   (function)attn_acknowledged_sequence,
    (function)attn_pages_sequence,   (function)attn_submit_step,     (function)attn_next_result,
    (function)attn_steps_outstanding, (function)attn_clock,          (function)attn_trace_status_text,
    (function)attn_trace_group,      (function)attn_trace_field_value, (function)attn_trace_decode,
    (function)attn_trace_decode_file, (function)attn_trace_free,     (function)attn_trace_write_csv,
    (function)attn_trace_write_vcd,  (function)attn_declare_cache_valid, (function)attn_numerics_rule,
    (function)attn_numerics_check,   (function)attn_next_numerics_warning, (function)attn_opened_version,
    (function)attn_read_counters,    (function)attn_derive_figures, (function)attn_cycle_class_name,
};

int main(void) {
  size_t missing = 0;
  for (size_t i = 0; i < sizeof functions / sizeof functions[0]; ++i) missing += functions[i] == NULL;
  printf("%s host API link (C): %zu functions, %zu missing\n", missing ? "FAIL" : "PASS",
         sizeof functions / sizeof functions[0], missing);
  return missing ? 1 : 0;
}
