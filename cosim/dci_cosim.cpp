// ============================================================================
// dci_cosim.cpp : co-simulation harness around the real top level
// ============================================================================
#include "Vdci_cosim.h"
#include "Vdci_cosim__Dpi.h"
#include "svdpi.h"
#include "verilated.h"

#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <chrono>
#include <csignal>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace {

// ============================================================================
// Message codes
// ============================================================================
constexpr uint8_t WRITE   = 0x01;
constexpr uint8_t RUN     = 0x02;
constexpr uint8_t READ    = 0x03;
constexpr uint8_t PHY     = 0x04;
constexpr uint8_t STATUS  = 0x05;
constexpr uint8_t PIN     = 0x06;
constexpr uint8_t QUIT    = 0x07;
constexpr uint8_t FRAME   = 0x10;
constexpr uint8_t ANSWERS = 0x90;

constexpr uint8_t STATUS_REPLY = 0x81;
constexpr uint8_t WORDS_REPLY  = 0x83;
constexpr uint8_t ERROR_REPLY  = 0xFF;

constexpr uint32_t STOP_UPSTREAM = 1u << 0;
constexpr uint32_t STOP_SESSION  = 1u << 1;

constexpr size_t   TRANSMIT_FIFO_WORDS = 1024;
constexpr uint32_t MESSAGE_LIMIT       = 64u << 20;
constexpr int      PORTS               = 4;
constexpr int      MODE_UP             = 0;
constexpr int      MODE_LAST           = 4;
constexpr int      OFFSET_LIMIT        = 200;
constexpr size_t   ANSWER_SHORTEST     = 14;
constexpr size_t   ANSWER_LONGEST      = 1514;

// The testbench's receive clock offsets, which the PHY model starts with
constexpr int DEFAULT_OFFSET[PORTS] = {100, -100, 60, -35};

// End of the board's power-on reset in dci_cosim.v. The FPGA holds
// usb_reset_n low until after it, but its flip-flops start at random values,
// so the pin can show a short high before its first core clock edge.
constexpr uint64_t POWER_ON_PS = 2000000;

// ============================================================================
// Harness state
// ============================================================================
struct Harness {
    VerilatedContext* context = nullptr;
    Vdci_cosim*       top     = nullptr;

    // bridge chip
    std::deque<uint32_t>              receive_fifo;
    std::deque<std::vector<uint32_t>> held_writes;
    size_t                            held_words = 0;
    std::deque<uint32_t>              transmit_fifo;
    bool                              chip_released = false;
    uint32_t                          session       = 0;
    uint32_t                          reset_falls   = 0;
    uint32_t                          downstream_emptied = 0;
    uint32_t                          upstream_emptied   = 0;

    // ports
    std::vector<uint8_t>                              frame[PORTS];
    std::multimap<uint64_t, std::vector<uint8_t>>     answers[PORTS];
    uint32_t                                          frames_sent    = 0;
    uint32_t                                          answers_placed = 0;
    uint64_t                                          frames_aborted[PORTS]  = {};
    uint64_t                                          frames_bad[PORTS]      = {};
    uint64_t                                          frames_lost[PORTS]     = {};
    uint64_t                                          frames_unsent[PORTS]   = {};
    uint64_t                                          answers_dropped[PORTS] = {};
    int                                               link_mode[PORTS]       = {};

    // responder front end
    int         responder = -1;
    std::string fault;

    // model checks and rate
    int      model_errors  = 0;
    uint64_t run_design_ps = 0;
    double   run_wall_s    = 0.0;
    bool     quit          = false;
};

Harness harness;

// ============================================================================
// Socket helpers
// ============================================================================
bool write_all(int descriptor, const void* data, size_t size) {
    const uint8_t* bytes = static_cast<const uint8_t*>(data);
    while (size > 0) {
        ssize_t written = ::send(descriptor, bytes, size, MSG_NOSIGNAL);
        if (written < 0 && errno == EINTR)
            continue;
        if (written <= 0)
            return false;
        bytes += written;
        size -= static_cast<size_t>(written);
    }
    return true;
}

// Returns the bytes read, which is short only at the end of the stream.
size_t read_all(int descriptor, void* data, size_t size) {
    uint8_t* bytes = static_cast<uint8_t*>(data);
    size_t   done  = 0;
    while (done < size) {
        ssize_t count = ::recv(descriptor, bytes + done, size - done, 0);
        if (count < 0 && errno == EINTR)
            continue;
        if (count <= 0)
            break;
        done += static_cast<size_t>(count);
    }
    return done;
}

void put_u16(std::vector<uint8_t>& out, uint16_t value) {
    for (int shift = 0; shift < 16; shift += 8)
        out.push_back(static_cast<uint8_t>(value >> shift));
}

void put_u32(std::vector<uint8_t>& out, uint32_t value) {
    for (int shift = 0; shift < 32; shift += 8)
        out.push_back(static_cast<uint8_t>(value >> shift));
}

void put_u64(std::vector<uint8_t>& out, uint64_t value) {
    for (int shift = 0; shift < 64; shift += 8)
        out.push_back(static_cast<uint8_t>(value >> shift));
}

uint64_t get_le(const uint8_t* bytes, int count) {
    uint64_t value = 0;
    for (int index = count - 1; index >= 0; index--)
        value = (value << 8) | bytes[index];
    return value;
}

bool send_message(int descriptor, uint8_t code, const std::vector<uint8_t>& payload) {
    std::vector<uint8_t> message;
    message.reserve(payload.size() + 5);
    put_u32(message, static_cast<uint32_t>(payload.size() + 1));
    message.push_back(code);
    message.insert(message.end(), payload.begin(), payload.end());
    return write_all(descriptor, message.data(), message.size());
}

// ============================================================================
// Responder front end
// ============================================================================
void responder_fault(const std::string& text) {
    if (harness.fault.empty())
        harness.fault = "responder: " + text;
    std::fprintf(stderr, "dci_cosim: %s\n", harness.fault.c_str());
    if (harness.responder >= 0)
        ::close(harness.responder);
    harness.responder = -1;
}

int connect_responder(const char* path) {
    sockaddr_un address = {};
    address.sun_family = AF_UNIX;
    if (std::strlen(path) >= sizeof(address.sun_path)) {
        std::fprintf(stderr, "dci_cosim: responder path too long: %s\n", path);
        return -1;
    }
    std::strcpy(address.sun_path, path);

    // the responder can still be starting
    for (int attempt = 0; attempt < 200; attempt++) {
        int descriptor = ::socket(AF_UNIX, SOCK_STREAM, 0);
        if (descriptor < 0)
            return -1;
        if (::connect(descriptor, reinterpret_cast<sockaddr*>(&address), sizeof(address)) == 0)
            return descriptor;
        ::close(descriptor);
        ::usleep(50000);
    }
    std::fprintf(stderr, "dci_cosim: cannot connect to the responder at %s: %s\n", path, std::strerror(errno));
    return -1;
}

// One FRAME, answered by exactly one ANSWERS
void exchange_frame(int port, size_t length) {
    if (harness.responder < 0) {
        harness.frames_unsent[port]++;
        return;
    }

    uint64_t now = harness.context->time();
    std::vector<uint8_t> payload;
    payload.reserve(length + 9);
    payload.push_back(static_cast<uint8_t>(port));
    put_u64(payload, now);
    payload.insert(payload.end(), harness.frame[port].begin(), harness.frame[port].begin() + length);
    if (!send_message(harness.responder, FRAME, payload)) {
        responder_fault("connection lost while sending a frame");
        harness.frames_unsent[port]++;
        return;
    }
    harness.frames_sent++;

    uint8_t header[5];
    if (read_all(harness.responder, header, 5) != 5) {
        responder_fault("connection closed before ANSWERS");
        return;
    }
    uint32_t size = static_cast<uint32_t>(get_le(header, 4));
    if (header[4] != ANSWERS || size < 5 || size > MESSAGE_LIMIT) {
        responder_fault("unexpected message code 0x" + std::to_string(header[4]) + " or length " +
                        std::to_string(size) + " in place of ANSWERS");
        return;
    }
    std::vector<uint8_t> body(size - 1);
    if (read_all(harness.responder, body.data(), body.size()) != body.size()) {
        responder_fault("connection closed in the middle of ANSWERS");
        return;
    }

    // every answer is checked before any is queued
    uint32_t count    = static_cast<uint32_t>(get_le(body.data(), 4));
    size_t   position = 4;
    std::vector<std::pair<uint64_t, std::vector<uint8_t>>> parsed;
    for (uint32_t index = 0; index < count; index++) {
        if (position + 10 > body.size()) {
            responder_fault("ANSWERS shorter than its count");
            return;
        }
        uint64_t delay  = get_le(body.data() + position, 8);
        size_t   answer = static_cast<size_t>(get_le(body.data() + position + 8, 2));
        position += 10;
        if (answer < ANSWER_SHORTEST || answer > ANSWER_LONGEST || position + answer > body.size()) {
            responder_fault("answer of " + std::to_string(answer) + " bytes");
            return;
        }
        parsed.emplace_back(now + delay, std::vector<uint8_t>(body.begin() + position, body.begin() + position + answer));
        position += answer;
    }
    if (position != body.size()) {
        responder_fault("ANSWERS longer than its count");
        return;
    }
    for (auto& item : parsed)
        harness.answers[port].emplace(item.first, std::move(item.second));
}

// Answers that fall due while the link mode is not up are lost, also while
// the receive clock is stopped and the PHY model is not asking.
void drop_answers_of_down_ports() {
    uint64_t now = harness.context->time();
    for (int port = 0; port < PORTS; port++) {
        if (harness.link_mode[port] == MODE_UP)
            continue;
        auto& queue = harness.answers[port];
        while (!queue.empty() && queue.begin()->first <= now) {
            queue.erase(queue.begin());
            harness.answers_dropped[port]++;
        }
    }
}

}  // namespace

// ============================================================================
// DPI functions of the bridge chip model
// ============================================================================
extern "C" int cosim_downstream_count() {
    return static_cast<int>(harness.receive_fifo.size());
}

extern "C" int cosim_downstream_word() {
    return harness.receive_fifo.empty() ? 0 : static_cast<int>(harness.receive_fifo.front());
}

extern "C" void cosim_downstream_take() {
    if (!harness.receive_fifo.empty())
        harness.receive_fifo.pop_front();
}

extern "C" int cosim_upstream_room() {
    return static_cast<int>(TRANSMIT_FIFO_WORDS - harness.transmit_fifo.size());
}

extern "C" void cosim_upstream_put(int word) {
    harness.transmit_fifo.push_back(static_cast<uint32_t>(word));
}

// A fall of usb_reset_n empties both FIFOs. Words held while it was low
// enter the receive FIFO at the rise, one WRITE at a time.
extern "C" void cosim_chip_reset(int released) {
    if (harness.context->time() < POWER_ON_PS)
        harness.chip_released = false;
    else if (released && !harness.chip_released) {
        harness.chip_released = true;
        harness.session++;
        for (auto& write : harness.held_writes)
            harness.receive_fifo.insert(harness.receive_fifo.end(), write.begin(), write.end());
        harness.held_writes.clear();
        harness.held_words = 0;
    } else if (!released && harness.chip_released) {
        harness.chip_released = false;
        harness.reset_falls++;
        harness.downstream_emptied += static_cast<uint32_t>(harness.receive_fifo.size());
        harness.upstream_emptied += static_cast<uint32_t>(harness.transmit_fifo.size());
        harness.receive_fifo.clear();
        harness.transmit_fifo.clear();
    }
}

// ============================================================================
// DPI functions of the PHY model
// ============================================================================
extern "C" void cosim_frame_byte(int port, int offset, unsigned char value) {
    auto& frame = harness.frame[port & 3];
    if (frame.size() <= static_cast<size_t>(offset))
        frame.resize(static_cast<size_t>(offset) + 1);
    frame[static_cast<size_t>(offset)] = static_cast<uint8_t>(value);
}

extern "C" void cosim_frame_end(int port, int length) {
    exchange_frame(port & 3, static_cast<size_t>(length));
}

extern "C" void cosim_frame_aborted(int port, int length) {
    harness.frames_aborted[port & 3]++;
    std::fprintf(stderr, "dci_cosim: port %d: frame of %d bytes ended with TX_ER at %llu ps\n", port, length,
                 static_cast<unsigned long long>(harness.context->time()));
}

extern "C" void cosim_frame_bad(int port, int length) {
    harness.frames_bad[port & 3]++;
    std::fprintf(stderr, "dci_cosim: port %d: frame of %d bytes with a bad preamble, length or FCS at %llu ps\n", port,
                 length, static_cast<unsigned long long>(harness.context->time()));
}

extern "C" void cosim_frame_lost(int port) {
    harness.frames_lost[port & 3]++;
}

extern "C" int cosim_answer_due(int port) {
    auto& queue = harness.answers[port & 3];
    if (queue.empty() || queue.begin()->first > harness.context->time())
        return 0;
    return static_cast<int>(queue.begin()->second.size());
}

extern "C" unsigned char cosim_answer_byte(int port, int offset) {
    auto& queue = harness.answers[port & 3];
    if (queue.empty() || static_cast<size_t>(offset) >= queue.begin()->second.size())
        return 0;
    return queue.begin()->second[static_cast<size_t>(offset)];
}

extern "C" void cosim_answer_placed(int port) {
    auto& queue = harness.answers[port & 3];
    if (!queue.empty()) {
        queue.erase(queue.begin());
        harness.answers_placed++;
    }
}

extern "C" void cosim_answer_dropped(int port) {
    auto& queue = harness.answers[port & 3];
    if (!queue.empty()) {
        queue.erase(queue.begin());
        harness.answers_dropped[port & 3]++;
    }
}

namespace {

// ============================================================================
// Design time
// ============================================================================
int model_errors() {
    svSetScope(svGetScopeFromName("TOP.dci_cosim"));
    return cosim_model_errors();
}

// Design time advances one time slot at a time and stops at the end of the
// duration or after the first slot that meets a stop condition.
void run(uint64_t duration, uint32_t mask) {
    auto     started  = std::chrono::steady_clock::now();
    uint64_t start    = harness.context->time();
    uint64_t end      = duration > UINT64_MAX - start ? UINT64_MAX : start + duration;
    uint32_t session  = harness.session;
    uint32_t falls    = harness.reset_falls;

    for (;;) {
        harness.top->eval();
        drop_answers_of_down_ports();
        if ((mask & STOP_UPSTREAM) && !harness.transmit_fifo.empty())
            break;
        if ((mask & STOP_SESSION) && (harness.session != session || harness.reset_falls != falls))
            break;
        if (harness.context->gotFinish()) {
            harness.fault = "the simulation called $finish";
            break;
        }
        if (!harness.top->eventsPending()) {
            harness.context->time(end);
            break;
        }
        uint64_t next = harness.top->nextTimeSlot();
        if (next > end) {
            harness.context->time(end);
            break;
        }
        harness.context->time(next);
    }

    int errors = model_errors();
    if (errors != harness.model_errors && harness.fault.empty())
        harness.fault = "a model check failed, see the harness output";
    harness.model_errors = errors;
    harness.run_design_ps += harness.context->time() - start;
    harness.run_wall_s += std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

// ============================================================================
// Client messages
// ============================================================================
std::vector<uint8_t> status_block() {
    std::vector<uint8_t> block;
    put_u64(block, harness.context->time());
    put_u32(block, harness.session);
    put_u32(block, harness.chip_released ? 0 : 1);
    put_u32(block, static_cast<uint32_t>(harness.transmit_fifo.size()));
    put_u32(block, static_cast<uint32_t>(harness.receive_fifo.size() + harness.held_words));
    put_u32(block, harness.downstream_emptied);
    put_u32(block, harness.upstream_emptied);
    put_u32(block, harness.frames_sent);
    put_u32(block, harness.answers_placed);
    return block;
}

bool reply_error(int client, const std::string& text) {
    return send_message(client, ERROR_REPLY, std::vector<uint8_t>(text.begin(), text.end()));
}

bool reply_status(int client) {
    return send_message(client, STATUS_REPLY, status_block());
}

// Returns false when the connection is to end.
bool serve_message(int client) {
    uint8_t header[5];
    size_t  got = read_all(client, header, 5);
    if (got == 0)
        return false;
    if (got != 5) {
        std::fprintf(stderr, "dci_cosim: client closed the socket in the middle of a message\n");
        return false;
    }
    uint32_t size = static_cast<uint32_t>(get_le(header, 4));
    uint8_t  code = header[4];
    if (size < 1 || size > MESSAGE_LIMIT) {
        std::fprintf(stderr, "dci_cosim: message length %u\n", size);
        reply_error(client, "message length " + std::to_string(size) + " out of range");
        return false;
    }
    std::vector<uint8_t> payload(size - 1);
    if (read_all(client, payload.data(), payload.size()) != payload.size()) {
        std::fprintf(stderr, "dci_cosim: client closed the socket in the middle of a message\n");
        return false;
    }

    // a length that does not fit the code ends the connection
    size_t expected = 0;
    switch (code) {
        case WRITE:  expected = payload.size() - payload.size() % 4; break;
        case RUN:    expected = 12; break;
        case READ:   expected = 4; break;
        case PHY:    expected = 6; break;
        case STATUS: expected = 0; break;
        case PIN:    expected = 5; break;
        case QUIT:   expected = 0; break;
        default:
            std::fprintf(stderr, "dci_cosim: unknown message code 0x%02x\n", code);
            reply_error(client, "unknown message code " + std::to_string(code));
            return false;
    }
    if (payload.size() != expected) {
        std::fprintf(stderr, "dci_cosim: message code 0x%02x with %zu payload bytes\n", code, payload.size());
        reply_error(client, "payload of " + std::to_string(payload.size()) + " bytes does not fit code " +
                                std::to_string(code));
        return false;
    }

    if (code == QUIT) {
        harness.quit = true;
        reply_status(client);
        return false;
    }
    if (!harness.fault.empty())
        return reply_error(client, harness.fault);

    switch (code) {
        case WRITE: {
            std::vector<uint32_t> words(payload.size() / 4);
            for (size_t index = 0; index < words.size(); index++)
                words[index] = static_cast<uint32_t>(get_le(payload.data() + 4 * index, 4));
            if (harness.chip_released)
                harness.receive_fifo.insert(harness.receive_fifo.end(), words.begin(), words.end());
            else {
                harness.held_words += words.size();
                harness.held_writes.push_back(std::move(words));
            }
            return reply_status(client);
        }

        case RUN: {
            uint64_t duration = get_le(payload.data(), 8);
            uint32_t mask     = static_cast<uint32_t>(get_le(payload.data() + 8, 4));
            if (mask & ~(STOP_UPSTREAM | STOP_SESSION))
                return reply_error(client, "unknown stop mask bits " + std::to_string(mask));
            run(duration, mask);
            if (!harness.fault.empty())
                return reply_error(client, harness.fault);
            return reply_status(client);
        }

        case READ: {
            uint32_t most = static_cast<uint32_t>(get_le(payload.data(), 4));
            std::vector<uint8_t> words;
            while (most > 0 && !harness.transmit_fifo.empty()) {
                put_u32(words, harness.transmit_fifo.front());
                harness.transmit_fifo.pop_front();
                most--;
            }
            return send_message(client, WORDS_REPLY, words);
        }

        case PHY: {
            int     port    = payload[0];
            int     control = payload[1];
            int32_t value   = static_cast<int32_t>(get_le(payload.data() + 2, 4));
            if (port >= PORTS)
                return reply_error(client, "port " + std::to_string(port) + " out of range");
            if (control == 0) {
                if (value < MODE_UP || value > MODE_LAST)
                    return reply_error(client, "link mode " + std::to_string(value) + " out of range");
                harness.link_mode[port] = value;
                uint16_t modes = harness.top->link_mode;
                modes = static_cast<uint16_t>((modes & ~(7u << (3 * port))) | (static_cast<uint32_t>(value) << (3 * port)));
                harness.top->link_mode = modes;
            } else if (control == 1) {
                if (value < -OFFSET_LIMIT || value > OFFSET_LIMIT)
                    return reply_error(client, "clock offset " + std::to_string(value) + " ppm out of range");
                harness.top->clock_offset[port] = static_cast<uint32_t>(value);
            } else
                return reply_error(client, "PHY control " + std::to_string(control) + " unknown");
            return reply_status(client);
        }

        case STATUS:
            return reply_status(client);

        case PIN: {
            int      pin   = payload[0];
            uint32_t level = static_cast<uint32_t>(get_le(payload.data() + 1, 4));
            if (pin != 0)
                return reply_error(client, "pin " + std::to_string(pin) + " unknown");
            if (level > 1)
                return reply_error(client, "pin level " + std::to_string(level) + " is not 0 or 1");
            harness.top->reset_n = static_cast<uint8_t>(level);
            return reply_status(client);
        }
    }
    return false;
}

int listen_on(const char* path) {
    sockaddr_un address = {};
    address.sun_family = AF_UNIX;
    if (std::strlen(path) >= sizeof(address.sun_path)) {
        std::fprintf(stderr, "dci_cosim: socket path too long: %s\n", path);
        return -1;
    }
    std::strcpy(address.sun_path, path);
    ::unlink(path);
    int descriptor = ::socket(AF_UNIX, SOCK_STREAM, 0);
    if (descriptor < 0 || ::bind(descriptor, reinterpret_cast<sockaddr*>(&address), sizeof(address)) != 0 ||
        ::listen(descriptor, 1) != 0) {
        std::fprintf(stderr, "dci_cosim: cannot listen on %s: %s\n", path, std::strerror(errno));
        return -1;
    }
    return descriptor;
}

void report() {
    double design_us = harness.run_design_ps * 1e-6;
    std::fprintf(stderr, "dci_cosim: %.1f us of design time in %.1f s of RUN, %.2f us a wall second\n", design_us,
                 harness.run_wall_s, harness.run_wall_s > 0.0 ? design_us / harness.run_wall_s : 0.0);
    std::fprintf(stderr, "dci_cosim: %u frames sent, %u answers placed, %u sessions, %u words emptied down, %u up\n",
                 harness.frames_sent, harness.answers_placed, harness.session, harness.downstream_emptied,
                 harness.upstream_emptied);
    for (int port = 0; port < PORTS; port++)
        std::fprintf(stderr,
                     "dci_cosim: port %d: %llu bad frames, %llu aborted, %llu lost to link, %llu unsent, "
                     "%llu answers dropped, %zu waiting\n",
                     port, static_cast<unsigned long long>(harness.frames_bad[port]),
                     static_cast<unsigned long long>(harness.frames_aborted[port]),
                     static_cast<unsigned long long>(harness.frames_lost[port]),
                     static_cast<unsigned long long>(harness.frames_unsent[port]),
                     static_cast<unsigned long long>(harness.answers_dropped[port]), harness.answers[port].size());
}

void usage() {
    std::fprintf(stderr,
                 "usage: dci_cosim --socket PATH [--responder PATH]\n"
                 "  --socket PATH     serve the co-simulation socket at PATH\n"
                 "  --responder PATH  send every frame to the responder's front-end socket at PATH\n"
                 "Arguments starting with + go to Verilator.\n");
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char** argv) {
    const char* socket_path    = nullptr;
    const char* responder_path = nullptr;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        if (argument == "--socket" && index + 1 < argc)
            socket_path = argv[++index];
        else if (argument == "--responder" && index + 1 < argc)
            responder_path = argv[++index];
        else if (argument == "--help" || argument == "-h") {
            usage();
            return 0;
        } else if (argument.empty() || argument[0] != '+') {
            usage();
            return 2;
        }
    }
    if (socket_path == nullptr) {
        usage();
        return 2;
    }
    std::signal(SIGPIPE, SIG_IGN);

    // model
    harness.context = new VerilatedContext;
    harness.context->randReset(2);
    harness.context->commandArgs(argc, argv);
    harness.top = new Vdci_cosim{harness.context};
    if (harness.context->timeprecision() != -12) {
        std::fprintf(stderr, "dci_cosim: time precision 10^%d s, expected 1 ps\n", harness.context->timeprecision());
        return 1;
    }
    harness.top->reset_n = 1;
    harness.top->link_mode = 0;
    for (int port = 0; port < PORTS; port++)
        harness.top->clock_offset[port] = static_cast<uint32_t>(DEFAULT_OFFSET[port]);

    // the initial blocks run before the first message
    harness.top->eval();
    harness.model_errors = model_errors();

    // sockets
    if (responder_path != nullptr) {
        harness.responder = connect_responder(responder_path);
        if (harness.responder < 0)
            return 1;
    }
    int server = listen_on(socket_path);
    if (server < 0)
        return 1;
    std::fprintf(stderr, "dci_cosim: serving %s\n", socket_path);

    // one client at a time
    while (!harness.quit) {
        int client = ::accept(server, nullptr, nullptr);
        if (client < 0) {
            if (errno == EINTR)
                continue;
            std::fprintf(stderr, "dci_cosim: accept: %s\n", std::strerror(errno));
            break;
        }
        while (serve_message(client))
            ;
        ::close(client);
    }

    ::close(server);
    ::unlink(socket_path);
    if (harness.responder >= 0)
        ::close(harness.responder);
    report();
    int errors = model_errors();
    harness.top->final();
    if (errors > 0)
        std::fprintf(stderr, "dci_cosim: %d model errors\n", errors);
    if (!harness.fault.empty())
        std::fprintf(stderr, "dci_cosim: ended with fault: %s\n", harness.fault.c_str());
    bool clean = errors == 0 && harness.fault.empty();
    delete harness.top;
    delete harness.context;
    return clean ? 0 : 1;
}
