=========================
Co-simulation Harness
=========================

1 Design
========

``dci_cosim`` is a Verilator build of the real ``dci_top`` with the
simulation models of the top-level testbench, driven from two sockets. The
host library reaches the bridge pins through the co-simulation socket
(host software specification, section 2), and every frame that the FPGA
sends on RGMII goes to the target responder through its front-end socket
(section 3). The harness is the server of the first socket and the client of
the second. Design time advances only inside a RUN message, so a run is
repeatable from its message sequence.

The files are listed below.

===============================  =================================================================
File                             Contents
===============================  =================================================================
``cosim/dci_cosim.v``            board: oscillator, power-on reset, ``dci_top``, both SDRAM models,
                                 the bridge chip, the PHY model and the PHY controls
``cosim/bridge_chip.v``          bridge chip in 245 synchronous FIFO mode, with the bus timing and
                                 strobe checks of the testbench's bridge model and the FIFOs in C++
``cosim/dci_cosim.cpp``          socket server, responder client, design time, DPI functions
``cosim/build.sh``               Verilator build kept under a digest of its sources
``tests/top/phy_target_model.v`` the testbench's PHY model, whose target rules are replaced by the
                                 DPI hooks under ``DCI_COSIM``
``tests/cosim/*.py``             harness check, scenarios and their runner
===============================  =================================================================

The PLL, DDR cell and SDRAM models are those of the testbench
(``tests/sim_models``, ``tests/top/sdram_model.v``). The PHY model keeps its
receive clocks with their offsets, the in-band status, the MDIO registers,
the interrupt and reset pins and the link modes. Only its target rules and
reply queues are left out.

2 Board
=======

The board of the harness follows the testbench, as shown below.

=======================  ==========================================================
Item                     Value
=======================  ==========================================================
``clock_25``             25 MHz, 40 ppm slow
``usb_clock``            100 MHz, 150 ppm slow, never stopped
receive clocks           125 MHz, +100, -100, +60 and -35 ppm at start
power-on reset           ``reset_n`` low for the first 2 us, ANDed with pin 0
``PHY_RESET_US``         20, the testbench's short PHY reset time
PHY link-up delay        2 us after the PHY reset ends
SDRAM storage            16 M words of 32 bits per device
=======================  ==========================================================

The first RUN of a client therefore sees the bridge session start about
2.1 us after time zero, and every port is live about 120 us after time zero. Pin 0
starts high, so the board reset ends on its own, and a PIN message can hold
the core in reset at any later time.

3 Design time
=============

A RUN evaluates the model one time slot at a time. After every slot it
drops the answers that have fallen due on a port whose link mode is not up,
and checks the stop conditions of the message. It returns at the first slot
that meets a condition, or at the end of the duration, to which design time
is then set even when no event falls there. A RUN whose condition already
holds returns without advancing. The time precision of the build is 1 ps,
and the harness refuses to start with any other.

Messages other than RUN change only the state of the harness or the inputs
of the model, which the model sees at the next RUN. After a WRITE the chip
lowers ``usb_rxf_n`` at the next rising edge of ``usb_clock``, and a PHY or
PIN message takes effect in the first slot of the next RUN.

4 Bridge chip
=============

The chip's receive FIFO, its transmit FIFO of 1,024 words and the words held
while ``usb_reset_n`` is low are kept in the harness. ``usb_txe_n`` rises
while the transmit FIFO is full, so a client that stops reading holds the
FPGA back as a slow host would. A fall of ``usb_reset_n`` empties both FIFOs
and counts the words, and a rise starts the next session and moves the held
words into the receive FIFO, one WRITE after the other.

The FPGA's flip-flops start at random values, as in the testbench, so
``usb_reset_n`` can show a short high before the first core clock edge. The
harness ignores the pin until the power-on reset ends, and the first rise
after it starts session 1.

The bus rules of the testbench's bridge model are checked: no FPGA drive
while the chip drives, the order of the read, write and output enable
strobes, all byte enables on an upstream word, send immediate held high,
and no upstream word while the transmit FIFO is full.

5 Frames and answers
====================

Each frame from the FPGA is checked for its preamble, its length of 64 to
1,522 bytes and its FCS at its last byte. The outcomes are the following.

============================================  ===========================================================
Frame                                         Outcome
============================================  ===========================================================
good, PHY medium up                           sent in a FRAME message at the design time of its last byte
good, PHY medium down or PHY in reset         lost, because the PHY carries no frame while it has no link
ended with TX_ER                              counted as aborted and reported with its length and time
bad preamble, length or FCS                   counted as bad and reported with its length and time
============================================  ===========================================================

The FRAME message is answered by exactly one ANSWERS message before design
time moves on. Each answer must be 14 to 1,514 bytes long, and one answer
out of range, or a count that does not fit the message, is a fault of the
responder. Answers wait per port in order of their due time, the end of
their frame plus their delay, and in arrival order within one due time. An
answer is placed on RGMII receive at the first receive clock at or after its
due time at which the port is idle with an interframe gap of 12 bytes, padded
to 60 bytes and given its FCS. An answer that falls due while the link mode
of its port is not up, or that reaches the PHY model while its medium is
down, is dropped and counted.

6 Faults
========

A model check that fails prints a line with ``TEST FAILED``. The harness
compares the models' error counts after every RUN, and from the first new
error on it answers every message but QUIT with ERROR, so a client cannot go
on past a failed check. A responder that closes its socket or sends a bad
ANSWERS message ends the same way. At exit the harness prints the design time
run, the wall time of its RUN messages and their ratio, and the counts of
frames, answers and sessions, and it exits with 1 after a model error or a
fault.

7 Building and running
======================

``make cosim`` builds ``build/cosim/dci_cosim``. The Verilated model is kept
in a folder named by a digest of the Verilator version, the options and the
Verilog sources, so an unchanged design is not verilated again and a change
to ``dci_cosim.cpp`` recompiles that file alone. A full build takes about a
minute on four jobs.

The responder is started first, or within 10 s of the harness, which
retries its connection::

    build/responder/dci_responder --cosim /tmp/front.sock --control /tmp/control.sock
    build/cosim/dci_cosim --socket /tmp/dci.sock --responder /tmp/front.sock

Without ``--responder`` the harness counts each frame as unsent. Arguments
that begin with ``+`` go to Verilator.

8 Scenarios
===========

The scenarios are host programs that use the public API of ``dci_host``
(``CosimLink``, ``Engine``, ``ResponderControl`` and the protocol encoders).
Each starts its own responder and harness, checks its outcomes, and exits
non-zero on a failed check. ``tests/cosim/run_scenarios.py`` runs them three
at a time and ``make test-cosim`` builds both programs and runs the harness
check and every scenario. The scenarios are listed below.

=================  =====================================================================================
Scenario           Checks
=================  =====================================================================================
``harness``        raw socket messages without the library: sessions, a register read, words held in
                   reset, ERROR on a bad value, the end of the connection on a bad code or length
``bulk``           2,000 requests of 128 bytes and 4 KB over 320 targets and one doorbell for all,
                   with one capture armed before the first post and read back while they run:
                   status 0 for all, the responder's image of every request, records read equal
                   to ``TRACE_WRITTEN``, the ring never full, one COMPLETE of status 0 per tag in
                   the capture, and the whole capture replayed
``link_loss``      600 requests, port 1 taken down by link mode 4 and brought back: status 0 for all,
                   the keys of port 1 on a newer binding on another port while it is down, no frame
                   on port 1 meanwhile, ``LINK_LOSSES``, the image and the replay
``core_reset``     a core reset by the core bit of ``DOMAIN_RESET`` among 400 requests, then 400 more
                   with the same tags and keys: void or delivered before, delivered after, no frame
                   dropped as stale and no CONNECT unanswered after the reset, no stray completion,
                   the image and the replay
``bridge_reset``   a load cut by the bridge bit behind its second command while 300 requests run, and
                   a trace readback cut 200 words into its second group: every tag delivered or lost
                   with its data at the target, memory equal to the load, the gap marked in the trace
                   file, the records before it replayed and those after it read
``answers``        400 requests with frames dropped by rate and rule, NAKs and answers delayed past the
                   retransmit time of 100 us: on every port ``RETRANSMISSIONS`` above zero and at least
                   the responder's drops there, status 0 for all, the image and the replay
``two_hosts``      two programs in turn, the first ending with 1,500 requests posted and no doorbell,
                   the second resetting the core and reusing its tags: status 0, no stray completion,
                   full ``CREDITS`` and no byte of the first program at the responder
=================  =====================================================================================

The trace buffer is a ring of 4,096 records that readback frees, and a
request writes about three (lookup, enqueue and completion). ``bulk``
follows its capture with ``Engine.follow_trace``, so its records are read
while they are written and the run may write more than the ring holds. The
other scenarios read their captures only after the traffic, so they capture
rounds of at most 600 requests. Every scenario disarms after the traffic has
drained and every context has returned to the pool. Each capture is
replayed with the model's check that every lookup in it reached its queue,
and a capture without a gap must have as many records read as
``TRACE_WRITTEN`` counts. The replay alone does not show that a capture is
whole, because a capture that ended with its ring full can still pass it.

``--plant`` gives each scenario a fault that one of its checks must report:
``image`` flips one byte of the expected payload, ``replay`` flips a context
bit of the first BIND in the trace file, ``no-faults`` leaves out the link
loss, the answer faults or the bridge resets, ``no-forget`` resets the core
without telling the responder, and ``no-follow`` leaves the capture of
``bulk`` unread until the traffic has drained. ``--reset-by-pin`` makes
the two core reset scenarios use the reset pin in place of the core bit.
``make cosim-full`` runs ``bulk`` with four batches of 2,000 requests in
one followed capture, each batch posted while the one before runs and rung
by its own doorbell, and ``link_loss`` and ``answers`` with four times as
many rounds, the link loss moving over every port. The scenarios
with a known issue are listed in the runner with their reason.

9 Limits
========

The harness leaves the following out.

* ``usb_clock`` never stops, so a bridge reset from the host falls between
  commands. A command is cut inside only by the reset pin, which also resets
  the core.
* The PHY carries no frame while its port is down, and frames are never held
  or reordered on the wire, so no frame of an older binding reaches the
  responder after a migration and its stale rule is not exercised here.
* Answers are placed in due-time order per port. The fault injection of the
  testbench's target model (corrupted FCS, held frames, silent HALT) is not
  available, only what the responder's rates and rules offer.
* The board's random initial values come from one seed (Verilator's reset
  value mode 2, as in the testbench).
* Design time runs at about 50 to 65 us per wall second, so a scenario covers a
  few milliseconds.
