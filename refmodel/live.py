import os
import shlex
from dataclasses import dataclass

from parser_host import eyescan
from parser_host import protocol as hp
from parser_host.__main__ import NO_CLEAN_STEP, parse_arguments

START_COUNT = hp.RX_DELAY_RESET & 0x7F
NO_LINK = "none"
DEFAULT_EYE = (55, 70)
OUTCOMES = ("ended_early", "rx_error", "lost_start")
STATUS_BITS = ("armed", "triggered", "stopped", "wrapped", "memory-reset")
REFUSAL_SETTINGS = ("txe_stall", "txe_runs", "txe_glitch")

# a reset forced at the first byte of record k is seen by the bridge while it still sends that record or the next
ZERO_SLACK = 2


class LiveError(Exception):
    pass


@dataclass
class Command:
    text: str
    arguments: list
    exit: int
    lines: list
    start_ns: int = 0
    moves: list = None
    dump: tuple = None
    errors: list = None
    reset: tuple = None


def eyes(case):
    """Eye of each port named in the case, as (low, high), or None for a
    port whose receive clock is stopped during the session."""
    found = {}
    for entry in case.settings.get("eye", []):
        port = entry.get("port")
        if port not in range(hp.PORTS) or port in found:
            raise LiveError("eye entries need one port each, 0 to 7")
        if entry.get("link", True) is False:
            found[port] = None
            continue
        if not set(entry.get("outcomes", [])) <= set(OUTCOMES):
            raise LiveError("eye of port %d: outcomes must be among %s" % (port, ", ".join(OUTCOMES)))
        low, high = entry.get("low"), entry.get("high")
        if not (isinstance(low, int) and isinstance(high, int) and 0 <= low <= high < hp.TAPS):
            raise LiveError("eye of port %d needs 0 <= low <= high <= 127" % port)
        found[port] = (low, high)
    return found


def program(case):
    """The live commands with the exit status and output lines that the
    eye of each port predicts."""
    known = eyes(case)
    counts = {}
    commands = []
    for entry in case.settings.get("live", []):
        text = entry.get("command", "")
        words = shlex.split(text)
        if not words or words[0] not in ("rx-delay", "eye-scan", "read", "stats", "dump", "status"):
            raise LiveError("live command %r is not rx-delay, eye-scan, read, stats, dump or status" % text)
        try:
            _, parsed = parse_arguments(words)
        except SystemExit:
            raise LiveError("live command %r does not parse" % text) from None
        lines = []
        moves = []
        code = 0
        port = getattr(parsed, "port", None)
        if words[0] in ("rx-delay", "eye-scan") and port not in known:
            raise LiveError("live command %r moves port %s, which has no eye entry" % (text, port))
        if words[0] == "rx-delay":
            if parsed.count is not None:
                counts[port] = parsed.count
                moves.append(parsed.count)
            count = counts.get(port, START_COUNT)
            lines.append("RX_DELAY[%d] count %d target %d idle" % (port, count, count))
        elif words[0] == "eye-scan":
            steps = [eyescan.Step(count, 0, 0, 0, 0, 0) for count in
                     eyescan.counts_of(parsed.first, parsed.last, parsed.step)]
            eye = known[port]
            for step in steps:
                step.clean = eye is not None and eye[0] <= step.count <= eye[1]
            run = eyescan.widest_run(steps)
            centre = eyescan.centre_of(run)
            start = counts.get(port, START_COUNT)
            moves += [step.count for step in steps]
            moves.append(centre if centre is not None and parsed.write else start)
            if centre is None:
                code = NO_CLEAN_STEP
                lines.append("port %d: no clean step" % port)
            else:
                lines.append("port %d: clean run %d to %d (%d steps), centre %d" % (
                    port, run[0].count, run[-1].count, len(run), centre))
            if centre is not None and parsed.write:
                counts[port] = centre
                lines.append("port %d: count %d written" % (port, centre))
            else:
                lines.append("port %d: count %d restored" % (port, start))
        dump, errors = None, []
        if words[0] == "dump":
            dump = (parsed.first, parsed.count)
            # the tool rereads a range paced when ORDER_ERRORS moved during its streamed read
            if entry.get("order_errors", False):
                last = (parsed.first + parsed.count - 1) % hp.MEMORY_RECORDS
                errors.append("range %d to %d read again paced" % (parsed.first, last))
        reset = forced_reset(entry, words, dump)
        commands.append(Command(text, words, code, lines, int(entry.get("at_ns", 0)), moves, dump, errors, reset))
    return commands


def forced_reset(entry, words, dump):
    """(domain, trace read, byte, ns) of a fast reset forced in the response
    of a dump's trace read, at the first byte of record ``record``."""
    if "fast_reset" not in entry:
        return None
    table = entry["fast_reset"]
    record, length_ns = table.get("record"), table.get("duration_ns", 2_000)
    if words[0] != "dump" or not entry.get("at_ns"):
        raise LiveError("fast_reset needs a dump command with at_ns")
    first, count = dump
    if count > hp.MAX_TRACE_COUNT or first + count > hp.MEMORY_RECORDS:
        raise LiveError("fast_reset needs a dump of a single trace read")
    if not isinstance(record, int) or not 0 <= record <= count - 1 - ZERO_SLACK:
        raise LiveError("fast_reset record must leave %d records of the dump after it" % ZERO_SLACK)
    return ("fast", 0, 2 + hp.RECORD_BYTES * record + 1, int(length_ns))


def fast_reset_times(case):
    """Earliest start of each live dump that a fast reset meets."""
    return [int(entry["at_ns"]) for entry in case.settings.get("live", []) if "fast_reset" in entry]


def status_lines(case, state):
    version = hp.BY_NAME["VERSION"].reset
    bits = [name for bit, name in enumerate(STATUS_BITS) if state.status >> bit & 1]
    lines = ["version 0x%08x release %s" % (version, hp.release_of(version)),
             "status %s" % (" ".join(bits) or "idle")]
    for name, value in (("write_index", state.write_index), ("trigger_index", state.trigger_index),
                        ("drops", state.drops), ("depth", state.depth), ("valid", state.valid)):
        lines.append("%s %d" % (name, value))
    if not any(name in case.settings for name in REFUSAL_SETTINGS):
        lines.append("order_errors 0")
    return lines


def validity(case, commands):
    """Lines that the status and dump commands must print, from the capture
    that the model places exactly, followed through the fast resets that
    the session forces: for a dump, the validity registers it reads before
    and after its trace reads, the line of each record, the records that the
    memory holds, and where a forced reset turns the response to zeros."""
    from .host import expected_fields

    state = case.capture
    found = {}
    for index, command in enumerate(commands):
        lines = found.setdefault(index, [])
        if command.arguments[0] == "status":
            lines += [("P", line) for line in status_lines(case, state)]
        if not command.dump:
            continue
        first, count = command.dump
        after = state.fast_reset() if command.reset else state
        reads = [(name, capture.valid, int(bool(capture.status & hp.STATUS_MEMORY_RESET)), capture.write_index)
                 for name, capture in (("before", state), ("after", after))]
        lines += [("V", "%s %d %d %d" % read) for read in reads]
        changed = reads[0][1:] != reads[1][1:]
        decoded = 0
        for offset in range(count):
            position = (first + offset) % hp.MEMORY_RECORDS
            if changed:
                printed = "changed"
            elif not state.valid_index(position):
                printed = "invalid"
            else:
                printed = "decoded"
                decoded += 1
            lines.append(("R", "%d %s" % (position, printed)))
            if position in state.memory:
                frame, trigger = state.memory[position]
                cls, low, high, flags = expected_fields(frame)
                lines.append(("H", "%d %d %d %d %d %d %d" % (position, frame.port, frame.id, cls, low, high,
                                                             flags | (0x80 if trigger else 0))))
        if command.reset:
            record = (command.reset[2] - 3) // hp.RECORD_BYTES
            lines.append(("Z", "%d %d %d" % (command.reset[1], record + 1, record + ZERO_SLACK)))
        lines.append(("P", "records %d decoded %d lost %d" % (count, decoded, count - decoded)))
        state = after
    return found


def moving_ports(case):
    """Ports whose receive delay the live host or a planned write moves."""
    ports = {int(command.arguments[1]) for command in program(case) if command.arguments[0] in ("rx-delay", "eye-scan")}
    ports |= {entry["port"] for entry in case.settings.get("host", []) if entry.get("script") == "rx_delay"}
    return sorted(ports)


def crossings(case):
    """Times that each moving port's count passes an edge of its eye, from
    the start count through every count that a command or a planned write
    moves it to."""
    known = eyes(case)
    paths = {}
    for command in program(case):
        if command.moves:
            paths.setdefault(int(command.arguments[1]), []).extend(command.moves)
    planned = sorted((entry.get("at_ns", 0), entry["port"], entry["target"]) for entry in case.settings.get("host", [])
                     if entry.get("script") == "rx_delay")
    if {port for _, port, _ in planned} & set(paths):
        raise LiveError("a port is moved by both live commands and planned writes, so its moves have no order")
    for _, port, target in planned:
        paths.setdefault(port, []).append(target)

    found = {}
    for port, path in paths.items():
        eye = known.get(port, DEFAULT_EYE)
        found[port] = 0
        if eye is None:
            continue
        inside = [eye[0] <= tap <= eye[1] for tap in range(hp.TAPS)]
        previous = START_COUNT
        for target in path:
            low, high = sorted((previous, target))
            found[port] += sum(1 for tap in range(low, high) if inside[tap] != inside[tap + 1])
            previous = target
    return found


def write(case, folder):
    commands = program(case)
    for name in ("live.stim", "live.expect"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
    if not commands:
        return
    with open(os.path.join(folder, "live.stim"), "w") as handle:
        for command in commands:
            if command.reset:
                handle.write("reset %s %d %d %d\n" % command.reset)
            handle.write("%d %d %s\n" % (command.exit, command.start_ns,
                                          " ".join(shlex.quote(word) for word in command.arguments)))
    known = eyes(case)
    exact = validity(case, commands) if case.capture else {}
    if not exact and any(command.arguments[0] == "status" or command.reset for command in commands):
        raise LiveError("status and a forced reset need a capture that the model places exactly")
    with open(os.path.join(folder, "live.expect"), "w") as handle:
        for index, command in enumerate(commands):
            for line in command.lines:
                handle.write("O %d %s\n" % (index, line))
            for kind, line in exact.get(index, []):
                handle.write("%s %d %s\n" % (kind, index, line))
            if command.dump and not exact:
                handle.write("D %d %d %d\n" % (index, *command.dump))
            for line in command.errors:
                handle.write("W %d %s\n" % (index, line))
        for port, eye in sorted(known.items()):
            handle.write("E %d %s\n" % (port, NO_LINK if eye is None else "%d %d" % eye))
        for frame in case.frames:
            if frame.port in known:
                handle.write("F %d %d %d %d %d\n" % (frame.port, frame.id, round(frame.start_ns), round(frame.end_ns),
                                                     int(frame.status.events() == ["frame_ok"])))


# the check of a simulated session

SLACK_NS = 2_000


@dataclass
class Access:
    command: hp.Command
    response: hp.Response
    read_ns: int


def transcript(read, written):
    """Commands the device read in the session, each with its response and
    the time the device read its last byte."""
    data = bytes(byte for _, byte in read)
    commands, rest = hp.decode_commands(data)
    if rest or any(command.opcode not in hp.OPCODES for command in commands):
        raise LiveError("the live bytes read hold a bad opcode")
    answers = bytes(byte for _, byte in written)
    accesses, offset, position = [], 0, 0
    for command in commands:
        position += len(command.encode())
        size = hp.response_length(command, answers[offset:offset + 2])
        raw = answers[offset:offset + size] if size else b""
        if size is None or len(raw) < size:
            raise LiveError("no whole response to live %s" % command.describe())
        if raw[0] != hp.expected_opcode(command):
            raise LiveError("live %s answered 0x%02x" % (command.describe(), raw[0]))
        accesses.append(Access(command, hp.parse_response(command, raw), read[position - 1][0]))
        offset += size
    if offset != len(answers):
        raise LiveError("%d live bytes after the last response" % (len(answers) - offset))
    return accesses


def read_log(folder):
    """Commands of live.log as dictionaries, and the session's end time."""
    commands, end = [], None
    with open(os.path.join(folder, "live.log")) as handle:
        for line in handle:
            kind, _, text = line.rstrip("\n").partition(" ")
            if kind == "$":
                commands.append(dict(text=text, out=[], errors=[], code=None))
            elif kind in (">", "!") and commands:
                commands[-1]["out" if kind == ">" else "errors"].append(text)
            elif kind == "@" and commands:
                commands[-1]["begin"], commands[-1]["end"] = (int(value) for value in text.split())
            elif kind == "=" and commands:
                commands[-1]["code"], commands[-1]["expected"] = (int(value) for value in text.split())
            elif kind == "end":
                end = int(text)
            elif kind == "error":
                raise LiveError(text)
            else:
                raise LiveError("live.log line %r cannot be parsed" % line.strip())
    if end is None:
        raise LiveError("live.log has no end line")
    return commands, end


def read_expect(folder):
    outputs, eyes_found, frames = {}, {}, {}
    with open(os.path.join(folder, "live.expect")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("O", "P"):
                outputs.setdefault(int(fields[1]), []).append((line.split(None, 2)[2].rstrip("\n"), fields[0] == "P"))
            elif fields[0] == "E":
                eyes_found[int(fields[1])] = None if fields[2] == NO_LINK else (int(fields[2]), int(fields[3]))
            elif fields[0] == "F":
                frames.setdefault(int(fields[1]), []).append(tuple(int(value) for value in fields[3:6]))
            elif fields[0] in ("D", "W", "V", "R", "H", "Z"):
                continue
            else:
                raise LiveError("live.expect line %r cannot be parsed" % line.strip())
    return outputs, eyes_found, frames


def read_validity(folder):
    """The validity lines of live.expect by command: the registers a dump
    reads before and after its trace reads (V), the line of each record (R),
    the records that the memory holds (H) and the trace reads that a forced
    reset turns to zeros (Z)."""
    found = {}
    with open(os.path.join(folder, "live.expect")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] not in ("V", "R", "H", "Z"):
                continue
            entry = found.setdefault(int(fields[1]), dict(V={}, R=[], H={}, Z=[]))
            if fields[0] == "V":
                entry["V"][fields[2]] = tuple(int(value) for value in fields[3:6])
            elif fields[0] == "R":
                entry["R"].append((int(fields[2]), fields[3]))
            elif fields[0] == "H":
                entry["H"][int(fields[2])] = tuple(int(value) for value in fields[3:9])
            else:
                entry["Z"].append(tuple(int(value) for value in fields[2:5]))
    return found


def read_dumps(folder):
    """The dump commands of live.expect, each with its first index and count,
    and the lines that commands must print on standard error."""
    dumps, errors = {}, {}
    with open(os.path.join(folder, "live.expect")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "D":
                dumps[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "W":
                errors.setdefault(int(fields[1]), []).append(line.split(None, 2)[2].rstrip("\n"))
    return dumps, errors


def dump_lines(lines):
    """(index, record or None, reason) of each record line that dump printed,
    and the lines that are not record lines."""
    found, other = [], []
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[1] == "lost":
            found.append((int(fields[0]), None, fields[2]))
        elif len(fields) >= 2 and fields[0].isdigit() and len(fields[1]) == 16:
            try:
                found.append((int(fields[0]), hp.TraceRecord.from_int(int(fields[1], 16)), None))
            except ValueError:
                other.append(line)
        else:
            other.append(line)
    return found, other


class SessionCheck:
    """The live commands' exit status and output, and every counter read in
    an eye scan against the frames that the port received meanwhile."""

    def __init__(self, folder, read, written, fail):
        self.folder = folder
        self.read = read
        self.written = written
        self.fail = fail
        self.cleared = set()
        self.notes = {}

    def run(self):
        try:
            commands, end = read_log(self.folder)
            outputs, self.eyes, self.frames = read_expect(self.folder)
            accesses = transcript(self.read, self.written)
        except (LiveError, OSError, ValueError) as error:
            self.fail("live session: %s" % error)
            return
        _, errors = read_dumps(self.folder)
        for index, command in enumerate(commands):
            self.check_command(index, command, outputs.get(index, []))
            for text in errors.get(index, []):
                if not any(text in line for line in command["errors"]):
                    self.fail("live command %d (%s) printed no error line with %r" % (index, command["text"], text))
        for access in accesses:
            if access.response.status != hp.OK:
                self.fail("live %s: status %s" % (access.command.describe(), hp.STATUS_NAMES.get(
                    access.response.status, access.response.status)))
        steps = self.steps(accesses)
        self.check_tables(commands, steps)
        for port, frames in self.frames.items():
            if self.eyes.get(port) is not None and frames and frames[-1][1] < end:
                self.fail("live session: port %d's traffic ends at %d ns, before the session at %d ns"
                          % (port, frames[-1][1], end))
        self.notes["live commands"] = len(commands)
        self.notes["scan steps"] = len(steps)

    def check_command(self, index, command, lines):
        if command["code"] != command["expected"]:
            self.fail("live command %d (%s) exited %s, expected %d: %s" % (
                index, command["text"], command["code"], command["expected"], " ".join(command["errors"])))
        printed = [" ".join(out.split()) for out in command["out"]]
        for line, whole in lines:
            wanted = " ".join(line.split())
            if not any(out == wanted if whole else out.startswith(wanted) for out in printed):
                self.fail("live command %d (%s) printed no line %r" % (index, command["text"], line))

    def steps(self, accesses):
        """(port, count, values, begin, end) of every eye scan step, from the
        counters cleared and read after an RX_DELAY write."""
        counts, cleared, found = {}, {}, []
        scanned = [index for _, index in eyescan.SCAN_COUNTERS]
        values = {}
        for access in accesses:
            command = access.command
            address = command.address
            if command.opcode == hp.WRITE and hp.RX_DELAY_BASE <= address < hp.RX_DELAY_BASE + hp.PORTS:
                counts[address - hp.RX_DELAY_BASE] = command.data & 0x7F
            stat = hp.stat_of(address) if command.opcode in (hp.READ, hp.WRITE) else None
            if stat is None or stat[1] not in scanned:
                continue
            port, counter = stat
            if command.opcode == hp.WRITE:
                cleared[stat] = access.read_ns
                self.cleared.add(stat)
                continue
            if stat not in cleared:
                self.fail("live read of %s without a clear before it" % hp.name_of(address))
                continue
            values[counter] = (access.response.data, cleared.pop(stat), access.read_ns)
            if counter == scanned[-1]:
                found.append((port, counts.get(port, START_COUNT), dict(values)))
                self.judge(port, counts.get(port, START_COUNT), values)
                values = {}
        return found

    def judge(self, port, count, values):
        if port not in self.eyes:
            self.fail("live scan of port %d, which has no eye" % port)
            return
        eye = self.eyes[port]
        inside = eye is not None and eye[0] <= count <= eye[1]
        frames = self.frames.get(port, [])
        for name, counter in eyescan.SCAN_COUNTERS:
            if counter not in values:
                self.fail("port %d count %d: %s not read" % (port, count, name))
                continue
            value, begin, end = values[counter]
            if name == "good" and inside:
                chosen = [frame for frame in frames if frame[2]]
            elif name == "lost_starts" and not inside:
                chosen = frames
            else:
                chosen = []
            low = sum(1 for start, stop, _ in chosen if begin + SLACK_NS <= start and stop <= end - SLACK_NS)
            high = sum(1 for start, stop, _ in chosen if stop >= begin - SLACK_NS and start <= end + SLACK_NS)
            if not low <= value <= high:
                self.fail("port %d count %d (%s eye): %s read %d, expected %d to %d from the frames of %d to %d ns"
                          % (port, count, "inside the" if inside else "outside the", name, value, low, high,
                             begin, end))

    def check_tables(self, commands, steps):
        """The table that each eye scan printed holds the values it read."""
        rows = []
        for command in commands:
            if command["text"].split()[:1] == ["eye-scan"]:
                rows += [line.split() for line in command["out"] if line.split()[:1] != ["count"]
                         and len(line.split()) == 7]
        read = [[str(count)] + [str(values[counter][0]) for _, counter in eyescan.SCAN_COUNTERS]
                for _, count, values in steps]
        if [row[:6] for row in rows] != read:
            self.fail("the eye scan tables hold %d rows that differ from the %d steps read" % (len(rows), len(read)))
