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

# seeds 1 to 3 route side by side under make -j, and each must meet both clocks. A seed whose
# nextpnr fails is still recorded, so that one run reports all three. nextpnr prints the figures
# after placement and again after routing, and the routed pair is the last.
MEM_SEEDS ?= 1 2 3
MEM_SEED_RESULTS = $(foreach seed,$(MEM_SEEDS),$(MEM_BUILD)/seed_$(seed)/result.txt)

.PHONY: mem-ooc-synth

mem-ooc-synth: $(MEM_BUILD)/clocks.py
	rm -f $(MEM_SEED_RESULTS)
	yosys -q -l $(MEM_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(MEM_OOC_SOURCES) --top memory_path; \
	  synth_ecp5 -top memory_path -nowidelut -json $(MEM_BUILD)/memory_path.json; \
	  tee -o $(MEM_BUILD)/utilization.txt stat"

$(MEM_BUILD)/seed_%/result.txt: mem-ooc-synth
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed $* \
	  --json $(MEM_BUILD)/memory_path.json --pre-pack $(MEM_BUILD)/clocks.py \
	  --report $(@D)/report.json --log $(@D)/nextpnr.log > /dev/null 2>&1; \
	echo "seed $*: nextpnr exit $$?" > $@.partial
	grep -h "Max frequency for clock" $(@D)/nextpnr.log 2>/dev/null | tail -n 2 >> $@.partial; mv $@.partial $@

mem-ooc: $(MEM_SEED_RESULTS)
	@status=0; for seed in $(MEM_SEEDS); do \
	  result=$(MEM_BUILD)/seed_$$seed/result.txt; cat $$result || { status=1; continue; }; \
	  grep -q "nextpnr exit 0$$" $$result || status=1; \
	  [ "$$(grep -c "PASS at" $$result)" -eq 2 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "mem-ooc: FAIL, a seed misses a clock or did not route" >&2; fi; exit $$status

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
# their own sources. The pad flops take their reset through the routed delays of
# tb/unit/io_out_reg_routed.sv, which wraps the view under test renamed.
MEM_PATH_SOURCES := $(filter-out rtl/asic/io_out_reg.sv,$(shell cat rtl/mem/files.f)) $(MEM_BUILD)/asic/io_out_reg.sv \
  tb/unit/io_out_reg_routed.sv tb/models/sdram_model.sv
MEM_PATH_BENCH := tb/unit/memory_path_tb.sv tb/unit/unit_report.svh rtl/mem/files.f mk/mem.mk
MEM_PATH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Itb/unit \
  -CFLAGS -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
MEM_PATH_TIMEOUT := 120
# a planted fault can hold the bench to its 20 ms limit, about 90 s of one idle core
MEM_PATH_FAULT_TIMEOUT := 400

.PHONY: mem-path-test mem-path-fault-check

test: mem-path-test
ci: mem-path-test mem-path-fault-check

$(MEM_BUILD)/asic/io_out_reg.sv $(MEM_BUILD)/fpga/io_out_reg.sv: $(MEM_BUILD)/%/io_out_reg.sv: rtl/%/io_out_reg.sv
	@mkdir -p $(@D)
	sed 's/^module io_out_reg\b/module io_out_reg_launch/' $< > $@
	@grep -q '^module io_out_reg_launch\b' $@ || { echo "error: no module io_out_reg in $<" >&2; rm -f $@; exit 2; }

$(MEM_BUILD)/path/bench: $(MEM_PATH_SOURCES) $(MEM_PATH_BENCH)
	@mkdir -p $(@D)
	$(MEM_PATH_VERILATOR) --Mdir $(@D) --top-module memory_path_tb -o bench $(MEM_PATH_SOURCES) \
	  tb/unit/memory_path_tb.sv >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

# mem-path-test and mem-path-sweep share the bench, so under make -j the build takes a lock
mem-path-test:
	@mkdir -p $(MEM_BUILD)/path
	-@flock $(MEM_BUILD)/path/build.lock $(MAKE) --no-print-directory $(MEM_BUILD)/path/bench
	@tb/unit/run_bench.sh mem-path $(MEM_BUILD)/path/bench $(MEM_BUILD)/path/run.log $(MEM_PATH_TIMEOUT) \
	  > $(MEM_BUILD)/path/summary.txt; status=$$?; \
	grep -E '^PASS ' $(MEM_BUILD)/path/run.log; cat $(MEM_BUILD)/path/summary.txt; exit $$status

# the same bench on the device view of every wrapper, with the cell models of the netlist and
# device-top runs
MEM_PATH_DEVICE_SOURCES := flow/netlist_cells.sv flow/device_cells.sv \
  $(subst rtl/asic/,rtl/fpga/,$(filter-out rtl/asic/io_out_reg.sv,$(shell cat rtl/mem/files.f))) \
  $(MEM_BUILD)/fpga/io_out_reg.sv tb/unit/io_out_reg_routed.sv tb/models/sdram_model.sv

.PHONY: mem-path-device-test

test: mem-path-device-test
ci: mem-path-device-test

$(MEM_BUILD)/path_device/bench: $(MEM_PATH_DEVICE_SOURCES) $(MEM_PATH_BENCH)
	@mkdir -p $(@D)
	$(MEM_PATH_VERILATOR) --Mdir $(@D) --top-module memory_path_tb -o bench $(MEM_PATH_DEVICE_SOURCES) \
	  tb/unit/memory_path_tb.sv >$(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; rm -f $@; exit 1; }

mem-path-device-test:
	-@$(MAKE) --no-print-directory $(MEM_BUILD)/path_device/bench
	@tb/unit/run_bench.sh mem-path-device $(MEM_BUILD)/path_device/bench $(MEM_BUILD)/path_device/run.log \
	  $(MEM_PATH_TIMEOUT) > $(MEM_BUILD)/path_device/summary.txt; status=$$?; \
	grep -E '^PASS ' $(MEM_BUILD)/path_device/run.log; cat $(MEM_BUILD)/path_device/summary.txt; exit $$status

# Each planted fault is a copy of one memory path file with one text replaced, and the bench must
# fail at least one check of the group named for the fault. The faults that the host port cannot
# reach are those of the bench's own edge cases: the command fields, LOAD_EXPECTED in flight, the
# held command path, a core reset in a page read and the board reset.
MEM_PATH_FAULT_LIST := tests/cases/mem/path_faults.txt
MEM_PATH_FAULTS := $(shell awk -F'|' '!/^\#/ && NF {print $$1}' $(MEM_PATH_FAULT_LIST) 2>/dev/null)

$(MEM_BUILD)/path_fault/%/result: $(MEM_PATH_SOURCES) $(MEM_PATH_BENCH) $(MEM_PATH_FAULT_LIST) tb/device/plant.py
	@rm -rf $(@D); mkdir -p $(@D)
	@source=$$(awk -F'|' -v name='$*' '$$1 == name {print $$2}' $(MEM_PATH_FAULT_LIST)); \
	case $* in \
	  odd_key_kept) group='page data' ;; \
	  illegal_load_written|load_expected_ignored_in_flight) group='command fields' ;; \
	  ninth_load_committed) group='flow control' ;; \
	  page_read_dropped_at_flush) group='core reset' ;; \
	  board_reset_without_wait) group='sdram reset' ;; \
	  *) group= ;; \
	esac; \
	if [ -z "$$group" ]; then echo "FAIL $*: no check group named for the fault" > $@; exit 0; fi; \
	if ! python3 tb/device/plant.py $(MEM_PATH_FAULT_LIST) $* $$source $(@D)/$$(basename $$source) \
	  > $(@D)/plant.log 2>&1; then echo "FAIL $*: $$(cat $(@D)/plant.log)" > $@; exit 0; fi; \
	sources=$$(for file in $(MEM_PATH_SOURCES); do [ "$$file" = "$$source" ] || echo $$file; done); \
	$(MEM_PATH_VERILATOR) --Mdir $(@D) --top-module memory_path_tb -o bench \
	  $$sources $(@D)/$$(basename $$source) tb/unit/memory_path_tb.sv \
	  > $(@D)/build.log 2>&1 || { echo "FAIL $*: does not build" > $@; exit 0; }; \
	tb/unit/run_bench.sh mem-path-fault-$* $(@D)/bench $(@D)/run.log $(MEM_PATH_FAULT_TIMEOUT) > $(@D)/summary.txt; \
	first=$$(grep -m 1 -E "^FAIL \[cycle [0-9]+\] $$group: " $(@D)/run.log); \
	if [ -n "$$first" ]; then echo "PASS $*: caught ($$(tail -n 1 $(@D)/summary.txt)), first: $$first" > $@; \
	else echo "FAIL $*: NOT caught in $$group ($$(tail -n 1 $(@D)/summary.txt))" > $@; fi

mem-path-fault-check:
	@rm -rf $(MEM_BUILD)/path_fault
	@$(MAKE) --no-print-directory $(patsubst %,$(MEM_BUILD)/path_fault/%/result,$(MEM_PATH_FAULTS))
	@results=$$(cat $(MEM_BUILD)/path_fault/*/result 2>/dev/null | wc -l); cat $(MEM_BUILD)/path_fault/*/result; \
	if [ "$$results" -eq 0 ] || [ "$$results" -ne $(words $(MEM_PATH_FAULTS)) ]; then \
	  echo "mem-path-fault-check: $$results results for $(words $(MEM_PATH_FAULTS)) faults" >&2; exit 1; fi; \
	caught=$$(grep -c '^PASS' $(MEM_BUILD)/path_fault/*/result | awk -F: '{total += $$2} END {print total}'); \
	echo "mem-path-fault-check: $$caught of $$results planted faults caught"; [ "$$caught" -eq "$$results" ]

# the bench's short traffic mix at every corner of tests/cases/mem/sweep.txt, side by side under
# make -j. A corner with an expected failure passes only when the bench runs to its end and every
# failure that it reports is of the named kind. A bus that the DQ buffers drive late also changes
# late at the SDRAM's pins, so the enable corners allow write data tIS and tIH beside their own. The
# model reports every violation, so its log keeps the first 20.
MEM_SWEEP_LIST := tests/cases/mem/sweep.txt
MEM_SWEEP_CORNERS := $(shell awk '!/^\#/ && NF {print $$1}' $(MEM_SWEEP_LIST) 2>/dev/null)
MEM_SWEEP_DIR := $(MEM_BUILD)/sweep
MEM_SWEEP_RESULTS := $(patsubst %,$(MEM_SWEEP_DIR)/%.result,$(MEM_SWEEP_CORNERS))

.PHONY: mem-path-sweep mem-path-sweep-fault-check

ci: mem-path-sweep mem-path-sweep-fault-check

$(MEM_SWEEP_DIR)/%.result:
	@mkdir -p $(@D)
	@set -- $$(awk -v name='$*' '$$1 == name' $(MEM_SWEEP_LIST)); outcome=$$2; shift 2; \
	log=$(@D)/$*.log; \
	timeout 60 $(MEM_BUILD)/path/bench +short_traffic "$$@" > $$log 2>&1; status=$$?; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	slack=$$(sed -n -e 's/^read capture: .*setup slack at least \([-0-9.]*\) ns and hold slack at least \([-0-9.]*\) ns.*/, read setup \1 ns, read hold \2 ns/p' \
	  -e 's/^command pins: setup slack at least \([-0-9.]*\) ns and hold slack at least \([-0-9.]*\) ns.*/, command setup \1 ns, command hold \2 ns/p' \
	  -e 's/^DQ output enable: .*setup slack at least \([-0-9.]*\) ns.*/, enable setup \1 ns/p' $$log | tr -d '\n'); \
	case $$outcome in \
	  pass) expected= ;; \
	  capture-setup) expected='^FAIL \[cycle [0-9]+\] read capture: read data at io_in_reg changed [0-9.]+ ns before the capture edge' ;; \
	  capture-hold) expected='^FAIL \[cycle [0-9]+\] read capture: read data at io_in_reg changed [0-9.]+ ns after the capture edge' ;; \
	  command-setup) expected='%Error: .*sdram_model: tIS violated at cycle' ;; \
	  command-hold) expected='%Error: .*sdram_model: tIH violated at cycle' ;; \
	  enable-setup) expected='%Error: .*sdram_model: DQ drive violated at cycle [0-9]+: write data (driven only|sampled with)' ;; \
	  enable-hold) expected='%Error: .*sdram_model: DQ drive violated at cycle [0-9]+: DQ buffers turned off' ;; \
	  *) expected=unknown ;; \
	esac; \
	case $$outcome in \
	  capture-*) allowed='^FAIL read capture: [0-9]+ of [0-9]+ checks failed$$' ;; \
	  command-*) allowed='^FAIL (\[cycle [0-9]+\] sdram interface: the SDRAM model reported [0-9]+ errors, the first tI[SH]|sdram interface: [0-9]+ of [0-9]+ checks failed)$$' ;; \
	  enable-*) allowed='^FAIL (\[cycle [0-9]+\] sdram interface: the SDRAM model reported [0-9]+ errors, the first (DQ drive|tI[SH])|sdram interface: [0-9]+ of [0-9]+ checks failed)$$|%Error: .*sdram_model: tI[SH] violated at cycle [0-9]+: write data changed' ;; \
	esac; \
	verdict=FAIL; \
	if [ -z "$$summary" ] || [ $$status -ne 0 ] || [ "$$expected" = unknown ]; then :; \
	elif [ -z "$$expected" ]; then \
	  if echo "$$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$$' && ! grep -qE '^FAIL|%Error' $$log; then verdict=PASS; fi; \
	elif grep -qE "$$expected" $$log \
	  && [ $$(grep -E '^FAIL|%Error' $$log | grep -vE "$$expected" | grep -cvE "$$allowed") -eq 0 ]; then verdict=PASS; fi; \
	awk '/%Error/ && ++errors > 20 {next} {print}' $$log > $$log.kept && mv $$log.kept $$log; \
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
	cat $(MEM_BUILD)/sweep/*.result | awk '/^PASS .*: pass expected/ && !/_inside:/ { name = $$2; sub(":", "", name); \
	  for (i = 2; i < NF; i++) if ($$i == "setup" || $$i == "hold") { key = $$(i - 1) " " $$i; \
	    if (!(key in least) || $$(i + 1) + 0 < least[key]) { least[key] = $$(i + 1) + 0; corner[key] = name } } } \
	  END { printf "mem-path-sweep: least slack inside the budget"; \
	    split("read setup,read hold,command setup,command hold,enable setup", keys, ","); \
	    for (k = 1; k <= 5; k++) printf "%s %s %.3f ns (%s)", k == 1 ? ":" : ",", keys[k], least[keys[k]], corner[keys[k]]; \
	    print "" }'; \
	echo "mem-path-sweep: $$((results - failed)) of $$results corners as expected"; [ "$$failed" -eq 0 ]

# the corners beside each margin with their outcomes planted wrong: a corner 0.1 ns short of a margin
# expected to fail, one 0.1 ns beyond it expected to pass or to fail on the other side of the
# window. The sweep must reject every one of them after a run of the bench to its end.
mem-path-sweep-fault-check:
	@rm -rf $(MEM_BUILD)/sweep_fault; mkdir -p $(MEM_BUILD)/sweep_fault $(MEM_BUILD)/path
	-@flock $(MEM_BUILD)/path/build.lock $(MAKE) --no-print-directory $(MEM_BUILD)/path/bench
	@awk 'NR == FNR { if ($$1 ~ /_outside$$/) { side = $$1; sub(/_outside$$/, "", side); kind[side] = $$2 }; next } \
	  $$1 ~ /_inside$$/ { side = $$1; sub(/_inside$$/, "", side); $$2 = kind[side]; print } \
	  $$1 ~ /_outside$$/ { other = $$2; sub(/setup$$/, "HOLD", other); sub(/hold$$/, "setup", other); \
	    sub(/HOLD$$/, "hold", other); name = $$1; \
	    $$1 = name "_as_pass"; $$2 = "pass"; print; $$1 = name "_as_" other; $$2 = other; print }' \
	  $(MEM_SWEEP_LIST) $(MEM_SWEEP_LIST) > $(MEM_BUILD)/sweep_fault/list.txt
	@corners=$$(awk '{print $$1}' $(MEM_BUILD)/sweep_fault/list.txt); \
	$(MAKE) --no-print-directory MEM_SWEEP_LIST=$(MEM_BUILD)/sweep_fault/list.txt MEM_SWEEP_DIR=$(MEM_BUILD)/sweep_fault \
	  $$(for corner in $$corners; do echo $(MEM_BUILD)/sweep_fault/$$corner.result; done); \
	results=$$(cat $(MEM_BUILD)/sweep_fault/*.result 2>/dev/null | wc -l); \
	rejected=$$(cat $(MEM_BUILD)/sweep_fault/*.result 2>/dev/null | grep '^FAIL' | grep -c -v 'no summary line'); \
	cat $(MEM_BUILD)/sweep_fault/*.result 2>/dev/null | sed 's/^FAIL/rejected/; s/^PASS/NOT rejected/'; \
	echo "mem-path-sweep-fault-check: $$rejected of $$results planted outcomes rejected"; \
	[ "$$results" -ge 15 ] && [ "$$rejected" -eq "$$results" ]

# No asynchronous set or clear may reach a register that drives an SDRAM pad, in the memory path's
# silicon view after proc, in its device view after synth_ecp5 and in the synthesized device top,
# where every pad and DQ enable must also come straight from its register, so that the register
# can be placed in the I/O cell.
# The planted case clears CS# asynchronously and must fail in both forms, on that pin alone.
MEM_PAD_DIR := $(MEM_BUILD)/pads
MEM_PAD_SOURCES = $(shell cat rtl/mem/files.f)
MEM_PAD_DEVICE_SOURCES = flow/ecp5_cells.sv $(shell python3 tools/flow_sources.py rtl/mem/files.f)
MEM_PAD_PLANTED := tests/cases/mem/pad_reset_planted.sv

.PHONY: sdram-pad-reset-check

ci: sdram-pad-reset-check

sdram-pad-reset-check: $(FLOW_DIR)/attn.json
	@rm -rf $(MEM_PAD_DIR); mkdir -p $(MEM_PAD_DIR)
	yosys -q -l $(MEM_PAD_DIR)/silicon.log -p "read_slang -D SYNTHESIS $(MEM_PAD_SOURCES) --top memory_path; \
	  proc; flatten; opt_clean; write_json $(MEM_PAD_DIR)/silicon.json"
	yosys -q -l $(MEM_PAD_DIR)/device.log -p "read_slang -D SYNTHESIS $(MEM_PAD_DEVICE_SOURCES) --top memory_path; \
	  synth_ecp5 -top memory_path -nowidelut -json $(MEM_PAD_DIR)/device.json"
	yosys -q -l $(MEM_PAD_DIR)/planted.log -p "read_slang $(MEM_PAD_PLANTED) --top pad_reset_planted; \
	  proc; flatten; opt_clean; write_json $(MEM_PAD_DIR)/planted_silicon.json; \
	  synth_ecp5 -top pad_reset_planted -nowidelut -json $(MEM_PAD_DIR)/planted_device.json"
	@status=0; \
	python3 tools/sdram_pad_check.py $(MEM_PAD_DIR)/silicon.json memory_path --view "memory path, silicon view" || status=1; \
	python3 tools/sdram_pad_check.py $(MEM_PAD_DIR)/device.json memory_path --view "memory path, device view" || status=1; \
	python3 tools/sdram_pad_check.py $(FLOW_DIR)/attn.json $(FLOW_TOP) --direct --view "device top netlist" || status=1; \
	for view in silicon device; do \
	  result=$(MEM_PAD_DIR)/planted_$$view.txt; \
	  python3 tools/sdram_pad_check.py $(MEM_PAD_DIR)/planted_$$view.json pad_reset_planted --view planted > $$result; \
	  if [ $$? -ne 0 ] && [ "$$(grep -c '^FAIL planted sdram_' $$result)" -eq 1 ] \
	    && grep -q '^FAIL planted sdram_cs_n\[0\]: .*asynchronous' $$result; then \
	    echo "planted asynchronous CS#, $$view form: caught"; \
	  else echo "planted asynchronous CS#, $$view form: FAIL, not caught on CS# alone" >&2; cat $$result; status=1; fi; \
	done; \
	exit $$status

# The top-level testbench with its pad flops behind the routed delays of their reset, for the soft
# sdram resets taken in write runs. The build follows tb-build's, with the one view replaced.
MEM_TOP_DIR := $(MEM_BUILD)/top
MEM_TOP_TESTS := sdram_reset_writes reset_sdram

.PHONY: sdram-reset-top-test

ci: sdram-reset-top-test

$(MEM_TOP_DIR)/obj/tb_top: $(MEM_BUILD)/asic/io_out_reg.sv tb/unit/io_out_reg_routed.sv mk/mem.mk \
    $(wildcard rtl/*/files.f rtl/*/*.sv tb/top/*.sv tb/top/*.svh tb/top/*.cpp tb/top/*.mk tb/top/*.vlt tb/models/*.sv \
      model/*.cpp model/*.h model/*.svh)
	@mkdir -p $(MEM_TOP_DIR)
	cat $(TB_RTL_LISTS) | awk 'NF && !seen[$$0]++' | sed 's#^rtl/asic/io_out_reg.sv$$#$(MEM_BUILD)/asic/io_out_reg.sv#' \
	  > $(MEM_TOP_DIR)/rtl_files.f
	echo tb/unit/io_out_reg_routed.sv >> $(MEM_TOP_DIR)/rtl_files.f
	@grep -qx '$(MEM_BUILD)/asic/io_out_reg.sv' $(MEM_TOP_DIR)/rtl_files.f \
	  || { echo "error: rtl/asic/io_out_reg.sv is not in the testbench's lists" >&2; exit 2; }
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(MEM_TOP_DIR)/obj -o tb_top tb/top/tb.vlt -f $(MEM_TOP_DIR)/rtl_files.f \
	  $(TB_SOURCES) $(TB_MODEL) > $(MEM_TOP_DIR)/build.log 2>&1 || { tail -n 30 $(MEM_TOP_DIR)/build.log; exit 1; }

sdram-reset-top-test: $(MEM_TOP_DIR)/obj/tb_top
	@rm -rf $(MEM_TOP_DIR)/logs
	@status=0; for test in $(MEM_TOP_TESTS); do \
	  SEED=$(SEED) tb/top/run_tests.sh $< $(MEM_TOP_DIR)/logs/$$test $(TB_LISTS) $$test || status=1; \
	done; exit $$status
