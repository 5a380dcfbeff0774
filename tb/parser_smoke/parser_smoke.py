#!/usr/bin/env python3
"""Designer's smoke test of the parser: builds the stimulus and checks the events."""
import argparse
import json
import random
import re
import sys
from pathlib import Path

RING_BYTES = 16384
BLANKS = b" \t\r"
ESCAPES = {ord('"'): 0x22, ord("\\"): 0x5C, ord("/"): 0x2F, ord("b"): 0x08,
           ord("f"): 0x0C, ord("n"): 0x0A, ord("r"): 0x0D, ord("t"): 0x09}
VTYPES = {"string": 0, "number": 1, "true": 2, "false": 3, "null": 4,
          "object": 5, "array": 6, "unknown": 7}


# Query tables

def key_hash(seed, level, key):
    h = seed ^ (level << 24)
    for c in key:
        h = (h + (h << 5) + c) & 0xFFFFFFFF
    f = h ^ (h >> 16)
    return f & 0x3F, (f >> 8) & 0x7F


def perfect_hash(entries):
    for seed in range(1, 10000):
        buckets = {}
        for level, key in entries:
            bucket, base = key_hash(seed, level, key)
            buckets.setdefault(bucket, []).append(base)
        used = set()
        displacement = [0] * 64
        ok = True
        for bucket in sorted(buckets, key=lambda b: -len(buckets[b])):
            for d in range(128):
                slots = {base ^ d for base in buckets[bucket]}
                if len(slots) == len(buckets[bucket]) and not slots & used:
                    used |= slots
                    displacement[bucket] = d
                    break
            else:
                ok = False
                break
        if ok:
            return seed, displacement
    raise SystemExit("parser_smoke: no perfect hash found")


def table_writes(paths):
    entries = {}
    for p, path in enumerate(paths):
        for level, key in enumerate(path, start=1):
            data = key.encode()
            if len(data) <= 32:
                entries.setdefault((level, data), 0)
                entries[(level, data)] |= 1 << p
    seed, displacement = perfect_hash(list(entries))
    writes = [(0x1040, seed)]
    writes += [(0x1000 + b, d) for b, d in enumerate(displacement)]
    writes += [(0x1080 + p, len(paths[p]) if p < len(paths) else 0) for p in range(16)]
    # The whole dictionary is written so that no entry of an earlier query stays.
    for index in range(128):
        writes.append((0x2000 + 16 * index, 0))
    for (level, key), mask in entries.items():
        bucket, base = key_hash(seed, level, key)
        index = base ^ displacement[bucket]
        address = 0x2000 + 16 * index
        writes.append((address, 0x8000 | (level << 8) | len(key)))
        writes.append((address + 1, mask))
        padded = key.ljust(32, b"\0")
        for w in range(8):
            writes.append((address + 8 + w, int.from_bytes(padded[4 * w:4 * w + 4], "little")))
    return writes


# Reference semantics

def malformed_or_blank(record):
    body = record.strip(BLANKS)
    if not body:
        return False, True
    if body[0] != ord("{"):
        return True, False
    count = 0
    in_string = escape = False
    closed = False
    for c in record.lstrip(BLANKS):
        if closed:
            if c not in BLANKS:
                return True, False
            continue
        if in_string:
            if escape:
                escape = False
            elif c == ord("\\"):
                escape = True
            elif c == ord('"'):
                in_string = False
        elif c == ord('"'):
            in_string = True
        elif c in b"{[":
            count += 1
        elif c in b"}]":
            count -= 1
            if count == 0:
                closed = True
    return not closed, False


class Reader:
    def __init__(self, data):
        self.data = data
        self.at = 0

    def blank(self):
        while self.at < len(self.data) and self.data[self.at] in b" \t\r\n":
            self.at += 1

    def peek(self):
        self.blank()
        return self.data[self.at]

    def string(self):
        start = self.at
        self.at += 1
        while self.data[self.at] != ord('"'):
            self.at += 2 if self.data[self.at] == ord("\\") else 1
        self.at += 1
        return self.data[start + 1:self.at - 1]

    def value(self):
        c = self.peek()
        if c == ord('"'):
            return "string", self.string()
        if c in b"{[":
            self.skip()
            return ("object" if c == ord("{") else "array"), b""
        start = self.at
        while self.data[self.at] not in b" \t\r\n,}]:\"{[":
            self.at += 1
        token = self.data[start:self.at]
        kind = {ord("t"): "true", ord("f"): "false", ord("n"): "null"}.get(token[0], "number")
        return kind, (token if kind == "number" else b"")

    def skip(self):
        count = 0
        while True:
            c = self.data[self.at]
            if c == ord('"'):
                self.string()
                continue
            self.at += 1
            if c in b"{[":
                count += 1
            elif c in b"}]":
                count -= 1
                if count == 0:
                    return


def decode_key(raw):
    out = bytearray()
    i = 0
    while i < len(raw):
        if raw[i] == ord("\\"):
            if raw[i + 1] == ord("u"):
                return None
            out.append(ESCAPES.get(raw[i + 1], raw[i + 1]))
            i += 2
        else:
            out.append(raw[i])
            i += 1
    return bytes(out)


def walk(reader, paths, level, live, events):
    reader.at += 1
    if reader.peek() == ord("}"):
        reader.at += 1
        return
    while True:
        reader.peek()
        key = decode_key(reader.string())
        assert reader.peek() == ord(":")
        reader.at += 1
        reader.peek()
        if key is None:
            if live:
                events.append(("V", mask_of(live), VTYPES["unknown"], b""))
            reader.value()
        else:
            matched = {p for p in live if len(key) <= 32 and paths[p][level - 1].encode() == key}
            complete = {p for p in matched if len(paths[p]) == level}
            goes_on = {p for p in matched if len(paths[p]) > level}
            start = reader.at
            if reader.data[start] == ord("{") and goes_on:
                if complete:
                    events.append(("V", mask_of(complete), VTYPES["object"], b""))
                walk(reader, paths, level + 1, goes_on, events)
            else:
                kind, data = reader.value()
                if complete:
                    events.append(("V", mask_of(complete), VTYPES[kind], data))
        c = reader.peek()
        reader.at += 1
        if c == ord("}"):
            return


def mask_of(paths):
    return sum(1 << p for p in paths)


def expected_events(record, paths, bank):
    malformed, blank = malformed_or_blank(record)
    events = [("R", bank)]
    loose = malformed
    if not malformed and not blank:
        reader = Reader(record)
        reader.peek()
        try:
            walk(reader, paths, 1, {p for p in range(len(paths))}, events)
        except (AssertionError, IndexError):
            # Invalid JSON that is not malformed has no fixed verdict, so only
            # the record flags are compared.
            events = [("R", bank)]
            loose = True
    events.append(("X", int(malformed), int(blank)))
    return events, loose


# Stimulus

def skip_variants():
    # Shifting the front padding moves every byte of the skipped object through
    # all 16 offsets of a block, so some skips land in a block that starts
    # inside a string, on a quote or just after a backslash.
    body = ('"profile":{"name":"Alexandra \\"Al\\" Smith","note":"a\\\\b\\\\\\"c{[",'
            '"list":[{"q":"]]"},{"r":"\\\\"}],"city":"Berlin"},"status":"pending"}')
    return [('{"pad":"' + "p" * n + '",' + body).encode() for n in range(16)]


def long_skip():
    inner = ",".join('"k%d":{"s":"x}\\"y","n":[%d,{"z":"]"}]}' % (i, i) for i in range(60))
    return ('{"skip":{' + inner + '},"status":"far"}').encode()


KEY_POOL = ["status", "user", "city", "tags", "a\\/b", "line\\nkey", "id", "flag", "meta",
            "deep", "x", "c", "name", "st\\u0061tus", "other", "pad", "k" * 32, "k" * 33,
            "stat\\\"us", ""]
TEXT_POOL = ["a", "b", " ", "{", "}", "[", "]", ":", ",", "\\\"", "\\\\", "\\/", "\\n",
             "\\u0041", "x" * 9]


def random_string(rng):
    return '"' + "".join(rng.choice(TEXT_POOL) for _ in range(rng.randrange(0, 12))) + '"'


def random_value(rng, level, budget):
    pick = rng.random()
    if level < 9 and budget > 0 and pick < 0.3:
        return random_object(rng, level + 1, budget - 1)
    if budget > 0 and pick < 0.4:
        items = [random_value(rng, level + 1, budget - 1) for _ in range(rng.randrange(0, 4))]
        return "[" + ",".join(items) + "]"
    if pick < 0.7:
        return random_string(rng)
    return rng.choice(["true", "false", "null", "0", "-12", "3.5e2", "123456789012345678901"])


def random_object(rng, level, budget):
    blank = rng.choice(["", "", " ", "\t"])
    items = []
    for _ in range(rng.randrange(0, 6)):
        if rng.random() < 0.3 and level <= 8:
            key = "l%d" % level
        else:
            key = rng.choice(KEY_POOL)
        items.append('%s"%s"%s:%s%s' % (blank, key, blank, blank, random_value(rng, level, budget)))
    return "{" + ",".join(items) + blank + "}"


def random_records(count, seed=7):
    """Random records, a few of them cut short or given a stray byte."""
    rng = random.Random(seed)
    records = []
    for _ in range(count):
        text = random_object(rng, 1, rng.randrange(1, 6)).encode()
        damage = rng.random()
        if damage < 0.05 and len(text) > 2:
            text = text[:rng.randrange(1, len(text))]
        elif damage < 0.1:
            text = text + rng.choice([b"}", b"]", b" x", b" "])
        records.append(text)
    return records


def build(cases, out, random_count, seed):
    query = json.loads((cases / "query.json").read_text())
    banks = [query["bank0"], query["bank1"]]
    records = [line.encode() for line in (cases / "records.jsonl").read_text().split("\n")]
    if records and records[-1] == b"":
        records.pop()
    first_generated = len(records)
    records += skip_variants() + [long_skip()] + random_records(random_count, seed)

    ring = bytearray(RING_BYTES)
    summaries = [0] * (RING_BYTES // 16)
    address = RING_BYTES - 512
    listing = []
    expected = []
    loose = []
    for n, record in enumerate(records):
        bank = 1 if n >= first_generated and n % 2 else 0
        for i, c in enumerate(record):
            ring[(address + i) % RING_BYTES] = c
        summarize(record, address, summaries)
        listing.append((address, len(record), bank))
        events, values_free = expected_events(record, banks[bank], bank)
        expected.append(events)
        if values_free:
            loose.append(n)
        address = (address + (len(record) + 15) // 16 * 16) % RING_BYTES

    write_stimulus(out, ring, summaries, listing, [table_writes(b) for b in banks])
    (out / "expected.json").write_text(json.dumps({
        "records": [[[e[0]] + [x.hex() if isinstance(x, bytes) else x for x in e[1:]]
                     for e in rec] for rec in expected],
        "loose": loose}))
    total = sum((len(r) + 15) // 16 * 16 for r in records)
    if total > RING_BYTES:
        raise SystemExit("parser_smoke: %d bytes do not fit the ring" % total)
    print("parser_smoke: %d records, %d bytes" % (len(records), sum(len(r) for r in records)))


def summarize(record, address, summaries):
    in_string = escape = False
    for block in range(0, len(record), 16):
        start_string, start_escape = in_string, escape
        count = low = 0
        for c in record[block:block + 16]:
            if in_string:
                if escape:
                    escape = False
                elif c == ord("\\"):
                    escape = True
                elif c == ord('"'):
                    in_string = False
            elif c == ord('"'):
                in_string = True
            elif c in b"{[":
                count += 1
            elif c in b"}]":
                count -= 1
                low = min(low, count)
        word = (count & 0x3F) | ((low & 0x3F) << 6) | (start_string << 12) | (start_escape << 13)
        summaries[((address + block) // 16) % len(summaries)] = word


# Rate run

def rate_record(kind, n, constant):
    """One record of a rate run.

    plain: a few long values before the last one. dense: twelve short pairs,
    each with a key lookup, then padding. short: nothing but short pairs, 121
    to 127 bytes. objects: four 7-byte objects that no path reaches, each
    across a block boundary. strings: the same record with 7-byte strings in
    place of the objects. bytesLpairsP: L bytes with P padding pairs ahead of
    the tested value. bytesLspread: L bytes of 113 to 128, one pair on each of
    the paths "a" to "p", the first L - 113 of them with the value "x" and the
    rest with an empty string.
    """
    spread = re.fullmatch(r"bytes(\d+)spread", kind)
    if spread:
        filled = int(spread.group(1)) - 113
        assert 0 <= filled <= 15, kind
        pairs = ['"%s":"%s"' % (chr(ord("a") + p), "x" if p < filled else "") for p in range(16)]
        return ("{" + ",".join(pairs) + "}").encode()
    tail = '"value":"' + constant.decode() + '"}'
    sized = re.fullmatch(r"bytes(\d+)pairs(\d+)", kind)
    if sized:
        # padding pairs "p":"ppp" ahead of the tested value, sharing the length
        length, pairs = int(sized.group(1)), int(sized.group(2))
        room = length - 1 - len(tail) - pairs * len('"p":"",')
        pads = [room // pairs + (1 if i < room % pairs else 0) for i in range(pairs)]
        return ("{" + "".join('"p":"' + "p" * n + '",' for n in pads) + tail).encode()
    if kind == "short":
        extra = n % 7
        count = 21 if extra == 6 else 20
        values = [str(10 + i) if i < extra and count == 20 else str(i % 10) for i in range(count)]
        return ("{" + ",".join('"k":%s' % v for v in values) + "}").encode()
    if kind in ("objects", "strings"):
        # The keys put every value three bytes before a block boundary.
        inner = '{"a":1}' if kind == "objects" else '"aaaaa"'
        head = '{"' + "o" * 9 + '":' + inner + ("," + '"' + "o" * 5 + '":' + inner) * 3 + ","
        head += '"p":"' + "p" * (128 - len(head) - len(tail) - 7) + '",'
        return (head + tail).encode()
    if kind == "dense":
        pairs = ",".join('"k":%d' % (i % 10) for i in range(12))
        head = '{' + pairs + ','
        head += '"p":"' + "p" * (128 - len(head) - len(tail) - 7) + '",'
    else:
        head = '{"name":"record %04d","id":%d,"tags":["x","y"],' % (n, n)
        head += '"pad":"' + "p" * (128 - len(head) - len(tail) - 9) + '",'
    return (head + tail).encode()


def build_rate(out, kind, slots=18, count=32):
    """Back-to-back records under 32-byte string slots, all on "value".

    The spread rows put slot s on path s mod 16 instead, and their one product
    inverts every slot, so a record whose values all differ from the constant
    is true.
    """
    constant = b"0123456789abcdefghijklmnopqrstuv"
    spread = kind.endswith("spread")
    if spread:
        paths = [[chr(ord("a") + p)] for p in range(16)]
    else:
        paths = [["name"], ["id"], ["tags"], ["value"]]
    records = [rate_record(kind, n, constant) for n in range(count)]
    for record in records:
        assert len(record) <= 128, (kind, len(record))
        if kind in ("plain", "dense", "objects", "strings"):
            assert len(record) == 128, (kind, len(record))

    ring = bytearray(RING_BYTES)
    summaries = [0] * (RING_BYTES // 16)
    listing = []
    address = 0
    for record in records:
        ring[address:address + len(record)] = record
        summarize(record, address, summaries)
        listing.append((address, len(record), 0))
        address += 128

    writes = table_writes(paths)
    for slot in range(slots):
        base = 0x1200 + 16 * slot
        path = slot % 16 if spread else 3
        writes.append((base, 3 | (path << 4) | (len(constant) << 8)))
        for w in range(8):
            writes.append((base + 8 + w, int.from_bytes(constant[4 * w:4 * w + 4], "little")))
    writes.append((0x1400, (1 << slots) - 1))
    writes.append((0x1401, (1 << slots) - 1 if spread else 0x0000))
    write_stimulus(out, ring, summaries, listing, [writes, []])
    print("parser_rate: %d %s records of %d to %d bytes, %d bytes in all"
          % (count, kind, min(map(len, records)), max(map(len, records)), sum(map(len, records))))


def write_stimulus(out, ring, summaries, listing, bank_writes):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "ring.hex", "w") as f:
        for w in range(RING_BYTES // 8):
            f.write("%016x\n" % int.from_bytes(ring[8 * w:8 * w + 8], "little"))
    with open(out / "summary.hex", "w") as f:
        for s in summaries:
            f.write("%04x\n" % s)
    with open(out / "records.hex", "w") as f:
        for a, length, bank in listing:
            f.write("%08x\n" % ((a << 16) | (bank << 15) | length))
        f.write("ffffffff\n")
    with open(out / "tables.hex", "w") as f:
        for bank, writes in enumerate(bank_writes):
            for a, d in writes:
                f.write("%013x\n" % ((bank << 48) | (a << 32) | d))
        f.write("1ffffffffffff\n")


# Check

def read_log(path):
    try:
        return parse_log(path)
    except (ValueError, IndexError, TypeError, AttributeError) as error:
        raise SystemExit("%s: unparsed event log (%s)" % (path, error))


def parse_log(path):
    records = []
    current = None
    value = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            raise SystemExit("%s:%d: empty line" % (path, number))
        tag = fields[0]
        if tag == "C":
            continue
        if tag == "R":
            current = [("R", int(fields[1]))]
        elif tag == "S":
            value = ["V", int(fields[1], 16), int(fields[2]), b""]
        elif tag == "B":
            count, data = int(fields[1]), int(fields[2], 16)
            value[3] += data.to_bytes(2, "little")[:count]
        elif tag == "E":
            current.append(tuple(value))
            value = None
        elif tag == "X":
            current.append(("X", int(fields[1]), int(fields[2])))
            records.append(current)
            current = None
        elif tag == "DONE":
            landings = dict(zip(["skips", "inside a string", "on a quote", "after a backslash"],
                                map(int, fields[2:6])))
            return records, landings
        elif tag == "HUNG":
            print("parser_smoke: the testbench saw no event for 20000 cycles")
            return records, None
        else:
            raise SystemExit("%s:%d: unparsed line: %s" % (path, number, line))
    return records, False


def check(out):
    stored = json.loads((out / "expected.json").read_text())
    expected = [[tuple(bytes.fromhex(x) if i == 3 and e[0] == "V" else x
                       for i, x in enumerate(e)) for e in rec]
                for rec in stored["records"]]
    loose = set(stored["loose"])
    actual, landings = read_log(out / "events.log")
    misses = 0
    matched = 0
    if landings is None:
        print("parser_smoke: the testbench did not finish")
        misses += 1
    else:
        print("parser_smoke: skip landings %s" % ", ".join("%s %d" % kv for kv in landings.items()))
        for kind, seen in landings.items():
            if seen == 0:
                print("parser_smoke: no skip landing %s" % kind)
                misses += 1
    if len(actual) != len(expected):
        print("parser_smoke: %d records seen, %d expected" % (len(actual), len(expected)))
        misses += 1
    for n, (want, got) in enumerate(zip(expected, actual)):
        if n in loose:
            got = [got[0], got[-1]]
        if want == got:
            matched += 1
        else:
            misses += 1
            print("record %d differs" % n)
            print("  expected %s" % (want,))
            print("  seen     %s" % (got,))
    print("parser_smoke: %d of %d records match" % (matched, len(expected)))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["build", "check", "rate"])
    parser.add_argument("--cases", type=Path, default=Path("tests/cases/parser_smoke"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--random", type=int, default=50)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--kind", default="plain",
                        help="plain, dense, short, objects, strings, bytesLpairsP or bytesLspread")
    parser.add_argument("--slots", type=int, default=18, choices=(16, 18))
    args = parser.parse_args()
    if args.action == "build":
        build(args.cases, args.out, args.random, args.seed)
        return 0
    if args.action == "rate":
        build_rate(args.out, args.kind, args.slots)
        return 0
    return check(args.out)


if __name__ == "__main__":
    sys.exit(main())
