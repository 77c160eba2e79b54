# ===========================================================================
# lock_placement.py : a variant placement fixed again, for diagnostics
# ===========================================================================

# Runs lock_shell.py as a variant run does, then binds every other cell to
# the BEL that the placement in VARIANT_PLACEMENT gave it, found by its
# stable key. The placer then has nothing left to move, so a diagnostic run
# sees exactly the placement that the variant run routed. It fails if any
# cell has no saved BEL or its BEL is taken.

import json
import os
import sys

sys.path.insert(0, os.environ["FLOW_DIR"])
exec(open(os.path.join(os.environ["FLOW_DIR"], "lock_shell.py")).read())

from cell_keys import cell_keys  # noqa: E402

with open(os.environ["VARIANT_PLACEMENT"]) as handle:
    variant = {entry["key"]: entry for entry in json.load(handle).values()}

keys = cell_keys(ctx)
bound = 0
problems = []
for name, cell in ctx.cells:
    if cell.bel is not None or "BEL" in cell.attrs:
        continue
    entry = variant.get(keys[name])
    if entry is None or entry["bel"] is None:
        problems.append("cell %s has no BEL in the variant placement" % name)
    elif not ctx.checkBelAvail(entry["bel"]):
        problems.append("BEL %s of cell %s is taken" % (entry["bel"], name))
    else:
        ctx.bindBel(entry["bel"], cell, STRENGTH_LOCKED)
        bound += 1

for problem in problems[:20]:
    print("lock_placement: ERROR: %s" % problem)
if problems:
    raise SystemExit("lock_placement: %d cells not placed as saved" % len(problems))
print("lock_placement: %d further cells bound as in %s" % (bound, os.environ["VARIANT_PLACEMENT"]))
sys.stdout.flush()
