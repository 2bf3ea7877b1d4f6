from dataclasses import dataclass

from . import protocol

CHANGED = "changed"
INVALID = "invalid"
ZERO = "zero"


class OrderError(Exception):
    pass


def address(name):
    return protocol.BY_NAME[name].address


@dataclass(frozen=True)
class Validity:
    valid: int
    memory_reset: bool
    write_index: int


def read_validity(device):
    valid = device.read(address("TRACE_VALID"))
    status = device.read(address("TRACE_STATUS"))
    write_index = device.read(address("TRACE_WRITE_INDEX"))
    return Validity(valid, bool(status & protocol.STATUS_MEMORY_RESET), write_index)


@dataclass
class Line:
    index: int
    record: protocol.TraceRecord
    lost: str = None

    def describe(self):
        if self.lost:
            return "%8d  lost %s" % (self.index, self.lost)
        return "%8d  %016x  %s" % (self.index, self.record.to_int(), self.record.describe())


class Reader:
    """Trace reads with the order check of release 1.3: ORDER_ERRORS is read
    after every trace read, and a range read while it moved is read again
    with paced writing, which then stays on."""

    def __init__(self, device, errors):
        self.device = device
        self.errors = errors
        self.control = device.read(address("HOST_CONTROL"))
        self.order_errors = device.read(address("ORDER_ERRORS"))

        # a saturated count cannot move, so the check would pass every read
        if not self.paced and self.order_errors == protocol.ORDER_ERRORS_FULL:
            self.errors.write("order errors %d saturated, every range read paced\n" % self.order_errors)
            self.pace()

    @property
    def paced(self):
        return bool(self.control & protocol.CONTROL_PACED)

    def pace(self):
        self.control |= protocol.CONTROL_PACED
        self.device.write(address("HOST_CONTROL"), self.control)
        self.order_errors = self.device.read(address("ORDER_ERRORS"))

    def checked(self, first, count):
        records = self.device.records(first, count)
        seen = self.device.read(address("ORDER_ERRORS"))
        if seen == self.order_errors:
            return records
        last = (first + count - 1) % protocol.MEMORY_RECORDS
        if self.paced:
            raise OrderError("order errors %d to %d during the paced read of %d to %d"
                             % (self.order_errors, seen, first, last))
        self.errors.write("order errors %d, range %d to %d read again paced\n" % (seen, first, last))
        self.pace()
        return self.checked(first, count)

    def records(self, first, count):
        records = []
        for start, size in protocol.trace_spans(first, count):
            records += self.checked(start, size)
        return records


def dump(device, first, count, errors):
    """The records from first, each with the reason it is lost or None, for
    an image of release 1.3 or later. Earlier images have no validity
    registers, so only zero records are marked there."""
    if first < 0 or count < 0:
        raise ValueError("first and count must not be negative")
    version = device.read(address("VERSION"))
    if not protocol.has_validity(version):
        records = device.records(first, count)
        return [Line((first + offset) % protocol.MEMORY_RECORDS, record, ZERO if record.to_int() == 0 else None)
                for offset, record in enumerate(records)]

    depth = protocol.depth_taken(device.read(address("TRACE_DEPTH")))
    before = read_validity(device)
    records = Reader(device, errors).records(first, count)
    after = read_validity(device)

    lines = []
    for offset, record in enumerate(records):
        index = (first + offset) % protocol.MEMORY_RECORDS
        if after != before:
            lost = CHANGED
        elif not protocol.valid_index(index, before.write_index, before.valid, depth):
            lost = INVALID
        elif record.to_int() == 0:
            lost = ZERO
        else:
            lost = None
        lines.append(Line(index, record, lost))
    return lines


def summary(lines):
    lost = sum(1 for line in lines if line.lost)
    return "records %d decoded %d lost %d\n" % (len(lines), len(lines) - lost, lost)
