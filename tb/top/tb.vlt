`verilator_config

// testbench arithmetic mixes widths on purpose
lint_off -rule WIDTHEXPAND -file "*tb/*"
lint_off -rule WIDTHTRUNC -file "*tb/*"

