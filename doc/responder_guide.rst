================
Target Responder
================

1 Design
========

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

2 Target rules
==============

2.1 Normal operation
--------------------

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

2.2 Memory image
----------------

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

2.3 Special cases
-----------------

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

3 Fault settings
================

3.1 Rates and delay
-------------------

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

3.2 Rules
---------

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

4 Front ends
============

4.1 Co-simulation
-----------------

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

4.2 Raw socket
--------------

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

4.3 Control socket
------------------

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

5 Running
=========

5.1 Options
-----------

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

5.2 On a NIC
------------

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

6 Rates
=======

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
