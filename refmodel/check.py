import os
from dataclasses import dataclass, field

from parser_host import protocol as hp

from . import live, walk
from .host import (
    BYTES, CLASS_BASE, DISABLED_DROPS, END_RECORDS, LATE, LOST_STARTS, MAX_LATENCY, RESULTS, STAT_COUNT, STAT_NAMES,
)

LATENCY_LIMIT = hp.LATENCY_LIMIT

SHOWN = 20
USB_MHZ = 60
STATUS_NAMES = ("TRACE_STATUS", "TRACE_WRITE_INDEX", "TRACE_TRIGGER_INDEX", "TRACE_DROPS")


class Unreadable(Exception):
    pass


@dataclass
class Sent:
    index: int
    command: hp.Command
    phase: str
    time_ns: int


@dataclass
class Observed:
    """What the testbench and the scoreboard wrote."""
    read: list = field(default_factory=list)
    written: list = field(default_factory=list)
    summary: dict = field(default_factory=dict)
    results: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    mac: dict = field(default_factory=dict)
    first_cycle: dict = field(default_factory=dict)
    live_read: list = field(default_factory=list)
    live_written: list = field(default_factory=list)
    garbled: list = field(default_factory=list)


@dataclass
class Result:
    port: int
    frame: int
    seq: int
    stamp: int
    release: int
    latency: int
    cls: int
    result_flags: int
    length: int
    end_flags: int
    order: int = 0
    epoch: int = 0

    def record_flags(self):
        end = self.end_flags
        flags = (end >> 3 & 1) | (end >> 2 & 1) << 1 | (end >> 1 & 1) << 2 | (end & 1) << 3
        flags |= (self.result_flags & 0x01) << 4
        flags |= (self.result_flags >> 1 & 1) << 5
        flags |= int(bool(self.result_flags & 0x0C)) << 6
        return flags


# readers

def _lines(path):
    if not os.path.exists(path):
        raise Unreadable("%s is missing" % os.path.basename(path))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                yield number, text.split()


def read_stimulus(folder):
    sent, stream = [], bytearray()
    for number, fields in _lines(os.path.join(folder, "host.stim")):
        try:
            kind, time_ns, _ = fields[0], int(fields[1]), int(fields[2])
            data = bytes(int(byte, 16) for byte in fields[3:])
        except (ValueError, IndexError):
            raise Unreadable("host.stim line %d cannot be parsed" % number) from None
        if kind not in ("T", "E") or not data:
            raise Unreadable("host.stim line %d is not a command group" % number)
        try:
            commands, _ = hp.decode_commands(data)
        except ValueError as error:
            raise Unreadable("host.stim line %d: %s" % (number, error)) from None
        for command in commands:
            sent.append(Sent(len(sent), command, kind, time_ns))
        stream.extend(data)
    return sent, bytes(stream)


def read_expect(folder):
    expect = {}
    for number, fields in _lines(os.path.join(folder, "host.expect")):
        expect.setdefault(fields[0], []).append(fields[1:])
    return expect


def read_observed(folder):
    seen = Observed()
    for number, fields in _lines(os.path.join(folder, "host.log")):
        try:
            if fields[0] in ("H", "D", "h", "d"):
                entry = (int(fields[1]), int(fields[2], 16))
                lists = {"H": seen.read, "D": seen.written, "h": seen.live_read, "d": seen.live_written}
                lists[fields[0]].append(entry)
            elif fields[0] == "P":
                seen.summary[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable("host.log line %d cannot be parsed: %s" % (number, " ".join(fields))) from None
    epoch = 0
    orders = {}
    for number, fields in _lines(os.path.join(folder, "results.log")):
        try:
            kind = fields[0]
            values = [int(value) for value in fields[1:]] if kind != "G" else []
            if kind == "Q" and len(values) == 10:
                result = Result(*values, epoch=epoch)
                result.order = orders.get(result.port, 0)
                orders[result.port] = result.order + 1
                seen.results.append(result)
            elif kind == "C" and len(values) == 1:
                seen.resets.append((values[0], len(seen.results)))
                epoch += 1
            elif kind == "M" and len(values) == 12:
                seen.mac[values[0]] = values[1:]
            elif kind == "G" and len(fields) == 18:
                values = [int(value) for value in fields[1:17]]
                seen.garbled.append((values, b"" if fields[17] == "-" else bytes.fromhex(fields[17])))
            elif kind in ("U", "F") and len(values) == 3 or kind == "S" and len(values) == 2:
                seen.first_cycle.setdefault(kind, []).append(values)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable("results.log line %d cannot be parsed: %s" % (number, " ".join(fields))) from None
    return seen


def fill_record(index):
    """The record that the SDRAM model's fill pattern gives ring index index:
    word k of it at bank index[8:7], row index[21:9], column 4 index[6:0] + k
    reads as bits 23:8 of the word key times 40,503."""
    bank, row, column = index >> 7 & 3, index >> 9 & 0x1FFF, 4 * (index & 127)
    value = 0
    for beat in range(4):
        key = bank << 22 | row << 9 | column + beat
        value |= (key * 40503 >> 8 & 0xFFFF) << 16 * beat
    return value


def pattern_matches(pattern, raw):
    text = pattern.replace(" ", "").lower()
    if len(text) != 2 * len(raw):
        return False
    return all(text[2 * i:2 * i + 2] in ("..", "%02x" % byte) for i, byte in enumerate(raw))


# the check

class Checker:
    def __init__(self, folder):
        self.folder = folder
        self.name = os.path.basename(os.path.normpath(folder))
        self.errors = []
        self.notes = {}
        self.distances = []
        self.cleared = set()

    def fail(self, text):
        self.errors.append(text)

    def run(self):
        try:
            self.sent, self.stream = read_stimulus(self.folder)
            self.expect = read_expect(self.folder)
            self.seen = read_observed(self.folder)
        except Unreadable as error:
            self.fail(str(error))
            return False
        if not self.sent:
            self.fail("host.stim holds no command")
            return False
        self.check_bytes_read()
        self.split_responses()
        self.check_live()
        self.check_responses()
        self.check_statistics()
        self.check_trace()
        self.check_cut_reads()
        self.check_zero_filled()
        self.check_dumps()
        self.check_validity_dumps()
        self.check_rates()
        self.check_first_cycle()
        self.check_losses()
        self.check_summary()
        self.check_garbled()
        self.check_outcomes()
        return not self.errors

    def check_bytes_read(self):
        read = bytes(byte for _, byte in self.seen.read)
        if read != self.stream[:len(read)]:
            offset = next(i for i, (a, b) in enumerate(zip(read, self.stream)) if a != b)
            self.fail("the device read 0x%02x at byte %d of the host stream, which holds 0x%02x"
                      % (read[offset], offset, self.stream[offset]))
        elif len(read) != len(self.stream):
            self.fail("the device read %d of the %d bytes sent" % (len(read), len(self.stream)))

    # responses

    def split_responses(self):
        data = bytes(byte for _, byte in self.seen.written)
        runs = {int(fields[0]): (int(fields[1]), int(fields[2])) for fields in self.expect.get("L", [])}
        resync = {int(fields[0]) for fields in self.expect.get("J", [])}
        cuts = {int(fields[0]): (int(fields[1]), int(fields[2])) for fields in self.expect.get("C", [])}
        self.responses = {}
        self.offsets = {}
        self.cut = {}
        self.cut_edges = {}
        offset = 0
        index = 0
        while index < len(self.sent):
            sent = self.sent[index]
            if index in runs:
                last, lost = runs[index]
                offset, count = self._echo_run(data, offset, last - index + 1)
                if count < last - index + 1 - lost // 2 - 1:
                    self.fail("command %d: %d echoes answered across the usb reset, at least %d expected"
                              % (index, count, last - index - lost // 2))
                index = last + 1
                continue
            if offset + 2 > len(data):
                self.fail("no response to command %d (%s) after %d bytes" % (index, sent.command.describe(), offset))
                return
            if index in cuts:
                size = self._cut_size(index, data, offset, *cuts[index])
                if size is None:
                    return
                self.cut[index] = data[offset:offset + size]
                self.offsets[index] = offset
                offset += size
                index += 1
                continue
            if index in resync:
                size = 2
            else:
                size = hp.response_length(sent.command, data[offset:offset + 2])
            raw = data[offset:offset + size]
            if len(raw) < size:
                self.fail("response to command %d (%s) cut after %d of %d bytes"
                          % (index, sent.command.describe(), len(raw), size))
                return
            expected = hp.expected_opcode(sent.command)
            if index not in resync and expected is not None and raw[0] != expected:
                self.fail("command %d (%s): response starts 0x%02x, expected 0x%02x; the stream is lost from here"
                          % (index, sent.command.describe(), raw[0], expected))
                return
            self.responses[index] = hp.parse_response(sent.command, raw) if index not in resync else raw
            self.offsets[index] = offset
            offset += size
            index += 1
        if offset != len(data):
            self.fail("%d bytes from the device after the last response" % (len(data) - offset))

    def _cut_size(self, index, data, offset, low, high):
        """Bytes of a response that a usb reset cut: those the device sent
        before the first edge of the bridge after the reset (the S line that
        follows the response's first byte)."""
        begin = self.seen.written[offset][0]
        edges = sorted(values[0] for values in self.seen.first_cycle.get("S", []) if values[0] > begin)
        if not edges:
            self.fail("command %d (%s): no usb reset after its response began at %d ns"
                      % (index, self.sent[index].command.describe(), begin))
            return None
        size = sum(1 for time_ns, _ in self.seen.written[offset:] if time_ns < edges[0])
        if not low <= size <= high:
            self.fail("command %d (%s): %d bytes before the usb reset, expected %d to %d"
                      % (index, self.sent[index].command.describe(), size, low, high))
        self.cut_edges[index] = [values for values in self.seen.first_cycle["S"] if values[0] == edges[0]][0]
        return size

    @staticmethod
    def _echo_run(data, offset, limit):
        """Echo responses of a run that a usb reset may have cut: whole pairs
        84 04 and at most one lone 84 whose second byte was lost."""
        count = 0
        while count < limit and offset + 1 < len(data) and data[offset] == 0x84:
            if data[offset + 1] == hp.ECHO:
                count += 1
                offset += 2
            elif data[offset + 1] == 0x84:
                offset += 1
            else:
                break
        return offset, count

    def check_responses(self):
        checked = set()
        for fields in self.expect.get("A", []):
            index = int(fields[0])
            response = self._response(index)
            checked.add(index)
            if response is not None and not pattern_matches("".join(fields[1:]), response.raw):
                self.fail("command %d (%s): response %s, expected %s" % (
                    index, response.command.describe(), response.raw.hex(), "".join(fields[1:])))
        for kind in ("V", "S"):
            for fields in self.expect.get(kind, []):
                index = int(fields[0])
                low, high = int(fields[-2]), int(fields[-1])
                # a counter that the live host cleared may have lost counts from before the clear
                if kind == "S" and (int(fields[1]), int(fields[2])) in self.cleared:
                    low = 0
                checked.add(index)
                response = self._response(index)
                if response is None:
                    continue
                if response.status != hp.OK:
                    self.fail("command %d (%s): status %s" % (index, response.command.describe(),
                                                               hp.STATUS_NAMES.get(response.status, response.status)))
                elif not low <= response.data <= high:
                    self.fail("command %d (%s) is %d, expected %d to %d" % (
                        index, response.command.describe(), response.data, low, high))
        for fields in self.expect.get("N", []):
            index, other = int(fields[0]), int(fields[1])
            checked.add(index)
            response, earlier = self._response(index), self._response(other)
            if response is not None and earlier is not None and response.raw != earlier.raw:
                self.fail("command %d (%s): %s, where command %d (%s) answered %s" % (
                    index, response.command.describe(), response.raw.hex(), other, earlier.command.describe(),
                    earlier.raw.hex()))
        for fields in self.expect.get("I", []):
            index, mask, value = (int(field) for field in fields)
            checked.add(index)
            response = self._response(index)
            if response is None:
                continue
            if response.status != hp.OK:
                self.fail("command %d (%s): status %s" % (index, response.command.describe(),
                                                           hp.STATUS_NAMES.get(response.status, response.status)))
            elif response.data & mask != value:
                self.fail("command %d (%s) is 0x%x, expected 0x%x under the mask 0x%x" % (
                    index, response.command.describe(), response.data, value, mask))
        busy = {}
        for fields in self.expect.get("Y", []):
            index = int(fields[0])
            checked.add(index)
            response = self._response(index)
            if response is None:
                continue
            if response.status == hp.BUSY and len(response.raw) in (2, 6):
                busy[index] = True
            elif pattern_matches(fields[1], response.raw):
                busy[index] = False
            else:
                self.fail("command %d (%s): response %s, expected BUSY or %s" % (
                    index, response.command.describe(), response.raw.hex(), fields[1]))
        for fields in self.expect.get("Z", []):
            first, last = int(fields[0]), int(fields[1])
            states = "".join("B" if busy[index] else "o" for index in range(first, last + 1) if index in busy)
            trimmed = states.lstrip("o")
            if not trimmed or not trimmed.rstrip("o") or "o" in trimmed.rstrip("o") or not trimmed.endswith("o"):
                self.fail("commands %d to %d across the reset answered %s (o OK, B BUSY), expected OK, then "
                          "BUSY, then OK" % (first, last, states))
        for fields in self.expect.get("J", []):
            index = int(fields[0])
            checked.add(index)
            raw = self.responses.get(index)
            if raw is not None and raw != bytes([0x84, 0xFF]) and raw[1] != hp.BAD_OPCODE:
                self.fail("command %d: resynchronizing response %s" % (index, raw.hex()))
        for first, last in ((int(fields[0]), int(fields[1])) for fields in self.expect.get("L", [])):
            checked.update(range(first, last + 1))
        for kind in ("E", "T"):
            for fields in self.expect.get(kind, []):
                checked.add(int(fields[0]))
                response = self._response(int(fields[0]))
                if response is not None and response.status != hp.OK:
                    self.fail("command %d (%s): status %s" % (int(fields[0]), response.command.describe(),
                                                              hp.STATUS_NAMES.get(response.status, response.status)))
        for fields in self.expect.get("R", []):
            checked.add(int(fields[0]))
            response = self._response(int(fields[0]))
            if response is not None and response.status != hp.OK:
                self.fail("command %d (%s): status %s" % (int(fields[0]), response.command.describe(),
                                                          hp.STATUS_NAMES.get(response.status, response.status)))
        for index, response in self.responses.items():
            if index in checked or not isinstance(response, hp.Response):
                continue
            if response.status != hp.OK or (response.byte is not None and response.byte != response.command.byte):
                self.fail("command %d (%s): response %s" % (index, response.command.describe(), response.raw.hex()))
        self.notes["commands"] = len(self.sent)

    def _response(self, index):
        response = self.responses.get(index)
        if response is None and index < len(self.sent) and not self.errors:
            self.fail("command %d has no response" % index)
        return response if isinstance(response, hp.Response) else None

    # statistics

    def derived_statistics(self):
        """Counters since the last core reset, from the scoreboard's lines."""
        first = self.seen.resets[-1][1] if self.seen.resets else 0
        table = {}
        for port in range(hp.PORTS):
            counts = [0] * STAT_COUNT
            mac = self.seen.mac.get(port)
            if mac is None:
                self.fail("results.log has no M line for port %d" % port)
                mac = [None] * 11
            counts[:9] = mac[:9]
            counts[LOST_STARTS] = mac[9]
            counts[DISABLED_DROPS] = mac[10]
            latencies = []
            for result in self.seen.results[first:]:
                if result.port != port:
                    continue
                counts[RESULTS] += 1
                counts[END_RECORDS] += 1
                counts[CLASS_BASE + result.cls] += 1
                counts[BYTES] = (counts[BYTES] + result.length) & 0xFFFFFFFF
                latencies.append(result.latency)
            counts[LATE] = sum(1 for latency in latencies if latency > LATENCY_LIMIT)
            counts[MAX_LATENCY] = max(latencies, default=0)
            table[port] = counts
        return table

    def check_statistics(self):
        lines = self.expect.get("S", [])
        if not lines:
            return
        table = self.derived_statistics()
        for fields in lines:
            index, port, counter = int(fields[0]), int(fields[1]), int(fields[2])
            response = self._response(index)
            expected = table[port][counter]
            # a counter that the live host cleared is held to its range only
            if response is None or response.status != hp.OK or expected is None or (port, counter) in self.cleared:
                continue
            if response.data != expected:
                self.fail("STAT[%d][%d] (%s) is %d, the scoreboard counted %d" % (
                    port, counter, STAT_NAMES[counter], response.data, expected))
        self.notes["stats"] = len(lines)

    # trace

    def check_trace(self):
        results = {}
        for result in self.seen.results:
            results[(result.port, result.stamp)] = result
        self.by_key = results
        status = self._last_reads()
        end_reads = [(int(fields[0])) for fields in self.expect.get("R", []) if fields[1] == "end"]
        records = {}
        for index in end_reads:
            response = self._response(index)
            if response is None or response.status != hp.OK:
                continue
            for offset, record in enumerate(response.records):
                records[(response.command.first + offset) % hp.MEMORY_RECORDS] = record
        self.notes["records"] = len(records)
        if "X" in self.expect:
            self._exact_ring(records)
        elif "K" in self.expect or "O" in self.expect or end_reads:
            self._record_set(records, status)
        if "M" in self.expect:
            self._fill_pattern(records, status)
        for fields in self.expect.get("R", []):
            if fields[1] == "mid":
                self._mid_read(int(fields[0]), fields[2] == "1", records)

    def _last_reads(self):
        first_end = min((int(fields[0]) for fields in self.expect.get("R", []) if fields[1] == "end"),
                        default=len(self.sent))
        values = {}
        for index in range(first_end):
            response = self.responses.get(index)
            if isinstance(response, hp.Response) and response.command.opcode == hp.READ and response.status == hp.OK:
                name = hp.name_of(response.command.address)
                if name in STATUS_NAMES:
                    values[name] = response.data
        return values

    def _compare(self, where, record, result, model=None, trigger=False):
        """A record against the released result it stands for and, when given,
        the model's class, length range and flags."""
        got = (record.cls, record.length, record.latency, record.flags)
        want = (result.cls, result.length, min(result.latency, 127), result.record_flags() | (0x80 if trigger else 0))
        for name, have, need in zip(("class", "length", "latency", "flags"), got, want):
            if have != need:
                self.fail("%s: record of port %d frame %d has %s %d, the released result gives %d"
                          % (where, result.port, result.frame, name, have, need))
        if model:
            cls, low, high, flags = model
            if record.cls != cls:
                self.fail("%s: record of port %d frame %d has class %d, expected %d"
                          % (where, result.port, result.frame, record.cls, cls))
            if not low <= record.length <= high:
                self.fail("%s: record of port %d frame %d has length %d, expected %d to %d"
                          % (where, result.port, result.frame, record.length, low, high))
            if record.flags != flags:
                self.fail("%s: record of port %d frame %d has flags 0x%02x, expected 0x%02x"
                          % (where, result.port, result.frame, record.flags, flags))

    def _fill_pattern(self, records, status):
        """Every slot read back at or above the write index holds the SDRAM
        model's fill pattern, since the capture never wrote it."""
        write_index = status.get("TRACE_WRITE_INDEX")
        if write_index is None:
            self.fail("TRACE_WRITE_INDEX was not read before the records")
            return
        compared = wrong = 0
        for index, record in records.items():
            if index < write_index:
                continue
            compared += 1
            if record.to_int() != fill_record(index):
                wrong += 1
                if wrong <= 5:
                    self.fail("trace index %d holds %016x, the fill pattern is %016x" % (index, record.to_int(),
                                                                                       fill_record(index)))
        if wrong > 5:
            self.fail("%d slots in all differ from the fill pattern" % wrong)
        if not compared:
            self.fail("no slot above the write index was read, so the fill pattern was not compared")
        self.notes["fill records"] = compared

    def _exact_ring(self, records):
        for fields in self.expect["X"]:
            index, port, frame = int(fields[0]), int(fields[1]), int(fields[2])
            model = tuple(int(value) for value in fields[3:7])
            record = records.get(index)
            if record is None:
                self.fail("trace index %d was not read back" % index)
                continue
            result = self.by_key.get((record.port, record.stamp))
            if result is None or result.port != port or result.frame != frame:
                self.fail("trace index %d holds %s, expected port %d frame %d" % (
                    index, "no released result" if result is None else "port %d frame %d" % (result.port, result.frame),
                    port, frame))
                continue
            self._compare("trace index %d" % index, record, result, model, trigger=bool(model[3] & 0x80))

    def _record_set(self, records, status):
        must = {(int(fields[0]), int(fields[1])): tuple(int(value) for value in fields[2:6])
                for fields in self.expect.get("K", [])}
        may = {(int(fields[0]), int(fields[1])) for fields in self.expect.get("O", [])}
        write_index = status.get("TRACE_WRITE_INDEX")
        if write_index is None:
            self.fail("TRACE_WRITE_INDEX was not read before the records")
            return
        triggered = status.get("TRACE_STATUS", 0) & hp.STATUS_TRIGGERED
        trigger_index = status.get("TRACE_TRIGGER_INDEX", -1)
        found = set()
        stored = set()
        last_order = {}
        for index in range(write_index):
            record = records.get(index)
            if record is None:
                continue
            result = self.by_key.get((record.port, record.stamp))
            where = "trace index %d" % index
            if result is None:
                self.fail("%s: no released result of port %d has stamp %d" % (where, record.port, record.stamp))
                continue
            key = (result.port, result.frame)
            if key not in must and key not in may and result.frame >= 0:
                self.fail("%s holds port %d frame %d, which is outside the capture" % (where, *key))
            if key in found:
                self.fail("%s holds port %d frame %d a second time" % (where, *key))
            found.add(key)
            stored.add(id(result))
            if last_order.get(result.port, -1) >= result.order:
                self.fail("%s: port %d frame %d is out of release order" % (where, *key))
            last_order[result.port] = result.order
            self._compare(where, record, result, must.get(key), trigger=bool(triggered and index == trigger_index))
        if all(index in records for index in range(write_index)):
            missing = sorted(set(must) - found)
            if missing:
                self.fail("%d frames of the capture have no trace record, the first port %d frame %d"
                          % (len(missing), *missing[0]))
        self._account(status, stored, set(must) | may)

    def _account(self, status, stored, capture):
        """Every record released while the capture is armed is stored or
        counted in TRACE_DROPS. On each port the armed records are a suffix of
        the port's releases since the last core reset, which begins at or before
        the first record read back and not before the first frame that the
        model puts in the capture."""
        drops = status.get("TRACE_DROPS")
        if drops is None:
            self.fail("TRACE_DROPS was not read before the records, so the records cannot be accounted")
            return
        if status.get("TRACE_STATUS", 0) & hp.STATUS_WRAPPED:
            self.fail("the capture wrapped, so the records cannot be accounted")
            return
        first = self.seen.resets[-1][1] if self.seen.resets else 0
        surely = possibly = 0
        for port in range(hp.PORTS):
            lines = [result for result in self.seen.results[first:] if result.port == port]
            earliest = next((number for number, result in enumerate(lines)
                             if (result.port, result.frame) in capture), len(lines))
            latest = next((number for number, result in enumerate(lines) if id(result) in stored), len(lines))
            surely += len(lines) - latest
            possibly += len(lines) - min(earliest, latest)
        total = status["TRACE_WRITE_INDEX"] + drops
        if total < surely:
            self.fail("%d records were released while the trace was armed, %d stored and %d counted in "
                      "TRACE_DROPS, so %d were lost uncounted" % (surely, total - drops, drops, surely - total))
        elif total > possibly:
            self.fail("%d records stored and %d counted in TRACE_DROPS, more than the %d released while the "
                      "trace was armed" % (total - drops, drops, possibly))
        self.notes["accounted"] = total
        if drops:
            self.notes["dropped"] = drops

    def _mid_read(self, index, same, final):
        response = self._response(index)
        if response is None or response.status != hp.OK:
            return
        last_order = {}
        for offset, record in enumerate(response.records):
            position = response.command.first + offset
            where = "readback during capture, index %d" % position
            result = self.by_key.get((record.port, record.stamp))
            if result is None:
                self.fail("%s: no released result of port %d has stamp %d" % (where, record.port, record.stamp))
                continue
            if last_order.get(result.port, -1) >= result.order:
                self.fail("%s: port %d frame %d is out of release order" % (where, result.port, result.frame))
            last_order[result.port] = result.order
            self._compare(where, record, result)
            if same and position in final and final[position] != record:
                self.fail("%s differs from the same index read at the end" % where)

    # reads cut or zero-filled by a reset, readback rates

    def _released_records(self, where, records, first):
        """Records that must each stand for a released result, in release
        order on every port."""
        last_order = {}
        for offset, record in enumerate(records):
            place = "%s, index %d" % (where, first + offset)
            result = self.by_key.get((record.port, record.stamp))
            if result is None:
                self.fail("%s: no released result of port %d has stamp %d" % (place, record.port, record.stamp))
                continue
            if last_order.get(result.port, -1) >= result.order:
                self.fail("%s: port %d frame %d is out of release order" % (place, result.port, result.frame))
            last_order[result.port] = result.order
            self._compare(place, record, result)

    def check_cut_reads(self):
        """A trace read cut by a usb reset: the records it sent whole are
        right, and the first command read after the reset is answered."""
        for index, raw in self.cut.items():
            command = self.sent[index].command
            where = "trace read %d cut by the usb reset" % index
            if len(raw) >= 2 and raw[:2] != bytes([0x83, hp.OK]):
                self.fail("%s: response starts %s" % (where, raw[:2].hex()))
                continue
            whole = max(0, (len(raw) - 2) // hp.RECORD_BYTES)
            records = [hp.TraceRecord.from_bytes(raw[2 + hp.RECORD_BYTES * i:2 + hp.RECORD_BYTES * (i + 1)])
                       for i in range(whole)]
            self._released_records(where, records, command.first)
            self._first_read(self.cut_edges[index], index)
            self.notes["cut after bytes"] = len(raw)

    def check_zero_filled(self):
        """A trace read met by a fast reset: the records sent before the
        first zero one are right, and every record from it on is zero."""
        for fields in self.expect.get("E", []):
            index, low, high = (int(value) for value in fields[:3])
            response = self._response(index)
            if response is None or response.status != hp.OK:
                continue
            where = "trace read %d with the fast reset" % index
            zero = bytes(hp.RECORD_BYTES)
            sent = [record for record in response.records if record.to_bytes() != zero]
            if any(record.to_bytes() == zero for record in response.records[:len(sent)]):
                first_zero = next(number for number, record in enumerate(response.records)
                                  if record.to_bytes() == zero)
                self.fail("%s: record %d is zero, but a record after it is not" % (where, first_zero))
                continue
            if not low <= len(sent) <= high:
                self.fail("%s: %d records before the zero ones, expected %d to %d" % (where, len(sent), low, high))
            self._released_records(where, sent, response.command.first)
            self.notes["records before the zeros"] = len(sent)

    def check_dumps(self):
        """Every record that a live dump printed is decoded and stands for a
        released result, and the dump covers its range in order."""
        if not os.path.exists(os.path.join(self.folder, "live.stim")):
            return
        try:
            commands, _ = live.read_log(self.folder)
            dumps, _ = live.read_dumps(self.folder)
        except (live.LiveError, OSError, ValueError) as error:
            self.fail("live session: %s" % error)
            return
        for index, (first, count) in sorted(dumps.items()):
            where = "live dump %d" % index
            if index >= len(commands):
                self.fail("%s never ran" % where)
                continue
            found, _ = live.dump_lines(commands[index]["out"])
            wanted = [(first + offset) % hp.MEMORY_RECORDS for offset in range(count)]
            if [entry[0] for entry in found] != wanted:
                self.fail("%s printed %d record lines, not indices %d to %d in order" % (where, len(found), wanted[0],
                                                                                        wanted[-1]))
                continue
            lost = [entry for entry in found if entry[1] is None]
            if lost:
                self.fail("%s marked %d records lost, the first index %d (%s)" % (where, len(lost), lost[0][0],
                                                                                  lost[0][2]))
                continue
            self._released_records(where, [entry[1] for entry in found], first)
            self.notes["dumped"] = self.notes.get("dumped", 0) + count

    def check_validity_dumps(self):
        """Each live dump of an exact capture: the validity registers it read
        before and after its trace reads, the line it printed for every
        record, every record that the memory holds as it arrived, and the
        zero records of a response that a forced fast reset met."""
        if not os.path.exists(os.path.join(self.folder, "live.stim")):
            return
        try:
            expected = live.read_validity(self.folder)
            if not expected:
                return
            commands, _ = live.read_log(self.folder)
            accesses = live.transcript(self.seen.live_read, self.seen.live_written)
        except (live.LiveError, OSError, ValueError) as error:
            self.fail("live session: %s" % error)
            return
        for index, entry in sorted(expected.items()):
            if index >= len(commands):
                self.fail("live command %d never ran" % index)
                continue
            command = commands[index]
            mine = [access for access in accesses if command["begin"] <= access.read_ns <= command["end"]]
            if entry["V"]:
                self._dump_registers(index, mine, entry["V"])
            if entry["R"]:
                self._dump_lines(index, command, mine, entry)

    def _dump_registers(self, index, accesses, wanted):
        reads = [access.command.opcode for access in accesses]
        if hp.TRACE_READ not in reads:
            self.fail("live dump %d made no trace read" % index)
            return
        first = reads.index(hp.TRACE_READ)
        last = len(reads) - 1 - reads[::-1].index(hp.TRACE_READ)
        for name, part in (("before", accesses[:first]), ("after", accesses[last + 1:])):
            values = {}
            for access in part:
                if access.command.opcode == hp.READ:
                    values[hp.name_of(access.command.address)] = access.response.data
            if not all(register in values for register in ("TRACE_VALID", "TRACE_STATUS", "TRACE_WRITE_INDEX")):
                self.fail("live dump %d did not read TRACE_VALID, TRACE_STATUS and TRACE_WRITE_INDEX %s its trace "
                          "reads" % (index, name))
                continue
            seen = (values["TRACE_VALID"], values["TRACE_STATUS"] >> 4 & 1, values["TRACE_WRITE_INDEX"])
            if seen != wanted[name]:
                self.fail("live dump %d read valid %d, memory reset %d, write index %d %s its trace reads, expected "
                          "%d, %d, %d" % (index, *seen, name, *wanted[name]))

    def _dump_lines(self, index, command, accesses, entry):
        where = "live dump %d" % index
        reads = [access.response for access in accesses if access.command.opcode == hp.TRACE_READ]
        arrived, zero_from = {}, {}
        for number, response in enumerate(reads):
            records = response.records if response.status == hp.OK else []
            zeros = [offset for offset, record in enumerate(records) if record.to_int() == 0]
            for offset, record in enumerate(records):
                if not zeros or offset < zeros[0]:
                    arrived[(response.command.first + offset) % hp.MEMORY_RECORDS] = record
            zero_from[number] = (zeros, len(records))
        for number, low, high in entry["Z"]:
            zeros, size = zero_from.get(number, ([], 0))
            if not zeros:
                self.fail("%s: trace read %d has no zero record after the forced fast reset" % (where, number))
            elif zeros != list(range(zeros[0], size)):
                self.fail("%s: trace read %d has a record after its first zero one at %d" % (where, number, zeros[0]))
            elif not low <= zeros[0] <= high:
                self.fail("%s: trace read %d turns to zeros at record %d, expected %d to %d"
                          % (where, number, zeros[0], low, high))
            else:
                self.notes["zero from"] = zeros[0]

        found, _ = live.dump_lines(command["out"])
        wanted = entry["R"]
        if [line[0] for line in found] != [line[0] for line in wanted]:
            self.fail("%s printed %d record lines, not the indices %d to %d in order"
                      % (where, len(found), wanted[0][0], wanted[-1][0]))
            return
        mismatched = [(position, record, reason, printed) for (position, record, reason), (_, printed)
                      in zip(found, wanted) if (reason or "decoded") != printed]
        if mismatched:
            position, _, reason, printed = mismatched[0]
            self.fail("%s printed %d records other than the model, the first index %d as %s, expected %s"
                      % (where, len(mismatched), position, reason or "decoded", printed))
        for position, record, reason in found:
            held = entry["H"].get(position)
            if reason is None and held is None:
                self.fail("%s decoded index %d, which holds no record of the capture" % (where, position))
            if reason is None and arrived.get(position) != record:
                self.fail("%s printed index %d as %016x, which is not the record read" % (where, position,
                                                                                      record.to_int()))
        for position, (port, frame, cls, low, high, flags) in sorted(entry["H"].items()):
            record = arrived.get(position)
            if record is None:
                continue
            result = self.by_key.get((record.port, record.stamp))
            if result is None or (result.port, result.frame) != (port, frame):
                self.fail("%s: index %d holds %s, expected port %d frame %d" % (
                    where, position, "no released result" if result is None else
                    "port %d frame %d" % (result.port, result.frame), port, frame))
                continue
            self._compare("%s, index %d" % (where, position), record, result, (cls, low, high, flags),
                          trigger=bool(flags & 0x80))
        self.notes["dump lines"] = self.notes.get("dump lines", 0) + len(found)

    def check_rates(self):
        """Trace reads whose whole response is timed from the chip's take of
        its first byte to the take of its last, in usb cycles."""
        self.rates = []
        timed = []
        for fields in self.expect.get("T", []):
            index, limit = int(fields[0]), int(fields[1])
            response = self._response(index)
            if response is None:
                continue
            offset = self.offsets[index]
            first = self.seen.written[offset][0]
            last = self.seen.written[offset + len(response.raw) - 1][0]
            cycles = round((last - first) * USB_MHZ / 1000)
            rate = len(response.raw) * USB_MHZ / max(cycles, 1)
            timed.append((index, len(response.raw), cycles, first, last))
            self.rates.append("command %d: %d bytes in %d usb cycles, %.1f MB/s" % (index, len(response.raw),
                                                                                    cycles, rate))
            if limit and cycles > limit:
                self.fail("command %d (%s): %d bytes took %d usb cycles from the first take to the last, more "
                          "than %d" % (index, response.command.describe(), len(response.raw), cycles, limit))
        # many reads in a row are reported together, with the time from the first take of the first to the
        # last take of the last
        if len(timed) > 4:
            total = sum(size for _, size, _, _, _ in timed)
            span_ns = timed[-1][4] - timed[0][3]
            self.rates = ["%d reads of %d bytes in all, each within %d usb cycles, %.3f ms from the first take to "
                          "the last, %.1f MB/s" % (len(timed), total, max(cycles for _, _, cycles, _, _ in timed),
                                                   span_ns / 1e6, total * 1000 / max(span_ns, 1))]

    # live host and garbled frames

    def check_live(self):
        self.cleared = set()
        if not os.path.exists(os.path.join(self.folder, "live.stim")):
            if self.seen.live_read or self.seen.live_written:
                self.fail("host.log has live bytes, but the case has no live.stim")
            return
        session = live.SessionCheck(self.folder, self.seen.live_read, self.seen.live_written, self.fail)
        session.run()
        self.cleared = session.cleared
        self.notes.update(session.notes)

    def check_garbled(self):
        """A garbled frame's result is the walk of the bytes that reached the
        lane, the first 256 of which the scoreboard wrote."""
        for values, data in self.seen.garbled:
            port, frame, fields, delivered = values[0], values[1], tuple(values[2:15]), values[15]
            if len(data) != min(delivered, 256):
                self.fail("garbled frame of port %d frame %d: %d bytes written for %d delivered"
                          % (port, frame, len(data), delivered))
                continue
            want = walk.parse(data).fields()
            got = fields[:6] + (fields[6] & 0xFF,) + fields[7:8] + (fields[8] & 0xFF,) + fields[9:10] + \
                (fields[10] & 0xFF,) + fields[11:12] + (fields[12] & 0xFF,)
            if got != want:
                names = ("class", "flags", "header_last", "vlan_count", "tunnel", "outer_l3 kind", "outer_l3 offset",
                         "outer_l4 kind", "outer_l4 offset", "inner_l3 kind", "inner_l3 offset", "inner_l4 kind",
                         "inner_l4 offset")
                wrong = next(number for number in range(len(want)) if got[number] != want[number])
                self.fail("garbled frame of port %d frame %d: %s is %d, the received bytes give %d"
                          % (port, frame, names[wrong], got[wrong], want[wrong]))
        if self.seen.garbled:
            self.notes["garbled"] = len(self.seen.garbled)

    def check_outcomes(self):
        """Each outcome of a garbled RX_CTL that the case asks for is seen at
        least once on its port."""
        lines = self.expect.get("B", [])
        if not lines:
            return
        expected = {}
        for _, fields in _lines(os.path.join(self.folder, "expect.txt")):
            if fields[0] == "R":
                expected[(int(fields[1]), int(fields[2]))] = (int(fields[16]), int(fields[18]))
        for fields in lines:
            port, outcome = int(fields[0]), fields[1]
            results = [(result, expected.get((result.port, result.frame))) for result in self.seen.results
                       if result.port == port]
            if outcome == "ended_early":
                count = sum(1 for result, want in results if want and result.length < want[0]
                            and result.end_flags & 0x8 and not result.end_flags & 0x1)
            elif outcome == "rx_error":
                count = sum(1 for result, want in results if want and result.end_flags & 0x4 and not want[1])
            elif outcome == "lost_start":
                count = (self.seen.mac.get(port) or [0] * 11)[9]
            else:
                self.fail("host.expect asks for an unknown outcome %r" % outcome)
                continue
            if count == 0:
                self.fail("port %d: no frame shows the outcome %s" % (port, outcome))
            self.notes[outcome.replace("_", " ")] = count

    # testbench reports

    def check_first_cycle(self):
        """One U, F or S line for each reset that host.expect names, between
        the device's reads of the command that ends or asks for the reset and
        of the stream's last command."""
        read_times = self._read_times()
        names = {"U": "core", "F": "fast", "S": "usb"}
        for fields in self.expect.get("F", []):
            kind, begin, last = fields[0], int(fields[1]), int(fields[2])
            if begin not in read_times or last not in read_times:
                self.fail("the device never read command %d or %d, so the %s reset cannot be placed"
                          % (begin, last, names[kind]))
                continue
            low, high = read_times[begin][1], read_times[last][1]
            lines = [values for values in self.seen.first_cycle.get(kind, []) if low <= values[0] <= high]
            if len(lines) != 1:
                self.fail("results.log has %d %s lines for the %s reset of command %d, expected one"
                          % (len(lines), kind, names[kind], begin))
                continue
            if kind == "S":
                self._first_read(lines[0], begin)
            else:
                self._first_request(kind, lines[0], begin, last, read_times)

    def _read_times(self):
        """Times at which the device read the first and the last byte of each
        command."""
        times, offset = {}, 0
        for sent in self.sent:
            size = len(sent.command.encode())
            if offset + size > len(self.seen.read):
                break
            times[sent.index] = (self.seen.read[offset][0], self.seen.read[offset + size - 1][0])
            offset += size
        return times

    def _first_request(self, kind, line, begin, last, read_times):
        """The request of the line belongs to the first command after the
        reset that the bridge forwarded, which answers OK after BUSY."""
        release_ns, request_ns, cycle = line
        first = next((index for index in range(begin + 1, last + 1)
                      if isinstance(self.responses.get(index), hp.Response)
                      and self.responses[index].status == hp.OK), None)
        if first is None:
            self.fail("no command after command %d answered OK, so no request followed the reset" % begin)
            return
        answered = self._answer_end(first)
        if not read_times[first][1] <= request_ns <= answered:
            self.fail("%s line: the request at %d ns is not that of command %d, read at %d ns and answered by "
                      "%d ns" % (kind, request_ns, first, read_times[first][1], answered))
        if cycle < 1 or request_ns < release_ns:
            self.fail("%s line: request in cycle %d at %d ns, release at %d ns" % (kind, cycle, request_ns, release_ns))
        self.distances.append("%s %d ns %d cycles" % (kind, request_ns - release_ns, cycle))

    def _answer_end(self, index):
        offset = self.offsets[index] + len(self.responses[index].raw) - 1
        return self.seen.written[offset][0]

    def _first_read(self, line, begin):
        """The bytes of the read that the bridge started at the first usb_clk
        edge form one command, and the next bytes the device sends answer it."""
        edge_ns, count = line
        position = next((number for number, (time_ns, _) in enumerate(self.seen.read) if time_ns >= edge_ns),
                        len(self.seen.read))
        data = bytes(byte for _, byte in self.seen.read[position:position + count])
        try:
            commands, rest = hp.decode_commands(data)
        except ValueError:
            commands, rest = [], data
        if len(data) != count or len(commands) != 1 or rest:
            self.fail("S line: the %d bytes read from %d ns (%s) are not one whole command"
                      % (count, edge_ns, data.hex()))
            return
        command = commands[0]
        last_read = self.seen.read[position + count - 1][0]
        answer = bytes(byte for time_ns, byte in self.seen.written if time_ns >= last_read)
        size = hp.response_length(command, answer[:2]) if len(answer) >= 2 else 2
        raw = answer[:size]
        response = hp.parse_response(command, raw) if len(raw) == size else None
        expected = hp.expected_opcode(command)
        if expected is None:
            good = len(raw) == 2 and raw[1] == hp.BAD_OPCODE
        else:
            good = response is not None and raw[0] == expected
            good = good and (response.byte == command.byte if command.opcode == hp.ECHO else response.status == hp.OK)
        if not good:
            self.fail("S line: %s read at the first edge after the usb reset was answered %s"
                      % (command.describe(), raw.hex()))
            return
        self.distances.append("S first edge %d bytes" % count)

    def check_losses(self):
        """Every frame of a port that an overload may cut short is either
        released or counted as an admission drop or a runt."""
        lines = self.expect.get("W", [])
        lost = 0
        for fields in lines:
            port, sent = int(fields[0]), int(fields[1])
            mac = self.seen.mac.get(port)
            if mac is None:
                self.fail("results.log has no M line for port %d" % port)
                continue
            released = sum(1 for result in self.seen.results if result.port == port)
            drops, runts, disabled = mac[5], mac[6], mac[10]
            lost += drops
            if released + drops + runts + disabled != sent:
                self.fail("port %d: %d results, %d admission drops, %d runts and %d drops while disabled for %d "
                          "frames sent" % (port, released, drops, runts, disabled, sent))
        if lines:
            self.notes["admission drops"] = lost

    def check_summary(self):
        for fields in self.expect.get("G", []):
            name, low, high = fields[0], float(fields[1]), float(fields[2])
            value = self.seen.summary.get(name)
            if value is None:
                self.fail("host.log has no P %s line" % name)
            elif not low <= value <= high:
                self.fail("P %s is %g, expected %g to %g" % (name, value, low, high))

    def verdict(self):
        if self.errors:
            head = "FAIL host %s: %d mismatches" % (self.name, len(self.errors))
            lines = ["  %s" % text for text in self.errors[:SHOWN]]
            if len(self.errors) > SHOWN:
                lines.append("  ... %d more" % (len(self.errors) - SHOWN))
            return "\n".join(lines + [head])
        parts = ["%s %d" % (name, value) for name, value in self.notes.items()]
        summary = ["P %s %s" % (name, ("%.4f" % value) if value % 1 else "%d" % value)
                   for name, value in sorted(self.seen.summary.items())]
        if self.distances:
            parts.append("first access " + ", ".join(self.distances))
        for rate in getattr(self, "rates", []):
            parts.append("readback " + rate)
        summary_of = self.seen.summary
        if summary_of.get("txe_runs"):
            parts.append("refusal runs %d ending 1, 2, 3 and 4+ edges after their last write %s" % (
                summary_of["txe_runs"], "/".join("%d" % summary_of.get(name, 0) for name in
                                                 ("txe_phase_1", "txe_phase_2", "txe_phase_3", "txe_phase_4_or_more"))))
        if summary_of.get("txe_glitches"):
            parts.append("refusals in the live session %d" % summary_of["txe_glitches"])
        return "\n".join(summary + ["PASS host %s: %s" % (self.name, ", ".join(parts))])


def check(folder):
    checker = Checker(folder)
    good = checker.run()
    return good, checker.verdict()


def lose_last_record(folder):
    """Changes the logs of a passing run as a device would leave them that
    lost the last record of its capture without counting it: the write index
    reads one lower and the drop count is unchanged. host.expect lets the
    frame be absent, so only the record accounting can find the loss.
    Returns the mismatch that the checker must print, or None."""
    checker = Checker(folder)
    if not checker.run():
        return None
    reads = [sent.index for sent in checker.sent if sent.phase == "E" and sent.command.opcode == hp.READ
             and hp.name_of(sent.command.address) == "TRACE_WRITE_INDEX"]
    if not reads or checker.responses[reads[0]].data == 0:
        return None
    index = reads[0]
    value = checker.responses[index].data - 1
    records = {}
    for fields in checker.expect.get("R", []):
        response = checker.responses[int(fields[0])]
        if fields[1] == "end":
            for offset, record in enumerate(response.records):
                records[response.command.first + offset] = record
    result = checker.by_key.get((records[value].port, records[value].stamp)) if value in records else None
    if result is None:
        return None

    # the record never stored is not counted in TRACE_VALID either
    lines = open(os.path.join(folder, "host.log")).read().splitlines()
    sent = [number for number, line in enumerate(lines) if line.startswith("D ")]
    valid = [entry.index for entry in checker.sent if entry.phase == "E" and entry.command.opcode == hp.READ
             and hp.name_of(entry.command.address) == "TRACE_VALID"]
    for changed in [index] + valid[:1]:
        start = checker.offsets[changed] + 2
        for offset, byte in enumerate(value.to_bytes(4, "big")):
            fields = lines[sent[start + offset]].split()
            lines[sent[start + offset]] = "D %s %02x" % (fields[1], byte)
    with open(os.path.join(folder, "host.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = open(os.path.join(folder, "host.expect")).read().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "V" and int(fields[1]) == index:
            lines[number] = "V %d %d %s" % (index, min(int(fields[2]), value), fields[3])
        elif fields[0] == "K" and (int(fields[1]), int(fields[2])) == (result.port, result.frame):
            lines[number] = "O %d %d" % (result.port, result.frame)
    with open(os.path.join(folder, "host.expect"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "so 1 were lost uncounted"
