===========================================================
Prototype Shell: Clock Crossings, Gigabit Ports, Link State
===========================================================

1 Design
========

This part of the shell carries every signal between the core clock and the
RGMII clocks, turns engine frames into RGMII traffic and back, and decides
when a port is up. It has three groups of modules:

* the crossing primitives ``reset_synchronizer``, ``bit_synchronizer`` and
  ``crossing_fifo``, which the other shell units use as well, and the
  ``clock_watchdog``;
* one ``gigabit_mac`` per port, built from ``rgmii_transmit``,
  ``rgmii_receive``, ``ethernet_crc`` and three crossing FIFOs;
* one ``link_monitor``, which holds the five clock watchdogs, the two MDIO
  masters (``mdio_master``), the port state and shell registers 0x00 to 0x3F.

The engine sees only the core clock. Frames pass through a transmit and a
receive speed-bridge FIFO per port, and the link state reaches the engine as
``port_up`` and ``port_cause``, both registered in the core domain.

2 Clocks and crossings
======================

2.1 Domains
-----------

The clock domains that these modules touch are listed below. Every pair of
domains is asynchronous.

=====================  =========  ======================================================
Clock                  Frequency  Logic here
=====================  =========  ======================================================
core (``clock``)       50 MHz     MAC core side, counters, link monitor, MDIO, registers
``transmit_clock``     125 MHz    ``rgmii_transmit`` of all four ports
``transmit_clock_90``  125 MHz    TXC output cell only
``receive_clock``      125 MHz    ``rgmii_receive`` of one port, from its RXC pin
``bridge_clock``       100 MHz    watched only, by the bridge clock watchdog
=====================  =========  ======================================================

2.2 Crossings
-------------

Every signal that crosses a domain in these modules is listed below. No other
path crosses. The routed delay of each crossing path was at most 2.83 ns in the
out-of-context runs of one MAC on three seeds, against a smallest destination
period of 8 ns.

=======================================  ==================  ==================  =====================================
Crossing                                 From                To                  Synchronizer
=======================================  ==================  ==================  =====================================
transmit words and frame marks           core                transmit            ``crossing_fifo`` (Gray pointers)
receive words                            receive             core                ``crossing_fifo`` (Gray pointers)
FIFO reset phases                        either end          other end           three flops, two equal samples
in-band status (4 bits)                  receive             core                ``bit_synchronizer``, two equal samples
frame-sent toggle                        transmit            core                ``bit_synchronizer``, edge detect
watched clock divided by 16              watched clock       core                three flops, edge detect
receive reset release                    core                receive             ``reset_synchronizer`` in the MAC
reset requests and pulses                core                every other domain  ``reset_synchronizer`` of the domain
reset pin                                pin                 core                two flops in the reset control block
PHY interrupt pins                       pin                 core                ``bit_synchronizer``
MDIO input                               pin                 core                two flops
=======================================  ==================  ==================  =====================================

2.3 Synchronizers
-----------------

``reset_synchronizer`` asserts its ``reset_n`` output asynchronously with
``async_reset_n`` and releases it on the second rising edge of ``clock``
after ``async_reset_n`` rises. ``bit_synchronizer`` passes each of its
``WIDTH`` bits through two flops of ``clock`` independently, so a multi-bit
value is used only after two equal samples or where its bits are independent.
Neither has a reset on the data path.

3 Crossing FIFO
===============

3.1 Ports
---------

``crossing_fifo`` has the ports below. Ports prefixed ``write_`` are in the
write clock domain and ports prefixed ``read_`` in the read clock domain.

=====================  =============  ======  =====================================================
Port                   Width          Dir     Function
=====================  =============  ======  =====================================================
``write_clock``        1              in      write domain clock
``write_reset_n``      1              in      write domain reset, asserted asynchronously
``write_close``        1              in      closes the write end while high, synchronous
``write_valid/ready``  1/1            in/out  a word is written in a cycle with both high
``write_data``         ``WIDTH``      in
``write_resetting``    1              out     the write end is closed
``read_clock``         1              in      read domain clock
``read_reset_n``       1              in      read domain reset, asserted asynchronously
``read_close``         1              in      closes the read end while high, synchronous
``read_valid/ready``   1/1            out/in  first word fall through, taken with both high
``read_data``          ``WIDTH``      out     valid while ``read_valid`` is high
``read_resetting``     1              out     the read end is closed
=====================  =============  ======  =====================================================

3.2 Operation
-------------

The FIFO holds 2\ :sup:`ADDRESS_WIDTH` words in a ``cell_sram_dc`` and needs
``ADDRESS_WIDTH`` of at least 2. Each end keeps a binary pointer one bit wider
than the address and sends its Gray code to the other end through two flops.
The write end is full when its Gray pointer equals the read Gray pointer with
the two top bits inverted. The SRAM output register is the read output stage,
and a word leaves the pointer space when it is fetched into that register, so
all 2\ :sup:`ADDRESS_WIDTH` entries can be in use.

A written word raises ``read_valid`` three to four read cycles later. A word
taken at the read end frees its entry for the write end two to three write
cycles later.

3.3 Reset as one unit
---------------------

A Gray pointer that is cleared at one end while the other end still uses it
jumps several bits at once, and the other end would then read or overwrite
stale entries. Pointers therefore have no asynchronous reset. Each end runs a
four-phase sequence, and an end clears its pointers only once it has seen the
other end closed. The phases are given below, with the 2-bit code that each
end sends to the other.

=========  ====  ==========================================================
Phase      Code  Meaning
=========  ====  ==========================================================
CLOSED     00    no transfer, pointers not yet cleared, entered on reset
CLEARED    01    pointers cleared, waiting for the other end to clear
REOPEN     11    both ends cleared, waiting for the other end to agree
OPEN       10    transfers allowed
=========  ====  ==========================================================

The transitions of one end are listed below. The other end's phase is the
synchronized code, used only after two successive samples agree. An
asynchronous reset from REOPEN changes both bits at once, and this filter
hides the mixed code that may be sampled then.

=========  =============================  =========  ====================================
Phase      Other end's phase              Next       Action
=========  =============================  =========  ====================================
any        own reset asserted             CLOSED     ready or valid low at once
OPEN       any, with own close high       CLOSED     ready or valid low in the cycle of the close
OPEN       CLOSED or CLEARED              CLOSED     ready or valid low
CLOSED     CLOSED or CLEARED              CLEARED    clear pointers and output stage
CLEARED    CLEARED or REOPEN, no close    REOPEN
REOPEN     any, with own close high       CLOSED
REOPEN     CLOSED                         CLEARED    pointers are still clear
REOPEN     REOPEN or OPEN                 OPEN       ready or valid may rise
=========  =============================  =========  ====================================

An end leaving reset therefore reopens only after the other end has cleared
and acknowledged, and both ends open with empty pointers. A close acts as a
synchronous reset of the end's phase alone and takes the same path.
``write_ready`` is low whenever the write end is not OPEN or its close is
high, and ``read_valid`` likewise at the read end. ``write_resetting`` and ``read_resetting`` are high
in the same phases, so a frame-based user can end a frame that the reset cut.

The sequence covers the cases below.

* A close of one end closes that end in the same cycle and the other end
  within four of its own clock cycles, without a reset. The top level raises
  the close of the core end ahead of every planned reset of the far domain
  (top-level specification, reset plan), so no word is taken or offered
  while the far end is in reset.
* A reset of one end alone closes both ends at once, because each end's reset
  also resets the other end's handshake phase asynchronously, released
  through two flip-flops of the other end's clock. Both ends then clear and
  reopen. With one clock at 125 MHz and the other at 50 MHz, both ends were
  open at most 271 ns after the later reset input was released, reset
  synchronizers included (``crossing_fifo_tb``). Words still in the FIFO are
  lost.
* A reset of the read end while the write end is in the middle of its own
  reset sequence restarts the sequence, because REOPEN returns to CLEARED
  when the other end shows CLOSED.
* Where the far clock has stopped, its reset is held by the clock watchdog
  (section 4). Its phase register is reset asynchronously without a clock, so
  the running end sees CLOSED, clears itself and waits in CLEARED. When the
  far clock runs again and its reset ends, the far end clears and both open.

No word is therefore taken or offered while the far end is in reset, whether
the reset is planned or not. An end closed by this path closes at any point
of its own clock cycle, so the top level plans every reset, the PLL losses
included, such that the path finds the end already closed or its own domain
in reset (top-level specification, section 3.3). The first write after a reset
can take place in the first cycle in which ``write_ready`` is high.

4 Clock watchdog
================

4.1 Ports
---------

``clock_watchdog`` runs on the core clock and has the ports below. The
parameter ``EXPECTED`` is the nominal watched frequency in MHz (125 or 100)
and ``TOLERANCE`` the allowed deviation in percent (10).

===================  =====  =====  =====================================================
Port                 Width  Dir    Function
===================  =====  =====  =====================================================
``clock``            1      in     core clock
``reset_n``          1      in     reset, the core PLL lock in the top level
``window_tick``      1      in     one-cycle pulse every microsecond
``watched_clock``    1      in     clock under test
``clock_good``       1      out    high while the watched clock is within the band
===================  =====  =====  =====================================================

4.2 Method
----------

A free-running 4-bit counter runs on the watched clock. Its top bit is
synchronized into the core clock, and each rising edge of it is one event,
so an event stands for 16 watched edges. At 125 MHz an event comes every
128 ns, which is 7.8 events per microsecond. The top bit stays high for 64 ns,
which is more than three core cycles, so no event is lost below about
260 MHz.

Events are counted in short windows of 1 µs between ticks, and eight short
windows form a long window. A short window guards against a stopped or slow
clock, and the long window checks the ±10% band. The bounds follow from
``EXPECTED`` and ``TOLERANCE``, and the short bounds allow one count of
jitter at each window edge. They are given below.

=============  ==========  ==============  ==============  ====================
Watched clock  Events/µs   Short window    Long window     Band of long window
=============  ==========  ==============  ==============  ====================
125 MHz        7.81        6 to 10         57 to 68        114 MHz to 136 MHz
100 MHz        6.25        4 to 8          45 to 55        90 MHz to 110 MHz
=============  ==========  ==============  ==============  ====================

``clock_good`` falls at the end of any short window outside its bounds and at
the end of any long window outside its bounds. It rises only at the end of a
long window whose eight short windows and total were all in bounds and which
was not the first long window after its reset, which the top level drives
from the core PLL lock alone, so a core reset does not touch the watchdogs. A count has an uncertainty of one
event, so the long window rejects every clock below 112 MHz or above 138 MHz
at 125 MHz, and accepts every clock from 114 MHz to 136 MHz.

4.3 Detection times
-------------------

A window that ends at time T counts the events detected in the microsecond
before T. After the clock stops at time t, the first short window that sees
fewer than 6 events ends no later than t + 2 µs − 5 × 128 ns plus the 60 ns
synchronizer delay, and ``clock_good`` falls one cycle later. A clock that
drops to 2.5 MHz gives at most one more event in that window. The resulting
bounds and the figures measured by the watchdog testbench (20 trials each,
random start) are given below.

===========================  =============  ==========
Case                         Bound          Measured
===========================  =============  ==========
125 MHz clock stops          1.44 µs        1.30 µs
125 MHz clock drops to 2.5   1.57 µs        1.28 µs
100 MHz clock stops          1.60 µs        1.49 µs
good again after a return    17 µs          16.0 µs
===========================  =============  ==========

5 Gigabit MAC
=============

5.1 Ports
---------

The core side of ``gigabit_mac`` is the per-port slice of the engine boundary
in section 2.3 of the specification. Its other ports are listed below.

==========================  =====  =====  ===================================================
Port                        Width  Dir    Function
==========================  =====  =====  ===================================================
``clock``, ``reset_n``      1, 1   in     core clock and core reset
``transmit_*``              \-     in     frame words of the port, with ``transmit_ready`` out
``transmit_flush``          1      in     core domain, discard every queued frame while high
``receive_*``               \-     out    frame words of the port, never held off
``inband_link_up``          1      out    core domain, in-band link up at 1000 Mb/s full duplex
``inband_speed``            2      out    core domain, in-band speed code
``frames_sent``             32     out    frames that left with their FCS
``frames_received``         32     out    frames delivered without error
``fcs_errors``              32     out    frames delivered with a bad FCS, code error or too short
``overflow_drops``          32     out    frames cut because the receive FIFO was full
``transmit_clock``          1      in     125 MHz
``transmit_clock_90``       1      in     125 MHz, 90 degrees later
``transmit_reset_n``        1      in     transmit domain reset, already synchronized
``receive_clock``           1      in     RXC of the port
``receive_async_reset_n``   1      in     receive reset request, synchronized inside
``rgmii_tx_clock``          1      out    TXC
``rgmii_tx_control``        1      out    TX_CTL
``rgmii_tx_data``           4      out    TXD
``rgmii_rx_control``        1      in     RX_CTL
``rgmii_rx_data``           4      in     RXD
==========================  =====  =====  ===================================================

5.2 Transmit
------------

The core writes words into a 512-word data FIFO, and the last word of each
frame also writes a frame mark into a 16-entry mark FIFO. The mark carries
``transmit_error``. A frame starts on the wire only when its mark has arrived
in the transmit domain, so the whole frame is already in the FIFO and the
transmitter cannot run dry once it has started. A frame with
``transmit_error`` is taken from the FIFO and not sent.

The transmitter takes words from the data FIFO into a buffer of two slots.
Its ready to the FIFO is a flip-flop that is high while a slot is free, so
the FIFO's fetch and the clock enable of its block RAM depend on no state of
the sequencer, and the block RAM output feeds only the slot flip-flops. A word
offered by the FIFO is in a slot at the next edge, and the buffer passes one
word a cycle, so it delays neither a frame nor the dropping of one. Up to 515
words can be queued: 512 in the FIFO, one in its output register and two in
the slots.

A frame is sent as seven bytes of 0x55, the SFD 0xD5, the frame bytes with
the byte at [31:24] first, zero padding up to 60 bytes, and the FCS. The FCS
is the CRC-32 of the frame and padding, sent least significant byte first. At
least 12 idle bytes separate two frames, and back to back frames are sent
with exactly 12. If the data FIFO closes during a frame, one byte with TX_EN
and TX_ER high ends the frame, so the receiver discards it.

A frame may not be longer than 2,048 bytes, because it must fit the data
FIFO whole before it can start. The engine's longest frame is 1,070 bytes.

5.3 Transmit flush and resets
-----------------------------

While ``transmit_flush`` is high, the core ends of both transmit FIFOs are
closed, which clears them at both ends (section 3.3) and cuts a frame on the
wire. ``transmit_close`` closes the same ends, and ``receive_close`` the core
end of the receive FIFO, ahead of a planned reset of the far domain. ``transmit_ready`` is high and every word is dropped, so a port
that is down never stalls the engine. A frame that was queued before the
flush therefore never leaves after it.

A frame loses its tail, or its head, when a flush or a FIFO reset meets it in
the middle. The MAC then drops the rest of that frame up to its last word,
with ``transmit_ready`` high, and the next frame starts clean. Apart from
this, ``transmit_ready`` is low while either transmit FIFO is closed, so no
new frame is accepted during a reset of the transmit domain.

5.4 Receive
-----------

The receiver waits for RX_DV with any number of 0x55 bytes followed by 0xD5.
Every following byte up to the fall of RX_DV belongs to the frame. The last
four bytes are the FCS and are not delivered. A frame is delivered with
``receive_error`` on its last word when any of the following holds:

* the CRC over frame and FCS is not the residue 0xDEBB20E3;
* RX_ER was signalled during the frame;
* the frame, FCS included, is shorter than 64 bytes;
* a word found the receive FIFO full (the rest of the frame is dropped and an
  error word ends it);
* the receive FIFO closed in the middle of the frame.

In the last case the receive domain was reset, normally because its clock was
lost, and the core end writes one word with ``receive_last``,
``receive_error`` and zero data to end the frame, so it is never joined to
the next frame. A frame that starts while the FIFO is closed is dropped
without a word.

5.5 Speed-bridge FIFO sizes
---------------------------

The figures behind the FIFO depths are derived below.

============================================  ======================================  ============
Quantity                                      Derivation                              Figure
============================================  ======================================  ============
core write rate                               4 bytes × 50 MHz                        200 MB/s
wire rate                                     1 byte × 125 MHz                        125 MB/s
longest engine frame                          14 + 32 + 1,024 bytes                   268 words
transmit data FIFO                            one EBR of 512 × 36                     512 words
time on wire of the longest frame             (8 + 1,070 + 4 + 12) × 8 ns             8.75 µs
core write time of the next frame             268 × 20 ns                             5.36 µs
receive write rate, worst RXC (+100 ppm)      125.0125 MHz / 4                        31.3 M words/s
receive read rate                             one word per core cycle                 50 M words/s
receive FIFO                                  distributed RAM                         16 words
============================================  ======================================  ============

The core fills the FIFO faster than the wire drains it, so the next frame is
normally complete before the current one ends. A frame never waits for space
once it has started, because it is already in the FIFO whole, and a full FIFO
only holds off the core. The receive FIFO is read faster than it is written, so it
holds at most the words in flight through the pointer synchronizers, about
four, and the RXC drift of ±100 ppm does not matter.

5.6 RGMII pins
--------------

Each TXD bit and TX_CTL leave through an output DDR cell on
``transmit_clock``, with bits [3:0] of a byte on the rising edge and [7:4] on
the falling edge, and TX_CTL carrying TX_EN on the rising edge and TX_EN xor
TX_ER on the falling edge. TXC leaves through its own output DDR cell on
``transmit_clock_90``, so its edges fall in the middle of the data. The PHY
delays its RXC, so RXD and RX_CTL are captured by input DDR cells on RXC
itself and decoded the same way. The cells and their simulation models have
the latencies of ODDRX1F and IDDRX1F in the vendor's ECP5 simulation
library, given below.

The output DDR cells of TXD and TX_CTL are cleared through RST while the
MAC's copy of the transmit reset is asserted, so TX_CTL is low from
power-up until the first frame and drops at once when a transmit reset cuts
a frame. The TXC cell has no reset and runs whenever ``transmit_clock_90``
runs.

==========  ====================================================================
Cell        Timing
==========  ====================================================================
ODDRX1F     a pair taken at rising edge k drives the pad with ``data_rise`` from
            rising edge k+2 and with ``data_fall`` from the falling edge after it
IDDRX1F     the pad sampled at rising edge k and at the falling edge after it
            appears on ``data_rise`` and ``data_fall`` from rising edge k+1
==========  ====================================================================

5.7 In-band status
------------------

Between frames (RX_DV and RX_ER low) the PHY sends its status on RXD: bit 0
link, bits [2:1] speed (10 for 1000 Mb/s) and bit 3 full duplex. A status
value is taken on the fifth status byte in a row with the same nibble,
because a value held for fewer bytes would not always pass the two equal
samples of the core synchronizer (2.2).
``inband_link_up`` is high for link up at 1000 Mb/s full duplex and is low
while the receive domain is in reset. A status change reaches
``inband_link_up`` about 160 ns after the PHY shows it, and a PHY that loses
its link ends any frame in progress first.

5.8 Counters
------------

The four counters run in the core domain, wrap at 2\ :sup:`32` and are reset
by the core reset. ``frames_sent`` counts a frame once the last byte of its
FCS has left TXD, four transmit clock edges after the output register took
that byte (5.6), so a transmit reset that clears the byte at the pins leaves
the frame uncounted. The count crosses as a toggle from the transmit domain
that keeps its value through a transmit reset. The receive counters count
last words as they leave the receive FIFO. An error word written by the core end for a cut frame is not counted.

5.9 Timing
----------

The transmit clock must keep 10% over its 125 MHz (137.5 MHz) on every seed
of the whole design, because the transmit logic of a port is spread over a
port region that it shares with the engine. ``rgmii_transmit`` is kept as its
own module through synthesis for this reason. Flattened with the engine, its
logic was mapped against the depth of the 50 MHz engine paths and reached 7
to 8 LUT levels. Kept, its deepest cone is 4 levels. The figures of the
committed RTL are given below.

=================================  =========  =======  ====================  ===========================
Run                                Clock      Target   Figure                Record
=================================  =========  =======  ====================  ===========================
one MAC out of context, 3 seeds    transmit   167 MHz  179.92 to 191.68 MHz  ``runs/ooc_gigabit_mac.md``
whole design, 4 seeds              transmit   125 MHz  176.90 to 186.12 MHz  ``runs/pnr_run4.md``
=================================  =========  =======  ====================  ===========================

Out of context, the transmit clock is limited by the block RAM output into
the slots, whose clock-to-output delay is 4.10 to 4.26 ns, or by the read
phase of the FIFO into the slot enables. In the whole design it is limited
by the FIFO's own empty test into the clock enable of its block RAM, or by
the far-end reset of a transmit crossing. Synthesis merges the transmit-side
far-end release flip-flops of the four MACs into one, so that reset net runs
from one side of the die to the other.

6 Link monitor
==============

6.1 Ports
---------

``link_monitor`` runs on the core clock and has the ports below. Port p of a
vector is bit p, or bits [32p+31:32p] of a counter vector.

=========================  =====  =====  ====================================================
Port                       Width  Dir    Function
=========================  =====  =====  ====================================================
``clock``, ``reset_n``     1, 1   in     core clock and core reset
``control_reset_n``        1      in     core PLL lock, synchronized, resets the watchdogs and timers
``receive_clock``          4      in     RXC of each port, watched
``bridge_clock``           1      in     bridge clock, watched
``bridge_clock_good``      1      out    bridge clock watchdog result
``receive_reset_n``        4      out    receive reset request of each MAC
``inband_link_up``         4      in     from the MACs
``phy_interrupt_n``        4      in     PHY interrupt pins, active low
``phy_reset_n``            4      out    PHY reset pins, active low
``mdio_clock``             2      out    MDC, index 0 left side, 1 right side
``mdio_out``               2      out    MDIO output value
``mdio_output_enable``     2      out    MDIO driven when high, the tristate is in the top level
``mdio_in``                2      in     MDIO pin value
``port_up``                4      out    to the engine
``port_cause``             12     out    LINK cause of the last change, 3 bits per port
``frames_sent`` etc.       128    in     the four MAC counters of each port
``register_*``             \-     \-     shell register slice, section 7
=========================  =====  =====  ====================================================

6.2 Port state
--------------

A port that is up goes down in the cycle after any of the conditions below,
and ``port_cause`` takes the code of the first condition in the table that
holds. The codes are the LINK causes of the trace record.

=====  ==============================================================================
Cause  Condition
=====  ==============================================================================
0      the receive clock watchdog reports a bad clock
1      ``inband_link_up`` is low
2      the PHY interrupt pin is active
3      a BMSR read started while the port was up shows link down, or the PHY is in reset
=====  ==============================================================================

A port that is down comes up, with cause 4, when its clock is good, its
in-band status is up, its interrupt pin is inactive, its PHY is out of reset
and a BMSR read that started after the port went down has returned link up.
MDIO therefore decides when a port comes back, and the interrupt pin alone
takes it down without waiting for a 28.16 µs MDIO read on a shared bus. After
reset every port is down with ``port_cause`` zero and comes up by the same
rule.

6.3 Detection times
-------------------

The time from a loss to the fall of ``port_up`` is bounded as below. The
figures measured by the link monitor testbench cover two trials on each port.

================================  ===========  ==========
Loss                              Bound        Measured
================================  ===========  ==========
receive clock stops               1.5 µs       1.37 µs
receive clock drops to 2.5 MHz    1.6 µs       1.37 µs
in-band status shows no link      0.2 µs       37 ns
PHY interrupt pin                 0.1 µs       76 ns
BMSR link only (backup)           77 µs        59 µs
================================  ===========  ==========

The in-band figure is counted from ``inband_link_up`` at the monitor input.
Together with the MAC it is about 0.2 µs from the PHY.

6.4 Receive resets
------------------

``receive_reset_n`` of a port is low after a core PLL lock, is driven low as
soon as the watchdog reports a bad clock, and goes high 16 core cycles after
``clock_good`` returns. The MAC releases its receive reset two RXC cycles
later through its reset synchronizer. While the reset is held the receive
FIFO is closed, so the core end of the MAC sees a cut frame as in section
5.4.

6.5 MDIO
--------

Each side has one MDIO master with MDC at 2.27 MHz, made by dividing the core
clock by 22 (``MDIO_HALF_PERIOD`` of 11). The period of 440 ns keeps clear of
the 400 ns minimum of clause 22 when the core oscillator runs fast. A clause 22
frame has 32 preamble bits, start, opcode, PHY and register address,
turnaround and 16 data bits, 64 bits or 28.16 µs in all. Output bits change
with the falling edge of MDC, and input bits are taken at the rising edge,
440 ns after the PHY launched them against its 300 ns maximum.

MDC has no asynchronous clear. A core reset lets a high phase run its full
220 ns and then holds MDC low, and MDC first rises 11 cycles after the reset
ends, so no phase is shorter than 220 ns.

A PHY has no way to drop a frame once it has seen the start bits, so a core
reset does not end a frame. The frame steps on every fall of MDC, pauses
with MDC through the reset and runs on after it, so a frame in progress, or
taken from the side's control but not yet begun, reaches the PHY whole: a
write with the register and data that were written, and a read with MDIO
released until the frame's end. Its result is discarded, and the side's
first frame after the reset begins when it ends. Only the loss of core PLL
lock clears the frame, while the PHYs are held in reset (6.6).

Each side serves its two PHYs in turn with one read per turn. In a port's turn
the PHY's interrupt status register is read if the interrupt pin is active
and that register was not read in the port's previous turn. Otherwise BMSR
(register 1) is read. A host command waits only for the read in progress. A
PHY is thus polled at least every 56.32 µs, and a PHY whose interrupt is
active gets its interrupt status and its BMSR read alternately, which clears
the interrupt in PHYs that clear it on a read. The interrupt status register
address is programmable (section 7).

6.6 PHY resets
--------------

``phy_reset_n`` is low while the core PLL is unlocked and for
``PHY_RESET_US`` microseconds after it locks (11,000 by default, which keeps
the 10 ms that PHYs commonly ask for when the oscillator runs fast), and afterwards low while the
port's bit in ``PHY_CONTROL`` is set.

7 Registers
===========

The link monitor answers shell register addresses 0x00 to 0x3F, which are
host addresses 0x0100 to 0x013F. Read data appears one cycle after
``register_read`` and is zero in every other cycle and for every address that
is not listed. The registers are given below, with port p at the stated
offset.

=============  =========================  ====  ===========  ================================================================
Address        Name                       Type  Reset        Fields
=============  =========================  ====  ===========  ================================================================
0x00           ``LINK_STATE``             RO    \-           [3:0] port up, [7:4] receive clock good, [8] bridge clock good,
                                                             [15:12] in-band link up, [19:16] interrupt pin active,
                                                             [23:20] BMSR link of the last read after the last fall,
                                                             [27:24] PHY in reset
0x01           ``LINK_CAUSE``             RO    0x00000000   [3p+2:3p] cause of the last change of port p
0x02           ``PHY_CONTROL``            RW    0x00001300   [3:0] hold PHY p in reset, [12:8] interrupt status register
0x03           ``PHY_ADDRESS``            RW    0x01000100   [8p+4:8p] MDIO address of the PHY of port p
0x04, 0x05     ``MDIO_LEFT``,             RW    0x00000000   write: [31] write when set, [25:21] PHY address,
               ``MDIO_RIGHT``                                [20:16] register, [15:0] write data;
                                                             read: [31] busy, [30] done, [15:0] read data
0x08 + p       ``LINK_EVENTS``            RO    0x00000000   [15:0] falls of ``port_up``, [31:16] rises
0x0C + p       ``WATCHDOG_TRIPS``         RO    0x00000000   [15:0] falls of ``clock_good`` of port p
0x10           ``BRIDGE_WATCHDOG_TRIPS``  RO    0x00000000   [15:0] falls of ``bridge_clock_good``
0x20 + 4p      ``FRAMES_SENT``            RO    0x00000000   ``frames_sent`` of port p
0x21 + 4p      ``FRAMES_RECEIVED``        RO    0x00000000   ``frames_received`` of port p
0x22 + 4p      ``FCS_ERRORS``             RO    0x00000000   ``fcs_errors`` of port p
0x23 + 4p      ``OVERFLOW_DROPS``         RO    0x00000000   ``overflow_drops`` of port p
=============  =========================  ====  ===========  ================================================================

A write to ``MDIO_LEFT`` or ``MDIO_RIGHT`` queues one MDIO transaction on
that side and clears done. It is ignored while busy is set. The side finishes
the read it is running, runs the command and then sets done, with the read
data of a read command. The left side serves ports 0 and 1 and the right side
ports 2 and 3. A command to the address of a port's PHY that reads BMSR also
counts for that port's state. All counters wrap.

8 Verification
==============

The smoke testbenches under ``tests/unit`` are run by
``tests/unit/run_shell_tests.sh``, which also lints every module with
``verilator --lint-only -Wall`` and the waivers in
``tests/unit/shell_lint.vlt``. They cover the following:

* ``crossing_fifo_tb``: random traffic with 12 rounds of write-end,
  read-end and overlapping resets in mid-traffic, a stopped read clock and a
  stopped write clock, at 125 to 50 MHz, 50 to 125 MHz and 125 MHz against
  125.0125 MHz. Every word is checked for order, loss and staleness, and
  ports are checked closed during the other end's reset.
* ``clock_watchdog_tb``: stopped and 2.5 MHz clocks at random times, and
  frequencies inside and outside the band, for 125 MHz and 100 MHz.
* ``gigabit_mac_tb``: transmit through a PHY model looped back to receive
  with RXC at ±100 ppm, checking preamble, padding, FCS, gaps, data and
  counters, with corrupted frames, in-band loss, a flush, a receive reset in
  mid-frame and a transmit reset in mid-frame.
* ``link_monitor_tb``: each detector on each port with its cause and time,
  restoration through MDIO, host MDIO commands, the PHY reset and the
  register map.

These benches are not the top-level testbench. Timing of one MAC out of
context is recorded in ``runs/ooc_gigabit_mac.md``.
