# =============================================================================
#  protocol.py : host word stream commands and upstream groups
# =============================================================================

from dataclasses import dataclass, field

HOST_MEMORY_BYTES = 1 << 27
REGISTER_LAST     = 0x01FF
LENGTH_MAX        = 4096
MEMORY_WORDS_MAX  = 0xFFFC
TRACE_COUNT_MAX   = 0x1FFF

# -----------------------------------------------------------------------------
#  Opcodes and upstream types
# -----------------------------------------------------------------------------

NO_OPERATION   = 0x0
REGISTER_WRITE = 0x1
REGISTER_READ  = 0x2
WORK_REQUEST   = 0x3
DOORBELL       = 0x4
MEMORY_WRITE   = 0x5
MEMORY_READ    = 0x6
TRACE_READ     = 0x7

REGISTER_DATA = 0x1
COMPLETION    = 0x2
MEMORY_DATA   = 0x3
TRACE_DATA    = 0x4
ERROR         = 0x5

STATUS_DELIVERED = 0
STATUS_REJECTED  = 1
STATUS_FAILED    = 2

CAUSE_OPCODE          = 0x01
CAUSE_REGISTER        = 0x02
CAUSE_MEMORY          = 0x03
CAUSE_WORK_REQUEST    = 0x04
CAUSE_MEMORY_LOST     = 0x05

CAUSE_NAMES = {
    CAUSE_OPCODE:       "unknown opcode",
    CAUSE_REGISTER:     "register address above 0x01FF",
    CAUSE_MEMORY:       "bad memory command field",
    CAUSE_WORK_REQUEST: "bad work request field",
    CAUSE_MEMORY_LOST:  "memory read cut by an SDRAM domain reset",
}


class ProtocolError(ValueError):
    def __init__(self, message, position=None, groups=()):
        super().__init__(message)
        self.position = position
        self.groups = list(groups)

# -----------------------------------------------------------------------------
#  Field checks
# -----------------------------------------------------------------------------

def _integer(name, value):
    if isinstance(value, bool) or not isinstance(value, int):
        raise ProtocolError(f"{name} {value!r} is not an integer")
    return value


def _word(name, value):
    _integer(name, value)
    if not 0 <= value <= 0xFFFFFFFF:
        raise ProtocolError(f"{name} {value:#x} does not fit 32 bits")
    return value


def _register(address):
    _integer("register address", address)
    if not 0 <= address <= REGISTER_LAST:
        raise ProtocolError(f"register address {address:#06x} is outside 0x0000 to 0x01FF")
    return address


def _host_address(name, address):
    _integer(name, address)
    if not 0 <= address < HOST_MEMORY_BYTES:
        raise ProtocolError(f"{name} {address:#x} is outside the 128 MB of host memory")
    if address % 16:
        raise ProtocolError(f"{name} {address:#x} is not a multiple of 16")
    return address


def _memory_range(address, count):
    _host_address("host address", address)
    _integer("word count", count)
    if not 0 <= count <= MEMORY_WORDS_MAX or count % 4:
        raise ProtocolError(f"word count {count} is not a multiple of 4 from 0 to {MEMORY_WORDS_MAX}")
    if address + 4 * count > HOST_MEMORY_BYTES:
        raise ProtocolError(f"{count} words at {address:#x} run past the end of host memory")

# -----------------------------------------------------------------------------
#  Downstream commands
# -----------------------------------------------------------------------------

def _header(opcode, field_value=0):
    return (opcode << 28) | field_value


def no_operation():
    return [_header(NO_OPERATION)]


def register_write(address, data):
    return [_header(REGISTER_WRITE, _register(address)), _word("data", data)]


def register_read(address):
    return [_header(REGISTER_READ, _register(address))]


def work_request(tag, key, host_address, length, remote):
    _integer("tag", tag)
    if not 0 <= tag <= 0xFFFF:
        raise ProtocolError(f"tag {tag} does not fit 16 bits")
    _word("key", key)
    _host_address("host address", host_address)
    _integer("length", length)
    if not 1 <= length <= LENGTH_MAX:
        raise ProtocolError(f"length {length} is outside 1 to {LENGTH_MAX}")
    _word("remote address", remote)
    return [_header(WORK_REQUEST, tag), key, host_address, length, remote]


def doorbell():
    return [_header(DOORBELL)]


def memory_write(host_address, words):
    words = list(words)
    _memory_range(host_address, len(words))
    for index, word in enumerate(words):
        _word(f"data word {index}", word)
    return [_header(MEMORY_WRITE, len(words)), host_address] + words


def memory_read(host_address, count):
    _memory_range(host_address, count)
    return [_header(MEMORY_READ, count), host_address]


def trace_read(count):
    _integer("record count", count)
    if not 0 <= count <= TRACE_COUNT_MAX:
        raise ProtocolError(f"record count {count} is outside 0 to {TRACE_COUNT_MAX}")
    return [_header(TRACE_READ, count)]

# -----------------------------------------------------------------------------
#  Upstream groups
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class RegisterData:
    address: int
    data: int


@dataclass(frozen=True)
class Completion:
    tag: int
    status: int


@dataclass(frozen=True)
class MemoryData:
    words: list = field(default_factory=list)


@dataclass(frozen=True)
class TraceData:
    records: list = field(default_factory=list)


@dataclass(frozen=True)
class ErrorWord:
    cause: int
    opcode: int
    word: int

# -----------------------------------------------------------------------------
#  Upstream parser
# -----------------------------------------------------------------------------

class UpstreamParser:
    def __init__(self):
        self.position = 0
        self._reset_group()

    def _reset_group(self):
        self._kind = None
        self._header = None
        self._header_position = None
        self._wanted = 0
        self._body = []

    def _fail(self, message, word, position, groups):
        self._reset_group()
        raise ProtocolError(f"{message}: word 0x{word:08x} at position {position}",
                            position, groups)

    def _start(self, word, position, groups):
        kind = word >> 28
        if kind == REGISTER_DATA:
            if word & 0x0FFF0000:
                self._fail("register data header has bits set above [15:0]", word, position, groups)
            if word & 0xFFFF > REGISTER_LAST:
                self._fail("register data address is above 0x01FF", word, position, groups)
            self._wanted = 1
        elif kind == COMPLETION:
            if word & 0x0FF00000:
                self._fail("completion header has bits set above [19:0]", word, position, groups)
            if (word >> 16) & 0xF > STATUS_FAILED:
                self._fail("completion status is above 2", word, position, groups)
            groups.append(Completion(word & 0xFFFF, (word >> 16) & 0xF))
            return
        elif kind == MEMORY_DATA:
            if word & 0x0FFF0000:
                self._fail("memory data header has bits set above [15:0]", word, position, groups)
            if word & 0x3:
                self._fail("memory data word count is not a multiple of 4", word, position, groups)
            self._wanted = word & 0xFFFF
        elif kind == TRACE_DATA:
            if word & 0x0FFFE000:
                self._fail("trace data header has bits set above [12:0]", word, position, groups)
            self._wanted = 4 * (word & 0x1FFF)
        elif kind == ERROR:
            if word & 0x0FFF0000:
                self._fail("error word has bits set above [15:0]", word, position, groups)
            cause, opcode = word & 0xFF, (word >> 8) & 0xFF
            if cause not in CAUSE_NAMES:
                self._fail("error word cause is not 0x01 to 0x05", word, position, groups)
            if opcode > 0xF:
                self._fail("error word opcode does not fit 4 bits", word, position, groups)
            groups.append(ErrorWord(cause, opcode, word))
            return
        else:
            self._fail(f"unknown upstream type 0x{kind:x}", word, position, groups)

        self._kind = kind
        self._header = word
        self._header_position = position
        self._body = []
        if self._wanted == 0:
            self._finish(groups)

    def _finish(self, groups):
        kind, header, body = self._kind, self._header, self._body
        if kind == REGISTER_DATA:
            groups.append(RegisterData(header & 0xFFFF, body[0]))
        elif kind == MEMORY_DATA:
            groups.append(MemoryData(body))
        else:
            groups.append(TraceData([(body[slot] << 96) | (body[slot + 1] << 64)
                                     | (body[slot + 2] << 32) | body[slot + 3]
                                     for slot in range(0, len(body), 4)]))
        self._reset_group()

    def feed(self, words):
        groups = []
        for word in words:
            position = self.position
            self.position += 1
            if not isinstance(word, int) or isinstance(word, bool) or not 0 <= word <= 0xFFFFFFFF:
                self._reset_group()
                raise ProtocolError(f"upstream word {word!r} at position {position} "
                                    "does not fit 32 bits", position, groups)
            if self._kind is None:
                self._start(word, position, groups)
                continue
            if self._kind == TRACE_DATA and len(self._body) % 4 == 0 and word >> 12:
                self._fail(f"trace record {len(self._body) // 4} of the group at position "
                           f"{self._header_position} has bits set above [11:0] in word 0",
                           word, position, groups)
            self._body.append(word)
            if len(self._body) == self._wanted:
                self._finish(groups)
        return groups

    @property
    def partial(self):
        return self._kind is not None

    def new_session(self):
        arrived = 0 if self._kind is None else 1 + len(self._body)
        self._reset_group()
        return arrived
