rtl/asic/sram_sdp.sv
rtl/asic/sram_sdp_2clk.sv
rtl/asic/sram_rom.sv
rtl/asic/clock_gate.sv
rtl/asic/clock_divider.sv
rtl/asic/ddr_in.sv
rtl/asic/ddr_out.sv
rtl/asic/io_in_reg.sv
rtl/asic/io_out_reg.sv
rtl/asic/io_enable_reg.sv
rtl/asic/input_delay.sv
rtl/asic/multiplier.sv
