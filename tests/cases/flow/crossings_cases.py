#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import timing_report  # noqa: E402

CAPTURE = "subsystem.trace.capture"
CAPTURE_SOURCE = "rtl/trace/trace_capture.sv"
LUT = f"{CAPTURE}.planted_LUT4_Z"
FLOP = f"{CAPTURE}.planted_TRELLIS_FF_Q"


def load(case):
    routed = json.load(open(os.path.join(case, "routed.json")))
    report = json.load(open(os.path.join(case, "report.json")))
    return routed, report, next(iter(routed["modules"].values()))


def pad(netlist, signal):
    return next(name for name, pad_name in netlist.pad_names.items() if pad_name == signal)


# trigger_in[1] into a capture flop in place of its synchronizer
def unsynchronized(case):
    routed, report, module = load(case)
    netlist = timing_report.Netlist(module)
    (stage, _), = netlist.sinks[netlist.bit(pad(netlist, "trigger_in[1]"), "O")]
    flop = f"{CAPTURE}.trigger_pin_TRELLIS_FF_Q"
    module["cells"][flop] = dict(module["cells"].pop(stage), attributes={"src": CAPTURE_SOURCE})
    for net in report["detailed_net_timings"]:
        for point in net["endpoints"]:
            if point["cell"] == stage:
                point["cell"] = flop
    return routed, report


def lut_into_capture(case, inputs):
    """A LUT on the nets that `inputs` picks, into a core_clk flop of the capture unit."""
    routed, report, module = load(case)
    netlist = timing_report.Netlist(module)
    (stage, _), = netlist.sinks[netlist.bit(pad(netlist, "trigger_in[0]"), "O")]
    lut_net, flop_net = 990001, 990002
    connections = {port: [bit] for port, bit in zip("DCBA", inputs(netlist, module))}
    connections["F"] = [lut_net]
    module["cells"][LUT] = {
        "type": "TRELLIS_COMB", "attributes": {},
        "port_directions": {port: "output" if port == "F" else "input" for port in connections},
        "connections": connections}
    module["cells"][FLOP] = {
        "type": "TRELLIS_FF", "attributes": {"src": CAPTURE_SOURCE},
        "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
        "connections": {"CLK": [netlist.bit(stage, "CLK")], "DI": [lut_net], "Q": [flop_net]}}
    report["detailed_net_timings"].append({
        "driver": LUT, "port": "F", "event": "<async>", "net": "planted",
        "endpoints": [{"cell": FLOP, "port": "DI", "event": "posedge $glbnet$core_clk", "delay": [1.0, 1.1]}]})
    return routed, report


# The board reset and a PLL lock combined in one LUT. The check must follow both sources through the
# LUT and fail on the flop.
def button_lock(case):
    return lut_into_capture(case, lambda netlist, module: [
        netlist.bit(pad(netlist, "reset_button_n"), "O"), netlist.bit("core_pll", "LOCK")])


# A PLL clock output used as data. The LUT must stay an asynchronous source of its own.
def pll_clock(case):
    def clock_output(netlist, module):
        pll = module["cells"]["core_pll"]
        pll["connections"]["CLKOP"] = [990003]
        pll["port_directions"]["CLKOP"] = "output"
        return [990003]
    return lut_into_capture(case, clock_output)


def table_rows(path):
    """Line spans of the rows of the asynchronous table, continuation lines included."""
    lines = open(path).read().split("\n")
    header = next(index for index, line in enumerate(lines) if line.split()[:3] == ["Signal", "Source", "Direction"])
    rows = []
    index = header + 2
    while not lines[index].startswith("="):
        if lines[index][:1].strip():
            rows.append([index, index + 1])
        else:
            rows[-1][1] = index + 1
        index += 1
    return lines, rows


def run(log, report, routed, table, output):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "tools", "timing_report.py"), "--async-only", "--log", log,
         "--report", report, "--routed", routed, "--crossing-table", table], capture_output=True, text=True)
    open(output, "w").write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    failures = [line.strip() for line in lines[lines.index("FAILED") + 1:]] if "FAILED" in lines else []
    return result.returncode, failures


def expect(name, outcome, patterns, output):
    """Caught only if the check fails, every failure matches a pattern and every pattern matches."""
    code, failures = outcome
    if code == 0:
        print(f"crossings {name}: NOT caught ({output})")
        return False
    unexpected = [line for line in failures if not any(re.search(pattern, line) for pattern in patterns)]
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in failures)]
    if not failures or unexpected or missing:
        print(f"crossings {name}: failed for another reason ({output})")
        for line in unexpected or open(output).read().splitlines()[-5:]:
            print(f"  {line}")
        return False
    print(f"crossings {name}: caught ({failures[0]})")
    return True


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: crossings_cases.py case-folder output-folder")
    case, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    log = os.path.join(case, "nextpnr.log")
    table = timing_report.CROSSINGS_TABLE
    unlisted_end = r"ends in {end} \(TRELLIS_FF \(not a synchronizer\)\), not in"
    caught = True

    plants = [
        ("unsynchronized", unsynchronized,
         [r"^input trigger_in\[1\] \(trigger input\) " + unlisted_end.format(end=re.escape(CAPTURE))]),
        ("button_lock", button_lock,
         [r"^input reset_button_n \(reset button\) " + unlisted_end.format(end=re.escape(CAPTURE)),
          r"^input core_pll \(PLL lock\) " + unlisted_end.format(end=re.escape(CAPTURE))]),
        ("pll_clock", pll_clock,
         [rf"^input {re.escape(LUT)} \(other\) into {re.escape(CAPTURE)} is not listed"]),
    ]
    for name, plant, patterns in plants:
        routed, report = plant(case)
        json.dump(routed, open(os.path.join(out, f"routed_{name}.json"), "w"))
        json.dump(report, open(os.path.join(out, f"report_{name}.json"), "w"))
        outcome = run(log, os.path.join(out, f"report_{name}.json"), os.path.join(out, f"routed_{name}.json"),
                      table, os.path.join(out, f"planted_{name}.txt"))
        caught &= expect(f"planted {name}", outcome, patterns, os.path.join(out, f"planted_{name}.txt"))

    # older route with the USB writer's TXE# through LUTs
    outcome = run(os.path.join(case, "nextpnr_txe_fabric.log"), os.path.join(case, "report_txe_fabric.json"),
                  os.path.join(case, "routed_txe_fabric.json"), table, os.path.join(out, "planted_txe_fabric.txt"))
    txe_patterns = [r"^input usb_txe_n \(pad\) ends in subsystem\.trace\.writer",
                    r"^input usb_txe_n \(pad\) ends in usb_\w+(\[\d+\])? \(output I/O register\)"]
    caught &= expect("planted txe_fabric", outcome, txe_patterns, os.path.join(out, "planted_txe_fabric.txt"))

    # each row of the table left out in turn, so that the excerpt is seen to cover the whole table
    lines, rows = table_rows(table)
    if not rows:
        print(f"crossings table: no rows found in {table}")
        return 1
    for number, (start, end) in enumerate(rows):
        signal, source, direction = re.split(r"\s{2,}", lines[start].strip())[:3]
        copy_path = os.path.join(out, f"crossings_without_row_{number}.rst")
        open(copy_path, "w").write("\n".join(lines[:start] + lines[end:]))
        pattern = re.escape(signal.replace("``", "")).replace(r"\*", r"\d+")
        outcome = run(log, os.path.join(case, "report.json"), os.path.join(case, "routed.json"), copy_path,
                      os.path.join(out, f"without_row_{number}.txt"))
        caught &= expect(f"table without row {signal} {direction} ({source})", outcome,
                         [rf"^(in|out)put {pattern} \("], os.path.join(out, f"without_row_{number}.txt"))
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
