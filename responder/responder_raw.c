// ============================================================================
// responder_raw.c : raw socket front end of the target responder
// ============================================================================
#define _GNU_SOURCE
#include "responder_front.h"

#include <arpa/inet.h>
#include <errno.h>
#include <linux/if_packet.h>
#include <net/ethernet.h>
#include <net/if.h>
#include <poll.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <time.h>
#include <unistd.h>

#define BATCH          64
#define RECEIVE_BYTES  2048
#define ANSWER_LIMIT   4
#define PENDING_LIMIT  (1u << 20)
#define SOCKET_BUFFER  (8 << 20)

struct pending_answer {
    uint64_t due_ns;
    uint16_t length;
    uint8_t  bytes[RESPONDER_ANSWER_BYTES];
};

struct raw_port {
    struct responder      *responder;
    unsigned               number;
    const char            *name;
    int                    descriptor;
    pthread_t              thread;
    int                    started;
    struct pending_answer *pending;
    size_t                 pending_count;
    size_t                 pending_size;
    uint64_t               pending_lost;
    uint64_t               send_failures;
    uint64_t               truncated;
};

static uint64_t monotonic_ns(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (uint64_t)now.tv_sec * 1000000000u + (uint64_t)now.tv_nsec;
}

// ----------------------------------------------------------------------------
// delayed answers, a heap ordered by due time
// ----------------------------------------------------------------------------
static void pending_push(struct raw_port *port, uint64_t due_ns, const struct responder_answer *answer)
{
    if (port->pending_count == port->pending_size) {
        size_t size = port->pending_size ? 2 * port->pending_size : 1024;
        void  *grown = size <= PENDING_LIMIT ? realloc(port->pending, size * sizeof *port->pending) : NULL;
        if (!grown) {
            port->pending_lost++;
            return;
        }
        port->pending      = grown;
        port->pending_size = size;
    }

    size_t slot = port->pending_count++;
    while (slot > 0 && port->pending[(slot - 1) / 2].due_ns > due_ns) {
        port->pending[slot] = port->pending[(slot - 1) / 2];
        slot                = (slot - 1) / 2;
    }
    port->pending[slot].due_ns = due_ns;
    port->pending[slot].length = answer->length;
    memcpy(port->pending[slot].bytes, answer->bytes, answer->length);
}

static void pending_pop(struct raw_port *port, struct pending_answer *first)
{
    *first = port->pending[0];

    struct pending_answer last = port->pending[--port->pending_count];
    size_t                slot = 0;
    for (;;) {
        size_t child = 2 * slot + 1;
        if (child >= port->pending_count)
            break;
        if (child + 1 < port->pending_count && port->pending[child + 1].due_ns < port->pending[child].due_ns)
            child++;
        if (port->pending[child].due_ns >= last.due_ns)
            break;
        port->pending[slot] = port->pending[child];
        slot                = child;
    }
    if (port->pending_count > 0)
        port->pending[slot] = last;
}

// ----------------------------------------------------------------------------
// port thread
// ----------------------------------------------------------------------------
static void send_batch(struct raw_port *port, struct mmsghdr *messages, unsigned count)
{
    unsigned sent = 0;

    while (sent < count) {
        int result = sendmmsg(port->descriptor, messages + sent, count - sent, 0);
        if (result < 0 && errno == EINTR)
            continue;
        if (result <= 0) {
            port->send_failures += count - sent;
            return;
        }
        sent += (unsigned)result;
    }
}

static void *port_thread(void *argument)
{
    struct raw_port        *port = argument;
    static __thread uint8_t receive[BATCH][RECEIVE_BYTES];
    static __thread uint8_t transmit[BATCH][RESPONDER_ANSWER_BYTES];
    struct sockaddr_ll      sources[BATCH];
    struct iovec            receive_vectors[BATCH];
    struct iovec            transmit_vectors[BATCH];
    struct mmsghdr          received[BATCH];
    struct mmsghdr          outgoing[BATCH];
    struct responder_answer answers[ANSWER_LIMIT];
    uint64_t                start_ns = monotonic_ns();

    for (unsigned index = 0; index < BATCH; index++) {
        receive_vectors[index]  = (struct iovec){.iov_base = receive[index], .iov_len = RECEIVE_BYTES};
        transmit_vectors[index] = (struct iovec){.iov_base = transmit[index]};
        outgoing[index]         = (struct mmsghdr){.msg_hdr = {.msg_iov = &transmit_vectors[index], .msg_iovlen = 1}};
    }

    for (;;) {
        struct pollfd   polls[2] = {
            {.fd = stop_descriptor(), .events = POLLIN},
            {.fd = port->descriptor, .events = POLLIN},
        };
        struct timespec  wait;
        struct timespec *timeout = NULL;
        uint64_t         now_ns  = monotonic_ns();

        if (port->pending_count > 0) {
            uint64_t left = port->pending[0].due_ns > now_ns ? port->pending[0].due_ns - now_ns : 0;
            wait          = (struct timespec){.tv_sec = (time_t)(left / 1000000000u), .tv_nsec = (long)(left % 1000000000u)};
            timeout       = &wait;
        }
        if (ppoll(polls, 2, timeout, NULL) < 0 && errno != EINTR) {
            perror("dci_responder: raw socket poll");
            break;
        }
        if (polls[0].revents)
            break;

        unsigned ready = 0;
        now_ns         = monotonic_ns();

        // frames
        if (polls[1].revents & POLLIN) {
            for (unsigned index = 0; index < BATCH; index++)
                received[index] = (struct mmsghdr){.msg_hdr = {
                    .msg_name = &sources[index], .msg_namelen = sizeof sources[index],
                    .msg_iov = &receive_vectors[index], .msg_iovlen = 1}};
            int count = recvmmsg(port->descriptor, received, BATCH, MSG_DONTWAIT | MSG_TRUNC, NULL);
            for (int index = 0; index < count; index++) {
                if (sources[index].sll_pkttype == PACKET_OUTGOING)
                    continue;
                if (received[index].msg_len > RECEIVE_BYTES) {
                    port->truncated++;
                    continue;
                }
                int answered = responder_frame(port->responder, port->number, (now_ns - start_ns) * 1000,
                                               receive[index], received[index].msg_len, answers, ANSWER_LIMIT);
                for (int answer = 0; answer < answered; answer++) {
                    if (answers[answer].delay_ps == 0 && ready < BATCH) {
                        memcpy(transmit[ready], answers[answer].bytes, answers[answer].length);
                        transmit_vectors[ready].iov_len = answers[answer].length;
                        ready++;
                    } else
                        pending_push(port, now_ns + answers[answer].delay_ps / 1000, &answers[answer]);
                }
            }
        }

        // answers now due
        while (port->pending_count > 0 && port->pending[0].due_ns <= now_ns) {
            struct pending_answer due;
            if (ready == BATCH) {
                send_batch(port, outgoing, ready);
                ready = 0;
            }
            pending_pop(port, &due);
            memcpy(transmit[ready], due.bytes, due.length);
            transmit_vectors[ready].iov_len = due.length;
            ready++;
        }
        send_batch(port, outgoing, ready);
    }
    return NULL;
}

// ----------------------------------------------------------------------------
// setup
// ----------------------------------------------------------------------------
static int port_open(struct raw_port *port)
{
    int                index     = (int)if_nametoindex(port->name);
    int                size      = SOCKET_BUFFER;
    int                on        = 1;
    struct sockaddr_ll address   = {.sll_family = AF_PACKET, .sll_protocol = htons(RESPONDER_ETHERTYPE)};
    struct packet_mreq promisc   = {.mr_type = PACKET_MR_PROMISC};

    if (index == 0) {
        fprintf(stderr, "dci_responder: port %u: no interface %s\n", port->number, port->name);
        return -1;
    }
    port->descriptor = socket(AF_PACKET, SOCK_RAW | SOCK_CLOEXEC, htons(RESPONDER_ETHERTYPE));
    if (port->descriptor < 0) {
        fprintf(stderr, "dci_responder: port %u: raw socket: %s (root or CAP_NET_RAW is needed)\n",
                port->number, strerror(errno));
        return -1;
    }

    address.sll_ifindex  = index;
    promisc.mr_ifindex   = index;
    if (bind(port->descriptor, (struct sockaddr *)&address, sizeof address) < 0 ||
        setsockopt(port->descriptor, SOL_PACKET, PACKET_ADD_MEMBERSHIP, &promisc, sizeof promisc) < 0) {
        fprintf(stderr, "dci_responder: port %u: %s: %s\n", port->number, port->name, strerror(errno));
        return -1;
    }

    // Larger buffers ride out bursts; the forced sizes need CAP_NET_ADMIN,
    // so the plain ones are tried after them.
    if (setsockopt(port->descriptor, SOL_SOCKET, SO_RCVBUFFORCE, &size, sizeof size) < 0)
        setsockopt(port->descriptor, SOL_SOCKET, SO_RCVBUF, &size, sizeof size);
    if (setsockopt(port->descriptor, SOL_SOCKET, SO_SNDBUFFORCE, &size, sizeof size) < 0)
        setsockopt(port->descriptor, SOL_SOCKET, SO_SNDBUF, &size, sizeof size);

    // answers go to the driver without the queueing discipline
    setsockopt(port->descriptor, SOL_PACKET, PACKET_QDISC_BYPASS, &on, sizeof on);
#ifdef PACKET_IGNORE_OUTGOING
    setsockopt(port->descriptor, SOL_PACKET, PACKET_IGNORE_OUTGOING, &on, sizeof on);
#endif
    return 0;
}

int raw_serve(struct responder *responder, const char *const names[RESPONDER_PORTS])
{
    struct raw_port ports[RESPONDER_PORTS];
    int             result = 0;

    memset(ports, 0, sizeof ports);
    for (unsigned number = 0; number < RESPONDER_PORTS; number++) {
        ports[number] = (struct raw_port){.responder = responder, .number = number, .name = names[number],
                                          .descriptor = -1};
        if (names[number] && port_open(&ports[number]) < 0)
            result = -1;
    }

    for (unsigned number = 0; number < RESPONDER_PORTS && result == 0; number++) {
        if (!names[number])
            continue;
        if (pthread_create(&ports[number].thread, NULL, port_thread, &ports[number]) != 0) {
            fprintf(stderr, "dci_responder: port %u: no thread\n", number);
            stop_request();
            result = -1;
        } else
            ports[number].started = 1;
    }

    for (unsigned number = 0; number < RESPONDER_PORTS; number++) {
        struct raw_port *port = &ports[number];
        if (port->started)
            pthread_join(port->thread, NULL);
        if (port->descriptor < 0)
            continue;

        // losses outside the core's counters
        struct tpacket_stats statistics = {0};
        socklen_t            size       = sizeof statistics;
        getsockopt(port->descriptor, SOL_PACKET, PACKET_STATISTICS, &statistics, &size);
        if (statistics.tp_drops || port->pending_lost || port->send_failures || port->truncated)
            fprintf(stderr, "dci_responder: port %u: %u frames dropped by the kernel, %llu answers lost to a "
                    "full delay queue, %llu sends failed, %llu frames longer than %u bytes ignored\n", number,
                    statistics.tp_drops, (unsigned long long)port->pending_lost,
                    (unsigned long long)port->send_failures, (unsigned long long)port->truncated, RECEIVE_BYTES);
        close(port->descriptor);
        free(port->pending);
    }
    return result;
}
