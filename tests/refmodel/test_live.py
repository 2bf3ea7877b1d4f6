import os
import tempfile
import unittest

import handmade  # noqa: F401, puts the repository on the path

from parser_host import eyescan
from parser_host import protocol as hp

from refmodel import case as cases
from refmodel import live

BASE = """seed = 3
ports = [0, 2]
frames = 20
size = [128, 128]

[mix]
ipv4_udp = 1

[[eye]]
port = 2
low = 20
high = 60
"""

FRAME_NS = 1184


def build(text):
    with tempfile.NamedTemporaryFile("w", suffix=".toml", delete=False) as handle:
        handle.write(text)
    try:
        return cases.build(*cases.load(handle.name))
    finally:
        os.remove(handle.name)


def command(text, at_ns=None):
    return '\n[[live]]\ncommand = "%s"\n' % text + ("at_ns = %d\n" % at_ns if at_ns else "")


class Program(unittest.TestCase):

    def test_expected_lines(self):
        case = build(BASE + command("rx-delay 2 0", 30000) + command("rx-delay 2 127") +
                     command("eye-scan 2 --from 0 --to 124 --step 4 --write") + command("rx-delay 2"))
        commands = live.program(case)
        self.assertEqual([entry.exit for entry in commands], [0, 0, 0, 0])
        self.assertEqual(commands[0].start_ns, 30000)
        self.assertEqual(commands[1].lines, ["RX_DELAY[2] count 127 target 127 idle"])
        self.assertEqual(commands[2].lines, ["port 2: clean run 20 to 60 (11 steps), centre 40",
                                             "port 2: count 40 written"])
        self.assertEqual(commands[3].lines, ["RX_DELAY[2] count 40 target 40 idle"])

    def test_no_link(self):
        case = build(BASE.replace("low = 20\nhigh = 60", "link = false") + command("eye-scan 2 --step 32"))
        (entry,) = live.program(case)
        self.assertEqual(entry.exit, 2)
        self.assertEqual(entry.lines, ["port 2: no clean step", "port 2: count 64 restored"])

    def test_moving_port_may_garble(self):
        case = build(BASE + command("rx-delay 2 0"))
        self.assertTrue(all(frame.garble and frame.drop == 1 for frame in case.port_frames(2)))
        self.assertFalse(any(frame.garble or frame.drop for frame in case.port_frames(0)))

    def test_passes_of_the_edges(self):
        # 64 to 0 and 0 to 127 pass both edges, the scan from 127 down to 0 and up to 124 both again,
        # and the centre written from 124 the upper edge once
        case = build(BASE + command("rx-delay 2 0") + command("rx-delay 2 127") +
                     command("eye-scan 2 --from 0 --to 124 --step 4 --write"))
        self.assertEqual(live.crossings(case), {2: 9})
        table = cases.counters(case)
        frames = len(case.port_frames(2))
        for name in ("fcs_error", "rx_error", "runt", "lost_start"):
            self.assertEqual(table[(2, name)], [0, frames + 9])
        self.assertEqual(table[(0, "rx_error")], [0, 0])

    def test_passes_of_planned_writes(self):
        # the default eye of 55 to 70 for a port without an eye entry
        writes = "".join('\n[[host]]\nscript = "rx_delay"\nport = 0\ntarget = %d\nat_ns = %d\nread_after_ns = 5000\n'
                         % (target, at_ns) for target, at_ns in ((74, 30000), (64, 40000), (10, 50000)))
        case = build(BASE + writes)
        self.assertEqual(live.crossings(case), {0: 3})

    def test_outcomes_of_the_eye(self):
        case = build(BASE.replace("high = 60", 'high = 60\noutcomes = ["ended_early", "lost_start"]') +
                     command("rx-delay 2 0"))
        self.assertIn(("B", 2, "ended_early"), case.program.expect)
        self.assertIn(("B", 2, "lost_start"), case.program.expect)
        with self.assertRaises(cases.CaseError):
            build(BASE.replace("high = 60", 'high = 60\noutcomes = ["late"]'))

    def test_port_without_an_eye(self):
        with self.assertRaises(cases.CaseError):
            build(BASE + command("rx-delay 0 5"))
        with self.assertRaises(cases.CaseError):
            build(BASE + command("write SCRATCH 1"))


class Session(unittest.TestCase):
    """A recorded session of one scan step at count 40 and one at 80 on port
    2, checked against frames every 1,184 ns."""

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="live_")
        self.time = 10_000
        self.read, self.written = [], []
        self.failures = []

    def access(self, command, response):
        for byte in command.encode():
            self.read.append((self.time, byte))
            self.time += 17
        self.time += 1_000
        for byte in response:
            self.written.append((self.time, byte))
            self.time += 50

    def step(self, count, values, dwell_ns=30_000):
        self.access(hp.write(hp.rx_delay_address(2), count), bytes([0x81, 0]))
        self.access(hp.read(hp.rx_delay_address(2)), bytes([0x82, 0]) + (count | count << 8).to_bytes(4, "big"))
        counters = [hp.stat_address(2, index) for _, index in eyescan.SCAN_COUNTERS]
        for address in counters:
            self.access(hp.write(address, 0), bytes([0x81, 0]))
        self.time += dwell_ns
        for address, value in zip(counters, values):
            self.access(hp.read(address), bytes([0x82, 0]) + value.to_bytes(4, "big"))

    def check(self, lines=("> port 2: count 40 written",)):
        frames = [(2, 1000 + number, number * FRAME_NS, number * FRAME_NS + 1088) for number in range(200)]
        with open(os.path.join(self.folder, "live.expect"), "w") as handle:
            handle.write("O 0 port 2: count 40 written\nE 2 20 60\n")
            handle.writelines("F %d %d %d %d 1\n" % frame for frame in frames)
        with open(os.path.join(self.folder, "live.log"), "w") as handle:
            handle.write("$ eye-scan 2\n@ 0 %d\n> count good fcs rx_error runt lost_start clean\n" % self.time)
            handle.writelines("> %s\n" % line for line in self.rows)
            handle.writelines("%s\n" % line for line in lines)
            handle.write("= 0 0\nend %d\n" % self.time)
        session = live.SessionCheck(self.folder, self.read, self.written, self.failures.append)
        session.run()
        return session

    def test_good_steps(self):
        self.step(40, [30, 0, 0, 0, 0])
        self.step(80, [0, 0, 0, 0, 30])
        self.rows = ["40 30 0 0 0 0 yes", "80 0 0 0 0 30 no"]
        session = self.check()
        self.assertEqual(self.failures, [])
        self.assertEqual(session.cleared, {(2, index) for _, index in eyescan.SCAN_COUNTERS})

    def test_frames_outside_the_eye(self):
        self.step(80, [3, 0, 0, 0, 30])
        self.rows = ["80 3 0 0 0 30 no"]
        self.check()
        self.assertEqual(len(self.failures), 1)
        self.assertIn("port 2 count 80 (outside the eye): good read 3, expected 0 to 0", self.failures[0])

    def test_too_few_frames_inside(self):
        self.step(40, [12, 0, 0, 0, 0])
        self.rows = ["40 12 0 0 0 0 yes"]
        self.check()
        self.assertIn("port 2 count 40 (inside the eye): good read 12, expected", self.failures[0])

    def test_table_that_differs_from_the_reads(self):
        self.step(40, [30, 0, 0, 0, 0])
        self.rows = ["40 24 0 0 0 0 yes"]
        self.check()
        self.assertEqual(self.failures, ["the eye scan tables hold 1 rows that differ from the 1 steps read"])

    def test_wrong_centre(self):
        self.step(40, [30, 0, 0, 0, 0])
        self.rows = ["40 30 0 0 0 0 yes"]
        self.check(("> port 2: count 44 written",))
        self.assertEqual(self.failures, ["live command 0 (eye-scan 2) printed no line 'port 2: count 40 written'"])


if __name__ == "__main__":
    unittest.main()
