rtl/performance/performance_pkg.sv
rtl/asic/sram_sdp.sv
rtl/asic/sram_rom.sv
rtl/asic/multiplier.sv
rtl/store/page_store_pkg.sv
rtl/angle/angle_pkg.sv
rtl/angle/angle_registers.sv
rtl/angle/seed_evaluator.sv
rtl/angle/rotation_cordic.sv
rtl/angle/angle_recurrence.sv
rtl/angle/query_rotator.sv
rtl/angle/angle_generator.sv
rtl/engine/key_select.sv
rtl/engine/key_dequantizer.sv
rtl/engine/key_rotator.sv
rtl/engine/dot_product_column.sv
rtl/engine/dot_product_array.sv
rtl/engine/score_scaler.sv
rtl/engine/softmax_unit.sv
rtl/engine/score_engine.sv
