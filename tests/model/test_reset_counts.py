# ===========================================================================
# test_reset_counts.py : MAC counters of frames cut by a core reset
# ===========================================================================

import pytest

from tiemodel import formats as fmt
from tiemodel.exchange import Marker, TxRecord
from tiemodel.judge import Judge, Report

LENGTH = 64


def judge_with(cut, frames=10, drops=2):
    judge = Judge.__new__(Judge)
    judge.report = Report()
    judge.mac_expected = [{"frames": frames, "bytes": frames * LENGTH, "errors": 0,
                           "drops": drops, "lost": 0, "cut": cut}]
    return judge


def receive(frames, drops, length=LENGTH):
    return {fmt.RX_FRAMES: frames, fmt.RX_BYTES: length, fmt.RX_FIFO_DROPS: drops}


# ---- receive side -------------------------------------------------------------
@pytest.mark.parametrize("frames, length, drops, passes", [
    (10, 10 * LENGTH, 3, True),         # specified, in RX_FIFO_DROPS only
    (11, 11 * LENGTH, 3, True),         # in both, known issue 13
    (10, 10 * LENGTH, 2, True),         # in neither, known issue 13
    (11, 11 * LENGTH, 2, False),        # whole, but its end came after the reset
    (11, 10 * LENGTH, 3, False),        # RX_BYTES without the frame
])
def test_cut_frame(frames, length, drops, passes):
    judge = judge_with([(LENGTH, False)])
    judge.check_receive_counters(0, receive(frames, drops, length))
    assert (not judge.report.failures) == passes


def test_frame_at_the_edge_may_be_whole():
    judge = judge_with([(LENGTH, True)])
    judge.check_receive_counters(0, receive(11, 2, 11 * LENGTH))
    assert not judge.report.failures


def test_frame_counters_alone():
    judge = judge_with([(LENGTH, False)])
    judge.check_receive_counters(0, {fmt.RX_FRAMES: 12})
    assert judge.report.failures
    judge = judge_with([(LENGTH, False), (LENGTH, False)])
    judge.check_receive_counters(0, {fmt.RX_FRAMES: 12})
    assert not judge.report.failures


# ---- transmit side ------------------------------------------------------------
def test_frame_ended_with_tx_er_is_an_underrun_only():
    good = TxRecord(100.0, True, bytes(LENGTH))
    cut = TxRecord(200.0, False, bytes(17))
    counts = Judge._tx_counts([good, cut, Marker(210.0, "core_reset"), good])
    assert counts == {"frames": 2, "bytes": 2 * LENGTH, "underruns": 1}
