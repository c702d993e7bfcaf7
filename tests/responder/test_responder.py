# =============================================================================
#  test_responder.py : target responder over its front-end and control sockets
# =============================================================================

import os
import pathlib
import shutil
import socket
import struct
import subprocess
import tempfile
import time

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
RESPONDER = pathlib.Path(os.environ.get("DCI_RESPONDER",
                                        REPOSITORY / "build" / "responder" / "dci_responder"))
TIMEOUT = 5.0

ETHERTYPE = 0x88B5
CONNECT, DATA, HALT = 0x01, 0x02, 0x03
CONNECT_ACK, ACK, NAK, HALT_ACK = 0x81, 0x82, 0x83, 0x84
FIRST, LAST, RESENT = 0x1, 0x2, 0x4

FRAME_MESSAGE = 0x10
ANSWERS_MESSAGE = 0x90

DESTINATION_PREFIX = bytes.fromhex("02000001")
SOURCE = bytes.fromhex("020000000000")

# -----------------------------------------------------------------------------
#  Frames
# -----------------------------------------------------------------------------

def destination_of(key):
    return DESTINATION_PREFIX + struct.pack(">H", key >> 16)


def source_of(port):
    return SOURCE[:5] + bytes([SOURCE[5] + port])


def transport_frame(kind, key, binding, port=0, context=5, generation=1, sequence=0, tag=0x0011,
                    remote=0, payload=b"", flags=0, request_length=None, ethertype=ETHERTYPE):
    if request_length is None:
        request_length = len(payload)
    header = struct.pack(">BBHB3sIHHIII4x", kind, flags, context, generation,
                         sequence.to_bytes(3, "big"), key, tag, len(payload), remote, binding,
                         request_length)
    assert len(header) == 32
    frame = destination_of(key) + source_of(port) + struct.pack(">H", ethertype) + header + payload
    return frame + bytes(max(0, 60 - len(frame)))


class Answer:
    def __init__(self, delay, frame):
        assert len(frame) >= 46, f"answer of {len(frame)} bytes"
        self.delay = delay
        self.frame = frame
        self.destination = frame[0:6]
        self.source = frame[6:12]
        self.ethertype, = struct.unpack(">H", frame[12:14])
        (self.kind, self.flags, self.context, self.generation, sequence, self.key, self.tag,
         self.fragment_length, self.remote, self.binding, self.request_length) = \
            struct.unpack(">BBHB3sIHHIII4x", frame[14:46])
        self.sequence = int.from_bytes(sequence, "big")

    def __repr__(self):
        return (f"Answer(kind=0x{self.kind:02x}, sequence={self.sequence}, key=0x{self.key:08x}, "
                f"binding={self.binding}, delay={self.delay})")

# -----------------------------------------------------------------------------
#  Sockets
# -----------------------------------------------------------------------------

def receive_exactly(connection, size):
    data = b""
    while len(data) < size:
        chunk = connection.recv(size - len(data))
        if not chunk:
            raise ConnectionError(f"socket closed after {len(data)} of {size} bytes")
        data += chunk
    return data


class Responder:
    def __init__(self, folder):
        self.front_path = str(folder / "front")
        self.control_path = str(folder / "control")
        if not RESPONDER.is_file():
            pytest.fail(f"responder binary {RESPONDER} is missing (make responder)")
        self.process = subprocess.Popen([str(RESPONDER), "--cosim", self.front_path,
                                         "--control", self.control_path],
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        self.front = self.connect(self.front_path)
        self.control = self.connect(self.control_path)
        self.control_lines = b""
        self.time = 1_000_000

    def connect(self, path):
        deadline = time.monotonic() + TIMEOUT
        while True:
            if self.process.poll() is not None:
                output = self.process.stdout.read().decode(errors="replace")
                pytest.fail(f"responder ended with {self.process.returncode}: {output}")
            try:
                connection = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                connection.settimeout(TIMEOUT)
                connection.connect(path)
                return connection
            except OSError:
                connection.close()
                if time.monotonic() > deadline:
                    pytest.fail(f"responder socket {path} did not open in {TIMEOUT} s")
                time.sleep(0.02)

    def send_message(self, code, payload):
        self.front.sendall(struct.pack("<IB", 1 + len(payload), code) + payload)

    def receive_message(self):
        length, code = struct.unpack("<IB", receive_exactly(self.front, 5))
        assert length >= 1
        return code, receive_exactly(self.front, length - 1)

    def frame(self, frame, port=0):
        self.time += 10_000_000
        self.send_message(FRAME_MESSAGE, struct.pack("<BQ", port, self.time) + frame)
        code, payload = self.receive_message()
        assert code == ANSWERS_MESSAGE, f"answer code 0x{code:02x}"
        count, = struct.unpack("<I", payload[:4])
        answers = []
        offset = 4
        for _ in range(count):
            delay, length = struct.unpack("<QH", payload[offset:offset + 10])
            offset += 10
            answers.append(Answer(delay, payload[offset:offset + length]))
            assert len(answers[-1].frame) == length
            offset += length
        assert offset == len(payload), "ANSWERS length does not fit its answers"
        return answers

    def send(self, kind, key, binding, port=0, **fields):
        return self.frame(transport_frame(kind, key, binding, port=port, **fields), port=port)

    def command(self, line):
        self.control.sendall(line.encode() + b"\n")
        while b"\n" not in self.control_lines:
            chunk = self.control.recv(65536)
            if not chunk:
                raise ConnectionError(f"control socket closed after '{line}'")
            self.control_lines += chunk
        answer, self.control_lines = self.control_lines.split(b"\n", 1)
        return answer.decode().rstrip("\r")

    def ok(self, line):
        answer = self.command(line)
        assert answer.split(" ", 1)[0] == "ok", f"'{line}' answered '{answer}'"
        return answer[2:].strip()

    def pairs(self, line):
        values = {}
        for item in self.ok(line).split():
            name, value = item.split("=", 1)
            values[name] = int(value, 0)
        return values

    def counters(self, port=None):
        return self.pairs("counters" if port is None else f"counters {port}")

    def key_count(self):
        answer = self.ok("keys").split()
        assert len(answer) == 1, answer
        return int(answer[0].split("=")[-1], 0)

    def key(self, key):
        return self.pairs(f"key 0x{key:08x}")

    def read(self, node, address, length):
        text = "".join(self.ok(f"read 0x{node:x} 0x{address:x} {length}").split())
        assert len(text) == 2 * length, f"read of {length} bytes gave '{text}'"
        return [None if text[index:index + 2].lower() == "xx" else int(text[index:index + 2], 16)
                for index in range(0, len(text), 2)]

    def close(self):
        try:
            self.command("quit")
        except OSError:
            pass
        for connection in (self.front, self.control):
            connection.close()
        try:
            self.process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()


@pytest.fixture
def responder():
    folder = pathlib.Path(tempfile.mkdtemp(prefix="dci_responder_"))
    target = None
    try:
        target = Responder(folder)
        yield target
    finally:
        if target is not None:
            target.close()
        shutil.rmtree(folder, ignore_errors=True)


def pattern(length, seed):
    return bytes((seed + 7 * index) & 0xFF for index in range(length))


def connected(responder, key, binding, port=0, **fields):
    answers = responder.send(CONNECT, key, binding, port=port, **fields)
    assert [answer.kind for answer in answers] == [CONNECT_ACK], answers
    return answers[0]


KEY = 0x00420007
NODE = 0x0042

# -----------------------------------------------------------------------------
#  Connect, data and halt
# -----------------------------------------------------------------------------

def test_connect_answered_by_connect_ack(responder):
    answers = responder.send(CONNECT, KEY, 987, port=2, context=0x117, generation=0xA5, tag=0xBEEF)
    assert len(answers) == 1
    answer = answers[0]
    assert answer.ethertype == ETHERTYPE
    assert answer.kind == CONNECT_ACK
    assert (answer.context, answer.generation, answer.key, answer.tag, answer.binding) == \
        (0x117, 0xA5, KEY, 0xBEEF, 987)
    assert answer.delay == 0
    assert responder.key(KEY) == {"binding": 987, "expected": 0, "bytes": 0, "port": 2}


def test_answer_addresses_swapped(responder):
    frame = transport_frame(CONNECT, KEY, 3, port=1)
    answer, = responder.frame(frame, port=1)
    assert answer.destination == frame[6:12] == source_of(1)
    assert answer.source == frame[0:6] == destination_of(KEY)

    data = transport_frame(DATA, KEY, 3, port=1, payload=b"\x55" * 16, flags=FIRST | LAST)
    answer, = responder.frame(data, port=1)
    assert answer.destination == data[6:12]
    assert answer.source == data[0:6]


def test_data_in_sequence_acknowledged_cumulatively(responder):
    connected(responder, KEY, 40, context=9, generation=3, tag=0x0021)
    payload = pattern(2500, 1)
    fragments = [(0, payload[:1024], FIRST), (1, payload[1024:2048], 0), (2, payload[2048:], LAST)]
    for sequence, fragment, flags in fragments:
        answers = responder.send(DATA, KEY, 40, context=9, generation=3, tag=0x0021,
                                 sequence=sequence, remote=0x1000 + 1024 * sequence,
                                 payload=fragment, flags=flags, request_length=2500)
        assert len(answers) == 1, answers
        answer = answers[0]
        assert answer.kind == ACK
        assert answer.sequence == sequence + 1
        assert (answer.context, answer.generation, answer.key, answer.tag, answer.binding) == \
            (9, 3, KEY, 0x0021, 40)
    state = responder.key(KEY)
    assert state["expected"] == 3
    assert state["bytes"] == 2500


def test_data_written_to_memory_image_of_node(responder):
    connected(responder, KEY, 1)
    payload = pattern(100, 9)
    answer, = responder.send(DATA, KEY, 1, remote=0x00002000, payload=payload, flags=FIRST | LAST)
    assert answer.kind == ACK
    image = responder.read(NODE, 0x00001FFC, 108)
    assert image[:4] == [None] * 4
    assert bytes(image[4:104]) == payload
    assert image[104:] == [None] * 4
    assert responder.read(NODE + 1, 0x00002000, 4) == [None] * 4
    assert responder.counters()["bytes"] == 100


def test_data_ahead_of_sequence_answered_by_nak_and_not_written(responder):
    connected(responder, KEY, 8)
    answers = responder.send(DATA, KEY, 8, sequence=1, remote=0x400, payload=pattern(64, 2))
    assert [(answer.kind, answer.sequence) for answer in answers] == [(NAK, 0)]
    assert answers[0].binding == 8 and answers[0].key == KEY
    assert responder.read(NODE, 0x400, 64) == [None] * 64
    assert responder.key(KEY)["expected"] == 0
    counters = responder.counters()
    assert counters["nak"] == 1 and counters["ack"] == 0 and counters["bytes"] == 0


def test_data_behind_sequence_answered_by_nak(responder):
    connected(responder, KEY, 8)
    responder.send(DATA, KEY, 8, sequence=0, remote=0x000, payload=pattern(32, 1))
    responder.send(DATA, KEY, 8, sequence=1, remote=0x400, payload=pattern(32, 2))
    answers = responder.send(DATA, KEY, 8, sequence=0, remote=0x000, payload=pattern(32, 3),
                             flags=RESENT)
    assert [(answer.kind, answer.sequence) for answer in answers] == [(NAK, 2)]
    assert bytes(responder.read(NODE, 0x000, 32)) == pattern(32, 1)


def test_halt_answered_by_halt_ack(responder):
    connected(responder, KEY, 12, context=4, generation=7)
    answers = responder.send(HALT, KEY, 12, context=4, generation=7, sequence=5, tag=0x0033)
    assert len(answers) == 1
    answer = answers[0]
    assert answer.kind == HALT_ACK
    assert (answer.context, answer.generation, answer.key, answer.tag, answer.binding) == \
        (4, 7, KEY, 0x0033, 12)
    assert responder.counters()["halt_ack"] == 1


def test_halt_of_unknown_key_answered(responder):
    answers = responder.send(HALT, 0x00990001, 77)
    assert [answer.kind for answer in answers] == [HALT_ACK]
    assert answers[0].binding == 77

# -----------------------------------------------------------------------------
#  Binding numbers
# -----------------------------------------------------------------------------

def test_halt_of_older_binding_answered_and_changes_nothing(responder):
    connected(responder, KEY, 30, port=1)
    responder.send(DATA, KEY, 30, port=1, payload=pattern(16, 1))
    before = responder.key(KEY)
    answers = responder.send(HALT, KEY, 29, port=0, context=2, generation=9)
    assert [answer.kind for answer in answers] == [HALT_ACK]
    assert (answers[0].binding, answers[0].context, answers[0].generation) == (29, 2, 9)
    assert responder.key(KEY) == before
    assert responder.counters()["stale"] == 0
    answer, = responder.send(DATA, KEY, 30, port=1, sequence=1, remote=16, payload=pattern(16, 2))
    assert (answer.kind, answer.sequence) == (ACK, 2)


def test_older_binding_dropped_and_counted_stale(responder):
    connected(responder, KEY, 500)
    assert responder.send(CONNECT, KEY, 499) == []
    assert responder.send(DATA, KEY, 499, remote=0x800, payload=pattern(32, 4)) == []
    assert responder.read(NODE, 0x800, 32) == [None] * 32
    counters = responder.counters()
    assert counters["stale"] == 2
    assert counters["connect_ack"] == 1 and counters["ack"] == 0 and counters["nak"] == 0
    assert responder.key(KEY)["binding"] == 500


def test_same_binding_accepted(responder):
    connected(responder, KEY, 500)
    connected(responder, KEY, 500)
    assert responder.counters()["stale"] == 0


def test_newer_binding_on_another_port_then_old_binding_stale(responder):
    connected(responder, KEY, 70, port=0)
    answer, = responder.send(DATA, KEY, 70, port=0, remote=0x100, payload=pattern(64, 1))
    assert answer.kind == ACK

    connected(responder, KEY, 71, port=2, context=8)
    assert responder.key(KEY)["port"] == 2
    assert responder.key(KEY)["binding"] == 71
    assert responder.key(KEY)["expected"] == 0

    assert responder.send(DATA, KEY, 70, port=0, sequence=1, remote=0x100,
                          payload=pattern(64, 2)) == []
    assert responder.send(CONNECT, KEY, 70, port=0) == []
    assert bytes(responder.read(NODE, 0x100, 64)) == pattern(64, 1)
    assert responder.counters(0)["stale"] == 2
    assert responder.counters(2)["stale"] == 0

    answer, = responder.send(DATA, KEY, 71, port=2, context=8, remote=0x200, payload=pattern(64, 3))
    assert (answer.kind, answer.sequence, answer.binding) == (ACK, 1, 71)


def test_binding_wrap_zero_newer_than_all_ones(responder):
    connected(responder, KEY, 0xFFFFFFFF)
    connected(responder, KEY, 0x00000000, port=1)
    assert responder.key(KEY)["binding"] == 0
    assert responder.send(DATA, KEY, 0xFFFFFFFF, payload=pattern(16, 1)) == []
    assert responder.counters()["stale"] == 1
    answer, = responder.send(DATA, KEY, 0x00000000, port=1, payload=pattern(16, 2))
    assert answer.kind == ACK


SERIAL_CASES = [
    (0x80000002, 0x00000001, True),
    (0x80000001, 0x00000001, False),
    (0x80000000, 0x00000001, False),
    (0xFFFFFFF0, 0x00000005, True),
    (0x00000005, 0xFFFFFFF0, False),
    (0x7FFFFFFF, 0x80000000, True),
    (0x00000000, 0x7FFFFFFF, True),
    (0x00000000, 0x80000000, False),
    (0x00000010, 0x0000000F, False),
    (0x00000010, 0x00000011, True),
]


@pytest.mark.parametrize("newest, binding, newer", SERIAL_CASES,
                         ids=[f"{newest:08x}_{binding:08x}" for newest, binding, _ in SERIAL_CASES])
def test_binding_compared_by_signed_difference(responder, newest, binding, newer):
    connected(responder, KEY, newest)
    answers = responder.send(CONNECT, KEY, binding, port=3)
    if newer:
        assert [answer.kind for answer in answers] == [CONNECT_ACK]
        assert responder.key(KEY)["binding"] == binding
        assert responder.counters()["stale"] == 0
    else:
        assert answers == []
        assert responder.key(KEY)["binding"] == newest
        assert responder.counters()["stale"] == 1


def test_forget_accepts_binding_0_after_987(responder):
    connected(responder, KEY, 987)
    responder.send(DATA, KEY, 987, remote=0x40, payload=pattern(16, 5))
    assert responder.send(CONNECT, KEY, 0) == []
    before = responder.counters()
    assert responder.key_count() == 1

    responder.ok("forget")
    assert responder.key_count() == 0
    assert responder.ok(f"key 0x{KEY:08x}").split()[0] == "unknown"
    assert responder.counters() == before
    assert bytes(responder.read(NODE, 0x40, 16)) == pattern(16, 5)

    connected(responder, KEY, 0)
    answer, = responder.send(DATA, KEY, 0, remote=0x40, payload=pattern(16, 6))
    assert (answer.kind, answer.sequence) == (ACK, 1)
    assert bytes(responder.read(NODE, 0x40, 16)) == pattern(16, 6)


def test_duplicate_delivery_after_migration_counted(responder):
    payload = pattern(1024, 3)
    connected(responder, KEY, 20, port=1)
    answer, = responder.send(DATA, KEY, 20, port=1, remote=0x3000, payload=payload,
                             flags=FIRST | LAST)
    assert answer.kind == ACK
    assert responder.counters()["duplicate"] == 0

    connected(responder, KEY, 21, port=3, context=11)
    answer, = responder.send(DATA, KEY, 21, port=3, context=11, remote=0x3000, payload=payload,
                             flags=FIRST | LAST | RESENT)
    assert (answer.kind, answer.sequence) == (ACK, 1)
    assert bytes(responder.read(NODE, 0x3000, 1024)) == payload
    assert responder.counters()["duplicate"] == 1
    assert responder.counters(3)["duplicate"] == 1

# -----------------------------------------------------------------------------
#  Rules
# -----------------------------------------------------------------------------

def test_rule_drop_takes_next_frames_of_type(responder):
    responder.ok("rule 0 drop DATA 1")
    connected(responder, KEY, 5)
    assert responder.send(DATA, KEY, 5, remote=0x80, payload=pattern(32, 1)) == []
    assert responder.read(NODE, 0x80, 32) == [None] * 32
    assert responder.key(KEY)["expected"] == 0
    assert responder.counters(0)["dropped"] == 1
    answer, = responder.send(DATA, KEY, 5, remote=0x80, payload=pattern(32, 1), flags=RESENT)
    assert (answer.kind, answer.sequence) == (ACK, 1)
    assert bytes(responder.read(NODE, 0x80, 32)) == pattern(32, 1)


def test_rule_applies_to_its_port_only(responder):
    responder.ok("rule 1 drop ANY 2")
    connected(responder, KEY, 5, port=0)
    assert responder.send(CONNECT, 0x00430001, 6, port=1) == []
    assert responder.send(HALT, 0x00430001, 6, port=1) == []
    answers = responder.send(HALT, 0x00430001, 6, port=1)
    assert [answer.kind for answer in answers] == [HALT_ACK]
    assert responder.counters(1)["dropped"] == 2
    assert responder.counters(0)["dropped"] == 0


def test_rule_nak_refuses_in_sequence_data(responder):
    responder.ok("rule 2 nak DATA 1")
    connected(responder, KEY, 6, port=2)
    answers = responder.send(DATA, KEY, 6, port=2, remote=0x80, payload=pattern(32, 1))
    assert [(answer.kind, answer.sequence) for answer in answers] == [(NAK, 0)]
    assert responder.read(NODE, 0x80, 32) == [None] * 32
    answer, = responder.send(DATA, KEY, 6, port=2, remote=0x80, payload=pattern(32, 1),
                             flags=RESENT)
    assert (answer.kind, answer.sequence) == (ACK, 1)


def test_rule_delay_adds_to_next_answers(responder):
    responder.ok("rule 3 delay:2500 ANY 2")
    first, = responder.send(CONNECT, KEY, 9, port=3)
    second, = responder.send(DATA, KEY, 9, port=3, payload=pattern(16, 1))
    third, = responder.send(HALT, KEY, 9, port=3, sequence=1)
    assert (first.delay, second.delay, third.delay) == (2_500_000, 2_500_000, 0)
    assert (first.kind, second.kind, third.kind) == (CONNECT_ACK, ACK, HALT_ACK)
    assert responder.counters(3)["delayed"] == 2


def test_rule_type_other_than_frame_not_applied(responder):
    responder.ok("rule 0 drop HALT 1")
    connected(responder, KEY, 3)
    answer, = responder.send(DATA, KEY, 3, payload=pattern(16, 1))
    assert answer.kind == ACK
    assert responder.send(HALT, KEY, 3, sequence=1) == []
    assert responder.counters()["dropped"] == 1


def test_setting_on_all_ports(responder):
    responder.ok("set all delay 40")
    for port in range(4):
        answer, = responder.send(HALT, KEY, 1, port=port)
        assert answer.delay == 40_000


def test_setting_delay_adds_to_every_answer(responder):
    responder.ok("set 1 delay 300")
    connected(responder, 0x00600000, 1, port=0)
    for sequence in range(3):
        answer, = responder.send(HALT, KEY, 2, port=1, sequence=sequence)
        assert answer.delay == 300_000
    answer, = responder.send(HALT, KEY, 2, port=0)
    assert answer.delay == 0


def halt_pattern(responder, port, frames):
    return [len(responder.send(HALT, KEY, 1, port=port, sequence=index)) for index in range(frames)]


def test_rate_drop_repeats_with_seed(responder):
    responder.ok("set 0 seed 7")
    responder.ok("set 0 drop 500000")
    first = halt_pattern(responder, 0, 400)
    dropped = first.count(0)
    assert 120 <= dropped <= 280, dropped
    assert responder.counters(0)["dropped"] == dropped
    assert responder.counters(0)["halt_ack"] == 400 - dropped

    responder.ok("set 0 seed 7")
    assert halt_pattern(responder, 0, 400) == first

    responder.ok("set 0 seed 8")
    assert halt_pattern(responder, 0, 400) != first


def test_rate_drop_limits(responder):
    responder.ok("set 1 seed 1")
    responder.ok("set 1 drop 1000000")
    assert halt_pattern(responder, 1, 50) == [0] * 50
    responder.ok("set 1 drop 0")
    assert halt_pattern(responder, 1, 50) == [1] * 50


def nak_pattern(responder, binding, frames):
    connected(responder, KEY, binding, port=2)
    naks = []
    expected = 0
    for _ in range(frames):
        answer, = responder.send(DATA, KEY, binding, port=2, sequence=expected,
                                 remote=expected * 16, payload=pattern(16, expected))
        naks.append(answer.kind == NAK)
        assert answer.sequence == expected + (answer.kind == ACK)
        expected = answer.sequence
    assert responder.key(KEY)["expected"] == expected
    return naks


def test_rate_nak_repeats_with_seed(responder):
    responder.ok("set 2 seed 99")
    responder.ok("set 2 nak 250000")
    first = nak_pattern(responder, 1, 300)
    assert 40 <= first.count(True) <= 110, first.count(True)
    assert responder.counters(2)["nak"] == first.count(True)

    responder.ok("forget")
    responder.ok("set 2 seed 99")
    assert nak_pattern(responder, 1, 300) == first


def test_rate_nak_not_applied_to_connect_or_halt(responder):
    responder.ok("set 0 seed 3")
    responder.ok("set 0 nak 1000000")
    connected(responder, KEY, 1)
    answer, = responder.send(DATA, KEY, 1, payload=pattern(16, 1))
    assert (answer.kind, answer.sequence) == (NAK, 0)
    answer, = responder.send(HALT, KEY, 1)
    assert answer.kind == HALT_ACK


def test_clear_rules_removes_rules_rates_and_delays(responder):
    responder.ok("rule 0 drop ANY 100")
    responder.ok("set 0 drop 1000000")
    responder.ok("set 0 delay 500")
    responder.ok("clear-rules")
    answer, = responder.send(HALT, KEY, 1)
    assert answer.delay == 0
    assert responder.counters()["dropped"] == 0

# -----------------------------------------------------------------------------
#  Counters and control
# -----------------------------------------------------------------------------

COUNTER_NAMES = {"connect", "data", "halt", "connect_ack", "ack", "nak", "halt_ack", "stale",
                 "dropped", "delayed", "duplicate", "bytes", "unknown"}


def test_counters_per_port(responder):
    for port in range(4):
        key = 0x00700000 | port
        connected(responder, key, 1, port=port)
        for sequence in range(port):
            responder.send(DATA, key, 1, port=port, sequence=sequence, remote=64 * sequence,
                           payload=pattern(40, sequence))
        responder.send(HALT, key, 1, port=port, sequence=port)
    for port in range(4):
        counters = responder.counters(port)
        assert COUNTER_NAMES <= set(counters)
        assert (counters["connect"], counters["connect_ack"]) == (1, 1)
        assert (counters["data"], counters["ack"], counters["bytes"]) == (port, port, 40 * port)
        assert (counters["halt"], counters["halt_ack"]) == (1, 1)
    total = responder.counters()
    assert COUNTER_NAMES <= set(total)
    assert (total["connect"], total["data"], total["ack"], total["bytes"], total["halt"]) == \
        (4, 6, 6, 240, 4)
    assert responder.counters("all") == total


def test_reset_counters(responder):
    connected(responder, KEY, 1)
    responder.ok("reset-counters")
    assert all(value == 0 for value in responder.counters().values())
    assert responder.key(KEY)["binding"] == 1


def test_clear_memory(responder):
    connected(responder, KEY, 1)
    responder.send(DATA, KEY, 1, remote=0x10, payload=pattern(16, 1))
    responder.ok("clear-memory")
    assert responder.read(NODE, 0x10, 16) == [None] * 16
    assert responder.key(KEY)["expected"] == 1


def test_wrong_ethertype_counted_unknown(responder):
    frame = transport_frame(CONNECT, KEY, 1, ethertype=0x0800)
    assert responder.frame(frame) == []
    assert responder.counters(0)["unknown"] == 1
    assert responder.counters(0)["connect"] == 0
    assert responder.key_count() == 0


@pytest.mark.parametrize("length", [0, 13, 14, 30, 45])
def test_short_frame_counted_unknown(responder, length):
    frame = transport_frame(CONNECT, KEY, 1)[:length]
    assert responder.frame(frame, port=1) == []
    assert responder.counters(1)["unknown"] == 1
    assert responder.key_count() == 0


@pytest.mark.parametrize("kind", [0x00, 0x04, 0x7F, CONNECT_ACK, ACK, NAK, HALT_ACK, 0xFF])
def test_unknown_frame_type_counted_unknown(responder, kind):
    assert responder.send(kind, KEY, 1, port=3) == []
    assert responder.counters(3)["unknown"] == 1


def test_control_error_answer(responder):
    for line in ("frobnicate", "rule 4 drop DATA 1", "rule 0 explode DATA 1", "set 0 colour 3",
                 "counters 9"):
        answer = responder.command(line)
        assert answer.split(" ", 1)[0] == "error" and len(answer.split()) > 1, (line, answer)
    responder.ok("keys")


def closed_by_responder(responder):
    responder.front.settimeout(TIMEOUT)
    while responder.front.recv(4096):
        pass
    return True


def test_front_end_unknown_code_ends_connection(responder):
    responder.send_message(0x55, b"\x00\x01")
    assert closed_by_responder(responder)


def test_front_end_frame_without_time_ends_connection(responder):
    responder.send_message(FRAME_MESSAGE, b"\x00\x01\x02")
    assert closed_by_responder(responder)


def test_one_answers_message_per_frame(responder):
    for kind in (CONNECT, DATA, HALT, NAK):
        responder.send(kind, KEY, 1)
        responder.front.settimeout(0.2)
        with pytest.raises(TimeoutError):
            responder.front.recv(1)
        responder.front.settimeout(TIMEOUT)


def test_quit_ends_responder(responder):
    assert responder.command("quit").split(" ", 1)[0] == "ok"
    assert responder.process.wait(timeout=TIMEOUT) is not None
