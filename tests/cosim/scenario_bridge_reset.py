#!/usr/bin/env python3
# =============================================================================
#  scenario_bridge_reset.py : bridge resets that cut a load and a readback
# =============================================================================
"""Two bridge resets, each from a write of the bridge bit of DOMAIN_RESET.

The first meets a load of host memory while 300 requests run: the write is
placed behind the second memory write command, so the commands behind it are
emptied from the bridge chip and the library must load them again. Every tag
must end delivered, or lost with its data in the responder's image, and the
capture of that traffic must replay.

The second cuts the readback of a capture 200 words into its second group of
records. The link stops reading there, as a slow host would, so the group is
cut for certain. The library must mark the gap in the trace file, the records
before it must replay, and the records after it must still be read."""

import sys

from common import Scenario, main

from dci_host import protocol
from dci_host.link import CosimLink
from dci_host.registers import ADDRESSES, DOMAIN_BRIDGE

TARGETS       = 320
REQUESTS      = 300
LOAD_ADDRESS  = 0x0020_0000
LOAD_BYTES    = 32768
CUT_AFTER_LOADS = 2
CUT_AFTER_WORDS = 1025 + 200
MEMORY_WRITE  = 0x5


class CuttingLink(CosimLink):
    """A co-simulation link that writes the bridge bit of DOMAIN_RESET on its
    own, after a given number of memory write commands or upstream words,
    as a fault injector standing beside the library. After a cut by words
    it takes no upstream word until the new session has begun."""

    def __init__(self, path):
        super().__init__(path)
        self.loads_left = None
        self.words_left = None
        self.holding = None
        self.cuts = 0

    def _cut(self):
        self.cuts += 1
        super().write(protocol.register_write(ADDRESSES["DOMAIN_RESET"], DOMAIN_BRIDGE))

    def write(self, words):
        command = super().write(words)
        if self.loads_left is not None and words[0] >> 28 == MEMORY_WRITE:
            self.loads_left -= 1
            if self.loads_left == 0:
                self.loads_left = None
                self._cut()
        return command

    def read(self, most=0xFFFF):
        if self.holding is not None:
            if self.session == self.holding:
                return []
            self.holding = None
        if self.words_left is not None:
            most = min(most, self.words_left)
        words = super().read(most)
        if self.words_left is not None and words:
            self.words_left -= len(words)
            if self.words_left <= 0:
                self.words_left = None
                self.holding = self.session
                self._cut()
        return words

    def run(self, duration_ps, until_word=False, until_session=False):
        if self.holding is not None:
            until_word = False
        return super().run(duration_ps, until_word, until_session)


def post_round(scenario, keys, first_tag):
    chosen = list(keys)
    scenario.random.shuffle(chosen)
    requests = []
    for tag, key in enumerate(chosen[:REQUESTS], start=first_tag):
        length = 4096 if scenario.random.random() < 0.25 else 128
        requests.append(scenario.engine.post(tag, *scenario.request(key, length)))
    scenario.engine.doorbell()
    return requests


def body(scenario):
    scenario.start(connect=False)
    scenario.link = CuttingLink(scenario.bench.socket)
    scenario.connect_engine()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    engine, link = scenario.engine, scenario.link
    keys = scenario.target_keys(TARGETS)

    # a load cut behind its second command while requests run
    scenario.arm_trace()
    requests = post_round(scenario, keys, 1)
    engine.run(100)
    sessions = link.session
    buffer = bytes(scenario.random.randrange(256) for _ in range(LOAD_BYTES))
    if scenario.arguments.plant != "no-faults":
        link.loads_left = CUT_AFTER_LOADS
    engine.load(LOAD_ADDRESS, buffer)
    scenario.check(link.cuts == 1 and link.session == sessions + 1,
                   f"load: {link.cuts} cuts, sessions {sessions} to {link.session}")
    back = engine.read_memory(LOAD_ADDRESS, LOAD_BYTES)
    scenario.check(back == buffer, "load: host memory differs from the buffer after the cut load")
    engine.wait(timeout_us=30000)
    scenario.wait_idle()
    counts = scenario.check_outcomes(requests, allowed=("delivered", "lost"), label="load cut outcomes")
    scenario.figure("load cut outcomes", counts)
    scenario.check_images(requests, label="load cut image, delivered and lost tags")
    scenario.read_and_replay("load_cut")

    # a readback cut after its first words
    scenario.arm_trace()
    second = post_round(scenario, keys, 1 + REQUESTS)
    engine.wait(timeout_us=30000)
    scenario.wait_idle()
    sessions = link.session
    if scenario.arguments.plant != "no-faults":
        link.words_left = CUT_AFTER_WORDS
    result, replay = scenario.read_and_replay("readback_cut", expect_gap=True)
    scenario.check(link.cuts == 2 and link.session == sessions + 1,
                   f"readback: {link.cuts} cuts, sessions {sessions} to {link.session}")
    scenario.check(len(replay.gaps) == 1 and replay.replayed > 0 and replay.skipped > 0,
                   f"readback: {len(replay.gaps)} gaps, {replay.replayed} records before and "
                   f"{replay.skipped} after")
    counts = scenario.check_outcomes(second, label="readback cut outcomes")
    scenario.figure("readback cut outcomes", counts)
    scenario.figure("readback records kept", (replay.replayed, replay.skipped))
    scenario.figure("session events", engine.events)
    scenario.check_no_strays()
    scenario.check_images(second, label="readback cut image")


if __name__ == "__main__":
    sys.exit(main(Scenario("bridge_reset", __doc__), body))
