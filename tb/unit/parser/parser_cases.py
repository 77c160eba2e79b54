#!/usr/bin/env python3
# ===========================================================================
# parser_cases.py : parser frame table and expected header records
# ===========================================================================
"""Write the frame table for tb_parser.sv with the expected header record.

The expected records follow the classification and key rules of the
specification and are computed here directly from the frame bytes, without
the microcode. A field counts as present when every one of its bytes is in
the frame, with the FCS counted as frame bytes.
"""

import argparse
import pathlib
import random

CLASSES = {
    "parse": 0, "no_tenant": 1, "not_ip": 2, "tag_unicast": 3, "tag_flood": 4,
    "ipv4_tcp": 5, "ipv4_udp": 6, "ipv4_other": 7, "arp": 8,
}
LOOKUP_CLASSES = {"tag_unicast", "tag_flood", "ipv4_tcp", "ipv4_udp", "ipv4_other", "arp"}
CORE_TENANTS = 128
STALL_GAP = 300


# ---- expected record -----------------------------------------------------------
def classify(frame, variant, uplink):
    """Return (class, tenant_valid, tenant, source key, destination key)."""
    size = len(frame)

    def have(end):
        return size >= end

    def u16(offset):
        return int.from_bytes(frame[offset:offset + 2], "big")

    def u32(offset):
        return int.from_bytes(frame[offset:offset + 4], "big")

    # a tag or outer header is valid once its tenant byte is in
    tenant_valid, tenant = 0, 0
    if uplink:
        edit_type = 0x88B5 if variant == "tag" else 0x88B6
        if not (have(16) and u16(12) == edit_type and frame[14] == 1
                and frame[15] < CORE_TENANTS):
            return ("no_tenant", 0, 0, 0, 0)
        tenant_valid, tenant = 1, frame[15]

    def record(cls, source=0, destination=0):
        return (cls, tenant_valid, tenant, source, destination)

    if variant == "tag":
        if not have(20 if uplink else 12):
            return record("parse")
        cls = "tag_flood" if frame[0] & 1 else "tag_unicast"
        return record(cls, int.from_bytes(frame[6:12], "big"), int.from_bytes(frame[0:6], "big"))

    offset = (24 if uplink else 0) + 12
    if not have(offset + 2):
        return record("parse")
    ethertype = u16(offset)
    offset += 2
    if ethertype == 0x8100:
        if not have(offset + 4):
            return record("parse")
        ethertype = u16(offset + 2)
        offset += 4

    if ethertype == 0x0800:
        if not have(offset + 20):
            return record("parse")
        ihl = frame[offset] & 0x0F
        protocol = frame[offset + 9]
        source = u32(offset + 12)
        address = u32(offset + 16)
        if ihl < 5:
            return record("parse")
        if protocol in (6, 17):
            port_at = offset + 4 * ihl + 2
            if not have(port_at + 2):
                return record("parse")
            key_class = 1 if protocol == 6 else 2
            destination = (1 << 50) | (key_class << 48) | (u16(port_at) << 32) | address
            return record("ipv4_tcp" if protocol == 6 else "ipv4_udp", source, destination)
        return record("ipv4_other", source, (1 << 50) | address)

    if ethertype == 0x0806:
        if not have(offset + 28):
            return record("parse")
        return record("arp", u32(offset + 14), (1 << 50) | u32(offset + 24))

    return record("not_ip")


# ---- frame builders ----------------------------------------------------------------
def rand_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def unicast_mac(rng):
    mac = bytearray(rand_bytes(rng, 6))
    mac[0] &= 0xFE
    return bytes(mac)


def ethernet(rng, ethertype, payload, vlan=False, destination=None):
    head = (destination or unicast_mac(rng)) + unicast_mac(rng)
    if vlan:
        head += bytes([0x81, 0x00]) + rand_bytes(rng, 2)
    return head + ethertype.to_bytes(2, "big") + payload


def ipv4(rng, ihl, protocol, l4=None):
    header = bytearray(rand_bytes(rng, 4 * max(ihl, 5)))
    header[0] = 0x40 | ihl
    header[9] = protocol
    l4 = rand_bytes(rng, 8) if l4 is None else l4
    return bytes(header) + l4


def arp(rng):
    return bytes([0, 1, 8, 0, 6, 4, 0, 1]) + rand_bytes(rng, 20)


def pad(frame, size):
    return frame + bytes(max(0, size - len(frame)))


def tag_header(tenant, version=1, ethertype=0x88B5, port=3):
    return ethertype.to_bytes(2, "big") + bytes([version, tenant, port, 0, 0, 0])


def with_tag(frame, tenant, **fields):
    return frame[:12] + tag_header(tenant, **fields) + frame[12:]


def outer_header(rng, inner_size, tenant, version=1, ethertype=0x88B6):
    return (unicast_mac(rng) + unicast_mac(rng) + ethertype.to_bytes(2, "big")
            + bytes([version, tenant, 5, 0]) + inner_size.to_bytes(2, "big") + bytes(4))


def with_outer(rng, frame, tenant, **fields):
    return outer_header(rng, len(frame), tenant, **fields) + frame


# ---- case table ----------------------------------------------------------------------
def inner_frames(rng, variant):
    """Frames as sent by a server, each with a name."""
    frames = []
    if variant == "tag":
        for group in (False, True):
            destination = bytearray(unicast_mac(rng))
            if group:
                destination[0] |= 1
            frames.append((f"tag group={int(group)}",
                           pad(ethernet(rng, 0x0800, ipv4(rng, 5, 6), destination=bytes(destination)), 64)))
        frames.append(("tag broadcast", pad(ethernet(rng, 0x0806, arp(rng), destination=b"\xff" * 6), 64)))
        frames.append(("tag vlan", pad(ethernet(rng, 0x0800, ipv4(rng, 5, 17), vlan=True), 68)))
        frames.append(("tag largest", pad(ethernet(rng, 0x0800, ipv4(rng, 5, 6)), 1522)))
        return frames

    for vlan in (False, True):
        for ihl in range(5, 16):
            for protocol in (6, 17, 1):
                frames.append((f"ipv4 vlan={int(vlan)} ihl={ihl} proto={protocol}",
                               pad(ethernet(rng, 0x0800, ipv4(rng, ihl, protocol), vlan=vlan), 64)))
        for ihl in range(0, 5):
            frames.append((f"ipv4 vlan={int(vlan)} bad ihl={ihl}",
                           pad(ethernet(rng, 0x0800, ipv4(rng, ihl, 6), vlan=vlan), 64)))
        frames.append((f"arp vlan={int(vlan)}", pad(ethernet(rng, 0x0806, arp(rng), vlan=vlan), 64)))
        for ethertype in (0x86DD, 0x88B6, 0x88B5, 0x0801, 0x0000):
            frames.append((f"not ip {ethertype:04x} vlan={int(vlan)}",
                           pad(ethernet(rng, ethertype, rand_bytes(rng, 46), vlan=vlan), 64)))
    frames.append(("double vlan", pad(ethernet(rng, 0x8100, rand_bytes(rng, 2) + b"\x08\x00"
                                               + ipv4(rng, 5, 6), vlan=True), 72)))
    frames.append(("ipv4 largest", pad(ethernet(rng, 0x0800, ipv4(rng, 5, 17)), 1522)))
    frames.append(("ipv4 odd", pad(ethernet(rng, 0x0800, ipv4(rng, 6, 6)), 65)))
    return frames


def truncations(frame, last):
    return [frame[:size] for size in range(0, min(last, len(frame)) + 1)]


def build_cases(rng, variant):
    cases = []

    # server port
    for name, frame in inner_frames(rng, variant):
        cases.append((f"server {name}", frame, False))
    limit = 16 if variant == "tag" else 70
    for name, frame in inner_frames(rng, variant):
        if "ihl=5" in name or "ihl=15" in name or "arp" in name or "not ip 86dd" in name \
                or variant == "tag":
            for cut in truncations(frame, limit):
                cases.append((f"server {name} cut {len(cut)}", cut, False))

    # uplink
    for name, frame in inner_frames(rng, variant):
        tenant = rng.randrange(CORE_TENANTS)
        if variant == "tag":
            cases.append((f"uplink {name}", with_tag(frame, tenant), True))
        else:
            cases.append((f"uplink {name}", with_outer(rng, frame[:-4], tenant) + frame[-4:], True))

    base = inner_frames(rng, variant)[0][1]
    for tenant in (0, 1, 63, 64, 100, 127, 128, 200, 255):
        if variant == "tag":
            cases.append((f"uplink tenant {tenant}", with_tag(base, tenant), True))
        else:
            cases.append((f"uplink tenant {tenant}", with_outer(rng, base, tenant), True))
    for version in (0, 2, 0x81):
        if variant == "tag":
            cases.append((f"uplink version {version}", with_tag(base, 5, version=version), True))
        else:
            cases.append((f"uplink version {version}", with_outer(rng, base, 5, version=version), True))
    for ethertype in (0x88B5, 0x88B6, 0x8100, 0x0800):
        if variant == "tag":
            cases.append((f"uplink type {ethertype:04x}", with_tag(base, 5, ethertype=ethertype), True))
        else:
            cases.append((f"uplink type {ethertype:04x}",
                          with_outer(rng, base, 5, ethertype=ethertype), True))
    cases.append(("uplink untagged", base, True))
    tagged = with_tag(base, 9) if variant == "tag" else with_outer(rng, base, 9)
    for cut in truncations(tagged, 40 if variant == "tag" else 90):
        cases.append((f"uplink cut {len(cut)}", cut, True))

    # random bytes behind common headers
    for index in range(120):
        uplink = rng.random() < 0.5
        ethertype = rng.choice([0x0800, 0x0806, 0x8100, 0x86DD, 0x88B5, 0x88B6])
        frame = ethernet(rng, ethertype, rand_bytes(rng, rng.randrange(0, 80)),
                         vlan=rng.random() < 0.3)
        if ethertype == 0x0800 or rng.random() < 0.3:
            frame = frame[:14] + bytes([0x40 | rng.randrange(16)]) + frame[15:]
        if uplink and rng.random() < 0.8:
            tenant = rng.randrange(80)
            frame = with_tag(frame, tenant) if variant == "tag" else with_outer(rng, frame, tenant)
        cases.append((f"random {index}", frame, uplink))
    return cases


# ---- entry stream --------------------------------------------------------------------
def entries(frame, rng):
    """RX FIFO entries of one frame as (gap, port_down, value)."""
    stamp = rng.randrange(1 << 16)
    stream = [(rng.choice([0, 0, 1, 3]), 0, (1 << 16) | stamp)]
    for offset in range(0, len(frame), 2):
        word = frame[offset] << 8 | (frame[offset + 1] if offset + 1 < len(frame) else 0)
        stream.append((rng.choice([0, 0, 0, 1, 2, 7]), 0, word))
    stream.append((rng.choice([0, 1]), 0, (2 << 16) | min(len(frame), 2047)))
    return stream


def interrupted(frame, rng, cut, how):
    """A frame cut after `cut` bytes by a stall or a port down, then finished."""
    stream = entries(frame, rng)
    position = 1 + cut // 2
    gap, _, value = stream[position]
    stream[position] = (STALL_GAP, 0, value) if how == "stall" else (12, 1, value)
    return stream


def write_table(path, variant, seed):
    rng = random.Random(seed)
    lines = []
    count = 0
    for name, frame, uplink in build_cases(rng, variant):
        expected = classify(frame, variant, uplink)
        lines += format_frame(name, uplink, entries(frame, rng), expected)
        count += 1

    # stalls and port down inside frames, judged on the bytes before the cut
    for index in range(16):
        name, frame, uplink = rng.choice(build_cases(random.Random(index), variant)[:40])
        if len(frame) < 8:
            continue
        cut = 2 * rng.randrange(1, len(frame) // 2)
        how = "stall" if index % 2 else "down"
        expected = classify(frame[:cut], variant, uplink)
        lines += format_frame(f"{how} at {cut}: {name}", uplink,
                              interrupted(frame, rng, cut, how), expected)
        count += 1
    path.write_text("\n".join(lines) + "\n")
    return count


def format_frame(name, uplink, stream, expected):
    cls, tenant_valid, tenant, source, destination = expected
    check_keys = int(cls in LOOKUP_CLASSES)
    lines = [f"F {int(uplink)} {len(stream)} {CLASSES[cls]} {tenant_valid} {tenant} "
             f"{source:013x} {destination:013x} {check_keys} {name.replace(' ', '_')}"]
    lines += [f"E {gap} {down} {value:05x}" for gap, down, value in stream]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variant", choices=["tag", "tunnel"], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count = write_table(pathlib.Path(args.out), args.variant, args.seed)
    print(f"{args.out}: {count} frames")


if __name__ == "__main__":
    main()
