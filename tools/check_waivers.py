#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: check_waivers.py WAIVERS.vlt", file=sys.stderr)
        return 2
    path = sys.argv[1]
    lines = open(path).read().splitlines()
    if not lines or lines[0].strip() != "`verilator_config":
        print(f"check_waivers: {path} must start with `verilator_config", file=sys.stderr)
        return 1
    errors = 0
    waivers = 0
    reason = False
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if text.startswith("//"):
            reason = len(text[2:].strip().split()) >= 3
        elif text.startswith("lint_off"):
            waivers += 1
            if "-rule" not in text.split():
                print(f"check_waivers: {path}:{number}: waiver names no rule", file=sys.stderr)
                errors += 1
            if not reason:
                print(f"check_waivers: {path}:{number}: waiver without a reason above it", file=sys.stderr)
                errors += 1
        elif not text:
            reason = False
        else:
            print(f"check_waivers: {path}:{number}: unexpected line: {text}", file=sys.stderr)
            errors += 1
    print(f"check_waivers: {waivers} waivers in {path}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
