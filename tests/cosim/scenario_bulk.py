#!/usr/bin/env python3
# =============================================================================
#  scenario_bulk.py : 2,000 mixed writes over 320 targets
# =============================================================================
"""Loads a payload, posts 2,000 requests of 128 bytes and 4 KB over 320
targets in four rounds of 500, each rung by one doorbell, and checks every
completion, the responder's image of every request and the replay of each
round's trace.

Each round has its own capture because the trace buffer holds 4,096 records
and a round of 500 requests writes about 2,500, so every record of the run is
read back and replayed."""

import sys

from common import Scenario, main

TARGETS        = 320
ROUNDS         = 4
ROUND_REQUESTS = 500
LARGE_SHARE    = 0.15


def body(scenario):
    scenario.start()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    engine = scenario.engine
    keys = scenario.target_keys(TARGETS)

    requests = []
    tag = 1
    for round_index in range(ROUNDS * scenario.scale):
        scenario.arm_trace()
        started = scenario.design_us()

        # every target at least once a round
        chosen = keys + [scenario.random.choice(keys) for _ in range(ROUND_REQUESTS - len(keys))]
        scenario.random.shuffle(chosen)
        for key in chosen:
            length = 4096 if scenario.random.random() < LARGE_SHARE else 128
            requests.append(engine.post(tag, *scenario.request(key, length)))
            tag += 1
        engine.doorbell()
        engine.wait(timeout_us=20000)
        finished = scenario.design_us()
        scenario.wait_idle()
        scenario.read_and_replay(f"round_{round_index + 1}")
        scenario.figure(f"round {round_index + 1} us from first post to last completion",
                        round(finished - started, 1))

    counts = scenario.check_outcomes(requests)
    scenario.figure("requests", len(requests))
    scenario.figure("outcomes", counts)
    scenario.figure("4 KB requests", sum(1 for request in requests if request.length == 4096))
    scenario.check(not engine.events, f"session events in a run without resets: {engine.events}")
    scenario.check_no_strays()
    scenario.check_images(requests)


if __name__ == "__main__":
    sys.exit(main(Scenario("bulk", __doc__), body))
