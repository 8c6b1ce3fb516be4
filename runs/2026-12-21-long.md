# Long Verilator runs at ef890f1

`make tb-long` ran the two long entries of `tests/cases/top/long.txt` on the top-level testbench,
seed 1, with the SDRAM model behind the board traces and the assumed pad delays.

| Run | Result | Keys per second | SDRAM use | Wall time |
|---|---|---|---|---|
| long_context (three steps per engine of 32,768 keys, full-rate key loads beside them) | pass | 5.0000 M | 291.0 MB/s, 58.2% of 500 MB/s | 284 s |
| decode_growth (24 steps, key count growing by one a step) | fail | 4.9985 M | 176.4 MB/s, 35.3% | 116 s |

```
RATE keys per second 5.0000 M against 5.0000 M at 40 MHz
RATE sdram use 291.0 MB/s against 350.0 MB/s (58.2% of 500 MB/s), window 26236.6 us
RATE keys per second 4.9985 M against 5.0000 M at 40 MHz
ERROR 22966346000 ps: scoring rate 4.9985 M keys/s below 5.0000 M
```

Every step of both runs matched the bit-exact model. The decode rate is taken from the arrival of
results at the host, and result frames of the two engines queue behind each other on the transmit
link, so the measurement is good to about 0.1%. The shortfall of 0.03% is therefore not proven, and
it is not explained either: the engine unit bench measures exactly 16 cycles a key across back-to-back
steps of 64 keys or more. The run stays a failure until the rate is measured at the engines.
