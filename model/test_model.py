"""Unit tests of the reference model."""

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rudp_model as model  # noqa: E402


class ChecksumTest(unittest.TestCase):

    def test_rfc1071_example(self):
        # The worked sum of RFC 1071, section 3
        self.assertEqual(model.ones_sum([0x0001, 0xF203, 0xF4F5, 0xF6F7]), 0xDDF2)
        self.assertEqual(model.internet_checksum([0x0001, 0xF203, 0xF4F5, 0xF6F7]), 0x220D)

    def test_ipv4_textbook_header(self):
        header = [0x4500, 0x0073, 0x0000, 0x4000, 0x4011, 0x0000, 0xC0A8, 0x0001, 0xC0A8, 0x00C7]
        self.assertEqual(model.internet_checksum(header), 0xB861)

    def test_datagram_checksums_verify(self):
        config = model.ChannelConfig(session=7, dst_mac=0x112233445566, src_mac=0xAABBCCDDEEFF,
                                     src_ip=0xC0A80001, dst_ip=0xC0A800C7, src_port=1000,
                                     dst_port=2000, ttl=9, tos=3)
        payload = [0x0123456789ABCDEF, 0xFEDCBA9876543210, 0]
        words = model.datagram_words(config, 0x89ABCDEF, 0x01020304, 0xC1, payload)
        self.assertEqual(len(words), 13 + 6)
        halfwords = model.halfwords_of(words)
        ip_header = halfwords[7:17]
        self.assertEqual(model.ones_sum(ip_header), 0xFFFF)
        udp_length = 18 + 8 * len(payload)
        pseudo = [0xC0A8, 0x0001, 0xC0A8, 0x00C7, 0x0011, udp_length]
        self.assertEqual(model.ones_sum(pseudo + halfwords[17:]), 0xFFFF)
        self.assertEqual(words[3], 0x08004503)
        self.assertEqual(words[4], ((38 + 24) << 16) | 0xCDEF)
        self.assertEqual(words[12] & 0xFFFF, 0x07C1)

    def test_bad_input_fails_verification(self):
        config = model.ChannelConfig(src_ip=1, dst_ip=2)
        words = model.datagram_words(config, 5, 6, 0xC0, [1])
        words[14] ^= 1
        pseudo = [0, 1, 0, 2, 0x0011, 26]
        self.assertNotEqual(model.ones_sum(pseudo + model.halfwords_of(words)[17:]), 0xFFFF)


class AckTest(unittest.TestCase):

    def test_good_ack(self):
        words = model.ack_words(2, 0x33, 100, 0x8001)
        self.assertEqual(len(words), 10)
        self.assertEqual(model.classify_ack(words), model.ACK_GOOD)

    def test_faults(self):
        words = model.ack_words(1, 2, 3, 4)
        for index in range(10):
            damaged = list(words)
            damaged[index] ^= 0x00400000
            self.assertNotEqual(model.classify_ack(damaged), model.ACK_GOOD, index)
        self.assertEqual(model.classify_ack(words[:9]), model.ACK_BAD_FORMAT)
        self.assertEqual(model.classify_ack(words, ack_port=1), model.ACK_BAD_FORMAT)
        zero = list(words)
        zero[6] &= 0xFFFF0000
        self.assertEqual(model.classify_ack(zero), model.ACK_BAD_CHECKSUM)

    def test_reserved_flag(self):
        words = model.ack_words(1, 2, 3, 4, flags=0xC000)
        self.assertEqual(words[1] & 0xFFFF, 0xC000)
        self.assertEqual(model.ones_sum(model.halfwords_of(words[0:5])), 0xFFFF)
        self.assertEqual(model.classify_ack(words), model.ACK_BAD_FORMAT)

    def test_zero_checksum_sent_as_ones(self):
        for ignored in range(0x10000):
            words = model.ack_words(0, 0, 0, 0, ignored=ignored)
            if words[6] & 0xFFFF == 0xFFFF:
                break
        else:
            self.fail("no payload gives a zero checksum")
        self.assertEqual(model.classify_ack(words), model.ACK_GOOD)


class WindowTest(unittest.TestCase):

    def test_lost_first_holds_base(self):
        window = model.Window(session=1)
        window.add(16)
        credits = window.apply(1, 0xFFFFFFFF, model.align_bitmap(0xFFFFFFFF, 0xFFFE))
        self.assertEqual(credits, 0)
        self.assertEqual(window.base, 0)
        self.assertEqual(window.apply(1, 0, 0), 16)
        self.assertEqual(window.base, 16)

    def test_range_rule(self):
        window = model.Window(session=1, base=10, next=10)
        window.add(4)
        self.assertIsNone(window.apply(1, 14, 0))
        self.assertIsNone(window.apply(1, 8, 0))
        self.assertIsNone(window.apply(2, 12, 0))
        self.assertEqual(window.apply(1, 9, 0), 0)
        self.assertEqual(window.apply(1, 13, 0), 4)

    def test_alignment(self):
        self.assertEqual(model.align_bitmap(14, 0x0001), 1 << 15)
        self.assertEqual(model.align_bitmap(15, 0x0003), 0x0003)
        self.assertEqual(model.align_bitmap(3, 0x0001, slots=8), 1 << 4)


class IntakeTest(unittest.TestCase):

    def header(self, event, length):
        return (length << 32) | event

    def test_rules(self):
        intake = model.Intake()
        intake.word(self.header(1, 2), 0)
        intake.word(5, 1)
        intake.word(self.header(2, 1), 0)
        intake.word(6, 0)
        intake.word(7, 1)
        intake.word(self.header(3, 0), 0)
        intake.word(8, 1)
        intake.word(self.header(4, 3), 1)
        self.assertEqual(intake.framed, [(1, [5, 0]), (2, [6]), (4, [0, 0, 0])])
        self.assertEqual((intake.counters.padded, intake.counters.cut, intake.counters.dropped), (2, 1, 1))

    def test_resync(self):
        intake = model.Intake(after_reset=True)
        intake.word(9, 0)
        intake.word(9, 1)
        intake.word(self.header(5, 1), 0)
        intake.word(3, 1)
        self.assertEqual(intake.framed, [(5, [3])])
        self.assertEqual(intake.counters.dropped, 1)


class WheelKeepingSpentTimers(model.TimeoutWheel):
    """The window's armed enable without the wheel tick: a timer that falls due stays armed."""

    def fall_due(self, bucket):
        for seq, timer in self.timers.items():
            if timer == bucket:
                self.queued.add(seq)


class WheelTest(unittest.TestCase):
    BUCKETS = 3
    TICK = 16
    WORDS = 141
    STALL = 36 * 16

    def test_timeout_length(self):
        for buckets, tick in [(3, 16), (1, 5), (0, 4), (2, 0)]:
            low = max(buckets - 1, 0) * max(tick, 1)
            high = max(buckets, 1) * max(tick, 1)
            for phase in range(max(tick, 1)):
                wheel = model.TimeoutWheel(buckets, tick)
                for _ in range(phase):
                    wheel.edge()
                wheel.edge(read_end=7)
                edges = 0
                while not wheel.queued and edges <= high:
                    wheel.edge()
                    edges += 1
                self.assertTrue(low <= edges <= high, (buckets, tick, phase, edges))
                self.assertEqual(wheel.timers, {})

    def test_acknowledgment_wins(self):
        wheels = [model.TimeoutWheel(2, 4), model.TimeoutWheel(2, 4)]
        for wheel in wheels:
            wheel.edge(read_end=1)
            for _ in range(6):
                wheel.edge()
            self.assertEqual(wheel.queued, set())
        wheels[0].edge()
        wheels[1].edge(acknowledged=[1])
        self.assertEqual(wheels[0].queued, {1})
        self.assertEqual((wheels[1].queued, wheels[1].timers), (set(), {}))
        wheels[1].edge(read_end=2, acknowledged=[2])
        self.assertEqual(wheels[1].timers, {})

    def resend_picks(self, wheel, stall_in_resend):
        """Edges at which datagram 0, never acknowledged, is picked, and the edge at which its resend's read ends.

        The model has no MAC, so a stall shows only as a read that ends late. Either the resend itself is
        held, or datagram 1, acknowledged as its read ends, is held while the resend waits behind it."""
        picks = []
        resend_end = None
        unsent = [0] if stall_in_resend else [0, 1]
        reading = None
        end = 0
        for edge in range(1, 4000):
            if reading is not None and edge == end:
                wheel.edge(read_end=reading, acknowledged=[1] if reading == 1 else [])
                if reading == 0 and len(picks) == 2:
                    resend_end = edge
                reading = None
                continue

            picked = None
            if reading is None and 0 in wheel.queued:
                picked = 0
            elif reading is None and unsent:
                picked = unsent.pop(0)
            wheel.edge()
            if picked is None:
                continue

            wheel.pick(picked)
            reading = picked
            end = edge + self.WORDS
            if picked == 0:
                picks.append(edge)
            if (stall_in_resend and picked == 0 and len(picks) == 2) or picked == 1:
                end += self.STALL
            if len(picks) == 3:
                break
        return picks, resend_end

    def test_resend_held_over_a_turn(self):
        self.assertGreater(self.STALL, model.WHEEL_BUCKETS * self.TICK)
        picks, resend_end = self.resend_picks(model.TimeoutWheel(self.BUCKETS, self.TICK), True)
        self.assertEqual(len(picks), 3)
        self.assertGreater(resend_end - picks[1], model.WHEEL_BUCKETS * self.TICK)
        gap = picks[2] - resend_end
        self.assertGreater(gap, (self.BUCKETS - 1) * self.TICK)
        self.assertLessEqual(gap, self.BUCKETS * self.TICK + 1)

    def test_spent_timer_kept_sends_twice(self):
        picks, resend_end = self.resend_picks(WheelKeepingSpentTimers(self.BUCKETS, self.TICK), True)
        self.assertEqual(len(picks), 3)
        self.assertEqual(picks[2] - resend_end, 1)

    # A second pass of the pointer over a datagram that is only queued changes nothing
    def test_stall_before_the_pick_hides_the_fault(self):
        for wheel in [model.TimeoutWheel(self.BUCKETS, self.TICK), WheelKeepingSpentTimers(self.BUCKETS, self.TICK)]:
            picks, resend_end = self.resend_picks(wheel, False)
            self.assertEqual(len(picks), 3)
            self.assertGreater(picks[1] - picks[0], self.WORDS + model.WHEEL_BUCKETS * self.TICK)
            self.assertGreater(picks[2] - resend_end, (self.BUCKETS - 1) * self.TICK)

if __name__ == "__main__":
    unittest.main()
