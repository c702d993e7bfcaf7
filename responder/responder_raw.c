// ============================================================================
// responder_raw.c : raw socket front end of the target responder
// ============================================================================
#define _GNU_SOURCE
#include "responder_front.h"

#include <arpa/inet.h>
#include <errno.h>
#include <linux/filter.h>
#include <linux/if_packet.h>
#include <net/ethernet.h>
#include <net/if.h>
#include <poll.h>
#include <stdlib.h>
#include <string.h>
#include <sys/mman.h>
#include <sys/socket.h>
#include <time.h>
#include <unistd.h>

#define BATCH           64
#define ANSWER_LIMIT    4
#define PENDING_LIMIT   (1u << 20)
#define RING_BLOCK      (1u << 16)
#define RECEIVE_FRAME   2048u
#define RECEIVE_BLOCKS  128u
#define RECEIVE_LIMIT   ((unsigned)(RECEIVE_FRAME - TPACKET_ALIGN(TPACKET2_HDRLEN + 16) + 14))
#define KEY_LOW_BYTE    25
#define SOCKET_BUFFER   (8 << 20)

struct pending_answer {
    uint64_t due_ns;
    uint16_t length;
    uint8_t  bytes[RESPONDER_ANSWER_BYTES];
};

struct packet_ring {
    uint8_t *base;
    unsigned frame_size;
    unsigned frame_count;
    unsigned next;
};

// one receiving thread of a port, with its own socket and rings
struct raw_worker {
    struct responder      *responder;
    unsigned               port;
    unsigned               index;
    int                    descriptor;
    pthread_t              thread;
    int                    started;
    uint8_t               *map;
    size_t                 map_bytes;
    struct packet_ring     receive;
    unsigned               queued;
    uint8_t                outgoing_bytes[BATCH][RESPONDER_ANSWER_BYTES];
    struct iovec           outgoing_vectors[BATCH];
    struct mmsghdr         outgoing[BATCH];
    struct pending_answer *pending;
    size_t                 pending_count;
    size_t                 pending_size;
    uint64_t               pending_lost;
    uint64_t               send_failures;
    uint64_t               truncated;
    uint64_t               kernel_drops;
};

static uint64_t monotonic_ns(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (uint64_t)now.tv_sec * 1000000000u + (uint64_t)now.tv_nsec;
}

static struct tpacket2_hdr *ring_slot(const struct packet_ring *ring, unsigned slot)
{
    return (struct tpacket2_hdr *)(ring->base + (size_t)slot * ring->frame_size);
}

// ----------------------------------------------------------------------------
// delayed answers, a heap ordered by due time
// ----------------------------------------------------------------------------
static void pending_push(struct raw_worker *worker, uint64_t due_ns, const struct responder_answer *answer)
{
    if (worker->pending_count == worker->pending_size) {
        size_t size  = worker->pending_size ? 2 * worker->pending_size : 1024;
        void  *grown = size <= PENDING_LIMIT ? realloc(worker->pending, size * sizeof *worker->pending) : NULL;
        if (!grown) {
            worker->pending_lost++;
            return;
        }
        worker->pending      = grown;
        worker->pending_size = size;
    }

    size_t slot = worker->pending_count++;
    while (slot > 0 && worker->pending[(slot - 1) / 2].due_ns > due_ns) {
        worker->pending[slot] = worker->pending[(slot - 1) / 2];
        slot                  = (slot - 1) / 2;
    }
    worker->pending[slot].due_ns = due_ns;
    worker->pending[slot].length = answer->length;
    memcpy(worker->pending[slot].bytes, answer->bytes, answer->length);
}

static void pending_pop(struct raw_worker *worker, struct pending_answer *first)
{
    *first = worker->pending[0];

    struct pending_answer last = worker->pending[--worker->pending_count];
    size_t                slot = 0;
    for (;;) {
        size_t child = 2 * slot + 1;
        if (child >= worker->pending_count)
            break;
        if (child + 1 < worker->pending_count && worker->pending[child + 1].due_ns < worker->pending[child].due_ns)
            child++;
        if (worker->pending[child].due_ns >= last.due_ns)
            break;
        worker->pending[slot] = worker->pending[child];
        slot                  = child;
    }
    if (worker->pending_count > 0)
        worker->pending[slot] = last;
}

// ----------------------------------------------------------------------------
// answers
// ----------------------------------------------------------------------------
// Answers leave by sendmmsg and not by a transmit ring, because on veth
// the kernel copies each ring frame's page out again when it forwards it.
static void transmit_flush(struct raw_worker *worker)
{
    unsigned sent = 0;

    while (sent < worker->queued) {
        int result = sendmmsg(worker->descriptor, worker->outgoing + sent, worker->queued - sent, 0);
        if (result < 0 && errno == EINTR)
            continue;
        if (result <= 0) {
            worker->send_failures += worker->queued - sent;
            break;
        }
        sent += (unsigned)result;
    }
    worker->queued = 0;
}

static void transmit_answer(struct raw_worker *worker, const uint8_t *bytes, uint16_t length)
{
    unsigned slot = worker->queued;

    memcpy(worker->outgoing_bytes[slot], bytes, length);
    worker->outgoing_vectors[slot] = (struct iovec){.iov_base = worker->outgoing_bytes[slot], .iov_len = length};
    worker->outgoing[slot]         = (struct mmsghdr){.msg_hdr = {.msg_iov = &worker->outgoing_vectors[slot],
                                                                  .msg_iovlen = 1}};
    if (++worker->queued == BATCH)
        transmit_flush(worker);
}

// ----------------------------------------------------------------------------
// worker thread
// ----------------------------------------------------------------------------
static void *worker_thread(void *argument)
{
    struct raw_worker      *worker = argument;
    struct packet_ring     *ring   = &worker->receive;
    struct responder_answer answers[ANSWER_LIMIT];
    uint64_t                start_ns = monotonic_ns();

    for (;;) {
        uint64_t now_ns = monotonic_ns();
        unsigned taken  = 0;

        // frames
        while (taken < BATCH) {
            struct tpacket2_hdr *header = ring_slot(ring, ring->next);
            if (!(__atomic_load_n(&header->tp_status, __ATOMIC_ACQUIRE) & TP_STATUS_USER))
                break;

            const struct sockaddr_ll *source =
                (const struct sockaddr_ll *)((uint8_t *)header + TPACKET_ALIGN(sizeof *header));
            if (source->sll_pkttype != PACKET_OUTGOING && header->tp_snaplen < header->tp_len)
                worker->truncated++;
            else if (source->sll_pkttype != PACKET_OUTGOING) {
                int answered = responder_frame(worker->responder, worker->port, (now_ns - start_ns) * 1000,
                                               (uint8_t *)header + header->tp_mac, header->tp_snaplen,
                                               answers, ANSWER_LIMIT);
                for (int answer = 0; answer < answered; answer++) {
                    if (answers[answer].delay_ps == 0)
                        transmit_answer(worker, answers[answer].bytes, answers[answer].length);
                    else
                        pending_push(worker, now_ns + answers[answer].delay_ps / 1000, &answers[answer]);
                }
            }

            __atomic_store_n(&header->tp_status, TP_STATUS_KERNEL, __ATOMIC_RELEASE);
            ring->next = (ring->next + 1) % ring->frame_count;
            taken++;
        }

        // answers now due
        while (worker->pending_count > 0 && worker->pending[0].due_ns <= now_ns) {
            struct pending_answer due;
            pending_pop(worker, &due);
            transmit_answer(worker, due.bytes, due.length);
        }
        transmit_flush(worker);
        if (taken == BATCH)
            continue;

        // wait for a frame, a due answer or the stop request
        struct pollfd    polls[2] = {
            {.fd = stop_descriptor(), .events = POLLIN},
            {.fd = worker->descriptor, .events = POLLIN},
        };
        struct timespec  wait;
        struct timespec *timeout = NULL;

        if (worker->pending_count > 0) {
            uint64_t left = worker->pending[0].due_ns > now_ns ? worker->pending[0].due_ns - now_ns : 0;
            wait          = (struct timespec){.tv_sec = (time_t)(left / 1000000000u), .tv_nsec = (long)(left % 1000000000u)};
            timeout       = &wait;
        }
        if (ppoll(polls, 2, timeout, NULL) < 0 && errno != EINTR) {
            perror("dci_responder: raw socket poll");
            break;
        }
        if (polls[0].revents)
            break;
    }
    return NULL;
}

// ----------------------------------------------------------------------------
// setup
// ----------------------------------------------------------------------------
static int ring_request(int descriptor, unsigned frame_size, unsigned blocks)
{
    struct tpacket_req request = {
        .tp_block_size = RING_BLOCK,
        .tp_block_nr   = blocks,
        .tp_frame_size = frame_size,
        .tp_frame_nr   = blocks * (RING_BLOCK / frame_size),
    };

    return setsockopt(descriptor, SOL_PACKET, PACKET_RX_RING, &request, sizeof request);
}

// The fanout program steers a frame by the low byte of its key, so every
// frame of one key reaches the same worker in order.
static int fanout_join(int descriptor, unsigned group, int first)
{
    struct sock_filter steer[] = {
        BPF_STMT(BPF_LD | BPF_B | BPF_ABS, (uint32_t)SKF_LL_OFF + KEY_LOW_BYTE),
        BPF_STMT(BPF_RET | BPF_A, 0),
    };
    struct sock_fprog program = {.len = sizeof steer / sizeof steer[0], .filter = steer};
    int               setting = (int)(group | PACKET_FANOUT_CBPF << 16);

    if (setsockopt(descriptor, SOL_PACKET, PACKET_FANOUT, &setting, sizeof setting) < 0)
        return -1;
    if (first && setsockopt(descriptor, SOL_PACKET, PACKET_FANOUT_DATA, &program, sizeof program) < 0)
        return -1;
    return 0;
}

static int worker_open(struct raw_worker *worker, const char *name, int interface, unsigned group, unsigned workers)
{
    int                version = TPACKET_V2;
    int                on      = 1;
    struct sockaddr_ll address = {.sll_family = AF_PACKET, .sll_protocol = htons(RESPONDER_ETHERTYPE),
                                  .sll_ifindex = interface};
    struct packet_mreq promisc = {.mr_type = PACKET_MR_PROMISC, .mr_ifindex = interface};

    worker->descriptor = socket(AF_PACKET, SOCK_RAW | SOCK_CLOEXEC, htons(RESPONDER_ETHERTYPE));
    if (worker->descriptor < 0) {
        fprintf(stderr, "dci_responder: port %u: raw socket: %s (root or CAP_NET_RAW is needed)\n",
                worker->port, strerror(errno));
        return -1;
    }

    // The receive ring is of version 2, because a version 3 block reaches
    // the program only when full or after its retire timer of at least
    // 1 ms, which is ten times the engine's default retransmit time.
    size_t receive_bytes = (size_t)RECEIVE_BLOCKS * RING_BLOCK;
    if (setsockopt(worker->descriptor, SOL_PACKET, PACKET_VERSION, &version, sizeof version) < 0 ||
        ring_request(worker->descriptor, RECEIVE_FRAME, RECEIVE_BLOCKS) < 0) {
        fprintf(stderr, "dci_responder: port %u: %s: receive ring: %s\n", worker->port, name, strerror(errno));
        return -1;
    }
    worker->map = mmap(NULL, receive_bytes, PROT_READ | PROT_WRITE, MAP_SHARED, worker->descriptor, 0);
    if (worker->map == MAP_FAILED) {
        worker->map = NULL;
        fprintf(stderr, "dci_responder: port %u: %s: ring map: %s\n", worker->port, name, strerror(errno));
        return -1;
    }
    worker->map_bytes = receive_bytes;
    worker->receive   = (struct packet_ring){.base = worker->map, .frame_size = RECEIVE_FRAME,
                                             .frame_count = (unsigned)(receive_bytes / RECEIVE_FRAME)};

    if (bind(worker->descriptor, (struct sockaddr *)&address, sizeof address) < 0 ||
        setsockopt(worker->descriptor, SOL_PACKET, PACKET_ADD_MEMBERSHIP, &promisc, sizeof promisc) < 0 ||
        (workers > 1 && fanout_join(worker->descriptor, group, worker->index == 0) < 0)) {
        fprintf(stderr, "dci_responder: port %u: %s: %s\n", worker->port, name, strerror(errno));
        return -1;
    }

    // Larger send buffers ride out bursts; the forced size needs CAP_NET_ADMIN,
    // so the plain one is tried after it.
    int size = SOCKET_BUFFER;
    if (setsockopt(worker->descriptor, SOL_SOCKET, SO_SNDBUFFORCE, &size, sizeof size) < 0)
        setsockopt(worker->descriptor, SOL_SOCKET, SO_SNDBUF, &size, sizeof size);

    // answers go to the driver without the queueing discipline
    setsockopt(worker->descriptor, SOL_PACKET, PACKET_QDISC_BYPASS, &on, sizeof on);
#ifdef PACKET_IGNORE_OUTGOING
    setsockopt(worker->descriptor, SOL_PACKET, PACKET_IGNORE_OUTGOING, &on, sizeof on);
#endif
    return 0;
}

static void worker_close(struct raw_worker *worker)
{
    if (worker->descriptor >= 0) {
        struct tpacket_stats statistics = {0};
        socklen_t            size       = sizeof statistics;
        if (getsockopt(worker->descriptor, SOL_PACKET, PACKET_STATISTICS, &statistics, &size) == 0)
            worker->kernel_drops += statistics.tp_drops;
    }
    if (worker->map)
        munmap(worker->map, worker->map_bytes);
    if (worker->descriptor >= 0)
        close(worker->descriptor);
    free(worker->pending);
}

int raw_serve(struct responder *responder, const char *const names[RESPONDER_PORTS], unsigned workers)
{
    struct raw_worker *all    = calloc((size_t)RESPONDER_PORTS * workers, sizeof *all);
    int                result = 0;

    if (!all) {
        fprintf(stderr, "dci_responder: no memory for the port workers\n");
        return -1;
    }
    for (unsigned slot = 0; slot < RESPONDER_PORTS * workers; slot++)
        all[slot] = (struct raw_worker){.responder = responder, .port = slot / workers, .index = slot % workers,
                                        .descriptor = -1};

    // Fanout groups are named per network namespace, so each port takes an
    // identifier from the process number to keep clear of other programs.
    for (unsigned port = 0; port < RESPONDER_PORTS && result == 0; port++) {
        if (!names[port])
            continue;
        int interface = (int)if_nametoindex(names[port]);
        if (interface == 0) {
            fprintf(stderr, "dci_responder: port %u: no interface %s\n", port, names[port]);
            result = -1;
            break;
        }
        unsigned group = ((unsigned)getpid() * RESPONDER_PORTS + port) & 0xFFFF;
        for (unsigned index = 0; index < workers && result == 0; index++)
            if (worker_open(&all[port * workers + index], names[port], interface, group, workers) < 0)
                result = -1;
    }

    for (unsigned slot = 0; slot < RESPONDER_PORTS * workers && result == 0; slot++) {
        if (!names[all[slot].port])
            continue;
        if (pthread_create(&all[slot].thread, NULL, worker_thread, &all[slot]) != 0) {
            fprintf(stderr, "dci_responder: port %u: no thread\n", all[slot].port);
            stop_request();
            result = -1;
        } else {
            char name[16];
            snprintf(name, sizeof name, "dci-port%u.%u", all[slot].port, all[slot].index);
            pthread_setname_np(all[slot].thread, name);
            all[slot].started = 1;
        }
    }

    // losses outside the core's counters
    for (unsigned port = 0; port < RESPONDER_PORTS; port++) {
        uint64_t drops = 0, lost = 0, failures = 0, truncated = 0;
        for (unsigned index = 0; index < workers; index++) {
            struct raw_worker *worker = &all[port * workers + index];
            if (worker->started)
                pthread_join(worker->thread, NULL);
            worker_close(worker);
            drops += worker->kernel_drops;
            lost += worker->pending_lost;
            failures += worker->send_failures;
            truncated += worker->truncated;
        }
        if (drops || lost || failures || truncated)
            fprintf(stderr, "dci_responder: port %u: %llu frames dropped by the kernel, %llu answers lost to a "
                    "full delay queue, %llu sends failed, %llu frames longer than %u bytes ignored\n", port,
                    (unsigned long long)drops, (unsigned long long)lost, (unsigned long long)failures,
                    (unsigned long long)truncated, RECEIVE_LIMIT);
    }
    free(all);
    return result;
}
