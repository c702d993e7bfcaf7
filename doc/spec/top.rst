=====================================================
Dynamically Connected Initiator Prototype: Top Level
=====================================================

1 Design
========

``dci_top`` places the engine (``dci_engine``) in the FPGA shell. The shell
holds two PLLs fed by the 25 MHz board oscillator, one reset synchronizer per
clock domain, the USB FIFO bridge (``host_bridge``), host memory
(``memory_subsystem``), four RGMII MACs (``gigabit_mac``), the link monitor
(``link_monitor``), the bidirectional pads, the shell register decode and the
LEDs. The engine and the engine side of every shell unit run on the 50 MHz
core clock. Every other clock stays on the pin side of the shell units that
use it, and every signal that leaves its domain does so through a
Gray-pointer FIFO or a two-flop synchronizer.

2 Clock plan
============

2.1 Clocks
----------

The clocks of the design are listed below. Every pair of clocks is
asynchronous.

===================  =====================================  ===================  =================================================
Clock                Source                                 Frequency            Drives
===================  =====================================  ===================  =================================================
``clock_25``         oscillator on B29 (``URC_GPLL1T_IN``)  25 MHz               references of both PLLs
``core_clock``       core PLL, CLKOS2                       50 MHz               engine, core ends of every crossing, link
                                                                                 monitor, shell registers, LEDs, ``usb_reset_n``
``tx_clock``         core PLL, CLKOP                        125 MHz              transmit halves of the four MACs
``tx90_clock``       core PLL, CLKOS                        125 MHz, 90 degrees  TXC output DDR cells
``sdram_clock``      memory PLL, CLKOP                      100 MHz              SDRAM controllers and SDRAM ends of the memory
                                                                                 crossings
``sdram_out_clock``  memory PLL, CLKOS                      100 MHz, phase set   SDRAM CLK output DDR cells
                                                            by parameter
``usb_clock``        bridge CLK on B3 (``ULC_GPLL1T_IN``)   100 MHz              reference of the bridge PLL
``bridge_clock``     bridge PLL, CLKOS                      100 MHz, 120         bridge bus registers, bridge ends of the command
                                                            degrees              and response crossings
``rgmii_rx_clock``   PHY RXC on P6, N6, P27, N27            125 MHz, 100 ppm     receive half of MAC 0, 1, 2 and 3
===================  =====================================  ===================  =================================================

2.2 PLL settings
----------------

The three PLLs use the ``EHXPLLL`` primitive with feedback from CLKOP. The
dividers below give the VCO frequency as the reference (25 MHz, or 100 MHz
for the bridge PLL) x CLKFB_DIV x CLKOP_DIV, which must lie between 400 and
800 MHz.

==========  =====  ========  =========  ======  ===  ======  ======  =====================
PLL         VCO    CLKI_DIV  CLKFB_DIV  Output  DIV  CPHASE  FPHASE  Clock
            (MHz)
==========  =====  ========  =========  ======  ===  ======  ======  =====================
core        500    1         5          CLKOP   4    1       0       ``tx_clock``
core        500    1         5          CLKOS   4    2       0       ``tx90_clock``
core        500    1         5          CLKOS2  10   1       0       ``core_clock``
memory      600    1         4          CLKOP   6    2       0       ``sdram_clock``
memory      600    1         4          CLKOS   6    P/60+2  see     ``sdram_out_clock``
                                                             text
bridge      600    1         1          CLKOP   6    5       0       feedback only
bridge      600    1         1          CLKOS   6    7       0       ``bridge_clock``
==========  =====  ========  =========  ======  ===  ======  ======  =====================

One VCO period is 90 degrees of ``tx90_clock``, so its CPHASE is one more
than that of CLKOP. For ``sdram_out_clock`` one VCO period is 60 degrees and
one fine step is 7.5 degrees. The phase P in degrees is the parameter
``SDRAM_OUT_PHASE`` of ``dci_top`` (default 270), chosen by the SDRAM timing
budget of the memory specification. CPHASE is 2 + floor(P / 60) and FPHASE is
floor((P mod 60) x 8 / 60), so P is rounded down to a multiple of 7.5
degrees.

The core PLL is held at the upper right PLL site, whose dedicated reference
input is B29. The memory PLL reaches the oscillator through the primary clock
network.

The bridge PLL is held at the upper left PLL site, whose dedicated reference
input is B3. Its CLKOP is used only as feedback and passes a primary clock
buffer of its own, so ``bridge_clock`` reaches the bridge I/O registers two
VCO periods (3.33 ns, 120 degrees) after CLK reaches the PLL, whatever the
delay of the clock network. The shift is set by the I/O timing budget
(I/O timing specification, section 2). The bridge clock counts as good for
the reset plan only while the clock watchdog passes it and this PLL is
locked.

3 Reset plan
============

3.1 Domains
-----------

Every domain has its own reset, asserted asynchronously and released by a
two-flop synchronizer clocked in that domain. Every reset is planned by the
reset control block (3.2), and no domain's reset is derived from another
domain's reset, so each of the eight domains can be reset alone. The table
gives what asserts each reset.

===========  ==================  ==========================================================================
Domain       Clock               Asserted while
===========  ==================  ==========================================================================
core         ``core_clock``      ``reset_n`` has been low or a ``DOMAIN_RESET`` core pulse has run for eight
                                 core cycles, or the core PLL is unlocked
transmit     ``tx_clock``        the core PLL is unlocked or a ``DOMAIN_RESET`` pulse for it runs
SDRAM        ``sdram_clock``     the memory PLL is unlocked or a ``DOMAIN_RESET`` pulse for it runs
bridge       ``bridge_clock``    the bridge clock watchdog reports a bad clock or the bridge PLL is unlocked,
                                 the core PLL is unlocked, or a ``DOMAIN_RESET`` pulse for it runs
receive p    ``rgmii_rx_clock``  the receive clock watchdog of port p holds the domain, the core PLL is
                                 unlocked, or a ``DOMAIN_RESET`` pulse for it runs
===========  ==================  ==========================================================================

The reset pin and the core bit therefore reset the core domain alone. A loss
of core PLL lock resets the core and transmit domains, whose clocks it gives,
and the bridge and receive domains, whose watchdogs time against the core
clock. It leaves the SDRAM domain running.

3.2 Reset control block
-----------------------

The reset control block of ``dci_top`` and the clock watchdogs, receive
release counters, microsecond tick, PHY power-on timer and MDIO frame
engines of the link monitor run on ``core_clock`` and are reset only while
the core PLL is unlocked. A
core reset therefore changes no other domain's reset, no PHY reset pin and
no watchdog window.

A watchdog reports a bad clock while the watched clock is more than 10% away
from its nominal frequency, and from a core PLL lock until its first full
measurement. The receive domain of port p is held while its watchdog reports
a bad clock and released 16 core cycles after it reports a good one.

Each reset other than the core's is requested by a flip-flop of the block for
one of the causes in 3.1. The request closes the core ends of that domain's
crossings at once, and the reset itself asserts two core cycles later, from a
second flip-flop, so no core end takes or offers a word while the far domain
is in reset. The request of the reset pin or of the core bit of
``DOMAIN_RESET`` closes the core ends of every crossing, and the core reset
asserts eight core cycles later. By then each far end has seen the core end
close through the handshake (at most four of its own cycles) and has closed
too, so no far end takes or offers a word while the core is in reset. Every
reset input is driven straight from a flip-flop or a PLL lock, so none can
glitch.

A write of 1 to a bit of ``DOMAIN_RESET`` (interface specification, shell
registers) starts a pulse of 64 core cycles (1.28 us) on that domain's
request. A write to a bit whose pulse is running restarts the pulse. The
pulse timers are cleared by the core reset, which ends a pulse at once. The
pulse depends only on the core clock, so the bridge domain's own pulse ends
even though the bridge carried the write that started it. A bridge clock
that turns good after a loss also starts a bridge pulse.

The pulse of the core bit is timed by the reset control block itself, because
the core reset clears the other pulse timers and would end it at once. It
requests the core reset in place of the reset pin and with the same timing.
The closes rise two core cycles after the write reaches the shell register
bus, and the core reset asserts eight cycles after the closes. It stays
asserted for 66 core cycles (1.32 us), two more than the pulse, because its
release passes the two stages of the core reset synchronizer. The core reset
clears every other pulse, those written together with the core bit included.

``usb_reset_n`` is held low while the core PLL is unlocked, while the reset
pin or the core bit requests a core reset, and during a bridge pulse. The
bridge chip then empties both of its FIFOs, so the host stream and the
upstream stream restart at a command boundary and a group boundary. The PHY
reset pins are held low for the power-on time after each core PLL lock and
otherwise follow the link monitor's reset-force register. That register is
cleared by a core reset, so a PHY reset forced by the host ends with a core
reset.

3.3 Crossings in reset
----------------------

Each crossing FIFO end has a close input in its own clock. A close acts as a
synchronous reset of that end's handshake phase alone: ready (write end) or
valid (read end) falls in the cycle the close is raised, the far end closes
through the handshake in turn, and the two ends clear and reopen as one unit
once the close ends. The core ends of every crossing take their close from
the reset control block, and the core ends of the transmit FIFOs also close
while their port is flushed.

The reset of each end also resets the handshake phase of the other end
asynchronously, released through two flip-flops of the other end's clock.
For a planned reset the far end has already closed, so this path changes
nothing at its ready or valid. Both PLL losses are planned too, as described
below, so no crossing end closes between two edges of its own clock while
the logic behind it runs.

A loss of memory PLL lock resets the SDRAM logic at once: the dispatch
logic, both controllers and their pin registers, so the SDRAMs see DESELECT
with CKE low and DQM high, and no command is issued on the unlocked clock.
The SDRAM ends of the memory crossings take a reset of their own
(``sdram_crossing_reset_n``), which is planned by the reset control block:
the lock passes a reset synchronizer on the core clock, whose output falls at
once and requests the SDRAM reset, the next core edge closes the core ends,
and the SDRAM ends are reset from the same edge. The lock acts on the
crossing ends directly only while the block itself is in reset and until the
planned reset has taken over after the block's release. Until that edge the
SDRAM ends stay open with the logic behind them in reset, which takes no
request and pushes no completion. A word that the SDRAM side wrote at or
after the loss reaches the core end's pointer comparison only at the second
core edge after the loss, when the core end has closed, so no word of the
unlocked clock reaches the engine.

A loss of core PLL lock resets the core, transmit, bridge and receive
domains and the reset control block at once, and the block's closes all rise.
The SDRAM side of the memory subsystem passes the core reset through a
two-flop synchronizer on ``sdram_clock``. Its third SDRAM edge after the loss
(30 ns at 100 MHz) closes the SDRAM ends through their close inputs, and the
next edge resets the core ends of the memory crossings through a reset
synchronizer on the core clock. The SDRAM ends therefore close at an SDRAM
edge before their far end is in reset, and the far-end reset finds them
closed. Until then the core ends are closed by the block's closes and the
core logic behind them is in reset, and a word that the SDRAM ends take or
offer in those cycles stays in the crossing and is cleared with it. The SDRAM
side flushes as after every close, and keeps running and refreshing. Every
other core reset takes the same path and finds the SDRAM ends already closed
through the handshake. The core ends of the memory crossings leave reset only
after the SDRAM side has seen the core reset end, at most 70 ns after the
core logic, and then reopen through the handshake.

3.4 Reset of one domain
-----------------------

The outcome of each reset alone, as seen from the other domains and the
pins, is the following. In every case the crossing FIFOs between the domain
and the core close at both ends before the reset asserts, are reset as one
unit through their handshake, and lose their contents. No transfer is
accepted into logic in reset.

**Core.** The engine returns to its reset state, with every register at its
reset value, every queue empty, every context free and the trace buffer
empty. Every request stored, waiting or in flight is lost without a
completion. ``usb_reset_n`` falls with the request, so the bridge chip
empties its FIFOs, and the host must reopen the device and start at a
command boundary. A command that the reset cuts is lost with the rest. A
register write that sets the core bit of ``DOMAIN_RESET`` is the last command
taken, as for the bridge bit below, so every host word behind it is lost. A
memory write cut by it writes each of its beats whole or not at all (memory
specification, core domain reset) and never a word that had not reached the
core, so its range is never filled with zeros. A trace read cut by it sends
nothing more of its group, and a trace read after the reset returns a group
of zero records, because the buffer is empty and no capture is armed. The bridge domain keeps running, goes idle while its
crossings are closed and empties its skid buffer and replay window. The
first command word written by the host after the release is read as soon as
the command crossing reopens. The transmit domain keeps running. A frame cut
off in the transmit crossing is ended with TX_ER on the wire, so the target
drops it. The receive domains keep running and drop the frames that arrive
while the receive crossings are closed. The SDRAM domain keeps running and
refreshing, so host memory keeps its contents, and a memory request in flight
is finished or dropped as the memory specification states. The PHY reset
pins do not change, and an MDIO frame in progress runs to its end at the
pins, its result discarded (shell specification, MDIO). After the release the link monitor takes every port down
and brings each port up once MDIO confirms its link, as after configuration.

**Transmit.** The transmit halves of the four MACs restart. A frame cut off
on the wire ends at once, without TX_ER, so the target sees a short frame
with a bad FCS and drops it. At most one frame a port is cut in this way.
Every other frame whose first word the engine handed to a MAC before the
close, and that had not started on the wire when the reset asserted, is lost
with the FIFOs. These are at most 16 a port, the depth of the frame mark
FIFO, and include a frame that the close meets half written, whose remaining
words the MAC takes and drops. The engine sees ``transmit_ready`` low while
the transmit crossings are closed. Over the reset, the engine's
``FRAMES_SENT`` of a port less the MAC's ``FRAMES_SENT`` of that port is
exactly the number of its frames cut or lost. Lost CONNECT, DATA and HALT
frames are resent by the transport's timers with their context, generation
and sequence unchanged, so no request is lost. The ports stay up.

**SDRAM.** The memory subsystem closes its crossings, and the engine sees
``memory_request_ready`` low. The outcome for requests in flight and for the
contents of host memory is given by the reset rules of the memory
specification, which keep the contents through a reset as short as a
``DOMAIN_RESET`` pulse.

The SDRAM logic and its pin registers are reset with an asynchronous clear,
which would change the pins at an untimed moment of the SDRAM cycle. A
planned SDRAM reset therefore parks the pins first, on ``sdram_clock``. The
request passes a two-flop synchronizer and a register copy beside each
controller, the controller's stage registers take the reset value of every
pin (DESELECT, bank and address 0, DQM high, DQ released, CKE low) at the
next edge, and the pin registers at the edge after that. The reset
synchronizers of the SDRAM logic and of the SDRAM ends of the memory
crossings are asserted from a fifth SDRAM flip-flop of the request, one edge
after the pins are parked, so the clear finds every pin already at its reset
value and the crossing ends close at an SDRAM edge. The steps are given below in SDRAM cycles
from the edge at which the synchronizer output rises.

=====  ===============================================================
Edge   Step
=====  ===============================================================
0      synchronized request high
1      park copy beside each controller high
2      stage registers parked
3      pins parked, CKE low
4      SDRAM logic and crossing ends reset, pins unchanged
=====  ===============================================================

The pins are therefore parked five or six SDRAM cycles after the request
flip-flop of the reset control block rises, and the SDRAM logic is reset one
cycle later. The release follows the request's fall through the
same stages and the two stages of the reset synchronizer. Only a loss of
memory PLL lock clears the pins asynchronously (3.3).

**Bridge.** ``usb_reset_n`` falls for the pulse, so the bridge chip empties
its FIFOs. The command and response crossings are emptied, which loses up to
512 command words and 512 upstream words, with up to 7 more in the skid
buffer and 4 in the replay window. The engine keeps running, sees no command
words and ``upstream_ready`` low, and holds its upstream words and
completions until the bridge returns. The core side of the bridge keeps both
streams whole:

* A register write that sets the bridge bit of ``DOMAIN_RESET`` is the last
  command taken before the reset it starts. The core side takes no command
  word after its data word until the command crossing has closed, so every
  word that the host wrote behind it is lost, whatever its timing.
* A command held back because it is incomplete (every command except the data
  of a memory write, see 5.2) is dropped and has no effect.
* A memory write whose data is cut off is completed with zero words. The data
  words that reached the core side before the close are written, and the rest
  of its range in host memory is written with zeros.
* The rest of an upstream group that was cut off is dropped when the bridge
  returns, so the first upstream word after the reset is a group header. A
  group can also be lost whole, header included, while it is in the response
  crossing.
* A trace read whose group is cut has already moved the read pointer past
  every record of the group (trace capture specification, readback). Records
  of the group that the host did not receive are never returned, and the next
  trace read returns the records after the group. A host that asks for at
  most the unread count therefore knows exactly which records it lacks. A
  capture read across a bridge reset has a gap and cannot be replayed.

The host must treat a bridge reset as the loss of every command and upstream
word in flight, reopen the device, and read ``CREDITS`` to recover its count
of stored requests.

**Receive p.** The receive half of MAC p restarts. A frame cut off is marked
and dropped, and a frame that starts before the receive crossing reopens
(up to 240 ns after the release) is dropped whole. A loss of the receive
clock takes the port down with LINK cause 0. A ``DOMAIN_RESET`` pulse clears
the in-band status, so the link monitor takes the port down with the in-band
cause (1). Either way the port's contexts migrate as the binding rules of the
specification state, and the port comes up again once MDIO confirms the
link. Frames are delivered again from the first frame that starts after the
crossing reopens. The other ports are not affected.

4 Pin and bank plan
===================

4.1 Banks
---------

The PHYs are placed on the left and right sides at 2.5 V and the memories
and the bridge on 3.3 V banks, so no bank holds both voltages. The bank plan
is given below. Site counts come from the Trellis I/O database of the
LFE5U-85F in CABGA756.

====  ===========  =====  =====  ====  ==============================================================
Bank  Side         VCCIO  Sites  Used  Contents
====  ===========  =====  =====  ====  ==============================================================
0     top left     3.3 V  56     44    USB FIFO bridge, CLK on B3 (``ULC_GPLL1T_IN``)
1     top right    3.3 V  48     6     oscillator on B29 (``URC_GPLL1T_IN``), reset, LEDs
7     left upper   2.5 V  48     30    ports 0 and 1, RXC on P6 (``PCLKT7_0``) and N6 (``PCLKT7_1``),
                                       MDC and MDIO 0, PHY reset and interrupt 0 and 1
6     left lower   3.3 V  64     57    SDRAM A
2     right upper  2.5 V  48     30    ports 2 and 3, RXC on P27 (``PCLKT2_0``) and N27 (``PCLKT2_1``),
                                       MDC and MDIO 1, PHY reset and interrupt 2 and 3
3     right lower  3.3 V  64     57    SDRAM B
4, 8  bottom       any    37     0     unused, configuration
====  ===========  =====  =====  ====  ==============================================================

The 224 used pins leave 141 of the 365 user I/O free.

4.2 Pins
--------

The sites of every port are listed below by bank. The LPF
(``constraints/dci_top.lpf``) holds every pin and is generated from this plan
by ``constraints/pin_plan.py``, which places the receive pins of each port
next to its RXC and the rest of each group next to its clock. The script
fails when a site is used twice, a port of ``dci_top`` has no site, a bank
holds two voltages or a clock is off its dedicated input.

====  =====  ==========================  ====  =====================
Bank  VCCIO  Port                        Pins  Sites
====  =====  ==========================  ====  =====================
0     3.3 V  ``usb_byte_enable``         4     A13, C13, E14, F14
0     3.3 V  ``usb_clock``               1     B3
0     3.3 V  ``usb_data``                32    32 sites, see the LPF
0     3.3 V  ``usb_output_enable_n``     1     F15
0     3.3 V  ``usb_read_n``              1     B14
0     3.3 V  ``usb_reset_n``             1     C15
0     3.3 V  ``usb_rxf_n``               1     D14
0     3.3 V  ``usb_siwu_n``              1     D15
0     3.3 V  ``usb_txe_n``               1     C14
0     3.3 V  ``usb_write_n``             1     A14
1     3.3 V  ``clock_25``                1     B29
1     3.3 V  ``led``                     4     A28, A29, A31, C26
1     3.3 V  ``reset_n``                 1     A30
2     2.5 V  ``mdio_clock``              1     E32
2     2.5 V  ``mdio_data``               1     F32
2     2.5 V  ``phy_interrupt_n``         2     C32, E30
2     2.5 V  ``phy_reset_n``             2     F30, H32
2     2.5 V  ``rgmii_rx_clock``          2     N27, P27
2     2.5 V  ``rgmii_rx_control``        2     L29, N29
2     2.5 V  ``rgmii_rx_data``           8     8 sites, see the LPF
2     2.5 V  ``rgmii_tx_clock``          2     L30, L32
2     2.5 V  ``rgmii_tx_control``        2     H31, J29
2     2.5 V  ``rgmii_tx_data``           8     8 sites, see the LPF
3     3.3 V  ``sdram_b_address``         13    13 sites, see the LPF
3     3.3 V  ``sdram_b_bank``            2     U29, V27
3     3.3 V  ``sdram_b_cas_n``           1     T29
3     3.3 V  ``sdram_b_chip_select_n``   1     R29
3     3.3 V  ``sdram_b_clock``           1     T27
3     3.3 V  ``sdram_b_clock_enable``    1     U26
3     3.3 V  ``sdram_b_data``            32    32 sites, see the LPF
3     3.3 V  ``sdram_b_mask``            4     T32, U32, V32, W32
3     3.3 V  ``sdram_b_ras_n``           1     T28
3     3.3 V  ``sdram_b_write_enable_n``  1     U28
6     3.3 V  ``sdram_a_address``         13    13 sites, see the LPF
6     3.3 V  ``sdram_a_bank``            2     U4, V6
6     3.3 V  ``sdram_a_cas_n``           1     T4
6     3.3 V  ``sdram_a_chip_select_n``   1     R4
6     3.3 V  ``sdram_a_clock``           1     T6
6     3.3 V  ``sdram_a_clock_enable``    1     U7
6     3.3 V  ``sdram_a_data``            32    32 sites, see the LPF
6     3.3 V  ``sdram_a_mask``            4     T1, U1, V1, W1
6     3.3 V  ``sdram_a_ras_n``           1     T5
6     3.3 V  ``sdram_a_write_enable_n``  1     U5
7     2.5 V  ``mdio_clock``              1     E1
7     2.5 V  ``mdio_data``               1     F1
7     2.5 V  ``phy_interrupt_n``         2     C1, E3
7     2.5 V  ``phy_reset_n``             2     F3, H1
7     2.5 V  ``rgmii_rx_clock``          2     N6, P6
7     2.5 V  ``rgmii_rx_control``        2     L4, N4
7     2.5 V  ``rgmii_rx_data``           8     8 sites, see the LPF
7     2.5 V  ``rgmii_tx_clock``          2     L1, L3
7     2.5 V  ``rgmii_tx_control``        2     H2, J4
7     2.5 V  ``rgmii_tx_data``           8     8 sites, see the LPF
====  =====  ==========================  ====  =====================

4.3 I/O settings
----------------

The I/O standard and drive of each group are given below.

===========================================  ========  ==================================
Group                                        IO_TYPE   Settings
===========================================  ========  ==================================
bridge data, byte enables and strobes        LVCMOS33  DRIVE=8 SLEWRATE=FAST
SDRAM A and B                                LVCMOS33  DRIVE=8 SLEWRATE=FAST
RGMII outputs                                LVCMOS25  DRIVE=8 SLEWRATE=FAST
MDC, PHY reset                               LVCMOS25  DRIVE=4 SLEWRATE=SLOW
MDIO                                         LVCMOS25  DRIVE=4 SLEWRATE=SLOW PULLMODE=UP
PHY interrupt                                LVCMOS25  PULLMODE=UP
LEDs, ``usb_siwu_n``, ``usb_reset_n``        LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``reset_n``                                  LVCMOS33  PULLMODE=UP
clock inputs, ``usb_rxf_n``, ``usb_txe_n``   per bank  none
===========================================  ========  ==================================

5 USB FIFO bridge
=================

5.1 Bus protocol
----------------

The bridge chip runs the FT600/FT601 245 synchronous FIFO mode with a 32-bit
bus at 100 MHz. Every bridge signal is registered in its I/O cell on
``bridge_clock``, the tristate controls included, one per pin. Outputs leave
at the rising edge. Inputs are taken at the falling edge and pass one more
rising edge register in the fabric, so the logic sees each input at the
same edge as a rising edge register at the pins would give it (I/O timing
specification, section 2). The byte enables
are driven from a constant 1111, so only their tristate control is
registered, and ``usb_siwu_n`` is held high. ``usb_reset_n`` is registered
on the core clock and released with the core reset.

The bridge reset acts asynchronously on the strobe and tristate registers.
From the moment it asserts, with or without a running ``bridge_clock``, the
strobes and ``usb_output_enable_n`` are high and the data and byte enable
pins are at high impedance. The data output and input registers in the same
I/O cells are cleared with them, because a cell has one set/reset line. The
reset follows the core PLL lock through asynchronous stages only, so it holds
from configuration until the bridge clock is first good (2.2), and the pins
never depend on the configuration state of their registers. Unlike a return
after a loss (3.2), this first good starts no bridge pulse.

A word moves at a rising edge at which the chip sees its strobe low and its
flag low: ``usb_read_n`` with ``usb_rxf_n`` and ``usb_output_enable_n`` for a
host word, and ``usb_write_n`` with ``usb_txe_n`` for an upstream word.
Because inputs and outputs are both registered, the FPGA decides each strobe
one edge before it sees the flag of that edge. It therefore keeps a copy of
each strobe and judges every edge afterwards from the strobe and the flag
captured at that same edge:

* A host word is taken when ``usb_read_n`` and ``usb_rxf_n`` were both low at
  its edge and at least one byte enable was set.
* An upstream word is accepted when ``usb_write_n`` and ``usb_txe_n`` were
  both low at its edge. A word presented while ``usb_txe_n`` was high is
  presented again, and so is every later word, in order. This holds only if
  ``usb_txe_n`` stays high for at least two edges once it rises, because the
  word presented at the next edge is decided before the refusal is seen and
  must be refused too. The bridge chip is assumed to behave so.

The bus is shared by direction in bursts, and the two directions take turns
while both have work. While the other direction has work, a burst ends at
once when its own words cannot move, that is a read burst when the skid
buffer holds more than 4 words (5.2) and a write burst when ``usb_txe_n`` is
high. It ends in any case after 64 words, or 65 for a read burst, whose last
two host words are already under their strobes when the 63rd is counted.
While the other direction has no work, a burst runs on without limit. The bus
turns around as follows:

==============================  ============================================================
Step                            Edges
==============================  ============================================================
read to write                   ``usb_output_enable_n`` and ``usb_read_n`` rise at edge b, the
                                FPGA drives the bus from edge b+2
write to read                   the last word is judged, the FPGA releases the bus at edge c,
                                ``usb_output_enable_n`` falls at edge c+2
first read                      ``usb_read_n`` falls one edge after ``usb_output_enable_n``
==============================  ============================================================

5.2 Flow control and crossings
------------------------------

Host words pass through an 8-word skid buffer into the 512-word command
crossing. ``usb_read_n`` is held high while the skid holds more than 4 words.
At most 3 more words arrive after that decision, one in the input registers
and two under strobes already on the pins, so the skid never overflows. The
skid drains one word per edge while the crossing has room, so it fills, and
the host is held back, only while the command crossing is full.

Upstream words leave the 512-word response crossing through a replay window
of 4 words, which holds every word between its presentation and its verdict
two edges later.

On the core side, the command framer holds each command other than a memory
write until all its words have arrived (at most 5) and then hands it to the
engine. A memory write hands over its header and address the same way and
then streams its data words. The upstream framer follows the group lengths of
the host word stream. Both framers pass every word in order and change the
streams only across a bridge reset (3.4).

5.3 Timing budget
-----------------

The timing budget of the bridge, referenced to the CLK pin of the bridge
chip, is kept with the other interface budgets in the I/O timing
specification (section 2). It sets the phase of ``bridge_clock`` (2.2) and
the falling edge input capture (5.1). No bridge pin passes a delay line.

6 Shell register decode
=======================

The engine reaches the shell registers through ``shell_register_*`` with an
8-bit address, the low byte of engine addresses 0x0100 to 0x01FF. The decode
is given below.

================  ================  ====================  =====================
Shell address     Engine address    Unit                  Select
================  ================  ====================  =====================
0x00 to 0x3F      0x0100 to 0x013F  ``link_monitor``      address[7:6] = 00
0x40 to 0x5F      0x0140 to 0x015F  ``memory_subsystem``  address[7:5] = 010
0x80 to 0x8F      0x0180 to 0x018F  clock and reset       address[7:4] = 1000
                                    status of the top
other             other             none                  reads as zero
================  ================  ====================  =====================

A unit sees ``register_write`` and ``register_read`` only when it is
selected, together with the full 8-bit address. Read data of the link
monitor and memory subsystem is gated by a select registered with the read,
and all read data is ORed, so it is valid in the cycle after the read. The
status registers at 0x80 to 0x82 are described in section 4.6 of the
register map.

7 LEDs
======

The LEDs are driven from core-domain registers. They are assumed to be lit
when the pin is high.

===  =====================================================
LED  Lit while
===  =====================================================
0    both PLLs are locked
1    the SDRAM domain is out of reset
2    at least one port is up
3    all four ports are up
===  =====================================================

8 Hold timing
=============

8.1 Method
----------

Hold is checked on the routed design by ``flow/check_hold.py``, which walks
the routed netlist with the SDF that nextpnr writes for it. Only paths that
are launched and captured on the same clock are timed, because every pair of
clocks is asynchronous (2.1) and every crossing is bounded by the clock
crossing check instead. The hold slack of a path is the earliest data arrival
less the latest capture clock arrival and the register's hold time. The
figures that enter it are listed below.

==========================  ===========================================================
Term                        Value taken
==========================  ===========================================================
launch clock                least delay of every arc from the clock source
clock to output             least delay of the register's arc
data path                   least delay of every cell and interconnect arc
capture clock               greatest delay of every arc from the clock source
hold time                   greatest hold limit of the SDF timing check
LUT RAM write to read data  0.706 ns, least WCK to F delay of the SDPRAME cell in the
                            Project Trellis timing database for speed grade 8
==========================  ===========================================================

The LUT RAM arc is added by the check because nextpnr leaves it out of the
SDF. Without it, a LUT RAM read in the cycle of its own write would not be
timed at all.

A clock is traced back from each clock pin through dedicated clock buffers
and single-input LUTs to a PLL output or an input pin. The check fails on a
clock gated by logic with more than one driven input, a clock taken from a
register, an inverted clock pin and any cell type that it does not model, so
that none of these is timed wrongly without notice.

8.2 Limits
----------

nextpnr gives every arc of the global clock network zero delay, and the
Project Trellis timing database has no entry for that network. Two registers
on one global clock therefore see the same clock arrival in the SDF, and the
real skew of the network must fit within the reported slack. The hold
figures are taken at the least delays of speed grade 8, because nextpnr has
no faster corner for the device.

Paths from input pins to registers and from registers to output pins are not
timed by this check. Their margins are the budgets of the I/O timing
specification, which ``flow/check_io_timing.py`` recomputes from the design,
the Trellis timing database and the routed design.

8.3 Pass rule
-------------

A routed run meets hold when every clock of 2.1 that drives registers (core,
transmit, SDRAM, bridge and receive 0 to 3) has at least one timed path and
no negative slack. ``tx90_clock`` and ``sdram_out_clock`` drive only output
DDR cells with fixed data and have no timed path.

9 Floorplan
===========

9.1 Regions
-----------

The shell units sit beside their pins and the engine is left to float
between them. ``constraints/place.py`` holds the flip-flops and block RAMs of
each shell unit in a region of the LFE5U-85F tile grid (X 0 to 126, Y 0 to
95), given below. Only flip-flops and block RAMs are held, because
synthesis merges logic across unit boundaries, so a carry chain or LUT RAM
cluster can carry the names of two units, and a cluster split between two
regions cannot be legalised.

==============  ==============  ==============  ===========================================
Region          X               Y               Units
==============  ==============  ==============  ===========================================
left ports      0 to 42         0 to 48         MACs of ports 0 and 1
right ports     85 to 126       0 to 48         MACs of ports 2 and 3
left memory     0 to 42         48 to 95        SDRAM controller A, its dispatch queue
right memory    85 to 126       48 to 95        SDRAM controller B, its dispatch queue
top bridge      31 to 96        0 to 24         host bridge
middle memory   43 to 84        48 to 95        memory dispatch, read merge, memory crossings
==============  ==============  ==============  ===========================================

The memory dispatch and read merge talk to both controllers in one SDRAM
cycle, so they are held between the two memory strips. Left free, they
drifted into one strip at 280 contexts, and a path from them through the far
controller and back crossed the die twice. For the same reason each SDRAM
controller is kept as a module of its own through synthesis, so that no LUT
serves both a controller and the dispatch, and the nets between them are
kept (``runs/pnr_run3.md``).

9.2 Clock networks
------------------

Every clock runs on a primary clock line. nextpnr 0.11 gives a clock that
also reaches a block RAM clock pin only the primary lines 0 to 7, hands the
lines out in the reverse order of its own buffer insertion and leaves a
clock unrouted once those lines are taken. ``constraints/clocks.py`` therefore
buffers every clock that reaches only flip-flop, LUT RAM and DDR clock pins
before the packer runs (the four receive clocks, ``tx90_clock`` and
``sdram_out_clock``), so the block RAM clocks (core, transmit, SDRAM and
bridge) are routed first and take the low lines.

The core reset reaches about 14,800 flip-flop reset pins. Routed through the
fabric it took most of the router's effort and stalled router1 on half of
the seeds, so the same script moves every reset of 1,000 or more reset pins
onto a primary line of its own, which it makes last so that nextpnr routes
it right after the block RAM clocks, on a line the fabric can reach. The
feedback of the bridge PLL is buffered in the RTL and comes after the block
RAM clocks as well, so lines 0 to 7 are all taken. The lines in use on seed 1
of I/O timing run 2 are given below.

====  ==============================  ================================
Line  Net                             Reaches
====  ==============================  ================================
0     ``bridge_clock``                flip-flops, LUT RAM, block RAM
1     ``tx_clock``                    flip-flops, LUT RAM, block RAM
2     ``sdram_clock``                 flip-flops, LUT RAM, block RAM
3     ``core_clock``                  flip-flops, LUT RAM, block RAM
4     bridge PLL feedback             feedback input of the bridge PLL
5     core reset                      flip-flop reset pins
6     ``tx90_clock``                  output DDR cells
7     ``sdram_out_clock``             output DDR cells
8-11  ``rgmii_rx_clock[0]`` to [3]    flip-flops, LUT RAM, input DDR
====  ==============================  ================================

9.3 Block RAM rows
------------------

The device has four rows of block RAM, at Y 22, 46, 70 and 82. The engine's
block RAMs gather in the two upper rows, which lie between the ports and the
engine, and the routing around those rows is the most congested part of the
die.

9.4 Placement
-------------

The placement of the committed seed of each run is drawn by
``flow/placement_picture.py``, which colours every tile by the unit that
holds most of its cells. In the release run the ports sit at the left and
right, the SDRAM controllers in the lower corners, the bridge and the link
monitor along the top, the four packet pipelines in the band between the
ports, and the binding core in the lower middle. The picture and its colour
key are kept with the record of the release run.
