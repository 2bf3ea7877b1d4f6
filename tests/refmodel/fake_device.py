import os

from parser_host import protocol as hp

from refmodel import host
from refmodel.case import UNCOUNTED, trace_record
from refmodel.check import fill_record
from refmodel.codes import CLASS_DEEP

LATENCY = 20
RELEASE_NS = 500
MDIO_FRAME_NS = 30_720


def stat_of(address):
    offset = address - hp.STAT_BASE
    if not 0 <= offset < hp.STAT_STRIDE * hp.PORTS or offset % hp.STAT_STRIDE >= host.STAT_COUNT:
        return None
    return offset // hp.STAT_STRIDE, offset % hp.STAT_STRIDE


class Device:
    """The registers, trace and statistics as the interface manual describes
    them, driven by host.stim and a case's frames without any timing inside
    the device. It writes host.log and results.log as the testbench would."""

    def __init__(self, case, folder):
        self.case = case
        self.folder = folder
        self.registers = {register.address: register.reset for register in hp.REGISTERS if register.access == "RW"}
        self.held = 0
        self.stopped = [0] * hp.PORTS
        self.delays = [hp.RX_DELAY_RESET & 0x7F] * hp.PORTS
        self.stats = [[0] * host.STAT_COUNT for _ in range(hp.PORTS)]
        self.mac = [[0] * 11 for _ in range(hp.PORTS)]
        self.sdram = {}
        self.trace = {}
        self.reset_trace()
        self.mdio = [{"busy_until": -1, "word": 0, "data": 0, "pending": None} for _ in range(2)]
        self.phy = {}
        self.ecc = None
        self.ecc_counts = [0, 0]
        self.host_lines = []
        self.results = []
        self.sequence = [0] * hp.PORTS
        self.core_holds = []
        self.released = {}
        self.now = 0
        self.sent = 0
        self.resets = []

    # trace unit

    def reset_trace(self):
        self.trace = dict(armed=False, triggered=False, stopped=False, wrapped=False, write_index=0,
                          trigger_index=0, drops=0, now=False, remaining=None, valid=0, memory_reset=False)

    def fast_reset(self):
        """The SDRAM is initialized again, and the count restarts at once,
        since this device has no record FIFO to relink."""
        self.sdram = {}
        self.trace.update(valid=0, memory_reset=True)

    def control(self, value):
        trace = self.trace
        if value & hp.CONTROL_ARM:
            self.reset_trace()
            trace = self.trace
            trace.update(armed=True, now=bool(value & hp.CONTROL_TRIGGER_NOW))
        else:
            trace["armed"] = False

    def record(self, frame, result_flags_record):
        trace = self.trace
        if not trace["armed"]:
            return
        if self.held >> hp.RESET_FAST & 1:
            trace["drops"] += 1
            return
        ring = 1 << hp.depth_taken(self.registers[hp.BY_NAME["TRACE_DEPTH"].address])
        config = host.TraceConfig(match=self.registers[hp.BY_NAME["TRACE_MATCH"].address])
        record = result_flags_record
        index = trace["write_index"]
        if not trace["triggered"]:
            if trace["now"] or config.matches(record.port, record.cls, record.flags):
                record.flags |= 0x80
                trace.update(triggered=True, trigger_index=index, now=False)
                pretrigger = self.registers[hp.BY_NAME["TRACE_PRETRIGGER"].address]
                trace["remaining"] = ring - pretrigger % ring - 1
        elif trace["remaining"] is not None:
            trace["remaining"] -= 1
        self.sdram[index] = record.to_bytes()
        trace["valid"] = min(trace["valid"] + 1, ring)
        stop_full = self.registers[hp.BY_NAME["TRACE_CONTROL"].address] & hp.CONTROL_STOP_WHEN_FULL
        trace["write_index"] = (index + 1) % ring
        if trace["write_index"] == 0 and not stop_full:
            trace["wrapped"] = True
        if (stop_full and index == ring - 1) or trace["remaining"] == 0:
            trace.update(armed=False, stopped=True)

    def trace_status(self):
        trace = self.trace
        return (int(trace["armed"]) | int(trace["triggered"]) << 1 | int(trace["stopped"]) << 2 |
                int(trace["wrapped"]) << 3 | int(trace["memory_reset"]) << 4)

    # register access

    def core_reset(self, time_ns):
        for register in hp.REGISTERS:
            if register.access == "RW" and register.domain == "core":
                self.registers[register.address] = register.reset
        self.reset_trace()
        self.stats = [[0] * host.STAT_COUNT for _ in range(hp.PORTS)]
        self.mac = [[0] * 11 for _ in range(hp.PORTS)]
        self.ecc_counts = [0, 0]
        # an mdio frame runs on to its end, so a write still reaches its phy and only a read's result is lost
        for bus in range(2):
            self.mdio_update(bus, time_ns)
            master = self.mdio[bus]
            if master["pending"] is not None and master["pending"][3]:
                master["pending"] = None
            master.update(word=0, data=0)
        self.results.append("C %d" % time_ns)

    def mdio_update(self, bus, time_ns):
        master = self.mdio[bus]
        if master["pending"] is not None and time_ns >= master["busy_until"]:
            phy, register, data, reading = master["pending"]
            if reading:
                master["data"] = self.phy.get((bus, phy, register), host.phy_register(bus, phy, register))
            else:
                self.phy[(bus, phy, register)] = data
            master["pending"] = None

    def gate_status(self, time_ns):
        """A cleared unit is closed at once, and a cleared port stays stopping
        while another gate holds its frames or a frame admitted before the
        request is still on the line."""
        enable = self.registers[hp.BY_NAME["UNIT_ENABLE"].address]
        status = ~enable & 0x7F00
        held = enable & 0x3F00 != 0x3F00
        for port in range(hp.PORTS):
            if enable >> port & 1:
                continue
            busy = any(frame.sfd_ns < self.stopped[port] and frame.end_ns > time_ns
                       for frame in self.case.port_frames(port))
            status |= 1 << (16 + port) if held or busy else 1 << port
        return status

    def write(self, time_ns, address, value):
        name = hp.name_of(address)
        if stat_of(address):
            if self.core_held():
                return hp.BUSY
            port, counter = stat_of(address)
            self.stats[port][counter] = 0
            return hp.OK
        if hp.RX_DELAY_BASE <= address < hp.RX_DELAY_BASE + hp.PORTS:
            # a move ends at once here, since no case reads the register while it is busy
            if self.core_held():
                return hp.BUSY
            self.delays[address - hp.RX_DELAY_BASE] = value & 0x7F
            return hp.OK
        if name == "ORDER_ERRORS":
            return hp.OK
        if address not in self.registers:
            return hp.BAD_ADDRESS
        if hp.domain_of(address) == "core" and self.core_held():
            return hp.BUSY
        if name == "DOMAIN_RESET":
            before = self.held
            self.held = value & 0x7FF
            if self.held >> hp.RESET_CORE & 1 and not before >> hp.RESET_CORE & 1:
                self.core_reset(time_ns)
                self.core_holds.append([time_ns, None])
            if before >> hp.RESET_CORE & 1 and not self.held >> hp.RESET_CORE & 1:
                self.core_holds[-1][1] = time_ns
            if self.held >> hp.RESET_FAST & 1 and not before >> hp.RESET_FAST & 1:
                self.fast_reset()
            return hp.OK
        if name in ("MDIO_LEFT", "MDIO_RIGHT"):
            bus = 0 if name == "MDIO_LEFT" else 1
            self.mdio_update(bus, time_ns)
            master = self.mdio[bus]
            if time_ns < master["busy_until"]:
                return hp.OK
            master["word"] = value & 0x07FF0000 | (value & 0xFFFF)
            master["busy_until"] = time_ns + MDIO_FRAME_NS
            master["pending"] = (value >> 21 & 0x1F, value >> 16 & 0x1F, value & 0xFFFF, bool(value & hp.MDIO_READ))
            return hp.OK
        if name == "UNIT_ENABLE":
            for port in range(hp.PORTS):
                if self.registers[address] >> port & 1 and not value >> port & 1:
                    self.stopped[port] = time_ns
        if name == "TRACE_DEPTH":
            value = hp.depth_taken(value)
        if name == "ECC_INJECT" and value & 0x10:
            port = value & 7
            targets = [frame for frame in self.case.port_frames(port)
                       if frame.start_ns >= time_ns and frame.drop != 2 and frame.result.lane_class == CLASS_DEEP]
            self.ecc = targets[0] if targets else None
        self.registers[address] = value & hp.BY_ADDRESS[address].bits
        if name == "TRACE_CONTROL":
            self.control(value)
        return hp.OK

    def read(self, time_ns, address):
        name = hp.name_of(address)
        stat = stat_of(address)
        if stat:
            return (hp.BUSY, 0) if self.core_held() else (hp.OK, self.stats[stat[0]][stat[1]])
        if hp.RX_DELAY_BASE <= address < hp.RX_DELAY_BASE + hp.PORTS:
            count = self.delays[address - hp.RX_DELAY_BASE]
            return (hp.BUSY, 0) if self.core_held() else (hp.OK, count << 8 | count)
        if address == host.GATE_STATUS:
            return (hp.BUSY, 0) if self.core_held() else (hp.OK, self.gate_status(time_ns))
        if address not in hp.BY_ADDRESS:
            return hp.BAD_ADDRESS, 0
        if hp.domain_of(address) == "core" and self.core_held():
            return hp.BUSY, 0
        values = {
            "PORT_STATUS": (self.held & 0xFF) << 8,
            "ECC_FIXED_COUNT": self.ecc_counts[0],
            "ECC_FATAL_COUNT": self.ecc_counts[1],
            "PHY_INTERRUPT": 0,
            "TRACE_STATUS": self.trace_status(),
            "TRACE_WRITE_INDEX": self.trace["write_index"],
            "TRACE_TRIGGER_INDEX": self.trace["trigger_index"],
            "TRACE_DROPS": self.trace["drops"],
            "TRACE_VALID": self.trace["valid"],
        }
        if name in ("MDIO_LEFT", "MDIO_RIGHT"):
            bus = 0 if name == "MDIO_LEFT" else 1
            self.mdio_update(bus, time_ns)
            master = self.mdio[bus]
            busy = hp.MDIO_BUSY if time_ns < master["busy_until"] else 0
            return hp.OK, busy | master["word"] & 0x07FF0000 | master["data"]
        if name == "DOMAIN_RESET":
            return hp.OK, self.held
        if name == "ECC_INJECT" and self.ecc is not None and self.ecc.start_ns <= time_ns:
            self.registers[address] &= ~0x10
        if address in self.registers:
            return hp.OK, self.registers[address]
        if name in values:
            return hp.OK, values[name]
        return hp.OK, hp.BY_ADDRESS[address].reset

    def core_held(self):
        return bool(self.held >> hp.RESET_CORE & 1)

    def execute(self, time_ns, data):
        """Answers one group's bytes, which arrive in the FIFO together. Each
        byte read or sent takes 1 ns, so the log keeps the order of reads and
        answers that the host checker relies on."""
        self.now = max(self.now, time_ns)
        offset = 0
        while offset < len(data):
            opcode = data[offset]
            size = hp.COMMAND_BYTES.get(opcode)
            if size is None:
                self.log_bytes("H", data[offset:])
                self.log_bytes("D", bytes([opcode | 0x80, hp.BAD_OPCODE]))
                break
            body = data[offset + 1:offset + size]
            self.log_bytes("H", data[offset:offset + size])
            offset += size
            if opcode == hp.WRITE:
                address = int.from_bytes(body[:2], "big")
                value = int.from_bytes(body[2:], "big")
                before = self.held
                out = bytes([0x81, self.write(time_ns, address, value)])
                self.first_request("U", hp.domain_of(address) == "core" or hp.stat_of(address), out)
                self.log_bytes("D", out)
                if address == hp.BY_NAME["DOMAIN_RESET"].address:
                    if value >> hp.RESET_USB & 1 and offset < len(data):
                        following = hp.COMMAND_BYTES.get(data[offset], len(data) - offset)
                        self.results.append("S %d %d" % (self.now, following))
                    if before >> hp.RESET_CORE & 1 and not value >> hp.RESET_CORE & 1:
                        self.released["U"] = self.now
                    if before >> hp.RESET_FAST & 1 and not value >> hp.RESET_FAST & 1:
                        self.released["F"] = self.now
            elif opcode == hp.READ:
                address = int.from_bytes(body, "big")
                status, value = self.read(time_ns, address)
                out = bytes([0x82, status]) + value.to_bytes(4, "big")
                self.first_request("U", hp.domain_of(address) == "core" or hp.stat_of(address), out)
                self.log_bytes("D", out)
            elif opcode == hp.TRACE_READ:
                first, count = int.from_bytes(body[:4], "big"), int.from_bytes(body[4:], "big")
                if not 1 <= count <= hp.MAX_TRACE_COUNT:
                    out = bytes([0x83, hp.BAD_ADDRESS])
                elif self.held >> hp.RESET_FAST & 1:
                    out = bytes([0x83, hp.BUSY])
                else:
                    out = bytes([0x83, hp.OK])
                    for index in range(first, first + count):
                        out += self.sdram.get(index % hp.MEMORY_RECORDS, self.unwritten(index % hp.MEMORY_RECORDS))
                self.first_request("F", True, out)
                out, cut = self.forced_reset(out)
                self.log_bytes("D", out)
                if cut and offset < len(data):
                    self.results.append("S %d %d" % (self.now, hp.COMMAND_BYTES.get(data[offset], len(data) - offset)))
            else:
                self.log_bytes("D", bytes([0x84, body[0]]))

    def forced_reset(self, out):
        """A reset_at directive met inside this response: a usb reset cuts it
        after the byte, a fast reset sends every record after the one being
        sent as zeros."""
        for domain, byte in self.resets:
            if self.sent < byte <= self.sent + len(out):
                taken = byte - self.sent
                if domain == "usb":
                    return out[:taken], True
                whole = 2 + -(-(taken - 2) // 8) * 8 if taken > 2 else 2
                self.fast_reset()
                return out[:whole] + bytes(len(out) - whole), False
        return out, False

    def unwritten(self, index):
        if self.case.settings.get("sdram_fill"):
            return fill_record(index).to_bytes(8, "big")
        return bytes(8)

    def log_bytes(self, kind, data):
        for byte in data:
            self.host_lines.append("%s %d %02x" % (kind, self.now, byte))
            self.now += 1
        if kind == "D":
            self.sent += len(data)

    def first_request(self, kind, forwarded, out):
        """The first request forwarded after a core or fast reset, one cycle
        after the release at the earliest."""
        release = self.released.get(kind)
        if release is None or not forwarded or out[1] != hp.OK:
            return
        cycle = max(1, -(-(self.now - release) // (20 if kind == "U" else 10)))
        self.results.append("%s %d %d %d" % (kind, release, self.now, cycle))
        del self.released[kind]

    # frames

    def release(self, time_ns, frame):
        result, status = frame.result, frame.status
        port = frame.port
        counts = self.stats[port]
        counts[host.RESULTS] += 1
        counts[host.END_RECORDS] += 1
        counts[host.CLASS_BASE + result.cls] += 1
        counts[host.BYTES] = (counts[host.BYTES] + status.length) & 0xFFFFFFFF
        counts[host.MAX_LATENCY] = max(counts[host.MAX_LATENCY], LATENCY)
        if frame is self.ecc:
            self.ecc_counts[1 if result.cls == 6 else 0] += 1
        stamp = int(frame.start_ns // 8)
        end_flags = status.fcs_error * 8 + status.rx_error * 4 + status.giant * 2 + status.abort
        self.results.append("Q %d %d %d %d %d %d %d %d %d %d" % (
            port, frame.id, self.sequence[port], stamp, int(time_ns / 20) & 0xFFFF, LATENCY, result.cls,
            result.flags, status.length, end_flags))
        self.sequence[port] = (self.sequence[port] + 1) % 64
        low = int(trace_record(frame, status)[8:], 16) | min(LATENCY, 127) << 8
        self.record(frame, hp.TraceRecord.from_int(stamp << 32 | low))

    def ended(self, frame):
        if frame.reason == "disabled":
            self.stats[frame.port][host.DISABLED_DROPS] += 1
            self.mac[frame.port][10] += 1
            return
        status = frame.status
        names = status.events() + (["runt"] if status.runt else [])
        for name in names:
            counter = host.MAC_COUNTERS.index(name)
            self.stats[frame.port][counter] += 1
            self.mac[frame.port][counter] += 1

    def run(self):
        events = []
        bounds = host.release_bounds(self.case)
        for frame in self.case.frames:
            if frame.reason in UNCOUNTED:
                continue
            events.append((frame.end_ns, 1, "end", frame))
            if frame.drop != 2:
                events.append((bounds[frame.id][0] + RELEASE_NS, 2, "release", frame))
        groups = []
        ending = []
        with open(os.path.join(self.folder, "host.stim")) as handle:
            for line in handle:
                fields = line.split()
                if fields[:2] == ["#!", "reset_at"]:
                    self.resets.append((fields[2], int(fields[3])))
                if not fields or fields[0].startswith("#"):
                    continue
                data = bytes(int(byte, 16) for byte in fields[3:])
                if fields[0] == "T":
                    groups.append((int(fields[1]), 0, "host", data))
                else:
                    ending.append(data)
        last = 0
        for time_ns, _, kind, payload in sorted(events + groups, key=lambda event: event[:2]):
            last = max(last, time_ns)
            if kind == "host":
                self.execute(time_ns, payload)
            elif self.core_held() or any(begin <= time_ns <= (end or 1e18) for begin, end in self.core_holds
                                         if payload.drop == 1):
                continue
            elif kind == "end":
                self.ended(payload)
            else:
                self.release(time_ns, payload)
        for port, count in self.case.lost_starts.items():
            self.stats[port][host.LOST_STARTS] += count
            self.mac[port][9] += count
        for port in self.case.settings.get("pause_expected", []):
            for counter in (7, 8):
                self.stats[port][counter] += 1
                self.mac[port][counter] += 1
        time_ns = int(last) + 20_000
        for data in ending:
            self.execute(time_ns, data)
            time_ns += 1_000
        for port in range(hp.PORTS):
            self.results.append("M %d %s" % (port, " ".join(str(value) for value in self.mac[port])))
        summary = ["P sdram_write_efficiency 0.9500", "P record_fifo_peak 12", "P sdram_checks 5000",
                   "P sdram_errors 0", "P usb_errors 0", "P mdio_errors 0", "P delay_errors 0"]
        with open(os.path.join(self.folder, "host.log"), "w") as handle:
            handle.write("\n".join(self.host_lines + summary) + "\n")
        with open(os.path.join(self.folder, "results.log"), "w") as handle:
            handle.write("\n".join(self.results) + "\n")


def simulate(case, folder):
    Device(case, folder).run()
