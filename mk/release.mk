# constraint and planted-fault checks, the release target
.PHONY: flow-constraints-check mutation-check release

flow-constraints-check: flow-pins-check
	python3 tools/check_constraints.py flow/constraints/timing.lpf flow/constraints/pins.lpf

ci: flow-constraints-check

# the synthesized netlist packed into the device's cells, which shows that it fits
FLOW_PACKED := $(FLOW_DIR)/packed
flow-pack-check: $(FLOW_PACKED)/pack.ok

$(FLOW_PACKED)/pack.stamp: $(FLOW_DIR)/attn.json flow-force
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ --setting "$(NEXTPNR_VERSION)" $(FLOW_DIR)/attn.json $(FLOW_LPF)

$(FLOW_PACKED)/pack.ok: $(FLOW_PACKED)/pack.stamp
	rm -f $@
	$(FLOW_TOOL_ENV) nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only --json $(FLOW_DIR)/attn.json \
	  $(addprefix --lpf ,$(FLOW_LPF)) -q -l $(FLOW_PACKED)/nextpnr.log > /dev/null 2>&1 \
	  || { tail -n 20 $(FLOW_PACKED)/nextpnr.log; exit 1; }
	grep -A30 "Device utilisation" $(FLOW_PACKED)/nextpnr.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL"
	touch $@

.PHONY: flow-pack-check
ci: flow-lint model-sdram-test tb-top flow-synth flow-pack-check

# every planted fault in tests/mutations.csv must make its check fail
mutation-check:
	MUTATION_LOG_DIR=$(CURDIR)/$(BUILD)/mutation python3 tools/mutate.py run --jobs 4

# each planted RTL fault builds the whole testbench again, so the check runs in the release
release-parts: mutation-check

# full-size runs outside CI, from a clean checkout. The parts run side by side by themselves, so the
# four seeds route together whether or not make was started with -j, and a failing part does not stop
# the others, so that one run reports every result; make still exits non-zero
RELEASE_JOBS ?= 10

.PHONY: release-parts
release:
	$(MAKE) -k -j$(RELEASE_JOBS) release-parts

release-parts: model refmodel-full tb-long tb-coverage flow-seeds flow-pack flow-picture

# the smoke test on the synthesized subsystem
release-parts: tb-netlist-smoke

# the error of the failing step by source, and each unit alone out of context
release-parts: numerics-decompose engine-ooc angle-ooc store-ooc host-ooc trace-ooc mem-ooc
