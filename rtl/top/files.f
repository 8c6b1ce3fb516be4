rtl/top/clock_reset.sv
rtl/top/attn_subsystem.sv
