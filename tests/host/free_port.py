#!/usr/bin/env python3

import socket
import sys


# ports P with P + 1 also free for UDP on 127.0.0.1, for programs that take their port on the command
# line. The sockets are held until every pair is found, so the pairs differ, but another process can
# still take a port before the program binds it
def free_pairs(count):
    held, ports = [], []
    try:
        for _ in range(200):
            if len(ports) == count:
                return ports
            first = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            first.bind(("127.0.0.1", 0))
            held.append(first)
            port = first.getsockname()[1]
            if port >= 65535:
                continue
            second = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            try:
                second.bind(("127.0.0.1", port + 1))
            except OSError:
                second.close()
                continue
            held.append(second)
            ports.append(port)
        return ports if len(ports) == count else None
    finally:
        for descriptor in held:
            descriptor.close()


if __name__ == "__main__":
    ports = free_pairs(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    if ports is None:
        print("free_port: no free pairs of UDP ports on 127.0.0.1", file=sys.stderr)
        sys.exit(1)
    print(" ".join(map(str, ports)))
