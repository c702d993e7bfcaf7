======================
Binding Unit Testbench
======================

1 Design
========

``binding_tb`` tests ``binding_core`` and ``request_queues`` joined as in the
engine. The lookup, queue command, ``context_nonempty``, hold and snapshot
ports pass directly between the two units, except that a scenario can shut
the queue command port (``queue_command_shut``), which holds valid low at the
queues and ready low at the binding core. The testbench plays everything
around them: the host side of the queues, four packet pipelines, the link
monitor, the configuration registers, the 1 us tick, the cycle counter and
the snapshot request of trace capture.

Every record that either unit writes is checked as it leaves the unit and is
written to ``trace.txt`` in the trace file format of the reference model, one
record per line, after a configuration line that carries the context count. After the simulation the runner replays that file through the
model. The testbench checks what the model cannot see, such as the queue and
port commands, the descriptor fields and the completions, and the model checks
every binding outcome. The parts are listed below.

=====================================  ======================================================
File                                   Contents
=====================================  ======================================================
``tests/unit/binding_tb.v``            units under test, host, record checks, scenarios
``tests/unit/binding_port_model.v``    packet pipeline model, one instance per port
``tests/unit/binding_core_*.f``        manifests of the scenarios for ``tests/run_tests.py``
=====================================  ======================================================

The testbench is written as synchronous logic. Interface checks and the host
run on the rising edge and sample what the units drive in the cycle that
ends there. Scenarios, background traffic and idle probes run on the falling
edge and only queue work for the host, so no race exists between the two.

2 Stimulus
==========

2.1 Host
--------

A scenario queues posts and doorbells in a plan that the host works through
in order. The host posts a request only when ``credits`` less a post still in
flight is above zero, so every post is taken and no reject occurs. A doorbell
is rung in a cycle without a post. ``completion_ready`` is low in 20% of the
cycles by default and in 90% during slow-host phases of the random scenario.
The tag of a request is its number modulo 65,536, and its host and remote
address and its length are drawn at random.

Keys are built as a 22-bit top above a 10-bit field chosen so that the key
falls in the wanted bucket under the hash of section 4.1 of the
specification. Tops are taken from a bijection of a counter, so no two keys of
a run are equal. Spread keys use random buckets, and bucket keys share one.

2.2 Packet pipeline models
--------------------------

Each port has a model that keeps a state per context and answers the binding
core as a packet pipeline would, without frames. Its behaviour is given below.

==========================  ================================================================
Input                       Behaviour
==========================  ================================================================
CONNECT                     the context becomes CONNECTING and CONNECTED is sent after the
                            connect delay, then the context is ACTIVE, or at the failure rate
                            the CONNECT fails and the context is ACTIVE and failed
unsent request              SEND_NEXT is issued for an ACTIVE context while ``context_unsent``
                            is set and fewer than four of its requests are sent and not retired
sent request                RETIRE with status 0 is issued after the retire delay, REWIND
                            instead at the rewind rate, or the binding fails at the failure
                            rate
failed binding              RETIRE with status 2 is issued until the queue is empty, then
                            FAILED is sent, and a request queued later is retired with
                            status 2 at once
HALT                        the context becomes HALTING and HALT_DONE is sent after the halt
                            delay, or HALT_FAILED for contexts 5 mod 8 when failures are on
HALT, context unknown       HALT_FAILED at once
DROP                        the context is forgotten
link loss                   every context and every pending answer is dropped
link rise                   no command is taken for one cycle per context, as the state walk takes
==========================  ================================================================

A port is live for its model while ``port_up`` and ``port_enable`` are both
set, so a cleared enable bit acts as a link loss on the model too. Commands
that reach a port that is not live are taken and ignored. Delays are drawn
between half the setting and the setting. The settings are listed below.

====================  =======  ==============================================================
Setting               Default  Use
====================  =======  ==============================================================
``command_stall``     20%      cycles with ``port_command_ready`` low
``connect_delay``     60       cycles from CONNECT to CONNECTED
``retire_delay``      120      cycles from SEND_NEXT to RETIRE
``halt_delay``        60       cycles from HALT to its answer
``halt_align``        0        answers to HALT are due on a multiple of this cycle count
``halt_fail``         off      HALT_FAILED for contexts 5 mod 8
``halt_pause``        off      no HALT answer is sent
``retire_pause``      off      only listed keys retire
``rewind_rate``       0        REWIND instead of RETIRE, per thousand
``fail_rate``         0        failures of CONNECT or of a binding at a retire, per thousand
listed keys           none     up to eight keys that do not retire, or the only ones that do
                               while ``retire_pause`` is on
====================  =======  ==============================================================

Every event carries the generation of the binding it belongs to. With
``halt_align`` set, answers of all four ports fall due in the same cycles, so
two ports present HALT_DONE together (review finding R7).

2.3 Links, registers and timer
------------------------------

Every port is up and enabled from reset. The testbench waits for the four
LINK records of the first rise before any traffic. A loss sets
``port_cause`` one cycle before ``port_up`` falls, and a return uses cause 4.
``tick`` is a one-cycle pulse every 50 cycles, which is 1 us at 50 MHz and is
not shortened. ``idle_time`` is set by each scenario to 0 to 40 us.
``snapshot_request`` is a one-cycle pulse, and the next snapshot waits for
``snapshot_done``.

3 Checks
========

The checks of the testbench are listed below. Each failure prints the cycle
and the fields involved, and the run stops after 30 failures.

========================================  ==============================================================
Check                                     Fails when
========================================  ==============================================================
Lookup                                    a lookup does not carry the next posted request and its key,
                                          or names a descriptor still in use
Record fields                             a BIND, HIT or WAIT names a descriptor and key that differ
                                          from the looked-up request, or commits a request twice
Binding                                   a BIND takes a context that is bound or HALTING or a key that
                                          is bound, a HIT misses the key's binding or meets a failed
                                          one, or a RELEASE, MIGRATE or FAILED names a binding that
                                          does not exist
Queue commands                            a command at the queue port differs from the HIT, BIND or
                                          MIGRATE records in commit order
Enqueue                                   a request is enqueued twice or before an earlier request of
                                          its key
Port commands                             a CONNECT or HALT differs from the BIND, MIGRATE and RELEASE
                                          records of its port, a binding number does not rise by one
                                          per bind or migration, or a DROP names a context that neither
                                          migrated from nor was freed on that port
LINK                                      a LINK record is missing or extra for a change of live state,
                                          or its cause differs from ``port_cause`` at a link change
Queue counts                              an ENQUEUE, COMPLETE or MOVE count differs from the count
                                          kept from the records
Queue operations                          SEND_NEXT or RETIRE returns a request not queued on that
                                          context, with fields other than those posted, with a key
                                          other than the binding's, a RETIRE other than the oldest
                                          sent, or a RETIRE with status 0 of a request never sent
HALT                                      a HALT reaches a context that is not ACTIVE or has requests
                                          sent and not retired
Completions                               a completion is out of retire order or its tag or status
                                          differs
SNAP_BEGIN                                the live ports, bound counts or free count differ from the
                                          records
Status                                    ``free_count`` or ``waiting_count`` differs from the records
                                          in each of the 64 cycles after a checkpoint
Held request                              a RELEASE of its context commits before the queues take its
                                          command, it is taken before its hold ends, it is enqueued
                                          on a context other than its commit named or on one not bound
                                          to its key, or the CONNECT of its BIND leaves first
Migration                                 a context is still bound or HALTING on a lost port 19,600
                                          cycles after the loss, or the last MIGRATE or FREE of a loss
                                          comes more than 4,900 cycles after the port fell
End of run                                a request has not been enqueued, retired and completed, a
                                          request completed with status 0 was never sent, a queue is
                                          not empty, a command is unmatched, or ``credits``,
                                          ``free_count`` and ``waiting_count`` are not 2,048, the
                                          context count and 0
Unknown values                            a control output of either unit is X after reset, or a
                                          payload is X while its valid is set (Icarus run)
Trace                                     the replay of the model fails
========================================  ==============================================================

The migration bound of 4,900 cycles is the 100 us of the requirements less
the 2 us that the link monitor may take to report the loss. The status
registers run a cycle or two ahead of the records and retries can commit at
any time, so a checkpoint accepts a match anywhere in its window. Checkpoints
follow each drain and each port loss of the migrate scenario.

4 Scenarios
===========

A scenario is chosen with ``+scenario=NAME`` and every random choice follows
``+seed=N``. Each manifest replays the trace from reset with ``--complete``,
and the snapshot manifest also replays it from its first snapshot. The
scenarios are listed below.

==============  ===============================  ======  ===========================================
Scenario        Manifest                         Seed    Traffic
==============  ===============================  ======  ===========================================
``collision``   ``binding_core_collision.f``     11      groups of 1 to 8 requests over 36 keys of 4
                                                         buckets, then N + 64 new targets at once held
                                                         for 3,000 cycles, then dense streams on 4
                                                         keys whose bindings fail at 30%, then a
                                                         mixed load
``order``       ``binding_core_order.f``         12      24 rounds of a full bucket with two waiting
                                                         requests of a fifth key T and a stream of
                                                         T requests across the release that lets T
                                                         bind (R1)
``retry``       ``binding_core_retry.f``         13      a 1,024-request burst at one bucket over 16
                                                         keys on 1 M/s background, all ports down
                                                         with one returning, and 8 rounds of a full
                                                         bucket X waiting ahead of a bucket Y whose
                                                         context is released (R2)
``idle``        ``binding_core_idle.f``          14      64 targets each revisited 128 times at the
                                                         idle expiry offset by -256 to +255 cycles,
                                                         every offset 16 times (R3)
``migrate``     ``binding_core_migrate.f``       1       40 HALTING contexts, the pool full over
                                                         N + 44 keys and 2,048 descriptors queued,
                                                         20 port losses
                                                         with the counts checked after each and
                                                         CONNECTED answered within 4 cycles, then all
                                                         ports down and one returning (R4)
``snapshot``    ``binding_core_snapshot.f``      16      four snapshots during collision traffic,
                                                         one with a port down and HALT answers held
``in_flight``   ``binding_core_in_flight.f``     18      at idle time 0 and CONNECTED after 1 or 2
                                                         cycles, 128 BINDs of new keys with the
                                                         queue command held for 10 cycles (every
                                                         fourth) or 10 to N + 159, then 128 HITs on
                                                         idle contexts with empty queues held for
                                                         N + 120 to 2N + 119 cycles (C3)
``random``      ``binding_core_random.f``        17      400 phases drawn from bursts, link losses,
                                                         losses with the pool empty, enable changes,
                                                         idle times, held keys, paused answers,
                                                         slow host and snapshots
collision       ``binding_core_four_state.f``    21      ``collision`` shortened, under Icarus with
                                                         the checks for unknown values
==============  ===============================  ======  ===========================================

Some scenarios must also reach their purpose, or they fail. These goals are
given below.

==============  ===============================================================================
Scenario        Goal
==============  ===============================================================================
``collision``   WAIT reasons 1 and 2 and a successful retry occur, two ports present
                HALT_DONE in one cycle, and WAIT reason 4 occurs except in the short run
``order``       a lookup of a bound key joins a wait list that is still not empty
``retry``       each waiter of bucket Y binds while bucket X stays full, within 50 cycles of
                the release in Y
``idle``        a probe commits in every cycle from 4 before to 8 after a release or abort of
                its context, except the cycle of the check itself
``migrate``     at least one MIGRATE and one FREE with reason 2 occur
``snapshot``    four snapshots are written
``in_flight``   every held HIT writes ABORT reason 1 for its context before the queues take its
                command, and all 256 rounds run
``random``      two ports present HALT_DONE in one cycle
==============  ===============================================================================

A hit that commits more than a few cycles before the release check keeps the
idle scan from issuing the release at all, so the window of the idle goal
starts only four cycles before the check.

The context count N is the image's, 280, given by the runner (section 5). The
manifests ``binding_core_collision_256.f`` and ``binding_core_migrate_256.f``
run the same scenarios with N = 256.

5 Running
=========

The runner compiles and runs a manifest with
``python3 tests/run_tests.py tests/unit/binding_core_collision.f`` and keeps
the log and the trace in ``build/tests/<manifest>``. It defines
``DCI_CONTEXTS`` to the ``CONTEXTS`` parameter of ``dci_top`` unless the
manifest defines it. The options of the testbench are listed below.

=====================  ==============================================================
Option                 Effect
=====================  ==============================================================
``+scenario=NAME``     scenario of section 4 (``collision``)
``+seed=N``            seed of every random choice (1)
``+short``             shorter ``collision`` and ``random``
``+limit=N``           fail once the cycle count passes N
``+trace=FILE``        trace file name (``trace.txt``)
``+verbose``           print every lookup, port command and event
=====================  ==============================================================

6 Limits
========

The pipeline models send no frames and keep no timers, so retransmission
and the acceptance of received frames are not exercised. REWIND and
transport failures are drawn at random instead of following from lost
frames. A port model treats a cleared enable bit as a link loss,
which the real packet pipeline does not see, so commands racing an enable
change are not covered. The retry bound of the retry scenario is one tick,
which would also be met by a retry engine driven by the tick alone. The
idle probes aim at the idle expiry without knowing the scan position, so the
coverage of the window around the release comes from the number of probes.
The CONNECT of a BIND waits until the queues take its queue command
(binding core, section 2.4), so the BIND rounds of ``in_flight`` never let
CONNECTED arrive while the command is held, and the RTL never reaches rule
B1 of the Murphi models for a BIND. Those rounds check that the window stays
shut. On a copy whose CONNECT does not wait, they reach ABORT reason 1.
The binding state that the testbench checks against is built from the records
of the binding core itself, so a wrong record that is consistent with every
command and queue operation is left to the model. Each manifest compiles the
testbench again, which takes about a minute in Verilator.

7 Binding core with transports
==============================

``tests/unit/halt_event_room_tb.v`` runs the binding core and the request
queues with four real ``transport_engine`` units in place of the port
models, so the flow control between them (specification, section 6) is the
RTL's own. Each transport has a stand-in for its wire and target
(``tests/unit/halt_target_model.v``). It sends one job per control frame
time (84 wire bytes, 34 cycles) or DATA frame time (134 bytes, 54 cycles),
answers every job after a set delay, and delivers at most one answer per
control frame time into an 8-frame receive FIFO that drops when full, as the
MAC does. A port's answers can be held and released together. In ``directed``
and ``soak`` a port is lost for at least 1,500 cycles, the length of one
MDIO read that the link monitor waits for. The transports take ``port_live``
of the binding core, as in the engine.

The testbench fails when no binding or queue record is written for 1 ms
while requests are outstanding, when an event queue holds more than four
events, when a request does not complete or when the pool does not refill.
The trace of both units replays in the Python model. The scenarios are
listed below.

============  ================================  ====================================================
Scenario      Manifest                          Traffic
============  ================================  ====================================================
``directed``  ``halt_event_room.f``             the failing case of specification 6.3, which must
                                                place a HALT at the head of a full event queue while
                                                the hash pipeline has no room
``soak``      ``halt_event_room_soak.f``        200 phases drawn from bursts of new and recent
                                                keys, held answers, port losses and snapshots
``flap``      ``port_flap.f``                   48 bursts, each followed in turn by a link fall of
                                                1 to 100 cycles, an enable bit cleared for 1 to 4
                                                cycles, a link fall of 1 to 65 cycles inside a
                                                snapshot, or two ports down for 2 to 6 cycles.
                                                Every fall of a live port must give a LINK down
                                                record of the port within 5,000 cycles and before
                                                its next LINK up (specification, section 8)
============  ================================  ====================================================

``tests/unit/transport_halt_tb.v`` drives one transport alone. It fills the
event queue with four CONNECTED events while a HALT of context 0 goes
unanswered, then issues a HALT of an unbound context, a HALT of a bound one,
a DROP and sixteen CONNECTs, each of which must be taken within 50 cycles.
The HALT time of context 0 runs out while the queue is full. Once events are
taken again, every event must arrive exactly once with the generation of its
binding, and no HALT frame may be sent for an unbound context.
