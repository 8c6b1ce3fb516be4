# The asynchronous inputs and outputs of a routed run are checked against the table of doc/crossings.rst by
# tools/timing_report.py. This test runs that check on an excerpt of seed 1's route and on two copies cut
# from the same route: one in which trigger_in[1] enters a capture flop instead of its synchronizer, and
# one with the USB writer that route had, in which usb_txe_n reaches the writer's flops through LUTs.
# tests/cases/flow/crossings_cases.py adds two copies with a LUT into a capture flop: one fed by the
# reset pad and a PLL lock, which must fail on both sources, and one fed by a PLL clock output, which
# must fail as a source of its own.
CROSSINGS_CASE := tests/cases/flow/crossings
CROSSINGS_BUILD := $(BUILD)/crossings

.PHONY: crossings-check-test

crossings-check-test:
	@mkdir -p $(CROSSINGS_BUILD); \
	check() { python3 tools/timing_report.py --async-only --log $(CROSSINGS_CASE)/nextpnr.log \
	  --report $(CROSSINGS_CASE)/$$1 --routed $(CROSSINGS_CASE)/$$2; }; \
	if check report.json routed.json > $(CROSSINGS_BUILD)/good.txt 2>&1; then \
	  echo "crossings good excerpt: passes"; \
	else echo "crossings good excerpt: FAILS"; cat $(CROSSINGS_BUILD)/good.txt; exit 1; fi; \
	planted() { \
	  if check $$1 $$2 > $(CROSSINGS_BUILD)/planted_$$2.txt 2>&1; then \
	    echo "crossings planted $$2: NOT caught"; cat $(CROSSINGS_BUILD)/planted_$$2.txt; return 1; \
	  elif grep -q "input $$3 ([a-z ]*) ends in $$4" $(CROSSINGS_BUILD)/planted_$$2.txt; then \
	    echo "crossings planted $$2: caught ($$(grep -m1 "ends in $$4" $(CROSSINGS_BUILD)/planted_$$2.txt | sed 's/^ *//'))"; \
	  else echo "crossings planted $$2: failed for another reason"; cat $(CROSSINGS_BUILD)/planted_$$2.txt; return 1; fi; }; \
	planted report.json routed_unsynchronized.json 'trigger_in\[1\]' subsystem.trace.capture && \
	planted report_txe_fabric.json routed_txe_fabric.json usb_txe_n subsystem.trace.writer || exit 1; \
	python3 tests/cases/flow/crossings_cases.py $(CROSSINGS_CASE) $(CROSSINGS_BUILD) || exit 1; \
	lut() { \
	  if python3 tools/timing_report.py --async-only --log $(CROSSINGS_CASE)/nextpnr.log \
	    --report $(CROSSINGS_BUILD)/report_$$1.json --routed $(CROSSINGS_BUILD)/routed_$$1.json \
	    > $(CROSSINGS_BUILD)/planted_$$1.txt 2>&1; then \
	    echo "crossings planted $$1: NOT caught"; cat $(CROSSINGS_BUILD)/planted_$$1.txt; return 1; \
	  elif grep -q "$$2" $(CROSSINGS_BUILD)/planted_$$1.txt; then echo "crossings planted $$1: caught ($$2)"; \
	  else echo "crossings planted $$1: failed for another reason"; cat $(CROSSINGS_BUILD)/planted_$$1.txt; return 1; fi; }; \
	lut button_lock 'input reset_button_n (reset button) ends in subsystem.trace.capture' && \
	lut pll_clock 'input subsystem.trace.capture.planted_LUT4_Z (other) into subsystem.trace.capture is not listed'

ci: crossings-check-test

# The hold check of tools/timing_report.py on an excerpt of seed 1's route (tests/cases/flow/hold) and on
# five copies planted by tests/cases/flow/hold_cases.py, each of which must fail with its own message.
HOLD_CASE := tests/cases/flow/hold
HOLD_BUILD := $(BUILD)/hold_check

.PHONY: hold-check-test

hold-check-test:
	@rm -rf $(HOLD_BUILD); mkdir -p $(HOLD_BUILD); \
	python3 tests/cases/flow/hold_cases.py plant $(HOLD_CASE) $(HOLD_BUILD) || exit 1; \
	check() { python3 tools/timing_report.py --hold-only --report $$1 --routed $$2 > $(HOLD_BUILD)/$$3.txt 2>&1; }; \
	if check $(HOLD_CASE)/report.json $(HOLD_CASE)/routed.json good && \
	  grep -qx "hold checked on 15 register endpoints" $(HOLD_BUILD)/good.txt; then \
	  echo "hold good excerpt: passes on 15 endpoints"; \
	else echo "hold good excerpt: FAILS"; cat $(HOLD_BUILD)/good.txt; exit 1; fi; \
	planted() { \
	  if check $$1 $$2 $$3; then echo "hold planted $$3: NOT caught"; cat $(HOLD_BUILD)/$$3.txt; return 1; \
	  elif grep -qF -- "$$4" $(HOLD_BUILD)/$$3.txt; then echo "hold planted $$3: caught ($$4)"; \
	  else echo "hold planted $$3: failed for another reason"; cat $(HOLD_BUILD)/$$3.txt; return 1; fi; }; \
	planted $(HOLD_BUILD)/report_violation.json $(HOLD_CASE)/routed.json violation \
	  "clock core_clk hold slack -0.045 ns" && \
	planted $(HOLD_BUILD)/report_missing.json $(HOLD_CASE)/routed.json missing \
	  "memory.0.0.WEA (core_clk) has no arrival in the report" && \
	planted $(HOLD_CASE)/report.json $(HOLD_BUILD)/routed_untimed.json untimed \
	  "write_address_TRELLIS_FF_Q_13.Q reaches a port that nextpnr does not time" && \
	planted $(HOLD_CASE)/report.json $(HOLD_BUILD)/routed_mult_clock.json mult_clock \
	  "registers on CLK1, which nextpnr times as CLK0" && \
	planted $(HOLD_CASE)/report.json $(HOLD_BUILD)/routed_unknown_cell.json unknown_cell \
	  "no timing classes for cell type ALU54B"

ci: hold-check-test
