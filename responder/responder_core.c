// ============================================================================
// responder_core.c : frame core of the target responder
// ============================================================================
#include "responder_core.h"

#include <stdlib.h>
#include <string.h>

#define PAGE_BITS       12
#define PAGE_BYTES      (1u << PAGE_BITS)
#define DIRECTORY_BITS  10
#define DIRECTORY_SLOTS (1u << DIRECTORY_BITS)
#define NODE_COUNT      65536
#define KEY_SLOTS_FIRST 1024
#define SEQUENCE_MASK   0xFFFFFFu

const char *const responder_counter_names[COUNTER_COUNT] = {
    "connect", "data", "halt", "connect_ack", "ack", "nak", "halt_ack",
    "stale", "dropped", "delayed", "duplicate", "bytes", "unknown",
};

struct responder_page {
    uint8_t data[PAGE_BYTES];
    uint8_t mask[PAGE_BYTES / 8];
};

struct responder_directory {
    struct responder_page *pages[DIRECTORY_SLOTS];
};

struct responder_node {
    struct responder_directory *directories[DIRECTORY_SLOTS];
};

// ----------------------------------------------------------------------------
// field access
// ----------------------------------------------------------------------------
static uint32_t field(const uint8_t *frame, unsigned offset, unsigned bytes)
{
    uint32_t value = 0;

    for (unsigned index = 0; index < bytes; index++)
        value = value << 8 | frame[offset + index];
    return value;
}

static void put_field(uint8_t *frame, unsigned offset, unsigned bytes, uint32_t value)
{
    for (unsigned index = 0; index < bytes; index++)
        frame[offset + index] = (uint8_t)(value >> 8 * (bytes - 1 - index));
}

// ----------------------------------------------------------------------------
// rate generator
// ----------------------------------------------------------------------------
static uint64_t draw(struct responder_port *port)
{
    uint64_t value = port->generator += 0x9E3779B97F4A7C15ull;

    value = (value ^ value >> 30) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ value >> 27) * 0x94D049BB133111EBull;
    return value ^ value >> 31;
}

static int draw_hits(struct responder_port *port, uint32_t ppm)
{
    return draw(port) % 1000000u < ppm;
}

// ----------------------------------------------------------------------------
// key table, open addressing within each shard
// ----------------------------------------------------------------------------
static uint32_t key_mix(uint32_t key)
{
    key ^= key >> 16;
    key *= 0x7FEB352Du;
    key ^= key >> 15;
    key *= 0x846CA68Bu;
    return key ^ key >> 16;
}

static struct responder_key_shard *key_shard(struct responder *responder, uint32_t key)
{
    return &responder->key_shards[key_mix(key) % RESPONDER_KEY_SHARDS];
}

static size_t key_slot(uint32_t key, size_t slots)
{
    return (size_t)(key_mix(key) / RESPONDER_KEY_SHARDS) & (slots - 1);
}

static struct responder_key *key_find(struct responder_key_shard *shard, uint32_t key)
{
    size_t slot = key_slot(key, shard->slots);

    while (shard->keys[slot].used) {
        if (shard->keys[slot].key == key)
            return &shard->keys[slot];
        slot = (slot + 1) & (shard->slots - 1);
    }
    return NULL;
}

static int key_grow(struct responder_key_shard *shard)
{
    size_t                slots = shard->slots * 2;
    struct responder_key *keys  = calloc(slots, sizeof *keys);

    if (!keys)
        return -1;
    for (size_t old = 0; old < shard->slots; old++) {
        if (!shard->keys[old].used)
            continue;
        size_t slot = key_slot(shard->keys[old].key, slots);
        while (keys[slot].used)
            slot = (slot + 1) & (slots - 1);
        keys[slot] = shard->keys[old];
    }
    free(shard->keys);
    shard->keys  = keys;
    shard->slots = slots;
    return 0;
}

static struct responder_key *key_insert(struct responder_key_shard *shard, uint32_t key)
{
    if (2 * (shard->count + 1) > shard->slots && key_grow(shard) < 0)
        return NULL;

    size_t slot = key_slot(key, shard->slots);
    while (shard->keys[slot].used)
        slot = (slot + 1) & (shard->slots - 1);

    struct responder_key *state = &shard->keys[slot];
    memset(state, 0, sizeof *state);
    state->used = 1;
    state->key  = key;
    shard->count++;
    return state;
}

// ----------------------------------------------------------------------------
// memory image
// ----------------------------------------------------------------------------
static int mask_full(const uint8_t *mask, unsigned first, unsigned count)
{
    unsigned end = first + count;

    for (; first < end && (first & 7); first++)
        if (!(mask[first >> 3] & 1u << (first & 7)))
            return 0;
    for (; end - first >= 8; first += 8)
        if (mask[first >> 3] != 0xFF)
            return 0;
    for (; first < end; first++)
        if (!(mask[first >> 3] & 1u << (first & 7)))
            return 0;
    return 1;
}

static void mask_fill(uint8_t *mask, unsigned first, unsigned count)
{
    unsigned end = first + count;

    for (; first < end && (first & 7); first++)
        mask[first >> 3] |= (uint8_t)(1u << (first & 7));
    if (end - first >= 8) {
        memset(mask + (first >> 3), 0xFF, (end - first) >> 3);
        first += (end - first) & ~7u;
    }
    for (; first < end; first++)
        mask[first >> 3] |= (uint8_t)(1u << (first & 7));
}

static struct responder_page *page_find(struct responder *responder, uint16_t node, uint32_t address, int create)
{
    struct responder_node *image = responder->nodes[node];

    if (!image) {
        if (!create || !(image = calloc(1, sizeof *image)))
            return NULL;
        responder->nodes[node] = image;
    }

    unsigned                    upper     = address >> (PAGE_BITS + DIRECTORY_BITS);
    struct responder_directory *directory = image->directories[upper];
    if (!directory) {
        if (!create || !(directory = calloc(1, sizeof *directory)))
            return NULL;
        image->directories[upper] = directory;
    }

    unsigned               lower = (address >> PAGE_BITS) & (DIRECTORY_SLOTS - 1);
    struct responder_page *page  = directory->pages[lower];
    if (!page) {
        if (!create || !(page = calloc(1, sizeof *page)))
            return NULL;
        directory->pages[lower] = page;
    }
    return page;
}

// Returns 1 when every byte was written before with the same value, 0 when
// not, and -1 when a page could not be allocated.
static int image_write(struct responder *responder, uint16_t node, uint32_t address,
                       const uint8_t *data, uint32_t length)
{
    int repeated = length > 0;

    // compare first, so a partial repeat is not mistaken for a whole one
    for (uint32_t done = 0; done < length && repeated;) {
        uint32_t               at     = address + done;
        unsigned               offset = at & (PAGE_BYTES - 1);
        unsigned               count  = PAGE_BYTES - offset;
        struct responder_page *page   = page_find(responder, node, at, 0);

        if (count > length - done)
            count = length - done;
        if (!page || !mask_full(page->mask, offset, count) ||
            memcmp(page->data + offset, data + done, count) != 0)
            repeated = 0;
        done += count;
    }

    for (uint32_t done = 0; done < length;) {
        uint32_t               at     = address + done;
        unsigned               offset = at & (PAGE_BYTES - 1);
        unsigned               count  = PAGE_BYTES - offset;
        struct responder_page *page   = page_find(responder, node, at, 1);

        if (!page)
            return -1;
        if (count > length - done)
            count = length - done;
        memcpy(page->data + offset, data + done, count);
        mask_fill(page->mask, offset, count);
        done += count;
    }
    return repeated;
}

static void image_free(struct responder *responder)
{
    for (unsigned node = 0; node < NODE_COUNT; node++) {
        struct responder_node *image = responder->nodes[node];
        if (!image)
            continue;
        for (unsigned upper = 0; upper < DIRECTORY_SLOTS; upper++) {
            struct responder_directory *directory = image->directories[upper];
            if (!directory)
                continue;
            for (unsigned lower = 0; lower < DIRECTORY_SLOTS; lower++)
                free(directory->pages[lower]);
            free(directory);
        }
        free(image);
        responder->nodes[node] = NULL;
    }
}

// ----------------------------------------------------------------------------
// setup
// ----------------------------------------------------------------------------
int responder_init(struct responder *responder)
{
    memset(responder, 0, sizeof *responder);
    responder->nodes = calloc(NODE_COUNT, sizeof *responder->nodes);
    if (!responder->nodes)
        return -1;
    for (unsigned index = 0; index < RESPONDER_KEY_SHARDS; index++) {
        struct responder_key_shard *shard = &responder->key_shards[index];
        shard->slots = KEY_SLOTS_FIRST;
        shard->keys  = calloc(shard->slots, sizeof *shard->keys);
        if (!shard->keys) {
            responder_free(responder);
            return -1;
        }
        pthread_mutex_init(&shard->lock, NULL);
    }
    for (unsigned index = 0; index < RESPONDER_IMAGE_SHARDS; index++)
        pthread_mutex_init(&responder->image_shards[index].lock, NULL);
    for (unsigned index = 0; index < RESPONDER_PORTS; index++)
        pthread_mutex_init(&responder->ports[index].lock, NULL);
    return 0;
}

// Also undoes a partial responder_init; a mutex never set up is all zero,
// which destroys without harm on Linux.
void responder_free(struct responder *responder)
{
    if (responder->nodes)
        image_free(responder);
    free(responder->nodes);
    responder->nodes = NULL;
    for (unsigned index = 0; index < RESPONDER_KEY_SHARDS; index++) {
        free(responder->key_shards[index].keys);
        responder->key_shards[index].keys = NULL;
        pthread_mutex_destroy(&responder->key_shards[index].lock);
    }
    for (unsigned index = 0; index < RESPONDER_IMAGE_SHARDS; index++)
        pthread_mutex_destroy(&responder->image_shards[index].lock);
    for (unsigned index = 0; index < RESPONDER_PORTS; index++)
        pthread_mutex_destroy(&responder->ports[index].lock);
}

// ----------------------------------------------------------------------------
// frames
// ----------------------------------------------------------------------------
// The first rule in order of arrival that matches takes the frame, and a
// rule is removed when its count is used up.
static int rule_take(struct responder_port *port, uint8_t frame_type, struct responder_rule *taken)
{
    for (unsigned index = 0; index < port->rule_count; index++) {
        struct responder_rule *rule = &port->rules[index];
        if (rule->frame_type != 0 && rule->frame_type != frame_type)
            continue;
        *taken = *rule;
        if (--rule->remaining == 0) {
            memmove(rule, rule + 1, (port->rule_count - index - 1) * sizeof *rule);
            port->rule_count--;
        }
        return 1;
    }
    return 0;
}

static void answer_build(struct responder_answer *answer, const uint8_t *frame, uint8_t answer_type,
                         uint32_t sequence, uint64_t delay_ps)
{
    uint8_t *bytes = answer->bytes;

    memset(bytes, 0, RESPONDER_ANSWER_BYTES);
    memcpy(bytes, frame + 6, 6);
    memcpy(bytes + 6, frame, 6);
    put_field(bytes, 12, 2, RESPONDER_ETHERTYPE);

    // context, generation, key, tag and binding copied from the frame
    bytes[14] = answer_type;
    memcpy(bytes + 16, frame + 16, 3);
    put_field(bytes, 19, 3, sequence & SEQUENCE_MASK);
    memcpy(bytes + 22, frame + 22, 6);
    memcpy(bytes + 34, frame + 34, 4);

    answer->length   = RESPONDER_ANSWER_BYTES;
    answer->delay_ps = delay_ps;
}

static const char *type_name(uint8_t frame_type)
{
    switch (frame_type) {
    case FRAME_CONNECT:     return "CONNECT";
    case FRAME_DATA:        return "DATA";
    case FRAME_HALT:        return "HALT";
    case FRAME_CONNECT_ACK: return "CONNECT_ACK";
    case FRAME_ACK:         return "ACK";
    case FRAME_NAK:         return "NAK";
    case FRAME_HALT_ACK:    return "HALT_ACK";
    default:                return "unknown";
    }
}

int responder_frame(struct responder *responder, unsigned port_number, uint64_t time_ps,
                    const uint8_t *frame, size_t length,
                    struct responder_answer *answers, size_t capacity)
{
    if (port_number >= RESPONDER_PORTS)
        return -1;

    struct responder_port *port    = &responder->ports[port_number];
    uint64_t              *counter = port->counters;
    const char            *outcome = NULL;
    uint8_t                answer_type = 0;
    uint32_t               answer_sequence = 0;
    int                    count = 0;

    pthread_mutex_lock(&port->lock);

    // format
    uint8_t  frame_type = length >= RESPONDER_HEADER_BYTES ? frame[14] : 0;
    uint32_t fragment   = length >= RESPONDER_HEADER_BYTES ? field(frame, 28, 2) : 0;
    if (length < RESPONDER_HEADER_BYTES || field(frame, 12, 2) != RESPONDER_ETHERTYPE ||
        frame_type < FRAME_CONNECT || frame_type > FRAME_HALT ||
        (frame_type == FRAME_DATA &&
         (fragment > RESPONDER_FRAGMENT_LIMIT || length < RESPONDER_HEADER_BYTES + fragment))) {
        counter[COUNTER_UNKNOWN]++;
        if (responder->log)
            fprintf(responder->log, "%llu ps port %u: unknown frame of %zu bytes\n",
                    (unsigned long long)time_ps, port_number, length);
        pthread_mutex_unlock(&port->lock);
        return 0;
    }

    uint32_t sequence = field(frame, 19, 3);
    uint32_t key      = field(frame, 22, 4);
    uint32_t remote   = field(frame, 30, 4);
    uint32_t binding  = field(frame, 34, 4);

    counter[frame_type == FRAME_CONNECT ? COUNTER_CONNECT :
            frame_type == FRAME_DATA    ? COUNTER_DATA    : COUNTER_HALT]++;

    // rules and rates
    struct responder_rule rule;
    int                   ruled    = rule_take(port, frame_type, &rule);
    int                   dropping = draw_hits(port, port->drop_ppm);
    uint64_t              delay_ns = port->delay_ns;

    if (ruled && rule.action == ACTION_DELAY)
        delay_ns += rule.delay_ns;

    struct responder_key_shard *shard = key_shard(responder, key);
    pthread_mutex_lock(&shard->lock);
    struct responder_key *state = key_find(shard, key);

    if ((ruled && rule.action == ACTION_DROP) || dropping) {
        counter[COUNTER_DROPPED]++;
        outcome = "dropped";
    } else if (ruled && rule.action == ACTION_NAK) {
        answer_type     = FRAME_NAK;
        answer_sequence = state && state->binding == binding ? state->expected : 0;
        outcome         = "NAK by rule";
    } else if (state && binding_older(binding, state->binding)) {
        // an older HALT is answered, because its binding is closed already
        if (frame_type == FRAME_HALT) {
            answer_type     = FRAME_HALT_ACK;
            answer_sequence = sequence;
            outcome         = "older HALT";
        } else {
            counter[COUNTER_STALE]++;
            outcome = "stale";
        }
    } else if (frame_type == FRAME_CONNECT) {
        if (!state || state->binding != binding) {
            if (!state)
                state = key_insert(shard, key);
            if (state) {
                state->binding  = binding;
                state->expected = 0;
                state->open     = 1;
                state->port     = (uint8_t)port_number;
                answer_type     = FRAME_CONNECT_ACK;
                answer_sequence = sequence;
                outcome         = "opened";
            } else
                outcome = "no memory for the key";
        } else if (state->open) {
            state->port     = (uint8_t)port_number;
            answer_type     = FRAME_CONNECT_ACK;
            answer_sequence = sequence;
            outcome         = "CONNECT again";
        } else
            outcome = "CONNECT of a closed binding";
    } else if (frame_type == FRAME_HALT) {
        if (!state)
            state = key_insert(shard, key);
        if (state) {
            if (state->binding != binding) {
                state->binding  = binding;
                state->expected = 0;
            }
            state->open = 0;
            state->port = (uint8_t)port_number;
        }
        answer_type     = FRAME_HALT_ACK;
        answer_sequence = sequence;
        outcome         = "closed";
    } else if (!state || state->binding != binding || !state->open) {
        outcome = "DATA outside an open binding";
    } else if (sequence != state->expected) {
        state->port     = (uint8_t)port_number;
        answer_type     = FRAME_NAK;
        answer_sequence = state->expected;
        outcome         = "out of sequence";
    } else if (draw_hits(port, port->nak_ppm)) {
        state->port     = (uint8_t)port_number;
        answer_type     = FRAME_NAK;
        answer_sequence = state->expected;
        outcome         = "NAK by rate";
    } else {
        pthread_mutex_t *image_lock = &responder->image_shards[(key >> 16) % RESPONDER_IMAGE_SHARDS].lock;
        pthread_mutex_lock(image_lock);
        int repeated = image_write(responder, (uint16_t)(key >> 16), remote,
                                   frame + RESPONDER_HEADER_BYTES, fragment);
        pthread_mutex_unlock(image_lock);
        if (repeated < 0)
            outcome = "no memory for the image";
        else {
            if (repeated)
                counter[COUNTER_DUPLICATE]++;
            counter[COUNTER_BYTES] += fragment;
            state->bytes   += fragment;
            state->expected = (state->expected + 1) & SEQUENCE_MASK;
            state->port     = (uint8_t)port_number;
            answer_type     = FRAME_ACK;
            answer_sequence = state->expected;
            outcome         = repeated ? "accepted again" : "accepted";
        }
    }
    pthread_mutex_unlock(&shard->lock);

    // answer
    if (answer_type && capacity > 0) {
        answer_build(&answers[0], frame, answer_type, answer_sequence, delay_ns * 1000);
        count = 1;
        if (delay_ns > 0)
            counter[COUNTER_DELAYED]++;
        counter[answer_type == FRAME_CONNECT_ACK ? COUNTER_CONNECT_ACK :
                answer_type == FRAME_ACK         ? COUNTER_ACK         :
                answer_type == FRAME_NAK         ? COUNTER_NAK         : COUNTER_HALT_ACK]++;
    }

    // one call per line, so the lines of the port threads do not mix
    if (responder->log) {
        char answer_text[64] = "";
        if (count)
            snprintf(answer_text, sizeof answer_text, ", %s %u after %llu ns", type_name(answer_type),
                     answer_sequence, (unsigned long long)delay_ns);
        fprintf(responder->log, "%llu ps port %u: %s key 0x%08x binding %u sequence %u: %s%s\n",
                (unsigned long long)time_ps, port_number, type_name(frame_type), key, binding, sequence,
                outcome, answer_text);
    }

    pthread_mutex_unlock(&port->lock);
    return count;
}

// ----------------------------------------------------------------------------
// control operations
// ----------------------------------------------------------------------------
void responder_forget(struct responder *responder)
{
    for (unsigned index = 0; index < RESPONDER_KEY_SHARDS; index++) {
        struct responder_key_shard *shard = &responder->key_shards[index];
        pthread_mutex_lock(&shard->lock);
        memset(shard->keys, 0, shard->slots * sizeof *shard->keys);
        shard->count = 0;
        pthread_mutex_unlock(&shard->lock);
    }
}

void responder_clear_memory(struct responder *responder)
{
    for (unsigned index = 0; index < RESPONDER_IMAGE_SHARDS; index++)
        pthread_mutex_lock(&responder->image_shards[index].lock);
    image_free(responder);
    for (unsigned index = 0; index < RESPONDER_IMAGE_SHARDS; index++)
        pthread_mutex_unlock(&responder->image_shards[index].lock);
}

void responder_counters(struct responder *responder, int port, uint64_t counters[COUNTER_COUNT])
{
    memset(counters, 0, COUNTER_COUNT * sizeof *counters);
    for (int index = 0; index < RESPONDER_PORTS; index++) {
        if (port >= 0 && port != index)
            continue;
        pthread_mutex_lock(&responder->ports[index].lock);
        for (int name = 0; name < COUNTER_COUNT; name++)
            counters[name] += responder->ports[index].counters[name];
        pthread_mutex_unlock(&responder->ports[index].lock);
    }
}

void responder_reset_counters(struct responder *responder)
{
    for (int index = 0; index < RESPONDER_PORTS; index++) {
        pthread_mutex_lock(&responder->ports[index].lock);
        memset(responder->ports[index].counters, 0, sizeof responder->ports[index].counters);
        pthread_mutex_unlock(&responder->ports[index].lock);
    }
}

void responder_read(struct responder *responder, uint16_t node, uint32_t address, uint32_t length,
                    uint8_t *data, uint8_t *written)
{
    pthread_mutex_t *lock = &responder->image_shards[node % RESPONDER_IMAGE_SHARDS].lock;

    pthread_mutex_lock(lock);
    for (uint32_t index = 0; index < length; index++) {
        uint32_t               at     = address + index;
        unsigned               offset = at & (PAGE_BYTES - 1);
        struct responder_page *page   = page_find(responder, node, at, 0);

        written[index] = page && (page->mask[offset >> 3] & 1u << (offset & 7));
        data[index]    = written[index] ? page->data[offset] : 0;
    }
    pthread_mutex_unlock(lock);
}

int responder_key_state(struct responder *responder, uint32_t key, struct responder_key *state)
{
    struct responder_key_shard *shard = key_shard(responder, key);

    pthread_mutex_lock(&shard->lock);
    struct responder_key *found = key_find(shard, key);
    if (found)
        *state = *found;
    pthread_mutex_unlock(&shard->lock);
    return found != NULL;
}

size_t responder_key_count(struct responder *responder)
{
    size_t count = 0;

    for (unsigned index = 0; index < RESPONDER_KEY_SHARDS; index++) {
        pthread_mutex_lock(&responder->key_shards[index].lock);
        count += responder->key_shards[index].count;
        pthread_mutex_unlock(&responder->key_shards[index].lock);
    }
    return count;
}

int responder_set(struct responder *responder, unsigned port_number, const char *name, uint64_t value)
{
    int result = 0;

    if (port_number >= RESPONDER_PORTS)
        return -1;
    struct responder_port *port = &responder->ports[port_number];
    pthread_mutex_lock(&port->lock);
    if (strcmp(name, "drop") == 0 && value <= 1000000)
        port->drop_ppm = (uint32_t)value;
    else if (strcmp(name, "nak") == 0 && value <= 1000000)
        port->nak_ppm = (uint32_t)value;
    else if (strcmp(name, "delay") == 0)
        port->delay_ns = value;
    else if (strcmp(name, "seed") == 0)
        port->seed = port->generator = value;
    else
        result = -1;
    pthread_mutex_unlock(&port->lock);
    return result;
}

int responder_add_rule(struct responder *responder, unsigned port_number, const struct responder_rule *rule)
{
    int result = 0;

    if (port_number >= RESPONDER_PORTS)
        return -1;
    struct responder_port *port = &responder->ports[port_number];
    pthread_mutex_lock(&port->lock);
    if (rule->remaining > 0 && port->rule_count < RESPONDER_RULE_LIMIT)
        port->rules[port->rule_count++] = *rule;
    else
        result = -1;
    pthread_mutex_unlock(&port->lock);
    return result;
}

void responder_clear_rules(struct responder *responder)
{
    for (int index = 0; index < RESPONDER_PORTS; index++) {
        struct responder_port *port = &responder->ports[index];
        pthread_mutex_lock(&port->lock);
        port->rule_count = 0;
        port->drop_ppm   = 0;
        port->nak_ppm    = 0;
        port->delay_ns   = 0;
        pthread_mutex_unlock(&port->lock);
    }
}
