#!/usr/bin/env python3
# =============================================================================
#  harness_check.py : socket protocol check of the co-simulation harness
# =============================================================================
"""Drives build/cosim/dci_cosim through its socket with raw messages, without
the host library and without a responder, and checks each answer.

--bad expects a wrong ID value, so the check must report a failure."""

import argparse
import os
import socket
import struct
import sys

from processes import ROOT, Bench

WRITE, RUN, READ, PHY, STATUS, PIN, QUIT = 1, 2, 3, 4, 5, 6, 7
STATUS_REPLY, WORDS_REPLY, ERROR_REPLY = 0x81, 0x83, 0xFF
STOP_UPSTREAM, STOP_SESSION = 1, 2
US = 1_000_000

REGISTER_READ_ID = 0x2000_0000
ID_VALUE = 0x0DC1_0001


class Client:
    def __init__(self, path):
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.socket.connect(path)

    def receive(self, size):
        data = b""
        while len(data) < size:
            chunk = self.socket.recv(size - len(data))
            if not chunk:
                return None
            data += chunk
        return data

    def message(self, code, payload=b""):
        self.socket.sendall(struct.pack("<IB", len(payload) + 1, code) + payload)
        header = self.receive(5)
        if header is None:
            return None, None
        length, reply = struct.unpack("<IB", header)
        return reply, self.receive(length - 1)

    def status(self, code=STATUS, payload=b""):
        reply, body = self.message(code, payload)
        if reply != STATUS_REPLY or len(body) != 40:
            return None
        return struct.unpack("<QIIIIIIII", body)

    def run(self, picoseconds, mask=0):
        return self.status(RUN, struct.pack("<QI", picoseconds, mask))

    def write(self, *words):
        return self.status(WRITE, struct.pack(f"<{len(words)}I", *words))

    def read(self, most):
        reply, body = self.message(READ, struct.pack("<I", most))
        if reply != WORDS_REPLY:
            return None
        return list(struct.unpack(f"<{len(body) // 4}I", body))

    def closed(self):
        return self.socket.recv(1) == b""

    def close(self):
        self.socket.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--log", default=os.path.join(ROOT, "build", "cosim_tests", "harness_check"))
    arguments = parser.parse_args()
    expected_id = ID_VALUE + 1 if arguments.bad else ID_VALUE

    failures = []
    passed = 0

    def check(condition, text):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failures.append(text)
            print(f"FAILED: {text}")

    with Bench(arguments.log, responder=False) as bench:
        client = Client(bench.socket)

        # power-up
        status = client.status()
        check(status is not None and status[0] == 0 and status[1] == 0 and status[2] == 1,
              f"status at start {status}")
        status = client.run(100 * US, STOP_SESSION)
        check(status is not None and status[1] == 1 and status[2] == 0 and 2 * US < status[0] < 100 * US,
              f"session 1 within 100 us: {status}")

        # a register read through the bridge chip
        check(client.write(REGISTER_READ_ID) is not None, "WRITE answered by STATUS")
        status = client.run(100 * US, STOP_UPSTREAM)
        check(status is not None and status[3] >= 1, f"RUN stops at the first upstream word: {status}")
        status = client.run(2 * US)
        words = client.read(16)
        check(words == [0x1000_0000, expected_id], f"ID read back as {words}")
        check(client.read(0) == [], "READ of no word")
        status = client.status()
        check(status is not None and status[3] == 0 and status[4] == 0, f"both FIFOs empty: {status}")

        # words held while the chip is in reset enter after the next rise
        check(client.status(PIN, struct.pack("<BI", 0, 0)) is not None, "reset pin low")
        status = client.run(5 * US, STOP_SESSION)
        check(status is not None and status[2] == 1, f"usb_reset_n low after the reset pin: {status}")
        client.write(REGISTER_READ_ID)
        status = client.status()
        check(status is not None and status[4] == 1, f"one word held: {status}")
        client.status(PIN, struct.pack("<BI", 0, 1))
        status = client.run(100 * US, STOP_SESSION)
        check(status is not None and status[1] == 2 and status[2] == 0, f"session 2: {status}")
        client.run(100 * US, STOP_UPSTREAM)
        client.run(2 * US)
        words = client.read(16)
        check(words == [0x1000_0000, expected_id], f"held read answered as {words}")

        # values out of range are answered by ERROR and the connection stays
        for code, payload, text in ((RUN, struct.pack("<QI", US, 4), "stop mask bit 2"),
                                    (PHY, struct.pack("<BBi", 4, 0, 0), "port 4"),
                                    (PHY, struct.pack("<BBi", 0, 0, 5), "link mode 5"),
                                    (PHY, struct.pack("<BBi", 0, 1, 201), "offset 201 ppm"),
                                    (PHY, struct.pack("<BBi", 0, 2, 0), "PHY control 2"),
                                    (PIN, struct.pack("<BI", 1, 0), "pin 1")):
            reply, _ = client.message(code, payload)
            check(reply == ERROR_REPLY, f"{text} answered by 0x{reply or 0:02x}")
        check(client.status() is not None, "connection open after ERROR")
        check(client.status(PHY, struct.pack("<BBi", 2, 1, -150)) is not None, "offset of -150 ppm accepted")
        held = client.status()

        # an unknown code and a length that does not fit end the connection
        reply, _ = client.message(0x42)
        check(reply == ERROR_REPLY and client.closed(), "unknown code answered by ERROR, then closed")
        client.close()
        client = Client(bench.socket)
        reply, _ = client.message(READ, b"\x01")
        check(reply == ERROR_REPLY and client.closed(), "short READ answered by ERROR, then closed")
        client.close()

        # design time stands still between clients
        client = Client(bench.socket)
        status = client.status()
        check(status is not None and held is not None and status[0] == held[0], "design time kept between clients")
        check(client.status(QUIT) is not None, "QUIT answered by STATUS")
        client.close()

        codes = bench.stop()
        check(codes.get("harness") == 0, f"harness exit code {codes.get('harness')}")
        output = bench.harness_output()
        check("TEST FAILED" not in output, "no model check failed")
        rate = bench.design_rate()
        print(f"harness: {rate} us of design time a wall second")

    print(f"harness_check: {passed} checks passed, {len(failures)} failed")
    print(f"{1 if not failures else 0} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
