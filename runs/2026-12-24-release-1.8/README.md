# Release 1.8 run

`make release` ran in a fresh clone of a7cb10f from 16:56 and ended after 4,032 s with exit status 2,
beside a CI run and a four-seed route of the same RTL in another folder. The four seeds meet every clock
and hold, the crossings are within their bounds, the bitstream packed and the routed device-top smoke
test passed. Two parts failed: the four-state run, which is not met as in release 1.7, and the build of
the netlist smoke test's testbench, on a warning in one of the new tests. 1ddaa23 mends the test, and
`make tb-netlist-smoke` then passed in the same clone on the netlist of a7cb10f.

Release 1.8 mends three faults of release 1.7 (`doc/design_review.rst`, H1 to H3). The flops that copy
the SDRAM pads' command for the performance counters took the domain reset, which the pads no longer
take, so the commands the pads complete as a soft sdram reset takes effect went uncounted. The reply
builder summed the IPv4 checksum from IP_ADDRESS in one cycle and wrote the header words from the live
address registers over the next ones. The trace capture selected its probe group from the live
TRACE_GROUP while the header reports the group of the arm. Each mend has a test that fails on the RTL of
release 1.7:

| Test | Release 1.7 (b3ed087) | a7cb10f |
|---|---|---|
| `counters_sdram_reset`, seeds 1 to 3 | fail: LOAD_WRITE_WORDS 760 for 762 WRITE commands (seed 1), PAGE_READ_WORDS 6,880 for 861 READs (seed 2) | pass, also seeds 4 to 43 |
| `reply_address_ip` | fail: 25 LOAD_ACKs whose IPv4 header sums to 0x0104 | pass |
| `reply_address_mac_low` | fail: 3 replies from a MAC neither old nor new | pass |
| `reply_address_arp_ip`, `reply_address_arp_mac_low` | fail: 2 and 22 mixed ARP replies | pass |
| `reply_address_mac_high`, `reply_address_udp_port` | pass (each register sits in one header word) | pass |
| trace unit bench, TRACE_GROUP case | 27 failures, 1,303 passed | 1,338 passed |

## Timing, four seeds of a7cb10f

```
clock                 seed_1               seed_2               seed_3               seed_4
core_clk       56.02 +7.148 +0.237  60.05 +8.347 +0.237  55.45 +6.967 +0.437  55.94 +7.123 +0.237
rgmii_rxc     160.95 +1.787 +0.471 158.96 +1.709 +0.471 166.28 +1.986 +0.471 173.88 +2.249 +0.471
sdram_clk     131.84 +0.415 +0.471 137.53 +0.729 +0.462 137.65 +0.735 +0.462 133.26 +0.496 +0.471
tx_clk        212.18 +3.287 +0.473 194.93 +2.870 +0.471 202.43 +3.060 +0.478 187.48 +2.666 +0.471
usb_clk       204.71 +11.781 +0.471 206.06 +11.813 +0.471 174.67 +10.941 +0.471 208.94 +11.880 +0.471
seed_1: nextpnr exit 0, 1942 s   seed_2: 1778 s   seed_3: 3611 s   seed_4: 2611 s
hold checked on 70741 register endpoints
```

Longest paths: core_clk is the memory path's command FIFO write enable on seeds 1, 2 and 4 (17.85,
16.65 and 17.88 ns, 9 LUT levels) and the receive buffer's block RAM into engine 0's query exponent on
seed 3 (18.03 ns). sdram_clk is the controller's command decision into the command FIFO's read on seeds
1 and 4 (7.59 and 7.50 ns), that FIFO's read on seed 2 (7.27 ns) and the read-data FIFO's write on seed 3
(7.27 ns). The largest clock crossing is 2.07 ns (core_clk to tx_clk) against 8.00 ns, and every
asynchronous input and fabric-driven output classifies on all four seeds. The same four routes were
made from the RTL of da705c8 in another folder, and all four gave configurations identical byte for byte
to this run's.

| | release 1.7 (f7723da) | release 1.8 (a7cb10f) |
|---|---|---|
| core_clk, least of four seeds | 51.04 MHz (seed 3) | 55.45 MHz (seed 3) |
| sdram_clk, least of four seeds | 133.58 MHz (seed 4) | 131.84 MHz (seed 1) |
| LUT cells | 46,998 | 47,106 |
| flip-flops | 28,191 | 28,287 |
| DP16KD / MULT18X18D | 164 / 146 | 164 / 146 |
| bitstream | 1,456,514 bytes | 1,466,660 bytes |

## Other parts

- Units out of context (routed MHz, target 53.3 core, 166.7 sdram, 80 usb): score engine 75.56, angle
  generator 85.74, page store 104.19, host port core 76.83 (rx 192.27, tx 196.23), trace core 61.30 and
  usb 207.73, memory path core 108.71 / 112.21 / 112.02 and sdram 171.82 / 183.65 / 181.82 on seeds 1 to
  3. The trace unit's core_clk limit is the trigger-cycle arithmetic of `doc/trace.rst`.
- Top-level CI list 86 of 86 runs, coverage 97.8% of 3,344 lines, `tb-long` at 16.0000 cycles a key on
  every run (SDRAM 291.0 MB/s on the full-context runs), `host-software-release` with the loads beside the
  steps at 98.5% of the link rate and SDRAM 294.7 MB/s, `refmodel-full` within every bound (score
  6.50e-3 log2, sum 1.16e-3), mutations 10 of 10 caught, `tb-power-up-release` 1,024 of 1,024 draws.
- Four-state run: 18,755 checks passed and 32,360 failed, with the same causes as in release 1.7 (the
  receive FIFO's resetless committed pointer, README known issue 25).

## What failed

| Part | At a7cb10f | Cause | After |
|---|---|---|---|
| `tb-netlist-smoke` | the testbench did not build: WAITCONST on `wire_headers_taken` | the reply tests' wire monitor waited on a flag that only the RTL builds set | 1ddaa23: builds and passes, 1 of 1, on the netlist of a7cb10f in the same clone |
| `top-four-state` | 18,755 passed, 32,360 failed | the receive FIFO's committed pointer has no reset, as in release 1.7 | not mended (README known issue 25) |

The CI run of a7cb10f beside this release failed on a time-out of one planted memory path fault, which
holds its bench to the 20 ms limit (about 90 s of an idle core) and met the bench's 120 s limit on the
loaded machine. cbe6e20 gives the planted faults a limit of 400 s, and `bash .ci/run` from a fresh clone
of cbe6e20 with an empty HOME then passed in 1,071 s beside the release. The placement picture is
`placement.png` (seed 1).
