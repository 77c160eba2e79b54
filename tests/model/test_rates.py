# ===========================================================================
# test_rates.py : committed-rate table of the attack scenario
# ===========================================================================

import contextlib
import io
import os
import shutil

import pytest

from tiemodel import exchange, gen, rates, stimulus
from tiemodel import formats as fmt
from tiemodel import registers as reg
from tiemodel.judge import Judge

# At scale 50 every honest tenant sends enough frames that the delays the
# attacker's longest frames cause stay inside the margin of its offered rate.
SCALE = 50


def write_results(case_directory, out):
    """Results of a design that behaves exactly as the model predicts."""
    case = exchange.read_case(case_directory)
    judge = Judge(case)
    judge.run()
    timed = [stimulus.schedule(case.frames[port]) for port in range(fmt.PORTS)]
    transmitted = [[] for _ in range(fmt.PORTS)]
    for port in range(fmt.PORTS):
        lines = []
        for result in judge.frame_results[port]:
            outcome = result.outcome
            item = timed[port][result.index]
            lines.append("F %d core %.1f %d %d %d %d %x" % (
                result.index, item.time_ns, item.stamp & 0xFFFF, outcome.reason,
                outcome.tenant or 0, outcome.gen or 0, outcome.egress))
            for egress, data in sorted(judge.engine.copies(result.frame, outcome).items()):
                transmitted[egress].append((item.end_ns, data))
        with open(os.path.join(out, exchange.rx_file(port)), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for egress in range(fmt.PORTS):
        with open(os.path.join(out, exchange.tx_file(egress)), "w") as handle:
            for time_ns, data in sorted(transmitted[egress]):
                handle.write("F %.1f %d %s\n" % (time_ns, len(data),
                                                 " ".join("%02x" % byte for byte in data)))

    with open(os.path.join(out, exchange.HOST_LOG_FILE), "w") as handle:
        for number, op in enumerate(case.ops["readback"]):
            if op.name != "log":
                continue
            kind, port, tenant, index, high = reg.split_label(op.b)
            value = 0
            if kind == reg.LABEL_TENANT_COUNTER:
                value = judge.engine.ports[port].tenant_counters[tenant][index]
                value = value >> 32 if high else value & 0xFFFFFFFF
            handle.write("readback %d 0 0 %x\n" % (number, value))
    open(os.path.join(out, exchange.DISCARDS_FILE), "w").close()


@pytest.fixture(scope="module")
def attack_run(tmp_path_factory):
    directory = tmp_path_factory.mktemp("attack_tag")
    case = str(directory / "case")
    with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
        assert gen.main(["attack", "--variant", "tag", "--scale", str(SCALE),
                         "--readback", "all", "--out", case]) == 0
    results = str(directory / "results")
    os.makedirs(results)
    write_results(case, results)
    return case, results


def run_rates(case, results):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = rates.main([case, "--results", results])
    return status, output.getvalue().splitlines()


def copy_run(attack_run, tmp_path):
    case, results = attack_run
    shutil.copytree(case, tmp_path / "case")
    shutil.copytree(results, tmp_path / "results")
    return str(tmp_path / "case"), str(tmp_path / "results")


def test_rates_and_limit():
    """Honest rates into uplink port 7 sum to at least 95% of the limit, within it."""
    scenario = stimulus.build("attack", fmt.TAG, 1, 1)
    servers = [port for port in range(fmt.PORTS) if not scenario.config.uplink[port]]
    honest = sum(setting.rate for (port, tenant), setting in scenario.config.shaper.items()
                 if port in servers and tenant != stimulus.ATTACKER)
    every = sum(setting.rate for (port, _), setting in scenario.config.shaper.items()
                if port in servers)
    assert honest >= 0.95 * 65522
    assert every <= 65522
    assert len(scenario.protected) + len(scenario.over_offering) == 8 * (fmt.CORE_TENANTS - 1)


def test_model_behaviour_holds_every_rate(attack_run):
    """A run that matches the model holds every honest tenant's committed rate."""
    status, lines = run_rates(*attack_run)
    assert status == 0, lines[-5:]
    assert lines[-1] == "%d held, 0 short" % (8 * fmt.CORE_TENANTS)


def test_lost_copy_falls_short(attack_run, tmp_path):
    """One honest copy missing at the egress pins makes its tenant short."""
    case, results = copy_run(attack_run, tmp_path)
    path = os.path.join(results, exchange.tx_file(7))
    with open(path) as handle:
        lines = handle.readlines()
    with open(path, "w") as handle:
        handle.writelines(lines[1:])
    status, output = run_rates(case, results)
    assert status == 1
    assert output[-1].endswith(" 1 short")
    assert any(line.startswith("SHORT ") for line in output)


def test_committed_rate_too_high_falls_short(attack_run, tmp_path):
    """A committed rate above what the tenant sends is reported short."""
    case, results = copy_run(attack_run, tmp_path)
    address = reg.core_address(reg.UNIT_SHAPER, 0, 1, reg.SHAPER_RATE)
    path = os.path.join(case, exchange.OPS_FILE)
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        op = reg.parse_op(line)
        if op is not None and op.name == "wr" and op.a == reg.CORE_ADDR and op.b == address:
            data = reg.parse_op(lines[number + 1])
            lines[number + 1] = "wr   %08x %08x %08x\n" % (data.a, data.b * 2, data.c)
            break
    else:
        pytest.fail("no rate write for tenant 1 on port 0")
    with open(path, "w") as handle:
        handle.writelines(lines)
    status, output = run_rates(case, results)
    assert status == 1
    assert any(line.startswith("SHORT 0    1 ") for line in output)
