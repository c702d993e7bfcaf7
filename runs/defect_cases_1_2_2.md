# Defect cases of release 1.2: the cases left out, and the idle release at the engine

Three top-level scenarios now run the parts of the release 1.2 defect cases
that `runs/rtl_defects_1_2.md` left out, and a check at the context pool
times every idle release. That check found the mended idle scan still
releasing up to 1 us early, which is mended at 04504a1. The binding core test
that the model document named for counterexample C3 did not exist and was
written. The layout of the result is recorded in `runs/release_1_2_2.md`.

## Bridge stop cases

`bridge_trace_read` sends a trace read of 1,024 records with four memory
writes of 1,024 words, 32 work requests and a register read behind it while
the ports send, in four rounds. `bridge_host_stall` holds `usb_txe_n` high
for 20 to 150 us over two memory reads and two writes of 1,024 words and 64
requests, in six rounds. Both run their odd rounds with the bridge chip's
outputs valid 4.0 ns after CLK, inside the 3.5 to 7.0 ns window of the
bridge budget. The FPGA samples at about 8.3 ns, so 4.0 and 7.0 ns behave
the same in simulation.

A first `bridge_trace_read` with groups of 256 records passed on the release
1.2 RTL. The burst did stick, but the rest of a 1,025-word group fits into
the host interface FIFO, the response crossing and the replay window, so the
trace read ended and the command path drained. A group of 4,097 words is
larger than those buffers and stops the release 1.2 bridge in every round.

## Idle release

`idle_time_held` repeats the HALT timing of `idle_time_start` while
snapshots (captures armed again 0 to 4 us after each snapshot ends, the
walker held 86.8% of the time, holds up to 22.74 us) and then migration
walks (12 losses, 26 migrated CONNECTs, walks up to 5.82 us) hold the
walker port.

A check at the context pool then times each RELEASE of an ACTIVE context in
core cycles from the retire that emptied its queue, or from its bind when a
walk took it with an empty queue. On the context pool of 2481058 it failed
where the wire checks passed, because the ACK's receive path and the HALT's
path to the pins add about 1.24 us:

```
TEST FAILED: RELEASE of context 5 sent 49.90 us (2495 core cycles) after its queue was last empty, before the idle time of 50 us
TEST FAILED: RELEASE of context 22 sent 39.30 us (1965 core cycles) after its queue was last empty, before the idle time of 40 us
engine releases of walks: 36 checked ..., 4 early, least margin -0.70 us
```

The seen and activity stamps count whole microseconds, and the scan
released a context at an age equal to the idle time, up to 1 us before a
whole idle time had passed. The scan now needs an age above the idle time
(04504a1). The release window of binding core 7.1 grows by that microsecond
to about 7 us, and the HALT bound of both scenarios from the idle time plus
8 us to plus 9 us.

## Counterexample C3

`binding_core_in_flight` holds the queue command of 128 BINDs and 128 HITs
at idle time 0 with CONNECTED 1 or 2 cycles after CONNECT. Every held HIT
must write ABORT reason 1, and every held request must land on its own
bound context. The BIND half of C3 cannot occur in the RTL, because the
CONNECT of a BIND waits until the queues take its enqueue (binding core
2.4), and the test checks that order. On a copy whose RELEASE ignores the
in-flight count it fails in its first HIT round:

```
ERROR 74340: RELEASE of context 128 committed at 74339 while the enqueue of request 129, committed on it at 74207, was held
```

## Results

Each scenario was run on the RTL named below. The lines are the
testbenches' own.

| Scenario | Failing RTL | Line there | RTL of 04504a1 |
|---|---|---|---|
| `bridge_trace_read` | release 1.2 | stops in every round, "3744 host words waiting in the chip", 345 of 1,920 requests complete | 1,504 of 1,504 with status 0, 4,733 records read and replayed |
| `bridge_host_stall` | release 1.2 | stops in every round, "1694 host words waiting in the chip", 0 of 384 requests complete | rounds answered 62.1 to 92.1 us after each stall, 384 of 384 with status 0 |
| `idle_time_held`, snapshots | release 1.2 | 8 of 12 HALT frames early, the earliest by 28.78 us | 0 early, least margin 1.76 us on the wire, 0.74 us at the pool |
| `idle_time_held`, walks | release 1.2 | 5 of 12 HALT frames early, the earliest by 4.74 us | 0 early, least margin 1.52 us on the wire, 0.40 us at the pool |
| `idle_time_start`, pool check | 2481058 | 1 of 12 releases early, -0.10 us | 0 of 12, least margin 0.74 us |
| `idle_time_held`, pool check | 2481058 | 4 of 36 releases early under walks, -0.70 us | 0 of 48 |
| `binding_core_in_flight` | copy without the in-flight count | RELEASE committed while the enqueue was held | 242 ABORT reason 1 over 128 HIT rounds, replay passes |

Out of context at 280 contexts (`flow/ooc/run_units.sh "1 2 3"
binding_core`, the only unit whose RTL changed), the binding core reaches
79.30, 77.07 and 83.21 MHz against 67 MHz (75.61 to 84.33 MHz at release
1.2.1), with 6,595 LUT4 (CCU2C as two), 3,112 flip-flops and 28 EBR. Its
worst path on every seed runs from the wait store's block RAM to
`pipeline.merged_hit`, outside the context pool.

## Failed or unchecked

- The first `bridge_trace_read` passed on the release 1.2 RTL, as described
  above, and was made harder.
- The first pool check held a release to the last emptying only, and failed
  on the mended RTL for two contexts that a walk moved with an empty queue,
  which never empty again. The check now also times from the bind.
- The pool check reaches inside the design and is left out under `NETLIST`.
- `sdram_reset_pins` still steers its SDRAM phases roughly, as recorded in
  `runs/rtl_defects_1_2.md`.
