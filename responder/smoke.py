#!/usr/bin/env python3
# ============================================================================
# smoke.py : start-up check of the target responder
# ============================================================================
"""usage: smoke.py DCI_RESPONDER

Starts the responder with its co-simulation and control sockets, sends one
short exchange and checks every answer, the memory image, the key state and
the counters. Exits 1 on the first difference, on a responder that does not
start or does not stop, and on any socket error.
"""

import os
import socket
import struct
import subprocess
import sys
import tempfile
import time

CONNECT, DATA, HALT = 0x01, 0x02, 0x03
CONNECT_ACK, ACK, NAK, HALT_ACK = 0x81, 0x82, 0x83, 0x84

PREFIX = bytes.fromhex("02dc1000")
SOURCE = bytes.fromhex("02dc20000003")
KEY = 0x0007_0001
OLD = 0xFFFF_FFFE
NEW = 0x0000_0001


class SmokeFailure(Exception):
    pass


def frame(kind, binding, sequence, payload=b"", remote=0, tag=0, key=KEY):
    destination = PREFIX + struct.pack(">H", key >> 16)
    header = struct.pack(">BBHB", kind, 0, 0x0105, 0x2A) + sequence.to_bytes(3, "big")
    header += struct.pack(">IHHIIII", key, tag, len(payload), remote, binding, len(payload), 0)
    data = destination + SOURCE + b"\x88\xb5" + header + payload
    return data + bytes(max(0, 60 - len(data)))


def receive_exact(connection, count):
    data = b""
    while len(data) < count:
        chunk = connection.recv(count - len(data))
        if not chunk:
            raise SmokeFailure("responder closed the co-simulation socket")
        data += chunk
    return data


def exchange(connection, port, data):
    message = struct.pack("<BBQ", 0x10, port, 1000) + data
    connection.sendall(struct.pack("<I", len(message)) + message)
    length, = struct.unpack("<I", receive_exact(connection, 4))
    body = receive_exact(connection, length)
    if body[0] != 0x90:
        raise SmokeFailure("answer code 0x%02x, expected ANSWERS" % body[0])
    count, = struct.unpack_from("<I", body, 1)
    answers, offset = [], 5
    for _ in range(count):
        delay, size = struct.unpack_from("<QH", body, offset)
        answers.append((delay, body[offset + 10:offset + 10 + size]))
        offset += 10 + size
    if offset != len(body):
        raise SmokeFailure("ANSWERS of %d bytes holds %d" % (len(body), offset))
    return answers


def expect_answer(answers, sent, kind, sequence, delay=0):
    if len(answers) != 1:
        raise SmokeFailure("%d answers, expected one of type 0x%02x" % (len(answers), kind))
    got_delay, answer = answers[0]
    expected = bytearray(60)
    expected[0:6] = sent[6:12]
    expected[6:12] = sent[0:6]
    expected[12:15] = b"\x88\xb5" + bytes([kind])
    expected[16:19] = sent[16:19]
    expected[19:22] = sequence.to_bytes(3, "big")
    expected[22:28] = sent[22:28]
    expected[34:38] = sent[34:38]
    if answer != bytes(expected) or got_delay != delay:
        raise SmokeFailure("answer %s after %d ps, expected %s after %d ps"
                           % (answer.hex(), got_delay, bytes(expected).hex(), delay))


def expect_none(answers, reason):
    if answers:
        raise SmokeFailure("%s answered with %s" % (reason, answers[0][1].hex()))


def command(control, line):
    control.sendall(line.encode() + b"\n")
    reply = b""
    while not reply.endswith(b"\n"):
        chunk = control.recv(65536)
        if not chunk:
            raise SmokeFailure("responder closed the control socket after %r" % line)
        reply += chunk
    return reply.decode().strip()


def expect_command(control, line, expected):
    reply = command(control, line)
    if reply != expected:
        raise SmokeFailure("%r answered %r, expected %r" % (line, reply, expected))


def connect(path, deadline):
    while True:
        try:
            client = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
            client.settimeout(10)
            client.connect(path)
            return client
        except OSError:
            client.close()
            if time.monotonic() > deadline:
                raise SmokeFailure("no socket at %s" % path)
            time.sleep(0.02)


def run(binary, folder):
    cosim_path = os.path.join(folder, "cosim")
    control_path = os.path.join(folder, "control")
    process = subprocess.Popen([binary, "--cosim", cosim_path, "--control", control_path])
    try:
        deadline = time.monotonic() + 10
        control = connect(control_path, deadline)
        cosim = connect(cosim_path, deadline)
        payload = bytes((7 * index + 3) & 0xFF for index in range(100))

        # first binding, just below the wrap of the binding number
        sent = frame(CONNECT, OLD, 0)
        expect_answer(exchange(cosim, 0, sent), sent, CONNECT_ACK, 0)
        sent = frame(DATA, OLD, 0, payload, remote=0x1000, tag=9)
        expect_answer(exchange(cosim, 0, sent), sent, ACK, 1)
        sent = frame(DATA, OLD, 2, payload, remote=0x1400, tag=9)
        expect_answer(exchange(cosim, 0, sent), sent, NAK, 1)

        # a newer binding across the wrap, on another port
        sent = frame(CONNECT, NEW, 0)
        expect_answer(exchange(cosim, 2, sent), sent, CONNECT_ACK, 0)
        expect_none(exchange(cosim, 0, frame(DATA, OLD, 1, payload, remote=0x1400)), "stale DATA")
        sent = frame(HALT, OLD, 1)
        expect_answer(exchange(cosim, 0, sent), sent, HALT_ACK, 1)
        sent = frame(DATA, NEW, 0, payload, remote=0x1000, tag=9)
        expect_answer(exchange(cosim, 2, sent), sent, ACK, 1)

        # rule and delay setting
        expect_command(control, "rule 2 drop DATA 1", "ok")
        expect_none(exchange(cosim, 2, frame(DATA, NEW, 1, payload[:4], remote=0x1064)), "dropped DATA")
        expect_command(control, "set 2 delay 250", "ok")
        sent = frame(DATA, NEW, 1, payload[:4], remote=0x1064, tag=9)
        expect_answer(exchange(cosim, 2, sent), sent, ACK, 2, delay=250_000)
        expect_command(control, "clear-rules", "ok")
        sent = frame(HALT, NEW, 2)
        expect_answer(exchange(cosim, 2, sent), sent, HALT_ACK, 2)
        expect_none(exchange(cosim, 1, bytes(40)), "short frame")

        # image, key state and counters
        image = "xx" * 2 + (payload + payload[:4]).hex() + "xx" * 2
        expect_command(control, "read 7 0xffe %d" % (len(payload) + 8), "ok " + image)
        expect_command(control, "key 0x70001", "ok binding=1 expected=2 bytes=204 port=2")
        expect_command(control, "counters 0", "ok connect=1 data=3 halt=1 connect_ack=1 ack=1 nak=1 "
                       "halt_ack=1 stale=1 dropped=0 delayed=0 duplicate=0 bytes=100 unknown=0")
        expect_command(control, "counters", "ok connect=2 data=6 halt=2 connect_ack=2 ack=3 nak=1 "
                       "halt_ack=2 stale=1 dropped=1 delayed=1 duplicate=1 bytes=204 unknown=1")
        expect_command(control, "forget", "ok")
        expect_command(control, "keys", "ok 0")
        expect_command(control, "bogus", "error unknown command or wrong word count: bogus")

        expect_command(control, "quit", "ok")
        if process.wait(timeout=10) != 0:
            raise SmokeFailure("responder ended with code %d" % process.returncode)
    finally:
        if process.poll() is None:
            process.kill()
            process.wait()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    binary = sys.argv[1]
    if not os.access(binary, os.X_OK):
        print("responder smoke: FAILED: no program %s" % binary)
        sys.exit(1)
    with tempfile.TemporaryDirectory(prefix="responder_smoke_") as folder:
        try:
            run(binary, folder)
        except (SmokeFailure, OSError, subprocess.TimeoutExpired) as error:
            print("responder smoke: FAILED: %s" % error)
            sys.exit(1)
    print("responder smoke: passed")


if __name__ == "__main__":
    main()
