==============
Request Queues
==============

1 Design
========

``request_queues`` holds every work request from the post to the accepted
completion. A request occupies one of 2,048 descriptors, and each descriptor
is always in exactly one place: the free list, the posted list, a context
queue or the done list. The posted list, the free list and the done list are
FIFOs of descriptor numbers. A context queue is a linked list through the
next-pointer RAM, described by a head, send and tail pointer and a count in
the context RAM. Every queue operation passes through one read-modify-write
pipeline on the context RAM, one operation per cycle.

The unit has the ports of section 2.5 of the specification, with ``clock``,
``reset_n`` and the 32-bit ``cycle`` counter added. Its parameters are
``CONTEXTS`` (N, 280 in the image and 256 in the legal smaller build),
``CONTEXT_BITS`` (9) and ``DESCRIPTORS`` (2,048).

2 Storage
=========

2.1 RAMs
--------

All storage is in ``cell_sram_tp`` cells. The cells are listed below with the
block RAMs that each takes on the FPGA.

=====================  ===========  =======================================  ====
Cell                   Words x bit  Contents                                 EBR
=====================  ===========  =======================================  ====
``descriptor_store``   2,048 x 116  tag, key, host address, length, remote   13
``next_ram``           2,048 x 11   next descriptor in a context queue       2
``free_list``          2,048 x 11   free descriptors, oldest first           2
``posted_list``        2,048 x 43   descriptor and key, in post order        5
``done_list``          2,048 x 31   descriptor, tag and status, retire order 4
``context_ram``        N x 48       context word, see 2.2                    2
=====================  ===========  =======================================  ====

The total of 28 blocks is within the estimate of 36 for the unit. The key is
held twice, in the store and in the posted list, so that the dispatcher never
competes with the queue pipeline for the store's read port. Each FIFO holds
up to 2,048 entries and can never overflow, because no descriptor is in two
places at once.

2.2 Context word
----------------

The context word is laid out as follows.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
[11:0]   ``count``       requests in the queue, 0 to 2,048
[22:12]  ``head``        oldest request
[33:23]  ``tail``        newest request
[44:34]  ``send``        oldest unsent request, valid while ``send_valid`` is set
[45]     ``send_valid``  an unsent request is queued
[46]     ``send_last``   ``send`` equals ``tail``
[47]     ``send_head``   ``send`` equals ``head``
=======  ==============  =========================================================

The two flags replace pointer compares in the modify stage. They are set
wherever a pointer changes, and for a chased pointer in the write stage,
after the next-pointer read. After
reset the unit writes an empty word to every context, one per cycle, so no
operation is accepted for the first N cycles (280, or 5.6 us). Posts, doorbells and the
dispatcher already work during that time.

3 Posting, release and credits
==============================

A post with ``post_valid`` takes a descriptor and writes its fields to the
store. Descriptors are handed out in numeric order until each has been used
once, and from the head of the free list after that, so the free list needs
no initialization. The posted list keeps the order of the posts. A doorbell
releases every request posted before it and in the same cycle. The dispatcher
offers the released requests on ``lookup_*`` in post order. The head of the
posted list appears two cycles after its post.

``credits`` counts the free descriptors. It falls in the cycle after a post
and rises two cycles after a completion is accepted, which is when the
returned descriptor can be handed out again. A post that arrives with
``credits`` at zero is ignored.

4 Queue pipeline
================

4.1 Stages
----------

An operation passes three stages, as given below.

======  =========================================================================
Stage   Work
======  =========================================================================
pick    round robin among the command port and the four ports, read the context
        word
modify  accept the operation (``ready`` high), form the new word, update the
        status bits, read the next-pointer RAM and the store at the send or
        head pointer, write the next pointer of an ENQUEUE
write   replace a chased pointer by the next-pointer read, write the context
        word, present the response, push a retired request to the done list,
        form the trace record
======  =========================================================================

The modify cycle is the cycle in which the operation takes effect. Its trace
record carries that cycle and is presented two cycles later. The response is
presented in the cycle after acceptance, on the one-hot
``port_response_valid`` of the port. The response fields other than found
and last are valid only when found is high.

The pick stage reads the source's context number while the source waits, so
a source must hold ``valid`` and its fields until ``ready``. The source
accepted in one cycle is not picked in that cycle, so each source is served
at most every other cycle. While ``hold_request`` is high the four ports are
not picked.

4.2 Operations
--------------

The operations change the context word as follows. Operation code 3 of a
port is not used, and it returns found and last low and changes nothing.

===========  ===================================================================================
Operation    Effect on the queue
===========  ===================================================================================
ENQUEUE d    append d, and make it the send pointer if every request was sent
SEND_NEXT    return the send request and advance the send pointer along the list
RETIRE s     remove the head to the done list with status s, advancing send if it was the head
REWIND       set send to the head, found and the head's fields when the queue is not empty,
             last when it is empty
MOVE         move the whole queue, see 5
===========  ===================================================================================

4.3 Forwarding
--------------

The context RAM is written two cycles after its read, so an operation may
read a word that is older than the one still in flight. The pick stage
compares the chosen context with the contexts in the modify and write
stages and registers the result. The modify stage then takes the word from
the register of the write stage (the operation one ahead), from a register
holding the last word written (two ahead), or from the RAM, in that order.
The RAM read that coincides with the write of the same context returns an
undefined word in the ASIC model and is never used.

A SEND_NEXT or RETIRE finds its new send or head pointer only in the write
stage, from the next-pointer RAM. An operation on the same context is then
not picked in the following cycle, so the loop from the next-pointer RAM
output back to its address never closes within one cycle. The loop that
remains runs from the context RAM output through the forwarding select, the
count compare and the status bit logic, and is the longest path of the unit.

4.4 Status bits
---------------

``context_nonempty`` and ``context_unsent`` are registers, one bit each per
context. An operation accepted in cycle t sets them for its context so that
they show the new state from cycle t+1. Each bit loads through its own
enable from a three-level decode of the context number, so the two vectors
cost no multiplexer.

5 MOVE
======

A MOVE of context ``old`` to context ``new`` reads the word of ``old`` in the
pick stage. In the modify stage the whole word is given to ``new``, with the
send pointer at the head, and the status bits of ``new`` are set. In the next
cycle ``queue_command_ready`` is raised and the status bits of ``old`` are
cleared, and in the cycle after that the empty word is written to ``old``.
When ``new`` equals ``old`` the MOVE is a rewind of the queue. ``new`` must
be empty otherwise.

The queue is then walked from its head, one request per cycle, with each
next pointer fed back as the following read address. Each request writes one
MOVE record, stamped with the cycle of the modify stage, starting in the
cycle after acceptance. The whole unit takes no other operation until the
walk ends, because the walk owns the read port of the next-pointer RAM. A
move of n requests therefore holds the pipeline for n + 2 cycles, at most
2,050.

6 Done list and completions
===========================

A RETIRE pushes the descriptor, its tag and the given status to the done
list. ``completion_*`` offers the oldest entry and holds it until
``completion_ready``. The descriptor returns to the free list only when the
completion is accepted, so a host that reads slowly delays its credits but
never loses a completion.

7 Snapshot hold
===============

While ``hold_request`` is high the ports are stopped and queue commands are
still taken, so the enqueues that the binding core has committed can finish.
A port whose request waits keeps taking received frames into its receive
FIFO (packet pipeline specification, section 5.6).
``hold_acknowledge`` rises once the pipeline and any walk are empty and
``queue_command_valid`` is low, and stays high until ``hold_request`` falls.
No command is accepted while it is high.

A ``snapshot_start`` pulse during the acknowledge reads every context word in
ascending order, one per cycle, and writes a SNAP_QUEUE record for each
context with a non-zero count. ``snapshot_done`` is a one-cycle pulse in the
cycle that presents the last record, N + 2 cycles after ``snapshot_start``
(282 at 280 contexts).
Posts and completions continue during the hold.

8 Trace records
===============

The unit writes the records below on ``trace_valid`` and ``trace_record``, at
most one per cycle, without back pressure.

============  ============================  ============================
Record        Written for                   Cycle stamp
============  ============================  ============================
ENQUEUE       every ENQUEUE                 modify cycle
COMPLETE      every RETIRE that finds one   modify cycle
MOVE          every request moved           modify cycle of the MOVE
SNAP_QUEUE    every non-empty context       cycle the word is read back
============  ============================  ============================

The records of the unit leave in the order of their stamps, except that
MOVE records of one walk share one stamp.

9 Resources and timing
======================

The unit takes 1,583 LUT4, 112 carry cells, 1,620 flip-flops and 28 block
RAMs out of context, against estimates of 3,500 LUT and 36 block RAMs. It
closes at 80.6 MHz or better on three placement seeds, against the 67 MHz
target of the flow. Peak demand on the pipeline is about 22 M operations a
second of the 50 M that one operation per cycle gives.
