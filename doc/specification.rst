=========================================================
Dynamically Connected Initiator Prototype: Specification
=========================================================

1 Design
========

The prototype carries the NIC's dynamically connected initiator engine,
written as ASIC RTL, inside a shell that exists only on the FPGA. The engine
runs in the 50 MHz core clock domain. The shell holds everything that touches
a pin: the USB FIFO bridge, four RGMII gigabit MACs, two SDR SDRAM
controllers that emulate host memory, the PLLs and every clock domain
crossing.

A work request is posted by the host through the bridge into the descriptor
store and released by a doorbell. The dispatcher feeds each released request
into the hash pipeline, which looks its target up in a 4-way table of 1,024
buckets. A hit queues the request behind the bound context. A miss binds a
free context, inserts the target, assigns a port and queues the request on
the new context. The port's packet pipeline sends CONNECT and then the data
frames, whose payload its DMA channel has fetched from host memory. The
target's acknowledgements retire requests from the head of the queue, and
each retired request returns a completion to the host. A context whose queue
stays empty for the idle time is released through the hash pipeline and sends
HALT, and it returns to the pool when HALT is acknowledged.

2 Units
=======

2.1 Hierarchy
-------------

The design is divided into the units below. Engine units are ASIC RTL and
use only the cells of section 3. Shell units exist only on the FPGA.

========================  ======  ===================================================
Module                    Side    Contents
========================  ======  ===================================================
``dci_top``               shell   pins, PLLs, I/O cells, reset synchronizers
``host_bridge``           shell   USB FIFO bus, command and response crossing FIFOs
``gigabit_mac``           shell   RGMII, framing, FCS, speed-bridge FIFOs (one per port)
``link_monitor``          shell   MDIO master, clock watchdogs, link state
``sdram_controller``      shell   one SDR SDRAM (one per device)
``memory_subsystem``      shell   arbiter, interleave, memory crossing FIFOs
``dci_engine``            engine  the engine top level
``host_interface``        engine  command decoder, registers, upstream stream
``request_queues``        engine  descriptor store, posted list, context queues, done list
``hash_pipeline``         engine  target table, wait lists, retry engine, commit stage
``context_pool``          engine  free FIFO, generations, port loads, idle scan, migration
``packet_pipeline``       engine  transport of one port, its scheduler and timers
``payload_dma``           engine  payload buffer of one port
``memory_port``           engine  arbiter of DMA and host accesses to host memory
``trace_capture``         engine  trigger, record merge and the trace buffer
========================  ======  ===================================================

.. include:: spec/ports.rst

3 Cells and wrappers
====================

The engine instantiates three kinds of library cell and nothing specific to
the FPGA. Each cell has an ASIC simulation model under ``rtl/cells/model`` and
an FPGA wrapper of the same name and ports under ``rtl/cells/fpga``.

======================  ===============================================  ======================================
Cell                    ASIC simulation model                            FPGA wrapper
======================  ===============================================  ======================================
``cell_sram_sp``        synchronous single-port SRAM, one cycle read     inferred block or distributed RAM
``cell_sram_tp``        one write and one read port, one clock           inferred block or distributed RAM
``cell_sram_dc``        one write and one read port, two clocks          inferred block or distributed RAM
``cell_clock_gate``     latch-based clock gate                           clock passes through
``cell_timer_divider``  one-cycle tick every ``DIVISOR`` cycles          counter with the same tick
======================  ===============================================  ======================================

The SRAM models return X on a read of a word never written and on a read of
the address written in the same cycle. The engine never relies on read
during write, and forwards a value still being written instead. Every
register behind a clock gate also uses the gate's enable, or a stronger one,
as its load enable, so passing the clock through changes no behaviour. The
shell uses only ``cell_sram_dc`` from this library.

4 Binding rules
===============

.. include:: spec/binding.rst

5 Unit documents
================

Each unit and each model is specified further in a document of its own,
listed below.

============================  ===========================================================
Document                      Contents
============================  ===========================================================
``spec/models.rst``           protocol models, their size, results and the rules they set
``spec/model.rst``            Python reference model, trace file and stimulus formats
``spec/binding_core.rst``     hash pipeline and context pool implementation
``spec/request_queues.rst``   descriptor store, context queues, done list
``spec/packet_pipeline.rst``  memory port, payload DMA, transport per port
``spec/trace_capture.rst``    trigger, record merge, trace buffer
``spec/shell.rst``            crossing FIFOs, MACs, watchdogs, link monitor
``spec/memory.rst``           SDRAM controllers, interleave, I/O budget, reset rules
``spec/top.rst``              clock plan, reset plan, pin and bank plan, bridge budget
``spec/unit_testbench.rst``   binding core unit testbench
``spec/testbench.rst``        top-level testbench
============================  ===========================================================

6 Flow control between binding core and ports
======================================

The binding core and the four transports are joined by two paths that run in
opposite directions. Port commands (CONNECT, HALT and DROP) leave the commit
stage through the port command FIFO of the hash pipeline, 8 entries shared by
the four ports and passed on in order, into the 16-entry command FIFO of each
transport. Context events (CONNECTED, HALT_DONE, HALT_FAILED and FAILED)
return from the 4-entry event queue of each transport to the issue stage.
The hash pipeline issues an operation, an event included, only while its
port and queue command FIFOs have room for every operation in flight, and
LINK operations and the migration walk go ahead of events. The event path
therefore drains only while the command path moves, and no command at the
head of a FIFO may wait for room that only the hash pipeline can free.

6.1 Waits
---------

The waits of every command and queue request are listed below. None of them
depends on the hash pipeline taking an event, so the command path drains in
bounded time whatever the state of the event queues, and the events follow
once the hash pipeline has room.

=========================  ============================  ================================================  ===========================
Command or request         Path                          Waits for                                         Freed by
=========================  ============================  ================================================  ===========================
CONNECT                    commit stage to transport     every queue command committed before it to be     request queues, transport
                                                         taken, room in the transport command FIFO, an     engine
                                                         idle transport engine
HALT                       commit stage to transport     room in the transport command FIFO, an idle       transport engine
                                                         transport engine
DROP                       commit stage to transport     as HALT, and is taken at once by a port that is   transport engine
                                                         down
ENQUEUE, MOVE              commit stage to queues        the grant of the queue unit, a MOVE walk ahead    request queues
                                                         of it, a snapshot hold
SEND_NEXT, RETIRE, REWIND  transport to queues           as ENQUEUE                                        request queues
transport operation        inside one transport          one queue request at a time, and for a data       request queues, DMA, MAC
                                                         pick a DMA slot and job room
context event              transport to hash pipeline    room in both command FIFOs of the hash pipeline,  the command path
                                                         no LINK or walk operation waiting
=========================  ============================  ================================================  ===========================

A transport takes its commands between its own operations, and a frame that
goes first is one bounded operation. A received frame, a scheduler pick and a
timer operation each wait for event room, but while they wait the engine
still takes commands. The snapshot hold and the MOVE walks of the queues end
by themselves. A port that is down takes and drops every command.

6.2 Rule
--------

A transport takes every command with its event queue full, and no command
pushes an event. A HALT for a context that holds no binding sends no frame.
The context becomes HALTING, marked failed, and its next scheduler pick
reports HALT_FAILED with the generation of the command. An expired timer that
the sweep finds while the queue is full is left for a later sweep. No
operation therefore pushes an event into a full queue, and a command never
waits for one.

The rule is the transport's own and changes no binding record, so the Python
model is unchanged. A HALT_FAILED of an unbound HALT comes one scheduler scan
later than before, and it now carries the generation of the halted binding,
where it carried the generation left in the state word. The port flow model
(model document, section 5.8) holds the two paths at a reduced size and
shows that every command is taken and every event reaches the hash pipeline.

6.3 Failing case before the rule
--------------------------------

With the HALT waiting for event room, the engine deadlocked as follows. A port
is lost with one long queue on it, so the queues hold every transport while
the queue moves. A context on port 0 is released meanwhile, and its HALT
reaches the head of port 0's command FIFO while that transport is held on a
queue request and its receive FIFO fills with CONNECT_ACKs. A second port is
lost at once, and its walk fills the port 0 FIFO with CONNECTs behind the
HALT. When the queues let go, port 0 turns four CONNECT_ACKs into events and
the HALT waits for room. The walk takes every opening of the hash pipeline,
so no event is taken, both command FIFOs fill and the engine stops. The
commands CONNECT and DROP were already taken with the queue full, and the
queue commands and requests never waited on the hash pipeline, so HALT was
the only command with this wait. ``tests/unit/halt_event_room.f`` reproduces
the case, and ``tests/unit/transport_halt.f`` takes a HALT of a bound and of
an unbound context, a DROP and sixteen CONNECTs with the event queue full.

7 Context count
===============

The context count N is the ``CONTEXTS`` parameter of ``dci_top``, which
passes it to the engine. The image has N = 280. N = 256 is a legal build of
the same RTL, and CI lints it and runs the binding core's collision,
migration and smoke unit tests at it. Context numbers, bound counts and the
free FIFO address are 9 bits wide at either count, and the pool and queue
tables stay within their block RAMs. The unit testbenches take N from the
test runner, which reads it from ``dci_top``, and the top-level testbench
reads it from ``CONFIGURATION`` after reset. Every trace file carries the
configuration value, and the reference model takes N from it.

The durations that follow from N are listed below for both builds. Cycles
are core cycles at 50 MHz.

=============================================  ==============  ============  ============
Duration                                       Cycles          N = 256       N = 280
=============================================  ==============  ============  ============
queue context clear after reset                N               256 (5.1 us)  280 (5.6 us)
SNAP_QUEUE walk of a snapshot                  N + 2           258           282
timer sweep of a packet pipeline               N idle cycles   256 (5.1 us)  280 (5.6 us)
packet pipeline state walk after a link rise   N               256           280
migration walk, every context on one port      about 3N + 2    about 770     about 842
=============================================  ==============  ============  ============

7.1 Link-loss migration budget
------------------------------

The worst link loss puts every binding on one port and loses that port with
every descriptor queued. This happens when three ports are down, so that
every bind lands on the fourth, and that port is lost after another has
returned. The requirement is that every request of the lost port has moved,
each with its MOVE record, within 100 us of the loss.

The link monitor reports the loss within 2 us (100 cycles). The budget then
takes the migration of each context in series, with no credit for the walk
running ahead of the queue unit. A context holding n requests costs three
cycles of the walk for its MIGRATE, one cycle for its queue command, and
max(4, n + 2) cycles in the queue unit, which writes one MOVE record per
request during that time. With every context holding at least two requests
this is n + 6 cycles. The figures at the image's size are given below.

==========================================  ================================  ===============
Step                                        Derivation                        Figure
==========================================  ================================  ===============
detection                                   link monitor bound                100 cycles
walk, command and queue moves               2,048 + 6 x 280                   3,728 cycles
total                                                                         3,828 cycles
time at 50 MHz                                                                76.6 us
margin against 100 us                                                         23.4 us
==========================================  ================================  ===============

At 256 contexts the same sum is 2,048 + 6 x 256 + 100 = 3,684 cycles
(73.7 us). A context holding fewer than two requests costs eight cycles, up
to two more than n + 6, so the sum is largest when one context holds every
request and every other context none: 279 x 8 + 2,054 + 100 = 4,386 cycles
(87.7 us), still within the limit.

A move ends when the queue unit presents its last MOVE record, because the
unit takes no other operation until then. The MOVE records of one walk all
carry the stamp of the MOVE command, and record k of the walk is presented
at that stamp plus 2 + k, so the last record of a walk of n requests follows
its stamp by n + 1 cycles. The runs measure the bound to that cycle.

Both ends of the budget were run at 280 contexts, with 2,048 descriptors in
use, the pool empty, every context bound on port 0 and port 0 lost with its
RXC stopped. The figures are given below, from
``runs/link_loss_worst_context.md``.

===================================  ======================================  ===========  ===========  =========
Case                                 Manifest                                Serial sum   Last MOVE    Stamp
===================================  ======================================  ===========  ===========  =========
every context holding 7 or 8         ``tests/full/top_link_loss_worst.f``    76.6 us      53.06 us     52.90 us
requests
one context holding 2,048, the       ``tests/full/top_link_loss_worst_``     87.7 us      68.58 us     27.60 us
other 279 none                       ``context.f``
===================================  ======================================  ===========  ===========  =========

In the second case LINK came 68 cycles after the loss. The walk runs ahead
of the queue unit, and the 280 MIGRATE operations followed each other every
3 to 5 cycles, 1,302 cycles from the first to the last, so an empty move
costs about 4.7 cycles in series against 8 in the budget. The move of the
last context then held the queue unit for 2,049 cycles (41.0 us). The total
of 3,429 cycles leaves 31.4 us to the limit, so the migration needs no
redesign.

8 Port losses between binding core and ports
============================================

Both the binding core and the packet pipeline of a port act on a loss. The
packet pipeline clears every context of its port in the cycle in which its
``port_up`` input falls. The binding core marks and migrates the contexts of
the port when the LINK operation of the loss commits, and it issues a LINK
operation only while the hash pipeline is open, so the operation can wait
behind full command FIFOs, the LINK of another port or a snapshot.

8.1 Rule
--------

Every fall of a live port is a loss, however short. A port whose link or
enable bit falls while it is live, or while its LINK up is in the pipeline,
stays down until its LINK down commits, and only then can it come up again.
The binding core keeps this state and drives it as ``port_live`` to the
packet pipelines and to ``STATUS``, so the pipeline of a port and the binding
core see the same losses. A fall while the binding core already holds the
port down changes neither, because no binding is open on the port.

Between the fall and the commit of the LINK down the port takes and drops
every command, as in a longer loss, and reports no event. The Python model
and the hash pipeline model are unchanged, because both already treat a loss
as one step that marks the contexts of the port and ends the commands sent to
it, and the rule makes the RTL behave in the same way.

8.2 Failing case before the rule
--------------------------------

Before the rule, each packet pipeline took ``port_up`` and ``port_enable`` of
its port directly, and the binding core compared the same value with its live
state only when it issued a LINK operation. A fall that ended before the
issue was never recorded. A capture armed under traffic, for example, holds
the hash pipeline for its snapshot, and two register writes that clear and
set an enable bit meanwhile take the port down for two cycles. The transport
clears every context of the port, while the binding core keeps the bindings
and sends no CONNECT again, so the requests queued on the port never complete
and their contexts never return to the pool. Two ports that fall in the same
cycle for a few cycles lose the second one in the same way, because one LINK
operation is in the pipeline at a time. ``tests/unit/port_flap.f`` and
``tests/top/top_port_flap.f`` reproduce both cases.
