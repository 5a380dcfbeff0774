import os

from scanmodel.check import compare, golden_capture
from scanmodel.expect import LossItem, read_expect
from scanmodel.live import predict, refine_live
from scanmodel.output import decode_capture
from scanmodel.resets import read_port_case
from scanmodel.runlog import RunLog

CASE = os.path.join(os.path.dirname(__file__), "..", "cases", "training_live_frames")

# Port 0 stops its clock in frame 30. Its first training rises at 20 us and
# its retrain at 130 us, and frames 31 to 37 go out while it trains.
FIRST_ALIGNS = [10.0, 5000.0, 15000.0, 19800.0]
RETRAIN_ALIGNS = [110000.0, 125000.0, 129900.0]


def run_log():
    lines = [(i, 21000.0 + 2500 * i, 23700.0 + 2500 * i, 0, 2, 512, 0) for i in range(30)]
    lines.append((30, 98000.0, 100000.0, 0, 2, 512, 1))
    lines += [(i, 103500.0 + 2700 * (i - 31), 106200.0 + 2700 * (i - 31), 0, 2, 512, 0) for i in range(31, 38)]
    lines += [(i, 131000.0 + 2700 * (i - 38), 133700.0 + 2700 * (i - 38), 0, 2, 512, 0) for i in range(38, 46)]
    return RunLog(samples=[(0, 0.0)], start=0.0, leds={0: [(20000.0, 1), (100000.0, 0), (130000.0, 1)]},
                  disturbances={0: [(100000.0, 103000.0, 0)]}, releases={0: [103010.0]},
                  aligns={0: FIRST_ALIGNS + RETRAIN_ALIGNS}, frame_lines={0: lines},
                  sync_frames={0: [(1000.0, 0), (6000.0, 0), (16000.0, 0), (20500.0, 0), (103300.0, 31),
                                   (125500.0, 38)]})


def card(aligned):
    """Entries of a card that aligned its retrain on the /A/ given"""
    expectation = read_expect(os.path.join(CASE, "expect.txt"))
    frames, stops = read_port_case(CASE, 0)
    items, lost = predict(frames, stops, run_log(), 0, [FIRST_ALIGNS[-1], aligned])
    expectation.ports[0] = [i for i in items if isinstance(i, LossItem)] + [
        i for i in expectation.ports[0] if not isinstance(i, LossItem) and any(
            getattr(k, "sequence", None) == i.sequence for k in items)]
    expectation.ports[0].sort(key=lambda i: i.first if isinstance(i, LossItem) else i.sequence)
    return decode_capture(golden_capture(expectation)), lost


def judge(report):
    expectation = read_expect(os.path.join(CASE, "expect.txt"))
    lines, notes, _ = refine_live(expectation, CASE, run_log(), {0}, report.entries)
    found, _, _ = compare(expectation, report)
    return lines + [line for line in found if line.startswith("port 0")], notes


def test_frames_before_the_alignment_are_lost():
    _, early = card(RETRAIN_ALIGNS[0])
    _, late = card(RETRAIN_ALIGNS[1])
    assert early == {31, 32, 33}
    assert late == set(range(31, 38))


def test_card_on_any_allowed_alignment_passes():
    for aligned in RETRAIN_ALIGNS:
        report, _ = card(aligned)
        lines, notes = judge(report)
        assert lines == [], (aligned, lines)
        assert any("training 1" in note and "3 /A/ slots allowed" in note for note in notes)


def test_removed_notice_fails():
    report, _ = card(RETRAIN_ALIGNS[1])
    notices = [e for e in report.entries if e.port == 0 and "loss" in e.flags]
    report.entries.remove(notices[-1])
    lines, _ = judge(report)
    assert any("match none of the 3 /A/ slots" in line for line in lines)


def test_record_of_the_training_window_delivered_fails():
    report, _ = card(RETRAIN_ALIGNS[1])
    early, _ = card(RETRAIN_ALIGNS[0])
    sent = {e.sequence for e in report.entries if e.port == 0}
    delivered = next(e for e in early.entries if e.port == 0 and e.sequence not in sent)
    position = next(i for i, e in enumerate(report.entries) if e.port == 0 and e.sequence > delivered.sequence)
    report.entries.insert(position, delivered)
    lines, _ = judge(report)
    assert f"port 0: unexpected entry (port 0 seq {delivered.sequence} " in " ".join(lines)
