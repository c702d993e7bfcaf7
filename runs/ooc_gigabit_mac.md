# Out-of-context timing of one gigabit MAC

One `gigabit_mac` was synthesized with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`, with the
clocks of `flow/ooc/gigabit_mac_clocks.py`: the core side at 67 MHz and the transmit and receive
domains at 167 MHz, a third above their 125 MHz. The script is `flow/ooc/run_ooc_gigabit_mac.sh`.
IOLOGIC cells cannot be packed without pads, so the run reads `flow/ooc/ddr_stand_in.v`, which
puts fabric registers with the same launch and capture edges in place of ODDRX1F and IDDRX1F.

## Cause and fix

The first build failed the transmit clock at 118.6 MHz. Its critical path started at the output of
the transmit data FIFO's block RAM, whose clock-to-output delay alone is 4.26 ns, and went through
the byte selection and the CRC into a register:

```
Info:   clk-to-q  4.26  4.26 Source transmit_words.storage.memory.0.0.DOB4
Info:      logic  0.18  5.13 Source transmitter.next_byte_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_1.F
...
Info: 5.16 ns logic, 3.27 ns routing
```

The transmitter was changed to copy each word into a shift register before the CRC. That moved
the failure to the decode of `word_last` and `word_bytes`, still straight from the RAM output, at
149.5 MHz:

```
Info:   clk-to-q  4.26  4.26 Source transmit_words.storage.memory.0.0.DOB16
Info:      logic  0.18  5.27 Source transmitter.word_last_LUT4_C_Z_LUT4_C_Z_LUT4_B_A_LUT4_Z.F
Info: 4.80 ns logic, 1.88 ns routing
```

An input register was then added in `rgmii_transmit`, so the RAM output feeds only flip-flops.
It costs one transmit cycle per word, which the 4-cycle word time absorbs. The loopback benches
passed after each change.

## Results

The transmit Fmax of each build (seed 1) is given below.

| Build                          | transmit_clock | receive_clock | clock (core) |
|--------------------------------|---------------:|--------------:|-------------:|
| RAM output drives the CRC      |      118.6 MHz |     207.6 MHz |    201.3 MHz |
| word shift register            |      149.5 MHz |     205.1 MHz |    196.4 MHz |
| input register (committed)     |      175.3 MHz |     179.8 MHz |    202.6 MHz |

The committed design on three seeds, against 167 MHz and 67 MHz:

| Seed | transmit_clock | receive_clock | clock (core) | Worst crossing path |
|-----:|---------------:|--------------:|-------------:|--------------------:|
|    1 |      175.3 MHz |     179.8 MHz |    202.6 MHz |             1.25 ns |
|    2 |      195.9 MHz |     190.9 MHz |    189.3 MHz |             1.38 ns |
|    3 |      180.3 MHz |     208.5 MHz |    186.1 MHz |             1.20 ns |

```
Info: Max frequency for clock 'transmit_clock': 175.28 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'receive_clock': 179.82 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock          'clock': 202.59 MHz (PASS at 67.00 MHz)
Info: Max delay posedge transmit_clock -> posedge clock         : 1.25 ns
```

Resources of one MAC, and of the link monitor (run with `flow/ooc/run_ooc.sh` at 67 MHz), against
the customer's estimate for the MAC row (11,200 LUT and 16 EBR for four ports, MDIO included):

| Unit                       | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB |    FF | EBR |             Core Fmax |
|----------------------------|-----:|------:|--------:|-------------:|------:|----:|----------------------:|
| gigabit_mac, one port      |  648 |    96 |      11 |          960 |   762 |   1 |      186 MHz, 3 seeds |
| link_monitor               |      |       |         |        2,062 |   853 |   0 |       146 MHz, 1 seed |
| four MACs and link monitor |      |       |         |        5,902 | 3,901 |   4 |                       |
| estimate, four ports       |      |       |         |       11,200 |       |  16 |                       |

The design uses about half of the LUT estimate and a quarter of the EBR estimate. The transmit
data FIFO takes the one EBR (512 words), and the receive and frame-mark FIFOs sit in
distributed RAM.

## Not checked

- The RGMII pad paths through ODDRX1F and IDDRX1F, and TXC on `transmit_clock_90`, were not
  timed, because the stand-in replaces those cells. They belong to the top-level run with the
  LPF.
- nextpnr reported setup only. Hold was not checked out of context.
- The crossing paths are reported as routed delays (1.20 ns to 1.38 ns) but nextpnr does not
  treat them as constraints.

## Transmit fetch path and the kept transmitter

The release run of c2ed45e met the transmit clock on seed 1 at 128.40 MHz,
2.7% over 125 MHz (`runs/release_1_1.md`). Its worst path ran in port 0's MAC
from the transmitter's sequencer through the ready of its input register into
the fetch of the transmit data FIFO and the clock enable of its block RAM, 7
LUTs spread over 16 rows of the port region. The ready was
`!word_valid || word_ready`, so the sequencer's need for a word reached the
block RAM in the same cycle.

```
Info:   clk-to-q  0.40  0.40 Source ports[0].mac.transmitter.word_last_LUT4_B_A_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.22 Source ports[0].mac.transmitter.word_last_TRELLIS_FF_DI_Q_LUT4_Z.F
Info:      logic  0.18  6.80 Source ports[0].mac.transmit_words.fetch_LUT4_Z.F
Info:      setup  0.26  7.79 Source ports[0].mac.transmit_words.storage.memory.0.0.CEB
Info: 1.91 ns logic, 5.88 ns routing
```

Three changes followed. The input register became a buffer of two slots
whose ready to the FIFO is a flip-flop (58a3221), so the fetch and the block
RAM clock enable depend only on the FIFO's own registers and that flip-flop,
and the block RAM output still feeds only flip-flops. The count and length
decodes became registers, the bytes left in a word a one-hot count, and the
FCS is now sent from the CRC register, which removes the 32-bit FCS register
(b415dc8). `rgmii_transmit` is kept as its own module through synthesis
(b415dc8), because flattened with the engine its logic was mapped against the
depth of the 50 MHz paths.

The LUT levels below were counted by `flow/logic_depth.py` on each synthesized
netlist, for the endpoints on the transmit clock. A carry cell counts as one
level. The whole-design netlists are those of the release run and of
`make synth` at 58a3221 and b415dc8, and each cell gives the range over the
four ports.

| Netlist | Transmitter | Data FIFO, read side | Its block RAM | Mark FIFO, read side |
|---|---:|---:|---:|---:|
| c2ed45e, one MAC out of context | 6 | 6 | 6 | 6 |
| c2ed45e, whole design | 7 | 7 to 8 | 6 to 7 | 6 |
| 58a3221, whole design | 7 to 8 | 6 to 7 | 5 | 6 to 8 |
| b415dc8, one MAC out of context | 4 | 6 | 4 | 4 |
| b415dc8, whole design | 4 | 6 | 4 to 5 | 4 to 5 |

The script failed as it should on a netlist cut after 100,000 characters
(`cannot read ... Unterminated string`), on a misspelt module
(`module rgmii_transmt is not in build/synth/dci_top.json`) and on a prefix
that matches no register (`no endpoint matches transmiter`), each with exit
status 1.

### Out-of-context figures

`flow/ooc/run_ooc_gigabit_mac.sh "1 2 3"` now runs its seeds side by side and
prints the ends of the transmit critical path. Out of context the MAC is
placed compactly and mapped against its own depth, so the fetch path never
limited it. Before and after the change the transmit clock is limited by the
block RAM output into the register behind it, or, on two seeds of b415dc8, by
the read phase of the data FIFO through `word_resetting` into the slot
enables.

| Build | Seed | transmit_clock | receive_clock | clock (core) | Worst transmit path |
|---|---:|---:|---:|---:|---|
| c2ed45e, input register | 1 | 192.60 MHz | 224.06 MHz | 211.64 MHz | block RAM to input register, 5.19 ns |
| | 2 | 197.24 MHz | 223.02 MHz | 198.45 MHz | block RAM to input register, 5.07 ns |
| | 3 | 197.01 MHz | 206.91 MHz | 180.54 MHz | block RAM to input register, 5.08 ns |
| 58a3221, word buffer | 1 | 194.86 MHz | 186.39 MHz | 202.27 MHz | block RAM to slot, 5.13 ns |
| | 2 | 189.21 MHz | 195.58 MHz | 200.60 MHz | block RAM to slot, 5.28 ns |
| | 3 | 188.75 MHz | 198.41 MHz | 190.73 MHz | sequencer, 6 LUTs, 5.30 ns |
| b415dc8, committed | 1 | 191.68 MHz | 200.08 MHz | 185.01 MHz | FIFO read phase to slot enable, 5.22 ns |
| | 2 | 179.92 MHz | 207.34 MHz | 201.65 MHz | FIFO read phase to slot enable, 5.56 ns |
| | 3 | 189.25 MHz | 200.04 MHz | 185.46 MHz | block RAM to slot, 5.28 ns |

```
seed 2
Info: Max frequency for clock  'receive_clock': 207.34 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'transmit_clock': 179.92 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock          'clock': 201.65 MHz (PASS at 67.00 MHz)
Info: Max delay posedge receive_clock  -> posedge clock         : 2.83 ns
Info:   clk-to-q  0.40  0.40 Source transmit_words.read_handshake.phase_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.56 Source transmitter.word_resetting_LUT4_D_Z_TRELLIS_FF_DI.CE
Info: 1.48 ns logic, 4.08 ns routing
```

The receive and core figures moved with placement alone, because their logic
did not change. The worst crossing path of b415dc8 was 2.83 ns (receive to
core, seed 2). One MAC of b415dc8 uses 678 LUT4, 95 CCU2C, 11 TRELLIS_DPR16X4,
782 flip-flops and 1 EBR (988 TRELLIS_COMB after packing), against 656, 96,
11, 771 and 1 (968) for c2ed45e. Four of these MACs and the link monitor of
the earlier run come to 6,014 logic cells.

The whole-design place and route of these builds is recorded in
`runs/pnr_run4.md`.

### Not checked

- The MAC bench was also run with a probe, not committed, that writes TX_CTL
  and TXD at both edges of every transmit clock cycle. With the word buffer
  the pins equal those of c2ed45e at every cycle up to the first frame after
  the flush, 345 us into the bench. The buffer holds one word more than the
  input register, so the core side sees room earlier from 35 us on, the
  flush meets the FIFO at another fill and the frames after it leave at other
  times. The registered decodes gave the same pins as the word buffer
  alone at every cycle of both MAC benches. No formal equivalence check was
  run.
- Hold was not checked out of context.
