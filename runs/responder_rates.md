# Target responder frame rates

The responder was measured against two figures. One port at line rate with
4 KB writes is 125 MB/s over 1,094 bytes of wire per 1,024-byte DATA frame,
about 114,300 DATA frames a second in and as many ACKs out. With one port
of four lost, each of the other three carries about 1.0 M frames a second
each way of the 128-byte request workload, one CONNECT, one DATA and one
HALT per request.

All runs were made on the shared 15-core build machine, a virtual machine
with Linux 6.18, while other jobs kept it busy (load average 13 to 16).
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

## Not run

The raw socket front end on a physical NIC, the four ports of the veth
run at once with the 4 KB writes, the drop and NAK settings and the rules
at rate on veth, and tagged frames.
