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


class FullCrossingFifo(unittest.TestCase):

    def frame(self, size):
        return crc.append_fcs(pad(ether(0x88B5), size - 4))

    def test_cut_at_the_next_completed_word(self):
        # word w is completed by byte 4 w + 7, so a fifo full from byte 300 cuts at 303
        status = mac.receive(self.frame(1000), full_at=300)
        self.assertEqual((status.length, status.abort, status.fcs_error, status.giant), (296, 1, 0, 0))
        self.assertEqual(status.delivered, self.frame(1000)[:296])
        self.assertEqual(status.events(), ["abort"])

    def test_length_is_the_whole_words_delivered(self):
        data = self.frame(2000)
        for full_at in range(0, 2000):
            status = mac.receive(data, full_at=full_at)
            cut = status.length + 7
            self.assertEqual(status.length % 4, 0)
            self.assertTrue(full_at <= cut < full_at + 4 or (full_at < 7 and cut == 7))
            self.assertEqual((status.abort, len(status.delivered)), (1, status.length))
            self.assertEqual(status.delivered, data[:status.length])

    def test_receive_error_covers_the_bytes_before_the_cut(self):
        # cut at byte 303, 296 delivered: RX_ER on bytes 0 to 302 counts, on 303 it does not
        for er_at, flag in ((0, 1), (295, 1), (296, 1), (302, 1), (303, 0), (500, 0)):
            status = mac.receive(self.frame(1000), er_at=er_at, full_at=301)
            self.assertEqual((status.length, status.rx_error), (296, flag), er_at)

    def test_first_word(self):
        status = mac.receive(self.frame(1000), full_at=0)
        self.assertEqual((status.length, status.abort, status.delivered), (0, 1, b""))
        self.assertEqual(mac.receive(self.frame(1000), full_at=8).length, 4)

    def test_cut_before_sixty_delivered_is_a_runt(self):
        # a cut at byte 63 delivers 56 bytes, the next one at 67 delivers 60
        self.assertTrue(mac.receive(self.frame(1000), full_at=63).runt)
        self.assertFalse(mac.receive(self.frame(1000), full_at=64).runt)

    def test_frame_that_ends_first_keeps_its_status(self):
        # the last word of a 100-byte frame is completed by byte 99, and the fifo keeps room for the end
        data = self.frame(100)
        self.assertEqual(mac.receive(data, full_at=99).length, 92)
        status = mac.receive(data, full_at=100)
        self.assertEqual((status.length, status.abort, status.fcs_error), (100, 0, 0))

    def test_giant_cut_first(self):
        # byte 1,999 still completes a word, byte 2,000 is the giant cut
        status = mac.receive(self.frame(2100), full_at=1999)
        self.assertEqual((status.length, status.abort, status.giant), (1992, 1, 0))
        status = mac.receive(self.frame(2100), full_at=2000)
        self.assertEqual((status.length, status.abort, status.giant), (2000, 0, 1))

    def test_clock_stop_with_a_full_fifo_refused(self):
        with self.assertRaises(ValueError):
            mac.receive(self.frame(1000), stop_at=400, full_at=300)


if __name__ == "__main__":
    unittest.main()
