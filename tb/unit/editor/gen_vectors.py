#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : editor stimulus and expected TX entries
# ===========================================================================
"""Writes the editor testbench's cases for one variant.

Each line starts with a code: 1 case header, 2 input word, 3 expected TX
entry, 4 end of case. The expected entries follow the egress edits of the
specification and use zlib's CRC-32 as the FCS reference.
"""

import argparse
import random
import zlib

TAG, TUNNEL = 0, 1
LOCAL_MAC = 0x02AABBCCDDEE
PEER_MAC = 0x021122334455
PORT = 0


def ins_bytes(variant):
    return 24 if variant == TUNNEL else 8


def fcs_bytes(data):
    return zlib.crc32(data).to_bytes(4, "little")


def make_header(length, tenant, ingress, uplink_in, insert_flag):
    return ((length << 21) | (tenant << 14) | (ingress << 11) | (uplink_in << 10)
            | (insert_flag << 9))


def insert(variant, inner, tenant, ingress):
    if variant == TAG:
        tag = bytes([0x88, 0xB5, 0x01, tenant, ingress, 0, 0, 0])
        return inner[:12] + tag + inner[12:]
    outer = (PEER_MAC.to_bytes(6, "big") + LOCAL_MAC.to_bytes(6, "big") +
             bytes([0x88, 0xB6, 0x01, tenant, ingress, 0]) +
             len(inner).to_bytes(2, "big") + bytes(4))
    return outer + inner


def strip(variant, inner):
    if variant == TAG:
        return inner[:12] + inner[20:]
    return inner[24:]


def words_of(data):
    padded = data + (b"\x00" if len(data) % 2 else b"")
    return [(padded[i] << 8) | padded[i + 1] for i in range(0, len(padded), 2)]


def tx_entries(frame):
    words = words_of(frame)
    entries = [(0, w) for w in words]
    entries[-1] = (2 if len(frame) % 2 else 1, words[-1])
    return entries


class Case:
    """Copies to one egress port. egress_uplink is the role the copies were
    judged under unless a copy gives its own insert flag; the editor sees
    only the header."""

    def __init__(self, name, egress_uplink=0, port_down=0, ready_mode=0, valid_mode=0):
        self.name = name
        self.egress_uplink = egress_uplink
        self.port_down = port_down
        self.ready_mode = ready_mode
        self.valid_mode = valid_mode
        self.inputs = []
        self.expected = []
        self.frames = 0
        self.wire_cycles = 0

    def add(self, variant, rng, length, uplink_in, tenant=5, ingress=3,
            bad_fcs=False, err=False, stream_length=None, insert_flag=None):
        ins = ins_bytes(variant)
        if insert_flag is None:
            insert_flag = int(not uplink_in and self.egress_uplink)
        if uplink_in:
            inner = bytes(rng.randrange(256) for _ in range(length - ins - 4))
            body = insert(variant, inner, tenant, ingress)
        else:
            body = bytes(rng.randrange(256) for _ in range(length - 4))
        frame = body + fcs_bytes(body)
        if bad_fcs:
            frame = frame[:-1] + bytes([frame[-1] ^ 0x5A])
        assert len(frame) == length

        stream = frame
        if stream_length is not None:
            stream = (frame + bytes(stream_length))[:stream_length]

        header = make_header(length, tenant, ingress, uplink_in, insert_flag)
        self.inputs.append((1, 0, 0, 0, header >> 16))
        self.inputs.append((0, 0, 0, 0, header & 0xFFFF))
        words = words_of(stream)
        for index, word in enumerate(words):
            last = index == len(words) - 1
            odd = last and len(stream) % 2 == 1
            self.inputs.append((0, int(last), int(odd), int(last and err), word))

        expected = self.edit(variant, frame, stream, uplink_in, insert_flag, tenant, ingress, err)
        self.frames += 1
        if expected is not None:
            self.expected.extend(tx_entries(expected))
            self.wire_cycles += (len(expected) + 20) * 3 / 4

    def edit(self, variant, frame, stream, uplink_in, insert_flag, tenant, ingress, err):
        ins = ins_bytes(variant)
        length = len(frame)
        if self.port_down:
            return None
        if not uplink_in and not insert_flag:
            if not err:
                return stream
            last = len(stream) - (1 if len(stream) % 2 else 2)
            return stream[:last] + bytes(b ^ 0xFF for b in stream[last:])
        if length < 64 + (ins if uplink_in else 0):
            return None
        # Payload follows the header's length; missing bytes are zeros.
        payload = (stream + bytes(length))[:length - 4]
        received_good = zlib.crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")
        received_good = received_good and len(stream) == length and not err
        if uplink_in:
            out = strip(variant, payload)
        else:
            out = insert(variant, payload, tenant, ingress)
        fcs = zlib.crc32(out)
        if not received_good:
            fcs ^= 0xFFFFFFFF
        return out + fcs.to_bytes(4, "little")

    def lines(self, number):
        text = [f"1 {number} {self.egress_uplink} {self.port_down} {self.ready_mode} "
                f"{self.valid_mode} {len(self.expected)} {self.frames} {int(self.wire_cycles)}"]
        for sof, eof, odd, err, word in self.inputs:
            text.append(f"2 {sof} {eof} {odd} {err} {word:04x}")
        for kind, word in self.expected:
            text.append(f"3 {kind} {word:04x}")
        text.append("4")
        return text


def build(variant, seed):
    rng = random.Random(seed)
    ins = ins_bytes(variant)
    cases = []

    role_lengths = {
        "server to server": (0, 0, [64, 65, 100, 1521, 1522]),
        "server to uplink": (0, 1, [64, 65, 101, 1521, 1522]),
        "uplink to server": (1, 0, [64 + ins, 65 + ins, 99 + ins, 1521 + ins, 1522 + ins]),
    }
    for name, (uplink_in, egress_uplink, lengths) in role_lengths.items():
        case = Case(name, egress_uplink=egress_uplink)
        for length in lengths:
            case.add(variant, rng, length, uplink_in)
        cases.append(case)

    # An uplink copy can reach an uplink port only when the port became an
    # uplink after the frame was judged; the header still says strip.
    case = Case("uplink copy at a port now an uplink, strip", egress_uplink=1)
    case.add(variant, rng, 100 + ins, 1)
    case.add(variant, rng, 80, 0)
    cases.append(case)

    case = Case("role now uplink, judged for a server, pass", egress_uplink=1)
    for length in (64, 65, 200, 1522):
        case.add(variant, rng, length, 0, insert_flag=0)
    cases.append(case)

    case = Case("role now server, judged for an uplink, insert", egress_uplink=0)
    for length in (64, 65, 200, 1522):
        case.add(variant, rng, length, 0, insert_flag=1)
    cases.append(case)

    case = Case("uplink copy with the insert flag set, strip", egress_uplink=1)
    case.add(variant, rng, 64 + ins, 1, insert_flag=1)
    case.add(variant, rng, 130 + ins, 1, insert_flag=1)
    cases.append(case)

    for name, uplink_in, egress_uplink in (("insert", 0, 1), ("strip", 1, 0), ("pass", 0, 0)):
        base = 64 + (ins if uplink_in else 0)
        case = Case(f"bad received FCS, {name}", egress_uplink=egress_uplink)
        case.add(variant, rng, base + 10, uplink_in, bad_fcs=True)
        case.add(variant, rng, base + 11, uplink_in, bad_fcs=True)
        case.add(variant, rng, base + 12, uplink_in)
        cases.append(case)

        case = Case(f"error flag at end, {name}", egress_uplink=egress_uplink)
        case.add(variant, rng, base + 7, uplink_in, err=True)
        case.add(variant, rng, base + 8, uplink_in, err=True)
        cases.append(case)

    case = Case("port down discards", egress_uplink=1, port_down=1)
    case.add(variant, rng, 64, 0)
    case.add(variant, rng, 90, 0)
    cases.append(case)

    # A port disabled after its copies were judged still sends them.
    for name, uplink_in, egress_uplink in (("insert", 0, 1), ("strip", 1, 0), ("pass", 0, 0)):
        case = Case(f"port disabled after judging, {name}", egress_uplink=egress_uplink)
        case.add(variant, rng, 64 + (ins if uplink_in else 0), uplink_in)
        case.add(variant, rng, 91 + (ins if uplink_in else 0), uplink_in)
        cases.append(case)

    case = Case("short uplink frame discarded")
    case.add(variant, rng, 63 + ins, 1)
    case.add(variant, rng, 64 + ins, 1)
    cases.append(case)

    case = Case("stream shorter than header", egress_uplink=1)
    case.add(variant, rng, 120, 0, stream_length=90)
    case.add(variant, rng, 121, 0, stream_length=91)
    case.add(variant, rng, 70, 0)
    cases.append(case)

    case = Case("stream longer than header", egress_uplink=1)
    case.add(variant, rng, 100, 0, stream_length=110)
    case.add(variant, rng, 70, 0)
    cases.append(case)

    for name, uplink_in, egress_uplink in (("insert", 0, 1), ("strip", 1, 0), ("pass", 0, 0)):
        case = Case(f"back-to-back smallest frames, {name}", egress_uplink=egress_uplink)
        for _ in range(24):
            case.add(variant, rng, 64 + (ins if uplink_in else 0), uplink_in)
        cases.append(case)

    for ready_mode, valid_mode in ((1, 0), (0, 1), (1, 1), (2, 1)):
        for name, uplink_in, egress_uplink in (("insert", 0, 1), ("strip", 1, 0), ("pass", 0, 0)):
            case = Case(f"stalls {ready_mode}/{valid_mode}, {name}", egress_uplink=egress_uplink,
                        ready_mode=ready_mode, valid_mode=valid_mode)
            for _ in range(6):
                base = 64 + (ins if uplink_in else 0)
                case.add(variant, rng, rng.randrange(base, base + 300), uplink_in,
                         tenant=rng.randrange(64), ingress=rng.randrange(8),
                         bad_fcs=rng.random() < 0.2)
            cases.append(case)

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", type=int, choices=(0, 1), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--names", required=True)
    args = parser.parse_args()

    cases = build(args.variant, args.seed)
    lines = []
    for number, case in enumerate(cases):
        lines.extend(case.lines(number))
    lines.append("0")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.names, "w") as handle:
        handle.write("\n".join(case.name for case in cases) + "\n")


if __name__ == "__main__":
    main()
