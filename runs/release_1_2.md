# Release 1.2 run: make full from a clean checkout

`make full` was run on a clean clone of commit eac2289 with the project's
virtual environment (nextpnr-ecp5 0.11, Yosys 0.69, Verilator 5.046, Icarus
Verilog 13, Python 3.11). The image holds 280 contexts and the core bit of
`DOMAIN_RESET`. The run synthesizes the design, places and routes it on
seeds 1 to 4 side by side (seed 1 is the committed seed), runs the
full-length Verilator scenarios, the four-state Icarus run, the netlist
smoke test, the coverage run and the device use of each unit at 256 and 280
contexts beside place and route, then checks timing, hold, crossings, the
I/O budgets and the bitstreams, and writes the tables of this record. Every
step passed, and the run took 45 min 46 s. A CI run shared the machine for
most of it, so the router times are longer than at release 1.1.

```
full: constraints, lint, I/O budgets and hold test designs passed
full: synthesis passed
full: synthesis done at 6 min
full: place and route of seed 1 passed
full: place and route of seed 2 passed
full: place and route of seed 3 passed
full: place and route of seed 4 passed
full: place and route done at 27 min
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
full: simulation done at 36 min
full: netlist smoke test passed
full: line coverage passed
full: device use of each unit passed
full: release record tables passed
full: finished at 45 min
full: every step passed
```

## First run

The first release run, on a clean clone of d848c71 (the same design, the
same constraints and flow), passed every step but one after 47 min 12 s.
Every timing, hold, crossing, I/O, coverage, netlist and device figure of
that run equals the figure of the second run below. The bucket-burst
manifest failed on its second burst:

```
burst 2: 1024 of 1024 completions captured, 230185 of 230188 cycles from the first post to the drain captured (100.0%)
TEST FAILED: burst not captured whole at          11415520074
```

The testbench counted a burst's captured cycles from its first record to
its last record, and the last three cycles before the host saw the last
completion held no record. The capture was armed through those cycles,
neither filled nor lost a record, and returned exactly `TRACE_WRITTEN`
records, so the count was wrong and the capture whole. Commit eac2289 counts
to the drain when the capture was armed through it (review finding P5), and
the second run passed it on all four bursts. No file of the design changed.

## Against release 1.1

The main figures of the two release runs are compared below. Release 1.1 is
commit c2ed45e (`runs/release_1_1.md`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Contexts | 280 | 280 |
| Core clock, seeds 1 to 4 | 63.62, 62.97, 61.68, 60.01 MHz | 60.99, 60.78, 59.11, 60.00 MHz |
| Least core margin over 50 MHz | 20% (seed 4) | 18% (seed 3) |
| Transmit clock, least | 128.40 MHz (seed 1), 2.7% margin | 169.92 MHz (seed 3), 35.9% margin |
| SDRAM clock, least | 108.08 MHz (seed 2) | 108.45 MHz (seed 4) |
| Bridge clock, least | 144.07 MHz (seed 4) | 146.46 MHz (seed 2) |
| router1 time | 406 to 484 s | 444 to 631 s, beside a CI run |
| Least hold slack | 0.317 ns | 0.263 ns (SDRAM clock, seed 2) |
| Crossing inputs, reset synchronizers | 798, 30 | 798, 30, each held to its planned sources |
| Least I/O margin | 0.225 ns, SDRAM read hold | 0.225 ns, SDRAM read hold |
| LUT4 equivalents, flip-flops, EBR | 34,470, 22,229, 120 | 34,762, 22,435, 120 |
| PLLs, primary lines | 3, 12 | 3, 12 |
| Payload per port at line rate | 115.7 to 116.7 MB/s | 115.7 to 116.7 MB/s |
| SDRAM data share at line rate, saturated rate | 96.4%, 573.5 MB/s | 96.1% and 96.2%, 573.6 MB/s |
| Request rate | 0.999 M/s | 0.999 M/s |
| Bursts, M lookups a second | 49.4, 49.3, 49.4, 23.4 | 49.4, 49.4, 49.4, 23.4 |
| Burst captures | 35 windows, 83.0% to 93.8% of cycles | one capture per burst, 100% of cycles |
| Link loss, store full, last move | at most 13.20 us | at most 13.34 us |
| Worst link loss, every binding on one port | 52.90 us by stamps | 53.06 us at presentation |
| Worst link loss, one context holding 2,048 | not run | 68.58 us at presentation |
| Migration records lost | not counted | 0 in every group of 33 captures |
| Line coverage | 97.3%, 11 scenarios | 97.3%, 14 scenarios (4,032 of 4,143 lines) |
| Netlist smoke trace | 656 records replay | 665 records replay |
| Run time | 42 min 30 s | 45 min 46 s |

The link-loss figures of release 1.2 time each MOVE at the cycle it is
presented to the trace unit, which is up to 2 + k cycles after its stamp in
a walk of k requests (`runs/link_loss_worst_context.md`), so they are a few
tenths of a microsecond above release 1.1 with an unchanged engine. The core
clock lost about 2 MHz at the same engine RTL; the transmitter kept as its
own module and the trace ring change the placement (`runs/pnr_run4.md`
saw 58.16 MHz on one seed of the same transmitter).

## Release tables

The tables below were written by `flow/release_tables.py` from the reports
of this run and are copied here unchanged.

## Timing on four seeds

Maximum frequency in MHz after routing (`flow/check_timing.py`): committed seed 1 met, 3 of 3 other seeds met.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50.00 | 60.99 | 60.78 | 59.11 | 60.00 |
| transmit | 125.00 | 177.30 | 185.56 | 169.92 | 179.40 |
| sdram | 100.00 | 115.38 | 119.69 | 123.62 | 108.45 |
| bridge | 100.00 | 149.01 | 146.46 | 149.23 | 154.18 |
| receive 0 | 125.00 | 174.09 | 158.98 | 163.61 | 160.33 |
| receive 1 | 125.00 | 186.08 | 173.82 | 182.25 | 183.76 |
| receive 2 | 125.00 | 186.43 | 176.24 | 186.57 | 186.46 |
| receive 3 | 125.00 | 159.57 | 179.53 | 198.57 | 162.28 |
| globals |  | 12/12 | 12/12 | 12/12 | 12/12 |
| result |  | met | met | met | met |

## Hold

Worst hold slack in ns of each clock on each seed (`flow/check_hold.py` on the routed netlist and SDF).

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 0.359 | 0.317 | 0.359 | 0.359 |
| transmit | 0.359 | 0.317 | 0.317 | 0.359 |
| sdram | 0.359 | 0.263 | 0.359 | 0.359 |
| bridge | 0.359 | 0.359 | 0.359 | 0.359 |
| receive 0 | 0.359 | 0.361 | 0.359 | 0.359 |
| receive 1 | 0.359 | 0.359 | 0.359 | 0.359 |
| receive 2 | 0.359 | 0.359 | 0.359 | 0.359 |
| receive 3 | 0.359 | 0.359 | 0.359 | 0.359 |

## Clock crossings of seed 1

798 crossing inputs in 18 domain pairs and 30 reset synchronizers on seed 1 (`flow/check_crossings.py`), result pass. Delays are the worst routed delay of each pair in ns.

| From | To | Sync | Reset | Storage | Other | Delay | Bound | Result |
|---|---|---|---|---|---|---|---|---|
| bridge | core | 25 | 2 | 1 | 0 | 1.58 | 10.00 | bounded |
| core | bridge | 24 | 4 | 1 | 0 | 5.21 | 10.00 | bounded |
| core | receive 0 | 7 | 4 | 0 | 0 | 5.21 | 8.00 | bounded |
| core | receive 1 | 7 | 4 | 0 | 0 | 5.21 | 8.00 | bounded |
| core | receive 2 | 7 | 4 | 0 | 0 | 5.21 | 8.00 | bounded |
| core | receive 3 | 7 | 4 | 0 | 0 | 5.21 | 8.00 | bounded |
| core | sdram | 34 | 6 | 171 | 0 | 1.70 | 10.00 | bounded |
| core | transmit | 76 | 4 | 8 | 0 | 5.21 | 8.00 | bounded |
| pin | core | 7 | 0 | 0 | 0 | - | - | asynchronous, structure only |
| pin | transmit | 0 | 0 | 0 | 0 | - | - | removed, reset pin now resets the core alone |
| pll lock | core | 2 | 8 | 0 | 0 | - | - | asynchronous, structure only |
| pll lock | sdram | 0 | 4 | 0 | 0 | - | - | asynchronous, structure only |
| pll lock | transmit | 0 | 2 | 0 | 0 | - | - | asynchronous, structure only |
| receive 0 | core | 12 | 2 | 38 | 0 | 1.45 | 8.00 | bounded |
| receive 1 | core | 12 | 2 | 38 | 0 | 2.00 | 8.00 | bounded |
| receive 2 | core | 12 | 2 | 38 | 0 | 1.75 | 8.00 | bounded |
| receive 3 | core | 12 | 2 | 38 | 0 | 2.21 | 8.00 | bounded |
| sdram | core | 34 | 4 | 40 | 0 | 1.62 | 10.00 | bounded |
| transmit | core | 81 | 8 | 0 | 0 | 2.17 | 8.00 | bounded |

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
| 6 MDIO | MDC high and low time | 59.20 | 59.512 |
| 6 MDIO | MDIO setup at the PHY | 208.23 | 208.239 |
| 6 MDIO | MDIO hold at the PHY | 208.93 | 209.054 |
| 6 MDIO | read setup at the FPGA | 88.17 | 88.485 |
| 6 MDIO | read hold at the FPGA | 49.13 | 49.931 |
| 7 Slow pins | PHY reset low time | 999.45 | 999.450 |

## Full-length runs

Full-length runs (`build/pnr/simulation.log`, 14 passed, 0 failed), with the figures that each test printed.

| Manifest | Result | Time | Figures |
|---|---|---|---|
| top_bucket_bursts | PASS | 447.0 s | 280 contexts; 1.001 M completions a second; 0.999 M completions a second during the bursts; bursts looked up at 49.4, 49.4, 49.4 and 23.4 M a second; bursts captured whole in 100.0, 100.0, 100.0 and 100.0% of their cycles; 4 traces replayed |
| top_halt_storm | PASS | 34.4 s | 280 contexts; 280 contexts bound, 280 HALT frames, 280 RELEASE and 280 FREE records, pool refilled 435.9 us after it emptied; releases within 158.32 us against an idle time of 200 us; 1 trace replayed |
| top_line_rate | PASS | 214.8 s | 280 contexts; payload 115.7, 116.2, 116.7 and 116.2 MB/s on ports 0, 1, 2 and 3 |
| top_link_loss_all_ports | PASS | 147.7 s | 280 contexts; 4 losses, last move 135.74 to 136.10 us after the loss; port 0 back 87.88 us after the first loss, last move 48.22 us after it; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_full | PASS | 355.3 s | 280 contexts; 4 losses, last move 12.52 to 13.34 us after the loss; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 4 captures, migration records lost 0; 4 traces replayed |
| top_link_loss_long | PASS | 787.2 s | 280 contexts; 20 losses, LINK after at most 1.40 us, last move at most 11.12 us; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 20 captures, migration records lost 0; 20 traces replayed |
| top_link_loss_sequence | PASS | 107.3 s | 280 contexts; 2 losses, last move 17.88 to 20.92 us after the loss; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_snapshot | PASS | 95.8 s | 280 contexts; 1 loss, last move 27.12 to 27.12 us after the loss; loss 3.50 us into a 17.88 us snapshot, LINK 0.08 us after its end; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_worst | PASS | 155.5 s | 280 contexts; 1 loss, last move 53.06 to 53.06 us after the loss; 280 contexts bound on port 0 with 2048 descriptors in use; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_link_loss_worst_context | PASS | 176.0 s | 280 contexts; 1 loss, last move 68.58 to 68.58 us after the loss; context 279 holding 2048 requests and 279 others holding 0 on port 0; trace records lost by group: binding 0, queue 0, port 0, snapshot 0 in 1 capture, migration records lost 0; 1 trace replayed |
| top_request_rate | PASS | 172.2 s | 280 contexts; 0.999 M completions a second; burst of 1024 looked up in 1037 cycles, 49.4 M a second; drained 4285.0 us after the burst |
| top_sdram_efficiency | PASS | 203.8 s | 280 contexts; payload 115.7, 116.2, 116.2 and 116.7 MB/s on ports 0, 1, 2 and 3; SDRAM A 96.1% data over busy cycles (need 62.5%), busy 60.0%, 230.6 MB/s; SDRAM B 96.2% data over busy cycles (need 62.5%), busy 59.9%, 230.7 MB/s; both SDRAMs 461.4 MB/s against 500 MB/s |
| top_sdram_saturation | PASS | 208.4 s | 280 contexts; payload 115.7, 115.7, 115.7 and 115.7 MB/s on ports 0, 1, 2 and 3; SDRAM A 96.1% data over busy cycles (need 70.0%), busy 74.6%, 286.8 MB/s; SDRAM B 95.9% data over busy cycles (need 70.0%), busy 74.8%, 286.8 MB/s; both SDRAMs 573.6 MB/s against 560 MB/s; host reads 108.5 MB/s over the bridge |
| top_four_state | PASS | 155.9 s | 280 contexts; 0 unknown control outputs |

Each burst is judged against ten million lookups a second.

| Manifest | Burst | Bucket | Targets | Lookups | Cycles | M lookups/s | 10 M/s | Joined a wait list | Drained after us | Cycles captured | Most records held |
|---|---|---|---|---|---|---|---|---|---|---|---|
| top_bucket_bursts | 1 | 0x2AA | 16 | 1024 | 1037 | 49.4 | met | 1020 | 4520.9 | 100.0% | 1593 |
| top_bucket_bursts | 2 | 0x2AA | 16 | 1024 | 1037 | 49.4 | met | 1019 | 4608.7 | 100.0% | 1666 |
| top_bucket_bursts | 3 | 0x0F0 | 16 | 1024 | 1036 | 49.4 | met | 1019 | 4543.9 | 100.0% | 1677 |
| top_bucket_bursts | 4 | 0x155 | 4 | 1024 | 2189 | 23.4 | met | 0 | 2169.5 | 100.0% | 2649 |
| top_request_rate | - | - | - | 1024 | 1037 | 49.4 | met | - | 4285.0 | - | - |

Each link loss is judged against the 100 us bound.

| Manifest | Loss | Port | Kind | LINK cause | LINK after us | Migrations | Moved | Last move after us | 100 us |
|---|---|---|---|---|---|---|---|---|---|
| top_link_loss_all_ports | 1 | 0 | 1 | 0 | 1.24 | 74 | 477 of 477 | 135.74 | met, 48.22 us after port 0 returned |
| top_link_loss_all_ports | 2 | 1 | 2 | 0 | 1.34 | 74 | 482 of 482 | 135.88 | met, 48.22 us after port 0 returned |
| top_link_loss_all_ports | 3 | 2 | 3 | 1 | 0.56 | 71 | 488 of 488 | 136.02 | met, 48.22 us after port 0 returned |
| top_link_loss_all_ports | 4 | 3 | 4 | 2 | 0.12 | 70 | 442 of 442 | 136.10 | met, 48.22 us after port 0 returned |
| top_link_loss_full | 1 | 0 | 1 | 0 | 1.16 | 70 | 449 of 449 | 13.34 | met |
| top_link_loss_full | 1 | 1 | 2 | 0 | 1.24 | 70 | 434 of 434 | 13.10 | met |
| top_link_loss_full | 1 | 2 | 3 | 1 | 0.60 | 70 | 434 of 434 | 12.52 | met |
| top_link_loss_full | 1 | 3 | 4 | 2 | 0.14 | 70 | 471 of 471 | 12.78 | met |
| top_link_loss_long | 1 | 0 | 1 | 0 | 0.66 | 71 | 262 | 10.04 | met |
| top_link_loss_long | 2 | 1 | 2 | 0 | 1.34 | 70 | 235 | 10.36 | met |
| top_link_loss_long | 3 | 2 | 3 | 1 | 0.70 | 71 | 244 | 9.98 | met |
| top_link_loss_long | 4 | 3 | 4 | 2 | 0.14 | 69 | 260 | 9.88 | met |
| top_link_loss_long | 5 | 1 | 1 | 0 | 1.30 | 68 | 253 | 11.12 | met |
| top_link_loss_long | 6 | 2 | 2 | 0 | 1.38 | 68 | 241 | 10.42 | met |
| top_link_loss_long | 7 | 3 | 3 | 1 | 0.24 | 70 | 256 | 9.90 | met |
| top_link_loss_long | 8 | 0 | 4 | 2 | 0.12 | 68 | 237 | 9.02 | met |
| top_link_loss_long | 9 | 2 | 1 | 0 | 0.84 | 70 | 252 | 10.18 | met |
| top_link_loss_long | 10 | 3 | 2 | 0 | 1.40 | 71 | 250 | 10.90 | met |
| top_link_loss_long | 11 | 0 | 3 | 1 | 0.68 | 71 | 291 | 10.76 | met |
| top_link_loss_long | 12 | 1 | 4 | 2 | 0.14 | 67 | 248 | 9.16 | met |
| top_link_loss_long | 13 | 3 | 1 | 0 | 1.40 | 68 | 246 | 10.54 | met |
| top_link_loss_long | 14 | 0 | 2 | 0 | 0.92 | 71 | 257 | 10.32 | met |
| top_link_loss_long | 15 | 1 | 3 | 1 | 0.68 | 73 | 251 | 10.64 | met |
| top_link_loss_long | 16 | 2 | 4 | 2 | 0.14 | 72 | 243 | 9.44 | met |
| top_link_loss_long | 17 | 0 | 1 | 0 | 1.12 | 70 | 225 | 10.04 | met |
| top_link_loss_long | 18 | 1 | 2 | 0 | 1.40 | 68 | 258 | 10.94 | met |
| top_link_loss_long | 19 | 2 | 3 | 1 | 0.38 | 71 | 265 | 10.10 | met |
| top_link_loss_long | 20 | 3 | 4 | 2 | 0.14 | 69 | 273 | 9.58 | met |
| top_link_loss_sequence | 1 | 1 | 4 | 2 | 0.12 | 70 | 459 of 459 | 17.88 | met |
| top_link_loss_sequence | 2 | 3 | 2 | 0 | 1.16 | 81 | 511 of 511 | 20.92 | met |
| top_link_loss_snapshot | 1 | 2 | 3 | 1 | 14.46 | 70 | 482 of 482 | 27.12 | met |
| top_link_loss_worst | 1 | 0 | 1 | 0 | 0.72 | 280 | 2048 of 2048 | 53.06 | met |
| top_link_loss_worst_context | 1 | 0 | 1 | 0 | 1.36 | 280 | 2048 of 2048 | 68.58 | met |

## Line coverage

Line coverage of `rtl/` by 14 top-level scenarios (every one passed): 4032 of 4143 lines, 97.3% against 90.0%, pass.

The files below 100% are listed below.

| File | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/engine/binding_snapshot.v | 143 | 141 | 98.6% |
| rtl/engine/context_pool.v | 192 | 184 | 95.8% |
| rtl/engine/frame_transmitter.v | 180 | 179 | 99.4% |
| rtl/engine/hash_pipeline.v | 551 | 549 | 99.6% |
| rtl/engine/host_interface.v | 427 | 399 | 93.4% |
| rtl/engine/trace_capture.v | 197 | 185 | 93.9% |
| rtl/engine/transport_engine.v | 444 | 434 | 97.7% |
| rtl/shell/crossing_reset_handshake.v | 20 | 19 | 95.0% |
| rtl/shell/gigabit_mac.v | 59 | 58 | 98.3% |
| rtl/shell/host_bridge.v | 200 | 198 | 99.0% |
| rtl/shell/link_monitor.v | 198 | 172 | 86.9% |
| rtl/shell/memory_subsystem.v | 137 | 129 | 94.2% |
| rtl/shell/rgmii_receive.v | 89 | 80 | 89.9% |
| rtl/top/dci_top.v | 98 | 97 | 99.0% |
| Total | 4143 | 4032 | 97.3% |

## Netlist smoke test

`make netlist-smoke` (synthesis 394 s, build and simulation 1989 s), cell types CCU2C DCCA DELAYG DP16KD EHXPLLL IDDRX1F LUT4 ODDRX1F TRELLIS_DPR16X4 TRELLIS_FF TRELLIS_IO.

| Manifest | Result | Time |
|---|---|---|
| memory_shapes.f | PASS | 0.1 s |
| ddr_cells.f | PASS | 0.0 s |
| ddr_cells_four_state.f | PASS | 0.1 s |
| io_cell.f | PASS | 0.0 s |
| io_cell_four_state.f | PASS | 0.0 s |
| pll_cell.f | PASS | 0.0 s |
| pll_cell_four_state.f | PASS | 0.3 s |
| top_smoke_netlist.f | PASS | 141.7 s |

After the transmit reset the first frame reached the PHYs 3.5 us after the 2 us window started.

The smoke trace replays: 665 records, cycles 20440 to 47301, from snapshot, 280 contexts.

## Device use of each unit

`flow/unit_sizes.py` synthesized the design without flattening at both
counts. Each cell gives LUT4 (a CCU2C counted as two), flip-flops, EBR and
LUT RAM cells. The table is copied unchanged from `build/unit_sizes/table.md`
of this run; README section 4.2 sets it beside release 1.1.

| Unit | 256 contexts LUT4 / FF / EBR / LUT RAM | 280 contexts LUT4 / FF / EBR / LUT RAM |
|---|---|---|
| hash pipeline | 4581 / 2409 / 21 / 22 | 4581 / 2409 / 21 / 22 |
| context pool | 1435 / 493 / 7 / 0 | 1491 / 497 / 7 / 0 |
| binding snapshot | 516 / 244 / 0 / 0 | 517 / 244 / 0 / 0 |
| binding core | 6641 / 3146 / 28 / 22 | 6698 / 3150 / 28 / 22 |
| request queues | 1645 / 1068 / 28 / 0 | 1678 / 1116 / 28 / 0 |
| packet pipelines, four | 12684 / 7912 / 32 / 384 | 13050 / 7936 / 32 / 416 |
| host interface | 2290 / 2148 / 1 / 36 | 2296 / 2148 / 1 / 36 |
| trace capture | 2041 / 1243 / 24 / 81 | 2041 / 1243 / 24 / 81 |
| memory port | 656 / 320 / 0 / 0 | 656 / 320 / 0 / 0 |
| engine | 26025 / 15894 / 113 / 523 | 26487 / 15970 / 113 / 555 |
| host bridge | 579 / 465 / 2 / 38 | 579 / 465 / 2 / 38 |
| memory subsystem | 2779 / 2658 / 4 / 152 | 2779 / 2658 / 4 / 152 |
| MACs, four | 3832 / 3024 / 4 / 44 | 3832 / 3024 / 4 / 44 |
| link monitor | 1873 / 853 / 0 / 0 | 1873 / 853 / 0 / 0 |
| whole design | 35366 / 23049 / 123 / 757 | 35828 / 23125 / 123 / 789 |

The flattened synthesis of the image gave 27,990 LUT4, 2,597 carry cells, 789
LUT RAMs and 22,435 flip-flops, 34,762 LUT4 equivalents
(`flow/check_synth.py`). Seed 1 uses:

```
Info: 	          TRELLIS_IO:     224/    365    61%
Info: 	                DCCA:      12/     56    21%
Info: 	              DP16KD:     120/    208    57%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             IOLOGIC:     158/    224    70%
Info: 	            SIOLOGIC:      41/    141    29%
```

## Placement of seed 1

![placement of seed 1](release_1_2_placement.png)

Ports 0 and 1 sit at the left, ports 2 and 3 at the right, the SDRAM
controllers in the lower corners, the bridge and link monitor along the top,
the binding core in the lower middle and the four packet pipelines in the
band between the ports. The colour key is that of `runs/release_1_0.md`.

## Not checked

* The timing figures are nextpnr's speed grade 8 model; the clock network
  has zero delay in its SDF, so hold is checked without clock skew.
* 29 of the 95 figures of the I/O budgets are assumed (README known issues 3
  and 4).
* `make model` was not rerun in this run; the model figures are those of
  `runs/halt_event_room.md`.
* `make ooc-units`, the co-simulation scenarios and CI are not part of
  `make full`; they are recorded in `runs/ooc_units_1_2.md`, `runs/cosim.md`
  and README section 4.1.
* No bitstream was loaded into a device.
