HOST_BUILD := $(BUILD)/host
HOST_SOURCES = $(shell python3 tools/flow_sources.py rtl/common/files.f rtl/fpga/files.f rtl/host/files.f || echo host-sources-failed)
# Pad cells need a top-level port, which an out-of-context block does not
# have, so that run takes their silicon view and leaves the pads to the chip.
HOST_PADS := ddr_in ddr_out input_delay
HOST_OOC_SOURCES = $(foreach source,$(HOST_SOURCES),$(if $(filter $(addprefix rtl/fpga/,$(addsuffix .sv,$(HOST_PADS))),$(source)),$(subst rtl/fpga/,rtl/asic/,$(source)),$(source)))
HOST_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --out-of-context --detailed-timing-report --threads 1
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

# receive checksum bench: the MAC and the receive FIFO driven with bytes
HOST_BENCH_SOURCES := rtl/common/sync_bit.sv rtl/asic/sram_sdp_2clk.sv rtl/host/host_port_pkg.sv \
  rtl/host/gray_decoder.sv rtl/host/receive_frame_fifo.sv tb/unit/receive_checksum_tb.sv
HOST_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHEXPAND \
  -Wno-WIDTHTRUNC -Itb/unit -CFLAGS -O1 --top-module receive_checksum_tb -o bench
HOST_TIMEOUT ?= 300

.PHONY: host-test host-fault-check

test: host-test
ci: host-test host-fault-check

$(HOST_BUILD)/bench/bench: $(HOST_BENCH_SOURCES) rtl/host/mac_receive.sv tb/unit/unit_report.svh mk/host.mk
	@mkdir -p $(@D)
	$(HOST_VERILATOR) --Mdir $(@D) $(HOST_BENCH_SOURCES) rtl/host/mac_receive.sv \
	  >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

# a bench that does not build has no binary, which the run script reports as a failure
host-test:
	-@$(MAKE) --no-print-directory $(HOST_BUILD)/bench/bench
	@tb/unit/run_bench.sh host-checksum $(HOST_BUILD)/bench/bench $(HOST_BUILD)/bench/run.log $(HOST_TIMEOUT)

# Each planted fault is a copy of the MAC edited by one expression: the checksum
# ignored, the byte after the datagram summed, the last byte of an odd datagram
# lost, a zero checksum checked.
host-fault-check:
	@status=0; \
	for name in ignored padding odd zero; do \
	  case $$name in \
	    ignored) edit='s/ \&\& checksum_good;/;/' ;; \
	    padding) edit="s/checksum_take ? checksum_byte : 8'd0/checksum_byte/" ;; \
	    odd) edit='s/checksum_high_taken ? checksum_high/checksum_take ? checksum_high/' ;; \
	    zero) edit='s/ || checksum_field == 16.h0000//' ;; \
	  esac; \
	  directory=$(HOST_BUILD)/fault/$$name; mkdir -p $$directory; \
	  sed -e "$$edit" rtl/host/mac_receive.sv > $$directory/mac_receive.sv; \
	  if cmp -s rtl/host/mac_receive.sv $$directory/mac_receive.sv; then \
	    echo "host fault $$name: the edit does not apply"; status=1; continue; fi; \
	  $(HOST_VERILATOR) --Mdir $$directory $(HOST_BENCH_SOURCES) $$directory/mac_receive.sv \
	    >$$directory/build.log 2>&1 || rm -f $$directory/bench; \
	  tb/unit/run_bench.sh host-fault-$$name $$directory/bench $$directory/run.log $(HOST_TIMEOUT) \
	    >$$directory/summary.txt; \
	  summary=$$(tail -n 1 $$directory/summary.txt); failed=$${summary#*, }; failed=$${failed%% failed}; \
	  if [ -x $$directory/bench ] && [ "$$failed" -gt 0 ] 2>/dev/null; then \
	    echo "host fault $$name: caught ($$summary), first: $$(grep -m 1 '^FAIL' $$directory/run.log)"; \
	  else echo "host fault $$name: NOT caught ($$summary)"; status=1; fi; \
	done; \
	exit $$status

# load intake across a memory reset: the command processor and the DMA, with the bridge stubbed
HOST_LOAD_SOURCES := rtl/asic/sram_sdp.sv rtl/host/host_port_pkg.sv rtl/mem/memory_path_pkg.sv rtl/mem/page_dma.sv \
  tb/unit/load_reset_tb.sv
HOST_LOAD_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHEXPAND \
  -Wno-WIDTHTRUNC -Itb/unit -CFLAGS -O1 --top-module load_reset_tb -o bench

.PHONY: host-load-reset-test host-load-reset-fault-check
test: host-load-reset-test
ci: host-load-reset-test host-load-reset-fault-check

$(HOST_BUILD)/load_reset/bench: $(HOST_LOAD_SOURCES) rtl/host/command_processor.sv tb/unit/unit_report.svh mk/host.mk
	@mkdir -p $(@D)
	$(HOST_LOAD_VERILATOR) --Mdir $(@D) $(HOST_LOAD_SOURCES) rtl/host/command_processor.sv \
	  >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

host-load-reset-test:
	-@$(MAKE) --no-print-directory $(HOST_BUILD)/load_reset/bench
	@tb/unit/run_bench.sh host-load-reset $(HOST_BUILD)/load_reset/bench $(HOST_BUILD)/load_reset/run.log \
	  $(HOST_TIMEOUT)

# the planted fault lets a load in EXECUTE go on to LOAD_WAIT in the cycle of a memory reset
host-load-reset-fault-check:
	@directory=$(HOST_BUILD)/load_reset_fault; mkdir -p $$directory; \
	sed -e 's/(memory_reset_event ? SKIP : LOAD_WAIT)/(LOAD_WAIT)/' \
	  rtl/host/command_processor.sv > $$directory/command_processor.sv; \
	if cmp -s rtl/host/command_processor.sv $$directory/command_processor.sv; then \
	  echo "host load reset fault: the edit does not apply"; exit 1; fi; \
	$(HOST_LOAD_VERILATOR) --Mdir $$directory $(HOST_LOAD_SOURCES) $$directory/command_processor.sv \
	  >$$directory/build.log 2>&1 || rm -f $$directory/bench; \
	tb/unit/run_bench.sh host-load-reset-fault $$directory/bench $$directory/run.log $(HOST_TIMEOUT) \
	  >$$directory/summary.txt; \
	summary=$$(tail -n 1 $$directory/summary.txt); failed=$${summary#*, }; failed=$${failed%% failed}; \
	if [ -x $$directory/bench ] && [ "$$failed" -gt 0 ] 2>/dev/null; then \
	  echo "host load reset fault: caught ($$summary), first: $$(grep -m 1 '^FAIL' $$directory/run.log)"; \
	else echo "host load reset fault: NOT caught ($$summary)"; exit 1; fi

# reply fill-in: the command processor, the reply builder and the port's registers, with the memory side,
# the engine status reads and the engines' results stubbed. The bench runs for well under a second, so
# its C++ is built without optimization to keep the planted-fault builds short.
HOST_FILL_SOURCES := rtl/asic/sram_sdp.sv rtl/host/host_port_pkg.sv rtl/host/host_registers.sv tb/unit/reply_fill_tb.sv
HOST_FILL_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHEXPAND \
  -Wno-WIDTHTRUNC -Itb/unit -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module reply_fill_tb -o bench

.PHONY: host-reply-fill-test host-reply-fill-fault-check
test: host-reply-fill-test
ci: host-reply-fill-test host-reply-fill-fault-check

$(HOST_BUILD)/reply_fill/bench: $(HOST_FILL_SOURCES) rtl/host/command_processor.sv rtl/host/reply_builder.sv \
  tb/unit/unit_report.svh mk/host.mk
	@mkdir -p $(@D)
	$(HOST_FILL_VERILATOR) --Mdir $(@D) $(HOST_FILL_SOURCES) rtl/host/command_processor.sv rtl/host/reply_builder.sv \
	  >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

host-reply-fill-test:
	-@$(MAKE) --no-print-directory $(HOST_BUILD)/reply_fill/bench
	@tb/unit/run_bench.sh host-reply-fill $(HOST_BUILD)/reply_fill/bench $(HOST_BUILD)/reply_fill/run.log \
	  $(HOST_TIMEOUT)

# Each planted fault is a copy of the builder or the processor edited by one expression: word 1 of a
# STATUS reply not filled, the status of an at-once LOAD_ACK not decided again, every unfilled reply
# (ERROR among them) filled as a STATUS reply, the fill not cleared at EXECUTE, RESET_COUNT not filled
# in a STATUS reply or a register read, the status decided by unsigned order, status 3 decided again,
# a command reply not held behind results, and a REG_WRITE reply filled.
HOST_FILL_FAULTS := status_acknowledged load_status error_leak stale_fill status_reset_count read_reset_count \
  unsigned_order malformed_kept not_held write_filled

host-reply-fill-fault-check:
	@status=0; \
	for name in $(HOST_FILL_FAULTS); do \
	  file=reply_builder; \
	  case $$name in \
	    status_acknowledged) edit='/FILL_STATUS: begin/,/end/{/words\[1\] <= load_acknowledged;/d}' ;; \
	    load_status) edit='/words\[3\] <= load_before/d' ;; \
	    error_leak) edit='s/FILL_STATUS: begin/FILL_STATUS, FILL_NONE: begin/' ;; \
	    stale_fill) file=command_processor; edit='s/^          reply_fill <= FILL_NONE;$$//' ;; \
	    status_reset_count) edit='/words\[5\] <= reset_count;/d' ;; \
	    read_reset_count) edit='s/FILL_RESET_COUNT: words\[2\] <= reset_count;/FILL_RESET_COUNT: ;/' ;; \
	    unsigned_order) edit='s/reply_word\[1\] - load_expected >= 32.h8000_0000/reply_word[1] < load_expected/' ;; \
	    malformed_kept) edit='s/if (reply_word\[3\] != 32.d3) words/words/' ;; \
	    not_held) edit='s/reply_valid && !(|result_valid)/reply_valid/' ;; \
	    write_filled) file=command_processor; edit='s/if (!reg_write && reg_hit) begin/if (reg_hit) begin/' ;; \
	  esac; \
	  directory=$(HOST_BUILD)/reply_fill_fault/$$name; mkdir -p $$directory; rm -f $$directory/bench; \
	  cp rtl/host/command_processor.sv rtl/host/reply_builder.sv $$directory/; \
	  sed -e "$$edit" rtl/host/$$file.sv > $$directory/$$file.sv; \
	  if cmp -s rtl/host/$$file.sv $$directory/$$file.sv; then \
	    echo "host reply fill fault $$name: the edit does not apply"; status=1; fi; \
	done; \
	for name in $(HOST_FILL_FAULTS); do echo $$name; done | xargs -P 4 -I NAME sh -c \
	  '$(HOST_FILL_VERILATOR) --Mdir $(HOST_BUILD)/reply_fill_fault/NAME $(HOST_FILL_SOURCES) \
	    $(HOST_BUILD)/reply_fill_fault/NAME/command_processor.sv $(HOST_BUILD)/reply_fill_fault/NAME/reply_builder.sv \
	    > $(HOST_BUILD)/reply_fill_fault/NAME/build.log 2>&1 || rm -f $(HOST_BUILD)/reply_fill_fault/NAME/bench'; \
	for name in $(HOST_FILL_FAULTS); do \
	  directory=$(HOST_BUILD)/reply_fill_fault/$$name; \
	  tb/unit/run_bench.sh host-reply-fill-fault-$$name $$directory/bench $$directory/run.log $(HOST_TIMEOUT) \
	    >$$directory/summary.txt; \
	  summary=$$(tail -n 1 $$directory/summary.txt); failed=$${summary#*, }; failed=$${failed%% failed}; \
	  if [ -x $$directory/bench ] && [ "$$failed" -gt 0 ] 2>/dev/null; then \
	    echo "host reply fill fault $$name: caught ($$summary), first: $$(grep -m 1 '^FAIL' $$directory/run.log)"; \
	  else echo "host reply fill fault $$name: NOT caught ($$summary)"; status=1; fi; \
	done; \
	exit $$status
