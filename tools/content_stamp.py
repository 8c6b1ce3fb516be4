#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="rewrite a stamp file only when the content of its inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("--setting", action="append", default=[], help="flow setting that belongs to the stage")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            print(f"content_stamp: input {path} not found", file=sys.stderr)
            return 1
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    line = digest.hexdigest() + "\n"

    if os.path.exists(args.stamp) and open(args.stamp).read() == line:
        return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
