#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

from timing_report import (COMB_INPUTS, COMB_OUTPUTS, CROSS_PATH, DELAY_LINE, FMAX_LINE, IO_LOGIC, ROUTED_MARK,
                           Netlist, ReportError, clock_name, name_pattern, read_log)

PATH_TOTAL = re.compile(r"^Info: [\d.]+ ns logic, [\d.]+ ns routing$")


def forward(netlist, bit):
    """Nets and data sink pins reached from a net through LUTs and I/O input delays, as the check walks them."""
    nets, pins = {bit}, set()
    frontier = [bit]
    while frontier:
        for cell, port in netlist.sinks.get(frontier.pop(), []):
            if port.startswith("CLK") or port in ("ECLK", "WCK"):
                continue
            pins.add((cell, port))
            kind = netlist.cells[cell]["type"]
            outputs = []
            if kind == "TRELLIS_COMB" and port in COMB_INPUTS:
                outputs = COMB_OUTPUTS
            elif kind in IO_LOGIC and port == "PADDI":
                outputs = ["INDD"]
            for name in outputs:
                next_bit = netlist.bit(cell, name)
                if next_bit is not None and next_bit not in nets:
                    nets.add(next_bit)
                    frontier.append(next_bit)
    return nets, pins


def backward(netlist, bit):
    """Nets, driver pins and launching cells behind a net through LUTs."""
    nets, pins, starts = {bit}, set(), set()
    frontier = [bit]
    while frontier:
        driver = netlist.drivers.get(frontier.pop())
        if driver is None:
            continue
        pins.add(driver)
        cell, port = driver
        if netlist.cells[cell]["type"] == "TRELLIS_COMB" and port in COMB_OUTPUTS:
            for name in COMB_INPUTS:
                previous = netlist.bit(cell, name)
                if previous is not None and previous not in nets:
                    nets.add(previous)
                    frontier.append(previous)
        else:
            starts.add(cell)
    return nets, pins, starts


def origin(path, creator=None):
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]
    return f"tools/crossings_excerpt.py from {path} (sha256 {digest}" + (f", {creator})" if creator else ")")


def main():
    parser = argparse.ArgumentParser(description="cut the inputs of timing_report.py --async-only from a full route")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--output", required=True, help="folder for nextpnr, report and routed files")
    parser.add_argument("--suffix", default="", help="added to each output name, as in routed_SUFFIX.json")
    parser.add_argument("--leave-out", action="append", default=[],
                        help="signal to leave out, * matching any text, as in the crossings table")
    args = parser.parse_args()

    routed = json.load(open(args.routed))
    modules = list(routed["modules"].items())
    if len(modules) != 1:
        sys.exit(f"{args.routed}: expected one module, found {len(modules)}")
    top, module = modules[0]
    netlist = Netlist(module)
    report = json.load(open(args.report))
    left_out = [name_pattern(text) for text in args.leave_out]

    def wanted(signal):
        return not any(pattern.match(signal) for pattern in left_out)

    # sources of the check: pads, PLL locks and other nets timed as asynchronous
    sources = []
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_IO":
            sources.append((netlist.pad_names[name], name, "O"))
        elif cell["type"] == "EHXPLLL":
            sources.append((name, name, "LOCK"))
    for net in report["detailed_net_timings"]:
        if net.get("event") == "<async>" and net["driver"] in netlist.cells:
            sources.append((net["driver"], net["driver"], net["port"]))

    nets, pins = set(), set()
    for signal, cell, port in sources:
        bit = netlist.bit(cell, port)
        if bit is None or not wanted(signal):
            continue
        reached, ends = forward(netlist, bit)
        if ends:
            nets |= reached
            pins |= ends | {(cell, port)}
            # a LUT timed as asynchronous is classified by what launches it
            if netlist.cells[cell]["type"] == "TRELLIS_COMB":
                behind, launches, _ = backward(netlist, bit)
                nets |= behind
                pins |= launches

    # pads driven from the fabric, and every pad already kept, back to their launching cells
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_IO" or not wanted(netlist.pad_names[name]):
            continue
        for port in ("I", "T"):
            bit = netlist.bit(name, port)
            if bit is None:
                continue
            behind, launches, starts = backward(netlist, bit)
            fabric = any(netlist.cells[start]["type"] not in IO_LOGIC for start in starts)
            if fabric or any(pin[0] == name for pin in pins):
                nets |= behind
                pins |= launches | {(name, port)}

    # the pad of a kept I/O logic cell names its ends
    for cell, _ in list(pins):
        if netlist.cells[cell]["type"] in IO_LOGIC and cell.removesuffix("$IOL") in netlist.cells:
            pins.add((cell.removesuffix("$IOL"), "B"))

    # kept cells with the connections the check reads
    cells = {}
    for name in sorted({cell for cell, _ in pins}):
        source = netlist.cells[name]
        kind = source["type"]
        connections = {}
        for port, bits in source["connections"].items():
            if not bits or isinstance(bits[0], str):
                continue
            if (kind == "TRELLIS_COMB" or port == "CLK" or bits[0] in nets
                    or (kind == "TRELLIS_IO" and port == "B")
                    or (kind in IO_LOGIC and port.startswith(("RXDATA", "INFF")))):
                connections[port] = bits
        source_file = source.get("attributes", {}).get("src", "").split("|")[0]
        cells[name] = {
            "type": kind, "attributes": {"src": source_file} if source_file else {},
            "port_directions": {port: source["port_directions"][port] for port in connections},
            "connections": connections}

    netnames = {}
    for cell in cells.values():
        bits = cell["connections"].get("CLK")
        if bits and bits[0] in netlist.net_names:
            netnames[netlist.net_names[bits[0]]] = {"bits": bits}
    pad_bits = {cell["connections"]["B"][0] for cell in cells.values() if cell["type"] == "TRELLIS_IO"}
    ports = {name: port for name, port in module.get("ports", {}).items() if pad_bits & set(port["bits"])}

    # arrivals at the kept input pins, and the asynchronous nets of the kept cells
    inputs = {(cell, port) for cell, port in pins if netlist.cells[cell]["port_directions"].get(port) == "input"}
    timings = []
    for net in report["detailed_net_timings"]:
        endpoints = [{key: point[key] for key in ("cell", "port", "event", "delay")}
                     for point in net["endpoints"] if (point["cell"], point["port"]) in inputs]
        if endpoints or (net.get("event") == "<async>" and net["driver"] in cells):
            timings.append({key: net[key] for key in ("driver", "port", "event", "net")} | {"endpoints": endpoints})

    # routed part of the log: fmax lines and the asynchronous pairs that start and end in kept cells
    try:
        _, _, _, paths = read_log(args.log)
    except ReportError as error:
        sys.exit(f"crossings_excerpt: {error}")
    keep_pairs = set()
    for pair, (_, start, end) in paths.items():
        if "<async>" in pair and start and end and start.rsplit(".", 1)[0] in cells and end.rsplit(".", 1)[0] in cells:
            keep_pairs.add(pair)
    lines = open(args.log, errors="replace").read().splitlines()
    lines = lines[lines.index(ROUTED_MARK):]
    text = [f"Info: excerpt cut by {origin(args.log)}", ROUTED_MARK]
    block = False
    for line in lines:
        match = CROSS_PATH.match(line)
        if match:
            block = tuple(clock_name(name) for name in match.group(1, 2)) in keep_pairs
        delay = DELAY_LINE.match(line)
        if block or FMAX_LINE.match(line) or (
                delay and tuple(clock_name(name.strip()) for name in delay.group(1, 2)) in keep_pairs):
            text.append(line)
        if block and PATH_TOTAL.match(line):
            text.append("")
            block = False
        elif not line.startswith("Info: "):
            block = False

    os.makedirs(args.output, exist_ok=True)
    names = [os.path.join(args.output, f"{stem}{args.suffix}.{kind}")
             for stem, kind in (("nextpnr", "log"), ("report", "json"), ("routed", "json"))]
    with open(names[0], "w") as out:
        out.write("\n".join(text) + "\n")
    with open(names[1], "w") as out:
        out.write(f'{{"creator": {json.dumps(origin(args.report))},\n"detailed_net_timings": [\n')
        out.write(",\n".join(json.dumps(net) for net in timings) + "]}\n")
    with open(names[2], "w") as out:
        out.write(f'{{"creator": {json.dumps(origin(args.routed, routed.get("creator")))},\n"modules": {{{json.dumps(top)}: {{\n')
        out.write(f'"ports": {json.dumps(ports)},\n"netnames": {json.dumps(netnames)},\n"cells": {{\n')
        out.write(",\n".join(f"{json.dumps(name)}: {json.dumps(cell)}" for name, cell in cells.items()) + "}}}}\n")

    # the excerpt must classify every input and output exactly as the whole route does
    if not args.leave_out:
        check = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_report.py"), "--async-only"]
        whole, excerpt = (subprocess.run(check + ["--log", files[0], "--report", files[1], "--routed", files[2]],
                                         capture_output=True, text=True)
                          for files in ((args.log, args.report, args.routed), names))
        if not whole.stdout or (whole.returncode, whole.stdout) != (excerpt.returncode, excerpt.stdout):
            sys.exit(f"crossings_excerpt: the excerpt in {args.output} is not checked as the whole route\n"
                     f"{whole.stderr}{excerpt.stdout}{excerpt.stderr}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
