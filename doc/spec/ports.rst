2.2 Conventions
---------------

Every module has ``clock`` and an active-low ``reset_n``, asserted
asynchronously and released synchronously to ``clock``. A transfer takes
place in a cycle with ``valid`` and ``ready`` both high. Ports of the four
packet pipelines are flattened into vectors with port p at the slice
``[W*(p+1)-1:W*p]``. Context numbers are ``CONTEXT_BITS`` = 9 bits wide and
there are ``CONTEXTS`` contexts (280 in the image, 256 in the legal smaller build). Descriptor numbers are 11 bits wide.
Host memory is addressed in 16-byte units with 23 bits. A trace record is 108
bits with the layout of the interface document, and every source stamps it
from the engine-wide 32-bit ``cycle`` counter.

2.3 Engine boundary
-------------------

``dci_engine`` runs on the core clock. Its ports to the shell are listed
below.

==============================  ======  ===  =========================================================
Port                            Width   Dir  Function
==============================  ======  ===  =========================================================
``command_valid/ready/data``    1/1/32  in   host words from the bridge
``upstream_valid/ready/data``   1/1/32  out  words to the bridge
``memory_request_valid/ready``  1/1     out  host memory request
``memory_request_write``        1       out  write when high
``memory_request_address``      23      out  16-byte unit address
``memory_request_beats``        3       out  beats minus one, 16 bytes each, inside one 128-byte block
``memory_request_source``       3       out  0 to 3 DMA of that port, 4 host
``memory_write_valid/ready``    1/1     out  write beats, in request order
``memory_write_data/mask``      128/16  out  data and byte enables, byte 0 at [127:120]
``memory_read_valid/ready``     1/1     in   read beats, in request order
``memory_read_data``            128     in   data, byte 0 at [127:120]
``memory_read_source/last``     3/1     in   source of the request, last beat
``memory_read_error``           1       in   with the beat, high on a filler beat that carries no data
``transmit_valid/ready``        4/4     out  frame words per port
``transmit_data``               128     out  32 bits per port, first byte at [31:24]
``transmit_last/bytes``         4/8     out  last word, valid bytes in it (0 means 4)
``transmit_error``              4       out  with last, the frame must be dropped or sent bad
``receive_valid/data``          4/128   in   frame words per port, never held off
``receive_last/bytes/error``    4/8/4   in   last word, valid bytes, bad FCS or cut frame
``port_up``                     4       in   link monitor state, synchronized
``port_cause``                  12      in   3 bits per port, LINK cause of the last change
``port_live``                   4       out  port up, enabled and no loss pending, flushes its MAC while low
``shell_register_*``            \-      out  register bus to shell registers, see 2.4
``trigger_in``                  1       in   external trace trigger, synchronized
==============================  ======  ===  =========================================================

A transmit frame starts at the destination MAC address and ends with the last
payload byte. The MAC adds preamble, padding and FCS. A receive frame is
delivered the same way with the FCS removed.

2.4 Register bus
----------------

The host interface is the register bus master. A write is one cycle of
``register_write`` with address and data. A read is one cycle of
``register_read`` and the addressed unit returns ``register_read_data`` in the
next cycle. Shell registers sit at addresses 0x0100 to 0x01FF and are reached
through ``shell_register_write``, ``shell_register_read``,
``shell_register_address`` (8 bits), ``shell_register_write_data`` and
``shell_register_read_data`` with the same timing.

2.5 Request queues
------------------

``request_queues`` holds the descriptor store. Its ports are given below.

================================  ============  =======================================  ================================================
Port                              Width         Dir                                      Function
================================  ============  =======================================  ================================================
``post_valid``                    1             in                                       store one work request, only while credits > 0
``post_tag/key``                  16/32         in                                       request fields
``post_host_address``             23            in                                       16-byte unit address of the payload
``post_length``                   13            in                                       payload bytes, 1 to 4,096
``post_remote_address``           32            in                                       target address
``credits``                       12            out                                      free descriptors
``doorbell``                      1             in                                       release every posted request
``lookup_valid/ready``            1/1           out                                      released request to the hash pipeline
``lookup_descriptor/key``         11/32         out
``queue_command_valid/ready``     1/1           in                                       commit stage command
``queue_command_move``            1             in                                       0 enqueue, 1 move a whole queue
``queue_command_descriptor``      11            in                                       enqueue: request to append
``queue_command_context``         9             in                                       enqueue target, or move destination
``queue_command_old_context``     9             in                                       move source
``context_nonempty``              CONTEXTS out  queue count not zero, registered
``context_unsent``                CONTEXTS out  an unsent request is queued, registered
``port_request_valid/ready``      4/4           in                                       queue operation from a packet pipeline
``port_request_operation``        8             in                                       2 bits per port, see below
``port_request_context``          36            in
``port_request_status``           16            in                                       completion status for RETIRE
``port_response_valid``           4             out                                      one-hot, one response per cycle
``port_response_found/last``      1/1           out                                      see below
``port_response_descriptor``      11            out
``port_response_tag/key``         16/32         out
``port_response_host_address``    23            out
``port_response_length``          13            out
``port_response_remote_address``  32            out
``completion_valid/ready``        1/1           out                                      to the host interface
``completion_tag/status``         16/4          out
``hold_request/acknowledge``      1/1           mixed                                    snapshot hold
``snapshot_start/done``           1/1           mixed                                    write SNAP_QUEUE records
``trace_valid/record``            1/108         out                                      queue group records
================================  ============  =======================================  ================================================

The queue operations are listed below. Each returns exactly one response.

==  ==============================================================================  =======================================================================================
Op  Name                                                                            Effect
==  ==============================================================================  =======================================================================================
0   SEND_NEXT                                                                       if an unsent request is queued, return it and advance the send pointer (found); last is
    high when no unsent request is left
1   RETIRE                                                                          if the queue is not empty, remove its head to the done list with the given status,
    write COMPLETE and return it (found); last is high when the queue is now empty
2   REWIND                                                                          set the send pointer to the head, so every queued request is unsent again
==  ==============================================================================  =======================================================================================

A command or operation on a context in cycle t updates ``context_nonempty``
and ``context_unsent`` by cycle t+1. A move also rewinds. A completion is
offered to the host interface from the done list, and its descriptor returns
to the free list when the completion is accepted, so no completion is ever
dropped and ``credits`` counts only descriptors that are truly free.

2.6 Binding core
----------------

``hash_pipeline`` and ``context_pool`` form the binding core. Its ports to
the rest of the engine are given below.

=================================  ===========  ===  =========================================================
Port                               Width        Dir  Function
=================================  ===========  ===  =========================================================
``lookup_*``                       \-           in   from the request queues
``queue_command_*``                \-           out  to the request queues
``context_nonempty``               CONTEXTS in
``port_command_valid/ready``       4/4          out  per port
``port_command_kind``              2            out  0 CONNECT, 1 HALT, 2 DROP
``port_command_context``           9            out
``port_command_key``               32           out
``port_command_generation``        8            out
``port_command_binding``           32           out  binding number
``context_event_valid/ready``      4/4          in   per port
``context_event_kind``             8            in   2 bits per port: 0 CONNECTED, 1 HALT_DONE, 2 HALT_FAILED,
                                   3 FAILED
``context_event_generation``       32           in   8 bits per port, generation of the binding
``context_event_context``          36           in
``port_up/port_cause``             4/12         in   from the shell
``port_enable``                    4            in   register
``port_live``                      4            out  live state for the packet pipelines and ``STATUS``
``idle_time``                      16           in   microseconds
``tick``                           1            in   1 us, from the timer divider
``snapshot_request``               1            in   pulse from trace capture
``snapshot_done``                  1            out  pulse after SNAP_END
``queue_hold_*``, ``queue_snap*``  \-           out  drive the queues' hold and snapshot ports
``free_count/waiting_count``       10/12        out  status registers
``trace_valid/record``             1/108        out  binding group and LINK records
=================================  ===========  ===  =========================================================

CONNECT tells a port to open binding (context, key, generation, binding) and
send the context's queue. HALT tells it to send HALT for a context whose
queue is empty. DROP tells it to forget a context that moved away, without
HALT. A port answers CONNECTED when CONNECT_ACK arrives, FAILED when CONNECT
or DATA reaches the retry limit and the queue has been completed with status
2, and HALT_DONE or HALT_FAILED when HALT ends. Port commands
are written into a FIFO in each packet pipeline, so one may be issued every
cycle.

2.7 Packet pipeline and DMA
---------------------------

Each port has one ``packet_pipeline`` with its ``payload_dma``. The pipeline
takes the port slices of the queue, command, event, transmit and receive
ports above, ``context_unsent``, ``port_live`` of its port as its ``port_up``, the configuration
registers (destination prefix, source address, retransmit time, retry
limit) and ``tick``, and writes TX_HEADER and RX_HEADER records. Its DMA
reads host memory through ``memory_port`` with its port number as source.

2.8 Trace capture
-----------------

``trace_capture`` takes one record port from each source: binding core,
request queues, host interface and the four packet pipelines. It applies the
class mask, waits for the trigger, asks the binding core for a snapshot and
writes records into the 4,096-record buffer until it is full or disarmed. A
record that cannot be written is counted and reported in a LOST record.
