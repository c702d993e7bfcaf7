# Core reset by DOMAIN_RESET

No register could reset the core, so a host program could not clear
requests left posted by an earlier program. Bit 3 of `DOMAIN_RESET` (shell
register 0x0183) now requests the reset pin's sequence: every crossing
closes, the core reset asserts eight core cycles later, and `usb_reset_n`
falls with the request. The engine RTL is unchanged. The RTL is that of
commit 0e246db, and the simulations used Verilator 5.046 through
`tests/run_tests.py`.

## Cause and fix

The pulses of `DOMAIN_RESET` are timed by registers that the core reset
clears. A core pulse kept with them would end itself as soon as the core
reset asserted, and the core would leave reset after about ten cycles with
the bridge chip reset for eight. The core bit's pulse is therefore timed in
the reset control block, which only a core PLL loss resets. It runs for 64
core cycles through two stages that match the last two stages of the reset
pin synchronizer, so the closes and the core delay see the two causes alike.
The command framer of `host_bridge` takes no word after a register write
that sets the core bit or the bridge bit, so the write is the last command
taken.

The request is a same-domain path. The write reaches the reset control
block on the core clock through the shell register bus, and the pulse
reaches the core reset synchronizer through the core flip-flops of the core
delay, as the reset pin does after its synchronizer. No crossing is added.
`flow/check_crossings.py` saw that path only as the core flip-flop in front
of the core reset synchronizer, and a chain fed from its own domain alone
was never reached at all. It now finds every domain's reset synchronizer by
instance name and fails if one is missing or takes its reset from other
domains than planned, the core's from the core PLL lock and a core
flip-flop. It also finds reset synchronizers whose reset comes from their
own domain alone, and fails on any that no plan lists.

`make synth` gives 34,488 LUT4 equivalents and 22,237 flip-flops, 18 and 8
more than the release run (34,470 and 22,229). The 8 flip-flops are the
pulse count and its two stages.

## Runs

In `domain_resets` the core bit is written 40 us after the reset pin case,
with 46 requests out. The reads sent as soon as `usb_reset_n` rose found
`CREDITS` at 2,048, the pool full, `TRACE_STATUS` at 0 and every other
domain running, and no other domain left reset:

```
core reset by DOMAIN_RESET with 46 requests out at           3324330010
  core domain: 1 release, 1 with an access waiting in the first cycle, last at           3326081228
  core domain in reset for 66 core cycles
```

In `domain_resets_mid_command` a write of the core bit with a 256-word
memory write, a work request and a register read behind it left the scratch
area unchanged, the target never saw the request, and the read was not
answered. In `domain_resets_cut_reads` the core bit cut memory read and
trace read groups at their first, middle and last word
(`runs/domain_resets_mid_command.md`). Every core reset of the runs below,
by pin or by bit, found every crossing closed at the eight core edges before
it asserted.

The testbench of commit 6403ee5 was also run on the RTL before the bit
(efcdbcd) and on a scratch copy of 0e246db with two planted faults: a core
lead of 2 cycles in place of 8 in `dci_top`, and the framer stopping only
behind the bridge bit (`RESET_BITS` 0x04). The results are given below.

| Scenario | efcdbcd | 0e246db | planted faults |
|---|---|---|---|
| `domain_resets` | fail, 435 failure lines, the first `usb_reset_n did not fall after a write of the core bit`, then `core domain left reset 0 times`, `CREDITS` 0x7DB and `FREE_CONTEXTS` 0xF7 after the write, and DATA frames of bindings the target no longer knew | pass, 114 s | fail: `core reset asserted 2 cycles after the crossings closed`, for the pin and for the bit, and nothing else |
| `domain_resets_mid_command` | fail: no core reset, and the memory write, work request and read behind the write all took effect | pass, 114 s | fail on the core lead alone, at each of its four core resets; the 264 words behind the core bit took no effect in spite of the framer fault |
| `domain_resets_cut_reads` | fail: no core reset, and the host session hung on the reads sent after it | pass, 114 s | not run |

With a core lead of 2 cycles the strict crossing checks of every FIFO still
passed, so the check of the eight closed cycles is the only one that sees
the lead cut short.

The framer fault was not caught. The close reaches the command crossing
three core cycles after the framer hands on the write, and the core reset
follows. In those cycles the framer can take at most a short command, and a
memory write cannot reach a whole beat. A register write behind the core
bit could still start another `DOMAIN_RESET` pulse, which the core reset
ends eight cycles later, and that case is not tested. The framer stop of the
core bit is therefore kept for that case and for the stated rule, and the
test of the 264 words does not prove it.

## Crossing check on edited netlists

The routed design of the release run (seed 1 of c2ed45e) has the same core
reset path as 0e246db, with the core delay flip-flop and the core PLL lock
in front of the core reset synchronizer. The check as it was at efcdbcd
and as it is now were run on it and on four edited copies, made by a
short Python script in the build folder that is not part of the repository.

| Netlist | Before | After |
|---|---|---|
| release run, seed 1 | pass, 30 chains | pass, 30 chains |
| lock input of the core reset LUT tied high, so a core flip-flop alone resets the core | pass, 29 chains: the core reset synchronizer drops out of the listing | fail: `core reset synchronizer core_reset.stage_TRELLIS_FF_Q in core takes its reset from core, planned in core from core, pll lock` |
| core reset synchronizer cells renamed | pass | fail: `0 reset synchronizers named core_reset.*, planned one for the core reset` |
| peer-release chain of the bridge command crossing reset by a bridge flip-flop | pass, 29 chains | fail: `reset synchronizer bridge.command_crossing.write_peer_release_TRELLIS_FF_Q takes its reset from bridge alone and is in no plan` |
| core input of the core reset LUT driven by a LUT | fail, 2 problems | fail, 3 problems, the same two and the missing planned chain |

The first attempt at the new pass also took `memory.counters.clearing` for
a chain of 396 stages, because that flip-flop loads a constant behind a
clock enable. A first stage now must have no clock enable.

## Routed design of 0e246db

Seed 1 of the synthesized netlist of 0e246db was placed and routed with
`sh flow/pnr.sh build/synth/dci_top.json build/pnr/seed_1 1` (nextpnr-ecp5
0.11, 17 min of wall time on the shared machine). Only this seed was run.
Every clock met its target after routing, as given below.

| Clock | Routed | Target | Release run, four seeds |
|---|---|---|---|
| core | 57.67 MHz | 50 MHz | 60.01 to 63.62 MHz |
| transmit | 158.23 MHz | 125 MHz | 128.40 to 168.52 MHz |
| SDRAM | 115.41 MHz | 100 MHz | 108.08 to 116.82 MHz |
| bridge | 158.50 MHz | 100 MHz | 144.07 to 155.57 MHz |
| receive | 177.78 to 200.44 MHz | 125 MHz | 154.01 to 208.64 MHz |

The core clock is 2.3 MHz below the slowest seed of the release run. Its
worst path was not traced, so whether the 18 added LUT4 or the placement of
this seed set it is not known. `flow/check_hold.py` on the same seed reports
every clock met, least slack 0.263 ns (SDRAM). The crossing check passes with
the same crossing inputs, pairs and chains as on the release run, and the
core reset synchronizer is the planned one:

```
core_reset.stage_TRELLIS_FF_Q                               core            2 core             core_reset.stage_TRELLIS_FF_Q_LSR_LUT4_Z_C[0] (core), core_pll_locked (pll lock)
check_crossings: 798 crossing inputs in 18 domain pairs, 30 reset synchronizers
check_crossings: pass
```

## Not checked

* The co-simulation run of two host programs in turn, which would use the
  bit from the host library, is not part of this change.
* A write that sets the core bit together with other bits was not simulated.
  The other pulses start and are cleared by the core reset eight cycles
  later.
* The netlist smoke test and the four-state run do not use the bit.
