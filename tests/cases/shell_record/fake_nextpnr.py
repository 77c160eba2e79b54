#!/usr/bin/env python3
# ===========================================================================
# fake_nextpnr.py : stands in for nextpnr with a prepared placement
# ===========================================================================

import os
import shutil
import sys

# A variant run is the one that writes a routed netlist.
arguments = sys.argv[1:]
if "--write" in arguments:
    shutil.copy(os.environ["FAKE_VARIANT_DUMP"], os.environ["PLACEMENT_OUT"])
    with open(arguments[arguments.index("--write") + 1], "w") as handle:
        handle.write("{}\n")
else:
    shutil.copy(os.environ["FAKE_SHELL_DUMP"], os.environ["PLACEMENT_OUT"])
