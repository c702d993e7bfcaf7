// ============================================================================
// responder_cosim.c : co-simulation front end of the target responder
// ============================================================================
#define _GNU_SOURCE
#include "responder_front.h"

#include <errno.h>
#include <poll.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

#define CODE_FRAME     0x10
#define CODE_ANSWERS   0x90
#define FRAME_FIELDS   9
#define MESSAGE_LIMIT  (1 + FRAME_FIELDS + 16384)
#define ANSWER_LIMIT   4

// Waits for the descriptor or the stop request. Returns 1 when readable,
// 0 on a stop.
static int wait_readable(int descriptor)
{
    struct pollfd polls[2] = {
        {.fd = stop_descriptor(), .events = POLLIN},
        {.fd = descriptor, .events = POLLIN},
    };

    for (;;) {
        if (poll(polls, 2, -1) < 0) {
            if (errno == EINTR)
                continue;
            return 0;
        }
        if (polls[0].revents)
            return 0;
        if (polls[1].revents)
            return 1;
    }
}

// Returns the bytes read, which fall short of the length only at the end of
// the connection or on a stop.
static size_t read_exact(int descriptor, uint8_t *data, size_t length)
{
    size_t done = 0;

    while (done < length && wait_readable(descriptor)) {
        ssize_t got = recv(descriptor, data + done, length - done, 0);
        if (got < 0 && (errno == EINTR || errno == EAGAIN))
            continue;
        if (got <= 0)
            break;
        done += (size_t)got;
    }
    return done;
}

static uint64_t little(const uint8_t *bytes, unsigned count)
{
    uint64_t value = 0;

    for (unsigned index = count; index-- > 0;)
        value = value << 8 | bytes[index];
    return value;
}

static uint8_t *put_little(uint8_t *bytes, uint64_t value, unsigned count)
{
    for (unsigned index = 0; index < count; index++)
        *bytes++ = (uint8_t)(value >> 8 * index);
    return bytes;
}

// ----------------------------------------------------------------------------
// one connection
// ----------------------------------------------------------------------------
static void serve_client(struct responder *responder, int descriptor)
{
    static uint8_t          message[MESSAGE_LIMIT];
    static uint8_t          reply[4 + 1 + 4 + ANSWER_LIMIT * (8 + 2 + RESPONDER_ANSWER_BYTES)];
    struct responder_answer answers[ANSWER_LIMIT];
    uint8_t                 header[4];
    size_t                  got;

    for (;;) {
        got = read_exact(descriptor, header, sizeof header);
        if (got == 0)
            return;
        if (got < sizeof header) {
            fprintf(stderr, "dci_responder: co-simulation socket closed in a message length\n");
            return;
        }

        uint32_t length = (uint32_t)little(header, 4);
        if (length < 1 || length > MESSAGE_LIMIT) {
            fprintf(stderr, "dci_responder: co-simulation message length %u out of range\n", length);
            return;
        }
        if (read_exact(descriptor, message, length) < length) {
            fprintf(stderr, "dci_responder: co-simulation socket closed in a message of %u bytes\n", length);
            return;
        }
        if (message[0] != CODE_FRAME) {
            fprintf(stderr, "dci_responder: unknown co-simulation message code 0x%02x\n", message[0]);
            return;
        }
        if (length < 1 + FRAME_FIELDS) {
            fprintf(stderr, "dci_responder: FRAME message of %u bytes, shorter than its fields\n", length);
            return;
        }

        unsigned port    = message[1];
        uint64_t time_ps = little(message + 2, 8);
        if (port >= RESPONDER_PORTS) {
            fprintf(stderr, "dci_responder: FRAME for port %u\n", port);
            return;
        }

        int count = responder_frame(responder, port, time_ps, message + 1 + FRAME_FIELDS,
                                    length - 1 - FRAME_FIELDS, answers, ANSWER_LIMIT);

        // answers
        uint8_t *cursor = reply + 4;
        *cursor++       = CODE_ANSWERS;
        cursor          = put_little(cursor, (uint64_t)count, 4);
        for (int index = 0; index < count; index++) {
            cursor = put_little(cursor, answers[index].delay_ps, 8);
            cursor = put_little(cursor, answers[index].length, 2);
            memcpy(cursor, answers[index].bytes, answers[index].length);
            cursor += answers[index].length;
        }
        put_little(reply, (uint64_t)(cursor - reply - 4), 4);
        if (write_all(descriptor, reply, (size_t)(cursor - reply)) < 0) {
            fprintf(stderr, "dci_responder: co-simulation socket closed while answering\n");
            return;
        }
    }
}

// The harness is served one connection at a time, and a new one is taken
// after each ends, so a harness restarted against a running responder finds
// it listening.
int cosim_serve(struct responder *responder, int listener)
{
    while (wait_readable(listener)) {
        int descriptor = accept4(listener, NULL, NULL, SOCK_CLOEXEC);
        if (descriptor < 0)
            continue;
        serve_client(responder, descriptor);
        close(descriptor);
    }
    return 0;
}
