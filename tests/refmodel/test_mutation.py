import unittest
from unittest import mock

import test_check
import test_host_plan
import test_kinds
import test_lane_class
import test_mac
import test_walk

from refmodel import check, crc, host, kinds, mac, walk


def run(case_class):
    result = unittest.TestResult()
    unittest.defaultTestLoader.loadTestsFromTestCase(case_class).run(result)
    return result


def crc32c_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0x82F63B78 if value & 1 else value >> 1
        table.append(value)
    return table


class WrongModel(unittest.TestCase):
    """Each rule of the model is broken on purpose and its tests must fail."""

    def assertCaught(self, case_class):
        result = run(case_class)
        self.assertTrue(result.failures or result.errors, "%s passed on a broken model" % case_class.__name__)

    def test_correct_model_passes(self):
        for case_class in (test_walk.Ipv4Step, test_walk.EthernetStep, test_mac.EndStatus,
                           test_mac.FullCrossingFifo, test_mac.FrameCheckSequence, test_lane_class.ClassTable, test_host_plan.Ring,
                           test_check.CommittedCases, test_walk.GeneveStep, test_walk.MplsFit,
                           test_kinds.PlainL2):
            result = run(case_class)
            self.assertEqual((result.failures, result.errors), ([], []), case_class.__name__)

    def test_ihl_rule(self):
        with mock.patch.object(walk, "IPV4_MIN_IHL", 4):
            self.assertCaught(test_walk.Ipv4Step)

    def test_tpid_list(self):
        with mock.patch.object(walk, "TPIDS", (0x8100, 0x88A8)):
            self.assertCaught(test_walk.EthernetStep)

    def test_runt_threshold(self):
        with mock.patch.object(mac, "HOLD_BYTES", 64):
            self.assertCaught(test_mac.EndStatus)

    def test_full_fifo_cut_without_the_held_bytes(self):
        with mock.patch.object(mac, "WORD_DONE_BYTES", 3):
            self.assertCaught(test_mac.FullCrossingFifo)

    def test_deep_next_headers(self):
        with mock.patch.object(walk, "DEEP_IPV6_NEXT", (0, 4, 41, 43, 44, 47, 51)):
            self.assertCaught(test_lane_class.ClassTable)

    def test_crc_polynomial(self):
        with mock.patch.object(crc, "TABLE", crc32c_table()):
            self.assertCaught(test_mac.FrameCheckSequence)

    def test_window_size(self):
        with mock.patch.object(walk, "WINDOW_BYTES", 128):
            self.assertCaught(test_walk.Truncation)

    def test_trace_flags(self):
        with mock.patch.object(host, "trace_flags", lambda frame: 0):
            self.assertCaught(test_host_plan.Ring)

    def test_tunnel_ports(self):
        with mock.patch.object(walk, "TUNNEL_PORTS", (walk.UDP_VXLAN,)):
            self.assertCaught(test_lane_class.ClassTable)

    def test_control_ethertypes(self):
        with mock.patch.object(walk, "CONTROL_ETHERTYPES", (0x8808, 0x8809, 0x888E)):
            self.assertCaught(test_lane_class.ClassTable)

    def test_control_address_range(self):
        with mock.patch.object(walk, "CONTROL_LAST", 0x1F):
            self.assertCaught(test_lane_class.ClassTable)

    def test_geneve_port(self):
        with mock.patch.object(walk, "UDP_GENEVE", 6080):
            self.assertCaught(test_walk.GeneveStep)

    def test_plain_l2_draws_lldp(self):
        with mock.patch.object(kinds, "OTHER_ETHERTYPES", (0x88CC,) * 5):
            self.assertCaught(test_kinds.PlainL2)

    def test_checker_record_flags(self):
        with mock.patch.object(check.Result, "record_flags", lambda result: 0):
            self.assertCaught(test_check.CommittedCases)


if __name__ == "__main__":
    unittest.main()
