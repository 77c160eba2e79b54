# ===========================================================================
# test_full_length_rates.py : full-length scenario and its rate bounds
# ===========================================================================

import contextlib
import io
import os
import shutil

import pytest

from tiemodel import exchange, gen, rates, stimulus
from tiemodel import formats as fmt
from tiemodel import registers as reg
from tiemodel.host import RATE_SUM_LIMIT
from test_rates import write_results

FULL_SCALE = 100
SMALL_SCALE = 30
TRAFFIC_NS = 20e6
FASTEST_PPM = 100
ATTACK_KINDS = ("flood", "broadcast", "runt", "oversize", "stall")


# ---- the scenario at full length ------------------------------------------------
@pytest.fixture(scope="module", params=[fmt.TAG, fmt.TUNNEL], ids=["tag", "tunnel"])
def full(request):
    return stimulus.build("attack", request.param, 1, FULL_SCALE)


def honest_flows(scenario):
    return scenario.protected + scenario.over_offering


def test_every_port_carries_every_tenant(full):
    for port in range(fmt.PORTS):
        assert all((port, tenant) in full.config.shaper for tenant in range(fmt.CORE_TENANTS))
    assert len(honest_flows(full)) == fmt.PORTS * (fmt.CORE_TENANTS - 1)
    assert {flow.tenant for flow in honest_flows(full)} == \
        set(range(fmt.CORE_TENANTS)) - {stimulus.ATTACKER}


def test_tables_fit_two_ways(full):
    """No entry needs an overflow way, so the bench loads the tables by backdoor."""
    assert all(way.free() for _, way in full.host.table.overflow)
    assert all(op.b & 3 == 1 for op in full.load_ops.ops
               if op.name == "wr" and op.a == reg.TBL_CMD)


def test_converging_rates_within_limit(full):
    uplink = fmt.PORTS - 1
    into_uplink = [(port, tenant) for port, tenant in full.config.shaper if port != uplink]
    honest = sum(full.config.setting(port, tenant).rate for port, tenant in into_uplink
                 if tenant != stimulus.ATTACKER)
    every = sum(full.config.setting(port, tenant).rate for port, tenant in into_uplink)
    assert honest >= 0.95 * RATE_SUM_LIMIT
    assert every <= RATE_SUM_LIMIT


def test_quarter_over_offering_spread(full):
    over = full.over_offering
    honest = honest_flows(full)
    assert len(over) * 4 in range(len(honest) - 4, len(honest) + 5)
    for port in range(fmt.PORTS):
        tenants = [flow.tenant for flow in over if flow.port == port]
        assert len(tenants) >= 31
        assert any(tenant < 64 for tenant in tenants) and any(tenant >= 64 for tenant in tenants)
        weights = {full.config.setting(port, tenant).rate for tenant in tenants}
        assert len(weights) >= 4
    assert all(stimulus.attack_over_offering(flow.port, flow.tenant) for flow in over)
    assert not any(stimulus.attack_over_offering(flow.port, flow.tenant)
                   for flow in full.protected)


def test_traffic_length_and_frames(full):
    for port in range(fmt.PORTS):
        assert full.port_time(port) * (1 - FASTEST_PPM * 1e-6) >= TRAFFIC_NS
    counts = [len(full.frames_of(flow.port, flow.tenant)) for flow in honest_flows(full)]
    assert min(counts) >= 10


def test_attacker_on_every_port(full):
    for port in range(fmt.PORTS):
        notes = {frame.note for frame in full.frames_of(port, stimulus.ATTACKER)}
        for kind in ATTACK_KINDS:
            assert "attacker " + kind in notes, (port, kind)


# ---- bounds -------------------------------------------------------------------
def test_policed_bounds_are_exact():
    rate, burst, interval = 86, 216, 2469031
    low, high = rates.policed_bounds(rate, burst, interval)
    most = high // fmt.BYTE_UNIT
    least = -(-low // fmt.BYTE_UNIT)
    assert rates.policed_held(rate, burst, interval, most, most)
    assert not rates.policed_held(rate, burst, interval, most + 1, most)
    assert not rates.policed_held(rate, burst, interval, most, most + 1)
    assert rates.policed_held(rate, burst, interval, least, least)
    assert not rates.policed_held(rate, burst, interval, least - 1, least)
    assert not rates.policed_held(rate, burst, interval, least, float("nan"))


def test_honest_and_attacker_bounds():
    rate, frames, interval = 28, 11, 2_400_000
    span = rates.window(interval, frames)
    enough = -(-int(rate * span) // fmt.BYTE_UNIT)
    assert rates.honest_held(rate, enough, enough, span)
    assert not rates.honest_held(rate, enough - 1, enough, span)
    assert not rates.honest_held(rate, enough, enough - 1, span)
    assert rates.window(interval, 1) is None
    most = (256 * interval) // fmt.BYTE_UNIT + 400
    assert rates.attacker_held(256, 400, interval, most)
    assert not rates.attacker_held(256, 400, interval, most + 1)


# ---- doctored runs ------------------------------------------------------------
@pytest.fixture(scope="module")
def small_run(tmp_path_factory):
    directory = tmp_path_factory.mktemp("attack_small")
    case = str(directory / "case")
    with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
        assert gen.main(["attack", "--variant", "tag", "--scale", str(SMALL_SCALE),
                         "--readback", "all", "--out", case]) == 0
    results = str(directory / "results")
    os.makedirs(results)
    write_results(case, results)
    scenario = stimulus.build("attack", fmt.TAG, 1, SMALL_SCALE)
    return case, results, scenario


def run_rates(case, results):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = rates.main([case, "--results", results])
    return status, output.getvalue().splitlines()


def measured(small_run):
    case, results, scenario = small_run
    return rates.measure(exchange.read_case(case), exchange.read_results(results), scenario)


def copy_run(small_run, tmp_path):
    case, results, _ = small_run
    shutil.copytree(results, tmp_path / "results")
    return case, str(tmp_path / "results")


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


def set_record(results, port, index, reason, egress):
    """Rewrites the verdict of one frame in the port's receive records."""
    path = os.path.join(results, exchange.rx_file(port))
    lines = read_lines(path)
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["F", str(index)]:
            fields[5] = str(reason)
            fields[8] = "%x" % egress
            lines[number] = " ".join(fields) + "\n"
            break
    else:
        pytest.fail("no record of frame %d on port %d" % (index, port))
    write_lines(path, lines)


def copy_data(scenario, frame, port, tenant, egress):
    config = scenario.config
    return fmt.edit_copy(fmt.TAG, frame.data, config.uplink[port], config.uplink[egress],
                         tenant, port, config.local_mac, config.peer_mac)


def add_copy(results, egress, data):
    path = os.path.join(results, exchange.tx_file(egress))
    lines = read_lines(path)
    last = float(lines[-1].split()[1]) if lines else 0.0
    lines.append("F %.1f %d %s\n" % (last + 1000.0, len(data),
                                     " ".join("%02x" % byte for byte in data)))
    write_lines(path, lines)


def remove_copy(results, egress, data):
    path = os.path.join(results, exchange.tx_file(egress))
    text = " ".join("%02x" % byte for byte in data)
    lines = read_lines(path)
    for number, line in enumerate(lines):
        if line.rstrip().endswith(text):
            del lines[number]
            break
    else:
        pytest.fail("no copy to remove on port %d" % egress)
    write_lines(path, lines)


def verdicts(results, port):
    return {entry.index: entry for entry in exchange.read_results(results).rx[port]
            if isinstance(entry, exchange.RxRecord)}


def test_model_behaviour_within_bounds(small_run):
    rows = measured(small_run)
    over = [row for row in rows if row.role == rates.OVER]
    assert len(over) == len(small_run[2].over_offering)
    assert all(row.held for row in rows)
    assert all(row.offered > 1.4 * row.committed for row in over)


def test_one_frame_above_burst_fails(small_run, tmp_path):
    """The policed tenant nearest its bound gets one policed frame through."""
    _, _, scenario = small_run
    row = max((row for row in measured(small_run) if row.role == rates.OVER),
              key=lambda row: row.delivered / row.bound)
    case, results = copy_run(small_run, tmp_path)
    records = verdicts(results, row.port)
    frame = next(frame for frame in scenario.frames_of(row.port, row.tenant)
                 if records[frame.index].reason == fmt.POLICED)
    egress = fmt.PORTS - 1
    set_record(results, row.port, frame.index, fmt.NONE, 1 << egress)
    add_copy(results, egress, copy_data(scenario, frame, row.port, row.tenant, egress))
    status, output = run_rates(case, results)
    assert status == 1
    assert output[-1].endswith(" 1 short")
    failed = [line for line in output if line.startswith("SHORT ")]
    assert len(failed) == 1 and "OUTSIDE rate and burst" in failed[0]
    assert failed[0].split()[1:3] == [str(row.port), str(row.tenant)]


def test_unpoliced_tenant_fails(small_run, tmp_path):
    """A tenant over its rate whose every frame is forwarded and delivered."""
    _, _, scenario = small_run
    flow = scenario.over_offering[0]
    case, results = copy_run(small_run, tmp_path)
    records = verdicts(results, flow.port)
    egress = flow.egress.bit_length() - 1
    for frame in scenario.frames_of(flow.port, flow.tenant):
        if records[frame.index].reason == fmt.POLICED:
            set_record(results, flow.port, frame.index, fmt.NONE, flow.egress)
            add_copy(results, egress, copy_data(scenario, frame, flow.port, flow.tenant,
                                                egress))
    status, output = run_rates(case, results)
    assert status == 1
    assert any(line.startswith("SHORT ") and "OUTSIDE" in line for line in output)


def test_honest_tenant_policed_once_fails(small_run, tmp_path):
    """An honest tenant with one frame policed is delivered less than committed."""
    _, _, scenario = small_run
    flow = max(scenario.protected,
               key=lambda flow: len(scenario.frames_of(flow.port, flow.tenant)))
    frame = scenario.frames_of(flow.port, flow.tenant)[-1]
    case, results = copy_run(small_run, tmp_path)
    egress = flow.egress.bit_length() - 1
    set_record(results, flow.port, frame.index, fmt.POLICED, 0)
    remove_copy(results, egress, copy_data(scenario, frame, flow.port, flow.tenant, egress))
    status, output = run_rates(case, results)
    assert status == 1
    failed = [line for line in output if line.startswith("SHORT ")]
    assert len(failed) == 1 and failed[0].rstrip().endswith("SHORT")
    assert failed[0].split()[1:4] == [str(flow.port), str(flow.tenant), "honest"]


def test_policed_tenant_below_rate_fails(small_run, tmp_path):
    """A tenant over its rate that loses two forwarded frames at the policer."""
    _, _, scenario = small_run
    row = min((row for row in measured(small_run) if row.role == rates.OVER),
              key=lambda row: row.delivered / row.committed)
    case, results = copy_run(small_run, tmp_path)
    records = verdicts(results, row.port)
    egress = fmt.PORTS - 1 if row.port != fmt.PORTS - 1 else None
    passed = [frame for frame in scenario.frames_of(row.port, row.tenant)
              if records[frame.index].reason == fmt.NONE]
    for frame in passed[-2:]:
        mask = records[frame.index].egress
        target = egress if egress is not None else mask.bit_length() - 1
        set_record(results, row.port, frame.index, fmt.POLICED, 0)
        remove_copy(results, target, copy_data(scenario, frame, row.port, row.tenant,
                                               target))
    status, output = run_rates(case, results)
    assert status == 1
    assert any(line.startswith("SHORT ") and "OUTSIDE" in line for line in output)
