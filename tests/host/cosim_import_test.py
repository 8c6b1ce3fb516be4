#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cosim_reset_test as reset  # noqa: E402
import cosim_test as cosim  # noqa: E402
import formats_test as formats  # noqa: E402

check = cosim.check
WRITER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools", "write_npy.py")
RECORD_WORDS = 9
PAGE_WORDS = 32 * RECORD_WORDS


def stats(options, bridge, arguments, what):
    run = cosim.attnctl(options.attnctl, ["stats"] + arguments, bridge.port, bridge.port + 1, what=what)
    found = {"warning": "do not add up" in run.stderr}
    for line in run.stdout.splitlines():
        if match := re.match(r"engine (\d) keys_scored (\d+) keys_masked (\d+) steps_completed (\d+)$", line):
            engine = int(match.group(1))
            found[f"keys_scored {engine}"] = int(match.group(2))
            found[f"keys_masked {engine}"] = int(match.group(3))
            found[f"steps_completed {engine}"] = int(match.group(4))
        elif match := re.match(r"page_reads (\d+) ", line):
            found["page_reads"] = int(match.group(1))
        elif match := re.match(r"sdram fill_words (\d+) .* load_words (\d+) ", line):
            found["fill_words"], found["load_words"] = int(match.group(1)), int(match.group(2))
        elif match := re.match(r"rx_dropped filter (\d+) full (\d+) error (\d+) checksum (\d+)$", line):
            found["rx_dropped"] = sum(int(match.group(i)) for i in range(1, 5))
    print("  " + "\n  ".join(line for line in run.stdout.strip().splitlines() if not line.endswith("%")))
    return found


def expected_counts(workload, keys_loaded, plant):
    """Counts that the run's own files give: the keys and steps of each engine, the pages each step
    reads and the words of every load."""
    _, _, steps = formats.read_work(workload)
    expected = {"load_words": keys_loaded * RECORD_WORDS, "page_reads": 0, "rx_dropped": 0}
    for engine in (0, 1):
        mine = [step for step in steps if step["engine"] == engine]
        expected[f"keys_scored {engine}"] = sum(step["count"] for step in mine)
        expected[f"steps_completed {engine}"] = len(mine)
    for step in steps:
        first_slot = (step["first"] - step["origin"]) % 32
        expected["page_reads"] += (first_slot + step["count"] + 31) // 32
    expected["fill_words"] = expected["page_reads"] * PAGE_WORDS
    if plant == "keys":
        expected["keys_scored 0"] += 1
    return expected, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tb", required=True)
    parser.add_argument("--attnctl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tokens", type=int, default=32768)
    parser.add_argument("--steps", type=int, default=2)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--wall-s", type=float, default=3000)
    parser.add_argument("--plant", choices=["keys"], help="an expected key count one too high, which must fail")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    formats.options = options
    start = time.time()

    # float16 arrays of two key heads and sixteen query heads, as a model dumps them
    arrays = os.path.join(options.work, "model")
    run = subprocess.run([sys.executable, WRITER, "model", "--seed", str(options.seed), "--tokens", str(options.tokens),
                          "--steps", str(options.steps), "--key-heads", "2", "--query-heads", "16", "--dtype", "float16",
                          "--out", arrays], capture_output=True, text=True)
    check(run.returncode == 0, f"write_npy model: {run.stdout.strip()} {run.stderr.strip()[-300:]}")
    keys, workload, results = (os.path.join(options.work, name) for name in ("model.keys", "model.work", "model.csv"))
    run = subprocess.run([options.attnctl, "import", "--key-array", f"{arrays}/keys.npy", "--query-array",
                          f"{arrays}/queries.npy", "--positions", f"{arrays}/positions.npy", "--pairing", "interleaved",
                          "--inverse-frequencies", f"{arrays}/inverse_frequencies.npy", "--keys", keys, "--work",
                          workload], capture_output=True, text=True)
    print("  " + "\n  ".join(run.stdout.strip().splitlines()[:3]))
    check(run.returncode == 0 and re.search(rf"imported {options.tokens} tokens of key heads 0 and 1", run.stdout),
          f"attnctl import of {options.tokens} tokens of both key heads (exit {run.returncode}) {run.stderr.strip()[-300:]}")

    bridge = None
    try:
        bridge = reset.FreeBridge(options.tb, os.path.join(options.work, "bridge.log"), options.wall_s)
        port, clock = bridge.port, bridge.port + 1
        cosim.wait_memory_ready(options.attnctl, port, clock)
        stats(options, bridge, ["--clear"], "stats --clear before the load")

        loaded = time.time()
        run = cosim.attnctl(options.attnctl, ["load", keys], port, clock, what="load of the imported keys",
                            timeout=options.wall_s)
        print(f"  load: {time.time() - loaded:.0f} s wall; " + " ".join(run.stdout.strip().splitlines()[-1:]))
        after_load = stats(options, bridge, ["--clear"], "stats --clear after the load")

        started = time.time()
        cosim.attnctl(options.attnctl, ["run", workload, "--results", results], port, clock,
                      what="run of the imported steps", timeout=options.wall_s)
        print(f"  run: {time.time() - started:.0f} s wall")
        after_run = stats(options, bridge, [], "stats after the run")
        bridge.finish()
    except (cosim.Failure, subprocess.TimeoutExpired, OSError) as failure:
        check(False, f"import: {failure}")
        after_load, after_run = {}, {}
    finally:
        if bridge:
            bridge.kill()

    # every result against the model bit for bit and against the reference within the bounds
    if os.path.exists(results):
        run = subprocess.run([options.attnctl, "compare", workload, keys, results, "--each-step"], capture_output=True,
                             text=True, timeout=1800)
        print("  " + "\n  ".join(run.stdout.strip().splitlines()[-8:]))
        check(run.returncode == 0 and re.search(r"differences 0, steps outside the bounds 0", run.stdout),
              f"attnctl compare: every imported step equal to the model and within the reference bounds "
              f"(exit {run.returncode})")
    else:
        check(False, "the run wrote no results")

    # the counters against the files: the load alone, then the run alone
    expected, steps = expected_counts(workload, 2 * options.tokens, options.plant)
    for name in ("load_words", "rx_dropped"):
        check(after_load.get(name) == expected[name], f"stats after the load: {name} {after_load.get(name)}, "
              f"expected {expected[name]}")
    for engine in (0, 1):
        check(after_load.get(f"keys_scored {engine}") == 0, f"stats after the load: engine {engine} scored no key")
    for name in sorted(set(expected) - {"load_words"}):
        check(after_run.get(name) == expected[name], f"stats after the run: {name} {after_run.get(name)}, "
              f"expected {expected[name]}")
    check(after_run.get("load_words") == 0, f"stats after the run: no load words ({after_run.get('load_words')})")
    check(all(after_run.get(f"keys_masked {engine}") == 0 for engine in (0, 1)) and
          all(step["flags"] == 0 or step["query_position"] >= step["first"] + step["count"] - 1 for step in steps),
          "stats after the run: no key masked, as every decode step ends at its own position")
    check(after_run and not after_run["warning"], "stats after the run: the cycle classes add up")

    failures = cosim.failures + formats.failures
    verdict = "FAIL" if failures or cosim.checks == 0 else "PASS"
    print(f"{verdict} host cosim import: {cosim.checks} checks, {len(failures)} failed, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
