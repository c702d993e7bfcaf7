# =============================================================================
#  test_link.py : co-simulation and device links against stand-ins
# =============================================================================

import os
import socket
import struct
import threading
import tty
from collections import deque

import pytest

from dci_host import protocol as proto
from dci_host.link import CosimLink, DeviceLink, LinkError
from fake_cosim import NANOSECOND, FakeCosim, remove_socket, socket_folder

MICROSECOND = 1000 * NANOSECOND


@pytest.fixture
def cosim():
    folder = socket_folder()
    server = FakeCosim(os.path.join(folder, "cosim.sock"))
    yield server
    server.close()


def read_response(link, count=2, limit_us=20):
    words = []
    for _ in range(limit_us):
        words += link.read()
        if len(words) >= count:
            break
        link.run(MICROSECOND, until_word=True)
    return words

# -----------------------------------------------------------------------------
#  Co-simulation link
# -----------------------------------------------------------------------------

def test_words_are_held_until_usb_reset_n_rises(cosim):
    # The stand-in answers ERROR to a WRITE while usb_reset_n is low, so the
    # link must hold the words itself.
    link = CosimLink(cosim.path)
    assert link.reset_low and link.session == 1
    command = link.write(proto.register_read(0x0000))
    assert command == 1 and cosim.messages.count(0x01) == 0

    link.run(2 * MICROSECOND, until_session=True)
    assert not link.reset_low and cosim.messages.count(0x01) == 1
    assert link.take_events() == []
    assert read_response(link) == [0x10000000, 0x0DC10001]


def test_run_stops_on_the_first_upstream_word(cosim):
    link = CosimLink(cosim.path)
    link.run(2 * MICROSECOND)
    start = link.now_ps()
    link.write(proto.register_read(0x0001))
    status = link.run(100 * MICROSECOND, until_word=True)
    assert status.upstream_waiting >= 1
    assert status.time_ps - start < MICROSECOND


def test_bridge_pulse_reports_a_session_and_the_commands_cut(cosim):
    link = CosimLink(cosim.path)
    link.run(2 * MICROSECOND)
    assert link.take_events() == []

    pulse = link.write(proto.register_write(0x0183, 0x4))
    cut = [link.write(proto.work_request(tag, 0x10002, 0, 64, 0)) for tag in range(3)]
    cut.append(link.write(proto.doorbell()))
    link.run(10 * MICROSECOND, until_session=True)

    events = link.take_events()
    assert len(events) == 1
    event = events[0]
    assert event.session == 2 and event.cut == cut
    assert event.first_command == cut[-1] + 1 and pulse < event.first_command
    assert event.downstream_lost == 3 * 5 + 1
    assert link.reset_low

    # held across the pulse, then delivered in the new session
    link.write(proto.register_read(0x0000))
    assert cosim.receive == deque()
    link.run(2 * MICROSECOND, until_session=True)
    assert not link.reset_low and link.take_events() == []
    assert read_response(link) == [0x10000000, 0x0DC10001]


def test_commands_taken_before_the_pulse_are_not_cut(cosim):
    link = CosimLink(cosim.path)
    link.run(2 * MICROSECOND)
    link.write(proto.work_request(1, 0x10002, 0, 64, 0))
    link.run(MICROSECOND)
    link.write(proto.register_write(0x0183, 0x4))
    after = link.write(proto.no_operation())
    link.run(5 * MICROSECOND)
    (event,) = link.take_events()
    assert event.cut == [after]
    assert cosim.posts and cosim.posts[0][0] == 1


def test_upstream_words_emptied_are_counted(cosim):
    link = CosimLink(cosim.path)
    link.run(2 * MICROSECOND)
    for _ in range(4):
        link.write(proto.register_read(0x0000))
    link.run(MICROSECOND)
    cosim.at(link.now_ps() + 10 * NANOSECOND, cosim.bridge_pulse)
    link.run(MICROSECOND, until_session=True)
    (event,) = link.take_events()
    assert event.upstream_lost == 8 and event.cut == []


def test_core_reset_by_pin_is_a_new_session(cosim):
    link = CosimLink(cosim.path)
    link.run(2 * MICROSECOND)
    link.pin(0, 0)
    link.run(MICROSECOND)
    link.pin(0, 1)
    link.run(3 * MICROSECOND)
    (event,) = link.take_events()
    assert event.session == 2 and not link.reset_low


def test_error_answer_raises(cosim):
    link = CosimLink(cosim.path)
    with pytest.raises(LinkError, match="unknown code"):
        link._exchange(0x42, b"")


def test_socket_closed_in_a_message():
    folder = socket_folder()
    path = os.path.join(folder, "broken.sock")
    listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    listener.bind(path)
    listener.listen(1)

    def serve():
        connection, _ = listener.accept()
        connection.recv(64)
        connection.sendall(struct.pack("<IB", 41, 0x81) + bytes(10))
        connection.close()

    thread = threading.Thread(target=serve, daemon=True)
    thread.start()
    with pytest.raises(LinkError, match="in the middle of a message"):
        CosimLink(path)
    listener.close()
    remove_socket(path)


def test_connection_refused(tmp_path):
    with pytest.raises(LinkError, match="cannot connect"):
        CosimLink(str(tmp_path / "absent.sock"))

# -----------------------------------------------------------------------------
#  Device link over a pseudo-terminal
# -----------------------------------------------------------------------------

@pytest.fixture
def terminal():
    master, slave = os.openpty()
    tty.setraw(slave)
    path = os.ttyname(slave)
    yield master, path
    for descriptor in (master, slave):
        try:
            os.close(descriptor)
        except OSError:
            pass


def test_device_words_are_little_endian(terminal):
    master, path = terminal
    link = DeviceLink(path)
    link.write([0x12345678, 0x9ABCDEF0])
    assert os.read(master, 64) == bytes.fromhex("78563412f0debc9a")

    os.write(master, bytes.fromhex("0100001001c10d"))
    link.run(200_000_000, until_word=True)
    assert link.read() == [0x10000001]
    os.write(master, bytes.fromhex("00"))
    link.run(200_000_000, until_word=True)
    assert link.read() == [0x000DC101]


def test_device_reopen_starts_a_session(terminal):
    master, path = terminal
    link = DeviceLink(path)
    os.write(master, b"\x01\x02")
    link.run(200_000_000, until_word=True)
    assert link.read() == []
    command = link.write(proto.no_operation())
    link.reopen()
    (event,) = link.take_events()
    assert event.session == 2 and event.first_command == command + 1
    assert event.upstream_lost == 2 and event.cause == "reopen"
    with pytest.raises(LinkError, match="co-simulation"):
        link.phy(0, 0, 0)
    link.close()


def test_device_read_error_reopens_and_fails_when_gone(terminal):
    master, path = terminal
    link = DeviceLink(path, reopen_limit=2)
    os.close(master)
    with pytest.raises(LinkError, match="cannot open"):
        link.read()
