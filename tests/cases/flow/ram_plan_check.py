# ===========================================================================
# ram_plan_check.py : block RAM plan of core_floorplan.py
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
import core_floorplan  # noqa: E402

# sites of the device and those of the shell placement of d4dea26
ROWS = (22, 46, 70, 82)
COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
           58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
           109, 111, 114, 116, 118, 120)
SHELL = {(4, 22), (8, 22), (13, 22), (107, 22), (109, 22), (116, 22), (118, 22),
         (4, 46), (6, 46), (8, 46), (10, 46), (13, 46), (105, 46), (107, 46), (109, 46), (111, 46),
         (114, 46), (116, 46), (118, 46), (120, 46),
         (4, 70), (8, 70), (10, 70), (13, 70), (109, 70), (111, 70), (114, 70),
         (98, 82), (100, 82), (109, 82)}
FREE = {(x, y) for x in COLUMNS for y in ROWS} - SHELL


def core_keys():
    keys = []
    for port in range(8):
        keys += ["u_core.u_xbar.g_ingress[%d].u_ingress.buffer.0.%d" % (port, bit) for bit in range(4)]
        keys.append("u_core.g_port[%d].u_parser.u_rom.rom.0.0" % port)
        keys.append("u_core.u_xbar.g_egress[%d].u_egress.voq.0.0" % port)
        keys += ["u_core.u_xbar.g_egress[%d].u_egress.g_bank[%d].queue.0.%d" % (port, bank, bit)
                 for bank in range(3) for bit in range(4)]
        keys += ["u_core.g_port[%d].u_shaper.u_counters.split_mem.tenant_%s.0.0" % (port, half)
                 for half in ("low", "high")]
        keys += ["u_core.g_port[%d].u_shaper.split_ram.ram_%s.0.0" % (port, half) for half in ("low", "high")]
    return keys


def expect(condition, message):
    if not condition:
        print("ram_plan_check: FAIL, " + message)
        sys.exit(1)


def refused(free, keys, words, variant="tag"):
    try:
        core_floorplan.ram_plan(free, keys, variant)
    except ValueError as error:
        return words in str(error)
    return False


# the 176 core block RAMs on 176 distinct free sites, each group in its
# port's row side unless the cheapest set of moves takes it elsewhere
keys = core_keys()
moves = core_floorplan.ram_moves(FREE)
expect(moves == {(1, "voq"): (22, "left"), (3, "ingress"): (82, "left"), (5, "ingress"): (70, "left")},
       "moves %r" % sorted(moves.items()))
plan = core_floorplan.ram_plan(FREE, keys, "tag")
expect(len(plan) == 176 and len(set(plan.values())) == 176, "%d RAMs on %d sites" % (len(plan), len(set(plan.values()))))
expect(set(plan.values()) <= FREE, "a RAM on a shell site")
for key, (x, y) in plan.items():
    port = int(key.split("[")[1].split("]")[0])
    group = [name for name, pattern, size in core_floorplan.RAM_GROUPS
             if core_floorplan.re.match(pattern.format(port=port), key)][0]
    row, side = moves.get((port, group), core_floorplan.ram_home(port))
    expect(y == row and core_floorplan.ram_side(x) == side, "%s at (%d, %d), off %d %s" % (key, x, y, row, side))
expect(plan["u_core.u_xbar.g_ingress[5].u_ingress.buffer.0.0"] == (60, 70), "port 5 ingress not next to the middle")
expect(plan["u_core.u_xbar.g_ingress[3].u_ingress.buffer.0.0"] == (60, 82), "port 3 ingress not next to the middle")
expect(plan["u_core.u_xbar.g_egress[1].u_egress.voq.0.0"] == (60, 22), "port 1 voq not next to the middle")
expect(sorted(FREE - set(plan.values())) == [(120, 70), (120, 82)], "free sites %r" % sorted(FREE - set(plan.values())))

# tag: port 4's shaper next to its parser, clear of the SRAM controller's RAMs
shaper_4 = [place for key, place in plan.items() if key.startswith("u_core.g_port[4].u_shaper.")]
expect(sorted(shaper_4) == [(75, 82), (78, 82), (80, 82), (82, 82)], "tag port 4 shaper RAMs at %r" % sorted(shaper_4))
expect(plan["u_core.g_port[4].u_parser.u_rom.rom.0.0"] == (73, 82), "tag port 4 parser off (73, 82)")

# tunnel: port 4 in the common order, its shaper at the far end of row 82;
# every other port on the same sites as in tag
tunnel = core_floorplan.ram_plan(FREE, keys, "tunnel")
shaper_4 = [place for key, place in tunnel.items() if key.startswith("u_core.g_port[4].u_shaper.")]
expect(sorted(shaper_4) == [(111, 82), (114, 82), (116, 82), (118, 82)],
       "tunnel port 4 shaper RAMs at %r" % sorted(shaper_4))
expect(tunnel["u_core.u_xbar.g_egress[4].u_egress.voq.0.0"] == (75, 82), "tunnel port 4 voq off (75, 82)")
differ = sorted(key for key in keys if plan[key] != tunnel[key])
expect(len(differ) == 17 and all("[4]" in key for key in differ), "tag and tunnel differ in %d: %r" % (len(differ), differ))

# bad inputs: fewer free sites than core RAMs, a row side short by more
# than its port's movable groups, a RAM outside every group, a group short of a RAM
# and no variant
expect(refused(FREE - {(120, 70), (120, 82), (6, 22)}, keys, "no set of"), "175 free sites were accepted")
crowded = {(x, y) for x in COLUMNS for y in ROWS} - {(x, 46) for x in COLUMNS[26:36]}
expect(len(crowded) == 198 and refused(crowded, keys, "no set of"), "row 46 right six sites short was accepted")
expect(refused(FREE, keys + ["u_core.u_xbar.spare.0.0"], "outside the plan"), "an extra RAM was accepted")
expect(refused(FREE, keys[1:], "the plan has 4"), "a group short of a RAM was accepted")
expect(refused(FREE, keys, "unknown variant", variant=""), "a plan without a variant was accepted")
print("ram_plan_check: pass, 176 core block RAMs planned on free sites in both variants, five bad inputs refused")
