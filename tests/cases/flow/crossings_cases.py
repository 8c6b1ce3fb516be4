#!/usr/bin/env python3
"""Writes two planted copies of the crossings route excerpt, each with a LUT into a capture flop.

button_lock: the board reset pad and a PLL lock combined in one LUT. The check must follow both
sources through it and fail on the flop.
pll_clock: a PLL clock output used as data. The LUT must stay an asynchronous source of its own and
fail as not listed.
"""
import copy
import json
import sys

RESET_BUTTON_NET = 310044
PLL_LOCK_NET = 2508
PLL_CLOCK_NET = 2175
CORE_CLOCK_NET = 332959
LUT = "subsystem.trace.capture.planted_LUT4_Z"
FLOP = "subsystem.trace.capture.planted_TRELLIS_FF_Q"


def plant(case, out, name, lut_inputs):
    routed = json.load(open(f"{case}/routed.json"))
    report = json.load(open(f"{case}/report.json"))
    module = next(iter(routed["modules"].values()))
    lut_net, flop_net = 990001, 990002
    connections = {"A": [], "B": [], "C": [], "D": [], "F": [lut_net]}
    for port, bit in lut_inputs.items():
        connections[port] = [bit]
    module["cells"][LUT] = {
        "attributes": {"src": "cells_map_trellis.v"}, "connections": connections,
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "F": "output"},
        "type": "TRELLIS_COMB"}
    module["cells"][FLOP] = {
        "attributes": {"src": "rtl/trace/trace_capture.sv:10.1"},
        "connections": {"CLK": [CORE_CLOCK_NET], "DI": [lut_net], "LSR": [], "Q": [flop_net]},
        "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
        "type": "TRELLIS_FF"}
    report["detailed_net_timings"].append({
        "driver": LUT, "port": "F", "net": "planted", "event": "<async>", "sources": [],
        "endpoints": [{"cell": FLOP, "port": "DI", "event": "posedge $glbnet$core_clk", "delay": [1.0, 1.1]}]})
    json.dump(routed, open(f"{out}/routed_{name}.json", "w"))
    json.dump(report, open(f"{out}/report_{name}.json", "w"))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: crossings_cases.py case-folder output-folder")
    case, out = sys.argv[1:]
    plant(case, out, "button_lock", {"C": RESET_BUTTON_NET, "D": PLL_LOCK_NET})
    plant(case, out, "pll_clock", {"D": PLL_CLOCK_NET})


if __name__ == "__main__":
    main()
