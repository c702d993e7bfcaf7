=====================
Top-Level Testbench
=====================

1 Design
========

``tb_dci_top`` drives the FPGA top level ``dci_top`` through its pins, apart
from the accesses listed in section 6.2, with the simulation models of the
ECP5 primitives from ``tests/sim_models`` in place of
``rtl/shell/primitives``. Around it sit a model of the USB FIFO
bridge chip, two SDR SDRAM models and one model of the four PHYs with the
transport targets behind them. The testbench plays the host: it loads host
memory, writes registers, posts work requests, rings doorbells, reads the
trace back and parses every upstream word. Every check reports
``TEST FAILED`` with its reason, and a scenario ends with ``TEST PASSED``
only when no check has failed in the testbench or any model.

The files are listed below.

==================================  =======================================================
File                                Contents
==================================  =======================================================
``tests/top/tb_dci_top.v``          board, host, upstream parser, reset tasks, scenarios,
                                    crossing checks and first-cycle probes
``tests/top/usb_bridge_model.v``    bridge chip, 245 synchronous FIFO mode
``tests/top/sdram_model.v``         512 Mb x32 SDR SDRAM with storage and timing checks
``tests/top/phy_target_model.v``    four RGMII PHYs with MDIO, targets, scoreboard
``tests/top/*_model_test.v``        self-test of each model against a mock FPGA side
``tests/top/top_*.f``               manifests of ``tests/run_tests.py`` run in CI
``tests/full/top_*.f``              full-length manifests, run by ``make full``
==================================  =======================================================

The clock sources of the testbench are given below. Each is offset from its
nominal frequency, so the board, bridge and receive clocks drift against each
other. The core and memory PLL clocks follow the board clock, and
``bridge_clock`` follows ``usb_clock`` a third of its period later, the
phase of the bridge PLL.

==================  =========================  ==================================
Clock               Source                     Frequency
==================  =========================  ==================================
``clock_25``        testbench                  25 MHz, 40 ppm slow
``usb_clock``       bridge model               100 MHz, 150 ppm slow
``rgmii_rx_clock``  PHY model, per port        125 MHz, +100, -100, +60, -35 ppm
SDRAM clock pins    ``dci_top``                100 MHz from the memory PLL model
==================  =========================  ==================================

2 Models
========

2.1 Bridge chip
---------------

The bridge model generates ``usb_clock`` and holds two queues: host words that
the testbench sends downstream and upstream words that the FPGA writes. It
drives ``usb_data`` and the byte enables after it has seen
``usb_output_enable_n`` low at a rising edge, and releases them 8 ns after
``usb_output_enable_n`` rises. Its outputs change between the hold time of
3.5 ns and the valid time of 7.0 ns of the bridge timing budget (I/O
timing specification, section 2), and read data is unknown inside that
window. A scenario can move the valid time within the window, and
``bridge_trace_read`` and ``bridge_host_stall`` run their odd rounds at
4.0 ns. The FPGA takes its inputs at the falling edge of ``bridge_clock``,
8.3 ns after the edge, between the valid time and the next hold time. A word
moves at a rising edge that sees the strobe and the flag low, as the bus
protocol of that specification states. ``usb_txe_n`` stays high for at least
two edges once it has risen.

The model reports the bus rules below.

=============================================  ============================================
Rule                                           Check
=============================================  ============================================
no FPGA drive while the chip drives            ``dut.usb_data_tristate`` against the chip
                                               drive, and four-state contention in Icarus
``usb_write_n`` low                            ``usb_output_enable_n`` high at that edge and
                                               the two edges before
``usb_read_n`` low                             ``usb_output_enable_n`` low at that edge and
                                               the edge before
``usb_output_enable_n`` low                    ``usb_write_n`` high at that edge and the
                                               edge before
upstream word                                  byte enables 1111, no unknown bit (Icarus)
``usb_siwu_n``                                 high
=============================================  ============================================

Testbench knobs add random stalls of ``usb_rxf_n`` (1 to 8 edges) and of
``usb_txe_n``, hold ``usb_txe_n`` high for a slow host, and stop the clock.
A stopped clock starts a new session, so the upstream parser can drop a group
cut by the bridge reset. ``usb_reset_n`` low empties the downstream queue.

An upstream cut point makes the chip take a set number of words of one group
and then hold ``usb_txe_n`` high, as a full FIFO would. It is armed with the
group's header word and the number of words, header included. The word
count starts at the first upstream word equal to that header, and the cut
point is disarmed by the next chip reset. The testbench arms it only while
no other group that could hold the same word is on its way up.

2.2 SDRAM
---------

Each SDRAM model stores 16 M words of 32 bits at {bank, row, column}. Icarus
folds the storage to 1 M words and a tag catches an address that would alias.
The model decodes mode register set, activate, read, write, precharge, burst
terminate and auto refresh, takes the burst length, burst type, CAS latency
and write burst mode from the mode register, and applies DQM with a latency of
zero for writes and two for reads. A read or write interrupts a burst in
progress, and a precharge cuts a read burst of its own bank after CAS latency
minus one beats. Auto precharge is modelled. A word never written reads as
unknown.

The figures below are the assumed figures of a typical 512 Mb x32 part at
the -7 speed grade from the host memory specification (section 4.1). The
tRAS maximum, the number of initial refreshes and the output delays are not
in that table and are assumed here. Each figure is a parameter of the model.

=====================================  ==============  =====================================
Figure                                 Value           Check
=====================================  ==============  =====================================
tRCD                                   21 ns           activate to read or write
tRP                                    21 ns           precharge to activate, refresh or mode
tRAS                                   42 ns, 100 us   activate to precharge, and longest
                                                       open row (maximum assumed)
tRC                                    63 ns           activate to activate, one bank
tRRD                                   14 ns           activate to activate, any bank
tWR                                    14 ns           last write beat to precharge
tRFC                                   63 ns           refresh to any command
tMRD                                   2 clocks        mode register set to any command
refresh                                8,192 in 64 ms  see below
power-up wait                          200 us          first command after the first clock
initial refreshes                      2               before the first activate (assumed)
tAC, tOH, tHZ (CAS latency 3)          5.4, 2.5, 5.4   read data unknown between tOH and tAC,
                                       ns              released tHZ after the last beat
tIS, tIH                               1.5 ns, 0.8 ns  command, address and mask pins, and
                                                       write data at the edges that take it
pin delays                             3.0 + 0.8 ns    added to tAC, tOH and tHZ (assumed)
=====================================  ==============  =====================================

The model also reports an activate of an active bank, a read or write to a
bank that is not active, a refresh or mode register set with a bank active,
a write burst that meets read data on the bus, and an unknown command or
write data bit in Icarus. The command, bank, address and mask pins are held
to tIS and tIH at every edge, the edge at which CKE is first seen low
included, because the device still takes the command of that edge. Only an
edge that follows a settled low CKE ignores them. With ``CONTROLLER_RULES`` set, as in the
testbench, it also holds the controller to the command rules of the host
memory specification (section 4.3): no READ or WRITE within 4 cycles of the
previous one, READ to WRITE at least 8 cycles, no PRECHARGE that cuts a burst
of its bank, no burst terminate, DQM low outside write bursts, at most 781
cycles from one AUTO REFRESH to the next, and DESELECT with DQM high while
CKE is low.

Rows are refreshed in turn, so the row of refresh k is due again at refresh
k + 8,192. The model keeps the times of the last 8,192 refreshes and fails
when that refresh has not come 64 ms after refresh k, or 64 ms after the mode
register set while fewer than 8,192 have been issued. A run of a few
milliseconds cannot break this rule, so a short run relies on the stricter
781-cycle rule above. The self-test scales the rule down to 8 refreshes in
62.5 us to show that it fires.

A reset of the SDRAM domain lowers CKE. The model then treats the device as
being initialized again: refresh, the open-row limit and the command rules
that need initialization are not held until the next mode register set,
because host memory is undefined after such a reset (section 7.1 of the
host memory specification). The data is kept, as a real part keeps it far
longer, and the testbench loads host memory again after the reset.

The RTL has no pad delays, so the SDRAM clock reaches the model at the same
instant as the clock of the controller. The pin delays stand for the output
delay of the FPGA to the SDRAM pins and the input delay back. Their sum,
3.8 ns, lies inside the 0.0 to 7.1 ns that the read window of the host memory
specification (section 6.3) allows at the clock phase of 7.5 ns.

2.3 PHYs and targets
--------------------

One model holds the four PHYs and every target, because a target must see the
frames of a key on whatever port they arrive. Per port it receives the FPGA's
RGMII stream on both edges of TXC and checks the preamble (seven bytes of
0x55 and 0xD5), the FCS residue, the 64-byte minimum and the 12-byte
interframe gap. A frame ended with TX_ER is counted as aborted. While the
testbench resets the transmit domain, a frame cut without TX_ER is also
counted as aborted.

Frames to the FPGA leave on RX_CTL and RXD with the data changing 2 ns after
each RXC edge, as from a PHY that delays its own RXC. Between frames RXD
carries the in-band status, 0xD for link up at 1000 Mb/s full duplex and 0x0
for no link. The PHY answers clause 22 MDIO reads at address 0 or 1 on its
side, launching each bit 250 ns after the rising edge of MDC. BMSR shows link
status in bit 2, latched low until read, and register 19 is the interrupt
status, with bit 10 for a link change, cleared with the interrupt pin when
read. A PHY in reset shows no link and comes up 2 us after its reset ends.

The four kinds of link loss are listed below. Each shows only its own
symptom, so each detector of the link monitor is tested alone, and in every
kind the PHY carries no frame in either direction.

====  ============================================  =====================
Kind  Symptom                                       Expected LINK cause
====  ============================================  =====================
1     RXC stopped low                               0
2     RXC at 2.5 MHz                                0
3     in-band status shows no link                  1
4     interrupt pin asserted, BMSR link down        2
====  ============================================  =====================

The target of a key follows the transport rules of the interface and rules
T2 to T5 of the protocol models. It keeps the newest binding number, whether
that binding is open and the expected sequence. A frame of an older binding
is dropped and counted as stale, except HALT, which is answered with
HALT_ACK and changes nothing. CONNECT opens a newer binding, HALT closes
the binding or makes a newer one the newest, and DATA with the expected
sequence is accepted and answered with a cumulative ACK. Any other DATA of
the open binding gets NAK with the expected sequence. Replies go back on the
port the frame came in on.

Fault injection is set per port or per target by the testbench, as listed
below.

=========================  ===================================================================
Knob                       Effect
=========================  ===================================================================
``drop_percent``           frames from the FPGA lost before the target
``nak_percent``            an expected DATA frame answered with NAK instead of accepted
``fcs_percent``            replies sent to the FPGA with a bad FCS
``ack_delay``              replies held for this long before they are sent
``hold_frames``            frames kept in the network, released later by the testbench
``halt_silent``            the target never answers HALT
``drop_connects``          every CONNECT of the next binding of the target is dropped
``inject_reply``           any reply frame, such as an ACK of an old binding
=========================  ===================================================================

3 Checks
========

3.1 Requests
------------

Host memory holds a pattern that depends only on the byte address, so every
payload byte is checked against the address it was read from. Each work
request is registered with the target model when it is posted, with its tag,
key, host address, length and remote address, and takes the next place in
the post order of its key. The checks are the following.

==================================  ==========================================================
Check                               Fails when
==================================  ==========================================================
fragment fields                     remote address, fragment length, request length, tag, key
                                    or first and last flags differ from the request
payload                             any byte differs from host memory
order within a binding              a request starts before a later one of its key was started
order of a key                      a request starts after a later request of its key, or one
                                    that was overtaken completes with status 0
remote memory                       a request writes a 1 KB block last written by a later
                                    request of its key
frame header                        EtherType, destination (prefix and node), source (address
                                    plus port), length, reserved field or context range is wrong
binding                             one binding number carries two contexts or generations,
                                    or DATA arrives before its CONNECT
completion                          a tag completes twice or was never posted, status 0 before
                                    every fragment was accepted, status 1 or 2 where the
                                    scenario allows none
drain                               a request has no completion when the scenario ends
==================================  ==========================================================

A request whose completion was in the response crossing at a bridge reset is
lost by design. Such a request is forgiven only if it was out at the reset,
was delivered, and ``CREDITS`` is back at 2,048, and no more than 512 may be
forgiven.

3.2 Host and upstream
---------------------

The upstream parser follows the group lengths of the host word stream. It
fails on an unknown group type, on an error word where none is expected, on
memory data that differs from the pattern, and on trace words with unused bits
set. Register reads are answered in command order and must answer within
1 ms. After power-up the testbench reads ``CONFIGURATION`` once, takes the
context count from bits [15:0] and checks that ``FREE_CONTEXTS`` equals it.
After each scenario ``CREDITS`` reads 2,048, ``WAITING_REQUESTS`` 0 and
``FREE_CONTEXTS`` the context count, and a short pool is watched for 3 ms
more to tell a slow return from a lost context.

3.3 Trace
---------

A capture uses the classes binding, queue, rejection and link and triggers at
once. After the traffic it is disarmed, ``TRACE_STATUS`` and ``TRACE_LOST``
are read, and records are read back over the bridge 256 at a time until a
group returns none. The number read must match the status, no record may be
lost, and the file is written with the configuration line of the reference
model and then one record of 27 hexadecimal digits a line.
The runner then replays it with the reference model.

A probe on the trace unit counts every record that it drops, by the group of
the record's kind (binding, queue, port and snapshot), from the start of each
capture. Every link-loss scenario prints these counts for each capture, and
fails when their sum differs from ``TRACE_LOST`` or when a LINK, MIGRATE or
MOVE record, or a FREE of a context HALTING on a lost port, was dropped. The
probe reads inside the engine and is left out under ``NETLIST``.

3.4 Four states
---------------

In Icarus every control output of ``dci_top`` (LEDs, bridge strobes and
reset, SDRAM command, address, mask and clock pins, RGMII outputs, MDC and the
PHY resets) must be known from 2 us after the core reset ends.

3.5 Crossings in reset
----------------------

A ``crossing_reset_check`` watches both ends of every crossing FIFO of the
design: the bridge command and response crossings, the four memory crossings
and the transmit word, transmit frame and receive word crossings of each
port. A word taken at a write edge, or offered at a read edge, while the
other end's reset has been asserted since before that edge fails the test.
The check makes no exception for a reset that is not planned, such as a loss
of PLL lock. A reset that falls in the time step of the edge itself is not
counted, because either order of evaluation may show it.

Every core reset that is not a loss of core PLL lock must find the core ends
of every crossing closed (``bridge_close``, ``memory_close`` and the
transmit and receive closes of each port) at each of the eight core clock
edges before it asserts, or the test fails.

3.6 Link-loss accounting
------------------------

The full-length link-loss scenarios replay the captured records in the order
of the model (by cycle, then binding, queue and port group). Each MIGRATE of
a lost port takes over the queue count of its old context, as last given by
SNAP_QUEUE, ENQUEUE or COMPLETE, and the MOVE records must then follow in
migration order until that count is used up.

Every MOVE record of one walk carries the stamp of its MOVE command, and
record k of the walk is presented to the trace unit at that stamp plus
2 + k (request queue specification, section 5). Every bound below takes a
MOVE at that cycle, not at its stamp, because the queue unit takes no other
operation until the walk ends. These scenarios and ``link_loss`` print the
stamp and the presentation cycle of the last MOVE of each capture, and fail
when the presentation cycle differs from the cycle in which the probe of 3.3
saw the last MOVE presented. The checks are the following.

=================================  ===================================================================
Check                              Fails when
=================================  ===================================================================
detection                          the LINK record of a loss is missing, names another detector, or
                                   comes more than 2 us after the loss (after SNAP_END for a loss
                                   inside a snapshot)
bound                              the last MIGRATE, MOVE or FREE of a loss comes more than 100 us
                                   after it, or, with every port down, after the returning port's LINK
moves                              a MOVE has no migration to account for it, a migrated context keeps
                                   requests that never moved, or no context or request moved
contexts left                      a context bound by SNAP_ENTRY, BIND or MIGRATE is still bound to a
                                   lost port at the end of the capture
store and pool                     the store is not full (``CREDITS`` 0) or the pool not empty at the
                                   loss, or a request completes or a context is freed between those
                                   reads and the loss
=================================  ===================================================================

3.7 Memory crossing ends and PLL losses
---------------------------------------

In every scenario run on the RTL, the ready and valid outputs of both ends
of the four memory crossings are watched. A change of one of them outside
the time step of its own clock's rising edge, while the logic behind that
end is out of reset (``dut.core_reset_n`` or ``dut.sdram_reset_n``), fails
the test, because it is an asynchronous close that the logic can take half
of. Every rising edge of ``sdram_clock`` with the memory PLL unlocked and
``dut.sdram_reset_n`` high is counted as an SDRAM cycle on an unlocked
clock, and ``pll_lock_loss`` fails if it counts any.

3.8 Transmit pins before the first frame
----------------------------------------

In every scenario run on the RTL, TX_CTL of each port must stay low from
power-up until the engine hands that port's MAC the first word of a frame
(``transmit_valid`` and ``transmit_ready`` at a core clock edge with the
core out of reset). TX_CTL is read at each of its changes after time zero
and at every TXC edge, so a level held from time zero is seen at the first
TXC edge. Any value other than low fails the test, whatever state the
simulator gave the flip-flops. The target model's TX sample starts idle, so
it never opens a frame of its own at a TXC edge of time zero.

3.9 MDC phases
--------------

In every scenario, each high and each low phase of MDC on both sides must
last at least 160 ns (IEEE Std 802.3, 22.2.2.13), core resets included.

4 Resets
========

4.1 Reset of one domain
-----------------------

Each of the eight domains is reset alone in mid-traffic, through its bit of
``DOMAIN_RESET``, a clock event or the reset pin, as the reset plan of the
top-level specification (section 3) allows. The reset tasks, the access that
waits at the domain's ports when its reset ends, and what each task checks
are given below.

==========  ===========================  ===============================  ==========================================
Domain      Reset by                     Access in the first cycle        Checked after the reset
==========  ===========================  ===============================  ==========================================
core        ``reset_n`` low for 1 us,    register reads sent as soon as   requests out at the reset never complete,
            or ``DOMAIN_RESET`` bit 3    ``usb_reset_n`` rises, waiting   ``CREDITS`` 2,048, pool full, every other
                                         in the chip or at the command    domain out of reset, CKE and the PHY resets
                                         crossing                         unchanged, host memory kept; for bit 3 also
                                                                          no other domain leaves reset and the core
                                                                          is in reset for 66 core cycles
transmit    ``DOMAIN_RESET`` bit 0       a frame offered by the engine    a frame reaches a PHY, no port goes down,
                                         on some port                     every request completes with status 0
SDRAM       ``DOMAIN_RESET`` bit 1, or   a host memory read sent during   the read returns the pattern, CKE of both
            the memory PLL lock forced   the reset, held at the memory    SDRAMs fell, ``MEMORY_RESETS`` counts it,
            low for 2 us                 request crossing                 host memory kept, no port goes down
bridge      ``DOMAIN_RESET`` bit 2, or   register reads sent as soon as   ``usb_reset_n`` fell once, the reads are
            ``usb_clock`` stopped for    ``usb_reset_n`` rises, waiting   answered, lost completions only as in 3.1
            4 us                         in the chip
receive p   ``DOMAIN_RESET`` bit 4 + p,  four frames that no binding      the port went down once with LINK cause 1
            or RXC stopped for 3 us      matches, the first starting on   (0 for a stopped RXC) and comes back, the
                                         the first RXC rise after the     crossing is open within 240 ns, every frame
                                         release                          but those starting within 240 ns counted,
                                                                          FCS errors exactly where the PHY model
                                                                          corrupted a frame
==========  ===========================  ===============================  ==========================================

Before a bridge or core reset the testbench stops posting and reads ``ID``,
so no command is in flight, while frames, memory traffic and completions
continue. A core reset ends the host session, so the testbench voids every
request out at that moment, and a completion of a voided request fails. The
binding state of every target is cleared, because binding numbers start
again. A receive reset takes its port down, so its contexts migrate as in a
link loss.

4.2 First-cycle probes
----------------------

A ``first_access_probe`` on each of the core, transmit, SDRAM and bridge
domains counts the releases of the domain's reset at ``dut.core_reset_n``,
``dut.tx_reset_n``, ``dut.sdram_reset_n`` and ``dut.bridge_reset_n``. The
edge that releases a reset still samples it low, so the probe takes the next
edge of the domain's clock as the first cycle out of reset and records
whether the access of 4.1 is waiting there. Each reset task marks the probe
before the reset and fails unless the domain left reset exactly once with
the access waiting.

4.3 Resets in mid-command
-------------------------

The scenario ``domain_resets_mid_command`` makes each reset meet a command or
frames in flight, with requests out on every port. The host stops posting
first, then sends the part of a command that the reset is to cut and waits
until those words have reached the core. The cases and their exact outcomes
are given below. Scratch host memory at 0x0200_0000 holds the memory writes,
and its 256 words are read back whole.

=====================================  ============================================================
Reset and the command it meets         Checked
=====================================  ============================================================
transmit, ``DOMAIN_RESET`` bit 0,      frames lost per port are those begun at the engine's
at least four frames queued            transmit port before the close and not started on the wire
                                       at the reset (at most 16); afterwards engine
                                       ``FRAMES_SENT`` equals the frames handed, MAC
                                       ``FRAMES_SENT`` the frames the target received whole, at
                                       most one frame a port is cut, the frames missing at the
                                       target equal those lost, and each lost frame is handed
                                       again with the same type, context, generation and sequence
bridge or core, ``DOMAIN_RESET``       none of the 264 words behind the write takes effect: the
bit 2 or 3, with a 256-word memory     scratch area is unchanged, the target never sees the tag,
write, a work request and a register   and the read is not answered
read behind the write
bridge, ``usb_clock`` stopped, after   the request never reaches the target and no completion
two words of a work request            carries its tag
bridge, ``usb_clock`` stopped, after   the 64 words are written and the other 192 are zero
64 of 256 memory write data words
bridge, ``DOMAIN_RESET`` bit 2, in a   the group's header arrives, the host stops taking upstream
trace read of 256 records, longer      words, the group is cut (one cut group, fewer than 256
than the response crossing             records received) and the records read afterwards are
                                       exactly those after the group, none of kind 0
core, ``reset_n``, in each of the      the request never reaches the target; each beat of the
three commands above                   memory write is as before or as sent and no unsent beat is
                                       written; the cut trace group ends, and a trace read after
                                       the reset returns zero records
=====================================  ============================================================

The first access after each reset is checked by the probes of 4.2. The
capture around the transmit and bridge resets and a capture of traffic after
the core resets are replayed. A capture read across a bridge reset has a gap,
so the readback case is checked by counts only.

4.4 Cut points
--------------

Two scenarios cut every command kind at its first word, in its middle and
before its last word, with the bridge and the core reset, while requests are
out and traffic runs between the cuts. A register write of ``DOMAIN_RESET``
is itself a command of the ordered host stream, so it cannot meet the words
of a work request or memory write. Those commands are cut by a stopped
``usb_clock`` and by the reset pin once the words before the cut have
reached the core. The groups that the host reads are cut by all four means,
because a write of ``DOMAIN_RESET`` sent behind the read is taken once the
engine has handed on the whole group, while the host has taken only the words
before the cut (cut point of 2.1). The cases and their outcomes are given
below.

===========================  =========================  ==========================================
Command and cut, in words    Reset                      Checked
===========================  =========================  ==========================================
work request (5), after      stopped ``usb_clock``,     the request never reaches the target
1, 3 and 4                   reset pin
memory write (258), after    stopped ``usb_clock``      after 1, the scratch area is unchanged;
1, 2, 130 and 257                                       otherwise the data words that arrived are
                                                        written and the rest of the 256 are zero
memory write (258), after    reset pin                  after 1 and 2, the scratch area is
1, 2, 130 and 257                                       unchanged; otherwise each beat is as before
                                                        or as sent, and no beat with a word that
                                                        did not arrive is written
memory read (2), after 1     stopped ``usb_clock``,     no memory data arrives
                             reset pin
memory read group (257),     ``DOMAIN_RESET`` bit 2,    exactly the words before the cut reach the
after 1, 129 and 256         stopped ``usb_clock``,     host, each with its data; the read is then
                             bit 3, reset pin           repeated whole
trace read group (1,025),    ``DOMAIN_RESET`` bit 2,    exactly the whole records before the cut
after 1, 513 and 1,024       stopped ``usb_clock``      reach the host (0, 128 and 255), and the
                                                        reads after the reset return exactly the
                                                        records after the group, none of kind 0
trace read group (1,025),    ``DOMAIN_RESET`` bit 3,    exactly the whole records before the cut
after 1, 513 and 1,024       reset pin                  reach the host, ``TRACE_STATUS`` reads 0
                                                        and a trace read returns zero records
===========================  =========================  ==========================================

Every cut also has the checks of its reset in 4.1 and 4.3: ``usb_reset_n``
falls once, reads wait in the first cycle after the reset, and after a core
reset ``CREDITS``, ``FREE_CONTEXTS`` and ``TRACE_STATUS`` read their reset
values.

4.5 PLL losses together and in a memory write
---------------------------------------------

The scenario ``pll_lock_loss_together`` loses the core and memory PLLs in the
same instant, 3.3 ns after an SDRAM edge, for 3 us with their clocks at 0.75
of their period, at 1.5 or stopped. One PLL relocks 3 us before the other,
in both orders. The cases and their checks are given below, with those of
3.7 throughout.

===========================  ====================================================================
Case                         Checked
===========================  ====================================================================
core relocks first           ``usb_reset_n`` falls once, reads sent when it rises show the memory
                             PLL unlocked and the SDRAM domain in reset, a memory read sent then
                             waits in the first SDRAM cycle after the memory PLL relocks; core,
                             bridge and SDRAM domains each leave reset once with an access
                             waiting
memory relocks first         ``usb_reset_n`` falls once; the core and bridge domains leave reset
                             once with an access waiting, the SDRAM domain once with none,
                             because the engine is still in reset
both orders                  no SDRAM cycle on an unlocked clock, CKE of each SDRAM falls once,
                             ``CLOCK_EVENTS`` and ``MEMORY_RESETS`` read 0 (the core reset clears
                             both, and an SDRAM reset that the core reset meets is part of the
                             core side's flush), host memory kept
core PLL lost in a 256-word  the loss comes once 4, 128 and 252 data words of the write have
memory write                 been taken by the engine; each beat of the scratch area is as before
                             or as sent, no beat with a word that was not taken is written, CKE
                             does not fall
===========================  ====================================================================

Traffic after the losses is captured and replayed.

5 Scenarios
===========

5.1 Continuous integration
--------------------------

The scenarios are selected with ``+scenario=NAME``. Each has a watchdog set
by ``+timeout_us`` (20 ms by default) and ends with ``TEST PASSED`` or
``TEST FAILED``. The scenarios of ``tests/top`` are listed below.

===================  ==============================================================================
Scenario             Traffic and checks
===================  ==============================================================================
``smoke``            64 KB of host memory, 320 requests of 64 to 1,500 bytes over 62 keys (6 of
                     them in one bucket) with 2% drops, NAKs and bad FCS on every port, a 3 us
                     ACK delay on port 1 and bridge stalls. Each receive domain is reset by a
                     stopped RXC, the transmit and SDRAM domains by ``DOMAIN_RESET`` and the
                     bridge domain by a stopped ``usb_clock``, every request is accounted for,
                     and the core domain is reset. A capture then covers 130 more requests, a
                     10 us in-band loss on port 2 and a burst to the six keys of one bucket, and
                     the trace is replayed.
``domain_resets``    the traffic of ``smoke`` without the ACK delay. The transmit, SDRAM and
                     bridge domains are reset through ``DOMAIN_RESET`` and the memory PLL loses
                     lock, then each receive domain is reset through ``DOMAIN_RESET``, then the
                     core through its pin and through ``DOMAIN_RESET``. Three captures are
                     replayed: the first group of resets, the receive resets (each port down
                     once with cause 1), and traffic after the core resets.
``domain_resets_``   56 keys and requests of 64 to 1,500 bytes, and of 1,024 to 4,096 bytes
``mid_command``      around the transmit reset, without drops, NAKs or bad FCS. Each reset meets
                     a command or queued frames as in 4.3. Two captures are replayed.
``domain_resets_``   56 keys and requests of 64 to 1,500 bytes in batches of eight while the
``cut_commands``     cuts of the work request, memory write and memory read commands of 4.4
                     run, 16 in all. Traffic after them is captured and replayed.
``domain_resets_``   the traffic of ``domain_resets_cut_commands`` while the memory read and
``cut_reads``        trace read groups of 4.4 are cut, 24 in all. Traffic after them is
                     captured and replayed.
``overfill``         the dispatcher is stopped and 2,088 requests are posted, so 40 find the
                     store full. ``ID``, ``CREDITS`` (0) and ``REJECTED`` (40) are read behind
                     them, rejections plus ``REJECTS_LOST`` must be 40, the 40 must be exactly
                     the last posts, and the rest complete with status 0 once the dispatcher runs.
``link_loss``        300 keys, 1,200 requests of 64 to 128 bytes, replies delayed 60 us, so the
                     pool is empty and about 880 descriptors are in use at each loss. One loss of
                     each kind of 2.3, one per port. The LINK record must name the detector
                     within 2 us, and the last MIGRATE, FREE or MOVE must follow within 100 us of
                     the loss. Frames held in the network at the loss are released after newer
                     requests to the same blocks have completed, and every held DATA frame must be
                     dropped as stale. ACKs of the old bindings sent to the port must be dropped
                     by the engine. Each capture is replayed. ``+losses`` and ``+queued`` change
                     the number of losses and requests.
``link_flap``        200 keys with one or two requests each, so contexts connect and halt all the
                     time, while each port enable bit is cleared for 1 us. Then every port is
                     disabled, 80 requests must wait, and port 0 returns 30 us before the others.
                     Both captures are replayed (case C5 of the protocol models).
``port_flap``        200 keys, 150 requests of 64 to 128 bytes per port. 40 us into the traffic
                     the enable bit of the port is cleared and set by two back-to-back register
                     writes, for ports 0 and 1 right after a capture is armed, so the fall lands
                     in its snapshot. Each capture must hold exactly one LINK down and one LINK
                     up of the port and is replayed, and the pool and descriptors must refill
                     after each port (specification, section 8).
``connect_lost``     every CONNECT of the first binding of one key is dropped (retry limit 2).
                     Its three requests must fail with status 2 and no other, the pool must
                     refill, and the next requests for the key must open a new binding and
                     complete with status 0 (case C1).
``halt_unanswered``  10 of 40 keys never answer HALT, retry limit 3 at 20 us. At least 40 HALT
                     frames go unanswered, every context must be back in the pool, and the 10
                     keys are used again.
``slow_host``        the host stops reading while 1,500 requests are posted and for up to 1 ms
                     after. Every request must reach its target meanwhile, and every completion
                     must arrive once after the pause.
``pll_lock_loss``    the traffic of ``domain_resets``. The memory PLL loses lock three times for
                     3 us in mid-traffic, with its clocks at 0.75 of their period, at 1.5 and
                     stopped, and relocks, each loss with the checks of an SDRAM reset and a host
                     memory read waiting in the first cycle after it. The core PLL then does the
                     same, each loss checked like a core reset with reads waiting at the core and
                     bridge releases, CKE unchanged and host memory kept. The memory losses and
                     traffic after the core losses are captured and replayed, and 3.7 applies
                     throughout. The scenario needs the RTL.
``pll_lock_loss_``   the traffic of ``domain_resets`` in batches of eight while both PLLs are
``together``         lost together four times and the core PLL three times in a memory write,
                     as in 4.5. Traffic after the losses is captured and replayed. The scenario
                     needs the RTL.
``bridge_read_``     three command streams sent whole with nothing awaited: two memory reads of
``stall``            1,024 words, a write of 1,024 words and a register read; two reads and 300
                     register writes; twelve reads of 256 words, ``CREDITS`` and 150 work
                     requests. Every command must be answered, and no word may stand still in
                     either direction for 50 us while a command is unanswered.
``bridge_trace_``    four rounds. Requests of 128 to 1,024 bytes are posted until 1,024 trace
``read``             records are unread, then a trace read of those 1,024 records is sent with
                     four memory writes of 1,024 words, 32 requests and a register read behind
                     it, and the written range is read back. Every command must be answered as
                     in ``bridge_read_stall``, every request must complete with status 0, and the
                     capture is read back whole and replayed.
``bridge_host_``     six rounds of two memory reads and two writes of 1,024 words and 64 requests
``stall``            of 256 to 1,024 bytes, with ``usb_txe_n`` held high for 20 to 150 us from 1
                     to 20 us after the round is sent. Each round reads the range written by the
                     one before. Every command must be answered as in ``bridge_read_stall``, and
                     every request must complete with status 0.
``rearm_trace_``     a capture is armed and its snapshot left unread, the capture is armed again
``read``             and a trace read of 256 records is the very next word. That group must hold
                     records of the new capture only, none of kind 0, and the records read since
                     the arm must equal ``TRACE_WRITTEN``. The capture is replayed.
``port_round_``      ports 1 to 3 down, key A kept at 12 outstanding requests of 4,096 bytes
``robin``            on port 0, then one request of 64 bytes for key B. B's first DATA must
                     start within 72 us of its CONNECT_ACK, behind at most one request of A.
``idle_time_``       idle time 50 us, twelve keys with one request of 2,100 bytes each. Every
``start``            HALT must start at least the idle time and at most the idle time plus 9 us
                     after the ACK that emptied its queue, or within 1 us of the frame ahead of
                     it on its port. Every RELEASE that the idle scan sends for an ACTIVE
                     context is also checked at the engine, where it must leave the context
                     pool at least the idle time, counted in core cycles at 50 to the
                     microsecond, after the retire that emptied the queue.
``idle_time_``       the check of ``idle_time_start`` with the context pool's walker port held,
``held``             first by captures armed again 0 to 4 us after each snapshot ends (idle time
                     50 us), then by walks while ports 2 and 3 lose in-band link and return and
                     twelve keys on ports 0 and 1 age (idle time 40 us), every loss migrating
                     contexts. The upper bound adds the time held after the idle time ran out,
                     taken from the pool. Every key must meet a hold between the start of its
                     last request and its HALT, and every request must complete with status 0.
                     The releases are also checked at the engine as in ``idle_time_start``,
                     and a context that a walk took for a binding with an empty queue is timed
                     from the cycle it left the free list.
``held_port_``       the request mix at 1 M/s over 4,096 keys, retry limit 2, with a capture
``snapshot``         armed again 2 to 20 us after each snapshot ends for 2.1 ms. No port may
                     drop a frame (``FRAMES_DROPPED``) and every request must complete with
                     status 0.
``held_port_``       ports 1 to 3 down, 279 keys bound on port 0 and a 280th holding the whole
``migration``        store behind a CONNECT that port 0 never answers. Port 1 returns and port
                     0 is lost, so the walk moves 2,048 requests while port 1 answers. No frame
                     may be dropped or resent, and every request must complete with status 0.
                     The capture is replayed.
``port_enable_``     one request of 4,096 bytes per round, and port 0's enable bit cleared 0.5,
``flush``            2, 4 and 6 us into its second DATA frame. The frame on the wire must end
                     with TX_ER within 1 us, and no frame may start on port 0 while the bit is
                     clear.
``core_reset_``      frames with odd and even counts on the four ports and one bad FCS on each,
``counters``         then a core reset by the core bit and one by the reset pin. Every MAC
                     counter must read 0 after each.
``core_reset_``      the core bit of ``DOMAIN_RESET`` written twelve times spread over one MDC
``mdc``              period, at least three of them in the first 160 ns of a high phase. The MDC
                     phase check of 3.9 applies, as in every scenario.
``rearm_``           a capture cleared 40, 70 and 100 words into its snapshot and armed again
``snapshot``         two words later, three times idle and three times under traffic. Each new
                     capture must begin with a whole snapshot of its own and is replayed.
``sdram_reset_``     20 pulses of ``DOMAIN_RESET`` bit 1, each behind a memory write of 1 KB,
``pins``             while work requests read payload, with the SDRAM clock moved against the
                     core clock by short memory PLL losses so that at least three pulses fall
                     in the input window. The SDRAM model's setup and hold check of 2.2 applies
                     and the 64 KB of host memory are read back.
``core_reset_``      26 host writes of ``MDIO_LEFT`` to PHY 0 or 1, registers 16 to 23, each cut
``mdio``             by the core bit of ``DOMAIN_RESET`` k x 460 ns after the PHY took its
                     opcode, k = 0 to 25, and three host reads and three BMSR polls cut in their
                     turnaround and data. A clause 22 decoder on each side takes every frame at
                     the pins as a PHY does. Each write must reach its PHY once and exactly as
                     written, no other write may reach any PHY, the station must not drive MDIO
                     from the second turnaround bit of a read to its end and must not change its
                     drive within 10 ns of an MDC rise, and after each reset a host read of a PHY
                     ID register must be answered and every port must come up. The scenario
                     needs the RTL.
``disarm_``          a loaded engine with a full bucket, and twelve captures armed with trigger
``snapshot``         source 0 and disarmed 0 to 2 words later, three of them while an earlier
                     capture's snapshot runs. ``TRACE_STATUS`` bit 18 must be set while the
                     requested snapshot runs and clear once its SNAP_END has been presented, and
                     the record counts must match the records kept before the disarm. A capture
                     armed afterwards is replayed, and every request must complete with status
                     0. The scenario needs the RTL.
``transmit_reset_``  four ports carry requests of 4,096, 2,000 and 300 bytes while 23 pulses of
``fcs``              ``DOMAIN_RESET`` bit 0 arrive 26 to 68 us apart, 22 of them placed from
                     44 ns before to 36 ns after the end of a DATA frame's FCS on the pins. A
                     monitor decodes TXD and TX_CTL on every port. The rise of each MAC
                     ``FRAMES_SENT`` must equal the frames that left its pins whole, at least
                     one pulse must cut a frame inside its FCS and one must land just after an
                     FCS, and every request must complete. The scenario needs the RTL.
``four_state``       Icarus, 24 requests over 8 keys with the unknown-output check of 3.4.
===================  ==============================================================================

Case C7 of the protocol models (a NAK duplicated after DATA is reordered) is
reproduced at unit level by ``tests/unit/packet_pipeline_nak.f``, because the
target model of this testbench never reorders frames.

5.2 Full-length runs
--------------------

The scenarios of ``tests/full`` are listed below. The figures they must reach
are those of the customer's acceptance counts and of the architecture's
budget. Every request of these scenarios is 128 bytes or a 4 KB write.

======================  ===========================================================================
Scenario                Traffic and checks
======================  ===========================================================================
``line_rate``           4 KB requests over 32 keys. The payload rate of each port over 2 ms after
                        0.5 ms of warm-up must reach 111 MB/s (95% of the 117 MB/s of the frame
                        format).
``request_rate``        128-byte requests at 1 M/s over 4,096 keys. The completion rate over 1 ms
                        must reach 0.95 M/s. Then 1,024 requests to 16 keys of one bucket go on top,
                        and their lookups must run at 10 M/s or more, measured from the trace.
``sdram_efficiency``    the traffic of ``line_rate``. ``SDRAM_A_BUSY``, ``SDRAM_A_DATA`` and the
                        same counters of SDRAM B are read before and after a 2 ms window. Data over
                        busy cycles must reach 62.5%, and each data count must agree with the
                        beats seen by the SDRAM model within 1%. With ``+saturate`` the host also
                        reads host memory over the bridge in 4 KB reads, the need is 70%, and the
                        two SDRAMs together must carry 560 MB/s.
``bucket_bursts``       1 M/s of 128-byte requests over 4,096 keys, with four bursts of 1,024
                        requests on top, one at a time: 16 keys of bucket 0x2AA twice, 16 keys of
                        bucket 0x0F0, and 4 keys of bucket 0x155. Each burst's lookups must run at
                        10 M/s or more and the burst must drain within 10 ms, and the background
                        must keep 0.95 M/s. Each burst is captured whole in one capture that is
                        replayed (5.3).
``link_loss_full``      the store is filled with 2,048 requests over N + 44 keys (300 at 256
                        contexts) while every reply is held for 800 us, so at the loss the store is
                        full, every context is bound and no request has completed. ``+loss_case`` selects ``kinds`` (one loss of each
                        kind of 2.3, four runs), ``sequence`` (port 1, then port 3 5 us later),
                        ``all_ports`` (every port, port 0 back after 20 us) or ``snapshot`` (port 2
                        lost 4 us into the snapshot of a capture). Each capture is checked as in 3.6
                        and replayed, then the ports return and every request must complete.
``link_loss``           20 losses with 1,900 requests queued (``+losses=20 +queued=1900``) over
                        N + 44 keys, the pool empty at each.
``link_loss_worst``     ports 1 to 3 are down while 2,048 requests go in turn to exactly N keys with
                        every reply held for 800 us, so every context binds on port 0 and every
                        descriptor sits in a context queue. Port 1 returns, port 0 is lost with its
                        RXC stopped, and every context and request moves to port 1. The capture is
                        checked as in 3.6, the snapshot must show N contexts bound on port 0, and
                        the last MIGRATE or MOVE must follow the loss within 100 us.
``link_loss_worst_``    as ``link_loss_worst``, but N - 1 keys first take one request each, which
``context``             completes at once, and their contexts stay bound with empty queues under an
                        idle time of 3 ms. The last key then takes all 2,048 requests with every
                        reply held, so its context, the last one walked, holds the whole store.
                        The snapshot must show N contexts on port 0, one queue of 2,048 and no
                        other request, and the capture is checked as in 3.6.
``halt_storm``          one 128-byte request to each of N keys with an idle time of 200 us. The pool
                        must be empty before the first context can go idle, every context must then
                        be released within one idle time of the first release, send HALT and be
                        freed on its HALT_ACK, and the pool must refill. The completions, and so the
                        releases, spread over about 160 us because each port sends its CONNECT and
                        DATA frames one after another.
                        The capture holds exactly N BIND, N RELEASE and N FREE records and is
                        replayed to its end (``--complete``).
======================  ===========================================================================

N is the context count of the image, read from ``CONFIGURATION``.

5.3 Bucket bursts
-----------------

Each burst is captured whole, in one capture with the mask of 3.3 that is
armed 20 us before the first post and disarmed once every request of the
burst has completed. The capture is read back while it runs. A trace read of
256 records is sent as soon as the header of the previous trace data group
arrives, so the next read already waits in the command stream when a group
ends, and the testbench waits 1 us after a group that carries no record.
The buffer is a ring, so the capture never fills while the readback keeps up
on average. A 16-key burst with its background writes about 28,500 records
while it drains, seven times the ring.

After the disarm the rest is read, and the capture must have lost no record,
must not have filled, and must have returned exactly ``TRACE_WRITTEN``
records. The file ``bucket_burst_B.txt`` is replayed from its snapshot by
the reference model. The capture must hold the COMPLETE record of every one
of the 1,024 burst tags, and its cycle stamps must cover every cycle from the
first post to the drain, the cycle in which the testbench has seen the last
completion of the burst. ``TRACE_PEAK`` is reported against the 4,096
records of the ring.

The readback sends a group at one word a cycle, but the host interface takes
commands in order and one at a time. The work requests and doorbells that
the background posts while a group is sent wait behind the next trace read
until the group ends, and each takes about 12 cycles of the host interface.
At 1 M requests a second that is about a quarter of its cycles, so full
groups of 256 records are 27 us apart (9.5 records a microsecond) against
about 6.5 written. The ring holds the peak of the lookups and the snapshot,
at most 2,649 records in the 4-key burst (``runs/trace_bursts.md``).

The lookup rate is taken from the first to the last lookup of the burst keys
(BIND, HIT and WAIT records without the retry bit), and every burst is judged
against 10 M/s on its own. The rate depends on whether the burst keys fit in
the four ways of their bucket.

With 16 keys, the first four distinct keys bind the four ways. The fifth
misses with every way valid and starts the bucket's wait list (WAIT reason
1), and every later lookup of the bucket joins that list (WAIT reason 0)
whatever its key, by rule 1 of the lookup. A WAIT pushes no queue command, so
the pipeline commits the dispatcher's one released request a cycle, apart
from the cycles taken by context events and releases of the background, which
have priority. The requests then leave the list by RETRY, at most one every
three cycles, and a head whose key holds no way waits until a way is released
after the idle time and a HALT round trip. That wait sets the drain time of
several milliseconds, not the lookup rate.

With 4 keys, each key binds once and every later lookup hits (rule 2), so
every commit pushes an ENQUEUE command into the eight-entry queue command
FIFO. The request queues serve one source at most every other cycle (request
queue specification, section 4.1). The command port picked in cycle t is in
the modify stage in cycle t+1, where it is not eligible, and its next command
is picked in cycle t+2 at the earliest, so ENQUEUE commands leave at one per
two cycles. The issue stage of the hash pipeline takes an operation only
while the command FIFO level plus the operations in the four stages behind
issue is at most six, so once the FIFO has filled, a lookup issues only when
an ENQUEUE leaves. The lookups therefore run at 25 M/s at most, and slower
where a port's SEND_NEXT or RETIRE takes the turn of the round robin ahead of
the command port. In the release 1.0 run the 1,023 gaps between successive
lookups of the fourth burst were 1 cycle in 13 cases while the FIFO filled, 2
cycles in 924, 3 in 51, 4 in 31 and 5 to 7 in 4, 2,163 cycles in all
(23.7 M/s). In full-length run 3, at 280 contexts, they were 1 cycle in 12
cases, 2 in 889, 3 in 88, 4 in 32 and 5 in 2, 2,193 cycles in all
(23.3 M/s). No wait list forms, because the four keys fit in the four ways.
The burst is limited by the enqueue rate of the queues, not by the hash
pipeline, and drains in about half the time of a 16-key burst.

6 Running
=========

6.1 Commands
------------

Each manifest is run by ``python3 tests/run_tests.py FILE``, which compiles
the sources with Verilator (``--main --exe --timing``, then its makefile)
or Icarus and runs the checks of the manifest. Verilator cannot split a
process with delays, so each initial process of the testbench becomes one
C++ function; a generated file above 2 MB holds such processes and is built
at ``-O0``, the rest at ``-Os``. The top-level build took 10.5 min alone
with every file at ``-Os`` and 3.8 min so, with the smoke and domain reset
scenarios running as fast. ``make test-top`` runs every manifest of
``tests/top`` and ``make full`` those of ``tests/full``. A scenario can also
be run from a build of the smoke manifest with another ``+scenario``. The
model self-tests take ``+bad`` (bridge and PHY) or ``+bad=N`` (SDRAM, N from
1 to 4) to plant a fault that their checks must report.

6.2 Accesses inside the design and the NETLIST mode
---------------------------------------------------

Apart from the pins, the testbench reads the following inside ``dci_top``:
the bridge pad enables for the bus probe of 2.1, the ports of every crossing
FIFO for 3.5, the domain resets and the waiting accesses for 4.2, the MAC
receive resets and receive crossings for the receive resets, the engine's
core clock and reset to check the cycle count that is rebuilt from MDC, the
memory PLL lock, which is forced low, and the unlock controls of both PLL
models (``unlock`` and ``unlock_stretch``). The engine stamps its records with
the core cycles since its reset, and the testbench rebuilds that count from
MDC, which is the core clock divided by 22 and first rises at cycle 11, so
every bound measured from a trace stamp is set against testbench events.

With ``NETLIST`` defined, every one of these accesses is left out, so the
testbench can drive a synthesized netlist. The PHY reset time is then the
netlist's own (it must be synthesized with ``PHY_RESET_US`` of 20), the bus
probe relies on the four-state contention check of the bridge model, the
receive release is taken from ``CLOCK_STATUS`` instead of the first RXC cycle,
and the memory PLL lock loss, the crossing checks and the first-cycle probes
are not run. ``flow/netlist_smoke.sh`` runs the smoke scenario this way on
the netlist that ``synth_ecp5`` writes, in Verilator, with the Yosys models
of the logic cells and the project's own models of the block RAM, I/O,
delay, DDR and PLL cells in ``tests/sim_models/ecp5``. Before the long run it
checks the block RAM model against its RTL in the three shapes of the design
(``tests/netlist/memory_shapes.f``), and the DDR, PLL and pad models against
the timing that the design relies on (``tests/netlist/*cell*.f``, which
``make test-cells`` also runs in CI). The delay model has no test of its own.

7 Results
=========

The manifests were run with ``tests/run_tests.py`` on the RTL of commit
9784182, ``tests/top`` with four jobs and ``tests/full`` with six. Wall time
is that of the simulation alone. The Verilator build of the testbench takes
about 5 minutes on four threads and is shared by every manifest with the same
sources, and ``make test-top`` took 347 s in all. A listed miss fails on a
fault of the RTL and carries its cause in its ``known-issue`` line.

===========================================  =========  =========  ======  ===============================
Manifest                                     Simulator  Simulated  Wall    Result
===========================================  =========  =========  ======  ===============================
``tests/top/top_smoke.f``                    Verilator  3 ms       45 s    listed miss, bridge reset twice
``tests/top/top_domain_resets.f``            Verilator  4 ms       83 s    pass, 3 traces replay
``tests/top/top_pll_lock_loss.f``            Verilator  3.5 ms     58 s    pass, 2 traces replay
``tests/top/top_overfill.f``                 Verilator  2 ms       33 s    pass
``tests/top/top_link_loss.f``                Verilator  6 ms       108 s   pass, 4 traces replay
``tests/top/top_link_flap.f``                Verilator  2 ms       30 s    pass, 2 traces replay
``tests/top/top_port_flap.f``                Verilator  2 ms       34 s    pass, 4 traces replay
``tests/top/top_connect_lost.f``             Verilator  0.6 ms     15 s    pass
``tests/top/top_halt_unanswered.f``          Verilator  0.9 ms     21 s    pass
``tests/top/top_slow_host.f``                Verilator  1 ms       31 s    pass
``tests/top/top_four_state.f``               Icarus     0.36 ms    122 s   pass, no unknown output
``tests/top/top_*_model.f``                  Icarus     \-         36 s    pass
``tests/full/top_line_rate.f``               Verilator  9 ms       150 s   pass
``tests/full/top_request_rate.f``            Verilator  7 ms       125 s   pass
``tests/full/top_sdram_efficiency.f``        Verilator  9 ms       151 s   pass
``tests/full/top_sdram_saturation.f``        Verilator  9 ms       152 s   pass
``tests/full/top_bucket_bursts.f``           Verilator  19 ms      309 s   pass
``tests/full/top_link_loss_full.f``          Verilator  15 ms      248 s   pass, 4 traces replay
``tests/full/top_link_loss_all_ports.f``     Verilator  6 ms       101 s   pass, trace replays
``tests/full/top_link_loss_sequence.f``      Verilator  9 ms       138 s   listed miss, engine deadlock
``tests/full/top_link_loss_snapshot.f``      Verilator  7 ms       116 s   listed miss, 24 contexts lost
``tests/full/top_link_loss_long.f``          Verilator  34 ms      526 s   pass, 20 traces replay
===========================================  =========  =========  ======  ===============================

The row of ``tests/top/top_pll_lock_loss.f`` comes from the later run of
``runs/pll_lock_loss.md``, and that of ``tests/top/top_port_flap.f`` from the
run of ``runs/port_flap.md``.

The measured figures are the following. The run records
``runs/full_length_run2.md`` and ``runs/domain_resets.md`` give the figures
of each case.

====================================================  ======================  ================
Figure                                                Measured                Target
====================================================  ======================  ================
payload per port, 4 KB writes                         115.7 to 116.2 MB/s     111 MB/s
SDRAM data over busy cycles, line rate                97.6% each              62.5%
SDRAM data share, line rate                           57.9% each              \-
SDRAM under saturation, both                          573.3 MB/s, 95.8% and   560 MB/s, 70%
                                                      96.0% of busy cycles
completions, 128 bytes at 1 M/s, 4,096 keys           0.999 M/s               0.95 M/s
lookups of a 1,024 burst to one bucket (16 keys)      49.3 to 49.4 M/s        10 M/s
lookups of a 1,024 burst to one bucket (4 keys)       23.4 M/s                10 M/s
drain of a 1,024 burst with the background            2,174 to 4,435 us       10 ms (testbench)
loss to LINK record, store full                       0.12 to 1.24 us         2 us
loss to last MIGRATE or MOVE, store full              12.34 to 12.68 us       100 us
loss to last MOVE, long run of 20 losses              8.26 to 10.42 us        100 us
receive crossing open after a receive reset           152 to 160 ns           240 ns
====================================================  ======================  ================

Full-length run 3 ran every manifest of ``tests/full`` and the four-state
run at 280 contexts on three jobs, and every one passed
(``runs/full_length_run3.md``). Its figures are given below.

====================================================  ======================  ================
Figure                                                Measured                Target
====================================================  ======================  ================
payload per port, 4 KB writes                         115.7 to 116.7 MB/s     111 MB/s
SDRAM data over busy cycles, line rate                96.4% each              62.5%
SDRAM under saturation, both                          573.5 MB/s, 95.6% and   560 MB/s, 70%
                                                      95.7% of busy cycles
completions, 128 bytes at 1 M/s, 4,096 keys           1.000 M/s               0.95 M/s
lookups of a 1,024 burst to one bucket (16 keys)      49.3 to 49.4 M/s        10 M/s
lookups of a 1,024 burst to one bucket (4 keys)       23.3 M/s                10 M/s
drain of a 1,024 burst with the background            2,380 to 5,053 us       10 ms (testbench)
loss to LINK record, store full                       0.12 to 1.34 us         2 us
loss to last MIGRATE or MOVE, store full              12.30 to 13.20 us       100 us
loss to last MOVE, every context on the lost port     52.90 us                100 us
loss to last MOVE, long run of 20 losses              9.14 to 10.46 us        100 us
halt storm, releases of all 280 contexts              within 157.78 us        one idle time,
                                                                              200 us
====================================================  ======================  ================

Those bounds took each MOVE at its stamp. The link-loss manifests were run
again with MOVE records taken at their presentation cycle (3.6), together
with ``link_loss_worst_context`` (``runs/link_loss_worst_context.md``). The
figures of that run are given below. No capture lost a record in any
group.

====================================================  ======================  ================
Figure                                                Measured                Target
====================================================  ======================  ================
loss to last MOVE presented, store full               12.44 to 13.36 us       100 us
loss to last MOVE presented, every context on the     53.06 us                100 us
lost port
loss to last MOVE presented, one context holding      68.58 us                100 us
the whole store
loss to last MOVE presented, long run of 20 losses    at most 11.04 us        100 us
records lost, any group, any link-loss capture        0                       0 of LINK,
                                                                              MIGRATE, MOVE
====================================================  ======================  ================

The checks below were seen to fail on a bad input.

==========================================  =====================================================
Check                                       Bad input
==========================================  =====================================================
bridge strobe order                         self-test ``+bad``, write strobe one edge early
SDRAM tRCD, tWR, cut burst, refresh         self-test ``+bad=1`` to ``+bad=4``
rules, activate of an active bank
SDRAM tRAS maximum and refresh gap          SDRAM domain reset before the host memory
                                            specification declared memory undefined
PHY payload, order, gap and preamble        self-test ``+bad=1`` to ``+bad=4``
FCS of frames from the FPGA                 frames cut by the core reset, now counted as aborted
payload at the target                       filler beats of an SDRAM reset sent as payload
delivery while the host pauses              bridge that stopped reading while the host paused
pool full again                             CONNECT that failed at the retry limit, a HALT
                                            overtaken by a newer binding of its key, and the
                                            contexts lost in the snapshot case
host memory readback                        memory PLL model with a delay past half a period,
                                            which Verilator turned into the inverted phase
LINK cause, old replies, trace count,       errors of the testbench itself while it was written
request drain
unknown control output                      copy forcing ``usb_reset_n`` unknown for 100 ns
``REJECTED``                                copy expecting 41 rejections
unanswered HALT count                       copy with no silent target
trace replay                                trace with one context bit flipped
crossings in reset (3.5)                    crossing FIFOs of commits 4ab754d and c5c5220
domain left reset once (4.2)                the bridge clock returning after a stop, and an SDRAM
                                            reset checked before it ended
access in the first cycle (4.2)             a transmit reset with no request out, and core reads
                                            sent 2 us after ``usb_reset_n`` rose
receive crossing open within 240 ns         a copy allowing 100 ns
contexts left on a lost port (3.6)          the deadlock of the sequence case
memory crossing ends between edges (3.7)    the SDRAM ends on a core PLL loss, before the fix
                                            of review finding K2, and the core ends under a
                                            copy gating their close with the memory PLL lock
SDRAM cycles on an unlocked clock (3.7)     a memory PLL loss with a fast clock, before the fix
                                            of review finding K2
window replay (5.3)                         a window with one context bit of an ENQUEUE
                                            flipped, an empty and a missing list, and two
                                            overlapping windows
migration records lost (3.3)                copy forcing the full flag of the queue FIFO of the
                                            trace unit high for 2 us during a MOVE walk
last MOVE at its presentation (3.6)         copy taking each MOVE at its stamp
core bit of ``DOMAIN_RESET`` (4.1, 4.3)     the RTL before the bit
crossings closed ahead of a core reset      a copy with a core lead of 2 cycles in place of 8
(3.5)
group cut at its cut point (4.4)            a capture too short for 256 records, so the
                                            trace group header did not match the cut point
SDRAM setup and hold at a fall of CKE       the RTL before the SDRAM pins were parked ahead of
(2.2)                                       a planned reset, in ``sdram_reset_pins``
MDC phases (3.9)                            the RTL before MDC kept its high phase through a
                                            core reset, in ``core_reset_mdc`` and
                                            ``core_reset_counters``
scenarios of 5.1 from                       the RTL of release 1.2, each failing on its own
``bridge_read_stall`` to                    fault (``runs/rtl_defects_1_2.md``)
``sdram_reset_pins``
bridge stop in ``bridge_trace_read`` and    the RTL of release 1.2, which stops in every round
``bridge_host_stall``                       of both, at 7.0 and at 4.0 ns
HALT after the idle time with the walker    the RTL of release 1.2 in ``idle_time_held``, 8 of
port held (5.1)                             12 HALT frames early under snapshots and 5 of 12
                                            under walks
RELEASE after the idle time at the engine   the context pool of 2481058, before the strict
(5.1)                                       idle comparison, 1 of 12 releases early in
                                            ``idle_time_start`` (49.90 us) and 4 of 36 under
                                            walks in ``idle_time_held`` (39.30 to 39.86 us),
                                            while every HALT on the wire came after the idle
                                            time
trace group cut after its header (4.4)      a copy whose upstream framer never discards the
                                            rest of a cut group
MDIO frames cut by a core reset, in          the RTL of release 1.2.2: 0 of 26 writes taken as
``core_reset_mdio``                         written, 38 other frames, 4 drive changes at an MDC
                                            rise and 8,954 cycles driven in a read's data
``TRACE_STATUS`` bit 18, in                 the RTL of release 1.2.2, bit 18 set 254 to 815
``disarm_snapshot``                         cycles after the requested SNAP_END in 10 of 12
                                            trials
MAC ``FRAMES_SENT`` against the pins, in    the RTL of release 1.2.2, 3 frames too many on
``transmit_reset_fcs``                      each of ports 0 and 1, one for each frame cut
                                            inside its FCS
==========================================  =====================================================

8 Limits
========

The testbench leaves the following out.

* The SDRAM figures are assumed, and no pad or board delay is modelled except
  the pin delays of the read data in 2.2.
* The bridge timing budget is not checked by simulation. The model keeps
  the documented edges and windows but cannot see setup or hold at the pins.
* RGMII timing at the pins is not checked beyond the 2 ns data offset of the
  PHY model.
* The PHY reset time is shortened, and the PHY comes up 2 us after its reset
  instead of after autonegotiation.
* The clock offsets are fixed for a run. No clock wanders within a run.
* A PLL model drops its lock in the instant its clocks go wrong, and its
  clocks are nominal again from the moment the testbench ends the loss. A
  real PLL can run off frequency for a while before its lock detector falls.
* Only the memory crossing ends are watched for closes between clock edges.
* A write of ``DOMAIN_RESET`` cannot cut the words of a work request or a
  memory write, so those are cut only by a stopped ``usb_clock`` and the
  reset pin (4.4). A trace read cut by a bridge reset is checked by counts
  and not replayed.
* The core and memory PLLs are lost together only in one time step, and never
  a few core cycles apart (4.5).
* Frames lost in the transmit FIFOs by a transmit reset are not counted, only
  shown to be resent.
* Case C2 of the protocol models (reordered and duplicated frames) is not
  reproduced, because the target model never reorders frames.
* Frames held in the network and released later are checked only at the
  target side, where the binding number drops them. The stale ACKs sent to the
  engine are checked only through ``FRAMES_DROPPED``.
* The burst capture of ``request_rate`` holds the binding class only and is
  used for the lookup rate, not replayed. The bursts of ``bucket_bursts`` are
  captured and replayed whole (5.3).
* The saturation case is limited by the host path over the bridge, so the
  controllers are busy on about 75% of their cycles and the figure is a lower
  bound of what the SDRAMs can carry.
* Not yet seen to fail on a bad input: the bridge contention probe and the
  byte-enable and unknown-data checks, SDRAM tRP, tRC, tRRD, tRFC, tMRD and
  power-up wait, the frame header, binding and remote-overwrite
  checks of the targets, a second completion of a tag, the 2 us and
  100 us bounds of the link-loss scenarios, the comparison of the lost
  records by group with ``TRACE_LOST``, the command words counted at the
  command crossing (4.4), and CKE falling once, the SDRAM release without an
  access and ``CLOCK_EVENTS`` and ``MEMORY_RESETS`` at 0 after both PLLs
  are lost (4.5).
