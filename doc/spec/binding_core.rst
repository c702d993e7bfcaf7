=======================================================
Dynamically Connected Initiator Prototype: Binding Core
=======================================================

1 Design
========

``binding_core`` holds the binding state of the engine and applies the
operations of the binding rules one per cycle, in order. It contains three
units. ``hash_pipeline`` issues operations, holds the target table, the wait
lists and the retry engine, and commits. ``context_pool`` holds the free
FIFO, the per-context state, the port loads, the idle scan, the migration
walk, the context events and the link changes. ``binding_snapshot`` writes
the snapshot records while the other two are held. The ports are those of
section 2.6 of the specification plus ``clock``, ``reset_n`` and ``cycle``.

After reset the table is cleared, one bucket per cycle, and no operation is
issued for the first 1,024 cycles. No port is live after reset. Every change
of a port's live state (``port_up`` and ``port_enable`` of that port) passes
through the pipeline as a LINK operation, which writes the LINK record with
the cause from ``port_cause`` and changes the live state at its commit. A
fall of a live port sets a loss bit of the port, which is cleared when its
LINK down commits, and ``port_live`` is the AND of ``port_up``,
``port_enable`` and the inverted loss bit. A fall of a port whose LINK up is
in the pipeline sets the bit too, so the LINK up is followed by a LINK down.

2 Pipeline
==========

2.1 Stages
----------

An operation takes the five stages below. The pipeline never stalls between
issue and write, so operations adjacent at issue are adjacent at commit.

======  ======  ============================================================================
Stage   Cycle   Work
======  ======  ============================================================================
issue   t-3     choose the source, hash the key, check room in the command FIFOs
read    t-2     address the four way banks with the bucket and the context table with the
                context
merge   t-1     replace the bank data with the writes the read missed, compare the key with
                the four ways, check the binding and the in-flight CAM
commit  t       apply the rules with the commit ahead of it forwarded, decide every update
write   t+1     write the banks, the wait store and the context tables, push the queue and
                port commands, present the trace record
======  ======  ============================================================================

The record of a commit carries the cycle of the commit stage and leaves the
unit one cycle later. The pool updates that a following commit needs (free
FIFO, bound counts, live state and loss epochs) are made at the end of the
commit cycle.

2.2 Sources
-----------

The issue stage takes at most one operation per cycle, by the fixed priority
below.

========  ==============================  ===================================================
Priority  Operation                       Source
========  ==============================  ===================================================
1         tail of a MIGRATE, RELEASE      always the cycle after a MIGRATE or a FAILED
          behind a FAILED
2         LINK                            a port whose live state differs from the record
3         MIGRATE, FREE reason 2          migration walk
4         FAILED                          a probe that found the binding
5         CONNECTED, FREE reason 0/1,     context events, round robin over the ports
          probe of a FAILED event
6         RELEASE                         idle scan
7         LOOKUP                          ``lookup_valid``
8         RETRY                           head of the waiting-bucket FIFO
========  ==============================  ===================================================

Every operation can write one queue command and one port command, and both
command FIFOs hold eight entries. An operation is issued only while the
entries in a FIFO plus the operations between read and write leave room for
two more, so a command is never dropped and a MIGRATE always has room for its
tail. A port that is not ready holds its commands and, through this rule, the
issue stage.

A MIGRATE writes two contexts and two port commands, so a bubble (the tail)
is issued right behind it. The MIGRATE sends DROP to the old port and the tail
sends CONNECT to the new one, so a port that has come back and is chosen again
sees them in that order. The tail also marks the old context FREE, unless the
MIGRATE kept it because the free FIFO was empty.

CONNECTED is an operation without a record. It marks the context ACTIVE only
if the context is CONNECTING on the port that sent the event, with the
generation that the event carries. ``port_command_binding`` carries the
binding number with CONNECT only. With HALT and DROP it holds the next number
and has no meaning.

2.3 Failed bindings
-------------------

A FAILED event names a context and a generation but no bucket, so it is
handled in three operations. The probe reads the context word and commits
without a record. If the context is CONNECTING or ACTIVE on the reporting port
with the event's generation, the word is kept in a register and FAILED is
issued from it with its bucket and way. FAILED commits if the way still holds
the context with that generation. It sets the failed flag of the way, writes
state FAILED (5) into the context tables and writes the FAILED record.
Otherwise it is dropped without a record. A RELEASE issued in the cycle after
FAILED follows it through the pipeline and is dropped at commit, without a
record, when the FAILED ahead of it was dropped. Only one FAILED event is
handled at a time. A second one waits at the event port until the first has
been issued, and so do the events of the other ports behind it in the round
robin, while the lower sources go ahead.

A LOOKUP or RETRY whose key is in a way with the failed flag set does not hit.
A LOOKUP starts the wait list of its bucket (WAIT, reason 4) and a RETRY
fails. The flag is cleared when the way is bound again, migrated or released.
A failed context whose release aborts is released again by the idle scan
(section 7.1).

2.4 Port command order
----------------------

Every entry of the port command FIFO carries a count of the queue commands
that the queues must still take before it may leave. A CONNECT is written
with the number of queue commands in the queue command FIFO after its own
write stage, which includes every queue command committed before it, and the
count falls by one with each command the queues take. Other port commands are
written with zero. The head of the FIFO is offered to its port only when its
count is zero, so a context that a MIGRATE returned to the pool and that is
bound again at once connects only after the queues have taken the move out of
it. The counts are eight 4-bit registers beside the FIFO. The queues never
wait for a port command, so a held CONNECT always leaves. While it is held,
the port command FIFO fills and the room rule of section 2.2 stops the issue
stage.

3 Storage
=========

3.1 Cells
---------

All storage of more than a few words is in ``cell_sram_tp`` cells, listed
below at the image's count of N = 280 contexts. The FPGA column gives the
block RAMs that the wrappers infer, which are the same at 256.

====================  ======  ==============  ==============================================  ====
Cell                  Unit    Words x bits    Contents                                        EBR
====================  ======  ==============  ==============================================  ====
way bank 0 to 3       hash    4 x 1,024 x 72  one way of every bucket, spare bits hold the    16
                                              wait list
wait store            hash    2,048 x 33      next descriptor and bits [31:10] of its key     4
waiting FIFO          hash    1,024 x 10      waiting buckets in order                        1
port command FIFO     hash    8 x 85          commands to the packet pipelines                0
returned FIFO         pool    280 x 17        returned contexts and their generations         1
context table (two)   pool    2 x 280 x 55    state, generation, port, bucket, way, epoch,    4
                                              key bits [31:10]
activity table        pool    280 x 20        microsecond of the last commit showing work     1
seen table            pool    280 x 20        microsecond the queue last emptied              1
====================  ======  ==============  ==============================================  ====

The key bits [9:0] follow from bits [31:10] and the bucket, so the wait store
and the context tables keep only [31:10]. The two context tables receive the
same writes. The pipeline reads one by operation and the scan, the walk and
the snapshot share the other.

3.2 Bucket word
---------------

A bucket is the 72-bit word at one address of the four banks. Way w sits in
bank w with the fields below.

=======  ==========  ======================================
Bits     Field       Note
=======  ==========  ======================================
[0]      valid
[32:1]   key
[41:33]  context
[43:42]  port
[51:44]  generation
[71:52]  spare       20 bits of the 80-bit spare field
=======  ==========  ======================================

The spare bits of banks 3 to 0, in that order, form an 80-bit field that
holds the head descriptor at [10:0], the tail at [21:11], the length at
[33:22], the key of the head at [65:34] and the failed flags of ways 0 to 3
at [69:66]. The other per-context state is not kept in the way. It lives in
the context tables.

3.3 Context word
----------------

The context tables hold the word below. The loss epoch is the down count of
the port when the context was bound, and a context is marked while it
differs from the port's present count.

=======  ============  ================================================
Bits     Field         Note
=======  ============  ================================================
[2:0]    state         0 FREE, 1 CONNECTING, 2 ACTIVE, 4 HALTING, 5 FAILED
[10:3]   generation
[12:11]  port
[22:13]  bucket
[24:23]  way
[32:25]  loss epoch    8-bit count of the port's losses
[54:33]  key [31:10]
=======  ============  ================================================

A context never bound reads as FREE with generation 0, because contexts
leave the free FIFO in numeric order from a counter until every one has been
used once. The returned FIFO behind the counter holds the contexts freed
since.

4 Forwarding
============

A bucket read in the read stage misses the writes of the two commits ahead of
it. The merge stage replaces the bank data with the word in the write stage,
or else with the word written one cycle earlier, when the bucket matches. The
commit just ahead is still in the write stage when an operation commits, and
its word is taken instead of the merged one when the buckets match. These
three paths cover every write. The context words are forwarded in the same
way.

A successful RETRY that leaves requests in its list reads the wait store at
the old head in its commit cycle. The new head and its key arrive in the write
stage, which patches them into the word before it is written or forwarded.
Retries are issued at least three cycles apart, so a RETRY never merges or
commits behind a word still waiting for its patch. The key a RETRY compares
is therefore taken from the word before the patch, which keeps the wait store
output out of the key compare. A write of the wait store in the cycle of that
read is passed around the cell.

5 Commit loop
=============

The loop from the word in the write stage through the rules back to the
write stage is the bucket-lock forwarding loop, the one expected to be the
hardest to close. It was shortened as follows.

#. The key of an operation is compared with the four merged ways in the merge
   stage. In the commit stage a hit needs only the valid bits of the word
   ahead, the way it bound and one bit saying whether its key equals the key
   of the commit ahead.
#. The binding check of RELEASE and MIGRATE is made in the merge stage and
   cleared in the commit stage if the commit ahead touched that way.
#. The allocation candidate is the registered head of the free FIFO, and
   ``chosen_valid`` is the OR of the live ports. The port choice is computed
   from registered counts and feeds only data, never a decision.
#. A MIGRATE chooses with its old port counted down. A second set of counts,
   each one lower, is kept so the choice needs a multiplexer, not a
   subtractor.
#. The next word is built way by way from one-hot selects, so no bit of it
   depends on a variable part-select.

6 In-flight hits
================

A committed HIT or BIND, and the move of a MIGRATE, is in flight on its
context until the queues take its command. The queue command FIFO is a shift
register of eight slots, so the merge stage compares the context of a
RELEASE with every slot and with the command in the write stage, and the
commit stage adds the command of the commit just ahead. A command taken in
cycle t is still seen by a commit in cycle t+1, which also sees
``context_nonempty`` already set by the queues. When more than one release
check fails, the ABORT reason is 2 before 0 before 1, so that overlap never
changes the reason.

7 Context pool
==============

7.1 Idle scan
-------------

The scan reads one context per cycle from the walker copy of the context
table, the activity table and the seen table, so it visits every context once
in N cycles (280, or 5.6 us) while the walker port is free. A HIT, BIND, MIGRATE, CONNECTED
or ABORT with reason 0 or 1 writes the present microsecond into the activity
table. The queue unit signals the retire that empties a queue, and the
present microsecond is written into the seen table of that context. Each
table has one writer, so neither waits. The scan judges a context one cycle
after reading it, and reads it again if its queue emptied in that cycle. A context that is ACTIVE,
not marked, with an empty queue and more than ``idle_time`` microseconds
since both times is sent as RELEASE with its context, generation, port,
bucket, way, loss epoch and key, and the decision is repeated at commit. A
context that is FAILED, not marked and with an empty queue is sent as RELEASE
on every visit, without regard to the times, so a failed binding whose first
release aborted is released again within one round of the scan. The times
count whole microseconds, so the comparison is strict, and a context is
released between ``idle_time`` and ``idle_time`` plus about 7 us after its
queue empties (one microsecond of the time count and one round of the scan),
plus the time the walker port is held by a walk or a snapshot. The seen
table is filled once after reset, in the first N cycles. Times are 20 bits
wide, so an activity time more than about one second old can wrap and delay
a release by up to ``idle_time``.

7.2 Migration walk
------------------

Every LINK commit requests a walk. The walk runs while a port is live, takes
the walker port from the scan and visits every context once. A context that is
marked and bound (CONNECTING, ACTIVE or FAILED) gets a MIGRATE, one that is
marked and HALTING gets a FREE with reason 2. A walk that finds no port live stops and is requested again.
The walk needs about three cycles per migrated context and one per other
context, so 280 contexts on one lost port are walked in about 3N + 2 = 842
cycles (17 us), against 770 cycles at 256. The queue unit's moves follow
behind the walk (specification, section 7.1).

7.3 Free FIFO
-------------

A BIND takes the head. A MIGRATE returns its old context to the tail and
takes the head, or keeps its context when the FIFO is empty. A FREE checks
that the context is HALTING with the generation the operation carries. A FREE
from a context event carries the generation of the event, and a FREE of the
walk carries the generation read by the walk, so a HALT_DONE or HALT_FAILED
left over from an earlier binding of the context is dropped without a record.

8 Retry engine
==============

The waiting-bucket FIFO changes in the write stage. A RETRY is issued in a
free slot when the FIFO is not empty, the engine is armed, no RETRY was issued
in the two previous cycles and no change of the head is waiting in the write
stage. Every RETRY carries a 2-bit tag. A failed retry, and a retry that empties its
list, advance the tag, so a RETRY issued behind them commits as nothing and
writes no record. A failure rotates the bucket to the tail. The engine is
disarmed when the failures since the last event reach the number of waiting
buckets, and armed again by a FREE, a RELEASE, a LINK with up set or
``tick``.

This is the cadence of binding rule 4.5. A retry of the same list follows
three cycles after a successful one. After a retry that empties its list or
fails, the RETRY issued three cycles later still names the old bucket and
commits as nothing, the head change blocks the cycle after it, and the next
bucket is retried six cycles after the first. The gap keeps the wait store
out of the key compare (section 4), because a RETRY one or two cycles behind
a successful one on the same bucket would have to compare the new head key,
which leaves the wait store in the write stage of the retry ahead. Carrying
the unpatched word into the commit stage instead was tried and withdrawn, as
the binding core run record describes, because the model replay then failed
at a RETRY that hit the wrong way.

The unit test ``tests/unit/binding_core_retry.f`` (seed 13) was run on the
RTL of commit 8f3ef06 and gave the figures below from its trace. It posts a
burst of 1,024 requests over 16 keys of one bucket over a background of one
request every 50 cycles, then takes every port down, queues 300 requests and
brings the ports back one after another. All 2,714 requests completed and
the trace replays in the Python model.

============================================  ========================================
Figure                                        Value
============================================  ========================================
successful retries (HIT or BIND records)      1,335
spacing of successive retries on one bucket   at least 3 cycles, exactly 3 in 369 cases
spacing of successive retries on different    at least 5 cycles, exactly 5 in 4 cases
buckets                                       and 6 in 44
longest wait list                             1,019 requests
============================================  ========================================

9 Snapshot
==========

On ``snapshot_request`` the issue stage stops and the pool pauses. When the
pipeline and the queue command FIFO are empty, ``queue_hold_request`` is set.
After ``queue_hold_acknowledge`` the records below are written, one per cycle
at most.

===============  ================================================================
Record           Source
===============  ================================================================
SNAP_BEGIN       live state, bound counts, free count, waiting-bucket count
SNAP_FREE        free FIFO from its head, counter part first
SNAP_GENERATION  walker copy of the context table, every context
SNAP_ENTRY       walker copy of the context table, every bound context, with the
                 state CONNECTING or FAILED as stored, ACTIVE or IDLE from
                 ``context_nonempty``, and the loss mark
SNAP_QUEUE       written by the queues between ``queue_snapshot_start`` and
                 ``queue_snapshot_done``
SNAP_WAIT        waiting FIFO in order, with length and head from the bank words
SNAP_END         then ``snapshot_done`` is pulsed and both holds are released
===============  ================================================================

The snapshot takes one cycle per free context, N cycles each for the
generations and the entries, N + 2 for the queue walk and two per waiting
bucket, at most 4N + 2 cycles (1,122 at 280) while no bucket waits. No binding record is written between SNAP_BEGIN and SNAP_END.
A ``snapshot_request`` that arrives before SNAP_BEGIN is written is served by
the snapshot under way. One that arrives later is held, and a new snapshot
starts two cycles after SNAP_END.

10 Size and timing
==================

The units are synthesized and placed out of context with the flow in
``flow/ooc`` at 67 MHz. The results of the design at 256 contexts on three
seeds are given below. They were not repeated at 280. The run record in ``runs`` holds the reports and the
history.

==============  =====  =====  ===  =====  ====================  ====================
Unit            LUT4   FF     EBR  COMB   Estimate (LUT, EBR)   Fmax (MHz)
==============  =====  =====  ===  =====  ====================  ====================
binding_core    5,884  3,098  28   6,798  8,500, 24             78.7 to 81.7
hash_pipeline   4,370  2,409  21   4,730  4,500, 16             84.1 to 88.4
context_pool    1,038  486    7    1,542  4,000, 8              96.5 to 103.2
==============  =====  =====  ===  =====  ====================  ====================

The hash pipeline exceeds its LUT estimate by 230 COMB (5.1%), most of it
from the failed bindings and the port command counts, and its block RAM
estimate by the wait store and the waiting-bucket FIFO (five blocks). The
binding core as a whole stays 1,702 COMB under its estimate and 4 EBR over. The worst path of the binding core runs
from the wait store through the head patch into the next bucket word, at 12.3
to 12.7 ns. The commit loop is not the worst path of any run.

11 Smoke test
=============

``tests/unit/binding_core_smoke.v`` runs the binding core alone under Icarus
with behavioural stand-ins for the queues and the four packet pipelines, and
the Python model replays its trace from reset. It runs at the image's count
and, through ``binding_core_smoke_256.f``, at 256. Its loads follow the count
N. A round of 6 (N - 2) requests over N - 2 keys fills nearly every context
before a port is lost, so migrations take contexts whose own queues have not
moved. Then 1,200 requests over 2N + 88 keys empty the pool, and a port is
lost once ``free_count`` reads zero, so migrations keep their contexts. The queue stand-in takes a
MOVE and then refuses commands for two cycles plus ``move_cost`` cycles per
moved request. The port stand-in answers CONNECT, HALT and DROP, retires one
request per cycle, fails some CONNECTs and some bindings after CONNECTED, and
sends a HALT_DONE a second time with its old generation once the context
halts a newer binding. The testbench checks the rules below itself.

====================================================  ========================================
Check                                                 Fails when
====================================================  ========================================
no CONNECT before the move out of its context         a port takes CONNECT of a context whose
                                                      MOVE the queues have not yet taken
every request sent belongs to the binding's key       a retired descriptor's key differs from
                                                      the key of the context's CONNECT
no FREE from an event while a newer HALT is open      FREE reason 0 or 1 of a context whose
                                                      latest HALT has not been answered
every HALT finds an empty queue                       HALT of a context with requests queued
every request completes and the pool refills          requests, ``free_count`` or
                                                      ``waiting_count`` differ at the end
no unknown bit in a record or a control output        X or Z after reset
every case is reached                                 any of BIND, HIT, RELEASE, FREE reason 2,
                                                      MIGRATE (one keeping its context, one
                                                      onto a queue not yet moved), FAILED,
                                                      WAIT reasons 0 to 4, two snapshots,
                                                      ten LINK records, or a stale HALT_DONE
                                                      during a newer HALT is missing
====================================================  ========================================
