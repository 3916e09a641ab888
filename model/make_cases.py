#!/usr/bin/env python3
"""Write the expected data of the testbench's config and bad_acks runs."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rudp_model as model  # noqa: E402

COMMAND = "python3 model/make_cases.py"


class Random:
    """Small fixed generator, so the cases never depend on Python's version."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def word(self):
        self.state = (self.state * 1664525 + 1013904223) & 0xFFFFFFFF
        return self.state

    def word64(self):
        return (self.word() << 32) | self.word()


def channel_configs():
    starts = [0x00000000, 0x0000FFFE, 0xFFFFFFFE, 0x12345678]
    configs = []
    for channel in range(4):
        configs.append(model.ChannelConfig(
            session=0x31 + 0x11 * channel,
            dst_mac=0x02A0B0C0D000 + 0x010101010101 * channel,
            src_mac=0x0E1F2A3B4C50 + channel,
            src_ip=0xC0A80A01 + (channel << 8),
            dst_ip=0x0A141E28 + channel,
            src_port=0x9C40 + channel,
            dst_port=0x1F90 + 0x100 * channel,
            ttl=0x40 + 0x10 * channel,
            tos=0xB8 - 0x20 * channel,
            start_seq=starts[channel],
        ))
    return configs


def zero_checksum_payload(config, seq, event, flags):
    """One payload word that makes the UDP checksum come out as 0x0000."""
    pseudo = model.halves(config.src_ip) + model.halves(config.dst_ip) + [0x0011, 26]
    rest = [config.src_port, config.dst_port, 26, 0]
    rest += model.halves(seq) + model.halves(event) + [(config.session << 8) | flags]
    partial = model.ones_sum(pseudo + rest)
    value = 0xFFFF - partial if partial != 0xFFFF else 0
    assert model.datagram_words(config, seq, event, flags, [value])[10] >> 16 == 0xFFFF
    return value


def config_case():
    """Fragments for every channel under its own configuration."""
    random = Random(0x5EED0001)
    configs = channel_configs()
    lengths = [1, 130, 64, 1]
    intake = []
    expected = [[] for _ in range(4)]
    seqs = [config.start_seq for config in configs]
    for round_index, length in enumerate(lengths):
        for channel in range(4):
            event = 0xA5C30000 + (round_index << 4) + channel
            reserved = random.word() & 0x3FFFFF
            header = (reserved << 42) | (length << 32) | event
            if round_index == 3 and channel == 1:
                payload = [zero_checksum_payload(configs[channel], seqs[channel], event, 0xC0)]
            else:
                payload = [random.word64() for _ in range(length)]
            intake.append((header, 0))
            for position, value in enumerate(payload):
                intake.append((value, int(position == length - 1)))
            for event_number, flags, part in model.fragment_datagrams(event, payload):
                words = model.datagram_words(configs[channel], seqs[channel], event_number, flags, part)
                for position, word in enumerate(words):
                    expected[channel].append((word, int(position == len(words) - 1)))
                seqs[channel] = (seqs[channel] + 1) & model.MASK32
    return configs, intake, expected, seqs


def ack_case(configs, next_seqs):
    """Acknowledgments with their verdicts: good ones for every channel and one of each fault."""
    cases = []
    for channel in range(4):
        config = configs[channel]
        cum = (next_seqs[channel] - 3) & model.MASK32
        words = model.ack_words(channel, config.session, cum, 0x0003,
                                identification=0x100 + channel, ignored=0xDEAD0000 + channel)
        cases.append((words, model.ACK_GOOD))
        cum = (next_seqs[channel] - 1) & model.MASK32
        words = model.ack_words(channel, config.session, cum, 0, src_ip=0x0A0B0C0D + channel)
        cases.append((words, model.ACK_GOOD))
    good = model.ack_words(0, configs[0].session, next_seqs[0] - 1, 0)
    faults = []
    damaged = list(good)
    damaged[3] ^= 0x00000100
    faults.append(damaged)
    damaged = list(good)
    damaged[9] ^= 0x00010000
    faults.append(damaged)
    damaged = list(good)
    damaged[0] = (damaged[0] & 0xFFFF0000) | 44
    faults.append(damaged)
    damaged = list(good)
    damaged[7] = (damaged[7] & 0x00FFFFFF) | (4 << 24)
    faults.append(damaged)
    faults.append(good[0:9])
    for words in faults:
        cases.append((words, model.classify_ack(words)))
    return cases


def window_case():
    """A script of acknowledgments against one window of 16 datagrams."""
    window = model.Window(session=0x6C, base=0xFFFFFFF8, next=0xFFFFFFF8)
    window.add(16)
    steps = [
        (0x6C, 0xFFFFFFF6, 0x0000),
        (0x6C, 0x00000008, 0x0000),
        (0x6D, 0xFFFFFFF9, 0x0000),
        (0x6C, 0xFFFFFFF9, 0x0005),
        (0x6C, 0xFFFFFFF7, 0x0000),
        (0x6C, 0xFFFFFFF9, 0x0005),
        (0x6C, 0xFFFFFFFA, 0x0002),
        (0x6C, 0xFFFFFFFC, 0x00F0),
        (0x6C, 0x00000008, 0x0000),
        (0x6C, 0x0000000A, 0x0001),
        (0x6C, 0xFFFFFFFA, 0x0000),
        (0x6C, 0xFFFFFFFC, 0x0001),
        (0x6C, 0xFFFFFFFF, 0x0000),
        (0x6C, 0x00000003, 0x000F),
        (0x6C, 0x00000007, 0x0000),
        (0x6C, 0x00000008, 0x0000),
        (0x6C, 0x0000000C, 0x0000),
        (0x6C, 0xFFFFFFFF, 0x0000),
    ]
    rows = []
    for session, cum, bitmap in steps:
        aligned = model.align_bitmap(cum, bitmap)
        credits = window.apply(session, cum, aligned)
        rows.append((session, cum, bitmap, int(credits is not None), window.base))
    assert window.base == window.next
    return (0x6C, 0xFFFFFFF8, 16), rows


def case_files():
    configs, intake, expected, next_seqs = config_case()
    header = [
        f"// Generated by {COMMAND}; do not edit.",
        "// Expected data from the reference model (model/rudp_model.py).",
    ]
    files = {}

    rows = header + ["// {address[7:0], value[31:0]} for channels 0 to 3, ten writes each"]
    for config in configs:
        rows += [f"{address:02x}{value & model.MASK32:08x}" for address, value in config.register_writes()]
    files["config_registers.hex"] = rows

    rows = header + ["// entry 0 is the count, then {last[3:0], data[63:0]}"]
    rows.append(f"{len(intake):017x}")
    rows += [f"{last:01x}{data:016x}" for data, last in intake]
    files["config_intake.hex"] = rows

    flat = [(channel, word, last) for channel in range(4) for word, last in expected[channel]]
    rows = header + ["// entry 0 is the count, then {channel[1:0], 1'b0, last, data[31:0]}"]
    rows.append(f"{len(flat):09x}")
    rows += [f"{(channel << 2) | last:01x}{word:08x}" for channel, word, last in flat]
    files["config_mac.hex"] = rows

    acks = ack_case(configs, next_seqs)
    count = sum(len(words) for words, _ in acks)
    rows = header + ["// entry 0 is the count, then {verdict[1:0], 1'b0, last, data[31:0]}",
                     "// verdict 0 good, 1 format, 2 checksum"]
    rows.append(f"{count:09x}")
    for words, verdict in acks:
        for position, word in enumerate(words):
            rows.append(f"{(verdict << 2) | int(position == len(words) - 1):01x}{word:08x}")
    files["config_acks.hex"] = rows

    start, steps = window_case()
    rows = header + [
        "// entry 0 is {session[7:0], start[31:0], 16'b0, 8'b0, count[31:0]}",
        "// then {session[7:0], cum[31:0], bitmap[15:0], applied[7:0], base_after[31:0]}",
    ]
    rows.append(f"{start[0]:02x}{start[1]:08x}{0:04x}{0:02x}{start[2]:08x}")
    rows.append(f"{len(steps):024x}")
    rows += [f"{s:02x}{c:08x}{b:04x}{a:02x}{base:08x}" for s, c, b, a, base in steps]
    files["window_acks.hex"] = rows
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    differ = []
    for name, rows in case_files().items():
        text = "\n".join(rows) + "\n"
        path = out / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                differ.append(name)
        else:
            out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if args.check:
        if differ:
            print("case files differ from the model: " + ", ".join(differ))
            return 1
        print("case files match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
