import os
from dataclasses import dataclass, field

from parser_host import protocol as hp

from . import live
from .codes import (
    CLASS_DEEP, CLASS_ERROR, FLAG_ECC_FATAL, FLAG_ECC_FIXED, LAYER_NONE, TUNNEL_NONE, WINDOW_BYTES,
)

# host path bounds, derived in the reference model manual
BYTE_NS = 1000 / 60
HOST_USB_NS = 1_000
BUS_NS = 300 * 20
HOST_CORE_NS = HOST_USB_NS + BUS_NS

# usb_clk of the chip model and the bridge's forwarding of a DOMAIN_RESET write, measured in the
# testbench: the reset asserts this long after the first rising edge that follows the command's
# arrival in the chip's FIFO
USB_FIRST_RISE_PS = 8_333
USB_PERIOD_PS = 16_666
RESET_FORWARD_PS = 226_658
COMMAND_NS = 1_000

# PLL C locks 16 edges after usb_clkout starts again, and the usb resets end two usb_clk edges later
CLOCK_LOCK_NS = 1_000

SETUP_NS = 2_500
REARM_NS = 2_000
BOARD_REARM_NS = 3_000
SDRAM_READY_NS = 110_000
RECORD_FIFO_BUDGET = 448
STORE_NS = 20_000
BACKLOG_NS = 80_000
LOST_ECHO_BYTES = 16
USB_RESET_NS = 267
CUT_SLACK_BYTES = 8
READBACK_FIFO_RECORDS = 512
DRAIN_NS = 10_000
RESET_RECOVERY_NS = 10_000
STALL_DRAIN_NS = 200_000
GROUP_GAP_NS = 2_000

MAC_COUNTERS = ("frame_ok", "fcs_error", "rx_error", "giant", "abort", "admission_drop", "runt",
                "pause_sent", "zero_pause_sent")
RESULTS, END_RECORDS, CLASS_BASE, BYTES, LATE, MAX_LATENCY, LOST_STARTS, DISABLED_DROPS = 9, 10, 11, 19, 20, 21, 22, 23
STAT_OF_EVENT = dict({name: index for index, name in enumerate(MAC_COUNTERS)}, lost_start=LOST_STARTS,
                     disabled_drop=DISABLED_DROPS)
STAT_NAMES = hp.STAT_COUNTERS[:DISABLED_DROPS] + ("disabled_drops",)
STAT_COUNT = len(STAT_NAMES)
GATE_STATUS = 0x000A

HOST_SCRIPTS = {"registers", "identity", "reset_stream", "mdio", "ecc", "readback", "rx_delay", "order_errors",
                "mid_reset", "write", "read"}
TRACE_SETTINGS = {"depth", "pretrigger", "match", "stop_when_full", "arm_ns", "trigger_now_ns", "readback", "disarm",
                  "readback_cycles"}


class HostError(Exception):
    pass


def reset_assert_ps(time_ns):
    """Time at which a domain reset written at time_ns asserts, and the lead
    of the usb_clk edge that takes the command over its arrival."""
    arrival = time_ns * 1000
    edge = USB_FIRST_RISE_PS + USB_PERIOD_PS * ((arrival - USB_FIRST_RISE_PS) // USB_PERIOD_PS + 1)
    return edge + RESET_FORWARD_PS, edge - arrival


def reset_write_ns(target_ps, tolerance_ps):
    """A write time in whole ns whose domain reset asserts within tolerance_ps
    of target_ps, with the command at least 1 ns from a usb_clk edge, or None."""
    first = (target_ps - RESET_FORWARD_PS - USB_PERIOD_PS) // 1000 - 1
    for time_ns in range(first, first + USB_PERIOD_PS // 1000 + 3):
        asserted, lead = reset_assert_ps(time_ns)
        if 1000 <= lead <= USB_PERIOD_PS - 1000 and abs(asserted - target_ps) <= tolerance_ps:
            return time_ns
    return None


def clock_gaps(setting, traffic_end_ns):
    """Stops of usb_clkout as (start_ns, length_ns), in time order, each
    locked again before the next and all before the last frame ends, so the
    end phase meets a running clock."""
    gaps = []
    for entry in setting:
        if (not isinstance(entry, list) or len(entry) != 2 or not all(isinstance(value, int) for value in entry)
                or entry[0] < 0 or entry[1] <= 0):
            raise HostError("usb_clkout_gaps takes [start_ns, length_ns] pairs with a length above 0, not %r"
                            % (entry,))
        if gaps and entry[0] < sum(gaps[-1]) + CLOCK_LOCK_NS:
            raise HostError("the usb_clkout stop at %d ns starts before PLL C has locked after the one before"
                            % entry[0])
        gaps.append(tuple(entry))
    if gaps and sum(gaps[-1]) + CLOCK_LOCK_NS > traffic_end_ns:
        raise HostError("the usb_clkout stop at %d ns must end before the last frame does at %d ns"
                        % (gaps[-1][0], traffic_end_ns))
    return gaps


def phy_register(bus, address, register):
    """Reset content of a PHY model register as the MDIO master reads it. The
    PHY of port p answers at address p on its side's bus, and an address
    without a PHY reads as all ones."""
    ports = range(0, 4) if bus == 0 else range(4, 8)
    if address not in ports:
        return 0xFFFF
    fixed = {0: 0x1140, 1: 0x796D, 2: 0x5052, 3: 0x5300 | address}
    return fixed.get(register, address << 8 | register)


# command groups

@dataclass
class Item:
    command: hp.Command
    response_min: int
    index: int = -1


@dataclass
class Group:
    kind: str
    time_ns: int
    label: str
    items: list = field(default_factory=list)
    trailing: bytes = b""
    bound_ns: int = None
    timed: bool = False

    def add(self, command, response_min=None):
        if response_min is None:
            response_min = hp.response_length(command, bytes([0, hp.OK]))
        item = Item(command, response_min)
        self.items.append(item)
        return item

    def data(self):
        return b"".join(item.command.encode() for item in self.items) + self.trailing

    def response_bytes(self):
        return sum(item.response_min for item in self.items)

    def duration_ns(self, command_ns=COMMAND_NS):
        """Time to answer the group when the bridge starts on it at once."""
        total = self.bound_ns or 0
        for item in self.items:
            size = len(item.command.encode()) + max(item.response_min, 2)
            if item.command.opcode == hp.TRACE_READ:
                size += hp.RECORD_BYTES * item.command.count
            total += 2 * BYTE_NS * size + command_ns
        return int(total)


class Program:
    def __init__(self):
        self.groups = []
        self.ending = []
        self.late = []
        self.expect = []
        self.directives = []
        self.resets = []

    def at(self, time_ns, label, timed=False):
        group = Group("T", int(round(time_ns)), label, timed=timed)
        self.groups.append(group)
        return group

    def end(self, label, delay_ns=0, late=False):
        group = Group("E", int(delay_ns), label)
        (self.late if late else self.ending).append(group)
        return group

    def exact(self, item, response):
        self.expect.append(("A", item, response))

    def ordered(self):
        return sorted(self.groups, key=lambda group: group.time_ns) + self.ending + self.late

    def number(self):
        index = 0
        for group in self.ordered():
            for item in group.items:
                item.index = index
                index += 1
        return index

    def check_timing(self):
        busy_until = 0
        for group in sorted(self.groups, key=lambda group: group.time_ns):
            if group.timed and group.time_ns < busy_until:
                raise HostError("the %s writes at %d ns wait behind earlier commands until %d ns"
                                % (group.label, group.time_ns, busy_until))
            busy_until = max(busy_until, group.time_ns) + group.duration_ns()
        return busy_until

    def end_bound_ns(self):
        # the register bus allows 300 cycles for every answer
        return sum(group.duration_ns(COMMAND_NS + BUS_NS) + group.time_ns for group in self.ending + self.late)

    def reset_directives(self):
        """reset_at directives, each at a byte of an item's response counted
        from the first response of the file, which needs every response
        before it to have a known length."""
        offset = 0
        found = {id(item): (domain, byte, length_ns) for domain, item, byte, length_ns in self.resets}
        for group in self.ordered():
            for item in group.items:
                if id(item) in found:
                    domain, byte, length_ns = found.pop(id(item))
                    self.directives.append("reset_at %s %d %d" % (domain, offset + byte, length_ns))
                full = hp.response_length(item.command, bytes([0, hp.OK]))
                if found and item.response_min != full:
                    raise HostError("the %s response of %s may be cut or BUSY, so a later reset_at has no known "
                                    "byte" % (group.label, item.command.describe()))
                offset += item.response_min
        if found:
            raise HostError("a reset_at item is in no group")

    def write(self, folder, stall=None):
        self.number()
        with open(os.path.join(folder, "host.stim"), "w") as handle:
            if stall:
                handle.write("#! txe_stall %d %d\n" % tuple(stall))
            for directive in self.directives:
                handle.write("#! %s\n" % directive)
            for group in self.ordered():
                handle.write("# %s\n" % group.label)
                data = " ".join("%02x" % byte for byte in group.data())
                handle.write("%s %d %d %s\n" % (group.kind, group.time_ns, group.response_bytes(), data))
        with open(os.path.join(folder, "host.expect"), "w") as handle:
            for line in self.expect:
                kind, rest = line[0], line[1:]
                handle.write(" ".join([kind] + [str(part.index) if isinstance(part, Item) else str(part)
                                                 for part in rest]) + "\n")


def response_hex(opcode, status, data=None, size=None):
    """Expected response as hex with '..' for each don't-care byte."""
    parts = ["%02x" % opcode if opcode is not None else "..", "%02x" % status]
    if data is not None:
        parts += ["%02x" % byte for byte in (data & 0xFFFFFFFF).to_bytes(4, "big")]
    elif size:
        parts += [".."] * size
    return "".join(parts)


def write_ok(program, group, address, value, status=hp.OK):
    item = group.add(hp.write(address, value))
    program.exact(item, response_hex(0x81, status))
    return item


def read_exact(program, group, address, value, status=hp.OK):
    item = group.add(hp.read(address))
    program.exact(item, response_hex(0x82, status, value))
    return item


def read_range(program, group, address, low, high):
    item = group.add(hp.read(address))
    program.expect.append(("V", item, int(low), int(high)))
    return item


def read_masked(program, group, address, mask, value):
    item = group.add(hp.read(address))
    program.expect.append(("I", item, mask, value))
    return item


# trace configuration and capture

@dataclass
class TraceConfig:
    depth: int = 22
    pretrigger: int = 1024
    match: int = 0
    stop_when_full: bool = False
    arm_ns: int = SETUP_NS
    trigger_now_ns: list = field(default_factory=list)
    readback: object = "all"
    disarm: bool = False
    readback_cycles: int = None

    @property
    def ring(self):
        return 1 << hp.depth_taken(self.depth)

    def control(self, trigger_now=False):
        control = hp.CONTROL_ARM
        control |= hp.CONTROL_STOP_WHEN_FULL if self.stop_when_full else 0
        control |= hp.CONTROL_TRIGGER_NOW if trigger_now else 0
        return control

    def matches(self, port, cls, flags):
        ports, classes, wanted = self.match & 0xFF, self.match >> 8 & 0xFF, self.match >> 16 & 0xFF
        return bool(ports >> port & 1 and classes >> cls & 1 and (wanted == 0 or flags & wanted))


def trace_config(settings):
    table = settings.get("trace", {})
    unknown = set(table) - TRACE_SETTINGS
    if unknown:
        raise HostError("unknown trace settings %s" % ", ".join(sorted(unknown)))
    match = table.get("match", 0)
    if isinstance(match, dict):
        match = hp.match_word(_mask(match.get("ports", [])), _mask(_class_codes(match.get("classes", []))),
                              _mask(match.get("flags", [])))
    times = table.get("trigger_now_ns", [])
    return TraceConfig(table.get("depth", 22), table.get("pretrigger", 1024), match,
                       table.get("stop_when_full", False), table.get("arm_ns", SETUP_NS),
                       times if isinstance(times, list) else [times], table.get("readback", "all"),
                       table.get("disarm", False), table.get("readback_cycles"))


def _class_codes(items):
    """Class codes from a list of codes or the host tool's class names."""
    codes = {name.lower(): code for code, name in hp.CLASS_NAMES.items()}
    found = []
    for item in items:
        if isinstance(item, str):
            if item.lower() not in codes:
                raise HostError("unknown class %r in the trace match, not one of %s"
                                % (item, ", ".join(hp.CLASS_NAMES.values())))
            item = codes[item.lower()]
        found.append(item)
    return found


def _mask(bits):
    value = 0
    for bit in bits:
        value |= 1 << bit
    return value


def configure(program, group, config, control, disarm=True):
    # TRACE_DEPTH may change only while the trace is not armed
    if disarm:
        write_ok(program, group, "TRACE_CONTROL", 0)
    write_ok(program, group, "TRACE_DEPTH", config.depth)
    write_ok(program, group, "TRACE_PRETRIGGER", config.pretrigger)
    write_ok(program, group, "TRACE_MATCH", config.match)
    write_ok(program, group, "TRACE_CONTROL", control)


@dataclass
class Arm:
    time_ns: float
    control: int


@dataclass
class Clear:
    begin_ns: float
    end_ns: float
    board: bool = False
    kept: bool = False


@dataclass
class FastReset:
    begin_ns: float
    end_ns: float
    kept: bool = False


def trace_flags(frame):
    from .case import trace_record
    return int(trace_record(frame)[8:], 16) & 0x7F


def expected_fields(frame):
    return frame.result.cls, frame.status.length, frame.status.length, trace_flags(frame)


def release_bounds(case):
    """Earliest and latest time at which each frame's end record, and so its
    trace record, can leave the rejoin."""
    bounds = {}
    for frame in case.frames:
        bounds[frame.id] = [frame.end_ns, frame.end_ns + DRAIN_NS]
    for begin, end in case.stalls:
        held_until = end + HOST_CORE_NS + STALL_DRAIN_NS
        for port in range(hp.PORTS):
            blocked = False
            for frame in case.port_frames(port):
                if frame.start_ns > held_until:
                    break
                if frame.start_ns >= begin:
                    bounds[frame.id][1] = max(bounds[frame.id][1], held_until)
                if (not blocked and frame.drop == 0 and frame.result.lane_class == CLASS_DEEP
                        and begin + HOST_CORE_NS <= frame.start_ns < end):
                    blocked = True
                if blocked and frame.start_ns < end:
                    bounds[frame.id][0] = max(bounds[frame.id][0], end)
    return bounds


# the plan of one case

class Planner:
    def __init__(self, case):
        self.case = case
        self.settings = case.settings
        self.program = Program()
        self.config = trace_config(self.settings)
        self.arms = []
        self.clears = []
        self.fast = []
        self.held = 0
        self.ecc = {"single": 0, "double": 0}
        self.readbacks = []
        self.bounds = release_bounds(case)
        self.longest = max((8 + len(frame.data)) * 8 * 1.0001 for frame in case.frames) if case.frames else 0

    def run(self):
        seed = self.settings["seed"]
        runs = self.settings.get("txe_runs")
        if runs is not None:
            if len(runs) != 4 or not 1 <= runs[0] <= runs[1] or not 1 <= runs[2] <= runs[3]:
                raise HostError("txe_runs needs [shortest, longest, gap_low, gap_high], each pair in order")
            self.program.directives.append("txe_runs %d %d %d %d %d" % (seed, *runs))
        glitch = self.settings.get("txe_glitch")
        if glitch is not None:
            if len(glitch) != 3 or not 1 <= glitch[0] or not 1 <= glitch[1] <= glitch[2]:
                raise HostError("txe_glitch needs [edges, streak_low, streak_high]")
            self.program.directives.append("txe_glitch %d %d %d %d" % (seed, *glitch))
        self.gaps = clock_gaps(self.settings.get("usb_clkout_gaps", []), self.case.last_end_ns)
        for start_ns, length_ns in self.gaps:
            self.program.directives.append("clkout_gap %d %d" % (start_ns, length_ns))
        self.setup()
        for arm in self.arms:
            arm.time_ns = self.clock_running_ns(arm.time_ns)
        self.events()
        for time_ns in self.config.trigger_now_ns:
            group = self.program.at(time_ns, "trace trigger now", timed=True)
            write_ok(self.program, group, "TRACE_CONTROL", self.config.control(trigger_now=True))
            self.arms.append(Arm(time_ns, self.config.control(trigger_now=True)))
        entries = self.settings.get("host", [])
        for entry in sorted(entries, key=lambda entry: entry.get("script") == "readback"):
            script = entry.get("script")
            if script not in HOST_SCRIPTS:
                raise HostError("unknown host script %r" % script)
            getattr(self, "script_" + script)(entry)
        busy_until = self.program.check_timing()
        self.check_gaps()
        busy_until += sum(length_ns for _, length_ns in self.gaps)
        self.program.reset_directives()
        self.finish()
        return busy_until

    def clock_running_ns(self, time_ns):
        """The time from which a command queued at time_ns can be taken, which
        is after the lock that follows a usb_clkout stop."""
        for start_ns, length_ns in self.gaps:
            if start_ns <= time_ns < start_ns + length_ns + CLOCK_LOCK_NS:
                return start_ns + length_ns + CLOCK_LOCK_NS
        return time_ns

    def check_gaps(self):
        """Commands wait out a usb_clkout stop in the chip's FIFO. A command
        still in the bridge when the clock stops is lost with the usb reset
        that the loss of lock brings, and a timed command would be late."""
        busy_until = 0
        for group in sorted(self.program.groups, key=lambda group: group.time_ns):
            start = self.clock_running_ns(max(group.time_ns, busy_until))
            if group.timed and start != group.time_ns:
                raise HostError("the %s writes at %d ns wait for usb_clkout until %d ns"
                                % (group.label, group.time_ns, start))
            busy_until = start + group.duration_ns()
            for gap_ns, _ in self.gaps:
                if start < gap_ns < busy_until:
                    raise HostError("the %s commands are answered from %d to %d ns, across the usb_clkout stop "
                                    "at %d ns" % (group.label, start, busy_until, gap_ns))

    def setup(self):
        group = self.program.at(self.config.arm_ns, "trace setup")
        configure(self.program, group, self.config, self.config.control(), disarm=False)
        self.arms.append(Arm(self.config.arm_ns, self.config.control()))

    def domain_write(self, time_ns, value, label):
        group = self.program.at(time_ns, label, timed=True)
        write_ok(self.program, group, "DOMAIN_RESET", value)
        return group

    # case events as register writes

    def events(self):
        changes = []
        for begin, kind, argument, duration, rearm in self.case.host_events:
            if kind == "reset":
                bit = hp.DOMAIN_BITS[argument]
                if argument == "usb":
                    changes.append((begin, 0, "usb", bit, duration, rearm))
                else:
                    changes.append((begin, 0, "set", bit, duration, rearm))
                    changes.append((begin + duration, 1, "clear", bit, duration, rearm))
            else:
                changes.append((begin, 0, "unit", int(argument, 16), duration, rearm))
        unit = 0x7FFF
        for time_ns, _, action, value, duration, rearm in sorted(changes, key=lambda change: change[:2]):
            if action == "unit":
                group = self.program.at(time_ns, "unit enable 0x%04x" % value, timed=True)
                write_ok(self.program, group, "UNIT_ENABLE", value)
                group = self.program.at(time_ns + duration, "unit enable 0x%04x" % unit, timed=True)
                write_ok(self.program, group, "UNIT_ENABLE", unit)
            elif action == "usb":
                self.domain_write(time_ns, self.held | 1 << value, "usb domain reset")
            elif action == "set":
                self.held |= 1 << value
                self.domain_write(time_ns, self.held, "domain reset set 0x%03x" % self.held)
            else:
                self.held &= ~(1 << value)
                self.domain_write(time_ns, self.held, "domain reset clear 0x%03x" % self.held)
                if value == hp.RESET_CORE and rearm:
                    self.clears.append(Clear(time_ns - duration, time_ns))
                    self.rearm(time_ns + REARM_NS, "trace re-arm after the core reset", cleared=True)
                elif value == hp.RESET_CORE:
                    self.clears.append(Clear(time_ns - duration, time_ns, kept=True))
                elif value == hp.RESET_FAST and rearm:
                    self.fast.append(FastReset(time_ns - duration, time_ns))
                    self.after_fast(time_ns - duration, time_ns)
                elif value == hp.RESET_FAST:
                    self.fast.append(FastReset(time_ns - duration, time_ns, kept=True))
        for time_ns, mask, value in self.case.status_reads:
            if time_ns is not None:
                read_masked(self.program, self.program.at(time_ns, "gate status", timed=True), GATE_STATUS, mask, value)
        for begin, kind, argument, duration in self.case.events:
            if kind == "reset" and argument == "board":
                if self.held:
                    raise HostError("a board reset while the host holds domains 0x%x" % self.held)
                self.clears.append(Clear(begin, begin + duration, board=True))
                self.rearm(begin + duration + BOARD_REARM_NS, "trace re-arm after the board reset", cleared=True)

    def rearm(self, time_ns, label, cleared=False):
        group = self.program.at(time_ns, label, timed=True)
        # a core or board reset returns the trace unit to its reset values, and records find it disarmed
        if cleared:
            for name in ("TRACE_STATUS", "TRACE_WRITE_INDEX", "TRACE_VALID"):
                read_exact(self.program, group, name, 0)
        configure(self.program, group, self.config, self.config.control())
        self.arms.append(Arm(time_ns, self.config.control()))
        return group

    def after_fast(self, begin, end):
        """Reads the drops of a fast domain reset, then starts a clean capture,
        since the reset loses the stored records with the SDRAM contents. The
        records still in the record FIFO at the reset are counted, and a record
        leaves it within Tstore once the SDRAM is ready and its backlog drained."""
        low = high = 0
        certain_from, certain_to = begin + HOST_USB_NS, end
        ready = max([SDRAM_READY_NS] + [reset.end_ns + SDRAM_READY_NS for reset in self.fast
                                        if reset.end_ns < begin])
        waiting_from = begin - STORE_NS if begin - STORE_NS >= ready + BACKLOG_NS else float("-inf")
        for frame in self.case.frames:
            if frame.drop == 2 or not self._armed_at(frame):
                continue
            first, last = self.bounds[frame.id]
            if first >= certain_from and last <= certain_to and frame.drop == 0:
                low += 1
            if last >= waiting_from and first <= end + HOST_USB_NS + RESET_RECOVERY_NS:
                high += 1
        time_ns = end + HOST_USB_NS + REARM_NS
        group = self.program.at(time_ns, "trace drops after the fast reset", timed=True)
        read_range(self.program, group, "TRACE_DROPS", low, high)

        # the valid count restarts at the relink and counts only records stored since then
        stored = sum(1 for frame in self.case.frames if frame.drop != 2 and self._armed_at(frame)
                     and self.bounds[frame.id][1] >= end and self.bounds[frame.id][0] <= time_ns + HOST_CORE_NS)
        read_masked(self.program, group, "TRACE_STATUS", hp.STATUS_MEMORY_RESET, hp.STATUS_MEMORY_RESET)
        read_range(self.program, group, "TRACE_VALID", 0, stored)
        configure(self.program, group, self.config, self.config.control())
        self.arms.append(Arm(time_ns, self.config.control()))

    def gated(self, frame):
        first, last = self.bounds[frame.id]
        return any(first <= end and begin <= last for begin, end in self.case.trace_gates)

    def _armed_at(self, frame):
        return any(arm.time_ns + HOST_CORE_NS <= self.bounds[frame.id][0] for arm in self.arms)

    # host scripts

    def _time(self, entry):
        if "at_ns" in entry:
            return float(entry["at_ns"])
        frames = self.case.frames
        first = min(frame.start_ns for frame in frames)
        return first + entry["at"] * (self.case.last_end_ns - first)

    def script_registers(self, entry):
        """Reset values before traffic, everything that changes registers in
        the end phase, after the counters and the trace have been read."""
        program = self.program
        group = program.at(self._time(entry), "registers at reset")
        for register in hp.REGISTERS:
            read_exact(program, group, register.address, register.reset)

        # patterns in every writable register that has no side effect on an idle core
        patterns = {
            "SCRATCH": (0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF, 0x00000001),
            "HOST_CONTROL": (0xFFFFFFFE, 0xFFFFFFFF),
            "UNIT_ENABLE": (0x5555, 0x2AAA),
            "MAC_ADDRESS_HIGH": (0xA55A, 0x5AA5),
            "MAC_ADDRESS_LOW": (0xA5C3E1F0, 0x5A3C1E0F),
            "PAUSE_QUANTA": (0xA5A5, 0x5A5A),
            "PAUSE_HIGH": (0x0A5A, 0x15A5),
            "PAUSE_LOW": (0x05A5, 0x0A5A),
            "ECC_INJECT": (0x0D, 0x02),
            "PHY_RESET": (0xA5, 0x5A),
            "TRACE_MATCH": (0x5AA5C3, 0xA55A3C),
            "TRACE_PRETRIGGER": (0xA5A5A5A5, 0x5A5A5A5A),
            "TRACE_CONTROL": (hp.CONTROL_STOP_WHEN_FULL,),
        }
        group = program.end("register patterns", GROUP_GAP_NS, late=True)
        write_ok(program, group, "TRACE_CONTROL", 0)

        # held domains first, while every PHY is out of reset and every port up
        write_ok(program, group, "DOMAIN_RESET", 0x2A5)
        read_exact(program, group, "DOMAIN_RESET", 0x2A5)
        read_exact(program, group, "PORT_STATUS", 0xA500)
        write_ok(program, group, "DOMAIN_RESET", 0)
        read_exact(program, group, "DOMAIN_RESET", 0)
        read_exact(program, group, "PORT_STATUS", 0)
        for name, values in patterns.items():
            register = hp.BY_NAME[name]
            for value in values + (register.reset,):
                write_ok(program, group, name, value)
                read_exact(program, group, name, value & register.bits)
        for value, taken in ((9, 9), (2, 4), (0, 4), (31, 22), (23, 22), (22, 22)):
            write_ok(program, group, "TRACE_DEPTH", value)
            read_exact(program, group, "TRACE_DEPTH", taken)

        # undefined addresses, read-only registers, a statistics clear and bad trace read counts
        group = program.end("bad addresses", GROUP_GAP_NS, late=True)
        for address in (0x000B, 0x000F, 0x0013, 0x0023, 0x0034, 0x0049, 0x004F, 0x0100, 0x1018, 0x103F,
                        0x11FF, 0x1200, 0x2000, 0xFFFF):
            read_exact(program, group, address, 0, hp.BAD_ADDRESS)
            write_ok(program, group, address, 0xFFFFFFFF, hp.BAD_ADDRESS)
        for register in hp.REGISTERS:
            if register.access == "RO" and register.domain == "usb":
                write_ok(program, group, register.address, ~register.reset, hp.BAD_ADDRESS)
                read_exact(program, group, register.address, register.reset)
        for name in ("PORT_STATUS", "ECC_FIXED_COUNT", "ECC_FATAL_COUNT", "PHY_INTERRUPT", "TRACE_STATUS",
                     "TRACE_WRITE_INDEX", "TRACE_TRIGGER_INDEX", "TRACE_DROPS", "TRACE_VALID"):
            before = group.add(hp.read(name))
            program.exact(before, response_hex(0x82, hp.OK, size=4))
            write_ok(program, group, name, 0xFFFFFFFF, hp.BAD_ADDRESS)
            item = group.add(hp.read(name))
            program.expect.append(("N", item, before))
        read_exact(program, group, GATE_STATUS, 0)
        write_ok(program, group, GATE_STATUS, 0xFFFFFFFF, hp.BAD_ADDRESS)
        read_exact(program, group, GATE_STATUS, 0)
        write_ok(program, group, hp.stat_address(3, RESULTS), 0x1234)
        read_exact(program, group, hp.stat_address(3, RESULTS), 0)
        write_ok(program, group, "ORDER_ERRORS", 0xFFFFFFFF)
        read_exact(program, group, "ORDER_ERRORS", 0)
        for count in (0, hp.MAX_TRACE_COUNT + 1):
            item = group.add(hp.trace_read(0, count), 2)
            program.exact(item, response_hex(0x83, hp.BAD_ADDRESS))

        # echo, then each bad opcode alone, because the bridge empties its FIFO after one
        group = program.end("echo", GROUP_GAP_NS, late=True)
        for byte in (0x00, 0x5A, 0xA5, 0xFF, 0x04, 0x84):
            item = group.add(hp.echo(byte))
            program.exact(item, "84%02x" % byte)
        for opcode in (0x00, 0x05, 0x7F, 0x80, 0xFF):
            group = program.end("bad opcode 0x%02x" % opcode, GROUP_GAP_NS, late=True)
            item = group.add(hp.bad_opcode(opcode))
            program.exact(item, response_hex(None, hp.BAD_OPCODE))
        group = program.end("bad opcode with bytes behind it", GROUP_GAP_NS, late=True)
        item = group.add(hp.bad_opcode(0xA5))
        group.trailing = hp.echo(0x11).encode() + hp.read("ID").encode()
        program.exact(item, response_hex(None, hp.BAD_OPCODE))
        group = program.end("after the bad opcodes", GROUP_GAP_NS, late=True)
        read_exact(program, group, "ID", hp.BY_NAME["ID"].reset)
        item = group.add(hp.echo(0x3C))
        program.exact(item, "843c")

    def script_write(self, entry):
        """Register writes in one group at its time, each answered OK, whose
        effect the script does not check."""
        group = self.program.at(self._time(entry), "register writes", timed=True)
        for address, value in entry["writes"]:
            write_ok(self.program, group, address, value)

    def script_read(self, entry):
        """Register reads in one group, each against its value."""
        group = self.program.at(self._time(entry), "register reads")
        for address, value in entry["reads"]:
            read_exact(self.program, group, address, value)

    def script_identity(self, entry):
        group = self.program.at(self._time(entry), "identity")
        for name in ("ID", "VERSION"):
            read_exact(self.program, group, name, hp.BY_NAME[name].reset)

    def script_reset_stream(self, entry):
        """Commands queued across a domain reset, so that requests keep
        arriving when the domain leaves reset."""
        program = self.program
        domain = entry["domain"]
        time_ns = self._time(entry)
        before, after = entry.get("before", 16), entry.get("after", 16)
        bit = 1 << hp.DOMAIN_BITS[domain]
        group = program.at(time_ns, "%s reset with commands queued" % domain, timed=True)
        if domain == "usb":
            reset = write_ok(program, group, "DOMAIN_RESET", self.held | bit)
            count = entry.get("echoes", 32)
            items = [group.add(hp.echo(hp.ECHO)) for _ in range(count)]
            program.expect.append(("L", items[0], items[-1], LOST_ECHO_BYTES))
            resync = program.at(time_ns + group.duration_ns() + GROUP_GAP_NS,
                                "resynchronize after the usb reset", timed=True)
            item = resync.add(hp.bad_opcode(0xFF))
            program.expect.append(("J", item))
            program.expect.append(("F", "S", reset, item))
            return

        if domain == "core":
            command = hp.read("PAUSE_QUANTA")
            good = response_hex(0x82, hp.OK, hp.BY_NAME["PAUSE_QUANTA"].reset)
        elif domain == "fast":
            command = hp.trace_read(0, 1)
            good = response_hex(0x83, hp.OK, size=hp.RECORD_BYTES)
            group.bound_ns = SDRAM_READY_NS
        else:
            raise HostError("reset_stream needs domain core, fast or usb, not %r" % domain)
        # the testbench counts response bytes, so the group declares the answers of a bridge that
        # sees the reset before the next command and its end before the command after the clear
        write_ok(program, group, "DOMAIN_RESET", self.held | bit)
        stream = [group.add(command, 2 if domain == "fast" else None) for _ in range(before)]
        clear = write_ok(program, group, "DOMAIN_RESET", self.held)
        clear_ns = time_ns + Group("T", time_ns, "", list(group.items)).duration_ns()
        stream += [group.add(command) for _ in range(after)]
        for item in stream:
            program.expect.append(("Y", item, good))
        program.expect.append(("Z", stream[0], stream[-1]))
        program.expect.append(("F", "U" if domain == "core" else "F", clear, stream[-1]))
        end = time_ns + group.duration_ns()
        if domain == "core":
            self.clears.append(Clear(time_ns, clear_ns))
            self.reset_window(time_ns, clear_ns, "frame")
            self.rearm(end + REARM_NS, "trace re-arm after the core stream", cleared=True)
        else:
            self.fast.append(FastReset(time_ns, clear_ns))
            self.reset_window(time_ns, clear_ns, "trace")
            self.rearm(end + REARM_NS, "trace re-arm after the fast stream")

    def reset_window(self, begin, end, scope):
        """Frames that a reset of the core may lose whole, or whose trace
        records a fast reset may drop, as for a reset event of the case."""
        for frame in self.case.frames:
            if not begin - self.longest - DRAIN_NS <= frame.start_ns <= end + HOST_USB_NS + RESET_RECOVERY_NS:
                continue
            if scope == "frame":
                frame.in_window = True
                frame.drop = max(frame.drop, 1)
            frame.trace_drop = max(frame.trace_drop, 1)

    def script_mdio(self, entry):
        program = self.program
        time_ns = self._time(entry)
        step = entry.get("step_ns", 40_000)
        left, right = hp.BY_NAME["MDIO_LEFT"].address, hp.BY_NAME["MDIO_RIGHT"].address
        plan = entry.get("phys", [[1, 6], [3, 2]])
        (left_phy, right_phy), (left_id, right_absent) = plan

        # write frames, busy while they run, a write while busy is ignored
        left_write = hp.mdio_word(left_phy, 4, 0x1DE5)
        right_write = hp.mdio_word(right_phy, 20, 0x6A6A)
        group = program.at(time_ns, "mdio write frames")
        write_ok(program, group, left, left_write)
        write_ok(program, group, right, right_write)
        group = program.at(time_ns + 3_000, "mdio busy")
        read_exact(program, group, left, hp.MDIO_BUSY | left_write & ~0xFFFF)
        read_exact(program, group, right, hp.MDIO_BUSY | right_write & ~0xFFFF)
        write_ok(program, group, left, hp.mdio_word(left_phy + 1, 5, 0x0BAD))
        group = program.at(time_ns + step, "mdio read frames")
        read_exact(program, group, left, left_write & ~0xFFFF)
        read_exact(program, group, right, right_write & ~0xFFFF)
        write_ok(program, group, left, hp.mdio_word(left_phy, 4, read=True))
        write_ok(program, group, right, hp.mdio_word(right_phy, 20, read=True))

        # the written values come back, then reset contents and an address without a PHY
        group = program.at(time_ns + 2 * step, "mdio read data")
        read_exact(program, group, left, hp.mdio_word(left_phy, 4, 0x1DE5, read=True))
        read_exact(program, group, right, hp.mdio_word(right_phy, 20, 0x6A6A, read=True))
        write_ok(program, group, left, hp.mdio_word(left_id, 2, read=True))
        write_ok(program, group, right, hp.mdio_word(right_absent, 2, read=True))
        group = program.at(time_ns + 3 * step, "mdio reset contents")
        read_exact(program, group, left, hp.mdio_word(left_id, 2, phy_register(0, left_id, 2), read=True))
        read_exact(program, group, right, hp.mdio_word(right_absent, 2, phy_register(1, right_absent, 2), read=True))

    def script_ecc(self, entry):
        """Arms ECC_INJECT while the port is idle, so the error lands in the
        first word of the port's next Deep window."""
        program = self.program
        time_ns = self._time(entry)
        port, double = entry["port"], bool(entry.get("double", False))
        frames = self.case.port_frames(port)
        before = [frame for frame in frames if frame.start_ns < time_ns + HOST_CORE_NS]
        if before and before[-1].end_ns + GROUP_GAP_NS > time_ns:
            raise HostError("ECC_INJECT at %d ns while port %d is busy" % (time_ns, port))
        target = next((frame for frame in frames[len(before):]
                       if frame.drop != 2 and frame.result.lane_class == CLASS_DEEP), None)
        if target is None or target.drop != 0:
            raise HostError("no Deep frame on port %d after %d ns for ECC_INJECT" % (port, time_ns))
        result = target.result
        if double:
            limit = min(len(target.status.delivered), WINDOW_BYTES)
            result.cls, result.flags = CLASS_ERROR, FLAG_ECC_FATAL
            result.header_last = min(7, limit - 1)
            result.vlan_count, result.tunnel = 0, TUNNEL_NONE
            result.outer_l3 = result.outer_l4 = result.inner_l3 = result.inner_l4 = (LAYER_NONE, 0)
            self.ecc["double"] += 1
        else:
            result.flags |= FLAG_ECC_FIXED
            self.ecc["single"] += 1
        value = port | int(double) << 3
        group = program.at(time_ns, "ecc inject port %d" % port, timed=True)
        write_ok(program, group, "ECC_INJECT", value | 1 << 4)
        group = program.at(target.start_ns + 3_000, "ecc inject taken")
        read_exact(program, group, "ECC_INJECT", value)

    def script_rx_delay(self, entry):
        """A move of one port's receive delay, and its count read back once
        the move must have ended."""
        program = self.program
        time_ns = self._time(entry)
        port, target = entry["port"], entry["target"]
        if not 0 <= target < hp.TAPS:
            raise HostError("RX_DELAY target %d outside 0 to 127" % target)
        group = program.at(time_ns, "rx delay of port %d to %d" % (port, target), timed=True)
        write_ok(program, group, hp.rx_delay_address(port), target)
        group = program.at(time_ns + entry["read_after_ns"], "rx delay of port %d read back" % port)
        read_exact(program, group, hp.rx_delay_address(port), target << 8 | target)

    def script_readback(self, entry):
        time_ns = self._time(entry)
        first, count = entry.get("first", 0), entry["count"]
        group = self.program.at(time_ns, "trace readback during capture")
        if entry.get("busy", False):
            if not any(reset.begin_ns + HOST_USB_NS <= time_ns and time_ns + HOST_CORE_NS <= reset.end_ns
                       for reset in self.fast_resets()):
                raise HostError("trace read at %d ns expected BUSY outside a fast domain reset" % time_ns)
            item = group.add(hp.trace_read(first, count), 2)
            self.program.exact(item, response_hex(0x83, hp.BUSY))
            return
        self.surely_stored(first, count, time_ns)
        item = group.add(hp.trace_read(first, count))
        self.readbacks.append((item, time_ns))
        if "cycles" in entry:
            self.program.expect.append(("T", item, entry["cycles"]))

    def surely_stored(self, first, count, time_ns):
        arm = max((arm for arm in self.arms if arm.time_ns <= time_ns), key=lambda arm: arm.time_ns)
        stored = sum(1 for frame in self.case.frames
                     if frame.drop == 0 and frame.trace_drop == 0
                     and self.bounds[frame.id][0] >= arm.time_ns + HOST_CORE_NS
                     and self.bounds[frame.id][1] + STORE_NS < time_ns)
        if first + count > stored or time_ns < SDRAM_READY_NS:
            raise HostError("readback of records %d to %d at %d ns, when only %d are surely stored"
                            % (first, first + count - 1, time_ns, stored))

    def script_mid_reset(self, entry):
        """A trace read whose response a usb or fast domain reset meets at the
        byte given as a fraction of the response (cut). A usb reset cuts the
        response, and the commands queued behind it must be answered as usual;
        after a fast reset every record still owed arrives as zeros."""
        program = self.program
        time_ns = self._time(entry)
        domain, first, count = entry["domain"], entry.get("first", 0), entry["count"]
        if domain not in ("usb", "fast"):
            raise HostError("mid_reset needs domain usb or fast, not %r" % domain)
        self.surely_stored(first, count, time_ns)
        size = 2 + hp.RECORD_BYTES * count
        byte = max(3, int(size * entry.get("cut", 0.5)))
        group = program.at(time_ns, "trace read with a %s reset in its response" % domain)
        if domain == "usb":
            item = group.add(hp.trace_read(first, count), byte)
            program.expect.append(("C", item, byte, byte + CUT_SLACK_BYTES))
            program.resets.append(("usb", item, byte, USB_RESET_NS))
            for value in (0x3C, 0xC3):
                program.exact(group.add(hp.echo(value)), "84%02x" % value)
            read_exact(program, group, "ID", hp.BY_NAME["ID"].reset)
            read_exact(program, group, "VERSION", hp.BY_NAME["VERSION"].reset)
            return

        # the records already in the readback FIFO may still be sent after the reset
        whole = (byte - 2) // hp.RECORD_BYTES
        item = group.add(hp.trace_read(first, count))
        program.expect.append(("E", item, whole, min(count - 1, whole + READBACK_FIFO_RECORDS + 1)))
        length_ns = entry.get("duration_ns", 2_000)
        program.resets.append(("fast", item, byte, length_ns))
        end = time_ns + group.duration_ns() + length_ns
        for frame in self.case.frames:
            if self.bounds[frame.id][1] + STORE_NS >= time_ns and frame.start_ns <= end + RESET_RECOVERY_NS:
                raise HostError("mid_reset of the fast domain at %d ns while records of port %d frame %d may "
                                "still be written" % (time_ns, frame.port, frame.id))
        self.fast.append(FastReset(time_ns, end))
        self.after_fast(time_ns, end)

    def script_order_errors(self, entry):
        """ORDER_ERRORS and the paced bit of HOST_CONTROL in the end phase,
        after the live session: a count above 0 and paced writing when the
        chip took bytes out of order, both clear otherwise."""
        group = self.program.end("order errors", GROUP_GAP_NS)
        if entry.get("expected", False):
            read_range(self.program, group, "ORDER_ERRORS", 1, 0xFFFF)
            read_exact(self.program, group, "HOST_CONTROL", 1)
        else:
            read_exact(self.program, group, "ORDER_ERRORS", 0)
            read_exact(self.program, group, "HOST_CONTROL", 0)

    def fast_resets(self):
        return self.fast + [FastReset(begin, begin + duration) for begin, kind, argument, duration, _
                            in self.case.host_events if kind == "reset" and argument == "fast"]

    # the end phase

    def finish(self):
        program = self.program
        case = self.case
        capture = max(self.arms, key=lambda arm: arm.time_ns)
        for item, time_ns in self.readbacks:
            same = int(all(arm.time_ns <= time_ns for arm in self.arms))
            program.expect.append(("R", item, "mid", same))

        # a core reset kept without a new arming loses the capture, a kept fast reset its memory
        lost = next((clear for clear in self.clears if clear.kept and clear.begin_ns >= capture.time_ns), None)
        kept = [reset for reset in self.fast if reset.kept and reset.begin_ns >= capture.time_ns]
        live_resets = live.fast_reset_times(case)

        # frames of the last capture
        members, optional = [], []
        for frame in case.frames:
            if frame.drop == 2:
                continue
            first, last = self.bounds[frame.id]
            if last < capture.time_ns or (lost and first >= lost.begin_ns):
                frame.trace_drop = max(frame.trace_drop, 1)
                continue
            if (first >= capture.time_ns + HOST_CORE_NS and frame.trace_drop == 0 and frame.drop == 0
                    and not self.gated(frame)):
                members.append(frame)
            else:
                frame.trace_drop = max(frame.trace_drop, 1)
                optional.append(frame)
        self.check_record_fifo(members + optional)
        for reset in kept:
            self.check_quiet(reset.begin_ns, reset.end_ns + HOST_USB_NS + RESET_RECOVERY_NS, "fast")
        if lost:
            self.check_quiet(lost.begin_ns, float("inf"), "core")
        for time_ns in live_resets:
            self.check_quiet(time_ns, float("inf"), "live fast")

        config = self.config
        ring = config.ring
        ports = {frame.port for frame in members + optional}
        trigger_now = bool(capture.control & hp.CONTROL_TRIGGER_NOW)
        may_trigger = trigger_now or any(config.matches(frame.port, frame.result.cls, trace_flags(frame))
                                         for frame in members + optional)
        may_fill = len(members) + len(optional) >= ring
        single = len(ports) <= 1 and not optional
        exact = may_trigger or may_fill or bool(kept) or bool(live_resets)
        if exact and not single:
            raise HostError("the capture may trigger, wrap or stop, or a fast reset leaves it in place, which needs "
                            "every record on one port and none uncertain, but it has ports %s and %d uncertain "
                            "frames" % (sorted(ports), len(optional)))

        # the capture as the live session and the end phase find it
        view = None
        if exact or (lost and single):
            breaks = [sum(1 for frame in members if self.bounds[frame.id][0] < reset.begin_ns) for reset in kept]
            state = simulate(members, config, trigger_now, breaks)
            view = Capture(state.status, state.write_index, state.trigger_index, 0, state.valid,
                           hp.depth_taken(config.depth), dict(state.ring))
        if lost:
            memory = view.memory if view else {}
            view = Capture(0, 0, 0, 0, 0, hp.depth_taken(hp.BY_NAME["TRACE_DEPTH"].reset), memory, lost=True)
        case.capture = view
        final = view
        if view and live_resets:
            final = view.fast_reset()

        status_group = program.end("trace status and counters", 1_000)
        # a stop by the host clears armed and keeps every other status bit
        kept_bits = ~hp.STATUS_ARMED if config.disarm else ~0
        if config.disarm:
            write_ok(program, status_group, "TRACE_CONTROL", 0)
        if final:
            read_exact(program, status_group, "TRACE_STATUS", final.status & kept_bits)
            read_exact(program, status_group, "TRACE_WRITE_INDEX", final.write_index)
            read_exact(program, status_group, "TRACE_TRIGGER_INDEX", final.trigger_index)
            read_exact(program, status_group, "TRACE_VALID", final.valid)
        else:
            read_exact(program, status_group, "TRACE_STATUS", hp.STATUS_ARMED & kept_bits)
            index_item = read_range(program, status_group, "TRACE_WRITE_INDEX", len(members),
                                    len(members) + len(optional))
            read_exact(program, status_group, "TRACE_TRIGGER_INDEX", 0)
            # no reset since the arming, so every record stored since then is valid
            item = status_group.add(hp.read("TRACE_VALID"))
            program.expect.append(("N", item, index_item))
            for frame in members:
                cls, low, high, flags = expected_fields(frame)
                program.expect.append(("K", frame.port, frame.id, cls, low, high, flags))
            for frame in optional:
                program.expect.append(("O", frame.port, frame.id))
        # a record released while the trace clock is gated may be counted instead of stored
        gated = sum(1 for frame in optional if self.gated(frame))
        if gated:
            read_range(program, status_group, "TRACE_DROPS", 0, gated)
        else:
            read_exact(program, status_group, "TRACE_DROPS", 0)
        read_exact(program, status_group, "ECC_FIXED_COUNT", self.ecc["single"])
        read_exact(program, status_group, "ECC_FATAL_COUNT", self.ecc["double"])

        for time_ns, mask, value in case.status_reads:
            if time_ns is None:
                read_masked(program, status_group, GATE_STATUS, mask, value)

        ranges = stat_ranges(case, self.clears, self.longest)
        for port in range(hp.PORTS):
            group = program.end("statistics of port %d" % port)
            for counter in range(STAT_COUNT):
                item = group.add(hp.read(hp.STAT_BASE + hp.STAT_STRIDE * port + counter))
                low, high = ranges[port][counter]
                program.expect.append(("S", item, port, counter, low, high))

        # only the valid records are read back, since the other slots hold what the memory lost
        if final:
            for index, (frame, trigger) in sorted(final.memory.items()):
                if final.lost or not final.valid_index(index):
                    continue
                cls, low, high, flags = expected_fields(frame)
                program.expect.append(("X", index, frame.port, frame.id, cls, low, high,
                                       flags | (0x80 if trigger else 0)))
            spans = [] if final.lost else final.valid_spans()
            if config.readback != "all":
                raise HostError("a sampled readback needs a capture without trigger, wrap, stop or reset")
        elif config.readback == "all":
            count = min(ring, len(members) + len(optional))
            spans = [(first, min(hp.MAX_TRACE_COUNT, count - first))
                     for first in range(0, count, hp.MAX_TRACE_COUNT)]
        elif config.readback == "ring":
            # every slot of the ring, the ones the capture never wrote holding the SDRAM model's fill pattern
            if not self.settings.get("sdram_fill") or exact:
                raise HostError("readback of the whole ring needs sdram_fill and a capture that cannot fill it")
            spans = [(first, min(hp.MAX_TRACE_COUNT, ring - first)) for first in range(0, ring, hp.MAX_TRACE_COUNT)]
            program.expect.append(("M",))
        else:
            spans = [tuple(span) for span in config.readback]
            if any(first + size > len(members) for first, size in spans):
                raise HostError("a sampled readback must lie inside the %d records that are sure" % len(members))
        for first, size in spans:
            group = program.end("trace records %d to %d" % (first, first + size - 1))
            item = group.add(hp.trace_read(first, size))
            program.expect.append(("R", item, "end", 0))
            if config.readback_cycles is not None and size == hp.MAX_TRACE_COUNT:
                program.expect.append(("T", item, config.readback_cycles))

        for name in ("sdram_errors", "usb_errors", "mdio_errors", "delay_errors"):
            program.expect.append(("G", name, 0, 0))
        program.expect.append(("G", "sdram_checks", 1, 1 << 62))
        bound = self.settings.get("write_efficiency")
        if bound is not None:
            program.expect.append(("G", "sdram_write_efficiency", bound, 1))

    def sdram_ready(self, time_ns):
        """When the SDRAM that holds the records before time_ns became ready."""
        ready = [SDRAM_READY_NS]
        ready += [reset.end_ns + HOST_USB_NS + SDRAM_READY_NS for reset in self.fast if reset.end_ns < time_ns]
        ready += [clear.end_ns + SDRAM_READY_NS for clear in self.clears if clear.board and clear.end_ns < time_ns]
        return max(ready)

    def check_quiet(self, begin, end, label):
        """A reset whose records the model places exactly: every record before
        it has reached the SDRAM, and none is released until the record FIFO
        is linked again at end."""
        ready = self.sdram_ready(begin)
        for frame in self.case.frames:
            if frame.drop == 2:
                continue
            first, last = self.bounds[frame.id]
            if max(last, ready) + STORE_NS > begin and first < end:
                raise HostError("the %s reset at %d ns meets the record of port %d frame %d, released %d to %d ns; "
                                "keep the traffic quiet from Tstore before it to Treset after it"
                                % (label, begin, frame.port, frame.id, first, last))

    def check_record_fifo(self, frames):
        """Records wait in the record FIFO while the SDRAM initializes, after
        the board reset and after every fast domain reset."""
        starts = [(0.0, SDRAM_READY_NS)]
        starts += [(reset.begin_ns, reset.end_ns + HOST_USB_NS + SDRAM_READY_NS) for reset in self.fast]
        starts += [(clear.begin_ns, clear.end_ns + SDRAM_READY_NS) for clear in self.clears if clear.board]
        for begin, ready in starts:
            waiting = sum(1 for frame in frames if begin <= self.bounds[frame.id][0] < ready)
            if waiting > RECORD_FIFO_BUDGET:
                raise HostError("%d records may wait for the SDRAM to initialize before %d ns, more than "
                                "the record FIFO takes; start the traffic later" % (waiting, ready))


# trace ring of an exact capture

@dataclass
class TraceState:
    status: int = 0
    write_index: int = 0
    trigger_index: int = 0
    ring: dict = field(default_factory=dict)
    full: bool = False
    valid: int = 0

    def fast_reset(self):
        self.status |= hp.STATUS_MEMORY_RESET
        self.valid = 0
        self.ring = {}


@dataclass
class Capture:
    """The trace registers and the records that the SDRAM holds, by ring
    index, as the host finds them after the traffic."""
    status: int
    write_index: int
    trigger_index: int
    drops: int
    valid: int
    depth: int
    memory: dict
    lost: bool = False

    @property
    def ring(self):
        return 1 << self.depth

    def valid_index(self, index):
        return index < self.ring and (self.write_index - 1 - index) % self.ring < self.valid

    def valid_spans(self):
        """Trace reads of the valid records, split at the end of the ring."""
        spans = []
        first = (self.write_index - self.valid) % self.ring
        left = self.valid
        while left:
            size = min(left, self.ring - first, hp.MAX_TRACE_COUNT)
            spans.append((first, size))
            first = (first + size) % self.ring
            left -= size
        return spans

    def fast_reset(self):
        """The capture after a fast reset with no record in flight."""
        return Capture(self.status | hp.STATUS_MEMORY_RESET, self.write_index, self.trigger_index, self.drops, 0,
                       self.depth, {}, self.lost)


def simulate(frames, config, trigger_now, breaks=()):
    """The capture rules applied to the records of one port in release order.
    breaks gives, for each fast reset, the number of records stored before
    it."""
    ring_size = config.ring
    after = ring_size - config.pretrigger % ring_size - 1
    state = TraceState(status=hp.STATUS_ARMED)
    remaining = None
    breaks = sorted(breaks)
    for number, frame in enumerate(sorted(frames, key=lambda frame: frame.start_ns)):
        while breaks and breaks[0] <= number:
            breaks.pop(0)
            state.fast_reset()
        if not state.status & hp.STATUS_ARMED:
            break
        index = state.write_index
        trigger = False
        if not state.status & hp.STATUS_TRIGGERED:
            if trigger_now or config.matches(frame.port, frame.result.cls, trace_flags(frame)):
                trigger = True
                state.status |= hp.STATUS_TRIGGERED
                state.trigger_index = index
                remaining = after
        elif remaining is not None:
            remaining -= 1
        state.ring[index] = (frame, trigger)
        state.valid = min(state.valid + 1, ring_size)
        state.write_index = (index + 1) % ring_size
        if state.write_index == 0 and not config.stop_when_full:
            state.status |= hp.STATUS_WRAPPED
        stop = config.stop_when_full and index == ring_size - 1
        state.full = state.full or stop
        if stop or remaining == 0:
            state.status = (state.status & ~hp.STATUS_ARMED) | hp.STATUS_STOPPED
    if breaks:
        state.fast_reset()
    return state


# statistics since the last core reset

def stat_ranges(case, clears, longest):
    table = [[[0, 0] for _ in range(STAT_COUNT)] for _ in range(hp.PORTS)]
    last = max(clears, key=lambda clear: clear.begin_ns) if clears else None
    if last:
        recovery = RESET_RECOVERY_NS + (20_000 if last.board else 0)
        window = (last.begin_ns - longest - DRAIN_NS, last.end_ns + HOST_USB_NS + recovery)

    def add(port, counter, low, high):
        table[port][counter][0] += low
        table[port][counter][1] += high

    from .case import UNCOUNTED, counters, frame_events
    for frame in case.frames:
        if frame.reason in UNCOUNTED:
            continue
        optional = frame.in_window
        if last:
            if frame.start_ns < window[0]:
                continue
            optional = optional or frame.start_ns <= window[1]
        must, names = frame_events(frame)
        counted = not optional and not frame.admission and not frame.gate_lost
        if optional:
            names = names | {"abort", "fcs_error", "runt"} | ({"lost_start", "rx_error"} if frame.garble else set())
        for name in names:
            add(frame.port, STAT_OF_EVENT[name], int(counted and name in must), 1)
        if frame.drop == 2 and not optional:
            continue
        certain = int(frame.drop == 0 and not optional)
        for counter in (RESULTS, END_RECORDS):
            add(frame.port, counter, certain, 1)
        if certain:
            add(frame.port, CLASS_BASE + frame.result.cls, 1, 1)
            add(frame.port, BYTES, frame.status.length, frame.status.length)
        else:
            for cls in range(8):
                add(frame.port, CLASS_BASE + cls, 0, 1)
            add(frame.port, BYTES, 0, frame.status.length)

    for port, count in case.lost_starts.items():
        add(port, LOST_STARTS, 0 if last else count, count)

    # a pass of the eye's edge can add a lost start, or a frame started inside another
    for port, count in live.crossings(case).items():
        for name in ("fcs_error", "rx_error", "runt", "lost_start"):
            add(port, STAT_OF_EVENT[name], 0, count)
        for counter in [RESULTS, END_RECORDS] + [CLASS_BASE + cls for cls in range(8)]:
            add(port, counter, 0, count)
        add(port, BYTES, 0, count * max((len(frame.data) for frame in case.port_frames(port)), default=0))

    whole = counters(case)
    for port in range(hp.PORTS):
        for name in ("admission_drop", "pause_sent", "zero_pause_sent"):
            low, high = whole[(port, name)]
            table[port][MAC_COUNTERS.index(name)] = [low if not last else 0, high]
        results = table[port][RESULTS][1]
        if case.settings.get("check_latency", 0):
            table[port][LATE] = [0, 0]
            table[port][MAX_LATENCY] = [0, 100]
        else:
            table[port][LATE] = [0, results]
            table[port][MAX_LATENCY] = [0, 0xFFFF]
    return table


def plan(case):
    planner = Planner(case)
    busy_until = planner.run()
    return planner.program, busy_until
