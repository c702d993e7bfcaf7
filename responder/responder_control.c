// ============================================================================
// responder_control.c : line protocol of the control socket
// ============================================================================
#define _GNU_SOURCE
#include "responder_front.h"

#include <errno.h>
#include <inttypes.h>
#include <poll.h>
#include <stdarg.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

#define TOKEN_LIMIT   8
#define LINE_LIMIT    4096
#define CLIENT_LIMIT  16

// ----------------------------------------------------------------------------
// parsing
// ----------------------------------------------------------------------------
static int parse_number(const char *text, uint64_t limit, uint64_t *value)
{
    int   base = 10;
    char *end;

    if (text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
        base  = 16;
        text += 2;
    }
    if (!(base == 16 ? (text[0] >= '0' && text[0] <= '9') || (text[0] >= 'a' && text[0] <= 'f') ||
                       (text[0] >= 'A' && text[0] <= 'F')
                     : (text[0] >= '0' && text[0] <= '9')))
        return -1;
    errno  = 0;
    *value = strtoull(text, &end, base);
    return errno || *end || *value > limit ? -1 : 0;
}

// PORT is 0 to 3 or all, given back as -1
static int parse_port(const char *text, int *port)
{
    uint64_t value;

    if (strcmp(text, "all") == 0) {
        *port = -1;
        return 0;
    }
    if (parse_number(text, RESPONDER_PORTS - 1, &value) < 0)
        return -1;
    *port = (int)value;
    return 0;
}

static int parse_type(const char *text, uint8_t *frame_type)
{
    if (strcmp(text, "CONNECT") == 0)
        *frame_type = FRAME_CONNECT;
    else if (strcmp(text, "DATA") == 0)
        *frame_type = FRAME_DATA;
    else if (strcmp(text, "HALT") == 0)
        *frame_type = FRAME_HALT;
    else if (strcmp(text, "ANY") == 0)
        *frame_type = 0;
    else
        return -1;
    return 0;
}

static char *answer(const char *format, ...)
{
    va_list arguments;
    char   *text;

    va_start(arguments, format);
    if (vasprintf(&text, format, arguments) < 0)
        text = NULL;
    va_end(arguments);
    return text;
}

// ----------------------------------------------------------------------------
// commands
// ----------------------------------------------------------------------------
static char *command_counters(struct responder *responder, int port)
{
    uint64_t counters[COUNTER_COUNT];
    size_t   size = 4 + COUNTER_COUNT * 40;
    char    *text = malloc(size);
    size_t   used;

    if (!text)
        return NULL;
    responder_counters(responder, port, counters);
    used = (size_t)snprintf(text, size, "ok");
    for (int name = 0; name < COUNTER_COUNT; name++)
        used += (size_t)snprintf(text + used, size - used, " %s=%" PRIu64, responder_counter_names[name],
                                 counters[name]);
    return text;
}

static char *command_read(struct responder *responder, uint64_t node, uint64_t address, uint64_t length)
{
    static const char digits[] = "0123456789abcdef";

    if (address + length > UINT64_C(1) << 32)
        return answer("error read runs past the end of the 32-bit address space");

    uint8_t *data    = malloc(length + 1);
    uint8_t *written = malloc(length + 1);
    char    *text    = malloc(4 + 2 * length);
    if (!data || !written || !text) {
        free(data);
        free(written);
        free(text);
        return answer("error no memory for a read of %" PRIu64 " bytes", length);
    }

    responder_read(responder, (uint16_t)node, (uint32_t)address, (uint32_t)length, data, written);
    char *cursor = text + sprintf(text, length ? "ok " : "ok");
    for (uint64_t index = 0; index < length; index++) {
        *cursor++ = written[index] ? digits[data[index] >> 4] : 'x';
        *cursor++ = written[index] ? digits[data[index] & 15] : 'x';
    }
    *cursor = 0;
    free(data);
    free(written);
    return text;
}

static char *command_rule(struct responder *responder, int port, const char *action, const char *type,
                          const char *count)
{
    struct responder_rule rule = {0};

    if (strcmp(action, "drop") == 0)
        rule.action = ACTION_DROP;
    else if (strcmp(action, "nak") == 0)
        rule.action = ACTION_NAK;
    else if (strncmp(action, "delay:", 6) == 0 && parse_number(action + 6, UINT64_MAX / 1000, &rule.delay_ns) == 0)
        rule.action = ACTION_DELAY;
    else
        return answer("error unknown action %s", action);
    if (parse_type(type, &rule.frame_type) < 0)
        return answer("error unknown frame type %s", type);
    if (parse_number(count, UINT64_MAX, &rule.remaining) < 0 || rule.remaining == 0)
        return answer("error bad count %s", count);

    for (int index = 0; index < RESPONDER_PORTS; index++)
        if ((port < 0 || port == index) && responder_add_rule(responder, (unsigned)index, &rule) < 0)
            return answer("error port %d already holds %d rules", index, RESPONDER_RULE_LIMIT);
    return answer("ok");
}

char *control_command(struct responder *responder, const char *line, int *quit)
{
    char    copy[LINE_LIMIT];
    char   *tokens[TOKEN_LIMIT];
    char   *save = NULL;
    int     count = 0;
    int     port;
    uint64_t values[3];

    *quit = 0;
    if (strlen(line) >= sizeof copy)
        return answer("error line too long");
    strcpy(copy, line);
    for (char *token = strtok_r(copy, " \t\r\n", &save); token; token = strtok_r(NULL, " \t\r\n", &save)) {
        if (count == TOKEN_LIMIT)
            return answer("error too many words");
        tokens[count++] = token;
    }
    if (count == 0)
        return answer("error empty command");

    const char *name = tokens[0];

    if (strcmp(name, "forget") == 0 && count == 1) {
        responder_forget(responder);
        return answer("ok");
    }
    if (strcmp(name, "clear-memory") == 0 && count == 1) {
        responder_clear_memory(responder);
        return answer("ok");
    }
    if (strcmp(name, "counters") == 0 && count <= 2) {
        port = -1;
        if (count == 2 && parse_port(tokens[1], &port) < 0)
            return answer("error bad port %s", tokens[1]);
        return command_counters(responder, port);
    }
    if (strcmp(name, "reset-counters") == 0 && count == 1) {
        responder_reset_counters(responder);
        return answer("ok");
    }
    if (strcmp(name, "read") == 0 && count == 4) {
        if (parse_number(tokens[1], 0xFFFF, &values[0]) < 0)
            return answer("error bad node %s", tokens[1]);
        if (parse_number(tokens[2], UINT32_MAX, &values[1]) < 0)
            return answer("error bad address %s", tokens[2]);
        if (parse_number(tokens[3], RESPONDER_READ_LIMIT, &values[2]) < 0)
            return answer("error bad length %s, at most %u", tokens[3], RESPONDER_READ_LIMIT);
        return command_read(responder, values[0], values[1], values[2]);
    }
    if (strcmp(name, "key") == 0 && count == 2) {
        struct responder_key state;
        if (parse_number(tokens[1], UINT32_MAX, &values[0]) < 0)
            return answer("error bad key %s", tokens[1]);
        if (!responder_key_state(responder, (uint32_t)values[0], &state))
            return answer("ok unknown");
        return answer("ok binding=%" PRIu32 " expected=%" PRIu32 " bytes=%" PRIu64 " port=%u",
                      state.binding, state.expected, state.bytes, state.port);
    }
    if (strcmp(name, "keys") == 0 && count == 1)
        return answer("ok %zu", responder_key_count(responder));
    if (strcmp(name, "set") == 0 && count == 4) {
        uint64_t limit = strcmp(tokens[2], "drop") == 0 || strcmp(tokens[2], "nak") == 0 ? 1000000
                       : strcmp(tokens[2], "delay") == 0                                ? UINT64_MAX / 1000
                       : strcmp(tokens[2], "seed") == 0                                 ? UINT64_MAX
                                                                                        : 0;
        if (parse_port(tokens[1], &port) < 0)
            return answer("error bad port %s", tokens[1]);
        if (limit == 0)
            return answer("error unknown setting %s", tokens[2]);
        if (parse_number(tokens[3], limit, &values[0]) < 0)
            return answer("error bad value %s for %s", tokens[3], tokens[2]);
        for (int index = 0; index < RESPONDER_PORTS; index++)
            if (port < 0 || port == index)
                responder_set(responder, (unsigned)index, tokens[2], values[0]);
        return answer("ok");
    }
    if (strcmp(name, "rule") == 0 && count == 5) {
        if (parse_port(tokens[1], &port) < 0)
            return answer("error bad port %s", tokens[1]);
        return command_rule(responder, port, tokens[2], tokens[3], tokens[4]);
    }
    if (strcmp(name, "clear-rules") == 0 && count == 1) {
        responder_clear_rules(responder);
        return answer("ok");
    }
    if (strcmp(name, "quit") == 0 && count == 1) {
        *quit = 1;
        return answer("ok");
    }
    return answer("error unknown command or wrong word count: %s", name);
}

// ----------------------------------------------------------------------------
// server
// ----------------------------------------------------------------------------
struct control_client {
    int    descriptor;
    size_t used;
    char   line[LINE_LIMIT];
};

static int client_input(struct responder *responder, struct control_client *client)
{
    ssize_t got = recv(client->descriptor, client->line + client->used, sizeof client->line - client->used, 0);

    if (got < 0 && (errno == EINTR || errno == EAGAIN))
        return 0;
    if (got <= 0)
        return -1;
    client->used += (size_t)got;

    char *start = client->line;
    char *end;
    while ((end = memchr(start, '\n', client->used - (size_t)(start - client->line)))) {
        int   quit = 0;
        *end       = 0;
        char *text = control_command(responder, start, &quit);
        if (!text || write_all(client->descriptor, text, strlen(text)) < 0 ||
            write_all(client->descriptor, "\n", 1) < 0) {
            free(text);
            return -1;
        }
        free(text);
        if (quit)
            stop_request();
        start = end + 1;
    }

    client->used -= (size_t)(start - client->line);
    memmove(client->line, start, client->used);
    if (client->used == sizeof client->line) {
        static const char refusal[] = "error line too long\n";
        write_all(client->descriptor, refusal, sizeof refusal - 1);
        return -1;
    }
    return 0;
}

// Several clients are served at once, because the host tool and the
// co-simulation harness can both hold a control connection.
int control_serve(struct responder *responder, int listener)
{
    static struct control_client clients[CLIENT_LIMIT];
    struct pollfd                polls[CLIENT_LIMIT + 2];
    int                          client_count = 0;

    for (;;) {
        polls[0] = (struct pollfd){.fd = stop_descriptor(), .events = POLLIN};
        polls[1] = (struct pollfd){.fd = listener, .events = client_count < CLIENT_LIMIT ? POLLIN : 0};
        for (int index = 0; index < client_count; index++)
            polls[2 + index] = (struct pollfd){.fd = clients[index].descriptor, .events = POLLIN};

        if (poll(polls, (nfds_t)(2 + client_count), -1) < 0) {
            if (errno == EINTR)
                continue;
            perror("dci_responder: control poll");
            break;
        }
        if (polls[0].revents)
            break;

        for (int index = client_count - 1; index >= 0; index--) {
            if (!polls[2 + index].revents)
                continue;
            if (client_input(responder, &clients[index]) < 0) {
                close(clients[index].descriptor);
                clients[index] = clients[--client_count];
            }
        }

        if (polls[1].revents & POLLIN) {
            int descriptor = accept4(listener, NULL, NULL, SOCK_CLOEXEC);
            if (descriptor >= 0) {
                clients[client_count].descriptor = descriptor;
                clients[client_count].used       = 0;
                client_count++;
            }
        }
    }

    for (int index = 0; index < client_count; index++)
        close(clients[index].descriptor);
    return 0;
}
