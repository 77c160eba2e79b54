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


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("statuses, passes", [
    (("core", "core", "lost", "lost"), True),
    (("core", "lost", "lost", "lost"), True),
    (("core", "lost", "core", "lost"), False),
], ids=["received_then_lost", "lost_inside", "back_to_enabled"])
def test_lost_frame_moves_port(tmp_path, variant, statuses, passes):
    """Port 0 disabled in traffic: once a frame inside the window is lost, no later frame is taken under the old enable."""
    setup = Setup(variant, 100)
    case = setup.case()
    case.port_config(0, WRITE_NS, uplink=False, enable=False)
    data = setup.world.frame(setup.a, setup.d)
    times = (BEFORE_NS, LAST_NIBBLE_NS - 150, LAST_NIBBLE_NS - 100, AFTER_NS)
    for time, status in zip(times, statuses):
        if status == "core":
            case.frame(0, time, data, setup.forwarded(0x02), {1: (time + 2000, data)})
        else:
            case.frame(0, time, data, "", status="lost")
    found = failures(tmp_path, case)
    assert (not found) == passes
    if not passes:
        assert found == ["port 0 frame 2: taken by the core on a disabled port"]
