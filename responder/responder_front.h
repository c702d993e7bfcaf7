// ============================================================================
// responder_front.h : front ends and control of the target responder
// ============================================================================
#ifndef RESPONDER_FRONT_H
#define RESPONDER_FRONT_H

#include "responder_core.h"

// stop request, readable on stop_descriptor() once made
void stop_request(void);
int  stop_descriptor(void);
int  stop_setup(void);

// socket helpers
int unix_listen(const char *path);
int write_all(int descriptor, const void *data, size_t length);

// control socket
char *control_command(struct responder *responder, const char *line, int *quit);
int   control_serve(struct responder *responder, int listener);

// co-simulation front end
int cosim_serve(struct responder *responder, int listener);

// raw socket front end, one interface name or NULL per port
int raw_serve(struct responder *responder, const char *const names[RESPONDER_PORTS]);

#endif
