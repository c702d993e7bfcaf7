#!/usr/bin/env python3
# =============================================================================
#  scenario_answers.py : dropped and delayed answers
# =============================================================================
"""Has the responder drop frames, NAK data and delay answers, by rate and by
rule, while 400 requests over 320 targets run with a retransmit time of
100 us, at which the same traffic without faults sends no frame again. On
every port the engine's retransmit counter must move, and count at least
the frames that the responder dropped there, and every request must still
complete with status 0. A full-length run repeats the round four times."""

import sys

from common import Scenario, main

TARGETS     = 320
REQUESTS    = 400
LARGE_SHARE = 0.25

# rates in parts per million and delays in ns of design time
DROP_RATE   = 20000
DELAY_NS    = 3000
RULES = (
    (0, "delay:150000", "DATA", 20),
    (1, "drop", "DATA", 20),
    (2, "drop", "CONNECT", 5),
    (2, "nak", "DATA", 10),
    (3, "drop", "HALT", 5),
)


def answer_round(scenario, keys, label):
    engine, responder = scenario.engine, scenario.responder
    if scenario.arguments.plant != "no-faults":
        responder.set("all", "drop", DROP_RATE)
        responder.set("all", "delay", DELAY_NS)
        for port, action, frame_type, count in RULES:
            responder.rule(port, action, frame_type, count)

    scenario.arm_trace()
    chosen = keys + [scenario.random.choice(keys) for _ in range(REQUESTS - len(keys))]
    scenario.random.shuffle(chosen)
    requests = []
    for tag, key in enumerate(chosen, start=1):
        length = 4096 if scenario.random.random() < LARGE_SHARE else 128
        requests.append(engine.post(tag, *scenario.request(key, length)))
    engine.doorbell()
    engine.wait(timeout_us=30000)
    responder.clear_rules()
    scenario.wait_idle()
    scenario.read_and_replay(label)
    return requests


def body(scenario):
    scenario.start()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    keys = scenario.target_keys(TARGETS)

    requests = []
    for round_index in range(scenario.scale):
        requests += answer_round(scenario, keys, f"answers_{round_index + 1}")

    responder = scenario.responder
    counters = scenario.port_counters()
    answered = responder.counters()
    per_port = [responder.counters(port) for port in range(4)]
    scenario.figure("retransmissions per port", counters["RETRANSMISSIONS"])
    scenario.figure("responder dropped per port", [values["dropped"] for values in per_port])
    scenario.figure("responder delayed per port", [values["delayed"] for values in per_port])
    dropped = [values["dropped"] for values in per_port]
    scenario.check(all(count > 0 and count >= lost for count, lost in zip(counters["RETRANSMISSIONS"], dropped)),
                   f"RETRANSMISSIONS {counters['RETRANSMISSIONS']} against frames dropped {dropped}")
    scenario.check(answered["dropped"] > 0 and answered["delayed"] > 0 and answered["nak"] > 0,
                   f"responder dropped {answered['dropped']}, delayed {answered['delayed']}, "
                   f"NAK {answered['nak']}")
    counts = scenario.check_outcomes(requests)
    scenario.figure("outcomes", counts)
    scenario.check_no_strays()
    scenario.check_images(requests)


if __name__ == "__main__":
    sys.exit(main(Scenario("answers", __doc__), body))
