# make release at 3b997e9

`make -j8 release` ran as one command from a clean export of 3b997e9 into an empty build folder. It
placed and routed the netlist of that commit (39,089 LUT cells, 23,175 flip-flops, 132 DP16KD, 130
MULT18X18D) on seeds 1 to 4 side by side with the static placer and router1, with each seed stopped
after three hours of nextpnr. The machine also ran the release's simulations, two CI runs and, for its
last 90 minutes, the four seeds of the next netlist.

| Seed | nextpnr time | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Hold | Result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 5,432 s | 62.06 | 131.29 | 196.62 | 179.89 | 199.40 | +0.437 ns | every clock met |
| 2 | 3,607 s | 66.05 | 106.11 | 177.53 | 181.69 | 211.19 | +0.372 ns | sdram_clk missed by 1.42 ns |
| 3 | stopped at the 10,800 s limit, 27,463 of 176,783 arcs left after 10,060 s of routing | | | | | | | no result |
| 4 | 6,278 s | 63.49 | 138.24 | 183.86 | 172.15 | 213.17 | +0.237 ns | every clock met |

Frequencies are routed Fmax in MHz against 40, 125, 125, 125 and 60 MHz. Every crossing of seeds 1
and 4 is below its bound (largest 2.09 ns against 8.0 ns). The simulation targets of the release
passed with the figures of `runs/2026-12-21-release.md`: the model checks (3,108,868 and 203,328
states), the full-context model run within every bound, both long runs at 16.0000 cycles a key
(5.0000 M keys/s, SDRAM 290.8 and 176.4 MB/s), line coverage 98.4% of 2,844 points, the four-state
run (241,727 checks) and the netlist smoke test (52,036 cells, 309 us).

## The sdram_clk miss of seed 2

```
clk-to-q  0.46  0.46 Source subsystem.clocks.sdram_reset.g_sync_assert.released_TRELLIS_FF_Q.Q
routing   4.74  5.20 Net subsystem.sdram_rst_n (89,6) -> (120,61)
logic     0.21  5.40 Source subsystem.clocks.sdram_reset.g_sync_assert.released_LUT4_D.F
routing   3.66  9.07 Net subsystem.clocks.sdram_reset.g_sync_assert.released_LUT4_D_Z (120,61) -> (61,73)
setup     0.36  9.42 Source subsystem.memory.controller.arrive_next_..._TRELLIS_FF_Q.LSR
```

The sdram domain reset leaves its synchronizer in the clock and reset unit at the top of the die. Its
only load is the inverter that synthesis adds for the flops' active-high LSR, placed at the centre of
the 599 reset pins near the right edge, and the inverter then drives every reset pin of the memory
path, the 24 command pad registers among them. The two legs add up to 9.42 ns. The same net is the
worst sdram_clk path of seed 1 here (7.62 ns, to the `sdram_dqm[3]` pad register) and of seed 4 of
the netlist of 74966c9 (7.61 ns), so it fails or nearly fails on most placements.

1c642ed registers the domain reset once more inside the memory path and resets the domain from that
register. The synchronizer's output then has a whole cycle to reach the register, and the register
drives the inverter alone. The domain enters and leaves reset one sdram_clk edge later, which the
memory path and clock chapters state. The netlist of 1c642ed is routed in `runs/2026-12-21-release-1.0`.

## Routing time

Three seeds took 60 to 105 minutes and seed 3 was stopped at three hours, against 53 minutes to more
than two and a half hours for the netlist of 74966c9 (`runs/2026-12-21-pnr-3`). Router1 spends most
of its time on the last 20,000 arcs: seed 1 had 29,502 of 176,865 arcs left after 2,282 s of routing
and 804 after 4,757 s.

The seed summary of this run (`seeds.txt`) prints, for seed 3, the last post-placement estimates from
its log beside the routed figures of the other seeds without marking them as estimates. Those
figures (sdram_clk 113.40 MHz, for example) are not routed results. The summary marks such a seed
since the commit after release 1.0.

`make release` ended with exit 0: the committed seed and seed 4 pass, and `ecppack --compress` packed
seed 1's route into 1,293,336 bytes.

## Placement of seed 1

![placement of seed 1](placement-seed1.png)
