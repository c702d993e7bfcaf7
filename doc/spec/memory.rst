==============================================================
Dynamically Connected Initiator Prototype: Host Memory
==============================================================

1 Design
========

Host memory is emulated in two 512 Mbit x32 SDR SDRAMs, A and B, each run by
its own ``sdram_controller`` at 100 MHz. ``memory_subsystem`` joins them to the
engine memory port of the specification (section 2.3). Consecutive 128-byte
blocks of host memory alternate between the two devices, so a stream of block
reads keeps both busy.

A request from the engine crosses from the core clock to the SDRAM clock in a
request FIFO, and its write beats cross in a separate write FIFO. A dispatcher
sends each request to the queue of its device and records the device of every
read in a read order queue. The device queues (eight entries), the read order
queue (16) and the write order queue (4) give the dispatcher a registered
ready that is set while two or more entries were free at the last edge, so
one entry of each is never used. The dispatcher's decision then waits on
registers only, although the two device queues sit beside their controllers
on opposite sides of the die. Each controller executes its own requests in
order, keeps one row open per bank and opens the row of its next request in
another bank while the current one transfers. Read beats return through a
16-beat queue in each controller. A merge takes them in the recorded order and
writes them into the completion FIFO, which crosses back to the core clock.
Source and last flag of each beat are supplied on the core side from a queue
of the reads in flight, so completions leave in request order.

The ports of ``memory_subsystem`` are listed below. The engine side is exactly
the engine memory port of the specification (section 2.3), and the pins are
those of the interface document (section 2.3).

===================================  ======  =====  =============================================
Port                                 Width   Dir    Function
===================================  ======  =====  =============================================
``core_clock``, ``core_reset_n``     1, 1    in     core clock (50 MHz) and its reset
``sdram_clock``, ``sdram_reset_n``   1, 1    in     SDRAM clock (100 MHz) and its reset
``sdram_crossing_reset_n``           1       in     reset of the SDRAM ends of the crossings
``sdram_clock_out``                  1       in     100 MHz, 7.5 ns behind ``sdram_clock`` (6.2)
``memory_request_*``                 \-      in     engine requests, see 3
``memory_write_*``                   \-      in     write beats, see 3
``memory_read_*``                    \-      out    read beats in request order, see 3
``register_read/write``              1/1     in     shell register bus, core clock
``register_address``                 8       in     shell register address, 0x40 to 0x5F are used
``register_write_data``              32      in     unused, every register is read only
``register_read_data``               32      out    data one cycle after ``register_read``, else 0
``sdram_a_*``, ``sdram_b_*``         57      mixed  SDRAM pins, ``data`` is inout
===================================  ======  =====  =============================================

The DQ tristate buffers are inside ``memory_subsystem``, so the top level
connects the ``sdram_a_data`` and ``sdram_b_data`` pins directly. Every pad
cell is instantiated there as well. The parameter ``POWER_UP_CYCLES``
(default 20,000) sets the power-up wait of the first start after
configuration and may be shortened in simulation.

2 Address map and interleave
============================

The engine addresses host memory in 16-byte units with 23 bits (a[22:0]), one
unit being one 128-bit beat. Each device holds 64 MB, organised as 4 banks of
8,192 rows of 512 columns of 32 bits. The fields of a unit address are placed
as shown below. Byte addresses (b) are given for reference.

=====================  ==========  ============  =========================================
Field                  Unit bits   Byte bits     Meaning
=====================  ==========  ============  =========================================
device                 a[3]        b[7]          0 SDRAM A, 1 SDRAM B
row                    a[22:10]    b[26:14]      row of the bank
bank                   a[9:8]      b[13:12]      bank, so each 4 KB of host memory moves on one bank
column[8:5]            a[7:4]      b[11:8]       block within the row
column[4:2]            a[2:0]      b[6:4]        beat within the block
column[1:0]            \-          b[3:2]        word within the beat
=====================  ==========  ============  =========================================

A 4 KB payload on a 4 KB boundary therefore fills one row in each device. The
word of a beat with the lowest address is word 0, at the lowest column, and
byte 0 of each word is carried on DQ[31:24] and masked by DQM[3].

3 Requests and ordering
=======================

Each request lies within one 128-byte block and so within one device. The
following rules hold at the engine port.

* Read beats leave in request order over all sources and both devices, each
  with the source of its request and ``memory_read_last`` on its final beat.
* Accesses to one 16-byte unit take effect in request order. A read returns
  the data of every write accepted before it and of none accepted after it.
* ``memory_write_ready`` is high only while a write request has been accepted
  whose beats are not all accepted yet, so a beat never precedes its request.
* At most 16 reads are outstanding, and a read is accepted only if the
  completion FIFO (512 beats) has room for all its beats. Reads are therefore
  never issued beyond what the completion FIFO can hold.
* ``memory_read_error`` is high on a beat that carries no data from the
  SDRAM, that is on a filler beat of a read cut by an SDRAM domain reset
  (7.1). It is low on every other beat.
* ``memory_read_ready`` may be held low. The engine holds it high.
* ``memory_request_ready`` for a read may depend on ``memory_request_beats``.

4 Command timing
================

4.1 Device figures
------------------

The controller is set for a typical 512 Mbit SDR part of the -7 speed grade
at CAS latency 3. Every figure below is assumed from such data sheets, not
taken from the part on the board, and must be checked against it. Each is
rounded up to whole 10 ns cycles.

=========================================  =======  =============  ======
Parameter                                  Symbol   Assumed        Cycles
=========================================  =======  =============  ======
ACTIVE to READ or WRITE                    tRCD     21 ns          3
PRECHARGE to ACTIVE or REFRESH             tRP      21 ns          3
ACTIVE to PRECHARGE                        tRAS     42 ns          5
ACTIVE to ACTIVE, same bank                tRC      63 ns          7
ACTIVE to ACTIVE, other bank               tRRD     14 ns          2
Last write data to PRECHARGE               tWR      14 ns          2
AUTO REFRESH to any command                tRFC     63 ns          7
MODE REGISTER SET to any command           tMRD     2 cycles       2
Refresh                                    \-       8,192 / 64 ms  7.8 us
Power-up wait                              \-       200 us         20,000
Access time from CLK, CL 3                 tAC      5.4 ns         \-
Output hold from CLK                       tOH      2.5 ns         \-
Output high impedance                      tHZ      5.4 ns         \-
Input setup, input hold                    tIS/tIH  1.5/0.8 ns     \-
=========================================  =======  =============  ======

4.2 Mode and initialization
---------------------------

The mode register is written with 0x032 on A[12:0] and 0 on BA: burst length
4, sequential bursts, CAS latency 3 and burst writes. Auto precharge is never
used, so A10 is low on every READ and WRITE.

While the SDRAM domain is in reset, CKE is low, DQM is high and the command
is DESELECT. From the second cycle after reset CKE is high. The controller
then waits with DESELECT, issues PRECHARGE ALL, eight AUTO REFRESH commands
and MODE REGISTER SET, and starts normal operation tMRD later. DQM stays
high until then. The init flag of the device in ``MEMORY_STATUS`` is set at
that point.

The wait is 20,000 cycles (200 us) only at the first start after the FPGA
is configured. A register with an initial value and no reset records that
this wait has passed. After any later SDRAM domain reset the wait is four
cycles, which covers the power-down exit, so the device is not left with
rows open and without refresh. The restart is given below in cycles of
``sdram_clock`` from the edge at which CKE rises at the pins, as measured
by the memory subsystem testbench.

======================================  ===========  ========
Event                                   Cycles       Measured
======================================  ===========  ========
PRECHARGE ALL                           at most 10   6
first AUTO REFRESH                      at most 30   9
MODE REGISTER SET                       at most 90   65
======================================  ===========  ========

The mode register is written again because a command cut by the reset can
reach the pins corrupted, as the pin registers are cleared asynchronously.

4.3 Accesses
------------

One beat is one burst of four words, so a request of n beats is n READ or
WRITE commands to consecutive column groups of one row. Full-page bursts with
burst terminate and four BL8 bursts per block were also considered. For a
whole block all three keep DQ busy for 32 cycles. BL4 wastes no cycle on the
partial first and last blocks of a payload that starts on any 16-byte
boundary, maps each beat's byte enables onto one burst, and still leaves
three of every four command slots free to open and close rows in other banks.

The command rules below are kept in every cycle. A checking model can hold
the controller to them, counted in cycles of ``sdram_clock`` at the pins.

==============================================  ==========
Rule                                            Cycles
==============================================  ==========
ACTIVE to READ or WRITE, same bank              at least 3
PRECHARGE to ACTIVE, same bank                  at least 3
ACTIVE to PRECHARGE, same bank                  at least 5
ACTIVE to ACTIVE, same bank                     at least 7
ACTIVE to ACTIVE, any other bank                at least 2
READ to PRECHARGE, same bank                    at least 4
WRITE to PRECHARGE, same bank                   at least 5
READ or WRITE to the next READ or WRITE         at least 4
READ to WRITE                                   at least 8
PRECHARGE ALL to AUTO REFRESH                   at least 3
AUTO REFRESH to any command                     at least 7
MODE REGISTER SET to any command                at least 2
AUTO REFRESH to the next AUTO REFRESH           at most 781
==============================================  ==========

No burst is ever cut short. The FPGA drives DQ only in the four cycles of a
write burst. DQM is low at all other times after initialization. A write
burst's DQM carries the inverted byte enables of its beat.

4.4 Refresh
-----------

An AUTO REFRESH falls due every 760 cycles (7.6 us). The controller then
issues no further row or column command, waits for the open banks to reach
tRAS and tWR, closes them with PRECHARGE ALL and refreshes. A request that was
interrupted, or waits for write data, reopens its row afterwards. A refresh
is therefore never held up by the engine, and it is issued at most 12 cycles
after it falls due.

5 Efficiency
============

The four ports need 500 MB/s from host memory by the customer's figure, or
468 MB/s from the payload arithmetic. Either way half falls on each device,
which moves 400 MB/s raw. The customer's figure therefore needs 62.5% of
every cycle to carry data (58.5% by the payload arithmetic), and 70% is
assumed in the architecture.

The DMA channels read whole 128-byte blocks, which are 32 data cycles each.
The cost of each case in which a block follows another on the same device is
given below.

==============================================  ===========  ==========
Case                                            Lost cycles  Efficiency
==============================================  ===========  ==========
row open, or opened while the last block ran    0            100%
read after read, same bank, other row           6            84.2%
write after write, same bank, other row         7            82.1%
write after read, any bank                      4            88.9%
read after write, same bank, other row          7            82.1%
==============================================  ===========  ==========

Refresh costs at most 20 cycles in every 760, or 2.6%. The worst case for a
read stream, every block a row miss in one bank, is therefore
0.842 x 0.974 = 82.0%, against the 62.5% needed.

The smoke testbench measured the figures below with four sources reading
whole 4 KB payloads at the full rate of the port. Efficiency is the data
counter over the busy counter of section 8. The busy counter also counts
cycles in which a device waits for room in its return queue, so the figures
are lower bounds under full load.

=====================================  ===============  ==============  ==============
Pattern                                Port rate        SDRAM A         SDRAM B
=====================================  ===============  ==============  ==============
payloads in four banks                 669 MB/s         84.1%           83.8%
payloads in one bank                   620 MB/s         78.0%           77.7%
=====================================  ===============  ==============  ==============

Because the merge returns beats in request order and each return queue holds
two blocks, one device can run at most two blocks ahead of the other. When
four or more requests in a row go to one device, as in these patterns, the
pair is held to about 670 MB/s rather than the 800 MB/s of the core port.

6 I/O timing
============

6.1 Pin registers
-----------------

Every SDRAM pin is registered in its I/O cell. The registers carry the
``syn_useioff`` attribute, which nextpnr-ecp5 packs into the IOLOGIC of the
pad. The SDRAM CLK pin is driven by an ODDRX1F with 1 and 0 on its two data
inputs, clocked by ``sdram_clock_out``. Each DQ pin has an output, a tristate
and an input register, all clocked by ``sdram_clock`` with a common
asynchronous reset. The out-of-context run packs all 114 pins of both
devices this way (114 of 224 IOLOGIC).

The following was found when checking what nextpnr-ecp5 packs.

* A register with ``syn_useioff`` is packed only if it connects straight to a
  pad of a pin with a location. Otherwise place and route fails.
* All registers of one I/O cell must share the clock, the reset and the clock
  enable.
* The tristate register must drive the pad's T input directly. A tristate
  written as a conditional assignment leaves a LUT inverter between them, so
  the DQ pads are instantiated as BB cells.
* Synthesis merges registers that hold equal values, such as the 32 tristate
  registers of a device or the CKE registers of both devices. These are kept
  apart with the ``keep`` attribute.
* A tristate register next to an ODDRX1F on one pin is not packed, so DQ uses
  single-rate registers rather than the DDR cells.

6.2 Budget
----------

The I/O timing budget of both SDRAMs, which sets the phase of
``sdram_out_clock``, is kept with the other interface budgets in the I/O
timing specification (section 3). The phase of 270 degrees, a step of the
PLL, puts ``sdram_out_clock`` 7.50 ns behind ``sdram_clock``.

6.3 Simulation
--------------

A testbench that models the pins must reproduce the read window. With the
clock phase of 7.5 ns, a model that drives read data tAC (5.4 ns) after its
clock edge and holds it tOH (2.5 ns) after the next must see a sum of output
delay (FPGA pin to SDRAM pin, the same on CLK and on the other outputs) and
input delay (SDRAM pin to FPGA pin) between 0.0 and 7.1 ns. The smoke
testbench uses 3.0 and 0.8 ns.

7 Reset rules
=============

7.1 SDRAM domain reset alone
----------------------------

The SDRAM domain reset follows the lock of its PLL and the SDRAM pulse of
the ``DOMAIN_RESET`` register (top-level specification, reset plan). When it is asserted in
mid-traffic, the core side sees the crossings close and starts a flush. A
pulse first parks the pins at an SDRAM edge (DESELECT, DQM high, CKE low),
and the dispatch logic, the controllers and the SDRAM ends of the crossings
are reset one edge later (top-level specification 3.4). On a loss of PLL lock
the dispatch logic, the controllers and the pin registers are reset at once,
and the SDRAM ends of the crossings one core cycle later, once the core ends
have closed (``sdram_crossing_reset_n``). The following rules hold, and a
checker can hold the design to each.

* ``memory_request_ready`` falls with the close that the top level raises
  two core cycles before a ``DOMAIN_RESET`` pulse, or within six core cycles
  of a reset by the PLL lock, and stays low until the crossings have reopened and every read owed has been
  completed. ``MEMORY_STATUS`` bit 2 is set throughout.
* Every read accepted before the flush that has not delivered all its beats
  delivers the rest at once, in order, with its source and last flag, with
  every data bit 1 and with ``memory_read_error`` high. Beats delivered
  before the flush carry real data and ``memory_read_error`` low. No read is
  left without its beats, and no extra beat is sent.
* A write accepted before the reset may be written in full, in part or not at
  all, down to single words of a burst cut by the reset. Beats still owed to
  it are accepted and dropped.
* Both controllers restart without the power-up wait (4.2). Requests
  accepted after the flush complete normally once the restart is done,
  within 1 us of the end of the reset.
* ``MEMORY_RESETS`` counts the flush, and ``MEMORY_LOST_READS`` counts the
  reads completed with filler beats.

While the reset is asserted the device is in power-down with CKE low, and
any row that was open stays open. Every refresh closes all rows, so a row is
at most 7.8 us old when the reset starts. The gap between two AUTO REFRESH
commands grows by the length of the reset and the restart, which is the one
exception to the limit of 781 cycles in 4.3. The eight refreshes of the
restart make up for up to eight missed ones.

Host memory therefore keeps its contents, apart from the writes above, if
the reset lasts at most 90 us. A longer reset holds rows open beyond tRAS
max (100 us, assumed as in 4.1), and the contents are then undefined, so the
host must reload any buffer it needs. The 64 ms refresh period is not the
limit, because refresh every 7.6 us completes a round of 8,192 rows in
62.3 ms and leaves 1.7 ms of slack. After a pulse the pins meet the
device's setup and hold at every edge. After a loss of PLL lock CKE and the
command pins change asynchronously to the SDRAM clock, and the outcome also
depends on the SDRAM clock staying within the data sheet limits while the
PLL is unlocked. This has not been checked on a board.

7.2 Core domain reset alone
---------------------------

The SDRAM side sees the crossings close and flushes. Queued requests, read
data in flight and write data not yet written are discarded, a burst already
issued is completed, and refresh goes on. A write accepted before the reset
may be written in full, in part or not at all, but each of its beats is
written whole or not at all. No beat of a read accepted before the reset
reaches the core after it.

7.3 After a reset
-----------------

A request presented in the first cycle after either reset ends is held, with
``memory_request_ready`` low, until the crossings have reopened. It is then
accepted and completes normally, after initialization if the SDRAM domain
was reset.

8 Registers
===========

The registers of the memory subsystem sit at shell addresses 0x40 to 0x5F,
that is at register addresses 0x0140 to 0x015F. They are read only, writes
are ignored, and every other address in the range reads zero. Counters are
32 bits wide and wrap.

=======  ========================  ==============================================================
Address  Name                      Contents
=======  ========================  ==============================================================
0x0140   ``MEMORY_STATUS``         [0] SDRAM A initialized, [1] SDRAM B initialized, [2] flushing
0x0141   ``MEMORY_LOST_READS``     reads completed with filler beats after an SDRAM domain reset
0x0142   ``MEMORY_RESETS``         SDRAM domain resets seen by the core side
0x0148   ``SDRAM_A_READS``         read requests taken by the controller of SDRAM A
0x0149   ``SDRAM_A_WRITES``        write requests taken by the controller of SDRAM A
0x014A   ``SDRAM_A_BUSY``          SDRAM cycles with a request waiting in the controller
0x014B   ``SDRAM_A_DATA``          SDRAM cycles with data on DQ, four per burst
0x014C   ``SDRAM_A_REFRESHES``     AUTO REFRESH commands after initialization
0x0150   ``SDRAM_B_READS``         as 0x0148, for SDRAM B
0x0151   ``SDRAM_B_WRITES``        as 0x0149, for SDRAM B
0x0152   ``SDRAM_B_BUSY``          as 0x014A, for SDRAM B
0x0153   ``SDRAM_B_DATA``          as 0x014B, for SDRAM B
0x0154   ``SDRAM_B_REFRESHES``     as 0x014C, for SDRAM B
=======  ========================  ==============================================================

The efficiency of a device over an interval is the change of its data counter
divided by the change of its busy counter. The device counters and the init
flags are kept in the SDRAM domain and copied to the core domain at least
once every 2 us, so a read may lag the device by that much. They are cleared
by the SDRAM domain reset and read zero from the start of a flush until their
first copy arrives. ``MEMORY_LOST_READS`` and ``MEMORY_RESETS`` are cleared
by the core domain reset.
