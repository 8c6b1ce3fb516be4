rtl/asic/sram_sdp.sv
rtl/store/secded_pkg.sv
rtl/store/page_store_pkg.sv
rtl/store/secded_encoder.sv
rtl/store/secded_decoder.sv
rtl/store/page_store_registers.sv
rtl/store/page_store.sv
