# =============================================================================
#  common.py : setup, loads and checks shared by the scenarios
# =============================================================================

import argparse
import json
import os
import random
import sys
import time

from processes import ROOT, Bench

sys.path[:0] = [os.path.join(ROOT, "host"), os.path.join(ROOT, "model")]

from dci_host.engine import Engine, replay_trace           # noqa: E402
from dci_host.link import CosimLink                          # noqa: E402
from dci_host.responder import ResponderControl              # noqa: E402

# -----------------------------------------------------------------------------
#  Settings of every scenario
# -----------------------------------------------------------------------------

PREFIX          = 0x02C0_FF00
SOURCE          = 0x0200_DC10_0000
IDLE_US         = 10
RETRANSMIT_US   = 30
RETRY_LIMIT     = 8
PAYLOAD_ADDRESS = 0x0010_0000
PAYLOAD_BYTES   = 65536
REMOTE_BASE     = 0x0001_0000
REMOTE_SLOT     = 4096
TRACE_CLASSES   = 0x0F
FIRST_NODE      = 0x0100


# Planted faults: a payload byte flipped before the image compare, a context
# bit flipped in the first BIND of a trace file before its replay, the fault
# settings of a scenario left out, a core reset that the responder is not
# told of, and a capture left unread until the traffic has drained.
PLANTS = ("image", "replay", "no-faults", "no-forget", "no-follow")


class Scenario:
    """One scenario run: the bench, the host library objects, its checks
    and its figures, and a JSON result for the runner."""

    def __init__(self, name, description):
        parser = argparse.ArgumentParser(description=description)
        parser.add_argument("--log", default=os.path.join(ROOT, "build", "cosim_tests", name))
        parser.add_argument("--seed", type=int, default=1)
        parser.add_argument("--scale", type=int, default=1,
                            help="multiplies the request counts (full-length runs)")
        parser.add_argument("--reset-by-pin", action="store_true",
                            help="reset the core by the reset pin instead of DOMAIN_RESET")
        parser.add_argument("--plant", choices=PLANTS,
                            help="plant a fault that a check of the scenario must report")
        self.arguments = parser.parse_args()
        self.name = name
        self.log = self.arguments.log
        self.scale = self.arguments.scale
        self.random = random.Random(self.arguments.seed)
        self.failures = []
        self.passed = 0
        self.figures = {}
        self.started = time.monotonic()
        self.bench = None
        self.link = None
        self.responder = None
        self.engine = None
        self.remote_next = {}
        self.retransmit_us = RETRANSMIT_US
        os.makedirs(self.log, exist_ok=True)

    # checks and figures
    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failures.append(text)
            print(f"FAILED: {text}", flush=True)
        return condition

    def figure(self, name, value):
        self.figures[name] = value
        print(f"{name}: {value}", flush=True)

    # bench
    def start(self, connect=True):
        self.bench = Bench(self.log).start()
        if connect:
            self.connect()
        return self

    def connect(self):
        self.link = CosimLink(self.bench.socket)
        return self.connect_engine()

    def link_from_environment(self):
        """A host program run by another scenario process, which owns the
        bench and passes its sockets in the environment."""
        self.bench = None
        self.link = CosimLink(os.environ["DCI_COSIM_SOCKET"])
        self.responder = ResponderControl(os.environ["DCI_COSIM_CONTROL"])
        self.engine = Engine(self.link, self.responder)
        return self.engine

    def connect_engine(self):
        self.responder = ResponderControl(self.bench.control)
        self.engine = Engine(self.link, self.responder)
        return self.engine

    def power_up(self, retransmit_us=RETRANSMIT_US):
        engine = self.engine
        engine.open()
        self.retransmit_us = retransmit_us
        engine.configure(enable=True, ports=0xF, idle_us=IDLE_US, retransmit_us=retransmit_us,
                         retry_limit=RETRY_LIMIT, destination_prefix=PREFIX, source_address=SOURCE)
        engine.wait_ports(timeout_us=2000)
        self.responder.set("all", "seed", self.arguments.seed)

    def reset_core(self):
        if self.arguments.plant == "no-forget":
            self.engine.responder = None
        self.engine.reset(timeout_us=3000, by_pin=self.arguments.reset_by_pin)
        self.engine.responder = self.responder

    def design_us(self):
        return self.link.now_ps() / 1e6

    # host memory
    def load_payload(self, size=PAYLOAD_BYTES):
        self.payload = bytes(self.random.randrange(256) for _ in range(size))
        self.engine.load(PAYLOAD_ADDRESS, self.payload)

    # targets and requests
    @staticmethod
    def target_keys(count, first_node=FIRST_NODE):
        return [((first_node + index) << 16) | (0x40 + index) for index in range(count)]

    def request(self, key, length):
        """Picks a host range of the payload and the next free remote slot of
        the key's node, so no two requests write the same remote bytes."""
        host = self.random.randrange(0, PAYLOAD_BYTES - length + 1) // 16 * 16
        node = key >> 16
        slot = self.remote_next.get(node, 0)
        self.remote_next[node] = slot + 1
        return key, PAYLOAD_ADDRESS + host, length, REMOTE_BASE + slot * REMOTE_SLOT

    def check_images(self, requests, label="memory image"):
        """Compares the responder's image of each delivered request with the
        payload it was read from."""
        mismatched = []
        payload = self.payload
        if self.arguments.plant == "image":
            payload = bytearray(payload)
            payload[requests[0].host_address - PAYLOAD_ADDRESS] ^= 0x01
        for request in requests:
            host = request.host_address - PAYLOAD_ADDRESS
            image = self.responder.read(request.key >> 16, request.remote_address, request.length)
            if None in image or bytes(image) != payload[host:host + request.length]:
                mismatched.append(request.tag)
        self.check(not mismatched, f"{label}: {len(mismatched)} of {len(requests)} requests differ "
                                   f"from the payload (tags {mismatched[:8]})")
        return not mismatched

    def check_outcomes(self, requests, allowed=("delivered",), label="outcomes"):
        counts = {}
        for request in requests:
            counts[request.outcome] = counts.get(request.outcome, 0) + 1
        wrong = {outcome: count for outcome, count in counts.items() if outcome not in allowed}
        self.check(not wrong, f"{label}: {counts}")
        return counts

    def check_no_strays(self):
        self.check(not self.engine.unexpected,
                   f"{len(self.engine.unexpected)} completions of tags not outstanding: "
                   f"{self.engine.unexpected[:4]}")

    # trace
    def arm_trace(self, follow=False):
        self.engine.arm_trace(classes=TRACE_CLASSES)
        if follow and self.arguments.plant != "no-follow":
            self.engine.follow_trace()

    def read_and_replay(self, label, complete=True, expect_gap=False):
        path = os.path.join(self.log, f"{label}.txt")
        result = self.engine.read_trace(path)
        if self.arguments.plant == "replay":
            plant_context_bit(path)
        replay = replay_trace(path, complete=complete and not expect_gap)
        self.check(result.lost == 0 and not result.full,
                   f"{label}: {result.lost} records lost, TRACE_STATUS 0x{result.status:08x}")
        self.check(replay.passed, f"{label}: replay failed: {replay.message}")
        if expect_gap:
            self.check(bool(replay.gaps) and not replay.complete, f"{label}: no gap marked in {path}")
        else:
            self.check(result.written == len(result.values),
                       f"{label}: {len(result.values)} records read, TRACE_WRITTEN {result.written}")
            self.check(replay.complete, f"{label}: replay not complete: {replay.message}")
        print(f"{label}: {len(result.values)} records of {result.written} written, at most "
              f"{result.peak} unread, {replay.replayed} replayed, {len(replay.gaps)} gaps: "
              f"{replay.message or 'pass'}", flush=True)
        return result, replay

    # end
    def wait_idle(self):
        """Idle time, the HALT exchange and a margin, so every context
        returns to the pool."""
        self.engine.run(IDLE_US + 2 * self.retransmit_us + 20)
        free = self.engine.read_register("FREE_CONTEXTS") & 0x3FF
        credits = self.engine.read_register("CREDITS") & 0xFFF
        waiting = self.engine.read_register("WAITING_REQUESTS") & 0xFFF
        self.check(free == self.engine.contexts and credits == self.engine.descriptors and waiting == 0,
                   f"idle: FREE_CONTEXTS {free}, CREDITS {credits}, WAITING_REQUESTS {waiting}")

    def port_counters(self):
        counters = {}
        for name in ("FRAMES_SENT", "RETRANSMISSIONS", "FRAMES_DROPPED", "LINK_LOSSES"):
            counters[name] = [self.engine.read_register(f"{name}_{port}") for port in range(4)]
        return counters

    def write_result(self):
        with open(os.path.join(self.log, "result.json"), "w") as handle:
            json.dump({"name": self.name, "passed": self.passed, "failures": self.failures,
                       "figures": self.figures}, handle, indent=1, default=str)
        print(f"{self.name}: {self.passed} checks passed, {len(self.failures)} failed")
        return 1 if self.failures else 0

    def finish(self):
        if self.bench is None:
            self.link.close()
            self.responder.close()
            return self.write_result()
        if self.link is not None:
            self.figure("design time us", round(self.design_us(), 1))
            self.figure("engine", self.port_counters())
            counters = self.responder.counters()
            self.figure("responder", counters)
            self.check(counters.get("unknown", 0) == 0, f"responder: {counters.get('unknown')} unknown frames")
            self.link.quit()
            self.responder.quit()
        codes = self.bench.stop()
        output = self.bench.harness_output()
        self.check(codes.get("harness") == 0, f"harness exit code {codes.get('harness')}")
        self.check("TEST FAILED" not in output, "a model check of the harness failed")
        bad = [line for line in output.splitlines() if "bad frames" in line and " 0 bad frames" not in line]
        self.check(not bad, f"bad frames from the FPGA: {bad}")
        self.figure("design us per wall second", self.bench.design_rate())
        self.figure("wall seconds", round(time.monotonic() - self.started, 1))
        return self.write_result()

    def abort(self, error):
        self.check(False, f"{type(error).__name__}: {error}")
        if self.bench is not None:
            self.bench.stop(seconds=0.5)
        self.figure("wall seconds", round(time.monotonic() - self.started, 1))
        return self.write_result()


def plant_context_bit(path):
    """Flips the lowest context bit, payload bit 19, of the first BIND."""
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        if not line.startswith("#") and int(line, 16) >> 103 == 0x01:
            lines[number] = f"{int(line, 16) ^ (1 << 19):027x}\n"
            break
    with open(path, "w") as handle:
        handle.writelines(lines)


def main(scenario, body):
    """Runs body(scenario) and returns the exit code: 0 only when every check
    passed. An exception is a failure."""
    try:
        body(scenario)
    except Exception as error:        # noqa: BLE001 - any error fails the scenario
        import traceback
        traceback.print_exc()
        return scenario.abort(error)
    return scenario.finish()
