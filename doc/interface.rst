=====================================================
Dynamically Connected Initiator Prototype: Interface
=====================================================

1 Overview
==========

The prototype is seen from outside through four interfaces: the USB FIFO
bridge, which carries every host access, the four RGMII ports, which carry
the transport, the two SDR SDRAMs, which hold host memory, and a few board
pins. This document gives what is visible at each of them, the host word
stream, the register map, the transport frame and the trace record, and the
outcome wherever two requests can meet on one resource.

The image holds 280 contexts, numbered 0 to 279 in 9-bit fields. The count
is a parameter of the engine, and 256 contexts is a legal build with the same
interfaces. A host or testbench reads the count of the build from
``CONFIGURATION`` (section 4) and never assumes it.

All multi-byte fields are big-endian on the wire and in host memory. Bit 0 is
the least significant bit of a word.

2 Top-level ports
=================

2.1 Pins
--------

The top level (``dci_top``) has the following pins. Directions are seen from
the FPGA.

=============================  =====  ======  =========================================
Pin                            Width  Dir     Function
=============================  =====  ======  =========================================
``clock_25``                   1      in      25 MHz board oscillator
``reset_n``                    1      in      board reset, active low
``led``                        4      out     PLL lock, SDRAM ready, link summary
``usb_clock``                  1      in      bridge clock, 100 MHz
``usb_data``                   32     inout   bridge data
``usb_byte_enable``            4      inout   bridge byte enables
``usb_rxf_n``                  1      in      bridge has host data
``usb_txe_n``                  1      in      bridge has room for upstream data
``usb_read_n``                 1      out     read strobe
``usb_write_n``                1      out     write strobe
``usb_output_enable_n``        1      out     bridge drives the data bus
``usb_siwu_n``                 1      out     send immediate, held high
``usb_reset_n``                1      out     bridge chip reset
``sdram_a_*``, ``sdram_b_*``   57     mixed   see 2.3
``rgmii_tx_clock``             4      out     TXC per port
``rgmii_tx_control``           4      out     TX_CTL per port
``rgmii_tx_data``              16     out     TXD[3:0] per port, port p at [4p+3:4p]
``rgmii_rx_clock``             4      in      RXC per port
``rgmii_rx_control``           4      in      RX_CTL per port
``rgmii_rx_data``              16     in      RXD[3:0] per port
``mdio_clock``                 2      out     MDC, index 0 left side, 1 right side
``mdio_data``                  2      inout   MDIO per side
``phy_reset_n``                4      out     PHY reset per port
``phy_interrupt_n``            4      in      PHY interrupt per port, active low
=============================  =====  ======  =========================================

2.3 SDRAM pins
--------------

Each SDRAM has the following 57 pins, prefixed ``sdram_a_`` or ``sdram_b_``.

===================  =====  ======
Pin                  Width  Dir
===================  =====  ======
``clock``            1      out
``clock_enable``     1      out
``chip_select_n``    1      out
``ras_n``            1      out
``cas_n``            1      out
``write_enable_n``   1      out
``bank``             2      out
``address``          13     out
``mask``             4      out
``data``             32     inout
===================  =====  ======

3 Host word stream
==================

3.1 Downstream commands
-----------------------

The host writes a stream of 32-bit words through the bridge. Every command
starts with a header word whose bits [31:28] hold the opcode. Header bits
that no field of the command uses are ignored. The commands are listed
below.

======  ===============  ======================================  =====================================
Opcode  Command          Header fields                           Following words
======  ===============  ======================================  =====================================
0x0     no operation     none                                    none
0x1     register write   [15:0] register address                 data
0x2     register read    [15:0] register address                 none
0x3     work request     [15:0] tag                              key, host address, length, remote address
0x4     doorbell         none                                    none
0x5     memory write     [15:0] word count N (multiple of 4)     host address, then N data words
0x6     memory read      [15:0] word count N (multiple of 4)     host address
0x7     trace read       [12:0] record count                     none
======  ===============  ======================================  =====================================

A work request carries the target key (bits [31:16] node, [15:0] queue), the
host byte address of its payload (a multiple of 16), the payload length in
bytes (1 to 4,096, in bits [12:0]) and the remote address at which the target
stores it. A memory write or read address is a host byte address and a
multiple of 16. Host memory is 128 MB, so address bits [31:27] must be zero.
The payload of a work request must lie within host memory. Its end is not
checked, and a payload that runs past the end of host memory wraps to
address 0.
An unknown opcode or a bad field returns an error word and the rest of the
command, as far as its header defines it, is discarded.

A work request is held as posted until a doorbell, which releases every
request posted before it, in order, to the hash pipeline.

3.2 Upstream words
------------------

The engine returns one stream of 32-bit words, each group starting with a
header word whose bits [31:28] hold the type.

====  ================  =========================================  ====================================
Type  Group             Header fields                              Following words
====  ================  =========================================  ====================================
0x1   register data     [15:0] register address                    data
0x2   completion        [15:0] tag, [19:16] status                 none
0x3   memory data       [15:0] word count N                        N data words
0x4   trace data        [12:0] record count R                      4 R words, see 6.3
0x5   error             [7:0] cause, [15:8] opcode                 none
====  ================  =========================================  ====================================

A memory read whose data was cut by a reset of the SDRAM domain still returns
its full memory data group, with all-ones words in place of the data that
was lost. An error word with cause 0x05 follows it at once, and the host
must discard the group and read the range again.
The completion status values are given below.

======  ==========================================================
Status  Meaning
======  ==========================================================
0       delivered and acknowledged by the target
1       rejected, descriptor store full
2       failed, retry limit reached
======  ==========================================================

4 Register map
==============

Registers are 32 bits wide and addressed by word. Unused bits read as zero.
The map is given in section 4.1 of the register tables.

.. include:: registers.rst

5 Transport frame
=================

5.1 Ethernet header
-------------------

Every frame is an Ethernet II frame with EtherType 0x88B5. The MAC adds the
preamble, pads the frame to 60 bytes and appends the FCS. The destination
address of an initiator frame is the 32-bit destination prefix register
followed by the node (key bits [31:16]). The source address is the 48-bit
source register plus the port number.

5.2 Transport header
--------------------

A transport header of exactly 32 bytes follows the EtherType. Its fields are
listed below by byte offset from the start of the header.

======  =====  ==================  ==============================================
Offset  Bytes  Field               Use
======  =====  ==================  ==============================================
0       1      type                see 5.3
1       1      flags               bit 0 first fragment, bit 1 last fragment, bit 2 resent
2       2      context             initiator context, bits [8:0], below the count
4       1      generation          binding count of the context, modulo 256
5       3      sequence            data frame number within the binding
8       4      key                 target key
12      2      tag                 host tag of the request
14      2      fragment length     payload bytes in this frame, 0 to 1,024
16      4      remote address      target address of this fragment
20      4      binding             engine-wide binding number, see 5.4
24      4      request length      total payload bytes of the request
28      4      reserved            zero
======  =====  ==================  ==============================================

5.3 Frame types
---------------

The frame types are given below. Initiator frames have bit 7 clear.

======  ============  ===========================================================
Type    Name          Meaning
======  ============  ===========================================================
0x01    CONNECT       opens the binding, sequence is the first data sequence (0)
0x02    DATA          one fragment of a request, at most 1,024 payload bytes
0x03    HALT          closes the binding, sequence is the top sequence: one above
                      the highest sequence given to a frame of the binding, sent
                      or not
0x81    CONNECT_ACK   target accepted CONNECT
0x82    ACK           every data frame with a lower sequence has been received
0x83    NAK           sequence is the next frame the target expects
0x84    HALT_ACK      target closed the binding
======  ============  ===========================================================

5.4 Transport rules
-------------------

Data frames of one binding are numbered from 0 and a request of L bytes takes
ceil(L / 1,024) consecutive numbers. Acknowledgement is cumulative. The target
accepts only the expected sequence and answers any other with NAK. On NAK or
on the retransmit time passing without progress, the initiator resends from
the first frame of its oldest unacknowledged request, with unchanged sequence
numbers. After the retry limit without progress every request of the context
completes with status 2. CONNECT and HALT are resent on the retransmit time
and fail the same way. A failed HALT returns the context to the pool.

The binding number grows by one at every bind and every migration. A target
drops any frame whose binding number is older than the newest it has seen
for that key, so a frame left from a binding that moved to another port
cannot overwrite newer data. Binding numbers are compared in serial-number
arithmetic: a binding B is older than the newest N when the 32-bit difference
B - N, taken as a signed number, is negative. The counter wraps after about
72 minutes at a million bindings a second, and this comparison keeps the
order across the wrap. A core reset restarts the counter at zero, so a target
must forget the state of every key when the engine's core is reset. The one exception is HALT, which the target
answers with HALT_ACK whatever its binding number, changing nothing, because
an older binding is closed already. A HALT overtaken by the CONNECT of a
newer binding therefore still returns its context to the pool. Requests in flight when a port is lost are sent
again on the new port and can be written twice with the same data.

The initiator accepts a frame only if its port, context, key and generation
match the current binding of that context. Any other frame is counted and
dropped.

6 Trace
=======

6.1 Record
----------

A trace record is 108 bits. Bits [107:103] hold the kind, bits [102:71] the
core cycle count at which the event took effect, and bits [70:0] the payload.
Records are ordered by cycle, and within one cycle by group (binding, then
queue, then port), and within one group in buffer order. The record kinds and
their payload fields are listed below, as bit ranges within the payload.

.. include:: trace_records.rst

6.3 Readback
------------

A trace read returns each record as four words. Word 0 holds bits [107:96]
in its bits [11:0], word 1 bits [95:64], word 2 bits [63:32] and word 3
bits [31:0].

7 Shared resources
==================

Where two requests can meet on one resource, the outcome is given below, or
the order is stated to be free.

==========================  ==========================================================================
Resource                    Outcome
==========================  ==========================================================================
one target key              requests are enqueued in the order their lookups entered the hash
                            pipeline, and a request never overtakes one waiting for the same key
one bucket                  operations commit one a cycle in pipeline order, and each sees every
                            commit ahead of it by forwarding; the order in which lookups, retries,
                            releases, frees and migrations of different sources enter is free, and
                            the trace records it
one context                 a release commits only with an empty queue and nothing in flight, else
                            it aborts; a FREE commits only for the halted generation; queue
                            operations from the commit stage and the four ports pass one
                            read-modify-write stage one a cycle, each seeing the one before, and
                            the order among sources is free (round robin)
one descriptor              a descriptor is in exactly one list at a time; its completion is
                            offered once and the descriptor is free again only when the host
                            interface has taken the completion
free context pool           contexts leave from the head and return to the tail in commit order;
                            a migration returns the old context before it takes a new one
one host memory address     host memory writes and DMA reads are served in the order the memory
                            port grants them, and the order between the host and the DMA channels
                            is free, so the host must finish writing a payload before it posts the
                            request that reads it
one register                registers written by both the host and the engine follow the rule of
                            their row in section 4
trace buffer                records of one cycle come out in any order and are sorted by cycle,
                            then group, then buffer order
one crossing FIFO           a word that meets a reset of the far domain, planned or not, is taken
                            in a cycle before the close or the reset or not at all, and every word
                            in the FIFO at that moment is lost (top-level specification, reset
                            plan)
``DOMAIN_RESET`` bit        a write that meets a running pulse restarts it; a core reset that meets
                            a pulse ends it at once; a write of the bridge bit or the core bit is the
                            last command taken before the reset it starts, and every host word behind
                            it is lost
bridge chip FIFOs           a core reset or bridge pulse empties them; a host word written while
                            ``usb_reset_n`` is low is lost, and the host resumes at a command boundary
engine memory port          requests of the four DMA channels and of the host's memory commands are
                            granted round robin, starting after the source granted last; read data
                            returns to each source in the order that source issued its reads, and
                            the order between sources is free (packet pipeline specification)
one SDRAM device            a refresh that falls due is issued within 12 cycles and is never held
                            off by requests; a request it interrupts reopens its row afterwards
                            (memory specification, refresh)
MDIO bus of one side        the two PHYs of a side are read in turn, one read a turn; a host MDIO
                            command waits only for the read in progress, or after a core reset for
                            the frame that the reset met, which runs to its end at the PHY (shell
                            specification, MDIO)
trace readback              a readback returns exactly the records asked for from the read pointer,
                            a record asked for when none is unread reads as kind 0 and leaves the
                            read pointer in place, and a new arm resets the read pointer; a record
                            read frees its slot of the ring in the next cycle, and the merge writes
                            only into free slots; the host must ask for at most the unread count and
                            wait for the last record of one readback before the next (trace capture
                            specification, readback)
==========================  ==========================================================================
