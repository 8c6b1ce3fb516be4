`verilator_config

// the generated netlist and the cell models are not held to the rtl lint rules
lint_off -file "*/attn_subsystem.v"
lint_off -file "*flow/netlist_cells.sv"
