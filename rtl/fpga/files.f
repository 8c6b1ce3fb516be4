rtl/fpga/sram_sdp.sv
rtl/fpga/sram_sdp_2clk.sv
rtl/fpga/sram_rom.sv
rtl/fpga/clock_gate.sv
rtl/fpga/clock_divider.sv
rtl/fpga/ddr_in.sv
rtl/fpga/ddr_out.sv
rtl/fpga/io_in_reg.sv
rtl/fpga/io_out_reg.sv
rtl/fpga/io_enable_reg.sv
rtl/fpga/input_delay.sv
rtl/fpga/multiplier.sv
