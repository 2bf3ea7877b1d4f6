import os
import select
import time

from . import protocol


class DeviceError(Exception):
    pass


class Device:
    """The USB FIFO bridge as a file descriptor: commands are written, responses
    read back in order."""

    def __init__(self, descriptor, timeout=2.0):
        self.descriptor = descriptor
        self.timeout = timeout

    @classmethod
    def open(cls, path, timeout=2.0):
        try:
            descriptor = os.open(path, os.O_RDWR | os.O_NOCTTY)
        except OSError as error:
            raise DeviceError("cannot open %s: %s" % (path, error.strerror)) from None
        if os.isatty(descriptor):
            import tty
            tty.setraw(descriptor)
        return cls(descriptor, timeout)

    def close(self):
        os.close(self.descriptor)

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    def _write(self, data):
        view = memoryview(data)
        while view:
            written = os.write(self.descriptor, view)
            view = view[written:]

    def _read(self, size):
        data = bytearray()
        deadline = time.monotonic() + self.timeout
        while len(data) < size:
            left = deadline - time.monotonic()
            if left <= 0 or not select.select([self.descriptor], [], [], left)[0]:
                raise DeviceError("no response: %d of %d bytes after %.1f s" % (len(data), size, self.timeout))
            chunk = os.read(self.descriptor, size - len(data))
            if not chunk:
                raise DeviceError("device closed after %d of %d bytes" % (len(data), size))
            data.extend(chunk)
        return bytes(data)

    def transact(self, command):
        self._write(command.encode())
        head = self._read(2)
        expected = protocol.expected_opcode(command)
        if expected is not None and head[0] != expected:
            raise DeviceError("response 0x%02x to %s" % (head[0], command.describe()))
        size = protocol.response_length(command, head)
        return protocol.parse_response(command, head + self._read(size - 2))

    # host time, which a simulated device replaces with its own

    def now(self):
        return time.monotonic()

    def wait(self, seconds):
        time.sleep(seconds)

    # register and trace access

    def read(self, address):
        response = self.transact(protocol.read(address))
        self._check(response)
        return response.data

    def write(self, address, value):
        self._check(self.transact(protocol.write(address, value)))

    def records(self, first, count):
        out = []
        for start, size in protocol.trace_spans(first, count):
            response = self.transact(protocol.trace_read(start, size))
            self._check(response)
            out.extend(response.records)
        return out

    @staticmethod
    def _check(response):
        if response.status != protocol.OK:
            raise DeviceError(response.describe())
