# PLL lock loss with a running wrong clock

Both PLL models can now lose lock under testbench control, with their
outputs running at 0.75 of their period (faster), at 1.5 (slower) or
stopped, and relock after 32 (core) or 40 (memory) reference edges once the
loss ends. The scenario `pll_lock_loss` (`tests/top/top_pll_lock_loss.f`)
loses the memory PLL three times and then the core PLL three times in
mid-traffic, each time for 3 us starting 3.3 ns after an SDRAM clock edge,
with relock and traffic resumed after each loss. Two checks are added to
the strict crossing checks: no ready or valid of a memory crossing end may
change between edges of its own clock while the logic behind it is out of
reset (in every scenario on the RTL), and the SDRAM domain may run no cycle
on an unlocked clock (in this scenario). Section 3.7 of the testbench
specification gives both.

Runs were made with `tests/run_tests.py` (Verilator 5.046) on three cores.
The "before" RTL is that of d9074c7 with the new models and testbench, and
the "after" RTL is the fix below. A first run on the old RTL also failed on
two faults of the testbench itself, which were fixed before the runs below:
the models' period stretch was zero at time 0, so the transmit clock raced
and a PHY saw a bad preamble at 30 ns, and the host sent its reads 2 us
after `usb_reset_n` rose, so no access waited at the core release.

## Cause

On a core PLL loss the core reset asserted at once, and with it the core
ends of the four memory crossings. Their far-end reset path reset the
handshake phase of the SDRAM ends asynchronously, so `write_ready` of the
completion and status crossings and `read_valid` of the request and write
crossings fell 3.3 ns into an SDRAM cycle. The dispatch logic and the
controllers behind those ends were not in reset and could take half of a
word in that cycle. This is the hazard of review finding D1 on the SDRAM
side, which finding D12 had accepted.

On a memory PLL loss the SDRAM reset was planned through the reset control
block, so it asserted only at the first core edge after the loss. Up to one
core cycle of SDRAM logic ran on the unlocked clock, and could issue SDRAM
commands there at the wrong frequency.

```
memory PLL lock lost, clock fast, with 96 requests out at            597120074
  1 SDRAM cycles on the unlocked clock before the SDRAM reset
core PLL lock lost, clocks fast, with 95 requests out at           1971548074
TEST FAILED: memory crossing SDRAM end changed 3.300 ns after its clock edge at           1971558300
memory crossing ends changed between clock edges 3 times, SDRAM domain ran 1 cycles unlocked
```

## Fix

The SDRAM side of `memory_subsystem` passes the core reset through a
two-flop synchronizer on `sdram_clock`. Its output closes the SDRAM ends
through their close inputs at an SDRAM edge, and one SDRAM cycle later a
flip-flop resets the core ends of the memory crossings through a reset
synchronizer on the core clock. The core ends are therefore reset only
after the SDRAM ends have closed, and the far-end reset path finds those
ends closed. Until then the core logic is in reset and the core ends are
closed by the reset control block.

The memory PLL lock now resets the SDRAM logic (`sdram_reset_n`: dispatch,
controllers and pin registers) at once, so no SDRAM cycle runs unlocked and
the pins go to DESELECT with CKE low. The SDRAM ends of the crossings take
a new reset, `sdram_crossing_reset_n`, which keeps the planned timing, so
the core ends still close before their far ends are reset. A completion
written after the loss cannot be fetched at the core end before the second
core edge after the loss, and the core end has closed at the first.

## Results

The figures below are those of the scenario's runs.

| Case | Before | After |
|---|---|---|
| memory PLL, 0.75 of the period | 1 SDRAM cycle unlocked | 0 |
| memory PLL, 1.5 of the period | 0 | 0 |
| memory PLL, stopped | 0 | 0 |
| core PLL, 0.75, 1.5, stopped | SDRAM end closed 3.3 ns after its edge, each loss | none |
| SDRAM model timing errors | 0 | 0 |
| requests | 540 posted, 328 completed, the rest voided by the core losses | 540 posted, 332 completed, the rest voided |
| traces | 973 and 331 records, both replay (run by hand) | 975 and 331 records, both replay |
| result | fail, 2 errors | pass, 58 s of simulation |

With the fix (commit 9cd273f), `python3 tests/run_tests.py tests/top/*.f`
with three jobs passed all 13 manifests, `pll_lock_loss` in 109 s of
simulation beside the others, and `sh tests/unit/run_shell_tests.sh` passed
all 17 checks. The unit manifests of the memory subsystem needed the two
synchronizer files and then passed, as did the other 21 unit manifests.
`make lint` passes with one new waiver, for the core reset that the SDRAM
side samples as data. `make synth` and `make pack` passed:

```
LUT4 equivalent       33793    83640
TRELLIS_FF            21974    83640
check_pack: 651 log lines, no constraint problem
```

That is 30 LUT4 equivalents and 9 flip-flops more than the synthesis of the
release run (33,763 and 21,965). The synthesis was of commit 89e3cca, which
differs from 9cd273f in a comment of `dci_top.v` and the unit manifests.
`make mutants` caught all 9 live planted faults.

The core-end half of the between-edges check was shown to fail on a copy of
commit f5ab45f whose `dci_top` gates the core close of the memory crossings
with the memory PLL lock asynchronously (`memory_close || !memory_locked_core`),
which is the close of review finding D1:

```
TEST FAILED: memory crossing core end changed 9.031 ns after its clock edge at            599528300
TEST FAILED: memory crossing core end changed 18.227 ns after its clock edge at            643238300
TEST FAILED: memory crossing core end changed 17.451 ns after its clock edge at            685498300
```

## Not checked

* The clock crossing check on the routed design (`make full`) was not run.
  The fix adds one two-flop synchronizer from the core reset into the SDRAM
  domain and one reset synchronizer on the core clock whose input comes
  from an SDRAM flip-flop.
* The memory PLL lock still reaches the reset control block through a reset
  synchronizer whose output falls at once and is loaded as data by the
  close and guard flip-flops, so those flip-flops see the loss without a
  second stage. The timing above relies on them settling within that core
  cycle.
* In the models the lock falls in the instant the clocks go wrong. A real
  PLL can run off frequency before its lock detector falls, and no design
  change here covers those cycles.
* For up to three SDRAM cycles after a core PLL loss the SDRAM ends stay
  open while the core logic is in reset. The strict crossing check passes,
  because the core ends of the FIFOs are reset only after that, and a word
  taken or offered then stays in the crossing and is cleared with it.
* A core PLL loss while the memory PLL is unlocked, and a loss during a
  host memory write, were not simulated.

## Both PLLs together, and a core PLL loss in a host memory write

The scenario `pll_lock_loss_together` (`tests/top/top_pll_lock_loss_together.f`)
loses the core and memory PLLs in the same time step, 3.3 ns after an SDRAM
edge, for 3 us, and relocks them in either order 3 us apart. It then loses
the core PLL while a 256-word host memory write streams into the engine,
once 4, 128 and 252 of its data words have been taken. Traffic runs in
batches of eight throughout, so 55 to 64 requests are out at each loss.
Testbench specification section 4.5 gives every check. The RTL is that of
commit 0e246db, and the runs used Verilator 5.046 through
`tests/run_tests.py`.

The scenario passed in 76 s of wall time for 3 ms of simulation, and its
capture of 344 records after the losses replays. The figures of each loss
are given below.

| Loss | Relock | Requests out | Core, bridge, SDRAM releases (with an access waiting) | SDRAM cycles unlocked | CKE falls A, B | `MEMORY_RESETS` |
|---|---|---|---|---|---|---|
| both, clocks at 0.75 | core first | 64 | 1 (1), 1 (1), 1 (1) | 0 | 1, 1 | 0 |
| both, clocks at 0.75 | memory first | 64 | 1 (1), 1 (1), 1 (0) | 0 | 1, 1 | 0 |
| both, clocks stopped | core first | 64 | 1 (1), 1 (1), 1 (1) | 0 | 1, 1 | 0 |
| both, clocks at 1.5 | memory first | 62 | 1 (1), 1 (1), 1 (0) | 0 | 1, 1 | 0 |

With the memory PLL relocking first, the SDRAM domain leaves reset while the
engine is still in reset, so no access can wait at it, and the check asks
for none. `CLOCK_EVENTS` reads 0 after every case. The core reset clears it,
and the memory PLL is either still unlocked or already locked when the
register leaves reset, so it sees no fall. `MEMORY_RESETS` reads 0 for the
same reason: the core side leaves its reset flushing and stays so until the
SDRAM ends reopen, so that SDRAM reset starts no flush of its own. A host
that finds its session restarted therefore cannot tell from the registers
whether the memory PLL was lost too.

The memory write cases are given below. A beat is four words, and the check
holds every beat to its old content or to the content sent, with no beat
written that holds a word the engine had not taken.

| Clocks | Data words taken at the loss | Beats written | Beats as before | Beats wrong |
|---|---|---|---|---|
| 0.75 | 5 | 0 | 64 | 0 |
| stopped | 129 | 23 | 41 | 0 |
| 1.5 | 253 | 56 | 8 | 0 |

The first run of the scenario wrote the old content of the scratch area just
before the cut write and did not wait for it. The core PLL loss after 5
data words then left 16 beats with neither content: beats of the old write
that were still on their way to an SDRAM when the core reset came. The
memory specification allows that for any request in flight, so the
testbench now reads the old content back before each cut. A host that needs
host memory after a core reset must read it back too, even for writes whose
later commands were answered.

A change of a memory crossing end between its clock edges was never seen in
the scenario, and the strict crossing checks passed at every loss.

### Not checked

* The lock still falls in the instant the clocks go wrong. A PLL that runs
  off frequency before its lock detector falls is not modelled.
* The two PLLs lose lock in the same time step only. A memory PLL loss a few
  cycles before or after a core PLL loss, which would meet the reset control
  block while it starts or ends its reset, was not run.
* The new checks of this scenario that were not already in `pll_lock_loss`
  (CKE falling exactly once, the SDRAM release without an access, the two
  registers at 0, the beats of the memory write) were not run on a bad
  input. The between-edges and unlocked-cycle checks were shown to fail
  before the fix of K2, as recorded above.
