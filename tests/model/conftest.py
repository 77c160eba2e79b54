# ===========================================================================
# conftest.py : import path for the reference-model tests
# ===========================================================================

import os
import sys

# A tiemodel already on PYTHONPATH wins, so a modified copy can be tested.
try:
    import tiemodel  # noqa: F401
except ImportError:
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
