# Run 4: transmit clock margin

The transmit clock of release 1.1 met 125 MHz on the committed seed with 2.7%
to spare (128.40 MHz, `runs/release_1_1.md`), on a path inside port 0's MAC
from the transmitter into the clock enable of its transmit FIFO's block RAM.
The same kind of path had missed on seed 1 of attempt C in `runs/pnr_run3.md`.
The goal of these runs was at least 10% over 125 MHz (137.5 MHz) on all four
seeds. Every run used `flow/pnr.sh` on the netlist of `make synth` at the
commit named (nextpnr-ecp5 0.11, `--85k --package CABGA756 --speed 8`, the
committed LPF, pre-pack and pre-place scripts, `--placer static`, router1),
with no allow-fail or allow-unconstrained option. At most three seeds ran
side by side, on a machine that other jobs shared, so router times are not
compared.

## Attempts

Maximum frequency in MHz after routing, from `flow/check_timing.py` on the
four seed folders. Every clock met on every seed of every attempt.

| Attempt | RTL | Seed | Transmit | Core | SDRAM | Bridge |
|---|---|---:|---:|---:|---:|---:|
| release | c2ed45e, input register | 1 | 128.40 | 63.62 | 113.21 | 147.93 |
| | | 2 | 160.23 | 62.97 | 108.08 | 151.40 |
| | | 3 | 162.07 | 61.68 | 116.82 | 155.57 |
| | | 4 | 168.52 | 60.01 | 112.69 | 144.07 |
| A | 58a3221, two-slot word buffer | 1 | 153.16 | 56.29 | 118.71 | 149.72 |
| | | 2 | 158.70 | 58.55 | 120.16 | 145.29 |
| | | 3 | 139.08 | 59.80 | 117.37 | 150.47 |
| | | 4 | 155.28 | 59.56 | 124.42 | 148.61 |
| B | b415dc8 RTL with `gigabit_mac` kept in place of `rgmii_transmit` | 1 | 188.39 | 63.79 | 123.59 | 151.22 |
| | | 2 | 176.62 | 60.87 | 122.90 | 143.58 |
| | | 3 | 182.98 | 63.18 | 117.32 | 158.58 |
| | | 4 | 183.49 | 62.44 | 107.94 | 152.30 |
| C | b415dc8, committed | 1 | 176.90 | 58.16 | 117.27 | 153.35 |
| | | 2 | 180.28 | 62.20 | 123.59 | 154.49 |
| | | 3 | 181.52 | 62.92 | 114.88 | 172.03 |
| | | 4 | 186.12 | 61.03 | 113.46 | 159.06 |

The least transmit margin over 125 MHz is compared below.

| Attempt | Least transmit | Margin | Result |
|---|---:|---:|---|
| release | 128.40 MHz | 2.7% | 10% missed |
| A | 139.08 MHz | 11.3% | met |
| B | 176.62 MHz | 41.3% | met, crossing check failed |
| C | 176.90 MHz | 41.5% | met |

## Causes and fixes

**Attempt A.** The transmitter's input register had the ready
`!word_valid || word_ready`, so the sequencer's need for a word reached the
FIFO's fetch and the block RAM clock enable in the same cycle. The register
became a buffer of two slots whose ready is a flip-flop. No worst path of A
ends at the block RAM. They run between registers of the transmitter, some
through LUTs that synthesis shares with the FIFO's read logic. On seed 3 the
worst path had 8 LUTs from one sequencer register to another, with 5.36 ns of
routing:

```
Info:   clk-to-q  0.40  0.40 Source ports[1].mac.transmitter.word_last_LUT4_D_Z_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.34 Source ports[1].mac.transmitter.next_error_LUT4_B_Z_LUT4_D_C_LUT4_Z.F
Info:      logic  0.18  7.07 Source ports[1].mac.transmitter.next_byte_LUT4_Z_6_B_LUT4_B_Z_LUT4_Z_23.F
Info:      setup  0.00  7.19 Source ports[1].mac.transmitter.next_byte_LUT4_Z_4_D_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 5.36 ns routing
```

Out of context the sequencer's deepest cone was 6 LUT levels, in the whole
design 7 to 8 (`flow/logic_depth.py`, table in `runs/ooc_gigabit_mac.md`).
abc9 maps a flattened design against its deepest path, which lies in the
50 MHz engine, and so relaxed the transmit logic.

**Attempt B.** The count and length decodes became registers, the bytes left
in a word a one-hot count, and the FCS is sent from the CRC register. The
whole `gigabit_mac` was kept as a module of its own. Timing rose to 176.62
MHz or more, but the crossing check failed on seed 1 with 8 problems, 2 on
each port:

```
check_crossings: ports[0].mac.receive_reset.stage_TRELLIS_FF_Q takes an asynchronous reset from receive_reset_n_LUT4_Z_D_TRELLIS_FF_Q (core) through LUT ports[0].mac.receive_async_reset_n_LUT4_D, whose input D comes from receive_reset_n_LUT4_Z.F, which is no flip-flop or PLL lock
check_crossings: FAIL, 8 problems
```

The top level inverts `domain_assert` into the MAC's active-low receive
reset, and the MAC inverts it back for the flip-flops. Flattened, the two
inverters cancel. Kept, each stays a LUT, and the receive reset synchronizer
of every port took its reset through two LUTs. This variant was not
committed.

**Attempt C.** Only `rgmii_transmit` is kept, so the reset inputs of the MAC
and its crossings are flattened as before. The transmitter's deepest cone is
4 LUT levels in the whole design. The worst transmit path of seed 1 is now
the data FIFO's own empty test into the block RAM clock enable, with no
transmitter logic in it:

```
Info:   clk-to-q  0.40  0.40 Source ports[0].mac.transmit_words.read_gray_TRELLIS_FF_Q_9.Q
Info:      logic  0.18  4.16 Source ports[0].mac.transmit_words.fetch_LUT4_Z.F
Info:      setup  0.26  5.65 Source ports[0].mac.transmit_words.storage.memory.0.0.CEB
Info: 1.55 ns logic, 4.10 ns routing
Info: Max frequency for clock          '$glbnet$tx_clock': 176.90 MHz (PASS at 125.00 MHz)
```

On seeds 2 and 3 the worst path is the far-end reset of the transmit
crossings: synthesis merges the transmit-side release flip-flops of all eight
transmit FIFOs into one (the crossing check of the release run lists one as
well), and its net runs from port 3's region to port 1's, 5.55 ns on seed 2.
On seed 4 it is the empty test into the read pointer's enable, 5.37 ns.

The netlist of C was synthesized from b415dc8 before one comment of
`rgmii_transmit.v` was reworded. The logic_depth figures come from
`make synth` at b415dc8 itself.

## Checks of attempt C

| Check | Result |
|---|---|
| `flow/check_timing.py`, four seeds | committed seed 1 met, 3 of 3 other seeds met |
| `flow/check_hold.py`, four seeds | every clock met, least slack 0.317 ns |
| `flow/check_crossings.py`, seed 1 | pass, 798 crossing inputs in 18 domain pairs, 30 reset synchronizers, core to transmit 4.98 ns and transmit to core 3.28 ns against 8 ns |
| `flow/check_io_timing.py --routed`, seed 1 | passed, 20 margins, none negative, RGMII transmit 0.466 ns |
| `flow/check_pack.py` and bitstream, four seeds | passed, each bitstream written |

The synthesis of b415dc8 gives 27,898 LUT4, 2,582 CCU2C, 789 LUT RAMs and
22,273 flip-flops, 34,640 LUT4 equivalents (`flow/check_synth.py`), 170 more
than the release run.

The simulations below were run on b415dc8.

| Run | Result |
|---|---|
| `make lint` | passed at 280 and 256 contexts |
| `make test-shell` | 17 passed, 0 failed; the MAC benches send back to back frames with gaps of exactly 12 bytes |
| `tests/top/top_smoke.f` | passed, 659 trace records replay |
| `tests/top/*.f` (`TEST_JOBS=3`) | 15 passed, 0 failed, among them the domain resets, the resets in mid-command and the PLL lock losses |
| `tests/full/top_line_rate.f` | passed, 115.7, 116.2, 116.7 and 116.2 MB/s of payload on ports 0 to 3 |
| `make pack`, `make mutants` (`MUTANT_JOBS=3`) | packed with no constraint problem; 10 planted faults run, each caught |
| `make constraints check-io check-hold test-model` | passed, 150 model tests |

The release run gave 115.7, 116.2, 116.7 and 116.7 MB/s. The test measures
a 2 ms window, in which one 1,024-byte payload is 0.5 MB/s, so port 3 carried
one payload fewer in its window.

## Not checked

- Crossings and the I/O budgets were checked on seed 1 only, as in the
  release run. Attempts A and B were not checked for hold or I/O.
- The netlist smoke test, the coverage run, `make model`, the device use of
  each unit and the full-length runs other than `tests/full/top_line_rate.f`
  were not repeated with this RTL. `make test-unit` and `make test-cells`
  were not run, because no unit or cell manifest lists the MAC, and `make ci`
  was not run as one command.
- The core clock's least figure, 58.16 MHz on seed 1 of C, is below the
  release run's 60.01 MHz with no change to the engine; it is placement
  alone and still 16% over 50 MHz.
