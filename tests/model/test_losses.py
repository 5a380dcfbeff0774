import random

import pytest

from scanmodel import records
from scanmodel.cases import loss_example
from scanmodel.expect import LossItem, OversizeItem, RecordItem, port_items
from scanmodel.query import from_dict
from scanmodel.storage import split_stream, with_fate

SHIPPED = from_dict({"query_id": 3, "paths": [["status"]],
                     "slots": [{"op": "str_eq", "path": 0, "const": "shipped"}],
                     "products": [{"care": [0]}]})


def items_of(frames, stops=None):
    return port_items(0, frames, [SHIPPED], stops).items


def losses(items):
    return [(i.first, i.last) for i in items if isinstance(i, LossItem)]


def short_records(count, seed=1):
    rng = random.Random(seed)
    return [b'{"status":"%s","n":%d}' % (rng.choice([b"shipped", b"pending"]), n) for n in range(count)]


def check_numbering(items, texts):
    """Records keep the storage side's numbers, and every number up to the last
    item appears once, as a record or inside a loss notice."""
    covered = []
    for item in items:
        if isinstance(item, RecordItem):
            assert item.data == texts[item.sequence]
            covered.append(item.sequence)
        elif isinstance(item, LossItem):
            covered.extend(range(item.first, item.last + 1))
    assert covered == list(range(len(covered)))
    return covered


def test_example_of_the_losses_section():
    frames, index = loss_example()
    assert index == 8 and frames[index].fate == "crc"
    assert frames[index + 1].record_count == 104
    assert frames[index + 1].first_offset > 0
    items = items_of(frames)
    position = next(i for i, item in enumerate(items) if isinstance(item, LossItem))
    assert [items[position - 1].sequence] == [99]
    assert losses(items) == [(100, 100), (101, 103)]
    assert isinstance(items[position + 2], RecordItem) and items[position + 2].sequence == 104


def test_crc_error_in_a_frame_of_short_records():
    texts = short_records(60)
    frames = split_stream(records.stream(texts), iter([100] * 100))
    frames[4] = with_fate(frames[4], "crc")
    lost = frames[4]
    after = frames[5]
    in_flight = lost.record_count - 1
    assert lost.first_offset > 0
    items = items_of(frames)
    expected = [(in_flight, in_flight), (lost.record_count, after.record_count - 1)]
    assert losses(items) == expected
    assert after.record_count - lost.record_count >= 3
    covered = check_numbering(items, texts)
    assert covered[-1] == 59


def test_extra_slot_loses_what_a_crc_error_loses():
    texts = short_records(60)
    frames = split_stream(records.stream(texts), iter([100] * 100))
    spoiled = {}
    for fate in ("crc", "extra"):
        marked = list(frames)
        marked[4] = with_fate(frames[4], fate)
        spoiled[fate] = port_items(0, marked, [SHIPPED])
    assert spoiled["extra"].items == spoiled["crc"].items
    assert len(losses(spoiled["extra"].items)) == 2
    check_numbering(spoiled["extra"].items, texts)


def test_frame_errors_count_discards_and_headers_out_of_step():
    texts = short_records(200)
    frames = split_stream(records.stream(texts), iter([100] * 100))
    assert port_items(0, frames, [SHIPPED]).frame_errors == 0

    # Two discards in a row leave one header out of step, and a dropped frame
    # is found by its next header alone
    for index, fate in ((5, "extra"), (10, "crc"), (11, "payload"), (15, "start"), (20, "drop")):
        frames[index] = with_fate(frames[index], fate)
    assert port_items(0, frames, [SHIPPED]).frame_errors == 4 + 4


def test_twenty_crc_errors_on_one_port():
    texts = records.order_stream(5, 400, odd_rate=0)
    frames = split_stream(records.stream(texts), iter([512] * 1000))
    for index in range(3, 43, 2):
        frames[index] = with_fate(frames[index], "crc")
    items = items_of(frames)
    assert len(losses(items)) >= 20
    covered = check_numbering(items, texts)
    assert covered[-1] == 399


def test_destroyed_start_is_found_by_byte_count():
    texts = short_records(60)
    frames = split_stream(records.stream(texts), iter([100] * 100))
    reference = list(frames)
    reference[4] = with_fate(reference[4], "crc")
    frames[4] = with_fate(frames[4], "start")
    assert items_of(frames) == items_of(reference)
    assert losses(items_of(frames))


def test_dropped_last_frame_is_not_seen():
    texts = short_records(10)
    frames = split_stream(records.stream(texts), iter([37] * 100))
    frames[-1] = with_fate(frames[-1], "drop")
    items = items_of(frames)
    assert losses(items) == []
    assert items[-1].sequence < 9


def test_clock_stop_between_frames():
    texts = short_records(40)
    frames = split_stream(records.stream(texts), iter([64] * 100))
    inside = next(i for i, f in enumerate(frames) if i > 3 and f.first_offset > 0)
    # Stopped while a record is in flight, that record alone is lost
    items = items_of(frames, {inside: 0})
    first = frames[inside].record_count - 1
    assert losses(items) == [(first, first)]
    check_numbering(items, texts)


def test_clock_stop_at_a_record_boundary_loses_nothing():
    texts = [b'{"status":"shipped","pad":"%s"}' % (b"x" * 33) for _ in range(20)]
    assert all(len(t) + 1 == 63 for t in texts)
    frames = split_stream(records.stream(texts), iter([63] * 100))
    items = items_of(frames, {5: 0})
    assert losses(items) == []
    assert len(items) == 20


def test_clock_stop_mid_frame():
    texts = short_records(60)
    frames = split_stream(records.stream(texts), iter([100] * 100))
    items = items_of(frames, {6: 3})
    reference = list(frames)
    reference[6] = with_fate(reference[6], "crc")
    assert items == items_of(reference)


@pytest.mark.parametrize("seed", range(6))
def test_random_errors_keep_numbering(seed):
    rng = random.Random(seed)
    texts = records.order_stream(seed, 300, odd_rate=0.1)
    frames = split_stream(records.stream(texts), iter([rng.randrange(1, 513) for _ in range(2000)]))
    for index in range(2, len(frames) - 2):
        if rng.random() < 0.15:
            frames[index] = with_fate(frames[index], rng.choice(["payload", "crc", "start", "drop"]))
    stops = {i: rng.choice([0, 4]) for i in range(2, len(frames) - 2) if rng.random() < 0.03}
    items = items_of(frames, stops)
    check_numbering(items, texts)


def oversize_text(length):
    head = b'{"status":"shipped","pad":"'
    return head + b"z" * (length - len(head) - 2) + b'"}'


@pytest.mark.parametrize("length,fragments", [
    (8192, None), (8193, [4096, 4096, 1]), (12288, [4096, 4096, 4096, 0]), (20000, [4096] * 4 + [3616]),
])
def test_oversize_fragments(length, fragments):
    texts = [oversize_text(length), b'{"status":"shipped"}']
    items = items_of(split_stream(records.stream(texts), iter([512] * 100)))
    if fragments is None:
        assert isinstance(items[0], RecordItem)
        return
    assert isinstance(items[0], OversizeItem) and items[0].complete
    pieces = items[0].fragments()
    assert [len(p) for p, _ in pieces] == fragments
    assert [last for _, last in pieces] == [False] * (len(fragments) - 1) + [True]
    assert b"".join(p for p, _ in pieces) == texts[0]


def test_oversize_cut_by_a_loss():
    texts = [b'{"a":1}', oversize_text(12000), b'{"status":"shipped"}', b'{"b":1}']
    frames = split_stream(records.stream(texts), iter([512] * 100))
    cut = next(i for i, f in enumerate(frames) if f.byte_count + f.length > 9000)
    frames[cut] = with_fate(frames[cut], "crc")
    items = items_of(frames)
    oversize = next(i for i in items if isinstance(i, OversizeItem))
    assert not oversize.complete
    assert [len(p) for p, _ in oversize.fragments()] == [4096, 4096, 0]
    assert items[items.index(oversize) + 1] == LossItem(1, 1)
