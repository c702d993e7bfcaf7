=============
Trace Capture
=============

1 Design
========

``trace_capture`` collects the trace records of the engine into a ring
buffer of 4,096 records of 108 bits. Seven sources present records to it:
the binding core, the request queues, the host interface and the four packet
pipelines. Each may present one record in every cycle, all seven in the same
cycle, and none of them can be held off. A capture is armed by the host,
starts on a trigger, asks the binding core for a snapshot and ends when the
capture is disarmed or 4,096 records are waiting to be read. The host reads
the records back through the host interface, also while the capture runs,
and every record read frees its slot. A capture that is read back at least
as fast as it is written therefore has no length limit.

Records are buffered per source and merged into the buffer at up to two
records per cycle. The binding core and the request queues are served ahead
of every other source and of LOST records, so a record of either is never
lost (section 4.5). A record of the host interface or a port that finds its
buffer full is counted and reported in a LOST record.

2 Ports
=======

The ports of ``trace_capture`` are listed below. The register inputs come
from the trace registers of the host interface, and the port records are
flattened with port p at ``[108*p+107:108*p]``.

================================  ======  =====  ==========================================================
Port                              Width   Dir    Function
================================  ======  =====  ==========================================================
``clock``                         1       in     core clock
``reset_n``                       1       in     asynchronous reset, active low
``cycle``                         32      in     engine cycle counter, stamps TRIGGER and LOST records
``binding_trace_valid/record``    1/108   in     binding core records, binding group and LINK
``queue_trace_valid/record``      1/108   in     request queue records, queue group and SNAP_QUEUE
``host_trace_valid/record``       1/108   in     host interface records (REJECT)
``port_trace_valid``              4       in     packet pipeline records, one bit per port
``port_trace_record``             432     in     TX_HEADER and RX_HEADER records
``capture_arm``                   1       in     register, level: a rising edge starts a capture, low stops it
``capture_force``                 1       in     register strobe, one cycle: trigger now while armed
``capture_class_mask``            6       in     register, classes to keep, bit 0 binding to bit 5 receive header
``capture_trigger_source``        2       in     register, 0 on arm, 1 force only, 2 kind, 3 ``trigger_in``
``capture_trigger_kind``          5       in     register, record kind for trigger source 2
``trigger_in``                    1       in     external trigger, synchronized to ``clock``
``snapshot_request``              1       out    one-cycle pulse to the binding core at the trigger
``capture_count``                 32      out    records written since arm, modulo 2^32
``capture_peak``                  13      out    most records held unread at once since arm, 0 to 4,096
``capture_triggered``             1       out    the trigger has occurred since arm
``capture_full``                  1       out    the capture ended with 4,096 records unread
``capture_snapshot``              1       out    from the trigger until the binding core's SNAP_END is written
``capture_lost``                  32      out    records not written since arm, saturating
``trace_unread``                  13      out    records written and not yet read back, 0 to 4,096
``trace_read_request``            1       in     one-cycle pulse, starts a readback
``trace_read_count``              13      in     records to return, with the request, at most ``trace_unread``
``trace_read_valid/ready``        1/1     out    record stream to the host interface
``trace_read_data``               108     out    record, layout of the trace record
================================  ======  =====  ==========================================================

3 Capture control
=================

3.1 Arming and trigger
----------------------

A rising edge of ``capture_arm`` in cycle a starts a new capture. In cycle
a+1 the buffer, the read pointer, the lost counts and the status are
cleared, and from cycle a+2 the capture is armed and waits for its trigger.
Records presented before the trigger are not kept. The trigger sources are
listed below.

======  =======================================================================
Source  The trigger fires in an armed cycle in which
======  =======================================================================
0       always, so the capture starts in cycle a+2
1       ``capture_force`` is high
2       any source presents a record of kind ``capture_trigger_kind``, whatever
        the class mask, or ``capture_force`` is high
3       ``trigger_in`` is high, or ``capture_force`` is high
======  =======================================================================

The records presented in the trigger cycle are kept if their class is
enabled (3.3), the one that fired a kind trigger included. The first record
in the buffer is TRIGGER, stamped with the trigger cycle and carrying the
trigger source in [1:0]. ``snapshot_request`` is a one-cycle pulse in the
cycle after the trigger, and ``capture_triggered`` is high from that cycle.
The capture's own snapshot begins with the first SNAP_BEGIN presented two or
more cycles after the trigger. Snapshot records presented before it belong to
a snapshot that was under way at the trigger and are not kept.
``capture_snapshot`` is high from the cycle after the trigger until the
binding core presents the SNAP_END of the capture's own snapshot.

A record is kept or not by the cycle in which its source presents it, but it
carries the cycle in which its event took effect. Every record is presented
at most two cycles after its stamp, except MOVE. The MOVE records of one walk
all carry the cycle of the MOVE, and the last of a queue of 2,048 requests is
presented 2,049 cycles after it (request queue specification, section 5). A
kept record can therefore be stamped up to 2,049 cycles (41 us) before the
trigger cycle. Its effect is already in the snapshot, and a replay, which
orders the records by their stamps, takes it as part of the snapshot.

3.2 End of a capture
--------------------

The capture ends when 4,096 records have been written and not yet read,
and ``capture_full`` is then high until the next arm. Records still buffered
at that point are dropped and are not counted as lost. A capture that is not
read while it runs therefore ends after exactly 4,096 records. When
``capture_arm`` falls, records are taken up to and including that cycle, and
the records, lost counts and LOST record still buffered are written before
the capture ends. A capture can be
restarted only by a new rising edge of ``capture_arm``.

3.3 Classes
-----------

A record is kept only if its class is enabled in ``capture_class_mask``. The
classes are given below. Kinds outside these classes, the snapshot kinds
among them, are always kept. A trace that is to be replayed needs the
binding and queue classes and the link class.

===  =====================  ================
Bit  Class                  Kinds
===  =====================  ================
0    binding                0x01 to 0x07
1    queue                  0x08 to 0x0A
2    rejection              0x0B
3    link                   0x0C
4    transmit header        0x0D
5    receive header         0x0E
===  =====================  ================

4 Merge
=======

4.1 Buffering
-------------

The binding core and the request queues each write into their own 16-record
FIFO. The host interface and the four ports each have a one-record holding
register. The holding registers are taken in turn, one per cycle, into a
shared 16-record low FIFO. A record is lost when its FIFO is full, or when
its holding register still holds the previous record of the same source and
is not emptied in that cycle. A holding register waits at most four cycles
for its turn, so a host or port record is never lost when its source leaves
at least 5 cycles between records and the low FIFO has room. The 5-word work
request already spaces REJECT records that far apart. A packet pipeline that
writes a TX_HEADER and an RX_HEADER close together must space them itself.

4.2 Two records per cycle
-------------------------

In every cycle the merge writes the first two records that are ready, in
the order below, to consecutive buffer slots.

=====  =================================================================
Order  Candidate
=====  =================================================================
1      TRIGGER, or LOST in the last two slots of the buffer
2      binding core FIFO
3      request queue FIFO
4      LOST when it is due (see 4.3)
5      low FIFO (host interface and ports)
6      LOST when it is waiting and not due
=====  =================================================================

Two slots a cycle carry the peak load. During a link loss the queues write a
MOVE record every cycle for up to 2,048 cycles, beside MIGRATE records from
the binding core and frame headers, about 1.3 records a cycle. During a
snapshot the binding core writes one record a cycle for about 600 cycles.
With one slot a cycle the queue or port records would overflow their FIFOs
in both cases.

4.3 LOST records
----------------

Every record that is lost adds one to a pending count and to
``capture_lost``. Both saturate at 2^32 - 1. The pending count is written as
a LOST record, stamped with the cycle in which it is written, and then
starts again from zero. A waiting LOST record normally takes only a slot
that no other record wants. It becomes due, and goes ahead of the host and
port records, once 16 records have been written since the previous LOST
record. It goes ahead of every record when fewer than three free slots remain.
Under an overload of the host and port records a LOST record therefore
appears about every 17 records and in the final slots. While the binding
core and the queues fill both slots of every cycle, the count waits and is
written in the first free slot.

4.4 Order
---------

The buffer keeps the order in which each source presented its records. The
merge does not sort records of different sources by cycle, so the buffer is
not in cycle order. A reader obtains the order of the trace record format by
a stable sort on the cycle stamp, unwrapped modulo 2^32 along the buffer, and
then on the group (binding, queue, port). TRIGGER and LOST sort with the
binding group. Records of one group and one cycle from different sources
have no defined order between them.

4.5 Records that can be lost
----------------------------

The record kinds that a capture can lose are listed below. A record of a
class masked off, a record presented before the trigger and a record still
buffered when the buffer fills (3.2) are not part of the capture and are not
counted. A capture that is to account for every record must therefore end
by a disarm, not by a full buffer.

===============================================  =====================  ===========
Kinds                                            Source                 Can be lost
===============================================  =====================  ===========
BIND, HIT, WAIT, RELEASE, ABORT, FREE, MIGRATE,  binding core           never
FAILED, LINK, SNAP_BEGIN to SNAP_END except
SNAP_QUEUE
ENQUEUE, MOVE, COMPLETE, SNAP_QUEUE              request queues         never
REJECT                                           host interface         yes
TX_HEADER, RX_HEADER                             packet pipelines       yes
TRIGGER                                          merge                  never
LOST                                             merge                  no, its count
                                                                        stays in
                                                                        ``capture_lost``
===============================================  =====================  ===========

The binding core and the request queues each present at most one record a
cycle, from a single registered output, and each has its own 16-record FIFO,
which takes a record and gives one up in the same cycle. The merge writes two
records a cycle, and only TRIGGER and a LOST record in the last two slots go
ahead of these two FIFOs. In every cycle in which both FIFOs offer a record,
both are written, except in the one cycle per capture that writes TRIGGER,
where the queue record waits a cycle. Neither FIFO therefore holds more than
three records, so neither is ever full and neither source ever loses a
record. Every record of a link loss comes from these two sources: LINK,
MIGRATE and the FREE of a HALTING context from the binding core, and MOVE
from the queues, so none of them can be lost while the capture runs.

The host interface and the ports share the remaining slots through
one-record holding registers and the low FIFO, and they lose records when a
source writes more often than every fifth cycle or the binding core and the
queues take both slots for longer than the low FIFO can wait.

Before this order, a due LOST record went ahead of the queue FIFO. The
binding core can commit one operation a cycle during a MOVE walk, for example
lookups that join a wait list, which push no queue command. A capture that
had already lost port records then gave one slot of the queues in every 17
records to a LOST record, and the queue FIFO overflowed. The capture of
``trace_capture_smoke`` in which both sources write every cycle and the ports
are overloaded lost 52 of 601 queue records in that way, and loses none with
the order of 4.2 (``runs/link_loss_worst_context.md``).

5 Buffer and readback
=====================

5.1 Buffer
----------

The buffer is made of four ``cell_sram_tp`` cells of 1,024 x 108 bits, 24
block RAMs on the FPGA. Record n, counted from the arm, is held in slot
n modulo 4,096. Slot m is in the even cells when m is even and in the odd
cells when it is odd, at row m / 2, so the two records of one cycle always
go to different cells. The readback port reads all four cells at one row and
selects one.

The write and read pointers count records modulo 8,192, twice the ring, so
a full ring and an empty one differ. The merge writes only into free slots,
so it never needs the slot that the readback reads in the same cycle. The
unread count equals the difference of the two pointers, but it is kept in a
register of its own, which adds the records written and subtracts the record
read in every cycle, so that no subtractor lies on the merge path.
``capture_peak`` keeps its largest value since the arm.

5.2 Readback
------------

A ``trace_read_request`` pulse with ``trace_read_count`` R returns exactly R
records on ``trace_read_valid``, ``trace_read_ready`` and
``trace_read_data``, starting at the read pointer. The first record is
offered four cycles after the request, and one record follows every two
cycles while ``trace_read_ready`` is high. The read pointer advances by one
for each record returned, and the slot of that record is free from the next
cycle. A record asked for when none is unread reads as all zero, which is
kind 0, and leaves the read pointer where it is. The host interface must not
request more than ``trace_unread`` records and must wait for the last record
of one request before it makes the next. A new arm resets both pointers.

The host interface sends each record as four upstream words, one a cycle,
and takes the next record while it sends the last word of the one before, so
a trace data group leaves at 12.5 records a microsecond when no other group
waits. The first record reaches the host interface about six cycles after
the request, and after that the unit offers a record every two cycles, so
it never holds the group back.

6 Clock gating
==============

The FIFOs, holding registers, lost counts, merge, buffer and readback run on
the output of one ``cell_clock_gate``. Its enable is high while the capture
is armed, capturing or draining, in the cycle that starts a capture or a
readback, and while a readback is in progress. Every register behind the
gate also uses that enable as its load enable, and every RAM access is
qualified by it, so the FPGA wrapper, which passes the clock through, gives
the same behaviour. The arm, trigger and status logic runs on the ungated
clock. The registers behind the gate are cleared only by ``reset_n``,
asynchronously, since the gate is closed during reset.

7 Resources and timing
======================

Out of context the unit takes 2,189 LUT4, 108 carry cells, 81 distributed
RAMs of 16 x 4, 1,658 flip-flops and 24 block RAMs. It closes at 78.5 MHz or
better on three placement seeds against the 67 MHz target. The merge order of
4.2 added 22 LUT4 to the synthesis of the unit (1,717 to 1,739 with the
present cell wrappers), and one heap-placer seed of the unit closed at
68.79 MHz against 71.85 MHz before (``runs/link_loss_worst_context.md``). The customer's
estimate of 4,500 LUT and 30 block RAMs is shared with the host bridge and
the register bus, so the unit takes about two thirds of the LUT share and
four fifths of the block RAM share.
