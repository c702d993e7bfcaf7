# Out-of-context timing of every unit at 280 contexts

Every unit was synthesized and placed alone at the image's count of 280
contexts, on the RTL of commit d848c71 (the design of release 1.2), with

    make ooc-units

which runs `flow/ooc/run_units.sh "1 2 3"` and then `flow/ooc/unit_table.py`.
The units ran one after another as their RTL was merged, each with its three
seeds side by side, on a machine that other jobs shared: the binding core,
request queues, packet pipeline, payload DMA, memory port and memory
subsystem on efcdbcd, the host bridge after the core bit of `DOMAIN_RESET`,
the host interface and trace capture after the trace ring, and the MAC after
the transmit word buffer. The RTL of each unit is the same at d848c71
(`git diff --stat efcdbcd d848c71 -- rtl/` names only the host interface,
trace capture, engine top, host bridge, transmitter and top level).

Synthesis is `synth_ecp5 -nowidelut`, and place and route
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--placer static`, with every clock a third above its design frequency: 67 MHz
for the 50 MHz core clock, 133 MHz for the 100 MHz SDRAM and bridge clocks
and 167 MHz for the 125 MHz RGMII clocks. The trace capture unit alone runs
with `--placer heap`, because the static placer did not finish it within 90
minutes on the RTL of release 1.1 or on the trace ring (`runs/trace_bursts.md`).
The packet pipeline includes its payload DMA, and the memory subsystem its
two SDRAM controllers, with the SDRAM pads placed on banks 6 and 3.

## Result

Every unit meets its target on every seed. The tables below were written by
`flow/ooc/unit_table.py` from the yosys utilization and the nextpnr reports.

| Unit | LUT4 (CCU2C as two) | FF | EBR | LUT RAM |
|---|---|---|---|---|
| binding core | 6593 | 3112 | 28 | 22 |
| request queues | 1553 | 1116 | 28 | 0 |
| packet pipeline | 3173 | 1984 | 8 | 104 |
| payload DMA | 375 | 129 | 4 | 0 |
| memory port | 656 | 320 | 0 | 0 |
| host interface | 2355 | 2148 | 1 | 36 |
| trace capture | 2017 | 1243 | 24 | 81 |
| host bridge | 542 | 461 | 2 | 38 |
| gigabit MAC | 868 | 782 | 1 | 11 |
| SDRAM controller | 681 | 815 | 0 | 33 |
| memory subsystem | 2696 | 2646 | 4 | 152 |

| Unit | Clock | Target | Fmax per seed (MHz) | Least margin over the target |
|---|---|---|---|---|
| binding core | clock | 67 MHz | 78.74 / 77.48 / 79.30 | 16% |
| request queues | clock | 67 MHz | 80.78 / 83.68 / 79.11 | 18% |
| packet pipeline | clock | 67 MHz | 77.45 / 76.99 / 75.12 | 12% |
| payload DMA | clock | 67 MHz | 143.51 / 148.02 / 150.81 | 114% |
| memory port | clock | 67 MHz | 128.19 / 132.78 / 128.40 | 91% |
| host interface | clock | 67 MHz | 88.17 / 87.38 / 90.11 | 30% |
| trace capture | clock | 67 MHz | 74.84 / 74.21 / 71.39 | 7% |
| host bridge | bridge_clock | 133 MHz | 184.54 / 188.08 / 185.12 | 39% |
| host bridge | clock | 67 MHz | 128.78 / 118.23 / 123.99 | 76% |
| gigabit MAC | clock | 67 MHz | 185.01 / 201.65 / 185.46 | 176% |
| gigabit MAC | receive_clock | 167 MHz | 200.08 / 207.34 / 200.04 | 20% |
| gigabit MAC | transmit_clock | 167 MHz | 191.68 / 179.92 / 189.25 | 8% |
| SDRAM controller | clock | 133 MHz | 199.00 / 202.88 / 214.78 | 50% |
| memory subsystem | core_clock | 67 MHz | 139.00 / 139.66 / 138.26 | 106% |
| memory subsystem | sdram_clock | 133 MHz | 149.52 / 150.24 / 145.69 | 10% |

| Unit | Seed | Clock | Fmax | Worst path | Logic / routing |
|---|---|---|---|---|---|
| binding core | 1 | clock | 78.74 MHz | `pipeline.wait_store.memory.0.2.DOB1` to `pipeline.merged_hit.DI` | 6.06 / 6.64 ns |
| binding core | 2 | clock | 77.48 MHz | `pipeline.wait_store.memory.0.1.DOB5` to `pipeline.merged_hit.DI` | 6.24 / 6.66 ns |
| binding core | 3 | clock | 79.30 MHz | `pipeline.wait_store.memory.0.1.DOB7` to `pipeline.merged_hit.DI` | 6.24 / 6.37 ns |
| request queues | 1 | clock | 80.78 MHz | `context_ram.memory.0.0.DOA7` to `context_unsent.M` | 5.90 / 6.48 ns |
| request queues | 2 | clock | 83.68 MHz | `grant.Q` to `context_ram.memory.0.0.CEB` | 3.17 / 8.78 ns |
| request queues | 3 | clock | 79.11 MHz | `context_ram.memory.0.0.DOA8` to `context_unsent.M` | 5.90 / 6.74 ns |
| packet pipeline | 1 | clock | 77.45 MHz | `engine.word_frames.Q` to `engine.job_sequence.DI` | 4.48 / 8.43 ns |
| packet pipeline | 2 | clock | 76.99 MHz | `engine.word_frames.Q` to `engine.job_sequence.DI` | 4.48 / 8.51 ns |
| packet pipeline | 3 | clock | 75.12 MHz | `engine.word_flight.Q` to `engine.job_sequence.DI` | 4.62 / 8.69 ns |
| payload DMA | 1 | clock | 143.51 MHz | `memory_request_address.Q` to `memory_request_address.DI` | 2.74 / 4.23 ns |
| payload DMA | 2 | clock | 148.02 MHz | `memory_request_address.Q` to `memory_request_address.DI` | 3.06 / 3.69 ns |
| payload DMA | 3 | clock | 150.81 MHz | `memory_request_address.Q` to `memory_request_address.DI` | 3.04 / 3.59 ns |
| memory port | 1 | clock | 128.19 MHz | `memory_request_valid.Q` to `memory_request_address.DI` | 2.02 / 5.79 ns |
| memory port | 2 | clock | 132.78 MHz | `memory_request_write.Q` to `memory_request_address.DI` | 2.02 / 5.52 ns |
| memory port | 3 | clock | 128.40 MHz | `memory_request_valid.Q` to `memory_request_address.DI` | 2.02 / 5.77 ns |
| host interface | 1 | clock | 88.17 MHz | `state.Q` to `capture_full.M` | 3.25 / 8.10 ns |
| host interface | 2 | clock | 87.38 MHz | `state.Q` to `capture_full.M` | 3.08 / 8.37 ns |
| host interface | 3 | clock | 90.11 MHz | `state.Q` to `capture_full.M` | 3.19 / 7.91 ns |
| trace capture | 1 | clock | 74.84 MHz | `buffer_bank[2].records.write_data.Q` to `buffer_bank[2].records.memory.0.0.DIA8` | 3.76 / 9.60 ns |
| trace capture | 2 | clock | 74.21 MHz | `buffer_bank[2].records.write_data.Q` to `buffer_bank[0].records.memory.0.4.DIA2` | 3.58 / 9.89 ns |
| trace capture | 3 | clock | 71.39 MHz | `buffer_bank[0].records.write_data.Q` to `buffer_bank[1].records.memory.0.5.DIA13` | 3.76 / 10.25 ns |
| host bridge | 1 | bridge_clock | 184.54 MHz | `response_crossing.storage.memory.0.0.DOB9` to `window.0.6$DPRAM_COMB3.WD` | 4.26 / 1.16 ns |
| host bridge | 2 | bridge_clock | 188.08 MHz | `response_crossing.storage.memory.0.0.DOA13` to `window.0.3$DPRAM_COMB1.WD` | 4.10 / 1.22 ns |
| host bridge | 3 | bridge_clock | 185.12 MHz | `response_crossing.storage.memory.0.0.DOB11` to `window.0.7$DPRAM_COMB1.WD` | 4.26 / 1.14 ns |
| gigabit MAC | 1 | transmit_clock | 191.68 MHz | `transmit_words.read_handshake.phase.Q` to `transmitter.word_resetting.CE` | 1.48 / 3.74 ns |
| gigabit MAC | 2 | transmit_clock | 179.92 MHz | `transmit_words.read_handshake.phase.Q` to `transmitter.word_resetting.CE` | 1.48 / 4.08 ns |
| gigabit MAC | 3 | transmit_clock | 189.25 MHz | `transmit_words.storage.memory.0.0.DOB2` to `transmitter.next_byte.M` | 4.26 / 1.02 ns |
| SDRAM controller | 1 | clock | 199.00 MHz | `issue_column.Q` to `write_valid.DI` | 1.85 / 3.17 ns |
| SDRAM controller | 2 | clock | 202.88 MHz | `current_done.Q` to `event_busy.DI` | 1.30 / 3.63 ns |
| SDRAM controller | 3 | clock | 214.78 MHz | `write_valid.Q` to `choose_next_pre.DI` | 1.30 / 3.36 ns |
| memory subsystem | 1 | sdram_clock | 149.52 MHz | `controller_a.return_queue.read_pointer.Q` to `b_read_last.CE` | 1.66 / 5.03 ns |
| memory subsystem | 2 | sdram_clock | 150.24 MHz | `write_crossing.read_handshake.phase.Q` to `controller_b.choose_next_pre.DI` | 1.66 / 5.00 ns |
| memory subsystem | 3 | sdram_clock | 145.69 MHz | `controller_a.return_queue.read_pointer.Q` to `read_order.read_pointer.CE` | 1.66 / 5.21 ns |
The worst path of each unit is the following.

| Unit | Worst path |
|---|---|
| binding core | the bucket-lock forwarding loop: wait store RAM output through the head patch into the merged hit |
| request queues | the head-tail read-modify-write: context RAM output into the unsent count, or the grant into the context RAM enable |
| packet pipeline | the transport's frame and flight counts into the job sequence |
| payload DMA, memory port | the request address register and its adder |
| host interface | the command state into the capture-full sample, mostly routing |
| trace capture | the merged record register into the 24 buffer RAMs spread over the die, 9.6 to 10.3 ns of routing |
| host bridge | the response crossing RAM output into the LUT RAM window |
| gigabit MAC | the transmit FIFO's read phase into the transmitter's word enable, or the FIFO RAM output into the next byte |
| memory subsystem | a controller's return queue pointer into the read order enables |

## Not run

The context-sized units were not rerun at 256 on this RTL; the device use of
each unit at both counts is given by `flow/unit_sizes.py` in the release run.
nextpnr reports one critical path per clock, so the figures say nothing of
the other paths of a unit beyond their being at least as fast.

## Checks seen to fail

The first table of this record summed every module section of a unit's
utilization, so the MAC and the memory subsystem, which keep a module of
their own, were counted about twice (1,736 and 4,711 LUT4). The script now
takes the totals of the design hierarchy when a unit has one, and the table
above is written by it.


`flow/ooc/unit_table.py --seeds "1 2 3 4"` stops with
`report_seed4.json is missing`, and with the payload DMA's seed 2 report
edited to 60.0 MHz it stops with `a clock is below its constraint`, each with
exit 1. The report was restored, and the table above is that of the
unedited reports.
