import pytest

from scanmodel import check
from scanmodel.cases import write_case
from scanmodel.check import compare, golden_capture, write_capture
from scanmodel.expect import Expectation, LossItem, RecordItem, ResetItem, read_expect
from scanmodel.output import Entry, LinkReport, capture_of, loss_notice, pack_frames


@pytest.fixture(scope="module")
def losses_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("losses")
    write_case("losses", str(directory))
    return directory


def run_checker(case, capture, tmp_path, capsys):
    path = tmp_path / "capture.txt"
    write_capture(path, capture)
    status = check.main([str(case), str(path)])
    return status, capsys.readouterr().out.splitlines()


def test_good_capture_passes(losses_case, tmp_path, capsys):
    capture = golden_capture(read_expect(losses_case / "expect.txt"))
    status, lines = run_checker(losses_case, capture, tmp_path, capsys)
    assert status == 0
    assert lines[-1].endswith(" passed, 0 failed") and not lines[-1].startswith("0 ")


def test_corrupted_capture_fails(losses_case, tmp_path, capsys):
    capture = bytearray(golden_capture(read_expect(losses_case / "expect.txt")))
    middle = len(capture) // 2
    for t in range(middle, middle + 40):
        capture[t] ^= 0x04
    status, lines = run_checker(losses_case, bytes(capture), tmp_path, capsys)
    assert status == 1
    failed = int(lines[-1].split()[2])
    assert failed > 0 and len(lines) == failed + 1


def test_unreadable_capture_fails(losses_case, tmp_path, capsys):
    path = tmp_path / "capture.txt"
    path.write_text("00\n1g\n")
    assert check.main([str(losses_case), str(path)]) == 1
    assert capsys.readouterr().out.splitlines()[-1] == "0 passed, 1 failed"
    path.write_text("")
    assert check.main([str(losses_case), str(path)]) == 1
    assert check.main([str(tmp_path / "missing"), str(path)]) == 1


def expectation(items, order=(1,), switches=None):
    return Expectation(list(order), False, switches or {}, {0: items})


def report_of(entries):
    return LinkReport(entries, [])


ITEMS = [
    RecordItem(0, b'{"a":1}', {1: "accept", 2: "reject"}),
    RecordItem(1, b'{"a":2}', {1: "reject", 2: "accept"}),
    RecordItem(2, b"{x", {1: "malformed", 2: "malformed"}),
    LossItem(3, 5),
    RecordItem(6, b'{"a":3}', {1: "host", 2: "accept"}),
]


def entries_under(query_ids):
    out = []
    flags = {"accept": frozenset(), "host": frozenset({"host_evaluate"}),
             "malformed": frozenset({"host_evaluate", "malformed"})}
    for item, query_id in zip(ITEMS, query_ids):
        if isinstance(item, LossItem):
            out.append(loss_notice(0, item.first, item.last))
        elif item.outcomes[query_id] in flags:
            out.append(Entry(0, item.sequence, query_id, flags[item.outcomes[query_id]], item.data))
    return out


def test_compare_accepts_monotone_switch():
    lines, passed, failed = compare(expectation(ITEMS, (1, 2)), report_of(entries_under([1, 1, 2, 0, 2])))
    assert (lines, passed, failed) == ([], 5, 0)
    lines, passed, failed = compare(expectation(ITEMS, (1, 2)), report_of(entries_under([1, 2, 2, 0, 2])))
    assert failed == 0


def test_compare_refuses_query_going_back():
    entries = entries_under([2, 2, 2, 0, 1])
    lines, passed, failed = compare(expectation(ITEMS, (1, 2)), report_of(entries))
    assert failed == 1 and "older than query 2" in lines[0]


def test_compare_enforces_switch_bound():
    entries = entries_under([1, 1, 1, 0, 1])
    lines, _, failed = compare(expectation(ITEMS, (1, 2), {0: [(2, 6)]}), report_of(entries))
    assert failed == 1 and "seq 6" in lines[0]


@pytest.mark.parametrize("damage,text", [
    (lambda e: e.pop(0), "seq 0 missing"),
    (lambda e: e.__setitem__(0, Entry(0, 0, 1, frozenset({"host_evaluate"}), e[0].payload)), "flags"),
    (lambda e: e.__setitem__(0, Entry(0, 0, 1, frozenset(), b'{"a":9}')), "bytes differ"),
    (lambda e: e.__setitem__(2, loss_notice(0, 3, 4)), "loss notice 3 to 5"),
    (lambda e: e.append(Entry(0, 9, 1)), "unexpected entry"),
    (lambda e: e.insert(1, Entry(0, 1, 1, frozenset(), b'{"a":2}')), "query 1 gives reject"),
    (lambda e: e.__setitem__(0, Entry(0, 0, 7, frozenset(), e[0].payload)), "never committed"),
])
def test_compare_reports_each_fault(damage, text):
    entries = entries_under([1, 1, 1, 0, 1])
    damage(entries)
    lines, _, failed = compare(expectation(ITEMS), report_of(entries))
    assert failed >= 1 and any(text in line for line in lines), lines


def test_verdict_is_checked_under_the_tagged_query():
    # Seq 0 is accepted under query 1 and rejected under 2, seq 6 is flagged
    # under 1 and accepted under 2, so each entry fails once its tag names the
    # other committed query.
    entries = entries_under([1, 1, 1, 0, 1])
    entries[0] = Entry(0, 0, 2, entries[0].flags, entries[0].payload)
    lines, _, failed = compare(expectation(ITEMS, (1, 2)), report_of(entries))
    assert failed >= 1 and lines[0] == "port 0: seq 0 returned, but query 2 gives reject", lines

    entries = entries_under([1, 1, 1, 0, 1])
    entries[-1] = Entry(0, 6, 2, entries[-1].flags, entries[-1].payload)
    lines, _, failed = compare(expectation(ITEMS, (1, 2)), report_of(entries))
    assert failed == 1 and lines[0].startswith("port 0: seq 6 flags") and "under query 2" in lines[0], lines


def test_entries_of_other_ports_are_unexpected():
    entries = entries_under([1, 1, 1, 0, 1]) + [Entry(3, 0, 1)]
    lines, _, failed = compare(expectation(ITEMS), report_of(entries))
    assert failed == 1 and lines[0].startswith("port 3: unexpected entry")


def test_round_trip_through_the_link():
    entries = entries_under([1, 1, 1, 0, 1])
    from scanmodel.output import decode_capture
    report = decode_capture(capture_of(pack_frames(entries)))
    assert compare(expectation(ITEMS), report)[2] == 0


# Data-path reset: records 2 to 5 may be lost, and frames start at 3, 4 and 6
RESET_ITEMS = [RecordItem(0, b'{"a":0}', {1: "accept", 2: "accept"}),
               RecordItem(1, b'{"a":1}', {1: "accept", 2: "accept"}),
               ResetItem(2, 5, 2, (3, 4, 6))]
RESET_ITEMS += [RecordItem(n, b'{"a":%d}' % n, {1: "accept", 2: "accept"}) for n in range(2, 9)]


def reset_entries(before, after, query_after=2):
    entries = [Entry(0, n, 1, frozenset(), b'{"a":%d}' % n) for n in before]
    entries += [Entry(0, n, query_after, frozenset(), b'{"a":%d}' % n) for n in after]
    return entries


def reset_compare(entries, restart_at, order=(1, 2)):
    expected = Expectation(list(order), True, {}, {0: RESET_ITEMS}, resets=1)
    report = LinkReport(entries, [], restarts=[] if restart_at is None else [restart_at])
    return compare(expected, report)


@pytest.mark.parametrize("before,after", [((0, 1, 2), range(4, 9)), ((0, 1), range(3, 9)),
                                          ((0, 1, 2, 3, 4, 5), range(6, 9))])
def test_reset_loses_one_run_and_resumes_at_a_frame(before, after):
    lines, passed, failed = reset_compare(reset_entries(before, after), len(before))
    assert (lines, failed) == ([], 0) and passed == len(before) + len(after)


@pytest.mark.parametrize("entries,restart_at,text", [
    (reset_entries((0, 1, 2), (2, 3, 4, 5, 6, 7, 8)), 3, "resumes at seq 2"),
    (reset_entries((0, 1), (3, 5, 6, 7, 8)), 2, "seq 4 missing"),
    (reset_entries((0, 1), (5, 6, 7, 8)), 2, "seq 4 missing"),
    (reset_entries((0, 2), (4, 5, 6, 7, 8)), 2, "seq 1 missing"),
    (reset_entries((0, 1, 3), (4, 5, 6, 7, 8)), 3, "lost at the reset"),
    (reset_entries((0, 1), (4, 5, 6, 7, 8), query_after=1), 2, "older than query 2"),
    (reset_entries((0, 1), (4, 5, 6, 7, 8)), None, "restarted 0 times"),
    (reset_entries((0, 1), ()) + [loss_notice(0, 2, 3)] + reset_entries((), (4, 5, 6, 7, 8)),
     3, "(port 0 loss 2 to 3) after seq 2, lost at the reset"),
    (reset_entries((0, 1), ()) + [loss_notice(0, 2, 3)] + reset_entries((), (4, 5, 6, 7, 8)),
     2, "unexpected entry (port 0 loss 2 to 3)"),
])
def test_reset_faults_are_caught(entries, restart_at, text):
    lines, _, failed = reset_compare(entries, restart_at)
    assert failed >= 1 and any(text in line for line in lines), lines


def test_restart_found_on_the_link():
    entries = reset_entries((0, 1), range(4, 9))
    frames = pack_frames(entries[:2]) + pack_frames(entries[2:])
    from scanmodel.output import decode_capture
    report = decode_capture(capture_of(frames), restarts=True)
    assert report.problems == [] and report.restarts == [2]
    assert reset_compare(report.entries, report.restarts[0])[2] == 0
    assert decode_capture(capture_of(frames)).problems
