5.1 Memory port
---------------

``memory_port`` arbitrates five sources onto the engine memory port of 2.3:
the payload DMA channels of ports 0 to 3 (sources 0 to 3) and the host
interface (source 4). Every source has a request, write and read port of the
same shape. The DMA channels use the vectors ``dma_memory_*`` with port p at
the slice of 2.2, and the host interface uses ``host_memory_*``. The ports are
listed below, with directions seen from ``memory_port``.

====================================  ========  ======  ===============================================
Port                                  Width     Dir     Function
====================================  ========  ======  ===============================================
``clock``, ``reset_n``                1, 1      in      core clock and reset
``host_memory_request_valid/ready``   1/1       in/out  host request
``host_memory_request_write``         1         in      write when high
``host_memory_request_address``       23        in      16-byte unit address
``host_memory_request_beats``         3         in      beats minus one, inside one 128-byte block
``host_memory_write_valid/ready``     1/1       in/out  write beats of the host, in request order
``host_memory_write_data/mask``       128/16    in      data and byte enables, byte 0 at [127:120]
``host_memory_read_valid``            1         out     read beat for the host, never held off
``host_memory_read_data``             128       out     byte 0 at [127:120]
``host_memory_read_last``             1         out     last beat of a request
``host_memory_read_error``            1         out     the beat carries no data, see below
``dma_memory_request_valid/ready``    4/4       in/out  DMA request per port
``dma_memory_request_write``          4         in      write when high (the DMA channels hold it low)
``dma_memory_request_address``        92        in      23 bits per port
``dma_memory_request_beats``          12        in      3 bits per port
``dma_memory_write_valid/ready``      4/4       in/out  write beats per port
``dma_memory_write_data/mask``        512/64    in      128 and 16 bits per port
``dma_memory_read_valid``             4         out     read beat per port, never held off
``dma_memory_read_data``              512       out     128 bits per port
``dma_memory_read_last``              4         out     last beat per port
``dma_memory_read_error``             4         out     the beat carries no data, per port
``memory_request_*``                  \-        out     engine memory request of 2.3
``memory_write_*``                    \-        out     engine write beats of 2.3
``memory_read_*``                     \-        in      engine read beats of 2.3
====================================  ========  ======  ===============================================

Requests are granted by round robin over the sources with a valid request,
starting after the source granted last. A granted request leaves on
``memory_request_*`` with ``memory_request_source`` set to the source number,
one cycle after the grant at the earliest. A source must not issue a read
whose beats it cannot absorb at one beat per cycle, because read beats are
never held off. Read beats are steered by ``memory_read_source`` and reach
the source one cycle after they are accepted on ``memory_read_*``, in the
order the source issued its reads. The error flag of a beat
(``memory_read_error``) travels with it to the source, so a source can tell
the filler beats of a read cut by an SDRAM domain reset from data. ``memory_read_ready`` is high from the
second cycle after ``reset_n`` is released.

A write request is followed by exactly beats plus one write beats from the
same source. The write port of a source is ready only after its write
request has been taken by ``memory_request_ready``, so no beat reaches
``memory_write_*`` ahead of its request. A further write request from any
source waits until every beat of the previous write has been accepted, while
reads continue to be granted. A source may present its write beats before,
with or after its request. While ``reset_n`` is asserted, and in the first
cycle after it is released, every ready output is low.

5.2 Payload DMA
---------------

Each port has one ``payload_dma`` holding an 8 KB buffer of two 4 KB slots.
The buffer is four 512 x 32 bit two-port SRAM cells, one per 32-bit lane of
a 128-bit read beat, so a beat is written to all four lanes at one address
and a 32-bit word is read from one lane. Word w of slot s is lane w mod 4 at
address 256 s + w / 4. The ports seen by the packet pipeline are listed
below.

=========================  =====  ======  ====================================================
Port                       Width  Dir     Function
=========================  =====  ======  ====================================================
``fetch_valid/ready``      1/1    in/out  fetch one payload into the next slot
``fetch_address``          23     in      16-byte unit address of the payload
``fetch_length``           13     in      payload bytes, 1 to 4,096
``fetch_slot``             1      out     slot that the next accepted fetch fills
``slot_full``              2      out     every beat of the slot's payload is in the buffer
``release_valid/slot``     1/1    in      free a full slot
``read_enable``            1      in      read one word
``read_slot/word``         1/10   in      slot and word within the slot
``read_data``              32     out     word, one cycle after ``read_enable``
=========================  =====  ======  ====================================================

Slots are filled in alternation, starting with slot 0 after reset and after
every port loss. A fetch is accepted while the port is up and the next slot
is free, in the same cycle, because the transport engine commits a data job
with its slot in the cycle of the queue response. A fetch accepted while
another payload is still being issued, or while a refetch waits, waits in its
slot and is issued after them. The payload is read in
ceil(L / 16) beats, split into requests that never cross a 128-byte block,
and the beats are written in order. The slot becomes full with its last beat
and stays full until it is released. A data frame is started only from a
full slot, so the transmit path never waits for memory inside a frame.

When ``port_up`` falls, both slots are freed, issuing stops and every beat
still outstanding is dropped on arrival. No fetch is accepted until the last
outstanding beat has arrived, so a new payload never receives old data.

A beat with ``dma_memory_read_error`` high is written like any other, but
the slot does not become full when the last beat of its payload arrives.
The whole payload is then read again into the same slot, from its first
beat. The refetch is issued once no read of the DMA is still being issued.
With both slots waiting, the older payload is issued first. A refetch that
meets an error beat is repeated in the same way.
The packet pipeline therefore only sees full slots of real data, and a
reset of the SDRAM domain delays the payloads in flight by the restart of
the memory (memory specification, section 7.1) but changes none of them.

5.3 Packet pipeline ports
-------------------------

``packet_pipeline`` has the parameters ``PORT`` (0 to 3), ``CONTEXTS`` and
``CONTEXT_BITS``, and instantiates its own ``payload_dma``. Its ports are
listed below. Slices of the flattened engine ports of 2.5 and 2.6 connect one
to one, and the shared response fields of the request queues go to all four
pipelines. ``port_response_descriptor`` and ``port_response_key`` are not
used. The DMA never writes, so the engine ties ``dma_memory_request_write``
and ``dma_memory_write_valid`` of ``memory_port`` low.

==================================  ========  ======  ================================================
Port                                Width     Dir     Function
==================================  ========  ======  ================================================
``clock``, ``reset_n``              1, 1      in      core clock and reset
``port_up``                         1         in      link state of this port
``tick``                            1         in      1 us strobe
``cycle``                           32        in      engine cycle count for trace stamps
``destination_prefix``              32        in      register ``DESTINATION_PREFIX``
``source_address``                  48        in      registers ``SOURCE_HIGH`` and ``SOURCE_LOW``
``retransmit_time``                 16        in      register ``RETRANSMIT_TIME``, microseconds
``retry_limit``                     8         in      register ``RETRY_LIMIT``
``context_unsent``                  CONTEXTS  in      from the request queues
``port_command_valid/ready``        1/1       in/out  command from the binding core
``port_command_kind``               2         in      0 CONNECT, 1 HALT, 2 DROP
``port_command_context``            9         in
``port_command_key``                32        in
``port_command_generation``         8         in
``port_command_binding``            32        in
``context_event_valid/ready``       1/1       out/in  event to the binding core
``context_event_kind``              2         out     0 CONNECTED, 1 HALT_DONE, 2 HALT_FAILED, 3 FAILED
``context_event_context``           9         out
``context_event_generation``        8         out     generation of the binding the event belongs to
``port_request_valid/ready``        1/1       out/in  queue operation
``port_request_operation``          2         out     0 SEND_NEXT, 1 RETIRE, 2 REWIND
``port_request_context``            9         out
``port_request_status``             4         out     completion status for RETIRE
``port_response_valid``             1         in      this port's bit of the response
``port_response_found/last``        1/1       in
``port_response_tag``               16        in
``port_response_host_address``      23        in
``port_response_length``            13        in
``port_response_remote_address``    32        in
``transmit_valid/ready``            1/1       out/in  frame words to the MAC
``transmit_data``                   32        out     first byte at [31:24]
``transmit_last/bytes/error``       1/2/1     out     bytes in the last word (0 means 4), abort
``receive_valid/data``              1/32      in      frame words from the MAC, never held off
``receive_last/bytes/error``        1/2/1     in
``dma_memory_request_valid/ready``  1/1       out/in  read request to ``memory_port``
``dma_memory_request_address``      23        out
``dma_memory_request_beats``        3         out
``dma_memory_read_valid``           1         in      read beat from ``memory_port``
``dma_memory_read_data``            128       in
``dma_memory_read_error``           1         in      beat carries no data, see 5.2
``trace_valid/record``              1/108     out     TX_HEADER and RX_HEADER records
``frames_sent``                     32        out     counter ``FRAMES_SENT``
``frames_received``                 32        out     counter ``FRAMES_RECEIVED``
``frames_dropped``                  32        out     counter ``FRAMES_DROPPED``
``retransmissions``                 32        out     counter ``RETRANSMISSIONS``
``counter_clear``                   4         in      one-cycle clear of the four counters above, in that order
==================================  ========  ======  ================================================

A counter cleared in the cycle of an event that it counts reads 1 afterwards.
Every counter moves by at most one per cycle, because a rejected frame that
meets a dropped one is counted a cycle later, so bit 0 of a counter toggles
once per event. A receive record that meets a transmit record is presented
one cycle later. A queue operation is held until ``port_request_ready`` and
the pipeline issues the next one only after the response, so at most one is
outstanding.

5.4 Transport state
-------------------

The pipeline keeps the transport state of every context in one CONTEXTS x
144 bit two-port SRAM cell, indexed by context, which takes four block RAMs.
The fields of a word are listed below. A word is valid only while its state
is not NONE, and every word is written to NONE after reset and after a port
loss.

==============  =====  ============================================================================
Field           Bits   Contents
==============  =====  ============================================================================
state           2      0 NONE, 1 CONNECTING, 2 ACTIVE, 3 HALTING
timer           1      the retransmit timer is running
armed           1      a NAK without progress may start a resend
failed          1      the binding reached the retry limit, or in HALTING, the HALT found no binding
retry           8      resends since the last progress
deadline        16     microsecond time at which the timer expires
base            24     first sequence of the oldest request in flight
acked           5      cumulative acknowledgement, as an offset from base (0 to 16)
in_flight       3      requests whose job has been placed and that are not yet retired, 0 to 4
frames          8      frame count minus one of each request in flight, oldest at [1:0]
resend          3      newest requests in flight that the resend is to send
key             32     target key of the binding
generation      8      generation of the binding
binding         32     engine-wide binding number
==============  =====  ============================================================================

The top sequence (one above the highest sequence given to a frame, sent or
not) is the base plus the frame counts of all requests in flight. The next sequence to send is the
base plus the frame counts of the requests in flight that are not waiting to
be sent again. A CONNECT or HALT is due while the state is CONNECTING or
HALTING and the timer is stopped. At most four requests of one context are
in flight, which covers a round trip of four 4 KB requests on the wire
(140 us).

The scheduler reads two flags per context from a second SRAM cell of
CONTEXTS / 16 words of 32 bits, one word per group of 16 contexts: eligible
(ACTIVE, and either failed, waiting to send again or with fewer than four
requests in flight) and control (a CONNECT or HALT is due). The engine
rewrites the word of a context at the end of every operation on it. The
flags are hints only, because the engine reads the state word of a
candidate again before it acts.

5.5 Engine and scheduler
------------------------

One engine per port performs every read-modify-write of the state SRAM, one
context at a time. An operation reads the word, decides, issues its queue
operations one after another and writes the word back. The engine takes its
next operation in the order below.

#. A timer that the sweep has just found expired.
#. A received frame from the receive FIFO (256 entries).
#. A command from the command FIFO (16 entries).
#. A scheduler candidate, while the transmit job queue has room.
#. The next sweep read.

A timer, a frame and a scheduler candidate are taken only while the 4-entry
event queue has room, because each reports at most one event. A command is
taken with the queue full, because no command reports an event and the
binding core takes no event while its port command FIFO lacks room
(specification, section 6). An expired timer found while the queue is full
is dropped and found again by a later sweep.

The scheduler scans one group of 16 contexts per cycle and takes the lowest
context in it whose bit is set in ``(context_unsent & eligible) | control``,
starting after the context picked last, so contexts are served in round
robin. Until the next pick, every look at the group of the context picked
last takes the contexts after it ahead of those before it. The scan stays on
a group while that group has a candidate. Data
candidates are offered only while the DMA accepts a fetch and the job queue
has room.

A picked context with a CONNECT or HALT due has the frame placed in the
transmit job queue, and its timer is started. A picked ACTIVE context issues
SEND_NEXT. A request returned while resend is not zero is the oldest request
waiting to be sent again and keeps its sequence numbers. Any other request
takes ceil(L / 1,024) sequence numbers from the top sequence and enters the
in-flight list. In both cases the DMA is told to fetch the payload, a data
job is placed in the job queue and the timer is started if it was stopped.
A SEND_NEXT that returns nothing changes nothing. A picked context that has
failed retires its queue with status 2 instead.

5.6 Frames
----------

The transmitter takes jobs from the 4-entry job queue in order. A CONNECT or
HALT job is one 46-byte frame. A data job waits for its DMA slot to become
full and is then sent as ceil(L / 1,024) DATA frames, fragment k carrying
bytes 1,024 k onward of the payload at remote address plus 1,024 k, and its
slot is released after the last frame. The fields written are given below
for each frame type.

============  ========  ================  =========  ====  ===============  ==============  ================
Type          Flags     Sequence          Tag        Key   Fragment length  Request length  Remote address
============  ========  ================  =========  ====  ===============  ==============  ================
CONNECT       resent    0                 0          yes   0                0               0
DATA          all       base of request   request    yes   0 to 1,024       L               request's plus
              three     plus k                                                              1,024 k
HALT          resent    top sequence      0          yes   0                0               0
============  ========  ================  =========  ====  ===============  ==============  ================

Every frame carries the context, generation and binding number of the
binding. The first and last fragment flags mark fragments 0 and F-1 of a
request of F fragments. The resent flag is set on a CONNECT or HALT with a non-zero retry
count and on every fragment of a request sent while ``resend`` covers it,
which may be its first sending. A frame of L payload
bytes is 46 + L bytes long. Its last word holds (46 + L) mod 4 bytes, and 0
in ``transmit_bytes`` means 4. Header bytes 44 and 45 (the reserved field)
are zero, so the payload starts in the low half of word 11. A TX_HEADER
record is written when the first word of every frame is formed.

The engine cancels the queued jobs of a context whenever it resends, fails,
connects, halts or drops that context. A cancelled job that has not started
is skipped, and the slot of a cancelled data job is released once it has
filled. A job that has started is always sent to its end.

The receiver parses words 3 to 6 of every frame and checks the frame when
its last word arrives. A frame is passed to the engine only if it has no
``receive_error``, is at least 46 bytes long, carries EtherType 0x88B5 and a
target type (0x81 to 0x84), and its context is below CONTEXTS. The engine
accepts it only if the state of that context is not NONE and the key and
generation match, and it writes an RX_HEADER record with the accepted bit.
Every frame delivered counts in ``FRAMES_RECEIVED``. A frame not passed,
not accepted or lost because the receive FIFO was full counts in
``FRAMES_DROPPED``.

A port keeps taking received frames into its receive FIFO while its engine
is held, and the engine works through them once it is free. The engine is
held while a queue request waits on a snapshot hold (request queue
specification, section 7) and while its event queue is full, which lasts as
long as the binding core takes no event during a migration walk or a
snapshot. The FIFO is sized for the longest of these holds, derived below
at 280 contexts, against frames of 64 bytes arriving back to back at line
rate (84 bytes on the wire, 672 ns).

====================================  ==========================================  ============
Hold                                  Derivation                                  Cycles
====================================  ==========================================  ============
migration of every context            serial sum of specification 7.1, less       4,286
                                      detection
snapshot                              free list, generations, entries N each,     3,170
                                      queue walk N + 2, two per waiting bucket
                                      for 1,024 buckets
total                                 149.1 us, 222 frames                        7,456
====================================  ==========================================  ============

A hold longer than this, such as captures armed back to back during a
migration, can still fill the FIFO, and a frame that finds it full is
dropped and counted.

5.7 Acknowledgement and resend
------------------------------

DATA is sent only after the CONNECT_ACK of its binding. A CONNECT_ACK in
CONNECTING makes the context ACTIVE, stops its timer, clears the retry count
and reports CONNECTED. A HALT_ACK in HALTING sets the state to NONE and
reports HALT_DONE. CONNECT_ACK, ACK and NAK of a HALTING context, and
HALT_ACK of any other state, are ignored.

An accepted ACK or NAK with sequence n acknowledges every frame below n. It
is ignored if n is below the acknowledgement already held or above the top
sequence. Otherwise it retires, oldest first and with one RETIRE of status 0
each, every request in flight whose last frame is below n, including
requests still waiting to be sent again. An n above the acknowledgement
already held is progress. It clears the retry count, sets armed and
restarts the timer while a frame is outstanding.

A resend starts on a NAK with progress, on a NAK without progress while
armed is set, and on a timer expiry, in each case only while a frame is
outstanding. A NAK without progress and a timer expiry count one retry, and
if the retry count already equals the retry limit the binding fails instead.
A resend issues REWIND, sets resend to the number of requests in flight,
clears armed, stops the timer and cancels the context's queued jobs. The
scheduler then sends those requests, oldest first, with their original
sequence numbers.

A NAK without progress while armed is clear is taken as acknowledgement
only. It answers a frame sent before the resend began, or a copy of such a
frame, and acting on it would let reordered and duplicated frames alone use
up the retry limit. Dropping it has the effect of a lost NAK, and the
retransmit time still ends a resend whose frames are lost. This is rule T5
of the protocol models, and the transport model checks with it that a
request fails only after a lost frame or a retransmit time. With this rule
removed, one lost frame ahead of seven more in flight fails both of its
requests at a retry limit of 3 in the smoke testbench, and both cases of
``tests/unit/packet_pipeline_nak.f`` fail at a retry limit of 1.

A binding fails when a DATA resend or a CONNECT reaches the retry limit.
RETIRE with status 2 is issued until the queue is empty, the base moves to
the top sequence, the context is marked failed and FAILED is reported. A
context whose CONNECT fails becomes ACTIVE and failed, and reports FAILED
without CONNECTED. A failed context sends no DATA, and a request that
reaches it later is retired with status 2 at once. The binding core must
release a failed context without waiting for the idle time, and its HALT
closes the binding at the target.

A timer expiry in CONNECTING or HALTING sends the frame again and raises the
retry count. A HALT that reaches the retry limit fails, the state becomes
NONE and HALT_FAILED is reported. A HALT command for a context whose state is
NONE sends no frame. The context becomes HALTING with the failed flag set and
the generation of the command, and its next scheduler pick reports
HALT_FAILED and returns it to NONE. That pick waits for event room like any
other, so the HALT_FAILED follows the command after one scan of the
scheduler (21 cycles in ``tests/unit/transport_halt.f``). Every event carries
the generation of its binding.

5.8 Timers
----------

The engine keeps a 16-bit microsecond time, advanced by ``tick``. A timer
is started by writing the deadline as the time plus ``retransmit_time``, and
it has expired once the time minus the deadline, taken as a signed 16-bit
number, is zero or positive, so the retransmit time must be below 32,768 us.
A timer started just before a tick expires up to 1 us short of the
retransmit time. The sweep reads the word of the next context in every cycle
in which the engine has nothing else to do, and an expired timer becomes an
operation on its context. A full sweep takes N idle cycles, one per context
(280 cycles or 5.6 us in the image), so on an engine with nothing else to do
a timeout acts between 0 and 1 us plus one sweep after its deadline.

Under load the sweep gets only the cycles that frames, commands and picks
leave over, and an expired timer that it finds while the event queue is full
waits for a later sweep. The event queue empties only as the binding core
takes events, which it does not do during a capture snapshot. No bound is
therefore given for the delay of a timeout under load.

The timer of a CONNECT or HALT starts when its job is placed, and that of a
data request when its job is placed with the timer stopped (5.5). The timer
thus also runs while the frame waits in the job queue and for its DMA slot.
A retransmit time that does not cover this wait, the wire and the answer
sends a frame that is only late a second time, and after the retry limit its
requests fail although no frame was lost. The longest wait is that of a
CONNECT or HALT placed behind two 4 KB data jobs whose payloads are not yet
fetched and one more CONNECT or HALT, while every port fetches. The two
payloads are fetched one after the other (5.2), each at a quarter of the
560 MB/s that host memory carries at 70% efficiency (memory specification,
section 5), or at a fifth while a host memory command runs. The table below
gives the times from the placement of the job.

==================================  =========================================  ==========  ===============
Event                               Derivation                                 Four ports  With a host
                                                                                           memory command
==================================  =========================================  ==========  ===============
first payload fetched               4,096 B at 140 or 112 MB/s                 29.3 us     36.6 us
its first frame in the MAC FIFO     plus 268 words x 20 ns                     34.6 us     41.9 us
first data job sent                 plus 4 x 8.75 us                           69.6 us     76.9 us
second job's first frame ready      two payloads fetched, plus 268 words x     63.9 us     78.5 us
                                    20 ns
second data job sent                the later of the two rows above, plus      104.6 us    113.5 us
                                    4 x 8.75 us
control frames sent                 plus 2 x 84 B at 125 MB/s, the CONNECT or  106.0 us    114.8 us
                                    HALT ahead and the frame itself
answer received                     plus 84 B at 125 MB/s                      106.6 us    115.5 us
latency allowance                   plus 1.0 us for memory latency, receive    107.6 us    116.5 us
                                    path and engine
early expiry                        plus 1.0 us, a timer started just before   108.6 us    117.5 us
                                    a tick
==================================  =========================================  ==========  ===============

A data request waits less, because at most one data job is ahead of it and
every acknowledgement of its frames restarts its timer. The least retransmit
time is therefore 109 us, or 118 us while host memory commands run, plus the
time that the target takes to answer a frame. An answer that waits for room
in the event queue (5.5) is not covered.

5.9 Link loss
-------------

When ``port_up`` falls the pipeline drops every context of the port. The
engine drives ``port_up`` from ``port_live`` of the binding core, so it stays
low until the binding core has recorded the loss (specification, section 8). The
scheduler stops, the receive FIFO, the event queue and the job queue are
emptied, and the engine writes NONE into every state word and clears every
flag word, which takes CONTEXTS cycles and repeats while the port stays
down. An operation waiting for a queue response receives it and then ends
without further effect. A frame that has already passed a word to the MAC
is ended at once by a last word with ``transmit_error`` set. The DMA drops
its outstanding reads as described in 5.2. No event is reported for the
dropped contexts, because the binding core migrates or frees them itself.
Commands that arrive while the port is down are taken and dropped. After
``port_up`` rises, commands are taken again once the clearing walk has
finished.

5.10 Rates
----------

The figures below show that one pipeline keeps its gigabit port busy. The
wire figures count preamble, FCS and inter-frame gap.

================================================  ================================  ===============
Quantity                                          Derivation                        Figure
================================================  ================================  ===============
Wire bytes of a full DATA frame                   8 + 14 + 32 + 1,024 + 4 + 12      1,094 B
Payload at line rate                              125 MB/s x 1,024 / 1,094          117 MB/s
Core words of a full DATA frame                   ceil((46 + 1,024) / 4)            268, 5.36 us
Wire time of a full DATA frame                    1,094 B / 125 MB/s                8.75 us
Wire time of a 4 KB request                       4 x 8.75 us                       35.0 us
Slot fill of a 4 KB request at 117 MB/s           4,096 B / 117 MB/s                35.0 us
128-byte requests per port                        1 M/s / 4                         250 k/s, 4 us
Wire bytes per 128-byte request                   84 + 198 + 84                     366 B, 2.93 us
Core words per 128-byte request                   12 + 44 + 12                      68 of 200 cycles
Engine operations per 128-byte request            8 of about 9 cycles               72 of 200 cycles
================================================  ================================  ===============

The smoke testbench of the pipeline measures these rates against a wire
model that passes 2.5 bytes per cycle and charges 24 bytes per frame. Four
contexts writing 4 KB requests reach 117.0 MB/s of payload, and 60 requests
of 128 bytes, each with its own CONNECT and HALT, complete at about 350 k
requests a second (the two simulators draw different random stalls).

The core transmit path carries 200 MB/s against 125 MB/s of wire, so the MAC
FIFO, not the pipeline, sets the pace of a frame. Because a 4 KB payload
takes as long to fetch at the line-rate share of host memory as it takes to
send, the two slots keep the port busy: one slot is sent while the other
fills. A 128-byte request needs its own CONNECT and HALT when its target is
not already bound, and eight engine operations: CONNECT command, CONNECT
sent, CONNECT_ACK, SEND_NEXT, ACK with RETIRE, HALT command, HALT sent and
HALT_ACK. At 250 k requests a second each port uses about a third of its
engine cycles and of its transmit path, and 73% of its wire. The idle
engine cycles left over run the timer sweep.
