# Bucket bursts captured whole

The RTL and testbench before the change are those of commit efcdbcd. The
trace ring and the faster readback are commit b504f53, the scenario that
captures each burst whole is commit c1b62f1, and a500794 keeps the unread
count of the ring in a register of its own. Every simulation was run with

    python3 tests/run_tests.py tests/full/top_bucket_bursts.f

in Verilator 5.046 at 280 contexts, the run before the change from a copy of
efcdbcd, with at most three simulations or place and route runs at once on
the shared machine.

## Cause

Each burst was captured in windows of about 3,080 records, each a capture of
its own with a snapshot, because a 16-key burst and its background write
about 28,500 to 30,000 records while the burst drains. The cycles between the
windows were not replayed. Two limits set the gaps. The buffer was a plain
one, so a window had to be disarmed and armed again before it filled. The
readback was also only a little faster than the writing, so the records of
the lookups were still being read when the first window closed, and that
first gap lasted 212 to 368 us.

The host interface took five cycles to send a record of four words, because
it asked the trace unit for the next record only after the last word of the
one before had gone. A trace data group therefore left at 10 records a
microsecond at most. The host interface also takes commands in order and
one at a time. The work requests and doorbells that the background posts
while a group is sent wait behind the next trace read until the group ends.
Each holds the command stream for about 12 cycles (derived under Sizing),
because the bridge framer collects a command whole before it forwards it.
At 1 M requests a second that is about a quarter of the cycles of the host
interface, which leaves about 7.6 records a microsecond for the readback,
close to the 7.5 of `runs/full_length_run3.md`, against about 6.5 written.

## Fix

The trace buffer is now a ring of the same 4,096 records and 24 block RAMs.
A record that has been read frees its slot, and a capture fills and ends
only when 4,096 records are unread, so a capture that is not read while it
runs still ends after exactly 4,096 records. The write count is 32 bits and
the ring uses its low 13 bits, against a 13-bit read pointer, so a full ring
and an empty one differ. The unread count is a register of its own, because
the pointer difference put a 13-bit subtractor at the head of the merge
path (see the timing below). `TRACE_STATUS` [12:0] now counts the unread
records, `TRACE_WRITTEN` (0x0014) the records written since the arm and
`TRACE_PEAK` (0x0015) the most records held unread at once. A fetch with
nothing unread returns a zero record and leaves the read pointer in place,
so the readback never passes a slot that the merge has yet to fill.

The host interface keeps a second record register and takes the next record
from the trace unit while it sends the last word of the one before, so a
group leaves at one word a cycle, 12.5 records a microsecond. The record
kinds, the readback format and the trace read command are unchanged, and
the model needed no change.

The scenario arms one capture 20 us before the first post of each burst,
sends the next trace read of 256 records as soon as the header of the
previous group arrives, and disarms once all 1,024 requests of the burst
have completed. The whole capture is written to `bucket_burst_B.txt` and
replayed from its snapshot.

## Results

The table below compares the two runs. The cycles captured are those of the
replayed traces, from the first window's snapshot to the last window's end
before the change, and from the first post to the drain after it.

| Figure | Before (efcdbcd) | After (a500794) |
|---|---|---|
| captures of burst 1, 2, 3, 4 | 10, 10, 10, 5 windows | 1, 1, 1, 1 |
| records of burst 1, 2, 3, 4 | 29,883, 30,067, 30,154, 13,304 | 28,483, 28,941, 28,461, 14,193 |
| cycles captured | 93.7%, 93.8%, 93.7%, 83.0% | 100.0% each |
| completions of the burst tags in the trace | not counted | 1,024 of 1,024 each |
| most records held unread | not read | 1,593, 1,614, 1,670, 2,649 of 4,096 |
| full groups of 256 records | not timed | 27.00 us apart at best, 9.5 records a microsecond |
| lookups, M a second | 49.4, 49.3, 49.4, 23.4 | 49.4, 49.4, 49.4, 23.4 |
| drained after the first post | 5,013.0 to 5,063.5 us, 2,368.2 us | 4,547.7 to 4,629.4 us, 2,202.5 us |
| background during the bursts | 1.000 M completions a second | 1.000 M completions a second |
| replays | 35 windows pass | 4 traces pass |
| wall time | 476.6 s | 425.7 s |

```
burst 4 capture: 14193 records, cycles 801518 to 912411, -19.7 to 2198.2 us after the first post
burst 4 readback: at most 2649 of 4096 records held, 27 full groups read in 27.00 to 53.80 us
burst 4: 1024 of 1024 completions captured, 109876 of 109876 cycles from the first post to the drain captured (100.0%)
replay: PASS .../bucket_burst_1.txt: 28483 records, cycles 112196 to 340483, from snapshot, 280 contexts
replay: PASS .../bucket_burst_4.txt: 14193 records, cycles 801518 to 912411, from snapshot, 280 contexts
```

The run of c1b62f1, before the unread count was registered, gave the same
figures line for line. The bursts drain about 460 us sooner with one
capture, because the nine later snapshots of each 16-key burst no longer
hold the hash pipeline.

## Sizing

The ring holds every burst with room to spare, so no block RAM is added.
The readback carries 256 records every 27.0 us while records wait, 9.5
records a microsecond, and the bursts write 6.2 to 6.4 records a
microsecond on average. The ring therefore only has to hold the peaks, the
snapshot of about 700 records at one a cycle and the lookups of the burst.
The 1,024 posts of a burst also hold the command stream for about 250 us
at 12 cycles each, and trace reads wait behind them. The largest peak was
2,649 records in the 4-key burst, whose lookups hit and each add an ENQUEUE
record, 65% of the ring and 1,447 records short of filling it.

The readback of a full group was timed with a copy of the testbench that
counted the states of the host interface during the first burst (not
committed). Of 227,274 cycles the host interface sent trace words in
113,900, waited for the next record of a group in 34,956 (about six cycles
at the start of each group), was never held by the upstream path, and took
or waited for commands in the rest. The 27.0 us between two full groups are
1,350 cycles, of which 1,024 carry words and about six start the group. The
other 320 or so are the 27 posts that queued behind the trace read, about 12
cycles each. A ring of 8,192 records would take 24 more block RAMs of the 88
that are free. It was not needed.

## Synthesis and device use

`make synth` and `flow/check_synth.py` gave the figures below for the whole
design. The block RAM count is unchanged.

| Figure | Before (efcdbcd) | After (a500794) |
|---|---|---|
| DP16KD | 120 of 208 | 120 of 208 |
| LUT4 equivalents | 34,470 | 34,577 |
| flip-flops | 22,229 | 22,383 |

`flow/unit_sizes.py build/unit_sizes 280` gave the units below, as LUT4 /
flip-flops / EBR / LUT RAM, against the release 1.1 column of the README.

| Unit | Release 1.1, 280 | After, 280 |
|---|---|---|
| host interface | 2257 / 2039 / 1 / 36 | 2296 / 2148 / 1 / 36 |
| trace capture | 1955 / 1198 / 24 / 81 | 2034 / 1243 / 24 / 81 |
| whole design | 35613 / 22919 / 123 / 789 | 35731 / 23073 / 123 / 789 |

The 154 more flip-flops are the second record register of the host
interface (109) and the wider write count, the unread count, the peak and
the full flag of the ring (45).

## Timing of the trace unit alone

The unit was synthesized alone with `flow/ooc/synth_ooc.ys` and the FPGA
cell wrappers, and placed and routed with `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --freq 67 --threads 1`. The static
placer of `flow/ooc/run_ooc.sh` did not finish placing the first version of
the ring on seeds 1 and 2 within the script's 5,400 s limit on the shared
machine. A run of the RTL of efcdbcd with the same script behaved the same,
still iterating with a rising penalty after 58 minutes (iteration 38,750),
and was stopped. These runs count as failed and give no figure. The heap placer was therefore run on both versions and on the RTL
of efcdbcd, with the same synthesis and the same target.

| RTL | LUT4 / CCU2C / FF / EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| efcdbcd | 1,717 / 108 / 1,198 / 24 | 71.85 MHz | 75.32 MHz | 77.89 MHz |
| ring, unread count as the pointer difference (b504f53) | 1,740 / 123 / 1,231 / 24 | 69.55 MHz | | |
| ring, unread count in a register (a500794) | 1,758 / 122 / 1,243 / 24 | 77.61 MHz | 71.16 MHz | 73.83 MHz |

The first version's worst path started at the write count, ran through the
13-bit subtraction of the read pointer and the comparisons of the unread
count into the two-slot selection and the record multiplexer of a buffer
bank. With the count in its own register, the worst path of seed 2 runs
from a bypass register of the buffer cell wrapper to the write data of a
buffer bank, as before the change. Every seed meets the 67 MHz target of
the unit. The heap placer's figures are not comparable with the static
placer's 78.53 to 80.88 MHz of `runs/ooc_trace_capture.md`.

    b504f53, seed 1
    Info: Max frequency for clock 'clock': 69.55 MHz (PASS at 67.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source write_count_TRELLIS_FF_Q_7.Q
    Info:      setup  0.18  14.38 Source buffer_bank[2].records.memory.0.3.DIA17
    a500794, seed 2
    Info: Max frequency for clock 'clock': 71.16 MHz (PASS at 67.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source buffer_bank[0].records.write_data_LUT4_Z_69_D_LUT4_Z_C_TRELLIS_FF_Q.Q
    Info:      setup  0.18  14.05 Source buffer_bank[2].records.memory.0.5.DIA13

## Checks seen to fail

Each new check was run once on a bad input, most of them on the RTL of
efcdbcd.

| Check | Bad input | Result |
|---|---|---|
| `trace_capture_smoke`, ring read while it runs | trace capture of efcdbcd | `a capture read while it runs filled its ring`, 4 errors |
| `trace_capture_smoke`, unread count against the pointers | copy of a500794 whose unread count never falls on a read | `unread count differs from the ring pointers` from the first read on |
| `host_interface_smoke`, 256 records at one word a cycle | host interface of efcdbcd | 1,281 cycles after the header, `trace readback slower than one word a cycle`, 3 errors |
| `top_bucket_bursts`, burst captured whole | trace capture, host interface and engine of efcdbcd | every capture filled at 4,096 records, 24 to 126 of 1,024 completions and 13.5% to 22.1% of the cycles captured, 12 errors |
| release tables, burst lines | readback line reworded (`records kept`) | `test.log:52: unparsed line` |

## Other tests on the new RTL

On a500794, `make lint` (both counts), `make constraints`, `make check-io`,
`make test-model` (150 passed), `make test-shell` (17 passed), every unit
and cell testbench (`tests/unit/*.f tests/netlist/*cell*.f`, 36 passed),
every top-level testbench (`tests/top/*.f`, 15 passed, with the trace
replays of the smoke, domain-reset, mid-command reset, link-loss, link-flap,
port-flap and PLL cases), `make synth`, `make pack` (no constraint problem),
`make check-hold` (both planted violations caught) and `make mutants` (10
rows run, 10 caught) were run. They are the steps of `make ci`, run with at
most three jobs at once instead of its pool of eight, so `make ci` itself
and its wall time were not run.

## Not checked

The full-length run was made for `top_bucket_bursts` only. The other
manifests of `tests/full`, place and route of the whole design, coverage and
the netlist smoke test were not run on the new RTL. The burst of
`request_rate` is still captured with the binding class only (README, known
issue 8). The readback figure of 9.5 records a microsecond holds for
1 M requests a second of 128 bytes, each with its own doorbell. A host that
posts more, or a bridge that stalls, reads back more slowly, and a capture
that then falls 4,096 records behind fills and reports the full bit. The
bridge framer, which costs a quarter of the host interface's cycles at this
load, was not changed. The static placer runs of the unit did not finish.
