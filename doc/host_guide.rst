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
by name (``arm``, ``force``, ``kind`` or ``external``). ``read_trace``
clears the arm bit, waits 2 us for the records still in the merge buffers,
reads ``TRACE_STATUS`` and ``TRACE_LOST``, and reads records in groups of
256 until a group returns none.

The trace file is the model's format. It starts with the line
``# configuration 0x`` and the value of ``CONFIGURATION``, and a second
comment line gives ``TRACE_STATUS`` and ``TRACE_LOST``. Records that could
not be read back are marked by a gap line at their place in the file, for
example::

    # gap after record 4: 4 records missing, bridge session 3 began during a trace read

A gap is written when a bridge session cuts a trace read, when a core reset
empties the buffer during the capture, and when fewer records are read back
than ``TRACE_STATUS`` counted. When exactly one gap is open its size is the
difference from ``TRACE_STATUS``, otherwise it reads "an unknown number of".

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
outcomes, the design time taken and the rate reached. With ``--check`` it
reads the responder's image of up to 64 delivered requests and compares it
with the host buffer.

6 Running against the co-simulation
===================================

The co-simulation harness and the responder are started first, each with
its sockets, and the tool or a program then connects to the harness::

    build/cosim/dci_cosim --socket /tmp/dci.sock --responder /tmp/front.sock
    build/responder/dci_responder --cosim /tmp/front.sock --control /tmp/control.sock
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

9 Verification
==============

The tests under ``tests/host`` run the link and engine layers, the
responder client and the tool against small stand-ins: a co-simulation
harness that decodes the host word stream at one word every 10 ns and
answers in whole groups, a responder control socket, and a pseudo-terminal
as the bridge device. They cover holding words while ``usb_reset_n`` is low,
commands cut by a bridge pulse, completions lost in the bridge and found
after a full ``CREDITS`` read, stale groups after a session, a trace read
cut in its second group and replayed up to the gap, credit accounting over
60 requests with 16 descriptors, a rejection by tag, core resets by the
register bit, the pin and an unannounced reset, and both workload forms.
The stand-ins are not the real harness. The protocol layer is tested by its
own test file. Planted faults in the library and the tests that caught them
are recorded in ``runs/host_library.md``.
