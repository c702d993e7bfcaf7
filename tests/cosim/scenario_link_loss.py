#!/usr/bin/env python3
# =============================================================================
#  scenario_link_loss.py : a port lost in mid-run through the PHY controls
# =============================================================================
"""Posts 600 requests over 320 targets, takes port 1 down through its PHY
(interrupt pin and BMSR, link mode 4) while they run and brings it back.
Every request must complete with status 0, the keys bound on port 1 must
show a newer binding on another port at the responder while it is down, no
frame may reach the responder on that port meanwhile, the image must equal
the payload and the trace must replay. A full-length run repeats this
round with the loss on ports 2, 3 and 0 in turn."""

import sys

from common import Scenario, main

TARGETS       = 320
REQUESTS      = 600
LARGE_SHARE   = 0.5
FIRST_PORT    = 1
LINK_DOWN     = 4
LINK_UP       = 0
LOSS_AFTER_US = 200
DOWN_US       = 300
RECEIVED      = ("connect", "data", "halt")


def loss_round(scenario, keys, lost_port, label):
    engine, responder, link = scenario.engine, scenario.responder, scenario.link
    scenario.arm_trace()
    chosen = keys + [scenario.random.choice(keys) for _ in range(REQUESTS - len(keys))]
    scenario.random.shuffle(chosen)
    requests = []
    for tag, key in enumerate(chosen, start=1):
        length = 4096 if scenario.random.random() < LARGE_SHARE else 128
        requests.append(engine.post(tag, *scenario.request(key, length)))
    engine.doorbell()
    engine.run(LOSS_AFTER_US)

    # keys bound on the port at the loss, as the responder last saw them
    before = {key: responder.key(key) for key in keys}
    on_port = {key: state for key, state in before.items() if state is not None and state["port"] == lost_port}
    frames_before = responder.counters(lost_port)
    if scenario.arguments.plant != "no-faults":
        link.phy(lost_port, 0, LINK_DOWN)
    engine.run(DOWN_US)

    # while the port is still down
    moved = 0
    for key, state in on_port.items():
        now = responder.key(key)
        newer = (now["binding"] - state["binding"]) & 0xFFFF_FFFF
        if now["port"] != lost_port and 0 < newer < 0x8000_0000:
            moved += 1
    frames_down = responder.counters(lost_port)
    link.phy(lost_port, 0, LINK_UP)

    engine.wait(timeout_us=30000)
    scenario.wait_idle()
    scenario.read_and_replay(label)

    scenario.check(bool(on_port) and moved > 0,
                   f"{label}: {moved} of {len(on_port)} keys on port {lost_port} seen with a newer binding "
                   f"on another port")
    scenario.check(all(frames_down[name] == frames_before[name] for name in RECEIVED),
                   f"{label}: frames reached the responder on port {lost_port} while it was down: "
                   f"{[(name, frames_before[name], frames_down[name]) for name in RECEIVED]}")
    scenario.figure(f"{label}: keys on port {lost_port} at the loss, seen moved while down", (len(on_port), moved))
    return requests


def body(scenario):
    scenario.start()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    keys = scenario.target_keys(TARGETS)

    requests = []
    expected = [0, 0, 0, 0]
    for round_index in range(scenario.scale):
        lost_port = (FIRST_PORT + round_index) % 4
        expected[lost_port] += 1
        requests += loss_round(scenario, keys, lost_port, f"loss_{round_index + 1}_port_{lost_port}")

    counters = scenario.port_counters()
    scenario.check(counters["LINK_LOSSES"] == expected, f"LINK_LOSSES {counters['LINK_LOSSES']}, expected {expected}")
    counts = scenario.check_outcomes(requests)
    scenario.figure("outcomes", counts)
    scenario.check_no_strays()
    scenario.check_images(requests)


if __name__ == "__main__":
    sys.exit(main(Scenario("link_loss", __doc__), body))
