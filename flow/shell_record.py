#!/usr/bin/env python3
# ===========================================================================
# shell_record.py : digests of the locked shell's netlist and sites
# ===========================================================================

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_keys import is_shell  # noqa: E402

SECTIONS = ("netlist", "sites")
AREA_TILES = 16


class RecordError(Exception):
    pass


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode() + b"\n")
    return hasher.hexdigest()


def load_json(path, what):
    if not os.path.isfile(path):
        raise RecordError("%s %s not found" % (what, path))
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise RecordError("%s %s is not readable JSON: %s" % (what, path, error))


# ---- netlist ------------------------------------------------------------------
# A source location keeps its file, line and column but not the folder of the
# checkout or build, which differs between runs. The flow reads every source
# from its copy in <FLOW_OUT>/src, so the part after the last "/src/" is the
# path in the repository; yosys library files keep their path below the
# yosys data folder.
def source_location(text):
    places = []
    for item in text.split("|"):
        path, colon, place = item.rpartition(":")
        if not colon:
            path, place = item, ""
        path = "/" + path.replace("\\", "/")
        if "/share/yosys/" in path:
            path = "yosys/" + path.rsplit("/share/yosys/", 1)[1]
        elif "/src/" in path:
            path = path.rsplit("/src/", 1)[1]
        else:
            path = os.path.basename(path)
        places.append(path + colon + place)
    return "|".join(places)


def attributes(values):
    values = dict(values or {})
    if "src" in values:
        values["src"] = source_location(values["src"])
    return values


# write_json numbers the bits of a module in the order it meets them, so each
# bit is named instead by the first net that holds it, public names first.
def bit_names(module_name, module):
    names = {}
    nets = sorted(module.get("netnames", {}).items(), key=lambda item: (item[1].get("hide_name", 0), item[0]))
    for net, entry in nets:
        for index, bit in enumerate(entry.get("bits", [])):
            if isinstance(bit, int) and bit not in names:
                names[bit] = "%s[%d]" % (net, index)

    def rename(bits):
        renamed = []
        for bit in bits:
            if isinstance(bit, int):
                if bit not in names:
                    raise RecordError("module %s: bit %d belongs to no net" % (module_name, bit))
                renamed.append(names[bit])
            else:
                renamed.append(bit)
        return renamed
    return rename


def canonical_module(name, module):
    rename = bit_names(name, module)
    ports = {}
    for port, entry in module.get("ports", {}).items():
        ports[port] = dict(entry, bits=rename(entry.get("bits", [])))
    cells = {}
    for cell, entry in module.get("cells", {}).items():
        cells[cell] = dict(entry, attributes=attributes(entry.get("attributes")),
                           connections={pin: rename(bits) for pin, bits in entry.get("connections", {}).items()})
    nets = {}
    for net, entry in module.get("netnames", {}).items():
        nets[net] = dict(entry, bits=rename(entry.get("bits", [])), attributes=attributes(entry.get("attributes")))
    canonical = dict(module, ports=ports, cells=cells, netnames=nets, attributes=attributes(module.get("attributes")))
    return canonical


def text(value):
    return json.dumps(value, sort_keys=True, separators=(",", ":"))


def netlist_groups(path):
    netlist = load_json(path, "netlist")
    if not isinstance(netlist, dict) or not isinstance(netlist.get("modules"), dict) or not netlist["modules"]:
        raise RecordError("netlist %s holds no modules" % path)
    modules = {name: canonical_module(name, module) for name, module in netlist["modules"].items()}

    groups = {}

    def add(grouping, group, count, line):
        entry = groups.setdefault((grouping, group), [0, []])
        entry[0] += count
        entry[1].append(line)

    for name in sorted(modules):
        module = modules[name]
        cells = module.get("cells", {})
        add("all", "-", len(cells), text([name, module]))
        add("module", name.split("$")[0], len(cells), text([name, module]))
        # Instances of derived modules are counted under the module's name.
        for cell in sorted(cells):
            kind = cells[cell].get("type")
            if not kind.startswith("$"):
                kind = kind.split("$")[0]
            add("type", kind, 1, text([name, cell, cells[cell]]))
    return {key: (count, digest(lines)) for key, (count, lines) in groups.items()}


# ---- sites --------------------------------------------------------------------
def unit_of(key):
    name = key
    if ">" in name:
        name = name.split(">", 1)[1].rpartition(".")[0]
    if name.startswith("$"):
        name = name.split("$")[2] if name.count("$") >= 2 else name
    parts = name.split(".")
    if parts[0] != "u_shell":
        return "top"
    return ".".join(parts[:2]) if len(parts) > 2 else "u_shell"


def area_of(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        raise RecordError("unparsed site %s" % bel)
    x, y = (int(value) // AREA_TILES * AREA_TILES for value in match.groups())
    return "X%d-%d/Y%d-%d" % (x, x + AREA_TILES - 1, y, y + AREA_TILES - 1)


def shell_sites(path):
    dump = load_json(path, "placement")
    if not isinstance(dump, dict):
        raise RecordError("placement %s is not a placement dump" % path)
    sites = {}
    for name, entry in dump.items():
        if not isinstance(entry, dict) or "key" not in entry or "bel" not in entry or "type" not in entry:
            raise RecordError("%s: cell %s has no key, site and type" % (path, name))
        key = entry["key"]
        if key is None:
            raise RecordError("%s: cell %s has no stable key" % (path, name))
        if not is_shell(key):
            continue
        if key in sites:
            raise RecordError("%s: key %s appears twice" % (path, key))
        if entry["bel"] is None:
            raise RecordError("%s: shell cell %s is not placed" % (path, key))
        sites[key] = (entry["type"], entry["bel"])
    if not sites:
        raise RecordError("%s holds no shell cell" % path)
    return sites


def site_groups(path):
    groups = {}
    for key, (kind, bel) in sorted(shell_sites(path).items()):
        line = "%s\t%s\t%s" % (key, kind, bel)
        for grouping, group in (("all", "-"), ("type", kind), ("unit", unit_of(key)), ("area", area_of(bel))):
            entry = groups.setdefault((grouping, group), [0, []])
            entry[0] += 1
            entry[1].append(line)
    return {key: (count, digest(lines)) for key, (count, lines) in groups.items()}


# ---- record file -------------------------------------------------------------------
def read_record(path):
    if not os.path.isfile(path):
        raise RecordError("record %s not found" % path)
    record = {section: {} for section in SECTIONS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if (len(fields) != 5 or fields[0] not in SECTIONS or not fields[3].isdigit()
                    or not re.fullmatch(r"[0-9a-f]{64}", fields[4])):
                raise RecordError("%s:%d: unparsed line: %s" % (path, number, line))
            section, grouping, group, count, value = fields
            if (grouping, group) in record[section]:
                raise RecordError("%s:%d: %s %s %s given twice" % (path, number, section, grouping, group))
            record[section][(grouping, group)] = (int(count), value)
    return record


def write_record(arguments, rows):
    rule = "# " + "=" * 75
    header = [
        rule,
        "# %s : digests of the locked shell's netlist and sites" % os.path.basename(arguments.output),
        rule,
        "# Generated by flow/shell_record.py, not edited by hand. Made from",
        "# %s with" % arguments.source,
        "#   %s" % arguments.command,
    ]
    if arguments.tools:
        header.append("# Tools: %s" % arguments.tools)
    header += [
        "# Columns: section, grouping, group, cells, SHA-256 of the group's",
        "# cells in canonical form.",
    ]
    with open(arguments.output + ".new", "w") as handle:
        handle.write("\n".join(header + rows) + "\n")
    os.replace(arguments.output + ".new", arguments.output)
    print("shell_record: %d digests written to %s" % (len(rows), arguments.output))


def format_rows(section, groups):
    order = {"all": 0, "type": 1, "module": 2, "unit": 3, "area": 4}
    rows = []
    for (grouping, group), (count, value) in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0])):
        if re.search(r"\s", group):
            raise RecordError("group name with white space: %r" % group)
        rows.append("%-8s %-7s %-40s %6d  %s" % (section, grouping, group, count, value))
    return rows


def compare(section, record, groups, label):
    expected = record[section]
    if ("all", "-") not in expected:
        raise RecordError("the record holds no %s digests" % section)
    problems = []
    for key in sorted(set(expected) | set(groups)):
        before = expected.get(key)
        after = groups.get(key)
        if before == after:
            continue
        grouping, group = key
        if before is None:
            problems.append("%s %s %s: %d cells, not in the record" % (section, grouping, group, after[0]))
        elif after is None:
            problems.append("%s %s %s: no cells, %d in the record" % (section, grouping, group, before[0]))
        else:
            problems.append("%s %s %s: %d cells, %d in the record, digest %s" % (
                section, grouping, group, after[0], before[0],
                "differs" if after[0] == before[0] else "and count differ"))
    total = groups[("all", "-")][0]
    if not problems:
        print("shell_record: %s: %s equal to the record, %d cells" % (label, section, total))
        return 0
    for line in problems:
        print("shell_record: %s: %s" % (label, line))
    print("shell_record: FAIL, %s: %d groups of the %s differ from the record" % (label, len(problems), section))
    return 1


# ---- commands ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Record or check the shell netlist and shell cell sites.")
    commands = parser.add_subparsers(dest="action", required=True)
    write = commands.add_parser("write", help="print a record")
    write.add_argument("--netlist", required=True, help="shell netlist (shell/shell.json)")
    write.add_argument("--placement", help="placement dump of the shell placement")
    write.add_argument("--source", required=True, help="what the inputs were made from")
    write.add_argument("--command", required=True, help="command that makes the record again")
    write.add_argument("--tools", default="", help="tool versions, for information")
    write.add_argument("--output", required=True, help="record file to write")
    netlist = commands.add_parser("netlist", help="check a shell netlist against a record")
    netlist.add_argument("record")
    netlist.add_argument("netlist")
    sites = commands.add_parser("sites", help="check placement dumps against a record")
    sites.add_argument("record")
    sites.add_argument("dumps", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.action == "write":
            rows = format_rows("netlist", netlist_groups(arguments.netlist))
            if arguments.placement:
                rows += format_rows("sites", site_groups(arguments.placement))
            write_record(arguments, rows)
            return 0
        record = read_record(arguments.record)
        if arguments.action == "netlist":
            return compare("netlist", record, netlist_groups(arguments.netlist), arguments.netlist)
        status = 0
        for dump in arguments.dumps:
            status |= compare("sites", record, site_groups(dump), dump)
        return status
    except RecordError as error:
        print("shell_record: ERROR: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
