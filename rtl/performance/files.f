rtl/performance/performance_pkg.sv
rtl/mem/memory_path_pkg.sv
rtl/common/sync_bit.sv
rtl/common/event_crossing.sv
rtl/performance/performance_counters.sv
