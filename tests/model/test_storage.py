import zlib

from scanmodel.codec import K27_7, K28_5, K29_7
from scanmodel.credit import decode_messages, encode_message, message_bits, stream_bits
from scanmodel.crc import crc8
from scanmodel.storage import EXTRA_WORD, TYPE_SYNC, split_stream, with_fate, frame_slots

STREAM = b'{"a":1}\n{"b":2}\n\n{"c":3}\n'


def test_headers_follow_the_stream():
    frames = split_stream(STREAM, iter([5, 10, 100]))
    fields = [(f.length, f.first_valid, f.first_offset, f.record_count, f.byte_count, f.credit_count)
              for f in frames]
    assert fields == [(5, 1, 0, 0, 0, 0), (10, 1, 3, 1, 5, 1), (10, 1, 1, 2, 15, 2)]


def test_frame_without_record_start():
    frames = split_stream(b'{"a":"' + b"x" * 20 + b'"}\n', iter([4, 8, 100]))
    assert (frames[1].first_valid, frames[1].first_offset, frames[1].record_count) == (0, 0, 1)


def test_header_bits_and_crc():
    frame = split_stream(b"x" * 300 + b"\n{}\n", iter([303, 1]), record_base=7, byte_base=1000,
                         credit_base=40)[0]
    words = frame.words()
    assert words[0] == 303 | 0 << 10 | 1 << 12 | 0 << 13
    assert words[1:4] == [7, 1000, 40]
    assert len(words) == 4 + 76 + 1
    data = b"".join(w.to_bytes(4, "little") for w in words[:-1])
    assert data[16 + 303:] == bytes(1)
    assert words[-1] == zlib.crc32(data)
    assert frame.credits == 2


def test_first_offset_field():
    frame = split_stream(b"x" * 300 + b"\n{}\n", iter([200, 200]))[1]
    assert frame.first_offset == 101
    assert frame.words()[0] == 104 | 1 << 12 | 101 << 13


def test_sync_frame_carries_next_counts():
    frame = split_stream(STREAM, iter([5, 10, 100]))[2]
    sync = frame.sync()
    words = sync.words()
    assert words[0] == TYPE_SYNC << 10
    assert words[1:4] == [2, 15, 2]
    assert len(words) == 5
    assert words[4] == zlib.crc32(b"".join(w.to_bytes(4, "little") for w in words[:4]))


def good_crc(words):
    return zlib.crc32(b"".join(w.to_bytes(4, "little") for w in words[:-1])) == words[-1]


def test_injected_errors():
    frame = split_stream(STREAM, iter([25]))[0]
    assert good_crc(frame.words())
    assert not good_crc(with_fate(frame, "payload").words())
    assert not good_crc(with_fate(frame, "crc").words())
    payload_words = with_fate(frame, "payload").words()
    assert sum(a != b for a, b in zip(payload_words, frame.words())) == 1
    assert frame_slots(frame)[0] == (bytes([K27_7] * 4), (1, 1, 1, 1))
    assert frame_slots(frame)[-1] == (bytes([K29_7] * 4), (1, 1, 1, 1))
    assert frame_slots(with_fate(frame, "start"))[0][0] == bytes([K28_5] * 4)


def test_extra_slot_before_the_end():
    frame = split_stream(b"x" * 99 + b"\n", iter([100]))[0]
    words = with_fate(frame, "extra").words()
    clean = frame.words()
    assert len(clean) == 4 + 25 + 1
    assert words[:29] == clean[:29] and words[-1] == EXTRA_WORD and len(words) == len(clean) + 1
    assert words[29] == zlib.crc32(b"".join(w.to_bytes(4, "little") for w in clean[:29] + [EXTRA_WORD]))
    assert not good_crc(words) and not good_crc(words[:-1])
    slots = frame_slots(with_fate(frame, "extra"))
    assert slots[-2] == (EXTRA_WORD.to_bytes(4, "little"), (0, 0, 0, 0))
    assert slots[-1] == (bytes([K29_7] * 4), (1, 1, 1, 1))


def test_credits_per_frame():
    lengths = [1, 256, 257, 512]
    frames = split_stream(b"x" * sum(lengths), iter(lengths))
    assert [f.credits for f in frames] == [1, 1, 2, 2]
    assert [f.credit_count for f in frames] == [0, 1, 2, 4]


def test_crc8_check_value():
    assert crc8(b"123456789") == 0xF4


def test_credit_message_bytes():
    message = encode_message(0x01020304)
    assert message[:5] == bytes([0xA5, 4, 3, 2, 1])
    assert message[5] == crc8(bytes([4, 3, 2, 1]))


def test_credit_stream_both_ways():
    limits = [16, 17, 0xFFFFFFFF, 0]
    bits = [1] * 5 + stream_bits(limits)
    assert decode_messages(bits) == limits
    assert len(message_bits(0)) == 62


def test_bad_credit_messages_are_ignored():
    bad_crc = message_bits(5)
    bad_crc[1 + 10 * 5] ^= 1
    bad_start = message_bits(6)
    bad_start[1] ^= 1
    bits = bad_crc + bad_start + message_bits(7)
    assert decode_messages(bits) == [7]
