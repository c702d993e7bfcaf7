# =============================================================================
#  workload.py : workload files, generator and runner
# =============================================================================

import json
import os
import random
from dataclasses import dataclass, field

from .engine import MICROSECOND
from .protocol import HOST_MEMORY_BYTES, LENGTH_MAX

DOORBELL_BATCH = 16
CHECK_LIMIT    = 64


class WorkloadError(ValueError):
    pass


@dataclass
class Workload:
    buffers: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    times_us: list = None


@dataclass
class WorkloadResult:
    requests: list
    summary: dict
    start_ps: int
    end_ps: int

    @property
    def rate(self):
        elapsed = (self.end_ps - self.start_ps) / (1_000_000 * MICROSECOND)
        return len(self.requests) / elapsed if elapsed > 0 else 0.0

# -----------------------------------------------------------------------------
#  Values
# -----------------------------------------------------------------------------

def _number(item, name, low=0, high=0xFFFFFFFF, default=None):
    value = item.get(name, default)
    if value is None:
        raise WorkloadError(f"'{name}' is missing")
    if isinstance(value, str):
        try:
            value = int(value, 0)
        except ValueError:
            raise WorkloadError(f"'{name}' of {value!r} is not a number") from None
    if isinstance(value, bool) or not isinstance(value, int) or not low <= value <= high:
        raise WorkloadError(f"'{name}' of {value!r} is not an integer from {low} to {high}")
    return value


def pattern_bytes(pattern, address, length):
    if pattern == "address":
        first = address - address % 4
        words = range(first, address + length + 3, 4)
        data = b"".join((word & 0xFFFFFFFF).to_bytes(4, "big") for word in words)
        return data[address - first:address - first + length]
    if pattern == "zero":
        return bytes(length)
    if pattern == "ones":
        return b"\xff" * length
    try:
        value = int(pattern, 0)
    except (TypeError, ValueError):
        raise WorkloadError(f"unknown pattern {pattern!r}") from None
    if not 0 <= value <= 0xFF:
        raise WorkloadError(f"pattern byte {pattern} does not fit 8 bits")
    return bytes([value]) * length

# -----------------------------------------------------------------------------
#  Files
# -----------------------------------------------------------------------------

def _buffer(item, folder):
    address = _number(item, "host_address", 0, HOST_MEMORY_BYTES - 16)
    if address % 16:
        raise WorkloadError(f"buffer host_address 0x{address:x} is not a multiple of 16")
    if "file" in item:
        path = os.path.join(folder, item["file"])
        try:
            with open(path, "rb") as file:
                data = file.read()
        except OSError as error:
            raise WorkloadError(f"cannot read {path}: {error.strerror}") from None
    else:
        length = _number(item, "length", 1, HOST_MEMORY_BYTES)
        data = pattern_bytes(item.get("pattern", "address"), address, length)
    if address + len(data) > HOST_MEMORY_BYTES:
        raise WorkloadError(f"buffer at 0x{address:x} runs past the end of host memory")
    return address, data


def _request(item, tag):
    if not isinstance(item, dict):
        raise WorkloadError(f"request {item!r} is not an object")
    return {"tag":            _number(item, "tag", 0, 0xFFFF, tag),
            "key":            _number(item, "key"),
            "host_address":   _number(item, "host_address", 0, HOST_MEMORY_BYTES - 16),
            "length":         _number(item, "length", 1, LENGTH_MAX),
            "remote_address": _number(item, "remote_address")}


def generate(spec):
    targets = _number(spec, "targets", 1, 0x10000)
    count = _number(spec, "count", 1, 10_000_000)
    rate = spec.get("rate")
    if rate is not None and (isinstance(rate, bool) or not isinstance(rate, (int, float))
                             or rate <= 0):
        raise WorkloadError(f"'rate' of {rate!r} is not a positive number of requests a second")
    seed = _number(spec, "seed", default=1)
    key_base = _number(spec, "key_base", default=0x00010000)
    host_address = _number(spec, "host_address", 0, HOST_MEMORY_BYTES - 16, 0)
    remote_base = _number(spec, "remote_base", default=0)

    size = spec.get("size")
    if isinstance(size, list):
        mix = []
        for entry in size:
            if not (isinstance(entry, list) and len(entry) == 2):
                raise WorkloadError(f"size mix entry {entry!r} is not [size, weight]")
            mix.append((_number({"size": entry[0]}, "size", 1, LENGTH_MAX),
                        _number({"weight": entry[1]}, "weight", 1, 1_000_000)))
    else:
        mix = [(_number(spec, "size", 1, LENGTH_MAX), 1)]
    sizes = [entry[0] for entry in mix]
    weights = [entry[1] for entry in mix]
    largest = max(sizes)

    generator = random.Random(seed)
    offsets = {}
    requests = []
    times = [] if rate is not None else None
    for index in range(count):
        target = generator.randrange(targets)
        length = generator.choices(sizes, weights)[0]
        slot = offsets.get(target, 0)
        offsets[target] = slot + 1
        requests.append({"tag": index & 0xFFFF, "key": (key_base + target) & 0xFFFFFFFF,
                         "host_address": host_address, "length": length,
                         "remote_address": (remote_base + slot * largest) & 0xFFFFFFFF})
        if times is not None:
            times.append(index * 1_000_000 / rate)
    buffers = [(host_address, pattern_bytes("address", host_address, largest))]
    return Workload(buffers, requests, times)


def parse_workload(data, folder="."):
    if isinstance(data, list):
        data = {"requests": data}
    if not isinstance(data, dict):
        raise WorkloadError("a workload is a list of requests or an object")
    if "generator" in data:
        if "requests" in data:
            raise WorkloadError("a workload has either requests or a generator, not both")
        spec = data["generator"]
        if not isinstance(spec, dict):
            raise WorkloadError("'generator' is not an object")
        return generate(spec)
    if not isinstance(data.get("requests"), list):
        raise WorkloadError("a workload needs 'requests' or 'generator'")
    buffers = [_buffer(item, folder) for item in data.get("buffers", [])]
    requests = [_request(item, index & 0xFFFF) for index, item in enumerate(data["requests"])]
    return Workload(buffers, requests)


def read_workload(path):
    try:
        with open(path, encoding="utf-8") as file:
            data = json.load(file)
    except OSError as error:
        raise WorkloadError(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise WorkloadError(f"{path}: {error}") from None
    return parse_workload(data, os.path.dirname(os.path.abspath(path)))

# -----------------------------------------------------------------------------
#  Runner
# -----------------------------------------------------------------------------

def run_workload(engine, workload, timeout_us=None):
    for address, data in workload.buffers:
        engine.load(address, data)

    start = engine.link.now_ps()
    posted = []
    unrung = 0
    for index, item in enumerate(workload.requests):
        if workload.times_us is not None:
            due = start + int(workload.times_us[index] * MICROSECOND)
            ahead = due - engine.link.now_ps()
            if ahead > 0:
                if unrung:
                    engine.doorbell()
                    unrung = 0
                engine.run(ahead / MICROSECOND)
        if engine.tag_busy(item["tag"]):
            if unrung:
                engine.doorbell()
                unrung = 0
            engine.wait(tags=[item["tag"]], timeout_us=timeout_us)
        posted.append(engine.post(item["tag"], item["key"], item["host_address"], item["length"],
                                  item["remote_address"], timeout_us=timeout_us))
        unrung += 1
        if unrung == DOORBELL_BATCH or workload.times_us is not None:
            engine.doorbell()
            unrung = 0
    if unrung:
        engine.doorbell()

    # The last wait covers the whole backlog, so without a time-out of its
    # own it is given 1 ms plus the payload at 100 MB/s, a quarter of the
    # line rate of four ports.
    backlog_us = 1000 + sum(item["length"] for item in workload.requests) / 100
    engine.wait(timeout_us=timeout_us if timeout_us is not None else backlog_us)
    end = engine.link.now_ps()

    summary = {}
    for request in posted:
        summary[request.outcome] = summary.get(request.outcome, 0) + 1
    return WorkloadResult(posted, summary, start, end)


def check_payload(workload, result, responder, limit=CHECK_LIMIT):
    """Compare the responder's image with host memory for delivered requests."""
    memory = {}
    for address, data in workload.buffers:
        memory[address] = data
    problems = []
    checked = 0
    for request in result.requests:
        if request.outcome != "delivered" or checked == limit:
            continue
        expected = None
        for address, data in memory.items():
            if address <= request.host_address and request.host_address + request.length <= address + len(data):
                offset = request.host_address - address
                expected = data[offset:offset + request.length]
        if expected is None:
            continue
        checked += 1
        image = responder.read(request.key >> 16, request.remote_address, request.length)
        if image != list(expected):
            first = next(index for index in range(request.length) if image[index] != expected[index])
            problems.append(f"tag {request.tag}: byte {first} at remote 0x{request.remote_address + first:x} "
                            f"reads {image[first]}, host memory holds {expected[first]}")
    return checked, problems
