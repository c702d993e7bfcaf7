# Co-simulation harness and scenarios

The harness `dci_cosim` (`doc/spec/cosim.rst`) was built and the scenarios of
`tests/cosim` were run against it with the target responder of
`make responder` and the host library `dci_host`, on a shared 15-core machine
that carried other simulations and place-and-route runs at the same time
(load average 10 to 27). The RTL is that of release 1.1, without the core bit
of `DOMAIN_RESET` until the last run, which was made after the core bit
(commit 0e246db) had been merged at commit 046897e.

## Runs

`make test-cosim` at commit 8d14ec4, with the harness already built, ran the
harness check and the six scenarios three at a time:

```
PASS   harness (3 s)
PASS   bulk (131 s)
PASS   link_loss (87 s)
MISS   core_reset (1 checks failed; listed: the core bit of DOMAIN_RESET is not yet in the RTL, ...)
PASS   bridge_reset (61 s)
PASS   answers (39 s)
MISS   two_hosts (1 checks failed; listed: the core bit of DOMAIN_RESET is not yet in the RTL, ...)
2 listed misses
5 passed, 0 failed
real	2m50.586s
```

The build of the harness from nothing took 79 s of wall time with `-O2`
(`make cosim`, 4 jobs) in the worktree. On a clean clone of commit 34a061f,
`make test-cosim` built the harness and the responder and ran every scenario
in 3 min 33 s with the same results (bulk 105 s, link_loss 76 s,
bridge_reset 56 s, answers 36 s). A rebuild after a change to
`dci_cosim.cpp` alone recompiles that file.

`make cosim-full` at commit 581edc9 (the same scenarios, built with
Verilator's default `-Os`) ran the full-length versions:

```
PASS   bulk (519 s)
PASS   link_loss (327 s)
PASS   answers (128 s)
3 passed, 0 failed
real	8m39.901s
```

With the core bit merged and the two scenarios taken off the list of known
issues, `make test-cosim` passed every scenario:

```
PASS   harness (4 s)
PASS   bulk (105 s)
PASS   link_loss (77 s)
PASS   core_reset (38 s)
PASS   bridge_reset (53 s)
PASS   answers (35 s)
PASS   two_hosts (50 s)
7 passed, 0 failed
real	2m26.359s
```

## Design time per wall second

The harness reports the design time advanced in RUN messages over their
wall time when it ends. The figures below are those of the runs above.

| Run | Build | Design time | Design us per wall second |
|---|---|---|---|
| harness check, no traffic, alone | `-O2` | 0.023 ms | 90.4 |
| `bulk`, three scenarios side by side | `-O2` | 7.06 ms | 69.5 |
| `link_loss`, side by side | `-O2` | 5.28 ms | 70.7 |
| `bridge_reset`, side by side | `-O2` | 3.34 ms | 72.0 |
| `answers`, side by side | `-O2` | 2.27 ms | 74.9 |
| `answers`, beside two top-level testbenches | `-Os` | 2.27 ms | 60.9 |
| `answers`, beside two top-level testbenches | `-O2` | 2.27 ms | 77.3 |
| `bulk` full length, side by side | `-Os` | 26.44 ms | 62.8 |
| `core_reset`, last run, side by side | `-O2` | 2.73 ms | 83.9 |
| `bulk`, last run, side by side | `-O2` | 7.06 ms | 77.4 |
| `bulk`, one doorbell, followed capture, side by side | `-O2` | 5.01 ms | 76.2 |
| `bulk` full length, one followed capture, side by side | `-O2` | 15.45 ms | 75.9 |

`-O2` runs the model 27% faster than `-Os` on the same scenario under the
same load, and the build uses it since commit 8d14ec4. Start-up, which
fills both SDRAM models with random values, takes about 6 s of wall time
before the first message.

## Scenario figures

Each scenario ran from power-up. The test-cosim figures are the following.

| Scenario | Requests | Outcomes | Captures replayed | Other figures |
|---|---|---|---|---|
| `bulk` | 2,000 over 320 targets, 323 of 4 KB, one doorbell | 2,000 delivered | 1 of 1, 6,937 records read while the requests ran | 4,248.6 us from the doorbell to the last completion; `TRACE_PEAK` 3,065; 1,537,664 bytes in the image; no frame resent (commit 7261c01, see below) |
| `link_loss` | 600, half of 4 KB | 600 delivered | 1, 2,791 records | port 1 lost 200 us after the doorbell by link mode 4; 70 keys on port 1, all 70 on a newer binding on another port while it was down; `LINK_LOSSES` 0, 1, 0, 0; 1 frame ended with TX_ER at the loss; 1 duplicate at the responder, 0 stale |
| `bridge_reset` | 300 + 300 | 600 delivered, none lost | load round 1,603 records, complete; readback round 256 records before the gap, 1,091 after | load cut: 8 commands cut, 5,639 downstream words emptied, load repeated and read back equal; readback cut: 194 words of the group dropped, 828 upstream words emptied |
| `answers` | 400, a quarter of 4 KB | 400 delivered | 1, 1,963 records | `RETRANSMISSIONS` 16, 25, 25, 19 against 7, 24, 10, 12 frames dropped by the responder; 1,347 answers delayed, 31 NAK |
| `core_reset` | 400 + 400 | listed miss | none | the library's reset timed out: the RTL has no core bit |
| `two_hosts` | 1,500 + 600 | listed miss | none | the second program's reset timed out for the same reason |

With `--reset-by-pin`, which resets the core by the reset pin as the core
bit is to do, both listed scenarios passed before the core bit was merged,
and with the core bit they pass with the same outcomes. `core_reset`: 75 delivered and 325
void before the reset, 400 delivered after it with the same tags, 0 stale,
1,968 records replayed. `two_hosts`: the first program's 1,500 posted
requests left `CREDITS` at 548, the second program's 600 were delivered
after its reset, 2,630 records replayed, and none of the first program's
requests reached the responder.

The full-length runs gave the following.

| Scenario | Requests | Outcomes | Captures replayed | Other figures |
|---|---|---|---|---|
| `bulk`, 4 batches of 2,000, one doorbell each | 8,000, 1,211 of 4 KB | 8,000 delivered | 1 of 1, 27,608 records read while the requests ran | `TRACE_PEAK` 3,122; 5,829,248 bytes in the image (commit 7261c01) |
| `link_loss`, ports 1, 2, 3, 0 in turn | 2,400 | 2,400 delivered | 4 of 4 | keys seen moved while down 70 of 70, 71 of 75, 83 of 93, 72 of 85; `LINK_LOSSES` 1, 1, 1, 1 |
| `answers`, 4 rounds | 1,600 | 1,600 delivered | 4 of 4 | `RETRANSMISSIONS` 78, 131, 106, 100 against 36, 105, 50, 60 dropped |

The responder sees a key move only when its new binding sends a frame, so
fewer keys than were bound on the lost port are seen moved.

## Checks seen to fail

Each check was run once on a bad input.

| Check | Bad input | Result |
|---|---|---|
| target model, serial-number rule | self-test across the wrap on the model before the change | `TEST FAILED: across the wrap 6 replies, bindings fffffffe fffffffe, 1 stale` |
| harness check | `--bad`, a wrong ID expected | 2 of 26 checks failed |
| image compare | `answers --plant image` | `memory image: 4 of 400 requests differ from the payload` |
| trace replay | `answers --plant replay` | `answers_1: replay failed: line 86: ...` |
| retransmits and drops | `answers --plant no-faults` | `RETRANSMISSIONS [0, 0, 0, 0] against frames dropped [0, 0, 0, 0]` |
| keys moved, no frame while down, `LINK_LOSSES` | `link_loss --plant no-faults` | 3 checks failed |
| cuts, sessions, gap | `bridge_reset --plant no-faults` | 4 checks failed |
| stale after a core reset | `core_reset --reset-by-pin --plant no-forget` | `1296 frames dropped as stale after the reset`, 188 requests failed with status 2 |
| harness's bad-frame count | a frame ended with TX_ER at a link loss, first counted as bad | `bad frames from the FPGA`; the harness now counts such frames as aborted |
| ring never full, one COMPLETE per tag | `bulk --plant no-follow`, the capture read only after the drain | `bulk: 0 records lost, TRACE_STATUS 0x00031000` and `capture: 1845 of 2000 tags without exactly one COMPLETE of status 0` |

The answer check first used a retransmit time of 30 us, at which the same
traffic without faults resent 32 to 55 frames a port, so the check could not
tell faults from backlog. The scenario now runs at 100 us, where the run
without faults resends none, and requires on every port at least as many
resent frames as the responder dropped there.

## One doorbell and a followed capture in `bulk`

`bulk` used to post four rounds of 500 requests, each with its own doorbell
and capture, because the trace buffer stopped at 4,096 records. The ring of
commit 3f252e9 frees each record as it is read, so the scenario now posts
2,000 requests over 320 targets, rings one doorbell and reads one capture
back while the requests run. The capture is armed before the first post.
`Engine.follow_trace` keeps one trace read of 256 records outstanding,
sends the next as soon as a group has arrived, and waits 5 us after a group
that came back short. `read_trace` then disarms the capture and reads the
rest. The scenario requires the records read to equal `TRACE_WRITTEN`, the
full bit to stay clear, one COMPLETE record of status 0 in the capture for
every tag, and the whole capture to replay. Every other scenario's capture
is now also checked against `TRACE_WRITTEN`.

`make test-host test-cosim PYTHON=build/venv/bin/python` at commit 7261c01,
with the harness already built and the machine at a load average of 5 to
11, gave the following.

```
306 passed in 3.29s
PASS   harness (2 s)
PASS   bulk (96 s)
PASS   link_loss (60 s)
PASS   core_reset (33 s)
PASS   bridge_reset (51 s)
PASS   answers (32 s)
PASS   two_hosts (40 s)
7 passed, 0 failed
real	2m9.656s
```

```
bulk: 6937 records of 6937 written, at most 3065 unread, 6937 replayed, 0 gaps: pass
doorbells at us: [531.0]
us from the first doorbell to the last completion: 4248.6
trace groups read: 669
tags completed in the capture: 2000
bulk: 14 checks passed, 0 failed
```

The table below compares the last run of the four rounds with this run.

| Figure | Four rounds (last run above) | One doorbell (7261c01) |
|---|---|---|
| requests, targets | 2,000 over 320 | 2,000 over 320 |
| 4 KB requests | 290 | 323 |
| doorbells, captures | 4, 4 | 1, 1 |
| records captured | 2,265 to 2,276 a capture | 6,937 |
| records read against `TRACE_WRITTEN` | not read | 6,937 of 6,937 |
| most records unread (`TRACE_PEAK`) | not read | 3,065 of 4,096 |
| tags with one COMPLETE of status 0 in the capture | not counted | 2,000 of 2,000 |
| replay | 4 captures pass | 6,937 records pass |
| traffic | 1,031 to 1,289 us a round | 4,248.6 us from the doorbell to the last completion |
| design time, wall time | 7.06 ms, 105 s | 5.01 ms, 96 s |

The peak falls in the burst that the doorbell releases. Counted from the
cycles of the trace file, the first 80 us after the first lookup wrote
3,815 records, about 48 a microsecond, while the readback carries at most
12.5. The ring therefore held 3,065 records at most, 1,031 short of
filling. A second run of the same scenario, beside two other simulations,
gave the same figures line for line in 117 s.

`make cosim-full PYTHON=build/venv/bin/python` at commit 7261c01 posted four
batches of 2,000 into one followed capture. Each batch was posted while the
one before ran, so its posts waited for credits, and its doorbells were rung
at 531.0, 4,600.3, 8,042.0 and 11,545.4 us.

```
PASS   bulk (255 s)
PASS   link_loss (228 s)
PASS   answers (103 s)
3 passed, 0 failed
real	4m15.256s
bulk: 27608 records of 27608 written, at most 3122 unread, 27608 replayed, 0 gaps: pass
tags completed in the capture: 8000
```

With `--plant no-follow` the same scenario leaves the capture unread until
the traffic has drained. The ring then filled at 4,096 records, of which
only 155 tags had their COMPLETE, and the full-bit and completion checks
failed (table of checks above). The 4,096 records still replayed with the
drain check passed, because that check only asks that every lookup in the
trace was followed by its ENQUEUE or MOVE. The full bit, `TRACE_WRITTEN`
and the count of COMPLETE records are therefore what shows that a capture
is whole.

The host library's new checks were seen to fail on the stand-in of
`tests/host`. With `follow_trace` made to send no read, three tests failed
(`test_trace_followed_while_written_never_fills`,
`test_followed_read_cut_leaves_a_gap_sized_by_the_write_count` and
`test_record_missing_from_the_readback_is_reported`), and with the
comparison against `TRACE_WRITTEN` removed,
`test_record_missing_from_the_readback_is_reported` failed.

## Top-level tests after the model changes

The target model's serial-number rule and the co-simulation hooks of
`tests/top/phy_target_model.v` were run in the existing manifests, which
passed unchanged:

```
PASS   top_smoke.f (67.9 s)
PASS   top_link_loss.f (146.8 s)
PASS   top_phy_target_model.f (1.5 s)
PASS   top_usb_bridge_model.f (0.1 s)
4 passed, 0 failed
```

After the merge of the core bit, every manifest of `tests/top` was run at
commit 9472920 with `TEST_JOBS=3 python3 tests/run_tests.py tests/top/*.f`,
and all 15 passed, among them `top_smoke.f` (65.6 s) and `top_link_loss.f`
(132.9 s). `make lint`, `make test-host` (44 passed) and `make test-model`
(150 passed) passed on the same commit.

## Not run or not met

* `bulk` captures the binding, queue, rejection and link classes. A
  followed capture with the transmit and receive headers, which write
  several records a frame, was not run, and its peak is not known.
* One doorbell releases at most the 2,048 descriptors of the build. The
  largest doorbell run here released 2,000, so the peak of a full
  descriptor store was not measured.
* `follow_trace` was run only on the co-simulation and the stand-ins of
  `tests/host`, never through the bridge device link.

* `core_reset` and `two_hosts` failed on the RTL of release 1.1, whose
  `DOMAIN_RESET` has no core bit, and pass with it merged.
* No frame of an older binding reached the responder (stale 0 in every run
  with a link loss), because the PHY model carries no frame while its port
  is down, so the responder's stale rule is exercised here only by the
  planted reset without `forget`.
* The bridge resets of `bridge_reset` fall between commands, because the
  harness never stops `usb_clock`; no completion was lost in them, so the
  library's path for a tag lost in a bridge reset did not run.
* The library marks a readback cut in its first group as a gap before record
  0, so nothing of that capture replays; the scenario cuts the second group.
* `make ci` as a whole was not run here, because its pool of eight
  simulations exceeds what this shared machine was to carry. Its parts were
  run one at a time as listed above, apart from synthesis, packing, the hold
  and I/O checks and the planted faults, whose inputs this work does not
  change except for the merged core bit.

## The tool against the co-simulation

The commands of README section 2.3 were run on the tree of the commit that adds this section, with
the host library installed by `pip install .` into a new virtual environment
and the example workload `tests/cases/workload_mixed.json` (200 requests over
64 targets, a quarter of them 4 KB). The first run of the workload stopped
with `timed out waiting for 21 completions`, because its last wait had the
engine API's default of 500 us of design time for a backlog of about 1 ms.
The runner now gives that wait 1 ms plus the payload at 100 MB/s, and the
run passed:

```
core reset: 280 contexts free, 2048 credits
200 requests: 200 delivered; 985.0 us, 203,044 requests a second
payload: 64 requests compared, 0 differ
```
