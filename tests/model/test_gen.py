# ===========================================================================
# test_gen.py : stimulus files written by the generator
# ===========================================================================

import contextlib
import io
import os
import zlib

import pytest

from tiemodel import gen, stimulus
from tiemodel.registers import parse_op
from tiemodel.stimulus import StimulusFrame, schedule

from builders import RegisterOracle

VARIANTS = {"tag": 0, "tunnel": 1}


def generate(directory, variant, seed=1):
    with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
        assert gen.main(["smoke", "--variant", variant, "--seed", str(seed),
                         "--out", str(directory)]) == 0


def read_ops(path):
    with open(path) as handle:
        return [op for op in (parse_op(line) for line in handle) if op is not None]


@pytest.fixture(scope="module", params=sorted(VARIANTS))
def smoke(request, tmp_path_factory):
    directory = tmp_path_factory.mktemp("smoke_" + request.param)
    generate(directory, request.param)
    return request.param, directory


def test_image_matches_table_load(smoke):
    """The SRAM image holds exactly the buckets that table_load.txt writes, at 3b, 3b+1 and 3b+2."""
    _, directory = smoke
    oracle = RegisterOracle()
    for op in read_ops(os.path.join(directory, "table_load.txt")):
        oracle.apply(op)
    expected = {}
    for index, value in oracle.buckets.items():
        for offset in range(3):
            word = (value >> (36 * offset)) & ((1 << 36) - 1)
            if word:
                expected[3 * index + offset] = word
    image = {}
    with open(os.path.join(directory, "sram_image.hex")) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            address, word = line.split()
            assert address.startswith("@")
            image[int(address[1:], 16)] = int(word, 16)
    assert oracle.writes > 0
    assert image == expected
    assert max(image) < 393216


def test_frames_well_formed(smoke):
    """Every stimulus line gives its index in order, its length and that many bytes, with a good FCS unless injected."""
    _, directory = smoke
    total = 0
    for port in range(8):
        with open(os.path.join(directory, "port%d.txt" % port)) as handle:
            for number, line in enumerate(line for line in handle if line.strip()):
                fields = line.split()
                index, gap, injection, _, _, length = (int(field) for field in fields[:6])
                data = bytes(int(byte, 16) for byte in fields[6:])
                assert index == number and len(data) == length and gap >= 12
                good = zlib.crc32(data[:-4]) == int.from_bytes(data[-4:], "little")
                assert good == (injection != 1), (port, index)
                total += 1
    assert total > 0


def test_config_names_variant(smoke):
    """config.txt gives the scenario, variant, seed and strict port mask."""
    variant, directory = smoke
    settings = {}
    with open(os.path.join(directory, "config.txt")) as handle:
        for line in handle:
            if not line.startswith("#"):
                name, value = line.split()
                settings[name] = value
    assert settings["scenario"] == "smoke"
    assert int(settings["variant"]) == VARIANTS[variant]
    assert "strict_ports" in settings and "seed" in settings


def test_same_seed_same_files(smoke, tmp_path):
    """One seed always gives the same files."""
    variant, directory = smoke
    generate(tmp_path, variant)
    for name in sorted(os.listdir(directory)):
        with open(os.path.join(directory, name)) as first, \
                open(os.path.join(tmp_path, name)) as second:
            assert first.read() == second.read(), name


def test_nominal_stamps():
    """A START stamp follows the gap, seven preamble bytes and the SFD, and wraps at 65,536."""
    frames = [StimulusFrame(0, 100, bytes(64)), StimulusFrame(1, 12, bytes(1000)),
              StimulusFrame(2, 12, bytes(64))]
    timed = schedule(frames)
    assert [item.stamp for item in timed] == [107, 107 + 64 + 20, 107 + 64 + 20 + 1020]
    assert timed[0].time_ns == 107 * 8.0
    long_run = [StimulusFrame(number, 12, bytes(1500)) for number in range(50)]
    stamps = [item.stamp for item in schedule(long_run)]
    assert stamps[-1] == (19 + 49 * 1520) % 65536


# ---- scenarios --------------------------------------------------------------------
@pytest.fixture(scope="module")
def scenarios():
    return {(name, variant): stimulus.build(name, variant)
            for name in sorted(stimulus.SCENARIOS) for variant in (0, 1)}


def test_strict_ports(scenarios):
    """smallest, largest, r1_broadcast, r3_bursts, r6_ip_options, r18_smallest_burst, disabled_port, tenant_range, role_change and enable_change are strict on every port, r8_runt_flood on ports 2 to 7, r15_multicast_flood on port 0, rebase on ports 0 and 2."""
    strict = {"smallest": 0xFF, "largest": 0xFF, "r1_broadcast": 0xFF, "r3_bursts": 0xFF,
              "r6_ip_options": 0xFF, "r8_runt_flood": 0xFC, "r15_multicast_flood": 0x01,
              "r18_smallest_burst": 0xFF, "disabled_port": 0xFF, "tenant_range": 0xFF,
              "rebase": 0x05, "role_change": 0xFF, "enable_change": 0xFF}
    for (name, variant), scenario in scenarios.items():
        assert scenario.strict_ports == strict.get(name, 0), (name, variant)


def test_committed_rates_fit_every_egress(scenarios):
    """In every scenario the committed rates that can reach an egress port sum to at most 65,522."""
    for (name, variant), scenario in scenarios.items():
        oracle = RegisterOracle()
        for op in scenario.load_ops.ops:
            oracle.apply(op)
        reach = {}
        for tenant in {tenant for _, tenant in scenario.config.shaper}:
            mask = 0
            for key, port_mask in oracle.visible(tenant).items():
                if variant == 0 or (key >> 50) & 1:
                    mask |= port_mask
            reach[tenant] = mask
        uplink = scenario.config.uplink
        for egress in range(8):
            total = sum(setting.rate for (port, tenant), setting in scenario.config.shaper.items()
                        if port != egress and not (uplink[port] and uplink[egress])
                        and (reach[tenant] >> egress) & 1)
            assert total <= 65522, (name, variant, egress, total)


def test_pauses_avoid_the_uncertain_range(scenarios):
    """A pause is at most 50 or at least 120 byte times, and a lost clock is followed by 3,500 idle byte times."""
    for (name, variant), scenario in scenarios.items():
        for port in range(8):
            frames = scenario.ports[port]
            for number, frame in enumerate(frames):
                if frame.injection != 3:
                    continue
                assert frame.duration <= 50 or frame.duration >= 120, (name, port, number)
                if frame.duration >= 120 and number + 1 < len(frames):
                    assert frames[number + 1].gap >= 3500, (name, port, number)


def test_r6_options_and_vlan(scenarios):
    """r6_ip_options sends VLAN-tagged IPv4 with 40 bytes of options (IHL 15) on every port."""
    for variant in (0, 1):
        scenario = scenarios["r6_ip_options", variant]
        for port in range(8):
            assert scenario.ports[port]
            for frame in scenario.ports[port]:
                data = frame.data
                if port != 7:
                    inner = data
                elif variant == 0:
                    assert data[12:14] == bytes([0x88, 0xB5])
                    inner = data[:12] + data[20:]
                else:
                    assert data[12:14] == bytes([0x88, 0xB6])
                    inner = data[24:]
                assert inner[12:14] == bytes([0x81, 0x00])
                assert inner[16:18] == bytes([0x08, 0x00])
                assert inner[18] == 0x4F


def test_r8_runts(scenarios):
    """r8_runt_flood sends 16-byte runts back to back on ports 0 and 1."""
    for variant in (0, 1):
        scenario = scenarios["r8_runt_flood", variant]
        for port in (0, 1):
            runts = [frame for frame in scenario.ports[port] if len(frame.data) == 16]
            assert len(runts) >= 100
            assert all(frame.gap == 12 for frame in runts)


def test_r3_rates(scenarios):
    """r3_bursts commits 0.6 of line rate to one tenant on port 0 and 0.066 to one tenant for each one-frame burst on ports 1 to 6, with tenants from both halves."""
    for variant in (0, 1):
        scenario = scenarios["r3_bursts", variant]
        by_port = {}
        for (port, tenant), setting in scenario.config.shaper.items():
            by_port.setdefault(port, []).append((tenant, setting.rate))
        assert sorted(by_port) == list(range(7))
        assert all(len(pairs) == 1 for pairs in by_port.values())
        assert by_port[0][0][1] == int(0.6 * 65536)
        for port in range(1, 7):
            assert by_port[port][0][1] == int(0.066 * 65536)
            largest = [frame for frame in scenario.ports[port] if len(frame.data) == 1522]
            assert len(largest) == 1
        tenants = [pairs[0][0] for pairs in by_port.values()]
        assert min(tenants) < 64 <= max(tenants)
