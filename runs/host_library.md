# Host library tests and planted faults

The host library `dci_host` and its tests were run at commit 5b6c97c. The
tests drive the link and engine layers, the responder client and the tool
against the stand-ins of `tests/host/fake_cosim.py`, not against the
Verilator co-simulation or a board, neither of which was available to this
run.

## Tests

```
make test-host PYTHON=build/venv/bin/python
PYTHONPATH=host:model build/venv/bin/python -m pytest -q tests/host
44 passed in 2.49s
```

The 44 tests are 12 of the links (`test_link.py`) and 32 of the engine API,
the responder client and the tool (`test_engine.py`). The protocol layer's
own tests belong to another file and were not run here.

## Planted faults

Each fault below was planted by hand in a copy of the tree, and
`pytest -q tests/host` was run on the copy. Every fault but the last was
caught.

| Fault | Failing tests | Catching test |
|---|---|---|
| link sends words while `usb_reset_n` is low | 10 failed, 20 errors | `test_words_are_held_until_usb_reset_n_rises` and every engine test, whose stand-in refuses such a write |
| link reports no command as cut | 3 | `test_bridge_pulse_reports_a_session_and_the_commands_cut` |
| `post` ignores the credit estimate | 1 | `test_never_more_posted_than_credits` |
| a requested core reset voids no tag | 2 | `test_reset_voids_outstanding_tags_and_tells_the_responder` |
| stale groups of an ended session are matched | 1 | `test_register_read_in_flight_is_lost_and_its_late_answer_dropped` |
| replay ignores gap lines | 1 | `test_trace_read_cut_leaves_a_gap_that_replay_reports` |
| a full `CREDITS` read counts nothing lost | 1 | `test_completion_lost_in_the_bridge_is_resolved_after_a_drain` |
| an error word of cause 0x05 is ignored | 1 | `test_memory_read_cut_by_an_sdram_reset_is_read_again` |
| a doorbell in doubt is not rung again | 1 | `test_commands_cut_at_the_link_are_lost_and_the_doorbell_rung_again` |
| `reset` sends no `forget` | 2 | `test_reset_voids_outstanding_tags_and_tells_the_responder`, `test_tool_reset_sends_forget` |
| a whole trace group after a pulse is dropped | 1 | `test_trace_group_kept_whole_across_a_pulse_is_taken` |
| parser accepts trace word 0 with bits [31:12] set | 0 | none here, the protocol layer is not tested in `tests/host/test_link.py` or `test_engine.py` |

Four more faults were drawn at random into `tests/mutants.tsv` (rows 15 to
18, seed 12) with `test-host` as their check and run with
`MUTANT_JOBS=3 python3 flow/mutants.py run 15 16 17 18`:

```
mutant 15 caught by test-host: host/dci_host/engine.py, less_to_less_equal, listed as live
mutant 16 caught by test-host: host/dci_host/engine.py, equal_to_not_equal, listed as live
mutant 17 caught by test-host: host/dci_host/link.py, less_to_less_equal, listed as live
mutant 18 caught by test-host: host/dci_host/engine.py, equal_to_not_equal, listed as live
4 passed, 0 failed
```

## Installation

`pip install .` in a new virtual environment built the package in 6.6 s
and installed `dci_host`, `dci_model` and the `dci-host` script, which ran
`dci-host replay` on a missing file and exited 1 with "cannot read".

## Not run

The full `make ci` was not run. Only `make test-model` (150 passed) and
`make test-host` were run from it, and `make -n ci` was read to check that
`test-host` is reached. The library has not met the real co-simulation
harness, the responder or the core bit of `DOMAIN_RESET`, so
`Engine.reset` is untested against RTL that has the bit.
