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
MEM_OOC_SOURCES = flow/ecp5_cells.sv $(shell python3 tools/flow_sources.py rtl/mem/files.f \
  | sed 's#rtl/fpga/io_#rtl/asic/io_#g; s#rtl/fpga/ddr_out#rtl/asic/ddr_out#')

mem-ooc: $(MEM_BUILD)/clocks.py
	yosys -q -l $(MEM_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(MEM_OOC_SOURCES) --top memory_path; \
	  synth_ecp5 -top memory_path -nowidelut -json $(MEM_BUILD)/memory_path.json; \
	  tee -o $(MEM_BUILD)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 \
	  --json $(MEM_BUILD)/memory_path.json --pre-pack $(MEM_BUILD)/clocks.py \
	  --report $(MEM_BUILD)/report.json --log $(MEM_BUILD)/nextpnr.log

# both read sides of async_fifo under one stimulus, with the silicon view of the memory and with
# the device view on the DP16KD model of the netlist run. The fault check runs the bench against a
# registered read side whose stage cannot refill while the output register is read.
MEM_FIFO_SOURCES := rtl/common/sync_bit.sv rtl/asic/sram_sdp_2clk.sv rtl/common/async_fifo.sv
MEM_FIFO_DEVICE_SOURCES := flow/netlist_cells.sv $(subst rtl/asic/,rtl/fpga/,$(MEM_FIFO_SOURCES))
MEM_FIFO_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Itb/unit -CFLAGS -O1
MEM_FIFO_BENCH := tb/unit/async_fifo_tb.sv tb/unit/unit_report.svh mk/mem.mk

.PHONY: mem-fifo-test mem-fifo-fault-check

test: mem-fifo-test
ci: mem-fifo-test mem-fifo-fault-check

$(MEM_BUILD)/fifo/bench: $(MEM_FIFO_SOURCES) $(MEM_FIFO_BENCH)
	@mkdir -p $(@D)
	$(MEM_FIFO_VERILATOR) --Mdir $(@D) --top-module async_fifo_tb -o bench $(MEM_FIFO_SOURCES) \
	  tb/unit/async_fifo_tb.sv >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

$(MEM_BUILD)/fifo_device/bench: $(MEM_FIFO_DEVICE_SOURCES) $(MEM_FIFO_BENCH)
	@mkdir -p $(@D)
	$(MEM_FIFO_VERILATOR) --Mdir $(@D) --top-module async_fifo_tb -o bench $(MEM_FIFO_DEVICE_SOURCES) \
	  tb/unit/async_fifo_tb.sv >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

$(MEM_BUILD)/fifo_fault/bench: $(MEM_FIFO_SOURCES) $(MEM_FIFO_BENCH)
	@mkdir -p $(@D)
	sed 's/(!stage_valid || output_enable)/!stage_valid/' rtl/common/async_fifo.sv > $(@D)/async_fifo.sv
	@! cmp -s rtl/common/async_fifo.sv $(@D)/async_fifo.sv || { echo "error: the fault does not apply" >&2; exit 2; }
	$(MEM_FIFO_VERILATOR) --Mdir $(@D) --top-module async_fifo_tb -o bench \
	  $(filter-out rtl/common/async_fifo.sv,$(MEM_FIFO_SOURCES)) $(@D)/async_fifo.sv tb/unit/async_fifo_tb.sv \
	  >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

mem-fifo-test:
	-@$(MAKE) --no-print-directory $(MEM_BUILD)/fifo/bench $(MEM_BUILD)/fifo_device/bench
	@status=0; \
	tb/unit/run_bench.sh fifo-silicon $(MEM_BUILD)/fifo/bench $(MEM_BUILD)/fifo/run.log 300 || status=1; \
	tb/unit/run_bench.sh fifo-device $(MEM_BUILD)/fifo_device/bench $(MEM_BUILD)/fifo_device/run.log 300 || status=1; \
	exit $$status

mem-fifo-fault-check:
	@$(MAKE) --no-print-directory $(MEM_BUILD)/fifo_fault/bench
	@tb/unit/run_bench.sh fifo-fault $(MEM_BUILD)/fifo_fault/bench $(MEM_BUILD)/fifo_fault/run.log 300 \
	  > $(MEM_BUILD)/fifo_fault/summary.txt; \
	if grep -q '^FAIL.* gave ' $(MEM_BUILD)/fifo_fault/run.log; then \
	  grep -m 1 '^FAIL.* gave ' $(MEM_BUILD)/fifo_fault/run.log; echo "fifo fault without stage refill: caught"; \
	else echo "fifo fault without stage refill: FAIL, not caught" >&2; exit 1; fi

# the memory path alone behind the board delays of the top-level bench, with both clocks from
# their own sources. The fault check keeps the odd key of the last pair of a page with an odd key
# count, which the page layout must write as zero.
MEM_PATH_SOURCES := $(shell cat rtl/mem/files.f) tb/models/sdram_model.sv
MEM_PATH_BENCH := tb/unit/memory_path_tb.sv tb/unit/unit_report.svh rtl/mem/files.f mk/mem.mk
MEM_PATH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Itb/unit \
  -CFLAGS -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
MEM_PATH_TIMEOUT := 120

.PHONY: mem-path-test mem-path-fault-check

test: mem-path-test
ci: mem-path-test mem-path-fault-check

$(MEM_BUILD)/path/bench: $(MEM_PATH_SOURCES) $(MEM_PATH_BENCH)
	@mkdir -p $(@D)
	$(MEM_PATH_VERILATOR) --Mdir $(@D) --top-module memory_path_tb -o bench $(MEM_PATH_SOURCES) \
	  tb/unit/memory_path_tb.sv >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

$(MEM_BUILD)/path_fault/bench: $(MEM_PATH_SOURCES) $(MEM_PATH_BENCH)
	@mkdir -p $(@D)
	sed 's/\(pair, 1.b1}\) < \(head.count\)/\1 <= \2/' rtl/mem/page_dma.sv > $(@D)/page_dma.sv
	@! cmp -s rtl/mem/page_dma.sv $(@D)/page_dma.sv || { echo "error: the fault does not apply" >&2; exit 2; }
	$(MEM_PATH_VERILATOR) --Mdir $(@D) --top-module memory_path_tb -o bench \
	  $(filter-out rtl/mem/page_dma.sv,$(MEM_PATH_SOURCES)) $(@D)/page_dma.sv tb/unit/memory_path_tb.sv \
	  >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

# mem-path-test and mem-path-sweep share the bench, so under make -j the build takes a lock
mem-path-test:
	@mkdir -p $(MEM_BUILD)/path
	-@flock $(MEM_BUILD)/path/build.lock $(MAKE) --no-print-directory $(MEM_BUILD)/path/bench
	@tb/unit/run_bench.sh mem-path $(MEM_BUILD)/path/bench $(MEM_BUILD)/path/run.log $(MEM_PATH_TIMEOUT) \
	  > $(MEM_BUILD)/path/summary.txt; status=$$?; \
	grep -E '^PASS ' $(MEM_BUILD)/path/run.log; cat $(MEM_BUILD)/path/summary.txt; exit $$status

mem-path-fault-check:
	@$(MAKE) --no-print-directory $(MEM_BUILD)/path_fault/bench
	@tb/unit/run_bench.sh mem-path-fault $(MEM_BUILD)/path_fault/bench $(MEM_BUILD)/path_fault/run.log \
	  $(MEM_PATH_TIMEOUT) > $(MEM_BUILD)/path_fault/summary.txt; \
	if grep -q '^FAIL page data' $(MEM_BUILD)/path_fault/run.log; then \
	  grep -m 1 '^FAIL \[cycle [0-9]*\] page data' $(MEM_BUILD)/path_fault/run.log; \
	  echo "memory path fault with the odd key of the last pair kept: caught"; \
	else echo "memory path fault with the odd key of the last pair kept: FAIL, not caught" >&2; exit 1; fi

# the bench's short traffic mix at every corner of tests/cases/mem/sweep.txt, side by side under
# make -j. A corner whose outcome is capture-setup passes only when the bench reports read data
# that changes inside the setup window of io_in_reg.
MEM_SWEEP_LIST := tests/cases/mem/sweep.txt
MEM_SWEEP_CORNERS := $(shell awk '!/^\#/ && NF {print $$1}' $(MEM_SWEEP_LIST) 2>/dev/null)
MEM_SWEEP_RESULTS := $(patsubst %,$(MEM_BUILD)/sweep/%.result,$(MEM_SWEEP_CORNERS))

.PHONY: mem-path-sweep

ci: mem-path-sweep

$(MEM_BUILD)/sweep/%.result:
	@mkdir -p $(@D)
	@set -- $$(awk -v name='$*' '$$1 == name' $(MEM_SWEEP_LIST)); outcome=$$2; shift 2; \
	log=$(@D)/$*.log; \
	timeout 60 $(MEM_BUILD)/path/bench +short_traffic "$$@" > $$log 2>&1; status=$$?; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	slack=$$(sed -n 's/^read capture: .*setup slack at least \([-0-9.]*\) ns and hold slack at least \([-0-9.]*\) ns.*/, setup slack \1 ns, hold slack \2 ns/p' $$log); \
	verdict=FAIL; \
	case $$outcome in \
	  pass) if [ $$status -eq 0 ] && echo "$$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then verdict=PASS; fi ;; \
	  capture-setup) if grep -qE '^FAIL .*read capture: read data at io_in_reg changed .* before the capture edge' $$log; then verdict=PASS; fi ;; \
	esac; \
	echo "$$verdict $*: $$outcome expected, $${summary:-no summary line (exit status $$status)}$$slack" > $@

mem-path-sweep:
	@rm -rf $(MEM_BUILD)/sweep
	@mkdir -p $(MEM_BUILD)/path
	-@flock $(MEM_BUILD)/path/build.lock $(MAKE) --no-print-directory $(MEM_BUILD)/path/bench
	@$(MAKE) --no-print-directory $(MEM_SWEEP_RESULTS)
	@results=$$(cat $(MEM_BUILD)/sweep/*.result 2>/dev/null | wc -l); cat $(MEM_BUILD)/sweep/*.result 2>/dev/null; \
	if [ "$$results" -eq 0 ] || [ "$$results" -ne $(words $(MEM_SWEEP_CORNERS)) ]; then \
	  echo "mem-path-sweep: $$results results for $(words $(MEM_SWEEP_CORNERS)) corners" >&2; exit 1; fi; \
	failed=$$(cat $(MEM_BUILD)/sweep/*.result | grep -c '^FAIL'); \
	echo "mem-path-sweep: $$((results - failed)) of $$results corners as expected"; [ "$$failed" -eq 0 ]
