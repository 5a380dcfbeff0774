#!/usr/bin/env python3
"""Full-length rate cases for the card testbench, and the rates measured from a run.

Usage: python3 tools/rate_case.py write <case> <directory>
       python3 tools/rate_case.py measure <case directory> <run directory>
       python3 tools/rate_case.py delay <capture> <capture to write> <idle periods>
       python3 tools/rate_case.py --list
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from scanmodel import query as querymod                                   # noqa: E402
from scanmodel.cases import (COMMIT_PENDING, COUNTER_BASE, COUNTER_OFFSETS,  # noqa: E402
                             REGISTER_ID, REGISTER_REFUSED, REGISTER_SLOTS, REGISTER_STATUS,
                             REGISTER_SNAPSHOT, REGISTER_VERSION, hex_words)
from scanmodel.check import read_capture                                  # noqa: E402
from scanmodel.codec import K27_7, K29_7                                  # noqa: E402
from scanmodel.expect import NEWLINE, RecordItem, port_items, read_expect, write_expect  # noqa: E402
from scanmodel.lanes import capture_slots                                 # noqa: E402
from scanmodel.output import parse_entries                                # noqa: E402
from scanmodel.records import stream                                      # noqa: E402
from scanmodel.storage import MAX_PAYLOAD, split_stream                   # noqa: E402

PORTS = 4
VALUE_BYTES = 32

# Acceptance share, record length without the newline, records per port and
# record layout. 1536 records of 128 bytes and their newlines fill 387 frames,
# 1.05 ms at the full port rate. The throttled case runs 2.3 times as long,
# because the rings and FIFOs take about 1.2 ms of its excess input before the
# first credit waits. Records of 120 bytes are 2.5 C for 18 slots (C of 48
# cycles), and 2048 of them fill 484 frames. Records of 127 bytes fill 384
# frames with 1536 records.
CASES = {
    "rate_string_slots": (0.05, 128, 1536, "plain"),
    "rate_half_acceptance": (0.50, 128, 1536, "plain"),
    "rate_throttled": (0.60, 128, 3584, "plain"),
    "rate_escaped_values": (0.05, 128, 1536, "escaped"),
    "rate_bound_records": (0.05, 120, 2048, "plain"),
    "rate_dense_short_keys": (0.05, 128, 1536, "dense"),
    "rate_small_skipped_objects": (0.05, 128, 1536, "objects"),
    "rate_one_letter_keys": (0.05, 128, 1536, "letters"),
    "rate_short_pairs_127": (0.05, 127, 1536, "pairs"),
    "rate_spread_slots": (0.05, 128, 1536, "spread"),
    "rate_nested_objects": (0.05, 128, 1536, "nested"),
    "rate_nested_above_leaf": (0.05, 128, 1536, "above_leaf"),
}

# After the last frame the card still holds up to 4 KB of receive FIFO and
# 32 KB of rings per port and 16 KB of output FIFO, about 430 us of output
DRAIN_NS = 600000

# Link figures of the design specification, section "Link framing". The
# output figure is that of the 4096-byte frames of a backlog, above the
# section's lower bound of 395.4 MB/s, so a throttled run is held to more.
SLOT_NS = 20.0
PORT_FRAME_SLOTS = 136
PORT_CAPACITY = MAX_PAYLOAD / (PORT_FRAME_SLOTS * SLOT_NS) * 1000.0
OUTPUT_CAPACITY = 396.1
OUTPUT_LANES = 8
OUTPUT_BIT_NS = 2.0
TAG_BYTES = 8

# One percent covers the frames cut at the edges of the measuring window and
# the uneven placement of accepted records
ALLOWANCE = 0.99


class CaseError(ValueError):
    pass


# Two slots a constant, str_eq and str_prefix, so 18 slots fit in 9
# products. The constants differ only in their last two bytes, so no slot can
# be decided before the value's last byte pair.
PREFIX = b"warehouse-2291/lot-0077/sku-00"
CONSTANTS = [PREFIX + bytes([a, b]) for a in b"AB" for b in b"cdefghij"][:querymod.SLOTS // 2]


def worst_query():
    """Every slot a 32-byte string test on the record's last value."""
    slots = []
    for constant in CONSTANTS:
        slots.append({"op": "str_eq", "path": 0, "const": constant})
        slots.append({"op": "str_prefix", "path": 0, "const": constant})
    return querymod.from_dict({
        "query_id": 1,
        "paths": [["sku"]],
        "slots": slots,
        "products": [{"care": [2 * k, 2 * k + 1]} for k in range(len(CONSTANTS))],
    })


# Records of one-digit values can only meet numeric slots, so the short-pair
# case tests its last value q with an int_eq and an int_range slot for each
# of the digits 1 to 9, one read each. Rejected records end in "q":0.
PAIR_KEY = b"q"
PAIR_DIGITS = range(1, querymod.SLOTS // 2 + 1)


def digit_query():
    slots = []
    for digit in PAIR_DIGITS:
        slots.append({"op": "int_eq", "path": 0, "low": digit})
        slots.append({"op": "int_range", "path": 0, "low": digit, "high": 9})
    return querymod.from_dict({
        "query_id": 1,
        "paths": [[PAIR_KEY.decode()]],
        "slots": slots,
        "products": [{"care": [2 * k, 2 * k + 1]} for k in range(len(PAIR_DIGITS))],
    })


# Slots spread over many values
# Sixteen one-letter paths, slot s a 32-byte str_eq on path s and slots 16 and
# 17 a str_prefix of the same constants on paths 0 and 1. Every value then has
# a walk of its own, two reads a slot, and product k is true only when path k
# holds its constant.
SPREAD_KEYS = [bytes([c]) for c in b"abcdefghijklmnop"]
SPREAD_CONSTANTS = [PREFIX + bytes([a, b]) for a in b"AB" for b in b"cdefghij"]


def spread_query():
    slots = [{"op": "str_eq", "path": k, "const": SPREAD_CONSTANTS[k]} for k in range(16)]
    slots += [{"op": "str_prefix", "path": k, "const": SPREAD_CONSTANTS[k]} for k in range(2)]
    return querymod.from_dict({
        "query_id": 1,
        "paths": [[key.decode()] for key in SPREAD_KEYS],
        "slots": slots,
        "products": [{"care": [k, 16 + k] if k < 2 else [k]} for k in range(16)],
    })


def spread_record(rng, accepted_path, length):
    """All 16 paths with one-letter values, the last one empty, which is
    exactly 128 bytes. An accepted record carries its path's constant and
    drops pairs from the end to keep the length."""
    values = [bytes([rng.choice(LETTERS)]) for _ in SPREAD_KEYS[:-1]] + [b""]
    pairs = list(zip(SPREAD_KEYS, values))
    if accepted_path is not None:
        pairs[accepted_path] = (SPREAD_KEYS[accepted_path], SPREAD_CONSTANTS[accepted_path])

    def text():
        return b"{" + b",".join(b'"' + key + b'":"' + value + b'"' for key, value in pairs) + b"}"

    while len(text()) > length:
        last = max(k for k in range(len(pairs)) if accepted_path is None or
                   pairs[k][0] != SPREAD_KEYS[accepted_path])
        del pairs[last]
    filler = next(k for k in range(len(pairs)) if accepted_path is None or
                  pairs[k][0] != SPREAD_KEYS[accepted_path])
    key, value = pairs[filler]
    pairs[filler] = (key, value + bytes(rng.choice(LETTERS) for _ in range(length - len(text()))))
    return text()


def case_query(name):
    layout = CASES[name][3]
    if layout == "pairs":
        return digit_query()
    if layout == "spread":
        return spread_query()
    if layout in ("nested", "above_leaf"):
        return nested_query()
    return worst_query()


def rejected_value(rng):
    while True:
        value = PREFIX + bytes([rng.choice(b"ABCDEFG"), rng.choice(b"cdefghijk")])
        if value not in CONSTANTS:
            return value


def port_records(seed, share, length, count, escaped):
    """Records of exactly length bytes, the accepted ones placed at random
    with an exact count."""
    rng = random.Random(seed)
    accepted = set(rng.sample(range(count), round(share * count)))
    texts = []
    for n in range(count):
        value = rng.choice(CONSTANTS) if n in accepted else rejected_value(rng)
        head = b'{"id":%07d,"note":"' % n
        tail = b'","sku":"' + (value.replace(b"/", b"\\/") if escaped else value) + b'"}'
        filler = bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz0123456789 ")
                       for _ in range(length - len(head) - len(tail)))
        texts.append(head + filler + tail)
        if len(texts[-1]) != length or len(value) != VALUE_BYTES:
            raise CaseError(f"record {n} has {len(texts[-1])} bytes")
    return texts


# Short pairs
# A pair and its comma take 6 to 12 bytes, so any length from 6 up can be
# filled exactly by drawing pairs until 12 bytes or fewer are left. A mix
# weighs keys of one, two and three letters, and values of one digit, two
# digits, a boolean and a string of one to three letters.
LETTERS = b"abcdefghijklmnopqrstuvwxyz"
SHORT_PAIR_MAX = 12
MIXED = ((90, 6, 4), (90, 4, 3, 3))
ONE_LETTER = ((1, 0, 0), (1, 0, 0, 0))


def short_value(rng, weights):
    kind = rng.choices(range(4), weights)[0]
    if kind == 0:
        return b"%d" % rng.randrange(10)
    if kind == 1:
        return b"%d" % rng.randrange(10, 100)
    if kind == 2:
        return rng.choice([b"true", b"false"])
    return b'"' + bytes(rng.choice(LETTERS) for _ in range(rng.randrange(1, 4))) + b'"'


def new_key(rng, used, size):
    while True:
        key = bytes(rng.choice(LETTERS) for _ in range(size))
        if key not in used and key != b"sku":
            used.add(key)
            return key


def short_pair(rng, used, largest, mix):
    while True:
        key_size = rng.choices((1, 2, 3), mix[0])[0]
        value = short_value(rng, mix[1])
        if key_size + len(value) + 4 <= largest:
            return b'"' + new_key(rng, used, key_size) + b'":' + value + b","


def exact_pair(rng, used, size):
    choices = []
    for key_size in (1, 2, 3):
        width = size - key_size - 4
        if width == 1:
            choices.append((key_size, b"%d" % rng.randrange(10)))
        elif width == 2:
            choices.append((key_size, b"%d" % rng.randrange(10, 100)))
        elif width in (4, 5):
            choices.append((key_size, b"true" if width == 4 else b"false"))
        if 3 <= width <= 5:
            choices.append((key_size, b'"' + bytes(rng.choice(LETTERS) for _ in range(width - 2)) + b'"'))
    key_size, value = rng.choice(choices)
    return b'"' + new_key(rng, used, key_size) + b'":' + value + b","


def short_pairs(rng, used, size, mix=MIXED):
    if size != 0 and size < 6:
        raise CaseError(f"{size} bytes cannot be filled with short pairs")
    text = b""
    while size - len(text) > SHORT_PAIR_MAX:
        text += short_pair(rng, used, size - len(text) - 6, mix)
    if size > len(text):
        text += exact_pair(rng, used, size - len(text))
    return text


def sku_tail(value):
    return b'"sku":"' + value + b'"}'


def dense_record(rng, value, length, mix):
    """Short pairs only, the last one the queried key. A rejected record holds
    a short string there, which still costs the whole slot walk, and only an
    accepted one carries the 32-byte value."""
    if value is None:
        value = bytes(rng.choice(LETTERS) for _ in range(rng.randrange(1, 4)))
    tail = sku_tail(value)
    return b"{" + short_pairs(rng, set(), length - 1 - len(tail), mix) + tail


# Small skipped objects
# Every record starts on a 16-byte ring block, so block boundaries lie at
# record offsets 16, 32, 48 and so on. Each 7-byte object {"k":1} is placed
# with at least one byte on either side of its boundary.
OBJECT_BYTES = 7
OBJECTS = 4


def object_layout(rng, boundaries, position, end):
    """(filler bytes, key length) ahead of each object, so that object i
    crosses boundaries[i] and the last filler ends exactly at end."""
    if not boundaries:
        gap = end - position
        return [] if gap == 0 or gap >= 6 else None
    boundary = boundaries[0]
    options = []
    for start in range(boundary - OBJECT_BYTES + 1, boundary):
        for key_size in (1, 2, 3, 4):
            filler = start - key_size - 3 - position
            if filler == 0 or filler >= 6:
                options.append((filler, key_size, start))
    rng.shuffle(options)
    for filler, key_size, start in options:
        rest = object_layout(rng, boundaries[1:], start + OBJECT_BYTES + 1, end)
        if rest is not None:
            return [(filler, key_size)] + rest
    return None


def object_record(rng, value, length):
    tail = sku_tail(value or rejected_value(rng))
    end = length - len(tail)
    candidates = list(range(16, end - 2, 16))
    while True:
        boundaries = sorted(rng.sample(candidates, OBJECTS))
        layout = object_layout(rng, boundaries, 1, end)
        if layout is not None:
            break
    used = set()
    text = b"{"
    for filler, key_size in layout:
        text += short_pairs(rng, used, filler)
        key = new_key(rng, used, key_size)
        inner = b'{"' + bytes([rng.choice(LETTERS)]) + b'":%d}' % rng.randrange(10)
        text += b'"' + key + b'":' + inner + b","
    text += short_pairs(rng, used, end - len(text)) + tail
    return text


# Short pairs of the design review's D2
# Twenty pairs such as "k":1, under distinct one-letter keys, and "q" last
# make 21 pairs in 127 bytes.
PAIRS = 21


def pair_record(rng, digit):
    keys = rng.sample([bytes([c]) for c in LETTERS if c != PAIR_KEY[0]], PAIRS - 1)
    pairs = [b'"' + key + b'":%d' % rng.randrange(10) for key in keys]
    pairs.append(b'"' + PAIR_KEY + b'":%d' % digit)
    return b"{" + b",".join(pairs) + b"}"


# Nested paths
# Six paths of three to eight keys. Path 0 ends in a digit at level 3 that
# decides the verdict through an int_eq and an int_range slot for each of the
# digits 1 to 6. Slots 12 to 17 read the leaves of the deeper paths, which
# hold digits 0 to 8, so their products are false on every record but the
# leaves must still be found and walked.
NESTED_PATHS = [b"a b c", b"a b d e", b"a f g h i", b"a f g h j k", b"m n o p r s t",
                b"m n o p r s u v"]
NESTED_PATHS = [path.split() for path in NESTED_PATHS]
NESTED_DIGITS = range(1, 7)


def nested_query():
    slots = []
    for digit in NESTED_DIGITS:
        slots.append({"op": "int_eq", "path": 0, "low": digit})
        slots.append({"op": "int_range", "path": 0, "low": digit, "high": 9})
    slots += [{"op": "int_eq", "path": p, "low": 9} for p in range(1, len(NESTED_PATHS))]
    slots.append({"op": "int_range", "path": len(NESTED_PATHS) - 1, "low": 10, "high": 99})
    products = [{"care": [2 * k, 2 * k + 1]} for k in range(len(NESTED_DIGITS))]
    products += [{"care": [s]} for s in range(2 * len(NESTED_DIGITS), querymod.SLOTS)]
    return querymod.from_dict({
        "query_id": 1,
        "paths": [[key.decode() for key in path] for path in NESTED_PATHS],
        "slots": slots,
        "products": products,
    })


# Keys that no path uses at any level, for the unmatched objects. A member
# and its comma take 12 bytes with a one-letter key and a 7-byte object, and
# 26 with a two-letter key and a 20-byte object.
UNMATCHED_KEYS = b"lqwxyz"
MEMBER_SMALLEST = 12
MEMBER_LARGEST = 26


def small_object(rng, size):
    """An object of exactly size bytes (7 to 20), flat or holding another."""
    shapes = []
    if size >= 13:
        shapes.append("nested")
    if size >= 10:
        shapes.append("string")
    shapes.append("number")
    shape = rng.choice(shapes)
    key = bytes([rng.choice(LETTERS)])
    if shape == "nested":
        inner = small_object(rng, size - 6)
        return b'{"' + key + b'":' + inner + b"}"
    if shape == "string":
        room = size - 8
        key_size = rng.randrange(1, min(room, 3) + 1)
        key = bytes(rng.choice(LETTERS) for _ in range(key_size))
        return b'{"' + key + b'":"' + bytes(rng.choice(LETTERS) for _ in range(room - key_size + 1)) + b'"}'
    room = size - 6
    key_size = rng.randrange(1, min(room, 3) + 1)
    key = bytes(rng.choice(LETTERS) for _ in range(key_size))
    digits = room - key_size + 1
    return b'{"' + key + b'":' + b"%d" % rng.randrange(10 ** (digits - 1), 10 ** digits) + b"}"


def unmatched_member(rng, used, size):
    """'"key":{...}' of exactly size bytes, the comma not counted."""
    key_size = 1 if size - 4 <= 20 and (size - 5 < 7 or rng.random() < 0.5) else 2
    while True:
        key = bytes(rng.choice(UNMATCHED_KEYS) for _ in range(key_size))
        if key not in used:
            used.add(key)
            break
    inner = small_object(rng, size - key_size - 3)
    if not 7 <= len(inner) <= 20:
        raise CaseError(f"unmatched object of {len(inner)} bytes")
    return b'"' + key + b'":' + inner


def member_sizes(rng, total):
    """Sizes of members and their commas that add up to total exactly."""
    if total < MEMBER_SMALLEST:
        raise CaseError(f"{total} bytes cannot hold an unmatched object")
    sizes = []
    while total > MEMBER_LARGEST:
        size = rng.randrange(MEMBER_SMALLEST, min(MEMBER_LARGEST, total - MEMBER_SMALLEST) + 1)
        sizes.append(size)
        total -= size
    if total:
        sizes.append(total)
    return sizes


class Node:
    """Object under construction: scalar members and child objects by key."""

    def __init__(self):
        self.members = []

    def child(self, key):
        for name, value in self.members:
            if name == key and isinstance(value, Node):
                return value
        node = Node()
        self.members.append((key, node))
        return node

    def text(self):
        parts = []
        for key, value in self.members:
            inner = value.text() if isinstance(value, Node) else value
            parts.append(inner if key is None else b'"' + key + b'":' + inner)
        return b"{" + b",".join(parts) + b"}"


def nested_record(rng, digit, length, above_leaf):
    """Path 0 and one deeper path, with unmatched objects of 7 to 20 bytes
    beside the matched ones. They sit at levels 1 to 3, or with above_leaf
    in the object that holds the parent of a matched leaf."""
    root = Node()
    chains = [0, rng.randrange(1, len(NESTED_PATHS))]
    places = []
    for p in chains:
        node = root
        path = NESTED_PATHS[p]
        parents = [root]
        for key in path[:-1]:
            node = node.child(key)
            parents.append(node)
        leaf = digit if p == 0 else rng.randrange(9)
        node.members.append((path[-1], b"%d" % leaf))
        if above_leaf:
            places.append(parents[-2])
        else:
            places.extend(parents[:3])

    # Unmatched members fill the record exactly
    used = set()
    total = length - len(root.text())
    for size in member_sizes(rng, total):
        node = rng.choice(places)
        member = unmatched_member(rng, used, size - 1)
        node.members.insert(rng.randrange(len(node.members) + 1), (None, member))
    text = root.text()
    if len(text) != length:
        raise CaseError(f"nested record has {len(text)} bytes")
    return text


def shaped_records(seed, share, length, count, layout):
    """Records of exactly length bytes, the accepted ones placed at random
    with an exact count."""
    rng = random.Random(seed)
    accepted = set(rng.sample(range(count), round(share * count)))
    texts = []
    for n in range(count):
        value = rng.choice(CONSTANTS) if n in accepted else None
        if layout == "pairs":
            texts.append(pair_record(rng, rng.choice(PAIR_DIGITS) if n in accepted else 0))
        elif layout == "spread":
            texts.append(spread_record(rng, rng.randrange(16) if n in accepted else None, length))
        elif layout == "objects":
            texts.append(object_record(rng, value, length))
        elif layout in ("nested", "above_leaf"):
            digit = rng.choice(NESTED_DIGITS) if n in accepted else 0
            texts.append(nested_record(rng, digit, length, layout == "above_leaf"))
        else:
            mix = ONE_LETTER if layout == "letters" else MIXED
            texts.append(dense_record(rng, value, length, mix))
        if len(texts[-1]) != length:
            raise CaseError(f"record {n} has {len(texts[-1])} bytes")
    return texts


def case_records(name, port):
    share, length, count, layout = CASES[name]
    seed = 1000 + 10 * list(CASES).index(name) + port
    if layout in ("plain", "escaped"):
        return port_records(seed, share, length, count, layout == "escaped")
    return shaped_records(seed, share, length, count, layout)


def full_frames():
    while True:
        yield MAX_PAYLOAD


def write_case(name, directory):
    count = CASES[name][2]
    query = case_query(name)
    banner = f"generated by python3 tools/rate_case.py write {name}, do not edit\n"
    os.makedirs(directory, exist_ok=True)

    # Frames and expected entries
    items = {}
    frames = {}
    counts = {}
    for p in range(PORTS):
        data = stream(case_records(name, p))
        if len(data) % MAX_PAYLOAD:
            raise CaseError(f"{name} port {p}: {len(data)} bytes do not fill whole frames")
        frames[p] = split_stream(data, full_frames())
        model = port_items(p, frames[p], [query])
        if model.unfixed:
            raise CaseError(f"{name} port {p}: records with open verdicts {model.unfixed[:3]}")
        items[p] = model.items
        outcomes = [item.outcomes[query.query_id] for item in model.items]
        counts[p] = {"accepted": outcomes.count("accept"), "host_evaluate": 0,
                     "rejected": outcomes.count("reject"), "oversize": 0, "lost": 0,
                     "frames": len(frames[p]), "bytes": len(data)}
        if counts[p]["accepted"] + counts[p]["rejected"] != count:
            raise CaseError(f"{name} port {p}: the model flags records that should be decided")
    write_expect(os.path.join(directory, "expect.txt"), [query], items)

    for p in range(PORTS):
        with open(os.path.join(directory, f"port{p}_frames.txt"), "w", encoding="ascii") as handle:
            handle.write(banner)
            for index, frame in enumerate(frames[p]):
                words = frame.words()
                handle.write(f"frame {index} {frame.credit_count} {frame.credits} {len(words)}\n")
                handle.write(hex_words(frame.sync().words()))
                handle.write(hex_words(words))
            handle.write("end\n")
        with open(os.path.join(directory, f"port{p}_events.txt"), "w", encoding="ascii") as handle:
            handle.write(banner + "end\n")

    # Register script
    lines = [banner.rstrip("\n")]

    def read(address, value, mask=0xFFFFFFFF):
        lines.append(f"read {address:04x} 1")
        lines.append(f"{value:08x} {mask:08x}")

    read(REGISTER_ID, 0x4A534346)
    read(REGISTER_VERSION, 0x00020000)
    read(REGISTER_SLOTS, querymod.SLOTS)
    words = querymod.image(query)
    for address, data in querymod.bursts(querymod.changes({}, words), words, join=3):
        lines.append(f"write {address:04x} {len(data)}")
        lines.append(hex_words(data).rstrip("\n"))
    lines.append(f"commit {query.query_id}")
    lines.append(f"poll {REGISTER_STATUS:04x} {COMMIT_PENDING:08x} 00000000 200000")
    read(REGISTER_STATUS, query.query_id << 12, 0xF100)
    read(REGISTER_REFUSED, 0)
    lines.append("start")
    lines.append(f"wait_done {DRAIN_NS}")
    lines.append(f"write {REGISTER_SNAPSHOT:04x} 1")
    lines.append("00000001")
    for p in range(PORTS):
        for key, offset in COUNTER_OFFSETS.items():
            read(COUNTER_BASE + 16 * p + offset, counts[p][key])
    lines.append("end")
    with open(os.path.join(directory, "spi.txt"), "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(directory, "tx_credit.txt"), "w", encoding="ascii") as handle:
        handle.write(banner + "limit 0 7fffffff\nend\n")


# Measurement

class MeasureError(ValueError):
    pass


def read_dump(path):
    with open(path, encoding="ascii") as handle:
        try:
            return bytes(int(line, 16) for line in handle if line.strip())
        except ValueError:
            raise MeasureError(f"{path}: a line is not a hex digit") from None


def link_frames(slots, lanes):
    """(start bit, end bit, type, length, words) of every frame found on a
    link. A storage frame has its type in header bits 11:10, an output frame
    in byte 2."""
    frames = []
    start = None
    words = []
    errors = []
    for slot in slots:
        if slot.error:
            errors.append(slot)
            start = None
            continue
        control = all(slot.kflags)
        if control and slot.data[0] == K27_7:
            start, words = slot.time, []
        elif control and slot.data[0] == K29_7 and start is not None:
            if not words:
                raise MeasureError(f"frame without a header at bit {start}")
            header = words[0]
            if lanes == 4:
                kind, length = header[1] >> 2 & 3, int.from_bytes(header[0:2], "little") & 0x3FF
            else:
                kind, length = header[2], int.from_bytes(header[0:2], "little")
            frames.append((start, slot.time + 10, kind, length, words))
            start = None
        elif not control and start is not None:
            words.append(slot.data)

    # A dump that ends inside an /A/ slot shows a lane alignment error after
    # the traffic, which does not count
    for slot in errors:
        if frames and slot.time < frames[-1][1]:
            raise MeasureError(f"{slot.error} at bit {slot.time}")
    return frames


def port_rate(dump_path):
    slots = capture_slots(read_dump(dump_path), 4)
    frames = link_frames(slots, 4)
    data = [f for f in frames if f[2] == 0]
    if len(data) < 2:
        raise MeasureError(f"{dump_path}: {len(data)} data frames decoded")
    syncs_between = sum(1 for f in frames if f[2] == 1 and data[0][0] < f[0] < data[-1][0])

    # Each data frame is followed by exactly one idle slot unless it waited
    wait_slots = 0
    waits = 0
    first_wait = None
    for previous, following in zip(data, data[1:]):
        gap = (following[0] - previous[1]) // 10 - 1
        if gap > 0:
            waits += 1
            wait_slots += gap
            if first_wait is None:
                first_wait = previous[1]
    span_slots = (data[-1][1] - data[0][0]) // 10 + 1
    payload = sum(f[3] for f in data)

    # Stream offset and arrival bit of every record's newline, numbered from
    # the record count of the first frame
    arrivals = {}
    sequence = int.from_bytes(data[0][4][1], "little")
    for start, end, _, length, words in data:
        offset = int.from_bytes(words[2], "little")
        for position, byte in enumerate(b"".join(words[4:])[:length]):
            if byte == NEWLINE:
                arrivals[sequence] = (offset + position + 1, end)
                sequence += 1
    return {
        "frames": len(data),
        "payload": payload,
        "first_us": data[0][0] * SLOT_NS / 10 / 1000.0,
        "span_us": span_slots * SLOT_NS / 1000.0,
        "rate": payload / (span_slots * SLOT_NS) * 1000.0,
        "waits": waits,
        "wait_us": wait_slots * SLOT_NS / 1000.0,
        "syncs": syncs_between,
        "data": data,
        "arrivals": arrivals,
        "settled": first_wait if first_wait is not None else data[0][0],
    }


def output_rate(capture_path, expectation):
    slots = capture_slots(read_capture(capture_path), OUTPUT_LANES)
    frames = link_frames(slots, OUTPUT_LANES)
    data = [f for f in frames if f[2] == 1]
    if not data:
        raise MeasureError(f"{capture_path}: no data frame decoded")
    span_bits = data[-1][1] - data[0][0]
    frame_bits = sum(f[1] - f[0] for f in data)
    payload = sum(f[3] for f in data)
    entries = sum(1 for items in expectation.ports.values() for item in items
                  if isinstance(item, RecordItem) and item.data)
    departures = {}
    for start, _, _, length, words in data:
        for entry in parse_entries(b"".join(words[1:-1])[:length])[0]:
            if not entry.flags:
                departures.setdefault(entry.port, []).append((entry.sequence, start))
    return {
        "frames": len(data),
        "payload": payload,
        "records": payload - TAG_BYTES * entries,
        "span_us": span_bits * OUTPUT_BIT_NS / 1000.0,
        "rate": payload / (span_bits * OUTPUT_BIT_NS) * 1000.0,
        "utilization": frame_bits / span_bits,
        "largest": max(f[3] for f in data),
        "departures": departures,
    }


def expected_input(expectation, ports):
    """Input rate of the four ports that the specification's link figures
    allow, from the share of the input that goes out as entries."""
    returned = sum(len(item.data) + TAG_BYTES for items in expectation.ports.values()
                   for item in items if isinstance(item, RecordItem) and item.data)
    share = returned / sum(port["payload"] for port in ports)
    if share * PORTS * PORT_CAPACITY <= OUTPUT_CAPACITY:
        return PORTS * PORT_CAPACITY, share
    return OUTPUT_CAPACITY / share, share


def steady_input(ports):
    """Input of the four ports together in the window where every port is
    sending and, if any port waited for credit, every port has waited once.
    Bit times of the four lane dumps count from the same start."""
    first = max(port["settled"] for port in ports)
    last = min(port["data"][-1][1] for port in ports)
    if last - first < 1000 * 10:
        return None, max(last - first, 0) // 10
    # A frame counts with the part of its slots, trailing idle included, that
    # lies inside the window
    payload = 0.0
    for port in ports:
        for start, end, _, length, _ in port["data"]:
            end += 10
            overlap = min(end, last) - max(start, first)
            if overlap > 0:
                payload += length * overlap / (end - start)
    return payload / ((last - first) * SLOT_NS / 10) * 1000.0, first * SLOT_NS / 10 / 1000.0, \
        last * SLOT_NS / 10 / 1000.0, (last - first) // 10


def sustained_rate(port, departures):
    """Stream bytes over output time between two accepted records of a port.
    We pick the record with the least latency in the first and in the last
    quarter, so the 2 us close timer of the output frames drops out. The
    latency has a fixed offset, because the lane dumps and the capture start
    at different times."""
    latencies = []
    for sequence, start in departures:
        if sequence not in port["arrivals"]:
            raise MeasureError(f"entry for sequence {sequence}, which never arrived")
        offset, arrival = port["arrivals"][sequence]
        latencies.append((start * OUTPUT_BIT_NS - arrival * SLOT_NS / 10, offset, start))
    if len(latencies) < 8:
        raise MeasureError(f"{len(latencies)} accepted records, too few to measure the card's own rate")
    quarter = len(latencies) // 4
    early = min(latencies[:quarter])
    late = min(latencies[-quarter:])
    if late[2] <= early[2]:
        raise MeasureError("the first and last accepted records left in one output frame")
    rate = (late[1] - early[1]) / ((late[2] - early[2]) * OUTPUT_BIT_NS) * 1000.0
    return {"rate": rate, "growth_us": (late[0] - early[0]) / 1000.0,
            "span_us": (late[2] - early[2]) * OUTPUT_BIT_NS / 1000.0}


def measure(case_dir, run_dir):
    expectation = read_expect(os.path.join(case_dir, "expect.txt"))
    problems = []

    sim_log = os.path.join(run_dir, "sim.log")
    check_log = os.path.join(run_dir, "check.log")
    with open(sim_log, encoding="ascii", errors="replace") as handle:
        results = [line.strip() for line in handle if line.startswith("scan_card_tb:")]
    testbench = "scan_card_tb: PASS" in results
    simulated = next((line for line in results if " simulated " in line), "scan_card_tb: no end of run")
    with open(check_log, encoding="ascii", errors="replace") as handle:
        last = (handle.read().strip().splitlines() or [""])[-1]
    checker = last.endswith(" 0 failed") and not last.startswith("0 passed")
    if not testbench:
        problems.append("the testbench did not pass")
    if not checker:
        problems.append(f"the checker did not pass ({last})")

    ports = [port_rate(os.path.join(run_dir, "lanes", f"port{p}_lanes.txt")) for p in range(PORTS)]
    for p, port in enumerate(ports):
        with open(os.path.join(case_dir, f"port{p}_frames.txt"), encoding="ascii") as handle:
            sent = sum(1 for line in handle if line.startswith("frame "))
        if port["frames"] != sent:
            problems.append(f"port {p}: {port['frames']} data frames on the lanes, {sent} in the case")
    output = output_rate(os.path.join(run_dir, "capture.txt"), expectation)
    target, share = expected_input(expectation, ports)
    # A slow card whose ports first wait for credit near their end leaves no
    # shared window. The rate together then fails unmeasured, and the figures
    # of each port still print.
    steady = steady_input(ports)
    total = steady[0]
    card = []
    for p, port in enumerate(ports):
        try:
            card.append(sustained_rate(port, output["departures"].get(p, [])))
        except MeasureError as error:
            card.append({"rate": None, "error": str(error)})

    print(f"{os.path.basename(os.path.normpath(case_dir))}, {simulated}")
    print(f"output share of the input {share:.3f}, expected input {target:.1f} MB/s "
          f"(ports {PORTS * PORT_CAPACITY:.1f}, output {OUTPUT_CAPACITY})")
    print("port  frames  first us  span us  MB/s    of 188.2  waits  wait us  sync frames  "
          "card MB/s  latency growth us")
    for p, port in enumerate(ports):
        own = "-          -" if card[p]["rate"] is None else \
            f"{card[p]['rate']:<9.1f}  {card[p]['growth_us']:.1f} in {card[p]['span_us']:.0f}"
        print(f"{p:<4}  {port['frames']:<6}  {port['first_us']:<8.1f}  {port['span_us']:<7.1f}  "
              f"{port['rate']:<6.1f}  {port['rate'] / PORT_CAPACITY:<8.1%}  {port['waits']:<5}  "
              f"{port['wait_us']:<7.1f}  {port['syncs']:<11}  {own}")
    if total is None:
        print(f"ports together not measured, {steady[1]} slots of steady traffic shared")
    else:
        print(f"ports together {total:.1f} MB/s from {steady[1]:.1f} to {steady[2]:.1f} us, "
              f"{total / target:.1%} of the expected input")
    print(f"output: {output['frames']} data frames over {output['span_us']:.1f} us, "
          f"{output['rate']:.1f} MB/s of entries ({output['records'] / output['payload']:.1%} record bytes), "
          f"utilization {output['utilization']:.1%}, largest frame {output['largest']} bytes")
    print(f"testbench {'pass' if testbench else 'FAIL'}, checker {'pass' if checker else 'FAIL'} ({last})")

    if total is None:
        problems.append(f"the ports share {steady[1]} slots of steady traffic after their first "
                        f"credit waits, fewer than 1000, so their rate together is not measured")
    elif total < ALLOWANCE * target:
        problems.append(f"the ports carry {total:.1f} MB/s, below {ALLOWANCE:.0%} of {target:.1f}")
    if target >= PORTS * PORT_CAPACITY:
        for p, port in enumerate(ports):
            if port["rate"] < ALLOWANCE * PORT_CAPACITY:
                problems.append(f"port {p} carries {port['rate']:.1f} MB/s, below "
                                f"{ALLOWANCE:.0%} of {PORT_CAPACITY:.1f}")
            if port["waits"]:
                problems.append(f"port {p} waited {port['waits']} times for credit")
            if card[p]["rate"] is None:
                problems.append(f"port {p}: {card[p]['error']}")
            elif card[p]["rate"] < ALLOWANCE * PORT_CAPACITY:
                problems.append(f"port {p}: the card takes {card[p]['rate']:.1f} MB/s, below "
                                f"{ALLOWANCE:.0%} of {PORT_CAPACITY:.1f}")
    for text in problems:
        print(f"FAIL {text}")
    print(f"rate: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


# Planted delay
# One /A/ and fifteen idle slots repeat every 160 bits between output frames,
# so copies of that period can be spliced in without a code or disparity
# error. Entries after the splice then leave late, as from a card that falls
# behind while its ports still run at the full rate.
IDLE_PERIOD = 160


def delayed_capture(source, target, periods):
    values = read_capture(source)
    frames = [f for f in link_frames(capture_slots(values, OUTPUT_LANES), OUTPUT_LANES) if f[2] == 1]
    if not frames:
        raise MeasureError(f"{source}: no data frame decoded")
    position = frames[len(frames) // 2][1]

    def periodic(start):
        return all(values[i] == values[i + IDLE_PERIOD] for i in range(start - 10, start + IDLE_PERIOD + 10))

    while position + 2 * IDLE_PERIOD + 10 <= len(values) and not periodic(position):
        position += 1
    if position + 2 * IDLE_PERIOD + 10 > len(values):
        raise MeasureError(f"{source}: no idle stretch after the middle frame")
    chunk = values[position:position + IDLE_PERIOD]
    delayed = values[:position] + chunk * periods + values[position:]
    with open(target, "w", encoding="ascii") as handle:
        handle.write("".join(f"{value:02x}\n" for value in delayed))
    print(f"{periods * IDLE_PERIOD * OUTPUT_BIT_NS / 1000.0:.1f} us of idle slots spliced in "
          f"at link bit {position}")


def main(argv):
    if argv == ["--list"]:
        print("\n".join(CASES))
        return 0
    if len(argv) == 3 and argv[0] == "write" and argv[1] in CASES:
        write_case(argv[1], argv[2])
        return 0
    if len(argv) == 3 and argv[0] == "measure":
        try:
            return measure(argv[1], argv[2])
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {error}")
            print("rate: FAIL")
            return 1
    if len(argv) == 4 and argv[0] == "delay" and argv[3].isdigit():
        try:
            delayed_capture(argv[1], argv[2], int(argv[3]))
            return 0
        except (OSError, ValueError) as error:
            print(f"delay: {error}")
            return 1
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
