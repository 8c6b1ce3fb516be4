#!/usr/bin/env python3

import argparse
import math
import os
import subprocess
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formats_test  # noqa: E402
from formats_test import check, fp16_value, quantize, query_element  # noqa: E402

WRITER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools", "write_npy.py")


def attnctl(arguments, expect_status=0, what=None, board=None):
    command = [options.attnctl] + (["--board", f"127.0.0.1:{board.port}"] if board else []) + arguments
    run = subprocess.run(command, capture_output=True, text=True, timeout=240)
    label = what or " ".join(arguments[:2])
    if not check(run.returncode == expect_status, f"attnctl {label}: exit {run.returncode}, expected {expect_status}"):
        print("  stdout: " + run.stdout[-1500:])
        print("  stderr: " + run.stderr[-1500:])
    return run


def write_model(folder, *arguments):
    subprocess.run([sys.executable, WRITER, "model", "--out", folder, *arguments], check=True, capture_output=True)
    return {name: os.path.join(folder, name + ".npy") for name in ("keys", "queries", "positions", "inverse_frequencies")}


def import_arguments(arrays, out, pairing="interleaved", extra=()):
    return ["import", "--key-array", arrays["keys"], "--query-array", arrays["queries"], "--positions",
            arrays["positions"], "--pairing", pairing, "--keys", out + ".keys", "--work", out + ".work", *extra]


def phase_increment(inverse_frequency):
    turns = math.fmod(inverse_frequency / (2 * math.pi), 1.0)
    return round(turns * 2 ** 32) % 2 ** 32


def rule(key_scale, query_max):
    key_fraction = 24
    while key_fraction > 0 and 7 * math.sqrt(2) * key_scale * 2 ** key_fraction > 131071:
        key_fraction -= 1
    query_fraction = math.floor(math.log2(32767 / query_max))
    return key_fraction, query_fraction, key_fraction + query_fraction + 3, 94548


def check_imported(label, arrays, out, key_heads, grouping, origin, pairing, increments):
    """The key and work files against the arrays as numpy reads them."""
    keys = np.load(arrays["keys"]).astype(np.float32)
    queries = np.load(arrays["queries"]).astype(np.float32)
    positions = np.load(arrays["positions"])
    tokens, heads_k = keys.shape[:2]
    steps, heads_q = queries.shape[:2]
    group = heads_q // heads_k

    kind, entries = formats_test.read_keys(out + ".keys")
    check(kind == 0 and formats_test.read_keys.origin == origin and len(entries) == 2 * tokens,
          f"{label}: key file of {2 * tokens} float keys from origin {origin}")
    wrong = 0
    scales = [0, 0]
    for number, (position, head, padding, payload) in enumerate(entries):
        engine, token = divmod(number, tokens)
        expected = keys[token, key_heads[engine]]
        wrong += position != origin + token or head != engine or padding != 0 or \
            any(np.float32(a) != b for a, b in zip(payload, expected))
        record = quantize(list(payload))
        for group_index in range(2):
            bits = record[32 + 2 * group_index] | record[33 + 2 * group_index] << 8
            scales[engine] = max(scales[engine], abs(fp16_value(bits)))
    check(wrong == 0, f"{label}: every key entry is its token and key head, elements in array order ({wrong} wrong)")

    query_fraction, banks, work_steps = formats_test.read_work(out + ".work")
    check(len(work_steps) == 2 * steps, f"{label}: {2 * steps} engine steps")
    served = []
    for engine in range(2):
        if grouping == "strided":
            served.append([key_heads[engine] + slot * heads_k for slot in range(group)])
        else:
            served.append([key_heads[engine] * group + slot for slot in range(group)])
    query_max = max(float(np.max(np.abs(queries[:, served[e]]))) for e in range(2))
    wrong = 0
    for number, step in enumerate(work_steps):
        index, engine = divmod(number, 2)
        count = (int(positions[index]) - origin) % 2 ** 32 + 1
        window = min(32, count)
        fields = (step["engine"], step["bank"], step["flags"], step["query_position"], step["first"], step["count"],
                  step["window_first"], step["window_count"], step["origin"])
        expected = (engine, engine, 0, int(positions[index]), origin, count, count - window, window, origin)
        wanted = np.zeros((8, 64), dtype=np.float32)
        wanted[:group] = queries[index, served[engine]]
        same = all(np.float32(a) == b for a, b in zip(step["queries"], wanted.reshape(-1)))
        if fields != expected or not same:
            wrong += 1
            if wrong == 1:
                print(f"  step {number}: {fields} expected {expected}, queries {'same' if same else 'differ'}")
    check(wrong == 0, f"{label}: every step's engine, bank, positions, window and query heads ({wrong} wrong)")

    for engine in range(2):
        key_fraction, rule_query, shift, multiplier = rule(float(max(scales[engine], 2 ** -24)), query_max)
        bank = banks[engine]
        check((bank["pairing"], bank["key_fraction"], bank["shift"], bank["multiplier"]) ==
              (pairing, key_fraction, shift, multiplier) and query_fraction == rule_query,
              f"{label}: bank {engine} {bank['pairing']} {bank['key_fraction']} {bank['shift']} "
              f"{bank['multiplier']} qf {query_fraction} by the numerics rule ({key_fraction} {shift} qf {rule_query})")
        check(bank["phases"] == increments, f"{label}: bank {engine} PHASE_INCREMENT")


def test_layouts(work):
    """Every accepted type, byte order and element order, with both groupings and chosen key heads."""
    print("layouts", flush=True)
    cases = []
    for dtype in ("float16", "float32"):
        for order in ("little", "big"):
            for fortran in (False, True):
                cases.append((dtype, order, fortran))
    for number, (dtype, order, fortran) in enumerate(cases):
        label = f"{dtype} {order}{' Fortran' if fortran else ''}"
        folder = os.path.join(work, f"layout{number}")
        arrays = write_model(folder, "--seed", str(10 + number), "--tokens", "80", "--key-heads", "3",
                             "--query-heads", "12", "--positions", "1000,1040,1079", "--dtype", dtype,
                             "--byte-order", order, *(["--fortran"] if fortran else []))
        key_heads = (2, 0) if number % 2 else (1, 2)
        grouping = "strided" if number % 3 == 0 else "contiguous"
        pairing = number % 2
        frequencies = ["--rope-base", "500000"] if number % 4 == 1 else ["--inverse-frequencies",
                                                                          arrays["inverse_frequencies"]]
        out = os.path.join(folder, "imported")
        run = attnctl(import_arguments(arrays, out, ("interleaved", "split-half")[pairing],
                                       ["--key-heads", f"{key_heads[0]},{key_heads[1]}", "--grouping", grouping,
                                        "--origin", "1000"] + frequencies), what=f"import {label}")
        if run.returncode:
            continue
        if frequencies[0] == "--rope-base":
            increments = formats_test.phase_schedule(500000)
        else:
            increments = [phase_increment(float(v)) for v in np.load(arrays["inverse_frequencies"]).astype(np.float64)]
        check_imported(label, arrays, out, key_heads, grouping, 1000, pairing, increments)
        check(f"slots 4 to 7 zero" in run.stdout and "PHASE_INCREMENT 24 to 31:" in run.stdout,
              f"{label}: summary names the zero slots and the increments")


def test_run_and_compare(work):
    """Imported traffic through attnctl run against the fake board, then compare with the model and the reference."""
    print("run and compare", flush=True)
    folder = os.path.join(work, "run")
    arrays = write_model(folder, "--seed", "3", "--tokens", "200", "--steps", "3", "--dtype", "float16")
    out = os.path.join(folder, "imported")
    attnctl(import_arguments(arrays, out, "split-half", ["--rope-base", "10000"]), what="import for a run")
    board = formats_test.FakeBoard(options.fake, folder, "fake")
    results = out + ".csv"
    attnctl(["run", out + ".work", "--keys", out + ".keys", "--results", results], board=board, what="run of imported")
    board.finish()
    run = attnctl(["compare", out + ".work", out + ".keys", results, "--each-step"], what="compare of imported")
    lines = [line for line in run.stdout.splitlines() if line.startswith("step ")]
    check(len(lines) == 6 and all("within the bounds" in line for line in lines) and "result match" in run.stdout,
          f"compare --each-step reports each of 6 steps within the bounds ({len(lines)} lines)")

    # a changed maximum must show in the report
    text = open(results).read().splitlines()
    fields = text[9].split(",")
    fields[7] = str(int(fields[7]) + 1)
    text[9] = ",".join(fields)
    changed = out + "_changed.csv"
    open(changed, "w").write("\n".join(text) + "\n")
    run = attnctl(["compare", out + ".work", out + ".keys", changed, "--each-step"], expect_status=1,
                  what="compare with a changed maximum")
    check("step 1 head 0: maximum expected" in run.stdout and "result MISMATCH" in run.stdout,
          "compare names the changed maximum")


def test_warnings(work):
    """Queries of one step far below the rule and early pages of small keys give the warnings of attnctl run."""
    print("numerics warnings", flush=True)
    folder = os.path.join(work, "warnings")
    arrays = write_model(folder, "--seed", "4", "--tokens", "128", "--positions", "40,127,127")
    keys = np.load(arrays["keys"])
    keys[64:] *= 16
    np.save(arrays["keys"], keys)
    queries = np.load(arrays["queries"])
    queries[2] /= 100
    np.save(arrays["queries"], queries)
    out = os.path.join(folder, "imported")
    run = attnctl(import_arguments(arrays, out, "interleaved", ["--rope-base", "10000"]), what="import with warnings")
    warnings = [line for line in run.stderr.splitlines() if line.startswith("attnctl: warning: step ")]
    check(any("step 0: bank 0: KEY_FRACTION" in line and "is below" in line for line in warnings) and
          any("step 4: bank 0: the largest query element is" in line for line in warnings),
          f"import warns of step 0's KEY_FRACTION and step 4's queries: {warnings}")
    check("steps with a numerics warning 4 of 6" in run.stdout, "import counts the steps with a warning")

    board = formats_test.FakeBoard(options.fake, folder, "fake")
    run_output = attnctl(["run", out + ".work", "--keys", out + ".keys", "--results", out + ".csv"], board=board,
                         what="run of imported with warnings")
    board.finish()
    texts = [line.split(": ", 3)[3] for line in warnings]
    check(all(text in run_output.stdout + run_output.stderr for text in texts),
          "attnctl run gives every warning that import gave")


def test_rejections(work):
    """Each unsupported array gives exit status 1, its message, and no output file."""
    print("rejections", flush=True)
    folder = os.path.join(work, "rejections")
    arrays = write_model(folder, "--seed", "5", "--tokens", "64", "--positions", "10,63")
    keys, queries = np.load(arrays["keys"]), np.load(arrays["queries"])
    positions = np.load(arrays["positions"])

    def variant(name, array, fortran=False):
        path = os.path.join(folder, name + ".npy")
        np.save(path, np.asfortranarray(array) if fortran else array)
        return path

    truncated = os.path.join(folder, "truncated.npy")
    open(truncated, "wb").write(open(arrays["keys"], "rb").read()[:-10])
    malformed = os.path.join(folder, "malformed.npy")
    open(malformed, "wb").write(b"PK\x03\x04" + bytes(60))
    nan_keys = keys.copy()
    nan_keys[7, 1, 3] = np.nan
    inf_queries = queries.copy()
    inf_queries[1, 9, 0] = np.inf
    big_keys = keys * 1e5
    frequencies = np.load(arrays["inverse_frequencies"])
    negative = frequencies.copy()
    negative[3] = -negative[3]

    cases = [
        ("keys of float64", {"keys": variant("k_f8", keys.astype("<f8"))}, [], "dtype '<f8' is not accepted for keys"),
        ("keys of int32", {"keys": variant("k_i4", keys.astype("<i4"))}, [], "dtype '<i4' is not accepted for keys"),
        ("queries of float64", {"queries": variant("q_f8", queries.astype(">f8"))}, [],
         "dtype '>f8' is not accepted for queries"),
        ("keys of 32 elements", {"keys": variant("k_32", keys[:, :, :32])}, [],
         "shape (64, 2, 32) is not (tokens, key heads, 64)"),
        ("keys of two dimensions", {"keys": variant("k_2d", keys[:, 0, :])}, [], "shape (64, 64) is not (tokens"),
        ("keys of 32,769 tokens", {"keys": variant("k_long", np.zeros((32769, 1, 64), "<f2"))}, [],
         "shape (32769, 1, 64) is not (tokens, key heads, 64) with 1 to 32768 tokens"),
        ("keys of a batch", {"keys": variant("k_4d", keys[None])}, [], "shape (1, 64, 2, 64) is not"),
        ("queries of 63 elements", {"queries": variant("q_63", queries[:, :, :63])}, [],
         "shape (2, 16, 63) is not (steps, query heads, 64)"),
        ("positions of floats", {"positions": variant("p_f", positions.astype("<f4"))}, [],
         "dtype '<f4' is not accepted for positions"),
        ("positions of another count", {"positions": variant("p_3", np.array([1, 2, 3]))}, [],
         "shape (3,) is not (2,), one position for each step"),
        ("negative position", {"positions": variant("p_neg", np.array([-1, 5]))}, [], "outside 0 to 4294967295"),
        ("position past the keys", {"positions": variant("p_far", np.array([10, 64]))}, [],
         "step 1 is at position 64, which has no key (keys at positions 0 to 63)"),
        ("position before the origin", {}, ["--origin", "20"], "step 0 is at position 10, which has no key"),
        ("query heads not grouped", {"queries": variant("q_15", queries[:, :15])}, [],
         "15 query heads do not form groups of 1 to 8 for each of the 2 key heads"),
        ("groups above 8", {"keys": variant("k_1", keys[:, :1])}, [],
         "16 query heads do not form groups of 1 to 8 for each of the 1 key heads"),
        ("key head outside", {}, ["--key-heads", "0,2"], "--key-heads names key head 2, but the key array has 2"),
        ("frequencies of 16", {"inverse_frequencies": variant("f_16", frequencies[:16])}, [],
         "shape (16,) is not (32,)"),
        ("frequencies of integers", {"inverse_frequencies": variant("f_i", frequencies.astype("<i8"))}, [],
         "dtype '<i8' is not accepted for inverse frequencies"),
        ("negative frequency", {"inverse_frequencies": variant("f_neg", negative)}, [], "inverse frequency 3 is -"),
        ("key not finite", {"keys": variant("k_nan", nan_keys)}, [],
         "token 7 of key head 1 has an element that is not finite"),
        ("query not finite", {"queries": variant("q_inf", inf_queries)}, [],
         "step 1 query head 9 has an element that is not finite"),
        ("queries all zero", {"queries": variant("q_zero", np.zeros_like(queries))}, [],
         "every query element of the served query heads is zero"),
        ("keys beyond the rule", {"keys": variant("k_big", big_keys)}, [], "no setting meets the numerics rule"),
        ("truncated keys", {"keys": truncated}, [], "truncated: the data holds"),
        ("not a .npy file", {"queries": malformed}, [], "not a .npy file"),
        ("missing file", {"positions": os.path.join(folder, "none.npy")}, [], "cannot open"),
    ]
    for number, (label, replaced, extra, fragment) in enumerate(cases):
        chosen = dict(arrays, **replaced)
        out = os.path.join(folder, f"out{number}")
        frequency = ["--inverse-frequencies", chosen["inverse_frequencies"]]
        run = attnctl(import_arguments(chosen, out, extra=frequency + extra), expect_status=1, what=f"import, {label}")
        check(fragment in run.stderr and run.stderr.startswith("attnctl: import: "),
              f"import, {label}: message {run.stderr.strip()!r} says {fragment!r}")
        check(not os.path.exists(out + ".keys") and not os.path.exists(out + ".work"),
              f"import, {label}: no file written")

    # Fortran order is read, so it is no rejection
    out = os.path.join(folder, "fortran")
    chosen = dict(arrays, keys=variant("k_fortran", keys, fortran=True))
    attnctl(import_arguments(chosen, out, extra=["--rope-base", "10000"]), what="import of Fortran-order keys")

    usage = [
        ("no pairing", ["import", "--key-array", arrays["keys"], "--query-array", arrays["queries"], "--positions",
                        arrays["positions"], "--rope-base", "10000", "--keys", "x.keys", "--work", "x.work"]),
        ("both frequency options", import_arguments(arrays, os.path.join(folder, "x"),
                                                    extra=["--rope-base", "10000", "--inverse-frequencies",
                                                           arrays["inverse_frequencies"]])),
        ("unknown pairing", import_arguments(arrays, os.path.join(folder, "x"), "rotate-half", ["--rope-base", "1e4"])),
        ("base of zero", import_arguments(arrays, os.path.join(folder, "x"), extra=["--rope-base", "0"])),
        ("bad key heads", import_arguments(arrays, os.path.join(folder, "x"), extra=["--rope-base", "1e4",
                                                                                      "--key-heads", "1"])),
    ]
    for label, arguments in usage:
        attnctl(arguments, expect_status=2, what=f"import, {label}")


def main():
    global options
    parser = argparse.ArgumentParser()
    parser.add_argument("--attnctl", required=True)
    parser.add_argument("--fake", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    formats_test.options = options
    os.makedirs(options.work, exist_ok=True)
    for program in (options.attnctl, options.fake):
        if not os.access(program, os.X_OK):
            print(f"FAIL host import: {program} missing")
            return 1
    test_layouts(options.work)
    test_run_and_compare(options.work)
    test_warnings(options.work)
    test_rejections(options.work)
    print(f"{'FAIL' if formats_test.failures else 'PASS'} host import: {formats_test.checks} checks, "
          f"{len(formats_test.failures)} failed")
    return 1 if formats_test.failures else 0


if __name__ == "__main__":
    sys.exit(main())
