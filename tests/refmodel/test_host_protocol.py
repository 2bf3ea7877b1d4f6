import argparse
import contextlib
import io
import os
import socket
import threading
import unittest

import handmade  # noqa: F401, puts the repository on the path

from parser_host import protocol as hp
from parser_host.__main__ import main
from parser_host.device import Device, DeviceError


class Encoding(unittest.TestCase):

    def test_command_bytes(self):
        self.assertEqual(hp.write("SCRATCH", 0x12345678).encode().hex(), "01000212345678")
        self.assertEqual(hp.read(0x1041).encode().hex(), "021041")
        self.assertEqual(hp.trace_read(0x010203, 4096).encode().hex(), "03000102031000")
        self.assertEqual(hp.echo(0xA5).encode().hex(), "04a5")
        self.assertEqual(hp.bad_opcode(0x7F).encode().hex(), "7f")
        with self.assertRaises(ValueError):
            hp.bad_opcode(hp.READ)

    def test_round_trip(self):
        commands = [hp.write(0x40, 1), hp.read(0x1000), hp.trace_read(7, 3), hp.echo(0)]
        decoded, rest = hp.decode_commands(b"".join(command.encode() for command in commands))
        self.assertEqual(decoded, commands)
        self.assertEqual(rest, b"")

    def test_bad_opcode_ends_the_stream(self):
        decoded, rest = hp.decode_commands(bytes.fromhex("0411" "a5" "020000"))
        self.assertEqual([command.opcode for command in decoded], [hp.ECHO, 0xA5])
        self.assertEqual(rest, bytes.fromhex("020000"))

    def test_cut_command(self):
        with self.assertRaises(ValueError):
            hp.decode_commands(bytes.fromhex("010002"))


class Registers(unittest.TestCase):

    def test_table_against_the_manual(self):
        rows = {register.name: (register.address, register.access, register.reset) for register in hp.REGISTERS}
        self.assertEqual(rows["ID"], (0x0000, "RO", 0x50415253))
        self.assertEqual(rows["VERSION"], (0x0001, "RO", 0x00010004))
        self.assertEqual(rows["DOMAIN_RESET"], (0x0004, "RW", 0))
        self.assertEqual(rows["UNIT_ENABLE"], (0x0006, "RW", 0x7FFF))
        self.assertEqual(rows["MAC_ADDRESS_HIGH"], (0x0008, "RW", 0x200))
        self.assertEqual(rows["GATE_STATUS"], (0x000A, "RO", 0))
        self.assertEqual(hp.BY_NAME["GATE_STATUS"].bits, 0x01FF7FFF)
        self.assertEqual(rows["PAUSE_HIGH"], (0x0011, "RW", 3072))
        self.assertEqual(rows["ECC_FATAL_COUNT"], (0x0022, "RO", 0))
        self.assertEqual(rows["PHY_INTERRUPT"], (0x0033, "RO", 0))
        self.assertEqual(rows["TRACE_PRETRIGGER"], (0x0042, "RW", 1024))
        self.assertEqual(hp.BY_NAME["TRACE_PRETRIGGER"].bits, 0xFFFFFFFF)
        self.assertEqual(rows["TRACE_DEPTH"], (0x0047, "RW", 22))
        self.assertEqual(len(rows), 30)
        self.assertEqual(len({register.address for register in hp.REGISTERS}), 30)

    def test_names_and_addresses(self):
        self.assertEqual(hp.address_of("trace_status"), 0x43)
        self.assertEqual(hp.address_of("STAT[3][19]"), 0x1000 + 3 * 64 + 19)
        self.assertEqual(hp.address_of("stat[7][max_latency]"), 0x1000 + 7 * 64 + 21)
        self.assertEqual(hp.address_of("0x1234"), 0x1234)
        self.assertEqual(hp.name_of(0x10D3), "STAT[3][bytes]")
        self.assertEqual(hp.name_of(0x000A), "GATE_STATUS")
        self.assertEqual(hp.name_of(0x000B), "0x000b")
        self.assertEqual(hp.address_of("STAT[2][disabled_drops]"), 0x1000 + 2 * 64 + 23)
        self.assertEqual(hp.name_of(0x1017), "STAT[0][disabled_drops]")
        self.assertIsNone(hp.stat_of(0x1018))
        for text in ("NOPE", "STAT[8][0]", "STAT[0][24]", "0x10000"):
            with self.assertRaises(ValueError):
                hp.address_of(text)

    def test_fields(self):
        self.assertEqual(hp.depth_taken(2), 4)
        self.assertEqual(hp.depth_taken(23), 22)
        self.assertEqual(hp.depth_taken(0x29), 9)
        self.assertEqual(hp.match_word(0x01, 0x04, 0x01), 0x010401)
        self.assertEqual(hp.mdio_word(6, 20, 0x6A6A, read=True), 1 << 26 | 6 << 21 | 20 << 16 | 0x6A6A)


class Gates(unittest.TestCase):

    def test_counters_by_release(self):
        self.assertEqual(len(hp.STAT_COUNTERS), 24)
        self.assertEqual(hp.STAT_COUNTERS[23], "disabled_drops")
        for version in (0x00010000, 0x00010002, 0x00010003):
            self.assertFalse(hp.has_gates(version))
            self.assertEqual(hp.stat_counters(version), hp.STAT_COUNTERS[:23])
        for version in (0x00010004, 0x00020000):
            self.assertTrue(hp.has_gates(version))
            self.assertEqual(hp.stat_counters(version), hp.STAT_COUNTERS)
        self.assertEqual(hp.release_of(0x00010004), "1.4")

    def test_gate_status_fields(self):
        # port 3, the header FIFOs, engine 1 and the trace closed, ports 0 and 5 and the rejoin stopping
        value = 1 << 3 | 1 << 8 | 1 << 10 | 1 << 14 | 1 << 16 | 1 << 21 | 1 << 24
        gates = hp.GateStatus.decode(value)
        self.assertEqual(gates.closed, ("port3", "header_fifos", "engine1", "trace"))
        self.assertEqual(gates.stopping, (0, 5))
        self.assertTrue(gates.rejoin_stopping)
        self.assertEqual(gates.lines(), ["gates_closed port3 header_fifos engine1 trace", "ports_stopping 0 5",
                                         "rejoin_stopping yes"])

    def test_every_unit_bit(self):
        names = [hp.GateStatus.decode(1 << bit).closed for bit in range(15)]
        self.assertEqual(names, [("port%d" % port,) for port in range(8)] + [("header_fifos",)] +
                         [("engine%d" % engine,) for engine in range(4)] + [("rejoin",), ("trace",)])
        for port in range(8):
            self.assertEqual(hp.GateStatus.decode(1 << 16 + port), hp.GateStatus((), (port,), False))

    def test_all_open(self):
        # bits 15 and 25 to 31 read as zero, and set they name nothing
        gates = hp.GateStatus.decode(1 << 15 | 0xFE000000)
        self.assertEqual(gates.lines(), ["gates_closed none", "ports_stopping none", "rejoin_stopping no"])


class Records(unittest.TestCase):

    def test_fields_of_a_record(self):
        # port 5, class Deep, 1,518 bytes, latency 127 or more, FCS, truncated and trigger flags
        value = 0xDEADBEEF << 32 | 5 << 29 | 5 << 26 | 1518 << 15 | 127 << 8 | 0xA1
        record = hp.TraceRecord.from_bytes(value.to_bytes(8, "big"))
        self.assertEqual((record.stamp, record.port, record.cls, record.length, record.latency, record.flags),
                         (0xDEADBEEF, 5, 5, 1518, 127, 0xA1))
        self.assertEqual(record.to_int(), value)
        text = record.describe()
        for word in ("Deep", "1518", "127+", "fcs", "truncated", "trigger"):
            self.assertIn(word, text)

    def test_class_names(self):
        self.assertEqual(list(hp.CLASS_NAMES.values()), ["L2", "ARP", "IPv4", "IPv6", "PTP", "Deep", "Error", "L2ctrl"])
        record = hp.TraceRecord(0, 1, 7, 64, 3, 0)
        self.assertIn("class L2ctrl length   64", record.describe())


class Stream(unittest.TestCase):

    def test_split_in_pieces(self):
        commands = [hp.write(2, 5), hp.read(0), hp.trace_read(0, 2), hp.trace_read(0, 1), hp.echo(9)]
        stream = bytes.fromhex("8100" "820050415253" "8300") + bytes(range(16)) + bytes.fromhex("8301" "8409")
        decoder = hp.StreamDecoder(commands)
        done = []
        for offset in range(0, len(stream), 3):
            done += decoder.feed(stream[offset:offset + 3])
        self.assertEqual([response.status for response in done], [hp.OK, hp.OK, hp.OK, hp.BUSY, hp.OK])
        self.assertEqual(done[1].data, 0x50415253)
        self.assertEqual(len(done[2].records), 2)
        self.assertEqual(done[2].records[1].to_bytes(), bytes(range(8, 16)))
        self.assertEqual(done[4].byte, 9)
        self.assertEqual(decoder.waiting, 0)

    def test_wrong_response_byte(self):
        with self.assertRaises(ValueError):
            hp.StreamDecoder([hp.read(0)]).feed(bytes.fromhex("810000000000"))

    def test_bytes_after_the_last_response(self):
        with self.assertRaises(ValueError):
            hp.StreamDecoder([hp.echo(1)]).feed(bytes.fromhex("840184"))


class FakeBridge(threading.Thread):
    """Answers commands on one end of a socket pair from a register dictionary."""

    def __init__(self, descriptor, registers, records=()):
        super().__init__(daemon=True)
        self.descriptor = descriptor
        self.registers = registers
        self.records = list(records)
        self.written = []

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
            while True:
                opcode = self.take(1)[0]
                body = self.take(hp.COMMAND_BYTES[opcode] - 1)
                if opcode == hp.WRITE:
                    address = int.from_bytes(body[:2], "big")
                    self.written.append((address, int.from_bytes(body[2:], "big")))
                    os.write(self.descriptor, bytes([0x81, hp.OK if address in self.registers else hp.BAD_ADDRESS]))
                elif opcode == hp.READ:
                    address = int.from_bytes(body, "big")
                    status = hp.OK if address in self.registers else hp.BAD_ADDRESS
                    os.write(self.descriptor, bytes([0x82, status]) + self.registers.get(address, 0).to_bytes(4, "big"))
                elif opcode == hp.TRACE_READ:
                    first, count = int.from_bytes(body[:4], "big"), int.from_bytes(body[4:], "big")
                    data = b"".join(self.records[first:first + count])
                    os.write(self.descriptor, bytes([0x83, hp.OK]) + data)
                else:
                    os.write(self.descriptor, bytes([0x84, body[0]]))
        except (EOFError, OSError):
            return


class CommandLine(unittest.TestCase):

    def setUp(self):
        self.host, self.device = socket.socketpair()
        self.registers = {0x0000: 0x50415253, 0x0001: 0x00010002, 0x0002: 0, 0x0043: 0x3, 0x0044: 17, 0x0045: 4, 0x0046: 0,
                          0x0047: 22, 0x0040: 0, 0x0041: 0, 0x0042: 1024, 0x10D3: 64 * 9}
        record = (1000 << 32 | 3 << 29 | 2 << 26 | 64 << 15 | 12 << 8 | 0x01).to_bytes(8, "big")
        self.bridge = FakeBridge(self.device.fileno(), self.registers, [record] * 8)
        self.bridge.start()

    def tearDown(self):
        # the bridge thread must see the end of the stream and stop before its descriptor is closed,
        # or it can read from the next test's socket once the number is reused
        self.host.close()
        self.bridge.join(2.0)
        self.device.close()

    def run_command(self, *arguments):
        out = io.StringIO()
        parser_device = Device(self.host.fileno(), timeout=2.0)
        from parser_host import __main__ as command_line
        _, parsed = command_line.parse_arguments(["--device", "unused"] + list(arguments))
        command_line.run(parsed, parser_device, out)
        return out.getvalue()

    def test_read_by_name_and_stat(self):
        self.assertIn("ID 0x50415253", self.run_command("read", "ID"))
        self.assertIn("STAT[3][bytes] 0x00000240", self.run_command("read", "STAT[3][19]"))

    def test_write_and_bad_address(self):
        self.run_command("write", "SCRATCH", "0xCAFE")
        self.assertIn((0x0002, 0xCAFE), self.bridge.written)
        with self.assertRaises(DeviceError):
            self.run_command("write", "0x0003", "1")

    def test_arm_with_a_match(self):
        text = self.run_command("arm", "--ports", "0,3", "--classes", "IPv4,Deep", "--flags", "fcs",
                                "--depth", "6", "--pretrigger", "8")
        self.assertEqual(self.bridge.written, [(0x40, 0), (0x47, 6), (0x42, 8), (0x41, 0x012409), (0x40, 1)])
        self.assertIn("write_index", text)
        self.assertIn("armed triggered", text)

    def test_arm_on_l2_control(self):
        self.run_command("arm", "--ports", "2", "--classes", "L2ctrl")
        self.assertIn((0x41, 0x8004), self.bridge.written)

    def test_old_name_of_class_7_refused(self):
        with self.assertRaises(argparse.ArgumentTypeError):
            self.run_command("arm", "--ports", "2", "--classes", "spare")

    def test_dump_decodes(self):
        lines = self.run_command("dump", "2", "3").splitlines()
        self.assertEqual(len(lines), 4)
        self.assertTrue(lines[0].split()[0] == "2")
        self.assertIn("port 3 class IPv4   length   64", lines[0])

    def test_status_names_the_release(self):
        lines = self.run_command("status").splitlines()
        self.assertEqual(lines[0], "version 0x00010002 release 1.2")
        self.assertEqual(lines[1], "status armed triggered")

    def test_older_image_decodes_class_7(self):
        self.registers[0x0001] = 0x00010000
        control = (2000 << 32 | 1 << 29 | 7 << 26 | 64 << 15 | 5 << 8).to_bytes(8, "big")
        self.bridge.records[:1] = [control]
        self.assertIn("version 0x00010000 release 1.0 or 1.1", self.run_command("status"))
        self.assertIn("port 1 class L2ctrl length   64", self.run_command("dump", "0", "1"))

    def test_unknown_version(self):
        self.registers.update({0x0001: 0x00020000, 0x0007: 0, 0x0048: 0, 0x000A: 0})
        self.assertIn("version 0x00020000 release unknown", self.run_command("status"))

    def test_status_shows_the_gates(self):
        self.registers.update({0x0001: 0x00010004, 0x0007: 0, 0x0048: 12, 0x000A: 1 << 2 | 1 << 13 | 1 << 23})
        lines = self.run_command("status").splitlines()
        self.assertEqual(lines[0], "version 0x00010004 release 1.4")
        self.assertEqual(lines[-3:], ["gates_closed port2 rejoin", "ports_stopping 7", "rejoin_stopping no"])

    def test_status_of_release_1_3_reads_no_gates(self):
        # the bridge answers BAD_ADDRESS for GATE_STATUS, so a read of it would fail the command
        self.registers.update({0x0001: 0x00010003, 0x0007: 0, 0x0048: 12})
        lines = self.run_command("status").splitlines()
        self.assertEqual(lines[0], "version 0x00010003 release 1.3")
        self.assertFalse([line for line in lines if "gates" in line or "stopping" in line])

    def test_stats_names_disabled_drops(self):
        self.registers.update({0x0001: 0x00010004})
        self.registers.update({0x1000 + 3 * 64 + counter: 100 + counter for counter in range(24)})
        lines = self.run_command("stats", "3").splitlines()
        self.assertEqual(len(lines), 24)
        self.assertEqual(lines[22].split(), ["22", "lost_starts", "122"])
        self.assertEqual(lines[23].split(), ["23", "disabled_drops", "123"])

    def test_stats_of_release_1_3(self):
        # counter 23 is not in the bridge's map, as on an image of release 1.3
        self.registers.update({0x0001: 0x00010003})
        self.registers.update({0x1000 + 3 * 64 + counter: 100 + counter for counter in range(23)})
        lines = self.run_command("stats", "3").splitlines()
        self.assertEqual(len(lines), 23)
        self.assertEqual(lines[-1].split(), ["22", "lost_starts", "122"])

    def test_register_list_names_the_new_entries(self):
        out = io.StringIO()
        self.assertEqual(main(["registers"], out=out), 0)
        self.assertIn("0x000a  GATE_STATUS", out.getvalue())
        self.assertIn("n 0 to 23 (", out.getvalue())
        self.assertIn("lost_starts, disabled_drops)", out.getvalue())

    def test_echo(self):
        self.assertIn("echo 0x5a", self.run_command("echo", "0x5a"))

    def test_silent_device_times_out(self):
        quiet_host, quiet_device = socket.socketpair()
        try:
            with self.assertRaises(DeviceError):
                Device(quiet_host.fileno(), timeout=0.2).read(0)
        finally:
            quiet_host.close()
            quiet_device.close()

    def test_device_file(self):
        # a pseudo-terminal stands in for the USB FIFO device file
        main_end, other_end = os.openpty()
        bridge = FakeBridge(main_end, {0x0001: 0x00010002})
        bridge.start()
        out = io.StringIO()
        try:
            code = main(["--device", os.ttyname(other_end), "read", "VERSION"], out=out)
        finally:
            os.close(other_end)
        self.assertEqual(code, 0)
        self.assertIn("VERSION 0x00010002", out.getvalue())

    def test_missing_device(self):
        errors = io.StringIO()
        with contextlib.redirect_stderr(errors):
            self.assertEqual(main(["--device", "/nonexistent/usb_fifo", "read", "ID"], out=io.StringIO()), 1)
        self.assertIn("cannot open", errors.getvalue())

    def test_register_list(self):
        out = io.StringIO()
        self.assertEqual(main(["registers"], out=out), 0)
        self.assertIn("TRACE_DEPTH", out.getvalue())


if __name__ == "__main__":
    unittest.main()
