# Release 1.2: make release at e859218

`make -j10 release` ran as one command from a clean export of e859218 (`git archive`) into an empty
build folder and ended with exit 0 after 1,308 s (21 min 48 s). It ran the model checks, the
full-context model run, the long runs, line coverage, the four-state run and the netlist smoke test,
and placed and routed the netlist of that commit on seeds 1 to 4 side by side (static placer, router1,
the hard-block bindings of `flow/hard_blocks.py`, each seed stopped after three hours of nextpnr), then
packed the committed seed's route. Nothing else ran on the machine (15 cores) during the run. A first
start of the same command stopped after 6 s at `make model` because the Debian package rumur was not
installed on this machine; it was installed and the run started again from an empty build folder.

Against release 1.1 (e6c3dce, `runs/2026-12-22-release-1.1`) the commit changes one RTL module and adds
a check:

- e859218: the transmit MAC takes `word_ready`, which enables the transmit crossing's read pointer and
  the MAC's word register, from two registers kept beside the state, `idle` and `next_word`, instead of
  five LUT levels of state, lane and last-byte decode. `make equiv-check` (in CI) proves the MAC equal
  to the one before (173 of 173 pairs) and the SDRAM controller of e6c3dce equal to the one of dd2a362
  (617 of 617), and sees one planted change in each rejected (1 and 4 pairs unproven).

## The host port out of context

The host port alone missed tx_clk out of context (166.7 MHz, a third above 125) on one of the three
seeds recorded at 2de17db. Five seeds of the port at da12784 and at e859218, `make host-ooc` for seed 1
and the same nextpnr command on its netlist for seeds 2 to 5 (MHz, target 53.3 / 166.7 / 166.7):

| Seed | da12784 core / rx / tx | e859218 core / rx / tx |
|---|---|---|
| 1 | 80.87 / 189.25 / 192.68 | 81.01 / 180.25 / 188.08 |
| 2 | 80.66 / 190.48 / 184.50 | 79.45 / 200.76 / 199.24 |
| 3 | 77.75 / 191.86 / 182.88 | 76.61 / 187.02 / 204.37 |
| 4 | 80.59 / 187.76 / **163.99** | 80.54 / 184.16 / 190.04 |
| 5 | 81.41 / 188.86 / 197.36 | 78.71 / 193.72 / 187.41 |

The failing path of seed 4 at da12784, five LUTs from the MAC's state register to the word register's
clock enable:

```
clk-to-q  0.46  0.46 Source mac_out.state_TRELLIS_FF_Q_3.Q
routing   1.07  2.74 Net mac_out.needs_pad_LUT4_D_1_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_4_D[2] (45,60) -> (43,57)
...
routing   0.87  6.10 Net mac_out.needs_pad_LUT4_D_1_Z_LUT4_C_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z (47,57) -> (44,59)
setup     0.00  6.10 Source mac_out.word_TRELLIS_FF_Q_25.CE
1.50 ns logic, 4.60 ns routing
```

At e859218 the port takes 3,092 LUT4 (26 more) and 2,518 flip-flops (2 more); the largest routed delay
between two of its domains is 1.60 ns.

## Place and route

| Seed | nextpnr time (routing) | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Hold | Result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,126 s (663 s) | 59.59 | 147.41 | 194.06 | 166.86 | 205.59 | +0.372 ns | every clock met |
| 2 | 1,112 s (688 s) | 61.63 | 150.26 | 197.75 | 186.57 | 200.28 | +0.372 ns | every clock met |
| 3 | 973 s (519 s) | 52.07 | 150.72 | 191.06 | 173.58 | 214.18 | +0.372 ns | every clock met |
| 4 | 1,067 s (592 s) | 62.35 | 155.30 | 188.18 | 181.49 | 225.48 | +0.372 ns | every clock met |

Frequencies are routed Fmax in MHz against 40, 125, 125, 125 and 60 MHz; the least setup slack is
1.216 ns (sdram_clk, seed 1) and the least hold slack +0.372 ns on every seed (55,763 register
endpoints on seed 1). The netlist has 34,829 LUT cells (41.6%), 22,177 flip-flops, 301 LUT RAM, 164 of 208
DP16KD, 130 of 156 MULT18X18D and 100 I/O, every port with its pin and LVCMOS33. `ecppack --compress`
packed seed 1's route into 1,283,294 bytes. The largest crossing is 2.29 ns (seed 4; seed 1 2.07 ns),
each against one period of the faster clock.

Limiting paths of the committed seed, and of seed 3 on core_clk:

```
tx_clk:     5.99 ns, 6 logic levels, subsystem.host.transmit_buffer.write_to_transmit.stage -> subsystem.host.transmit_buffer.read_pointer
sdram_clk:  6.78 ns, 7 logic levels, subsystem.memory.controller.closing_bank_... -> subsystem.memory.controller.closing_bank_...
rgmii_rxc:  5.15 ns, 14 logic levels, subsystem.host.receive_buffer.write_pointer -> subsystem.host.receive_buffer.room
core_clk:  16.78 ns, 41 logic levels, subsystem.trace.capture.triggered_... (trace trigger logic)
usb_clk:    4.86 ns, 4 logic levels, subsystem.trace.writer.out_valid_next -> usb_wr_n$tr_io$IOL
core_clk:  19.21 ns, 10 logic levels (seed 3), subsystem.g_engine[1].store.page_fill_done_valid_... -> subsystem.memory.command_fifo.storage.write_ena...
```

On the full device tx_clk is now limited by the transmit crossing's empty test (synchronized write
pointer against the read pointer, into the read-pointer enable), 5.99 ns against 8 ns. Seed 3's
core_clk path runs from engine 1's page store to the memory path's command FIFO, mostly routing; it
leaves 5.79 ns of setup slack.

Routed delays at the pads of the committed seed, which the interface budgets carry:

```
rgmii  I/O register to fabric            1.356 to  1.743  9 nets
rgmii  fabric to I/O register            1.260 to  2.345  10 nets
rgmii  pad to I/O register               0.600 to  0.600  5 nets
sdram  I/O register to fabric            1.213 to  2.902  64 nets
sdram  fabric to I/O register            1.213 to  3.191  55 nets
sdram  fabric to pad output enable       2.301 to  4.014  32 nets
sdram  reset to I/O register             2.753 to  5.438  24 nets
usb    fabric to I/O register            1.826 to  4.764  10 nets
usb    fabric to pad output enable       1.265 to  2.365  8 nets
usb    reset to I/O register             2.319 to  3.487  10 nets
```

## Repeat on a second machine

The same command from a fresh `git archive` of e859218 into an empty build folder on a second machine of
the same size (15 cores) ended with exit 0 after 28 min 0 s. Every Fmax, slack, cell count, coverage
figure and the bitstream size (1,283,294 bytes) came out as above; nextpnr took 1,444, 1,487, 1,221
and 1,471 s (routing 872, 957, 673 and 844 s), and the model checks 57 and 54 s.

## Every unit out of context at e859218

After the repeat, the unit targets ran on the same export, side by side (MHz, routed, seed 1 unless
named; targets 53.3 MHz for core_clk, 166.7 for sdram, rx and tx, 80.0 for usb):

| Target | Fmax | Time |
|---|---|---|
| `make engine-ooc` | 69.82 (post-placement estimate 64.81) | 464 s |
| `make angle-ooc` | 85.40 | 65 s |
| `make store-ooc` | 104.19 | 44 s |
| `make host-ooc` | core 81.01, rx 180.25, tx 188.08 | 132 s |
| `make trace-ooc` | core 66.23, usb 244.20; seed 2 66.64 / 243.19; seed 3 63.05 / 242.54 | 85 s a seed |
| `make mem-ooc` | core 111.86, sdram 173.61 | 67 s |

Every unit meets its targets. The score engine's doc table had carried the post-placement estimate
(64.81 MHz) as the routed figure; the routed figure of the same netlist is 69.82 MHz, on the path the
chapter names (8.35 ns of logic and 5.97 ns of routing). `make engine-ooc` on an export of 334ccf0
(rotated queries in LUT RAM) gives 72.39 MHz routed (67.61 estimated), not the 78.63 MHz that the
chapter had recorded for that commit; the chapter now gives the figure of this run.

## Simulation and model targets

| Target | Result | Figures |
|---|---|---|
| `make model` | pass | load protocol 3,108,868 states in 42 s, page ring 203,328 states in 44 s |
| `make refmodel-full` | pass, 24 of 24 within bounds | angle error 3.56e-4 rad (bound 6.0e-4), score 1.49e-2 log2 (3.0e-2), maximum 9.67e-3 (2.0e-2), sum 2.59e-3 (5.0e-3); the masked steps at most 1.08e-2, 7.88e-3 and 2.56e-3. The model is the one of dd2a362 |
| `make tb-long` | 2 of 2 pass | 16.0000 cycles a key with no idle cycle at any step boundary, 5.0000 M keys/s for the pair; SDRAM 290.8 MB/s (full context with full-rate loads) and 176.4 MB/s (growing decode) |
| `make tb-coverage` | pass, 51 of 51 runs | 99.0% of 2,891 line coverage points; lowest file `rtl/angle/query_rotator.sv` at 85.5%; `rtl/host/mac_transmit.sv` 95 of 100 (the mid-frame starvation branch and the illegal-state default are not reached, as before) |
| `make top-four-state` | pass | 241,727 checks |
| `make tb-netlist-smoke` | pass | smoke on the 49,530-cell netlist of `attn_subsystem`, 491 us simulated |

## Not checked or not met

- The seed-4 failure of the port out of context is removed on five seeds; a sixth seed was not run.
- The equivalence proofs pair registers by name and cover the two rewritten modules only.
- The pad, I/O cell and clock-insertion figures of the interface budgets stay assumed.
- Routing time rests on the hard-block bindings, as in release 1.1; router2 was not run again.

## Placement of seed 1, e859218

Engine 0 blue, engine 1 orange, host port green, trace unit red, memory path purple, pads and top
level brown. The hard blocks sit where `flow/hard_blocks.py` binds them, as in release 1.1.

![placement of seed 1](placement-seed1.png)
