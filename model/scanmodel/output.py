"""Output link frames, record tags and entries."""
from dataclasses import dataclass

from .codec import K27_7, K28_3, K28_5, K29_7
from .crc import crc32
from .lanes import ALIGN_EVERY, LinkSender, capture_slots

LANES = 8
MAX_FRAME = 8200
CLOSE_AT = 4096
FRAGMENT = 4096
MAX_RECORD = 8192
TYPE_DATA = 1
TYPE_SYNC = 2

FLAG_BITS = {"host_evaluate": 52, "oversize": 53, "last": 54, "loss": 55, "malformed": 56}


@dataclass
class Entry:
    port: int
    sequence: int
    query_id: int = 0
    flags: frozenset = frozenset()
    payload: bytes = b""

    def tag(self):
        value = (self.sequence & 0xFFFFFFFF) | len(self.payload) << 32 | (self.port & 3) << 46 \
            | (self.query_id & 0xF) << 48
        for name in self.flags:
            value |= 1 << FLAG_BITS[name]
        return value.to_bytes(8, "little")

    def pack(self):
        return self.tag() + self.payload

    def describe(self):
        flags = ",".join(sorted(self.flags)) or "none"
        if "loss" in self.flags and len(self.payload) == 4:
            last = int.from_bytes(self.payload, "little")
            return f"port {self.port} loss {self.sequence} to {last}"
        return (f"port {self.port} seq {self.sequence} query {self.query_id} flags {flags} "
                f"length {len(self.payload)}")


def loss_notice(port, first, last, query_id=0):
    return Entry(port, first, query_id, frozenset({"loss"}), (last & 0xFFFFFFFF).to_bytes(4, "little"))


def parse_entries(payload):
    """Entries packed in a frame payload, and problems found in them."""
    entries = []
    problems = []
    position = 0
    while position < len(payload):
        if position + 8 > len(payload):
            problems.append(f"frame ends inside a tag at payload byte {position}")
            break
        tag = int.from_bytes(payload[position:position + 8], "little")
        length = tag >> 32 & 0x3FFF
        flags = frozenset(name for name, bit in FLAG_BITS.items() if tag >> bit & 1)
        if tag >> 57:
            problems.append(f"tag at payload byte {position} has reserved bits set")
        if length > MAX_RECORD:
            problems.append(f"tag at payload byte {position} has length {length}")
        body = payload[position + 8:position + 8 + length]
        if len(body) != length:
            problems.append(f"frame ends inside an entry at payload byte {position}")
            break
        entries.append(Entry(tag >> 46 & 3, tag & 0xFFFFFFFF, tag >> 48 & 0xF, flags, bytes(body)))
        position += 8 + length
    return entries, problems


@dataclass
class OutputFrame:
    type: int
    frame_number: int
    byte_count: int
    payload: bytes = b""

    def header(self):
        return (len(self.payload).to_bytes(2, "little") + bytes([self.type, self.frame_number & 0xFF])
                + (self.byte_count & 0xFFFFFFFF).to_bytes(4, "little"))

    def words(self):
        body = self.header() + self.payload + bytes(-len(self.payload) % 8)
        crc = crc32(body).to_bytes(4, "little") + bytes(4)
        return [body[i:i + 8] for i in range(0, len(body), 8)] + [crc]

    def slots(self):
        slots = [(bytes([K27_7] * LANES), (1,) * LANES)]
        slots += [(word, (0,) * LANES) for word in self.words()]
        slots.append((bytes([K29_7] * LANES), (1,) * LANES))
        return slots


def pack_frames(entries, frame_number=0, byte_count=0):
    """Data frames as the card's closing rules build them when entries come
    faster than the 2 us timeout."""
    frames = []
    current = b""
    for entry in entries:
        packed = entry.pack()
        if current and (len(current) + len(packed) > MAX_FRAME or len(current) >= CLOSE_AT):
            frames.append(OutputFrame(TYPE_DATA, frame_number, byte_count, current))
            frame_number += 1
            byte_count += len(current)
            current = b""
        current += packed
    if current:
        frames.append(OutputFrame(TYPE_DATA, frame_number, byte_count, current))
    return frames


def capture_of(frames, gap=4, skew_bits=None, start_bit=3):
    """Capture bytes of the output link sending frames after training."""
    sender = LinkSender(LANES)
    sender.train()
    for frame in frames:
        sender.frame(frame.slots())
        sender.idle(gap)
    sender.idle(64)
    return sender.capture(skew_bits, start_bit)


@dataclass
class LinkReport:
    entries: list
    problems: list
    frames: int = 0
    sync_frames: int = 0
    resent: int = 0
    cut: int = 0
    restarts: list = None   # index in entries at each restart of the numbering


def decode_capture(capture, allow_cut=False, restarts=False):
    """Entries carried by a captured output link, checked frame by frame. With
    restarts, a frame that starts the numbering again from 0 after a data-path
    reset is a restart, not a mismatch."""
    report = LinkReport([], [], restarts=[])
    expected_number = 0
    expected_bytes = 0
    sent = {}
    words = None
    start_time = 0

    def problem(time, text):
        report.problems.append(f"link bit {time}: {text}")

    in_error = False
    idles = 0
    for slot in capture_slots(capture, LANES):
        if slot.error:
            if words is not None:
                report.cut += 1
                if not allow_cut:
                    problem(slot.time, f"frame cut by {slot.error}")
                words = None
            elif not allow_cut and not in_error:
                problem(slot.time, f"{slot.error} between frames")
            in_error = True
            idles = 0
            continue
        in_error = False

        control = all(slot.kflags) and len(set(slot.data)) == 1
        if not control and any(slot.kflags):
            problem(slot.time, "slot mixes K and data symbols")
            words = None
            continue

        if words is None:
            if not control:
                problem(slot.time, "data slot outside a frame")
            elif slot.data[0] == K27_7:
                words = []
                start_time = slot.time
            elif slot.data[0] == K28_3:
                idles = 0
            elif slot.data[0] == K28_5:
                idles += 1
                if idles == ALIGN_EVERY:
                    problem(slot.time, f"{ALIGN_EVERY} idle slots without /A/")
            else:
                problem(slot.time, f"control symbol 0x{slot.data[0]:02x} outside a frame")
            continue

        if not control:
            words.append(slot.data)
            continue
        if slot.data[0] in (K28_5, K28_3):
            report.cut += 1
            if not allow_cut:
                problem(slot.time, "frame cut by idle")
            words = None
            continue
        if slot.data[0] != K29_7:
            problem(slot.time, f"control symbol 0x{slot.data[0]:02x} inside a frame")
            words = None
            continue

        frame_words, words = words, None
        if len(frame_words) < 2:
            problem(start_time, "frame shorter than a header and a CRC")
            continue
        header = frame_words[0]
        length = int.from_bytes(header[0:2], "little")
        frame_type = header[2]
        number = header[3]
        byte_count = int.from_bytes(header[4:8], "little")
        body = b"".join(frame_words[:-1])
        if crc32(body).to_bytes(4, "little") + bytes(4) != frame_words[-1]:
            problem(start_time, "CRC error")
            continue
        if len(frame_words) - 2 != -(-length // 8) or length > MAX_FRAME:
            problem(start_time, f"length {length} does not fit {len(frame_words) - 2} payload words")
            continue
        payload = body[8:8 + length]
        if any(body[8 + length:]):
            problem(start_time, "padding is not zero")

        restart = restarts and (number, byte_count) == (0, 0) != (expected_number, expected_bytes)
        if restart and not (frame_type == TYPE_DATA and sent.get((0, 0)) == payload):
            report.restarts.append(len(report.entries))
            sent = {}
            expected_number, expected_bytes = 0, 0
        if (number, byte_count) in sent and frame_type == TYPE_DATA:
            if sent[(number, byte_count)] != payload:
                problem(start_time, f"frame {number} sent again with other contents")
            report.resent += 1
            continue
        if number != expected_number or byte_count != expected_bytes:
            problem(start_time, f"frame_number {number} byte_count {byte_count}, expected "
                                f"{expected_number} and {expected_bytes}")
        if frame_type == TYPE_SYNC:
            if length:
                problem(start_time, f"sync frame with length {length}")
            report.sync_frames += 1
            expected_number, expected_bytes = number, byte_count
            continue
        if frame_type != TYPE_DATA:
            problem(start_time, f"frame type {frame_type}")
            continue
        if not length:
            problem(start_time, "data frame without an entry")

        entries, entry_problems = parse_entries(payload)
        for text in entry_problems:
            problem(start_time, text)
        report.entries.extend(entries)
        report.frames += 1
        sent[(number, byte_count)] = payload
        expected_number = (number + 1) & 0xFF
        expected_bytes = (byte_count + length) & 0xFFFFFFFF

    if words is not None:
        report.cut += 1
        if not allow_cut:
            problem(start_time, "capture ends inside a frame")
    return report
