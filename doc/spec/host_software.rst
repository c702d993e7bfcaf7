======================================================
Host Software: Co-simulation and Responder Protocols
======================================================

1 Design
========

Three programs sit around the prototype when it is driven from a host. The
host library (``dci_host``, Python) speaks the host word stream of the
interface document, section 3. The target responder (``dci_responder``, C)
answers the transport of the interface document, section 5, at the far end of
every port. The co-simulation harness (``dci_cosim``, Verilator) runs the real
``dci_top`` with the SDRAM models and the PHY half of the PHY target model,
and stands in for the board, the bridge chip and the wire.

The three programs talk over Unix stream sockets, as shown below.

================================  ==============  ==============  ==========================
Socket                            Server          Client          Section
================================  ==============  ==============  ==========================
co-simulation (bridge and PHYs)   harness         host library    2
responder front end               responder       harness         3
responder control                 responder       host library    4
================================  ==============  ==============  ==========================

On the board the host library reaches the bridge chip through a character
device instead of the co-simulation socket, and the responder reads and
writes its ports through AF_PACKET raw sockets instead of the front-end
socket. The control socket is the same in both cases.

Every binary message on the sockets of sections 2 and 3 has the layout below.
Fields are little-endian, and frame bytes are in wire order.

======  =====  =====================================================
Offset  Bytes  Field
======  =====  =====================================================
0       4      length of the rest of the message in bytes (code and payload)
4       1      message code
5       n      payload
======  =====  =====================================================

A receiver that reads an unknown code, a length that does not fit the code,
or a closed socket in the middle of a message reports the error and ends the
connection.

2 Co-simulation socket
======================

2.1 Messages
------------

The harness serves one client at a time. Design time stands still between
messages and advances only in a RUN, so a run is repeatable from its message
sequence. The client messages are listed below. Every message is answered,
by STATUS unless the table says otherwise, or by ERROR with a UTF-8 text.

======  ========  ================================================  ===================================================
Code    Message   Payload                                           Action
======  ========  ================================================  ===================================================
0x01    WRITE     32-bit words                                      places the words in the bridge chip's receive FIFO
0x02    RUN       u64 duration in ps, u32 stop mask                 advances design time by the duration, or less when
                                                                    a stop condition of the mask is met (2.3)
0x03    READ      u32 most words                                    answered by WORDS with the upstream words taken
                                                                    from the bridge chip's transmit FIFO, oldest first
0x04    PHY       u8 port, u8 control, i32 value                    sets one PHY control (2.4)
0x05    STATUS    none                                              reports the state
0x06    PIN       u8 pin, u32 level                                 drives a board pin (pin 0 is ``reset_n``)
0x07    QUIT      none                                              answers, then ends the harness
======  ========  ================================================  ===================================================

The harness answers with the messages below.

======  ========  ===========================================================
Code    Message   Payload
======  ========  ===========================================================
0x81    STATUS    the status block (2.2)
0x83    WORDS     32-bit words
0xFF    ERROR     UTF-8 text
======  ========  ===========================================================

2.2 Status block
----------------

The status block is 40 bytes long and holds the fields below.

======  =====  =================================================================
Offset  Bytes  Field
======  =====  =================================================================
0       8      design time in ps
8       4      bridge session, the count of rises of ``usb_reset_n``
12      4      1 while ``usb_reset_n`` is low, else 0
16      4      upstream words waiting in the bridge chip's transmit FIFO
20      4      downstream words waiting, in the receive FIFO or held (2.3)
24      4      downstream words emptied by bridge chip resets, since start
28      4      upstream words emptied by bridge chip resets, since start
32      4      frames sent to the responder, since start
36      4      answers placed on RGMII receive, since start
======  =====  =================================================================

2.3 Bridge chip and sessions
----------------------------

The harness models the bridge chip's 245 synchronous FIFO mode at the bridge
pins, with a 100 MHz ``usb_clock``. Its transmit FIFO holds 1,024 words and
deasserts ``usb_txe_n`` while it is full, so a client that stops reading
holds the upstream stream back as a slow host would. Its receive FIFO has no
limit in the harness.

A fall of ``usb_reset_n`` empties both FIFOs and adds the words emptied to
the counts of the status block. Words of a WRITE that arrives while
``usb_reset_n`` is low are held whole, and they enter the receive FIFO at the
next rise. The words of one WRITE therefore either all enter the FIFO of one
session or are all emptied together with what followed them, so a client
that sends one command per WRITE can tell which commands were cut.

The bridge session counts the rises of ``usb_reset_n``. The first rise after
power-up starts session 1. The stop mask of RUN has the bits below.

===  ================================================================
Bit  RUN stops early when
===  ================================================================
0    an upstream word is waiting in the transmit FIFO
1    the bridge session changes, or ``usb_reset_n`` falls
===  ================================================================

A RUN whose stop condition already holds when it arrives returns at once
without advancing design time. The board behind the socket (power-up reset,
clock offsets, what happens to frames while a port is down) is described in
the co-simulation harness specification.

2.4 PHY controls
----------------

Each port has the PHY half of the PHY target model, with the testbench's
short PHY reset time. Its controls are listed below.

=======  ===================  ====================================================================
Control  Name                 Value
=======  ===================  ====================================================================
0        link mode            0 up, 1 receive clock stopped, 2 receive clock slow, 3 in-band
                              status down, 4 link down reported by the interrupt pin and MDIO
1        clock offset         receive clock offset from 125 MHz in ppm, -200 to 200
=======  ===================  ====================================================================

2.5 Frames and answers
----------------------

The harness takes each frame from RGMII transmit, checks its preamble and FCS,
and sends it to the responder (section 3) at the design time of its last
byte. A frame with a bad FCS or shorter than 64 bytes is counted and not
sent. Each answer is placed on RGMII receive of the same port, with preamble
and FCS added, at the end of its frame plus the answer's delay, or as soon as
the port's receive is idle after that. Answers due to a port whose link mode
is not up are dropped. Design time runs on while answers wait, so an answer
that never comes lets the engine's retransmit timer fire as it would on
wire.

3 Responder front-end socket
============================

The harness connects to the responder's front-end socket at start and sends
every frame in a FRAME message. The responder answers each FRAME with exactly
one ANSWERS message, which can hold no answer. The two messages are listed
below.

======  ========  ====================================================================
Code    Message   Payload
======  ========  ====================================================================
0x10    FRAME     u8 port, u64 design time in ps, frame bytes from the destination
                  address to the end of the padding, without FCS
0x90    ANSWERS   u32 count, then per answer u64 delay in ps, u16 length, frame bytes
                  without FCS
======  ========  ====================================================================

4 Responder control
===================

4.1 Commands
------------

The control socket takes one ASCII command per line and answers each with
one line that starts with ``ok`` or ``error`` and a reason. PORT is 0 to 3
or ``all``, and numbers are decimal unless written with ``0x``. The commands
are listed below.

================================  =========================================================================
Command                           Action and answer
================================  =========================================================================
``forget``                        clears the state of every key; the memory image and counters stay
``clear-memory``                  empties the memory image
``counters [PORT]``               ``ok`` and ``NAME=VALUE`` pairs, summed over ports unless one is given
``reset-counters``                clears every counter
``read NODE ADDRESS LENGTH``      ``ok`` and LENGTH bytes of the image of NODE from ADDRESS, as two hex
                                  digits each, ``xx`` for a byte never written
``key KEY``                       ``ok`` and ``binding=`` ``expected=`` ``bytes=`` ``port=`` of one key, or
                                  ``ok unknown``
``keys``                          ``ok`` and the number of keys with state
``set PORT NAME VALUE``           sets one setting (4.2)
``rule PORT ACTION TYPE COUNT``   applies ACTION (``drop``, ``nak`` or ``delay:NS``) to the next COUNT
                                  frames of TYPE (``CONNECT``, ``DATA``, ``HALT`` or ``ANY``) on PORT
``clear-rules``                   removes every rule and sets every rate and delay to zero
``quit``                          answers, then ends the responder
================================  =========================================================================

4.2 Settings
------------

The settings of ``set`` are listed below. Rates are in parts per million of
the frames of a port and are drawn from a generator seeded by ``seed``, so a
co-simulated run is repeatable.

=============  ====================================================================
Name           Value
=============  ====================================================================
``drop``       rate of frames taken without effect and without answer
``nak``        rate of in-sequence DATA frames answered by NAK and not accepted
``delay``      delay added to every answer, in ns of design time (co-simulation)
               or wall time (raw socket)
``seed``       seed of the rate generator
=============  ====================================================================

4.3 Counters
------------

The counters below are kept per port and summed by ``counters`` without a
port.

=================  ==================================================================
Name               Counts
=================  ==================================================================
``connect``        CONNECT frames received
``data``           DATA frames received
``halt``           HALT frames received
``connect_ack``    CONNECT_ACK frames sent
``ack``            ACK frames sent
``nak``            NAK frames sent
``halt_ack``       HALT_ACK frames sent
``stale``          frames dropped for an older binding number
``dropped``        frames dropped by a rate or rule
``delayed``        answers sent with a delay from a rate or rule
``duplicate``      DATA frames accepted a second time after a migration (same bytes)
``bytes``          payload bytes written to the memory image
``unknown``        frames of another EtherType or type, or too short
=================  ==================================================================

5 Target rules
==============

The responder keeps, for each key, the newest binding number, the expected
data sequence and the bytes received. It applies the transport rules of the
interface document, section 5.4. Binding numbers are compared in
serial-number arithmetic: a binding B is older than the newest N when the
32-bit difference B - N, taken as a signed number, is negative. The
testbench's target model applies the same rule. Answers copy the context,
generation, key, tag and binding fields of the frame they answer. An answer's
destination address is the frame's source address and its source address is
the frame's destination address.

Received payload is written to the memory image of the node (key bits
[31:16]) at the fragment's remote address.

6 Host library protocol layer
=============================

The protocol layer of ``dci_host`` turns commands into words and splits the
upstream stream into groups. Its functions are listed below. Each raises
``ProtocolError`` (a ``ValueError``) for a field outside the ranges of the
interface document, sections 3.1 and 4.8, before any word is sent.

=============================================================  ==========================================
Function                                                       Returns
=============================================================  ==========================================
``no_operation()``                                             words of the command
``register_write(address, data)``                              words of the command
``register_read(address)``                                     words of the command
``work_request(tag, key, host_address, length, remote)``       words of the command
``doorbell()``                                                 words of the command
``memory_write(host_address, words)``                          words of the command
``memory_read(host_address, count)``                           words of the command
``trace_read(count)``                                          words of the command
=============================================================  ==========================================

``UpstreamParser.feed(words)`` returns the groups that the words complete, in
order, as ``RegisterData(address, data)``, ``Completion(tag, status)``,
``MemoryData(words)``, ``TraceData(records)`` (108-bit values) and
``ErrorWord(cause, opcode, word)``. It raises ``ProtocolError`` on an unknown
type, a header with a field out of range or a bit set outside its fields, or
a trace word 0 with bits [31:12] set, and the error text names the word in
hex and its position in the stream. ``UpstreamParser.new_session()`` drops a
partial group and returns the number of its words that had arrived, its
header word included.

Positions in error texts count words from 0 since the parser was made,
across sessions. Groups that a ``feed`` call completed before it raised are
kept in the error's ``groups`` attribute, so none is lost. ``ErrorWord.word``
is the whole error word. The parser accepts an upstream header only with
the field ranges of the interface document: a register address up to
0x01FF, a completion status up to 2, a memory word count that is a multiple
of 4, and an error cause from 0x01 to 0x05.
