import random

from scanmodel.codec import K28_3, K28_5
from scanmodel.lanes import ALIGN_EVERY, LinkSender
from scanmodel.output import (LANES, Entry, OutputFrame, TYPE_SYNC, capture_of, decode_capture,
                              loss_notice, pack_frames, parse_entries)


def random_entries(seed, count):
    rng = random.Random(seed)
    flags = [frozenset(), frozenset({"host_evaluate"}), frozenset({"host_evaluate", "malformed"})]
    return [Entry(rng.randrange(4), n, rng.randrange(16), rng.choice(flags),
                  bytes(rng.randrange(256) for _ in range(rng.choice([0, 5, 200, 3000, 8192]))))
            for n in range(count)]


def test_tag_layout():
    entry = Entry(2, 0x89ABCDEF, 5, frozenset({"host_evaluate", "malformed"}), b"x" * 300)
    tag = int.from_bytes(entry.tag(), "little")
    assert tag & 0xFFFFFFFF == 0x89ABCDEF
    assert tag >> 32 & 0x3FFF == 300
    assert tag >> 46 & 3 == 2
    assert tag >> 48 & 0xF == 5
    assert tag >> 52 == 1 | 1 << 4


def test_loss_notice_layout():
    notice = loss_notice(1, 101, 103)
    tag = int.from_bytes(notice.tag(), "little")
    assert tag & 0xFFFFFFFF == 101 and tag >> 32 & 0x3FFF == 4 and tag >> 55 == 1
    assert notice.payload == (103).to_bytes(4, "little")


def test_frames_close_by_the_rules():
    entries = random_entries(1, 80)
    frames = pack_frames(entries)
    for frame in frames:
        assert len(frame.payload) <= 8200
        parsed, problems = parse_entries(frame.payload)
        assert not problems and parsed
        # Closed early only when full enough or when the next entry did not fit
        held = 0
        for entry in parsed[:-1]:
            held += 8 + len(entry.payload)
            assert held < 4096
    assert [e for f in frames for e in parse_entries(f.payload)[0]] == entries
    assert [f.frame_number for f in frames] == list(range(len(frames)))
    assert frames[1].byte_count == len(frames[0].payload)


def test_capture_round_trip_with_skew():
    entries = random_entries(2, 40)
    for skew, start in (([0] * 8, 0), ([0, 30, 11, 7, 29, 3, 18, 25], 7)):
        report = decode_capture(capture_of(pack_frames(entries), skew_bits=skew, start_bit=start))
        assert report.problems == []
        assert report.entries == entries


def test_crc_error_is_reported():
    frames = pack_frames(random_entries(3, 10))
    sender = LinkSender(LANES)
    sender.train()
    for n, frame in enumerate(frames):
        slots = frame.slots()
        if n == 1:
            data, kflags = slots[3]
            slots[3] = (bytes([data[0] ^ 1]) + data[1:], kflags)
        sender.frame(slots)
        sender.idle(3)
    report = decode_capture(sender.capture())
    assert any("CRC error" in p for p in report.problems)
    assert any("frame_number 2" in p for p in report.problems)


def test_resent_and_sync_frames():
    entries = random_entries(4, 6)
    frames = pack_frames(entries)
    assert len(frames) >= 2
    sync = OutputFrame(TYPE_SYNC, frames[1].frame_number, frames[1].byte_count)
    sender = LinkSender(LANES)
    sender.train()
    sender.frame(frames[0].slots())
    sender.idle(2)
    sender.frame(frames[0].slots())
    sender.idle(2)
    sender.frame(sync.slots())
    # Cut frame 1 halfway and start again with training, as after a transmit reset
    sender.frame(frames[1].slots()[:5])
    sender.hold(137)
    sender.train()
    for frame in frames[1:]:
        sender.frame(frame.slots())
        sender.idle(2)
    sender.idle(40)
    capture = sender.capture()

    report = decode_capture(capture, allow_cut=True)
    assert report.problems == []
    assert (report.resent, report.sync_frames, report.cut) == (1, 1, 1)
    assert report.entries == entries
    assert decode_capture(capture).problems


def test_data_outside_a_frame_is_reported():
    sender = LinkSender(LANES)
    sender.train()
    sender.slot(bytes(8), [0] * 8)
    sender.slot(bytes([K28_5] * 4) + bytes(4), [1] * 4 + [0] * 4)
    sender.idle(40)
    problems = decode_capture(sender.capture()).problems
    assert any("outside a frame" in p for p in problems)
    assert any("mixes" in p for p in problems)


def test_lane_error_between_frames_is_reported():
    frames = pack_frames(random_entries(5, 3))
    sender = LinkSender(LANES)
    sender.train()
    sender.frame(frames[0].slots())
    sender.idle(4)
    sender.hold(25, level=1)
    sender.train()
    for frame in frames[1:]:
        sender.frame(frame.slots())
        sender.idle(4)
    sender.idle(40)
    report = decode_capture(sender.capture())
    assert any("between frames" in p for p in report.problems)
    assert report.entries == random_entries(5, 3)
    assert decode_capture(sender.capture(), allow_cut=True).problems == []


def test_sixteen_idles_without_align_are_reported():
    for count, problems in ((15, 0), (16, 1)):
        sender = LinkSender(LANES)
        sender.train()
        sender.slot(bytes([K28_3] * 8), [1] * 8)
        for _ in range(count):
            sender.slot(bytes([K28_5] * 8), [1] * 8)
        sender.idles_since_align = ALIGN_EVERY - 1
        sender.idle(40)
        report = decode_capture(sender.capture())
        assert len(report.problems) == problems
        assert all("16 idle slots without /A/" in p for p in report.problems)
