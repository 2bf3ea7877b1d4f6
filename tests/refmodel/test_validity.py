import os
import tempfile
import unittest

import handmade  # noqa: F401, puts the repository on the path

from parser_host import protocol as hp

from refmodel import case as cases
from refmodel import host, live

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(handmade.__file__))))
CASES = os.path.join(ROOT, "tests", "cases")

QUIET = '''seed = 5
ports = [0]
start_ns = 150000

[trace]
depth = 4

[[frame]]
kind = "ipv4_udp"
size = 64
repeat = 10

[[frame]]
kind = "l2"
size = 64
first_gap = %d
repeat = 10

[[event]]
kind = "reset"
domain = "fast"
at_ns = 200000
duration_ns = 2000
rearm = false
'''


def generate(text):
    folder = tempfile.mkdtemp(prefix="refmodel_validity_")
    path = os.path.join(folder, "probe.toml")
    with open(path, "w") as handle:
        handle.write(text)
    return cases.generate(path, os.path.join(folder, "out")), os.path.join(folder, "out")


def committed(name):
    folder = tempfile.mkdtemp(prefix="refmodel_validity_")
    return cases.generate(os.path.join(CASES, name + ".toml"), folder), folder


def expect_lines(folder, name, kind):
    with open(os.path.join(folder, name)) as handle:
        return [line.split()[1:] for line in handle if line.split()[:1] == [kind]]


class Capture(unittest.TestCase):

    def test_valid_range_across_the_end_of_the_ring(self):
        capture = host.Capture(0, 1, 0, 0, 13, 4, {})
        self.assertEqual([index for index in range(20) if capture.valid_index(index)], [0] + list(range(4, 16)))
        self.assertEqual(capture.valid_spans(), [(4, 12), (0, 1)])

    def test_fast_reset_keeps_the_indices(self):
        capture = host.Capture(hp.STATUS_TRIGGERED | hp.STATUS_STOPPED, 7, 3, 0, 16, 4, {5: None})
        after = capture.fast_reset()
        self.assertEqual((after.status, after.write_index, after.trigger_index, after.valid, after.memory),
                         (hp.STATUS_TRIGGERED | hp.STATUS_STOPPED | hp.STATUS_MEMORY_RESET, 7, 3, 0, {}))

    def test_simulate_restarts_the_count_at_a_reset(self):
        built, _ = committed("valid_fast_wrapped_trigger")
        capture = built.capture
        self.assertEqual((capture.status, capture.write_index, capture.trigger_index, capture.valid),
                         (hp.STATUS_TRIGGERED | hp.STATUS_STOPPED | hp.STATUS_WRAPPED | hp.STATUS_MEMORY_RESET,
                          1, 2, 13))
        self.assertEqual(sorted(capture.memory), [0] + list(range(4, 16)))


class Cases(unittest.TestCase):

    def test_quiet_reset_is_exact(self):
        built, folder = generate(QUIET % 8000)
        self.assertEqual((built.capture.write_index, built.capture.valid), (4, 10))
        indices = sorted(int(fields[0]) for fields in expect_lines(folder, "host.expect", "X"))
        self.assertEqual(indices, list(range(4)) + list(range(10, 16)))

    def test_reset_meeting_a_record_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(QUIET % 3000)

    def test_rearm_false_only_for_core_and_fast(self):
        with self.assertRaises(cases.CaseError):
            generate((QUIET % 8000).replace('domain = "fast"', 'domain = "tx"'))

    def test_dump_lines(self):
        _, folder = committed("valid_fast_before_wrap")
        printed = [fields[2] for fields in expect_lines(folder, "live.expect", "R")]
        self.assertEqual(printed, ["invalid"] * 20 + ["decoded"] * 15 + ["invalid"] * 29)
        held = [int(fields[1]) for fields in expect_lines(folder, "live.expect", "H")]
        self.assertEqual(held, list(range(20, 35)))

    def test_forced_reset_marks_every_record_changed(self):
        _, folder = committed("valid_dump_fast_reset")
        with open(os.path.join(folder, "live.stim")) as handle:
            self.assertIn("reset fast 0 43 2000\n", handle.read())
        lines = expect_lines(folder, "live.expect", "R")
        self.assertEqual({fields[2] for fields in lines if fields[0] == "1"}, {"changed"})
        self.assertEqual({fields[2] for fields in lines if fields[0] == "3"}, {"invalid"})
        self.assertEqual(expect_lines(folder, "live.expect", "Z"), [["1", "0", "6", "7"]])

    def test_forced_reset_needs_a_single_trace_read(self):
        entry = {"command": "dump 0 5000", "at_ns": 1000, "fast_reset": {"record": 3}}
        with self.assertRaises(live.LiveError):
            live.forced_reset(entry, ["dump", "0", "5000"], (0, 5000))


if __name__ == "__main__":
    unittest.main()
