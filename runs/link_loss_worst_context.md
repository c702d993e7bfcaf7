# Worst link-loss migration and trace records of a migration

The serial budget of the specification (section 7.1) puts the worst
migration at one context holding every request: 279 x 8 + 2,054 + 100 =
4,386 cycles, 87.7 us of the 100 us limit. Until this run only the case with
every context holding 7 or 8 requests had been run (full-length run 3,
52.90 us). The trace capture unit was also not shown to keep every record
of a link loss.

Runs were made with `tests/run_tests.py` and Verilator 5.046 at 280
contexts (`CONFIGURATION` 0x08000118), on commit 30943d7 unless said
otherwise, two or three jobs at a time:

    TEST_JOBS=2 python3 tests/run_tests.py tests/full/top_link_loss_*.f tests/top/*.f \
        tests/unit/trace_capture_smoke.f tests/unit/trace_capture_smoke_passthrough.f

## One context holding the whole store

`tests/full/top_link_loss_worst_context.f` takes ports 1 to 3 down, posts
one 128-byte request to each of keys 0 to 278 with prompt replies and an
idle time of 3 ms, so contexts 0 to 278 stay bound on port 0 with empty
queues, then posts all 2,048 requests to key 279 with every reply held for
800 us. Port 1 returns, a capture is armed, and port 0 is lost with its RXC
stopped.

```
at the loss: 2048 descriptors in use, 0 contexts free, 4 DATA frames sent, 0 requests completed
trace: 2653 records, status 00010a5d, 0 lost
trace lost by group: binding 0, queue 0, port 0, snapshot 0; migration records lost 0
worst context: context 279 holds 2048 requests, the other 279 contexts on port 0 hold 0
last MOVE stamped 27.60 us after the first loss, presented 68.58 us after it
loss 1, kind 1 on port 0: LINK cause 0 after 1.36 us, 280 migrations, 2048 of 2048 queued requests moved, 0 HALTING freed, last after 68.58 us
replay: PASS .../link_loss_worst_context.txt: 2653 records, cycles 84340 to 90521, from snapshot, 280 contexts
```

The steps, taken from the records of the trace, are given below.

| Step | Cycles | Time |
|---|---|---|
| loss to LINK (RXC stopped) | 68 | 1.36 us |
| LINK to the first MIGRATE | 7 | 0.14 us |
| first to last of 280 MIGRATE, 3 to 5 cycles apart (5 in 193 gaps, 4 in 79, 3 in 7) | 1,302 | 26.04 us |
| last MIGRATE to the MOVE command of its queue | 3 | 0.06 us |
| walk of 2,048 MOVE records | 2,049 | 40.98 us |
| loss to the last MOVE presented | 3,429 | 68.58 us |

The walk runs ahead of the queue unit, so an empty move costs about 4.7
cycles in series against the 8 of the budget, and the one long queue adds
its 2,049 cycles once. The case is 19.1 us under the serial sum and 31.4 us
under the limit. It stays under the 90 us at which the migration was to be
shortened, so the binding core and the request queues were not changed.
Contexts holding one request instead of none cost the same 4 cycles in the
queue unit and take a request from the long queue, so the case run, with
none, is the larger.

## MOVE records are presented after their stamp

Every MOVE record of one walk carries the stamp of its MOVE command (request
queue specification, section 5), and record k is presented to the trace
unit at that stamp plus 2 + k. The checks of the link-loss scenarios took
the stamp as the time of the move, which would have put the last MOVE of
the one-context case 27.60 us after the loss where it came after 68.58 us. The testbench now takes
record k of a walk at stamp + 2 + k and checks the last one against a probe
of the queue trace port in every link-loss capture. Run with the stamp rule
of the earlier runs in a copy of the testbench, the check fails:

```
last MOVE stamped 27.60 us after the first loss, presented 27.60 us after it
TEST FAILED: last MOVE derived at cycle 90521, presented at cycle 92570
```

The other link-loss figures move by the length of their last walk, as
below (run 3 at commit dfcb10f, this run at 30943d7).

| Manifest | Run 3, stamp | This run, stamp | This run, presented |
|---|---|---|---|
| `top_link_loss_full` (four kinds) | 12.30 to 13.20 us | 12.28 to 13.20 us | 12.44 to 13.36 us |
| `top_link_loss_sequence` | 17.76 to 20.78 us | 17.76 to 20.78 us | 17.88 to 20.92 us |
| `top_link_loss_snapshot` | 27.00 us | 27.00 us | 27.12 us |
| `top_link_loss_all_ports`, after port 0 returned | 48.18 us | 48.18 us | 48.24 us |
| `top_link_loss_worst` | 52.90 us | 52.90 us | 53.06 us |
| `top_link_loss_long`, worst of 20 | 10.46 us | 10.94 us | 11.04 us |
| `top_link_loss_worst_context` | not run | 27.60 us | 68.58 us |

The stamps of the sequence and all-ports cases were read from their trace
files, the others from the logs. The long run differs from run 3 in its
traffic as well, because the testbench now reads `TRACE_LOST` once more
after each capture.

## Trace records of a migration

The merge of the trace unit wrote a due LOST record ahead of the queue FIFO.
The binding core can commit one operation a cycle beside a MOVE walk, for
example lookups that join a wait list, which push no queue command. A
capture that had lost port records then gave one queue slot in every 17
records to LOST, and the queue FIFO overflowed. The fix places the spaced
LOST record behind the binding core and queue FIFOs and ahead of the host
and port records. Only TRIGGER and a LOST record in the last two slots of
the buffer still go ahead of them. The binding core and the queues each
present at most one record a cycle into their own FIFO, and two slots a
cycle serve both, so neither FIFO holds more than three records and neither
loses one (trace capture specification, section 4.5). LINK, MIGRATE and the
FREE of a HALTING context come from the binding core and MOVE from the
queues.

`tests/unit/trace_capture_smoke.f` has a new capture in which the binding
core and the queues write every cycle for 600 cycles while the host and the
ports write unpaced, and it now fails on any lost queue record as it did
for binding records. It was run on the RTL of efcdbcd, before the fix, and
on that of f1879f9:

| Figure | Before | After |
|---|---|---|
| binding records written of 601 | 601 | 601 |
| queue records written of 601 | 549 | 601 |
| records lost | 3,035 | 2,983 |
| LOST records | 67 | 1 |
| result | 52 errors, `a queue record was lost` | pass |

Under that overload the LOST count now waits for a free slot and is
written once, at the disarm. `trace_capture_smoke_passthrough.f`, which
compares the readback with the pass-through clock gate, passes.

The run below is the one-context case with a copy of the testbench that
forces the full flag of the queue FIFO high for 2 us, 40 us after the loss,
in the middle of the long walk. This copy and the one with the stamp rule
were taken from the testbench before its last edit, which added the
presentation check to `link_loss` only, and were run on the RTL of f1879f9.

```
trace: 2653 records, status 00010a5d, 100 lost
TEST FAILED: trace capture lost records or filled
trace lost by group: binding 0, queue 100, port 0, snapshot 0; migration records lost 100
TEST FAILED: the capture lost a LINK, MIGRATE, MOVE or FREE record of a link loss
TEST FAILED: 100 requests of context 279 never moved
TEST FAILED: last MOVE derived at cycle 92470, presented at cycle 92570
TEST FAILED: moved requests differ from the queue counts of the migrated contexts
```

## Lost records by group

Every capture of every link-loss manifest reported 0 lost records in each
group, on commit 30943d7:

| Manifest | Captures | Binding | Queue | Port | Snapshot | Migration records | Result |
|---|---|---|---|---|---|---|---|
| `tests/full/top_link_loss_worst_context.f` | 1 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/full/top_link_loss_worst.f` | 1 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/full/top_link_loss_full.f` | 4 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/full/top_link_loss_sequence.f` | 1 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/full/top_link_loss_snapshot.f` | 1 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/full/top_link_loss_all_ports.f` | 1 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/full/top_link_loss_long.f` | 20 | 0 | 0 | 0 | 0 | 0 | pass |
| `tests/top/top_link_loss.f` | 4 | 0 | 0 | 0 | 0 | 0 | pass |

These captures hold the binding, queue, rejection and link classes, so no
port record is presented and no LOST record is due in them. The order of
the merge matters only when port or host records are lost.

## Other runs

The runs below were made on the RTL of f1879f9, which is that of 30943d7.

| Run | Result |
|---|---|
| every manifest of `tests/top` (15), with the link-loss runs above | pass |
| `tests/unit/trace_capture_smoke.f` and `trace_capture_smoke_passthrough.f` | pass |
| `make lint`, 280 and 256 contexts | pass |
| `flow/mutants.py run 2`, the planted fault in `trace_capture.v` | caught by `check-trace` |
| `make synth pack` | pass, 34,496 LUT4 equivalents and 22,229 flip-flops (release run 34,470 and 22,229) |

The unit alone was synthesized with the commands of `flow/ooc/run_ooc.sh`
before (efcdbcd) and after the change, and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67
--placer heap --seed 1`:

| Figure | Before | After |
|---|---|---|
| LUT4 | 1,717 | 1,739 |
| flip-flops, CCU2C, DP16KD, DPR16X4 | 1,198, 108, 24, 81 | 1,198, 108, 24, 81 |
| Fmax, seed 1, heap placer | 71.85 MHz | 68.79 MHz |

```
Info: Max frequency for clock 'clock': 68.79 MHz (PASS at 67.00 MHz)
```

The worst path after the change runs from the low FIFO's fetch through the
slot selection into the write data of a buffer bank, with 10.83 of its
14.54 ns in routing. `flow/ooc/run_ooc.sh` with its static placer ran for
57 minutes on the changed unit on seeds 1 to 3 without getting below 50%
block RAM overlap, and was stopped, so the figures of the other seeds and of
the static placer are missing. The before and after figures are one seed
each. The three seeds of each earlier version of the unit spread by up to
4.9 MHz (`runs/ooc_trace_capture.md`), so the 3.06 MHz between them is not
shown to come from the change.

## Not checked

The Python model still judges the 100 us bound at the stamps of the MOVE
records, so a replay alone does not see a walk that ends late. The presented
cycle and the lost counts by group come from probes inside the engine and
are not available in the netlist simulation. No place and route of the whole
design was run after the change of the merge order. The one-context case
was run with the long queue on the last context walked; with it on the
first, the same serial sum applies, and that order was not run. The
link-loss captures present no port or host record, so the new merge order
is exercised under overload only by the unit smoke test. The check that the
lost counts by group add up to `TRACE_LOST` was not seen to fail.
