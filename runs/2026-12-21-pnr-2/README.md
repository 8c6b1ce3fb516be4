# Place-and-route after the bridge FIFO fix, with and without the floorplan

Two full runs were started after the first record, both with the trace unit in the netlist. Neither
had finished routing when this record was written, so only post-placement estimates are given. A
session stop ends both, and they must be run again (`make release`).

| Run | Commit | Placer | Floorplan | Seeds | State |
|---|---|---|---|---|---|
| A | 9567da3 | static | none | 1 to 4 | seeds 2 to 4 stopped after 75 minutes to free cores for CI; seed 1 still routing after 6,400 s with 95,000 arcs left |
| B | 2d741e5 | static | `flow/floorplan.py` | 1 | still routing after 3,100 s with 97,000 arcs left |

Post-placement estimates from nextpnr (routed figures were about a seventh better in the first run):

| Clock | Target MHz | A, seed 1 | B, seed 1 |
|---|---|---|---|
| core_clk | 40 | 41.55 | 41.43 |
| sdram_clk | 125 | 82.45 (fail) | 143.99 |
| rgmii_rxc | 125 | 166.78 | 159.95 |
| tx_clk | 125 | 167.00 | 163.53 |
| usb_clk | 60 | 181.49 | 168.04 |

Both netlists contain the bridge FIFO change of 8a175c4. Without the floorplan the sdram_clk
estimate fell from the first run's 93 MHz to 82 MHz, because the memory path was again placed in
pieces across the die. With the floorplan, which keeps the memory path's block RAMs at the right of
the middle block RAM row next to the SDRAM pins, it is 144 MHz. The core_clk estimate of both is close to 40 MHz; in the first run the routed core_clk came out 20%
above its estimate.

The picture below is the placement of a floorplan trial with the committed floorplan, on the netlist
of c8e2b75 (placement only). Engine 0 (blue) takes the top band with its multiplier and block RAM rows,
engine 1 (orange) the lower bands, the host port (green) the left, the memory path (purple) the right
and the trace unit (red) the bottom, where the first run had the two engines interleaved. Two earlier
floorplans that also constrained every logic cell, or gave the angle generators a multiplier region
narrower than 36 sites, left the static placer's strict legaliser without progress; only the hard
blocks are constrained now.

Not done: routed timing of either run, seeds 2 to 4, hold, the cross-domain delays.

![placement with the floorplan](placement-floorplan.png)
