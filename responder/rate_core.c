// ============================================================================
// rate_core.c : in-memory frame rate of the responder core
// ============================================================================
#define _GNU_SOURCE
#include "responder_core.h"

#include <stdlib.h>
#include <string.h>
#include <time.h>

#define DATA_FIGURE     114300.0
#define MIX_FIGURE      1000000.0
#define POOL_PERIOD     65521u
#define DATA_KEYS       16
#define DATA_SPAN       (4u << 20)
#define MIX_KEYS        4096
#define MIX_SLOTS       32
#define MIX_BYTES       128
#define MIGRATE_EVERY   16
#define FIRST_BINDING   0xFFFF0000u

static const char usage[] =
    "usage: rate_core [--seconds S] [--data-figure FPS] [--mix-figure FPS]\n"
    "\n"
    "Feeds the responder core frames built in memory and prints frames a second\n"
    "in and answers a second out for two workloads, each on one thread:\n"
    "  data  one port, 1,024-byte DATA frames of 4 KB writes, against 114,300\n"
    "  mix   three ports, CONNECT, 128-byte DATA and HALT per request over 4,096\n"
    "        keys, every 16th request moved to another port (a duplicate DATA and\n"
    "        a stale one), against 1,000,000\n"
    "The mix is then run again with one thread per port, as the raw socket\n"
    "front end runs it, each thread against the mix figure. Fails when a\n"
    "rate, in or out, is below its figure, or when an answer or counter differs\n"
    "from the workload's.\n";

static uint8_t pool[POOL_PERIOD + RESPONDER_FRAGMENT_LIMIT];

struct workload {
    struct responder *responder;
    unsigned          first_port;
    unsigned          port_count;
    double            seconds;
    uint64_t          frames;
    uint64_t          answers;
    uint64_t          expected_stale;
    uint64_t          expected_duplicate;
    uint64_t          errors;
    double            elapsed;
    double            cpu;
};

static double clock_seconds(clockid_t clock)
{
    struct timespec now;

    clock_gettime(clock, &now);
    return (double)now.tv_sec + 1e-9 * (double)now.tv_nsec;
}

static void put(uint8_t *frame, unsigned offset, unsigned bytes, uint32_t value)
{
    for (unsigned index = 0; index < bytes; index++)
        frame[offset + index] = (uint8_t)(value >> 8 * (bytes - 1 - index));
}

static size_t build(uint8_t *frame, uint8_t frame_type, uint32_t key, uint32_t binding, uint32_t sequence,
                    uint32_t remote, uint32_t request, uint16_t length)
{
    static const uint8_t source[6] = {0x02, 0xDC, 0x20, 0x00, 0x00, 0x01};

    memset(frame, 0, RESPONDER_HEADER_BYTES);
    put(frame, 0, 4, 0x02DC1000u);
    put(frame, 4, 2, key >> 16);
    memcpy(frame + 6, source, 6);
    put(frame, 12, 2, RESPONDER_ETHERTYPE);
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
        memcpy(frame + RESPONDER_HEADER_BYTES, pool + (uint64_t)request * 37 % POOL_PERIOD, length);
    if (RESPONDER_HEADER_BYTES + length < 60) {
        memset(frame + RESPONDER_HEADER_BYTES + length, 0, 60 - RESPONDER_HEADER_BYTES - length);
        return 60;
    }
    return RESPONDER_HEADER_BYTES + length;
}

// Sends one frame and checks its answer type and sequence, 0 for none.
static void offer(struct workload *work, unsigned port, uint8_t *frame, size_t length, uint8_t answer_type,
                  uint32_t answer_sequence)
{
    struct responder_answer answers[2];
    int count = responder_frame(work->responder, port, 0, frame, length, answers, 2);

    work->frames++;
    work->answers += (uint64_t)(count > 0 ? count : 0);
    if (answer_type == 0 ? count != 0
                         : count != 1 || answers[0].bytes[14] != answer_type ||
                               ((uint32_t)answers[0].bytes[19] << 16 | (uint32_t)answers[0].bytes[20] << 8 |
                                answers[0].bytes[21]) != answer_sequence)
        work->errors++;
}

// ----------------------------------------------------------------------------
// workloads
// ----------------------------------------------------------------------------
static void run_data(struct workload *work)
{
    static uint8_t frame[RESPONDER_HEADER_BYTES + RESPONDER_FRAGMENT_LIMIT];
    uint32_t       expected[DATA_KEYS] = {0};
    uint32_t       request             = 0;
    double         start               = clock_seconds(CLOCK_MONOTONIC);
    double         cpu_start           = clock_seconds(CLOCK_THREAD_CPUTIME_ID);

    for (uint32_t index = 0; index < DATA_KEYS; index++) {
        uint32_t key = (index + 1) << 16 | index;
        offer(work, 0, frame, build(frame, FRAME_CONNECT, key, index, 0, 0, 0, 0), FRAME_CONNECT_ACK, 0);
    }

    do {
        for (unsigned burst = 0; burst < 256; burst++, request++) {
            uint32_t index  = request % DATA_KEYS;
            uint32_t key    = (index + 1) << 16 | index;
            uint32_t remote = (request / DATA_KEYS * 4096u) % DATA_SPAN;
            for (uint32_t fragment = 0; fragment < 4; fragment++) {
                size_t length = build(frame, FRAME_DATA, key, index, expected[index], remote + 1024 * fragment,
                                      request * 4 + fragment, RESPONDER_FRAGMENT_LIMIT);
                expected[index] = (expected[index] + 1) & 0xFFFFFF;
                offer(work, 0, frame, length, FRAME_ACK, expected[index]);
            }
        }
        work->elapsed = clock_seconds(CLOCK_MONOTONIC) - start;
    } while (work->elapsed < work->seconds);
    work->cpu = clock_seconds(CLOCK_THREAD_CPUTIME_ID) - cpu_start;
}

// Each request binds its key, writes 128 bytes and halts. Every sixteenth
// is moved: bound again on the next port with the same bytes, which must
// count as a duplicate, and then a late frame of the old binding arrives,
// which must count as stale.
static void run_mix(struct workload *work)
{
    static __thread uint8_t frame[RESPONDER_HEADER_BYTES + MIX_BYTES];
    uint32_t                binding   = FIRST_BINDING;
    uint32_t                request   = 0;
    double                  start     = clock_seconds(CLOCK_MONOTONIC);
    double                  cpu_start = clock_seconds(CLOCK_THREAD_CPUTIME_ID);

    do {
        for (unsigned burst = 0; burst < 1024; burst++, request++) {
            uint32_t index  = request % MIX_KEYS;
            uint32_t key    = (index / 64 + 1 + 100 * work->first_port) << 16 | index;
            uint32_t remote = index * 4096u + (request / MIX_KEYS % MIX_SLOTS) * MIX_BYTES;
            unsigned port   = work->first_port + request % work->port_count;

            offer(work, port, frame, build(frame, FRAME_CONNECT, key, binding, 0, 0, 0, 0), FRAME_CONNECT_ACK, 0);
            offer(work, port, frame, build(frame, FRAME_DATA, key, binding, 0, remote, request, MIX_BYTES),
                  FRAME_ACK, 1);
            offer(work, port, frame, build(frame, FRAME_HALT, key, binding, 1, 0, 0, 0), FRAME_HALT_ACK, 1);
            binding++;

            if (request % MIGRATE_EVERY == 0) {
                unsigned moved = work->first_port + (request + 1) % work->port_count;
                offer(work, moved, frame, build(frame, FRAME_CONNECT, key, binding, 0, 0, 0, 0),
                      FRAME_CONNECT_ACK, 0);
                offer(work, moved, frame, build(frame, FRAME_DATA, key, binding, 0, remote, request, MIX_BYTES),
                      FRAME_ACK, 1);
                offer(work, port, frame, build(frame, FRAME_DATA, key, binding - 1, 0, remote, request, MIX_BYTES),
                      0, 0);
                offer(work, moved, frame, build(frame, FRAME_HALT, key, binding, 1, 0, 0, 0), FRAME_HALT_ACK, 1);
                binding++;
                work->expected_duplicate++;
                work->expected_stale++;
            }
        }
        work->elapsed = clock_seconds(CLOCK_MONOTONIC) - start;
    } while (work->elapsed < work->seconds);
    work->cpu = clock_seconds(CLOCK_THREAD_CPUTIME_ID) - cpu_start;
}

static void *mix_thread(void *argument)
{
    run_mix(argument);
    return NULL;
}

// ----------------------------------------------------------------------------
// report
// ----------------------------------------------------------------------------
static int check_counters(struct responder *responder, const struct workload *works, unsigned count)
{
    uint64_t counters[COUNTER_COUNT];
    uint64_t stale = 0, duplicate = 0, errors = 0;

    for (unsigned index = 0; index < count; index++) {
        stale     += works[index].expected_stale;
        duplicate += works[index].expected_duplicate;
        errors    += works[index].errors;
    }
    responder_counters(responder, -1, counters);
    if (errors || counters[COUNTER_STALE] != stale || counters[COUNTER_DUPLICATE] != duplicate) {
        printf("  FAILED: %llu wrong answers, stale %llu of %llu, duplicate %llu of %llu\n",
               (unsigned long long)errors, (unsigned long long)counters[COUNTER_STALE], (unsigned long long)stale,
               (unsigned long long)counters[COUNTER_DUPLICATE], (unsigned long long)duplicate);
        return 1;
    }
    printf("  answers and counters as expected: stale %llu, duplicate %llu\n", (unsigned long long)stale,
           (unsigned long long)duplicate);
    return 0;
}

static int report(const char *name, const struct workload *work, double figure)
{
    double in  = (double)work->frames / work->elapsed;
    double out = (double)work->answers / work->elapsed;
    int    low = in < figure || out < figure;

    printf("%-6s %12llu frames in %8.3f s (%.3f s of CPU): %12.0f frames/s in, %12.0f answers/s out, "
           "figure %.0f: %s\n", name, (unsigned long long)work->frames, work->elapsed, work->cpu, in, out,
           figure, low ? "BELOW" : "met");
    return low;
}

int main(int argc, char **argv)
{
    double seconds     = 2.0;
    double data_figure = DATA_FIGURE;
    double mix_figure  = MIX_FIGURE;
    int    failures    = 0;

    for (int index = 1; index < argc; index++) {
        if (index + 1 < argc && strcmp(argv[index], "--seconds") == 0)
            seconds = atof(argv[++index]);
        else if (index + 1 < argc && strcmp(argv[index], "--data-figure") == 0)
            data_figure = atof(argv[++index]);
        else if (index + 1 < argc && strcmp(argv[index], "--mix-figure") == 0)
            mix_figure = atof(argv[++index]);
        else {
            fputs(usage, stderr);
            return 2;
        }
    }

    uint64_t state = 1;
    for (size_t index = 0; index < sizeof pool; index++) {
        state       = state * 6364136223846793005ull + 1442695040888963407ull;
        pool[index] = (uint8_t)(state >> 56);
    }

    // one port, 4 KB writes
    struct responder responder;
    if (responder_init(&responder) < 0)
        return 1;
    struct workload data = {.responder = &responder, .seconds = seconds};
    run_data(&data);
    failures += report("data", &data, data_figure);
    failures += check_counters(&responder, &data, 1);
    responder_free(&responder);

    // three ports after a loss, one thread
    if (responder_init(&responder) < 0)
        return 1;
    struct workload mix = {.responder = &responder, .first_port = 1, .port_count = 3, .seconds = seconds};
    run_mix(&mix);
    failures += report("mix", &mix, mix_figure);
    failures += check_counters(&responder, &mix, 1);
    responder_free(&responder);

    // three ports after a loss, one thread each
    struct workload works[3];
    pthread_t       handles[3];
    if (responder_init(&responder) < 0)
        return 1;
    for (unsigned port = 0; port < 3; port++) {
        works[port] = (struct workload){.responder = &responder, .first_port = port + 1, .port_count = 1,
                                        .seconds = seconds};
        if (pthread_create(&handles[port], NULL, mix_thread, &works[port]) != 0) {
            printf("no thread for port %u\n", port + 1);
            return 1;
        }
    }
    for (unsigned port = 0; port < 3; port++) {
        char name[16];
        pthread_join(handles[port], NULL);
        snprintf(name, sizeof name, "mix/%u", port + 1);
        failures += report(name, &works[port], mix_figure);
    }
    failures += check_counters(&responder, works, 3);
    responder_free(&responder);

    printf("responder rate: %s\n", failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
}
