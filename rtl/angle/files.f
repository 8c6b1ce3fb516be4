rtl/asic/sram_sdp.sv
rtl/asic/sram_rom.sv
rtl/angle/angle_pkg.sv
rtl/angle/angle_registers.sv
rtl/angle/seed_evaluator.sv
rtl/angle/angle_recurrence.sv
rtl/angle/query_rotator.sv
rtl/angle/angle_generator.sv
