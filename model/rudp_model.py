"""Reference model of the Banchory-RUDP sender as seen at its ports."""

from dataclasses import dataclass, field

WINDOW_SLOTS = 16
BUFFER_WORDS = 1024
MAX_FRAGMENT_WORDS = 512
HEADER_WORDS = 13
ACK_WORDS = 10
WHEEL_BUCKETS = 32
DEFAULT_ACK_PORT = 0xC350
MASK32 = 0xFFFFFFFF


def payload_limit(slots=WINDOW_SLOTS):
    return BUFFER_WORDS // slots


def datagram_count(length, slots=WINDOW_SLOTS):
    limit = payload_limit(slots)
    return (length + limit - 1) // limit


# Internet checksum

def ones_sum(halfwords, start=0):
    total = start
    for value in halfwords:
        total += value & 0xFFFF
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(halfwords):
    return ~ones_sum(halfwords) & 0xFFFF


def halves(word):
    return [(word >> 16) & 0xFFFF, word & 0xFFFF]


def halfwords_of(words):
    result = []
    for word in words:
        result += halves(word)
    return result


# Channel configuration

@dataclass
class ChannelConfig:
    session: int = 0
    dst_mac: int = 0
    src_mac: int = 0
    src_ip: int = 0
    dst_ip: int = 0
    src_port: int = 0
    dst_port: int = 0
    ttl: int = 0x40
    tos: int = 0
    start_seq: int = 0

    def register_writes(self):
        """(address, value) pairs that set this configuration."""
        return [
            (0x01, self.session),
            (0x02, self.dst_mac >> 32),
            (0x03, self.dst_mac & MASK32),
            (0x04, self.src_mac >> 32),
            (0x05, self.src_mac & MASK32),
            (0x06, self.src_ip),
            (0x07, self.dst_ip),
            (0x08, (self.src_port << 16) | self.dst_port),
            (0x09, (self.ttl << 8) | self.tos),
            (0x0B, self.start_seq),
        ]


# Datagrams on the MAC stream

def datagram_words(config, seq, event, flags, payload):
    """The 13 header words and the payload of one datagram, as 32-bit words."""
    n = len(payload)
    seq &= MASK32
    ip_length = 38 + 8 * n
    udp_length = 18 + 8 * n
    dst = config.dst_mac.to_bytes(6, "big")
    src = config.src_mac.to_bytes(6, "big")

    ip_header = [
        0x4500 | config.tos, ip_length,
        seq & 0xFFFF, 0x4000,
        (config.ttl << 8) | 17, 0,
    ] + halves(config.src_ip) + halves(config.dst_ip)
    ip_checksum = internet_checksum(ip_header)

    transport = halves(seq) + halves(event) + [(config.session << 8) | flags]
    payload_halves = []
    for value in payload:
        payload_halves += halves(value >> 32) + halves(value & MASK32)
    pseudo = halves(config.src_ip) + halves(config.dst_ip) + [0x0011, udp_length]
    udp_header = [config.src_port, config.dst_port, udp_length, 0]
    udp_checksum = internet_checksum(pseudo + udp_header + transport + payload_halves)
    if udp_checksum == 0:
        udp_checksum = 0xFFFF

    header = [
        int.from_bytes(dst[0:4], "big"),
        int.from_bytes(dst[4:6] + src[0:2], "big"),
        int.from_bytes(src[2:6], "big"),
        (0x0800 << 16) | 0x4500 | config.tos,
        (ip_length << 16) | (seq & 0xFFFF),
        0x40000000 | (config.ttl << 8) | 17,
        (ip_checksum << 16) | (config.src_ip >> 16),
        ((config.src_ip & 0xFFFF) << 16) | (config.dst_ip >> 16),
        ((config.dst_ip & 0xFFFF) << 16) | config.src_port,
        (config.dst_port << 16) | udp_length,
        (udp_checksum << 16) | (seq >> 16),
        ((seq & 0xFFFF) << 16) | (event >> 16),
        ((event & 0xFFFF) << 16) | (config.session << 8) | flags,
    ]
    body = []
    for value in payload:
        body += [value >> 32, value & MASK32]
    return header + body


def fragment_datagrams(event, payload, slots=WINDOW_SLOTS):
    """Split one framed fragment into (event, flags, payload) per datagram."""
    limit = payload_limit(slots)
    count = datagram_count(len(payload), slots)
    result = []
    for index in range(count):
        flags = index
        if index == 0:
            flags |= 0x80
        if index == count - 1:
            flags |= 0x40
        flags |= (event & 3) << 4
        result.append((event, flags, payload[index * limit:(index + 1) * limit]))
    return result


# Intake framing

@dataclass
class IntakeCounters:
    padded: int = 0
    cut: int = 0
    dropped: int = 0
    fragments: int = 0


class Intake:
    """Framing rules of the intake, word by word as accepted at the port."""

    def __init__(self, after_reset=False):
        self.counters = IntakeCounters()
        self.framed = []
        self.state = "resync" if after_reset else "header"
        self.event = 0
        self.length = 0
        self.payload = []

    def word(self, data, last):
        if self.state == "resync":
            if last:
                self.counters.dropped += 1
                self.state = "header"
            return
        if self.state == "drop":
            if last:
                self.state = "header"
            return
        if self.state == "header":
            self.event = data & MASK32
            self.length = (data >> 32) & 0x3FF
            self.payload = []
            if self.length == 0 or self.length > MAX_FRAGMENT_WORDS:
                self.counters.dropped += 1
                if not last:
                    self.state = "drop"
                return
            if last:
                self.counters.padded += 1
                self.finish()
                return
            self.state = "payload"
            return
        self.payload.append(data)
        if len(self.payload) == self.length:
            if last:
                self.finish()
            else:
                self.counters.cut += 1
                self.finish()
                self.state = "drop"
            return
        if last:
            self.counters.padded += 1
            self.finish()

    def finish(self):
        self.payload += [0] * (self.length - len(self.payload))
        self.framed.append((self.event, self.payload))
        self.counters.fragments += 1
        self.state = "header"


# Acknowledgments

def ack_words(channel, session, cum, bitmap, ack_port=DEFAULT_ACK_PORT,
              src_ip=0x0A000001, dst_ip=0x0A000002, src_port=0x1234,
              identification=0, tos=0, ttl=64, ignored=0, flags=0x4000):
    """The 10 words of an acknowledgment with both checksums right."""
    ip_header = [0x4500 | tos, 40, identification, flags, (ttl << 8) | 17, 0]
    ip_header += halves(src_ip) + halves(dst_ip)
    ip_checksum = internet_checksum(ip_header)
    body = [
        (channel << 24) | (session << 16) | (ignored >> 16),
        cum & MASK32,
        (bitmap << 16) | (ignored & 0xFFFF),
    ]
    pseudo = halves(src_ip) + halves(dst_ip) + [0x0011, 20]
    udp_checksum = internet_checksum(pseudo + [src_port, ack_port, 20, 0] + halfwords_of(body))
    if udp_checksum == 0:
        udp_checksum = 0xFFFF
    return [
        (0x4500 | tos) << 16 | 40,
        (identification << 16) | flags,
        ((ttl << 8) | 17) << 16 | ip_checksum,
        src_ip,
        dst_ip,
        (src_port << 16) | ack_port,
        (20 << 16) | udp_checksum,
    ] + body


ACK_GOOD, ACK_BAD_FORMAT, ACK_BAD_CHECKSUM = 0, 1, 2


def classify_ack(words, ack_port=DEFAULT_ACK_PORT):
    """Verdict of the receiver on one acknowledgment datagram."""
    if len(words) != ACK_WORDS:
        return ACK_BAD_FORMAT
    fixed = [
        words[0] >> 24 == 0x45,
        words[0] & 0xFFFF == 40,
        words[1] & 0xBFFF == 0,
        (words[2] >> 16) & 0xFF == 17,
        words[5] & 0xFFFF == ack_port,
        words[6] >> 16 == 20,
        words[7] >> 24 <= 3,
    ]
    if not all(fixed):
        return ACK_BAD_FORMAT
    if ones_sum(halfwords_of(words[0:5])) != 0xFFFF:
        return ACK_BAD_CHECKSUM
    pseudo = halfwords_of(words[3:5]) + [0x0011, words[6] >> 16]
    if words[6] & 0xFFFF == 0:
        return ACK_BAD_CHECKSUM
    if ones_sum(pseudo + halfwords_of(words[5:10])) != 0xFFFF:
        return ACK_BAD_CHECKSUM
    return ACK_GOOD


# Window

@dataclass
class Window:
    """Window of one channel once every read has ended."""
    slots: int = WINDOW_SLOTS
    session: int = 0
    base: int = 0
    next: int = 0
    acknowledged: set = field(default_factory=set)
    applied: int = 0
    dropped: int = 0

    def add(self, count=1):
        self.next = (self.next + count) & MASK32

    def in_window(self, seq):
        return (seq - self.base) & MASK32 < (self.next - self.base) & MASK32

    def apply(self, session, cum, aligned_bitmap):
        """Apply one dispatched acknowledgment; returns the credits returned."""
        span = (self.next - self.base) & MASK32
        if session != self.session or (cum - self.base + 1) & MASK32 > span:
            self.dropped += 1
            return None
        self.applied += 1
        seq = self.base
        while seq != (cum + 1) & MASK32:
            self.acknowledged.add(seq)
            seq = (seq + 1) & MASK32
        seq = (cum + 1) & MASK32
        while seq != self.next:
            if aligned_bitmap >> (seq % self.slots) & 1:
                self.acknowledged.add(seq)
            seq = (seq + 1) & MASK32
        credits = 0
        while self.base != self.next and self.base in self.acknowledged:
            self.acknowledged.discard(self.base)
            self.base = (self.base + 1) & MASK32
            credits += 1
        return credits


def align_bitmap(cum, bitmap, slots=WINDOW_SLOTS):
    """Rotate an acknowledgment's bitmap to slot positions."""
    aligned = 0
    for slot in range(slots):
        if bitmap >> ((slot - cum - 1) % slots) & 1:
            aligned |= 1 << slot
    return aligned


# Timeout wheel

class TimeoutWheel:
    """Timers of one channel, one call of edge() per clock edge."""

    def __init__(self, buckets, tick):
        self.buckets = buckets or 1
        self.tick = tick or 1
        self.pointer = 0
        self.since_step = 0
        self.timers = {}
        self.queued = set()

    def edge(self, read_end=None, acknowledged=()):
        """read_end is the datagram whose last word is handed over at this edge."""
        self.since_step += 1
        if self.since_step == self.tick:
            self.since_step = 0
            self.pointer = (self.pointer + 1) % WHEEL_BUCKETS
            self.fall_due(self.pointer)
        for seq in acknowledged:
            self.timers.pop(seq, None)
            self.queued.discard(seq)
        if read_end is not None and read_end not in acknowledged:
            self.timers[read_end] = (self.pointer + self.buckets) % WHEEL_BUCKETS

    # A timer that falls due is spent. Only the end of the resend's read arms the datagram again, so a
    # resend held for a whole turn is not queued a second time.
    def fall_due(self, bucket):
        for seq in [seq for seq, timer in self.timers.items() if timer == bucket]:
            del self.timers[seq]
            self.queued.add(seq)

    def pick(self, seq):
        self.queued.discard(seq)
