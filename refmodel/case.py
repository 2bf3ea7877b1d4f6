import itertools
import os
import random
import tomllib
from dataclasses import dataclass, field

from . import frames, host, kinds, live, mac, walk
from .codes import (
    CLASS_DEEP, COUNTERS, FCS_BYTES, FLAG_ABORT, FLAG_ECC_FATAL, FLAG_ECC_FIXED, FLAG_PTP_EVENT, FLAG_TRUNCATED,
    HOLD_BYTES, MAX_FRAME, TRACE_ABORT, TRACE_ECC_ERROR, TRACE_FCS_ERROR, TRACE_GIANT, TRACE_PTP_EVENT, TRACE_RX_ERROR,
    TRACE_TRUNCATED,
)

PORTS = 8
NOMINAL_BYTE_NS = 8.0
PREAMBLE_BYTES = 8
LINE_GAP = 12

# drop window terms, derived in the reference model manual
DRAIN_NS = 10_000
RESET_RECOVERY_NS = 10_000
MONITOR_WINDOW_NS = 65_536 * 20
CLOCK_RECOVERY_NS = 2 * MONITOR_WINDOW_NS + RESET_RECOVERY_NS
START_NS = 20_000
FIRST_EDGE_MARGIN_NS = 1_000
END_NS = 20_000
STALL_DRAIN_NS = 200_000
BUFFER_BYTES = 8192
ADMIT_BYTES = 2000

# UNIT_ENABLE bits that a case may clear
PORT_BITS = 0x00FF
FIFO_BIT = 0x0100
ENGINE_BITS = 0x1E00
REJOIN_BIT = 0x2000
TRACE_BIT = 0x4000
GATE_BITS = FIFO_BIT | ENGINE_BITS | REJOIN_BIT | TRACE_BIT
UNIT_BITS = 0x7FFF
LATENCY_LIMIT = 100
CORE_CYCLE_NS = 20

# a port write reaches the admission flop within HOST_CORE_NS, and the receive side follows within a handshake
# round trip (two rx_clk synchronizer flops, three echo flops, two core synchronizer flops and the admit flop,
# about 120 ns) and three more rx_clk cycles, so 400 ns bounds the rest of the stop or reopen
GATE_SYNC_NS = 400

DOMAINS = tuple("rx%d" % port for port in range(PORTS)) + ("core", "tx", "fast", "usb", "board")

SETTINGS = {"seed", "ci", "ports", "frames", "check_latency", "start_ns", "end_ns", "gap", "size",
            "small_share", "ppm", "align", "mix", "errors", "frame", "sweep", "event", "clock_stop",
            "pause_expected", "timeout_ns", "deep_share", "trace", "host", "write_efficiency", "txe_stall",
            "lockstep", "overload", "wall_s", "live", "eye", "txe_runs", "txe_glitch", "sdram_fill", "gate_steps",
            "usb_clkout_gaps", "plusargs"}
FRAME_SETTINGS = {"port", "kind", "size", "gap", "bad_fcs", "er_at", "stop_at", "stop_ns", "runt", "repeat", "position", "first_gap",
                  "first_edge", "reset_at", "reset_ns"}


# frames that never reach the MAC's counters: a port marked down
UNCOUNTED = ("down",)


class CaseError(Exception):
    pass


@dataclass
class Frame:
    id: int
    port: int
    kind: str
    data: bytes
    gap: int = LINE_GAP
    er_at: int = -1
    stop_at: int = -1
    stop_ns: int = 0
    reset_at: int = -1
    reset_ns: int = 0
    reset_write_ns: int = 0
    start_ns: float = 0.0
    end_ns: float = 0.0
    drop: int = 0
    trace_drop: int = 0
    reason: str = ""
    admission: bool = False
    status: mac.EndStatus = None
    result: walk.Result = None
    in_window: bool = False
    first_edge: bool = False
    garble: bool = False
    gate_lost: bool = False
    sfd_ns: float = 0.0


@dataclass
class Case:
    name: str
    settings: dict
    frames: list = field(default_factory=list)
    events: list = field(default_factory=list)
    ppm: list = field(default_factory=list)
    pause: list = field(default_factory=list)
    last_end_ns: float = 0.0
    timeout_ns: int = 0
    traffic_timeout_ns: int = 0
    stalls: list = field(default_factory=list)
    trace_gates: list = field(default_factory=list)
    host_events: list = field(default_factory=list)
    program: object = None
    status_reads: list = field(default_factory=list)
    lost_starts: dict = field(default_factory=dict)
    first_take: list = field(default_factory=list)
    port_gates: list = field(default_factory=list)
    capture: object = None

    def port_frames(self, port):
        return [frame for frame in self.frames if frame.port == port]


def load(path):
    with open(path, "rb") as handle:
        try:
            settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CaseError("%s: %s" % (path, error))
    unknown = set(settings) - SETTINGS
    if unknown:
        raise CaseError("%s: unknown settings %s" % (path, ", ".join(sorted(unknown))))
    for required in ("seed", "ports"):
        if required not in settings:
            raise CaseError("%s: missing %s" % (path, required))
    # tb/run_cases.py passes them to the simulator as they are
    plusargs = settings.get("plusargs", [])
    if not isinstance(plusargs, list) or not all(isinstance(arg, str) and arg.startswith("+") for arg in plusargs):
        raise CaseError("%s: plusargs must be a list of strings that begin with +" % path)
    name = os.path.splitext(os.path.basename(path))[0]
    return name, settings


# frame choice

def _size(rng, settings, layer):
    header = frames.header_length(layer)
    size = settings.get("size", [64, 1518])
    if size == "tight":
        return max(64, header + 4)
    if rng.random() < settings.get("small_share", 0.0):
        return max(64, header + 4)
    low, high = size
    return max(rng.randint(low, high), header + 4)


def _gap(rng, settings):
    gap = settings.get("gap", "line")
    if gap == "line":
        return LINE_GAP
    low, high = gap
    return rng.randint(low, high)


def _error_frame(rng, settings, layer, size):
    """Bytes, er_at and kind suffix for a random frame with the case's error rates."""
    errors = settings.get("errors", {})
    draw = rng.random()
    edges = itertools.accumulate(errors.get(name, 0.0) for name in ("runt", "giant", "bad_fcs", "rx_er"))
    runt_edge, giant_edge, fcs_edge, er_edge = edges
    if draw < runt_edge:
        return frames.runt_bytes(layer, rng.randint(8, 63)), -1, "runt"
    if draw < giant_edge:
        data = frames.frame_bytes(layer, rng.randint(MAX_FRAME + 1, MAX_FRAME + 100))
        return data, -1, "giant"
    data = frames.frame_bytes(layer, size)
    if draw < fcs_edge:
        return _break_fcs(data), -1, "bad_fcs"
    if draw < er_edge:
        return data, rng.randrange(0, len(data)), "rx_er"
    return data, -1, ""


def _break_fcs(data):
    return data[:-1] + bytes([data[-1] ^ 0x01])


def _explicit(rng, entry, settings):
    options = {key: value for key, value in entry.items() if key not in FRAME_SETTINGS}
    layer = kinds.build(entry["kind"], rng, options)
    if "runt" in entry:
        data = frames.runt_bytes(layer, entry["runt"])
    else:
        size = entry.get("size")
        if size is None:
            size = _size(rng, settings, layer)
        data = frames.frame_bytes(layer, size)
    if entry.get("bad_fcs", False):
        data = _break_fcs(data)
    return data, entry.get("er_at", -1)


def _mix(name, mix):
    """Weights and kind options of the mix, where an entry is a weight or a table
    with weight and options of its kind."""
    unknown = set(mix) - set(kinds.KINDS)
    if unknown:
        raise CaseError("%s: unknown kinds in mix: %s" % (name, ", ".join(sorted(unknown))))
    weights, options = {}, {}
    for kind, entry in mix.items():
        if isinstance(entry, dict):
            if not isinstance(entry.get("weight"), (int, float)):
                raise CaseError("%s: mix entry %s needs a weight" % (name, kind))
            options[kind] = {key: value for key, value in entry.items() if key != "weight"}
            entry = entry["weight"]
        if not isinstance(entry, (int, float)) or entry < 0:
            raise CaseError("%s: mix weight of %s must be a number of at least 0" % (name, kind))
        weights[kind] = entry
    return weights, options


def _sweep_entries(sweep, ports):
    """Every combination of the sweep's lists, spread over the ports in turn,
    or on every port when port is "each"."""
    lists = {key: value for key, value in sweep.items() if isinstance(value, list)}
    fixed = {key: value for key, value in sweep.items() if key not in lists}
    keys = sorted(lists)
    port = fixed.pop("port", "all")
    targets = ports if port in ("all", "each") else [port]
    entries = []
    for index, values in enumerate(itertools.product(*(lists[key] for key in keys))):
        entry = dict(fixed)
        entry.update(zip(keys, values))
        for target in (targets if port == "each" else [targets[index % len(targets)]]):
            entries.append(dict(entry, port=target))
    return entries


def build(name, settings):
    rng = random.Random(settings["seed"])
    case = Case(name, settings)
    ports = settings["ports"]
    if not ports or any(port not in range(PORTS) for port in ports):
        raise CaseError("%s: ports must be a list of 0 to 7" % name)
    next_id = itertools.count()

    # directed frames
    entries = []
    for entry in settings.get("frame", []):
        first = dict(entry, gap=entry["first_gap"]) if "first_gap" in entry else entry
        if isinstance(entry.get("stop_at"), list):
            # one frame per stop, the first behind first_gap
            if entry.get("repeat", 1) != 1 or not entry["stop_at"]:
                raise CaseError("%s: a list of stops takes no repeat and needs one stop at least" % name)
            entries.extend(dict(first if index == 0 else entry, stop_at=stop)
                           for index, stop in enumerate(entry["stop_at"]))
            continue
        entries.extend([first] + [entry] * (entry.get("repeat", 1) - 1))
    for sweep in settings.get("sweep", []):
        entries.extend(_sweep_entries(sweep, ports))
    lists = {port: [] for port in range(PORTS)}
    placed = []
    for entry in entries:
        port = entry.get("port", ports[0])
        if port not in ports:
            raise CaseError("%s: frame on port %s outside the case's ports" % (name, port))
        if entry.get("kind") not in kinds.KINDS:
            raise CaseError("%s: unknown frame kind %r" % (name, entry.get("kind")))
        data, er_at = _explicit(rng, entry, settings)
        frame = Frame(next(next_id), port, entry["kind"], data, gap=entry.get("gap", _gap(rng, settings)),
                      er_at=er_at, stop_at=entry.get("stop_at", -1), stop_ns=entry.get("stop_ns", 0),
                      reset_at=entry.get("reset_at", -1), reset_ns=entry.get("reset_ns", 2000),
                      first_edge=entry.get("first_edge", False))
        if (frame.first_edge or frame.reset_at >= 0) and entry.get("repeat", 1) != 1:
            raise CaseError("%s: a first_edge frame or one cut by a reset cannot repeat" % name)
        if "position" in entry:
            placed.append((entry["position"], frame))
        else:
            lists[port].append(frame)

    # random frames from the mix
    mix, kind_options = _mix(name, settings.get("mix", {}))
    count = settings.get("frames", 0)
    if count and not mix:
        raise CaseError("%s: frames without a mix" % name)
    groups = {True: sorted(kind for kind in mix if kind in kinds.DEEP),
              False: sorted(kind for kind in mix if kind not in kinds.DEEP)}
    share = settings.get("deep_share")
    if share is not None and not (groups[True] and groups[False] and 0 < share < 1):
        raise CaseError("%s: deep_share needs deep and other kinds in the mix and a share below one" % name)
    align = settings.get("align", False)
    lockstep = settings.get("lockstep", False)
    if lockstep and (align or settings.get("errors") or settings.get("gap", "line") != "line"):
        raise CaseError("%s: lockstep sends the same frame on every port and takes no align, errors or gap range"
                        % name)
    shared = None
    block = round(1 / share) if share else 0
    deep_slot = {}
    for index in range(count):
        port = ports[index % len(ports)]
        round_index = index // len(ports)
        if align and port == ports[0]:
            low, high = settings.get("size", [64, 1518])
            shared = (rng.randint(low, high), _gap(rng, settings))
        if lockstep and port != ports[0]:
            # every port repeats the round's first frame, so the ports stay in step
            kind, data = lists[ports[0]][-1].kind, lists[ports[0]][-1].data
            lists[port].append(Frame(next(next_id), port, kind, data))
            continue
        if share:
            # one deep frame at a random place in every block of each port's frames, or the last
            # place of every block in lockstep
            if round_index % block == 0:
                deep_slot[port] = block - 1 if lockstep else rng.randrange(block)
            names = groups[round_index % block == deep_slot[port]]
        else:
            names = sorted(mix)
        kind = rng.choices(names, [mix[name] for name in names])[0]
        layer = kinds.build(kind, rng, kind_options.get(kind))
        if align:
            size, gap = shared
            size = max(size, frames.header_length(layer) + 4)
            data, er_at, error = frames.frame_bytes(layer, size), -1, ""
        else:
            size = _size(rng, settings, layer)
            gap = _gap(rng, settings)
            data, er_at, error = _error_frame(rng, settings, layer, size)
        lists[port].append(Frame(next(next_id), port, kind + ("/" + error if error else ""), data,
                                 gap=gap, er_at=er_at))

    for position, frame in placed:
        lists[frame.port].insert(position, frame)
    case.frames = [frame for port in range(PORTS) for frame in lists[port]]

    # clock stops on random frames
    for stop in settings.get("clock_stop", []):
        targets = case.port_frames(stop["port"])
        if stop["frame"] >= len(targets):
            raise CaseError("%s: clock stop on frame %d of port %d, which has %d frames"
                            % (name, stop["frame"], stop["port"], len(targets)))
        target = targets[stop["frame"]]
        if stop["stop_at"] >= len(target.data) - 1:
            raise CaseError("%s: clock stop past the end of frame %d" % (name, target.id))
        target.stop_at, target.stop_ns, target.er_at = stop["stop_at"], stop["stop_ns"], -1

    _timeline(case)
    _place_resets(case)
    _expect(case)
    _windows(case)
    try:
        _moving(case)
    except live.LiveError as error:
        raise CaseError("%s: %s" % (name, error))
    try:
        case.program, busy_until = host.plan(case)
    except host.HostError as error:
        raise CaseError("%s: %s" % (name, error))
    core_reset = any(event["kind"] == "reset" and event.get("domain") in ("core", "board")
                     for event in settings.get("event", []))
    if settings.get("overload"):
        for port in ports:
            case.program.expect.append(("W", port, len(case.port_frames(port))))
    for entry in settings.get("eye", []):
        for outcome in entry.get("outcomes", []):
            case.program.expect.append(("B", entry["port"], outcome))
    # every frame of a gated port is received whole or counted, unless another window may lose it uncounted
    for port in sorted({port for port, _, _ in case.port_gates}):
        if not any(frame.in_window or frame.reason == "down" for frame in case.port_frames(port)) and not core_reset:
            case.program.expect.append(("W", port, len(case.port_frames(port))))
    # the end phase follows the traffic, every timed command and the SDRAM initialization
    traffic = max(case.traffic_timeout_ns, busy_until + 200_000, host.SDRAM_READY_NS + 200_000)
    case.timeout_ns = int(settings.get("timeout_ns", traffic + case.program.end_bound_ns()))
    return case


# timeline

def _ppm(settings):
    ppm = settings.get("ppm", 0)
    values = list(ppm) if isinstance(ppm, list) else [ppm] * PORTS
    if len(values) != PORTS:
        raise CaseError("ppm needs one value per port")
    return values


def _receive_reset(case, port):
    """Request and latest release time of the one host reset of the port's receive domain."""
    found = [event for event in case.settings.get("event", [])
             if event["kind"] == "reset" and event.get("domain") == "rx%d" % port]
    if len(found) != 1 or "at_ns" not in found[0]:
        raise CaseError("%s: a first_edge frame on port %d needs exactly one reset of rx%d with at_ns"
                        % (case.name, port, port))
    begin = float(found[0]["at_ns"])
    return begin, begin + found[0]["duration_ns"] + host.HOST_USB_NS


def _timeline(case):
    settings = case.settings
    case.ppm = _ppm(settings)
    start = settings.get("start_ns", START_NS)
    for port in range(PORTS):
        byte_ns = NOMINAL_BYTE_NS / (1 + case.ppm[port] * 1e-6)
        now = start
        waiting = [frame for frame in case.port_frames(port) if frame.first_edge]
        if len(waiting) > 1:
            raise CaseError("%s: port %d has more than one first_edge frame" % (case.name, port))
        for frame in case.port_frames(port):
            now += frame.gap * byte_ns
            if frame.first_edge:
                # the phy holds the frame until the receive domain leaves reset, so it must get
                # there before the earliest release
                begin, release = _receive_reset(case, port)
                if now > release - host.HOST_USB_NS - FIRST_EDGE_MARGIN_NS:
                    raise CaseError("%s: frame %d reaches the line at %.0f ns, after the reset of rx%d ends"
                                    % (case.name, frame.id, now, port))
                now = release
            frame.start_ns = now
            frame.sfd_ns = now + PREAMBLE_BYTES * byte_ns
            if frame.stop_at >= 0:
                now += (PREAMBLE_BYTES + frame.stop_at + 1) * byte_ns
                frame.end_ns = now
                now += frame.stop_ns
            else:
                now += (PREAMBLE_BYTES + len(frame.data)) * byte_ns
                frame.end_ns = now
        case.last_end_ns = max(case.last_end_ns, now)


def _line_offset_ps(case, port):
    """Time from the start of the traffic, as the model counts it, to the
    PHY model's first rising edge of the port, for a port at 0 ppm. The PHY
    sends idle bytes on edges 2,000 + 517 p ps + 8 ns k and starts its
    stimulus at the edge after the first byte that ends with the traffic
    started."""
    start_ps = case.settings.get("start_ns", START_NS) * 1000
    base = 2000 + 517 * port
    waited = start_ps - 4000 - base
    if waited % 8000 == 0:
        raise CaseError("%s: the traffic of port %d starts on the end of an idle byte" % (case.name, port))
    return base + 8000 * (waited // 8000 + 2) - start_ps


def _place_resets(case):
    """Host writes of the receive domain resets that cut frames. The reset
    must assert 4 ns after the rising edge of byte reset_at, half a byte from
    either edge. Its time follows the first usb_clk rising edge after the
    write reaches the chip's FIFO by the bridge's own forwarding time, on a
    16.67 ns grid, so the frame is moved by whole idle bytes until the grid
    meets it within 1.5 ns."""
    for frame in case.frames:
        if frame.reset_at < 0:
            continue
        if case.ppm[frame.port]:
            raise CaseError("%s: frame %d is cut by a reset on a port off 0 ppm" % (case.name, frame.id))
        offset = _line_offset_ps(case, frame.port)
        for extra in range(64):
            edge = round(frame.start_ns * 1000) + offset + 8000 * (PREAMBLE_BYTES + frame.reset_at + extra)
            found = host.reset_write_ns(edge + 4000, 1500)
            if found is not None:
                break
        else:
            raise CaseError("%s: no host write time cuts frame %d after byte %d" % (case.name, frame.id, frame.reset_at))
        frame.gap += extra
        _timeline(case)
        frame.reset_write_ns = found
        case.host_events.append((found, "reset", "rx%d" % frame.port, frame.reset_ns, True))


# expected outcome

def _expect(case):
    for frame in case.frames:
        try:
            status = mac.receive(frame.data, frame.er_at, frame.stop_at, frame.reset_at)
        except ValueError as error:
            raise CaseError("%s: frame %d: %s" % (case.name, frame.id, error))
        frame.status = status
        frame.result = walk.parse(status.delivered, aborted=bool(status.abort))
        if status.runt:
            frame.drop, frame.reason = 2, "runt"


def _event_time(case, event):
    if "at_ns" in event:
        return float(event["at_ns"])
    first = min(frame.start_ns for frame in case.frames)
    return first + event["at"] * (case.last_end_ns - first)


def _windows(case):
    settings = case.settings
    longest = max((PREAMBLE_BYTES + len(frame.data)) * NOMINAL_BYTE_NS * 1.0001 for frame in case.frames)
    windows = []
    gates = []
    unit_writes = []
    events = list(settings.get("event", [])) + _gate_steps(case, settings.get("gate_steps", []))
    core_resets = [(_event_time(case, event), _event_time(case, event) + event["duration_ns"] + host.HOST_USB_NS)
                   for event in events if event["kind"] == "reset" and event.get("domain") == "core"]

    # host resets and gates
    for event in events:
        if event["kind"] == "reset":
            domain = event["domain"]
            if domain not in DOMAINS:
                raise CaseError("%s: unknown domain %r" % (case.name, domain))
            begin = _event_time(case, event)
            if domain == "board":
                end = begin + event["duration_ns"]
                case.events.append((begin, "reset", domain, event["duration_ns"]))
            else:
                # the host's write takes effect up to HOST_USB_NS after its time
                end = begin + event["duration_ns"] + host.HOST_USB_NS
                rearm = event.get("rearm", True)
                if rearm is not True and (rearm is not False or domain not in ("core", "fast")):
                    raise CaseError("%s: rearm = false is taken by core and fast resets only" % case.name)
                case.host_events.append((begin, "reset", domain, event["duration_ns"], rearm))
            early = begin - longest - DRAIN_NS
            if domain.startswith("rx"):
                # a frame that starts at the first edge after the release must arrive whole
                port = int(domain[2:])
                first = next((frame for frame in case.port_frames(port) if frame.first_edge), None)
                windows.append(([port], early, end + RESET_RECOVERY_NS, "frame", first))
            elif domain == "tx" and "pause_pending" in event:
                # the bench checks the first transmit release after the traffic starts
                resets = [other for other in settings["event"] if other["kind"] == "reset" and other["domain"] == "tx"]
                if len(resets) != 1 or not set(event["pause_pending"]) <= set(settings.get("pause_expected", [])):
                    raise CaseError("%s: pause_pending needs ports of pause_expected and a single transmit reset"
                                    % case.name)
                case.first_take = list(event["pause_pending"])
            elif domain in ("core", "board"):
                recovery = RESET_RECOVERY_NS + (START_NS if domain == "board" else 0)
                windows.append((list(range(PORTS)), early, end + recovery, "frame", None))
            elif domain == "fast":
                windows.append((list(range(PORTS)), early, end + RESET_RECOVERY_NS, "trace", None))
        elif event["kind"] == "unit_enable":
            value = event["value"]
            if not 0 <= value <= UNIT_BITS or value | PORT_BITS | GATE_BITS != UNIT_BITS:
                raise CaseError("%s: unit_enable 0x%x sets a bit outside UNIT_ENABLE" % (case.name, value))
            begin = _event_time(case, event)
            end = begin + event["duration_ns"]
            case.host_events.append((begin, "unit_enable", "%04x" % value, event["duration_ns"], True))
            # a core reset sets every bit again, so the gate opens when it ends
            for reset_begin, reset_end in core_resets:
                if begin <= reset_begin < end:
                    end = min(end, reset_end)
            # every write sets the whole register, so a port opens at the first later write that sets its bit
            unit_writes.extend([(begin, value), (end, UNIT_BITS)])
            # the write that opens the gates again takes effect up to HOST_CORE_NS late
            if value & (ENGINE_BITS | FIFO_BIT | REJOIN_BIT) != ENGINE_BITS | FIFO_BIT | REJOIN_BIT:
                case.stalls.append((begin, end + host.HOST_CORE_NS))
            if not value & TRACE_BIT:
                case.trace_gates.append((begin, end + host.HOST_CORE_NS))
        elif event["kind"] == "gate_status":
            time_ns = _event_time(case, event) if ("at_ns" in event or "at" in event) else None
            case.status_reads.append((time_ns, event["mask"], event["value"]))
        elif event["kind"] != "pause":
            raise CaseError("%s: unknown event kind %r" % (case.name, event["kind"]))

    # receive resets that cut a frame
    for frame in case.frames:
        if frame.reset_at >= 0:
            end = frame.reset_write_ns + frame.reset_ns + host.HOST_USB_NS
            windows.append(([frame.port], frame.reset_write_ns - longest - DRAIN_NS, end + RESET_RECOVERY_NS, "frame",
                            frame))

    # clock stops
    for frame in case.frames:
        if frame.stop_at >= 0:
            windows.append(([frame.port], frame.end_ns - longest, frame.end_ns + frame.stop_ns + CLOCK_RECOVERY_NS,
                            "frame", frame))

    # monitor band: a port outside 125 MHz +/- 500 ppm is down by two check windows after start
    decided = 2 * MONITOR_WINDOW_NS + RESET_RECOVERY_NS
    for port in range(PORTS):
        if abs(case.ppm[port]) > 500:
            for frame in case.port_frames(port):
                if frame.drop == 0:
                    frame.drop = 2 if frame.start_ns > decided else 1
                    frame.reason = "down" if frame.drop == 2 else ""
                    frame.in_window = True

    for ports, begin, end, scope, cut in windows:
        for frame in case.frames:
            if frame.port not in ports or not begin <= frame.start_ns <= end:
                continue
            if scope == "trace":
                frame.trace_drop = 1
                continue
            # the frame cut by its own clock stop is delivered with abort, and a first_edge frame whole
            if frame is cut:
                continue
            frame.in_window = True
            if frame.drop == 0:
                frame.drop = 1

    unit_writes.sort()
    for port in range(PORTS):
        closed_at = None
        for time_ns, value in unit_writes:
            if not value >> port & 1:
                if closed_at is None:
                    closed_at = time_ns
            elif closed_at is not None:
                gates.append((port, closed_at, time_ns))
                closed_at = None
    for port, begin, end in gates:
        _port_gate(case, port, begin, end)

    # a load beyond the pool's rate may back up into the frame buffers for the whole traffic span
    if settings.get("overload"):
        if any(event["kind"] == "reset" for event in settings.get("event", [])) or settings.get("clock_stop"):
            raise CaseError("%s: overload counts every lost frame, which a reset or clock stop would hide"
                            % case.name)
        case.stalls.append((min(frame.start_ns for frame in case.frames), case.last_end_ns))

    # engines gated off: a partner that ignores PAUSE may lose whole frames at admission
    case.pause = [-1] * PORTS
    for event in settings.get("event", []):
        if event["kind"] == "pause":
            targets = range(PORTS) if event["port"] == "all" else [event["port"]]
            for port in targets:
                case.pause[port] = event["reaction_ns"]
    for begin, end in case.stalls:
        for port in range(PORTS):
            if case.pause[port] >= 0 or not case.port_frames(port):
                continue
            # the buffer must take in its free space less the longest frame before a frame is refused
            base = max(begin, case.port_frames(port)[0].start_ns)
            fill = max(0.0, BUFFER_BYTES - ADMIT_BYTES - longest / NOMINAL_BYTE_NS) * NOMINAL_BYTE_NS / 1.0001
            for frame in case.port_frames(port):
                if frame.reason == "disabled":
                    continue
                if base + fill <= frame.start_ns <= end + STALL_DRAIN_NS:
                    frame.admission = True
                    if frame.drop == 0:
                        frame.drop = 1

    for frame in case.frames:
        frame.trace_drop = max(frame.trace_drop, frame.drop)

    settle = CLOCK_RECOVERY_NS if any(frame.stop_at >= 0 for frame in case.frames) else 0
    if settings.get("pause_expected") and not case.stalls:
        raise CaseError("%s: pause_expected without an overload or a unit_enable event that stalls the engines"
                        % case.name)

    # a partner that honours PAUSE waits out the stall and the drain
    held = sum(end - begin + STALL_DRAIN_NS for begin, end in case.stalls)
    case.traffic_timeout_ns = int(case.last_end_ns + settings.get("end_ns", END_NS) + settle + 200_000 + 2 * held)


def _port_gate(case, port, begin, end):
    """Frames of a port whose UNIT_ENABLE bit the host clears at begin and sets
    again at end. The receive side stops admitting at an SFD within
    HOST_CORE_NS + GATE_SYNC_NS of each write, so a frame whose SFD falls
    between the two uncertain edges is dropped whole and counted, and one whose
    SFD falls in an edge may be either received whole or counted."""
    for frame in case.port_frames(port):
        if not begin <= frame.sfd_ns <= end + host.HOST_CORE_NS + GATE_SYNC_NS:
            continue
        sure = begin + host.HOST_CORE_NS + GATE_SYNC_NS < frame.sfd_ns < end
        if sure and not frame.in_window and frame.reason != "down":
            frame.drop, frame.reason, frame.admission, frame.gate_lost = 2, "disabled", False, False
        elif frame.reason != "disabled":
            frame.gate_lost = True
            frame.drop = max(frame.drop, 1)
    case.port_gates.append((port, begin, end))


def _lost_start(case, port, time_ns):
    """RX_DV raised for one idle byte, which the MAC counts as a lost start."""
    for frame in case.port_frames(port):
        if frame.start_ns - 100 <= time_ns <= frame.end_ns + 100:
            raise CaseError("%s: a lost start at %.0f ns meets frame %d of port %d" % (case.name, time_ns, frame.id, port))
    case.events.append((time_ns, "rx_dv", str(port), 1))
    case.lost_starts[port] = case.lost_starts.get(port, 0) + 1


def _gate_steps(case, steps):
    """Gates of one port at a time (or of the bits of clear), each written at
    an offset from the start or end of a frame of the port on the wire, or
    from the end of the gate before, that moves by step_ns from one gate to
    the next."""
    events = []
    for entry in steps:
        ports = entry.get("ports", case.settings["ports"])
        now = float(entry["start_ns"])
        duration = entry["duration_ns"]
        spacing = entry.get("spacing_ns", 2 * duration)
        lost = entry.get("lost_start_ns")
        for index in range(entry["count"]):
            port = ports[index % len(ports)]
            offset = entry["first_ns"] + index * entry.get("step_ns", CORE_CYCLE_NS)
            anchor = entry.get("anchor", "end")
            if anchor in ("start", "end"):
                times = [getattr(frame, anchor + "_ns") for frame in case.port_frames(port)]
                found = next((time_ns for time_ns in times if time_ns + offset >= now), None)
                if found is None:
                    raise CaseError("%s: gate step %d of port %d finds no frame after %.0f ns"
                                    % (case.name, index, port, now))
                begin = found + offset
            else:
                begin = now + offset
            cleared = entry.get("clear", 1 << port)
            events.append({"kind": "unit_enable", "value": UNIT_BITS & ~cleared, "at_ns": begin,
                           "duration_ns": duration})
            if lost:
                _lost_start(case, port, begin + lost[0] + index * lost[1])
            now = begin + duration + spacing
    return events


def _moving(case):
    """Frames of a port whose receive delay the live host moves may be lost
    before the SFD, or garbled after it and end with an FCS error."""
    ports = live.moving_ports(case)
    for frame in case.frames:
        if frame.port in ports and frame.drop != 2:
            frame.garble = True
            frame.in_window = True
            frame.drop = max(frame.drop, 1)
            frame.trace_drop = max(frame.trace_drop, 1)


def frame_events(frame):
    """Events that the frame pulses for certain and those that it may pulse.
    A frame at a port gate's edge may be dropped whole and counted instead."""
    if frame.reason == "disabled":
        return {"disabled_drop"}, {"disabled_drop"}
    names = set(frame.status.events()) | ({"runt"} if frame.status.runt else set())
    if frame.gate_lost:
        return set(), names | {"disabled_drop"}
    return names, names


def counters(case):
    table = {(port, name): [0, 0] for port in range(PORTS) for name in COUNTERS}
    for frame in case.frames:
        if frame.reason in UNCOUNTED:
            continue
        certain, names = frame_events(frame)
        if frame.in_window:
            # a frame in a window may vanish, or be cut into an aborted frame or a runt
            garbled = {"lost_start", "rx_error"} if frame.garble else set()
            for name in names | {"abort", "fcs_error", "runt"} | garbled:
                table[(frame.port, name)][1] += 1
        elif frame.admission or frame.gate_lost:
            for name in names:
                table[(frame.port, name)][1] += 1
        else:
            for name in names:
                table[(frame.port, name)][0] += int(name in certain)
                table[(frame.port, name)][1] += 1
    for port, count in case.lost_starts.items():
        table[(port, "lost_start")][0] += count
        table[(port, "lost_start")][1] += count
    # each pass of the eye's edge can add one sampled RX_DV rise, so one more lost start or one more
    # frame ended early or started inside another
    for port, count in live.crossings(case).items():
        for name in ("fcs_error", "rx_error", "runt", "lost_start"):
            table[(port, name)][1] += count
    if case.stalls:
        for port in case.settings["ports"]:
            lost = sum(1 for frame in case.port_frames(port) if frame.admission)
            table[(port, "admission_drop")][1] = lost
            table[(port, "pause_sent")][1] = len(case.port_frames(port))
            table[(port, "zero_pause_sent")][1] = len(case.port_frames(port))
        for port in case.settings.get("pause_expected", []):
            table[(port, "pause_sent")][0] = 1
            table[(port, "zero_pause_sent")][0] = 1
    return table


# writers

def trace_record(frame, status=None):
    result, status = frame.result, status or frame.status
    flags = 0
    flags |= TRACE_FCS_ERROR if status.fcs_error else 0
    flags |= TRACE_RX_ERROR if status.rx_error else 0
    flags |= TRACE_GIANT if status.giant else 0
    flags |= TRACE_ABORT if status.abort else 0
    flags |= TRACE_PTP_EVENT if result.flags & FLAG_PTP_EVENT else 0
    flags |= TRACE_TRUNCATED if result.flags & FLAG_TRUNCATED else 0
    flags |= TRACE_ECC_ERROR if result.flags & (FLAG_ECC_FIXED | FLAG_ECC_FATAL) else 0
    low = frame.port << 29 | result.cls << 26 | (status.length & 0x7FF) << 15 | flags
    return "SSSSSSSS%08x" % low


def write(case, folder):
    os.makedirs(folder, exist_ok=True)

    for port in range(PORTS):
        with open(os.path.join(folder, "port%d.stim" % port), "w") as handle:
            for frame in case.port_frames(port):
                handle.write("F %d %d %d %d %d %d %s\n" % (
                    frame.id, frame.gap, frame.er_at, frame.stop_at, frame.stop_ns, len(frame.data),
                    " ".join("%02x" % byte for byte in frame.data)))

    events = [(0, "ppm", str(port), case.ppm[port]) for port in range(PORTS)]
    events += [(0, "pause", str(port), case.pause[port]) for port in range(PORTS)]
    events += case.events
    events += [(0, "rx_first_edge", str(frame.port), frame.id) for frame in case.frames if frame.first_edge]
    events += [(0, "tx_first_take", str(port), 1) for port in case.first_take]
    for port, eye in sorted(live.eyes(case).items()):
        if eye is not None:
            events += [(0, "eye_low", str(port), eye[0]), (0, "eye_high", str(port), eye[1])]
    events.sort(key=lambda event: event[0])
    end_ns = case.settings.get("end_ns", END_NS) + (STALL_DRAIN_NS if case.stalls else 0)
    with open(os.path.join(folder, "events.stim"), "w") as handle:
        for time_ns, kind, argument, value in events:
            handle.write("%d %s %s %d\n" % (round(time_ns), kind, argument, value))
        handle.write("%d end all %d\n" % (round(case.last_end_ns), end_ns))

    ordered = sorted(case.frames, key=lambda frame: (frame.port, frame.start_ns))
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        for frame in ordered:
            status = frame.status
            handle.write("R %d %d %s %d %d %d %d %d %d\n" % (
                frame.port, frame.id, " ".join(str(value) for value in frame.result.fields()),
                status.length, status.fcs_error, status.rx_error, status.giant, status.abort, frame.drop))
        # a frame on a port marked down has no reason of the case file format, so it gets no N line
        for frame in ordered:
            if frame.drop == 2 and frame.reason not in UNCOUNTED:
                handle.write("N %d %d %s\n" % (frame.port, frame.id, frame.reason))
        for frame in ordered:
            if frame.garble:
                handle.write("G %d %d\n" % (frame.port, frame.id))

    with open(os.path.join(folder, "trace.txt"), "w") as handle:
        for frame in ordered:
            if frame.drop != 2:
                handle.write("T %d %d %d %s\n" % (frame.port, frame.id, frame.trace_drop, trace_record(frame)))

    table = counters(case)
    with open(os.path.join(folder, "counters.txt"), "w") as handle:
        for port in range(PORTS):
            for name in COUNTERS:
                low, high = table[(port, name)]
                handle.write("%d %s %d %d\n" % (port, name, low, high))

    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("seed %d\n" % case.settings["seed"])
        handle.write("ports %s\n" % ",".join(str(port) for port in case.settings["ports"]))
        handle.write("latency_limit %d\n" % LATENCY_LIMIT)
        handle.write("check_latency %d\n" % case.settings.get("check_latency", 0))
        handle.write("timeout_ns %d\n" % case.timeout_ns)
        handle.write("start_ns %d\n" % case.settings.get("start_ns", START_NS))
        if case.settings.get("sdram_fill"):
            handle.write("sdram_fill 1\n")

    case.program.write(folder, case.settings.get("txe_stall"))
    live.write(case, folder)


def generate(path, folder):
    name, settings = load(path)
    case = build(name, settings)
    write(case, folder)
    return case


def summary(case):
    sequenced = [frame for frame in case.frames if frame.drop != 2]
    deep = sum(1 for frame in sequenced if frame.result.lane_class == CLASS_DEEP)
    droppable = sum(1 for frame in case.frames if frame.drop == 1)
    return "%s: %d frames, %d sequenced, %d deep, %d may drop, %.1f us" % (
        case.name, len(case.frames), len(sequenced), deep, droppable, case.last_end_ns / 1000)
