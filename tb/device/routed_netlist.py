#!/usr/bin/env python3
"""Prepare nextpnr's routed netlist of the FPGA top for simulation with the project's cell models.

Every cell type and setting is checked against what flow/device_cells.sv and
flow/netlist_cells.sv model; anything else stops the run. Unconnected inputs
are tied to their inactive level, the constant-input settings of the block
RAMs and multipliers become constant connections, and the dotted I/O logic
settings are renamed with underscores. Routing and placement attributes are
dropped. The result is a Yosys JSON netlist with the top named attn_fpga_top.
"""
import collections
import json
import sys

GROUND = "0"
SUPPLY = "1"


def fail(message):
    raise SystemExit(f"routed_netlist: {message}")


def used(cell, port):
    return bool(cell["connections"].get(port))


def tie(cell, port, value):
    if not used(cell, port):
        cell["connections"][port] = [value]
        cell["port_directions"][port] = "input"


def drop_unused(cell, ports):
    for port in ports:
        if used(cell, port):
            fail(f"{cell['name']}: port {port} is used and not modelled")
        cell["connections"].pop(port, None)
        cell["port_directions"].pop(port, None)


def text(value):
    return value.rstrip(" ") if isinstance(value, str) else value


def require(cell, name, allowed, default=None):
    value = text(cell["parameters"].get(name, default))
    if value not in allowed:
        fail(f"{cell['name']}: {name} = {value!r} not modelled")
    return value


def fabric_flop(cell):
    parameters = cell["parameters"]
    require(cell, "CLKMUX", {"CLK"}, "CLK")
    require(cell, "LSRMUX", {"LSR"}, "LSR")
    require(cell, "CEMUX", {"1", "CE", "INV"}, "1")
    require(cell, "SRMODE", {"ASYNC", "LSR_OVER_CE"}, "LSR_OVER_CE")
    require(cell, "REGSET", {"RESET", "SET"}, "RESET")
    select = require(cell, "SD", {"0", "1"})
    del parameters["SD"]
    if select == "0":
        if used(cell, "DI"):
            fail(f"{cell['name']}: DI used with SD 0")
        cell["connections"]["DI"] = cell["connections"].get("M", [])
        cell["port_directions"]["DI"] = "input"
    tie(cell, "DI", GROUND)
    tie(cell, "M", GROUND)
    tie(cell, "LSR", GROUND)
    tie(cell, "CE", SUPPLY)
    tie(cell, "CLK", GROUND)


def slice_half(cell):
    mode = require(cell, "MODE", {"LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK"}, "LOGIC")
    require(cell, "WCKMUX", {"WCK"}, "WCK")
    require(cell, "WREMUX", {"WRE"}, "WRE")
    inject = require(cell, "CCU2_INJECT1", {"NO", "YES"}, "NO")
    initval = cell["parameters"].get("INITVAL", "0" * 16)
    if inject == "YES" and (initval != "1" * 16 or used(cell, "F")):
        fail(f"{cell['name']}: carry cell injecting 1 with INITVAL {initval} or a used sum")
    if mode == "DPRAM" and initval != "0" * 16:
        fail(f"{cell['name']}: distributed RAM with initial contents, not modelled")
    if mode == "RAMW_BLOCK" and any(cell["connections"].values()):
        fail(f"{cell['name']}: RAMW_BLOCK with connections")
    drop_unused(cell, ["OFX", "FXA", "FXB", "M", "F1", "DI0", "DI1"])
    # an open LUT input reads high: nextpnr rewrites INITVAL for it (an adder
    # half's constant C and D inputs are left open)
    for port in ["A", "B", "C", "D"]:
        tie(cell, port, SUPPLY)
    for port in ["FCI", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"]:
        tie(cell, port, GROUND)


def constant_muxes(cell, inverted_ok):
    """Fold PORTMUX settings: 0 or 1 ties the port, INV on an open port gives 0."""
    parameters = cell["parameters"]
    for name in [n for n in parameters if n.endswith("MUX")]:
        port = name[:-3]
        value = text(parameters[name])
        if port not in cell["port_directions"]:
            continue
        if value in ("0", "1"):
            if used(cell, port):
                fail(f"{cell['name']}: {name} = {value} on a connected port")
            cell["connections"][port] = [value]
        elif value == "INV":
            if used(cell, port) or port not in inverted_ok:
                fail(f"{cell['name']}: {name} = INV on {port} not modelled")
            cell["connections"][port] = [GROUND]
        elif value != port:
            fail(f"{cell['name']}: {name} = {value!r} not modelled")
        if name not in ("CLKAMUX", "CLKBMUX"):
            del parameters[name]


def block_ram(cell):
    constant_muxes(cell, {"CSA0", "CSA1", "CSA2", "CSB0", "CSB1", "CSB2", "RSTA", "RSTB", "WEA", "WEB", "OCEA", "OCEB",
                          "CEA", "CEB"})
    # nextpnr leaves an input open where synthesis tied it high or left it undefined, and an
    # open input reads high, so INV on an open input is a constant low
    for port, direction in cell["port_directions"].items():
        if direction == "input":
            tie(cell, port, SUPPLY)


def multiplier(cell):
    constant_muxes(cell, set())
    for port, direction in cell["port_directions"].items():
        if direction == "input" and not used(cell, port):
            tie(cell, port, SUPPLY if port.startswith("CE") else GROUND)


def pad(cell):
    direction = require(cell, "DIR", {"INPUT", "OUTPUT", "BIDIR"})
    for name in ("DATAMUX_OREG", "DATAMUX_ODDR", "DATAMUX_MDDR"):
        require(cell, name, {"PADDO", "IOLDO"}, "PADDO")
    require(cell, "TRIMUX_TSREG", {"PADDT", "IOLTO"}, "PADDT")
    # an input or output pad gets a model whose pad port has the top port's direction
    if direction == "INPUT":
        cell["type"] = "TRELLIS_IO_INPUT"
        drop_unused(cell, ["I", "T", "IOLDO", "IOLTO"])
        for name in ("DATAMUX_OREG", "DATAMUX_ODDR", "DATAMUX_MDDR", "TRIMUX_TSREG"):
            cell["parameters"].pop(name, None)
        cell["port_directions"]["B"] = "input"
        return
    if direction == "OUTPUT":
        cell["type"] = "TRELLIS_IO_OUTPUT"
        drop_unused(cell, ["O"])
        cell["port_directions"]["B"] = "output"
    for port in ("I", "T", "IOLDO", "IOLTO"):
        tie(cell, port, GROUND)


IOLOGIC_IDLE = {
    "GSR": None, "IDDRXN.MODE": {"NONE"}, "ODDRXN.MODE": {"NONE"}, "MIDDRX.MODE": {"NONE"},
    "MODDRX.MODE": {"NONE"}, "MTDDRX.MODE": {"NONE"}, "MTDDRX.REGSET": None, "MTDDRX.DQSW_INVERT": {"DISABLED"},
    "MIDDRX_MODDRX.WRCLKMUX": {"NONE"}, "IOLTOMUX": {"NONE"}, "DELAY.OUTDEL": {"DISABLED"},
    "DELAY.WAIT_FOR_EDGE": {"DISABLED"},
}
IOLOGIC_KEPT = {"MODE", "SRMODE", "CEMUX", "CEIMUX", "CEOMUX", "CLKIMUX", "CLKOMUX", "LSRMUX", "LSRIMUX", "LSROMUX",
                "FF.INREGMODE", "FF.REGSET", "OUTREG.OUTREGMODE", "OUTREG.REGSET", "TSREG.OUTREGMODE", "TSREG.REGSET",
                "DELAY.DEL_VALUE"}


def io_logic(cell):
    parameters = cell["parameters"]
    for name in list(parameters):
        if name in IOLOGIC_IDLE:
            if IOLOGIC_IDLE[name] is not None:
                require(cell, name, IOLOGIC_IDLE[name])
            del parameters[name]
        elif name in IOLOGIC_KEPT:
            parameters[name.replace(".", "_")] = parameters.pop(name)
        else:
            fail(f"{cell['name']}: setting {name} not modelled")
    for port in ("DIRECTION", "LOADN", "MOVE"):
        if used(cell, port) and cell["connections"][port] != [GROUND]:
            if cell["connections"][port][0] not in constants["ground"]:
                fail(f"{cell['name']}: dynamic delay control {port} not modelled")
        cell["connections"][port] = [GROUND]
        cell["port_directions"][port] = "input"
    modelled = {"CLK", "CE", "LSR", "PADDI", "DI", "TXDATA0", "TXDATA1", "TSDATA0", "INDD", "INFF", "IOLDO",
                "IOLTO", "RXDATA0", "RXDATA1", "DIRECTION", "LOADN", "MOVE"}
    if cell["type"] == "SIOLOGIC":
        modelled -= {"TXDATA1", "TSDATA0", "IOLTO", "RXDATA0", "RXDATA1"}
    drop_unused(cell, [p for p in list(cell["port_directions"]) if p not in modelled])
    if not used(cell, "DI"):
        cell["connections"]["DI"] = cell["connections"].get("PADDI") or [GROUND]
        cell["port_directions"]["DI"] = "input"
    tie(cell, "CE", SUPPLY)
    for port in ("CLK", "LSR", "PADDI", "TXDATA0", "TXDATA1", "TSDATA0"):
        if port in modelled:
            tie(cell, port, GROUND)


def clock_buffer(cell):
    tie(cell, "CE", SUPPLY)


def pll(cell):
    for port, direction in cell["port_directions"].items():
        if direction == "input":
            tie(cell, port, GROUND)


HANDLERS = {
    "TRELLIS_FF": fabric_flop, "TRELLIS_COMB": slice_half, "TRELLIS_RAMW": lambda cell: None,
    "DP16KD": block_ram, "MULT18X18D": multiplier, "TRELLIS_IO": pad, "IOLOGIC": io_logic, "SIOLOGIC": io_logic,
    "DCCA": clock_buffer, "EHXPLLL": pll,
}

constants = {"ground": set()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: routed_netlist.py routed.json output.json")
    design = json.load(open(sys.argv[1]))
    modules = design.get("modules", {})
    if list(modules) != ["top"]:
        fail(f"expected one module named top, found {list(modules)}")
    top = modules["top"]

    # the constant nets that nextpnr drives from LUTs
    for name, cell in top["cells"].items():
        if name == "$PACKER_GND" and cell["connections"].get("F"):
            constants["ground"].add(cell["connections"]["F"][0])

    counts = collections.Counter()
    for name, cell in top["cells"].items():
        if cell["type"] not in HANDLERS:
            fail(f"{name}: cell type {cell['type']} not modelled")
        cell["name"] = name
        cell["parameters"] = {k: v for k, v in cell["parameters"].items()}
        counts[cell["type"]] += 1
        HANDLERS[cell["type"]](cell)
        del cell["name"]
        cell["attributes"] = {}

    for net in top["netnames"].values():
        net["attributes"] = {}
    top["attributes"] = {}

    design["modules"] = {"attn_fpga_top": top}
    json.dump(design, open(sys.argv[2], "w"))
    print("routed_netlist: " + ", ".join(f"{n} {t}" for t, n in sorted(counts.items())))


if __name__ == "__main__":
    main()
