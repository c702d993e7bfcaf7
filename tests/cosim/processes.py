# =============================================================================
#  processes.py : start and stop the harness and the responder
# =============================================================================

import os
import subprocess
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = os.path.join(ROOT, "build", "cosim", "dci_cosim")
RESPONDER = os.path.join(ROOT, "build", "responder", "dci_responder")


class StartError(Exception):
    pass


def wait_for_socket(path, process, seconds=30.0):
    limit = time.monotonic() + seconds
    while not os.path.exists(path):
        if process.poll() is not None:
            raise StartError(f"{os.path.basename(process.args[0])} ended with {process.returncode} before "
                             f"serving {path}")
        if time.monotonic() > limit:
            raise StartError(f"no socket at {path} after {seconds:.0f} s")
        time.sleep(0.05)


class Bench:
    """The responder and the harness of one scenario, each with its own log.

    The harness connects to the responder's front-end socket at start, so
    the responder is started first."""

    def __init__(self, log_folder, responder=True):
        os.makedirs(log_folder, exist_ok=True)
        self.log_folder = log_folder
        self.folder = tempfile.mkdtemp(prefix="dci_cosim_")
        self.socket = os.path.join(self.folder, "cosim.sock")
        self.front_end = os.path.join(self.folder, "front_end.sock")
        self.control = os.path.join(self.folder, "control.sock")
        self.with_responder = responder
        self.responder = None
        self.harness = None
        self.harness_log = os.path.join(log_folder, "harness.log")
        self.responder_log = os.path.join(log_folder, "responder.log")
        self.codes = None

    def start(self):
        for program in [HARNESS] + ([RESPONDER] if self.with_responder else []):
            if not os.access(program, os.X_OK):
                raise StartError(f"{program} is missing: run make cosim responder")
        arguments = [HARNESS, "--socket", self.socket]
        if self.with_responder:
            self.responder = subprocess.Popen(
                [RESPONDER, "--cosim", self.front_end, "--control", self.control],
                stdout=open(self.responder_log, "w"), stderr=subprocess.STDOUT)
            wait_for_socket(self.front_end, self.responder)
            wait_for_socket(self.control, self.responder)
            arguments += ["--responder", self.front_end]
        self.harness = subprocess.Popen(arguments, stdout=open(self.harness_log, "w"), stderr=subprocess.STDOUT)
        wait_for_socket(self.socket, self.harness)
        return self

    def stop(self, seconds=30.0):
        """Waits for both programs to end after QUIT, ends them otherwise,
        and returns the harness's exit code."""
        if self.codes is not None:
            return self.codes
        codes = {}
        for name, process in (("harness", self.harness), ("responder", self.responder)):
            if process is None:
                continue
            try:
                codes[name] = process.wait(timeout=seconds)
            except subprocess.TimeoutExpired:
                process.terminate()
                try:
                    process.wait(timeout=5)
                except subprocess.TimeoutExpired:
                    process.kill()
                    process.wait()
                codes[name] = None
        for path in (self.socket, self.front_end, self.control):
            if os.path.exists(path):
                os.unlink(path)
        os.rmdir(self.folder)
        self.codes = codes
        return codes

    def harness_output(self):
        with open(self.harness_log, errors="replace") as handle:
            return handle.read()

    def design_rate(self):
        """Design time per wall second from the harness's closing line."""
        for line in self.harness_output().splitlines():
            if "us a wall second" in line:
                return float(line.split(",")[-1].split()[0])
        return None

    def __enter__(self):
        return self.start()

    def __exit__(self, kind, value, trace):
        # after a failure neither program is waited for
        self.stop(seconds=30.0 if kind is None else 0.5)
        return False
