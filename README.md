# katahdin-dci: dynamically connected initiator prototype

A pre-silicon prototype of the NIC's dynamically connected initiator engine on
a Lattice LFE5U-85F-8BG756 (ECP5-85F, CABGA756, speed grade 8). The engine is
written as ASIC RTL and runs at 50 MHz. An FPGA-only shell around it carries a
32-bit USB FIFO bridge to the host, four RGMII gigabit ports, and two 32-bit
SDR SDRAMs that emulate host memory.

## 1 Documents

The design is described in the following documents under `doc/`.

| Document | Contents |
|---|---|
| `specification.rst` | units, cells, binding rules, protocol models, implementation of each unit |
| `interface.rst` | pins, host word stream, register map, transport frame, trace record |
| `design_review.rst` | review findings, their fixes and the tests that cover them |
| `spec/top.rst` | clock plan, reset plan, pin and bank plan, bridge protocol, hold timing, floorplan |
| `spec/io_timing.rst` | timing budgets of every external interface |
| `spec/memory.rst` | SDRAM timing, efficiency and reset rules |
| `spec/shell.rst` | crossing FIFOs, MACs, watchdogs, link monitor |
| `spec/testbench.rst` | top-level testbench, scenarios, checks and full-length runs |
| `spec/models.rst` | the three Murphi protocol models and their results |
| `registers.rst` | register map of the engine and the shell |
| `trace_records.rst` | trace record kinds and fields |
| `spec/host_software.rst` | co-simulation socket, responder control and host protocol layer |
| `host_guide.rst` | host library, its API, the `dci-host` tool and workload files, and the target responder |
| `spec/cosim.rst` | co-simulation harness, its scenarios and limits |

## 2 Building and testing

### 2.1 Test command

The test command is:

    make ci

It checks the pin plan against the LPF, lints all RTL with Verilator at the
image's 280 contexts and at the legal build of 256, recomputes the I/O timing
budgets and runs the budget check on three broken budgets, and builds the
target responder and runs its smoke check and its tests. Three groups then
run side by side. The first runs the Python model's tests, the host
library's tests, the shell checks, the unit testbenches (the binding core's
collision, migration and smoke tests at both counts), the top-level
testbench and the cell model testbenches. The second builds the
co-simulation harness and runs the host-driven co-simulation scenarios
(`make test-cosim`). The third synthesizes the whole design with Yosys,
packs it with nextpnr-ecp5, runs the hold check on its four small test
designs, and runs the live and missed planted faults of `tests/mutants.tsv`,
each of which must be caught. `.ci/run` installs what it needs and calls it.

The context count is set once, by the `CONTEXTS` parameter of
`rtl/top/dci_top.v`. The test runner passes it to every unit testbench, the
top-level testbench reads it from the `CONFIGURATION` register, and every
trace file carries it for the model.

### 2.2 Full-size runs

Outside CI, `make model` runs the three Murphi models (Debian package
rumur), and `make full` runs the full-size flow from a clean checkout:
synthesis, place and route on four seeds, the timing table of all four, hold
on every seed, the clock crossings and the I/O budgets with routed figures,
the bitstreams and the placement picture, and, beside place and route, the
full-length Verilator runs, the four-state Icarus run, the netlist smoke
test, the line coverage and the device use of each unit at both context
counts. It ends by writing the tables of the release record from the
reports (`flow/release_tables.py`). `make netlist-smoke`, `make coverage` and
`make unit-sizes` run those steps alone. A release run takes 40 to 60
minutes on 15 cores. `make ooc-units` places and routes every unit alone at
a third above its clocks, and `make cosim-full` runs the full-length
co-simulation scenarios (about 9 minutes).

### 2.3 Host software

The host library `dci_host` and its `dci-host` tool install from the
checkout with `pip install .` (Python 3.11, standard library only). `make
responder` builds the target responder `build/responder/dci_responder` and
`make cosim` the co-simulation harness `build/cosim/dci_cosim`, a Verilator
build of `dci_top` with the SDRAM models and the PHY half of the PHY target
model. To drive the co-simulated prototype from the tool, start the
responder, then the harness, then send commands:

    build/responder/dci_responder --cosim /tmp/front.sock --control /tmp/control.sock &
    build/cosim/dci_cosim --socket /tmp/dci.sock --responder /tmp/front.sock &
    dci-host --cosim /tmp/dci.sock --responder /tmp/control.sock reset
    dci-host --cosim /tmp/dci.sock status
    dci-host --cosim /tmp/dci.sock --responder /tmp/control.sock run --check tests/cases/workload_mixed.json

The Host Software Guide (`doc/host_guide.rst`) gives the API, the tool's
commands, the workload file format, the link sessions and what the library
does on a reset, and the responder's rules, settings and front ends.
`make responder-rate` measures the responder's frame core in memory, and
`make responder-veth`, which needs root, measures its raw socket front end
on veth pairs in a network namespace of its own (`runs/responder_rates.md`).

### 2.4 Tools

The tools are those of the machine image: Yosys 0.69 with synth_ecp5,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, gcc 12 and
Python 3.11 with pytest.

## 3 Layout

| Folder | Contents |
|---|---|
| `rtl/cells` | SRAM, clock gate and timer divider cells: ASIC models and FPGA wrappers |
| `rtl/engine` | the engine, ASIC RTL on the core clock |
| `rtl/shell` | bridge, MACs, link monitor, SDRAM controllers, crossing FIFOs |
| `rtl/top` | the FPGA top level |
| `constraints` | pin plan generator, LPF, pre-place regions |
| `flow` | synthesis, place and route, checks, planted faults |
| `model` | Python reference model and Murphi models |
| `tests` | testbenches, simulation models, test cases |
| `responder` | target responder, its smoke check and its rate programs |
| `host` | host library `dci_host` and the `dci-host` tool |
| `cosim` | co-simulation harness around `dci_top` |
| `runs` | run records with report excerpts |

## 4 Status

This is release 1.2.3. Its image holds 280 contexts. It mends ten faults
of the release 1.2 RTL, each with a top-level scenario that fails on the
release 1.2 RTL and passes on the mended one (`runs/rtl_defects_1_2.md`,
`runs/defect_cases_1_2_2.md`), and three faults of the release 1.2.2 RTL in
the same way: an MDIO frame cut by a core reset, `TRACE_STATUS` bit 18 left
set after a capture disarmed before its snapshot, and a frame counted by the
MAC before its FCS left the pins (`runs/defect_cases_1_2_3.md`).
The image's figures come from the release run, `make full` on a clean
checkout of commit 783c23f (`runs/release_1_2_3.md`), unless another run is
named beside them. The release was laid out afresh, with no ECO, so no ECO
script or patch exists. Releases 1.2.2 (commit 8436999), 1.2.1 (a2355d5),
1.2 (eac2289), 1.1 (c2ed45e) and 1.0 (357bac3) are recorded in
`runs/release_1_2_2.md`, `runs/release_1_2_1.md`, `runs/release_1_2.md`,
`runs/release_1_1.md` and `runs/release_1_0.md`. The commits after 783c23f
change documents and run records only.

### 4.1 Met

The requirements and the review findings are met as listed below.

| Item | Figure | Source |
|---|---|---|
| Whole design placed and routed on four seeds | every clock met on seeds 1 to 4: core 55.12 to 62.12 MHz (target 50), transmit 155.57 to 181.92 (125), SDRAM 116.71 to 126.55 (100), bridge 145.24 to 161.37 (100), receive 155.76 to 196.66 (125) | release run, `flow/check_timing.py` |
| Transmit clock margin of 10% on every seed | at least 24.5% over 125 MHz on every seed (155.57 MHz on seed 4), with the transmitter's two-slot word buffer and registered decodes; 2.7% at release 1.1 | release run, `runs/pnr_run4.md` |
| Every seed finishes routing | router1 in 493 to 2,116 s on each seed (seeds 1 and 2 over 2,000 s, the cause not studied) | release run |
| Hold | every clock met on all four seeds, least slack 0.317 ns (core clock, seeds 1 and 3); the check catches planted violations of -2.138 ns and, in a LUT RAM design, -0.981 ns | release run, `flow/check_hold.py`, `runs/hold_check.md` |
| Clock crossings | 797 crossing inputs in 18 domain pairs, each synchronized or FIFO storage, 30 reset synchronizers, each held to its planned sources (the SDRAM resets from the parked-pin request included), every pair routed below 5.2 ns against 8 or 10 ns (5.15 ns at most) | release run, `flow/check_crossings.py`, `runs/crossings.md`, `runs/rtl_defects_1_2.md` |
| I/O budgets | 20 margins, none negative, with seed 1's routed I/O figures: bridge input setup 0.267 ns, output setup 0.236 ns, output hold 0.509 ns, SDRAM read window 0.225 and 0.375 ns, RGMII receive 0.480 ns, RGMII transmit 0.466 ns; 66 of 95 figures from data sheets, the design, the tools or the routed netlist | release run, `flow/check_io_timing.py`, `doc/spec/io_timing.rst`, `runs/io_timing.md` |
| Bitstream | ecppack writes the bitstream of all four seeds | release run |
| Device use | 35,005 LUT4 equivalents, 22,174 flip-flops, 132 EBR, 224 I/O, 3 PLLs, 12 primary lines | release run |
| Pins | 224 pins, each with its site and I/O standard, no 2.5 V and 3.3 V bank shared | `constraints/pin_plan.py --check` |
| One context count | 280 in the image and 256 as a legal build, from one parameter; CI lints both and runs the binding core's collision, migration and smoke tests at both; the model takes the count from each trace | review findings M1 to M4, `runs/context_count.md` |
| Every unit out of context at 280 | each unit meets a third above its clocks on three seeds: binding core 77.07 to 83.21 MHz, request queues 80.10 to 81.62, packet pipeline 72.38 to 75.91, trace capture 70.81 to 73.92, host interface 83.54 to 87.90 (67 MHz), MAC transmit 181.75 to 195.08 (167 MHz), memory subsystem SDRAM clock 143.88 to 160.51 (133 MHz), with the worst path of each; the binding core was run again after its change of release 1.2.2, and the trace capture unit and the gigabit MAC after theirs of release 1.2.3 | `make ooc-units`, `runs/ooc_units_1_2_1.md`, `runs/defect_cases_1_2_2.md`, `runs/defect_cases_1_2_3.md` |
| Each domain reset alone | all eight domains and the core bit reset alone in mid-traffic, each with an access in its first cycle after the reset, and the captured traces replay | `tests/top/top_domain_resets.f`, `runs/domain_resets.md`, `runs/core_reset_bit.md` |
| Core reset from the host | bit 3 of `DOMAIN_RESET` runs the reset pin's sequence: every crossing closed, the core reset eight cycles later for 66 cycles, the bridge chip reset; the test fails on the RTL without the bit | review finding H4, `tests/top/top_domain_resets.f`, `runs/core_reset_bit.md` |
| Resets in mid-command | work requests, memory writes, memory reads and trace readbacks cut at their first, a middle and their last word by the bridge and the core resets, 40 cuts, each against exact counts; a transmit reset meets queued frames | `tests/top/top_domain_resets_cut_commands.f`, `top_domain_resets_cut_reads.f`, `top_domain_resets_mid_command.f`, K3, `runs/domain_resets_mid_command.md` |
| PLL lock loss | each PLL lost three times in mid-traffic and relocked; both PLLs lost together and relocked in either order; the core PLL lost three times inside a host memory write; no crossing end closes between clock edges, no SDRAM cycle runs unlocked, the traces replay | `tests/top/top_pll_lock_loss.f`, `top_pll_lock_loss_together.f`, K2, `runs/pll_lock_loss.md` |
| No crossing accepts in reset | the unit and top-level checks are strict for every reset and fail on the crossing FIFOs of 4ab754d and c5c5220 | `runs/domain_resets.md` |
| HALT with a full event queue | the directed case that stopped the engine completes 1,614 of 1,614 requests | `tests/unit/halt_event_room.f`, `model/port_flow.m`, K1 |
| Short port falls | every fall of a live port, by link or enable bit, is recorded as a loss and migrated | `tests/unit/port_flap.f`, `tests/top/top_port_flap.f`, K8 |
| Pins at power-up and in reset | no TX_CTL activity before a port's first frame; bridge strobes inactive and data pads released from time zero and in every bridge reset | `runs/powerup_frame.md`, `runs/bridge_pin_reset.md`, K9, K10 |
| Line rate, 4 KB writes | 115.2 to 116.2 MB/s of payload on each of four ports | release run |
| SDRAM efficiency | 97.9% of busy cycles carry data on both SDRAMs at line rate (463.4 MB/s against 500 MB/s); 97.2% and 97.4% and 577.7 MB/s in saturation, against 560 MB/s at 70% | release run |
| Request rate | 0.999 M completions a second of 128-byte requests over 4,096 targets | release run |
| Bursts at one bucket | four bursts of 1,024 looked up at 49.5, 49.7, 49.7 and 23.4 M a second over 0.999 M requests a second of background, each against 10 M; each burst captured whole in one capture read back while it runs, 100% of its cycles from the first post to the drain, at most 2,609 of 4,096 records held, and replayed | release run, K4, K7, `runs/trace_bursts.md` |
| Link loss | with 2,048 descriptors in use and all 280 contexts bound, each of four kinds: last move at most 13.36 us after the loss; two ports in turn 20.98 us; during a snapshot 27.14 us; all four lost, 48.22 us after one returns; twenty losses at most 10.88 us; every binding on the lost port 53.06 us; bound 100 us, every move accounted for in the trace and replayed | release run |
| Worst migration | one context on the lost port holding all 2,048 requests and the other 279 none: last MOVE presented 68.58 us after the loss against the serial budget of 87.7 us, 2,048 of 2,048 moved, the trace replayed | release run, `tests/full/top_link_loss_worst_context.f`, `runs/link_loss_worst_context.md` |
| Migration records never lost | LINK, MIGRATE, MOVE and every other record of the binding core and the queues are served ahead of LOST, host and port records; the 33 captures of the link-loss manifests lost 0 records in every group; a capture made to lose MOVE records fails | release run, `doc/spec/trace_capture.rst` section 4.5, `runs/link_loss_worst_context.md` |
| Idle-halt storm | 280 contexts bound go idle together: 280 HALT frames, 280 RELEASE and 280 FREE records, the pool refills, the trace replays | release run |
| Defects of release 1.2 mended | the bridge no longer stops with a full command path, each port serves its contexts in round robin, a held port keeps taking received frames (256-frame FIFO), an idle context is released no earlier than the idle time after its queue empties, a cleared enable bit flushes its port, the MAC counters read 0 after a core reset, MDC keeps its 160 ns phases through a core reset, a capture armed again during a snapshot gets a whole snapshot of its own, a trace read behind an arm returns records of the new capture only, and a planned SDRAM reset parks the pins before it clears them; each of the eleven scenarios fails on the release 1.2 RTL and passes. The bridge stop with a trace read beside host memory writes and DMA and with host stalls of 20 to 150 us, and the idle release while snapshots and walks hold the walker port, fail on the release 1.2 RTL and pass; a check at the context pool fails on the context pool of release 1.2.1, which released up to 1 us early, and passes | `tests/top/top_bridge_read_stall.f` to `top_sdram_reset_pins.f`, `top_bridge_trace_read.f`, `top_bridge_host_stall.f`, `top_idle_time_held.f`, `runs/rtl_defects_1_2.md`, `runs/defect_cases_1_2_2.md` |
| Defects of release 1.2.2 mended | a host MDIO write that a core reset meets reaches its PHY whole and a read keeps MDIO released to its end, with no drive change at an MDC rise (26 of 26 writes whole, against 0 of 26); `TRACE_STATUS` bit 18 falls at the SNAP_END of a capture disarmed before its snapshot (12 of 12 trials, against 2); the MAC's `FRAMES_SENT` counts only frames whose FCS left the pins (equal to the whole frames at the pins on every port, against 3 too many on two ports); each scenario fails on the release 1.2.2 RTL and passes | `tests/top/top_core_reset_mdio.f`, `top_disarm_snapshot.f`, `top_transmit_reset_fcs.f`, `runs/defect_cases_1_2_3.md` |
| Protocol models | transport 2,592,742 states, hash pipeline 1,521,524 states, port flow 73,470 states, all pass; counterexample C3 has its binding core test, which fails on a copy whose RELEASE ignores the in-flight count | `make model`, `doc/spec/models.rst`, `runs/halt_event_room.md`, `tests/unit/binding_core_in_flight.f`, `runs/defect_cases_1_2_2.md` |
| Python model | 150 pytest tests, each rule with a stream that must fail | `make test-model` |
| Four-state run | no unknown control output after reset in the Icarus run | release run |
| Netlist smoke test | the smoke scenario passes on the synthesized netlist through the pins only, and its 659 trace records replay in the model at 280 contexts | release run, `runs/netlist_coverage.md` |
| Line coverage | 97.9% of the lines of `rtl/` (4,118 of 4,208) by 31 top-level Verilator scenarios, against 90%, per-file table in the record | release run |
| Host library | protocol, link and engine layers, the `dci-host` tool and workload files; 306 tests, among them 256 of the protocol layer written from the specification apart from the code, with malformed input that must fail | `make test-host`, `runs/host_library.md`, `runs/host_tests.md` |
| Target responder | the transport rules with serial-number binding comparison and forget-all, drop, delay and NAK by rate and rule, the co-simulation and raw socket front ends; 59 tests written from the specification apart from the code | `make test-responder`, review finding H1, `runs/host_tests.md` |
| Responder rates | the frame core runs 860,702 DATA frames a second of 4 KB writes on one thread against 114,300, and the request mix at 1.74 to 1.80 M frames a second on each of three port threads against 1.0 M; on a veth pair 4 KB writes reach 221,663 frames a second | `make responder-rate`, `make responder-veth`, H5, `runs/responder_rates.md` |
| Co-simulation | the real `dci_top` driven by the host library through the bridge pins and answered by the responder, six scenarios in CI: 2,000 requests over 320 targets with one doorbell and one capture followed to the end and replayed; a link loss; a core reset by the new bit with the same keys bound again; bridge resets cutting a load and a trace readback; dropped and delayed answers with the retransmit counters moved; two programs in turn | `make test-cosim`, H2, H3, H4, H6, `runs/cosim.md` |
| Planted faults | 24 rows: 20 caught, among them hold, I/O budget, LPF, crossing, host library, protocol layer, responder core and core bit faults; rows 10 and 24 were missed at their first run (row 10 before the LUT RAM hold design, row 24 before the core bit's test) and are caught now, and both run in CI like live rows; 3 shown equivalent, and row 4, whose line is gone | `tests/mutants.tsv`, `make mutants`, `runs/hold_check.md`, `runs/planted_faults_1_2.md` |
| Continuous integration | `.ci/run` on a clean checkout of 42b5a4c with an empty HOME passed in 12 min 11 s, and on 783c23f in about 17 min beside the release run, each with 150 model tests, 306 host library tests, 59 responder tests, 17 shell checks, 72 unit, cell and top-level testbenches, 7 co-simulation entries and 20 planted-fault rows | `.ci/run`, `make ci` |

### 4.2 Sizes against the estimates

The customer's estimates are listed beside the figures of the units run out
of context at 280 contexts on the release 1.2.1 RTL (`runs/ooc_units_1_2_1.md`),
the binding core on that of release 1.2.2 (`runs/defect_cases_1_2_2.md`), and
the trace capture unit and the gigabit MAC on that of release 1.2.3
(`runs/defect_cases_1_2_3.md`).
They are neither targets to pad to nor limits to cut to. Each figure is
LUT4 with a CCU2C counted as two, and EBR.

| Unit | Estimate LUT / EBR | Figure LUT4 / EBR | Unit run |
|---|---|---|---|
| Hash table pipeline and context pool | 8,500 / 24 | 6,595 / 28 | binding core |
| Pending-request queues | 3,500 / 36 | 1,556 / 28 | request queues |
| Packet pipelines, four | 14,000 / 16 | 11,608 / 28 | four packet pipelines less their payload DMA |
| Payload DMA, four | 4,800 / 16 | 1,500 / 16 | payload DMA, four times |
| MACs, four | 11,200 / 16 | 3,500 / 4 | gigabit MAC, four times; the link monitor is not in a unit run |
| SDRAM controllers and arbiter | 3,600 / 4 | 2,696 / 4 | memory subsystem, with its crossings |
| Host bridge, register bus, trace | 4,500 / 30 | 4,813 / 27 | host bridge, host interface and trace capture |
| Whole design | 50,100 / 142 | 35,005 LUT4 equivalents / 132 | release run synthesis |

A unit synthesized alone keeps logic that the whole design shares or
removes, so the units do not add up to the whole design. The device use of
each unit inside the whole design, at both counts, is given below from
`flow/unit_sizes.py`, which synthesizes the design without flattening. Each
cell gives LUT4 (a CCU2C counted as two), flip-flops, EBR and LUT RAM cells.
The first column is release 1.2.2, the other two the release 1.2.3 run.

| Unit | Release 1.2.2, 280 | Release 1.2.3, 256 | Release 1.2.3, 280 |
|---|---|---|---|
| hash pipeline | 4581 / 2409 / 21 / 22 | 4581 / 2409 / 21 / 22 | 4581 / 2409 / 21 / 22 |
| context pool | 1525 / 496 / 7 / 0 | 1470 / 492 / 7 / 0 | 1525 / 496 / 7 / 0 |
| binding snapshot | 519 / 245 / 0 / 0 | 523 / 245 / 0 / 0 | 519 / 245 / 0 / 0 |
| binding core | 6734 / 3150 / 28 / 22 | 6683 / 3146 / 28 / 22 | 6734 / 3150 / 28 / 22 |
| request queues | 1685 / 1126 / 28 / 0 | 1638 / 1078 / 28 / 0 | 1685 / 1126 / 28 / 0 |
| packet pipelines, four | 13444 / 7620 / 44 / 320 | 13032 / 7596 / 44 / 288 | 13444 / 7620 / 44 / 320 |
| host interface | 2315 / 2150 / 1 / 36 | 2310 / 2150 / 1 / 36 | 2315 / 2150 / 1 / 36 |
| trace capture | 2051 / 1245 / 24 / 81 | 2051 / 1245 / 24 / 81 | 2051 / 1245 / 24 / 81 |
| memory port | 656 / 320 / 0 / 0 | 656 / 320 / 0 / 0 | 656 / 320 / 0 / 0 |
| engine | 26953 / 15668 / 125 / 459 | 26438 / 15592 / 125 / 427 | 26953 / 15668 / 125 / 459 |
| host bridge | 577 / 465 / 2 / 38 | 577 / 465 / 2 / 38 | 577 / 465 / 2 / 38 |
| memory subsystem | 2785 / 2662 / 4 / 152 | 2785 / 2662 / 4 / 152 | 2785 / 2662 / 4 / 152 |
| MACs, four | 3832 / 3028 / 4 / 44 | 3832 / 3044 / 4 / 44 | 3832 / 3044 / 4 / 44 |
| link monitor | 1893 / 863 / 0 / 0 | 1897 / 865 / 0 / 0 | 1897 / 865 / 0 / 0 |
| whole design | 36319 / 22850 / 135 / 693 | 35808 / 22792 / 135 / 661 | 36323 / 22868 / 135 / 693 |

From release 1.2.2 to 1.2.3 the sent-count stages of the transmitters add 16
flip-flops to the four MACs, and the MDIO masters' flags of a frame met by a
core reset add 4 LUT4 and 2 flip-flops to the link monitor. No other unit
changes. The receive FIFOs of 256 frames, added at release 1.2.1, hold 3
EBR a port.

## 5 Known issues

Every missed target, failing test, part not yet built and weakness found is
listed here with its reason.

| # | Issue | Reason or cause |
|---|---|---|
| 1 | A loss of PLL lock is simulated only with the lock falling in the instant the clocks go wrong (0.75 or 1.5 of their period, or stopped), and the two PLLs are lost together only in one time step. A memory PLL loss during a core PLL loss leaves no trace in `CLOCK_EVENTS` or `MEMORY_RESETS`, and host memory writes still in flight at a core reset can be dropped after later commands were answered, so a host must load its buffers again after a core reset | the PLL models drop the lock at once; the core reset clears the event registers (`tests/top/top_pll_lock_loss.f`, `top_pll_lock_loss_together.f`, K2, `runs/pll_lock_loss.md`) |
| 2 | A loss of memory PLL lock reaches the close and guard flip-flops of the reset control block through a reset synchronizer whose output falls at once, so they load it without a second stage | the core ends must close at the first core edge after the loss, before a completion written on the unlocked clock can be fetched; the SDRAM logic and pins are reset at once and run no cycle on the unlocked clock (K2) |
| 3 | The bridge margins rest on an assumed fast-corner factor of 0.70 on every FPGA delay and on 0.2 ns each for PLL phase error and clock-network skew; the two setups leave 0.27 and 0.24 ns | the Trellis database has a slow-corner model only, and no ECP5 PLL phase-error or PLL clock-to-output figure was found; the former dependence on the tap delay is gone (K5, `runs/io_timing.md`) |
| 4 | 29 of the 95 figures of the I/O budgets are assumed, among them the FPGA pin-to-pin figures, the board, the PLL and the fast-corner factor. The bridge chip's 245 FIFO table was not read in the original, and the SDRAM figures come from a 128 Mbit x32 part | no board or part numbers are fixed, and the reachable copies of the bridge chip's data sheet show only its first pages; its four figures are those that public designs for the chip quote alike (`doc/spec/io_timing.rst`, section 9) |
| 5 | Hold is computed by the project's own walk of nextpnr's SDF, with zero delay on the primary clock network, at the least delays of speed grade 8, and not on paths from or to pins. The walk takes a clock path shared by launch and capture at both ends of its delay range, which costs 0.463 ns on a pin clock | nextpnr 0.11's own hold analysis missed a real violation and reported a false one on small test designs; the Trellis database has no clock network delay and no faster corner; the shared-path pessimism was not measured on the whole design (`runs/hold_check.md`) |
| 6 | The crossing check bounds the pointer bits of a crossing only by the worst routed delay of its clock pair, and checks no recovery or removal time on a reset release, the bridge reset at the bridge I/O cells included | nextpnr reports one cross-domain delay per clock pair, which is set by the reset paths; the check also does not look for glitches of a reset LUT with several inputs, accepts an inverter ahead of a synchronizer, and matches a FIFO's RAM to its pointer synchronizers by name (`runs/crossings.md`, `runs/bridge_pin_reset.md`) |
| 7 | A write of `DOMAIN_RESET` is itself a command, so cuts inside a work request or a memory write use a stopped bridge clock or the reset pin, and `DOMAIN_RESET` cuts only the groups that the host reads. A trace readback cut by a bridge reset loses the rest of its group, so that capture is checked by counts and not replayed. The command framer's stop behind a write of the core bit was not seen to matter: the test with 264 words behind the write passes without it, and only a second `DOMAIN_RESET` write behind the first could show it, which is not tested | the host stream is ordered, and the read pointer has passed the group when it is cut (K3, `runs/domain_resets_mid_command.md`, `runs/core_reset_bit.md`) |
| 8 | The burst of the request-rate scenario is captured with the binding class only and is not replayed | its capture is used for the lookup rate only; the same 16 keys of bucket 0x2AA are captured whole and replayed in the bucket-burst scenario (`runs/trace_bursts.md`) |
| 9 | Two HALT_ACKs are never accepted in the same cycle | the binding core takes one event a cycle, so review case R7 is covered only with the events presented together |
| 10 | In-band link status is read only between frames | RGMII carries status in the interframe gap; the 2 us bound assumes the PHY ends a frame when it loses link |
| 11 | Trace records from the host interface and the ports (REJECT, TX_HEADER and RX_HEADER) can be lost when a source writes more often than every fifth cycle, or while the binding core and the queues fill both merge slots | each of these sources has a one-record holding register and shares the slots left by the binding core and the queues, whose records are never lost; losses are counted in LOST records and, in the top-level testbench, by group (`doc/spec/trace_capture.rst`, section 4.5) |
| 12 | A migration holds the queue unit for up to 2,050 cycles while it walks the moved list, 41.0 us of the 68.58 us of the worst migration run, and the ports buffer the frames they receive meanwhile | each moved request writes its MOVE record (`runs/link_loss_worst_context.md`); see issue 37 for the receive FIFO |
| 13 | The external trace trigger never fires | the board has no trigger pin, so `trigger_in` is tied low |
| 14 | The Python model checks the 100 us migration bound at the stamps of the MOVE records, which precede their presentation by up to 2,049 cycles in a walk of 2,048 requests, and the cross-check of the presentation cycle reads inside the engine | every MOVE record of a walk carries the stamp of its MOVE command; the top-level testbench takes each MOVE at its stamp plus 2 + k and checks it against a probe of the queue trace port, which is left out under `NETLIST` (`doc/spec/testbench.rst`, section 3.6) |
| 15 | The hash pipeline and context pool use 28 EBR against 24 estimated (the hash pipeline 21 against 16), the four packet pipelines 28 EBR against 16, and the host bridge, host interface and trace capture 4,813 LUT4 against 4,500 | the wait store and the waiting-bucket FIFO were not in the estimate, each port's receive FIFO of 256 frames takes 3 EBR, and the trace unit writes two records a cycle (section 4.2) |
| 16 | The hash pipeline model takes up to 191 s of its 300 s limit (134 s in the last run, `runs/halt_event_room.md`) and leaves out trace records, the snapshot, more than one bucket and REWIND | a larger size runs past five minutes (`doc/spec/models.rst`) |
| 17 | The netlist smoke test runs the smoke scenario only, in two states and without timing, and under NETLIST the testbench leaves out its bus contention probe, the crossing checks at the FIFO ports, the engine cycle count check, the memory PLL lock loss, the checks of the transmit and bridge pins before the first frame and through a bridge reset, and the idle release check at the context pool | the netlist is simulated in Verilator for speed, and those checks reach inside the design (`runs/netlist_coverage.md`) |
| 18 | The IDDRX1F, ODDRX1F, EHXPLLL and TRELLIS_IO models are tested against the behaviour that the project's specifications state, not against Lattice's text. The PLL lock time, its output during reset, the timing of a reset of the DDR cells, whether that reset acts asynchronously, and an output pad with an enable are not checked | the searched stores held no page of the High-Speed I/O Interface technical note on the DDR primitives and no page of the sysCLOCK PLL/DLL Design and Usage Guide (K6, `runs/netlist_coverage.md`, `runs/powerup_frame.md`) |
| 19 | The four-state run does not cover the bidirectional pins, internal state or the first 2 us after reset, and runs no domain reset | the check watches the control outputs from 2 us after the reset pin rises (`runs/netlist_coverage.md`) |
| 20 | Lines of host command errors, trace capture edge cases, DATA retry limits, a HALT of an unbound context, the memory status register reads, the cut-frame mark of the RGMII receiver and the write of the link monitor's PHY address map are not covered by the top-level testbench | no top-level scenario reaches them, though unit tests reach some (the unbound HALT in `tests/unit/transport_halt.f`); host MDIO access and the MDIO polling paths are reached by `core_reset_mdio`; the line coverage is 97.9% (`runs/release_1_2_3.md`) |
| 21 | A LINK record written for a fall of a port enable bit carries the cause of the port's last link change, and a fall inside a snapshot holds the port down until the snapshot ends, about 19 us | the cause field is taken from the link monitor; the binding core issues the LINK operation only after the snapshot (K8, `runs/port_flap.md`) |
| 22 | Whether the bridge PLL's output stops or runs free when the bridge chip's CLK stops is not known, and lines 0 to 7 of the primary clock network are all taken | no vendor figure was found, and the bridge is held in reset while the PLL is unlocked either way; the PLL feedback takes the last of the lines that a block RAM clock can use (`doc/spec/top.rst`, section 9.2) |
| 23 | The stimulus files of `tests/cases` are replayed by the model's own tests only, not by an RTL testbench | the RTL comparisons request for request are the binding core's collision, idle and migration unit tests and the top-level trace replays |
| 24 | The responder's raw socket front end handles at best 0.19 to 0.20 M frames a second of the request mix per port on veth in the closed loop, and 0.42 M on one port offered faster, against 1.0 M, so `make responder-veth` fails; 4 KB writes meet their figure (221,663 frames a second against 114,300) | on veth the sending thread runs the peer's receive path, so each answer costs about 2.7 us of the port thread's CPU after the receive ring, the fanout over four threads and the generator's rings, and the shared machine leaves too little CPU; AF_XDP was not tried; the core alone runs the mix at 1.74 to 1.80 M frames a second per port thread (`runs/responder_rates.md`) |
| 25 | The raw socket front end was never run on a physical NIC, and tagged frames were not tried | no NIC is cabled to a board here; it was run on veth pairs only |
| 26 | A frame that the responder takes without answer because its binding is closed or was never opened is counted only by its type | the counter set of the host software specification has no name for it (Host Software Guide, section 8.1.3) |
| 27 | The host library's `DeviceLink` has never driven a board; `CosimLink` runs against the Verilator co-simulation in `tests/cosim` | no board or bridge chip driver is attached to these machines; a bridge reset that a driver does not report as an error or end of file is not seen by `DeviceLink` (`doc/host_guide.rst`, section 7) |
| 28 | A core reset that the host library did not request is found only when a setting written by `configure` differs from its reset value; otherwise the requests it cut end as lost rather than void | no register tells a core reset from a bridge reset (`doc/host_guide.rst`, section 4.3) |
| 29 | In the co-simulation no frame of an older binding reaches the responder, and a bridge reset from the host falls only between commands, so the library's path for a tag lost in a bridge reset ran only against the stand-in harness of `tests/host` | the PHY model carries no frame while its port is down and never reorders frames, and the harness never stops `usb_clock` (`doc/spec/cosim.rst`, section 9) |
| 30 | The trace ring is read back at 12.5 records a microsecond. The doorbell of 2,000 requests in the co-simulation wrote about 48 records a microsecond for 80 us and filled the ring to 3,065 of 4,096, and the bucket bursts to 2,649; a heavier command load or a stalling host would fill it, which sets the full bit | readback shares the host interface with the command stream, whose framer takes about 12 cycles a work request (`runs/trace_bursts.md`, `runs/cosim.md`) |
| 31 | The model's replay accepts a capture that a full ring cut short, because it asks only that each lookup reached its queue | the host library and the scenarios judge a capture whole by `TRACE_WRITTEN`, the full bit and one COMPLETE per tag (`doc/spec/cosim.rst`, section 8) |
| 32 | Synthesis merges the transmit-side release flip-flops of the eight transmit FIFOs into one, whose reset net crosses the die, and the crossing check counts it as one synchronizer. Flattened logic on the fast clocks is mapped against the depth of the 50 MHz engine | it was so at release 1.1 as well; the transmitter is kept as a module of its own so that it is mapped against its own depth (`runs/pnr_run4.md`, `flow/logic_depth.py`) |
| 33 | The memory-write cut of `core_cut` does not wait for the old scratch content to reach the SDRAM before the cut. A testbench build has one limit of 3,600 s (`COMPILE_TIMEOUT`), which a build on a machine loaded past that would still exceed | the race was found by reasoning and was not seen to fail (`runs/core_reset_bit.md`); the build limit was split from the run's timeout after a loaded machine killed two top-level builds during development (`tests/run_tests.py`) |
| 34 | The command-line tool cannot follow a trace capture while a workload runs, and each invocation opens its own connection, so tags and credits do not carry over between invocations | a capture is followed by the engine API (`Engine.follow_trace`) inside one program (`doc/host_guide.rst`, section 5) |
| 35 | `RETRANSMIT_TIME` resets to 100 us, below the least retransmit time of packet pipeline 5.8 (109 us with four ports fetching, 118 us with a host memory command, plus the target's answer time), so a host must raise it before loaded traffic or requests can be sent twice with nothing lost | the reset value was left as it was, because releases 1.2.1 to 1.2.3 change the RTL only where a defect was mended; the least time rests on the assumed 560 MB/s of host memory and a 1.0 us estimate (packet pipeline 5.8) |
| 36 | A loss of memory PLL lock still clears the SDRAM pins asynchronously. The SDRAM model checks the pins at that moment, and the testbench's losses fall 2.43 to 5.45 ns clear of the input window, so a change of timing could move one into it | the SDRAM logic must run no cycle on an unlocked clock; only planned SDRAM resets park the pins first (top-level specification 3.4, `runs/rtl_defects_1_2.md`) |
| 37 | A hold of a port longer than 149 us, such as captures armed back to back during a migration, can still fill its 256-frame receive FIFO, and a frame that then finds it full is dropped and counted in `FRAMES_DROPPED` | the FIFO is sized for a migration of every context and one snapshot at line rate (packet pipeline 5.6); no scenario arms a capture during a migration |
| 38 | `sdram_reset_pins` puts only 4 of its 20 SDRAM reset pulses in the input window of the SDRAM, one of them on the hold side | in Verilator the core clock drifts against the SDRAM clock by tens of picoseconds a microsecond, so the scenario steers its phases roughly (`runs/rtl_defects_1_2.md`) |
| 39 | The MAC counts a frame at the end of its last FCS byte's time on TXD, so a transmit reset in the last quarter of that byte, after TXC has taken its high nibble, leaves a frame that reached the PHY whole uncounted. No pulse of `transmit_reset_fcs` landed there, and its pulses reach 22 placed offsets only to within about 10 ns | the count is taken on the transmit clock, and the byte leaves the pins at a transmit clock edge; the write-to-reset latency of `DOMAIN_RESET` varies from 285 to 302 ns with the bridge clock's drift (`runs/defect_cases_1_2_3.md`) |
| 40 | `core_reset_mdio` checks the station's MDIO drive at the design's own MDIO output signals and needs the RTL, sends host commands on the left side only, and its 20 ns walk meets 17 of the 22 core cycles of an MDC period over its 32 cuts (the cycle of an MDC rise 3 times); in 2 of the 12 trials of `disarm_snapshot` the snapshot begins in the cycle of the disarm, so those trials pass on the release 1.2.2 RTL too | the Verilator model has no pad delays, so a drive change is judged by the core cycle it falls in; the bridge clock drifts against the core clock, so the walk steps by about one core cycle (`runs/defect_cases_1_2_3.md`) |
