# Routing congestion of the full design: cause and fix

The netlist of 9f61871 (38,600 LUT cells, 28,900 flip-flops, 130 of 156 MULT18X18D, 131 of 208
DP16KD) did not finish routing. With the hard-block floorplan of that commit, router1 still had
89,600 of 184,200 arcs left after 7,400 s, and router2 stalled at about 15,000 overused wires. The
cause was found from router2's congestion maps (`--router2-heatmap`) on one saved placement of each
netlist, then routed again with router1 from the same placement.

## Where the wires are overused

Router2's overuse by tile row, iteration 2, placement with the floorplan (netlist 9f61871): the rows
with more than 1.5 times the mean are the three tile rows around each engine's multiplier row and
block RAM row.

```
row sums (y): 9:1796 10:1946 11:1938 12:1738 21:1883 22:1866 23:1655 57:1982 58:2202 59:2467
              60:1671 66:1537 67:1696 68:2061 69:2918 70:1960 71:2039 72:1727
```

![congestion before the fix](congestion-before.png)

Overuse by net group at the same iteration (overuse, nets):

```
15425 5146 subsystem.g_engine[].engine.columns.g_column[]        products and adders of the columns
10204 2217 subsystem.g_engine[].store.block_data[]               page-store block outputs
 4636 1942 subsystem.g_engine[].store.block_output[][]           their registers, into the 18-row OR
 4488 1905 subsystem.g_engine[].engine.g_dequantizer[].dequantizer
 3625   69 subsystem.g_engine[].engine.lane_control[]            query read address, fanout 289 to 577
 3581  144 subsystem.g_engine[].store.write_word[]               write data to 18 blocks a bit
 2321  144 subsystem.g_engine[].engine.columns.key_broadcast[]   rotated key to 32 multipliers
 2193  856 subsystem.g_engine[].engine.columns.query_lane[]
```

Every engine sent 32 products of 36 bits out of its multiplier row into fabric registers, and every
page store spread 36 blocks of 512 x 36 along a block RAM row and brought all 1,296 block outputs to
one 18-input OR. The floorplan made both worse by holding an engine's multipliers in one row and its
block RAMs in one row.

## Fix

- Column and rotator multipliers go through a `multiplier` wrapper whose device view uses the
  MULT18X18D input and output registers (52b4fef). The key and query registers of every column
  multiplier and every product register move into the multiplier, which removes 6,000 flip-flops from
  the tiles next to the multiplier rows and gives each multiplier its own copy of the key.
- The page store uses 1,024 x 18 blocks in nine rows, in three groups of three rows with their own
  write and read-address registers and a masked OR per group (52b4fef). The fabric routes 648 block
  outputs and 648 write inputs per store instead of 1,296 of each, with the same 6-cycle read.
- The flow places without region constraints (cf60def).

| Figure | 9f61871 | multipliers and row groups | and 1K x 18 blocks |
|---|---|---|---|
| flip-flops | 28,943 | 22,897 | 22,867 |
| LUT4 / CCU2C after synthesis | 23,040 / 4,462 | 23,947 / 4,484 | 23,060 / 4,462 |
| arcs to route | 184,179 | 180,463 | 175,864 |
| router1, free placement: arcs left after 788 s | not run | 111,806 | 129,758 |
| router1, free placement: routing time | not run | 5,727 s | 5,488 s |
| router1, floorplan: arcs left after about 785 s | 151,162 | 163,853 | not run |
| router1, floorplan: routing time | not finished, 89,612 left after 7,417 s | stopped | not run |
| router2, free placement: overused wires at iteration 7 | 15,847 | 13,116 | not run |
| router2, free placement: overused wires at the last iteration run | 15,374 (8) | 12,086 (12) | not run |
| router1, memory, host and trace block RAMs by their pins: arcs left after 1,620 s | not run | not run | 127,961 (free: 101,583) |
| the same with the trace block RAMs in the top row: arcs left after 1,510 s | not run | not run | 140,945 (free: 105,053) |

The middle column is a working tree between 9f61871 and 52b4fef with the multiplier registers and the
row groups of 512 x 36 blocks; the last column is 52b4fef.

The routes in this table were made from a placement saved with `--write` and reloaded with
`--no-place`. A reloaded design loses the clock constraints that the packer derives, so these routes
ran against nextpnr's default 12 MHz and only their congestion and run time are comparable; their
timing is not used anywhere. They shared the machine with 12 to 14 other busy jobs, which slows
nextpnr, so their run times are comparable with each other but not with the release runs. The release runs route in the same process as placement.

After the fix router2 still stalls at about 12,000 overused wires, and the remaining overuse is again
led by the column products (3,350 of 25,236 at iteration 11), now from the multiplier outputs
themselves. The multipliers are 83% used, so every multiplier row is nearly full wherever the placer
puts them. The flow therefore keeps router1, which resolves the rest by detours.

Not done: a variant that sums the column products in the multiplier rows' ALU54B cells, which would
remove the product nets from the fabric but needs the ALU54B behaviour from the sysDSP documentation
and a model for it, neither of which is in the repository.
