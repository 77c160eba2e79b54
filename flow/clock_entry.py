# ===========================================================================
# clock_entry.py : routed pad-to-DCCA delay of each receive clock
# ===========================================================================

import json
import os
import re


def items(sequence):
    result = []
    step = iter(sequence)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


entry = {}
for net_name, net in ctx.nets:
    match = re.fullmatch(r"rgmii_rxc\[(\d)\]\$TRELLIS_IO_IN", str(net_name))
    if match is None:
        continue
    for user in items(net.users):
        if user.cell.type == "DCCA" and user.port == "CLKI":
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            entry["rgmii_rxc[%s]" % match.group(1)] = round(delay, 3)

with open(os.environ["CLOCK_ENTRY_OUT"], "w") as handle:
    json.dump(entry, handle, indent=1, sort_keys=True)
print("clock_entry: %d receive clocks written to %s" % (len(entry), os.environ["CLOCK_ENTRY_OUT"]))
