#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

TABLE = "tests/mutations.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "state"]

# fixed operator list: name, pattern, replacement, kinds of file it applies to
OPERATORS = [
    ("equal_to_not_equal", r"(?<![=!<>])==(?!=)", "!=", "rtl"),
    ("not_equal_to_equal", r"!=(?!=)", "==", "rtl"),
    ("and_to_or", r"&&", "||", "rtl"),
    ("or_to_and", r"\|\|", "&&", "rtl"),
    ("plus_to_minus", r"(?<=\s)\+(?=\s)", "-", "rtl"),
    ("minus_to_plus", r"(?<=\s)-(?=\s)", "+", "rtl"),
    ("less_to_less_equal", r"(?<=\s)<(?=\s)", "<=", "rtl"),
    ("greater_equal_to_greater", r"(?<=\s)>=(?=\s)", ">", "rtl"),
    ("one_to_zero", r"1'b1", "1'b0", "rtl"),
    ("zero_to_one", r"1'b0", "1'b1", "rtl"),
    ("invert_condition", r"\bif \((.*)\)", r"if (!(\1))", "rtl"),
    ("condition_delayed", r"\bif \((\w+)\)", r"if ($past(\1))", "rtl"),
    ("input_delayed", r"(?<=<= )(\w+)(?=;)", r"$past(\1)", "rtl"),
    ("frequency_halved", r"FREQUENCY (PORT|NET) (\S+) (\d+(?:\.\d+)?) MHz", None, "constraint"),
    ("io_standard_changed", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", "constraint"),
]

RTL_CHECK = "make tb-top"
CONSTRAINT_CHECK = "make flow-constraints-check"

# a failing check counts only when its log shows that the check itself failed, not its build
CAUGHT_EVIDENCE = {
    RTL_CHECK: re.compile(r"^\d+ passed, [1-9]\d* failed$", re.MULTILINE),
    CONSTRAINT_CHECK: re.compile(r"^(?:\S+ \S+ differ: (?:byte|char) \d+|constraints: \d+ clocks and \d+ pins checked, [1-9]\d* errors)",
                                 re.MULTILINE),
}


def repository_root():
    return subprocess.check_output(["git", "rev-parse", "--show-toplevel"], text=True).strip()


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_files(kind):
    files = subprocess.check_output(["git", "ls-files"], text=True).split()
    if kind == "rtl":
        return [name for name in files
                if name.startswith("rtl/") and name.endswith(".sv")
                and not name.startswith(("rtl/asic/", "rtl/fpga/"))]
    return [name for name in files if name.startswith("flow/constraints/") and name.endswith(".lpf")]


def code_part(line):
    return line.split("//", 1)[0]


def apply_operator(operator, line):
    name, pattern, replacement, _ = operator
    code = code_part(line)
    match = re.search(pattern, code)
    if not match:
        return None
    if name == "frequency_halved":
        value = float(match.group(3)) / 2
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHz"
        return line[:match.start()] + new + line[match.end():]
    return line[:match.start()] + match.expand(replacement) + line[match.end():]


def draw(count, kind, seed):
    rows = read_table(TABLE)
    generator = random.Random(seed)
    operators = [operator for operator in OPERATORS if operator[3] == kind]
    files = candidate_files(kind)
    drawn = 0
    attempts = 0
    while drawn < count and attempts < 10000:
        attempts += 1
        name = generator.choice(files)
        lines = open(name).read().split("\n")
        index = generator.randrange(len(lines))
        line = lines[index]
        if not code_part(line).strip() or code_part(line).strip().startswith(("module", "import", "`")):
            continue
        operator = generator.choice(operators)
        mutated = apply_operator(operator, line)
        if mutated is None or mutated == line:
            continue
        anchor = line.strip()
        occurrence = sum(1 for previous in lines[:index + 1] if previous.strip() == anchor)
        if any(row["file"] == name and row["anchor"] == anchor and row["operator"] == operator[0]
               for row in rows):
            continue
        rows.append({
            "id": str(len(rows) + 1),
            "file": name,
            "anchor": anchor,
            "occurrence": str(occurrence),
            "operator": operator[0],
            "original": line.strip(),
            "replacement": mutated.strip(),
            "check": RTL_CHECK if kind == "rtl" else CONSTRAINT_CHECK,
            "state": "live",
        })
        drawn += 1
    if drawn < count:
        sys.exit(f"mutate: drew only {drawn} of {count} faults")
    write_table(TABLE, rows)
    print(f"mutate: {drawn} {kind} faults added to {TABLE}")


def locate(row, lines):
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            seen += 1
            if seen == int(row["occurrence"]):
                return index
    return None


def copy_tree(destination):
    files = subprocess.check_output(["git", "ls-files", "-z"], text=True).split("\0")
    for name in filter(None, files):
        if not os.path.exists(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run_one(row, keep):
    operator = next((candidate for candidate in OPERATORS if candidate[0] == row["operator"]), None)
    if operator is None:
        return "error", f"unknown operator {row['operator']}"
    workspace = tempfile.mkdtemp(prefix=f"mutant{row['id']}-", dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        copy_tree(workspace)
        path = os.path.join(workspace, row["file"])
        if not os.path.exists(path):
            return "error", f"{row['file']} no longer exists; update the row"
        lines = open(path).read().split("\n")
        index = locate(row, lines)
        if index is None:
            return "error", f"anchor not found in {row['file']}; move the row to the rewritten line"
        mutated = apply_operator(operator, lines[index])
        if mutated is None or mutated.strip() != row["replacement"]:
            return "error", "operator no longer applies as recorded; update the row"
        lines[index] = mutated
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        started = time.time()
        # a mutant counts as caught at its first failing run
        result = subprocess.run(row["check"], shell=True, cwd=workspace, env=dict(os.environ, TB_FAIL_FAST="1"),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        elapsed = time.time() - started
        log = os.path.join(os.environ.get("MUTATION_LOG_DIR", workspace), f"mutant{row['id']}.log")
        os.makedirs(os.path.dirname(log), exist_ok=True)
        with open(log, "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            # one test of the top-level list shows its verdict as the whole list does
            evidence = CAUGHT_EVIDENCE.get(re.sub(r"-test TEST=\S+$", "", row["check"]))
            if evidence is None:
                return "error", f"no rule for what a failing {row['check']} shows"
            shown = evidence.search(result.stdout)
            if shown is None:
                return "error", f"check failed with exit {result.returncode} but did not run to a verdict ({log})"
            return "caught", f"{shown.group(0)} after {elapsed:.0f} s ({log})"
        return "missed", f"check passed after {elapsed:.0f} s ({log})"
    finally:
        if not keep:
            shutil.rmtree(workspace, ignore_errors=True)


def run(selected, keep, jobs):
    rows = read_table(TABLE)
    if not rows:
        sys.exit(f"mutate: {TABLE} is empty or missing")
    kinds = {row["check"] for row in rows if row["state"] == "live"}
    if CONSTRAINT_CHECK not in kinds:
        sys.exit("mutate: no live constraint fault in the table")
    chosen = []
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        if row["state"] != "live":
            print(f"mutant {row['id']}: {row['state']}, not run")
            continue
        chosen.append(row)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda row: run_one(row, keep), chosen))
    failures = 0
    for row, (outcome, detail) in zip(chosen, outcomes):
        print(f"mutant {row['id']} {row['file']} {row['operator']}: {outcome}, {detail}")
        if outcome != "caught":
            failures += 1
    print(f"mutation: {len(chosen) - failures} passed, {failures} failed")
    return 1 if failures or len(chosen) < 3 else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "constraint"], required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    os.chdir(repository_root())
    if arguments.command == "draw":
        draw(arguments.count, arguments.kind, arguments.seed)
        return 0
    return run(set(arguments.ids), arguments.keep, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
