# Planted faults 19 to 24: protocol layer, responder core, core bit

Six rows were drawn into `tests/mutants.tsv` and committed (commit 519b6e2)
before any of them ran, with

    flow/mutants.py draw --seed 1221 --count 2 --check test-host host/dci_host/protocol.py
    flow/mutants.py draw --seed 1221 --count 2 --check check-responder responder/responder_core.c
    flow/mutants.py draw --seed 1221 --count 2 --check check-core-reset --lines 150-235 rtl/top/dci_top.v

The last draw keeps to the reset control block of the top level, which holds
the core bit of `DOMAIN_RESET`. `check-responder` builds the responder from
the planted tree and runs `tests/responder`, and `check-core-reset` runs
`tests/top/top_domain_resets.f`.

## First run

`flow/mutants.py run 19 20 21 22 23 24` on the committed tree gave:

```
mutant 19 caught by test-host: host/dci_host/protocol.py, less_to_less_equal, listed as live
mutant 20 caught by test-host: host/dci_host/protocol.py, equal_to_not_equal, listed as live
mutant 21 caught by check-responder: responder/responder_core.c, less_to_less_equal, listed as live
mutant 22 caught by check-responder: responder/responder_core.c, invert_condition, listed as live
mutant 23 caught by check-core-reset: rtl/top/dci_top.v, and_to_or, listed as live
mutant 24 SURVIVED: rtl/top/dci_top.v line 210, increment_by_two (check-core-reset), listed as live
5 passed, 1 failed
```

Row 24 makes the core bit's pulse counter step by two, so it never meets its
last count and the core stays in reset. It survived because the tree of that
run held the core bit's RTL but not yet its top-level test, which `domain_resets`
gained in the next merge. Row 24 is therefore listed as missed, its first
result, and runs with the live rows in CI like row 10.

## After the core bit's tests

`flow/mutants.py run 23 24` after the merge of the core bit's tests gave:

```
mutant 23 caught by check-core-reset: rtl/top/dci_top.v, and_to_or, listed as live
mutant 24 caught by check-core-reset: rtl/top/dci_top.v, increment_by_two, listed as live
2 passed, 0 failed
```
