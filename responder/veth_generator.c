// ============================================================================
// veth_generator.c : frame generator for the responder's veth rate
// ============================================================================
#define _GNU_SOURCE
#include <arpa/inet.h>
#include <errno.h>
#include <linux/filter.h>
#include <linux/if_packet.h>
#include <net/if.h>
#include <poll.h>
#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/mman.h>
#include <sys/resource.h>
#include <sys/socket.h>
#include <time.h>
#include <unistd.h>

#define ETHERTYPE       0x88B5
#define HEADER_BYTES    46
#define BATCH           64
#define INTERFACE_LIMIT 4
#define THREAD_LIMIT    16
#define DATA_KEYS       16
#define DATA_BYTES      1024
#define MIX_KEYS        4096
#define MIX_BYTES       128
#define MIGRATE_EVERY   16
#define POOL_PERIOD     65521u
#define STALL_SECONDS   0.2
#define KEY_LOW_BYTE    25
#define RING_BLOCK      (1u << 16)
#define SEND_FRAME      2048u
#define SEND_BLOCKS     64u
#define ANSWER_FRAME    256u
#define ANSWER_BLOCKS   64u
#define FRAME_OFFSET    (TPACKET2_HDRLEN - sizeof(struct sockaddr_ll))

static const char usage[] =
    "usage: veth_generator --mode data|mix --seconds S --figure FPS [--window N] [--threads T]\n"
    "                      IFNAME...\n"
    "\n"
    "Sends initiator frames on each interface from T threads (1 unless given, a\n"
    "power of two up to 16), each with its own packet rings and its own share of\n"
    "the keys, with at most N answers outstanding per thread (256 unless given),\n"
    "and counts the answers that come back. Answers reach the thread that owns\n"
    "their key through a fanout group. With N of 0 it sends as fast as it can,\n"
    "reads no answer and only reports the rate offered; an interface can then be\n"
    "named more than once. data sends 1,024-byte DATA frames of 4 KB writes over\n"
    "16 keys; mix sends CONNECT, 128-byte DATA and HALT per request over 4,096\n"
    "keys and moves every 16th request, which adds a stale DATA without answer.\n"
    "Prints frames a second in each direction per interface and fails when\n"
    "either is below FPS, when answers are lost, or when an answer has the wrong\n"
    "type or reaches a thread that does not own its key.\n";

static uint8_t pool[POOL_PERIOD + DATA_BYTES];

enum mode { MODE_DATA, MODE_MIX };

struct packet_ring {
    uint8_t *base;
    unsigned frame_size;
    unsigned frame_count;
    unsigned next;
};

struct lane {
    const char *name;
    unsigned    number;
    unsigned    slot;
    unsigned    slots;
    enum mode   mode;
    double      seconds;
    unsigned    window;
    int         descriptor;
    pthread_t   thread;
    uint8_t    *map;
    size_t      map_bytes;

    struct packet_ring send;
    struct packet_ring answers;

    // workload position
    uint32_t request;
    unsigned step;
    uint32_t binding;
    uint32_t expected[DATA_KEYS];

    // results
    uint64_t sent;
    uint64_t answered;
    uint64_t awaited;
    uint64_t wrong;
    uint64_t lost;
    uint64_t stalls;
    uint64_t send_waits;
    int      unsent;
    double   elapsed;
    double   cpu;
};

static double now_seconds(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + 1e-9 * (double)now.tv_nsec;
}

static struct tpacket2_hdr *ring_slot(const struct packet_ring *ring, unsigned slot)
{
    return (struct tpacket2_hdr *)(ring->base + (size_t)slot * ring->frame_size);
}

static void put(uint8_t *frame, unsigned offset, unsigned bytes, uint32_t value)
{
    for (unsigned index = 0; index < bytes; index++)
        frame[offset + index] = (uint8_t)(value >> 8 * (bytes - 1 - index));
}

static size_t build(const struct lane *lane, uint8_t *frame, uint8_t frame_type, uint32_t key, uint32_t binding,
                    uint32_t sequence, uint32_t remote, uint32_t request, uint16_t length)
{
    memset(frame, 0, HEADER_BYTES);
    put(frame, 0, 4, 0x02DC1000u);
    put(frame, 4, 2, key >> 16);
    put(frame, 6, 4, 0x02DC2000u);
    put(frame, 10, 2, lane->number);
    put(frame, 12, 2, ETHERTYPE);
    frame[14] = frame_type;
    put(frame, 16, 2, key & 0x1FF);
    frame[18] = (uint8_t)binding;
    put(frame, 19, 3, sequence);
    put(frame, 22, 4, key);
    put(frame, 26, 2, request & 0x7FF);
    put(frame, 28, 2, length);
    put(frame, 30, 4, remote);
    put(frame, 34, 4, binding);
    put(frame, 38, 4, length);
    if (length)
        memcpy(frame + HEADER_BYTES, pool + (uint64_t)request * 37 % POOL_PERIOD, length);
    if (HEADER_BYTES + length < 60) {
        memset(frame + HEADER_BYTES + length, 0, 60 - HEADER_BYTES - length);
        return 60;
    }
    return HEADER_BYTES + length;
}

// Builds the next frame of the workload and returns its length; answered
// tells whether the responder must answer it. A thread takes the keys whose
// index equals its slot modulo the thread count.
static size_t next_frame(struct lane *lane, uint8_t *frame, int *answered)
{
    *answered = 1;
    if (lane->mode == MODE_DATA) {
        unsigned owned = DATA_KEYS / lane->slots;
        if (lane->step < owned) {
            uint32_t index = lane->slot + lane->slots * lane->step;
            uint32_t key   = (index + 1) << 16 | index;
            lane->step++;
            return build(lane, frame, 0x01, key, index + 1, 0, 0, 0, 0);
        }
        uint32_t index  = lane->slot + lane->slots * (lane->request / 4 % owned);
        uint32_t key    = (index + 1) << 16 | index;
        uint32_t remote = (lane->request / 4 / owned * 4096u) % (4u << 20) + 1024 * (lane->request % 4);
        size_t   length = build(lane, frame, 0x02, key, index + 1, lane->expected[index], remote, lane->request,
                                DATA_BYTES);
        lane->expected[index] = (lane->expected[index] + 1) & 0xFFFFFF;
        lane->request++;
        return length;
    }

    uint32_t request = lane->slot + lane->slots * lane->request;
    uint32_t index   = request % MIX_KEYS;
    uint32_t key     = (index / 64 + 1 + 100 * lane->number) << 16 | index;
    uint32_t remote  = index * 4096u + (request / MIX_KEYS % 32) * MIX_BYTES;
    int      moved   = request % MIGRATE_EVERY == 0;
    size_t   length  = 0;

    // CONNECT, DATA, HALT, then for a moved request CONNECT, DATA, stale DATA, HALT
    switch (lane->step++) {
    case 0: length = build(lane, frame, 0x01, key, lane->binding, 0, 0, 0, 0); break;
    case 1: length = build(lane, frame, 0x02, key, lane->binding, 0, remote, request, MIX_BYTES); break;
    case 2: length = build(lane, frame, 0x03, key, lane->binding, 1, 0, 0, 0); break;
    case 3: length = build(lane, frame, 0x01, key, lane->binding + 1, 0, 0, 0, 0); break;
    case 4: length = build(lane, frame, 0x02, key, lane->binding + 1, 0, remote, request, MIX_BYTES); break;
    case 5:
        length    = build(lane, frame, 0x02, key, lane->binding, 0, remote, request, MIX_BYTES);
        *answered = 0;
        break;
    case 6: length = build(lane, frame, 0x03, key, lane->binding + 1, 1, 0, 0, 0); break;
    }
    if (lane->step == (moved ? 7u : 3u)) {
        lane->binding += moved ? 2 : 1;
        lane->step = 0;
        lane->request++;
    }
    return length;
}

// ----------------------------------------------------------------------------
// one thread of one interface
// ----------------------------------------------------------------------------
// A send stops at the first frame that the send buffer cannot take, so the
// last frame queued tells whether frames are still waiting.
static int send_flush(struct lane *lane)
{
    struct packet_ring  *ring = &lane->send;
    struct tpacket2_hdr *last = ring_slot(ring, (ring->next + ring->frame_count - 1) % ring->frame_count);

    lane->unsent = 0;
    while (sendto(lane->descriptor, NULL, 0, MSG_DONTWAIT, NULL, 0) < 0) {
        if (errno == EAGAIN || errno == ENOBUFS)
            break;
        if (errno != EINTR) {
            perror("veth_generator: send");
            return -1;
        }
    }
    lane->unsent = __atomic_load_n(&last->tp_status, __ATOMIC_ACQUIRE) == TP_STATUS_SEND_REQUEST;
    return 0;
}

static void answers_take(struct lane *lane, double *progress)
{
    struct packet_ring *ring = &lane->answers;

    for (;;) {
        struct tpacket2_hdr *header = ring_slot(ring, ring->next);
        if (!(__atomic_load_n(&header->tp_status, __ATOMIC_ACQUIRE) & TP_STATUS_USER))
            break;

        const struct sockaddr_ll *source =
            (const struct sockaddr_ll *)((uint8_t *)header + TPACKET_ALIGN(sizeof *header));
        const uint8_t *frame = (const uint8_t *)header + header->tp_mac;
        if (source->sll_pkttype != PACKET_OUTGOING) {
            uint8_t answer_type = header->tp_snaplen >= HEADER_BYTES ? frame[14] : 0;
            int     expected    = lane->mode == MODE_DATA ? answer_type == 0x82 || answer_type == 0x81
                                                          : answer_type >= 0x81 && answer_type <= 0x84 &&
                                                                answer_type != 0x83;
            if (header->tp_snaplen >= HEADER_BYTES && frame[KEY_LOW_BYTE] % lane->slots != lane->slot)
                expected = 0;
            lane->answered++;
            if (!expected)
                lane->wrong++;
            if (lane->awaited > 0)
                lane->awaited--;
            *progress = now_seconds();
        }
        __atomic_store_n(&header->tp_status, TP_STATUS_KERNEL, __ATOMIC_RELEASE);
        ring->next = (ring->next + 1) % ring->frame_count;
    }
}

static void *lane_thread(void *argument)
{
    struct lane        *lane     = argument;
    struct packet_ring *ring     = &lane->send;
    double              start    = now_seconds();
    double              progress = start;

    while (now_seconds() - start < lane->seconds) {
        // send up to the window, as far as the ring has free slots
        unsigned count = 0;
        while (count < BATCH && (lane->window == 0 || lane->awaited < lane->window)) {
            struct tpacket2_hdr *header = ring_slot(ring, ring->next);
            if (__atomic_load_n(&header->tp_status, __ATOMIC_ACQUIRE) != TP_STATUS_AVAILABLE) {
                lane->send_waits++;
                break;
            }
            int answered;
            header->tp_len = (uint32_t)next_frame(lane, (uint8_t *)header + FRAME_OFFSET, &answered);
            __atomic_store_n(&header->tp_status, TP_STATUS_SEND_REQUEST, __ATOMIC_RELEASE);
            ring->next = (ring->next + 1) % ring->frame_count;
            lane->awaited += (uint64_t)answered;
            count++;
        }
        if ((count > 0 || lane->unsent) && send_flush(lane) < 0)
            return NULL;
        lane->sent += count;

        if (lane->window == 0) {
            if (count == 0) {
                struct pollfd entry = {.fd = lane->descriptor, .events = POLLOUT};
                poll(&entry, 1, 1);
            }
            continue;
        }

        // answers
        answers_take(lane, &progress);
        if (lane->awaited >= lane->window || count == 0) {
            struct pollfd entry = {.fd = lane->descriptor, .events = POLLIN};
            if (poll(&entry, 1, 1) > 0)
                answers_take(lane, &progress);
        }

        // A frame lost on the way would hold the window shut, so a stall
        // writes off what is outstanding and is reported.
        if (lane->awaited >= lane->window && now_seconds() - progress > STALL_SECONDS) {
            lane->lost   += lane->awaited;
            lane->awaited = 0;
            lane->stalls++;
            progress = now_seconds();
        }
    }
    lane->elapsed = now_seconds() - start;

    struct rusage usage;
    if (getrusage(RUSAGE_THREAD, &usage) == 0)
        lane->cpu = (double)usage.ru_utime.tv_sec + 1e-6 * (double)usage.ru_utime.tv_usec +
                    (double)usage.ru_stime.tv_sec + 1e-6 * (double)usage.ru_stime.tv_usec;
    return NULL;
}

// ----------------------------------------------------------------------------
// setup
// ----------------------------------------------------------------------------
static int ring_request(int descriptor, int option, unsigned frame_size, unsigned blocks)
{
    struct tpacket_req request = {
        .tp_block_size = RING_BLOCK,
        .tp_block_nr   = blocks,
        .tp_frame_size = frame_size,
        .tp_frame_nr   = blocks * (RING_BLOCK / frame_size),
    };

    return setsockopt(descriptor, SOL_PACKET, option, &request, sizeof request);
}

// Sending threads without a window bind no EtherType, so the kernel does
// not queue the answers to them.
static int lane_open(struct lane *lane, unsigned group)
{
    int      index     = (int)if_nametoindex(lane->name);
    int      receiving = lane->window > 0;
    uint16_t protocol  = receiving ? htons(ETHERTYPE) : 0;
    int      version   = TPACKET_V2;
    int      on        = 1;
    size_t   send_bytes   = (size_t)SEND_BLOCKS * RING_BLOCK;
    size_t   answer_bytes = receiving ? (size_t)ANSWER_BLOCKS * RING_BLOCK : 0;

    struct sockaddr_ll address = {.sll_family = AF_PACKET, .sll_protocol = protocol, .sll_ifindex = index};
    struct packet_mreq promisc = {.mr_ifindex = index, .mr_type = PACKET_MR_PROMISC};
    struct sock_filter steer[] = {
        BPF_STMT(BPF_LD | BPF_B | BPF_ABS, (uint32_t)SKF_LL_OFF + KEY_LOW_BYTE),
        BPF_STMT(BPF_RET | BPF_A, 0),
    };
    struct sock_fprog program = {.len = sizeof steer / sizeof steer[0], .filter = steer};
    int               fanout  = (int)(group | PACKET_FANOUT_CBPF << 16);

    lane->descriptor = socket(AF_PACKET, SOCK_RAW, protocol);
    if (index == 0 || lane->descriptor < 0 ||
        setsockopt(lane->descriptor, SOL_PACKET, PACKET_VERSION, &version, sizeof version) < 0 ||
        setsockopt(lane->descriptor, SOL_PACKET, PACKET_LOSS, &on, sizeof on) < 0 ||
        ring_request(lane->descriptor, PACKET_TX_RING, SEND_FRAME, SEND_BLOCKS) < 0 ||
        (receiving && ring_request(lane->descriptor, PACKET_RX_RING, ANSWER_FRAME, ANSWER_BLOCKS) < 0)) {
        fprintf(stderr, "veth_generator: %s: %s\n", lane->name, index == 0 ? "no such interface" : strerror(errno));
        return -1;
    }
    lane->map = mmap(NULL, answer_bytes + send_bytes, PROT_READ | PROT_WRITE, MAP_SHARED, lane->descriptor, 0);
    if (lane->map == MAP_FAILED) {
        lane->map = NULL;
        fprintf(stderr, "veth_generator: %s: ring map: %s\n", lane->name, strerror(errno));
        return -1;
    }
    lane->map_bytes = answer_bytes + send_bytes;
    lane->answers   = (struct packet_ring){.base = lane->map, .frame_size = ANSWER_FRAME,
                                           .frame_count = (unsigned)(answer_bytes / ANSWER_FRAME)};
    lane->send      = (struct packet_ring){.base = lane->map + answer_bytes, .frame_size = SEND_FRAME,
                                           .frame_count = (unsigned)(send_bytes / SEND_FRAME)};

    if (bind(lane->descriptor, (struct sockaddr *)&address, sizeof address) < 0 ||
        (receiving && setsockopt(lane->descriptor, SOL_PACKET, PACKET_ADD_MEMBERSHIP, &promisc, sizeof promisc) < 0) ||
        (receiving && lane->slots > 1 &&
         setsockopt(lane->descriptor, SOL_PACKET, PACKET_FANOUT, &fanout, sizeof fanout) < 0) ||
        (receiving && lane->slots > 1 && lane->slot == 0 &&
         setsockopt(lane->descriptor, SOL_PACKET, PACKET_FANOUT_DATA, &program, sizeof program) < 0)) {
        fprintf(stderr, "veth_generator: %s: %s\n", lane->name, strerror(errno));
        return -1;
    }
    int size = 8 << 20;
    setsockopt(lane->descriptor, SOL_PACKET, PACKET_QDISC_BYPASS, &on, sizeof on);
    setsockopt(lane->descriptor, SOL_SOCKET, SO_SNDBUFFORCE, &size, sizeof size);
    return 0;
}

int main(int argc, char **argv)
{
    const char *names[INTERFACE_LIMIT];
    unsigned    name_count = 0;
    const char *mode       = NULL;
    double      seconds    = 0;
    double      figure     = 0;
    unsigned    window     = 256;
    unsigned    threads    = 1;
    int         failures   = 0;

    for (int index = 1; index < argc; index++) {
        if (index + 1 < argc && strcmp(argv[index], "--mode") == 0)
            mode = argv[++index];
        else if (index + 1 < argc && strcmp(argv[index], "--seconds") == 0)
            seconds = atof(argv[++index]);
        else if (index + 1 < argc && strcmp(argv[index], "--figure") == 0)
            figure = atof(argv[++index]);
        else if (index + 1 < argc && strcmp(argv[index], "--window") == 0)
            window = (unsigned)atoi(argv[++index]);
        else if (index + 1 < argc && strcmp(argv[index], "--threads") == 0)
            threads = (unsigned)atoi(argv[++index]);
        else if (argv[index][0] != '-' && name_count < INTERFACE_LIMIT)
            names[name_count++] = argv[index];
        else {
            fputs(usage, stderr);
            return 2;
        }
    }
    if (!mode || (strcmp(mode, "data") != 0 && strcmp(mode, "mix") != 0) || seconds <= 0 || figure <= 0 ||
        name_count == 0 || threads == 0 || threads > THREAD_LIMIT || (threads & (threads - 1)) != 0) {
        fputs(usage, stderr);
        return 2;
    }

    uint64_t state = 1;
    for (size_t index = 0; index < sizeof pool; index++) {
        state       = state * 6364136223846793005ull + 1442695040888963407ull;
        pool[index] = (uint8_t)(state >> 56);
    }

    // lanes, joined to their interface's fanout group in slot order
    unsigned     lane_count = name_count * threads;
    struct lane *lanes      = calloc(lane_count, sizeof *lanes);
    if (!lanes) {
        fprintf(stderr, "veth_generator: no memory\n");
        return 1;
    }
    for (unsigned index = 0; index < lane_count; index++) {
        struct lane *lane = &lanes[index];
        *lane = (struct lane){.name = names[index / threads], .number = index / threads, .slot = index % threads,
                              .slots = threads, .mode = strcmp(mode, "data") == 0 ? MODE_DATA : MODE_MIX,
                              .seconds = seconds, .window = window, .binding = 0xFFFF0000u, .descriptor = -1};
        if (lane_open(lane, ((unsigned)getpid() * INTERFACE_LIMIT + lane->number) & 0xFFFF) < 0)
            return 1;
    }
    for (unsigned index = 0; index < lane_count; index++)
        if (pthread_create(&lanes[index].thread, NULL, lane_thread, &lanes[index]) != 0) {
            fprintf(stderr, "veth_generator: no thread\n");
            return 1;
        }
    for (unsigned index = 0; index < lane_count; index++)
        pthread_join(lanes[index].thread, NULL);

    // one line per interface
    for (unsigned number = 0; number < name_count; number++) {
        uint64_t sent = 0, answered = 0, lost = 0, stalls = 0, wrong = 0;
        double   elapsed = 0, cpu = 0;
        for (unsigned slot = 0; slot < threads; slot++) {
            struct lane *lane = &lanes[number * threads + slot];
            sent += lane->sent;
            answered += lane->answered;
            lost += lane->lost;
            stalls += lane->stalls;
            wrong += lane->wrong;
            cpu += lane->cpu;
            elapsed = lane->elapsed > elapsed ? lane->elapsed : elapsed;
            munmap(lane->map, lane->map_bytes);
            close(lane->descriptor);
        }

        double in  = (double)sent / elapsed;
        double out = (double)answered / elapsed;
        if (window == 0) {
            printf("%-4s %-6s %10llu frames in %6.3f s: %10.0f frames/s offered from %u threads, %.2f s of CPU\n",
                   mode, names[number], (unsigned long long)sent, elapsed, in, threads, cpu);
            continue;
        }

        int low = in < figure || out < figure || lost || wrong;
        printf("%-4s %-6s %10llu frames in %6.3f s: %10.0f frames/s to the responder, %10.0f answers/s back, "
               "%llu lost in %llu stalls, %llu wrong, %u threads, %.2f s of CPU, figure %.0f: %s\n",
               mode, names[number], (unsigned long long)sent, elapsed, in, out, (unsigned long long)lost,
               (unsigned long long)stalls, (unsigned long long)wrong, threads, cpu, figure, low ? "BELOW" : "met");
        failures += low;
    }
    free(lanes);
    return failures ? 1 : 0;
}
