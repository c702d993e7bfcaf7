# Defect cases of release 1.2.2 and their mends

Three faults of release 1.2.2 were found by driving `dci_top` through its
pins against the documents and IEEE Std 802.3 clause 22. Each is mended at
its cause, and each has a top-level scenario that fails on the release 1.2.2
RTL (778ec87) and passes on the mended RTL. The scenarios were written from
the documents apart from the mends. The runs below were made with
`python3 tests/run_tests.py` on 783c23f, and on a copy of it with the `rtl/`
folder of 778ec87.

## 1 MDIO frame cut by a core reset

`mdio_master` cleared its frame registers, MDIO and its output enable
asynchronously with the core reset, while MDC, since the mend of MDC's high
phase, ended its phase and ran again 11 cycles after the reset. A frame was
left at the pins in whatever bit the reset met, and the next frame's
preamble ones completed it at the PHY. A clause 22 PHY has no way to drop a
frame once it has seen the start bits.

The frame registers are now reset only by the loss of core PLL lock, which
also holds the PHYs in reset. The frame steps on every fall of MDC, the fall
that a core reset forces after a full high phase included, so it pauses with
MDC through the reset and runs on to its end after it. `done` is cleared by
the core reset and is not raised for a frame that a reset met, so the side's
control, itself reset, never takes the result and starts its first frame
when the old one has ended (5ce267b, 2290079). Shell 6.5 and top 3.2 and 3.4
state the behaviour.

The first form of the mend (5ce267b) moved MDC to the PLL reset as well, so
MDC ran on through a core reset. CI on it failed 29 top-level scenarios:

```
TEST FAILED: engine cycle 9 rebuilt from MDC as 11 at              2430088
```

The testbench rebuilds the engine's cycle count from the first MDC rise
after a core reset, which the specification fixes at 11 cycles after it, and
the trace stamps are checked against that count. 2290079 keeps MDC's reset
behaviour and steps the frame on MDC's falls, and CI then passed on it.

`core_reset_mdio` writes the core bit of `DOMAIN_RESET` into 26 host writes
of `MDIO_LEFT` at k x 460 ns after the PHY took the opcode (k = 0 to 25,
frame bits 36 to 63) and into three host reads and three BMSR polls, and
decodes every frame at the pins on both sides.

```
release 1.2.2: MDIO: 26 write cuts from frame bit 36 to 63, 0 whole host writes taken, 38 other frames, 4 hold faults, 8954 release faults, 3 resets in the core cycle of an MDC rise
               TEST FAILED: 9022 errors
mended:        MDIO: 26 write cuts from frame bit 36 to 63, 26 whole host writes taken, 0 other frames, 0 hold faults, 0 release faults, 3 resets in the core cycle of an MDC rise
               TEST PASSED
```

The scenario also found a fault of the PHY target model: after a write frame
the model never returned to preamble detection, so it answered no later
frame. No scenario had sent an MDIO write before. The model is mended in
d5083f2 and its self-test passes.

## 2 TRACE_STATUS bit 18 left set after an early disarm

`trace_capture` cleared `capture_snapshot` at SNAP_END only once
`snapshot_own` was set, and set `snapshot_own` on the capture's own
SNAP_BEGIN only while the capture accepted records. A capture disarmed
before that SNAP_BEGIN never set it, and bit 18 stayed set until the next
arm. `snapshot_own` is now set on the capture's own SNAP_BEGIN whether or not
the capture still keeps records (5ce267b). `stale_window` only filters
records that are pushed, and nothing is pushed while the capture does not
accept, so the change affects nothing else.

`disarm_snapshot` runs twelve captures disarmed 0 to 2 words after their arm
under light and heavy load, behind a one-bucket burst and behind a snapshot
under way.

```
release 1.2.2: disarmed captures: 10 of 12 with the requested snapshot begun after the disarm, bit 18 clear after the requested SNAP_END in 2 of 12
               TEST FAILED: 10 errors
mended:        disarmed captures: 10 of 12 with the requested snapshot begun after the disarm, bit 18 clear after the requested SNAP_END in 12 of 12
               TEST PASSED
               replay: PASS .../trace.txt: 410 records, cycles 48354 to 51477, from snapshot, 280 contexts
```

In two trials the SNAP_BEGIN lands in the disarm cycle itself, so the
capture keeps it and those trials pass on the release 1.2.2 RTL too.

## 3 Frame counted before its FCS left the pins

`rgmii_transmit` flipped `frame_sent_toggle` when the sequencer issued the
last FCS byte. The byte then passes the output register and the output DDR
cell, and a transmit reset in those cycles clears it at the pins after the
frame was counted. The toggle now flips four transmit clock edges after the
output register took the last byte, at the end of that byte's time on TXD,
through four stages that the transmit reset clears (5ce267b). Shell 5.8
states when a frame counts.

`transmit_reset_fcs` sends 23 transmit reset pulses, 22 of them placed from
44 ns before to 36 ns after the end of a DATA frame's FCS, and counts whole
frames at the pins of each port.

```
release 1.2.2: port 0: MAC FRAMES_SENT rose by 155, pins 152 whole and 13 cut (3 inside the FCS, 8 with a nibble cleared under TXC), PHY model 152 whole and 13 aborted
               port 1: MAC FRAMES_SENT rose by 161, pins 158 whole and 20 cut (3 inside the FCS, 11 with a nibble cleared under TXC), PHY model 158 whole and 20 aborted
               TEST FAILED: 2 errors
mended:        port 0: MAC FRAMES_SENT rose by 152, pins 152 whole and 13 cut (3 inside the FCS, 8 with a nibble cleared under TXC), PHY model 152 whole and 13 aborted
               port 1: MAC FRAMES_SENT rose by 158, pins 158 whole and 20 cut (3 inside the FCS, 11 with a nibble cleared under TXC), PHY model 158 whole and 20 aborted
               TEST PASSED
```

No pulse landed in the last 2 ns of the last byte, after TXC has taken its
high nibble and before the byte leaves. A frame cut there reaches the PHY
whole and is not counted.

## 4 Units out of context

The trace capture unit and the gigabit MAC, the two units of
`flow/ooc/run_units.sh` whose RTL changed, were placed and routed alone on
seeds 1 to 3 at a third above their clocks (`sh flow/ooc/run_units.sh "1 2 3"
"trace_capture gigabit_mac"` on 5ce267b, whose files of these units equal
those of 783c23f). The MDIO master lies in the link monitor, which has no
out-of-context run. The figures are listed below against release 1.2.1
(`runs/ooc_units_1_2_1.md`).

| Unit | Clock | Target | Release 1.2.1 | Now |
|---|---|---|---|---|
| trace capture | clock | 67 MHz | 70.62 to 72.83 MHz | 70.81 to 73.92 MHz |
| gigabit MAC | transmit_clock | 167 MHz | 185.84 to 192.05 MHz | 181.75 to 195.08 MHz |
| gigabit MAC | receive_clock | 167 MHz | not recorded | 195.20 to 202.14 MHz |

The worst path of each seed is listed below, with its logic and routing
delays.

| Unit | Seed | Clock | Fmax | Worst path | Logic / routing |
|---|---|---|---|---|---|
| trace capture | 1 | clock | 73.92 MHz | `buffer_bank[0].records.write_data` to `buffer_bank[2].records.memory.0.3.DIA0` | 3.58 / 9.95 ns |
| trace capture | 2 | clock | 73.14 MHz | `trace_unread` to `buffer_bank[3].records.memory.0.0.DIA8` | 3.71 / 9.97 ns |
| trace capture | 3 | clock | 70.81 MHz | `buffer_bank[0].records.write_data` to `buffer_bank[3].records.memory.0.0.DIA15` | 3.74 / 10.38 ns |
| gigabit MAC | 1 | transmit_clock | 190.55 MHz | `transmit_words.storage.memory.0.0.DOB15` to `transmitter.fifo_bytes` | 4.26 / 0.99 ns |
| gigabit MAC | 2 | transmit_clock | 195.08 MHz | `transmit_words.read_handshake.phase` to `transmitter.next_enable` (CE) | 1.48 / 3.65 ns |
| gigabit MAC | 3 | transmit_clock | 181.75 MHz | `transmit_words.read_handshake.phase` to `transmitter.frame_ready` (CE) | 1.48 / 4.03 ns |

The gigabit MAC uses 875 LUT4 (carry cells counted as two), 787
flip-flops, 1 EBR and 11 distributed RAM cells, against 869 LUT4 and 783
flip-flops at release 1.2.1; the four sent-count stages are the new
flip-flops. The trace capture unit uses 2,028 LUT4 (1,784 LUT4 and 122 carry cells
counted as two each), 1,245 flip-flops, 24 EBR and 81 distributed RAM cells,
against 2,024 LUT4 and the same other counts at release 1.2.1.
