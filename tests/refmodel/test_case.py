import glob
import os
import tempfile
import tomllib
import unittest

import handmade

from refmodel import case as cases
from refmodel import host, kinds
from refmodel.codes import CLASS_DEEP, COUNTERS, FLAG_ABORT, FLAG_TRUNCATED, MAC_EVENTS
from refmodel.crc import fcs_ok

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(handmade.__file__))))
CASES = os.path.join(ROOT, "tests", "cases")

REQUIRED = [
    "smoke", "short_mix", "deep_mix", "errors", "drift", "line_rate_mix", "line_rate_mix_long",
    "reset_rx0", "reset_core", "reset_tx", "reset_fast", "reset_usb", "clock_loss",
    "r1_end_records", "r2_giant_stalled", "r3_vxlan_window", "r4_window_status", "r6_ptp_tags",
    "r7_clock_loss", "r8_domain_resets", "r9_tx_reset_stamps", "r10_monitor_band", "r13_runt_flood",
    "r14_pause_headroom", "s1_ihl_below_five", "s3_runt_between_frames",
    "registers", "reset_first_access", "trace_trigger_match", "trace_stop_when_full", "trace_wrap",
    "trace_trigger_now", "trace_fast_drops", "ecc_inject", "mdio", "trace_readback_live", "trace_line_rate",
    "first_edge_rx0", "first_take_tx", "geneve_kinds", "l2_control_kinds", "g1_control_deep", "g2_critical_beyond",
    "g3_geneve_dispatch", "g4_geneve_edges", "g5_mpls_fit", "abort_cut_248", "abort_cut_252", "abort_cut_256",
]


def generate(text, name="probe"):
    folder = tempfile.mkdtemp(prefix="refmodel_")
    path = os.path.join(folder, name + ".toml")
    with open(path, "w") as handle:
        handle.write(text)
    built = cases.generate(path, os.path.join(folder, "out"))
    return built, os.path.join(folder, "out")


def lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [line.split() for line in handle.read().splitlines()]


class Files(unittest.TestCase):

    def setUp(self):
        self.case, self.folder = generate(
            'seed = 9\nports = [0, 3]\nframes = 30\nsize = [64, 300]\n'
            '[mix]\nipv4_tcp = 1\nvxlan = 1\nptp_event = 1\n'
            '[errors]\nrunt = 0.2\nbad_fcs = 0.1\n')

    def test_every_file_written(self):
        names = ["port%d.stim" % port for port in range(8)]
        names += ["events.stim", "expect.txt", "counters.txt", "case.txt", "trace.txt", "host.stim", "host.expect"]
        for name in names:
            self.assertTrue(os.path.exists(os.path.join(self.folder, name)), name)

    def test_stimulus_lines(self):
        seen = set()
        for port in (0, 3):
            for fields in lines(self.folder, "port%d.stim" % port):
                self.assertEqual(fields[0], "F")
                frame_id, gap, er_at, stop_at, stop_ns, count = map(int, fields[1:7])
                data = bytes(int(byte, 16) for byte in fields[7:])
                self.assertEqual(len(data), count)
                self.assertGreaterEqual(gap, 12)
                self.assertNotIn(frame_id, seen)
                seen.add(frame_id)
        self.assertEqual(len(seen), 30)
        self.assertEqual(lines(self.folder, "port1.stim"), [])

    def test_fcs_on_the_wire(self):
        for frame in self.case.frames:
            bad = frame.status.fcs_error
            self.assertEqual(fcs_ok(frame.data), not bad)

    def test_expect_lines(self):
        rows = lines(self.folder, "expect.txt")
        results = [row for row in rows if row[0] == "R"]
        skipped = [row for row in rows if row[0] == "N"]
        self.assertEqual(len(results), 30)
        self.assertTrue(all(len(row) == 22 for row in results))
        runts = [row for row in results if row[21] == "2"]
        self.assertEqual(len(runts), len(skipped))
        self.assertTrue(all(row[3] == "runt" for row in skipped))
        ports = [int(row[1]) for row in results]
        self.assertEqual(ports, sorted(ports))

    def test_counters(self):
        rows = lines(self.folder, "counters.txt")
        self.assertEqual(len(rows), 8 * len(COUNTERS))
        table = {(int(row[0]), row[1]): (int(row[2]), int(row[3])) for row in rows}
        runts = sum(1 for frame in self.case.frames if frame.status.runt)
        self.assertEqual(table[(0, "runt")][0] + table[(3, "runt")][0], runts)
        self.assertEqual(sum(table[(0, name)][0] for name in ("frame_ok", "fcs_error")) +
                         sum(table[(3, name)][0] for name in ("frame_ok", "fcs_error")), 30)
        self.assertTrue(all(low == high for low, high in table.values()))
        self.assertEqual(set(MAC_EVENTS) | {"runt", "lost_start", "disabled_drop"}, {row[1] for row in rows})

    def test_trace_records(self):
        rows = lines(self.folder, "trace.txt")
        sequenced = [frame for frame in self.case.frames if frame.drop != 2]
        self.assertEqual(len(rows), len(sequenced))
        by_id = {frame.id: frame for frame in sequenced}
        for row in rows:
            frame = by_id[int(row[2])]
            self.assertTrue(row[4].startswith("SSSSSSSS"))
            low = int(row[4][8:], 16)
            self.assertEqual(low >> 29, frame.port)
            self.assertEqual(low >> 26 & 7, frame.result.cls)
            self.assertEqual(low >> 15 & 0x7FF, frame.status.length)
            self.assertEqual(low >> 8 & 0x7F, 0)

    def test_case_settings(self):
        rows = dict((row[0], row[1]) for row in lines(self.folder, "case.txt"))
        self.assertEqual(rows["seed"], "9")
        self.assertEqual(rows["ports"], "0,3")
        self.assertEqual(rows["latency_limit"], "100")
        self.assertEqual(set(rows), {"seed", "ports", "latency_limit", "check_latency", "timeout_ns", "start_ns"})

    def test_deterministic(self):
        again, folder = generate(
            'seed = 9\nports = [0, 3]\nframes = 30\nsize = [64, 300]\n'
            '[mix]\nipv4_tcp = 1\nvxlan = 1\nptp_event = 1\n'
            '[errors]\nrunt = 0.2\nbad_fcs = 0.1\n')
        for name in os.listdir(self.folder):
            with open(os.path.join(self.folder, name)) as first, open(os.path.join(folder, name)) as second:
                self.assertEqual(first.read(), second.read(), name)


class Timeline(unittest.TestCase):

    def test_gaps_and_ppm(self):
        built, _ = generate('seed = 1\nports = [2]\nppm = [0, 0, 100, 0, 0, 0, 0, 0]\nstart_ns = 1000\n'
                            '[[frame]]\nkind = "l2"\nsize = 64\nrepeat = 2\ngap = 12\n')
        byte_ns = 8.0 / 1.0001
        first, second = built.frames
        self.assertAlmostEqual(first.start_ns, 1000 + 12 * byte_ns)
        self.assertAlmostEqual(second.start_ns, first.start_ns + (8 + 64 + 12) * byte_ns)


class DeepShare(unittest.TestCase):

    def test_quarter_of_each_port(self):
        built, _ = generate('seed = 5\nports = [0, 1, 2]\nframes = 120\ndeep_share = 0.25\n'
                            '[mix]\nipv4_tcp = 1\nl2 = 1\nvxlan = 1\nmpls = 1\n')
        for port in (0, 1, 2):
            kinds = [frame.kind for frame in built.port_frames(port)]
            for start in range(0, 40, 4):
                deep = [kind for kind in kinds[start:start + 4] if kind in ("vxlan", "mpls")]
                self.assertEqual(len(deep), 1)

    def test_needs_both_groups(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 5\nports = [0]\nframes = 8\ndeep_share = 0.25\n[mix]\nvxlan = 1\n')


class DropWindows(unittest.TestCase):

    def test_core_reset_window(self):
        built, folder = generate('seed = 2\nports = [0, 1]\nframes = 400\nsize = [64, 200]\n'
                                 '[mix]\nipv4_tcp = 1\n'
                                 '[[event]]\nkind = "reset"\ndomain = "core"\nat_ns = 100000\nduration_ns = 2000\n')
        longest = max((8 + len(frame.data)) * 8 * 1.0001 for frame in built.frames)
        begin = 100_000 - longest - 10_000
        end = 102_000 + host.HOST_USB_NS + 10_000
        for frame in built.frames:
            self.assertEqual(frame.drop, 1 if begin <= frame.start_ns <= end else 0)
        self.assertTrue(any(frame.drop == 1 for frame in built.frames))
        self.assertTrue(any(frame.drop == 0 for frame in built.frames))
        table = cases.counters(built)
        self.assertLess(table[(0, "frame_ok")][0], table[(0, "frame_ok")][1])
        self.assertEqual(table[(0, "abort")][0], 0)
        self.assertGreater(table[(0, "abort")][1], 0)
        self.assertNotIn("reset", [row[1] for row in lines(folder, "events.stim")])
        stimulus = [row for row in lines(folder, "host.stim") if row[0] == "T"]
        self.assertIn(["T", "100000", "2", "01", "00", "04", "00", "00", "01", "00"], stimulus)
        self.assertIn(["T", "102000", "2", "01", "00", "04", "00", "00", "00", "00"], stimulus)

    def test_transmit_reset_drops_nothing(self):
        built, _ = generate('seed = 2\nports = [0]\nframes = 50\n[mix]\nipv4_tcp = 1\n'
                            '[[event]]\nkind = "reset"\ndomain = "tx"\nat = 0.5\nduration_ns = 2000\n')
        self.assertTrue(all(frame.drop == 0 for frame in built.frames))

    FIRST_EDGE = ('seed = 4\nports = [0, 1]\nframes = 60\nsize = [64, 300]\n[mix]\nipv4_tcp = 1\n'
                  '[[event]]\nkind = "reset"\ndomain = "rx0"\nat_ns = 30000\nduration_ns = 3000\n'
                  '[[frame]]\nport = 0\nkind = "ipv4_udp"\nsize = 200\nfirst_edge = true\nposition = 4\n')

    def test_first_edge_frame_whole(self):
        built, folder = generate(self.FIRST_EDGE)
        first = [frame for frame in built.frames if frame.first_edge]
        self.assertEqual(len(first), 1)
        self.assertEqual((first[0].drop, first[0].in_window), (0, False))
        self.assertEqual(first[0].start_ns, 33_000 + host.HOST_USB_NS)
        self.assertTrue(any(frame.drop == 1 for frame in built.port_frames(0)))
        self.assertIn(["0", "rx_first_edge", "0", str(first[0].id)], lines(folder, "events.stim"))

    def test_first_edge_after_the_release_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(self.FIRST_EDGE.replace("position = 4", "position = 25"))
        with self.assertRaises(cases.CaseError):
            generate(self.FIRST_EDGE.replace("at_ns = 30000", "at = 0.2"))

    def test_pause_pending_needs_pause_expected(self):
        text = ('seed = 5\nports = [0]\nsize = "tight"\n'
                '[[event]]\nkind = "unit_enable"\nvalue = 0x61FF\nat_ns = 10000\nduration_ns = 50000\n'
                '[[event]]\nkind = "reset"\ndomain = "tx"\nat_ns = 40000\nduration_ns = 2000\npause_pending = [0]\n'
                '[[frame]]\nport = 0\nkind = "vxlan"\nrepeat = 4\n')
        with self.assertRaises(cases.CaseError):
            generate(text)
        built, folder = generate("pause_expected = [0]\n" + text)
        self.assertEqual(built.first_take, [0])
        self.assertIn(["0", "tx_first_take", "0", "1"], lines(folder, "events.stim"))

    def test_fast_reset_drops_trace_only(self):
        built, _ = generate('seed = 2\nports = [0]\nframes = 50\n[mix]\nipv4_tcp = 1\n'
                            '[[event]]\nkind = "reset"\ndomain = "fast"\nat = 0.5\nduration_ns = 2000\n')
        self.assertTrue(all(frame.drop == 0 for frame in built.frames))
        self.assertTrue(any(frame.trace_drop == 1 for frame in built.frames))

    def test_clock_stop(self):
        built, _ = generate('seed = 3\nports = [1]\n'
                            '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 64\nrepeat = 40\n'
                            '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 500\nstop_at = 200\nstop_ns = 1000\n'
                            '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 64\nrepeat = 3\n'
                            '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 64\nfirst_gap = 340000\n')
        cut = built.frames[40]
        self.assertEqual((cut.drop, cut.status.abort, cut.status.length), (0, 1, 192))
        self.assertEqual([frame.drop for frame in built.frames[41:44]], [1, 1, 1])
        self.assertEqual(built.frames[44].drop, 0)
        self.assertEqual(built.frames[0].drop, 0)
        longest = (8 + 500) * 8 * 1.0001
        for frame in built.frames[:40]:
            self.assertEqual(frame.drop, 1 if frame.start_ns >= cut.end_ns - longest else 0)

    def test_abort_length_exact(self):
        built, folder = generate('seed = 3\nports = [1]\n'
                                 '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 500\nstop_at = 200\nstop_ns = 1000\n')
        rows = lines(folder, "expect.txt")
        self.assertEqual([row[0] for row in rows], ["R"])
        self.assertEqual((rows[0][16], rows[0][20]), ("192", "1"))

    def test_list_of_stops(self):
        built, folder = generate('seed = 3\nports = [1]\n'
                                 '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 400\nfirst_gap = 20\ngap = 330000\n'
                                 'stop_at = [255, 256, 257]\nstop_ns = 5000\n')
        self.assertEqual([(frame.gap, frame.stop_at, frame.drop, frame.status.length) for frame in built.frames],
                         [(20, 255, 0, 248), (330000, 256, 0, 248), (330000, 257, 0, 248)])

    RESET = ('seed = 3\nports = [0, 1]\n'
             '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 400\nrepeat = 3\n'
             '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 400\ngap = 2000\nreset_at = 258\n'
             '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 400\ngap = 3000\n')

    def test_reset_placed_on_a_byte(self):
        built, folder = generate(self.RESET)
        cut = built.frames[3]
        self.assertEqual((cut.drop, cut.status.abort, cut.status.length), (0, 1, 248))
        self.assertTrue(2000 <= cut.gap < 2064)
        edge = round(cut.start_ns * 1000) + cases._line_offset_ps(built, 1) + 8000 * (8 + 258)
        asserted, lead = host.reset_assert_ps(cut.reset_write_ns)
        self.assertTrue(2500 <= asserted - edge <= 5500)
        self.assertTrue(1000 <= lead <= host.USB_PERIOD_PS - 1000)
        self.assertEqual([frame.drop for frame in built.frames], [0, 0, 0, 0, 0])
        stimulus = [row for row in lines(folder, "host.stim") if row[0] == "T"]
        self.assertIn(["T", str(cut.reset_write_ns), "2", "01", "00", "04", "00", "00", "00", "02"], stimulus)
        self.assertIn(["T", str(cut.reset_write_ns + 2000), "2", "01", "00", "04", "00", "00", "00", "00"], stimulus)

    def test_reset_window_of_the_port(self):
        # a frame 1 us behind the cut frame falls in the reset's window
        built, _ = generate(self.RESET.replace("gap = 3000", "gap = 125"))
        self.assertEqual([frame.drop for frame in built.frames], [0, 0, 0, 0, 1])
        with self.assertRaises(cases.CaseError):
            generate(self.RESET.replace("ports = [0, 1]", "ports = [0, 1]\nppm = [0, 50, 0, 0, 0, 0, 0, 0]"))

    def test_line_offset(self):
        # traffic at 20 us: port 0's idle byte on the edge at 19,994,000 ps ends before it and the one on
        # 20,002,000 ps after it, so the stimulus starts on the edge at 20,010,000 ps
        built, _ = generate(self.RESET)
        self.assertEqual(cases._line_offset_ps(built, 0), 10000)
        self.assertEqual(cases._line_offset_ps(built, 1), 10517)

    def test_abort_into_the_walk(self):
        # the walk runs into the abort, so header_last follows the length
        built, _ = generate('seed = 5\nports = [0]\n'
                            '[[frame]]\nkind = "long_header"\nshape = "ipv6_ext"\nsize = 1000\nstop_at = 150\nstop_ns = 1000\n')
        frame = built.frames[0]
        self.assertTrue(frame.result.flags & FLAG_ABORT)
        self.assertEqual((frame.status.length, frame.result.header_last), (140, 139))

    def test_abort_near_sixty_bytes(self):
        # 67 bytes sent deliver 56, a runt, and 69 bytes deliver 60, a sequenced frame
        built, _ = generate('seed = 5\nports = [0]\n'
                            '[[frame]]\nkind = "ipv4_tcp"\nsize = 500\nstop_at = 66\nstop_ns = 1000\n')
        self.assertEqual((built.frames[0].status.length, built.frames[0].drop), (56, 2))
        built, _ = generate('seed = 5\nports = [0]\n'
                            '[[frame]]\nkind = "ipv4_tcp"\nsize = 500\nstop_at = 68\nstop_ns = 1000\n')
        self.assertEqual((built.frames[0].status.length, built.frames[0].drop), (60, 0))

    def test_monitor_band(self):
        built, folder = generate('seed = 4\nports = [0]\nppm = [8000, 0, 0, 0, 0, 0, 0, 0]\n'
                                 '[[frame]]\nkind = "l2"\nsize = 64\ngap = 50000\nrepeat = 10\n')
        decided = 2 * 65536 * 20 + 10_000
        for frame in built.frames:
            self.assertEqual(frame.drop, 2 if frame.start_ns > decided else 1)
        rows = lines(folder, "expect.txt")
        self.assertEqual([row for row in rows if row[0] == "N"], [])
        self.assertEqual(rows[9][21], "2")


class Stall(unittest.TestCase):

    text = ('seed = 6\nports = [0, 1]\nframes = 200\nsize = "tight"\npause_expected = [1]\n'
            '[[event]]\nkind = "unit_enable"\nvalue = 0x61FF\nat_ns = 30000\nduration_ns = 50000\n'
            '[[event]]\nkind = "pause"\nport = 1\nreaction_ns = 1024\n'
            '[mix]\nvxlan = 1\nmpls = 1\n')

    def test_unit_enable_writes(self):
        _, folder = generate(self.text)
        self.assertNotIn("unit_enable", [row[1] for row in lines(folder, "events.stim")])
        stimulus = [row for row in lines(folder, "host.stim") if row[0] == "T"]
        self.assertIn(["T", "30000", "2", "01", "00", "06", "00", "00", "61", "ff"], stimulus)
        self.assertIn(["T", "80000", "2", "01", "00", "06", "00", "00", "7f", "ff"], stimulus)

    def test_only_the_ignoring_port_may_drop(self):
        built, _ = generate(self.text)
        longest = max(len(frame.data) for frame in built.frames) + 8
        begin = 30000 + (8192 - 2000 - longest) * 8 / 1.0001
        end = 80000 + host.HOST_CORE_NS + cases.STALL_DRAIN_NS
        for frame in built.frames:
            inside = frame.port == 0 and begin <= frame.start_ns <= end
            self.assertEqual(frame.drop, 1 if inside else 0)
        self.assertTrue(any(frame.drop == 1 for frame in built.frames))
        self.assertTrue(any(frame.drop == 0 and frame.port == 0 for frame in built.frames))

    def test_counter_ranges(self):
        built, _ = generate(self.text)
        table = cases.counters(built)
        lost = sum(1 for frame in built.frames if frame.drop == 1)
        self.assertEqual(table[(0, "admission_drop")], [0, lost])
        self.assertEqual(table[(1, "admission_drop")], [0, 0])
        self.assertEqual(table[(1, "pause_sent")][0], 1)
        self.assertEqual(table[(1, "zero_pause_sent")][0], 1)
        self.assertEqual(table[(0, "pause_sent")][0], 0)

    def test_other_gates_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(self.text.replace("0x61FF", "0x161FF"))

    def test_pause_expected_needs_a_stall(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 1\nports = [0]\nframes = 3\npause_expected = [0]\n[mix]\nl2 = 1\n')


class Lockstep(unittest.TestCase):

    text = ('seed = 4\nports = [0, 2, 5]\nframes = 48\nsize = "tight"\ndeep_share = 0.25\nlockstep = true\n'
            '[mix]\nl2 = 1\nipv4_udp = 1\n'
            '[mix.vlan2]\nweight = 1\ninner = "ipv4"\ninner_transport = "udp"\n'
            '[mix.gre]\nweight = 1\nover = "ipv4"\ninner = "ipv4"\ninner_transport = "none"\nbits = 0\ntags = 0\n')

    def test_every_fourth_frame_deep(self):
        built, _ = generate(self.text)
        for port in (0, 2, 5):
            deep = [index for index, frame in enumerate(built.port_frames(port))
                    if frame.result.lane_class == CLASS_DEEP]
            self.assertEqual(deep, [3, 7, 11, 15])

    def test_ports_in_step(self):
        built, _ = generate(self.text)
        for first, *others in zip(*(built.port_frames(port) for port in (0, 2, 5))):
            for other in others:
                self.assertEqual(other.data, first.data)
                self.assertAlmostEqual(other.start_ns, first.start_ns)

    def test_mix_options_give_the_smallest_frame(self):
        built, _ = generate(self.text)
        self.assertEqual({len(frame.data) for frame in built.frames}, {64})

    def test_mix_entry_needs_weight(self):
        with self.assertRaises(cases.CaseError):
            generate(self.text.replace("weight = 1\ninner = ", "inner = "))

    def test_no_errors_in_lockstep(self):
        with self.assertRaises(cases.CaseError):
            generate(self.text + '[errors]\nbad_fcs = 0.1\n')


class Overload(unittest.TestCase):

    text = ('seed = 8\nports = [0, 1]\nframes = 200\nsize = "tight"\ndeep_share = 0.5\noverload = true\n'
            'pause_expected = [1]\n[[event]]\nkind = "pause"\nport = 1\nreaction_ns = 1024\n'
            '[mix]\nl2 = 1\nmpls = 1\n')

    def test_only_the_ignoring_port_may_drop(self):
        built, _ = generate(self.text)
        self.assertTrue(any(frame.drop == 1 for frame in built.port_frames(0)))
        self.assertTrue(all(frame.drop == 0 for frame in built.port_frames(1)))
        table = cases.counters(built)
        self.assertEqual(table[(1, "admission_drop")], [0, 0])
        self.assertEqual(table[(1, "pause_sent")], [1, 100])

    def test_loss_lines(self):
        _, folder = generate(self.text)
        self.assertEqual([row for row in lines(folder, "host.expect") if row[0] == "W"],
                         [["W", "0", "100"], ["W", "1", "100"]])

    def test_no_reset_in_an_overload(self):
        with self.assertRaises(cases.CaseError):
            generate(self.text + '[[event]]\nkind = "reset"\ndomain = "rx0"\nat = 0.5\nduration_ns = 1000\n')


class PortGate(unittest.TestCase):

    # port 0 is gated 3 us into its 1,518-byte frame and opened 12 us later
    text = ('seed = 3\nports = [0, 1]\n'
            '[[frame]]\nport = 0\nkind = "ipv4_tcp"\nsize = 200\n'
            '[[frame]]\nport = 0\nkind = "ipv4_udp"\nsize = 1518\ngap = 1500\ner_at = 100\n'
            '[[frame]]\nport = 0\nkind = "l2"\nsize = 300\nrepeat = 12\n'
            '[[frame]]\nport = 1\nkind = "ipv4_tcp"\nsize = 500\nrepeat = 40\n'
            '[[event]]\nkind = "unit_enable"\nvalue = 0x7FFE\nat_ns = 36760\nduration_ns = 12000\n')

    def test_frame_in_progress_whole(self):
        built, folder = generate(self.text)
        frame = built.port_frames(0)[1]
        self.assertEqual((frame.start_ns, frame.drop, frame.trace_drop, frame.gate_lost), (33_760, 0, 0, False))
        self.assertEqual((frame.status.length, frame.status.abort, frame.status.rx_error), (1518, 0, 1))
        self.assertNotIn("P", {row[0] for row in lines(folder, "host.expect")})

    def test_frames_behind_the_gate(self):
        # SFDs from 36,760 ns to 44,160 ns and from 48,760 ns to 56,160 ns may go either way, those between
        # are dropped and counted
        built, folder = generate(self.text)
        behind = built.port_frames(0)[2:]
        self.assertEqual([(frame.drop, frame.reason, frame.gate_lost) for frame in behind[:4]],
                         [(2, "disabled", False)] * 2 + [(1, "", True)] * 2)
        self.assertEqual([frame.drop for frame in behind[4:]], [0] * 8)
        self.assertTrue(all(frame.drop == 0 for frame in built.port_frames(1)))
        self.assertEqual([row for row in lines(folder, "expect.txt") if row[0] == "N"],
                         [["N", "0", str(frame.id), "disabled"] for frame in behind[:2]])
        self.assertNotIn(str(behind[0].id), [row[2] for row in lines(folder, "trace.txt")])
        self.assertIn(["W", "0", "14"], lines(folder, "host.expect"))

    def test_counters(self):
        built, _ = generate(self.text)
        table = cases.counters(built)
        self.assertEqual(table[(0, "frame_ok")], [9, 11])
        self.assertEqual(table[(0, "disabled_drop")], [2, 4])
        self.assertEqual(table[(0, "rx_error")], [1, 1])
        for name in ("abort", "fcs_error", "runt", "giant", "lost_start"):
            self.assertEqual(table[(0, name)], [0, 0])
        self.assertEqual(table[(1, "frame_ok")], [40, 40])
        self.assertEqual(table[(1, "disabled_drop")], [0, 0])
        ranges = host.stat_ranges(built, [], 0)
        self.assertEqual(ranges[0][host.DISABLED_DROPS], [2, 4])
        self.assertEqual(ranges[0][host.RESULTS], [10, 12])
        whole = 200 + 1518 + 8 * 300
        self.assertEqual(ranges[0][host.BYTES], [whole, whole + 2 * 300])

    def test_writes(self):
        _, folder = generate(self.text)
        stimulus = [row for row in lines(folder, "host.stim") if row[0] == "T"]
        self.assertIn(["T", "36760", "2", "01", "00", "06", "00", "00", "7f", "fe"], stimulus)
        self.assertIn(["T", "48760", "2", "01", "00", "06", "00", "00", "7f", "ff"], stimulus)

    def test_port_with_the_rejoin(self):
        built, _ = generate(self.text.replace("0x7FFE", "0x5FFE"))
        self.assertTrue(built.stalls)
        self.assertEqual([frame.reason for frame in built.port_frames(0)[2:4]], ["disabled"] * 2)

    def test_core_reset_opens_the_gate(self):
        built, _ = generate(self.text.replace("duration_ns = 12000", "duration_ns = 30000") +
                            '[[event]]\nkind = "reset"\ndomain = "core"\nat_ns = 40000\nduration_ns = 3000\n')
        self.assertFalse(any(frame.reason == "disabled" for frame in built.frames))

    def test_steps(self):
        text = self.text.split("[[event]]")[0] + ('[[gate_steps]]\nports = [1]\ncount = 3\nstart_ns = 30000\n'
                                                  'first_ns = -100\nstep_ns = 20\nduration_ns = 2000\n')
        built, folder = generate(text)
        ends = [frame.end_ns for frame in built.port_frames(1)]
        writes = [int(row[1]) for row in lines(folder, "host.stim") if row[0] == "T" and row[-1] == "fd"]
        self.assertEqual(len(writes), 3)
        for index, time_ns in enumerate(writes):
            self.assertIn(round(time_ns + 100 - 20 * index), [round(end) for end in ends])

    def test_lost_starts(self):
        text = ('seed = 3\nports = [0]\n[[frame]]\nport = 0\nkind = "l2"\nsize = 64\nposition = 0\n'
                '[[frame]]\nport = 0\nkind = "l2"\nsize = 64\ngap = 8000\n'
                '[[gate_steps]]\nports = [0]\ncount = 4\nanchor = "gap"\nstart_ns = 30000\nfirst_ns = 0\n'
                'step_ns = 0\nduration_ns = 2000\nlost_start_ns = [500, 8]\n')
        built, folder = generate(text)
        self.assertEqual(cases.counters(built)[(0, "lost_start")], [4, 4])
        self.assertEqual([row[1:] for row in lines(folder, "events.stim") if row[1] == "rx_dv"],
                         [["rx_dv", "0", "1"]] * 4)

    def test_lost_start_on_a_frame_refused(self):
        text = ('seed = 3\nports = [0]\n[[frame]]\nport = 0\nkind = "l2"\nsize = 1518\n'
                '[[gate_steps]]\nports = [0]\ncount = 1\nanchor = "gap"\nstart_ns = 20000\nfirst_ns = 0\n'
                'duration_ns = 2000\nlost_start_ns = [1000, 0]\n')
        with self.assertRaises(cases.CaseError) as caught:
            generate(text)
        self.assertIn("meets frame 0 of port 0", str(caught.exception))


class BadInput(unittest.TestCase):

    def test_unknown_setting(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 1\nports = [0]\nframez = 3\n')

    def test_unknown_kind(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 1\nports = [0]\nframes = 3\n[mix]\nipv5 = 1\n')

    def test_missing_seed(self):
        with self.assertRaises(cases.CaseError):
            generate('ports = [0]\n')


class CommittedCases(unittest.TestCase):

    def test_every_named_case_present(self):
        present = {os.path.splitext(os.path.basename(path))[0] for path in glob.glob(os.path.join(CASES, "*.toml"))}
        self.assertEqual(sorted(set(REQUIRED) - present), [])

    def test_header_comment_and_ci_size(self):
        for path in glob.glob(os.path.join(CASES, "*.toml")):
            with open(path) as handle:
                first = handle.readline()
            self.assertTrue(first.startswith("# ") and len(first) > 20, path)
            with open(path, "rb") as handle:
                settings = tomllib.load(handle)
            # a live session needs traffic for its whole length, and a timed readback of 4,096 records needs as
            # many stored, or traffic for the length of the read
            timed = settings.get("trace", {}).get("readback_cycles") is not None or any(
                "cycles" in entry for entry in settings.get("host", []))
            # a gate sequence needs traffic for as long as the host takes to write it
            if settings.get("ci", True):
                limit = 15000 if timed else 3000 if settings.get("gate_steps") else 2000 if settings.get("live") else 1000
                self.assertLessEqual(settings.get("frames", 0), limit, path)

    def test_long_case_outside_ci(self):
        with open(os.path.join(CASES, "line_rate_mix_long.toml"), "rb") as handle:
            self.assertFalse(tomllib.load(handle)["ci"])

    def test_short_ci_cases_generate(self):
        for name in ("smoke", "s1_ihl_below_five", "s3_runt_between_frames", "r6_ptp_tags"):
            folder = tempfile.mkdtemp(prefix="refmodel_")
            built = cases.generate(os.path.join(CASES, name + ".toml"), folder)
            self.assertTrue(built.frames, name)

    def test_s1_every_frame_error(self):
        built = cases.build(*cases.load(os.path.join(CASES, "s1_ihl_below_five.toml")))
        errors = [frame for frame in built.frames if frame.kind != "ipv4_tcp"]
        self.assertEqual(len(errors), 35)
        self.assertTrue(all(frame.result.cls == 6 and frame.drop == 0 for frame in errors))

    def test_s3_runts_between(self):
        built = cases.build(*cases.load(os.path.join(CASES, "s3_runt_between_frames.toml")))
        self.assertEqual([frame.drop for frame in built.frames], [0, 2, 0, 0, 2, 0, 0, 2, 0])
        self.assertEqual([len(frame.data) for frame in built.frames if frame.drop == 2], [40, 40, 40])


class AbortCuts(unittest.TestCase):

    def check_cut(self, cut):
        built = cases.build(*cases.load(os.path.join(CASES, "abort_cut_%d.toml" % cut)))
        ports = {frame.port for frame in built.frames}
        self.assertEqual(ports, set(range(8)))
        for port in ports:
            whole, *cuts = built.port_frames(port)
            # the stop of release 1.2, the receive reset, then the other three stops that round to the cut
            self.assertEqual([(frame.stop_at, frame.reset_at) for frame in cuts],
                             [(cut + 10, -1), (-1, cut + 10), (cut + 7, -1), (cut + 8, -1), (cut + 9, -1)], port)
            self.assertEqual(whole.drop, 0, port)
            self.assertEqual(whole.result.flags & FLAG_ABORT, 0, port)
            for aborted in cuts:
                self.assertEqual((whole.kind, whole.status.abort, aborted.status.abort), (aborted.kind, 0, 1), port)
                self.assertEqual(whole.result.fields()[3:], aborted.result.fields()[3:], port)
                self.assertEqual(aborted.drop, 0, port)
                self.assertEqual((aborted.status.length, len(aborted.status.delivered)), (cut, cut), port)

                # a header that does not fit gives FLAG_ABORT only in a window closed with abort
                short = kinds.header_across(aborted.data[:-4], cut)
                flags = aborted.result.flags & (FLAG_ABORT | FLAG_TRUNCATED)
                if short is None:
                    expected = 0
                else:
                    expected = FLAG_ABORT if cut < 256 else FLAG_TRUNCATED
                self.assertEqual(flags, expected, port)
        return built

    def test_248(self):
        built = self.check_cut(248)
        self.assertEqual(sum(1 for frame in built.frames if frame.result.flags & FLAG_ABORT), 35)

    def test_252(self):
        built = self.check_cut(252)
        self.assertEqual(sum(1 for frame in built.frames if frame.result.flags & FLAG_ABORT), 35)

    def test_256(self):
        built = self.check_cut(256)
        self.assertEqual(sum(1 for frame in built.frames if frame.result.flags & FLAG_TRUNCATED), 42)


if __name__ == "__main__":
    unittest.main()
