MEM_BUILD := $(BUILD)/mem

.PHONY: mem-lint mem-ooc

$(MEM_BUILD):
	mkdir -p $@

mem-lint:
	verilator --lint-only -Wall -f rtl/mem/files.f --top-module memory_path

# both clocks a third above their running rates
MEM_CORE_FREQUENCY := 53.3
MEM_SDRAM_FREQUENCY := 166.7

$(MEM_BUILD)/clocks.py: | $(MEM_BUILD)
	printf 'ctx.addClock("core_clk", $(MEM_CORE_FREQUENCY))\nctx.addClock("sdram_clk", $(MEM_SDRAM_FREQUENCY))\n' > $@

# out of context the I/O register wrappers keep their silicon view, because nextpnr
# cannot pack IOLOGIC without pads. The I/O paths are timed in the full-chip run.
MEM_OOC_SOURCES = $(shell python3 tools/flow_sources.py rtl/mem/files.f \
  | sed 's#rtl/fpga/io_#rtl/asic/io_#g; s#rtl/fpga/ddr_out#rtl/asic/ddr_out#')

mem-ooc: $(MEM_BUILD)/clocks.py
	yosys -q -l $(MEM_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(MEM_OOC_SOURCES) --top memory_path; \
	  synth_ecp5 -top memory_path -nowidelut -json $(MEM_BUILD)/memory_path.json; \
	  tee -o $(MEM_BUILD)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 2 \
	  --json $(MEM_BUILD)/memory_path.json --pre-pack $(MEM_BUILD)/clocks.py \
	  --report $(MEM_BUILD)/report.json --log $(MEM_BUILD)/nextpnr.log
