# =============================================================================
#  engine.py : engine API over a word link
# =============================================================================

from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field

from dci_model import records as rec
from dci_model import replay as model_replay

from . import protocol as proto
from . import registers as regs
from .link import PICOSECONDS

MICROSECOND = PICOSECONDS // 1_000_000

WRITE_CHUNK_WORDS = 1024
READ_CHUNK_WORDS  = 256
TRACE_CHUNK       = 256
TRACE_POLL_US     = 5
RETRIES           = 4
CREDIT_POLL_US    = 20

# request states
POSTED    = "posted"
IN_DOUBT  = "in doubt"
COMPLETED = "completed"
VOID      = "void"
LOST      = "lost"

STATUS_NAMES = {proto.STATUS_DELIVERED: "delivered", proto.STATUS_REJECTED: "rejected",
                proto.STATUS_FAILED: "failed"}

FULL_CREDITS_NOTE = "no completion by a read of full CREDITS"

# marker reads after a new session, the first not read by a command in flight
MARKERS = ("CREDITS", "ID", "CONFIGURATION", "FREE_CONTEXTS", "STATUS", "WAITING_REQUESTS")


class EngineError(Exception):
    pass


class EngineTimeout(EngineError):
    pass


class LostCommand(EngineError):
    def __init__(self, what, session):
        super().__init__(f"{what} was lost when bridge session {session} began")
        self.what = what
        self.session = session

# -----------------------------------------------------------------------------
#  Records kept by the API
# -----------------------------------------------------------------------------

@dataclass
class Request:
    tag: int
    key: int
    host_address: int
    length: int
    remote_address: int
    command: int = 0
    session: int = 0
    state: str = POSTED
    status: int = None
    note: str = ""

    @property
    def outcome(self):
        if self.state == COMPLETED:
            return STATUS_NAMES.get(self.status, f"status {self.status}")
        return self.state


@dataclass
class _Pending:
    command: int
    kind: str
    address: int = 0
    count: int = 0
    done: bool = False
    lost: bool = False
    failed: bool = False
    sealed: bool = True
    value: object = None
    first: int = 0


@dataclass
class _Sent:
    command: int
    kind: str
    info: object = None


@dataclass
class Gap:
    after: int
    reason: str
    records: int = None


@dataclass
class Capture:
    control: int
    session: int
    core_resets: int
    gaps: list = field(default_factory=list)
    doubt: _Pending = None
    values: list = field(default_factory=list)
    following: bool = False
    chunk: int = TRACE_CHUNK
    poll_ps: int = 0
    next_read_ps: int = 0
    reading: _Pending = None
    groups: int = 0


@dataclass
class TraceResult:
    values: list
    gaps: list
    configuration: int
    status: int
    lost: int
    path: str = None
    written: int = None
    peak: int = None

    @property
    def complete(self):
        return not self.gaps

    @property
    def full(self):
        return bool(self.status >> 17 & 1)

    @property
    def faults(self):
        faults = [f"gap after record {gap.after}: {gap.reason}" for gap in self.gaps]
        if self.full:
            faults.append(f"the capture filled its ring, TRACE_STATUS 0x{self.status:08x}")
        if self.lost:
            faults.append(f"{self.lost} records lost in capture")
        if self.written is not None and self.written != len(self.values) % (1 << 32):
            faults.append(f"{len(self.values)} records read, TRACE_WRITTEN {self.written}")
        return faults

    @property
    def whole(self):
        return not self.faults


@dataclass
class ReplayResult:
    passed: bool
    complete: bool
    message: str
    replayed: int
    skipped: int
    gaps: list
    model_result: object = None

# -----------------------------------------------------------------------------
#  Conversions
# -----------------------------------------------------------------------------

def bytes_to_words(data):
    data = bytes(data)
    if len(data) % 16:
        data += bytes(16 - len(data) % 16)
    return [int.from_bytes(data[offset:offset + 4], "big") for offset in range(0, len(data), 4)]


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def _register_name(address):
    return regs.name_of(address)

# -----------------------------------------------------------------------------
#  Engine
# -----------------------------------------------------------------------------

class Engine:
    def __init__(self, link, responder=None, timeout_us=None, step_us=None):
        self.link = link
        self.responder = responder
        cosim = getattr(link, "simulated", False)
        self.timeout_ps = (timeout_us or (500 if cosim else 100_000)) * MICROSECOND
        self.step_ps = (step_us or (10 if cosim else 1_000)) * MICROSECOND

        self.parser = proto.UpstreamParser()
        self.configuration = None
        self.descriptors = None
        self.contexts = None

        self.requests = []
        self.events = []
        self.unexpected = []
        self.written = {}
        self.capture = None
        self.core_resets = 0
        self.stale_groups = 0

        self._expect = deque()
        self._sent = deque()
        self._doubt = []
        self._marker = None
        self._probe = None
        self._uncertain = set()
        self._live = {}
        self._latest = {}
        self._post_commands = []
        self._credits = None
        self._credit_read = None
        self._credit_read_time = None
        self._last_memory = None
        self._core_reset_expected = False
        self._session_changes = 0
        self._void_floor = 0

    # -------------------------------------------------------------------------
    #  Sending and receiving
    # -------------------------------------------------------------------------
    def _send(self, words, kind, info=None):
        command = self.link.write(words)
        self._sent.append(_Sent(command, kind, info))
        self._handle_events()
        return command

    def _request(self, words, kind, address=0, count=0):
        command = self.link.write(words)
        pending = _Pending(command, kind, address, count)
        self._expect.append(pending)
        self._handle_events()
        return pending

    def _read_async(self, register):
        address = regs.address_of(register)
        pending = self._request(proto.register_read(address), "register", address)
        if address == regs.ADDRESSES["CREDITS"]:
            self._credit_read = pending
            self._credit_read_time = self.link.now_ps()
        return pending

    def _pump(self):
        self._handle_events()
        while True:
            words = self.link.read()
            self._handle_events()
            if not words:
                break
            try:
                groups = self.parser.feed(words)
            except proto.ProtocolError as error:
                for group in error.groups:
                    self._dispatch(group)
                raise EngineError(f"upstream stream: {error}") from None
            for group in groups:
                self._dispatch(group)
        self._follow()

    def _run_link(self, duration_ps, until_word=False):
        # a followed capture wakes the host at each word and at its next poll
        capture = self.capture
        if capture is not None and capture.following:
            until_word = True
            if capture.reading is None:
                duration_ps = max(1, min(duration_ps, capture.next_read_ps - self.link.now_ps()))
        self.link.run(duration_ps, until_word=until_word, until_session=True)

    def _deadline(self, timeout_us=None):
        timeout = self.timeout_ps if timeout_us is None else timeout_us * MICROSECOND
        return self.link.now_ps() + timeout

    def _step(self, deadline, what):
        now = self.link.now_ps()
        if now >= deadline:
            raise EngineTimeout(f"timed out waiting for {what}")
        self._run_link(min(self.step_ps, deadline - now), until_word=True)
        self._pump()

    def _await(self, pending, what, deadline=None):
        deadline = self._deadline() if deadline is None else deadline
        self._pump()
        while not pending.done:
            self._step(deadline, what)
        if pending.lost:
            raise LostCommand(what, self.link.session)
        return pending

    def run(self, duration_us):
        """Advance design time, collecting what arrives."""
        deadline = self.link.now_ps() + int(duration_us * MICROSECOND)
        self._pump()
        while self.link.now_ps() < deadline:
            self._run_link(min(self.step_ps, deadline - self.link.now_ps()))
            self._pump()

    # -------------------------------------------------------------------------
    #  Upstream groups
    # -------------------------------------------------------------------------
    def _confirm(self, command):
        while self._sent and self._sent[0].command < command:
            self._sent.popleft()

    def _dispatch(self, group):
        if isinstance(group, proto.Completion):
            self._completion(group)
            return

        # cause 0x05 follows the memory data it condemns, inside the same open group
        if self._last_memory is not None:
            memory, self._last_memory = self._last_memory, None
            memory.sealed = True
            if isinstance(group, proto.ErrorWord) and group.cause == proto.CAUSE_MEMORY_LOST:
                memory.failed = True
                return

        if self._marker is not None and not self._marker.done:
            if isinstance(group, proto.RegisterData) and group.address == self._marker.address:
                self._resolve_doubt()
            elif isinstance(group, proto.TraceData) and self.capture is not None \
                    and self.capture.doubt is not None and not self.capture.doubt.done:
                self.capture.doubt.value = group.records
                self.capture.doubt.done = True
                self.capture.doubt.lost = False
                return
            else:
                self.stale_groups += 1
                return

        if isinstance(group, proto.ErrorWord):
            raise EngineError(f"engine error word 0x{group.word:08x}: "
                              f"{proto.CAUSE_NAMES.get(group.cause, 'unknown cause')} "
                              f"(cause 0x{group.cause:02x}, opcode 0x{group.opcode:x})")

        if not self._expect:
            raise EngineError(f"unexpected upstream group {group}")
        pending = self._expect.popleft()
        self._confirm(pending.command)

        if isinstance(group, proto.RegisterData):
            if pending.kind != "register" or pending.address != group.address:
                raise EngineError(f"register data of {_register_name(group.address)} arrived "
                                  f"while a {pending.kind} response was due")
            pending.value = group.data
            if pending is self._credit_read or group.address == regs.ADDRESSES["CREDITS"]:
                self._credits_read(pending, group.data & 0xFFF)
            if pending is self._probe:
                self._check_probe(pending)
        elif isinstance(group, proto.MemoryData):
            if pending.kind != "memory" or pending.count != len(group.words):
                raise EngineError(f"memory data of {len(group.words)} words arrived "
                                  f"while a {pending.kind} response was due")
            pending.value = group.words
            pending.sealed = False
            self._last_memory = pending
        elif isinstance(group, proto.TraceData):
            if pending.kind != "trace":
                raise EngineError(f"trace data arrived while a {pending.kind} response was due")
            pending.value = group.records
        pending.done = True

    def _completion(self, group):
        request = self._live.pop(group.tag, None)
        if request is None:
            latest = self._latest.get(group.tag)
            if latest is not None and latest.state == LOST:
                latest.state = COMPLETED
                latest.status = group.status
                latest.note = "completed after it was counted lost"
                self.events.append(f"tag {group.tag} completed after it was counted lost")
            else:
                self.unexpected.append(group)
            return
        request.state = COMPLETED
        request.status = group.status
        if group.status != proto.STATUS_REJECTED and self._credits is not None:
            self._credits += 1

    def _credits_read(self, pending, value):
        later = len(self._post_commands) - bisect_right(self._post_commands, pending.command)
        self._credits = value - later
        if pending is self._credit_read:
            self._credit_read = None
        if self.descriptors is not None and value == self.descriptors:
            # every completion of a request stored before the read was queued ahead of its data
            for request in list(self._live.values()):
                if request.command < pending.command:
                    request.state = LOST
                    request.note = FULL_CREDITS_NOTE
                    del self._live[request.tag]

    # -------------------------------------------------------------------------
    #  Sessions
    # -------------------------------------------------------------------------
    def _handle_events(self):
        for event in self.link.take_events():
            self._new_session(event)

    def _new_session(self, event):
        self._session_changes += 1
        dropped = self.parser.new_session()
        first = event.first_command
        cut = set(event.cut)

        newer = [pending for pending in self._expect if pending.command >= first]
        if newer:
            raise EngineError("commands of a new session were written before its start was seen")
        old = list(self._expect)
        self._expect.clear()
        if self._last_memory is not None:
            self._last_memory.lost = True
            self._last_memory.sealed = True
            self._last_memory = None
        for pending in old:
            pending.lost = True
            pending.done = True
        if self.capture is not None:
            for pending in old:
                if pending.kind == "trace":
                    pending.done = False
                    self.capture.doubt = pending
        self._doubt.extend(old)

        ring = False
        for sent in self._sent:
            self._uncertain.add(sent.command)
            if sent.kind == "post":
                request = sent.info
                if request.state == POSTED:
                    request.state = LOST if sent.command in cut else IN_DOUBT
                    if request.state == LOST:
                        request.note = "cut at the link"
                        self._live.pop(request.tag, None)
            elif sent.kind == "doorbell":
                ring = True
        self._sent.clear()

        note = (f"bridge session {event.session} ({event.cause}): {len(old)} responses and "
                f"{len(cut)} commands cut, {dropped} words of a group dropped, "
                f"{event.downstream_lost} downstream and {event.upstream_lost} upstream words emptied")
        self.events.append(note)

        if self._core_reset_expected:
            self._core_reset_expected = False
            self._core_reset(first)
            self._credits = None

        busy = {pending.address for pending in self._doubt if pending.kind == "register"}
        marker = next(name for name in MARKERS if regs.ADDRESSES[name] not in busy)
        self._marker = self._read_async(marker)
        if marker != "CREDITS":
            self._read_async("CREDITS")
        self._probe_core_reset(first)
        if ring:
            self._send(proto.doorbell(), "doorbell")

    def _resolve_doubt(self):
        for pending in self._doubt:
            if pending.kind == "trace" and self.capture is not None and pending is self.capture.doubt:
                if not pending.done:
                    pending.done = True
                    pending.lost = True
                continue
            pending.lost = True
            pending.done = True
        self._doubt = []
        self._marker = None

    def _probe_core_reset(self, first):
        # a register that the core reset restores tells whether one happened
        for name, value in self.written.items():
            if value != regs.RESET_VALUES.get(name, value):
                self._probe = self._read_async(name)
                self._probe.first = first
                return
        self._probe = None

    def _check_probe(self, pending):
        self._probe = None
        name = regs.name_of(pending.address)
        if pending.value == regs.RESET_VALUES[name] and self.written.get(name) != pending.value:
            self.events.append(f"{name} reads its reset value: the core was reset")
            self._core_reset(pending.first)

    def _core_reset(self, first):
        self.core_resets += 1
        voided = 0
        for request in list(self._live.values()):
            if request.command < first:
                request.state = VOID
                request.note = "core reset"
                del self._live[request.tag]
                voided += 1

        # a full CREDITS read after the reset may have counted them lost first
        for request in reversed(self.requests):
            if request.command < self._void_floor:
                break
            if request.command < first and request.note == FULL_CREDITS_NOTE:
                request.state = VOID
                request.note = "core reset"
                voided += 1
        self._void_floor = first
        self.written.clear()
        self.events.append(f"core reset: {voided} outstanding tags void")

    # -------------------------------------------------------------------------
    #  Identity and registers
    # -------------------------------------------------------------------------
    def open(self):
        identity = self.read_register("ID")
        if identity >> 16 != 0x0DC1:
            raise EngineError(f"ID reads 0x{identity:08x}, not an engine of design 0x0DC1")
        self.configuration = self.read_register("CONFIGURATION")
        self.descriptors = self.configuration >> 16
        self.contexts = self.configuration & 0xFFFF
        self._credits_refresh()
        return self.configuration

    def _ensure_open(self):
        if self.configuration is None:
            self.open()

    def read_register(self, register, timeout_us=None):
        address = regs.address_of(register)
        pending = self._read_async(address)
        self._await(pending, f"the read of {_register_name(address)}", self._deadline(timeout_us))
        return pending.value

    def write_register(self, register, value):
        address = regs.address_of(register)
        name = regs.name_of(address)
        command = self._send(proto.register_write(address, value), "register write", (address, value))
        if name in regs.RESET_VALUES:
            self.written[name] = value
        return command

    def fence(self, timeout_us=None):
        """Wait until every command sent so far has been taken by the engine."""
        pending = self._read_async("ID")
        self._await(pending, "a fence read", self._deadline(timeout_us))

    def _write_confirmed(self, writes):
        for _ in range(RETRIES):
            commands = [self.write_register(address, value) for address, value in writes]
            try:
                self.fence()
            except LostCommand:
                continue
            if not any(command in self._uncertain for command in commands):
                return
        raise LostCommand(f"a group of {len(writes)} register writes", self.link.session)

    def status(self):
        values = {}
        for name in regs.STATUS_REGISTERS:
            values[name] = self.read_register(name)
        return values

    def counters(self):
        return {name: self.read_register(name) for name in regs.COUNTERS}

    # -------------------------------------------------------------------------
    #  Reset and configuration
    # -------------------------------------------------------------------------
    def reset(self, timeout_us=None, by_pin=False):
        self._ensure_open()
        deadline = self._deadline(timeout_us)
        resets = self.core_resets
        self._core_reset_expected = True
        if by_pin:
            self.link.pin(0, 0)
            self.link.run(MICROSECOND)
            self.link.pin(0, 1)
        else:
            self._send(proto.register_write(regs.ADDRESSES["DOMAIN_RESET"], regs.DOMAIN_CORE),
                       "register write", None)
        while self.core_resets == resets:
            self._step(deadline, "the bridge session of the core reset")

        free = credits = None
        while True:
            try:
                free = self.read_register("FREE_CONTEXTS") & 0x3FF
                credits = self.read_register("CREDITS") & 0xFFF
            except LostCommand:
                pass
            if free == self.contexts and credits == self.descriptors:
                break
            if self.link.now_ps() >= deadline:
                raise EngineTimeout(f"after the core reset FREE_CONTEXTS reads {free} of "
                                    f"{self.contexts} and CREDITS {credits} of {self.descriptors}")
            self.run(2)

        self.capture = None
        self._credits = credits
        if self.responder is not None:
            self.responder.forget()

    def configure(self, enable=None, ports=None, idle_us=None, retransmit_us=None,
                  retry_limit=None, destination_prefix=None, source_address=None):
        self._ensure_open()
        writes = []
        if destination_prefix is not None:
            writes.append(("DESTINATION_PREFIX", destination_prefix))
        if source_address is not None:
            writes.append(("SOURCE_HIGH", source_address >> 32 & 0xFFFF))
            writes.append(("SOURCE_LOW", source_address & 0xFFFFFFFF))
        if idle_us is not None:
            writes.append(("IDLE_TIME", idle_us))
        if retransmit_us is not None:
            writes.append(("RETRANSMIT_TIME", retransmit_us))
        if retry_limit is not None:
            writes.append(("RETRY_LIMIT", retry_limit))
        if enable is not None or ports is not None:
            control = self.written.get("CONTROL")
            if control is None:
                control = self.read_register("CONTROL")
            if enable is not None:
                control = (control & ~regs.CONTROL_ENABLE) | (regs.CONTROL_ENABLE if enable else 0)
            if ports is not None:
                control = (control & ~0xF0) | ((ports & 0xF) << regs.CONTROL_PORT_SHIFT)
            writes.append(("CONTROL", control))
        for name, value in writes:
            proto.register_write(regs.ADDRESSES[name], value)
        self._write_confirmed(writes)

    def wait_ports(self, ports=0xF, timeout_us=None):
        deadline = self._deadline(timeout_us)
        while True:
            live = self.read_register("STATUS") >> 4 & 0xF
            if live & ports == ports:
                return live
            if self.link.now_ps() >= deadline:
                raise EngineTimeout(f"ports 0x{ports:x} not live, STATUS shows 0x{live:x}")
            self.run(5)

    # -------------------------------------------------------------------------
    #  Host memory
    # -------------------------------------------------------------------------
    def load(self, host_address, data, verify=False):
        words = bytes_to_words(data)
        if not words:
            return 0
        chunks = [(host_address + 4 * offset, words[offset:offset + WRITE_CHUNK_WORDS])
                  for offset in range(0, len(words), WRITE_CHUNK_WORDS)]
        for chunk_address, chunk in chunks:
            proto.memory_write(chunk_address, chunk)

        todo = chunks
        for _ in range(RETRIES):
            commands = [(self._send(proto.memory_write(address, chunk), "memory write", address),
                         (address, chunk)) for address, chunk in todo]
            last_address, last_chunk = chunks[-1]
            try:
                tail = self._read_memory_words([(last_address, 4)])
            except LostCommand:
                tail = None
            todo = [chunk for command, chunk in commands if command in self._uncertain]
            if tail is not None and not todo:
                if tail[0] != last_chunk[:4]:
                    raise EngineError(f"host memory at 0x{last_address:x} reads "
                                      f"{[hex(word) for word in tail[0]]} after the load")
                break
            if not todo:
                todo = chunks[-1:]
        else:
            raise LostCommand(f"the load of {4 * len(words)} bytes at 0x{host_address:x}",
                              self.link.session)

        if verify:
            back = self.read_memory(host_address, 4 * len(words))
            if back != words_to_bytes(words):
                first = next(index for index in range(len(back))
                             if back[index] != words_to_bytes(words)[index])
                raise EngineError(f"host memory differs from the load at 0x{host_address + first:x}")
        return 4 * len(words)

    def _read_memory_words(self, ranges):
        results = {}
        todo = list(ranges)
        for _ in range(RETRIES):
            pendings = [(self._request(proto.memory_read(address, count), "memory", address, count),
                         (address, count)) for address, count in todo]
            try:
                self.fence()
            except LostCommand:
                pass
            for pending, span in pendings:
                if pending.done and not pending.lost and not pending.failed and pending.sealed:
                    results[span] = pending.value
            todo = [span for span in todo if span not in results]
            if not todo:
                return [results[span] for span in ranges]
        raise LostCommand(f"{len(todo)} memory reads", self.link.session)

    def read_memory(self, host_address, length):
        count = (length + 15) // 16 * 4
        for offset in range(0, count, READ_CHUNK_WORDS):
            proto.memory_read(host_address + 4 * offset, min(READ_CHUNK_WORDS, count - offset))
        ranges = [(host_address + 4 * offset, min(READ_CHUNK_WORDS, count - offset))
                  for offset in range(0, count, READ_CHUNK_WORDS)]
        words = [word for chunk in self._read_memory_words(ranges) for word in chunk]
        return words_to_bytes(words)[:length]

    # -------------------------------------------------------------------------
    #  Work requests
    # -------------------------------------------------------------------------
    def _credits_refresh(self):
        pending = self._read_async("CREDITS")
        try:
            self._await(pending, "the read of CREDITS")
        except LostCommand:
            pass

    def _credit_poll(self, deadline, what):
        now = self.link.now_ps()
        idle = self._credit_read is None or self._credit_read.done
        if idle and (self._credit_read_time is None or
                                          now - self._credit_read_time >= CREDIT_POLL_US * MICROSECOND):
            self._read_async("CREDITS")
        self._step(deadline, what)

    def post(self, tag, key, host_address, length, remote_address, timeout_us=None):
        self._ensure_open()
        words = proto.work_request(tag, key, host_address, length, remote_address)
        if tag in self._live:
            raise EngineError(f"tag {tag} is still {self._live[tag].state}")

        deadline = self._deadline(timeout_us)
        self._pump()
        while self._credits is None or self._credits <= 0 or len(self._live) >= self.descriptors:
            self._credit_poll(deadline, "a free descriptor")

        request = Request(tag, key, host_address, length, remote_address,
                          session=self.link.session)
        command = self.link.write(words)
        request.command = command
        self._credits -= 1
        self._post_commands.append(command)
        self.requests.append(request)
        self._live[tag] = request
        self._latest[tag] = request
        self._sent.append(_Sent(command, "post", request))
        self._handle_events()
        return request

    def doorbell(self):
        return self._send(proto.doorbell(), "doorbell")

    def tag_busy(self, tag):
        return tag in self._live

    def wait(self, tags=None, timeout_us=None):
        """Wait until the requests of the tags (or all) have an outcome."""
        deadline = self._deadline(timeout_us)
        self._pump()
        while True:
            waiting = [request for request in self._live.values()
                       if tags is None or request.tag in tags]
            if not waiting:
                return
            if any(request.session < self.link.session or request.state == IN_DOUBT
                   for request in waiting):
                self._credit_poll(deadline, f"{len(waiting)} completions")
            else:
                self._step(deadline, f"{len(waiting)} completions")

    drain = wait

    def outcome(self, tag):
        request = self._latest.get(tag)
        return None if request is None else request.outcome

    def summary(self):
        counts = {}
        for request in self.requests:
            counts[request.outcome] = counts.get(request.outcome, 0) + 1
        return counts

    @property
    def outstanding(self):
        return len(self._live)

    @property
    def credits(self):
        return self._credits

    # -------------------------------------------------------------------------
    #  Trace
    # -------------------------------------------------------------------------
    def arm_trace(self, classes=0x3F, trigger=0, kind=None):
        self._ensure_open()
        if isinstance(trigger, str):
            trigger = regs.TRACE_SOURCES[trigger]
        control = ((classes & 0x3F) << regs.TRACE_CLASS_SHIFT) | ((trigger & 0x3) << regs.TRACE_SOURCE_SHIFT)
        writes = []
        if kind is not None:
            writes.append(("TRACE_TRIGGER_KIND", rec.kind_number(kind)))
        writes += [("TRACE_CONTROL", control), ("TRACE_CONTROL", control | regs.TRACE_ARM)]
        self._write_confirmed(writes)
        self.capture = Capture(control, self.link.session, self.core_resets)
        return control

    def force_trigger(self):
        control = self._trace_control()
        self._write_confirmed([("TRACE_CONTROL", control | regs.TRACE_ARM | regs.TRACE_FORCE)])

    def _trace_control(self):
        if self.capture is None:
            control = self.read_register("TRACE_CONTROL") & ~(regs.TRACE_ARM | regs.TRACE_FORCE)
            self.capture = Capture(control, self.link.session, self.core_resets)
        return self.capture.control

    def follow_trace(self, chunk=TRACE_CHUNK, poll_us=TRACE_POLL_US):
        """Read the armed capture back while design time runs."""
        self._ensure_open()
        if self.capture is None:
            raise EngineError("no trace capture is armed to follow")
        capture = self.capture
        capture.following = True
        capture.chunk = chunk
        capture.poll_ps = int(poll_us * MICROSECOND)
        capture.next_read_ps = self.link.now_ps()
        self._follow()

    def _follow(self):
        capture = self.capture
        if capture is None or not capture.following:
            return
        reading = capture.reading
        if reading is not None:
            if not reading.done:
                return
            capture.reading = None
            self._take_trace_group(capture, reading)

        # a short group means the ring is drained, so the next read waits a poll
        now = self.link.now_ps()
        if now >= capture.next_read_ps:
            capture.reading = self._request(proto.trace_read(capture.chunk), "trace",
                                            count=capture.chunk)

    def _take_trace_group(self, capture, pending):
        capture.doubt = None
        if pending.lost:
            capture.gaps.append(Gap(len(capture.values), f"bridge session {self.link.session} "
                                                         "began during a trace read"))
            return 0
        records = [value for value in pending.value if value >> 103 != 0]
        capture.values.extend(records)
        capture.groups += 1
        if len(records) != len(pending.value):
            capture.gaps.append(Gap(len(capture.values), f"{len(pending.value) - len(records)} "
                                                         "unwritten records read back"))
        if len(pending.value) < capture.chunk:
            capture.next_read_ps = self.link.now_ps() + capture.poll_ps
        return len(pending.value)

    def read_trace(self, path=None, stop=True, chunk=TRACE_CHUNK):
        self._ensure_open()
        control = self._trace_control()
        capture = self.capture
        if stop:
            # records still in the merge buffers are written after the disarm
            self._write_confirmed([("TRACE_CONTROL", control)])
            self.run(2)

        # the followed read still out is taken before the counts are read
        following, capture.following = capture.following, False
        if capture.reading is not None:
            pending, capture.reading = capture.reading, None
            try:
                self._await(pending, "a trace read")
            except LostCommand:
                pass
            self._take_trace_group(capture, pending)

        status = self.read_register("TRACE_STATUS")
        lost = self.read_register("TRACE_LOST")
        written = self.read_register("TRACE_WRITTEN")
        peak = self.read_register("TRACE_PEAK") & 0x1FFF

        capture.chunk = chunk
        while True:
            pending = self._request(proto.trace_read(chunk), "trace", count=chunk)
            try:
                self._await(pending, "a trace read")
            except LostCommand:
                pass
            if pending.lost:
                self._take_trace_group(capture, pending)
                continue
            if not self._take_trace_group(capture, pending):
                break
        capture.following = following and not stop
        values = capture.values

        if self.core_resets != capture.core_resets:
            capture.gaps.append(Gap(len(values), "a core reset emptied the trace buffer"))
        elif stop:
            missing = (written - len(values)) % (1 << 32)
            if missing and len(capture.gaps) == 1 and capture.gaps[0].records is None:
                capture.gaps[0].records = missing
            elif missing and not capture.gaps:
                # the records read do not say where the others went
                capture.gaps.append(Gap(0, f"{len(values)} records read back of the {written} "
                                           "of TRACE_WRITTEN"))

        result = TraceResult(list(values), list(capture.gaps), self.configuration, status, lost, path,
                             written, peak)
        if path is not None:
            write_trace_file(path, result)
        return result

    def close(self):
        self.link.close()
        if self.responder is not None:
            self.responder.close()

# -----------------------------------------------------------------------------
#  Trace files with gaps
# -----------------------------------------------------------------------------

GAP_PREFIX = "# gap"


def write_trace_file(path, result):
    gaps = sorted(result.gaps, key=lambda gap: gap.after)
    with open(path, "w", encoding="ascii") as file:
        file.write(f"# configuration 0x{result.configuration:08x}\n")
        file.write(f"# trace status 0x{result.status:08x}, {result.lost} records lost in capture, "
                   f"{result.written} written, at most {result.peak} unread\n")
        index = 0
        for position, value in enumerate(result.values):
            while index < len(gaps) and gaps[index].after == position:
                _write_gap(file, gaps[index])
                index += 1
            file.write(rec.format_line(value) + "\n")
        for gap in gaps[index:]:
            _write_gap(file, gap)


def _write_gap(file, gap):
    count = "an unknown number of" if gap.records is None else str(gap.records)
    file.write(f"{GAP_PREFIX} after record {gap.after}: {count} records missing, {gap.reason}\n")


def trace_gaps(lines):
    return [(number, text.strip()) for number, text in enumerate(lines, start=1)
            if text.strip().startswith(GAP_PREFIX)]


def replay_trace(path, **options):
    try:
        with open(path, encoding="ascii", errors="replace") as file:
            lines = file.readlines()
    except OSError as error:
        return ReplayResult(False, False, f"cannot read {path}: {error.strerror}", 0, 0, [])
    try:
        records = rec.parse_trace(lines)
        configuration = rec.parse_configuration(lines)
    except rec.TraceFormatError as error:
        return ReplayResult(False, False, f"line {error.line}: {error.message}", 0, 0, [])

    gaps = trace_gaps(lines)
    kept = records
    if gaps:
        first = gaps[0][0]
        kept = [record for record in records if record.line < first]
    result = model_replay.replay_records(kept, configuration=configuration, **options)
    skipped = len(records) - len(kept)
    message = result.message
    if gaps and result.passed:
        message = (f"replayed {len(kept)} records up to the gap at line {gaps[0][0]}; "
                   f"{skipped} records after it were not replayed")
    return ReplayResult(result.passed, result.passed and not gaps, message, len(kept), skipped,
                        gaps, result)
