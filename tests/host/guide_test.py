#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cosim_test  # noqa: E402


def console_blocks(path):
    """Commands in guide order, each with the output lines shown under it and its line number."""
    lines = open(path).read().splitlines()
    commands = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^\s*\.\. code-block::\s*console\s*$", line) or re.match(r"^\s*\.\. code::\s*console\s*$", line):
            index += 1
            indent = None
            while index < len(lines):
                text = lines[index]
                if text.strip() == "":
                    index += 1
                    continue
                current = len(text) - len(text.lstrip())
                if indent is None:
                    if current == 0:
                        break
                    indent = current
                if current < indent:
                    break
                body = text[indent:]
                if body.startswith("$ "):
                    command, number = body[2:], index + 1
                    while command.endswith("\\") and index + 1 < len(lines):
                        index += 1
                        command = command[:-1].rstrip() + " " + lines[index].strip()
                    commands.append({"command": command.strip(), "line": number, "output": []})
                elif commands:
                    commands[-1]["output"].append(body)
                index += 1
            continue
        index += 1
    return commands


def substitute(command, board_port, clock_port):
    command = re.sub(r"--board[ =](\S+):\d+", f"--board 127.0.0.1:{board_port}", command)
    command = re.sub(r"--sim-clock[ =](\S+):\d+", f"--sim-clock 127.0.0.1:{clock_port}", command)
    command = re.sub(r"(ATTN_BOARD=)\S+:\d+", rf"\g<1>127.0.0.1:{board_port}", command)
    command = re.sub(r"(ATTN_SIM_CLOCK=)\S+:\d+", rf"\g<1>127.0.0.1:{clock_port}", command)
    return command


def output_matches(shown, printed):
    """Every line the guide shows appears in the output in order; `...` stands for any text."""
    printed_lines = [" ".join(l.split()) for l in printed.splitlines()]
    position = 0
    for line in shown:
        wanted = " ".join(line.split())
        if not wanted or wanted == "...":
            continue
        pattern = re.compile("^" + ".*".join(re.escape(part) for part in wanted.split("...")) + "$")
        while position < len(printed_lines) and not pattern.match(printed_lines[position]):
            position += 1
        if position == len(printed_lines):
            return wanted
        position += 1
    return None


def selftest():
    guide = """Example
-------

.. code-block:: console

   $ attnctl --board 192.168.1.100:31249 read 0x0000 \\
         --flag
   0x5a770001
   $ attnctl version
   version 1.1.0 ...

Not a command::

   $ rm -rf /
"""
    path = "/tmp/guide_selftest_%d.rst" % os.getpid()
    open(path, "w").write(guide)
    commands = console_blocks(path)
    os.remove(path)
    results = [
        len(commands) == 2 and commands[0]["command"].endswith("read 0x0000 --flag") and
        commands[0]["output"] == ["0x5a770001"] and commands[1]["line"] == 9,
        substitute(commands[0]["command"], 31406, 31407).startswith("attnctl --board 127.0.0.1:31406 read"),
        output_matches(commands[1]["output"], "note\nversion 1.1.0 (VERSION 0x00010100)\n") is None,
        output_matches(commands[1]["output"], "version 1.0.0\n") is not None,
        output_matches(commands[0]["output"], "0x5a770002\n") is not None,
    ]
    for number, good in enumerate(results):
        print(f"  {'ok' if good else 'FAIL'} selftest case {number}")
    print(f"{'PASS' if all(results) else 'FAIL'} host guide selftest: {len(results)} cases")
    return 0 if all(results) else 1


def main():
    if sys.argv[1:] == ["selftest"]:
        return selftest()
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("--tb", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--bin", help="folder of attnctl, by default build/host under the root")
    parser.add_argument("--port", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall-s", type=float, default=900)
    parser.add_argument("--list", action="store_true")
    options = parser.parse_args()
    if not os.path.exists(options.guide):
        print(f"FAIL host guide: {options.guide} missing")
        return 1
    commands = console_blocks(options.guide)
    if options.list:
        for one in commands:
            print(f"{one['line']}: $ {one['command']}" + "".join(f"\n    | {o}" for o in one["output"]))
        return 0
    if not commands:
        print("FAIL host guide: no `$ ...` command in a console block")
        return 1

    # commands run from a scratch folder that sees the checkout's folders, so nothing is written beside
    # the sources
    root = os.path.abspath(options.root)
    os.makedirs(options.work, exist_ok=True)
    for entry in os.listdir(root):
        link = os.path.join(options.work, entry)
        if entry.startswith(".") or os.path.lexists(link):
            continue
        if entry == "build":
            # the build folder is mirrored, so that the guide's own outputs stay in this run's folder
            os.makedirs(link)
            for built in os.listdir(os.path.join(root, entry)):
                if built != "guide":
                    os.symlink(os.path.join(root, entry, built), os.path.join(link, built))
            continue
        os.symlink(os.path.join(root, entry), link)
    environment = dict(os.environ)
    programs = os.path.abspath(options.bin) if options.bin else os.path.join(root, "build", "host")
    environment["PATH"] = programs + os.pathsep + environment["PATH"]

    failures = []
    bridge = None
    start = time.time()
    try:
        for one in commands:
            command = one["command"]
            label = f"line {one['line']}: $ {command}"
            if "+test=bridge" in command:
                # the testbench is started here, with the guide's plusargs on this run's ports
                arguments = [a for a in shlex.split(command)[1:] if not a.startswith("+bridge_port=") and
                             not a.startswith("+test=") and a != "&"]
                arguments = [a if not a.startswith("+bridge_wall_s=") else f"+bridge_wall_s={int(options.wall_s)}"
                             for a in arguments]
                if bridge:
                    failures.append(f"{label}: a second testbench")
                    continue
                bridge = cosim_test.Bridge(os.path.abspath(options.tb), options.port,
                                           os.path.join(options.work, "guide_bridge.log"), options.wall_s, arguments,
                                           cwd=options.work)
                print(f"  ok {label}", flush=True)
                continue
            command = substitute(command, options.port, options.port + 1)
            exported = re.fullmatch(r"export (\w+)=(\S+)", command)
            if exported:
                environment[exported.group(1)] = exported.group(2)
                print(f"  ok {label}", flush=True)
                continue
            begun = time.time()
            run = subprocess.run(["bash", "-c", command], cwd=options.work, env=environment, capture_output=True,
                                 text=True, timeout=options.wall_s)
            problem = None
            if run.returncode != 0:
                problem = f"exit status {run.returncode}"
            else:
                missing = output_matches(one["output"], run.stdout + run.stderr)
                if missing:
                    problem = f"the output shown in the guide is missing: {missing!r}"
            print(f"  {'FAIL' if problem else 'ok'} {label} ({time.time() - begun:.0f} s)", flush=True)
            if problem:
                failures.append(f"{label}: {problem}")
                print("    " + "\n    ".join((run.stdout + run.stderr).strip().splitlines()[-12:]))
        if bridge and bridge.process.poll() is None:
            # a guide that does not end the run itself
            before = len(cosim_test.failures)
            bridge.finish()
            failures.extend(cosim_test.failures[before:])
        elif bridge:
            bridge.reader.join(timeout=30)
            if bridge.process.returncode != 0 or "PASS bridge" not in bridge.lines:
                failures.append(f"the testbench ended with status {bridge.process.returncode} and no PASS line")
    except (cosim_test.Failure, subprocess.TimeoutExpired, OSError) as failure:
        failures.append(str(failure))
    finally:
        if bridge:
            bridge.kill()
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} host guide: {len(commands)} commands, {len(failures)} failed, "
          f"{time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
