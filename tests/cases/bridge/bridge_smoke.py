#!/usr/bin/env python3

import argparse
import re
import socket
import struct
import subprocess
import sys
import threading
import time

REG_READ = 0x02
REPLY = 0x80
ID = 0x0000
VERSION = 0x0004
STATUS = 0x000C


class Failure(Exception):
    pass


def control(sock, text, wall_s=30.0):
    sock.settimeout(wall_s)
    sock.send(text.encode())
    try:
        return sock.recv(256).decode()
    except socket.timeout:
        raise Failure(f"no reply to control request '{text}' within {wall_s} s")


def sim_time(sock):
    reply = control(sock, "time")
    match = re.fullmatch(r"time (\d+)", reply)
    if not match:
        raise Failure(f"control 'time' answered '{reply}'")
    return int(match.group(1))


def read_register(data, clock, address, tag, timeout_ps=200_000_000):
    """One REG_READ; None when no reply comes within timeout_ps of simulated time."""
    data.send(struct.pack("<II", (tag << 16) | REG_READ, address))
    deadline = sim_time(clock) + timeout_ps
    data.settimeout(0.01)
    while True:
        try:
            words = struct.unpack(f"<{len(reply) // 4}I", reply) if (reply := data.recv(2048)) else ()
        except socket.timeout:
            if sim_time(clock) > deadline:
                return None
            continue
        if len(words) == 4 and words[0] == (tag << 16) | REPLY | REG_READ and words[1] == address:
            if words[3] != 0:
                raise Failure(f"REG_READ of 0x{address:04x} gave status {words[3]}")
            return words[2]
        raise Failure(f"unexpected reply {' '.join(f'{w:08x}' for w in words)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--port", type=int, default=31100)
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect-id", type=lambda text: int(text, 0), default=0x5A770001)
    parser.add_argument("--wall-s", type=float, default=300.0)
    parser.add_argument("--plant-checksum", choices=["udp", "ip"])
    arguments = parser.parse_args()

    command = [arguments.binary, "+test=bridge", f"+bridge_port={arguments.port}",
               f"+bridge_wall_s={int(arguments.wall_s)}"]
    if arguments.plant_checksum:
        command.append(f"+bridge_plant_checksum={arguments.plant_checksum}")
    log = open(arguments.log, "w")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    ready = threading.Event()

    def pump():
        for line in process.stdout:
            log.write(line)
            log.flush()
            lines.append(line.rstrip("\n"))
            if line.startswith(f"BRIDGE READY {arguments.port}"):
                ready.set()

    reader = threading.Thread(target=pump, daemon=True)
    reader.start()

    try:
        if not ready.wait(arguments.wall_s):
            raise Failure(f"no BRIDGE READY within {arguments.wall_s} s")
        data = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        data.connect(("127.0.0.1", arguments.port))
        clock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        clock.connect(("127.0.0.1", arguments.port + 1))

        # simulated time moves on while nobody sends
        first = sim_time(clock)
        time.sleep(0.5)
        second = sim_time(clock)
        if not first < second:
            raise Failure(f"simulated time did not advance: {first} then {second} ps")
        print(f"bridge-smoke: time {first} ps, {second} ps after 0.5 s of wall time")

        # the first frame built carries the planted checksum: the device drops it, and the bridge's
        # own check must report it
        if arguments.plant_checksum and read_register(data, clock, ID, 9) is not None:
            raise Failure(f"a request with a planted {arguments.plant_checksum} checksum was answered")

        reply = control(clock, "bogus")
        if reply != "error":
            raise Failure(f"unknown control request answered '{reply}'")

        # a dropped request gets no reply, the same request under a new tag does
        if control(clock, "drop_next 1") != "ok":
            raise Failure("drop_next not acknowledged")
        value = read_register(data, clock, ID, 1)
        if value is not None:
            raise Failure("request dropped on command was answered")
        value = read_register(data, clock, ID, 2)
        if value is None:
            raise Failure("no reply to REG_READ of ID")
        if value != arguments.expect_id:
            raise Failure(f"ID reads 0x{value:08x}, expected 0x{arguments.expect_id:08x}")
        version = read_register(data, clock, VERSION, 3)
        print(f"bridge-smoke: ID 0x{value:08x}, VERSION 0x{version:08x}")

        if control(clock, "finish") != "ok":
            raise Failure("finish not acknowledged")
        process.wait(timeout=arguments.wall_s)
        reader.join(timeout=10)
        built = next((int(m.group(1)) for l in lines for m in [re.search(r"bridge: (\d+) frames built, each with", l)] if m), 0)
        if built != (3 if arguments.plant_checksum else 2):
            raise Failure(f"{built} frames built and checked, one for each datagram not dropped on command")
        if arguments.plant_checksum:
            verdict = next((l for l in lines if l.startswith("FAIL bridge")), "")
            wanted = "UDP checksum" if arguments.plant_checksum == "udp" else "IPv4 header checksum"
            if "PASS bridge" in lines or not re.search(rf"1 errors, first: bridge: frame 1 .*{wanted} [0-9a-f]{{4}} wrong",
                                                       verdict):
                raise Failure(f"the planted {wanted} fault was not caught alone: '{verdict}'")
            print(f"PASS bridge-smoke: the planted {wanted} fault is caught ({verdict})")
            return 0
        if process.returncode != 0:
            raise Failure(f"testbench exit status {process.returncode}")
        if "PASS bridge" not in lines:
            raise Failure("no PASS line: " + next((l for l in lines if l.startswith("FAIL")), lines[-1] if lines else ""))
        rates = [l for l in lines if l.startswith("RATE")]
        if not any(l.startswith("RATE keys per second at the engines") for l in rates):
            raise Failure("no RATE lines at finish")
    except Failure as failure:
        print(f"FAIL bridge-smoke: {failure}")
        return 1
    finally:
        if process.poll() is None:
            process.kill()
            process.wait()
        log.close()
    print("PASS bridge-smoke")
    return 0


if __name__ == "__main__":
    sys.exit(main())
