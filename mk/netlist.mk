NETLIST_DIR := $(BUILD)/netlist
NETLIST_TOP := attn_subsystem
NETLIST_SOURCES = $(FLOW_UNIT_SOURCES) $(FLOW_SUBSYSTEM)
NETLIST_SYNTH := synth_ecp5 -top $(NETLIST_TOP) -nowidelut
NETLIST_LIBRARY := $(shell yosys-config --datdir)/ecp5
NETLIST_CELLS := $(NETLIST_LIBRARY)/cells_sim.v flow/netlist_cells.sv

.PHONY: tb-netlist-smoke tb-netlist-build

# the subsystem alone, with the device views, as the testbench instantiates it
$(NETLIST_DIR)/$(NETLIST_TOP).v: $(FLOW_LISTS) $(NETLIST_SOURCES) $(FLOW_MEMORIES)
	mkdir -p $(@D)
	rm -f $@
	yosys -q -l $(NETLIST_DIR)/synth.log -p "read_slang $(NETLIST_SOURCES) --top $(NETLIST_TOP); \
	  $(NETLIST_SYNTH); write_verilog -noattr $@.partial; tee -q -o $(NETLIST_DIR)/utilization.txt stat"
	mv $@.partial $@

# the yosys library is read in place, once, without its nested includes, and
# its specify blocks are dropped because the run is zero delay. The flattened
# netlist shows false loops through bits of one vector, which verilator settles
# by iteration, and reports as an error where they do not converge.
$(NETLIST_DIR)/obj/tb_top: $(NETLIST_DIR)/$(NETLIST_TOP).v flow/netlist_cells.sv flow/netlist.vlt $(TB_SOURCES) \
    $(TB_HEADERS) $(TB_MODEL) tb/top/tb.vlt
	test -f $(NETLIST_LIBRARY)/cells_sim.v
	verilator $(TB_VERILATOR_FLAGS) -j 3 -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-UNOPTFLAT -Mdir $(NETLIST_DIR)/obj -o tb_top -I$(NETLIST_LIBRARY) +define+NO_INCLUDES \
	  tb/top/tb.vlt flow/netlist.vlt $(NETLIST_CELLS) $(NETLIST_DIR)/$(NETLIST_TOP).v $(TB_SOURCES) $(TB_MODEL) \
	  > $(NETLIST_DIR)/verilator.log 2>&1 || { tail -n 40 $(NETLIST_DIR)/verilator.log; exit 1; }

tb-netlist-build: $(NETLIST_DIR)/obj/tb_top

tb-netlist-smoke: $(NETLIST_DIR)/obj/tb_top
	SEED=$(SEED) TB_JOBS=1 tb/top/run_tests.sh $< $(NETLIST_DIR)/logs $(TB_LISTS) smoke

release: tb-netlist-smoke
