// ============================================================================
// dci_responder.c : target responder main program
// ============================================================================
#define _GNU_SOURCE
#include "responder_front.h"

#include <errno.h>
#include <signal.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

static const char usage[] =
    "usage: dci_responder (--cosim PATH | --port N=IFNAME...) [--control PATH] [--log FILE]\n"
    "\n"
    "Answers the transport of the engine at the far end of every port.\n"
    "\n"
    "  --cosim PATH      serve the co-simulation harness on the Unix stream socket PATH\n"
    "  --port N=IFNAME   answer port N (0 to 3) on network interface IFNAME through an\n"
    "                    AF_PACKET raw socket in promiscuous mode; repeat for more ports;\n"
    "                    needs root or CAP_NET_RAW\n"
    "  --control PATH    serve control commands (forget, counters, read, set, rule and\n"
    "                    others) on the Unix stream socket PATH\n"
    "  --log FILE        write one line per frame, with its outcome and answer, to FILE\n"
    "                    (- for standard error); slows the responder\n"
    "  --help            print this text\n"
    "\n"
    "Exactly one front end is used: --cosim, or one or more --port. The responder\n"
    "runs until the control command quit, SIGINT or SIGTERM.\n";

static void on_signal(int number)
{
    (void)number;
    stop_request();
}

static void *control_thread(void *argument)
{
    void            **pair      = argument;
    struct responder *responder = pair[0];
    int               listener  = *(int *)pair[1];

    control_serve(responder, listener);
    return NULL;
}

static int fail(const char *message, const char *detail)
{
    fprintf(stderr, "dci_responder: %s%s\n%s", message, detail, usage);
    return 2;
}

int main(int argc, char **argv)
{
    const char *names[RESPONDER_PORTS] = {NULL};
    const char *cosim_path             = NULL;
    const char *control_path           = NULL;
    const char *log_path               = NULL;
    int         port_count             = 0;

    // options
    for (int index = 1; index < argc; index++) {
        const char *option = argv[index];
        const char *value  = index + 1 < argc ? argv[index + 1] : NULL;

        if (strcmp(option, "--help") == 0) {
            fputs(usage, stdout);
            return 0;
        }
        if (strcmp(option, "--cosim") != 0 && strcmp(option, "--port") != 0 &&
            strcmp(option, "--control") != 0 && strcmp(option, "--log") != 0)
            return fail("unknown option ", option);
        if (!value)
            return fail("no value for ", option);
        index++;

        if (strcmp(option, "--cosim") == 0)
            cosim_path = value;
        else if (strcmp(option, "--control") == 0)
            control_path = value;
        else if (strcmp(option, "--log") == 0)
            log_path = value;
        else {
            char    *end;
            long     number = strtol(value, &end, 10);
            if (end == value || *end != '=' || number < 0 || number >= RESPONDER_PORTS || !end[1])
                return fail("bad port, expected N=IFNAME with N from 0 to 3: ", value);
            if (names[number])
                return fail("port given twice: ", value);
            names[number] = end + 1;
            port_count++;
        }
    }
    if (!cosim_path == !port_count)
        return fail("give either --cosim or --port", "");

    // core
    struct responder responder;
    if (responder_init(&responder) < 0 || stop_setup() < 0) {
        fprintf(stderr, "dci_responder: cannot start: %s\n", strerror(errno));
        return 1;
    }
    if (log_path) {
        responder.log = strcmp(log_path, "-") == 0 ? stderr : fopen(log_path, "w");
        if (!responder.log) {
            fprintf(stderr, "dci_responder: cannot write %s: %s\n", log_path, strerror(errno));
            return 1;
        }
        setvbuf(responder.log, NULL, _IOLBF, 0);
    }

    struct sigaction action = {.sa_handler = on_signal};
    sigaction(SIGINT, &action, NULL);
    sigaction(SIGTERM, &action, NULL);
    signal(SIGPIPE, SIG_IGN);

    // control first, so it is listening before the front end
    int       control_listener = -1;
    pthread_t control;
    void     *control_pair[2]  = {&responder, &control_listener};
    if (control_path) {
        control_listener = unix_listen(control_path);
        if (control_listener < 0)
            return 1;
        if (pthread_create(&control, NULL, control_thread, control_pair) != 0) {
            fprintf(stderr, "dci_responder: no control thread\n");
            return 1;
        }
    }

    // front end
    int result = 0;
    if (cosim_path) {
        int listener = unix_listen(cosim_path);
        if (listener < 0)
            result = 1;
        else {
            cosim_serve(&responder, listener);
            close(listener);
            unlink(cosim_path);
        }
    } else if (raw_serve(&responder, names) < 0)
        result = 1;

    // end
    stop_request();
    if (control_path) {
        pthread_join(control, NULL);
        close(control_listener);
        unlink(control_path);
    }
    if (responder.log && responder.log != stderr)
        fclose(responder.log);
    responder_free(&responder);
    return result;
}
