#!/usr/bin/env python3
# =============================================================================
#  scenario_core_reset.py : a core reset from the host in mid-run
# =============================================================================
"""Posts 400 requests over 320 targets, resets the core through the core bit
of DOMAIN_RESET while they run, and posts 400 more with the same tags to the
same keys. The library's reset waits for the full pool and credits and has
the responder forget its keys, because binding numbers start again at zero.

Every request of the first round must end delivered or void, every request
of the second must be delivered, no CONNECT may be dropped as stale after
the reset, no completion may arrive for a tag that is not outstanding, and
the capture of the second round must replay."""

import sys

from common import Scenario, main

TARGETS        = 320
REQUESTS       = 400
RESET_AFTER_US = 300


def post_round(scenario, keys):
    chosen = keys + [scenario.random.choice(keys) for _ in range(REQUESTS - len(keys))]
    scenario.random.shuffle(chosen)
    requests = []
    for tag, key in enumerate(chosen, start=1):
        length = 4096 if scenario.random.random() < 0.25 else 128
        requests.append(scenario.engine.post(tag, *scenario.request(key, length)))
    scenario.engine.doorbell()
    return requests


def body(scenario):
    scenario.start()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    engine, responder = scenario.engine, scenario.responder
    keys = scenario.target_keys(TARGETS)

    first = post_round(scenario, keys)
    engine.run(RESET_AFTER_US)
    before = responder.counters()
    scenario.reset_core()
    scenario.check(engine.core_resets == 1, f"{engine.core_resets} core resets seen by the library")
    counts = scenario.check_outcomes(first, allowed=("delivered", "void"), label="first round")
    scenario.figure("first round outcomes", counts)
    scenario.check(counts.get("void", 0) > 0, "no request of the first round was out at the reset")
    delivered = [request for request in first if request.outcome == "delivered"]
    scenario.check_images(delivered, label="first round image, delivered tags")

    # the same tags and keys again
    scenario.power_up(retransmit_us=100)
    after_reset = responder.counters()
    scenario.arm_trace()
    second = post_round(scenario, keys)
    engine.wait(timeout_us=30000)
    scenario.wait_idle()
    scenario.read_and_replay("after_reset")

    after = responder.counters()
    stale = after["stale"] - after_reset["stale"]
    scenario.check(stale == 0, f"{stale} frames dropped as stale after the reset")
    scenario.check(after["connect_ack"] - after_reset["connect_ack"] == after["connect"] - after_reset["connect"],
                   "a CONNECT after the reset went unanswered")
    scenario.figure("stale before the reset", before["stale"])
    counts = scenario.check_outcomes(second, label="second round")
    scenario.figure("second round outcomes", counts)
    scenario.check_no_strays()
    scenario.check_images(second, label="second round image")


if __name__ == "__main__":
    sys.exit(main(Scenario("core_reset", __doc__), body))
