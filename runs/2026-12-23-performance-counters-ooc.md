# Performance counters out of context

The `performance_counters` unit was synthesized and routed alone with `make BUILD=build/rtl-counters
flow-ooc UNIT=performance_counters` on the default seed, against core_clk at 53.3 MHz and sdram_clk,
rx_clk and tx_clk at 166.7 MHz. Each run met every clock. The first two runs spent more LUTs than the
counters need. The fourth run is the unit as it stands, with the page-read stamp queue deepened from
four to six entries after the top-level counter tests found it too shallow (a page leaves the DMA's
order two cycles before its fill is signalled, so a fifth read can be open).

## Cause

The counters had the core reset as their asynchronous reset, so the clear of PERF_CONTROL could not use
the flops' reset input and yosys placed a LUT in front of each of the 1,536 counter bits to select
zero. The second run also holds the first-cycle gate of the cycle and idle counts and the frame start
tap of TX_FRAMES. Its core_clk Fmax fell from 123.52 to 104.96 MHz, and the path was not traced.

## Fix

The counters and the largest latency clear synchronously on the core reset or the clear, which share
the flops' own reset input. The snapshot registers keep the asynchronous reset and load through their
clock enable. The behaviour seen at the registers is unchanged, because the core clock runs while the
core is held in reset.

| Run | core_clk Fmax (MHz) | LUT | FF |
|---|---|---|---|
| 1, asynchronous clear | 123.52 | 4,927 | 3,415 |
| 2, asynchronous clear, first-cycle gate and TX_FRAMES at the frame start | 104.96 | 5,098 | 3,415 |
| 3, synchronous clear | 127.73 | 3,894 | 3,413 |
| 4, synchronous clear, six stamps | 121.20 | 3,763 | 3,478 |

The longest core_clk path of run 4 is 8.25 ns through 48 logic levels, from a synchronizer stage of
the SDRAM write count through its difference into the carry chain of LOAD_WRITE_WORDS:

```
core_clk: 8.25 ns, 48 logic levels, write_crossing.gray_sync.stage_TRELLIS_FF_Q_1 -> count[1]_TRELLIS_FF_Q_377
```

The crossings from sdram_clk, rx_clk and tx_clk route in 1.06 to 1.30 ns against their 6.00 ns
bound. Seeds 2 to 4 were not routed, and the
unit was not placed inside the whole chip, so its effect on the full-chip route is not measured.
