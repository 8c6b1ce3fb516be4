# First full place-and-route

The whole design was placed and routed once on the LFE5U-85F-7BG554C, seed 1, with the flow's
settings (`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, router1). The netlist
came from commit 79eba65 with the device views and flow of cb9d84e, before the trace unit was
wired in. Synthesis took 263 s; nextpnr took 4,215 s, of which routing was about 3,500 s. It ended
with exit code 1 because sdram_clk missed its constraint. The other three seeds of that netlist
were stopped during routing to free cores.

| Clock | Target MHz | Fmax MHz | Setup slack ns | Hold slack ns |
|---|---|---|---|---|
| core_clk | 40 | 69.42 | 10.594 | 0.237 |
| rgmii_rxc | 125 | 188.15 | 2.685 | 0.471 |
| sdram_clk | 125 | 106.75 | -1.368 | 0.471 |
| tx_clk | 125 | 130.92 | 0.362 | 0.471 |
| usb_clk | 60 | 654.88 | 15.139 | 1.392 |

| Resource | Used | Available |
|---|---|---|
| LUT cells | 35,920 | 83,640 |
| flip-flops | 27,139 | 83,640 |
| LUT RAM | 845 | 10,455 |
| DP16KD | 99 | 208 |
| MULT18X18D | 130 | 156 |
| I/O | 100 | 365 |

The sdram_clk path that failed ran from the bridge's hold flop through the read-data FIFO's write
enable into its pointer increment, level subtract and full compare (11 levels, 9.37 ns, 3.15 ns of it
the first route, because the memory path was placed in three pieces). The FIFO now registers level
and full from two precomputed values and the write enable only selects between them (commit
8a175c4).

Routing was slow because the placer interleaved the two engines in bands across the whole die
(picture), so each engine's buses cross the other's. A router2 run with congestion maps, on the next netlist (trace unit
wired in) with the same placer, stopped improving at about 14,000 overused wires after 12
iterations, concentrated in the lower middle of the die. A floorplan that gives each engine its own multiplier and block RAM rows, as the
architecture intends, is the next step.

Cross-domain routed delays, all below the 8 ns bound of doc/crossings.rst:

```
core_clk -> sdram_clk: 2.09 ns    sdram_clk -> core_clk: 1.95 ns
core_clk -> rgmii_rxc: 1.39 ns    rgmii_rxc -> core_clk: 1.30 ns
core_clk -> tx_clk: 1.91 ns       tx_clk -> core_clk: 1.09 ns
usb_clk -> core_clk: 0.90 ns
```

Not checked in this run: the trace unit (not yet wired), the I/O interface budgets against pin
timing (nextpnr does not time pads), and the three other seeds.

![placement](placement.png)
