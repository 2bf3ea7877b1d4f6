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
        self.assertEqual(rows["VERSION"], (0x0001, "RO", 0x00010003))
        self.assertEqual(rows["DOMAIN_RESET"], (0x0004, "RW", 0))
        self.assertEqual(rows["UNIT_ENABLE"], (0x0006, "RW", 0x7FFF))
        self.assertEqual(rows["MAC_ADDRESS_HIGH"], (0x0008, "RW", 0x200))
        self.assertEqual(rows["PAUSE_HIGH"], (0x0011, "RW", 3072))
        self.assertEqual(rows["ECC_FATAL_COUNT"], (0x0022, "RO", 0))
        self.assertEqual(rows["PHY_INTERRUPT"], (0x0033, "RO", 0))
        self.assertEqual(rows["TRACE_PRETRIGGER"], (0x0042, "RW", 1024))
        self.assertEqual(rows["TRACE_DEPTH"], (0x0047, "RW", 22))
        self.assertEqual(len(rows), 29)
        self.assertEqual(len({register.address for register in hp.REGISTERS}), 29)

    def test_names_and_addresses(self):
        self.assertEqual(hp.address_of("trace_status"), 0x43)
        self.assertEqual(hp.address_of("STAT[3][19]"), 0x1000 + 3 * 64 + 19)
        self.assertEqual(hp.address_of("stat[7][max_latency]"), 0x1000 + 7 * 64 + 21)
        self.assertEqual(hp.address_of("0x1234"), 0x1234)
        self.assertEqual(hp.name_of(0x10D3), "STAT[3][bytes]")
        self.assertEqual(hp.name_of(0x000A), "0x000a")
        self.assertIsNone(hp.stat_of(0x1017))
        for text in ("NOPE", "STAT[8][0]", "STAT[0][23]", "0x10000"):
            with self.assertRaises(ValueError):
                hp.address_of(text)

    def test_fields(self):
        self.assertEqual(hp.depth_taken(2), 4)
        self.assertEqual(hp.depth_taken(23), 22)
        self.assertEqual(hp.depth_taken(0x29), 9)
        self.assertEqual(hp.match_word(0x01, 0x04, 0x01), 0x010401)
        self.assertEqual(hp.mdio_word(6, 20, 0x6A6A, read=True), 1 << 26 | 6 << 21 | 20 << 16 | 0x6A6A)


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
        self.registers.update({0x0001: 0x00020000, 0x0007: 0, 0x0048: 0})
        self.assertIn("version 0x00020000 release unknown", self.run_command("status"))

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
