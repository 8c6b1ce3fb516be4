# Release 1.0: make release at 1c642ed

`make -j8 release` ran as one command from a clean export of 1c642ed into an empty build folder and
ended with exit 0. It ran the model checks, the full-context model run, the long runs, line
coverage, the four-state run and the netlist smoke test, and placed and routed the netlist of that
commit on seeds 1 to 4 side by side (static placer, router1, each seed stopped after three hours of
nextpnr), then packed the committed seed's route. The machine also ran the last hour of the 3b997e9
release run (`runs/2026-12-21-pnr-4`) and one CI run.

## Place and route

| Seed | nextpnr time (routing) | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Hold | Result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 5,947 s (5,320 s) | 61.14 | 137.34 | 173.31 | 198.29 | 178.09 | +0.237 ns | every clock met |
| 2 | 9,725 s (9,117 s) | 59.95 | 128.87 | 168.15 | 189.04 | 201.37 | +0.372 ns | every clock met |
| 3 | 4,421 s (3,828 s) | 56.92 | 138.35 | 173.94 | 192.86 | 195.05 | +0.372 ns | every clock met |
| 4 | stopped at the 10,800 s limit, 12,050 of 177,007 arcs left after 10,232 s of routing | | | | | | | no result |

Frequencies are routed Fmax in MHz against 40, 125, 125, 125 and 60 MHz. The netlist has 39,075 LUT
cells (46.7%), 23,177 flip-flops, 853 LUT RAM, 132 of 208 DP16KD, 130 of 156 MULT18X18D and 100 I/O.
Every port has its pin and LVCMOS33 (`make flow-pins-check`, and the timing report finds no pad
driven from the fabric). `ecppack --compress` packed seed 1's route into 1,273,970 bytes.

Limiting paths of the committed seed:

```
core_clk:  16.36 ns, 40 logic levels, subsystem.trace.capture.triggered_... (trace trigger logic)
sdram_clk:  7.28 ns, 7 logic levels, subsystem.memory.controller.write_follows -> ...arrive_next
rgmii_rxc:  5.77 ns, 6 logic levels, subsystem.host.mac_in.lane -> subsystem.host.mac_in.word_data
tx_clk:     5.04 ns, 9 logic levels, subsystem.host.transmit_buffer.write_to_transmit.stage -> word_level
usb_clk:    5.62 ns, 4 logic levels, subsystem.trace.writer.out_valid_next -> g_usb_data[7].buffer$IOL
```

The SDRAM domain reset is no longer the worst sdram_clk path on any finished seed. On seed 1 its
register, placed between the synchronizer and the memory path, drives the inverter, and the command
pads' reset arrives 3.76 to 5.83 ns after the edge. Seed 2 of 3b997e9 missed sdram_clk on that path
by 1.42 ns.

Crossings of the committed seed, each against one period of the faster clock:

```
core_clk -> rgmii_rxc: 1.39 ns, bound 8.00 ns     rgmii_rxc -> core_clk: 1.30 ns, bound 8.00 ns
core_clk -> sdram_clk: 1.39 ns, bound 8.00 ns     sdram_clk -> core_clk: 1.66 ns, bound 8.00 ns
core_clk -> tx_clk: 2.07 ns, bound 8.00 ns        tx_clk -> core_clk: 1.28 ns, bound 8.00 ns
core_clk -> usb_clk: 1.74 ns, bound 16.67 ns      usb_clk -> core_clk: 1.13 ns, bound 16.67 ns
```

Seeds 2 and 3 have crossings of 1.09 to 2.31 ns, each below its bound.

Routed delays at the pads of the committed seed, for the interface budgets:

```
rgmii  I/O register to fabric            1.494 to  1.971  9 nets
rgmii  fabric to I/O register            1.016 to  2.317  10 nets
rgmii  pad to I/O register               0.600 to  0.600  5 nets
sdram  I/O register to fabric            1.454 to  3.031  64 nets
sdram  fabric to I/O register            0.987 to  3.375  55 nets
sdram  fabric to pad output enable       1.938 to  3.885  32 nets
sdram  reset to I/O register             3.762 to  5.834  24 nets
usb    fabric to I/O register            1.489 to  5.515  10 nets
usb    fabric to pad output enable       2.672 to  3.175  8 nets
usb    reset to I/O register             2.624 to  3.213  10 nets
```

## Simulation and model targets

| Target | Result | Figures |
|---|---|---|
| `make model` | pass | load protocol 3,108,868 states in 59 s, page ring 203,328 states in 53 s |
| `make refmodel-full` | pass | every schedule, pairing and first position within bounds: angle error 3.56e-4 rad (bound 6.0e-4), score 1.49e-2 log2 (3.0e-2), maximum 9.67e-3 (2.0e-2), sum 2.59e-3 relative (5.0e-3) |
| `make tb-long` | 2 of 2 pass | 16.0000 cycles a key with no idle cycle at any step boundary, 5.0000 M keys/s for the pair; SDRAM 290.8 MB/s (full context with full-rate loads) and 176.4 MB/s (growing decode) |
| `make tb-coverage` | pass, 35 of 35 runs | 98.4% of 2,848 line coverage points; angle 96.3%, engine 99.8%, store 100%, mem 99.8%, host 96.6%, trace 98.9% |
| `make top-four-state` | pass | 241,727 checks, every output pad 0 or 1 from the second edge after its domain's reset release |
| `make tb-netlist-smoke` | pass | smoke on the 52,071-cell netlist of `attn_subsystem`, 491 us simulated, 51 s run |

## Not checked or not met

- Routing time: three seeds took 74, 99 and 162 minutes and seed 4 was stopped at three hours, against
  the aim of well under two hours. Router1 spends most of its time on the last 20,000 arcs: seed 2 had
  23,830 arcs left after 6,078 s of routing and finished at 9,117 s.
- The seed summary printed the post-placement estimates of seed 4, whose route did not finish, beside
  the routed figures of the others without marking them (sdram_clk 85.66 MHz, for example). Those are
  not routed results. The summary marks such a seed since the commit after the release.
- The pad, I/O cell and clock-insertion figures of the interface budgets stay assumed; nextpnr does
  not report them.

## Placement of seed 1

Engine 0 blue, engine 1 orange, host port green, trace unit red, memory path purple, pads and top
level brown.

![placement of seed 1](placement-seed1.png)
