# Release 1.1: make release at e6c3dce

`make -j8 release` ran as one command from a clean export of e6c3dce into an empty build folder and
ended with exit 0 after 1,621 s. It ran the model checks, the full-context model run, the long runs,
line coverage, the four-state run and the netlist smoke test, and placed and routed the netlist of
that commit on seeds 1 to 4 side by side (static placer, router1, each seed stopped after three hours
of nextpnr), then packed the committed seed's route. The machine also ran four trial routes (the
last row of the trial table below) for the whole of the run.

Against dd2a362 (`runs/2026-12-22-masking-closure`) the commit changes the flow and one controller
block:

- d14c761 and bf4490d: a pre-place script, `flow/hard_blocks.py`, binds the four multipliers of each
  dot-product column to one DSP block and the memory path's and host port's block RAMs next to their
  pins. Every other cell is placed freely.
- e6c3dce: the SDRAM controller takes each bank's ready flags from the wait registers (below).

## Place and route

| Seed | nextpnr time (routing) | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Hold | Result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,219 s (795 s) | 59.40 | 149.25 | 192.49 | 178.13 | 232.02 | +0.372 ns | every clock met |
| 2 | 1,365 s (827 s) | 59.07 | 152.65 | 191.02 | 170.74 | 222.77 | +0.372 ns | every clock met |
| 3 | 1,262 s (733 s) | 61.17 | 150.08 | 170.04 | 192.38 | 225.12 | +0.372 ns | every clock met |
| 4 | 1,006 s (530 s) | 59.63 | 148.63 | 183.32 | 182.52 | 224.37 | +0.372 ns | every clock met |

Frequencies are routed Fmax in MHz against 40, 125, 125, 125 and 60 MHz; the setup slack of sdram_clk
is 1.272 to 1.449 ns. Each seed routes 152,591 to 152,822 arcs. The netlist has 34,797 LUT cells
(41.6%), 22,175 flip-flops, 301 LUT RAM, 164 of 208 DP16KD, 130 of 156 MULT18X18D and 100 I/O, every
port with its pin and LVCMOS33. `ecppack --compress` packed seed 1's route into 1,287,323 bytes. The
largest crossing is 2.04 ns (seed 4; seed 1 1.93 ns), each against one period of the faster clock.

Limiting paths of the committed seed:

```
core_clk:  16.84 ns, 42 logic levels, subsystem.trace.capture.triggered_... (trace trigger logic)
sdram_clk:  6.70 ns, 7 logic levels, subsystem.memory.controller.closing_bank_... -> subsystem.memory.bridge.acknowledge_...
rgmii_rxc:  5.20 ns, 5 logic levels, subsystem.host.mac_in.crc -> subsystem.host.mac_in.frame_good
tx_clk:     5.61 ns, 6 logic levels, subsystem.host.transmit_buffer.write_to_transmit.stage -> ...read_gray
usb_clk:    4.31 ns, 4 logic levels, subsystem.trace.writer.skid_tail_... -> subsystem.trace.crossing.read_pointer
```

Routed delays at the pads of the committed seed, which the interface budgets now carry:

```
rgmii  I/O register to fabric            1.147 to  1.736  9 nets
rgmii  fabric to I/O register            1.171 to  2.348  10 nets
rgmii  pad to I/O register               0.600 to  0.600  5 nets
sdram  I/O register to fabric            1.387 to  2.712  64 nets
sdram  fabric to I/O register            0.987 to  3.100  55 nets
sdram  fabric to pad output enable       2.170 to  4.090  32 nets
sdram  reset to I/O register             2.316 to  5.239  24 nets
usb    fabric to I/O register            1.604 to  4.153  10 nets
usb    fabric to pad output enable       1.723 to  2.251  8 nets
<async> -> usb_clk                       2.90 ns
```

## Simulation and model targets

| Target | Result | Figures |
|---|---|---|
| `make model` | pass | load protocol 3,108,868 states in 62 s, page ring 203,328 states in 54 s |
| `make refmodel-full` | pass | every schedule, pairing and first position within bounds: angle error 3.56e-4 rad (bound 6.0e-4), score 1.49e-2 log2 (3.0e-2), maximum 9.67e-3 (2.0e-2), sum 2.59e-3 (5.0e-3); the 48 masked steps at most 1.08e-2, 7.88e-3 and 2.56e-3. The model is the one of dd2a362 |
| `make tb-long` | 2 of 2 pass | 16.0000 cycles a key with no idle cycle at any step boundary, 5.0000 M keys/s for the pair; SDRAM 290.8 MB/s (full context with full-rate loads) and 176.4 MB/s (growing decode) |
| `make tb-coverage` | pass, 51 of 51 runs | 99.1% of 2,882 line coverage points; lowest file `rtl/angle/query_rotator.sv` at 85.5% |
| `make top-four-state` | pass | 241,727 checks |
| `make tb-netlist-smoke` | pass | smoke on the 49,620-cell netlist of `attn_subsystem`, 491 us simulated |

## Cause of the routing time

The free placement scattered the multipliers of each dot-product column. On the committed seed 1 of
dd2a362, 13 of the 16 columns had their four multipliers in two multiplier rows, and on its seed 4 one
column spread over 105 tiles (engine 1 column 6, X14 to X119 of row 58); the mean half-perimeter of a
column's four multipliers was 53.8 and 49.8 tiles. Each column sums its four 36-bit products in one
adder tree, so 144 product bits per column crossed the tiles next to the multiplier rows, the region
where router1 spent its last hours on every slow seed (`runs/2026-12-21-congestion`). Seed 4 of
dd2a362 had engine 0's column 0 at X92/Y10, X91/Y34, X74/Y34 and X114/Y10:

```
('0', '0') [('0', 'X92/Y10/MULT18_5'), ('1', 'X91/Y34/MULT18_4'), ('2', 'X74/Y34/MULT18_5'), ('3', 'X114/Y10/MULT18_0')]
('1', '0') [('0', 'X8/Y34/MULT18_4'), ('1', 'X91/Y58/MULT18_4'), ('2', 'X105/Y34/MULT18_0'), ('3', 'X45/Y34/MULT18_5')]
```

A DSP block of the LFE5U-85F holds four MULT18X18D sites at x, x+1, x+4 and x+5, 13 blocks a row,
so one column fits one block exactly (`doc/floorplan.rst`).

## Trials on the netlist of dd2a362

Three placements of the netlist of dd2a362 (the synthesized `attn.json` of its release routes) were
routed on seeds 1 to 4 and compared with the free placement of those routes, with 6 to 12 nextpnr
processes side by side on 15 cores. Arcs left are router1's count after
the given seconds of routing.

| Placement | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| free (dd2a362 release routes), arcs left at 300 / 600 s | 75,487 / 37,518 | 127,179 / 107,735 | 129,300 / 119,182 | 135,782 / 113,688 |
| free, nextpnr time | 1,724 s | stopped at 8,041 s, 17,438 left | stopped at 8,042 s, 47,007 left | 5,515 s |
| column multipliers in region constraints, one block each | placer did not finish | 72,324 / 19,023; 1,560 s, sdram_clk 117.32 MHz | placer did not finish | 68,388 / 12,933; 1,445 s, every clock met |
| column multipliers bound to their sites (d14c761) | 63,817 / 22,414; 1,924 s | 78,255 / 30,807; 1,315 s | 77,970 / 39,615; 1,776 s, sdram_clk 101.26 MHz | 70,087 / 26,908; 1,360 s |
| and the interface block RAMs bound (bf4490d) | 47,473 / 5,775; 1,300 s | 54,427 / 9,687; 1,561 s | 44,136 / 1,875; 1,224 s | 80,038 / 33,449; 1,481 s |

Routed Fmax of the trials in MHz, core / sdram / rgmii_rxc / tx / usb (setup only; the trials did not
run the timing report, so hold was not checked on them):

```
columns bound      seed 1  60.34 / 138.75 / 195.47 / 181.52 / 210.61
                   seed 2  61.08 / 135.37 / 195.08 / 178.44 / 224.52
                   seed 3  61.19 / 101.26 / 136.72 / 188.08 / 232.45   sdram_clk missed
                   seed 4  63.57 / 134.54 / 179.24 / 186.88 / 212.95
and RAMs bound     seed 1  63.98 / 145.20 / 197.82 / 178.67 / 217.30
                   seed 2  57.07 / 142.15 / 190.04 / 170.04 / 236.85
                   seed 3  58.93 / 153.16 / 193.12 / 183.65 / 210.44
                   seed 4  55.85 / 150.88 / 192.42 / 180.28 / 211.24
```

The region constraints hold the static placer: on seeds 1 and 3 the multipliers' overlap stayed at
16.5% past iteration 4,200, where the placer legalises the hard blocks below 15% and a free placement
ends near iteration 550, so both were stopped after about 17 minutes. Binding the multipliers to
their sites removes them from the placer's spreading and ends like a free placement.

With the columns bound, seed 3 missed sdram_clk through a memory path command FIFO block that the
placer had legalised at X6/Y46, 112 tiles from the SDRAM pins, and its rgmii_rxc fell to 136.72 MHz
with the host port's receive buffer at X22 to X87 of row 46:

```
clk-to-q  0.46  0.46 Source subsystem.memory.controller.next_command_TRELLIS_FF_Q_14.Q
 routing  4.63  5.09 Net subsystem.memory.controller.next_bank[0] (21,41) -> (118,39)
 ...
 routing  3.24  7.31 Net subsystem.host.mac_in.header_word_LUT4_A_Z_LUT4_D_Z[0] (17,45) -> (82,45)
```

bf4490d binds those twelve block RAMs next to their pins, and all four seeds met every clock on the
trial netlist with it.

Router2 on the free placement of dd2a362 (seeds 1 to 4, stopped after about 25 minutes): seed 1 went
down to 2,367 overused wires at iteration 19 and up again to 3,870 at iteration 27; seeds 2, 3 and 4
had 15,393, 20,126 and 9,646 overused wires at iterations 7, 7 and 9. The flow keeps router1.

## The sdram_clk paths in the controller

Seed 2 of the region trial missed sdram_clk at 117.32 MHz on an eight-LUT path from a bank field
register (`rtl/mem/sdram_controller.sv` line 352) through the issue bank select, the bank compare and
a bank's next wait (subtract, compare with the loaded wait, select) into that bank's ready flag (the
per-bank wait block):

```
clk-to-q  0.46  0.46 Source subsystem.memory.controller.sdram_ba_TRELLIS_FF_Q_DI_LUT4_Z_A_TRELLIS_FF_Q_1.Q
   logic  0.21  1.86 Source subsystem.memory.controller.closing_bank_TRELLIS_FF_DI_1_Q_LUT4_Z.F
 ...
   setup  0.00  8.52 Source subsystem.memory.controller.closing_bank_LUT4_Z_C_TRELLIS_FF_Q_1.DI
2.12 ns logic, 6.40 ns routing
```

e6c3dce forms each ready from its wait register and the issue decode: the next wait is zero when the
count reaches zero and no issue loads a nonzero wait into that bank, or when an issue loads a zero
wait. The state and every register are unchanged. Yosys (`equiv_make`, `equiv_simple -seq 2`,
`equiv_induct`) proves the controller equal to the one of dd2a362, 599 of 599 equivalence cells; a
copy with one bound changed from 1 to 2 leaves 4 unproven, so the proof can fail. A simulation check
in the controller compares every ready with its wait in every bench, the memory path bench passes
(2,614,781 checks) and the top-level runs of the release pass. The memory path alone, out of context,
reaches 111.86 MHz on core_clk and 173.61 MHz on sdram_clk (default seed, `make mem-ooc` on the
e6c3dce controller, on a machine shared with the release run), against 111.78 and 170.07 at d011b98; its
limit is a 5.76 ns path of six LUTs from the command start logic into the closing-bank selection.

## Not checked or not met

- The run times come from a machine that also ran four trial routes and the release simulations, so
  they are longer than on an idle machine; the trial times compare placements with each other only.
- The region and router2 trials were stopped unfinished, as stated above.
- The equivalence proof of e6c3dce was run by hand and is not a make target; the simulation check
  that stays in the controller runs in every bench.
- The pad, I/O cell and clock-insertion figures of the interface budgets stay assumed.

## Placement of seed 1, e6c3dce

Engine 0 blue, engine 1 orange, host port green, trace unit red, memory path purple, pads and top
level brown. Engine 1's columns sit on row 10 and engine 0's on row 58, the host port's block RAMs at
the left end of row 46 and the memory path's at the right end of rows 22, 46 and 70.

![placement of seed 1](placement-seed1.png)
