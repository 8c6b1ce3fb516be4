FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_TIMEOUT ?= 300
FOUR_STATE_LISTS := rtl/common/files.f rtl/asic/files.f rtl/store/files.f rtl/angle/files.f rtl/engine/files.f \
  rtl/mem/files.f rtl/host/files.f rtl/trace/files.f rtl/performance/files.f rtl/top/files.f
FOUR_STATE_MACROS := sram_sdp sram_sdp_2clk sram_rom multiplier clock_gate
FOUR_STATE_BENCH := tb/top/four_state_cells.v tb/top/four_state_macros.v tb/top/four_state_tb.sv

.PHONY: top-four-state tb-power-up tb-power-up-release

# the silicon view, each source once
$(FOUR_STATE_BUILD)/files.f: $(FOUR_STATE_LISTS) $(shell cat $(FOUR_STATE_LISTS) 2>/dev/null)
	@mkdir -p $(@D)
	cat $(FOUR_STATE_LISTS) | awk 'NF && !seen[$$0]++' > $@

# generic gates with no start values and no flop enables, so that an unknown enable or reset reaches
# the flop through a multiplexer. The macros stay cells for the views of tb/top/four_state_macros.v.
# The hierarchy pass is left out because it gives every instance of a blackbox the port widths of
# one of them.
$(FOUR_STATE_BUILD)/netlist.v: $(FOUR_STATE_BUILD)/files.f mk/four_state.mk
	rm -f $@
	yosys -q -l $(@D)/synth.log -p "read_slang -f $< --top attn_subsystem --ignore-initial \
	  $(addprefix --blackboxed-module ,$(FOUR_STATE_MACROS)); \
	  synth -flatten -noabc -top attn_subsystem -run coarse:check; dffunmap; select -assert-none a:init; \
	  tee -q -o $(@D)/cells.txt stat; write_verilog -noexpr -noattr $@.partial"
	mv $@.partial $@

$(FOUR_STATE_BUILD)/bench.vvp: $(FOUR_STATE_BUILD)/netlist.v $(FOUR_STATE_BENCH) tb/top/four_state_functions.vh
	iverilog -g2012 -Itb/top -o $@ -s four_state_tb $< $(FOUR_STATE_BENCH) >$(@D)/build.log 2>&1 \
	  || { grep -v -E 'Padding|Pruning|expects' $(@D)/build.log | tail -n 30; rm -f $@; exit 1; }

# every pad and macro enable known from the second edge after its domain's reset release
top-four-state: $(FOUR_STATE_BUILD)/bench.vvp
	@timeout $(FOUR_STATE_TIMEOUT) vvp -n $< $(FOUR_STATE_PLUSARGS) >$(FOUR_STATE_BUILD)/run.log 2>&1; status=$$?; \
	grep -E '^(FAIL|[a-z_]+: )' $(FOUR_STATE_BUILD)/run.log | head -n 40; \
	if [ $$status -eq 124 ]; then \
	  progress=$$(grep -E '^simulated [0-9]+ ns$$' $(FOUR_STATE_BUILD)/run.log | tail -n 1); \
	  echo "top-four-state: FAIL, time limit of $(FOUR_STATE_TIMEOUT) s passed, $${progress:-simulated less than 500 ns}"; \
	  exit 1; \
	fi; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FOUR_STATE_BUILD)/run.log | tail -n 1); \
	echo "top-four-state: $${summary:-no summary line}, see $(FOUR_STATE_BUILD)/run.log"; \
	[ $$status -eq 0 ] && [ -n "$$summary" ] && [ "$${summary#*, }" = "0 failed" ]

release-parts: top-four-state

# the silicon view of the top-level testbench with RXC quiet for 20 to 60 us after the core reset,
# one draw of quiet time a run. Every flop starts at one, which leaves each reset synchronizer
# released and the receive side's reset history and frame flags set. A random start is not used,
# because an event-driven simulator applies an asynchronous reset whose source flop starts
# asserted only at the next clock edge, where silicon applies it at once.
define power_up_runs
	@mkdir -p $(TB_BUILD)/$1
	seq $2 | awk '{ print "power_up_" $$1, "power_up_rxc +phy_reset_ignored +verilator+rand+reset+1", \
	  "+power_up_draw=" $$1 }' > $(TB_BUILD)/$1/runs.txt
	@SEED=$(SEED) tb/top/run_tests.sh $(TB_BUILD)/obj/tb_top $(TB_BUILD)/$1/logs $(TB_BUILD)/$1/runs.txt \
	  > $(TB_BUILD)/$1/run.log; status=$$?; grep -v '^PASS' $(TB_BUILD)/$1/run.log | tail -n 40; exit $$status
endef

tb-power-up: tb-build
	$(call power_up_runs,power_up,16)

tb-power-up-release: tb-build
	$(call power_up_runs,power_up_release,1024)

ci: tb-power-up
release-parts: tb-power-up-release
