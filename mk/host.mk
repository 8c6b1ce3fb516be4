HOST_BUILD := $(BUILD)/host
HOST_SOURCES = $(shell python3 tools/flow_sources.py rtl/common/files.f rtl/fpga/files.f rtl/host/files.f || echo host-sources-failed)
# Pad cells need a top-level port, which an out-of-context block does not
# have, so that run takes their silicon view and leaves the pads to the chip.
HOST_PADS := ddr_in ddr_out input_delay
HOST_OOC_SOURCES = $(foreach source,$(HOST_SOURCES),$(if $(filter $(addprefix rtl/fpga/,$(addsuffix .sv,$(HOST_PADS))),$(source)),$(subst rtl/fpga/,rtl/asic/,$(source)),$(source)))
HOST_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --out-of-context --detailed-timing-report --threads 2
HOST_SEED ?= 1

.PHONY: host-lint host-ooc

$(HOST_BUILD):
	mkdir -p $@

# the behavioural delay cell and memory keep parameters for the device view only
$(HOST_BUILD)/lint.vlt: | $(HOST_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*rtl/asic/input_delay.sv" -match "*DELAY_STEPS*"\nlint_off -rule UNUSEDPARAM -file "*rtl/asic/sram_sdp.sv" -match "*KIND*"\n' > $@

host-lint: $(HOST_BUILD)/lint.vlt
	verilator --lint-only -Wall $< $(shell cat rtl/common/files.f rtl/asic/files.f rtl/host/files.f) --top-module host_port

# Clocks are a third faster than their own and reach nextpnr by script,
# because an LPF out of context would also ask for a pin on every port.
host-ooc: | $(HOST_BUILD)
	rm -f $(HOST_BUILD)/host_port.json $(HOST_BUILD)/report_$(HOST_SEED).json
	yosys -q -l $(HOST_BUILD)/synth.log -p "read_slang flow/ecp5_cells.sv $(HOST_OOC_SOURCES) --top host_port; \
	  synth_ecp5 -top host_port -nowidelut -json $(HOST_BUILD)/host_port.json; \
	  tee -q -o $(HOST_BUILD)/utilization.txt stat"
	printf 'ctx.addClock("core_clk", 53.3)\nctx.addClock("rx_clk", 166.7)\nctx.addClock("tx_clk", 166.7)\n' > $(HOST_BUILD)/clocks.py
	$(HOST_PNR) --seed $(HOST_SEED) --json $(HOST_BUILD)/host_port.json --pre-pack $(HOST_BUILD)/clocks.py \
	  --report $(HOST_BUILD)/report_$(HOST_SEED).json -l $(HOST_BUILD)/nextpnr_$(HOST_SEED).log -q
	grep -A4 "Max frequency" $(HOST_BUILD)/nextpnr_$(HOST_SEED).log | tail -n 5
