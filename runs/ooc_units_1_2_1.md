# Out-of-context timing of every unit at 280 contexts, mended RTL

Every unit was synthesized and placed alone at 280 contexts on the RTL of
commit c7990af, which is the RTL of release 1.2.1 (`git diff c7990af 1ec858b
-- rtl/` is empty), with `flow/ooc/run_units.sh "1 2 3"` in two calls (the
packet pipeline and the binding core first, then the other units) and then
`flow/ooc/unit_table.py`. The settings are those of `runs/ooc_units_1_2.md`:
`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`
(heap for the trace capture unit), every clock a third above its design
frequency. A release run of the whole design shared the machine for part of
the time.

## Result

Every unit meets its target on every seed. The packet pipeline holds the
256-frame receive FIFOs (3 EBR each, 11 EBR in the unit against 8) and the
scheduler's rotated priority, whose encoder lies on one of its worst paths.
The margins against release 1.2 are compared below.

| Unit | Clock | Release 1.2 (MHz) | Release 1.2.1 (MHz) |
|---|---|---|---|
| binding core | clock | 77.48 to 79.30 | 75.61 to 84.33 |
| request queues | clock | 79.11 to 83.68 | 80.10 to 81.62 |
| packet pipeline | clock | 75.12 to 77.45 | 72.38 to 75.91 |
| host interface | clock | 87.38 to 90.11 | 83.54 to 87.90 |
| trace capture | clock | 71.39 to 74.84 | 70.62 to 72.83 |
| host bridge | bridge_clock | 184.54 to 188.08 | 184.54 to 188.96 |
| gigabit MAC | transmit_clock | 179.92 to 191.68 | 185.84 to 192.05 |
| memory subsystem | sdram_clock | 145.69 to 150.24 | 143.88 to 160.51 |

The tables below were written by `flow/ooc/unit_table.py`.


| Unit | LUT4 (CCU2C as two) | FF | EBR | LUT RAM |
|---|---|---|---|---|
| binding core | 6564 | 3112 | 28 | 22 |
| request queues | 1556 | 1126 | 28 | 0 |
| packet pipeline | 3277 | 1905 | 11 | 80 |
| payload DMA | 375 | 129 | 4 | 0 |
| memory port | 656 | 320 | 0 | 0 |
| host interface | 2245 | 2150 | 1 | 36 |
| trace capture | 2024 | 1245 | 24 | 81 |
| host bridge | 540 | 461 | 2 | 38 |
| gigabit MAC | 869 | 783 | 1 | 11 |
| SDRAM controller | 687 | 816 | 0 | 33 |
| memory subsystem | 2696 | 2650 | 4 | 152 |

| Unit | Clock | Target | Fmax per seed (MHz) | Least margin over the target |
|---|---|---|---|---|
| binding core | clock | 67 MHz | 84.33 / 79.73 / 75.61 | 13% |
| request queues | clock | 67 MHz | 81.62 / 80.10 / 81.33 | 20% |
| packet pipeline | clock | 67 MHz | 72.38 / 74.51 / 75.91 | 8% |
| payload DMA | clock | 67 MHz | 143.51 / 148.02 / 150.81 | 114% |
| memory port | clock | 67 MHz | 128.19 / 132.78 / 128.40 | 91% |
| host interface | clock | 67 MHz | 86.58 / 87.90 / 83.54 | 25% |
| trace capture | clock | 67 MHz | 72.22 / 72.83 / 70.62 | 5% |
| host bridge | bridge_clock | 133 MHz | 186.25 / 184.54 / 188.96 | 39% |
| host bridge | clock | 67 MHz | 116.36 / 117.25 / 118.02 | 74% |
| gigabit MAC | clock | 67 MHz | 173.70 / 179.44 / 166.22 | 148% |
| gigabit MAC | receive_clock | 167 MHz | 222.62 / 199.16 / 196.12 | 17% |
| gigabit MAC | transmit_clock | 167 MHz | 188.54 / 192.05 / 185.84 | 11% |
| SDRAM controller | clock | 133 MHz | 213.49 / 207.38 / 209.64 | 56% |
| memory subsystem | core_clock | 67 MHz | 138.66 / 147.17 / 136.02 | 103% |
| memory subsystem | sdram_clock | 133 MHz | 147.84 / 160.51 / 143.88 | 8% |

| Unit | Seed | Clock | Fmax | Worst path | Logic / routing |
|---|---|---|---|---|---|
| binding core | 1 | clock | 84.33 MHz | `pipeline.commit_valid.Q` to `pipeline.chosen_port.DI` | 3.37 / 8.49 ns |
| binding core | 2 | clock | 79.73 MHz | `pipeline.wait_store.memory.0.1.DOB2` to `pipeline.merged_hit.DI` | 6.24 / 6.30 ns |
| binding core | 3 | clock | 75.61 MHz | `pipeline.wait_store.memory.0.0.DOB6` to `pipeline.merged_hit.DI` | 6.24 / 6.98 ns |
| request queues | 1 | clock | 81.62 MHz | `pick_chasing.Q` to `context_ram.memory.0.0.CEB` | 2.99 / 9.26 ns |
| request queues | 2 | clock | 80.10 MHz | `grant.Q` to `context_ram.write_address.CE` | 3.10 / 9.39 ns |
| request queues | 3 | clock | 81.33 MHz | `context_ram.memory.0.0.DOA8` to `context_unsent.M` | 5.90 / 6.40 ns |
| packet pipeline | 1 | clock | 72.38 MHz | `engine.word_flight.Q` to `engine.job_sequence.DI` | 4.66 / 9.16 ns |
| packet pipeline | 2 | clock | 74.51 MHz | `engine.group_first.Q` to `engine.flag_sram.read_data.DI` | 3.10 / 10.33 ns |
| packet pipeline | 3 | clock | 75.91 MHz | `engine.state_sram.memory.0.0.DOA14` to `port_request_valid.CE` | 6.76 / 6.41 ns |
| payload DMA | 1 | clock | 143.51 MHz | `memory_request_address.Q` to `memory_request_address.DI` | 2.74 / 4.23 ns |
| payload DMA | 2 | clock | 148.02 MHz | `memory_request_address.Q` to `memory_request_address.DI` | 3.06 / 3.69 ns |
| payload DMA | 3 | clock | 150.81 MHz | `memory_request_address.Q` to `memory_request_address.DI` | 3.04 / 3.59 ns |
| memory port | 1 | clock | 128.19 MHz | `memory_request_valid.Q` to `memory_request_address.DI` | 2.02 / 5.79 ns |
| memory port | 2 | clock | 132.78 MHz | `memory_request_write.Q` to `memory_request_address.DI` | 2.02 / 5.52 ns |
| memory port | 3 | clock | 128.40 MHz | `memory_request_valid.Q` to `memory_request_address.DI` | 2.02 / 5.77 ns |
| host interface | 1 | clock | 86.58 MHz | `state.Q` to `capture_snapshot.M` | 2.57 / 8.98 ns |
| host interface | 2 | clock | 87.90 MHz | `state.Q` to `capture_snapshot.M` | 2.74 / 8.63 ns |
| host interface | 3 | clock | 83.54 MHz | `state.Q` to `capture_snapshot.M` | 3.09 / 8.88 ns |
| trace capture | 1 | clock | 72.22 MHz | `buffer_bank[2].records.write_data.Q` to `buffer_bank[3].records.memory.0.1.DIA13` | 3.76 / 10.09 ns |
| trace capture | 2 | clock | 72.83 MHz | `buffer_bank[2].records.write_data.Q` to `buffer_bank[0].records.memory.0.4.DIA1` | 3.53 / 10.21 ns |
| trace capture | 3 | clock | 70.62 MHz | `buffer_bank[0].records.write_data.Q` to `buffer_bank[2].records.memory.0.0.DIA8` | 3.74 / 10.42 ns |
| host bridge | 1 | bridge_clock | 186.25 MHz | `response_crossing.storage.memory.0.0.DOB1` to `window.0.4$DPRAM_COMB3.WD` | 4.26 / 1.11 ns |
| host bridge | 2 | bridge_clock | 184.54 MHz | `response_crossing.storage.memory.0.0.DOB13` to `window.0.7$DPRAM_COMB3.WD` | 4.26 / 1.16 ns |
| host bridge | 3 | bridge_clock | 188.96 MHz | `response_crossing.storage.memory.0.0.DOA17` to `window.0.4$DPRAM_COMB1.WD` | 4.10 / 1.19 ns |
| gigabit MAC | 1 | transmit_clock | 188.54 MHz | `transmit_words.read_handshake.phase.Q` to `transmitter.word_resetting.CE` | 1.48 / 3.83 ns |
| gigabit MAC | 2 | transmit_clock | 192.05 MHz | `transmit_words.storage.memory.0.0.DOB12` to `transmitter.next_byte.M` | 4.26 / 0.94 ns |
| gigabit MAC | 3 | transmit_clock | 185.84 MHz | `transmit_words.read_handshake.phase.Q` to `transmitter.next_byte.DI` | 1.48 / 3.91 ns |
| SDRAM controller | 1 | clock | 213.49 MHz | `choose_column.Q` to `choose_current_pre.DI` | 1.80 / 2.89 ns |
| SDRAM controller | 2 | clock | 207.38 MHz | `choose_column.Q` to `choose_current_pre.DI` | 1.85 / 2.97 ns |
| SDRAM controller | 3 | clock | 209.64 MHz | `next_bank.Q` to `choose_current_pre.DI` | 1.30 / 3.47 ns |
| memory subsystem | 1 | sdram_clock | 147.84 MHz | `controller_a.return_queue.read_pointer.Q` to `read_order.read_pointer.CE` | 1.66 / 5.11 ns |
| memory subsystem | 2 | sdram_clock | 160.51 MHz | `controller_a.return_queue.write_pointer.Q` to `b_read_last.CE` | 1.66 / 4.57 ns |
| memory subsystem | 3 | sdram_clock | 143.88 MHz | `write_crossing.read_handshake.phase.Q` to `controller_b.choose_next_act.DI` | 1.66 / 5.30 ns |
