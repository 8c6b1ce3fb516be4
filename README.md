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

It lints the RTL, runs the model tests, the unit benches and the top-level testbench, checks that
every planted fault is caught, synthesizes the whole design for the device and packs it. Full-size
runs are outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi models of the protocols (needs the Debian package rumur) |
| `make refmodel-full` | the bit-exact model over a full 32,768-key context against the reference |
| `make tb-long` | full-length Verilator runs with the rates |
| `make release` | the model checks, the full-context model run, the long runs, coverage, the four-state run, the netlist smoke test, and place-and-route on the committed seed and three others side by side, each stopped after three hours of nextpnr, with their timing reports, placement picture and bitstream |

`build/` holds every output and is never committed.

## Status

Release 1.0 is the commit tagged `v1.0`. `make release` ran as one command from a clean export of
1c642ed into an empty build folder (`runs/2026-12-21-release-1.0`), and the tagged commit differs from
1c642ed only in documents: this file, `doc/` and `runs/`. Since the tag, 850c638 marks a seed without
a routed result in the seed summary of the timing report and rewords one comment in
`rtl/mem/memory_path.sv`. Figures below name the commit and the run that produced them. Runs outside
CI are recorded under `runs/`.

| Requirement or target | State | Figure | Commit, run |
|---|---|---|---|
| bit-exact model, bounds fixed before the score-path RTL | met | angle error 3.56e-4 rad (bound 6.0e-4), score 1.49e-2 log2 (3.0e-2), maximum 9.67e-3 (2.0e-2), sum 2.59e-3 relative (5.0e-3), 144 steps of 32,768 keys | 1c642ed, `make release` (`make refmodel-full`) |
| protocols model-checked | met, alongside the RTL rather than before it; the rules the models decided were applied to the RTL afterwards | load protocol 3,108,868 states in 59 s, page ring 203,328 states in 53 s; seven planted faults caught at 42090ed (`runs/2026-12-21-murphi.md`) | 1c642ed, `make release` (`make model`) |
| RTL matches the model bit for bit | met in simulation | unit benches 37,173 checks (angle generator 30,688, page store 419, score engine 3,033 with each clock-gate view); top level 35 of 35 CI runs | 1c642ed, `make unit-test`, `make tb-top` in CI |
| the memory path alone against its specification | met in simulation | 2,614,781 checks: every page-store word, the command order, loads, each reset in mid-traffic, latency and bus figures | 1c642ed, `make mem-path-test` in CI |
| a key cache loaded over Ethernet, scored by both engines, results back over Ethernet | met in simulation | every STEP_RESULT word compared with the model | 1c642ed, `make tb-top` |
| each domain's reset alone in mid-traffic, first access after it | met in simulation | reset_core, reset_sdram, reset_rx, reset_tx, reset_usb and trace_usb_reset (USB reset in mid-drain) pass; the memory path bench resets each of its domains in mid-traffic | 1c642ed, `make tb-top`, `make mem-path-test` |
| 5.0 M keys/s with a full gigabit load, SDRAM under 350 MB/s | met in simulation | measured at the engines: 16.0000 cycles a key with no idle cycle at any step boundary, 5.0000 M keys/s for the pair, on a full 32,768-key context with full-rate loads (SDRAM 290.8 MB/s, 58.2% of 500) and on decode with the key count growing by one a step (SDRAM 176.4 MB/s) | 1c642ed, `make release` (`make tb-long`) |
| shortest step at full rate | 16 keys for a step queued behind the running one, 96 keys for steps streamed over the link | short_steps, short_steps_fed pass; below 16 keys, 13 idle cycles at 15 keys | 1c642ed, `make tb-top`, `doc/score_engine.rst` |
| device fits, 100 pins on their banks, LVCMOS33 | met | 39,075 LUT cells (46.7%), 23,177 flip-flops, 853 LUT RAM, 132 of 208 DP16KD, 130 of 156 MULT18X18D, 100 I/O on banks 0, 1, 2, 3 and 6 | 1c642ed, `runs/2026-12-21-release-1.0` |
| every clock, hold too, on the committed seed and one of three others | met on seeds 1 (committed), 2 and 3; seed 4 stopped at the three-hour limit | Fmax core / sdram / rgmii_rxc / tx / usb in MHz against 40 / 125 / 125 / 125 / 60: seed 1 61.14 / 137.34 / 173.31 / 198.29 / 178.09, hold +0.237 ns; seed 2 59.95 / 128.87 / 168.15 / 189.04 / 201.37, hold +0.372 ns; seed 3 56.92 / 138.35 / 173.94 / 192.86 / 195.05, hold +0.372 ns; seed 4 had 12,050 of 177,007 arcs left after 10,232 s of routing | 1c642ed, `runs/2026-12-21-release-1.0` |
| each seed routes in well under two hours | not met | release 1.0: seed 3 4,421 s, seed 1 5,947 s, seed 2 9,725 s, seed 4 stopped at 10,800 s; at 3b997e9: seed 2 3,607 s, seed 1 5,432 s, seed 4 6,278 s, seed 3 stopped at 10,800 s | 1c642ed, `runs/2026-12-21-release-1.0`; 3b997e9, `runs/2026-12-21-pnr-4` |
| each unit alone, out of context, a third faster than its clock | met except the host port's tx_clk on one of three seeds | score engine with its generator 76.1 MHz, angle generator 85.4, page store 104.2, host port core 81.2 / rx 176.2 / tx 181.7 (seed 3: tx 164.8 against 166.7), trace 61.6 / usb 224.9, memory path core 112.7 / sdram 175.2 after its reset register and READ-slot change (113.4 / 185.5 at 74966c9) against 53.3 and 166.7 MHz | engine and store 52b4fef, generator a0d7585, host 2de17db, memory path 850c638 (`make mem-ooc`, default seed), trace c8e2b75 |
| clock crossings bounded in the routed delays | met on seeds 1, 2 and 3 | largest 2.31 ns against 8.0 ns (seed 3); the report fails any crossing above one period of the faster clock | 1c642ed, `runs/2026-12-21-release-1.0` |
| CI from a fresh clone with an empty HOME | met | `bash .ci/run` passed in 10 min 31 s (9 min 52 s at 1c642ed, on a machine shared with two release runs); four planted faults (three RTL, one constraint) each caught, and the planted faults of the unit benches | 850c638 |
| the testbench covers 90% of the RTL's lines | met | 98.4% of 2,848 line coverage points; the lowest unit the angle generator at 96.3% | 1c642ed, `make release` (`make tb-coverage`) |
| a short four-state run shows no unknown control output after reset | met | every output pad 0 or 1 from the second edge after its domain's reset release, 241,727 checks, on the RTL as written | 1c642ed, `make release` (`make top-four-state`) |
| the smoke test passes on the synthesized netlist | met | smoke passes on the 52,071-cell netlist of the subsystem, 491 us simulated | 1c642ed, `make release` (`make tb-netlist-smoke`) |
| the bitstream packs from the committed seed's route | met | 1,273,970 bytes, compressed | 1c642ed, `make release` (`make flow-pack`) |

## Known issues

1. Place-and-route takes 74 minutes to more than three hours a seed, against the aim of well under two
   hours. On the release netlist seed 3 took 4,421 s, seed 1 5,947 s and seed 2 9,725 s, and seed 4 was
   stopped at the three-hour limit with 12,050 of 177,007 arcs left after 10,232 s of routing
   (`runs/2026-12-21-release-1.0`). On 3b997e9 three seeds took 60 to 105 minutes and seed 3 was
   stopped at the limit (`runs/2026-12-21-pnr-4`). Router1 spends most of its time on the last 20,000
   arcs, and router2 stalls at about 12,000 overused wires. The remaining congestion is at the
   multiplier outputs in the multiplier rows, which are 83% used (`runs/2026-12-21-congestion`). Two
   attempts are recorded there: region constraints for the hard blocks, which routed slower in every
   trial, and the multiplier registers and page-store row groups, which brought the seeds from no
   finished route to the times above. Summing the column products in the ALU54B cells next to the
   multipliers has not been tried. The runs shared the machine with simulations and other runs, which
   slows nextpnr.
2. Back-to-back steps of 16 keys run at 16 cycles a key only when the next step is already queued
   behind the running one. Over the link, a step request takes 8.98 us on the wire and the queue holds
   two steps, so a stream of steps sent as results arrive needs about 80 keys a step (96 is the CI
   figure, `short_steps_fed`); a continuous stream of short steps would need a third held step or a
   query upload that does not wait for a free slot. When one load releases both engines, the second
   16-key step of each waits 64 cycles for its first page, because the memory path fills the four
   requested pages one after another.
3. The SDRAM, RGMII and FT232H interface budgets rest on assumed pad, I/O cell and clock-insertion
   figures (marked in each chapter), because the IS42S32160F AC table beyond tAC and the ECP5 generic
   I/O figures were not available, and nextpnr times neither the pads nor the clock trees. The routed
   figures that nextpnr does report at the pads are in the budgets.
4. The netlist smoke test runs the subsystem synthesized alone, not the placed `attn_fpga_top`, with
   zero delay, and its cell models (`flow/netlist_cells.sv`) are checked against the project's own
   reading of the device behaviour, because the Lattice usage guides were not available. The trace
   tests need the RTL hierarchy and do not run on the netlist.
5. The device view of the clock gate passes the clock, because nextpnr does not time through a DCCA
   (`doc/clocks_resets.rst`). The engines and trace capture run ungated on the device.
6. Multipliers: 130 of 156 (47 per engine, 18 per angle generator) against 104 in the requirements'
   estimate, because score scaling and the softmax take 7 per engine and the seed evaluator 5. Block
   RAMs: 4 per angle generator against 1. The host port takes 4,344 logic cells against its estimate
   of 4,000. The 83% use of the multipliers is what still congests the multiplier rows
   (`runs/2026-12-21-congestion`).
7. Out of context the host port's tx_clk path from the crossing's synchronized write pointer through
   `word_ready` to the read-pointer enable reaches 164.8 MHz on seed 3 against 166.7 MHz (seeds 1 and
   2: 181.7, 182.4).
8. The memory path bench does not reach a core reset during a running page read, a full command FIFO,
   illegal command fields, a LOAD_EXPECTED write while a load is in flight, the loss of SDRAM contents
   after a board reset, or varying clock drift and pad delays (`doc/memory_path.rst`). In one of its
   checks Verilator 5.046 dropped a class-handle comparison with `null` from a compound condition, so
   the bench avoids that form.
9. The host port runs at 1000 Mb/s only (`doc/host_port.rst`).
10. CI runs the top-level tests with the PHY reset pin ignored, except `smoke_phy_reset`, because the
    port holds the PHY in reset for 13.1 ms.
11. Parts of the trace specification are open: whether the arm write's own cycle counts in the 8 cycles
    before storing starts (the tests accept either), the latency of a software trigger or a stop, the
    crossing FIFO's content after an abort and the read-back of TRACE_CONTROL bits 0 to 3. A stop during
    arming, a core reset in mid-drain, `trigger_in[0]` as a selected event and wrap-count saturation are
    not reached by the top-level tests.
12. The DP16KD output register and the MULT18X18D register behaviour that the design relies on are
    checked only against the project's own cell models.
13. The rate monitor counts a step as continuing a run only when it was queued 257 cycles before the
    previous step's last key, from a 256-cycle rotation (the generator's is 238), so steps queued 239
    to 256 cycles ahead are not checked. It reaches the engines by instance names that the
    specification does not fix.
14. The line coverage of `rtl/angle/query_rotator.sv` is 85.5% (65 of 76 points), below the 90% that
    the whole RTL meets, and the host registers and command processor are at about 93%.
