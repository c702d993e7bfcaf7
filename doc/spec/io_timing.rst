=====================================================
Dynamically Connected Initiator Prototype: I/O Timing
=====================================================

1 Design
========

Every external interface of ``dci_top`` has a timing budget here: the USB
FIFO bridge, SDRAM A and B, RGMII receive and transmit, MDIO and the slow
pins. Each budget is referenced to the pins of the FPGA and of the device at
the other end, and each margin is the room left after the worst combination
of the figures listed with it. A margin must be zero or more.

The FPGA side of an interface whose registers sit in the I/O cells is taken
from the device data sheet's pin-to-pin figures, which include the clock
input buffer, the primary clock network, the I/O register and the output or
input buffer. nextpnr does not time I/O cells against the pins. What it does
report for the routed design is given in the tables as routed figures and
is used where it adds information:

* The primary clock network has no delay in nextpnr's ECP5 model, so every
  global clock reaches every I/O register 0.25 ns after its clock pin, or
  0.15 ns after its PLL output. The clock insertion delay therefore has no
  routed figure of its own. The routed figures are used as the difference
  between two clock networks, which is zero, and the rest of the insertion
  delay is part of the data sheet figures.
* The connections between an I/O register and its pad are fixed
  (0.10 ns out, 0.05 ns in) and are part of the data sheet figures too.
* Registers placed in the fabric (MDC, MDIO and the PHY resets) have real
  routed paths, and their budgets use them.

Cell figures that the Trellis timing database holds for speed grade 8 (I/O
register clock-to-output times and I/O buffer delays) are used as tool
figures. The database has one timing model per speed grade, so no tool
figure is a fast-corner minimum.

1.1 Figure bases
----------------

Each figure table gives the basis of every figure. The bases are listed
below.

==========  =====================================================================================
Basis       Meaning
==========  =====================================================================================
assumed     taken from the reference named in brackets (section 9) or chosen for the board, and
            to be confirmed before hardware
datasheet   typed from the table of the part data sheet named in brackets (section 9), to be
            confirmed against the part fitted to the board
design      read from the RTL or the LPF by ``flow/check_io_timing.py``
tool        read from the Trellis timing database, speed grade 8
routed      from the routed design, key in the check script
derived     computed from other figures of the same section
==========  =====================================================================================

Routed figures are those of seed 1 of I/O timing run 1, and for the bridge
those of seed 1 of I/O timing run 2. The run records list the commands.
Times are in ns unless the figure says otherwise.

2 USB FIFO bridge
=================

2.1 Design
----------

The bridge chip drives CLK, which enters on B3, the dedicated reference
input of the upper left PLL. That PLL (``pll_bridge``) makes
``bridge_clock``, a 100 MHz copy of CLK two VCO periods (3.33 ns, 120
degrees) behind the reference at the PLL input. Its 0 degree output is fed
back through a primary clock buffer of its own, so the PLL takes out the
delay of the clock network. Every bridge signal is registered in its I/O
cell on ``bridge_clock``. The outputs and the tristate controls leave at the
rising edge. The inputs are taken at the falling edge, whose inversion is
set in the input half of the I/O cell, and then pass a rising edge register
in the fabric, so the bus protocol sees every input at the same edge as
before (5.1 of the top-level specification).

The chip needs its inputs held 4.8 ns after its clock edge and set up
1.0 ns before the next one, and it changes its own outputs between 3.5 and
7.0 ns after the edge. The output launch and the input capture of one I/O
cell share its clock, and the two windows lie about half a period apart,
so the outputs use the rising edge and the inputs the falling edge. Both
instants are set by the PLL phase, which is a fixed fraction of the
reference period, and by the delays of the clock input buffer and of the
I/O cell. No margin rests on the absolute delay of a delay line.

The FPGA figures come from the Trellis timing database, which holds one
model per speed grade and no fast corner. Each FPGA delay is therefore
taken at its tool value for the slow corner and multiplied by ``kFST`` for
the fast corner. All FPGA delays of one margin share the die, the supply
and the temperature, so each margin is evaluated with every FPGA delay at
the same corner. ``tPLL`` and ``tGSK`` cover the PLL's phase error and
jitter and the skew between the feedback and the bridge clock networks.
The setups are worst at the slow corner, where the output path and the
data path of an input, which is longer than the clock path to its register,
grow most. The input hold is worst there too, because its clock path with
the register hold is longer than its data path. The output hold is worst at
the fast corner and stays positive down to a factor of 0.60.

The former design delayed the outputs by 118 taps of an uncompensated
``DELAYG``. Its output margins of 0.15 ns held only at the nominal 25 ps a
tap [3], and no spread of the tap delay is published.

2.2 Figures
-----------

The figures of the bridge budget are listed below.

===============================================  ======  ======  ==============================================
Figure                                           Symbol  Value   Basis
===============================================  ======  ======  ==============================================
CLK period                                       tCK     10.00   design ``usb_clock.period``
chip output valid before CLK, min (T1)           tDVB    3.00    datasheet [1]
chip output hold after CLK, min (T2)             tOH     3.50    datasheet [1]
chip input setup, min (T3)                       tSU     1.00    datasheet [1]
chip input hold, min (T4)                        tH      4.80    datasheet [1]
chip releases the bus after OE_N rises, max      tREL    10.00   assumed
board skew between CLK and any signal            tBRD    0.50    assumed
``bridge_clock`` behind the PLL reference        tPH     3.33    design ``pll_bridge.shift``
PLL phase error and jitter                       tPLL    0.20    assumed
skew between feedback and bridge clock networks  tGSK    0.20    assumed
fast corner factor of every FPGA delay           kFST    0.70    assumed
LVCMOS33 input buffer, max                       tIBX    0.970   tool ``PIO:IOTYPE=LVCMOS33 PAD PADDI max``
LVCMOS33 input buffer, min                       tIBN    0.921   tool ``PIO:IOTYPE=LVCMOS33 PAD PADDI min``
LVCMOS33 output buffer, max                      tOBX    2.193   tool ``PIO:IOTYPE=LVCMOS33 PADDO PAD max``
LVCMOS33 output buffer, min                      tOBN    1.819   tool ``PIO:IOTYPE=LVCMOS33 PADDO PAD min``
output register clock to I/O cell output         tORG    1.018   tool ``IOLOGIC:MODE=OREG CLK IOLDO max``
input register setup                             tIRS    0.317   tool ``IOLOGIC:MODE=IREG DI setup``
input register hold                              tIRH    0.258   tool ``IOLOGIC:MODE=IREG DI hold``
routed, clock pad to PLL reference input         tREF    0.25    routed ``bridge.reference.max``
routed, PLL to its feedback input                tINF    0.15    routed ``bridge.feedback.max``
routed, PLL to bridge I/O registers              tINB    0.15    routed ``bridge.clock.max``
insertion difference of the two clocks           tNET    0.00    derived ``tINB - tINF``
routed, I/O register to pad                      tRPR    0.10    routed ``io.register_to_pad.max``
routed, pad to I/O register                      tRPI    0.05    routed ``io.pad_to_register.max``
===============================================  ======  ======  ==============================================

2.3 Margins
-----------

The register clock edge lies ``tIBX + tREF + tPH + tNET + tPLL + tGSK``
(4.95 ns) after the CLK edge at the FPGA pin at the latest, and
``tIBN + tREF + tPH + tNET - tPLL - tGSK`` (4.10 ns) at the earliest. The
margins follow from these edges and the figures above.

=============  ===============================================================================================  ======
Path           Derivation                                                                                       Margin
=============  ===============================================================================================  ======
input setup    ``tIBN + tREF + tPH + tNET - tPLL - tGSK + tCK / 2 - (tCK - tDVB + tBRD + tIBX + tRPI + tIRS)``  0.27
input hold     ``tCK + tOH - tBRD + tIBN + tRPI - (tIBX + tREF + tPH + tNET + tPLL + tGSK + tCK / 2 + tIRH)``   3.76
output setup   ``tCK - tSU - tBRD - (tIBX + tREF + tPH + tNET + tPLL + tGSK + tORG + tRPR + tOBX)``             0.24
output hold    ``kFST * (tIBN + tREF + tORG + tRPR + tOBN) + tPH + tNET - tPLL - tGSK - tBRD - tH``             0.51
bus release    ``2 * tCK - tPLL - tORG - tRPR - tOBX - tBRD - tREL``                                            5.99
=============  ===============================================================================================  ======

The input and output setups together leave 0.50 ns at the slow corner,
which the phase of 3.33 ns divides into 0.27 and 0.24 ns. The next PLL step
(3.54 ns) would leave 0.03 ns of output setup.

The bus release margin is the time between the chip letting go of the bus
after ``usb_output_enable_n`` rises and the FPGA driving it two edges later,
with no credit taken for the FPGA's turn-on time. Both events are launched
by the same register clock, so only its jitter enters. The FPGA releases the
bus two edges before ``usb_output_enable_n`` falls, which leaves more than a
period before the chip can drive. The replay window of the bridge also relies
on the assumption of the bus protocol that ``usb_txe_n`` stays high for at
least two edges once it rises (top-level specification, section 5.1).

The chip's input hold of 4.8 ns (T4) is the largest figure of the budget.
Constraint files for the same chip enter it as a minimum output delay of
-4.8 ns, which under the usual constraint conventions is the same
requirement of 4.8 ns after the edge.

3 SDRAM A and B
===============

3.1 Design
----------

Every SDRAM pin is registered in its I/O cell (memory specification, 6.1).
Commands, addresses, DQM and write data leave output registers on
``sdram_clock``, read data enters input registers on ``sdram_clock``, and
the SDRAM CLK pin is an output DDR cell on ``sdram_out_clock``. Both clocks
come from the memory PLL, and the phase of ``sdram_out_clock`` behind
``sdram_clock`` is set by ``SDRAM_OUT_PHASE`` of ``dci_top`` and rounded
down to the 7.5 degree step of the PLL (270 degrees, 7.50 ns). The budget
below fixes that phase.

The derivation is that of the memory specification, with two additions.
The tool figures put the clock-to-output time of the output DDR cell of the
CLK pin 0.28 ns below that of an output register, so the CLK pin leads the
command and data pins by that much. The routed figures give both SDRAM
clocks the same insertion delay, so their difference is zero.

3.2 Figures
-----------

The figures of the SDRAM budget are listed below. They apply to both
devices.

===========================================  ======  ======  ===========================================
Figure                                       Symbol  Value   Basis
===========================================  ======  ======  ===========================================
clock period                                 tCK     10.00   design ``sdram_clock.period``
phase of ``sdram_out_clock``                 tPH     7.50    design ``pll_memory.out_shift``
SDRAM access time from CLK, CAS latency 3    tAC     5.40    datasheet [4]
SDRAM output hold from CLK                   tOHS    2.50    datasheet [4]
SDRAM input setup                            tIS     1.50    datasheet [4]
SDRAM input hold                             tIH     0.80    datasheet [4]
FPGA output register clock to pad, max       tCOX    5.00    assumed
FPGA output register clock to pad, min       tCON    2.00    assumed
FPGA input register setup at the pad         tFSU    0.00    assumed [2]
FPGA input register hold at the pad          tFH     2.70    assumed [2]
board trace, each way                        tPCB    0.80    assumed
skew between outputs of one bank             tBSK    0.50    assumed
trace mismatch between signals               tMIS    0.20    assumed
PLL phase error and jitter                   tPLL    0.20    assumed
output register clock to I/O cell output     tORG    1.018   tool ``IOLOGIC:MODE=OREG CLK IOLDO max``
output DDR cell clock to I/O cell output     tODR    0.743   tool ``IOLOGIC:MODE=ODDRX1F CLK IOLDO max``
CLK pin lead over an output register         tLEAD   0.275   derived ``tORG - tODR``
routed, PLL to ``sdram_clock`` registers     tINA    0.15    routed ``sdram.clock.max``
routed, PLL to ``sdram_out_clock`` cells     tINB    0.15    routed ``sdram.clock_out.max``
insertion difference of the two clocks       tNET    0.00    derived ``tINB - tINA``
===========================================  ======  ======  ===========================================

3.3 Command and write data
--------------------------

The command, address, DQM and write data registers launch at rising edges of
``sdram_clock``, and the SDRAM takes them at the CLK edge the phase later.
Besides the phase, only the skew between the pins (0.9 ns in all) and the
lead of the CLK pin enter these margins.

=======================  ===========================================================  ======
Path                     Derivation                                                   Margin
=======================  ===========================================================  ======
command setup at SDRAM   ``tPH + tNET - tLEAD - tBSK - tMIS - tPLL - tIS``            4.83
command hold at SDRAM    ``tCK - tPH - tNET + tLEAD - tBSK - tMIS - tPLL - tIH``      1.07
=======================  ===========================================================  ======

Write data leaves through the same kind of register as the commands, so its
margins are the same.

3.4 Read data
-------------

The word for a READ launched at edge 0 is driven after SDRAM edge 2 and
captured by the FPGA at its edge 4 (40 ns). At the FPGA pad it is valid from
the phase plus ``tCOX - tLEAD + tPCB + 20 + tAC + tPCB + tMIS + tPLL``
(39.63 ns at the present phase) until the phase plus
``tCON - tLEAD + tPCB + 30 + tOHS + tPCB - tMIS - tPLL`` (42.93 ns).

==================  ============================================================================================  ======
Path                Derivation                                                                                    Margin
==================  ============================================================================================  ======
read setup at FPGA  ``4 * tCK - tFSU - (tPH + tNET + tCOX - tLEAD + tPCB + 2 * tCK + tAC + tPCB + tMIS + tPLL)``  0.37
read hold at FPGA   ``tPH + tNET + tCON - tLEAD + tPCB + 3 * tCK + tOHS + tPCB - tMIS - tPLL - 4 * tCK - tFH``    0.23
==================  ============================================================================================  ======

The read window therefore admits a phase between 7.28 and 7.88 ns, about
262 to 284 degrees. Its centre is 7.58 ns, and the phase of 270 degrees
(7.50 ns), the PLL step nearest to it, leaves 0.23 ns and 0.37 ns on the two
sides of the read window and 1.07 ns of command hold. The former phase of
262.5 degrees left 0.02 ns on the hold side. At CAS latency 2 the access time of such parts is
6.0 ns or more and the read window would close, so CAS latency 3 is used.
A READ at CAS latency 3 keeps DQ busy until 5.4 ns after SDRAM edge 6,
which sets the eight cycles from READ to WRITE of the memory specification.

3.5 Figures still assumed
-------------------------

The four SDRAM figures are those of one common x32 part [4]. They equal the
figures that the memory specification assumed, so no margin changed. The
board traces and skews, the PLL phase error and the FPGA clock-to-pad and
input register figures remain assumed. The only figures from the tools are
the phase, read from the RTL, the two I/O cell clock-to-output times, and
the routed clock insertion, which nextpnr gives as the same 0.15 ns for
both clocks.

4 RGMII receive
===============

4.1 Design
----------

Each PHY must run in RGMII mode with its receive clock delay on, so RXC
reaches the FPGA pins about 2 ns after the data edges, near the middle of
each 4 ns data interval. RXC enters on a PCLK pin and reaches the input
DDR registers (``IDDRX1F``) of its port through the primary clock network.
Every receive data and control pin passes a ``DELAYG`` in the mode
``SCLK_CENTERED`` before its register (39 taps as nextpnr sets it), the
mode for which the device data sheet gives setup and hold at the pins for
clock and data centred at the pins with a PCLK clock input.

Without the delay, the register needs about 2.7 ns of hold at the pins, the
figure of a plain input register, against the 1.0 ns that the PHY
guarantees after the board, and the hold margin was -1.70 ns.

4.2 Figures and margins
-----------------------

The figures of the receive budget are listed below. They apply to all four
ports.

==============================================  ======  ======  ==================================
Figure                                          Symbol  Value   Basis
==============================================  ======  ======  ==================================
RXC period                                      tRX     8.00    design ``rgmii_rx_clock.period``
data interval                                   tUI     4.00    derived ``tRX / 2``
PHY receive clock delay, nominal                tRXD    2.00    datasheet [5]
PHY data setup to RXC at its pins, min          tSUT    1.20    datasheet [5]
PHY data hold after RXC at its pins, min        tHT     1.20    datasheet [5]
board trace mismatch, RXC to data               tBRD    0.20    assumed
input delay, taps                               nRXD    39      design ``ddr_input.delay_taps``
FPGA DDR input setup at the pins, centred       tDSU    0.52    assumed [2]
FPGA DDR input hold at the pins, centred        tDH     0.52    assumed [2]
routed, RXC pin to I/O register clock           tCKR    0.25    routed ``rgmii.rx_clock.max``
==============================================  ======  ======  ==================================

Both edges of RXC capture data, and the same margins apply to each.

=============  ===========================  ======
Path           Derivation                   Margin
=============  ===========================  ======
input setup    ``tSUT - tBRD - tDSU``       0.48
input hold     ``tHT - tBRD - tDH``         0.48
=============  ===========================  ======

5 RGMII transmit
================

5.1 Design
----------

TXD and TX_CTL leave output DDR cells (``ODDRX1F``) on ``tx_clock``, and TXC
leaves an output DDR cell with a constant 1 and 0 on ``tx90_clock``, which
the core PLL sets one VCO period (2.0 ns, 90 degrees) behind ``tx_clock``.
TXC therefore rises and falls 2.0 ns after the data edges at the FPGA pins,
and the PHY's own transmit clock delay must be off, by strap or register,
or the two shifts would add. The output
DDR cells and the output buffers are the same on every pin, so only their
spread in the tool figures, the skew between the two clock networks and the
PLL phase error work against the shift.

5.2 Figures and margins
-----------------------

The figures of the transmit budget are listed below. They apply to all four
ports.

==============================================  ======  ======  ==============================================
Figure                                          Symbol  Value   Basis
==============================================  ======  ======  ==============================================
``tx_clock`` period                             tTX     8.00    design ``tx_clock.period``
data interval                                   tUI     4.00    derived ``tTX / 2``
TXC shift behind the data                       tSH     2.00    design ``pll_core.tx90_shift``
output DDR cell clock to output, max            tODX    0.743   tool ``IOLOGIC:MODE=ODDRX1F CLK IOLDO max``
output DDR cell clock to output, min            tODN    0.739   tool ``IOLOGIC:MODE=ODDRX1F CLK IOLDO min``
LVCMOS25 output buffer, max                     tOBX    1.766   tool ``PIO:IOTYPE=LVCMOS25 PADDO PAD max``
LVCMOS25 output buffer, min                     tOBN    1.736   tool ``PIO:IOTYPE=LVCMOS25 PADDO PAD min``
spread between two pins                         tSPR    0.034   derived ``tODX - tODN + tOBX - tOBN``
routed, PLL to ``tx_clock`` cells               tINA    0.15    routed ``rgmii.tx_clock.max``
routed, PLL to ``tx90_clock`` cells             tINB    0.15    routed ``rgmii.tx90_clock.max``
insertion difference of the two clocks          tNET    0.00    derived ``tINB - tINA``
skew between the two clock networks             tGSK    0.20    assumed
PLL phase error between CLKOS and CLKOP         tPLL    0.10    assumed
board trace mismatch, TXC to data               tBRD    0.20    assumed
PHY data setup to TXC at its pins, min          tSUR    1.00    datasheet [5]
PHY data hold after TXC at its pins, min        tHR     1.00    datasheet [5]
==============================================  ======  ======  ==============================================

=============  ====================================================================  ======
Path           Derivation                                                            Margin
=============  ====================================================================  ======
setup at PHY   ``tSH + tNET - tSPR - tGSK - tPLL - tBRD - tSUR``                     0.47
hold at PHY    ``tUI - tSH - tNET - tSPR - tGSK - tPLL - tBRD - tHR``                0.47
=============  ====================================================================  ======

6 MDIO
======

6.1 Design
----------

Each side of the die has one MDIO master in the core clock domain. MDC is a
fabric register that toggles every ``MDIO_HALF_PERIOD`` core cycles. The
master changes MDIO with the falling edge of MDC and takes a bit from the
PHY at the core edge where MDC rises, from a two-flop synchronizer, so the
bit is sampled two core cycles before that edge. MDC, MDIO and its output
enable are fabric registers, and their routed paths to and from the pads
are used here, with the worst and best of the two sides. The board
oscillator's tolerance shortens every period.

6.2 Figures
-----------

The figures of the MDIO budget are listed below.

============================================  ======  ========  ============================================
Figure                                        Symbol  Value     Basis
============================================  ======  ========  ============================================
core clock period                             tCORE   20.00     design ``core_clock.period``
MDC half period, core cycles                  nHALF   11        design ``link_monitor.MDIO_HALF_PERIOD``
oscillator tolerance, ppm                     pOSC    50        assumed
slowest-to-fastest period factor              kOSC    0.99995   derived ``1 - pOSC / 1000000``
MDC half period, min                          tHALF   219.99    derived ``nHALF * tCORE * kOSC``
MDC period, min                               tMDCP   400.00    assumed [6]
MDC high and low time, min                    tMDCH   160.00    assumed [6]
MDIO setup to MDC at the PHY, min             tMSU    10.00     assumed [6]
MDIO hold after MDC at the PHY, min           tMH     10.00     assumed [6]
PHY MDIO clock to output, max                 tMCO    300.00    assumed [6]
routed, core clock to MDC pad, max            tMDX    3.45      routed ``mdio.mdc.max``
routed, core clock to MDC pad, min            tMDN    2.66      routed ``mdio.mdc.min``
routed, core clock to MDIO pad, max           tDOX    3.89      routed ``mdio.data_out.max``
routed, core clock to MDIO pad, min           tDON    2.92      routed ``mdio.data_out.min``
routed, MDIO pad to synchronizer, max         tDIX    3.72      routed ``mdio.data_in.max``
routed, MDIO pad to synchronizer, min         tDIN    1.91      routed ``mdio.data_in.min``
LVCMOS25 output buffer, max                   tOBX    1.766     tool ``PIO:IOTYPE=LVCMOS25 PADDO PAD max``
LVCMOS25 output buffer, min                   tOBN    1.736     tool ``PIO:IOTYPE=LVCMOS25 PADDO PAD min``
LVCMOS25 input buffer, max                    tIBX    0.876     tool ``PIO:IOTYPE=LVCMOS25 PAD PADDI max``
LVCMOS25 input buffer, min                    tIBN    0.826     tool ``PIO:IOTYPE=LVCMOS25 PAD PADDI min``
board trace, each way                         tBRM    1.00      assumed
trace mismatch, MDC to MDIO                   tSKM    0.50      assumed
============================================  ======  ========  ============================================

6.3 Margins
-----------

The margins follow from these figures. Both MDC and MDIO leave registers on
the same core clock, so its insertion delay cancels.

==========================  ===================================================================================  ======
Path                        Derivation                                                                           Margin
==========================  ===================================================================================  ======
MDC period                  ``2 * tHALF - tMDCP``                                                                39.98
MDC high and low time       ``tHALF - (tMDX - tMDN) - tMDCH``                                                    59.20
MDIO setup at the PHY       ``tHALF + tMDN + tOBN - tDOX - tOBX - tSKM - tMSU``                                  208.23
MDIO hold at the PHY        ``tHALF + tDON + tOBN - tMDX - tOBX - tSKM - tMH``                                   208.93
read setup at the FPGA      ``2 * tHALF - 2 * tCORE - tMDX - tOBX - tBRM - tMCO - tBRM - tIBX - tDIX``           88.17
read hold at the FPGA       ``2 * tCORE + tMDN + tOBN + tBRM + tBRM + tIBN + tDIN``                              49.13
==========================  ===================================================================================  ======

The MDC period is 440 ns from a nominal oscillator (``MDIO_HALF_PERIOD`` of
11), so an oscillator that runs fast still leaves it above the 400 ns that
the MDIO standard allows. A half period of 10 would give exactly 400 ns and
a negative margin with any fast oscillator. The read setup margin
counts the two synchronizer cycles. The PHY's MDIO output hold is taken as
zero.

7 Slow pins
===========

The remaining pins have no clock relationship with the device at the other
end. Their rules are listed below.

=========================  =========  ===================================================================
Pin                        Direction  Rule
=========================  =========  ===================================================================
``reset_n``                in         asserts the core reset asynchronously and is released through the
                                      core reset synchronizer, so it has no setup or hold
``phy_interrupt_n``        in         a level held by the PHY until its status is read, taken through a
                                      two-flop synchronizer, so it has no setup, hold or width rule
``phy_reset_n``            out        held low at power-on for ``PHY_RESET_US`` ticks of 1 us, see below
``usb_reset_n``            out        held low while the core PLL is unlocked, while the reset pin
                                      requests a core reset and during a bridge reset pulse (top-level
                                      specification, reset plan); no pulse width is assumed
``usb_siwu_n``             out        constant high
``led``                    out        none
=========================  =========  ===================================================================

The PHY reset must stay low for at least 10 ms after power-on, a figure
assumed from gigabit PHY data sheets because no PHY part is named for the
board.

=====================================  ======  ========  ==========================================
Figure                                 Symbol  Value     Basis
=====================================  ======  ========  ==========================================
power-on reset length, ticks of 1 us   nRST    11000     design ``link_monitor.PHY_RESET_US``
oscillator tolerance, ppm              pOSC    50        assumed
PHY reset low time, min, us            tRSTP   10000     assumed [7]
=====================================  ======  ========  ==========================================

=====================  ==========================================  ======
Path                   Derivation                                  Margin
=====================  ==========================================  ======
PHY reset low time     ``nRST * (1 - pOSC / 1000000) - tRSTP``     999.45
=====================  ==========================================  ======

The margin is in microseconds. A count of 10,000 would give exactly zero for
a nominal oscillator and a negative margin for a fast one, so the count is
11,000.

8 Checking
==========

``flow/check_io_timing.py`` reads every figure and margin table of this
document, takes the design figures from the RTL and the LPF and the tool
figures from the Trellis timing database, evaluates every derivation and
fails when a margin is negative, when a written figure or margin disagrees
with its source, when a derivation names a figure that its section lacks,
when a data sheet figure cites no listed reference, when a pin's I/O
standard in the LPF differs from the one the tool figures are for, or when
a table row cannot be read. It runs in a few seconds from the repository
alone.

With ``--routed DIR`` it also reads the routed design and its SDF from a
place and route folder (``--write-sdf`` has nextpnr write the SDF first,
about two minutes). It then fails on every budgeted pin whose register is
not in its I/O cell or takes its input at the wrong clock edge, whose delay
taps differ from the design, whose clock does not come from the planned pin
or PLL output through a primary clock buffer, on a bridge PLL whose feedback
does not pass a primary clock buffer, and on every routed figure that the
run lacks, and it evaluates the margins with the run's routed figures.

9 References
============

The references are the following. Figures marked assumed that name one of
them were taken from it without a check against a part for this board.
Figures marked datasheet were typed from the named table.

1. FT600Q-FT601Q IC Datasheet (USB 3.0 to FIFO Bridge), version 1.05 and
   later, 245 synchronous FIFO timing table (Table 4.2): T1 and T2, data
   driven by the chip, valid 3.0 ns before and held 3.5 ns after CLK, T3
   and T4, data driven by the FPGA, set up 1.0 ns before and held 4.8 ns
   after CLK. The copies of the data sheet that were reachable showed only
   its first pages, so the table number and the four figures are taken
   from several public FPGA designs for this chip, which quote them alike.
   The table must be read in the original before hardware.
2. ECP5 and ECP5-5G Family Data Sheet, external switching characteristics
   table, speed grade 8: PIO input and output registers with a clock from a
   PCLK pin, and generic DDRX1 inputs with clock and data centred at the
   pins. The data sheet gives no minimum clock-to-output time.
3. ECP5 and ECP5-5G High-Speed I/O Interface technical note, input and
   output delay: 128 taps of about 25 ps, not compensated.
4. AS4C4M32SA 128 Mbit (4M x 32) SDRAM data sheet, Alliance Memory, Table 10
   (Electrical Characteristics and Recommended A.C. Operating Conditions),
   -7 column: tAC 5.4 ns at CAS latency 3, tOH 2.5 ns, tIS 1.5 ns, tIH
   0.8 ns. The board's 512 Mbit parts (memory specification, 4.1) must show
   the same figures or better.
5. KSZ9031RNX Gigabit Ethernet Transceiver with RGMII Support data sheet,
   Microchip, Table 7-1 (RGMII v2.0 Specification): TsetupT and TholdT
   1.2 ns minimum and 2.0 ns typical with the delay in the PHY, TsetupR and
   TholdR 1.0 ns minimum at the PHY. The PHY's receive clock delay must be
   set on and its transmit clock delay off (4.1, 5.1).
6. IEEE Std 802.3, clause 22: MDC timing (22.2.2.13) and MDIO timing
   (22.3.4).
7. Gigabit Ethernet PHY data sheets, reset timing at power-on.
