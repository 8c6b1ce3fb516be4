MODEL_BUILD := $(BUILD)/model
MURPHI_MODELS := formal/load_protocol.m formal/page_ring.m

.PHONY: model model-fault-check

model:
	@status=0; for m in $(MURPHI_MODELS); do formal/run_model.sh $$m $(MODEL_BUILD) || status=1; done; exit $$status

model-fault-check:
	formal/check_faults.sh formal/faults.tsv $(MODEL_BUILD)/faults

SDRAM_BUILD := $(MODEL_BUILD)/sdram
SDRAM_SOURCES := tb/models/sdram_model.sv tb/models/sdram_model_tb.sv

.PHONY: model-sdram-test model-sdram-fault-check

model-sdram-test:
	@for tool in iverilog vvp verilator; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "error: $$tool not found" >&2; exit 2; }; done
	@mkdir -p $(SDRAM_BUILD)
	iverilog -g2012 -o $(SDRAM_BUILD)/sdram_model_tb.vvp $(SDRAM_SOURCES)
	@timeout 300 vvp -n $(SDRAM_BUILD)/sdram_model_tb.vvp > $(SDRAM_BUILD)/icarus.log 2>&1; \
	  grep -E '^sdram_model_tb: (FAIL|[0-9]+ checks)' $(SDRAM_BUILD)/icarus.log; \
	  grep -q '^sdram_model_tb: PASS$$' $(SDRAM_BUILD)/icarus.log || { echo "icarus: FAIL, see $(SDRAM_BUILD)/icarus.log" >&2; exit 1; }; \
	  echo "icarus: pass"
	verilator --binary --timing -j 2 --top-module sdram_model_tb -Mdir $(SDRAM_BUILD)/verilator -o sdram_model_tb $(SDRAM_SOURCES)
	@timeout 300 $(SDRAM_BUILD)/verilator/sdram_model_tb +verilator+error+limit+100000 > $(SDRAM_BUILD)/verilator.log 2>&1; \
	  grep -E '^sdram_model_tb: (FAIL|[0-9]+ checks)' $(SDRAM_BUILD)/verilator.log; \
	  grep -q '^sdram_model_tb: PASS$$' $(SDRAM_BUILD)/verilator.log || { echo "verilator: FAIL, see $(SDRAM_BUILD)/verilator.log" >&2; exit 1; }; \
	  echo "verilator: pass"

# the testbench must fail on a model whose tRCD check is removed, on one that lets a refresh lapse
# pass and on one that keeps every row without refresh
model-sdram-fault-check:
	@mkdir -p $(SDRAM_BUILD)/fault
	sed -e 's/if (cycle - activate_cycle\[bank\] < RCD)/if (1 == 0)/' tb/models/sdram_model.sv > $(SDRAM_BUILD)/fault/sdram_model.sv
	@! cmp -s tb/models/sdram_model.sv $(SDRAM_BUILD)/fault/sdram_model.sv || { echo "error: the fault does not apply" >&2; exit 2; }
	iverilog -g2012 -o $(SDRAM_BUILD)/fault/sdram_model_tb.vvp $(SDRAM_BUILD)/fault/sdram_model.sv tb/models/sdram_model_tb.sv
	@timeout 300 vvp -n $(SDRAM_BUILD)/fault/sdram_model_tb.vvp > $(SDRAM_BUILD)/fault/icarus.log 2>&1; \
	  if grep -q '^sdram_model_tb: FAIL  tRCD' $(SDRAM_BUILD)/fault/icarus.log; then \
	    echo "sdram fault without tRCD check: caught"; \
	  else echo "sdram fault without tRCD check: FAIL, not caught" >&2; exit 1; fi
	sed -e 's/refresh_lapsed = 1;/refresh_lapsed = 0;/' tb/models/sdram_model.sv > $(SDRAM_BUILD)/fault/lapse_model.sv
	@! cmp -s tb/models/sdram_model.sv $(SDRAM_BUILD)/fault/lapse_model.sv || { echo "error: the fault does not apply" >&2; exit 2; }
	iverilog -g2012 -o $(SDRAM_BUILD)/fault/lapse_tb.vvp $(SDRAM_BUILD)/fault/lapse_model.sv tb/models/sdram_model_tb.sv
	@timeout 300 vvp -n $(SDRAM_BUILD)/fault/lapse_tb.vvp > $(SDRAM_BUILD)/fault/lapse.log 2>&1; \
	  if grep -q '^sdram_model_tb: FAIL  refresh every 12 us' $(SDRAM_BUILD)/fault/lapse.log; then \
	    echo "sdram fault without the refresh rate check: caught"; \
	  else echo "sdram fault without the refresh rate check: FAIL, not caught" >&2; exit 1; fi
	sed -e 's/storage\[c\] = ~storage\[c\];/storage[c] = storage[c];/' tb/models/sdram_model.sv > $(SDRAM_BUILD)/fault/retention_model.sv
	@! cmp -s tb/models/sdram_model.sv $(SDRAM_BUILD)/fault/retention_model.sv || { echo "error: the fault does not apply" >&2; exit 2; }
	iverilog -g2012 -o $(SDRAM_BUILD)/fault/retention_tb.vvp $(SDRAM_BUILD)/fault/retention_model.sv tb/models/sdram_model_tb.sv
	@timeout 300 vvp -n $(SDRAM_BUILD)/fault/retention_tb.vvp > $(SDRAM_BUILD)/fault/retention.log 2>&1; \
	  if grep -q '^sdram_model_tb: FAIL  row lost by the 200 us part' $(SDRAM_BUILD)/fault/retention.log; then \
	    echo "sdram fault without the retention loss: caught"; \
	  else echo "sdram fault without the retention loss: FAIL, not caught" >&2; exit 1; fi

ci: model-sdram-fault-check
