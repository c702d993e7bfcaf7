// ============================================================================
// responder_core.h : frame core of the target responder
// ============================================================================
#ifndef RESPONDER_CORE_H
#define RESPONDER_CORE_H

#include <pthread.h>
#include <stddef.h>
#include <stdint.h>
#include <stdio.h>

#define RESPONDER_PORTS          4
#define RESPONDER_ETHERTYPE      0x88B5
#define RESPONDER_HEADER_BYTES   46
#define RESPONDER_ANSWER_BYTES   60
#define RESPONDER_FRAGMENT_LIMIT 1024
#define RESPONDER_RULE_LIMIT     64
#define RESPONDER_READ_LIMIT     (1u << 20)
#define RESPONDER_KEY_SHARDS     64
#define RESPONDER_IMAGE_SHARDS   64

// frame types
enum {
    FRAME_CONNECT     = 0x01,
    FRAME_DATA        = 0x02,
    FRAME_HALT        = 0x03,
    FRAME_CONNECT_ACK = 0x81,
    FRAME_ACK         = 0x82,
    FRAME_NAK         = 0x83,
    FRAME_HALT_ACK    = 0x84,
};

// counters, in the order they are reported
enum {
    COUNTER_CONNECT,
    COUNTER_DATA,
    COUNTER_HALT,
    COUNTER_CONNECT_ACK,
    COUNTER_ACK,
    COUNTER_NAK,
    COUNTER_HALT_ACK,
    COUNTER_STALE,
    COUNTER_DROPPED,
    COUNTER_DELAYED,
    COUNTER_DUPLICATE,
    COUNTER_BYTES,
    COUNTER_UNKNOWN,
    COUNTER_COUNT
};

extern const char *const responder_counter_names[COUNTER_COUNT];

enum rule_action {
    ACTION_DROP,
    ACTION_NAK,
    ACTION_DELAY,
};

// rule type 0 matches every frame type
struct responder_rule {
    enum rule_action action;
    uint8_t          frame_type;
    uint64_t         delay_ns;
    uint64_t         remaining;
};

struct responder_port {
    pthread_mutex_t       lock;
    uint32_t              drop_ppm;
    uint32_t              nak_ppm;
    uint64_t              delay_ns;
    uint64_t              seed;
    uint64_t              generator;
    struct responder_rule rules[RESPONDER_RULE_LIMIT];
    unsigned              rule_count;
    uint64_t              counters[COUNTER_COUNT];
} __attribute__((aligned(64)));

struct responder_key {
    uint32_t key;
    uint32_t binding;
    uint32_t expected;
    uint8_t  used;
    uint8_t  open;
    uint8_t  port;
    uint64_t bytes;
};

struct responder_key_shard {
    pthread_mutex_t       lock;
    struct responder_key *keys;
    size_t                slots;
    size_t                count;
} __attribute__((aligned(64)));

struct responder_image_shard {
    pthread_mutex_t lock;
} __attribute__((aligned(64)));

struct responder_node;

struct responder_answer {
    uint64_t delay_ps;
    uint16_t length;
    uint8_t  bytes[RESPONDER_ANSWER_BYTES];
};

// Locks are taken in the order port, key shard, image shard, so one thread
// per port can run without waiting on the others.
struct responder {
    struct responder_port        ports[RESPONDER_PORTS];
    struct responder_key_shard   key_shards[RESPONDER_KEY_SHARDS];
    struct responder_image_shard image_shards[RESPONDER_IMAGE_SHARDS];
    struct responder_node      **nodes;
    FILE                        *log;
};

int  responder_init(struct responder *responder);
void responder_free(struct responder *responder);

// Takes one frame, from the destination address to the end of the padding,
// and returns the number of answers written, or -1 for a port out of range.
int responder_frame(struct responder *responder, unsigned port, uint64_t time_ps,
                    const uint8_t *frame, size_t length,
                    struct responder_answer *answers, size_t capacity);

// control operations, each under the locks it needs
void   responder_forget(struct responder *responder);
void   responder_clear_memory(struct responder *responder);
void   responder_counters(struct responder *responder, int port, uint64_t counters[COUNTER_COUNT]);
void   responder_reset_counters(struct responder *responder);
void   responder_read(struct responder *responder, uint16_t node, uint32_t address, uint32_t length,
                      uint8_t *data, uint8_t *written);
int    responder_key_state(struct responder *responder, uint32_t key, struct responder_key *state);
size_t responder_key_count(struct responder *responder);
int    responder_set(struct responder *responder, unsigned port, const char *name, uint64_t value);
int    responder_add_rule(struct responder *responder, unsigned port, const struct responder_rule *rule);
void   responder_clear_rules(struct responder *responder);

static inline int binding_older(uint32_t binding, uint32_t newest)
{
    return (int32_t)(binding - newest) < 0;
}

#endif
