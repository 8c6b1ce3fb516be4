# snoqualmie-attn

Pre-silicon prototype of the rotary query-key score subsystem of an LLM decode accelerator: two score
engines that dequantize 4-bit keys, rotate them at their position, dot them with eight rotated queries
and keep an online softmax, with angle recurrence generators, SECDED page stores, an SDRAM memory path
and a gigabit Ethernet host port. The RTL is SystemVerilog written as silicon will have it and is
mapped onto an LFE5U-85F-7BG554C at a 40 MHz core clock, with the external interfaces at full rate.

The specification is in `doc/` (start at `doc/overview.rst`; ports, registers and packets are in
`doc/interface.rst`).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | subsystem RTL by unit, wrapper views in `rtl/asic` (silicon) and `rtl/fpga` (device) |
| `model/` | bit-exact C++ model with a double-precision reference and a DPI-C interface |
| `formal/` | Murphi models of the load protocol and the page ring |
| `tb/` | top-level testbench and its PHY, SDRAM and FT232H models |
| `flow/` | synthesis, place-and-route and pin constraints for the device |
| `tests/` | model tests, test inputs (`tests/cases`) |
| `runs/` | records of the runs that decided something |
| `doc/` | specification |

## Build and test

The test command, run by `.ci/run`, is

    make ci

It lints the RTL, runs the model tests and the top-level testbench, synthesizes the whole design
for the device and packs it. Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi models of the protocols (needs the Debian package rumur) |
| `make refmodel-full` | the bit-exact model over a full 32,768-key context against the reference |
| `make tb-long` | full-length Verilator runs with the rates |
| `make release` | place-and-route on the committed seed and three others, timing reports and bitstream |

`build/` holds every output and is never committed.

## Status

Figures below name the commit and the run that produced them. Runs outside CI are recorded under
`runs/`.

| Requirement or target | State | Figure | Commit, run |
|---|---|---|---|
| bit-exact model, bounds fixed before the score-path RTL | met | angle error 3.56e-4 rad (bound 6.0e-4), score 1.49e-2 log2 (3.0e-2), maximum 9.67e-3 (2.0e-2), sum 2.59e-3 relative (5.0e-3), 144 steps of 32,768 keys | 08e1995, `make refmodel-full` |
| protocols model-checked | met, alongside the RTL rather than before it; the rules the models decided were applied to the RTL afterwards | load protocol 3,108,868 states in 62 s, page ring 203,328 states in 56 s, seven planted faults caught | 42090ed, `runs/2026-12-21-murphi.md` |
| RTL matches the model bit for bit | met in simulation | unit benches: angle generator 30,508 checks, page store 419, score engine 2,961 with each clock-gate view; top level 27 of 27 CI runs | ef890f1, `make unit-test`, `make tb-top` |
| a key cache loaded over Ethernet, scored by both engines, results back over Ethernet | met in simulation | every STEP_RESULT word compared with the model | ef890f1, `make tb-top` |
| each domain's reset alone in mid-traffic, first access after it | met in simulation | reset_core, reset_sdram, reset_rx, reset_tx, reset_usb pass | ef890f1, `make tb-top` |
| 5.0 M keys/s with a full gigabit load, SDRAM under 350 MB/s | met on a full context, missed by 0.03% on growing decode | full 32,768-key context with full-rate loads: 5.0000 M keys/s, SDRAM 291.0 MB/s (58.2% of 500); decode with the key count growing by one a step: 4.9985 M keys/s, SDRAM 176.4 MB/s | ef890f1, `make tb-long`, `runs/2026-12-21-long.md` |
| device fits, 100 pins on their banks, LVCMOS33 | met | 38,589 LUT cells, 28,809 flip-flops, 131 of 208 DP16KD, 130 of 156 MULT18X18D, 100 I/O | db231cb, `make flow-pack-check` |
| core_clk 40 MHz on the device | met on one seed | 69.42 MHz, hold +0.237 ns | 79eba65, `runs/2026-12-21-pnr-1` |
| rx_clk, tx_clk 125 MHz on the device | met on one seed | 188.15 and 130.92 MHz | 79eba65, `runs/2026-12-21-pnr-1` |
| sdram_clk 125 MHz on the device | not met | 106.75 MHz (-1.368 ns); the failing path was changed in 8a175c4 and not yet rerouted | 79eba65, `runs/2026-12-21-pnr-1` |
| every clock on the committed seed and one of three others | not met | only seed 1 routed | |
| each unit alone, out of context, a third faster than its clock | met except the memory path's sdram_clk | score engine with its generator 75.6 MHz, angle generator 87.8, page store 115.6, host port core 78.2 / rx 184.5 / tx 180.2, trace 61.6 / usb 224.9, memory path core 80.5 against 53.3 MHz; memory path sdram_clk 139.2 MHz against 166.7 | unit commits 15a7500, d3350db, c95e9fc, c8e2b75; memory path at 0f19189, not remeasured after 8a175c4 |
| clock crossings bounded in the routed delays | met on one seed | largest 2.09 ns against 8 ns | 79eba65, `runs/2026-12-21-pnr-1` |
| CI from a fresh clone with an empty HOME | met | `bash .ci/run` passed in 11 minutes; three RTL faults and one constraint fault planted, each caught by its check | ef890f1 |
| the testbench covers 90% of the RTL's lines | met | 93.4% of 2,725 line coverage points, lowest the trace unit at 54% to 75% | ef890f1, `make tb-coverage`, `runs/2026-12-21-coverage.md` |
| a short four-state run shows no unknown control output after reset | met | every output pad 0 or 1 from the second edge after its domain's reset release, 241,727 checks (found and fixed an unknown USB data bus) | a851609, `make top-four-state` |
| the smoke test passes on the synthesized netlist | not run | `make tb-netlist-smoke` exists; the Verilator build of the 57,532-cell netlist had not finished after 20 minutes | |

## Known issues

1. sdram_clk missed 125 MHz in the only completed full place-and-route (106.75 MHz). The path that
   failed, the bridge FIFO's write-side arithmetic, was restructured afterwards; the full design has
   not been routed since, so the fix is unconfirmed on the device.
2. Routing the full design with router1 took about an hour, because the unconstrained placer
   interleaved the two engines across the die. A floorplan of multipliers and block RAMs by unit is in
   the flow (`flow/floorplan.py`); its first routed run was not finished when this status was written.
3. Only seed 1 has been routed. The release criterion of the committed seed and one of three others,
   all four reported, is open.
4. Query rotation takes 265 cycles of the angle generator against the 256 that would hide it behind a
   16-key step, and a queue slot frees only when its result has left, so steps shorter than about 40
   keys back to back do not reach 16 cycles a key (31.8 cycles a key measured for steps of 1 to 33
   keys in the engine unit bench). Steps of 40 keys or more run at exactly 16 cycles a key.
5. The decode run with a key count growing by one a step measured 4.9985 M keys/s against 5.0 M keys/s.
   The rate is taken from result arrival at the host, which is good to about 0.1%, so the shortfall is
   not proven, but the test stays a failure.
6. The SDRAM, RGMII and FT232H interface budgets rest on assumed figures (marked in each chapter): the
   IS42S32160F AC table beyond tAC and the ECP5 generic I/O figures were not available. The
   testbench's pad delays are the memory path budget's assumed 3.5 ns out and 0.9 ns in.
7. The smoke test has not been run on the synthesized netlist: its Verilator build takes over 20
   minutes and did not finish in this session, and the models of MULT18X18D, IDDRX1F, ODDRX1F and
   DELAYG in `flow/netlist_cells.sv` have only been checked on a small test top. The four-state Icarus run compiles copies
   of four engine files rewritten by `tools/icarus_sources.py` into equivalent forms, because Icarus 13
   rejects named struct patterns, field selects of array elements outside a process and a genvar in a
   port expression; the RTL itself could be written in those forms instead. Four-state runs exist for the trace unit (`make trace-four-state`).
8. The device view of the clock gate passes the clock, because nextpnr does not time through a DCCA.
   The engines and trace capture therefore run ungated on the device. The engine bench passes with
   both gate views.
9. Multipliers: 130 of 156 (47 per engine, 18 per angle generator) against 116 estimated, because the
   score scaling and softmax take 7 per engine and the seed evaluator builds its phase multiply from 3.
   Block RAMs: 4 per angle generator against 1.
10. The trace unit's bench was written by the same author as the unit. No top-level trace test exists.
11. No independent unit bench exists for the host port and the memory path; they are tested through the
    top-level testbench.
12. The host port does not check UDP checksums of requests and supports 1000 Mb/s only.
13. The memory path alone reaches 139.2 MHz on sdram_clk out of context, short of the 166.7 MHz that
    leaves a third of margin. The remaining limit is the block RAM's clock-to-output into the bridge
    FIFO's first register, which the device's output register would remove.
14. CI runs the top-level tests with the PHY reset pin ignored, except `smoke_phy_reset`, because the
    port holds the PHY in reset for 13.1 ms.
