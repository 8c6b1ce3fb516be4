# Place-and-route of the netlist of 74966c9, four seeds

`make -j5 flow-seeds` ran on a clean export of 74966c9 with the flow of cf60def (static placer,
router1, no region constraints), with the timing report of the working tree of the same day, which
adds the crossing bounds. A fifth run put the memory path's and the host port's block RAMs in regions
next to their pins (seed 1). The machine also ran simulations during these runs.

| Run | nextpnr time | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Result |
|---|---|---|---|---|---|---|---|
| seed 1 (committed) | 7,199 s (routing 6,443 s) | 60.19 | 138.77 | 192.42 | 201.45 | 207.17 | every clock met, hold +0.372 ns or more |
| seed 2 | stopped after 4,234 s, 99,267 of 177,224 arcs left | | | | | | no result |
| seed 3 | still routing when this record was written: 19,183 of 176,962 arcs left after 8,049 s of routing | | | | | | no result yet |
| seed 4 | 3,201 s (routing 2,516 s) | 62.77 | 131.42 | 193.57 | 193.87 | 234.85 | every clock met, hold +0.372 ns or more |
| seed 1, memory and host block RAMs in regions | 2,803 s (routing 2,155 s) | 62.36 | 118.82 | 184.91 | 195.05 | 205.85 | sdram_clk missed by 0.416 ns |

Frequencies are routed Fmax in MHz against 40, 125, 125, 125 and 60 MHz. Seed 2 was stopped to free a
core for the runs of the next netlist, because at its rate it would have needed about three more hours.

## Limiting paths

```
seed 1:  core_clk: 16.61 ns, 18 logic levels, subsystem.host.commands.argument_TRELLIS_FF_Q_122 -> subsystem.host.commands.reply_word_TRELLIS_FF_Q_116
seed 1:  sdram_clk: 7.21 ns, 7 logic levels, subsystem.memory.controller.closing_bank_... (bank logic of the controller)
seed 4:  sdram_clk: 7.61 ns, 1 logic levels, subsystem.clocks.sdram_reset.g_sync_assert.released_TRELLIS_FF_Q -> sdram_address[0]$tr_io$IOL
regions: sdram_clk: 8.42 ns, 1 logic levels, subsystem.clocks.sdram_reset.g_sync_assert.released_TRELLIS_FF_Q -> sdram_dqm[3]$tr_io$IOL
```

On seed 4 and on the run with regions the worst sdram_clk path was the SDRAM domain reset, from its
synchronizer in the clock and reset unit across the die into the asynchronous reset of the command
pads' I/O registers on the right edge. c075777 gave the command pads a reset flop of their own,
released one cycle after the domain inside the SDRAM's power-up wait. Its four seeds were started
(post-placement sdram_clk estimates 80.8, 125.3, 75.2 and 122.3 MHz) but had 78,000 to 145,000 arcs left
after about 2,400 s of routing, so they were stopped, and 9eef6cf reverted the change for this release.
The release keeps the netlist of this record.

The worst core_clk paths are the host port's reply word assembly on seed 1 (16.61 ns) and the trace
capture's trigger logic on seed 4 (15.93 ns), which leave 50% or more of margin at 40 MHz.

## Crossings and pads, seed 1

```
core_clk -> rgmii_rxc: 1.39 ns, bound 8.00 ns     rgmii_rxc -> core_clk: 1.09 ns, bound 8.00 ns
core_clk -> sdram_clk: 1.42 ns, bound 8.00 ns     sdram_clk -> core_clk: 1.41 ns, bound 8.00 ns
core_clk -> tx_clk: 1.58 ns, bound 8.00 ns        tx_clk -> core_clk: 1.09 ns, bound 8.00 ns
core_clk -> usb_clk: 1.76 ns, bound 16.67 ns      usb_clk -> core_clk: 1.11 ns, bound 16.67 ns

  rgmii  I/O register to fabric            1.383 to  2.099  9 nets
  rgmii  fabric to I/O register            1.159 to  2.561  10 nets
  rgmii  pad to I/O register               0.600 to  0.600  5 nets
  sdram  I/O register to fabric            1.207 to  3.100  64 nets
  sdram  fabric to I/O register            1.204 to  3.445  55 nets
  sdram  fabric to pad output enable       2.364 to  4.159  32 nets
  sdram  reset to I/O register             3.811 to  5.695  24 nets
  usb    fabric to I/O register            1.488 to  4.727  10 nets
  usb    fabric to pad output enable       1.349 to  2.396  8 nets
```

Seed 4's crossings are 1.06 to 1.91 ns. Every crossing of both seeds is below its bound.

The two new checks of the timing report were seen to fail on bad inputs made from seed 4's files: a
net from a fabric flop to an SDRAM data pad added to the report ("sdram pad g_sdram_dq[0].buffer is
driven from the fabric"), and usb_clk constrained at 1,000 MHz ("crossing core_clk -> usb_clk: 1.91 ns
above its bound of 1.00 ns").

## Bitstream

`make flow-pack` packed the committed seed's route with `ecppack --compress` (1,284,371 bytes, no
message from ecppack).

## Placement of seed 1

Engine 0 orange, engine 1 blue, host port green, memory path red, trace unit purple, pads and top
level brown. The trace unit sits at the top next to the USB pins and the memory path along the right
edge next to the SDRAM pins.

![placement of seed 1](placement-seed1.png)
