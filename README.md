# snoqualmie-attn

Pre-silicon prototype of the rotary query-key score subsystem of an LLM decode accelerator: two score
engines that dequantize 4-bit keys, rotate them at their position, dot them with eight rotated queries
and keep an online softmax, with angle recurrence generators, SECDED page stores, an SDRAM memory path
and a gigabit Ethernet host port. The RTL is SystemVerilog written as silicon will have it and is
mapped onto an LFE5U-85F-7BG554C at a 40 MHz core clock, with the external interfaces at full rate.

The specification is in `doc/` (start at `doc/overview.rst`; ports, registers and packets are in
`doc/interface.rst`).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | subsystem RTL by unit, wrapper views in `rtl/asic` (silicon) and `rtl/fpga` (device) |
| `model/` | bit-exact C++ model with a double-precision reference and a DPI-C interface |
| `formal/` | Murphi models of the load protocol and the page ring |
| `tb/` | top-level testbench and its PHY, SDRAM and FT232H models |
| `flow/` | synthesis, place-and-route and pin constraints for the device |
| `tests/` | model tests, test inputs (`tests/cases`) |
| `runs/` | records of the runs that decided something |
| `doc/` | specification |

## Build and test

The test command, run by `.ci/run`, is

    make ci

It lints the RTL, runs the model tests and the top-level testbench, synthesizes the whole design
for the device and packs it. Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi models of the protocols (needs the Debian package rumur) |
| `make refmodel-full` | the bit-exact model over a full 32,768-key context against the reference |
| `make tb-long` | full-length Verilator runs with the rates |
| `make release` | place-and-route on the committed seed and three others, timing reports and bitstream |

`build/` holds every output and is never committed.

## Status

See the end of this file, which is updated with every run record.
