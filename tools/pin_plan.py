#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# interface rules: signal prefixes, side and banks
INTERFACES = [
    ("PHY", ("rgmii_", "mdio", "phy_"), "left", {6, 7}),
    ("SDRAM", ("sdram_",), "right", {2, 3}),
    ("USB", ("usb_",), "top", {0, 1}),
]
MISC = "misc"
CONFIG_BANK = 8

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
REQUIRED_STANDARD = "LVCMOS33"
ATTRIBUTES = {
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DRIVE": {"4", "8", "12", "16"},
}

# clock pins: signal, required pin function (or None for any clock-capable pin)
RECEIVE_CLOCK = "rgmii_rxc"
USB_CLOCK = "usb_clk"
OSCILLATOR = "clk_25mhz"
USB_CLOCK_FUNCTION = "PCLKT0_0"

# true side of a primary clock input pair, or a PLL input
TRUE_CLOCK_PIN = re.compile(r"^PCLKT\d_\d$")
PLL_INPUT_PIN = re.compile(r"^[UL][LR]C_GPLL\dT_IN$")
SIGNAL_PATTERN = re.compile(r"^([a-z][a-z0-9_]*)(?:\[(\d+)\])?$")
PORT_PATTERN = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([a-z][a-z0-9_]*)\s*,?\s*$")


def interface_of(signal):
    for name, prefixes, side, banks in INTERFACES:
        if signal.startswith(prefixes):
            return name, side, banks
    return MISC, None, None


def load_pins(path, package):
    database = json.load(open(path))
    if package not in database["packages"]:
        raise SystemExit(f"pin_plan: package {package} not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    placed = database["packages"][package]
    last_row = max(p["row"] for p in placed.values())
    last_col = max(p["col"] for p in placed.values())
    pins = {}
    for pin, place in placed.items():
        meta = metadata.get((place["row"], place["col"], place["pio"]))
        if meta is None:
            raise SystemExit(f"pin_plan: pin {pin} has no PIO metadata")
        if place["row"] == 0:
            side = "top"
        elif place["col"] == 0:
            side = "left"
        elif place["col"] == last_col:
            side = "right"
        elif place["row"] == last_row:
            side = "bottom"
        else:
            raise SystemExit(f"pin_plan: pin {pin} is on no edge")
        pins[pin] = {"bank": meta["bank"], "side": side, "function": meta.get("function", ""),
                     "site": f"X{place['col']}/Y{place['row']}/PIO{place['pio']}"}
    return pins


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("pin_plan: unbalanced parentheses in the top")


def read_ports(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    start = text.index("module")
    opening = text.index("(", start)
    if text[start:opening].rstrip().endswith("#"):
        opening = text.index("(", closing(text, opening) + 1)
    ports = set()
    for line in text[opening + 1:closing(text, opening)].splitlines():
        if not line.strip():
            continue
        match = PORT_PATTERN.match(line)
        if not match:
            raise SystemExit(f"pin_plan: cannot parse port line in {path}: {line.strip()}")
        _, msb, lsb, name = match.groups()
        if msb is None:
            ports.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{i}]" for i in range(low, high + 1))
    return ports


def check(plan, pins, top_ports):
    errors = []
    seen_signals = {}
    seen_pins = {}
    bank_voltage = {}
    for line, row in plan:
        signal, side, bank, pin, standard = (row[k].strip() for k in ("signal", "side", "bank", "pin", "standard"))
        where = f"line {line} ({signal})"
        if not SIGNAL_PATTERN.match(signal):
            errors.append(f"{where}: bad signal name")
        if signal in seen_signals:
            errors.append(f"{where}: signal also on line {seen_signals[signal]}")
        seen_signals[signal] = line
        if pin in seen_pins:
            errors.append(f"{where}: pin {pin} also used on line {seen_pins[pin]}")
        seen_pins[pin] = line
        if pin not in pins:
            errors.append(f"{where}: pin {pin} does not exist on the package")
            continue
        info = pins[pin]
        if not bank.isdigit() or int(bank) != info["bank"]:
            errors.append(f"{where}: pin {pin} is in bank {info['bank']}, plan says {bank}")
        if side != info["side"]:
            errors.append(f"{where}: pin {pin} is on the {info['side']} side, plan says {side}")

        fields = standard.split()
        io_type = fields[0] if fields else ""
        if io_type != REQUIRED_STANDARD:
            errors.append(f"{where}: standard {io_type or 'missing'}, every pin must be {REQUIRED_STANDARD}")
        for field in fields[1:]:
            key, _, value = field.partition("=")
            if key not in ATTRIBUTES or value not in ATTRIBUTES[key]:
                errors.append(f"{where}: bad I/O attribute {field}")
        voltage = VOLTAGE.get(io_type)
        if voltage is not None:
            previous = bank_voltage.setdefault(info["bank"], (voltage, line))
            if previous[0] != voltage:
                errors.append(f"{where}: bank {info['bank']} already at {previous[0]} V from line {previous[1]}")

        interface, wanted_side, wanted_banks = interface_of(signal)
        if interface == MISC:
            if info["bank"] == CONFIG_BANK:
                errors.append(f"{where}: bank {CONFIG_BANK} holds the configuration pins")
        else:
            if info["side"] != wanted_side or info["bank"] not in wanted_banks:
                errors.append(f"{where}: {interface} belongs on the {wanted_side} side in banks "
                              f"{sorted(wanted_banks)}, pin {pin} is bank {info['bank']} {info['side']}")

    # clock-capable pins
    def function_of(signal):
        line = seen_signals.get(signal)
        if line is None:
            errors.append(f"{signal}: not in the plan")
            return None
        row = dict(plan)[line]
        info = pins.get(row["pin"].strip())
        return info["function"] if info else None

    function = function_of(RECEIVE_CLOCK)
    if function is not None and not TRUE_CLOCK_PIN.match(function):
        errors.append(f"{RECEIVE_CLOCK}: pin is not a PCLKT clock input ({function or 'general I/O'})")
    function = function_of(USB_CLOCK)
    usb_clock_pins = [p for p, i in pins.items() if i["function"] == USB_CLOCK_FUNCTION]
    if usb_clock_pins and pins[usb_clock_pins[0]]["bank"] == 0:
        if function is not None and function != USB_CLOCK_FUNCTION:
            errors.append(f"{USB_CLOCK}: must be on {USB_CLOCK_FUNCTION} ({usb_clock_pins[0]}), "
                          f"pin function is {function or 'general I/O'}")
    elif function is not None and not TRUE_CLOCK_PIN.match(function):
        errors.append(f"{USB_CLOCK}: pin is not a PCLKT clock input")
    function = function_of(OSCILLATOR)
    if function is not None and not TRUE_CLOCK_PIN.match(function) and not PLL_INPUT_PIN.match(function):
        errors.append(f"{OSCILLATOR}: pin is not clock-capable ({function or 'general I/O'})")

    if top_ports is not None:
        planned = set(seen_signals)
        for port in sorted(top_ports - planned):
            errors.append(f"port {port} has no pin")
        for signal in sorted(planned - top_ports):
            errors.append(f"signal {signal} is not a port of the top")
    return errors


def write_lpf(path, plan, source):
    groups = collections.OrderedDict()
    for _, row in plan:
        groups.setdefault(interface_of(row["signal"].strip())[0], []).append(row)
    with open(path, "w") as lpf:
        lpf.write(f"# generated by tools/pin_plan.py from {source}\n")
        for interface, rows in groups.items():
            lpf.write(f"\n# {interface.lower()}\n")
            for row in rows:
                signal = row["signal"].strip()
                fields = row["standard"].split()
                attributes = " ".join([f"IO_TYPE={fields[0]}"] + fields[1:])
                lpf.write(f'LOCATE COMP "{signal}" SITE "{row["pin"].strip()}";\n')
                lpf.write(f'IOBUF PORT "{signal}" {attributes};\n')


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def write_table(path, plan, pins, source):
    per_bank = collections.Counter()
    available = collections.Counter(i["bank"] for i in pins.values())
    bank_side = {}
    for info in pins.values():
        bank_side.setdefault(info["bank"], set()).add(info["side"])
    per_interface = collections.defaultdict(collections.Counter)
    for _, row in plan:
        bank = pins[row["pin"].strip()]["bank"]
        per_bank[bank] += 1
        per_interface[interface_of(row["signal"].strip())[0]][bank] += 1

    side_rows = []
    for side in ("left", "right", "top", "bottom"):
        banks = sorted(b for b, s in bank_side.items() if side in s)
        used = sum(1 for _, r in plan if pins[r["pin"].strip()]["side"] == side)
        total = sum(1 for i in pins.values() if i["side"] == side)
        side_rows.append((side, ", ".join(map(str, banks)), used, total))
    bank_rows = [(b, "/".join(sorted(bank_side[b])), per_bank[b], available[b]) for b in sorted(available)]
    interface_rows = [(name, ", ".join(f"{b}: {n}" for b, n in sorted(counts.items())), sum(counts.values()))
                      for name, counts in per_interface.items()]
    pin_rows = [(r["signal"].strip(), r["pin"].strip(), pins[r["pin"].strip()]["bank"],
                 pins[r["pin"].strip()]["side"], pins[r["pin"].strip()]["function"] or "",
                 " ".join(r["standard"].split())) for _, r in plan]

    with open(path, "w") as table:
        table.write(f".. generated by tools/pin_plan.py from {source}\n\n")
        table.write("Pins used per side:\n\n")
        table.write(rst_table(("Side", "Banks", "Used", "Available"), side_rows) + "\n\n")
        table.write("Pins used per bank:\n\n")
        table.write(rst_table(("Bank", "Side", "Used", "Available"), bank_rows) + "\n\n")
        table.write("Pins per interface and bank:\n\n")
        table.write(rst_table(("Interface", "Banks", "Pins"), interface_rows) + "\n\n")
        table.write("Pin list:\n\n")
        table.write(rst_table(("Signal", "Pin", "Bank", "Side", "Function", "Standard"), pin_rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="check the pin plan against the device database and write the LPF")
    parser.add_argument("plan")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--top", help="SystemVerilog top whose ports must all have pins")
    parser.add_argument("--lpf", help="LPF to write")
    parser.add_argument("--table", help="reStructuredText tables to write")
    args = parser.parse_args()

    pins = load_pins(args.database, args.package)
    with open(args.plan, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["signal", "side", "bank", "pin", "standard", "notes"]
        if reader.fieldnames != expected:
            raise SystemExit(f"pin_plan: {args.plan} header must be {','.join(expected)}")
        plan = []
        for row in reader:
            if None in row or any(row[k] is None for k in expected):
                raise SystemExit(f"pin_plan: {args.plan} line {reader.line_num}: wrong number of fields")
            plan.append((reader.line_num, row))
    if not plan:
        raise SystemExit(f"pin_plan: {args.plan} has no pins")

    top_ports = read_ports(args.top) if args.top else None
    errors = check(plan, pins, top_ports)
    for error in errors:
        print(f"pin_plan: {error}", file=sys.stderr)
    if errors:
        return 1

    if args.lpf:
        write_lpf(args.lpf, plan, args.plan)
    if args.table:
        write_table(args.table, plan, pins, args.plan)
    banks = collections.Counter(pins[r["pin"].strip()]["bank"] for _, r in plan)
    print(f"pin_plan: {len(plan)} pins checked, per bank " +
          ", ".join(f"{b}: {n}" for b, n in sorted(banks.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
