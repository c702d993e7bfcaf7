5.1 Models
----------

Two Murphi models check the protocol rules before the RTL is written. The
transport model holds the frames exchanged by one initiator context and one
target. The hash pipeline model holds the binding core cycle by cycle, with
every table that the commit stage reads and writes. Both run at the smallest
size at which requests collide. Each model checks ownership, data, order and
progress, and treats a message or event that its state does not expect as an
error.

``make model`` runs ``model/run_models.sh``, which generates each verifier
with rumur, compiles it with ``cc -O2 -mcx16``, runs it on three threads with
a limit of 300 s and writes its output under ``build/model``. The script fails
when a model reports an error, runs past the limit, or prints no pass line and
state count. Progress is checked by a liveness property: from every reachable
state, some path must reach a state in which every request has completed and
every context is back in the pool. Rumur's own deadlock check is off, because
a finished model idles in a loop on itself.

The models as they stand, with NAK rule T5 of the packet pipeline and retries
at least three cycles apart, were run with ``make model`` on the project
build machine, which other jobs shared at the time, and gave the results
below. The times are those of the verifier and leave out generation and
compilation. Runs of each model alone took 94 s and 170 s.

=================  ===========  ===========  ========  ======
Model              States       Rules        Time      Result
=================  ===========  ===========  ========  ======
``transport``      2,592,742    19,234,988   104 s     pass
``hash_pipeline``  1,521,524    10,101,309   191 s     pass
=================  ===========  ===========  ========  ======

The port flow model of section 5.8 was written after the RTL, for review
finding K1, and is run by the same script. Its results are given in that
section.

The earlier models, with every NAK without progress counted as a retry and
retries in consecutive cycles, gave 3,208,541 states in 117 s and 1,742,988
states in 202 s.

5.2 Transport model
-------------------

The model holds one key with its initiator context and its target. Two
requests arrive in order, each of one or two data frames, and both write from
the same remote address, so they collide on the first address and, when both
have two frames, on the second. Each direction of the wire holds two frames
at most, in no order, and a frame can be lost or duplicated. The retry limit
is 1. One link loss moves the context to a new binding, and a request that
arrives after the context has been released opens another, so binding
numbers 0 to 2 are used. Up to two halting bindings can be in progress beside
the binding that carries requests. The initiator keeps the armed flag of the
packet pipeline and answers NAK by rule T5. A frame counts as outstanding
from the moment it is sent until it is acknowledged, where the packet
pipeline counts whole requests from the moment it takes them from the queue.

The checks are the following.

===========  ====================================================================
Property     Check
===========  ====================================================================
Ownership    at most one binding of the key is open at the target, and the target
             never holds a binding number the initiator has not issued
Data         once no request is queued, each address holds the newest request that
             completed with status 0, or a newer one that failed
Data         a request completes with status 0 only if every one of its frames
             was written at the target
Order        within one binding, the target writes frames in request order and
             each request from its first frame
Window       while the current binding is open, the target expects a sequence
             that the initiator still holds (not below the first frame of its
             oldest unacknowledged request)
Retry        a request fails only after a frame was lost or a retransmit time
             passed, so reordered and duplicated frames alone never use up the
             retry limit
Progress     every request completes and the context returns to the pool
===========  ====================================================================

The model leaves the following out. The retransmit time passes only while no
frame is on the wire, so a timeout shorter than the round trip is covered
only through duplicated frames. A frame sent into a full wire is lost. Port
numbers, tags and payload bytes are not modelled, and the request and
fragment carried by a data frame serve the checks only.

5.3 Hash pipeline model
-----------------------

The model holds two contexts, two keys, one bucket of two ways, two ports and
three requests, with at most two port losses and generations counted modulo
4. Contexts and keys are symmetric. The pipeline is modelled as follows.

* The arbiter places one operation per cycle in the read stage, which reads
  the bucket word (both ways and the wait list).
* The operation moves to the commit stage in the next cycle, decides and
  writes the bucket at the end of that cycle.
* A read in the cycle of a commit write returns X, so the read stage takes the
  word written by the commit instead. This is the only bypass, and no
  operation stalls.
* The free FIFO, generations, bound counts, live mask, in-flight counts,
  context states and queue counts are registers. The commit stage reads them
  and changes them at its clock edge.
* Queue commands (ENQUEUE and MOVE) leave the commit stage in commit order and
  land in the queues one or more cycles later.
* The retry engine issues a RETRY only in a cycle at least three after its
  previous RETRY (rule B6). The model has no write stage and no head patch,
  so it shows that the rules hold at this cadence but not why the RTL needs
  it.

The environment chooses freely the key of each request, the cycle in which a
queue command lands, the answers of the ports (CONNECTED, HALT_DONE or
HALT_FAILED), acknowledgements of queued requests, port losses and returns,
the 1 us tick, and the cycle in which the idle scan issues a RELEASE. Any
idle time, including zero, is therefore covered.

The checks are the following.

===========  ====================================================================
Property     Check
===========  ====================================================================
Ownership    a key is in at most one way, a context in at most one way, every
             bound context is in a way that agrees with its key, port and
             generation, the free contexts are exactly the free FIFO without
             repeats, and the bound counts equal the ways on each port
Data         every queued request, and every queue command as it lands, rests on
             the context bound to its key, and a HALTING or free context has an
             empty queue
Order        requests of one key land in arrival order, and a hit never commits
             while an older request of its key waits
Progress     every request is enqueued and acknowledged and every context
             returns to the pool
===========  ====================================================================

The model leaves the following out. With two keys and two ways a bucket is
never full, so WAIT reason 1 is not reached in this run. A copy with three keys
and one port loss (148,817 states, 15 s, with the retry cadence of rule B6)
reaches it and passes, but three keys with two losses ran past the limit on
the earlier model and were not run again. With one bucket the waiting-bucket
FIFO holds only that bucket. Trace records, the capture snapshot, the IDLE
state, the send pointer and REWIND, and the failure status of requests are
not modelled. The walk of the migration sequencer visits contexts in any
order.

5.4 Transport rules set by the model
------------------------------------

The transport rules below are not stated in the transport rules of the
interface (section 5.4) and are required by the model.

====  ==========================================================================
Rule  Statement
====  ==========================================================================
T1    DATA of a binding is sent only after its CONNECT_ACK has been received.
T2    A repeated CONNECT for the open newest binding is answered with
      CONNECT_ACK and leaves the expected sequence unchanged. A CONNECT for
      the newest binding after it has closed is dropped.
T3    A HALT for a binding newer than any the target has seen makes it the
      newest binding, closed, and is answered with HALT_ACK (see C1).
T4    A HALT for the newest binding is answered with HALT_ACK again after it
      has closed. DATA of a closed binding is dropped without reply. The
      target ignores the sequence field of HALT.
T5    NAK n acknowledges every frame below n. A NAK below the cumulative
      acknowledgement is ignored. A NAK that acknowledges something new
      starts a resend while a frame is outstanding. A NAK that acknowledges
      nothing new starts a resend and counts one retry only while the
      binding is armed and a frame is outstanding, and otherwise acknowledges
      only. CONNECT_ACK and every acknowledgement of something new arm the
      binding, and every resend, by NAK or by the retransmit time, disarms it
      (see C7).
T6    An ACK beyond the send pointer moves the send pointer to it, so frames
      already received are not resent.
T7    The initiator drops frames of a binding that is neither its current
      binding nor one it is halting, and ignores CONNECT_ACK, ACK and NAK of a
      binding it is halting.
T8    When CONNECT or DATA reaches the retry limit, every queued request
      completes with status 2 and the binding is closed with HALT. The next
      request for the key opens a new binding (see C2).
====  ==========================================================================

5.5 Binding rules set by the model
----------------------------------

The binding rules below add to section 4 and are required by the model.

====  ==========================================================================
Rule  Statement
====  ==========================================================================
B1    The hit in flight of 4.6 also covers the request of a BIND and the MOVE
      of a MIGRATE. The destination context counts it from commit until the
      queue command lands, and a RELEASE meeting it aborts with reason 1
      (see C3).
B2    A FREE carries the generation of the binding that halted, taken when
      HALT_DONE or HALT_FAILED arrives or when the sequencer issues it. It
      commits only if the context is HALTING with that generation (see C4).
B3    A port loss marks every context that is bound or HALTING on the port.
      The sequencer migrates or frees every marked context, even when the port
      has come up again, and the mark clears when the MIGRATE or FREE
      commits (see C5).
B4    A RELEASE aborts with reason 2 while its context is marked (see C6).
B5    A MIGRATE carries the generation of the context and changes nothing if
      the context no longer holds that binding. A MIGRATE that finds no live
      port at commit changes nothing and leaves the mark set.
B6    RETRY operations are issued at least three cycles apart. The head of
      the wait list is taken at commit, and a RETRY that finds the list empty
      changes nothing and writes no record.
B7    A port command for a port that is down is dropped, and a port loss also
      drops the CONNECT and HALT that the port had not finished.
B8    Queue commands reach the queues in commit order. The commit stage never
      waits for them, so the command path must accept one command in every
      cycle.
====  ==========================================================================

5.6 Counterexamples
-------------------

Each counterexample below was found by a model run against the rules as
first written. The test named beside it must reproduce the sequence and
show that the rule in force prevents the failure.

====  ======================================================================  ======================================================================
ID    Sequence found                                                          Test
====  ======================================================================  ======================================================================
C1    Every CONNECT of a binding is lost and CONNECT fails at the retry       Top-level test whose target model drops every CONNECT of one binding.
      limit. The HALT that follows reaches a target that never saw it.        Its requests complete with status 2, HALT_ACK returns the context to
                                                                              the pool, and the next request for the key opens a new binding.
C2    A request of two frames is sent. Frame 1 overtakes frame 0 and the      Top-level test with retry limit 1 whose target model reorders and
      NAK 0 it causes is duplicated, so the two NAKs exhaust the limit.       duplicates as shown. The next request for the key must complete with
      Frame 0 then arrives, the target expects 1, and every later request     status 0 on a new binding from sequence 0.
      on that binding is numbered from 2 and is NAKed until it fails.
C3    A miss binds context c. CONNECTED arrives while its enqueue is still    ``tests/unit/binding_core_in_flight.f`` at idle time 0, with CONNECTED
      held, the idle scan issues RELEASE, and the release commits with        1 or 2 cycles after CONNECT. In 128 rounds a BIND has its queue
      queue count 0 and no hit in flight. The request lands on a HALTING      command held for 10 cycles, or up to a scan round and three ticks, and
      context.                                                                its CONNECT must leave only after the queues take that command
                                                                              (binding core, section 2.4), so CONNECTED never arrives while it is
                                                                              held. In 128 more a HIT on an idle context with an empty queue is held
                                                                              across a tick and a scan round and must write ABORT reason 1. Every
                                                                              held request must be enqueued on its context while that context is
                                                                              bound.
C4    HALT_DONE for c is waiting to be issued as FREE when its port goes      Binding core unit test that delivers HALT_DONE for c while a lookup
      down, and the sequencer frees c first. c is bound again, connected      burst fills every slot, drops the port in the next cycle, and rebinds
      and released, and the waiting FREE then frees c with its new HALT       and releases c. Exactly one FREE record per halt is written, and c is
      outstanding.                                                            freed only after its own HALT_DONE.
C5    A port goes down and comes up again before the sequencer reaches a      Top-level link-loss test with a loss of 1 us on a port holding
      HALTING context and a CONNECTING one on it, or all ports are down       HALTING and CONNECTING contexts, and a test with all ports down in
      and the same port returns first. The flushed HALT and CONNECT are       which the same port returns first. Every context must connect or
      never sent again, so the contexts stay HALTING and CONNECTING and       return to the pool, and ``free_count`` must return to its value before
      their requests never complete.                                          the loss.
C6    RELEASE of c is in the pipeline when its port goes down and up. The     Binding core unit test that issues RELEASE of c and drops the port for
      release commits and sends HALT on the returned port, and the            one cycle while it is in the read stage. ABORT reason 2 must be written
      sequencer frees c while that HALT is outstanding.                       and c must be migrated.
C7    With every NAK without progress counted as a retry, a request of two    ``tests/unit/packet_pipeline_nak.f`` at retry limit 1. DATA 1 overtakes
      frames is sent, frame 1 overtakes frame 0 and the NAK 0 it causes is    DATA 0 and the copy of its NAK 0 arrives after the resend has started.
      duplicated. The two NAKs use up the retry limit of 1 and the request    The request must complete with status 0 after one resend of two
      fails with status 2 although no frame was lost and no retransmit time   frames. In a second case every DATA 0 is lost, and the binding must
      passed.                                                                 fail on the retransmit time, not on the NAK that answers the resend.
====  ======================================================================  ======================================================================

Under rule T5 as it now stands, the copy of the NAK in C2 is taken as
acknowledgement only. Rule T8 still applies, because a binding can fail
through lost frames and the retransmit time, as in the second case of C7.

5.7 Checks of the models
------------------------

Each model and the run script were seen to fail on a copy with a known fault,
as listed below.

=========================================  =====================================================
Copy                                       Result
=========================================  =====================================================
hash pipeline without the forwarding path  read of an undefined bucket word (the SRAM X) after
                                           two lookups of one key in consecutive cycles
hash pipeline reading the stale word       invariant "a bound context is in a way" fails
hash pipeline whose RELEASE ignores the     "request queued on a context not bound to its key"
in-flight count                            fails as in C3
hash pipeline without rule B4              "freed context still has work" fails as in C6
transport without the older-binding drop   invariant "memory holds the newest completed write"
                                           fails after a migration
transport with the failure rule as         invariant "the target never waits for a dropped
first written                              frame" fails as in C2
transport with rule T5 as first written    invariant "a request fails only after a loss or a
                                           timeout" fails as in C7, after 4,216 states
transport without the armed flag in T5     the same invariant fails after 20,605 states, with the
                                           copy of NAK 0 arriving after the resend has begun
run script with a 5 s limit                transport reported as TIMEOUT, exit status 1
=========================================  =====================================================

The four hash pipeline rows were run on the model with the retry cadence of
rule B6. The in-flight row replaces a copy without rule B1 that was run on
the earlier model. The run script row and the two older transport rows were
not run again on the present models.

The unit test of C7 was seen to fail on a copy of the transport engine whose
NAK decision ignores the armed flag. The request of the first case completes
with status 2, and the binding of the second case fails 12 cycles after the
NAK instead of on the retransmit time.

The unit test of C3 was seen to fail on a copy of the hash pipeline whose
RELEASE ignores the in-flight count. In its first HIT round the release
commits while the queue command is held, and the request is then enqueued on
a context that is no longer bound. On a copy whose CONNECT does not wait for
the queue commands ahead of it, the BIND rounds fail the CONNECT check, and 8
of the 29 that ran before the run stopped wrote ABORT reason 1, so rule B1 was
met there. With the in-flight count also ignored, the second BIND round
releases its context before the request is enqueued.

A probe added to a copy of the transport model, claiming that no request
completes with status 0, fails at once, so the data checks are not vacuous.

5.8 Port flow model
-------------------

The port flow model holds the two paths between the binding core and one
transport (specification, section 6) with no protocol state: the port command
FIFO of the hash pipeline (4 entries, issue only with two free), the command
FIFO of the transport (2 entries), its receive FIFO (2 frames) and its event
queue (1 event). A migration walk issues four MIGRATEs, each a DROP for the
lost port and a CONNECT for this one, and goes ahead of events. The idle scan
issues two RELEASEs, each a HALT of a bound or an unbound context. Three
answers and each bound HALT's HALT_ACK arrive as frames that push an event,
and one HALT timer at the retry limit pushes HALT_FAILED. The transport takes
a frame with event room before a command, a command before a pick, and
reports the HALT_FAILED of an unbound HALT at a pick. Every rule may fire in
any order its guard allows, so the walk may pause between contexts, the
transport may be held and the wire may wait.

The liveness property requires that from every reachable state some path
takes every command and delivers every event to the hash pipeline, and an
assertion fails when an event is pushed into a full queue. The constants
``HALT_WAITS_FOR_ROOM`` and ``TIMER_WAITS_FOR_ROOM`` select the rules. The
results below were run with ``sh model/run_models.sh`` on the project build
machine.

==============================================  ======  ==================================================
Copy                                            States  Result
==============================================  ======  ==================================================
the rule of specification 6.2                   73,470  pass, in 1 s
HALT waiting for event room                     55,647  liveness violated: CONNECT, HALT and the next
                                                        MIGRATE fill both FIFOs while a frame fills the
                                                        event queue, the case of review finding K1
timer pushing into a full queue                 75      assertion "event pushed into a full event queue"
==============================================  ======  ==================================================

The model leaves out the port choice, the queue unit and the queue commands
that hold a CONNECT, the snapshot hold and every other port, which can only
delay the steps it holds. It keeps one transport, because a blocked head of
the shared FIFO stops every port alike.
