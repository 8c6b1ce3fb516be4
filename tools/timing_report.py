#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing"

FREQUENCY_LINE = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;\s*$')
SDC_CLOCK = re.compile(r"^\s*create_clock\s+-period\s+([\d.]+)\s+(?:-name\s+\S+\s+)?\[get_(?:ports|nets)\s+([^\]\s]+)\]\s*$")
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: (-?[\d.]+) ns$")
CROSS_PATH = re.compile(r"^Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")
PATH_CELL = re.compile(r"^Info:\s+(?:\S+\s+-?[\d.]+\s+-?[\d.]+\s+)?(Source|Sink) (\S+)$")
ROUTED_MARK = "Info: Routing complete."
ROUTING_TOTAL = re.compile(r"^Info: Routing (\d+) arcs\.$")
ROUTER1_PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|$")

RESOURCES = [
    ("LUT", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("LUT RAM", "TRELLIS_RAMW"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("IO", "TRELLIS_IO"),
    ("PLL", "EHXPLLL"),
    ("DCCA", "DCCA"),
]

# timing database families for the hold requirement of each placed cell type
HOLD_FAMILIES = {
    "TRELLIS_FF": ("SLOGICB", "SCCU2C"),
    "TRELLIS_COMB": ("SDPRAME",),
    "DP16KD": ("DP16KD:",),
    "MULT18X18D": ("MULT18X18D:",),
    "ALU54B": ("ALU54B",),
    "IOLOGIC": ("IOLOGIC:",),
    "SIOLOGIC": ("IOLOGIC:",),
}
# inputs and outputs at the pads belong to the interface budgets
PAD_TYPES = {"TRELLIS_IO"}
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}


# asynchronous inputs and outputs are checked against the table of the crossings chapter
CROSSINGS_TABLE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "crossings.rst")
ASYNC_TABLE_HEADER = ["Signal", "Source", "Direction", "Ends in", "Bound"]
SYNCHRONIZER_SOURCES = {"rtl/common/sync_bit.sv": "sync_bit", "rtl/common/reset_sync.sv": "reset_sync"}
COMB_INPUTS = {"A", "B", "C", "D", "M", "FXA", "FXB", "FCI"}
COMB_OUTPUTS = {"F", "F1", "OFX", "FCO"}
IO_REGISTER_OUTPUTS = ("RXDATA", "INFF")

# pad groups of the external interfaces, for the routed figures of their budgets
INTERFACES = ("sdram", "rgmii", "usb")


class ReportError(Exception):
    pass


def interface_group(cell_name):
    for group in INTERFACES:
        if group in cell_name:
            return group
    return None


def interface_paths(report, cells, failures):
    """Routed delays of the nets at each interface's pads, by kind of connection."""
    io_cells = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
    paths = {}
    # an out-of-context run has no pads
    if not any(cell.get("type") == "TRELLIS_IO" for cell in cells.values()):
        return []
    for net in report["detailed_net_timings"]:
        driver = net["driver"]
        driver_type = cells.get(driver, {}).get("type")
        for endpoint in net["endpoints"]:
            sink_type = cells.get(endpoint["cell"], {}).get("type")
            if driver_type not in io_cells and sink_type not in io_cells:
                continue
            group = interface_group(endpoint["cell"] if sink_type in io_cells else driver)
            if group is None:
                continue
            if driver_type in io_cells and sink_type in io_cells:
                kind = "pad to I/O register"
            elif driver_type in io_cells:
                kind = "I/O register to fabric"
            elif endpoint["port"] == "LSR":
                kind = "reset to I/O register"
            elif endpoint["port"] == "T":
                kind = "fabric to pad output enable"
            elif sink_type == "TRELLIS_IO":
                kind = "fabric to pad, no I/O register"
                failures.append(f"{group} pad {endpoint['cell']} is driven from the fabric by {driver}")
            else:
                kind = "fabric to I/O register"
            delay = endpoint["delay"]
            low, high = (delay[0], delay[-1]) if isinstance(delay, list) else (delay, delay)
            entry = paths.setdefault((group, kind), [low, high, 0])
            entry[0] = min(entry[0], low)
            entry[1] = max(entry[1], high)
            entry[2] += 1
    for group in INTERFACES:
        if not any(key[0] == group for key in paths):
            failures.append(f"no routed net at the {group} pads")
    return sorted((group, kind, low, high, count) for (group, kind), (low, high, count) in paths.items())


def rst_table(path, header):
    """Rows of the simple RST table whose first header cells are `header`, continuation lines joined."""
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if not re.fullmatch(r"=+( +=+)+", line) or index + 1 >= len(lines):
            continue
        columns = [match.start() for match in re.finditer(r"=+", line)]
        def cells(text):
            return [text[start:(columns[n + 1] if n + 1 < len(columns) else None)].strip()
                    for n, start in enumerate(columns)]
        if cells(lines[index + 1])[:len(header)] != header:
            continue
        rows = []
        row = index + 3
        while row < len(lines) and lines[row] != line:
            values = cells(lines[row])
            if values[0] or not rows:
                rows.append(values)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
            row += 1
        if row >= len(lines):
            raise ReportError(f"{path}: table {' / '.join(header)} is not closed")
        return rows
    raise ReportError(f"{path}: no table with the columns {', '.join(header)}")


def name_pattern(text):
    return re.compile("^" + re.escape(text.strip()).replace(r"\*", ".*") + "$")


def read_async_table(path):
    entries = []
    for signal, source, direction, ends, bound in (row[:5] for row in rst_table(path, ASYNC_TABLE_HEADER)):
        signal = signal.replace("``", "")
        if direction not in ("in", "out"):
            raise ReportError(f"{path}: {signal}: direction {direction} is neither in nor out")
        match = re.fullmatch(r"([\d.]+) ns", bound)
        if bound != "none" and not match:
            raise ReportError(f"{path}: {signal}: bound {bound} is neither none nor a figure in ns")
        ends = [name.strip() for name in ends.replace("``", "").split(",") if name.strip()]
        entries.append({
            "key": f"{signal} {direction} {source}", "signal": signal, "pattern": name_pattern(signal), "source": source, "direction": direction,
            "ends": ends, "end_patterns": [name_pattern(name) for name in ends],
            "bound": float(match.group(1)) if match else None,
        })
    return entries


def instance_of(cell_name):
    return cell_name.rsplit(".", 1)[0] if "." in cell_name else cell_name


def source_kind(name, cell_type):
    if cell_type == "EHXPLLL":
        return "PLL lock"
    if "reset_button" in name:
        return "reset button"
    if name.startswith("trigger_in"):
        return "trigger input"
    if cell_type == "TRELLIS_IO":
        return "pad"
    return "other"


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                output = cell["port_directions"].get(port) == "output"
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.drivers[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))
        self.net_names = {}
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and (bit not in self.net_names or not net.get("hide_name")):
                    self.net_names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.pad_names = {}
        port_bits = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                bits = cell["connections"].get("B", [])
                self.pad_names[name] = port_bits.get(bits[0], name) if bits else name

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def clock_of(self, cell):
        bit = self.bit(cell, "CLK")
        return clock_name(self.net_names.get(bit, "?")) if bit is not None else None

    def forward(self, bit):
        """Sequential sinks reached from a net through LUTs and I/O delay cells, with the LUT levels."""
        ends = {}
        frontier = [(bit, 0)]
        seen = {bit: 0}
        while frontier:
            net, levels = frontier.pop()
            if levels < seen[net]:
                continue
            for cell, port in self.sinks.get(net, []):
                kind = self.cells[cell]["type"]
                if port.startswith("CLK") or port in ("ECLK", "WCK"):
                    ends[(cell, port)] = (levels, "clock")
                    continue
                outputs = []
                if kind == "TRELLIS_COMB" and port in COMB_INPUTS:
                    outputs = [(name, levels + 1) for name in COMB_OUTPUTS]
                elif kind in IO_LOGIC and port == "PADDI":
                    connections = self.cells[cell]["connections"]
                    if self.bit(cell, "CLK") is not None and any(
                            name.startswith(IO_REGISTER_OUTPUTS) and bits for name, bits in connections.items()):
                        ends[(cell, port)] = (max(levels, ends.get((cell, port), (0,))[0]), "io register")
                    outputs = [("INDD", levels)]
                elif kind in IO_LOGIC and port == "DI":
                    ends[(cell, port)] = (max(levels, ends.get((cell, port), (0,))[0]), "io register")
                else:
                    ends[(cell, port)] = (max(levels, ends.get((cell, port), (0,))[0]), "cell")
                for name, next_levels in outputs:
                    next_bit = self.bit(cell, name)
                    # a net reached again over more LUTs is walked again, so levels are the longest
                    if next_bit is not None and next_levels > seen.get(next_bit, -1):
                        seen[next_bit] = next_levels
                        frontier.append((next_bit, next_levels))
        return ends

    def launch_pins(self, bit):
        """Output pins that launch a net, through LUTs."""
        pins = set()
        frontier = [bit]
        seen = {bit}
        while frontier:
            driver = self.drivers.get(frontier.pop())
            if driver is None:
                continue
            cell, port = driver
            if self.cells[cell]["type"] == "TRELLIS_COMB" and port in COMB_OUTPUTS:
                for name in COMB_INPUTS:
                    previous = self.bit(cell, name)
                    if previous is not None and previous not in seen:
                        seen.add(previous)
                        frontier.append(previous)
            else:
                pins.add(driver)
        return pins

    def backward(self, bit):
        """Launching cells of a net, through LUTs."""
        starts = {}
        frontier = [(bit, 0)]
        seen = {bit}
        while frontier:
            net, levels = frontier.pop()
            driver = self.drivers.get(net)
            if driver is None:
                continue
            cell, port = driver
            if self.cells[cell]["type"] == "TRELLIS_COMB" and port in COMB_OUTPUTS:
                for name in COMB_INPUTS:
                    previous = self.bit(cell, name)
                    if previous is not None and previous not in seen:
                        seen.add(previous)
                        frontier.append((previous, levels + 1))
            else:
                starts.setdefault(cell, levels)
        return starts


def async_paths(report, netlist, table, crossings_log, failures):
    """Every asynchronous input and every fabric-driven output pad, each checked against the table."""
    arrival = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            high = delay[-1] if isinstance(delay, list) else delay
            key = (endpoint["cell"], endpoint["port"])
            arrival[key] = max(arrival.get(key, 0.0), high)

    # inputs: pads, PLL locks, and any other net nextpnr times as asynchronous
    sources = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == "TRELLIS_IO" and netlist.bit(name, "O") is not None:
            sources.append((netlist.pad_names[name], name, "O"))
        elif cell["type"] == "EHXPLLL" and netlist.bit(name, "LOCK") is not None:
            sources.append((name, name, "LOCK"))
    known = {cell for _, cell, _ in sources}
    # A LUT whose inputs all come from those source pins, such as the board reset and a PLL lock
    # combined into one reset, is timed by nextpnr as an asynchronous start of its own. Its paths are
    # walked from the sources through it, so it is not a source again. Any other pin of a pad or PLL
    # among its inputs (a PLL clock used as data) keeps it a source.
    source_pins = {(cell, port) for _, cell, port in sources}
    for net in report["detailed_net_timings"]:
        if net.get("event") == "<async>" and net["driver"] not in known:
            driver = net["driver"]
            if driver in netlist.cells and netlist.cells[driver]["type"] == "TRELLIS_COMB":
                launches = netlist.launch_pins(netlist.bit(driver, net["port"]))
                if launches and launches <= source_pins:
                    continue
            sources.append((driver, driver, net["port"]))
            known.add(driver)

    paths = []
    for signal, cell, port in sources:
        kind = source_kind(signal, netlist.cells[cell]["type"] if cell in netlist.cells else "")
        ends = netlist.forward(netlist.bit(cell, port)) if cell in netlist.cells else {}
        data = {key: value for key, value in ends.items() if value[1] != "clock"}
        if not data:
            continue
        entry = table_entry(table, "in", signal, kind)
        groups = {}
        for (end_cell, end_port), (levels, end_kind) in sorted(data.items()):
            end_type = netlist.cells[end_cell]["type"]
            source_file = netlist.cells[end_cell].get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
            synchronizer = SYNCHRONIZER_SOURCES.get(source_file)
            if end_type in IO_LOGIC:
                instance = netlist.pad_names.get(end_cell[:-len("$IOL")], end_cell)
            else:
                instance = instance_of(end_cell)
            group = groups.setdefault(instance, {
                "direction": "in", "signal": signal, "kind": kind, "end": instance, "ports": set(),
                "levels": 0, "delay": None, "clock": netlist.clock_of(end_cell), "structure": None,
                "status": "ok", "entry": entry["key"] if entry else None})
            group["ports"].add(end_port)
            group["levels"] = max(group["levels"], levels)
            if (end_cell, end_port) in arrival:
                group["delay"] = max(group["delay"] or 0.0, arrival[(end_cell, end_port)])
            if end_kind == "io register":
                group["structure"] = "I/O register"
            elif end_type in IO_LOGIC:
                group["structure"] = "output I/O register"
            elif synchronizer and group["structure"] in (None, synchronizer):
                group["structure"] = synchronizer
            else:
                group["structure"] = f"{end_type} (not a synchronizer)"
        for group in groups.values():
            group["ports"] = sorted(group["ports"])
            check_async(group, entry, failures)
            paths.append(group)

    # outputs driven from the fabric rather than from an I/O register
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        signal = netlist.pad_names[name]
        for port in ("I", "T"):
            bit = netlist.bit(name, port)
            if bit is None:
                continue
            starts = netlist.backward(bit)
            fabric = {start: levels for start, levels in starts.items() if netlist.cells[start]["type"] not in IO_LOGIC}
            if not fabric:
                continue
            entry = table_entry(table, "out", signal, "output enable" if port == "T" else "output")
            clocks = sorted({netlist.clock_of(start) or "none" for start in fabric})
            group = {
                "direction": "out", "signal": signal, "kind": "output enable" if port == "T" else "output",
                "end": name, "ports": [port], "levels": max(fabric.values()), "delay": arrival.get((name, port)),
                "clock": ", ".join(clocks), "structure": "from " + ", ".join(sorted(instance_of(start) for start in fabric)),
                "status": "ok", "entry": entry["key"] if entry else None}
            check_async(group, entry, failures)
            paths.append(group)

    # every asynchronous pair of the log must be one of the paths above
    for (launch, capture), (delay, start, end) in sorted(crossings_log.items()):
        if "<async>" not in (launch, capture):
            continue
        start_cell = start.rsplit(".", 1)[0] if start else ""
        end_cell = end.rsplit(".", 1)[0] if end else ""
        if launch == "<async>":
            signal = netlist.pad_names.get(start_cell, start_cell)
            match = [path for path in paths if path["direction"] == "in" and path["signal"] == signal
                     and path["end"] in (end_cell, instance_of(end_cell))]
        else:
            signal = netlist.pad_names.get(end_cell, end_cell)
            match = [path for path in paths if path["direction"] == "out" and path["end"] == end_cell]
        if not match:
            failures.append(f"asynchronous path {launch} -> {capture} ({delay:.2f} ns, {start} -> {end}) "
                            "is not one of the classified inputs and outputs")
            continue
        path = match[0]
        path.setdefault("log", []).append((launch, capture, delay))
        entry = next((row for row in table if row["key"] == path["entry"]), None)
        if entry and entry["bound"] is not None and delay > entry["bound"]:
            failures.append(f"asynchronous path {launch} -> {capture}: {delay:.2f} ns above the bound of "
                            f"{entry['bound']:.2f} ns of {entry['signal']}")
    return paths


def table_entry(table, direction, signal, kind):
    rows = [row for row in table if row["direction"] == direction and row["pattern"].match(signal)]
    return next((row for row in rows if row["source"] == kind), rows[0] if rows else None)


def check_async(path, entry, failures):
    what = f"{'input' if path['direction'] == 'in' else 'output'} {path['signal']} ({path['kind']})"
    if entry is None:
        path["status"] = "not listed"
        failures.append(f"{what} into {path['end']} is not listed in the crossings table")
        return
    if entry["source"] != path["kind"]:
        path["status"] = "source differs"
        failures.append(f"{what}: the crossings table gives its source as {entry['source']}")
    io_register = "I/O register" in entry["ends"] and path["structure"] == "I/O register"
    if path["direction"] == "in" and not io_register and not any(pattern.match(path["end"]) for pattern in entry["end_patterns"]):
        path["status"] = "unlisted end"
        failures.append(f"{what} ends in {path['end']} ({path['structure']}), not in {', '.join(entry['ends'])}")
        return
    if entry["bound"] is None:
        if path["direction"] == "out" or path["structure"] not in list(SYNCHRONIZER_SOURCES.values()) + ["I/O register"]:
            path["status"] = "unsynchronized"
            failures.append(f"{what} ends in {path['end']} ({path['structure']}) with no synchronizer and no bound")
        return
    if path["delay"] is None:
        path["status"] = "no delay"
        failures.append(f"{what} into {path['end']}: no routed delay in the report for its bound of "
                        f"{entry['bound']:.2f} ns")
    elif path["delay"] > entry["bound"]:
        path["status"] = "above bound"
        failures.append(f"{what} into {path['end']}: {path['delay']:.2f} ns above its bound of {entry['bound']:.2f} ns")


def clock_name(name):
    name = name.split(" ", 1)[1] if name.startswith(("posedge ", "negedge ")) else name
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def read_lpf_clocks(paths):
    clocks = {}
    for path in paths:
        for number, line in enumerate(open(path), 1):
            if path.endswith(".sdc") and line.strip() and not line.strip().startswith("#"):
                match = SDC_CLOCK.match(line)
                if not match:
                    raise ReportError(f"{path}:{number}: cannot parse {line.strip()}")
                clocks[match.group(2)] = round(1000.0 / float(match.group(1)), 2)
            elif line.strip().startswith("FREQUENCY"):
                match = FREQUENCY_LINE.match(line)
                if not match:
                    raise ReportError(f"{path}:{number}: cannot parse {line.strip()}")
                clocks[match.group(2)] = float(match.group(3))
    if not clocks:
        raise ReportError("no FREQUENCY constraint in " + ", ".join(paths))
    return clocks


def read_log(path):
    lines = open(path, errors="replace").read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if ROUTED_MARK not in lines:
        raise ReportError(f"{path}: routing did not complete" + (f" ({errors[-1]})" if errors else ""))
    routed = lines[lines.index(ROUTED_MARK):]
    fmax = {}
    crossings = {}
    ends = {}
    pair = None
    for line in routed:
        match = CROSS_PATH.match(line)
        if match:
            pair = tuple(clock_name(name) for name in match.group(1, 2))
            ends[pair] = [None, None]
            continue
        if pair is not None:
            match = PATH_CELL.match(line)
            if match and match.group(1) == "Source" and ends[pair][0] is None:
                ends[pair][0] = match.group(2)
            elif match and match.group(1) == "Sink":
                ends[pair][1] = match.group(2)
            elif not line.startswith("Info: "):
                pair = None
        body = line.split(": ", 1)[1] if ": " in line else ""
        if body.startswith("Max frequency"):
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: cannot parse: {line}")
            fmax[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif body.startswith("Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: cannot parse: {line}")
            launch, capture = (clock_name(x.strip()) for x in match.group(1, 2))
            crossings[(launch, capture)] = float(match.group(3))
    if not fmax:
        raise ReportError(f"{path}: no Max frequency lines after routing")
    paths = {}
    for key, delay in crossings.items():
        start, end = ends.get(key, (None, None))
        paths[key] = (delay, start, end)
    return fmax, crossings, errors, paths


def hold_table(speed):
    path = os.path.join(TRELLIS_TIMING, f"speed_{speed}", "cells.json")
    if not os.path.exists(path):
        raise ReportError(f"timing database {path} not found")
    table = {}
    for key, entries in json.load(open(path)).items():
        for entry in entries:
            if entry.get("type") == "SetupHold" and isinstance(entry.get("pin"), str):
                table.setdefault(key, {}).setdefault(entry["pin"], 0)
                table[key][entry["pin"]] = max(table[key][entry["pin"]], max(entry["hold"]) / 1000.0)
    return table


def hold_requirement(table, cell_type, port, cache):
    key = (cell_type, port)
    if key in cache:
        return cache[key]
    families = HOLD_FAMILIES.get(cell_type)
    if families is None:
        raise ReportError(f"no hold data for cell type {cell_type} (port {port})")
    stem = port.rstrip("0123456789")
    found = []
    for family, pins in table.items():
        if not family.startswith(families):
            continue
        for pin, hold in pins.items():
            if pin == port or pin.rstrip("0123456789") == stem:
                found.append(hold)
    if not found:
        raise ReportError(f"no hold data for {cell_type}.{port}")
    cache[key] = max(found)
    return cache[key]


# port classes of nextpnr-ecp5 0.11 (Arch::getPortTimingClass), so that the walk below finds the
# same startpoints and endpoints as nextpnr's timer
COMB_ARCS = {"A": ("F", "OFX", "FCO"), "B": ("F", "OFX", "FCO"), "C": ("F", "OFX", "FCO"), "D": ("F", "OFX", "FCO"),
             "FCI": ("F", "OFX", "FCO"), "M": ("OFX",), "F1": ("OFX",), "FXA": ("OFX",), "FXB": ("OFX",)}
RAMW_ARCS = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3", "C0": "WADO2", "C1": "WDO0", "D0": "WADO0",
             "D1": "WDO2"}
RAM_WRITE_PORTS = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
IO_LOGIC_IGNORED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
PDP_READ_PORTS = re.compile(r"OCEB|CEB|ADB([5-9]|1[0-3])")
MULT_REGISTER_INPUTS = re.compile(r"(CE|RST)\d|SIGNED[AB]|[AB]\d+")
MULT_REGISTER_CLOCKS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")


def parameter_int(value):
    if isinstance(value, int):
        return value
    value = value.strip()
    return int(value, 2) if value and set(value) <= {"0", "1"} else int(value)


def mult_clocked(name, cell):
    clocks = {cell["parameters"].get(key, "NONE") for key in MULT_REGISTER_CLOCKS} - {"NONE"}
    if clocks - {"CLK0"}:
        raise ReportError(f"{name}: registers on {', '.join(sorted(clocks - {'CLK0'}))}, which nextpnr times as CLK0")
    return bool(clocks)


def port_timing(netlist, name, port):
    """Timing class of a connected port: (class, clock port, edge)."""
    cell = netlist.cells[name]
    kind = cell["type"]
    output = cell["port_directions"].get(port) == "output"
    if kind == "TRELLIS_COMB":
        if port == "WCK":
            return ("clock", None, None)
        if port in COMB_ARCS:
            return ("comb in", None, None)
        if port == "F" and all(netlist.bit(name, pin) is None for pin in ("A", "B", "C", "D", "FCI")):
            return ("ignore", None, None)
        if port in ("F", "OFX", "FCO"):
            return ("comb out", None, None)
        if port in RAM_WRITE_PORTS:
            edge = "negedge" if cell["parameters"].get("WCKMUX") == "INV" else "posedge"
            return ("register in", "WCK", edge)
        return ("ignore", None, None)
    if kind == "TRELLIS_FF":
        edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
        if port in ("DI", "M", "CE", "LSR"):
            return ("register in", "CLK", edge)
        if port == "Q":
            return ("register out", "CLK", edge)
        return ("clock" if port == "CLK" else "ignore", None, None)
    if kind == "TRELLIS_RAMW":
        if port in RAMW_ARCS:
            return ("comb in", None, None)
        return ("comb out" if output else "ignore", None, None)
    if kind == "TRELLIS_IO":
        if port in ("I", "T"):
            return ("async in", None, None)
        return ("async out" if port == "O" else "ignore", None, None)
    if kind == "DCCA":
        return {"CLKI": ("comb in", None, None), "CLKO": ("comb out", None, None)}.get(port, ("ignore", None, None))
    if kind == "EHXPLLL":
        return ("ignore", None, None)
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return ("clock", None, None)
        clock = "CLK" + port.rstrip("0123456789")[-1]
        # a 36-bit memory is pseudo dual port, its read side on CLKB
        if parameter_int(cell["parameters"].get("DATA_WIDTH_A", 0)) == 36:
            clock = "CLKB" if output or PDP_READ_PORTS.fullmatch(port) else "CLKA"
        edge = "negedge" if cell["parameters"].get(clock + "MUX") == "INV" else "posedge"
        return ("register out" if output else "register in", clock, edge)
    if kind == "MULT18X18D":
        if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
            return ("clock", None, None)
        clocked = mult_clocked(name, cell)
        if MULT_REGISTER_INPUTS.fullmatch(port):
            return ("register in", "CLK0", "posedge") if clocked else ("comb in", None, None)
        if re.fullmatch(r"P\d+", port):
            return ("register out", "CLK0", "posedge") if clocked else ("comb out", None, None)
        return ("ignore", None, None)
    if kind in IO_LOGIC:
        if port in ("CLK", "ECLK"):
            return ("clock", None, None)
        if port in IO_LOGIC_IGNORED:
            return ("ignore", None, None)
        return ("register out" if output else "register in", "CLK", "posedge")
    raise ReportError(f"{name}: no timing classes for cell type {kind}")


def timing_graph(netlist):
    """Startpoints with their launch event, and the timed sinks of every net."""
    starts = []
    sinks = {}
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if not bits or isinstance(bits[0], str):
                continue
            kind, clock, edge = port_timing(netlist, name, port)
            if kind == "register out":
                clock_bit = netlist.bit(name, clock)
                if clock_bit is not None:
                    starts.append((name, port, bits[0], f"{edge} {netlist.net_names.get(clock_bit, '?')}"))
            elif kind == "async out":
                starts.append((name, port, bits[0], "<async>"))
            elif cell["port_directions"].get(port) != "output":
                sinks.setdefault(bits[0], []).append((name, port, kind))
    return starts, sinks


def comb_outputs(netlist, name, port):
    cell = netlist.cells[name]
    if cell["type"] == "TRELLIS_RAMW":
        names = [RAMW_ARCS[port]]
    elif cell["type"] == "TRELLIS_COMB":
        names = COMB_ARCS[port]
    else:
        names = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
    bits = []
    for pin in names:
        bit = netlist.bit(name, pin)
        if bit is not None and port_timing(netlist, name, pin)[0] == "comb out":
            bits.append(bit)
    return bits


def launches_by_endpoint(netlist, starts, sinks):
    """Launch events that reach each register input or pad, through combinational arcs."""
    launches = {}
    by_event = {}
    for _, _, bit, event in starts:
        by_event.setdefault(event, []).append(bit)
    for event, bits in by_event.items():
        seen = set(bits)
        frontier = list(bits)
        while frontier:
            bit = frontier.pop()
            for name, port, kind in sinks.get(bit, []):
                if kind in ("register in", "async in"):
                    launches.setdefault((name, port), set()).add(event)
                elif kind == "comb in":
                    for next_bit in comb_outputs(netlist, name, port):
                        if next_bit not in seen:
                            seen.add(next_bit)
                            frontier.append(next_bit)
    return launches


def captured_events(netlist, sinks):
    """Capture event of every register input and pad, by net."""
    events = {}
    for bit, ports in sinks.items():
        for name, port, kind in ports:
            if kind == "async in":
                events[(name, port)] = "<async>"
            elif kind == "register in":
                _, clock, edge = port_timing(netlist, name, port)
                clock_bit = netlist.bit(name, clock)
                events[(name, port)] = f"{edge} {netlist.net_names[clock_bit]}" if clock_bit is not None else None
    return events


UNTIMED = "untimed"


def reached_events(netlist, starts, sinks, captures):
    """Capture events reachable from each startpoint's net."""
    memo = {}
    for _, _, first, _ in starts:
        stack = [(first, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo and not expanded:
                continue
            nexts = []
            for name, port, kind in sinks.get(bit, []):
                if kind == "comb in":
                    nexts.extend(comb_outputs(netlist, name, port))
            if not expanded:
                memo[bit] = None
                stack.append((bit, True))
                stack.extend((next_bit, False) for next_bit in nexts if next_bit not in memo)
                continue
            events = set()
            for name, port, kind in sinks.get(bit, []):
                if kind in ("register in", "async in"):
                    events.add(captures[(name, port)])
                elif kind in ("ignore", "clock"):
                    events.add(UNTIMED)
            for next_bit in nexts:
                # a combinational loop leaves its entry unfinished (None) and adds nothing
                events |= memo.get(next_bit) or set()
            memo[bit] = frozenset(events)
    return memo


def hold_check(report, netlist, table, failures):
    """Hold slack at every register input that a register of its own clock reaches.

    nextpnr's detailed report lists the net into each endpoint with the least and largest arrival of
    every launching clock over all paths, so a register whose output enters only LUTs is timed at the
    endpoints behind them. A walk of the routed netlist with nextpnr's port classes gives the launching
    clocks of each endpoint, and every one of them must have its arrival in the report.
    """
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                raise ReportError(f"endpoint {endpoint.get('cell')}.{endpoint.get('port')}: delay {delay} "
                                  "is not a least and largest arrival")
            key = (endpoint["cell"], endpoint["port"])
            if endpoint["cell"] not in netlist.cells:
                raise ReportError(f"report endpoint {key[0]}.{key[1]} is not in the routed netlist")
            arrivals.setdefault(key, []).append((endpoint["event"], delay[0], net["driver"]))

    starts, sinks = timing_graph(netlist)
    launches = launches_by_endpoint(netlist, starts, sinks)
    captures = captured_events(netlist, sinks)

    untimed = []
    for key, events in sorted(launches.items()):
        capture = captures[key]
        rows = arrivals.get(key, [])
        if capture is None:
            untimed.append(f"{key[0]}.{key[1]} has no clock")
        elif not rows:
            untimed.append(f"{key[0]}.{key[1]} ({', '.join(sorted(clock_name(e) for e in events))}) has no arrival "
                           "in the report")
        elif len(rows) != len(events) or any(row[0] != capture for row in rows):
            untimed.append(f"{key[0]}.{key[1]}: {len(events)} launching clocks in the netlist, {len(rows)} "
                           "arrivals in the report")
    for key in sorted(set(arrivals) - set(launches)):
        untimed.append(f"report endpoint {key[0]}.{key[1]} has no launching register in the routed netlist")
    for text in untimed[:10]:
        failures.append(f"hold: {text}")
    if len(untimed) > 10:
        failures.append(f"hold: {len(untimed) - 10} more endpoints not matched between netlist and report")

    cache = {}
    hold = {}
    checked = 0
    shared = 0
    for key, events in sorted(launches.items()):
        capture = captures[key]
        rows = arrivals.get(key)
        if capture is None or capture == "<async>" or not rows:
            continue
        name, port = key
        if capture not in events:
            if clock_name(capture) in {clock_name(event) for event in events}:
                failures.append(f"hold: {name}.{port} is launched on the other edge of its clock, not checked")
            continue
        cell_type = netlist.cells[name]["type"]
        # an I/O cell feeding itself is the pad input through its delay cell
        if cell_type in IO_LOGIC and all(row[2] == name for row in rows):
            continue
        # the report does not say which arrival belongs to which launch, so an endpoint that another
        # clock also reaches is checked against the least of them
        if len(events) > 1:
            shared += 1
        slack = min(row[1] for row in rows) - hold_requirement(table, cell_type, port, cache)
        clock = clock_name(capture)
        if clock not in hold or slack < hold[clock][0]:
            hold[clock] = (slack, f"{name}.{port}")
        checked += 1

    # every register output, and where it leads
    reached = reached_events(netlist, starts, sinks, captures)
    outputs = {"own clock": 0, "other clocks or pads": 0, "no register": 0, "no sink": 0}
    blind = []
    for name, port, bit, event in starts:
        if event == "<async>" or port == "INDD":
            continue
        events = reached.get(bit) or set()
        if UNTIMED in events:
            blind.append(f"{name}.{port}")
        if not sinks.get(bit):
            outputs["no sink"] += 1
        elif event in events:
            outputs["own clock"] += 1
        elif events - {UNTIMED}:
            outputs["other clocks or pads"] += 1
        else:
            outputs["no register"] += 1
    for text in blind[:10]:
        failures.append(f"hold: register output {text} reaches a port that nextpnr does not time")
    if len(blind) > 10:
        failures.append(f"hold: {len(blind) - 10} more register outputs reach ports that nextpnr does not time")
    return hold, checked, {"register outputs": outputs, "shared endpoints": shared, "unmatched": len(untimed)}


def log_only(path):
    """Last Fmax per clock from a log whose run did not finish, for the record only."""
    rows = {}
    if os.path.exists(path):
        for line in open(path, errors="replace"):
            match = FMAX_LINE.match(line.rstrip("\n"))
            if match:
                achieved, target = float(match.group(2)), float(match.group(4))
                rows[clock_name(match.group(1))] = (clock_name(match.group(1)), target, achieved,
                                                    1000.0 / target - 1000.0 / achieved, None, "FAIL")
    return [rows[name] for name in sorted(rows)]


def routing_progress(path):
    """Arcs still unrouted at the last progress line of a route that did not finish."""
    total = left = spent = None
    if os.path.exists(path):
        for line in open(path, errors="replace"):
            line = line.rstrip("\n")
            if line == ROUTED_MARK:
                return None
            match = ROUTING_TOTAL.match(line)
            if match:
                total = int(match.group(1))
            match = ROUTER1_PROGRESS.match(line)
            if match:
                left, spent = int(match.group(2)), float(match.group(3))
    if total is None:
        return "routing not started"
    if left is None:
        return f"routing of {total} arcs started, no progress line"
    return f"routing unfinished, {left} of {total} arcs left after {spent:.0f} s"


def analyse(args):
    failures = []
    report = json.load(open(args.report))
    for section in ("utilization", "fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise ReportError(f"{args.report}: section {section} missing")
    routed = json.load(open(args.routed))
    modules = list(routed.get("modules", {}).values())
    if len(modules) != 1:
        raise ReportError(f"{args.routed}: expected one module, found {len(modules)}")
    cells = modules[0]["cells"]

    # io_in_reg and io_out_reg flops must have moved into the I/O cells
    fabric_io_flops = sorted(name for name, cell in cells.items()
                             if cell.get("type") == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {}))
    for name in fabric_io_flops[:10]:
        failures.append(f"I/O register {name} left in the fabric")
    if len(fabric_io_flops) > 10:
        failures.append(f"{len(fabric_io_flops) - 10} more I/O registers left in the fabric")

    expected = read_lpf_clocks(args.lpf)
    for name in args.no_paths:
        if name not in expected:
            raise ReportError(f"--no-paths {name} is not a constrained clock")
    log_fmax, crossings, log_errors, crossing_paths = read_log(args.log)

    clocks = {}
    for name, values in report["fmax"].items():
        if "achieved" not in values or "constraint" not in values:
            raise ReportError(f"{args.report}: fmax entry {name} incomplete")
        clocks[clock_name(name)] = (values["constraint"], values["achieved"])
    for name in clocks:
        if name not in expected:
            failures.append(f"clock {name} has no FREQUENCY constraint")
        if name not in log_fmax:
            failures.append(f"clock {name} missing from the routed log")
    for name, frequency in expected.items():
        if name in args.no_paths:
            continue
        if name not in clocks:
            failures.append(f"clock {name} has no paths in the report")
        elif abs(clocks[name][0] - frequency) > 0.05:
            failures.append(f"clock {name} constrained at {clocks[name][0]:.2f} MHz, LPF says {frequency}")

    # hold from the least arrival at each endpoint, clock skew as nextpnr models it (none)
    netlist = Netlist(modules[0])
    hold, checked, coverage = hold_check(report, netlist, hold_table(args.speed), failures)
    if checked == 0:
        failures.append("no register-to-register endpoint for the hold check")

    rows = []
    for name in sorted(set(clocks) | {n for n in expected if n not in args.no_paths}):
        constraint, achieved = clocks.get(name, (expected.get(name, 0.0), 0.0))
        setup = 1000.0 / constraint - 1000.0 / achieved if achieved else float("-inf")
        worst_hold = hold.get(name, (None, ""))[0]
        status = "PASS"
        if setup < 0:
            status = "FAIL"
            failures.append(f"clock {name} setup slack {setup:.3f} ns")
        if worst_hold is None:
            status = "FAIL"
            failures.append(f"clock {name} has no hold endpoint")
        elif worst_hold < 0:
            status = "FAIL"
            failures.append(f"clock {name} hold slack {worst_hold:.3f} ns")
        rows.append((name, constraint, achieved, setup, worst_hold, status))

    # a crossing's routed delay must stay below one period of the faster clock;
    # pads and asynchronous inputs (<async>) have no bound
    bounded = []
    for (launch, capture), delay in sorted(crossings.items()):
        if "<async>" in (launch, capture):
            bounded.append((launch, capture, delay, None))
            continue
        for name in (launch, capture):
            if name not in expected:
                raise ReportError(f"crossing {launch} -> {capture}: clock {name} has no FREQUENCY constraint")
        bound = 1000.0 / max(expected[launch], expected[capture])
        bounded.append((launch, capture, delay, bound))
        if delay > bound:
            failures.append(f"crossing {launch} -> {capture}: {delay:.2f} ns above its bound of {bound:.2f} ns")
    if len([name for name in clocks if name in expected]) > 1 and not any(bound is not None for *_, bound in bounded):
        failures.append("no clock crossing in the routed log of a design with several clocks")

    interfaces = interface_paths(report, cells, failures)

    # an out-of-context run has no pads, and its ports are not asynchronous inputs
    asynchronous = []
    if any(cell.get("type") == "TRELLIS_IO" for cell in cells.values()):
        table = read_async_table(args.crossing_table)
        asynchronous = async_paths(report, netlist, table, crossing_paths, failures)
        used = {path["entry"] for path in asynchronous}
        for entry in table:
            if entry["key"] not in used:
                failures.append(f"crossings table row {entry['signal']} ({entry['direction']}) matches no path of the design")

    paths = []
    for path in report["critical_paths"]:
        segments = path.get("path")
        if not segments:
            raise ReportError(f"{args.report}: empty critical path {path.get('from')} -> {path.get('to')}")
        delay = sum(segment["delay"] for segment in segments)
        levels = sum(1 for segment in segments if segment["type"] == "logic")
        paths.append((clock_name(path["from"]), clock_name(path["to"]), delay, levels,
                      segments[0]["from"]["cell"], segments[-1]["to"]["cell"]))

    utilization = []
    for label, bucket in RESOURCES:
        if bucket not in report["utilization"]:
            raise ReportError(f"{args.report}: utilization of {bucket} missing")
        entry = report["utilization"][bucket]
        utilization.append((label, entry["used"], entry["available"]))

    return {
        "clocks": rows, "paths": paths, "crossings": bounded, "interfaces": interfaces,
        "utilization": utilization, "hold_endpoints": checked, "hold_coverage": coverage,
        "asynchronous": asynchronous,
        "log_errors": log_errors, "failures": failures,
    }


def format_report(result, title):
    out = [title, ""]
    out.append(f"{'clock':<24}{'target MHz':>11}{'Fmax MHz':>10}{'setup ns':>10}{'hold ns':>9}  status")
    for name, constraint, achieved, setup, hold, status in result["clocks"]:
        hold_text = f"{hold:9.3f}" if hold is not None else f"{'-':>9}"
        out.append(f"{name:<24}{constraint:>11.2f}{achieved:>10.2f}{setup:>10.3f}{hold_text}  {status}")
    out.append(f"hold checked on {result['hold_endpoints']} register endpoints")
    out.extend(format_hold_coverage(result["hold_coverage"]))
    out.append("")
    out.append(f"{'resource':<12}{'used':>8}{'available':>11}{'share':>8}")
    for label, used, available in result["utilization"]:
        share = 100.0 * used / available if available else 0.0
        out.append(f"{label:<12}{used:>8}{available:>11}{share:>7.1f}%")
    out.append("")
    out.append("longest paths")
    for launch, capture, delay, levels, start, end in result["paths"]:
        if launch == capture:
            out.append(f"  {launch}: {delay:.2f} ns, {levels} logic levels, {start} -> {end}")
    out.append("")
    out.append("cross-domain routed delays against one period of the faster clock")
    for launch, capture, delay, bound in result["crossings"]:
        limit = f"bound {bound:.2f} ns" if bound is not None else \
            "asynchronous, classified below" if result.get("asynchronous") else "no bound"
        out.append(f"  {launch} -> {capture}: {delay:.2f} ns, {limit}")
    if result.get("asynchronous"):
        out.append("")
        out.extend(format_async(result["asynchronous"]))
    out.append("")
    out.append("routed delays at the interface pads (ns), for the interface budgets")
    for group, kind, low, high, count in result["interfaces"]:
        out.append(f"  {group:<6} {kind:<32} {low:6.3f} to {high:6.3f}  {count} nets")
    if result["failures"]:
        out.append("")
        out.append("FAILED")
        out.extend(f"  {failure}" for failure in result["failures"])
    return "\n".join(out) + "\n"


def format_hold_coverage(coverage):
    outputs = coverage["register outputs"]
    out = [f"register outputs {sum(outputs.values())}: {outputs['own clock']} reach a register of their own clock, "
           f"{outputs['other clocks or pads']} only other clocks or pads, {outputs['no register']} no register, "
           f"{outputs['no sink']} drive nothing"]
    if coverage["shared endpoints"]:
        out.append(f"{coverage['shared endpoints']} endpoints also reached from another clock, "
                   "checked against the least arrival of any")
    return out


def check_hold_only(args):
    report = json.load(open(args.report))
    if "detailed_net_timings" not in report:
        raise ReportError(f"{args.report}: section detailed_net_timings missing")
    routed = json.load(open(args.routed))
    modules = list(routed.get("modules", {}).values())
    if len(modules) != 1:
        raise ReportError(f"{args.routed}: expected one module, found {len(modules)}")
    failures = []
    hold, checked, coverage = hold_check(report, Netlist(modules[0]), hold_table(args.speed), failures)
    if checked == 0:
        failures.append("no register-to-register endpoint for the hold check")
    out = [f"{'clock':<24}{'hold ns':>9}  endpoint"]
    for name, (slack, endpoint) in sorted(hold.items()):
        out.append(f"{name:<24}{slack:9.3f}  {endpoint}")
        if slack < 0:
            failures.append(f"clock {name} hold slack {slack:.3f} ns at {endpoint}")
    out.append(f"hold checked on {checked} register endpoints")
    out.extend(format_hold_coverage(coverage))
    if failures:
        out += ["", "FAILED"] + [f"  {failure}" for failure in failures]
    return "\n".join(out) + "\n", failures


def format_async(paths):
    out = ["asynchronous inputs and fabric-driven outputs, against the table of doc/crossings.rst",
           "(delay: the largest arrival nextpnr reports at the end pins, from any launch)"]
    for path in paths:
        delay = f"{path['delay']:.2f} ns" if path["delay"] is not None else "no delay reported"
        arrow = "->" if path["direction"] == "in" else "<-"
        out.append(f"  {path['direction']:<3} {path['signal']:<16} {path['kind']:<14} {arrow} {path['end']} "
                   f"{'/'.join(path['ports'])} [{path['clock']}], {path['structure']}, {path['levels']} LUT levels, "
                   f"{delay}, {path['status']}")
        for launch, capture, log_delay in path.get("log", []):
            out.append(f"        longest {launch} -> {capture} of the log: {log_delay:.2f} ns")
    return out


def check_async_only(args):
    report = json.load(open(args.report))
    routed = json.load(open(args.routed))
    modules = list(routed.get("modules", {}).values())
    if len(modules) != 1:
        raise ReportError(f"{args.routed}: expected one module, found {len(modules)}")
    _, _, _, crossing_paths = read_log(args.log)
    if not any("<async>" in key for key in crossing_paths):
        raise ReportError(f"{args.log}: no asynchronous path in the cross-domain section")
    failures = []
    paths = async_paths(report, Netlist(modules[0]), read_async_table(args.crossing_table), crossing_paths, failures)
    if not paths:
        failures.append("no asynchronous input or output found")
    out = format_async(paths)
    if failures:
        out += ["", "FAILED"] + [f"  {failure}" for failure in failures]
    return "\n".join(out) + "\n", failures


def summary(directories):
    table = {}
    failed = {}
    times = {}
    estimated = []
    for directory in directories:
        path = os.path.join(directory, "timing.json")
        label = os.path.basename(os.path.normpath(directory))
        if not os.path.exists(path):
            failed[label] = "no timing result"
            table[label] = {}
            continue
        result = json.load(open(path))
        runtime = os.path.join(directory, "runtime.txt")
        times[label] = open(runtime).read().strip() if os.path.exists(runtime) else "no run time recorded"
        table[label] = {row[0]: row for row in result["clocks"]}
        failed[label] = "; ".join(result["failures"]) or ""
        if result.get("estimated"):
            estimated.append(label)
    clocks = sorted({name for rows in table.values() for name in rows})
    labels = list(table)
    out = ["Fmax in MHz, then setup and hold slack in ns", ""]
    out.append(f"{'clock':<24}" + "".join(f"{label:>28}" for label in labels))
    for name in clocks:
        cells = []
        for label in labels:
            row = table[label].get(name)
            if row is None:
                cells.append("-")
            else:
                hold = f"{row[4]:+.3f}" if row[4] is not None else "-"
                cells.append(f"{row[2]:.2f} {row[3]:+.3f} {hold}")
        out.append(f"{name:<24}" + "".join(f"{cell:>28}" for cell in cells))
    out.append("")
    for label in estimated:
        out.append(f"{label}: no routed result, the figures are the last estimates in its log")
    for label in labels:
        out.append(f"{label}: {times.get(label, 'no run time recorded')}")
    for label in labels:
        out.append(f"{label}: {'FAIL ' + failed[label] if failed[label] else 'PASS'}")
    return "\n".join(out) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description="summarise a nextpnr-ecp5 run and fail on any missing or failed check")
    parser.add_argument("--report", help="nextpnr --report JSON, written with --detailed-timing-report")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--routed", help="nextpnr --write JSON")
    parser.add_argument("--lpf", action="append", default=[],
                        help="LPF with the FREQUENCY constraints, or SDC with create_clock for out-of-context runs")
    parser.add_argument("--no-paths", action="append", default=[], help="constrained clock with no register paths")
    parser.add_argument("--speed", default="7")
    parser.add_argument("--crossing-table", default=CROSSINGS_TABLE,
                        help="chapter with the table of asynchronous inputs and outputs")
    parser.add_argument("--async-only", action="store_true",
                        help="check only the asynchronous inputs and outputs of --report, --log and --routed")
    parser.add_argument("--hold-only", action="store_true",
                        help="check only hold, from --report and --routed")
    parser.add_argument("--title", default="timing")
    parser.add_argument("--output", help="directory for timing.txt and timing.json")
    parser.add_argument("--summary", nargs="+", help="run directories to compare")
    parser.add_argument("--committed", help="run directory that must pass in --summary mode")
    args = parser.parse_args()

    if args.summary:
        text, failed = summary(args.summary)
        sys.stdout.write(text)
        if args.output:
            open(os.path.join(args.output, "seeds.txt"), "w").write(text)
        committed = os.path.basename(os.path.normpath(args.committed)) if args.committed else None
        others = [label for label in failed if label != committed]
        if committed is not None and failed.get(committed, "missing"):
            print(f"timing_report: committed run {committed} fails", file=sys.stderr)
            return 1
        if others and all(failed[label] for label in others):
            print("timing_report: no other seed passes", file=sys.stderr)
            return 1
        return 0

    if args.hold_only:
        for option in ("report", "routed"):
            if getattr(args, option) is None:
                parser.error(f"--{option} is required")
        try:
            for path in [args.report, args.routed]:
                if not os.path.exists(path):
                    raise ReportError(f"{path} not found")
            text, failures = check_hold_only(args)
        except (ReportError, KeyError, ValueError, TypeError, IndexError) as error:
            print(f"timing_report: {error}", file=sys.stderr)
            return 1
        sys.stdout.write(text)
        return 1 if failures else 0

    for option in ("report", "log", "routed"):
        if getattr(args, option) is None:
            parser.error(f"--{option} is required")
    if args.async_only:
        try:
            for path in [args.report, args.log, args.routed, args.crossing_table]:
                if not os.path.exists(path):
                    raise ReportError(f"{path} not found")
            text, failures = check_async_only(args)
        except (ReportError, KeyError, ValueError, TypeError, IndexError) as error:
            print(f"timing_report: {error}", file=sys.stderr)
            return 1
        sys.stdout.write(text)
        return 1 if failures else 0
    if not args.lpf:
        parser.error("--lpf is required")
    try:
        for path in [args.report, args.log, args.routed] + args.lpf:
            if not os.path.exists(path):
                raise ReportError(f"{path} not found")
        result = analyse(args)
    except (ReportError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"timing_report: {error}", file=sys.stderr)
        failures = [str(error)]
        if args.log:
            progress = routing_progress(args.log)
            if progress:
                failures.append(progress)
                print(f"timing_report: {progress}", file=sys.stderr)
        if args.output:
            record = {"clocks": log_only(args.log), "failures": failures, "estimated": True}
            json.dump(record, open(os.path.join(args.output, "timing.json"), "w"), indent=1)
            open(os.path.join(args.output, "timing.txt"), "w").write(
                f"{args.title}\n\nFAILED\n" + "".join(f"  {failure}\n" for failure in failures))
        return 1
    text = format_report(result, args.title)
    sys.stdout.write(text)
    if args.output:
        open(os.path.join(args.output, "timing.txt"), "w").write(text)
        json.dump(result, open(os.path.join(args.output, "timing.json"), "w"), indent=1)
    return 1 if result["failures"] else 0


if __name__ == "__main__":
    sys.exit(main())
