# Target responder frame rates

The responder was measured against two figures. One port at line rate with
4 KB writes is 125 MB/s over 1,094 bytes of wire per 1,024-byte DATA frame,
about 114,300 DATA frames a second in and as many ACKs out. With one port
of four lost, each of the other three carries about 1.0 M frames a second
each way of the 128-byte request workload, one CONNECT, one DATA and one
HALT per request.

All runs were made on the shared 15-core build machine, a virtual machine
with Linux 6.18, while other jobs kept it busy (load average 10 to 21, given
with each later run).
The core runs are from commit dec4bd5, the veth runs from commit d895d84,
whose responder, generator and script are unchanged at dec4bd5.

## Core in memory

`make responder-rate` builds `responder/rate_core.c` with the core and feeds
it frames built in memory, checking every answer's type and sequence and the
stale and duplicate counts at the end. The mix moves every sixteenth request
to the next port, which adds one duplicate DATA and one stale DATA, and its
binding numbers cross the 32-bit wrap. Rates are frames over the thread's
own CPU time. The frame building is inside the timed loop, so the rates
include its cost.

```
data     1719312 frames, 1.998 s of CPU in 2.000 s:    860702 frames/s in,    860702 answers/s out, figure 114300: met (wall 859609 and 859609, 0 waits)
mix      4399616 frames, 1.994 s of CPU in 2.000 s:   2206380 frames/s in,   2163949 answers/s out, figure 1000000: met (wall 2199516 and 2157218, 0 waits)
mix/1    3214848 frames, 1.850 s of CPU in 2.001 s:   1737392 frames/s in,   1703981 answers/s out, figure 1000000: met (wall 1606943 and 1576040, 1932 waits)
mix/2    2525952 frames, 1.402 s of CPU in 2.001 s:   1801594 frames/s in,   1766948 answers/s out, figure 1000000: met (wall 1262190 and 1237918, 2115 waits)
mix/3    2585856 frames, 1.466 s of CPU in 2.000 s:   1763685 frames/s in,   1729768 answers/s out, figure 1000000: met (wall 1292695 and 1267836, 1817 waits)
  answers and counters as expected: stale 160128, duplicate 160128
responder rate: passed
```

The first version of the core (commit 5a98b9a) held one mutex for every
frame. Built with the rate program of dec4bd5, its three port threads fall
to half the figure, and their waits show the contended lock. Splitting the
lock by port, key shard and node group fixed it.

| Core | One thread, mix | Three threads, mix, each | Waits per thread |
|---|---|---|---|
| one lock (5a98b9a) | 2.29 M frames/s in | 0.47 to 0.52 M in, BELOW | 8,714 to 12,191 in 1 s |
| sharded locks (dec4bd5) | 2.21 M frames/s in | 1.74 to 1.80 M in, met | 1,817 to 2,115 in 2 s |

## veth pairs

`make responder-veth` (as root) creates four veth pairs in a new network
namespace, runs the responder's raw socket front end on one end of each
and `responder/veth_generator.c` on the other. The generator keeps at most
256 answers outstanding per interface and counts the answers that come
back. A third step sends the mix on one port from two threads as fast as
they can, without reading answers, and takes the responder's handled rate
from its counters and the arrived answers from the generator interface's
receive count.

```
data g0         524162 frames in  3.000 s:     174716 frames/s to the responder,     174638 answers/s back, 0 lost in 0 stalls, 0 wrong, figure 114300: met
mix  g1         448660 frames in  3.000 s:     149552 frames/s to the responder,     146591 answers/s back, 0 lost in 0 stalls, 0 wrong, figure 1000000: BELOW
mix  g2         485600 frames in  3.000 s:     161856 frames/s to the responder,     158665 answers/s back, 0 lost in 0 stalls, 0 wrong, figure 1000000: BELOW
mix  g3         460935 frames in  3.000 s:     153640 frames/s to the responder,     150621 answers/s back, 0 lost in 0 stalls, 0 wrong, figure 1000000: BELOW
mix  g1        1090176 frames in  3.000 s:     363385 frames/s offered
mix  g1        1396416 frames in  3.000 s:     465471 frames/s offered
mix  offered on r1: 226473 frames/s handled, 209634 answers/s sent, 209634 answers/s arrived, figure 1000000: BELOW
dci_responder: port 1: 1807172 frames dropped by the kernel, 0 answers lost to a full delay queue, 0 sends failed, 0 frames longer than 2048 bytes ignored
responder-veth: FAILED
```

The 4 KB write figure is met. The request mix misses 1.0 M frames a second
by a factor of four to seven and stays a listed miss. A profile of the
responder's port thread (`perf record -g`, taken outside the target) while
the mix was offered faster than it was handled put 49% of its time in `sendmmsg`, 38% in `recvmmsg`
and 6.5% in the core's `responder_frame`. On veth the sending thread also
runs the receive path of the peer, so the kernel's packet path bounds the
rate and the core does not. Receive and transmit rings (`PACKET_RX_RING`,
`PACKET_TX_RING`) or AF_XDP would remove the per-frame system calls and
copies, and were not tried. The generator's own rate on the same machine
bounds the closed-loop figures as well.

With a delay of 2 ms set on port 0, the generator's 4 KB writes ran at
48,689 frames a second with every answer arriving (1 s, window 256), which
exercises the delay queue. That run was made outside the target with a
script that is not kept.

## Packet rings and several threads per port

The profile above put the port thread in the kernel's per-frame system
calls, so the raw socket front end and the generator were changed in four
attempts. Each was run with `responder/veth_rate.sh` on the same machine,
at the load average given beside it, because the figures move with the
load. The generator now reports its own CPU time, and the script reports
the CPU time of the responder's threads of each port.

1. A TPACKET_V2 receive ring and a TPACKET_V2 transmit ring on the
   responder, one thread per port, with the old generator. The offered step
   handled 268,679 frames a second on one port against 314,386 before, and
   the closed loop stayed at 0.11 to 0.12 M a port (load 18.4). The closed
   loop was bounded by the generator, not by the responder.
2. The generator alone, with nothing listening on the far ends, sending the
   mix on three ports at once through transmit rings (load 20 to 21). One
   thread per port offers 0.34 to 0.36 M frames a second, two 0.30 to
   0.40 M and four 0.31 to 0.33 M. At load 10, four threads per port
   offer 1.17 to 1.23 M, and at load 11, 0.57 to 0.92 M. The generator
   was therefore given rings, several threads per interface and a fanout
   group that steers each answer to the thread that owns its key, and the
   script now runs it alone first and fails when it offers less than the
   figure.
3. PACKET_FANOUT on the responder, with a classic BPF program that steers
   each frame by the low byte of its key, so the frames of one key stay on
   one thread in order. With one, two and four threads on each side (load
   9.8 to 10.1), the closed loop reached 0.08 to 0.10, 0.12 to 0.15 and
   0.19 to 0.20 M frames a second a port, and the offered step 247,147,
   424,972 and 379,091 frames a second handled. The threads of the closed
   loop used about a fifth of a CPU each, so it waits on wake-ups and not
   on CPU. A second profile of the offered step, with one thread, put 80%
   of the port thread in `sendto` of the transmit ring, 17% of it in
   `skb_copy_ubufs`: veth copies every ring frame's page out again when
   it forwards it. The core took 8.4%.
4. Answers sent by `sendmmsg` again, from the thread's own batch, with the
   receive ring kept. Two runs each on one port, one responder thread, two
   generator threads (load 9.9 to 10.2), gave 2.68 and 2.75 us of the port
   thread's CPU per handled frame against 3.06 and 3.02 us with the
   transmit ring, so this version is kept. A version 3 receive ring was not
   tried, because a block reaches the program only when full or after its
   retire timer of at least 1 ms, ten times the engine's default
   retransmit time of 100 us, so a lone CONNECT would be answered late.

During the work a run with four responder threads lost whole windows in
0.2 s stalls. The cause was the script, which started the generator once
the control socket was up, before the raw sockets of all threads were
bound, so the first frames went unanswered. It now also waits until
`/proc/net/packet` lists every socket. A partial send on a transmit ring
whose send buffer is full was handled at the same time.

The last run of `make responder-veth`, with the front end, generator and
script of the commit that adds this section (four threads on each side,
window 1,024 per generator thread), gave the lines below.

```
load average: 10.75 12.74 10.58
mix  generator alone: 567184 to 680555 frames/s offered, figure 1000000: BELOW, so it bounds the figures below
data g0         666788 frames in  3.008 s:     221663 frames/s to the responder,     220982 answers/s back, 0 lost in 0 stalls, 0 wrong, 4 threads, 2.99 s of CPU, figure 114300: met
mix  g1         277193 frames in  3.010 s:      92103 frames/s to the responder,      89921 answers/s back, 0 lost in 0 stalls, 0 wrong, 4 threads, 1.08 s of CPU, figure 1000000: BELOW
mix  g2         300664 frames in  3.012 s:      99822 frames/s to the responder,      97287 answers/s back, 0 lost in 0 stalls, 0 wrong, 4 threads, 1.18 s of CPU, figure 1000000: BELOW
mix  g3         307816 frames in  3.032 s:     101520 frames/s to the responder,      99519 answers/s back, 0 lost in 0 stalls, 0 wrong, 4 threads, 1.17 s of CPU, figure 1000000: BELOW
mix  offered on r1: 422143 frames/s handled, 414362 answers/s sent, 414362 answers/s arrived, figure 1000000: BELOW
dci_responder: port 1: 395267 frames dropped by the kernel, 0 answers lost to a full delay queue, 0 sends failed, 0 frames longer than 1982 bytes ignored
load average: 13.99 13.28 10.83
responder-veth: FAILED
```

The generator-alone figures of attempt 2 and the comparisons of attempt 4
were made with a short script that is not kept, running the same programs.
The table compares the runs. The 4 KB write rate needs two or more
generator threads, because one thread sending 1 KB frames through its ring
reached only 72,346 to 85,224 frames a second, so the script now gives the
data step as many generator threads as the others.

| Front end | Load | Mix, three ports, closed loop, each | Mix offered on one port, handled | 4 KB writes |
|---|---|---|---|---|
| sockets, one thread (d895d84, run again) | 14.5 to 14.8 | 0.12 to 0.13 M | 314,386 | 175,687 |
| rings, one thread, old generator | 18.4 | 0.11 to 0.12 M | 268,679 | 112,345 |
| rings and fanout, four threads each side | 9.8 to 10.1 | 0.19 to 0.20 M | 379,091 | 139,782 |
| receive ring, `sendmmsg`, fanout, four threads each side | 10.8 to 14.0 | 0.09 to 0.10 M | 422,143 | 221,663 |
| same, two threads each side | 11.1 to 11.3 | 0.13 to 0.14 M | 302,346 | 110,477 (one generator thread) |

The request mix still misses 1.0 M frames a second by a factor of five or
more and stays a listed miss. Its best figures are 0.19 to 0.20 M a port in
the closed loop and 0.42 M handled on one port. On veth the thread that
sends a frame also runs the peer's receive path, so every answer costs the
responder about 2.7 us of CPU, and 1.0 M frames a second each way on three
ports would take about eight of the machine's fifteen CPUs for the
responder alone, while the generator needs as many. The figures are bounded
by the kernel's veth path and by the share of CPU that the machine leaves,
not by the core. AF_XDP was not tried.

## What the figures are not

These are rates of one program on one virtual machine. The core figures
leave out every socket and system call. The veth figures include the
kernel's packet path of a virtual link, at a shared load, and a generator
that is as costly as the responder. None of them is a claim for a physical
NIC, where the driver, interrupt moderation and ring sizes set the rate,
and the raw socket front end was never run on one.

## Checks seen to fail

| Check | Input | Result |
|---|---|---|
| `make responder-smoke` | core with a plain unsigned binding comparison | `responder smoke: FAILED: 0 answers, expected one of type 0x81`, exit 1 |
| `make responder-smoke` | missing program | `FAILED: no program build/fault/missing`, exit 1 |
| `rate_core` | core that never counts `duplicate` | `FAILED: 0 wrong answers, stale 25920 of 25920, duplicate 0 of 25920`, exit 1 |
| `rate_core` | `--mix-figure 1e9` | every mix line BELOW, `responder rate: FAILED`, exit 1 |
| `rate_core` | one-lock core of 5a98b9a | three-thread lines BELOW, exit 1 |
| `responder/veth_rate.sh` | run as an unprivileged user | `FAILED: cannot create network namespace dci_responder_veth_29458 (root is needed)`, exit 1 |
| `responder/veth_rate.sh` | generator alone below the figure (the runs above) | `mix  generator alone: 567184 to 680555 frames/s offered, figure 1000000: BELOW, so it bounds the figures below`, exit 1 |
| `veth_generator` | fanout program left out, two threads on one port, one second | `1024 lost in 4 stalls, 1280 wrong, 2 threads`, `BELOW`, exit 1 |

## Not run

The front end with rings and fanout as an unprivileged user with CAP_NET_RAW
alone, the readiness wait of the script on a responder that never binds its
sockets, veth in NAPI mode (GRO or an XDP program on the pair, and threaded
NAPI), and AF_XDP.

The raw socket front end on a physical NIC, the four ports of the veth
run at once with the 4 KB writes, the drop and NAK settings and the rules
at rate on veth, and tagged frames.
