import unittest

from handmade import control, ether, extension, geneve, gre, ipv4, ipv6, mpls, pad, ptp, tcp, udp, vxlan

from refmodel import walk
from refmodel.codes import (
    CLASS_ARP, CLASS_DEEP, CLASS_ERROR, CLASS_IPV4, CLASS_IPV6, CLASS_L2, CLASS_L2_CONTROL, CLASS_PTP,
    FLAG_PTP_EVENT, LAYER_IPV4, LAYER_PTP, LAYER_TCP, TUNNEL_NONE,
)

IPV4 = 0x0800
IPV6 = 0x86DD
C_TAG = (0x8100, 10)
S_TAG = (0x88A8, 20)
OLD_TAG = (0x9100, 30)


def lane(data, length=None):
    return walk.parse(pad(data, length or 60)).lane_class


def final(data, length=None):
    return walk.parse(pad(data, length or 60)).cls


class ClassTable(unittest.TestCase):
    """One test per row of the lane's class table, in rule order."""

    def test_rule1_three_tags(self):
        self.assertEqual(lane(ether(IPV4, S_TAG, OLD_TAG, C_TAG) + ipv4(6) + tcp(), 80), CLASS_DEEP)
        self.assertEqual(lane(ether(0x88F7, S_TAG, S_TAG, C_TAG) + ptp(0), 80), CLASS_DEEP)
        self.assertEqual(final(ether(0x88F7, S_TAG, S_TAG, C_TAG) + ptp(0), 80), CLASS_DEEP)

    def test_rule1_before_rule2(self):
        data = ether(IPV4, S_TAG, S_TAG, C_TAG) + ipv4(6, ihl=3) + tcp()
        self.assertEqual((lane(data, 80), final(data, 80)), (CLASS_DEEP, CLASS_ERROR))

    def test_rule2_bad_outer_header(self):
        self.assertEqual(lane(ether(IPV4) + ipv4(6, version=5)), CLASS_ERROR)
        self.assertEqual(lane(ether(IPV4, S_TAG, C_TAG) + ipv4(6, ihl=4)), CLASS_ERROR)
        self.assertEqual(lane(ether(IPV6, C_TAG) + ipv6(6, version=0)), CLASS_ERROR)

    def test_rule3_ptp_event(self):
        for tags in ((), (C_TAG,), (S_TAG, C_TAG)):
            self.assertEqual(lane(ether(0x88F7, *tags) + ptp(1)), CLASS_PTP)
            self.assertEqual(lane(ether(IPV4, *tags) + ipv4(17) + udp(319) + ptp(2), 80), CLASS_PTP)
            self.assertEqual(lane(ether(IPV6, *tags) + ipv6(17) + udp(319) + ptp(3), 100), CLASS_PTP)

    def test_rule3_reads_at_most_byte_70(self):
        data = ether(IPV6, S_TAG, C_TAG) + ipv6(17) + udp(319) + ptp(0)
        result = walk.parse(pad(data, 100))
        self.assertEqual((result.header_last, result.lane_class), (70, CLASS_PTP))

    def test_rule3_needs_plain_network_header(self):
        options = walk.parse(pad(ether(IPV4) + ipv4(17, ihl=6) + udp(319) + ptp(0), 90))
        self.assertEqual((options.lane_class, options.cls, options.flags), (CLASS_DEEP, CLASS_DEEP, FLAG_PTP_EVENT))
        chain = ether(IPV6) + ipv6(0) + extension(17, 0) + udp(319) + ptp(0)
        self.assertEqual(lane(chain, 120), CLASS_DEEP)

    def test_rule3_not_for_a_tunnelled_event(self):
        data = ether(IPV4) + ipv4(17) + udp(4789) + vxlan() + ether(0x88F7) + ptp(0)
        result = walk.parse(pad(data, 120))
        self.assertEqual((result.lane_class, result.flags & FLAG_PTP_EVENT), (CLASS_DEEP, FLAG_PTP_EVENT))

    def test_rule4_deep_headers(self):
        self.assertEqual(lane(ether(0x8847) + mpls(3) + ipv4(6) + tcp(), 80), CLASS_DEEP)
        self.assertEqual(lane(ether(0x8848) + mpls(3) + ipv4(6) + tcp(), 80), CLASS_DEEP)
        self.assertEqual(lane(ether(IPV4) + ipv4(6, ihl=6) + tcp(), 80), CLASS_DEEP)
        for protocol in (4, 41, 47):
            self.assertEqual(lane(ether(IPV4) + ipv4(protocol) + bytes(40), 100), CLASS_DEEP)
        for next_header in (0, 4, 41, 43, 44, 47, 51, 60):
            self.assertEqual(lane(ether(IPV6) + ipv6(next_header) + bytes(40), 120), CLASS_DEEP, next_header)
        self.assertEqual(lane(ether(IPV4) + ipv4(17) + udp(4789) + vxlan() + ether(IPV4) + ipv4(6) + tcp(), 120),
                         CLASS_DEEP)
        self.assertEqual(lane(ether(IPV6) + ipv6(17) + udp(4789) + vxlan() + ether(0x88B5), 120), CLASS_DEEP)
        self.assertEqual(lane(ether(IPV4) + ipv4(17) + udp(6081) + geneve(IPV4) + ipv4(6) + tcp(), 120), CLASS_DEEP)
        self.assertEqual(lane(ether(IPV6, C_TAG) + ipv6(17) + udp(6081) + geneve(0x88B5, version=1), 120), CLASS_DEEP)

    def test_rule4_ipv4_gre_fragment_is_deep(self):
        self.assertEqual(lane(ether(IPV4) + ipv4(47, fragment=0x0040) + gre(IPV4)), CLASS_DEEP)

    def test_rule5_two_tags(self):
        self.assertEqual(lane(ether(IPV4, S_TAG, C_TAG) + ipv4(6) + tcp()), CLASS_DEEP)
        self.assertEqual(lane(ether(0x0806, S_TAG, C_TAG) + bytes(28)), CLASS_DEEP)
        self.assertEqual(lane(ether(0x88F7, S_TAG, C_TAG) + ptp(8)), CLASS_DEEP)

    def test_rule6_control_addresses(self):
        for low in range(16):
            for tags in ((), (C_TAG,)):
                self.assertEqual(lane(ether(0x88B5, *tags, dst=control(low))), CLASS_L2_CONTROL, low)
        for dst in (control(0x10), control(0x20), bytes.fromhex("0180c2000100"), bytes.fromhex("0380c2000000"),
                    bytes.fromhex("0180c3000000")):
            self.assertEqual(lane(ether(0x88B5, dst=dst)), CLASS_L2, dst.hex())

    def test_rule6_control_ethertypes(self):
        for ethertype in (0x8808, 0x8809, 0x888E, 0x88CC):
            self.assertEqual(lane(ether(ethertype)), CLASS_L2_CONTROL)
            self.assertEqual(lane(ether(ethertype, C_TAG)), CLASS_L2_CONTROL)
            self.assertEqual(lane(ether(ethertype, S_TAG, C_TAG)), CLASS_DEEP)
        for ethertype in (0x8807, 0x880A, 0x888D, 0x88CD):
            self.assertEqual(lane(ether(ethertype)), CLASS_L2, hex(ethertype))

    def test_rule6_fills_the_outer_walk(self):
        result = walk.parse(pad(ether(IPV4, C_TAG, dst=control(2)) + ipv4(6) + tcp()))
        self.assertEqual((result.cls, result.header_last, result.vlan_count, result.tunnel, result.outer_l3,
                          result.outer_l4), (CLASS_L2_CONTROL, 57, 1, TUNNEL_NONE, (LAYER_IPV4, 18), (LAYER_TCP, 38)))

    def test_rule6_after_rule1_and_rule2(self):
        self.assertEqual(lane(ether(0x88CC, S_TAG, OLD_TAG, C_TAG, dst=control(0xE)), 80), CLASS_DEEP)
        self.assertEqual(lane(ether(IPV4, dst=control(0)) + ipv4(6, version=6) + tcp()), CLASS_ERROR)
        self.assertEqual(lane(ether(IPV4, dst=control(0)) + ipv4(6, ihl=4) + tcp()), CLASS_ERROR)

    def test_rule6_after_rule3(self):
        # IEEE 1588 peer delay messages go to 01-80-C2-00-00-0E, Pdelay_Req is an event message
        request = walk.parse(pad(ether(0x88F7, dst=control(0xE)) + ptp(2)))
        self.assertEqual((request.cls, request.flags, request.outer_l3), (CLASS_PTP, FLAG_PTP_EVENT, (LAYER_PTP, 14)))
        follow_up = walk.parse(pad(ether(0x88F7, C_TAG, dst=control(0xE)) + ptp(0xA)))
        self.assertEqual((follow_up.cls, follow_up.flags, follow_up.header_last), (CLASS_L2_CONTROL, 0, 18))
        over_udp = ether(IPV4, dst=control(0xE)) + ipv4(17) + udp(319) + ptp(3)
        self.assertEqual(lane(over_udp, 80), CLASS_PTP)

    def test_rule6_after_rule4(self):
        # a control address in front of a tunnel or a long header still goes deep
        frames = [
            (ether(IPV4, dst=control(0)) + ipv4(17) + udp(4789) + vxlan() + ether(IPV4) + ipv4(6) + tcp(), 103),
            (ether(IPV4, dst=control(0)) + ipv4(17) + udp(6081) + geneve(IPV4) + ipv4(6) + tcp(), 89),
            (ether(IPV4, dst=control(3)) + ipv4(6, ihl=15) + tcp(), 93),
            (ether(IPV4, C_TAG, dst=control(1)) + ipv4(47) + gre(IPV6) + ipv6(59), 81),
            (ether(0x8847, dst=control(0xE)) + mpls(16) + ipv4(6) + tcp(), 57),
            (ether(IPV6, dst=control(0xF)) + ipv6(60) + extension(6, 0) + tcp(), 81),
        ]
        for data, last in frames:
            result = walk.parse(pad(data, 120))
            self.assertEqual((result.lane_class, result.cls, result.header_last), (CLASS_DEEP, CLASS_DEEP, last),
                             last)

    def test_rule6_after_rule5(self):
        self.assertEqual(lane(ether(0x88B5, S_TAG, C_TAG, dst=control(0))), CLASS_DEEP)
        self.assertEqual(lane(ether(IPV4, C_TAG, C_TAG, dst=control(0xE)) + ipv4(6) + tcp()), CLASS_DEEP)

    def test_rule6_before_rule7_to_rule9(self):
        self.assertEqual(lane(ether(0x0806, dst=control(0)) + bytes(28)), CLASS_L2_CONTROL)
        self.assertEqual(lane(ether(IPV4, dst=control(0xD)) + ipv4(17) + udp(53)), CLASS_L2_CONTROL)
        self.assertEqual(lane(ether(IPV6, C_TAG, dst=control(4)) + ipv6(6) + tcp(), 80), CLASS_L2_CONTROL)

    def test_rule7_arp(self):
        self.assertEqual(lane(ether(0x0806) + bytes(28)), CLASS_ARP)
        self.assertEqual(lane(ether(0x0806, C_TAG) + bytes(28)), CLASS_ARP)

    def test_rule8_ipv4(self):
        self.assertEqual(lane(ether(IPV4) + ipv4(6) + tcp()), CLASS_IPV4)
        self.assertEqual(lane(ether(IPV4, C_TAG) + ipv4(17) + udp(320) + ptp(0), 90), CLASS_IPV4)
        self.assertEqual(lane(ether(IPV4) + ipv4(17, fragment=0x0040) + udp(4789)), CLASS_IPV4)

    def test_rule9_ipv6(self):
        self.assertEqual(lane(ether(IPV6) + ipv6(6) + tcp(), 80), CLASS_IPV6)
        self.assertEqual(lane(ether(IPV6) + ipv6(59), 64), CLASS_IPV6)

    def test_rule10_other(self):
        self.assertEqual(lane(ether(0x88B5)), CLASS_L2)
        self.assertEqual(lane(ether(0x88F7, C_TAG) + ptp(0xC)), CLASS_L2)
        self.assertEqual(lane(ether(0x6558) + bytes(46)), CLASS_L2)

    def test_deep_frame_class_from_whole_walk(self):
        inner_error = ether(IPV4) + ipv4(47) + gre(IPV4) + ipv4(6, ihl=2)
        self.assertEqual((lane(inner_error, 80), final(inner_error, 80)), (CLASS_DEEP, CLASS_ERROR))
        self.assertEqual(final(ether(IPV4) + ipv4(47) + gre(IPV6) + ipv6(6, version=5), 100), CLASS_ERROR)


if __name__ == "__main__":
    unittest.main()
