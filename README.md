# snoqualmie-attn

Pre-silicon prototype of the rotary query-key score subsystem of an LLM decode accelerator: two score
engines that dequantize 4-bit keys, rotate them at their position, dot them with eight rotated queries
and keep an online softmax, with causal and sliding-window masking by key position, angle recurrence
generators, SECDED page stores, an SDRAM memory path and a gigabit Ethernet host port. The RTL is
SystemVerilog written as silicon will have it and is mapped onto an LFE5U-85F-7BG554C at a 40 MHz core
clock, with the external interfaces at full rate.

The specification is in `doc/` (start at `doc/overview.rst`; ports, registers and packets are in
`doc/interface.rst`). The host side is `libattnhost.a`, a C library (C++17 and POSIX sockets only, no
other package) that keeps the load, acknowledgement, resend and tag rules of `doc/protocol.rst`, and
`attnctl`, which brings a board up, loads key caches, runs workloads, compares their results with the
bit-exact model and takes traces (`doc/host_software.rst`, `doc/user_guide.rst`,
`doc/trace_host.rst`). Both also run against the top-level testbench through a UDP bridge
(`doc/cosimulation.rst`). `attn_capture` (`host/capture`) reads the FT232H on a board in synchronous
FIFO mode and writes the stream that `attnctl trace decode` takes. Neither the host software nor the
capture program has been run against a board.

The capture program needs the Debian package libftdi1-dev, found through pkg-config. The FT232H's
synchronous 245 FIFO mode needs a user-space USB driver that sets the chip's bit mode, and libftdi is
the open one in Debian. `.ci/run` installs both packages when they are missing, and the build stops with
a message naming the package when either is absent.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | subsystem RTL by unit, wrapper views in `rtl/asic` (silicon) and `rtl/fpga` (device) |
| `model/` | bit-exact C++ model with a double-precision reference and a DPI-C interface |
| `host/` | host library (`host/include/attn_host.h`, generated `attn_registers.h`), `attnctl` and the capture program (`host/capture`) |
| `formal/` | Murphi models of the load protocol and the page ring |
| `tb/` | top-level testbench with its UDP bridge, its PHY, SDRAM and FT232H models, and the device-top testbench (`tb/device`) |
| `flow/` | synthesis, place-and-route and pin constraints for the device |
| `tests/` | model tests, host software tests (`tests/host`), test inputs (`tests/cases`) |
| `tools/` | generators and checks, the register map's one definition (`tools/register_map.json`) |
| `runs/` | records of the runs that decided something |
| `doc/` | specification |

## Build and test

The test command, run by `.ci/run`, is

    make ci

It lints the RTL, runs the model tests, the unit benches (the memory path's also across clock phases and
pad delays) and the top-level testbench, checks that
every planted fault is caught except those that rebuild the whole testbench or device top, which
`make release` checks, proves the two modules rewritten for timing equal to the modules
they replace (`make equiv-check`), checks the register map against the RTL, the C header and the
chapters' tables, checks the crossing classification and the hold check on route excerpts, builds and
tests the host library and tools (unit tests, a fake board, co-simulated loads, steps, resume and trace,
resets and key cache losses under the library, `.npy` import, and the user guide's sessions), builds the capture program and tests its stream handling, simulates the
device top with its PLLs and pads, synthesizes the whole design for the device, checks that the
place-and-route script binds its hard blocks, and packs it. Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi models of the protocols (needs the Debian package rumur) |
| `make refmodel-full` | the bit-exact model over a full 32,768-key context against the reference, with steps that a few keys dominate and the failing step of release 1.3 |
| `make numerics-decompose` | the error of a step split by source, each source made exact in turn |
| `make tb-long` | full-length Verilator runs with the rates |
| `make host-software-release` | a full 32,768-key context of both heads loaded through the library and decode steps sent by it, in co-simulation, with loads beside them |
| `make host-import-full` | a full 32,768-token context of both heads imported from float16 `.npy` arrays, loaded and stepped through the library in co-simulation, compared with the model bit for bit and with the reference, and the counters compared with the run |
| `make release` | (needs rumur) the model checks, the full-context model run, the long runs, the host software's full-context run, coverage, the four-state run, the netlist smoke test, and place-and-route on the committed seed and three others, each stopped after three hours of nextpnr, with their timing reports, the crossing classification, the device-top smoke test on the committed seed's routed netlist, placement picture and bitstream, the error decomposition, every unit out of context (the memory path on seeds 1 to 3), the RTL mutations of `tests/mutations.csv` and the device top's planted pad faults, the last two moved out of CI because each fault rebuilds the whole testbench or device top. It starts its parts side by side by itself (`RELEASE_JOBS`, 10 by default) and runs every part even when one fails, exiting non-zero if any did |

`build/` holds every output and is never committed.

## Status

Release 1.10 is the RTL and flow of dca97a8. It mends two faults of release 1.9 (`doc/design_review.rst`,
rows L1 and L2, with L3 and L4 from the review of the mends). A STATUS reply, a LOAD_ACK sent at once and
a read of LOAD_ACKNOWLEDGED, LOAD_EXPECTED or RESET_COUNT carry the values of the cycle in which the reply
builder takes them, so a reply that waits behind engine results no longer carries load sequences below
those of a LOAD_ACK sent ahead of it (VERSION 1.4.4). The SDRAM controller takes its command decision and
start from registered flags, and the memory path out of context meets 166.7 MHz on sdram_clk on seeds 1 to
3. `make release` in a fresh clone of dca97a8 (`runs/2026-12-26-release-1.10`) met every clock and hold
on all four seeds, packed the bitstream and passed every part except the four-state run, which is still
not met (known issue 25). The commits after dca97a8 change only documents, the run record and a comment
in a test. No ECO or metal-change scripts exist; every result comes from a full place-and-route.

The earlier releases and their run records are listed below. The release commits are named here rather
than by tag, because a clone need not carry tags.

| Release | Commit | Changes (`doc/design_review.rst` rows) | Record |
|---|---|---|---|
| 1.9 | 99d8d74 | a load that an sdram reset or a PLL B lock loss drops before any WRITE no longer sets STEP_RESULT bit 5 (K1 to K3) | `runs/2026-12-24-release-1.9` |
| 1.8 | a7cb10f, test fix 1ddaa23 | SDRAM word counters at an sdram reset, reply headers from one copy of the address registers, the probe group of a capture's arm (H1 to H3, J1 to J4) | `runs/2026-12-24-release-1.8` |
| 1.7 | f7723da, bench fixes 7c751c9 | STATUS after the results it counts, the transmit crossing emptied by a core reset, the probe's address pairing, the DQ enable in each pin's I/O cell, SDRAM pads without reset, the board reset held from power-up (F1 to F6, G1 to G9) | `runs/2026-12-24-release-1.7` |
| 1.6 | not closed, seed 2 missed sdram_clk | key cache poisoning and RESET_COUNT, counters, SDRAM retention model (D16 to D37) | `runs/2026-12-23-release-1.6` |
| 1.5 | 8f7f709, reports of de5bdef | trace drain completion, steps before their constants rejected, the key cache flag, the host library's reset rules (D1 to D15) | `runs/2026-12-23-release-1.5` |
| 1.4 | c0b1167, reports of b7a11d0 | CORDIC rotation constants, wider recurrence, USB writer, capture program, single-thread routes | `runs/2026-12-23-release-1.4` |
| 1.3 | b5c2d50 | host software, co-simulation bridge, masked full-context long runs, device-top simulation | `runs/2026-12-22-release-1.3` |
| 1.2 | e859218, recorded in 28efd6b | `word_ready` of the transmit MAC from two registers, `make equiv-check` | `runs/2026-12-22-release-1.2` |
| 1.1 | e6c3dce, recorded in 6ca4bf7 | masking by key position, hard-block bindings | `runs/2026-12-22-release-1.1` |
| 1.0 | 1c642ed, recorded in e919b63 | first release | `runs/2026-12-21-release-1.0` |

Figures below name the commit and the run that produced them.

| Requirement or target | State | Figure | Commit, run |
|---|---|---|---|
| bit-exact model, bounds fixed before the score-path RTL | met | angle error 1.95e-5 rad (bound 6.0e-4), magnitude 1.98e-5 (6.0e-4), score 5.93e-3 log2 (3.0e-2), maximum 2.65e-3 (2.0e-2), sum 1.53e-3 relative (5.0e-3) over 144 steps of 32,768 keys; 48 masked steps at most 5.21e-3, 1.17e-3 and 6.74e-4; the angle and magnitude also within their analytical ceiling of 2.9e-5; release 1.3 gave 3.56e-4, 3.95e-4, 1.49e-2, 9.67e-3 and 2.59e-3 | 8f7f709, `make refmodel-full` (`runs/2026-12-23-release-1.5`), equal to c0b1167's, because the arithmetic did not change |
| every reference bound on steps that a few keys dominate | met | 72 dominated steps (random fp16 scales, two sink and two recent keys, heads of eightfold different amplitude, masked and unmasked, three schedules, both pairings) at most score 3.47e-3, maximum 9.51e-4, sum 2.82e-4, where the arithmetic of release 1.3 leaves a bound on all 18 runs of them; the step that failed in release 1.3, sum 5.765e-3, now 1.156e-3 in the model and in `long_mask_causal` | c0b1167 and 8f7f709, `make refmodel-full`, `make tb-long` (`runs/2026-12-23-release-1.5`) |
| protocols model-checked | met, alongside the RTL rather than before it; the rules the models decided were applied to the RTL afterwards | load protocol 3,108,868 states in 85 s, page ring 203,328 states in 66 s; seven planted faults caught at 42090ed (`runs/2026-12-21-murphi.md`) | 8f7f709, `make model` (`runs/2026-12-23-release-1.5`) |
| causal and sliding-window masking by key position | met in simulation | plan reviewed first (`doc/design_review.rst`, M1 to M10); model tests with seven masked vectors; engine unit bench 16.000 cycles a key back to back on masked steps; 13 masked top-level tests, every STEP_RESULT word compared with the model; three full-context masked long runs beside full-rate loads, 12 masked 32,768-key steps compared with the model bit for bit and with the reference (worst sum 1.659e-3), at 16.0000 cycles a key | 8f7f709, `make tb-top` in CI, `make tb-long` (`runs/2026-12-23-release-1.5`) |
| RTL matches the model bit for bit | met in simulation | unit benches 184,072 checks (angle generator 173,199, page store 419, score engine 5,227 with each clock-gate view); top level 93 of 93 CI runs | cdd16a4, `make unit-test` in CI; dca97a8, `make tb-coverage` (`runs/2026-12-26-release-1.10`) and 835ecf7, `make tb-top` in CI |
| the memory path alone against its specification | met in simulation | 4,160,694 checks: every page-store word, the command order, loads, each reset in mid-traffic, a core reset in a running page read, illegal load fields, a LOAD_EXPECTED write in flight, the command path held at its commit limits, the load cut after soft sdram resets at five points of a write run, latency and bus figures; 33 corners of clock phase and pad delay as required, least read setup slack 0.60 ns and hold 1.30 ns beyond the bench's window inside the budget, and the corners outside it failing; the controller proven equal to the one of dd2a362 with the later changes applied to both, 630 of 630 points | 7163568, `make mem-path-test`, `make mem-path-sweep`, `make equiv-check` |
| modules rewritten for timing keep their behaviour | met | sequential equivalence by Yosys: transmit MAC 173 of 173 pairs against da12784, SDRAM controller 630 of 630 against dd2a362 with the later changes applied to both, its flops of release 1.10 paired with the terms they stand for; one planted change in each rejected | 7163568, `make equiv-check` in CI |
| loads meeting an sdram reset, a board reset or a PLL B lock loss | met in simulation | the command processor and DMA bench, 28 checks; top-level tests `load_cut_reset`, `load_held_reset` and `board_reset_cache`: after a board reset or a PLL B lock loss STATUS[7] is set and every step is rejected with bit 8 until the cache is declared, and no step reads a stale page as loaded; `load_drop_conflict`, `load_drop_conflict_sweep` and `load_drop_lock_loss`: a load that a reset drops sets STEP_RESULT bit 5 exactly when a WRITE of it reached the SDRAM, each failing on release 1.8's RTL | cdd16a4, `make host-load-reset-test` and `make tb-top` in CI |
| load sequences in replies never below those of a reply sent earlier | met in simulation | a STATUS reply, an at-once LOAD_ACK and reads of LOAD_ACKNOWLEDGED, LOAD_EXPECTED and RESET_COUNT carry the values of their grant; `reply_sequences_status`, `reply_sequences_repeat_load`, `reply_sequences_register` and `reply_sequences_sweep` each fail on release 1.9's RTL and pass; the host agent compares every LOAD_ACK, STATUS reply and sequence read with the replies before it in every top-level test; the reply fill bench 582 checks, 26 of them failing on release 1.9's RTL, and 10 planted faults caught | dca97a8, `make tb-top`, `make host-reply-fill-test`, `host-reply-fill-fault-check` in CI (`runs/2026-12-26-release-1.10`) |
| a key cache loaded over Ethernet, scored by both engines, results back over Ethernet | met in simulation | every STEP_RESULT word compared with the model; through the host library in co-simulation, a full context of both heads (65,536 keys) and 8 decode steps compared with the model by `attnctl compare` | 8f7f709, `make tb-top`, `make host-software-release` (`runs/2026-12-23-release-1.5`) |
| each domain's reset alone in mid-traffic, first access after it | met in simulation | reset_core, reset_sdram, reset_rx, reset_tx, reset_usb and trace_usb_reset (USB reset in mid-drain) pass; the memory path bench resets each of its domains in mid-traffic | de5bdef, `make tb-top` in CI; `make mem-path-test` |
| 5.0 M keys/s with a full gigabit load, SDRAM under 350 MB/s | met in simulation | measured at the engines: 16.0000 cycles a key with no idle cycle at any step boundary, 5.0000 M keys/s for the pair, on a full 32,768-key context with full-rate loads (SDRAM 291.0 MB/s, 58.2% of 500), on decode with the key count growing by one a step (176.1 MB/s), on the three masked full-context runs (291.0 MB/s), and with the host library keeping both engines full over a full context beside loads at 98.5% of the link rate (294.7 MB/s) | dca97a8, `make tb-long`, `make host-software-release` (`runs/2026-12-26-release-1.10`) |
| shortest step at full rate | 16 keys for a step queued behind the running one, 96 keys for steps streamed over the link | short_steps, short_steps_fed pass; below 16 keys, 13 idle cycles at 15 keys | c0b1167, `make tb-top`, `doc/score_engine.rst` |
| device fits, 100 pins on their banks, LVCMOS33 | met, but 3.7% above the LUT estimate | 47,708 LUT cells (57.0%), 28,492 flip-flops, 338 LUT RAM, 164 of 208 DP16KD, 146 of 156 MULT18X18D, 100 I/O on banks 0, 1, 2, 3 and 6; the requirements' total is about 46,000 LUTs, and the performance counters take 3,763 of them (known issue 23) | dca97a8, `runs/2026-12-26-release-1.10` |
| every clock, hold too, on the committed seed and one of three others | met on all four seeds of dca97a8 | Fmax core / sdram / rgmii_rxc / tx / usb in MHz against 40 / 125 / 125 / 125 / 60: seed 1 (committed) 60.07 / 146.35 / 173.67 / 211.86 / 178.25; seed 2 62.09 / 149.54 / 178.28 / 176.49 / 186.85; seed 3 62.13 / 162.26 / 179.08 / 193.69 / 184.84; seed 4 57.25 / 131.04 / 174.49 / 196.19 / 166.42; least setup slack 0.369 ns (sdram_clk, seed 4), least hold slack +0.237 ns (core_clk, seeds 3 and 4), hold checked on 71,182 endpoints a seed. sdram_clk's longest paths are the read-data FIFO's write side, the controller's command outputs and the sdram power reset's synchronizer; core_clk's the command processor's load sequence compare, the trace capture's trigger and the load data handshake between the host port and the memory path (known issue 30); no reset path reaches an SDRAM pad | dca97a8, `runs/2026-12-26-release-1.10` |
| each seed routes in well under two hours | met on the four seeds of dca97a8 | 2,527 s, 4,076 s, 2,159 s and 3,735 s of nextpnr with one thread, side by side with the release simulations and, for the first 25 minutes, a CI run | dca97a8, `runs/2026-12-26-release-1.10` |
| a route depends only on the committed files and the seed | met | seed 1 routed from two clean clones in different folders: `routed.json`, `report.json` and the bitstream configuration identical byte for byte; the cause of the earlier difference was a race in nextpnr's static placer, avoided with one thread | c0b1167, `runs/2026-12-23-release-1.4`; `runs/2026-12-23-route-repeatability.md` |
| each unit alone, out of context, a third faster than its clock | met on every unit and clock | routed Fmax in MHz: score engine with its generator 73.0, angle generator 85.7, page store 104.2, host port core 78.8 (rx 191.1, tx 208.7), trace core 61.3 and usb 207.7, memory path core 110.2 / 118.7 / 117.3 and sdram 193.1 / 186.4 / 178.3 on seeds 1 to 3; against 53.3 MHz for core_clk, 166.7 for sdram, rx and tx and 80 for usb | dca97a8, `runs/2026-12-26-release-1.10` |
| clock crossings listed, synchronized and bounded in the routed delays | met on every seed | largest 2.24 ns (core_clk to usb_clk) against 16.67 ns and 2.01 ns against 8.0 ns, and every sdram to core crossing at most 1.59 ns; every asynchronous input ends in a synchronizer of `doc/crossings.rst` or its own I/O register and every fabric-driven output pad is within its bound, on all four seeds; the check's excerpt is cut from a route of 19cccf9 by `tools/crossings_excerpt.py`, and its planted copies and each row deleted in turn are caught | dca97a8, `runs/2026-12-26-release-1.10`; `make crossings-check-test` in CI |
| the USB write path timed and budgeted | met, on assumed pad and chip figures | TXE# into its I/O register in 0.60 ns on every seed; data, WR# and SIWU# from registers, largest arrival 4.51 ns (seed 2) against the 16.67 ns period; the budget of `doc/trace.rst` worked again (output setup 2.67 ns, TXE# setup 5.29 ns and hold 1.52 ns); no byte lost, repeated or reordered when TXE# rises at any phase of a drain, and generated copies of the writer that drop or repeat the in-flight byte caught | c0b1167 and 8f7f709, `make trace-test`, `trace-writer-fault-check`, `make tb-top` in CI; `runs/2026-12-23-release-1.4`, `runs/2026-12-23-release-1.5` |
| hold checked on every register output | met | the routed netlist walked with nextpnr's port classes, matching every endpoint of nextpnr's report; 61,260 endpoints a seed at c0b1167, 61,556 at 8f7f709; five planted faults on a route excerpt caught | b7a11d0, `make hold-check-test`; de5bdef reports |
| CI from a fresh clone with an empty HOME | met | `bash .ci/run` passed in 19 min 32 s at 1362927 on an otherwise idle machine, in 24 min 52 s at 835ecf7 beside the release 1.10 run, in 16 min 32 s at 8671ed1, in 19 min 1 s at cdd16a4 beside a release run, in 16 min 19 s at 28db576 and in 17 min 51 s at cbe6e20 beside the release 1.8 run (at a7cb10f it failed on a time-out of one planted memory path fault on the loaded machine, the reason for cbe6e20); 13 min 51 s at aa69730 on an otherwise idle machine. The planted faults of the RTL, constraints, model, unit benches, register map, crossing and hold checks, SDRAM pad check, PLL and device-top checks, the host library, the co-simulation driver and bridge checksums, the capture program's stream code and the USB writer each caught | 1362927, 835ecf7, 8671ed1, cdd16a4, 28db576, cbe6e20, aa69730 |
| the testbench covers 90% of the RTL's lines | met | 97.9% of 3,441 line coverage points | dca97a8, `make tb-coverage` (`runs/2026-12-26-release-1.10`) |
| a short four-state run shows no unknown control output after reset | not met | on a generic-gate netlist of the silicon view with every start value stripped, 18,755 checks passed and 32,360 failed: the resetless committed pointer of the receive FIFO makes the core's compare unknown, which spreads to the core reset (known issue 25) | dca97a8, `make top-four-state` (`runs/2026-12-26-release-1.10`) |
| the smoke test passes on the synthesized netlist | met | the device top's smoke test (PLL lock, one load, a step on each engine compared with the model) passes on the RTL of `attn_fpga_top` and on seed 1's routed netlist, at zero delay, and the subsystem netlist smoke test on its netlist | dca97a8, `make device-top-routed-smoke`, `make tb-netlist-smoke` (`runs/2026-12-26-release-1.10`); `make device-top-smoke` in CI |
| the bitstream packs from the committed seed's route | met | 1,474,602 bytes from seed 1's route | dca97a8, `make flow-pack` (`runs/2026-12-26-release-1.10`) |
| host library and tools for the board, tested from the specification | met against a fake board and in co-simulation | C API usable from C; unit tests 145 (C) and 142 (C++) checks and 405 file-format checks; 33 protocol cases, 348 checks, among them a board reset under the key cache declaration; co-simulated masked and unmasked steps with both pairings equal to the model; resume after a receive-clock stop and a link drop in mid-load from the last acknowledged load; a trace capture decoded and matched to the recorded bus; 19 user guide commands, `attnctl numerics-rule` among them; in co-simulation (`host-software-edge-test`) core and sdram resets in mid-load and mid-step, a board reset between steps, a link drop in mid-drain, cut drains decoded with `--resync`, a load rewriting pages being read, and the UDP and IPv4 checksums of every frame the bridge builds, each later result compared with the model; planted library, driver and checksum faults caught | de5bdef, `make host-software-unit-test`, `host-software-protocol-test`, `host-software-cosim-test`, `host-software-edge-test`, `host-software-guide-test` in CI |
| a capture program for the FT232H on the board | built and tested against a stand-in, not run on hardware | `attn_capture` with libftdi1: time and byte limits, exit statuses for no device, wrong EEPROM mode, a lost device and output errors; 11 cases of its stream handling (151 checks) against a stand-in for the library's read call, 13 planted faults caught | c0b1167, `make capture-build-check`, `capture-stream-test`, `capture-stream-fault-check` in CI |
| register map and packet layouts with one definition | met | `attn_registers.h` generated from `tools/register_map.json`; 1,128 comparisons with the RTL decodes and read-back paths, the reply builder's filled words, the header and the register tables of five chapters; 31 planted changes, each caught; a write to every read-only register answered with status 0 and changing nothing (`readonly_writes`) | 7e90f99, `make register-map-check`, `register-map-fault-check`; de5bdef, `make tb-top` in CI |
| the device top's PLLs, pads, DDR and delay cells | met in simulation | project cell models 13,001 checks; each PLL's five clocks, phases and VCO against `doc/clocks_resets.rst`, six planted settings caught; four planted pad faults caught by the device-top smoke test | c0b1167, `make device-cells-check`, `device-pll-check`, `device-pll-faults`, `device-top-smoke-faults` in CI |

## Known issues

1. The routing time of well under two hours a seed rests on the hard-block bindings of
   `flow/hard_blocks.py`. With one nextpnr thread the four seeds of release 1.5 took 42 to 53 minutes on a
   machine shared with a CI run (`runs/2026-12-23-release-1.5`), those of release 1.4 29 to 46 minutes; earlier netlists took 16 to 29 minutes with eight
   threads, and without the bindings the seeds of dd2a362 took 29 minutes to more than two hours. The
   script finds the cells it binds by instance path and type and stops with the expected and found cells
   when a group changes; the sites then have to be chosen again (`doc/floorplan.rst`), and the committed
   site list of its check (`tests/cases/flow/hard_blocks_sites.txt`) written again. It does not check
   its own site table for two groups that share a site. Router2 still stalls on the free placement
   (2,367 overused wires at its best iteration, seed 1 of dd2a362), so the flow keeps router1 (router2 was
   not run again on the bound placement). Summing the column products in the ALU54B cells has not been
   tried.
2. Back-to-back steps of 16 keys run at 16 cycles a key only when the next step is already queued
   behind the running one. Over the link, a step request takes 8.98 us on the wire and the queue holds
   two steps, so a stream of steps sent as results arrive needs about 80 keys a step (96 is the CI
   figure, `short_steps_fed`); a continuous stream of short steps would need a third held step or a
   query upload that does not wait for a free slot. The host library keeps at most two steps of an
   engine outstanding, so it reaches the full rate only with steps of about 150 keys or more at a host
   turnaround of 30 us (`doc/host_software.rst`); in co-simulation the turnaround is close to zero. When one load releases both engines, the second
   16-key step of each waits 64 cycles for its first page, because the memory path fills the four
   requested pages one after another.
3. The SDRAM, RGMII and FT232H interface budgets rest on assumed pad, I/O cell and clock-insertion
   figures (marked in each chapter), because the IS42S32160F AC table beyond tAC and the ECP5 generic
   I/O figures were not available, and nextpnr times neither the pads nor the clock trees. The routed
   figures that nextpnr does report at the pads are in the budgets, from the committed seed of release
   1.2 (`runs/2026-12-22-release-1.2`) and, for the USB write path, from the four seeds of release 1.4.
   The FT232H data sheet text was not available either, so its section and table numbers in
   `doc/trace.rst` are carried over unchecked, and the USB writer relies on an assumed chip figure: TXE#
   stays high for at least two CLKOUT edges once it rises (one public report measured about ten). A
   single-edge TXE# pulse would reorder the stream, and the writer does not detect it.
4. The smoke tests of the subsystem netlist and of the routed `attn_fpga_top` run at zero delay, with
   one load and a step on each engine at the device top. Routed, pad and clock-insertion delays are not
   simulated, and DELAYG is a wire. The cell models (`flow/netlist_cells.sv`, `flow/device_cells.sv`) are
   checked against the project's own reading of the device behaviour, because the Lattice usage guides
   were not available; the order of address pins 1 to 3 of the packed distributed RAM is assumed and
   checked only end to end, the PLL's lock time is a simulation figure, and its input, VCO and
   phase-detector limits come from a page quoting the ECP5 family data sheet and from `ecppll`'s
   constants. The trace tests need the RTL hierarchy and do not run on a netlist.
5. The device view of the clock gate passes the clock, because nextpnr does not time through a DCCA
   (`doc/clocks_resets.rst`). The engines and trace capture run ungated on the device.
6. Multipliers: 146 of 156 (73 per engine with its generator: 47 in the engine, 26 in the generator, of
   which 16 are the recurrence's two multipliers a product) against 104 in the requirements' estimate,
   so 10 are left. Block RAMs: 164 of 208 against 132, because each engine keeps its rotated queries in
   16 DP16KD (20 per engine against 4) and each angle generator takes 4 against 1. Logic: the design
   takes 47,708 LUT cells (release 1.10), 3.7% above the requirements' total of about 46,000 with the
   performance counters, and an angle
   generator takes 5,695 LUT4 out of context against its estimate of 2,000 (at 01a2a88; the recurrence's
   wider products about 3,290 of them, the CORDIC 960), an engine with its generator 14,722 against
   13,500 (at c0b1167), and the host port 4,418
   logic cells against 4,000 (out of context at e859218).
7. The memory path bench reaches a core reset in a running page read, illegal load fields, a
   LOAD_EXPECTED write while a load is in flight and the board reset, and each of these cases has a
   planted fault in CI (`make mem-path-fault-check`). `make mem-path-sweep` runs it at 33 corners of clock
   phase and pad delay; inside the SDRAM budget (`doc/memory_path.rst`, PLL phase error now included) the
   least slacks equal the budget's four margins (read setup 0.6 ns, read hold 1.3 ns, command setup
   0.8 ns, command hold 3.5 ns), and a corner 0.1 ns beyond each margin fails on its own check. A corner
   cannot fail 0.1 ns past a budget figure while the budget keeps margin, so the outside corners are placed
   past the margins. The command-hold corners need command pads of 0.4 to 0.6 ns with no trace. The command
   FIFO cannot fill from the ports, because at most 12 commands are in flight, so the bench holds the
   command path by stopping sdram_clk instead. Verilator evaluates a delayed assignment's value when the
   delay ends, so the bench delays the forwarded clock in two stages; in one of its checks Verilator 5.046
   dropped a class-handle comparison with `null` from a compound condition, so the bench avoids that form.
   `make mem-ooc` routes the memory path out of context on seeds 1, 2 and 3 side by side, and each meets
   166.7 MHz on sdram_clk (193.09, 186.36 and 178.28 MHz at dca97a8, seed 3 by 6.9%). Its longest paths
   are still five LUTs of the controller's decision and bank flags, or the write data FIFO's read side,
   about three quarters routing, so the margin depends on placement (`runs/2026-12-26-release-1.10`).
8. The host port runs at 1000 Mb/s only (`doc/host_port.rst`).
9. CI runs the top-level tests, the co-simulation and the device-top smoke test with the PHY reset pin
   ignored, except `smoke_phy_reset`, because the port holds the PHY in reset for 13.1 ms.
10. The trace chapter's figures are tested exactly by the `trace_drain_*` tests and by
    `trace_model_control`, which runs the older `trace_control` captures with a register request forced
    onto the bus in every cycle around each write and pin pulse. The older tests now model a software
    trigger and a stop on the sample of their write's cycle and a pin event at the chapter's synchronizer
    latency; planted one-cycle delays of the trigger and of the stop (`tests/mutations.csv` rows 5 and 6)
    fail `trace_model_control` and `trace_drain_control_timing`, and `+trace_pin_early` fails the pin
    capture. The quiet-bus form of `trace_control` still passes with either delay, and the captures with a
    software trigger at arming, a comparator trigger and a stop after it stay on quiet groups. The forced
    bus needs the RTL hierarchy, so these tests do not run on a netlist. The bounds after an abandon or a
    core reset (at most 5 CLKOUT edges with a byte taken, TRACE_STATUS bit 6 low within 20 core cycles,
    10 with the usb side fresh) were measured at one clock alignment each. A usb reset before the core has
    seen the delivered level restarts the drain, so the host can receive a second whole copy. The FT232H
    models decide each TXE# rise after seeing WR# for the next edge, and the tests of a starved writer stop
    the core clock and read three trace-unit signals by name. The writer needs TXE# low for three edges in
    a row to make progress. The delivered level is a core to usb_clk crossing covered by the routed delay
    bound of that clock pair and its row in `doc/crossings.rst`.
11. The DP16KD output register, the 32-word DP16KD memories of the rotated queries and the MULT18X18D
    register behaviour that the design relies on are checked only against the project's own cell
    models.
12. The rate monitor counts a step as continuing a run only when it was queued 257 cycles before the
    previous step's last key, from a 256-cycle rotation (the generator's is 238), so steps queued 239
    to 256 cycles ahead are not checked. It reaches the engines by instance names that the
    specification does not fix.
13. Lines 559 to 561 of `rtl/host/command_processor.sv` (a step waiting out `STEP_WAIT_CYCLES`) cannot be
    reached from the port, because an engine that is not full is always ready in the first wait cycle.
    The top-level coverage counts 50 of 75 points of `rtl/angle/rotation_cordic.sv`: the 25 lines of its
    arctangent table are not counted as hit, although every constant of the generator's unit bench (4,096
    increments and the edge values) equals the model. The rotator's pending-step path, which the
    top-level tests cannot reach by cycle count, is covered by the angle generator's unit bench, with
    different exponents per head. The unit benches read some internal signals by name
    (`dut.recurrence`, `dut.prepare_*`), so renaming them stops the benches from building.
14. The largest source of error left is key dequantization and rotation (6.50e-3 in score on the failing
    step of release 1.3, alone): its rounding depends on KEY_FRACTION, which the host chooses, and on the
    18-bit rotated key that the dot-product multipliers take. The long runs use KEY_FRACTION 10 and 12
    where the rule of `doc/numerics.rst` gives 14. The bounds hold on every measured step, but they were
    measured on the workloads of the chapter only. The library and `attnctl` warn with the numbers when a
    bank or step is below the rule (or KEY_FRACTION above it), and `attnctl numerics-rule` computes its
    settings. The query check is made per step, so a step whose queries are below half the workload's
    largest is warned about although the workload follows the rule, and the KEY_FRACTION check knows only
    the keys loaded through the same handle, keeping each page's largest scale until the page is loaded
    whole again (review row D15). A step waits up to 1,097 core cycles from its hand-over for its bank's
    rotation constants, outside STEP_TIMEOUT. An engine's clock does not run for a pending constant, so
    the first step after an increment write pays the wait however late it comes. From the port the least
    gap between the last increment write and the step is 620 cycles (consecutive frames), so the
    top-level test does not reach the first cycle after the write; the angle generator's unit bench does
    (861 cycles), and `constants_first_cycle` passes on release 1.4's RTL too.
15. `make equiv-check` pairs registers and wires by name and covers only the transmit MAC and the SDRAM
    controller, the two modules rewritten with the intent of keeping their behaviour; the pipeline
    stages added elsewhere change the schedule and are checked by simulation against the bit-exact
    model only.
16. The host software and the capture program have not been run against a board, and the capture
    program has never opened a device. Its reads go one USB transfer at a time, so its rate is below the
    chip's (a slow host only stretches the drain, because the trace unit waits on TXE#). The chip stays in
    synchronous FIFO mode when the program ends and the next run resets it, so bytes are lost between runs
    and a run should cover whole drains (a cut drain decodes with `--resync`). The time limit is checked
    between reads, which can take up to libftdi's 5 s time-out when the chip stops answering, and the
    RTS/CTS flow control follows FTDI's application note without a check of its effect under libftdi.
    Only one host process may talk to a board at a time. The co-simulation covers core, sdram and board
    resets in mid-load and mid-step, rx, tx and usb resets under the library, a reset under an idle handle,
    the key cache runs of review rows D17 and D18 (`make host-software-reset-test`), a link drop in
    mid-drain, cut drains, a load that rewrites pages being read, and the checksums of every bridge frame.
    The co-simulation ports are chosen free at run time, except `make bridge-smoke`, which keeps 31100 to
    31103; a port found free can still be taken by another process before the bridge binds it. The
    planted UDP checksum case was run 60 times with no answer; the earlier answer came from another
    process's datagram on the fixed port. Every library call that talks to the board now sends STATUS
    first, which adds a round trip a call, and a reset during a wait inside one call is found in that call
    only if a reply arrives during the wait. A reset under running steps is noticed after 1.0 to 1.2 ms of
    simulated time, which the reset test prints and does not bound. The bridge's soft reset writes CONTROL
    with both engines enabled (review row D30). Board reconfiguration returns RESET_COUNT to its
    configuration value, which the library cannot tell from no reset (D23). The fake board rejects with
    neither bit 7 nor bit 8, so the library's detection through them is tested only in co-simulation. A
    copy of the key cache declaration delayed in the network past a later board reset is not covered
    (review row D8).
17. The register-map check reads the RTL by fixed patterns, so a rewritten decode stops it until the
    pattern is updated. It does not compare the element order inside a QUERY_STEP query word, which is
    decided in the engine's query upload, the clause-22 opcode values and the shift order of the MDIO
    frame, which are fixed in the pattern, or whether a second unit also answers an address, because the
    bus ORs every unit's answer. A read-only register's write status is taken from the hit logic of the
    unit that decodes it, and "changes nothing" is checked only inside that unit.
18. nextpnr's static placer has a race between its threads (`runs/2026-12-23-route-repeatability.md`),
    which gave a route of the release 1.2 netlist other Fmax figures. Every nextpnr run of the project now
    uses one thread, which avoids the race but leaves it in nextpnr 0.11.1 and adds three to four minutes
    a route. The stamps record the tools' version strings, not their binaries, so a tool rebuilt under
    the same version string does not redo a stage.
19. The hold check takes zero clock skew, as nextpnr does, so the insertion delays of the global clocks
    are not modelled, and the least margin (+0.372 ns on core_clk) depends on that. Two reset-stage
    endpoints reached from two clocks are checked against the smaller arrival, because nextpnr's report
    does not say which arrival belongs to which clock. The port classes follow nextpnr 0.11, whose change
    would show as a failed cross-check, and the I/O registers' clock-to-output and hold figures are
    nextpnr's constants rather than the timing database's.
20. Release 1.4's zero scores after a core reset came from SCORE_MULTIPLIER, which a core reset returns
    to 0. Release 1.4's port accepted a step on a bank not written since the reset, and in the co-simulated
    core reset test the two queued steps of bank 1 reached the port after the reset, so both engines scored
    them with a multiplier of 0 (status 0x001, maxima 0, every score 0) until the bank was written again.
    The constants computed after the reset equal those before it. Release 1.5 rejects such a step with bit
    7, and `reset_core_in_flight` fails on release 1.4's RTL. A relative remained: a bank counted as set
    after its 32 increments alone, so a host writing only the increments after a core reset got the same
    zero scores with status 0x001. From version 1.4 a bank is set only when all 36 of its registers are
    written. The passive `bind` monitor on the angle generator changed no score in four forms built with
    Verilator 5.046, so that observation was not reproduced and its cause is not known;
    `tests/cases/simulator/bind_monitor_check.sh` (outside CI, about 10 minutes, mostly the build) builds
    the testbench with such a monitor and fails if a score changes, and its planted form is caught. A
    `--trace-fst` build with the monitor stops in Verilator (V3Localize).
21. From version 1.4 the page DMA writes every page read that it commits while STATUS[7] is set poisoned,
    which gives the step status bit 9 with bit 4 (review row D16, `cache_lost_held_step` with the SDRAM
    model's retention, which fails on release 1.5's RTL), and RESET_COUNT lets the library see a PLL B
    lock loss during a reload (D17) and a board reset inside a declaration (D18). The flag and the count are
    taken through two-flop synchronizers; the exact cycle in which the count moves and its 16-bit wrap are
    not tested. Whether the ECP5 PLL drops its lock when the board oscillator stops was not checked on a
    device, and the flag relies on it for an oscillator loss (D9). Poisoned cache-loss words count in
    UNCORRECTABLE_COUNT. The SDRAM model loses a row at its next open, refresh or backdoor read rather than
    at the instant it expires, restores two rows a refresh at the default retention, and with a short
    retention does not allow for refreshes pulled in (D29); the co-simulation's PLL B loss spoils the model
    a few cycles before the sdram reset acts (D31).
22. CI time: the planted pad faults of the device top and the RTL mutations of `tests/mutations.csv`
    each rebuild the whole device top or testbench, so they run in `make release` (`device-top-smoke-faults`,
    `mutation-check`). `bash .ci/run` from a fresh clone of aa69730 with an empty HOME passed in 13 min
    51 s on an otherwise idle machine; at 8d85595 it took 19 min 51 s beside four routing seeds. It now
    builds the top-level testbench twice (once with the routed reset delays for `sdram-reset-top-test`),
    so on a heavily loaded machine it can exceed twenty minutes: at 835ecf7 it took 24 min 52 s beside
    the release 1.10 run, whose routes and simulations kept the machine's load near 20 on 15 cores, and
    at 1362927 19 min 32 s on an otherwise idle machine, close to the twenty-minute aim.
23. The performance counters (`doc/performance_counters.rst`) take 3,763 LUTs and 3,478 flops out of
    context (`runs/2026-12-23-performance-counters-ooc.md`), which the requirements' LUT estimate does not
    include. The load cut of release 1.9 (pending conflicts in both engines, the DMA's cut) added 625 LUT
    cells on seed 1 (47,731 against 47,106), and release 1.10 takes 47,708. TX_FRAMES counts a frame when the transmit MAC takes its first word, so that the MAC, which
    `make equiv-check` proves equal to its reference, keeps its ports, and a frame cut by a tx reset is
    counted. The page-read latency relies on the page DMA filling pages in the order of the fetch
    handshakes. The counter tests expect RX_DROPPED_FULL to be 0, do not provoke a STEP_TIMEOUT rejection
    or a disabled engine, reset the sdram, rx and tx domains only between traffic, and read the engines by
    instance name. A planted snapshot that misses its request cycle was caught by hand, not in CI. A lost
    reply to `attnctl stats --clear` makes the library write again, so the counts of the whole period are
    replaced by those of the gap (D25). In co-simulated runs of the user guide and of the full-context
    import the largest read-to-fill latency read 5,128 core cycles (128 us) and about 1.28 ms, against 649
    at most in the long top-level run; the counter tests compare it exactly with the testbench's own
    pairing and pass, but the cause of those long latencies was not traced.
24. Review rows D23, D24, D29, D30 and D31 of `doc/design_review.rst` are not fixed: reconfiguration is
    invisible to RESET_COUNT (D23), the library takes a board of major version 2 as having no RESET_COUNT
    (D24), and D29 to D31 are testbench limits listed in issues 16 and 21.
25. The four-state run (`make top-four-state`, in `make release`) is not met. It runs a generic-gate
    netlist of the silicon view with every start value stripped and four-state views of the macros, and
    fails on the committed pointer of the receive FIFO, which has no reset: the core side's compare with
    its copy of that pointer is unknown, and the unknown read spreads through the command processor into
    the soft reset requests and the core reset. On silicon both copies hold the same value, so the compare
    is false, but the check cannot show it. Clearing the pointer with the board reset through a
    synchronizer on rx_clk made the run leave 2 failures in a trial on the RTL of release 1.7 that was
    not committed, and release 1.8 changes only the RTL of its three faults: the read enable of the memory path's read-data FIFO is
    unknown for two core cycles after the core reset at power-up, until the bridge clears that FIFO's
    core side (its holds have no reset). The run's checks of the macro enables arm from the core's reset
    for every macro.
26. A frame that starts in the first four tx_clk cycles after a core reset asserts is still cut with
    TX_ER, its TX_EN up to seven tx_clk edges after the reset (review row G7), and the PHY model flags every
    TX_ER inside a frame, so `reset_transmit_crossing` sweeps the reset from 27 rather than 26 core cycles
    before the result. With results ahead of command replies a STATUS reply can wait for up to three
    results of each engine (G9); the library's beside-load run kept 98.6% of the link rate.
27. `power_up_rxc` starts every flop at one, which is the failing case of release 1.6 (it fails every
    draw there), rather than from random start state: an event-driven simulator applies an asynchronous
    reset whose source flop starts asserted only at the next clock edge, so random starts fail on state
    that silicon has already cleared. Simulation start values still set the committed pointer and some
    I/O flops in those runs (G8). The SDRAM pad edge checks rest on a model of the reset's routed delay per
    pin (2.75 to 8.58 ns) in the memory path bench and on `tools/sdram_pad_check.py`; the top-level
    testbench does not model the DQ enable's turn-on, which only the memory path bench checks. The
    assumed turn-on and in-cell enable figures of the SDRAM budget are marked (a).
28. Limits of the tests of the three faults mended in release 1.8 (`doc/design_review.rst`, H1 to H3).
    About one soft sdram reset in four lands on a READ or WRITE at the pads, so `counters_sdram_reset`
    runs 6 to 24 rounds and fails when none landed, which a seed other than the CI one meets with a
    chance of about 0.1%; its delay of 1 to 40 us counts from the PHY model taking the last frame, so
    below about 10 us the reset frame queues behind the last load. The testbench's `counter_control`, when
    it writes PERF_CONTROL = 3 again because a crossed event lies near the request, compares the second
    snapshot from the first write's clear, so `counters_unmasked` and `counters_masked`, which clear and
    snapshot in one write, can fail falsely on another seed; `counters_sdram_reset` clears and snapshots in
    separate writes. The `reply_address_*` tests probe the reply builder's state codes, `index` and `arp`,
    so a change of the builder needs them updated, and they report an error on a netlist. A write over
    Ethernet never takes effect inside an ARP reply's header, because the port parses it only after that
    reply is taken, so the ARP cases drive the register bus directly in 28 of their rounds. The seed
    changes the key data and not the timing, so their coverage comes from the byte sweep of the write's
    gap; STEP_RESULT headers across an address write are not tested apart. The TRACE_GROUP case of the
    trace bench uses the software trigger only. A load whose last WRITE the pads complete as an sdram reset
    takes effect is written but dropped and sent again (J1). `make mem-lint` reports SYNCASYNCNET on
    `core_rst_n` from the memory path's simulation-only checks, as it did before release 1.8; it is in
    neither CI nor the release.
29. Limits of the tests of the load conflict mended in release 1.9 (`doc/design_review.rst`, K1 and K2).
    The `load_drop_*` tests check their premise (the load in the command order before the reset, engine
    1's read behind it) on signals inside the RTL, so they report an error on a netlist, and they watch
    the device's SDRAM outputs rather than the memory side of the board delays. In
    `load_drop_conflict_sweep` engine 0 never reads a loaded page and its status is taken as 0x01 or 0x11
    from its own bit 4, so bit 5 on a step that reads the page after a drop is tested only by
    `load_drop_conflict`. A load that the pads complete whole as the reset takes effect came up in none of
    the sweep's rounds on seeds 1 to 3 (the memory path bench reaches it). For large loads the port's
    transfer time decides when the reset arrives, so many rounds put it 625 ns after the load enters the
    order, and the 0 to 6 us spread holds on the wire only. Only soft sdram resets are swept, with one
    PLL B lock loss case (60 us). The memory path bench never has two loads with a WRITE still unreported
    at one cut, which the completion path does not seem to allow; two of its rounds are placed from the
    controller's internal signals, and its board reset resets only the sdram side, so the cut there is
    printed and not checked. The engine bench drives `written_sequence` itself. The planted load-cut
    faults were run once outside CI; `mem-path-fault-check` and `unit-fault-check` hold none. The
    equivalence reference of the controller carries the same `write_started` logic, so `make
    equiv-check` does not cover it. A PLL B lock loss leaves an open row open for the whole loss, and on a
    100 us loss the SDRAM model reports tRAS above its maximum (K3); the contents are declared lost
    anyway. Found by reasoning and not shown: `needs_flush` and `acknowledge` cross to the core in one
    two-bit synchronizer, and an sdram reset in the sdram side's acknowledge state changes both, so a
    skew between the two bits could give the core side one cycle in its up state inside a reset round.
30. Limits of the mends of release 1.10 (`doc/design_review.rst`, L1 to L4). The step counts and link bit
    of a STATUS reply, and the ENGINE_STATUS and STATUS register reads, are still taken when the request
    is executed, so a reply that waits behind a result counts that result's step as held (L4); the host
    library takes a count too high as no proof and waits for a later STATUS reply. The
    `reply_sequences_*` tests reach the wait by placing the load against result times measured on this
    RTL, after 1,000 register reads that leave every rotation constant computed, so a change of the
    engines' timing can move them off the case; the premise checks then fail rather than pass, and the
    sweep fails unless both outcomes occur. The sweep judges a reply passed by a LOAD_ACK from the wire
    and the SDRAM pads, and 2 of the 6 such replies of a run on release 1.9's RTL carried the older
    sequence. The host agent lets the sequences fall for 200 us after a reset, a lock loss or a
    LOAD_EXPECTED write and takes the first reply after that as the new level unchecked, and its
    `sequence_may_restart` stays set for the rest of a test once set. The device-top testbench has no
    pin windows, which holds only because it has no reset after its first reply. The reply fill bench
    drives the memory side itself, so the times of a write's completion and of an sdram reset are the
    bench's, and it does not run with the transmit side in reset, with engine 1's results or with a load
    at the expected sequence meeting an sdram reset in its check cycle, which is dropped without a reply
    (`host-load-reset-test`). On the full device the least core_clk Fmax fell from 61.27 MHz (release
    1.9) to 57.25 MHz (seed 4), on the load data handshake between the host port and the memory path,
    about nine tenths routing across the die (17.47 ns against 25 ns). The controller keeps
    `next_prepared` and `read_credit` only as simulation copies for the checks of its new flags, so a
    netlist run has no such check.
