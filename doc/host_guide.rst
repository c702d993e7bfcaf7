=====================
Host Software Guide
=====================

1 Design
========

The host library ``dci_host`` drives the engine from a Python 3.11 program
through the host word stream of the interface specification, section 3. It
uses the standard library only and has three layers, with a command-line
tool on top. The modules are listed below.

=============================  ==================================================================
Module                         Contents
=============================  ==================================================================
``dci_host/link.py``           ``CosimLink`` to the co-simulation socket, ``DeviceLink`` to the
                               bridge character device, bridge session events
``dci_host/protocol.py``       command encoders and the upstream parser of the host software
                               specification, section 6
``dci_host/engine.py``         ``Engine``, the engine API, and trace files with gaps
``dci_host/registers.py``      register names, addresses, fields and reset values
``dci_host/responder.py``      ``ResponderControl``, client of the responder control socket
``dci_host/workload.py``       workload files, the request generator and the runner
``dci_host/tool.py``           the ``dci-host`` command-line tool
=============================  ==================================================================

Each command is handed to the link as one write, so the link can tell which
commands a bridge reset cut. Upstream words pass through the parser, and the
engine API matches each register, memory and trace data group to the command
that asked for it, in command order. Completions are matched by tag. Design
time advances only inside an API call that waits for something, or in
``Engine.run``.

2 Installation
==============

The repository root installs both the host library and the reference model
package ``dci_model``, which the trace readback and replay use::

    python3 -m venv venv
    venv/bin/pip install .

This also installs the ``dci-host`` console script. From a checkout without
installing, ``PYTHONPATH=host:model python3 -m dci_host.tool`` runs the same
tool. ``make test-host`` runs the tests of the link and engine layers.

3 Engine API
============

3.1 Calls
---------

``Engine(link, responder=None, timeout_us=None)`` takes a link and, when the
responder runs, its ``ResponderControl``. Its main calls are listed below.
Register arguments are names of ``registers.py`` or addresses.

======================================================  ==================================================================
Call                                                    Action
======================================================  ==================================================================
``open()``                                              reads ``ID``, ``CONFIGURATION`` and ``CREDITS``; the other calls
                                                        open the engine first when needed
``reset(by_pin=False)``                                 core reset by the core bit of ``DOMAIN_RESET`` (or the reset pin
                                                        in the co-simulation), then waits for full ``FREE_CONTEXTS`` and
                                                        ``CREDITS`` and sends ``forget`` to the responder
``configure(...)``                                      writes the transport settings given as keywords (``enable``,
                                                        ``ports``, ``idle_us``, ``retransmit_us``, ``retry_limit``,
                                                        ``destination_prefix``, ``source_address``) and confirms them
``wait_ports(ports=0xF)``                               waits until the ports of the mask are live in ``STATUS``
``read_register(register)``                             register value
``write_register(register, value)``                     sends the write without waiting
``fence()``                                             waits until every command sent so far has been taken
``status()``, ``counters()``                            the status registers and every counter, by name
``load(host_address, data, verify=False)``              writes bytes into host memory
``read_memory(host_address, length)``                   bytes of host memory
``post(tag, key, host_address, length, remote)``        posts one work request within the credits, returns a ``Request``
``doorbell()``                                          releases the posted requests
``wait(tags=None)``                                     waits until the requests of the tags, or all, have an outcome
``outcome(tag)``, ``summary()``, ``requests``           outcome of the latest request of a tag, counts, every request
``arm_trace(classes, trigger, kind)``                   arms the capture with a class mask and trigger source
``follow_trace(chunk=256, poll_us=5)``                  reads the armed capture back while design time runs
``force_trigger()``                                     sets the force trigger bit
``read_trace(path, stop=True)``                         disarms, reads every record back and writes the trace file
``run(duration_us)``                                    lets design time run and collects what arrives
======================================================  ==================================================================

``replay_trace(path, ...)`` in ``dci_host.engine`` replays a trace file in
the model (section 3.5). A wait that passes its time-out raises
``EngineTimeout``. The default time-out is 500 us of design time on the
co-simulation and 100 ms on a device, and ``timeout_us`` sets another.

3.2 Work requests
-----------------

The library never has more requests posted and without an outcome than
``CREDITS`` allows, so in normal use no request is rejected. It keeps an
estimate of the free descriptors. The estimate is set from each read of
``CREDITS`` less the requests posted after that read was sent, falls by one
for each post and rises by one for each completion of status 0 or 2 that
arrives after the read. When the estimate reaches zero, ``post`` reads
``CREDITS`` again every 20 us until a descriptor is free. A tag can be
posted again only once its earlier request has an outcome.

Each posted request ends with one of the outcomes below.

=============  =============================================================================
Outcome        Meaning
=============  =============================================================================
delivered      completion with status 0
rejected       completion with status 1
failed         completion with status 2, retry limit reached
void           outstanding at a core reset, so no completion will come
lost           cut at the link by a bridge reset, or still without a completion when a
               read of ``CREDITS`` returned the full descriptor count after a bridge reset
posted         waiting for its completion
in doubt       sent in a bridge session that ended before the engine was seen to take it
=============  =============================================================================

A read of the full descriptor count proves that every completion of a
request sent before the read was queued ahead of the read's data, because
the credit count rises only when a completion enters the upstream stream. A
completion that arrives after its request was counted lost changes the
outcome to the completion's status and is noted in ``Engine.events``. A
void request never takes a later completion of the same tag, which belongs
to a later post.

3.3 Host memory
---------------

Host memory holds 32-bit words big-endian, so ``load`` turns each four
bytes into one word and pads the data with zero bytes to a multiple of 16.
A load is sent in memory writes of 1,024 words and ends with a read of the
first four words of its last write, which returns only after every write of
the load has been served. ``verify=True`` reads the whole range back and
compares it.

``read_memory`` sends memory reads of 256 words and a fence read behind
them. A group followed by an error word of cause 0x05 is discarded and read
again, as the interface specification requires. Reads and writes cut by a
bridge session are sent again, up to four times.

3.4 Trace
---------

``arm_trace`` writes ``TRACE_CONTROL`` with the arm bit clear and then set,
so every arm starts a new capture. The class mask has bit 0 for the binding
class up to bit 5 for receive headers, and the trigger is given by number or
by name (``arm``, ``force``, ``kind`` or ``external``).

The trace buffer is a ring of 4,096 records, and a record read back frees
its place, so a capture that is read while it runs can hold any number of
records. ``follow_trace`` keeps one trace read of ``chunk`` records
outstanding from then on. Every call that lets design time run sends the
next read as soon as the data of the one before has arrived, and design time
then stops at each upstream word so that no read waits behind a step. A read
that returns fewer records than it asked for has emptied the ring, and the
next is sent ``poll_us`` later. The records are kept in ``Engine.capture``
with the count of groups read.

``read_trace`` clears the arm bit, waits 2 us for the records still in the
merge buffers, takes the followed read that is still out, and stops the
following. It then reads the registers below and reads records in groups of
256 until a group returns none.

==================  =======================================================
Register            Use
==================  =======================================================
``TRACE_STATUS``    [12:0] records written and not yet read, [17] full
``TRACE_LOST``      records not written since the arm
``TRACE_WRITTEN``   records written since the arm, compared with those read
``TRACE_PEAK``      most records held unread at once
==================  =======================================================

The ``TraceResult`` holds every record read since the arm, the gaps, the
four counts (``status``, ``lost``, ``written``, ``peak``) and ``full``.
``faults`` lists what keeps the capture from being whole: a gap, the full
bit, records lost in capture, or a count of records read that differs from
``TRACE_WRITTEN``. ``whole`` is true when the list is empty. A capture that
is not followed fills its ring at 4,096 unread records and ends there with
the full bit set.

The trace file is the model's format. It starts with the line
``# configuration 0x`` and the value of ``CONFIGURATION``, and a second
comment line gives ``TRACE_STATUS``, ``TRACE_LOST``, ``TRACE_WRITTEN`` and
``TRACE_PEAK``. Records that could not be read back are marked by a gap line
at their place in the file, for example::

    # gap after record 4: 4 records missing, bridge session 3 began during a trace read

A gap is written when a bridge session cuts a trace read, followed or not,
when a core reset empties the buffer during the capture, and when a
disarmed capture has fewer records read than ``TRACE_WRITTEN`` counts. In
the last case nothing tells where the records went missing, so the gap is
placed before record 0 and nothing of the capture replays. When exactly one
gap is open its size is the difference from ``TRACE_WRITTEN``, otherwise it
reads "an unknown number of".

3.5 Replay
----------

``replay_trace`` replays the records ahead of the first gap line through
``dci_model.replay`` and returns a ``ReplayResult`` with ``passed``,
``complete``, ``replayed`` and ``skipped``. A trace with a gap is never
reported complete, even when its first part passes.

4 Bridge sessions and resets
============================

4.1 Session events
------------------

A bridge reset empties both FIFOs of the bridge chip and drops the rest of
an upstream group, and host words written while ``usb_reset_n`` is low are
lost. Each link therefore reports every new bridge session as an event.
``CosimLink`` finds it in the session count and the ``usb_reset_n`` level of
each status block, holds written commands while ``usb_reset_n`` is low and
sends them after the rise. From the count of downstream words emptied it
names the commands cut, which are the newest commands still waiting in the
chip. ``DeviceLink`` starts a new session at each reopen of the device,
which follows a read or write error or an end of file.

4.2 What the library does on a new session
------------------------------------------

The actions taken on each event are listed below.

================================  ==================================================================
Affected                          Action
================================  ==================================================================
partial upstream group            dropped by ``UpstreamParser.new_session``
register, memory and trace reads  reported lost: ``read_register`` raises ``LostCommand``, memory
awaiting data                     reads and writes are sent again, a trace read leaves a gap
work requests cut at the link     outcome lost at once
other work requests not yet       in doubt until a completion arrives or a full ``CREDITS`` read
seen taken                        counts them lost
doorbell not yet seen taken       rung again, once
credit estimate                   set again by a read of ``CREDITS``
================================  ==================================================================

The engine keeps its own upstream words through a bridge reset, so groups
that answer commands of the ended session can still arrive in the new one.
The first command of every new session is therefore a marker read of a
register that no command in flight reads (``CREDITS`` when free). Until the
marker's data arrives, every group other than a completion is discarded and
counted in ``Engine.stale_groups``. A whole trace data group that arrives in
this window answers the trace read in flight, because only one trace read is
ever outstanding, and no gap is written for it. A command is seen taken once
the engine answers a later command.

4.3 Core reset
--------------

``reset`` writes the core bit, bit 3 of ``DOMAIN_RESET``, which starts the
reset pin's sequence. The core reset pulls ``usb_reset_n`` low, so the
bridge session ends with it. Every request outstanding at the reset becomes
void, and the trace capture ends. The call then reads ``FREE_CONTEXTS`` and
``CREDITS`` until they equal the context and descriptor counts of
``CONFIGURATION``, and raises ``EngineTimeout`` with both values if they do
not within the time-out. When a ``ResponderControl`` is attached it sends
``forget``, because the engine's binding numbers restart from zero.

Host memory is not reset, but a memory write still in flight when the core
reset falls can be dropped, even after later commands were answered. A
program therefore loads its buffers again after a core reset, or reads them
back, before it posts requests that use them.

A core reset that the library did not request is found only when a setting
written by ``configure`` differs from its reset value. After each new
session the library reads one such register, and when it shows its reset
value the outstanding requests of the ended session become void.

5 Tool
======

5.1 Commands
------------

``dci-host`` takes the link first, ``--cosim SOCKET`` or ``--device PATH``,
with ``--responder SOCKET`` for the control socket and ``--timeout-us`` for
the waits, and then one of the commands below.

=====================================================  ==============================================================
Command                                                Action
=====================================================  ==============================================================
``status``                                             reads and decodes the status registers
``read REGISTER``                                      reads one register, by name or address
``write REGISTER VALUE``                               writes one register and waits until it is taken
``reset [--pin]``                                      core reset (section 4.3)
``configure OPTIONS``                                  writes the transport settings: ``--enable`` or ``--no-enable``,
                                                       ``--ports``, ``--idle-us``, ``--retransmit-us``,
                                                       ``--retry-limit``, ``--prefix``, ``--source``
``load ADDRESS (--file F | --pattern P --length N)``   loads host memory, ``--verify`` reads it back
``dump ADDRESS LENGTH [--output F]``                   reads host memory
``post OPTIONS``                                       posts one request given by ``--tag``, ``--key``,
                                                       ``--host-address``, ``--length`` and ``--remote-address``,
                                                       rings the doorbell and waits for its outcome unless
                                                       ``--no-wait`` is given
``run WORKLOAD [--check]``                             runs a workload file (5.2)
``trace arm [OPTIONS]``                                arms the capture with ``--classes`` (binding, queue, rejection,
                                                       link, transmit, receive or all), ``--trigger`` and ``--kind``
``trace force``                                        sets the force trigger bit
``trace read FILE [--running]``                        reads the capture back into a trace file
``replay FILE [OPTIONS]``                              replays a trace file without a link, with ``--from-reset``,
                                                       ``--contexts``, ``--live`` and ``--complete`` as in the model
``phy PORT CONTROL VALUE``                             sets a PHY control of the co-simulation
``advance MICROSECONDS``                               lets design time run
=====================================================  ==============================================================

The tool exits with 0 on success, 1 on an error or when a request ends
other than delivered, and 2 when a trace read or replay is incomplete
because of a gap. Each invocation opens its own connection, so tags and
credits are not carried from one invocation to the next.

5.2 Workload files
------------------

A workload file is JSON in one of two forms. The first lists requests, each
with ``key``, ``host_address``, ``length`` and ``remote_address`` and an
optional ``tag`` (its position in the list when absent), and the buffers to
load before them::

    {"buffers":  [{"host_address": 0, "pattern": "address", "length": 4096},
                  {"host_address": 8192, "file": "payload.bin"}],
     "requests": [{"key": "0x00010002", "host_address": 0, "length": 1024,
                   "remote_address": 0},
                  {"tag": 9, "key": "0x00010003", "host_address": 8192,
                   "length": 64, "remote_address": 256}]}

A bare list is taken as the requests without buffers. A buffer holds a file,
named relative to the workload file, or a pattern: ``address`` (each word
holds its own byte address), ``zero``, ``ones`` or one byte value.

The second form is a generator::

    {"generator": {"targets": 64, "size": [[128, 3], [4096, 1]],
                   "count": 1000, "rate": 100000, "seed": 1}}

Its fields are listed below.

================  ========  =========================================================================
Field             Default   Meaning
================  ========  =========================================================================
``targets``       none      number of target keys, ``key_base`` upwards
``size``          none      one length in bytes, or a list of ``[length, weight]`` pairs
``count``         none      number of requests
``rate``          none      requests a second of design time; without it, as fast as credits allow
``seed``          1         seed of the target and size draws
``key_base``      0x10000   first key (node 1, queue 0)
``host_address``  0         address of the one payload buffer, loaded with the ``address`` pattern
``remote_base``   0         remote address of the first request of each target; later requests of
                            a target follow at steps of the largest size
================  ========  =========================================================================

Tags run from 0 and wrap at 65,536. A rated workload rings the doorbell after
every request, and one without a rate after every 16. The runner waits for
the earlier request of a tag before it posts the tag again, and reports the
outcomes, the design time taken and the rate reached. Without
``--timeout-us`` the last wait of a workload, which covers its whole
backlog, is given 1 ms plus the payload at 100 MB/s. With ``--check`` it
reads the responder's image of up to 64 delivered requests and compares it
with the host buffer.

6 Running against the co-simulation
===================================

The responder is started first, because the harness connects to its
front-end socket at start and waits at most 10 s for it. The tool or a
program then connects to the harness::

    build/responder/dci_responder --cosim /tmp/front.sock --control /tmp/control.sock &
    build/cosim/dci_cosim --socket /tmp/dci.sock --responder /tmp/front.sock &
    dci-host --cosim /tmp/dci.sock --responder /tmp/control.sock reset
    dci-host --cosim /tmp/dci.sock status

The harness serves one client at a time, so each ``dci-host`` invocation
takes its turn. Design time stands still between invocations. A harness
run is repeatable from its message sequence, and the same calls with the
same responder seed give the same trace.

The ``phy`` command and ``CosimLink.phy`` set a PHY control of the host
software specification, section 2.4, for example link mode 4 on port 2 to
provoke a link loss::

    dci-host --cosim /tmp/dci.sock phy 2 0 4

7 Running against a board
=========================

On a board the library reaches the bridge chip through the character device
of its driver, which must carry the chip's FIFO byte stream with 32-bit
words little-endian::

    dci-host --device /dev/ft60x0 --responder /tmp/control.sock status

Design time is the board's own, so the waits and the workload rate run on
wall time, and ``phy`` and ``reset --pin`` are not available. A bridge reset
is seen only when the driver reports it as a read or write error or an end
of file, after which the library reopens the device. A bridge reset that the
driver hides from the program cannot be told from a pause.

8 Target responder
==================

The target responder ``dci_responder`` is a C program that answers the
engine's transport at the far end of every port. It holds a frame core and
two front ends. The core takes one frame at a time, with its port and time,
applies the target rules and returns zero or more answers, each with a
delay. The co-simulation front end carries frames and answers to and from
the Verilator harness over a Unix stream socket, and the raw socket front
end carries them to and from up to four network interfaces. A control
socket, served on its own thread, sets fault settings and reads the state
back.

The core keeps the state below for every key it has seen.

=============  ===================================================================
Field          Contents
=============  ===================================================================
binding        newest binding number seen for the key
expected       next data sequence the target accepts (24 bits)
open           set by CONNECT, cleared by HALT
bytes          payload bytes accepted for the key since its state was made
port           port of the last frame that the key's current binding handled
=============  ===================================================================

Keys are held in 64 hash tables, each with its own lock, and the memory
image in 64 groups of nodes, each with its own lock. Every port has its own
lock for its settings, rules and counters. One thread per port therefore
runs without waiting on the others, except when two of them reach the same
table or node group in the same instant. The receiving threads of one port
share its lock, so they pass through the core one at a time.

8.1 Target rules
----------------

8.1.1 Normal operation
~~~~~~~~~~~~~~~~~~~~~~

The responder applies the transport rules of the interface document
(Dynamically Connected Initiator Prototype: Interface, section 5.4). The
frames that it answers, and the effect of each, are given below.

==========  ===========================================  ==============================================
Frame       Condition                                    Answer and effect
==========  ===========================================  ==============================================
CONNECT     newer binding, or key not seen               CONNECT_ACK, and the binding is taken and
                                                         opened with expected 0
CONNECT     same binding, open                           CONNECT_ACK again, and nothing changes
DATA        sequence equals expected                     ACK with the advanced expected sequence, and
                                                         the payload is written
DATA        any other sequence                           NAK with expected, and nothing is written
HALT        newer or same binding                        HALT_ACK with the frame's sequence, and the
                                                         binding is taken and closed
HALT        older binding                                HALT_ACK with the frame's sequence, and
                                                         nothing changes
==========  ===========================================  ==============================================

An answer is a 60-byte frame without FCS. Its destination address is the
frame's source address and its source address is the frame's destination
address. It copies the context, generation, key, tag and binding fields of
the frame, carries the sequence given above and zero in the flags, fragment
length, remote address, request length and reserved fields.

A binding B is older than the newest binding N of its key when the 32-bit
difference B - N, taken as a signed number, is negative. The comparison
stays correct across the wrap of the engine's binding counter as long as
two live bindings of one key are less than 2^31 apart.

8.1.2 Memory image
~~~~~~~~~~~~~~~~~~

Accepted payload is written to the memory image of the key's node (key bits
[31:16]) at the fragment's remote address. Addresses wrap at 2^32. The image
is kept in 4 KB pages, each allocated at its first write, with one
written-flag per byte, so ``read`` can tell a zero byte from one never
written.

A DATA frame whose bytes were all written before with the same values is
counted in ``duplicate``. This is the case after a migration, when the new
binding resends requests that the old one had delivered. A duplicate is
still acknowledged and counted in ``bytes``, which therefore holds every
accepted payload byte and not the size of the image.

8.1.3 Special cases
~~~~~~~~~~~~~~~~~~~

The frames below are taken without an answer.

==================================================  ===============================================
Frame                                               Counted in
==================================================  ===============================================
CONNECT or DATA of an older binding                 ``stale``
DATA of a key not seen, of a newer binding, or of   its type only (``data``)
a closed binding
CONNECT of the current binding after its HALT       its type only (``connect``)
shorter than 46 bytes, another EtherType, a type    ``unknown``
other than 0x01 to 0x03, or DATA with a fragment
length over 1,024 or beyond the frame's end
==================================================  ===============================================

A HALT of a key not seen creates its state, closed, so that later frames of
older bindings are dropped as stale. The command ``forget`` clears the
state of every key and keeps the memory image, the counters, the settings
and the rules. The host tool and the co-simulation harness send it at every
core reset, because the engine's binding numbers restart from zero.

8.2 Fault settings
------------------

8.2.1 Rates and delay
~~~~~~~~~~~~~~~~~~~~~

Each port has the settings below, set by ``set PORT NAME VALUE``.

=========  ========================================================================
Setting    Effect
=========  ========================================================================
``drop``   parts per million of valid frames taken without effect and without answer
``nak``    parts per million of in-sequence DATA frames answered by NAK and not
           accepted
``delay``  nanoseconds added to every answer, in design time (co-simulation) or
           wall time (raw socket)
``seed``   seed of the port's generator, which is reset to it
=========  ========================================================================

Each port draws from its own generator (SplitMix64). One value is drawn for
``drop`` on every valid frame and one for ``nak`` on every in-sequence DATA
frame of an open binding, whatever the rates. The sequence of outcomes is
therefore fixed by the seed and the frames of the port, so a co-simulated
run repeats exactly. Every answer sent with a delay above zero is counted in
``delayed``.

8.2.2 Rules
~~~~~~~~~~~

``rule PORT ACTION TYPE COUNT`` acts on the next COUNT frames of TYPE that
arrive on the port, whatever their binding. Rules are kept in the order
given, at most 64 per port, and a frame is taken by the first rule that
matches it. The actions are listed below.

=============  ====================================================================
Action         Effect on the frame
=============  ====================================================================
``drop``       taken without effect and without answer, counted in ``dropped``
``nak``        answered by NAK in place of its normal handling, with the key's
               expected sequence when the frame's binding is the key's newest, else 0
``delay:NS``   handled normally, its answer delayed by NS nanoseconds more
=============  ====================================================================

A rule is applied before the rates, so a frame taken by a ``drop`` or
``nak`` rule is never also dropped by the rate. ``clear-rules`` removes
every rule and sets every rate and delay to zero, and keeps the seeds.

8.3 Front ends
--------------

8.3.1 Co-simulation
~~~~~~~~~~~~~~~~~~~

The co-simulation front end serves the harness on a Unix stream socket
with the FRAME and ANSWERS messages of the host software specification
(Host Software: Co-simulation and Responder Protocols, section 3). It
serves one connection at a time and takes a new one after each ends. A
message with an unknown code, a length below 10 bytes or above 16,394
bytes, a port above 3, or a connection closed inside a message is reported
on standard error and ends the connection. Every answer's delay is given
in picoseconds of design time.

Each socket is bound under a temporary name and renamed to its path once
it listens, so a client that finds the path can connect at once. A socket
left at the path by an earlier run is replaced, and any other file there
stops the responder.

8.3.2 Raw socket
~~~~~~~~~~~~~~~~

The raw socket front end opens one AF_PACKET socket per named interface
and receiving thread, bound to EtherType 0x88B5, so the kernel passes no
other frame. The interface is put in promiscuous mode, because the engine
addresses its frames to the destination prefix and node and not to the
NIC's own address. Frames that the host sends itself are skipped.

Each socket has a TPACKET_V2 receive ring of 4,096 slots of 2,048 bytes, so
a frame is read in place without a system call. A version 3 ring is not
used, because it hands a block to the program only when the block is full
or after a retire timer of at least 1 ms, which is ten times the engine's
default retransmit time. With ``--threads`` above one, the sockets of a
port join a fanout group whose program picks the thread by the low byte of
the frame's key, so every frame of one key is handled by the same thread
and in order. Each thread takes up to 64 frames from its ring and sends
their answers in one ``sendmmsg`` call. Delayed answers wait in the
thread's own queue, ordered by due time, with room for about one million.
Answers bypass the queueing discipline. A transmit ring is not used,
because veth copies each ring frame out again when it forwards it.

Losses outside the core's counters are printed at exit: frames dropped by
the kernel because a receive ring was full, answers lost to a full delay
queue, failed sends and frames longer than a ring slot holds (1,982 bytes).

8.3.3 Control socket
~~~~~~~~~~~~~~~~~~~~

The control socket takes the line commands of the host software
specification (section 4). Up to 16 clients are served at once, because the
host tool and the harness can each hold a connection. A line longer than
4,095 bytes ends its connection. The answer formats that the specification
leaves open are given below.

=======================  ================================================================
Command                  Answer
=======================  ================================================================
``counters [PORT]``      ``ok`` and the thirteen ``NAME=VALUE`` pairs, in the order of the
                         specification's table
``read NODE ADDR LEN``   ``ok`` and one run of two lower-case hex digits per byte, ``xx``
                         for a byte never written; LEN at most 1,048,576, and ADDR plus
                         LEN at most 2^32
``keys``                 ``ok`` and the count, for example ``ok 12``
``rule`` with COUNT 0    ``error``
=======================  ================================================================

8.4 Running
-----------

8.4.1 Options
~~~~~~~~~~~~~

The options of ``dci_responder`` are listed below. Exactly one front end is
used, and the program runs until the control command ``quit``, SIGINT or
SIGTERM.

====================  ===================================================================
Option                Use
====================  ===================================================================
``--cosim PATH``      co-simulation front end on the Unix socket PATH
``--port N=IFNAME``   raw socket front end, port N (0 to 3) on interface IFNAME; repeated
                      for each port
``--control PATH``    control socket on PATH
``--threads T``       receiving threads per port with ``--port``, 1 to 16, 1 unless given
``--log FILE``        one line per frame with its outcome and answer, ``-`` for standard
                      error; it slows the responder
====================  ===================================================================

``make responder`` builds ``build/responder/dci_responder`` with gcc (C11,
-O2). For a co-simulated run the responder is started before the harness:

::

    build/responder/dci_responder --cosim /tmp/dci/responder --control /tmp/dci/control

8.4.2 On a NIC
~~~~~~~~~~~~~~

Each port of the board is cabled to its own NIC port, or to its own VLAN of
a switch that does not forward between them. The responder answers every
0x88B5 frame that reaches an interface, so only one responder may listen
on each segment. The steps are as follows:

1. Raise each interface (``ip link set IFNAME up``). It needs no IP address.
2. Leave the MTU at 1,500 or more. The largest engine frame is 1,070 bytes
   (a 46-byte header and 1,024 bytes of payload), and answers are 60 bytes.
3. Run the responder as root, or give the binary the raw socket capability
   (``setcap cap_net_raw+ep build/responder/dci_responder``). With
   CAP_NET_ADMIN as well, each socket's buffers are raised to 8 MB. Without
   it they are capped by ``net.core.rmem_max`` and ``net.core.wmem_max``,
   which can be raised with sysctl to ride out bursts.
4. Start it with one ``--port`` per cabled port, with N equal to the
   engine's port number, because answers leave on the port their frame came
   in on and the per-port settings and counters follow N.

::

    sudo build/responder/dci_responder --port 0=enp1s0f0 --port 1=enp1s0f1 \
        --port 2=enp2s0f0 --port 3=enp2s0f1 --control /tmp/dci/control

Promiscuous mode is set by the responder and dropped by the kernel when it
exits. The raw socket front end has been run on veth pairs only and never
on a physical NIC. Its version with packet rings and fanout was run as root
only, and the version before it also as an unprivileged user with
CAP_NET_RAW alone. Tagged (802.1Q) frames were not tried.

8.5 Rates
---------

The rates of the core and of the raw socket front end were measured
against two figures. One port at line rate with 4 KB writes is about
114,300 DATA frames a second in and as many ACKs out. With one port of four
lost, each of the other three carries about 1.0 M frames a second each way
of the 128-byte request workload. The measured rates are given below, from
the runs of ``runs/responder_rates.md``.

=======================================================  ======================  ==============================
Measurement                                              Figure                  Result
=======================================================  ======================  ==============================
core, one thread, 4 KB writes                            114,300 frames/s        860,702 in and out, met
core, one thread, request mix on three ports             1.0 M frames/s          2.21 M in, 2.16 M out, met
core, one thread per port, request mix, each thread      1.0 M frames/s          1.74 to 1.80 M in, 1.70 to
                                                                                 1.77 M out, met
veth, 4 KB writes, one port                              114,300 frames/s        221,663 in, 220,982 out, met
veth, request mix, three ports                           1.0 M frames/s          0.19 to 0.20 M in and out at
                                                                                 best, missed
veth, request mix offered faster than handled, one port  1.0 M frames/s          422,143 in, 414,362 out,
                                                                                 missed
=======================================================  ======================  ==============================

The veth runs use four threads a port on each side (``make responder-veth
VETH_THREADS=N`` sets another count). Their figures are bounded by the
kernel's veth path and by the CPU that the shared machine leaves, not by
the core.
None of these rates is a claim for a physical NIC.

9 Verification
==============

The tests under ``tests/host`` run the link and engine layers, the
responder client and the tool against small stand-ins: a co-simulation
harness that decodes the host word stream at one word every 10 ns and
answers in whole groups, a responder control socket, and a pseudo-terminal
as the bridge device. They cover holding words while ``usb_reset_n`` is low,
commands cut by a bridge pulse, completions lost in the bridge and found
after a full ``CREDITS`` read, stale groups after a session, a trace read
cut in its second group and replayed up to the gap, a capture written into
a ring of 16 records that stays whole when followed and fills when not, a
followed read cut by a bridge pulse, a record missing from the readback,
credit accounting over 60 requests with 16 descriptors, a rejection by tag,
core resets by the register bit, the pin and an unannounced reset, and both
workload forms.
The stand-ins are not the real harness. The protocol layer is tested by its
own test file. Planted faults in the library and the tests that caught them
are recorded in ``runs/host_library.md``.
