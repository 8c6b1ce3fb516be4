# Release runs outside place-and-route at c075777

The simulation and model parts of `make release` (`make model refmodel-full tb-long tb-coverage
top-four-state tb-netlist-smoke`) ran from a clean export of c075777 into an empty build folder. The
place-and-route part ran from a clean export of 74966c9 and is recorded in `runs/2026-12-21-pnr-3`.

| Target | Result | Figures |
|---|---|---|
| `make model` | pass | load protocol 3,108,868 states in 59 s, page ring 203,328 states in 51 s, no error found |
| `make refmodel-full` | pass | every schedule, pairing and first position within bounds: angle error 3.56e-4 rad (bound 6.0e-4), score 1.49e-2 log2 (3.0e-2), maximum 9.67e-3 (2.0e-2), sum 2.59e-3 relative (5.0e-3), as at 08e1995 |
| `make tb-long` | 2 of 2 pass | see below |
| `make tb-coverage` | pass, 35 of 35 runs | 98.4% of 2,847 line coverage points under `rtl/` |
| `make top-four-state` | pass | 241,727 checks, every output pad 0 or 1 from the second edge after its domain's reset release, RTL compiled as written |
| `make tb-netlist-smoke` | pass | smoke on the 52,051-cell netlist of `attn_subsystem`, 309 us simulated, 44 s run |

## Long runs

The rate is now measured at the engines by the testbench's rate monitor, from the key strobes of each
engine. Both runs are a single run of back-to-back steps per engine, with no idle key cycle at any step
boundary.

```
long_context (264 s wall)
RATE engine 0: 3 steps in 1 runs, 98304 keys in 1572864 cycles, 16.0000 cycles a key, 2.5000 M keys/s
RATE engine 0: idle cycles 0 at 2 boundaries inside runs (largest 0), 0 between keys of a step
RATE keys per second at the engines 5.0000 M against 5.0000 M at 40 MHz
RATE sdram use 290.8 MB/s against 350.0 MB/s (58.2% of 500 MB/s), window 26237.3 us

decode_growth (107 s wall)
RATE engine 0: 24 steps in 1 runs, 24276 keys in 388416 cycles, 16.0000 cycles a key, 2.5000 M keys/s
RATE engine 0: idle cycles 0 at 23 boundaries inside runs (largest 0), 0 between keys of a step
RATE keys per second at the engines 5.0000 M against 5.0000 M at 40 MHz
RATE keys per second from result arrival 4.9985 M, first step of each engine left out
RATE sdram use 176.4 MB/s against 350.0 MB/s (35.3% of 500 MB/s), window 9336.0 us
```

Engine 1 shows the same figures. The 4.9985 M keys/s of `runs/2026-12-21-long.md` was the
result-arrival figure, which it still is. It is biased by the growing result length: the results of the
last steps carry more window words than those of the first, so the last arrival is about 110 cycles
later per engine than the key stream alone would make it. That run's failure is therefore withdrawn,
and the check is now the one at the engines.

## Line coverage

`tb/top/coverage_summary.py` over the 35 CI runs with Verilator line coverage, by unit:

| Unit | Points covered |
|---|---|
| angle | 96.3% (290 of 301) |
| engine | 99.8% (532 of 533) |
| store | 100% (136 of 136) |
| mem | 99.8% (526 of 527) |
| host | 96.6% (804 of 832) |
| trace | 98.9% (371 of 375) |
| top, common, asic | 100% (143 of 143) |

The lowest files are `rtl/angle/query_rotator.sv` (85.5%, 65 of 76), `rtl/host/host_registers.sv`
(93.4%) and `rtl/host/command_processor.sv` (93.5%). The four trace points not reached are a stop
during the 8 arming cycles, which register frames over Ethernet cannot reach because they arrive more
than 8 cycles apart.
