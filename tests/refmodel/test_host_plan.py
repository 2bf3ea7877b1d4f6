import os
import tempfile
import unittest

import handmade  # noqa: F401, puts the repository on the path

from parser_host import protocol as hp

from refmodel import case as cases
from refmodel import host
from refmodel.check import read_expect, read_stimulus
from refmodel.codes import CLASS_ERROR, FLAG_ECC_FATAL, FLAG_ECC_FIXED, LAYER_NONE

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(handmade.__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def generate(text):
    folder = tempfile.mkdtemp(prefix="refmodel_host_")
    path = os.path.join(folder, "probe.toml")
    with open(path, "w") as handle:
        handle.write(text)
    built = cases.generate(path, os.path.join(folder, "out"))
    return built, os.path.join(folder, "out")


def committed(name):
    folder = tempfile.mkdtemp(prefix="refmodel_host_")
    built = cases.generate(os.path.join(CASES, name + ".toml"), folder)
    return built, folder


def commands(folder):
    sent, _ = read_stimulus(folder)
    return sent


def writes(folder, name):
    address = hp.address_of(name)
    return [(entry.time_ns, entry.command.data) for entry in commands(folder)
            if entry.command.opcode == hp.WRITE and entry.command.address == address]


def exact(folder, name):
    """Expected exact read data of the last read of a register."""
    sent = commands(folder)
    found = None
    for fields in read_expect(folder).get("A", []):
        entry = sent[int(fields[0])]
        if entry.command.opcode == hp.READ and entry.command.address == hp.address_of(name):
            found = int(fields[1][4:], 16)
    return found


TRAFFIC = 'seed = 3\nports = [0, 1]\nframes = 200\nsize = [64, 300]\n[mix]\nipv4_tcp = 1\nl2 = 1\n'


class Stimulus(unittest.TestCase):

    def test_setup_arms_before_traffic(self):
        built, folder = generate(TRAFFIC)
        first = commands(folder)[:4]
        self.assertEqual([(entry.time_ns, hp.name_of(entry.command.address)) for entry in first],
                         [(2500, "TRACE_DEPTH"), (2500, "TRACE_PRETRIGGER"), (2500, "TRACE_MATCH"),
                          (2500, "TRACE_CONTROL")])
        self.assertEqual(first[3].command.data, hp.CONTROL_ARM)
        self.assertLess(2500 + host.HOST_CORE_NS, min(frame.start_ns for frame in built.frames))

    def test_groups_in_time_order_with_response_counts(self):
        _, folder = generate(TRAFFIC + '[[event]]\nkind = "reset"\ndomain = "rx1"\nat_ns = 60000\nduration_ns = 3000\n')
        times = []
        with open(os.path.join(folder, "host.stim")) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "T":
                    times.append(int(fields[1]))
                    data = bytes(int(byte, 16) for byte in fields[3:])
                    decoded, _ = hp.decode_commands(data)
                    expected = sum(hp.response_length(command, bytes([0, 0])) for command in decoded)
                    self.assertEqual(int(fields[2]), expected)
        self.assertEqual(times, sorted(times))

    def test_overlapping_resets_keep_every_held_bit(self):
        _, folder = generate(TRAFFIC +
                             '[[event]]\nkind = "reset"\ndomain = "rx1"\nat_ns = 40000\nduration_ns = 30000\n'
                             '[[event]]\nkind = "reset"\ndomain = "core"\nat_ns = 50000\nduration_ns = 2000\n'
                             '[[event]]\nkind = "reset"\ndomain = "usb"\nat_ns = 65000\nduration_ns = 2000\n')
        self.assertEqual(writes(folder, "DOMAIN_RESET"),
                         [(40000, 0x002), (50000, 0x102), (52000, 0x002), (65000, 0x802), (70000, 0)])

    def test_core_reset_rearms(self):
        _, folder = generate(TRAFFIC + '[[event]]\nkind = "reset"\ndomain = "core"\nat_ns = 50000\nduration_ns = 2000\n')
        arms = [time_ns for time_ns, value in writes(folder, "TRACE_CONTROL") if value & hp.CONTROL_ARM]
        self.assertEqual(arms, [2500, 52000 + host.REARM_NS])

    def test_fast_reset_reads_drops_then_rearms(self):
        built, folder = generate(TRAFFIC + '[[event]]\nkind = "reset"\ndomain = "fast"\nat_ns = 50000\nduration_ns = 15000\n')
        sent = commands(folder)
        drops = [entry for entry in sent if entry.command.opcode == hp.READ and entry.phase == "T"
                 and hp.name_of(entry.command.address) == "TRACE_DROPS"]
        self.assertEqual(len(drops), 1)
        ranges = {int(fields[0]): (int(fields[1]), int(fields[2])) for fields in read_expect(folder)["V"]}
        low, high = ranges[drops[0].index]
        self.assertGreater(low, 0)
        self.assertLess(low, high)
        arms = [time_ns for time_ns, value in writes(folder, "TRACE_CONTROL") if value & hp.CONTROL_ARM]
        self.assertEqual(arms[-1], drops[0].time_ns)
        self.assertTrue(all(frame.trace_drop for frame in built.frames if 40000 < frame.start_ns < 60000))

    def drop_range(self, at_ns):
        built, folder = generate(TRAFFIC + '[[event]]\nkind = "reset"\ndomain = "fast"\nat_ns = %d\n'
                                           'duration_ns = 5000\n' % at_ns)
        sent = commands(folder)
        index = next(entry.index for entry in sent if entry.command.opcode == hp.READ and entry.phase == "T"
                     and hp.name_of(entry.command.address) == "TRACE_DROPS")
        ranges = {int(fields[0]): (int(fields[1]), int(fields[2])) for fields in read_expect(folder)["V"]}
        return built, ranges[index]

    def test_fast_reset_counts_the_record_fifo(self):
        # before the SDRAM is ready every record since arming may still wait in the record fifo
        built, (_, high) = self.drop_range(60_000)
        waiting = [frame for frame in built.frames if frame.drop == 0 and frame.end_ns + host.DRAIN_NS < 60_000]
        self.assertGreater(len(waiting), 0)
        self.assertGreaterEqual(high, len(waiting) + 1)
        # once it is ready and its backlog drained a record leaves the fifo within Tstore
        at_ns = host.SDRAM_READY_NS + host.BACKLOG_NS + host.STORE_NS
        built, (_, high) = self.drop_range(at_ns)
        recent = [frame for frame in built.frames if frame.drop != 2
                  and at_ns - host.STORE_NS <= frame.end_ns + host.DRAIN_NS
                  and frame.end_ns <= at_ns + 5000 + host.HOST_USB_NS + host.RESET_RECOVERY_NS]
        self.assertGreater(len(recent), 0)
        self.assertEqual(high, len(recent))

    def test_write_behind_other_commands_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(TRAFFIC + '[[event]]\nkind = "reset"\ndomain = "rx0"\nat_ns = 2600\nduration_ns = 2000\n')

    def test_end_phase(self):
        built, folder = generate(TRAFFIC)
        ending = [entry for entry in commands(folder) if entry.phase == "E"]
        names = [hp.name_of(entry.command.address) for entry in ending[:7]]
        self.assertEqual(names, ["TRACE_STATUS", "TRACE_WRITE_INDEX", "TRACE_TRIGGER_INDEX", "TRACE_VALID",
                                 "TRACE_DROPS", "ECC_FIXED_COUNT", "ECC_FATAL_COUNT"])
        stats = [entry for entry in ending if entry.command.opcode == hp.READ and hp.stat_of(entry.command.address)]
        self.assertEqual(len(stats), 8 * 24)
        reads = [entry.command for entry in ending if entry.command.opcode == hp.TRACE_READ]
        self.assertEqual([(read.first, read.count) for read in reads], [(0, 200)])
        self.assertGreater(built.timeout_ns, built.last_end_ns + 184 * host.COMMAND_NS)

    def test_long_readback_split(self):
        built, folder = generate('seed = 3\nports = [0, 1, 2, 3]\nframes = 5000\nsize = [64, 64]\nstart_ns = 120000\n'
                                 '[mix]\nl2 = 1\n')
        reads = [entry.command for entry in commands(folder) if entry.command.opcode == hp.TRACE_READ]
        self.assertEqual([(read.first, read.count) for read in reads], [(0, 4096), (4096, 904)])

    def test_record_fifo_budget(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 3\nports = [0, 1, 2, 3, 4, 5, 6, 7]\nframes = 1000\nsize = [64, 64]\n[mix]\nl2 = 1\n')


class Ring(unittest.TestCase):

    def frames(self, count):
        built, _ = generate('seed = 1\nports = [0]\n[[frame]]\nkind = "ipv4_udp"\nsize = 64\nrepeat = %d\n' % count)
        return built.frames

    def test_wrap_without_trigger(self):
        state = host.simulate(self.frames(40), host.TraceConfig(depth=4), False)
        self.assertEqual((state.status, state.write_index), (hp.STATUS_ARMED | hp.STATUS_WRAPPED, 8))
        self.assertEqual(state.ring[8][0].id, 24)
        self.assertEqual(state.ring[7][0].id, 39)

    def test_pretrigger_and_stop(self):
        frames = self.frames(40)
        config = host.TraceConfig(depth=4, pretrigger=5, match=hp.match_word(1, 1 << 2))
        # every record matches, so the first one fires and 10 follow
        state = host.simulate(frames, config, False)
        self.assertEqual((state.status, state.write_index, state.trigger_index),
                         (hp.STATUS_TRIGGERED | hp.STATUS_STOPPED, 11, 0))
        self.assertTrue(state.ring[0][1])
        self.assertFalse(any(trigger for _, trigger in list(state.ring.values())[1:]))

    def test_pretrigger_modulo_the_ring(self):
        state = host.simulate(self.frames(40), host.TraceConfig(depth=4, pretrigger=16 * 3 + 2), True)
        self.assertEqual(state.write_index, 14)

    def test_stop_when_full(self):
        state = host.simulate(self.frames(40), host.TraceConfig(depth=4, stop_when_full=True), False)
        self.assertEqual((state.status, state.write_index, len(state.ring)), (hp.STATUS_STOPPED, 0, 16))
        self.assertTrue(state.full)

    def test_committed_trace_cases(self):
        expected = {
            "trace_trigger_match": (0xE, 13, 2),
            "trace_stop_when_full": (0x4, 0, 0),
            "trace_wrap": (0x9, 16, 0),
            "trace_trigger_now": (0x6, 60, 0),
        }
        for name, (status, write_index, trigger_index) in expected.items():
            _, folder = committed(name)
            self.assertEqual(exact(folder, "TRACE_STATUS"), status, name)
            self.assertEqual(exact(folder, "TRACE_WRITE_INDEX"), write_index, name)
            self.assertEqual(exact(folder, "TRACE_TRIGGER_INDEX"), trigger_index, name)

    def test_trigger_match_keeps_five_before(self):
        built, folder = committed("trace_trigger_match")
        rows = {int(fields[0]): fields for fields in read_expect(folder)["X"]}
        self.assertEqual(int(rows[2][2]), 18)
        self.assertEqual(int(rows[2][6]), 0x81)
        order = [int(rows[index % 16][2]) for index in range(13, 13 + 16)]
        self.assertEqual(order, list(range(13, 29)))

    def test_multi_port_trigger_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(TRAFFIC + '[trace]\nmatch = { ports = [0, 1], classes = [0, 2] }\n')

    def test_match_by_class_name(self):
        text = 'seed = 3\nports = [0]\nframes = 20\n[mix]\nl2_control = 1\n[trace]\n'
        _, folder = generate(text + 'match = { ports = [0], classes = ["L2ctrl", 5] }\n')
        self.assertIn(0xA001, [data for _, data in writes(folder, "TRACE_MATCH")])
        with self.assertRaises(cases.CaseError):
            generate(text + 'match = { ports = [0], classes = ["spare"] }\n')

    def test_trigger_now_in_traffic_refused(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 1\nports = [0]\n[trace]\ndepth = 4\ntrigger_now_ns = 25000\n'
                     '[[frame]]\nkind = "l2"\nsize = 64\nrepeat = 40\n')


class Scripts(unittest.TestCase):

    def test_ecc_results(self):
        built, folder = committed("ecc_inject")
        fixed = [frame for frame in built.frames if frame.result.flags & FLAG_ECC_FIXED]
        fatal = [frame for frame in built.frames if frame.result.flags & FLAG_ECC_FATAL]
        self.assertEqual(sorted(frame.port for frame in fixed), [0, 2])
        self.assertEqual([frame.port for frame in fatal], [1])
        result = fatal[0].result
        self.assertEqual((result.cls, result.flags, result.header_last, result.vlan_count, result.tunnel),
                         (CLASS_ERROR, FLAG_ECC_FATAL, 7, 0, 0))
        self.assertEqual(result.outer_l3, (LAYER_NONE, 0))
        self.assertEqual(exact(folder, "ECC_FIXED_COUNT"), 2)
        self.assertEqual(exact(folder, "ECC_FATAL_COUNT"), 1)
        for frame in fixed + fatal:
            low = int(cases.trace_record(frame)[8:], 16)
            self.assertTrue(low & 0x40)

    def test_ecc_on_a_busy_port_refused(self):
        with self.assertRaises(cases.CaseError):
            generate('seed = 1\nports = [0]\n[[host]]\nscript = "ecc"\nport = 0\nat_ns = 25000\n'
                     '[[frame]]\nkind = "vxlan"\nsize = 200\nrepeat = 20\n')

    def test_first_access_streams(self):
        built, folder = committed("reset_first_access")
        expect = read_expect(folder)
        self.assertEqual(sorted(fields[0] for fields in expect["F"]), ["F", "S", "U"])
        self.assertEqual(len(expect["Z"]), 2)
        self.assertEqual(len(expect["L"]), 1)
        self.assertEqual(len(expect["J"]), 1)
        sent = commands(folder)
        first, last = (int(value) for value in expect["Z"][0])
        self.assertTrue(any(sent[index].command.opcode == hp.WRITE for index in range(first, last)))

        # each line names the write that ends its reset and the stream's last command
        ends, lasts = {}, {}
        for kind, begin, last in expect["F"]:
            self.assertEqual(hp.name_of(sent[int(begin)].command.address), "DOMAIN_RESET")
            self.assertLess(int(begin), int(last))
            ends[kind], lasts[kind] = sent[int(begin)], sent[int(last)]
        self.assertEqual(ends["S"].command.data, 1 << hp.RESET_USB)
        self.assertEqual(ends["U"].command.data, 0)
        self.assertEqual(ends["F"].command.data, 0)
        self.assertEqual(lasts["S"].command.opcode, 0xFF)
        self.assertEqual(lasts["U"].command.opcode, hp.READ)
        self.assertEqual(lasts["F"].command.opcode, hp.TRACE_READ)

        # every reset in mid-traffic, the stream's reset ending within 30 us of its start
        for kind, entry in ends.items():
            before = {frame.port for frame in built.frames if entry.time_ns - 20_000 < frame.start_ns < entry.time_ns}
            after = {frame.port for frame in built.frames
                     if entry.time_ns + 30_000 < frame.start_ns < entry.time_ns + 50_000}
            self.assertEqual(len(before), 4, "%s reset: frames before it on ports %s" % (kind, before))
            self.assertEqual(len(after), 4, "%s reset: frames after it on ports %s" % (kind, after))

    def test_core_stream_opens_a_drop_window(self):
        built, folder = committed("reset_first_access")
        expect = read_expect(folder)
        sent = commands(folder)
        begin = int(next(fields for fields in expect["F"] if fields[0] == "U")[1])
        reset_ns = sent[begin].time_ns
        near = [frame for frame in built.frames if abs(frame.start_ns - reset_ns) < 10_000]
        self.assertTrue(near)
        self.assertTrue(all(frame.drop == 1 and frame.in_window for frame in near))
        far = [frame for frame in built.frames if frame.start_ns < reset_ns - 30_000]
        self.assertTrue(far and all(frame.drop == 0 for frame in far))

    def test_registers_bad_opcodes_alone(self):
        _, folder = committed("registers")
        with open(os.path.join(folder, "host.stim")) as handle:
            groups = [line.split() for line in handle if line[0] in "TE"]
        bad = [group for group in groups if int(group[3], 16) not in hp.OPCODES]
        self.assertEqual(len(bad), 6)
        self.assertTrue(all(group[0] == "E" for group in bad))
        self.assertEqual([len(group) - 3 for group in bad], [1, 1, 1, 1, 1, 6])

    def test_mdio_expectations(self):
        _, folder = committed("mdio")
        sent = commands(folder)
        reads = {}
        for fields in read_expect(folder)["A"]:
            entry = sent[int(fields[0])]
            if entry.command.opcode == hp.READ and hp.name_of(entry.command.address).startswith("MDIO"):
                reads.setdefault(hp.name_of(entry.command.address), []).append(int(fields[1][4:], 16))
        self.assertTrue(reads["MDIO_LEFT"][0] & hp.MDIO_BUSY)
        self.assertEqual(reads["MDIO_LEFT"][2] & 0xFFFF, 0x1DE5)
        self.assertEqual(reads["MDIO_RIGHT"][2] & 0xFFFF, 0x6A6A)
        self.assertEqual(reads["MDIO_LEFT"][3] & 0xFFFF, host.phy_register(0, 3, 2))
        self.assertEqual(reads["MDIO_RIGHT"][3] & 0xFFFF, 0xFFFF)

    def test_readback_too_early_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(TRAFFIC + '[[host]]\nscript = "readback"\nat_ns = 60000\ncount = 100\n')

    def test_unknown_script_refused(self):
        with self.assertRaises(cases.CaseError):
            generate(TRAFFIC + '[[host]]\nscript = "poke"\nat_ns = 60000\n')


class Statistics(unittest.TestCase):

    def test_ranges_follow_the_counters(self):
        built, _ = generate(TRAFFIC + '[errors]\nrunt = 0.1\nbad_fcs = 0.1\n')
        table = host.stat_ranges(built, [], 0)
        whole = cases.counters(built)
        for port in (0, 1):
            for counter, name in enumerate(host.MAC_COUNTERS):
                self.assertEqual(table[port][counter], list(whole[(port, name)]))
            sequenced = [frame for frame in built.port_frames(port) if frame.drop == 0]
            self.assertEqual(table[port][host.RESULTS], [len(sequenced)] * 2)
            self.assertEqual(table[port][host.BYTES], [sum(frame.status.length for frame in sequenced)] * 2)

    def test_core_reset_forgets_earlier_frames(self):
        built, _ = generate(TRAFFIC + '[[event]]\nkind = "reset"\ndomain = "core"\nat_ns = 100000\nduration_ns = 2000\n')
        table = host.stat_ranges(built, [host.Clear(100000, 102000)], 2000)
        after = [frame for frame in built.port_frames(0) if frame.drop == 0 and frame.start_ns > 100000]
        before = [frame for frame in built.port_frames(0) if frame.start_ns < 80000]
        low, high = table[0][host.RESULTS]
        self.assertEqual(low, len(after))
        self.assertLess(high, len(built.port_frames(0)) - len(before) + 1)


if __name__ == "__main__":
    unittest.main()


class ResetForwarding(unittest.TestCase):

    def test_measured_assertions(self):
        # DOMAIN_RESET writes of the forwarding run and the times their requests rose, in ps
        for time_ns, rose in ((40243, 40483381), (48606, 48833047), (120067, 120296855), (224856, 225092663)):
            self.assertEqual(host.reset_assert_ps(time_ns)[0], rose)

    def test_write_time_found(self):
        # a target on the 16.67 ns grid of a single byte time is met only now and then, and some whole
        # number of 8 ns bytes later always
        found = 0
        for target in range(3_000_000, 3_050_000, 777):
            times = [host.reset_write_ns(target + 8000 * extra, 1500) for extra in range(64)]
            self.assertTrue(any(time_ns is not None for time_ns in times))
            found += times[0] is not None
            for extra, time_ns in enumerate(times):
                if time_ns is not None:
                    asserted, lead = host.reset_assert_ps(time_ns)
                    self.assertLessEqual(abs(asserted - target - 8000 * extra), 1500)
                    self.assertTrue(1000 <= lead <= host.USB_PERIOD_PS - 1000)
        self.assertTrue(0 < found < 65)
