import filecmp
import os

import pytest

from scanmodel import check, training_check
from scanmodel.check import golden_capture, write_capture
from scanmodel.expect import read_expect
from scanmodel.resets import live_ports
from scanmodel.training import (CASES, DOWN_SLIP_FRAME, DOWN_SLIP_SLOT, FALL_LATEST_NS, FRAMES_POLL_NS,
                                MONITOR_NS, PORT_RESET_NS, RESET_WRITE_NS, RISE_EARLIEST_NS, SYMBOL_NS, Search,
                                build, eye, eye_faults, judge_word, lane_symbols_of, passes, port_earliest,
                                port_latest, reset_after_slip, restart_starts, restart_stretch, slip_error,
                                spread_skews, whole_eye_in_range, write_training_case)

COMMITTED = os.path.join(os.path.dirname(__file__), "..", "cases")


@pytest.mark.parametrize("case", CASES)
def test_committed_training_case_is_current(case, tmp_path):
    write_training_case(case, str(tmp_path))
    committed = os.path.join(COMMITTED, case)
    names = sorted(os.listdir(tmp_path))
    assert sorted(os.listdir(committed)) == names
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not errors, f"regenerate {case}: {mismatch + errors}"


@pytest.mark.parametrize("case", CASES)
def test_training_case_passes_with_a_correct_card(case, tmp_path, capsys):
    directory = os.path.join(COMMITTED, case)
    capture = tmp_path / "capture.txt"
    write_capture(capture, golden_capture(read_expect(os.path.join(directory, "expect.txt"))))
    # A live port's losses come from the run log, and without it the check fails
    if live_ports(directory):
        assert check.main([directory, str(capture)]) == 1
        assert "which needs the run log" in capsys.readouterr().out
    else:
        assert check.main([directory, str(capture)]) == 0


def test_examples_of_the_specification():
    # bits that change 0.3 ns before the edge, sampled exactly on it
    found = eye(-300, jitter_ps=0)
    assert (found.low, found.high, found.width, found.delay) == (13, 91, 79, 52)
    # bits that change 0.5 ns after the edge, eye beyond the top of the range
    found = eye(500, jitter_ps=0)
    assert (found.low, found.high, found.width, found.delay, found.high_end) == (61, 127, 67, 94, True)


def test_eye_of_a_jittered_lane():
    found = eye(793)
    assert (found.start, found.low, found.high, found.delay, found.width) == (64, 61, 116, 88, 56)
    assert found.middle == pytest.approx(88.28)
    assert not passes(793, 300, 1000.0, 1)


def test_no_fixed_setting_samples_every_spread_lane():
    skews = spread_skews(300)
    for delay in range(0, 2000, 5):
        assert not all(passes(s, 300, 1.0, delay) for s in skews.values())


def test_word_judgement():
    good = eye(793).word
    assert judge_word(good, 793)[0] == []
    assert judge_word(good + 2, 793)[0]
    assert judge_word(good & ~(1 << 31), 793)[0]
    assert judge_word(good ^ 1 << 16, 793)[0]


def test_training_check_fails_without_its_logs(tmp_path):
    directory = os.path.join(COMMITTED, "training_skew")
    assert training_check.main([directory, str(tmp_path)]) == 1


def test_search_finds_the_eye_of_every_spread_lane():
    for skew in spread_skews(300).values():
        search, found = Search(skew), eye(skew)
        assert (search.start, search.low, search.high) == (found.start, found.low, found.high)


def test_restart_takes_the_first_start_setting_again():
    # lane 1 of port 3 of training_lane_slip, slipped in its low side fine search
    starts, hit = restart_starts(-182, disturbed_ns=7020)
    assert starts == [64]
    assert [j.setting for j in hit][-1] == 21
    cut = eye(-182, start=112)
    assert (cut.delay, cut.width, cut.high_end) == (113, 28, True)
    assert judge_word(cut.word, -182, starts=starts)[0]
    assert judge_word(eye(-182).word, -182, starts=starts)[0] == []


def test_restart_after_a_failure_at_the_start_setting():
    # eye from 0 to 51, which 48 holds, and a piece of the next one from 80
    starts, _ = restart_starts(414, disturbed_ns=800)
    assert starts == [48, 80]
    assert judge_word(eye(414, start=80).word, 414, starts=starts)[0] == []
    starts, hit = restart_starts(414, disturbed_ns=30000)
    assert (starts, hit) == ([48], [])
    assert judge_word(eye(414, start=80).word, 414, starts=starts)[0]


def test_whole_eye_in_range():
    assert whole_eye_in_range(-182)
    assert not whole_eye_in_range(414)
    assert not whole_eye_in_range(-182, step_ps=12.5)


def test_lane_counts_within_time_to_train():
    skews = list(spread_skews(300).values())
    assert port_latest(skews) <= 33200.0
    assert all(restart_stretch(skews, port) <= 3400.0 + 2000.0 for port in range(4))
    assert port_earliest(skews) < port_latest(skews)


def test_cut_eye_faults():
    cut = eye(-182, start=112)
    assert eye_faults(cut.word, -182)
    assert eye_faults(eye(-182).word, -182) == []
    assert eye_faults(eye(414, start=80).word, 414) == []
    assert eye_faults(eye(414, start=48).word, 414) == []


def test_data_that_hides_a_slip():
    # Both texts that the specification gives read as legal code one bit off
    assert slip_error([(0x4A, False)] * 4, [(0x4A, False)] * 40) is None
    text = [(byte, False) for byte in b"1,2,3,4,5,6," * 4]
    assert slip_error(text[:3], text[3:]) is None


def test_reset_after_slip_needs_a_code_error():
    class Hiding:
        def words(self):
            return [0x4A4A4A4A] * 133

    with pytest.raises(ValueError, match="no code error"):
        reset_after_slip([Hiding()] * 3, 1, 60, [-182, -760, -293, -532])


def test_reset_after_slip_finds_the_port_down():
    case, training = build("training_live_retrain_reset_down")
    frames = case["ports"][1].frames
    skews = [training.skews[1, k] for k in range(4)]
    slot = DOWN_SLIP_SLOT * SYMBOL_NS
    error = slip_error(lane_symbols_of(frames[DOWN_SLIP_FRAME], 1)[:DOWN_SLIP_SLOT],
                       lane_symbols_of(frames[DOWN_SLIP_FRAME + 1], 1))
    wait = next(step[1] for step in case["script"] if step[0] == "wait")
    assert error is not None
    assert wait >= slot + (error + 1) * SYMBOL_NS + FALL_LATEST_NS
    assert (wait + RESET_WRITE_NS <= slot - FRAMES_POLL_NS + MONITOR_NS + PORT_RESET_NS + port_earliest(skews)
            + RISE_EARLIEST_NS)
