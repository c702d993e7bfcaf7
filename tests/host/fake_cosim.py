# =============================================================================
#  fake_cosim.py : small co-simulation and responder stand-ins for tests
# =============================================================================

import os
import socket
import struct
import tempfile
import threading
from collections import deque

NANOSECOND = 1000
WORD_TIME  = 10 * NANOSECOND
PULSE_TIME = 1280 * NANOSECOND
TX_DEPTH   = 1024

REGISTER_RESET = {
    0x0000: 0x0DC10001, 0x0002: 0x000000F1, 0x0003: 0x000000FF, 0x0005: 0x0000000A,
    0x0006: 0x00000064, 0x0007: 0x00000004, 0x0008: 0x02000001, 0x0009: 0x00000200,
    0x000A: 0x00000000, 0x0010: 0x003F0000, 0x0011: 0x0000000C,
}
CREDITS       = 0x0004
FREE_CONTEXTS = 0x000D
TRACE_CONTROL = 0x0010
TRACE_STATUS  = 0x0012
TRACE_LOST    = 0x0013
TRACE_WRITTEN = 0x0014
TRACE_PEAK    = 0x0015
DOMAIN_RESET  = 0x0183

# -----------------------------------------------------------------------------
#  Engine stand-in
# -----------------------------------------------------------------------------

class FakeEngine:
    """Decodes the host word stream and answers in whole groups."""

    def __init__(self, server, descriptors=16, contexts=8):
        self.server = server
        self.descriptors = descriptors
        self.contexts = contexts
        self.memory = {}
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.registers[0x0001] = (self.descriptors << 16) | self.contexts
        self.posted = []
        self.released = deque()
        self.stored = 0
        self.upstream = deque()
        self.group_started = False
        self.command = []
        self.trace_records = []
        self.trace_times = []
        self.trace_capturing = False
        self.trace_armed_at = 0
        self.trace_next = 0
        self.trace_written = 0
        self.trace_read_pointer = 0
        self.trace_peak = 0
        self.trace_full = False
        self.trace_group = False
        self.commands_taken = 0

    # upstream groups
    def push(self, words):
        self.upstream.append(list(words))

    def take_upstream_word(self):
        group = self.upstream[0]
        word = group.pop(0)
        server = self.server
        if not self.group_started and word >> 28 == 0x4:
            self.trace_group = True
        elif not self.group_started:
            self.trace_group = False
        if self.trace_group and server.pulse_after_trace_words is not None:
            server.pulse_after_trace_words -= 1
            if server.pulse_after_trace_words < 0:
                server.pulse_after_trace_words = None
                self.group_started = bool(group)
                if not group:
                    self.upstream.popleft()
                server.bridge_pulse()
                return word
        self.group_started = bool(group)
        if not group:
            self.upstream.popleft()
        return word

    def bridge_reset(self):
        # the rest of a group in transfer is lost, whole groups stay
        if self.group_started and self.upstream:
            self.upstream.popleft()
        self.group_started = False
        self.command = []

    # completions
    def tick(self, now):
        server = self.server
        while self.released and self.released[0][0] <= now:
            _, tag, key = self.released.popleft()
            self.stored -= 1
            status = 2 if key in server.fail_keys else 0
            if tag in server.swallow_tags:
                server.swallow_tags.discard(tag)
                continue
            self.push([(0x2 << 28) | (status << 16) | tag])

    # commands
    def needed(self):
        header = self.command[0]
        opcode = header >> 28
        if opcode == 0x1:
            return 2
        if opcode == 0x3:
            return 5
        if opcode == 0x5:
            return 2 + (header & 0xFFFF)
        if opcode == 0x6:
            return 2
        return 1

    def take(self, word, now):
        self.command.append(word)
        if len(self.command) < self.needed():
            return
        command, self.command = self.command, []
        self.commands_taken += 1
        self.execute(command, now)

    def error(self, cause, opcode):
        self.push([(0x5 << 28) | (opcode << 8) | cause])

    def execute(self, command, now):
        header = command[0]
        opcode = header >> 28
        field = header & 0xFFFF
        server = self.server

        if opcode == server.pulse_before_opcode:
            server.pulse_before_opcode = None
            server.bridge_pulse()
        if opcode == 0x0:
            return
        if opcode in (0x1, 0x2) and field > 0x01FF:
            self.error(0x02, opcode)
            return
        if opcode == 0x1:
            self.write_register(field, command[1], now)
        elif opcode == 0x2:
            self.push([(0x1 << 28) | field, self.read_register(field)])
        elif opcode == 0x3:
            key, host, length, remote = command[1:]
            if host % 16 or host >> 27 or not 1 <= length <= 4096:
                self.error(0x04, opcode)
            elif self.stored >= self.descriptors:
                server.rejected += 1
                self.push([(0x2 << 28) | (1 << 16) | field])
            else:
                self.stored += 1
                self.posted.append((field, key))
                server.posts.append((field, key, host, length, remote))
        elif opcode == 0x4:
            for index, (tag, key) in enumerate(self.posted):
                self.released.append((now + server.completion_time + index * 100 * NANOSECOND,
                                      tag, key))
            self.posted = []
        elif opcode == 0x5:
            address = command[1]
            for index, word in enumerate(command[2:]):
                self.memory[address + 4 * index] = word
        elif opcode == 0x6:
            address = command[1]
            if server.memory_read_failures:
                server.memory_read_failures -= 1
                self.push([(0x3 << 28) | field] + [0xFFFFFFFF] * field + [(0x5 << 28) | (0x6 << 8) | 0x05])
            else:
                self.push([(0x3 << 28) | field]
                          + [self.memory.get(address + 4 * index, 0) for index in range(field)])
        elif opcode == 0x7:
            self.capture(now)
            count = min(header & 0x1FFF, self.trace_written - self.trace_read_pointer)
            records = self.trace_records[self.trace_read_pointer:self.trace_read_pointer + count]
            self.trace_read_pointer += count
            if server.trace_skip_after is not None and self.trace_read_pointer > server.trace_skip_after:
                server.trace_skip_after = None
                records = records[:-1]
                count -= 1
            words = [(0x4 << 28) | count]
            for value in records:
                words += [value >> 96, (value >> 64) & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF,
                          value & 0xFFFFFFFF]
            self.push(words)
        else:
            self.error(0x01, opcode)

    def read_register(self, address):
        if address == CREDITS:
            return self.descriptors - self.stored + self.server.credit_bias
        if address == FREE_CONTEXTS:
            return self.contexts
        if address in (TRACE_STATUS, TRACE_LOST, TRACE_WRITTEN, TRACE_PEAK):
            self.capture(self.server.time)
        if address == TRACE_STATUS:
            return (self.trace_written - self.trace_read_pointer) | (self.trace_full << 17)
        if address == TRACE_LOST:
            return len(self.trace_records) - self.trace_written if self.trace_full else 0
        if address == TRACE_WRITTEN:
            return self.trace_written
        if address == TRACE_PEAK:
            return self.trace_peak
        return self.registers.get(address, 0)

    # trace ring
    def capture(self, now):
        """Writes the records that have fallen due since the arm, and ends
        the capture when the ring holds trace_ring unread records."""
        ring = self.server.trace_ring
        while self.trace_capturing and self.trace_next < len(self.trace_records) \
                and self.trace_armed_at + self.trace_times[self.trace_next] <= now:
            if self.trace_written - self.trace_read_pointer >= ring:
                self.trace_full = True
                self.trace_capturing = False
                break
            self.trace_written += 1
            self.trace_next += 1
            self.trace_peak = max(self.trace_peak, self.trace_written - self.trace_read_pointer)

    def write_register(self, address, value, now):
        if address == DOMAIN_RESET:
            if value & 0x8 and self.server.core_bit:
                self.server.core_reset()
            elif value & 0x4:
                self.server.bridge_pulse()
            return
        if address == TRACE_CONTROL and value & 1 and not self.registers[TRACE_CONTROL] & 1:
            self.trace_records = list(self.server.trace_records)
            self.trace_times = list(self.server.trace_times) or [0] * len(self.trace_records)
            self.trace_capturing = True
            self.trace_armed_at = now
            self.trace_next = self.trace_written = self.trace_read_pointer = self.trace_peak = 0
            self.trace_full = False
        elif address == TRACE_CONTROL and not value & 1 and self.registers[TRACE_CONTROL] & 1:
            self.capture(now)
            self.trace_capturing = False
        self.registers[address] = value & ~0x2 if address == TRACE_CONTROL else value

# -----------------------------------------------------------------------------
#  Co-simulation socket stand-in
# -----------------------------------------------------------------------------

class FakeCosim:
    def __init__(self, path, descriptors=16, contexts=8):
        self.path = path
        self.time = 0
        self.session = 0
        self.reset_low = True
        self.reset_until = 1000 * NANOSECOND
        self.receive = deque()
        self.transmit = deque()
        self.downstream_emptied = 0
        self.upstream_emptied = 0
        self.completion_time = 2000 * NANOSECOND
        self.fail_keys = set()
        self.swallow_tags = set()
        self.memory_read_failures = 0
        self.trace_records = []
        self.trace_times = []
        self.trace_ring = 4096
        self.trace_skip_after = None
        self.core_bit = True
        self.credit_bias = 0
        self.pulse_after_trace_words = None
        self.pulse_before_opcode = None
        self.rejected = 0
        self.posts = []
        self.schedule = []
        self.messages = []
        self.pin_low = False
        self.engine = FakeEngine(self, descriptors, contexts)

        self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.listener.bind(path)
        self.listener.listen(1)
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    # bridge chip
    def chip_reset(self):
        self.downstream_emptied += len(self.receive)
        self.upstream_emptied += len(self.transmit)
        self.receive.clear()
        self.transmit.clear()
        self.reset_low = True

    def bridge_pulse(self):
        self.chip_reset()
        self.engine.bridge_reset()
        self.reset_until = self.time + PULSE_TIME

    def core_reset(self):
        self.chip_reset()
        self.engine.reset()
        self.reset_until = self.time + PULSE_TIME

    def at(self, time_ps, action):
        self.schedule.append((time_ps, action))
        self.schedule.sort(key=lambda item: item[0])

    def cycle(self):
        while self.schedule and self.schedule[0][0] <= self.time:
            self.schedule.pop(0)[1]()
        if self.reset_low:
            if self.time >= self.reset_until and not self.pin_low:
                self.reset_low = False
                self.session += 1
            self.time += WORD_TIME
            return
        if self.receive:
            self.engine.take(self.receive.popleft(), self.time)
        if self.reset_low:
            self.time += WORD_TIME
            return
        self.engine.tick(self.time)
        if self.engine.upstream and len(self.transmit) < TX_DEPTH:
            word = self.engine.take_upstream_word()
            if self.reset_low:
                self.upstream_emptied += 1
            else:
                self.transmit.append(word)
        self.time += WORD_TIME

    def run(self, duration, mask):
        end = self.time + duration
        session, low = self.session, self.reset_low
        while self.time < end:
            if mask & 1 and self.transmit:
                break
            if mask & 2 and (self.session != session or (self.reset_low and not low)):
                break
            self.cycle()

    # messages
    def status(self):
        return struct.pack("<QIIIIIIII", self.time, self.session, int(self.reset_low),
                           len(self.transmit), len(self.receive), self.downstream_emptied,
                           self.upstream_emptied, 0, 0)

    def answer(self, connection, code, payload):
        connection.sendall(struct.pack("<IB", 1 + len(payload), code) + payload)

    def receive_exactly(self, connection, size):
        data = b""
        while len(data) < size:
            chunk = connection.recv(size - len(data))
            if not chunk:
                return None
            data += chunk
        return data

    def serve(self):
        while True:
            try:
                connection, _ = self.listener.accept()
            except OSError:
                return
            with connection:
                if not self.handle(connection):
                    return

    def handle(self, connection):
        while True:
            head = self.receive_exactly(connection, 5)
            if head is None:
                return True
            length, code = struct.unpack("<IB", head)
            payload = self.receive_exactly(connection, length - 1) if length > 1 else b""
            self.messages.append(code)
            if code == 0x01:
                words = struct.unpack(f"<{len(payload) // 4}I", payload)
                if self.reset_low:
                    self.answer(connection, 0xFF, b"written while usb_reset_n is low")
                    continue
                self.receive.extend(words)
            elif code == 0x02:
                duration, mask = struct.unpack("<QI", payload)
                self.run(duration, mask)
            elif code == 0x03:
                (most,) = struct.unpack("<I", payload)
                words = [self.transmit.popleft() for _ in range(min(most, len(self.transmit)))]
                self.answer(connection, 0x83, struct.pack(f"<{len(words)}I", *words))
                continue
            elif code == 0x04:
                pass
            elif code == 0x06:
                pin, level = struct.unpack("<BI", payload)
                if pin == 0 and not level:
                    self.pin_low = True
                    self.core_reset()
                elif pin == 0:
                    self.pin_low = False
                    self.reset_until = self.time + PULSE_TIME
            elif code == 0x07:
                self.answer(connection, 0x81, self.status())
                return False
            elif code != 0x05:
                self.answer(connection, 0xFF, f"unknown code {code}".encode())
                continue
            self.answer(connection, 0x81, self.status())

    def close(self):
        self.listener.close()
        remove_socket(self.path)

# -----------------------------------------------------------------------------
#  Responder control stand-in
# -----------------------------------------------------------------------------

class FakeResponder:
    def __init__(self, path):
        self.lines = []
        self.answers = {"counters": "ok connect=3 data=7 bytes=0x100",
                        "keys": "ok 2",
                        "key 0x10002": "ok binding=5 expected=3 bytes=4096 port=1",
                        "key 0x10009": "ok unknown",
                        "read 1 0x100 4": "ok 01 02 xx ff",
                        "set 9 drop 5": "error port 9 out of range"}
        self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.listener.bind(path)
        self.listener.listen(1)
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def serve(self):
        while True:
            try:
                connection, _ = self.listener.accept()
            except OSError:
                return
            with connection, connection.makefile("rwb") as stream:
                for raw in stream:
                    line = raw.decode().strip()
                    self.lines.append(line)
                    stream.write((self.answers.get(line, "ok") + "\n").encode())
                    stream.flush()

    def close(self):
        path = self.listener.getsockname()
        self.listener.close()
        remove_socket(path)


def remove_socket(path):
    try:
        os.unlink(path)
        os.rmdir(os.path.dirname(path))
    except OSError:
        pass


def socket_folder():
    return tempfile.mkdtemp(prefix="dci-host-test-", dir=os.environ.get("TMPDIR", "/tmp"))
