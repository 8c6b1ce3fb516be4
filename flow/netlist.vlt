`verilator_config

// the yosys device library and the generated netlist are not held to the rtl lint rules
lint_off -file "*/ecp5/*"
lint_off -file "*/netlist/attn_subsystem.v"
