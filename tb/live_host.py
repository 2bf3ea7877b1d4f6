import errno
import io
import os
import select
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from parser_host import protocol  # noqa: E402
from parser_host.__main__ import main as host_main  # noqa: E402
from parser_host.device import Device, DeviceError  # noqa: E402

WALL_S = 120
RESPONSE_NS = 200_000


class LinkError(Exception):
    pass


class PipeLink:
    """The host side of the USB FIFO model's two pipes. Simulated time moves
    only while the model waits on a directive."""

    def __init__(self, folder, process, wall_s=WALL_S):
        self.process = process
        self.wall_s = wall_s
        self.now_ns = 0
        self.answered = 0
        self.buffer = b""
        self.from_sim = os.open(os.path.join(folder, "host.out"), os.O_RDONLY | os.O_NONBLOCK)

        # the model opens host.in only after host.out, so the open for writing waits for it
        deadline = time.monotonic() + wall_s
        while True:
            try:
                self.to_sim = os.open(os.path.join(folder, "host.in"), os.O_WRONLY | os.O_NONBLOCK)
                break
            except OSError as error:
                if error.errno != errno.ENXIO:
                    raise
            if process.poll() is not None:
                raise LinkError("the simulator ended with %s before it opened host.in" % process.returncode)
            if time.monotonic() > deadline:
                raise LinkError("the simulator did not open host.in within %d s" % wall_s)
            time.sleep(0.01)
        os.set_blocking(self.to_sim, True)

    @staticmethod
    def remove(folder):
        for name in ("host.in", "host.out"):
            path = os.path.join(folder, name)
            if os.path.lexists(path):
                os.remove(path)

    @staticmethod
    def make(folder):
        PipeLink.remove(folder)
        for name in ("host.in", "host.out"):
            os.mkfifo(os.path.join(folder, name))

    def send(self, text):
        try:
            os.write(self.to_sim, (text + "\n").encode())
        except BrokenPipeError:
            raise LinkError("the simulator closed host.in") from None

    def line(self):
        deadline = time.monotonic() + self.wall_s
        while b"\n" not in self.buffer:
            left = deadline - time.monotonic()
            if left <= 0:
                raise LinkError("no answer from the simulator within %d s" % self.wall_s)
            if not select.select([self.from_sim], [], [], min(left, 1.0))[0]:
                if self.process.poll() is not None:
                    raise LinkError("the simulator ended with %s" % self.process.returncode)
                continue
            chunk = os.read(self.from_sim, 4096)
            if not chunk:
                raise LinkError("the simulator closed host.out")
            self.buffer += chunk
        text, self.buffer = self.buffer.split(b"\n", 1)
        return text.decode()

    def answer(self):
        """The new response bytes of the model's answer line."""
        text = self.line()
        fields = text.split()
        try:
            self.now_ns, self.answered = int(fields[0]), int(fields[1])
            return b"" if fields[2] == "-" else bytes.fromhex(fields[2])
        except (IndexError, ValueError):
            raise LinkError("unreadable answer %r" % text) from None

    def directive(self, text):
        self.send(text)
        return self.answer()

    def write(self, data):
        self.send("B " + " ".join("%02x" % byte for byte in data))

    def close(self):
        """Ends the session once the model has answered every command."""
        data = self.directive("Q")
        os.close(self.to_sim)
        os.close(self.from_sim)
        return data


class SimulatedDevice(Device):
    """The host tool's device on the simulated bridge, where time is the
    simulation's and a wait advances it."""

    def __init__(self, link, timeout_ns=RESPONSE_NS):
        super().__init__(None, timeout_ns * 1e-9)
        self.link = link
        self.timeout_ns = timeout_ns
        self.pending = b""
        self.late = b""
        self.reset = None
        self.trace_reads = 0

    def close(self):
        pass

    def force_reset(self, domain, read, byte, length_ns):
        """Has the model force a domain reset when the chip takes byte
        ``byte`` (from 1) of the response to trace read ``read`` (from 0) of
        the next command."""
        self.reset = (domain, read, byte, length_ns)
        self.trace_reads = 0

    def _write(self, data):
        if self.reset and data[:1] == bytes([protocol.TRACE_READ]):
            domain, read, byte, length_ns = self.reset
            if self.trace_reads == read:
                # the tool waits for every response, so the next one starts after the bytes answered so far
                self.link.send("F %s %d %d" % (domain, self.link.answered + byte, length_ns))
                self.reset = None
            self.trace_reads += 1
        self.link.write(bytes(data))

    def _read(self, size):
        while len(self.pending) < size:
            wanted = self.link.answered + size - len(self.pending)
            data = self.link.directive("R %d %d" % (wanted, self.timeout_ns))
            if not data:
                raise DeviceError("no response: %d of %d bytes after %d ns" % (len(self.pending), size,
                                                                                self.timeout_ns))
            self.pending += data
        data, self.pending = self.pending[:size], self.pending[size:]
        return data

    def now(self):
        return self.link.now_ns * 1e-9

    def wait(self, seconds):
        self.pending += self.link.directive("W %d" % max(0, round(seconds * 1e9)))


def read_program(folder):
    """Commands of live.stim: the expected exit status, the earliest start in
    ns, the arguments, and the reset forced in the command's responses."""
    program = []
    reset = None
    with open(os.path.join(folder, "live.stim")) as handle:
        for number, line in enumerate(handle, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            if words[0] == "reset":
                if (len(words) != 5 or words[1] not in ("usb", "fast") or not all(word.isdigit() for word in words[2:])
                        or int(words[3]) < 1):
                    raise LinkError("live.stim line %d: reset usb|fast <read> <byte> <ns> expected" % number)
                reset = (words[1], *(int(word) for word in words[2:]))
                continue
            if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
                raise LinkError("live.stim line %d: exit status, start and command expected" % number)
            program.append((int(words[0]), int(words[1]), words[2:], reset))
            reset = None
    if reset:
        raise LinkError("live.stim ends with a reset line and no command")
    return program


def run_session(folder, process):
    """Runs the host tool's commands of live.stim against the simulation and
    writes live.log. Returns an error text or None."""
    log = []
    try:
        program = read_program(folder)
        link = PipeLink(folder, process)
        link.directive("W 0")
        device = SimulatedDevice(link)
        for expected, start_ns, arguments, reset in program:
            if start_ns > link.now_ns:
                link.directive("W %d" % (start_ns - link.now_ns))
            if reset:
                device.force_reset(*reset)
            out, errors = io.StringIO(), io.StringIO()
            begin = link.now_ns
            code = host_main(arguments, out, errors, device=device)
            log.append("$ %s" % " ".join(arguments))
            log.append("@ %d %d" % (begin, link.now_ns))
            log += ["> " + text for text in out.getvalue().splitlines()]
            log += ["! " + text for text in errors.getvalue().splitlines()]
            log.append("= %d %d" % (code, expected))
            if device.pending:
                raise LinkError("%d bytes after the answer to %s" % (len(device.pending), arguments))
            if device.reset:
                raise LinkError("%s made no trace read %d for its forced reset" % (arguments, device.reset[1]))
        trailing = link.close()
        if trailing:
            raise LinkError("%d bytes from the device after the last command" % len(trailing))
        log.append("end %d" % link.now_ns)
        problem = None
    except (LinkError, OSError) as error:
        problem = "live host: %s" % error
        log.append("error %s" % problem)
    with open(os.path.join(folder, "live.log"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    return problem
