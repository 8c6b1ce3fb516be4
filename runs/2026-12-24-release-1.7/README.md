# Release 1.7 run

`make release` ran in a fresh clone of f7723da from 07:23 and ended after 2,602 s with exit status 2.
The four seeds meet every clock and hold, the bitstream packed, and every unit out of context meets its
target. Two parts failed: the routed device-top smoke test, on a fault of its own bench, and the
four-state run, which did not finish. The bench fault is mended in 7c751c9, which changes no RTL or flow
file, and the routed smoke test then passed in the same clone on seed 1's route of f7723da. The
four-state run of 7c751c9 finishes and fails (below).

## Timing, four seeds of f7723da

```
clock             seed_1                seed_2                seed_3                seed_4
core_clk     58.39 +7.875 +0.237   58.97 +8.042 +0.372   51.04 +5.406 +0.372   60.46 +8.459 +0.237
rgmii_rxc   181.79 +2.499 +0.471  173.79 +2.246 +0.471  178.38 +2.394 +0.471  183.82 +2.560 +0.471
sdram_clk   148.35 +1.259 +0.471  140.19 +0.867 +0.462  134.81 +0.582 +0.471  133.58 +0.514 +0.471
tx_clk      172.15 +2.191 +0.471  179.76 +2.437 +0.535  183.69 +2.556 +0.471  178.28 +2.391 +0.479
usb_clk     181.65 +11.161 +0.473 176.55 +11.002 +0.473 178.03 +11.049 +0.471 205.80 +11.807 +0.471
seed_1: nextpnr exit 0, 2060 s    seed_2: 2076 s    seed_3: 1770 s    seed_4: 1649 s
```

Longest paths: sdram_clk on every seed is the controller's command decision into its issue or
closing-bank logic (6.74, 7.13, 7.42 and 7.49 ns, 8 LUT levels). core_clk is the memory path's command
FIFO write enable (seeds 1 and 3, 17.13 and 19.59 ns), the trace capture's trigger (seed 2, 16.96 ns)
and the angle generator's sine table (seed 4, 16.54 ns). No reset path reaches an SDRAM pad; release
1.6's seed 2 failed on one (8.58 ns to `sdram_dqm[3]`). Every crossing is within its bound (largest
1.58 ns against 8.00 ns) and the asynchronous inputs and outputs classify on all four seeds.

| | release 1.6 (a20a97f) | release 1.7 (f7723da) |
|---|---|---|
| sdram_clk, least of four seeds | 116.59 MHz (seed 2, fail) | 133.58 MHz (seed 4) |
| LUT cells | 46,896 | 46,998 |
| flip-flops | 28,009 | 28,191 |
| DP16KD / MULT18X18D | 164 / 146 | 164 / 146 |
| bitstream | not made | 1,456,514 bytes |

## Other parts

- Units out of context (MHz, target 53.3 core, 166.7 sdram): score engine 75.39, angle generator
  85.74, page store 104.19, host port core 78.93, trace 75.56, memory path core 110.28 / 114.47 /
  107.76 and sdram 181.72 / 186.01 / 171.61 on seeds 1 to 3.
- `tb-long` at 16.0000 cycles a key on every run; `host-software-release` with the loads beside the
  steps at 98.6% of the link rate, 16.0000 cycles a key on each engine, SDRAM 294.8 MB/s.
- Coverage 97.8% of 3,338 lines; refmodel-full within every bound (angle 1.56e-5 rad); mutations 10 of
  10 caught; device-top planted pad faults caught; `tb-power-up-release` 1,024 of 1,024 draws passed.

## What failed

| Part | At f7723da | Cause | After |
|---|---|---|---|
| `device-top-routed-smoke` | sdram word 0 of key 0 read 0xa5c35a3d | the device-top bench gave the board model one DQ enable bit where it takes one a pin | 7c751c9: passes on seed 1's route of f7723da |
| `top-four-state` | no summary line, time limit | the bench's resets started at 0 with no edge, so reset never released | 7c751c9: finishes in about 30 s, 18,753 passed and 32,362 failed |

The four-state run of 7c751c9 fails on two resetless flops. The committed pointer of the receive FIFO
has no reset, so in four states the core's compare with its own copy is unknown, and the unknown read
spreads through the command processor into the soft reset requests and the core reset. On silicon both
copies hold the same value and the compare is false, so this is four-state pessimism, but the check is
not met. With that pointer cleared by the board reset (tried in the working tree, not committed, because
it changes the RTL after the release route) the run left 2 failures: the read enable of the memory
path's read-data FIFO is unknown for two core cycles after the core reset, before the bridge clears that
FIFO. The placement picture is `placement.png` (seed 1).
