# ===========================================================================
# test_setting_window.py : either-setting window from the last nibble
# ===========================================================================

import pytest

from test_port_settings import BEFORE_NS, BOTH, AFTER_NS, WRITE_NS, Setup, failures, \
    ingress_case

# The write's transfer ends 1.3 us after WRITE_NS, with its last nibble
LAST_NIBBLE_NS = WRITE_NS + 1300


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("offset, inside, passes", [
    (-800, "new", False),
    (-300, "new", False),
    (-800, "old", True),
    (-150, "new", True),
    (-150, "old", True),
    (900, "old", True),
    (900, "new", True),
])
def test_window_opens_at_last_nibble(tmp_path, variant, offset, inside, passes):
    """Port 0 turns uplink: the new role is taken from 0.2 us before the write's last nibble, not from the start of its transfer."""
    setup = Setup(variant, 100)
    outcomes = [(BEFORE_NS, "old"), (LAST_NIBBLE_NS + offset, inside), (AFTER_NS, "new")]
    assert (not failures(tmp_path, ingress_case(setup, outcomes))) == passes
