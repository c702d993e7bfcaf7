# RTL defects of release 1.2: causes, mends and their tests

Ten faults of the release 1.2 RTL were mended, each with a top-level scenario
of `tests/top/tb_dci_top.v` that fails on the release 1.2 RTL (run at commit
404ad87, whose RTL is that of eac2289) and passes on the mended RTL (1ec858b).
The SDRAM model of the testbench checks the command, bank, address and mask
pins at a fall of CKE again, which it had skipped. The layout of the mended
RTL is recorded in `runs/release_1_2_1.md`.

## Causes and mends

1. **Bridge stop.** A read burst ended only when RXF# rose or after 63
   captured words, and no word was captured while the skid held more than 4
   words, so a full command path held the bus in a read burst for good. The
   burst now also ends while the skid has no room and upstream words wait
   (7f2bde7).
2. **Port fairness.** The scheduler dropped its round-robin start after one
   look at the start group without a candidate, so the next pick went to the
   lowest busy context of the group. A first mend kept the start while data
   candidates were masked (97a7072); B then still waited 103.54 us behind two
   of A's requests, because `data_open` is registered and reads high for a few
   cycles after a pick. The final mend (c7990af) takes the contexts after the
   one picked last first at every look at its group until the next pick.
3. **Answers dropped while a port is held.** An engine waiting on a queue
   request during a snapshot, or on event room during a migration walk, took
   no received frame, and its 8-frame receive FIFO overflowed. The FIFO holds
   256 frames now, sized in packet pipeline 5.6 for a migration of every
   context and a snapshot together (7,456 cycles, 222 frames of 64 bytes at
   line rate). It costs 3 EBR per port (b606cd9).
4. **Early idle release.** The seen table was written only at scan visits
   that found the queue busy, so the idle age ran from the last busy visit.
   The queue unit now signals the retire that empties a queue, and that
   microsecond is written into the seen table (b7476f1).
5. **Enable bit without flush.** The MAC's flush took the link monitor's
   `port_up`, which ignores the enable bit. It now takes the engine's
   `port_live` (4bd2c07).
6. **FRAMES_SENT after a core reset.** The core reset cleared `sent_last`
   while the transmit domain's toggle kept its value. The first cycle after
   the reset now takes the toggle without counting (011891a).
7. **MDC cut by a core reset.** MDC was cleared asynchronously. A first mend
   ran MDC through the reset (a6530d6), which moved MDC's first rise after a
   reset and broke the testbench's engine cycle count. The final mend
   (e8118b0) lets a reset end the high phase after its full 220 ns and keeps
   the divider's reset, so MDC first rises 11 cycles after the reset as before.
8. **Re-arm during a snapshot.** The snapshot unit took a request only when
   idle. A request after SNAP_BEGIN is now held for a new snapshot, and the
   capture keeps no record of a snapshot under way at its trigger (f19590f).
9. **Trace read behind a re-arm.** The host interface sized the group from
   `trace_unread` before the arm had reached the capture. A trace read now
   waits three cycles after a write of `TRACE_CONTROL` (a5d0116).
10. **SDRAM pins cleared asynchronously.** A planned SDRAM reset now parks
    the pins at SDRAM edges (DESELECT, DQM high, CKE low) and asserts the
    reset one edge later from an SDRAM flip-flop (4880d1c). The SDRAM ends of
    the memory crossings then still closed at the core edge while the logic
    behind them ran six more SDRAM edges, which the memory crossing check of
    the testbench caught in `smoke`, so they are now reset from the same SDRAM
    flip-flop (f0d8bf9). A memory PLL loss still clears the pins at once.

## Results

Each scenario was run on the release 1.2 RTL and on the mended RTL. The lines
are the testbench's own.

| Scenario | Release 1.2 RTL | Mended RTL |
|---|---|---|
| `bridge_read_stall` | all three streams stop: "no word moved for 50.0 us with 507 host words waiting in the chip", 510 memory words received | answered in 62.9, 66.2 and 75.9 us |
| `port_round_robin` | B's first DATA 593.65 us after its CONNECT_ACK, behind 16 requests of A | 68.53 us, behind 1 request (bound 72.0 us) |
| `held_port_snapshot` | 206, 197, 224 and 205 answers dropped on ports 0 to 3, 15 requests with status 2 | 0 dropped, 2,300 of 2,300 with status 0 |
| `held_port_migration` | CONNECT_ACK of the context holding 2,048 requests dropped, 2,048 with status 2 | 0 dropped, 0 resent, all with status 0, replay passes |
| `idle_time_start` | 7 of 12 HALT frames before the idle time, the earliest 3.70 us early | 0 of 12, least margin 1.70 us |
| `port_enable_flush` | frame runs whole, and a later frame starts 2.68 to 6.68 us after the write | frame cut with TX_ER 0.276 to 0.308 us after the write |
| `core_reset_counters` | FRAMES_SENT reads 1 on every port with an odd count | every MAC counter reads 0 |
| `core_reset_mdc` | 10 short MDC phases, the shortest high 20.0 ns | 0 short, shortest phase 220.0 ns |
| `rearm_snapshot` | 0 of 6 captures with a snapshot of their own; replay fails "SNAP_FREE outside SNAP_BEGIN .. SNAP_END" | 6 of 6, all replay |
| `rearm_trace_read` | 37 records of kind 0 in a group of 83 | no record before the new capture's, 83 written and 83 read, replay passes |
| `sdram_reset_pins` | 4 of 20 pulses in the input window, each with an SDRAM setup or hold error | 4 of 20 in the window, no pin change in it |

The whole of `tests/top` (29 manifests) and the unit and cell testbenches
(36) pass on the mended RTL. The new scenarios take 4 to 60 s each after the
shared build.

Out of context at 280 contexts on the mended RTL (`make ooc-units`, seeds 1
to 3), the packet pipeline reaches 72.38 to 75.91 MHz (75.12 to 77.45 at
release 1.2) and the binding core 75.61 to 84.33 MHz (77.48 to 79.30),
against 67 MHz; the rest is in `runs/ooc_units_1_2_1.md`.

## Failed or unchecked

- The first mends of faults 2, 7 and 10 failed as described above and were
  replaced or completed.
- The target model of the testbench dropped a HALT of an older binding as
  stale, where the interface's transport rules answer it. It now answers it
  (618c827). Before that, `held_port_snapshot` saw 2 frames resent on port 2
  on the mended RTL.
- `bridge_read_stall` does not run the finding's cases of a trace read beside
  host memory writes and DMA, or of host stalls with TXE# high for 20 to
  150 us, and its bridge model drives outputs 7.0 ns after CLK. These cases
  run since in `bridge_trace_read` and `bridge_host_stall`
  (`runs/defect_cases_1_2_2.md`).
- `idle_time_start` does not hold the walker port with walks or snapshots.
  `idle_time_held` does since, and its check at the context pool found the
  mend of fault 4 releasing up to 1 us early (`runs/defect_cases_1_2_2.md`).
- No capture is armed during a migration in `held_port_migration`, the case
  that can still fill the 256-frame FIFO.
- In Verilator the core clock drifts against the SDRAM clock by tens of
  picoseconds a microsecond, so `sdram_reset_pins` steers its phases roughly:
  4 of 20 pulses land in the window, one of them on the hold side.
  `domain_resets` and the PLL loss scenarios lose the memory PLL 2.43 to
  5.45 ns clear of the window, and that path still clears the pins at once.
