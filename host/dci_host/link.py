# =============================================================================
#  link.py : word links to the co-simulation and to the bridge device
# =============================================================================

import os
import select
import socket
import struct
import time
from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
#  Co-simulation messages
# -----------------------------------------------------------------------------

WRITE  = 0x01
RUN    = 0x02
READ   = 0x03
PHY    = 0x04
STATUS = 0x05
PIN    = 0x06
QUIT   = 0x07

STATUS_ANSWER = 0x81
WORDS_ANSWER  = 0x83
ERROR_ANSWER  = 0xFF

STOP_ON_WORD    = 0x1
STOP_ON_SESSION = 0x2

PIN_RESET_N = 0

PHY_LINK_MODE    = 0
PHY_CLOCK_OFFSET = 1

LINK_UP            = 0
LINK_CLOCK_STOPPED = 1
LINK_CLOCK_SLOW    = 2
LINK_INBAND_DOWN   = 3
LINK_DOWN          = 4

STATUS_FORMAT = struct.Struct("<QIIIIIIII")
READ_MOST     = 0xFFFF

PICOSECONDS = 1_000_000_000_000


class LinkError(Exception):
    pass


@dataclass(frozen=True)
class Status:
    time_ps: int
    session: int
    reset_low: bool
    upstream_waiting: int
    downstream_waiting: int
    downstream_emptied: int
    upstream_emptied: int
    frames_sent: int
    answers_placed: int


@dataclass
class SessionEvent:
    session: int
    first_command: int
    cut: list = field(default_factory=list)
    downstream_lost: int = 0
    upstream_lost: int = 0
    cause: str = "bridge reset"
    time_ps: int = 0


def _words_bytes(words):
    try:
        return struct.pack(f"<{len(words)}I", *words)
    except struct.error as error:
        raise LinkError(f"a word does not fit 32 bits: {error}") from None

# -----------------------------------------------------------------------------
#  Common part
# -----------------------------------------------------------------------------

class _Link:
    def __init__(self):
        self.next_command = 1
        self.session = 0
        self._events = []

    def take_events(self):
        events, self._events = self._events, []
        return events

    def _command_id(self):
        command = self.next_command
        self.next_command += 1
        return command

# -----------------------------------------------------------------------------
#  Co-simulation socket
# -----------------------------------------------------------------------------

class CosimLink(_Link):
    simulated = True

    def __init__(self, socket_path, timeout=600.0):
        super().__init__()
        self.socket_path = socket_path
        self._socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self._socket.settimeout(timeout)
        try:
            self._socket.connect(socket_path)
        except OSError as error:
            self._socket.close()
            raise LinkError(f"cannot connect to {socket_path}: {error}") from None

        # words of commands still in the chip's receive FIFO, oldest first
        self._in_fifo = deque()
        self._held = []
        self.last = None
        status = self._exchange(STATUS, b"")
        self.last = status
        self.session = self._boundary(status)

    # messages
    def _receive_exactly(self, size):
        data = bytearray()
        while len(data) < size:
            try:
                chunk = self._socket.recv(size - len(data))
            except OSError as error:
                raise LinkError(f"co-simulation socket: {error}") from None
            if not chunk:
                raise LinkError("co-simulation socket closed"
                                + (" in the middle of a message" if data else ""))
            data += chunk
        return bytes(data)

    def _exchange(self, code, payload):
        message = struct.pack("<IB", 1 + len(payload), code) + payload
        try:
            self._socket.sendall(message)
        except OSError as error:
            raise LinkError(f"co-simulation socket: {error}") from None

        length, answer = struct.unpack("<IB", self._receive_exactly(5))
        if length < 1:
            raise LinkError(f"co-simulation answer with length {length}")
        body = self._receive_exactly(length - 1)
        if answer == ERROR_ANSWER:
            raise LinkError("co-simulation error: " + body.decode("utf-8", "replace"))
        if answer == STATUS_ANSWER:
            if len(body) != STATUS_FORMAT.size:
                raise LinkError(f"status block of {len(body)} bytes, expected {STATUS_FORMAT.size}")
            values = STATUS_FORMAT.unpack(body)
            return self._observe(Status(values[0], values[1], bool(values[2]), *values[3:]))
        if answer == WORDS_ANSWER:
            if code != READ or len(body) % 4:
                raise LinkError(f"unexpected WORDS answer of {len(body)} bytes")
            return list(struct.unpack(f"<{len(body) // 4}I", body))
        raise LinkError(f"unknown co-simulation answer code 0x{answer:02x}")

    # sessions
    @staticmethod
    def _boundary(status):
        # the session that words written now will belong to
        return status.session + (1 if status.reset_low else 0)

    def _observe(self, status):
        previous = self.last
        self.last = status
        if previous is None:
            return status

        emptied = status.downstream_emptied - previous.downstream_emptied
        cut = []
        if emptied > 0:
            remaining = emptied
            while remaining > 0 and self._in_fifo:
                command, words = self._in_fifo.pop()
                cut.append(command)
                remaining -= words
            cut.reverse()
        # a command leaves the list once the FPGA has taken its last word
        waiting = sum(words for _, words in self._in_fifo)
        while self._in_fifo and waiting - self._in_fifo[0][1] >= status.downstream_waiting:
            waiting -= self._in_fifo.popleft()[1]

        boundary = self._boundary(status)
        if boundary > self.session:
            self.session = boundary
            self._events.append(SessionEvent(
                session=boundary, first_command=self.next_command, cut=cut,
                downstream_lost=emptied,
                upstream_lost=status.upstream_emptied - previous.upstream_emptied,
                cause="bridge reset", time_ps=status.time_ps))
        elif cut:
            # emptied without a visible boundary cannot happen in one session
            raise LinkError(f"{emptied} downstream words emptied within session {self.session}")
        return status

    def _send_held(self):
        while self._held and not self.last.reset_low:
            command, words = self._held.pop(0)
            self._deliver(command, words)

    def _deliver(self, command, words):
        self._in_fifo.append((command, len(words)))
        self._exchange(WRITE, _words_bytes(words))

    # contract
    @property
    def reset_low(self):
        return self.last.reset_low

    def now_ps(self):
        return self.last.time_ps

    def write(self, words):
        if not words:
            raise LinkError("a command has at least one word")
        command = self._command_id()
        words = list(words)
        if self.last.reset_low or self._held:
            self._held.append((command, words))
        else:
            self._deliver(command, words)
        return command

    def read(self, most=READ_MOST):
        return self._exchange(READ, struct.pack("<I", most))

    def run(self, duration_ps, until_word=False, until_session=False):
        mask = (STOP_ON_WORD if until_word else 0) | (STOP_ON_SESSION if until_session else 0)
        status = self._exchange(RUN, struct.pack("<QI", int(duration_ps), mask))
        self._send_held()
        return status

    def status(self):
        status = self._exchange(STATUS, b"")
        self._send_held()
        return status

    def phy(self, port, control, value):
        return self._exchange(PHY, struct.pack("<BBi", port, control, value))

    def pin(self, pin, level):
        return self._exchange(PIN, struct.pack("<BI", pin, level))

    def quit(self):
        status = self._exchange(QUIT, b"")
        self.close()
        return status

    def close(self):
        self._socket.close()

# -----------------------------------------------------------------------------
#  Bridge character device
# -----------------------------------------------------------------------------

class DeviceLink(_Link):
    simulated = False

    def __init__(self, device_path, reopen_limit=3):
        super().__init__()
        self.device_path = device_path
        self.reopen_limit = reopen_limit
        self._fd = None
        self._partial = b""
        self._open()
        self.session = 1

    def _open(self):
        try:
            self._fd = os.open(self.device_path, os.O_RDWR | os.O_NONBLOCK | os.O_NOCTTY)
        except OSError as error:
            self._fd = None
            raise LinkError(f"cannot open {self.device_path}: {error.strerror}") from None

    def reopen(self, cause="reopen", cut=()):
        if self._fd is not None:
            try:
                os.close(self._fd)
            except OSError:
                pass
            self._fd = None
        lost = len(self._partial)
        self._partial = b""
        for attempt in range(self.reopen_limit):
            try:
                self._open()
                break
            except LinkError:
                if attempt + 1 == self.reopen_limit:
                    raise
                time.sleep(0.1)
        self.session += 1
        self._events.append(SessionEvent(session=self.session, first_command=self.next_command,
                                         cut=list(cut), upstream_lost=lost, cause=cause,
                                         time_ps=self.now_ps()))

    def now_ps(self):
        return int(time.monotonic() * PICOSECONDS)

    @property
    def reset_low(self):
        return False

    def write(self, words):
        if not words:
            raise LinkError("a command has at least one word")
        command = self._command_id()
        data = memoryview(_words_bytes(list(words)))
        while data:
            try:
                done = os.write(self._fd, data)
            except BlockingIOError:
                select.select([], [self._fd], [], 1.0)
                continue
            except OSError as error:
                self.reopen(f"write error: {error.strerror}", cut=[command])
                return command
            data = data[done:]
        return command

    def read(self, most=READ_MOST):
        data = bytearray(self._partial)
        while len(data) < 4 * most:
            try:
                chunk = os.read(self._fd, 4 * most - len(data))
            except BlockingIOError:
                break
            except OSError as error:
                self.reopen(f"read error: {error.strerror}")
                return []
            if not chunk:
                # end of file on a device means it hung up
                self.reopen("end of file")
                return []
            data += chunk
        whole = len(data) - len(data) % 4
        self._partial = bytes(data[whole:])
        return list(struct.unpack(f"<{whole // 4}I", data[:whole]))

    def run(self, duration_ps, until_word=False, until_session=False):
        # the board keeps its own time, so a run only waits for words
        seconds = max(0.0, duration_ps / PICOSECONDS)
        if until_word:
            select.select([self._fd], [], [], seconds)
        else:
            time.sleep(seconds)

    def status(self):
        return None

    def phy(self, port, control, value):
        raise LinkError("PHY controls exist only in the co-simulation")

    def pin(self, pin, level):
        raise LinkError("board pins are driven only in the co-simulation")

    def close(self):
        if self._fd is not None:
            os.close(self._fd)
            self._fd = None
