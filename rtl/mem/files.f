rtl/common/sync_bit.sv
rtl/asic/sram_sdp_2clk.sv
rtl/asic/ddr_out.sv
rtl/asic/io_in_reg.sv
rtl/asic/io_out_reg.sv
rtl/asic/io_enable_reg.sv
rtl/common/async_fifo.sv
rtl/mem/memory_path_pkg.sv
rtl/mem/bridge_reset.sv
rtl/mem/sdram_controller.sv
rtl/mem/page_dma.sv
rtl/mem/memory_path.sv
