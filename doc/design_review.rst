===================================================
Dynamically Connected Initiator Prototype: Review
===================================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding that held is listed below with its failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. A finding whose test is not yet written or does not yet pass is
also listed in the known issues of the README.

1.1 Architecture review
-----------------------

The first review of the architecture gave the following findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Requests T1 and T2 for target T wait because the bucket is full. T1 is
       retried and binds T to context C. T3 arrives, hits C and is queued at
       once, so T3 reaches the wire before T2.
     - high
     - Per-bucket wait lists in the spare bits of the bucket. A lookup joins
       its bucket's list, hit or miss, while the list is not empty.
     - ``tests/unit/binding_core_order.f``, ``tests/model/test_rules.py``,
       per-target order check of ``tests/top/top_smoke.f``
   * - R2
     - Wait lists retried only on a free drain at about 250 k/s against
       1 M/s arriving, and are never retried again after all ports go down
       and one returns.
     - high
     - Retry in free slots, at least three cycles apart, while retries succeed, and after a failure
       on a free, a release, a port coming up or the 1 us tick.
     - ``tests/unit/binding_core_retry.f`` (1,024-request burst, all
       ports down and one back), ``tests/full/top_request_rate.f`` and
       ``tests/full/top_bucket_bursts.f`` (four bursts at 49.4 M lookups a
       second over one million requests a second)
   * - R3
     - A hit at cycle n-2 and an idle release at cycle n that sees a zero
       queue count release the context before the enqueue lands.
     - high
     - Release decided at commit against the queue count and the hits in
       flight, with forwarding. A failed release writes ABORT and restarts
       the idle time.
     - ``model/hash_pipeline.m``, ``tests/unit/binding_core_idle.f``
       (a hit in every cycle from 4 before to 8 after the release check)
   * - R4
     - A link loss with the pool empty leaves its migrations without a
       context, and contexts halted without HALT never return.
     - high
     - Migrate returns the old context first, then allocates. HALTING
       contexts on the lost port are freed at once. Received frames must
       match port, context, key and generation.
     - ``tests/unit/binding_core_migrate.f`` (20 losses with the pool
       full), ``tests/top/top_link_loss.f``
   * - R5
     - A core reset in mid-traffic clears one end of the memory request FIFO
       and the far end replays stale entries. A receive clock loss joins a
       cut frame to the next.
     - high
     - Every crossing FIFO is reset as one unit through a handshake. A cut
       frame is marked and dropped.
     - ``tests/unit/crossing_fifo_tb.v`` in ``make test-shell``, the
       reset of each domain in ``tests/top/top_smoke.f``
   * - R6
     - Head, send, tail and count of 256 contexts in registers with
       256-to-1 multiplexers cost about 34,500 LUT4 against 3,500.
     - high
     - Pointers and counts in a two-port SRAM cell with one read-modify-write
       stage and forwarding.
     - ``runs/ooc_request_queues.md`` (1,583 LUT4, 28 EBR, 80.6 MHz)
   * - R7
     - A capture triggered mid-run starts from an unknown pool order, and two
       HALT_ACKs in one cycle leave the pool order undefined.
     - high
     - Frees pass through the hash pipeline. A capture starts with a
       snapshot, and every record carries a cycle count.
     - ``tests/model/test_snapshot.py``, the replay check of
       ``tests/top/top_smoke.f``; two HALT_ACKs are presented together
       in ``tests/unit/binding_core_migrate.f`` but accepted one a cycle
   * - R8
     - A PHY that drops RXC to 2.5 MHz keeps a presence watchdog quiet, and
       MDIO polling alone takes 57.6 us to see the loss.
     - medium
     - The watchdog checks frequency. In-band status and the interrupt pin
       are the timed detectors.
     - ``tests/unit/clock_watchdog_tb.v`` in ``make test-shell``,
       ``tests/top/top_link_loss.f`` (all four detectors)
   * - R9
     - The memory budget used 468 MB/s instead of the customer's 500 MB/s.
     - low
     - Budget at 500 MB/s with 468 MB/s recorded beside it.
     - ``tests/full/top_sdram_efficiency.f`` and
       ``tests/full/top_sdram_saturation.f``: 97.1% of busy cycles carry data
       at line rate, and 573.4 MB/s at 96.0% in saturation against 560 MB/s
       at 70%
   * - R10
     - With the descriptor store full, a throttled bridge blocks register
       reads queued behind work requests.
     - medium
     - A work request that finds the store full is rejected with an error
       completion, and a credit register reports free descriptors.
     - ``tests/top/top_overfill.f``

1.2 Second review
-----------------

A second reading of the plan gave the following cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A target that never answers HALT keeps its context HALTING for good,
       and after 256 such targets the pool is empty.
     - high
     - The retry limit applies to HALT. A failed HALT frees the context with
       FREE reason 1.
     - ``model/transport.m``, ``tests/top/top_halt_unanswered.f``
   * - S2
     - After a link loss an old frame left in the lost port's transmit FIFO
       leaves after the migrated binding has written newer data.
     - high
     - The transmit FIFO is flushed while the port is down, and every frame
       carries a binding number that the target checks.
     - ``model/transport.m``, ``tests/top/top_link_loss.f``
   * - S3
     - A host that reads slowly loses completions, since descriptors are
       freed before their completion is sent.
     - high
     - A retired request waits on a done list and its descriptor is freed
       only when its completion is accepted.
     - ``tests/top/top_slow_host.f``
   * - S4
     - A full bucket at the head of the waiting-bucket FIFO blocks the
       retries of every other waiting bucket.
     - medium
     - A failed retry moves its bucket to the tail. Retries stop only when
       every waiting bucket has failed since the last event.
     - ``model/hash_pipeline.m``, ``tests/unit/binding_core_retry.f``
   * - S5
     - Link loss seen only by the PHY interrupt and confirmed over MDIO
       takes 51 us to detect, so migration ends after 100 us.
     - medium
     - Each PHY has its own interrupt pin, which takes the port down at once.
       MDIO decides only when the port may return.
     - interrupt case of ``tests/top/top_link_loss.f``
   * - S6
     - A snapshot without the live ports and the wait-list lengths replays
       to different bindings than the hardware made.
     - medium
     - SNAP_BEGIN carries the live ports and SNAP_WAIT the list length.
     - ``tests/model/test_snapshot.py``, the replay checks of
       ``tests/top/top_link_loss.f``

1.3 Later findings
------------------

The protocol models and the testbenches found the following cases after the
plan was fixed. Each changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - CONNECTED returns before the enqueue of a BIND lands, and a release
       commits with queue count zero, so the request lands on a HALTING
       context.
     - high
     - A BIND's request and a migrated queue count as in flight until the
       queues take them.
     - ``model/hash_pipeline.m``, ``tests/model/test_rules.py``,
       ``tests/unit/binding_core_in_flight.f`` (held BIND and HIT commands
       at idle time 0)
   * - L2
     - A FREE left from a HALT_DONE and the port-loss FREE of the same halt
       free the context's next binding while its HALT is outstanding.
     - high
     - A FREE carries the halted generation and is dropped when stale.
     - ``model/hash_pipeline.m``, ``tests/unit/binding_core_smoke.f``
   * - L3
     - A port that goes down and up before the walk reaches a context never
       resends its flushed CONNECT or HALT, and a release issued before the
       flap frees the context with HALT outstanding.
     - high
     - A port loss marks its contexts until the walk reaches them, and a
       marked context aborts its release.
     - ``model/hash_pipeline.m``, ``tests/top/top_link_flap.f``
   * - L4
     - After a DATA retry-limit failure the binding stays in use, and every
       later request to the target fails.
     - high
     - FAILED closes the binding, and hits on it wait for a new binding.
     - ``model/transport.m``, ``tests/top/top_connect_lost.f``
   * - L5
     - A context freed by a migration is bound again before its old queue
       has moved, and its port sends the old target's request.
     - high
     - A CONNECT reaches its port only after every earlier queue command.
     - ``tests/unit/binding_core_migrate.f``, ``tests/unit/binding_core_smoke.f``
   * - L6
     - A HALT overtaken by the CONNECT of a newer binding is never answered,
       so its context waits out the whole HALT retry time.
     - medium
     - A target answers HALT of any binding with HALT_ACK.
     - ``tests/top/top_link_loss.f``
   * - L7
     - An SDRAM domain reset keeps rows open past tRAS max and sends the
       filler beats of cut reads as payload.
     - high
     - A reset after the first power-up restarts the SDRAMs at once, and cut
       reads carry an error flag that makes the DMA fetch again.
     - ``tests/unit/memory_subsystem_smoke.f``, ``tests/top/top_smoke.f``
   * - L8
     - A stopped bridge clock that returns ends the watchdog's hold one cycle
       before the bridge pulse begins, so the bridge domain leaves reset for
       two of its cycles between the two.
     - medium
     - The cycle in which the bridge clock turns good requests the reset too.
     - ``tests/top/top_smoke.f``
   * - L9
     - A second port loss during a migration walk deadlocks the engine. The
       walk waits for room in the port command FIFO, the live transports hold
       their commands while their event queues are full, and the hash
       pipeline takes no event while the walk waits.
     - high
     - A transport takes CONNECT and DROP commands, which push no event, with
       its event queue full. A HALT still waits for event room.
     - ``tests/full/top_link_loss_sequence.f``
   * - L10
     - A transport checks its event room before the event of the operation
       just written back is counted, so a fifth event overwrites the oldest
       of four and its context never returns to the pool.
     - high
     - The event still to be pushed counts against the room.
     - ``tests/full/top_link_loss_snapshot.f``
   * - L11
     - The crossing closes were loaded from the first stage of the reset pin
       synchronizer, which may be metastable.
     - medium
     - A third synchronizer stage, the closes loaded from the second.
     - ``flow/check_crossings.py`` on the routed design

1.4 Reset plan review
---------------------

The plan that makes each clock domain resettable alone (top-level
specification, section 3) was reviewed before its RTL by working cases
through it edge by edge, with small Icarus simulations of the affected units.
The findings are listed below. The plan of section 3 carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A near end gated by an asynchronously cleared synchronizer drops ready
       at any point of its cycle. An SDRAM reset during a host memory write
       is then taken by the memory port but not by the memory subsystem, and
       memory writes stop for good.
     - high
     - No asynchronous gate. Every planned reset closes the core ends through
       a synchronous close input first and asserts two cycles later, and the
       reset pin closes every crossing eight cycles before the core reset.
     - ``tests/top/top_domain_resets.f``, ``tests/unit/crossing_fifo_tb.v``
   * - D2
     - After a far reset shorter than the handshake's detection time, the
       gate reopens while the near end is still open, and a word is taken
       while the far end is closed.
     - medium
     - Same as D1. A close forces the handshake phase, so an end reopens only
       through the handshake.
     - ``tests/unit/crossing_fifo_tb.v``
   * - D3
     - A core reset alone cuts the command and upstream streams at an
       arbitrary word, and the engine decodes a data word as a header after
       the release.
     - high
     - A core reset pulses ``usb_reset_n``, so the chip empties its FIFOs, and
       the bridge end empties its skid buffer and replay window while its
       crossings are closed. The host restarts at a command boundary.
     - ``tests/top/top_domain_resets.f``
   * - D4
     - A bridge reset written over the bridge leaves the rest of a cut
       command in the chip, which is then decoded as a header.
     - high
     - Every bridge pulse also pulses ``usb_reset_n``.
     - ``tests/top/top_domain_resets.f``, ``tests/unit/host_bridge_smoke.f``
   * - D5
     - The microsecond tick of the watchdogs was reset with the core, so a
       core reset stretched the window in progress and every watchdog
       tripped, resetting the bridge and receive domains.
     - medium
     - The tick, watchdogs, release counters and power-on timer are reset
       only by the core PLL lock.
     - ``tests/top/top_domain_resets.f``
   * - D6
     - On a core PLL unlock the watchdogs time against an unlocked clock, so
       whether the bridge and receive domains reset depends on its
       frequency.
     - medium
     - A core PLL unlock resets the watchdog block, and with it the bridge and
       receive domains, and leaves the SDRAM domain running.
     - core PLL losses with fast, slow and stopped clocks in
       ``tests/top/top_pll_lock_loss.f``
   * - D7
     - The top-level and memory specifications disagreed on the SDRAM
       contents after a reset.
     - medium
     - The memory specification's reset rules are the only statement.
     - ``tests/top/top_domain_resets.f``
   * - D8
     - A receive ``DOMAIN_RESET`` takes the port down with the in-band cause,
       not the clock cause that the plan stated.
     - low
     - The plan states the in-band cause.
     - ``tests/top/top_domain_resets.f``
   * - D9
     - A transmit reset ends a frame without TX_ER and loses every frame
       queued in the transmit FIFOs, not only a cut one.
     - low
     - The plan states both outcomes. The transport's timers resend them.
     - ``tests/top/top_domain_resets.f``
   * - D10
     - A frame that starts just after a receive release is dropped whole,
       because the crossing reopens up to 240 ns later.
     - low
     - The plan states it.
     - ``tests/top/top_domain_resets.f``
   * - D11
     - The shell and memory specifications still described the old plan.
     - low
     - Both brought up to date with section 3.
     - reading of both documents
   * - D12
     - A loss of PLL lock asserts a reset without a close ahead of it, so the
       near end of each crossing kept ready or valid high for up to four of
       its cycles and took or offered words while the far end was in reset.
     - medium
     - Each end's reset also resets the far end's handshake phase
       asynchronously, released through two flip-flops of the far end's
       clock. A memory PLL loss is planned through the reset control block
       like any other SDRAM reset, so the core ends close first. The core PLL
       loss, which was left unplanned at the SDRAM ends of the memory
       crossings, is planned by K2.
     - ``tests/unit/crossing_fifo_tb.v``, memory PLL loss case of
       ``tests/top/top_domain_resets.f``

1.5 Context count review
------------------------

The growth of the context pool from 256 to 280 contexts was reviewed by
working cases at 280 through the RTL, the model and the testbenches, with the
three context-sized units synthesized at both sizes. No RTL fault was found.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The replay of the reference model assumes 256 contexts. At 280 every
       snapshot lists contexts 256 to 279, so the replay stops at SNAP_END
       on correct RTL, and a SNAP_GENERATION entry at or above the count is
       skipped without a word.
     - high
     - The count is carried in each trace file as the ``CONFIGURATION``
       value, or given with ``--contexts``. A replay whose count is unknown
       or differs from the file fails, and a SNAP_GENERATION that starts at
       or above the count, or fills a padding slot, is an error.
     - ``tests/model/test_count.py`` (a replay at 280 from reset and from
       its snapshot passes, a wrong count fails, an unknown count fails, an
       out-of-range SNAP_GENERATION fails)
   * - M2
     - The top-level testbench expects exactly 256 free contexts after the
       core reset and at the end of every scenario, so every scenario fails
       at 280.
     - high
     - The testbench reads ``CONFIGURATION`` once after power-up, checks
       ``FREE_CONTEXTS`` against its count, and writes the value into each
       trace file.
     - every top-level scenario of ``tests/top`` at 280, in CI
   * - M3
     - The empty-pool link-loss case of the binding core smoke test, 1,200
       requests over 600 keys, gives 135 migrations, 27 keeping their
       context and 61 onto an unmoved queue at 256, but 131, 0 and 0 at
       280, so two of the points of R4 are no longer reached. The short
       collision run's 280 targets no longer exceed the pool.
     - medium
     - Loads are sized from the count: a round over N - 2 keys before the
       first loss, 2N + 88 keys with the loss once the pool is empty, and
       N + 24 (short) or N + 64 targets in the collision run.
     - ``tests/unit/binding_core_smoke.f`` at 280 (132 migrations, 8 kept,
       70 onto an unmoved queue) and ``binding_core_smoke_256.f`` (136, 39,
       62)
   * - M4
     - Six unit testbenches hold their own count: one builds its DUT at the
       module default, one checks a literal 258-cycle snapshot with 256-bit
       status wires, so CI can pass while 280 is never unit-tested.
     - medium
     - The test runner reads the count from ``dci_top`` and defines it for
       every testbench, which passes it to its DUT and derives its durations
       and loads from it. Lint runs at 280 and 256.
     - every unit manifest at 280, ``binding_core_collision_256.f``,
       ``binding_core_migrate_256.f`` and ``binding_core_smoke_256.f``,
       ``make lint`` at both counts
   * - M5
     - Every binding lands on one port while three are down, and that port
       is lost after another returns, with all 280 contexts and 2,048
       descriptors on it. The queue unit spends max(4, n + 2) cycles per
       moved context of n requests and writes a MOVE record per request,
       about 3,700 cycles (76 us) against 100 us, where the plan gave 54 us.
     - high
     - Budget derived again (specification, section 7.1). The migration is
       redesigned if the run misses the limit. Full-length run 3 measured
       the last MOVE 52.90 us after the loss at 280 contexts, with all 280
       contexts and 2,048 of 2,048 requests moved and the trace replayed.
       The budget's worst case, one context holding all 2,048 requests,
       presented its last MOVE 68.58 us after the loss against a serial sum
       of 87.7 us, so no redesign is needed
       (``runs/link_loss_worst_context.md``).
     - ``tests/full/top_link_loss_worst.f``, a full-length run of exactly
       this case at 280 with every move traced and replayed, and
       ``tests/full/top_link_loss_worst_context.f`` with one context
       holding the whole store

1.6 Faults open at release 1.0
------------------------------

The faults and weaknesses left in the known issues of release 1.0 were each
given a test or run first, then a fix. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - A HALT at the head of a transport whose event queue is full waits for
       event room, like the CONNECT of L9. A port is lost with a 1,200-request
       queue, so the queues hold the transports while it moves, a context on
       port 0 is released, and a second port is lost at once. Port 0 turns
       four CONNECT_ACKs into events, its walk fills both command FIFOs behind
       the HALT, and the hash pipeline takes no event, so the engine stops.
       The transport's HALT timer could also push a fifth event into the full
       queue, and a HALT of an unbound context reported a stale generation.
     - high
     - A transport takes every command with its event queue full. A HALT of
       an unbound context leaves its HALT_FAILED, with the command's
       generation, to a later pick, and an expired timer waits for room.
       Every other command and queue request is shown free of the wait in
       section 6 of the specification.
     - ``tests/unit/halt_event_room.f`` (stopped for 1 ms before the fix),
       ``tests/unit/transport_halt.f``, ``model/port_flow.m``
   * - K2
     - A core PLL loss resets the core ends of the memory crossings at once,
       and their far-end reset drops ready or valid at the SDRAM ends 3.3 ns
       into an SDRAM cycle, so the dispatch logic can take half a word. A
       memory PLL loss lets the SDRAM logic run up to one core cycle on the
       unlocked clock, one cycle at 133 MHz in the test, where it can issue
       SDRAM commands out of timing.
     - medium
     - The SDRAM side closes its ends on a two-flop copy of the core reset and
       resets the core ends of the memory crossings one SDRAM cycle later. A
       memory PLL loss resets the SDRAM logic and pins at once, and the SDRAM
       ends of the crossings after the core ends have closed.
     - ``tests/top/top_pll_lock_loss.f`` (each PLL lost three times in
       mid-traffic, its clocks at 0.75 and 1.5 of their period and stopped),
       ``runs/pll_lock_loss.md``
   * - K3
     - A host write of the bridge bit of ``DOMAIN_RESET`` followed at once by
       a 256-word memory write: the command framer took the write's header
       and address in the cycles before the close and filled all 256 words of
       its range with zeros. A one-word command in the same window could run.
       No reset had been made to meet a command, and frames lost in a
       transmit reset were not counted.
     - medium
     - The framer takes no command word after a write that sets the bridge
       bit until the crossing closes, so every command behind it is lost
       whole. The reset plan gives the exact outcome of each cut command,
       trace readback and transmit reset.
     - ``tests/top/top_domain_resets_mid_command.f``,
       ``runs/domain_resets_mid_command.md``
   * - K4
     - The bucket bursts, the heaviest collision case at full length, were
       captured with the binding class only for the lookup count, so the
       model never judged them request for request. A whole burst with its
       background does not fit the 4,096-record buffer.
     - medium
     - The trace buffer is a ring that the readback frees as it goes, and
       the readback sends one word a cycle. Each burst is captured whole in
       one capture with the binding, queue, rejection and link classes, read
       back while it runs, and replayed from its snapshot.
     - ``tests/full/top_bucket_bursts.f``,
       ``tests/unit/trace_capture_smoke.f``, ``runs/trace_bursts.md``
   * - K5
     - The bridge outputs left their I/O registers through 118 taps of an
       uncompensated ``DELAYG``, and the output setup and hold margins of
       0.15 ns each held only at the nominal 25 ps a tap. The delay has to
       land every output transition in a 0.3 ns slot, so a tap delay 5%
       off nominal breaks setup or hold at the chip, and no spread of the
       tap delay is published.
     - high
     - The bridge clock is re-planned. CLK moves to B3, the dedicated
       reference input of the upper left PLL, which makes ``bridge_clock``
       two VCO periods (3.33 ns) behind it with its feedback through a
       primary clock buffer. Outputs leave at the rising edge with no
       delay line, inputs are taken at the falling edge and re-registered
       at the rising edge, so the bus protocol is unchanged. The budget is
       evaluated at the slow corner and at a fast corner of 0.70 times
       every FPGA delay, with PLL error and clock skew allowances. Its
       chip figures are those of the chip data sheet's 245 synchronous
       FIFO table as public designs for the chip quote them alike; the table
       itself was not read.
     - I/O timing specification, section 2, checked by ``make check-io``
       and with the routed figures of I/O timing run 2, recorded in
       ``runs/io_timing.md``; ``host_bridge_smoke`` and the top-level smoke
       and domain reset scenarios with the PLL's phase in the simulation
       model
   * - K6
     - Checks that do not reach their code. Planted fault 10 removes the LUT
       RAM write-to-read arc from the hold walk and survives, because none of
       the hold test designs holds a LUT RAM. The IDDRX1F, ODDRX1F, EHXPLLL
       and TRELLIS_IO models have no committed test, and the EHXPLLL model
       keeps the phase of its first start after a lost reference returns, so
       ``tx_clock`` is 1 ns off the new reference edges once LOCK is high
       again.
     - medium
     - A fourth hold test design captures LUT RAM read data on a late clock,
       and missed planted faults run with the live ones. The four models get
       testbenches run in CI, and the PLL model takes its phase from the
       reference again after a loss or a PLL reset.
     - ``make check-hold``, ``python3 flow/mutants.py run 10``,
       ``make test-cells``, ``make netlist-smoke``
   * - K7
     - The release record and the README gave 49.4 M lookups a second for
       each of the four bursts and 0.999 M completions a second, while the
       release run's own output gave 23.7 M for the fourth burst (bucket
       0x155, 4 targets) and 1.000 M. The figures had been typed from an
       earlier run.
     - medium
     - The tables of a release record are written by
       ``flow/release_tables.py`` from the reports of ``make full``, which
       fails on a missing report or a line it does not read. Each burst is
       judged against 10 M lookups a second on its own. The 4-target burst
       hits on every lookup, and each hit needs an enqueue, which the queue
       unit takes at most every other cycle, so it runs at about half the
       rate of the 16-target bursts (testbench specification, section 5.3).
     - ``flow/full.sh``, ``runs/full_length_run3.md``
   * - K8
     - A capture is armed under traffic and the next two register writes
       clear and set the enable bit of port 0, so the port is down for two
       cycles while the snapshot holds the hash pipeline. The transport
       clears every context of the port, but the fall has ended before a
       LINK operation can be issued, so no LINK record is written and the
       binding core keeps its bindings. 22 requests never complete, later
       requests for the same keys hit the stale bindings, and 25 contexts
       never return. Two ports down together for a few cycles lose the
       second port the same way, behind the LINK of the first.
     - high
     - A fall of a live port, or of one whose LINK up is in the pipeline,
       holds the port down for its packet pipeline until its LINK down
       commits. The binding core drives this state as ``port_live``
       (section 8 of the specification).
     - ``tests/unit/port_flap.f`` (24 of 60 falls missed before the fix),
       ``tests/top/top_port_flap.f``, ``runs/port_flap.md``
   * - K9
     - The bridge strobe, output enable and tristate registers had no reset
       and rested on the configuration state of their cells. With random
       initial values, 7 of 32 simulation seeds drove a strobe out of the bus
       protocol's order at the first chip clock edge, 5 ns in. By reasoning,
       a bridge clock that stops while the bus is active also left the
       strobes low through the bridge reset that follows.
     - medium
     - The bridge reset presets the strobe and tristate registers
       asynchronously, and clears the data output and input registers of the
       same I/O cells, which share one set/reset line. Every register stays
       in its I/O cell (section 5.1 of the top-level specification).
     - ``tests/top/tb_dci_top.v`` bridge pin check in every RTL scenario,
       ``make pack``, ``runs/bridge_pin_reset.md``
   * - K10
     - The bridge data output registers loaded only when a word was
       presented, and in each of the 32 data I/O cells nextpnr put that
       enable on the output clock enable that the cell's tristate register
       shares (``CEOMUX`` set to ``CEMUX``). The pad enable would then change
       only with a presented word, and the FPGA would keep driving the data
       bus after a write burst, against the bridge chip's own drive.
     - high
     - The data output registers load in every cycle from a fabric copy that
       holds the word while none is presented, so they have no enable. The
       packed netlist shows ``CEOMUX`` at 1 in all 32 data I/O cells.
     - ``make pack`` read with the I/O cell reader, ``host_bridge_smoke``,
       the top-level scenarios, ``runs/bridge_pin_reset.md``

1.7 Host software review
------------------------

The host library, the target responder and the co-simulation harness were
reviewed before their code by working host programs, responder cases and
co-simulated runs through their plan. Four serious and two minor faults
were found, each fixed in the plan before the code was written. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The target keeps each key's newest binding number. After a core
       reset the engine's counter restarts at 0, so the first CONNECT to a
       key seen before (binding 0 against 987) is dropped as stale, resent
       every retransmit time and failed with status 2 at the retry limit. At
       a million bindings a second the 32-bit counter wraps in about 72
       minutes, and every key then looks stale without any reset.
     - high
     - Binding numbers compare in serial-number arithmetic (the signed
       32-bit difference) in the responder, the interface document (section
       5.4) and the testbench's target model. The responder forgets every
       key on command, and the host tool and the co-simulation scenarios
       send that command at every core reset.
     - ``tests/responder/test_responder.py`` (wrap and forget cases),
       ``tests/top/top_phy_target_model.f`` (the target model across the
       wrap), co-simulation scenario ``core_reset``, which also fails as
       planted without the forget command (``runs/cosim.md``)
   * - H2
     - A trace readback of 4,097 words is cut after 1,500 by a bridge
       pulse. A link that passes only words leaves the parser expecting
       2,597 trace words, so the next completion is taken as trace data, its
       tag is never reported, and the trace file holds garbage. Words written
       while the bridge chip is in reset vanish.
     - high
     - Bridge sessions are part of the link contract. The co-simulation
       socket reports each session and holds words written while
       ``usb_reset_n`` is low, one command per write. On a new session the
       protocol layer drops the partial group, and the engine API reports
       the commands in flight as lost, marks the capture gap and reads
       ``CREDITS`` again.
     - ``tests/host/test_link.py``, ``tests/host/test_engine.py`` (sessions,
       cut commands, cut readback), ``tests/host/test_protocol.py``
       (``new_session``), co-simulation scenario ``bridge_reset``
   * - H3
     - With the PHY target model replaced by frame sockets, the PHY pins are
       undriven: the interrupt pin reads active and BMSR reads link down, so
       no port comes up. The PHY reset time of 11 ms takes hours of
       Verilator time, and a link loss cannot be provoked.
     - high
     - The harness keeps the PHY half of the PHY target model, under the
       library's control, with the testbench's short PHY reset time. Only
       the target rules move to the responder.
     - co-simulation scenario ``link_loss``: a port lost by link mode 4,
       every key seen on a newer binding on another port, every request
       delivered, the trace replayed (``runs/cosim.md``)
   * - H4
     - No register resets the core. A program stopped with 1,500 requests
       posted and no doorbell leaves them behind. The next program's
       doorbell releases them, their completions carry tags that it reuses,
       and ``CREDITS`` reads 548.
     - high
     - A core bit in ``DOMAIN_RESET`` (bit 3), handled by the shell's reset
       control block with the reset pin's sequence. The engine API's reset
       uses it and waits for full ``FREE_CONTEXTS`` and ``CREDITS``.
     - ``tests/top/top_domain_resets.f`` (the core bit in mid-traffic, an
       access in the first cycle after it), ``top_domain_resets_mid_command.f``
       (words behind the write), co-simulation scenarios ``core_reset`` and
       ``two_hosts``
   * - H5
     - The plan's 107,000 DATA frames a second counted frame overhead twice
       (line rate gives 114,300), and its 750,000 frames a second per port
       held only with four ports live. With one lost, each of three carries
       about 1.0 M frames a second each way.
     - low
     - Figures corrected before the rate programs were written.
     - ``make responder-rate`` (met in memory), ``make responder-veth``
       (4 KB writes met, the request mix missed, known issue),
       ``runs/responder_rates.md``
   * - H6
     - A lockstep that waits for one answer per frame stops for good on a
       frame that gets none (stale binding, drop setting, frame cut by a
       transmit reset), and a delay in wall time never lets the retransmit
       timer fire.
     - low
     - Zero or more answers per frame, each with a delay in design time,
       placed on RGMII receive while design time runs on.
     - co-simulation scenario ``answers``: every port's retransmissions at
       least the frames the responder dropped, every request delivered
       (``runs/cosim.md``)

1.8 Open items after release 1.1
--------------------------------

The items that release 1.1 left open were worked through again with runs
and RTL changes. The faults shown on the way are listed below with the runs
that close the items.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - One context on the lost port holding all 2,048 requests was never
       run. Its MOVE records all carry the stamp of their MOVE command, so a
       walk of 2,048 requests looked like 27.60 us by stamps while the last
       record was presented 41 us later.
     - medium
     - The testbench takes each MOVE at its presentation cycle, cross-checked
       against a probe of the queue trace port. The run gives 68.58 us
       against the serial budget of 87.7 us, so the RTL is unchanged.
     - ``tests/full/top_link_loss_worst_context.f``,
       ``runs/link_loss_worst_context.md``, release run
   * - P2
     - A due LOST record took a merge slot ahead of the queue records, so
       after port records had been lost, and with the binding core writing
       every cycle during a MOVE walk, the queue FIFO of the trace unit
       overflowed: the unit smoke test lost 52 of 601 queue records.
     - high
     - The binding core and the queues are served ahead of every LOST, host
       and port record. Every link-loss run reports its losses by group and
       fails on a lost migration record.
     - ``tests/unit/trace_capture_smoke.f``, every ``tests/full/top_link_loss*.f``,
       ``runs/link_loss_worst_context.md``
   * - P3
     - The transmit clock met 125 MHz with 2.7% to spare on a path from the
       transmitter through the transmit FIFO's fetch into its block RAM
       clock enable, and the same path missed on one seed of a closure
       attempt.
     - medium
     - A two-slot word buffer with a registered ready, registered decodes,
       the FCS sent from the CRC register and the transmitter kept as its
       own module through synthesis.
     - ``runs/pnr_run4.md``, release run (169.92 MHz or more on every seed)
   * - P4
     - Each bucket burst was captured in windows with 6% to 17% of its
       cycles unreplayed, because the buffer had to be stopped before it
       filled and readback took five cycles a record.
     - medium
     - The trace buffer is a ring freed by readback, and readback runs at a
       word a cycle, so each burst is captured whole in one capture.
     - ``tests/full/top_bucket_bursts.f``, ``runs/trace_bursts.md``,
       release run
   * - P5
     - The first release 1.2 run failed the bucket-burst check because the
       captured span ended at the burst's last record, three cycles before
       the host saw the last completion, although the capture was armed
       through that cycle and lost nothing.
     - low
     - The span runs to the drain when the capture was armed through it
       and neither filled nor lost a record.
     - ``runs/release_1_2.md``
   * - P6
     - A memory PLL loss during a core PLL loss leaves no trace in
       ``CLOCK_EVENTS`` or ``MEMORY_RESETS``, and a host memory write still
       in flight at a core reset can be dropped after later commands were
       answered.
     - low
     - None in the RTL, because the core reset clears the event registers.
       The host must load its buffers again after a core reset, and both
       are listed as known issues.
     - ``tests/top/top_pll_lock_loss_together.f``, ``runs/pll_lock_loss.md``
