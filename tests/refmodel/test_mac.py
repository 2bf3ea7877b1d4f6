import unittest

from handmade import ether, ipv4, pad, tcp

from refmodel import crc, mac


class FrameCheckSequence(unittest.TestCase):
    """IEEE 802.3 clause 3.2.9, the CRC-32 frame check sequence."""

    def test_check_value(self):
        # the CRC-32 check value over the ASCII digits "123456789"
        self.assertEqual(crc.crc32(b"123456789"), 0xCBF43926)

    def test_residue(self):
        # a frame with its FCS leaves the fixed residue 0xDEBB20E3, complemented 0x2144DF1C
        frame = crc.append_fcs(pad(ether(0x0800) + ipv4(6) + tcp()))
        self.assertEqual(crc.crc32(frame), 0x2144DF1C)

    def test_bad_fcs_detected(self):
        frame = bytearray(crc.append_fcs(pad(ether(0x88B5))))
        self.assertTrue(crc.fcs_ok(frame))
        frame[20] ^= 0x40
        self.assertFalse(crc.fcs_ok(frame))


class EndStatus(unittest.TestCase):

    def frame(self, size):
        return crc.append_fcs(pad(ether(0x88B5), size - 4))

    def test_good_frame(self):
        status = mac.receive(self.frame(64))
        self.assertEqual((status.length, status.fcs_error, status.rx_error, status.giant, status.abort),
                         (64, 0, 0, 0, 0))
        self.assertEqual(len(status.delivered), 60)
        self.assertFalse(status.runt)
        self.assertEqual(status.events(), ["frame_ok"])

    def test_runt_rule(self):
        self.assertTrue(mac.receive(self.frame(63)).runt)
        self.assertTrue(mac.receive(self.frame(8)).runt)
        self.assertFalse(mac.receive(self.frame(64)).runt)

    def test_bad_fcs(self):
        data = bytearray(self.frame(100))
        data[-1] ^= 1
        status = mac.receive(bytes(data))
        self.assertEqual((status.fcs_error, status.events()), (1, ["fcs_error"]))

    def test_receive_error(self):
        status = mac.receive(self.frame(100), er_at=50)
        self.assertEqual((status.rx_error, status.fcs_error, status.length), (1, 0, 100))

    def test_longest_frame_is_not_a_giant(self):
        status = mac.receive(self.frame(2000))
        self.assertEqual((status.giant, status.length, len(status.delivered)), (0, 2000, 1996))

    def test_giant(self):
        status = mac.receive(self.frame(2001))
        self.assertEqual((status.giant, status.length, len(status.delivered), status.fcs_error), (1, 2000, 1996, 0))
        self.assertEqual(status.events(), ["giant"])

    def test_stops_that_deliver_one_length(self):
        # stops after bytes L + 7 to L + 10 deliver L, and the bytes on either side do not
        lengths = [mac.receive(self.frame(400), stop_at=stop).length for stop in range(254, 260)]
        self.assertEqual(lengths, [244, 248, 248, 248, 248, 252])

    def test_receive_reset(self):
        status = mac.receive(self.frame(400), reset_at=262)
        self.assertEqual((status.abort, status.length, status.fcs_error, status.rx_error), (1, 252, 0, 0))
        self.assertEqual(status.delivered, self.frame(400)[:252])
        for reset_at in (261, 263, 264, 6, 402):
            with self.assertRaises(ValueError):
                mac.receive(self.frame(400), reset_at=reset_at)
        with self.assertRaises(ValueError):
            mac.receive(self.frame(400), er_at=10, reset_at=262)

    def test_abort_loses_the_receive_pipeline(self):
        # 300 bytes sent: 3 in capture, 4 held and 1 to 4 in the packing word or the write stage
        status = mac.receive(self.frame(1000), stop_at=299)
        self.assertEqual((status.abort, status.length, status.fcs_error), (1, 292, 0))
        self.assertEqual(len(status.delivered), 292)
        self.assertEqual(status.events(), ["abort"])

    def test_abort_length_is_the_whole_word_in_the_loss_range(self):
        for stop_at in range(20, 1990):
            status = mac.receive(self.frame(2000), stop_at=stop_at)
            sent = stop_at + 1
            self.assertEqual(status.length % 4, 0)
            self.assertTrue(sent - 11 <= status.length <= sent - 8)
            self.assertEqual(len(status.delivered), status.length)

    def test_abort_lengths_at_the_window_end(self):
        # sent 258, 262 and 266 lose 8 to 11 bytes, which leaves 248, 252 and 256
        for stop_at, length in ((257, 248), (261, 252), (265, 256)):
            status = mac.receive(self.frame(1000), stop_at=stop_at)
            self.assertEqual((status.abort, status.length, len(status.delivered)), (1, length, length))

    def test_abort_at_the_start(self):
        status = mac.receive(self.frame(100), stop_at=5)
        self.assertEqual((status.length, status.delivered), (0, b""))

    def test_abort_before_sixty_delivered_is_a_runt(self):
        self.assertTrue(mac.receive(self.frame(1000), stop_at=66).runt)
        self.assertFalse(mac.receive(self.frame(1000), stop_at=67).runt)

    def test_abort_at_the_giant_cut_refused(self):
        for stop_at in range(2000, 2004):
            with self.assertRaises(ValueError):
                mac.receive(self.frame(2100), stop_at=stop_at)
        self.assertEqual(mac.receive(self.frame(2100), stop_at=2004).giant, 1)


if __name__ == "__main__":
    unittest.main()
