DEVICE_DIR := $(BUILD)/device
DEVICE_CELLS := flow/device_cells.sv flow/netlist_cells.sv
DEVICE_VERILATOR := verilator --binary --timing --sched-zero-delay -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD

.PHONY: device-cells-check device-pll-check device-pll-faults device-top-smoke device-top-routed-smoke \
  device-top-build device-top-routed-build device-top-smoke-faults

# device cell models against the behaviour that the bench states
$(DEVICE_DIR)/cells/cells_tb: $(DEVICE_CELLS) flow/netlist.vlt tb/device/cells_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(DEVICE_VERILATOR) --top-module device_cells_tb -Mdir $(@D) -o cells_tb flow/netlist.vlt $(DEVICE_CELLS) \
	  tb/device/cells_tb.sv > $(@D).log 2>&1 || { tail -n 30 $(@D).log; exit 1; }

device-cells-check: $(DEVICE_DIR)/cells/cells_tb
	@$< > $(DEVICE_DIR)/cells.run.log 2>&1; \
	verdict=$$(grep -E '^(PASS|FAIL) device cells' $(DEVICE_DIR)/cells.run.log); \
	grep -m 5 -E '^FAIL|%Error' $(DEVICE_DIR)/cells.run.log; \
	echo "device-cells-check: $${verdict:-no verdict line}"; \
	case "$$verdict" in "PASS device cells"*) ! grep -q '%Error' $(DEVICE_DIR)/cells.run.log ;; *) exit 1 ;; esac

# the PLLs of the FPGA top, with the subsystem's ports alone, against doc/clocks_resets.rst
DEVICE_PLL_SOURCES := $(DEVICE_CELLS) flow/netlist.vlt tb/device/subsystem_stub.sv
DEVICE_PLL_TOP ?= rtl/top/attn_fpga_top.sv
DEVICE_PLL_DIR ?= $(DEVICE_DIR)/pll

$(DEVICE_DIR)/pll_expected.svh: doc/clocks_resets.rst tb/device/pll_expected.py
	mkdir -p $(@D)
	python3 tb/device/pll_expected.py $< $@.partial
	mv $@.partial $@

# one build and run, given a top; prints its verdict and fails unless it passes
define device_pll_run
	rm -rf $(2)/obj
	mkdir -p $(2)
	$(DEVICE_VERILATOR) --top-module pll_check_tb -I$(DEVICE_DIR) -Mdir $(2)/obj -o pll_check_tb $(DEVICE_PLL_SOURCES) \
	  $(1) tb/device/pll_check_tb.sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	@$(2)/obj/pll_check_tb +verilator+error+limit+100 > $(2)/run.log 2>&1; \
	verdict=$$(grep -E '^(PASS|FAIL) pll' $(2)/run.log); \
	grep -m 5 -E '^FAIL|%Error' $(2)/run.log; \
	echo "pll check of $(1): $${verdict:-no verdict line}"; \
	case "$$verdict" in "PASS pll"*) ! grep -q '%Error' $(2)/run.log ;; *) exit 1 ;; esac
endef

device-pll-check: $(DEVICE_DIR)/pll_expected.svh $(DEVICE_PLL_SOURCES) tb/device/pll_check_tb.sv
	$(call device_pll_run,$(DEVICE_PLL_TOP),$(DEVICE_PLL_DIR))

# each planted fault in a copy of the top must fail the check
DEVICE_PLL_FAULTS := tests/cases/device/pll_faults.txt

device-pll-faults: $(DEVICE_DIR)/pll_expected.svh $(DEVICE_PLL_FAULTS) tb/device/plant.py
	@status=0; for fault in $$(grep -v '^#' $(DEVICE_PLL_FAULTS) | cut -d'|' -f1); do \
	  directory=$(DEVICE_DIR)/pll_faults/$$fault; mkdir -p $$directory; \
	  python3 tb/device/plant.py $(DEVICE_PLL_FAULTS) $$fault rtl/top/attn_fpga_top.sv $$directory/attn_fpga_top.sv \
	    || { status=1; continue; }; \
	  if $(MAKE) --no-print-directory device-pll-check DEVICE_PLL_TOP=$$directory/attn_fpga_top.sv \
	      DEVICE_PLL_DIR=$$directory > $$directory/check.log 2>&1; then \
	    echo "device-pll-faults: $$fault NOT caught"; status=1; \
	  else echo "device-pll-faults: $$fault caught: $$(grep -s -m1 -E "^FAIL|%Error" $$directory/run.log $$directory/build.log | cut -c1-160)"; fi; \
	done; exit $$status

# the smoke test at the pads of the FPGA top, on the RTL with the device views
DEVICE_TB_SOURCES := tb/top/tb_pkg.sv tb/top/scoreboard.sv tb/top/host_agent.sv tb/models/rgmii_phy_model.sv \
  tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/device/fpga_top_tb.sv
# the file lists of mk/flow.mk and mk/tb.mk are read after this file, so the
# sources reach the builds through content stamps
DEVICE_TB_FILES = $(DEVICE_TB_SOURCES) tb/top/sdram_board.svh tb/top/tb.vlt tb/device/device.vlt tb/top/build_flags.mk \
  $(wildcard model/*.cpp model/*.h model/*.svh tb/top/*.cpp)
DEVICE_TB_FLAGS = $(filter-out --top-module tb_top,$(TB_VERILATOR_FLAGS)) --top-module fpga_top_tb -Wno-PINMISSING
DEVICE_RTL_FILES = $(FLOW_LISTED) rtl/top/clock_reset.sv $(FLOW_SUBSYSTEM) rtl/top/attn_fpga_top.sv
DEVICE_RTL_DIR ?= $(DEVICE_DIR)/rtl
DEVICE_PLANT_FROM ?=
DEVICE_PLANT_TO ?=
DEVICE_RTL_SOURCES = $(if $(DEVICE_PLANT_FROM),$(patsubst $(DEVICE_PLANT_FROM),$(DEVICE_PLANT_TO),$(DEVICE_RTL_FILES)),$(DEVICE_RTL_FILES))
DEVICE_SMOKE_ARGS := +phy_reset_ignored +verilator+error+limit+1000000
DEVICE_SMOKE_LIMIT := 600

# one run of a smoke binary, judged by its verdict line and the simulator's own errors
define device_smoke_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); timeout $(DEVICE_SMOKE_LIMIT) $(1) +seed=$(SEED) $(DEVICE_SMOKE_ARGS) > $(2) 2>&1; code=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) device_smoke' $(2)); \
	grep -m 5 -E '^ERROR|%Error' $(2); grep -E '^NOTE  (pads|sdram:|[0-9]+ checks)' $(2); \
	echo "$(3): $${verdict:-no verdict line, exit $$code} ($$(( $$(date +%s) - start )) s)"; \
	case "$$verdict" in "PASS device_smoke") test $$code -eq 0 && ! grep -q '%Error' $(2) ;; *) exit 1 ;; esac
endef

$(DEVICE_RTL_DIR)/sources.stamp: flow-force
	@$(FLOW_STAMP) $@ $(FLOW_LISTS) $(DEVICE_RTL_SOURCES) $(FLOW_MEMORIES) $(DEVICE_CELLS) flow/netlist.vlt \
	  $(DEVICE_TB_FILES) $(TB_MODEL)

$(DEVICE_RTL_DIR)/obj/fpga_top_tb: $(DEVICE_RTL_DIR)/sources.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(DEVICE_TB_FLAGS) -Mdir $(@D) -o fpga_top_tb tb/top/tb.vlt flow/netlist.vlt tb/device/device.vlt $(DEVICE_CELLS) \
	  $(DEVICE_RTL_SOURCES) $(DEVICE_TB_SOURCES) $(TB_MODEL) > $(DEVICE_RTL_DIR)/verilator.log 2>&1 \
	  || { tail -n 40 $(DEVICE_RTL_DIR)/verilator.log; exit 1; }

device-top-build: $(DEVICE_RTL_DIR)/obj/fpga_top_tb

device-top-smoke: $(DEVICE_RTL_DIR)/obj/fpga_top_tb
	$(call device_smoke_run,$<,$(DEVICE_RTL_DIR)/smoke.log,device-top-smoke on the RTL)

# each planted fault in a copy of one RTL file must fail the smoke test
DEVICE_TOP_FAULTS := tests/cases/device/top_faults.txt

device-top-smoke-faults: $(DEVICE_TOP_FAULTS) tb/device/plant.py
	@status=0; for fault in $$(grep -v '^#' $(DEVICE_TOP_FAULTS) | cut -d'|' -f1); do \
	  source=$$(grep "^$$fault|" $(DEVICE_TOP_FAULTS) | cut -d'|' -f2); \
	  directory=$(DEVICE_DIR)/smoke_faults/$$fault; mkdir -p $$directory; \
	  python3 tb/device/plant.py $(DEVICE_TOP_FAULTS) $$fault $$source $$directory/$$(basename $$source) \
	    || { status=1; continue; }; \
	  if $(MAKE) --no-print-directory device-top-smoke DEVICE_RTL_DIR=$$directory DEVICE_PLANT_FROM=$$source \
	      DEVICE_PLANT_TO=$$directory/$$(basename $$source) > $$directory/check.log 2>&1; then \
	    echo "device-top-smoke-faults: $$fault NOT caught"; status=1; \
	  else echo "device-top-smoke-faults: $$fault caught: $$(grep -s -m1 -E '^(ERROR|FAIL)|%Error' $$directory/smoke.log \
	    $$directory/verilator.log | cut -c1-160)"; fi; \
	done; exit $$status

# the same smoke test on the routed netlist of the committed seed, written back
# to Verilog with the packed cells as nextpnr left them. DEVICE_ROUTED_JSON
# names another route.
DEVICE_ROUTED_JSON ?= $(BUILD)/flow/seed_1/routed.json
DEVICE_ROUTED_INPUT := $(if $(filter $(BUILD)/flow/seed_1/routed.json,$(DEVICE_ROUTED_JSON)),$(BUILD)/flow/seed_1/timing.json,$(DEVICE_ROUTED_JSON))
DEVICE_ROUTED_DIR ?= $(DEVICE_DIR)/routed
DEVICE_ROUTED_NETLIST := $(DEVICE_ROUTED_DIR)/attn_fpga_top_routed.v

# the stamp holds the route's content, so another route or a new one rebuilds
$(DEVICE_ROUTED_DIR)/input.stamp: $(DEVICE_ROUTED_INPUT) flow-force
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ --setting "$(DEVICE_ROUTED_JSON)" $(DEVICE_ROUTED_JSON) tb/device/routed_netlist.py

$(DEVICE_ROUTED_NETLIST): $(DEVICE_ROUTED_DIR)/input.stamp
	rm -f $@ $(@D)/prepared.json
	python3 tb/device/routed_netlist.py $(DEVICE_ROUTED_JSON) $(@D)/prepared.json
	yosys -q -l $(@D)/yosys.log -p "read_json $(@D)/prepared.json; splitnets; write_verilog -noattr $@.partial"
	rm -f $(@D)/prepared.json
	mv $@.partial $@

# the generated code of the 58,000 cells is compiled without optimization, as
# for the synthesized netlist
$(DEVICE_ROUTED_DIR)/sources.stamp: flow-force
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(DEVICE_CELLS) flow/netlist.vlt $(DEVICE_TB_FILES) $(TB_MODEL)

$(DEVICE_ROUTED_DIR)/obj/fpga_top_tb: $(DEVICE_ROUTED_NETLIST) $(DEVICE_ROUTED_DIR)/sources.stamp
	rm -rf $(@D)
	verilator $(DEVICE_TB_FLAGS) -CFLAGS -O0 +define+NETLIST -Mdir $(@D) -o fpga_top_tb tb/top/tb.vlt flow/netlist.vlt \
	  tb/device/device.vlt $(DEVICE_CELLS) $(DEVICE_ROUTED_NETLIST) $(DEVICE_TB_SOURCES) $(TB_MODEL) \
	  > $(DEVICE_ROUTED_DIR)/verilator.log 2>&1 || { tail -n 40 $(DEVICE_ROUTED_DIR)/verilator.log; exit 1; }

device-top-routed-build: $(DEVICE_ROUTED_DIR)/obj/fpga_top_tb

device-top-routed-smoke: $(DEVICE_ROUTED_DIR)/obj/fpga_top_tb
	$(call device_smoke_run,$<,$(DEVICE_ROUTED_DIR)/smoke.log,device-top-routed-smoke on $(DEVICE_ROUTED_JSON))

ci: device-cells-check device-pll-check device-pll-faults device-top-smoke
# each planted pad fault builds the whole device top again, so the check runs in the release
release-parts: device-top-routed-smoke device-top-smoke-faults
