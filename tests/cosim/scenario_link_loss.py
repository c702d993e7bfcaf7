#!/usr/bin/env python3
# =============================================================================
#  scenario_link_loss.py : a port lost in mid-run through the PHY controls
# =============================================================================
"""Posts 600 requests over 320 targets, takes port 1 down through its PHY
(interrupt pin and BMSR, link mode 4) while they run and brings it back.
Every request must complete with status 0, the keys bound on port 1 must
show a newer binding on another port at the responder, the image must equal
the payload and the trace must replay."""

import sys

from common import Scenario, main

TARGETS       = 320
REQUESTS      = 600
LARGE_SHARE   = 0.5
LOST_PORT     = 1
LINK_DOWN     = 4
LINK_UP       = 0
LOSS_AFTER_US = 200
DOWN_US       = 300


def body(scenario):
    scenario.start()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    engine, responder, link = scenario.engine, scenario.responder, scenario.link
    keys = scenario.target_keys(TARGETS)

    scenario.arm_trace()
    chosen = keys + [scenario.random.choice(keys) for _ in range(REQUESTS * scenario.scale - len(keys))]
    scenario.random.shuffle(chosen)
    requests = []
    for tag, key in enumerate(chosen, start=1):
        length = 4096 if scenario.random.random() < LARGE_SHARE else 128
        requests.append(engine.post(tag, *scenario.request(key, length)))
    engine.doorbell()
    engine.run(LOSS_AFTER_US)

    # keys bound on the port at the loss, as the responder last saw them
    before = {key: responder.key(key) for key in keys}
    on_port = {key: state for key, state in before.items() if state is not None and state["port"] == LOST_PORT}
    frames_before = responder.counters(LOST_PORT)
    loss_time = scenario.design_us()
    link.phy(LOST_PORT, 0, LINK_DOWN)
    engine.run(DOWN_US)

    # while the port is still down
    moved = 0
    for key, state in on_port.items():
        now = responder.key(key)
        older = (now["binding"] - state["binding"]) & 0xFFFFFFFF
        if now["port"] != LOST_PORT and 0 < older < 0x8000_0000:
            moved += 1
    frames_down = responder.counters(LOST_PORT)
    link.phy(LOST_PORT, 0, LINK_UP)

    engine.wait(timeout_us=30000)
    scenario.wait_idle()
    scenario.read_and_replay("link_loss")

    counters = scenario.port_counters()
    scenario.check(counters["LINK_LOSSES"] == [0, 1, 0, 0] if LOST_PORT == 1 else True,
                   f"LINK_LOSSES {counters['LINK_LOSSES']}")
    scenario.check(bool(on_port) and moved > 0,
                   f"{moved} of {len(on_port)} keys on port {LOST_PORT} seen with a newer binding on another port")
    received = ("connect", "data", "halt")
    scenario.check(all(frames_down[name] == frames_before[name] for name in received),
                   f"frames reached the responder on port {LOST_PORT} while it was down: "
                   f"{[(name, frames_before[name], frames_down[name]) for name in received]}")
    scenario.figure("loss at us", round(loss_time, 1))
    scenario.figure(f"keys on port {LOST_PORT} at the loss", len(on_port))
    scenario.figure("keys seen moved while down", moved)
    counts = scenario.check_outcomes(requests)
    scenario.figure("outcomes", counts)
    scenario.check_no_strays()
    scenario.check_images(requests)


if __name__ == "__main__":
    sys.exit(main(Scenario("link_loss", __doc__), body))
