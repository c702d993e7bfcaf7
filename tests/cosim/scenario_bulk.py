#!/usr/bin/env python3
# =============================================================================
#  scenario_bulk.py : 2,000 mixed writes over 320 targets, one doorbell
# =============================================================================
"""Loads a payload, posts 2,000 requests of 128 bytes and 4 KB over 320
targets, rings one doorbell for all of them, and checks every completion,
the responder's image of every request and the replay of the whole trace.

One capture is armed before the first post and read back while the requests
run, because the run writes more records than the ring of 4,096 holds. The
records read must equal TRACE_WRITTEN, the ring must never fill, and the
capture must hold one COMPLETE of status 0 for every tag. A
full-length run posts further batches of 2,000, each with its own doorbell,
into the same capture."""

import sys

from common import Scenario, main
from dci_model import records as rec

TARGETS     = 320
REQUESTS    = 2000
LARGE_SHARE = 0.15


def body(scenario):
    scenario.start()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    engine = scenario.engine
    keys = scenario.target_keys(TARGETS)

    scenario.arm_trace(follow=True)
    requests = []
    tag = 1
    rung = []
    for batch in range(scenario.scale):
        # every target at least once a batch
        chosen = keys + [scenario.random.choice(keys) for _ in range(REQUESTS - len(keys))]
        scenario.random.shuffle(chosen)
        for key in chosen:
            length = 4096 if scenario.random.random() < LARGE_SHARE else 128
            requests.append(engine.post(tag, *scenario.request(key, length)))
            tag += 1
        engine.doorbell()
        rung.append(scenario.design_us())
    engine.wait(timeout_us=20000 * scenario.scale)
    finished = scenario.design_us()
    scenario.wait_idle()
    result, replay = scenario.read_and_replay("bulk")

    # every tag completed once in the capture
    completions = {}
    for value in result.values:
        if value >> 103 == rec.COMPLETE:
            record = rec.unpack(value)
            completions.setdefault(record["tag"], []).append(record["status"])
    missing = [request.tag for request in requests if completions.get(request.tag) != [0]]
    scenario.check(not missing and len(completions) == len(requests),
                   f"capture: {len(missing)} of {len(requests)} tags without exactly one COMPLETE "
                   f"of status 0 (tags {missing[:8]}), {len(completions)} tags completed")

    counts = scenario.check_outcomes(requests)
    scenario.figure("requests", len(requests))
    scenario.figure("targets", len({request.key for request in requests}))
    scenario.figure("outcomes", counts)
    scenario.figure("4 KB requests", sum(1 for request in requests if request.length == 4096))
    scenario.figure("doorbells at us", [round(time, 1) for time in rung])
    scenario.figure("us from the first doorbell to the last completion", round(finished - rung[0], 1))
    scenario.figure("trace records read", len(result.values))
    scenario.figure("TRACE_WRITTEN", result.written)
    scenario.figure("TRACE_PEAK", result.peak)
    scenario.figure("trace groups read", engine.capture.groups)
    scenario.figure("records replayed", replay.replayed)
    scenario.figure("tags completed in the capture", len(completions))
    scenario.check(not engine.events, f"session events in a run without resets: {engine.events}")
    scenario.check_no_strays()
    scenario.check_images(requests)


if __name__ == "__main__":
    sys.exit(main(Scenario("bulk", __doc__), body))
