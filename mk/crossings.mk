# The asynchronous inputs and outputs of a routed run are checked against the table of doc/crossings.rst by
# tools/timing_report.py. This test runs that check on an excerpt of a seed 1 route, which must pass, and
# tests/cases/flow/crossings_cases.py then fails it on planted copies and on copies of the table with one
# row left out. The excerpt holds what the check reads of the route, and the first line of the log and the
# creator field of each JSON file name the run it was cut from. After a change to the design or the table,
# cut it again from a new route of make flow-pnr with
#   python3 tools/crossings_excerpt.py --log $(BUILD)/flow/seed_1/nextpnr.log --report $(BUILD)/flow/seed_1/report.json \
#     --routed $(BUILD)/flow/seed_1/routed.json --output tests/cases/flow/crossings
# which fails unless the check gives the same result on the excerpt as on the whole route.
# The *_txe_fabric files come from an older route, in which usb_txe_n reached the USB writer's flops through
# LUTs. They were cut the same way with --suffix _txe_fabric --leave-out 'sdram_dq[*]', because the SDRAM DQ
# enable of that route was still driven from the fabric.
CROSSINGS_CASE := tests/cases/flow/crossings
CROSSINGS_BUILD := $(BUILD)/crossings

.PHONY: crossings-check-test

crossings-check-test:
	@rm -rf $(CROSSINGS_BUILD); mkdir -p $(CROSSINGS_BUILD); \
	if python3 tools/timing_report.py --async-only --log $(CROSSINGS_CASE)/nextpnr.log \
	  --report $(CROSSINGS_CASE)/report.json --routed $(CROSSINGS_CASE)/routed.json > $(CROSSINGS_BUILD)/good.txt 2>&1; then \
	  echo "crossings good excerpt: passes"; \
	else echo "crossings good excerpt: FAILS"; cat $(CROSSINGS_BUILD)/good.txt; exit 1; fi; \
	python3 tests/cases/flow/crossings_cases.py $(CROSSINGS_CASE) $(CROSSINGS_BUILD)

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
