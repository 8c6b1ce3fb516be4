#!/usr/bin/env python3
import re
import sys

# clocks of the specification: name in the constraints, frequency in MHz
REQUIRED_CLOCKS = {
    "clk_25mhz": 25.0,
    "core_clk": 40.0,
    "sdram_clk": 125.0,
    "sdram_clk_forward": 125.0,
    "rgmii_rxc": 125.0,
    "tx_clk": 125.0,
    "tx_clk90": 125.0,
    "usb_clk": 60.0,
}
REQUIRED_STANDARD = "LVCMOS33"


def statements(path):
    text = open(path).read()
    text = re.sub(r"#.*", "", text)
    return [part.strip() for part in text.split(";") if part.strip()]


def main(timing_path, pins_path):
    errors = []

    clocks = {}
    for statement in statements(timing_path):
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" (\d+(?:\.\d+)?) MHz', statement)
        if not match:
            errors.append(f"{timing_path}: unparsed statement '{statement}'")
            continue
        clocks[match.group(2)] = float(match.group(3))
    for name, frequency in REQUIRED_CLOCKS.items():
        if name not in clocks:
            errors.append(f"{timing_path}: clock {name} is not constrained")
        elif clocks[name] != frequency:
            errors.append(f"{timing_path}: clock {name} at {clocks[name]:g} MHz, the specification's is {frequency:g} MHz")
    for name in clocks:
        if name not in REQUIRED_CLOCKS:
            errors.append(f"{timing_path}: clock {name} is not in the specification's clock list")

    located, standards = set(), {}
    for statement in statements(pins_path):
        locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)"', statement)
        iobuf = re.fullmatch(r'IOBUF PORT "([^"]+)" (.*)', statement)
        if locate:
            located.add(locate.group(1))
        elif iobuf:
            standard = re.search(r"IO_TYPE=(\S+)", iobuf.group(2))
            standards[iobuf.group(1)] = standard.group(1) if standard else None
        else:
            errors.append(f"{pins_path}: unparsed statement '{statement}'")
    for port in sorted(located | set(standards)):
        if port not in located:
            errors.append(f"{pins_path}: {port} has an I/O standard but no pin")
        if standards.get(port) != REQUIRED_STANDARD:
            errors.append(f"{pins_path}: {port} is {standards.get(port)}, every pin must be {REQUIRED_STANDARD}")
    if not located:
        errors.append(f"{pins_path}: no pin is located")

    for error in errors:
        print(f"constraints: {error}")
    print(f"constraints: {len(REQUIRED_CLOCKS)} clocks and {len(located)} pins checked, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
