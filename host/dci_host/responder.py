# =============================================================================
#  responder.py : client of the target responder's control socket
# =============================================================================

import socket


class ResponderError(Exception):
    pass


ACTIONS = ("drop", "nak")
FRAME_TYPES = ("CONNECT", "DATA", "HALT", "ANY")
SETTINGS = ("drop", "nak", "delay", "seed")


def _port(port):
    if port == "all" or (isinstance(port, int) and 0 <= port <= 3):
        return str(port)
    raise ResponderError(f"port {port!r} is not 0 to 3 or 'all'")


def _number(text):
    try:
        return int(text, 16) if text.lower().startswith("0x") else int(text, 10)
    except ValueError:
        raise ResponderError(f"'{text}' is not a number") from None


class ResponderControl:
    def __init__(self, socket_path, timeout=60.0):
        self.socket_path = socket_path
        self._socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self._socket.settimeout(timeout)
        try:
            self._socket.connect(socket_path)
        except OSError as error:
            self._socket.close()
            raise ResponderError(f"cannot connect to {socket_path}: {error}") from None
        self._buffer = b""

    def _line(self):
        while b"\n" not in self._buffer:
            try:
                chunk = self._socket.recv(65536)
            except OSError as error:
                raise ResponderError(f"control socket: {error}") from None
            if not chunk:
                raise ResponderError("control socket closed before the answer")
            self._buffer += chunk
        line, self._buffer = self._buffer.split(b"\n", 1)
        return line.decode("ascii", "replace").rstrip("\r")

    def command(self, text):
        if "\n" in text:
            raise ResponderError("a command is one line")
        try:
            self._socket.sendall(text.encode("ascii") + b"\n")
        except OSError as error:
            raise ResponderError(f"control socket: {error}") from None
        answer = self._line()
        word, _, rest = answer.partition(" ")
        if word == "ok":
            return rest.strip()
        if word == "error":
            raise ResponderError(f"responder refused '{text}': {rest.strip()}")
        raise ResponderError(f"responder answered '{answer}' to '{text}'")

    @staticmethod
    def _pairs(text):
        values = {}
        for item in text.split():
            name, equals, value = item.partition("=")
            if not equals:
                raise ResponderError(f"'{item}' is not NAME=VALUE")
            values[name] = _number(value)
        return values

    # commands
    def forget(self):
        self.command("forget")

    def clear_memory(self):
        self.command("clear-memory")

    def counters(self, port=None):
        text = "counters" if port is None else f"counters {_port(port)}"
        return self._pairs(self.command(text))

    def reset_counters(self):
        self.command("reset-counters")

    def read(self, node, address, length):
        text = self.command(f"read {node} {address:#x} {length}")
        digits = "".join(text.split())
        if len(digits) != 2 * length:
            raise ResponderError(f"read of {length} bytes returned {len(digits) // 2}")
        return [None if digits[i:i + 2] == "xx" else int(digits[i:i + 2], 16)
                for i in range(0, len(digits), 2)]

    def key(self, key):
        text = self.command(f"key {key:#x}")
        if text == "unknown":
            return None
        return self._pairs(text)

    def keys(self):
        return _number(self.command("keys"))

    def set(self, port, name, value):
        if name not in SETTINGS:
            raise ResponderError(f"unknown setting {name}")
        self.command(f"set {_port(port)} {name} {value}")

    def rule(self, port, action, frame_type, count):
        if action not in ACTIONS and not (action.startswith("delay:") and action[6:].isdigit()):
            raise ResponderError(f"unknown action {action}")
        if frame_type not in FRAME_TYPES:
            raise ResponderError(f"unknown frame type {frame_type}")
        self.command(f"rule {_port(port)} {action} {frame_type} {count}")

    def clear_rules(self):
        self.command("clear-rules")

    def quit(self):
        self.command("quit")
        self.close()

    def close(self):
        self._socket.close()
