import os

from scanmodel.check import compare, golden_capture
from scanmodel.expect import LossItem, read_expect
from scanmodel.live import align_live, predict, refine_live
from scanmodel.output import decode_capture
from scanmodel.resets import read_port_case
from scanmodel.runlog import RunLog

CASE = os.path.join(os.path.dirname(__file__), "..", "cases", "training_live_frames")

# Port 0 stops its clock in frame 30. Its first training rises at 20 us and
# its retrain at 130 us, and frames 31 to 37 go out while it trains. The
# last /A/ of each training is the only one inside the bound before the rise.
FIRST_ALIGNS = [10.0, 5000.0, 15000.0, 19800.0]
RETRAIN_ALIGNS = [110000.0, 125000.0, 129800.0]


def run_log(retrain_rise=130000.0, extra_aligns=()):
    lines = [(i, 21000.0 + 2500 * i, 23700.0 + 2500 * i, 0, 2, 512, 0) for i in range(30)]
    lines.append((30, 98000.0, 100000.0, 0, 2, 512, 1))
    lines += [(i, 103500.0 + 2700 * (i - 31), 106200.0 + 2700 * (i - 31), 0, 2, 512, 0) for i in range(31, 38)]
    lines += [(i, 131000.0 + 2700 * (i - 38), 133700.0 + 2700 * (i - 38), 0, 2, 512, 0) for i in range(38, 46)]
    return RunLog(samples=[(0, 0.0)], start=0.0, leds={0: [(20000.0, 1), (100000.0, 0), (retrain_rise, 1)]},
                  disturbances={0: [(100000.0, 103000.0, 0)]}, releases={0: [103010.0]},
                  aligns={0: sorted(FIRST_ALIGNS + RETRAIN_ALIGNS + list(extra_aligns))}, frame_lines={0: lines},
                  sync_frames={0: [(1000.0, 0), (6000.0, 0), (16000.0, 0), (20500.0, 0), (103300.0, 31),
                                   (125500.0, 38)]})


def card(aligned):
    """Entries of a card that aligned its retrain on the /A/ given"""
    expectation = read_expect(os.path.join(CASE, "expect.txt"))
    frames, stops = read_port_case(CASE, 0)
    items, lost, unnamed = predict(frames, stops, run_log(), 0, [FIRST_ALIGNS[-1], aligned])
    assert unnamed == set()
    expectation.ports[0] = [i for i in items if isinstance(i, LossItem)] + [
        i for i in expectation.ports[0] if not isinstance(i, LossItem) and any(
            getattr(k, "sequence", None) == i.sequence for k in items)]
    expectation.ports[0].sort(key=lambda i: i.first if isinstance(i, LossItem) else i.sequence)
    return decode_capture(golden_capture(expectation)), lost


def judge(report, log=None):
    log = log or run_log()
    expectation = read_expect(os.path.join(CASE, "expect.txt"))
    aligned, lines, notes = align_live(CASE, log, {0})
    found, more, _ = refine_live(expectation, CASE, log, {0}, aligned)
    compared, _, _ = compare(expectation, report)
    return lines + found + [line for line in compared if line.startswith("port 0")], notes + more


def test_frames_before_the_alignment_are_lost():
    _, early = card(RETRAIN_ALIGNS[0])
    _, late = card(RETRAIN_ALIGNS[-1])
    assert early == {31, 32, 33}
    assert late == set(range(31, 38))


def test_card_on_the_alignment_inside_the_bound_passes():
    report, _ = card(RETRAIN_ALIGNS[-1])
    lines, notes = judge(report)
    assert lines == []
    assert any(note.startswith("port 0 training 1 ") and "the only one" in note for note in notes)


def test_card_on_an_earlier_alignment_fails():
    report, _ = card(RETRAIN_ALIGNS[0])
    lines, _ = judge(report)
    assert any("loss notice" in line for line in lines), lines


def test_rise_outside_the_bound_fails():
    report, _ = card(RETRAIN_ALIGNS[-1])
    lines, _ = judge(report, run_log(retrain_rise=130150.0))
    assert any("training 1" in line and "0 /A/ slots sent" in line for line in lines), lines


def test_two_alignments_inside_the_bound_fail():
    report, _ = card(RETRAIN_ALIGNS[-1])
    lines, _ = judge(report, run_log(extra_aligns=[129850.0]))
    assert any("training 1" in line and "2 /A/ slots sent" in line for line in lines), lines


def test_removed_notice_fails():
    report, _ = card(RETRAIN_ALIGNS[-1])
    notices = [e for e in report.entries if e.port == 0 and "loss" in e.flags]
    report.entries.remove(notices[-1])
    lines, _ = judge(report)
    assert any("loss notice" in line and "missing" in line for line in lines), lines


def test_record_of_the_training_window_delivered_fails():
    report, _ = card(RETRAIN_ALIGNS[-1])
    early, _ = card(RETRAIN_ALIGNS[0])
    sent = {e.sequence for e in report.entries if e.port == 0}
    delivered = next(e for e in early.entries if e.port == 0 and e.sequence not in sent)
    position = next(i for i, e in enumerate(report.entries) if e.port == 0 and e.sequence > delivered.sequence)
    report.entries.insert(position, delivered)
    lines, _ = judge(report)
    assert f"port 0: unexpected entry (port 0 seq {delivered.sequence} " in " ".join(lines)


def test_training_after_a_data_path_reset_names_nothing():
    log = run_log()
    log.core_resets = [(100000.0, 102500.0)]
    frames, stops = read_port_case(CASE, 0)
    items, named, unnamed = predict(frames, stops, log, 0, [FIRST_ALIGNS[-1], RETRAIN_ALIGNS[-1]])
    assert named == set()
    assert unnamed == set(range(31, 38))

    # The clock stop of the case still names what frame 30 held
    assert [(i.first, i.last) for i in items if isinstance(i, LossItem)] == [(70, 70), (71, 73)]
