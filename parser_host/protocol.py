import re
from dataclasses import dataclass, field

# opcodes and status codes
WRITE = 0x01
READ = 0x02
TRACE_READ = 0x03
ECHO = 0x04
OPCODES = (WRITE, READ, TRACE_READ, ECHO)
RESPONSE_BIT = 0x80

OK = 0x00
BUSY = 0x01
BAD_ADDRESS = 0x02
BAD_OPCODE = 0x03
STATUS_NAMES = {OK: "OK", BUSY: "BUSY", BAD_ADDRESS: "BAD_ADDRESS", BAD_OPCODE: "BAD_OPCODE"}

MAX_TRACE_COUNT = 4096
RECORD_BYTES = 8
MEMORY_RECORDS = 1 << 22


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int
    bits: int
    domain: str


WRITE_CLEARS = "RO, write clears"

# name, address, access, reset, implemented bits, domain behind the register
REGISTERS = [Register(*row) for row in (
    ("ID", 0x0000, "RO", 0x50415253, 0xFFFFFFFF, "usb"),
    ("VERSION", 0x0001, "RO", 0x00010004, 0xFFFFFFFF, "usb"),
    ("SCRATCH", 0x0002, "RW", 0, 0xFFFFFFFF, "usb"),
    ("HOST_CONTROL", 0x0003, "RW", 0, 0x1, "usb"),
    ("DOMAIN_RESET", 0x0004, "RW", 0, 0x7FF, "usb"),
    ("PORT_STATUS", 0x0005, "RO", 0, 0xFFFF, "core"),
    ("UNIT_ENABLE", 0x0006, "RW", 0x7FFF, 0x7FFF, "core"),
    ("ORDER_ERRORS", 0x0007, WRITE_CLEARS, 0, 0xFFFF, "usb"),
    ("MAC_ADDRESS_HIGH", 0x0008, "RW", 0x00000200, 0xFFFF, "core"),
    ("MAC_ADDRESS_LOW", 0x0009, "RW", 0x00000000, 0xFFFFFFFF, "core"),
    ("GATE_STATUS", 0x000A, "RO", 0, 0x1FF7FFF, "core"),
    ("PAUSE_QUANTA", 0x0010, "RW", 0xFFFF, 0xFFFF, "core"),
    ("PAUSE_HIGH", 0x0011, "RW", 3072, 0x1FFF, "core"),
    ("PAUSE_LOW", 0x0012, "RW", 1024, 0x1FFF, "core"),
    ("ECC_INJECT", 0x0020, "RW", 0, 0x1F, "core"),
    ("ECC_FIXED_COUNT", 0x0021, "RO", 0, 0xFFFFFFFF, "core"),
    ("ECC_FATAL_COUNT", 0x0022, "RO", 0, 0xFFFFFFFF, "core"),
    ("MDIO_LEFT", 0x0030, "RW", 0, 0x87FFFFFF, "core"),
    ("MDIO_RIGHT", 0x0031, "RW", 0, 0x87FFFFFF, "core"),
    ("PHY_RESET", 0x0032, "RW", 0, 0xFF, "core"),
    ("PHY_INTERRUPT", 0x0033, "RO", 0, 0xFF, "core"),
    ("TRACE_CONTROL", 0x0040, "RW", 0, 0x7, "core"),
    ("TRACE_MATCH", 0x0041, "RW", 0, 0xFFFFFF, "core"),
    ("TRACE_PRETRIGGER", 0x0042, "RW", 1024, 0xFFFFFFFF, "core"),
    ("TRACE_STATUS", 0x0043, "RO", 0, 0x1F, "core"),
    ("TRACE_WRITE_INDEX", 0x0044, "RO", 0, 0x3FFFFF, "core"),
    ("TRACE_TRIGGER_INDEX", 0x0045, "RO", 0, 0x3FFFFF, "core"),
    ("TRACE_DROPS", 0x0046, "RO", 0, 0xFFFFFFFF, "core"),
    ("TRACE_DEPTH", 0x0047, "RW", 22, 0x1F, "core"),
    ("TRACE_VALID", 0x0048, "RO", 0, 0x7FFFFF, "core"),
)]

# release 1.1 kept the VERSION value of release 1.0
RELEASES = {0x00010000: "1.0 or 1.1", 0x00010002: "1.2", 0x00010003: "1.3", 0x00010004: "1.4"}

# images without HOST_CONTROL, ORDER_ERRORS and TRACE_VALID
BEFORE_VALIDITY = (0x00010000, 0x00010002)

# images without GATE_STATUS and statistics counter 23
BEFORE_GATES = BEFORE_VALIDITY + (0x00010003,)

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

# statistics block
PORTS = 8
STAT_BASE = 0x1000
STAT_STRIDE = 64
STAT_COUNTERS = ("frames_ok", "fcs_errors", "rx_errors", "giants", "aborts", "admission_drops", "runts",
                 "pause_sent", "zero_pause_sent", "results", "end_records") + \
    tuple("class_%d" % cls for cls in range(8)) + ("bytes", "late_results", "max_latency", "lost_starts",
                                                   "disabled_drops")
STAT_WRAPS = {STAT_COUNTERS.index("bytes")}
LATENCY_LIMIT = 100

# GATE_STATUS fields, units numbered as the bits of UNIT_ENABLE
GATE_UNITS = tuple("port%d" % port for port in range(8)) + ("header_fifos",) + \
    tuple("engine%d" % engine for engine in range(4)) + ("rejoin", "trace")
GATE_STOPPING_BASE = 16
GATE_REJOIN_STOPPING = 24


@dataclass(frozen=True)
class GateStatus:
    closed: tuple
    stopping: tuple
    rejoin_stopping: bool

    @classmethod
    def decode(cls, value):
        closed = tuple(name for bit, name in enumerate(GATE_UNITS) if value >> bit & 1)
        stopping = tuple(port for port in range(PORTS) if value >> (GATE_STOPPING_BASE + port) & 1)
        return cls(closed, stopping, bool(value >> GATE_REJOIN_STOPPING & 1))

    def lines(self):
        return ["gates_closed %s" % (" ".join(self.closed) or "none"),
                "ports_stopping %s" % (" ".join(str(port) for port in self.stopping) or "none"),
                "rejoin_stopping %s" % ("yes" if self.rejoin_stopping else "no")]


# receive delay of each port
RX_DELAY_BASE = 0x0050
RX_DELAY_RESET = 0x00004040
TAPS = 128


def rx_delay_address(port):
    if not 0 <= port < PORTS:
        raise ValueError("port %d outside 0 to 7" % port)
    return RX_DELAY_BASE + port


@dataclass(frozen=True)
class DelayState:
    count: int
    target: int
    busy: bool

    @classmethod
    def decode(cls, value):
        return cls(value & 0x7F, value >> 8 & 0x7F, bool(value >> 16 & 1))

    def describe(self):
        return "count %d target %d %s" % (self.count, self.target, "busy" if self.busy else "idle")


# DOMAIN_RESET bits
RESET_RX = tuple(range(8))
RESET_CORE = 8
RESET_TX = 9
RESET_FAST = 10
RESET_USB = 11
DOMAIN_BITS = {"rx%d" % port: port for port in range(PORTS)}
DOMAIN_BITS.update(core=RESET_CORE, tx=RESET_TX, fast=RESET_FAST, usb=RESET_USB)

# TRACE_CONTROL and TRACE_STATUS bits
CONTROL_ARM = 1 << 0
CONTROL_TRIGGER_NOW = 1 << 1
CONTROL_STOP_WHEN_FULL = 1 << 2
STATUS_ARMED = 1 << 0
STATUS_TRIGGERED = 1 << 1
STATUS_STOPPED = 1 << 2
STATUS_WRAPPED = 1 << 3
STATUS_MEMORY_RESET = 1 << 4
TRACE_STATUS_NAMES = ("armed", "triggered", "stopped", "wrapped", "memory-reset")
DEPTH_MIN = 4
DEPTH_MAX = 22

# HOST_CONTROL and ORDER_ERRORS
CONTROL_PACED = 1 << 0
ORDER_ERRORS_FULL = 0xFFFF

# MDIO register fields
MDIO_READ = 1 << 26
MDIO_BUSY = 1 << 31


def stat_address(port, counter):
    if not 0 <= port < PORTS:
        raise ValueError("port %d outside 0 to 7" % port)
    if isinstance(counter, str):
        if counter not in STAT_COUNTERS:
            raise ValueError("unknown counter %r" % counter)
        counter = STAT_COUNTERS.index(counter)
    if not 0 <= counter < len(STAT_COUNTERS):
        raise ValueError("counter %d outside 0 to %d" % (counter, len(STAT_COUNTERS) - 1))
    return STAT_BASE + STAT_STRIDE * port + counter


def stat_of(address):
    """(port, counter) of a statistics address, or None."""
    offset = address - STAT_BASE
    if not 0 <= offset < STAT_STRIDE * PORTS or offset % STAT_STRIDE >= len(STAT_COUNTERS):
        return None
    return offset // STAT_STRIDE, offset % STAT_STRIDE


STAT_NAME = re.compile(r"^STAT\[(\d)\]\[(\w+)\]$", re.IGNORECASE)
RX_DELAY_NAME = re.compile(r"^RX_DELAY\[(\d)\]$", re.IGNORECASE)


def address_of(text):
    """Register address from a name, STAT[p][n] or STAT[p][name], or a number."""
    name = text.strip()
    if name.upper() in BY_NAME:
        return BY_NAME[name.upper()].address
    match = STAT_NAME.match(name)
    if match:
        counter = match.group(2)
        return stat_address(int(match.group(1)), int(counter) if counter.isdigit() else counter.lower())
    match = RX_DELAY_NAME.match(name)
    if match:
        return rx_delay_address(int(match.group(1)))
    try:
        value = int(name, 0)
    except ValueError:
        raise ValueError("unknown register %r" % text) from None
    if not 0 <= value <= 0xFFFF:
        raise ValueError("address 0x%x is wider than 16 bits" % value)
    return value


def name_of(address):
    if address in BY_ADDRESS:
        return BY_ADDRESS[address].name
    stat = stat_of(address)
    if stat:
        return "STAT[%d][%s]" % (stat[0], STAT_COUNTERS[stat[1]])
    if RX_DELAY_BASE <= address < RX_DELAY_BASE + PORTS:
        return "RX_DELAY[%d]" % (address - RX_DELAY_BASE)
    return "0x%04x" % address


def domain_of(address):
    """Clock domain that must be out of reset for an access to answer."""
    if address in BY_ADDRESS:
        return BY_ADDRESS[address].domain
    return "core"


def release_of(version):
    return RELEASES.get(version, "unknown")


def has_validity(version):
    """Whether an image with this VERSION has the registers of release 1.3.
    Only the values of earlier releases lack them."""
    return version not in BEFORE_VALIDITY


def has_gates(version):
    """Whether an image with this VERSION has GATE_STATUS and counter 23, as
    every image from release 1.4 on and any unknown one."""
    return version not in BEFORE_GATES


def stat_counters(version):
    """The names of the counters that an image with this VERSION has."""
    return STAT_COUNTERS if has_gates(version) else STAT_COUNTERS[:STAT_COUNTERS.index("disabled_drops")]


def mdio_word(phy, register, data=0, read=False):
    return (int(read) << 26) | (phy & 0x1F) << 21 | (register & 0x1F) << 16 | (data & 0xFFFF)


def match_word(ports=0, classes=0, flags=0):
    return (flags & 0xFF) << 16 | (classes & 0xFF) << 8 | (ports & 0xFF)


def depth_taken(value):
    return min(max(value & 0x1F, DEPTH_MIN), DEPTH_MAX)


def trace_spans(first, count):
    """(first, count) of each trace read that covers count records from
    first, wrapping at the end of the memory."""
    spans = []
    while count > 0:
        size = min(count, MAX_TRACE_COUNT)
        spans.append((first % MEMORY_RECORDS, size))
        first += size
        count -= size
    return spans


def valid_index(index, write_index, valid, depth):
    """Whether ring index holds a record of the capture: one of the valid
    records before the write index, in a ring of 2^depth records."""
    ring = 1 << depth
    if index >= ring:
        return False
    return (write_index - 1 - index) % ring < min(valid, ring)


# commands

@dataclass
class Command:
    opcode: int
    address: int = 0
    data: int = 0
    first: int = 0
    count: int = 0
    byte: int = 0

    def encode(self):
        if self.opcode == WRITE:
            return bytes([WRITE]) + self.address.to_bytes(2, "big") + self.data.to_bytes(4, "big")
        if self.opcode == READ:
            return bytes([READ]) + self.address.to_bytes(2, "big")
        if self.opcode == TRACE_READ:
            return bytes([TRACE_READ]) + self.first.to_bytes(4, "big") + self.count.to_bytes(2, "big")
        if self.opcode == ECHO:
            return bytes([ECHO, self.byte])
        return bytes([self.opcode])

    def describe(self):
        if self.opcode == WRITE:
            return "write %s 0x%08x" % (name_of(self.address), self.data)
        if self.opcode == READ:
            return "read %s" % name_of(self.address)
        if self.opcode == TRACE_READ:
            return "trace read %d from %d" % (self.count, self.first)
        if self.opcode == ECHO:
            return "echo 0x%02x" % self.byte
        return "bad opcode 0x%02x" % self.opcode


def write(address, data):
    return Command(WRITE, address=address_of(address) if isinstance(address, str) else address,
                   data=data & 0xFFFFFFFF)


def read(address):
    return Command(READ, address=address_of(address) if isinstance(address, str) else address)


def trace_read(first, count):
    if not 0 <= first < 1 << 32 or not 0 <= count < 1 << 16:
        raise ValueError("trace read fields out of range")
    return Command(TRACE_READ, first=first, count=count)


def echo(byte):
    return Command(ECHO, byte=byte & 0xFF)


def bad_opcode(opcode):
    if opcode in OPCODES:
        raise ValueError("0x%02x is a valid opcode" % opcode)
    return Command(opcode & 0xFF)


COMMAND_BYTES = {WRITE: 7, READ: 3, TRACE_READ: 7, ECHO: 2}


def decode_commands(data):
    """Commands in a byte stream as the bridge parses it. A bad opcode ends the
    list, because the bridge discards what follows it; the rest is returned."""
    commands = []
    offset = 0
    while offset < len(data):
        opcode = data[offset]
        size = COMMAND_BYTES.get(opcode)
        if size is None:
            commands.append(Command(opcode))
            return commands, bytes(data[offset + 1:])
        if offset + size > len(data):
            raise ValueError("command 0x%02x cut after %d of %d bytes" % (opcode, len(data) - offset, size))
        body = data[offset + 1:offset + size]
        if opcode == WRITE:
            commands.append(Command(WRITE, address=int.from_bytes(body[:2], "big"),
                                    data=int.from_bytes(body[2:], "big")))
        elif opcode == READ:
            commands.append(Command(READ, address=int.from_bytes(body, "big")))
        elif opcode == TRACE_READ:
            commands.append(Command(TRACE_READ, first=int.from_bytes(body[:4], "big"),
                                    count=int.from_bytes(body[4:], "big")))
        else:
            commands.append(Command(ECHO, byte=body[0]))
        offset += size
    return commands, b""


# responses

@dataclass
class TraceRecord:
    stamp: int
    port: int
    cls: int
    length: int
    latency: int
    flags: int

    @classmethod
    def from_int(cls, value):
        return cls(value >> 32 & 0xFFFFFFFF, value >> 29 & 0x7, value >> 26 & 0x7, value >> 15 & 0x7FF,
                   value >> 8 & 0x7F, value & 0xFF)

    @classmethod
    def from_bytes(cls, data):
        if len(data) != RECORD_BYTES:
            raise ValueError("a trace record has 8 bytes, not %d" % len(data))
        return cls.from_int(int.from_bytes(data, "big"))

    def to_int(self):
        return ((self.stamp & 0xFFFFFFFF) << 32 | (self.port & 7) << 29 | (self.cls & 7) << 26 |
                (self.length & 0x7FF) << 15 | (self.latency & 0x7F) << 8 | (self.flags & 0xFF))

    def to_bytes(self):
        return self.to_int().to_bytes(RECORD_BYTES, "big")

    def describe(self):
        names = [name for bit, name in enumerate(TRACE_FLAG_NAMES) if self.flags >> bit & 1]
        latency = "%d+" % self.latency if self.latency == 127 else str(self.latency)
        return "stamp %10d port %d class %-6s length %4d latency %4s flags %s" % (
            self.stamp, self.port, CLASS_NAMES.get(self.cls, str(self.cls)), self.length, latency,
            ",".join(names) or "-")


CLASS_NAMES = {0: "L2", 1: "ARP", 2: "IPv4", 3: "IPv6", 4: "PTP", 5: "Deep", 6: "Error", 7: "L2ctrl"}
TRACE_FLAG_NAMES = ("fcs", "rx_error", "giant", "abort", "ptp", "truncated", "ecc", "trigger")


@dataclass
class Response:
    command: Command
    raw: bytes
    status: int
    data: int = None
    byte: int = None
    records: list = field(default_factory=list)

    @property
    def opcode(self):
        return self.raw[0]

    def describe(self):
        text = "%s: %s" % (self.command.describe(), STATUS_NAMES.get(self.status, "0x%02x" % self.status))
        if self.data is not None:
            text += " 0x%08x" % self.data
        if self.byte is not None:
            text += " 0x%02x" % self.byte
        if self.records:
            text += " %d records" % len(self.records)
        return text


def response_length(command, head):
    """Bytes of the response to command, or None while head (the bytes so far)
    is too short to tell."""
    if command.opcode == WRITE:
        return 2
    if command.opcode == READ:
        return 6
    if command.opcode == ECHO:
        return 2
    if command.opcode == TRACE_READ:
        if len(head) < 2:
            return None
        return 2 + RECORD_BYTES * command.count if head[1] == OK else 2
    return 2


def parse_response(command, raw):
    raw = bytes(raw)
    if command.opcode == ECHO:
        return Response(command, raw, OK, byte=raw[1])
    status = raw[1]
    if command.opcode == READ:
        return Response(command, raw, status, data=int.from_bytes(raw[2:6], "big"))
    if command.opcode == TRACE_READ and status == OK:
        records = [TraceRecord.from_bytes(raw[2 + RECORD_BYTES * i:2 + RECORD_BYTES * (i + 1)])
                   for i in range(command.count)]
        return Response(command, raw, status, records=records)
    return Response(command, raw, status)


def expected_opcode(command):
    return command.opcode | RESPONSE_BIT if command.opcode in OPCODES else None


class StreamDecoder:
    """Splits the bytes the device sends into one response per command, in
    command order. feed() returns the responses completed by new bytes."""

    def __init__(self, commands=()):
        self.pending = list(commands)
        self.buffer = bytearray()
        self.taken = 0

    def send(self, command):
        self.pending.append(command)

    def feed(self, data):
        self.buffer.extend(data)
        done = []
        while self.pending:
            command = self.pending[0]
            size = response_length(command, self.buffer)
            if size is None or len(self.buffer) < size:
                break
            raw = bytes(self.buffer[:size])
            opcode = expected_opcode(command)
            if opcode is not None and raw[0] != opcode:
                raise ValueError("response byte 0x%02x to %s, expected 0x%02x at stream offset %d"
                                 % (raw[0], command.describe(), opcode, self.taken))
            del self.buffer[:size]
            self.taken += size
            self.pending.pop(0)
            done.append(parse_response(command, raw))
        if not self.pending and self.buffer:
            raise ValueError("%d bytes after the last response" % len(self.buffer))
        return done

    @property
    def waiting(self):
        return len(self.pending)
