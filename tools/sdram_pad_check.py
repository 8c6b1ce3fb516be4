#!/usr/bin/env python3
"""Check that no asynchronous set or clear reaches a register that drives an SDRAM pad."""

import argparse
import json
import sys

# pads of the memory path and of the device top. The forwarded clock leaves through a DDR cell
# on its own clock and is not among them.
COMMAND_PADS = ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba",
                "sdram_address", "sdram_dqm"]
DATA_PADS = [["sdram_dq"], ["sdram_dq_out", "sdram_dq_oe"]]

SYNCHRONOUS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "OFS1P3IX", "OFS1P3JX"}

# coarse cells with an asynchronous control, each with its control ports
ASYNCHRONOUS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"],
    "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
    "OFS1P3DX": ["CD"], "OFS1P3BX": ["PD"],
}

PASS_THROUGH = {"$not": "A", "$pos": "A", "$_NOT_": "A", "$_BUF_": "A", "$buf": "A"}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.driver = {}
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver.setdefault(bit, []).append((name, port, index))
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or name.count(".") < self.names[bit].count(".")):
                    self.names[bit] = name

    def net(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def cell(self, name):
        return self.module["cells"][name]


def constant(bit):
    return isinstance(bit, str) and bit in ("0", "1")


def active_level(cell, port):
    """The level at which an asynchronous control acts."""
    if port in ("CD", "PD"):
        return "1"
    return str(int(str(cell["parameters"].get(port + "_POLARITY", "1")), 2) & 1)


def lut_inputs(cell):
    """The one varying input of a LUT4 that passes or inverts it, or None."""
    connections = cell["connections"]
    varying = [port for port in "ABCD" if not constant(connections[port][0])]
    if len(varying) != 1:
        return None
    init = int(str(cell["parameters"]["INIT"]), 2)
    table = [(init >> index) & 1 for index in range(16)]
    position = "ABCD".index(varying[0])
    tied = 0
    for port in "ABCD":
        if port != varying[0] and connections[port][0] == "1":
            tied |= 1 << "ABCD".index(port)
    low = table[tied]
    high = table[tied | (1 << position)]
    return varying[0] if low != high else None


def trellis_ff(cell, netlist):
    """An error text for a TRELLIS_FF whose set or clear acts asynchronously, or None."""
    parameters = cell["parameters"]
    lsr = cell["connections"].get("LSR", ["0"])[0]
    if parameters.get("SRMODE", "LSR_OVER_CE") != "ASYNC":
        return None
    if parameters.get("LSRMUX", "LSR") == "LSR" and lsr == "0":
        return None
    if parameters.get("LSRMUX", "LSR") == "INV" and lsr == "1":
        return None
    kind = "set" if parameters.get("REGSET", "RESET") == "SET" else "clear"
    return f"asynchronous {kind} (SRMODE ASYNC) from {netlist.net(lsr)}"


def coarse_async(cell, ports, index, netlist):
    """An error text for an asynchronous control of this bit that is not tied off, or None."""
    for port in ports:
        bits = cell["connections"].get(port, [])
        bit = bits[index] if len(bits) > 1 else bits[0]
        if not constant(bit):
            return f"asynchronous {port} from {netlist.net(bit)}"
        if bit == active_level(cell, port):
            return f"asynchronous {port} tied active"
    return None


def trace(netlist, bit, direct, depth=0):
    """Follow a pad bit back to its register. Returns (register text, error text or None)."""
    if constant(bit):
        return f"constant {bit}", "driven by a constant, not a register"
    drivers = netlist.driver.get(bit, [])
    if len(drivers) != 1:
        return netlist.net(bit), f"{len(drivers)} drivers"
    name, port, index = drivers[0]
    cell = netlist.cell(name)
    kind = cell["type"]
    text = f"{kind} {name}"
    if depth > 8:
        return text, "more than eight buffers before a register"
    if kind in PASS_THROUGH or kind == "LUT4":
        port = PASS_THROUGH.get(kind) or lut_inputs(cell)
        if port is None:
            return text, "driven by logic, not a register"
        if direct:
            return text, "reached through logic, so its register cannot be placed in the I/O cell"
        return trace(netlist, cell["connections"][port][index if kind in PASS_THROUGH else 0], direct, depth + 1)
    if kind == "TRELLIS_FF":
        return text, trellis_ff(cell, netlist)
    if kind in SYNCHRONOUS:
        return text, None
    if kind in ASYNCHRONOUS:
        return text, coarse_async(cell, ASYNCHRONOUS[kind], index, netlist)
    return text, f"driven by a {kind}, not a register this check knows"


def pad_bits(netlist, name, port):
    """Register-side bits of a port: the port itself, or the I and T of its bidirectional buffer."""
    if port["direction"] == "output":
        return [(f"{name}[{index}]", bit) for index, bit in enumerate(port["bits"])]
    result = []
    for index, bit in enumerate(port["bits"]):
        buffers = [cell_name for cell_name, cell in netlist.module["cells"].items()
                   if cell["type"] in ("TRELLIS_IO", "BB") and cell["connections"].get("B") == [bit]]
        if len(buffers) != 1:
            result.append((f"{name}[{index}]", None))
            continue
        cell = netlist.cell(buffers[0])
        result.append((f"{name}[{index}] data", cell["connections"]["I"][0]))
        result.append((f"{name}[{index}] enable", cell["connections"]["T"][0]))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("top", help="top module of the netlist")
    parser.add_argument("--view", default="", help="name printed with the results")
    parser.add_argument("--direct", action="store_true",
                        help="the register must drive the pad or its buffer with no logic between")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][arguments.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.view}: cannot read {arguments.top} from {arguments.netlist}: {error}")
        return 1

    netlist = Netlist(module)
    present = module["ports"]
    data = next((names for names in DATA_PADS if all(name in present for name in names)), [])
    ports = {name: present[name] for name in COMMAND_PADS + data if name in present}
    failures = 0
    checked = 0
    missing = [name for name in COMMAND_PADS if name not in ports] + ([] if data else ["sdram_dq"])
    if missing:
        print(f"FAIL {arguments.view}: no port {', '.join(missing)} in {arguments.top}")
        failures += 1

    for name in sorted(ports):
        registers = set()
        for label, bit in pad_bits(netlist, name, ports[name]):
            checked += 1
            if bit is None:
                print(f"FAIL {arguments.view} {label}: no bidirectional buffer on the pin")
                failures += 1
                continue
            register, error = trace(netlist, bit, arguments.direct)
            if error:
                print(f"FAIL {arguments.view} {label}: {register}: {error}")
                failures += 1
            else:
                registers.add(register.split()[0])
        if registers:
            print(f"{arguments.view} {name}: {len(ports[name]['bits'])} pins from {', '.join(sorted(registers))}")

    verdict = "PASS" if failures == 0 and checked > 0 else "FAIL"
    condition = ", with no logic to the pad" if arguments.direct else ""
    print(f"{verdict} {arguments.view}: {checked - failures} of {checked} SDRAM pad drivers are registers "
          f"without an asynchronous set or clear{condition}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
