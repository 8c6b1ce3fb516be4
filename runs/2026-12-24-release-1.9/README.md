# Release 1.9 run

`make release` ran in a fresh clone of 99d8d74 from 23:26 and ended after 1,973 s with exit status 2,
beside a top-level CI list run. The four seeds meet every clock and hold, the crossings are within their
bounds, the bitstream packed and the routed device-top smoke test passed. Two parts failed: the
four-state run, not met as in release 1.8 (README known issue 25), and `mem-ooc`, where the memory path
out of context misses 166.7 MHz on sdram_clk on seeds 1 and 2 (165.51 and 166.61 MHz).

Release 1.9 mends one fault of release 1.8 (`doc/design_review.rst`, K1). The score engine set a held
step's load-conflict flag (STEP_RESULT bit 5) when a load entered the SDRAM command order, and a soft
sdram reset that then dropped the load before any of its WRITEs reached the pins left the bit set. The
SDRAM controller now marks each load's first WRITE at its command outputs, the memory path counts those
at the pads' edge and crosses the count to core_clk, and the DMA names the first dropped load that had
no WRITE (`load_cut_sequence`). An engine's hit is pending until the load is reported written or cut,
and only a load with a WRITE at the pads sets the bit.

| Test | Release 1.8 (ec0092f) | d6213c7 | 99d8d74 |
|---|---|---|---|
| `load_drop_conflict` | fail: engine 1 0x21, engine 0 0x31 | pass | pass |
| `load_drop_conflict_sweep` (24 rounds) | fail: 10 rounds without a WRITE end with 0x21 | pass | pass |
| `load_drop_lock_loss` (60 us PLL B loss) | fail: engine 1 0x031 | fail: 0x031, and the score engine's check of a result formed while a conflict is pending | pass |

## The run of 84610bd

A first release run, of 84610bd from 22:21 (2,549 s, exit 2), met every clock and hold on all four seeds
and passed every part but the four-state run and `mem-ooc`, where seed 3 gave 161.42 MHz on sdram_clk.
Its longest path ran from the controller's command decision into the new flag of a load's first WRITE,
which took `start_command` and the decision. 99d8d74 sets the flag in every cycle without an active
command and clears it on a WRITE in the issue register, so it takes registered inputs only. An earlier
start, of d6213c7, was stopped after the review of the mend showed K2: the cut came at the end of the
bridge handshake, which waits for the sdram domain to leave reset, and a PLL B lock loss longer than the
poisoned fill let a step form its result with the conflict still pending. 84610bd decides the cut four
core cycles after the abort.

## Timing, four seeds of 99d8d74

```
clock                 seed_1               seed_2               seed_3               seed_4
core_clk       61.27 +8.679 +0.237  62.48 +8.995 +0.372  62.69 +9.048 +0.437  62.62 +9.030 +0.372
rgmii_rxc     164.72 +1.929 +0.471 167.53 +2.031 +0.471 160.26 +1.760 +0.471 189.86 +2.733 +0.471
sdram_clk     127.44 +0.153 +0.471 137.55 +0.730 +0.471 138.95 +0.803 +0.471 147.04 +1.199 +0.471
tx_clk        174.86 +2.281 +0.473 163.96 +1.901 +0.473 170.65 +2.140 +0.471 191.06 +2.766 +0.471
usb_clk       191.35 +11.440 +0.471 215.05 +12.016 +0.473 183.49 +11.216 +0.471 217.30 +12.064 +0.471
seed_1: nextpnr exit 0, 1332 s   seed_2: 1727 s   seed_3: 1723 s   seed_4: 1222 s
hold checked on 71255 register endpoints
```

Longest paths: sdram_clk on seed 1 is the domain reset's register into the controller's command flops
(7.85 ns, 3 LUT levels), on seed 2 the read-data FIFO's write side, on seeds 3 and 4 the controller's
command decision. core_clk is the command FIFO's write enable on seed 1 (16.32 ns) and the trace
capture's qualifier select on seeds 2 to 4. The largest clock crossing is 2.07 ns (core_clk to tx_clk)
against 8.00 ns, and every asynchronous input and fabric-driven output classifies on all four seeds.

| | release 1.8 (a7cb10f) | release 1.9 (99d8d74) |
|---|---|---|
| core_clk, least of four seeds | 55.45 MHz (seed 3) | 61.27 MHz (seed 1) |
| sdram_clk, least of four seeds | 131.84 MHz (seed 1) | 127.44 MHz (seed 1) |
| LUT cells | 47,106 | 47,731 |
| flip-flops | 28,287 | 28,508 |
| DP16KD / MULT18X18D | 164 / 146 | 164 / 146 |
| bitstream | 1,466,660 bytes | 1,477,821 bytes |

## Memory path out of context

```
seed 1: core_clk 109.29 MHz, sdram_clk 165.51 MHz (FAIL at 166.72 MHz)
seed 2: core_clk 109.95 MHz, sdram_clk 166.61 MHz (FAIL at 166.72 MHz)
seed 3: core_clk 109.00 MHz, sdram_clk 173.13 MHz
```

Release 1.8 gave 171.82, 183.65 and 181.82 MHz on sdram_clk. The failing paths of seeds 1 and 2 run
through the controller's existing start and decision logic (seed 1 from a flop of the write queue block
through `start_command` into an enable of the command state, seed 2 from the command state through the
decision), about three quarters routing (4.54 of 6.04 ns on seed 1). The sdram domain gained only the
first-WRITE flag, `write_started` and the 4-bit started count, none of them on those paths, so the loss
is one of placement. No change was made for it.

## Other parts

- Units out of context (routed MHz, target 53.3 core, 166.7 rx and tx, 80 usb): score engine 72.99,
  angle generator 85.74, page store 104.19, host port core 79.96 (rx 192.75, tx 203.13), trace core 61.30
  and usb 207.73.
- Top-level CI list 89 of 89 runs, coverage 97.8% of 3,395 lines, `tb-long` at 16.0000 cycles a key on
  every run (SDRAM 291.0 MB/s on the full-context runs), `host-software-release` with the loads beside
  the steps at 98.6% of the link rate and SDRAM 294.8 MB/s, mutations 10 of 10 caught,
  `tb-power-up-release` 1,024 of 1,024 draws, `tb-netlist-smoke` 1 of 1.
- Four-state run: 18,755 checks passed and 32,360 failed, the same as in release 1.8.

## What failed

| Part | At 99d8d74 | Cause | After |
|---|---|---|---|
| `mem-ooc` | seeds 1 and 2 at 165.51 and 166.61 MHz on sdram_clk | placement of the controller's existing start logic | not mended (README known issue 7) |
| `top-four-state` | 18,755 passed, 32,360 failed | the receive FIFO's committed pointer has no reset | not mended (README known issue 25) |

The placement picture is `placement.png` (seed 1).
