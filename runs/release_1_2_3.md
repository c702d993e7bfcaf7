# Release 1.2.3 run: make full from a clean checkout

`make full` was run on a clean clone of commit 783c23f with the project's
virtual environment (nextpnr-ecp5 0.11, Yosys 0.69, Verilator 5.046, Icarus
Verilog 13, Python 3.11). The image holds 280 contexts and the three mends
of `runs/defect_cases_1_2_3.md` on top of release 1.2.2. The run synthesizes
the design, places and routes it on seeds 1 to 4 side by side (seed 1 is the
committed seed), runs the full-length Verilator scenarios, the four-state
Icarus run, the netlist smoke test, the coverage run and the device use of
each unit beside place and route, then checks timing, hold, crossings, the
I/O budgets and the bitstreams, and writes the tables of this record. Every
step passed, and the run took 60 min, with `.ci/run` on a clean clone of the
same commit running beside it for its first 17 min.

```
full: constraints, lint, I/O budgets and hold test designs passed
full: synthesis passed
full: synthesis done at 3 min
full: place and route of seed 1 passed
full: place and route of seed 2 passed
full: place and route of seed 3 passed
full: place and route of seed 4 passed
full: place and route done at 47 min
full: timing on the committed seed and at least one other passed
full: hold of seed 1 passed
full: hold of seed 2 passed
full: hold of seed 3 passed
full: hold of seed 4 passed
full: constraint warnings of seed 1 passed
full: bitstream of seed 1 passed
full: constraint warnings of seed 2 passed
full: bitstream of seed 2 passed
full: constraint warnings of seed 3 passed
full: bitstream of seed 3 passed
full: constraint warnings of seed 4 passed
full: bitstream of seed 4 passed
full: clock crossings passed
full: I/O budgets with routed figures passed
full: placement picture passed
full: full-length runs and four-state run passed
full: simulation done at 47 min
full: netlist smoke test passed
full: line coverage passed
full: device use of each unit passed
full: release record tables passed
full: finished at 60 min
full: every step passed
```

The design was laid out afresh. No ECO was made, so no ECO script or patch
exists.

## Earlier run

A run of `make full` on a clean clone of 2290079, which holds the same
design, constraints and flow without the three new scenarios, passed every
step in 51 min while the scenarios were being written beside it. Its timing,
hold, crossing, I/O, device use and full-length figures are those of the
tables below, figure for figure. Its coverage run, without the new
scenarios, hit 4,102 of 4,208 lines (97.5%), and its netlist smoke trace
held 659 records, as here.

## Against release 1.2.2

The main figures of the two release runs are compared below. Release 1.2.2
is commit 8436999 (`runs/release_1_2_2.md`).

| Figure | Release 1.2.2 | Release 1.2.3 |
|---|---|---|
| Core clock, seeds 1 to 4 | 61.57, 59.73, 52.40, 64.16 MHz | 55.12, 60.66, 62.12, 60.04 MHz |
| Least core margin over 50 MHz | 4.8% (seed 3) | 10.2% (seed 1) |
| Transmit clock, least | 174.61 MHz (seed 3) | 155.57 MHz (seed 4) |
| SDRAM clock, least | 120.09 MHz (seed 1) | 116.71 MHz (seed 1) |
| Bridge clock, least | 133.85 MHz (seed 3) | 145.24 MHz (seed 1) |
| Receive clocks, least | 160.72 MHz | 155.76 MHz (port 3, seed 4) |
| router1 time | 240 to 607 s | 493 to 2,116 s |
| Least hold slack | 0.263 ns (SDRAM clock) | 0.317 ns (core clock, seeds 1 and 3) |
| Crossing inputs, reset synchronizers, worst pair delay | 797, 30, 5.11 ns | 797, 30, 5.15 ns |
| Least I/O margin | 0.225 ns, SDRAM read hold | 0.225 ns, SDRAM read hold |
| LUT4 equivalents, flip-flops, EBR | 34,977, 22,156, 132 | 35,005, 22,174, 132 |
| Payload per port at line rate | 115.2 to 116.2 MB/s | 115.2 to 116.2 MB/s |
| SDRAM data share at line rate, saturated rate | 97.9% and 97.9%, 577.7 MB/s | 97.9% and 97.9%, 577.7 MB/s |
| Request rate | 0.999 M/s | 0.999 M/s |
| Bursts, M lookups a second | 49.5, 49.7, 49.7, 23.4 | 49.5, 49.7, 49.7, 23.4 |
| Link loss, twenty losses, last move | at most 10.88 us | at most 10.88 us |
| Worst link loss, one context holding 2,048 | 68.58 us | 68.58 us |
| Line coverage | 97.5%, 28 scenarios (4,091 of 4,197 lines) | 97.9%, 31 scenarios (4,118 of 4,208 lines) |
| Netlist smoke trace | 654 records replay | 659 records replay |
| Run time | 37 min | 60 min, beside CI for 17 min |

The mends add 16 flip-flops to the four MACs (the sent-count stages) and 4
LUT4 and 2 flip-flops to the link monitor (the MDIO masters' stale flags),
and the placement moved with them. Every clock is met on every seed. The
least core margin rose from 4.8% to 10.2%, and the least transmit margin fell
from 39.7% to 24.5%, still above the 10% that shell 5.9 asks. Seeds 1 and 2
routed in 2,116 and 2,060 s, against 493 and 495 s for seeds 3 and 4; the
earlier run took 2,254 and 2,339 s on them, so the long routes belong to
those placements and not to the load of the machine. The router's overuse
fell slowly over the second half of router1 on seed 1. The cause of the
congestion was not studied, and the flow has no limit on router time. The
full-length figures are unchanged, because the mends touch only MDIO frames
in a core reset, a status bit after an early disarm and the MAC's own
count. Coverage rose by 16 lines of the link monitor, which
`core_reset_mdio` reaches through host MDIO writes and reads, to 98.5% of
that file.

## Release tables

The tables below were written by `flow/release_tables.py` from the reports
of this run and are copied here unchanged.

## Timing on four seeds

Maximum frequency in MHz after routing (`flow/check_timing.py`): committed seed 1 met, 3 of 3 other seeds met.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50.00 | 55.12 | 60.66 | 62.12 | 60.04 |
| transmit | 125.00 | 181.92 | 159.34 | 177.84 | 155.57 |
| sdram | 100.00 | 116.71 | 120.73 | 124.77 | 126.55 |
| bridge | 100.00 | 145.24 | 153.16 | 161.37 | 155.30 |
| receive 0 | 125.00 | 196.46 | 196.66 | 190.40 | 164.10 |
| receive 1 | 125.00 | 166.33 | 187.72 | 180.67 | 177.21 |
| receive 2 | 125.00 | 181.49 | 186.29 | 182.05 | 182.52 |
| receive 3 | 125.00 | 165.29 | 165.32 | 163.19 | 155.76 |
| globals |  | 12/12 | 12/12 | 12/12 | 12/12 |
| result |  | met | met | met | met |

## Hold

Worst hold slack in ns of each clock on each seed (`flow/check_hold.py` on the routed netlist and SDF).

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 0.317 | 0.359 | 0.317 | 0.359 |
| transmit | 0.359 | 0.359 | 0.359 | 0.359 |
| sdram | 0.359 | 0.358 | 0.359 | 0.359 |
| bridge | 0.361 | 0.359 | 0.359 | 0.359 |
| receive 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| receive 1 | 0.359 | 0.359 | 0.361 | 0.359 |
| receive 2 | 0.359 | 0.359 | 0.359 | 0.359 |
| receive 3 | 0.359 | 0.359 | 0.359 | 0.359 |

## Clock crossings of seed 1

797 crossing inputs in 18 domain pairs and 30 reset synchronizers on seed 1 (`flow/check_crossings.py`), result pass. Delays are the worst routed delay of each pair in ns.

| From | To | Sync | Reset | Storage | Other | Delay | Bound | Result |
|---|---|---|---|---|---|---|---|---|
| bridge | core | 25 | 2 | 1 | 0 | 1.99 | 10.00 | bounded |
| core | bridge | 24 | 4 | 1 | 0 | 5.15 | 10.00 | bounded |
| core | receive 0 | 7 | 4 | 0 | 0 | 5.15 | 8.00 | bounded |
| core | receive 1 | 7 | 4 | 0 | 0 | 5.15 | 8.00 | bounded |
| core | receive 2 | 7 | 4 | 0 | 0 | 5.15 | 8.00 | bounded |
| core | receive 3 | 7 | 4 | 0 | 0 | 5.15 | 8.00 | bounded |
| core | sdram | 35 | 4 | 171 | 0 | 1.77 | 10.00 | bounded |
| core | transmit | 76 | 4 | 8 | 0 | 5.15 | 8.00 | bounded |
| pin | core | 7 | 0 | 0 | 0 | - | - | asynchronous, structure only |
| pin | transmit | 0 | 0 | 0 | 0 | - | - | removed, reset pin now resets the core alone |
| pll lock | core | 2 | 8 | 0 | 0 | - | - | asynchronous, structure only |
| pll lock | sdram | 0 | 4 | 0 | 0 | - | - | asynchronous, structure only |
| pll lock | transmit | 0 | 2 | 0 | 0 | - | - | asynchronous, structure only |
| receive 0 | core | 12 | 2 | 38 | 0 | 1.96 | 8.00 | bounded |
| receive 1 | core | 12 | 2 | 38 | 0 | 2.00 | 8.00 | bounded |
| receive 2 | core | 12 | 2 | 38 | 0 | 1.75 | 8.00 | bounded |
| receive 3 | core | 12 | 2 | 38 | 0 | 1.90 | 8.00 | bounded |
| sdram | core | 34 | 4 | 40 | 0 | 1.52 | 10.00 | bounded |
| transmit | core | 81 | 8 | 0 | 0 | 2.39 | 8.00 | bounded |

## I/O budgets with routed figures

I/O budgets with the routed figures of seed 1 (`flow/check_io_timing.py --routed`): 20 margins, 0 negative; 95 figures (29 assumed, 13 datasheet, 11 design, 17 tool, 16 routed, 9 derived); 218 pins checked in the LPF; routed figures from build/pnr/seed_1, passed. Margins in ns.

| Section | Path | Budget | Routed |
|---|---|---|---|
| 2 USB FIFO bridge | input setup | 0.27 | 0.267 |
| 2 USB FIFO bridge | input hold | 3.76 | 3.760 |
| 2 USB FIFO bridge | output setup | 0.24 | 0.236 |
| 2 USB FIFO bridge | output hold | 0.51 | 0.509 |
| 2 USB FIFO bridge | bus release | 5.99 | 5.989 |
| 3 SDRAM A and B | command setup at SDRAM | 4.83 | 4.825 |
| 3 SDRAM A and B | command hold at SDRAM | 1.07 | 1.075 |
| 3 SDRAM A and B | read setup at FPGA | 0.37 | 0.375 |
| 3 SDRAM A and B | read hold at FPGA | 0.23 | 0.225 |
| 4 RGMII receive | input setup | 0.48 | 0.480 |
| 4 RGMII receive | input hold | 0.48 | 0.480 |
| 5 RGMII transmit | setup at PHY | 0.47 | 0.466 |
| 5 RGMII transmit | hold at PHY | 0.47 | 0.466 |
| 6 MDIO | MDC period | 39.98 | 39.978 |
| 6 MDIO | MDC high and low time | 59.20 | 59.077 |
| 6 MDIO | MDIO setup at the PHY | 208.23 | 208.345 |
| 6 MDIO | MDIO hold at the PHY | 208.93 | 208.801 |
| 6 MDIO | read setup at the FPGA | 88.17 | 88.673 |
| 6 MDIO | read hold at the FPGA | 49.13 | 49.228 |
| 7 Slow pins | PHY reset low time | 999.45 | 999.450 |

## Full-length runs

Full-length runs (`build/pnr/simulation.log`, 14 passed, 0 failed), with the figures that each test printed.

| Manifest | Result | Time | Figures |
|---|---|---|---|
| top_bucket_bursts | PASS | 337.6 s | 280 contexts; 1.001 M completions a second; 0.999 M completions a second during the bursts; bursts looked up at 49.5, 49.7, 49.7 and 23.4 M a second; bursts captured whole in 100.0, 100.0, 100.0 and 100.0% of their cycles; 4 traces replayed |
| top_halt_storm | PASS | 28.4 s | 280 contexts; 280 contexts bound, 280 HALT frames, 280 RELEASE and 280 FREE records, pool refilled 435.9 us after it emptied; releases within 152.18 us against an idle time of 200 us; 1 trace replayed |
| top_line_rate | PASS | 156.1 s | 280 contexts; payload 115.2, 116.2, 116.2 and 116.2 MB/s on ports 0, 1, 2 and 3 |
| top_link_loss_all_ports | PASS | 91.6 s | 280 contexts; 4 losses, last move 135.74 to 136.10 us after the loss; port 0 back 87.88 us after the first loss, last move 48.22 us after it; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_full | PASS | 254.8 s | 280 contexts; 4 losses, last move 12.66 to 13.36 us after the loss; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 4 captures, migration records lost 0; 4 traces replayed |
| top_link_loss_long | PASS | 519.5 s | 280 contexts; 20 losses, LINK after at most 1.30 us, last move at most 10.88 us; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 20 captures, migration records lost 0; 20 traces replayed |
| top_link_loss_sequence | PASS | 81.4 s | 280 contexts; 2 losses, last move 17.94 to 20.98 us after the loss; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_snapshot | PASS | 73.9 s | 280 contexts; 1 loss, last move 27.14 to 27.14 us after the loss; loss 3.48 us into a 17.88 us snapshot, LINK 0.08 us after its end; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_worst | PASS | 109.7 s | 280 contexts; 1 loss, last move 53.06 to 53.06 us after the loss; 280 contexts bound on port 0 with 2048 descriptors in use; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_worst_context | PASS | 108.2 s | 280 contexts; 1 loss, last move 68.58 to 68.58 us after the loss; context 279 holding 2048 requests and 279 others holding 0 on port 0; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_request_rate | PASS | 111.2 s | 280 contexts; 0.999 M completions a second; burst of 1024 looked up in 1029 cycles, 49.8 M a second; drained 5165.0 us after the burst |
| top_sdram_efficiency | PASS | 118.0 s | 280 contexts; payload 115.2, 116.2, 116.2 and 116.2 MB/s on ports 0, 1, 2 and 3; SDRAM A 97.9% data over busy cycles (need 62.5%), busy 59.2%, 231.7 MB/s; SDRAM B 97.9% data over busy cycles (need 62.5%), busy 59.2%, 231.7 MB/s; both SDRAMs 463.4 MB/s against 500 MB/s |
| top_sdram_saturation | PASS | 126.4 s | 280 contexts; payload 115.2, 116.2, 115.7 and 115.7 MB/s on ports 0, 1, 2 and 3; SDRAM A 97.4% data over busy cycles (need 70.0%), busy 74.2%, 288.9 MB/s; SDRAM B 97.2% data over busy cycles (need 70.0%), busy 74.3%, 288.8 MB/s; both SDRAMs 577.7 MB/s against 560 MB/s; host reads 112.6 MB/s over the bridge |
| top_four_state | PASS | 45.0 s | 280 contexts; 0 unknown control outputs |

Each burst is judged against ten million lookups a second.

| Manifest | Burst | Bucket | Targets | Lookups | Cycles | M lookups/s | 10 M/s | Joined a wait list | Drained after us | Cycles captured | Most records held |
|---|---|---|---|---|---|---|---|---|---|---|---|
| top_bucket_bursts | 1 | 0x2AA | 16 | 1024 | 1034 | 49.5 | met | 1020 | 5479.1 | 100.0% | 1589 |
| top_bucket_bursts | 2 | 0x2AA | 16 | 1024 | 1030 | 49.7 | met | 1020 | 5571.3 | 100.0% | 1631 |
| top_bucket_bursts | 3 | 0x0F0 | 16 | 1024 | 1030 | 49.7 | met | 1020 | 5438.3 | 100.0% | 1612 |
| top_bucket_bursts | 4 | 0x155 | 4 | 1024 | 2187 | 23.4 | met | 0 | 2147.7 | 100.0% | 2609 |
| top_request_rate | - | - | - | 1024 | 1029 | 49.8 | met | - | 5165.0 | - | - |

Each link loss is judged against the 100 us bound.

| Manifest | Loss | Port | Kind | LINK cause | LINK after us | Migrations | Moved | Last move after us | 100 us |
|---|---|---|---|---|---|---|---|---|---|
| top_link_loss_all_ports | 1 | 0 | 1 | 0 | 1.22 | 74 | 477 of 477 | 135.74 | met, 48.22 us after port 0 returned |
| top_link_loss_all_ports | 2 | 1 | 2 | 0 | 1.32 | 74 | 482 of 482 | 135.88 | met, 48.22 us after port 0 returned |
| top_link_loss_all_ports | 3 | 2 | 3 | 1 | 0.56 | 71 | 488 of 488 | 136.02 | met, 48.22 us after port 0 returned |
| top_link_loss_all_ports | 4 | 3 | 4 | 2 | 0.12 | 70 | 442 of 442 | 136.10 | met, 48.22 us after port 0 returned |
| top_link_loss_full | 1 | 0 | 1 | 0 | 1.16 | 70 | 449 of 449 | 13.36 | met |
| top_link_loss_full | 1 | 1 | 2 | 0 | 1.24 | 70 | 434 of 434 | 13.08 | met |
| top_link_loss_full | 1 | 2 | 3 | 1 | 0.70 | 70 | 434 of 434 | 12.66 | met |
| top_link_loss_full | 1 | 3 | 4 | 2 | 0.14 | 70 | 471 of 471 | 12.86 | met |
| top_link_loss_long | 1 | 0 | 1 | 0 | 0.66 | 70 | 267 | 10.60 | met |
| top_link_loss_long | 2 | 1 | 2 | 0 | 0.78 | 71 | 236 | 10.60 | met |
| top_link_loss_long | 3 | 2 | 3 | 1 | 0.22 | 71 | 229 | 9.36 | met |
| top_link_loss_long | 4 | 3 | 4 | 2 | 0.14 | 68 | 234 | 9.92 | met |
| top_link_loss_long | 5 | 1 | 1 | 0 | 0.50 | 71 | 267 | 10.36 | met |
| top_link_loss_long | 6 | 2 | 2 | 0 | 1.04 | 67 | 255 | 10.50 | met |
| top_link_loss_long | 7 | 3 | 3 | 1 | 0.44 | 68 | 251 | 9.88 | met |
| top_link_loss_long | 8 | 0 | 4 | 2 | 0.14 | 71 | 241 | 9.84 | met |
| top_link_loss_long | 9 | 2 | 1 | 0 | 0.60 | 72 | 254 | 10.18 | met |
| top_link_loss_long | 10 | 3 | 2 | 0 | 1.30 | 70 | 252 | 10.88 | met |
| top_link_loss_long | 11 | 0 | 3 | 1 | 0.24 | 68 | 284 | 10.32 | met |
| top_link_loss_long | 12 | 1 | 4 | 2 | 0.12 | 68 | 264 | 10.12 | met |
| top_link_loss_long | 13 | 3 | 1 | 0 | 0.80 | 68 | 267 | 10.50 | met |
| top_link_loss_long | 14 | 0 | 2 | 0 | 1.08 | 72 | 257 | 10.62 | met |
| top_link_loss_long | 15 | 1 | 3 | 1 | 0.62 | 72 | 263 | 10.66 | met |
| top_link_loss_long | 16 | 2 | 4 | 2 | 0.14 | 68 | 240 | 9.44 | met |
| top_link_loss_long | 17 | 0 | 1 | 0 | 0.42 | 70 | 230 | 9.58 | met |
| top_link_loss_long | 18 | 1 | 2 | 0 | 0.94 | 69 | 262 | 10.42 | met |
| top_link_loss_long | 19 | 2 | 3 | 1 | 0.26 | 70 | 245 | 9.80 | met |
| top_link_loss_long | 20 | 3 | 4 | 2 | 0.14 | 67 | 245 | 9.54 | met |
| top_link_loss_sequence | 1 | 1 | 4 | 2 | 0.12 | 70 | 459 of 459 | 17.94 | met |
| top_link_loss_sequence | 2 | 3 | 2 | 0 | 1.16 | 81 | 511 of 511 | 20.98 | met |
| top_link_loss_snapshot | 1 | 2 | 3 | 1 | 14.48 | 70 | 482 of 482 | 27.14 | met |
| top_link_loss_worst | 1 | 0 | 1 | 0 | 0.72 | 280 | 2048 of 2048 | 53.06 | met |
| top_link_loss_worst_context | 1 | 0 | 1 | 0 | 1.36 | 280 | 2048 of 2048 | 68.58 | met |

## Line coverage

Line coverage of `rtl/` by 31 top-level scenarios (every one passed): 4118 of 4208 lines, 97.9% against 90.0%, pass.

The files below 100% are listed below.

| File | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/engine/binding_snapshot.v | 147 | 145 | 98.6% |
| rtl/engine/context_pool.v | 189 | 181 | 95.8% |
| rtl/engine/frame_transmitter.v | 180 | 179 | 99.4% |
| rtl/engine/hash_pipeline.v | 551 | 549 | 99.6% |
| rtl/engine/host_interface.v | 432 | 405 | 93.8% |
| rtl/engine/trace_capture.v | 208 | 196 | 94.2% |
| rtl/engine/transport_engine.v | 449 | 439 | 97.8% |
| rtl/shell/crossing_reset_handshake.v | 20 | 19 | 95.0% |
| rtl/shell/gigabit_mac.v | 61 | 60 | 98.4% |
| rtl/shell/host_bridge.v | 200 | 198 | 99.0% |
| rtl/shell/link_monitor.v | 198 | 195 | 98.5% |
| rtl/shell/memory_subsystem.v | 145 | 138 | 95.2% |
| rtl/shell/rgmii_receive.v | 89 | 80 | 89.9% |
| rtl/shell/rgmii_transmit.v | 144 | 140 | 97.2% |
| rtl/top/dci_top.v | 107 | 106 | 99.1% |
| Total | 4208 | 4118 | 97.9% |

## Netlist smoke test

`make netlist-smoke` (synthesis 224 s, build and simulation 945 s), cell types CCU2C DCCA DELAYG DP16KD EHXPLLL IDDRX1F LUT4 ODDRX1F TRELLIS_DPR16X4 TRELLIS_FF TRELLIS_IO.

| Manifest | Result | Time |
|---|---|---|
| memory_shapes.f | PASS | 0.1 s |
| ddr_cells.f | PASS | 0.0 s |
| ddr_cells_four_state.f | PASS | 0.0 s |
| io_cell.f | PASS | 0.0 s |
| io_cell_four_state.f | PASS | 0.0 s |
| pll_cell.f | PASS | 0.0 s |
| pll_cell_four_state.f | PASS | 0.1 s |
| top_smoke_netlist.f | PASS | 122.4 s |

After the transmit reset the first frame reached the PHYs 1.8 us after the 2 us window started.

The smoke trace replays: 659 records, cycles 22076 to 42221, from snapshot, 280 contexts.

## Placement of seed 1

![placement of seed 1](release_1_2_3_placement.png)

Ports 0 and 1 sit at the left, ports 2 and 3 at the right, the SDRAM
controllers in the lower corners, the bridge and link monitor along the top,
the binding core in the lower middle and the four packet pipelines in the
band between the ports. The colour key is that of `runs/release_1_0.md`.

## Not checked

* The timing figures are nextpnr's speed grade 8 model; the clock network
  has zero delay in its SDF, so hold is checked without clock skew.
* 29 of the 95 figures of the I/O budgets are assumed (README known issues 3
  and 4).
* `make model` was not rerun; the model figures are those of
  `runs/halt_event_room.md`. No model's input changed.
* Of `make ooc-units` only the trace capture unit and the gigabit MAC were
  run again (`runs/defect_cases_1_2_3.md`); the binding core's figures are
  those of `runs/defect_cases_1_2_2.md` and the other units' those of
  `runs/ooc_units_1_2_1.md`, whose RTL is unchanged. The co-simulation
  scenarios and CI are not part of `make full`; they are recorded in
  `runs/cosim.md` and README section 4.1.
* No bitstream was loaded into a device.
