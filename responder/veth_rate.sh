#!/bin/sh
# ============================================================================
# veth_rate.sh : responder frame rate over veth pairs
# ============================================================================
# usage: responder/veth_rate.sh BUILD_FOLDER [SECONDS]
set -u

build=$1
seconds=${2:-3}
namespace=dci_responder_veth_$$
work=$(mktemp -d /tmp/responder_veth.XXXXXX)
control=$work/control
responder_pid=

fail() {
    echo "responder-veth: FAILED: $*"
    exit 1
}

finish() {
    if [ -n "$responder_pid" ] && kill -0 "$responder_pid" 2>/dev/null; then
        kill "$responder_pid"
        wait "$responder_pid"
    fi
    ip netns del "$namespace" 2>/dev/null
    rm -rf "$work"
}
trap finish EXIT

control_command() {
    python3 - "$control" "$1" <<'EOF'
import socket, sys
client = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
client.connect(sys.argv[1])
client.sendall(sys.argv[2].encode() + b"\n")
reply = b""
while not reply.endswith(b"\n"):
    chunk = client.recv(65536)
    if not chunk:
        break
    reply += chunk
print(reply.decode().strip())
sys.exit(0 if reply.startswith(b"ok") else 1)
EOF
}

# namespace and one veth pair per port, responder end r, generator end g
ip netns add "$namespace" || fail "cannot create network namespace $namespace (root is needed)"
for port in 0 1 2 3; do
    ip -n "$namespace" link add "r$port" type veth peer name "g$port" ||
        fail "cannot create veth pair r$port g$port"
    ip -n "$namespace" link set "r$port" up || fail "cannot raise r$port"
    ip -n "$namespace" link set "g$port" up || fail "cannot raise g$port"
done

# responder on the r ends
ip netns exec "$namespace" "$build/dci_responder" --port 0=r0 --port 1=r1 --port 2=r2 --port 3=r3 \
    --control "$control" &
responder_pid=$!
tries=0
until [ -S "$control" ]; do
    kill -0 "$responder_pid" 2>/dev/null || fail "responder ended at start"
    tries=$((tries + 1))
    [ $tries -lt 100 ] || fail "no control socket after 10 s"
    sleep 0.1
done

# one port, 4 KB writes
status=0
ip netns exec "$namespace" "$build/veth_generator" --mode data --seconds "$seconds" --figure 114300 g0 || status=1
echo "responder counters, port 0: $(control_command 'counters 0')"

# three ports after a loss, 128-byte requests
control_command forget > /dev/null || fail "forget refused"
control_command clear-memory > /dev/null || fail "clear-memory refused"
ip netns exec "$namespace" "$build/veth_generator" --mode mix --seconds "$seconds" --figure 1000000 g1 g2 g3 ||
    status=1
for port in 1 2 3; do
    echo "responder counters, port $port: $(control_command "counters $port")"
done

# Offered load on one port from two sending threads. The responder's own
# counters give what it handled, and the generator's interface counts the
# answers that arrived.
control_command forget > /dev/null || fail "forget refused"
control_command clear-memory > /dev/null || fail "clear-memory refused"
control_command reset-counters > /dev/null || fail "reset-counters refused"
received=/sys/class/net/g1/statistics/rx_packets
before=$(ip netns exec "$namespace" cat $received)
ip netns exec "$namespace" "$build/veth_generator" --mode mix --seconds "$seconds" --figure 1000000 --window 0 \
    g1 g1 || status=1
after=$(ip netns exec "$namespace" cat $received)
counters=$(control_command "counters 1")
echo "responder counters, port 1: $counters"
python3 - "$seconds" "$((after - before))" "$counters" <<'EOF' || status=1
import sys
seconds, arrived = float(sys.argv[1]), int(sys.argv[2])
counters = dict(pair.split("=") for pair in sys.argv[3].split()[1:])
handled = sum(int(counters[name]) for name in ("connect", "data", "halt"))
answers = sum(int(counters[name]) for name in ("connect_ack", "ack", "nak", "halt_ack"))
low = handled / seconds < 1e6 or arrived / seconds < 1e6
print("mix  offered on r1: %.0f frames/s handled, %.0f answers/s sent, %.0f answers/s arrived, figure 1000000: %s"
      % (handled / seconds, answers / seconds, arrived / seconds, "BELOW" if low else "met"))
sys.exit(1 if low else 0)
EOF

control_command quit > /dev/null
wait "$responder_pid" || status=1
responder_pid=
[ $status -eq 0 ] && echo "responder-veth: passed" || echo "responder-veth: FAILED"
exit $status
