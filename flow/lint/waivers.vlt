`verilator_config

// device primitives are declared without bodies, all in one file
lint_off -rule DECLFILENAME -file "*flow/ecp5_cells.sv"
lint_off -rule UNUSEDSIGNAL -file "*flow/ecp5_cells.sv"
lint_off -rule UNDRIVEN -file "*flow/ecp5_cells.sv"
lint_off -rule UNUSEDPARAM -file "*flow/ecp5_cells.sv"

// the device gate passes the clock and the gated registers take the enable
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/clock_gate.sv" -match "*enable*"

// the silicon macro has one implementation for both kinds
lint_off -rule UNUSEDPARAM -file "*rtl/asic/sram_sdp.sv" -match "*KIND*"

// on silicon the pad ring provides the receive skew
lint_off -rule UNUSEDPARAM -file "*rtl/asic/input_delay.sv" -match "*DELAY_STEPS*"

// the presence detectors use only the divided clock
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/clock_reset.sv" -match "*divided_phase*"

// unused PLL outputs stay open
lint_off -rule PINMISSING -file "*rtl/top/attn_fpga_top.sv" -match "*missing pin: 'CLKOS*'"
lint_off -rule PINMISSING -file "*rtl/top/attn_fpga_top.sv" -match "*missing pin: 'INTLOCK'"
lint_off -rule PINMISSING -file "*rtl/top/attn_fpga_top.sv" -match "*missing pin: 'REFCLK'"
lint_off -rule PINMISSING -file "*rtl/top/attn_fpga_top.sv" -match "*missing pin: 'CLKINTFB'"

// core_rst_n leaves its reset_sync on a core_clk edge, so a unit may use it as a synchronous or an asynchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/top/attn_subsystem.sv" -match "*core_rst_n*"
