4.1 Address map
---------------

The register space is split between the engine and the shell as shown
below. An engine address that is not listed reads as zero and ignores
writes. A register command with an address above 0x01FF returns an error
word (see 4.8).

=================  =======  ======================================================
Address            Owner    Contents
=================  =======  ======================================================
0x0000 to 0x000E   engine   identity, control, configuration and engine status
0x0010 to 0x0015   engine   trace capture (4.5)
0x0020 to 0x005F   engine   per-port counters, 16 words per port (4.4)
0x0100 to 0x013F   shell    link monitor and MAC counters (shell specification)
0x0140 to 0x015F   shell    memory subsystem (memory specification)
0x0180 to 0x018F   shell    clock and reset status (4.6)
=================  =======  ======================================================

The access types used in the tables are the following.

======  ========================================================================
Type    Behaviour
======  ========================================================================
RO      read only, writes are ignored
RW      read and write
RC      read only, a write of any value clears the register to zero
P       write only, a 1 in the bit gives a one-cycle pulse, the bit reads as 0
W1C     a bit set by hardware stays set until the host writes 1 to it
W1S     a write of 1 to a bit starts the action of that bit, a write of 0 has no effect
======  ========================================================================

4.2 Engine control and configuration
------------------------------------

The engine registers below hold identity, control and the transport
settings. Reset values apply after the core reset.

=======  =======================  ====  ===========  ===========================================================
Address  Name                     Type  Reset        Fields
=======  =======================  ====  ===========  ===========================================================
0x0000   ``ID``                   RO    0x0DC10001   [31:16] design code 0x0DC1, [15:0] revision 0x0001
0x0001   ``CONFIGURATION``        RO    0x08000118   [31:16] descriptor count (2,048), [15:0] context count (280)
0x0002   ``CONTROL``              RW    0x000000F1   [0] engine enable, [7:4] port enable, one bit per port
0x0005   ``IDLE_TIME``            RW    0x0000000A   [15:0] idle time in microseconds
0x0006   ``RETRANSMIT_TIME``      RW    0x00000064   [15:0] retransmit time in microseconds
0x0007   ``RETRY_LIMIT``          RW    0x00000004   [7:0] resends without progress before a request fails
0x0008   ``DESTINATION_PREFIX``   RW    0x02000001   [31:0] first four bytes of every destination MAC address
0x0009   ``SOURCE_HIGH``          RW    0x00000200   [15:0] source MAC address bits [47:32]
0x000A   ``SOURCE_LOW``           RW    0x00000000   [31:0] source MAC address bits [31:0]
=======  =======================  ====  ===========  ===========================================================

The engine enable bit runs the dispatcher. While it is clear, posted
requests and doorbells are still accepted, but no released request enters
the hash pipeline, and ports keep sending what is already queued. A port is
live only while its port enable bit is set and its link is up (specification,
section 4.7), so clearing an enable bit has the effect of a link loss on that
port, even when the next write sets it again. The configuration register
follows the context count parameter. The image holds 280 contexts, and the
legal 256-context build reads 0x08000100. Testbenches take the count from
this register, and ``FREE_CONTEXTS`` reads the same value after reset.

A new idle time applies at once to every bound context, idle or not,
because the idle scan compares the idle age of each context with the
register at every visit (specification, section 4.6). A new retransmit time applies to the next
timer started, and a new retry limit to the next resend counted, after the
write. A new MAC address applies to the next frame started.

``RETRANSMIT_TIME`` must be at least 109 us, or 118 us while host memory
commands run, plus the time that the target takes to answer a frame (packet
pipeline specification, section 5.8). A shorter time can send a frame that
is only late a second time and fail its requests at the retry limit although
no frame was lost. The reset value of 100 us lies below this bound.

4.3 Engine status
-----------------

The status registers below are read only and show live values.

=======  ======================  ====  ================================================================
Address  Name                    Type  Fields
=======  ======================  ====  ================================================================
0x0003   ``STATUS``              RO    [3:0] port up as reported by the link monitor, [7:4] port live
0x0004   ``CREDITS``             RO    [11:0] free descriptors
0x000D   ``FREE_CONTEXTS``       RO    [9:0] contexts in the free FIFO
0x000E   ``WAITING_REQUESTS``    RO    [11:0] requests held in bucket wait lists
=======  ======================  ====  ================================================================

PLL lock and SDRAM ready belong to the shell and are read in the clock and
reset status at 0x0180. The credit count falls when a work request is stored
and rises when the completion of a request has been accepted for the
upstream stream, so a host that keeps its posted requests within the credit
count is never rejected.

4.4 Engine counters
-------------------

Every counter is 32 bits wide, wraps modulo 2^32 and is cleared by the core
reset. The request counters are listed below.

=======  ========================  ====  ==============================================================
Address  Name                      Type  Counts
=======  ========================  ====  ==============================================================
0x000B   ``REJECTED``              RC    work requests rejected because the credit count was zero
0x000C   ``REJECTS_LOST``          RC    rejections whose completion could not be queued (see 4.8)
=======  ========================  ====  ==============================================================

Each port p has five counters at 0x0020 + 16p, given below by offset.

======  ======================  ====  ===============================================================
Offset  Name                    Type  Counts
======  ======================  ====  ===============================================================
0x0     ``FRAMES_SENT``         RC    frames handed to the MAC, resends included
0x1     ``FRAMES_RECEIVED``     RC    frames delivered by the MAC, accepted or not
0x2     ``FRAMES_DROPPED``      RC    received frames not accepted (binding mismatch, bad frame)
0x3     ``RETRANSMISSIONS``     RC    frames sent with the resent flag
0x4     ``LINK_LOSSES``         RC    falls of the port's link up state
======  ======================  ====  ===============================================================

A write to a counter clears it whatever the data. When an event that a
counter counts occurs in the cycle in which the clear is applied (4.7), the
clear comes first and the event is counted, so the counter reads 1.
``REJECTED`` and ``REJECTS_LOST`` change only while the command decoder
handles a work request, so a clear of either never meets its own event.

4.5 Trace capture
-----------------

The trace registers below arm the capture and report its progress.

=======  ======================  ====  ===========  ==========================================================
Address  Name                    Type  Reset        Fields
=======  ======================  ====  ===========  ==========================================================
0x0010   ``TRACE_CONTROL``       mix   0x003F0000   [0] arm (RW), [1] force trigger (P), [5:4] trigger source
                                                    (RW), [21:16] class mask (RW)
0x0011   ``TRACE_TRIGGER_KIND``  RW    0x0000000C   [4:0] record kind that fires a kind trigger
0x0012   ``TRACE_STATUS``        RO    0x00000000   [12:0] records written and not yet read, [16] triggered,
                                                    [17] full, [18] snapshot in progress
0x0013   ``TRACE_LOST``          RO    0x00000000   [31:0] records not written since the capture was armed
0x0014   ``TRACE_WRITTEN``       RO    0x00000000   [31:0] records written since the capture was armed, modulo
                                                    2^32
0x0015   ``TRACE_PEAK``          RO    0x00000000   [12:0] most records written and not yet read at once since
                                                    the capture was armed
=======  ======================  ====  ===========  ==========================================================

The trigger source selects what starts the capture once it is armed. Its
value is also written in the TRIGGER record.

=====  ===========================================================================
Value  Trigger
=====  ===========================================================================
0      immediately on arming
1      only the force trigger bit
2      the first record of the kind in ``TRACE_TRIGGER_KIND``, whether or not its class is captured
3      the external trigger input, which ``dci_top`` ties low
=====  ===========================================================================

The force trigger bit fires the capture under every source. The class mask
selects the records that are captured after the trigger. Snapshot, LOST and
TRIGGER records are always captured.

===  ===============================  ====================
Bit  Class                            Record kinds
===  ===============================  ====================
16   binding                          0x01 to 0x07
17   queue                            0x08 to 0x0A
18   rejection                        0x0B
19   link                             0x0C
20   transmit header                  0x0D
21   receive header                   0x0E
===  ===============================  ====================

Setting the arm bit while it is clear empties the buffer, clears the
trigger, full and lost state and the counts, and starts a new capture.
Clearing it stops the capture, and the records already written stay
readable. Hardware never writes the arm bit, so a full buffer leaves it set
with the full bit set.
A write with the force trigger bit set while the capture is not armed has
no effect.

A trace read (opcode 0x7) with record count R returns the oldest records not
yet read since arming, at most R of them, and the header of the trace data
group gives the number actually returned, which can be zero. Records can be
read while the capture is running. A trace read waits until a write of
``TRACE_CONTROL`` ahead of it in the command stream has reached the capture,
so a read right behind an arm returns records of the new capture only.

The buffer is a ring of 4,096 records, and a record that has been read frees
its place. The capture therefore runs on for as long as the host keeps fewer
than 4,096 records unread. It fills, and sets the full bit, only when 4,096
records are written and not yet read, so a capture that is not read while it
runs holds exactly 4,096 records, as a plain buffer would. The readback
sends one word a cycle, 12.5 records a microsecond, while no other upstream
group waits. A host that sends its next trace read as soon as the header of
the previous group arrives keeps the readback busy whenever records are
unread. ``TRACE_WRITTEN`` equals the number of records read once a disarmed
capture has been read to its end, and ``TRACE_PEAK`` shows how close the
ring came to filling.

4.6 Shell registers
-------------------

The link monitor, MAC and memory subsystem registers are listed in their own
documents at the addresses of 4.1. The clock and reset status registers of
the top level are listed below. Bits from other clock domains pass a
two-flop synchronizer, so they lag their source by up to three core cycles.

=======  =====================  ====  ===========================================================================
Address  Name                   Type  Fields
=======  =====================  ====  ===========================================================================
0x0180   ``CLOCK_STATUS``       RO    [0] core PLL locked, [1] memory PLL locked, [2] bridge clock passed by
                                      its watchdog, [7:4] receive clock good and its domain released, per port
0x0181   ``RESET_STATUS``       RO    [0] transmit domain in reset, [1] SDRAM domain in reset,
                                      [2] bridge crossings closed, [7:4] receive domain held in reset, per port
0x0182   ``CLOCK_EVENTS``       W1C   [1] memory PLL lost lock, [2] bridge clock went bad,
                                      [7:4] receive clock went bad per port
0x0183   ``DOMAIN_RESET``       W1S   [0] transmit, [1] SDRAM, [2] bridge, [3] core, [7:4] receive per port: a
                                      write of 1 starts a 1.28 us reset pulse on that domain; a read shows the
                                      pulses running, and bit 3 reads as 0
=======  =====================  ====  ===========================================================================

A ``CLOCK_EVENTS`` bit is set on the fall of the matching ``CLOCK_STATUS``
bit. When a fall and a host write of 1 to the same bit meet in one cycle,
the set wins and the bit stays 1. The core PLL has no event bit, because a
loss of its lock resets the core domain and the register with it.

Bit 2 of ``CLOCK_STATUS`` is the verdict of the bridge clock watchdog alone,
as are bit 2 of ``CLOCK_EVENTS`` and ``BRIDGE_WATCHDOG_TRIPS``. The reset
plan also needs the bridge PLL locked for a good bridge clock (top-level
specification, section 2.2), so a loss of bridge PLL lock whose output runs
on resets the bridge but shows in none of them, only in bit 2 of
``RESET_STATUS`` while the reset lasts.

The core bit of ``DOMAIN_RESET`` resets the core domain as the reset pin does
(top-level specification, reset plan), and the bridge chip is reset with it.
Its pulse runs in the reset control block, which the core reset does not
reset, and the core reset outlasts it, so the bit is never seen set. The core
reset clears every other pulse, those written together with the core bit
included. A register write that sets the core bit or the bridge bit is the
last command taken before the reset, and every host word behind it is lost.

4.7 Register bus timing
-----------------------

An engine register write is applied in the cycle after its data word is
accepted from the command stream, and the new value is seen from the cycle
after that. A register read returns the value that the register holds in the
cycle after its header is accepted, so a counter read includes every event
before that cycle. The register data group is queued behind every upstream
group already queued.

4.8 Command errors and rejections
---------------------------------

A command with a bad header or field returns the error word of the host word
stream with one of the causes below. The rest of the command is consumed as
its header defines and has no other effect. A work request or memory command
is checked only after its last fixed word has arrived.

=====  ===================================================================================
Cause  Meaning
=====  ===================================================================================
0x01   unknown opcode (0x8 to 0xF)
0x02   register address above 0x01FF
0x03   memory command with an address that is not a multiple of 16, address bits [31:27]
       set, a word count that is not a multiple of 4, or a range past the end of host memory
0x04   work request with a host address that is not a multiple of 16, address bits [31:27]
       set, or a length outside 1 to 4,096 (bits [31:13] must be zero)
0x05   memory read that received beats without data after an SDRAM domain reset, sent
       directly after its memory data group
=====  ===================================================================================

A well-formed work request that finds ``CREDITS`` at zero is rejected. It
returns a completion with status 1 and its tag, writes a REJECT trace record
and is counted in ``REJECTED``. Rejection completions wait in an 8-entry
queue for the upstream stream. A rejection that finds this queue full is
still counted in ``REJECTED`` and still writes its REJECT record, but its
completion is not sent and ``REJECTS_LOST`` is incremented instead. The
command stream never waits for a completion, so register access continues
while the descriptor store is full.

Upstream groups produced by commands (register data, memory data, trace data
and errors) leave in command order. Completions, whether from the queues or
from rejections, are placed between these groups and never inside one, and
their order relative to command responses is free. A memory read holds
every command behind it until its last data word has entered the upstream
path, and its group is never split by completions.
