# Line coverage of the top-level CI list at ef890f1

`make tb-coverage` rebuilt the top-level testbench with Verilator's line coverage, ran the 27 runs of
`tests/cases/top/ci.txt` (seed 1, all passed) and summed Verilator's line coverage points (one per block of
statements) of the files under `rtl/` with `tb/top/coverage_summary.py`.

```
line coverage 93.4% of 2725 lines under rtl/, target 90%
```

The lowest files are the trace unit's, because the CI list arms no capture; the trace unit's own
bench covers it separately and is not included in this figure.

| File | Points covered |
|---|---|
| rtl/trace/trace_registers.sv | 54.4% (43 of 79) |
| rtl/trace/trace_capture.sv | 55.6% (84 of 151) |
| rtl/trace/trace_drain.sv | 56.8% (42 of 74) |
| rtl/trace/trace_usb_writer.sv | 75.0% (45 of 60) |
| rtl/host/host_registers.sv | 93.4% (57 of 61) |
| rtl/host/command_processor.sv | 93.5% (260 of 278) |
| rtl/host/mac_transmit.sv | 96.6% (86 of 89) |
| rtl/host/mac_receive.sv | 97.0% (65 of 67) |
| rtl/host/reply_builder.sv | 99.3% (139 of 140) |
| rtl/mem/sdram_controller.sv | 99.7% (312 of 313) |
| rtl/engine/score_engine.sv | 99.7% (345 of 346) |
| rtl/asic/io_in_reg.sv | 100.0% (1 of 1) |

Not measured: branch or toggle coverage, the device views under `rtl/fpga`, and the long runs.
