# Domain resets in mid-command

The scenario `domain_resets_mid_command` (`tests/top/top_domain_resets_mid_command.f`)
makes every reset meet a command or queued frames, with the outcomes of the
reset plan (top-level specification, section 3.4) as they were made exact in
commit a1c19d8. The testbench is that of commit bceef01 unless a row says
otherwise. All runs used Verilator 5.046 with the build options of
`tests/run_tests.py`.

## Write of DOMAIN_RESET with a memory write behind it

The host wrote the bridge bit of `DOMAIN_RESET` and, at once behind it, a
256-word memory write over scratch memory, a work request with a tag that
the target model does not know, and a register read. With the host bridge of
d9074c7 the scratch area came back as all zeros:

```
bridge reset by DOMAIN_RESET with 264 host words behind it, 96 requests out at            624150074
  17 words behind the write read from the chip, 247 lost in the chip
  bridge domain: 1 release, 1 with an access waiting in the first cycle, last at            625720119
  scratch area behind the DOMAIN_RESET write: 0 words as before, 0 as sent, 256 zero, 64 beats wrong
TEST FAILED: scratch area after a memory write cut by a reset at            649980074
```

The bridge reset that the write starts closes the command crossing three core
cycles after the engine takes the write's data word: the write is applied one
cycle later, the pulse flag is set in the next, and the close register in the
one after. The command framer went on collecting in those cycles. It took the
memory write's header and address, handed them on, and then completed the
write with zero words because its data had been cut. A one-word command in
the same window would have run. That case follows from the same timing and
was not run.

The framer now takes no command word after a register write that sets bit 2
of `DOMAIN_RESET` until the command crossing has closed (`stopped` in
`rtl/shell/host_bridge.v`), so every word behind the write is lost whole.
The same case then reads:

```
  scratch area behind the DOMAIN_RESET write: 256 words as before, 0 as sent, 0 zero, 0 beats wrong
```

## Outcome of each case

The after column is the run of `make test-top` on the fixed host bridge
with the final testbench, which passed, and whose two captures (539 and 257
records) replayed in the model. The before column is the host bridge of
d9074c7 with the testbench of bceef01, whose trace readback was 128 records.

| Case | Before | After |
|---|---|---|
| memory write behind a `DOMAIN_RESET` write | 256 words zero | 256 words unchanged |
| work request behind a `DOMAIN_RESET` write | never seen by the target | the same |
| register read behind a `DOMAIN_RESET` write | not answered | the same |
| stopped `usb_clock` after 2 of 5 work request words | request never seen by the target | the same |
| stopped `usb_clock` after 64 of 256 memory write words | 64 written, 192 zero | the same |
| `DOMAIN_RESET` in a trace read | 128 records lost after the header, 130 read after them, as left | 256 lost after the header, 259 read after them, as left |
| core reset after 2 of 5 work request words | request never seen by the target | the same |
| core reset after 64 of 256 memory write words | 40 words written, 216 unchanged | 36 written, 220 unchanged |
| core reset in a trace read | group cut, a trace read after the reset returns no record | the same |
| first access after each of the 8 resets | waiting in the first cycle | the same |

A core reset may write a cut memory write in part (memory specification,
core domain reset), so the count of words written changes from run to run.
The check holds each beat to its old or its new value.

## Frames lost in the transmit reset

The transmit reset was written when at least four frames waited between the
engine and the wire. The testbench counts frames at the engine's transmit
ports and at the target model, and reads both `FRAMES_SENT` registers after
the traffic has drained.

| Port | Begun before the close | Started on the wire | Lost | Resent | Engine `FRAMES_SENT` | MAC `FRAMES_SENT` | Whole at the target | Cut on the wire |
|---|---|---|---|---|---|---|---|---|
| 0 | 15 | 6 | 9 | 9 | 167 | 157 | 157 | 1 |
| 1 | 16 | 9 | 7 | 7 | 167 | 159 | 159 | 1 |
| 2 | 7 | 5 | 2 | 2 | 173 | 170 | 170 | 1 |
| 3 | 14 | 7 | 7 | 7 | 158 | 150 | 150 | 1 |

On every port the engine count less the MAC count is the frames lost plus
the one cut, as the reset plan now states. The earlier statement of about two
frames a port held only for full data frames; here most lost frames were
CONNECT, HALT and short last fragments.

## Trace readback cut by a bridge reset

With a group of 128 records, the whole group still fitted in the 512-word
response crossing when the reset came, so the upstream framer's discard of
the rest of a cut group was never needed. An upstream framer that never
discards passed the scenario. The readback was lengthened to 256 records
(1,025 words), and the host stops taking upstream words once the header has
arrived, so about half of the group is still in the engine at the reset.

```
bridge reset by DOMAIN_RESET in a trace read of 256 records, 531 captured, 6 requests out at           2503112074
  bridge domain: 1 release, 1 with an access waiting in the first cycle, last at           2530380975
  0 records of the cut group received whole, 256 lost
  259 records read after the reset, 259 left after the cut group
```

## Checks seen to fail

Each new check was run on a bad input in a scratch copy of the repository.

| Bad input | Check | Result |
|---|---|---|
| host bridge of d9074c7 | scratch area behind the `DOMAIN_RESET` write | fail, 64 beats wrong |
| a cut memory write padded with all-ones words | scratch area after the bridge reset | fail, 48 beats wrong |
| the MAC counting a frame when its preamble starts | MAC `FRAMES_SENT` against the target | fail on all four ports, one too many |
| upstream framer that never discards, 128-record readback | cut readback | passed, see above |
| upstream framer that never discards, 256-record readback | cut readback | fail, 64 record words read as unknown upstream words, then as completions and memory data |
| testbench counting frames from time 0 | engine `FRAMES_SENT` against the frames handed | fail on ports 1 to 3 |

The last row was a fault of the first version of the testbench. Until the
first core reset has taken hold, the handshakes carry the simulator's random
initial values, and the monitor counted a frame there. Frames are now counted
from the end of power-up.

## Time

The scenario simulates 4 ms in 86 s of wall time. It shares its Verilator
build with the other top-level scenarios, so CI gains only that simulation
time, in parallel with the others. `TEST_JOBS=2 make test-top` passed all 13
manifests in 4 min 53 s with the build already made. The whole of `make ci`
was not run on this branch. The last clean-checkout CI run took 15 min 18 s,
and one more scenario of 86 s in its four-job pool keeps it well within
twenty minutes.

## Not checked

* A write of `DOMAIN_RESET` always lies between two commands of the ordered
  host stream, so it cannot cut a command. The bridge resets that cut a work
  request or a memory write stop `usb_clock` instead. The core domain has no
  `DOMAIN_RESET` bit and is reset through its pin.
* Each command is cut at one point only: after 2 of 5 work request words,
  after 64 of 256 memory write words, and just after the header of a trace
  data group.
* A capture read across a bridge reset has a gap, so that capture is checked
  by counts only and not replayed.
* In these runs the target model counted one aborted frame of 1 or 2 bytes
  on ports 1 and 3 at 2.27 us, before any traffic and outside the reset under
  test. It comes from the random initial state of the simulation and was not
  investigated further. The frame counts start after it. It was later found
  to end 26 to 34 ns after power-up, and its cause and fix are in the run
  record of the runt frame after power-up.
* The scenario runs in Verilator only. Icarus and the netlist were not run,
  because the checks watch signals inside the design.

## Cut points and the core bit

Each command kind is now cut at its first word, in its middle and before its
last word, by the bridge reset and the core reset, each of which can also be
issued by `DOMAIN_RESET` since the core bit was added (commit 0e246db). Two
scenarios hold the cuts, `domain_resets_cut_commands` for the commands whose
words the host sends and `domain_resets_cut_reads` for the groups that the
host reads, and `domain_resets_mid_command` gains a write of the core bit
with the same 264 words behind it as the bridge bit case. Traffic runs in
batches of eight between the cuts, so 43 to 64 requests were out at every
cut of the two new scenarios. Section 4.4 of the testbench specification
gives the cases and checks. The runs used Verilator 5.046 through
`tests/run_tests.py` on the RTL of 0e246db.

A write of `DOMAIN_RESET` is itself a command of the ordered host stream, so
it cannot meet the words of a work request or memory write. Those are cut
by a stopped `usb_clock` or by the reset pin once the words before the cut
have left the command crossing at its core end, which the testbench now
counts there. The first version waited only until the chip had given up the
words, plus 2 us, and the bridge cut of the memory write after 257 words
then wrote 243 words where 255 were expected: 12 data words were still in
the command crossing, which the bridge reset empties, because with traffic
running the engine takes the data of a memory write at less than one word a
cycle. The groups that the host reads are cut by all four means. The bridge
chip model got a cut point that takes exactly the words before the cut and
then holds `usb_txe_n` high, and a write of `DOMAIN_RESET` sent behind the
read is taken once the engine has handed on the whole group. The 1,024
words left of a trace group cut after its header fit in the engine's
upstream FIFO and the response crossing (512 words each) with the replay
window of the bridge.

The outcomes of the commands that the host sends are given below. A beat is
four words of the 256-word scratch area.

| Command, words sent of the whole | Stopped `usb_clock` | Reset pin |
|---|---|---|
| work request, 1, 3 and 4 of 5 | never reaches the target | never reaches the target |
| memory write, 1 of 258 | scratch unchanged | scratch unchanged |
| memory write, 2 of 258 | 256 words zero | scratch unchanged |
| memory write, 130 of 258 | 128 written, 128 zero | 32 beats written, 32 unchanged |
| memory write, 257 of 258 | 255 written, 1 zero | 63 beats written, 1 unchanged |
| memory read, 1 of 2 | no memory data | no memory data |

The outcomes of the groups that the host reads were the same for every
means, bridge bit, stopped clock, core bit and reset pin, apart from what
follows the cut trace group.

| Group, words taken by the host | Received |
|---|---|
| memory read of 257, 1 | 0 data words, then the read repeated whole |
| memory read of 257, 129 | 128 data words, each correct |
| memory read of 257, 256 | 255 data words, each correct |
| trace read of 1,025, 1 | 0 records |
| trace read of 1,025, 513 | 128 records |
| trace read of 1,025, 1,024 | 255 records |

After a bridge reset the reads that followed returned exactly the records
left after the group, 69 to 89 of them, none of kind 0. After a core reset
`TRACE_STATUS` read 0 and a trace read returned zero records.

The write of the core bit with 264 words behind it left the scratch area
unchanged, and neither the work request nor the register read took effect:

```
core reset by DOMAIN_RESET with 264 host words behind it, 0 requests out at           3323302074
  8 words behind the write read from the chip, 256 lost in the chip
  core domain: 1 release, 1 with an access waiting in the first cycle, last at           3325081197
  scratch area behind the core bit write: 256 words as before, 0 as sent, 0 zero, 0 beats wrong
```

The three scenarios passed, and their captures of traffic after the cuts
replay. They were run with `tests/run_tests.py` in two jobs, with the build
already made:

| Scenario | Resets | Simulated | Wall time |
|---|---|---|---|
| `domain_resets_cut_commands` | 16 | 3 ms | 61 s |
| `domain_resets_cut_reads` | 24 | 4 ms | 114 s |
| `domain_resets_mid_command` | 9 | 4 ms | 114 s |

The machine was shared with other work while these ran, so the wall times
are longer than on an idle machine. With `pll_lock_loss_together` (76 s)
the three new manifests add about 4.2 min of simulation to the pool of eight
that CI runs them in. `make ci` was not run on this branch.

### Checks seen to fail

The new checks were run on the bad inputs below.

| Bad input | Check | Result |
|---|---|---|
| first version of the testbench, which cut 2 us after the chip gave up the words | scratch area after the stopped-clock cut of a memory write after 257 words | fail, 243 words written, 4 beats wrong |
| captures of fewer than 257 records, so the trace group header did not match the cut point | group taken up to the cut, group cut, records received, records left | fail on each of the 12 trace cuts |
| scratch copy of 0e246db whose upstream framer never discards the rest of a cut group | trace group cut after its header by the bridge bit | fail, 2,404 failure lines from `unknown upstream word 800c0000` on |

In the last run the three memory read cuts by the bridge bit before the trace
cut passed. A memory data group of 257 words fits in the response crossing,
so the rest of a cut memory read is always lost with the crossing and never
needs the discard. Only the trace groups reach it. The counts of the words of
a cut command at the command crossing, and of the data words of a cut memory
read, were not run on a bad input.

### Not checked

* A write of `DOMAIN_RESET` never cuts the words of a work request or a
  memory write, because it cannot lie inside one. Words behind such a write
  are lost at whatever point the close meets them, and that is checked only
  with the 264 words of the two register cut cases.
* A trace read cut by a bridge reset still has a gap, so those captures are
  checked by counts and not replayed.
* The cut point of the bridge model matches the group's header word, so it
  is armed only while no other group that could hold that word is on its way
  up.
