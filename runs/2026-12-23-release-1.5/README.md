# Release 1.5: make release at 8f7f709

`make release` ran as one command in a fresh clone of 8f7f709 with an empty build folder and ended after
4,130 s (68 min 50 s) with exit status 0: every part passed. A CI run of de5bdef and testbench builds ran
beside it on the same 15 cores. The crossing report was then corrected once more (de5bdef, review row
D19, `tools/timing_report.py` only), the clone was brought to de5bdef, and `make flow-seeds` made the four
timing reports again from the same routes in 52 s, all passing; no stage before the report was redone,
because none of its inputs changed. The figures below come from those reports and from the run of
8f7f709.

An earlier run at 4a81397 (59 min 10 s) had every simulation, model, unit and route part pass, but two
checks failed: the crossing classification of every seed, because the PLL B lock now also reaches the key
cache flag's reset synchronizer, which `doc/crossings.rst` did not list, and because the LUT combining the
board reset with that lock was taken as an asynchronous source of its own; and `make tb-netlist-smoke`,
which did not build, because one task of the new trace tests forced the register bus outside the
testbench's netlist guard. 6445276 corrects both. The RTL and the place-and-route inputs of 4a81397 and 8f7f709 are the same, and
the four routes of the two runs, from two clones, are identical byte for byte (SHA-256 of seed 1's
`routed.json` 28c7d4737d53f7e7...), as is the bitstream.

Against release 1.4 (c0b1167) the release changes the trace drain's completion and abandon, adds status
bits 7 and 8 for a step on a bank not set and for a key cache not declared after a board reset or a PLL B
lock loss (VERSION 1.3.0), registers the choice of the next rotation constant, drops illegal load fields
in the DMA, and adds the host library's reset rules and numerics warnings.

## Results

| Part | Result | Figures |
|---|---|---|
| `make model` | pass | load protocol 3,108,868 states in 85 s, page ring 203,328 states in 66 s |
| `make refmodel-full` | pass | unchanged from release 1.4, as the arithmetic is: angle 1.954e-5 rad, magnitude 1.978e-5, maximum 2.651e-3, sum 1.533e-3 over every step; the fixed step of release 1.3 at score 6.498e-3, maximum 2.210e-3, sum 1.156e-3; rotation constants within 8.14e-8 rad over every 61st increment |
| `make numerics-decompose` | pass | the table of `doc/numerics.rst` (Error by source), unchanged |
| `make tb-long` | pass (5 of 5 runs) | 16.0000 cycles a key with no idle cycle at a step boundary, 5.0000 M keys/s for the pair; SDRAM 291.0 MB/s (`long_context` and each masked run), 176.1 MB/s (`decode_growth`); worst masked sum 1.659e-3, unmasked 1.363e-3 |
| `make host-software-release` | pass | 131,050 keys an engine at 16.0000 cycles a key, 5.0000 M keys/s; SDRAM 296.5 MB/s against 350; every result equal to the model (13 checks, 491 s) |
| `make tb-coverage` | pass | 98.8% of 3,083 lines, 67 of 67 runs |
| `make top-four-state` | pass | 241,727 checks |
| `make tb-netlist-smoke` | pass | smoke on the 58,121-cell netlist of the subsystem, 494 us simulated (130 s) |
| `make device-top-routed-smoke` | pass | the smoke test of `attn_fpga_top` on seed 1's routed netlist, 113 s |
| `make flow-seeds` | pass on all four seeds, reports again at de5bdef | below |
| `make flow-pack` | pass | 1,402,098 bytes from seed 1 |
| units out of context | pass | below |

## Place and route

| Seed | nextpnr (router1) | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Least hold slack |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,793 s (1,699 s) | 58.76 | 157.06 | 186.43 | 183.86 | 203.96 | +0.372 ns |
| 2 | 3,677 s (2,741 s) | 61.20 | 156.64 | 185.56 | 193.05 | 193.20 | +0.237 ns |
| 3 | 3,659 s (2,549 s) | 61.25 | 147.75 | 184.64 | 202.02 | 206.48 | +0.237 ns |
| 4 | 3,265 s (2,252 s) | 60.16 | 150.90 | 188.47 | 180.47 | 220.70 | +0.372 ns |

Frequencies are routed Fmax in MHz against 40, 125, 125, 125 and 60 MHz. The least setup slack is 1.232 ns
(sdram_clk, seed 3). The hold check covers 61,556 register endpoints on each seed. The largest bounded
crossing is 2.14 ns against 8 ns (seed 4), and every asynchronous input and fabric-driven output pad of
each seed is classified against `doc/crossings.rst` and passes.

```
clock                                         seed_1                      seed_2                      seed_3                      seed_4
core_clk                         58.76 +7.983 +0.372         61.20 +8.661 +0.237         61.25 +8.673 +0.237         60.16 +8.378 +0.372
sdram_clk                       157.06 +1.633 +0.471        156.64 +1.616 +0.471        147.75 +1.232 +0.372        150.90 +1.373 +0.372
  in  sdram_pll        PLL lock       -> subsystem.clocks.core_cache_reset LSR [core_clk], reset_sync, 1 LUT levels, 4.53 ns, ok
  in  usb_txe_n        pad            -> usb_txe_n DI/PADDI [usb_clk], I/O register, 0 LUT levels, 0.60 ns, ok
```

The core's longest path of each seed:

| Seed | Delay | Start and end |
|---|---|---|
| 1 | 17.02 ns, 1 logic level | engine 0's seed evaluator, from the quarter-sine block RAM to the cosine delta register, mostly routing |
| 2 | 16.34 ns | the trace capture's qualifier and wrap decision into the 32-bit wrap count's carry chain (35 cells with the CCU2C) |
| 3 | 16.33 ns | the same path from the selected qualifier register (43 cells) |
| 4 | 16.62 ns | the same path as seed 2 (37 cells) |

The choice of the next rotation constant, which limited seeds 1 and 2 of release 1.4 (17.50 and 22.0 ns,
seed 2 at 45.45 MHz), is on none of them. The core's least Fmax rose from 45.45 to 58.76 MHz. The design
takes 43,226 TRELLIS_COMB (51.7%), 24,404 TRELLIS_FF, 338 LUT RAM, 164 of 208 DP16KD and 146 of 156
MULT18X18D, 45 LUT cells more than release 1.4. nextpnr took 2,793 to 3,677 s a seed with one thread on
the shared machine (2,503 to 3,180 s in the run of 4a81397), against 1,754 to 2,786 s in release 1.4.

![placement of seed 1](placement-seed1.png)

The picture shows seed 1's placement by unit: engine 1 blue, engine 0 orange, host port green, trace red,
memory path purple.

## Units out of context

| Unit | Routed Fmax, MHz | Release 1.4 | Target, MHz |
|---|---|---|---|
| score engine with its generator | 70.44 | 73.71 | 53.3 |
| angle generator | 85.74 | 83.86 | 53.3 |
| page store | 104.19 | 104.19 | 53.3 |
| host port, core / rx / tx | 79.47 / 186.67 / 193.46 | 81.08 / 193.65 / 176.62 | 53.3 / 166.7 / 166.7 |
| trace, core / usb | 65.54 / 191.17 | 63.64 / 201.05 | 53.3 / 80.0 |
| memory path, core / sdram | 118.34 / 172.83 | 111.86 / 173.61 | 53.3 / 166.7 |

The memory path's log also shows `sdram_clk: 156.03 MHz (FAIL at 166.72 MHz)`, nextpnr's estimate after
placement; the routed figure passes. Out of context on seeds 2 and 3, run by hand at 01a2a88, the memory
path gave 177.46 and 166.44 MHz on sdram_clk, so one of three seeds misses its 166.7 MHz figure (README
known issue 7).

## New tests against release 1.4

The seven `trace_drain_*` tests were built against the RTL of c0b1167 (`git archive c0b1167 rtl`, with the
testbench of 01a2a88) and run with `tb/top/run_tests.sh`. Each failed:

| Test | First error on c0b1167 |
|---|---|
| `trace_drain_usb_reset_after` | TRACE_STATUS bit 6 fell with 2714 of 2718 bytes taken |
| `trace_drain_second_at_once` | bytes 2714 to 2717 lost |
| `trace_drain_txe_end` | TRACE_STATUS 0x00010015, bit 6 fell 1 times |
| `trace_drain_control_timing` | TRACE_CAPTURE 0x800c0015, expected 22 entries (the stop acted a cycle earlier) |
| `trace_drain_pin_event` | 774 bytes drained, 792 expected (the stop) |
| `trace_drain_abandon` | 38 bytes left after the abandon, none expected |
| `trace_drain_core_reset` | TRACE_STATUS 0x00000000 in the first cycle after the reset |

`constants_unset_bank` fails on c0b1167 (146 errors, status 0x01 where 0x80 is expected), and
`constants_first_cycle` passes there, because release 1.4 already met the wait. The co-simulated `core`
run of `host-software-edge-test` found on c0b1167 that steps of bank 1 scored zero after a core reset until
the bank was written twice (README known issue 20).

## Not run or not checked

No part ran on a board. The reports were made again at de5bdef after the run; the routes are those of
8f7f709. Only seed 1 was placed into the picture and the smoke tests, which run at zero delay. The hold
check takes zero clock skew, as nextpnr does. The tests of de5bdef that changed after 8f7f709
(`reset_sdram`, `load_held_reset`, and the two planted cases of `crossings-check-test`) ran in CI at
de5bdef, not in the release's coverage run.
