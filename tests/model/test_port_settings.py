# ===========================================================================
# test_port_settings.py : PORT_CONFIG writes during traffic
# ===========================================================================

import pytest

from tiemodel import formats as fmt

from builders import (TAG, TUNNEL, UPLINK, CaseFiles, World, expected_copy, judge_case, op_line,
                      port_config_value,
                      tunnel_key)

BOTH = [TAG, TUNNEL]

# The write's QSPI transfer takes 1.3 us from WRITE_NS. A frame whose SFD is
# more than 0.2 us before it follows the old setting, one 1 us or more after
# it the new one, and INSIDE_NS lies within 0.2 us of the last nibble.
WRITE_NS = 200000
BEFORE_NS = WRITE_NS - 100000
EARLY_NS = WRITE_NS - 300
INSIDE_NS = WRITE_NS + 1200
LATE_NS = WRITE_NS + 1300 + 1100
AFTER_NS = WRITE_NS + 100000


class Setup:
    """Stations of one tenant: A on server port 0, D on port 1, E on port 2, R behind the uplink."""

    def __init__(self, variant, tenant):
        self.variant = variant
        self.tenant = tenant
        self.world = World(variant)
        self.a = self.world.station(tenant, 0, 1)
        self.d = self.world.station(tenant, 1, 1)
        self.e = self.world.station(tenant, 2, 1, port_mask=0x06)
        self.r = self.world.station(tenant, UPLINK, 1)

    def case(self, strict_ports=0xFF):
        case = CaseFiles(self.variant, strict_ports)
        for station, source in ((self.a, True), (self.d, False), (self.e, False),
                                (self.r, False)):
            mask = 0x06 if station is self.e else 1 << station.port
            if self.variant == TAG:
                case.entry(self.tenant, station.mac, mask)
            else:
                if source:
                    case.entry(self.tenant, station.ip, mask)
                case.entry(self.tenant, tunnel_key(1, 2, 53, station.ip), mask)
        for port in (0, UPLINK):
            case.shaper(port, self.tenant, 30000, 20000)
        return case

    def copy(self, data, ingress, ingress_uplink, egress_uplink):
        return expected_copy(self.variant, data, ingress_uplink, egress_uplink, self.tenant,
                             ingress)

    def forwarded(self, mask):
        return "NONE %d 0 %02x" % (self.tenant, mask)


def failures(tmp_path, case):
    case.write(tmp_path)
    return judge_case(tmp_path).failures


# ---- egress role changes ------------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", [5, 100])
@pytest.mark.parametrize("before_edit, after_edit, passes", [
    ("old", "new", True),
    ("new", "new", False),
    ("old", "old", False),
])
def test_egress_becomes_uplink(tmp_path, variant, tenant, before_edit, after_edit, passes):
    """Port 1 turns from server to uplink: a copy judged before the write leaves unedited, also after the write, and one judged after carries the tag or outer header."""
    setup = Setup(variant, tenant)
    case = setup.case()
    case.port_config(1, WRITE_NS, uplink=True)
    data = setup.world.frame(setup.a, setup.d)
    edits = {"old": setup.copy(data, 0, False, False), "new": setup.copy(data, 0, False, True)}
    case.frame(0, BEFORE_NS, data, setup.forwarded(0x02),
               {1: (WRITE_NS + 5000, edits[before_edit])})
    case.frame(0, AFTER_NS, data, setup.forwarded(0x02), {1: (AFTER_NS + 2000, edits[after_edit])})
    assert (not failures(tmp_path, case)) == passes


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", [5, 100])
@pytest.mark.parametrize("after, passes", [("no_route", True), ("stripped", False)])
def test_uplink_frames_to_egress_turned_uplink(tmp_path, variant, tenant, after, passes):
    """From the uplink, a copy to port 1 judged before it turns uplink is stripped and sent; after the write the frame is NO_ROUTE."""
    setup = Setup(variant, tenant)
    case = setup.case()
    case.port_config(1, WRITE_NS, uplink=True)
    inner = setup.world.inner(setup.r, setup.d)
    data = setup.world.frame(setup.r, setup.d)
    case.frame(UPLINK, BEFORE_NS, data, setup.forwarded(0x02),
               {1: (WRITE_NS + 3000, inner)})
    if after == "no_route":
        case.frame(UPLINK, AFTER_NS, data, "NO_ROUTE %d 0 00" % tenant)
    else:
        case.frame(UPLINK, AFTER_NS, data, setup.forwarded(0x02), {1: (AFTER_NS + 2000, inner)})
    assert (not failures(tmp_path, case)) == passes


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("judged_edit, passes", [("inserted", True), ("unedited", False)])
def test_egress_becomes_server(tmp_path, variant, judged_edit, passes):
    """Uplink 7 turns server: a copy judged before keeps its tag or outer header when it leaves after the write, and later copies are unedited."""
    setup = Setup(variant, 127)
    case = setup.case()
    case.port_config(UPLINK, WRITE_NS, uplink=False)
    data = setup.world.frame(setup.a, setup.r)
    edits = {"inserted": setup.copy(data, 0, False, True),
             "unedited": setup.copy(data, 0, False, False)}
    case.frame(0, BEFORE_NS, data, setup.forwarded(0x80),
               {UPLINK: (WRITE_NS + 4000, edits[judged_edit])})
    case.frame(0, AFTER_NS, data, setup.forwarded(0x80),
               {UPLINK: (AFTER_NS + 2000, edits["unedited"])})
    assert (not failures(tmp_path, case)) == passes


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("outcome, passes", [("old", True), ("new", True), ("mixed", False)])
def test_charge_and_edit_wholly_one(tmp_path, variant, outcome, passes):
    """With a burst of one server copy, a frame in the window is forwarded unedited (old) or POLICED (new), never forwarded with the uplink edit."""
    setup = Setup(variant, 64)
    case = setup.case()
    case.shaper(0, 64, 0, 84)
    case.port_config(1, WRITE_NS, uplink=True)
    data = setup.world.frame(setup.a, setup.d)
    if outcome == "old":
        case.frame(0, INSIDE_NS, data, setup.forwarded(0x02), {1: (INSIDE_NS + 2000, data)})
    elif outcome == "new":
        case.frame(0, INSIDE_NS, data, "POLICED 64 0 00")
    else:
        case.frame(0, INSIDE_NS, data, setup.forwarded(0x02),
                   {1: (INSIDE_NS + 2000, setup.copy(data, 0, False, True))})
    assert (not failures(tmp_path, case)) == passes


# ---- ingress role changes ---------------------------------------------------------
def ingress_case(setup, outcomes):
    """Port 0 turns from server to uplink at WRITE_NS; frames are untagged server frames.

    outcomes holds, per frame time, 'old' (forwarded as from a server), 'new'
    (NO_TENANT, as an uplink frame without a header) or 'mixed' (forwarded,
    but its copy edited as if it came from an uplink).
    """
    case = setup.case()
    case.port_config(0, WRITE_NS, uplink=True)
    # Long enough to pass the uplink minimum, so that the new role gives NO_TENANT
    data = setup.world.frame(setup.a, setup.d, 128)
    for time, outcome in outcomes:
        if outcome == "old":
            case.frame(0, time, data, setup.forwarded(0x02), {1: (time + 2000, data)})
        elif outcome == "new":
            case.frame(0, time, data, "NO_TENANT - - 00")
        else:
            case.frame(0, time, data, setup.forwarded(0x02),
                       {1: (time + 2000, setup.copy(data, 0, True, False))})
    return case


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("inside", ["old", "new"])
def test_frame_inside_window_either_setting(tmp_path, variant, inside):
    """A frame whose START meets the write may be judged under the old or the new role, wholly."""
    setup = Setup(variant, 100)
    outcomes = [(BEFORE_NS, "old"), (EARLY_NS, "old"), (INSIDE_NS, inside), (LATE_NS, "new"),
                (AFTER_NS, "new")]
    assert not failures(tmp_path, ingress_case(setup, outcomes))


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("outcomes", [
    [(BEFORE_NS, "new"), (INSIDE_NS, "new"), (AFTER_NS, "new")],
    [(BEFORE_NS, "old"), (INSIDE_NS, "old"), (AFTER_NS, "old")],
    [(BEFORE_NS, "old"), (INSIDE_NS, "mixed"), (AFTER_NS, "new")],
    [(BEFORE_NS, "old"), (INSIDE_NS, "new"), (INSIDE_NS + 400, "old"), (AFTER_NS, "new")],
    [(BEFORE_NS, "old"), (EARLY_NS, "new"), (AFTER_NS, "new")],
    [(BEFORE_NS, "old"), (LATE_NS, "old"), (AFTER_NS, "new")],
], ids=["new_too_early", "old_too_late", "judged_one_edited_other", "back_to_old",
        "new_0.3us_before", "old_1.1us_after"])
def test_ingress_role_rejects(tmp_path, variant, outcomes):
    """The old role far after the write, the new one far before it, a frame judged under one role and edited under the other, or a port going back to the old role fail."""
    setup = Setup(variant, 100)
    assert failures(tmp_path, ingress_case(setup, outcomes))


# ---- enable changes -------------------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", [5, 100])
@pytest.mark.parametrize("judged_copy, after, passes", [
    ("sent", "no_route", True),
    ("missing", "no_route", False),
    ("sent", "forwarded", False),
])
def test_disable_keeps_judged_copies(tmp_path, variant, tenant, judged_copy, after, passes):
    """A copy judged before port 1 is disabled is still sent after the write; a frame judged after it is NO_ROUTE."""
    setup = Setup(variant, tenant)
    case = setup.case()
    case.port_config(1, WRITE_NS, uplink=False, enable=False)
    data = setup.world.frame(setup.a, setup.d)
    copies = {1: (WRITE_NS + 4000, data)} if judged_copy == "sent" else None
    case.frame(0, BEFORE_NS, data, setup.forwarded(0x02), copies)
    if after == "no_route":
        case.frame(0, AFTER_NS, data, "NO_ROUTE %d 0 00" % tenant)
    else:
        case.frame(0, AFTER_NS, data, setup.forwarded(0x02), {1: (AFTER_NS + 2000, data)})
    assert (not failures(tmp_path, case)) == passes


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("after_mask, passes", [(0x06, True), (0x02, False)])
def test_enable_adds_port(tmp_path, variant, after_mask, passes):
    """Port 2 disabled before traffic and enabled during it joins the mask of frames judged after the write only."""
    setup = Setup(variant, 64)
    case = setup.case()
    case.setup.append(op_line("wr", 0x12, port_config_value(False, enable=False)))
    case.port_config(2, WRITE_NS, uplink=False, enable=True)
    data = setup.world.frame(setup.a, setup.e)
    case.frame(0, BEFORE_NS, data, setup.forwarded(0x02), {1: (BEFORE_NS + 2000, data)})
    copies = {1: (AFTER_NS + 2000, data)}
    if after_mask & 0x04:
        copies[2] = (AFTER_NS + 2000, data)
    case.frame(0, AFTER_NS, data, setup.forwarded(after_mask), copies)
    assert (not failures(tmp_path, case)) == passes


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("statuses, passes", [
    (("core", "core", "lost", "lost"), True),
    (("core", "lost", "lost", "lost"), True),
    (("core", "core", "core", "lost"), False),
    (("lost", "core", "lost", "lost"), False),
    (("core", "lost", "core", "lost", "lost"), False),
], ids=["received_inside", "lost_inside", "taken_after", "lost_before", "back_to_enabled"])
def test_ingress_disabled_in_traffic(tmp_path, variant, statuses, passes):
    """Port 0 disabled during traffic takes every frame before the window, none after it, and a frame inside it either way."""
    setup = Setup(variant, 100)
    case = setup.case()
    case.port_config(0, WRITE_NS, uplink=False, enable=False)
    data = setup.world.frame(setup.a, setup.d)
    times = (BEFORE_NS, INSIDE_NS, LATE_NS, AFTER_NS)
    if len(statuses) == 5:
        times = (BEFORE_NS, WRITE_NS + 300, INSIDE_NS, LATE_NS, AFTER_NS)
    for time, status in zip(times, statuses):
        if status == "core":
            case.frame(0, time, data, setup.forwarded(0x02), {1: (time + 2000, data)})
        else:
            case.frame(0, time, data, "", status="lost")
    assert (not failures(tmp_path, case)) == passes


# ---- the engine alone -------------------------------------------------------------------
def engine_frame(lane, data):
    from tiemodel.engine import Frame
    return Frame(lane.port, lane.index - 1, bytes(data))


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("change", ["egress_uplink", "egress_server", "egress_disabled",
                                    "ingress_uplink"])
def test_copies_keep_judged_setting(variant, change):
    """Copies of a frame judged before a role or enable change are edited under the setting it was judged with."""
    setup = Setup(variant, 127)
    world = setup.world
    if change == "egress_server":
        data, port, egress = world.frame(setup.a, setup.r), 0, UPLINK
    elif change == "ingress_uplink":
        data, port, egress = world.frame(setup.a, setup.d), 0, 1
    else:
        data, port, egress = world.frame(setup.a, setup.d), 0, 1
    lane = world.lane(port)
    config = lane.engine.config
    outcome = lane.send(data, 1000)
    assert outcome.reason == fmt.NONE and outcome.egress == 1 << egress
    judged = lane.engine.copies(engine_frame(lane, data), outcome)

    if change == "egress_uplink":
        config.uplink[1] = True
    elif change == "egress_server":
        config.uplink[UPLINK] = False
    elif change == "egress_disabled":
        config.enable[1] = False
    else:
        config.uplink[0] = True
    later = lane.engine.copies(engine_frame(lane, data), outcome)
    assert later == judged
    assert later == {egress: setup.copy(data, 0, False, egress == UPLINK)}


@pytest.mark.parametrize("variant", BOTH)
def test_charge_and_edit_from_one_setting(variant):
    """A frame judged with port 1 a server is charged and edited as a server copy, and the next one, after the change, as an uplink copy."""
    setup = Setup(variant, 64)
    world = setup.world
    lane = world.lane(0)
    data = world.frame(setup.a, setup.d)
    first = lane.send(data, 1000)
    first_copies = lane.engine.copies(engine_frame(lane, data), first)
    lane.engine.config.uplink[1] = True
    second = lane.send(data, 2000)
    second_copies = lane.engine.copies(engine_frame(lane, data), second)
    assert first.charged_length == len(data) + 20
    assert first_copies == {1: setup.copy(data, 0, False, False)}
    assert second.charged_length == len(data) + 20 + (8 if variant == TAG else 24)
    assert second_copies == {1: setup.copy(data, 0, False, True)}
