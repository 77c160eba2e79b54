# ===========================================================================
# test_check.py : checker exit codes and commit windows
# ===========================================================================

import os
import subprocess
import sys
import zlib

import pytest

import tiemodel

from builders import ethernet, split, way_value

MODEL_PATH = os.path.dirname(os.path.dirname(os.path.abspath(tiemodel.__file__)))
STATION_A = 0x0200_0001_0001
STATION_B = 0x0200_0001_0101
COUNTER_LABEL = 0x1001_0000

# MAC counter labels: kind 4, port in 26:24, counter in 11:4
MAC_READS = [(0x4000_0000, 1), (0x4000_0010, 64), (0x4000_0020, 0), (0x4100_0040, 1),
             (0x4100_0050, 64), (0x4100_0060, 0)]


def op_line(name, a=0, b=0, c=0):
    return "%-4s %08x %08x %08x" % (name, a, b, c)


def table_ops(entries):
    """Bucket writes of tenant 1 for (key, port mask, generation mask) entries."""
    buckets = {}
    for key, mask, gen_mask in entries:
        index, stored = split(key)
        buckets.setdefault(index, []).append(way_value(gen_mask, 1, stored, mask))
    lines = [op_line("poll", 0x03, 0x2000, 0x2000)]
    for index, ways in sorted(buckets.items()):
        value = ways[0] | ((ways[1] if len(ways) > 1 else 0) << 54)
        lines += [op_line("wr", 0x20, index),
                  op_line("wr", 0x21, value & 0xFFFFFFFF),
                  op_line("wr", 0x22, (value >> 32) & 0xFFFFFFFF),
                  op_line("wr", 0x23, (value >> 64) & 0xFFFFFFFF),
                  op_line("wr", 0x24, (value >> 96) & 0xFFF),
                  op_line("wr", 0x25, 1 | (1 << 8)),
                  op_line("poll", 0x26, 1, 0)]
    return lines


def shaper_ops(guard=None):
    lines = []
    settings = ((0, 30000), (1, 3000)) + (((2, guard),) if guard is not None else ())
    for register, value in settings:
        lines += [op_line("wr", 0x40, (1 << 16) | register),
                  op_line("wr", 0x41, value),
                  op_line("wr", 0x42, 1),
                  op_line("poll", 0x43, 1, 0)]
    return lines + [op_line("go")]


def write(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def hexed(data):
    return " ".join("%02x" % byte for byte in data)


def write_case(directory, entries, frames, timed_ops=(), readback=(), strict_ports=0,
               guard=None):
    """Port 0 frames of tenant 1 with their records, as a testbench would leave them.

    frames holds (SFD time in ns, bytes, descriptor fields, egress port of the copy).
    timed_ops holds (operation line, start ns, end ns) after go.
    readback holds (operation line, value).
    """
    write(directory, "config.txt", ["scenario single", "variant 0", "seed 1", "scale 1",
                                    "strict_ports %d" % strict_ports])
    write(directory, "table_load.txt", table_ops(entries))
    setup = shaper_ops(guard)
    write(directory, "host_ops.txt", setup + [line for line, _, _ in timed_ops])
    write(directory, "readback.txt", [line for line, _ in readback])
    write(directory, "port0.txt", ["%d 12 0 0 0 %d %s" % (number, len(data), hexed(data))
                                   for number, (_, data, _, _) in enumerate(frames)])
    for port in range(1, 8):
        write(directory, "port%d.txt" % port, [])

    rx = ["F %d core %d %d %s" % (number, time, (time // 8) & 0xFFFF, fields)
          for number, (time, _, fields, _) in enumerate(frames)]
    write(directory, "rx0.txt", rx)
    for port in range(1, 8):
        write(directory, "rx%d.txt" % port, [])
    tx = {port: [] for port in range(8)}
    for time, data, _, egress in frames:
        if egress is not None:
            tx[egress].append("F %d %d %s" % (time + 2000, len(data), hexed(data)))
    for port in range(8):
        write(directory, "tx%d.txt" % port, tx[port])

    log = ["ops %d %d %d 0" % (number, 10 * number - 1000, 10 * number - 995)
           for number in range(len(setup))]
    log += ["ops %d %d %d 0" % (len(setup) + number, start, end)
            for number, (_, start, end) in enumerate(timed_ops)]
    log += ["readback %d %d %d %x" % (number, 900000 + 100 * number, 900050 + 100 * number,
                                      value) for number, (_, value) in enumerate(readback)]
    write(directory, "host_log.txt", log)
    write(directory, "discards.txt", [])


def make_case(directory):
    """One 64-byte frame from A on port 0 to B on port 1, forwarded unchanged."""
    frame = ethernet(STATION_B, STATION_A, 0x0800, bytes(46))
    readback = [(op_line("log", 0x44, COUNTER_LABEL), 1),
                (op_line("log", 0x45, COUNTER_LABEL | 1), 0)]
    readback += [(op_line("log", 0x53, label), value) for label, value in MAC_READS]
    write_case(directory, [(STATION_A, 0x01, 3), (STATION_B, 0x02, 3)],
               [(1000, frame, "NONE 1 0 02", 1)], readback=readback)
    return frame


def run_check(directory):
    environment = dict(os.environ, PYTHONPATH=MODEL_PATH)
    result = subprocess.run([sys.executable, "-m", "tiemodel.check", str(directory)],
                            capture_output=True, text=True, env=environment, timeout=60)
    return result.returncode, result.stdout


def replace_line(directory, name, old, new):
    path = os.path.join(directory, name)
    with open(path) as handle:
        text = handle.read()
    assert old in text
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


@pytest.fixture
def case(tmp_path):
    make_case(tmp_path)
    return tmp_path


def test_correct_run_passes(case):
    """A run that matches the model ends with N passed, 0 failed and exit code 0."""
    code, output = run_check(case)
    assert code == 0, output
    assert output.strip().splitlines()[-1].endswith(" passed, 0 failed")


@pytest.mark.parametrize("name", ["rx3.txt", "tx1.txt", "host_log.txt", "discards.txt",
                                  "port5.txt", "config.txt", "readback.txt"])
def test_missing_file(case, name):
    """A missing file is exit code 2."""
    os.remove(os.path.join(case, name))
    code, output = run_check(case)
    assert code == 2, output
    assert "missing file" in output


@pytest.mark.parametrize("name, old, new", [
    ("rx0.txt", "F 0 core 1000", "F zero core 1000"),
    ("rx0.txt", "F 0 core", "F 0 kernel"),
    ("tx1.txt", "F 3000 64", "F 3000 65"),
    ("host_log.txt", "readback 0", "readback x"),
    ("port0.txt", "0 12 0 0 0 64", "0 12 9 0 0 64"),
    ("host_ops.txt", "wr   00000042", "write 00000042"),
    ("discards.txt", "", "0 1"),
])
def test_unparsable_line(case, name, old, new):
    """A line that cannot be read is exit code 2."""
    replace_line(case, name, old, new)
    code, output = run_check(case)
    assert code == 2, output


def test_changed_output_byte(case):
    """A changed byte in an output frame is a mismatch, exit code 1."""
    path = os.path.join(case, "tx1.txt")
    with open(path) as handle:
        fields = handle.read().split()
    fields[3 + 30] = "%02x" % (int(fields[3 + 30], 16) ^ 0x10)
    with open(path, "w") as handle:
        handle.write(" ".join(fields) + "\n")
    code, output = run_check(case)
    assert code == 1, output
    assert output.strip().splitlines()[-1].endswith("failed")
    assert " 0 failed" not in output.strip().splitlines()[-1]


@pytest.mark.parametrize("name, old, new", [
    ("rx0.txt", "NONE 1 0 02", "POLICED 1 0 -"),
    ("rx0.txt", "NONE 1 0 02", "NONE 2 0 02"),
    ("rx0.txt", "NONE 1 0 02", "NONE 1 0 06"),
    ("host_log.txt", "readback 0 900000 900050 1", "readback 0 900000 900050 2"),
    ("host_log.txt", "readback 3 900300 900350 40", "readback 3 900300 900350 44"),
    ("host_log.txt", "readback 5 900500 900550 1", "readback 5 900500 900550 0"),
])
def test_changed_record(case, name, old, new):
    """A reason, tenant, egress mask, tenant counter or MAC counter that differs from the model is exit code 1."""
    replace_line(case, name, old, new)
    code, output = run_check(case)
    assert code == 1, output


def test_missing_copy(case):
    """A forwarded copy that never leaves its egress port is a mismatch."""
    with open(os.path.join(case, "tx1.txt"), "w"):
        pass
    code, output = run_check(case)
    assert code == 1, output


# ---- commit window --------------------------------------------------------------
STATION_D = 0x0200_0001_0201
OLD = ("NO_ROUTE 1 0 00", None)
NEW = ("NONE 1 1 04", 2)
COMMIT_OPS = [(op_line("wr", 0x28, 1), 100000, 101300),
              (op_line("poll", 0x29, 1, 0), 101300, 102000)]


def commit_case(directory, outcomes):
    """Frames from A to D, which only the generation made active at 100 us holds."""
    frame = ethernet(STATION_D, STATION_A, 0x0800, bytes(46))
    times = [50000, 80000, 95000, 99000, 150000]
    frames = [(time, frame, fields, egress) for time, (fields, egress) in zip(times, outcomes)]
    write_case(directory, [(STATION_A, 0x01, 3), (STATION_B, 0x02, 3), (STATION_D, 0x04, 2)],
               frames, COMMIT_OPS)


def test_commit_window_accepts_either_version(tmp_path):
    """A frame within 30 us before and 2 us after a commit may see either version, in order."""
    commit_case(tmp_path, [OLD, OLD, NEW, NEW, NEW])
    code, output = run_check(tmp_path)
    assert code == 0, output


@pytest.mark.parametrize("outcomes", [
    [NEW, OLD, NEW, NEW, NEW],
    [OLD, OLD, NEW, NEW, OLD],
    [OLD, OLD, NEW, OLD, NEW],
])
def test_commit_window_rejects(tmp_path, outcomes):
    """A version outside the commit window, or a port going back to the old version, is a mismatch."""
    commit_case(tmp_path, outcomes)
    code, output = run_check(tmp_path)
    assert code == 1, output


# ---- timing-dependent reasons ------------------------------------------------------
@pytest.mark.parametrize("fields, strict, model_fcs, code", [
    ("LOOKUP_LATE - - 00", 0, False, 0),
    ("BUFFER_FULL - - 00", 0, False, 0),
    ("LOOKUP_LATE - - 00", 1, False, 1),
    ("BUFFER_FULL - - 00", 1, False, 1),
    ("LOOKUP_LATE - - 00", 0, True, 1),
    ("BUFFER_FULL - - 00", 0, True, 1),
])
def test_timing_reasons(tmp_path, fields, strict, model_fcs, code):
    """LOOKUP_LATE and BUFFER_FULL are accepted in place of a forward, but not on a strict port or in place of FCS."""
    frame = ethernet(STATION_B, STATION_A, 0x0800, bytes(46))
    if model_fcs:
        frame = frame[:-1] + bytes([frame[-1] ^ 1])
    write_case(tmp_path, [(STATION_A, 0x01, 3), (STATION_B, 0x02, 3)],
               [(1000, frame, fields, None)], strict_ports=strict)
    assert run_check(tmp_path)[0] == code


# ---- receive reset -----------------------------------------------------------------
@pytest.mark.parametrize("marker, code", [(True, 0), (False, 1)])
def test_lost_frame_needs_reset(tmp_path, marker, code):
    """A frame the MAC never saw is accepted only after a reset marker of its port."""
    frame = ethernet(STATION_B, STATION_A, 0x0800, bytes(46))
    frames = [(1000, frame, "NONE 1 0 02", 1), (3000, frame, "", None),
              (9000, frame, "NONE 1 0 02", 1)]
    write_case(tmp_path, [(STATION_A, 0x01, 3), (STATION_B, 0x02, 3)], frames)
    lines = ["F 0 core 1000 125 NONE 1 0 02"]
    if marker:
        lines.append("M 2000 rx_reset")
    lines += ["F 1 lost 3000 - - - - -", "F 2 core 9000 900 NONE 1 0 02"]
    write(tmp_path, "rx0.txt", lines)
    assert run_check(tmp_path)[0] == code


# ---- cut-off clear beside a violation -------------------------------------------
# Tenant 1 on port 0 has a guard threshold of two. Two runts cut it off, the
# host clears the cut-off at 4.0 us, and two more runts follow at 4.0 and 6.0
# us. The clear may take effect before or after the runt at 4.0 us is
# decided, and only the frame at 8.0 us shows which.
CLEAR_OPS = [(op_line("wr", 0x40, 0x3001_0000), 3700, 3800),
             (op_line("wr", 0x41, 1), 3800, 3900),
             (op_line("wr", 0x42, 1), 3900, 4000),
             (op_line("poll", 0x43, 1, 0), 4000, 4100)]


def clear_case(directory, last_fields, last_egress):
    runt = ethernet(STATION_B, STATION_A, 0x0800, bytes(46))[:36]
    runt = runt + zlib.crc32(runt).to_bytes(4, "little")
    frames = [(1000, runt, "RUNT 1 0 00", None),
              (2000, runt, "RUNT 1 0 00", None),
              (3000, ethernet(STATION_B, STATION_A, 0x0800, bytes(46)), "CUTOFF 1 0 00", None),
              (4000, runt, "RUNT 1 0 00", None),
              (6000, runt, "RUNT 1 0 00", None),
              (8000, ethernet(STATION_B, STATION_A, 0x0800, bytes(47)), last_fields,
               last_egress)]
    write_case(directory, [(STATION_A, 0x01, 3), (STATION_B, 0x02, 3)], frames,
               timed_ops=CLEAR_OPS, guard=2 | (12 << 16))


@pytest.mark.parametrize("fields, egress", [("CUTOFF 1 0 00", None), ("NONE 1 0 02", 1)])
def test_clear_on_either_side_of_a_violation(tmp_path, fields, egress):
    """A clear taken before the runt's decision cuts the tenant off again at the next runt, one taken after does not, and both orders pass."""
    clear_case(tmp_path, fields, egress)
    code, output = run_check(tmp_path)
    assert code == 0, output


def test_clear_with_no_consistent_order(tmp_path):
    """A forwarded frame while the tenant must still be cut off fails in either order."""
    clear_case(tmp_path, "NONE 1 0 02", 1)
    replace_line(tmp_path, "rx0.txt", "F 2 core 3000 375 CUTOFF 1 0 00",
                 "F 2 core 3000 375 NONE 1 0 02")
    code, output = run_check(tmp_path)
    assert code == 1, output

