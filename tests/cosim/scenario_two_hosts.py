#!/usr/bin/env python3
# =============================================================================
#  scenario_two_hosts.py : two host programs in turn
# =============================================================================
"""Two host programs use one harness in turn, each in its own process. The
first posts 1,500 requests and ends without a doorbell. The second resets
the core through the library, posts 600 requests with tags that the first
used, and rings the doorbell. Every request of the second program must be
delivered, no completion may arrive for a tag it has not posted, CREDITS must
read 2,048 at the end, and no byte of the first program's requests may reach
the responder."""

import os
import subprocess
import sys

from common import PAYLOAD_ADDRESS, Scenario, main

TARGETS         = 320
FIRST_REQUESTS  = 1500
SECOND_REQUESTS = 600
FIRST_REMOTE    = 0x0100_0000


def first_program(scenario):
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    keys = scenario.target_keys(TARGETS)
    for tag in range(1, FIRST_REQUESTS + 1):
        key = keys[tag % len(keys)]
        scenario.engine.post(tag, key, PAYLOAD_ADDRESS + (tag % 64) * 1024, 128, FIRST_REMOTE + tag * 128)
    scenario.engine.run(20)
    credits = scenario.engine.read_register("CREDITS") & 0xFFF
    scenario.check(credits == scenario.engine.descriptors - FIRST_REQUESTS,
                   f"first program: CREDITS {credits} with {FIRST_REQUESTS} posted")


def second_program(scenario):
    engine, responder = scenario.engine, scenario.responder
    engine.open()
    scenario.reset_core()
    scenario.power_up(retransmit_us=100)
    scenario.load_payload()
    keys = scenario.target_keys(TARGETS)

    scenario.arm_trace()
    requests = []
    for tag in range(1, SECOND_REQUESTS + 1):
        length = 4096 if scenario.random.random() < 0.2 else 128
        requests.append(engine.post(tag, *scenario.request(keys[tag % len(keys)], length)))
    engine.doorbell()
    engine.wait(timeout_us=30000)
    scenario.wait_idle()
    scenario.read_and_replay("second_program")

    counts = scenario.check_outcomes(requests, label="second program")
    scenario.figure("second program outcomes", counts)
    scenario.check_no_strays()
    scenario.check_images(requests, label="second program image")
    touched = 0
    for tag in range(1, FIRST_REQUESTS + 1):
        node = keys[tag % len(keys)] >> 16
        if any(byte is not None for byte in responder.read(node, FIRST_REMOTE + tag * 128, 128)):
            touched += 1
    scenario.check(touched == 0, f"{touched} requests of the first program reached the responder")


def body(scenario):
    role = os.environ.get("DCI_COSIM_ROLE")
    if role == "first":
        scenario.link_from_environment()
        first_program(scenario)
        return
    if role == "second":
        scenario.link_from_environment()
        second_program(scenario)
        return

    # the bench outlives both programs
    scenario.start(connect=False)
    for name in ("first", "second"):
        environment = dict(os.environ, DCI_COSIM_ROLE=name, DCI_COSIM_SOCKET=scenario.bench.socket,
                           DCI_COSIM_CONTROL=scenario.bench.control)
        with open(os.path.join(scenario.log, f"{name}_program.log"), "w") as output:
            options = ["--log", os.path.join(scenario.log, name), "--seed", str(scenario.arguments.seed)]
            if scenario.arguments.reset_by_pin:
                options.append("--reset-by-pin")
            code = subprocess.call([sys.executable, os.path.abspath(__file__)] + options, env=environment,
                                   stdout=output, stderr=subprocess.STDOUT)
        scenario.check(code == 0, f"{name} program exit code {code}, see {name}_program.log")
        if code != 0:
            break
    scenario.connect()


if __name__ == "__main__":
    sys.exit(main(Scenario("two_hosts", __doc__), body))
