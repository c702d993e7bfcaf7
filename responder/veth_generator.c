// ============================================================================
// veth_generator.c : frame generator for the responder's veth rate
// ============================================================================
#define _GNU_SOURCE
#include <arpa/inet.h>
#include <errno.h>
#include <linux/if_packet.h>
#include <net/if.h>
#include <poll.h>
#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <time.h>
#include <unistd.h>

#define ETHERTYPE      0x88B5
#define HEADER_BYTES   46
#define BATCH          64
#define FRAME_BYTES    2048
#define LANE_LIMIT     4
#define DATA_KEYS      16
#define DATA_BYTES     1024
#define MIX_KEYS       4096
#define MIX_BYTES      128
#define MIGRATE_EVERY  16
#define POOL_PERIOD    65521u
#define STALL_SECONDS  0.2

static const char usage[] =
    "usage: veth_generator --mode data|mix --seconds S --figure FPS [--window N] IFNAME...\n"
    "\n"
    "Sends initiator frames on each interface, one thread per interface, with at\n"
    "most N answers outstanding (256 unless given), and counts the answers that\n"
    "come back. With N of 0 it sends as fast as it can, reads no answer and only\n"
    "reports the rate offered; an interface can then be named more than once. data sends 1,024-byte DATA frames of 4 KB writes over 16 keys;\n"
    "mix sends CONNECT, 128-byte DATA and HALT per request over 4,096 keys and\n"
    "moves every 16th request, which adds a stale DATA without answer. Prints\n"
    "frames a second in each direction per interface and fails when either is\n"
    "below FPS, when answers are lost, or when an answer has the wrong type.\n";

static uint8_t pool[POOL_PERIOD + DATA_BYTES];

enum mode { MODE_DATA, MODE_MIX };

struct lane {
    const char *name;
    unsigned    number;
    enum mode   mode;
    double      seconds;
    unsigned    window;
    int         descriptor;
    pthread_t   thread;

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
    double   elapsed;
};

static double now_seconds(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + 1e-9 * (double)now.tv_nsec;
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
// tells whether the responder must answer it.
static size_t next_frame(struct lane *lane, uint8_t *frame, int *answered)
{
    *answered = 1;
    if (lane->mode == MODE_DATA) {
        if (lane->step < DATA_KEYS) {
            uint32_t key = (lane->step + 1) << 16 | lane->step;
            lane->step++;
            return build(lane, frame, 0x01, key, lane->step, 0, 0, 0, 0);
        }
        uint32_t index    = lane->request / 4 % DATA_KEYS;
        uint32_t key      = (index + 1) << 16 | index;
        uint32_t remote   = (lane->request / 4 / DATA_KEYS * 4096u) % (4u << 20) + 1024 * (lane->request % 4);
        size_t   length   = build(lane, frame, 0x02, key, index + 1, lane->expected[index], remote, lane->request,
                                  DATA_BYTES);
        lane->expected[index] = (lane->expected[index] + 1) & 0xFFFFFF;
        lane->request++;
        return length;
    }

    uint32_t index  = lane->request % MIX_KEYS;
    uint32_t key    = (index / 64 + 1 + 100 * lane->number) << 16 | index;
    uint32_t remote = index * 4096u + (lane->request / MIX_KEYS % 32) * MIX_BYTES;
    int      moved  = lane->request % MIGRATE_EVERY == 0;
    size_t   length = 0;

    // CONNECT, DATA, HALT, then for a moved request CONNECT, DATA, stale DATA, HALT
    switch (lane->step++) {
    case 0: length = build(lane, frame, 0x01, key, lane->binding, 0, 0, 0, 0); break;
    case 1: length = build(lane, frame, 0x02, key, lane->binding, 0, remote, lane->request, MIX_BYTES); break;
    case 2: length = build(lane, frame, 0x03, key, lane->binding, 1, 0, 0, 0); break;
    case 3: length = build(lane, frame, 0x01, key, lane->binding + 1, 0, 0, 0, 0); break;
    case 4: length = build(lane, frame, 0x02, key, lane->binding + 1, 0, remote, lane->request, MIX_BYTES); break;
    case 5:
        length    = build(lane, frame, 0x02, key, lane->binding, 0, remote, lane->request, MIX_BYTES);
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
// one interface
// ----------------------------------------------------------------------------
static void *lane_thread(void *argument)
{
    struct lane           *lane = argument;
    static __thread uint8_t frames[BATCH][FRAME_BYTES];
    struct iovec           vectors[BATCH];
    struct mmsghdr         messages[BATCH];
    struct sockaddr_ll     sources[BATCH];
    double                 start = now_seconds();
    double                 progress = start;

    while (now_seconds() - start < lane->seconds) {
        // send up to the window
        unsigned count = 0;
        while (count < BATCH && (lane->window == 0 || lane->awaited < lane->window)) {
            int answered;
            vectors[count]  = (struct iovec){.iov_base = frames[count]};
            vectors[count].iov_len = next_frame(lane, frames[count], &answered);
            messages[count] = (struct mmsghdr){.msg_hdr = {.msg_iov = &vectors[count], .msg_iovlen = 1}};
            lane->awaited  += (uint64_t)answered;
            count++;
        }
        for (unsigned done = 0; done < count;) {
            int result = sendmmsg(lane->descriptor, messages + done, count - done, 0);
            if (result < 0 && errno == EINTR)
                continue;
            if (result <= 0) {
                perror("veth_generator: send");
                return NULL;
            }
            done += (unsigned)result;
        }
        lane->sent += count;

        if (lane->window == 0)
            continue;

        // answers
        struct pollfd poll_entry = {.fd = lane->descriptor, .events = POLLIN};
        if (poll(&poll_entry, 1, lane->awaited >= lane->window ? 1 : 0) > 0) {
            for (unsigned index = 0; index < BATCH; index++) {
                vectors[index]  = (struct iovec){.iov_base = frames[index], .iov_len = FRAME_BYTES};
                messages[index] = (struct mmsghdr){.msg_hdr = {.msg_name = &sources[index],
                    .msg_namelen = sizeof sources[index], .msg_iov = &vectors[index], .msg_iovlen = 1}};
            }
            int got = recvmmsg(lane->descriptor, messages, BATCH, MSG_DONTWAIT, NULL);
            for (int index = 0; index < got; index++) {
                if (sources[index].sll_pkttype == PACKET_OUTGOING)
                    continue;
                uint8_t answer_type = messages[index].msg_len >= HEADER_BYTES ? frames[index][14] : 0;
                int     expected    = lane->mode == MODE_DATA ? answer_type == 0x82 || answer_type == 0x81
                                                              : answer_type >= 0x81 && answer_type <= 0x84 &&
                                                                    answer_type != 0x83;
                lane->answered++;
                if (!expected)
                    lane->wrong++;
                if (lane->awaited > 0)
                    lane->awaited--;
                progress = now_seconds();
            }
        }

        // A frame lost on the way would hold the window shut, so a stall
        // writes off what is outstanding and is reported.
        if (lane->awaited >= lane->window && now_seconds() - progress > STALL_SECONDS) {
            lane->lost  += lane->awaited;
            lane->awaited = 0;
            lane->stalls++;
            progress = now_seconds();
        }
    }
    lane->elapsed = now_seconds() - start;
    return NULL;
}

static int lane_open(struct lane *lane)
{
    int                index   = (int)if_nametoindex(lane->name);
    int                size    = 8 << 20;
    struct sockaddr_ll address = {.sll_family = AF_PACKET, .sll_protocol = htons(ETHERTYPE), .sll_ifindex = index};
    struct packet_mreq promisc = {.mr_ifindex = index, .mr_type = PACKET_MR_PROMISC};

    lane->descriptor = socket(AF_PACKET, SOCK_RAW, htons(ETHERTYPE));
    if (index == 0 || lane->descriptor < 0 || bind(lane->descriptor, (struct sockaddr *)&address, sizeof address) < 0 ||
        setsockopt(lane->descriptor, SOL_PACKET, PACKET_ADD_MEMBERSHIP, &promisc, sizeof promisc) < 0) {
        fprintf(stderr, "veth_generator: %s: %s\n", lane->name, index == 0 ? "no such interface" : strerror(errno));
        return -1;
    }
    int on = 1;
    setsockopt(lane->descriptor, SOL_PACKET, PACKET_QDISC_BYPASS, &on, sizeof on);
    setsockopt(lane->descriptor, SOL_SOCKET, SO_RCVBUFFORCE, &size, sizeof size);
    setsockopt(lane->descriptor, SOL_SOCKET, SO_SNDBUFFORCE, &size, sizeof size);
    return 0;
}

int main(int argc, char **argv)
{
    struct lane lanes[LANE_LIMIT];
    unsigned    lane_count = 0;
    const char *mode       = NULL;
    double      seconds    = 0;
    double      figure     = 0;
    unsigned    window     = 256;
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
        else if (argv[index][0] != '-' && lane_count < LANE_LIMIT)
            lanes[lane_count++] = (struct lane){.name = argv[index]};
        else {
            fputs(usage, stderr);
            return 2;
        }
    }
    if (!mode || (strcmp(mode, "data") != 0 && strcmp(mode, "mix") != 0) || seconds <= 0 || figure <= 0 ||
        lane_count == 0) {
        fputs(usage, stderr);
        return 2;
    }

    uint64_t state = 1;
    for (size_t index = 0; index < sizeof pool; index++) {
        state       = state * 6364136223846793005ull + 1442695040888963407ull;
        pool[index] = (uint8_t)(state >> 56);
    }

    for (unsigned index = 0; index < lane_count; index++) {
        struct lane *lane = &lanes[index];
        lane->number  = index;
        lane->mode    = strcmp(mode, "data") == 0 ? MODE_DATA : MODE_MIX;
        lane->seconds = seconds;
        lane->window  = window;
        lane->binding = 0xFFFF0000u;
        if (lane_open(lane) < 0)
            return 1;
    }
    for (unsigned index = 0; index < lane_count; index++)
        if (pthread_create(&lanes[index].thread, NULL, lane_thread, &lanes[index]) != 0) {
            fprintf(stderr, "veth_generator: no thread\n");
            return 1;
        }

    for (unsigned index = 0; index < lane_count; index++) {
        struct lane *lane = &lanes[index];
        pthread_join(lane->thread, NULL);
        double in  = (double)lane->sent / lane->elapsed;
        double out = (double)lane->answered / lane->elapsed;
        if (lane->window == 0) {
            printf("%-4s %-6s %10llu frames in %6.3f s: %10.0f frames/s offered\n", mode, lane->name,
                   (unsigned long long)lane->sent, lane->elapsed, in);
            close(lane->descriptor);
            continue;
        }

        int low = in < figure || out < figure || lane->lost || lane->wrong;
        printf("%-4s %-6s %10llu frames in %6.3f s: %10.0f frames/s to the responder, %10.0f answers/s back, "
               "%llu lost in %llu stalls, %llu wrong, figure %.0f: %s\n",
               mode, lane->name, (unsigned long long)lane->sent, lane->elapsed, in, out,
               (unsigned long long)lane->lost, (unsigned long long)lane->stalls, (unsigned long long)lane->wrong,
               figure, low ? "BELOW" : "met");
        failures += low;
        close(lane->descriptor);
    }
    return failures ? 1 : 0;
}
