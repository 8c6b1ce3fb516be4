# Memory path out of context on seeds 1 to 3

The memory path alone, synthesized and routed out of context with core_clk at 53.3 MHz and sdram_clk
at 166.7 MHz, missed sdram_clk on seed 3. The run before the fix used the commands of `make mem-ooc`
at 4d8519b with `--seed` added for each seed. The run after it is `make BUILD=build/rtl-keycache -j3
mem-ooc`, which now routes seeds 1, 2 and 3 side by side and fails unless each meets both clocks. The
tree after the fix also holds the key cache loss marking of the page DMA and the performance counter
outputs of the memory path, both outside the sdram_clk path below.

## Cause

The longest sdram_clk path of seed 3 ran from a bit of the SDRAM controller's `current_left` through
six LUTs into a `bank_closing` flop, 6.01 ns against 6.00 ns:

```
Info:   clk-to-q  0.46  0.46 Source controller.closing_bank_LUT4_Z_1_B_..._TRELLIS_FF_Q_2.Q
Info:      logic  0.21  5.89 Source controller.closing_bank_LUT4_Z_D_..._LUT4_Z.F
Info:      setup  0.00  6.01 Source controller.closing_bank_LUT4_Z_1_D_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 4.30 ns routing
ERROR: Max frequency for clock 'sdram_clk': 166.44 MHz (FAIL at 166.72 MHz)
```

The cell names come from synthesis, so the registers were found from the netlist. The source is a
bit of a 9-bit down counter of the issue block whose flops have an enable and a carry chain in front
of them, whose first LUT tests four bits for zero, and the sink feeds the precharge selection. That
is the `current_left == 9'd1` test of a READ or WRITE issue, which sets `bank_closing` of the current
bank behind the bank decode.

## Fix

`current_final` holds `current_left == 1` in a flop. It is loaded with `next_words == 1` when a
command starts and with `current_left == 2` at every READ or WRITE, the two places where
`current_left` changes, so it equals the test in every cycle and the behaviour is unchanged. The page
end and the write completion use it. `make equiv-check` proves the controller equal to its reference
with 616 points proven and none unproven, after the reference was given a kept wire of the same name
equal to `current_left == 9'd1`, which the proof pairs with the new flop. Without that wire the
induction leaves `bank_closing`, `current_active` and `write_done_pipe[0]` unproven, because the new
flop's value in the first step is free.

## Figures

Routed Fmax in MHz, the second pair of figures in each nextpnr log:

| Seed | sdram_clk before | sdram_clk after | core_clk before | core_clk after |
|------|------------------|-----------------|-----------------|----------------|
| 1    | 170.59           | 169.58          | 113.31          | 112.31         |
| 2    | 177.46           | 176.83          | 111.97          | 107.93         |
| 3    | 166.44 (fails)   | 175.13          | 113.42          | 106.87         |

The longest sdram_clk path of seed 3 after the fix is 5.71 ns in the start decision of the controller
(`start_command`, six LUTs, 1.71 ns logic and 4.00 ns routing). The check was also run with
`MEM_SEEDS=3 MEM_SDRAM_FREQUENCY=185`, where seed 3 gives 175.13 MHz against 185.01 MHz and
`mem-ooc` fails as it should. Seed 4 and the full-chip routes were not run.
