import io
import os
import re
import socket
import threading
import unittest

import handmade  # noqa: F401, puts the repository on the path

from parser_host import protocol
from parser_host.__main__ import main
from parser_host.device import Device

# host command protocol, as the interface manual gives it
WRITE, READ, TRACE_READ, ECHO = 0x01, 0x02, 0x03, 0x04
COMMAND_BYTES = {WRITE: 7, READ: 3, TRACE_READ: 7, ECHO: 2}
OK, BAD_ADDRESS = 0x00, 0x02
MAX_TRACE_COUNT = 4096
MEMORY_RECORDS = 1 << 22

ADDRESSES = {
    "ID": 0x0000, "VERSION": 0x0001, "SCRATCH": 0x0002, "HOST_CONTROL": 0x0003, "DOMAIN_RESET": 0x0004,
    "PORT_STATUS": 0x0005, "UNIT_ENABLE": 0x0006, "ORDER_ERRORS": 0x0007, "GATE_STATUS": 0x000A,
    "TRACE_CONTROL": 0x0040, "TRACE_MATCH": 0x0041, "TRACE_PRETRIGGER": 0x0042, "TRACE_STATUS": 0x0043,
    "TRACE_WRITE_INDEX": 0x0044, "TRACE_TRIGGER_INDEX": 0x0045, "TRACE_DROPS": 0x0046, "TRACE_DEPTH": 0x0047,
    "TRACE_VALID": 0x0048,
}
NAMES = {address: name for name, address in ADDRESSES.items()}
WRITABLE = {"SCRATCH", "HOST_CONTROL", "DOMAIN_RESET", "UNIT_ENABLE", "TRACE_CONTROL", "TRACE_MATCH",
            "TRACE_PRETRIGGER", "TRACE_DEPTH"}

ARMED, TRIGGERED, STOPPED, WRAPPED, MEMORY_RESET = 0x01, 0x02, 0x04, 0x08, 0x10
PACED = 0x1
ORDER_ERRORS_FULL = 0xFFFF

# a board that stops answering after this many trace reads, so a tool that rereads forever fails
TRACE_READ_LIMIT = 64


def record(index, stamp=1000):
    """A stored record, never zero because its length is at least 60."""
    return ((stamp + index) << 32 | (index % 8) << 29 | (index % 7) << 26 | (60 + index % 1400) << 15 |
            (1 + index % 100) << 8 | (0x01 if index % 5 == 0 else 0))


def stale(index):
    return record(index, stamp=7_000_000)


class Board:
    """The registers and the trace memory behind the bridge, answering command
    bytes. Events planted in it fire inside trace reads."""

    def __init__(self):
        self.registers = {name: 0 for name in ADDRESSES}
        self.registers.update(ID=0x50415253, VERSION=0x00010003, UNIT_ENABLE=0x7FFF, TRACE_PRETRIGGER=1024,
                              TRACE_DEPTH=22)
        self.memory = {}
        self.log = []
        self.changes = {}
        self.unpaced_disorder = set()
        self.paced_disorder = set()
        self.fast_reset_at = None

    def capture(self, depth, write_index, valid, status=TRIGGERED | STOPPED):
        """Fresh records in the valid range, stale ones in every other slot."""
        ring = 1 << depth
        self.registers.update(TRACE_DEPTH=depth, TRACE_WRITE_INDEX=write_index, TRACE_VALID=valid,
                              TRACE_STATUS=status)
        for back in range(1, valid + 1):
            index = (write_index - back) % ring
            self.memory[index] = record(index)

    def stored(self, index):
        return self.memory.get(index, stale(index))

    def paced(self):
        return bool(self.registers.get("HOST_CONTROL", PACED) & PACED)

    def answer(self, command):
        opcode = command[0]
        if opcode == WRITE:
            address = int.from_bytes(command[1:3], "big")
            value = int.from_bytes(command[3:7], "big")
            self.log.append(("write", NAMES.get(address, address), value))
            name = NAMES.get(address)
            if name == "ORDER_ERRORS":
                self.registers[name] = 0
                return bytes([0x81, OK])
            if name not in WRITABLE:
                return bytes([0x81, BAD_ADDRESS])
            self.registers[name] = value & (PACED if name == "HOST_CONTROL" else 0xFFFFFFFF)
            return bytes([0x81, OK])
        if opcode == READ:
            address = int.from_bytes(command[1:3], "big")
            name = NAMES.get(address, address)
            self.log.append(("read", name))
            if name not in self.registers:
                return bytes([0x82, BAD_ADDRESS, 0, 0, 0, 0])
            return bytes([0x82, OK]) + self.registers[name].to_bytes(4, "big")
        if opcode == TRACE_READ:
            return self.trace_read(int.from_bytes(command[1:5], "big"), int.from_bytes(command[5:7], "big"))
        if opcode == ECHO:
            return bytes([0x84, command[1]])
        raise ValueError("opcode 0x%02x" % opcode)

    def trace_read(self, first, count):
        paced = self.paced()
        self.log.append(("trace", first, count, paced))
        if not 1 <= count <= MAX_TRACE_COUNT:
            return bytes([0x83, BAD_ADDRESS])

        # register changes land during the first trace read
        if self.changes:
            self.registers.update(self.changes)
            self.changes = {}

        indices = [(first + offset) % MEMORY_RECORDS for offset in range(count)]
        data = bytearray()
        for index in indices:
            if index == self.fast_reset_at:
                self.fast_reset_at = None
                self.registers["TRACE_STATUS"] |= MEMORY_RESET
                self.registers["TRACE_VALID"] = 0
                self.memory.clear()
                data += bytes(8 * (count - len(data) // 8))
                break
            data += self.stored(index).to_bytes(8, "big")

        # a byte taken out of order swaps two different neighbours in the response
        planted = self.paced_disorder if paced else self.unpaced_disorder
        for index in sorted(planted.intersection(indices)):
            planted.discard(index)
            offset = 8 * indices.index(index)
            pair = next(i for i in range(offset, offset + 7) if data[i] != data[i + 1])
            data[pair], data[pair + 1] = data[pair + 1], data[pair]
            self.registers["ORDER_ERRORS"] = min(self.registers["ORDER_ERRORS"] + 1, ORDER_ERRORS_FULL)
        return bytes([0x83, OK]) + bytes(data)

    def trace_reads(self):
        return [entry for entry in self.log if entry[0] == "trace"]


class Bridge(threading.Thread):
    """Frames the command bytes from one end of a socket pair and answers each
    from the board."""

    def __init__(self, descriptor, board):
        super().__init__(daemon=True)
        self.descriptor = descriptor
        self.board = board
        self.failure = None

    def take(self, size):
        data = b""
        while len(data) < size:
            chunk = os.read(self.descriptor, size - len(data))
            if not chunk:
                raise EOFError
            data += chunk
        return data

    def run(self):
        try:
            while len(self.board.trace_reads()) < TRACE_READ_LIMIT:
                opcode = self.take(1)[0]
                if opcode not in COMMAND_BYTES:
                    self.failure = "opcode 0x%02x" % opcode
                    return
                response = self.board.answer(bytes([opcode]) + self.take(COMMAND_BYTES[opcode] - 1))
                view = memoryview(response)
                while view:
                    view = view[os.write(self.descriptor, view):]
            self.failure = "more than %d trace reads" % TRACE_READ_LIMIT
        except (EOFError, OSError):
            return
        except Exception as error:
            self.failure = repr(error)
        finally:
            os.close(self.descriptor)


class Session(unittest.TestCase):

    def run_tool(self, board, *arguments):
        host, far = socket.socketpair()
        bridge = Bridge(os.dup(far.fileno()), board)
        far.close()
        bridge.start()
        out, errors = io.StringIO(), io.StringIO()
        try:
            code = main(list(arguments), out=out, errors=errors, device=Device(host.fileno(), timeout=5.0))
        finally:
            host.close()
            bridge.join(5.0)
        self.assertIsNone(bridge.failure)
        return code, out.getvalue(), errors.getvalue()

    def dump(self, board, first, count):
        code, text, errors = self.run_tool(board, "dump", str(first), str(count))
        return code, text.splitlines(), errors

    def assertDump(self, lines, first, count, expected):
        """expected(index) gives (reason, None) for a lost record and
        (None, value) for one that must be decoded."""
        self.assertEqual(len(lines), count + 1, "one line per record and the summary")
        decoded = lost = 0
        for offset, line in enumerate(lines[:-1]):
            index = (first + offset) % MEMORY_RECORDS
            reason, value = expected(index)
            fields = line.split()
            if reason is None:
                match = re.match(r"\s*(\d+)\s+(?:0x)?([0-9a-fA-F]{16})\s+(.+)$", line)
                self.assertIsNotNone(match, "record %d: %r" % (index, line))
                self.assertEqual(int(match.group(1)), index, line)
                self.assertEqual(int(match.group(2), 16), value, "record %d: %r" % (index, line))
                self.assertIn(protocol.TraceRecord.from_int(value).describe(), line)
                decoded += 1
            else:
                self.assertEqual(fields[1:], ["lost", reason], "record %d: %r" % (index, line))
                self.assertEqual(int(fields[0]), index, line)
                lost += 1
        self.assertEqual(lines[-1].split(), ["records", str(count), "decoded", str(decoded), "lost", str(lost)])
        return decoded, lost

    def ranged(self, board, valid_indices):
        def expected(index):
            if index not in valid_indices:
                return "invalid", None
            value = board.stored(index)
            return ("zero", None) if value == 0 else (None, value)
        return expected

    def assertCovered(self, board, first, count):
        """The trace reads cover the dump in order, each of 1 to 4,096 records,
        counting a range read again at once only once."""
        spans = []
        for _, start, size, _ in board.trace_reads():
            self.assertTrue(1 <= size <= MAX_TRACE_COUNT, size)
            if not spans or spans[-1] != (start, size):
                spans.append((start, size))
        position = first
        for start, size in spans:
            self.assertEqual(start, position % MEMORY_RECORDS)
            position += size
        self.assertEqual(position, first + count)


class Status(Session):

    def status(self, board):
        code, text, errors = self.run_tool(board, "status")
        self.assertEqual((code, errors), (0, ""))
        lines = text.splitlines()
        figures = {line.split()[0]: line.split()[1:] for line in lines[2:]}
        return lines, figures

    def test_memory_reset_valid_and_order_errors(self):
        board = Board()
        board.capture(depth=10, write_index=300, valid=12, status=TRIGGERED | STOPPED | MEMORY_RESET)
        board.registers["ORDER_ERRORS"] = 3
        lines, figures = self.status(board)
        self.assertEqual(lines[0], "version 0x00010003 release 1.3")
        self.assertEqual(lines[1].split(), ["status", "triggered", "stopped", "memory-reset"])
        self.assertEqual(figures["valid"], ["12"])
        self.assertEqual(figures["order_errors"], ["3"])
        self.assertEqual(figures["write_index"], ["300"])
        self.assertEqual(figures["depth"], ["10"])

    def test_memory_reset_alone_is_not_idle(self):
        board = Board()
        board.capture(depth=4, write_index=0, valid=0, status=MEMORY_RESET)
        lines, figures = self.status(board)
        self.assertEqual(lines[1].split(), ["status", "memory-reset"])
        self.assertEqual(figures["valid"], ["0"])
        self.assertEqual(figures["order_errors"], ["0"])

    def test_gates_of_release_1_4(self):
        board = Board()
        board.registers["VERSION"] = 0x00010004
        board.capture(depth=4, write_index=5, valid=16, status=TRIGGERED | STOPPED | WRAPPED)
        # port 1 and engines 2 and 3 closed, port 6 and the rejoin stopping
        board.registers["GATE_STATUS"] = 1 << 1 | 1 << 11 | 1 << 12 | 1 << 22 | 1 << 24
        lines, figures = self.status(board)
        self.assertEqual(board.log[-1], ("read", "GATE_STATUS"))
        self.assertEqual(lines[0], "version 0x00010004 release 1.4")
        self.assertEqual(figures["gates_closed"], ["port1", "engine2", "engine3"])
        self.assertEqual(figures["ports_stopping"], ["6"])
        self.assertEqual(figures["rejoin_stopping"], ["yes"])
        self.assertEqual(figures["valid"], ["16"])

    def test_every_gate_open(self):
        board = Board()
        board.registers["VERSION"] = 0x00010004
        board.capture(depth=4, write_index=0, valid=0, status=0)
        lines, figures = self.status(board)
        self.assertEqual(lines[1:2], ["status idle"])
        self.assertEqual(lines[-3:], ["gates_closed none", "ports_stopping none", "rejoin_stopping no"])

    def test_release_1_3_prints_no_gates(self):
        board = Board()
        board.capture(depth=4, write_index=5, valid=16)
        board.registers["GATE_STATUS"] = 0x1FF7FFF
        lines, figures = self.status(board)
        self.assertNotIn(("read", "GATE_STATUS"), board.log)
        self.assertNotIn("gates_closed", figures)
        self.assertNotIn("ports_stopping", figures)
        self.assertNotIn("rejoin_stopping", figures)

    def test_no_memory_reset(self):
        board = Board()
        board.capture(depth=4, write_index=5, valid=16, status=TRIGGERED | STOPPED | WRAPPED)
        board.registers["ORDER_ERRORS"] = 65535
        lines, figures = self.status(board)
        self.assertEqual(lines[1].split(), ["status", "triggered", "stopped", "wrapped"])
        self.assertEqual(figures["valid"], ["16"])
        self.assertEqual(figures["order_errors"], ["65535"])


class ValidRange(Session):

    def check(self, depth, write_index, valid, first, count):
        board = Board()
        board.capture(depth, write_index, valid)
        ring = 1 << depth
        inside = {(write_index - back) % ring for back in range(1, valid + 1)}
        code, lines, errors = self.dump(board, first, count)
        self.assertEqual((code, errors), (0, ""))
        self.assertCovered(board, first, count)
        return self.assertDump(lines, first, count, self.ranged(board, inside))

    def test_range_without_wrap(self):
        self.assertEqual(self.check(depth=4, write_index=12, valid=8, first=0, count=16), (8, 8))

    def test_range_around_the_ring(self):
        self.assertEqual(self.check(depth=4, write_index=5, valid=10, first=0, count=16), (10, 6))

    def test_part_of_a_wrapped_range(self):
        self.assertEqual(self.check(depth=4, write_index=5, valid=10, first=3, count=10), (4, 6))

    def test_no_valid_record(self):
        self.assertEqual(self.check(depth=4, write_index=9, valid=0, first=0, count=16), (0, 16))

    def test_whole_ring_valid(self):
        self.assertEqual(self.check(depth=4, write_index=7, valid=16, first=0, count=16), (16, 0))

    def test_write_index_zero(self):
        self.assertEqual(self.check(depth=5, write_index=0, valid=20, first=0, count=32), (20, 12))

    def test_many_reads_around_the_ring(self):
        # 16,384 records need four trace reads, and the valid range wraps inside the last one
        self.assertEqual(self.check(depth=14, write_index=1000, valid=12000, first=0, count=16384),
                         (12000, 4384))

    def test_across_the_end_of_the_memory(self):
        self.assertEqual(self.check(depth=22, write_index=4, valid=10, first=MEMORY_RECORDS - 8, count=16),
                         (10, 6))

    def test_slots_past_the_ring(self):
        # memory slots 16 and 17 lie outside a ring of 16 records
        board = Board()
        board.capture(depth=4, write_index=3, valid=16)
        code, lines, errors = self.dump(board, 14, 4)
        self.assertEqual(code, 0)
        self.assertEqual(len(lines), 5)
        for line, index in zip(lines[:2], (14, 15)):
            self.assertEqual(int(line.split()[0]), index)
            self.assertEqual(int(line.split()[1].removeprefix("0x"), 16), board.stored(index))
        for line in lines[2:4]:
            self.assertEqual(line.split()[1:], ["lost", "invalid"])
        self.assertEqual(lines[-1].split(), ["records", "4", "decoded", "2", "lost", "2"])


class LostRecords(Session):

    def test_zero_record(self):
        board = Board()
        board.capture(depth=4, write_index=12, valid=8)
        board.memory[6] = 0
        code, lines, errors = self.dump(board, 0, 16)
        self.assertEqual(code, 0)
        self.assertEqual(self.assertDump(lines, 0, 16, self.ranged(board, set(range(4, 12)))), (7, 9))
        self.assertEqual(lines[6].split()[1:], ["lost", "zero"])

    def test_invalid_comes_before_zero(self):
        board = Board()
        board.capture(depth=4, write_index=12, valid=8)
        board.memory[2] = 0
        code, lines, errors = self.dump(board, 0, 16)
        self.assertEqual(lines[2].split()[1:], ["lost", "invalid"])
        self.assertEqual(lines[-1].split(), ["records", "16", "decoded", "8", "lost", "8"])

    def changed(self, **changes):
        board = Board()
        board.capture(depth=4, write_index=12, valid=8)
        board.memory[6] = 0
        board.changes = changes
        code, lines, errors = self.dump(board, 0, 16)
        self.assertEqual(code, 0)
        self.assertDump(lines, 0, 16, lambda index: ("changed", None))
        self.assertEqual(lines[-1].split(), ["records", "16", "decoded", "0", "lost", "16"])

    def test_valid_count_changed(self):
        self.changed(TRACE_VALID=9)

    def test_memory_reset_bit_changed(self):
        self.changed(TRACE_STATUS=TRIGGERED | STOPPED | MEMORY_RESET)

    def test_write_index_changed(self):
        self.changed(TRACE_WRITE_INDEX=13)

    def test_other_figures_may_change(self):
        # only the valid count, the memory reset bit and the write index decide
        board = Board()
        board.capture(depth=4, write_index=12, valid=8, status=ARMED | TRIGGERED)
        board.changes = dict(TRACE_STATUS=TRIGGERED | STOPPED, TRACE_DROPS=40, TRACE_TRIGGER_INDEX=9)
        code, lines, errors = self.dump(board, 0, 16)
        self.assertEqual(code, 0)
        self.assertEqual(self.assertDump(lines, 0, 16, self.ranged(board, set(range(4, 12)))), (8, 8))

    def test_memory_reset_before_the_dump(self):
        board = Board()
        board.capture(depth=4, write_index=12, valid=3, status=TRIGGERED | STOPPED | MEMORY_RESET)
        code, lines, errors = self.dump(board, 0, 16)
        self.assertEqual(code, 0)
        self.assertEqual(self.assertDump(lines, 0, 16, self.ranged(board, {9, 10, 11})), (3, 13))

    def test_fast_reset_during_a_dump(self):
        # the rest of the cut response arrives as zeros and later reads see the memory after its initialization
        board = Board()
        board.capture(depth=14, write_index=0, valid=16384)
        board.fast_reset_at = 5000
        code, lines, errors = self.dump(board, 0, 10000)
        self.assertEqual(code, 0)
        self.assertDump(lines, 0, 10000, lambda index: ("changed", None))

    def test_registers_read_around_the_trace_reads(self):
        board = Board()
        board.capture(depth=14, write_index=0, valid=16384)
        self.assertEqual(self.dump(board, 0, 10000)[0], 0)
        positions = [place for place, entry in enumerate(board.log) if entry[0] == "trace"]
        for name in ("TRACE_VALID", "TRACE_STATUS", "TRACE_WRITE_INDEX"):
            reads = [place for place, entry in enumerate(board.log) if entry == ("read", name)]
            self.assertTrue(reads and reads[0] < positions[0], "%s read before the first trace read" % name)
            self.assertTrue(reads[-1] > positions[-1], "%s read after the last trace read" % name)


class OrderErrors(Session):

    def board(self):
        board = Board()
        board.capture(depth=14, write_index=0, valid=16384)
        return board

    def assertCheckedAfterEveryRead(self, board):
        positions = [place for place, entry in enumerate(board.log) if entry[0] == "trace"]
        self.assertTrue(positions)
        for place, end in zip(positions, positions[1:] + [len(board.log)]):
            self.assertIn(("read", "ORDER_ERRORS"), board.log[place + 1:end],
                          "ORDER_ERRORS read after trace read %r" % (board.log[place],))

    def test_read_after_every_trace_read(self):
        board = self.board()
        board.registers["ORDER_ERRORS"] = 7
        code, lines, errors = self.dump(board, 0, 10000)
        self.assertEqual((code, errors), (0, ""))
        self.assertCovered(board, 0, 10000)
        self.assertGreaterEqual(len(board.trace_reads()), 3)
        self.assertCheckedAfterEveryRead(board)
        after = [entry for entry in board.log if entry == ("read", "ORDER_ERRORS")]
        self.assertGreaterEqual(len(after), len(board.trace_reads()))

        # a count that stays put, even above zero, needs no pacing
        self.assertFalse([entry for entry in board.log if entry[:2] == ("write", "HOST_CONTROL")])
        self.assertFalse(any(paced for _, _, _, paced in board.trace_reads()))
        self.assertEqual(self.assertDump(lines, 0, 10000, lambda index: (None, board.stored(index))), (10000, 0))

    def test_range_read_again_paced(self):
        board = self.board()
        board.registers["ORDER_ERRORS"] = 5
        board.unpaced_disorder = {5000}
        code, lines, errors = self.dump(board, 0, 10000)
        self.assertEqual(code, 0)
        self.assertCovered(board, 0, 10000)
        self.assertCheckedAfterEveryRead(board)

        # the read that held the disorder, then the same range once more with paced writing
        reads = board.trace_reads()
        place = next(number for number, (_, start, size, _) in enumerate(reads) if start <= 5000 < start + size)
        _, start, size, paced = reads[place]
        self.assertFalse(paced)
        self.assertEqual(reads[place + 1][1:], (start, size, True))
        self.assertTrue(all(paced for _, _, _, paced in reads[place + 1:]), "later reads stay paced")
        self.assertFalse(any(paced for _, _, _, paced in reads[:place]))

        # paced writing set once and never cleared
        writes = [entry[2] for entry in board.log if entry[:2] == ("write", "HOST_CONTROL")]
        self.assertTrue(writes and writes[0] & PACED)
        self.assertTrue(all(value & PACED for value in writes))
        self.assertTrue(board.registers["HOST_CONTROL"] & PACED)

        self.assertEqual(errors.splitlines(),
                         ["order errors 6, range %d to %d read again paced" % (start, start + size - 1)])
        self.assertEqual(self.assertDump(lines, 0, 10000, lambda index: (None, board.stored(index))), (10000, 0))

    def test_range_read_again_in_a_short_dump(self):
        board = Board()
        board.capture(depth=4, write_index=12, valid=8)
        board.unpaced_disorder = {7}
        code, lines, errors = self.dump(board, 4, 8)
        self.assertEqual(code, 0)
        self.assertEqual(board.trace_reads(), [("trace", 4, 8, False), ("trace", 4, 8, True)])
        self.assertEqual(errors.splitlines(), ["order errors 1, range 4 to 11 read again paced"])
        self.assertEqual(self.assertDump(lines, 4, 8, lambda index: (None, board.stored(index))), (8, 0))

    def test_change_during_the_paced_read(self):
        board = self.board()
        board.unpaced_disorder = {5000}
        board.paced_disorder = {5000}
        code, lines, errors = self.dump(board, 0, 10000)
        self.assertEqual(code, 1)
        self.assertTrue(errors)
        self.assertEqual(lines, [])

    def test_change_with_pacing_already_on(self):
        board = self.board()
        board.registers["HOST_CONTROL"] = PACED
        board.paced_disorder = {5000}
        code, lines, errors = self.dump(board, 0, 10000)
        self.assertEqual(code, 1)
        self.assertTrue(errors)
        self.assertEqual(lines, [])

    def test_saturated_count(self):
        board = self.board()
        board.registers["ORDER_ERRORS"] = ORDER_ERRORS_FULL
        code, lines, errors = self.dump(board, 0, 10000)
        self.assertEqual(code, 0)
        self.assertCovered(board, 0, 10000)
        self.assertTrue(all(paced for _, _, _, paced in board.trace_reads()))
        self.assertEqual(errors.splitlines(), ["order errors 65535 saturated, every range read paced"])


class EarlierImages(Session):
    """Images of release 1.2 and before have no HOST_CONTROL, ORDER_ERRORS or
    TRACE_VALID, and their bridge always writes paced."""

    def board(self):
        board = Board()
        board.capture(depth=4, write_index=12, valid=0, status=TRIGGERED | STOPPED)
        for name in ("HOST_CONTROL", "ORDER_ERRORS", "TRACE_VALID"):
            del board.registers[name]
        board.registers["VERSION"] = 0x00010002
        return board

    def test_status(self):
        code, text, errors = self.run_tool(self.board(), "status")
        self.assertEqual((code, errors), (0, ""))
        names = [line.split()[0] for line in text.splitlines()]
        self.assertEqual(names, ["version", "status", "write_index", "trigger_index", "drops", "depth"])

    def test_dump_marks_only_zero_records(self):
        board = self.board()
        board.memory[6] = 0
        code, lines, errors = self.dump(board, 0, 16)
        self.assertEqual((code, errors), (0, ""))
        self.assertEqual(self.assertDump(lines, 0, 16, self.ranged(board, set(range(16)))), (15, 1))
        self.assertFalse([entry for entry in board.log if entry[0] == "write"])


if __name__ == "__main__":
    unittest.main()
