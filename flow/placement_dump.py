# ===========================================================================
# placement_dump.py : cell placement written before routing
# ===========================================================================

import json
import os
import sys

sys.path.insert(0, os.environ["FLOW_DIR"])
from cell_keys import cell_keys

keys = cell_keys(ctx)
placement = {}
for name, cell in ctx.cells:
    placement[name] = {
        "key": keys[name],
        "bel": str(cell.bel) if cell.bel is not None else None,
        "type": str(cell.type),
    }

with open(os.environ["PLACEMENT_OUT"], "w") as handle:
    json.dump(placement, handle, indent=0, sort_keys=True)
print("placement_dump: %d cells written to %s" % (len(placement), os.environ["PLACEMENT_OUT"]))
