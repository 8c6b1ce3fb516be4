#!/usr/bin/env python3

import argparse
import os
import re
import socket
import struct
import subprocess
import sys
import threading
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cosim_test as cosim  # noqa: E402
import formats_test as formats  # noqa: E402

check = cosim.check
OUTCOME = re.compile(r"^(?P<action>.+?) \[(?P<result>[^\]]+)\] ?(?P<detail>.*?)(?: -- (?P<error>.*))?$")
STEP_TIMEOUT_CYCLES = 20000
RESET_DETECTED = "board reset detected"
RESET_COUNT = 0x002C


class FreeBridge(cosim.Bridge):
    """The testbench on a pair of ports that it takes free from the kernel and names in its READY line."""

    def __init__(self, binary, log_path, wall_s, extra=()):
        self.port = None
        self.lines = []
        self.ready = threading.Event()
        self.log = open(log_path, "w")
        command = [binary, "+test=bridge", "+bridge_port=0", f"+bridge_wall_s={int(wall_s)}"] + list(extra)
        self.start = time.time()
        self.process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.reader = threading.Thread(target=self.pump, daemon=True)
        self.reader.start()
        if not self.ready.wait(min(wall_s, 600)):
            self.kill()
            raise cosim.Failure("no BRIDGE READY: " + (self.lines[-1] if self.lines else "no output"))
        self.control_socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.control_socket.connect(("127.0.0.1", self.port + 1))
        print(f"  bridge ready on {self.port} after {time.time() - self.start:.1f} s", flush=True)

    def pump(self):
        for line in self.process.stdout:
            self.log.write(line)
            self.log.flush()
            self.lines.append(line.rstrip("\n"))
            match = re.match(r"BRIDGE READY (\d+)$", line.strip())
            if match and not self.ready.is_set():
                self.port = int(match.group(1))
                self.ready.set()


class FreeProxy(cosim.Proxy):
    """The proxy on a free port unless one is given."""

    def __init__(self, port, bridge):
        super().__init__(port or 0, bridge)
        self.port = self.host_side.getsockname()[1]


class Script:
    """Driver actions, with names for the lines whose outcomes the test reads."""

    def __init__(self):
        self.lines = []
        self.marks = {}

    def add(self, *lines, mark=None):
        if mark:
            self.marks[mark] = len(self.lines)
        self.lines += lines
        return self


class Run:
    """One script of the driver and its printed outcomes, each with the script line it follows. An
    `arm NAME` line of the script calls arms[NAME] before the driver goes on."""

    def __init__(self, options, name, script, port, clock, arms=None):
        self.name = name
        self.marks = script.marks
        path = os.path.join(options.work, f"{name}.script")
        open(path, "w").write("\n".join(script.lines) + "\n")
        started = time.time()
        errors = open(os.path.join(options.work, f"{name}.stderr"), "w+")
        driver = subprocess.Popen([options.driver, str(port), str(clock), path], stdin=subprocess.PIPE,
                                  stdout=subprocess.PIPE, stderr=errors, text=True)
        timer = threading.Timer(600, driver.kill)
        timer.start()
        self.output = []
        for line in driver.stdout:
            self.output.append(line.rstrip("\n"))
            if line.startswith("arm "):
                arm = (arms or {}).get(line.split()[1])
                if arm:
                    arm()
                driver.stdin.write("armed\n")
                driver.stdin.flush()
        driver.wait()
        timer.cancel()
        errors.seek(0)
        stderr = errors.read()
        errors.close()
        open(os.path.join(options.work, f"{name}.log"), "w").write("\n".join(self.output) + "\n" + stderr)
        check(driver.returncode == 0 and "end of script" in self.output,
              f"{name}: the driver ran its script ({time.time() - started:.0f} s wall, exit {driver.returncode}"
              f"{', ' + stderr.strip()[-200:] if stderr.strip() else ''})")
        self.outcomes = []
        script_line = -1
        for line in self.output:
            if line.startswith("> "):
                script_line += 1
                continue
            match = OUTCOME.match(line)
            if match:
                self.outcomes.append(dict(match.groupdict(), line=script_line, text=line))

    def at(self, mark, offset=0):
        """Outcomes of the line named mark, or of the line offset after it."""
        if mark not in self.marks:
            return []
        return [o for o in self.outcomes if o["line"] == self.marks[mark] + offset]

    def first(self, mark, offset=0):
        found = self.at(mark, offset)
        return found[0] if found else {"action": "", "result": "none", "detail": "", "error": "", "text": "no outcome"}

    def results(self, mark):
        """The results of the mark's line. A result without a step that carries the detection, which a
        handle may give when it notices a reset at the call, is left out."""
        found = [o for o in self.at(mark) if o["action"].startswith("result ")]
        return [o for o in found if o["action"] != "result none" or not detected(o)]


def generate(options, name, seed, context, steps, masked=True):
    keys, workload = os.path.join(options.work, f"{name}.keys"), os.path.join(options.work, f"{name}.work")
    run = subprocess.run([options.attnctl, "generate", "--seed", str(seed), "--context", str(context), "--steps",
                          str(steps), "--keys", keys, "--work", workload] + (["--masked"] if masked else []),
                         capture_output=True, text=True)
    check(run.returncode == 0, f"generate {name}: {run.stdout.strip()} {run.stderr.strip()}")
    return keys, workload


def select_steps(source, path, indices):
    query_fraction, banks, steps = formats.read_work(source)
    formats.write_work(path, query_fraction, banks, [steps[i] for i in indices])


def select_results(source, path, indices):
    """The lines of the chosen workload steps, numbered as select_steps numbers them."""
    lines = open(source).read().splitlines()
    kept = [lines[0]]
    for line in lines[1:]:
        fields = line.split(",")
        if int(fields[0]) in indices:
            fields[0] = str(indices.index(int(fields[0])))
            kept.append(",".join(fields))
    open(path, "w").write("\n".join(kept) + "\n")


def statuses(path):
    found = {}
    for line in open(path).read().splitlines()[1:]:
        fields = line.split(",")
        found[int(fields[0])] = int(fields[3])
    return found


def compare(options, workload, keys, results, indices, what, expect_status=0):
    """attnctl compare of the chosen steps of a workload against the model and the reference."""
    tag = f"{os.path.splitext(results)[0]}_{'_'.join(map(str, indices))}"
    select_steps(workload, tag + ".work", indices)
    select_results(results, tag + ".csv", indices)
    run = subprocess.run([options.attnctl, "compare", tag + ".work", keys, tag + ".csv"], capture_output=True,
                         text=True, timeout=300)
    if not check(run.returncode == expect_status, f"{what}: compare exit {run.returncode}, expected {expect_status}"):
        print("  " + "\n  ".join((run.stdout + run.stderr).strip().splitlines()[:12]))
    return run


def reset_failure(outcome):
    return outcome["result"] == "load failed" and RESET_DETECTED in (outcome["error"] or "")


def bring_up(script, workload, keys, context):
    """A handle, both banks, the cache of both heads, and the cache declared valid, because the
    power-up is a board reset."""
    script.add("open", "ready 1000", f"work {workload}", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}",
               f"keys {keys}", f"load 0 0 {context}", f"load 1 0 {context}", "flush", "declare")


def recover(options, script, name, whole_cache, context=0):
    """The recovery of the chapter after a reset detected under the handle: a new handle, the banks
    written again, then the loads after the old handle's acknowledged one (core reset) or the whole
    cache (board reset), and after a board reset the cache declared valid."""
    script.add("open", mark=f"{name} open")
    script.add("ready 1000", "status", f"write 0x0020 {STEP_TIMEOUT_CYCLES}")
    if options.plant != "no-bank-rewrite":
        script.add("banks", mark=f"{name} banks")
    if whole_cache:
        if options.plant != "no-reload":
            script.add(f"load 0 0 {context}", f"load 1 0 {context}", "flush")
        script.add("declare", mark=f"{name} declare")
    else:
        script.add("resend_unacknowledged", mark=f"{name} resend")
        script.add("flush", mark=f"{name} flush")


def check_recovery(run, name, resent=None, sequence_one=True):
    opened = run.first(f"{name} open")
    if sequence_one:
        check(opened["result"] == "ok" and "load_expected 1" in opened["detail"],
              f"{name}: a new handle opens and reads LOAD_EXPECTED 1 ({opened['text']})")
    else:
        check(opened["result"] == "ok", f"{name}: a new handle opens ({opened['text']})")
    if resent is not None:
        resend = run.first(f"{name} resend")
        count = re.match(r"(\d+) loads after (\d+)", resend["detail"])
        check(resend["result"] == "ok" and count and resent(int(count.group(1)), int(count.group(2))),
              f"{name}: the loads after the old handle's acknowledged one are sent again ({resend['text']})")
        flushed = run.first(f"{name} flush")
        check(flushed["result"] == "ok", f"{name}: and acknowledged ({flushed['text']})")


def check_results(run, mark, indices, name, allowed=(0x1,)):
    results = run.results(mark)
    got = {int(o["action"].split()[1]): o for o in results if o["action"].split()[1].isdigit()}
    good = sorted(got) == sorted(indices) and all(o["result"] == "ok" and int(o["detail"].split()[1], 16) in allowed
                                                   for o in got.values())
    check(good, f"{name}: every step of {indices} scored ({', '.join(o['action'] + ' ' + o['detail'] for o in results)})")


def steps(script, indices, mark, csv=None):
    script.add(*[f"step {i}" for i in indices])
    script.add("collect", mark=mark)
    if csv:
        script.add(f"csv {csv}")


def test_core(options, bridge):
    work = options.work
    keys, workload = generate(options, "core", 41, 512, 8)
    script = Script()
    script.add("open", "ready 1000", f"work {workload}", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}",
               f"keys {keys}", "load 1 0 512", "flush", "declare")
    script.add("load 0 0 512 after 6 soft_reset core", mark="mid-load")
    script.add("flush", mark="mid-load flush call")
    script.add("status", mark="mid-load status")
    script.add("step 0", mark="mid-load step")
    recover(options, script, "mid-load", False)
    steps(script, [0, 1, 2, 3], "mid-load steps", f"{work}/core_load.csv")
    script.add("step 4", "step 5", "step 6", "step 7", "sleep 20", "control soft_reset core")
    script.add("collect", mark="mid-step collect")
    script.add("load 0 0 32", mark="mid-step load")
    recover(options, script, "mid-step", False)
    steps(script, [4, 5, 6, 7], "mid-step steps", f"{work}/core_step.csv")
    run = Run(options, "core", script, options.port, options.port + 1)

    # a core reset in mid-load: the loads fail with the reset named, and keep failing, while register
    # and STATUS calls are still answered
    failures = run.at("mid-load") + run.at("mid-load flush call")
    check(any(reset_failure(o) for o in failures) and reset_failure(run.first("mid-load flush call")),
          f"core reset in mid-load: the loads fail with '{RESET_DETECTED}' and the flush returns it "
          f"({'; '.join(o['text'][:110] for o in failures)})")
    status = run.first("mid-load status")
    check(status["result"] == "ok" and re.search(r"acknowledged 0 expected 1 ", status["detail"]),
          f"core reset in mid-load: the old handle still reads STATUS, the board restarted its sequence "
          f"({status['text']})")
    check(reset_failure(run.first("mid-load step")), "core reset in mid-load: the old handle refuses a step "
          f"({run.first('mid-load step')['text'][:120]})")

    # the head 1 pages were acknowledged before the reset and are not sent again, so their scores show
    # that the sdram kept them
    check_recovery(run, "mid-load", lambda count, acknowledged: 16 <= acknowledged < 32 and count == 32 - acknowledged)
    check_results(run, "mid-load steps", [0, 1, 2, 3], "core reset in mid-load")
    compare(options, workload, keys, f"{work}/core_load.csv", [0, 1, 2, 3], "core reset in mid-load, later steps")

    # a core reset in mid-step: every held step comes back failed with the reset named, except that a
    # step sent again after its deadline can come back first, rejected with bit 7
    results = run.results("mid-step collect")
    bank_not_set = [o for o in results if o["result"] == "step rejected" and o["detail"] == "status 0x80"]
    check(len(results) == 4 and len(bank_not_set) <= 1 and
          all(reset_failure(o) for o in results if o not in bank_not_set),
          f"core reset in mid-step: the four held steps fail with '{RESET_DETECTED}' or the first with bit 7 "
          f"({'; '.join(o['text'][:90] for o in results)})")
    check(reset_failure(run.first("mid-step load")), "core reset in mid-step: the handle sends no load "
          f"({run.first('mid-step load')['text'][:120]})")
    # the one load owed is the page that the failed handle refused to send
    check_recovery(run, "mid-step", lambda count, acknowledged: count == 1)
    check_results(run, "mid-step steps", [4, 5, 6, 7], "core reset in mid-step")
    compare(options, workload, keys, f"{work}/core_step.csv", [4, 5, 6, 7], "core reset in mid-step, later steps")


def test_sdram(options, bridge):
    work = options.work
    keys, workload = generate(options, "sdram", 42, 512, 8)
    proxy = FreeProxy(options.proxy_port, bridge)
    try:
        sent = {"loads": 0}

        def trigger(words):
            if words and words[0] & 0xFF == 0x03:
                sent["loads"] += 1
                return sent["loads"] == 6
            return False

        trigger.command = "soft_reset sdram"
        proxy.trigger = trigger
        script = Script()
        script.add("open", "ready 1000", f"work {workload}", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}",
                   f"keys {keys}")
        script.add("load 0 0 512", "load 1 0 512", "flush", mark="mid-load")
        script.add("status", mark="mid-load status")
        script.add("declare")
        steps(script, [0, 1, 2, 3], "mid-load steps", f"{work}/sdram_load.csv")
        script.add("step 4", "step 5", "step 6", "step 7", "sleep 20", "control soft_reset sdram")
        script.add("collect", mark="mid-step collect")
        script.add(f"csv {work}/sdram_step.csv")
        steps(script, [4, 5, 6, 7], "again", f"{work}/sdram_again.csv")
        run = Run(options, "sdram", script, proxy.port, options.port + 1)
        with proxy.lock:
            records = list(proxy.records)
    finally:
        proxy.close()

    # an sdram reset in mid-load: the handle resumes from the last acknowledged load by itself
    calls = run.at("mid-load") + run.at("mid-load", 1) + run.at("mid-load", 2)
    check(len(calls) == 3 and all(o["result"] == "ok" for o in calls),
          f"sdram reset in mid-load: the loads and the flush succeed ({'; '.join(o['text'][:100] for o in calls)})")
    cosim.check_resume(records, "sdram reset in mid-load")
    status = run.first("mid-load status")
    check(re.search(r"acknowledged 32 expected 33 ", status["detail"]),
          f"sdram reset in mid-load: every load acknowledged once ({status['text']})")
    check_results(run, "mid-load steps", [0, 1, 2, 3], "sdram reset in mid-load")
    compare(options, workload, keys, f"{work}/sdram_load.csv", [0, 1, 2, 3], "sdram reset in mid-load, later steps")

    # an sdram reset in mid-step: results come back, a step that read a poisoned page has bit 4, the
    # others equal the model, and every step sent again equals the model
    found = statuses(f"{work}/sdram_step.csv")
    check(sorted(found) == [4, 5, 6, 7] and all(s in (0x01, 0x11) for s in found.values()),
          f"sdram reset in mid-step: every held step answered, scored or poisoned ({found})")
    clean = [i for i, s in found.items() if s == 0x01]
    poisoned = [i for i, s in found.items() if s == 0x11]
    print(f"  sdram reset in mid-step: steps {poisoned} report an uncorrectable key, steps {clean} scored clean")
    check(poisoned, "sdram reset in mid-step: at least one step read across the reset (status bit 4)")
    if clean:
        compare(options, workload, keys, f"{work}/sdram_step.csv", clean, "sdram reset in mid-step, clean steps")
    check_results(run, "again", [4, 5, 6, 7], "sdram reset in mid-step, sent again")
    compare(options, workload, keys, f"{work}/sdram_again.csv", [4, 5, 6, 7], "sdram reset in mid-step, sent again")


def test_board(options, bridge):
    work = options.work
    keys, workload = generate(options, "board", 43, 512, 8)
    script = Script()
    bring_up(script, workload, keys, 512)
    steps(script, [0, 1, 2, 3], "before", f"{work}/board_before.csv")
    script.add("control board_reset 2", "sleep 5")
    script.add("step 4", mark="old submit")
    script.add("collect", mark="old step")
    script.add("load 0 0 32", mark="old load")
    script.add("status", mark="old status")
    script.add("open", mark="board open")
    script.add("ready 1000")
    script.add("status", mark="board status")
    script.add("banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}", "step 4")
    script.add("collect", mark="not loaded")
    if options.plant != "no-reload":
        script.add(f"keys {keys}", "load 0 0 512", "load 1 0 512", "flush")
    script.add("step 5")
    script.add("collect", mark="not declared")
    if options.plant != "no-declare":
        script.add("declare", mark="declare")
    script.add("status", mark="declared status")
    steps(script, [4, 5, 6, 7], "after", f"{work}/board_after.csv")
    run = Run(options, "board", script, options.port, options.port + 1)

    check_results(run, "before", [0, 1, 2, 3], "before the board reset")
    compare(options, workload, keys, f"{work}/board_before.csv", [0, 1, 2, 3], "before the board reset")

    # the old handle notices the reset at its next call, the step, and sends nothing
    submitted = run.first("old submit")
    check(detected(submitted) and not run.results("old step"),
          f"board reset: the old handle refuses its next step at the call ({submitted['text'][:140]})")
    check(reset_failure(run.first("old load")), f"board reset: the old handle names the reset and sends no load "
          f"({run.first('old load')['text'][:140]})")
    status = run.first("old status")
    check(status["result"] == "ok" and "key_cache_valid 0" in status["detail"],
          f"board reset: the old handle still reads STATUS, key cache not valid ({status['text']})")

    # the new handle: the cache is not valid until loaded and declared
    opened = run.first("board open")
    check(opened["result"] == "ok" and "load_expected 1" in opened["detail"],
          f"board reset: a new handle reads LOAD_EXPECTED 1 ({opened['text']})")
    status = run.first("board status")
    check("key_cache_valid 0" in status["detail"] and int(status["detail"].split()[1], 16) & 0x80,
          f"board reset: STATUS[7] shows the key cache lost ({status['text']})")
    for mark, what in (("not loaded", "before the cache is loaded"), ("not declared", "after the reload, before the "
                                                                                      "declaration")):
        rejected = run.results(mark)
        check(len(rejected) == 1 and rejected[0]["result"] == "step rejected" and rejected[0]["detail"] == "status 0x100",
              f"board reset: a step {what} is rejected with bit 8 alone "
              f"({rejected[0]['text'][:120] if rejected else 'no result'})")
    declared = run.first("declare")
    status = run.first("declared status")
    check(declared["result"] == "ok" and "key_cache_valid 1" in status["detail"] and
          not int(status["detail"].split()[1], 16) & 0x80,
          f"board reset: attn_declare_cache_valid clears STATUS[7] ({declared['text']}; {status['text']})")
    check_results(run, "after", [4, 5, 6, 7], "after the board reset")
    compare(options, workload, keys, f"{work}/board_after.csv", [4, 5, 6, 7], "after the board reset")


def detected(outcome):
    """A call refused because the handle saw a reset or a lost key cache."""
    return outcome["result"] in ("load failed", "key cache lost") and \
        bool(re.search(r"reset detected|key cache lost", outcome["error"] or ""))


def elapsed_us(run, start, end):
    """Simulated time between the `time` lines of the script named start and end."""
    times, script_line = {}, -1
    for line in run.output:
        if line.startswith("> "):
            script_line += 1
        elif match := re.fullmatch(r"time ([0-9.]+) us", line):
            times[script_line] = float(match.group(1))
    if run.marks.get(start) not in times or run.marks.get(end) not in times:
        return None
    return round(times[run.marks[end]] - times[run.marks[start]], 1)


def counts(run, mark):
    """RESET_COUNT read at the mark as (key cache losses, core resets), or None."""
    outcome = run.first(mark)
    match = re.search(r"0x([0-9a-f]{8})$", outcome["detail"] or "")
    if outcome["result"] != "ok" or not match:
        return None
    value = int(match.group(1), 16)
    return value & 0xFFFF, value >> 16


def check_counts(run, before, after, losses, cores, what):
    first, second = counts(run, before), counts(run, after)
    moved = None if first is None or second is None else ((second[0] - first[0]) % 65536,
                                                           (second[1] - first[1]) % 65536)
    check(moved == (losses, cores), f"RESET_COUNT across {what}: key cache losses +{losses}, core resets +{cores} "
          f"({run.first(before)['text']}; {run.first(after)['text']})")


def test_board_cut(options, bridge):
    """A board reset in the middle of a load and in the middle of steps."""
    work = options.work
    keys, workload = generate(options, "board_cut", 48, 512, 8)
    script = Script()
    script.add("open", "ready 1000", f"work {workload}", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}",
               f"keys {keys}", "load 1 0 512", "flush", "declare")
    script.add("load 0 0 512 after 6 board_reset 2", mark="mid-load")
    script.add("flush", mark="mid-load flush call")
    script.add("status", mark="mid-load status")
    script.add("step 0", mark="mid-load step")
    recover(options, script, "mid-load", True, 512)
    steps(script, [0, 1, 2, 3], "mid-load steps", f"{work}/board_cut_load.csv")
    script.add("step 4", "step 5", "step 6", "step 7", "sleep 20")
    script.add("time", mark="time reset")
    script.add("control board_reset 2")
    script.add("collect", mark="mid-step collect")
    script.add("time", mark="time noticed")
    recover(options, script, "mid-step", True, 512)
    steps(script, [4, 5, 6, 7], "mid-step steps", f"{work}/board_cut_step.csv")
    run = Run(options, "board_cut", script, options.port, options.port + 1)

    # mid-load: the pages of head 1 were acknowledged before the reset, so LOAD_EXPECTED 1 is out of the
    # handle's range and every later load and step is refused with the detection
    failures = run.at("mid-load") + run.at("mid-load flush call")
    check(any(detected(o) for o in failures) and detected(run.first("mid-load flush call")),
          f"board reset in mid-load: the loads fail with the detection and the flush returns it "
          f"({'; '.join(o['text'][:110] for o in failures)})")
    status = run.first("mid-load status")
    check(status["result"] == "ok" and "key_cache_valid 0" in status["detail"],
          f"board reset in mid-load: the old handle still reads STATUS, key cache not valid ({status['text']})")
    check(detected(run.first("mid-load step")),
          f"board reset in mid-load: the old handle refuses a step ({run.first('mid-load step')['text'][:120]})")
    check_recovery(run, "mid-load")
    declared = run.first("mid-load declare")
    check(declared["result"] == "ok", f"board reset in mid-load: the whole cache reloaded and declared "
          f"({declared['text'][:120]})")
    check_results(run, "mid-load steps", [0, 1, 2, 3], "board reset in mid-load")
    compare(options, workload, keys, f"{work}/board_cut_load.csv", [0, 1, 2, 3], "board reset in mid-load, later steps")

    # mid-step: the held steps are lost with the board's queues, and each comes back refused with the
    # detection, or, sent again, rejected with bit 7 or 8. Waiting for results sends nothing before a
    # step deadline, so the time to the detection is only printed
    results = run.results("mid-step collect")
    rejected = [o for o in results if o["result"] == "step rejected" and
                int(o["detail"].split()[1], 16) & ~0x180 == 0]
    check(len(results) == 4 and len(rejected) <= 1 and all(detected(o) for o in results if o not in rejected),
          f"board reset in mid-step: the four held steps fail with the detection, or one with bit 7 or 8 "
          f"({'; '.join(o['text'][:90] for o in results)})")
    print(f"  board reset in mid-step: the held steps came back {elapsed_us(run, 'time reset', 'time noticed')} us "
          "after the reset")
    check_recovery(run, "mid-step")
    check_results(run, "mid-step steps", [4, 5, 6, 7], "board reset in mid-step")
    compare(options, workload, keys, f"{work}/board_cut_step.csv", [4, 5, 6, 7], "board reset in mid-step, later steps")


def test_domains(options, bridge):
    """Receive, transmit and usb resets in the middle of loads and steps: the library resumes by itself,
    as after a lost receive clock, and the caller sees nothing."""
    work = options.work
    keys, workload = generate(options, "domains", 49, 512, 12)
    script = Script()
    script.add("open", "ready 1000", f"work {workload}", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}",
               f"keys {keys}")
    script.add("load 0 0 512 after 5 soft_reset rx", mark="rx load")
    script.add("load 1 0 512 after 5 soft_reset tx", mark="tx load")
    script.add("flush", mark="tx flush")
    script.add("load 0 0 512 after 5 soft_reset usb", mark="usb load")
    script.add("flush", mark="usb flush")
    script.add("status", mark="loaded status")
    script.add("declare", mark="declare")
    for domain, first in (("rx", 0), ("tx", 4), ("usb", 8)):
        script.add(*[f"step {i}" for i in range(first, first + 4)], "sleep 20", f"control soft_reset {domain}")
        script.add("collect", mark=f"{domain} steps")
        script.add(f"csv {work}/domains_{domain}.csv")
    script.add("status", mark="end status")
    run = Run(options, "domains", script, options.port, options.port + 1)

    for domain in ("rx", "tx", "usb"):
        load = run.first(f"{domain} load")
        check(load["result"] == "ok", f"{domain} reset in mid-load: the loads succeed ({load['text'][:120]})")
    flushed = [run.first("tx flush"), run.first("usb flush")]
    check(all(o["result"] == "ok" for o in flushed), f"the flushes succeed ({'; '.join(o['text'] for o in flushed)})")
    status = run.first("loaded status")
    check(status["result"] == "ok" and re.search(r"acknowledged 48 expected 49 ", status["detail"]) and
          "key_cache_valid 0" in status["detail"],
          f"every load acknowledged once across the resets, the key cache flag untouched ({status['text']})")
    check(run.first("declare")["result"] == "ok", f"declared ({run.first('declare')['text'][:120]})")
    for domain, first in (("rx", 0), ("tx", 4), ("usb", 8)):
        indices = list(range(first, first + 4))
        check_results(run, f"{domain} steps", indices, f"{domain} reset in mid-step")
        compare(options, workload, keys, f"{work}/domains_{domain}.csv", indices, f"{domain} reset in mid-step")
    status = run.first("end status")
    check(status["result"] == "ok" and "key_cache_valid 1" in status["detail"],
          f"no reset of these domains touches the key cache flag ({status['text']})")

    # the testbench's notes come out at the finish
    def written(bridge):
        for domain, bit in (("rx", 10), ("tx", 11), ("usb", 12)):
            found = [line for line in bridge.lines if re.search(rf"bridge: soft reset of the {domain} domain, CONTROL "
                                                                rf"write 0x{(1 << bit) | 3:08x} queued", line)]
            check(len(found) == 2, f"{domain} reset: the bridge wrote CONTROL through the PHY twice ({len(found)})")
    return written


def test_keycache(options, bridge):
    """A PLL B lock loss during a reload (review row D17), a board reset inside the declaration of a handle
    that has acknowledged nothing since sequence 1 (D18), and a board reset under a handle with no loads
    and no steps, each against the key cache and core reset counts of RESET_COUNT."""
    work = options.work
    keys, workload = generate(options, "keycache", 47, 512, 8)
    proxy = FreeProxy(options.proxy_port, bridge)
    try:
        def control_read(words):
            return len(words) == 2 and words[0] & 0xFF == 0x02 and words[1] == 0x0008

        def arm_declaration():
            control_read.command = "board_reset 2"
            with proxy.lock:
                proxy.trigger = control_read

        script = Script()
        bring_up(script, workload, keys, 512)
        script.add(f"read {RESET_COUNT:#06x}", mark="count power-up")
        steps(script, [0, 1], "before", f"{work}/keycache_before.csv")

        # the reload after a board reset meets a PLL B lock loss before its declaration
        script.add("control board_reset 2", "sleep 5")
        script.add("open", mark="reload open")
        script.add("ready 1000", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}")
        script.add(f"read {RESET_COUNT:#06x}", mark="count board")
        script.add("load 0 0 512")
        script.add("load 1 0 512 after 8 lock_loss b 2", mark="d17 load")
        script.add("flush", mark="d17 flush")
        script.add("declare", mark="reload declare")
        script.add(f"read {RESET_COUNT:#06x}", mark="count lock")
        recover(options, script, "d17 recovery", True, 512)
        steps(script, [2, 3], "d17 steps", f"{work}/keycache_d17.csv")

        # a core reset after those loads, then a new handle at sequence 1 declares, and a board reset
        # comes between the start of the declaration and its write
        script.add("control soft_reset core", "sleep 50")
        script.add("open", mark="sequence 1 open")
        script.add("ready 1000", "banks", f"write 0x0020 {STEP_TIMEOUT_CYCLES}")
        script.add(f"read {RESET_COUNT:#06x}", mark="count core")
        script.add("arm declaration")
        script.add("declare", mark="d18 declare")
        script.add(f"read {RESET_COUNT:#06x}", mark="count d18")
        script.add("status", mark="d18 status")
        recover(options, script, "d18 recovery", True, 512)
        steps(script, [4, 5], "d18 steps", f"{work}/keycache_d18.csv")

        # a handle that has loaded nothing and sent no step
        script.add("close")
        script.add("open", mark="idle open")
        script.add("ready 1000")
        script.add("time", mark="time idle reset")
        script.add("control board_reset 2", "sleep 20")
        script.add("step 6", mark="idle step")
        script.add("collect", mark="idle collect")
        script.add("time", mark="time idle noticed")
        recover(options, script, "idle recovery", True, 512)
        steps(script, [6, 7], "idle steps", f"{work}/keycache_idle.csv")
        run = Run(options, "keycache", script, proxy.port, options.port + 1, arms={"declaration": arm_declaration})
        with proxy.lock:
            outages = [words for _, kind, words in proxy.records if kind == "outage"]
    finally:
        proxy.close()

    check_results(run, "before", [0, 1], "before the resets")
    compare(options, workload, keys, f"{work}/keycache_before.csv", [0, 1], "before the resets")

    # D17
    check_counts(run, "count power-up", "count board", 1, 1, "the board reset")
    check_counts(run, "count board", "count lock", 1, 0, "the PLL B lock loss")
    loads = run.at("d17 load") + run.at("d17 flush")
    check(any("lock_loss b 2 -> ok" in line for line in run.output), "the PLL B lock loss came in mid-reload")
    print("  PLL B lock loss in mid-reload: " + "; ".join(o["text"][:100] for o in loads))
    declared = run.first("reload declare")
    check(detected(declared), f"PLL B lock loss during a reload (D17): the declaration fails with the detection "
          f"({declared['text'][:160]})")
    check_recovery(run, "d17 recovery", sequence_one=False)
    check_results(run, "d17 steps", [2, 3], "after the reload that followed the lock loss")
    compare(options, workload, keys, f"{work}/keycache_d17.csv", [2, 3], "after the reload that followed the lock loss")

    # D18
    check_counts(run, "count lock", "count core", 0, 1, "the core reset")
    opened = run.first("sequence 1 open")
    check(opened["result"] == "ok" and "load_expected 1" in opened["detail"],
          f"D18: the handle after the core reset starts at sequence 1 ({opened['text']})")
    check(outages == [[0x0008]], f"D18: the board reset was sent with the declaration's read of CONTROL ({outages})")
    declared = run.first("d18 declare")
    check(detected(declared), f"board reset inside the declaration of a handle at sequence 1 (D18): the declaration "
          f"fails with the detection ({declared['text'][:160]})")
    check_counts(run, "count core", "count d18", 1, 1, "the board reset inside the declaration")
    check_recovery(run, "d18 recovery")
    check_results(run, "d18 steps", [4, 5], "after the board reset inside the declaration")
    compare(options, workload, keys, f"{work}/keycache_d18.csv", [4, 5], "after the board reset inside the declaration")

    # a handle with no loads and no steps notices the reset at its next call
    step = run.first("idle step")
    check(detected(step), f"a board reset under a handle with no loads and no steps is noticed at its next call "
          f"({step['text'][:160]})")
    took = elapsed_us(run, "time idle reset", "time idle noticed")
    check(took is not None and took < 500, f"and before any step deadline ({took} us after the reset)")
    check_recovery(run, "idle recovery")
    check_results(run, "idle steps", [6, 7], "after the reset under the idle handle")
    compare(options, workload, keys, f"{work}/keycache_idle.csv", [6, 7], "after the reset under the idle handle")


def test_conflict(options, bridge):
    """A load that rewrites pages of a running step, against the ordering table of the interface."""
    work = options.work
    context = 4096
    old_keys, generated = generate(options, "conflict_old", 44, context, 2, masked=False)
    new_keys, _ = generate(options, "conflict_new", 45, context, 2, masked=False)
    query_fraction, banks, steps = formats.read_work(generated)
    step = dict(steps[0])
    step.update(engine=0, bank=0, flags=0, window_length=0, first=step["origin"], count=context,
                query_position=(step["origin"] + context - 1) % 2 ** 32, window_first=context - 32, window_count=32)
    workload = os.path.join(work, "conflict.work")
    formats.write_work(workload, query_fraction, banks, [step, step, step])

    # the pages rewritten: 120 is far ahead of the running step's reads, 2 is behind them, 5 is
    # written after a step that depends on it is sent
    _, old = formats.read_keys(old_keys)
    origin = formats.read_keys.origin
    _, new = formats.read_keys(new_keys)
    replacement = {(p, h): payload for p, h, _, payload in new}

    def variant(name, pages):
        path = os.path.join(work, f"conflict_{name}.keys")
        chosen = [(p, h, replacement[(p, h)] if h == 0 and ((p - origin) % 2 ** 32) // 32 in pages else payload)
                  for p, h, _, payload in old]
        formats.write_keys(path, 0, chosen, origin)
        return path

    running = variant("running", {120})
    dependent = variant("dependent", {120, 2})
    ahead = variant("ahead", {120, 2, 5})
    script = Script().add("open", "ready 1000", f"work {workload}", "banks", "write 0x0020 400000",
                          f"keys {old_keys}", f"load 0 0 {context}", "flush", "declare",
                          "step 0 pages", "sleep 100", f"keys {new_keys}", "load 0 3840 32", "load 0 64 32",
                          "step 1 pages", "collect", "flush",
                          "step 2 next", "load 0 160 32", "flush", "collect", f"csv {work}/conflict.csv")
    run = Run(options, "conflict", script, options.port, options.port + 1)

    found = statuses(f"{work}/conflict.csv")
    results = {o["action"]: o for o in run.outcomes if o["action"].startswith("result ")}
    print("  " + "\n  ".join(o["text"] for o in results.values()))
    check(found.get(0) == 0x21, f"a load after the dependency to an unread page of the running step sets bit 5 "
          f"(status {found.get(0, 'none'):#x})" if 0 in found else "the running step has no result")
    check(found.get(1) == 0x01, "a step that depends on the rewriting loads waits for them, bit 5 clear "
          f"(status {found.get(1, 0):#x})")
    check(found.get(2) == 0x01, f"a step sent ahead of its own dependency waits for it, bit 5 clear "
          f"(status {found.get(2, 0):#x})")

    # bit 5 is taken out so that compare sees a scored step, and each step is compared with the keys
    # that its row of the table names, and must differ from the keys before the rewrite
    cleared = os.path.join(work, "conflict_cleared.csv")
    lines = open(f"{work}/conflict.csv").read().splitlines()
    open(cleared, "w").write("\n".join([lines[0]] + [",".join(f[:3] + [str(int(f[3]) & ~0x20)] + f[4:])
                                                     for f in (line.split(",") for line in lines[1:])]) + "\n")
    for index, keys, what in ((0, running, "the running step scores the new page 120 and the old page 2"),
                              (1, dependent, "the dependent step scores both new pages"),
                              (2, ahead, "the step ahead of its dependency scores the new page 5")):
        compare(options, workload, keys, cleared, [index], what)
        compare(options, workload, old_keys, cleared, [index], f"{what}, not the old keys", expect_status=1)


def test_drain(options, bridge, stream, record):
    """A link drop in the middle of a drain, a usb clock stop in the middle of a second drain, and the
    stream cut where a capture program would stop."""
    work = options.work
    keys, workload = generate(options, "drain", 46, 160, 4, masked=False)
    port, clock = options.port, options.port + 1
    base = ["--reply-timeout", "0.001", "--step-timeout", "0.0005", "--ready-timeout", "0.005", "--wall-limit", "300"]

    def attnctl(arguments, what, expect_status=0):
        return cosim.attnctl(options.attnctl, base + arguments, port, clock, expect_status=expect_status, what=what)

    cosim.wait_memory_ready(options.attnctl, port, clock)
    attnctl(["write", "0x0020", str(STEP_TIMEOUT_CYCLES)], "STEP_TIMEOUT for lost steps")
    attnctl(["load", keys], "load")
    drained = []
    for number, event in ((1, "link_down 40"), (2, "usb_clock_stop 20")):
        attnctl(["trace", "set", "--group", "0", "--pre", "0", "--post", "300", "--sequence", "10", "--a-value", "0",
                 "--a-mask", "0", "--auto-drain", "0"], f"trace set, capture {number}")
        attnctl(["trace", "arm"], f"trace arm, capture {number}")
        attnctl(["run", workload, "--results", f"{work}/drain_{number}.csv"], f"steps while capturing, capture {number}")
        attnctl(["trace", "wait", "--timeout", "120"], f"capture {number} done")
        start = os.path.getsize(stream)
        attnctl(["trace", "drain"], f"drain of capture {number}")
        waiting = subprocess.Popen([options.attnctl, "--board", f"127.0.0.1:{port}", "--sim-clock",
                                    f"127.0.0.1:{clock}"] + base + ["trace", "wait", "--timeout", "200"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # the event once a third of the drain's 5,418 bytes has been taken
        deadline = time.time() + 120
        while os.path.getsize(stream) - start < 1800 and time.time() < deadline:
            time.sleep(0.002)
        reply = bridge.control(event)
        taken = os.path.getsize(stream) - start
        output = waiting.communicate(timeout=300)[0]
        check(reply == "ok" and 0 < taken < 5418, f"capture {number}: {event.split()[0]} after about {taken} bytes "
              f"of the drain ({reply})")
        check(waiting.returncode == 0, f"capture {number}: trace wait returns once the drain ends across the "
              f"{event.split()[0]} (exit {waiting.returncode}{': ' + output.strip()[-200:] if waiting.returncode else ''})")
        drained.append(start)
        cosim.attnctl(options.attnctl, ["compare", workload, keys, f"{work}/drain_{number}.csv"], port, clock,
                      what=f"compare, capture {number}")
    return drained


def check_drains(options, bridge, stream, record, starts):
    work = options.work
    data = open(stream, "rb").read()
    stopped = [int(m.group(1)) for line in bridge.lines
               for m in [re.search(r"usb clock stopped for \d+ us after (\d+) drained bytes", line)] if m]
    if not check(len(stopped) == 1, f"the bridge noted where the usb clock stopped ({stopped})"):
        return
    cut_at = stopped[0]
    whole = 18 + 18 * 300

    # strict decoding refuses the stream, --resync gives the first drain whole, the second cut where
    # the clock stopped and the third whole again from its header
    run = subprocess.run([options.attnctl, "trace", "decode", stream], capture_output=True, text=True)
    check(run.returncode == 1, f"strict decoding of the stream with a cut drain fails (exit {run.returncode})")
    decoded = os.path.join(work, "drains.csv")
    run = subprocess.run([options.attnctl, "trace", "decode", stream, "--resync", "--csv", decoded],
                         capture_output=True, text=True)
    print("  " + "\n  ".join(run.stdout.strip().splitlines()))
    expected = expected_resync([(starts[0], whole, None), (starts[1], cut_at - starts[1], True),
                                (cut_at, len(data) - cut_at, None)])
    check(run.returncode == 0 and drain_lines(run.stdout) == expected,
          f"--resync decodes the link-drop drain whole, the usb-cut drain to its {(cut_at - starts[1] - 18) // 18} "
          f"whole entries and the repeated drain whole (expected {expected})")
    check(starts[0] == 0 and starts[1] == whole, f"the drains start at 0 and {whole} ({starts})")

    # both whole drains carry exactly the recorded samples of their capture
    recorded = cosim.recorded_samples(record)
    rows = [line.split(",") for line in open(decoded).read().splitlines()[1:]] if os.path.exists(decoded) else []
    header = open(decoded).readline().strip().split(",") if os.path.exists(decoded) else []
    for drain, what in ((0, "the drain across the link drop"), (2, "the drain after the usb clock stop")):
        path = os.path.join(work, f"drain_{drain}.csv")
        open(path, "w").write(",".join(header) + "\n" + "\n".join(",".join(r) for r in rows if r[0] == str(drain)) + "\n")
        samples = cosim.decoded_samples(path)
        start, reason = cosim.match_trace(samples, recorded)
        check(len(samples) == 300 and start is not None, f"{what}: {len(samples)} samples, equal to the bus record "
              f"({reason or f'from record {start}'})")

    # a capture program stopped early: the first drain cut at chosen offsets
    cuts = [10, 18, 18 + 18 * 7 + 5, 18 + 18 * 20, whole - 1]
    for length in cuts:
        check(cut_decodes(options, data[:length], length), f"the first drain cut after {length} bytes decodes with "
              f"--resync to {max(length - 18, 0) // 18 if length >= 18 else 'no'} whole entries")

    # planted: the same check against the stream one byte shorter must fail
    check(not cut_decodes(options, data[:cuts[3] - 1], cuts[3]),
          "planted: a stream one byte shorter than the cut check expects fails it")
    wrong = expected_resync([(starts[0], whole, None), (starts[1], cut_at - starts[1] + 18, True),
                             (cut_at, len(data) - cut_at, None)])
    check(drain_lines(run.stdout) != wrong, "planted: an expectation one entry longer for the usb-cut drain fails")


def expected_resync(drains):
    lines = []
    for number, (offset, length, cut) in enumerate(drains):
        entries = (length - 18) // 18
        lines.append((number, offset, entries if cut else 300, (length - 18) % 18 if cut else None))
    return lines


def drain_lines(text):
    found = []
    for line in text.splitlines():
        match = re.match(r"drain (\d+) offset (\d+) capture \d+ group 0 entries (\d+)(.*)", line)
        if match:
            cut = re.search(r"cut after (\d+) entries and (\d+) bytes", match.group(4))
            found.append((int(match.group(1)), int(match.group(2)), int(cut.group(1)) if cut else int(match.group(3)),
                          int(cut.group(2)) if cut else None))
        elif line.startswith("gap"):
            found.append(line)
    return found


def cut_decodes(options, data, length):
    path = os.path.join(options.work, f"cut_{length}.bin")
    open(path, "wb").write(data)
    run = subprocess.run([options.attnctl, "trace", "decode", path, "--resync"], capture_output=True, text=True)
    if length < 18:
        return run.returncode == 0 and drain_lines(run.stdout) == [f"gap offset 0 bytes {length} discarded"]
    return run.returncode == 0 and drain_lines(run.stdout) == [(0, 0, (length - 18) // 18, (length - 18) % 18)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=["core", "sdram", "board", "conflict", "drain", "board_cut", "domains",
                                         "keycache"])
    parser.add_argument("--tb", required=True)
    parser.add_argument("--attnctl", required=True)
    parser.add_argument("--driver", required=True)
    parser.add_argument("--port", type=int, default=0, help="data port, the control port above it; 0 takes a free pair")
    parser.add_argument("--proxy-port", type=int)
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall-s", type=float, default=400)
    parser.add_argument("--plant", choices=["no-bank-rewrite", "no-declare", "no-reload"],
                        help="a recovery that leaves out a step of the chapter's rule, which must fail")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    formats.options = options
    for program in (options.tb, options.attnctl, options.driver):
        if not os.access(program, os.X_OK):
            print(f"FAIL host cosim {options.test}: {program} missing")
            return 1
    start = time.time()
    extra, stream, record, late = [], None, None, None
    if options.test == "drain":
        stream, record = os.path.join(options.work, "drain_usb.bin"), os.path.join(options.work, "drain_bus.csv")
        for path in (stream, record):
            if os.path.exists(path):
                os.remove(path)
        extra = [f"+usb_stream={stream}", f"+bus_record={record}"]
    bridge = None
    try:
        if options.port:
            bridge = cosim.Bridge(options.tb, options.port, os.path.join(options.work, "bridge.log"), options.wall_s,
                                  extra)
        else:
            bridge = FreeBridge(options.tb, os.path.join(options.work, "bridge.log"), options.wall_s, extra)
            options.port = bridge.port
        if options.test == "drain":
            starts = test_drain(options, bridge, stream, record)
        else:
            late = {"core": test_core, "sdram": test_sdram, "board": test_board, "conflict": test_conflict,
                    "board_cut": test_board_cut, "domains": test_domains,
                    "keycache": test_keycache}[options.test](options, bridge)
        bridge.finish()
        if callable(late):
            late(bridge)
        if options.test == "drain":
            check_drains(options, bridge, stream, record, starts)
    except (cosim.Failure, subprocess.TimeoutExpired, OSError) as failure:
        check(False, f"{options.test}: {failure}")
    finally:
        if bridge:
            bridge.kill()
    failures = cosim.failures + formats.failures
    verdict = "FAIL" if failures or cosim.checks == 0 else "PASS"
    print(f"{verdict} host cosim {options.test}: {cosim.checks} checks, {len(failures)} failed, "
          f"{time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
