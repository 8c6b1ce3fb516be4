# Release 1.6 run

`make release` ran in a fresh clone of a20a97f from 15:02 on a machine shared with CI runs and testbench
builds. The simulations, coverage, model checks, mutations and units out of context finished; the four
seeds were still routing, or had failed, when this record was written, so the run has no exit status here.
Release 1.6 is not closed: seed 2 fails sdram_clk.

## What failed and why

| Part | Result at a20a97f | Cause | After |
|---|---|---|---|
| place and route, seed 2 | sdram_clk 116.59 MHz against 125 (setup -0.577 ns) | the sdram domain's reset flop `subsystem.memory.domain_rst_n` drives the I/O register of `sdram_dqm[3]` over 8.58 ns of routing with one logic level; the placement estimate of sdram_clk fell from 134 MHz (release 1.5, seed 1) to 70 to 76 MHz on all four seeds, with 3,670 more LUTs of the performance counters in the device | not fixed; the I/O registers need a reset flop of their own placed beside the pads, or no reset (known issue 25) |
| `top-four-state` | Icarus stops in elaboration on `register_written[reg_address[9]][reg_address[3:2]]` | the bank set state was a two-dimensional packed array indexed by two signals | fed4ffa keeps it as one 8-bit vector, same logic; `make top-four-state` then passes, 241,727 checks |
| `host-software-release` | the loads beside the steps ran at 44.6% of the link rate | the library sent STATUS before every load call | 75bb7f1 checks RESET_COUNT in a load call only when none was seen for 1 ms; the run then passes at 98.5% of the link rate, SDRAM 294.7 MB/s, 16.0000 cycles a key on each engine, results equal to the model |
| `tb-coverage` | `smoke_random_init` failed | the counter tests' observer started on a reset output that read high before its first assertion under random initial values | 75bb7f1 starts the observer at the first reset it sees; the test passes |

The route of seed 2 (nextpnr exit 1 after 3,495 s with one thread) from `timing.txt`:

```
core_clk                      40.00     60.66     8.515    0.372  PASS
rgmii_rxc                    125.00    191.20     2.770    0.471  PASS
sdram_clk                    125.00    116.59    -0.577    0.462  FAIL
tx_clk                       125.00    178.79     2.407    0.471  PASS
usb_clk                       60.00    202.22    11.721    0.536  PASS
  sdram_clk: 8.58 ns, 1 logic levels, subsystem.memory.domain_rst_n_TRELLIS_FF_Q -> sdram_dqm[3]$tr_io$IOL
  core_clk: 16.49 ns, 7 logic levels, subsystem.host.receive_buffer.storage.g_inferred.memory.0.0 -> subsystem.g_engine[0].engine.upload_exponent_TRELLIS_FF_Q_17
LUT            46896      83640   56.1%
FF             28009      83640   33.5%
DP16KD           164        208   78.8%
MULT18X18D       146        156   93.6%
```

The design now takes 46,896 LUT cells (43,226 in release 1.5), above the requirements' total of about
46,000 by the counters. The crossings of seed 2 are all within their bounds (largest 1.60 ns against
8.00 ns). Seeds 1, 3 and 4, the bitstream, the placement picture, the crossing classification of every
seed and the routed device-top smoke test were not finished when this record was written.

## What passed

- `make tb-long`: five long runs at 16.0000 cycles a key with no idle cycle at a step boundary, SDRAM
  291.0 MB/s on the full context beside loads; `long_context_counters` reads the counters at the end:

```
COUNTERS engine 0: 98304 keys (0 masked), 3 steps, cycles scoring 1572864 idle 532461 page wait 0 dependency wait 0 constant wait 432 back-pressure 0 overhead 294 of 2106051
COUNTERS engine 0: 98304 keys against 98304 key strobes at the rate monitor, 2.5000 M keys/s over the scoring cycles
COUNTERS memory: 6144 page reads, latency 206.9 cycles on average and 649 at most, 1769472 words read, 1149120 written, 9739 refreshes
COUNTERS host port: 4080 frames received, 4079 sent, dropped 0 filter 0 full 0 error 0 checksum
```

- `make tb-coverage`: 97.8% of 3,294 line coverage points (target 90%), every run passing but
  `smoke_random_init` (above).
- `make refmodel-full`: angle 1.56e-5 rad, score 6.50e-3 log2, maximum 2.21e-3 log2, every bound held.
- `mutation-check` (now in the release): rows 1 to 3 and 5 to 10 of `tests/mutations.csv` each caught,
  among them the trigger and stop delays (rows 5 and 6) and one miscount in each counter group (7 to 10).
- `host-import-full`: a 32,768-token context of both heads imported from float16 arrays, 4 steps equal to
  the model and within the bounds, counters equal to the run (24 checks).
- Units out of context, default seed (MHz): score engine 75.56, angle generator 85.74, page store 104.19,
  host port core 79.90, rx 172.06, tx 173.25, trace 65.54 and usb 191.17; memory path on seeds 1, 2 and 3
  core 112.31, 107.93, 106.87 and sdram 169.58, 176.83, 175.13, against 53.3 and 166.7. The performance
  counters alone: core 121.20 MHz, 3,763 LUTs and 3,478 flops (`runs/2026-12-23-performance-counters-ooc.md`).

No placement picture is committed with this record, because seed 1 had not finished routing.
