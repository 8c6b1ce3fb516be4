TB_BUILD := $(BUILD)/tb
TB_TOP_LIST ?= rtl/top/files.f
TB_RTL_LISTS := rtl/common/files.f rtl/asic/files.f rtl/store/files.f rtl/angle/files.f rtl/engine/files.f \
  rtl/mem/files.f rtl/host/files.f rtl/trace/files.f rtl/performance/files.f $(TB_TOP_LIST)
TB_SOURCES := tb/top/tb_pkg.sv tb/top/scoreboard.sv tb/top/host_agent.sv tb/models/rgmii_phy_model.sv \
  tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/top/rate_monitor.sv tb/top/tb_top.sv
TB_HEADERS := $(wildcard tb/top/*.svh) model/attn_model_dpi.svh
TB_MODEL := model/attn_model.cpp model/attn_model_api.cpp model/reference.cpp model/bounds.cpp model/reference_dpi.cpp
TB_MODEL += tb/top/bridge_socket.cpp
TB_LISTS := tests/cases/top/ci.txt
TB_LONG_LISTS := tests/cases/top/long.txt
SEED ?= 1

# -O2 for the generated design code, the test code as tb/top/build_flags.mk sets it, and never a
# host-specific -march
TB_VERILATOR_FLAGS := --binary --timing --assert -O2 --sched-zero-delay --x-initial unique --timescale 1ps/1ps -j 2 \
  -Itb/top -Imodel --top-module tb_top -CFLAGS "-std=c++17" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2 -f $(CURDIR)/tb/top/build_flags.mk"

.PHONY: tb-top tb-top-test tb-long tb-coverage tb-build

$(TB_BUILD):
	mkdir -p $@

$(TB_BUILD)/rtl_files.f: $(TB_RTL_LISTS) mk/tb.mk | $(TB_BUILD)
	cat $(TB_RTL_LISTS) | awk 'NF && !seen[$$0]++' > $@

$(TB_BUILD)/obj/tb_top: $(TB_BUILD)/rtl_files.f $(shell cat $(TB_RTL_LISTS) 2>/dev/null) $(TB_SOURCES) $(TB_HEADERS) \
    $(TB_MODEL) tb/top/tb.vlt tb/top/build_flags.mk
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj -o tb_top tb/top/tb.vlt -f $(TB_BUILD)/rtl_files.f \
	  $(TB_SOURCES) $(TB_MODEL)

tb-build: $(TB_BUILD)/obj/tb_top

tb-top: $(TB_BUILD)/obj/tb_top
	SEED=$(SEED) tb/top/run_tests.sh $< $(TB_BUILD)/logs $(TB_LISTS)

tb-top-test: $(TB_BUILD)/obj/tb_top
	SEED=$(SEED) TB_JOBS=1 tb/top/run_tests.sh $< $(TB_BUILD)/logs $(TB_LISTS) $(TEST)

tb-long: $(TB_BUILD)/obj/tb_top
	SEED=$(SEED) TB_WALL_LIMIT=36000 tb/top/run_tests.sh $< $(TB_BUILD)/long_logs $(TB_LONG_LISTS)
	grep -h '^\(RATE\|BOUNDS\|COUNTERS\)' $(TB_BUILD)/long_logs/*.log

# line coverage of the rtl alone, from the ci list
$(TB_BUILD)/coverage_obj/tb_top: $(TB_BUILD)/obj/tb_top
	verilator $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(TB_BUILD)/coverage_obj -o tb_top tb/top/tb.vlt \
	  -f $(TB_BUILD)/rtl_files.f $(TB_SOURCES) $(TB_MODEL)

tb-coverage: $(TB_BUILD)/coverage_obj/tb_top
	rm -rf $(TB_BUILD)/coverage_logs
	-SEED=$(SEED) TB_COVERAGE=1 tb/top/run_tests.sh $< $(TB_BUILD)/coverage_logs $(TB_LISTS)
	verilator_coverage --write-info $(TB_BUILD)/coverage.info $$(ls $(TB_BUILD)/coverage_logs/*.dat)
	python3 tb/top/coverage_summary.py $(TB_BUILD)/coverage.info rtl/ 90
