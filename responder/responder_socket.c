// ============================================================================
// responder_socket.c : stop request and Unix socket helpers
// ============================================================================
#define _GNU_SOURCE
#include "responder_front.h"

#include <errno.h>
#include <fcntl.h>
#include <stdio.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/stat.h>
#include <sys/un.h>
#include <unistd.h>

static int stop_pipe[2] = {-1, -1};

int stop_setup(void)
{
    return pipe2(stop_pipe, O_CLOEXEC | O_NONBLOCK);
}

// Safe in a signal handler. The byte is never read, so the pipe stays
// readable for every thread that polls it.
void stop_request(void)
{
    ssize_t written = write(stop_pipe[1], "", 1);
    (void)written;
}

int stop_descriptor(void)
{
    return stop_pipe[0];
}

// The socket is bound under a temporary name and renamed once it listens,
// so a client that finds the path can connect at once.
int unix_listen(const char *path)
{
    struct sockaddr_un address = {.sun_family = AF_UNIX};
    struct stat        status;

    if (snprintf(address.sun_path, sizeof address.sun_path, "%s.%d", path, (int)getpid()) >=
        (int)sizeof address.sun_path) {
        fprintf(stderr, "dci_responder: socket path too long: %s\n", path);
        return -1;
    }
    unlink(address.sun_path);

    // a socket left by an earlier run is replaced, any other file is kept
    if (lstat(path, &status) == 0 && !S_ISSOCK(status.st_mode)) {
        fprintf(stderr, "dci_responder: %s exists and is not a socket\n", path);
        return -1;
    }

    int listener = socket(AF_UNIX, SOCK_STREAM | SOCK_CLOEXEC, 0);
    if (listener < 0 || bind(listener, (struct sockaddr *)&address, sizeof address) < 0 ||
        listen(listener, 8) < 0 || rename(address.sun_path, path) < 0) {
        fprintf(stderr, "dci_responder: cannot listen on %s: %s\n", path, strerror(errno));
        unlink(address.sun_path);
        if (listener >= 0)
            close(listener);
        return -1;
    }
    return listener;
}

int write_all(int descriptor, const void *data, size_t length)
{
    const char *bytes = data;

    while (length > 0) {
        ssize_t written = send(descriptor, bytes, length, MSG_NOSIGNAL);
        if (written < 0 && errno == EINTR)
            continue;
        if (written <= 0)
            return -1;
        bytes  += written;
        length -= (size_t)written;
    }
    return 0;
}
