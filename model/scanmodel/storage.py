"""Storage port frames as a sender builds them, and the errors we inject."""
from dataclasses import dataclass, replace

from .codec import K27_7, K28_5, K29_7
from .crc import crc32

MAX_PAYLOAD = 512
CREDIT_BYTES = 256
TYPE_DATA = 0
TYPE_SYNC = 1

FATES = ("good", "payload", "crc", "start", "drop", "extra")

# Word of the data slot that an "extra" frame sends where its /T/ is due
EXTRA_WORD = 0x20202020


@dataclass
class Frame:
    type: int
    length: int
    first_valid: int
    first_offset: int
    record_count: int
    byte_count: int
    credit_count: int
    payload: bytes = b""
    fate: str = "good"

    @property
    def credits(self):
        return -(-self.length // CREDIT_BYTES)

    def header(self):
        h0 = (self.length & 0x3FF) | (self.type & 3) << 10 | (self.first_valid & 1) << 12 \
            | (self.first_offset & 0x1FF) << 13
        return [h0, self.record_count & 0xFFFFFFFF, self.byte_count & 0xFFFFFFFF,
                self.credit_count & 0xFFFFFFFF]

    def clean_words(self):
        """Header, payload and CRC words between /S/ and /T/, without injected errors."""
        padded = self.payload + bytes(-len(self.payload) % 4)
        payload_words = [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]
        body = self.header() + payload_words
        data = b"".join(word.to_bytes(4, "little") for word in body)
        return body + [crc32(data)]

    def words(self):
        """Words as sent, with a payload, CRC or slot error applied."""
        words = self.clean_words()
        if self.fate == "payload":
            # Flip one bit of the middle payload byte, which stays a data symbol
            offset = self.length // 2
            words[4 + offset // 4] ^= 1 << (8 * (offset % 4))
        elif self.fate == "crc":
            words[-1] ^= 0x00010000
        elif self.fate == "extra":
            # The CRC word is taken over the extra word as well
            body = words[:-1] + [EXTRA_WORD]
            words = words[:-1] + [crc32(b"".join(word.to_bytes(4, "little") for word in body)), EXTRA_WORD]
        return words

    def sync(self):
        return Frame(TYPE_SYNC, 0, 0, 0, self.record_count, self.byte_count, self.credit_count)


def split_stream(stream, lengths, record_base=0, byte_base=0, credit_base=0):
    """Data frames carrying a record stream, with payload lengths taken in turn
    from lengths (an iterator of values 1 to 512)."""
    stream = bytes(stream)
    frames = []
    record_count = record_base
    credit_count = credit_base
    position = 0
    previous_newline = True
    while position < len(stream):
        length = min(next(lengths), len(stream) - position)
        if not 1 <= length <= MAX_PAYLOAD:
            raise ValueError(f"frame length {length} is outside 1 to {MAX_PAYLOAD}")
        payload = stream[position:position + length]

        # Record starts inside this frame
        starts = []
        for i in range(length):
            if previous_newline:
                starts.append(i)
            previous_newline = payload[i] == 0x0A

        frame = Frame(TYPE_DATA, length, int(bool(starts)), starts[0] if starts else 0,
                      record_count, byte_base + position, credit_count, payload)
        frames.append(frame)
        record_count += len(starts)
        credit_count += frame.credits
        position += length
    return frames


def with_fate(frame, fate):
    if fate not in FATES:
        raise ValueError(f"unknown frame fate {fate!r}")
    return replace(frame, fate=fate)


def frame_slots(frame):
    """Slots of a frame as (four bytes, four K flags), /S/ and /T/ included."""
    start = K28_5 if frame.fate == "start" else K27_7
    slots = [(bytes([start] * 4), (1, 1, 1, 1))]
    slots += [(word.to_bytes(4, "little"), (0, 0, 0, 0)) for word in frame.words()]
    slots.append((bytes([K29_7] * 4), (1, 1, 1, 1)))
    return slots
