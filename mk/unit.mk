UNIT_BUILD := $(BUILD)/unit
UNIT_TIMEOUT ?= 300
UNIT_MODEL_SOURCES := model/attn_model.cpp model/attn_model_api.cpp
UNIT_COMMON := tb/unit/unit_report.svh model/attn_model_dpi.svh $(UNIT_MODEL_SOURCES) $(wildcard model/*.h) \
  mk/unit.mk

# the C++ is compiled without optimization because the build takes far longer than the run
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHEXPAND \
  -Wno-WIDTHTRUNC -Imodel -Itb/unit -CFLAGS "-std=c++17 -O0 -I$(CURDIR)/model" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

UNIT_ANGLE_SOURCES := $(shell cat rtl/angle/files.f) tb/unit/angle_generator_tb.sv
UNIT_STORE_SOURCES := $(shell cat rtl/store/files.f) tb/unit/page_store_tb.sv
# the engine bench uses the real page store and the clock gate, as the subsystem does
UNIT_ENGINE_SOURCES := $(shell cat rtl/engine/files.f rtl/store/files.f | awk '!seen[$$0]++') \
  rtl/asic/clock_gate.sv tb/unit/score_engine_tb.sv
# the device view of the gate passes the clock, so the same bench also shows that the engine
# holds its state whenever it does not request its clock
UNIT_ENGINE_DEVICE_SOURCES := $(subst rtl/asic/clock_gate.sv,rtl/fpga/clock_gate.sv,$(UNIT_ENGINE_SOURCES))

.PHONY: unit-angle unit-store unit-engine unit-engine_device unit-test unit-fault-check

test: unit-test
ci: unit-test

# one bench build, and its copy with the planted fault
define unit_bench
$(UNIT_BUILD)/$(1)/bench: $(3) $(UNIT_COMMON) $(4)
	@mkdir -p $$(@D)
	$$(UNIT_VERILATOR) --Mdir $$(@D) --top-module $(2) -o bench $(3) $$(UNIT_MODEL_SOURCES) \
	  >$$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; rm -f $$@; exit 1; }

$(UNIT_BUILD)/fault/$(1)/bench: $(3) $(UNIT_COMMON) $(4)
	@mkdir -p $$(@D)
	$$(UNIT_VERILATOR) +define+UNIT_FAULT --Mdir $$(@D) --top-module $(2) -o bench $(3) \
	  $$(UNIT_MODEL_SOURCES) >$$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; rm -f $$@; exit 1; }
endef

$(eval $(call unit_bench,angle,angle_generator_tb,$(UNIT_ANGLE_SOURCES),rtl/angle/files.f))
$(eval $(call unit_bench,store,page_store_tb,$(UNIT_STORE_SOURCES),rtl/store/files.f))
$(eval $(call unit_bench,engine,score_engine_tb,$(UNIT_ENGINE_SOURCES),rtl/engine/files.f rtl/store/files.f \
  $(wildcard tests/cases/model/*.txt)))
$(eval $(call unit_bench,engine_device,score_engine_tb,$(UNIT_ENGINE_DEVICE_SOURCES),rtl/engine/files.f \
  rtl/store/files.f $(wildcard tests/cases/model/*.txt)))

# a bench that does not build has no binary, which the run script reports as a failure
unit-angle unit-store unit-engine unit-engine_device: unit-%:
	-@$(MAKE) --no-print-directory $(UNIT_BUILD)/$*/bench
	@tb/unit/run_bench.sh $@ $(UNIT_BUILD)/$*/bench $(UNIT_BUILD)/$*/run.log $(UNIT_TIMEOUT)

# every bench runs even when an earlier one fails, and the totals decide
unit-test:
	@mkdir -p $(UNIT_BUILD)
	@# the benches build side by side first; a failed build shows in its bench's own run below
	@$(MAKE) -k --no-print-directory $(foreach bench,angle store engine engine_device,$(UNIT_BUILD)/$(bench)/bench) \
	  >$(UNIT_BUILD)/build.log 2>&1 || true
	@passed=0; failed=0; \
	for bench in angle store engine engine_device; do \
	  $(MAKE) --no-print-directory unit-$$bench >$(UNIT_BUILD)/unit-$$bench.log 2>&1; \
	  cat $(UNIT_BUILD)/unit-$$bench.log; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_BUILD)/unit-$$bench.log | tail -n 1); \
	  if [ -z "$$line" ]; then echo "unit-$$bench: no summary line"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $${line%% passed*})); \
	  count=$${line#*, }; failed=$$((failed + $${count%% failed})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# passes only when each bench with its planted fault fails more checks than without it
unit-fault-check:
	@mkdir -p $(UNIT_BUILD)
	@$(MAKE) -k --no-print-directory $(foreach bench,angle store engine,$(UNIT_BUILD)/$(bench)/bench $(UNIT_BUILD)/fault/$(bench)/bench) \
	  >$(UNIT_BUILD)/fault_build.log 2>&1 || true
	@status=0; \
	for bench in angle store engine; do \
	  mkdir -p $(UNIT_BUILD)/fault/$$bench; \
	  $(MAKE) --no-print-directory unit-$$bench >/dev/null 2>&1; \
	  $(MAKE) --no-print-directory $(UNIT_BUILD)/fault/$$bench/bench >/dev/null 2>&1; \
	  tb/unit/run_bench.sh fault-$$bench $(UNIT_BUILD)/fault/$$bench/bench $(UNIT_BUILD)/fault/$$bench/run.log \
	    $(UNIT_TIMEOUT) >$(UNIT_BUILD)/fault/$$bench/summary.txt; \
	  clean=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_BUILD)/$$bench/run.log | tail -n 1); \
	  faulty=$$(tail -n 1 $(UNIT_BUILD)/fault/$$bench/summary.txt); \
	  grep '^FAIL' $(UNIT_BUILD)/$$bench/run.log >$(UNIT_BUILD)/fault/$$bench/clean_failures.txt; \
	  first=$$(grep '^FAIL' $(UNIT_BUILD)/fault/$$bench/run.log \
	    | grep -v -x -F -f $(UNIT_BUILD)/fault/$$bench/clean_failures.txt | head -n 1); \
	  clean_failed=$${clean#*, }; clean_failed=$${clean_failed%% failed}; \
	  faulty_failed=$${faulty#*, }; faulty_failed=$${faulty_failed%% failed}; \
	  if [ -n "$$clean" ] && [ -n "$$first" ] && [ "$$faulty_failed" -gt "$$clean_failed" ] 2>/dev/null; then \
	    echo "$$bench: planted fault caught ($$faulty against $$clean), first: $$first"; \
	  else echo "$$bench: planted fault NOT caught ($$faulty against $$clean)"; status=1; fi; \
	done; \
	exit $$status
