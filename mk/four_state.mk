FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_TIMEOUT ?= 600
FOUR_STATE_LISTS := rtl/common/files.f rtl/asic/files.f rtl/store/files.f rtl/angle/files.f rtl/engine/files.f \
  rtl/mem/files.f rtl/host/files.f rtl/trace/files.f rtl/performance/files.f rtl/top/files.f

.PHONY: top-four-state

# the sources as written, each once
$(FOUR_STATE_BUILD)/files.f: $(FOUR_STATE_LISTS) $(shell cat $(FOUR_STATE_LISTS) 2>/dev/null)
	@mkdir -p $(@D)
	cat $(FOUR_STATE_LISTS) | awk 'NF && !seen[$$0]++' > $@

$(FOUR_STATE_BUILD)/bench.vvp: $(FOUR_STATE_BUILD)/files.f tb/top/four_state_tb.sv mk/four_state.mk
	iverilog -g2012 -o $@ -s four_state_tb -f $(FOUR_STATE_BUILD)/files.f tb/top/four_state_tb.sv \
	  >$(@D)/build.log 2>&1 || { grep -v '^.*: sorry: constant selects' $(@D)/build.log | tail -n 30; rm -f $@; exit 1; }

# every output pad known from the second edge after its domain's reset release
top-four-state: $(FOUR_STATE_BUILD)/bench.vvp
	@timeout $(FOUR_STATE_TIMEOUT) vvp -n $< $(FOUR_STATE_PLUSARGS) >$(FOUR_STATE_BUILD)/run.log 2>&1; status=$$?; \
	grep -E '^(FAIL|[a-z_]+: )' $(FOUR_STATE_BUILD)/run.log | head -n 40; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FOUR_STATE_BUILD)/run.log | tail -n 1); \
	echo "top-four-state: $${summary:-no summary line}, see $(FOUR_STATE_BUILD)/run.log"; \
	[ $$status -eq 0 ] && [ -n "$$summary" ] && [ "$${summary#*, }" = "0 failed" ]

ci: top-four-state
release-parts: top-four-state
