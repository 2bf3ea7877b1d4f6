import glob
import os
import shutil
import tempfile
import tomllib
import unittest

import handmade  # noqa: I100, puts the repository on the path first
import fake_device

from parser_host import protocol as hp

from refmodel import case as cases
from refmodel.check import Checker, check, lose_last_record, read_expect

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(handmade.__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
SIMULATED = {}


def simulated(name):
    """A committed case, generated and answered by the fake device, in a
    fresh copy for each test."""
    if name not in SIMULATED:
        folder = tempfile.mkdtemp(prefix="check_%s_" % name)
        built = cases.generate(os.path.join(CASES, name + ".toml"), folder)
        fake_device.simulate(built, folder)
        SIMULATED[name] = folder
    copy = tempfile.mkdtemp(prefix="check_copy_")
    shutil.rmtree(copy)
    shutil.copytree(SIMULATED[name], copy)
    return copy


def read_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return handle.read().splitlines()


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def responses(folder):
    checker = Checker(folder)
    checker.run()
    return checker


def patch_response(folder, index, offset, value):
    """Changes one byte that the device sent, counted from the start of the
    response to command index."""
    position = responses(folder).offsets[index] + offset
    lines = read_lines(folder, "host.log")
    sent = [number for number, line in enumerate(lines) if line.startswith("D ")]
    fields = lines[sent[position]].split()
    fields[2] = "%02x" % value(int(fields[2], 16))
    lines[sent[position]] = " ".join(fields)
    write_lines(folder, "host.log", lines)


def first_expect(folder, kind, test=lambda fields: True):
    return next(fields for fields in read_expect(folder)[kind] if test(fields))


class CommittedCases(unittest.TestCase):

    def test_fake_device_passes_every_ci_case(self):
        for path in sorted(glob.glob(os.path.join(CASES, "*.toml"))):
            # the fake device has no live host and garbles no frame, so cases with a live session or
            # with outcomes of a garbled RX_CTL run only in the testbench
            with open(path, "rb") as handle:
                settings = tomllib.load(handle)
                if not settings.get("ci", True) or settings.get("live"):
                    continue
                if any(entry.get("outcomes") for entry in settings.get("eye", [])):
                    continue
            name = os.path.splitext(os.path.basename(path))[0]
            good, verdict = check(simulated(name))
            self.assertTrue(good, "%s: %s" % (name, verdict))


class GarbledOutcomes(unittest.TestCase):

    def outcomes(self, folder):
        checker = Checker(folder)
        checker.run()
        return [text for text in checker.errors if "outcome" in text]

    def test_none_seen(self):
        self.assertEqual(self.outcomes(simulated("eye_edge_rx_ctl")), [
            "port 1: no frame shows the outcome ended_early", "port 1: no frame shows the outcome rx_error",
            "port 1: no frame shows the outcome lost_start"])

    def test_each_seen(self):
        folder = simulated("eye_edge_rx_ctl")
        lines = read_lines(folder, "results.log")
        ports = [number for number, line in enumerate(lines) if line.startswith("Q 1 ")]
        # one frame ended early with an FCS error, another kept its length with rx_error
        fields = lines[ports[0]].split()
        fields[9:11] = [str(int(fields[9]) - 40), "8"]
        lines[ports[0]] = " ".join(fields)
        fields = lines[ports[1]].split()
        fields[10] = "12"
        lines[ports[1]] = " ".join(fields)
        mac = next(number for number, line in enumerate(lines) if line.startswith("M 1 "))
        fields = lines[mac].split()
        fields[11] = "3"
        lines[mac] = " ".join(fields)
        write_lines(folder, "results.log", lines)
        self.assertEqual(self.outcomes(folder), [])

    def test_early_abort_is_not_an_early_end(self):
        folder = simulated("eye_edge_rx_ctl")
        lines = read_lines(folder, "results.log")
        number = next(number for number, line in enumerate(lines) if line.startswith("Q 1 "))
        fields = lines[number].split()
        fields[9:11] = [str(int(fields[9]) - 40), "9"]
        lines[number] = " ".join(fields)
        write_lines(folder, "results.log", lines)
        self.assertIn("port 1: no frame shows the outcome ended_early", self.outcomes(folder))


class PortGateAccounting(unittest.TestCase):

    def test_gate_passes(self):
        good, verdict = check(simulated("fifo_full_cut"))
        self.assertTrue(good, verdict)

    def test_frame_lost_uncounted(self):
        # a frame of the gated port that leaves no result and no count, as a full crossing FIFO lost it
        folder = simulated("fifo_full_cut")
        lines = read_lines(folder, "results.log")
        number = next(number for number, line in enumerate(lines) if line.startswith("Q 2 "))
        del lines[number]
        write_lines(folder, "results.log", lines)
        checker = Checker(folder)
        self.assertFalse(checker.run())
        self.assertTrue(any("drops while disabled for 31 frames sent" in text for text in checker.errors),
                        checker.errors)

    def test_drop_counted_twice(self):
        folder = simulated("fifo_full_cut")
        lines = read_lines(folder, "results.log")
        number = next(number for number, line in enumerate(lines) if line.startswith("M 2 "))
        fields = lines[number].split()
        fields[-1] = str(int(fields[-1]) + 1)
        lines[number] = " ".join(fields)
        write_lines(folder, "results.log", lines)
        checker = Checker(folder)
        self.assertFalse(checker.run())
        self.assertTrue(any("(disabled_drops)" in text for text in checker.errors), checker.errors)


class BadLogs(unittest.TestCase):

    def assertCaught(self, folder, message):
        good, verdict = check(folder)
        self.assertFalse(good, "passed a broken log")
        self.assertIn(message, verdict)
        self.assertTrue(verdict.splitlines()[-1].startswith("FAIL host "))

    def test_statistics_counter(self):
        folder = simulated("smoke")
        index = int(first_expect(folder, "S", lambda fields: fields[2] == "0")[0])
        patch_response(folder, index, 5, lambda byte: byte + 1)
        self.assertCaught(folder, "the scoreboard counted")

    def test_statistics_range(self):
        folder = simulated("smoke")
        lines = read_lines(folder, "host.expect")
        for number, line in enumerate(lines):
            fields = line.split()
            if fields[0] == "S" and fields[3] == "0":
                fields[4:6] = [str(int(fields[5]) + 1)] * 2
                lines[number] = " ".join(fields)
                break
        write_lines(folder, "host.expect", lines)
        self.assertCaught(folder, "read STAT[%s][frames_ok]) is" % fields[2])

    def test_lost_frame_not_counted(self):
        folder = tempfile.mkdtemp(prefix="check_overload_")
        path = os.path.join(folder, "overload.toml")
        with open(path, "w") as handle:
            handle.write('# overload\nseed = 8\nports = [0, 1]\nframes = 40\nsize = "tight"\ndeep_share = 0.5\n'
                         'overload = true\n[mix]\nl2 = 1\nmpls = 1\n')
        built = cases.generate(path, os.path.join(folder, "out"))
        fake_device.simulate(built, os.path.join(folder, "out"))
        good, verdict = check(os.path.join(folder, "out"))
        self.assertTrue(good, verdict)
        lines = read_lines(os.path.join(folder, "out"), "results.log")
        lost = next(number for number, line in enumerate(lines) if line.startswith("Q 1 "))
        write_lines(os.path.join(folder, "out"), "results.log", lines[:lost] + lines[lost + 1:])
        self.assertCaught(os.path.join(folder, "out"), "port 1: 19 results, 0 admission drops, 0 runts and 0 drops while "
                          "disabled for 20 frames sent")

    def test_mac_line(self):
        folder = simulated("smoke")
        lines = read_lines(folder, "results.log")
        lines = [line.replace("M 0 ", "M 0 1", 1) if line.startswith("M 0 ") else line for line in lines]
        write_lines(folder, "results.log", lines)
        self.assertCaught(folder, "STAT[0][0] (frames_ok)")

    def record_offset(self, folder, position):
        index = int(first_expect(folder, "R", lambda fields: fields[1] == "end")[0])
        return index, 2 + 8 * position

    def test_record_class(self):
        folder = simulated("smoke")
        index, offset = self.record_offset(folder, 3)
        patch_response(folder, index, offset + 4, lambda byte: byte ^ 0x04)
        self.assertCaught(folder, "has class")

    def test_record_latency(self):
        folder = simulated("line_rate_mix")
        index, offset = self.record_offset(folder, 7)
        patch_response(folder, index, offset + 6, lambda byte: byte ^ 0x01)
        self.assertCaught(folder, "has latency")

    def test_record_trigger_flag(self):
        folder = simulated("smoke")
        index, offset = self.record_offset(folder, 0)
        patch_response(folder, index, offset + 7, lambda byte: byte | 0x80)
        self.assertCaught(folder, "has flags")

    def test_record_stamp(self):
        folder = simulated("smoke")
        index, offset = self.record_offset(folder, 5)
        patch_response(folder, index, offset, lambda byte: byte ^ 0x40)
        self.assertCaught(folder, "has stamp")

    def test_record_order(self):
        folder = simulated("smoke")
        index, offset = self.record_offset(folder, 2)
        lines = read_lines(folder, "host.log")
        sent = [number for number, line in enumerate(lines) if line.startswith("D ")]
        start = responses(folder).offsets[index] + offset
        first = [lines[sent[start + i]] for i in range(8)]
        second = [lines[sent[start + 8 + i]] for i in range(8)]
        for i in range(8):
            lines[sent[start + i]], lines[sent[start + 8 + i]] = second[i], first[i]
        write_lines(folder, "host.log", lines)
        self.assertCaught(folder, "out of release order")

    def test_missing_record(self):
        folder = simulated("smoke")
        # the write index read back one lower leaves the last frame without a record
        index = int(first_expect(folder, "V")[0])
        patch_response(folder, index, 5, lambda byte: byte - 1)
        self.assertCaught(folder, "have no trace record")

    def widen_drops(self, folder, high):
        # TRACE_DROPS in a range, as the model gives it where the trace clock is gated
        index = self.status_read(folder, "TRACE_DROPS")
        lines = [line for line in read_lines(folder, "host.expect") if not line.startswith("A %d " % index)]
        write_lines(folder, "host.expect", lines + ["V %d 0 %d" % (index, high)])
        return index

    def status_read(self, folder, name):
        checker = responses(folder)
        return next(sent.index for sent in checker.sent if sent.phase == "E"
                    and sent.command.opcode == hp.READ and hp.name_of(sent.command.address) == name)

    def test_record_lost_uncounted(self):
        folder = simulated("smoke")
        message = lose_last_record(folder)
        good, verdict = check(folder)
        self.assertFalse(good)
        self.assertIn("20 records were released while the trace was armed, 19 stored and 0 counted in "
                      "TRACE_DROPS, " + message, verdict)
        self.assertIn("1 mismatches", verdict)

    def test_record_lost_and_counted(self):
        folder = simulated("smoke")
        lose_last_record(folder)
        index = self.widen_drops(folder, 1)
        patch_response(folder, index, 5, lambda byte: byte + 1)
        good, verdict = check(folder)
        self.assertTrue(good, verdict)
        self.assertIn("accounted 20, dropped 1", verdict)

    def test_drops_counted_twice(self):
        folder = simulated("smoke")
        index = self.widen_drops(folder, 1)
        patch_response(folder, index, 5, lambda byte: byte + 1)
        self.assertCaught(folder, "20 records stored and 1 counted in TRACE_DROPS, more than the 20 released")

    def test_record_lost_between_optional_frames(self):
        # the model cannot tell which records a gated trace clock loses, so only the sum finds this one
        folder = simulated("trace_gate_records")
        message = lose_last_record(folder)
        self.assertCaught(folder, message)

    def test_accounting_without_drop_count(self):
        checker = Checker(simulated("smoke"))
        checker.run()
        checker._account({"TRACE_WRITE_INDEX": 20, "TRACE_STATUS": hp.STATUS_ARMED}, set(), set())
        self.assertIn("TRACE_DROPS was not read before the records, so the records cannot be accounted",
                      checker.errors)

    def test_accounting_of_a_wrapped_capture(self):
        checker = Checker(simulated("smoke"))
        checker.run()
        status = {"TRACE_WRITE_INDEX": 4, "TRACE_DROPS": 0, "TRACE_STATUS": hp.STATUS_ARMED | hp.STATUS_WRAPPED}
        checker._account(status, set(), set())
        self.assertIn("the capture wrapped, so the records cannot be accounted", checker.errors)

    def test_records_before_the_arming_not_counted(self):
        # after a core reset the trace is armed again in traffic, so the first records of each port fall before it
        good, verdict = check(simulated("reset_core"))
        self.assertTrue(good, verdict)

    def test_exact_ring(self):
        folder = simulated("trace_wrap")
        lines = read_lines(folder, "host.expect")
        for number, line in enumerate(lines):
            if line.startswith("X 3 "):
                fields = line.split()
                fields[3] = str(int(fields[3]) + 1)
                lines[number] = " ".join(fields)
        write_lines(folder, "host.expect", lines)
        self.assertCaught(folder, "trace index 3 holds port 0 frame")

    def test_model_record_fields(self):
        folder = simulated("smoke")
        lines = read_lines(folder, "host.expect")
        for number, line in enumerate(lines):
            if line.startswith("K "):
                fields = line.split()
                fields[3] = str((int(fields[3]) + 1) % 7)
                lines[number] = " ".join(fields)
                break
        write_lines(folder, "host.expect", lines)
        self.assertCaught(folder, "record of port %s frame %s has class" % (fields[1], fields[2]))

    def test_readback_during_capture(self):
        folder = simulated("trace_readback_live")
        index = int(first_expect(folder, "R", lambda fields: fields[1] == "mid")[0])
        patch_response(folder, index, 2 + 8 * 10 + 5, lambda byte: byte ^ 0x80)
        self.assertCaught(folder, "readback during capture")

    def test_readback_too_slow(self):
        folder = simulated("readback_stopped")
        lines = read_lines(folder, "host.expect")
        lines = ["T %s 100" % line.split()[1] if line.startswith("T ") else line for line in lines]
        write_lines(folder, "host.expect", lines)
        self.assertCaught(folder, "usb cycles from the first take to the last, more than 100")

    def test_record_before_the_usb_reset(self):
        folder = simulated("readback_usb_reset")
        index = int(first_expect(folder, "C")[0])
        patch_response(folder, index, 2 + 8 * 20 + 7, lambda byte: byte ^ 0x01)
        self.assertCaught(folder, "trace read %d cut by the usb reset, index 20" % index)

    def test_cut_too_late(self):
        folder = simulated("readback_usb_reset")
        lines = read_lines(folder, "host.expect")
        for number, line in enumerate(lines):
            fields = line.split()
            if fields[0] == "C":
                lines[number] = "C %s %d %d" % (fields[1], int(fields[2]) - 40, int(fields[2]) - 30)
        write_lines(folder, "host.expect", lines)
        self.assertCaught(folder, "bytes before the usb reset, expected")

    def test_record_after_the_zero_ones(self):
        folder = simulated("readback_fast_reset")
        index = int(first_expect(folder, "E")[0])
        patch_response(folder, index, 2 + 8 * 400 + 3, lambda byte: 0x11)
        self.assertCaught(folder, "is zero, but a record after it is not")

    def test_no_zero_records(self):
        folder = simulated("readback_fast_reset")
        lines = read_lines(folder, "host.expect")
        lines = ["E %s 300 400" % line.split()[1] if line.startswith("E ") else line for line in lines]
        write_lines(folder, "host.expect", lines)
        self.assertCaught(folder, "records before the zero ones, expected 300 to 400")

    def test_fill_pattern(self):
        folder = tempfile.mkdtemp(prefix="check_fill_")
        path = os.path.join(folder, "fill.toml")
        with open(path, "w") as handle:
            handle.write("# a short ring read whole\nseed = 3\nports = [0]\nframes = 5\nsize = [64, 64]\n"
                         "sdram_fill = true\n[trace]\ndepth = 13\nreadback = \"ring\"\n[mix]\nl2 = 1\n")
        built = cases.generate(path, os.path.join(folder, "out"))
        fake_device.simulate(built, os.path.join(folder, "out"))
        good, verdict = check(os.path.join(folder, "out"))
        self.assertTrue(good, verdict)
        self.assertIn("fill records 8187", verdict)
        index = int(read_expect(os.path.join(folder, "out"))["R"][1][0])
        patch_response(os.path.join(folder, "out"), index, 2 + 8 * 5 + 1, lambda byte: byte ^ 0x10)
        self.assertCaught(os.path.join(folder, "out"), "trace index 4101 holds")

    def test_wrong_register_value(self):
        folder = simulated("registers")
        index = int(first_expect(folder, "A", lambda fields: fields[1] == "820050415253")[0])
        patch_response(folder, index, 5, lambda byte: 0x54)
        self.assertCaught(folder, "response 820050415254, expected 820050415253")

    def test_busy_after_the_reset(self):
        folder = simulated("reset_first_access")
        first, last = (int(value) for value in read_expect(folder)["Z"][0])
        patch_response(folder, last, 1, lambda byte: hp.BUSY)
        self.assertCaught(folder, "expected OK, then BUSY, then OK")

    def first_cycle_lines(self, folder, kind):
        lines = read_lines(folder, "results.log")
        return lines, [number for number, line in enumerate(lines) if line.startswith(kind + " ")]

    def test_first_cycle_line_missing(self):
        for kind, domain in (("U", "core"), ("F", "fast"), ("S", "usb")):
            folder = simulated("reset_first_access")
            lines, found = self.first_cycle_lines(folder, kind)
            write_lines(folder, "results.log", [line for number, line in enumerate(lines) if number not in found])
            self.assertCaught(folder, "0 %s lines for the %s reset" % (kind, domain))

    def test_first_cycle_line_twice(self):
        folder = simulated("reset_first_access")
        lines, found = self.first_cycle_lines(folder, "U")
        write_lines(folder, "results.log", lines + [lines[found[-1]]])
        self.assertCaught(folder, "2 U lines for the core reset")

    def test_request_of_another_command(self):
        folder = simulated("reset_first_access")
        lines, found = self.first_cycle_lines(folder, "F")
        release, request, cycle = (int(value) for value in lines[found[-1]].split()[1:])
        lines[found[-1]] = "F %d %d %d" % (release, request + 2_000, cycle)
        write_lines(folder, "results.log", lines)
        self.assertCaught(folder, "is not that of command")

    def test_first_read_not_a_command(self):
        folder = simulated("reset_first_access")
        lines, found = self.first_cycle_lines(folder, "S")
        edge, count = (int(value) for value in lines[found[-1]].split()[1:])
        lines[found[-1]] = "S %d %d" % (edge, count - 1)
        write_lines(folder, "results.log", lines)
        self.assertCaught(folder, "are not one whole command")

    def test_first_read_unanswered(self):
        folder = simulated("reset_first_access")
        lines, found = self.first_cycle_lines(folder, "S")
        edge = int(lines[found[-1]].split()[1])
        log = read_lines(folder, "host.log")
        first = next(number for number, line in enumerate(log)
                     if line.startswith("D ") and int(line.split()[1]) > edge)
        fields = log[first].split()
        log[first] = "D %s 85" % fields[1]
        write_lines(folder, "host.log", log)
        self.assertCaught(folder, "read at the first edge after the usb reset was answered 85")

    def test_distances_printed(self):
        good, verdict = check(simulated("reset_first_access"))
        self.assertTrue(good, verdict)
        last = verdict.splitlines()[-1]
        for pattern in (r"first access .*U \d+ ns \d+ cycles", r"F \d+ ns \d+ cycles", r"S first edge 2 bytes"):
            self.assertRegex(last, pattern)

    def test_echoes_lost(self):
        folder = simulated("reset_first_access")
        first, _, _ = (int(value) for value in read_expect(folder)["L"][0])
        lines = read_lines(folder, "host.log")
        sent = [number for number, line in enumerate(lines) if line.startswith("D ")]
        start = responses(folder).offsets[first - 1] + 2
        drop = set(sent[start:start + 24])
        write_lines(folder, "host.log", [line for number, line in enumerate(lines) if number not in drop])
        self.assertCaught(folder, "echoes answered across the usb reset")

    def test_response_missing(self):
        folder = simulated("smoke")
        lines = read_lines(folder, "host.log")
        last = max(number for number, line in enumerate(lines) if line.startswith("D "))
        write_lines(folder, "host.log", lines[:last] + lines[last + 1:])
        self.assertCaught(folder, "cut after")

    def test_extra_bytes(self):
        folder = simulated("smoke")
        write_lines(folder, "host.log", read_lines(folder, "host.log") + ["D 999999999 84"])
        self.assertCaught(folder, "after the last response")

    def test_bytes_not_read(self):
        folder = simulated("smoke")
        lines = read_lines(folder, "host.log")
        last = max(number for number, line in enumerate(lines) if line.startswith("H "))
        write_lines(folder, "host.log", lines[:last] + lines[last + 1:])
        self.assertCaught(folder, "the device read")

    def test_summary_line(self):
        folder = simulated("smoke")
        write_lines(folder, "host.log", [line for line in read_lines(folder, "host.log")
                                         if not line.startswith("P usb_errors")])
        self.assertCaught(folder, "no P usb_errors")
        write_lines(folder, "host.log", read_lines(folder, "host.log") + ["P usb_errors 2"])
        self.assertCaught(folder, "P usb_errors is 2")

    def test_unparsed_line(self):
        folder = simulated("smoke")
        write_lines(folder, "results.log", read_lines(folder, "results.log") + ["Z 1 2 3"])
        self.assertCaught(folder, "results.log line")

    def test_missing_file(self):
        folder = simulated("smoke")
        os.remove(os.path.join(folder, "results.log"))
        self.assertCaught(folder, "results.log is missing")

    def test_empty_stimulus(self):
        folder = simulated("smoke")
        write_lines(folder, "host.stim", ["# nothing"])
        self.assertCaught(folder, "no command")


if __name__ == "__main__":
    unittest.main()
