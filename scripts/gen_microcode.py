#!/usr/bin/env python3
# ===========================================================================
# gen_microcode.py : parser microcode assembler for both variants
# ===========================================================================
"""Assemble the parser programs into rtl/core/microcode_<variant>.mem.

Each source line is ``[label:] action[+skip] [flow] [; comment]`` and runs on
one 16-bit word. Flow is ``goto L``, ``if COND L_true L_false`` or
``done CLASS``; without flow the next line follows.
"""

import argparse
import pathlib
import re
import sys

# ---- instruction fields ------------------------------------------------------
PAIR_W = 8
ROM_DEPTH = 2 << PAIR_W

CONDITIONS = {
    "always": 0, "never": 1, "vlan": 2, "tag": 3, "outer": 4, "version": 5,
    "group": 6, "tcp": 7, "held_ipv4": 8, "held_arp": 9, "held_udp": 10,
}

ACTIONS = {
    "nop": 0, "hold": 1, "ihl": 2, "tenant": 3,
    "src0": 4, "src1": 5, "src2": 6, "dst0": 7, "dst1": 8, "dst2": 9,
    "etype": 10, "etype2": 11,
}

CLASSES = {
    "parse": 0, "no_tenant": 1, "not_ip": 2, "tag_unicast": 3, "tag_flood": 4,
    "ipv4_tcp": 5, "ipv4_udp": 6, "ipv4_other": 7, "arp": 8,
}

# ---- tag variant ---------------------------------------------------------------
# Server: destination then source MAC. Uplink: the same, then the tag at 12..19.
TAG_PROGRAM = """
server:     dst0            if group s_flood s_unicast   ; 0 destination
s_unicast:  dst1
            dst2
            src0                                          ; 6 source
            src1
            src2            done tag_unicast
s_flood:    dst1
            dst2
            src0
            src1
            src2            done tag_flood

uplink:     dst0            if group u_flood u_unicast
u_unicast:  dst1
            dst2
            src0
            src1
            src2
            nop             if tag u_ut7 no_tenant        ; 12 tag EtherType
u_ut7:      tenant          if version u_ut8 no_tenant    ; 14 version, tenant
u_ut8:      nop                                           ; 16 ingress port
            nop             done tag_unicast              ; 18 reserved
u_flood:    dst1
            dst2
            src0
            src1
            src2
            nop             if tag u_ft7 no_tenant
u_ft7:      tenant          if version u_ft8 no_tenant
u_ft8:      nop
            nop             done tag_flood

no_tenant:  nop             done no_tenant
"""

# ---- tunnel variant ------------------------------------------------------------
# The EtherType is held so that the words after it can test it again, because
# one instruction makes one two-way decision.
TUNNEL_PREFIX = """
server:     nop                                           ; 0 MAC addresses
            nop
            nop
            nop
            nop
            nop
            etype           if vlan v_tci n_first         ; 12 EtherType
v_tci:      nop                                           ; 14 VLAN TCI
            etype2          goto v_first                  ; 16 EtherType

uplink:     nop                                           ; 0 outer MACs
            nop
            nop
            nop
            nop
            nop
            nop             if outer o_w7 no_tenant       ; 12 EtherType
o_w7:       tenant          if version o_w8 no_tenant     ; 14 version, tenant
o_w8:       nop                                           ; 16 ingress port
            nop                                           ; 18 inner length
            nop                                           ; 20 reserved
            nop             goto server                   ; 22 reserved

no_tenant:  nop             done no_tenant
"""

# Body after the EtherType, offsets from the first byte after it.
TUNNEL_BODY = """
P_first:    ihl             if held_ipv4 P_ip1 P_nip1     ; 0 version, IHL
P_ip1:      nop                                           ; 2 total length
            nop                                           ; 4 identification
            nop                                           ; 6 fragment
            hold            if tcp P_tcp5 P_ntcp5         ; 8 TTL, protocol
P_tcp5:     nop                                           ; 10 checksum
            src1                                          ; 12 source address
            src2
            dst1                                          ; 16 destination
            dst2+skip
            nop                                           ; L4 source port
            dst0            done ipv4_tcp                 ; L4 destination
P_ntcp5:    nop             if held_udp P_udp6 P_oth6
P_udp6:     src1
            src2
            dst1
            dst2+skip
            nop
            dst0            done ipv4_udp
P_oth6:     src1
            src2
            dst1
            dst2            done ipv4_other
P_nip1:     nop             if held_arp P_arp2 P_notip    ; 2 ARP protocol type
P_notip:    nop             done not_ip
P_arp2:     nop                                           ; 4 lengths
            nop                                           ; 6 operation
            nop                                           ; 8 sender MAC
            nop
            nop
            src1                                          ; 14 sender address
            src2
            nop                                           ; 18 target MAC
            nop
            nop
            dst1                                          ; 24 target address
            dst2            done arp
"""

PROGRAMS = {
    "tag": TAG_PROGRAM,
    "tunnel": TUNNEL_PREFIX + TUNNEL_BODY.replace("P_", "n_")
              + TUNNEL_BODY.replace("P_", "v_"),
}


class AssemblyError(Exception):
    pass


# ---- parsing -------------------------------------------------------------------
LINE = re.compile(r"^(?:(?P<label>\w+):)?\s*(?P<action>[\w+]+)\s*(?P<flow>[^;]*?)\s*(?:;.*)?$")


def parse(source):
    nodes = []
    for number, raw in enumerate(source.splitlines(), 1):
        text = raw.split(";", 1)[0].strip()
        if not text:
            continue
        match = LINE.match(text)
        if not match:
            raise AssemblyError(f"line {number}: cannot parse '{raw.strip()}'")
        action, _, modifier = match["action"].partition("+")
        if action not in ACTIONS or modifier not in ("", "skip"):
            raise AssemblyError(f"line {number}: unknown action '{match['action']}'")
        node = {
            "line": number,
            "label": match["label"] or f"_{number}",
            "action": action,
            "skip": modifier == "skip",
            "text": " ".join(text.split(":", 1)[-1].split()),
        }
        flow = match["flow"].split()
        if not flow:
            node["kind"] = "next"
        elif flow[0] == "goto" and len(flow) == 2:
            node.update(kind="goto", target=flow[1])
        elif flow[0] == "if" and len(flow) == 4:
            if flow[1] not in CONDITIONS:
                raise AssemblyError(f"line {number}: unknown condition '{flow[1]}'")
            node.update(kind="if", cond=flow[1], if_true=flow[2], if_false=flow[3])
        elif flow[0] == "done" and len(flow) == 2:
            if flow[1] not in CLASSES:
                raise AssemblyError(f"line {number}: unknown class '{flow[1]}'")
            node.update(kind="done", cls=flow[1])
        else:
            raise AssemblyError(f"line {number}: bad flow '{match['flow']}'")
        nodes.append(node)
    return nodes


# ---- layout --------------------------------------------------------------------
def assemble(source):
    nodes = parse(source)
    by_label = {}
    for index, node in enumerate(nodes):
        if node["label"] in by_label:
            raise AssemblyError(f"line {node['line']}: label '{node['label']}' repeated")
        by_label[node["label"]] = node
        if node["kind"] == "next":
            if index + 1 >= len(nodes):
                raise AssemblyError(f"line {node['line']}: falls off the end")
            node.update(kind="goto", target=nodes[index + 1]["label"])
    for required in ("server", "uplink"):
        if required not in by_label:
            raise AssemblyError(f"no '{required}' entry")

    def lookup(node, label):
        if label not in by_label:
            raise AssemblyError(f"line {node['line']}: unknown label '{label}'")
        return by_label[label]

    # Pair 0 holds the entries. Every other instruction with successors owns
    # one pair, and each slot holds a copy of its target.
    pair_of = {}
    for node in nodes:
        if node["kind"] != "done":
            pair_of[node["label"]] = len(pair_of) + 1
    if len(pair_of) + 1 > (1 << PAIR_W):
        raise AssemblyError(f"{len(pair_of) + 1} pairs do not fit in {PAIR_W} bits")

    def encode(node):
        if node["kind"] == "done":
            done, field, pair = 1, CLASSES[node["cls"]], 0
        else:
            done, pair = 0, pair_of[node["label"]]
            field = CONDITIONS[node.get("cond", "always")]
        return (done << 17) | (int(node["skip"]) << 16) | (ACTIONS[node["action"]] << 12) \
            | (field << 8) | pair

    slots = {0: by_label["server"], 1: by_label["uplink"]}
    for node in nodes:
        if node["kind"] == "done":
            continue
        pair = pair_of[node["label"]]
        if node["kind"] == "goto":
            target = lookup(node, node["target"])
            slots[2 * pair + 1] = target
            slots[2 * pair] = target
        else:
            slots[2 * pair + 1] = lookup(node, node["if_true"])
            slots[2 * pair] = lookup(node, node["if_false"])
    return {slot: (encode(node), node) for slot, node in sorted(slots.items())}


def mem_text(variant, slots):
    lines = [
        f"// microcode_{variant}.mem : parser program, {variant} variant",
        "// Generated by scripts/gen_microcode.py from its program text. Do not edit.",
        "// slot  word   instruction",
    ]
    for slot, (word, node) in slots.items():
        lines.append(f"@{slot:03x} {word:05x}  // {node['label']}: {node['text']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                              / "rtl" / "core"),
                        help="folder for the .mem files")
    parser.add_argument("--variant", choices=sorted(PROGRAMS), action="append",
                        help="assemble only this variant")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    stale = 0
    for variant in args.variant or sorted(PROGRAMS):
        try:
            slots = assemble(PROGRAMS[variant])
        except AssemblyError as error:
            print(f"gen_microcode: {variant}: {error}", file=sys.stderr)
            return 1
        if max(slots) >= ROM_DEPTH:
            print(f"gen_microcode: {variant}: slot {max(slots)} outside the ROM", file=sys.stderr)
            return 1
        path = out / f"microcode_{variant}.mem"
        text = mem_text(variant, slots)
        if args.check:
            current = path.read_text() if path.exists() else None
            state = "up to date" if current == text else "differs from its program"
            stale += current != text
            print(f"{path.name}: {state}")
        else:
            path.write_text(text)
            print(f"{path.name}: {len(slots)} slots")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
