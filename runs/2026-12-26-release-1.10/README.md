# Release 1.10 run

`make release` ran in a fresh clone of dca97a8 from 00:57 and ended after 4,338 s with exit status 2,
beside a CI run (`bash .ci/run`) in another fresh clone for its first 25 minutes. The four seeds meet
every clock and hold, the crossings are within their bounds, the bitstream packed, the routed device-top
smoke test passed and the memory path out of context meets both clocks on seeds 1 to 3. The one part
that failed is the four-state run, not met as in releases 1.8 and 1.9 (README known issue 25).

Release 1.10 mends two faults of release 1.9 (`doc/design_review.rst`, L1 and L2, with L3 and L4 from
the review of the mends).

L1. The command processor wrote the acknowledged and expected sequences into a STATUS reply and an
at-once LOAD_ACK when it executed the request. The reply then waited while the builder sent engine
results, and a LOAD_ACK status 0 of a write that completed meanwhile left ahead of it with the newer
sequences. The builder now fills in those words, RESET_COUNT and the content of reads of
LOAD_ACKNOWLEDGED, LOAD_EXPECTED and RESET_COUNT in the cycle in which it takes the reply
(`reply_fill`). The review of that mend found L3: an at-once LOAD_ACK kept the status decided at
execution, and an sdram reset in between gave status 1 with an expected sequence at the load. The
builder now decides status 1 or 2 again against the expected sequence that it writes.

| Test | Release 1.9 (5e0762f) | dca97a8 |
|---|---|---|
| `reply_sequences_status` | fail: STATUS reply with acknowledged 20 after the LOAD_ACK with 21 | pass, 21 and 22 |
| `reply_sequences_repeat_load` | fail: status 1 LOAD_ACK with 20 after the status 0 LOAD_ACK with 21 | pass |
| `reply_sequences_register` | fail: LOAD_ACKNOWLEDGED read returns 20 | pass |
| `reply_sequences_sweep` (30 rounds) | fail: 4 errors, 6 replies passed by a LOAD_ACK | pass |
| `host-reply-fill-test` (582 checks) | 26 checks fail | pass; 10 planted faults caught |

On release 1.9 the frames of the failing case reach the wire at 113.9 us (engine 1's result), 114.6 us
(LOAD_ACK of load 21), 124.3 us (engine 0's result) and 125.0 us (STATUS reply), and at the same times
on dca97a8. The test reads a register 1,000 times first, so that every rotation constant is computed
before the steps, as on a board that has scored since its banks were written.

L2. `make mem-ooc` of 99d8d74, run again on this machine at 5e0762f, gave the release 1.9 figures
exactly (sdram_clk 165.51, 166.61 and 173.13 MHz). The failing paths ran from the write queue's credit
and the command state through `start_command` into the command registers' enables, and from the command
state through the decision into the issue register, five and six LUTs. A first change registered only
the start (`start_ready` formed from the next values of every start term, `issue_active_next`) and gave
175.38, 164.74 and 166.03 MHz: the start's register took the SDRAM initialisation counter's zero test
and the refresh compare, eight LUTs deep. `start_ready` was cut down to the staged command's own terms,
and each bank got flags for its decision terms formed from the next row state and readies (176.43,
180.05 and 189.65 MHz). With the registers that fed only those terms moved into simulation-only copies
for the checks (7163568), the figures are those below.

## Timing, four seeds of dca97a8

```
clock                 seed_1               seed_2               seed_3               seed_4
core_clk       60.07 +8.353 +0.400  62.09 +8.894 +0.471  62.13 +8.906 +0.237  57.25 +7.532 +0.237
rgmii_rxc     173.67 +2.242 +0.471 178.28 +2.391 +0.471 179.08 +2.416 +0.471 174.49 +2.269 +0.471
sdram_clk     146.35 +1.167 +0.462 149.54 +1.313 +0.471 162.26 +1.837 +0.237 131.04 +0.369 +0.471
tx_clk        211.86 +3.280 +0.478 176.49 +2.334 +0.473 193.69 +2.837 +0.471 196.19 +2.903 +0.471
usb_clk       178.25 +11.056 +0.471 186.85 +11.314 +0.471 184.84 +11.256 +0.473 166.42 +10.657 +0.471
seed_1: nextpnr exit 0, 2527 s   seed_2: 4076 s   seed_3: 2159 s   seed_4: 3735 s
hold checked on 71182 register endpoints
```

Longest paths: sdram_clk on seed 1 is the read-data FIFO's write side (6.83 ns), on seeds 2 and 3 the
bridge state and the staged command into the controller's command outputs, on seed 4 the sdram power
reset's synchronizer (7.63 ns, one LUT). core_clk is the command processor's load sequence compare into
its state on seed 1 (16.65 ns), the trace capture's trigger on seeds 2 and 3, and the DMA's abort through
the load data handshake between the host port and the memory path on seed 4 (17.47 ns, about nine tenths
routing). The largest clock crossing is 2.24 ns (core_clk to usb_clk, seed 4) against 16.67 ns, the
largest with an 8 ns bound 2.01 ns (core_clk to tx_clk, seed 4), and every asynchronous input and
fabric-driven output classifies on all four seeds. The routes ran beside the CI run and the release's
simulations, and seeds 2 and 4 took 68 and 62 minutes, against 20 to 29 minutes in release 1.9.

| | release 1.9 (99d8d74) | release 1.10 (dca97a8) |
|---|---|---|
| core_clk, least of four seeds | 61.27 MHz (seed 1) | 57.25 MHz (seed 4) |
| sdram_clk, least of four seeds | 127.44 MHz (seed 1) | 131.04 MHz (seed 4) |
| LUT cells | 47,731 | 47,708 |
| flip-flops | 28,508 | 28,492 |
| DP16KD / MULT18X18D | 164 / 146 | 164 / 146 |
| bitstream | 1,477,821 bytes | 1,474,602 bytes |

## Memory path out of context

```
seed 1: core_clk 110.24 MHz, sdram_clk 193.09 MHz
seed 2: core_clk 118.74 MHz, sdram_clk 186.36 MHz
seed 3: core_clk 117.25 MHz, sdram_clk 178.28 MHz
```

Against 53.3 and 166.7 MHz. The longest sdram_clk paths are the decision into the issue register (seed
1, 5.18 ns), the write data FIFO's read side (seed 2, 5.37 ns) and the next row state into a bank flag
(seed 3, 5.61 ns). 2,325 LUT4, 166 CCU2C, 1,965 flip-flops and 6 DP16KD.

## Other parts

- Units out of context (routed MHz, target 53.3 core, 166.7 rx and tx, 80 usb): score engine 72.99,
  angle generator 85.74, page store 104.19, host port core 78.78 (rx 191.09, tx 208.68), trace core 61.30
  and usb 207.73.
- Top-level CI list 93 of 93 runs, coverage 97.9% of 3,441 lines, `tb-long` at 16.0000 cycles a key on
  every run (SDRAM 291.0 MB/s on the full-context runs), `host-software-release` with the loads beside
  the steps at 98.5% of the link rate and SDRAM 294.7 MB/s, mutations 10 of 10 caught,
  `tb-power-up-release` 1,024 of 1,024 draws, `tb-netlist-smoke` 1 of 1, `device-top-routed-smoke` on
  seed 1's route passed, Murphi models 3,108,868 and 203,328 states.
- Four-state run: 18,755 checks passed and 32,360 failed, the same as in releases 1.8 and 1.9.
- CI: `bash .ci/run` in a fresh clone of 835ecf7 (the RTL and tests of dca97a8 with the verification
  chapter) with an empty HOME passed in 1,492 s beside this run, and in a fresh clone of 1362927 (with
  this record) in 1,172 s on an otherwise idle machine.
- A trial `make flow-seeds` of an uncommitted tree with the first form of both mends met every clock on
  all four seeds (sdram_clk 134.61 to 145.71 MHz, core_clk 51.22 to 59.62 MHz); its figures are not used.

## What failed

| Part | At dca97a8 | Cause | After |
|---|---|---|---|
| `top-four-state` | 18,755 passed, 32,360 failed | the receive FIFO's committed pointer has no reset | not mended (README known issue 25) |

The placement picture is `placement.png` (seed 1).
