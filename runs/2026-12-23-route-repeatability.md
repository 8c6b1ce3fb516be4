# Route repeatability: seed 1 of 62b6137 from two checkouts

A route of the release 1.2 netlist made alone on 2026-12-22 from the working tree gave 58.70 MHz on
core_clk, where releases 1.2 and 1.3 gave 59.59 MHz from the same netlist and seed. The runs below find
the cause in nextpnr's static placer, and show that with the flow change of this record seed 1 routes
the same from two checkouts in different folders, and the same as in release 1.2. The checkouts are
clones of 62b6137 in `/var/cache/snoqualmie-attn/repro_a` and `/var/cache/snoqualmie-attn/repro_b/deeper/path`,
with the flow change of the working tree of 2026-12-23 (`mk/flow.mk`, `flow/hard_blocks.py`,
`tests/cases/flow/hard_blocks_cases.py` and `tests/cases/flow/hard_blocks_sites.txt`) copied in as an
uncommitted change on top of 62b6137. The copies in `repro_b/deeper/path` differ from the final files in
two comments of `mk/flow.mk` only. The later changes to `mk/release.mk` and `tools/flow_sources.py`,
copied into `repro_a` afterwards, leave its stamps unchanged.

## Cause

The inputs did not differ. The netlist synthesized in each checkout is byte for byte the one of the
release 1.2 route and of the 58.70 MHz route (SHA-256 e13eedf0…f35e, 61,650,189 bytes), because
synthesis reads its sources by paths relative to the checkout, so that the `src` attributes are the
same in every folder. The constraint files and `flow/hard_blocks.py` were unchanged since e859218, the 76 bound
cells were on the same sites in both routes, and the two nextpnr logs agree line for line, packing
checksum included, up to the first figure of the static placer:

```
release 1.2, seed 1           Info: initial density penalty: 0.000037
58.70 MHz route, seed 1       Info: initial density penalty: 0.012631
```

That figure is the first one computed from the placer's density transforms. The placer transforms
the density of its four cell groups (logic, flip-flops, block RAMs, multipliers) on separate threads
(8 unless `--threads` is given), and the four share one cosine table and one bit-reversal array, which
the first transform of the run fills. A thread that reaches its first transform while another is
still filling the table reads part of it as zeros. `valgrind --tool=helgrind` on the flow's nextpnr
command reported 168 reads by two worker threads of words that a third had written without
synchronization, every one of them in a heap block of 52 or 768 bytes. These are the sizes of the
bit-reversal array (13 ints) and the cosine table (192 floats) for the placer's 128 × 128 bins.

nextpnr is therefore not repeatable with identical inputs. Holding the first filling thread for 3 s
(gdb, after it has written the first two words of the bit-reversal array, at the same instruction in
each run) changes the result of the same command on the same netlist, and with `--threads 1` the same
hold changes nothing:

| Run, to the third placer iteration | Threads | Initial density penalty |
|---|---|---|
| flow command, 85 runs, 30 of them pinned to 1, 2 or 4 cores | 8 | 0.000037 in every run |
| flow command, first table fill held 3 s, twice | 8 | 0.001073, 0.001073 |
| flow command, first table fill held 3 s, full route below | 8 | 0.001148 |
| flow command with `--threads 1`, first table fill held 3 s | 1 | 0.000037 |

The race was not seen without the hold in 85 runs on this machine, which was busy with other jobs
throughout. The 58.70 MHz route is the only one known to have hit it.

## Fix

`mk/flow.mk` runs nextpnr with `--threads 1`, so that the groups are transformed one after another.
The placer's other parallel steps each write only their own cell or net, so the single thread changes
nothing else. Every yosys and nextpnr run of the flow also gets `LC_ALL=C` and `PYTHONHASHSEED=0`,
which changed nothing in these runs but fixes the two settings of the environment that the tools and
the pre-place script read. `tools/flow_sources.py` now refuses a source path that is absolute or leaves
the checkout. The rule is in the floorplan chapter (Repeatable routes).

## Results

Seed 1 of the same netlist in every row. The fixed routes are `make flow-pnr` in each checkout, side
by side. The last row is the flow command under gdb with the hold above. Frequencies are routed Fmax
in MHz against 40, 125, 125, 125 and 60, slacks the least setup and hold slack in ns, wires those used
by the routed nets, and the hashes the first 16 digits of the SHA-256 of `routed.json` and of the
bitstream's text configuration.

| Route | Threads | nextpnr | core_clk | sdram_clk | rgmii_rxc | tx_clk | usb_clk | Setup / hold | Wires | routed.json | attn.config |
|---|---|---|---|---|---|---|---|---|---|---|---|
| release 1.2, clean export of e859218 | 8 | 1,444 s | 59.59 | 147.41 | 194.06 | 166.86 | 205.59 | 1.216 / 0.372 | 736,152 | 228c5a6f97765216 | 1c945c9054919698 |
| working tree of 2026-12-22, alone | 8 | 2,373 s | 58.70 | 149.84 | 190.26 | 188.36 | 197.90 | 1.326 / 0.437 | 749,232 | a227f57c0248d7a1 | f9fd344f24b01249 |
| 62b6137 with the fix, `repro_a` | 1 | 1,821 s | 59.59 | 147.41 | 194.06 | 166.86 | 205.59 | 1.216 / 0.372 | 736,152 | 1b936f23dcad71e9 | 1c945c9054919698 |
| 62b6137 with the fix, `repro_b/deeper/path` | 1 | 2,111 s | 59.59 | 147.41 | 194.06 | 166.86 | 205.59 | 1.216 / 0.372 | 736,152 | 1b936f23dcad71e9 | 1c945c9054919698 |
| release 1.2 netlist, first table fill held 3 s | 8 | 1,488 s | 60.10 | 155.06 | 197.94 | 176.49 | 174.37 | 1.551 / 0.437 | 738,801 | 1ef69f642b6da114 | 6a5a4f62c0eebd95 |

The two fixed routes are identical byte for byte (`routed.json`, `attn.config` and `report.json`), and
their `timing.txt` differs only in the run time. Against release 1.2 the text configuration is the
same, and so are the site of every cell and the wires of every net by name. `routed.json` itself
differs only by the `threads` setting that nextpnr writes into it and by the bit numbers of the nets
that follow from it. The run times include other jobs on the machine.

Both fixed routes pass `tools/timing_report.py`:

```
seed_1: nextpnr exit 0, 1821 s
seed_1: PASS
core_clk                         59.59 +8.219 +0.372
sdram_clk                       147.41 +1.216 +0.372
```

The single thread lengthens the static placer. Run to the start of its refinement on the same
netlist, one after the other on the loaded machine, it took 218 s and 209 s with eight threads and
377 s and 439 s with one, both with the same 554 iterations, so a route takes about three to four
minutes longer.

## Hard-block bindings

`flow/hard_blocks.py` now finds the column multipliers by the instance path of a lane and the
interface block RAMs by the instance of their group, and stops the run with a message naming the
expected count and the cells found (floorplan chapter, Bound hard blocks). On the synthesized netlist
of 62b6137 the script of 62b6137 and the new one bind the same 83 cells to the same sites (the 76 hard
blocks and the cells bound by packing), compared on the cell and site lists written after binding.
`make flow-hard-blocks-check` passed in `repro_a`, and failed as it must on three planted changes of
the script in a copy: the stop on a mismatch disabled (case `empty` not stopped), the columns moved by
one DSP block (complete netlist not on its committed sites) and a third site for the transmit buffer
(design stopped: `host port transmit buffer: expected 3 DP16KD under subsystem.host.transmit_buffer.,
found 2`). Without yosys and nextpnr on the path the check failed at synthesis.

## Commands

```
git clone REPOSITORY /var/cache/snoqualmie-attn/repro_a
git clone REPOSITORY /var/cache/snoqualmie-attn/repro_b/deeper/path
# in each: copy the changed files of the working tree in, then
make flow-hard-blocks-check     # repro_a
make flow-pnr                   # both, side by side
valgrind --tool=helgrind nextpnr-ecp5 <flow command without --threads> -l nextpnr.log
gdb -batch -x pause.gdb --args nextpnr-ecp5 <flow command> -l nextpnr.log
```

The trial runs were stopped at the third iteration of the placer. The helgrind run was stopped after
the placer's first iterations, and the gdb hold was a Python breakpoint at the instruction after the
first two stores into the bit-reversal array, found from helgrind's report of the writing instruction.

## Not run or not checked

Seeds 2 to 4 were not routed with the fix, and no full `make release` was run. The unfixed flow was
not routed again from a checkout, because the race did not show in 85 runs without the hold. The
static placer's time with one thread was measured on two pairs of runs on a loaded machine. The
out-of-context target of `mk/flow.mk` gets the same settings but was not run, and the units' own
out-of-context targets in other make files still run nextpnr with two threads. The race is reported only from the behaviour of the nextpnr
binary installed here (0.11.1) and its published source, not from a fixed nextpnr.
